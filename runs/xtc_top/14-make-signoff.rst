Top in make signoff from a clean checkout, commit c93b0fa
=========================================================

This is the top's part of the ``make signoff`` run whose lane part is run xtc_lane/13-make-signoff: a fresh clone of commit c93b0fa, an empty build folder and an empty HOME, 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``). The run started at 19:41 UTC and ended at 23:18 UTC, under one ``make`` and without a break. ``make top-final`` took 75 minutes (detailed routing 50 minutes, 7 passes: 14,015, 1,503, 840, 21, 3, 3 and 0 violations, 18.9 GB), the top's ``signoff run`` 40 minutes (drc took 2,432 s of them, beside the other checks) and the scripts 23 minutes. The run's exit status is 2, since the top's sign-off, the scan shift simulation and flat timing failed.

This is the first routed build of the planned ``core_clk`` tree of commit 895d751 (run xtc_top/13-planned-tree): the trunk from the pin to the spine's centre, the column taps with a buffer for each lane pin, and the column roots delayed to the lanes' flops.

The picture shows the routed top: the lanes, the spine's SRAMs and each slice's cells in its own colour, with the decoder, arbiter and reset control in yellow at the right end.

.. image:: 14-make-signoff.png

Sign-off
--------

::

    SIGNOFF FAIL xtc_top (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings,
    power, parasitics, slack; open: ir, clocks, electrical, record

A fault of the flow stopped seven checks: ``cts_prepare.tcl`` named each hand-placed clock buffer after the net that it drives, so the written netlist held a cell and a wire of one name (``clock_gates_0`` and 26 more). Yosys refuses that: equiv, rtl, structure, crossings and power could not run, ir had no power to spread, and gatesim could not build the final netlist. The same 27 clock nets got no parasitics in the sign-off's extraction (parasitics fails on them). Verilator refused the netlist in the scan shift simulation for the same reason. None of these checks measured anything on this build, so their misses are unknown here. The fix is commit ec0dc28 (run xtc_top/15-right-end-root).

``slack`` fails only because its pending row no longer matches: every slack item passes (setup +19.5 ps at SS, hold +2.8 ps at FF), and the row for the old hold miss must go.

What passed: placement, size, design, grid, bench (23 of 23), coverage (98.6% lines, 98.0% branches), macros, corners, constrained, exceptions, sdc, routing, lvs, mutants (26 of 30 and 18 of 20), drc (295 of 1,472 windows, no violation), levels and goals.

What misses, with its figure:

* electrical: slew over 320 ps on 115 pins at SS. 74 are the converter ports' input buffers, up to 471 ps (``input8660/A``), which stand away from the ports because the lanes leave no row at the die's edge. 41 are scan enable pins of slice flops in slices 0 and 5, on repair buffers with up to 79 flops each.
* clocks: port skew 75.0 ps at SS against 47.1 ps on the command registers (``u_decoder.beat_data[16]`` at 420.7 ps against a mean of 345.6 ps, 32 of 125 port registers over), and clock slew 182.6 ps at TT against 60 ps on 2 pins of ``u_arbiter.copy_status_word``. Both groups sit at the block's right end, right of column 3's macros and up to 100 um from its tap.
* record: cell area 6,644 um2 against 7,228.8 recorded, setup slack 19.5 ps against 52.8, wire length 486,510 um against 505,620, and power not measured. The planned tree needs far fewer hold buffers than the stock tree, which moved these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run xtc_top/12-make-signoff (stock tree)
   * - Setup slack, func, SS (ps)
     - 0
     - +19.5
     - +52.1
   * - Hold slack, SS / FF (ps)
     - 0
     - +16.3 / +2.8
     - -26.6 / -22.3
   * - Placed cells
     - 
     - 48,552
     - 58,682
   * - Cell area (um2), utilization
     - 
     - 6,644, 66.5%
     - 7,421.6, 67.0%
   * - Clock latency and skew over the top's registers (ps)
     - 
     - 345.6, 174.8
     - 641, 246
   * - Port skew (ps)
     - 47.1
     - 75.0
     - 57.9
   * - Clock slew at TT (ps)
     - 60
     - 182.6
     - 69.3
   * - Wire length (um)
     - 
     - 486,510
     - 528,080

Scripts
-------

* Floorplan checks: every item passes at both levels (lane 58.0% placed, 2.50:1; top die 631.8 x 222.48 um, channels 9.984 um).
* Four-state simulation (``xstate.sh``): passes, no control output unknown in 4,592 cycles.
* Bench figures: 19 cycles shot-end latency and 25.5 cycles per vector on every lane; pass.
* Scan shift: the lane passes (4,540 flops, 1 latch); the top fails to compile in Verilator on the same duplicated names.
* SLVT share: 0.6% of the lane's cells and 0.6% of the top's (273 of 48,552); pass.
* Flat timing (``flat_timing.sh``), both netlists with each lane's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
     - Run xtc_top/12 at SS / FF
   * - Setup, func / shift (ps)
     - 0
     - +9.4 / +875.0
     - +210.0 / +907.6
     - +13.5 at SS
   * - Hold, func / shift (ps)
     - 0
     - +16.3 / +16.3
     - -6.4 / -6.4 (missed)
     - -90.6 / -54.2
   * - core_clk insertion, latest flop (ps)
     - 600
     - 456.4
     - 312.3
     - 786.8 at SS
   * - core_clk skew across the block (ps)
     - 100
     - 146.3 (missed)
     - 121.4 (missed)
     - 254.1 / 152.0
   * - core_clk skew within each lane (ps)
     - 80
     - 78.4
     - 48.8
     - 78.4 at SS
   * - Capture spread, worst lane (ps)
     - 150
     - 127.8
     - 101.5
     - 114.8
   * - Gray pointer skew, worst (ps)
     - 200
     - 15.3
     - 8.5
     - 15.3

The flat hold miss at FF is the lane's ``u_gradient.grad_index`` flops into the regfile's read address (``g_lane[0].u_slice.u_acc_regfile.u_macro/raddr_in[5]``), two endpoints in each mode: the regfile is clocked 62 ps after the lane's flops and asks 50 ps of hold. The top's own sign-off times the lane by its Liberty and passes these paths. The planned tree brought flat insertion within the 600 ps budget for the first time; the block's skew still misses.

Not done
--------

* The checks that the duplicated names stopped have no figure on this build.
* ``record`` was not renewed from this run, because its top carries the naming fault; it is renewed from the corrected build.
