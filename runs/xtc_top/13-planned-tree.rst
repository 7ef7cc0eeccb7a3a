The top's core_clk tree as the plan draws it
=============================================

Until this run the top's tree was the tool's stock tree. It clocked the lane pins 430 to 500 ps after the ``core_clk`` pin and the top's flops 690 to 880 ps after it, so the top's flops ran far behind the lanes' flops and hold repair added about 19,000 buffers. This run builds the trunk, the column tree and the matched lane pins that the specification draws (sections Clock tree and Die), and delays the top's flops to the lanes' flops on purpose. It was taken to global route.

Tree
----

``cts_prepare.tcl`` finds the lanes, the spine macros and every sink of ``core_clk`` by query and builds the upper part of the tree by hand before the tree builder runs:

* a trunk of ``BUFx16f`` buffers from the pin along the spine's lower edge to below the spine's centre, one every 105 um,
* one buffer for each half of the block at the spine's centre, driving 160 um to the point between the two columns of its pair,
* at each column a tap beside the column's macros on the side facing the pair point, 7 um clear of the regfile, because the trace RAMs fill the spine's whole height at the column centre. Every point on the spine's middle line is equally far from the column's lower and upper lane pin.

At each tap a buffer of its own drives each of the two lane pins, and two roots take the column's flops and latches and the column's clock gates. The tree builder gets only the eight roots and the 80 gated nets (``-clk_nets``), so it leaves the trunk alone. The names go over as one plain string, because a Tcl list braces the escaped brackets of the gated nets and the builder then finds none (``CTS-0056``).

The top's flops are meant to arrive with the lanes' flops, not with the lane pins. The lane's Liberty model gives its own tree from ``core_clk`` to its flops as 174.8 to 263.2 ps at SS (``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge). ``cts_repair.tcl`` reads those two values and puts ``BUFx4`` delay buffers ahead of each root until the mean late arrival of its flops is within half a buffer (about 13 ps) of the mean lane pin arrival plus 219 ps, the middle of that range. It puts one buffer on every root, measures the step, adds the rest in one go and corrects once. The SRAM clock pins then hang on the register tree as before, but through a ``BUFx12f`` halfway to the macro. The first build used a ``BUFx4`` beside the leaf, which clocked the SRAMs up to 140 ps after the flops, because each regfile carries 50 fF on its two clock pins.

Two changes came from reading the tree's own arrivals before the builder ran. With LVT trunk buffers the lane pins read 420 ps at the placement estimate against the 350 ps budget, about 60 ps for each 105 um stage, of which 40 ps was the buffer. SLVT buffers took that to 369 ps. The trunk and taps hold sixteen of them, a negligible share against the 28% allowed. One buffer for both lane pins of a column put 57 ps of shared wire ahead of them (176 ps slew at the pin). A buffer for each pin took the lane pins from 369 to 354 ps before the tree builder ran. That second change came last (last two columns of the table below). The third and fourth columns are the first version, with one lane buffer for each column.

The trim of the tree that went to global route::

    lane pins 384.1 ps, lane flops 174.8 to 263.2 ps inside, target for the top's flops 603.1 ps
    column 0 registers: 628 flops, 6 delay buffers of 25.5 ps, mean arrival 613.4 ps
    column 0 gates: 1387 flops, 3 delay buffers of 25.6 ps, mean arrival 605.0 ps
    column 2 registers: 851 flops, 2 delay buffers of 25.6 ps, mean arrival 590.6 ps
    column 3 gates: 1399 flops, 1 delay buffers of 28.8 ps, mean arrival 589.1 ps
    [INFO RSZ-0032] Inserted 8577 hold buffers.

The picture shows the tree of the last column below after the tree stage. The cyan lines join each hand-placed buffer to the pins it drives, with their straight length in um: the trunk from the pin at the left along the spine's lower edge, up to the centre, out to the two pair points, and from the four taps to the eight lane pins. The green dots are the tree builder's buffers.

Results
-------

This tree was built on a top placed by ``make top-place`` at 4 threads, on the views of the lane from the empty build of commit 88b24f3. The stock tree is that empty build's own tree stage, at 8 threads and on its own placement of the same commit. Arrivals are the late clock arrival at each clock pin at SS with both corners loaded, read by an OpenROAD script of our own after the stage (not committed). "Top's flops" counts every flop and lockup latch of the top. Flat figures add the lane's own tree from its Liberty model.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Stock tree, tree stage
     - This tree, tree stage
     - This tree, global route
     - Lane buffer per pin, tree stage
     - Lane buffer per pin, global route
   * - Lane pins (ps)
     - 434 to 502
     - 372 to 385
     - 323 to 331
     - 356 to 369
     - 320 to 346
   * - Top's flops (ps)
     - 691 to 878, mean 777
     - 538 to 677, mean 604
     - 512 to 658, mean 574
     - 542 to 654, mean 589
     - 515 to 634, mean 558
   * - SRAM clock pins (ps)
     - 786 to 902
     - 529 to 684
     - 504 to 662
     - 507 to 663
     - 480 to 642
   * - Lane flops from the Liberty model (ps)
     - 609 to 765
     - 547 to 648
     - 498 to 594
     - 531 to 632
     - 495 to 609
   * - Latest flop and spread, flat (ps)
     - 878, 269
     - 677, 139
     - 658, 160
     - 654, 123
     - 634, 139
   * - Hold buffers inserted
     - 18,913
     - 8,577
     - 550 more (stock 525)
     - 8,233
     - 300 more
   * - Setup / hold WNS (ps)
     - +10.1 / +10.9
     - +4.2 / +13.0
     - +3.8 / +14.6
     - +0.9 / +12.5
     - +3.6 / +14.8
   * - Global route overflow
     -
     -
     - 0 (9.8% of resources, stock 10.7%)
     -
     - 0 (9.8%)

The lane pins meet the plan's 350 ps at global route in both versions. With one buffer for each column they stay within 8 ps of each other (25 allowed). With a buffer for each pin they spread over 26 ps at global route, because lane 4's pin reads 320 ps and the others 338 to 346 ps, so the gain seen at the tree stage does not hold once the wires have layers. The top's flops arrive with the lanes' flops on average, and hold repair after the tree needs less than half the buffers.

Open
----

The flat insertion (634 to 658 ps against 600) and the block skew (139 to 160 ps against 100) still miss at global route. The top's flops spread over 112 to 145 ps, most of it in columns 0, 2 and 3, where the builder's subtrees reach the far side of the column's macros and the right end of the spine. A root for each side of a column's macros is the next step. The trim aims at placement estimates: at global route the top's flops sat 27 ps after the middle of the lanes' flops with one lane buffer for each column, and on it with a buffer for each pin. The trunk's wire estimate is M5 (19.3 ohm/um), while the router puts long clock nets on M5 to M7.

Not run: detailed routing, extraction, sign-off and the flat timing script on this tree. Every figure above rests on placement or global-route parasitics and is an estimate. The stock tree's arrivals at global route were not measured. The arrivals are read late at SS. The fast corner's early arrivals were read only at the tree stage (lane pins 259 to 268 ps, top's flops 323 to 405 ps).
