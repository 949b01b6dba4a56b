# Mannheim-BPU fill and views
source flow/load.tcl
read_stage 5_route

# Fill the empty sites
# Decap cells are left out, because their shapes can break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# Write the database, DEF and netlist
save_stage 6_final
write_def $results_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/6_final.v
puts "finish: wrote $results_dir/6_final.def and $results_dir/6_final.v"
