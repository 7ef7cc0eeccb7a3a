xtc_top/37-tree-hold-routed: the tree stage's new hold repair, routed and signed off in part
==========================================================================================

Question
--------

Top record 34 fixed the classes of the tree stage's hold repair and judged the fixes at the tree stage alone. What do they give once the top is routed, balanced and repaired by the ECO stage, and timed by sign-off?

What was run
------------

A clone of commit 904ed5b (the flow of commit d721aef: scan chains reordered along the tree, a hold margin of 5 ps with 25 ps at the SRAM clock pins, no hold checks from the test controls, each SRAM fed from its column's register root) with a copy of run xtc_top/31-make-signoff's build up to placement and its lane, so that the RTL, the synthesized netlist and the placement are release 1.1's. From the tree stage on, ``make top-eco TOP_THREADS=8`` ran from 23:14 to 02:23 UTC on 2026-12-25 and 26, with a stop of its detailed routing at 23:26 to leave memory to other runs, and its restart at 00:27. The hold-balanced SRAM feeds of commit ad57df5, the placement without hold repair (f589135) and the RTL change of top record 36 are not in this run.

The ECO stage stopped at its own check after routing (below), so its final report and GDS were made by hand with the flow's ``do-6_report do-gds`` on the stage's results folder. Then ``signoff run signoff/xtc_top.toml --only placement,power,slack -j 6`` ran in the clone's own output folder, and ``scripts/signoff/flat_timing.sh`` on that output with run 31's lane sign-off. No other check ran on this build.

The stages
----------

::

    tree stage:    [INFO RSZ-0046] Found 661 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 2316 hold buffers.
    global route:  [INFO RSZ-0046] Found 50 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 93 hold buffers.
    ECO stage:     clock balance: lanes' flops 408.2 to 467.2 ps, top's flops 406.6 to 519.0 ps, floor 447.0 ps
                   clock balance: 674 delay cells ahead of 500 leaves
                   ECO: worst setup 39.0 ps, worst hold -13.8 ps on the extracted layout
                   [INFO RSZ-0046] Found 164 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 161 hold buffers.
                   ECO: 835 cells added, 420 moved, 1781 nets to route
                   ECO: worst setup 64.2 ps, worst hold -0.1 ps after routing
                   Error: eco_check.tcl, 36 ECO: the routed top misses setup or hold

Sign-off::

    PASS  placement    4 of 4 items passed, 83 s
    PASS  power        11 of 11 items passed, 453 s
    FAIL  slack        34 of 36 items passed, 896 s
            fail hold/func/FF: -0.003409 ns (at least 0), cmd_data[8] to u_decoder.beat_data[8]$_DFF_P_/D; 7 of 18931 endpoints miss, by 0.009774 ns in all
            fail hold/shift/FF: -0.003409 ns (at least 0), cmd_data[8] to u_decoder.beat_data[8]$_DFF_P_/D; 7 of 18795 endpoints miss, by 0.009774 ns in all

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31 (release 1.1)
     - This run
   * - Hold buffers: placement, tree, global route, ECO
     - 1,241, 13,978, 272, 26
     - 1,241, 2,316, 93, 161
   * - Clock balance delay cells, leaves
     - 625, 466
     - 674, 500
   * - Placed cells (sign-off's count)
     - 53,979
     - 42,342
   * - Cell area without macros, taps and fill
     - 7,005.2 um2
     - 6,163.6 um2
   * - Power at the workload, total
     - 173.88 mW
     - 173.37 mW
   * - Clock / sequential / combinational power
     - 6.19 / 6.00 / 2.80 mW
     - 6.16 / 6.07 / 2.26 mW
   * - Leakage
     - 2.137 mW
     - 2.125 mW
   * - Setup slack at SS, sign-off
     - +75.6 ps
     - +64.8 ps
   * - Hold slack at SS / TT / FF, sign-off
     - +8.3 / +3.2 / +2.6 ps
     - +16.0 / +6.1 / -3.4 ps
   * - Flat block skew at SS / FF
     - 90.6 / 69.5 ps
     - 89.2 / 67.1 ps
   * - Flat insertion at SS / FF
     - 512.7 / 351.0 ps
     - 518.9 / 354.3 ps
   * - Flat hold at FF, func / shift
     - +2.6 / +2.6 ps
     - -1.1 / +1.5 ps

``flat_timing.sh`` ends ``FLAT TIMING FAIL`` on one line, ``flat hold func FF: WNS -1.1 ps, TNS -1.9 ps, limit 0 FAIL``, on the same path from ``cmd_data[8]`` into ``u_decoder.beat_data[8]``. Every other line passes, among them::

    flat core_clk insertion SS: 518.9 ps at g_lane[0].u_slice.beat_data[30]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block SS: 89.2 ps, limit 100 pass
    flat core_clk skew g_lane[0].u_lane SS: 41.4 ps over 4286 flops, limit 80 pass
    flat core_clk skew block FF: 67.1 ps, limit 100 pass
    flat hold shift FF: WNS 1.5 ps, TNS 0.0 ps, limit 0 pass

Reading
-------

The tree stage's fixes take 11,637 cells off the top (21.6%) and 841.6 um2 of cell area (12.0%), for 0.5 mW of power, since the hold buffers switch with their data and the macros dominate. Flat block skew stays within this job's bound of 93.2 ps (89.2 ps at SS), and the top's latest flop is still on a clock-gated beat clock. The ECO stage does more of the hold work: its extracted hold before repair is -13.8 ps (run 31: -7.0 ps), it inserts 161 hold buffers (26), and the clock balance puts 674 delay cells ahead of 500 leaves (625 ahead of 466).

Hold at FF misses by 3.4 ps at sign-off, on seven paths from ``cmd_data`` into the decoder's ``beat_data`` registers. The ECO stage repaired them to +8.0 ps on its own extraction before routing, read -0.1 ps after its routing and stopped, as it should. Sign-off reads 3.3 ps less than the stage's own extraction on these paths. A command port's hold budget counts from the register nearest the mean clock arrival, so any change of that register's clock after the repair moves every port path with it. The ECO stage's hold margin is therefore raised from 8 to 12 ps (commit f62b2de), which is not yet run.

Not run
-------

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, clocks and electrical were not run on this build, nor check_floorplan, scan_shift.sh on the routed netlist (it passed on the tree stage's netlist of the same flow: 8 chains of 5,476 to 5,646 flops, SCAN SHIFT PASS), xstate.sh or the hand-off.
