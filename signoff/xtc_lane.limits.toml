# xtc_lane: one converter lane, hardened and placed eight times
kind = "block"
kit = "asap7"
cells = 52000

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

# converter interface, center-aligned DDR at the lane pins
[[timing.port]]
name = "conv_data*"
modes = ["func"]
input_ns = [0.7, 1.3]
both_edges = true
against = "pin"

[[timing.port]]
name = "conv_frame"
modes = ["func"]
input_ns = [0.7, 1.3]
both_edges = true
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.8

# lane outline at RTL freeze: 149.904 x 59.94 um, 58% utilization, aspect 2.5
[[goal]]
figure = "die_area_um2"
min = 8985.0
max = 8986.0
