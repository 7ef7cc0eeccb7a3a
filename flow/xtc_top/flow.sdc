# Flow constraints of xtc_top: functional mode with the test controls left free, so that
# repair buffers the scan enable and test mode nets and sees the paths they start

# ORFS reads a copy of this file from its results folder, so the path comes from the
# environment.
source $::env(PROJECT_ROOT)/constraints/xtc_top.func.sdc

# test controls
# Timed on core_clk with nothing outside, which makes their trees fit a core cycle, far
# tighter than the 10 ns scan cycle that they serve.
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
# Both are constants in every mode of sign-off (case analysis in func and shift), so their
# hold checks here describe no mode and would only draw hold buffers.
set_false_path -hold -from [get_ports {test_mode scan_en}]

# slew into the lanes
# The lane's Liberty model carries no max_transition, so the cells' own 320 ps limit is set
# on the whole design, and repair buffers the long nets into the lane pins as well.
set_max_transition 320 [current_design]

# fanout
# Timing-driven placement buffered the scan enable into nets of up to 86 flops, which repair
# sized to the estimates and which reached 391 ps of slew against 320 once routed (top
# record 15). A fanout limit makes repair split such nets.
set_max_fanout 24 [current_design]
