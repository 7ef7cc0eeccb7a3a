Lane in make signoff from a clean checkout, commit d1618fa
==========================================================

This is the lane's part of one ``make signoff`` run on a fresh clone of commit d1618fa, with an empty build folder and an empty HOME, on 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``, started 04:04 UTC on 2026-12-25, ended 08:18). The top's part is run xtc_top/28-make-signoff. The lane's inputs are those of commit 6c51370 (lane record 18); commit d1618fa changed only the top's ECO stage and documents.

Sign-off
--------

::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_vector_cycles=25.5 bench_shot_latency_cycles=19 synth_cells=34913 die_area_um2=8985.2 core_area_um2=8772.5 cell_area_um2=5199.6 wire_length_um=1.6742e+05 power_mw=5.0174 period_ns=0.9412 setup_slack_ns=0.014121 hold_slack_ns=0.00884 timed_endpoints=18572 exceptions=9 excepted_endpoints=4260 max_delays_ns=0.9412
    SIGNOFF PASS xtc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lane came out identical to run xtc_lane/19-make-signoff: its Liberty models at SS and FF, its abstract LEF and its netlist have the same checksums as run 19's, and its SPEF differs only in the date line. The figures below are therefore those of runs 18 and 19.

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

The project's scripts on the lane: ``check_floorplan`` passes (58.0% placed, 149.904 x 59.94 um, 2.50:1), ``scan_shift.sh`` shifts its one chain of 4,540 flops and 1 latch through the signed-off netlist, and ``slvt_share.tcl`` gives 0.4% (127 of 35,845 cells). The lane's skew inside the top, from ``flat_timing.sh`` of this run, is 41.4 ps at SS and 34.7 ps at FF.
