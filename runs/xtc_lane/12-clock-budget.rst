Lane core clock tree of our own
===============================

The lane's ``core_clk`` tree missed its budget in the clean build (run xtc_lane/10-clean-build): 297.5 ps of insertion against 250 ps, and 78.4 ps of skew against the 60 ps target. This run replaced the tree builder's core tree with one built by the flow, on the placed database of a clean build of commit 88b24f3, which reproduced run 10 exactly (297.5 ps and 78.4 ps routed). The new tree meets the budget after routing. Sign-off fails on one shift-mode path and on clock slew at 17 flops, so the flow is unchanged and the tree stays out of it until both are fixed.

Why the stock tree was slow
---------------------------

The tree builder characterizes only ``BUFx24`` and treats the 76 clock gates as one set of sinks and the 425 free flops as another. On the clean build's tree, read at SS with placement parasitics:

* The gates were reached through three levels of ``BUFx24``, 143 ps at the earliest gate.
* Behind every gate it built a root buffer and leaves again, even for 24 or 32 flops, so a gate's flops came 60 to 130 ps after its clock pin.
* It then padded the shallow branches to the deepest gated branch. The free flops got four delay buffers at the pin (110 ps) and small gates got further ones. The padding overshot, and the gradient unit's ``g0_clock`` flops were latest at 322.6 ps::

    clock net "core_clk" for macros has 77 sinks
    clock net "core_clk_regs" for registers has 425 sinks
    core_clk flops 4286, late arrival 232.6 ps at u_mac.output_vector[4]$_DFFE_PP_/CLK
      to 322.6 ps at u_gradient.g0_sample_q[11]$_DFF_P_/CLK

Rebuilding that tree with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``) in place of the platform's 51 ohm/um gave 308.6 ps and 76.9 ps, no better, because the structure stays the same.

The tree
--------

Every flop now sees the same stages from the pin, which a Tcl step builds before the tree builder runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Sinks
   * - root
     - one ``BUFx24``
     - the trunks
   * - trunk
     - nine ``BUFx24``, ten sinks each, grouped by location
     - clock gates, the test clock mux, and the stand-in buffers
   * - gate
     - the 76 clock gates, or four ``BUFx6f`` standing in for a gate over the free flops
     - leaves
   * - leaf
     - ``BUFx16f``, one for every 24 flops, grouped by location
     - flops

Groups are formed by cutting the sinks across their longer extent into parts of equal count, and each buffer is placed at the centre of its sinks. The trunks with light loads and their leaves then came out early. A balancing pass resizes trunk, stand-in and leaf buffers, level by level, so that each branch ends within 20 ps of the latest, and never after it, with clock slew at its sinks within 60 ps at SS. The tree builder builds only the converter clock's tree behind the test clock mux. After balancing, three trunks keep ``BUFx24`` and six are ``BUFx5`` to ``BUFx10``, and 128 of the 217 leaves are ``BUFx3`` to ``BUFx6f``.

Results
-------

The lane was built from the placed database with ``make lane-views LANE_THREADS=3`` and signed off with ``signoff run signoff/xtc_lane.toml -j 3``. Detailed routing converged in six passes::

    Number of violations = 8987, 1210, 643, 8, 2, 0
    Total wire length = 167329 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (clean build of 88b24f3)
     - This run
   * - core_clk insertion at SS, extracted (ps)
     - 297.5
     - 211.0
   * - core_clk skew at SS, extracted (ps)
     - 78.4
     - 40.7
   * - core_clk insertion and skew at FF, extracted (ps)
     - 186.0, 48.8
     - 131.1, 35.6
   * - At the tree stage, platform clock wires (ps)
     - 322.6, 90.0
     - 245.1, 64.2
   * - At the tree stage, clock wires on M5 (ps)
     - 306.6, 78.2
     - 217.7, 37.4
   * - Hold buffers after the tree
     - 837
     - 385
   * - Cells routed, utilization
     - 36,644, 62.5%
     - 35,465, 59.1%
   * - Setup slack at SS, sign-off (ps)
     - +13.0
     - +12.4 func, -62.9 shift
   * - Hold slack at FF, sign-off (ps)
     - +6.3
     - +2.7
   * - Power at the workload, sign-off (mW)
     - 6.60
     - 5.09

The insertion and skew figures come from the flow's report (the latest and earliest late arrival at the 4,286 core flops, with 5% derating), and at the tree stage the M5 estimate lay within 10 ps of the routed figure in both runs.

What failed
-----------

Sign-off ended::

    SIGNOFF FAIL xtc_lane (not signed off): 23 passed; failed: slack, clocks, record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The 23 include hold at every corner, drc, lvs, ir, equiv, gatesim and mutants. ``record`` compares the figures with those recorded for run 10, and cell area, power, setup slack and wire length have moved, as expected of a new layout. The slack check fails one path in shift mode, at every corner::

    fail setup/shift/SS: -0.062852 ns (at least 0), scan_in to u_capture.sample_q[9]$_DFF_N_/SI

The chain starts on a falling-edge capture flop, and ``scan_in`` has half a scan cycle from the mean clock arrival, so the capture flop must be clocked at least the input path (49 ps) plus setup and uncertainty after the mean arrival of the core flops. In run 10 the tree builder had put eleven delay buffers ahead of the test clock mux, which clocked the converter side about 380 ps late while the chain shifts. The new tree hangs the mux on a trunk, which clocks the capture flop at 235.7 ps, against 192.4 ps at the register that stands for the mean arrival. The mux's core clock must come from later in the tree, behind a chain of buffers of its own, which does not touch functional mode (the mux selects ``conv_fclk`` there).

The clocks check fails the clock-pin slew limit at TT on 17 flops behind two leaves of the MAC's sample gates (``g_sample[1]`` and ``g_sample[3]``, 24 flops on one ``BUFx5`` each)::

    fail slew/func/TT: 64.039 ps (at most 60), u_mac.g_sample[1].sample[16]$_DFF_P_/CLK; 17 of 4541 pins over

The balancing pass held slew to 60 ps at SS on the placement estimate, but the routed leaf nets load their buffers more than the estimate does. The worst clock-pin slew of run 10 was 26.5 ps at TT.

Both fixes were tried at the tree stage, on the placed lane in a session without the repair that follows: eight ``BUFx2`` from the root ahead of the mux, and a slew limit of 45 ps in the balancing pass. The ``scan_in`` path then reads +52.5 ps at SS in shift mode, where the routed tree above read -71.6 ps at the same stage, and ``core_clk`` reads 214.9 ps of insertion and 37.1 ps of skew with clock wires on M5. Neither fix has been routed or signed off, and until they are, the lane keeps the stock tree and its miss in the pending list.

Second run with both fixes
--------------------------

The tip of that work, with eight ``BUFx2`` from the root ahead of the test clock mux and leaf slew held to 45 ps, was then built on the same placed lane with ``make lane-views LANE_THREADS=4`` and signed off with ``-j 3``. Detailed routing converged in seven passes (8,885, 1,210, 807, 21, 2, 2 and 0 violations), and hold repair after the tree inserted 400 buffers. The flow's report on the extracted lane reads::

    corner SS: worst slack max 4.8, worst slack min 27.5, core_clk insertion 203.2 ps, skew 37.1 ps
    corner FF: worst slack max 279.5, worst slack min 8.5, core_clk insertion 130.8 ps, skew 32.6 ps
    cells 35489, utilization_pct 59.0

The tree meets the lane's budget with margin, and the clock slew and the scan path at SS and TT now pass. Sign-off still failed two checks::

    fail setup/shift/FF: -0.002744 ns (at least 0), scan_in to u_capture.sample_q[9]$_DFF_N_/SI; 1 of 9157 endpoints miss
    fail slew/func/SS: 19 pins over; worst u_coefficients.g_row[3].g_column[4].word[4]$_DFF_P_/SE 0.3311 ns (at most 0.32)

The first is the same half-cycle path, now 2.7 ps short at FF only, where the mux's own chain is fastest against the core flops. The second is the scan enable's net in the coefficient file, whose buffering placement repair left at 331 ps slew at SS on 19 flops. It is not a clock matter, but the new placement of the tree's buffers moved it over the limit. The sign-off run was stopped after those verdicts, so its ir, drc, power, gatesim, bench and mutants checks did not run. The flow keeps the stock tree. The tree's script was not taken into the flow.

Not checked
-----------

* Both fixes above.
* Hold at FF in the flow's own report is -2.4 ps on ``ref_data`` inputs into the integrator's reference flops, against +2.7 ps in sign-off, which extracts afresh. Sign-off's figure stands, but the margin is thin.
* The top was not rebuilt on these views, and the flat timing of the top was not run. The lane's timing models now give ``core_clk`` at 134.4 to 187.0 ps at SS, 78 ps less than before at the latest, so the top's balance of the spine to the lane flops moves by that much.
* Detailed routing peaked at 11.6 GB on three threads.
