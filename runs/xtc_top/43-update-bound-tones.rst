xtc_top/43-update-bound-tones: the update bound at 7 and 8 tones, and the word that carries a dropped READ's lost count
=======================================================================================================================

Question
--------

Record 42 bounded the update after a ``DECISION`` at 42 cycles from cycles measured at 6 tones, and the Interface gave that bound with no tone count, while the specification allows ``TONES`` of 6, 7 or 8. How long does the update run at 7 and 8 tones? And which word carries the lost count of a ``READ`` that gets no words because the previous ``READ``'s answer is still pending? The RTL is not changed, and only the Interface document and the README line that repeats the bound are.

What was run
------------

Three copies of commit 50eaf8a outside the repository, with ``TONES`` in the RTL package set to 6, 7 and 8 and nothing else changed. In the 7- and 8-tone copies ``tests/cases/generate.py`` wrote the case folders again, as the testbench cases' README asks when ``TONES`` changes. At 8 tones the generator refuses the ``gap`` case (``stray frame bits must fill a gap of one to MIN_GAP``, since that case is built for ``MIN_GAP`` = 3), so ``gap`` was not run there. The 6-tone copy ran the committed folders.

The probe of record 42 was written again: a module that instantiates the testbench and prints, for each slice, the cycle ``D`` of ``dec_valid``, the rise of the accumulator's ``done`` and the last cycle of ``update_busy``, with the flags of the shot. It was built with Verilator 5.046 as ``scripts/signoff/bench_figures.sh`` builds the bench, and each copy ran its ten cases (nine at 8 tones) with ``+period_ns=0.9412``. Every run ended with ``BENCH PASS``. The ``clocks`` case runs lanes 3 and 5 at 3.96 ns and lanes 4 and 6 at 4.04 ns per sample, 1% off nominal either way.

Results
-------

``DECISION`` is first offered in the cycle of ``dec_valid`` (the shot-end source takes it combinationally). The update sequencer starts its ``TONES^2`` sum reads in the cycle after both ``busy`` and the accumulator's ``done`` are 1, and clears ``busy`` after the third pipeline stage of the last read. So the last cycle of ``update_busy`` is the rise of ``done`` plus ``TONES^2`` + 3 (39, 52 and 67 cycles), and the rise of ``done`` after ``D`` decides the bound.

.. list-table::
   :header-rows: 1

   * - ``TONES``
     - Shots with the update on, no frame error cutting them short
     - ``done`` rose
     - Last cycle of ``update_busy``
     - Bound in the Interface
   * - 6
     - 198
     - D - 2 to D + 1
     - D + 40
     - 42
   * - 7
     - 184
     - D + 12 to D + 14
     - D + 64 to D + 66
     - 68
   * - 8
     - 158
     - D + 29 to D + 31
     - D + 96 to D + 98
     - 100

At 7 and 8 tones the latest ``done`` came on the lanes whose converter clock runs 1% fast and the earliest on those 1% slow. Each bound is the latest end seen plus two cycles, as record 42 derived the 42: one cycle for a crossing phase that the cases did not reach and one for a synchronizer that resolves a cycle late, which simulation does not show. The last gradient vector and the shot's last sample cross the elastic buffer three vector slots apart at every tone count, so the same two cycles cover the spread.

Not in the table:

* At 8 tones one update in the ``resets`` case (lane 6) was cut by ``rst_n`` at D + 68.
* Shots cut short by a frame bit in their last vectors ran longer, as at 6 tones: the eight in ``meetings`` to D + 73 at 7 tones and D + 110 at 8, the one on lane 1 of ``clocks`` to D + 109 and D + 150. The Interface gives these no bound.

The specification's table of the shot window gap estimates the update end at 52, 78 and 110 cycles after the shot's last sample. The cases' shot-end latency of 19 cycles at 6 tones puts ``dec_valid`` about 16 cycles after the last sample, so the measured ends lie a few cycles beyond those estimates, and still well before the next window's first column at ``MIN_GAP`` at every tone count (the ``workload`` case runs windows at ``MIN_GAP`` and passes at 6, 7 and 8 tones).

The lost count of a ``READ`` that gets no words is taken in the cycle in which the lane applies that ``READ``, as for every other word lost at its source. Record 42's throwaway case shows where it lands: with the two ``READ`` beats 1 or 2 cycles apart the first ``READ``'s ``READ_I`` carries lost 2, 3 cycles apart its ``READ_Q``, and 4 cycles apart the next word after the ``READ_Q``. That case was not run again.

Changes
-------

* Interface, Command link, the packet rule: the update after a ``DECISION`` runs for at most 42 cycles after the ``DECISION``'s cycle at 6 tones, 68 at 7 tones and 100 at 8 tones.
* Interface, Result link, Words of one lane that meet: both words of such a ``READ`` count as lost in the next word that enters the queue after the cycle in which the lane applies it, which can be the previous ``READ``'s ``READ_I`` or ``READ_Q``.
* README, Since release 1.2: the line on the Interface gives the three bounds.

Not run
-------

No case, script or RTL changed, and no 7- or 8-tone case is committed. Sign-off, the flow and gate-level simulation were not run. The bounds rest on the simulated shots and the two-cycle reasoning above, and no formal bound was proved. Random traffic against the packet rule at 7 and 8 tones was not run here.
