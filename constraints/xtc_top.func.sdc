# xtc_top functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 941.2 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# converter clocks
# Each converter clock reaches only its own lane, whose Liberty holds the capture and the
# crossing into core_clk, so the top has no path between these clocks and needs no groups.
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name fclk$lane -period 4000 [get_ports conv${lane}_fclk]
  set_clock_uncertainty -setup 80 [get_clocks fclk$lane]
  set_clock_uncertainty -hold 8 [get_clocks fclk$lane]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's SRAMs ship one typical view, so their arcs take a wider 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
# Shift mode has its own constraints, so test_mode and scan_en stay low in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing model is written without a driving cell, because the integrator drives these
# pins with its own cells (see handoff.tcl).
if {![info exists ::xtc_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports cmd_ready]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# command link, 520 ps outside
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max 520 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 520 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# result link, 375 ps outside
set_input_delay {*}$outside -max 375 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 375 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# scan ports
# They carry no data in this mode. We still time them on core_clk with 100 ps outside, so
# the last flop of every chain keeps an ordinary setup and hold check at its scan_out.
# Each scan_in drives only its lane's scan input, whose bound below ignores clock latency. So
# its 100 ps count from the clock's edge at the pin and not from the mean arrival at the top's
# flops, which the bound would otherwise take out of its core period (146 ps short on lane 7,
# whose pin is 600 um from its port).
set_input_delay -clock core_clk -max 100 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Each chain enters its lane from its scan_in port on a converter-clock flop, so in this mode
# the path from the port into the lane is a crossing from core_clk into that lane's fclk. It is
# bounded to one core period like the lane's own crossings, and has no hold check because the
# clocks have no phase relation. In shift mode both ends run on scan_clk.
set lane_scan_inputs [get_pins */scan_in]
set_max_delay 941.2 -ignore_clock_latency -through $lane_scan_inputs -to [get_clocks {fclk*}]
set_false_path -hold -through $lane_scan_inputs -to [get_clocks {fclk*}]

# converter links, center-aligned DDR at the pins
foreach lane {0 1 2 3 4 5 6 7} {
  set converter_inputs [get_ports "conv${lane}_data[*] conv${lane}_frame"]
  set_input_delay -clock fclk$lane -max 1300 $converter_inputs
  set_input_delay -clock fclk$lane -min 700 $converter_inputs
  set_input_delay -clock fclk$lane -clock_fall -max 1300 -add_delay $converter_inputs
  set_input_delay -clock fclk$lane -clock_fall -min 700 -add_delay $converter_inputs
}

# reset
# rst_n is asynchronous and enters the two-flop synchronizer, so it gets one core period of
# data path and no hold check.
set_max_delay 941.2 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
