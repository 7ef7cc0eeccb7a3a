# xtc_top scan shift mode (ps, fF)

# scan clock on the core clock pin
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's SRAMs ship one typical view, so their arcs take a wider 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
# Shift holds test_mode and scan_en high, so every lane's converter-clock flops run on the
# core clock tree through the lane's test clock mux and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports cmd_ready]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains, 2 ns outside for the tester
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# The converter clocks are idle in shift. They and the other ports are timed on scan_clk
# with the same tester budget, so that no port is left without a check.
set functional_inputs [get_ports {cmd_valid cmd_data[*] res_ready conv*_fclk conv*_data[*] conv*_frame}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {cmd_ready res_valid res_data[*]}]
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# reset
# rst_n is asynchronous and enters the two-flop synchronizer, so it gets one core period of
# data path and no hold check.
set_max_delay 941.2 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
