# Ahead of the tree builder: clock gates sized by the flops behind them, the
# core clock tree and the scan enable's buffers

# Each gate drives a leaf buffer for every 24 flops behind it, so it gets
# the drive of its own fanout.
set gate_sizes {8 ICGx1 16 ICGx2 24 ICGx3 32 ICGx4 48 ICGx5 100000 ICGx8DC}
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  foreach {limit size} $gate_sizes {
    if {$sinks <= $limit} {
      break
    }
  }
  set wanted [regsub {^ICGx[0-9]+(DC)?} $master $size]
  if {$wanted ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $wanted]
    incr resized
  }
}
puts "clock gates resized for their fanout: $resized"

source $::env(LANE_FLOW)/clock_tree.tcl
source $::env(LANE_FLOW)/scan_enable.tcl
