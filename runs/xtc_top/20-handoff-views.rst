Hand-off views of the top
=========================

The lane has had its views since its first routed build, but the top had none, so an integrator could only take its databases. ``make top-handoff`` now writes them into ``build/xtc_top/handoff`` from one database, ``TOP_HANDOFF_DB`` in ``flow/xtc_top/rules.mk`` (today ``build/xtc_top/results/6_final.odb``). The GDS, netlist and SPEF come from that database's folder. ``make signoff`` builds the views right after ``top-final``, and ``make top-handoff`` alone builds everything before them from a clean checkout. We checked that chain with ``make -n top-handoff`` in a fresh clone. It starts at the lane's synthesis and ends with the views.

For this run the views were written from the routed top of run xtc_top/19-root-sites (commit 6350bf2, on main as 73e23a3), built on the lane views of run xtc_lane/13-make-signoff. That build was copied into this branch's build folder, and its stage stamps were renewed so that make did not rebuild it. ``make top-handoff LANE_VIEWS_DIR=...`` took 1.5 minutes at 2 threads. No new routed top was made.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``xtc_top.gds``
     - copy of the flow's ``6_final.gds``, with the eight lanes merged
   * - Abstract LEF
     - ``xtc_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, after the M8 straps have been added to the supply pins
   * - Timing models
     - ``xtc_top_SS.lib``, ``xtc_top_TT.lib``, ``xtc_top_FF.lib``
     - ``write_timing_model``, one corner per session, from the functional constraints without a driving cell
   * - Gate netlist
     - ``xtc_top.v``
     - copy of ``6_final.v``
   * - Parasitics
     - ``xtc_top.spef``
     - copy of ``6_final.spef``
   * - Constraints
     - ``xtc_top.func.sdc``, ``xtc_top.shift.sdc``
     - copies of the top's constraints for both modes
   * - Source
     - ``READY``
     - date and the database the views came from

The abstract LEF
----------------

The power grid already makes the M9 straps pins of ``VDD`` and ``VSS``. ``handoff.tcl`` adds the M8 straps to those pins. Then, in its own session only, it removes the straps on M8 and M9 and the V7 and V8 vias before the abstract is written. Without that step the writer blocked all of M8 and M9, which covered the supply pins. It blocked M8 because of the V7 vias' landing pads even after the M8 straps had been removed. Any other shape left on M8 or M9 would still appear as an obstruction there.

Read in OpenROAD after the kit's technology LEF (``read_lef``, then the master's pins and obstructions through odb):

.. code-block:: text

   [INFO ODB-0227] LEF file: .../xtc_top.lef, created 1 library cells
   LEF xtc_top class BLOCK size 631.8 x 228.96 um, 234 pins
   LEF VSS GROUND shapes M8 11 M9 29
   LEF VDD POWER shapes M8 11 M9 29
   LEF signal pin shapes M4 120 M5 112
   LEF obstructions LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7

The VDD straps on M9 are centred at x = 7.48, 29.08, 50.68 um and so on, and every other one carries a column of the supply bumps in the top's sign-off configuration (x = 7.48, 50.68, 93.88 um). The VSS straps carry the VSS rows in the same way. The obstructions cover the whole outline on M1 to M7, and the signal pins on M4 and M5 lie under them at the die's edge, as the lane's pins do in its own LEF.

The timing models
-----------------

Each model is written from the routed database with its SPEF. The functional constraints are read with ``::xtc_timing_view`` set, which drops their ``set_driving_cell`` in the same way as the lane's constraints. The models therefore hold the functional mode only, with ``test_mode`` and ``scan_en`` at 0. ``write_timing_model`` leaves out the constraints' derates: the SS model written with every derate set to 1.0 was identical byte for byte. The 5% on-chip variation and the SRAMs' 10% must therefore be applied by the integrator. Every session's log shows ``Found 565 unannotated drivers``. Of these, 559 are the tree builder's dummy loads (``clkload*``), and 6 are placement buffers whose outputs drive nothing (``place14266``, ``place14267``, ``place14270``, ``place14276``, ``place14279``, ``place14281``).

Each model was read in OpenROAD with ``read_liberty``, and its arcs to and from ``core_clk`` were counted through the cell's ``timing_arc_sets``. The cell was then placed alone in a small wrapper netlist (``core_clk``, ``cmd_valid`` and ``res_valid`` on ports, ideal clock at the wrapper's port), and ``report_clock_latency -include_internal_latency`` and ``report_checks`` were run on it. At each corner the arcs were:

.. code-block:: text

   lib SS core_clk arcs: {Reg Clk to Q} 42 hold 74 setup 75 {min clock tree path} 1 {max clock tree path} 1

The 75 setup arcs are every data input on ``core_clk`` (command link, ``res_ready``, ``scan_in``, ``rst_n``). ``rst_n`` alone has no hold arc, because its hold check is cut. The lines at SS were:

.. code-block:: text

    409.77  559.19 internal clock latency
            149.42 skew
   u_top/cmd_valid (xtc_top)            1188.19    0.00 1188.19 (MET)
   result_valid (output)                 941.20  797.74  143.46 (MET)
   u_top/cmd_valid (xtc_top)             291.95    0.00 -291.95 (VIOLATED)

The wrapper's input and output delays are 0 at its ports, so the last line is the hold that the integrator must give at the top's pin, not a miss of the block. In the top's own constraints the command inputs may change no earlier than the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Figure (ps, rise)
     - SS
     - TT
     - FF
   * - ``core_clk`` insertion, min / max
     - 409.8 / 559.2
     - 323.9 / 438.9
     - 277.1 / 372.6
   * - ``cmd_valid`` setup / hold at the pin
     - -247.0 / 292.0
     - -217.0 / 248.0
     - -196.4 / 225.0
   * - ``core_clk`` to ``res_valid`` (wrapper's load)
     - 797.7
     - 609.6
     - 503.6

With the driving cell kept, the SS model came 6.6 to 8.0 ps later on the insertion (559.2 to 567.1 ps max rise) and the clock-to-output (798.2 to 806.1 ps at the smallest load), and the hold on ``cmd_valid`` 3.7 ps larger. This is the BUFx4 at ``core_clk`` counted into every arc.

Only ``core_clk`` has clock-tree-path arcs. The converter clocks reach nothing but their lane, and their insertion is held in the setup and hold arcs of ``convK_data`` and ``convK_frame``, on both edges. ``VDD`` and ``VSS`` appear in the models as input pins without arcs, as they do in the lane's models.

``report_lib_cell`` stops with signal 11 on these models and on the lane's ``xtc_lane_SS.lib`` alike. It crashes after the last arc, and it runs cleanly on a copy with the two clock-tree-path groups of ``core_clk`` removed, so we read the arcs through the Liberty API instead.

Netlist, parasitics and constraints
-----------------------------------

The netlist, SPEF and both modes' SDC from the hand-off folder were read in ``sta``, with the kit's libraries and the lane's model at the same corner. With the driving cell in place, timing was then compared with the top's sign-off of run 19, which extracts the same layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off files (ps)
     - Hold, hand-off files (ps)
     - Sign-off, run 19 (ps)
   * - func, SS
     - +57.2
     - +20.0
     - +57.2 / +20.2
   * - func, FF
     - +232.7
     - +0.5
     - +232.7 / +0.5
   * - shift, SS
     - +875.6
     - +37.1
     - +875.6 / +20.2
   * - shift, FF
     - +907.5
     - +8.7
     - +907.5 / +0.5

Shift hold is larger in plain ``sta`` because the flops behind a clock gate with SE held at 1 go untimed there (see the flat timing script), so those two figures are not sign-off figures. ASAP7 has one set of extraction rules. The SPEF files that run 19's sign-off extracted for SS, TT and FF differed from ``6_final.spef`` only in the date line, so one SPEF serves every corner. Both SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. An integrator without that file needs it or the port budgets' reference times.

The layout
----------

Read in KLayout (``klayout.db``, from ``$PYTHON_EXE``):

.. code-block:: text

   GDS top cells: ['xtc_top']
   GDS xtc_top bbox 0.000 0.000 631.800 228.960 um, dbu 0.00025
   GDS layers: 45  cells: 178
   GDS xtc_lane instances in top: 8
   GDS fakeram_256x128: 0 shapes
   GDS fakeregfile_128x64: 0 shapes

The outline matches the LEF. The SRAM cells are empty, because the kit ships no layout for them.

What was not done
-----------------

``make signoff`` was not run. ``make top-handoff`` was run only on the copied build, and from a clean checkout only as ``make -n``. The views were read once by hand, with the commands above. No check script was added, because the project keeps no tests of its build scripts. No parent design placed the LEF or routed to it, and DRC and LVS were not run on the GDS, which is the flow's own. Sign-off's ``sdc`` check passed all 30 items on run 19's top with the changed functional constraints. Because that file is an input of the top's synthesis and clock tree stages, an existing top build repeats those stages after this change.
