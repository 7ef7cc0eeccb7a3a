# Lane clock gates sized by the flops behind them, ahead of the tree

# The tree builder buffers behind every gate, but an x1 gate still drives the
# first level of that subtree and the gates of small groups directly, so each
# gate gets the drive of its own fanout. An x1 gate reaches the 60 ps clock
# slew limit at about ten flops.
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
