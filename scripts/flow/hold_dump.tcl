# Hold paths of the top under HOLD_DUMP_LIMIT ps at each corner, as JSON for hold_classes.py

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DUMP_DB) $::env(HOLD_DUMP_SDC)

# constraints and clock wires as the tree stage has them (cts_prepare.tcl, cts_repair.tcl)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/xtc_top/flow.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

if {$::env(HOLD_DUMP_SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_DUMP_SPEF)
  }
} else {
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format json -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $::env(HOLD_DUMP_LIMIT) > $::env(HOLD_DUMP_OUT)_$corner.json
}
