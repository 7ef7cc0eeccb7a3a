xtc_top/29-hold-margin-10: hold repair margin of 10 ps at the tree stage, the ECO stage repairing the rest
==========================================================================================================

Question
--------

The top's hold repair after the tree runs with ``HOLD_SLACK_MARGIN`` = 25 ps (flow/xtc_top/config.mk), which paid for the estimate against extraction before the ECO stage could route its own repairs cleanly (top record 21, "Hold margin"). Now that the ECO stage repairs hold on its extraction and the flow's route step routes the result (commit 423a2b2), how many cells and how much power does a margin of 10 ps save, and what is left at sign-off?

What was run
------------

A clone of commit a394785 (flow of d1618fa) with a copy of run xtc_top/28's build up to placement, then ``make top-eco TOP_THREADS=4 HOLD_SLACK_MARGIN=10`` (05:41 to 08:33 UTC on 2026-12-25, beside run 28), so that the tree, its repair, routing, the final stage and the ECO stage ran again with only the margin changed. The margin reaches ORFS's ``repair_timing`` on the command line; the ECO stage's own margin (``TOP_ECO_HOLD_MARGIN`` = 8 ps) is unchanged. On the result: ``signoff run signoff/xtc_top.toml --only power,slack,ir -j 4`` (own output folder) and ``scripts/signoff/flat_timing.sh``, which reads sign-off's layout and parasitics, here from that run's output folder linked to where the script looks, with run 28's lane sign-off output for the lane (the lane is identical). No other check ran on this build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 25 ps (run 28)
     - Margin 10 ps (this run)
   * - Hold endpoints and buffers, repair after the tree
     - 9,378 endpoints, 13,978 buffers
     - 1,871 endpoints, 4,071 buffers
   * - Hold buffers at global route
     - 269
     - 239
   * - ECO stage: hold before its repair, extracted, FF
     - -8.3 ps
     - -13.7 ps
   * - ECO stage: clock balance delay cells, leaves
     - 612, 450
     - 1,005, 627
   * - ECO stage: cells added
     - 636
     - 1,202
   * - Placed cells (sign-off's count)
     - 53,961
     - 44,591
   * - Timing repair buffers
     - 17,887
     - 8,124
   * - Cell area without macros, taps and fill
     - 7,003.8 um2
     - 6,325.4 um2
   * - Power at the workload, sign-off (total / clock / combinational)
     - 173.87 / 6.19 / 2.80 mW
     - 173.66 / 6.40 / 2.32 mW
   * - Setup slack at SS, sign-off
     - +77.8 ps
     - +77.5 ps
   * - Hold slack at FF, sign-off
     - +4.2 ps
     - +1.5 ps
   * - VSS drop, sign-off
     - 2.2096% (fails)
     - 2.0707% (passes)
   * - Flat block skew at SS
     - 87.6 ps
     - 97.5 ps
   * - Flat insertion at SS
     - 513.1 ps
     - 524.8 ps

The sign-off lines of this run::

    PASS  slack        36 of 36 items passed, 705 s
    PASS  power        11 of 11 items passed, 781 s
    PASS  ir           2 of 2 items passed, 1182 s
    figures: power_mw=173.66 period_ns=0.9412 setup_slack_ns=0.077482 hold_slack_ns=0.001475

``flat_timing.sh`` on this build ends ``FLAT TIMING PASS``. Its lines for lane 0::

    flat setup func SS: WNS 14.1 ps, TNS 0.0 ps, limit 0 pass
    flat hold func SS: WNS 6.2 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk insertion SS: 524.8 ps at g_lane[0].u_slice.beat_data[7]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block SS: 97.5 ps, limit 100 pass
    flat core_clk skew g_lane[0].u_lane SS: 41.4 ps over 4286 flops, limit 80 pass
    flat capture spread g_lane[0].u_lane SS: 21.0 ps, limit 150 pass
    flat setup func FF: WNS 244.5 ps, TNS 0.0 ps, limit 0 pass
    flat hold func FF: WNS 1.5 ps, TNS 0.0 ps, limit 0 pass
    flat core_clk skew block FF: 74.6 ps, limit 100 pass
    flat core_clk skew g_lane[0].u_lane FF: 34.7 ps over 4286 flops, limit 80 pass
    flat capture spread g_lane[0].u_lane FF: 8.1 ps, limit 150 pass
    flat setup shift SS: WNS 870.8 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift SS: WNS 6.2 ps, TNS 0.0 ps, limit 0 pass
    flat setup shift FF: WNS 905.3 ps, TNS 0.0 ps, limit 0 pass
    flat hold shift FF: WNS 1.5 ps, TNS 0.0 ps, limit 0 pass
    FLAT TIMING PASS

Reading
-------

The 10 ps margin saves 9,370 placed cells (17%) and 678 um2 (9.7% of the top's own cell area), but only 0.2 mW of power, since the hold buffers switch with their data, which is mostly idle at the workload, and the macros make up 158.9 mW. The VSS drop at column 3's regfile falls under the limit, because fewer hold buffers stand on the rail that is fed from one end (top record 28); that is a side effect, and the rail's cause stays. Against that, the tree came out differently after its smaller repair: the top's latest flop is 13.6 ps later, the clock balance needed 393 more delay cells, and flat block skew keeps only 2.5 ps of its 100, while hold at FF keeps 1.5 ps.

Decision
--------

The margin stays at 25 ps on main. A margin of 10 ps is worth taking once the power grid at the macro edges is mended and the block skew has margin of its own; the figures above are one build, and the top's flow does not repeat bit for bit.
