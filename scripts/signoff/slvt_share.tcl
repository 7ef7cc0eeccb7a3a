# Share of SLVT cells among the standard cells of one level, against 28%
#
# usage: DESIGN=build/xtc_lane/placed.odb openroad -exit -no_init scripts/signoff/slvt_share.tcl
#        DESIGN=NETLIST.v TOP=xtc_top [BLOCK_LEFS="LEF ..."] openroad -exit -no_init scripts/signoff/slvt_share.tcl

set limit_pct 28.0

if {![info exists ::env(DESIGN)] || ![file exists $::env(DESIGN)]} {
  puts "slvt_share: set DESIGN to an existing .odb or netlist"
  exit 2
}
set design $::env(DESIGN)

# database, or a netlist on the kit's LEF
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  if {![info exists ::env(TOP)]} {
    puts "slvt_share: a netlist needs TOP"
    exit 2
  }
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeregfile_128x64.lef
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $design
  link_design $::env(TOP)
}

# Count logic cells only. Taps, fillers and decaps are no part of the logic, and macros and
# hardened lanes are counted at their own level.
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "slvt_share: no standard cell in $design"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
puts [format "slvt_share %s %.1f%% (%d of %d cells), limit %.0f%% %s" \
  [$block getName] $share $slvt $cells $limit_pct $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
