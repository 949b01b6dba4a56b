# Mannheim-BPU timing repair and detailed placement
source flow/load.tcl
read_stage 3_1_global
read_constraints
set_parasitics
puts "place: padding [pad_cells] cell masters"

# Add the spare cells, which the repairs and legalization below treat as placed cells
if {$spare_cells} {
    source flow/spare_cells.tcl
}

# Repair slew, capacitance and fanout
# The fanout limit splits the history unit's broadcast selects, one of which drove 86 fold registers over
# 71 ps of wire on the worst routed path of the first passes.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Repair setup at the slow corner
estimate_parasitics -placement
report_stage_timing 3_2_before_repair
repair_timing -setup -setup_margin 30 -repair_tns 100
detailed_placement
check_placement -verbose
optimize_mirroring

# Report
estimate_parasitics -placement
check_constrained
report_stage_timing 3_place
report_design_area
save_stage 3_place
