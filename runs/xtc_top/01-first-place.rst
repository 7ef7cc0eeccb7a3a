First placement of the top
==========================

The top was synthesized with the lanes as black boxes, floorplanned with ``flow/xtc_top/floorplan.tcl`` and placed with ORFS at SS in functional mode. No lane views existed yet, so the lanes are the stand-in that ``flow/xtc_top/lane_placeholder.tcl`` writes (122.1 x 48.9 um, pins as the lane floorplan plans them, a 100 ps launch and 60 ps setup at the pins). Every timing figure below rests on that stand-in and is an estimate.

Synthesis gave 34,188 cells (hierarchical, flattened for the scan swap), of which 24 are macros and 7,049 are flops, all swapped to SDFH by ``scan_flops.tcl``. That is about twice the 16,000 cells that the plan gives the top's own logic. Each slice holds about 4,100 cells.

Cause
-----

The first run placed without slice regions and ran only ``repair_design``. Its worst path was inside a slice's result queue, from ``held_valid[1]`` through the source priority select, the lost-word count and its saturating add to ``lost[0]``::

    g_lane[3].u_slice.u_results.held_valid[1]/QN   fanout 14   slew 303 ps   180.8
    ... 13 levels (OR5, XNOR, MAJ, AO21) ...
    g_lane[3].u_slice.u_results.lost[0]/D                                  1363.7
    slack (VIOLATED)                                                       -470.3

The second run added the slice regions (each slice's cells held to its half column during global placement, released afterwards) and ``repair_timing`` after detailed placement. Routability-driven placement diverged with the regions (GPL-0307), so placement is timing-driven only. The worst path is now the result link itself: the arbiter at the right end reads every slice's queue in the same cycle, and slice 0's queue sits about 480 um away::

    g_lane[0].u_slice.u_results.count[0]/QN                                 64.3
    ... 45 buffers along the spine, arbiter select, res_data mux ...
    u_arbiter.res_data[6]/D                                                3242.2
    slack (VIOLATED)                                                      -2351.4

Both are RTL matters. The queue's lost count should take a cycle of its own, and the arbiter should choose among registered queue heads (one more register stage fits in the shot-end latency budget).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Area (um2)
   * - no regions, repair_design
     - -0.470
     - -61.7
     - 0.018
     - 66,844
   * - slice regions, repair_timing
     - -2.351
     - -1,487
     - 0.025
     - 68,369

The share of SLVT after repair was 4.5% (2,371 of 53,028 standard cells).

Not checked
-----------

The ``scan_en`` net was left unbuffered (a slew of 200 ns at every SE pin), because the functional constraints hold it at 0 and repair skips constant nets. The flow needs its own constraints with ``scan_en`` and ``test_mode`` free. Routing, the clock tree and the power grid's drop were not run.

``signoff run signoff/xtc_top.toml --early build/xtc_top/placed.odb -D lane_views=build/xtc_top/lane_placeholder`` first failed on the scan inputs' functional budget, since a port delay of 0 ns counts as none. With 100 ps outside on the scan ports in both the constraints and the configuration, it passes every check that it runs (lock, placement taps, sdc, constrained, exceptions) and ends SIGNOFF PARTIAL.
