xtc_top/42-interface-outcomes: outcomes that the Interface left open
=====================================================================

Question
--------

The Interface document gave the slot rule of the lane queues but nothing for the status queue, said that the read source never loses a word, and did not say when a shot stops counting as running for the packet rule or how long the update after it runs. What does the RTL do in these cases? The RTL is not changed, and only the Interface document is.

What was run
------------

A probe module outside the repository instantiates the testbench of commit b6cca54 and prints, from hierarchical references, every beat that moves, every word transferred on the result link, and for each slice the cycles of ``dec_valid``, of the rise of the accumulator's ``done`` and of the last cycle of ``update_busy``. It was built with Verilator 5.046 as ``scripts/signoff/bench_figures.sh`` builds the bench, and it ran the nine committed cases with the update on (``gap``, ``workload``, ``backpressure``, ``clipped``, ``clocks``, ``config``, ``link_reset``, ``meetings``, ``resets``) and one throwaway case folder of command beats alone. Every committed case still ends with ``BENCH PASS`` under the probe. The throwaway case has no expected words, so the bench reports each word as an error, which is intended there.

Results
-------

The update sequencer raises ``busy`` in the cycle after the shot end. Once ``busy`` and the accumulator's ``done`` are both 1 it starts its 36 sum reads in the next cycle, and it clears ``busy`` after the third pipeline stage of the last read. With ``done`` set by cycle D + 1, where D is the cycle of ``dec_valid``, ``update_busy`` is last 1 in cycle D + 40, and each cycle that ``done`` comes later adds one.

.. list-table::
   :header-rows: 1

   * - Shots with the update on
     - Shots
     - ``done`` rose
     - Last cycle of ``update_busy``
   * - not cut short, converter at 4.00 or 4.04 ns
     - 194
     - D - 2 to D
     - D + 40
   * - not cut short, converter at 3.96 ns (``clocks``, lanes 3 and 5)
     - 4
     - D + 1
     - D + 40
   * - ``meetings``, cut short by a frame bit in vector 63
     - 8
     - D + 4
     - D + 43
   * - ``clocks``, lane 1, cut short by frame bits in vectors 61 and 62
     - 1
     - D + 40
     - D + 79

The last gradient vector (``s`` = 60) and the shot's last sample cross the elastic buffer 18 samples apart, so ``done`` against D moves with the converter period and the crossing phase. At 1% fast it already came at D + 1. The Interface gives 42 cycles, which allows ``done`` up to D + 3: one cycle for a crossing phase that the cases did not reach and one for a synchronizer that resolves a cycle late, which simulation does not show. A shot that a frame bit cuts short ends while its last gradient vector is still being summed, and the update waits for it, so the Interface gives no bound after a shot with a framing error.

The throwaway case, each group on an empty queue with ``res_ready`` 1:

.. list-table::
   :header-rows: 1

   * - Beats
     - Words on the result link
   * - six opcode-0 headers (lanes 0 to 5), back to back
     - lanes 0 and 1, then lane 4 with lost 2; the first word moves at the fourth edge after its beat
   * - the same, two cycles apart
     - lanes 0, 1, 2 and 5 (lost 2)
   * - the same, three cycles apart
     - lanes 0, 1, 2, 3 and 5 (lost 1)
   * - two ``READ`` of lane 0, 1 or 2 cycles apart
     - first ``READ``'s ``READ_I`` with lost 2, then its ``READ_Q``
   * - the same, 3 cycles apart
     - first ``READ``'s ``READ_I``, then its ``READ_Q`` with lost 2
   * - the same, 4 cycles apart
     - first ``READ``'s words, lost 2 in the next word to enter
   * - the same, 5 cycles apart
     - both ``READ_I`` words; the second ``READ_Q`` finds both slots held

In the first group the lane 5 word is lost, and its count shows in the first word of the second group. The status queue takes each word in the cycle after its beat, and its pop is not registered before the slot frees, so a slot frees one cycle sooner than in a lane queue.

The other items (the cause of a rejection during a flush or with the link down, a ``SHOT`` in the cycle of a window on a full queue, data beats with gaps, the 6-bit coefficient address, a ``READ`` of another space, the register space wrapping, realigned shots and a cut packet at reset) were read from ``shot_queue``, ``spine_slice``, ``command_decoder`` and ``deframer`` and not simulated.

Not run
-------

No case was added, since the change is to the Interface document alone. The reference model keeps both ``READ`` answers of two ``READ`` beats that meet and does not model losses in the status queue. Every committed case passes the bench, so none of them meets either difference, and the model was not changed. Sign-off, the flow and gate-level simulation were not run, since no RTL, script or case changed.
