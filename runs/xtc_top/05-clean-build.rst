Top placement from a clean build
================================

``make top-place`` was run in a fresh copy of the working tree (commit 2ead489 with the uncommitted lane and top flow edits of the day), with an empty ``build/`` and the make pinned to six processors. The top's synthesis depends on the lane flow's views rule, so the lane was synthesized, placed and its views written first, and then the top ran through placement, its report and the congestion route. The whole build took 17 min 33 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - lane synthesis
     - 1 min 22 s
   * - lane floorplan
     - 1 min 06 s
   * - lane global placement
     - 3 min 02 s
   * - lane placement repair and report
     - 2 min 15 s
   * - lane views (SS, TT, FF)
     - 29 s
   * - top synthesis and scan swap
     - 1 min 02 s
   * - top floorplan, taps and power grid
     - 45 s
   * - top placement, repair, report and congestion route
     - 7 min 30 s

The lane of this tree is larger again, 153.792 x 61.56 um, and the die follows it to 647.352 x 225.72 um without any edit, since ``config.mk`` derives it from the lane LEF. The upper lanes now sit flush with the top of the core. Before, ``floor()`` lost one row to rounding when the lanes filled the core exactly, which left a 0.27 um strip above them.

The worst slack is the converter capture into lanes 1 and 4 (+16.2 ps), set by the lane's own model. The worst core_clk endpoint is ``res_valid`` at +36.3 ps, from the merged reset flop, and the arbiter's ``res_data`` follow at +50 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (lane 141.7 x 57.2 um)
     - This run (lane 153.8 x 61.6 um)
   * - WNS / TNS at SS (ps)
     - +19.6 / 0
     - +16.2 / 0
   * - Worst core_clk slack (ps)
     - +37.3
     - +36.3
   * - Hold WNS (ps)
     - +13.4
     - +15.4
   * - Standard cells placed
     - 49,277
     - 49,878
   * - Standard-cell area (um2)
     - 5,935
     - 5,958
   * - SLVT share
     - 0.0%
     - 0.0%
   * - Spine utilization
     - 16.4%
     - 14.5%
   * - Global route overflow
     - 0
     - 0
   * - Slew violations
     - 6
     - 0

The early check on this database passed placement taps, sdc, constrained and exceptions and ended SIGNOFF PARTIAL. Its lock check was not applicable in the copy, because the locked limits are compared from the checkout's own location.

Not checked
-----------

The lane views of this build come from a lane that still misses its own setup timing, with ideal clocks and placement parasitics, so every path that touches a lane is an estimate. Clock tree, routing, hold at FF and the shift mode were not run.
