# xtc_lane as implemented by the flow in flow/xtc_lane
include = "signoff/xtc_lane.limits.toml"
design = "designs/xtc_lane.json"

[files]
synth = "build/xtc_lane/results/asap7/xtc_lane/base/1_2_yosys.v"
odb = "build/xtc_lane/results/asap7/xtc_lane/base/6_final.odb"
gds = "build/xtc_lane/results/asap7/xtc_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_lane.shift.sdc"]

# spine buses, registered on both sides, budgets from the mean clock arrival
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "grad_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.5]

# in shift mode every port is held to half a scan cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan enable joins the flops in synthesis, the chain is stitched in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "synthesis"
reason = "synthesis swaps every flop for its scan twin with SE on scan_en, and the flow stitches SI from scan_in to scan_out by location"

# the spine's SRAMs, which the lane's bench simulates around it
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
