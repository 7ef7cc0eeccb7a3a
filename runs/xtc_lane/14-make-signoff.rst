Lane in make signoff from a clean checkout, commit 3a8e31a
==========================================================

This is the lane's part of one ``make signoff`` run on a fresh clone of commit 3a8e31a, with an empty build folder and an empty HOME, on 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``). The run started at 02:01 UTC on 2026-12-24 and ran under one make without a break. ``make lane-views`` took 61 minutes and the lane's ``signoff run`` 11 minutes. A second top flow run shared the machine from 02:49 on. The top's part of the same run is recorded in run xtc_top/17-make-signoff.

No lane file has changed since commit c93b0fa (run xtc_lane/13-make-signoff).

Sign-off
--------

::

    SIGNOFF PASS xtc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

``lock`` had nothing to compare in the clone, which has no locked files beside it. ``record`` passed on all 17 figures of runs/signoff.csv.

The routed lane came out identical to runs xtc_lane/10-clean-build, 11-make-signoff and 13-make-signoff in every figure that the runs report. This is the fourth build at 8 threads to give the same lane.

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
   * - Routed utilization
     - 
     - 62.8%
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
   * - Coverage, lines / branches
     - 90%
     - 99.1% / 98.9%
   * - Mutants, all / control
     - 85% / 70%
     - 93.3% / 90.0%

The mutant check lists four survivors, the same as in the earlier runs: an inverted bit of the read pointer's synchronizer (survivor 9), the gradient unit's reset term stuck at 0 (29) and its flush term stuck at 0 (102), and the elastic buffer's settle condition stuck at 1 (109). They are open weaknesses of the bench.

The lane's floorplan check, its SLVT share and its clock insertion and skew (flat, with the top) come from the same ``make signoff`` and are reported with the top's scripts in run xtc_top/17-make-signoff.
