Design review
=============

Before design work started, the plan was reviewed against the requirements by working concrete cases through it and recomputing its budgets. Each row below is a fault that a review showed with a failing case, together with the fix now in the specification and the test or run that covers it. Rows 1 to 10 come from the first review of the plan. Rows 11 to 14 come from a second review of the plan as fixed, and row 15 was found when the lane pins were planned. Rows 16 to 19, 21, 22, 24 and 25 are faults that the sign-off runs of the routed block showed later, each with the run record that found it, and rows 20 and 23 are faults of the reference model and the Interface document found while studying a mutant survivor. Each row names the run that covers it, or says that it is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Shot windows back to back. The last gradient terms drain about 40 cycles and the last delta lands about 110 cycles after the shot's last sample, while the next window's first column reaches the multipliers about 10 cycles after its first sample. Vectors 0 to 2 of the next shot run on a partly updated matrix, and its first gradient vector overwrites sums that the update is still reading.
     - serious
     - Windows must be ``MIN_GAP`` vector slots apart, 4 (136 cycles) at 8 tones and 3 at 6 or 7 tones, as derived in the specification under Shot window gap. A window that comes sooner or during an update is dropped and reported with ``WINDOW_DROPPED`` (see row 11).
     - Bench run gap, with gaps of 0, ``MIN_GAP`` - 1 and ``MIN_GAP`` slots in calibration and tracking shots, and a window during an update that is dropped with cause 1 (lane record 16-mutant-tests). Passes in the top-level testbench (signoff bench group, commit 2ead489, and lane record 16-mutant-tests).
   * - 2
     - A threshold write to a lane in mid-shot held ``cmd_ready`` low for about 2,190 cycles, and the other lanes lost shot commands and dropped windows. A trace reload sent behind a queued shot was applied when the lane went idle and split across the next shot, which ran on half old and half new references.
     - serious
     - Order is kept within a lane and free across lanes. A configuration packet is applied only to a lane with no queued or running shot and no update, and is otherwise taken and discarded with ``CONFIG_DISCARDED``. ``cmd_ready`` does not wait on any lane.
     - Bench run config, with packets to a busy lane behind one and two queued shots while the other lanes run. Passes in the top-level testbench (signoff bench group, commit 2ead489).
   * - 3
     - ``conv3_fclk`` stops in vector 20. The deframer waits for ever, the link reset cannot act on a domain without a clock, and only ``rst_n`` clears the lane, which stops all lanes. A converter clock that starts after ``rst_n`` has ended leaves its domain unreset.
     - serious
     - A core-side watchdog declares the clock lost after 16 core cycles without a buffer word. The link reset acts on the core side at once and holds its request until the converter side acknowledges it, and the lane comes back when the clock returns.
     - Bench runs clocks and resets, with a clock stopped and restarted in mid-shot and during an update, and one started only after ``rst_n``. Passes in the top-level testbench (signoff bench group, commit 2ead489).
   * - 4
     - The first lane outline, 112 x 45 um at 58%, leaves 2,923 um2 for cells. The 4,458 flops take 1,625 um2 as ``SDFHx1``, and the other 21,500 cells would have to average 0.06 um2, less than the multipliers' XOR and MAJ cells. At a realistic 0.085 um2 the lane needs about 3,450 um2 of cells.
     - serious
     - Lane about 122 x 49 um (about 6,000 um2) and die about 530 x 215 um, both fixed from the first synthesis.
     - Cell count and area of the first synthesis, and the placed lane's utilization in the floorplan check script. Run: 34,674 cells at 8 tones and 32,637 at 6 at the first synthesis (lane record 01-tones). The outline is derived again from each synthesis, and the placed lane of the release run of 1.1 fills 58.0% of its core (lane record 21-make-signoff).
   * - 5
     - One ``x`` register feeds both the subtract and the gradient unit. The next vector's tone 0 overwrites ``x_0`` while the 128 gradient terms still run, up to about 166 cycles into the slot, and about 16 terms use a later vector's ``x``.
     - moderate
     - The gradient unit keeps its own copy of ``x``, loaded with the errors and held for all 128 terms.
     - Bench run workload, which reads every coefficient back after four updates and compares it bit-exact with the reference model. Passes in the top-level testbench (signoff bench group, commit 2ead489).
   * - 6
     - Samples clipped at -2048 on every tone against references of 32767 give gradient terms of 142,602,240. Sixteen of them wrap a 32-bit sum to a negative value, and the delta comes out at full scale with the wrong sign.
     - moderate
     - Errors saturate to plus or minus 32767 before the multiply, and 16 terms then fit in 32 bits (specification, Why the widths hold). The rounding is done in 33 bits and the coefficient add clamps.
     - Bench run clipped, checked against the reference model, and the model's arithmetic tests. Passes in the top-level testbench (signoff bench group, commit 2ead489). The model's arithmetic tests pass.
   * - 7
     - ``res_ready`` is held low for 5,000 cycles while every lane produces a second result, and a single holding register per lane has no rule for it.
     - moderate
     - A result queue of two words per lane. The oldest words are kept, a word that finds the queue full is lost and counted, and the count goes out in a later word (see row 14). The tracking hypothesis comes from ``dec_bits``, not from this queue.
     - Bench run backpressure, with ``res_ready`` low over three shots on all lanes. Passes in the top-level testbench (signoff bench group, commit 2ead489).
   * - 8
     - With 520 ps outside on both ``cmd_data`` and ``cmd_ready``, a path from ``cmd_data`` to ``cmd_ready`` has 941 - 1,040 ps, which is negative.
     - moderate
     - Every command beat goes into an input register, and ``cmd_ready`` comes from a flop.
     - Port timing in every mode and corner at sign-off. Passes on the routed top since top record 17-make-signoff. In the release run of 1.1 (top record 31-make-signoff) slack passes on all 36 items, with +75.6 ps of setup at SS, and port skew is 17.4 ps at SS against 47.1 ps. In the release run of 1.2 (top record 40-make-signoff) slack passes on all 36 items with +58.2 ps of setup at SS, and port skew is 21.6 ps at SS.
   * - 9
     - An ``ICGx1`` reaches the 60 ps clock-pin slew limit at about ten flops and gives about 140 ps into a 32-flop word. The lane's insertion comes to 200 to 210 ps against the 180 ps then planned.
     - moderate
     - Clock gates are sized for their fanout with the tree buffered behind them. Insertion is split anew as 350 ps at the top and 250 ps in the lane.
     - Clock slew at sign-off, and the project's insertion and skew script on the flat design. In the release run of 1.1 (top record 31-make-signoff and lane record 21-make-signoff) clock slew at TT is 49.1 ps at the top and 52.2 ps in the lane against 60 ps. Flat timing gives 512.7 ps of insertion at SS against 600 ps, a block skew of 90.6 ps at SS and 69.5 ps at FF against 100 ps, and 41.4 ps of skew inside each lane against 80 ps, which meets the 60 ps target. The lane's latest flop comes 192.2 ps after the entry buffer beside its pin at SS, against its 250 ps share. In the release run of 1.2 (top record 40-make-signoff) clock slew at TT is 31.2 ps at the top, and flat timing gives 512.2 ps of insertion at SS and a block skew of 75.7 ps at SS and 64.2 ps at FF, with the lane's figures unchanged. Nothing of this row is in the pending list. Earlier runs missed clock slew (top records 17 and 18), block skew (136.8 ps in top record 19) and the lane's insertion (297.5 ps, lane record 11) until the lane's own tree (lane record 17) and the top's clock balance (top record 24).
   * - 10
     - The installed OpenSTA has no ``set_max_delay -datapath_only``. The SDC stops at that line, and the 941 ps bound on the Gray pointers is not applied.
     - moderate
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the same endpoints.
     - ``signoff run --early`` in CI on every level. Runs in CI on the lane's global placement and the top's netlist; passes on the placed databases of both levels (lane records 04 and 05, top records 02 to 05).
   * - 11
     - A dropped window, or one that the lane did not see because its link was down, left its shot command queued. The next window took that command, and later shots ran with the labels and tag of an earlier one.
     - serious
     - A dropped window consumes the head command and reports it with ``WINDOW_DROPPED``. While the link is down, queued commands are flushed with ``COMMAND_FLUSHED`` and new ones are rejected with ``COMMAND_REJECTED`` (cause 1).
     - Bench runs gap and link_reset. Passes in the top-level testbench (signoff bench group, commit 2ead489).
   * - 12
     - The link reset was a bit in a lane register, written by a configuration packet, and configuration is discarded while a shot is queued or running. A lane with a queued shot whose converter sent no window marks could not be reset without ``rst_n``.
     - serious
     - ``LINK_RESET`` is a command of its own, accepted in any state of the lane, and reaches the lane on its own wire (``upd_link_reset``).
     - Bench run link_reset. Passes in the top-level testbench (signoff bench group, commit 2ead489).
   * - 13
     - A ``SHOT`` for a lane whose queue was full had no stated outcome, and holding it with ``cmd_ready`` low would stop the command link for every lane.
     - serious
     - The command is taken, discarded and reported with ``COMMAND_REJECTED`` (cause 0). ``cmd_ready`` does not wait on any lane.
     - Bench run config. Passes in the top-level testbench (signoff bench group, commit 2ead489).
   * - 14
     - A lane's queue holds two results and a third is lost. The count was to go out with the next word sent, which is the oldest word in the queue, so it marked a gap before a result older than the loss.
     - moderate
     - The count is stored in the first word accepted into that queue after the loss. A word already in the queue does not change.
     - Bench run backpressure, with the lost fields checked. Passes in the top-level testbench (signoff bench group, commit 2ead489).
   * - 15
     - The lane's signal pins were planned on M6 on its top and bottom edges. ASAP7 routes M6 horizontally, so a pin on a horizontal edge cannot be reached along the layer's direction.
     - moderate
     - Signal pins on the top and bottom edges are on M5, which is vertical, and only the supply pins are on M6.
     - Floorplan check script (pin sides and layers). Run on the placed lane: pin sides and layers pass (lane records 02 to 05).
   * - 16
     - Flat timing read the lanes' SPEF before the top's. sta then kept only the top's capacitance on the net from each column tap to a lane's ``core_clk`` pin and dropped its wire (2.3 kohm and 11.3 fF to lane 7), so the lanes' flops were timed 37.6 ps early at FF. The flat figures of top records 14 to 16 were optimistic, and the build of record 17 in fact missed insertion (610.1 ps at SS), block skew (148.7 ps) and hold at FF (-10.0 ps).
     - serious
     - The flat timing script reads the top's SPEF first, so that sta joins each net that crosses a lane's edge (commit 092c001). The misses that this showed led to an entry buffer beside each lane clock pin (top record 18-lane-entry).
     - The flat timing script, by hand on the build of top record 17-make-signoff and in records 18-lane-entry and 19-root-sites (insertion 610.1, 580.1 and 595.5 ps at SS), and in the release runs of 1.1 (512.7 ps, top record 31-make-signoff) and 1.2 (512.2 ps, top record 40-make-signoff). The script relies on the read order and checks nothing else about the joined nets.
   * - 17
     - The hand-placed buffers of the planned clock tree were named after the nets that they drive, so the written netlist held a cell and a wire of one name (``clock_gates_0`` and 26 more). Yosys refused it, so equiv, rtl, structure, crossings and power could not run, ir had no power and gatesim could not build the final netlist. The 27 nets got no parasitics, and Verilator refused the netlist in the scan shift simulation (top record 14-make-signoff).
     - serious
     - The buffers are named apart from their nets (commit ec0dc28).
     - Sign-off of top records 15-right-end-root and 17-make-signoff: structure, crossings, power, gatesim and parasitics pass, and equiv and rtl run and are open only on the rows of the pending list. The scan shift simulation passes in record 17.
   * - 18
     - The tree builder moves the driver of each net that it builds to the middle of the net's sinks. All nine register and clock gate roots left the sites kept free for them, by 2 to 82 um, and column 3's register root stood in a short row above the lane 3 regfile, where the VSS drop peaked at 2.86% against 2.2% (top record 18-lane-entry).
     - moderate
     - After the tree builder, the clock repair step puts each root back on its site, and a flop left more than 40 um from its buffer moves to a nearer buffer of the same tree or gets a buffer of its own (commits 000f619 and 73e23a3).
     - ir and clocks at sign-off pass in top record 19-root-sites (VSS drop 2.02%, clock slew 38.9 ps), and in the release run of 1.1 (VSS drop 2.01%, clock slew 49.1 ps, top record 31-make-signoff). The far-sink buffers make those flops the latest, and flat block skew grew from 116.5 to 136.8 ps (missed, see row 9). The ECO stage's clock balance brought it back under the limit, 90.6 ps at SS in the release run of 1.1 (top record 31-make-signoff) and 75.7 ps in that of 1.2 (top record 40-make-signoff), where the VSS drop is 2.01% and clock slew 31.2 ps.
   * - 19
     - Synthesis turns the result queues' ``held_word`` bits whose input is always 1 (the type codes of the flush and command sources, 32 registers) into constants. The sign-off's RTL comparison starts those registers free, and 48 of 8,685 registers' next states differ from the RTL (bits 25 to 27 of each slice's two result entries) in top records 15, 17 and 18. The bench and gatesim pass, and equiv passes every register.
     - moderate
     - With sign-off 1.6d the rtl check of release 1.1 matches every register of the top: 8,048 of 8,200 are proved, and 152 compare points rest on 64 random runs of 20,000 cycles. Those 152 points are the decision source's ``held_word[0]`` bits, a register that never loads, since that source ranks first. The result queue now has no holding register for the decision source and holds only the fields that the other sources set, forming each type code when the held word is offered, and the result arbiter forms the status word's constant bits instead of 22 flops with tied inputs (commits 8df16ca, 62bcd9e and d687c40, top record 36-rtl-constants).
     - Bench run meetings, which catches the change's two new mutant survivors (top record 36-rtl-constants: top mutants 26 of 30 and 19 of 20). The rtl and equiv checks of the changed RTL need the routed top and have not run yet; release 1.1's rtl check passed with the 152 random points.
   * - 20
     - The reference model accepted a ``LINK_RESET`` that reached a lane 2 to 14 ns after a shot's last sample and expected ``ABANDONED``, while the RTL had by then decided the shot and gave ``DECISION``. Which word comes out in that gap depends on cycles that the interface does not fix (top record 22-held-flush).
     - moderate
     - The model's margin rule first refused such a stimulus with ``MarginError`` (commit f46be20). The Interface document now gives the outcome, under Link reset: a beat that moves 4 ns or more after the falling edge of the last sample leaves the shot to end with ``DECISION``, with the flushes behind it, one that moves 4 ns or more before that edge abandons the shot, and within 4 ns either word can come. The model follows that rule (row 23). The RTL is unchanged.
     - The model's unit tests on each side of the edge and within 4 ns of it. Bench run meetings, lanes 0 and 1, where the RTL's boundary lay within about 1.5 ns of the edge (top record 35-queue-meetings).
   * - 21
     - The top's ECO stage repaired hold before the clock balance's delay cells were routed. A clock buffer that also drives other buffers keeps its net, which then reaches the first delay cell of its flops' chain instead of the flops, and routing takes the whole net again. On run 23's routed top the repair read one such flop, ``g_lane[0].u_slice.u_results.held_word[3][21]``, at +15.4 ps of hold at FF, and the routed layout gave -0.4 ps: its clock came 8.8 ps later and the launching flop's, on a sibling leaf, 6.8 ps earlier (top record 24-clock-balance).
     - moderate
     - Every flop below such a buffer is repaired with 10 ps more hold uncertainty, taken off again before routing, and where the routed layout still misses setup or hold the stage repairs once more on its own extraction and routes again (commit fe2340e).
     - The stage's own extraction after routing gave hold +5.2 ps at FF on run 23's top (top record 25-eco-routing). The routing inside the stage's session was not clean; the flow's route step now routes the edited top in a session of its own (commit 423a2b2). In ``make signoff`` on commit d1618fa, sign-off read hold +4.2 ps at FF (top record 28-make-signoff), and in the release run of 1.1 +2.6 ps (top record 31-make-signoff).

   * - 22
     - The first cell rail above five of the top's regfiles was fed from one end. Each SRAM's power grid kept the core grid 2 um off the macro on every side, the cell rows start 2 um above the macro, and pdngen ended the core's M5 straps one rail short. Above column 3's regfile the rail ran 20 um from its only via stack, and the static VSS drop reached 2.2096% against 2.2% (top record 28-make-signoff).
     - moderate
     - The SRAM grids keep 1 um off the macros' top and bottom, so the straps reach that rail, and ``scripts/flow/check_floorplan`` holds every rail within 6 um of a via (commit 2bd5882).
     - Run 28's top with the new grid read 2.0123% at sign-off's ir check, the worst point then being the regfiles' own supply pins (top record 30-grid-halo). In ``make signoff`` on commit aa45e70, sign-off read 2.0123% at the same pin and gave SIGNOFF PASS at both levels (top record 31-make-signoff).

   * - 23
     - The Interface document gave the order of a lane's words within one cycle, but not the cycle in which a queue slot frees after a transfer, nor the cycles of the words that commands cause, so words of one lane that meet in nearby cycles had no stated outcome. Top record 22-held-flush found a held window word and a flush word meeting on one slot. Working the rules through the RTL showed that a ``LINK_RESET`` in a running shot with two queued commands offers three words in three cycles, of which the RTL loses the third while the model would have expected all three, and that a ``CONFIG`` applied in the cycle of a flush is discarded by the RTL and was applied by the model.
     - moderate
     - The Interface document, under Result link, Words of one lane that meet, gives the source rule cycle by cycle, the slot timing (a word taken in cycle ``c`` keeps its slot until cycle ``c + 5`` at least, and a transfer at the end of cycle ``t`` frees it for cycle ``t + 2``) and the cycles of the words of commands, and says that the order and the lost word are free where the cycle of a word from the converter side decides, as in record 22's stimulus. The model follows the rule for commands whose beats move back to back and stops with ``MarginError`` where a converter-side cycle would decide (commit 2cae79a). The RTL is unchanged.
     - Bench run meetings on every lane, which passes in the signoff bench group at both levels on commit 03369b9 and also catches the load enable of ``held_discarded`` in the result-queue change of record 22 (top record 35-queue-meetings). It takes the place of the plain config run, because the bench has at most twelve runs, and the config case is still played after the random resets of seed 3. The model's unit tests of the rule fail on the model before the change.

   * - 24
     - The top's hold repair after the tree inserted 13,978 buffers on 9,378 endpoints with one margin of 25 ps (run xtc_top/31-make-signoff). Two in three were scan hops that held about +16 ps, and most of the rest were SRAM inputs clocked about 90 ps after the flops that write them. The placement's repair added 1,241 buffers on SRAM inputs under ideal clocks.
     - moderate
     - Scan chains reordered along the built tree's leaves, the margin set to the estimate's error against extraction (5 ps, 25 ps at the SRAM clock pins), each SRAM's clock fed from the net between its register root and its pair net that leaves the most hold on both sides, no hold repair under ideal clocks, and no hold checks from the test controls (commits d737022 to f589135, top record 34-hold-classes).
     - On run 31's placement the tree stage repairs 367 endpoints with 673 buffers, and on its netlist placed again without the placement's hold repair 537 with 1,064 (top record 34-hold-classes). In the release run of 1.2 the tree stage repaired 605 endpoints with 1,222 buffers, and the routed top holds 1,590 hold buffers of 39,265 placed cells (15,517 of 53,979 in release 1.1), with hold at FF +8.7 ps at sign-off and in flat timing and block skew 75.7 ps at SS (top record 40-make-signoff).
   * - 25
     - The top's ECO stage repairs hold on its own extraction, and the resizer sees the wires of the cells that it adds with no load until routing. With 10 ps more hold at the flops that capture from the data input ports, it put delay cells (HB4xp67) between the command ports and their input buffers; after routing they drove 14.7 fF with 210 ps of slew, and setup at SS read -32.9 ps on five ``cmd_data`` paths into the decoder (top record 39-eco-port-setup).
     - moderate
     - The nets of ``cmd_valid``, ``cmd_data`` and ``res_ready`` are ``dont_touch`` during the stage's repair, so that the delay goes after the input buffer, beside the capturing flop (commit c5d8d42).
     - On the same build the stage then routed with setup +64.2 ps and hold +4.4 ps, and sign-off gave setup +58.0 ps and hold +8.2 ps at FF (top record 39). In the release run of 1.2, setup +58.2 ps at SS and hold +8.7 ps at FF (top record 40-make-signoff).

The first review also recomputed the following and found them sound: the 34-cycle vector slot and the 94% multiplier load, the memory organisation against the bus widths, the reference fetch timing, the shot-end latency (about 21 to 22.5 of 24 cycles), the elastic buffer occupancy, the capture window and spread, the SRAM paths with the derated clock-to-output, and the scan shift time (about 60 us at 100 MHz). The result outputs keep 538 ps inside the block, because the port budgets count from the mean clock arrival at the port registers. The kit's simulation models of both macros OR a write into the old word, and the regfile model has a single address, so the wrappers have their own models.
