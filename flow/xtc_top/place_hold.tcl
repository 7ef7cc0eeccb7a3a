# Placement repair without hold, sourced as PRE_REPAIR_TIMING_POST_PLACE_TCL

# The clocks are still ideal here, where each SRAM's 50 ps of hold drew a buffer on nearly
# every SRAM input (1,241 in run xtc_top/31). The tree stage repairs hold on the built
# tree, where each SRAM's clock is chosen for its hold, so this session repairs setup alone.
# The false path lives only in this session, since the stage writes no constraints.
set_false_path -hold -from [all_clocks] -to [all_clocks]
