# Mannheim-BPU ECO round
source flow/load.tcl
source flow/tracks.tcl
source flow/clock_trunk.tcl
set start_stage [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_final"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
if {![info exists ::env(ECO_EDITS)] || ![file exists $::env(ECO_EDITS)]} {
    error "eco: give the edits as a Tcl file in ECO_EDITS"
}
read_stage $start_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]

# Free the fill and hold the routing resources of the reserved tracks
# With decaps in the design only the FILLER cells are removed, because remove_fillers would take the
# decaps too, which are spacers in the kit's LEF.
if {$decap_cells} {
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
} else {
    remove_fillers
}
set obstructions [block_reserved_tracks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Lock the cells in place, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Apply the edits on incremental global routing
global_route -start_incremental
puts "eco: applying $::env(ECO_EDITS)"
source $::env(ECO_EDITS)
puts "eco: padding [pad_cells] cell masters"
if {$trunk_padding} {
    puts "eco: padding [pad_trunk_cells $trunk_padding_sites] clock trunk cells by $trunk_padding_sites sites"
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Route the changed nets, fill and save
detailed_route -output_drc $reports_dir/$eco_stage.drc.rpt -droute_end_iter 64
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supplies
save_stage $eco_stage
