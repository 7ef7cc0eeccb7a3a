# Scan chains of xtc_top reordered along the built clock tree, sourced by cts_repair.tcl

# scan_chain.tcl stitched each chain by location before the tree existed, so two flops in a
# row often hang on different leaves. A hop from an early leaf into a later one has no logic
# to cover the skew, and most of the tree stage's hold buffers sat on such hops. Within each
# run of flops between two lockup latches, the leaves are now taken latest first, in bins of
# SCAN_LEAF_BIN ps by their mean arrival, and nearest first within a bin. Every hop between
# leaves then launches no earlier than the bin width before it captures.

set block [ord::get_db_block]
set ::scan_net_buffers [dict create]
set leaf_bin [expr {[info exists ::env(SCAN_LEAF_BIN)] ? $::env(SCAN_LEAF_BIN) : 5.0}]
estimate_parasitics -placement

# The element that a scan net feeds, through any buffers that repair put on the net.
proc chain_elements {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match scan_lockup_* $name]} {
      lappend found [list latch $inst]
    } elseif {$pin eq "A" && [string match scan_out_buffer_* $name]} {
      lappend found [list end $inst]
    } elseif {$depth < 8 && [string match BUF* [[$inst getMaster] getName]]} {
      dict set ::scan_net_buffers [$inst getName] 1
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_elements $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc scan_sink {net} {
  set found [chain_elements $net 0]
  if {[llength $found] != 1} {
    error "scan net [$net getName] reaches [llength $found] chain elements"
  }
  return [lindex $found 0]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc clock_arrival {inst} {
  return [get_property [sta::get_pin "[$inst getName]/CLK"] arrival_max_rise]
}

set scan_hops_before 0
set scan_hops_after 0
set wire_before 0.0
set wire_after 0.0
set dbu [$block getDbUnitsPerMicron]

proc hop_length {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set handover [$block findInst scan_handover_$chain]
  if {$handover eq "NULL"} { error "no hand-over latch on chain $chain" }

  # runs of flops between latches, as written by scan_chain.tcl
  set runs {}
  set run {}
  set run_input [[$handover findITerm Q] getNet]
  set net $run_input
  while {1} {
    lassign [scan_sink $net] kind inst
    if {$kind eq "flop"} {
      lappend run $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    lappend runs [list $run_input $run $kind $inst]
    if {$kind eq "end"} break
    set run {}
    set run_input [[$inst findITerm Q] getNet]
    set net $run_input
  }

  foreach entry $runs {
    lassign $entry run_input flops next_kind next_inst

    # A synchronizer's first stage keeps its second stage right behind it.
    set units {}
    set skip [dict create]
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set inst [lindex $flops $index]
      if {[dict exists $skip [$inst getName]]} continue
      if {[string match *stage_first* [$inst getName]]} {
        set partner [lindex $flops [expr {$index + 1}]]
        lappend units [list $inst $partner]
        dict set skip [$partner getName] 1
      } else {
        lappend units [list $inst]
      }
    }

    # leaves and their mean arrival
    set leaf_units [dict create]
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend leaf_units [$leaf getName] $unit
    }
    set bin_leaves [dict create]
    dict for {leaf members} $leaf_units {
      set sum 0.0
      foreach unit $members {
        set sum [expr {$sum + [clock_arrival [lindex $unit 0]]}]
      }
      set mean [expr {$sum / [llength $members]}]
      dict lappend bin_leaves [expr {int(floor($mean / $leaf_bin))}] $leaf
    }

    # latest bin first, nearest leaf within the bin, nearest flop within the leaf
    set order {}
    set here [location [lindex [lindex $units 0] 0]]
    if {$run_input ne "NULL"} {
      set driver [$run_input getFirstOutput]
      if {$driver ne "NULL"} { set here [location [$driver getInst]] }
    }
    foreach bin [lsort -integer -decreasing [dict keys $bin_leaves]] {
      set left [dict get $bin_leaves $bin]
      while {[llength $left]} {
        set best ""
        foreach leaf $left {
          foreach unit [dict get $leaf_units $leaf] {
            lassign [location [lindex $unit 0]] x y
            set gap [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$best eq "" || $gap < $best_gap} {
              set best $leaf
              set best_gap $gap
            }
          }
        }
        set left [lsearch -all -inline -not -exact $left $best]
        set members [dict get $leaf_units $best]
        while {[llength $members]} {
          set pick 0
          set pick_gap ""
          for {set index 0} {$index < [llength $members]} {incr index} {
            lassign [location [lindex [lindex $members $index] 0]] x y
            set gap [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$pick_gap eq "" || $gap < $pick_gap} {
              set pick $index
              set pick_gap $gap
            }
          }
          set unit [lindex $members $pick]
          set members [lreplace $members $pick $pick]
          lappend order {*}$unit
          set here [location [lindex $unit end]]
        }
      }
    }
    if {[llength $order] != [llength $flops]} {
      error "chain $chain: reordered [llength $order] of [llength $flops] flops"
    }

    for {set index 1} {$index < [llength $flops]} {incr index} {
      set wire_before [expr {$wire_before + [hop_length [lindex $flops [expr {$index - 1}]] [lindex $flops $index]]}]
      set wire_after [expr {$wire_after + [hop_length [lindex $order [expr {$index - 1}]] [lindex $order $index]]}]
      set before_leaf [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
      set after_leaf [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]
      if {$before_leaf ne [[[lindex $flops $index] findITerm CLK] getNet]} { incr scan_hops_before }
      if {$after_leaf ne [[[lindex $order $index] findITerm CLK] getNet]} { incr scan_hops_after }
    }

    # stitch the run again
    set previous $run_input
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set tail [lindex $order end]
    if {$next_kind eq "latch"} {
      set input [$next_inst findITerm D]
      # The lockup latch holds the run's last flop, on that flop's leaf and beside it.
      [$next_inst findITerm CLK] disconnect
      [$next_inst findITerm CLK] connect [[$tail findITerm CLK] getNet]
      lassign [$tail getLocation] x y
      $next_inst setLocation $x $y
    } else {
      set input [$next_inst findITerm A]
    }
    $input disconnect
    $input connect $previous
  }
}
# buffers that repair had put on a scan net and that now drive nothing
set idle 0
foreach name [lsort -decreasing [dict keys $::scan_net_buffers]] {
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr idle
}
puts [format "scan reorder: %d hops between leaves before, %d after; scan wire %.0f um before, %.0f um after (flop to flop)" \
  $scan_hops_before $scan_hops_after $wire_before $wire_after]
puts "scan reorder: $idle buffers that drove only scan inputs removed"
