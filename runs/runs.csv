run,date,level,stage,rtl,cells_synth,cells_placed,area_um2,outline_um,utilization_pct,slvt_pct_synth,slvt_pct_placed,wns_ps,tns_ps,hold_ps,overflow,drc,result
shard-a,2026-12-20,mbo_shard,place,in progress 16:29,138752,164340,,185.00 x 334.26,68.7,11.7,15.1,-661.1,-4398093,15.0,not routed,not routed,first real RTL; paths of 40 to 62 cells
shard-b,2026-12-20,mbo_shard,place,in progress 16:36,122596,144736,36876,185.00 x 320.22,68.5,14.3,15.9,-608.1,-3683158,14.8,not routed,not routed,same flow on newer RTL
top-a,2026-12-20,celadon_mbo,place,in progress 16:38,35388,41115,14751,185.00 x 1408.86,70.7,2.2,7.9,-320.1,-381073,37.3,not routed,not routed,shard-b views; feed tready and rst_n port paths over 700 um
top-b,2026-12-20,celadon_mbo,place,in progress 16:38,35388,,,185.00 x 1408.86,,,,-397.5,-509409,37.5,not routed,not routed,repeaters in channels and end strips; repair pulled them into the strip
top-c,2026-12-20,celadon_mbo,place,in progress 16:38,35388,,,185.00 x 1408.86,,,,-421.7,-541080,37.3,not routed,not routed,repeaters fixed after legalization; most were legalized into the strip
top-d,2026-12-20,celadon_mbo,place,in progress 16:38,35388,,,185.00 x 1408.86,,,,-695.6,-253510,18.5,not routed,not routed,rows to 0.54 um of the shards; top logic spread into the channels
top-e,2026-12-20,celadon_mbo,place,in progress 16:38,35388,,,185.00 x 1408.86,,,,-1174.2,-552991,38.8,not routed,not routed,soft blockages on channels; strip overfull and cells moved up to 332 um
top-f,2026-12-20,celadon_mbo,place,in progress 16:38,35388,,,185.00 x 1408.86,,,,-912.8,-366287,39.9,not routed,not routed,as top-e with placement density 0.85
top-g,2026-12-20,celadon_mbo,place,in progress 16:38,35388,,,185.00 x 1408.86,,,,,,,not routed,not routed,30% partial blockages; legalization failed (DPL-0038)
top-h,2026-12-20,celadon_mbo,place,in progress 16:38,35388,,,185.00 x 1408.86,,,,-812.8,-432693,36.0,not routed,not routed,as top-f with 300 um wire limit; 13131 repair buffers
shard-c,2026-12-20,mbo_shard,place,in progress 17:10,132021,158151,38200,185.00 x 331.56,69.0,12.4,14.8,-649.8,-2874024,15.1,not routed,not routed,layout check passes; early sign-off sdc fails only on driver and load entries of the configuration
shard-c-cts,2026-12-20,mbo_shard,cts,in progress 17:10,132021,,,185.00 x 331.56,,,,-664.9,-3518895,0.8,not routed,not routed,tree of 4014 buffers; latency 438 to 462 ps; skew 24 ps
top-i,2026-12-20,celadon_mbo,place,in progress 17:10,35388,42631,14751,185.00 x 1408.86,71.2,2.2,7.9,-353.0,-413234,12.5,not routed,not routed,top-a's flow; layout check fails at 71.2% utilization
shard-d,2026-12-20,mbo_shard,place,in progress 17:43,135470,162739,38731,185.00 x 336.15,69.1,6.3,15.3,-385.0,-1945664,13.6,not routed,not routed,RTL with shorter paths; first full make
top-j,2026-12-20,celadon_mbo,place,in progress 17:43,35964,41351,14792,185.00 x 1472.85,70.5,2.5,11.1,-409.8,-437663,23.9,not routed,not routed,shard-d views; feed tready port paths lead
shard-e,2026-12-20,mbo_shard,place,in progress 17:52,129276,157602,37658,185.00 x 326.97,,8.1,17.4,-327.1,-1450991,13.6,not routed,not routed,SLVT buffers and inverters allowed in repair
shard-f,2026-12-20,mbo_shard,place,in progress 17:52,129276,156900,37658,185.00 x 326.97,69.5,8.1,10.0,-319.4,-1865560,13.4,not routed,not routed,same netlist with SLVT buffers and inverters barred in layout
top-k,2026-12-20,celadon_mbo,place,in progress 17:52,35954,42533,14792,185.00 x 1436.13,71.4,2.5,6.2,-356.6,-404145,18.9,not routed,not routed,shard-f views; layout check fails at 71.4%
shard-f-grt,2026-12-20,mbo_shard,global route,in progress 17:52,129276,156900,37658,185.00 x 326.97,69.5,8.1,10.0,-444.7,-2445117,,0,not routed,trial global route of shard-f on M2 to M6; 39.5% of resources used; 2.24 m of wire
shard-g,2026-12-20,mbo_shard,place,in progress 18:14,,,37462,185.00 x 321.57,,,,-263.8,-1393093,13.7,not routed,not routed,make ABSTRACT_STAGE=cts cts-top
shard-g-cts,2026-12-20,mbo_shard,cts,in progress 18:14,,,,185.00 x 321.57,,,,-291.8,-1646617,0.8,not routed,not routed,tree latency 442 to 465 ps; skew 23.6 ps; views written from this stage
top-l,2026-12-20,celadon_mbo,place,in progress 18:14,35964,,14792,185.00 x 1414.53,,,,-339.9,-392208,20.1,not routed,not routed,shard-g-cts views
top-l-cts,2026-12-20,celadon_mbo,cts,in progress 18:14,35964,,14792,185.00 x 1414.53,,,,-1300.3,-2468645,0.2,not routed,not routed,shard clock pins hung on the root; tree 273 to 297 ps; hold repair left a 3 ns slew on ev_tready
shard-h,2026-12-20,mbo_shard,place,in progress 18:24,125582,149866,37081,185.00 x 321.84,69.0,11.0,13.1,-284.8,-1366048,17.4,not routed,not routed,make all; four chains of 5433 and 5434 flops; layout check passes
top-m,2026-12-20,celadon_mbo,place,in progress 18:24,35964,43191,14792,185.00 x 1415.61,71.2,2.5,4.9,-373.3,-421435,17.0,not routed,not routed,make all with shard-h views; register paths -30 ps; ports lead; layout check fails at 71.2%
shard-i-route,2026-12-20,mbo_shard,route,in progress 18:30,,,,185.00 x 321.84,,,,-311.5,-2257483,-4.6,GRT-9012: 19% of the die over 100% demand and no edge short,0,route.tcl on a copy of the clock-tree database; 1.82 m of wire; 2.08 M vias; 3 minutes of detailed routing
shard-i-eco,2026-12-20,mbo_shard,eco,in progress 18:30,,,,185.00 x 321.84,,,,-311.5,-2254328,0.8,,,eco.tcl on the routed copy: hold mended and setup unchanged
shard-j,2026-12-20,mbo_shard,place,in progress 18:43,123810,149070,36935,185.00 x 320.76,69.2,11.1,11.2,-306.4,-1837122,14.7,not routed,not routed,last make all; layout check passes
top-n,2026-12-20,celadon_mbo,place,in progress 18:43,35964,42261,14792,185.00 x 1411.29,71.2,2.5,5.0,-396.3,-426006,22.5,not routed,not routed,last make all with shard-j views; layout check fails at 71.2%
shard-k,2026-12-20,mbo_shard,place,in progress 18:56,125065,151572,37038,185.00 x 321.57,69.3,8.2,12.5,-236.7,-1291721,13.5,not routed,not routed,last make all; four chains of 5458 and 5459 flops; layout check passes
top-o,2026-12-20,celadon_mbo,place,in progress 18:56,35841,42857,14781,185.00 x 1414.53,71.1,2.3,4.1,-395.0,-465127,27.2,not routed,not routed,last make all; scan pins of u_shard1 and u_shard2 moved to their own sides of the strip; register paths -90 ps
top-route-trial,2026-12-20,celadon_mbo,route,in progress 18:30,35964,,14792,185.00 x 1414.53,,,,-820.5,-563059,-105.5,GRT-9012: 26% of the die over 100% demand and 2 edges short,3715,route.tcl on a copy of top-l-cts; 1.08 of 1.76 m of wire on M7; 2325 LEF and 844 short markers mostly on M2 M4 and M6 in the strip; west pins on M6 met the grid's M6 straps
shard-l,2026-12-20,mbo_shard,place,in progress 19:10,126084,151278,37145,185.00 x 322.38,69.1,8.1,10.0,-260.5,-1187526,13.9,not routed,not routed,last make all; four chains of 5458 and 5459 flops; layout check passes
top-p,2026-12-20,celadon_mbo,place,in progress 19:10,35841,41614,14781,185.00 x 1417.77,71.0,2.3,5.3,-347.5,-374335,25.1,not routed,not routed,last make all; west pins moved to M4 off the M6 straps; register paths -65 ps; layout check fails at 71.0%
shard-m,2026-12-20,mbo_shard,place,in progress 19:28,129522,156970,37504,220.43 x 300.51,63.0,7.8,12.3,-197.7,-1254626,13.5,not routed,not routed,band outline derived from both netlists; width 220.43 um; layout check passes
top-q,2026-12-20,celadon_mbo,place,in progress 19:28,35788,50755,14762,220.43 x 1323.54,67.9,0.9,3.2,-1554.6,-1415317,14.5,not routed,not routed,6.00:1 band; feed stages and event register fenced in the end strips and the rest in the strip; repair buffers legalized into the far channel
shard-n,2026-12-20,mbo_shard,place,in progress 19:35,126725,152411,37314,219.89 x 299.43,62.9,8.6,10.7,-216.8,-1193395,14.6,not routed,not routed,same flow on newer RTL; layout check passes
top-r,2026-12-20,celadon_mbo,place,in progress 19:35,35798,50902,14762,219.89 x 1319.49,68.0,0.9,3.0,-2285.0,-1896853,14.5,not routed,not routed,loose cells join the nearest fence; tready logic still fenced into the strip
top-s,2026-12-20,celadon_mbo,place,in progress 19:35,35798,,14762,219.89 x 1319.49,,,,-805.2,-790552,15.9,not routed,not routed,tready logic to the next register fenced with the feed stages; BUFx8 repeaters halfway across; one cell legalized into the north channel
top-t,2026-12-20,celadon_mbo,place,in progress 19:35,35798,,14762,219.89 x 1319.49,,,,,,,not routed,not routed,channels fenced at the floorplan; placer's own buffers found no rows (GPL-0303)
top-u,2026-12-20,celadon_mbo,place,in progress 19:35,35798,,14762,219.89 x 1319.49,,,,,,,not routed,not routed,channels fenced after timed placement; reset branch; 6.48 um channels overfull after repair (DPL-0036)
shard-p0,2026-12-20,mbo_shard,place,commit 7e94df2,123810,,,185.00 x 320.76,,,,-306.4,-1837000,,not routed,not routed,shard paths record: RTL as in shard-j
shard-p1,2026-12-20,mbo_shard,place,in progress,125356,,,,,,,-210.1,-1195000,,not routed,not routed,engine outcomes side by side; stage M reads valid and side bits
shard-p2,2026-12-20,mbo_shard,place,in progress,126084,,,,,,,-260.5,-1188000,,not routed,not routed,reorder end slot; record buffer port slots registered
shard-p3,2026-12-20,mbo_shard,place,in progress,128393,,,,,,,-226.1,-1242000,,not routed,not routed,head slot-valid lookups registered
shard-p4,2026-12-20,mbo_shard,place,in progress,129747,,,,,,,-199.2,-1157000,,not routed,not routed,one find-first encoder both ways
shard-p5,2026-12-20,mbo_shard,place,in progress,129543,,,,,,,-244.2,-1132000,,not routed,not routed,order-id compares beside slot compares
shard-p6,2026-12-20,mbo_shard,place,in progress,128696,,,,,,,-247.0,-1077000,,not routed,not routed,engines take sequence and instrument from the dispatcher
shard-p7,2026-12-20,mbo_shard,place,commit c7119f0,126932,,,,,,,-227.9,-1142000,15.6,not routed,not routed,level-queue bank set without compare; reorder tickets by allocation pointer
top-v,2026-12-20,celadon_mbo,place,in progress 19:35,35798,,14762,219.89 x 1325.16,64.2,,,-695.2,-295024,14.7,not routed,not routed,channels of 9.72 um; loose cells join the nearest fence; growth 1.47 measured here
top-w,2026-12-20,celadon_mbo,place,in progress 19:35,35798,,14762,219.89 x 1325.16,66.0,,,-1953.0,-622184,14.4,not routed,not routed,reset branches kept from repair; the placer put the south branch's repeater in the north channel
top-x,2026-12-20,celadon_mbo,place,in progress 19:35,35798,,14762,219.89 x 1325.16,,,,-1949.3,-686625,17.0,not routed,not routed,branch repeaters moved into their own channels; synchronous resets of the feed stages cross the shards up to eight times
shard-o,2026-12-20,mbo_shard,place,in progress 20:02,126932,153285,37260,220.37 x 298.35,63.0,6.8,8.6,-251.0,-1161090,14.6,not routed,not routed,top growth 1.47 in the band; four chains of 5388 and 5389 flops; layout check passes
top-y,2026-12-20,celadon_mbo,place,in progress 20:02,35798,53761,14762,220.37 x 1323.00,63.3,0.9,4.5,-1006.6,-276999,14.3,not routed,not routed,make all with shard-o views; layout check passes at 6.00:1
top-z,2026-12-20,celadon_mbo,place,in progress 20:02,35798,,14762,220.37 x 1323.00,,,,-1174.2,-458541,15.1,not routed,not routed,inverters of the reset tree copied for the end strips' registers; dropped
top-aa,2026-12-20,celadon_mbo,place,in progress 20:02,35798,,14762,220.37 x 1323.00,63.4,,,-623.2,-177077,14.9,not routed,not routed,a loose cell over a shard joins its driver's fence
top-ab,2026-12-20,celadon_mbo,place,in progress 20:02,35798,45857,14762,220.37 x 1323.00,61.4,0.9,5.6,-388.1,-91767,17.1,not routed,not routed,make all; timed placement adds no buffers; ports: feed tready -136 ps; rst_n to feed tvalid -388 ps and to ev_tready -302 ps; scan ports false in func and bist; layout check passes
top-ac,2026-12-20,celadon_mbo,place,in progress 20:02,35798,45868,14762,220.37 x 1323.00,61.4,0.9,5.4,-263.0,-89719,17.0,not routed,not routed,last make all; reset branch repeaters under their loads; ports: feed tready -139 ps; rst_n to feed1_tvalid -263 ps and to ev_tready -165 ps; scan ports false in func and bist; layout check passes at 6.00:1
top-ad,2026-12-20,celadon_mbo,place,commit 7b9b38a,,,,220.37 x 1323.00,,,,-206.5,-108400,16.7,not routed,not routed,feed stage select registered; a reset synchronizer at each end; reset branches removed; on a copy of the tree
shard-r,2026-12-20,mbo_shard,place,commit 7b9b38a,126911,152273,,220.43 x 298.35,62.8,6.8,8.2,-242.4,-1320173,15.0,not routed,not routed,landing check run from a clean clone; layout check passes
top-ae,2026-12-20,celadon_mbo,place,commit 7b9b38a,35889,45891,,220.43 x 1323.00,61.6,2.1,5.3,-206.5,-108407,16.7,not routed,not routed,landing check run from a clean clone; layout check passes at 6.00:1
shard-s,2026-12-20,mbo_shard,place,commit b714384,115622,,35509,,,,,-215.6,-764812,13.9,not routed,not routed,WALK_ENGINES 2 (from 6); bench long-sweep rate 744
top-af,2026-12-20,celadon_mbo,place,in progress 22:42,35899,,,215.24 x 1291.68,,,,-216.8,-46122,17.4,not routed,not routed,two walk engines; occupancy to the strip and back -217 ps; rst_n to ev_tready -149 ps and to feed tvalid -118 ps
top-ag,2026-12-20,celadon_mbo,place,in progress 23:00,,,,215.24 x 1291.68,,,,-143.9,-2057,17.8,not routed,not routed,strip copy of the stage count from a register on tready; end fences take the pin beside a plain synchronizer
top-ah,2026-12-20,celadon_mbo,place,in progress 23:21,,,,215.24 x 1291.68,,,,-130.9,-4021,17.4,not routed,not routed,stage's own enqueue at the south end; room checks side by side; sequence number in 11-bit chunks
top-ai,2026-12-20,celadon_mbo,place,in progress 23:27,,,,215.24 x 1291.68,,,,-132.2,-19075,17.0,not routed,not routed,credit comparisons in registers; fences grow over several cells; stage data selects -85 ps
top-aj,2026-12-20,celadon_mbo,place,in progress 23:31,,,,215.24 x 1291.68,,,,-70.4,-352,17.1,not routed,not routed,reset branches from the pin; data select copied per 32 bits; pending picked at the north end; first try stopped at RSZ-3017
top-ak,2026-12-20,celadon_mbo,place,in progress 23:38,,,,215.24 x 1291.68,,,,-99.4,-131,17.1,not routed,not routed,north copies of valid1 and valid2; buffered and full from late select; ready | valid0 shared with the BIST drain check
top-al,2026-12-20,celadon_mbo,place,in progress 23:43,35618,45679,,215.24 x 1291.68,61.5,0.5,4.5,-9.2,-17,18.3,not routed,not routed,cells fed only by fence members join the fence; ready -9 ps; layout check passes at 6.00:1
shard-t,2026-12-20,mbo_shard,place,in progress 23:40,,,,,,,,-141.9,-539000,,not routed,not routed,reorder buffer's release and beat sides split
shard-u,2026-12-20,mbo_shard,place,in progress 23:55,,,,,,,,-156.7,-290000,,not routed,not routed,front end: stash change register; one-hot level and slot codes
shard-v,2026-12-21,mbo_shard,place,in progress 00:20,,,,,,,,-181.9,-849000,,not routed,not routed,sweep side: registered search codes; engines decide from registered compares
shard-w,2026-12-21,mbo_shard,place,commit a35945f,121652,,,,,,,-49.5,-19624,13.2,not routed,not routed,reorder buffer and front end together; ports worst
shard-x,2026-12-21,mbo_shard,place,in progress 00:35,121652,,,,,,,-75.4,-11290,7.4,not routed,not routed,port registers at their pins; timed placement's buffers not followed
shard-y,2026-12-21,mbo_shard,place,in progress 00:50,120373,,,,,,,-48.4,-10179,6.7,not routed,not routed,all four units; port registers stacked in 2 um columns
shard-z,2026-12-21,mbo_shard,place,in progress 01:00,120373,,,,,,,-43.2,-4495,7.0,not routed,not routed,columns clear of the core's edge
shard-aa,2026-12-21,mbo_shard,place,in progress 01:10,120373,,,,,,,-43.2,-2746,7.8,not routed,not routed,diamond legalizer for the port registers; dropped
shard-ab,2026-12-21,mbo_shard,place,commit 873f87e,120373,,36577,218.43 x 294.84,65,,,-36.3,-3300,12.2,not routed,not routed,a scan chain's last register stays with its functional port
shard-ac,2026-12-21,mbo_shard,route,commit 873f87e,120373,,,218.43 x 294.84,,,,-64.0,-33766,-5.5,0,0,trial clock tree and route of shard-ab; input port registers worst
top-am,2026-12-21,celadon_mbo,place,in progress 00:56,35628,,,218.43 x 1310.31,,,,-70.3,-3476,16.9,not routed,not routed,no change; shard views written again from its placement; tready to ready_last -70 ps; order_shards -67 ps; rst_n to feed0_tvalid -64 ps
top-an,2026-12-21,celadon_mbo,place,in progress 01:00,35684,,,218.43 x 1310.04,,,,-57.3,-245,17.3,not routed,not routed,handshake pins at the west end of both edges; every command written to the order queue; rst_n to feed tvalid +52 ps
top-ao,2026-12-21,celadon_mbo,place,in progress 01:03,35684,,,218.43 x 1310.04,,,,-50.7,-279,17.2,not routed,not routed,tready drivers and repeaters of their own (BUFx24); tready +83 ps; feed buffer count -51 ps
top-ap,2026-12-21,celadon_mbo,place,in progress 01:06,35849,,,218.43 x 1310.31,,,,-33.1,-88,17.5,not routed,not routed,feed buffer count picked late; port-fed cells join the fence; ev_tready +93 ps; order queue count -33 ps
top-aq,2026-12-21,celadon_mbo,place,in progress 01:12,35693,,,218.43 x 1310.31,,,,-24.9,-95,17.3,not routed,not routed,order queue count picked late
top-ar,2026-12-21,celadon_mbo,place,in progress 01:17,35693,,,218.43 x 1310.31,,,,-18.1,-46,17.5,not routed,not routed,a BUFx24 driver and repeater for every crossing; feed stage data -3 ps; core reset to the south end -18 ps
top-as,2026-12-21,celadon_mbo,place,in progress 01:22,35994,,,218.43 x 1310.31,,,,-25.5,-97,17.3,not routed,not routed,stage clock gate enables picked by tready; taken out
top-at,2026-12-21,celadon_mbo,place,in progress 01:26,36152,,,218.43 x 1310.31,,,,-37.1,-417,17.1,not routed,not routed,core reset registered again in each end strip; reset to shift +102 ps but strip pointers -37 ps; taken out
top-au,2026-12-21,celadon_mbo,place,in progress 01:31,35748,,,218.43 x 1310.31,,,,-57.0,-572,17.2,not routed,not routed,strip count in one register picked by tready; tready crossed through an inverter and an ordinary repeater; taken out
top-av,2026-12-21,celadon_mbo,place,in progress 01:37,35693,45201,,218.43 x 1310.31,62.6,1.8,4.4,-18.1,-46,17.5,not routed,not routed,make; same layout as top-ar; layout check passes at 6.00:1
shard-ad,2026-12-21,mbo_shard,place,commit 13a88ac,121351,146368,36749,218.92 x 295.92,63.1,13.2,12.1,-28.5,-704,13.2,not routed,not routed,make in the project's build; two-entry engine delta queues; layout check passes
top-aw,2026-12-21,celadon_mbo,place,commit 13a88ac,35693,45138,14781,218.92 x 1314.36,62.8,1.8,4.1,-26.4,-111,16.9,not routed,not routed,make in the project's build on shard-ad's views; layout check passes at 6.00:1
shard-ae,2026-12-21,mbo_shard,place,commit 9ba9dbc,,,,218.97 x 295.92,,,,-28.8,-686,11.3,not routed,not routed,lookups held while an accept is parked (design review R24); taken out with top-ax
top-ax,2026-12-21,celadon_mbo,place,commit 9ba9dbc,,,,218.97 x 1314.09,,,,-60.9,-865,17.6,not routed,not routed,clean-clone check on shard-ae's views; top BIST fail flag from a macro's read data through the compare worst; change taken out
shard-af,2026-12-21,mbo_shard,eco,commit ff97c79,120963,,,218.92 x 295.92,,,,-66.3,-26639,3.6,0 router violations,0,first full pass: SRAMs on own clock buffers; ECO resized nothing (cells locked); place -6.7 tree -59.3 route -67.6
shard-ag,2026-12-21,mbo_shard,eco,flow of commit 53ab0f7 before buffer names,120963,,,218.92 x 295.92,64.9,11.9,12.8,-43.4,-30093,0.4,0 router violations,0,inputs' hold left to the ECO; output chains at size 4; tree -39.9 route -45.1; buffer and net names clashed in the netlist
shard-ah,2026-12-21,mbo_shard,final,flow of commit 53ab0f7,120963,155911,,218.92 x 295.92,64.9,11.9,12.8,-43.4,-30093,0.4,0 router violations,0,same layout as shard-ag with buffers named apart from their nets; bist mode -315.2 and shift -43.4 by the flow check
top-ay,2026-12-21,celadon_mbo,route,flow of commit ff97c79,,,,218.92 x 1314.36,,,,-767.7,,-343.6,GRT-0116 congestion,not routed,tree 663-958 ps with the shards' buffers on the clock port's net; global route stopped on overflow
top-az,2026-12-21,celadon_mbo,route,flow of commit 53ab0f7,,,,218.92 x 1314.36,,,,-672.6,,-81.6,24% of the die over its tracks,not routed,route went on with overflow; 23 then 10 event pins without access under and beside the M7 straps
top-ba,2026-12-21,celadon_mbo,final,flow of commit 02fc121,35966,47460,,218.92 x 1314.36,63.9,1.9,4.5,-434.8,-474288,-63.7,24% of the die over its tracks,57236,place -36.5 tree -693.1 (600-714 ps latency); extraction refused the routed layout so timing is on placement estimates; flow check -734.1 setup -329.1 hold in func
shard-ai,2026-12-21,mbo_shard,final,trial of commit c02193b without its wire estimate change,120963,,,218.92 x 295.92,65.0,,,-38.8,-49076,1.3,0 router violations,0,repair reads the func and bist modes merged; bist mode -38.8 (was -315.2) by the flow check; the port paths remain
top-bb,2026-12-21,celadon_mbo,global route,trial of the directory row,35966,,,218.86 x 1313.55,,,,,,,7109 over at global route,not routed,directories in a row on the strip's north edge; feed pins east of 98.4 um; the south end's east end over
top-bc,2026-12-21,celadon_mbo,global route,trial,35966,,,218.86 x 1320.30,,,,,,,30497 over at global route,not routed,south end 21.87 um for the pins' span; strip 92.07 um overflowed around the feed buffers
top-bd,2026-12-21,celadon_mbo,global route,trial,35966,,,218.86 x 1317.60,,,,,,,60596 over at global route,not routed,west feed buffer mirrored with the directories between the feed buffers; the strip's west end over
top-be,2026-12-21,celadon_mbo,global route,trial,35966,,,218.86 x 1322.46,58.8,,,-40.9,-168,17.4,0 over at global route,not routed,strip kept at 94.23 um; placed utilization below the accepted 60%
top-bf,2026-12-21,celadon_mbo,global route,trial of commit 4fe77b1 with the south end at 62%,35966,,,218.86 x 1318.68,60.4,,,-34.8,-86,15.8,110 over at global route,not routed,south end 18.09 um
shard-aj,2026-12-21,mbo_shard,final,flow of commit 4fe77b1 (clock gates of commit 03b1054),121804,,,218.92 x 295.92,,,,-36.4,-26989,-17.9,0 router violations,0,ten input ports kept hold misses that the ECO's repair would not take from their setup
shard-ak,2026-12-21,mbo_shard,final,flow of commit f1136b2,121804,154705,,218.92 x 295.92,64.9,13.5,13.7,-50.0,-29631,1.0,0 router violations,0,hold met at the ports' setup; bist mode -514.4 by the flow check since the repair after the func mode kept its BIST select; pins moved east over the top's feed buffers
top-bg,2026-12-21,celadon_mbo,route,flow of commit f1136b2 with the views of run shard-ak,35924,,,218.86 x 1318.68,,,,-262.4,-315221,0.8,55774 gcell edges short at global route,not routed,tree stage WNS -262.4 on estimates; the shard's pins over the feed buffers; stopped in detailed routing for the shard's rework
shard-al,2026-12-21,mbo_shard,eco,flow of commit 77819b8,,,,218.92 x 295.92,,,,-66.1,,-68.8,67 router violations,67,pins kept west of x = 127 um; place -3.6 tree -28.5 route -66.1 (hold -68.8 before the ECO); the ECO buffered the input ports by their pins and its route stopped with 67 violations at the pin edge (x 100-140 um); extraction refused the layout; the run ended with the machine
shard-am,2026-12-21,mbo_shard,final,flow of commit 85e4de6,121783,157206,,218.92 x 295.92,65.0,13.5,12.7,-89.5,-61706,5.2,0 router violations,0,input ports' hold repaired before the detailed route at their setup's cost; place -3.6 tree -28.5 (hold -64.4) route -87.5 (hold 7.1); the ECO route went 19 to 8 to 0 violations; worst paths are input ports with three hold buffers; bist -89.5 by the flow check
shard-an,2026-12-21,mbo_shard,final,trial of commit 85e4de6 with the pins anywhere on the edge,121783,,,218.92 x 295.92,,,,-45.4,-37207,-0.8,0 router violations,0,place -8.3 tree -44.2 route -52.8 (hold -4.9); not taken since the pins then stand over the top's feed buffers (run top-bg)
top-bh,2026-12-21,celadon_mbo,global route,trial of the feed pins in bit order with the placed views of run shard-am,35899,,,218.81 x 1313.55,,,,-21.4,-51,17.4,9671 gcell edges short at global route,not routed,three in five of the south end's cells east of x = 120 um; horizontal overflow at x 160-220 um in the south end and spilling over u_shard3
top-bi,2026-12-21,celadon_mbo,global route,trial of commit c7af375 with the placed views of run shard-am,35899,,,218.81 x 1313.55,72.7,,,-171.6,-9186,17.2,202 gcell edges short at global route,not routed,stages under their pins and the crossings' repeaters over the end's side; rst_n to feed1_tvalid -171.6
top-bj,2026-12-21,celadon_mbo,eco,flow of commit c7af375 with the views of run shard-am,35899,49003,,218.81 x 1313.55,63.8,2.1,3.9,-321.0,-305290,-32.1,8 gcell edges short at global route,12835,place -154.5 tree -126.2 (hold 6.1); detailed route stopped after seven passes at 8693 (more nets than tracks by feed buffer 0 and in the south end; 2462 M6 shorts); the ECO's route left 8575 and its two rounds on the faulty nets 12483 and 12835; timing on placement estimates since the extraction refuses the layout
top-bk,2026-12-21,celadon_mbo,route,trial of commit c7af375 with the crossings' repeaters halfway as before,35899,,,218.81 x 1313.55,,,,-385.5,-435606,2.2,18% of the die over what detailed routing can fill,159961 after the first pass,tree stage -385.5; stopped in the detailed route; against top-bj's 10% and 13433
top-bl,2026-12-21,celadon_mbo,final,flow of commit 51bc9d9 on the route of run top-bj,35899,49003,,218.81 x 1313.55,63.8,2.1,3.9,-320.4,-304277,-33.5,8 gcell edges short at global route,8575,the ECO keeps its route's 8575 violations instead of routing their nets again; timing on placement estimates; the layout of the sign-off run and the README
top-bm,2026-12-21,celadon_mbo,route,trial of commit 51bc9d9 with eastward runs in the south channel,35899,,,218.81 x 1313.55,,,,-127.4,-86650,-0.2,18% of the die over what detailed routing can fill,not routed,repeaters of wires that run east at their driver's x; 89318 tracks over 115% against top-bj's 36320; the south channel crowded (200% near 61.6 319.2); stopped at global route
shard-ao,2026-12-21,mbo_shard,final,ECO of commit e920763 on the route of run shard-am,121783,,,218.92 x 295.92,,,,-97.2,-59090,4.7,0 router violations,0,slew repair with a 40 ps margin (76 misses; 67 buffers) and 3 scan outputs buffered; the ECO route ended clean; not the layout of the whole sign-off run
top-bn,2026-12-21,celadon_mbo,final,flow of commit 28f014f in the CI run of a clean clone (8 threads) with its shard as run shard-ao,35899,49727,,218.81 x 1313.55,64.0,,,-340.5,-341136,3.0,0 gcell edges short at global route,5356,place -159.4 tree -165.4 (hold 0.5) route -391.4 (hold -20.2); the detailed route ended at 2026 violations and the ECO's repair took 14906 nets into its route and left 5356; timing on placement estimates
shard-ap,2026-12-21,mbo_shard,eco,trial of the 70 ps input hold budget with M5 straps at 2.7 um and the scan enable's slew repaired,121783,,,218.92 x 295.92,,,,-71.4,-61367,1.1,0 router violations,not routed,route -71.4 on output ports (was -87.5 on inputs); the ECO routed the nets of 4689 cells again (809 of them threshold swaps) and had not settled after 34 minutes at 20 to 80 violations a pass; stopped
shard-aq,2026-12-21,mbo_shard,eco,trial of shard-ap with each half strip's chain in bands of two rows,121783,,,218.92 x 295.92,,,,-88.5,-103275,9.8,0 router violations,49,tree -89.8 (was -45.8 in shard-ap); the ECO's repair resized 37167 cells (8963 down) and routed 31241 nets again; stopped; not kept
shard-ar,2026-12-21,mbo_shard,final,flow of commit 589dcf0 (and the CI build of 8e42464 to the picosecond),121783,157038,,218.92 x 295.92,65.1,13.5,12.8,-67.0,-46307,1.1,0 router violations,0,route -71.4; the ECO routed 2382 nets again and ended clean; worst scan_out[2] then the reorder buffer's message registers (-59.2); the layout of the sign-off run of slack electrical and ir
top-bo,2026-12-21,celadon_mbo,route,trial of commit 28f014f with the channels at 7.02 and 8.64 um and the strip's M6 straps at 0.16 um,35899,,,218.81 x 1313.28,,,,-512.4,-607424,4.5,7% of the die over what detailed routing can fill; 2 gcell edges short,4822,strip 97.74 um; tree -338.1 with 244 ps of skew (root buffer in the south channel); the extraction refused the route; four in five violations at feed buffer 0's south-west corner
top-bp,2026-12-21,celadon_mbo,route,trial of top-bo with the feed pins east of x = 98.4 um,35899,,,218.81 x 1313.28,,,,-224.9,-20982,17.3,7% of the die over what detailed routing can fill; 10 gcell edges short,158654 after the first pass,place -224.9; the south channel crowded (167% near 78.7 318.1); stopped
top-bq,2026-12-21,celadon_mbo,route,trial of top-bo with the incoming muxes moved east of x = 125 um and the clock changes,35899,,,218.81 x 1313.28,,,,-237.8,-55787,4.2,10% of the die over what detailed routing can fill; 569 gcell edges short,not routed,place -191.8 tree -237.8 (60 ps of skew); the spread of the mux outputs moved to the south end (157% near 134.5 12.5); stopped at global route
top-br,2026-12-21,celadon_mbo,route,trial of top-bo with feed buffer 0 mirrored and both pin edges facing one 18 um channel,35899,,,218.81 x 1313.28,,,,-345.4,-86262,-1.5,9% of the die over what detailed routing can fill; 230 gcell edges short,152029 after the first pass,place -228.7 tree -345.4; the south end held 80 of the 120 congested gcells (chain hops); stopped
top-bs,2026-12-21,celadon_mbo,route,trial of top-bo with the feed buffers at the strip's north edge,35899,,,218.81 x 1313.28,,,,-431.1,-118069,0.9,11% of the die over what detailed routing can fill; 4681 gcell edges short,not routed,place -377.8; stopped at global route
top-bt,2026-12-21,celadon_mbo,route,trial of top-br with the feed buffers at the strip's north edge,35899,,,218.81 x 1313.28,,,,-969.2,-604088,-999.9,10% of the die over what detailed routing can fill; 10912 gcell edges short,not routed,tree with 438 ps of skew; stopped at global route
top-bu,2026-12-21,celadon_mbo,route,trial of top-bo with the chains stitched again after the stages' alignment and the clock pin mid-strip,35899,,,218.81 x 1313.28,,,,-483.2,-462956,0.8,18% of the die over what detailed routing can fill; 2 gcell edges short,not routed,place -194.0 tree -483.2 (264 ps of skew; root buffer in the south channel again); stopped at global route
top-bv,2026-12-21,celadon_mbo,route,trial of top-bu with soft blockages beside the feed buffers,35899,,,218.81 x 1313.28,,,,-945.6,-787458,-971.3,17% of the die over what detailed routing can fill; 659 gcell edges short,not routed,place -125.8; tree with 408 ps of skew; stopped at global route
top-bw,2026-12-21,celadon_mbo,cts,trials of the tree stage on top-bu's placement,35899,,,218.81 x 1313.28,,,,-245.6,-168323,0.9,not routed,not routed,strip's tree without the ends 276 to 296 ps (20 ps of skew); groups balanced to 617 to 639 ps; tree stage -412.5 before the ends' gates were balanced as units
top-bx,2026-12-21,celadon_mbo,final,flow of commit ad10599 with the chains stitched again after the stages' alignment (not kept),35899,,,218.81 x 1313.28,,,,-420.5,-366586,-5.3,17% of the die over what detailed routing can fill; 7 gcell edges short,16013,place -194.0 tree -240.4 route -416.9; the ECO was left out since the extraction refused the route; timing on placement estimates
top-by,2026-12-21,celadon_mbo,route,trial of commit ad10599 with each incoming mux in feed buffer 0's pin channel at the height of its bit's read pins,35899,,,218.81 x 1313.28,,,,-134.2,-1674,17.0,21% of the die over what detailed routing can fill; 6461 gcell edges short,not routed,place -134.2; 203% near 142.5 751.3 over u_shard1; stopped at global route
top-bz,2026-12-21,celadon_mbo,route,trial of commit 8e42464 on the views of run shard-ao with soft blockages beside the feed buffers,35899,,,218.81 x 1313.28,,,,,,,20% of the die over what detailed routing can fill; 1774 gcell edges short,not routed,202% near 135.7 13.7 in the south end; stopped at global route
top-ca,2026-12-21,celadon_mbo,final,flow of commit 8e42464 in the CI run of a clean clone (8 threads) with its shard as run shard-ar,35899,51420,,218.81 x 1313.28,65.0,2.1,2.5,-416.7,-353039,-5.7,16% of the die over what detailed routing can fill; 2 gcell edges short,7358,place -119.8 tree -223.4 (strip tree 307.5 to 320.1 ps; groups 652 to 663 ps); no ECO since the extraction refused the route; flow check func -789.9 hold -37.3 shift hold -63.1 on placement estimates
shard-as,2026-12-21,mbo_shard,eco,trial of run shard-ar's ECO with a second timing repair after the slew repair,121783,,,218.92 x 295.92,,,,,,,0 router violations,45 after 20 minutes of the ECO's route,59 cells resized (18 up); the ECO's route did not settle; stopped; not kept
top-cb,2026-12-22,celadon_mbo,route,trial of commit 98267d5 with the top's area at its measured growth (placed growth 1.56 for 1.47),35899,,,218.81 x 1317.60,,,,-189.8,-146444,0.5,9% of the die over what detailed routing can fill; 929 gcell edges short,182080 after the first pass,strip 101.52 um (6.02:1); place -56.4 tree -189.8; the crowding moved to the north channel (171% near 58.1 1008.9); stopped
top-cc,2026-12-22,celadon_mbo,route,trial of commit 98267d5 with the directory SRAMs at the strip's middle height,35899,,,218.81 x 1313.28,,,,-382.8,-355140,-22.4,9% of the die over what detailed routing can fill; 182 gcell edges short,5670,place -86.3 tree -243.1 route -382.8 on estimates; first pass 59783 (top-ca 138871); violations moved to the north end (1965 at x 20-60) and the south end (1214 at x 120-140); 506 at feed buffer 0's corner (top-ca 1715)
top-cd,2026-12-22,celadon_mbo,route,trial of top-cb and top-cc together,35899,,,218.81 x 1317.60,,,,-199.1,-176740,-0.4,15% of the die over what detailed routing can fill; 317 gcell edges short,70493 after five passes,first pass 148152; stopped
top-ce,2026-12-22,celadon_mbo,route,trial of top-cb with double spacing on M7 for the 3106 nets whose pins stand over half a shard apart,35899,,,218.81 x 1317.60,,,,,,,59% of the die over what detailed routing can fill; 1696 gcell edges short,not routed,200% near (213.2 318.1) over u_shard2; stopped at global route
top-cf,2026-12-22,celadon_mbo,route,trial of top-cc with the clock runs at five times the least width (commit 652d67c),35899,,,218.81 x 1313.28,,,,-235.2,-157024,-9.7,10% of the die over what detailed routing can fill; 113 gcell edges short,10956 after nine passes,first pass 163877; stopped
shard-at,2026-12-22,mbo_shard,eco,trial of run shard-ar's ECO repairing hold at SS TT and FF with a second pass at zero margin,121783,,,218.92 x 295.92,,,,,,,,not routed,3832 then 3060 hold buffers; 15973 nets to reroute; stopped
shard-au,2026-12-22,mbo_shard,eco,trial of run shard-ar's ECO repairing hold at SS TT and FF with a 5 ps margin,121783,,,218.92 x 295.92,,,,,,,,18 to 117 for many passes,624 hold ends; 3832 hold buffers; 9427 nets to reroute; the ECO's route did not settle; stopped
shard-av,2026-12-22,mbo_shard,eco,trial of commit 98267d5's shard with hold repaired at SS TT and FF at the route and ECO stages,121783,,,218.92 x 295.92,,,,-62.0,,,,81 for many passes,route stage: 4284 hold ends and 10896 hold buffers at FF on global-route estimates (scan hops); ECO 3381 buffers 9378 nets; stopped
shard-aw,2026-12-22,mbo_shard,eco,trial of commit a2c9932's shard (overlapping sweeps) with hold repaired at SS TT and FF at the route and ECO stages (8 threads),121369,,,218.92 x 295.92,,,,-87.5,-122900,1.0,0 gcell edges short,0,route -77.5 (TNS -120.5 ns); ECO 3130 hold buffers and 7935 nets rerouted; hold +1.0 ps at SS TT and FF on the flow's extraction; worst paths u_dispatcher.remaining[23] and group_first_q; synthesis estimate -155 ps
shard-ax,2026-12-22,mbo_shard,eco,flow of commit 14036a1 in the CI run of a clean clone (8 threads),121369,,,218.81 x 295.65,65.1,,,-59.1,-103318,0.0,0 gcell edges short,0,place -40.6 tree -65.7 route -76.1 (TNS -101.2 ns); the repairs stop on the tool's default price of area against period with 15944 um2 free
shard-ay,2026-12-22,mbo_shard,eco,trial of shard-ax with the repairs aimed at sign-off's reading (set_signoff_aim),121369,,,218.81 x 295.65,,,,-359.9,-1550678,1.1,,0,place -251.0 tree -275.4 route -323.1 in the flow's reports and check (the database keeps the aim); a record bank's read data behind two slew buffers; not kept
shard-az,2026-12-22,mbo_shard,eco,trial of shard-ay with area priced at 20% for 1% of period,121369,,,218.81 x 295.65,,,,-407.8,-1670574,0.8,,0,place -157.1 tree -257.1 route -370.7; not kept
shard-ba,2026-12-22,mbo_shard,eco,trial of shard-ax with area priced at 20% for 1% of period,121369,,,218.81 x 295.65,,,,-65.9,-8438,2.9,,0,place -34.2 tree -27.1 route -30.6 (TNS -9.6 ns); the ECO's slew buffers (BUFx2 after a record bank's read data) set the worst paths
shard-bb,2026-12-22,mbo_shard,eco,trial of shard-ax with three rounds of repair on extracted wires after the ECO route,121369,,,218.81 x 295.65,,,,-46.0,-101437,0.9,,0,route as shard-ax (the flow repeats to the picosecond)
shard-bc,2026-12-22,mbo_shard,eco,trial of shard-ba and shard-bb together,121369,,,218.81 x 295.65,,,,-20.7,-2680,2.9,,0,2986 nets routed again in the ECO
shard-bd,2026-12-22,mbo_shard,eco,trial of shard-bc with the ECO's slew repair ahead of its timing repair (commit b01df24),121369,,,218.81 x 295.65,67.0,,,-18.6,-2339,2.6,,0,first round -44.3 to -22.4 kept and the second undone; worst ends u_dispatcher.group_pick_q and u_levels side bits and record bank addresses at -15 to -19 ps
shard-be,2026-12-22,mbo_shard,eco,trial of shard-bd with five rounds and any gain taken,121369,,,218.81 x 295.65,,,,-18.6,-2339,2.6,,0,the same result as shard-bd; not kept
shard-bf,2026-12-22,mbo_shard,eco,trial of shard-bd with hold margins of 12 ps in the ECO and 10 ps in its routed rounds at SS,121369,,,218.81 x 295.65,,,,-20.8,-5465,2.6,,0,2302 hold buffers more; sign-off hold -3.7 ps at TT and -8.6 ps at FF on the same scan hops as shard-bd; not kept
shard-bg,2026-12-22,mbo_shard,eco,trial of shard-bd with SS and FF loaded in the ECO and its parasitics read once for both,121369,,,218.81 x 295.65,,,,-39.9,-7872,-2.4,,0,1134 hold ends at FF and 7559 hold buffers; 16675 nets routed again; not kept
shard-bh,2026-12-22,mbo_shard,hold,trial of a hold stage after shard-bd's ECO with FF loaded alone,121369,,,218.81 x 295.65,67.5,,,-66.5,,9.7,,0,1047 hold ends at FF (every output port among them) and 4406 hold buffers; 9808 nets routed again; not kept
shard-bi,2026-12-22,mbo_shard,hold,trial of shard-bh with the ports left out of the repair,121369,,,218.81 x 295.65,,,,-54.1,,12.5,,0,388 hold ends at FF and 3701 hold buffers; setup at SS unseen by the repair; not kept
shard-bj,2026-12-22,mbo_shard,hold,trial of a hold stage after shard-bd's ECO with SS and FF loaded and the parasitics read for each (the flow of the next commit),121369,,,218.81 x 295.65,67.4,,,-18.6,-5519,4.5,,0,93 hold ends at FF and 3395 hold buffers; 7541 nets routed again; setup at SS as before the stage
top-cg,2026-12-22,celadon_mbo,final,flow of commit 14036a1 in the CI run of a clean clone (8 threads) with its shard as run shard-ax,35909,,,218.81 x 1313.28,,,,-1112.4,-893344,-37.4,20% of the die over what detailed routing can fill; 1677 gcell edges short,53632,route rests after 9 rounds; 36934 violations in the south end (y under 50 um) and 13401 in the strip's south rows; place -140.2 tree -262.3
top-ch,2026-12-22,celadon_mbo,final,flow of commit bc532a9 in the CI run of a clean clone (8 threads) with its shard as run shard-bd,35909,,,218.81 x 1313.28,,,,-539.1,-335972,-16.0,20% of the die over what detailed routing can fill; 7165 gcell edges short,54611,place -175.0 tree -303.2; 954 of the south end's 1552 scan hops over 20 um (58 mm in all); the congestion over u_shard3's south edge at zero horizontal capacity
top-ci,2026-12-22,celadon_mbo,route,trial of top-ch with the chains' runs in the south end put in order along it (commit f613310),35909,,,218.81 x 1313.28,,,,,,,19% of the die over what detailed routing can fill; 165 gcell edges short,11455,place -151.1 tree -259.7; south end hops 6 mm; violations 8108 in the strip's south rows 1883 in the north end 588 in the north channel and none in the south end
shard-bk,2026-12-22,mbo_shard,final,flow of commit 963b515 in the CI run of a clean clone (8 threads),121369,169714,,218.81 x 295.65,67.4,15.0,24.2,-18.6,,4.5,0 gcell edges short,0,the same layout as shard-bj to the byte; sign-off setup -19.3 ps at SS (290 ends) and -11.0 ps in shift; hold met at SS TT and FF (+2.0 ps at FF); 20 pins over the slew limit
top-cj,2026-12-22,celadon_mbo,final,flow of commit 963b515 in the CI run of a clean clone (8 threads) with its shard as run shard-bk,35899,52647,,218.81 x 1313.28,65.7,2.1,4.0,-719.6,-503915,-35.3,19% of the die over what detailed routing can fill; 171 gcell edges short,14059,place -177.5 tree -292.2 on estimates; flow check func -860.6 hold -68.6 shift hold -92.4 on placement estimates since the extraction refuses the route; sign-off setup -607.9 ps and hold -36.9 ps at SS on its own extraction
shard-bl,2026-12-22,mbo_shard,final,trial of shard-bk with the layout tool's high effort in every stage,121369,158133,,218.81 x 295.65,66.5,15.0,23.0,-11.9,,6.8,,0,place -14.1 tree -8.9 route -35.7 ECO -11.4 (TNS -0.03 ns) hold stage 59 ends and 3248 buffers; about twice the run time; not yet in the flow
top-cl,2026-12-22,celadon_mbo,route,trial of the top with shard-bl's views and a wide M7 rule (0.16 um) on the 397 channel crossing nets with negative slack,35899,,,218.81 x 1313.28,,,,-477.9,,,48439 overflow,120603,place -94.6 route -470.0 on estimates; 55251 violations in the strip's south rows and 20826 in the north channel; the same count as top-ck without the rule
shard-bm,2026-12-22,mbo_shard,final,flow of commit 6bd50cf in the CI run of a clean clone (8 threads),121369,158133,,218.81 x 295.65,66.5,15.0,23.0,-11.9,,6.8,0 gcell edges short,0,the same figures as shard-bl; sign-off setup -14.9 ps at SS in every mode (ret_credit to return_credit; 90 ends); 50 pins over the slew limit at SS and 2 at TT
top-ck,2026-12-22,celadon_mbo,final,flow of commit 6bd50cf in the CI run of a clean clone (8 threads) with its shard as run shard-bm,35899,,,218.81 x 1313.28,,,,-939.9,,-48.9,23% of the die over what detailed routing can fill; 41161 gcell edges short,120655,place -141.9; 92276 violations in the north channel (y 1000 to 1050 um; 86266 on M6 in all) against about 2000 in top-cj; flow check func and bist -939.9 hold -48.9 shift hold -111.0 on placement estimates since the extraction refuses the route; not run through sign-off
shard-bn,2026-12-22,mbo_shard,final,flow of commit 59b1533 in the checkout (8 threads),121369,158133,,218.81 x 295.65,66.5,15.0,23.0,-11.9,,6.8,0 gcell edges short,0,the same figures as shard-bm; its views serve every top run of the seventh pass
top-cm,2026-12-22,celadon_mbo,route,trial: a stage in the channel at each far shard pin (u_shard0 and u_shard3),35899,,,218.81 x 1313.28,,,,-281.3,-38842.2,19.2,88185 gcell edges short,stopped,place figures; slew repair still chained 2121 buffers along the north channel and 993 along the south; stopped in detailed route
top-cn,2026-12-22,celadon_mbo,route,trial: and a receiver on the far fence's edge of each wire that leaves a channel over a shard,35899,,,218.81 x 1313.28,,,,-909.6,-910989.6,-60.0,56 gcell edges short,27657,place -162.1; 19206 violations in the strip's southmost 20 um beside u_shard2's pins
top-co,2026-12-22,celadon_mbo,route,trial: receivers at the mean y of their loads,35899,,,218.81 x 1313.28,,,,-1189.2,-816565.2,5.6,48 gcell edges short,14909,place -276.8; 11123 violations still in the strip's southmost 20 um (rows there at 65 to 83%)
top-cp,2026-12-22,celadon_mbo,final,flow of commit 8eca709 (strip's south 20 um capped at 45% in global placement) in the checkout and in the CI run of a clean clone,35899,54543,,218.81 x 1313.28,66.1,2.1,3.6,-630.2,-421024.0,-11.1,25 gcell edges short,6026,place -169.3 tree -328.5 route -630.2 on extracted wires; 5837 violations in the north end (92% full; 2686 hold buffers on the event inputs); the extraction refuses the route so no ECO runs; flow check func and bist -939.1 hold -4.1 shift hold -73.6 on placement estimates
top-cq,2026-12-22,celadon_mbo,route,trial: north end sized for 1.4 um2 an input (5.94 um) with the rows taken from the strip (96.12 um),35899,,,218.81 x 1313.28,,,,-896.1,-920273.8,8.1,5 gcell edges short,19139,place -141.6 tree -283.7; north end clean (53) but 18515 violations in the strip between x 120 and 180 um around the feed buffers; not in the flow
top-cr,2026-12-22,celadon_mbo,route,trial: north end 5.40 um (1.1 um2 an input) with the rows taken from both channels (6.48 and 8.10 um),35899,,,218.81 x 1313.28,,,,-735.5,-609679.3,-20.0,3 gcell edges short,32725,place -257.3 tree -415.6; the route stage's repairs took the global route to 3798 short edges around the feed buffers; not in the flow
top-cs,2026-12-22,celadon_mbo,final,flow of commit 8eca709 with delay cells (HB) freed for the route stage's hold repair; trial from top-cp's tree then the flow of commit 19ad5ed in the checkout and in the CI run of a clean clone,35899,52591,,218.81 x 1313.28,65.1,2.1,3.9,-743.4,-505583.9,-16.8,25 gcell edges short,3247,the north end holds 1983 hold cells (143.6 um2) against 2686 (200.3 um2) and 3090 of the violations; the extraction refuses the route so no ECO runs; flow check func and bist -934.9 hold -21.0 shift hold -55.7 on placement estimates; sign-off setup -692.6 ps and hold -17.2 ps at SS on its own extraction
top-ct,2026-12-22,celadon_mbo,route,trial of top-cs with the event data pins spread in bit order over the north edge,35899,,,218.81 x 1313.28,,,,-1163.7,-958134.9,-47.8,100 gcell edges short,29056,place -166.6 tree -264.7; 24394 violations in the strip between x 120 and 180 um around the feed buffers and 2133 still in the north end at x 40 to 60 um; not in the flow
shard-bo,2026-12-23,mbo_shard,final,flow of commit e36518b in the checkout (8 threads),121369,158133,,218.81 x 295.65,66.5,15.0,23.0,-11.9,,6.8,0 gcell edges short,0,the same figures as shard-bn; its views serve the trials top-cu to top-cw
top-cu,2026-12-23,celadon_mbo,final,flow of commit e36518b in the checkout on shard-bo's views,35899,52591,,218.81 x 1313.28,65.1,2.1,3.9,-743.4,-505583.9,-16.8,25 gcell edges short,3247,the same figures as top-cs; an extraction with connection faults allowed (a probe) reads setup -647.0 ps and hold -16.6 ps at SS on its route
top-cv,2026-12-23,celadon_mbo,route,trial: route stage of commit 0415b48 (global routes' estimates with the extraction rules) on top-cu's tree,35899,,,218.81 x 1313.28,,,,-633.2,-120112.8,-1.0,25 gcell edges short,1354,1058 + 71 hold buffers against 4481; 1277 violations in the north end at x 20 to 60 um (750 on ev_tdata nets); timing on the flow's extraction with connection faults allowed
top-cw,2026-12-23,celadon_mbo,route,trial of top-cv with the event data pins spread in bit order over the north edge,35899,,,218.81 x 1313.28,,,,-417.5,-79695.2,-50.3,,2573,2157 violations in the north end at x 40 to 80 um; not in the flow
shard-bp,2026-12-23,mbo_shard,final,flow of commit a787089 in the checkout (8 threads): the mended RTL,121793,156427,,218.81 x 295.65,65.9,,20.4,-48.5,,0.9,0 gcell edges short,0,place -46.9 tree -37.2 route -63.1 ECO -48.7 hold stage -47.3; the record and level banks' read and address paths and the reorder buffer's beat register to ret_data
top-cx,2026-12-23,celadon_mbo,final,flow of commit a787089 in the checkout on shard-bp's views: the mended RTL,35873,47715,,218.81 x 1313.28,63.9,,5.2,-254.2,-75123.3,-5.6,1670 gcell edges short,6534,5571 violations in the north end at x 20 to 80 um where the first global route asked 226% of the tracks near (46.7 1306.4); 1070 hold buffers; setup on feed buffer 1's read data into the output stages
shard-bq,2026-12-23,mbo_shard,final,flow of commit 3c5485d in a checkout (8 threads): the parity record bank and the pins fixed from flow/mbo_shard/pins.tcl,121899,157274,,218.81 x 295.65,66.2,,22.0,-23.9,-6912.9,1.8,0 gcell edges short,0,place -57.5 tree -47.7 route -48.9 ECO -30.2 hold stage -23.9 (ret_data outputs; sign-off meets them); sign-off setup -21.0 ps at SS (a level bank's read data into the records' engine read register)
top-cy,2026-12-23,celadon_mbo,final,flow of commit 3c5485d in a checkout on shard-bq's views,35873,48844,,218.81 x 1313.28,64.2,,3.5,-493.0,-135485.2,-2.1,1 gcell edge short,557,sign-off hold -112.6 ps at SS on the north end's event inputs: the north end's clock run reads 412 ps in sign-off against 190 ps in the flow
top-cz,2026-12-23,celadon_mbo,final,trial of top-cy with the clock rule on the end runs' second leg (channel repeater to the end tree),35873,,,218.81 x 1313.28,,,,-359.8,-91323.7,-23.3,,997,the leg kept 3752 ohm in sign-off's extraction; sign-off hold -199.3 ps at SS; not in the flow
top-da,2026-12-23,celadon_mbo,final,flow of commit 4fcde79 in a checkout on shard-bq's views: the route stage's estimates on the platform's wire values,35873,51562,,218.81 x 1313.28,65.0,,2.7,-1061.9,-628698.8,1.8,1 gcell edge short,1858,sign-off hold met at SS and -16.9 ps at FF; setup -975.6 ps on the event inputs behind their hold cells
