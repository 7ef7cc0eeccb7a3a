Lane integration
================

The lane (``xtc_lane``) is hardened once and placed eight times in ``xtc_top``. The top sees it as a hard macro with an abstract LEF, one Liberty timing model for each corner, a gate netlist, its parasitics and its GDS. These notes give what the top, or any other user of the lane, must know to place, connect, clock and constrain it. They hold from the RTL freeze on. The reasons behind the figures are in the specification, under Floorplan and Timing budgets.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 149.904 x 59.94 um (8,985.2 um2), origin at the lower-left corner
   * - Core
     - 0.432 to 149.472 um in x, 0.54 to 59.4 um in y (149.04 x 58.86 um, 8,772.5 um2)
   * - Placed utilization
     - 58% of the core
   * - Aspect
     - 2.5 to 1
   * - Width grid
     - 0.432 um, a common multiple of the 0.054 um site and the 0.048 um M5 track pitch
   * - Height grid
     - 0.54 um, a pair of 0.27 um rows, so that the rails of a lane turned by 180 degrees line up with the top's rows
   * - Routing
     - M1 to M6 inside the lane, which blocks M1 to M6 over its whole outline

The lane is drawn with its converter edge at the bottom. The top places lanes 0 to 3 unturned (R0) in the bottom row and lanes 4 to 7 turned by 180 degrees (R180) in the top row, so each lane's converter edge faces the die edge and its spine edge faces the spine. Lanes in a row stand 10 um apart (12 um at most). Lane ``k + 4`` stands exactly above lane ``k``, so the converter pins of both rows are in line with the top's converter pins.

Pins
----

Every signal pin is on M5, 0.024 um wide and 0.192 um deep from the die edge, centred on an M5 track (x = 0.012 + n x 0.048 um). The supply pins are the lane's M6 straps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Order and spacing
   * - ``conv_fclk``
     - bottom
     - at the centre of the edge
   * - ``conv_data[11:6]``, ``conv_frame``
     - bottom
     - left of ``conv_fclk``, every 9th track, ``conv_frame`` outermost
   * - ``conv_data[5:0]``
     - bottom
     - right of ``conv_fclk``, every 9th track
   * - ``ref_*``, ``grad_*``, ``upd_*``, ``dec_*``
     - top
     - left half, every 5th track, grouped by bus in data-flow order and ending 2 um left of the centre
   * - ``core_clk``
     - top
     - at the centre of the edge
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - top
     - right of ``core_clk``, from 1 um on, every 5th track
   * - ``VDD``, ``VSS``
     - M6 straps
     - horizontal, 0.288 um wide, across the core at a 5.4 um pitch for each net

Because the spine buses lie in the left half of the spine edge, a turned lane presents them in the right half of its inner edge. Each spine column puts slice ``k`` left of its macros and slice ``k + 4`` right of them, so every bus runs straight across the channel to its slice. ``core_clk`` is at the centre of the edge in both orientations, so both lanes of a column are the same distance from the column's clock leaf.

The top joins the supply pins from M7 straps that cross the lanes. The top must not route signals on M1 to M6 over a lane, and M7 over a lane carries its power straps and signals only.

Views
-----

``make lane-views`` writes the views from the routed lane into ``build/xtc_lane/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Abstract LEF
     - ``xtc_lane.lef``
     - ``write_abstract_lef``, with the occupied layers blocked over the outline
   * - Timing models
     - ``xtc_lane_SS.lib``, ``xtc_lane_TT.lib``, ``xtc_lane_FF.lib``
     - ``write_timing_model``, one corner per session, from the functional constraints without a driving cell
   * - Gate netlist
     - ``xtc_lane.v``
     - the flow's final netlist, with the scan chain stitched
   * - Parasitics
     - ``xtc_lane.spef``
     - the flow's extraction of the routed lane
   * - Layout
     - ``xtc_lane.gds``
     - the flow's final stage
   * - Constraints
     - ``xtc_lane.func.sdc``, ``xtc_lane.shift.sdc``
     - copies of the lane's constraints for both modes

Each Liberty model is written in its own session because, with several corners loaded, every model gets the slow corner's clock-to-output, which would hide hold misses at the top. The models are written without the driving cell of the constraints, because it would be counted into every arc, and the top drives these pins with its own cells.

The timing models hold the lane's functional mode only, with ``test_mode`` and ``scan_en`` at 0. For the shift mode the top is timed flat, with the lane's netlist and parasitics read under each lane instance (``read_spef -path``), as the flat timing script does.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mode
     - Note
   * - ``core_clk``
     - ``core_clk``
     - 941.2 ps
     - func
     - every core-side flop, the clock gates and the elastic buffer's read side
   * - ``fclk``
     - ``conv_fclk``
     - 4 ns, both edges
     - func
     - capture flops, deframer and the elastic buffer's write side
   * - ``scan_clk``
     - ``core_clk``
     - 10 ns
     - shift
     - every flop, the converter side through the test clock mux

``core_clk`` may take at most 250 ps inside the lane, from the pin to any flop, with at most 80 ps of skew between the lane's flops. The timing models of the routed lane (run xtc_lane/10-clean-build) give its tree as follows.

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest path (ps)
     - Longest path (ps)
   * - SS
     - 174.8
     - 263.2
   * - TT
     - 135.4
     - 201.9
   * - FF
     - 113.4
     - 168.0

Read flat with extracted parasitics and 5% on-chip variation, the latest flop of that lane sees the clock 297.5 ps after the pin at SS, over the 250 ps budget, with 78.4 ps of skew. This miss is open. The top delivers ``core_clk`` to the eight lane pins within 25 ps of each other and at most 350 ps after the top's pin. The spine's flops and RAM clock pins are balanced to the lane flops, that is, to the lane pin arrival plus the lane's own insertion, and not to the lane pins. The Liberty models carry the lane's insertion in their port arcs. Their clock arcs depend on the slew at the ``core_clk`` pin, and the lane's first clock buffer stands at the pin: drive the pin from a buffer beside it. Driven through 90 um of wire from the column tap, the pin saw 93 ps of slew at FF (top record 17); with a buffer beside it, flat insertion at SS fell from 610.1 to 580.1 ps (top record 18). When the top and the lanes are timed flat, read the top's SPEF before the lanes' (``read_spef -path``), or sta drops the top's wire into each lane pin.

The converter clocks are asynchronous to ``core_clk`` and to each other, and every crossing between them is inside the lane. The top has no path between ``fclkK`` and ``core_clk`` except through a lane.

Functional mode
---------------

``test_mode`` and ``scan_en`` are held at 0. Spine budgets count from the mean clock arrival at the port registers on both sides, so that the clock tree's insertion does not eat into them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside the lane
     - Note
   * - ``ref_valid``, ``ref_data``, ``upd_*``, ``rst_n``
     - in
     - 300 ps max, 0 ps min
     - a spine flop and the wire across the channel
   * - ``ref_req``, ``ref_index``, ``grad_*``, ``dec_*``
     - out
     - 500 ps max, 0 ps min
     - the spine's input logic and its setup
   * - ``scan_in``, ``scan_out``
     - in, out
     - 300 ps and 500 ps
     - timed on ``core_clk``, as in the spine's chain
   * - ``conv_data``, ``conv_frame``
     - in
     - valid 700 ps before to 700 ps after each ``fclk`` edge
     - input delay 1,300 ps max and 700 ps min against both edges

The lane's inputs are constrained as driven by ``BUFx4_ASAP7_75t_L`` and its outputs as loaded by 4 fF. ``rst_n`` of a lane is the lane's own reset register in the spine, already synchronized to ``core_clk``. The capture flops have no reset and are refilled at each edge.

Shift mode
----------

``test_mode`` and ``scan_en`` are held at 1. ``scan_clk`` runs on ``core_clk`` at 10 ns and clocks every flop, the converter side through the lane's test clock mux. Every spine-side input and output, the scan ports included, is given half a shift cycle (5 ns) outside the lane against ``scan_clk``, counted from the mean clock arrival, because the chain continues in the spine slice on the same clock.

The lane has one scan chain from ``scan_in`` to ``scan_out``. It starts on the 13 falling-edge capture flops, runs through the 241 other converter-clock flops and ends on the 4,286 core-clock flops, which are taken one clock gate at a time. A lockup latch (``scan_lockup``, a ``DLLx1`` clocked by the converter branch) stands where the chain moves from the branch behind the test clock mux to the core tree. The chain never ends on a synchronizer's first stage. Because it starts on a falling-edge flop, the 4,540 flops shift in 4,539 cycles, and the chain does not invert overall (the scan shift simulation of run xtc_lane/10-clean-build).

Every flop takes its scan input in this mode, so the constraints drop the hold checks on D pins between flops, and take the converter pins as asynchronous, bounded to one core period like every crossing. The converter-side flops are clocked through the test clock mux, later than the core flops, and would otherwise fail hold on paths that the chain never uses. The scan shift simulation toggles every other input at random while the chain shifts, and the chain still passes. The top's chain ``k`` enters lane ``k`` straight from ``scan_in[k]``, as in the RTL, and continues from the lane's ``scan_out`` through a hand-over latch into slice ``k`` and on to ``scan_out[k]``. The latch is clocked from the net on the lane's ``core_clk`` pin, which is earlier than the lane's last flop by the lane's clock insertion, so it closes before that flop launches the next bit.

Power
-----

The lane has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at SS). Its grid has M1 and M2 rails along the rows and straps on M5 and M6. The lane may drop 0.8% of the supply inside its own grid, measured from its M6 pins, and the top 2.2% from the bumps to the lane pins.
