# Timing and threshold-voltage mix of the placed top, at SS in functional mode

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Vt mix over the standard cells, taps and ties included
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr counts $flavour }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
dict for {flavour count} $counts {
  puts [format "vt_share %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
