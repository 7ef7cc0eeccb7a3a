Clock balance on the extracted layout
=====================================

Flat block skew at SS was 138.0 ps in run xtc_top/23-make-signoff. The top's flops were balanced at the tree stage on estimated clock wires. On run 21's build that estimate read them about 100 ps later than extraction does (502 to 615 ps at the tree stage, 402 to 524 ps extracted), and unevenly between branches, so the tree stage cannot place them inside the lanes' window. On run 23's extracted layout, 98% of the top's flops lay between 406 and 476 ps at SS and the lanes' flops between 426.8 and 471.7 ps. Two small groups set the figure:

- 64 ``beat_data`` flops of slice 0 behind far-sink buffers of ``cts_repair.tcl``, up to 520.4 ps. A BUFx4 stands at the flops' centre, at the end of 52 um of wire from its tree buffer, and adds 75 ps.
- one ``held_word`` flop hung directly on an upper buffer of column 0's register root, 382.4 ps.

We tried three things, each on an existing database.

Own column trees at the tree stage
----------------------------------

The lane's tree of its own (a trunk, the gate or a stand-in, a leaf per 24 flops, weakened level by level on M5 estimates) was built below each column root of run 21's placed top. The tree builder then had nothing left to build but the lane entry nets. On the estimate the column's flops still spread over 80 to 105 ps. The columns are 150 um wide with outlying cells, the root-to-leaf wires differ by up to 100 um, and weakening stops at the slew limit long before the early branches catch up. It was not taken further and is not in the flow.

Clock balance in the ECO stage
------------------------------

``flow/xtc_top/clock_balance.tcl`` runs in the ECO stage on the SS parasitics that the stage extracts:

1. The lanes' window is taken from each lane pin's arrival and the lane model's earliest and latest clock tree path.
2. A leaf buffer whose latest flop comes after the lanes' latest is made one size stronger at a time while that helps. Its nets keep their extracted parasitics, so each step is timed as it will be routed.
3. Every leaf whose earliest flop comes more than 72 ps (``TOP_CLOCK_BALANCE_BUDGET``) before the block's latest flop gets a chain of BUFx2 of about 18 ps each. A chain is cut short where it would take the leaf's latest flop past the block's latest. A tree buffer that also drives other clock buffers keeps its place, and its chain goes between its net and its own flops.

Any change reroutes the whole top. The ECO stage routed over the old wires before, and on run 21's database the detailed router found 1.48 million violations in its first pass and stopped after it with ``[ERROR DRT-0206] checkConnectivity error``. The stage now removes every signal wire after the incremental global route and routes from the guides, as the flow's own routing does. That took 35 to 40 minutes at 6 threads and ended with 0 violations.

Results on run 23's routed top
------------------------------

Both runs are ECO stages at 6 threads on a copy of run 23's ``6_final.odb`` and its lane views, and flat timing (``flat_timing.sh``, with this stage's netlist and SPEF in place of sign-off's) read them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 23, no balance
     - Chains only (first version)
     - Stronger late leaves and chains (flow)
   * - Delay cells, hold buffers added
     - 
     - 
     - 974 on 621 leaves, 43
     - 720 on 504 leaves, 32 (27 size steps)
   * - Top's flops at SS (ps)
     - 
     - 382.4 to 520.4
     - 382.8 to 519.3
     - 422.8 to 511.9
   * - Block skew, SS / FF (ps)
     - 100
     - 138.0 / 89.7
     - 136.5 / 88.7
     - 89.1 / 66.6
   * - core_clk insertion, SS / FF (ps)
     - 600
     - 520.4 / 349.8
     - 519.3 / 349.9
     - 511.9 / 351.2
   * - Setup, func, SS (ps)
     - 0
     - +14.1
     - +14.1
     - +14.1
   * - Hold, func, SS / FF (ps)
     - 0
     - +26.7 / +4.2
     - +21.0 / +5.8
     - +10.4 / -0.4
   * - Skew inside each lane, SS / FF (ps)
     - 80
     - 41.4 / 34.7
     - 41.4 / 34.7
     - 41.4 / 34.7

The first version put chains ahead of leaves that drive flops alone. It moved 98% of the top's flops above 437 ps, but the one early flop sat on a tree buffer that drives other buffers too and kept its 382.8 ps, and the far-sink flops kept the top's latest, so block skew hardly moved. The version in the flow also takes the flops of such mixed buffers and makes the late leaves stronger. Its ECO log::

    clock balance: 27 size steps on late leaves, top's latest flop now 511.6 ps
    clock balance: lanes' flops 405.2 to 459.1 ps, top's flops 382.4 to 511.6 ps, floor 439.6 ps
    clock balance: 791 buffers drive flops, 14 of them other clock pins too
    clock balance: 720 delay cells ahead of 504 leaves

Flat timing on it::

    flat core_clk insertion SS: 511.9 ps at g_lane[0].u_slice.beat_data[22]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block SS: 89.1 ps, limit 100 pass
    flat hold func FF: WNS -0.4 ps, TNS -0.4 ps, limit 0 FAIL
    flat core_clk skew block FF: 66.6 ps, limit 100 pass

Block skew now meets 100 ps at both corners, with 10.9 ps to spare at SS. The lanes' earliest flop (425.8 ps) and slice 0's far-sink flops (511.9 ps) are its two ends.

Hold at FF misses by 0.4 ps on one endpoint, ``g_lane[0].u_slice.u_results.held_word[3][21]``, the early flop that now has a chain ahead of it. The stage repairs hold after the balance, with an 8 ps margin, but the new chain's nets have no parasitics until the stage has routed and extracted again, so the repair saw that capture clock too early. The ECO's own extraction after routing gives the same -0.4 ps. Giving the new nets estimated parasitics before the repair, or a second repair round on the routed extraction, is the next step. Neither is in the flow yet.

Not run: sign-off on these databases, and ``make signoff`` with the stage. The FF and shift figures of the first version come from its ``flat_timing.sh`` run. The stage adds its delay cells on the ECO's extraction and routes the whole top again, which adds about 45 minutes to ``make signoff``.

Correction (top record 25-eco-routing): the "0 violations" above is the detailed router's own count at the end of its run inside the stage. A fresh check of this run's routed database with the router's checker finds 24,133 markers in one box of 25 x 18 um at the decoder, 8,346 of them shorts between signal shapes and the M2 supply rails, where run 23's database has none. The figures in the tables above are of a layout that is not clean.
