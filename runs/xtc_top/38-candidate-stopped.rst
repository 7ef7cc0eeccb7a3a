xtc_top/38-candidate-stopped: the whole flow of this release, stopped in the ECO stage's routing
================================================================================================

A clone of commit f62b2de (the RTL without its constant flops, hold repaired on the built tree with the SRAM feeds chosen for hold, no hold repair after placement, ECO hold margin 12 ps) built the top from synthesis with ``make top-eco TOP_THREADS=8``, on release 1.1's lane, from 02:24 UTC on 2026-12-26. It does not have the ECO stage's extra margin at the port-capturing flops (acc7cc7) or the tie order of ``scan_chain.tcl`` (73aa20d). At 03:39 a memory guard of this build stopped it in the ECO stage's detailed routing, when other builds on the machine left 4 GB free. The figures below are from the stages it finished, and nothing was signed off.

::

    placement:     [INFO RSZ-0098] No setup violations found   (no hold repair)
    tree stage:    [INFO RSZ-0046] Found 605 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 1222 hold buffers.
    global route:  [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO stage:     clock balance: lanes' flops 418.6 to 477.3 ps, top's flops 424.2 to 511.2 ps, floor 439.2 ps
                   clock balance: 185 delay cells ahead of 125 leaves
                   ECO: worst setup 83.1 ps, worst hold -17.8 ps on the extracted layout
                   [INFO RSZ-0032] Inserted 273 hold buffers.
                   ECO: 458 cells added, 250 moved, 1188 nets to route

The routed top before the ECO stage (``results/6_final.odb``) holds 38,702 standard cells besides taps, fillers, decaps and macros, counted as sign-off counts placed cells (the same count gives run 37's 42,342 on its final database). With the ECO stage's 458 cells the top would place about 39,160 cells, against 53,979 in release 1.1 and 42,342 in run 37. The clock balance needed 185 delay cells instead of 674 in run 37, because the top's flops came out within 87 ps of each other before the balance (112 ps in run 37).

Not run: the rest of the ECO stage, the final report, the hand-off and every sign-off check. Hold at FF, block skew and power are not known for this flow.
