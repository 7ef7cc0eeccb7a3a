# One level's hand-off SDC at one mode and corner, read alone, against sign-off's port slacks
#
# usage: LEVEL=xtc_lane|xtc_top MODE=func|shift CORNER=SS|TT|FF HANDOFF=folder LANE_VIEWS=folder
#        SIGNOFF_TIMING=folder WORK=folder sta -exit -no_init scripts/signoff/handoff_sdc.tcl
# (scripts/signoff/handoff_sdc.sh runs every level, mode and corner that sign-off timed)

set limit_ps 1.0

proc stop {message} {
  puts "handoff_sdc $::env(LEVEL) $::env(MODE) $::env(CORNER): $message FAIL"
  exit 1
}

foreach name {LEVEL MODE CORNER HANDOFF LANE_VIEWS SIGNOFF_TIMING WORK} {
  if {![info exists ::env($name)]} {
    puts "handoff_sdc: set $name"
    exit 2
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set signoff_table $::env(SIGNOFF_TIMING)/sta.tsv

# The folder holds one SDC for each mode and corner, or else one for each mode.
set sdc $handoff/$level.$mode.$corner.sdc
if {![file exists $sdc]} {
  set sdc $handoff/$level.$mode.sdc
}
set inputs [list $sdc $handoff/$level.v $handoff/$level.spef $signoff_table]
if {$level eq "xtc_top"} {
  lappend inputs $::env(LANE_VIEWS)/xtc_lane_$corner.lib
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# plain SDC
# Every command, and every command substituted inside one, must be an SDC command or one of
# the three Tcl commands that SDC allows. A helper, a procedure or a loop over the netlist is
# something the chip's STA would have to run, and it has none of them.
set allowed {
  all_clocks all_inputs all_outputs all_registers current_design current_instance get_cells
  get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group set_hierarchy_separator set_units sdc_version
  expr list set
}
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set foreign {}
set command ""
set number 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    set first $number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set words [regexp -all -inline {\[\s*[A-Za-z_][\w:]*} $command]
  set words [lmap word $words { string trimleft $word {[ } }]
  if {[catch {lindex $command 0} head]} {
    set head [lindex [split [string trim $command]] 0]
  }
  foreach word [linsert $words 0 $head] {
    if {$word ni $allowed} {
      dict lappend foreign $word $first
    }
  }
  if {[string first "\{*\}" $command] >= 0} {
    dict lappend foreign "{*}" $first
  }
  set command ""
}
if {$command ne ""} {
  stop "$sdc ends inside a command (line $first)"
}
if {[dict size $foreign]} {
  set found {}
  dict for {word where} $foreign {
    set where [lsort -integer -unique $where]
    lappend found "$word ([expr {[llength $where] > 1 ? "lines" : "line"}] [join $where {, }])"
  }
  stop "$sdc is not plain SDC: [join $found {, }]"
}

# libraries, netlist and parasitics
suppress_msg 1212 1010
if {[catch {
  source flow/kit_liberty.tcl
  read_kit_liberty $corner $::env(WORK)/liberty
  if {$level eq "xtc_top"} {
    read_liberty $::env(LANE_VIEWS)/xtc_lane_$corner.lib
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
  }
  read_verilog $handoff/$level.v
  link_design $level
} message]} {
  stop "the netlist did not read: $message"
}
set unmapped 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unmapped
  }
}
if {$unmapped} {
  stop "$unmapped instances of the netlist have no Liberty"
}

if {[catch {read_spef $handoff/$level.spef} message]} {
  stop "the SPEF did not read: $message"
}
# Drivers whose net reaches no other pin (dummy clock loads, spare ties) need no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set heads [lsearch -all -regexp $annotation {^Found \d+ (partially )?unannotated drivers}]
if {[llength $heads] != 2} {
  stop "cannot read report_parasitic_annotation"
}
set bare 0
foreach line [lrange $annotation [lindex $heads 0]+1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    stop "cannot find the driver $name of report_parasitic_annotation"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr bare
  }
}
if {$bare} {
  stop "$bare drivers of loaded nets have no or partial parasitics"
}

# constraints, read once
# A warning fails too, since each one is a name that matches nothing or a value not taken.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
if {$status} {
  stop "$sdc did not read: $message"
}
set warnings [regexp -all -inline -line {^.*Warning.*$} $said]
if {[llength $warnings]} {
  stop "[llength $warnings] warnings while $sdc was read, the first: [lindex $warnings 0]"
}

# checks that sign-off enables
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# slack of every endpoint, ps, with the start of its worst path
set own {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    dict set own [list $side [get_full_name [$end pin]]] \
      [list [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] [[$end pin] is_top_level_port]]
  }
}
if {![dict size $own]} {
  stop "no endpoint is timed"
}

# sign-off's endpoints at this mode and corner
# Rows: slack SIDE ROLE PORT SLACK_NS ENDPOINT STARTPOINT
set signoff {}
set handle [open $signoff_table]
set complete 0
while {[gets $handle row] >= 0} {
  set fields [split $row \t]
  switch [lindex $fields 0] {
    slack {
      lassign $fields - side role port slack endpoint start
      if {[llength $fields] != 7 || $side ni {max min} || $port ni {0 1} || ![string is double -strict $slack]} {
        close $handle
        stop "cannot read the row '$row' of $signoff_table"
      }
      dict set signoff [list $side $endpoint] [list [expr {$slack * 1e3}] $start $port]
    }
    end {
      set complete 1
    }
  }
}
close $handle
if {!$complete || ![dict size $signoff]} {
  stop "$signoff_table is cut short or holds no slack"
}

# port endpoints: a port itself, or the end of a path whose worst start is a port
proc port_row {row} {
  lassign $row slack start port
  expr {$port || [string first / $start] < 0}
}
set keys {}
foreach table [list $signoff $own] {
  dict for {key row} $table {
    if {[port_row $row]} {
      dict set keys $key 1
    }
  }
}
if {![dict size $keys]} {
  stop "sign-off gives no port slack"
}

set misses {}
set largest 0.0
set worst {}
foreach key [dict keys $keys] {
  lassign $key side endpoint
  if {![dict exists $own $key] || ![dict exists $signoff $key]} {
    lappend misses "$endpoint ($side) is timed on one side only"
    continue
  }
  set mine [lindex [dict get $own $key] 0]
  set theirs [lindex [dict get $signoff $key] 0]
  set difference [expr {abs($mine - $theirs)}]
  set largest [expr {max($largest, $difference)}]
  if {$difference > $limit_ps} {
    lappend misses [format "%s (%s) %+.3f ps, sign-off %+.3f ps" $endpoint $side $mine $theirs]
  }
  if {![dict exists $worst $side] || $mine < [lindex [dict get $worst $side] 0]} {
    dict set worst $side [list $mine $theirs]
  }
}
foreach miss [lrange $misses 0 4] {
  puts "handoff_sdc $level $mode $corner: $miss"
}

foreach side {max min} {
  if {![dict exists $worst $side]} {
    stop "no port endpoint on the $side side"
  }
}
set summary [format "%d port endpoints, setup %+.3f ps (sign-off %+.3f), hold %+.3f ps (sign-off %+.3f), largest difference %.3f ps, limit %.0f ps" \
  [dict size $keys] {*}[dict get $worst max] {*}[dict get $worst min] $largest $limit_ps]
if {[llength $misses]} {
  stop "$summary, [llength $misses] misses"
}
puts "handoff_sdc $level $mode $corner: $summary pass"
exit 0
