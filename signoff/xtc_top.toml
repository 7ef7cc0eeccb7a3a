# xtc_top as implemented by the flow in flow/xtc_top
include = "signoff/xtc_top.limits.toml"
design = "designs/xtc_top.json"
patience = 4

# The lane's views come from its own flow. Until they exist, -D lane_views=build/xtc_top/lane_placeholder
# points at the stand-in of the planned outline, and figures that rest on it are estimates.
[vars]
lane_views = "build/xtc_lane/views"

[files]
synth = "build/xtc_top/results/1_2_yosys.v"
odb = "build/xtc_top/results/6_final.odb"
gds = "build/xtc_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top.shift.sdc"]

[[macro]]
name = "xtc_lane"
lef = "$lane_views/xtc_lane.lef"
gds = "build/xtc_lane/results/asap7/xtc_lane/base/6_final.gds"
lib = { slow = "$lane_views/xtc_lane_SS.lib", typical = "$lane_views/xtc_lane_TT.lib", fast = "$lane_views/xtc_lane_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# scan ports carry no data in func mode and are timed on core_clk with 100 ps outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# in shift mode every port gets 2 ns of the 10 ns scan cycle outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan enable joins the flops in synthesis, the chains are stitched in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "synthesis swaps every flop for its scan twin with SE on scan_en, and the flow stitches SI from scan_in to scan_out by location"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset, synchronized into core_clk by two flops in reset_control"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift every flop takes its scan input, so the reset reaches no flop through its data path"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, set before a mode starts and held for its length"
