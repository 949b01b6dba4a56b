# Hold repair by class
source flow/load.tcl
set flow_dir [expr {[info exists ::env(HOLD_FLOW)] && $::env(HOLD_FLOW) ne "" ? $::env(HOLD_FLOW) : $results_dir}]
set results_dir $flow_dir
set stages [expr {[info exists ::env(HOLD_STAGES)] && $::env(HOLD_STAGES) ne "" ? $::env(HOLD_STAGES) : "4_cts 5_1_global_route 5_4_repaired 5_route_eco"}]
set margin 10.0

proc fail {message} {
    puts "hold_classes: FAIL $message"
    exit 1
}

# Name each repairing stage's database before the repair, its logs and the names of its hold buffers
# The global routing stage repairs in two rounds and the timing ECO in up to three, each with a log line.
set known {
    4_cts {4_1_tree {4_cts.log} {^hold\d+$}}
    5_1_global_route {4_cts {5_1_global_route.log} {^hold\d+$}}
    5_4_repaired {5_route {5_4_repaired.log} {^hold\d+$}}
    5_route_eco {5_route_repair {5_5_eco_edit_*.log} {^eco_hold_\d+$}}
}
set chain {4_1_tree 4_cts 5_1_global_route 5_route 5_4_repaired 5_route_repair 5_route_eco}
foreach stage $stages {
    if {![dict exists $known $stage]} {
        fail "$stage is no hold repair stage, which are [dict keys $known]"
    }
}

# Check that every database is there and newer than the one it was built from
# A rerun of the early stages leaves the later databases of an older tree in the folder.
set used 4_1_tree
foreach stage $stages {
    lappend used [lindex [dict get $known $stage] 0] $stage
}
set previous ""
foreach name $chain {
    if {$name ni $used} {
        continue
    }
    set file $flow_dir/$name.odb
    if {![file exists $file] || [file size $file] == 0} {
        fail "no database $file"
    }
    if {$previous ne "" && [file mtime $file] < [file mtime $flow_dir/$previous.odb]} {
        fail "$file is older than $flow_dir/$previous.odb, so it belongs to an earlier run"
    }
    set previous $name
}

# Sum the hold buffers that each stage's logs report, over its rounds
set logged {}
foreach stage $stages {
    set pattern $flow_dir/logs/[lindex [dict get $known $stage] 1]
    set logs [lsort [glob -nocomplain $pattern]]
    if {![llength $logs]} {
        fail "no log $pattern"
    }
    set count 0
    set results 0
    foreach log $logs {
        set file [open $log]
        set text [read $file]
        close $file
        foreach {line inserted} [regexp -all -inline {RSZ-0032\] Inserted (\d+) hold buffers} $text] {
            incr count $inserted
            incr results
        }
        incr results [regexp -all {RSZ-0033\] No hold violations found} $text]
        foreach {line added} [regexp -all -inline {eco: (\d+) hold buffers added} $text] {
            incr count $added
            incr results
        }
        incr results [regexp -all {eco: [^\n]*, wrote \S+ unchanged} $text]
    }
    if {!$results} {
        fail "no hold repair result in [join $logs {, }]"
    }
    dict set logged $stage $count
}

# Open a database beside the session's own
proc open_block {file} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message]} {
        fail "can't read $file: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$file holds no design"
    }
    return [list $db [$chip getBlock]]
}

proc is_register {master} {
    return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]
}

proc is_logic_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}]
}

# Find the endpoint kinds in a net's fanout: 1 SRAM input, 2 register input, 4 output port, 8 scan input (SI)
proc fanout_kinds {net} {
    upvar #0 fanout_memo memo
    set key [$net getId]
    if {[dict exists $memo $key]} {
        return [dict get $memo $key]
    }
    dict set memo $key 0
    set kinds 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set kinds [expr {$kinds | 4}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            set kinds [expr {$kinds | 1}]
        } elseif {[is_register $master]} {
            set kinds [expr {$kinds | ([[$iterm getMTerm] getName] eq "SI" ? 8 : 2)}]
        } else {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [is_logic_net [$out getNet]]} {
                    set kinds [expr {$kinds | [fanout_kinds [$out getNet]]}]
                }
            }
        }
    }
    dict set memo $key $kinds
    return $kinds
}

# Find the start kinds in a net's fanin: 1 input port, 2 register, 4 SRAM output
proc fanin_kinds {net} {
    upvar #0 fanin_memo memo
    set key [$net getId]
    if {[dict exists $memo $key]} {
        return [dict get $memo $key]
    }
    dict set memo $key 0
    set kinds 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set kinds [expr {$kinds | 1}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            set kinds [expr {$kinds | 4}]
        } elseif {[is_register $master]} {
            set kinds [expr {$kinds | 2}]
        } else {
            foreach in [[$iterm getInst] getITerms] {
                if {[$in isInputSignal] && [is_logic_net [$in getNet]]} {
                    set kinds [expr {$kinds | [fanin_kinds [$in getNet]]}]
                }
            }
        }
    }
    dict set memo $key $kinds
    return $kinds
}

# Count the hold buffers that each stage added, by class
# A buffer counts once, in the first class that it serves of SRAM input (it reaches an SRAM input pin),
# scan (it reaches a scan flop's SI pin), port (a path through it to another register input or an output
# starts at an input port), SRAM read (such a path starts at an SRAM output) and register. One that serves
# more than one class is also counted as shared.
set table {}
foreach stage $stages {
    lassign [dict get $known $stage] before log buffer_names
    lassign [open_block $flow_dir/$before.odb] before_db before_block
    set names [dict create]
    foreach inst [$before_block getInsts] {
        dict set names [$inst getName] 1
    }
    odb::dbDatabase_destroy $before_db
    lassign [open_block $flow_dir/$stage.odb] after_db block
    set fanout_memo {}
    set fanin_memo {}
    set counts [dict create sram 0 scan 0 port 0 read 0 register 0 shared 0 other 0]
    set found 0
    foreach inst [$block getInsts] {
        if {[dict exists $names [$inst getName]] || ![regexp $buffer_names [lindex [split [$inst getName] /] end]]} {
            continue
        }
        incr found
        set in_net NULL
        set out_net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set in_net [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set out_net [$iterm getNet]
            }
        }
        if {![is_logic_net $in_net] || ![is_logic_net $out_net]} {
            fail "$stage hold buffer [$inst getName] is not connected"
        }
        set ends [fanout_kinds $out_net]
        set starts [fanin_kinds $in_net]
        set served {}
        if {$ends & 1} {
            lappend served sram
        }
        if {$ends & 8} {
            lappend served scan
        }
        if {($ends & 6) && ($starts & 1)} {
            lappend served port
        }
        if {($ends & 6) && ($starts & 4)} {
            lappend served read
        }
        if {($ends & 6) && ($starts & 2)} {
            lappend served register
        }
        if {![llength $served]} {
            dict incr counts other
        } else {
            dict incr counts [lindex $served 0]
        }
        if {[llength $served] > 1} {
            dict incr counts shared
        }
    }
    odb::dbDatabase_destroy $after_db
    if {$found != [dict get $logged $stage]} {
        fail "$stage added $found hold buffers to $before, but its log reports [dict get $logged $stage]"
    }
    dict set counts total $found
    dict set table $stage $counts
    puts "hold_classes: $stage read, $found hold buffers against $before"
}

# Count the endpoints under the margin before the first repair, by class
read_stage 4_1_tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement
set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set endpoints [dict create sram 0 scan 0 port 0 read 0 register 0]
set under 0
foreach end $ends {
    if {[$end slack] * 1e12 >= $margin} {
        continue
    }
    incr under
    set inst [[$end pin] instance]
    if {$inst ne "NULL" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        dict incr endpoints sram
        continue
    }
    if {[string match */SI [get_full_name [$end pin]]]} {
        dict incr endpoints scan
        continue
    }
    set start [[[$end path] start_path] pin]
    if {[get_property $start is_port]} {
        dict incr endpoints port
    } elseif {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
        dict incr endpoints read
    } else {
        dict incr endpoints register
    }
}
if {!$under} {
    fail "no hold path under $margin ps read on 4_1_tree"
}
puts "hold_classes: $under endpoints under $margin ps of hold slack at the fast corner on 4_1_tree"

# Print the table
set columns {sram scan port read register other total shared}
set format "hold_classes: %-26s %8s %6s %6s %9s %8s %6s %6s %6s"
puts [format $format "" "SRAM in" scan port "SRAM read" register other total shared]
puts [format $format "endpoints before repair" [dict get $endpoints sram] [dict get $endpoints scan] \
    [dict get $endpoints port] [dict get $endpoints read] [dict get $endpoints register] - $under -]
set sums [dict create]
foreach stage $stages {
    set counts [dict get $table $stage]
    puts [format $format "buffers $stage" {*}[lmap key $columns {dict get $counts $key}]]
    foreach key $columns {
        dict incr sums $key [dict get $counts $key]
    }
}
puts [format $format "buffers in all stages" {*}[lmap key $columns {dict get $sums $key}]]
puts "hold_classes: PASS [dict get $sums total] hold buffers in [llength $stages] stages"
