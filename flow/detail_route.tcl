# Mannheim-BPU detailed routing
source flow/load.tcl
source flow/tracks.tcl
source flow/clock_trunk.tcl
set input $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)
read_stage $input
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Hold the clock trunk, which has its own route
set trunk [trunk_nets clk]
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        error "route: clock trunk net [$net getName] is not routed"
    }
}

# Guard the trunk's shapes on M2 to M5 by 5 nm, then hold the trunk
set guards [guard_shapes $trunk {M2 M3 M4 M5} 5]
puts "route: [llength $guards] guards over the clock trunk's shapes on M2 to M5"
set held [freeze_nets $trunk]
puts "route: froze [llength $held] clock trunk nets"

# Block the reserved M6 and M7 tracks, then route in detail
# Obstructions across the die upset the global router's estimates, so they are added only here. The
# router crashes when it writes access points back for pins of special nets, so it takes the access
# points that the earlier stage stored.
set obstructions [block_reserved_tracks]
detailed_route -output_drc $reports_dir/${output}_drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1

# Remove the obstructions, which the routed wires now respect
foreach obstruction [concat $obstructions $guards] {
    odb::dbObstruction_destroy $obstruction
}
release_nets $held
save_stage $output
