# Floorplan and scan check
source flow/config.tcl
source flow/pin_order.tcl
source flow/tracks.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
if {$database eq "" || ![file exists $database]} {
    puts "check: FAIL no database '$database'"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "check: reading $database"

# Apply a bad input, if one is given
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "check: pass $name: $detail"
    } else {
        incr ::failed
        puts "check: FAIL $name: $detail"
    }
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Core shape and utilization
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
verdict core_shape [expr {abs($width / $height - 1.0 / $core_aspect) < 0.01}] \
    [format "core %.3f x %.3f um, long side south" $width $height]
set figures {}
set handle [open $reports_dir/floorplan.txt]
foreach {key value} [read $handle] {
    dict set figures $key $value
}
close $handle
set start [dict get $figures utilization_pct]
verdict starting_utilization [expr {abs($start - 100 * $core_utilization) <= 0.5}] \
    [format "%.2f%% of the core at the floorplan, target %.0f%%" $start [expr {100 * $core_utilization}]]
verdict core_unchanged [expr {abs([dict get $figures core_width_um] - $width) < 0.001 && abs([dict get $figures core_height_um] - $height) < 0.001}] \
    "core as sized at the floorplan"

# Find the macros
set macros {}
set tagged {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x128"} {
            regexp {\[(\d+)\\?\]} [$inst getName] -> index
            lappend tagged [list $index $inst]
        } elseif {$master eq "fakeram7_64x256"} {
            set checkpoint $inst
        } elseif {[string match *fast* [$inst getName]]} {
            set fast $inst
        } else {
            set base $inst
        }
    }
}
set tagged [lmap entry [lsort -integer -index 0 $tagged] {lindex $entry 1}]
verdict macro_count [expr {[llength $macros] == [llength $tagged] + 3 && [llength $tagged] >= 5 && [llength $tagged] <= 7}] \
    "[llength $tagged] tagged tables and [expr {[llength $macros] - [llength $tagged]}] others"

# Return the x of a macro's pin edge
proc pin_edge {inst} {
    set box [$inst getBBox]
    return [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
}

# Tagged pairs face each other across their channel at the north edge, and an odd last table faces east
set pairs_ok 1
set detail ""
proc at_north {inst} {
    return [expr {[um [expr {[$::core yMax] - [[$inst getBBox] yMax]}]] < 2.16}]
}
set paired [expr {[llength $tagged] / 2 * 2}]
foreach {west east} [lrange $tagged 0 [expr {$paired - 1}]] {
    set channel [um [expr {[pin_edge $east] - [pin_edge $west]}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || abs($channel - $tagged_channel) > 1.0 \
            || ![at_north $west] || ![at_north $east]} {
        set pairs_ok 0
    }
    append detail [format "%s/%s %.2f um, " [$west getOrient] [$east getOrient] $channel]
}
if {[llength $tagged] % 2} {
    set single [lindex $tagged end]
    if {[$single getOrient] ne "MY" || ![at_north $single]} {
        set pairs_ok 0
    }
    append detail "single [$single getOrient]"
}
verdict tagged_tables $pairs_ok "at the north edge, pairs $detail"

# Fast table at the south edge with its pins east, base table in the north-east corner with its pins west
set column_ok [expr {[$fast getOrient] eq "MY" && [$base getOrient] eq "R0" && [at_north $base] \
    && [um [expr {[$core xMax] - [[$base getBBox] xMax]}]] < 1.0 && [um [expr {[[$fast getBBox] yMin] - [$core yMin]}]] < 10.0}]
verdict table_column $column_ok "fast [$fast getOrient] at the south edge, base [$base getOrient] in the north-east corner"
verdict checkpoint_orientation [expr {[$checkpoint getOrient] eq "R0"}] "checkpoint [$checkpoint getOrient], R0 faces its pins west"

# Nothing placed in a halo or in front of the checkpoint pins
set keepout_left [expr {[pin_edge $checkpoint] - round($checkpoint_keepout * $dbu)}]
set box [$checkpoint getBBox]
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $keepout_left && [$cell xMin] < [$box xMin] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        incr intruders
        continue
    }
    foreach macro $macros {
        set outline [$macro getBBox]
        if {[$cell xMax] > [$outline xMin] - $halo && [$cell xMin] < [$outline xMax] + $halo \
                && [$cell yMax] > [$outline yMin] - $halo && [$cell yMin] < [$outline yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells in a halo or the checkpoint keep-out"

# No other macro pins near the checkpoint pins
set nearest 1e9
foreach macro $macros {
    if {$macro eq $checkpoint} {
        continue
    }
    set outline [$macro getBBox]
    set dx [expr {abs([pin_edge $macro] - [pin_edge $checkpoint])}]
    set dy [expr {max(0, max([$outline yMin] - [$box yMax], [$box yMin] - [$outline yMax]))}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
}
verdict checkpoint_clearance [expr {[um $nearest] >= $checkpoint_clearance}] [format "nearest macro pin edge %.1f um" [um $nearest]]

# Pins on the south edge in the order file's order, clk at the middle
set order {}
dict for {group pins} [read_pin_order $pin_order_file] {
    lappend order {*}$pins
}
set placed {}
set off_edge 0
set wrong_layer 0
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[$pin_box yMin] != [$die yMin]} {
                incr off_edge
            }
            if {[[$pin_box getTechLayer] getName] ne $pin_layer} {
                incr wrong_layer
            }
            lappend placed [list [$bterm getName] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        }
    }
}
set placed_order [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
verdict pin_side [expr {$off_edge == 0 && $wrong_layer == 0 && [llength $placed] == [llength $order]}] \
    "[llength $placed] pins, $off_edge off the south edge, $wrong_layer off $pin_layer"
set first_wrong ""
for {set index 0} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index] ne [lindex $placed_order $index]} {
        set first_wrong "[lindex $placed_order $index] stands where [lindex $order $index] belongs"
        break
    }
}
verdict pin_order [expr {$first_wrong eq ""}] [expr {$first_wrong eq "" ? "west to east as $pin_order_file" : $first_wrong}]
set clock_x [lindex [lsearch -inline -index 0 $placed clk] 1]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
verdict clock_middle [expr {abs($clock_x - $middle) <= 48}] [format "clk %.3f um from the middle" [um [expr {$clock_x - $middle}]]]

# Routing layers and reserved tracks
set signal_top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set misplaced 0
set reserved_hits 0
set reserved {}
foreach name $reserved_layers {
    lassign [reserved_pattern $name] origin count step
    dict set reserved $name [list $origin $count $step [[$tech findLayer $name] getDirection]]
}
proc on_reserved {layer xmin ymin xmax ymax} {
    if {![dict exists $::reserved $layer]} {
        return 0
    }
    lassign [dict get $::reserved $layer] origin count step direction
    set half [expr {[[$::tech findLayer $layer] getWidth] / 2}]
    if {$direction eq "HORIZONTAL"} {
        set low $ymin
        set high $ymax
    } else {
        set low $xmin
        set high $xmax
    }
    set index [expr {int(ceil(($low - $half - $origin) / double($step)))}]
    set track [expr {$origin + $index * $step}]
    return [expr {$track - $half < $high && $track + $half > $low}]
}
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    continue
                }
                lassign [$sbox getViaXY] x y
                foreach part [$via getBoxes] {
                    set layer [[$part getTechLayer] getName]
                    if {[on_reserved $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]} {
                        incr reserved_hits
                    }
                }
                continue
            }
            set layer [$sbox getTechLayer]
            set name [$layer getName]
            if {[on_reserved $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                incr reserved_hits
            }
            set strap [expr {min([$sbox getDX], [$sbox getDY]) > 100}]
            if {$special && $strap && $name ni $supply_layers} {
                incr misplaced
            }
        }
    }
}
verdict supply_layers [expr {$misplaced == 0}] "$misplaced power straps off [join $supply_layers {, }]"
verdict reserved_tracks [expr {$reserved_hits == 0}] "$reserved_hits supply shapes on reserved [join $reserved_layers {, }] tracks"
verdict signal_layers [expr {$signal_layers eq {M2 M7} && $supply_layers eq {M8 M9}}] \
    "signals [join $signal_layers { to }], power [join $supply_layers { and }]"

# Scan chains
proc next_scan_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend found {*}[next_scan_pins [$term getNet]]
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [reaches_port [$term getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Count the scan flops, the spare flops apart, since they stay out of the chains
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[regexp {^spare_\d+_} [$inst getName]]} {
            incr spare_flops
        } else {
            incr flops
        }
    }
}
set lengths {}
set broken ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "$scan_in_ports\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next [next_scan_pins $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            set broken "chain $chain forks after $length flops"
            break
        }
        set last [lindex $next 0]
        incr length
        if {$length > $flops} {
            set broken "chain $chain loops"
            break
        }
        set net [[$last findITerm QN] getNet]
    }
    if {$broken eq "" && ($last eq "" || ![reaches_port $net "$scan_out_ports\[$chain\]"])} {
        set broken "chain $chain does not reach $scan_out_ports\[$chain\]"
    }
    if {$broken eq "" && [string match *reset* [$last getName]]} {
        set broken "chain $chain ends on the reset pipeline"
    }
    lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_chains [expr {$broken eq "" && $total == $flops && $spread <= 1}] \
    [expr {$broken ne "" ? $broken : "[llength $lengths] chains of [join $lengths {, }] flops, $total of $flops scan flops, $spare_flops spare flops left out"}]

puts "check: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
