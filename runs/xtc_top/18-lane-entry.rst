Top with an entry buffer at each lane clock pin
===============================================

Run xtc_top/17-make-signoff showed that the top drove each lane's ``core_clk`` pin from the column tap through 90 um of wire (2.3 kohm, 93 ps of slew at the pin at FF), and that flat timing, once it joins the top's and the lanes' parasitics, misses insertion (610.1 ps at SS), block skew (148.7 ps) and hold at FF (-10.0 ps). This run changes the top's clock (commit 4b69983, on main) and otherwise repeats run 16: ``make top-final`` at 6 threads on the lane views of the c93b0fa ``make signoff`` build (run xtc_lane/13-make-signoff, identical to run xtc_lane/14), then the whole ``signoff run`` and the corrected ``flat_timing.sh`` (commit 092c001). It is not a ``make signoff`` run.

* ``cts_prepare.tcl``: the tap's buffer for each lane now drives an entry buffer (``clock_entry_K_buffer``, BUFx16f SLVT) 2.5 um from the lane's edge beside its ``core_clk`` pin, and the entry buffer drives the pin.
* ``floorplan.tcl`` keeps soft placement blockages over the four column taps (8 x 8 um) and the eight entry sites, from ``clock_sites.tcl``, which ``cts_prepare.tcl`` checks against its own tap positions.
* ``cts_repair.tcl`` moves a flop that the tree builder hung on a buffer more than 40 um away to the nearest leaf of the same root within 20 um. It found none to move in this build.

Detailed routing took seven passes (13,671, 1,465, 907, 18, 3, 3 and 0 violations, 58 minutes at 6 threads beside the ``make signoff`` run).

.. image:: 18-lane-entry.png

Sign-off
--------

::

    SIGNOFF FAIL xtc_top (not signed off): 24 passed; failed: record; open: equiv, rtl, ir, clocks;
    not applicable: lock, frozen, antenna, rebuilt, faults

``record`` fails because the figures moved from those of runs/signoff.csv: setup slack and clock slew improved, and hold slack at FF is 0.9 ps against 4.3. drc, lvs, gatesim, structure, crossings, power, slack, electrical and the rest pass as in run 17. The open items are those of run 17 with new figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Run 17
   * - Setup slack, func, SS (ps)
     - 0
     - +74.9
     - +59.4
   * - Hold slack, SS / FF (ps)
     - 0
     - +21.3 / +0.9
     - +22.4 / +4.3
   * - Placed cells, cell area (um2)
     - 
     - 55,285, 7,097.9
     - 55,318, 7,097.0
   * - Clock slew at TT (ps)
     - 60
     - 90.9 on 10 pins (missed)
     - 114.2 on 12 pins (missed)
   * - Port skew (ps)
     - 47.1
     - 29.9
     - 37.4
   * - IR drop, VSS
     - 2.2%
     - 2.86% (missed)
     - 2.94% (missed)
   * - Power at the workload (mW)
     - 
     - 186.3
     - 186.2

The clock slew now misses on slice 7's gated beat clock (``g_lane[7].u_slice.beat_address[1]``), whose third-level buffers drive flops more than 40 um away with no other buffer of that tree near them (66 flops of slices 0, 3 and 7 in ten groups, counted on this build's tree by the far-sink pass of run 19 in a dry run), the same group as in run xtc_top/15. The VSS drop still peaks at ``clock_registers_3_buffer``, now at (533.2, 132.8 um): the soft blockage kept the tap free, but the tree builder moves the driver of each net that it builds to the middle of the net's sinks, and column 3's register root, its delay buffers and the tree's first buffer were legalized into the short row above the lane 3 regfile, between it and the trace RAMs, as before.

Flat timing
-----------

``flat_timing.sh`` of commit 092c001 (the top's SPEF read first) on this build's sign-off netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
     - Run 17, same script (SS / FF)
   * - Setup, func (ps)
     - 0
     - +13.5
     - +201.6
     - +8.1 / +190.1
   * - Hold, func (ps)
     - 0
     - +27.0
     - +0.9
     - +27.0 / -10.0
   * - Setup and hold, shift (ps)
     - 0
     - +875.3 and +28.8
     - +907.4 and +0.9
     - 
   * - core_clk insertion (ps)
     - 600
     - 580.1
     - 399.3
     - 610.1 / 426.4
   * - Block skew (ps)
     - 100
     - 116.5 (missed)
     - 87.2
     - 148.7 / 120.2
   * - Skew within each lane (ps)
     - 80
     - 78.4
     - 
     - 
   * - Capture spread, worst lane (ps)
     - 150
     - 22.9
     - 
     - 
   * - Gray pointer skew, worst (ps)
     - 200
     - 15.3
     - 
     - 

What this run decided
---------------------

The entry buffers are kept: the corrected flat timing now passes insertion and hold at both corners, block skew drops from 148.7 to 116.5 ps at SS, and the sign-off's setup, port skew and clock slew improve at the same cell count and power. Block skew still misses, mostly from the lane's own spread (78.4 ps). The IR hotspot needs the column roots held on their sites after the tree builder, and the clock slew a fix for far flops under the clock gates' trees (run xtc_top/19).
