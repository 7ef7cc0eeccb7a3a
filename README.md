# Lluta-XTC crosstalk canceller

This block cancels the crosstalk between the readout tones of a multiplexed qubit readout receiver and decides each qubit's state at the end of a shot. It takes eight converter streams, subtracts a complex crosstalk matrix from every sample vector, integrates each tone against its matched-filter kernel, and adapts the matrix by LMS between shots. It is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels: `xtc_lane`, a hardened partition placed eight times, and `xtc_top`, which holds the lanes, a spine with 16 SRAM macros and the command and result links. The design has 6 tones per lane (`TONES` in `rtl/xtc_pkg.sv`).

![xtc_top routed](runs/xtc_top/15-right-end-root.png)

The picture is the routed top of run xtc_top/15-right-end-root (commit ec0dc28): the eight lanes in two rows, the lower row unturned and the upper row turned by 180 degrees, the spine between them with each column's two trace RAMs back to back, the regfiles beside them and each slice's cells in its own colour, and the strips of rows for the converter ports' buffers along the top and bottom edges. The routed lane from an empty build is pictured in runs/xtc_lane/10-clean-build.png.

## Status

The block is **not signed off**. The RTL is frozen (see the specification, RTL freeze).

`make signoff` ran end to end under one make on a fresh clone of commit c93b0fa, with an empty build folder and an empty HOME, in 3 hours 37 minutes (runs xtc_lane/13-make-signoff and xtc_top/14-make-signoff). The lane gave SIGNOFF PASS on 26 checks, identical in every figure to the two builds before it. The top's first routed build of the planned clock tree met every slack item and brought flat insertion within 600 ps, but the hand-built clock buffers shared their names with their nets: Yosys and Verilator refused the netlist, so equiv, rtl, structure, crossings, power, ir, gatesim and the top's scan shift simulation could not run on that build.

The fixes after that run (commits 07d09c7, ec0dc28 and 30f3619) have not been through `make signoff`. Its top was built with `make top-final` on the lane views of that `make signoff` build and signed off in full (run xtc_top/15-right-end-root). There 22 checks pass, drc, lvs, levels, gatesim, structure, crossings and power among them, and six are open, each listed in `signoff/pending` with its figure: slack (hold -4.0 ps from one scan input), electrical (the scan enable's slew, 391 ps on 95 pins), clocks (clock slew 61.3 ps on 8 pins), ir (VSS drop 2.84%), rtl (three bits of the slices' result entries) and, as 'tool:' rows, equiv and rtl on the lanes' rewired scan inputs. A further run with 25 ps of hold margin and a fanout limit in the flow (run xtc_top/16-hold-fanout, commit b8d9ff0, on main as 30f3619) was judged by a part of the checks: there slack and electrical pass, clocks (116.4 ps of clock slew on 10 pins) and ir (VSS 2.94%) stay open, and drc, lvs, equiv, rtl, crossings, gatesim, bench, coverage and mutants were not run. runs/signoff.csv holds the figures of run 15, with those of placement, routing, power, slack and size renewed from run 16. Flat timing misses hold between the levels at FF and block skew at SS (see below).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput per lane | 34 core cycles | 25.5 (6 tones) on every lane | `scripts/signoff/bench_figures.sh` and signoff bench group, xtc_top/14-make-signoff, c93b0fa |
| Shot-end latency, no contention | 24 core cycles | 19 on every lane | `scripts/signoff/bench_figures.sh` and signoff bench group, xtc_top/14-make-signoff, c93b0fa |
| Testbench runs | all pass | 23 of 23 items at the top, 16 of 16 in the lane | signoff bench group, xtc_top/14-make-signoff and xtc_lane/13-make-signoff, c93b0fa |
| Coverage, lines and branches | 90% | top 98.6% and 98.0%, lane 99.1% and 98.9% | signoff coverage group, xtc_top/14-make-signoff and xtc_lane/13-make-signoff, c93b0fa |
| Mutants caught, all modules | 85% of 30 | top 86.7% (26 of 30), lane 93.3% (28 of 30) | signoff mutants group, xtc_top/14-make-signoff and xtc_lane/13-make-signoff, c93b0fa |
| Mutants caught, control logic | 70% of 20 | top 90% (18 of 20), lane 90% (18 of 20) | signoff mutants group, xtc_top/14-make-signoff and xtc_lane/13-make-signoff, c93b0fa |
| No unknown control output after reset | 0 cycles | 0 of 4,592 | `scripts/signoff/xstate.sh`, xtc_top/14-make-signoff, c93b0fa |
| Scan shift, every chain | passes | lane 4,540 flops and 1 latch; top 8 chains of 5,477 to 5,631 flops and 11 latches; PASS | `scripts/signoff/scan_shift.sh`, xtc_top/15-right-end-root, ec0dc28 (fails to compile on c93b0fa, xtc_top/14) |
| Lane cells (planned 26,000) | 78,000 at most (1.5 x 52,000) | 36,647 placed and routed | xtc_lane/13-make-signoff, c93b0fa |
| Lane setup and hold, extracted | 0 ps | +13.0 ps setup at SS, +6.3 ps hold at FF | xtc_lane/13-make-signoff, c93b0fa |
| Lane utilization | 58% placed | 58.0% placed, 62.8% routed (149.904 x 59.94 um) | xtc_lane/13-make-signoff, c93b0fa |
| Lane clock tree, core_clk | 250 ps insertion, 80 ps skew (60 target) | 297.5 ps, 78.4 ps skew at SS (missed) | xtc_lane/11-make-signoff, 88b24f3 (the lane of c93b0fa is identical) |
| Lane IR drop | 0.8% | 0.41% (2.85 mV) | xtc_lane/13-make-signoff, c93b0fa |
| Lane DRC, LVS | clean | pass, pass | xtc_lane/13-make-signoff, c93b0fa |
| SLVT share | 28% at most | 0.6% lane, 0.6% top | `scripts/signoff/slvt_share.tcl`, xtc_top/14-make-signoff (c93b0fa) and xtc_top/15-right-end-root (ec0dc28) |
| Top setup and hold, extracted | 0 ps | +55.2 ps setup at SS; hold +22.7 ps at SS and +6.4 ps at FF | xtc_top/16-hold-fanout, b8d9ff0 |
| Top clock, flat | 600 ps insertion, 100 ps skew | 569.1 ps insertion, 116.3 ps skew at SS (skew missed) | `scripts/signoff/flat_timing.sh`, xtc_top/16-hold-fanout, b8d9ff0 |
| Top IR drop | 2.2% | 2.94% VSS (missed) | xtc_top/16-hold-fanout, b8d9ff0 |
| Top DRC, LVS | clean | pass (295 of 1,472 windows drawn), pass | xtc_top/15-right-end-root, ec0dc28 |
| Top cells, die | 48,000 at most (1.5 x 32,000) | 35,161 synthesized (size check passes); 55,318 placed with the tree, hold and fanout buffers; die 631.8 x 228.96 um | xtc_top/16-hold-fanout, b8d9ff0 |
| Top power at the workload | none set | 186.2 mW | xtc_top/16-hold-fanout, b8d9ff0 |

The lane in every run above is the same build: `make signoff` has given it identically three times at 8 threads (runs xtc_lane/10, 11 and 13).

## Open items and known weaknesses

- The lane's core_clk insertion is 297.5 ps at SS against its 250 ps budget. The tree builder pads the free flops to the gated subtrees. A tree of our own from the pin through the clock gates to leaf buffers met the budget after routing (211.0 ps, 40.7 ps skew, run xtc_lane/12-clock-budget), but its sign-off failed one shift-mode setup path into the first scan flop and the clock slew limit at 17 flops, and a second run with both fixed still missed shift setup by 2.7 ps at FF and the scan enable's slew at 19 flops (203.2 ps insertion), so the flow still uses the stock tree. The lane's own flop spread (88 ps in its Liberty model) is most of the block's flat skew.
- The top's tree is the plan's trunk and column tree, with the top's flops delayed to the lanes' flops. Flat insertion meets 600 ps (569.1 ps at SS) and block skew misses 100 ps (116.3 ps at SS), run xtc_top/16-hold-fanout. Clock slew misses 60 ps on 10 pins (116.4 ps).
- Flat timing of the routed top with its eight lanes (`scripts/signoff/flat_timing.sh`, run xtc_top/16-hold-fanout) misses hold between the levels at FF, -13.6 ps (TNS -64.6 ps) from the lanes' gradient flops into the regfiles' read enable and address, which the top's own sign-off, timing the lane by its Liberty, passes. Setup, hold at SS (+3.3 ps), insertion, lane skew, capture spread (22.7 ps at most) and Gray pointer skew (15.3 ps) pass.
- The top's VSS drop is 2.94% against 2.2%, at the column 3 tap where the hand-placed clock buffers stand together.
- The larger hold margin and the fanout limit cost 8,442 cells (+9% of cell area) against run xtc_top/15-right-end-root.
- In shift mode the tree builder put eleven delay buffers ahead of the lane's test clock mux, so the converter-side flops are clocked about 380 ps after the core flops while the chain shifts. The shift constraints drop the D-pin hold checks between flops for that reason, which the scan shift simulation backs with random inputs.
- Four top mutants survive (all modules, two in control) and are argued in the record of the mutants run. The all-modules draw sits exactly at the 26 bar. In the lane two of 30 and two of 20 survive (runs xtc_lane/13-make-signoff): an inverted bit of the read pointer's synchronizer, the gradient unit's reset and flush terms stuck at 0, and the elastic buffer's settle condition stuck at 1. No test has been added for them yet.
- No case produces `WINDOW_DROPPED` with cause 1, because no input fixes the expected words (see tests/cases/README.rst).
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
| `doc/` | Specification, interface, the lane's integration notes and the design review table |
| `runs/` | The runs table and a record of each run that decided something |

## Tools

The flow needs OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit with its fakeram macros. Sign-off is the installed `signoff` command, which the project needs and does not provide: only its SIGNOFF PASS counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench, coverage, the mutants and the early constraint checks in `signoff`, the model's unit tests, the four-state simulation, the lane's flow through global placement with the floorplan check, and the top's synthesis with its early check.

    make lane-route        # lane to detailed routing
    make lane-views        # lane to GDS, then its views for the top (LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, SDC)
    make top-final         # top to GDS, on the lane's views
    make signoff           # both levels to GDS, signoff on each, then the project's scripts

`make top-final LANE_VIEWS_DIR=folder` builds the top on views in that folder without starting the lane's flow. `build/` holds every result. Stages are redone when the content of their inputs changes. Runs repeat exactly at a fixed thread count, which the flow pins (8 threads for the lane, 6 for the top, set by `LANE_THREADS` and `TOP_THREADS`).

The project's own checks, which `make signoff` runs after `signoff`, cover what the sign-off tool does not judge: `scripts/flow/check_floorplan` (outline, utilization, aspect, channels and pins), `scripts/signoff/scan_shift.sh` (a shift through every chain), `scripts/signoff/flat_timing.sh` (both levels flat, with capture spread, Gray pointer skew and clock insertion), `scripts/signoff/xstate.sh` (four-state reset), `scripts/signoff/bench_figures.sh` (latency and throughput per lane) and `scripts/signoff/slvt_share.tcl`.
