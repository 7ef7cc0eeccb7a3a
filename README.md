# Lluta-XTC crosstalk canceller

This block cancels the crosstalk between the readout tones of a multiplexed qubit readout receiver and decides each qubit's state at the end of a shot. It takes eight converter streams, subtracts a complex crosstalk matrix from every sample vector, integrates each tone against its matched-filter kernel, and adapts the matrix by LMS between shots. It is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels: `xtc_lane`, a hardened partition placed eight times, and `xtc_top`, which holds the lanes, a spine with 16 SRAM macros and the command and result links. The design has 6 tones per lane (`TONES` in `rtl/xtc_pkg.sv`).

![xtc_top after placement](runs/xtc_top/06-pipelined-lane.png)

The picture is the top after placement (run xtc_top/06-pipelined-lane): the eight lanes in two rows with the top row turned, and the spine with each column's two trace RAMs back to back, the regfiles beside them and the slices' cells around them.

## Status

The block is **not signed off**. The RTL passes its top-level testbench, and both levels are placed at full size on their designed floorplans within the placement target at SS, but only the lane has a clock tree and a global route, neither level is routed or has a GDS, so `signoff` has not been run in full. The open items stand in `signoff/pending` with their figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput per lane | 34 core cycles | 25.5 (6 tones) | signoff bench group, ec04aff |
| Shot-end latency, no contention | 24 core cycles | 19 on every lane | signoff bench group, ec04aff |
| Testbench runs | all pass | 12 of 12 (23 of 23 items) | signoff bench group, ec04aff |
| Mutants caught, all modules | 85% of 30 | 83.3% (25 of 30) | signoff mutants group, 487cc18 |
| Mutants caught, control logic | 70% of 20 | 85% (17 of 20) | signoff mutants group, 487cc18 |
| No unknown control output after reset | 0 cycles | 0 of 4,592 | `scripts/signoff/xstate.sh`, ec04aff |
| Lane cells (planned 26,000) | 78,000 at most (1.5 x 52,000) | 34,849 synthesized, 34,685 placed | xtc_lane/07-outline, ec04aff |
| Lane placed WNS at SS, 5% OCV | about -47 ps | -1.8 ps | xtc_lane/07-outline, ec04aff |
| Lane utilization | 58% | 57.9% (149.904 x 59.94 um) | xtc_lane/07-outline, ec04aff |
| Top placed WNS at SS, 5% OCV | about -47 ps | +18.8 ps (die 631.8 x 222.48 um) | xtc_top/06-pipelined-lane, 9bc58dc |
| Global-route overflow, top | 0 | 0 | xtc_top/06-pipelined-lane, 9bc58dc |
| SLVT share | 28% at most | 0.1% lane, 0% top | xtc_lane/07-outline, xtc_top/06-pipelined-lane |
| Lane clock tree, core_clk | 250 ps insertion, 80 ps skew | 186.8 to 281.5 ps, 94.6 ps skew (missed) | xtc_lane/08-clock-tree, working tree after 9bc58dc |
| Lane setup after clock tree and global route | about -47 ps | +0.1 ps, no overflow | xtc_lane/08-clock-tree, working tree after 9bc58dc |
| Capture spread, Gray pointer skew, block skew, IR, DRC, LVS | see the specification | not run (no routing) | |

Figures from placement use ideal clocks and placement parasitics. The top is timed with the lane's Liberty views written from its placed database, so its figures are estimates until the lane is routed.

## Open items and known weaknesses

- Clock trees, routing, GDS, the hand-off views of a routed lane and a whole `signoff` run at both levels are not done yet.
- Five mutants survive. Each is argued in `signoff/pending` as invisible at the ports at 6 tones. No test was forced for them.
- The coefficient file's write register forwards a new value to an operation on the same word in the next cycle. The top-level bench does not exercise that case, so removing the forwarding would go unseen.
- No case produces `WINDOW_DROPPED` with cause 1 (a window during an update), because the window rule keeps updates out of legal window spacing. It is reachable only through a link reset that lands within about 10 ns of the update's end.
- The flat timing script (`scripts/signoff/flat_timing.sh`) has run only on synthesized netlists, to check its own logic. Its figures will mean something once both levels are routed.
- `reset_control` writes one reset register per lane and slice, but synthesis merges them into one flop, which then drives the whole die. Placement still meets timing, but the flow should keep the registers apart.
- The limits file plans 52,000 cells for the lane and 32,000 for the top, twice the requirements' estimates of 26,000 and 16,000.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, `common/` (clock gate, synchronizer, test clock mux), `mem/` (SRAM wrappers) |
| `sim/` | Simulation models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model (Python) |
| `tests/` | Generated test cases with their generator, model unit tests, unit benches, the four-state simulation |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | The flow per level: ORFS settings by stage and the project's own Tcl for floorplan, pins, power grid, scan and views |
| `signoff/` | Sign-off configuration per level, the locked limits and the pending list |
| `scripts/` | The floorplan check and the project's own sign-off scripts |
| `doc/` | Specification, interface and the design review table |
| `runs/` | The runs table and a record of each run that decided something |

## Tools

The flow needs OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit with its fakeram macros. Sign-off is the installed `signoff` command, which the project needs and does not provide: only its SIGNOFF PASS counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench, the mutants and the early constraint checks in `signoff`, the model's unit tests, the lane's flow through global placement with the floorplan check, and the top's synthesis with its early check.

    make lane-place        # lane through placement
    make lane-views        # lane views for the top (LEF, Liberty at SS, TT and FF)
    make top-place         # top through placement, on the lane's views
    make signoff           # every level, then signoff on each, then the project's scripts

`build/` holds every result. Runs repeat exactly at a fixed thread count, which the flow pins.
