Top with the naming fix, the converter strips and a root for the right end
=========================================================================

Run xtc_top/14-make-signoff could not judge seven checks, because the hand-built clock buffers shared their names with their nets. This run takes the top through ``make top-final`` at 8 threads with three changes on commit ec0dc28, on the lane views of that ``make signoff`` build (``LANE_VIEWS_DIR``, the lane of run xtc_lane/13-make-signoff), and runs the whole ``signoff run`` with ``--record`` and the top's scripts on it. It is not a ``make signoff`` run.

Changes
-------

* Names (``cts_prepare.tcl``, ``cts_repair.tcl``): each hand-built clock buffer is named after its net with ``_buffer``, and the delay buffers and their nets take different stems, since ``insert_buffer`` numbers both from one counter.
* Converter strips (commit 07d09c7): the core keeps 3.24 um below the lower lanes and above the upper ones, four rows after the lanes' row halo, so that the converter ports' input buffers stand at the ports. The die grows from 222.48 to 228.96 um in height, and the supply bumps move up by half of that. A first run with the strips alone (on commit 07d09c7) removed every converter port from the slew report.
* Right end root: the 113 flops and latches right of column 3's macros get a root at 592.8 um, fed across the macros from column 3's tap and delayed to the target like the column roots (5 delay buffers, mean arrival 593.4 ps against 589.8). Run 14 showed 182.6 ps of clock slew and 75.0 ps of port skew there.
* ``SLEW_MARGIN = 25``, against the scan enable's slew. It did not help (see below).

Detailed routing: 7 passes (13,175, 1,368, 942, 4, 1, 1, 0). Hold repair after the tree inserted 7,632 buffers.

.. image:: 15-right-end-root.png

The picture shows the routed top; the strips are the empty bands between the lane rows and the die's top and bottom edges.

Sign-off
--------

::

    SIGNOFF FAIL xtc_top (not signed off): 22 passed; failed: record; open: equiv, rtl, ir, slack, clocks, electrical

``record`` fails only because the pending row ``xtc_top:record`` no longer matches anything: the run wrote its 15 figures to runs/signoff.csv, which this commit carries, and the row is removed. Structure, crossings, power, gatesim and parasitics now pass; drc passes on 295 of 1,472 windows; mutants 26 of 30 and 18 of 20; coverage 98.6% of lines and 98.0% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run xtc_top/14-make-signoff
   * - Setup slack, func, SS (ps)
     - 0
     - +64.1
     - +19.5
   * - Hold slack, SS / FF (ps)
     - 0
     - -4.0 / -0.2 (missed)
     - +16.3 / +2.8
   * - Placed cells, cell area (um2)
     - 
     - 46,876, 6,504.8
     - 48,552, 6,644.0
   * - Die (um), utilization
     - 
     - 631.8 x 228.96, 64.5%
     - 631.8 x 222.48, 66.5%
   * - Port skew (ps)
     - 47.1
     - 28.6
     - 75.0 (missed)
   * - Clock slew at TT (ps)
     - 60
     - 61.3 on 8 pins (missed)
     - 182.6 on 2 pins (missed)
   * - Clock latency and skew over the top's registers (ps)
     - 
     - 469.9, 151.3
     - 345.6, 174.8
   * - Slew limit 320 ps at SS
     - 
     - 95 scan enable pins, up to 391 ps (missed)
     - 74 converter inputs up to 471 ps and 41 scan enable pins (missed)
   * - IR drop, VSS
     - 2.2%
     - 2.84% (missed)
     - not run
   * - Power at the workload (mW)
     - 
     - 186.1
     - not run
   * - Wire length (um)
     - 
     - 436,857
     - 486,510

The open items, each in signoff/pending with its figure:

* slack: hold -4.0 ps at SS from ``scan_in[1]`` into ``u_arbiter.copy_lane_word[20]`` (SI), and -0.2 ps at FF from ``scan_in[4]`` into ``u_reset.lane_reset_n[4]`` (SI), one endpoint a corner.
* electrical: the scan enable pins of slice flops (worst ``g_lane[4].u_slice.u_results.entry[1][18]``) at 391 ps. The net ``net12938`` drives 86 flops from one ``BUFx5``, which timing-driven placement added. Repair at global route with the 25% margin found 14 slew violations and resized 3 cells, but left this net, so its estimate there was within the margin; the routed slew is 391 ps.
* clocks: clock slew 61.3 ps at TT on slice 7's gated beat clock, whose subtree buffer stands at 514.9 um, 72 um from its flops on the far side of column 3's macros.
* ir: VSS 2.84% at ``clock_registers_3_buffer`` (533.4, 132.8 um), where the column 3 tap's buffers were legalised together into the gap between the regfile and the trace RAM.
* rtl: 48 bits 25 to 27 of the result entries. The RTL registers without a partner are 32 ``held_word`` bits whose input is always 1 (bits 23 and 24 of the flush source, 22 and 24 of the command source): synthesis makes them constants, and the comparison starts the RTL's copies free.
* equiv and rtl on the eight lane ``scan_in`` pins: 'tool:' rows, retried on signoff 1.6d here and still refused.

Scripts
-------

* Floorplan check of the top: every item passes, die 631.8 x 228.96 um, margins 1.104 um left and right and 4.32 um below and above.
* Scan shift: every chain passes at both levels (lane 4,540 flops; top 5,477 to 5,631 flops and 11 latches a chain).
* Flat timing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Setup, func / shift (ps)
     - 0
     - +13.5 / +874.6
     - +219.8 / +907.5
   * - Hold, func / shift (ps)
     - 0
     - -14.4 / -1.8 (missed)
     - -24.6 / -23.4 (missed)
   * - core_clk insertion (ps)
     - 600
     - 561.6
     - 387.2
   * - Block skew (ps)
     - 100
     - 117.5 (missed)
     - 86.8
   * - Skew within each lane (ps)
     - 80
     - 78.4
     - 48.8
   * - Capture spread, worst lane (ps)
     - 150
     - 22.7
     - 9.2
   * - Gray pointer skew, worst (ps)
     - 200
     - 15.3
     - 8.5

Flat hold misses at SS on ``scan_in[1]`` into the same arbiter flop as sign-off (-14.4 ps, since the port's budget counts from the mean arrival, 427.5 ps, and the flop is clocked at 504.3 ps) and by 1.8 ps on a lane's gradient data into the slice's accumulator. At FF the lanes' ``u_gradient`` flops into the regfile's read enable and address miss by up to 24.6 ps (TNS -919.9 ps): the regfile is clocked 66 ps after the lane's flop and asks 50 ps of hold, and the top's flow, which times the lane by its Liberty, put no hold buffer on these paths. In run 14 the same paths had hold buffers and missed by 6.4 ps. Shift mode shows the same paths (-23.4 ps at FF, TNS -876.6 ps).

Capture spread fell from 75.8 to 127.8 ps in run 14 to 21.5 to 22.7 ps at SS, because the converter ports' buffers now stand at the ports. The SLVT share of the top is 0.6% (289 of 46,876 cells).

What this run decided
---------------------

The naming fix and the converter strips are kept; the right end's root is kept, since port skew now passes and the right end's clock slew is gone. The slew margin did not reach the scan enable net and is replaced by a fanout limit in the next run, together with a larger hold margin (run xtc_top/16-hold-fanout).
