xtc_top/32-repeat: two builds of one commit give the same databases
====================================================================

Question
--------

Runs xtc_top/23 and 26 built the top from the same inputs at 8 threads, and their databases differ from global placement on. Which step is the first whose result differs between two builds of one commit at one thread count, what makes it differ, and can the top be made to repeat?

What was run
------------

Two clones of one commit, each with its own build folder holding a copy of the release 1.1 lane (the lane of run xtc_lane/21, so only the top was built), built side by side at 4 threads each: ``make top-place TOP_THREADS=4``, then ``make top-cts``, ``make top-route``, ``make top-final`` and ``make top-eco``. Before the fix the clones were at commit e3d4bc7 (release 1.1) and were taken through the tree stage. After the fix (commit 73aa20d) the same clones were pulled and taken from placement through the ECO stage, the stages before placement being unchanged. Build b's first routing was ended at 00:25 UTC by a signal that this work did not send (its cause was not found), during the router's second pass; up to then its log was that of build a. Its ``make top-route`` was started again once memory was free, and the ECO stages of both builds ran side by side.

Each step's database (``results/*.odb``) of one build was compared with the other's in three ways: the files byte for byte, a list of every instance by name (master, location, orientation, status) and every net by name (type, wire length, its pins in sorted order), and the database's own order of instances and nets (their ids). The DEF of each step was compared as well, but ``write_def`` lists components in an order of its own, so two databases whose cells differ only in their ids give the same DEF. The logs were compared with their run times taken out.

Cause
-----

``scan_chain.tcl`` (the top's ``POST_GLOBAL_PLACE_TCL``) takes the tie cells off the flops' scan inputs and then removes every tie that drives nothing, 8,037 of the 8,571 ties together with their nets. It took them in the order of ``lsort -unique`` on the objects themselves. A database object in Tcl is a handle that spells its address, for example ``_087d652733560000_p_odb__dbInst``, lowest byte first, and the addresses change from one session to the next. Two sessions that read the same floorplan therefore sorted the ties differently (the first five names differed in a test on one floorplan database).

The placement itself was the same. After global placement the two builds had every cell in the same place and every net on the same pins, and their DEF was the same, but the databases differed in 1,096 bytes. The database keeps the slots of removed objects on a list of free slots and gives them to later new objects in an order set by the order of removal. From the next step on, the buffers that repair inserts took other ids in each build (69 instances and 69 nets after ``repair_design``, 1,310 of each after the placement's timing repair), still with the same names, places and pins.

The tree stage is where the content parts. ``cts_prepare.tcl`` creates the nine column root nets in freed slots, and the tree builder takes the nets of ``-clk_nets`` as a set ordered by id (``odb::PtrSet``). It built the roots in a different order in each build::

    build a: clock_registers_4 clock_gates_1 clock_gates_2 clock_gates_0 clock_registers_2 clock_gates_3 clock_registers_1 clock_registers_0 clock_registers_3
    build b: clock_gates_1 clock_gates_3 clock_gates_0 clock_registers_4 clock_registers_1 clock_registers_2 clock_registers_3 clock_registers_0 clock_gates_2

so its dummy loads and buffers were numbered in another order, and 86 instances and 93 nets differ by name, cell, place or pins in ``4_1_cts.odb`` (912 lines of its DEF). Both builds still reported the same figures at that point (13,978 hold buffers on 9,378 endpoints, worst slack +5.41 ps setup and -19.11 ps hold on the estimate), but routing then starts from two different databases. In runs 23 and 26, which compared the files alone, this shows as a difference from global placement on.

Fix
---

The ties that drive nothing are removed in order of name (commit 73aa20d). The change replaces the loop's first line near the end of ``flow/xtc_top/scan_chain.tcl``, in the part that removes ties, with two lines and a comment of three, and touches neither the chain order nor any other project script or setting.

The lane's own ``scan_chain.tcl`` sorts its ties in the same way, but there the order does not matter: the lane has two ties after synthesis and three after its floorplan, every one of them still drives other pins, and none is removed. The lane's databases were not built twice here.

Results
-------

Every step's database after the fix is identical byte for byte between the two builds, and so are the logs apart from run times and memory::

    3_3_place_gp: odb identical (81a9dd66327d)
    3_4_place_resized: odb identical (ecfc6b29b3ad)
    3_5_place_dp: odb identical (a652be8e40e1)
    3_6_place_repair_timing: odb identical (2246ef3ff1aa)
    4_1_cts: odb identical (2399a26681d8)
    5_1_grt: odb identical (6fdce96e3909)
    5_2_route: odb identical (857a5c4792bf)
    6_final: odb identical (306a9265eeb5)

The router's passes read the same in both logs (13,159, 1,260, ... 12, 6, 3 and 0 violations). Of the final stage's outputs, ``6_final.v``, ``6_final.def`` and ``6_final.sdc`` are identical too. ``6_final.spef`` differs only in its ``*DATE`` line, and ``6_final.gds`` in 1,062 bytes, every one of them inside the date fields of its library and cell records; KLayout's ``strmcmp`` finds the two layouts equal. The ECO stage made the same choices in both builds and its own checks read the same::

    eco/5_1_grt: odb identical (e6c37412e6df)
    eco/5_2_route: odb identical (9741a6254ad2)
    eco/6_final: odb identical (98ed77bd349d)

    clock balance: 676 delay cells ahead of 482 leaves
    ECO: worst setup 35.9 ps, worst hold -7.5 ps on the extracted layout
    ECO: 699 cells added, 1470 moved, 3221 nets to route
    ECO: worst setup 62.3 ps, worst hold 4.4 ps after routing

Its ``6_final.v``, ``6_final.def`` and ``5_route.sdc`` are identical, and its GDS (354 bytes) and SPEF differ in their dates alone, as above. These are figures of a build at 4 threads and cannot be set against the release runs, which ran at 8.

.. list-table::
   :header-rows: 1

   * - Step
     - Before the fix (e3d4bc7)
     - After the fix (73aa20d)
   * - 1_synth
     - identical
     - not run again
   * - 2_1 to 2_4 floorplan, 3_1, 3_2
     - identical
     - not run again
   * - 3_3_place_gp
     - same cells, places and nets, 1,096 bytes differ
     - identical
   * - 3_4_place_resized, 3_5_place_dp
     - same cells, places and nets, 69 buffers with other ids
     - identical
   * - 3_6_place_repair_timing
     - same cells, places and nets, 1,310 buffers with other ids
     - identical
   * - 4_1_cts
     - different: 86 instances and 93 nets, roots built in another order
     - identical
   * - 5_1_grt (global route and repair)
     - not run
     - identical
   * - 5_2_route, 5_3_fillcell
     - not run
     - identical
   * - 6_1_fill, 6_final
     - not run
     - identical (GDS and SPEF apart from their dates)
   * - ECO stage: 5_1_grt, 5_2_route, 6_final in eco/results
     - not run
     - identical (GDS and SPEF apart from their dates)

What was not run
----------------

Only 4 threads were used, so this does not show that a build at 8 threads repeats, nor that a build at 4 threads gives what one at 8 gives, and runs 23 and 26 were not built again. Synthesis and the floorplan were not built again after the fix, because the fix does not touch them and they were identical before it. The hand-off views, sign-off and flat timing were not run on either build. The builds ran on one machine with the same tools, and a different OpenROAD build or a different memory allocator was not tried.
