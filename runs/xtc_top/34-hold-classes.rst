xtc_top/34-hold-classes: the tree stage's hold repair, class by class
=====================================================================

Release 1.1 places 53,979 top cells from 35,161 synthesized. The hold repair after the tree inserted 13,978 buffers on 9,378 endpoints, with one margin of 25 ps for every endpoint (run xtc_top/31-make-signoff). We sorted those endpoints into classes, found the cause of each, and fixed each class at its cause.

How the classes were measured
-----------------------------

The tree stage of run 31 was built again from run 31's placement (a copy of its build folder, commit e3d4bc7's flow with a snapshot written just before the hold repair). ``scripts/flow/hold_dump.tcl`` reads a database the way the tree stage does (the flow constraints read again after the tree, the clock wires on M5, estimated parasitics, or a SPEF where given) and writes every hold path under a limit at SS and FF as JSON. ``scripts/flow/hold_classes.py`` sorts the endpoints by what launches and what captures, and gives the estimated slack, the skew between the launching and capturing clock pins with the common path's pessimism taken off, and how many hops launch and capture on one leaf buffer. ``make top-hold-classes`` runs both on the tree stage's snapshot and on the routed top.

An extracted slack before the repair does not exist, because the routed top carries the repair. The estimate's error was measured instead on run 31's routed top before the ECO stage (``results/6_final.odb``), as its slack with its own SPEF less its slack with estimated parasitics, endpoint by endpoint.

Classes before
--------------

Endpoints under 25 ps at either corner, run 31's tree, estimated (``hold_classes.py``; ps)::

    class                        endpoints negative SS worst FF worst FF median FF skew same leaf
    register to scan input            6359       33    -30.6    -47.8      16.6     0.2      4206
    register to register              1474      190    -31.0    -60.4      15.7    20.2        61
    register to SRAM                  1176      582    -27.5    -63.1       0.0    25.8         0
    lane to register                   234       37     24.2     -6.8       9.2   140.2         0
    port to register                    65       65    -42.0    -35.9     -31.2     nan         0
    test port to register               40        0      nan      4.1      11.6     nan         0
    lane to SRAM                        18       16      nan    -16.7     -12.9   157.8         0
    test port to SRAM                    5        2    -55.5    -81.3       7.3     nan         0
    register to lane                     1        0      nan     23.1      23.1   -50.4         0
    total                             9372

The estimate against extraction on run 31's routed top (extracted less estimated, endpoints under 40 ps in both; ps)::

    corner class                        endpoints     5% median    95%   least
    fast   register to scan input            7531   -3.2   -0.2    1.2   -39.0
    fast   register to register              3864   -4.7    0.2    6.5   -17.0
    fast   register to SRAM                  1378  -21.5   -4.3    5.8   -31.6
    fast   lane to register                   323    2.1   14.9   28.4     0.2
    fast   register to lane                    95   -9.7    0.9    2.2   -10.8
    fast   lane to SRAM                        21    0.0    6.9   19.8    -0.4

At SS only two endpoints come under 40 ps in both.

Causes
------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
   * - Scan hops (6,359)
     - Two in three hop within one leaf, with no logic and about +16 ps of slack at FF, and drew buffers only because the margin of 25 ps was above their slack, while the estimate's error on these hops is within 3.2 ps for 95% of them. The rest hop between leaves: ``scan_chain.tcl`` stitches each chain by location before the tree exists, so 2,550 hops of the eight chains launch on one leaf and capture on another, up to 133 ps later (slice 6's ``read_value[4]`` into ``read_value[28]`` at SS).
   * - Register to SRAM (1,176)
     - Each SRAM was clocked through its own buffer from the nearest leaf's input, and that buffer and its 54 fF of pins and wire put the SRAM's clock about 90 ps after the flops that write it (slice 0's ``write_data[28]`` into its regfile: -62.7 ps at FF against the macro's 50 ps of hold). Both sides of the SRAMs keep over 400 ps of setup.
   * - Register to register (1,474)
     - Skew between roots. The clock-gated trees reach their flops later than the register trees, mostly for the ICGs' input wires of 50 to 100 um from the gates roots' buffers (slice 3's beat clock: 72.8 ps through its ICG at FF, and the decoder's ``command_data`` into slice 3's ``beat_data`` 123 ps apart). Most of these endpoints held over 5 ps.
   * - Test controls (45)
     - The flow constraints time ``test_mode`` and ``scan_en`` on ``core_clk`` with nothing outside, to size their trees. Sign-off holds both constant in its two modes, so their hold paths describe no mode.
   * - Ports, lanes (318)
     - Real budgets at the command ports, and the lanes' output arcs against the top's flops, where extraction reads 2 to 28 ps better than the estimate.

Fixes
-----

- ``flow/xtc_top/scan_reorder.tcl``, sourced by ``cts_repair.tcl`` before the repair, takes each run of flops between two lockup latches again, leaf by leaf, latest leaf first in bins of 5 ps by their mean arrival, nearest leaf within a bin and nearest flop within a leaf. Synchronizer pairs stay together, and each lockup latch moves to its run's new last flop and that flop's leaf. Hops between leaves fall from 2,550 to 718, and each of them launches no earlier than 5 ps before it captures. The scan wire grows from 15.7 to 19.4 mm (flop to flop, Manhattan).
- ``HOLD_SLACK_MARGIN`` goes from 25 to 5 ps, the 5% bound of the estimate's error on the scan hops and register paths. The SRAM clock pins take 20 ps more hold uncertainty during this repair (``SRAM_HOLD_EXTRA``), the 5% bound there. The ECO stage repairs what is left on its own extraction, with its margin of 8 ps as before.
- Each SRAM's clock buffer is fed from one of the nets between its column's register root and the column pair's net, through the root's delay buffers, and stands halfway between that net's driver and the macro's pins. The net is chosen, after the constraints are read again on the built tree, as the one that leaves the most hold slack at the worse of the SRAM's inputs and outputs. Fed from the root alone (commit d721aef), the regfiles of slices 0, 2 and 5, 92 um from their root's buffer, still read -51.0, -14.7 and -62.5 ps at their inputs. With the choice (commit ad57df5), every SRAM keeps 4.2 ps or more on both sides before the repair. A buffer beside the feed's driver instead of halfway was tried and left the far regfiles at -39.9 to -64.0 ps (831 endpoints, 2,446 buffers), so the halfway place stays.
- The timing repair after placement repairs setup alone (``flow/xtc_top/place_hold.tcl``). With its ideal clocks, each SRAM's 50 ps of hold drew one buffer on nearly every SRAM input, 1,241 in run 31, before the tree existed.
- ``flow/xtc_top/flow.sdc`` drops the hold checks from ``test_mode`` and ``scan_en``, with the reason written there.

The clock-gated trees' lateness is not mended here. It is the cause of most of the register-to-register class, and of the top's latest flops (run 31's flat timing finds its latest flop on slice 0's beat clock).

Classes after
-------------

The same placement with the fixes of commit ad57df5, endpoints under 5 ps at either corner (the SRAM pins are repaired to 25)::

    class                        endpoints negative SS worst FF worst FF median FF skew same leaf
    register to register               204      115    -13.0    -53.0      -2.1    41.7         0
    lane to register                    90       42     21.5     -7.3       0.5   145.1         0
    port to register                    65       65    -55.3    -39.5     -31.2     nan         0
    register to scan input               3        0     21.3      3.9       4.3    11.5         0
    register to SRAM                     1        0      nan      4.6       4.6    -8.5         0
    total                              363

.. list-table::
   :header-rows: 1

   * - Tree stage on run 31's placement
     - Endpoints repaired
     - Hold buffers
     - Worst hold after, estimated
   * - Release 1.1 (margin 25 ps)
     - 9,378
     - 13,978
     - -19.1 ps
   * - Scan reorder, margin 5 ps, SRAM pins 25 ps, no test-control hold (d737022)
     - 1,575
     - 5,458
     - +4.9 ps
   * - and each SRAM fed from its register root (d721aef)
     - 661
     - 2,316
     - +4.2 ps
   * - and each SRAM's feed chosen for hold on both sides (ad57df5)
     - 367
     - 673
     - +5.0 ps

Without hold repair after placement (commit f589135), placement and the tree stage ran again on run 31's synthesized netlist: the tree stage then repairs 537 endpoints with 1,064 buffers, against 1,241 at placement and 673 at the tree before, 850 cells fewer in all.

The feeds cost something elsewhere. The SRAM buffers' input wires load the pair nets, and the top's registers come 15 to 20 ps later than with the root feed at SS (mean late arrival by slice, estimated). The lanes' clock buffers hang on the same pair nets. The port budgets count from the register nearest the mean arrival, and with that register now about 87 ps ahead of the decoder's command registers, the 65 command-port endpoints read -55.3 ps at SS before their repair (-1.0 ps with the root feed). These are real budgets, and the repair mends them with buffers at the command inputs.

Not run
-------

The classes above are on run 31's placement, so the RTL change of this release, which removes 190 flops, is not in them.
