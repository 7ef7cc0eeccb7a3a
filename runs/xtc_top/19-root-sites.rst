Top with the column roots held on their sites and the far flops rebuffered
=========================================================================

Run xtc_top/18-lane-entry left two sign-off items open on the top's clock tree: clock slew (90.9 ps on 10 pins of the slices' gated beat clocks) and the VSS drop (2.86% at column 3's register root, in a short row above lane 3's regfile). Reading that build showed that the tree builder moves the driver of each net it builds, here the column roots, to the middle of the net's sinks. This run adds two steps to ``cts_repair.tcl`` (commits e12ef0b and 6350bf2, on main as 000f619 and 73e23a3) and otherwise repeats run 18: ``make top-final`` on the lane views of run xtc_lane/13-make-signoff, from the clock tree on at 8 threads (synthesis, floorplan and placement at 6 threads, with run 18's files).

* The register and clock gate roots go back to the sites that ``cts_prepare.tcl`` gave them, which the floorplan keeps free. All nine had moved, by 2 to 82 um.
* A flop more than 40 um from the tree buffer that drives it moves to the nearest buffer of the same tree that drives flops, within 20 um (26 flops of the slices' beat clocks in this build). The rest get a BUFx4 at the middle of each group of them within 25 um (10 buffers for 66 flops).

The first attempt stopped in the clock tree step (EST-0104): ``insert_buffer`` needs parasitics estimated again after the moved flops. Commit 6350bf2 adds that.

Detailed routing took seven passes (13,372, 1,432, 973, 11, 4, 4 and 0 violations, 49 minutes).

.. image:: 19-root-sites.png

Sign-off
--------

This run was judged by ``signoff run --only`` with size, placement, structure, crossings, grid, parasitics, electrical, slack, corners, power, macros, exceptions, clocks, constrained, sdc, lvs, routing and ir. drc, equiv, rtl, gatesim, bench, coverage and mutants were not run on it: the synthesized netlist is that of runs 17 and 18, and only the clock tree and what follows changed.

Every check run passes on its items. clocks and ir are reported as failed only because their pending rows now match nothing, and those rows are removed. A second ``--only`` run with ``--record`` (placement, routing, power, slack, size, clocks and ir) renewed the cell area, wire length, power and slack of runs/signoff.csv; there every check passed, clocks and ir included, with the two rows removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run 18
   * - Setup slack, func, SS (ps)
     - 0
     - +57.2
     - +74.9
   * - Hold slack, SS / FF (ps)
     - 0
     - +20.2 / +0.5
     - +21.3 / +0.9
   * - Clock slew at TT (ps)
     - 60
     - 38.9
     - 90.9 on 10 pins (missed)
   * - Port skew at SS (ps)
     - 47.1
     - 26.5
     - 29.9
   * - IR drop, VSS / VDD
     - 2.2%
     - 2.02% / 1.81%
     - 2.86% (missed) / 1.81%
   * - Placed cells, cell area (um2)
     - 
     - 54,624, 7,050.0
     - 55,285, 7,097.9
   * - Power at the workload (mW)
     - 
     - 186.3
     - 186.3

The VSS drop now peaks at lane 3's regfile (524.8, 113.8 um), 14.1 mV.

Flat timing
-----------

``flat_timing.sh`` (the top's SPEF read first) on this build's sign-off netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
     - Run 18 (SS / FF)
   * - Setup, func (ps)
     - 0
     - +13.5
     - +208.4
     - +13.5 / +201.6
   * - Hold, func (ps)
     - 0
     - +27.0
     - +0.5
     - +27.0 / +0.9
   * - core_clk insertion (ps)
     - 600
     - 595.5
     - 395.4
     - 580.1 / 399.3
   * - Block skew (ps)
     - 100
     - 136.8 (missed)
     - 87.7
     - 116.5 / 87.2
   * - Skew within each lane (ps)
     - 80
     - 78.4
     - 
     - 78.4
   * - Capture spread, worst lane (ps)
     - 150
     - 22.9
     - 
     - 22.9
   * - Gray pointer skew, worst (ps)
     - 200
     - 15.3
     - 
     - 15.3

In shift mode setup is +875.6 ps at SS and +907.5 ps at FF, hold +28.8 ps at SS and +0.5 ps at FF. ``flat_timing.sh`` fails on block skew alone.

The latest flop is now ``g_lane[0].u_slice.beat_data[20]``, one of the flops behind a new far-sink buffer: that buffer adds its delay to the end of a long wire, so those flops come 15 ps later than the latest flop of run 18, and block skew at SS grows from 116.5 to 136.8 ps.

What this run decided
---------------------

Both steps are kept: the top's sign-off now passes clocks and ir, and with them every check that it ran; only rtl and the two 'tool:' rows stay open from run 17. The price is flat block skew at SS, 20 ps worse, and insertion 4.5 ps inside its budget. The far-sink buffers should stand halfway along the long wire, or the flops move to a nearer tree, so that they no longer come last.
