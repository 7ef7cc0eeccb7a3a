Scan output, clock tree and global route of the lane
====================================================

The first global route of the lane stopped in the repair after it::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_mac.queue_count\[1\]$_SDFF_PP0_/QN' and net 'scan_out_chain' at grid (100035, 16245):
      found route to 1 pins, expected 2

The net ``scan_out_chain`` had two drivers, the last scan flop and ``scan_out_driver``, and the ``scan_out`` port was on another net behind a repair buffer. Timing-driven global placement had removed ``scan_out_driver`` and merged the last flop's output into the port's net. The stitch after global placement then built the buffer again and tied its input to that same net. Every placed database since the third record carries this fault, including the views written in the fifth and seventh records. The buffer is now marked do-not-touch once it is connected, and the stitch clears the mark only while it moves the buffer's input. After the fix, no net of the placed lane has more than one driver, ``scan_out`` is driven by ``scan_out_driver`` from the last flop, and the SS model has a clock-to-output arc on ``scan_out`` (217 ps into the smallest load). The views were written again from this placed database.

The rebuild changed the chain's order, and with it the placement::

    tns max 0.0
    wns max 0.0
    worst slack max 0.1
    worst slack min 22.7
    cells 34858
    utilization_pct 58.0
    slvt_share_pct 0.1

Clock tree
----------

Before the tree is built, each clock gate is sized for the flops behind it, and after it the constraints are read again, so that the port budgets count from the tree's mean arrival, and timing is repaired (setup, then hold with a 10 ps margin). The tree builder puts the 76 clock gates on one tree and the 425 flops that have no gate on another, and pads the shorter one with delay buffers to match its estimate of the gated subtrees. Those range from 24 to 253 flops a gate. We tried four settings on the same placed lane, read at SS with placement parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Setting
     - Flop latency (ps)
     - Skew (ps)
     - Hold buffers
     - Utilization
   * - Stock clusters (30 flops within 50 um)
     - 197.7 to 322.9
     - 125.3
     - 1,144
     - 62.8%
   * - As above with ``-balance_levels``
     - 197.7 to 322.9
     - 125.3
     - 1,144
     - 62.8%
   * - 16 flops within 20 um, gates in fours
     - 206.3 to 300.4
     - 94.1
     - 708
     - 62.4%
   * - As above with ``-delay_buffer_derate 0.5``
     - 206.3 to 300.4
     - 94.1
     - 708
     - 62.4%
   * - As above with only x4, x8 and x12 buffers
     - 218.0 to 315.8
     - 97.8
     - 1,013
     - 60.8%

The stock clusters put up to 98 ps into a single leaf buffer. The third setting is now in the flow. On the rebuilt lane it gives::

    Clock core_clk, rise
      186.8  network latency u_mac.a_valid$_SDFF_PP0_/CLK
      281.5  network latency u_coefficients.pending_value[23]$_DFFE_PP_/CLK
       94.6  skew
    Clock fclk, rise
      115.7 to 144.4, 28.6 skew

The tree holds 608 clock buffers (all ``BUFx24``, the only buffer the builder characterized), 22 delay buffers and the gates at x3 (6), x4 (42), x5 (6) and x8 (22). After repair, the worst setup slack is +1.2 ps and the worst hold slack +9.7 ps, with 540 hold buffers. The core clock misses the lane's budgets: insertion 281.5 ps against 250 and skew 94.6 ps against 60 (80 at most). The converter clock meets them. The cause is the balance between the gated and the free branches, which the tree builder does not close with any of its settings. The next step is a balancing pass after the tree that adds delay buffers on the early leaf nets (``insert_buffer -load_pins``), or a tree of our own from the lane's clock pin to the gates.

Global route
------------

Global routing on M2 to M6 has no overflow::

    M2   217501   112746   51.84%   0 / 0 / 0
    M3   308323   112647   36.54%   0 / 0 / 0
    M4   237111    53329   22.49%   0 / 0 / 0
    Total wirelength: 224951 um

The repair on global-route parasitics fixed 349 setup endpoints by resizing 61 cells and added 96 hold buffers, which leaves the worst setup slack at +0.1 ps. The antenna check found nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route
   * - Cells
     - 34,858
     - 36,414
     - 36,511
   * - Utilization
     - 58.0%
     - 62.4%
     - 62.5%
   * - Worst setup slack at SS (ps)
     - +0.1
     - +1.2
     - +0.1 (global-route parasitics)
   * - Worst hold (ps)
     - 22.7 (ideal clocks)
     - 9.7
     - 7.7 (placement parasitics)
   * - Overflow
     - n/a
     - n/a
     - 0

Not checked: hold at FF (the flow repairs at SS only), detailed routing, sign-off timing with extracted parasitics. The views for the top still come from the placed database with ideal clocks.
