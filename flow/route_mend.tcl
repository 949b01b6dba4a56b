# Mannheim-BPU route mend: route again the signal nets that the last detailed route left in violation
# The second route, or the timing ECO's route after it, can end with a few violations between signal
# nets squeezed beside the clock trunk's guards. This stage takes the nets of each violation, and every
# other signal net whose route guides come within 1 um of it, off the routed database, and routes them
# again on the routed design, with the trunk held and guarded as in the routes before. When the last
# route left no violation it writes its database unchanged.
source flow/load.tcl
source flow/tracks.tcl
source flow/clock_trunk.tcl
read_stage 5_route_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set trunk [trunk_nets clk]

# Read the violations of the last route
# A marker of one net against the obstructions alone is left: the trunk's guards stand 5 nm outside
# its shapes and go before the sign-off, which judges the wire against the trunk itself.
set markers [router_violations $reports_dir/5_route_eco_drc.rpt]
set violations [real_violations $reports_dir/5_route_eco_drc.rpt]
puts "mend: [llength $violations] violations between nets left by the last route, and\
    [expr {[llength $markers] - [llength $violations]}] markers against obstructions alone"
if {![llength $violations]} {
    save_stage 5_route_mend
    exit
}

# Collect the nets of each violation and the signal nets near it
set near [expr {round(1.0 * $dbu)}]
set boxes {}
set names {}
foreach violation $violations {
    puts "mend: $violation"
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $violation -> x0 y0 x1 y1]} {
        error "mend: no box in '$violation'"
    }
    lappend boxes [list [expr {round($x0 * $dbu) - $near}] [expr {round($y0 * $dbu) - $near}] \
        [expr {round($x1 * $dbu) + $near}] [expr {round($y1 * $dbu) + $near}]]
    foreach source [regexp -all -inline {net:\S+} $violation] {
        lappend names [string range $source 4 end]
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $trunk || [$net getWire] eq "NULL"} {
        continue
    }
    set take [expr {[$net getName] in $names}]
    if {!$take} {
        foreach guide [$net getGuides] {
            set guide_box [$guide getBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$guide_box xMax] > $x0 && [$guide_box xMin] < $x1 && [$guide_box yMax] > $y0 && [$guide_box yMin] < $y1} {
                    set take 1
                    break
                }
            }
            if {$take} {
                break
            }
        }
    }
    if {$take} {
        lappend rerouted $net
    }
}
if {![llength $rerouted]} {
    error "mend: no signal net found at the violations"
}
puts "mend: routing [llength $rerouted] signal nets again: [join [lmap net [lrange $rerouted 0 9] {$net getName}] {, }]"
foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
}

# Guard and hold the trunk, block the reserved tracks and route
set guards [guard_shapes $trunk {M2 M3 M4 M5} 5]
set held [freeze_nets $trunk]
set obstructions [block_reserved_tracks]
detailed_route -output_drc $reports_dir/5_route_mend_drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1
foreach obstruction [concat $obstructions $guards] {
    odb::dbObstruction_destroy $obstruction
}
release_nets $held
set left [router_violations $reports_dir/5_route_mend_drc.rpt]
foreach violation $left {
    puts "mend: left $violation"
}
puts "mend: [llength $left] violations left"
save_stage 5_route_mend
