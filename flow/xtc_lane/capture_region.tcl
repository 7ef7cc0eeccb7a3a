# Capture flops beside the converter pins

# The 26 capture flops go in a region at the middle of the outer edge, right
# above conv_fclk, so that the data-to-clock spread across them stays small.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
# The box lies on the site and row grid, or the legalizer can leave a flop
# straddling its edge.
set site [ord::microns_to_dbu 0.054]
set centre [expr {[$core xMin] + (([$die xMin] + [$die xMax]) / 2 - [$core xMin]) / $site * $site}]
set half_width [expr {100 * $site}]
set height [ord::microns_to_dbu [expr {12 * 0.27}]]

set capture_cells {}
foreach inst [$block getInsts] {
  if {[string match u_capture.* [$inst getName]]} {
    lappend capture_cells $inst
  }
}
if {![llength $capture_cells]} {
  error "no u_capture cells found for the capture region"
}

set region [odb::dbRegion_create $block capture]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half_width}] [$core yMin] \
  [expr {$centre + $half_width}] [expr {[$core yMin] + $height}]
set group [odb::dbGroup_create $region capture]
foreach inst $capture_cells {
  $group addInst $inst
}
puts "capture region: [llength $capture_cells] cells"
