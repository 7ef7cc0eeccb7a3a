Lane in make signoff from a clean checkout, commit bd2b8ac
==========================================================

This is the lane's part of one ``make signoff`` run on a fresh clone of commit bd2b8ac, with an empty build folder and an empty HOME, on 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``, started 00:05 UTC on 2026-12-25, ended 03:26). The top's part is run xtc_top/26-make-signoff. The lane's inputs are those of commit 6c51370 (lane record 18).

Sign-off
--------

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lane came out identical to runs xtc_lane/17-own-tree and 18-make-signoff in every figure that sign-off reports: its Liberty model at SS has the same checksum as run 18's, and the figures below are those of run 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
   * - Setup slack, func, SS (ps)
     - 0
     - +14.1
   * - Hold slack, func, FF (ps)
     - 0
     - +8.8
   * - Setup and hold slack, shift, SS / FF (ps)
     - 0
     - +109.1 and +26.7 / +37.0 and +8.8
   * - core_clk skew inside each lane, flat, SS / FF (ps)
     - 80
     - 41.4 / 34.7
   * - Clock slew at TT (ps)
     - 60
     - 52.2
   * - Cells, cell area
     - 78,000
     - 35,845 placed, 5,199.6 um2
   * - IR drop
     - 0.8%
     - 0.43% (3.04 mV)
   * - Power at the workload
     - 
     - 5.02 mW
   * - Coverage, lines / branches
     - 90%
     - 99.1% / 98.9%
   * - Mutants, all / control
     - 85% / 70%
     - 93.3% / 90.0%

The project's scripts on the lane: ``check_floorplan`` passes (58.0% placed, 149.904 x 59.94 um, 2.50:1), ``scan_shift.sh`` shifts its one chain of 4,540 flops and 1 latch through the signed-off netlist, and ``slvt_share.tcl`` gives 0.4% (127 of 35,845 cells).
