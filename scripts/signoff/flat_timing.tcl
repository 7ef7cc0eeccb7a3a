# Flat timing of xtc_top with its eight lanes, one mode and one corner per session
#
# usage: MODE=func|shift CORNER=SS|FF sta -exit -no_init scripts/signoff/flat_timing.tcl
# (scripts/signoff/flat_timing.sh runs every mode and corner)

foreach name {MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: set MODE (func or shift) and CORNER (SS or FF)"
    exit 2
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# Inputs default to what signoff writes for each level. PARASITICS=none times the
# netlists without SPEF, and CLOCKS=ideal leaves the clocks ideal, for netlists from
# before the clock tree.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set top_netlist [setting TOP_NETLIST build/signoff/xtc_top/layout/final.v]
set lane_netlist [setting LANE_NETLIST build/signoff/xtc_lane/layout/final.v]
set top_spef [setting TOP_SPEF build/signoff/xtc_top/parasitics/$corner.spef]
set lane_spef [setting LANE_SPEF build/signoff/xtc_lane/parasitics/$corner.spef]
set parasitics [setting PARASITICS spef]
set clocks [setting CLOCKS propagated]
set work [setting FLAT_BUILD build/flat_timing]

set inputs [list $top_netlist $lane_netlist constraints/xtc_top.$mode.sdc]
if {$parasitics ne "none"} {
  lappend inputs $top_spef $lane_spef
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "flat_timing: missing $file"
    exit 1
  }
}

# limits, ps
set core_period 941.2
set insertion_limit 600.0
set block_skew_limit 100.0
set lane_skew_limit 80.0
set capture_spread_limit 150.0
set pointer_skew_limit 200.0
set lanes 8

# libraries
# Sign-off's own fix is repeated on a copy of each flop library: an ICG whose SE is held
# at 1 (shift mode) otherwise passes no rising edge in OpenSTA, and its flops go untimed.
suppress_msg 1212 1010
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work/liberty
foreach flavour {RVT LVT SLVT} {
  foreach {part release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$release.lib.gz
  }
  set source $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  set handle [open $source]
  set text [read $handle]
  close $handle
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $work/liberty/[file tail $source]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# netlists, the lanes by their own netlist in place of their timing view
read_verilog $lane_netlist
read_verilog $top_netlist
link_design xtc_top

set lane_instances {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_instances "g_lane\[$lane\].u_lane"
}

# parasitics
# The top's SPEF goes first. sta joins a net that crosses a lane's edge from both files only
# in this order: with the lanes read first, the top's wire to a lane pin was dropped, and
# the lanes' clock came 37.6 ps early at FF (top record 16, lane 7's core_clk, 2.3 kohm).
if {$parasitics ne "none"} {
  read_spef $top_spef
  foreach instance $lane_instances {
    read_spef -path $instance $lane_spef
  }
}

# constraints
if {$clocks ne "ideal"} {
  set ::clock_tree_built 1
}
read_sdc constraints/xtc_top.$mode.sdc
if {$clocks ne "ideal"} {
  set_propagated_clock [all_clocks]
}

# The top's constraints see each lane as its timing view, which holds the lane's crossings.
# Flat, the same bounds are set on every lane's synchronizer first stages, elastic buffer
# read register and the scan input behind its lockup latch: one core period of data path
# and no hold check, as in the lane's own functional constraints.
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

proc clock_of {cell} {
  set names {}
  foreach clock [get_property [cell_pin $cell CLK] clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

if {$mode eq "func"} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set instance [lindex $lane_instances $lane]
    set endpoints [dict create core_clk {} fclk$lane {}]
    foreach pattern {*stage_first* *u_elastic_buffer.read_data*} {
      foreach cell [get_cells -quiet $instance/$pattern] {
        foreach clock [clock_of $cell] {
          dict lappend endpoints $clock [cell_pin $cell D]
        }
      }
    }
    # The chain's hop from the converter branch to the core tree goes through the lockup
    # latch, and the lane's constraints bound the scan input behind it the same way.
    foreach latch [get_cells -quiet $instance/scan_lockup*] {
      foreach pin [get_fanout -from [cell_pin $latch Q] -endpoints_only -flat] {
        dict lappend endpoints core_clk $pin
      }
    }
    foreach {launch capture} [list fclk$lane core_clk core_clk fclk$lane] {
      set pins [dict get $endpoints $capture]
      if {![llength $pins]} {
        puts "flat_timing: no crossing endpoint from $launch to $capture in $instance"
        exit 1
      }
      set_max_delay -ignore_clock_latency $core_period -from [get_clocks $launch] -to $pins
      set_false_path -hold -from [get_clocks $launch] -to $pins
    }
  }
}

# In shift mode the lane's own constraints drop hold on the D pins between its flops,
# because every flop takes its scan input, and hold from its converter pins. Flat, the
# same is set inside every lane, and the top's converter ports stand for the lane's. The
# top's shift constraints keep a setup bound on those ports.
if {$mode eq "shift"} {
  set data_pins {}
  foreach cell [all_registers -cells] {
    if {![string match {g_lane\[*\].u_lane/*} [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend data_pins $pin
      }
    }
  }
  if {![llength $data_pins]} {
    puts "flat_timing: no lane flop found for the shift-mode exceptions"
    exit 1
  }
  set_false_path -hold -from [all_registers -clock_pins] -to $data_pins
  set_false_path -hold -from [get_ports {conv*_data[*] conv*_frame}]
}

# setup and hold
set failed 0
proc judge {ok} {
  global failed
  if {$ok} {
    return pass
  }
  set failed 1
  return FAIL
}

foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps, limit 0 %s" \
    $check $mode $corner $worst $total [judge [expr {$worst >= 0.0}]]]
}
report_checks -path_delay max -group_path_count 3 -format full -digits 1 > $work/$mode.$corner.setup.txt
report_checks -path_delay min -group_path_count 3 -format full -digits 1 > $work/$mode.$corner.hold.txt

if {$mode ne "func"} {
  exit $failed
}

# Ideal clocks leave every latency below at zero, so nothing would be measured.
if {$clocks eq "ideal"} {
  puts "flat clock, capture and pointer checks $corner: not measured with ideal clocks FAIL"
  exit 1
}

# Clock latency at a register's clock pin, ps after the edge that it takes, or empty where
# the clock doesn't reach it in this mode. Only paths tagged as clock count, because a pin
# behind a clock gate also carries the enable's data arrival. The procs come with the
# port budget file that the constraints source.
source /opt/signoff/sdc.tcl

proc clock_latency {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
    if {[lindex $key 0] eq $clock} {
      return [sta::time_sta_ui $time]
    }
  }
  return ""
}

# core_clk insertion and skew, flops alone
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set latency [clock_latency $pin core_clk max]
  if {$latency ne ""} {
    lappend arrivals [list [get_full_name $pin] $latency]
  }
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
puts [format "flat core_clk insertion %s: %.1f ps at %s (%d flops), limit %.0f %s" \
  $corner $latest $latest_pin [llength $arrivals] $insertion_limit [judge [expr {$latest <= $insertion_limit}]]]
set skew [expr {$latest - $earliest}]
puts [format "flat core_clk skew block %s: %.1f ps, limit %.0f %s" \
  $corner $skew $block_skew_limit [judge [expr {$skew <= $block_skew_limit}]]]

foreach instance $lane_instances {
  set inside {}
  foreach row $arrivals {
    if {[string first "$instance/" [lindex $row 0]] == 0} {
      lappend inside [lindex $row 1]
    }
  }
  if {![llength $inside]} {
    puts "flat_timing: no core_clk flop found in $instance"
    exit 1
  }
  set inside [lsort -real $inside]
  set skew [expr {[lindex $inside end] - [lindex $inside 0]}]
  puts [format "flat core_clk skew %s %s: %.1f ps over %d flops, limit %.0f %s" \
    $instance $corner $skew [llength $inside] $lane_skew_limit [judge [expr {$skew <= $lane_skew_limit}]]]
}

# Capture spread: data minus clock arrival at each lane's 26 capture flops, from the worst
# setup and hold path of each. Slack plus the flop's setup or hold time gives that
# difference up to the uncertainty, which is the same for all of them.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set instance [lindex $lane_instances $lane]
  set captures [get_fanout -from [get_ports "conv${lane}_data\[*\] conv${lane}_frame"] -endpoints_only -flat]
  set count 0
  foreach pin $captures {
    if {[string first "$instance/" [get_full_name $pin]] == 0} {
      incr count
    }
  }
  if {$count != 26 || [llength $captures] != 26} {
    puts "flat_timing: conv${lane} reaches [llength $captures] endpoints, $count of them in $instance, not 26"
    exit 1
  }
  set spread 0.0
  foreach side {max min} {
    set differences {}
    foreach pin $captures {
      set path [find_timing_paths -to $pin -path_delay $side]
      set slack [sta::time_sta_ui [$path slack]]
      set margin [sta::time_sta_ui [$path margin]]
      if {$side eq "max"} {
        lappend differences [expr {-$slack - $margin}]
      } else {
        lappend differences [expr {$slack + $margin}]
      }
    }
    set differences [lsort -real $differences]
    set spread [expr {max($spread, [lindex $differences end] - [lindex $differences 0])}]
  }
  puts [format "flat capture spread %s %s: %.1f ps, limit %.0f %s" \
    $instance $corner $spread $capture_spread_limit [judge [expr {$spread <= $capture_spread_limit}]]]
}

# Gray pointers: each bit from its pointer flop to the first stage of its synchronizer.
# Skew is the spread of data minus capture clock arrival over the bits, and the delay is
# the data path from the pointer flop's clock pin, which the crossing bound also holds.
proc bit_cells {instance pattern} {
  set found {}
  foreach cell [get_cells -quiet $instance/$pattern] {
    if {[regexp {\[(\d+)\][^/]*$} [get_full_name $cell] -> bit]} {
      dict set found $bit $cell
    }
  }
  return $found
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set instance [lindex $lane_instances $lane]
  foreach {pointer synchronizer launch_clock capture_clock} [list \
      write_gray u_write_pointer_sync fclk$lane core_clk read_gray u_read_pointer_sync core_clk fclk$lane] {
    set launches [bit_cells $instance "*u_elastic_buffer.$pointer\[*"]
    set captures [bit_cells $instance "*u_elastic_buffer.$synchronizer.stage_first\[*"]
    set bits [dict size $launches]
    if {$bits < 2 || [lsort [dict keys $launches]] ne [lsort [dict keys $captures]]} {
      puts "flat_timing: $instance has $bits $pointer flops and [dict size $captures] $synchronizer first stages"
      exit 1
    }
    set skew 0.0
    set delay 0.0
    foreach side {max min} {
      set arrivals {}
      dict for {bit capture} $captures {
        set data [cell_pin $capture D]
        if {$side eq "max"} {
          set data_arrival [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
          set launch [clock_latency [cell_pin [dict get $launches $bit] CLK] $launch_clock max]
          set delay [expr {max($delay, $data_arrival - $launch)}]
        } else {
          set data_arrival [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
        }
        lappend arrivals [expr {$data_arrival - [clock_latency [cell_pin $capture CLK] $capture_clock $side]}]
      }
      set arrivals [lsort -real $arrivals]
      set skew [expr {max($skew, [lindex $arrivals end] - [lindex $arrivals 0])}]
    }
    puts [format "flat pointer skew %s %s %s: %.1f ps over %d bits, limit %.0f %s" \
      $instance $pointer $corner $skew $bits $pointer_skew_limit [judge [expr {$skew <= $pointer_skew_limit}]]]
    puts [format "flat pointer delay %s %s %s: %.1f ps, limit %.1f %s" \
      $instance $pointer $corner $delay $core_period [judge [expr {$delay <= $core_period}]]]
  }
}

exit $failed
