Lane views, flow constraints and placement without slice regions
================================================================

This run replaced the lane stand-in with the lane flow's own views (abstract and SS model of the placed lane) and changed three things in the top flow.

- The lane came out at 141.696 x 57.24 um instead of the planned 122.1 x 48.9 um, so the die no longer fits the fixed 530 x 215 um. ``config.mk`` now derives the core from the lane LEF: four lanes and three 10 um channels across, two lanes and a 100.44 um spine up. That gives a die of 598.968 x 217.08 um.
- Placement reads ``flow/xtc_top/flow.sdc``, which is the functional constraints with ``scan_en`` and ``test_mode`` released from case analysis and timed on core_clk. Repair now buffers the scan enable net (8,013 SE pins) instead of leaving it at a 200 ns slew. The sign-off constraints keep the case analysis.
- The slice regions were dropped and routability-driven placement was switched back on.

The RTL was the working tree while the result path was being registered (the arbiter's copies of the queue heads were in, the slice and queue edits only in part), so the core figures below are indicative only. The next run is on the committed RTL.

Slice regions
-------------

The picture shows each slice in its own colour, and the command decoder, result arbiter and reset control as the selection (yellow outlines). Without any region, every slice stays in its own half column, beside its lane's spine pins and its two macros. Slice ``k`` lies left of the column centre and slice ``k+4`` right of it, and they hardly mix. The pull of the fixed lane pins and RAM pins is enough to do what the regions did, so regions add nothing here. They only confined the repair buffers and made the routability mode diverge (GPL-0307). With routability on and no regions, global placement ended normally::

    [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.
    [INFO GPL-1005] Routability final weighted congestion: 1.0048

A global route of the placed database (``congestion.tcl``) shows 9.1% of the routing resources used and no overflow on any layer. M2 and M3 carry most of it (14%).

Worst path
----------

All eight violations were the same path in each lane: the scan input port into the lane's ``scan_in`` pin, checked against the falling edge of that lane's converter clock::

    Startpoint: scan_in[7] (input port clocked by core_clk)
    Endpoint: g_lane[7].u_lane (falling edge-triggered flip-flop clocked by fclk7)
       401892.4   clock core_clk (rise edge)
       402445.1   data arrival time
       401920.0 v g_lane[7].u_lane/conv_fclk (xtc_lane)
       -350.7     macro clock tree delay
       slack (VIOLATED)                                    -912.9

The lane's chain begins on a converter-clock flop, so its model checks ``scan_in`` against ``conv_fclk``. In functional mode this is a crossing between unrelated clocks, and the timer picked the closest edges of the two periods. The fix is in ``constraints/xtc_top.func.sdc``: the eight paths are bounded by ``set_max_delay -ignore_clock_latency`` of one core period and have no hold check, like the lane's own crossings. In shift mode both ends are on scan_clk.

Every core_clk endpoint met timing. The worst was ``cmd_ready`` at +9.1 ps, from the reset register that masks it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 (stand-in, regions)
     - This run
   * - Die (um)
     - 530.1 x 215.1
     - 599.0 x 217.1
   * - WNS / TNS at SS (ps)
     - -2,351 / -1,487,451
     - -912.9 / -5,710 (scan_in only)
   * - Worst core_clk slack (ps)
     - -2,351
     - +9.1
   * - Hold WNS (ps)
     - +25
     - +11.9
   * - Standard cells placed
     - 53,028
     - 49,418
   * - Standard-cell area (um2)
     - not recorded
     - 5,946
   * - Spine utilization
     - not recorded
     - 16.4%
   * - SLVT share
     - 4.5%
     - 0.1% (36 cells)
   * - Global route overflow
     - not run
     - 0

The early check (``signoff run signoff/xtc_top.toml --early``) passed every check it runs on this database with the scan_in exceptions added (lock, placement taps, sdc, constrained, exceptions) and ended SIGNOFF PARTIAL.

Not checked
-----------

After placement 29 pins on the scan enable tree were still over the 320 ps slew limit, by at most 31.6 ps. The lane views are estimates from a placed lane with ideal clocks, so every path into or out of a lane is an estimate too. Clock tree, routing and the shift mode were not run.
