xtc_top/30-grid-halo: the SRAM grids' halo at the macros' top and bottom edges
==============================================================================

Question
--------

Run xtc_top/28-make-signoff missed the static VSS drop limit (2.2096% against 2.2%) on the first cell rail above column 3's regfile, which was fed from its west end alone (top record 28). Does a smaller halo in the SRAM power grids (flow/xtc_top/pdn.tcl) feed that rail and the others like it, and what drop is left?

What was run
------------

1. The floorplan of run 28 before its power grid (``2_3_floorplan_tapcell.odb``), with pdn.tcl's SRAM grid halo set to ``{2 2 2 2}`` (as in run 28), ``{2 1 2 1}`` and ``{2 0.5 2 0.5}`` (left, bottom, right, top, in um), then ``pdngen``. Each M2 supply rail was read from the database: its vias down from the straps (``VIA23``) and the farthest point of the rail from one of them. That reading is now a check of ``scripts/flow/check_floorplan`` at both levels (``VDD rail feeds``, ``VSS rail feeds``, at most 6 um).
2. Run 28's routed top (``eco/results/6_final.odb``) with its power grid torn up (``pdngen -ripup``, ``-reset``) and built again by pdn.tcl of commit 2bd5882 (halo ``{2 1 2 1}``); cells, fill and signal wires unchanged. On that database, in a copy of run 28's build with the lane's sign-off output, ``signoff run signoff/xtc_top.toml --only power,ir -j 2`` (own output folder); beside it the same command on run 28's database unchanged. The signal wires were not routed again round the new straps, so nothing here judges routing or DRC; the release run does.

Results
-------

Rails fed from their ends, floorplan of run 28 (farthest point of a rail from a via):

.. list-table::
   :header-rows: 1

   * - Halo
     - VSS
     - VDD
     - Rails with a point more than 6 um from a via
   * - 2 um all round (run 28)
     - 20.54 um at (54.324, 132.84)
     - 5.34 um
     - 5, all VSS at y 132.84, above the regfiles of slices 0, 3, 4, 5 and 7
   * - 1 um at top and bottom
     - 5.00 um
     - 5.34 um
     - none

With 2 um, pdngen ended the core's M5 straps over column 3's regfile at y 133.357 (VSS) and 133.087 (VDD). The macro's halo ends at y 132.8 and the first row's VSS rail lies at 132.84, but pdngen kept the vias out of it. With 1 um at the top and bottom, the VSS straps at x 519.72, 525.12 and 530.52 reach y 132.817, and the rail at 132.84 gets a via stack at each. With 0.5 um the VDD straps ran on to y 131.433 over the band beside the macro for no gain, so 1 um was taken. The sides keep 2 um: the cell rows stand 5 um off the macros' sides (``MACRO_ROWS_HALO_X``), and no side rail was fed from its end.

Static drop, sign-off's ir check at the workload's power (173.87 mW in both):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28's grid
     - Grid of commit 2bd5882
   * - VSS drop, worst point
     - 2.2096% (15.467 mV) at hold22072 (532.359, 132.84), fails
     - 2.0123% (14.086 mV) at column 3's regfile's VSS pin (524.828, 113.76), passes
   * - VSS on the rail at y 132.84, x 514 to 534
     - 15.467 mV
     - 7.171 mV
   * - VDD drop
     - 1.81%
     - 1.81%

The lines of the run on the new grid::

    PASS  power        11 of 11 items passed
    FAIL  ir           2 of 3 items passed, 676 s
            fail pending/drop/VSS: nothing fails under the pending row xtc_top:ir:drop/VSS: remove the row
    figures: power_mw=173.87

Reading
-------

The rail's drop halves once its straps reach it. The worst VSS point is then the regfiles' own supply pins, at 14.09 mV, the same figure as in run 28 (14.086 mV there too), since the grid over the macros did not change. That leaves 0.19% (1.3 mV) of the 2.2% limit. A first version of the estimate, with the lanes' sign-off output missing from the copied build, counted the lanes at no power (133.73 mW in all) and gave 1.98%; the figures above count the lanes at their own runs' power, as ``make signoff`` does.

Decision
--------

The SRAM grids take a halo of 1 um at the top and bottom (commit 2bd5882), and ``check_floorplan`` holds every rail within 6 um of a via; it fails on run 28's top (VSS 20.54 um) and passes on the new grid. The top is built again from its floorplan in ``make signoff`` on a fresh clone (runs xtc_lane/21 and xtc_top/31).
