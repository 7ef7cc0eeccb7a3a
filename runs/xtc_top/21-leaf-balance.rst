Top tree balanced at its leaves, new scan order and the ECO stage
================================================================

Run 19 left the top's own flops spread from 458.6 to 595.5 ps in flat timing at SS, more than the block's whole skew budget of 100 ps, while the lanes' flops lay between 487.6 and 574.2 ps. The top's flops were also early on the whole (median 501.6 ps against the lanes' 523.5 ps). The column roots were padded until the mean of their flops met the target, so the early and late subtrees below each root stayed where the tree builder left them. The latest flops were slice 0's ``beat_data`` behind the far-sink buffers, and the earliest slice 7's ``upd_data`` behind the update gate.

This run builds the top from synthesis with four changes, of which the first is taken out again after it (see Flat timing), on the lane views of run xtc_lane/13-make-signoff (lane unchanged). It was made with ``make top-handoff LANE_VIEWS_DIR=... TOP_THREADS=4`` in a clone of commit 84b3838, which is main at 04348a8 with the result-queue change of the next section merged in.

* The column roots are padded until 97% of their flops arrive by the target plus 10 ps, and a leaf pass then delays every leaf (a buffer or clock gate that drives only flops) whose flops are more than 10 ps early, with ``BUFx2`` cells at its input, until their mean meets the target. The SRAMs are hung on the tree before the leaf pass. A far-sink buffer is fed from its far driver's input rather than its output.
* Each scan chain enters its lane on the RTL's wire from ``scan_in[k]``, then passes a hand-over latch on the lane's entry clock net into the top's flops and on to ``scan_out[k]``.
* The result queue forms the flush and command type codes at the offer instead of holding them in flops whose inputs are constant.
* A top ECO stage extracts the routed top at both corners, and repairs and routes again only where setup or hold is missed.

Tree stage
----------

At the tree stage, with placement parasitics and clock wires on M5, the cts log reads::

    top clock pins before balancing: 8588 clock pins, 391.3 to 605.4 ps (scan_lockup_3_1/CLK), 5% at 456.1, 95% at 572.8 ps
    leaves: 673, 529 delayed, 72 still more than 10 ps after the target of 580.9 ps, 13 before it
    top clock pins after balancing: 8588 clock pins, 418.8 to 611.6 ps (clkload519/A), 5% at 542.4, 95% at 595.8 ps
    [INFO RSZ-0032] Inserted 13687 hold buffers.

The middle 90% of the top's clock pins close from 116.7 ps to 53.4 ps. The first trial, on run 19's placed top, hung the SRAMs after the leaf pass, on the delayed leaf inputs. Their write inputs then started hold repair at -136.6 ps, because the flops that write them were not delayed with them, and the tree stage took 13,909 hold buffers. With the SRAMs hung first the count is 13,687, still far above run 19's 3,673. We expect most of the increase to come from the top's flops now arriving with the lanes' flops, so that paths from the lanes into the slices lose the hold margin that the early top flops gave them, but the hold endpoints were not sorted by source to show it. The trial's routing was stopped by the kernel (out of memory, 18.6 GB, while two other routes ran), so it has no routed figures.

Routed top
----------

Detailed routing converged to 0 violations. The ECO stage read::

    ECO: worst setup 13.0 ps, worst hold 4.0 ps on the extracted layout
    ECO: nothing to repair, the routed database goes on unchanged

Sign-off ran with ``--only`` and every check except bench, coverage, mutants, gatesim, drc and lvs (``-j 10``)::

    SIGNOFF FAIL xtc_top (not signed off): 17 passed; failed: rtl, structure, clocks, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - This run
   * - setup at SS, hold at FF (ps)
     - +57.2, +0.5
     - +13.0, +4.7
   * - cell area (um2)
     - 7,050.0
     - 7,058.1
   * - cells, buffers and ties aside
     -
     - 33,414
   * - clock slew at TT (ps)
     - 38.9
     - 46.2
   * - IR drop VSS, VDD
     - 2.02%, 1.81%
     - 2.03%, 1.82%
   * - power at the workload (mW)
     - 186.3
     - 186.7
   * - hold buffers, tree stage and global route
     - 3,673 and 751
     - 13,687 and 579

The four failures:

* ``rtl`` fails only because the pending row ``xtc_top:rtl:registers`` now matches nothing. With the type codes formed at the offer, the rtl check passes every register.
* ``structure`` fails on the eight hand-over latches, which the sign-off configuration did not yet allow. Commit after this run adds ``scan_handover_*`` to the latch allowance.
* ``clocks`` fails port skew at SS on one port register, ``g_lane[5].u_slice.upd_data[17]`` at 403.3 ps against a mean of 456.0 ps (52.7 ps against 47.1). It passes at TT and FF. This flop is one that the leaf pass leaves early.
* ``levels`` fails because the lane's sign-off report that was copied into this build predates the result-queue change. It is a fault of the experiment's setup.

``equiv`` and ``rtl`` both pass on the lanes' ``scan_in`` pins, which the new chain order no longer rewires. The two 'tool:' rows in the pending list are removed for that reason.

Flat timing
-----------

``scripts/signoff/flat_timing.sh`` on this build, func mode at SS and FF (the shift-mode sessions had not finished when the record was written)::

    flat setup func SS: WNS -37.2 ps, TNS -54.6 ps, limit 0 FAIL
    flat hold func SS: WNS 22.0 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk insertion SS: 567.7 ps at g_lane[7].u_lane/u_integrator.g_threshold[2].value[9]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block SS: 165.1 ps, limit 100 FAIL
    flat setup func FF: WNS 190.5 ps, TNS 0.0 ps, limit 0 pass
    flat hold func FF: WNS 2.6 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk skew block FF: 114.8 ps, limit 100 FAIL

The setup miss is the path from ``scan_in[3]`` and ``scan_in[7]`` into their lanes' first capture flop, whose bound counted from the mean clock arrival in this build's constraints, which commit d72125b changes. Block skew is worse than run 19's 136.8 ps at SS and 87.7 ps at FF. The latest flop is now a lane flop at 567.7 ps, so the earliest lies at 402.6 ps, where sign-off's port skew check also found ``g_lane[5].u_slice.upd_data[17]`` (403.3 ps). The passes balanced the tree on the placement estimate, and the run 19 comparison below shows that the estimate and extraction differ by 60 to 80 ps on the trunk and by different amounts on branches with different numbers of stages. The flops under the 102 nodes that drive both flops and further buffers were also left where they were. The passes are therefore taken out of the flow again (commit e70122e), and the run 19 tree stands. A balance of the top's tree needs arrivals from extracted parasitics, or an estimate calibrated against them.

Mutants
-------

The result-queue change moves the top's mutant draw. On main with the change merged, ``signoff run --only lock,design,bench,coverage,mutants`` reads::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    note: survivor 1 (all): rtl/top/result_queue.sv:177: g_lane[3].u_slice.u_results.held_flush[20] inverted

The flush source's holding register is never loaded in any case of the bench. A flush word is held only when a decision or window word arrives in the same cycle, and no case that the reference model accepts brings them together. Main therefore keeps the old result queue for now, with its pending row, and the change waits for a test or a recorded argument that settles survivor 1.

Hold margin
-----------

The repair margin of 25 ps pays for the difference between the placement estimate and extraction. On run 19's routed top, with the same database and constraints, the worst hold endpoints at FF read::

    g_lane[3].u_slice.u_trace_ram.u_macro/wd_in[77]   extracted +0.5 ps   estimated +37.2 ps
    g_lane[3].u_slice.u_trace_ram.u_macro/wd_in[94]   extracted +3.3 ps   estimated +37.2 ps
    u_decoder.command_data[7]$_DFF_P_/SI              extracted +8.7 ps   estimated +32.1 ps

On the first path the estimate puts the launching flop's clock 77 ps later than extraction and the SRAM's clock only 63 ps later, because the trunk's extracted stages are faster than the M5 estimate and the launching branch has more of them. This run's ECO stage found hold at +4.0 ps and setup at +13.0 ps after extraction, so it made no change. The repair margin stays at 25 ps until a run shows the ECO stage repairing the difference at a smaller margin.

Not run
-------

Bench, coverage, mutants, gatesim, drc and lvs were not run on this build. The build took its lane from run xtc_lane/13, not from the lane with its own tree (the lane's branch of that work has not been signed off). The func constraints' change for the scan inputs (commit d72125b) came after this clone: this run's slack check passed with the old constraints.
