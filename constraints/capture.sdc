# The capture frame runs 20 ns from the last shift edge to the first unload edge, and ring_clk captures 5 ns
# after clk, so that each crossing between the two clocks has 5 ns of setup or of hold.
create_clock -name clk -period 20000 -waveform {0 5000} [get_ports clk]
create_clock -name ring_clk -period 20000 -waveform {5000 10000} [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode holds the macro gates open, while scan_en changes inside the frame and is timed as an input
set_case_analysis 1 [get_ports test_mode]

# bank.sdc is not sourced, because its crossing exceptions hold for asynchronous clocks alone

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAM views are typical only, so their delays take twice the derate of the cells, and their setup checks grow alike
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeram*]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# tester inputs
# the tester changes every input, scan_en and the resets included, 15 ns into the frame, which is 5 ns
# ahead of the clk capture edge and of the first unload edge
create_clock -name tester -period 20000 -waveform {15000 17500}
set tester_inputs [get_ports {rst_n req_valid req_addr[*] req_op[*] req_wdata[*] req_mask[*] rsp_ready
    ring_rst_n ring_in_valid ring_in_data[*] scan_en scan_in[*]}]
set_input_delay -clock tester -max 0 $tester_inputs
set_input_delay -clock tester -min 0 $tester_inputs

# tester strobes
# every output is strobed at the first unload edge
set_output_delay -clock clk -max 0 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
