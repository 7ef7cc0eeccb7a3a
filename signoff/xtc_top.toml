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
odb = "build/xtc_top/eco/results/6_final.odb"
gds = "build/xtc_top/eco/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top.shift.sdc"]

[[macro]]
name = "xtc_lane"
lef = "$lane_views/xtc_lane.lef"
gds = "$lane_views/xtc_lane.gds"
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
stage = "layout"
reason = "synthesis swaps every flop for its scan twin with SE on scan_en and SI tied, and after placement the flow stitches each chain from scan_in[k] into lane k on the RTL's own wire, then from the lane's scan_out through a hand-over latch and the top's flops of slice k by location to scan_out[k], with lockup latches, in place of the RTL's tie on scan_out[k]"

# Supply bumps on the M9 straps. Each rail has a bump on every other strap of its own, in
# rows 43.2 um apart, and the VSS array sits half a pitch off the VDD one. A bump's 16 um
# pad feeds its strap at five points. The rows stand 3.24 um higher than on the die without
# the converter strips, half of the 6.48 um that the strips add, so they keep their place
# against the die's centre.
[power]
sources.VDD = [["M9", 7.480, 16.840], ["M9", 7.480, 20.840], ["M9", 7.480, 24.840], ["M9", 7.480, 28.840], ["M9", 7.480, 32.840], ["M9", 50.680, 16.840], ["M9", 50.680, 20.840], ["M9", 50.680, 24.840], ["M9", 50.680, 28.840], ["M9", 50.680, 32.840], ["M9", 93.880, 16.840], ["M9", 93.880, 20.840], ["M9", 93.880, 24.840], ["M9", 93.880, 28.840], ["M9", 93.880, 32.840], ["M9", 137.080, 16.840], ["M9", 137.080, 20.840], ["M9", 137.080, 24.840], ["M9", 137.080, 28.840], ["M9", 137.080, 32.840], ["M9", 180.280, 16.840], ["M9", 180.280, 20.840], ["M9", 180.280, 24.840], ["M9", 180.280, 28.840], ["M9", 180.280, 32.840], ["M9", 223.480, 16.840], ["M9", 223.480, 20.840], ["M9", 223.480, 24.840], ["M9", 223.480, 28.840], ["M9", 223.480, 32.840], ["M9", 266.680, 16.840], ["M9", 266.680, 20.840], ["M9", 266.680, 24.840], ["M9", 266.680, 28.840], ["M9", 266.680, 32.840], ["M9", 309.880, 16.840], ["M9", 309.880, 20.840], ["M9", 309.880, 24.840], ["M9", 309.880, 28.840], ["M9", 309.880, 32.840], ["M9", 353.080, 16.840], ["M9", 353.080, 20.840], ["M9", 353.080, 24.840], ["M9", 353.080, 28.840], ["M9", 353.080, 32.840], ["M9", 396.280, 16.840], ["M9", 396.280, 20.840], ["M9", 396.280, 24.840], ["M9", 396.280, 28.840], ["M9", 396.280, 32.840], ["M9", 439.480, 16.840], ["M9", 439.480, 20.840], ["M9", 439.480, 24.840], ["M9", 439.480, 28.840], ["M9", 439.480, 32.840], ["M9", 482.680, 16.840], ["M9", 482.680, 20.840], ["M9", 482.680, 24.840], ["M9", 482.680, 28.840], ["M9", 482.680, 32.840], ["M9", 525.880, 16.840], ["M9", 525.880, 20.840], ["M9", 525.880, 24.840], ["M9", 525.880, 28.840], ["M9", 525.880, 32.840], ["M9", 569.080, 16.840], ["M9", 569.080, 20.840], ["M9", 569.080, 24.840], ["M9", 569.080, 28.840], ["M9", 569.080, 32.840], ["M9", 612.280, 16.840], ["M9", 612.280, 20.840], ["M9", 612.280, 24.840], ["M9", 612.280, 28.840], ["M9", 612.280, 32.840], ["M9", 7.480, 60.040], ["M9", 7.480, 64.040], ["M9", 7.480, 68.040], ["M9", 7.480, 72.040], ["M9", 7.480, 76.040], ["M9", 50.680, 60.040], ["M9", 50.680, 64.040], ["M9", 50.680, 68.040], ["M9", 50.680, 72.040], ["M9", 50.680, 76.040], ["M9", 93.880, 60.040], ["M9", 93.880, 64.040], ["M9", 93.880, 68.040], ["M9", 93.880, 72.040], ["M9", 93.880, 76.040], ["M9", 137.080, 60.040], ["M9", 137.080, 64.040], ["M9", 137.080, 68.040], ["M9", 137.080, 72.040], ["M9", 137.080, 76.040], ["M9", 180.280, 60.040], ["M9", 180.280, 64.040], ["M9", 180.280, 68.040], ["M9", 180.280, 72.040], ["M9", 180.280, 76.040], ["M9", 223.480, 60.040], ["M9", 223.480, 64.040], ["M9", 223.480, 68.040], ["M9", 223.480, 72.040], ["M9", 223.480, 76.040], ["M9", 266.680, 60.040], ["M9", 266.680, 64.040], ["M9", 266.680, 68.040], ["M9", 266.680, 72.040], ["M9", 266.680, 76.040], ["M9", 309.880, 60.040], ["M9", 309.880, 64.040], ["M9", 309.880, 68.040], ["M9", 309.880, 72.040], ["M9", 309.880, 76.040], ["M9", 353.080, 60.040], ["M9", 353.080, 64.040], ["M9", 353.080, 68.040], ["M9", 353.080, 72.040], ["M9", 353.080, 76.040], ["M9", 396.280, 60.040], ["M9", 396.280, 64.040], ["M9", 396.280, 68.040], ["M9", 396.280, 72.040], ["M9", 396.280, 76.040], ["M9", 439.480, 60.040], ["M9", 439.480, 64.040], ["M9", 439.480, 68.040], ["M9", 439.480, 72.040], ["M9", 439.480, 76.040], ["M9", 482.680, 60.040], ["M9", 482.680, 64.040], ["M9", 482.680, 68.040], ["M9", 482.680, 72.040], ["M9", 482.680, 76.040], ["M9", 525.880, 60.040], ["M9", 525.880, 64.040], ["M9", 525.880, 68.040], ["M9", 525.880, 72.040], ["M9", 525.880, 76.040], ["M9", 569.080, 60.040], ["M9", 569.080, 64.040], ["M9", 569.080, 68.040], ["M9", 569.080, 72.040], ["M9", 569.080, 76.040], ["M9", 612.280, 60.040], ["M9", 612.280, 64.040], ["M9", 612.280, 68.040], ["M9", 612.280, 72.040], ["M9", 612.280, 76.040], ["M9", 7.480, 103.240], ["M9", 7.480, 107.240], ["M9", 7.480, 111.240], ["M9", 7.480, 115.240], ["M9", 7.480, 119.240], ["M9", 50.680, 103.240], ["M9", 50.680, 107.240], ["M9", 50.680, 111.240], ["M9", 50.680, 115.240], ["M9", 50.680, 119.240], ["M9", 93.880, 103.240], ["M9", 93.880, 107.240], ["M9", 93.880, 111.240], ["M9", 93.880, 115.240], ["M9", 93.880, 119.240], ["M9", 137.080, 103.240], ["M9", 137.080, 107.240], ["M9", 137.080, 111.240], ["M9", 137.080, 115.240], ["M9", 137.080, 119.240], ["M9", 180.280, 103.240], ["M9", 180.280, 107.240], ["M9", 180.280, 111.240], ["M9", 180.280, 115.240], ["M9", 180.280, 119.240], ["M9", 223.480, 103.240], ["M9", 223.480, 107.240], ["M9", 223.480, 111.240], ["M9", 223.480, 115.240], ["M9", 223.480, 119.240], ["M9", 266.680, 103.240], ["M9", 266.680, 107.240], ["M9", 266.680, 111.240], ["M9", 266.680, 115.240], ["M9", 266.680, 119.240], ["M9", 309.880, 103.240], ["M9", 309.880, 107.240], ["M9", 309.880, 111.240], ["M9", 309.880, 115.240], ["M9", 309.880, 119.240], ["M9", 353.080, 103.240], ["M9", 353.080, 107.240], ["M9", 353.080, 111.240], ["M9", 353.080, 115.240], ["M9", 353.080, 119.240], ["M9", 396.280, 103.240], ["M9", 396.280, 107.240], ["M9", 396.280, 111.240], ["M9", 396.280, 115.240], ["M9", 396.280, 119.240], ["M9", 439.480, 103.240], ["M9", 439.480, 107.240], ["M9", 439.480, 111.240], ["M9", 439.480, 115.240], ["M9", 439.480, 119.240], ["M9", 482.680, 103.240], ["M9", 482.680, 107.240], ["M9", 482.680, 111.240], ["M9", 482.680, 115.240], ["M9", 482.680, 119.240], ["M9", 525.880, 103.240], ["M9", 525.880, 107.240], ["M9", 525.880, 111.240], ["M9", 525.880, 115.240], ["M9", 525.880, 119.240], ["M9", 569.080, 103.240], ["M9", 569.080, 107.240], ["M9", 569.080, 111.240], ["M9", 569.080, 115.240], ["M9", 569.080, 119.240], ["M9", 612.280, 103.240], ["M9", 612.280, 107.240], ["M9", 612.280, 111.240], ["M9", 612.280, 115.240], ["M9", 612.280, 119.240], ["M9", 7.480, 146.440], ["M9", 7.480, 150.440], ["M9", 7.480, 154.440], ["M9", 7.480, 158.440], ["M9", 7.480, 162.440], ["M9", 50.680, 146.440], ["M9", 50.680, 150.440], ["M9", 50.680, 154.440], ["M9", 50.680, 158.440], ["M9", 50.680, 162.440], ["M9", 93.880, 146.440], ["M9", 93.880, 150.440], ["M9", 93.880, 154.440], ["M9", 93.880, 158.440], ["M9", 93.880, 162.440], ["M9", 137.080, 146.440], ["M9", 137.080, 150.440], ["M9", 137.080, 154.440], ["M9", 137.080, 158.440], ["M9", 137.080, 162.440], ["M9", 180.280, 146.440], ["M9", 180.280, 150.440], ["M9", 180.280, 154.440], ["M9", 180.280, 158.440], ["M9", 180.280, 162.440], ["M9", 223.480, 146.440], ["M9", 223.480, 150.440], ["M9", 223.480, 154.440], ["M9", 223.480, 158.440], ["M9", 223.480, 162.440], ["M9", 266.680, 146.440], ["M9", 266.680, 150.440], ["M9", 266.680, 154.440], ["M9", 266.680, 158.440], ["M9", 266.680, 162.440], ["M9", 309.880, 146.440], ["M9", 309.880, 150.440], ["M9", 309.880, 154.440], ["M9", 309.880, 158.440], ["M9", 309.880, 162.440], ["M9", 353.080, 146.440], ["M9", 353.080, 150.440], ["M9", 353.080, 154.440], ["M9", 353.080, 158.440], ["M9", 353.080, 162.440], ["M9", 396.280, 146.440], ["M9", 396.280, 150.440], ["M9", 396.280, 154.440], ["M9", 396.280, 158.440], ["M9", 396.280, 162.440], ["M9", 439.480, 146.440], ["M9", 439.480, 150.440], ["M9", 439.480, 154.440], ["M9", 439.480, 158.440], ["M9", 439.480, 162.440], ["M9", 482.680, 146.440], ["M9", 482.680, 150.440], ["M9", 482.680, 154.440], ["M9", 482.680, 158.440], ["M9", 482.680, 162.440], ["M9", 525.880, 146.440], ["M9", 525.880, 150.440], ["M9", 525.880, 154.440], ["M9", 525.880, 158.440], ["M9", 525.880, 162.440], ["M9", 569.080, 146.440], ["M9", 569.080, 150.440], ["M9", 569.080, 154.440], ["M9", 569.080, 158.440], ["M9", 569.080, 162.440], ["M9", 612.280, 146.440], ["M9", 612.280, 150.440], ["M9", 612.280, 154.440], ["M9", 612.280, 158.440], ["M9", 612.280, 162.440], ["M9", 7.480, 189.640], ["M9", 7.480, 193.640], ["M9", 7.480, 197.640], ["M9", 7.480, 201.640], ["M9", 7.480, 205.640], ["M9", 50.680, 189.640], ["M9", 50.680, 193.640], ["M9", 50.680, 197.640], ["M9", 50.680, 201.640], ["M9", 50.680, 205.640], ["M9", 93.880, 189.640], ["M9", 93.880, 193.640], ["M9", 93.880, 197.640], ["M9", 93.880, 201.640], ["M9", 93.880, 205.640], ["M9", 137.080, 189.640], ["M9", 137.080, 193.640], ["M9", 137.080, 197.640], ["M9", 137.080, 201.640], ["M9", 137.080, 205.640], ["M9", 180.280, 189.640], ["M9", 180.280, 193.640], ["M9", 180.280, 197.640], ["M9", 180.280, 201.640], ["M9", 180.280, 205.640], ["M9", 223.480, 189.640], ["M9", 223.480, 193.640], ["M9", 223.480, 197.640], ["M9", 223.480, 201.640], ["M9", 223.480, 205.640], ["M9", 266.680, 189.640], ["M9", 266.680, 193.640], ["M9", 266.680, 197.640], ["M9", 266.680, 201.640], ["M9", 266.680, 205.640], ["M9", 309.880, 189.640], ["M9", 309.880, 193.640], ["M9", 309.880, 197.640], ["M9", 309.880, 201.640], ["M9", 309.880, 205.640], ["M9", 353.080, 189.640], ["M9", 353.080, 193.640], ["M9", 353.080, 197.640], ["M9", 353.080, 201.640], ["M9", 353.080, 205.640], ["M9", 396.280, 189.640], ["M9", 396.280, 193.640], ["M9", 396.280, 197.640], ["M9", 396.280, 201.640], ["M9", 396.280, 205.640], ["M9", 439.480, 189.640], ["M9", 439.480, 193.640], ["M9", 439.480, 197.640], ["M9", 439.480, 201.640], ["M9", 439.480, 205.640], ["M9", 482.680, 189.640], ["M9", 482.680, 193.640], ["M9", 482.680, 197.640], ["M9", 482.680, 201.640], ["M9", 482.680, 205.640], ["M9", 525.880, 189.640], ["M9", 525.880, 193.640], ["M9", 525.880, 197.640], ["M9", 525.880, 201.640], ["M9", 525.880, 205.640], ["M9", 569.080, 189.640], ["M9", 569.080, 193.640], ["M9", 569.080, 197.640], ["M9", 569.080, 201.640], ["M9", 569.080, 205.640], ["M9", 612.280, 189.640], ["M9", 612.280, 193.640], ["M9", 612.280, 197.640], ["M9", 612.280, 201.640], ["M9", 612.280, 205.640]]
sources.VSS = [["M9", 26.680, 38.440], ["M9", 26.680, 42.440], ["M9", 26.680, 46.440], ["M9", 26.680, 50.440], ["M9", 26.680, 54.440], ["M9", 69.880, 38.440], ["M9", 69.880, 42.440], ["M9", 69.880, 46.440], ["M9", 69.880, 50.440], ["M9", 69.880, 54.440], ["M9", 113.080, 38.440], ["M9", 113.080, 42.440], ["M9", 113.080, 46.440], ["M9", 113.080, 50.440], ["M9", 113.080, 54.440], ["M9", 156.280, 38.440], ["M9", 156.280, 42.440], ["M9", 156.280, 46.440], ["M9", 156.280, 50.440], ["M9", 156.280, 54.440], ["M9", 199.480, 38.440], ["M9", 199.480, 42.440], ["M9", 199.480, 46.440], ["M9", 199.480, 50.440], ["M9", 199.480, 54.440], ["M9", 242.680, 38.440], ["M9", 242.680, 42.440], ["M9", 242.680, 46.440], ["M9", 242.680, 50.440], ["M9", 242.680, 54.440], ["M9", 285.880, 38.440], ["M9", 285.880, 42.440], ["M9", 285.880, 46.440], ["M9", 285.880, 50.440], ["M9", 285.880, 54.440], ["M9", 329.080, 38.440], ["M9", 329.080, 42.440], ["M9", 329.080, 46.440], ["M9", 329.080, 50.440], ["M9", 329.080, 54.440], ["M9", 372.280, 38.440], ["M9", 372.280, 42.440], ["M9", 372.280, 46.440], ["M9", 372.280, 50.440], ["M9", 372.280, 54.440], ["M9", 415.480, 38.440], ["M9", 415.480, 42.440], ["M9", 415.480, 46.440], ["M9", 415.480, 50.440], ["M9", 415.480, 54.440], ["M9", 458.680, 38.440], ["M9", 458.680, 42.440], ["M9", 458.680, 46.440], ["M9", 458.680, 50.440], ["M9", 458.680, 54.440], ["M9", 501.880, 38.440], ["M9", 501.880, 42.440], ["M9", 501.880, 46.440], ["M9", 501.880, 50.440], ["M9", 501.880, 54.440], ["M9", 545.080, 38.440], ["M9", 545.080, 42.440], ["M9", 545.080, 46.440], ["M9", 545.080, 50.440], ["M9", 545.080, 54.440], ["M9", 588.280, 38.440], ["M9", 588.280, 42.440], ["M9", 588.280, 46.440], ["M9", 588.280, 50.440], ["M9", 588.280, 54.440], ["M9", 26.680, 81.640], ["M9", 26.680, 85.640], ["M9", 26.680, 89.640], ["M9", 26.680, 93.640], ["M9", 26.680, 97.640], ["M9", 69.880, 81.640], ["M9", 69.880, 85.640], ["M9", 69.880, 89.640], ["M9", 69.880, 93.640], ["M9", 69.880, 97.640], ["M9", 113.080, 81.640], ["M9", 113.080, 85.640], ["M9", 113.080, 89.640], ["M9", 113.080, 93.640], ["M9", 113.080, 97.640], ["M9", 156.280, 81.640], ["M9", 156.280, 85.640], ["M9", 156.280, 89.640], ["M9", 156.280, 93.640], ["M9", 156.280, 97.640], ["M9", 199.480, 81.640], ["M9", 199.480, 85.640], ["M9", 199.480, 89.640], ["M9", 199.480, 93.640], ["M9", 199.480, 97.640], ["M9", 242.680, 81.640], ["M9", 242.680, 85.640], ["M9", 242.680, 89.640], ["M9", 242.680, 93.640], ["M9", 242.680, 97.640], ["M9", 285.880, 81.640], ["M9", 285.880, 85.640], ["M9", 285.880, 89.640], ["M9", 285.880, 93.640], ["M9", 285.880, 97.640], ["M9", 329.080, 81.640], ["M9", 329.080, 85.640], ["M9", 329.080, 89.640], ["M9", 329.080, 93.640], ["M9", 329.080, 97.640], ["M9", 372.280, 81.640], ["M9", 372.280, 85.640], ["M9", 372.280, 89.640], ["M9", 372.280, 93.640], ["M9", 372.280, 97.640], ["M9", 415.480, 81.640], ["M9", 415.480, 85.640], ["M9", 415.480, 89.640], ["M9", 415.480, 93.640], ["M9", 415.480, 97.640], ["M9", 458.680, 81.640], ["M9", 458.680, 85.640], ["M9", 458.680, 89.640], ["M9", 458.680, 93.640], ["M9", 458.680, 97.640], ["M9", 501.880, 81.640], ["M9", 501.880, 85.640], ["M9", 501.880, 89.640], ["M9", 501.880, 93.640], ["M9", 501.880, 97.640], ["M9", 545.080, 81.640], ["M9", 545.080, 85.640], ["M9", 545.080, 89.640], ["M9", 545.080, 93.640], ["M9", 545.080, 97.640], ["M9", 588.280, 81.640], ["M9", 588.280, 85.640], ["M9", 588.280, 89.640], ["M9", 588.280, 93.640], ["M9", 588.280, 97.640], ["M9", 26.680, 124.840], ["M9", 26.680, 128.840], ["M9", 26.680, 132.840], ["M9", 26.680, 136.840], ["M9", 26.680, 140.840], ["M9", 69.880, 124.840], ["M9", 69.880, 128.840], ["M9", 69.880, 132.840], ["M9", 69.880, 136.840], ["M9", 69.880, 140.840], ["M9", 113.080, 124.840], ["M9", 113.080, 128.840], ["M9", 113.080, 132.840], ["M9", 113.080, 136.840], ["M9", 113.080, 140.840], ["M9", 156.280, 124.840], ["M9", 156.280, 128.840], ["M9", 156.280, 132.840], ["M9", 156.280, 136.840], ["M9", 156.280, 140.840], ["M9", 199.480, 124.840], ["M9", 199.480, 128.840], ["M9", 199.480, 132.840], ["M9", 199.480, 136.840], ["M9", 199.480, 140.840], ["M9", 242.680, 124.840], ["M9", 242.680, 128.840], ["M9", 242.680, 132.840], ["M9", 242.680, 136.840], ["M9", 242.680, 140.840], ["M9", 285.880, 124.840], ["M9", 285.880, 128.840], ["M9", 285.880, 132.840], ["M9", 285.880, 136.840], ["M9", 285.880, 140.840], ["M9", 329.080, 124.840], ["M9", 329.080, 128.840], ["M9", 329.080, 132.840], ["M9", 329.080, 136.840], ["M9", 329.080, 140.840], ["M9", 372.280, 124.840], ["M9", 372.280, 128.840], ["M9", 372.280, 132.840], ["M9", 372.280, 136.840], ["M9", 372.280, 140.840], ["M9", 415.480, 124.840], ["M9", 415.480, 128.840], ["M9", 415.480, 132.840], ["M9", 415.480, 136.840], ["M9", 415.480, 140.840], ["M9", 458.680, 124.840], ["M9", 458.680, 128.840], ["M9", 458.680, 132.840], ["M9", 458.680, 136.840], ["M9", 458.680, 140.840], ["M9", 501.880, 124.840], ["M9", 501.880, 128.840], ["M9", 501.880, 132.840], ["M9", 501.880, 136.840], ["M9", 501.880, 140.840], ["M9", 545.080, 124.840], ["M9", 545.080, 128.840], ["M9", 545.080, 132.840], ["M9", 545.080, 136.840], ["M9", 545.080, 140.840], ["M9", 588.280, 124.840], ["M9", 588.280, 128.840], ["M9", 588.280, 132.840], ["M9", 588.280, 136.840], ["M9", 588.280, 140.840], ["M9", 26.680, 168.040], ["M9", 26.680, 172.040], ["M9", 26.680, 176.040], ["M9", 26.680, 180.040], ["M9", 26.680, 184.040], ["M9", 69.880, 168.040], ["M9", 69.880, 172.040], ["M9", 69.880, 176.040], ["M9", 69.880, 180.040], ["M9", 69.880, 184.040], ["M9", 113.080, 168.040], ["M9", 113.080, 172.040], ["M9", 113.080, 176.040], ["M9", 113.080, 180.040], ["M9", 113.080, 184.040], ["M9", 156.280, 168.040], ["M9", 156.280, 172.040], ["M9", 156.280, 176.040], ["M9", 156.280, 180.040], ["M9", 156.280, 184.040], ["M9", 199.480, 168.040], ["M9", 199.480, 172.040], ["M9", 199.480, 176.040], ["M9", 199.480, 180.040], ["M9", 199.480, 184.040], ["M9", 242.680, 168.040], ["M9", 242.680, 172.040], ["M9", 242.680, 176.040], ["M9", 242.680, 180.040], ["M9", 242.680, 184.040], ["M9", 285.880, 168.040], ["M9", 285.880, 172.040], ["M9", 285.880, 176.040], ["M9", 285.880, 180.040], ["M9", 285.880, 184.040], ["M9", 329.080, 168.040], ["M9", 329.080, 172.040], ["M9", 329.080, 176.040], ["M9", 329.080, 180.040], ["M9", 329.080, 184.040], ["M9", 372.280, 168.040], ["M9", 372.280, 172.040], ["M9", 372.280, 176.040], ["M9", 372.280, 180.040], ["M9", 372.280, 184.040], ["M9", 415.480, 168.040], ["M9", 415.480, 172.040], ["M9", 415.480, 176.040], ["M9", 415.480, 180.040], ["M9", 415.480, 184.040], ["M9", 458.680, 168.040], ["M9", 458.680, 172.040], ["M9", 458.680, 176.040], ["M9", 458.680, 180.040], ["M9", 458.680, 184.040], ["M9", 501.880, 168.040], ["M9", 501.880, 172.040], ["M9", 501.880, 176.040], ["M9", 501.880, 180.040], ["M9", 501.880, 184.040], ["M9", 545.080, 168.040], ["M9", 545.080, 172.040], ["M9", 545.080, 176.040], ["M9", 545.080, 180.040], ["M9", 545.080, 184.040], ["M9", 588.280, 168.040], ["M9", 588.280, 172.040], ["M9", 588.280, 176.040], ["M9", 588.280, 180.040], ["M9", 588.280, 184.040]]

# lockup latches of the scan chains, one where a chain moves to another clock branch
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_handover_*"]
reason = "each holds the scan data for half a scan cycle where a chain hands over between clock branches (scan_handover_k from lane k's scan_out into the top's flops, on the lane's entry clock net), and is transparent only in the low phase"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset, synchronized into core_clk by two flops in reset_control"

# The lane's model times scan_in against its converter clock, so the hop from each chain's
# last top flop into the lane looks like a crossing in func mode, where scan_en holds every
# scan mux. In shift mode both ends run on scan_clk.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "scan path only, held by scan_en in func mode, and shifted on one clock in shift mode"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, set before a mode starts and held for its length"

# At six tones the lane decides six bits a symbol, and its netlist ties the top two
# decision outputs low, so its model has no timing arc on them.
[[crossing]]
scheme = "static"
from = ["g_lane[*].u_lane.dec_bits[6]", "g_lane[*].u_lane.dec_bits[7]"]
to = ["g_lane[*].u_slice.u_sequencer.hypothesis"]
reason = "tied low inside the lane at six tones, so these two outputs never change"

# the link state has three codes in two bits, and rst_n or any link reset puts it in the
# hold state, from which every transition names one of the three
[[coverage.exclude]]
module = "elastic_buffer"
text = ["default: begin"]
reason = "no input leads to the unused fourth code of the link state"
