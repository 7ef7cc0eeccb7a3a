# Lanes, spine macros and pins of xtc_top, sourced by ORFS as FOOTPRINT_TCL

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set row_height 0.27
set track 0.048
set channel 10.0
# rows kept between each lane row and the core's edge for the converter ports' buffers
set strip $::env(CONV_STRIP)

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# lane index k of a flat instance name under g_lane[k]
proc index_of {inst} {
  if {![regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "no lane index in [$inst getName]"
  }
  return $index
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# lanes
# Lanes 0 to 3 sit on the bottom edge with their converter pins down. Lanes 4 to 7 are
# turned by 180 degrees on the top edge, so their spine pins face down into the spine.
set lanes [instances_of $block xtc_lane]
if {[llength $lanes] != 8} { error "expected 8 lanes, found [llength $lanes]" }
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_pitch [snap [expr {$lane_width + $channel}] $track]
# The small term keeps floor() from losing a whole row to rounding when the lanes fill the core.
set lower_y [expr {$core_bottom + $strip}]
set upper_y [expr {$core_bottom + floor(($core_top - $strip - $core_bottom - $lane_height) / $row_height + 1e-6) * $row_height}]

set lane_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend lane_x [snap [expr {$core_left + $column * $lane_pitch}] $track]
}
if {[lindex $lane_x 3] + $lane_width > $core_right + 0.001} { error "lanes do not fit the core width" }

# The lane's M5 pins sit on the M5 tracks in the lane's own frame, but turning it by 180
# degrees puts them half a track off the top's grid, where the router finds no access
# point. The upper lanes move right by that remainder.
set pin_centre ""
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$pin_centre eq "" && [[$box getTechLayer] getName] eq "M5"} {
        set pin_centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
set turn_shift [expr {fmod(fmod(2 * $pin_centre - $lane_width, $m5_pitch) + $m5_pitch, $m5_pitch)}]

foreach lane $lanes {
  set index [index_of $lane]
  set column [expr {$index % 4}]
  if {$index < 4} {
    place_fixed $lane [lindex $lane_x $column] $lower_y R0
  } else {
    place_fixed $lane [expr {[lindex $lane_x $column] + $turn_shift}] $upper_y R180
  }
}

# Bottom edge for a spine macro near the given centre line, on a row and with its M4 pins on
# the top's M4 tracks. The regfile's pins sat 12 nm off the tracks at a row edge, and the
# detailed router found no path into some of them (DRT-0255) where a worker's edge fell
# close to the pin edge. The signal pins of both macros stand on multiples of the track
# pitch from each other, so one pin places them all.
proc spine_y {master centre} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_step [expr {round(0.27 * $dbu)}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
  set pin_y ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set first [expr {round(($centre - [$master getHeight] / 2.0 / $dbu) * $dbu / $row_step)}]
  for {set offset 0} {$offset < 64} {incr offset} {
    foreach row [list [expr {$first + $offset}] [expr {$first - $offset}]] {
      set y [expr {$row * $row_step}]
      if {($y + $pin_y - $track_origin) % $track_step == 0} { return [expr {$y / double($dbu)}] }
    }
  }
  error "no row puts the M4 pins of [$master getName] on the M4 tracks"
}

# spine
set spine_bottom [expr {$lower_y + $lane_height}]
set spine_top $upper_y
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Each column's two trace RAMs stand back to back at its centre. The RAM pins are on the
# left edge, so the right RAM is mirrored and both face out to their slices. The
# regfiles stand 10 um further out, facing out too, and the gap carries the RAM pins.
set ram_gap 10.0
foreach ram [instances_of $block fakeram_256x128] {
  set index [index_of $ram]
  set column [expr {$index % 4}]
  set centre [snap [expr {[lindex $lane_x $column] + $lane_width / 2}] $track]
  set ram_width [expr {[[$ram getMaster] getWidth] / double($dbu)}]
  set y [spine_y [$ram getMaster] $spine_middle]
  if {$index < 4} {
    place_fixed $ram [expr {$centre - $ram_width}] $y R0
  } else {
    place_fixed $ram $centre $y MY
  }
}

set ram_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
foreach regfile [instances_of $block fakeregfile_128x64] {
  set index [index_of $regfile]
  set column [expr {$index % 4}]
  set centre [snap [expr {[lindex $lane_x $column] + $lane_width / 2}] $track]
  set regfile_width [expr {[[$regfile getMaster] getWidth] / double($dbu)}]
  set y [spine_y [$regfile getMaster] $spine_middle]
  set offset [snap [expr {$ram_width + $ram_gap}] $track]
  if {$index < 4} {
    place_fixed $regfile [expr {$centre - $offset - $regfile_width}] $y R0
  } else {
    place_fixed $regfile [expr {$centre + $offset}] $y MY
  }
}

# clock sites
# Global placement leaves the column taps and the lane entry sites free, so that the clock
# buffers that cts_prepare.tcl puts there stay where they are placed. Legalized away from a
# full tap, column 3's buffers stood together in a short row between a regfile and a RAM,
# whose VSS rail is fed from one end, and the drop there reached 2.94% against 2.2% (top
# record 16). The blockages are soft, so legalization and later repair may use them.
source [file join [file dirname [info script]] clock_sites.tcl]
set clock_sites [clock_sites::sites]
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set tap_half 4.0
for {set column 0} {$column < 4} {incr column} {
  set x [dict get $clock_sites tap_x.$column]
  set y [dict get $clock_sites spine_middle]
  soft_blockage [expr {$x - $tap_half}] [expr {$y - $tap_half}] [expr {$x + $tap_half}] [expr {$y + $tap_half}]
}
for {set index 0} {$index < 8} {incr index} {
  lassign [dict get $clock_sites entry.$index] x y
  soft_blockage [expr {$x - 2.0}] [expr {$y - 0.54}] [expr {$x + 2.0}] [expr {$y + 0.81}]
}

source [file join [file dirname [info script]] pins.tcl]
