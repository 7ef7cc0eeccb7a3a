Top in make signoff from a clean checkout, commit d1618fa: flat timing passes, VSS drop misses by 0.01%
========================================================================================================

This is the top's part of one ``make signoff`` run on a fresh clone of commit d1618fa, with an empty build folder and an empty HOME (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``, started 04:04 UTC on 2026-12-25, ended 08:18, 4 h 14 min). The lane's part is run xtc_lane/20-make-signoff. At 05:40, while the top was in placement, the clone was fast-forwarded to commit a394785, which changes only runs/ (top record 27, runs.csv, and the setup and hold figures of runs/signoff.csv); every flow input is that of d1618fa, and the top's sign-off, which began at 07:17, read the renewed file.

The ECO stage balanced the clock, repaired hold on its extraction, and the flow's route step routed the edited top in a session of its own (commit 423a2b2, merged as d1618fa)::

    clock balance: 32 size steps on late leaves, top's latest flop now 511.1 ps
    clock balance: lanes' flops 405.1 to 463.4 ps, top's flops 382.5 to 511.1 ps, floor 439.1 ps
    clock balance: 612 delay cells ahead of 450 leaves
    ECO: 201 flops below 9 buffers that got a chain for their own flops repaired with 10.0 ps more hold uncertainty
    ECO: worst setup 35.7 ps, worst hold -8.3 ps on the extracted layout
    ECO: 636 cells added, 1448 moved, 3129 nets to route
    ECO: worst setup 54.2 ps, worst hold 4.2 ps after routing

The stage took 06:19 to 07:16, most of it the route step.

Sign-off
--------

::

    PASS  size         2 of 2 items passed, 37 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  bench        23 of 23 items passed, 77 s
    PASS  coverage     4 of 4 items passed, 122 s
    PASS  placement    4 of 4 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  crossings    6 of 6 items passed, 378 s
    PASS  gatesim      24 of 24 items passed, 423 s
    PASS  lvs          7 of 7 items passed, 643 s
    PASS  rtl          7 of 7 items passed, 726 s
    PASS  grid         7 of 7 items passed, 794 s
    PASS  power        11 of 11 items passed, 1141 s
    PASS  mutants      2 of 2 items passed, 1218 s
    PASS  parasitics   3 of 3 items passed, 1251 s
    PASS  electrical   13 of 13 items passed, 1251 s
    PASS  slack        36 of 36 items passed, 1252 s
    PASS  corners      11 of 11 items passed, 1252 s
    PASS  exceptions   3 of 3 items passed, 1634 s
    PASS  clocks       10 of 10 items passed, 1635 s
    PASS  constrained  19 of 19 items passed, 1635 s
    PASS  sdc          30 of 30 items passed, 1635 s
    PASS  macros       15 of 15 items passed, 1851 s
    FAIL  ir           1 of 2 items passed, 2052 s
    PASS  routing      6 of 6 items passed, 2240 s
    PASS  drc          3 of 3 items passed, 2291 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
            fail drop/VSS: 2.2096 % (at most 2.2), 15.5 mV at hold22072 (532.359, 132.84)
    figures: bench_vector_cycles=25.5 bench_shot_latency_cycles=19 synth_cells=35161 die_area_um2=1.4466e+05 core_area_um2=1.428e+05 cell_area_um2=7003.8 wire_length_um=4.5076e+05 power_mw=173.87 period_ns=0.9412 setup_slack_ns=0.077822 hold_slack_ns=0.004204 timed_endpoints=37820 exceptions=10 excepted_endpoints=20 max_delays_ns=0.9412
    SIGNOFF FAIL xtc_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Every check passes but ir, whose VSS drop is 0.0096% (0.07 mV) over the limit. The VDD drop is 1.81%. The mutant survivors are those of run 26.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run 26 (release 1.0, balance off)
   * - Setup slack, func, SS (ps)
     - 0
     - +77.8
     - +69.8
   * - Hold slack, func, SS / FF (ps)
     - 0
     - +9.6 / +4.2
     - +35.9 / +5.4
   * - Clock skew at the top's own flops, SS (ps)
     - 
     - 87.5
     - 205.3
   * - Clock slew at TT (ps)
     - 60
     - 49.2
     - 49.4
   * - Port skew, core_clk at SS (ps)
     - 47.1
     - 19.8
     - 24.1
   * - IR drop, VDD / VSS
     - 2.2%
     - 1.81% / 2.21%
     - 1.81% / 2.13%
   * - Placed cells, cell area
     - 
     - 53,961, 7,003.8 um2
     - 53,325, 6,955.7 um2
   * - Power at the workload, clock power
     - 
     - 173.9 mW, 6.19 mW
     - 173.5 mW, 5.83 mW
   * - Coverage, lines / branches
     - 90%
     - 98.6% / 98.0%
     - 98.6% / 98.0%
   * - Mutants, all / control
     - 85% / 70%
     - 86.7% / 95.0%
     - 86.7% / 95.0%

The VSS drop
------------

The worst point is the same as in run 26 (2.13% there, at ``g_lane[3].u_slice._3603_``, 532.575 132.84), and 2.1999% in top record 27 on run 23's build. The 82 points above 14 mV all lie on one M1/M2 rail row at y 132.84, from x 514 to 534, just above column 3's regfile (``g_lane[3].u_slice.u_acc_regfile.u_macro``, 520.648 97.2 to 529.008 130.8). Reading the power grid of this run's database around it:

- the rail runs from x 417.582 to 534.006, and its via stacks to M5 stand at x 508.93 and 514.33 only;
- the core grid's M5 straps at x 519.72, 525.12 and 530.52 start at y 133.357, where the regfile's power grid halo of 2 um (``define_pdn_grid -macro ... -halo {2 2 2 2}``) ends, and the next rail row up, at y 133.38, has its via stacks there;
- the cell rows start 2 um above the macro (``MACRO_ROWS_HALO_Y`` = 2), so the first row's rail at y 132.84 lies inside the grid's halo.

So the 20 um of that rail east of x 514.33 are fed from one end through the 18 nm M1 and M2 rails, and the cells on it (hold buffers and slice 3 logic) set the block's worst drop. The ECO stage (delay cells, hold buffers and the new routing) added about 0.08% there. The cause is in the floorplan's power grid, and the fix (a halo that lets the straps reach the first row, or rows that start above the straps' ends, at every macro edge) needs the top rebuilt from its floorplan. It has not been tried yet. ``signoff/pending`` lists the item as ``xtc_top:ir:drop/VSS`` with this cause. With that row, ``signoff run signoff/xtc_top.toml --only ir`` on this build (its own output folder, 08:29 to 08:39 UTC) gave::

    OPEN  ir           1 of 2 items passed, 605 s
    SIGNOFF PARTIAL xtc_top (not signed off): 0 passed; open: ir; not run: ...

Project scripts
---------------

``check_floorplan`` passes at both levels ("all floorplan checks passed"), and so do ``xstate.sh``, ``bench_figures.sh`` (25.5 cycles a vector and 19 cycles shot-end latency on every lane), ``scan_shift.sh`` (eight chains of 5,476 to 5,646 flops, each through its lane first) and ``slvt_share.tcl`` (0.5%, 288 of 53,961 cells). ``flat_timing.sh`` passes in both modes at SS and FF. Its lines for lane 0 (lanes 1 to 7 give the same skew)::

    flat setup func SS: WNS 14.1 ps, TNS 0.0 ps, limit 0 pass
    flat hold func SS: WNS 9.6 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk insertion SS: 513.1 ps at g_lane[0].u_slice.beat_data[22]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block SS: 87.6 ps, limit 100 pass
    flat core_clk skew g_lane[0].u_lane SS: 41.4 ps over 4286 flops, limit 80 pass
    flat capture spread g_lane[0].u_lane SS: 21.0 ps, limit 150 pass
    flat setup func FF: WNS 227.1 ps, TNS 0.0 ps, limit 0 pass
    flat hold func FF: WNS 4.2 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk insertion FF: 347.8 ps at g_lane[1].u_slice.trace_low[0]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block FF: 62.7 ps, limit 100 pass
    flat core_clk skew g_lane[0].u_lane FF: 34.7 ps over 4286 flops, limit 80 pass
    flat capture spread g_lane[0].u_lane FF: 8.1 ps, limit 150 pass
    flat setup shift SS: WNS 871.3 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift SS: WNS 9.6 ps, TNS 0.0 ps, limit 0 pass
    flat setup shift FF: WNS 905.5 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift FF: WNS 4.2 ps, TNS 0.0 ps, limit 0 pass
    FLAT TIMING PASS

Block skew at SS went from 137.2 ps (run 26) to 87.6 ps, 12.4 ps inside the limit; the earliest flop comes 425.5 ps after the pin (the latest less the skew; the script does not name it). ``make signoff`` ended with an error, from the top's sign-off alone.

.. image:: 28-make-signoff.png

The picture is the routed top of this run.

Decision
--------

The balance stays on in the flow: it meets the block skew requirement with margin at both corners, and the miss it leaves is 0.07 mV of VSS drop on one rail whose cause is in the power grid. The pending row stands until the grid is mended and a ``make signoff`` passes. Release 1.0 (commit 69c8db0) remains the last commit whose ``make signoff`` gave SIGNOFF PASS at both levels.
