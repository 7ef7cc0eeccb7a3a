# Top ECO on the routed database: clock balance, hold and setup repair on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_results $::env(TOP_ECO_RESULTS)
file mkdir $eco_results
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/xtc_top/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/xtc_top/upper_layers.tcl

# The same rules extract the layout for both corners, and each corner reads the file for
# itself: read once, the fast corner kept the slow one's wire delays in places.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $name
  foreach corner {slow fast} {
    read_spef -corner $corner $name
  }
}

proc slack_report {label} {
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      puts "$label, $check at the $corner corner:"
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
    }
  }
}

extract $eco_results/eco_before.spef
slack_report "before the ECO"
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes fast > $eco_results/eco_before_hold_fast.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes slow > $eco_results/eco_before_hold_slow.txt

# snapshot of the layout without its fillers, for the nets that the router must take again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc snapshot {} {
  global block pins_before instances_before locations_before
  remove_fillers
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  set instances_before [llength [$block getInsts]]
  set locations_before [dict create]
  foreach inst [$block getInsts] {
    dict set locations_before [$inst getName] [$inst getLocation]
  }
}

proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# repair
# Hold is repaired with ECO_HOLD_MARGIN to spare, which covers the difference between this
# extraction and sign-off's and the few ps by which flat timing reads hold inside the lanes
# worse than their timing views do.
proc repair {} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10 -verbose
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}

# route
# The new buffers stand by the pins they repair, where the hold buffers of the flow already
# crowd the SRAM inputs, so legalization moves some of the cells around them too. Every net
# whose pins changed, or that reaches a cell that moved, gets a new guide from incremental
# global routing. Every signal wire is then removed, and the database is written as the
# global route result of the stage's own results folder. The flow's route step routes it in
# a session of its own, as it routes the top in the flow. Routed inside this session, after
# the edits, the router counted no violations but left shorts to the M2 rails and thousands
# of spacing and minimum-area errors that a fresh check of the database finds (top record 25).
proc prepare_route {} {
  global block pins_before instances_before locations_before eco_results
  detailed_placement
  set touched [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations_before $name]} continue
    if {[dict get $locations_before $name] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - $instances_before}] cells added, $moved moved, [dict size $touched] nets to route"
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The pin access points of the flow's routing belong to the old placement.
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  global_connect
  write_db $eco_results/5_1_grt.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/5_1_grt.sdc
}

# first round: clock balance, then repair on the extracted layout
snapshot
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# The clock balance runs where CLOCK_BALANCE is 1.
if {$::env(CLOCK_BALANCE)} {
  source $::env(PROJECT_ROOT)/flow/xtc_top/clock_balance.tcl
} else {
  puts "ECO: clock balance off"
  set ::clock_balance_pads 0
  set ::clock_balance_mixed_leaves {}
}

# A buffer that also drives other clock buffers keeps its net, which now reaches the first
# delay cell of its flops' chain instead of the flops. Until routing, that net keeps its
# extracted wires, which lead to pins it no longer has and not to the delay cell, and routing
# takes the whole net again. In top record 24 this read one such flop's clock 8.8 ps early and
# a flop on a sibling leaf's 6.8 ps late, so the repair saw hold at FF as +15.4 ps where the
# routed layout gave -0.4 ps. Every flop below such a buffer is repaired with
# ECO_MIXED_HOLD_EXTRA more hold uncertainty, which is taken off again before routing.
set sdc_text [read [set sdc_file [open $::env(RESULTS_DIR)/6_final.sdc]]]
close $sdc_file
if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \{?core_clk\}?$} $sdc_text -> hold_uncertainty]} {
  error "ECO: no hold uncertainty of core_clk in 6_final.sdc"
}
set mixed_pins {}
set visited [dict create]
set frontier {}
foreach name $::clock_balance_mixed_leaves {
  lappend frontier [[$block findInst $name] findITerm Y]
}
while {[llength $frontier]} {
  set output [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set net [$output getNet]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DLL)} $master]} {
      lappend mixed_pins [$iterm getName]
    } elseif {[string match BUF* $master]} {
      lappend frontier [$inst findITerm Y]
    }
  }
}
set mixed_extra $::env(ECO_MIXED_HOLD_EXTRA)
foreach name $mixed_pins {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $mixed_extra}] [get_pins $name]
}
puts [format "ECO: %d flops below %d buffers that got a chain for their own flops repaired with %.1f ps more hold uncertainty" \
  [llength $mixed_pins] [llength $::clock_balance_mixed_leaves] $mixed_extra]

# A port's hold budget counts from the register nearest the mean clock arrival, and this
# stage's routing moves that register's clock along with the capturing flop's. In top record
# 37 the command ports' paths, repaired to +8.0 ps here, read -3.4 ps at sign-off. The flops
# that capture from the data input ports are repaired with ECO_PORT_HOLD_EXTRA more hold
# uncertainty, taken off again before routing, or with the larger of the two extras.
set port_extra $::env(ECO_PORT_HOLD_EXTRA)
set port_pins {}
set frontier {}
foreach port [$block getBTerms] {
  if {[regexp {^(cmd_valid|cmd_data\[\d+\]|res_ready)$} [$port getName]]} { lappend frontier [list [$port getNet] 0] }
}
set visited [dict create]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net depth
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [dict exists $visited [$net getName]] || $depth > 8} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      set clock_pin "[$inst getName]/CLK"
      if {$clock_pin ni $port_pins} { lappend port_pins $clock_pin }
    } elseif {![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend frontier [list [$output getNet] [expr {$depth + 1}]] }
      }
    }
  }
}
foreach name $port_pins {
  set extra [expr {$name in $mixed_pins ? max($mixed_extra, $port_extra) : $port_extra}]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] [get_pins $name]
}
puts [format "ECO: %d flops that capture from the data input ports repaired with %.1f ps more hold uncertainty" \
  [llength $port_pins] $port_extra]

# The repair must not put its cells on the nets of those ports themselves. The wires that
# a new cell drives are not extracted until routing, and the resizer sees them with no
# load, so a delay cell between a port and its input buffer looks cheap. In top record 39
# such cells (HB4xp67) drove 13 um of routed wire to the input buffers by the ports, with
# 14.7 fF and 210 ps of slew, and cmd_data into the decoder missed setup by 32.9 ps after
# the stage's routing. Kept off the port nets, the delay goes after the input buffer.
set port_nets {}
foreach port [$block getBTerms] {
  if {[regexp {^(cmd_valid|cmd_data\[\d+\]|res_ready)$} [$port getName]]} { lappend port_nets [[$port getNet] getName] }
}
set_dont_touch [get_nets $port_nets]
puts "ECO: [llength $port_nets] data input port nets kept free of repair cells"

# Any change costs a detailed route of the whole top, so the database goes on unchanged
# where the extracted layout meets setup and hold and the clock needs no delay cells.
lassign [worst_slacks] worst_setup worst_hold
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps on the extracted layout" $worst_setup $worst_hold]
if {$worst_setup >= 0 && $worst_hold >= 0 && $::clock_balance_pads == 0} {
  puts "ECO: nothing to repair, the routed database goes on unchanged"
  file copy -force $::env(RESULTS_DIR)/6_final.odb $eco_results/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
  exit
}
repair
unset_dont_touch [get_nets $port_nets]

# Endpoints that the repair leaves below the margin get delay cells by hand, one at a time in
# front of the pin, while the pin keeps setup to spare. In the release build of commit c5d8d42
# the repair inserted nothing on cmd_data[40] into the decoder's beat_data[40] (RSZ-0064)
# though the path had 188 ps of setup, and hold at FF read +0.4 ps after the stage's routing
# (top record 41).
# The cells stand at the pin and drive only it, so their missing wires cost little.
set delay_master [[ord::get_db] findMaster $::env(ECO_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "ECO: no master $::env(ECO_DELAY_CELL)"
}
set units [$block getDbUnitsPerMicron]
set delay_cells 0
set delay_endpoints 0
# The endpoints are named first, since the paths die with the first edit.
set left_pins [lmap path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                                -slack_max $::env(ECO_HOLD_MARGIN)] {get_full_name [get_property $path_end endpoint]}]
foreach name $left_pins {
  set pin [get_pins $name]
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} continue
  set inst [$db_pin getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set added 0
  while {[get_property $pin slack_min] < $::env(ECO_HOLD_MARGIN) && $added < $::env(ECO_DELAY_CELLS_MAX)
         && [get_property $pin slack_max] > $::env(ECO_DELAY_SETUP_KEEP)} {
    incr delay_cells
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
    incr added
  }
  if {$added > 0} {
    incr delay_endpoints
    puts [format "ECO: %d delay cells before %s, hold %.1f ps, setup %.1f ps" $added [get_full_name $pin] \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
}
puts "ECO: $delay_cells delay cells by hand before $delay_endpoints endpoints that the repair left below the margin"
foreach name [lsort -unique [concat $mixed_pins $port_pins]] {
  unset_clock_uncertainty -hold [get_pins $name]
}
slack_report "after the repair, before routing"
prepare_route
