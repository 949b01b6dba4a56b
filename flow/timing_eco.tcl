# Mannheim-BPU timing ECO on the routed database
# The repair after the first detailed route is followed by a second route of every signal net, which
# moves hold slack by several ps either way, and the flow's sessions time both corners at once, with one
# budget reference pin for both. This stage times the routed database as the sign-off does, one corner in
# a session of its own with the functional constraints as written, and mends each hold miss that it finds
# by buffers in front of the endpoint. Only the nets whose pins change are routed again, in the next step.
#
# ECO_STEP extract  extract the wires of stage ECO_INPUT into build/flow/ECO_INPUT_eco.spef
# ECO_STEP time     time ECO_INPUT at ECO_CORNER (SS, TT or FF) and list the endpoints under the targets
#                   in build/flow/reports/ECO_INPUT_eco_CORNER.txt
# ECO_STEP edit     buffer the listed hold endpoints of ECO_INPUT and write 5_5_eco_edit, or, with
#                   nothing to mend, with TIMING_ECO at 0 or in the round after the last (ECO_LAST=1),
#                   write ECO_INPUT unchanged as 5_route_eco
source flow/config.tcl
set_thread_count $threads

proc eco_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
    return $::env($name)
}
set step [eco_env ECO_STEP]
set input [eco_env ECO_INPUT]
set spef $results_dir/${input}_eco.spef
set corners {SS TT FF}

# Targets of the listing in ps: sign-off asks for 0 at every corner, and the margin covers the wires
# that the ECO route changes.
set hold_target 3.0
set setup_target 3.0
# Each buffer in front of an endpoint must add this much more than the endpoint's worst hold deficit.
set hold_extra 2.0
set eco_buffer BUFx2_ASAP7_75t_L
set max_buffers_per_net 4

proc eco_list_file {corner} {
    return $::reports_dir/${::input}_eco_$corner.txt
}

# Read the endpoints and slacks (ps) of one corner's listing: {check pin slack} each
proc read_eco_list {corner} {
    set file [eco_list_file $corner]
    if {![file exists $file]} {
        error "eco: $file is missing"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines end] ne "end"} {
        error "eco: $file has no end line"
    }
    set entries {}
    foreach line [lrange $lines 0 end-1] {
        if {[regexp {^worst (setup|hold) (\S+)$} $line]} {
            continue
        }
        if {![regexp {^(setup|hold) (\S+) ([-0-9.]+)$} $line -> check pin slack]} {
            error "eco: $file: unparsed line '$line'"
        }
        lappend entries [list $check $pin $slack]
    }
    return $entries
}

if {$step eq "extract"} {
    source flow/load.tcl
    read_stage $input
    set_parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "eco: wrote $spef"
    exit
}

if {$step eq "time"} {
    # One corner's Liberty alone, the sequential libraries as the timing views read them
    set corner [eco_env ECO_CORNER]
    set corner_names {SS slow FF fast TT typical}
    if {![dict exists $corner_names $corner]} {
        error "eco: ECO_CORNER must be SS, TT or FF, not '$corner'"
    }
    suppress_message STA 1212
    define_corners [dict get $corner_names $corner]
    if {$corner eq "TT"} {
        set libs [concat [kit_libs L TT] [kit_libs SL TT]]
    } else {
        set libs [dict get $corner_libs [dict get $corner_names $corner]]
    }
    source flow/liberty.tcl
    foreach lib [concat [test_mode_libs $libs $results_dir/liberty] $macro_libs] {
        read_liberty $lib
    }
    read_db $results_dir/$input.odb
    if {![file exists $spef]} {
        error "eco: $spef is missing"
    }
    read_spef $spef

    # The functional constraints as written, with the built tree
    set ::clock_tree_built 1
    tee -quiet -variable messages {read_sdc constraints/func.sdc}
    if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages line]} {
        error "eco: constraints/func.sdc: $line"
    }

    set lines {}
    foreach {check side target} [list setup max $setup_target hold min $hold_target] {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        lappend lines [format "worst %s %.1f" $check $worst]
        set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$target - 1e-3}]]
        foreach end $ends {
            set pin [get_full_name [get_property $end endpoint]]
            lappend lines [format "%s %s %.2f" $check $pin [get_property $end slack]]
        }
        puts [format "eco: %s %s worst %.1f ps, %d endpoints under %.1f ps" $corner $check $worst [llength $ends] $target]
    }
    set file [eco_list_file $corner]
    set handle [open $file w]
    puts $handle [join [concat $lines end] \n]
    close $handle
    puts "eco: wrote $file"
    exit
}

if {$step ne "edit"} {
    error "eco: ECO_STEP must be extract, time or edit, not '$step'"
}

# Edit: the hold deficits of each endpoint at each corner
source flow/load.tcl
source flow/tracks.tcl
source flow/clock_trunk.tcl
set deficits [dict create]
set setup_misses 0
foreach corner $corners {
    foreach entry [read_eco_list $corner] {
        lassign $entry check pin slack
        if {$check eq "setup"} {
            puts "eco: setup at $corner $pin $slack ps is under the target, and this stage mends hold only"
            incr setup_misses
            continue
        }
        dict set deficits $pin $corner [expr {$hold_target - $slack}]
    }
}
# The copies take the time of writing, since make compares the stage with its stamp by date.
proc copy_unchanged {reason} {
    foreach {from to} [list $::results_dir/$::input.odb $::results_dir/5_route_eco.odb \
        $::reports_dir/${::input}_drc.rpt $::reports_dir/5_route_eco_drc.rpt] {
        file copy -force $from $to
        file mtime $to [clock seconds]
    }
    puts "eco: $reason, wrote $::results_dir/5_route_eco.odb unchanged"
    exit
}
if {![flow_setting TIMING_ECO]} {
    copy_unchanged "TIMING_ECO is 0 ([dict size $deficits] hold endpoints listed)"
}
if {[flow_setting ECO_LAST]} {
    copy_unchanged "no ECO round left ([dict size $deficits] hold endpoints listed)"
}
if {![dict size $deficits]} {
    copy_unchanged "no hold endpoint under $hold_target ps at SS, TT or FF"
}

read_stage $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk [trunk_nets clk]

# The hold and setup slack of a pin at one of the session's corners, in ps
proc pin_slack {pin scene side} {
    set ends [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "eco: no timing path ends at $pin"
    }
    return [get_property [lindex $ends 0] slack]
}

# Group the endpoints by the net that drives them, and note the cells that stand now
set groups [dict create]
dict for {name by_corner} $deficits {
    set pin [get_pins $name]
    if {$pin eq ""} {
        error "eco: endpoint $name is no cell pin, and this stage buffers cell pins only"
    }
    set net [get_nets -of_objects $pin]
    dict lappend groups [get_full_name $net] $name
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The slack that each endpoint must gain: the fast session corner covers FF and TT, whose cells are
# slower and so gain more from a buffer, and the slow one covers SS.
global_route -start_incremental
set index 0
dict for {net_name names} $groups {
    set need [dict create]
    set start [dict create]
    foreach name $names {
        set by_corner [dict get $deficits $name]
        set fast 0.0
        set slow 0.0
        foreach corner {FF TT} {
            if {[dict exists $by_corner $corner]} {
                set fast [expr {max($fast, [dict get $by_corner $corner])}]
            }
        }
        if {[dict exists $by_corner SS]} {
            set slow [dict get $by_corner SS]
        }
        dict set need $name [list [expr {$fast + $hold_extra}] [expr {$slow + $hold_extra}]]
        dict set start $name [list [pin_slack $name fast min] [pin_slack $name slow min]]
    }
    set short $names
    set buffers 0
    while {[llength $short]} {
        if {$buffers == $max_buffers_per_net} {
            error "eco: $max_buffers_per_net buffers in front of [join $short {, }] did not mend their hold"
        }
        # One buffer beside the short endpoints, driving them alone
        set xs 0
        set ys 0
        foreach name $short {
            set inst [[get_pins $name] instance]
            set db_inst [sta::sta_to_db_inst $inst]
            lassign [$db_inst getLocation] x y
            incr xs $x
            incr ys $y
        }
        set x [expr {double($xs) / [llength $short] / $dbu}]
        set y [expr {double($ys) / [llength $short] / $dbu}]
        incr index
        set buffer_name eco_hold_$index
        insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $short] -location [list $x $y] \
            -buffer_name $buffer_name -net_name eco_hold_net_$index
        incr buffers
        set still {}
        foreach name $short {
            lassign [dict get $start $name] fast0 slow0
            lassign [dict get $need $name] fast_need slow_need
            set fast_gain [expr {[pin_slack $name fast min] - $fast0}]
            set slow_gain [expr {[pin_slack $name slow min] - $slow0}]
            if {$fast_gain < $fast_need || $slow_gain < $slow_need} {
                lappend still $name
            }
        }
        set short $still
    }
    puts "eco: $buffers buffers in front of [llength $names] endpoints on net $net_name"
}

# Each buffered endpoint keeps its setup slack
set setup_floor 20.0
dict for {name by_corner} $deficits {
    set slack [pin_slack $name slow max]
    if {$slack < $setup_floor} {
        error "eco: $name keeps only $slack ps of setup at the slow corner after its hold buffers"
    }
}

# Legalize the new cells alone, with the padding of the routes before
puts "eco: padding [pad_cells] cell masters"
if {$trunk_padding} {
    puts "eco: padding [pad_trunk_cells $trunk_padding_sites] clock trunk cells by $trunk_padding_sites sites"
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        error "eco: legalization moved $name, which the ECO did not add"
    }
}

# Unroute the nets at the new buffers' pins, which must not be clock trunk
# The buffer takes the name given with a number appended, so the new cells are found against the list.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
set unrouted {}
foreach inst $added {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $unrouted} {
            continue
        }
        if {$net in $trunk} {
            error "eco: buffer $name is on clock trunk net [$net getName]"
        }
        lappend unrouted $net
    }
}
foreach net $unrouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $added] hold buffers added, [llength $unrouted] nets to route again"
global_route -end_incremental

# Find the new cells' pin access for the detailed route, which runs in a session of its own
pin_access
save_stage 5_5_eco_edit
