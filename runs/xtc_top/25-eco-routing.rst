Hold repair for the balanced flops, and the ECO stage's routing
===============================================================

Run xtc_top/24-clock-balance left hold at FF 0.4 ps short on one flop that the clock balance had given a chain of delay cells. This run is the ECO stage of commit fe2340e, at 8 threads, on run 23's routed top (the build folder of run xtc_top/23-make-signoff, whose stages before the ECO have the same inputs at this commit), followed by ``make top-handoff`` and a sign-off of the result.

Why the repair missed
---------------------

We timed ``g_lane[0].u_slice.u_results.held_word[3][21]/SI`` at FF twice: after the clock balance, as the repair saw it, and on the routed and extracted result of run 24. The flop hangs on a tree buffer (``clkbuf_2_1_0_clock_registers_0``) that also drives other clock buffers, so its chain of four BUFx2 was put between that buffer's net and the flop. The launching flop, ``data_beat``, sits on a sibling leaf of the same buffer::

                                         after the balance   routed (run 24)
    launch clock at data_beat/CLK              254.3 ps          247.5 ps
    capture clock at held_word/CLK             296.9 ps          305.7 ps
    clock reconvergence pessimism              -32.6 ps          -33.2 ps
    hold slack                                 +15.4 ps           -0.4 ps

Until it is routed, the buffer's net keeps its extracted wires, which lead to the flop's old pin and not to the first delay cell (0.0 ps of wire to it, 5.1 ps routed), and routing takes the whole net again, which also shortened the wire to the sibling leaf (11.3 ps to 5.4 ps). The repair, with its 8 ps margin, saw no need to touch the endpoint.

The fix in the stage (commit fe2340e): every flop below a buffer whose own flops got a chain is repaired with 10 ps more hold uncertainty (``TOP_ECO_MIXED_HOLD_EXTRA``, set against the 15.8 ps seen here), which is taken off again before routing. Where the routed layout still misses setup or hold, the stage repairs once more on its own extraction and routes again. The stage's settings now enter its content stamp.

ECO log::

    clock balance: 27 size steps on late leaves, top's latest flop now 511.6 ps
    clock balance: lanes' flops 405.2 to 459.1 ps, top's flops 382.4 to 511.6 ps, floor 439.6 ps
    clock balance: 791 buffers drive flops, 14 of them other clock pins too
    clock balance: 720 delay cells ahead of 504 leaves
    ECO: 201 flops below 9 buffers that got a chain for their own flops repaired with 10.0 ps more hold uncertainty
    ECO: worst setup 39.4 ps, worst hold -7.9 ps on the extracted layout
    [INFO RSZ-0032] Inserted 33 hold buffers.
    ECO round 1: 753 cells added, 1521 moved, 3368 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    ECO: worst setup 42.7 ps, worst hold 5.2 ps after the first round

On the stage's own extraction after routing, setup is +42.7 ps at SS and hold +18.6 ps at SS and +5.2 ps at FF, the worst hold endpoint now being ``u_arbiter.copy_lane_word[96]``. No second round was needed.

Sign-off finds the routing broken
---------------------------------

Sign-off of the result (commit fe2340e, 6 jobs) passed size, design, structure, bench, crossings, coverage, equiv, grid, gatesim, parasitics, electrical, slack, corners, placement, clocks, constrained, exceptions, sdc, rtl, macros, power and ir, and failed two::

    FAIL  lvs          6 of 7 items passed, 718 s
            fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 368.214 71.703 um, on M2 at 37.056 76.095 um, on M2 at 200.634 91.377 um, on M2 at 262.194 145.683 um, on M2 at 405.834 159.957 um and 1 more
    FAIL  routing      5 of 20 items passed, 2205 s
            fail rules/Corner_Spacing/M3: 2639 in .../routing/violations.txt ...
            fail rules/Min_Area/M2: 25005 in .../routing/violations.txt ...
            (32,054 violations in all, across the whole spine)

We stopped it there, with mutants, drc and record still running. That stop also ended a ``make signoff`` of commit 753a781 that had been started on a fresh clone at 22:17 and had reached the top's detailed routing; it would have built this same ECO stage.

The router's own count was 0 after its last iteration. To see which is right, we ran the router's checker (``check_drc``) on each database in one box of 25 x 18 um at the decoder (x 505 to 530 um, y 128 to 142 um), with a fresh load:

.. list-table::
   :header-rows: 1

   * - Database
     - Markers
     - Among them
   * - Run 23, routed by the flow
     - 0
     - 
   * - Run 24, ECO stage of commit 865a6dc
     - 24,133
     - 8,346 shorts, 9,287 rect-only, 4,025 minimum area, 1,075 metal spacing
   * - This run, ECO stage of commit fe2340e
     - 24,164
     - 8,290 shorts, 9,401 rect-only, 4,037 minimum area, 1,054 metal spacing

The shorts are between signal shapes and the VDD rails on M2, and the written DEF of this run has via stacks with no M2 patches at all, where run 23's routing of the same nets has them. The detailed route that the stage runs inside its own session, after incremental global routing and with every signal wire removed, does not see the rails and leaves a layout that only its own count calls clean. The flat figures of run 24 are therefore of a layout that is not clean, and its "0 violations" is the router's count alone.

Routing the edited top in a session of its own
----------------------------------------------

To tell the routing from the edits, the same ECO stage (commit fe2340e's scripts, 6 threads, on a copy of run 23's routed top) was stopped after incremental global routing, with every signal wire and every pin access point removed, and the database written as a global route result. The flow's own route step (``do-5_2_route``, without the decap step) then routed it in a fresh session. The router's passes gave the same counts as inside the ECO session (13,002, 1,487, ... 0 violations), but the written layouts differ:

.. list-table::
   :header-rows: 1

   * - Database, fresh check with the router's checker
     - Box at the decoder
     - Whole die
   * - Run 23, routed by the flow
     - 0
     - 22 (14 end-of-line keep-out, 3 corner spacing, 3 metal spacing, 1 end-of-line spacing, 1 minimum width)
   * - The edited top before routing
     - 0
     - not run
   * - The edited top, routed inside the ECO session (this run)
     - 24,164
     - 32,054 at sign-off
   * - The edited top, routed by the flow's route step in its own session
     - 0
     - 31 (19 end-of-line keep-out, 4 corner spacing, 6 metal spacing, 2 minimum width)

The whole-die figures of this plain check are not sign-off's: run 23's 22 markers passed sign-off's routing check, which works in tiles. The fresh-session route is of the same kind and count as the flow's own. Whether the stale access points or the session itself caused the damage was not separated, since both were changed together. The stage was rewritten that way on branch ``eco-route`` (commit 423a2b2): it writes its edited top as a global route result without signal wires or access points, and the flow's route, fill and a timing check of its own then run as separate steps. That branch has not been run end to end and is not on main.

Decision
--------

The clock balance is off in the flow (commit bd2b8ac, ``TOP_CLOCK_BALANCE`` = 0), so the ECO stage leaves a routed top that meets setup and hold unchanged, as in run 23. ``make signoff`` on that commit is runs xtc_lane/19-make-signoff and xtc_top/26-make-signoff. Block skew at SS stays at the figure of the flow's own tree.

The repair fix of this run stays in the stage and is not exercised while the balance is off. The stage's routing, which also serves its repair of any setup or hold miss, is not mended: when the routed top misses either, the stage routes the whole top in the same way.

Branch eco-route, first run
---------------------------

``make top-eco TOP_THREADS=5`` of branch ``eco-route`` (commit 423a2b2) on run 23's build, with the clock balance on, ended in 1 h 17 min (02:10 to 03:27 UTC on 2026-12-25). Its timing check after routing gave::

    ECO: worst setup 65.9 ps, worst hold 5.2 ps after routing

Sign-off of that build with ``--only routing,lvs`` (its own output folder, 8 jobs)::

    PASS  lvs          7 of 7 items passed, 391 s
    PASS  routing      6 of 6 items passed, 751 s
    SIGNOFF PARTIAL xtc_top (not signed off): 2 passed; ...

Not run on it: the other sign-off checks, flat timing and ``make signoff``. The branch is not on main.
