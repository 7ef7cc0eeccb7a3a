# Lane core clock tree, built ahead of the tree builder

# Every core flop sees the same four stages from the pin: the root, a trunk,
# its clock gate (or a stand-in buffer for the free flops) and a leaf buffer.
# The tree builder then builds only the converter clock's tree behind the
# test clock mux.

set block [ord::get_db_block]
set clock_net [$block findNet core_clk]

# centre of an instance
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items are {x y object}. They are cut in two across the longer side of
# their box, with counts in proportion to the groups on each side, until
# there are count groups.
proc split_by_location {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $items]) * $first_count / $count)}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_by_location [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc group_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc place_centred {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}

# A buffer centred on its sinks, which move to its output net. Its input is
# connected by the level above. The net is named apart from the buffer,
# because where a SPEF name map holds both names, sta drops the net's
# parasitics on reading.
proc add_buffer {name master items} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_centred $inst {*}[group_centre $items]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

proc input_item {inst} {
  return [concat [instance_centre $inst] [list [$inst findITerm A]]]
}

proc clock_buffer {name master items} {
  set inst [add_buffer $name $master $items]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return $inst
}

# sinks
set gates {}
set free_flops {}
set mux_input {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isSequential]} {
    lappend free_flops [concat [instance_centre $inst] [list $iterm]]
  } elseif {$mux_input eq {}} {
    set mux_input $iterm
  } else {
    error "core_clk reaches [$inst getName], which is no flop, clock gate or the test clock mux"
  }
}

# leaves
# One BUFx16f for every 24 flops of a gate or stand-in, on its flops' centre
set ::clock_leaves {}
proc add_leaves {flops} {
  set inputs {}
  foreach group [split_by_location $flops [expr {int(ceil([llength $flops] / 24.0))}]] {
    set leaf [clock_buffer clock_leaf_[llength $::clock_leaves] BUFx16f_ASAP7_75t_L $group]
    lappend ::clock_leaves $leaf
    lappend inputs [input_item $leaf]
  }
  return $inputs
}

foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops [concat [instance_centre [$iterm getInst]] [list $iterm]]
    }
  }
  foreach item [add_leaves $flops] {
    [lindex $item 2] connect $gated_net
  }
}

# stand-ins
# The free flops get four buffers in place of a gate, so that they pass
# through as many stages as the gated ones.
set stand_ins {}
set free_leaves {}
foreach group [split_by_location $free_flops 4] {
  set leaf_inputs [add_leaves $group]
  lappend free_leaves {*}[lmap item $leaf_inputs {[lindex $item 2] getInst}]
  lappend stand_ins [clock_buffer clock_stand_in_[llength $stand_ins] BUFx16f_ASAP7_75t_L $leaf_inputs]
}

# trunks and root
set trunk_items {}
foreach gate $gates {
  lappend trunk_items [concat [instance_centre $gate] [list [$gate findITerm CLK]]]
}
foreach stand_in $stand_ins {
  lappend trunk_items [input_item $stand_in]
}
set trunks {}
foreach group [split_by_location $trunk_items 9] {
  lappend trunks [clock_buffer clock_trunk_[llength $trunks] BUFx24_ASAP7_75t_L $group]
}
set root [clock_buffer clock_root BUFx24_ASAP7_75t_L [lmap trunk $trunks {input_item $trunk}]]
[$root findITerm A] connect $clock_net
puts "core_clk tree: 1 root, [llength $trunks] trunks, [llength $gates] gates,\
  [llength $stand_ins] stand-ins, [llength $::clock_leaves] leaves"

detailed_placement

# balancing
# Clock wires are estimated on M5, which came within 10 ps of the routed
# tree, in place of the platform's 51 ohm/um. Level by level, the buffers
# whose branches end early are weakened together, one size at a time, and
# each stops at the last size that keeps its branch no later than the
# latest flop and the clock slew at its sinks within 45 ps at SS. The
# routed leaves load their buffers more than this estimate, and sign-off
# holds clock pins to 60 ps. A resized cell loses its estimated wires, so
# the whole design is estimated again after each step.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set ::buffer_sizes {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}

# flop clock pins under a buffer or a gate
proc flop_pins {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  if {[lsearch -exact $::clock_leaves $inst] >= 0} {
    return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins {*}[flop_pins [$iterm getInst]]
    }
  }
  return $pins
}

proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc worst_sink_slew {inst} {
  set net [get_nets [[[$inst findITerm Y] getNet] getName]]
  return [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_property $pin slew_max}]]
}

proc swap_size {inst size} {
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}

proc weaken_level {level all_pins} {
  estimate_parasitics -placement
  set latest [latest_arrival $all_pins]
  set open {}
  foreach inst $level {
    set first($inst) [[$inst getMaster] getName]
    set pins($inst) [flop_pins $inst]
    if {[latest_arrival $pins($inst)] < $latest - 1.0} {
      lappend open $inst
    }
  }
  while {[llength $open]} {
    set stepped {}
    foreach inst $open {
      set size [lsearch -exact $::buffer_sizes [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]]
      if {$size + 1 < [llength $::buffer_sizes]} {
        set previous($inst) [lindex $::buffer_sizes $size]
        swap_size $inst [lindex $::buffer_sizes $size+1]
        lappend stepped $inst
      }
    }
    estimate_parasitics -placement
    set open {}
    foreach inst $stepped {
      if {[latest_arrival $pins($inst)] > $latest || [worst_sink_slew $inst] > $::clock_slew_limit} {
        swap_size $inst $previous($inst)
      } else {
        lappend open $inst
      }
    }
  }
  estimate_parasitics -placement
  set weakened 0
  foreach inst $level {
    if {[[$inst getMaster] getName] ne $first($inst)} {
      incr weakened
    }
  }
  puts [format "core_clk balance: latest %.1f ps, %d of %d buffers weakened" $latest $weakened [llength $level]]
}

set ::clock_slew_limit 45.0
set all_pins [flop_pins $root]
foreach level [list $trunks $stand_ins $::clock_leaves $::clock_leaves] {
  weaken_level $level $all_pins
}
set arrivals [lmap pin $all_pins {get_property $pin arrival_max_rise}]
puts [format "core_clk after balancing: %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# test clock mux
# In shift mode the converter-side flops take the core clock through the
# mux, and the first of them captures scan_in on the falling edge, half a
# cycle after the mean arrival of the core flops. The mux therefore takes
# its core clock from the nearest ungated leaf through a chain of its own,
# which puts that flop late enough to meet setup at every corner. The mux
# selects conv_fclk in functional mode, where the chain is idle.
set mux_chain_length 6
lassign [instance_centre [$mux_input getInst]] mux_x mux_y
set tap {}
foreach leaf $free_leaves {
  lassign [instance_centre $leaf] x y
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$tap eq {} || $distance < $tap_distance} {
    set tap $leaf
    set tap_distance $distance
  }
}
lassign [instance_centre $tap] tap_x tap_y
set previous [[$tap findITerm Y] getNet]
for {set index 0} {$index < $mux_chain_length} {incr index} {
  set name clock_mux_delay_$index
  set fraction [expr {($index + 1.0) / ($mux_chain_length + 1)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  place_centred $inst [expr {round($tap_x + $fraction * ($mux_x - $tap_x))}] \
    [expr {round($tap_y + $fraction * ($mux_y - $tap_y))}]
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block ${name}_out]
  $previous setSigType CLOCK
  [$inst findITerm Y] connect $previous
}
$mux_input disconnect
$mux_input connect $previous
puts "test clock mux on [$tap getName] through $mux_chain_length BUFx2"

detailed_placement
unset_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree builder builds only the converter clock's tree. Without the list
# it would buffer the tree above again.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets converter_clock"
