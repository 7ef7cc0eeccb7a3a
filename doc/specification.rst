Crosstalk canceller specification
=================================

The crosstalk canceller takes the converter streams of eight readout feedlines, removes the crosstalk between the tones of each feedline and decides the state of each qubit at the end of a shot. Two copies sit on the readout controller die, and one block serves 8 feedlines and, at eight tones, 64 qubits. Between shots the block also learns the crosstalk. It compares each tone with the reference traces of both qubit states and moves the crosstalk matrix one small step towards the state that was prepared (a calibration shot) or the state that it decided (a tracking shot).

The block is built in two levels. ``xtc_lane`` is a hardened partition, placed eight times, that captures one converter stream and does all the per-sample arithmetic. ``xtc_top`` holds the eight lanes, a spine between them with the 16 SRAMs and the logic common to all lanes, and the command and result links. The kit is ASAP7, and the main clock runs at 1.0625 GHz at the SS corner (0.63 V, 100 C), a period of 941.2 ps. What is seen at the ports (commands, registers and result words) is specified in the Interface document, and this document explains how the block works inside and where its sizes and margins come from.

Data flow
---------

Each converter sends complex 12-bit samples on a 12-bit DDR bus with a forwarded clock, I on the rising edge and Q on the falling edge. At 250 MHz that is 250 MS/s, which the tones share in turn. With ``TONES`` = 8 a vector of eight samples arrives every 32 ns, and 32 ns x 1.0625 GHz is exactly 34.0 core cycles. We call this a vector slot. A shot window is 64 vectors, the length of a reference trace, and lasts 2,176 core cycles.

For every vector a lane computes ``y = x - C x``, where ``C`` is the 8 x 8 complex crosstalk matrix held in flops. It integrates each tone against the matched-filter kernel ``k_i = r_i1 - r_i0``, the difference of the reference traces of tone ``i`` in states 1 and 0, and at shot end compares each integral with the tone's threshold. On every fourth vector (``s`` = 0, 4, ... 60, 16 per shot) it also forms the errors ``e_ih = y_i - r_ih`` against both states and the 128 gradient terms ``g_ijh = e_ih conj(x_j)``. The terms go to the lane's spine slice, which sums them per coefficient and state over the shot.

At shot end the slice picks one state per tone, which is the label from the shot command in a calibration shot and the lane's decision in a tracking shot. It reads the 64 sums of the chosen states, scales them by the configured step and writes the deltas into the lane's coefficient file. The update must end before the next shot's first vector reaches the multipliers, and this sets the minimum gap between shot windows (see Shot window gap).

Vector slot and multiplier schedule
-----------------------------------

The crosstalk MAC works column by column. When tone ``j`` leaves the elastic buffer, its eight products ``C_ij x_j`` go to two complex multipliers, two per cycle over four cycles, and are added to the eight partial sums ``P_i``. A tone arrives every 4 ns, which is 4.25 core cycles on average, and the multipliers are busy for 4 / 4.25 = 94% of the time. The buffer delivers words 4 or 5 cycles apart, and the pointer synchronizer moves a word by up to a cycle more. The MAC takes a new column only after it has issued the last one, and the elastic buffer holds a word that arrives early. Because the MAC needs fewer cycles per column than the average spacing, it does not fall behind. With the converter clock 1% fast the spacing is still 4.21 cycles.

After the last column the subtract forms ``y``. The integrator has two real-part units that each take one tone per cycle, and a vector's eight tones take four cycles. The gradient unit has one complex multiplier and makes one term per cycle, 128 terms per gradient vector, and the next gradient vector comes 4 x 34 = 136 cycles later, 8 cycles after the unit is done. It keeps its own copy of ``x`` and of the 16 errors, loaded together and held for all 128 terms, because the MAC overwrites ``x`` within a few cycles as the next vector arrives.

.. list-table::
   :header-rows: 1

   * - Unit
     - Multipliers
     - Real multipliers
   * - crosstalk MAC
     - 2 complex, 12 x 16 bits
     - 8
   * - integrator
     - 2 real-part units, 16 x 17 bits
     - 4
   * - gradient unit
     - 1 complex, 16 x 12 bits
     - 4

The 16 real multipliers and the coefficient file are the bulk of the lane. Each multiplier has two pipeline stages, which is what a 12 x 16 product needs at 941 ps.

``TONES`` may be 6, 7 or 8, and this design uses 6. The plan had 8, but the first synthesis of the lane gave 34,674 cells at 8 tones, 34,514 at 7 and 32,637 at 6 (record 01-tones of the lane runs), and 6 comes nearest the planned 26,000. The table shows how the schedule scales, with 4.25 cycles per tone in every case. The sections below derive the figures at 8 tones, as the plan did, and give those at 6 where they differ.

.. list-table::
   :header-rows: 1

   * - ``TONES``
     - 8
     - 7
     - 6
   * - vector slot (ns)
     - 32
     - 28
     - 24
   * - vector slot (core cycles)
     - 34.0
     - 29.75
     - 25.5
   * - MAC cycles per column
     - 4
     - 4
     - 3
   * - multiplier load
     - 94%
     - 94%
     - 71%
   * - gradient terms per gradient vector
     - 128
     - 98
     - 72
   * - cycles to the next gradient vector
     - 136
     - 119
     - 102

Lane units
----------

The capture unit (``capture``) holds the 26 capture flops next to the converter pins. The rising edge of the converter clock takes ``conv_data`` as I and ``conv_frame`` as the rising-edge frame bit, and the falling edge takes Q and the falling-edge frame bit. These flops have no reset. The elastic buffer writes the 26 bits at the next rising edge, 2 ns after the Q edge.

The elastic buffer (``elastic_buffer``) is an asynchronous FIFO of 8 words of 26 bits from the converter clock to ``core_clk``, with Gray-coded pointers. Both sides reset as a pair (see Resets). At the stated rates it holds one or two words, since a word waits only for the pointer synchronizer and for the MAC to finish a column, and it cannot overflow while both clocks are within 1% of nominal.

The deframer (``deframer``) aligns the tone counter to the rising-edge frame bit and counts the vectors of a shot. A falling-edge frame bit on tone 0 starts a shot window, which the deframer accepts, drops or reports as unarmed by the rules in the Interface document, under Shot commands. It ends the shot after vector 63, flags framing errors and runs the watchdog.

The crosstalk MAC (``crosstalk_mac``) and the coefficient file (``coefficient_file``) form ``y = x - C x`` as described above. The coefficient file holds the 64 coefficients in 2,048 flops. It has two read ports for the column in use and takes one write per cycle from the update bus. An add or a read from the update bus borrows the read ports for one cycle, and the MAC holds its issue in that cycle, so the update needs no read port of its own. Clock gates on the coefficient words cut the power of a file that is written only between shots.

The integrator (``integrator``) holds the current sample's references in a 512-bit buffer, computes ``Re(y_i conj(k_i))`` for two tones per cycle and keeps eight 40-bit integrals and the eight thresholds. At shot end it makes the decisions. On the gradient vectors it also forms the 16 errors ``e_ih`` and hands them with ``x`` to the gradient unit.

The gradient unit (``gradient_unit``) sends the 128 terms of a gradient vector on the gradient bus, one per cycle, with their index ``{h, i, j}``. The order of the terms is free because the slice sums by index. It marks the terms of ``s`` = 0 with ``grad_first`` and the last term of ``s`` = 60 with ``grad_last``.

The lane control (``lane_control``) decodes the update bus into coefficient writes, coefficient reads and threshold writes, requests the references, turns ``upd_link_reset`` into a link reset request and drives the registered ``dec_*`` outputs.

Spine units
-----------

The spine has eight slices (``spine_slice``), one per lane, and common logic at its right end.

The slice writes the lane's trace RAM from configuration packets, where two beats make one 128-bit word, low half first. Its reference reader answers a ``ref_req`` by reading the ``TRACE_WORDS`` words of the requested sample and sending ``TONES`` beats, one tone each.

The accumulator adds each gradient term into the accumulator regfile by a read-modify-write at address ``{h, i, j}``, and writes instead of adding on a term marked ``grad_first``, which saves a clearing pass. One index comes back only once per gradient vector, 136 cycles later, and the pipeline does not meet its own write in normal operation.

The update sequencer runs after a shot that ends normally with the update enabled. For every ``i`` and ``j`` below ``TONES`` it reads the sum of the chosen state, rounds and scales it and sends the delta to the lane as an add on the update bus, one per cycle. ``upd_busy`` is 1 from the shot end until the last delta is sent.

The shot queue holds two shot commands per lane besides the running shot. ``upd_arm`` tells the lane that the queue is not empty, and the lane's ``dec_start``, ``dec_drop`` and ``dec_unarmed`` pulses take the head command or report the window. The slice also keeps ``LMS_CONTROL`` and the mode and labels of the running shot, forwards threshold writes and coefficient loads to the lane and turns a ``READ`` into ``READ_I`` and ``READ_Q`` words.

The result queue holds two words per lane. Its sources offer their words in the fixed order of the Interface document, under Result link, and it counts the words that it loses. The decision source comes first, so its word is taken or lost in its own cycle and needs no holding register. Each of the other sources has one holding register for a word that waits behind a higher one.

A holding register keeps only the fields that its source sets, and the queue forms the type code again when it offers the held word:

.. list-table::
   :header-rows: 1

   * - Source
     - Held
     - Formed at the offer
   * - window
     - tag, cause bit, one bit for ``WINDOW_UNARMED`` against ``WINDOW_DROPPED``
     - type code, payload bits 13 to 1
   * - flush
     - tag
     - type code ``COMMAND_FLUSHED``, payload bits 13 to 0
   * - decoder
     - payload bits 21 to 12 and bit 0, one bit for ``CONFIG_DISCARDED`` against ``COMMAND_REJECTED``
     - type code, payload bits 11 to 1

Synthesis flattens the queue into the slice, sees which bits the slice fixes and removes their flops, so flops on those bits would only leave RTL registers without a partner in the netlist.

The command decoder takes every beat into an input register and drives ``cmd_ready`` from a flop, gated by the decoder's own reset flop so that it is 0 in every cycle in reset. It splits the link into headers and data beats and passes them to every slice. Each slice applies its own lane's commands in order, one per cycle, and decides on the header beat whether a packet is applied or discarded, so a ``SHOT`` followed at once by a ``CONFIG`` for the same lane still discards the ``CONFIG``. The slice also holds the shot queue and the LMS settings of its lane.

The result arbiter serves the eight lane queues and the status queue round robin and drives ``res_valid`` and ``res_data`` straight from flops. It copies each queue's head into a flop before the choice. Of the status queue's head it copies only the lane, lost count and opcode, and it forms the ``BAD_COMMAND`` kind and the zero payload bits below the opcode itself. The arbiter is synthesized apart from the decoder, so flops on those 22 bits would be kept with their inputs tied to constants.

The reset control synchronizes ``rst_n`` into ``core_clk`` and sends it to each lane and slice through one register stage.

Memories
--------

Each macro sits behind a wrapper that gates its chip enable and write enable off in test mode.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Size (um)
     - Address
     - Word
   * - ``trace_ram``
     - ``fakeram_256x128``, single port
     - 8
     - 16.72 x 84.0
     - ``{s[5:0], w[1:0]}``
     - tones ``2w`` and ``2w + 1`` of sample ``s``, both states, four complex 16-bit values
   * - ``acc_regfile``
     - ``fakeregfile_128x64``, one read and one write port
     - 8
     - 8.36 x 33.6
     - ``{h, i[2:0], j[2:0]}``
     - 32-bit I and Q sums of ``G_ijh``

A trace RAM holds one lane's traces: 64 samples x 8 tones x 2 states x 32 bits is 32,768 bits, or 256 words of 128 bits. For example, the references of tones 2 and 3 at sample 5 sit at address 5 x 4 + 1 = 21. A regfile holds the 128 sums of one lane, so ``G`` for ``h`` = 1, ``i`` = 3 and ``j`` = 5 sits at address 64 + 24 + 5 = 93. At 6 tones the trace words with ``w`` = 3 are not read, and at 7 tones their upper half is unused.

Both macros have a single typical Liberty view. Timing derates them by 10%, and the figures that rest on them are estimates. The trace RAM's clock-to-output of about 218 ps becomes about 240 ps, and each macro output is registered before any logic. The pins are all on M4 at the macros' left edge and need hold buffering at every corner. For IR we take 4 mW per trace RAM and 2 mW per regfile.

The kit's simulation models of both macros OR a write into the old word, and the regfile model has a single address for reading and writing. The wrappers therefore come with simulation models of their own, in which a write replaces the word.

Number formats
--------------

All values are two's complement integers. ``sat16`` clamps to the symmetric range -32767 to 32767, and ``>>>`` is an arithmetic shift right.

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Definition
   * - sample ``x_j``
     - 12-bit I and Q
     - as received
   * - coefficient ``C_ij``
     - 16-bit I and Q
     - fraction of 2^15, so -1 to just under 1
   * - product ``p_ij = C_ij x_j``
     - 29-bit I and Q
     - ``pI = CI xI - CQ xQ``, ``pQ = CI xQ + CQ xI``
   * - partial sum ``P_i``
     - 32-bit I and Q
     - sum over the columns ``j`` = 0 to ``TONES - 1``
   * - output ``y_i``
     - 16-bit I and Q
     - ``sat16(x_i - ((P_i + 2^14) >>> 15))``, per part
   * - reference ``r_ih``
     - 16-bit I and Q
     - from the trace RAM, state ``h``
   * - kernel ``k_i``
     - 17-bit I and Q
     - ``r_i1 - r_i0``
   * - integrator term
     - 34-bit
     - ``Re(y_i conj(k_i)) = yI kI + yQ kQ``
   * - integral ``A_i``
     - 40-bit
     - sum of the terms over ``s`` = 0 to 63
   * - decision ``d_i``
     - 1 bit
     - 1 when ``A_i >>> 8``, taken as a signed value, is greater than ``THRESHOLD_i``
   * - error ``e_ih``
     - 16-bit I and Q
     - ``sat16(y_i - r_ih)``, per part
   * - gradient term ``g_ijh = e_ih conj(x_j)``
     - 29-bit I and Q, sent as 32
     - ``gI = eI xI + eQ xQ``, ``gQ = eQ xI - eI xQ``
   * - gradient sum ``G_ijh``
     - 32-bit I and Q
     - sum of ``g_ijh`` over ``s`` = 0, 4, ... 60 (16 terms), which cannot overflow
   * - delta ``D_ij``
     - 16-bit I and Q
     - ``sat16((G + R) >>> step)`` in 33 bits, with ``R = 2^(step - 1)`` for a step of 1 or more and 0 for a step of 0
   * - new coefficient
     - 16-bit I and Q
     - ``C_ij + D_ij``, clamped to -32768 to 32767, per part

The decisions use the integrals of the shot's own 64 vectors, taken with the coefficients that were in force during the shot. For each tone ``i`` the LMS update uses the sums of one hypothesis ``h_i``, which is the label of tone ``i`` in a calibration shot and the decision ``d_i`` of the same shot in a tracking shot. When ``LMS_CONTROL`` enables it, the update writes ``C_ij + D_ij`` for every ``i`` and ``j`` below ``TONES``, once per shot. An abandoned shot makes no update.

Why the widths hold
~~~~~~~~~~~~~~~~~~~

A signed 12 x 16 product needs 28 bits, and a complex product adds two of them, which gives the 29 bits of ``p_ij``. The partial sum adds eight columns and needs three bits more, 32. Scaled back by 2^15 and subtracted from ``x_i``, the output can still pass 16 bits (a full-scale sum gives about 32,760, and ``x_i`` adds up to 2,048), and it saturates.

The kernel is the difference of two 16-bit values and needs 17 bits. A 16 x 17 product needs 33 bits and the integrator term adds two, 34 bits. The 64 terms of a shot add six bits, 40 in all. The decision drops the low 8 bits and compares the remaining 32 bits with the 32-bit threshold.

The gradient sums are the tight case. Because the errors are saturated to plus or minus 32767 before the multiply, a term is at most 2 x 32767 x 2048 = 134,213,632 in magnitude, and the 16 terms of a shot add up to at most 2,147,418,112. That is 65,535 below 2^31 - 1 = 2,147,483,647, and the 32-bit sum cannot overflow. The symmetric saturation matters here. An error of -32768 against a sample of -2048 would give a term of exactly 2^27 and a sum of 2^31, one more than the largest 32-bit value. Without saturation the error can reach 34,815 in magnitude (``y`` = -2048 against a reference of 32767), and 16 terms of 142,602,240 wrap the sum to a negative value.

The delta adds a rounding constant of up to 2^30 (at a step of 31) to a sum that can lie just below 2^31, so the rounding is done in 33 bits before the shift. The shifted value saturates to 16 bits, and the coefficient add clamps to the full 16-bit range instead of wrapping.

Lane and spine buses
--------------------

Each lane connects to its spine slice by the buses below. All are synchronous to ``core_clk`` and registered on the sending side. Widths are for ``TONES`` = 8.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir at lane
     - Description
   * - ``ref_req``, ``ref_index[5:0]``
     - out
     - One-cycle request for the references of sample ``s`` = ``ref_index``.
   * - ``ref_valid``, ``ref_data[63:0]``
     - in
     - ``TONES`` beats in tone order, one tone per beat, in the trace word's 64-bit tone layout. The beats need not be in consecutive cycles.
   * - ``grad_valid``, ``grad_index[6:0]``, ``grad_data[63:0]``
     - out
     - One gradient term, with index ``{h, i[2:0], j[2:0]}`` and data ``[63:32]`` I and ``[31:0]`` Q, sign-extended.
   * - ``grad_first``
     - out
     - With ``grad_valid``, marks a term of ``s`` = 0, which the slice writes instead of adding.
   * - ``grad_last``
     - out
     - With ``grad_valid``, marks the last term of the shot (``s`` = 60).
   * - ``upd_valid``, ``upd_op[1:0]``, ``upd_addr[5:0]``, ``upd_data[31:0]``
     - in
     - One write per cycle. Op 0 adds the delta ``upd_data`` (``[31:16]`` I, ``[15:0]`` Q) to coefficient ``upd_addr``, op 1 loads it, op 2 writes lane register ``upd_addr`` and op 3 reads coefficient ``upd_addr``.
   * - ``upd_arm``
     - in
     - The slice holds at least one queued shot command.
   * - ``upd_busy``
     - in
     - The slice has a coefficient update pending or running.
   * - ``upd_link_reset``
     - in
     - One-cycle pulse that starts a link reset.
   * - ``dec_start``
     - out
     - One-cycle pulse when a window is accepted and the head command starts.
   * - ``dec_drop``
     - out
     - One-cycle pulse when an armed window is dropped. ``dec_flags[0]`` gives the cause (0 too soon, 1 update running).
   * - ``dec_unarmed``
     - out
     - One-cycle pulse when a window comes with ``upd_arm`` low.
   * - ``dec_valid``, ``dec_bits[7:0]``, ``dec_flags[2:0]``
     - out
     - End of the running shot. ``dec_flags[0]`` is abandoned, ``[1]`` clock lost (with ``[0]``) and ``[2]`` a framing error in the shot. ``dec_bits`` is 0 when the shot is abandoned.
   * - ``dec_link_up``
     - out
     - The link is up, with both sides of the elastic buffer out of reset.
   * - ``dec_read_valid``, ``dec_read_data[31:0]``
     - out
     - Answer to an op 3 read, ``[31:16]`` I and ``[15:0]`` Q.

The slice sends the delta of ``C_ij`` as op 0 and may skip a delta of 0. The lane registers the update bus, borrows the MAC's coefficient read ports for an add or a read in the next cycle, and writes the new value into the word one cycle after that through a write register. An add or a read of the same word in the cycle between gets the write register's value, so back-to-back operations on one word see each other.

Timing budgets
--------------

Shot-end latency
~~~~~~~~~~~~~~~~

The requirement allows 24 core cycles from the last sample at a lane's pins to its eight decisions at the result port, with no contention on the result link. We count from the converter-clock edge that captures the shot's last sample, the falling edge that carries the Q part of tone ``TONES - 1`` in vector 63, to ``res_valid``.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - falling-edge capture to the FIFO write at the next rising edge (2 ns)
     - 2.1
   * - write-pointer synchronizer (two stages and up to one cycle of phase) and FIFO read
     - 4
   * - last column on the two multipliers and the subtract
     - 8
   * - integration, threshold and the lane's output register
     - 5
   * - spine capture, registered queue head and result register
     - 3
   * - total
     - 22.1

This leaves 1.9 cycles of margin. The spine takes three cycles rather than two because every signal between a slice and the arbiter starts and ends at a flop, which the first placement of the top showed to be needed (top record 01). The testbench measures 19 cycles on every lane (``scripts/signoff/bench_figures.sh`` in runs xtc_top/31-make-signoff and 40-make-signoff), as it has since commit ec04aff brought in the lane's pipelined multipliers and error stage, because the buffer read and the last column take less than their budget at 6 tones. The lane's share ends at ``dec_valid`` after 19.1 cycles. The testbench measures the whole path at the ports, in runs without contention only, and reports it as ``shot_latency_cycles``.

Shot window gap
~~~~~~~~~~~~~~~

The coefficient update after a shot must end before the next shot's first column reaches the multipliers, or the next shot would start on a partly updated matrix and its first gradient vector would overwrite sums that the sequencer is still reading. ``MIN_GAP`` is the number of whole vector slots that must lie between the last vector of one window and the first vector of the next. A window that comes sooner, or while an update is still running, is dropped and reported.

At 8 tones the last gradient vector is ``s`` = 60, whose last sample arrives three slots (102 cycles) before the shot's last sample. Its errors are ready about 14 cycles after that sample (capture, synchronizer, last column and subtract, as in the latency table), and its 128 terms then take 128 cycles. The terms therefore drain about 14 + 128 - 102 = 40 cycles after the shot's last sample. The sequencer then reads and sends the 64 deltas, one per cycle, plus about 6 cycles for the accumulator's last write and the read, round and send pipeline, so the update ends about 40 + 64 + 6 = 110 cycles after the last sample. The next window's first column reaches the multipliers about 10 cycles after its first sample, and the gap must exceed 110 - 10 = 100 cycles. That is ceil(100 / 34) = 3 slots, with only 2 cycles to spare.

These depths are estimates until the RTL is measured. We ask for at least 16 cycles of margin and take ``MIN_GAP`` = 4 slots (136 cycles, 36 to spare). We also leave out the one sample period between the last sample and the start of the next slot, which is on the safe side.

At fewer tones the slot is shorter, but the gradient vector has ``2 TONES^2`` terms and the update ``TONES^2`` deltas, and the update ends sooner. The same steps give the table below.

.. list-table::
   :header-rows: 1

   * - ``TONES``
     - 8
     - 7
     - 6
   * - vector slot (cycles)
     - 34.0
     - 29.75
     - 25.5
   * - terms drained after the last sample (``14 + 2 TONES^2`` - 3 slots)
     - 40
     - 23
     - 10
   * - update end after the last sample (drain + ``TONES^2`` + 6)
     - 110
     - 78
     - 52
   * - required gap (update end - 10)
     - 100
     - 68
     - 42
   * - ``MIN_GAP`` (slots)
     - 4
     - 3
     - 3
   * - gap at ``MIN_GAP`` (cycles)
     - 136
     - 89.25
     - 76.5
   * - margin (cycles)
     - 36
     - 21.25
     - 34.5

At 7 tones three slots leave 21 cycles, which meets the 16-cycle margin. At 6 tones two slots would leave only 9, so three are needed here too. This gives ``MIN_GAP = (TONES == 8) ? 4 : 3`` as the RTL package states. The next shot's first gradient vector, which writes the sums instead of adding, comes later still (about 14 cycles after that vector's last sample), and the same gap keeps it clear of the sequencer's reads. At 8 tones and the minimum gap a shot takes (64 + 4) x 34 = 2,312 cycles.

Reference fetch
~~~~~~~~~~~~~~~

The lane holds one sample's references, 512 bits. The integrator and the error stage use the references of sample ``s`` in the cycles after vector ``s``'s last column, about 14 to 18 cycles after that vector's last sample. Once they have taken them, the lane requests the references of ``s + 1``, still during the processing of vector ``s``. The slice reads the ``TRACE_WORDS`` words of the sample from its single-port RAM (4 at 8 tones), registers each output and sends ``TONES`` beats, which takes about 15 cycles. The references are then complete about 34 cycles after vector ``s``'s last sample, while vector ``s + 1``'s first output reaches the integrator only at about 34 + 14 = 48 cycles. This leaves about 14 cycles of margin at 8 tones. At 6 tones the fetch is 3 words and 6 beats, and the slot is 8.5 cycles shorter, which leaves about 9.

The references of ``s`` = 0 are requested when the window is accepted, about one slot before they are used. They are not fetched ahead at the end of the previous shot, because a trace reload may be applied to the idle lane between the two shots. The lane requests references only in an accepted shot, and trace writes are taken only on an idle lane. The single port therefore never sees both.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period
     - Mode
     - Setup / hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 941.2 ps
     - func
     - 28 / 8 ps
   * - ``fclk0`` to ``fclk7`` (``fclk`` in the lane)
     - ``conv0_fclk`` to ``conv7_fclk``
     - 4 ns, both edges
     - func
     - 80 / 8 ps
   * - ``scan_clk``
     - ``core_clk``
     - 10 ns
     - shift
     - 28 / 8 ps

The converter clocks are asynchronous to ``core_clk`` and to each other. In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1, and each lane's test clock mux feeds the converter-clock flops from the core clock tree. ``scan_clk`` then clocks every flop. The clock gates are ASAP7 ``ICG`` cells with SE on ``scan_en``, sized for their fanout. An x1 gate reaches the 60 ps clock-pin slew limit at about ten flops.

Inside the lane the flow builds the ``core_clk`` tree itself, so that every flop sees the same stages from the pin: a ``BUFx24`` root, nine trunks grouped by location, the clock gates (or four stand-in buffers for the free flops), and one leaf buffer for every 24 flops at their centre. The buffers are then weakened level by level until each branch ends no later than the latest flop, with at most 45 ps of clock slew at SS. The test clock mux takes the core clock from a leaf through six ``BUFx2``, so that the chain's first capture flop is clocked after the core flops' mean arrival. Routed, the lane's tree has 202.1 ps of insertion and 41.4 ps of skew at SS when the lane is timed alone behind the constraints' ``BUFx4`` driving cell (lane record 17, and the same in run xtc_lane/21-make-signoff). In the top, behind the entry buffer beside its pin, the latest flop comes 192.2 ps after that buffer at SS, and the skew inside each lane is 41.4 ps (flat timing of run xtc_top/31-make-signoff). This leaves the top about 58 ps of the block's 100 ps.

Crossings
~~~~~~~~~

Clock domains cross only inside the lanes: the Gray pointers and the words they qualify, the reset and link-reset synchronizers, and a toggle synchronizer for the write side's overflow flag. Each crossing is constrained with ``set_max_delay -ignore_clock_latency`` of one core period (941 ps) and ``set_false_path -hold`` on the same endpoints, because the installed OpenSTA has no ``-datapath_only``. The Gray pointer bits must also arrive within 200 ps of each other, which a project script measures.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, and the tree's insertion delay does not eat into them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Left inside (941.2 ps, less the outside delay and 28 ps)
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - 520 ps
     - 393 ps
   * - ``res_valid``, ``res_data``, ``res_ready``
     - 375 ps
     - 538 ps

A path from ``cmd_data`` to ``cmd_ready`` would have to fit both outside delays into one period, 941 - 2 x 520 < 0, which is why every beat goes into an input register and ``cmd_ready`` comes from a flop.

The converter data and frame bits are valid 700 ps before to 700 ps after each converter-clock edge at the lane pins, at all corners. Capture must meet setup and hold against that window, less the 80 ps setup and 8 ps hold uncertainty. The data-minus-clock arrival across a lane's 26 capture flops may spread by at most 150 ps at SS and at FF, which leaves the rest of the window to converter jitter. This spread is measured per lane by a project script.

Clock tree
~~~~~~~~~~

``core_clk`` may take at most 600 ps from the pin to any flop, which lets the block balance with its twin on the die. Skew may be at most 100 ps across the block, measured flat, and 80 ps inside a lane. We split these figures between the levels as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Insertion
     - Skew
   * - pin to the eight lane clock pins
     - 350 ps
     - 25 ps between the lane pins
   * - inside a lane, clock gates included
     - 250 ps
     - 60 ps target (80 ps allowed)
   * - whole block
     - 600 ps
     - 100 ps

The lane targets 60 ps rather than its allowed 80 because 25 + 80 would exceed the block's 100 ps. With 25 + 60 = 85 ps, 15 ps remain for the spine. The spine's flops are balanced to the lane flops, at the lane pin arrival plus the lane's own insertion, and not to the lane pins, because the spine exchanges data with those flops. Each SRAM is clocked through a buffer of its own from one of the nets between its column's register root and the column pair's net, the one that leaves the most hold slack at the worse of its inputs and outputs. The SRAMs have 50 ps of hold at their inputs and over 400 ps of setup on both sides, so an SRAM clocked with the flops that write it drew several hold buffers on each input (top record 34-hold-classes). A project script measures insertion and skew on the flat design.

The tree stage balances the spine on estimated clock wires, which leaves a few groups of the spine's flops well off the rest once the layout is extracted (run xtc_top/23-make-signoff: 98% of them within 70 ps, but 138 ps from the earliest to the latest). The ECO stage therefore balances the spine again on the routed layout. A clock leaf whose flops come after the lanes' latest flop is made stronger, and every leaf whose earliest flop comes more than 72 ps before the block's latest flop gets a chain of BUFx2 delay cells ahead of it. The lanes' flops are taken from their timing models, at the lane pin's late arrival plus the models' earliest and latest clock paths. Flat timing reads those flops 12.9 ps (the latest) to 22.0 ps (the earliest) later at SS in the release build (run xtc_top/31-make-signoff, compared in the integration notes under Views), because the models carry no on-chip variation, see an ideal edge at the pin and give the earliest flop's early arrival. The delay cells come in steps of about 18 ps, so the budget stays well under 100 ps. On the routed top of run xtc_top/23-make-signoff this gave a block skew of 89.1 ps at SS and 66.6 ps at FF (run xtc_top/24-clock-balance). The delay cells make the stage route the whole top again. Routed inside the stage's own session, that routing was not clean: the router counted no violations, but a fresh check of the routed database found shorts to the M2 supply rails, spacing and minimum-area violations by the thousand (run xtc_top/25-eco-routing). The stage therefore repairs hold and setup on its extraction, writes the edited top as a global route result without signal wires or pin access points, and lets the flow's own route, fill and check steps route and time it in sessions of their own. On run 23's top this routed clean at sign-off and kept hold at +5.2 ps at FF (run 25, addendum). The stage repairs hold with 12 ps to spare (``TOP_ECO_HOLD_MARGIN``), since its own routing moves hold by several ps: with 8 ps, a command port path repaired to +8.0 ps read -0.1 ps after that routing (run xtc_top/37-tree-hold-routed). The flops that capture from ``cmd_valid``, ``cmd_data`` and ``res_ready`` take 10 ps more (``TOP_ECO_PORT_HOLD_EXTRA``), because a port's hold budget counts from the register nearest the mean clock arrival, which that routing moves as well: in run 37 the command ports missed hold at FF by 3.4 ps at sign-off. The ports' own nets are kept free of repair cells, since the resizer sees a new cell's wires with no load until routing: delay cells put between the ports and their input buffers drove 14.7 fF of routed wire and missed setup by 32.9 ps (run xtc_top/39-eco-port-setup). The balance is on in the flow (``TOP_CLOCK_BALANCE`` = 1). In the release run of 1.1 (``make signoff`` on commit aa45e70, run xtc_top/31-make-signoff) it put 625 delay cells ahead of 466 leaves, and flat timing gave a block skew of 90.6 ps at SS and 69.5 ps at FF, with insertion 512.7 ps at SS and 351.0 ps at FF. In the release run of 1.2 (run xtc_top/40-make-signoff) it put 197 delay cells ahead of 137 leaves, since the tree stage's lighter hold repair leaves the top's flops closer together, and flat timing gave a block skew of 75.7 ps at SS and 64.2 ps at FF, with insertion 512.2 ps at SS and 354.1 ps at FF.

Resets
------

Each flop has a synchronous reset or none, because ASAP7 scan flops have no asynchronous reset, and the clocks must run during reset. Datapath flops have no reset, and their contents count only once a valid flag that is reset marks them. There are two resets, ``rst_n`` for the block and a link reset for each lane. The watchdog is a third source of the link reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Requested by
     - Resets
     - Leaves alone
     - Minimum length
   * - ``rst_n``
     - the ``rst_n`` pin
     - the whole core-clock domain: queues, shots, counters, coefficients, thresholds and LMS settings, and it requests every lane's link reset
     - trace RAM and accumulator RAM contents
     - 16 core cycles
   * - link reset
     - ``rst_n``, ``LINK_RESET`` (``upd_link_reset``) and the watchdog
     - the lane's converter-clock domain, the core side of its elastic buffer and its deframer
     - coefficients, thresholds, LMS settings, trace RAM and a running update
     - none

``rst_n`` is synchronized into ``core_clk`` by two flops at the top and then goes through one register stage to every lane and slice. It must be held low for at least 16 ``core_clk`` cycles. This is the reset's path of three cycles (two synchronizer flops and the distribution stage) plus 13 cycles for the deepest pipeline that it clears, the lane's path from the buffer read to the decision register (8 cycles for the last column and the subtract, 5 for integration and threshold). The synchronizer can shorten the pulse seen inside by one cycle, which the three cycles cover with margin. ``cmd_ready`` and ``res_valid`` follow the same synchronized reset. They go to 0 in the cycle in which the decoder and the arbiter enter reset, a few cycles after ``rst_n`` falls, and stay 0 until the reset has left them. Neither link moves a beat while the logic behind it is in reset. Nothing is reported for a shot that ``rst_n`` cuts short.

The link reset takes the lane's link down at once. The core side holds its request until the converter-clock side acknowledges it through a synchronizer, then drops it, and leaves its own reset only when it sees the acknowledgement fall. Both pointers therefore restart together, and no stale word is read. A converter clock that is stopped, or that starts only after ``rst_n`` has ended, leaves the link down until the clock runs. The link is up from the cycle the core side leaves reset.

The handshake needs the converter clock running and crosses the clocks four times, twice into each domain, and a two-flop synchronizer takes two or three cycles of the receiving clock. The core side also waits until it has seen five converter-clock edges since it raised the request, counted through a synchronized toggle of the converter clock. Without that wait, a converter clock that starts after ``rst_n`` from a random power-up state could show an old acknowledgement, and the buffer would be cleared while it runs. The handshake therefore takes about nine converter-clock periods plus a few core cycles. The elastic buffer's unit test measured about 38 core cycles from the end of a request to ``link_up``, and the bound is about 43. The core side latches the request, and a request needs no minimum length. A one-cycle ``upd_link_reset`` is enough. The converter side stays in reset from the request's arrival until it sees the request fall, at least two converter-clock periods, which clears its write pointer. The capture flops have no reset and are refilled at each edge.

While the link is down the lane sees no windows. A running shot is abandoned and reported with ``ABANDONED``, each queued command is flushed with ``COMMAND_FLUSHED`` and a ``SHOT`` for the lane is rejected with ``COMMAND_REJECTED`` (cause 1). The slice and the coefficient file stay out of reset. The command link keeps taking configuration packets, and the update bus keeps working.

The watchdog runs while the link is up and the deframer is aligned. When no elastic-buffer word arrives for 16 core cycles, about four sample periods, it declares the converter clock lost. A running shot is then abandoned (cause 1, clock lost) and the link reset is requested.

Size
----

The plan estimated 26,000 cells per lane and 16,000 of the top's own, about 224,000 cells in all. The flow's synthesis gives 34,913 cells per lane at 6 tones and 34,725 of the top's own, 314,029 in all (runs xtc_lane/22-make-signoff and xtc_top/40-make-signoff, the release run of 1.2). Placed with the clock trees, hold and repair buffers, the block holds about 326,000 cells (35,845 per lane and 39,265 of the top's own in those runs; release 1.1 placed 53,979 of the top's own, run xtc_top/31-make-signoff). We correct the planned size to these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized
     - Placed
   * - lane, each
     - 26,000
     - 34,913
     - 35,845
   * - top, own cells
     - 16,000
     - 35,161
     - 53,979
   * - block
     - 224,000
     - 314,465
     - 340,739

Cells per unit
~~~~~~~~~~~~~~

The tables below were printed by ``make -f scripts/flow/unit_size.mk`` on commit c9fdac8. The script synthesizes each level twice with the flow's own libraries, ``DONT_USE`` list and ABC settings, once as the flow does it and once with each unit kept as a module, and counts both netlists after the swap to scan flops. Clock gates, synchronizers, memory wrappers and the multipliers' carry-save modules are counted in the unit that holds them. The top reads the lane as a macro (the stand-in of the lane outline), and neither table counts the lanes or the SRAM macros. Area is the cells' Liberty area.

Lane:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells per instance
     - Cells
     - Flops
     - Area (um2)
   * - ``crosstalk_mac``
     - 1
     - 12,005
     - 12,005
     - 1,002
     - 1,659.8
   * - ``integrator``
     - 1
     - 11,296
     - 11,296
     - 1,134
     - 1,566.0
   * - ``gradient_unit``
     - 1
     - 6,132
     - 6,132
     - 786
     - 905.0
   * - ``coefficient_file``
     - 1
     - 4,167
     - 4,167
     - 1,224
     - 751.3
   * - ``elastic_buffer``
     - 1
     - 1,487
     - 1,487
     - 285
     - 207.9
   * - ``lane_control``
     - 1
     - 313
     - 313
     - 66
     - 42.9
   * - ``deframer``
     - 1
     - 168
     - 168
     - 21
     - 21.0
   * - ``capture``
     - 1
     - 55
     - 55
     - 26
     - 11.6
   * - ``xtc_lane``, own cells
     - 1
     - 5
     - 5
     - 0
     - 0.4
   * - sum of the units
     - 
     - 
     - 35,628
     - 4,544
     - 5,165.9

Top, where each of the eight spine slices holds one of each slice unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells per instance
     - Cells
     - Flops
     - Area (um2)
   * - ``result_queue`` in ``spine_slice``
     - 8
     - 1,226
     - 9,811
     - 1,736
     - 1,377.5
   * - ``update_sequencer`` in ``spine_slice``
     - 8
     - 1,099
     - 8,792
     - 672
     - 1,028.1
   * - ``accumulator`` in ``spine_slice``
     - 8
     - 954
     - 7,632
     - 1,776
     - 1,200.7
   * - ``spine_slice``, own cells
     - 8
     - 787
     - 6,296
     - 2,064
     - 1,045.0
   * - ``reference_reader`` in ``spine_slice``
     - 8
     - 417
     - 3,336
     - 1,192
     - 611.5
   * - ``shot_queue`` in ``spine_slice``
     - 8
     - 401
     - 3,208
     - 456
     - 425.5
   * - ``result_arbiter``
     - 1
     - 992
     - 992
     - 342
     - 193.8
   * - ``command_decoder``
     - 1
     - 722
     - 722
     - 204
     - 115.3
   * - ``reset_control``
     - 1
     - 38
     - 38
     - 19
     - 8.3
   * - ``xtc_top``, own cells
     - 1
     - 9
     - 9
     - 0
     - 0.6
   * - sum of the units
     - 
     - 
     - 40,836
     - 8,461
     - 6,006.3

A kept unit is synthesized without its neighbours, so the sum of the units is larger than the flow's count. For the lane the sum is 35,628 cells against the flow's flat 34,913 (715 more, 2%), and for the top 40,836 against the flow's 35,160 (5,676 more, 16%). The flow's netlist of the top has one cell fewer than sign-off counts, the tie cell that the scan swap adds. At the top the difference lies inside the slices. Synthesizing the top with the slice kept but its units flattened into it gives 35,227 cells, while flattening any one of the four slice units alone saves at most 681 cells (the same script with ``TOP_UNITS`` set). Only with all of them flattened does synthesis see which bits the slice feeds its result queue as constants, and it then removes 54 of the queue's flops per slice (432 in all) with the logic behind them. Figures of a unit at the top also move by up to about 10% between syntheses that change only the hierarchy around it (``update_sequencer`` gave 8,653 to 9,509 cells over the eight slices), so smaller differences between the two counts mean nothing.

Where the difference comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan gave no count per unit. It listed the lane's storage (4,458 flops at 8 tones, 2,048 of them in the coefficient file) and left about 21,500 other cells for everything else. At 6 tones the lane has 4,540 flops, of which the coefficient file holds only 1,224, so the lane's excess lies in its logic:

* ``crosstalk_mac``, ``integrator`` and ``gradient_unit`` hold the 16 real multipliers and take 29,433 cells, 83% of the lane. Their carry-save trees and adders alone are 3,408 ``MAJx2``, 6,273 ``XNOR2x2`` and 1,677 ``XOR2x2`` cells in the flow's netlist. ABC maps the adders itself because the kit's adder map left the integrator's accumulate 449 ps short, which costs 4,407 cells per lane (lane record 06-pipelined). The two pipeline stages of each multiplier that 941 ps needs add flops that the plan did not list, and the three units hold 2,922 flops.
* ``coefficient_file`` is smaller than planned in flops (36 coefficients at 6 tones) and carries 2,943 cells of logic for its two read ports and the saturating add.
* ``elastic_buffer`` (1,487 cells, 208 of its 285 flops holding the data), ``lane_control``, ``deframer`` and ``capture`` are 2,023 cells together.

At the top nearly all cells are in the slices. The flow gives each slice about 4,180 cells with its update sequencer, against about 2,000 that a share of the plan's 16,000 would allow. Per slice the units kept apart give:

* ``result_queue``, 1,226 cells. It holds one word for each of its four sources and the read answer split into ``READ_I`` and ``READ_Q``, a queue of two and the lost-word count, and registers its head at the slice boundary because the arbiter sits at the far end of the spine (top record 01).
* ``update_sequencer``, 1,099 cells. It rounds a 32-bit sum in 33 bits, shifts it by 0 to 31 and saturates it, for I and Q in the same cycle, so that one delta leaves per cycle.
* ``accumulator``, 954 cells, the 64-bit read-modify-write of the regfile with its pipeline.
* the slice's own logic, 787 cells, ``reference_reader``, 417, and ``shot_queue``, 401.

The shared logic at the right end (``result_arbiter``, ``command_decoder`` and ``reset_control``) is 1,752 cells. From synthesis to the routed top the top gained 18,818 cells in release 1.1 (run xtc_top/31-make-signoff), most of them hold buffers: 1,241 at placement, 13,978 after the tree, where hold was repaired with 25 ps to spare, 272 at global routing and 26 in the ECO stage. Placement added 2,002 buffers against slew, fanout and long wires, and the ECO stage's clock balance 625 delay cells. Hold is now repaired only on the built tree, with the estimate's error against extraction to spare (5 ps, and 25 ps at the SRAM inputs), after the scan chains are reordered along the tree's leaves and each SRAM's clock is chosen for its hold. On release 1.1's netlist placed again this way the tree stage inserts 1,064 hold buffers (top record 34-hold-classes). In the release run of 1.2 (run xtc_top/40-make-signoff) the top places 39,265 cells from 34,725 synthesized: 1,222 hold buffers after the tree, 2 at global routing and 366 in the ECO stage, 197 clock balance delay cells, and 2,373 buffers against slew, fanout and long wires (``scripts/flow/cell_classes.tcl``).

In the RTL of these tables one unit was larger than its function calls for. ``result_queue`` stored fields that its sources never change. Of its 217 flops per slice, 54 were bits of the held words (for example the type codes of the flush and command words) whose value is fixed where the slice builds those words. The flow's synthesis removed them only because it flattens the queue into the slice. The queue also kept a holding register for the decision source, which never loads because that source ranks first, and synthesis kept 19 of its flops per slice. The queue now holds only the fields that change and the decision source has no holding register (see Spine units), so these figures are larger than the present RTL gives.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The plan sized the lane from its flops. It counted 4,458 flops, of which the coefficient file holds 2,048, and about 21,500 other cells, about 26,000 cells in all, which synthesis has since corrected (see Size). The lane is sized at 58% utilization with an aspect of about 2.5:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 4,458 flops as ``SDFHx1`` scan flops (1.35 x 0.27 um, 0.3645 um2 each)
     - 1,625
   * - about 21,500 other cells at about 0.085 um2
     - 1,830
   * - cell area
     - 3,455
   * - outline at 58% utilization
     - 5,960
   * - outline 122 x 49 um
     - 5,978

The outline is derived from the lane's placed cell area (area / 0.58 at an aspect of 2.5, width on the 0.432 um grid of sites and M5 tracks, height in row pairs) and joins the limits at the RTL freeze. The plan's estimate above was too small. The pipelined lane at 6 tones places 34,685 cells in 5,076 um2, so the outline is 149.904 x 59.94 um (8,985 um2) at 57.9% utilization (lane record 07-outline). The top's die is derived from the lane's LEF in the same way as below, which gives 631.8 x 222.48 um for this outline, and 631.8 x 228.96 um with the converter strips described under Die.

Lane pins
~~~~~~~~~

The lane is drawn with its outer edge at the bottom. ASAP7 routes M5 vertically and M6 horizontally, so signal pins on the top and bottom edges are on M5, and only the supply pins use M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Placement
   * - bottom (outer)
     - ``conv_fclk``, ``conv_data[11:0]``, ``conv_frame``
     - M5
     - grouped at the middle with ``conv_fclk`` at the centre
   * - top (inner), left half
     - ``ref_*``, ``grad_*``, ``upd_*``, ``dec_*``
     - M5
     - grouped by bus in data-flow order
   * - top (inner), centre
     - ``core_clk``, with ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` beside it
     - M5
     - ``core_clk`` at the centre
   * - supply
     - ``VDD``, ``VSS``
     - M6
     - on the M6 straps

The converter pins sit at the middle so that the capture flops, placed next to them, and the small converter-clock tree are compact and symmetric. The spine side has 239 bus pins and 6 clock, reset and scan pins at 8 tones. In the 61 um of the left half that is one pin per 0.25 um, about every fifth M5 track.

Die
~~~

The die is about 530 x 215 um. Its width is four lanes and three 10 um channels, 4 x 122 + 3 x 10 = 518 um, plus about 6 um at each side. Its height is two lane rows and the spine, 49 + 100 + 49 = 198 um, plus about 8 um at the top and bottom. Lanes 0 to 3 form the bottom row, left to right, with their converter pins on the die's bottom edge. Lanes 4 to 7 form the top row, turned by 180 degrees, with their converter pins on the top edge. The channels are 10 um wide, within the 12 um allowed.

Below the lower lane row and above the upper one the core keeps a strip of 12 rows (3.24 um). The rows' 2 um halo round the lanes leaves four rows of it along the whole width, where the converter ports' input buffers stand at the ports. Without the strip the lanes stood on the core's edge, the buffers were placed beyond them, and the ports' wires reached 471 ps of slew against the 320 ps limit (top record 14). The strips make the die 6.48 um taller, 631.8 x 228.96 um for the lane outline of the RTL freeze (top record 15).

The spine runs between the rows. Its height of about 100 um is set by the 84 um trace RAM and its halos. Each spine column ``k`` serves lanes ``k`` and ``k + 4``. Its two trace RAMs stand upright back to back in the middle of the column with their pins facing out (one of them is mirrored, because the pins are on the left edge of the macro), and the two regfiles stand beside them, about 50 um of macros in the 132 um column. Slice ``k`` sits to the left of the macros and slice ``k + 4`` to the right. A lower lane's spine pins lie in the left half of its inner edge, so after the turn an upper lane's lie in the right half, and each bus runs straight across to its slice. The command decoder, LMS control and result arbiter sit at the right end of the spine.

.. list-table::
   :header-rows: 1

   * - Top pins
     - Edge
   * - ``conv0_*`` to ``conv3_*``
     - bottom, in line with the converter pins of lanes 0 to 3
   * - ``conv4_*`` to ``conv7_*``
     - top, in line with the converter pins of lanes 4 to 7
   * - ``cmd_*``, ``res_*``
     - right
   * - ``core_clk``
     - lower-left corner
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - left, near ``core_clk``

The same layer rule holds at the top. Pins on the top and bottom edges use a vertical layer and pins on the right and left edges a horizontal one.

``core_clk`` enters at the lower-left corner. A trunk runs to the middle of the spine, and a balanced tree branches from there to the four column centres. Each leaf feeds lane ``k``, lane ``k + 4`` and the two slices of the column. The lane's ``core_clk`` pin is at the centre of its inner edge, so both lanes of a column are the same distance from the leaf. The registers right of column 3's macros, those of the command decoder and the result arbiter at the right end, take a root of their own just right of those macros, fed across them from column 3's tap and delayed to the lanes' flops like the column roots (top record 15). The tap's buffer for each lane drives an entry buffer that stands 2.5 um from the lane's edge beside its ``core_clk`` pin, so that the 90 um from the tap end on a buffer input and the pin sees a sharp edge; driven from the tap, the pin had 93 ps of slew at FF and the lanes' flops were clocked late (top records 17 and 18). The floorplan keeps the taps and the entry sites free of logic in global placement. The tree builder moves the driver of each net that it builds to the middle of its sinks, so the column roots go back to their tap sites after it; there they stand on the regular grid, and the VSS drop fell from 2.86% to 2.02% (top record 19). A flop that the tree builder leaves more than 40 um from its buffer moves to a nearer buffer of the same tree, or gets a buffer of its own beside it.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The lane routes signals on M1 to M6. Its power grid has the M1 and M2 rails along the rows and straps on M5 and M6, and its supply pins are on M6. The top routes signals on M1 to M7, and M8 and M9 carry only the power mesh. M7 straps join the mesh to the lanes' M6 supply pins, and a grid over each macro joins its M4 supply pins. The supply is fed through bumps on M9 at a regular pitch.

The top's cell rows stop 5 um from a macro's sides and 2 um from its top and bottom. Each macro's grid keeps the core grid 2 um off its sides and 1 um off its top and bottom, so that the core's M5 straps reach the first cell rail above and below the macro. With 2 um on every side, the straps ended one rail short, and the first rail above five of the regfiles was fed from one end, up to 20.5 um from a via. The VSS drop peaked there, at 2.2096% (top records 28-make-signoff and 30-grid-halo). ``scripts/flow/check_floorplan`` holds every M2 rail of either level within 6 um of a via.

Static IR drop may be 3% per rail. The drop inside a lane adds to the drop at the top, and we share the limit out between the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V (SS)
   * - lane
     - 0.8%
     - 5.0 mV
   * - top
     - 2.2%
     - 13.9 mV
   * - block
     - 3.0%
     - 18.9 mV

The 16 macros draw 8 x 4 + 8 x 2 = 48 mW from the spine's part of the grid.

Test
----

The block has full scan, with one chain inside each lane and eight chains at the top, where chain ``k`` runs from ``scan_in[k]`` through lane ``k`` and slice ``k`` to ``scan_out[k]``. In the flow the flops are swapped to ``SDFH`` (rising edge) and ``SDFL`` (falling edge) scan flops and stitched by location. Lockup latches are inserted where a chain moves between the branch behind the lane's test clock mux and the core tree. No chain ends on the first stage of a synchronizer, which keeps that stage's output on a single short load.

At the top, chain ``k`` enters lane ``k`` on the RTL's own wire from ``scan_in[k]``, through whatever buffers placement puts on it. From the lane's ``scan_out`` it passes a hand-over latch (``scan_handover_k``, a ``DLLx1``) and then the top's flops of slice ``k``, with the shared flops nearest that slice, taken one clock branch at a time, nearest first. A ``DLLx1`` lockup latch clocked by the source branch stands at each change of branch. Once the tree is built, each run of flops between two latches is taken again leaf by leaf, the latest leaf first in bins of 5 ps of mean arrival, the nearest leaf within a bin and the nearest flop within a leaf, so that no hop launches more than 5 ps before it captures, and each lockup latch moves to its run's new last flop and that flop's leaf. Stitched by location alone, 2,550 hops crossed between leaves with up to 133 ps of skew and no logic to cover it (top record 34-hold-classes). The last flop drives ``scan_out[k]`` through a buffer beside the port. The lane's flops are clocked 128.1 to 178.7 ps after its ``core_clk`` pin at SS by the lane's Liberty model of run xtc_lane/21-make-signoff, and 125.6 to 192.2 ps after the entry buffer beside the pin in flat timing of run xtc_top/31-make-signoff, so the hand-over latch is clocked from the net on that pin. It closes before the lane launches the next bit and opens half a cycle later, so the top's first flop, whose clock is balanced to the lane's flops, has more than half a cycle of setup and half a cycle less that insertion of hold. On the register tree instead, the latch would close with the top's flops and keep only the skew between the two trees as hold margin. The lanes' scan inputs keep their RTL connections, their scan outputs (unconnected in the RTL) gain the latch as a load, and only the ``scan_out`` ports, tied low in the RTL, get a new driver. The scan ports alone are therefore listed as inserted. A chain holds a lane's 4,540 flops and its share of the top's, 5,476 to 5,646 flops in all (``scripts/signoff/scan_shift.sh`` in run xtc_top/31-make-signoff), so a full shift takes 5,645 cycles, about 56.5 us at 100 MHz.

RTL freeze
----------

The RTL is frozen at its state in commit ec04aff, which pipelined the lane for 941 ps. The first routed runs of both levels, the coverage and mutant runs and the scan shift simulation called for no further RTL change. The reset controller's destination registers, which synthesis had merged into one flop, are kept apart by the top's synthesis script, not by the RTL. Two changes have followed the freeze. The arbiter's copies of the lane queue heads became a packed array, because synthesis had taken the unpacked array for a memory and named its flops after merged words, which the sign-off's RTL comparison pairs by name (top record 11). The arbiter's output words are then taken from that array in a generate loop, because Icarus Verilog refuses a part-select of a packed array whose index is a loop variable, and the four-state reset simulation failed to compile (top record 12). From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, given in its commit message and in the run record that shows it. The second change removes flops that hold constants. The synthesis report showed 22 of the arbiter's status-word flops with tied inputs, and the rtl check of release 1.1 left 152 compare points, the decision source's never-loaded holding register in each result queue, to random cycles. The arbiter now forms the status word's constant bits, and the result queue holds only the fields that its sources set (top record 36-rtl-constants). The lane's integration notes hold from the freeze on.

Measured figures
----------------

The figures in this document are planned. Measured figures are kept in the run table and the run records under runs/, and a figure quoted here from a run names that run. Figures that rest on the macros' typical-only timing are estimates.
