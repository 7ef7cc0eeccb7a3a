Top in make signoff from a clean checkout, commit bd2b8ac
=========================================================

This is the top's part of one ``make signoff`` run on a fresh clone of commit bd2b8ac, with an empty build folder and an empty HOME (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``, started 00:05 UTC on 2026-12-25, ended 03:26, 3 h 21 min). The lane's part is run xtc_lane/19-make-signoff. The ECO stage's clock balance is off at this commit (top record 25), so the stage found setup +41.6 ps and hold +5.4 ps on its extraction and left the routed top unchanged::

    ECO: clock balance off
    ECO: worst setup 41.6 ps, worst hold 5.4 ps on the extracted layout
    ECO: nothing to repair, the routed database goes on unchanged

.. image:: 26-make-signoff.png

Sign-off
--------

Both levels pass within this one run::

    PASS  drc          3 of 3 items passed, 2312 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The other 25 checks pass as well, among them lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, clocks and ir. The mutant survivors at the top are 14, 18, 20, 23 (all modules) and 107 (control), as in run 23.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run 23
   * - Setup slack, func, SS (ps)
     - 0
     - +69.8
     - +67.3
   * - Hold slack, func, SS / FF (ps)
     - 0
     - +35.9 / +5.4
     - +38.5 / +4.2
   * - Clock slew at TT (ps)
     - 60
     - 49.4
     - 49.7
   * - Port skew, core_clk at SS (ps)
     - 47.1
     - 24.1
     - 24.8
   * - IR drop, VSS
     - 2.2%
     - 2.13%
     - 2.13%
   * - Placed cells, cell area
     - 
     - 53,325, 6,955.7 um2
     - 53,325, 6,955.7 um2
   * - Power at the workload
     - 
     - 173.5 mW
     - 173.5 mW
   * - Coverage, lines / branches
     - 90%
     - 98.6% / 98.0%
     - 98.6% / 98.0%
   * - Mutants, all / control
     - 85% / 70%
     - 86.7% / 95.0%
     - 86.7% / 95.0%

The top did not repeat run 23 bit for bit, although its inputs before the ECO stage are the same and both ran at 8 threads. The floorplan databases are identical; from global placement on they differ, and the final DEF lists 80-odd cells differently and routes nets apart. The figures above moved by at most 2.6 ps, and the layout picture is the same to the pixel.

Project scripts
---------------

``check_floorplan`` passes at both levels, and so do ``xstate.sh``, ``bench_figures.sh`` (25.5 cycles a vector and 19 cycles shot-end latency on every lane), ``scan_shift.sh`` (eight chains of 5,476 to 5,646 flops, each through its lane first) and ``slvt_share.tcl`` (0.5%, 288 of 53,325 cells). ``flat_timing.sh`` fails on block skew at SS alone, and ``make signoff`` therefore ends with an error::

    flat core_clk insertion SS: 520.3 ps at g_lane[0].u_slice.beat_data[22]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block SS: 137.2 ps, limit 100 FAIL
    flat core_clk insertion FF: 349.5 ps at g_lane[0].u_slice.beat_data[22]$_DFF_P_/CLK (42317 flops), limit 600 pass
    flat core_clk skew block FF: 89.0 ps, limit 100 pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Setup / hold, func (ps)
     - 0
     - +14.1 / +26.7
     - +237.1 / +5.4
   * - Setup / hold, shift (ps)
     - 0
     - +871.2 / +26.7
     - +905.4 / +5.4
   * - core_clk insertion (ps)
     - 600
     - 520.3
     - 349.5
   * - Block skew (ps)
     - 100
     - 137.2 (missed)
     - 89.0
   * - Skew within each lane (ps)
     - 80
     - 41.4
     - 34.7
   * - Capture spread, worst lane (ps)
     - 150
     - 21.7
     - 
   * - Gray pointer skew, worst (ps)
     - 200
     - 16.5
     - 

The latest flop is again slice 0's ``beat_data[22]`` (520.3 ps). In run 23 the two ends were the 64 ``beat_data`` flops of slice 0 behind far-sink buffers and one ``held_word`` flop on an upper tree buffer; the early end was not traced on this build. The ECO stage's clock balance removed both groups on run 23's top (run 24), but it is off until the stage's routing is mended (run 25).
