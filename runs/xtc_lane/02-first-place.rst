First placement of the lane
===========================

The lane was taken through synthesis, floorplan and placement at ``TONES`` = 6 with the flow in ``flow/xtc_lane``. Synthesis mapped every flop to its scan twin (``SDFHx1`` or ``SDFLx1``) with SE on ``scan_en``, and the outline was sized from the synthesized area at 58% and an aspect of 2.5, giving 141.696 x 57.24 um. Placement was timing driven, followed by ``repair_design``, detailed placement and one round of ``repair_timing`` with SLVT allowed. Timing was read at SS with the functional constraints, 5% OCV and ideal clocks.

Two faults of the flow showed on the way. The first floorplan got 4,357 ``TIELOx1`` cells, one per tied SI pin, from ``repair_tie_fanout``::

    [INFO RSZ-0042] Inserted 4357 tie TIELOx1_ASAP7_75t_L instances.

We now stitch a first chain by name in the floorplan hook, before the ties are repaired, and stitch it again by location after global placement. After that the floorplan inserts 3 ties. The second fault was the scan enable. With ``scan_en`` held at 0 by case analysis, ``repair_design`` left its 4,430 loads on one unbuffered net (17 ns of slew). The flow constraints now leave ``scan_en`` free, and the sign-off constraints keep the case analysis.

The first report also showed the scan chain crossing between the clocks. ``SDFLx1`` keeps a setup check on SI whatever SE is, so ``scan_in`` to the first capture flop was timed against ``fclk`` at -328.6 ps. The two scan junctions are now found by query in the functional constraints and bounded like the other crossings.

With that, the worst path lies in the RTL's gradient multiplier::

    Startpoint: u_gradient.g0_sample_q[2]$_DFF_P_ (core_clk)
    Endpoint:   u_gradient.imag_low[19]$_DFF_P_ (core_clk)
    44 cells, a ripple of 10 FAx1 carries, arrival 1180.3 ps, required 884.9 ps
    slack -295.4 ps

Most of the 44 levels are ``FAx1`` and ``HAxp5`` cells chained through their carry outputs, each followed by an inverter, which is how the kit's adder map builds a sum. Over 4,000 endpoints fail, so repair cannot close it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placed
   * - Cells
     - 36,170
     - 39,235
   * - Cell area (um2)
     - 4,605
     - 4,907
   * - Utilization
     - 58.2%
     - 62.0%
   * - WNS / TNS at SS (ps)
     - n/a
     - -295.4 / -394,651
   * - Worst hold, ideal clocks (ps)
     - n/a
     - 21.9
   * - SLVT share
     - 0%
     - 10.0%

The floorplan script fails this database on utilization (62.0% against 58 +-2) and passes its other 13 checks. Not checked here: clock tree, routing and sign-off timing.
