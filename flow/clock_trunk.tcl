# Clock trunk routing

# Tell a clock gate that drives buffers, inverters or gates of its own subtree
# The net into such a gate lies above the last buffer level of the flops behind it, so it is trunk.
proc drives_tree {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$load getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Return the trunk nets of the clock network, traced from the clock port
# A net whose loads are all clock pins of flops, macros or gates without a subtree of their own is a leaf.
# Every other net that the tracing reaches through buffers, inverters and clock gates is trunk.
proc trunk_nets {port} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm $port] getNet]]
    set visited {}
    set trunk {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [$output getNet]
                }
            }
            set sink [expr {[[$inst getMaster] isBlock] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![drives_tree $inst])}]
            if {!$sink && [llength $outputs]} {
                set leaf 0
            }
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
                lappend pending {*}$outputs
            }
        }
        if {!$leaf} {
            lappend trunk $net
        }
    }
    return $trunk
}

# Pad every cell on a clock trunk net by the given sites on each side, and return their number
# A trunk buffer's pin escapes on M2 over its neighbour on its way up to M6, and the neighbour's pins
# then had no room for their own wires. The same short between two bank 5 nets beside
# clkbuf_3_6_0_bank[5].u_bank/train_clock stopped the router in three full routes.
proc pad_trunk_cells {sites} {
    set insts {}
    foreach net [trunk_nets clk] {
        foreach iterm [$net getITerms] {
            dict set insts [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    dict for {name inst} $insts {
        dpl::set_padding_inst $inst $sites $sites
    }
    return [dict size $insts]
}

# Return the pairs of trunk pins of different nets in neighbouring rows closer than reach across the rows
proc stacked_trunk_pins {reach} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set pins {}
    foreach net [trunk_nets clk] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$inst getBBox] yMin] / $row_height}] $inst $net]
        }
    }
    set pins [lsort -integer -index 0 $pins]
    set pairs {}
    for {set first 0} {$first < [llength $pins]} {incr first} {
        lassign [lindex $pins $first] x row inst net
        for {set second [expr {$first + 1}]} {$second < [llength $pins]} {incr second} {
            lassign [lindex $pins $second] other_x other_row other other_net
            if {$other_x - $x >= $limit} {
                break
            }
            if {abs($other_row - $row) == 1 && $other ne $inst && $other_net ne $net} {
                lappend pairs [list $inst $other [expr {$other_x - $x}]]
            }
        }
    }
    return $pairs
}

# Move trunk cells apart where their pins stack in neighbouring rows, and return the pairs left
# Each trunk pin takes a via stack up to M6. Stacks within a few tracks of each other in neighbouring
# rows left M6 spacing faults and wires off the clock layers that three mend rounds of the trunk route
# could not clear, among the gates of the update queue's arrival clocks and their first buffers.
proc stagger_trunk_cells {reach rounds} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
    for {set round 0} {$round < $rounds} {incr round} {
        set pairs [stacked_trunk_pins $reach]
        if {[llength $pairs] == 0} {
            break
        }
        set moved {}
        foreach pair $pairs {
            lassign $pair inst other distance
            if {[dict exists $moved [$inst getName]] || [dict exists $moved [$other getName]]} {
                continue
            }
            lassign [$other getLocation] x y
            set step [expr {(($limit - $distance) / $site_width + 2) * $site_width}]
            set box [$other getBBox]
            set inside 0
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] + $step
                        && [$row_box xMax] >= [$box xMax] + $step} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                continue
            }
            $other setLocation [expr {$x + $step}] $y
            dict set moved [$other getName] $other
        }

        # Hold the moved cells while the others make room, or legalization puts them back in the gap they left
        dict for {name inst} $moved {
            $inst setPlacementStatus FIRM
        }
        detailed_placement
        dict for {name inst} $moved {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    return [stacked_trunk_pins $reach]
}

# Return a point of a master in block coordinates
proc placed_point {inst x y} {
    set transform [$inst getTransform]
    lassign [$transform getOffset] dx dy
    switch [$transform getOrient] {
        R0 {}
        R180 { lassign [list [expr {-$x}] [expr {-$y}]] x y }
        MX { set y [expr {-$y}] }
        MY { set x [expr {-$x}] }
        default { error "clock trunk: [$inst getName] has orientation [$transform getOrient]" }
    }
    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# Return the access sites of the trunk pins as {x y wide}, in database units
# Cell pins use the preferred access points that pin_access stored. Macro pins have none and are
# reached along M4 from outside the macro, and the clock port is reached from above, so both are wide
# sites.
proc trunk_sites {nets} {
    set sites {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set points [$iterm getPrefAccessPoints]
            foreach point $points {
                lappend sites [list {*}[placed_point $inst {*}[$point getPoint]] 0]
            }
            if {[llength $points] == 0} {
                if {![[$inst getMaster] isBlock]} {
                    error "clock trunk: [$inst getName]/[[$iterm getMTerm] getName] has no access point"
                }
                set box [$iterm getBBox]
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach shape [$mpin getGeometry] {
                        lassign [placed_point $inst [$shape xMin] [$shape yMin]] x0 y0
                        lassign [placed_point $inst [$shape xMax] [$shape yMax]] x1 y1
                        lappend sites [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] 1]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1]
                }
            }
        }
    }
    return $sites
}

# Return the tiles within margin of the trunk's global routing guides as a dict of {column row}
# The detailed router strays from the guides only locally, so the walls need not cover the whole die.
proc trunk_tiles {nets tile margin} {
    set tiles {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            for {set column [expr {([$box xMin] - $margin) / $tile}]} {$column <= ([$box xMax] + $margin) / $tile} {incr column} {
                for {set row [expr {([$box yMin] - $margin) / $tile}]} {$row <= ([$box yMax] + $margin) / $tile} {incr row} {
                    dict set tiles [list $column $row] 1
                }
            }
        }
    }
    return $tiles
}

# Return wall positions along one band from low to high, at most pitch apart
# Each blocked site is {centre radius}. A wall keeps a site's radius where it can, and otherwise goes
# where it leaves the most room, but never closer than the clearance.
proc wall_positions {low high pitch clearance sites} {
    set walls {}
    set position $low
    while {1} {
        set best ""
        set best_room -1
        set first [expr {$position == $low ? $low : $position + $pitch / 2}]
        set last [expr {$position == $low ? $low + $pitch / 2 : $position + $pitch}]
        for {set candidate $last} {$candidate >= $first} {incr candidate -6} {
            set room 1000000
            set clear 1
            foreach site $sites {
                lassign $site centre radius
                set distance [expr {abs($candidate - $centre)}]
                set room [expr {min($room, $distance)}]
                if {$distance < $radius} {
                    set clear 0
                }
            }
            if {$clear} {
                set best $candidate
                break
            }
            if {$room > $best_room} {
                set best $candidate
                set best_room $room
            }
        }
        if {$best_room >= 0 && $best_room < $clearance} {
            # Step past the nearest site instead
            set best [expr {$last + 1}]
            foreach site [lsort -integer -index 0 $sites] {
                lassign $site centre radius
                if {$centre - $radius <= $best && $best <= $centre + $radius} {
                    set best [expr {$centre + $radius + 1}]
                }
            }
        }
        lappend walls $best
        set position $best
        if {$position >= $high} {
            break
        }
    }
    return $walls
}

# Cut the lower routing layers around the trunk into cells no longer than pitch, and return the obstructions
# Walls across the preferred direction stop any wire longer than a cell, so the trunk can leave its
# pins only by via stacks and has to travel on the clock layers. The walls keep clear of every trunk
# access site so that the stacks fit between them.
proc wall_lower_layers {nets layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set band [expr {round(0.27 * $dbu)}]
    set pitch [expr {round(0.5 * $dbu)}]
    set half [expr {round(0.04 * $dbu)}]
    set overhang [expr {round(0.03 * $dbu)}]
    set wide [expr {round(0.3 * $dbu)}]
    set near [expr {round(0.08 * $dbu)}]
    set clearance [expr {round(0.1 * $dbu) + $half}]
    set cell_along_horizontal [expr {round(0.12 * $dbu)}]
    set cell_along_vertical [expr {round(0.2 * $dbu)}]
    set tile [expr {round(1.0 * $dbu)}]
    set tiles [trunk_tiles $nets $tile $tile]
    set sites [trunk_sites $nets]
    set rows {}
    set columns {}
    foreach key [dict keys $tiles] {
        lassign $key column row
        dict lappend rows $row $column
        dict lappend columns $column $row
    }
    set obstructions {}
    set long 0
    foreach direction {HORIZONTAL VERTICAL} {
        set horizontal [expr {$direction eq "HORIZONTAL"}]
        set wall_layers {}
        foreach name $layers {
            set layer [$tech findLayer $name]
            if {[$layer getDirection] eq $direction} {
                lappend wall_layers $layer
            }
        }
        set across_low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
        set across_high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
        for {set start $across_low} {$start < $across_high} {incr start $band} {
            set end [expr {min($start + $band, $across_high)}]

            # Collect the stretches of this band inside the trunk tiles
            set stretches {}
            set along_tiles {}
            for {set across [expr {$start / $tile}]} {$across * $tile < $end} {incr across} {
                set lines [expr {$horizontal ? $rows : $columns}]
                if {[dict exists $lines $across]} {
                    lappend along_tiles {*}[dict get $lines $across]
                }
            }
            foreach index [lsort -integer -unique $along_tiles] {
                if {[llength $stretches] && [lindex $stretches end 1] == $index * $tile} {
                    lset stretches end 1 [expr {($index + 1) * $tile}]
                } else {
                    lappend stretches [list [expr {$index * $tile}] [expr {($index + 1) * $tile}]]
                }
            }

            # Keep the walls clear of the access sites near this band
            # A stack from a cell pin jogs little on M2 and M4 but may climb M5 to the next free M6 track, so
            # walls across vertical layers keep further away.
            set blocked {}
            foreach site $sites {
                lassign $site x y is_wide
                set along [expr {$horizontal ? $x : $y}]
                set across [expr {$horizontal ? $y : $x}]
                set radius [expr {$is_wide ? $wide : ($horizontal ? $cell_along_horizontal : $cell_along_vertical)}]
                set reach [expr {$is_wide ? $wide : $near}]
                if {$across > $start - $reach - $overhang && $across < $end + $reach + $overhang} {
                    lappend blocked [list $along [expr {$radius + $half}]]
                }
            }
            foreach stretch $stretches {
                lassign $stretch low high
                set previous ""
                foreach position [wall_positions $low $high $pitch $clearance $blocked] {
                    if {$previous ne "" && $position - $previous > $pitch} {
                        incr long
                    }
                    set previous $position
                    foreach layer $wall_layers {
                        if {$horizontal} {
                            lappend obstructions [odb::dbObstruction_create $block $layer [expr {$position - $half}] \
                                [expr {max($start - $overhang, [$die yMin])}] [expr {$position + $half}] [expr {min($end + $overhang, [$die yMax])}]]
                        } else {
                            lappend obstructions [odb::dbObstruction_create $block $layer [expr {max($start - $overhang, [$die xMin])}] \
                                [expr {$position - $half}] [expr {min($end + $overhang, [$die xMax])}] [expr {$position + $half}]]
                        }
                    }
                }
            }
        }
    }
    puts "clock trunk: [llength $obstructions] walls on [join $layers {, }] around [llength $sites] access sites, $long cells longer than [format %.2f [expr {double($pitch) / $dbu}]] um"
    return $obstructions
}

# Return the routed shapes of a net as {rect LAYER XMIN YMIN XMAX YMAX} and {via VIA X Y}
# The decoder cannot return a patch's corners to Tcl, so they are read from the raw wire encoding,
# where each patch is opcode 14 followed by three operands.
proc routed_shapes {net} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer ""
    set rule ""
    set previous ""
    set patches ""
    set patch_index 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set rule ""
            set previous ""
            if {$opcode == $odb::dbWireDecoder_JUNCTION} {
                lassign [$wire getCoord [$decoder getJunctionValue]] x y
                set previous [list $x $y ""]
            }
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set extension ""
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }
            set width [$layer getWidth]
            if {$rule ne "" && [$rule getLayer] eq $layer} {
                set width [$rule getWidth]
            }
            set half [expr {$width / 2}]
            if {$previous ne ""} {
                lassign $previous x0 y0 extension0
                if {$extension0 eq ""} {
                    set extension0 $half
                }
                set extension1 [expr {$extension eq "" ? $half : $extension}]
                if {$x0 > $x || $y0 > $y} {
                    lassign [list $x $y $extension1 $x0 $y0 $extension0] x0 y0 extension0 x1 y1 extension1
                } else {
                    lassign [list $x $y] x1 y1
                }
                if {$y0 == $y1} {
                    lappend shapes [list rect $layer [expr {$x0 - $extension0}] [expr {$y0 - $half}] [expr {$x1 + $extension1}] [expr {$y1 + $half}]]
                } else {
                    lappend shapes [list rect $layer [expr {$x0 - $half}] [expr {$y0 - $extension0}] [expr {$x1 + $half}] [expr {$y1 + $extension1}]]
                }
            }
            set previous [list $x $y $extension]
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $previous x y
            lappend shapes [list via $via $x $y]
            set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            set previous [list $x $y ""]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            if {$patches eq ""} {
                set patches {}
                for {set index 0} {$index < [$wire length]} {incr index} {
                    if {([$wire getOpcode $index] & 0x1f) == 14} {
                        lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
                    }
                }
            }
            lassign [lindex $patches $patch_index] dx0 dy0 dx1 dy1
            incr patch_index
            lassign $previous x y
            lappend shapes [list rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    return $shapes
}

# Return the wire segments of nets off the given layers that run longer than a limit in database units
# Each is {NET LAYER XMIN YMIN XMAX YMAX LENGTH}, the length measured along the segment between its end
# points, as the conformance check measures it. A via stack's pads and access jogs stay well under 0.5 um.
proc long_segments {nets kept_layers limit} {
    set segments {}
    foreach net $nets {
        foreach shape [routed_shapes $net] {
            if {[lindex $shape 0] ne "rect"} {
                continue
            }
            lassign $shape kind layer xmin ymin xmax ymax
            set width [expr {$xmax - $xmin}]
            set height [expr {$ymax - $ymin}]
            set length [expr {max($width, $height) - min($width, $height)}]
            if {[$layer getName] ni $kept_layers && $length > $limit} {
                lappend segments [list $net $layer $xmin $ymin $xmax $ymax $length]
            }
        }
    }
    return $segments
}

# Put a bar across the middle of each segment on its own layer, and return the obstructions
# A bar is as thick as a wall and reaches 0.25 um to each side, over several tracks, so that a rerouted
# wire can run at most half the segment's length on that layer from either end.
proc segment_bars {segments} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set half [expr {round(0.04 * $dbu)}]
    set reach [expr {round(0.25 * $dbu)}]
    set obstructions {}
    foreach segment $segments {
        lassign $segment net layer xmin ymin xmax ymax
        set x [expr {($xmin + $xmax) / 2}]
        set y [expr {($ymin + $ymax) / 2}]
        if {$xmax - $xmin > $ymax - $ymin} {
            lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $reach}] \
                [expr {$x + $half}] [expr {$y + $reach}]]
        } else {
            lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x - $reach}] [expr {$y - $half}] \
                [expr {$x + $reach}] [expr {$y + $half}]]
        }
    }
    return $obstructions
}

# Cover the routed shapes of nets on the given layers with obstructions grown by a margin, and return them
# The detailed router holds routed nets to the corner-to-corner spacing (20 nm on M2 and M3) but not
# held special wiring, so a frozen trunk met 19 signal wires corner to corner. Grown by the margin, the
# obstructions' plain spacing keeps those corners apart.
proc guard_shapes {nets layers margin} {
    set block [ord::get_db_block]
    set obstructions {}
    foreach net $nets {
        foreach shape [routed_shapes $net] {
            set boxes {}
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                foreach box [$via getBoxes] {
                    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend boxes [lrange $shape 1 end]
            }
            foreach box $boxes {
                lassign $box layer xmin ymin xmax ymax
                if {[$layer getName] in $layers} {
                    lappend obstructions [odb::dbObstruction_create $block $layer [expr {$xmin - $margin}] \
                        [expr {$ymin - $margin}] [expr {$xmax + $margin}] [expr {$ymax + $margin}]]
                }
            }
        }
    }
    return $obstructions
}

# Hold routed nets as they are through a detailed routing run, and return what release_nets needs
# The router reads a special net only as its special wiring, so each wire is copied into special wiring
# and the wire itself is detached, as the router drops the wires of special nets when it writes its
# result. The guides go aside too, which the router rejects on a special net.
proc freeze_nets {nets} {
    set held {}
    foreach net $nets {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [routed_shapes $net] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape kind layer xmin ymin xmax ymax
                odb::dbSBox_create $swire $layer $xmin $ymin $xmax $ymax NONE
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        set wire [$net getWire]
        $wire detach
        $net clearGuides
        $net setSpecial
        lappend held [list $net $wire $guides]
    }
    return $held
}

# Give frozen nets their own wires and guides back
proc release_nets {held} {
    foreach entry $held {
        lassign $entry net wire guides
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "clock trunk: the router left a wire on frozen net [$net getName]"
        }
        $wire attach $net
        restore_guides $net $guides
    }
}

# Create guides from {layer via_layer box congested jumper terminal} lists
proc restore_guides {net guides} {
    foreach entry $guides {
        lassign $entry layer via_layer box congested jumper terminal
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $terminal
    }
}

# Return a router report's violations as "TYPE: SOURCES at BOX"
proc router_violations {report} {
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set violations {}
    set type ""
    set sources ""
    foreach line $lines {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            continue
        }
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            continue
        }
        if {[regexp {^\s*bbox = (.*)$} $line -> box]} {
            lappend violations "$type: $sources at $box"
            continue
        }
        if {[string trim $line] ne ""} {
            error "clock trunk: cannot read '$line' in $report"
        }
    }
    return $violations
}

# Return the violations of a router report that are more than one net against an obstruction
# Wire ends near a wall count as violations while the walls stand, but the walls go before the signals
# are routed, so only the other violations stay.
proc real_violations {report} {
    set violations {}
    foreach violation [router_violations $report] {
        regexp {^[^:]*: (.*) at } $violation -> sources
        set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
        if {[string first obstruction $sources] < 0 || [llength $nets] > 1} {
            lappend violations $violation
        }
    }
    return $violations
}

# Take the guides off every net but the given ones and special nets, and return them by net
proc set_guides_aside {kept} {
    set guides {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || $net in $kept} {
            continue
        }
        set boxes {}
        foreach guide [$net getGuides] {
            lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        dict set guides $net $boxes
    }
    return $guides
}

# Give back the guides that set_guides_aside took
proc restore_all_guides {guides} {
    dict for {net boxes} $guides {
        restore_guides $net $boxes
    }
}
