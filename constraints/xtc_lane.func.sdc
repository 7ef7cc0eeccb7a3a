# xtc_lane, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
set core_period 941.2
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# converter clock, both edges
create_clock -name fclk -period 4000 [get_ports conv_fclk]
set_clock_uncertainty -setup 80 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# test controls
# Hold the test clock mux on conv_fclk and every scan flop on its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
# The timing views are written without a driving cell, because the top
# drives these pins with its own cells (see views.tcl).
if {![info exists ::xtc_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# converter interface
# Center-aligned DDR: each bit is valid from 700 ps before to 700 ps after
# the edge that samples it, so it changes between 700 and 1300 ps after the
# opposite edge. Timed at the pin, on both edges.
set converter_inputs [get_ports {conv_data[*] conv_frame}]
set_input_delay -clock fclk -max 1300 $converter_inputs
set_input_delay -clock fclk -min 700 $converter_inputs
set_input_delay -clock fclk -clock_fall -max 1300 -add_delay $converter_inputs
set_input_delay -clock fclk -clock_fall -min 700 -add_delay $converter_inputs

# spine interface
# Both sides register their outputs. The spine's flop and the wire across the
# channel take 300 ps of each input cycle, and the spine's input logic takes
# 500 ps of each output cycle.
set spine_inputs [get_ports {rst_n scan_in ref_valid ref_data[*] upd_*}]
set spine_outputs [get_ports {scan_out ref_req ref_index[*] grad_* dec_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# clock domain crossings
# Every synchronizer first stage and the core-side word register of the
# elastic buffer take data from the other clock. Each such path is bounded to
# one core period regardless of clock latency, which also keeps the Gray
# pointer bits within a cycle of each other, and its hold check is dropped
# because the two clocks have no phase relation. The exceptions end on the D
# pins and start from the other clock only, so the scan input of the same
# register and its own synchronous reset keep their normal checks.
#
# The scan chain passes between the two clocks twice. The scan flops keep a
# setup check on SI whatever scan_en is, so the two scan inputs where the
# chain changes clock are timed in this mode and are bounded the same way,
# again from the other clock only. In shift mode both ends run on scan_clk.
set crossing_names {*stage_first* *u_elastic_buffer.read_data*}
set converter_names {}
foreach cell [all_registers -clock fclk -cells] {
  dict set converter_names [get_full_name $cell] 1
}

# instance and pin of a flat pin name, the instance empty for a port
proc split_pin {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return [list {} $name]
  }
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

# Register names hold brackets, which get_pins reads as a pattern, so the
# pins are picked from the cell.
proc register_pin {cell wanted} {
  foreach pin [get_pins -of_objects $cell] {
    if {[lindex [split_pin $pin] 1] eq $wanted} {
      return $pin
    }
  }
  return {}
}

# crossing endpoints by the clock that captures them
set crossing_endpoints(fclk) {}
set crossing_endpoints(core_clk) {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach pattern $crossing_names {
    if {[string match $pattern $name]} {
      set capture [expr {[dict exists $converter_names $name] ? "fclk" : "core_clk"}]
      lappend crossing_endpoints($capture) [register_pin $cell D]
      break
    }
  }
}

# scan junctions
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set scan_input [register_pin $cell SI]
  if {$scan_input eq {}} {
    continue
  }
  set own_side [dict exists $converter_names $name]
  foreach start [get_fanin -to $scan_input -startpoints_only -flat] {
    if {[dict exists $converter_names [lindex [split_pin $start] 0]] != $own_side} {
      lappend crossing_endpoints([expr {$own_side ? "fclk" : "core_clk"}]) $scan_input
      break
    }
  }
}

foreach {launch capture} {fclk core_clk core_clk fclk} {
  # crossing bound, one core period
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $launch] -to $crossing_endpoints($capture)
  # no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks $launch] -to $crossing_endpoints($capture)
}
