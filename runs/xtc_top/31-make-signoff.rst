Top in make signoff from a clean checkout, commit aa45e70: SIGNOFF PASS, flat timing passes
=============================================================================================

This is the top's part of one ``make signoff`` run on a fresh clone of commit aa45e70, with an empty build folder and an empty HOME (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``, started 12:20 UTC on 2026-12-25, ended 16:33 with exit status 0, 4 h 13 min). The lane's part is run xtc_lane/21-make-signoff. The clone was not changed during the run. Against run 28 (commit d1618fa), the flow's one change is the top's power grid: each SRAM's grid keeps the core grid 1 um off the macro's top and bottom instead of 2 um (commit 2bd5882, top record 30), and ``check_floorplan`` holds every M2 rail within 6 um of a via. ``signoff/pending`` is empty.

The top's stages: synthesis 13:15 to 13:16, floorplan to 13:17, placement to 13:22, tree to 13:25, routing to 14:16, the final stage to 14:22, the ECO stage to 15:15, the hand-off views to 15:17, and sign-off from 15:17 to about 16:02. The tree stage inserted 13,978 hold buffers and global routing 272, as in run 28. The ECO stage::

    clock balance: 32 size steps on late leaves, top's latest flop now 511.0 ps
    clock balance: lanes' flops 405.7 to 463.3 ps, top's flops 382.4 to 511.0 ps, floor 439.0 ps
    clock balance: 791 buffers drive flops, 14 of them other clock pins too
    clock balance: 625 delay cells ahead of 466 leaves
    ECO: 201 flops below 9 buffers that got a chain for their own flops repaired with 10.0 ps more hold uncertainty
    ECO: worst setup 34.1 ps, worst hold -7.0 ps on the extracted layout
    ECO: 651 cells added, 1471 moved, 3184 nets to route
    ECO: worst setup 58.9 ps, worst hold 2.6 ps after routing

Sign-off
--------

::

    PASS  size         2 of 2 items passed, 35 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  bench        23 of 23 items passed, 74 s
    PASS  coverage     4 of 4 items passed, 108 s
    PASS  placement    4 of 4 items passed, 155 s
    PASS  crossings    6 of 6 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  gatesim      24 of 24 items passed, 356 s
    PASS  grid         7 of 7 items passed, 405 s
    PASS  rtl          7 of 7 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 740 s
    PASS  mutants      2 of 2 items passed, 923 s
    PASS  power        11 of 11 items passed, 1380 s
    PASS  macros       15 of 15 items passed, 1708 s
    PASS  electrical   13 of 13 items passed, 1823 s
    PASS  parasitics   3 of 3 items passed, 1825 s
    PASS  corners      11 of 11 items passed, 1826 s
    PASS  slack        36 of 36 items passed, 1827 s
    PASS  ir           2 of 2 items passed, 2020 s
    PASS  exceptions   3 of 3 items passed, 2442 s
    PASS  clocks       10 of 10 items passed, 2442 s
    PASS  constrained  19 of 19 items passed, 2442 s
    PASS  sdc          30 of 30 items passed, 2443 s
    PASS  drc          3 of 3 items passed, 2615 s
    PASS  routing      6 of 6 items passed, 2686 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ir items::

    drop/VDD 1.8081 % (at most 2.2), 12.7 mV at g_lane[1].u_slice.u_acc_regfile.u_macro (205.052, 114.144)
    drop/VSS 2.0123 % (at most 2.2), 14.1 mV at g_lane[3].u_slice.u_acc_regfile.u_macro (524.828, 113.76)

The VSS drop is the figure that top record 30 read on run 28's top with the new grid, and its worst point is the same: column 3's regfile's own supply pin, 0.19% inside the limit. The worst hold path at SS, TT and FF is the same scan-in path, ``g_lane[1].u_slice.u_results.read_held_address[5]`` to the SI pin of ``held_word[3][15]``, +2.6 ps at FF. The mutant survivors are those of run 28 (14, 18, 20, 23 and 107).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run 28 (2 um grid halo)
   * - Setup slack, func, SS (ps)
     - 0
     - +75.6
     - +77.8
   * - Hold slack, func, SS / FF (ps)
     - 0
     - +8.3 / +2.6
     - +9.6 / +4.2
   * - Clock skew at the top's own flops, SS (ps)
     - 
     - 92.6
     - 87.5
   * - Clock slew at TT (ps)
     - 60
     - 49.1
     - 49.2
   * - Port skew, core_clk at SS (ps)
     - 47.1
     - 17.4
     - 19.8
   * - IR drop, VDD / VSS
     - 2.2%
     - 1.81% / 2.01%
     - 1.81% / 2.21%
   * - Placed cells, cell area
     - 
     - 53,979, 7,005.2 um2
     - 53,961, 7,003.8 um2
   * - Wire length (um)
     - 
     - 450,974
     - 450,760
   * - Power at the workload, clock power
     - 
     - 173.9 mW, 6.19 mW
     - 173.9 mW, 6.19 mW
   * - Coverage, lines / branches
     - 90%
     - 98.6% / 98.0%
     - 98.6% / 98.0%
   * - Mutants, all / control
     - 85% / 70%
     - 86.7% / 95.0%
     - 86.7% / 95.0%

Project scripts
---------------

``check_floorplan`` passes at both levels ("all floorplan checks passed"), the rail feeds included (lane: VDD 2.75 um and VSS 2.94 um from a via at most; top: VDD 5.34 um and VSS 5.00 um, within the 6 um). ``xstate.sh`` passes, and ``bench_figures.sh`` gives 25.5 cycles a vector and 19 cycles shot-end latency on every lane. ``scan_shift.sh`` shifts the lane's chain of 4,540 flops and 1 latch through its ECO netlist and the top's eight chains of 5,476 to 5,646 flops, each through its lane first. ``slvt_share.tcl`` gives 0.4% in the lane (127 of 35,845 cells) and 0.5% in the top (288 of 53,979). ``flat_timing.sh`` passes in both modes at SS and FF. Its lines for lane 0 (lanes 1 to 7 give the same skew, and capture spreads of 20.3 to 21.7 ps at SS and 7.8 to 8.9 ps at FF)::

    flat setup func SS: WNS 14.1 ps, TNS 0.0 ps, limit 0 pass
    flat hold func SS: WNS 8.3 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk insertion SS: 512.7 ps at g_lane[0].u_slice.beat_data[22]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block SS: 90.6 ps, limit 100 pass
    flat core_clk skew g_lane[0].u_lane SS: 41.4 ps over 4286 flops, limit 80 pass
    flat capture spread g_lane[0].u_lane SS: 21.0 ps, limit 150 pass
    flat setup func FF: WNS 234.9 ps, TNS 0.0 ps, limit 0 pass
    flat hold func FF: WNS 2.6 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk insertion FF: 351.0 ps at g_lane[1].u_slice.trace_low[0]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block FF: 69.5 ps, limit 100 pass
    flat core_clk skew g_lane[0].u_lane FF: 34.7 ps over 4286 flops, limit 80 pass
    flat capture spread g_lane[0].u_lane FF: 8.1 ps, limit 150 pass
    flat setup shift SS: WNS 871.4 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift SS: WNS 8.3 ps, TNS 0.0 ps, limit 0 pass
    flat setup shift FF: WNS 905.6 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift FF: WNS 2.6 ps, TNS 0.0 ps, limit 0 pass
    FLAT TIMING PASS

Block skew is 90.6 ps at SS (9.4 ps inside the limit) and 69.5 ps at FF, against 87.6 and 62.7 ps in run 28. The ECO stage's balance put 625 delay cells ahead of 466 leaves here against 612 ahead of 450 in run 28. The grid change moves placement and routing, and the top's flow does not repeat bit for bit (run 26 against run 23); which of the two makes the difference was not separated.

The signed-off figures of runs/signoff.csv were renewed from this build by ``signoff run signoff/xtc_top.toml --only placement,routing,power,slack --record`` in an output folder of its own, from 16:34 to 17:05 UTC. It read the same figures as the full sign-off above and wrote eight of them: setup slack 75.64 ps (88.07 before, from top record 27), hold slack 2.619 ps (5.209), power 173.878 mW (173.509), cell area 7,005.17 um2 (6,955.67), wire length 450,974 um (448,043), and the die, core and period, unchanged::

    N/A   record       8 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=1.4466e+05 core_area_um2=1.428e+05 cell_area_um2=7005.2 wire_length_um=4.5097e+05 power_mw=173.88 period_ns=0.9412 setup_slack_ns=0.07564 hold_slack_ns=0.002619

.. image:: 31-make-signoff.png

The picture is the routed top of this run, drawn by ``flow/xtc_top/layout_image.tcl``.

Decision
--------

This run closes the block: both levels give SIGNOFF PASS in one ``make signoff`` from a fresh clone, and every project script passes. Its thinnest margins are hold at FF (+2.6 ps on a scan-in path, in sign-off and in flat timing), block skew at SS (9.4 ps) and the VSS drop (0.19%).
