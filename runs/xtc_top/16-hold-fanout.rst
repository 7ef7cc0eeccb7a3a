Top with a larger hold margin and a fanout limit
===============================================

Run xtc_top/15-right-end-root left hold 4 ps short on scan inputs at sign-off, flat hold 24.6 ps short at FF on the lanes' paths into the regfiles, and the scan enable's slew at 391 ps on nets of up to 86 flops, which the slew margin had not reached. This run changes two settings of the top's flow (commit b8d9ff0, on main as 30f3619) and otherwise repeats run 15: ``make top-final`` at 8 threads on the lane views of the c93b0fa ``make signoff`` build.

* ``HOLD_SLACK_MARGIN`` from 15 to 25 ps. Hold repair after the tree found 9,357 endpoints and inserted 11,741 buffers (run 15: 7,632).
* ``set_max_fanout 24`` in the flow's constraints (``flow/xtc_top/flow.sdc``, not the sign-off's). Repair in global placement found 220 fanout violations and inserted 1,597 buffers in 437 nets.

Detailed routing took five passes (13,166, 1,560, 980, 34 and 0 violations).

Sign-off
--------

This run was judged by ``signoff run --only`` with these checks: slack, clocks, electrical, ir, power, placement, routing, parasitics, corners, sdc, constrained, exceptions, grid, macros, size and structure. drc, lvs, equiv, rtl, crossings, gatesim, bench, coverage and mutants were not run on it. A second ``--only`` run with ``--record`` renewed the figures of placement, routing, power, slack and size in runs/signoff.csv.

Outcome of the first run:

* Passed: slack, electrical, size, placement, structure, grid, parasitics, corners, macros, power, constrained, exceptions, sdc and routing.
* slack and electrical are reported as failed only because their pending rows now match nothing, and those rows are removed.
* Open: clocks and ir.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run 15
   * - Setup slack, func, SS (ps)
     - 0
     - +55.2
     - +64.1
   * - Hold slack, SS / FF (ps)
     - 0
     - +22.7 / +6.4
     - -4.0 / -0.2
   * - Slew over 320 ps
     - none
     - none
     - 95 scan enable pins, up to 391 ps
   * - Placed cells, cell area (um2)
     - 
     - 55,318, 7,097.0
     - 46,876, 6,504.8
   * - Clock slew at TT (ps)
     - 60
     - 116.4 on 10 pins (missed)
     - 61.3 on 8 pins (missed)
   * - Port skew (ps)
     - 47.1
     - 37.6
     - 28.6
   * - IR drop, VSS
     - 2.2%
     - 2.94% (missed)
     - 2.84% (missed)
   * - Power at the workload (mW)
     - 
     - 186.2
     - 186.1

The clock slew now misses on 10 pins such as ``u_arbiter.copy_lane_word[155]``, at 116.4 ps. The run's leaves were not read further. The VSS drop peaks at the same place as in run 15, at ``clock_registers_3_buffer``.

Flat timing (``flat_timing.sh`` on this build's sign-off netlist and parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Setup, func (ps)
     - 0
     - +13.5
     - +216.9
   * - Hold, func (ps)
     - 0
     - +3.3
     - -13.6, TNS -64.6 (missed)
   * - Setup and hold, shift (ps)
     - 0
     - +884.7 and +3.3
     - +911.3 and -13.6, TNS -61.5 (missed)
   * - core_clk insertion (ps)
     - 600
     - 569.1
     - 385.9
   * - Block skew (ps)
     - 100
     - 116.3 (missed)
     - 79.5
   * - Skew within each lane (ps)
     - 80
     - 78.4
     - 48.8
   * - Capture spread, worst lane (ps)
     - 150
     - 22.7
     - 9.2
   * - Gray pointer skew, worst (ps)
     - 200
     - 15.3
     - 8.5

The flat hold miss at FF is the same group as in run 15, the lanes' ``u_gradient`` flops into the regfiles, now 13.6 ps short instead of 24.6.

What this run decided
---------------------

Both settings are kept: sign-off's slack and electrical now pass on this build. The cost is 8,442 more cells (hold and fanout buffers, +9% of cell area) at the same power. The cross-level hold into the regfiles needs a fix aimed at those paths, not a larger margin everywhere.
