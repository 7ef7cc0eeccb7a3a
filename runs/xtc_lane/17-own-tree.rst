Lane core clock tree of our own in the flow
===========================================

The stock tree gave the lane 297.5 ps of insertion and 78.4 ps of skew at SS (runs 10 to 14), against a budget of 250 ps and a target of 60 ps. Run 12 showed that a tree of our own meets both, but it failed sign-off on two small items and its script was not kept. This run, on commits 0a14796 and 660f0cd, writes the tree again as ``flow/xtc_lane/clock_tree.tcl``, fixes both items at their cause and builds the lane with it from the placed database of the c93b0fa make signoff build, whose lane is that of HEAD (``make lane-views LANE_THREADS=5``).

The tree has a ``BUFx24`` root, nine ``BUFx24`` trunks grouped by location, the 76 clock gates or four stand-in buffers for the 425 free flops, and 219 leaf buffers of 24 flops each at their flops' centre. A balancing pass weakens buffers level by level, one size at a time with the whole design estimated again after each step (clock wires on M5), until each branch ends no later than the latest flop and clock slew at the sinks stays within 45 ps at SS. The tree builder builds only the converter clock's tree (``-clk_nets converter_clock``).

The two fixes:

* The test clock mux takes the core clock from the ungated leaf nearest to it through six ``BUFx2``, so the first capture flop of the chain is clocked later than the core flops' mean. At the tree stage the path from ``scan_in`` to it reads +125.8 ps at SS, +75.4 ps at TT and +52.5 ps at FF in shift mode (run 12: -2.7 ps at FF).
* The scan enable's 125 placement buffers are replaced by a tree built by location (``flow/xtc_lane/scan_enable.tcl``), 193 ``BUFx4`` leaves of 24 pins under 13 ``BUFx8``. At the tree stage its worst pin slew is 125 ps at SS (run 12: 331 ps against 320).

The first build named each new net like its buffer, and sign-off's parasitics check then failed on 445 nets whose SPEF parasitics sta dropped (the same fault as top record 14). The nets are now named apart (``*_out``), and the figures below come from the rebuilt lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (stock tree)
     - This run
   * - core_clk insertion and skew at SS, extracted (ps)
     - 297.5, 78.4
     - 202.1, 41.4
   * - core_clk insertion and skew at FF, extracted (ps)
     - 186.0, 48.8
     - 129.6, 34.7
   * - setup at SS, hold at FF, flow report (ps)
     - +13.0, +6.3 (sign-off)
     - +14.1, +5.8
   * - hold buffers after the tree
     - 837
     - 685, and 36 at global route
   * - cells, utilization
     - 36,647, 62.5%
     - 35,842, 59.3%

Detailed routing converged in six passes (8,507 violations to 0). Sign-off of the lane (``signoff run signoff/xtc_lane.toml -j 8``) reads::

    SIGNOFF FAIL xtc_lane (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    fail cell_area_um2: 5199.6, recorded as 5479.6 (within 110)
    fail power_mw: 5.0174, recorded as 6.6007 (within 0.132)
    fail wire_length_um: 1.6742e+05, recorded as 1.7172e+05 (within 3.43e+03)

Every check passes but ``record``, which compares the figures with those of run 14 in runs/signoff.csv: the new tree saves 5% of cell area and 24% of power. The csv was not rewritten from this build, since the lane has not yet been through ``make signoff`` with it. The run had no lock to compare (it ran in a checkout without one).

The lane's views from this build were not used by a top run, and the flat timing of a top with this lane was not run.
