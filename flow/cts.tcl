# Mannheim-BPU clock tree
source flow/load.tcl
read_stage 3_place
read_constraints
set_parasitics
puts "cts: padding [pad_cells] cell masters"

# Upsize the clock gates, which drive whole subtrees
# An ICGx1 at the root of a 200-sink subtree left 120 ps of skew at the fast corner, ICGx4 about 85.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $strong_gate
        incr upsized
    }
}
puts "cts: upsized $upsized clock gates to ICGx4"
detailed_placement

estimate_parasitics -placement

# Build the tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets

# Legalize the tree, letting buffers dropped over the checkpoint and its keep-out travel further
detailed_placement -max_displacement {100 60}
check_placement -verbose

# Split long leaf wires
# The update engine's training registers are spread along the tables, and leaf buffers pushed aside by
# legalization drove them over 55 um of wire, at 72 to 75 ps of clock slew at TT against 60 ps.
repair_clock_nets -max_wire_length 30
detailed_placement
check_placement -verbose

# Count the sinks on each clock net level
set trunk 0
set leaf 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
        }
    }
    incr [expr {$drives_register ? "leaf" : "trunk"}]
}
puts "cts: $trunk trunk nets and $leaf leaf nets"

# Read the constraints again with the built tree, as the port budgets now count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports_dir/4_cts.skew.rpt
report_stage_timing 4_1_tree
save_stage 4_1_tree

# Repair setup, then hold at the fast corner with a margin for extraction
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_stage_timing 4_cts
save_stage 4_cts
