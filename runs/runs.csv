run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-d32,2026-12-20,4ce708b,synthesis,+0.45,0.00,,,,315898,24409,trial placement slack; runs/synthesis.rst
synth-d48,2026-12-20,4ce708b,synthesis,-0.97,-4.85,,,,378943,28599,trial placement slack; runs/synthesis.rst
synth-d56,2026-12-20,4ce708b,synthesis,-1.73,-8.16,,,,409496,30059,chosen depth; runs/synthesis.rst
place-d48-0.55-60,2026-12-20,ea017a7,global route,+1.017,0.00,,907,,,,density 0.55; runs/first_placement.rst
place-d48-0.30-60,2026-12-20,ea017a7,global route,+1.274,0.00,,555,,599022,50888,overflow in edges; gap 3-4 holds 471; runs/first_placement.rst
place-d48-0.30-80,2026-12-20,ea017a7,global route,+0.928,0.00,,37,,,,80 um gaps trial; runs/first_placement.rst
place-d48-nontd,2026-12-20,ea017a7,detailed place,-0.606,,,,,534439,39164,no timing-driven placement; runs/first_placement.rst
place-d56-80-td,2026-12-20,2f95f73,detailed place,+0.967,0.00,,27,,651913,53176,80 um gaps; timing-driven placement kept; runs/placement_80um.rst
place-d56-80-notd,2026-12-20,2f95f73,global route,-0.476,-4.771,,2325,,582491,42752,no timing-driven placement: channel east end overflows; runs/placement_80um.rst
cts-stock,2026-12-20,472c425,clock tree,,,,,,,,core insertion 4.63-4.97 ns ss estimate; skew 0.34; runs/clock_tree.rst
cts-gate-copies,2026-12-20,472c425,clock tree,,,,,,,,2085 gate copies: core insertion 4.74-5.01 ns; skew 0.27; runs/clock_tree.rst
cts-own-trunk,2026-12-20,472c425,clock tree,,,,,,,,H-tree trunk: core insertion 3.65-4.57 ns; skew 0.93; runs/clock_tree.rst
route-after-tree,2026-12-20,472c425,global route,,,,1549,,,,reserve 20% density 0.30: east end and gap 3-4; runs/routing_congestion.rst
route-fifo-fence,2026-12-20,472c425,global route,,,,15481,,,,FIFO entries held in the columns; runs/routing_congestion.rst
route-channel-549,2026-12-20,472c425,global route,,,,2220,,,,channel 549 um and 100 um gaps; runs/routing_congestion.rst
route-pad-d25,2026-12-20,472c425,global route,,,,1,,,,reserve 5% padding one site density 0.25 met1 10%; runs/routing_congestion.rst
layout-1,2026-12-20,e5de158,final,+1.042,0.00,+0.093,0,0,711532,59849,flow timing; sign-off shift hold -0.142 slew 67 pins ports 57; runs/signoff_timing.rst
layout-2,2026-12-20,e5de158,final,+2.012,0.00,+0.141,0,0,727727,61056,flow timing; sign-off shift hold -0.239 slew 28 pins ports 8; runs/signoff_timing.rst
layout-3,2026-12-20,e5de158,final,+0.612,0.00,+0.135,0,0,731171,60916,crossing delay cells; whole sign-off run before the net renaming: setup +0.760 shift hold -0.425; rerun after it: shift hold +0.442; slew 29 pins; runs/first_signoff.rst
layout-4,2026-12-20,e5de158,final,+1.164,0.00,+0.130,0,0,721292,61337,placement repaired after legalising; core skew 0.70 ss; sign-off setup +1.164 shift hold -0.211 slew 25 pins; runs/signoff_timing.rst
signoff-1,2026-12-20,1bc1f3a,signoff,+0.760,0.00,+0.080,0,0,731171,60916,full run and reruns on layout-3; hold of the rerun (func ff +0.080; shift ss +0.442 tt +0.227 ff +0.123); electrical slew 29 pins; runs/first_signoff.rst
cts-4,2026-12-20,e3c5a7c,cts,,,,,,,,designed core trunk and FIFO regions; core 4.758-5.109 ns skew 0.350 at ss on placement estimates (stock on the same placement 4.520-7.755 skew 3.235); pkt skew 0.977 open; runs/clock_tree.rst
layout-5,2026-12-20,60c7d6e,final,+1.179,0.00,+0.093,0,0,739806,61688,stock core tree; held nets repaired and routed stages extracted as at sign-off; 2 gcell edges over the adjusted capacity and none short of tracks; sign-off slack electrical clocks pass; core 4.667 ns skew 0.429 at ss; runs/closure.rst
layout-6,2026-12-20,4831299,final,+1.415,0.00,+0.043,0,0,746725,61276,designed core tree and one tie cell a load; sign-off slack electrical clocks and 18 other checks pass; core 4.522 ns skew 0.483 at ss; power 99.7 mW; runs/closure.rst
signoff-2,2026-12-20,bed3aa2,signoff,+1.415,0.00,+0.043,0,0,746725,61276,make signoff from a clean checkout; SIGNOFF PASS 29 checks; own clock-tree check fails on core insertion 4.522 ns at ss; runs/closure.rst
release-1.0,2026-12-20,bed3aa2,signoff,+1.415,0.00,+0.043,0,0,746725,61276,signoff run --release on the build of signoff-2; SIGNOFF PASS 30 checks; record within 2% of runs/signoff.csv; own clock-tree check fails on core insertion; runs/release_1.0.rst
tree-n1,2026-12-20,2665183,final,+1.865,0.00,+0.088,,,,,core_clk on the north edge and mux2i_4 root and clock-inverter trunk to 21 branch points and 78 taps; core 2.906 ns skew 0.334 at ss; sign-off with --only: electrical (6 slew misses on tree nets) and clocks (865 clock pins over 0.15 ns at tt) fail; runs/clock_tree_1.1.rst
tree-n4,2026-12-20,8bf59ea,final,+1.262,0.00,+0.091,,,768710,,leaves sized for sharp edges; core 3.066 ns skew 0.395 at ss; 19 sign-off checks pass with --only; hand-off read-back fails on the model's input hold at ss (0.31 ns from flat); runs/clock_tree_1.1.rst
tree-n5,2026-12-20,701b8cc,final,+1.597,0.00,+0.044,1,0,,,other trees with the builder's own cells; core 3.071 ns skew 0.377 at ss; pkt 2.72-2.85 ns; hand-off read-back passes 13 of 13; runs/clock_tree_1.1.rst
signoff-3,2026-12-20,0c13859,signoff,+1.596,0.00,+0.042,0,0,758574,62466,make signoff from a clean checkout; SIGNOFF PASS 29 checks; own scripts pass: clock tree 3.071 ns skew 0.377 at ss and hold account 1.05%; 1 gcell edge over the adjusted capacity and none short of tracks; runs/release_1.1.rst
release-1.1,2026-12-21,0c13859,signoff,+1.596,0.00,+0.042,0,0,758574,62466,signoff run --release on the build of signoff-3; SIGNOFF PASS 30 checks and record within 2% of runs/signoff.csv; own scripts pass on the same layout; runs/release_1.1.rst
scan-t5,2026-12-21,-,final,,,,,,,,scan_clk on the north edge at x = 2370 um with clkbuf_16 and clkinv_16 every 1.6 mm; scan_clk 3.889 ns and core_clk 3.022 ns at ss; the final report stopped the flow on 0.50 ns of slew at a core trunk input; runs/scan_clock_1.2.rst
scan-t6,2026-12-21,-,final,+1.300,0.00,+0.068,,,,,core trunk stage 1.15 mm and balancing to the core tree's mean; scan_clk 3.529 ns and core_clk 2.973 ns at ss; runs/scan_clock_1.2.rst
scan-t7,2026-12-21,-,final,+1.182,0.00,+0.112,,,,,mux2_8 packet root and delay cells taken back in the ECO and wires read before constraints; scan_clk 3.646 ns at ss with two branches partly on met1; runs/scan_clock_1.2.rst
scan-t8,2026-12-21,-,final,,,,,,,,pin at x = 2300 um and branch nets marked as clock nets; scan_clk 3.593 ns at ss; the final report stopped the flow on 0.62 ns of slew at a branch cell; runs/scan_clock_1.2.rst
scan-t9,2026-12-21,-,final,+2.021,0.00,+0.080,,,,,branch stage 1.0 mm and a clock on scan_clk in the routing session; scan_clk 3.559 ns and core_clk 3.035 ns at ss; eight sign-off timing checks pass with --only; runs/scan_clock_1.2.rst
scan-t10,2026-12-21,-,global_route,,,,,,,,pin beside core_clk and packet root at the middle of its sinks; detailed placement failed in global routing (DPL-0036); runs/scan_clock_1.2.rst
scan-t11,2026-12-21,-,final,,,,,,,,pin at x = 2050 um; scan_clk 3.608 ns at ss set by the packet tree; runs/scan_clock_1.2.rst
scan-t12,2026-12-21,-,final,,,,,,,,pin at x = 2300 um with placement balancing to within 0.1 ns; scan_clk 3.591 ns and core_clk 3.071 ns at ss; runs/scan_clock_1.2.rst
scan-t14,2026-12-21,2b86fe6,final,+2.165,0.00,+0.082,,,,,cell and reg branches from the core root; scan_clk 3.564 ns and core_clk 3.061 ns at ss; every branch net over 98% on met3 and met4 but one; a second build reproduced it bit for bit; runs/scan_clock_1.2.rst
signoff-4,2026-12-21,e1e6979,signoff,+2.166,0.00,+0.082,0,0,749509,61709,make signoff from a clean checkout; SIGNOFF PASS 29 checks; own scripts pass but the clock tree: scan_clk insertion in shift 3.564 ns at ss against 3.5 (2.025 tt and 1.355 ff); core 3.061 ns skew 0.361; hold account 0.78%; runs/release_1.2.rst
release-1.2,2026-12-21,e1e6979,signoff,+2.166,0.00,+0.082,0,0,749509,61709,signoff run --release on the build of signoff-4; SIGNOFF PASS 30 checks and record within 2% of runs/signoff.csv; own scripts pass on the same layout but the clock tree (scan_clk 3.564 ns in shift at ss; pending); runs/release_1.2.rst
scan-t15,2026-12-21,-,final,,,,,,,,gates of up to 10 registers within 120 um driving them where light and one hub for 41 paths: 47 slew misses of 0.60 ns at the path cells stopped the final report; runs/clock_tree_1.3.rst
scan-t16,2026-12-21,e0869a2,final,+1.203,0.00,+0.080,,,,,three clkinv_8 sub-hubs; 195 gates drive their registers; balance stage after fill; scan_clk 3.407 ns and core_clk 2.812 ns at ss; packet tree 2.596 ns behind a clkbuf_1 on 31 um; built again at eight threads with the same final DEF; runs/clock_tree_1.3.rst
scan-t18,2026-12-21,-,final,,,,,,,,T15's gate groups with four sub-hubs: 4155 delay cells and 6 slew misses up to 0.59 ns at trunk inputs stopped the final report; runs/clock_tree_1.3.rst
scan-t17,2026-12-21,5d89e09,final,+1.204,0.00,+0.080,,,,,balance stage also removes chain buffers of the builder's trees; packet tree 2.456 ns; scan_clk 3.362 ns set by the cell tree; runs/clock_tree_1.3.rst
scan-t19,2026-12-21,5d89e09,final,+1.204,0.00,+0.080,,,,,T17's scripts at eight threads; final DEF equal to T17's; runs/clock_tree_1.3.rst
scan-t20,2026-12-21,40e9842,final,+1.071,0.00,+0.058,,,,,cell root mux2_8; cell_clk 1.868 ns; scan_clk 3.312 ns and core_clk 2.828 ns at ss; T21 rebuilt it from the committed scripts bit for bit; runs/clock_tree_1.3.rst
scan-t23,2026-12-21,5d89e09,signoff,,,,,,,,signoff run --only power clocks electrical on T19: all pass; clock network power 19.68 mW against 18.89 in release 1.2; clock-pin slew 131 ps at tt; runs/clock_tree_1.3.rst
scan-t22,2026-12-21,-,final,+0.886,0.00,+0.058,,,,,delay cells clkbuf_1 in the tree stage: clock power 17.70 mW but scan_clk 3.399 ns and core skew 0.413 ns with a trunk net 845 um on met1; runs/clock_tree_1.3.rst
scan-t24,2026-12-21,83621f4,final,+1.076,0.00,+0.058,,,,,T20 with the delay cells swapped to clkbuf_1 once routed: clock power 18.01 mW; scan_clk 3.359 ns and core_clk 2.874 ns at ss; runs/clock_tree_1.3.rst
scan-t25,2026-12-21,83621f4,final,+1.076,0.00,+0.058,,,,,T24's scripts as committed from the floorplan on; final DEF equal to T24's; runs/clock_tree_1.3.rst
scan-t26,2026-12-21,275c34d,final,+1.075,0.00,+0.058,,,,,delay cells in front of a clock buffer keep clkbuf_2 and the slowest chain buffer goes first: scan_clk 3.321 ns and core_clk 2.837 ns at ss; packet tree 2.420 ns; runs/clock_tree_1.3.rst
signoff-5,2026-12-21,275c34d,signoff,+1.076,0.00,+0.053,0,0,762830,63007,make signoff from a clean checkout; SIGNOFF PASS 29 checks; own scripts pass: scan_clk insertion in shift 3.321 ns at ss (1.901 tt and 1.289 ff) skew 0.302; core 2.837 ns; shift window 0.155; hold account 0.50%; clock power 18.06 mW; final DEF equal to scan-t26; runs/release_1.3.rst
release-1.3,2026-12-21,275c34d,signoff,+1.076,0.00,+0.053,0,0,762830,63007,signoff run --release on the build of signoff-5; SIGNOFF PASS 30 checks and record within 2% of runs/signoff.csv; runs/release_1.3.rst
area-a1,2026-12-21,-,final,+1.447,0.00,+0.089,,0,726622,,placement's virtual repair not kept; 18681 placement and repair buffers; build lost with the machine; runs/area_1.4.rst
area-a2,2026-12-21,-,final,+0.625,0.00,+0.088,,0,747169,,a1 and no buffering asked of the setup repair after the clock tree; it sized up about 18000 cells instead; 14153 buffers; runs/area_1.4.rst
area-a4,2026-12-21,-,final,+1.487,0.00,+0.094,,0,730817,,a2 with fanout trees and power recovery; 19372 buffers; runs/area_1.4.rst
area-a5,2026-12-21,-,final,+1.544,0.00,+0.093,,0,735224,,fanout trees and a setup repair sequence that the repair ignored; 19691 buffers; runs/area_1.4.rst
area-a6,2026-12-21,-,global_route,,,,6,,,,a5 at placement density 0.45: global route 6 edges short of tracks; about 600 fewer buffers at placement; runs/area_1.4.rst
area-a7,2026-12-21,-,final,+0.205,0.00,+0.093,,0,690535,,a1 with fanout trees and the setup repair's few-cells option; 15233 buffers; runs/area_1.4.rst
area-a8,2026-12-21,-,final,+0.153,0.00,+0.090,,0,699207,,a7 with one pass of sizing on failing drivers; 13439 buffers; runs/area_1.4.rst
area-a9,2026-12-21,-,final,,,,,0,703262,,a7 with three passes of sizing on every net over 0.4 ns; 9140 buffers; logic 537000 um2; final report not read; runs/area_1.4.rst
area-a10,2026-12-21,-,final,+0.373,0.00,+0.056,0,0,686307,46971,a9 without sizes that push the input net over 0.4 ns; 10067 buffers; 103.2 mW; scan_clk 3.313 ns; hold account 0.53%; runs/area_1.4.rst
area-a11,2026-12-21,e4dd7cb,final,+0.373,0.00,+0.056,0,0,686307,46971,a10's scripts as committed; final DEF equal to a10's; runs/area_1.4.rst
area-a10-t6,2026-12-21,e4dd7cb,final,+0.373,0.00,+0.056,0,0,686307,46971,a10 at six threads from the floorplan; final DEF equal to a10's; runs/area_1.4.rst
area-a10-t4,2026-12-21,e4dd7cb,final,+0.373,0.00,+0.056,0,0,686307,46971,a10 at four threads from the floorplan; final DEF equal to a10's; runs/area_1.4.rst
area-a10-seed,2026-12-21,e4dd7cb,final,+0.322,0.00,+0.022,0,0,683370,46487,a10 with the detailed router's seed set: scan_clk 3.273 ns (0.040 from a10) from core_trunk_50_net 87 um shorter; 10007 buffers; runs/area_1.4.rst
buffer-floor-1.3,2026-12-21,275c34d,analysis,,,,,,,,make buffer-floor on the rebuilt release 1.3 layout: 6179 of 26109 placement and repair buffers needed at the 0.5 ns limit (8467 at the flow's 0.4 ns aim); 20064 needed by nothing; runs/buffer_floor.rst
area-a12,2026-12-21,-,final,+0.390,0.00,+0.092,0,0,688772,47752,trunks routed first; tree buffers at a group member; sizing keeps gates and synchronizers; other trees' 114 gates at their registers: reg tree skew 0.646 ns and shift window 0.441 ns; dropped; runs/area_1.4.rst
area-a13,2026-12-21,-,final,+0.446,0.00,+0.101,0,0,688748,,a12 without moving the gates and registers not sized after the tree: 58 limit misses left to the ECO; scan_clk 3.277 ns; runs/area_1.4.rst
area-a13-seed,2026-12-21,-,final,-0.067,,+0.101,0,0,688763,,a13 with the router's seed set: scan_clk 3.274 ns; the ECO's reroute of 1616 nets cost one path 0.5 ns; runs/area_1.4.rst
area-a14,2026-12-21,1cfaf27,final,+0.213,0.00,+0.101,0,0,686742,47051,a13 with registers sized after the tree: 10097 buffers; 102.41 mW; scan_clk 3.240 ns skew 0.569; shift window 0.385; reg tree skew 0.403; runs/area_1.4.rst
area-a14-seed,2026-12-21,1cfaf27,final,+0.238,0.00,+0.101,0,0,686706,,a14 with the router's seed set: scan_clk 3.242 ns (0.002 from a14); runs/area_1.4.rst
area-a15,2026-12-21,-,final,+0.213,0.00,+0.101,0,0,686742,47051,a14 with the tree builder's skew limit at 0.2 ns: figures equal to a14's; runs/area_1.4.rst
signoff-6,2026-12-21,1cfaf27,signoff,+0.213,0.00,+0.100,0,0,686742,47051,make signoff from a clean checkout; SIGNOFF PASS 28 checks (lock not readable in that checkout); own scripts pass: 10097 placement and repair buffers; 102.41 mW; scan_clk 3.240 ns skew 0.569; shift window 0.385; hold account 0.73%; trunk nets 0.4 um on met1/met2; final DEF equal to area-a14; runs/release_1.4.rst
release-1.4,2026-12-21,1cfaf27,signoff,+0.213,0.00,+0.100,0,0,686742,47051,signoff run --release on the build of signoff-6; SIGNOFF PASS 30 checks; lock passed; record within 2% of runs/signoff.csv; runs/release_1.4.rst
reg-b1,2026-12-21,-,final,+0.176,0.00,+0.101,,,,,release 1.4's 12_fill with the balance stage sizing the other trees: reg tree skew 0.403 -> 0.062; scan_clk skew 0.337; shift window 0.184; runs/reg_tree.rst
reg-b2,2026-12-21,2601a35,final,+0.176,0.00,+0.101,,,,,whole flow with the new balance stage: final DEF equal to reg-b1; runs/reg_tree.rst
reg-b2-seed,2026-12-21,2601a35,final,+0.235,0.00,,,,,,reg-b2 with the router's seed set; runs/reg_tree.rst
eco-b3,2026-12-21,2601a35,final,+0.334,0.00,+0.101,,,,,reg-b2's 12_balance with the ECO that reroutes only changed cells' nets and keeps nets under 95% of the slew limit: 1071 and 270 nets routed again; scan_clk 3.252 ns; runs/eco_timing.rst
eco-b3-seed,2026-12-21,2601a35,final,+0.332,0.00,,,,,,eco-b3 on reg-b2-seed's 12_balance with the router's seed set; runs/eco_timing.rst
spares-s0,2026-12-21,-,final,,,+0.092,,,,,84 spare groups on a14's scripts; nearest spare 174 um from the receive FIFO's peer-reset gate: runs/spare_cells.rst
spares-s1,2026-12-21,-,final,+0.351,0.00,+0.045,0,0,691637,47823,86 spare groups (6456 um2) on a14's scripts; sign-off structure, equiv, placement, electrical, routing, lvs, power, slack, clocks, constrained passed; runs/spare_cells.rst
late-b4,2026-12-21,61eaad7,final,+0.338,0.00,+0.047,,0,,,spares with the new balance and ECO: packet tree 0.24 ns late in shift; shift window 0.293; scan_clk skew 0.443 insertion 3.340; runs/reg_tree.rst
late-b5,2026-12-21,-,cts,,,,,,,,b4 with the other trees built from clock cells only: packet tree 2.455-2.551 ns at the tree stage (b4 2.364-2.419): dropped; runs/reg_tree.rst
late-b6,2026-12-21,-,final,,,,,,,,b4's 12_balance with the shift ECO taking out the packet tree's buf_12 level: shift window 0.180; scan_clk skew 0.332 insertion 3.228; runs/reg_tree.rst
late-b7,2026-12-21,f8451c3,final,+0.351,0.00,+0.091,1,0,691032,47968,all scripts of release 1.5: reg tree skew 0.054; scan_clk skew 0.337 insertion 3.218; shift window 0.183; 10043 buffers; 102.38 mW; sign-off slack clocks electrical structure crossings constrained placement routing antenna power passed; runs/reg_tree.rst
late-b7-seed,2026-12-21,f8451c3,final,+0.349,0.00,,,0,,,late-b7 with the router's seed set; runs/eco_timing.rst
late-b8,2026-12-21,54c6c46,final,+0.351,0.00,+0.091,1,0,691032,47968,late-b7's scripts at four threads: final DEF equal to late-b7; make eco-check passed (the ECO failed at 10 ns); runs/eco_timing.rst
late-b9,2026-12-21,-,final,,,,,,,,b8 with each dropped buffer replaced by a copy of the shared cell and a slew pass on every cell over 0.2 ns at ss: the pass sized about 170 cells and widened the cell and packet trees' spread: dropped; runs/reg_tree.rst
late-b10,2026-12-21,-,final,+0.342,0.00,+0.015,,0,,,copies of the shared cell for a late tree's buffer level; shift window 0.205 (the core tree's own tail); scan_clk skew 0.336 insertion 3.259; clock gates 188.4 ps; eco-check passed at 10 ns and failed at 12.86 ns; runs/reg_tree.rst
late-b10-seed,2026-12-21,-,final,+0.220,0.00,+0.047,,,,,late-b10 with the router's seed set: shift window 0.212; scan_clk 3.265 ns; runs/reg_tree.rst
late-b11,2026-12-21,4dfdfd7,final,+0.339,0.00,+0.015,,0,,,delay cells above the core tree's latest registers keep clkbuf_2: core skew 0.314 insertion 2.717; scan_clk skew 0.314 insertion 3.237; shift window 0.184; both ECO passes found nothing (shift hold at ff +0.015); runs/reg_tree.rst
late-b11-seed,2026-12-21,4dfdfd7,final,+0.217,0.00,+0.047,,,,,late-b11 with the router's seed set: scan_clk 3.241 ns skew 0.322; shift window 0.189; runs/reg_tree.rst
late-b12,2026-12-21,144dd9c,final,+0.298,0.00,+0.094,,0,,,the ECO also repairs hold under the 0.05 ns margin: shift hold at ff +0.133; the scripts of the closing run; runs/eco_timing.rst
late-b12-seed,2026-12-21,144dd9c,final,+0.320,0.00,+0.094,,,,,late-b12 with the router's seed set: scan_clk 3.241 ns skew 0.322; shift window 0.189; shift hold at ff +0.133; runs/eco_timing.rst
signoff-7,2026-12-21,144dd9c,signoff,+0.299,0.00,+0.091,2,0,691685,47941,make signoff from a clean checkout where the locked limits could be read; SIGNOFF PASS 29 checks with the lock check; own scripts pass: reg tree skew 0.041; scan_clk skew 0.319 insertion 3.239; shift window 0.188; 10062 placement and repair buffers; 946 spare cells; 102.44 mW; hold account 0.68%; final DEF equal to late-b12; runs/release_1.5.rst
release-1.5,2026-12-21,144dd9c,signoff,+0.299,0.00,+0.091,2,0,691685,47941,signoff run --release on the build of signoff-7; SIGNOFF PASS 30 checks; lock passed; record 22 of 22 within 2%; runs/release_1.5.rst
eco-trial-1,2026-12-22,b1a2d14,eco,,,,,,,,first ECO stage on release 1.5's layout: 12 spares and 28 nets; its hand-off GDS placed the macros as empty LEF macros (views made after the GDS merge) and sign-off's LVS failed on it; runs/eco_1.6.rst
eco-trial-2,2026-12-22,19e21c3,eco,,,,,,,,stage after review: 16 spares; 35 nets of which one moved by the router; passed at its first attempt; flow's final-slack none negative; runs/eco_1.6.rst
signoff-8,2026-12-22,2d328da,signoff,+0.299,0.00,+0.091,2,0,691685,47941,make signoff from a clean checkout where the locked limits could be read; release 1.5's final DEF equal to signoff-7's; SIGNOFF PASS aal5_sar_eco 30 checks with the frozen check (0 cells added removed resized moved; 35 nets rerouted) and the lock check; own scripts pass; mask changes mcon met1-met4 and vias; 102.44 mW; runs/release_1.6.rst
release-1.6,2026-12-22,2d328da,signoff,+0.299,0.00,+0.091,2,0,691685,47941,signoff run signoff/aal5_sar_eco.toml --release on the build of signoff-8; SIGNOFF PASS 31 checks; lock passed; record 22 of 22 within 2%; runs/release_1.6.rst
flow-17a,2026-12-22,9fee41b,global_route,,,,201 short,,,,release 1.7 RTL on release 1.5's floorplan (80 um gaps): 1124 gcell edges over the adjusted capacity and 201 short of tracks in the gap between banks 3 and 4; calendar and half the register port placed in the manager band; runs/release_1.7_trials.rst
exp-A,2026-12-22,9fee41b,global_route,-0.836,,,13,,,,release 1.6 RTL on the 80 um floorplan; worst slack before the clock tree's repair; runs/release_1.7_trials.rst
exp-B,2026-12-22,9fee41b,global_route,-1.788,,,1,,,,release 1.6 RTL with the new scheduler; runs/release_1.7_trials.rst
exp-C,2026-12-22,9fee41b,global_route,-2.979,,,17,,,,release 1.7 RTL with the old scheduler; runs/release_1.7_trials.rst
exp-D,2026-12-22,9fee41b,global_route,-0.851,,,201 short,,,,release 1.7 RTL at four threads: the same overflow as flow-17a edge for edge; runs/release_1.7_trials.rst
flow-17c,2026-12-22,9fee41b,global_route,,,,31 short,,,,80 um gaps and the calendar region in the channel: 295 over the adjusted capacity and 31 short in the same gap; runs/release_1.7_trials.rst
trial-P,2026-12-22,9fee41b,eco_shift,-4.916,,,5,,,,100 um gaps and the calendar region: worst before repair on the timeout scanner to rx_used path across the south bank row; the shift ECO stopped on one clock pin at 0.51 ns of slew (TIMEOUT gate's leaf over 1158 um); runs/release_1.7_trials.rst
flow-17d,2026-12-22,856ffd7,final,+0.526,0.00,,8,0,725027,,100 um gaps; calendar region; wide leaves built by the tree builder (balanced to 3.422 ns); scan_clk shift insertion 3.951 ns derated at ss; 12624 placement and repair buffers; runs/release_1.7_trials.rst
trial-K3,2026-12-22,856ffd7,final,,,,8,,717514,,100 um gaps; calendar region; gate copies of two registers; worst before repair -4.868 ns; runs/release_1.7_trials.rst
trial-K2,2026-12-22,856ffd7,global_route,-1.816,,,6,,,,100 um gaps; no region; copies of two; stopped; runs/release_1.7_trials.rst
trial-K4,2026-12-22,856ffd7,global_route,-1.545,,,3,,,,120 um gaps; calendar region; copies of two; stopped; runs/release_1.7_trials.rst
trial-K5,2026-12-22,856ffd7,final,+0.367,0.00,,5,0,707210,,120 um gaps; no region; copies of two; worst before repair -0.470 ns; the settings of commit 1d12b10; runs/release_1.7_trials.rst
trial-L1,2026-12-22,856ffd7,final,+0.384,0.00,,2,0,706835,,as K5 with copies of four; scan_clk shift insertion 3.495 ns derated at ss; runs/release_1.7_trials.rst
trial-L2,2026-12-22,856ffd7,global_route,+0.229,,,1 short,,,,gaps 120 and 80 um; copies of two; runs/release_1.7_trials.rst
trial-L3,2026-12-22,856ffd7,final,+0.250,0.00,,60,0,707151,,gaps 120 and 80 um; copies of four; tree balanced to 3.037 ns; runs/release_1.7_trials.rst
signoff-9,2026-12-22,1d12b10,signoff,+0.368,0.00,,5,0,707210,,make signoff from a clean checkout: SIGNOFF FAIL aal5_sar 28 passed failed clocks (41 register clock pins of the packet-out FIFO at 162.2 ps at tt against 150 ps); own clock_tree cell_count (707210 um2) and power_classes (103.49 mW) fail; runs/release_1.7.rst
trial-T1,2026-12-22,1d12b10,cts,,,,,,,,leaf split among buffers above 0.09 pF: the tree balanced to 3.118 ns; stopped; runs/release_1.7_trials.rst
trial-T2,2026-12-22,1d12b10,final,+0.381,0.00,+0.073,12,0,708446,,gate copies while a group's estimate is over 0.09 pF (682 copies): sign-off --only clocks slack electrical pass; worst clock pin 149.68 ps at tt; the settings of commit 966f411; runs/release_1.7_trials.rst
trial-T3,2026-12-22,1d12b10,eco_shift,,,,,,,,as T2 at 0.08 pF: 734 copies; tree balanced to 3.015 ns; the shift ECO stopped on two data nets over their slew limit; runs/release_1.7_trials.rst
signoff-10,2026-12-23,966f411,signoff,+0.381,0.00,+0.073,12,0,708446,48786,make signoff from a clean checkout where the locked limits could be read; layout equal to trial T2's; SIGNOFF PASS aal5_sar 29 checks; worst clock pin 149.68 ps at tt; own scripts pass but cell_count (708446 um2 over the 700000 aim) and power_classes (103.56 mW over 103.0); held-clock and core reset tests pass on the final netlist; runs/release_1.7.rst
release-1.7,2026-12-23,966f411,signoff,+0.381,0.00,+0.073,12,0,708446,48786,signoff run signoff/aal5_sar.toml --release on the build of signoff-10; SIGNOFF PASS 30 checks; lock passed; record 22 of 22 within 2%; runs/release_1.7.rst
