xtc_top/41-eco-delay-cells: the ECO stage mends the endpoints that its repair leaves below the margin
=====================================================================================================

Question
--------

In the release run of 1.2 (top record 40) the ECO stage's own check after routing read hold at FF as +0.4 ps, on ``cmd_data[40]`` into the decoder's ``beat_data[40]``, and the stage stops the build below 0. Its repair had stopped with RSZ-0064 and inserted nothing on that endpoint, though the path had 188 ps of setup. Sign-off reads the same path at +11.6 ps at SS and the ports at +12.1 ps at FF, so the release is not touched, but the flow came within 0.4 ps of stopping itself. Why does the repair leave it, and can the stage mend such endpoints itself?

What was run
------------

1. On the release build's routed top after the ECO stage (``eco/results/6_1_fill.odb`` with the stage's extraction), in OpenROAD sessions of their own: ``repair_timing -hold`` with ``set_debug_level RSZ repair_hold 3`` and 30 ps of hold uncertainty on that flop; then one delay cell of each of HB1xp67, HB2xp67, HB3xp67 and HB4xp67 put in front of the pin with ``insert_buffer -load_pins``, with 18 ps of hold uncertainty on the flop.
2. Commit 32b63c6 (branch ``eco-delay``): after its repair, the stage lists the endpoints still below its margin and puts up to ``TOP_ECO_DELAY_CELLS_MAX`` (2) cells of ``TOP_ECO_DELAY_CELL`` (HB4xp67) in front of each pin, one at a time, while the pin keeps more than ``TOP_ECO_DELAY_SETUP_KEEP`` (100 ps) of setup. ``cell_classes.tcl`` counts these cells (``eco_hold_*``) as hold cells.
3. A copy of the release build with that commit's flow, so that only the ECO stage ran again: ``make top-eco TOP_THREADS=6`` from 09:20 to 10:17 UTC on 2026-12-26. Then ``signoff run signoff/xtc_top.toml --only placement,slack -j 4`` in an output folder of its own, and ``cell_classes.tcl``. No other check ran on this build.

Results
-------

The resizer considers the endpoint's two drivers, the port and the input buffer, and inserts nothing at either::

    [DEBUG RSZ-repair_hold] repair end u_decoder.beat_data[40]$_DFF_P_/D hold_slack=-21.552 setup_slack=216.349
    [DEBUG RSZ-repair_hold]  cmd_data[40] hold_slack=-9.882/-21.552 setup_slack=216.349/240.018 fanouts=1
    [DEBUG RSZ-repair_hold]  input8394/Y hold_slack=-9.882/-21.552 setup_slack=216.349/240.018 fanouts=1
    [DEBUG RSZ-repair_hold] inserted 0

Why it inserts nothing was not found: the debug output gives no reason. A public copy of the resizer's hold repair (not necessarily the installed version) backs a buffer out when the driver's slew rises or the design's worst setup falls below the setup margin; neither was checked here. One delay cell in front of the pin, from a hold slack of -9.55 ps with the 18 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - Cell
     - Hold after (ps)
     - Setup after, SS (ps)
   * - HB1xp67
     - -17.3
     - 219.9
   * - HB2xp67
     - -7.2
     - 199.6
   * - HB3xp67
     - +2.1
     - 181.0
   * - HB4xp67
     - +11.1
     - 163.1

HB1xp67 reads worse than no cell: the pin leaves the net that was extracted, and the new net, like every net that a new cell makes, has no parasitics until routing, so the wire delay to the flop drops out of the estimate. The estimate is therefore pessimistic for hold and optimistic for setup at such a cell. HB4xp67, the cell that the repair itself uses, gives 20.6 ps of hold for 53 ps of setup.

The stage with the change::

    [INFO RSZ-0032] Inserted 366 hold buffers.
    ECO: 1 delay cells before u_decoder.beat_data[40]$_DFF_P_/D, hold 13.6 ps, setup 171.6 ps
    ECO: 1 delay cells by hand before 1 endpoints that the repair left below the margin
    ECO: 564 cells added, 304 moved, 1457 nets to route
    ECO: worst setup 65.7 ps, worst hold 8.7 ps after routing

Before routing, with the extra uncertainties taken off, the stage read hold at +18.8 ps at SS and +12.0 ps at FF (+2.3 and +3.9 ps in the release run), and after routing +15.6 and +8.7 ps (+0.4 ps at FF in the release run). Sign-off::

    PASS  slack        36 of 36 items passed, 354 s
    PASS  placement    4 of 4 items passed, 358 s
    figures: cell_area_um2=5833.7 setup_slack_ns=0.058091 hold_slack_ns=0.008737

The top places 39,266 cells (one more than the release), of them 1,591 hold cells. The other sign-off figures were not taken on this build.

``cell_classes.tcl`` of the release commit stops on this build (``CELL CLASSES FAIL``, one cell ``eco_hold_116253`` whose name no class knows), as it must; the script of commit 32b63c6 counts it as a hold cell. ``insert_buffer`` appends its own number to the name given.

Decision
--------

The change goes to main after release 1.2, whose run it is not part of. It mends the flow's own check, not a figure of the release: sign-off gives the same setup and hold within 0.2 ps.
