# Top-level pins of xtc_top, placed after the lanes (sourced by floorplan.tcl)

set pin_length 0.4

# converter pins
# Every converter pin of the top lies on the die edge straight out from the lane pin it
# feeds, so the capture timing at the lane pins is also the timing at the top's pins.
foreach lane [instances_of $block xtc_lane] {
  set index [index_of $lane]
  foreach iterm [$lane getITerms] {
    set lane_pin [[$iterm getMTerm] getName]
    if {![string match conv_* $lane_pin]} continue
    set top_pin [string map [list conv_ conv${index}_] $lane_pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$index < 4} {
      set y [expr {$pin_length / 2}]
    } else {
      set y [expr {$die_height - $pin_length / 2}]
    }
    place_pin -pin_name $top_pin -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
  }
}

# clock, reset and scan on the left edge
# core_clk enters at the lower-left corner, just above lane 0, where the spine begins.
set y [expr {$spine_bottom + 1.5}]
set left_pins {core_clk rst_n test_mode scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend left_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach pin $left_pins {
  place_pin -pin_name $pin -layer M4 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  set y [expr {$y + 2.016}]
}

# command and result links on the right edge
# The result link takes the lower part of the spine and the command link the upper part.
set right_pins {res_valid res_ready}
for {set bit 0} {$bit < 32} {incr bit} { lappend right_pins "res_data\[$bit\]" }
lappend right_pins cmd_ready cmd_valid
for {set bit 0} {$bit < 64} {incr bit} { lappend right_pins "cmd_data\[$bit\]" }

set pitch [expr {floor(($spine_top - $spine_bottom - 6.0) / [llength $right_pins] / $track) * $track}]
set y [expr {$spine_bottom + 3.0}]
foreach pin $right_pins {
  place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  set y [expr {$y + $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }
