# core_clk trunk, column tree and tap nets ahead of the tree builder, sourced as PRE_CTS_TCL

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would put the SRAMs on the lanes' macro tree and clock them long before
# the spine's flops. Their pins leave the clock net here and cts_repair.tcl hangs them on
# the register tree's nearest leaf.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_128x64}} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# The platform's clock wire estimate of 51 ohm/um is far above the M5 and higher layers
# that the tree is routed on, and would make the builder over-buffer the trunk.
set_wire_rc -clock -layer M5

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer at x, y (um) on the given input net, driving a new clock net of the given
# name. The buffer is that name with _buffer: a cell and a net of one name are one Verilog
# identifier, and the sign-off's Yosys and its parasitics refused the written netlist.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Repeaters along a path of points (um), one at most every step, the last at the path's end.
proc clock_path {name master input points step} {
  set net $input
  set count 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set stages [expr {max(1, int(ceil($length / $step - 1e-6)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set at_x [expr {$x + ($to_x - $x) * $stage / double($stages)}]
      set at_y [expr {$y + ($to_y - $y) * $stage / double($stages)}]
      set net [clock_buffer "${name}_$count" $master $at_x $at_y $net]
      incr count
    }
    set x $to_x
    set y $to_y
  }
  return $net
}

# floorplan landmarks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_lane"} {
    regexp {^g_lane\\?\[(\d)\\?\]} [$inst getName] -> index
    set lane($index) $inst
  }
}
for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [lindex [centre_of $lane($column)] 0]
}
set lower_box [$lane(0) getBBox]
set upper_box [$lane(4) getBBox]
set spine_middle [expr {([microns [$lower_box yMax]] + [microns [$upper_box yMin]]) / 2}]
set spine_centre [expr {($column_x(1) + $column_x(2)) / 2}]

# Each column's SRAMs block the spine's full height at the column centre, so the column's
# buffers stand beside its macros on the side that faces the other column of its pair.
foreach column {0 1 2 3} {
  set macro_left($column) 1e9
  set macro_right($column) -1e9
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_128x64}} continue
  regexp {^g_lane\\?\[(\d)\\?\]} [$inst getName] -> index
  set column [expr {$index % 4}]
  set box [$inst getBBox]
  set macro_left($column) [expr {min($macro_left($column), [microns [$box xMin]])}]
  set macro_right($column) [expr {max($macro_right($column), [microns [$box xMax]])}]
}
set macro_clearance 7.0
set tap_x(0) [expr {$macro_right(0) + $macro_clearance}]
set tap_x(1) [expr {$macro_left(1) - $macro_clearance}]
set tap_x(2) [expr {$macro_right(2) + $macro_clearance}]
set tap_x(3) [expr {$macro_left(3) - $macro_clearance}]

# The floorplan kept these sites free of logic (clock_sites.tcl); both must agree.
source [file join $::env(PROJECT_ROOT) flow xtc_top clock_sites.tcl]
set sites [clock_sites::sites]
foreach column {0 1 2 3} {
  if {abs([dict get $sites tap_x.$column] - $tap_x($column)) > 0.001} {
    error "column $column tap at $tap_x($column) um, but the floorplan kept [dict get $sites tap_x.$column] um free"
  }
}

# sinks of core_clk
# The port drives every flop, latch, clock gate and lane pin at this point. Each goes to the
# column nearest it, the right end's shared logic to column 3.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

foreach column {0 1 2 3} {
  set lane_pins($column) {}
  set register_pins($column) {}
  set gate_pins($column) {}
}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [centre_of $inst] x y
  set column 0
  foreach other {1 2 3} {
    if {abs($x - $column_x($other)) < abs($x - $column_x($column))} { set column $other }
  }
  if {$master eq "xtc_lane"} {
    lappend lane_pins($column) $iterm
  } elseif {[string match scan_handover_* [$inst getName]]} {
    continue
  } elseif {[string match ICG* $master]} {
    lappend gate_pins($column) $iterm
  } else {
    lappend register_pins($column) $iterm
  }
}

# The registers right of column 3's macros, the command decoder's and the arbiter's at the
# block's right end, stand up to 100 um from column 3's tap on the macros' far side. Clocked
# from that tap, the tree builder reached them through buffers 80 um away, with 80 to 183 ps
# of clock slew and 75 ps of port skew on the command registers (top record 14). They get a
# root of their own just right of the macros.
set end_pins {}
set kept {}
foreach iterm $register_pins(3) {
  if {[lindex [centre_of [$iterm getInst]] 0] > $macro_right(3)} {
    lappend end_pins $iterm
  } else {
    lappend kept $iterm
  }
}
set register_pins(3) $kept

# trunk
# It runs from the pin along the spine's lower edge, clear of the macros, to below the
# spine's centre, where each half of the block is driven by a buffer of its own. The path
# to a lane pin is about 650 um long, and LVT buffers gave 430 ps at the lane pins against
# the 350 ps budget, so the trunk and lane buffers are SLVT.
set trunk_master BUFx16f_ASAP7_75t_SL
set trunk_step 110.0
set trunk [clock_buffer clock_port $trunk_master [expr {$port_x + 2.0}] $port_y $port_net]
set trunk [clock_path clock_trunk $trunk_master $trunk \
  [list [list $port_x $port_y] [list $spine_centre $port_y]] $trunk_step]

# column tree
# Each half buffer drives the two columns of its pair from the point between them, so both
# columns, and both lanes of a column, are equally far from it.
set pair_x(0) [expr {($tap_x(0) + $tap_x(1)) / 2}]
set pair_x(1) [expr {($tap_x(2) + $tap_x(3)) / 2}]
foreach half {0 1} {
  set centre_net [clock_buffer clock_half_$half $trunk_master $spine_centre $spine_middle $trunk]
  set half_net($half) [clock_path clock_pair_$half $trunk_master $centre_net \
    [list [list $spine_centre $spine_middle] [list $pair_x($half) $spine_middle]] 200.0]
}

# column taps
# Each lane pin has a buffer of its own at the tap, and both lanes of a column are equally
# far from it. One buffer for both pins put 57 ps of shared wire ahead of them. The column's
# flops and clock gates hang on roots of their own, which the tree builder extends and
# cts_repair.tcl delays to the lanes' own flops.
# The tap's lane buffer drives the 90 um to an entry buffer beside the lane's core_clk pin.
# Driving the pin itself, it reached it through 2.3 kohm of wire with 93 ps of slew at FF
# (top record 16), which the lane's Liberty model turns into a later clock inside the lane,
# and which flat timing, whose lane parasitics start at the pin, did not see.
set ::clock_roots {}
# root buffers whose legal sites cts_repair.tcl restores after the tree builder
set ::clock_root_buffers {}
proc remember_site {net} {
  lappend ::clock_root_buffers [[$net getFirstOutput] getInst]
}
set tap_nets {}
foreach column {0 1 2 3} {
  set input $half_net([expr {$column / 2}])
  foreach iterm $lane_pins($column) {
    regexp {^g_lane\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> index
    set lane_net [clock_buffer clock_lane_$index $trunk_master $tap_x($column) $spine_middle $input]
    lassign [dict get $sites entry.$index] entry_x entry_y
    set entry_net [clock_buffer clock_entry_$index $trunk_master $entry_x $entry_y $lane_net]
    $iterm disconnect
    $iterm connect $entry_net
    # The scan hand-over latch behind the lane's scan_out closes on the lane pin's edge,
    # ahead of the lane's flops, so it takes the lane's entry net and not the top's tree.
    set handover [$block findInst scan_handover_$index]
    if {$handover eq "NULL"} { error "no scan hand-over latch for lane $index" }
    [$handover findITerm CLK] disconnect
    [$handover findITerm CLK] connect $entry_net
  }
  set register_net [clock_buffer clock_registers_$column BUFx12f_ASAP7_75t_L $tap_x($column) $spine_middle $input]
  foreach iterm $register_pins($column) {
    $iterm disconnect
    $iterm connect $register_net
  }
  lappend tap_nets [$register_net getName]
  lappend ::clock_roots [list registers $column $register_net]
  remember_site $register_net
  if {[llength $gate_pins($column)]} {
    set gate_net [clock_buffer clock_gates_$column BUFx12f_ASAP7_75t_L $tap_x($column) $spine_middle $input]
    foreach iterm $gate_pins($column) {
      $iterm disconnect
      $iterm connect $gate_net
    }
    lappend tap_nets [$gate_net getName]
    lappend ::clock_roots [list gates $column $gate_net]
    remember_site $gate_net
  }
  puts [format "column %d tap at %.1f, %.1f um: %d lane pins, %d flops and latches, %d clock gates" \
    $column $tap_x($column) $spine_middle [llength $lane_pins($column)] [llength $register_pins($column)] [llength $gate_pins($column)]]
}

# right end
# A buffer at column 3's tap drives across the macros to the end root, which counts as
# root 4 of the registers and is delayed to the target like the others.
if {[llength $end_pins]} {
  set end_x [expr {$macro_right(3) + 2.0}]
  set end_input [clock_buffer clock_end $trunk_master $tap_x(3) $spine_middle $half_net(1)]
  set end_net [clock_buffer clock_registers_4 BUFx12f_ASAP7_75t_L $end_x $spine_middle $end_input]
  foreach iterm $end_pins {
    $iterm disconnect
    $iterm connect $end_net
  }
  lappend tap_nets [$end_net getName]
  lappend ::clock_roots [list registers 4 $end_net]
  remember_site $end_net
  puts [format "right end root at %.1f, %.1f um: %d flops and latches" $end_x $spine_middle [llength $end_pins]]
}
if {[llength [$port_net getITerms]] != 1} {
  error "core_clk still drives [llength [$port_net getITerms]] pins besides the trunk"
}

# gated nets
# With a list of nets the tree builder builds below a clock gate only if the gate's net is
# listed too.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set output [[$iterm getInst] findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    lappend found [[$output getNet] getName]
    lappend found {*}[gated_nets [$output getNet]]
  }
  return $found
}
foreach root $::clock_roots {
  lappend tap_nets {*}[gated_nets [lindex $root 2]]
}
puts "tree builder nets: [llength $tap_nets]"
# The names go over as one plain string, because the builder looks up each word as it is and
# a Tcl list would brace the escaped brackets of the gated nets.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tap_nets " "]]]
global_connect
detailed_placement
set ::clock_root_sites [dict create]
foreach buffer $::clock_root_buffers {
  dict set ::clock_root_sites [$buffer getName] [$buffer getLocation]
}
