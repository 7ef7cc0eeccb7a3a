xtc_top/39-eco-port-setup: the ECO stage with the port hold extra misses setup on the command ports after its routing
=====================================================================================================================

Question
--------

Top record 37 missed hold at FF by 3.4 ps at sign-off on command-port paths that the ECO stage had repaired to +8.0 ps, and commits f62b2de (ECO hold margin 12 ps) and acc7cc7 (10 ps more hold uncertainty at the flops that capture from the data input ports) answer it. Does the ECO stage with both close the top after its own routing?

What was run
------------

The build of top record 38 (the whole flow of f62b2de from synthesis at 8 threads, on release 1.1's lane, stopped in its ECO stage), with ``flow/xtc_top/eco.tcl`` and ``flow/xtc_top/rules.mk`` of commit acc7cc7 copied in, so that only the ECO stage ran again: ``make top-eco TOP_THREADS=6`` from 05:32 to 06:23 UTC on 2026-12-26. Then a report of the worst setup paths at SS on the stage's routed database and its own extraction (``report_checks`` in an OpenROAD session as ``eco_check.tcl`` loads it), and the locations of the cells on the failing paths. Sign-off did not run.

Results
-------

The stage's lines::

    clock balance: lanes' flops 418.6 to 477.3 ps, top's flops 424.2 to 511.2 ps, floor 439.2 ps
    clock balance: 185 delay cells ahead of 125 leaves
    ECO: 8 flops below 8 buffers that got a chain for their own flops repaired with 10.0 ps more hold uncertainty
    ECO: 116 flops that capture from the data input ports repaired with 10.0 ps more hold uncertainty
    ECO: worst setup 83.1 ps, worst hold -27.8 ps on the extracted layout
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 362 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 368 hold buffers.
    ECO: 553 cells added, 311 moved, 1471 nets to route
    ECO: worst setup -32.9 ps, worst hold 5.0 ps after routing
    Error: eco_check.tcl, 36 ECO: the routed top misses setup or hold

Before routing, the stage read setup at SS as +83.1 ps after its repair. After routing, five endpoints miss, all from ``cmd_data`` into the decoder's ``beat_data``: bits 46 (-32.9 ps), 58 (-32.2), 59 (-29.2), 57 (-20.4) and 45 (-18.9). The worst path::

    cmd_data[46] (in)                    7.2 fF   28.1 ps slew   989.3 ps
    hold15893/Y (HB4xp67_ASAP7_75t_L)   14.7 fF  210.7 ps slew  1163.9 ps   (+174.7)
    input8400/Y (BUFx2_ASAP7_75t_L)      0.8 fF   18.9 ps slew  1228.7 ps
    hold15894/Y (HB4xp67_ASAP7_75t_L)    0.8 fF   28.3 ps slew  1308.2 ps
    u_decoder.beat_data[46]$_DFF_P_/D   required 1275.4 ps   slack -32.9 ps

The port pin stands at x = 157.85 um, the delay cell ``hold15893`` at 144.6 um and the port's input buffer ``input8400`` at 131.4 um, each about 13 um from the next. Each of the seven ports looked at (the five that fail, and bits 62 and 42, the next two) had a hold delay cell (HB4xp67) as the only load of its port net, between the pin and the input buffer.

Cause
-----

The stage repairs on its own extraction, and the resizer has no estimate for the nets that its new cells create (EST-0027): it sees a delay cell's output wire with no load. A weak delay cell put on the port net, where the port's driving cell drove the wire to the input buffer before, looks cheap, and after routing it drove 14.7 fF with 210 ps of slew. With the extra 10 ps of hold at the port flops, the repair put more delay on these paths than in record 37, and part of it landed on the port nets. Why the routed wire between the two cells carries 14.7 fF over 13 um was not looked into.

Change
------

Commit c5d8d42: during the stage's repair the 66 nets of ``cmd_valid``, ``cmd_data`` and ``res_ready`` are ``dont_touch``, so that the hold delay goes after the input buffer, next to the capturing flop, where the buffer drives the wire. The setting is taken off again before routing.

The change on the same build
----------------------------

The same build's ECO stage ran again with ``eco.tcl`` of commit c5d8d42 (``make top-eco TOP_THREADS=6``, 06:33 to 07:33 UTC). Then ``signoff run signoff/xtc_top.toml --only placement,power,slack -j 4`` in an output folder of its own, ``scripts/signoff/flat_timing.sh`` on that output with release 1.1's lane sign-off output (run xtc_lane/21-make-signoff, the same lane), and ``scripts/flow/cell_classes.tcl`` on the stage's final database. No other check ran on this build, and it is not the release run: its placement lacks the tie order of ``scan_chain.tcl`` (73aa20d), and its ECO stage ran at 6 threads.

::

    ECO: 116 flops that capture from the data input ports repaired with 10.0 ps more hold uncertainty
    ECO: 66 data input port nets kept free of repair cells
    ECO: worst setup 83.1 ps, worst hold -27.8 ps on the extracted layout
    [INFO RSZ-0032] Inserted 363 hold buffers.
    ECO: 548 cells added, 303 moved, 1433 nets to route
    ECO: worst setup 64.2 ps, worst hold 4.4 ps after routing

    PASS  placement    4 of 4 items passed, 233 s
    PASS  slack        36 of 36 items passed, 331 s
    PASS  power        11 of 11 items passed, 452 s
    figures: cell_area_um2=5832.4 power_mw=172.68 setup_slack_ns=0.058029 hold_slack_ns=0.008208

Sign-off's slack: setup +58.0 ps at SS (``cmd_data[57]`` into ``beat_data[57]``); hold +10.5 ps at SS on ``cmd_data[40]`` and +8.2 ps at FF on a result-queue entry into the arbiter's ``copy_lane_word[4]``. Power at the workload 172.68 mW, clock 5.87 mW, leakage 2.123 mW. ``flat_timing.sh`` ends ``FLAT TIMING PASS``: hold +12.9 ps at SS and +8.2 ps at FF (func), block skew 77.6 ps at SS and 63.9 ps at FF, insertion 511.8 ps at SS.

The placed cells by the step that made them (``cell_classes.tcl``)::

    class           cells     area um2
    hold             1587        126.3
    repair           2373        212.8
    balance           185         13.5
    clock_tree       1553        299.1
    scan               96         20.2
    design          33456       5160.7
    total           39250       5832.4

Release 1.1's top (run 31) gives 15,517 hold, 2,377 repair and 625 balance cells of 53,979 by the same script.
