# Hand-off views of the routed top at one corner: its Liberty timing model, and at SS the abstract LEF

# One corner a session. With several corners loaded, the fast model gets the slow delays.
set corner $::env(TOP_HANDOFF_CORNER)
set database $::env(TOP_HANDOFF_DB)
set views $::env(TOP_HANDOFF_DIR)
set lane_views $::env(LANE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
# The kit's SRAMs have a typical view only, which serves every corner.
source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lane_views/xtc_lane_$corner.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $database

# timing model
# The functional constraints are read without their driving cell, because it would be
# counted into every arc, and the integrator drives these pins with its own cells.
set ::xtc_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/xtc_top.func.sdc
read_spef [file rootname $database].spef
report_parasitic_annotation
write_timing_model -library_name xtc_top_$corner -cell_name xtc_top $views/xtc_top_$corner.lib

if {$corner ne "SS"} {
  exit
}

# supply straps on M8 and M9 as pins
# The grid already makes its M9 straps pins of VDD and VSS. The M8 straps join them, and
# the straps and their vias leave the block in this session only, so that the abstract
# blocks M1 to M7 alone and the integrator can reach both layers. Anything else on M8 or
# M9 would still show as an obstruction there.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  $pin setPlacementStatus FIRM
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getTopLayer] getName] in {M8 M9}} {
          odb::dbSBox_destroy $shape
        }
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] eq "M8"} {
        odb::dbBox_create $pin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      if {[$layer getName] in {M8 M9}} {
        odb::dbSBox_destroy $shape
      }
    }
  }
}
write_abstract_lef -bloat_occupied_layers $views/xtc_top.lef
