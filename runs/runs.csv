run,date,commit,level,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,area_um2,note
xtc_lane/02-first-place,2026-12-22,39bc440,xtc_lane,place,-0.295,-394.651,0.022,0.194,,39235,4907.4,"outline from synthesis at 58%; stock adder map; gradient multiplier carry chain 1.18 ns; utilization 62%"
xtc_lane/03-abc-adders,2026-12-22,39bc440,xtc_lane,place,-0.135,-119.209,0.022,0.194,,50304,6324.4,"adders mapped by ABC; MAC multiply stage 1.01 ns; scan_en buffered, chain by location; utilization 80%"
xtc_top/01-first-place,2026-12-22,0e453c2,xtc_top,place,-0.470,-61.674,0.018,,,,66844,"estimate on the lane stand-in; no slice regions; placement repair_design only; worst path result_queue lost count"
xtc_top/01-first-place-regions,2026-12-22,0e453c2,xtc_top,place,-2.351,-1487.451,0.025,,,53062,68369,"estimate on the lane stand-in; slice regions in global placement; repair_timing; worst path slice 0 result queue to the arbiter across the die; scan_en unbuffered"
xtc_lane/04-rtl-update,2026-12-22,39bc440,xtc_lane,place,-0.183,-236.030,0.021,0.194,,49076,6178.0,"RTL of the working tree after coefficient-file and MAC edits; error subtract and saturation 1.06 ns; early sign-off PARTIAL, all judged checks pass; utilization 78%"
xtc_lane/05-views,2026-12-22,39bc440,xtc_lane,place,-0.211,-252.945,0.025,0.194,,49261,6207.1,"rebuilt for further RTL edits; views for the top written from this database"
xtc_top/02-lane-views,2026-12-22,c84ccc1,xtc_top,place,-0.913,-5.710,0.012,0,,49418,84314,"lane views 141.7 x 57.2 um, die 599.0 x 217.1 um; flow SDC with scan_en free; no slice regions, routability on; RTL working tree mid-change; only scan_in into the lanes' fclk fails, core_clk +9 ps"
xtc_top/03-rtl-result-path,2026-12-22,2ead489,xtc_top,place,0.014,0.000,0.013,0,,49398,84312,"registered slice-to-arbiter path; scan_in crossings bounded; worst cmd_ready from the single merged reset flop; SLVT 7 cells; spine utilization 16.4%"
xtc_top/04-slew-limit,2026-12-22,2ead489,xtc_top,place,0.020,0.000,0.013,0,,49277,84304,"320 ps max_transition in the flow SDC buffers the nets into lane pins; worst converter capture +19.6 ps, core_clk +37.3 ps; no SLVT"
xtc_top/05-clean-build,2026-12-22,2ead489,xtc_top,place,0.016,0.000,0.015,0,,49878,95181,"make top-place from an empty build in 17 min 33 s, lane views first; working-tree lane 153.8 x 61.6 um, die 647.4 x 225.7 um; upper lanes flush with the core; no SLVT; spine utilization 14.5%"
xtc_lane/06-pipelined,2026-12-22,working tree,xtc_lane,place,-0.002,-0.007,0.024,,,35008,5099.8,"pipelined RTL; ABC adders kept (kit's map -449 ps unplaced); interim outline 153.792 x 61.56; utilization 55.1%"
xtc_lane/07-outline,2026-12-22,working tree,xtc_lane,place,-0.002,-0.003,0.024,,,34685,5076.1,"outline 149.904 x 59.94 from the placed area at 58%; utilization 57.9%; floorplan checks and early sign-off pass after global placement and placed; views written"
xtc_lane/08-clock-tree,2026-12-23,working tree,xtc_lane,global route,0.000,0.000,0.008,0,,36511,5478.6,"scan_out driver kept from repair (net with two drivers since run 03); placed 58.0% WNS 0; tree core_clk 186.8 to 281.5 ps skew 94.6 (misses 250 and 60/80); 540+96 hold buffers; global route no overflow"
xtc_top/06-pipelined-lane,2026-12-23,9bc58dc,xtc_top,place,0.019,0.000,0.018,0,,49843,,"make top-place from an empty build in 16 min 13 s on the pipelined lane (149.904 x 59.94 um, WNS 0.0); die 631.8 x 222.48 um; no SLVT"
xtc_top/07-scan-clock-tree,2026-12-23,working tree on 7f76864,xtc_top,global route,0.001,0.000,0.015,0,,56007,,"8 scan chains stitched by location, 8029 flops, 80 DLLx1 lockups; 17 reset flops kept; tree on interim lane views from the lane clock-tree database: lane pins 397 ps, top flops 390 to 785 ps, skew 400 (misses 350/600/100); 12,499 hold buffers; detailed route stopped on DRT-0255 at the SRAM pin channels of columns 0 and 1"
xtc_lane/09-routed,2026-12-23,working tree on cb487a1,xtc_lane,final,0.000,0.000,0.006,0,0,40030,5726.4,"lockup latch at the one branch change of the chain; SS and FF repaired (3973 hold buffers after the tree, 2368 on SI); routed M2-M6 in 38 min, 0 violations; extracted setup +4.1 ps SS, hold +19.7 SS +5.6 FF; core_clk insertion 268.6 ps (misses 250), skew 46.1 ps; utilization 65.3%; scan_out_driver supplies unconnected"
xtc_lane/09-routed-eco,2026-12-23,working tree on cb487a1,xtc_lane,final (eco),0.000,0.000,0.006,0,0,40030,5726.4,"supply pins of scan_out_driver tied; views for the top written from it; repair ECO with incremental routing stopped on DRT-1231; sign-off misses: shift hold on conv_data -378 ps SS, scan_in without a buffer"
xtc_top/08-regfile-tracks,2026-12-23,working tree on 18fe0f8,xtc_top,detailed route (running),0.0002,0.000,0.015,0,1218,57672,,"routed lane views; regfiles moved 0.54 um up onto rows that put their M4 pins on the M4 tracks, which cured DRT-0255; figures at global route, drc is the violation count after the third detailed-route pass (15301 after the first); 16835 hold buffers after the tree, lane pins 408 ps, top flops up to 812 ps, skew 417 ps"
xtc_lane/10-clean-build,2026-12-23,8422622,xtc_lane,final (eco),0.000,0.000,0.006,0,0,36644,5479.6,"empty build of the committed flow, make lane-views 70 min at 8 threads; chain by clock gate: 837 hold buffers after the tree; setup +13.0 ps SS, hold +6.3 ps FF extracted; utilization 62.5%; core_clk insertion 297.5 ps (misses 250), skew 78.4; IR 0.41%; SIGNOFF PASS (lock not compared in the clone)"
xtc_top/09-routed,2026-12-23,96f3e63,xtc_top,final,0.000,0.000,-0.011,0,0,57672,,"routed lane views of run xtc_lane/09-routed; detailed route 7 passes to 0; GDS_ALLOW_EMPTY fixed (one regex); signoff: setup +36.0 ps SS, hold -11.3 ps SS on scan_in[2], FF +0.25; clock latency 644 ps skew 227; IR VSS 2.33%; converter input slew 457 ps; clock slew 68 ps; equiv and rtl fail on the rewired lane scan_in pins, rtl also on copy_lane_word[1]; levels fails (lane GDS not signed off); power 135.1 mW"
xtc_top/10-clean-build,2026-12-23,1e1b426,xtc_top,final,0.000,0.000,-0.004,0,,56443,,"make top-final from an empty top build on the signed-off lane of xtc_lane/10-clean-build, 1 h 43 min at 6 threads; signoff without drc: levels pass, setup +52.8 ps SS, hold -3.7 ps FF on 4 SRAM pins, IR VSS 3.91%, clock slew 76.9 ps, port skew 47.6 ps, converter input slew 443 ps; equiv/rtl on rewired lane scan_in, rtl on copy_lane_word[1]; power 187.9 mW"
xtc_lane/12-clock-budget,2026-12-23,working tree on 88b24f3 (not on main),xtc_lane,final (eco),-0.063,-0.063,0.003,0,0,35465,5182.7,"core tree of our own from the pin to the flops, make lane-views at 3 threads on the placed lane of 88b24f3; core_clk insertion 211.0 ps, skew 40.7 at SS extracted (297.5 and 78.4 before); 385 hold buffers after the tree; sign-off fails shift setup scan_in to the first capture flop -62.9 ps and clock slew 64.0 ps at TT on 17 flops; func setup +12.4 SS, hold +2.7 FF; flow left unchanged"
xtc_top/13-planned-tree,2026-12-23,working tree on 88b24f3 (first version),xtc_top,global route,0.0038,0.000,0.0146,0,,54245,,"trunk from the pin to the spine centre, a buffer per half to each column pair, lane pins and column roots at taps beside the macros; roots delayed to the lane flops from the lane Liberty; SS at global route: lane pins 323 to 331 ps, top flops 512 to 658 (stock tree 691 to 878 at the tree stage), flat about 658 ps and 160 ps skew (misses 600 and 100); 8,577 hold buffers after the tree (stock 18,913) and 550 at global route"
xtc_top/13-planned-tree-lane-buffers,2026-12-23,working tree on 88b24f3,xtc_top,global route,0.0036,0.000,0.0148,0,,53761,,"as xtc_top/13-planned-tree with a buffer for each lane pin; SS at global route: lane pins 320 to 346 ps (spread 26 against 25), top flops 515 to 634, flat about 634 ps and 139 ps skew (misses 600 and 100); 8,233 hold buffers after the tree and 300 at global route"
xtc_lane/12-clock-budget-fixes,2026-12-23,working tree on 88b24f3 (not on main),xtc_lane,final (eco),0.000,0.000,0.0085,0,0,35489,,"as xtc_lane/12-clock-budget with eight BUFx2 ahead of the test clock mux and leaf slew held to 45 ps; make lane-views at 4 threads on the placed lane of 88b24f3; core_clk insertion 203.2 ps, skew 37.1 at SS extracted; 400 hold buffers; sign-off fails shift setup scan_in to the first capture flop -2.7 ps at FF and scan enable slew 331 ps against 320 on 19 coefficient flops; run stopped after those verdicts; flow left unchanged"
xtc_lane/11-make-signoff,2026-12-23,88b24f3,xtc_lane,final (eco),0.013,0.000,0.006,0,0,36647,5479.6,"lane part of make signoff from a fresh clone with an empty build folder at 8 threads; identical to xtc_lane/10-clean-build in every figure; SIGNOFF PASS 26 checks; core_clk insertion 297.5 ps (misses 250)"
xtc_top/12-make-signoff,2026-12-23,88b24f3,xtc_top,final,0.052,0.000,-0.027,0,0,58682,7421.6,"top part of the same make signoff; make processes ended from outside during detailed route, the router finished, the rest run with the Makefile's commands; signoff 22 pass, drc pass; open: hold -26.6 ps SS on scan_in[5], port skew 57.9 ps, clock slew 69.3 ps, converter input slew 438 ps, IR VSS 2.39%, rtl result entry bits, tool rows; record fails (csv holds run 10); flat hold -90.6 ps SS, insertion 786.8 ps, block skew 254.1 ps; power 188.1 mW"
xtc_lane/13-make-signoff,2026-12-23,c93b0fa,xtc_lane,final (eco),0.013,0.000,0.006,0,0,36647,5479.6,"lane part of make signoff from a fresh clone with an empty build folder at 8 threads, uninterrupted; identical to xtc_lane/10 and 11 in every figure; SIGNOFF PASS 26 checks; lane-views 67 min"
xtc_top/14-make-signoff,2026-12-23,c93b0fa,xtc_top,final,0.019,0.000,0.003,0,0,48552,6644.0,"top part of the same make signoff, end to end under one make (19:41 to 23:18); first routed planned tree; duplicated cell and net names of the hand-built clock buffers stop equiv, rtl, structure, crossings, power, ir, gatesim and the top's scan shift, 27 nets without parasitics; open: converter input slew 471 ps and scan enable slew, port skew 75.0 ps and clock slew 182.6 ps at the right end, record; flat: hold -6.4 ps FF (lane into regfile), insertion 456.4 ps SS (meets 600), block skew 146.3 ps"
xtc_top/15-right-end-root,2026-12-24,ec0dc28,xtc_top,final,0.064,0.000,-0.004,0,0,46876,6504.8,"make top-final at 8 threads on the lane views of the c93b0fa make signoff build; clock buffer names apart from their nets, converter strips (die 631.8 x 228.96), a root for the right end's registers, SLEW_MARGIN 25; signoff --record: 22 pass incl. drc; open: hold -4.0 ps SS on scan_in[1], scan enable slew 391 ps, clock slew 61.3 ps on 8 pins, IR VSS 2.84%, rtl result entry bits, tool rows; flat: hold -14.4 SS / -24.6 FF, insertion 561.6 ps, block skew 117.5 ps; scan shift passes; power 186.1 mW"
xtc_top/16-hold-fanout,2026-12-24,b8d9ff0,xtc_top,final,0.055,0.000,0.006,0,,55318,7097.0,"as xtc_top/15 with HOLD_SLACK_MARGIN 25 and set_max_fanout 24 in the flow SDC; signoff --only without drc, lvs, equiv, rtl, crossings, gatesim, bench, coverage, mutants: slack and electrical pass; open: clock slew 116.4 ps on 10 pins, IR VSS 2.94%; flat: hold +3.3 SS, -13.6 FF (lane into regfile), insertion 569.1 ps, block skew 116.3 ps SS; 11,741 hold buffers, 1,597 fanout buffers"
xtc_lane/14-make-signoff,2026-12-24,3a8e31a,xtc_lane,final (eco),0.013,0.000,0.006,0,0,36647,5479.6,"lane part of make signoff from a fresh clone with an empty build folder at 8 threads, uninterrupted; identical to xtc_lane/10, 11 and 13 in every figure; SIGNOFF PASS 26 checks; lane-views 61 min"
xtc_top/17-make-signoff,2026-12-24,3a8e31a,xtc_top,final,0.059,0.000,0.004,0,0,55318,7097.0,"top part of the same make signoff (02:01 start, one make, every check of both levels measured); SIGNOFF OPEN 25 passed; open: clock slew 114.2 ps on 12 pins, IR VSS 2.94%, rtl result entry bits, tool rows; scripts: xstate, bench figures, scan shift pass; flat as committed: insertion 569.5 ps, block skew 116.7 ps, hold -13.3 ps FF; flat with the top's SPEF read first (092c001): insertion 610.1 ps SS, block skew 148.7 ps, hold -10.0 ps FF (slice into lane)"
xtc_top/18-lane-entry,2026-12-24,4b69983,xtc_top,final,0.075,0.000,0.001,0,0,55285,7097.9,"make top-final at 6 threads on the lane views of xtc_lane/13; entry buffer beside each lane clock pin, soft blockages at the taps and entry sites; full signoff: 24 pass incl. drc, lvs, gatesim; open: clock slew 90.9 ps on 10 pins, IR VSS 2.86%, rtl, tool rows; record fails on moved figures; flat (092c001): insertion 580.1 ps SS, hold +27.0 SS / +0.9 FF, block skew 116.5 ps SS, 87.2 FF"
xtc_top/19-root-sites,2026-12-24,6350bf2,xtc_top,final,0.057,0.000,0.000,0,,54624,7050.0,"as xtc_top/18 with the column roots put back on their tap sites after the tree builder and far flops moved to a near tree buffer (26) or given a local buffer (10 for 66 flops); make top-final from the clock tree on at 8 threads; signoff --only without drc, equiv, rtl, gatesim, bench, coverage, mutants: every check run passes, clock slew 38.9 ps, IR VSS 2.02%; flat: insertion 595.5 ps SS, hold +27.0 SS / +0.5 FF, block skew 136.8 ps SS (missed), 87.7 FF"
xtc_top/21-leaf-balance,2026-12-24,84b3838,xtc_top,final (eco),0.013,0.000,0.005,0,,,7058.1,"make top-handoff at 4 threads on the lane views of xtc_lane/13 with root pads to 97% of their flops and a leaf pass, the chain order through the lanes first, the result-queue change and the ECO stage; tree stage 5% to 95% of top clock pins 542.4 to 595.8 ps (456.1 to 572.8 before), 13,687 hold buffers; ECO found setup +13.0 hold +4.0 ps and changed nothing; signoff --only without bench, coverage, mutants, gatesim, drc, lvs: 17 pass, equiv and rtl pass on the lane scan pins, fail port skew 52.7 ps at SS, hand-over latches not allowed, levels (setup of the experiment); 33,414 cells without buffers and ties; power 186.7 mW; flat func SS: block skew 165.1 ps (worse than run 19), insertion 567.7 ps, setup -37.2 ps on scan_in into the lanes (old constraints); balancing passes taken out again"
xtc_lane/17-own-tree,2026-12-24,660f0cd,xtc_lane,final (eco),0.014,0.000,0.006,0,0,35842,5199.6,"own core_clk tree in the flow (root, nine trunks, gates or stand-ins, 219 leaves of 24, balanced on M5 wire estimates), test clock mux behind six BUFx2 from a leaf, scan enable rebuffered by location; make lane-views at 5 threads from the placed lane of c93b0fa; insertion 202.1 ps, skew 41.4 ps at SS extracted (297.5 and 78.4 before); sign-off 26 pass, record fails on moved area, power and wire length; power 5.02 mW"
xtc_lane/18-make-signoff,2026-12-24,6c51370,xtc_lane,final (eco),0.014,0.000,0.009,0,0,35842,5199.6,"make signoff at 8 threads on a fresh clone with an empty HOME; the lane's own core_clk tree, identical in every figure to xtc_lane/17 (built at 5 threads); insertion 202.1 ps and skew 41.4 ps at SS, 129.6 and 34.7 at FF; sign-off 26 pass, record fails on area, power and wire length against the stock tree's figures; a second sign-off with --record gave SIGNOFF PASS and renewed signoff.csv"
xtc_top/23-make-signoff,2026-12-24,6c51370,xtc_top,final (eco),0.067,0.000,0.004,0,0,53325,6955.7,"make signoff at 8 threads on a fresh clone with an empty HOME; first with the lane's own tree, scan order through the lanes first, the ECO stage (found setup +34.6 hold +4.2 ps, no change) and the hand-off views; sign-off 26 pass incl. drc, lvs, equiv, gatesim, mutants 26/30 and 19/20; fail rtl (pending row matches nothing), levels (lane record), record (power 173.5 mW); every project script passes but flat_timing: block skew 138.0 ps SS (89.7 FF), insertion 520.4 ps, lane skew 41.4 ps"
xtc_top/24-clock-balance,2026-12-24,865a6dc,xtc_top,eco,0.044,0.000,-0.0004,0,24133 in one box (fresh check),,,"ECO stage at 6 threads on a copy of xtc_top/23's routed top: clock balance on the extracted layout (27 size steps on late leaves, 720 BUFx2 ahead of 504 leaves incl. mixed tree buffers), 32 hold buffers, detail route from the guides with all wires removed, 0 violations by the router's count but 24,133 markers (8,346 shorts to the M2 rails) in one 25 x 18 um box on a fresh check (top record 25); flat: block skew 89.1 ps SS, 66.6 FF (138.0 and 89.7 before), insertion 511.9 ps, hold FF -0.4 ps on one balanced flop; first version with chains on pure leaves only: 136.5 ps; routing over old wires (on xtc_top/21) stopped with DRT-0206 after 1.48M violations; own column trees at the tree stage: 80-105 ps per column on estimates, dropped"
xtc_top/25-eco-routing,2026-12-25,fe2340e,xtc_top,eco,0.043,0.000,0.005,0,32054,,,"ECO stage at 8 threads on xtc_top/23's routed top: flops below buffers whose own flops got a delay chain repaired with 10 ps more hold uncertainty (201 flops), 33 hold buffers; hold +5.2 ps FF and +18.6 SS, setup +42.7 SS on the stage's extraction; sign-off: 22 checks pass, routing fails (32,054 violations) and lvs (6 shapes missing from the GDS); the in-session detail route leaves shorts to the M2 rails and no M2 patches; clock balance turned off in the flow (bd2b8ac)"
xtc_lane/19-make-signoff,2026-12-25,bd2b8ac,xtc_lane,final (eco),0.014,0.000,0.009,0,0,35845,5199.6,"make signoff at 8 threads on a fresh clone with an empty HOME, 00:05 to 03:26; identical to xtc_lane/18 in every figure; SIGNOFF PASS, 27 passed"
xtc_top/26-make-signoff,2026-12-25,bd2b8ac,xtc_top,final (eco),0.070,0.000,0.005,0,0,53325,6955.7,"make signoff at 8 threads on a fresh clone with an empty HOME, 00:05 to 03:26; ECO clock balance off, ECO found setup +41.6 hold +5.4 ps and changed nothing; SIGNOFF PASS xtc_top, 29 passed (levels, record, drc, lvs, rtl, mutants 26/30 and 19/20 included); every project script passes but flat_timing: block skew 137.2 ps SS (89.0 FF), insertion 520.3 ps, lane skew 41.4 ps; not bit-identical to xtc_top/23 from global placement on"
xtc_top/27-eco-route-signoff,2026-12-25,423a2b2,xtc_top,final (eco),0.088,0.000,0.005,0,0,,7012.5,"every sign-off check and flat_timing.sh on the build of top record 25 addendum (run 23 routed top, ECO of 423a2b2 at 5 threads: 720 delay cells ahead of 504 leaves, 201 flops repaired with 10 ps more hold uncertainty, the flow's route step routes the edited top); 28 checks pass, record fails on setup 88.1 ps against 67.3 recorded, renewed with --only slack --record; FLAT TIMING PASS: block skew 90.1 ps SS and 65.6 FF (138.0 and 89.7 before), insertion 512.7 ps SS, lane skew 41.4/34.7 ps, hold FF +5.2 ps"
xtc_lane/20-make-signoff,2026-12-25,d1618fa,xtc_lane,final (eco),0.014,0.000,0.009,0,0,35845,5199.6,"make signoff at 8 threads on a fresh clone with an empty HOME, 04:04 to 08:18; views identical to xtc_lane/19 (Liberty, LEF, netlist checksums; SPEF but its date); SIGNOFF PASS, 27 passed"
xtc_top/28-make-signoff,2026-12-25,d1618fa,xtc_top,final (eco),0.078,0.000,0.004,0,0,53961,7003.8,"make signoff at 8 threads on a fresh clone with an empty HOME, 04:04 to 08:18 (clone fast-forwarded to a394785, runs/ only, before the top's sign-off); ECO: balance 612 delay cells on 450 leaves, 636 cells added, flow's route step routes the top again, hold +4.2 ps FF after routing; SIGNOFF FAIL xtc_top, 28 passed, failed ir: VSS drop 2.2096% against 2.2 on one rail above column 3's regfile fed from one end (M5 straps stop at the regfile's 2 um grid halo); every project script passes, FLAT TIMING PASS: block skew 87.6 ps SS and 62.7 FF, insertion 513.1 ps"
xtc_top/29-hold-margin-10,2026-12-25,a394785,xtc_top,final (eco),0.077,0.000,0.0015,0,,44591,6325.4,"HOLD_SLACK_MARGIN 10 instead of 25 from the tree stage on run 28's placement, 4 threads: 4,071 hold buffers after the tree (13,978 at 25), ECO 1,202 cells added and 1,005 delay cells; sign-off --only power,slack,ir: power 173.66 mW (173.87), hold FF +1.5 ps, VSS drop 2.07% (passes); FLAT TIMING PASS with block skew 97.5 ps SS and 74.6 FF; margin stays 25"
xtc_top/30-grid-halo,2026-12-25,2bd5882,xtc_top,pdn on run 28's floorplan and routed top,,,,,,,,"SRAM grid halo {2 1 2 1} instead of 2 um all round: the five VSS rails at y 132.84 above regfiles fed from one end (farthest point from a via 20.54 um) now fed by the M5 straps (5.00 um at most); run 28's routed top with the grid rebuilt, signal wires unchanged, sign-off --only power,ir: VSS drop 2.0123% (14.086 mV at column 3's regfile's own pin) against 2.2096%, rail at 132.84 7.2 mV; VDD 1.81%; no routing or DRC judged"
xtc_lane/21-make-signoff,2026-12-25,aa45e70,xtc_lane,final (eco),0.014,0.000,0.009,0,0,35845,5199.6,"make signoff at 8 threads on a fresh clone with an empty HOME, 12:20 to 16:33, exit status 0; every sign-off figure that of xtc_lane/20; SIGNOFF PASS, 27 passed"
xtc_top/31-make-signoff,2026-12-25,aa45e70,xtc_top,final (eco),0.076,0.000,0.003,0,0,53979,7005.2,"make signoff at 8 threads on a fresh clone with an empty HOME, 12:20 to 16:33, exit status 0; SRAM grid halo 1 um at top and bottom; ECO: balance 625 delay cells on 466 leaves, 651 cells added, hold +2.6 ps FF after routing; SIGNOFF PASS xtc_top, 29 passed: VSS drop 2.0123% (VDD 1.81%); every project script passes, FLAT TIMING PASS: block skew 90.6 ps SS and 69.5 FF, insertion 512.7 ps"
xtc_top/32-repeat,2026-12-26,73aa20d,xtc_top,final (eco; two builds),0.062,,0.0044,,0,,,"two clones side by side at 4 threads on release 1.1's lane; before the fix (e3d4bc7) placement kept the same cells and places but scan_chain.tcl removed 8,037 ties in the order of their object addresses, so new cells took other database ids and the tree builder took the column roots in another order (4_1_cts: 86 instances and 93 nets differ); ties removed by name (73aa20d): every database from 3_3_place_gp through the ECO stage's 6_final identical byte for byte, GDS and SPEF apart from their dates; ECO: balance 676 delay cells on 482 leaves, 699 cells added, setup +62.3 ps and hold +4.4 ps FF on its check after routing in both (4 threads, not comparable with the release runs at 8); no sign-off"
xtc_top/33-handoff-sdc,2026-12-25,d62fc5c,xtc_top,hand-off views of release 1.1's databases,,,,,,,,"hand-off SDC of both levels written as plain SDC for each mode and corner by flow/handoff_sdc.tcl (make lane-views, make top-handoff on a copy of run 31's build), port budgets with each corner's mean clock arrival folded into the delays; scripts/signoff/handoff_sdc.sh: HANDOFF SDC PASS, every port endpoint within 0.002 ps of sign-off's at 2 levels x 2 modes x 3 corners; on the release 1.1 hand-off SDC HANDOFF SDC FAIL (not plain SDC: source, at_mean_arrival, procs); sign-off not run again"
xtc_top/36-rtl-constants,2026-12-26,89e7771,xtc_top,synthesis (lane stand-in),,,,,,34725,5264.0,"arbiter and result-queue flops that held constants removed (8df16ca, 62bcd9e): 35,161 to 34,725 synthesized cells, 8,029 to 7,839 registers, no arbiter flop with a tied D pin (22 before), 33 result-queue holding flops per slice (54); area is the standard cells of the synthesized netlist; case meetings extended, signoff --only lock,design,bench,coverage,mutants at both levels: top mutants 26 of 30 and 19 of 20, lane 28 of 30 and 18 of 20; rtl, equiv and the flow not run"
xtc_top/34-hold-classes,2026-12-26,ad57df5,xtc_top,tree stage on run 31's placement,,,0.005,,,,,"hold endpoints of the tree stage's repair by class (scripts/flow/hold_classes.py): run 31's 9,378 endpoints and 13,978 buffers, two in three on scan hops that held about +16 ps; estimate against extraction on run 31's routed top within 3.2 ps (scan hops) and 4.7 ps (register paths) for 95%, 21.5 ps at the SRAM inputs; scan chains reordered along the tree, margin 5 ps (25 at the SRAM clock pins), SRAM clock feeds chosen for hold, no test-control hold: 367 endpoints and 673 buffers on the same placement; placement again without its hold repair (f589135): 537 endpoints and 1,064 buffers, 850 cells fewer in all"
xtc_top/37-tree-hold-routed,2026-12-26,904ed5b,xtc_top,final (eco stopped at its check),0.0648,0.000,-0.0034,0,,42342,6163.6,"flow of d721aef from the tree stage on run 31's placement, 8 threads: hold buffers 2,316 at the tree (13,978), 93 at global route, 161 in the ECO stage, clock balance 674 delay cells on 500 leaves; ECO stage stopped with hold -0.1 ps after its routing, final report by hand; sign-off --only placement,power,slack: 42,342 placed cells (53,979), 6,163.6 um2 (7,005.2), 173.37 mW (173.88), setup +64.8 ps SS, hold -3.4 ps FF on cmd_data into the decoder's beat_data (FAIL); flat block skew 89.2 ps SS and 67.1 FF, hold func FF -1.1 ps (FLAT TIMING FAIL); ECO hold margin raised to 12 ps (f62b2de)"
xtc_top/38-candidate-stopped,2026-12-26,f62b2de,xtc_top,ECO stage (stopped in its routing),,,,,,38702,,"whole flow of f62b2de from synthesis at 8 threads on release 1.1's lane, stopped by its memory guard in the ECO stage's detailed routing; no hold repair at placement, 1,222 hold buffers at the tree, 2 at global route, ECO 185 delay cells and 273 hold buffers (458 cells); 38,702 placed cells before the ECO stage, about 39,160 with it; nothing signed off"
xtc_top/39-eco-port-setup,2026-12-26,acc7cc7,xtc_top,ECO stage (stopped at its check),-0.0329,,0.0050,,,,,"record 38's build with the ECO stage of acc7cc7 (margin 12 ps, 10 ps more at the 116 flops that capture from the data input ports), 6 threads: 368 hold buffers, 553 cells added; setup +83.1 ps before routing and -32.9 ps after it on five cmd_data to decoder beat_data paths, through HB4xp67 delay cells put on the port nets (14.7 fF, 210 ps slew), which the repair saw without wires (EST-0027); hold 5.0 ps SS and 8.6 ps FF on the stage's extraction; port nets kept dont_touch in the repair (c5d8d42); sign-off not run"
xtc_top/39-eco-port-setup,2026-12-26,c5d8d42,xtc_top,ECO stage and sign-off in part,0.0580,0.000,0.0082,,,39250,5832.4,"the same build's ECO stage again with the port nets dont_touch in the repair (c5d8d42), 6 threads: 363 hold buffers, 548 cells added, setup +64.2 ps and hold +4.4 ps after its routing; sign-off --only placement,power,slack: setup +58.0 ps SS, hold +8.2 ps FF, 172.68 mW (clock 5.87, leakage 2.123); flat block skew 77.6 ps SS and 63.9 ps FF, flat hold +8.2 ps FF (FLAT TIMING PASS); cells by class: 1,587 hold, 2,373 repair, 185 balance"
xtc_lane/22-make-signoff,2026-12-26,c5d8d42,xtc_lane,final (eco),0.014,0.000,0.009,0,0,35845,5199.6,"make signoff at 8 threads on a fresh clone with an empty HOME, 06:33 to 10:23 (exit status 2 from the top's record check); every sign-off figure that of xtc_lane/21, Liberty models, LEF and netlist identical byte for byte; SIGNOFF PASS, 27 passed; hand-off SDC of 6 files within 0.001 ps of sign-off"
xtc_top/40-make-signoff,2026-12-26,c5d8d42,xtc_top,final (eco),0.058,0.000,0.009,0,0,39265,5833.6,"make signoff at 8 threads on a fresh clone with an empty HOME, 06:33 to 10:23; RTL without constant flops, hold repair at its causes, ECO margin 12 ps with 10 ps more at the data input ports' flops and those ports' nets dont_touch; tree stage 1,222 hold buffers, ECO 197 delay cells on 137 leaves and 366 hold buffers; SIGNOFF FAIL xtc_top on record alone (cell area 5,833.6 and wire 425,186 against release 1.1's 7,005.2 and 450,974), 28 passed, rtl proves all 7,895 registers; every project script passes, HANDOFF SDC PASS, FLAT TIMING PASS: block skew 75.7 ps SS and 64.2 FF, hold +8.7 ps FF; 172.67 mW, clock 5.87, leakage 2.123; runs/signoff.csv renewed and sign-off of the same build again, see the record"
xtc_top/41-eco-delay-cells,2026-12-26,32b63c6,xtc_top,ECO stage and sign-off in part,0.0581,0.000,0.0087,,,39266,5833.7,"copy of the release build (run 40), ECO stage again at 6 threads with delay cells by hand at endpoints that the repair leaves below its margin: one HB4xp67 before cmd_data[40]'s flop, hold after the stage's routing +8.7 ps at FF (release +0.4), setup +65.7 ps; sign-off --only placement,slack: setup +58.1 ps, hold +8.7 ps; resizer debug: nothing inserted at either driver of that endpoint, reason not found; not in release 1.2"
