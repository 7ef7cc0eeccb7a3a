# Lane floorplan hook: pins, then a first scan chain before ties are repaired

source $::env(LANE_FLOW)/pins.tcl
source $::env(LANE_FLOW)/scan_chain.tcl
