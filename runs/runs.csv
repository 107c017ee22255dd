run,level,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_drc,cell_area_um2,utilization_pct,record,note
slot-model-1,model,f5aa2c5,model,,,,,,,,slot-model.rst,texture walk 3.05 to 3.17 lines per cycle at the agreed L2 round trip; entries held until the last fill left
bank-place-1,texture_bank,11330c9,place,30.8,0.0,-11.7,,,3393.0,65.9,bank-place.rst,first real netlist; ideal clocks; 21846 cells
top-place-1,texture_cache,3874123,place,-867.5,-271401.9,-15.6,,,8255.0,65.3,top-place.rst,stand-in bank views; scan ports and the hub return mux bound it
bench-1,texture_cache,c8ff102,bench,,,,,,,,bench-throughput.rst,workload 3.091 lines per cycle; 6 of 11 runs failed
bench-2,texture_cache,f41293c,bench,,,,,,,,bench-throughput.rst,workload 3.561 lines per cycle after the early release of miss entries; 11 of 11 pass
top-place-2,texture_cache,fde0962,place,-1001.0,-294621.0,,,,9095.0,,top-place.rst,per-mux selects; the return data wires now bound it at -922 ps
mutants-1,texture_cache,f41293c,mutants,,,,,,,,mutants.rst,24 of 30 caught (80%); control 18 of 20
top-place-3,texture_cache,09b78d4,place,-379.6,-103176.0,-15.6,,,,66.2,top-place-closure.rst,scan end flops at the east edge; reset copies per unit; repair_timing; stand-in bank views
top-place-4,texture_cache,09b78d4,place,-1431.0,-1530900.0,-15.7,,,,61.9,top-place-closure.rst,bank's own abstract; hub mux gates in no region; 108498 cells
top-place-5,texture_cache,b0d2305,place,37.2,0.0,-15.8,,,,60.0,top-place-closure.rst,hub gates in the hub region; thin station bands; L2 fence; placement not timing-driven; 57889 cells
top-place-6,texture_cache,b0d2305,place,39.0,0.0,-15.8,,,,60.0,top-place-closure.rst,same scripts on the current bank abstract and RTL; 57949 cells
bank-route-1,texture_bank,fd0cd37,route (forced),-38.7,-102.6,-14.1,21291,22766,3992.8,70.7,bank-route.rst,global route overflows in the band under the inner data macros; route forced to carry the GDS and the abstract
mutants-2,texture_cache,c7a7870,mutants,,,,,,,,mutants.rst,top 30 of 30 and bank 28 of 30 caught after the replacement run
bank-route-2,texture_bank,14b25f7,route,-7.0,-7.0,8.3,1428,0,,71.1,bank-band.rst,99.36 um bank; decoder halves held in their channels; band at 30% density; 0 router violations
top-place-7,texture_cache,810b65d,place,22.5,0.0,-15.8,,,11673.7,51.8,,on the 143.42 x 99.36 um bank abstract; die 988.2 x 247.05 um; 60170 cells; CI flow in a clean clone
bank-signoff-2,texture_bank,14b25f7,signoff,-2.9,,,,0,,,bank-band.rst,whole run: routing lvs drc electrical parasitics rtl equiv pass; setup -2.9 ps at one endpoint; gatesim failed one random start at a hub assertion before the reset had acted
bank-gatesim-3,texture_bank,cf3c3df,gatesim,,,,,,,,,24 of 24 gate-level runs pass on the synthesized and routed bank after the assertions wait for a reset held 8 cycles
bank-eco-1,texture_bank,f80dd6f,eco,5.5,0.0,11.1,1477,0,4055.4,71.2,bank-eco.rst,routed-timing repair on the routed bank; 159 hold buffers and 13 resized cells; sign-off --only slack: setup +9.6 ps and hold +10.1 ps
bank-signoff-3,texture_bank,27c7a9a,signoff,9.6,0.0,10.1,,0,3987.7,,bank-eco.rst,whole run on the ECO layout with --record: SIGNOFF PASS with 27 checks
top-cts-1,texture_cache,8ec4758,cts,-2027.6,-3653393.8,-136.2,,,12176.9,60.2,top-clock.rst,tree builder from the port with the unit regions still in the database: latency 502 to 1218 ps and 716 ps of skew; scan enable free for setup repair
top-cts-2,texture_cache,8ec4758,cts,-74.8,-8970.1,8.0,,,,,top-clock.rst,trunk to the hub; plain-buffer branch to the banks; register tree from the hub; banks and registers within 9.1 ps (slow) and 5.2 ps (fast); 81699 cells
top-groute-1,texture_cache,8ec4758,global_route (stopped),-251.4,-176147.4,-68.1,20375,,,,top-route.rst,design repair on the routed estimates put in 93347 buffers for 33 slew and 16 load misses; stopped
top-route-1,texture_cache,27c7a9a,route (forced),-121.0,-19441.2,5.9,20375,0,17690.1,54.2,top-route.rst,0 router violations after 7 minutes; input port paths miss setup; 108475 cells; repeated exactly in the CI clone at 044988d
ci-trial-4,all,044988d,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME passed in 38 minutes; both levels through detailed routing
top-signoff-checks-1,texture_cache,bb3c0ed,signoff (part),,,,,,,,top-route.rst,equiv and rtl pass once scan_in is held low in the functional mode; gatesim 24 of 24; structure passes with the ignored APB inputs listed
top-crossings-1,texture_cache,a4fc011,signoff (part),,,,,,,,top-route.rst,crossings pass 7 of 7 with the handshake's synchronizers and qualified data and both resets listed
flat-1,all,a4fc011,flat timing,-154.9,-35891.7,-13.5,,,,,top-route.rst,both routed netlists with their sign-off extractions; func SS setup at 834 endpoints (input ports; bank-to-top -63.7 ps); FF hold at 83; planted faults 12 of 12 caught
top-signoff-1,texture_cache,044988d,signoff (part),,,5.8,,,,,top-route.rst,remaining checks in one --only run: grid pass; timing read at FF (setup +387.7 ps) and in shift at SS; 21 slew misses at bank scan_in pins; stopped by the memory limit at the IR stage after 95 minutes; DRC not run (495 windows)
top-signoff-2,texture_cache,649ae4a,signoff,-134.9,-27490.0,5.6,,0,17214.2,,top-signoff.rst,whole run with --record in 4 h 13 min: 24 checks pass; ir 4.94% (VDD) and 5.17% (VSS) against 2%; electrical (scan wires and 20 APB ports without buffers) and setup at SS open; power drc and record failed only on stale pending rows; DRC on 495 windows with stock rules alone
cts-trial-bank-1,texture_bank,649ae4a,cts trial,,,,,,,,clock-latency-trial.rst,six clock tree option sets on the bank's placement: SLVT BUFx16f gives 205.1 ps at the slow corner in 9 levels against 355.1 ps in 13
clock-trial-1,all,649ae4a + clock-latency.patch,route (trial),-581.6,-511768.0,-20.5,17025,1531,17463.1,54.1,clock-latency-trial.rst,SLVT trees at both levels and scan repeaters: top registers at 683.0 ps (slow) against 891.3; global-route repair built rebuffer chains (127076 cells); bank ECO -2.0 ps
clock-trial-2,texture_cache,649ae4a + both trial patches,route (trial),-132.9,-77871.1,-14.8,17025,0,12360.5,52.0,clock-latency-trial.rst,as clock-trial-1 without repair at the global route: 75974 cells and a clean route; registers at 667.0 ps within 33.2 ps
clock-trial-3,texture_cache,649ae4a + both trial patches,eco (trial),-131.9,-81598.0,2.4,,0,,,clock-latency-trial.rst,one routed-timing repair on clock-trial-2: hold mended; setup held back by design repair of nets over the banks (94544 cells)
ci-trial-5,all,04d5729,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME passed in 37 minutes; routed top repeated exactly
mutants-3,all,3095f5d + bench changes,mutants,,,,,,,,mutants.rst,"bench 12 of 12 runs pass; bank 28 of 30 and 20 of 20 caught (survivors 7, 21); top 30 of 30 and 19 of 20 caught (survivor 112)"
top-closure-1,texture_cache,aca86ac,eco,-174.1,-84544.8,3.3,14475,0,12229.3,52.0,top-closure.rst,north clk pin and SLVT trees from a clean build; reset copies left free at the east end stopped setup repair (RSZ-9960); 76390 cells
top-closure-2,texture_cache,45a1473,eco,-133.6,-81034.8,5.6,34559,0,,52.0,top-closure.rst,reset copies in their units' regions; routed -138.9 ps; sign-off slack -108.1 ps setup and -7.7 ps hold (top_iter2)
top-closure-3,texture_cache,d6b3071,eco,-96.4,-32831.5,-10.8,20666,0,,52.0,top-closure.rst,tree stage's setup repair aimed 100 ps high; the ECO's rounds were undone for lost total slack; 76766 cells
top-closure-4,texture_cache,d6b3071 + -all_gains at the top's ECO,eco,-96.4,-32831.5,-10.8,20666,0,,52.0,top-closure.rst,trial in a separate build folder: every round undone again; not kept
bank-closure-1,texture_bank,26c5d42,eco,-2.0,-2.0,11.1,2550,0,3997.7,70.8,top-closure.rst,SLVT BUFx16f tree; sign-off slack +5.5 ps setup and +8.3 ps hold (bank_iter1)
ci-trial-6,all,65839ac,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME passed in 20 min 48 s; the routed top repeated run 3 exactly (-96.4 ps / -10.8 ps / 76766 cells)
ci-trial-7,all,fa25a8e,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME passed in 19 min 30 s; the routed levels repeated runs bank-closure-2 and top-closure-11 exactly
top-closure-5,texture_cache,c333984,eco,-6.3,-7.0,12.0,21205,0,,52.0,top-closure.rst,estimates by the extraction rules at placement tree and global route; routed -48.9 ps; sign-off -13.5 ps setup and hold met (top_iter3)
bank-closure-2,texture_bank,a78b36e,eco,6.1,0.0,11.1,1014,0,3859.6,69.8,top-closure.rst,estimates by the extraction rules; whole sign-off SIGNOFF PASS at +11.1 ps setup and +7.1 ps hold
top-closure-6,texture_cache,a78b36e,eco,-110.6,-3161.7,7.4,19502,0,,52.0,top-closure.rst,top on the bank of bank-closure-2; routed -122.3 ps; worst nets went round the hub's mouths
top-closure-7,texture_cache,0c85959,eco,5.8,0.0,12.0,4143,0,,52.0,top-closure.rst,outer SMs' stations in the hub's outer parts; routed -56.5 ps
top-closure-8,texture_cache,da8cc8b,eco,6.8,0.0,12.0,3356,0,,52.0,top-closure.rst,M8 straps 2.0 um in pairs every 6.25 um; routed -16.7 ps
top-closure-9,texture_cache,687457e,eco,12.9,0.0,12.0,3326,0,,52.0,top-closure.rst,scan wires repaired and output ports buffered after the tree; sign-off -1.1 ps setup and -1.0 ps hold (top_iter4); IR 22.8 and 23.7 mV (top_ir4); flat -13.3 ps and -9.5 ps
top-closure-10,texture_cache,3750f8b,eco,2.8,0.0,4.4,1444,0,,52.0,top-closure.rst,M6 straps across each bank's middle and ECO margins 20 and 18 ps; routed -38.0 ps; sign-off -8.4 ps at one SM input and hold met (top_iter5)
top-closure-11,texture_cache,fa25a8e,eco,17.5,0.0,4.7,3333,0,,52.0,top-closure.rst,outer SMs' stations next to the die's edge; routed -56.1 ps; sign-off setup met and hold -0.6 ps at one end (top_iter6); flat -9.8 ps and -11.4 ps
release-1.0,texture_cache,467f324,signoff,11.4,0.0,-0.6,3333,0,11501.8,51.9,release-1.0.rst,make signoff in a clean clone: bank SIGNOFF PASS and its release bars pass; top SIGNOFF OPEN (hold -0.6 ps at one bank input; IR 22.1 and 20.0 mV); flat -9.8 and -11.4 ps with the release script
top-closure-12,texture_cache,cd173a4,eco,17.5,0.0,4.7,3333,0,11984.7,51.9,top-closure.rst,96 BUFx2 at the bank input pins under the hold margin after the routed repair; sign-off setup +11.4 ps and hold +2.3 ps (top_iter8)
grid-trial-B,texture_cache,467f324,eco,14.7,0.0,4.3,8455,0,,52.0,top-closure.rst,flow of release 1.0 with M7 every 1.8 um over the banks' middle bands drawn in the banks' own grids (not kept); VDD drop 11.3 mV but VSS 32.8 mV in the pin strips left without M7 straps
grid-trial-C,texture_cache,9cb71a6,eco,-67.7,-1302.5,4.5,4625,0,,52.0,top-closure.rst,with runs/trials/bank-band-m7.patch and the pin buffers: the extra M7 drawn by the core grid and cut to the bands; drop 11.6 mV VDD and 14.6 mV VSS (top_ir8); placement missed setup in the hub; not kept
ci-trial-8,all,cd173a4,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME passed in 18 min; the routed top repeated run 12 exactly (96 pin buffers / +17.5 ps / +4.7 ps)
top-closure-13,texture_cache,ee3423f,eco,14.7,0.0,4.9,1567,0,11933.6,51.9,top-closure.rst,grid completed after placement (wider middle M6 pair; M7 every 3.6 um in the banks' middle bands; VSS M6 strap at the spine's south edge); whole sign-off: drop 12.0 / 12.7 mV; hold -1.9 ps at 11 bank input pins
top-place-trial-routability,texture_cache,ee3423f,eco,2.0,0.0,4.6,3738,0,,,top-closure.rst,run 13 with routability-driven global placement (not kept)
top-place-trial-padding,texture_cache,ee3423f,eco,12.7,0.0,4.7,1081,0,,,top-closure.rst,run 13 with one site of padding either side of every hub cell (not kept)
bank-halves-63,texture_bank,ee3423f,global_route,9.9,,8.0,3,,,69.9,bank-band.rst,decoder halves kept apart by synthesis; outline 152.064 um at 63% of the synthesized area (not kept)
bank-halves-in-place,texture_bank,ee3423f,eco,18.5,0.0,12.7,8,0,,71.1,bank-band.rst,decoder halves kept in place by synthesis; outline 151.2 um (not kept)
bank-halves-frozen,texture_bank,ee3423f,eco,15.9,0.0,12.5,13,0,,73.8,bank-band.rst,halves kept; frozen 143.424 um outline; bank sign-off PASS (setup +21.5 ps); with runs/trials/bank-decoder-halves.patch; placed utilization 69.0% fails the floorplan check (not kept)
top-closure-14,texture_cache,7a241e2,eco,23.2,0.0,4.5,4272,0,12146.6,52.0,top-closure.rst,VSS M5 strap along the east edge; bank input pins under 26 ps of hold with over 60 ps of setup buffered (588)
ci-trial-9,all,528b442,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME passed in 18 min; the routed top repeated run 14 exactly (588 pin buffers / +23.2 ps / +4.5 ps)
top-overflow-base,texture_cache,e0a784a,global_route,-55.2,-534.7,-7.4,3925,,11937.7,51.9,top-overflow.rst,flow of run 16 at 4 threads; repeats run 16 exactly; 65% of the overflow on return data from the bank stations into the eight return muxes at the hub's middle
top-overflow-A,texture_cache,e0a784a,global_route,3.2,0.0,-3.5,5553,,12252.9,52.0,top-overflow.rst,spine between the outer SMs' stations held at 30% in global placement; muxes spread along the spine (not kept)
top-overflow-B,texture_cache,e0a784a,global_route,-44.8,-79.0,-0.9,584,,12111.4,51.9,top-overflow.rst,same stretch of spine blocked in global placement; muxes in strips along its edges (not kept)
top-overflow-C,texture_cache,e0a784a,global_route,-60.2,-762.2,2.2,775,,12256.8,52.0,top-overflow.rst,return muxes in 90 um boxes of the hub's outer parts; request muxes moved into the spine between them (not kept alone)
top-overflow-D,texture_cache,e0a784a,global_route,-54.2,-602.6,4.6,842,,11714.9,51.8,top-overflow.rst,C and the spine between the boxes blocked in global placement; 599 tracks left at the east mouth; not routed; with runs/trials/top-return-mux-boxes.patch
top-overflow-base-seed2,texture_cache,e0a784a,global_route,-44.8,-89.8,2.5,643,,12234.3,52.0,top-overflow.rst,flow of run 16 with placement seed 2
top-overflow-B-seed2,texture_cache,e0a784a,global_route,-73.5,-827.9,-1.8,2156,,12354.2,52.0,top-overflow.rst,B with placement seed 2 (not kept)
top-overflow-D-seed2,texture_cache,e0a784a,global_route,-60.3,-790.9,1.0,2132,,11887.3,51.8,top-overflow.rst,D with placement seed 2; worse than the flow of run 16 in this draw; with runs/trials/top-return-mux-boxes.patch
top-overflow-E,texture_cache,e0a784a,global_route,-42.8,-499.7,-3.4,3206,,11930.8,51.9,top-overflow.rst,D with each mux box held at 50% in global placement; return data crowd the spine along the boxes (not kept); with runs/trials/top-return-mux-boxes.patch
top-overflow-E-seed2,texture_cache,e0a784a,global_route,-44.0,-841.4,0.3,1719,,12130.0,51.9,top-overflow.rst,E with placement seed 2 (not kept); with runs/trials/top-return-mux-boxes.patch
top-closure-15,texture_cache,528b442,eco,-269.9,-113398.5,-15.2,21901,1997,13117.0,52.4,top-closure.rst,one design repair of the whole top with scan_en freed; 16637 cells added; uncommitted trial dropped without sign-off (not kept)
top-closure-16,texture_cache,e0a784a,eco,23.2,0.0,8.0,4272,0,12159.2,52.0,top-closure.rst,register inputs under 8 ps of hold buffered (170); repair of the 1246 nets behind scan_en with every other net held (286 cells); whole sign-off setup +6.2 ps hold +4.5 ps slew 0.304 ns; verdict FAIL only on a stale pending row for ir
flat-16,all,e0a784a,flat,6.1,0.0,4.0,,,,,top-closure.rst,make flat-timing on the whole sign-off runs of top run 16 and its bank; met in both modes at both corners
ci-trial-10,all,18b3b2b,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME passed in 32 min; the routed top repeated run 16 exactly (+23.2 ps / +8.0 ps / 78554 cells)
bank-util-base,texture_bank,a23fa04,eco,6.1,0.0,11.1,1014,0,3859.6,69.8,bank-utilization.rst,flow of a23fa04 rebuilt at 4 threads repeats the release layout; target check 68.9% (3792 um2); 255 um2 of hold buffers of which 152 at the SRAM write data
bank-util-1,texture_bank,a23fa04,eco,5.5,0.0,11.0,692,0,3603.8,68.0,bank-utilization.rst,uncommitted: SRAM clocks three levels up; kit hold buffers; spare slack for area; target check 67.1%; sign-off +8.9 / +8.3 ps (trial1); not kept
bank-util-2,texture_bank,a23fa04,eco,8.6,0.0,11.1,881,0,3587.5,67.9,bank-utilization.rst,uncommitted: trial 1 with BUFx6f leaves and ECO setup at 8 ps; target check 67.0% (3520 um2; 3 um2 over); not kept
bank-util-3,texture_bank,a23fa04,eco,9.4,0.0,12.9,666,0,3566.2,67.7,bank-utilization.rst,uncommitted: trial 2 with scan chains regrouped by clock leaf; target check 66.9%; sign-off +9.6 / +12.5 ps (trial3); not kept
bank-util-4,texture_bank,a23fa04,eco,11.5,0.0,11.1,600,0,3540.6,67.5,bank-utilization.rst,uncommitted: trial 3 with SRAM clocks four levels up and ECO setup at 11 ps; target check 66.7%; sign-off +16.1 / +10.6 ps but electrical failed on cfg_invalidate's lost port buffer (trial4); not kept
bank-util-5,texture_bank,a23fa04,eco,12.0,0.0,11.1,543,0,3541.0,67.5,bank-utilization.rst,trial 4 with the input port buffers kept; target check 66.7% (3473 um2) and placed 65.4%; sign-off +13.9 / +10.1 ps (trial5); whole run 25 passed with routing killed for memory (passed alone) and record off on cell area and wire length; 4 threads; with runs/trials/bank-utilization.patch
bank-util-8t,texture_bank,18b3b2b,eco,12.0,0.0,11.1,543,0,3541.0,67.5,bank-utilization.rst,both bank utilization patches on 18b3b2b at 8 threads; target check 66.7%; whole bank sign-off SIGNOFF PASS (setup +13.9 ps / hold +10.1 ps)
top-closure-17,texture_cache,18b3b2b,eco,13.3,0.0,8.0,3348,0,12443.1,52.1,bank-utilization.rst,top on the patched bank; whole sign-off hold -0.055 ps at one hub scan input (FF); run stopped by a full disk before clocks/sdc/ir/levels; not kept
ci-trial-11,all,a6abf35,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME passed in 23 min; the routed top repeated run 16 exactly
top-closure-18,texture_cache,d07dad6,eco,13.3,0.0,10.2,,0,,,bank-utilization.rst,patched bank and the top ECO's end margin at 12 ps (uncommitted); 1072 register inputs buffered; signoff --only slack passes (setup +1.9 ps / hold +1.0 ps); no whole run
ci-trial-12,all,34b1fd9,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME passed in 59 min beside a clean make -k signoff and three trial runs; both routed levels repeated run 19 exactly
top-rd-1,texture_cache,34b1fd9,global_route,-43.3,-127.6,-7.2,772,,,,top-overflow.rst,routability-driven global placement seed 1 (trial; not in the flow); 75439 cells at global route
top-rd-1,texture_cache,34b1fd9,eco,13.2,0.0,11.5,1006,0,12242.0,52.0,top-overflow.rst,routability-driven global placement seed 1 (trial); 78684 cells; ECO overflow from its last incremental route; not signed off
top-rd-2,texture_cache,34b1fd9,global_route,-117.4,-421.6,-19.9,877,,,,top-overflow.rst,routability-driven global placement seed 2 (trial); 74420 cells at global route
top-rd-2,texture_cache,34b1fd9,eco,5.2,0.0,6.8,1163,0,12246.7,52.0,top-overflow.rst,routability-driven global placement seed 2 (trial); 78523 cells; worst at the L2 port; not signed off
top-rd-3,texture_cache,34b1fd9,global_route,-14.8,-38.7,-13.4,890,,,,top-overflow.rst,routability-driven placement with the route's 25% derate given to the placer; seed 1 (trial)
top-rd-d,texture_cache,34b1fd9,global_route,-74.9,-1504.2,0.0,1925,,,,top-overflow.rst,routability-driven placement with the mux boxes of trial D; seed 1 (trial)
top-seed-2,texture_cache,34b1fd9,global_route,-22.7,-89.8,-1.8,914,,,,top-overflow.rst,run 19's flow with placement seed 2 (trial); 73574 cells at global route
bank-run-19,texture_bank,34b1fd9,eco,12.0,0.0,11.1,543,0,3541.0,67.5,top-closure.rst,clean make -k signoff of 34b1fd9; bank whole sign-off SIGNOFF PASS (setup +13.9 ps / hold +10.1 ps; 55.28 mW; drop 4.68 / 4.78 mV); target check 66.7%
top-closure-19,texture_cache,34b1fd9,eco,13.3,0.0,10.2,2638,0,12514.6,52.1,top-closure.rst,clean make -k signoff of 34b1fd9; overflow at global route (ECO's last incremental route reports 1); 80612 cells; top whole sign-off setup +1.9 ps / hold +1.0 ps; drop 11.7 / 12.2 mV; flat timing +1.8 / +1.0 ps
bench-3,texture_cache,7b342e4,bench,,,,,,,,bench-reset-order.rst,new steps for the waiting order and the two reset cuts: replacement / reset_core / reset_apb fail on c75a123's RTL and pass on 7b342e4's; 12 of 12 runs pass
bench-4,texture_cache,5cd32ef,bench,,,,,,,,bench-throughput.rst,texture walk of the throughput note: 3.310 lines per cycle (mean of seeds 1 to 6); 16 of 16 bench items pass
bench-walk-12,texture_cache,5cd32ef,bench,,,,,,,,bench-throughput.rst,twelve walk seeds each from reset in the simulator: 3.155 to 3.420 lines per cycle (median 3.282); 8.6 to 10.3% misses and merges; every hit 11 cycles
bank-run-20,texture_bank,7b342e4,eco,11.9,0.0,11.1,2419,0,3638.5,68.2,bank-outline.rst,make all from an empty build; frozen outline; age matrix in the miss table; 24726 cells; global route overflow 2220; bank whole sign-off SIGNOFF PASS (setup +12.2 ps / hold +10.6 ps; 56.97 mW; drop 4.69 / 4.78 mV) with the benches of c30347b and 7b53e36; target check 67.4% (fails; listed)
top-closure-20,texture_cache,7b342e4,eco,2.5,0.0,9.8,1965,0,12006.4,51.9,top-closure.rst,make all from an empty build on the run-20 bank; overflow at global route; 77818 cells; signoff --only timing: setup -3.8 ps at one endpoint (hub input 0 to bank 0 station); hold and the rest pass
top-closure-20r,texture_cache,e1a48a6,eco,2.5,0.0,9.8,1965,0,12006.4,51.9,top-closure.rst,run 20 with four repeaters resized by name in the ECO; signoff --only timing: slack 36 of 36 (setup +2.1 ps / hold +5.2 ps); no whole run
top-eco-all-gains,texture_cache,7b342e4,eco,1.1,0.0,9.7,,0,12018.4,,top-closure.rst,trial: run 20's ECO taking every gaining round; 77843 cells; not kept
top-eco-area-30,texture_cache,7b342e4,eco,2.5,0.0,9.8,,0,12006.4,,top-closure.rst,trial: run 20's ECO with the area price at 30; same 77818 cells as run 20; not kept
ci-trial-13,all,6eb55dc,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME: no failed target in about 22 min (exit status not captured); both routed levels repeated run 20 byte for byte
top-signoff-20,texture_cache,552a2d6,signoff,2.1,0.0,5.2,1965,0,,,top-closure.rst,the top's whole sign-off on run 20 (layout of e1a48a6): SIGNOFF FAIL on ir alone (17.2 / 14.6 mV; 2.46% / 2.09% against 2%); 540.72 mW; DRC and LVS and routing and gate-level runs and slack pass; top target check fails ir_drop_top and the sum; IR split fails
bench-5,texture_cache,ca94e90,bench,,,,,,,,bench-reset-order.rst,placed bursts in the waiting-order step: every pair of entries 4 to 15 meets as oldest waiting and next; bank mutants 28 of 30 (age-matrix survivors 14 and 21 caught); top 30 of 30 and 19 of 20
ci-trial-14,all,cb64fc3,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME: exit 0 in 1486 s; both routed levels repeated run 20 byte for byte; bank mutants 28 of 30
bench-6,texture_cache,045dd14,bench,,,,,,,,l2-request-order.rst,request_order step in starve: pre-mend RTL BENCH FAIL (a miss sent 5989 cycles after acceptance and 1 sent after a newer miss); with the mend longest 1571 cycles and 0 passed; 16 of 16 bench items; workload 3.315 lines per cycle
bank-order-1,texture_bank,045dd14,eco,-7.7,-32.6,11.1,1831,0,3691.1,68.6,l2-request-order.rst,L2 request order with the mask chosen by a mux; floorplan 62.86%; decoder palette registers fed in both pin channels miss setup; eight repair rounds -6.8 ps; bank sign-off -1.1 ps at 2 endpoints; not kept
grid-trial-21,texture_cache,422ef76,eco,3.0,0.0,11.7,5254,0,12411.4,52.1,top-closure.rst,M5 every 5.4 um and both nets at each spine edge on the bank of 045dd14 (scratch build); signoff --only power and ir: 8.99 mV VDD and 7.33 mV VSS with the banks left out (87.3 mW in the top's cells); not kept
bank-21,texture_bank,33f9563,eco,11.8,0.0,11.1,2535,0,3673.4,68.5,l2-request-order.rst,L2 request order with an AND-OR mask; floorplan 62.98%; whole sign-off SIGNOFF PASS (setup +14.5 ps / hold +10.7 ps; 57.28 mW; 4.69 / 4.78 mV; mutants 28 of 30 and 19 of 20); target check utilization 67.6%
top-closure-21,texture_cache,9dffd2d,eco,0.8,0.0,11.5,1812,0,12470.0,52.1,top-closure.rst,the grid of 422ef76 on the bank of run 21; overflow at global route; 81375 cells; two repeaters resized by name; signoff --only slack +5.0 ps / +4.1 ps (before the resize -0.017 ps at one endpoint)
top-signoff-21,texture_cache,9dffd2d,signoff,5.0,0.0,4.1,1812,0,,,top-closure.rst,the top's whole sign-off on run 21: SIGNOFF FAIL only on the stale pending row texture_cache:ir (drop 10.9 / 9.95 mV passes); 545.72 mW; 28 checks pass; flat timing func slow setup -14.4 ps at 3 l2_req_data outputs; top target check fails SLVT share 37.00%
bench-7,texture_cache,ccc0f88,bench,,,,,,,,bench-retry-steps.rst,two steps at the end of replacement (freed way beside a new miss; waiting miss behind a held fill return); each fails on its mutant in all 8 banks; top mutants 30 of 30 and 20 of 20 (93 caught); bank 28 of 30 and 20 of 20 (98 caught)
top-closure-22,texture_cache,467535f,eco,0.8,0.0,11.5,1812,0,12469.5,52.1,top-closure.rst,run 21's routed top with six hold buffers taken out of l2_req_data outputs and 4073 SLVT cells given LVT twins; 81369 cells; SLVT share 32.00%; signoff --only slack +5.1 ps / +4.1 ps
flat-22,all,467535f,flat,2.9,0.0,4.1,,,,,top-closure.rst,make flat-timing on the top's timing run of run 22 and the bank's whole run of run 21; met in both modes at both corners; worst setup a hub register to bank 0's station
bank-signoff-22,texture_bank,467535f,signoff,14.5,0.0,10.7,2535,0,3605.8,,bench-retry-steps.rst,the bank's whole sign-off with the new bench steps on run 21's layout: SIGNOFF PASS (28 checks); 57.28 mW; drop 4.78 mV; mutants 28 of 30 and 20 of 20 (survivors 7 and 23)
ci-trial-15,all,467535f,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME: exit 0 in 1442 s; both routed levels repeated the main build byte for byte; top equivalence and 37-chain scan shift pass on the run-22 ECO netlist
top-signoff-22,texture_cache,467535f,signoff,5.1,0.0,4.1,1812,0,11993.6,,top-closure.rst,the top's whole sign-off on run 22: SIGNOFF PASS (29 checks); 545.26 mW; drop 10.9 / 9.95 mV; mutants 30 of 30 and 20 of 20; flat timing met (func slow setup +2.9 ps; fast hold +4.1 ps); target check 26 of 26 (SLVT 32.00%); IR split passes
ci-trial-16,all,ff0fc94,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME: exit 0 in 1756 s; the routed top repeated run 22 byte for byte
bench-8,texture_cache,7c10eb9,bench,,,,,,,,l2-return-order.rst,return-order step at the end of starve: fails on the RTL of 9cca7a6 (a block held 1060 cycles after its return) and passes with the mend (80 cycles) on bench seeds 1 to 3; workload on seeds 1 to 12 in the simulator mean 3.285 (3.283 before)
top-gr-23,texture_cache,8582e23,global_route,-70.0,-2027.7,-12.6,1999,,12403.4,52.1,top-closure.rst,run 23: the L2 port's return order (240 age bits); 38583 cells and 14411 registers from synthesis; 79724 cells
top-route-23,texture_cache,8582e23,route,-69.1,-1294.7,-8.7,1999,0,12403.4,52.1,top-closure.rst,run 23 after detailed routing; overflow is the global route's
top-closure-23,texture_cache,8582e23,eco,2.4,0.0,9.1,3359,0,12587.5,52.1,top-closure.rst,run 23's routed ECO without named cell lists; 82136 cells; 1496 SLVT cells given LVT twins (14 undone) to a share of 32.00%; overflow is the ECO's incremental route guides
bank-signoff-23,texture_bank,8582e23,signoff,14.5,0.0,10.7,2535,0,3605.8,,l2-return-order.rst,the bank's whole sign-off with the return-order step on run 21's layout: SIGNOFF PASS (28 checks); 57.30 mW; drop 4.69 / 4.78 mV; mutants 28 of 30 and 20 of 20 (survivors 7 and 23)
top-signoff-23,texture_cache,8582e23,signoff,1.4,0.0,4.2,1999,0,12112.0,,top-closure.rst,the top's whole sign-off on run 23: SIGNOFF PASS (29 checks); 546.32 mW; drop 10.9 / 9.96 mV; mutants 30 of 30 and 20 of 20; target check 26 of 26 (SLVT 32.00%); IR split passes
flat-23,all,8582e23,flat,1.5,0.0,4.2,,,,,top-closure.rst,make flat-timing on the whole sign-off outputs of run 23 (top) and the bank's run 23 (layout of run 21); met in both modes at both corners; worst setup a hub register to bank 7's station
ci-trial-17,all,6038177,ci,,,,,,,,ci-trial.rst,bash .ci/run in a clean clone with an empty HOME: exit 0 in 1353 s; both routed levels repeated run 23 byte for byte; top equivalence and 37-chain scan shift pass
