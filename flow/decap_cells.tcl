# Mannheim-BPU decoupling cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Mark the taken sites of each row, padding included, and the blockages
set padded [dict create]
foreach name [padded_masters] {
    dict set padded $name 1
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site_width : 0}]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}
set blocked [lmap blockage [$block getBlockages] {$blockage getBBox}]

# Find the free gaps of each row in whole sites
set gaps {}
set free_sites 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y
    set x1 [expr {$x0 + [$row getSiteCount] * $site_width}]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach area $blocked {
        if {[$area yMin] < $y + $row_height && [$area yMax] > $y} {
            lappend spans [list [$area xMin] [$area xMax]]
        }
    }
    set cursor $x0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
        lassign $span low high
        set start [expr {$x0 + int(ceil(($cursor - $x0) / double($site_width))) * $site_width}]
        set end [expr {min($low, $x1)}]
        set sites [expr {($end - $start) / $site_width}]
        if {$sites > 0} {
            lappend gaps [list $start $y $sites [$row getOrient]]
            incr free_sites $sites
        }
        set cursor [expr {max($cursor, $high)}]
    }
}

# Find the clock tree cells, binned by 10 um, and the SRAM pin edges
set bin [expr {10 * $dbu}]
set clock_bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend clock_bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
            break
        }
    }
}

# Find the trunk's buffers, which drive other clock buffers or gates rather than registers
# Decaps keep off the rows beside them, because in the first trial a trunk segment left M6 and M7 at a
# buffer whose row above held a decap.
set trunk_bins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set trunk 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
            set trunk 1
        } elseif {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 1
        }
    }
    if {$trunk && $driver ne ""} {
        set box [$driver getBBox]
        dict lappend trunk_bins "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {[$box yMin] / $bin}]" \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set trunk_reach [expr {round(2.0 * $dbu)}]
proc beside_trunk {x y length} {
    set column [expr {($x + $length / 2) / $::bin}]
    set row [expr {$y / $::bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $::trunk_bins $key]} {
                continue
            }
            foreach box [dict get $::trunk_bins $key] {
                lassign $box bx0 by0 bx1 by1
                if {$x < $bx1 + $::trunk_reach && $x + $length > $bx0 - $::trunk_reach &&
                    $y < $by1 + $::row_height && $y + $::row_height > $by0 - $::row_height} {
                    return 1
                }
            }
        }
    }
    return 0
}

set pin_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set mirrored [expr {[$inst getOrient] eq "MY"}]
        lappend pin_edges [list [expr {$mirrored ? [$box xMax] : [$box xMin]}] [expr {$mirrored ? 1 : -1}] [$box yMin] [$box yMax]]
    }
}

# Return whether a gap lies within 3 um and two rows of a clock tree cell or up to 12 um in front of an SRAM pin edge
set clock_reach [expr {round(3.0 * $dbu)}]
set clock_rows [expr {2 * $row_height}]
set pin_reach [expr {round(12.0 * $dbu)}]
proc favoured {x y length} {
    if {[beside_trunk $x $y $length]} {
        return ""
    }
    set middle [expr {$x + $length / 2}]
    set column [expr {$middle / $::bin}]
    set row [expr {$y / $::bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $::clock_bins $key]} {
                continue
            }
            foreach cell [dict get $::clock_bins $key] {
                lassign $cell cx cy
                if {abs($cx - $middle) <= $::clock_reach + $length / 2 && abs($cy - $y - $::row_height / 2) <= $::clock_rows} {
                    return clock
                }
            }
        }
    }
    foreach edge $::pin_edges {
        lassign $edge ex side ylow yhigh
        set ahead [expr {$side * ($middle - $ex)}]
        if {$ahead > 0 && $ahead <= $::pin_reach && $y >= $ylow && $y < $yhigh} {
            return sram
        }
    }
    return ""
}

# Fill the favoured gaps with decaps, largest first, packed against the gap's west end
# Each gap keeps at least half its sites and never fewer than six in one piece, room for a BUFx2 with a
# site to spare, so that the repair after routing and later fixes still find space next to every cell.
# A gap takes at most two DECAPx10 widths, which keeps the decaps close to what they serve.
set sizes {}
foreach name {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "route: no decap master $name"
    }
    lappend sizes [list $master [expr {[$master getWidth] / $site_width}]]
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set keep_least 6
set most [expr {2 * [lindex $sizes 0 1]}]
set placed [dict create]
set decap_sites 0
set counts [dict create clock 0 sram 0]
set room 0
set index 0
foreach gap $gaps {
    lassign $gap x y sites orient
    set budget [expr {min($most, $sites - max(($sites + 1) / 2, $keep_least))}]
    set reason [expr {$budget >= [lindex $sizes end 1] ? [favoured $x $y [expr {$sites * $site_width}]] : ""}]
    set used 0
    if {$reason ne ""} {
        foreach size $sizes {
            lassign $size master width
            while {$budget - $used >= $width} {
                set inst [odb::dbInst_create $block $master decap_$index]
                $inst setOrient $orient
                $inst setLocation [expr {$x + $used * $site_width}] $y
                $inst setPlacementStatus PLACED
                [$inst findITerm VDD] connect $vdd
                [$inst findITerm VSS] connect $vss
                incr index
                incr used $width
                dict incr placed [$master getName]
                dict incr counts $reason
            }
        }
    }
    incr decap_sites $used
    if {$sites - $used >= 5} {
        incr room [expr {$sites - $used}]
    }
}

# Report the decaps and the room left
# A BUFx2 takes five sites, so only gaps of five sites or more count as room for new cells.
set left [expr {$free_sites - $decap_sites}]
set site_area [expr {$site_width * double($row_height) / $dbu / $dbu}]
dict for {name count} $placed {
    puts "route: $count $name"
}
puts [format "route: %d decaps on %d of %d free sites (%.1f%%), %d near clock tree cells and %d in front of SRAM pin edges" \
    $index $decap_sites $free_sites [expr {100.0 * $decap_sites / max(1, $free_sites)}] [dict get $counts clock] [dict get $counts sram]]
puts [format "route: %d free sites left (%.1f um2), %d of them in gaps of five sites or more (%.1f um2)" \
    $left [expr {$left * $site_area}] $room [expr {$room * $site_area}]]
