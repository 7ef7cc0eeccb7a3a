Top in make signoff from a clean checkout
=========================================

This is the top's part of the ``make signoff`` run on a fresh clone of commit 88b24f3, with an empty build folder and an empty HOME, on 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``). The lane's part, which signed off, is recorded in run xtc_lane/11-make-signoff.

What ran
--------

The run started at 11:49 UTC. The lane's views were ready at 13:38 and its sign-off passed at 13:56. ``make top-final`` then synthesized, floorplanned and placed the top by 14:13 and built its tree by 14:19. Hold repair after the tree inserted 18,913 buffers and global route 525 more, with no overflow, as in run 10::

    [INFO RSZ-0032] Inserted 18913 hold buffers.
    [INFO RSZ-0032] Inserted 525 hold buffers.
    Total cells:                   58682

At 15:13, at the start of the detailed router's second pass, the run's make processes were ended by a signal from outside the run::

    [INFO DRT-0195] Start 1st optimization iteration.
    make[2]: *** [/opt/orfs/flow/Makefile:553: do-5_2_route] Terminated
    make[1]: *** [flow/xtc_top/rules.mk:132: .../build/xtc_top/route.done] Error 143

``make signoff`` went on to the next steps as written, and each failed at once for want of the top's final database. The router process itself was not ended, and went on writing its database. The top's steps after it were then run in the same clone and build folder with the Makefile's own commands, in the Makefile's order (the rest of the route stage, ``make top-final``, ``signoff run signoff/xtc_top.toml``, and the scripts). So the top's part of this run did not run end to end under one make, and the whole of ``make signoff`` must run again undisturbed.

The interrupted run also showed that ``scripts/signoff/xstate.sh`` no longer compiled. Commit 88b24f3 had made the arbiter's lane copies a packed array, and Icarus Verilog refuses a part-select of such an array whose index is a loop variable::

    rtl/top/result_arbiter.sv:57: error: A reference to a net or variable (`k') is not allowed in a constant expression.
    XSTATE FAIL

Commit e3ab39c takes the output words from the copies in a generate loop. The four-state simulation then passes again (0 unknown control outputs in 4,592 cycles), and ``signoff`` lock, design, bench, coverage and mutants pass on the top (the mutants 26 of 30 and 18 of 20, as before). The resumed steps here run the clone's RTL of 88b24f3, on which the flow built the netlist, so its four-state simulation fails as above.

The router's own run was not disturbed. It converged in seven passes and ended at 16:42::

    Number of violations = 16526, 2139, 1757, 61, 14, 14, 0

The rest of the route stage and ``make top-final`` took until 16:51, and ``signoff run signoff/xtc_top.toml -j 10``, with drc, until 17:56. The lane's part was not run again.

Sign-off
--------

::

    SIGNOFF FAIL xtc_top (not signed off): 22 passed; failed: record; open: equiv, rtl, ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

drc passed on 295 of the die's 1,472 windows (no violation outside the rules that stock blocks break), and lvs, routing, levels, gatesim, power and the mutants passed. ``record`` compares with runs/signoff.csv, which holds run 10, and this placement at 8 threads differs from run 10's at 6 in cell area, hold slack and wire length. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - This run
   * - Setup slack at SS / FF (ps)
     - +52.8 / +221.9
     - +52.1 / +214.7
   * - Hold slack at SS / FF (ps)
     - +12.5 / -3.7
     - -26.6 / -22.3, ``scan_in[5]`` to ``g_lane[5].u_slice.u_reader.high_data[18]`` SI
   * - Port skew (ps)
     - 47.6 against 47.1
     - 57.9 against 47.1, the same register
   * - Clock slew at TT (ps)
     - 76.9 on 37 pins
     - 69.3 on 11 pins
   * - Converter input slew at SS (ps)
     - 443
     - 438 on 72 pins
   * - IR drop, VSS
     - 3.91%
     - 2.39% (16.8 mV) at ``clkbuf_leaf_110_core_clk_regs``
   * - rtl, registers
     - 29 bits of ``copy_lane_word[1]``
     - 48 bits 25 to 27 of the slices' result entries
   * - Clock latency, skew (signoff, top registers)
     - 644 ps, 227 ps
     - 641 ps, 246 ps
   * - Placed cells, utilization
     - 56,443
     - 58,682, 67.0%
   * - Power at the workload
     - 187.9 mW
     - 188.1 mW

The hold miss is a scan input entering a slice flop whose clock comes late on the stock tree, and the same register carries the port skew miss. The arbiter's copies now pass rtl, as a packed array. What remains in rtl is the three upper bits of the slices' result entries, which synthesis drops and the proof leaves unmatched, while equiv passes every register against the synthesized netlist. equiv and rtl still refuse the rewired lane ``scan_in`` pins, as the pending list states.

Scripts
-------

The floorplan check passed at both levels (lane 58.0% placed at 2.50:1, channels 9.984 um). The scan shift passed on the lane's chain (4,540 flops) and on all eight top chains (5,477 to 5,647 flops, 11 latches each). The bench gave a shot-end latency of 19 core cycles and 25.5 core cycles per vector on every lane. The SLVT share is 0.6% in the lane and 0.4% at the top. The four-state simulation failed to compile on this RTL, as above, and passes on commit e3ab39c.

Flat timing ran after the sign-off on its netlists and parasitics. ``scripts/signoff/flat_timing.sh`` took 14 minutes for its first session (func at SS), so the other three sessions were run side by side with the same Tcl, each in a folder of its own::

    flat setup func SS: WNS 13.5 ps, TNS 0.0 ps, limit 0 pass
    flat hold func SS: WNS -90.6 ps, TNS -3169.3 ps, limit 0 FAIL
    flat core_clk insertion SS: 786.8 ps at g_lane[1].u_slice.u_accumulator.write_data[25]$_DFF_P_/CLK (42317 flops), limit 600 FAIL
    flat core_clk skew block SS: 254.1 ps, limit 100 FAIL
    flat setup func FF: WNS 198.6 ps, TNS 0.0 ps, limit 0 pass
    flat hold func FF: WNS -54.2 ps, TNS -5833.1 ps, limit 0 FAIL
    flat core_clk insertion FF: 491.9 ps, limit 600 pass
    flat core_clk skew block FF: 152.0 ps, limit 100 FAIL
    flat setup shift SS: WNS 874.6 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift SS: WNS -78.6 ps, TNS -3101.4 ps, limit 0 FAIL
    flat setup shift FF: WNS 907.3 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift FF: WNS -49.7 ps, TNS -5544.2 ps, limit 0 FAIL

The worst hold paths start at ``scan_in[5]``, ``scan_in[1]`` and ``scan_in[2]`` and end on slice and arbiter flops that the stock tree clocks late, and in shift mode at FF from the lanes' ``ref_index`` flops into the slices, as in run 10. Lane skew (78.4 ps at SS), capture spread (at most 114.8 ps) and Gray pointer skew (at most 15.3 ps) pass.

Not done
--------

* ``make signoff`` end to end without interruption.
* The planned top tree of run xtc_top/13-planned-tree, landed after 88b24f3, is not in this build.
