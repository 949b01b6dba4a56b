# Mannheim-BPU global placement
source flow/load.tcl
read_stage 2_pdn
read_constraints
set_parasitics
check_supplies

# Place by timing
puts "place: padding [pad_cells] cell masters"
global_placement -timing_driven -density $place_density

# Stitch the scan chains by the placed flops
source flow/scan_stitch.tcl

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
check_constrained
estimate_parasitics -placement
report_stage_timing 3_1_global
save_stage 3_1_global
