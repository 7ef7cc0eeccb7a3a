Registered result path
======================

This run is on the RTL of commit 2ead489, in which every signal between a slice and the arbiter or the command decoder leaves and arrives at a flop, and the result queue's lost count has its own cycle. The flow is that of run 02 with the scan_in crossings bounded in ``constraints/xtc_top.func.sdc``.

Setup is met at SS in functional mode with 5% OCV and the uncertainty, and the 2.35 ns miss of run 01 is gone. Global placement reported a worst slack of -12.9 ps before repair, and ``repair_timing`` closed the last endpoint (``cmd_ready``, -2.4 ps) with one resize.

Worst paths
-----------

The worst core_clk paths are now short in logic and long in wire:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ps)
     - Cause
   * - ``u_reset.slice_reset_n[0]``
     - ``cmd_ready`` (520 ps outside)
     - 5 (NOR2 and buffers)
     - +14.4
     - the one reset flop sits near the die centre, about 270 um from the right edge
   * - ``res_ready`` (375 ps outside)
     - ``u_arbiter.res_data[16]``
     - 4 buffers, OR3, a 32-load buffer, OA21, OA31
     - +30.8
     - the arbiter is placed at the die centre (median x = 319 um), so the four buffers from the pin take 292 ps
   * - ``conv0_data[11]``
     - ``g_lane[0].u_lane/conv_data[11]``
     - input buffer
     - +20.8
     - the lane's own capture model (457 ps of internal clock tree)

Both core paths have an RTL cause. The reset controller writes one register per lane, per slice and for the spine, so that each can sit beside what it resets, but synthesis merged all 17 into the single flop ``u_reset.slice_reset_n[0]``. That flop drives every lane's ``rst_n``, every slice and the links from one place. The arbiter's 1,386 cells spread from x = 228 to 486 um, because its registered copies of the eight queue heads pull it towards the slices while ``res_*`` sits on the right edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - This run
   * - WNS / TNS at SS (ps)
     - -912.9 / -5,710
     - +14.4 / 0
   * - Hold WNS (ps)
     - +11.9
     - +12.5
   * - Standard cells placed
     - 49,418
     - 49,398
   * - Standard-cell area (um2)
     - 5,946
     - 5,944
   * - SLVT share
     - 0.1%
     - 0.0% (7 cells)
   * - Spine utilization
     - 16.4%
     - 16.4%
   * - Global route overflow
     - 0
     - 0

The early check passed every check it runs (lock, placement taps, sdc, constrained, exceptions) and ended SIGNOFF PARTIAL. It notes that the eight ``scan_in`` ports are timed by their ``set_max_delay`` alone, since every path from them ends in a lane's converter clock.

Not checked
-----------

The slew into the lanes' ``scan_in`` pins reached 499 ps, because the lane's Liberty model has no ``max_transition`` and nothing limited it. The next run sets one in the flow constraints.
