# Lluta-XTC crosstalk canceller

This block cancels the crosstalk between the readout tones of a multiplexed qubit readout receiver and decides each qubit's state at the end of a shot. It takes eight converter streams, subtracts a complex crosstalk matrix from every sample vector, integrates each tone against its matched-filter kernel, and adapts the matrix by LMS between shots. It is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels: `xtc_lane`, a hardened partition placed eight times, and `xtc_top`, which holds the lanes, a spine with 16 SRAM macros and the command and result links. The design has 6 tones per lane (`TONES` in `rtl/xtc_pkg.sv`).

**Main after release 1.0: one `make signoff` from a clean checkout of commit d1618fa gives `SIGNOFF PASS xtc_lane` and `SIGNOFF FAIL xtc_top` on one item, the static VSS drop (2.2096% against 2.2%), while every project script passes, flat clock timing included (block skew 87.6 ps at SS against 100; runs xtc_lane/20-make-signoff and xtc_top/28-make-signoff). The VSS drop is now listed in `signoff/pending` with its cause; `signoff run --only ir` on the same build then reads `OPEN  ir`, and an open item is not a sign-off. The last commit with SIGNOFF PASS at both levels is release 1.0 (tag `v1.0`), which misses flat block skew at SS (137.2 ps).**

![xtc_top routed](runs/xtc_top/28-make-signoff.png)

The picture is the routed top of run xtc_top/28-make-signoff (commit d1618fa): the eight lanes in two rows, the lower row unturned and the upper row turned by 180 degrees, and the spine between them with each column's two trace RAMs back to back, the regfiles beside them and each slice's cells in its own colour.

## Status

`make signoff TOP_THREADS=8 SIGNOFF_JOBS=8` ran end to end on a fresh clone of commit d1618fa, with an empty build folder and an empty HOME, from 04:04 to 08:18 UTC on 2026-12-25. The clone was fast-forwarded during the top's placement to commit a394785, which changes only runs/ (a run record, the runs table and the setup and hold figures of runs/signoff.csv), before the top's sign-off read them:

- `SIGNOFF PASS xtc_lane: 27 passed` (run xtc_lane/20-make-signoff);
- `SIGNOFF FAIL xtc_top (not signed off): 28 passed; failed: ir` (run xtc_top/28-make-signoff): `fail drop/VSS: 2.2096 % (at most 2.2), 15.5 mV at hold22072 (532.359, 132.84)`. lvs, routing, drc, equiv, rtl, gatesim, mutants, record, levels and the rest pass;
- `check_floorplan` at both levels, `xstate.sh`, `bench_figures.sh`, `scan_shift.sh`, `slvt_share.tcl` and `flat_timing.sh` pass. Flat timing: insertion 513.1 ps, block skew 87.6 ps at SS and 62.7 ps at FF, skew inside each lane 41.4 and 34.7 ps, hold +9.6 and +4.2 ps.

The VSS drop's worst point lies on one cell row's rail just above column 3's regfile. That rail is fed only from its west end, because the core grid's M5 straps stop at the edge of the regfile's 2 um power grid halo, while the cell rows start 2 um above the macro (top record 28). Fixing the grid means rebuilding the top from its floorplan, which has not been done yet. The RTL is frozen (see the specification, RTL freeze).

The change since release 1.0 is the top's ECO stage. It balances the clock on the routed layout, repairs hold on its own extraction, and then lets the flow's route step route the edited top in a session of its own (commit 423a2b2, merged as d1618fa). Release 1.0 had the balance off, because its routing inside the stage's own session was not clean (run xtc_top/25-eco-routing).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput per lane | 34 core cycles | 25.5 (6 tones) on every lane | `scripts/signoff/bench_figures.sh`, xtc_top/28-make-signoff, d1618fa |
| Shot-end latency, no contention | 24 core cycles | 19 on every lane | `scripts/signoff/bench_figures.sh`, xtc_top/28-make-signoff, d1618fa |
| Testbench runs | all pass | 23 of 23 items at the top, 16 of 16 in the lane | signoff bench, xtc_top/28 and xtc_lane/20-make-signoff, d1618fa |
| Coverage, lines and branches | 90% | top 98.6% and 98.0%, lane 99.1% and 98.9% | signoff coverage, xtc_top/28 and xtc_lane/20-make-signoff, d1618fa |
| Mutants caught, all modules | 85% of 30 | top 86.7% (26 of 30), lane 93.3% (28 of 30) | signoff mutants, xtc_top/28 and xtc_lane/20-make-signoff, d1618fa |
| Mutants caught, control logic | 70% of 20 | top 95% (19 of 20), lane 90% (18 of 20) | signoff mutants, xtc_top/28 and xtc_lane/20-make-signoff, d1618fa |
| No unknown control output after reset | 0 cycles | passes | `scripts/signoff/xstate.sh`, xtc_top/28-make-signoff, d1618fa |
| Scan shift, every chain | passes | lane 4,540 flops and 1 latch; top 8 chains of 5,476 to 5,646 flops, each through its lane first | `scripts/signoff/scan_shift.sh`, xtc_top/28-make-signoff, d1618fa |
| Lane cells (planned 26,000) | 78,000 at most (1.5 x 52,000) | 35,845 placed and routed | xtc_lane/20-make-signoff, d1618fa |
| Lane setup and hold, extracted | 0 ps | +14.1 ps setup at SS, +8.8 ps hold at FF | xtc_lane/20-make-signoff, d1618fa |
| Lane utilization | 58% placed | 58.0% placed (149.904 x 59.94 um) | `scripts/flow/check_floorplan`, xtc_lane/20-make-signoff, d1618fa |
| Lane clock skew, core_clk, flat | 80 ps (60 target) | 41.4 ps at SS, 34.7 ps at FF in every lane | `scripts/signoff/flat_timing.sh`, xtc_top/28-make-signoff, d1618fa |
| Lane IR drop | 0.8% | 0.43% (3.04 mV) | xtc_lane/20-make-signoff, d1618fa |
| Lane DRC, LVS | clean | pass, pass | xtc_lane/20-make-signoff, d1618fa |
| SLVT share | 28% at most | 0.4% lane (127 of 35,845 cells), 0.5% top (288 of 53,961) | `scripts/signoff/slvt_share.tcl`, xtc_top/28-make-signoff, d1618fa |
| Top setup and hold, extracted | 0 ps | +77.8 ps setup at SS; hold +9.6 ps at SS and +4.2 ps at FF | xtc_top/28-make-signoff, d1618fa |
| Top clock, flat | 600 ps insertion, 100 ps skew | 513.1 ps insertion at SS, 347.8 ps at FF; block skew 87.6 ps at SS, 62.7 ps at FF | `scripts/signoff/flat_timing.sh`, xtc_top/28-make-signoff, d1618fa |
| Top clock slew | 60 ps at TT | 49.2 ps | xtc_top/28-make-signoff, d1618fa |
| Top IR drop | 2.2% | 1.81% VDD, 2.2096% VSS (**missed** by 0.07 mV) | xtc_top/28-make-signoff, d1618fa |
| Top DRC, LVS | clean | pass, pass | xtc_top/28-make-signoff, d1618fa |
| Top cells, die | 48,000 at most (1.5 x 32,000) | 35,161 synthesized (size check passes); 53,961 placed with the tree, hold, fanout and clock balance buffers; die 631.8 x 228.96 um | xtc_top/28-make-signoff, d1618fa |
| Top power at the workload | none set | 173.9 mW (158.9 mW of it the SRAM macros' typical-only figures, an estimate) | xtc_top/28-make-signoff, d1618fa |

The lane repeated runs xtc_lane/17 to 19 exactly. The top does not repeat bit for bit at a fixed thread count (run xtc_top/26 against 23). The run of the same ECO stage on run 23's build (top record 27) gave 2.1999% VSS drop and block skew 90.1 ps.

## Release notes, version 1.0

- Contents: the RTL of `xtc_lane` and `xtc_top` (6 tones per lane), the testbench, reference model and generated cases, the SDC of both modes, the flow of both levels to GDS with the top's ECO stage and hand-off views (`make top-handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), the sign-off configuration, the project's sign-off scripts, the specification, interface, integration notes and design review, and the run records.
- Build: `make signoff TOP_THREADS=8 SIGNOFF_JOBS=8` from a clean checkout builds both levels, signs them off and runs the project's scripts, in about 3 h 20 min on 15 cores; `make ci` runs the checks that CI runs.
- Run: `make signoff` on commit bd2b8ac, runs xtc_lane/19-make-signoff and xtc_top/26-make-signoff. Verdicts: `SIGNOFF PASS xtc_lane: 27 passed`, `SIGNOFF PASS xtc_top: 29 passed`. `flat_timing.sh` fails on block skew at SS (137.2 ps against 100).
- The tag `v1.0` is on the commit that adds these records. It differs from bd2b8ac only in documents, run records, the runs table and two rows of `signoff/pending`; the flow reads none of these, and sign-off does not judge those two rows, which are the project's own; `make ci` passed on commit 066219a, whose flow is that of bd2b8ac.
- Open at release: the rows of `signoff/pending` and the weaknesses below.

## Open items and known weaknesses

Every row of `signoff/pending`, with its figure:

- `xtc_top:ir:drop/VSS`: static VSS drop 2.2096% against 2.2 (15.5 mV at hold22072, 532.359 132.84) in run xtc_top/28-make-signoff (commit d1618fa); 2.1316% in run 26 at the same spot; one M1/M2 rail row just above column 3's regfile (x 514.3 to 534.0, y 132.84) has its only via stack at x 514.3, because the M5 straps at x 519.72, 525.12 and 530.52 stop at y 133.357 at the edge of the regfile's 2 um power grid halo while the rows start 2 um above the macro; the ECO stage's delay cells, hold buffers and new routing add the rest (about 0.08%).

Other weaknesses:

- Where the ECO stage changes the top (a clock balance, or a setup or hold repair), the flow's route step routes the whole top again in a session of its own. The stage repairs only before that routing; a miss after it stops the build.
- The rtl check proves 8,048 of 8,200 registers. 152 compare points, the result queues' `held_word` bits, rest on 64 random runs of 20,000 cycles and are not a full proof.
- Hold at FF has 4.2 ps to spare at the top's sign-off and in flat timing (run 28).
- The top's hold repair after the tree keeps a margin of 25 ps. With 10 ps, one build placed 9,370 fewer cells (17%) for 0.2 mW less power, but kept only 1.5 ps of hold at FF and 2.5 ps of flat block skew margin at SS (run xtc_top/29-hold-margin-10).
- sta joins the parasitics of a net that crosses a lane's edge only when the top's SPEF is read before the lanes'. `flat_timing.sh` relies on that order and checks nothing else about the joined nets.
- The flat timing reads the lanes' flops 13 to 27 ps later than the lanes' timing models do (runs xtc_top/21 and 23).
- The shift constraints drop the D-pin hold checks between flops inside the lane, because the converter-side flops take the core clock through the test clock mux; the scan shift simulation backs that with random inputs.
- Top mutants: 26 of 30 (all modules) and 19 of 20 (control). Lane mutants 9 and 109 are caught only by the elastic buffer's unit test, which sign-off does not count. The other survivors are argued in lane record 16 and top record 22.
- The top keeps a result-queue holding register whose constant type bits synthesis removes. A change that forms those codes instead was tried (top record 22): its new mutant survivor is reached only through a race that the interface leaves open, so it stays off main.
- The top's flow does not repeat bit for bit at a fixed thread count (run 26 against run 23); the lane's does.
- `make signoff` now takes about 4 h 15 min on 15 cores, since the ECO stage's route step routes the whole top a second time (run 28).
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

`make top-final LANE_VIEWS_DIR=folder` builds the top on views in that folder without starting the lane's flow. `build/` holds every result. Stages are redone when the content of their inputs changes. The flow pins its thread counts (8 threads for the lane, 6 for the top by default, set by `LANE_THREADS` and `TOP_THREADS`; the release run used 8 for both). The lane's runs repeat exactly at a fixed thread count; the top's differed slightly between two runs at 8 threads (run xtc_top/26-make-signoff).

The project's own checks, which `make signoff` runs after `signoff`, cover what the sign-off tool does not judge: `scripts/flow/check_floorplan` (outline, utilization, aspect, channels and pins), `scripts/signoff/scan_shift.sh` (a shift through every chain), `scripts/signoff/flat_timing.sh` (both levels flat, with capture spread, Gray pointer skew and clock insertion), `scripts/signoff/xstate.sh` (four-state reset), `scripts/signoff/bench_figures.sh` (latency and throughput per lane) and `scripts/signoff/slvt_share.tcl`.
