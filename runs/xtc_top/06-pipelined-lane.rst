Top on the pipelined lane, from an empty build
==============================================

Both levels were built with ``make top-place`` in a fresh clone of commit 9bc58dc with an empty ``build/``, so the lane went through synthesis, floorplan, placement and its views first, on six cores for the top and eight for the lane. The whole make took 16 min 13 s.

The lane of this build meets setup at SS after placement repair (``wns max 0.0``, worst slack +0.1 ps) at 58.0% utilization and 34,858 cells. The die follows from the lane's LEF (149.904 x 59.94 um) and comes to 631.8 x 222.48 um, with the channels at 10 um. The top's report::

    tns max 0.00
    wns max 0.00
    worst slack max 18.80
    worst slack min 17.56
    vt_share SL      0 cells   0.0%
    utilization 15.0% (49843 standard cells, 5956 um2 in 39606 um2 of rows)

and the global route estimate has no overflow on any layer (8.8% of the resources used, M7 at 0.1%).

The worst core-clock endpoints are ``cmd_ready`` (+25.4 ps against its 520 ps outside budget, still driven from the one merged reset flop), then the arbiter's round-robin pointer and ``res_data`` at about +57 to +62 ps. The ``scan_in`` paths into the lanes' converter-clock flops keep 284 ps or more under their one-period bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (lane 153.8 x 61.6 um)
     - This run (lane 149.9 x 59.9 um)
   * - WNS / TNS at SS (ps)
     - +16.2 / 0
     - +18.8 / 0
   * - Worst hold, ideal clocks (ps)
     - +15.4
     - +17.6
   * - Standard cells
     - 49,878
     - 49,843
   * - Die (um)
     - 647.4 x 225.7
     - 631.8 x 222.5
   * - Overflow
     - 0
     - 0

All figures rest on ideal clocks, placement parasitics and the placed lane's Liberty, so they are estimates. Not run: clock trees, routing, FF hold, shift-mode timing.
