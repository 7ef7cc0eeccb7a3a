Lane in make signoff from a clean checkout, commit 6c51370
==========================================================

This is the lane's part of one ``make signoff`` run on a fresh clone of commit 6c51370, with an empty build folder and an empty HOME, on 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``). The run started at 15:44 UTC on 2026-12-24. ``make lane-views`` took about 50 minutes and the lane's ``signoff run`` 14 minutes. It is the first ``make signoff`` of the lane's own core clock tree. The top's part of the same run is recorded in run xtc_top/23-make-signoff.

Sign-off
--------

::

    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 5199.6, recorded as 5479.6 (within 110)
            fail power_mw: 5.0174, recorded as 6.6007 (within 0.132)
            fail wire_length_um: 1.6742e+05, recorded as 1.7172e+05 (within 3.43e+03)
    SIGNOFF FAIL xtc_lane (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every check but ``record`` passes. ``record`` compares with runs/signoff.csv, which still held the figures of the stock tree (run xtc_lane/14-make-signoff). The lane came out identical in every figure to run xtc_lane/17-own-tree, which was built at 5 threads from an older placed database, so the lane's flow gives the same layout at both thread counts. A second sign-off of the same build with ``--record`` (3 jobs, its own output folder) gave ``SIGNOFF PASS xtc_lane: 26 passed`` and wrote the new figures into runs/signoff.csv, which is committed with this record. ``lock`` had nothing to compare in the clone, which has no locked files beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run 14 (stock tree)
   * - Setup slack, func, SS (ps)
     - 0
     - +14.1
     - +13.0
   * - Hold slack, func, FF (ps)
     - 0
     - +8.8
     - +6.3
   * - Setup and hold slack, shift, SS / FF (ps)
     - 0
     - +109.1 and +26.7 / +37.0 and +8.8
     - +179.6 and +28.8 / +65.2 and +6.6
   * - core_clk insertion and skew, SS (ps)
     - 250, 80
     - 202.1, 41.4
     - 297.5, 78.4
   * - core_clk insertion and skew, FF (ps)
     - 
     - 129.6, 34.7
     - 
   * - Clock slew at TT (ps)
     - 60
     - 52.2
     - 26.5
   * - Port skew, core_clk at SS (ps)
     - 47.1
     - 19.5
     - 
   * - Cells, cell area
     - 78,000
     - 35,842, 5,199.6 um2
     - 36,647, 5,479.6 um2
   * - IR drop
     - 0.8%
     - 0.43% (3.04 mV)
     - 0.41% (2.85 mV)
   * - Power at the workload
     - 
     - 5.02 mW
     - 6.60 mW
   * - Coverage, lines / branches
     - 90%
     - 99.1% / 98.9%
     - 99.1% / 98.9%
   * - Mutants, all / control
     - 85% / 70%
     - 93.3% / 90.0%
     - 93.3% / 90.0%

The shift mode's setup from ``scan_in`` to the first capture flop is smaller than with the stock tree, because the test clock mux now takes its core clock through six BUFx2 from a leaf (lane record 17), and it passes at every corner. Clock slew at TT rose to 52.2 ps on the MAC's sample registers, inside the 60 ps limit.
