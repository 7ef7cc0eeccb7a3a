xtc_top/36-rtl-constants: arbiter and result-queue flops that held constants
=============================================================================

Release 1.1's synthesized top tied the D pins of 22 of the result arbiter's 32 ``copy_status_word`` flops to TIEHI or TIELO, and each result queue kept a 26-bit ``held_word`` for every source, whose fixed type bits synthesis removed. The rtl check of release 1.1 left 152 compare points to random cycles, and these are the decision source's ``held_word[0]`` bits. The decision source ranks first and never waits, so it needs no holding register. The change (commits 8df16ca, 62bcd9e and d687c40) copies only the status word's lane, lost count and opcode in the arbiter, drops the decision source's register, and keeps in the window, flush and decoder sources only the fields that each sets, with the type code formed when the held word is offered.

Synthesis
---------

We ran ``make top-synth TOP_STANDIN=1 NUM_CORES=4`` on this branch and on a copy of main without the change (commit 904ed5b), both on the stand-in of the lane outline, and read ``synth_cells`` with ``signoff run ... --only size``. The register counts come from the flop instances of ``1_2_yosys.v``, and the cell area from the standard cells of ``1_synth.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main (904ed5b)
     - With the change
   * - synthesized cells (``synth_cells``)
     - 35,161
     - 34,725
   * - standard-cell area
     - 5,373.9 um2
     - 5,264.0 um2
   * - registers
     - 8,029
     - 7,839
   * - arbiter flops with a tied D pin
     - 22 (of 32 ``copy_status_word`` flops)
     - 0 (10 flops left)
   * - result-queue holding flops per slice
     - 54
     - 33

The 35,161 cells are the figure of release 1.1 (top record 31), so the stand-in does not move the count.

Cases
-----

On the change, with the case ``meetings`` of top record 35, the top's draw caught 25 of 30 mutants, below the bar of 85%::

    FAIL  mutants      1 of 2 items passed, 901 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 0 (all): rtl/top/result_queue.sv:187: g_lane[4].u_slice.u_results.window_word[22] stuck at 1 in 'window_word[25:22] == RES_WINDOW_UNARMED', in the logic of g_lane[4].u_slice.u_results.held_unarmed
            note: survivor 99 (control): rtl/top/result_queue.sv:194: g_lane[4].u_slice.u_results.held_load[3] inverted as the condition of 'if (held_load[3]) begin', in the logic of g_lane[4].u_slice.u_results.held_discarded

A mutant sits in one instance, here slice 4, while ``meetings`` held a decoder word only on lanes 2 and 3. Mutant 99 loads ``held_discarded`` in every cycle but the one that holds the word, so a ``CONFIG_DISCARDED`` held after a cycle without a decoder word comes out as ``COMMAND_REJECTED``. Commit 73bd711 gives lanes 0, 1 and 4 to 7 the pattern of lanes 2 and 3 (a ``LINK_RESET`` with one queued command, one beat for another lane, then a discarded ``CONFIG``, and later a rejected ``SHOT``), so every slice holds both types. The case then fails under mutant 99 at ``queue 4 word 3: expected 78010000, seen 58010000``.

Mutant 0 turns a held ``WINDOW_UNARMED`` into ``WINDOW_DROPPED``. The window source is passed over only by a ``DECISION`` or ``ABANDONED`` in the same cycle, and an ``ABANDONED`` needs a running shot, in which no window is seen. So the window must be seen in the cycle of its lane's ``DECISION``, and both words come from the converter side, whose cycles the Interface document fixes only to within a cycle or two (Result link, Words of one lane that meet). We made the meeting with a shot cut short by a rising-edge frame bit on tone 4 of its last vector, followed by a window in the next vector with no command queued. A copy of the RTL under the build folder that prints the cycles showed the spread on 8 lanes. The window comes 13, 8, 4, 0 and -4 cycles after the ``DECISION`` for a cut on tones 1 to 5, and for tone 4 it comes in the ``DECISION``'s own cycle on some vectors and one cycle earlier on the next. The order is therefore free, but the queue is empty and both words enter in either order, so their set is fixed.

The testbench checks each queue in order, with a mask per word. Commit b5e6584 lets the model keep such a pair. Where two words of one queue may swap and both certainly enter, with no lost count on either, both entries get one mask, the bits in which the two words agree. Either order passes, and a word that differs from both in those bits fails. For ``DECISION`` (kind 1) and ``WINDOW_UNARMED`` (kind 4) the mask keeps kind bits 31 and 29, lane, lost count and the common payload bits, and ``WINDOW_DROPPED`` (kind 3) has bit 29 set. A swap that decides which word is lost, or a word that may swap with two others, still stops the generator. Commit 89e7771 adds the cut shot and the unarmed window to ``meetings`` on every lane, on an even vector, where the window is seen in the ``DECISION``'s own cycle on all eight lanes. The case then fails under mutant 0 at ``queue 4 word 7: expected 181300d0 (mask afecc02f), seen 38000000``, and a copy of the RTL with that mutant in every slice fails on all eight lanes. Every other case writes again unchanged, and the model's 42 unit tests pass (the new pair test fails on the model before b5e6584).

Checks
------

Sign-off on commit 89e7771, ``--only lock,design,bench,coverage,mutants -j 4`` at each level::

    xtc_top
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        23 of 23 items passed, 94 s
    PASS  coverage     4 of 4 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 871 s
    SIGNOFF PARTIAL xtc_top (not signed off): 4 passed; not applicable: lock

    xtc_lane
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     4 of 4 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 265 s
    SIGNOFF PARTIAL xtc_lane (not signed off): 4 passed; not applicable: lock

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 31 and lane 21)
     - Change, case of record 35
     - Change, cases of this record
   * - top lines and branches covered
     - 98.6% and 98.0%
     - 98.045% and 97.555%
     - 98.457% and 97.800%
   * - top mutants, all and control
     - 26 of 30, 19 of 20
     - 25 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - lane lines and branches covered
     - 99.1% and 98.9%
     - not run
     - 99.095% and 98.936%
   * - lane mutants, all and control
     - 28 of 30, 18 of 20
     - not run
     - 28 of 30, 18 of 20

The twelve runs of the top's bench simulate in 11.7 s in all (``rtl_simulation_s``), inside the 40 s that sign-off allows. Every survivor of the top's draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 15 (all)
     - ``reset_n`` stuck at 1 for ``valid_read`` in slice 6's accumulator
     - The register takes ``grad_valid`` every cycle and the registers behind it are reset, so after two cycles of the 15-cycle reset the state is the same (lane record 16, where it is number 14).
   * - 18 (all)
     - ``macro_read`` stuck at 1 in slice 6's regfile wrapper
     - The macro reads in idle cycles too, and every register that takes its output does so only in the cycle after its own read (lane record 16).
   * - 20 (all)
     - ``chip_enable`` stuck at 1 in slice 5's trace RAM wrapper
     - As 18, for the trace RAM and the reference reader (lane record 16).
   * - 23 (all)
     - bit 0 of ``row`` inverted while the update sequencer is not issuing
     - The update visits the 36 pairs in another order and still reads and writes each once, and nothing outside can see the order while it runs (lane record 16).
   * - 108 (control)
     - ``push`` inverted in ``push || pop`` in lane 6's MAC queue
     - The queue's third entry fills only after stray frame bits on two adjacent tones inside a shot, whose result the model cannot give (lane record 16, where it is number 107).

The lane's survivors are those of release 1.1: 9, 29, 102 and 109 (lane records 16 and 21). The model's unit tests (``python3 -m unittest discover -s tests/model``, 42 tests), the slice unit bench (``tests/unit/run_top.sh``, ``PASS spine_slice, 278 checks``, with the held window, flush and discard words of commit 62bcd9e) and the four-state simulation (``scripts/signoff/xstate.sh``, ``XSTATE PASS``) pass.

Not run
-------

The lock check had nothing to compare from this worktree. ``tb/xtc_tb.sv`` and both limits files are the same as the locked copies. The rtl and equiv checks, gate-level simulation, the flow past synthesis and the timing checks need the routed top and were not run on this change. The 152 points are therefore the count of release 1.1's rtl check and the change's own reading of it, not a new run. The synthesis figures above are on the lane stand-in, not on the lane's views. The stimulus of top record 22 (a held window and a flush on one slot) is still not a case, because there the order decides which word is lost.
