# Placed standard cells of a database by the step that made them, with count and area.
#
# Usage: CELL_CLASSES_DB=path/6_final.odb openroad -exit -no_init -threads 2 scripts/flow/cell_classes.tcl
#
# Taps, fillers, decaps and macros are left out, as sign-off's placed-cell count leaves
# them out, so the total is that count. A cell belongs to the class of the first pattern
# below that its instance name matches. Synthesized cells keep the netlist's names, which
# hold a hierarchy separator or an escape, or are Yosys's own _N_ names. Any other name
# that no pattern knows stops the report with an error instead of landing in a class,
# since a new insertion step would otherwise be counted as design logic.

set classes {
  {hold         {^(hold[0-9]+|eco_hold_[0-9]+)$}}
  {repair       {^(place|wire|input|output|load_slew|rebuffer|split|gate|max_length|max_cap)[0-9]+$}}
  {balance      {^clock_balance_[0-9]+_pad$}}
  {clock_tree   {^(clkbuf_.*|clkload[0-9]+|clock_[a-z]+(_[0-9]+)*_(buffer|pad)[0-9]*|clock_[a-z]+_buffer[0-9]*|sram_clock_buffer_[0-9]+)$}}
  {scan         {^scan_(handover|lockup|out_buffer)_[0-9_]+$}}
  {design       {^(_[0-9]+_|.*[./\\$].*)$}}
}

set database $::env(CELL_CLASSES_DB)
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach class $classes {
  set count([lindex $class 0]) 0
  set area([lindex $class 0]) 0
}
set unknown {}
set total 0
set total_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set found ""
  foreach class $classes {
    if {[regexp [lindex $class 1] $name]} {
      set found [lindex $class 0]
      break
    }
  }
  if {$found eq ""} {
    lappend unknown "$name ([$master getName])"
    continue
  }
  incr count($found)
  set area($found) [expr {$area($found) + $cell_area}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
}

if {[llength $unknown] > 0} {
  puts "cell classes: [llength $unknown] cells whose names no class knows, for example:"
  foreach line [lrange $unknown 0 9] {
    puts "  $line"
  }
  puts "CELL CLASSES FAIL"
  exit 1
}

puts "cell classes of $database"
puts [format "%-12s %8s %12s" class cells "area um2"]
foreach class $classes {
  set name [lindex $class 0]
  puts [format "%-12s %8d %12.1f" $name $count($name) $area($name)]
}
puts [format "%-12s %8d %12.1f" total $total $total_area]
