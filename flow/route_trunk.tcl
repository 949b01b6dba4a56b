# Mannheim-BPU clock trunk routing
source flow/load.tcl
source flow/tracks.tcl
source flow/clock_trunk.tcl
set pass $::env(TRUNK_PASS)
read_stage [dict get {walls 5_1_global_route mend 5_2_trunk_walls} $pass]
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
if {$pass eq "mend"} {
    set violations [real_violations $reports_dir/5_2_trunk_walls_drc.rpt]
    set names {}
    set holes {}
    foreach violation $violations {
        foreach source [regexp -all -inline {net:\S+} $violation] {
            lappend names [string range $source 4 end]
        }
        if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $violation -> x0 y0 x1 y1]} {
            error "clock trunk: no box in '$violation'"
        }
        lappend holes [list $x0 $y0 $x1 $y1]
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
    puts "clock trunk: [llength $violations] violations on [llength $mended] trunk nets to route again"
    if {[llength $mended]} {
        set held [freeze_nets $others]
        foreach net $mended {
            odb::dbWire_destroy [$net getWire]
        }

        # Open the walls within 0.5 um of each violation, so that a wire that leaves the clock layers there stays short
        set dbu [$block getDbUnitsPerMicron]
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
        puts "clock trunk: opened $opened walls around [llength $holes] violations"
        detailed_route -output_drc $reports_dir/5_2_clock_trunk_drc.rpt -droute_end_iter 8 -no_pin_access -verbose 1
        foreach obstruction $obstructions {
            odb::dbObstruction_destroy $obstruction
        }
        release_nets $held
        set violations [real_violations $reports_dir/5_2_clock_trunk_drc.rpt]
        foreach violation $violations {
            puts "clock trunk: $violation"
        }
        if {[llength $violations]} {
            error "clock trunk: [llength $violations] violations besides the walls"
        }
    }
    puts "clock trunk: routed with no violation besides the walls"
}

# Give the other nets their guides back
restore_all_guides $guides
save_stage [dict get {walls 5_2_trunk_walls mend 5_2_clock_trunk} $pass]
