# Mannheim-BPU timing views
source flow/config.tcl
set_thread_count $threads
set views_dir [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "$results_dir/views"}]
set database [expr {[info exists ::env(VIEWS_DATABASE)] && $::env(VIEWS_DATABASE) ne "" ? $::env(VIEWS_DATABASE) : "$results_dir/6_final.odb"}]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set step $::env(VIEW_STEP)
set derated [expr {![info exists ::env(VIEW_NO_DERATE)] || $::env(VIEW_NO_DERATE) eq ""}]
set constraints constraints/$mode.sdc
set tag [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set flat_file $views_dir/timing_${mode}_$corner.txt

# Stop on a view or figure that is missing
proc check_file {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "views: $file is missing or empty"
    }
    puts "views: wrote $file ([file size $file] bytes)"
}

proc ps {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

# Read the corner's Liberty alone
# With the slow corner loaded as well, the fast view would get the slow delays and hide hold misses at
# the top level, so each corner has a session of its own. The sequential libraries are the test mode
# copies, without which no register behind a clock gate is clocked in shift mode.
set corner_names {SS slow FF fast TT typical}
if {![dict exists $corner_names $corner] || $mode ni {func shift} || $step ni {flat model}} {
    error "views: VIEW_CORNER SS, TT or FF, VIEW_MODE func or shift, VIEW_STEP flat or model, not '$corner' '$mode' '$step'"
}
suppress_message STA 1212
define_corners [dict get $corner_names $corner]
if {$corner eq "TT"} {
    set libs [concat [kit_libs L TT] [kit_libs SL TT]]
} else {
    set libs [dict get $corner_libs [dict get $corner_names $corner]]
}
source flow/liberty.tcl
set libs [test_mode_libs $libs $results_dir/liberty]
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_db $database
puts "views: read $database at $corner in $mode mode"

# Read the mode's constraints
# The flat step reads them as signed off. The model step keeps the driver and load on clk alone and puts
# the slews that the drivers gave at the data inputs in their place, so that every arc starts at a pin.
set file [open $constraints]
set text [read $file]
close $file
set clock_port_load 0.0
if {$step eq "model"} {
    set kept {}
    foreach line [regexp -all -inline -line {^\s*(?:set_driving_cell|set_load)\s.*$} $text] {
        if {[string match {*\[all_inputs\]*} $line]} {
            if {[regexp {^\s*set_load\s} $line] && ![regexp {^\s*set_load\s+([0-9.]+)\s+\[all_inputs\]\s*$} $line -> value]} {
                error "views: $constraints: cannot read the port load of '$line'"
            } elseif {[regexp {^\s*set_load\s} $line]} {
                set clock_port_load [expr {$clock_port_load + $value}]
            }
            lappend kept [string map {{[all_inputs]} {[get_ports clk]}} [string trim $line]]
        } elseif {![string match {*\[all_outputs\]*} $line]} {
            error "views: $constraints: cannot place '$line' on the clk pin or the output table"
        }
    }
    set dropped [regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} $text {} text]
    if {$dropped == 0 || [llength $kept] == 0} {
        error "views: $constraints has no set_driving_cell or set_load line on the inputs"
    }
    append text "\n# The driver and load of the inputs on clk alone\n[join $kept \n]\n"
    if {!$derated} {
        regsub -all -line {^\s*set_timing_derate\s.*$} $text {} text
        puts "views: derates left out on request"
    }
}

# Read the parasitics, then the constraints, then the parasitics again
# The budgets' reference pin is the register nearest the mean clock arrival when the constraints are
# read, so the parasitics come first, as in the sign-off's sessions. The constraints' port loads reach
# the timer only once the parasitics are read again.
# The model step leaves out the RC of the net behind the clk pin and puts its wire capacitance on the net
# instead, as a top-level timer sees the view's pin. The difference to the flat timing is made up below.
set spef $views_dir/$design_name.spef
if {$step eq "model"} {
    set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
    set clock_net_name [$clock_net getName]
    set source [open $spef]
    set spef $views_dir/model_${mode}_$corner.spef
    set target [open $spef w]
    set index ""
    set skipping 0
    set wire_capacitance ""
    while {[gets $source line] >= 0} {
        if {[string match {\*C_UNIT*} $line] && $line ne "*C_UNIT 1 PF"} {
            error "views: $views_dir/$design_name.spef has '$line', not pF"
        } elseif {$index eq "" && [regexp {^\*(\d+) (\S+)$} $line -> number name] && $name eq $clock_net_name} {
            set index "*$number"
        } elseif {$index ne "" && [regexp {^\*D_NET (\S+) (\S+)} $line -> name total] && $name eq $index} {
            set skipping 1
            set wire_capacitance $total
        }
        if {!$skipping} {
            puts $target $line
        } elseif {[string match {\*END*} $line]} {
            set skipping 0
        }
    }
    close $source
    close $target
    if {$wire_capacitance eq ""} {
        error "views: no parasitics of $clock_net_name in $views_dir/$design_name.spef"
    }
    set clock_wire_load [expr {$wire_capacitance * 1000.0}]
}
read_spef $spef
if {$step eq "model"} {
    set_load $clock_wire_load [get_nets $clock_net_name]
}
set session_sdc $views_dir/${step}_${mode}_$corner.sdc
set file [open $session_sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $session_sdc]
if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages line]} {
    error "views: $session_sdc: $line"
}
set_propagated_clock [all_clocks]
read_spef $spef
if {$step eq "model"} {
    set_load $clock_wire_load [get_nets $clock_net_name]
    puts "views: clk net lumped at $clock_wire_load fF of wire"
}

set clock_period [get_property [get_clocks clk] period]
set inputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni {VDD VSS}} {
        lappend inputs [get_full_name $port]
    }
}
set outputs {}
foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
}

# Return the worst path end of a port arc, or nothing
proc arc_end {port kind edge} {
    set options [dict get {setup {from max} hold {from min} late {to max} early {to min}} $kind]
    lassign $options direction side
    set paths [find_timing_paths -${edge}_$direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    return [lindex $paths 0]
}

# Return the early and late arrivals of every register clock pin for one edge of clk
proc clock_arrivals {edge} {
    set found {}
    foreach pin [dict keys [dict get [::clock_arrival::latencies {}] clk]] {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            foreach pin_edge {rise fall} {
                dict for {key time} [::clock_arrival::edges $vertex $pin_edge $side] {
                    if {[lindex $key 0] eq "clk" && [lindex $key 2] eq $edge} {
                        dict set times $side $time
                    }
                }
            }
        }
        if {[dict size $times] == 2} {
            dict set found [get_full_name $pin] [list [dict get $times min] [dict get $times max]]
        }
    }
    return $found
}

# Flat timing as signed off
if {$step eq "flat"} {
    set file [open $flat_file w]
    puts $file "# Flat timing of $design_name at $corner in $mode mode from [file tail $database], $constraints, ps"

    # Slews that the constraints' drivers give at the inputs
    foreach port $inputs {
        set pin [sta::get_port_pin [get_ports $port]]
        foreach side {min max} {
            foreach edge {rise fall} {
                puts $file "slew $port $edge $side [ps [expr {[get_property $pin slew_${side}_$edge] * 1e-12}]]"
            }
        }
    }

    # Earliest and latest clock pin, with the driver of clk
    foreach edge {rise fall} {
        set arrivals [clock_arrivals $edge]
        set early [tcl::mathfunc::min {*}[lmap pair [dict values $arrivals] {lindex $pair 0}]]
        set late [tcl::mathfunc::max {*}[lmap pair [dict values $arrivals] {lindex $pair 1}]]
        puts $file "clock $edge [dict size $arrivals] [ps $early] [ps $late]"
        dict for {pin pair} $arrivals {
            puts $file "sink $edge [ps [lindex $pair 0]] [ps [lindex $pair 1]] $pin"
        }
    }

    # Arrival of the budgets' reference pin
    foreach name [array names ::clock_arrival::chosen clk,*] {
        set reference $::clock_arrival::chosen($name)
        set vertex [lindex [$reference vertices] 0]
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "rise"} {
                    puts $file "reference [get_full_name $reference] $side [ps $time]"
                }
            }
        }
    }

    # Slack of every port arc
    set arcs 0
    foreach port $inputs {
        foreach kind {setup hold} {
            foreach edge {rise fall} {
                set end [arc_end $port $kind $edge]
                if {$end ne ""} {
                    puts $file "arc $port $kind $edge [ps [$end slack]]"
                    incr arcs
                }
            }
        }
    }
    foreach port $outputs {
        foreach kind {late early} {
            foreach edge {rise fall} {
                set end [arc_end $port $kind $edge]
                if {$end ne ""} {
                    puts $file "arc $port $kind $edge [ps [$end slack]]"
                    incr arcs
                }
            }
        }
    }
    close $file
    puts "views: $arcs port arcs of the flat timing at $corner in $mode mode"
    check_file $flat_file
    exit
}

# Put the drivers' slews on the data inputs
if {![file exists $flat_file]} {
    error "views: no flat timing $flat_file"
}
set file [open $flat_file]
set slews 0
set flat_sinks {}
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "slew" && [lindex $line 1] ne "clk"} {
        lassign $line - port edge side value
        set_input_transition -$edge -$side $value [get_ports $port]
        incr slews
    } elseif {[lindex $line 0] eq "sink"} {
        lassign $line - edge early late
        dict set flat_sinks $edge [lindex $line 4] [list $early $late]
    }
}
close $file
if {$slews != 4 * ([llength $inputs] - 1) || [dict size $flat_sinks] != 2} {
    error "views: $flat_file gives $slews slews for [llength $inputs] inputs and clock pins for [dict size $flat_sinks] edges"
}

# Stop on a path from an input straight to an output
# The view has no combinational arcs.
set through [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained -group_path_count 1]
if {[llength $through]} {
    error "views: a combinational path runs from [get_full_name [get_property [lindex $through 0] startpoint]] to an output"
}

# Time the clk pin
# The arrival at the loads of the lumped clk net is the driver's delay into the view's pin, which the
# top-level timer adds ahead of every arc below.
set clock_loads [get_pins -of_objects [get_nets $clock_net_name] -filter "direction == input"]
set falling [expr {[[sta::find_clock clk] time fall] * 1e12}]
foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $falling}]
    foreach side {min max} {
        set times [lmap pin $clock_loads {expr {([get_property $pin arrival_${side}_$edge] - $offset) * 1e-12}}]
        if {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] > 1e-15} {
            error "views: the loads of $clock_net_name see different arrivals"
        }
        dict set pin_arrival $edge $side [lindex $times 0]
    }
}

# Find the clock pins' arrivals from the clk pin, and the margin against the flat timing
# A top-level timer sees the clk pin as a lumped load, while the flat timing has the RC of the net behind
# it. The margin moves the earliest early arrival and the latest late arrival of every clock pin to cover
# the flat timing at its worst pin.
set tree {}
foreach edge {rise fall} {
    set arrivals [clock_arrivals $edge]
    if {[dict size $arrivals] != [dict size [dict get $flat_sinks $edge]]} {
        error "views: [dict size $arrivals] clock pins here against [dict size [dict get $flat_sinks $edge]] in the flat timing"
    }
    set early_margin -1.0
    set late_margin -1.0
    dict for {pin pair} $arrivals {
        lassign [dict get $flat_sinks $edge $pin] flat_early flat_late
        set early_margin [expr {max($early_margin, [lindex $pair 0] * 1e12 - $flat_early)}]
        set late_margin [expr {max($late_margin, $flat_late - [lindex $pair 1] * 1e12)}]
    }
    dict set margin $edge early [expr {$early_margin * 1e-12}]
    dict set margin $edge late [expr {$late_margin * 1e-12}]
    set early [dict get $pin_arrival $edge min]
    set late [dict get $pin_arrival $edge max]
    dict set tree $edge min [expr {[tcl::mathfunc::min {*}[lmap pair [dict values $arrivals] {lindex $pair 0}]] - $early - $early_margin * 1e-12}]
    dict set tree $edge max [expr {[tcl::mathfunc::max {*}[lmap pair [dict values $arrivals] {lindex $pair 1}]] - $late + $late_margin * 1e-12}]
    puts [format "views: clk %s at the pin %.2f to %.2f ps, margin %.2f ps early and %.2f ps late" $edge \
        [expr {$early * 1e12}] [expr {$late * 1e12}] $early_margin $late_margin]
    if {$edge eq "rise"} {
        set middles [lmap pair [dict values $arrivals] {expr {([lindex $pair 0] - $early + [lindex $pair 1] - $late) / 2}}]
        set tree_sinks [dict size $arrivals]
        set tree_middle [list [tcl::mathfunc::min {*}$middles] [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
            [tcl::mathfunc::max {*}$middles]]
    }
}
set file [open $views_dir/insertion_${mode}_$corner.txt w]
puts $file "# Insertion delay of clk from the pin at $corner in $mode mode over $tree_sinks register clock pins, ps"
puts $file "# earliest (early, with margin), min, mean and max of the midpoint between early and late, latest (late, with margin)"
puts $file "insertion $corner [ps [dict get $tree rise min]] [join [lmap value $tree_middle {ps $value}]] [ps [dict get $tree rise max]]"
close $file

# Find the setup and hold constraints at the inputs
# Each is the data delay from the pin plus the register's setup or hold, less the clock delay from the
# clk pin, from the worst path end of the arc.
set clock_early [expr {[dict get $pin_arrival rise min] + [dict get $margin rise early]}]
set clock_late [expr {[dict get $pin_arrival rise max] - [dict get $margin rise late]}]
set constraint_arcs {}
foreach port $inputs {
    foreach kind {setup hold} {
        foreach edge {rise fall} {
            set end [arc_end $port $kind $edge]
            if {$end eq ""} {
                continue
            }
            set start [lindex [get_property $end points] 0]
            set data [expr {[$end data_arrival_time] - [get_property $start arrival] * 1e-12}]
            if {$kind eq "setup"} {
                set value [expr {$data + [$end margin] - ([$end target_clk_delay] - $clock_early)}]
            } else {
                set value [expr {[$end target_clk_delay] - $clock_late + [$end margin] - $data}]
            }
            dict set constraint_arcs $port $kind $edge [ps $value]
        }
    }
}

# Find the clock-to-output delays and slews over the load table
# A new port load drops the parasitics of the port's net once the timer has run, so they are read again
# after each.
# The late view gives the slowest path at the late derate and the early view the fastest at the early
# derate, for setup and hold at the top level.
set loads {1.0 2.0 5.0 10.0 20.0 50.0 100.0}
foreach load $loads {
    set_load $load [get_ports $outputs]
    read_spef $spef
    foreach port $outputs {
        set pin [sta::get_port_pin [get_ports $port]]
        foreach kind {late early} {
            set side [expr {$kind eq "late" ? "max" : "min"}]
            set clock [expr {$kind eq "late" ? $clock_late : $clock_early}]
            foreach edge {rise fall} {
                set end [arc_end $port $kind $edge]
                if {$end eq ""} {
                    continue
                }
                lappend delays($port,$kind,$edge) [ps [expr {[$end data_arrival_time] - $clock}]]
                lappend output_slews($port,$kind,$edge) [ps [expr {[get_property $pin slew_${side}_$edge] * 1e-12}]]
            }
        }
    }
}
set_load 0 [get_ports $outputs]
read_spef $spef
file delete $spef
set output_arcs {}
foreach key [array names delays] {
    lassign [split $key ,] port kind edge
    if {[llength $delays($key)] != [llength $loads]} {
        error "views: $port has a $kind $edge arc at [llength $delays($key)] of [llength $loads] loads"
    }
    dict set output_arcs $port $kind $edge [list $delays($key) $output_slews($key)]
}

# Return the smallest and largest capacitance of a pin, without the port loads of the constraints
# The kit gives its input pins a range of capacitance, which the timer reads as the early and the late
# load. The clk net keeps the constraints' load on its port here, which is taken off again.
proc pin_capacitance {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "NULL" : [sta::find_net [[$bterm getNet] getName]]}]
    if {$net eq "NULL"} {
        error "views: port $port has no net"
    }
    set range {}
    foreach side {min max} {
        set capacitance [expr {[$net capacitance [sta::cmd_scene] $side] * 1e15}]
        if {$port eq "clk"} {
            set capacitance [expr {$capacitance - $::clock_port_load}]
        }
        lappend range [format %.4f $capacitance]
    }
    return $range
}

# Leakage from the power analysis of this session
# The SRAM macros' leakage comes from their typical view.
set power [sta::design_power [lindex [sta::scenes] 0]]
if {[llength $power] < 4 || ![string is double -strict [lindex $power 2]]} {
    error "views: no leakage from the power analysis ($power)"
}
set leakage [format %.3f [expr {[lindex $power 2] * 1e9}]]

# Read the corner's operating point from the kit
set file [open [lindex $libs 0] rb]
if {[string match *.gz [lindex $libs 0]]} {
    zlib push gunzip $file
}
set head [read $file 20000]
close $file
foreach name {nom_voltage nom_temperature nom_process} {
    if {![regexp "\\m$name\\s*:\\s*(\[0-9.eE+-\]+)" $head -> value]} {
        error "views: [lindex $libs 0] gives no $name"
    }
    set operating($name) $value
}

# Group the ports into buses
set buses {}
foreach port [concat $inputs $outputs] {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $port {}
    }
}

proc scalar {name value indent} {
    return "$indent$name (scalar) {\n$indent  values (\"$value\") ;\n$indent}\n"
}

proc table {name values indent} {
    return "$indent$name (output_load) {\n$indent  values (\"[join $values {, }]\") ;\n$indent}\n"
}

# Return one pin with its arcs, with the clock-to-output arcs of one view
proc pin_group {port view indent} {
    global inputs constraint_arcs output_arcs tree
    set text "${indent}pin (\"$port\") {\n"
    set inner "$indent  "
    if {$port in $inputs} {
        lassign [pin_capacitance $port] low high
        append text "${inner}direction : input ;\n${inner}capacitance : $high ;\n"
        append text "${inner}rise_capacitance : $high ;\n${inner}rise_capacitance_range ($low, $high) ;\n"
        append text "${inner}fall_capacitance : $high ;\n${inner}fall_capacitance_range ($low, $high) ;\n"
    } else {
        append text "${inner}direction : output ;\n${inner}capacitance : 0 ;\n"
    }
    append text "${inner}related_power_pin : VDD ;\n${inner}related_ground_pin : VSS ;\n"
    if {$port eq "clk"} {
        append text "${inner}clock : true ;\n"
        foreach side {min max} {
            append text "${inner}timing () {\n${inner}  timing_type : ${side}_clock_tree_path ;\n${inner}  timing_sense : positive_unate ;\n"
            append text [scalar cell_rise [ps [dict get $tree rise $side]] "$inner  "]
            append text [scalar cell_fall [ps [dict get $tree fall $side]] "$inner  "]
            append text "${inner}}\n"
        }
    }
    foreach kind {setup hold} {
        if {![dict exists $constraint_arcs $port $kind]} {
            continue
        }
        append text "${inner}timing () {\n${inner}  related_pin : \"clk\" ;\n${inner}  timing_type : ${kind}_rising ;\n"
        foreach edge {rise fall} {
            if {[dict exists $constraint_arcs $port $kind $edge]} {
                append text [scalar ${edge}_constraint [dict get $constraint_arcs $port $kind $edge] "$inner  "]
            }
        }
        append text "${inner}}\n"
    }
    if {[dict exists $output_arcs $port $view]} {
        append text "${inner}timing () {\n${inner}  related_pin : \"clk\" ;\n${inner}  timing_type : rising_edge ;\n"
        foreach edge {rise fall} {
            if {[dict exists $output_arcs $port $view $edge]} {
                lassign [dict get $output_arcs $port $view $edge] delays slews
                append text [table cell_$edge $delays "$inner  "]
                append text [table ${edge}_transition $slews "$inner  "]
            }
        }
        append text "${inner}}\n"
    }
    return "$text$indent}\n"
}

# Write the late and the early view
# A timer takes one clock-to-output arc from a pair of pins, so the late delays for setup and the early
# ones for hold at the top level go in two libraries, read as the maximum and the minimum library.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set note [expr {$derated ? "with the on-chip variation derates of the constraints" : "WITHOUT the derates of the constraints"}]
foreach view {late early} {
    set library [expr {$view eq "late" ? "${design_name}_$tag" : "${design_name}_${tag}_early"}]
    set liberty $views_dir/$library.lib
    set out [open $liberty w]
    puts $out "library ($library) {
  comment : \"$design_name at $corner in $mode mode from [file tail $database], $note, $view clock-to-output delays. The SRAM macros have a typical timing view only.\" ;
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1, ff) ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  nom_process : $operating(nom_process) ;
  nom_temperature : $operating(nom_temperature) ;
  nom_voltage : $operating(nom_voltage) ;
  voltage_map (VDD, $operating(nom_voltage)) ;
  voltage_map (VSS, 0) ;
  lu_table_template (output_load) {
    variable_1 : total_output_net_capacitance ;
    index_1 (\"[join $loads {, }]\") ;
  }"
    dict for {base bits} $buses {
        if {[llength $bits]} {
            set high [tcl::mathfunc::max {*}$bits]
            puts $out "  type ($base) {\n    base_type : array ;\n    data_type : bit ;\n    bit_width : [expr {$high + 1}] ;\n    bit_from : $high ;\n    bit_to : 0 ;\n    downto : true ;\n  }"
        }
    }
    puts $out "  cell ($design_name) {
    area : $footprint ;
    cell_leakage_power : $leakage ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    interface_timing : true ;
    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }"
    dict for {base bits} $buses {
        if {[llength $bits] == 0} {
            puts -nonewline $out [pin_group $base $view "    "]
            continue
        }
        set direction [expr {"$base\[[lindex $bits 0]\]" in $outputs ? "output" : "input"}]
        puts $out "    bus ($base) {\n      bus_type : $base ;\n      direction : $direction ;"
        foreach bit [lsort -integer -decreasing $bits] {
            puts -nonewline $out [pin_group "$base\[$bit\]" $view "      "]
        }
        puts $out "    }"
    }
    puts $out "  }\n}"
    close $out
    check_file $liberty
}
puts "views: $tag views with [dict size $constraint_arcs] constrained inputs and [dict size $output_arcs] timed outputs, $note"
