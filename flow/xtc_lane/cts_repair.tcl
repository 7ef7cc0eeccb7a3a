# Timing repair on the built clock tree

# The port budgets count from the mean clock arrival at the port registers,
# which the constraints can measure only once the tree is built, so they are
# read again here before repair.
set ::clock_tree_built 1
source $::env(LANE_FLOW)/flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
