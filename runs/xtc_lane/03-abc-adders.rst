Adders mapped by ABC
====================

The first placement failed on carry chains that the kit's adder map had built from ``FAx1`` cells (see the first placement's record). This run leaves ``ADDER_MAP_FILE`` empty, so ABC maps the adders itself with the rest of the logic. It also carries the two flow fixes of that record: ``scan_en`` is buffered by ``repair_design``, and the scan chain is stitched again by location after global placement::

    scan chain by location: 4354 flops, 13 falling, 241 rising on the converter clock,
      ends on u_coefficients.g_row[2].g_column[1].word[0]

Timing improved by 160 ps, but the area grew by a fifth at synthesis and by 29% once placed, so the outline sized for the first synthesis is now 80% full. The worst paths are still in the RTL, now in the crosstalk MAC::

    Startpoint: u_mac.a_real[0][3]$_DFF_P_ (core_clk)
    Endpoint:   u_mac.g_multiply[0].imag_part_low[18]$_DFF_P_ (core_clk)
    33 cells (partial products, a MAJ/XOR reduction and the low-half add), arrival 1010.4 ps
    slack -135.1 ps

    Startpoint: u_mac.m1_pair[1]$_DFF_P_
    Endpoint:   u_mac.g_accumulator[5].value_i[31]$_DFF_P_
    arrival 1015.9 ps

The first stage of each 12 x 16 multiply holds the partial products, their reduction and an add, which is too much for one 941 ps cycle at SS. It needs to end on the carry-save pair and leave the add to the next stage. The accumulator update of the MAC needs the same treatment. We do not try to close this with flow settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock adder map
     - ABC adders
   * - Cells after synthesis
     - 36,170
     - 41,217
   * - Cell area after synthesis (um2)
     - 4,605
     - 5,548
   * - Cells placed
     - 39,235
     - 50,304
   * - Cell area placed (um2)
     - 4,907
     - 6,324
   * - Utilization placed
     - 62.0%
     - 80.0%
   * - WNS / TNS at SS (ps)
     - -295.4 / -394,651
     - -135.1 / -119,209
   * - SLVT share placed
     - 10.0%
     - 7.0%

The floorplan script fails this database on utilization (80.0% against 58 +-2) and passes the other 13 checks. The outline must be derived again once the RTL is pipelined, from that synthesis. Not checked here: clock tree, hold with a built tree, routing.
