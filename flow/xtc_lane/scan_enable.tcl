# Scan enable buffered by location, with the procs of clock_tree.tcl

# Placement repair buffers scan_en only up to the slew limit of its
# estimate, and routed, its ends came to 331 ps against the 320 ps limit at
# SS. Its buffers are replaced by a tree of our own: a BUFx4 for every 24
# enable pins on their centre, and a BUFx8 for every 16 of those, driven by
# the port's own buffer.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]

# enable pins and the buffers between them and the port
set enable_pins {}
set dead_buffers {}
set dead_nets {}
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm Y] getNet]
      lappend nets $out_net
      lappend dead_nets $out_net
      lappend dead_buffers $inst
    } else {
      lappend enable_pins [concat [instance_centre $inst] [list $iterm]]
    }
  }
}
foreach inst $dead_buffers {
  odb::dbInst_destroy $inst
}
foreach net $dead_nets {
  odb::dbNet_destroy $net
}

set leaf_inputs {}
set index 0
foreach group [split_by_location $enable_pins [expr {int(ceil([llength $enable_pins] / 24.0))}]] {
  lappend leaf_inputs [input_item [add_buffer scan_enable_leaf_$index BUFx4_ASAP7_75t_L $group]]
  incr index
}
set index 0
foreach group [split_by_location $leaf_inputs [expr {int(ceil([llength $leaf_inputs] / 16.0))}]] {
  set branch [add_buffer scan_enable_branch_$index BUFx8_ASAP7_75t_L $group]
  [$branch findITerm A] connect $root_net
  incr index
}
puts "scan_en: [llength $dead_buffers] buffers replaced by $index branches and [llength $leaf_inputs] leaves\
  for [llength $enable_pins] pins"
