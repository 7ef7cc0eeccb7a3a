Top in make signoff from a clean checkout
=========================================

This is the top's part of the ``make signoff`` run on a fresh clone of commit 88b24f3, with an empty build folder and an empty HOME, on 8 threads (``make signoff TOP_THREADS=8 SIGNOFF_JOBS=8``). The lane's part, which signed off, is recorded in run xtc_lane/11-make-signoff.

What ran
--------

The run started at 11:49 UTC. The lane's views were ready at 13:38 and its sign-off passed at 13:56. ``make top-final`` then synthesized, floorplanned and placed the top by 14:13 and built its tree by 14:19. Hold repair after the tree inserted 18,913 buffers and global route 525 more, with no overflow, as in run 10::

    [INFO RSZ-0032] Inserted 18913 hold buffers.
    [INFO RSZ-0032] Inserted 525 hold buffers.
    Total cells:                   58682

At 15:13, at the start of the detailed router's second pass, the run's make processes were ended by a signal from outside the run::

    [INFO DRT-0195] Start 1st optimization iteration.
    make[2]: *** [/opt/orfs/flow/Makefile:553: do-5_2_route] Terminated
    make[1]: *** [flow/xtc_top/rules.mk:132: .../build/xtc_top/route.done] Error 143

``make signoff`` went on to the next steps as written, and each failed at once for want of the top's final database. The router process itself was not ended, and went on writing its database. The top's steps after it were then run in the same clone and build folder with the Makefile's own commands, in the Makefile's order (the rest of the route stage, ``make top-final``, ``signoff run signoff/xtc_top.toml``, and the scripts). So the top's part of this run did not run end to end under one make, and the whole of ``make signoff`` must run again undisturbed.

The interrupted run also showed that ``scripts/signoff/xstate.sh`` no longer compiled. Commit 88b24f3 had made the arbiter's lane copies a packed array, and Icarus Verilog refuses a part-select of such an array whose index is a loop variable::

    rtl/top/result_arbiter.sv:57: error: A reference to a net or variable (`k') is not allowed in a constant expression.
    XSTATE FAIL

Commit e3ab39c takes the output words from the copies in a generate loop. The four-state simulation then passes again (0 unknown control outputs in 4,592 cycles), and ``signoff`` lock, design, bench, coverage and mutants pass on the top (the mutants 26 of 30 and 18 of 20, as before). The resumed steps here run the clone's RTL of 88b24f3, on which the flow built the netlist, so its four-state simulation fails as above.

Not done
--------

* ``make signoff`` end to end without interruption.
