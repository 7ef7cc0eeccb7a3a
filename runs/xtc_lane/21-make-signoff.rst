Lane in make signoff from a clean checkout, commit aa45e70
==========================================================

This is the lane's part of one ``make signoff`` run on a fresh clone of commit aa45e70, with an empty build folder and an empty HOME, on 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``, started 12:20 UTC on 2026-12-25, ended 16:33 with exit status 0). The top's part is run xtc_top/31-make-signoff. The lane's flow inputs are those of commit 6c51370 (lane record 18); the commits since then changed the top's ECO stage and power grid, the build stamps (which may now hash settings too), the reference model's handling of a link reset at a shot's end, the floorplan check, the pending list, run records and documents.

The lane's flow ran from 12:20 to 13:04, and its sign-off from 13:04 to 13:15.

Sign-off
--------

::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_vector_cycles=25.5 bench_shot_latency_cycles=19 synth_cells=34913 die_area_um2=8985.2 core_area_um2=8772.5 cell_area_um2=5199.6 wire_length_um=1.6742e+05 power_mw=5.0174 period_ns=0.9412 setup_slack_ns=0.014121 hold_slack_ns=0.00884 timed_endpoints=18572 exceptions=9 excepted_endpoints=4260 max_delays_ns=0.9412
    SIGNOFF PASS xtc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every figure that sign-off prints is that of run xtc_lane/20-make-signoff. The views' checksums were not compared with run 20's, whose build was not kept. The mutant survivors are those of run 20 (9, 29, 102 and 109).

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
   * - core_clk skew inside each lane, flat, SS / FF (ps)
     - 80
     - 41.4 / 34.7
   * - Cells, cell area
     - 78,000
     - 35,845 placed, 5,199.6 um2
   * - Clock slew at TT (ps)
     - 60
     - 52.2
   * - IR drop, VDD / VSS
     - 0.8%
     - 0.43% / 0.32% (3.04 / 2.21 mV)
   * - Power at the workload
     - 
     - 5.02 mW
   * - Coverage, lines / branches
     - 90%
     - 99.1% / 98.9%
   * - Mutants, all / control
     - 85% / 70%
     - 93.3% / 90.0%

The project's scripts on the lane: ``check_floorplan`` passes (58.0% placed, 149.904 x 59.94 um, 2.50:1; every M2 rail within 2.75 um (VDD) and 2.94 um (VSS) of a via), ``scan_shift.sh`` shifts its one chain of 4,540 flops and 1 latch through the signed-off ECO netlist, and ``slvt_share.tcl`` gives 0.4% (127 of 35,845 cells). The lane's skew inside the top, from ``flat_timing.sh`` of this run, is 41.4 ps at SS and 34.7 ps at FF in every lane, with capture spreads of 20.3 to 21.7 ps at SS and 7.8 to 8.9 ps at FF.
