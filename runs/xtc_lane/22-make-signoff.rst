Lane in make signoff from a clean checkout, commit c5d8d42
==========================================================

This is the lane's part of one ``make signoff`` run on a fresh clone of commit c5d8d42, with an empty build folder and an empty HOME, on 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``, started 06:33 UTC on 2026-12-26). The top's part is run xtc_top/40-make-signoff. The lane's RTL and flow inputs are those of release 1.1 (commit aa45e70); since then its rules gained the hand-off SDC (``flow/handoff_sdc.tcl``), which runs after the views.

The lane's flow and views ran from 06:33 to 07:19, and its sign-off from 07:19 to 07:29.

Sign-off
--------

::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_vector_cycles=25.5 bench_shot_latency_cycles=19 synth_cells=34913 die_area_um2=8985.2 core_area_um2=8772.5 cell_area_um2=5199.6 wire_length_um=1.6742e+05 power_mw=5.0174 period_ns=0.9412 setup_slack_ns=0.014121 hold_slack_ns=0.00884 timed_endpoints=18572 exceptions=9 excepted_endpoints=4260 max_delays_ns=0.9412
    SIGNOFF PASS xtc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every figure that sign-off prints is that of run xtc_lane/21-make-signoff. Against release 1.1's build (kept), the lane's Liberty models at SS, TT and FF, its abstract LEF and its netlist are identical byte for byte; its SPEF differs only in the date line of the header, and its GDS and final database were not compared beyond their checksums, which differ. The mutant survivors are those of run 21 (9, 29, 102 and 109).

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
   * - Cells, cell area
     - 78,000
     - 35,845 placed, 5,199.6 um2
   * - Clock slew at TT (ps)
     - 60
     - 52.2
   * - IR drop, VDD / VSS
     - 0.8%
     - 0.43% / 0.32% (3.04 / 2.21 mV)
   * - Power at the workload, clock, leakage
     - 
     - 5.02 mW, 0.83 mW, 0.049 mW
   * - Coverage, lines / branches
     - 90%
     - 99.1% / 98.9%
   * - Mutants, all / control
     - 85% / 70%
     - 93.3% / 90.0%

The project's scripts on the lane: ``check_floorplan`` passes (58.0% placed, 149.904 x 59.94 um, 2.50:1; every M2 rail within 2.75 um (VDD) and 2.94 um (VSS) of a via), ``scan_shift.sh`` shifts its one chain of 4,540 flops and 1 latch through the signed-off ECO netlist, and ``handoff_sdc.sh`` reads each of the lane's six hand-off SDC files (two modes, three corners) alone and gives sign-off's port slacks within 0.001 ps. The lane's skew inside the top is in run xtc_top/40-make-signoff.
