Placement after the RTL update, and the early sign-off
======================================================

The lane was rebuilt from synthesis because its RTL changed (coefficient file, MAC, lane control). The settings are those of the previous run, with ABC mapping the adders. The placed database then went through ``signoff run signoff/xtc_lane.toml --early``::

    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
          note: not proved here ... false paths inside one clock, at constraints/xtc_lane.func.sdc:124
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL xtc_lane (not signed off): 5 passed

The note points at the hold false path of the scan junctions, whose SI pins also see the chain from their own clock. It needs a written argument or a narrower ``-from``.

The MAC multiply no longer leads. The worst path now runs from the MAC output into the gradient unit's held errors::

    Startpoint: u_mac.output_pair[0]$_DFFE_PP_
    Endpoint:   u_gradient.error_held[147]$_DFF_P_
    33 cells, of which 15 are MAJx2 in two ripple chains (the 17-bit subtract y - r and the clamp)
    arrival 1060.5 ps, slack -183.2 ps

ABC maps this subtract as a ripple of majority gates. The error needs its own pipeline stage (register ``y`` and the reference, then subtract, then clamp), which is an RTL change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous RTL
     - Updated RTL
   * - Cells after synthesis
     - 41,217
     - 39,804
   * - Cells placed
     - 50,304
     - 49,076
   * - Cell area placed (um2)
     - 6,324
     - 6,178
   * - Utilization placed
     - 80.0%
     - 78.1%
   * - WNS / TNS at SS (ps)
     - -135.1 / -119,209
     - -183.2 / -236,030
   * - SLVT share placed
     - 7.0%
     - 5.5%

The floorplan script passes 13 checks and fails utilization (78.1% against 58 +-2). Not checked here: clock tree, hold with a built tree, routing, sign-off timing.
