# Timing of the top after the ECO stage's routing, on the stage's own extraction
#
# Run by the ECO stage when it has routed the top again. It reports setup and hold at both
# corners and fails where either misses, since the stage repairs only before routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set eco_results $::env(RESULTS_DIR)

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/xtc_top/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/xtc_top/upper_layers.tcl

# Each corner reads the file for itself, as in eco.tcl.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_results/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_results/eco_after.spef
}

foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    puts "after the ECO, $check at the $corner corner:"
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
  }
}
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes fast > $eco_results/eco_after_hold_fast.txt

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps after routing" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  error "ECO: the routed top misses setup or hold"
}
