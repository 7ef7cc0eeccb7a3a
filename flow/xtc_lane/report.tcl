# Placed lane at the slow corner: slack, cells, area, utilization and SLVT share

set lane_build build/xtc_lane
set database $lane_build/placed.odb
if {[info exists ::env(LANE_REPORT_DB)]} {
  set database $::env(LANE_REPORT_DB)
}
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner libraries
foreach flavour {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_db $database

# With a built tree the clocks are propagated and the port budgets count
# from its mean arrival.
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_sdc constraints/xtc_lane.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# timing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$::clock_tree_built} {
  report_clock_skew -setup -digits 1
  report_clock_min_period
  report_clock_latency -digits 1
}

# cells and flavours
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.1f" $area]
puts [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
puts [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
