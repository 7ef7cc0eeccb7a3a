# Slice regions for global placement, sourced as PRE_GLOBAL_PLACE_TCL
#
# Slice k (g_lane[k].u_slice) is held to the spine left of its column's centre and slice
# k+4 to the right, where its lane's spine pins are. The placer treats every region as a
# fence, so the regions leave the right end of the spine to the command decoder, LMS
# control and result arbiter, and they are removed again after global placement so that
# repair buffers and legalization are not confined (release_regions.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shared_width 25.0

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xtc_lane"} continue
  regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index
  dict set lanes $index [$inst getBBox]
}
set spine_bottom [expr {[[dict get $lanes 0] yMax] + round(2.0 * $dbu)}]
set spine_top [expr {[[dict get $lanes 4] yMin] - round(2.0 * $dbu)}]
set half_channel [expr {round(5.0 * $dbu)}]
set core [$block getCoreArea]
set shared_left [expr {[$core xMax] - round($shared_width * $dbu)}]

set groups {}
for {set slice 0} {$slice < 8} {incr slice} {
  set lane [dict get $lanes [expr {$slice % 4}]]
  set centre [expr {([$lane xMin] + [$lane xMax]) / 2}]
  if {$slice < 4} {
    set left [expr {max([$lane xMin] - $half_channel, [$core xMin])}]
    set right $centre
  } else {
    set left $centre
    set right [expr {min([$lane xMax] + $half_channel, $shared_left)}]
  }
  set region [odb::dbRegion_create $block slice$slice]
  odb::dbBox_create $region $left $spine_bottom $right $spine_top
  dict set groups $slice [odb::dbGroup_create $region slice$slice]
}

set grouped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_slice\.} [$inst getName] -> slice]} {
    [dict get $groups $slice] addInst $inst
    incr grouped
  }
}
puts "regions: $grouped cells in 8 slice regions"
