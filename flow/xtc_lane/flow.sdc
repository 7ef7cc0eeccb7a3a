# Flow constraints: functional mode with scan_en left free, so that repair
# buffers the scan enable net and sees the scan paths.

# ORFS reads a copy of this file from its results folder, so the path comes
# from the environment.
source $::env(PROJECT_ROOT)/constraints/xtc_lane.func.sdc

# scan enable
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chain between the clocks
# ORFS keeps the constraints as first written, before the chain is stitched,
# so the named junctions above are still empty here. Every path between the
# two clocks is a crossing or a scan junction, so the flow bounds them all.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fclk]
