# Mannheim-BPU clock trunk routing
source flow/load.tcl
source flow/tracks.tcl
source flow/clock_trunk.tcl
set pass $::env(TRUNK_PASS)
set round [expr {$pass eq "mend" ? $::env(TRUNK_ROUND) : 0}]
set rounds 3
if {$pass ni {walls mend} || $round < 0 || $round > $rounds} {
    error "clock trunk: TRUNK_PASS walls or mend with TRUNK_ROUND 1 to $rounds, not '$pass' '$round'"
}
read_stage [expr {$pass eq "walls" ? "5_1_global_route" : ($round == 1 ? "5_2_trunk_walls" : "5_2_trunk_mend_[expr {$round - 1}]")}]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Find the trunk
set trunk [trunk_nets clk]
puts "clock trunk: [llength $trunk] trunk nets"

# Set the other nets' guides aside, so that the detailed router routes the trunk alone
set guides [set_guides_aside $trunk]

# Find the layers below the clock layers
set lower_layers {}
set bottom [[[ord::get_db_tech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top [[[ord::get_db_tech] findLayer [lindex $clock_layers 0]] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $bottom && $level < $top} {
        lappend lower_layers [$layer getName]
    }
}

# Route the trunk between walls on the lower layers
# Stop after the first stubborn-tiles pass, the ninth, which cleared most of what the walls left. The
# router spends the later passes on wire ends near the walls, which vanish with them.
if {$pass eq "walls"} {
    set obstructions [concat [wall_lower_layers $trunk $lower_layers] [block_reserved_tracks]]
    detailed_route -output_drc $reports_dir/5_2_trunk_walls_drc.rpt -droute_end_iter 8 -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set violations [real_violations $reports_dir/5_2_trunk_walls_drc.rpt]
    foreach violation $violations {
        puts "clock trunk: $violation"
    }
    puts "clock trunk: [llength $violations] violations besides the walls, left to the next pass"
}

# Route again the nets that the walls left in violation, with the walls opened around each violation
# The router routes every net of a session afresh, so the other trunk nets are held as special wiring,
# and it takes the stored access points, since it crashes writing them back for pins of special nets.
# A violation against a supply via or another trunk net can need more room than the walls leave.
# A trunk wire off the clock layers longer than the landing limit is routed again too, with a bar across
# the middle of that segment, together with the trunk nets that pass within 0.5 um of it. Where the walls
# stand apart around a pin, or were opened around a violation, the router can run such a segment.
# The router can run once in a session, so each round is a session of its own. It takes the nets that
# the last one left in violation or with a long segment, and keeps the holes and bars of earlier rounds,
# which it reads from their state files. The round that leaves nothing writes the stage.
if {$pass eq "mend"} {
    set dbu [$block getDbUnitsPerMicron]
    set landing [expr {round(0.5 * $dbu)}]
    set holes {}
    set bars {}
    if {$round == 1} {
        set violations [real_violations $reports_dir/5_2_trunk_walls_drc.rpt]
    } else {
        set previous [expr {$round - 1}]
        set violations [real_violations $reports_dir/5_2_trunk_mend_${previous}_drc.rpt]
        set handle [open $reports_dir/5_2_trunk_mend_$previous.txt]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^hole (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1]} {
                lappend holes [list $x0 $y0 $x1 $y1]
            } elseif {[regexp {^bar (\S+) (\d+) (\d+) (\d+) (\d+)$} $line -> layer_name x0 y0 x1 y1]} {
                lappend bars [list NULL [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1]
            } elseif {$line ne ""} {
                error "clock trunk: cannot read '$line' in 5_2_trunk_mend_$previous.txt"
            }
        }
        close $handle
    }
    set segments [long_segments $trunk $clock_layers $landing]
    if {![llength $violations] && ![llength $segments]} {
        puts "clock trunk: round $round, nothing to route again"
    } else {
        set names {}
        foreach violation $violations {
            foreach source [regexp -all -inline {net:\S+} $violation] {
                lappend names [string range $source 4 end]
            }
            if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $violation -> x0 y0 x1 y1]} {
                error "clock trunk: no box in '$violation'"
            }
            lappend holes [list $x0 $y0 $x1 $y1]
        }
        set near [expr {round(0.5 * $dbu)}]
        foreach segment $segments {
            lassign $segment net layer xmin ymin xmax ymax length
            puts [format "clock trunk: %s %.3f um on %s at (%.3f, %.3f) - (%.3f, %.3f)" [$net getName] \
                [expr {double($length) / $dbu}] [$layer getName] [expr {double($xmin) / $dbu}] \
                [expr {double($ymin) / $dbu}] [expr {double($xmax) / $dbu}] [expr {double($ymax) / $dbu}]]
            lappend names [$net getName]
            lappend bars $segment
            foreach other $trunk {
                foreach shape [routed_shapes $other] {
                    if {[lindex $shape 0] eq "rect"} {
                        lassign $shape kind other_layer x0 y0 x1 y1
                        if {$x1 > $xmin - $near && $x0 < $xmax + $near && $y1 > $ymin - $near && $y0 < $ymax + $near} {
                            lappend names [$other getName]
                            break
                        }
                    }
                }
            }
        }
        set mended {}
        set others {}
        foreach net $trunk {
            if {[$net getName] in $names} {
                lappend mended $net
            } else {
                lappend others $net
            }
        }
        puts "clock trunk: round $round, [llength $violations] violations and [llength $segments] long segments,\
            [llength $mended] trunk nets to route again"
        set held [freeze_nets $others]
        foreach net $mended {
            odb::dbWire_destroy [$net getWire]
        }

        # Open the walls within 0.5 um of each violation, so that a wire that leaves the clock layers there stays short
        set reach 0.5
        set obstructions [block_reserved_tracks]
        set opened 0
        foreach wall [wall_lower_layers $mended $lower_layers] {
            set box [$wall getBBox]
            set open 0
            foreach hole $holes {
                lassign $hole x0 y0 x1 y1
                if {[$box xMax] > ($x0 - $reach) * $dbu && [$box xMin] < ($x1 + $reach) * $dbu &&
                    [$box yMax] > ($y0 - $reach) * $dbu && [$box yMin] < ($y1 + $reach) * $dbu} {
                    set open 1
                    break
                }
            }
            if {$open} {
                odb::dbObstruction_destroy $wall
                incr opened
            } else {
                lappend obstructions $wall
            }
        }
        set bar_obstructions [segment_bars $bars]
        puts "clock trunk: opened $opened walls around [llength $holes] violations, [llength $bars] bars across long segments"
        set report [expr {$round == 1 ? "5_2_clock_trunk_drc.rpt" : "5_2_trunk_mend_${round}_drc.rpt"}]
        detailed_route -output_drc $reports_dir/$report -droute_end_iter 8 -no_pin_access -verbose 1
        foreach obstruction [concat $obstructions $bar_obstructions] {
            odb::dbObstruction_destroy $obstruction
        }
        release_nets $held
        set violations [real_violations $reports_dir/$report]
        foreach violation $violations {
            puts "clock trunk: $violation"
        }
        set segments [long_segments $trunk $clock_layers $landing]
        foreach segment $segments {
            lassign $segment net layer xmin ymin xmax ymax length
            puts [format "clock trunk: %s %.3f um on %s left" [$net getName] [expr {double($length) / $dbu}] [$layer getName]]
        }
        if {[llength $violations] || [llength $segments]} {
            if {$round == $rounds} {
                error "clock trunk: [llength $violations] violations and [llength $segments] long segments after $rounds rounds"
            }
            if {$report ne "5_2_trunk_mend_${round}_drc.rpt"} {
                file copy -force $reports_dir/$report $reports_dir/5_2_trunk_mend_${round}_drc.rpt
            }
            set handle [open $reports_dir/5_2_trunk_mend_$round.txt w]
            foreach hole $holes {
                puts $handle "hole $hole"
            }
            foreach bar $bars {
                lassign $bar net layer x0 y0 x1 y1
                puts $handle "bar [$layer getName] $x0 $y0 $x1 $y1"
            }
            close $handle
            restore_all_guides $guides
            save_stage 5_2_trunk_mend_$round
            puts "clock trunk: round $round left [llength $violations] violations and [llength $segments] long segments"
            exit
        }
    }
    puts "clock trunk: routed with no violation besides the walls and no segment off [join $clock_layers {, }]\
        longer than [format %.2f [expr {double($landing) / $dbu}]] um"
}

# Give the other nets their guides back
restore_all_guides $guides
save_stage [expr {$pass eq "walls" ? "5_2_trunk_walls" : "5_2_clock_trunk"}]
