run,date,commit,level,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,area_um2,note
xtc_lane/02-first-place,2026-12-22,39bc440,xtc_lane,place,-0.295,-394.651,0.022,0.194,,39235,4907.4,"outline from synthesis at 58%; stock adder map; gradient multiplier carry chain 1.18 ns; utilization 62%"
xtc_lane/03-abc-adders,2026-12-22,39bc440,xtc_lane,place,-0.135,-119.209,0.022,0.194,,50304,6324.4,"adders mapped by ABC; MAC multiply stage 1.01 ns; scan_en buffered, chain by location; utilization 80%"
xtc_top/01-first-place,2026-12-22,0e453c2,xtc_top,place,-0.470,-61.674,0.018,,,,66844,"estimate on the lane stand-in; no slice regions; placement repair_design only; worst path result_queue lost count"
xtc_top/01-first-place-regions,2026-12-22,0e453c2,xtc_top,place,-2.351,-1487.451,0.025,,,53062,68369,"estimate on the lane stand-in; slice regions in global placement; repair_timing; worst path slice 0 result queue to the arbiter across the die; scan_en unbuffered"
xtc_lane/04-rtl-update,2026-12-22,39bc440,xtc_lane,place,-0.183,-236.030,0.021,0.194,,49076,6178.0,"RTL of the working tree after coefficient-file and MAC edits; error subtract and saturation 1.06 ns; early sign-off PARTIAL, all judged checks pass; utilization 78%"
xtc_lane/05-views,2026-12-22,39bc440,xtc_lane,place,-0.211,-252.945,0.025,0.194,,49261,6207.1,"rebuilt for further RTL edits; views for the top written from this database"
