# Lluta-XTC crosstalk canceller

This block cancels the crosstalk between the readout tones of a multiplexed qubit readout receiver and decides each qubit's state at the end of a shot. It takes eight converter streams, subtracts a complex crosstalk matrix from every sample vector, integrates each tone against its matched-filter kernel, and adapts the matrix by LMS between shots. It is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels: `xtc_lane`, a hardened partition placed eight times, and `xtc_top`, which holds the lanes, a spine with 16 SRAM macros and the command and result links. The design has 6 tones per lane (`TONES` in `rtl/xtc_pkg.sv`).

![xtc_top routed](runs/xtc_top/19-root-sites.png)

The picture is the routed top of run xtc_top/19-root-sites (commit 6350bf2, on main as 73e23a3): the eight lanes in two rows, the lower row unturned and the upper row turned by 180 degrees, the spine between them with each column's two trace RAMs back to back, the regfiles beside them and each slice's cells in its own colour, and the strips of rows for the converter ports' buffers along the top and bottom edges. The routed lane from an empty build is pictured in runs/xtc_lane/10-clean-build.png.

## Status

The block is **not signed off**. The RTL is frozen (see the specification, RTL freeze).

`make signoff` ran end to end under one make on a fresh clone of commit 3a8e31a, with an empty build folder and an empty HOME, and every check of both levels measured its figure (runs xtc_lane/14-make-signoff and xtc_top/17-make-signoff). The lane gave SIGNOFF PASS on 26 checks, identical in every figure to the three builds before it. The top gave SIGNOFF OPEN: 25 checks pass, drc, lvs, slack, electrical, gatesim, structure, crossings and power among them, and four are open, each listed in `signoff/pending` with its figure: clocks (clock slew 114.2 ps on 12 pins), ir (VSS drop 2.94%), rtl (three bits of the slices' result entries) and, as 'tool:' rows, equiv and rtl on the lanes' rewired scan inputs. The scan shift simulation, the four-state reset check and the bench figures pass.

Reading that build's flat timing showed a fault in `scripts/signoff/flat_timing.sh`: it read the lanes' parasitics before the top's, and sta then dropped the top's wire into each lane pin, so the lanes' clock came 37.6 ps early at FF. Commit 092c001 reads the top's first. On the `make signoff` build the corrected script misses insertion (610.1 ps at SS), block skew (148.7 ps) and hold at FF (-10.0 ps, slices into lanes). The cause was the top's 90 um wire from each column tap to the lane pin, with 93 ps of slew at the pin.

HEAD buffers each lane clock pin where it stands (commit 4b69983, run xtc_top/18-lane-entry), holds the column roots on their tap sites after the tree builder and rebuffers flops that the tree builder left far from their buffers (commits 000f619 and 73e23a3, run xtc_top/19-root-sites). These changes have not been through `make signoff`. Both runs built the top with `make top-final` on the lane views of the earlier `make signoff` build (whose lane is identical). Run 18 was signed off in full: 24 checks pass, drc, lvs and gatesim among them, and clocks, ir, rtl and the 'tool:' rows stayed open. Run 19 was judged by a part of the checks (drc, equiv, rtl, gatesim, bench, coverage and mutants were not run on it; its synthesized netlist is that of runs 17 and 18): every check run passes, clocks (clock slew 38.9 ps) and ir (VSS drop 2.02%) among them. runs/signoff.csv carries run 19's cell area, wire length, power and slack (a `signoff run --only` with `--record` on the same build). Flat timing with the corrected script passes everything on run 19 but block skew (136.8 ps at SS against 100; 116.5 ps in run 18, see below).

Since then, HEAD builds the lane's core clock tree itself (lane record 17: 202.1 ps and 41.4 ps at SS, sign-off passes every check but record, whose figures moved) and has changed the top's flow in three ways, none of which has been through `make signoff`. Each scan chain now enters its lane on the RTL's wire, so only top ports are rewired and the two 'tool:' rows are gone. A top ECO stage checks the extracted layout and repairs only where it misses. `make top-handoff` writes the top's hand-off views. Run xtc_top/21-leaf-balance built these on the lane of run 13 (commit 84b3838), together with a result-queue change and root and leaf balancing passes in the top's tree that HEAD does not carry: equiv and rtl pass on the lanes' scan pins, the ECO stage found setup +13.0 ps and hold +4.0 ps, and sign-off failed port skew at SS on one register (52.7 ps against 47.1) and the latch allowance, which HEAD now fixes. The balancing passes made flat block skew worse (165.1 ps at SS against 136.8) and were taken out again. A core clock tree of the lane's own, with 202.1 ps of insertion and 41.4 ps of skew at SS after routing, was built outside main and has not been signed off. The table below still gives the figures of the runs it names.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput per lane | 34 core cycles | 25.5 (6 tones) on every lane | `scripts/signoff/bench_figures.sh` and signoff bench group, xtc_top/17-make-signoff, 3a8e31a |
| Shot-end latency, no contention | 24 core cycles | 19 on every lane | `scripts/signoff/bench_figures.sh` and signoff bench group, xtc_top/17-make-signoff, 3a8e31a |
| Testbench runs | all pass | 23 of 23 items at the top, 16 of 16 in the lane | signoff bench group, xtc_top/17-make-signoff and xtc_lane/14-make-signoff, 3a8e31a |
| Coverage, lines and branches | 90% | top 98.6% and 98.0%, lane 99.1% and 98.9% | signoff coverage group, xtc_top/17-make-signoff and xtc_lane/14-make-signoff, 3a8e31a |
| Mutants caught, all modules | 85% of 30 | top 86.7% (26 of 30), lane 93.3% (28 of 30) | signoff mutants group, xtc_top/17-make-signoff and xtc_lane/14-make-signoff, 3a8e31a |
| Mutants caught, control logic | 70% of 20 | top 90% (18 of 20), lane 90% (18 of 20) | signoff mutants group, xtc_top/17-make-signoff and xtc_lane/14-make-signoff, 3a8e31a |
| No unknown control output after reset | 0 cycles | 0 of 4,592 | `scripts/signoff/xstate.sh`, xtc_top/17-make-signoff, 3a8e31a |
| Scan shift, every chain | passes | lane 4,540 flops and 1 latch; top 8 chains of 5,475 to 5,686 flops and 11 latches; PASS | `scripts/signoff/scan_shift.sh`, xtc_top/17-make-signoff, 3a8e31a |
| Lane cells (planned 26,000) | 78,000 at most (1.5 x 52,000) | 36,647 placed and routed | xtc_lane/14-make-signoff, 3a8e31a |
| Lane setup and hold, extracted | 0 ps | +13.0 ps setup at SS, +6.3 ps hold at FF | xtc_lane/14-make-signoff, 3a8e31a |
| Lane utilization | 58% placed | 58.0% placed, 62.8% routed (149.904 x 59.94 um) | `scripts/flow/check_floorplan`, xtc_lane/14-make-signoff, 3a8e31a |
| Lane clock tree, core_clk | 250 ps insertion, 80 ps skew (60 target) | 202.1 ps, 41.4 ps skew at SS with the lane's own tree (stock tree 297.5 ps, 78.4 ps) | xtc_lane/17-own-tree, 660f0cd (sign-off passes every check but record); stock tree xtc_lane/11-make-signoff, 88b24f3 |
| Lane IR drop | 0.8% | 0.41% (2.85 mV) | xtc_lane/14-make-signoff, 3a8e31a |
| Lane DRC, LVS | clean | pass, pass | xtc_lane/14-make-signoff, 3a8e31a |
| SLVT share | 28% at most | 0.6% lane (226 of 36,647 cells), 0.5% top (281 of 55,318) | `scripts/signoff/slvt_share.tcl`, xtc_top/17-make-signoff, 3a8e31a |
| Top setup and hold, extracted | 0 ps | +57.2 ps setup at SS; hold +20.2 ps at SS and +0.5 ps at FF | xtc_top/19-root-sites, 73e23a3 (+59.4, +22.4 and +4.3 in xtc_top/17-make-signoff, 3a8e31a) |
| Top clock, flat | 600 ps insertion, 100 ps skew | 595.5 ps insertion, 136.8 ps skew at SS (skew missed) | `scripts/signoff/flat_timing.sh` of 092c001, xtc_top/19-root-sites, 73e23a3 (580.1 and 116.5 ps in xtc_top/18-lane-entry; 610.1 and 148.7 ps on xtc_top/17-make-signoff) |
| Top clock slew | 60 ps at TT | 38.9 ps | xtc_top/19-root-sites, 73e23a3 (90.9 ps in xtc_top/18-lane-entry) |
| Top IR drop | 2.2% | 2.02% VSS, 1.81% VDD | xtc_top/19-root-sites, 73e23a3 (2.86% in xtc_top/18-lane-entry, 2.94% in xtc_top/17-make-signoff) |
| Top DRC, LVS | clean | pass, pass | xtc_top/17-make-signoff (3a8e31a) and xtc_top/18-lane-entry (4b69983); LVS also on xtc_top/19-root-sites, whose DRC was not run |
| Top cells, die | 48,000 at most (1.5 x 32,000) | 35,161 synthesized (size check passes); 54,624 placed with the tree, hold and fanout buffers; die 631.8 x 228.96 um | xtc_top/19-root-sites, 73e23a3 |
| Top power at the workload | none set | 186.3 mW | xtc_top/19-root-sites, 73e23a3 |

The lane in every run above is the same build: `make signoff` has given it identically four times at 8 threads (runs xtc_lane/10, 11, 13 and 14).

## Open items and known weaknesses

- The lane's own core clock tree (lane record 17) meets the lane's budget, but no top has been built on its views, so the flat figures below still rest on the stock tree's lane.
- The top's tree is the plan's trunk and column tree, with the top's flops delayed to the lanes' flops, an entry buffer at each lane clock pin, the column roots held on their sites and far flops rebuffered. Flat insertion meets 600 ps (595.5 ps at SS, 4.5 ps inside) and block skew misses 100 ps (136.8 ps at SS, 87.7 ps at FF), run xtc_top/19-root-sites. The latest flops are those behind the new far-sink buffers, which add their delay at the end of a long wire; without those buffers (run xtc_top/18-lane-entry) block skew was 116.5 ps and clock slew missed 60 ps on 10 pins.
- Flat timing of run 19 (`scripts/signoff/flat_timing.sh`, the top's SPEF read first) passes setup, hold (+27.0 ps at SS, +0.5 ps at FF), insertion, lane skew (78.4 ps), capture spread (22.9 ps at most) and Gray pointer skew (15.3 ps); only block skew misses. Before commit 092c001 the script read the lanes' SPEF first, and sta then dropped the top's wire into each lane pin; every flat figure in the records of runs xtc_top/14 to 16, and the script's own output in run xtc_top/17-make-signoff, was read that way and is optimistic for the lanes' clock.
- sta joins the parasitics of a net that crosses a lane's edge only when the top's SPEF is read before the lanes'. The script relies on that order and checks nothing else about the joined nets.
- Hold at FF has 0.5 ps to spare at the top's sign-off and in flat timing (run 19).
- The larger hold margin and the fanout limit cost 8,442 cells (+9% of cell area) against run xtc_top/15-right-end-root.
- Synthesis makes 32 of the result queues' held_word bits, whose input is always 1, into constants, and the sign-off's rtl check then finds 48 result entry bits that differ from the RTL. The keep attribute on those registers does not stop Yosys's flop optimization (tried in a Yosys session only).
- In shift mode the tree builder put eleven delay buffers ahead of the lane's test clock mux, so the converter-side flops are clocked about 380 ps after the core flops while the chain shifts. The shift constraints drop the D-pin hold checks between flops for that reason, which the scan shift simulation backs with random inputs.
- Top mutants: 26 of 30 (all modules) and 19 of 20 (control) on the bench of HEAD, with mutant 95 now caught. Lane mutants 9 and 109 are caught only by the elastic buffer's unit test, which sign-off does not count. The other survivors are argued in lane record 16.
- The gap case produces `WINDOW_DROPPED` with cause 1 on lane 2 (lane record 16).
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
