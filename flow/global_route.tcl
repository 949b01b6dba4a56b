# Mannheim-BPU global routing
source flow/load.tcl
source flow/tracks.tcl
source flow/clock_trunk.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
puts "route: padding [pad_cells] cell masters"
if {$trunk_padding} {
    puts "route: padding [pad_trunk_cells $trunk_padding_sites] clock trunk cells by $trunk_padding_sites sites"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route the clock on M6 and M7 and signals on M2 to M7
# Global routing keeps a quarter of each lower layer spare for the detailed router. The reserved
# tracks are already missing from the M6 and M7 grid, so those layers keep less.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
# The track grid already leaves out the reserved tracks, so global routing counts three tracks in four.
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route

# Repair what global routing moved, then route globally again, in two rounds
# Incremental global routing around the repair stopped with GRT-0229 (an edge's usage counted below
# zero) on run route-n7-11's placement, so the repair reads the last global routes' parasitics, with
# estimates for the nets that it changes, and the whole design is routed again after each round. One
# round left 6.6 ps of setup where the incremental repair of route-n7-10 left 19.4 ps.
for {set round 1} {$round <= 2} {incr round} {
    repair_timing -setup -setup_margin 20 -repair_tns 100
    repair_timing -hold -hold_margin 5 -allow_setup_violations
    detailed_placement
    check_placement -verbose
    global_route -congestion_iterations 50 -congestion_report_file $reports_dir/5_route_congestion_$round.rpt
    estimate_parasitics -global_routing
    report_stage_timing 5_1_repair_round_$round
}

# Report the repaired timing, then place decaps in free sites so that the detailed router sees them
if {$decap_cells} {
    report_stage_timing 5_1_repaired
    source flow/decap_cells.tcl
    check_placement -verbose
}

# Find the pin access points, which place the clock trunk's via stacks
pin_access
save_stage 5_1_global_route
