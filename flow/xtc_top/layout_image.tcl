# Picture of the placed top for the run records: lanes, SRAMs and cells, each slice in its
# own colour, without wires or the power grid
#
# usage: openroad -no_init -exit layout_image.tcl, with TOP_ODB and TOP_PNG set and a display

read_db $::env(TOP_ODB)

proc draw_layout {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # slices by colour
  for {set slice 0} {$slice < 8} {incr slice} {
    select -type Inst -name "g_lane?\\\[$slice?\\\].u_slice.*" -highlight $slice
  }

  # decoder, arbiter and reset control as the selection
  select -type Inst -name "u_*"

  gui::fit
  save_image -resolution 0.4 $::env(TOP_PNG)
}

# The display controls only act in the window, so the picture is drawn there.
gui::show draw_layout false
