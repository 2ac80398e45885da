date,run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
2026-12-20,partition-first-synthesis,wdb_subchannel,synth,,,,,,7896
2026-12-20,partition-place-1,wdb_subchannel,place,11.0,0.0,-0.1,28125,,9025
2026-12-20,partition-synthesis-32,wdb_subchannel,synth,,,,,,7373
2026-12-20,partition-place-2,wdb_subchannel,place,16.1,0.0,-0.3,3164,,8982
2026-12-20,partition-place-3,wdb_subchannel,place,17.5,0.0,-0.3,,,8289
2026-12-20,top-synthesis,svendborg_wdb,synth,,,,,,27648
2026-12-20,top-place-1,svendborg_wdb,global placement (did not converge),,,,,,
2026-12-20,top-place-3,svendborg_wdb,detailed placement failed (24 cells),,,,,,
2026-12-20,top-place-4,svendborg_wdb,place,-585.4,-2058.5,-56.1,,,165016
2026-12-20,partition-place-4,wdb_subchannel,place,17.5,0.0,-0.3,1,,8289
2026-12-20,top-place-5,svendborg_wdb,place,-85.8,-166.5,-56.5,36558,,165085
2026-12-20,top-place-6,svendborg_wdb,place,-177.8,-9147.1,-50.1,202765,,165500
2026-12-20,top-place-7,svendborg_wdb,place,3.3,0.0,-50.0,135058,,167831
2026-12-20,top-place-8,svendborg_wdb,place,15.1,0.0,-51.3,128242,,166931
2026-12-20,top-place-9,svendborg_wdb,place,13.5,0.0,-51.3,23017,,167116
2026-12-20,top-place-10,svendborg_wdb,place,-135.8,-135.8,-51.3,,,166858
2026-12-20,top-place-11,svendborg_wdb,place,25.1,0.0,-51.3,25068,,166856
2026-12-20,top-place-12,svendborg_wdb,place,13.5,0.0,-51.3,23287,,167117
2026-12-20,partition-route-1,wdb_subchannel,cts,-2.5,-2.5,8.0,,,9230
2026-12-20,partition-route-1,wdb_subchannel,global route,9.1,0.0,8.5,0,,9255
2026-12-20,partition-route-1,wdb_subchannel,final,-16.7,-145.5,-16.1,,1,9255
2026-12-20,partition-route-1,wdb_subchannel,route (signoff run),-16.7,-145.5,-13.9,0,1,9255
2026-12-20,top-place-13,svendborg_wdb,place,18.3,0.0,-53.5,12119,,167150
2026-12-20,top-place-14,svendborg_wdb,place,16.4,0.0,-55.5,46744,,167489
2026-12-20,top-place-15,svendborg_wdb,place,21.2,0.0,-52.4,7855,,167242
2026-12-20,top-place-16,svendborg_wdb,place,14.7,0.0,-51.2,1610,,167629
2026-12-20,partition-eco-2,wdb_subchannel,eco (signoff run),1.3,0.0,-106.7,,1,9282
2026-12-20,partition-eco-3,wdb_subchannel,eco,17.2,0.0,-0.5,,1,9321
2026-12-21,partition-eco-4,wdb_subchannel,eco,12.7,0.0,6.2,,1,9325
2026-12-21,partition-eco-4,wdb_subchannel,eco (signoff run),12.7,0.0,-1.5,,1,9325
2026-12-20,partition-route-2,wdb_subchannel,cts,13.5,0.0,5.8,,,8976
2026-12-20,partition-route-2,wdb_subchannel,global route,5.4,0.0,-6.2,0,,9113
2026-12-20,partition-route-2,wdb_subchannel,final,-18.1,-70.7,-10.6,,0,9113
2026-12-20,partition-route-2,wdb_subchannel,route (signoff run),-18.1,-70.7,-28.0,0,0,9113
2026-12-20,partition-route-3,wdb_subchannel,cts (stopped),,,,,,
2026-12-20,partition-route-4,wdb_subchannel,global route (stopped before repair),-61.3,-3443.7,-67.3,0,,
2026-12-20,partition-route-5,wdb_subchannel,cts,13.5,0.0,5.8,,,8976
2026-12-20,partition-route-5,wdb_subchannel,global route,-3.2,-4.6,-19.7,0,,9076
2026-12-20,partition-route-5,wdb_subchannel,final,-17.1,-208.9,-17.1,,0,9079
2026-12-20,partition-route-5,wdb_subchannel,route (signoff run),-17.1,-208.9,-17.1,0,1,9079
2026-12-21,top-route-1,svendborg_wdb,cts,-581.6,-24933.1,8.7,,,168863
2026-12-21,partition-eco-5,wdb_subchannel,eco,-38.8,-667.2,2.3,,160,
2026-12-21,partition-eco-6,wdb_subchannel,eco,-73.6,-2046.5,-17.6,,0,9119
2026-12-21,partition-eco-7,wdb_subchannel,eco (hold repair stopped with RSZ-3009),,,,,,
2026-12-21,partition-eco-8,wdb_subchannel,eco (hold repair stopped with RSZ-3009),,,,,,
2026-12-21,partition-route-6,wdb_subchannel,cts,9.6,0.0,8.4,,,9004
2026-12-21,partition-route-6,wdb_subchannel,global route,-19.0,-33.5,1.2,0,,9138
2026-12-21,partition-route-6,wdb_subchannel,route,-15.9,-325.3,-5.7,,0,9138
2026-12-21,partition-eco-9,wdb_subchannel,eco,-25.5,-283.4,-13.8,,0,9183
2026-12-21,partition-eco-10,wdb_subchannel,eco,17.7,0.0,2.2,,0,9120
2026-12-21,partition-eco-11,wdb_subchannel,eco,10.4,0.0,1.5,,0,9203
2026-12-21,partition-eco-11,wdb_subchannel,final (signoff run),-18.2,-18.2,-6.4,,0,9203
2026-12-21,top-place-17,svendborg_wdb,place,9.3,0.0,-37.2,1701,,167730
2026-12-21,top-route-2,svendborg_wdb,cts,-64.1,-7017.4,8.1,,,168800
2026-12-21,top-route-2,svendborg_wdb,global route (before repair),-298.7,,-127.7,1573,,168800
2026-12-21,partition-eco-12,wdb_subchannel,eco,16.2,0.0,1.0,,0,9215
2026-12-21,partition-eco-12,wdb_subchannel,final (signoff run),16.2,0.0,1.0,,0,9215
2026-12-21,top-route-2,svendborg_wdb,global route (after repair),-222.1,-11619.5,-73.3,1556,,
2026-12-21,top-route-17b,svendborg_wdb,global route (trial: pins lengthened),,,,1675,,
2026-12-21,top-route-17b,svendborg_wdb,detailed route (two rounds),,,,,40175,
2026-12-21,top-route-17b,svendborg_wdb,final (signoff run; no ECO),-276.7,-58248.7,-167.5,,40175,169443
2026-12-21,partition-eco-13,wdb_subchannel,final (signoff run),6.4,0.0,-1.2,,0,9216
2026-12-21,partition-eco-14,wdb_subchannel,final (signoff run: SIGNOFF PASS),6.4,0.0,1.0,,0,9216
2026-12-21,top-place-20,svendborg_wdb,place (channel blockages),13.3,0.0,-34.8,533,,167905
2026-12-21,top-route-21,svendborg_wdb,cts,-101.3,-50031.2,6.6,,,168585
2026-12-21,top-route-21,svendborg_wdb,global route (after repair),-196.4,-31408.3,-218.8,406,,168994
2026-12-21,top-route-21,svendborg_wdb,detailed route (two rounds),,,,,22317,168994
2026-12-21,top-route-21,svendborg_wdb,final (no ECO),-324.4,-66122.2,-178.4,,22317,168994
2026-12-21,top-place-22,svendborg_wdb,place (blockages over the full channel height; pins at wire width; fwd_ pins shared over the gaps),0.6,0.0,-34.8,972,,167926
2026-12-21,top-place-22b,svendborg_wdb,place (pins at wire width; fwd_ pins shared over the gaps),-26.5,-51.2,-34.8,45,,167920
2026-12-21,top-route-23,svendborg_wdb,cts (placement of top-place-22b),-102.9,-59979.1,8.3,,,168811
2026-12-21,top-route-23,svendborg_wdb,global route (before repair),-191.7,-94287.8,-111.8,44,,168811
2026-12-21,top-route-23,svendborg_wdb,global route (after repair),-156.9,-28043.2,-83.8,44,,169246
2026-12-21,top-route-23,svendborg_wdb,detailed route (first round),,,,,51224,169246
2026-12-22,top-route-23,svendborg_wdb,detailed route (two rounds),,,,,10780,169246
2026-12-22,top-route-23,svendborg_wdb,eco repairs (three rounds; router stopped in its first round),-248.3,,10.0,,,
2026-12-22,top-route-23-drt-trial,svendborg_wdb,detailed route (ten rounds from the route stage's global route; flow/trials/drt_rounds.tcl),,,,,175,169246
2026-12-22,make-signoff-1,wdb_subchannel,sign-off (clean checkout),11.4,,1.2,,0,7721
2026-12-22,make-signoff-1,svendborg_wdb,cts,-100.0,,,,,
2026-12-22,make-signoff-1,svendborg_wdb,global route (after repair),-153.3,,,39,,
2026-12-22,make-signoff-1,svendborg_wdb,detailed route (two rounds),,,,,11200,
2026-12-22,make-signoff-1,svendborg_wdb,eco (every net routed again; two rounds; late shift hold round),-756.3,-215433.9,-15.5,,160598,
2026-12-22,make-signoff-1,svendborg_wdb,sign-off (clean checkout; SIGNOFF FAIL 22 passed),-756.3,,-15.5,,160598,10625
2026-12-22,top-route-24,svendborg_wdb,detailed route (router's rounds to the end; 58 rounds),,,,,20,
2026-12-22,top-route-24,svendborg_wdb,eco (extracted before repair),-277.1,-53565.7,-105.8,,20,
2026-12-22,partition-rebuild-1,wdb_subchannel,sign-off (empty build folder on a replaced machine; SIGNOFF PASS 28 checks; not recorded),11.4,,1.2,,0,7721
2026-12-22,partition-rebuild-2,wdb_subchannel,sign-off (empty build folder; third machine; SIGNOFF PASS 28 checks; not recorded),11.4,,1.2,,0,7721
2026-12-22,top-place-25,svendborg_wdb,place (registered per-pair forward select; partition views from its tree stage; 7 threads),13.0,0.0,-18.6,783,,167787
2026-12-22,top-place-25-ab,svendborg_wdb,place (RTL before the select registers; same views and threads),-17.3,-17.3,-18.6,57,,167757
2026-12-22,top-route-26,svendborg_wdb,cts (placement of top-place-26 = top-place-25-ab; routed partition-rebuild-2 views; 7 threads),-143.8,-94715.9,4.8,,,
2026-12-22,top-route-26,svendborg_wdb,global route (after repair),-186.0,-56530.8,-76.1,31,,
2026-12-23,top-route-26,svendborg_wdb,route (global route of top-route-26 kept; router stopped after round 4; 14 threads),,,,,1296,
2026-12-23,top-route-26,svendborg_wdb,eco repairs (route stage's extraction; round 3),-164.4,,10.0,,,
2026-12-23,top-route-26,svendborg_wdb,eco global route of every net (ten rounds),,,,649,,
2026-12-23,top-route-26-noeco,svendborg_wdb,final (route stage's database without the ECO),-323.2,-52844.2,-79.4,,,9392
2026-12-23,partition-rebuild-3,wdb_subchannel,cts (empty build folder at 5c9cb71; 8 threads),9.6,0.0,8.4,,,7513
2026-12-23,partition-rebuild-3,wdb_subchannel,global route (after repair),-19.0,-33.5,1.3,,,7647
2026-12-23,partition-rebuild-3,wdb_subchannel,final (flow report before sign-off's extraction),6.0,0.0,-9.5,,0,7723
2026-12-23,partition-rebuild-3,wdb_subchannel,sign-off (SIGNOFF PASS 28 checks; not recorded),6.0,,2.2,,0,7723
2026-12-23,partition-tap-1,wdb_subchannel,cts (feed buffer on each SRAM tap; placement of partition-rebuild-3),9.1,0.0,7.7,,,7494
2026-12-23,partition-tap-1,wdb_subchannel,global route (after repair),-7.0,-42.8,-13.4,,,7555
2026-12-23,partition-tap-1,wdb_subchannel,final (flow report before sign-off's extraction),0.0,0.0,-9.0,,0,7598
2026-12-23,partition-tap-1,wdb_subchannel,sign-off (SIGNOFF FAIL: slack; hold -0.08 ps at FF on enq_addr[6]),0.04,,-0.08,,0,7598
2026-12-23,top-route-27,svendborg_wdb,place (partition-rebuild-3 early views; repeats top-place-26; 7 threads),-17.3,-17.3,-18.6,,,
2026-12-23,top-route-27,svendborg_wdb,cts (partition-rebuild-3 routed views; 7 threads),-141.4,-95339.7,4.8,,,9021
2026-12-23,top-route-27,svendborg_wdb,global route (after repair),-376.5,-107367.5,-116.9,56,,9392
2026-12-23,top-route-27,svendborg_wdb,route (router stopped after round 4; 14 threads),,,,,1508,
2026-12-23,top-route-27-noeco,svendborg_wdb,final (route stage's database without the ECO),-500.9,-114917.4,-132.8,,,9392
2026-12-23,top-grt-repair-1,svendborg_wdb,global route again on top-route-27's grt stage database (trial; 8 threads),-205.3,-47778.1,-70.0,40,,
2026-12-23,top-grt-repair-1,svendborg_wdb,setup repair on the global route's parasitics (trial; hold repair stopped),-51.6,-76.2,-70.0,,,
2026-12-23,top-route-28,svendborg_wdb,global route of every net after legalization (trial; 14 threads),-178.6,,-86.9,35,,
2026-12-23,top-route-28,svendborg_wdb,route (router stopped after round 4; 14 threads),,,,,1297,
2026-12-23,top-route-28-noeco,svendborg_wdb,final (route stage's database without the ECO),-151.2,-11537.9,-103.4,,,9417
2026-12-23,partition-tap-2,wdb_subchannel,final (ECO hold margin 15 ps; hold buffers 9.28%),,,,,,7785
2026-12-23,partition-tap-3,wdb_subchannel,sign-off (input-port hold delay cells; setup miss),-6.4,-12.3,,,,7599
2026-12-23,top-grt-repair-2,svendborg_wdb,global route with the grt stage's second session (grt_repair.tcl on top-route-27's grt database; 7 threads),-82.0,-806.8,-70.0,,,9417
2026-12-23,top-route-29,svendborg_wdb,route (router stopped after round 4; 6 threads),,,,,1191,
2026-12-23,top-route-29-noeco,svendborg_wdb,final (route stage's database without the ECO),-97.9,-11501.3,-80.8,,,9417
2026-12-24,partition-rebuild-4,wdb_subchannel,synth (drain path mends; 24-beat PHY FIFO; 11985 flops),,,,,,8188
2026-12-24,partition-rebuild-4,wdb_subchannel,place (empty build folder at 74e0ab1's RTL; 8 threads),21.5,0.0,-0.2,,,7878
2026-12-24,partition-rebuild-4,wdb_subchannel,cts,17.3,0.0,6.4,,,8790
2026-12-24,partition-rebuild-4,wdb_subchannel,global route (after repair),10.8,0.0,6.3,0,,8871
2026-12-24,partition-rebuild-4,wdb_subchannel,route (route stage),,,,,0,
2026-12-24,partition-rebuild-4,wdb_subchannel,final (flow report before sign-off's extraction),14.6,0.0,3.7,,0,8911
2026-12-24,top-route-30,svendborg_wdb,synth (drain path mends; 7868 flops),,,,,,
2026-12-24,top-route-30,svendborg_wdb,place (partition-rebuild-4 early views; empty build folder; 7 threads),-24.4,-24.8,-19.3,,,
2026-12-24,top-route-30,svendborg_wdb,cts (partition-rebuild-4 routed views; 8 threads; 83016 cells; hold buffers 6.03%),-155.7,-118731.0,8.1,,,11921
2026-12-24,top-route-30,svendborg_wdb,global route (first session: repair on placement parasitics; 14 threads; hold buffers 9.65%),-238.6,,-158.5,89,,12672
2026-12-24,top-route-30,svendborg_wdb,global route (second session: repair on the global route's parasitics; 14 threads; stopped by the stage's -100 ps floor before detailed route; hold buffers 9.58%),-196.5,,-65.0,93,,12767
2026-12-24,partition-eco-15,wdb_subchannel,eco (partition-rebuild-4's route database; every clock leaf considered for a far-sink buffer copy; 4 notice clock leaves split; 8 threads),6.6,0.0,0.1,,0,
2026-12-24,partition-eco-15,wdb_subchannel,final (signoff run: SIGNOFF PASS after the clocks pending row was removed),6.6,0.0,0.1,,0,8817
2026-12-24,top-route-31,svendborg_wdb,place (drain feed selects decoded ahead; before the forward answer mend; 7 threads),-71.2,-265.7,-19.3,,,
2026-12-24,top-route-31,svendborg_wdb,synth (drain feed and forward answer selects decoded ahead; 7843 flops),,,,,,
2026-12-24,top-route-31,svendborg_wdb,place (partition-rebuild-4 early views; 7 threads),-18.9,-18.9,-19.3,,,
2026-12-24,top-route-31,svendborg_wdb,cts (partition-eco-15 routed views; 8 threads; 78572 cells; hold buffers 5.67%),-157.2,-107745.0,7.8,,,11439
2026-12-24,top-route-31,svendborg_wdb,global route (first session: repair on placement parasitics; 14 threads; hold buffers 9.12%),-164.4,-13008.9,-140.7,354,,12143
2026-12-24,top-route-31,svendborg_wdb,global route (second session: repair on the global route's parasitics; 14 threads; stopped by the stage's -100 ps floor before detailed route; hold buffers 9.07%),-132.4,-617.3,-72.1,414,,12212
2026-12-24,top-route-31,svendborg_wdb,congestion probe of the place stage's database (make congestion-svendborg_wdb; five rounds; 425 of the overflows at x 540 to 580 um and y 440 to 520 um),,,,492,,
2026-12-24,top-place-32a,svendborg_wdb,place (trial: pairs 4 and 5 in the west channel's upper rows and pair 6 in the east's; 7 threads; not taken),3.3,0.0,-19.3,,,
2026-12-24,top-place-32a,svendborg_wdb,congestion probe (five rounds; the east channel and its crossing over SRAM row 2's gap),,,,1543,,
2026-12-24,top-route-32,svendborg_wdb,place (east channel beside SRAM row 2 capped at 35% in global placement; 7 threads),13.4,0.0,-19.4,,,
2026-12-24,top-route-32,svendborg_wdb,congestion probe of the place stage's database (five rounds; 14 at x 540 to 580 um and y 440 to 520 um),,,,35,,
2026-12-24,top-route-32,svendborg_wdb,cts (partition-eco-15 routed views; 8 threads; 83545 cells; hold buffers 6.20%),-188.5,-144426.7,7.7,,,11965
2026-12-24,top-route-32,svendborg_wdb,global route (first session: repair on placement parasitics; 14 threads; hold buffers 8.80%),-230.1,-44267.2,-108.6,50,,12587
2026-12-24,top-route-32,svendborg_wdb,global route (second session: repair on the global route's parasitics; 14 threads; 218 slew misses; stopped by the stage's -100 ps floor before detailed route; hold buffers 8.82%),-251.2,-1685.3,-121.5,32,,12568
2026-12-24,top-grt-repair-3,svendborg_wdb,trial: grt_repair.tcl without buffer removal run again on top-route-32's grt stage database (14 threads; 21 slew misses; below the -100 ps floor; hold buffers 8.70%),-176.4,-1804.9,-87.8,47,,12732
2026-12-25,top-cts-33a,svendborg_wdb,trial place: beat registers of partitions 0 to 5 moved onto their wires (1323 of 1368; 7 threads),15.7,0.0,-19.4,,,
2026-12-25,top-cts-33a,svendborg_wdb,trial congestion probe of that placement (five rounds),,,,43,,
2026-12-25,top-route-33,svendborg_wdb,place (beat registers of partitions 0 to 5 on their wires: 1368 moved; 7 threads),17.4,0.0,-19.4,,,
2026-12-25,top-route-33,svendborg_wdb,congestion probe of the place stage's database (five rounds),,,,29,,
2026-12-25,top-route-33,svendborg_wdb,cts (first leaf balance pass without the wire registers' leaves; partition-eco-15 routed views; 8 threads; 82055 cells; hold buffers 7.68%),-25.7,-234.9,3.7,,,11695
2026-12-25,top-route-33,svendborg_wdb,global route (first session: repair on placement parasitics; 14 threads; hold buffers 11.98%),-274.0,-28047.6,-102.4,31,,12291
2026-12-25,top-route-33,svendborg_wdb,global route (second session: repair on the global route's parasitics; 14 threads; beat buses +10.0 ps; stopped by the stage's -100 ps floor before detailed route; hold buffers 11.94%),-154.7,-2894.4,-155.3,0,,12366
2026-12-25,top-cts-33b,svendborg_wdb,trial cts on top-route-33's placement: late pool SRAM taps moved up the tree (8 threads; hold buffers 9.01%),-25.7,-236.1,4.5,,,
2026-12-25,top-cts-33c,svendborg_wdb,trial cts: the same with the clock wires estimated on M5 (8 threads; hold buffers 9.74%),-72.7,-617.1,4.1,,,
2026-12-25,top-route-34,svendborg_wdb,cts on top-route-33's placement (clock wires estimated on M5; each pool SRAM tap on a trunk of its own; 8 threads; 84514 cells; hold buffers 8.29%),-75.3,-344.0,3.6,,,11888
2026-12-25,top-route-34,svendborg_wdb,global route (first session: repair on placement parasitics; 14 threads; hold buffers 8.24%),-224.3,-94639.7,-161.5,34,,12002
2026-12-25,top-route-34,svendborg_wdb,global route (second session: repair on the global route's parasitics; 14 threads; stopped by the stage's -100 ps floor before detailed route; hold buffers 8.15%),-188.6,-5715.4,-144.2,0,,12134
2026-12-25,partition-rebuild-5,wdb_subchannel,place (empty build folder; flow of b4c4f13; 8 threads),21.5,0.0,-0.2,,,
2026-12-25,partition-rebuild-5,wdb_subchannel,cts,17.3,0.0,6.4,,,8692
2026-12-25,partition-rebuild-5,wdb_subchannel,final (signoff run: SIGNOFF PASS; hold buffers 8.53%),16.9,0.0,0.5,,0,8818
2026-12-25,top-route-35,svendborg_wdb,place (partition-rebuild-5 early views; 1350 beat registers moved; worst on a scan path to scan_out[8]; 7 threads),-12.5,-12.5,-19.3,,,
2026-12-26,top-route-35,svendborg_wdb,cts (partition-rebuild-5 routed views; 8 threads; 84472 cells; hold buffers 8.67%),-107.0,-1296.8,6.2,,,11878
2026-12-26,top-route-35,svendborg_wdb,global route (first session: repair on placement parasitics; 14 threads; hold buffers 8.67%),-178.7,-27658.8,-123.6,32,,12019
2026-12-26,top-route-35,svendborg_wdb,global route (second session: repair on the global route's parasitics; 14 threads; hold buffers 8.60%),-89.0,-11884.8,-108.2,2,,12113
2026-12-26,top-route-35,svendborg_wdb,eco (unfinished: one repair round on extracted parasitics and estimates for the changed nets; 6039 cells added; incremental route of 14982 nets; the detailed route over the kept wires stopped twice on DRT-1231 and its third start was stopped at 34170 violations after six rounds; 14 threads),-177.2,,10.0,,34170,
