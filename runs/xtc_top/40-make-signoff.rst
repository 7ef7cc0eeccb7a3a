Top in make signoff from a clean checkout, commit c5d8d42: every check passes but record, which passes once runs/signoff.csv holds this build's figures
=======================================================================================================================================================

This is the top's part of one ``make signoff`` run on a fresh clone of commit c5d8d42, with an empty build folder and an empty HOME (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``, started 06:33 UTC on 2026-12-26, ended 10:23 with exit status 2, 3 h 50 min). The lane's part is run xtc_lane/22-make-signoff. The clone was not changed during the run. Against release 1.1 (run xtc_top/31-make-signoff, commit aa45e70) the run has the RTL without its constant flops (top record 36), the hold repair recovered at its causes (top record 34: scan chains reordered along the built tree, tree-stage margin 5 ps with 25 ps at the SRAM clock pins, SRAM feeds chosen for hold, no hold repair at placement, no hold checks from the test controls), the tie order of ``scan_chain.tcl`` (top record 32), the ECO stage's margin of 12 ps with 10 ps more at the flops that capture from the data input ports and those ports' nets kept free of repair cells (top records 37 and 39), and the hand-off SDC of finding 1 (top record 33).

The top's stages: synthesis 07:29 to 07:30, floorplan to 07:31, placement to 07:36, tree to 07:38, global routing to 07:41, detailed routing to 08:22, the final stage to 08:26, the ECO stage to 09:12, the hand-off views to 09:17, and sign-off from 09:17 to 09:53; the project's scripts then ran to 10:23. The flow's repairs::

    placement:     no hold repair (setup only)
    tree stage:    [INFO RSZ-0046] Found 605 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 1222 hold buffers.
    global route:  [INFO RSZ-0046] Found 2 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO stage:     clock balance: 20 size steps on late leaves, top's latest flop now 511.3 ps
                   clock balance: lanes' flops 418.7 to 477.3 ps, top's flops 423.2 to 511.3 ps, floor 439.3 ps
                   clock balance: 197 delay cells ahead of 137 leaves
                   ECO: 8 flops below 8 buffers that got a chain for their own flops repaired with 10.0 ps more hold uncertainty
                   ECO: 116 flops that capture from the data input ports repaired with 10.0 ps more hold uncertainty
                   ECO: 66 data input port nets kept free of repair cells
                   ECO: worst setup 80.4 ps, worst hold -28.3 ps on the extracted layout
                   [INFO RSZ-0046] Found 364 endpoints with hold violations.
                   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
                   [INFO RSZ-0032] Inserted 366 hold buffers.
                   ECO: 563 cells added, 301 moved, 1450 nets to route
                   ECO: worst setup 66.3 ps, worst hold 0.4 ps after routing

The stage's own check after routing read hold at FF as +0.4 ps, on ``cmd_data[40]`` into the decoder's ``beat_data[40]``, which its repair had left unrepaired (RSZ-0064) though the path had 188 ps of setup. Sign-off reads that path at +11.6 ps at SS, and its worst port endpoint at FF at +12.1 ps (``handoff_sdc.sh`` below). The stage's timing launched the port's data at a clock arrival of 258.3 ps at FF, where sign-off counts from the mean arrival at the port registers, 291.9 ps. The stage's repair of such leftovers is top record 41.

Sign-off
--------

::

    PASS  size         2 of 2 items passed, 31 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  bench        23 of 23 items passed, 65 s
    PASS  crossings    6 of 6 items passed, 97 s
    PASS  coverage     4 of 4 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  rtl          6 of 6 items passed, 374 s
    PASS  gatesim      24 of 24 items passed, 397 s
    PASS  placement    4 of 4 items passed, 415 s
    PASS  grid         7 of 7 items passed, 551 s
    PASS  lvs          7 of 7 items passed, 609 s
    PASS  power        11 of 11 items passed, 635 s
    PASS  electrical   13 of 13 items passed, 747 s
    PASS  parasitics   3 of 3 items passed, 749 s
    PASS  corners      11 of 11 items passed, 749 s
    PASS  slack        36 of 36 items passed, 750 s
    PASS  macros       15 of 15 items passed, 967 s
    PASS  exceptions   3 of 3 items passed, 978 s
    PASS  clocks       10 of 10 items passed, 979 s
    PASS  constrained  19 of 19 items passed, 979 s
    PASS  sdc          30 of 30 items passed, 979 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1305 s
    PASS  routing      6 of 6 items passed, 1480 s
    PASS  drc          3 of 3 items passed, 2160 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 5833.6, recorded as 7005.2 (within 140)
            fail wire_length_um: 4.2519e+05, recorded as 4.5097e+05 (within 9.02e+03)
    figures: bench_vector_cycles=25.5 bench_shot_latency_cycles=19 synth_cells=34725 die_area_um2=1.4466e+05 core_area_um2=1.428e+05 cell_area_um2=5833.6 wire_length_um=4.2519e+05 power_mw=172.67 period_ns=0.9412 setup_slack_ns=0.058249 hold_slack_ns=0.008673 timed_endpoints=37104 exceptions=10 excepted_endpoints=20 max_delays_ns=0.9412
    SIGNOFF FAIL xtc_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the design passes. The record check compares the run's main figures with ``runs/signoff.csv``, which still held release 1.1's: this build's cell area is 16.7% smaller and its wire length 5.7% shorter, on purpose. The rtl check now proves all 7,895 registers of the changed RTL (release 1.1 left 152 compare points to random simulation), and equiv all 7,911 against the synthesized netlist. The mutant survivors are those of top record 36 (15, 18, 20, 23 and 108), with the same reasons.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - This run
     - Release 1.1 (run 31)
   * - Setup slack, func, SS (ps)
     - 0
     - +58.2 (``cmd_data[57]`` into ``beat_data[57]``)
     - +75.6
   * - Hold slack, func, SS / FF (ps)
     - 0; at FF +2.6 or more
     - +11.6 / +8.7
     - +8.3 / +2.6
   * - Clock skew at the top's own flops, SS (ps)
     - 
     - 78.7
     - 92.6
   * - Clock slew at TT (ps)
     - 60
     - 31.2
     - 49.1
   * - Port skew, core_clk at SS (ps)
     - 47.1
     - 21.6
     - 17.4
   * - IR drop, VDD / VSS
     - 2.2%
     - 1.81% / 2.01%
     - 1.81% / 2.01%
   * - Placed cells, cell area
     - 42,000 at most
     - 39,265, 5,833.6 um2
     - 53,979, 7,005.2 um2
   * - Wire length (um)
     - 
     - 425,186
     - 450,974
   * - Power at the workload, clock, leakage (mW)
     - 
     - 172.67, 5.87, 2.123
     - 173.88, 6.19, 2.137
   * - Coverage, lines / branches
     - 90%
     - 98.5% / 97.8%
     - 98.6% / 98.0%
   * - Mutants, all / control
     - 85% / 70%
     - 86.7% / 95.0%
     - 86.7% / 95.0%

The worst hold path at FF is inside slice 4's accumulator (``index_read[4]`` to ``index_add[4]``), +8.7 ps; at SS and TT it is ``cmd_data[40]`` into ``beat_data[40]``.

Cells by the step that made them (``scripts/flow/cell_classes.tcl`` on the ECO stage's final database, whose total is sign-off's placed-cell count)::

    class           cells     area um2        release 1.1 (run 31)
    hold             1590        126.6        15517   1168.1
    repair           2373        212.8         2377    210.3
    balance           197         14.4          625     45.6
    clock_tree       1553        299.1         1532    294.9
    scan               96         20.2           96     20.1
    design          33456       5160.7        33832   5266.2
    total           39265       5833.6        53979   7005.2

Project scripts
---------------

Every project script passes. ``handoff_sdc.sh`` reads the hand-off SDC of this run, 12 files, each alone in a fresh sta session, and gives every port slack of sign-off within 0.002 ps (``HANDOFF SDC PASS``; at the top 482 to 484 port endpoints at func, 266 to 268 at shift). ``check_floorplan`` passes at both levels, the rail feeds included (top: VDD 5.34 um and VSS 5.00 um from a via at most). ``xstate.sh`` passes, and ``bench_figures.sh`` gives 25.5 cycles a vector and 19 cycles shot-end latency on every lane. ``scan_shift.sh`` shifts the lane's chain of 4,540 flops and 1 latch and the top's eight chains of 5,455 to 5,606 flops, each through its lane first (``SCAN SHIFT PASS``). ``slvt_share.tcl`` gives 0.4% in the lane (127 of 35,845 cells) and 0.8% in the top (302 of 39,265). ``flat_timing.sh`` passes in both modes at SS and FF (``FLAT TIMING PASS``); its lines for lane 0 (lanes 1 to 7 give the same skew, and capture spreads of 20.2 to 21.8 ps at SS and 7.8 to 8.9 ps at FF)::

    flat setup func SS: WNS 14.1 ps, TNS 0.0 ps, limit 0 pass
    flat hold func SS: WNS 13.8 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk insertion SS: 512.2 ps at g_lane[1].u_slice.beat_address[4]$_DFF_P_/CLK (42127 flops), limit 600 pass
    flat core_clk skew block SS: 75.7 ps, limit 100 pass
    flat core_clk skew g_lane[0].u_lane SS: 41.4 ps over 4286 flops, limit 80 pass
    flat capture spread g_lane[0].u_lane SS: 20.9 ps, limit 150 pass
    flat setup func FF: WNS 192.5 ps, TNS 0.0 ps, limit 0 pass
    flat hold func FF: WNS 8.7 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk insertion FF: 354.1 ps at g_lane[1].u_slice.beat_address[4]$_DFF_P_/CLK (42127 flops), limit 600 pass
    flat core_clk skew block FF: 64.2 ps, limit 100 pass
    flat core_clk skew g_lane[0].u_lane FF: 34.7 ps over 4286 flops, limit 80 pass
    flat capture spread g_lane[0].u_lane FF: 8.1 ps, limit 150 pass
    flat setup shift SS: WNS 874.2 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift SS: WNS 16.6 ps, TNS 0.0 ps, limit 0 pass
    flat setup shift FF: WNS 907.0 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift FF: WNS 8.7 ps, TNS 0.0 ps, limit 0 pass
    FLAT TIMING PASS

The record check, then sign-off again
-------------------------------------

``runs/signoff.csv`` was renewed from this build in the clone, each run in an output folder of its own: ``signoff run signoff/xtc_top.toml --only placement,routing,power,slack --record -j 4`` (09:59 to 10:12 UTC) wrote eight figures, and ``--only size,constrained --record -j 4`` (10:18 to 10:27) two more::

    N/A   record       8 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=1.4466e+05 core_area_um2=1.428e+05 cell_area_um2=5833.6 wire_length_um=4.2519e+05 power_mw=172.67 period_ns=0.9412 setup_slack_ns=0.058249 hold_slack_ns=0.008673
    N/A   record       2 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=34725 timed_endpoints=37104

Changed: cell area 7,005.17 to 5,833.62 um2, wire length 450,974 to 425,186 um, power 173.878 to 172.674 mW, setup slack 75.64 to 58.249 ps, hold slack 2.619 to 8.673 ps, synthesized cells 35,161 to 34,725 and timed endpoints 37,820 to 37,104. Then the full ``signoff run signoff/xtc_top.toml -j 8`` of the same build, in an output folder of its own, from 10:29 to 11:07::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_vector_cycles=25.5 bench_shot_latency_cycles=19 synth_cells=34725 die_area_um2=1.4466e+05 core_area_um2=1.428e+05 cell_area_um2=5833.6 wire_length_um=4.2519e+05 power_mw=172.67 period_ns=0.9412 setup_slack_ns=0.058249 hold_slack_ns=0.008673 timed_endpoints=37104 exceptions=10 excepted_endpoints=20 max_delays_ns=0.9412
    SIGNOFF PASS xtc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every group passed as in the first sign-off, with the same figures. ``runs/signoff.csv`` is not read by the flow, so the tagged commit, which holds it, builds the same top as c5d8d42; that a fresh ``make signoff`` of the tagged commit gives this verdict rests on that, and was not run. The project's scripts were not run again after the second sign-off; they ran in the ``make signoff`` above on the same build.

.. image:: 40-make-signoff.png

The picture is the routed top of this run, drawn by ``flow/xtc_top/layout_image.tcl``.

Decision
--------

This run is release 1.2. Both levels are signed off on its build, the lane in the run itself and the top once ``runs/signoff.csv`` holds its figures, and every project script passes. The job's targets are met: 39,265 placed top cells against at most 42,000, hold at FF +8.7 ps at sign-off and in flat timing against at least +2.6 ps, and flat block skew at SS 75.7 ps against at most 93.2 ps. The ECO stage's own check read hold at FF as +0.4 ps on ``cmd_data[40]``, which top record 41 follows up.
