# Lluta-XTC crosstalk canceller

This block cancels the crosstalk between the readout tones of a multiplexed qubit readout receiver and decides each qubit's state at the end of a shot. It takes eight converter streams, subtracts a complex crosstalk matrix from every sample vector, integrates each tone against its matched-filter kernel, and adapts the matrix by LMS between shots. It is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels: `xtc_lane`, a hardened partition placed eight times, and `xtc_top`, which holds the lanes, a spine with 16 SRAM macros and the command and result links. The design has 6 tones per lane (`TONES` in `rtl/xtc_pkg.sv`).

![xtc_top after placement](runs/xtc_top/01-first-place.png)

The picture is the top after its first placement, on a stand-in of the lane outline (run xtc_top/01-first-place).

## Status

The block is **not signed off**. The RTL passes its top-level testbench, and both levels have been placed at full size, but neither level has a clock tree, routing or GDS yet, and placed timing misses the target at both levels. The open items stand in `signoff/pending` with their figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput per lane | 34 core cycles | 25.5 (6 tones) | `signoff --only bench`, 0e453c2 |
| Shot-end latency, no contention | 24 core cycles | 18 | `signoff --only bench`, 0e453c2 |
| Testbench runs | all pass | 12 of 12 (23 of 23 items) | `signoff --only bench`, 0e453c2 |
| Mutants caught, all modules | 85% of 30 | 76.7% (23 of 30) | `signoff --only mutants`, 0e453c2 |
| Mutants caught, control logic | 70% of 20 | passed | `signoff --only mutants`, 0e453c2 |
| No unknown control output after reset | 0 cycles | 0 of 4,592 | `scripts/signoff/xstate.sh`, 0e453c2 |
| Lane cells (planned 26,000) | 78,000 at most (1.5 x 52,000) | 39,804 synthesized, 49,261 placed | xtc_lane/05-views |
| Lane placed WNS at SS | about -47 ps | -211 ps | xtc_lane/05-views |
| Lane utilization | 58% | 78.5% | xtc_lane/05-views |
| Top placed WNS at SS (lane stand-in) | about -47 ps | -2,351 ps | xtc_top/01-first-place |
| SLVT share | 28% at most | 4.5% lane, 4.5% top | xtc_lane/05-views, xtc_top/01-first-place |
| Clock insertion, skew, IR, DRC, LVS | see the specification | not run | |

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
