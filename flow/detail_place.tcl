# Mannheim-BPU timing repair and detailed placement
source flow/load.tcl
read_stage 3_1_global
read_constraints
set_parasitics
puts "place: padding [pad_cells] cell masters"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Repair setup at the slow corner
estimate_parasitics -placement
report_stage_timing 3_2_before_repair
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
optimize_mirroring

# Report
estimate_parasitics -placement
check_constrained
report_stage_timing 3_place
report_design_area
save_stage 3_place
