Slew limit into the lanes
=========================

The lane's Liberty model carries no ``max_transition``, so in run 03 nothing limited the slew on the top's nets into lane pins. The eight ``scan_in`` nets, which run from the left edge to the middle of each lane's inner edge (up to 530 um), reached 499 ps at the lane pin. ``flow/xtc_top/flow.sdc`` now sets the cells' own 320 ps limit on the whole design, so repair buffers these nets too. The RTL is that of run 03 (commit 2ead489) and the lane views are unchanged::

    run 03   1   49.6   ...   518.2  170.2   478.8 v g_lane[6].u_lane/scan_in (xtc_lane)
    run 04                    197.7   62.7   549.1 v g_lane[3].u_lane/scan_in (xtc_lane)

The worst slack is now the converter capture of lanes 4 and 6 (+19.6 ps), which the lane's own model sets. The worst core_clk paths all start at the merged reset flop ``u_reset.slice_reset_n[0]``: ``g_lane[0].u_lane/rst_n`` at +37.3 ps (an inverter and 6 buffers over about 410 um, from the flop at x = 414 um to lane 0's pin at x = 73 um, against a 442.5 ps setup time in the lane model) and ``res_valid`` at +42.4 ps. The arbiter's ``res_data`` follow at +44 ps. Those are the two RTL causes of run 03 (one reset flop for the whole die, and the arbiter pulled to the die centre by its copies of the queue heads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - This run
   * - WNS / TNS at SS (ps)
     - +14.4 / 0
     - +19.6 / 0
   * - Worst core_clk slack (ps)
     - +14.4
     - +37.3
   * - Hold WNS (ps)
     - +12.5
     - +13.4
   * - Standard cells placed
     - 49,398
     - 49,277
   * - Standard-cell area (um2)
     - 5,944
     - 5,935
   * - SLVT share
     - 0.0% (7 cells)
     - 0.0% (none)
   * - Spine utilization
     - 16.4%
     - 16.4%
   * - Global route overflow
     - 0
     - 0

The top's own stages of ``make top-place`` (synthesis, floorplan, placement, repair, report and the congestion route) took 6 min 57 s with six threads.

The early check passed every check it runs and ended SIGNOFF PARTIAL.

Not checked
-----------

Six pins in slice 0's trace path were still over the 320 ps slew limit after placement, by at most 36.3 ps. They are left to the repair after the clock tree. Clock tree, routing, hold at FF and the shift mode were not run, and every path that touches a lane rests on the lane's placed estimate.
