Lane in make signoff from a clean checkout
==========================================

This is the lane's part of one ``make signoff`` run on a fresh clone of commit 88b24f3, with an empty build folder and an empty HOME, on 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``). The run started at 11:49 UTC. ``make lane-views`` took 1 hour 49 minutes, of which detailed routing took 70, because two other lane and top runs shared the machine. The lane's ``signoff run`` then took 18 minutes. The top's part of the same run is recorded in run xtc_top/12-make-signoff.

Sign-off
--------

::

    SIGNOFF PASS xtc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

``lock`` had nothing to compare in the clone, which has no locked files beside it. ``record`` passed, so every figure in runs/signoff.csv matched this run.

The routed lane came out identical to run xtc_lane/10-clean-build in every figure that both runs report. Detailed routing took the same seven passes (9,537, 1,210, 992, 63, 1, 1 and 0 violations), so the flow repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
   * - Setup slack, func, SS (ps)
     - 0
     - +13.0
   * - Hold slack, func, FF (ps)
     - 0
     - +6.3
   * - Setup and hold slack, shift, SS / FF (ps)
     - 0
     - +179.6 and +28.8 / +65.2 and +6.6
   * - Placed cells
     - 78,000
     - 36,647
   * - Utilization, placed / routed
     - 58% placed
     - 57.9% / 62.8%
   * - Die, core (um)
     - 
     - 149.904 x 59.94, 149.04 x 58.86
   * - IR drop
     - 0.8%
     - 0.41% (2.85 mV)
   * - Clock slew (ps)
     - 60
     - 26.5
   * - Power at the workload
     - 
     - 6.60 mW
   * - SLVT share
     - 28%
     - 0.6%
   * - core_clk insertion at SS, flat with extraction (ps)
     - 250
     - 297.5 (missed)
   * - core_clk skew at SS (ps)
     - 80 (60 target)
     - 78.4

The lane's floorplan check, run by the same ``make signoff`` on the placed database, is reported with the top's scripts in run xtc_top/12-make-signoff.

Not done
--------

* The insertion budget (297.5 ps against 250), as in run 10. It stands in the pending list.
