run,commit,stage,lanes,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-l2,d828328,synthesis,2,80261,,,,,,16825,runs/synth_lanes.rst
synth-l4,d828328,synthesis,4,84589,,,,,,17360,runs/synth_lanes.rst
synth-l8,d828328,synthesis,8,92984,,,,,,18416,runs/synth_lanes.rst
place-1,82e57f0,detailed placement and global route,2,80228,-274.7,-9566.9,-5.6,0,,17971,runs/place_1.rst
ci-1,a2618f1,detailed placement (CI variant),2,80225,,,,,,,runs/ci_flow.rst
place-1b,dd68e1f,detailed placement and global route,2,79580,-278.4,-12027.7,-5.6,0,,17959,runs/place_2.rst
place-2,186aa1d,detailed placement and global route,2,79217,-229.0,-31087.7,-8.6,0,,18025,runs/place_2.rst
place-3,53aff28,detailed placement,2,77374,-33.9,-840.1,-8.6,,,18006,runs/place_3.rst
place-4,3b56ffb,detailed placement,2,78360,-81.7,-1048.5,-5.6,,,18211,runs/route_1.rst
route-1,3b56ffb,GDS and whole sign-off,2,97067,-137.3,-8697.0,-93.9,0,4,19978,runs/route_1.rst
be-cts-1,b46208c,clock tree (nearest SRAM leaf),2,,-107.5,-10442.8,11.2,,,,runs/back_end_1.rst
be-cts-2,b46208c,clock tree,2,95709,-110.5,-4581.3,6.6,,,19754,runs/back_end_1.rst
be-grt-3,b46208c,global route (quick repair),2,95973,-315.8,-182971.8,-104.6,0,,19817,runs/back_end_1.rst
be-final-1,b46208c,detailed route and fill,2,95973,-319.5,-164056.8,-112.7,0,4,19817,runs/back_end_1.rst
route-2,3a5e90b,GDS and whole sign-off,2,99281,-81.3,-3051.0,-31.1,0,0,20244,runs/route_2.rst
cts-v1,f64327d,clock tree (trial),2,,-1.7,,0.0,,,,runs/cts_trials.rst
cts-v2,f64327d,clock tree (trial),2,,-0.8,,-61.8,,,,runs/cts_trials.rst
cts-b2,f64327d,clock tree (trial),2,,0.1,,0.0,,,,runs/cts_trials.rst
cts-h1,f64327d,clock tree (trial),2,,0.2,,0.0,,,,runs/cts_trials.rst
cts-h2,f64327d,clock tree (trial),2,,-0.7,,0.0,,,,runs/cts_trials.rst
pdn-1,f7d6bf2,power grid on route-2 database (ir; grid DRC and first global route),2,99281,,,,0,0,,runs/pdn_1.rst
cts-o1f,3489bef,clock tree (trial),2,,0.2,,0.0,,,,runs/cts_trials.rst
cts-r3,ee0de6a,clock tree (trial on route-3 placement),2,,-24.4,-71.1,0.0,,,,runs/cts_trials.rst
route-3,b6e4915,clean make signoff: GDS and whole sign-off,2,91656,-38.7,-302.2,-24.1,0,0,13252,runs/route_3.rst
route-3f,b9317f0,ECO again on route-3 routing: finish and whole sign-off,2,91785,-55.5,-593.4,7.2,0,0,13263,runs/route_3f.rst
cts-ta,00bb1ec,clock tree (trial on route-3 placement; gate delays),2,,-0.2,-0.2,0.0,,,,runs/cts_trials.rst
cts-tb,00bb1ec,clock tree (trial; 30 ohm clock wire),2,,-0.3,-0.3,0.0,,,,runs/cts_trials.rst
cts-tc,00bb1ec,clock tree (trial; 30 ohm wire and buffer distance 60),2,,-5.9,-28.7,0.0,,,,runs/cts_trials.rst
route-4,00bb1ec,clean make signoff stopped after global route (repair margins),2,,-115.6,-8471.4,-44.1,0,,,runs/route_4.rst
grt-td,b8a0587,global route (trial on cts-ta tree; no repair margins),2,,-45.8,-579.3,6.0,0,,,runs/route_4.rst
route-5,2cb51eb,clean make signoff: GDS and whole sign-off,2,91952,-66.7,-426.0,7.9,0,0,13276,runs/route_5.rst
eco-te,2cb51eb,ECO (trial on route-5 routing; placement estimate under the extraction),2,,-59.6,-541.6,10.0,0,0,,runs/route_5.rst
round2,2cb51eb,global route (trial on route-5's global route: own route and a second repair),2,,-6.0,-6.0,-30.5,,,,runs/route_6.rst
slewm,2cb51eb,global route (trial on route-5's global route: own route and slew repair with 25% margin),2,,-78.7,-4427.7,-30.9,,,,runs/route_6.rst
c6,2cb51eb,clock tree and global route (trial on route-5 placement; far sinks on a copy of the tree buffer),2,,-39.0,-400.3,-2.1,,,,runs/route_6.rst
c6b,2cb51eb,clock tree and global route (trial; copy at the far sinks and second global-route repair),2,,-10.9,-19.2,13.2,,,,runs/route_6.rst
eco2,2cb51eb,ECO (trial; second pass on route-5's ECO result),2,,-81.6,-514.3,9.6,0,,,runs/route_6.rst
route-6,810f68b,clean make signoff: GDS and whole sign-off (ECO run again after 793e74e's stopped),2,92550,-2.1,-2.1,7.4,0,0,13435,runs/route_6.rst
split,780e807,clock tree and global route (trial on route-6 placement; gate copies for far groups; stopped at DPL-0033 after the first repair),2,,-47.0,-1558.7,-3.9,,,,runs/route_7.rst
split2,780e807,clock tree and global route (trial on route-6 placement; gate copies and late gates up the tree within 30 um),2,,-1.0,-1.3,15.0,,,,runs/route_7.rst
ecoslew,780e807,ECO (trial on route-6 routing; buffers for long-wire slew),2,,-5.4,-5.8,7.9,0,0,,runs/route_7.rst
ecovt,9a73cae,threshold-voltage ECO (trial on ecoslew's result),2,,2.4,0.0,7.9,,,,runs/route_7.rst
route-7,9a73cae,clean make signoff: GDS and whole sign-off (SIGNOFF FAIL on one clock pin's slew at TT),2,92182,10.5,0.0,0.5,0,0,13395,runs/route_7.rst
route-7b,1e04d9e,route-7 continued from its ECO (clock pin moved): GDS and whole sign-off (SIGNOFF PASS),2,92181,6.1,0.0,0.5,0,0,13395,runs/route_7.rst
route-8,f8a3c06,release run: clean make signoff in one go (SIGNOFF PASS 28) then views and signoff run --release (SIGNOFF PASS 29),2,92181,6.1,0.0,0.5,0,0,13395,runs/route_8.rst
synth-1.1,a581de2,synthesis (one multiplier per projection unit),2,74254,,,,,,16203,runs/synth_1_1.rst
synth-h-1.0,f8a3c06,hierarchical synthesis for the split by unit,2,84699,,,,,,17654,runs/synth_1_1.rst
synth-h-1.1,a581de2,hierarchical synthesis for the split by unit,2,77580,,,,,,16697,runs/synth_1_1.rst
rate-1,f8a3c06,rate bench on the 1.0 RTL (LANES 2 4 8),,,,,,,,,runs/rate_1.rst
rate-1b,a581de2,rate bench on the 1.1 RTL (LANES 2 4 8),,,,,,,,,runs/rate_1.rst
route-9a,d04dda0,global route with 14 um bank channels (6 overflows after 50 extra rounds; repair crawled; stopped),2,,-471.3,-211117.3,-45.9,6,,,runs/route_9.rst
route-9,09876f0,first 1.1 pass: global route (no overflow) and detailed route (0 markers); ECO stopped with 291 router markers,2,,-0.1,-0.1,-9.3,0,0,,runs/route_9.rst
eco-pad,09876f0 + padding trial,ECO with a site of padding on moving cells (the same DRT-1231; stopped),2,,,,,,,,runs/route_9.rst
route-9n,09876f0,route-9's routed database finished without the ECO: GDS and whole sign-off (SIGNOFF FAIL 24 passed),2,85905,-25.2,-650.3,-2.7,0,0,12468,runs/route_9.rst
eco-x,09876f0 + trial script,ECO detailed route of route-9's repair in a fresh session with the two DRT-1231 nets stripped (0 markers in 818 s),2,,,,,,0,,runs/route_10.rst
route-10,339a75f,second 1.1 pass through the ECO to GDS and whole sign-off (SIGNOFF FAIL 24 passed: slack clocks and electrical fail only on pending rows that no longer stand; record open),2,86006,5.5,0.0,10.3,0,0,12491,runs/route_10.rst
cts-x,339a75f + late-gate move check,tree stage and global route on route-10's placement with late-gate moves checked and put back (global route setup -2.7 ps; hold +15.0 ps at FF),2,,-2.7,-3.9,15.0,0,,,runs/route_10.rst
route-11a,890d2bb,trial: the AHB repair with route-10's flow (no late-gate check) on 7 threads; placement equal to route-11's; stopped after global route (setup -164.0 ps),2,,-164.0,-2702.1,4.3,0,,,runs/route_11.rst
route-11,339f640 (ECO and earlier stages from e7656ab by hash),1.1 with the AHB slave repair to GDS and whole sign-off with --record (SIGNOFF FAIL 26 passed: port skew 75.3 ps on 2 port registers; listed in pending),2,87307,0.2,0.0,0.4,0,0,12675,runs/route_11.rst
route-11s,44a2063 (ECO and earlier stages of route-11 by hash),trial: the scan-end stage on route-11's ECO database to GDS and whole sign-off with --record in the clone (SIGNOFF PASS 27 passed; port skew 26.6 ps at SS),2,87309,1.2,0.0,0.7,0,0,12676,runs/route_12.rst
route-12,44a2063 (synthesis to the ECO at 72dc6a3 in the same clone from an empty build; equal stage hashes),1.1 release run: scan-end stage to GDS and whole sign-off with --record (SIGNOFF PASS 27 passed; port skew 26.6 ps at SS),2,87309,1.2,0.0,0.7,0,0,12676,runs/route_12.rst
