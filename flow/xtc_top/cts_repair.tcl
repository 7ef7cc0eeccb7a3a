# Column roots delayed to the lanes' flops, SRAM clock pins onto the register tree, then
# timing repair, sourced as POST_CTS_TCL

set_propagated_clock [all_clocks]

# root buffers back on their sites
# The tree builder moves the driver of each net it builds to the middle of that net's sinks.
# Column 3's register root, its delay buffers and the tree's first buffer then stood in the
# short row above the regfile, between it and the trace RAMs, and the VSS drop there was
# 2.86% against 2.2% (top record 18). Each root buffer goes back to the site that
# cts_prepare.tcl gave it, which the floorplan kept free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach root $::clock_roots {
  set net [lindex $root 2]
  set buffer [[$net getFirstOutput] getInst]
  lassign [dict get $::clock_root_sites [$buffer getName]] x y
  lassign [$buffer getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y} {
    puts [format "root buffer %s back from %.1f, %.1f to %.1f, %.1f um" [$buffer getName] \
      [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $buffer setLocation $x $y
  }
}

# far sinks
# The tree builder hung some flops straight on an upper-level buffer up to 130 um away,
# where they saw 116 ps of clock slew at TT against 60 (top record 16), while a leaf of the
# same root stood beside them. Each such flop moves to the nearest tree buffer of its own
# root that drives flops, whose arrival is about that of the far buffer's wire end. A root
# is the net where the tree builder's buffers begin: a column root or a clock gate's
# output, where slice 7's beat clock had 90.9 ps (top record 18).
set far_sink_distance 40.0
set near_leaf_distance 20.0

proc tree_root {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![string match {clkbuf_*} [$driver getName]]} { return [$net getName] }
    set inst $driver
  }
  return ""
}

proc is_flop {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

proc flop_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} { lappend pins $iterm }
  }
  return $pins
}

set tree_leaves {}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match {clkbuf_*} [$inst getName]] || ![string match {BUF*} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set root [tree_root $inst]
  if {$root eq ""} continue
  lappend tree_buffers [list $inst $root]
  if {[llength [flop_clock_pins $output]]} {
    lappend tree_leaves [list $inst $root]
  }
}
set moved 0
set stranded [dict create]
foreach entry $tree_buffers {
  lassign $entry driver root
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [flop_clock_pins [[$driver findITerm Y] getNet]] {
    lassign [[$iterm getInst] getLocation] x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $far_sink_distance} continue
    set best ""
    foreach candidate $tree_leaves {
      lassign $candidate leaf leaf_root
      if {$leaf_root ne $root || $leaf eq $driver} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      set gap [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $leaf
        set best_gap $gap
      }
    }
    if {$best eq "" || $best_gap > $near_leaf_distance} {
      dict lappend stranded [$driver getName] $iterm
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "far sink %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
      [$driver getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$best getName] $best_gap]
    incr moved
  }
}
puts "far sinks moved to a near leaf: $moved"

# Far flops with no tree buffer of their root near them get a buffer of their own at the
# middle of each group of them within 25 um, so that the long wire ends on one buffer input
# and the flops see that buffer's slew.
set group_radius 25.0
set local_buffers 0
if {[dict size $stranded]} {
  # insert_buffer wants parasitics of the netlist as it now stands
  estimate_parasitics -placement
}
dict for {driver_name iterms} $stranded {
  while {[llength $iterms]} {
    lassign [[[lindex $iterms 0] getInst] getLocation] first_x first_y
    set group {}
    set rest {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      if {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= $group_radius} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta::get_pin [$iterm getName]]
    }
    set at_x [expr {$sum_x / [llength $group] / double($dbu)}]
    set at_y [expr {$sum_y / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $at_x $at_y] \
      -buffer_name clock_far_buffer -net_name clock_far
    puts [format "far sinks of %s: %d flops get a buffer at %.1f, %.1f um" $driver_name [llength $group] $at_x $at_y]
    incr local_buffers
    set iterms $rest
  }
}
puts "far sink buffers: $local_buffers"

estimate_parasitics -placement

# lanes' own insertion
# The lane's Liberty model gives the clock tree inside the lane from its core_clk pin to its
# earliest and latest flop (the first table, which is the rising edge). The top's flops aim
# at the middle of that range.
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

# Sinks below a net, through buffers and, where asked, clock gates.
proc clock_sinks {net through_gates} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CLKBUF* $master]} {
      # The builder's dummy loads are buffers without an output net.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output $through_gates]
      }
    } elseif {[string match ICG* $master]} {
      if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet] 1]
      }
    } else {
      lappend sinks [$iterm getName]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [sta::get_pin $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

lassign [lane_clock_tree $::env(LANE_LIB)] lane_earliest lane_latest
set lane_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_lane"} { lappend lane_pins "[$inst getName]/core_clk" }
}
set lane_pin_arrival [mean_arrival $lane_pins]
set target [expr {$lane_pin_arrival + ($lane_earliest + $lane_latest) / 2}]
puts [format "lane pins %.1f ps, lane flops %.1f to %.1f ps inside, target for the top's flops %.1f ps" \
  $lane_pin_arrival $lane_earliest $lane_latest $target]

# delay buffers at the column roots
# Every root gets one buffer ahead of it, which gives its step, then as many more as bring
# its flops' mean late arrival to the target. A third round corrects by one where needed.
set pad_master BUFx4_ASAP7_75t_L
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach root $::clock_roots {
  lassign $root kind column net
  set key $kind$column
  set sinks($key) [clock_sinks $net [expr {$kind eq "gates"}]]
  set arrival($key) [mean_arrival $sinks($key)]
  set pads($key) 0
  set step($key) 0.0
}
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  foreach root $::clock_roots {
    lassign $root kind column net
    set key $kind$column
    set missing [expr {$target - $arrival($key)}]
    if {$round == 0} {
      set count [expr {$missing > 0 ? 1 : 0}]
    } else {
      set count [expr {$step($key) > 0 ? round($missing / $step($key)) : 0}]
    }
    set buffer [[$net getFirstOutput] getInst]
    lassign [$buffer getLocation] x y
    # insert_buffer numbers buffers and nets from one counter, so a common stem gave a
    # buffer the name of an earlier net; the stems differ for that reason.
    for {set pad 0} {$pad < $count} {incr pad} {
      insert_buffer -buffer_cell $pad_master -load_pins [sta::get_pin "[$buffer getName]/A"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_${kind}_${column}_pad -net_name clock_${kind}_${column}_padded
    }
    set added($key) [expr {max($count, 0)}]
    incr inserted $added($key)
  }
  if {!$inserted} break
  estimate_parasitics -placement
  foreach root $::clock_roots {
    lassign $root kind column net
    set key $kind$column
    set before $arrival($key)
    set arrival($key) [mean_arrival $sinks($key)]
    if {$added($key)} {
      set step($key) [expr {($arrival($key) - $before) / $added($key)}]
      incr pads($key) $added($key)
    }
  }
}
foreach root $::clock_roots {
  lassign $root kind column net
  set key $kind$column
  puts [format "column %d %s: %d flops, %d delay buffers of %.1f ps, mean arrival %.1f ps" \
    $column $kind [llength $sinks($key)] $pads($key) $step($key) $arrival($key)]
}

# leaves of the ungated register tree
# A leaf is a tree buffer that drives flops and reaches core_clk through buffers alone.
set block [ord::get_db_block]
proc ungated {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match {BUF*} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set drives_flops 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [ungated $inst]} { lappend leaves $inst }
}
puts "ungated register tree leaves: [llength $leaves]"
if {![llength $leaves]} { error "no leaf of the register tree found for the SRAM clock pins" }

# Each SRAM gets a buffer of its own, halfway between its feed and the macro's pins. The feed
# is one of the nets from its column's register root up through the root's delay buffers to
# the column pair's net, the one that leaves the more hold slack at the worse of the SRAM's
# inputs and outputs. Fed from the nearest leaf's input, the buffer clocked the SRAM about
# 90 ps after the flops that write it, and with the SRAM's 50 ps of hold, 1,159 of its input
# pins drew hold buffers at the tree stage. Fed from the root, the regfiles 92 um from it still
# read -62.5 ps (top record 34). A BUFx4 beside the leaf clocked the SRAMs up to 140 ps after
# the flops.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set srams [dict create]
foreach iterm $::sram_clock_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}

proc register_root {leaf} {
  set net [[$leaf findITerm A] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      if {![string match clock_registers_* [$net getName]]} {
        error "the tree above [$leaf getName] ends at [$net getName], not at a register root"
      }
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register root above [$leaf getName]"
}

# the root, then the input of each buffer ahead of it, up to the net of the pair or the end
proc feeds_from {root} {
  set feeds [list $root]
  set net $root
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^clock_(pair|end)_} [$driver getName]]} { return $feeds }
    set net [[$driver findITerm A] getNet]
    lappend feeds $net
  }
  error "no pair net above [$root getName]"
}

proc place_feed {buffer net x y} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  lassign [[[$net getFirstOutput] getInst] getLocation] feed_x feed_y
  $buffer setLocation [expr {($feed_x + $x) / 2}] [expr {($feed_y + $y) / 2}]
}

# worst hold slack at the macro's data inputs and at its outputs
proc macro_hold {macro} {
  set inputs 1e9
  set outputs 1e9
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set slack [get_property [sta::get_pin [$iterm getName]] slack_min]
    if {![string is double -strict $slack]} continue
    if {[$iterm isInputSignal]} {
      set inputs [expr {min($inputs, $slack)}]
    } else {
      set outputs [expr {min($outputs, $slack)}]
    }
  }
  return [list $inputs $outputs]
}

set count 0
set choices [dict create]
dict for {name iterms} $srams {
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setPlacementStatus PLACED
  dict set choices $name [list $buffer [lindex $iterms 0] $x $y [feeds_from [register_root $best]] {}]
  incr count
}

# Each SRAM starts on its root and takes its feed once the constraints are read again below.
dict for {name choice} $choices {
  lassign $choice buffer pin x y feeds
  place_feed $buffer [lindex $feeds 0] $x $y
}
source $::env(PROJECT_ROOT)/flow/xtc_top/scan_reorder.tcl
global_connect
detailed_placement

# repair on the built tree
# The port budgets count from the mean clock arrival at the port registers, which the
# constraints can measure only now, so they are read again first.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/xtc_top/flow.sdc
set_propagated_clock [all_clocks]

# SRAM feeds
# Each round moves every SRAM that has one to its next feed up, and the best round wins.
for {set level 0} {$level < 20} {incr level} {
  set tried 0
  dict for {name choice} $choices {
    lassign $choice buffer pin x y feeds
    if {$level < [llength $feeds]} {
      place_feed $buffer [lindex $feeds $level] $x $y
      incr tried
    }
  }
  if {!$tried} break
  estimate_parasitics -placement
  dict for {name choice} $choices {
    lassign $choice buffer pin x y feeds slacks
    if {$level < [llength $feeds]} {
      lappend slacks [macro_hold [$pin getInst]]
      dict set choices $name [list $buffer $pin $x $y $feeds $slacks]
    }
  }
}
dict for {name choice} $choices {
  lassign $choice buffer pin x y feeds slacks
  set pick 0
  for {set index 1} {$index < [llength $slacks]} {incr index} {
    if {[::tcl::mathfunc::min {*}[lindex $slacks $index]] > [::tcl::mathfunc::min {*}[lindex $slacks $pick]]} {
      set pick $index
    }
  }
  place_feed $buffer [lindex $feeds $pick] $x $y
  puts [format "%s clocked from %s, hold %s ps at its inputs and outputs" $name [[lindex $feeds $pick] getName] \
    [join [lmap value [lindex $slacks $pick] {format %.1f $value}] " and "]]
}
detailed_placement
estimate_parasitics -placement

# Hold is repaired with HOLD_SLACK_MARGIN to spare, the estimate's error against extraction
# on the routed top at FF (5% of the scan hops and register paths read more than 3.2 and
# 4.7 ps worse extracted, top record 34). At the SRAM inputs 5% read more than 21.5 ps
# worse, so the SRAM clock pins take SRAM_HOLD_EXTRA more hold uncertainty for this repair.
# A pin's uncertainty replaces the clock's, so it is the clock's hold uncertainty plus the extra.
set sdc_text [read [set sdc_file [open $::env(PROJECT_ROOT)/constraints/xtc_top.func.sdc]]]
close $sdc_file
if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks core_clk\]$} $sdc_text -> hold_uncertainty]} {
  error "no hold uncertainty of core_clk in constraints/xtc_top.func.sdc"
}
set sram_hold_uncertainty [expr {$hold_uncertainty + $::env(SRAM_HOLD_EXTRA)}]
set sram_clock_pins [lmap iterm $::sram_clock_pins {sta::get_pin [$iterm getName]}]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
# Setup first, then a snapshot for the hold classes (scripts/flow/hold_classes.py), then hold.
# Hold repair at the SRAM inputs needs more buffers than the default limit of a fifth of
# the instances.
repair_timing_helper -setup -max_buffer_percent 50
write_db $::env(RESULTS_DIR)/4_1_cts_before_hold.odb
repair_timing_helper -hold -max_buffer_percent 50
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
