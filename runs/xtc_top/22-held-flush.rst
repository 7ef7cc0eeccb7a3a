Held flush word of the result queue
===================================

The result queue change of run xtc_top/21-leaf-balance forms the flush and command type codes when a held word is offered, so that synthesis no longer removes held bits with constant inputs and the sign-off's RTL comparison has a partner for every register. With it the top's mutant draw falls to 25 of 30, and the new survivor is an inverted bit of the flush source's holding register. We put the change back on top of main and looked for a stimulus that loads that register and then shows its word on ``res_data``. One exists, but its outcome is not fixed by the Interface document, so the reference model refuses it and no case was added.

Sign-off on commit 6818776 (``--only lock,design,bench,mutants,coverage``, four jobs)::

    PASS  bench        23 of 23 items passed, 93 s
    PASS  coverage     4 of 4 items passed, 108 s
    FAIL  mutants      1 of 2 items passed, 893 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 1 (all): rtl/top/result_queue.sv:177: g_lane[3].u_slice.u_results.held_flush[20] inverted (Yosys's $dff, pin Q, bit 20 of 22)

When the flush word is held
---------------------------

The queue holds a flush word only when the flush source offers one and another source is selected (``held_load`` in ``result_queue``). Only the decision and window sources rank above it, so one of them must offer a word in the cycle of the flush. We went through each way that can happen.

.. list-table::
   :header-rows: 1

   * - Word that could win the cycle
     - Why it can or cannot meet a flush
   * - new ``DECISION`` or ``ABANDONED``
     - ``dec_valid`` is also the slice's shot end, and ``shot_queue`` flushes only with no running shot (``flush_pop`` needs ``!running``), so the first flush comes a cycle later
   * - held decision word
     - the decision source ranks first and is never held
   * - new ``WINDOW_DROPPED``
     - ``flush_pop`` also needs ``!window_drop``
   * - new ``WINDOW_UNARMED``
     - a flush needs ``flushing`` with commands queued, which sets ``upd_arm`` to 0. After the slice takes ``LINK_RESET``, ``flushing`` rises two cycles later, in the same cycle as the deframer's ``link_reset``, and the deframer sees no window while the link is down. Once the link is up again the queue is empty, because a shot's decision leaves the lane about 15 cycles after its last sample while the link needs about 38 cycles to come back (Specification, Resets)
   * - held window word
     - possible: a window word is held when the lane sees a window in the same cycle as it gives a ``DECISION``

The last row needs all of the following. The lane runs a shot with two commands queued behind it (the queue is full). A window mark comes about two samples after the shot's last sample, so that the lane sees it in the cycle of the ``DECISION``, and it is dropped as too soon and takes the first queued command. ``LINK_RESET`` reaches the slice one or two cycles before the ``DECISION``. The reset is then at the slice before the window word is offered, but it has not yet reached the deframer when the window is seen. The flush of the second command meets the held window word in the next cycle and is held in turn.

The held flush word is then the third word that the lane offers its queue in three consecutive cycles (``DECISION``, the window word and the flush word). The queue holds two, and the result arbiter pops a lane queue at most once every five cycles, because the head is copied into a flop, the output register is loaded and the pop leaves from a flop. The flush word can enter only if a pop of an older word lands in exactly its cycle. The window word is then lost, and the flush word carries a lost count of 1. In every other timing the flush word is lost and its bits never reach the port.

Stimulus run by hand
--------------------

We checked this on the RTL with a case folder written by a throwaway script, outside ``tests/cases``, and a copy of the testbench that prints lane 3's slice signals. Lane 3 runs a shot tagged 0x31 with 0x32 and 0x33 queued. Its converter period is 4.010 ns. Its first gap vector carries a window mark on tone 1 (both frame bits). A rejected ``SHOT`` tagged 0x34 and a ``LINK_RESET`` follow back to back at 2026 ns, and the rejected word is the older word whose pop frees the slot. The probe shows the chain cycle by cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lane 3
   * - 2182
     - ``COMMAND_REJECTED`` (0x34) enters the queue
   * - 2183
     - slice takes ``LINK_RESET``
   * - 2184
     - lane gives the ``DECISION`` and sees the window (dropped)
   * - 2185
     - ``DECISION`` enters the queue, the window word is held, ``flushing`` rises
   * - 2186
     - the held window word finds the queue full and is lost, the flush of 0x33 is held
   * - 2187
     - the pop of 0x34 lands, and the held flush word enters

On ``res_data`` lane 3 gives ``560d0000``, ``160c4000`` and ``664cc000`` (``COMMAND_FLUSHED``, tag 0x33, lost 1). With ``held_flush[20]`` inverted by hand in a copy of ``result_queue.sv``, the last word is ``665cc000`` (tag 0x73). The stimulus therefore reaches the mutant, but these expected words were read from the RTL's own run and are not a check from the specification. A window mark one cycle earlier or a reset one cycle later gives other words and loses others.

Why no case was added
---------------------

Two outcomes of this stimulus are left open by the Interface document. Under Link reset, a ``LINK_RESET`` that arrives between a shot's last sample and its ``DECISION`` gives ``DECISION`` or ``ABANDONED``, in a free order. Under Result link, a word that finds its queue full is lost, but when a slot frees after a transfer is not given to the cycle, so which of the three words is lost is the arbiter's timing. The model's margin rule exists for exactly such cases, and the model is right to refuse this one. The stimulus itself is legal. The model cannot write it as it stands either, since the case files put the falling-edge frame bit only on tone 0 of a stream vector. With the nearest stimulus it can write (a window mark at a gap of 0, the reset 10 ns after the last sample), it stops at each of these pairs in turn when each one before is allowed::

    MarginError: window lane 3 vector 93 is too close to link up lane 3
    MarginError: SHOT lane 3 tag 0x34 is 0.0 ns from window lane 3 vector 93
    MarginError: SHOT lane 3 tag 0x34 is 11.2 ns from link up lane 3
    MarginError: LINK_RESET lane 3 is 0.0 ns from window lane 3 vector 93
    MarginError: LINK_RESET lane 3 is 0.0 ns from shot end lane 3
    MarginError: queue 3 may overflow at COMMAND_FLUSHED lane 3 tag 51 cause 0 (LINK_RESET lane 3)

Before commit 6818776 the model did not stop at the ``LINK_RESET`` against the shot's end, which was a model fault. The ``LINK_RESET`` handler cancelled the pending shot end before it was recorded, so a reset 2 to 14 ns after a shot's last sample was accepted with ``ABANDONED``, while the RTL gives ``DECISION`` once the deframer has the last sample. Commit 6818776 keeps the cancelled end as a boundary, and such a case now stops with ``MarginError``. Every case folder writes again unchanged. The new model test fails on the old handler and passes on the new one.

Survivor 1 is therefore visible only through a race that the specification leaves open, and it stays a survivor. The draw needs a better test or this change stays off main.

Result
------

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 21, change merged
     - This run
     - Survivors
   * - top, all modules
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
     - 1, 15, 18, 20, 23
   * - top, control
     - not given
     - 18 of 20 (90%)
     - 99, 108

Survivor 99 is the load enable of ``held_discarded`` in lane 4's result queue, which the change also adds. That register loads only when a ``CONFIG_DISCARDED`` or ``COMMAND_REJECTED`` word meets a higher word in the same cycle, which no case times. We did not study it further. The spine slice's unit bench loads both registers, but the sign-off counts only the top's testbench. Its held flush check drives ``dec_unarmed`` while ``dec_link_up`` is 0, which the lane never does, since a window needs the link up.

Not run
-------

The lane's design and bench checks pass on the same commit (16 of 16 bench items), since the model change writes every case unchanged. The lock check had nothing to compare from this checkout on either level. The rtl and equiv checks, gate-level simulation and the flow were not run on this branch, so the pending row for the RTL comparison stands as it was. Run 21 found both checks passing with the change.
