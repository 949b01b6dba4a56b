# Mannheim-BPU power grid
source flow/load.tcl
source flow/tracks.tcl
read_stage 2_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Reserve every fourth M6 and M7 track
reserve_tracks

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the net of the second rail from the core's bottom edge
# A row in R0 has VSS at its foot, so the first row's orientation tells which net runs at 0.27 um.
set first_row [lindex [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] 0]
set second_rail [expr {[$first_row getOrient] eq "R0" ? "POWER" : "GROUND"}]

# Lay rails, M8 and M9 straps
# Each M8 strap is narrow and centred on a rail of its own net, so that every other rail keeps room for
# its stack's M8 pad. The pair of straps is eleven rows apart to put the second on a rail of the other net.
set row_height 0.27
set m8_width 0.288
set m8_spacing [expr {11 * $row_height - $m8_width}]
set m8_pitch [expr {40 * $row_height}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [expr {$row_height - $m8_width / 2}] -starts_with $second_rail
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch_m9 \
    -offset [expr {$strap_pitch_m9 / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# Space the V8 cuts apart, or the GDS fails the deck's via spacing (seen at sign-off on ASAP7).
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# Return the nearest track of a layer to a coordinate, in its preferred direction
proc nearest_track {layer value} {
    set best ""
    foreach pattern [preferred_patterns [$::tech findLayer $layer]] {
        lassign $pattern origin count step
        set index [expr {max(0, min($count - 1, round(($value - $origin) / double($step))))}]
        set track [expr {$origin + $index * $step}]
        if {$best eq "" || abs($track - $value) < abs($best - $value)} {
            set best $track
        }
    }
    return $best
}

# Return the shapes of a net on one layer as {xmin ymin xmax ymax}
proc net_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Add a rectangle of at least the given length around a span of the preferred direction
proc add_rect {swire layer low high across half_width min_length horizontal} {
    set extra [expr {max(0, ($min_length - ($high - $low)) / 2)}]
    set low [expr {$low - $extra}]
    set high [expr {$high + $extra}]
    if {$horizontal} {
        odb::dbSBox_create $swire [$::tech findLayer $layer] $low [expr {$across - $half_width}] $high [expr {$across + $half_width}] STRIPE
    } else {
        odb::dbSBox_create $swire [$::tech findLayer $layer] [expr {$across - $half_width}] $low [expr {$across + $half_width}] $high STRIPE
    }
}
proc add_via {swire name x y} {
    odb::dbSBox_create $swire [$::tech findVia $name] $x $y STRIPE
}

# Pick the M8 level of a stack: inside a strap of its own net, or a track clear of every strap and pad
# The pad keeps 57 nm between its V8 cut and the cuts that pdngen lays along a strap's edge or that
# another stack in the column has, and no pad merges into a strap, where it would leave M8 edges under 40 nm.
set pads {}
proc stack_top {x y own other low high} {
    foreach strap $own {
        lassign $strap xmin ymin xmax ymax
        if {$y - 20 >= $ymin && $y + 20 <= $ymax} {
            return [list $y 0]
        }
    }
    set pitch 80
    set start [nearest_track M8 $y]
    for {set step 0} {$step < 40} {incr step} {
        foreach candidate [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
            set clear [expr {$candidate - 20 >= $low && $candidate + 20 <= $high}]
            foreach strap [concat $own $other] {
                lassign $strap xmin ymin xmax ymax
                if {$candidate + 20 + 57 > $ymin && $candidate - 20 - 57 < $ymax} {
                    set clear 0
                    break
                }
            }
            if {$clear && [dict exists $::pads $x]} {
                foreach used [dict get $::pads $x] {
                    if {abs($candidate - $used) < 40 + 57} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear} {
                dict lappend ::pads $x $candidate
                return [list $candidate 1]
            }
        }
    }
    error "pdn: no M8 level for a stack at y = $y"
}

# Build one stack from a rail (M2) or a macro pin (M4) at y up to the M9 strap over x
# On M3 and M5 the stack steps in y to the nearest M4 and free M6 track, so that no pad lands on a reserved track.
proc add_stack {swire base x y own other strap} {
    set x5 [nearest_track M5 $x]
    if {$base eq "M2"} {
        set x3 [nearest_track M3 $x]
        set y4 [nearest_track M4 $y]
        add_via $swire VIA23 $x3 $y
        add_rect $swire M3 [expr {min($y, $y4) - 14}] [expr {max($y, $y4) + 14}] $x3 9 37 0
        add_via $swire VIA34 $x3 $y4
        add_rect $swire M4 [expr {min($x3, $x5) - 23}] [expr {max($x3, $x5) + 23}] $y4 12 84 1
    } else {
        set y4 $y
    }
    add_via $swire VIA45 $x5 $y4
    set y6 [nearest_track M6 $y4]
    add_rect $swire M5 [expr {min($y4, $y6) - 27}] [expr {max($y4, $y6) + 27}] $x5 12 84 0
    add_via $swire VIA56 $x5 $y6
    set x7 [nearest_track M7 $x5]
    add_rect $swire M6 [expr {min($x5, $x7) - 27}] [expr {max($x5, $x7) + 27}] $y6 16 69 1
    add_via $swire VIA67 $x7 $y6
    lassign [stack_top $x7 $y6 $own $other [lindex $strap 1] [lindex $strap 3]] y8 pad
    add_rect $swire M7 [expr {min($y6, $y8) - 27}] [expr {max($y6, $y8) + 27}] $x7 16 69 0
    add_via $swire VIA78 $x7 $y8
    if {$pad} {
        add_rect $swire M8 [expr {$x7 - 20}] [expr {$x7 + 20}] $y8 20 190 1
        add_via $swire VIA89 $x7 $y8
    }
}

# Return a stack position within the overlap of a strap and a supply shape, or nothing if it is too short
proc stack_x {strap shape margin} {
    set low [expr {max([lindex $strap 0] + 200, [lindex $shape 0] + $margin)}]
    set high [expr {min([lindex $strap 2] - 200, [lindex $shape 2] - $margin)}]
    if {$low > $high} {
        return ""
    }
    set middle [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
    return [expr {max($low, min($high, $middle))}]
}

# Drop a stack to every rail and macro supply pin under each M9 strap of its net
set stacks 0
set missing 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set other_net [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    set own [net_shapes $net M8]
    set other [net_shapes $other_net M8]
    set rails [net_shapes $net M2]
    set swire [odb::dbSWire_create $net ROUTED]
    set fed {}
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set outline [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} {
            error "pdn: [$inst getName] is $orient, and only R0 and MY are expected"
        }
        foreach mpin [[[$inst findITerm $net_name] getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                if {$orient eq "R0"} {
                    set left [expr {[$outline xMin] + [$box xMin]}]
                    set right [expr {[$outline xMin] + [$box xMax]}]
                } else {
                    set left [expr {[$outline xMax] - [$box xMax]}]
                    set right [expr {[$outline xMax] - [$box xMin]}]
                }
                lappend pins [list $left [expr {[$outline yMin] + [$box yMin]}] $right [expr {[$outline yMin] + [$box yMax]}]]
            }
        }
    }
    foreach strap [net_shapes $net M9] {
        lassign $strap strap_left strap_bottom strap_right strap_top
        foreach rail $rails {
            lassign $rail left bottom right top
            if {$right <= $strap_left || $left >= $strap_right || $bottom < $strap_bottom || $top > $strap_top} {
                continue
            }
            set x [stack_x $strap $rail 100]
            if {$x eq ""} {
                continue
            }
            add_stack $swire M2 $x [expr {($bottom + $top) / 2}] $own $other $strap
            dict incr fed $rail
            incr stacks
        }
        foreach pin $pins {
            set x [stack_x $strap $pin 500]
            if {$x ne ""} {
                add_stack $swire M4 $x [expr {([lindex $pin 1] + [lindex $pin 3]) / 2}] $own $other $strap
                incr stacks
            }
        }
    }
    foreach rail $rails {
        if {![dict exists $fed $rail]} {
            incr missing
            puts "pdn: the $net_name rail at [lmap value $rail {expr {$value / double($dbu)}}] um has no stack"
        }
    }
}
puts "pdn: $stacks via stacks from M2 rails and M4 macro pins to M9"
if {$missing} {
    error "pdn: $missing rails without a stack"
}

# Check the grid
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 2_pdn
