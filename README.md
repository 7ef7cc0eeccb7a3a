# Lluta-XTC crosstalk canceller

This block cancels the crosstalk between the readout tones of a multiplexed qubit readout receiver and decides each qubit's state at the end of a shot. It takes eight converter streams, subtracts a complex crosstalk matrix from every sample vector, integrates each tone against its matched-filter kernel, and adapts the matrix by LMS between shots. It is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels: `xtc_lane`, a hardened partition placed eight times, and `xtc_top`, which holds the lanes, a spine with 16 SRAM macros and the command and result links. The design has 6 tones per lane (`TONES` in `rtl/xtc_pkg.sv`).

**Release 1.2: one `make signoff` from a clean checkout of commit c5d8d42 gives `SIGNOFF PASS xtc_lane`, and at the top every check of the design passes, with the record check failing only because `runs/signoff.csv` still held release 1.1's area and wire length. With the figures of that build recorded (tag `v1.2`), sign-off of the same build gives `SIGNOFF PASS xtc_top` (runs xtc_lane/22-make-signoff and xtc_top/40-make-signoff). Every project script passes, flat clock timing included (block skew 75.7 ps at SS and 64.2 ps at FF against 100). `signoff/pending` is empty.** Main holds one change to the ECO stage and additions to the Interface document since the tag, listed under Since release 1.2.

![xtc_top routed](runs/xtc_top/40-make-signoff.png)

The picture is the routed top of run xtc_top/40-make-signoff (commit c5d8d42): the eight lanes in two rows, the lower row unturned and the upper row turned by 180 degrees, and the spine between them with each column's two trace RAMs back to back, the regfiles beside them and each slice's cells in its own colour.

## Status

`make signoff TOP_THREADS=8 SIGNOFF_JOBS=8` ran end to end on a fresh clone of commit c5d8d42, with an empty build folder and an empty HOME, from 06:33 to 10:23 UTC on 2026-12-26 (3 h 50 min), and ended with exit status 2:

- `SIGNOFF PASS xtc_lane: 27 passed` (run xtc_lane/22-make-signoff), every figure that of release 1.1's lane;
- `SIGNOFF FAIL xtc_top (not signed off): 28 passed; failed: record` (run xtc_top/40-make-signoff): lvs, routing, drc, equiv, rtl (all 7,895 registers proved), gatesim, bench, coverage, mutants, ir, levels and the rest pass. The record check compares the run's main figures with `runs/signoff.csv`, which held release 1.1's, and the cell area (5,833.6 against 7,005.2 um2) and wire length (425,186 against 450,974 um) had moved by more than 2%, as this release meant them to.
- `runs/signoff.csv` was then renewed from that build by `signoff run --record` (the placement, routing, power, slack, size and constrained groups), and a full `signoff run signoff/xtc_top.toml` of the same build gave `SIGNOFF PASS xtc_top: 29 passed`. The flow reads nothing that this changes.
- `handoff_sdc.sh`, `check_floorplan` at both levels, `xstate.sh`, `bench_figures.sh`, `scan_shift.sh`, `slvt_share.tcl` and `flat_timing.sh` pass. Flat timing: insertion 512.2 ps at SS and 354.1 ps at FF, block skew 75.7 ps at SS and 64.2 ps at FF, skew inside each lane 41.4 and 34.7 ps, hold +13.8 and +8.7 ps.

The RTL is frozen (see the specification, RTL freeze); the changes of this release are listed under its release notes.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput per lane | 34 core cycles | 25.5 (6 tones) on every lane | `scripts/signoff/bench_figures.sh`, xtc_top/40-make-signoff, c5d8d42 |
| Shot-end latency, no contention | 24 core cycles | 19 on every lane | `scripts/signoff/bench_figures.sh`, xtc_top/40-make-signoff, c5d8d42 |
| Testbench runs | all pass | 23 of 23 items at the top, 16 of 16 in the lane | signoff bench, xtc_top/40 and xtc_lane/22-make-signoff, c5d8d42 |
| Coverage, lines and branches | 90% | top 98.5% and 97.8%, lane 99.1% and 98.9% | signoff coverage, xtc_top/40 and xtc_lane/22-make-signoff, c5d8d42 |
| Mutants caught, all modules | 85% of 30 | top 86.7% (26 of 30), lane 93.3% (28 of 30) | signoff mutants, xtc_top/40 and xtc_lane/22-make-signoff, c5d8d42 |
| Mutants caught, control logic | 70% of 20 | top 95% (19 of 20), lane 90% (18 of 20) | signoff mutants, xtc_top/40 and xtc_lane/22-make-signoff, c5d8d42 |
| No unknown control output after reset | 0 cycles | passes | `scripts/signoff/xstate.sh`, xtc_top/40-make-signoff, c5d8d42 |
| Scan shift, every chain | passes | lane 4,540 flops and 1 latch; top 8 chains of 5,455 to 5,606 flops, each through its lane first | `scripts/signoff/scan_shift.sh`, xtc_top/40-make-signoff, c5d8d42 |
| Lane cells (planned 26,000) | 78,000 at most (1.5 x 52,000) | 35,845 placed and routed | xtc_lane/22-make-signoff, c5d8d42 |
| Lane setup and hold, extracted | 0 ps | +14.1 ps setup at SS, +8.8 ps hold at FF | xtc_lane/22-make-signoff, c5d8d42 |
| Lane utilization | 58% placed | 58.0% placed (149.904 x 59.94 um) | `scripts/flow/check_floorplan`, xtc_lane/22-make-signoff, c5d8d42 |
| Lane clock skew, core_clk, flat | 80 ps (60 target) | 41.4 ps at SS, 34.7 ps at FF in every lane | `scripts/signoff/flat_timing.sh`, xtc_top/40-make-signoff, c5d8d42 |
| Lane IR drop | 0.8% | 0.43% VDD (3.04 mV), 0.32% VSS | xtc_lane/22-make-signoff, c5d8d42 |
| Lane DRC, LVS | clean | pass, pass | xtc_lane/22-make-signoff, c5d8d42 |
| SLVT share | 28% at most | 0.4% lane (127 of 35,845 cells), 0.8% top (302 of 39,265) | `scripts/signoff/slvt_share.tcl`, xtc_top/40-make-signoff, c5d8d42 |
| Top setup and hold, extracted | 0 ps; hold at FF +2.6 ps or more (release 1.2) | +58.2 ps setup at SS; hold +11.6 ps at SS and +8.7 ps at FF | xtc_top/40-make-signoff, c5d8d42 |
| Top clock, flat | 600 ps insertion, 100 ps skew; 93.2 ps at SS at most (release 1.2) | 512.2 ps insertion at SS, 354.1 ps at FF; block skew 75.7 ps at SS, 64.2 ps at FF; hold +8.7 ps at FF | `scripts/signoff/flat_timing.sh`, xtc_top/40-make-signoff, c5d8d42 |
| Top clock slew | 60 ps at TT | 31.2 ps | xtc_top/40-make-signoff, c5d8d42 |
| Top IR drop | 2.2% | 1.81% VDD (12.6 mV), 2.01% VSS (14.1 mV) | xtc_top/40-make-signoff, c5d8d42 |
| Top DRC, LVS | clean | pass, pass | xtc_top/40-make-signoff, c5d8d42 |
| Top cells, die | 48,000 at most (1.5 x 32,000); 42,000 placed at most (release 1.2) | 34,725 synthesized (size check passes); 39,265 placed with the tree, hold, fanout and clock balance buffers; die 631.8 x 228.96 um | xtc_top/40-make-signoff, c5d8d42 |
| Top power at the workload | none set | 172.7 mW (158.9 mW of it the SRAM macros' typical-only figures, an estimate) | xtc_top/40-make-signoff, c5d8d42 |

## Release notes, version 1.2

- Contents: as version 1.1, with the changes below.
  - Hand-off SDC: `make lane-views` and `make top-handoff` write each level's SDC for each mode and corner as plain SDC, with each corner's mean clock arrival folded into the port delays, and `scripts/signoff/handoff_sdc.sh` reads each file alone in a fresh sta session and compares every port slack with sign-off's (top record 33). In the release run all 12 files give sign-off's port slacks within 0.002 ps.
  - Integration notes: what each timing model holds and what the chip must apply, and the figures of release 1.1's run renewed; the Interface gives the outcome of words of one lane that meet in the result queue, the model follows it, and the bench run `meetings` checks it on every lane (top record 35).
  - RTL: the result arbiter forms the status word's constant bits instead of 22 flops with tied inputs, and the result queue drops the decision source's holding register and holds only the fields that its other sources set (top record 36). Synthesized top cells 35,161 to 34,725, registers 8,029 to 7,839; the rtl check proves every register.
  - A top flow that repeats: `scan_chain.tcl` removes its unused ties by name, and two builds at 4 threads give identical databases from placement through the ECO stage (top record 32).
  - Hold repair recovered at its causes (top record 34): the scan chains are reordered along the built tree's leaves, the tree stage repairs hold with the estimate's error against extraction to spare (5 ps, 25 ps at the SRAM clock pins) instead of 25 ps for every endpoint, each SRAM's clock feed is chosen for hold on both sides, placement no longer repairs hold under ideal clocks, and the test controls draw no hold checks. The ECO stage repairs with 12 ps to spare, 10 ps more at the flops that capture from the data input ports, whose own nets it keeps free of repair cells (top records 37 and 39).
  - `scripts/flow/cell_classes.tcl` (`make top-cell-classes`) counts the routed top's cells by the step that made them.
- Build: `make signoff TOP_THREADS=8 SIGNOFF_JOBS=8` from a clean checkout builds both levels, signs them off and runs the project's scripts, in about 3 h 50 min on 15 cores; `make ci` runs the checks that CI runs.
- Run: `make signoff` on commit c5d8d42, runs xtc_lane/22-make-signoff and xtc_top/40-make-signoff. Verdicts: `SIGNOFF PASS xtc_lane: 27 passed`; `SIGNOFF FAIL xtc_top` on the record check alone, then `SIGNOFF PASS xtc_top: 29 passed` on the same build with the renewed `runs/signoff.csv`; every project script passes, `flat_timing.sh` and `handoff_sdc.sh` included.
- The tag `v1.2` is on the commit that adds these records. It differs from c5d8d42 only in documents, run records, the runs table, the picture and `runs/signoff.csv`; the flow reads none of these.
- Open at release: the weaknesses below. `signoff/pending` is empty.

Before and after, the top, release 1.1 (run xtc_top/31-make-signoff) against release 1.2 (run xtc_top/40-make-signoff); cells by class from `scripts/flow/cell_classes.tcl`, the rest from sign-off:

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Placed cells (sign-off's count) | 53,979 | 39,265 |
| Cell area without macros, taps and fill | 7,005.2 um2 | 5,833.6 um2 |
| Hold buffers (tree stage, global route, ECO stage) | 15,517 (1,168.1 um2) | 1,590 (126.6 um2) |
| Other repair buffers (placement, fanout, ports) | 2,377 (210.3 um2) | 2,373 (212.8 um2) |
| Clock balance delay cells | 625 | 197 |
| Clock tree cells | 1,532 | 1,553 |
| Synthesized cells in the routed top | 33,832 | 33,456 |
| Leakage at TT | 2.137 mW | 2.123 mW |
| Power at the workload, clock power | 173.88 mW, 6.19 mW | 172.67 mW, 5.87 mW |
| Setup at SS, hold at FF (sign-off) | +75.6 ps, +2.6 ps | +58.2 ps, +8.7 ps |
| Flat block skew at SS / FF | 90.6 / 69.5 ps | 75.7 / 64.2 ps |
| Wire length | 450,974 um | 425,186 um |

## Since release 1.2

- The ECO stage puts up to two HB4xp67 delay cells in front of any endpoint that its repair leaves below the hold margin, while the pin keeps 100 ps of setup (`TOP_ECO_DELAY_CELL`, `TOP_ECO_DELAY_CELLS_MAX`, `TOP_ECO_DELAY_SETUP_KEEP`). In the release run the repair left `cmd_data[40]` unrepaired and the stage's own check read hold at FF as +0.4 ps, where sign-off read the ports at +12.1 ps. On a copy of the release build with this change the check reads +8.7 ps, and sign-off gives setup +58.1 ps and hold +8.7 ps, within 0.2 ps of the release (top record 41-eco-delay-cells). This change is not in release 1.2, and no `make signoff` has run with it.
- The Interface document now gives the status queue's slot timing, the outcome of a `READ` against a lane whose read answer is still pending, the cycle in which a shot stops counting as running for the packet rule and bounds on the update after it of 42, 68 and 100 cycles at 6, 7 and 8 tones, and eight smaller outcomes that it had left open (top records 42-interface-outcomes and 43-update-bound-tones). The RTL, the cases and the model are unchanged.

## Release notes, version 1.1

- Contents: as version 1.0, with the top's ECO stage (clock balance on the routed layout, hold repair on its own extraction, and the edited top routed by the flow's route step in a session of its own), the SRAM power grids' 1 um halo at the macros' top and bottom, and the rail-feed check in `scripts/flow/check_floorplan`.
- Build: `make signoff TOP_THREADS=8 SIGNOFF_JOBS=8` from a clean checkout builds both levels, signs them off and runs the project's scripts, in about 4 h 15 min on 15 cores; `make ci` runs the checks that CI runs.
- Run: `make signoff` on commit aa45e70, runs xtc_lane/21-make-signoff and xtc_top/31-make-signoff. Verdicts: `SIGNOFF PASS xtc_lane: 27 passed`, `SIGNOFF PASS xtc_top: 29 passed`; every project script passes, `flat_timing.sh` included.
- The tag `v1.1` is on the commit that adds these records. It differs from aa45e70 only in documents, run records, the runs table, the picture and runs/signoff.csv, whose top figures were renewed from the same build (top record 31). The flow reads none of these; sign-off's record check reads runs/signoff.csv, which now holds the figures of this build. `make ci` passed on commit 98de0aa, whose flow is that of aa45e70.
- Open at release: the weaknesses below. `signoff/pending` is empty.

## Release notes, version 1.0

- Contents: the RTL of `xtc_lane` and `xtc_top` (6 tones per lane), the testbench, reference model and generated cases, the SDC of both modes, the flow of both levels to GDS with the top's ECO stage and hand-off views (`make top-handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), the sign-off configuration, the project's sign-off scripts, the specification, interface, integration notes and design review, and the run records.
- Build: `make signoff TOP_THREADS=8 SIGNOFF_JOBS=8` from a clean checkout builds both levels, signs them off and runs the project's scripts, in about 3 h 20 min on 15 cores; `make ci` runs the checks that CI runs.
- Run: `make signoff` on commit bd2b8ac, runs xtc_lane/19-make-signoff and xtc_top/26-make-signoff. Verdicts: `SIGNOFF PASS xtc_lane: 27 passed`, `SIGNOFF PASS xtc_top: 29 passed`. `flat_timing.sh` fails on block skew at SS (137.2 ps against 100).
- The tag `v1.0` is on the commit that adds these records. It differs from bd2b8ac only in documents, run records, the runs table and two rows of `signoff/pending`; the flow reads none of these, and sign-off does not judge those two rows, which are the project's own; `make ci` passed on commit 066219a, whose flow is that of bd2b8ac.
- Open at release: the rows of `signoff/pending` and the weaknesses below.

## Open items and known weaknesses

`signoff/pending` is empty: no item of either level is open at sign-off (runs xtc_lane/22 and xtc_top/40-make-signoff).

Known weaknesses:

- Where the ECO stage changes the top (a clock balance, or a setup or hold repair), the flow's route step routes the whole top again in a session of its own. The stage repairs only before that routing; a miss after it stops the build.
- The release run's `make signoff` ended on a record check that held the previous release's figures; its top is signed off by a second sign-off of the same build after the figures were recorded (run xtc_top/40-make-signoff). A fresh `make signoff` of the tagged commit was not run again.
- Hold at FF has 8.7 ps to spare at the top's sign-off and in flat timing (run xtc_top/40-make-signoff), inside slice 4's accumulator. The ECO stage's own check after routing read only +0.4 ps, on `cmd_data[40]`, which its repair left unrepaired (RSZ-0064): its timing launches the command ports' data from an earlier clock arrival than sign-off's mean at the port registers (258.3 against 291.9 ps at FF), so the stage came within 0.4 ps of stopping a build that sign-off passes with +12.1 ps on its ports. Main's ECO stage, since release 1.2, puts delay cells in front of such endpoints (top record 41); the port budgets of the flow's constraints are not changed.
- The static VSS drop at the top is 2.014% against 2.2% (run 40), 0.19% of margin. Its worst point is column 3's regfile's own supply pin, so the macros' power figures, which are typical-only estimates, decide it.
- Setup at SS has 58.2 ps to spare at the top (run 40), against 75.6 ps in release 1.1, on `cmd_data[57]` into the decoder: the ECO stage's hold repair at the command ports spends it.
- The ECO stage's repair sees the wires of the cells it adds with no load until its routing (EST-0027). Kept off the port nets, its delay cells stand by the pins they repair, but a cell put on a long net would again cost setup after routing that the repair did not see (top record 39).
- sta joins the parasitics of a net that crosses a lane's edge only when the top's SPEF is read before the lanes'. `flat_timing.sh` relies on that order and checks nothing else about the joined nets.
- The flat timing reads the lanes' latest flop 12.9 ps later than the lanes' timing model at SS, and the lanes' outputs 10.9 to 19.6 ps earlier, because the models carry no derates and see an ideal edge (integration notes, Timing models).
- The top's clock-gated trees reach their flops later than the register trees, because the gates roots reach their clock gates through 50 to 100 um of wire. They hold the top's latest flops and most of the register-to-register hold endpoints (top record 34); this is not mended.
- The SRAM clock feeds chosen for hold load the column pair nets, and the top's registers come 15 to 20 ps later at SS than with each SRAM fed from its register root (top record 34).
- The shift constraints drop the D-pin hold checks between flops inside the lane, because the converter-side flops take the core clock through the test clock mux; the scan shift simulation backs that with random inputs.
- Top mutants: 26 of 30 (all modules) and 19 of 20 (control). Lane mutants 9 and 109 are caught only by the elastic buffer's unit test, which sign-off does not count. The other survivors are argued in lane record 16 and top records 22 and 36.
- The result queue's held flush register has a mutant (an inverted tag bit) that no case can reach, because the Interface leaves the order of converter-side words free (top records 22 and 35); it is not in the present draw. The case that catches the held `WINDOW_UNARMED` word (top record 36) relies on a window landing in the DECISION's cycle, which the simulation shows and the Interface does not fix.
- The top's flow repeats from placement through the ECO stage at 4 threads (top record 32-repeat). Repeating at 8 threads and the hand-off have not been shown with two builds; the release run's tree stage found the same 605 endpoints and 1,222 hold buffers as a build of the same flow without the tie order (top record 38), and its ECO stage put 197 delay cells and 366 hold buffers where that build's, run again at 6 threads, put 185 and 363 (top record 39).
- `make signoff` takes about 3 h 50 min on 15 cores (runs xtc_lane/22 and xtc_top/40), since the ECO stage's route step routes the whole top a second time.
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
    make lane-views        # lane to GDS, then its views for the top (LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, SDC of each mode and corner)
    make top-final         # top to GDS, on the lane's views
    make top-handoff       # the top's hand-off views after its ECO (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and corner)
    make signoff           # both levels to GDS, signoff on each, then the project's scripts
    make top-hold-classes  # the tree stage's hold endpoints by class, and the routed top's estimate against extraction
    make top-cell-classes  # the routed top's placed cells by the step that made them (synthesis, clock tree, clock balance, hold repair, other repair, scan), count and area

`make top-final LANE_VIEWS_DIR=folder` builds the top on views in that folder without starting the lane's flow. `build/` holds every result. Stages are redone when the content of their inputs changes. The flow pins its thread counts (8 threads for the lane, 6 for the top by default, set by `LANE_THREADS` and `TOP_THREADS`; the release run used 8 for both). Runs repeat exactly at a fixed thread count: the lane's in every release run, and the top's from placement through the final stage in two builds at 4 threads (top record 32-repeat), once `scan_chain.tcl` removes its unused ties by name rather than by the address of their database objects.

The project's own checks, which `make signoff` runs after `signoff`, cover what the sign-off tool does not judge: `scripts/flow/check_floorplan` (outline, utilization, aspect, channels and pins), `scripts/signoff/scan_shift.sh` (a shift through every chain), `scripts/signoff/flat_timing.sh` (both levels flat, with capture spread, Gray pointer skew and clock insertion), `scripts/signoff/handoff_sdc.sh` (each level's hand-off SDC read alone in a fresh sta session, its port slacks against sign-off's within 1 ps at every mode and corner), `scripts/signoff/xstate.sh` (four-state reset), `scripts/signoff/bench_figures.sh` (latency and throughput per lane) and `scripts/signoff/slvt_share.tcl`.
