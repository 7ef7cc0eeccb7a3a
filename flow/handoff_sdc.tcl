# Hand-off SDC of one level, mode and corner: its constraints read on the built database, written back as plain SDC

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_SDC)
set constraints constraints/$level.$mode.sdc
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries and parasitics
# One corner a session, as sign-off times them, so that the register nearest the mean clock
# arrival is the one that sign-off picks at this corner.
source $platform/liberty_suppressions.tcl
source flow/kit_liberty.tcl
read_kit_liberty $corner $::env(HANDOFF_WORK)/liberty
if {$level eq "xtc_top"} {
  read_liberty $::env(LANE_VIEWS)/xtc_lane_$corner.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $database
read_spef [file rootname $database].spef

# recorded commands
# Every SDC command that the constraints call is recorded with its line and its arguments as
# evaluated, and then run. A call from inside a procedure has no line of the file to stand
# on, so it stops the generator.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_driving_cell set_drive set_input_transition set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_ideal_network
  set_ideal_latency set_ideal_transition set_operating_conditions set_units group_path
  set_clock_gating_check set_min_pulse_width set_max_time_borrow set_data_check
}

set handle [open $constraints]
set source_text [read $handle]
close $handle
set source_lines [split $source_text \n]

# An SDC command missing from the list above would be run but not written.
foreach line $source_lines {
  if {[string match "#*" [string trim $line]]} {
    continue
  }
  foreach {- word} [regexp -all -inline {(?:^|[\s\[;\{])((?:set|create|remove|reset|unset)_\w+)} $line] {
    if {$word ni $sdc_commands} {
      error "$constraints calls $word, which flow/handoff_sdc.tcl does not record"
    }
  }
}

set constraints_file [file normalize $constraints]
set calls {}
proc record_sdc_call {command args} {
  set frame [info frame -1]
  if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::constraints_file} {
    error "$command is called from outside the lines of $::constraints_file"
  }
  lappend ::calls [list [dict get $frame line] $command $args]
  tailcall ::sta::$command {*}$args
}
foreach command $sdc_commands {
  if {[info commands ::$command] ne ""} {
    rename ::$command {}
    interp alias {} ::$command {} ::record_sdc_call $command
  }
}

set ::clock_tree_built 1
source $constraints_file
if {![llength $calls]} {
  error "no SDC command recorded from $constraints"
}

# rendering of evaluated arguments
proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc braced {names} {
  foreach name $names {
    if {[string match {*[\{\}\\ ]*} $name]} {
      error "name $name can't be written in braces"
    }
  }
  if {[llength $names] <= 4} {
    return "{[join $names]}"
  }
  return "{\n  [join $names "\n  "]\n}"
}

# Ports are written by bus where every bit of the bus is in the list.
proc port_names {ports} {
  set all_bits {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend all_bits $bus $name
    }
  }
  set chosen {}
  set buses {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      lappend chosen $name
    }
  }
  dict for {bus names} $buses {
    if {[lsort -unique $names] eq [lsort [dict get $all_bits $bus]]} {
      lappend chosen "$bus\[*\]"
    } else {
      lappend chosen {*}[lsort -dictionary -unique $names]
    }
  }
  return [lsort -dictionary $chosen]
}

proc same_objects {first second} {
  expr {[lsort -unique $first] eq [lsort -unique $second]}
}

proc render_objects {objects} {
  set type [object_type [lindex $objects 0]]
  switch $type {
    Port {
      if {[same_objects $objects [all_inputs]]} {
        set text {[all_inputs]}
      } elseif {[same_objects $objects [all_outputs]]} {
        set text {[all_outputs]}
      } else {
        set text "\[get_ports [braced [port_names $objects]]\]"
      }
    }
    Pin {
      if {[same_objects $objects [all_registers -clock_pins]]} {
        set text {[all_registers -clock_pins]}
      } else {
        set text "\[get_pins [braced [lsort -dictionary -unique [lmap pin $objects { get_full_name $pin }]]]\]"
      }
    }
    Clock {
      set text "\[get_clocks [braced [lsort -dictionary -unique [lmap clock $objects { get_name $clock }]]]\]"
    }
    LibertyCell {
      set text "\[get_lib_cells [braced [lsort -unique [lmap cell $objects { string cat */ [get_name $cell] }]]]\]"
    }
    Instance {
      set text "\[get_cells [braced [lsort -dictionary -unique [lmap cell $objects { get_full_name $cell }]]]\]"
    }
    Net {
      set text "\[get_nets [braced [lsort -dictionary -unique [lmap net $objects { get_full_name $net }]]]\]"
    }
    default {
      error "no rendering for objects of type $type"
    }
  }
  # The text must find exactly the objects that the constraints named.
  if {![same_objects [uplevel #0 [string range $text 1 end-1]] $objects]} {
    error "$text does not find the objects that the constraints named"
  }
  return $text
}

proc render_argument {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return [list $word]
  }
  set types [lsort -unique [lmap item $word { object_type $item }]]
  if {$types eq {{}}} {
    return [list $word]
  }
  if {[llength $types] > 1 || "" in $types} {
    error "an argument mixes objects of several types: $types"
  }
  return [render_objects $word]
}

# source lines and their comments
# A comment is carried over unless it belongs to a procedure (the lines above it or inside
# it), or is a one-line label above code that calls no SDC command.
set called {}
foreach call $calls {
  dict set called [lindex $call 0] 1
}
set line_count [llength $source_lines]
set kept {}
set paragraph {}
set paragraph_number 0
set items {}
set number 1
while {$number <= $line_count} {
  set trimmed [string trim [lindex $source_lines $number-1]]
  dict set paragraph $number $paragraph_number
  if {$trimmed eq ""} {
    incr paragraph_number
  } elseif {[string index $trimmed 0] eq "#"} {
    lappend items [list comment $number]
  } else {
    set first $number
    set command [lindex $source_lines $number-1]
    while {![info complete "$command\n"] && $number < $line_count} {
      incr number
      append command \n [lindex $source_lines $number-1]
      dict set paragraph $number $paragraph_number
    }
    set word [lindex [split $trimmed] 0]
    set records 0
    for {set inner $first} {$inner <= $number} {incr inner} {
      if {[dict exists $called $inner]} {
        set records 1
      }
      if {$word ne "proc" && $inner > $first && [string match "#*" [string trim [lindex $source_lines $inner-1]]]} {
        dict set kept $inner [string trim [lindex $source_lines $inner-1]]
      }
    }
    lappend items [list command $first $word $records]
  }
  incr number
}

# runs of comment lines and the commands that follow each in its paragraph
set index 0
while {$index < [llength $items]} {
  if {[lindex $items $index 0] ne "comment"} {
    incr index
    continue
  }
  set run {}
  set run_paragraph [dict get $paragraph [lindex $items $index 1]]
  while {$index < [llength $items] && [lindex $items $index 0] eq "comment"
         && [dict get $paragraph [lindex $items $index 1]] == $run_paragraph} {
    lappend run [lindex $items $index 1]
    incr index
  }
  set words {}
  set records 0
  for {set next $index} {$next < [llength $items]} {incr next} {
    lassign [lindex $items $next] kind line word calls_here
    if {$kind ne "command" || [dict get $paragraph $line] != $run_paragraph} {
      break
    }
    lappend words $word
    set records [expr {$records || $calls_here}]
  }
  if {[lindex $words 0] eq "proc" || ([llength $run] == 1 && [llength $words] && !$records)} {
    continue
  }
  foreach line $run {
    if {$line > 1} {
      dict set kept $line [string trim [lindex $source_lines $line-1]]
    }
  }
}

# port budgets
# at_mean_arrival gave the register whose clock arrival, midway between early and late, lies
# nearest the mean over the block's registers. The delays that count from it get its late
# arrival for -max and its early one for -min, as the timer takes a reference pin, so that
# they count from the clock's edge at its port instead.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  lassign [::clock_arrival::measure $clock] - pins means
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  foreach side {min max} {
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock} {
        dict set arrival $side [sta::time_sta_ui $time]
      }
    }
  }
  if {[dict size $arrival] != 2 || [dict size $means] != 1} {
    error "no early and late arrival of $clock at [get_full_name $pin]"
  }
  dict set references $pin [list $clock [sta::time_sta_ui [lindex $means 1]] $arrival]
  puts [format "reference %s %s: %s, early %.3f ps, late %.3f ps, mean of the registers %.3f ps" \
    $clock $corner [get_full_name $pin] [dict get $arrival min] [dict get $arrival max] [sta::time_sta_ui [lindex $means 1]]]
}

# Input delays grow by the arrival and output delays shrink by it.
proc fold_reference {command arguments} {
  set words {}
  set values {}
  set reference {}
  set side {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -- $word {
      -reference_pin { set reference [lindex $arguments [incr at]] }
      -clock { lappend words $word [lindex $arguments [incr at]] }
      -max - -min { lappend words $word; lappend side [string range $word 1 end] }
      -rise - -fall - -clock_fall - -add_delay { lappend words $word }
      default {
        if {[string index $word 0] eq "-"} {
          error "$command $word is not expected with -reference_pin"
        }
        lappend values $word
      }
    }
  }
  if {[llength $side] != 1 || [llength $values] != 2} {
    error "$command with -reference_pin needs one of -max and -min, a delay and its ports"
  }
  lassign [dict get $::references $reference] clock mean arrival
  set shift [dict get $arrival $side]
  if {$command eq "set_output_delay"} {
    set shift [expr {-$shift}]
  }
  lappend words [format %.3f [expr {[lindex $values 0] + $shift}]] [lindex $values 1]
  return $words
}

# hand-off SDC
set text {}
lappend text "[lindex $source_lines 0] at $corner"
lappend text "# Generated by flow/handoff_sdc.tcl from $constraints, as read on"
lappend text "# [string map [list [pwd]/ {}] $database] with its SPEF. Do not edit."
lappend text "# Plain SDC: every object is named, and no other file or procedure is needed."
lappend text "# The clocks are propagated, since the tree is built."
lappend text ""
lappend text "set_units -time ps -capacitance fF"
lappend text "set_operating_conditions -analysis_type on_chip_variation"
dict for {pin reference} $references {
  lassign $reference clock mean arrival
  set early [format %.3f [dict get $arrival min]]
  set late [format %.3f [dict get $arrival max]]
  lappend text ""
  lappend text "# port budgets on $clock"
  lappend text "# They count from $clock's mean arrival at the block's registers at $corner, [format %.1f $mean] ps,"
  lappend text "# which is folded into each delay against the clock's edge at its port: the late arrival"
  lappend text "# into every -max and the early one into every -min, added to an input delay and taken from"
  lappend text "# an output delay. Both are those of the register nearest the mean,"
  lappend text "# [get_full_name $pin]: early $early ps, late $late ps."
  foreach call $calls {
    lassign $call - command arguments
    set at [lsearch -exact $arguments -max]
    if {$command eq "set_input_delay" && $at >= 0 && [lsearch -exact $arguments $pin] >= 0} {
      set budget [lindex $arguments $at+1]
      lappend text "# An input budget of $budget ps thus reads -max [format %.3f [expr {$budget + $late}]]."
      break
    }
  }
}

set pointer 1
set last_paragraph -1
proc emit_line {number line} {
  global text last_paragraph paragraph
  set current [dict get $paragraph $number]
  if {$current != $last_paragraph} {
    lappend text ""
  }
  lappend text $line
  set last_paragraph $current
}
foreach call $calls {
  lassign $call number command arguments
  if {$number > $pointer} {
    for {set line [expr {$pointer + 1}]} {$line < $number} {incr line} {
      if {[dict exists $kept $line]} {
        emit_line $line [dict get $kept $line]
      }
    }
    set pointer $number
  }
  if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments} {
    set arguments [fold_reference $command $arguments]
  }
  set words [list $command]
  foreach argument $arguments {
    lappend words [render_argument $argument]
  }
  emit_line $number [join $words]
  if {$command eq "create_clock"} {
    set at [lsearch -exact $arguments -name]
    if {$at < 0} {
      error "create_clock on line $number has no -name"
    }
    set name [lindex $arguments $at+1]
    emit_line $number "set_propagated_clock \[get_clocks {$name}\]"
  }
}

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $text \n]
close $handle
puts "handoff_sdc: wrote $output, [llength $calls] commands from $constraints"
