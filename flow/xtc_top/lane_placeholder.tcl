# Stand-in LEF and Liberty of xtc_lane, used by the top until the lane flow writes its views
#
# usage: tclsh lane_placeholder.tcl RTL OUT_DIR WIDTH HEIGHT

lassign $argv rtl_file out_dir width height
file mkdir $out_dir

# ports from the lane's ANSI header
set ports {}
set source [open $rtl_file]
set in_header 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*module\s+xtc_lane\M} $line]} { set in_header 1 }
  if {!$in_header} continue
  if {[regexp {^\s*\);} $line]} break
  if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)} $line -> direction msb name]} {
    if {$msb eq ""} { set msb -1 }
    lappend ports [list $name $direction $msb]
  }
}
close $source
if {![llength $ports]} { error "no ports found in $rtl_file" }

proc bits {port} {
  lassign $port name direction msb
  if {$msb < 0} { return [list $name] }
  set names {}
  for {set bit 0} {$bit <= $msb} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# pin order along the edges
set converter_order {conv_frame conv_data conv_fclk}
set control_order {core_clk rst_n test_mode scan_en scan_in scan_out}
set outer {}
set inner {}
set control {}
foreach port $ports {
  set name [lindex $port 0]
  if {[string match conv_* $name]} {
    lappend outer $port
  } elseif {$name in $control_order} {
    lappend control $port
  } else {
    lappend inner $port
  }
}

# Converter pins sit at the middle of the bottom edge with conv_fclk at the centre; the
# data bits are split evenly on both sides of it.
set converter_bits {}
foreach port $outer {
  if {[lindex $port 0] eq "conv_frame"} { set converter_bits [concat [bits $port] $converter_bits] }
}
foreach port $outer {
  if {[lindex $port 0] eq "conv_data"} { set data_bits [bits $port] }
}
set half [expr {[llength $data_bits] / 2}]
set converter_bits [concat $converter_bits [lrange $data_bits 0 [expr {$half - 1}]] \
  conv_fclk [lrange $data_bits $half end]]

set track 0.048
set converter_pitch [expr {20 * $track}]
set spine_pitch [expr {4 * $track}]
set centre [expr {round($width / 2 / $track) * $track + 0.012}]
set locations {}

set fclk_index [lsearch $converter_bits conv_fclk]
set index 0
foreach pin $converter_bits {
  dict set locations $pin [list [expr {$centre + ($index - $fclk_index) * $converter_pitch}] bottom]
  incr index
}

# Spine buses fill the left half of the top edge in data-flow order, ending next to the
# clock, and the reset and scan pins follow right of core_clk.
set spine_bits {}
foreach port $inner { set spine_bits [concat $spine_bits [bits $port]] }
set x [expr {$centre - 2 * $converter_pitch - ([llength $spine_bits] - 1) * $spine_pitch}]
if {$x < 1.0} { error "spine pins do not fit in the left half of the top edge" }
foreach pin $spine_bits {
  dict set locations $pin [list $x top]
  set x [expr {$x + $spine_pitch}]
}
dict set locations core_clk [list $centre top]
set x [expr {$centre + 2 * $converter_pitch}]
foreach port $control {
  if {[lindex $port 0] eq "core_clk"} continue
  foreach pin [bits $port] {
    dict set locations $pin [list $x top]
    set x [expr {$x + $converter_pitch}]
  }
}

# abstract
set lef [open $out_dir/xtc_lane.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO xtc_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN xtc_lane 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;\n  SYMMETRY X Y ;"
set pin_length 0.4
foreach port $ports {
  lassign $port name direction
  foreach pin [bits $port] {
    lassign [dict get $locations $pin] x side
    set y0 [expr {$side eq "bottom" ? 0.0 : $height - $pin_length}]
    puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE [expr {$pin in {core_clk conv_fclk} ? "CLOCK" : "SIGNAL"}] ;"
    puts $lef "    PORT\n      LAYER M5 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 0.012}] $y0 [expr {$x + 0.012}] [expr {$y0 + $pin_length}]]
    puts $lef "    END\n  END $pin"
  }
}

# Supply straps on M6 every 2.7 um, alternating, as the lane grid will have them.
foreach {supply use offset} {VDD POWER 1.2 VSS GROUND 2.55} {
  puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + 0.3 < $height} {set y [expr {$y + 2.7}]} {
    puts $lef [format "        RECT 0.500 %.3f %.3f %.3f ;" $y [expr {$width - 0.5}] [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $supply"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER M5 ;\n      RECT 0.000 0.600 %.3f %.3f ;" $width [expr {$height - 0.6}]]
puts $lef "  END\nEND xtc_lane\n\nEND LIBRARY"
close $lef

# Liberty for each corner, with the lane's clock insertion taken as balanced against the
# top's tree: at SS a launch of 100 ps at the pin and a setup of 60 ps, scaled at TT and FF.
foreach {corner voltage temperature scale} {SS 0.63 100 1.0 TT 0.70 25 0.75 FF 0.77 0 0.6} {
set launch [format %.3f [expr {0.100 * $scale}]]
set setup [format %.3f [expr {0.060 * $scale}]]
set hold [format %.3f [expr {0.020 * $scale}]]
set lib [open $out_dir/xtc_lane_$corner.lib w]
puts $lib "library (xtc_lane_$corner) {
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : $temperature;
  nom_voltage : $voltage;
  operating_conditions ($corner) {
    process : 1;
    temperature : $temperature;
    voltage : $voltage;
  }
  default_operating_conditions : $corner;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;"
set widths {}
foreach port $ports {
  set msb [lindex $port 2]
  if {$msb >= 0 && $msb ni $widths} { lappend widths $msb }
}
foreach msb $widths {
  puts $lib "  type (bus[expr {$msb + 1}]) {
    base_type : array;
    data_type : bit;
    bit_width : [expr {$msb + 1}];
    bit_from : $msb;
    bit_to : 0;
    downto : true;
  }"
}
puts $lib "  cell (xtc_lane) {\n    area : [format %.3f [expr {$width * $height}]];\n    dont_use : true;\n    dont_touch : true;"

proc arcs {name direction launch setup hold} {
  if {$name in {core_clk conv_fclk}} {
    return "      clock : true;\n      capacitance : 2.0;"
  }
  if {$name eq "test_mode"} {
    return "      capacitance : 0.6;"
  }
  set clock core_clk
  set edges {rising}
  if {[string match conv_* $name]} {
    set clock conv_fclk
    set edges {rising falling}
  }

  # the lane's chain starts on a capture flop, so scan_in is timed on the converter clock
  if {$name eq "scan_in"} {
    set clock conv_fclk
  }
  if {$direction eq "output"} {
    return "      max_capacitance : 40.0;
      timing () {
        related_pin : \"$clock\";
        timing_type : rising_edge;
        cell_rise (scalar) { values (\"$launch\"); }
        cell_fall (scalar) { values (\"$launch\"); }
        rise_transition (scalar) { values (\"0.030\"); }
        fall_transition (scalar) { values (\"0.030\"); }
      }"
  }
  set text "      capacitance : 0.6;"
  foreach edge $edges {
    append text "
      timing () {
        related_pin : \"$clock\";
        timing_type : setup_$edge;
        rise_constraint (scalar) { values (\"$setup\"); }
        fall_constraint (scalar) { values (\"$setup\"); }
      }
      timing () {
        related_pin : \"$clock\";
        timing_type : hold_$edge;
        rise_constraint (scalar) { values (\"$hold\"); }
        fall_constraint (scalar) { values (\"$hold\"); }
      }"
  }
  return $text
}

foreach port $ports {
  lassign $port name direction msb
  if {$msb < 0} {
    puts $lib "    pin ($name) {\n      direction : $direction;\n[arcs $name $direction $launch $setup $hold]\n    }"
  } else {
    puts $lib "    bus ($name) {\n      bus_type : bus[expr {$msb + 1}];\n      direction : $direction;\n[arcs $name $direction $launch $setup $hold]\n    }"
  }
}
puts $lib "  }\n}"
close $lib
}
puts "xtc_lane placeholder: [llength [dict keys $locations]] pins, $width x $height um"
