Pipelined RTL and the adder mapping
===================================

The lane RTL now ends the first stage of every 12 x 16 multiply on a carry-save pair and leaves the add to the next stage, and the MAC accumulator, the error subtract and the clamp have stages of their own. We synthesized it twice with the project's synthesis script, once with the kit's adder map and once with ABC mapping the adders, and timed both netlists at SS with the functional constraints and ideal clocks, before placement and repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's adder map
     - ABC adders
   * - Cells after synthesis
     - 30,442
     - 34,849
   * - Cell area after synthesis (um2)
     - 4,219.5
     - 5,051.5
   * - WNS / TNS at SS, unplaced (ps)
     - -449.0 / -483,729
     - -103.4 / -52,664
   * - Failing endpoints
     - 1,786
     - 972

With the kit's map, Yosys extracts full and half adders from every adder, including the Kogge-Stone carry trees, and maps them to ``FAx1`` and ``HAxp5`` cells. The integrator's 40-bit accumulate then becomes a ripple again::

    Startpoint: u_integrator.term_sum[0][42]$_DFF_P_
    Endpoint:   u_integrator.g_integral[1].value[39]$_DFF_P_
    HAxp5 and FAx1 carries, each followed by AND3x1 and NOR2x1, arrival 1342.8 ps
    slack -449.0 ps

No placement or repair recovers 450 ps on over 1,700 endpoints. We keep ABC for the adders (``ADDER_MAP_FILE`` empty), which costs 20% of cell area at synthesis. Now that the RTL is pipelined, that area is cheaper than before, because the placed area is only 1% above the synthesized one.

The lane was then placed at an interim outline of 153.792 x 61.56 um, sized before the growth from synthesis to placement was known::

    tns max -7.1
    wns max -2.3
    cells 35008
    cell_area_um2 5099.8
    utilization_pct 55.1

The worst path runs from the integrator's error pair select into the gradient unit's held errors, through a buffer tree of fanout 19, 13 and 18 and a ripple of six ``MAJx2``, 23 cells in all::

    Startpoint: u_integrator.error_pair[0]$_DFF_P_
    Endpoint:   u_gradient.error_held[260]$_DFF_P_
    arrival 878.1 ps, required 875.8 ps, slack -2.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before pipelining (05)
     - Pipelined
   * - Cells placed
     - 49,261
     - 35,008
   * - Cell area placed (um2)
     - 6,207
     - 5,100
   * - Utilization placed
     - 78.5%
     - 55.1%
   * - WNS / TNS at SS (ps)
     - -210.7 / -252,945
     - -2.3 / -7.1
   * - Worst hold, ideal clocks (ps)
     - 25.1
     - 24.4
   * - SLVT share placed
     - 4.5%
     - 0.7%

Utilization is under the 56% floor, so the outline was derived again from this placed area (see the next record). The netlist timing before placement lacks the buffering of high-fanout nets, so its slack is only good for comparing the two maps.
