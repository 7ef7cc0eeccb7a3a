# Sites of the core_clk column taps and lane entry buffers, from the placed lanes and spine
# macros. floorplan.tcl keeps these sites free of logic in global placement and
# cts_prepare.tcl puts the clock buffers on them.

namespace eval clock_sites {
  # Taps stand this far beside their column's outermost macro, toward the column's pair.
  variable macro_clearance 7.0
  # Entry buffers stand this far from the lane's edge, past the rows' 2 um halo.
  variable entry_gap 2.5

  proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  proc lane_index {inst} {
    if {![regexp {^g_lane\\?\[(\d)\\?\]} [$inst getName] -> index]} { return "" }
    return $index
  }

  # Dictionary of the sites, in um:
  #   spine_middle          y of the spine's centre line
  #   column_x.C            x of column C's lane centre
  #   macro_left.C and macro_right.C   x span of column C's macros
  #   tap_x.C               x of column C's tap
  #   entry.K               {x y} of lane K's entry buffer, beside its core_clk pin
  proc sites {} {
    variable macro_clearance
    variable entry_gap
    set block [ord::get_db_block]
    set found [dict create]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set index [lane_index $inst]
      if {$index eq ""} continue
      set box [$inst getBBox]
      set column [expr {$index % 4}]
      if {$master eq "xtc_lane"} {
        set lane_box($index) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        set pin [[$inst findITerm core_clk] getBBox]
        set pin_x($index) [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      } elseif {$master in {fakeram_256x128 fakeregfile_128x64}} {
        set left [microns [$box xMin]]
        set right [microns [$box xMax]]
        if {![info exists macro_left($column)] || $left < $macro_left($column)} { set macro_left($column) $left }
        if {![info exists macro_right($column)] || $right > $macro_right($column)} { set macro_right($column) $right }
      }
    }
    for {set index 0} {$index < 8} {incr index} {
      if {![info exists lane_box($index)]} { error "clock_sites: no lane $index" }
    }
    for {set column 0} {$column < 4} {incr column} {
      if {![info exists macro_left($column)]} { error "clock_sites: no macros in column $column" }
    }
    set spine_middle [expr {([lindex $lane_box(0) 3] + [lindex $lane_box(4) 1]) / 2}]
    dict set found spine_middle $spine_middle
    for {set column 0} {$column < 4} {incr column} {
      dict set found column_x.$column [expr {([lindex $lane_box($column) 0] + [lindex $lane_box($column) 2]) / 2}]
      dict set found macro_left.$column $macro_left($column)
      dict set found macro_right.$column $macro_right($column)
      # Columns 0 and 2 face their pair's other column on the right, 1 and 3 on the left.
      if {$column % 2 == 0} {
        dict set found tap_x.$column [expr {$macro_right($column) + $macro_clearance}]
      } else {
        dict set found tap_x.$column [expr {$macro_left($column) - $macro_clearance}]
      }
    }
    # The lower lanes' core_clk pin is on their top edge, the upper lanes' (turned by 180
    # degrees) on their bottom edge: both face the spine.
    for {set index 0} {$index < 8} {incr index} {
      if {$index < 4} {
        set y [expr {[lindex $lane_box($index) 3] + $entry_gap}]
      } else {
        set y [expr {[lindex $lane_box($index) 1] - $entry_gap - 0.27}]
      }
      dict set found entry.$index [list $pin_x($index) $y]
    }
    return $found
  }
}
