# Timing, Vt mix and utilization of the placed top, at SS in functional mode

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Vt mix over the standard cells, taps and ties included
set block [ord::get_db_block]
set counts [dict create L 0 SL 0 R 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    set cell_area [expr {$cell_area + [$master getArea] / 1e6}]
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
dict for {flavour count} $counts {
  puts [format "vt_share %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# utilization of the rows that are left between the lanes and the SRAMs
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / 1e6}]
}
puts [format "utilization %.1f%% (%d standard cells, %.0f um2 in %.0f um2 of rows)" \
  [expr {100.0 * $cell_area / $row_area}] $total $cell_area $row_area]
