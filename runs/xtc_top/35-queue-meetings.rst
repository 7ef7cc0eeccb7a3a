xtc_top/35-queue-meetings: words of one lane that meet in the result queue
==========================================================================

Question
--------

Top record 22-held-flush found a held window word and a flush word meeting on one result-queue slot, with an outcome that the Interface document did not give, so the model refused the case and the survivor of the result-queue change (``held_flush[20]`` inverted) stayed. What does the RTL do when a lane's words meet in the same or nearby cycles, which of it can the Interface promise, and can a case written from that rule reach the survivor?

What was run
------------

1. A copy of the testbench outside the repository that reads case folders from the build folder and prints each slice's command pulses, source valid bits, holding registers, selection, queue entries and pops every cycle, on commit e3d4bc7. Throwaway case folders, written with the model's builder with its checks off, put ``LINK_RESET``, ``SHOT``, ``CONFIG`` and ``READ`` beats in chosen cycles on lanes with 0 to 2 queued commands, with and without a running shot, and swept a ``LINK_RESET`` from 8 ns before to 8 ns after the falling edge of a shot's last sample at converter periods of 3.96 to 4.04 ns.
2. The rule of the Interface document (commit d06a0d8) and the model that follows it (commit 2cae79a), then the case ``meetings`` (commit 03369b9).
3. ``signoff run signoff/xtc_top.toml --only lock,design,bench -j 4``, the same for ``xtc_lane``, then ``--only coverage,mutants -j 4`` at both levels, each with its own output folder.
4. The result-queue change of 6bab797 put back on a copy of the RTL outside the repository, and three hand mutants of that copy: ``held_flush[20]`` inverted where the word is offered, ``held_discarded`` never loaded, and ``held_discarded`` loaded only when ``held_load[3]`` is 0. Each copy ran the twelve runs of the bench as it was and ``+test=meetings`` (Verilator, seed 1).

Results
-------

The probe showed what the Interface now states under Result link, Words of one lane that meet. Counted from the cycle in which the slice applies a command, a rejection or discard is offered in cycle 0, ``READ_I`` in cycle 3, the first ``COMMAND_FLUSHED`` of a ``LINK_RESET`` in cycle 2, or ``ABANDONED`` in cycle 3 and the first flush in cycle 4 when a shot runs. A word taken in cycle ``c`` is sent at the end of cycle ``c + 3`` at the earliest and its slot takes a new word in cycle ``c + 5`` at the earliest. So a ``LINK_RESET`` in a running shot with two queued commands gives ``ABANDONED`` and one ``COMMAND_FLUSHED``, and the second flush is lost, which the model before commit 2cae79a would have expected to enter. A ``CONFIG`` applied in the cycle of a flush is discarded, because the flushed command still counts as queued in that cycle, which the old model also had wrong. No committed case met either, and every case writes again unchanged.

The ``LINK_RESET`` sweep, by the beat's time in ``cmd.hex`` against the last sample's falling edge:

.. list-table::
   :header-rows: 1

   * - Beat time against the edge
     - Outcome at 3.96 to 4.04 ns per sample
   * - -3.0 to -1.75 ns
     - ``ABANDONED``
   * - -1.5 to -0.75 ns
     - either, with the converter period
   * - -0.5 ns and later
     - ``DECISION``, then the flushes

The beat moves one to two core cycles after its time, so the boundary lies within about 1.5 ns of the edge in the beat's own cycle, and the Interface takes 4 ns on each side. In the case ``meetings`` lane 1's beat has the time 4 ns after the edge. The lane takes the last sample 3 cycles before the slice applies the ``LINK_RESET``, gives ``DECISION`` 7 cycles after it, and the two flushes are offered in the next two cycles, the second finding the queue full.

Record 22's own stimulus needs the lane to see a window in the cycle of its ``DECISION`` and a slot to free exactly two cycles later. Both cycles follow the converter clock through the elastic buffer's synchronizer, so the rule gives a different lost word for a cycle more or less, and the Interface now says that the outcome is free there. The holding register of the flush source is loaded only in that meeting, because a flush never comes in the cycle of a ``DECISION`` or ``ABANDONED`` (it waits for the running shot to end) and a new window word blocks the flush, so no case that the model can write reaches it.

Sign-off, on the worktree of commit 03369b9 with the case folder as committed::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        23 of 23 items passed, 43 s
    PASS  coverage     4 of 4 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 849 s          (xtc_top: 26 of 30, 19 of 20)
    PASS  bench        16 of 16 items passed, 40 s          (xtc_lane)
    PASS  mutants      2 of 2 items passed, 262 s          (xtc_lane: 28 of 30, 18 of 20)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 31, lane run 21)
     - With the case meetings
   * - top lines and branches covered
     - 98.6% and 98.0%
     - 98.646% and 98.025%
   * - top mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - lane lines and branches covered
     - 99.1% and 98.9%
     - 99.095% and 98.936%
   * - lane mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The hand mutants on the result-queue change:

.. list-table::
   :header-rows: 1

   * - RTL copy
     - Twelve runs of the bench
     - ``+test=meetings``
   * - change of 6bab797 put back
     - pass
     - pass
   * - ``held_flush[20]`` inverted
     - pass
     - pass, the flush source holds no word in any run
   * - ``held_discarded`` never loaded
     - pass
     - fails: queue 3 word 1 expected ``76012000``, seen ``56012000``
   * - ``held_discarded`` loaded on the other cycles
     - pass
     - fails at the same word

The case therefore catches the load enable of ``held_discarded`` (survivor 99 of record 22), and it does not reach ``held_flush[20]`` (survivor 1).

Not run
-------

The lock check had nothing to compare from this checkout; ``tb/xtc_tb.sv`` and both limits files are the same as the locked copies. Gate-level simulation, the rtl and equiv checks and the flow were not run, since the RTL is unchanged. The mutant figures of the result-queue change come from the hand mutants above, not from sign-off's draw on that RTL.
