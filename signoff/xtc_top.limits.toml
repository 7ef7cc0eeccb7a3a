# xtc_top: eight lanes, the spine with 16 SRAMs, command and result links
kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 0.9412

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fclk*"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# command link, sequencer far
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
load_ff = 10.0

# result link, feedback controller adjacent
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# converter interface, center-aligned DDR at the lane pins
[[timing.port]]
name = "conv*_data*"
modes = ["func"]
input_ns = [0.7, 1.3]
both_edges = true
against = "pin"

[[timing.port]]
name = "conv*_frame"
modes = ["func"]
input_ns = [0.7, 1.3]
both_edges = true
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.2

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.0

# one vector per lane every 34 core cycles
[[goal]]
figure = "bench_vector_cycles"
max = 34

# last sample at the lane pins to its decisions at the result port, no contention
[[goal]]
figure = "bench_max_shot_latency_cycles"
max = 24
