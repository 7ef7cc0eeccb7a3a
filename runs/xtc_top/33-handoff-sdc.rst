xtc_top/33-handoff-sdc: hand-off SDC that reads alone, against sign-off's port slacks
=====================================================================================

Question
--------

Release 1.1's hand-off folders held copies of the constraints, which source the sign-off tool's helper by its absolute path, call ``at_mean_arrival`` and, in the lane's, find the crossing endpoints with procedures that walk the netlist. The chip's STA has none of that. Can each level hand off plain SDC that still gives sign-off's port slacks, and can a check of our own show it?

Cause and fix
-------------

``at_mean_arrival`` returns ``-reference_pin`` of the register whose arrival lies nearest the mean over the level's registers, and sign-off times one corner a session, so the register differs by corner (the top's ``func`` mode takes ``low_q[14]`` of slice 4 at SS, ``address_shift[1]`` of slice 7 at TT and ``running_labels[5]`` of slice 2 at FF). Two plain forms with one file per mode were tried first and missed. One register for all corners, picked by the helper with the three corners loaded in one session, lay up to 0.4 ps off the lane's mean in ``func`` and 1.2 ps in ``shift``, and the lane's shift-mode port slacks came out up to 1.46 ps from sign-off's (2,166 endpoints over 1 ps). A virtual clock with the arrival as its source latency matched every input on the lane's ``func`` mode at SS, but every output came out 30.6 ps worse, because the timer counts an output delay from a reference pin's late arrival for ``-max`` and its early one for ``-min``, the reverse of a capture clock's latency. The virtual clock also left the lane's ``scan_in`` out of the crossing exceptions that start from ``core_clk``.

``flow/handoff_sdc.tcl`` therefore writes one file for each mode and corner. In one session per corner, as sign-off times them, it reads the final database and its SPEF, sources the level's own constraints with every SDC command recorded as evaluated, and writes the commands back with each port, pin, clock and library cell named and each comment that gives a reason. A delay with a reference pin gets that register's late arrival (``-max``) or early one (``-min``) folded in, added to an input delay and taken from an output delay, so that it counts from the clock's edge at its port. The lane's files have a rule of their own, since rewriting the views would start the top's flow again. The top's are written by ``make top-handoff``. ``scripts/signoff/handoff_sdc.sh`` reads each file once in a fresh sta session with only its folder's netlist and SPEF, the kit's libraries and, for the top, the lanes' models, and compares every port endpoint with sign-off's ``timing/MODE/CORNER/sta.tsv``.

What was run
------------

In a copy of release 1.1's build (run xtc_top/31-make-signoff, with its sign-off output), on commits a3bc56b to d62fc5c, on 2026-12-25:

1. The 1.1 hand-off SDCs were copied aside to ``build/release_1.1_handoff`` with links to the folders' netlists, SPEF and lane models.
2. ``make lane-views``: only the new rule ran, six sessions in 3 minutes.
3. ``make top-handoff TOP_VIEWS_CHOICE= -o build/xtc_top/eco.done``: the hand-off alone, three model sessions and six SDC sessions in 9 minutes. The copied build's synthesis record names the lane's views by another checkout's path to the same folder, which make takes for a change of views, hence the empty ``TOP_VIEWS_CHOICE``. A first ``make top-handoff`` without ``-o`` started the top's synthesis, because the content stamps of the top's synthesis, tree, ECO and hand-off stages had been rewritten by a make in another checkout that shares this build folder, with a newer top flow, and then back to this branch's content by ``make lane-views``, which left them newer than the stages. It was stopped after 15 s. Synthesis had rewritten only ``1_1_yosys_canonicalize.rtlil``, ``clock_period.txt``, ``mem.json`` and two logs, none of which a later stage reads, and ``-o`` then kept make off the stages.
4. The check on the release 1.1 files, then on the new ones, and once on a copy of the new top ``func`` file at SS with the arrival taken out of the delays again, which is how the 1.1 file reads without its helper.
5. After the generator's last change (commit d62fc5c, a stop on SDC commands called from procedures), steps 2 and 3 and the check on the new files ran again. The 12 files came out byte for byte the same, and the check gave the lines below once more.

Results
-------

Release 1.1's hand-off SDC fails at the first step::

    $ LANE_HANDOFF=build/release_1.1_handoff/xtc_lane TOP_HANDOFF=build/release_1.1_handoff/xtc_top HANDOFF_SDC_BUILD=build/handoff_sdc_release_1.1 scripts/signoff/handoff_sdc.sh
    handoff_sdc xtc_lane func FF: build/release_1.1_handoff/xtc_lane/xtc_lane.func.sdc is not plain SDC: source (line 3), if (line 28), info (line 28), at_mean_arrival (line 49), {*} (lines 50, 51, 52, 53), foreach (lines 70, 98, 110, 125), get_full_name (lines 70, 75, 98, 110), proc (lines 75, 86), string (lines 75, 98), lindex (lines 86, 110), split_pin (lines 86, 110), dict (lines 98, 110), register_pin (lines 98, 110), get_fanin (line 110) FAIL
    (the same line for SS and TT)
    handoff_sdc xtc_lane shift FF: build/release_1.1_handoff/xtc_lane/xtc_lane.shift.sdc is not plain SDC: source (line 3), if (line 21), info (line 21), at_mean_arrival (line 29), {*} (lines 30, 31, 32, 33, 64, 65, 66, 67), foreach (line 44), get_property (line 44) FAIL
    (the same line for SS and TT)
    handoff_sdc xtc_top func FF: build/release_1.1_handoff/xtc_top/xtc_top.func.sdc is not plain SDC: foreach (lines 11, 79), if (line 35), info (line 35), source (line 41), at_mean_arrival (line 42), {*} (lines 46, 47, 48, 49, 52, 53, 55, 56, 67, 68) FAIL
    (the same line for SS and TT)
    handoff_sdc xtc_top shift FF: build/release_1.1_handoff/xtc_top/xtc_top.shift.sdc is not plain SDC: source (line 29), at_mean_arrival (line 30), {*} (lines 33, 34, 35, 36, 42, 43, 45, 46) FAIL
    (the same line for SS and TT)
    HANDOFF SDC FAIL
    exit status 1

With its arrival taken out, the same file reads, and the comparison fails::

    handoff_sdc xtc_top func SS: u_arbiter.res_data[1]$_SDFFE_PN0P_/D (max) +236.834 ps, sign-off +75.640 ps
    (four more endpoints)
    handoff_sdc xtc_top func SS: 533 port endpoints, setup -315.245 ps (sign-off +131.313), hold -318.341 ps (sign-off +64.308), largest difference 446.558 ps, limit 1 ps, 316 misses FAIL

The new hand-off SDC passes::

    $ scripts/signoff/handoff_sdc.sh
    handoff_sdc xtc_lane func FF: 2882 port endpoints, setup +287.902 ps (sign-off +287.902), hold +10.824 ps (sign-off +10.824), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_lane func SS: 2961 port endpoints, setup +28.643 ps (sign-off +28.643), hold +22.980 ps (sign-off +22.980), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_lane func TT: 2886 port endpoints, setup +198.162 ps (sign-off +198.162), hold +15.083 ps (sign-off +15.082), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_lane shift FF: 4316 port endpoints, setup +37.009 ps (sign-off +37.009), hold +17.423 ps (sign-off +17.423), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_lane shift SS: 4317 port endpoints, setup +109.099 ps (sign-off +109.098), hold +36.553 ps (sign-off +36.553), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_lane shift TT: 4316 port endpoints, setup +59.248 ps (sign-off +59.248), hold +23.589 ps (sign-off +23.589), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_top func FF: 482 port endpoints, setup +240.501 ps (sign-off +240.501), hold +20.454 ps (sign-off +20.453), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_top func SS: 483 port endpoints, setup +75.640 ps (sign-off +75.640), hold +64.308 ps (sign-off +64.308), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_top func TT: 482 port endpoints, setup +193.685 ps (sign-off +193.685), hold +38.767 ps (sign-off +38.767), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_top shift FF: 266 port endpoints, setup +905.555 ps (sign-off +905.555), hold +20.454 ps (sign-off +20.453), largest difference 0.001 ps, limit 1 ps pass
    handoff_sdc xtc_top shift SS: 267 port endpoints, setup +871.394 ps (sign-off +871.394), hold +64.308 ps (sign-off +64.308), largest difference 0.002 ps, limit 1 ps pass
    handoff_sdc xtc_top shift TT: 266 port endpoints, setup +894.370 ps (sign-off +894.370), hold +38.767 ps (sign-off +38.767), largest difference 0.002 ps, limit 1 ps pass
    HANDOFF SDC PASS

The check also failed, as it must, on a missing hand-off folder (``missing build/nowhere/xtc_top.func.sdc``), on sign-off's table cut short (``sta.tsv is cut short or holds no slack``) and on a pin name that matches nothing (``2 warnings while ... was read, the first: Warning 363: ... pin 'u_elastic_buffer.read_data[0]$_DFFE_PP_/Q' not found``).

.. list-table::
   :header-rows: 1

   * - Hand-off SDC
     - Release 1.1
     - This run
   * - Files per level
     - 2, a mode each
     - 6, a mode and corner each
   * - Reads alone
     - no: sources the helper, measures the arrival, and the lane's walks the netlist
     - yes
   * - Crossing endpoints of the lane
     - found by procedures
     - 40 pins in ``func``, named
   * - Port endpoints against sign-off, 12 modes and corners
     - not read
     - all within 0.002 ps

Before the check was written, the same sessions compared every endpoint, not only the ports: all 12 agreed with sign-off within 0.002 ps. The 1.1 constraints themselves, sourced with the helper in such a session at the top's ``func`` mode at SS, came within 0.42 ps (266 endpoints 0.1 to 0.4 ps off), whose cause was not looked into.

Not run
-------

``make signoff`` did not run, and sign-off itself did not run again: the comparison is against release 1.1's own sign-off output in the copied build. Flat timing, the timing models (unchanged) and any STA other than OpenSTA were not run, and no chip-level timing was done. The generated files are build outputs and are not committed.
