run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
slice_synth_r1,rfe_slice,synthesis,,,,,,7282.1,52568,
slice_synth_r2,rfe_slice,synthesis,,,,,,8175.4,59544,
slice_place_r1,rfe_slice,global placement,-1566.4,-3605.4,-13.7,,,8726.5,,
slice_place_r2,rfe_slice,global placement,-1295.9,-6903742.4,-9.8,,,9891.7,,
slice_place_r3,rfe_slice,detailed placement,0.1,0.0,-9.8,,,9329.9,60714,
slice_synth_r3,rfe_slice,synthesis,,,,,,7923.9,54884,
slice_place_r4,rfe_slice,detailed placement,-24.6,-1317.0,-14.0,,,8994.9,55835,
slice_place_r5_drive,rfe_slice,global placement,-603.5,-1415828.8,-13.8,,,,,
slice_synth_r4,rfe_slice,synthesis,,,,,,7916.3,54613,
slice_place_r6,rfe_slice,detailed placement,2.0,0.0,-9.8,,,8860.0,54280,
top-synth-1,rfe_top,synthesis,,,,,,,40037,
top-place-1,rfe_top,global placement (stopped),,,,0.69,,,45367,
top-synth-2,rfe_top,synthesis,,,,,,6441,44008,
top-place-2,rfe_top,timing repair (stopped),-3345,-407620,,,,,44008,
top-synth-3,rfe_top,synthesis,338,0,,,,6470,44038,
top-place-3,rfe_top,detailed placement,-1399,-1351927,15,,,8352,55885,
top-synth-4,rfe_top,synthesis,,,,,,,44379,
top-place-4,rfe_top,detailed placement,-674,-96716,,,,,56532,
top-place-5,rfe_top,detailed placement,-457,-705844,14,,,9712,59887,
slice_synth_r5,rfe_slice,synthesis,,,,,,8176.0,55352,881bcd4
slice_place_r7,rfe_slice,detailed placement,2.7,0.0,-12.6,,,9126.2,54921,881bcd4
top-place-6,rfe_top,detailed placement,15.2,0,,,,,,8585620
top-synth-5,rfe_top,synthesis,,,,,,,48544,a17ca72
top-place-7,rfe_top,detailed placement,-768.9,-19278.4,20.5,,,,,a17ca72
top-place-8,rfe_top,detailed placement,-342.7,-1526.2,20.9,,,11302.9,63698,a17ca72
top-synth-6,rfe_top,synthesis,,,,,,,47823,not committed
top-place-9,rfe_top,detailed placement,-137.7,-137.7,20.9,,,11288.8,63080,not committed
top-synth-7,rfe_top,synthesis,,,,,,,48742,01cbaf0
top-place-10,rfe_top,detailed placement,13.1,0,20.9,,,11282.5,63716,01cbaf0
slice_route_r1,rfe_slice,repair after the tree (stopped: RSZ-0060),1.2,,-98.7,,,,,not committed
slice_route_r2,rfe_slice,global route,0.7,0.0,5.0,0,,,,2f2de60
top-cts-1,rfe_top,clock tree,-236.0,-199035.1,-108.2,,,,,7ad1c82
top-cts-1,rfe_top,clock tree repair,-2.1,-4.3,-56.7,,,,,7ad1c82
slice_route_r3,rfe_slice,global route (detailed route stopped at 60% of its first pass),0.0,0.0,3.5,0,,,,6f6e171
top-route-1,rfe_top,detailed placement,12.95,,20.87,,,,,7ad1c82
top-route-1,rfe_top,repair after the tree,-8.78,-76.08,-0.20,,,,,7ad1c82
slice_route_r4,rfe_slice,detailed route (third pass of up to 64 when the session ended; 2197 violations after the second),,,,0,2197,,63820,6902e05
top-route-2,rfe_top,repair after the tree (same figures as top-route-1; global route diagnosed in scratch sessions),-8.78,-76.08,-0.20,71464,,,,6902e05
top-route-3,rfe_top,detailed placement,16.51,0,20.65,,,,63898,70bb86a
top-route-3,rfe_top,repair after the tree,-11.27,-71.92,-1.69,,,,,70bb86a
top-route-3,rfe_top,shift-mode hold repair,,,10.06,,,,,70bb86a
top-route-3,rfe_top,global route (scratch: one extra iteration),,,,57520,,,,70bb86a
slice_route_r5,rfe_slice,detailed placement (density target 0.50; run continuing at the end of the session),5.9,0.0,-9.8,,,,,df1813c
slice_route_r5,rfe_slice,repair after the tree (both modes; shift hold +5.1),0.3,0.0,3.0,,,,,df1813c
slice_route_r6,rfe_slice,synthesis (queue arrays mapped word by word),,,,,,,55689,2d1740b
slice_route_r6,rfe_slice,detailed placement,0.7,0.0,-11.6,,,,,2d1740b
slice_route_r6,rfe_slice,repair after the tree (shift hold +5.0),-0.1,-0.1,4.6,,,,,2d1740b
slice_route_r6,rfe_slice,global route,0.0,0.0,3.3,0,,10420.7,64421,2d1740b
slice_route_r6,rfe_slice,detailed route (first pass; stopped in the second to add per-pass snapshots),,,,,19019,,,2d1740b
slice_route_r6,rfe_slice,detailed route (second try: first pass; its snapshot taken to GDS without the ECO stage),,,,,19019,,,ddb9fc7
slice_route_r6,rfe_slice,sign-off on the first routed database (extracted; routing check violations),-12.9,,-2.2,,11318,10420.7,64421,f84cab3
top-route-4,rfe_top,detailed placement (placed-slice views),12.11,0.00,20.78,,,,,32a1984
top-route-4,rfe_top,global route probe of the placement (one extra iteration),,,,9040,,,,32a1984
top-route-5,rfe_top,detailed placement (views of the slice's global-route database),15.06,0.00,20.63,,,,,ddb9fc7
top-route-5,rfe_top,global route probe of the placement (one extra iteration),,,,11588,,,,ddb9fc7
top-route-5,rfe_top,repair after the tree,-58.13,-14562.04,1.69,,,,,ddb9fc7
top-route-5,rfe_top,shift-mode hold repair,,,10.04,,,,,ddb9fc7
top-route-5,rfe_top,global route probe after the tree and repair (one extra iteration),,,,27722,,,,ddb9fc7
top-route-5,rfe_top,global route (30 extra iterations; stage stopped on GRT-0116),,,,68,,,,ddb9fc7
top-route-6,rfe_top,detailed placement (row strips 80 um high),17.92,0.00,20.76,,,,,not committed
top-route-6,rfe_top,global route probe of the placement (one extra iteration),,,,8746,,,,not committed
slice_route_r6,rfe_slice,ECO stage on the first routed database (own extraction before repair; stopped in its detailed routing),208.9,0.0,-60.9,,,,,47db1d4
top-route-5,rfe_top,global route rerun (50 extra iterations; congestion allowed; stage's repair still running at the end of the session),,,,111,,,,2625e41
slice_route_r7,rfe_slice,detailed route (clock tree's non-default rules off; 7 passes in 56 min on 10 threads),,,,,0,,,3cc2332
slice_route_r7,rfe_slice,ECO stage (extracted before repair: setup -12.0 hold -7.1; routed again from the global routes),3.5,0.0,1.6,,0,10441.1,64654,725481f
top-route-7,rfe_top,detailed placement (dispatch merge rows packed; pins three tracks apart),13.82,0.00,20.96,,,,,de87eed
top-route-7,rfe_top,repair after the tree (shift hold +10.01),-13.98,-572.70,7.35,,,,,de87eed
slice_route_r7,rfe_slice,sign-off on the final database (after the ECO stage; deck markers in 63 of 315 windows),3.5,,1.9,,18714,10441.1,64654,725481f
top-route-7,rfe_top,global route (clock rules off; 50 extra iterations; before repair; stopped in repair),-647.61,,-29.54,2375,,,,de87eed
slice_route_r8,rfe_slice,sign-off on the final database (ECO stage again; routing drc lvs pass; clocks 2 pins 62.3 ps; electrical 3 pins 354 ps),6.0,,4.4,,0,10441.7,,
top-route-8,rfe_top,detailed placement (south dispatch box above the keep-out),26.57,0.00,21.06,,,,,
top-route-8,rfe_top,repair after the tree (shift hold +10.02),-6.91,-44.24,4.99,,,,,
top-route-8,rfe_top,global route (10 extra iterations; before repair; stopped in repair_design),-713.64,,-25.20,4791,,,,
slice_route_r9,rfe_slice,sign-off on the final database (buffer beside each lockup latch; only electrical open: 22 pins 330.5 ps),5.4,,4.6,,0,10443,,f1d51a0
top-route-9,rfe_top,detailed placement (south box 20 um east of the routing column),15.04,0.00,20.73,,,,,f1d51a0
top-route-9,rfe_top,repair after the tree (shift hold +10.03),-0.74,-0.74,9.27,,,,,f1d51a0
top-route-9,rfe_top,global route (10 extra iterations; before repair; stopped in repair),-842.94,,-48.96,1131,,,,f1d51a0
top-route-10,rfe_top,global route (M2 at half its tracks; channels closed; resistance-aware; no repair),-329.83,-219371.69,-36.00,1096,,,,
top-route-11,rfe_top,detailed placement (rows between the two slice rows; pin registers at their slices' pins),20.97,0.00,20.11,,,,,
slice_route_r10,rfe_slice,sign-off on the final database (ECO repair with 10% margin; electrical passes; clocks open: 5 clock pins 60.746 ps),5.8,,3.6,,0,10456,,17994b2
top-route-10,rfe_top,detailed route (stopped after 2 passes when the session ended),,,,,5402,,,4967429
slice_route_r11,rfe_slice,ECO stage (rebuilt from synthesis; r10's figures again; leaf check at 70 ps changed nothing),5.8,0.0,2.4,,0,10456,64724,d8d8d75
slice_route_r12,rfe_slice,sign-off on the final database (6 clock leaves buffered; SIGNOFF PASS),6.86,,3.72,,0,10457.7,64732,ec01377
top-route-12,rfe_top,global route (first placement; channel between the slice rows open to logic),-475.17,-306961.66,-85.00,61143,,,,d8d8d75
top-route-12,rfe_top,detailed placement (third placement; channel rows out while placing),16.06,0.00,20.67,,,,,ec01377
top-route-12,rfe_top,repair after the tree (shift hold +10.32),-0.05,-0.05,8.69,,,,,ec01377
top-route-12,rfe_top,global route (10 extra iterations; resistance-aware; no repair),-476.05,-217221.50,-36.76,483,,,,ec01377
top-route-12,rfe_top,detailed route (pass 0 only: killed out of memory in pass 1; pass 0 snapshot taken on),,,,,30161,,,ec01377
top-route-12,rfe_top,sign-off of the first layout (first routing pass; ECO stage skipped; 13 passed),-399.01,,-79.65,483,30161,12772,,ec01377
top-route-13,rfe_top,detailed placement (a tie cell per tie load: 415 TIELO and 18 TIEHI),16.06,0.00,20.67,,,,,
top-route-14,rfe_top,placement (final slice views; row-bus and capture registers packed),18.56,0.00,21.88,,,,,c9a0e80
top-route-14,rfe_top,repair after the tree (shift hold +10.01),-5.03,-32.83,6.70,,,,,c9a0e80
top-route-14,rfe_top,global route (10 extra iterations; no repair),-396.52,-193151.67,-66.33,1672,,,,c9a0e80
top-route-14,rfe_top,detailed route (passes 0 to 14 of 20; pass 14 snapshot taken on; ECO stage skipped),,,,,668,,,c9a0e80
top-route-14,rfe_top,sign-off (pass 14 route; ECO stage skipped; 18 passed),-409.07,,-72.13,1672,668,,,c9a0e80
top-route-15,rfe_top,placement (ideal clock),12.29,0.00,21.31,,,247871,,60206f1
top-route-15,rfe_top,scan chains,-8.29,,-9.47,,,,,60206f1
top-route-15,rfe_top,repair after the tree (shift hold +10.01),-3.55,-20.86,9.54,,,,,60206f1
top-route-15,rfe_top,global route (10 extra iterations; no repair),-327.04,-207705.56,-40.23,438,,,,60206f1
top-route-15,rfe_top,detailed route (passes 0 to 20),,,,,102,,,60206f1
top-route-15,rfe_top,ECO stage start (own extraction; stage stopped in repair_design and skipped),-459.68,-330728.43,-90.04,,,,,f927f9b
top-route-15,rfe_top,sign-off (21 passes routed; ECO stage skipped; SIGNOFF OPEN with 21 passed),-345.82,,-31.00,438,102,,,f927f9b
slice_synth_w128,rfe_slice,synthesis with WINDOW_BITS = 128 (make synth-window128; 12582 flip-flops; at 256: 55689 cells 8167.6 um2),,,,,,7913.6,53229,058d52b
top-route-16,rfe_top,placement (ideal clock; clk pin at the middle of the west edge),14.82,0.00,21.40,,,247881,,52bdec9
top-route-16,rfe_top,scan chains,-23.90,,-9.61,,,,,52bdec9
top-route-16,rfe_top,repair after the tree (three trunks; branches balanced to 807.6 ps; shift hold +10.04),-0.68,-1.11,7.29,,,,,52bdec9
top-route-16,rfe_top,global route (10 extra iterations; M7 over slice 3's east 25 um closed; no repair),-410.00,-197035.58,-56.54,398,,,,52bdec9
slice_eco_900_r1,rfe_slice,before: base final database of slice_route_r12 at 1.111 ns (extracted; uncertainty 34.5 ps),-31.10,-1297.80,2.50,,,10457.7,64732,
slice_eco_900_r1,rfe_slice,repair on global-route estimates (187 SLVT swaps; 5 upsizes; 24 hold buffers; 0.33% changed; SLVT 12.34%),5.80,0.00,5.00,,,,64756,
slice_eco_900_r1,rfe_slice,detailed route of 547 nets over the kept wires (stopped at 90% of the first pass; not routed),,,,,2430325,,64756,
top-route-16,rfe_top,detailed route (passes 0 to 20),,,,,60,,,52bdec9
top-route-16,rfe_top,ECO stage start (own extraction),-464.65,-264474.13,-101.63,,,,,6f722a5
top-route-16,rfe_top,ECO stage repairs (changed nets on placement estimates; 5406 new and 1645 moved or resized instances),-15.04,-78785.7,10.00,,,,,6f722a5
slice_route_r12,rfe_slice,sign-off again with the locked limits of the RTL freeze (outline goal 29471.7 um2 passes; SIGNOFF PASS 29 passed; run without --record),6.86,,3.72,,0,10457.7,64732,52bdec9
slice_eco_900_r1,rfe_slice,detailed route of the whole slice from its global routes (second run; first pass 16150 violations; stopped in the second pass for memory),,,,,16150,,64756,d081dcf
top-route-17,rfe_top,placement (signal wires estimated on M2 to M7),-213.74,-399.96,21.43,,,,,2fc595f
top-route-17,rfe_top,scan chains and link repair,-24.89,,-9.60,,,,,d081dcf
top-route-17,rfe_top,clock tree and repair (functional),-0.02,-0.02,9.99,,,,,d081dcf
top-route-17,rfe_top,shift-mode repair (setup at scan_out; shift mode),-163.08,-783.0,10.04,,,,,d081dcf
top-route-17,rfe_top,global route (every net resistance-aware),-478.72,-144837.86,-44.35,451,,,,d081dcf
top-route-17,rfe_top,probe: global route with 9119 nets over 100 um on M4 to M7 (not in the flow),-232.86,-115699.99,-47.79,86929,,,,d081dcf
top-route-17,rfe_top,detailed route (3 passes; stopped by the kernel for memory at the 4th),,,,,4565,,,d081dcf
top-route-17,rfe_top,ECO stage on the 3-pass routing: extraction (routing with violations),-603.55,-286701.07,-106.85,,,,,fc377f5
top-route-17,rfe_top,ECO stage: clock branches balanced (439 pads),-541.61,-182295.27,-40.84,,,,,fc377f5
top-route-17,rfe_top,ECO stage: repairs (changed nets on placement estimates; 2663 new and 262 moved or resized instances),-45.70,-95786.3,10.01,,,,,fc377f5
top-route-17,rfe_top,ECO stage: detailed route over the kept wires (first pass; stopped),,,,,57132,,,fc377f5
slice_route_r12,rfe_slice,rebuilt on an empty build folder (make -C flow/slice final views NUM_CORES=12): ECO stage figures equal to the record's,6.9,0.0,2.5,,0,,64732,5bb1850
slice_eco_900_r2,rfe_slice,round 1 again: detailed route of the whole slice from its global routes (5 passes; 66 min on 8 threads; peak 26.9 GB) and its extraction,-2.7,-2.7,2.0,,0,,64756,5bb1850
slice_eco_900_r2,rfe_slice,round 2: 13 Vt swaps in place on the routed and filled database (nothing routed; SLVT 12.36%),3.3,0.0,2.0,,0,,64756,c8b9174
top-route-18,rfe_top,placement (same inputs as top-route-17),-213.74,-399.96,21.43,,,,,5bb1850
top-route-18,rfe_top,scan chains ending in the south row,-24.89,,-9.60,,,,,5bb1850
top-route-18,rfe_top,clock tree and repair (functional),-0.03,-0.03,9.97,,,,,5bb1850
top-route-18,rfe_top,shift mode before the shift stage's repair (setup at scan_out),127.07,,,,,,,5bb1850
top-route-18,rfe_top,first global route (router's own estimate),-534.72,-145754.21,-44.10,447,,,,90bad55
top-route-18,rfe_top,first global route's parasitics read back from SPEF,-527.64,-107619.02,-38.83,447,,,,90bad55
top-route-18,rfe_top,clock branches balanced on the global routes (185 pads),-514.36,-106223.41,-16.90,,,,,90bad55
top-route-18,rfe_top,repair on the global routes (3156 new and 1249 moved or resized instances),-14.61,-106.03,15.00,,,,,90bad55
slice_eco_900_r2,rfe_slice,sign-off of round 2 (SIGNOFF FAIL 27 passed; power and IR then passed in their own run with the workload at 1.111 ns; record missing),3.33,,4.43,,0,10460,64756,c8b9174
top-route-18,rfe_top,second global route of the repaired top,-253.79,-57777.43,-12.41,491,,,,90bad55
top-route-19,rfe_top,placement (RTL of ee35aa3),-111.67,-111.67,21.76,,,,,61f333d
top-route-19,rfe_top,scan chains,-11.45,,-9.40,,,,,61f333d
top-route-19,rfe_top,clock tree and repair (functional),1.72,0.00,8.94,,,,,61f333d
top-route-19,rfe_top,first global route (router's own estimate),-518.35,-168290.10,-30.51,428,,,,61f333d
top-route-19,rfe_top,first global route's parasitics read back from SPEF,-510.26,-130015.05,-26.69,428,,,,61f333d
top-route-19,rfe_top,clock branches balanced on the global routes (436 pads),-511.12,-99230.00,-18.33,,,,,61f333d
top-route-19,rfe_top,repair on the global routes (3534 new and 874 moved or resized instances),20.02,0.00,15.00,,,,,61f333d
top-route-19,rfe_top,second global route of the repaired top,-515.97,-36909.35,-17.19,446,,,,61f333d
slice_eco_900_r2,rfe_slice,sign-off with --record after both rounds were built again on an empty build folder (SIGNOFF PASS 29 passed),3.33,,4.43,,0,10460,64756,61f333d
top-route-19,rfe_top,detailed routing stopped after pass 1 (no database written),,,,,5903,,,61f333d
top-route-20,rfe_top,detailed routing from run top-route-19's second global route: 11 passes (the twelfth ran out of memory; the snapshot after pass 10 is the routed database),,,,,74,,,14960d5
top-route-20,rfe_top,sign-off (ECO stage skipped; SIGNOFF FAIL with 21 passed: levels and ir failed for want of the slice's own run),-475.25,-71910.00,-48.74,446,74,13744.2,47471,14960d5
top-route-21,rfe_top,placement with the core reset synchronizer between its replicas,13.69,0.00,21.76,,,,,cb2a367
top-route-21,rfe_top,scan chains,-34.98,,-9.40,,,,,cb2a367
top-route-21,rfe_top,clock tree and repair (functional),-2.67,-4.46,8.92,,,,,cb2a367
top-route-21,rfe_top,first global route (router's own estimate),-278.22,-158294.13,-28.87,693,,,,cb2a367
top-route-21,rfe_top,first global route's parasitics read back from SPEF,-270.51,-122448.38,-26.48,693,,,,cb2a367
top-route-21,rfe_top,clock branches balanced on the global routes (440 pads),-209.53,-74665.65,-16.87,,,,,cb2a367
top-route-21,rfe_top,repair on the global routes (3880 new and 835 moved or resized instances),20.09,0.00,15.00,,,,,cb2a367
top-route-21,rfe_top,second global route of the repaired top,-217.56,-25518.89,-3.27,739,,,,cb2a367
top-route-21,rfe_top,detailed routing from its second global route: 11 passes (DROUTE_END_ITER=10) in 1 h 24 min; 40 of the violations on net68069 inside u_slice_3,,,,,65,,,cb2a367
top-route-21,rfe_top,ECO stage: clock branches balanced (267 pads); 543 slew buffers; setup on estimates; 215 hold buffers; the whole top routed again from its global routes (11 passes in 1 h 14 min),-24.09,-96722.30,10.01,,73,,,42776e8
top-route-21,rfe_top,sign-off after the ECO stage (SIGNOFF OPEN with 22 passed: routing ir drc lvs slack clocks electrical open),-236.08,-20750.00,-5.39,739,73,14039.7,47471,42776e8
top-route-22,rfe_top,first global route with the grid of 3328396 plus M7 every 5.4 um over the slices (stopped in its second global route),-340.96,-143554.81,-43.17,1065,,,,3328396
top-route-23,rfe_top,first global route's parasitics read back from SPEF (channels closed beside each row only; slice edge strips closed),-263.64,-135412.83,-37.19,118,,,,4f8e80f
top-route-23,rfe_top,clock branches balanced on the global routes (448 pads),-224.48,-77839.37,-14.33,,,,,4f8e80f
top-route-23,rfe_top,repair on the global routes (3363 new and 854 moved or resized instances),20.05,0.00,15.00,,,,,4f8e80f
top-route-23,rfe_top,second global route of the repaired top with 3 slice-crossing nets split (3 left),-294.86,-48299.57,2.92,136,,,,4f8e80f
top_eco_900_r1,rfe_top,900 MHz round 1 on top-route-21's final database: SLVT swaps then sizing (stopped at its 3% change count: 3.36%; not routed),-213.80,-10754.10,10.00,,,,81765,4f8e80f
top-route-23,rfe_top,detailed routing before the ECO stage ended after its first pass (DROUTE_BASE_END_ITER=0; 35.5 min),,,,,30665,,,4f8e80f
top-route-23,rfe_top,ECO stage: clock branches balanced (321 pads); 513 slew buffers; setup on estimates (-16.3 ps); 434 hold buffers; 1 net split; the whole top routed again (11 passes); closing figures from the functional mode's own session,-209.16,-22340.72,-5.71,,49,,,4f8e80f
top-route-23,rfe_top,sign-off after the ECO stage (SIGNOFF FAIL with 22 passed: ir and clocks failed only on stale pending rows; routing drc lvs slack electrical open),-209.16,-22340.00,-3.34,136,49,14008.0,47471,4f8e80f
