# Lluta-XTC crosstalk canceller

This block cancels the crosstalk between the readout tones of a multiplexed qubit readout receiver and decides each qubit's state at the end of a shot. It takes eight converter streams, subtracts a complex crosstalk matrix from every sample vector, integrates each tone against its matched-filter kernel, and adapts the matrix by LMS between shots. It is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels: `xtc_lane`, a hardened partition placed eight times, and `xtc_top`, which holds the lanes, a spine with 16 SRAM macros and the command and result links. The design has 6 tones per lane (`TONES` in `rtl/xtc_pkg.sv`).

![xtc_top routed](runs/xtc_top/12-make-signoff.png)

The picture is the routed top of the `make signoff` build of commit 88b24f3 (run xtc_top/12-make-signoff): the eight lanes in two rows, the lower row unturned and the upper row turned by 180 degrees, and the spine between them with each column's two trace RAMs back to back, the regfiles beside them and each slice's cells in its own colour. The routed lane from an empty build is pictured in runs/xtc_lane/10-clean-build.png.

## Status

The block is **not signed off**. The RTL is frozen (see the specification, RTL freeze). `make signoff` ran on a fresh clone of commit 88b24f3 with an empty build folder. Its lane part gave SIGNOFF PASS on 26 checks, with the lane's clock insertion still over its budget (run xtc_lane/11-make-signoff). Its make processes were ended from outside while the top's detailed router ran, so the top's part did not run end to end under one make. The router ran on to its end, and the top's remaining steps were run with the Makefile's own commands on that database (run xtc_top/12-make-signoff). The top's sign-off there passes 22 checks, drc, lvs and levels among them, and leaves six open, each listed in `signoff/pending` with its figure: slack (hold -26.6 ps from one scan input), electrical (the converter ports' input slew), clocks (one port register's skew and clock slew on 11 pins), ir (VSS drop 2.39%), rtl (three upper bits of the slices' result entries), and equiv and rtl on the lanes' rewired scan inputs, which the tool cannot take as inserted. Its `record` check fails too, because runs/signoff.csv still holds the figures of run xtc_top/10-clean-build. The scan shift, floorplan, bench and SLVT scripts pass. The four-state simulation failed to compile on 88b24f3 and passes on commit e3ab39c. Commits after 88b24f3 change the top's clock tree and one arbiter statement, and have not yet been through `make signoff`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput per lane | 34 core cycles | 25.5 (6 tones) on every lane | `scripts/signoff/bench_figures.sh` and signoff bench group, xtc_top/12-make-signoff, 88b24f3 |
| Shot-end latency, no contention | 24 core cycles | 19 on every lane | `scripts/signoff/bench_figures.sh` and signoff bench group, xtc_top/12-make-signoff, 88b24f3 |
| Testbench runs | all pass | 23 of 23 items at the top, 16 of 16 in the lane | signoff bench group, xtc_top/12-make-signoff, 88b24f3; xtc_lane/11-make-signoff, 88b24f3 |
| Coverage, lines and branches | 90% | top 98.7% and 98.0%, lane 99.1% and 98.9% | signoff coverage group, xtc_top/12-make-signoff, 88b24f3; xtc_lane/11-make-signoff, 88b24f3 |
| Mutants caught, all modules | 85% of 30 | top 86.7% (26 of 30), lane 93.3% (28 of 30) | signoff mutants group, xtc_top/12-make-signoff, 88b24f3; xtc_lane/11-make-signoff, 88b24f3 |
| Mutants caught, control logic | 70% of 20 | top 90% (18 of 20), lane 90% (18 of 20) | signoff mutants group, xtc_top/12-make-signoff, 88b24f3; xtc_lane/11-make-signoff, 88b24f3 |
| No unknown control output after reset | 0 cycles | 0 of 4,592 (fails to compile on 88b24f3) | `scripts/signoff/xstate.sh`, e3ab39c |
| Scan shift, every chain | passes | lane 4,540 flops and 1 latch; top 8 chains of 5,477 to 5,647 flops and 11 latches; PASS | `scripts/signoff/scan_shift.sh`, xtc_top/12-make-signoff, 88b24f3 |
| Lane cells (planned 26,000) | 78,000 at most (1.5 x 52,000) | 36,647 placed and routed | xtc_lane/11-make-signoff, 88b24f3 |
| Lane setup and hold, extracted | 0 ps | +13.0 ps setup at SS, +6.3 ps hold at FF | xtc_lane/11-make-signoff, 88b24f3 |
| Lane utilization | 58% placed | 58.0% placed, 62.8% routed (149.904 x 59.94 um) | xtc_lane/11-make-signoff, 88b24f3 |
| Lane clock tree, core_clk | 250 ps insertion, 80 ps skew (60 target) | 297.5 ps, 78.4 ps skew at SS (missed) | xtc_lane/11-make-signoff, 88b24f3 |
| Lane IR drop | 0.8% | 0.41% (2.85 mV) | xtc_lane/11-make-signoff, 88b24f3 |
| Lane DRC, LVS | clean | pass, pass | xtc_lane/11-make-signoff, 88b24f3 |
| SLVT share | 28% at most | 0.6% lane, 0.4% top | `scripts/signoff/slvt_share.tcl`, xtc_top/12-make-signoff, 88b24f3 |
| Top setup and hold, extracted | 0 ps | +52.1 ps setup at SS; hold -26.6 ps at SS and -22.3 ps at FF (scan_in[5] into one slice flop, missed) | xtc_top/12-make-signoff, 88b24f3 |
| Top clock, signoff's figures | 600 ps, 100 ps skew | 641 ps latency, 246 ps skew over the top's registers (missed) | xtc_top/12-make-signoff, 88b24f3 |
| Top IR drop | 2.2% | 2.39% VSS (missed) | xtc_top/12-make-signoff, 88b24f3 |
| Top DRC, LVS | clean | pass (295 of 1,472 windows drawn), pass | xtc_top/12-make-signoff, 88b24f3 |
| Top cells, die | 48,000 at most (1.5 x 32,000) | 35,562 synthesized (size check passes); 58,682 placed with the tree and hold buffers; die 631.8 x 222.48 um | xtc_top/12-make-signoff, 88b24f3 |
| Top power at the workload | none set | 188.1 mW | xtc_top/12-make-signoff, 88b24f3 |

The lane's figures come from `make signoff` on a fresh clone of commit 88b24f3 with an empty build folder (run xtc_lane/11-make-signoff), which reproduced run xtc_lane/10-clean-build of commit 8422622 in every figure.

## Open items and known weaknesses

- The lane's core_clk insertion is 297.5 ps at SS against its 250 ps budget. The tree builder pads the free flops to the gated subtrees. A tree of our own from the pin through the clock gates to leaf buffers met the budget after routing (211.0 ps, 40.7 ps skew, run xtc_lane/12-clock-budget), but its sign-off failed one shift-mode setup path into the first scan flop and the clock slew limit at 17 flops, and a second run with both fixed still missed shift setup by 2.7 ps at FF and the scan enable's slew at 19 flops (203.2 ps insertion), so the flow still uses the stock tree.
- The top's clock tree in the routed runs is the tool's stock tree. It misses the plan's budgets by far (lane pins about 400 ps, top flops up to about 800 ps, skew about 400 ps), and hold repair added about 18,000 buffers. Since commit 895d751 the flow builds the plan's trunk and column tree and delays the column roots to the lanes' flops (run xtc_top/13-planned-tree). At global route the lane pins are within 350 ps and hold repair needs 8,233 buffers, but flat insertion (about 634 ps) and block skew (about 139 ps) still miss, and this tree has not been detail-routed or signed off.
- In shift mode the tree builder put eleven delay buffers ahead of the lane's test clock mux, so the converter-side flops are clocked about 380 ps after the core flops while the chain shifts. The shift constraints drop the D-pin hold checks between flops for that reason, which the scan shift simulation backs with random inputs.
- Four top mutants survive (all modules, two in control) and are argued in the record of the mutants run. The all-modules draw sits exactly at the 26 bar.
- No case produces `WINDOW_DROPPED` with cause 1, because no input fixes the expected words (see tests/cases/README.rst).
- Flat timing of the routed top with its eight lanes (`scripts/signoff/flat_timing.tcl`, run xtc_top/12-make-signoff) meets setup in both modes (+13.5 ps at SS) but misses hold between the levels, -90.6 ps at SS and -54.2 ps at FF, from `scan_in` into slice and arbiter flops that the stock tree clocks late and from the lanes' `ref_index` flops into the slices. Flat core_clk insertion is 786.8 ps at SS against 600 and block skew 254.1 ps against 100. Capture spread (114.8 ps at most against 150), Gray pointer skew (15.3 ps against 200) and lane skew (78.4 ps against 80) pass.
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
