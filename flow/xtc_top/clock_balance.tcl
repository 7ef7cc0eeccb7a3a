# Clock balance of the routed top on its extracted parasitics, sourced by eco.tcl

# The tree is balanced at the tree stage on estimated clock wires, and on the extracted
# layout of run 23 the top's flops spread over 138 ps at SS, though 98% of them lay within
# 70 ps. Late leaves are made stronger first, which is timed exactly because their nets
# keep their parasitics. Then every leaf whose earliest flop comes more than the budget
# before the block's latest gets a chain of BUFx2 ahead of it, cut short where it would take
# its latest flop past the block's latest. Sets ::clock_balance_pads, and
# ::clock_balance_mixed_leaves to the buffers whose flops got a chain of their own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_budget $::env(CLOCK_BALANCE_BUDGET)
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set nominal_step 18.0

proc late_arrival {pin_name} {
  return [get_property [sta::get_pin $pin_name] arrival_max_rise]
}

# lanes' flops
# The lane's Liberty model gives its tree from the core_clk pin to the earliest and latest
# flop (the first table, which is the rising edge).
proc lane_clock_tree {liberty} {
  set text [read [set file [open $liberty]]]
  close $file
  if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text where]} { error "no core_clk pin in $liberty" }
  set start [lindex $where 0]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0} { error "no $type on core_clk in $liberty" }
    regexp -start $at {values\s*\(\s*"([^"]*)"} $text -> row
    set values [split [string map {" " ""} $row] ,]
    lappend delays [::tcl::mathfunc::max {*}$values]
  }
  return $delays
}

lassign [lane_clock_tree $::env(LANE_LIB)] lane_earliest lane_latest
set lane_low 1e9
set lane_high -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xtc_lane"} continue
  set pin_arrival [late_arrival "[$inst getName]/core_clk"]
  set lane_low [expr {min($lane_low, $pin_arrival + $lane_earliest)}]
  set lane_high [expr {max($lane_high, $pin_arrival + $lane_latest)}]
}

# leaves
# A leaf is a buffer whose output reaches flop and lockup latch clock pins and nothing else
# but the tree builder's dummy loads. The block's window counts the flops alone.
set leaves {}
set top_low 1e9
set top_high -1e9
set mixed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set flop_pins {}
  set others 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      lappend flop_pins [$iterm getName]
      set arrival [late_arrival [$iterm getName]]
      set top_low [expr {min($top_low, $arrival)}]
      set top_high [expr {max($top_high, $arrival)}]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {DLL*} [[[$iterm getInst] getMaster] getName]]} {
      lappend flop_pins [$iterm getName]
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      incr others
    }
  }
  if {![llength $flop_pins]} continue
  set arrivals [lmap pin $flop_pins {late_arrival $pin}]
  set low [::tcl::mathfunc::min {*}$arrivals]
  set high [::tcl::mathfunc::max {*}$arrivals]
  lappend leaves [list $inst $low $high [expr {$others > 0}] $flop_pins]
  if {$others} {
    incr mixed
  }
}

# late leaves
# A leaf whose latest flop comes after the lanes' latest is made stronger, one size at a
# time, while that brings its flops earlier. Its nets keep their extracted parasitics, so
# each step is timed as it will be after routing. The far-sink buffers of cts_repair.tcl
# (BUFx4 at the end of a long wire) were the latest flops of the top (top record 24).
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set stronger 0
set kept {}
foreach leaf $leaves {
  lassign $leaf inst low high mixed_leaf pins
  while {!$mixed_leaf && $high > $lane_high} {
    set master [$inst getMaster]
    set size [lsearch -exact $sizes [regsub {_ASAP7.*} [$master getName] {}]]
    if {$size < 0 || $size + 1 >= [llength $sizes]} break
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]_ASAP7_75t_L]
    set arrivals [lmap pin $pins {late_arrival $pin}]
    set new_high [::tcl::mathfunc::max {*}$arrivals]
    if {$new_high > $high - 0.5} {
      $inst swapMaster $master
      break
    }
    set high $new_high
    set low [::tcl::mathfunc::min {*}$arrivals]
    incr stronger
  }
  lappend kept [list $inst $low $high $mixed_leaf $pins]
}
set leaves $kept
set top_high -1e9
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    set top_high [expr {max($top_high, [late_arrival [[$inst findITerm CLK] getName]])}]
  }
}
puts [format "clock balance: %d size steps on late leaves, top's latest flop now %.1f ps" $stronger $top_high]

set ceiling [expr {max($top_high, $lane_high)}]
set floor [expr {$ceiling - $balance_budget}]
puts [format "clock balance: lanes' flops %.1f to %.1f ps, top's flops %.1f to %.1f ps, floor %.1f ps" \
  $lane_low $lane_high $top_low $top_high $floor]
puts "clock balance: [llength $leaves] buffers drive flops, $mixed of them other clock pins too"

# pads
# A buffer that also drives other clock buffers keeps its place, and the chain goes between
# its net and its flops instead, at their centre.
proc pin_centre {pins} {
  set x 0
  set y 0
  foreach name $pins {
    lassign [[[ord::get_db_block] findITerm $name] getAvgXY] found at_x at_y
    incr x $at_x
    incr y $at_y
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set ::clock_balance_pads 0
set ::clock_balance_mixed_leaves {}
set padded_leaves 0
foreach leaf $leaves {
  lassign $leaf inst low high mixed_leaf pins
  if {$low >= $floor} continue
  set count [expr {int(ceil(($floor - $low) / $nominal_step))}]
  set count [expr {min($count, int(floor(($ceiling - $high) / $nominal_step)))}]
  if {$count <= 0} continue
  if {$mixed_leaf} {
    lappend ::clock_balance_mixed_leaves [$inst getName]
    set net [[$inst findITerm Y] getNet]
    set loads [lmap name $pins {$block findITerm $name}]
    lassign [pin_centre $pins] x y
  } else {
    set net [[$inst findITerm A] getNet]
    set loads [list [$inst findITerm A]]
    lassign [$inst getLocation] x y
  }
  for {set pad 0} {$pad < $count} {incr pad} {
    set name clock_balance_[incr ::clock_balance_pads]
    set buffer [odb::dbInst_create $block $pad_master ${name}_pad]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  incr padded_leaves
}
puts "clock balance: $::clock_balance_pads delay cells ahead of $padded_leaves leaves"
