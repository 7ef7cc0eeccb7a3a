Lane outline from the pipelined RTL
===================================

The outline was derived again from the pipelined lane, whose placed cells take 5,100 um2 (previous record). The placed area is what the 58% target applies to, and it is only 1% above the synthesized area, because timing-driven global placement already buffers the nets and the post-placement repair has little left to fix.

Derivation
----------

The core is inset from the die by 0.432 um on the left and right (one step of the grid below) and by one row pair (0.54 um) at the bottom and top. Width is kept on a 0.432 um grid, the least common multiple of the 0.054 um site and the 0.048 um M5 track pitch, so that the converter and spine pins on M5 sit on tracks at the same offsets in every lane. Height is kept in row pairs, so that the M1 and M2 rails and the M6 straps line up in a lane and its turned twin.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Placed cell area
     - 5,100 um2
   * - Core area at 58%
     - 5,100 / 0.58 = 8,793 um2
   * - Die height H from (2.5 H - 0.864)(H - 1.08) = 8,793
     - 60.02 um
   * - Height in row pairs (111 x 0.54)
     - 59.94 um
   * - Width 2.5 H on the 0.432 um grid (347 x 0.432)
     - 149.904 um
   * - Core
     - 149.04 x 58.86 um = 8,772.5 um2
   * - Expected utilization
     - 58.1%

The previous outline (141.696 x 57.24 um) came from the first synthesis before pipelining, and the interim one (153.792 x 61.56 um) assumed more growth from synthesis to placement than there was.

Placement
---------

Two runs were made at this outline. The first used the same RTL as the previous record. The second picked up an edit of the coefficient file that arrived during the run. The views for the top were written from it, but its ``scan_out`` was wrongly connected (see the next record)::

    tns max -2.9
    wns max -1.8
    worst slack min 24.2
    cells 34685
    cell_area_um2 5076.1
    utilization_pct 57.9
    slvt_share_pct 0.1

The worst path now runs from the MAC's coefficient pair select into the coefficient file's pending value, that is the saturating add of an update delta, 26 cells with a buffer tree of fanout 10, 35 and 5 on the select::

    Startpoint: u_mac.coefficient_pair[1]$_SDFFE_PP0P_
    Endpoint:   u_coefficients.pending_value[13]$_DFFE_PP_
    arrival 885.9 ps, required 884.1 ps, slack -1.8 ps

This is within the target of about -47 ps at SS, and the repair did it with almost no SLVT cells. No RTL change is needed for placement. The selects that fan out to whole words (``u_mac.coefficient_pair``, ``u_integrator.error_pair``) lead the list and are the first to look at if the clock tree takes more margin than planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Interim outline
     - 149.904 x 59.94 um
     - With the coefficient file edit
   * - Cells placed
     - 35,008
     - 34,858
     - 34,685
   * - Cell area placed (um2)
     - 5,100
     - 5,087
     - 5,076
   * - Utilization placed
     - 55.1%
     - 58.0%
     - 57.9%
   * - WNS / TNS at SS (ps)
     - -2.3 / -7.1
     - -3.5 / -224.8
     - -1.8 / -2.9
   * - Worst hold, ideal clocks (ps)
     - 24.4
     - 24.5
     - 24.2
   * - SLVT share placed
     - 0.7%
     - 0.4%
     - 0.1%

Checks
------

The floorplan script passes all 14 checks on the placed database and on the database after global placement (57.9% on both). ``signoff run signoff/xtc_lane.toml --early`` passes lock, placement, constrained, exceptions and sdc on both databases (SIGNOFF PARTIAL, which is the best verdict of an early run). Its earlier note on a hold false path inside one clock is gone.

That note came from the crossing exceptions, which ended on whole registers. A synchronizer's first stage is also a scan flop, so its SI pin, stitched to the previous flop of its own clock, fell under the hold false path from the other clock's side as well. The exceptions now end on the D pins of the crossing registers, and on the SI pins only at the two junctions where the chain changes clock, each from the other clock. The early run's audit lists 34 endpoints from ``fclk`` to ``core_clk`` and 6 the other way, all between the two clocks.

The CI stages, synthesis, floorplan and global placement (``make lane-gpl``), take about 5 minutes at 8 threads: 1.5 for synthesis, 1.3 for the floorplan and 2.1 for global placement. The floorplan script takes a second and the early sign-off 25 s on top.

Not checked here: clock tree, routing, hold with a built tree, sign-off timing. The views are estimates, from placement parasitics and ideal clocks.
