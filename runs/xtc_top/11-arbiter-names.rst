Arbiter copies as a packed array
================================

The ``rtl`` check of runs 09 and 10 failed on 29 bits of ``u_arbiter.copy_lane_word[1]``, and through them on ``u_arbiter.res_data`` and the slices' result entries, while ``equiv`` proved the routed netlist equal to the synthesized one. Signoff 1.6d gave the same result on the build of run 10::

    fail registers: 106 of 8684 registers' next states differ from the RTL: u_arbiter.copy_lane_word[1][0], ...
    note: 108 registers of the final netlist have no partner: scan_lockup_0_0, ...

Cause
-----

The arbiter kept its eight copies of the lane queue heads as an unpacked array that is written whole every cycle. Synthesis took it for a memory, merged the eight writes into two words of 116 bits and named the flops after those words, so the flop named ``copy_lane_word[1][0]`` in the netlist holds lane 4's bit 0, and ``copy_lane_word[0][29]`` lane 1's::

    SDFHx1_ASAP7_75t_L \u_arbiter.copy_lane_word[1][0]$_DFF_P_ ( .D(\result_word[87] ), ...

The check pairs registers by name, so it compared lane 1's copy in the RTL with lane 4's in the netlist. The design was right, and the gate-level bench passed on it.

Fix
---

``copy_lane_word`` is now a packed array (``logic [7:0][28:0]``). This is an RTL change after the freeze, and its reason is this report. Synthesis now keeps 232 flops named ``copy_lane_word[0]`` to ``copy_lane_word[231]``, and ``copy_lane_word[29]`` takes lane 1's bit 0.

.. list-table::
   :header-rows: 1

   * - rtl item
     - Before (run 10 netlist, signoff 1.6d)
     - After (synthesized netlist)
   * - registers
     - fail, 106 of 8684
     - pass
   * - macros
     - fail, the eight rewired lane ``scan_in`` pins
     - pass (no scan stitching yet)

The "after" column comes from ``signoff run --only rtl`` on the synthesized database (``1_synth.odb`` as the final netlist), since no routed top with the change existed yet. 152 of 27,368 compare points, all of them bits of the slices' held result words, rest on 20,000 random cycles there. The design, bench, coverage and mutant checks were run again on the changed RTL. The routed top of the next ``make signoff`` run shows the check on the final netlist.

Still open
----------

The eight lane ``scan_in`` pins that the scan stitch rewires still fail ``macros`` in both checks. Signoff 1.6d still refuses a lane pin under ``[[inserted]] ports`` ("matches no port of the final netlist"), so the pending rows stay as 'tool:' rows.
