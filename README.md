# Lluta-XTC crosstalk canceller

This block cancels the crosstalk between the readout tones of a multiplexed qubit readout receiver and decides each qubit's state at the end of a shot. It takes eight converter streams, subtracts a complex crosstalk matrix from every sample vector, integrates each tone against its matched-filter kernel, and adapts the matrix by LMS between shots. It is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels: `xtc_lane`, a hardened partition placed eight times, and `xtc_top`, which holds the lanes, a spine with 16 SRAM macros and the command and result links. The design has 6 tones per lane (`TONES` in `rtl/xtc_pkg.sv`).

![xtc_top routed](runs/xtc_top/23-make-signoff.png)

The picture is the routed top of run xtc_top/23-make-signoff (commit 6c51370): the eight lanes in two rows, the lower row unturned and the upper row turned by 180 degrees, and the spine between them with each column's two trace RAMs back to back, the regfiles beside them and each slice's cells in its own colour.

## Status

The block is **not signed off**. Flat block skew at SS misses its limit, and no single `make signoff` has yet given SIGNOFF PASS at both levels. The RTL is frozen (see the specification, RTL freeze).

`make signoff` ran end to end on a fresh clone of commit 6c51370, with an empty build folder and an empty HOME (runs xtc_lane/18-make-signoff and xtc_top/23-make-signoff). It is the first such run with the lane's own core clock tree, the scan chains through the lanes first, the top's ECO stage and the top's hand-off views.

- The lane passed 26 checks and failed only `record`, because runs/signoff.csv still held the stock tree's area, power and wire length.
- The top passed 26 checks, drc, lvs, equiv, gatesim, mutants, clocks and ir among them. It failed `rtl`, whose pending row now matched nothing, `levels`, which reads the lane's verdict, and `record` (power fell from 186.3 to 173.5 mW).
- Every project script passed except `flat_timing.sh`, which missed block skew at SS (138.0 ps against 100). Insertion (520.4 ps), the skew inside each lane (41.4 ps), capture spread, setup and hold all pass.

The three sign-off failures are fixed on main: the pending row is removed, and runs/signoff.csv holds that run's figures, written by sign-off runs of the same build with `--record`. A sign-off of the same build with these files (commit 2d07725) then gave `SIGNOFF PASS xtc_lane: 27 passed` and `SIGNOFF PASS xtc_top: 29 passed`, record and levels included. That is a second sign-off of run 23's build, not a `make signoff` of its own, and flat block skew still misses on that build.

Since that run, the top's ECO stage balances the clock on the extracted layout (commit 865a6dc). On run 23's routed top this brings flat block skew to 89.1 ps at SS and 66.6 ps at FF (run xtc_top/24-clock-balance), but leaves hold at FF 0.4 ps short on one balanced flop, because the hold repair ran before the new delay cells' nets were extracted. This has not been through `make signoff`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput per lane | 34 core cycles | 25.5 (6 tones) on every lane | `scripts/signoff/bench_figures.sh`, xtc_top/23-make-signoff, 6c51370 |
| Shot-end latency, no contention | 24 core cycles | 19 on every lane | `scripts/signoff/bench_figures.sh`, xtc_top/23-make-signoff, 6c51370 |
| Testbench runs | all pass | 23 of 23 items at the top, 16 of 16 in the lane | signoff bench, xtc_top/23 and xtc_lane/18-make-signoff, 6c51370 |
| Coverage, lines and branches | 90% | top 98.6% and 98.0%, lane 99.1% and 98.9% | signoff coverage, xtc_top/23 and xtc_lane/18-make-signoff, 6c51370 |
| Mutants caught, all modules | 85% of 30 | top 86.7% (26 of 30), lane 93.3% (28 of 30) | signoff mutants, xtc_top/23 and xtc_lane/18-make-signoff, 6c51370 |
| Mutants caught, control logic | 70% of 20 | top 95% (19 of 20), lane 90% (18 of 20) | signoff mutants, xtc_top/23 and xtc_lane/18-make-signoff, 6c51370 |
| No unknown control output after reset | 0 cycles | passes | `scripts/signoff/xstate.sh`, xtc_top/23-make-signoff, 6c51370 |
| Scan shift, every chain | passes | lane 4,540 flops and 1 latch; top 8 chains of 5,476 to 5,646 flops, each through its lane first | `scripts/signoff/scan_shift.sh`, xtc_top/23-make-signoff, 6c51370 |
| Lane cells (planned 26,000) | 78,000 at most (1.5 x 52,000) | 35,842 placed and routed | xtc_lane/18-make-signoff, 6c51370 |
| Lane setup and hold, extracted | 0 ps | +14.1 ps setup at SS, +8.8 ps hold at FF | xtc_lane/18-make-signoff, 6c51370 |
| Lane utilization | 58% placed | 58.0% placed (149.904 x 59.94 um) | `scripts/flow/check_floorplan`, xtc_lane/18-make-signoff, 6c51370 |
| Lane clock tree, core_clk | 250 ps insertion, 80 ps skew (60 target) | 202.1 ps, 41.4 ps at SS; 129.6 ps, 34.7 ps at FF | xtc_lane/18-make-signoff, 6c51370 |
| Lane IR drop | 0.8% | 0.43% (3.04 mV) | xtc_lane/18-make-signoff, 6c51370 |
| Lane DRC, LVS | clean | pass, pass | xtc_lane/18-make-signoff, 6c51370 |
| SLVT share | 28% at most | 0.4% lane (127 of 35,845 cells), 0.5% top (288 of 53,325) | `scripts/signoff/slvt_share.tcl`, xtc_top/23-make-signoff, 6c51370 |
| Top setup and hold, extracted | 0 ps | +67.3 ps setup at SS; hold +38.5 ps at SS and +4.2 ps at FF | xtc_top/23-make-signoff, 6c51370 |
| Top clock, flat | 600 ps insertion, 100 ps skew | 520.4 ps insertion; block skew 138.0 ps at SS (missed), 89.7 ps at FF | `scripts/signoff/flat_timing.sh`, xtc_top/23-make-signoff, 6c51370 |
| Top clock slew | 60 ps at TT | 49.7 ps | xtc_top/23-make-signoff, 6c51370 |
| Top IR drop | 2.2% | 2.13% VSS, 1.81% VDD | xtc_top/23-make-signoff, 6c51370 |
| Top DRC, LVS | clean | pass, pass | xtc_top/23-make-signoff, 6c51370 |
| Top cells, die | 48,000 at most (1.5 x 32,000) | 35,161 synthesized (size check passes); 53,325 placed with the tree, hold and fanout buffers; die 631.8 x 228.96 um | xtc_top/23-make-signoff, 6c51370 |
| Top power at the workload | none set | 173.5 mW | xtc_top/23-make-signoff, 6c51370 |

The lane gave identical figures at 5 threads (run xtc_lane/17-own-tree) and at 8 threads in `make signoff`.

## Open items and known weaknesses

Every row of `signoff/pending`, with its figure:

- `top_clock_tree`: the plan's trunk and column tree with an entry buffer at each lane clock pin, routed in run xtc_top/23-make-signoff (commit 6c51370): flat core_clk insertion 520.4 ps at SS against 600, block skew 138.0 ps at SS against 100 (89.7 ps at FF), set by 64 slice 0 flops behind far-sink buffers (up to 520.4 ps) and one flop on an upper tree buffer (382.4 ps); the ECO stage's clock balance of commit 865a6dc has not been through make signoff, see flat_timing.
- `flat_timing`: routed top with its eight lanes flat (scripts/signoff/flat_timing.sh, run xtc_top/23-make-signoff): block skew 138.0 ps at SS against 100 misses; insertion (520.4 ps SS, 349.8 ps FF), skew inside each lane (41.4 ps SS, 34.7 ps FF), block skew at FF (89.7 ps), setup, hold (+26.7 ps SS, +4.2 ps FF), capture spread and Gray pointer skew pass in func and shift modes; the ECO stage's clock balance (commit 865a6dc, run xtc_top/24-clock-balance on run 23's routed top) gives block skew 89.1 ps at SS and 66.6 ps at FF, but hold at FF -0.4 ps on one balanced flop, and it has not been through make signoff.

Other weaknesses:

- Flat block skew at SS is 138.0 ps on the `make signoff` build. 98% of the top's flops lie within 70 ps, and two small groups set the figure: 64 flops of slice 0 behind far-sink buffers at the end of a long wire (up to 520.4 ps) and one flop hung directly on an upper tree buffer (382.4 ps). The ECO stage's clock balance removes both groups (run xtc_top/24-clock-balance, see above).
- The rtl check proves 8,048 of 8,200 registers. 152 compare points, the result queues' `held_word` bits, rest on 64 random runs of 20,000 cycles and are not a full proof.
- Hold at FF has 4.2 ps to spare at the top's sign-off and in flat timing (run 23).
- sta joins the parasitics of a net that crosses a lane's edge only when the top's SPEF is read before the lanes'. `flat_timing.sh` relies on that order and checks nothing else about the joined nets.
- The flat timing reads the lanes' flops 13 to 27 ps later than the lanes' timing models do (runs xtc_top/21 and 23).
- The shift constraints drop the D-pin hold checks between flops inside the lane, because the converter-side flops take the core clock through the test clock mux; the scan shift simulation backs that with random inputs.
- Top mutants: 26 of 30 (all modules) and 19 of 20 (control). Lane mutants 9 and 109 are caught only by the elastic buffer's unit test, which sign-off does not count. The other survivors are argued in lane record 16 and top record 22.
- The top keeps a result-queue holding register whose constant type bits synthesis removes. A change that forms those codes instead was tried (top record 22): its new mutant survivor is reached only through a race that the interface leaves open, so it stays off main.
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
