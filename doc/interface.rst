Interface
=========

The crosstalk canceller is seen from outside through four kinds of port: the eight converter links, the 64-bit command link, the 32-bit result link, and the clock, reset and scan pins. This page gives every port, packet, register and result word, and the outcome wherever two requests meet on one resource. The arithmetic behind the decisions and the coefficient updates is given in the specification, under Number formats.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 941.2 ps (1.0625 GHz). Also the scan clock in shift mode (10 ns).
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Block reset, active low. Held low for at least 16 ``core_clk`` cycles.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode. Selects ``core_clk`` for the converter-clock flops.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - ``scan_clk``
     - Chain ``k`` runs through lane ``k`` and spine slice ``k``.
   * - ``convK_fclk``
     - in
     - 1
     -
     - Forwarded clock of converter ``K`` (``K`` = 0 to 7), 250 MHz.
   * - ``convK_data[11:0]``
     - in
     - 12
     - ``fclkK``, both edges
     - I on the rising edge, Q on the falling edge, two's complement.
   * - ``convK_frame``
     - in
     - 1
     - ``fclkK``, both edges
     - Rising edge: tone 0 of a vector. Falling edge: tone 0 of the first vector of a shot window.
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``
     - in, out, in
     - 1, 1, 64
     - ``core_clk``
     - Command link. A beat moves when ``cmd_valid`` and ``cmd_ready`` are both 1 at a rising edge.
   * - ``res_valid``, ``res_ready``, ``res_data[31:0]``
     - out, in, out
     - 1, 1, 32
     - ``core_clk``
     - Result link, same handshake. ``res_data`` is stable while ``res_valid`` is 1 and ``res_ready`` is 0.

``rst_n`` reaches the logic through a two-flop synchronizer and one distribution register, so the block enters and leaves reset three ``core_clk`` cycles after the pin changes. ``cmd_ready`` and ``res_valid`` are 0 in every cycle that the logic behind them is in reset, and ``cmd_ready`` rises no later than four cycles after ``rst_n`` rises. Once out of reset, ``cmd_ready`` stays 1: the decoder takes one beat every cycle and never waits for a lane. ``res_valid`` never falls without a transfer.

Beats that move after ``rst_n`` falls and before the block enters reset may or may not take effect. A ``CONFIG`` packet that the reset cuts is dropped, and the decoder takes the first beat after the reset as a header, so the host must send such a packet again whole.

Converter link
--------------

Each converter sends one complex sample per ``fclk`` period. The sample of tone ``t`` carries I on the rising edge and Q on the following falling edge. Every data and frame bit is valid from 700 ps before to 700 ps after the edge that samples it. Tones arrive in order 0 to ``TONES - 1``, then the next vector starts with tone 0. At 8 tones a vector takes 32 ns, which is exactly 34 ``core_clk`` cycles (one vector slot).

.. list-table::
   :header-rows: 1

   * - Frame bit on
     - Value 1 means
   * - rising edge
     - this sample is tone 0 of a vector
   * - falling edge
     - this sample is tone 0 of the first vector of a shot window (sample index ``s`` = 0)

A shot window is 64 vectors (``s`` = 0 to 63). The lane aligns its tone counter to the rising-edge frame bit. A rising-edge frame bit that comes at any tone other than the expected tone 0 is a framing error: the lane realigns to it and, in a shot, sets the framing-error flag of that shot's decision word. A falling-edge frame bit on a sample that is not tone 0, or inside a running shot, is ignored and counts as a framing error of the running shot, if any. A rising-edge frame bit inside a shot starts a new vector that counts towards the shot's 64, so a realigned shot ends after 64 vector starts. The decision bits and the coefficient update of a shot whose framing-error flag is set are free.

Command link
------------

Every command starts with a header beat. The opcode is in ``cmd_data[63:60]`` and the lane in ``cmd_data[59:57]``. Bits not named below are reserved, must be sent as 0 and are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Fields
   * - 0x1
     - ``SHOT``
     - ``[56]`` mode (0 calibration, 1 tracking), ``[55:48]`` labels (bit ``i`` is the prepared state of tone ``i``), ``[47:40]`` tag
   * - 0x2
     - ``CONFIG``
     - ``[53:52]`` space, ``[47:40]`` start address, ``[8:0]`` count of items. The data beats are the next beats that move, and ``cmd_valid`` may be 0 between them.
   * - 0x3
     - ``LINK_RESET``
     - none
   * - 0x4
     - ``READ``
     - ``[53:52]`` space (only 1, the coefficients, is readable), ``[47:40]`` address. A ``READ`` of space 0, 2 or 3 is discarded with one ``CONFIG_DISCARDED`` whose bit ``[0]`` is 1.
   * - others
     - invalid
     - the beat is dropped and reported as ``BAD_COMMAND``

A ``CONFIG`` packet writes ``count`` items starting at the start address. The address counts up by one for each item and wraps within the space. A count of 0 sends a header alone.

.. list-table::
   :header-rows: 1

   * - Space
     - Target
     - Item
     - Address
   * - 0
     - registers
     - one beat, value in ``[31:0]``
     - register address, see Registers. Space 0 spans 256 addresses, so a packet wraps from 0xFF to 0x00.
   * - 1
     - crosstalk coefficients
     - one beat, ``[31:16]`` I and ``[15:0]`` Q of ``C[i][j]``
     - ``{i[2:0], j[2:0]}``
   * - 2
     - reference trace RAM
     - two beats, the first is word bits ``[63:0]`` and the second bits ``[127:64]``
     - trace word address ``{s[5:0], w[1:0]}``
   * - 3
     - none
     - one beat
     - the packet is discarded and reported as ``CONFIG_DISCARDED``

A packet for a lane is applied only when that lane has no running shot, no queued shot command and no coefficient update. A shot counts as running up to and including the cycle in which its ``DECISION`` or ``ABANDONED`` is first offered, which is cycle 3 of a ``LINK_RESET`` that abandons it (see Result link, under Words of one lane that meet). With the update enabled, the update after a ``DECISION`` then runs for at most 42 cycles after that cycle at 6 tones, 68 at 7 tones and 100 at 8 tones, and it can run longer after a shot whose framing-error flag is set. Otherwise the whole packet, header and data beats, is taken from the link and discarded, and one ``CONFIG_DISCARDED`` word goes to that lane's result queue. ``READ`` follows the same rule. The decision is made on the header beat and holds for the whole packet.

A trace word holds tones ``2w`` and ``2w + 1`` of sample ``s``: bits ``[63:0]`` for tone ``2w`` and ``[127:64]`` for tone ``2w + 1``. Each tone's 64 bits are its two reference values, ``[15:0]`` I and ``[31:16]`` Q of state 0, ``[47:32]`` I and ``[63:48]`` Q of state 1, each a signed 16-bit value. This design has 6 tones (``TONES`` = 6 in the RTL package), so the words with ``w`` = 3 are written but never read, and at 7 tones the upper half of ``w`` = 3 is never read.

Shot commands
~~~~~~~~~~~~~

Each lane has a queue of two shot commands, besides the shot that is running. A ``SHOT`` for a lane whose queue is full, whose link is down or whose queue is being flushed is taken from the link, discarded, and reported with ``COMMAND_REJECTED``. The cause is 1 when the link is down or the queue is being flushed, even if the queue is also full, and 0 otherwise. A window that takes the head of a full queue leaves it full for that cycle, so a ``SHOT`` that the lane applies in the same cycle is rejected with cause 0. Commands keep their order within a lane. The order across lanes is free.

When the lane sees the start of a shot window (``s`` = 0):

* with no queued command, the window is dropped and reported with ``WINDOW_UNARMED``.
* with a queued command, but fewer than ``MIN_GAP`` vectors after the end of the previous accepted window, or while the lane's coefficient update is still running, the window is dropped. It consumes the command at the head of the queue, which is reported with ``WINDOW_DROPPED``. A window that is both too soon and during an update reports cause 0.
* otherwise the head command is taken, and the shot runs with its mode, labels and tag.

``MIN_GAP`` counts whole vector slots between the last vector of one window and the first vector of the next. It is 4 at 8 tones and 3 at 6 or 7 tones. Only accepted windows count as the previous window, because a dropped window starts no shot and no update. After ``rst_n`` or a link reset, the first window needs no gap. With a gap of 0 the ``WINDOW_DROPPED`` word of the new window can enter the queue before the ``DECISION`` of the shot that just ended.

When a lane's link goes down, a running shot is reported with ``ABANDONED``, and then each command in its queue is removed and reported with ``COMMAND_FLUSHED``, oldest first. These words come within a few cycles of each other, so with a running shot and two queued commands the third of them finds the lane's result queue full and is lost (see Result link, under Words of one lane that meet). New ``SHOT`` commands for the lane are rejected until the link is up again. After a lost converter clock, the cycle from which the link counts as down is free against the cycle of the ``ABANDONED`` word.

Link reset
~~~~~~~~~~

``LINK_RESET`` is accepted in any state of the lane. It takes the lane's link down at once: the lane's converter-clock domain, the core side of its elastic buffer and its deframer are reset, and the link comes up again once both sides of the elastic buffer have seen the reset (see the specification, under Resets). The coefficients, the thresholds, the trace RAM, the LMS settings and a coefficient update already running are left alone. A ``LINK_RESET`` to a lane whose link is already down restarts its reset.

A ``LINK_RESET`` abandons a running shot only if it reaches the lane before the lane has taken the shot's last sample from the elastic buffer. Take the falling converter edge that carries the last sample (the Q part of tone ``TONES - 1`` in vector 63) and the rising ``core_clk`` edge at which the ``LINK_RESET`` beat moves:

* a beat that moves 4 ns or more before the converter edge gives ``ABANDONED`` (cause 0) for the shot.
* a beat that moves 4 ns or more after the converter edge leaves the shot to end with its ``DECISION``, which comes as usual. The ``COMMAND_FLUSHED`` words of the queued commands follow it, the first in the cycle after ``DECISION`` or in the ``LINK_RESET``'s own cycle 2 (see Result link), whichever is later.
* within 4 ns of the converter edge the shot gives either word, because the last sample crosses from the converter clock through a synchronizer.

The link is down after ``rst_n`` until the elastic buffer's reset handshake has finished, which needs the converter clock to run. A ``SHOT`` sent in that time is rejected with cause 1, even in the first cycle that ``cmd_ready`` is 1, while ``CONFIG`` and ``READ`` are applied as usual.

Coefficient read
~~~~~~~~~~~~~~~~

``READ`` of space 1 at address ``{i, j}`` puts two words into the lane's result queue: ``READ_I`` with the I part of ``C[i][j]``, then ``READ_Q`` with the Q part. The values are those after every earlier command on the link has taken effect.

Registers
---------

Registers are written through space 0. They are reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00 to 0x07
     - ``THRESHOLD_i``
     - ``[31:0]``
     - 0
     - Decision threshold of tone ``i``, signed.
   * - 0x10
     - ``LMS_CONTROL``
     - ``[4:0]`` step, ``[8]`` update enable
     - 0
     - Step of the coefficient update and whether the update runs at shot end.

Writes to other addresses have no effect, and so do writes to ``THRESHOLD_i`` for a tone ``i`` that the design does not have (``i`` of ``TONES`` or more). The crosstalk coefficients reset to 0, so after reset ``y`` equals ``x``.

Coefficient addresses are ``{i[2:0], j[2:0]}`` at every tone count, so space 1 spans 64 addresses. A start address or ``READ`` address in space 1 uses bits ``[45:40]`` only, so addresses 64 to 255 repeat the 64 coefficients. An item for ``i`` or ``j`` of ``TONES`` or more is taken from the link and ignored, and a ``READ`` of such an address answers 0 in both ``READ_I`` and ``READ_Q``.

Result link
-----------

Every result word has the same header. Each lane has its own queue of two words, and a ninth queue of two holds the link's own status words. The result arbiter serves the nine queues round robin, one word per transfer. A word on ``res_data`` that waits for ``res_ready`` still holds its place in its queue, so a queue of two holds that word and one more.

The status queue takes a ``BAD_COMMAND`` in the cycle after its beat moves. A transfer at the rising edge that ends cycle ``t`` frees its slot for the word taken in cycle ``t + 1``, one cycle sooner than in a lane queue (see Words of one lane that meet), so an empty status queue takes at most two of the words taken in any four consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - kind
   * - ``[27:25]``
     - lane
   * - ``[24:22]``
     - lost: words of this queue lost immediately before this one, saturating at 7
   * - ``[21:0]``
     - payload, by kind

.. list-table::
   :header-rows: 1

   * - Kind
     - Word
     - Payload
   * - 0x1
     - ``DECISION``
     - ``[21:14]`` tag, ``[13:6]`` decisions (bit ``i`` is tone ``i``, 1 for state 1), ``[5]`` mode, ``[4]`` framing error in the shot
   * - 0x2
     - ``ABANDONED``
     - ``[21:14]`` tag, ``[0]`` cause (0 link reset, 1 converter clock lost)
   * - 0x3
     - ``WINDOW_DROPPED``
     - ``[21:14]`` tag, ``[0]`` cause (0 too soon after the previous window, 1 update running)
   * - 0x4
     - ``WINDOW_UNARMED``
     - 0
   * - 0x5
     - ``COMMAND_REJECTED``
     - ``[21:14]`` tag, ``[0]`` cause (0 queue full, 1 link down or queue being flushed)
   * - 0x6
     - ``COMMAND_FLUSHED``
     - ``[21:14]`` tag
   * - 0x7
     - ``CONFIG_DISCARDED``
     - ``[21:20]`` space, ``[19:12]`` start address, ``[0]`` 1 for a ``READ``
   * - 0x8
     - ``READ_I``
     - ``[21:16]`` address ``{i, j}``, ``[15:0]`` I part of the coefficient
   * - 0x9
     - ``READ_Q``
     - ``[21:16]`` address ``{i, j}``, ``[15:0]`` Q part of the coefficient
   * - 0xF
     - ``BAD_COMMAND``
     - ``[21:18]`` the opcode received. The lane field is the beat's lane bits. Status queue only.

Unused payload bits are 0. At fewer than 8 tones the decision bits of the missing tones are 0 and their label bits in ``SHOT`` are ignored.

A word that finds its queue full is lost. The lost count is kept per queue and is written into the next word that enters that queue, so the gap shows between the last word kept and that word, and a word already queued is never changed. The count then restarts from 0.

Words of one lane that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's words come from five sources, which in order of rank are the shot end (``DECISION``, ``ABANDONED``), the window (``WINDOW_DROPPED``, ``WINDOW_UNARMED``), the flush (``COMMAND_FLUSHED``), the read (``READ_I``, ``READ_Q``) and the decoder (``COMMAND_REJECTED``, ``CONFIG_DISCARDED``). Each source holds one word. In every cycle the queue takes one word, from the highest-ranked source that offers one. A source offers the word that it holds, or else its new word, and a source that is passed over keeps its word and offers it again in the next cycle. The word taken enters the queue if fewer than two words are queued, and is lost otherwise. A word that has waited behind higher-ranked words can therefore be lost while a later word is kept.

The flush source removes the next queued command only in the cycle after its last word was taken, so it waits and loses no word at the source. The read source offers ``READ_Q`` in the cycle after ``READ_I`` was taken. A ``READ`` that the lane applies up to and including the cycle in which the previous ``READ``'s ``READ_Q`` is taken gets no words, and both of its words count as lost in the next word that enters the queue after the cycle in which the lane applies it, which can be the previous ``READ``'s ``READ_I`` or ``READ_Q``. A command that a ``LINK_RESET`` is flushing still counts as queued up to the cycle in which its ``COMMAND_FLUSHED`` word is first offered, so a ``CONFIG`` or ``READ`` that the lane applies in that cycle or before is discarded. The shot-end, window and decoder sources lose a new word that comes while the word they hold is passed over. If the held word is taken in that cycle, the new word is held in its place.

A queued word gives up its slot once it has been transferred on the result link: a transfer at the rising edge that ends cycle ``t`` frees the slot for the word taken in cycle ``t + 2``. The arbiter sends a word taken in cycle ``c`` at the rising edge that ends cycle ``c + 3`` at the earliest, and it sends the words of one queue at least five cycles apart. Whatever ``res_ready`` does, a word taken in cycle ``c`` therefore keeps its slot until cycle ``c + 5`` at least, and an empty queue takes at most two of the words taken in any five consecutive cycles.

The lane applies its commands in the order of their beats, one per cycle, a fixed number of cycles after each beat moves, so commands whose beats move back to back are applied in consecutive cycles. Counted from the cycle in which the lane applies a command (cycle 0), its words are first offered as follows.

.. list-table::
   :header-rows: 1

   * - Command
     - Words and the cycles in which they are first offered
   * - ``SHOT`` that is rejected, ``CONFIG`` or ``READ`` that is discarded
     - ``COMMAND_REJECTED`` or ``CONFIG_DISCARDED`` in cycle 0
   * - ``READ`` that is applied
     - ``READ_I`` in cycle 3, ``READ_Q`` in the cycle after ``READ_I`` is taken
   * - ``LINK_RESET`` with no running shot
     - the link is down from cycle 1, so a ``SHOT`` applied in cycle 1 is already rejected with cause 1. The first ``COMMAND_FLUSHED`` in cycle 2.
   * - ``LINK_RESET`` in a running shot
     - ``ABANDONED`` (cause 0) in cycle 3, the first ``COMMAND_FLUSHED`` in cycle 4

``DECISION``, the window words, and the ``ABANDONED`` and ``COMMAND_FLUSHED`` words of a lost converter clock come from the lane's converter side. The cycle in which they are offered follows the converter clock through the elastic buffer's synchronizer, so it is fixed only to within a cycle or two. Where the order of such a word against another word of the same lane, or whether it finds a free slot, depends on its cycle within that spread, the order and the word that is lost are free. Every word is still either queued or counted in the lost field of the next word that enters. ``DECISION`` and the ``COMMAND_FLUSHED`` words that a ``LINK_RESET`` leaves behind it keep their exact distance (see Link reset).

Some examples, each on a lane whose queue is empty:

* A ``LINK_RESET`` in a running shot with two queued commands gives ``ABANDONED`` and the older ``COMMAND_FLUSHED``. The younger ``COMMAND_FLUSHED`` is taken two cycles after ``ABANDONED``, finds both slots held and is lost. The same happens to the younger flush behind a ``DECISION`` when the ``LINK_RESET`` comes after the shot's last sample.
* A lane with one queued command gets a ``LINK_RESET`` and, in the next beat, a ``SHOT``. The ``SHOT`` is rejected in cycle 1, so ``COMMAND_REJECTED`` (cause 1) comes before ``COMMAND_FLUSHED``. With one beat between the two commands, the rejection is offered in cycle 2 together with the flush, waits one cycle and enters after it.
* With two queued commands and one beat between the ``LINK_RESET`` and the ``SHOT``, the rejection is passed over by both flushes, is taken in cycle 4 and is lost.
* A shot ends with ``DECISION`` after a ``LINK_RESET`` that came after its last sample, and in the same cycle the lane sees a window that is dropped. ``DECISION``, the window's ``WINDOW_DROPPED`` and the flush of the last queued command are then taken in three consecutive cycles, and the queue keeps the first two. If an older word is still queued, which of the three is lost depends on the cycle in which that word's slot frees against the cycles of the converter side, and it is free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration or read against a queued or running shot, or a running update
     - The packet is discarded and reported (``CONFIG_DISCARDED``).
   * - ``SHOT`` against a full queue or a link that is down
     - The command is discarded and reported (``COMMAND_REJECTED``).
   * - ``LINK_RESET`` against anything
     - Always taken. A running shot is abandoned unless the lane has taken its last sample (see Link reset), and queued commands are flushed.
   * - Coefficient update against multiplier reads
     - An add or a read on the update bus takes the coefficient file's read ports for one cycle, and the MAC holds its issue in that cycle. The window rule keeps every update out of a shot, so the hold only matters for the last deltas.
   * - Coefficient load (space 1) against multiplier reads
     - Loads are taken only on an idle lane, so no shot reads them.
   * - Trace RAM write against reference reads
     - Trace writes are taken only on an idle lane, and reference reads happen only in a shot, so they never meet.
   * - First gradient vector of a shot against the scheduler's reads of the sums
     - The first vector writes the sums instead of adding. The window rule starts it only after the previous update has read every sum.
   * - Result against a full queue
     - The word that the queue takes while both slots are held is lost and counted in the next word that enters that queue. It can be older than a word that is kept.
   * - Words of one lane in the same or nearby cycles
     - One word per cycle in the order of the sources, at the cycles given under Result link, Words of one lane that meet. Where the cycle of a word from the converter side decides the outcome, the order and the lost word are free.
   * - Window against no queued command, too early, or during an update
     - Dropped and reported, see Shot commands.
   * - Results of several lanes against the one result link
     - Round robin over the nine queues. The order across lanes is free.
