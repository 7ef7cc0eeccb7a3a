# Lane pins: converter on the outer (bottom) edge, spine on the inner (top) edge

# M5 is the vertical layer, so it carries every pin on these two edges. The
# supply pins go on M6 from the power grid.
# ORFS sources this file inside a procedure, so the settings that place_row
# reads are global.
set ::pin_layer M5
set ::track_offset 0.012
set ::track_pitch 0.048
set ::pin_width 0.024
set ::pin_depth 0.192
set track_pitch $::track_pitch

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set centre [expr {($die_left + $die_right) / 2.0}]

proc bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# Place each named pin on the M5 track nearest its slot, a slot being the
# given pitch in tracks, starting at x and running to the right.
proc place_row {names x y tracks} {
  global pin_layer track_offset track_pitch pin_width pin_depth
  set slot [expr {round(($x - $track_offset) / $track_pitch)}]
  foreach name $names {
    set pin_x [expr {$track_offset + $slot * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x $y] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    incr slot $tracks
  }
}

# converter edge
# conv_fclk sits at the centre with the data bits and the frame bit split
# evenly around it, so both capture edges see the same short clock tree.
set converter_pitch 9
set converter_left [lreverse [bus_bits {conv_data[6] conv_data[7] conv_data[8] conv_data[9] conv_data[10] conv_data[11]}]]
set converter_left [linsert $converter_left 0 conv_frame]
set converter_right [lreverse [bus_bits {conv_data[0] conv_data[1] conv_data[2] conv_data[3] conv_data[4] conv_data[5]}]]
set span [expr {[llength $converter_left] * $converter_pitch * $track_pitch}]
place_row $converter_left [expr {$centre - $span}] $die_bottom $converter_pitch
place_row conv_fclk $centre $die_bottom 1
place_row $converter_right [expr {$centre + $converter_pitch * $track_pitch}] $die_bottom $converter_pitch

# spine edge
# The buses run left to right in the order the spine slice takes them, all in
# the left half. The lane turned by 180 degrees then has them in its right
# half, which is where the slice of an upper lane sits.
set spine_pitch 5
set spine_order {}
foreach group {
  {ref_req ref_index[*] ref_valid ref_data[*]}
  {grad_valid grad_first grad_last grad_index[*] grad_data[*]}
  {upd_valid upd_op[*] upd_addr[*] upd_data[*] upd_arm upd_busy upd_link_reset}
  {dec_start dec_drop dec_unarmed dec_valid dec_bits[*] dec_flags[*] dec_link_up dec_read_valid dec_read_data[*]}
} {
  foreach name $group {
    lappend spine_order {*}[bus_bits $name]
  }
}
set spine_span [expr {[llength $spine_order] * $spine_pitch * $track_pitch}]
set spine_start [expr {$centre - 2.0 - $spine_span}]
if {$spine_start < $die_left + 1.0} {
  error "spine pins need $spine_span um and do not fit in the left half"
}
place_row $spine_order $spine_start $die_top $spine_pitch

# clock, reset and test
# core_clk is at the exact centre of the inner edge, so a lane and its turned
# twin are equally far from their column's clock leaf.
place_row core_clk $centre $die_top 1
place_row {rst_n test_mode scan_en scan_in scan_out} [expr {$centre + 1.0}] $die_top $spine_pitch
