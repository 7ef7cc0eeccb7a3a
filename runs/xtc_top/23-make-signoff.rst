Top in make signoff from a clean checkout, commit 6c51370
=========================================================

This is the top's part of one ``make signoff`` run on a fresh clone of commit 6c51370, with an empty build folder and an empty HOME (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``, started 15:44 UTC on 2026-12-24). The lane's part is run xtc_lane/18-make-signoff. It is the first ``make signoff`` with the lane's own core clock tree, the scan order through the lanes first, the top's ECO stage and ``make top-handoff``. Routing took 51 minutes at 8 threads and ended with 0 violations. The ECO stage found setup +34.6 ps and hold +4.2 ps (FF) on its extraction and left the database unchanged. The hand-off views were written, and every project script ran.

.. image:: 23-make-signoff.png

Sign-off
--------

::

    FAIL  rtl          7 of 8 items passed, 915 s
            fail pending/registers: nothing fails under the pending row xtc_top:rtl:registers: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail xtc_lane: /var/cache/xtc/final_build/signoff/xtc_lane/report.json says FAIL
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 173.51, recorded as 186.26 (within 3.73)
    SIGNOFF FAIL xtc_top (not signed off): 26 passed; failed: rtl, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

All three failures are bookkeeping, and each is fixed on main since:

- rtl: with sign-off 1.6d, every register of the top is proved equal to the RTL or matched over 64 random runs of 20,000 cycles. 152 of 27,444 compare points, the result queues' ``held_word`` bits, rest on those random cycles and are not a full proof. The pending row of the constant result-entry bits therefore matched nothing, and it was removed (commit b513fdd).
- levels reads the lane's verdict, which failed only on ``record`` (lane record 18).
- record: power at the workload fell from 186.3 to 173.5 mW with the lane's own tree. runs/signoff.csv now holds this run's figures, written by a sign-off of the same build with ``--record`` and its own output folder.

drc, lvs, equiv, gatesim, bench, coverage, mutants, clocks, ir and every timing check pass.

With those fixes (commit 2d07725), the same build was signed off again from a clone that reads this run's build folder, the lane at 4 jobs and the top at 6::

    SIGNOFF PASS xtc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xtc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels therefore pass sign-off on this build, but not within one ``make signoff``, and flat block skew misses (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run 19
   * - Setup slack, func, SS (ps)
     - 0
     - +67.3
     - +57.2
   * - Hold slack, func, SS / FF (ps)
     - 0
     - +38.5 / +4.2
     - +20.2 / +0.5
   * - Clock slew at TT (ps)
     - 60
     - 49.7
     - 38.9
   * - Port skew, core_clk at SS (ps)
     - 47.1
     - 24.8
     - 
   * - IR drop, VSS / VDD
     - 2.2%
     - 2.13% / 1.81%
     - 2.02% / 1.81%
   * - Placed cells, cell area
     - 
     - 53,325, 6,955.7 um2
     - 54,624, 7,050.0 um2
   * - Power at the workload
     - 
     - 173.5 mW
     - 186.3 mW
   * - Coverage, lines / branches
     - 90%
     - 98.6% / 98.0%
     - 
   * - Mutants, all / control
     - 85% / 70%
     - 86.7% / 95.0%
     - 

The project's scripts: ``check_floorplan`` passes at both levels, and so do ``xstate.sh``, ``bench_figures.sh`` (25.5 cycles a vector, 19 cycles shot-end latency on every lane), ``scan_shift.sh`` (eight chains of 5,476 to 5,646 flops, each through its own lane first) and ``slvt_share.tcl`` (0.4% lane, 0.5% top).

Flat timing
-----------

``flat_timing.sh`` fails on block skew at SS alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Setup / hold, func (ps)
     - 0
     - +14.1 / +26.7
     - +236.6 / +4.2
   * - Setup / hold, shift (ps)
     - 0
     - +872.3 / +26.7
     - +906.0 / +4.2
   * - core_clk insertion (ps)
     - 600
     - 520.4
     - 349.8
   * - Block skew (ps)
     - 100
     - 138.0 (missed)
     - 89.7
   * - Skew within each lane (ps)
     - 80
     - 41.4
     - 
   * - Capture spread, worst lane (ps)
     - 150
     - 21.0
     - 

The lanes' flops now span 426.8 to 471.7 ps at SS. The top's flops span 382.4 to 520.4 ps, but 98% of them lie between 406 and 476 ps. The latest are 64 ``beat_data`` flops of slice 0 behind far-sink buffers of ``cts_repair.tcl`` (a BUFx4 at the end of a 52 um wire, 513 to 520 ps). The earliest is one ``held_word`` flop hung directly on a tree buffer of column 0's register root (382.4 ps). Run xtc_top/24-clock-balance takes up both ends on this build's routed database.
