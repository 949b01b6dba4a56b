# Figures for chip integration

proc fail {message} {
    puts "integration: FAIL $message"
    exit 1
}

proc say {message} {
    puts "integration: $message"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Pick the inputs
source flow/config.tcl
source flow/pin_order.tcl
source flow/tracks.tcl
proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set database [input CHECK_DATABASE $results_dir/6_final.odb]
set spef [input CHECK_SPEF $results_dir/views/$design_name.spef]
set scan_report [input CHECK_SCAN_REPORT $reports_dir/scan_chains.txt]
set case [input CHECK_CASE ""]
set shift_sdc constraints/shift.sdc
foreach file [list $database $spef $scan_report $shift_sdc $pin_order_file] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "no file $file"
    }
}

# Read the kit at SS and FF and the database
# Both corners share one session, because the timer keeps each corner's arrivals apart. Sessions of one
# corner each gave the same figures. The SRAM views are typical only and serve both corners.
suppress_message STA 1212
suppress_message STA 1140
set corner_names {slow SS fast FF}
define_corners {*}[dict keys $corner_names]
foreach corner [dict keys $corner_names] {
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
say "database $database"
if {$case ne ""} {
    if {![file exists $case]} {
        fail "no case file $case"
    }
    say "applying $case"
    source $case
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] == 0 || [$core dx] == 0} {
    fail "no die or core area in $database"
}
say [format "die %.3f x %.3f um, origin (%.3f, %.3f) um" [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]]]
say [format "core %.3f x %.3f um, lower left corner at (%.3f, %.3f) um" [um [$core dx]] [um [$core dy]] \
    [um [$core xMin]] [um [$core yMin]]]

# Collect the signal pins
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "[$bterm getName] has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    dict set pins [$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName] [expr {[$box yMin] == [$die yMin]}]]
}
set south [llength [lsearch -all -index 3 [dict values $pins] 1]]
say "pins [dict size $pins] signal pins, $south of them on the south edge"

# Summarize each group of the pin order file, west to east
if {[catch {read_pin_order $pin_order_file} groups]} {
    fail $groups
}
set listed 0
set rows {}
dict for {group names} $groups {
    if {[llength $names] == 0} {
        fail "group $group of $pin_order_file is empty"
    }
    set placed {}
    foreach name $names {
        if {![dict exists $pins $name]} {
            fail "$name of group $group is not a signal pin of the block"
        }
        lassign [dict get $pins $name] x y layer on_south
        if {!$on_south} {
            fail "$name of group $group is not on the south edge"
        }
        lappend placed [list $x $name $layer]
    }
    incr listed [llength $names]
    set placed [lsort -integer -index 0 $placed]
    set layers [lsort -unique [lmap pin $placed {lindex $pin 2}]]
    lappend rows [list [lindex $placed 0 0] [format "group %s %d pins on %s, %s to %s, x %.3f to %.3f um" $group \
        [llength $placed] [join $layers ,] [lindex $placed 0 1] [lindex $placed end 1] \
        [um [lindex $placed 0 0]] [um [lindex $placed end 0]]]]
}
if {$listed != [dict size $pins]} {
    fail "$pin_order_file lists $listed pins, the block has [dict size $pins]"
}
foreach row [lsort -integer -index 0 $rows] {
    say [lindex $row 1]
}

# Clock pin
if {![dict exists $pins clk]} {
    fail "no clk pin"
}
lassign [dict get $pins clk] x y layer
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
say [format "clk pin on %s at (%.3f, %.3f) um, %.3f um from the middle of the south edge" $layer [um $x] [um $y] \
    [um [expr {$x - $middle}]]]

# Reserved tracks inside the outline
foreach name $reserved_layers {
    if {[catch {reserved_pattern $name} pattern]} {
        fail $pattern
    }
    lassign $pattern origin count step
    set layer [$tech findLayer $name]
    set direction [string tolower [$layer getDirection]]
    set axis [expr {$direction eq "horizontal" ? "y" : "x"}]
    set high [expr {$axis eq "y" ? [$die yMax] : [$die xMax]}]
    set inside [expr {($high - [$layer getWidth] / 2 - $origin) / $step + 1}]
    if {$inside <= 0} {
        fail "no reserved $name track inside the outline"
    }
    say [format "reserved %s %s, %d tracks %.3f um apart from %s = %.3f um" $name $direction [expr {min($inside, $count)}] \
        [um $step] $axis [um $origin]]
}

# Supply pins and straps
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supplies
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[llength $pin_layers] == 0} {
        fail "[$net getName] has no pin"
    }
    set straps {}
    foreach name $supply_layers {
        set count 0
        set widths {}
        set centres {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $name} {
                    continue
                }
                set long [expr {max([$box getDX], [$box getDY])}]
                set span [expr {[[$box getTechLayer] getDirection] eq "HORIZONTAL" ? [$die dx] : [$die dy]}]
                if {$long > $span / 2} {
                    incr count
                    lappend widths [format %.3f [um [expr {min([$box getDX], [$box getDY])}]]]
                    lappend centres [expr {[$box getDX] < [$box getDY] ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
                }
            }
        }
        if {$count == 0} {
            fail "[$net getName] has no $name strap across the block"
        }
        set centres [lsort -integer $centres]
        set pitch [expr {$count > 1 ? ([lindex $centres end] - [lindex $centres 0]) / 2.0 / ($count - 1) : 0}]
        lappend straps [format "%d on %s (%s um wide, %.3f um pitch)" $count $name [join [lsort -unique $widths] {, }] [um $pitch]]
    }
    say "supply [$net getName] [string tolower [$net getSigType]], pin on [join [lsort -unique $pin_layers] {, }], straps [join $straps {, }]"
}
if {$supplies == 0} {
    fail "no supply net"
}

# Cells and macros
set cells 0
set macros 0
set left_out 0
set decaps 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        continue
    }
    if {[$master isBlock]} {
        incr macros
    } elseif {[regexp {^spare_\d+_} [$inst getName]]} {
        incr spares
    } elseif {[string match DECAP* [$master getName]]} {
        incr decaps
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        incr left_out
    } else {
        incr cells
    }
}
if {$cells == 0 || $macros == 0} {
    fail "$cells placed standard cells and $macros macros in $database"
}
say "cells $cells placed standard cells without taps, fill, decaps and spares, $macros macros"
say "cells $spares spare and spare tie cells, $decaps decaps"

# Scan chains from the flow's report, against the database
set handle [open $scan_report]
set lengths {}
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\d+) \d+ \S+$} $line -> chain]} {
        close $handle
        fail "cannot read '$line' in $scan_report"
    }
    dict incr lengths $chain
}
close $handle
if {[dict size $lengths] == 0} {
    fail "no scan chain in $scan_report"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![regexp {^spare_\d+_} [$inst getName]]} {
        incr scan_flops
    }
}
set chained [tcl::mathop::+ {*}[dict values $lengths]]
if {$chained != $scan_flops} {
    fail "$scan_report chains $chained flops, $database holds $scan_flops scan flops"
}
set ports [llength [lsearch -all -glob [dict keys $pins] "$scan_in_ports\\\[*"]]
if {$ports != [dict size $lengths]} {
    fail "$scan_report has [dict size $lengths] chains, the block $ports $scan_in_ports pins"
}
set sorted [lsort -integer [dict values $lengths]]
say "scan [dict size $lengths] chains of [lindex $sorted 0] to [lindex $sorted end] flops, $chained scan flops, from $scan_report"

# Shift clock from the shift mode constraints
set handle [open $shift_sdc]
set text [read $handle]
close $handle
if {![regexp -line {^\s*create_clock\s.*-period\s+([0-9.]+)\s.*\[get_ports clk\]} $text -> shift_period]} {
    fail "no create_clock on clk in $shift_sdc"
}
say [format "scan shift period %s ps (%.0f MHz) from %s" $shift_period [expr {1e6 / $shift_period}] $shift_sdc]

# Reset
say "reset length and clear sweep are RTL behaviour, not in the database (specification, section Reset)"

# Time the tree with the functional constraints and the extracted parasitics
set ::clock_tree_built 1
if {[catch {tee -quiet -variable messages {read_sdc constraints/func.sdc}} message]} {
    fail "cannot read constraints/func.sdc: $message"
}
if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages line]} {
    fail "constraints/func.sdc: $line"
}
set_propagated_clock [all_clocks]
set clock [sta::find_clock clk]
if {$clock eq "NULL"} {
    fail "no clock clk in constraints/func.sdc"
}
say [format "functional period %.0f ps from constraints/func.sdc" [sta::time_sta_ui [$clock period]]]
foreach corner [dict keys $corner_names] {
    if {[catch {tee -quiet -variable messages [list read_spef -corner $corner $spef]} message]} {
        fail "cannot read $spef: $message"
    }
    if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages line]} {
        fail "$spef: $line"
    }
}
say "parasitics $spef at [join [dict values $corner_names] { and }]"

# Take every register clock pin's arrival, midway between early and late as the port budgets do
# The constraints' helper leaves the macros out of the budget reference. They are counted here.
if {[info commands ::clock_arrival::latencies] eq ""} {
    fail "constraints/func.sdc no longer defines the clock arrival helper"
}
set arrivals [::clock_arrival::latencies {}]
if {![dict exists $arrivals clk]} {
    fail "clk reaches no register clock pin"
}
set sinks [dict get $arrivals clk]
set flop_pins {}
set macro_pins {}
dict for {pin times} $sinks {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_pins $pin
    } else {
        lappend flop_pins $pin
    }
}
if {[llength $flop_pins] == 0 || [llength $macro_pins] == 0} {
    fail "[llength $flop_pins] flop and [llength $macro_pins] macro clock pins reached by clk"
}

# Return the sorted arrivals of some pins at a corner, in ps
proc arrivals {pins corner} {
    return [lsort -real [lmap pin $pins {ps [dict get $::sinks $pin $corner]}]]
}
foreach {corner name} $corner_names {
    set times [arrivals [dict keys $sinks] $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    say [format "clock %s insertion delay min %.1f mean %.1f max %.1f ps over %d flop and %d macro clock pins, skew %.1f ps" \
        $name [lindex $times 0] $mean [lindex $times end] [llength $flop_pins] [llength $macro_pins] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    set flops [arrivals $flop_pins $corner]
    set macros [arrivals $macro_pins $corner]
    say [format "clock %s flops %.1f to %.1f ps (skew %.1f ps), macros %.1f to %.1f ps" $name [lindex $flops 0] \
        [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}] [lindex $macros 0] [lindex $macros end]]
}

# Budget reference
# at_mean_arrival names the register nearest the mean at every corner, and the budgets count from it.
set reference [lindex [at_mean_arrival clk] end]
set label [get_full_name $reference]
foreach {corner name} $corner_names {
    set mean [mean_clock_arrival clk $corner]
    if {$mean == 0.0} {
        fail "no mean clock arrival at $name"
    }
    say [format "budget reference %s mean clock arrival %.1f ps at the flops, reference pin %s at %.1f ps" $name $mean $label \
        [ps [dict get $sinks $reference $corner]]]
}

# Insertion delay from the clk pin, as the timing views give it
# The views' step writes these figures with the views, and each must match its view's clock tree path.
set views_dir [file dirname $spef]
foreach corner {SS TT FF} {
    set figures $views_dir/insertion_func_$corner.txt
    set view $views_dir/${design_name}_$corner.lib
    if {![file exists $figures] || ![file exists $view]} {
        fail "no $figures or $view (make views)"
    }
    set file [open $figures]
    set line [lsearch -inline -regexp [split [read $file] \n] {^insertion }]
    close $file
    if {[llength $line] != 7} {
        fail "$figures has no insertion line"
    }
    lassign [lrange $line 2 end] earliest low mean high latest
    set file [open $view]
    set text [read $file]
    close $file
    foreach {side expected} [list min $earliest max $latest] {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path ;\s*timing_sense : positive_unate ;\s*cell_rise \(scalar\) \{\s*values \("([0-9.eE+-]+)"\)}]
        if {![regexp $pattern $text -> value] || abs($value - $expected) > 0.01} {
            fail "$view gives no ${side}_clock_tree_path of $expected ps for a rising clk"
        }
    }
    say [format "clock %s from the clk pin: earliest %.1f, midpoint min %.1f mean %.1f max %.1f, latest %.1f ps, as in %s" \
        $corner $earliest $low $mean $high $latest [file tail $view]]
}

say "PASS every figure read from $database"
