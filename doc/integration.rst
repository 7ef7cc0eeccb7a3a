Integration notes
=================

Chip integration receives the crosstalk canceller as one hard block, ``xtc_top``, which is placed twice on the readout controller die. The block holds eight placed copies of the hardened lane (``xtc_lane``), 16 SRAM macros in the spine between the two lane rows, and the spine's own cells. Its signal pins lie on the die edges and its supply comes in on M9. The first part of these notes gives what the chip needs to place, connect, clock, test and power the block. The second part gives the lane as the block's own top level uses it. The ports themselves, the command and result links and the registers are specified in the Interface document.

Figures here come from the release runs of version 1.1, one ``make signoff`` on commit aa45e70 (runs xtc_lane/21-make-signoff and xtc_top/31-make-signoff), and of version 1.2, one ``make signoff`` on commit c5d8d42 (runs xtc_lane/22-make-signoff and xtc_top/40-make-signoff). Each table and paragraph names the run that its figures come from. The lane of both releases is the same: its Liberty models, abstract LEF and netlist are identical byte for byte. The top's port timing, IR drop and power below are renewed from release 1.2's run; the figures of the clock tree at the lane pins and the comparisons of the timing models with flat timing come from release 1.1's run and were not measured again on release 1.2's top.

Block
-----

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 631.8 x 228.96 um (144,657 um2), origin at the lower-left corner
   * - Core
     - 1.08 to 630.72 um in x, 1.08 to 227.88 um in y
   * - Lanes
     - lanes 0 to 3 unturned (R0) at y = 4.32 um, lanes 4 to 7 turned by 180 degrees (R180) at y = 164.7 um, lane ``k`` at x = 1.104 + 159.888 ``(k mod 4)`` um
   * - Spine
     - 64.26 to 164.7 um in y, between the lane rows
   * - Signal routing
     - M2 to M7, clock nets on M5 and above
   * - Power
     - M8 and M9 carry only the supply mesh, and M9 carries the supply pins

The block uses every layer up to M9 over its whole outline, so the chip routes around it and reaches it only at its edge pins and its M9 supply straps. Each converter tile should stand straight out from its lane (below lanes 0 to 3, above lanes 4 to 7), because each converter pin group is centred on its lane.

Pins
~~~~

Every signal pin is 0.024 um wide and reaches 0.4 um into the die from its edge. The top and bottom edges use M5 and the left and right edges M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position
   * - bottom
     - M5
     - ``conv0_*`` to ``conv3_*``, 14 each
     - one group per lower lane, 0.432 um apart, left to right ``convK_frame``, ``convK_data[11]`` to ``[6]``, ``convK_fclk``, ``convK_data[5]`` to ``[0]``, with ``convK_fclk`` at x = 76.044 + 159.888 K um
   * - top
     - M5
     - ``conv4_*`` to ``conv7_*``, 14 each
     - one group per upper lane in the reverse order (the lanes are turned), with ``convK_fclk`` at x = 76.092 + 159.888 (K - 4) um
   * - left
     - M4
     - ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` in turn for k = 0 to 7
     - 2.016 um apart, from ``core_clk`` at y = 65.76 um up to ``scan_out[7]`` at 104.064 um
   * - right
     - M4
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[31]``, ``cmd_ready``, ``cmd_valid``, ``cmd_data[0]`` to ``[63]``
     - 0.912 um apart, from ``res_valid`` at y = 67.26 um up to ``cmd_data[63]`` at 157.548 um
   * - over the core
     - M9
     - ``VDD``, ``VSS``, 29 straps each
     - 1.6 um wide, from y = 1.071 to 227.889 um, each net every 21.6 um, ``VDD`` at x = 7.48 + 21.6 n um and ``VSS`` 2.4 um left of each ``VDD`` strap

The block has 232 signal pins: 20 on the left edge, 100 on the right and 56 on each of the top and bottom edges. The converter pins sit straight out from the lane pins that they feed, so the capture window at the block's pins is the window at the lane pins.

Clocks
~~~~~~

``core_clk`` enters at the lower-left corner, at the foot of the left edge just above lane 0, where the spine begins. A trunk runs from there to the middle of the spine and a balanced tree feeds the four column centres. The insertion must stay within 600 ps so that the block balances with its twin on the die, and the skew within 100 ps. Timed flat with the eight lanes and extracted parasitics (``scripts/signoff/flat_timing.sh``), run xtc_top/31-make-signoff gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Insertion, ``core_clk`` pin to the latest flop (ps)
     - 600
     - 512.7
     - 351.0
   * - Skew over the block's 42,317 core-clock flops (ps)
     - 100
     - 90.6
     - 69.5
   * - Skew within each lane (ps)
     - 80
     - 41.4
     - 34.7

So at SS the earliest flop sees the clock about 422 ps after the pin and the latest 512.7 ps after it. Both blocks are the same layout, so when the chip's tree reaches the two ``core_clk`` pins at the same time, their flops see the same spread. Chip logic that exchanges data with the block is balanced against this window.

The converter clocks ``conv0_fclk`` to ``conv7_fclk`` (250 MHz, both edges) each reach only their own lane and are asynchronous to ``core_clk`` and to each other. The block has no path between them outside the lanes. In shift mode ``scan_clk`` runs at 100 MHz on the ``core_clk`` pin.

Timing models
~~~~~~~~~~~~~

``make top-handoff`` writes one Liberty model of the block for each corner, ``xtc_top_SS.lib``, ``xtc_top_TT.lib`` and ``xtc_top_FF.lib``, with OpenSTA's ``write_timing_model`` (``flow/xtc_top/handoff.tcl``). Each is written in a session of its own from the routed top after the ECO stage, and reads the lanes as their own models at the same corner. The lane's models are made in the same way from the routed lane (``flow/xtc_lane/views.tcl``, see Views under Lane), so the table holds for both.

.. list-table::
   :header-rows: 1

   * - Item
     - What the models hold
   * - Corners
     - SS (0.63 V, 100 C), TT and FF, one model each, written with that corner's LVT and SLVT cell libraries. The SRAMs have a single typical view, which serves every corner.
   * - Parasitics
     - The flow's extraction of the routed layout. ASAP7 has one set of extraction rules, so one SPEF serves every corner, and it is the extraction that sign-off reads (the files differ only in their date line).
   * - Mode
     - Functional, with ``test_mode`` and ``scan_en`` at 0. The shift mode has no model.
   * - Clock edge at the pins
     - Ideal. The constraints are read without their driving cell, so every input, ``core_clk`` included, is timed with no slew.
   * - Clock latency
     - The block's own insertion from the ``core_clk`` pin is inside every arc and must not be added again. ``min_clock_tree_path`` and ``max_clock_tree_path`` give it apart, from the pin to the earliest and the latest clock pin (SRAMs and latches included).
   * - Outputs
     - One clock-to-output table per output, over the output's load. It holds the late delay only, and a hold analysis reads the same table.
   * - Inputs
     - One setup and one hold value per input and clock edge, which depends on neither the input's slew nor the clock's. The converter inputs are checked against both edges of their own ``convK_fclk``.
   * - On-chip variation
     - None. Neither the constraints' 5% nor the SRAMs' 10% is in the arcs.
   * - Clock uncertainty
     - None.

We checked the last two rows on the release build. The lane's SS model written again with every derate at 1.0, or with no clock uncertainty, has exactly the arcs of the released model, and the block's arcs at ``cmd_*`` and ``res_*`` are the figures that OpenSTA gives for the signed-off top with derates of 1.0 and no uncertainty (to 0.5 ps).

The chip must therefore apply three things to the models. The first is its own clock uncertainty on ``core_clk``, at least the 28 ps for setup and 8 ps for hold that the block was signed off with. The second is its on-chip variation. A derate on the block's arcs works on the clock-to-output tables as on any cell, and with 5% late it brings the late clock-to-output within 10 ps of sign-off. It does not reach the setup and hold values, which are checks, nor the early clock-to-output, which the models lack. The third is the difference in the table below, which compares each model with the block's own sign-off timing, lanes included as sign-off reads them, with 5% on-chip variation and 10% on the SRAMs but without clock uncertainty (run xtc_top/31-make-signoff). Setup and hold count at the pin against the edge at ``core_clk``, and clock-to-output from the edge at ``core_clk`` to the pin, into the constraints' 4 fF (10 fF on ``cmd_ready``). The sign-off figures are the ones to trust. Flat timing of the block with its lanes gives every one of them again to 0.1 ps, because these paths hold no lane cell and the top's flops see the same clock in both (422.0 to 512.7 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS, model
     - SS, sign-off
     - FF, model
     - FF, sign-off
   * - ``core_clk`` to the earliest clock pin (early) and the latest (late)
     - 361.8 to 480.3
     - 350.0 to 512.7
     - 243.5 to 330.2
     - 234.6 to 351.0
   * - ``cmd_valid``, ``cmd_data`` setup
     - -235.0 to -202.6
     - -209.4 to -175.8
     - -184.8 to -166.4
     - -168.8 to -149.8
   * - ``cmd_valid``, ``cmd_data`` hold
     - 248.9 to 278.9
     - 282.2 to 310.3
     - 196.6 to 212.4
     - 217.0 to 232.2
   * - ``res_ready`` setup, hold
     - -24.0, 246.2
     - 16.0, 274.3
     - -45.7, 171.5
     - -21.5, 190.1
   * - ``res_valid``, ``res_data`` clock-to-output, late
     - 628.2 to 729.0
     - 664.3 to 767.1
     - 389.9 to 466.3
     - 410.7 to 490.8
   * - ``res_valid``, ``res_data`` clock-to-output, early
     - 620.9 to 728.5
     - 567.3 to 668.1
     - 386.8 to 453.1
     - 354.5 to 415.6
   * - ``cmd_ready`` clock-to-output, late and early
     - 666.0, 657.2
     - 708.4, 538.9
     - 417.7, 408.7
     - 443.4, 339.9

Port by port, the models' setup values are 25 to 40 ps short at SS and 16 to 24 ps at FF, and their hold values 28 to 33 ps and 19 to 20 ps. Their clock-to-output is 34 to 44 ps early at SS and 21 to 28 ps at FF for setup, and for hold 51 to 118 ps late at SS and 31 to 69 ps at FF. The models hold the late delay alone, and the early paths to ``cmd_ready`` and ``res_valid`` even start at other flops than the late ones. The chip should take the early clock-to-output from the sign-off column, since a derate on the model cannot recover it. The models take the edge at ``core_clk`` as ideal, and how the block's insertion moves with the edge that the chip gives the pin was not measured. TT was not compared, and neither were the converter inputs.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the tree's insertion does not eat into them. Every input is taken as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded by 4 fF, and ``cmd_ready`` by 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside the block, max / min
     - Note
   * - ``cmd_valid``, ``cmd_data`` (in), ``cmd_ready`` (out)
     - func
     - ``core_clk``
     - 520 / 0 ps
     - 393 ps left inside, sequencer far
   * - ``res_ready`` (in), ``res_valid``, ``res_data`` (out)
     - func
     - ``core_clk``
     - 375 / 0 ps
     - 538 ps left inside, feedback controller adjacent
   * - ``convK_data``, ``convK_frame`` (in)
     - func
     - ``fclkK``, both edges
     - 1,300 / 700 ps
     - valid 700 ps before to 700 ps after each edge
   * - ``scan_in`` (in), ``scan_out`` (out)
     - func
     - ``core_clk``
     - 100 / 0 ps
     - carry no data in this mode
   * - ``scan_in`` (in), ``scan_out`` (out)
     - shift
     - ``scan_clk``
     - 2,000 / 0 ps
     - tester
   * - every other port
     - shift
     - ``scan_clk``
     - 2,000 / 0 ps
     - the converter clocks are idle
   * - ``rst_n`` (in)
     - both
     - asynchronous
     - at most 941.2 ps to the synchronizer
     - no hold check
   * - ``test_mode``, ``scan_en`` (in)
     - both
     - static
     - 
     - 0 in func, 1 in shift

In run xtc_top/40-make-signoff the clock at the port registers spread by 21.6 ps at SS, setup slack was +58.2 ps at SS and hold slack +11.6 ps at SS and +8.7 ps at FF (17.4 ps, +75.6 ps, +8.3 ps and +2.6 ps in run xtc_top/31-make-signoff).

Test
~~~~

The block has eight scan chains, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``, and every flop is a scan flop. ``test_mode`` and ``scan_en`` are held at 1 while the chains shift. ``test_mode`` also turns off the chip enable and write enable of every SRAM, so shifting leaves the RAM contents alone.

Chain ``k`` enters lane ``k`` at its ``scan_in`` and runs through the lane's own chain of 4,540 flops, which starts on the 13 falling-edge capture flops. It leaves the lane at its ``scan_out``, passes a lockup latch, runs through the top's flops of chain ``k`` (slice ``k`` and its share of the shared spine and the reset controller) and ends at ``scan_out[k]``. In run xtc_top/31-make-signoff the chains held 5,476 to 5,646 flops each, and the scan shift simulation (``scripts/signoff/scan_shift.sh``) shifted each of them in one cycle less than its count of flops, because it starts on a falling-edge flop. A full shift takes 5,645 cycles, about 56.5 us at 100 MHz.

Resets
~~~~~~

Every flop has a synchronous reset or none, so the clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Takes effect
     - Ends
   * - ``rst_n`` (pin, active low)
     - 16 ``core_clk`` cycles
     - 3 ``core_clk`` cycles after the pin falls
     - ``cmd_ready`` is 1 at most 4 cycles after the pin rises
   * - link reset of lane ``k`` (requested by ``rst_n``, ``LINK_RESET`` or the watchdog)
     - none
     - at once
     - the link is up about 38 core cycles (at most about 43) after the request ends, once ``convK_fclk`` runs

The chip should bring up the block in this order: start ``core_clk`` and the converter clocks, hold ``rst_n`` low for at least 16 ``core_clk`` cycles, release it, and send commands once ``cmd_ready`` is 1. Configuration can be sent at once, but a ``SHOT`` for a lane whose link is still down is rejected, so shots should wait for the links. A converter clock that starts only after ``rst_n`` has ended leaves its lane's link down until it runs, and the link then comes up by itself.

Power
~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at SS). The grid has M1 and M2 rails along the rows, straps on M5, M6 and M7 every 5.4 um for each net, and a mesh of 1.6 um straps on M8 and M9 every 21.6 um. The M7 straps join the lanes' M6 supply pins, and each SRAM has its own M5 straps down to its M4 supply pins.

Sign-off feeds the M9 straps at bumps on a 43.2 um pitch for each rail. ``VDD`` has 75 bumps, in 15 columns at x = 7.48 + 43.2 n um and five rows centred at y = 24.84 + 43.2 m um. ``VSS`` has 56, in 14 columns at x = 26.68 + 43.2 n um and four rows centred at y = 46.44 + 43.2 m um, so each ``VSS`` row lies halfway between two ``VDD`` rows. Each bump is a 16 um pad on its strap, fed at five points 4 um apart. The chip's bump map must give the block at least this pitch, or the drop figures below no longer hold.

Static IR drop may reach 3% per rail across the block. The lane's drop and the top's add, so the limit is shared between the levels:

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - top, from the bumps to the lane pins
     - 2.2%
     - 1.81%
     - 2.01%
     - xtc_top/40-make-signoff
   * - lane, from its pins to its cells
     - 0.8%
     - 0.43%
     - 0.32%
     - xtc_lane/22-make-signoff
   * - block, the sum
     - 3%
     - 2.24%
     - 2.33%
     - 

The sum is an upper bound, because the two levels' worst points do not lie in the same place. In run xtc_top/40-make-signoff the top's worst ``VSS`` drop, 14.1 mV, is at the supply pin of slice 3's regfile, and its worst ``VDD`` drop, 12.6 mV, at slice 1's regfile.

At the testbench's sustained workload the block draws 172.7 mW (run xtc_top/40-make-signoff; 173.9 mW in run xtc_top/31-make-signoff). By the sign-off's power report of that run, 40.1 mW is the eight lanes at their own run's 5.02 mW (run xtc_lane/22-make-signoff), about 13.8 mW is the top's own cells (5.87 mW of it the clock), and 118.7 mW is SRAM power: 70.7 mW from the macros' typical Liberty views and the 4 mW and 2 mW per macro (48 mW) that the limits set for IR, which sign-off adds on top.

Estimates
~~~~~~~~~

Both SRAM macros have a single typical Liberty view, which timing derates by 10%. The figures that rest on it are estimates: the top's setup and hold slack and the flat timing, whose paths into and out of the macros use that view, the power at the workload and the top's IR drop, whose SRAM currents come from the typical view and the limits' per-macro figures.

Lane
----

The lane (``xtc_lane``) is hardened once and placed eight times in ``xtc_top``. The top sees it as a hard macro with an abstract LEF, one Liberty timing model for each corner, a gate netlist, its parasitics and its GDS. This part gives what the top, or any other user of the lane, must know to place, connect, clock and constrain it. It holds from the RTL freeze on. The reasons behind the figures are in the specification, under Floorplan and Timing budgets.

Outline
~~~~~~~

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
~~~~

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
~~~~~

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
     - ``xtc_lane.MODE.CORNER.sdc``, for ``func`` and ``shift`` at SS, TT and FF
     - ``flow/handoff_sdc.tcl``, as plain SDC (see Hand-off constraints)

Each Liberty model is written in its own session because, with several corners loaded, every model gets the slow corner's clock-to-output, which would hide hold misses at the top. The models are written without the driving cell of the constraints, because it would be counted into every arc, and the top drives these pins with its own cells.

The timing models hold the lane's functional mode only, with ``test_mode`` and ``scan_en`` at 0. For the shift mode the top is timed flat, with the lane's netlist and parasitics read under each lane instance (``read_spef -path``), as the flat timing script does.

A lane model holds what the block's models hold (see Timing models under Block): no on-chip variation, no clock uncertainty, an ideal edge at ``core_clk``, the lane's insertion inside every arc, one clock-to-output table with the late delay alone, and setup and hold values that depend on no slew. The top's sign-off reads the models with the top's own 5% derate and uncertainty. The derate works on the clock-to-output tables, but for hold it scales the late delay, and it does not reach the setup and hold values, so sign-off with the models is optimistic wherever the lanes take part. The table compares the models, as sign-off reads them, with flat timing of the same build, which reads every lane's netlist and parasitics under the same constraints (runs xtc_lane/21-make-signoff and xtc_top/31-make-signoff, lane 0; lane 7 shows the same differences within 8 ps). Clock times count from the output of the entry buffer beside the lane's ``core_clk`` pin, which both timings share. A setup or hold figure of flat timing is the value that the model would need for sign-off to give flat timing's slack on the worst path through the pin.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS, model
     - SS, flat
     - FF, model
     - FF, flat
   * - ``core_clk`` to the earliest flop (``u_mac.queue[0][18]``), early
     - 128.7
     - 125.6
     - 79.6
     - 77.6
   * - ``core_clk`` to the latest flop (``u_integrator.i0_y_i[0][18]``), late
     - 179.3
     - 192.2
     - 118.1
     - 126.1
   * - ``core_clk`` to ``dec_valid`` at its load in the slice, late and early
     - 307.7, 272.4
     - 311.7, 258.8
     - 170.9, 151.7
     - 173.2, 146.1
   * - ``core_clk`` to ``grad_data[0]`` at its load in the slice, late and early
     - 307.2, 274.5
     - 311.4, 259.0
     - 180.6, 163.0
     - 183.2, 154.4
   * - ``ref_valid`` setup, hold
     - 108.8, 47.7
     - 126.2, 57.5
     - 40.9, 47.0
     - 49.4, 53.6
   * - ``upd_arm`` setup, hold
     - 377.1, 79.9
     - 422.4, 81.2
     - 200.7, 54.5
     - 223.8, 55.1
   * - ``rst_n`` setup, hold
     - 304.7, 87.1
     - 336.9, 98.6
     - 170.8, 58.0
     - 188.3, 64.7

Over all 1,624 connections from the eight lanes' outputs to their loads in the spine, flat timing puts the late clock-to-output 2.6 to 6.9 ps later at SS (1.6 to 6.6 ps at FF) and the early one 10.9 to 19.6 ps earlier (2.1 to 11.0 ps at FF). The latest flop is 12.9 ps later in flat timing at SS. Timed alone from its pin, the lane gives that flop 178.7 ps without derates (the model's figure), 187.6 ps with the 5% derate and 192.2 ps when the pin also sees the 15 ps edge that the entry buffer gives it, so the derate accounts for 8.9 ps and the edge for 4.6 ps. The lane models are thus optimistic on every side, by up to 45 ps on a setup value and 11.5 ps on a hold value among the ports above, and by up to 19.6 ps on the early clock-to-output at SS. Flat timing is the figure to trust, and the top is signed off only when ``scripts/signoff/flat_timing.sh`` passes as well as sign-off, as both do in run xtc_top/31-make-signoff (hold +8.3 ps at SS and +2.6 ps at FF in both).

Clocks
~~~~~~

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

``core_clk`` may take at most 250 ps inside the lane, from the pin to any flop, with at most 80 ps of skew between the lane's flops. The timing models of run xtc_lane/21-make-signoff give the tree from the pin to the earliest and the latest flop, without derates and for an ideal edge at the pin. Flat timing of the top with its lanes (run xtc_top/31-make-signoff) gives it from the entry buffer beside the pin, with 5% on-chip variation, early for the earliest flop and late for the latest.

.. list-table::
   :header-rows: 1

   * - Corner
     - Model, earliest and latest (ps)
     - Flat, earliest and latest (ps)
     - Flat skew (ps)
   * - SS
     - 128.1, 178.7
     - 125.6, 192.2
     - 41.4
   * - TT
     - 96.6, 139.2
     - not timed
     - 
   * - FF
     - 79.0, 117.3
     - 77.6, 126.1
     - 34.7

The lane thus meets its budget of 250 ps with 192.2 ps at SS, and its skew target of 60 ps. In run xtc_top/31-make-signoff the top delivers ``core_clk`` to the eight entry buffers' outputs between 276.2 and 279.3 ps after the top's pin at SS, against the budget of 25 ps between the lane pins and 350 ps at most. The spine's flops and RAM clock pins are balanced to the lane flops, that is, to the lane pin arrival plus the lane's own insertion, and not to the lane pins. The Liberty models carry the lane's insertion in their port arcs, timed for an ideal edge at the ``core_clk`` pin. The lane's real clock depends on the edge at the pin, because the lane's first clock buffer stands there: drive the pin from a buffer beside it. Driven through 90 um of wire from the column tap, the pin saw 93 ps of slew at FF (top record 17); with a buffer beside it, flat insertion at SS fell from 610.1 to 580.1 ps (top record 18). When the top and the lanes are timed flat, read the top's SPEF before the lanes' (``read_spef -path``), or sta drops the top's wire into each lane pin.

The converter clocks are asynchronous to ``core_clk`` and to each other, and every crossing between them is inside the lane. The top has no path between ``fclkK`` and ``core_clk`` except through a lane.

Functional mode
~~~~~~~~~~~~~~~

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
~~~~~~~~~~

``test_mode`` and ``scan_en`` are held at 1. ``scan_clk`` runs on ``core_clk`` at 10 ns and clocks every flop, the converter side through the lane's test clock mux. Every spine-side input and output, the scan ports included, is given half a shift cycle (5 ns) outside the lane against ``scan_clk``, counted from the mean clock arrival, because the chain continues in the spine slice on the same clock.

The lane has one scan chain from ``scan_in`` to ``scan_out``. It starts on the 13 falling-edge capture flops, runs through the 241 other converter-clock flops and ends on the 4,286 core-clock flops, which are taken one clock gate at a time. A lockup latch (``scan_lockup``, a ``DLLx1`` clocked by the converter branch) stands where the chain moves from the branch behind the test clock mux to the core tree. The chain never ends on a synchronizer's first stage. Because it starts on a falling-edge flop, the 4,540 flops shift in 4,539 cycles, and the chain does not invert overall (``scripts/signoff/scan_shift.sh`` on the netlist of run xtc_lane/21-make-signoff).

Every flop takes its scan input in this mode, so the constraints drop the hold checks on D pins between flops, and take the converter pins as asynchronous, bounded to one core period like every crossing. The converter-side flops are clocked through the test clock mux, later than the core flops, and would otherwise fail hold on paths that the chain never uses. The scan shift simulation toggles every other input at random while the chain shifts, and the chain still passes. The top's chain ``k`` enters lane ``k`` straight from ``scan_in[k]``, as in the RTL, and continues from the lane's ``scan_out`` through a hand-over latch into slice ``k`` and on to ``scan_out[k]``. The latch is clocked from the net on the lane's ``core_clk`` pin, which is earlier than the lane's last flop by the lane's clock insertion, so it closes before that flop launches the next bit.

Power
~~~~~

The lane has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at SS). Its grid has M1 and M2 rails along the rows and straps on M5 and M6. The lane may drop 0.8% of the supply inside its own grid, measured from its M6 pins, and the top 2.2% from the bumps to the lane pins.

Hand-off constraints
--------------------

Each level hands off one SDC for every mode and corner that sign-off times: ``xtc_top.MODE.CORNER.sdc`` in ``build/xtc_top/handoff`` (``make top-handoff``) and ``xtc_lane.MODE.CORNER.sdc`` in ``build/xtc_lane/views`` (``make lane-views``), for the modes ``func`` and ``shift`` and the corners SS, TT and FF. The hand-off step writes them with ``flow/handoff_sdc.tcl``, which reads the level's own constraints on the final database and its SPEF, one corner per session as sign-off does, and writes back every SDC command that they give with its objects named. Each file therefore holds the clocks, uncertainties, derates (5% early and late, 10% on the SRAMs), case analysis, driving cells, loads and exceptions of the constraints, each with the comment that gives its reason. The lane's crossing endpoints, which its constraints find by walking the netlist, are listed pin by pin: the synchronizers' first stages, the elastic buffer's read register and the two scan inputs where the chain changes clock.

The files are plain SDC. They source no file, define no procedure and hold no loop or variable, so the chip's STA reads them as they are. Each starts with ``set_units -time ps -capacitance fF`` and sets its clocks propagated, since the tree is built. The constraints' driving cell (``BUFx4_ASAP7_75t_L``) and loads stay in, so that the files time the block as sign-off does. The chip replaces them with its own drivers and loads when it times the block in place.

Port budgets in the hand-off files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints count every budget on ``core_clk`` (``scan_clk`` in shift) from the clock's mean arrival at the level's registers. The sign-off tool's helper does this by making the register nearest the mean, at the corner being timed, the reference pin of each delay, and the timer then takes that register's late arrival for a ``-max`` delay and its early arrival for a ``-min`` delay. The hand-off files fold the same arrivals into the delays, which then count from the clock's edge at its port. An input delay grows by the arrival and an output delay shrinks by it. For example, the lane's input budget of 300 ps reads ``-max 481.898`` at SS (300 + 181.898) and its minimum of 0 ps reads ``-min 151.265``, while its output budget of 500 ps reads ``-max 318.102``. The arrivals differ by corner, which is why each corner has a file of its own. The files of one mode differ only in these delays, and each names its register and arrivals in its header.

.. list-table:: Clock arrival that the port budgets count from, release 1.1 databases (run xtc_top/33-handoff-sdc)
   :header-rows: 1

   * - Level, mode
     - Corner
     - Mean over the registers (ps)
     - Early, for ``-min`` (ps)
     - Late, for ``-max`` (ps)
   * - ``xtc_top``, ``func`` and ``shift``
     - SS
     - 414.6
     - 382.649
     - 446.558
   * - 
     - TT
     - 328.1
     - 305.234
     - 351.061
   * - 
     - FF
     - 281.6
     - 260.693
     - 302.468
   * - ``xtc_lane``, ``func``
     - SS
     - 166.6
     - 151.265
     - 181.898
   * - 
     - TT
     - 124.9
     - 114.214
     - 135.600
   * - 
     - FF
     - 101.5
     - 93.265
     - 109.756
   * - ``xtc_lane``, ``shift``
     - SS
     - 181.2
     - 164.838
     - 197.516
   * - 
     - TT
     - 135.4
     - 122.720
     - 148.052
   * - 
     - FF
     - 109.6
     - 99.864
     - 119.357

In shift mode the lane's mean also takes in the converter-side flops, which ``scan_clk`` reaches through the test clock mux. The converter inputs keep their window against ``fclk`` at the pin, and the top's ``scan_in`` ports keep 100 ps against ``core_clk`` at the pin in func mode, as in the constraints.

Reading the files
~~~~~~~~~~~~~~~~~

Sign-off times with on-chip variation, recovery and removal checks and gated-clock checks, which are OpenSTA's defaults, and the chip's STA should do the same. In OpenSTA the kit's ICG cells pass no clock edge while their enable or SE is held at 1, because of the ``when`` condition on their clock arc, so in shift mode every flop behind a clock gate would go untimed. Sign-off times those flops, and the project reads the kit's flop libraries from a copy without that condition (``flow/kit_liberty.tcl``).

``scripts/signoff/handoff_sdc.sh``, which ``make signoff`` runs after sign-off, reads each file once in a fresh sta session with only its hand-off folder's netlist and SPEF, the kit's libraries and, for the top, the lanes' Liberty models and the SRAMs' views. It fails on a command that is not SDC, on a warning while the file is read, and on a port endpoint whose slack differs from sign-off's at the same mode and corner by more than 1 ps. In run xtc_top/33-handoff-sdc every port endpoint of both levels agreed with sign-off within 0.002 ps at all six modes and corners, and the release 1.1 files, which source the helper, failed the check.
