# Mannheim-BPU repair after routing
source flow/load.tcl
source flow/tracks.tcl
source flow/clock_trunk.tcl
read_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]

# Give both corners the parasitics that the routed stage's report extracted
# Extraction in this session would order every wire again and drop the router's patches, and the clock
# trunk keeps its wires from here on.
if {![file exists $results_dir/5_route.spef] || [file mtime $results_dir/5_route.spef] < [file mtime $results_dir/5_route.odb]} {
    error "route: no parasitics of 5_route, which its report writes"
}
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/5_route.spef
}
report_stage_timing 5_3_before_repair

# Note each cell's master and place, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold on incremental global routing
# The margins cover the difference between this extraction and sign-off's.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
set_max_fanout 24 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 8

# Legalize only the new and resized cells, keeping the padding
puts "route: padding [pad_cells] cell masters"
if {$trunk_padding} {
    puts "route: padding [pad_trunk_cells $trunk_padding_sites] clock trunk cells by $trunk_padding_sites sites"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Unroute every signal net but the clock trunk
# An ECO that kept the untouched wires had the detailed router route every net again over them, and it
# ended its first pass with over a million violations. The trunk keeps its own route from the trunk
# stage, so its cells must not change here.
set trunk [trunk_nets clk]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        error "route: the repair changed clock trunk net [$net getName]"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            error "route: the repair changed [$inst getName] on clock trunk net [$net getName]"
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && $net ni $trunk} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "route: $changed cells added, resized or moved, $unrouted nets unrouted, [llength $trunk] clock trunk nets kept"
global_route -end_incremental

# Find the new cells' pin access for the detailed route, which runs in a session of its own
pin_access
save_stage 5_4_repaired
