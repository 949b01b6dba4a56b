# Scan shift timing diagnosis

proc say {message} {
    puts "shift_diagnosis: $message"
}

# Pick the inputs
source flow/config.tcl
source flow/liberty.tcl
proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set liberty [input CHECK_LIBERTY kit]
set constraints [input CHECK_SDC constraints/shift.sdc]
set database [input CHECK_DATABASE $results_dir/6_final.odb]
set spef [input CHECK_SPEF $results_dir/views/$design_name.spef]
set scan_report [input CHECK_SCAN_REPORT $reports_dir/scan_chains.txt]
foreach file [list $database $spef $scan_report $constraints] {
    if {![file exists $file]} {
        error "shift_diagnosis: no file $file"
    }
}

# Read the slow corner with the kit's or the test mode sequential libraries
suppress_message STA 1212
set libs [dict get $corner_libs slow]
if {$liberty eq "test"} {
    set libs [test_mode_libs $libs $results_dir/liberty]
}
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
say "$database, $constraints, $liberty sequential libraries at SS"

# Follow a net through buffers and count the pins it reaches by cell type
proc reached {net counts} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set counts [reached [[$inst findITerm Y] getNet] $counts]
        } else {
            dict incr counts [regsub {x[0-9].*$} $master {}]/[[$iterm getMTerm] getName]
        }
    }
    return $counts
}
foreach port [list $scan_enable_port test_mode] {
    say "$port reaches [reached [[$block findBTerm $port] getNet] {}]"
}

# Return the clock gate above a register, or the port
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Count the constants at the chain flops and the flops behind a gate
set file [open $scan_report]
set flops {}
foreach line [split [read $file] \n] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        lappend flops [list $chain $position [$block findInst $name]]
    }
}
close $file
set values {}
set gated 0
foreach entry $flops {
    lassign $entry chain position inst
    foreach pin {SE SI D CLK} {
        dict incr values "$pin=[sta::pin_sim_logic_value [sta::find_pin [$inst getName]/$pin]]"
    }
    set gate [clock_gate $inst]
    if {![string match port* $gate]} {
        incr gated
    }
    if {$position == 0} {
        set first($chain) "[$inst getName] behind $gate"
    }
    set last($chain) "[$inst getName] behind $gate"
}
say "[llength $flops] chain flops, logic values [lsort [dict keys $values]] counted [dict values $values]"
say "$gated chain flops behind a clock gate"
foreach chain [lsort -integer [array names first]] {
    say "chain $chain starts at $first($chain) and ends at $last($chain)"
}

# Show the constants at the clock gates and the arcs that the timer keeps
set gates {}
set gate_values {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
        dict incr gate_values "SE=[sta::pin_sim_logic_value [sta::find_pin [$inst getName]/SE]] ENA=[sta::pin_sim_logic_value [sta::find_pin [$inst getName]/ENA]]"
    }
}
say "[llength $gates] clock gates, $gate_values"
set gate [lindex $gates 0]
say "arcs from CLK to GCLK of $gate"
report_edges -from [sta::find_pin $gate/CLK] -to [sta::find_pin $gate/GCLK]
set flop [[lindex [lindex $flops 1] 2] getName]
say "checks from CLK to SI of $flop"
report_edges -from [sta::find_pin $flop/CLK] -to [sta::find_pin $flop/SI]
