# Eight scan chains of xtc_top, stitched by location after global placement

# Chain k enters lane k on the RTL's own wire from scan_in[k], and runs from lane k's
# scan_out through the top's flops nearest slice k to scan_out[k]. Within the top the
# flops are taken one clock branch at a time, nearest first, and a DLLx1 lockup latch
# on the source branch's clock holds each hand-over to another branch for half a scan
# cycle. The lane's chain starts on a falling-edge flop, so the port already meets it
# with half a cycle of hold and setup.

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

proc centre_of {inst} {
  global centres
  if {![info exists centres($inst)]} {
    set box [$inst getBBox]
    set centres($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres($inst)
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops by chain
# Slice flops carry their lane's index. The reset controller's and the shared
# spine's flops join the slice whose flops lie nearest on average.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

for {set chain 0} {$chain < 8} {incr chain} {
  set members($chain) {}
  set sum_x($chain) 0
  set sum_y($chain) 0
}
set shared {}
foreach inst $flops {
  if {[regexp {^g_lane\\?\[(\d)\\?\]\.u_slice\.} [$inst getName] -> chain]} {
    lappend members($chain) $inst
    lassign [centre_of $inst] x y
    set sum_x($chain) [expr {$sum_x($chain) + $x}]
    set sum_y($chain) [expr {$sum_y($chain) + $y}]
  } else {
    lappend shared $inst
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  set count [llength $members($chain)]
  if {$count == 0} { error "no flops found in slice $chain" }
  set slice_centre($chain) [list [expr {$sum_x($chain) / $count}] [expr {$sum_y($chain) / $count}]]
}
foreach inst $shared {
  set location [centre_of $inst]
  set best 0
  for {set chain 1} {$chain < 8} {incr chain} {
    if {[distance $location $slice_centre($chain)] < [distance $location $slice_centre($best)]} {
      set best $chain
    }
  }
  lappend members($best) $inst
}

# old ties on SI
set ties {}
set tie_nets [dict create]
foreach inst $flops {
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} continue
  $scan_input disconnect
  dict set tie_nets $net 1
}
foreach net [dict keys $tie_nets] {
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
}

# A synchronizer's first stage is always followed by its second, so that no
# chain ends on it and its output reaches nothing beyond the second stage.
set follower [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[string match *stage_first* $name]} {
    set partner [$block findInst [string map {stage_first data_out} $name]]
    if {$partner eq "NULL"} {
      set partner [$block findInst [string map {stage_first stage_last} $name]]
    }
    if {$partner eq "NULL"} { error "no second stage found for $name" }
    dict set follower $name $partner
  }
}
set followers [dict values $follower]

set latches 0
for {set chain 0} {$chain < 8} {incr chain} {
  set lane [$block findInst "g_lane\\\[$chain\\\].u_lane"]
  if {$lane eq "NULL"} { error "lane $chain not found" }

  # The lane's scan_in keeps its RTL wire, through the buffers that placement may have
  # put on it.
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$lane findITerm scan_in] getNet]
  set buffers {}
  while {$net ne $port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $buffers] > 20} {
      error "lane $chain scan_in is on [[[$lane findITerm scan_in] getNet] getName], not on scan_in\[$chain\]"
    }
    lappend buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }

  # hand-over latch
  # The lane's last flop is clocked by the lane's own tree, 200 to 300 ps after its
  # core_clk pin. The latch is clocked from the net on that pin, so it closes on the
  # rising edge before the lane's flop launches the next bit, which cannot race through.
  # It opens on the falling edge, and the top's first flop, balanced to the lane's flops,
  # captures on the next rising edge with more than half a cycle of setup and half a
  # cycle less the lane's insertion of hold. A latch on the top's register tree would
  # close with the top's flops and leave only the skew between the two trees as hold
  # margin. cts_prepare.tcl must move this latch's clock pin with the lane's core_clk
  # pin onto the lane's entry buffer.
  set lane_clock [[$lane findITerm core_clk] getNet]
  if {$lane_clock eq "NULL"} { error "lane $chain core_clk is unconnected" }
  set handover [odb::dbInst_create $block $latch_master "scan_handover_$chain"]
  [$handover findITerm CLK] connect $lane_clock
  [$handover findITerm D] connect [output_net $lane scan_out]
  set handover_net [odb::dbNet_create $block "scan_handover_${chain}_q"]
  [$handover findITerm Q] connect $handover_net

  # It stands a row beyond the lane's entry buffer site, outside the lane's scan_out pin.
  set pin [[$lane findITerm scan_out] getBBox]
  set lane_box [$lane getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set offset [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
  if {[$pin yMin] - [$lane_box yMin] > [$lane_box yMax] - [$pin yMax]} {
    set y [expr {[$lane_box yMax] + $offset}]
  } else {
    set y [expr {[$lane_box yMin] - $offset}]
  }
  $handover setLocation $x $y
  $handover setPlacementStatus PLACED

  # flops by clock branch
  set branches [dict create]
  foreach inst $members($chain) {
    if {$inst in $followers} continue
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend branches [$clock_net getName] $inst
  }

  # order: the nearest branch next, and within it the nearest flop next
  set order {}
  set here [centre_of $handover]
  while {[dict size $branches]} {
    set best_branch ""
    set best_distance 0
    dict for {branch insts} $branches {
      foreach inst $insts {
        set gap [distance $here [centre_of $inst]]
        if {$best_branch eq "" || $gap < $best_distance} {
          set best_branch $branch
          set best_distance $gap
        }
      }
    }
    set left [dict get $branches $best_branch]
    dict unset branches $best_branch
    while {[llength $left]} {
      set best 0
      set best_distance [distance $here [centre_of [lindex $left 0]]]
      for {set index 1} {$index < [llength $left]} {incr index} {
        set gap [distance $here [centre_of [lindex $left $index]]]
        if {$gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set here [centre_of $inst]
      if {[dict exists $follower [$inst getName]]} {
        lappend order [dict get $follower [$inst getName]]
      }
    }
  }

  # stitch, with a lockup latch at each change of clock branch
  # The hand-over latch already covers the change into the first flop's branch.
  set previous_net $handover_net
  set previous_clock ""
  set previous_inst ""
  set chain_latches 0
  foreach inst $order {
    set clock_net [[$inst findITerm CLK] getNet]
    set scan_net $previous_net
    if {$previous_clock ne "" && $clock_net ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_latches"]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      set scan_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_latches}_q"]
      [$latch findITerm Q] connect $scan_net
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr chain_latches
    }
    [$inst findITerm SI] connect $scan_net
    set previous_net [output_net $inst QN]
    set previous_clock $clock_net
    set previous_inst $inst
  }
  incr latches [expr {$chain_latches + 1}]

  # last flop to the port through a buffer, in place of the RTL's tie
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  set box [[lindex [$out_port getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts [format "scan chain %d: scan_in\[%d\] through %d buffers to %s, hand-over latch on %s, %d flops, %d lockup latches, from %s to %s" \
    $chain $chain [llength $buffers] [$lane getName] [$lane_clock getName] [llength $order] $chain_latches \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# ties that drive nothing now
# They go in order of name. Sorted as objects they went in the order of their addresses,
# which change from one session to the next, and each removed cell's slot is given to a
# later new cell, so the database came out different on every build.
foreach name [lsort -unique [lmap tie $ties {$tie getName}]] {
  set tie [$block findInst $name]
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    set nets {}
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $tie
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
  }
}
puts "scan chains: [llength $flops] flops and $latches lockup and hand-over latches in 8 chains"
