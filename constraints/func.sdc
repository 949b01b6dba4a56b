# Mannheim-BPU functional mode

# Core clock, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test controls low
# Functional mode never shifts the chains, and test_mode low keeps the reset pipeline in the path of rst_n.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Fetch unit driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAMs by 10% because their views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fetch request
set request_inputs [get_ports {req_valid req_addr[*] req_tag[*] req_flush req_flush_tag[*]}]
set_input_delay {*}$outside -max 590 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 470 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Update channel and back-end redirect
set back_end_inputs [get_ports {upd_valid upd_op[*] upd_addr[*] upd_br_mask[*] upd_taken_mask[*] upd_mispred upd_mispred_slot[*] upd_meta[*] redir_valid redir_tag[*] redir_taken}]
set_input_delay {*}$outside -max 420 $back_end_inputs
set_input_delay {*}$outside -min 0 $back_end_inputs
set_output_delay {*}$outside -max 470 [get_ports {upd_ready redir_ready}]
set_output_delay {*}$outside -min 0 [get_ports {upd_ready redir_ready}]

# Fast answer
set fast_outputs [get_ports {fast_valid fast_tag[*] fast_dir[*] fast_taken fast_slot[*]}]
set_output_delay {*}$outside -max 530 $fast_outputs
set_output_delay {*}$outside -min 0 $fast_outputs

# Tagged answer
set tagged_outputs [get_ports {tage_valid tage_tag[*] tage_dir[*] tage_redirect tage_meta[*]}]
set_output_delay {*}$outside -max 470 $tagged_outputs
set_output_delay {*}$outside -min 0 $tagged_outputs

# Reset and test ports
set test_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 420 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
