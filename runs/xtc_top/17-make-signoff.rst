Top in make signoff from a clean checkout, commit 3a8e31a
=========================================================

This is the top's part of the ``make signoff`` run whose lane part is run xtc_lane/14-make-signoff: a fresh clone of commit 3a8e31a, an empty build folder and an empty HOME, 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``). The run started at 02:01 UTC on 2026-12-24 and ran under one ``make`` without a break. ``make top-final`` took 69 minutes (detailed routing 46 minutes, 7 passes: 13,260, 1,464, 888, 22, 2, 2 and 0 violations, 18.3 GB) and the top's ``signoff run`` 49 minutes (drc 2,892 s of them). The scripts ended the run at 05:42 UTC, 3 hours 41 minutes after it began, with exit status 2, since the top's sign-off is open and flat timing failed. A second top flow and its sign-off (runs 18 and 19) shared the machine during most of the run.

The design is that of run xtc_top/16-hold-fanout, now built with its own lane from the same ``make``. This is the first ``make signoff`` in which every check of both levels measured its figure.

.. image:: 17-make-signoff.png

Sign-off
--------

::

    SIGNOFF OPEN xtc_top (not signed off): 25 passed; open: equiv, rtl, ir, clocks;
    not applicable: lock, frozen, antenna, rebuilt, faults

Every open item matches its row in ``signoff/pending``, and ``record`` passed on all 17 figures of runs/signoff.csv.

* clocks: clock slew 114.2 ps at TT against 60 on 12 pins, the worst on ``u_arbiter.copy_lane_word[155]``, which the tree builder hung straight on a third-level buffer 133 um away.
* ir: VSS drop 2.94% (20.6 mV) against 2.2% at ``clock_registers_3_buffer`` (533.4, 132.8 um).
* rtl: 48 result entry bits (``g_lane[k].u_slice.u_results.entry[j][25..27]``), whose partners in the RTL are the 32 held_word bits that synthesis made constants; and the eight lane scan inputs (a 'tool:' row).
* equiv: the eight lane scan inputs (a 'tool:' row).

Passed: size, placement, structure, design, parasitics, electrical, corners, slack (36 of 36), crossings, grid, bench (23 of 23), constrained, exceptions, sdc, coverage, macros, power, routing, lvs, gatesim (24 of 24), mutants, drc, levels, goals and record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run 16 (lane views of run xtc_lane/13)
   * - Setup slack, func, SS (ps)
     - 0
     - +59.4
     - +55.2
   * - Hold slack, SS / FF (ps)
     - 0
     - +22.4 / +4.3
     - +22.7 / +6.4
   * - Placed cells, cell area (um2)
     - 
     - 55,318, 7,097.0
     - 55,318, 7,097.0
   * - Clock slew at TT (ps)
     - 60
     - 114.2 on 12 pins (missed)
     - 116.4 on 10 pins (missed)
   * - Port skew (ps)
     - 47.1
     - 37.4
     - 37.6
   * - IR drop, VSS
     - 2.2%
     - 2.94% (missed)
     - 2.94% (missed)
   * - Power at the workload (mW)
     - 
     - 186.2
     - 186.2

Scripts
-------

``make signoff`` ran the project's scripts on this build after the sign-off:

* ``xstate.sh``: no control output unknown in 4,592 cycles after reset. PASS.
* ``bench_figures.sh``: shot-end latency 19 core cycles and vector throughput 25.5 core cycles on every lane. PASS.
* ``scan_shift.sh``: the lane's chain (4,540 flops, 1 latch) and the top's eight chains (5,475 to 5,686 flops, 11 latches each) shift through. PASS.
* ``check_floorplan``: passes on both levels: the lane at 58.0% placed utilization and 2.50:1 (149.904 x 59.94 um), the top with channels of 9.984 um, a die of 631.8 x 228.96 um and no cell within 2 um of a macro.
* ``slvt_share.tcl``: 0.6% of the lane's cells (226 of 36,647) and 0.5% of the top's (281 of 55,318). PASS.
* ``flat_timing.sh``: see below.

Flat timing
-----------

The ``flat_timing.sh`` of this commit read the lanes' SPEF before the top's. With the sign-off's parasitics of this build it gave the figures of run 16 again: insertion 569.5 ps at SS, block skew 116.7 ps, hold -13.3 ps at FF from the lanes' gradient flops into the regfiles.

Reading those paths showed that sta had dropped the top's wire to each lane pin in that order. The top's net from ``clock_lane_7_buffer`` to lane 7's ``core_clk`` pin has 2.3 kohm and 11.3 fF, and the lane's own SPEF starts at the pin. With the lanes read first, sta kept only the top's capacitance and gave the lane's first clock buffer no wire delay and the driver's slew (9.6 ps). With the top read first it joins both parts: 51.1 ps from that driver through the lane's first buffer at FF, against 14.3, so that the lanes' flops are clocked 37.6 ps later. Commit 092c001 reads the top's SPEF first. The same build then gives, with that script (run by hand on the build's sign-off outputs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Setup, func (ps)
     - 0
     - +8.1
     - +190.1
   * - Hold, func (ps)
     - 0
     - +27.0
     - -10.0, TNS -152.2 (missed)
   * - Setup and hold, shift (ps)
     - 0
     - +884.6 and +28.8
     - +911.3 and +6.6
   * - core_clk insertion (ps)
     - 600
     - 610.1 (missed)
     - 426.4
   * - Block skew (ps)
     - 100
     - 148.7 (missed)
     - 120.2 (missed)
   * - Skew within each lane (ps)
     - 80
     - 78.4
     - 
   * - Capture spread, worst lane (ps)
     - 150
     - 22.8
     - 
   * - Gray pointer skew, worst (ps)
     - 200
     - 15.3
     - 

The hold miss at FF has moved to the other direction: the slices' update registers into the lanes' control registers (``g_lane[3].u_slice.upd_op[1]`` into ``g_lane[3].u_lane/u_control.update_op[1]``), whose lane clock is now 114 ps later than the slice's. The lanes' gradient flops into the regfiles pass.

What this run decided
---------------------

``make signoff`` runs end to end from a clean checkout and every check of both levels measures its figure. The misses of this build are the four open sign-off items above and, with the corrected flat timing, insertion, block skew and hold between the levels. The lane's clock arrives late because the top drives each lane pin through 90 um of wire from the column tap, with 93 ps of slew at the pin at FF, which the lane's Liberty model turns into a later clock inside the lane. Run xtc_top/18-lane-entry buffers each lane pin where it stands.
