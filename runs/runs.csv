run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
link_jobs16_first,mlrx_link,place,22.4,0.0,-9.5,0.10 (placement),not routed,4220,25026,first full partition at JOBS 16; scan enable left unbuffered; shift WNS -14896 ps
link_jobs18_sizing,mlrx_link,place,22.6,0.0,-9.5,0.10 (placement),not routed,4352,25954,sizing run on the same RTL; scan enable unbuffered
link_jobs20_sizing,mlrx_link,place,22.0,0.0,-9.5,0.10 (placement),not routed,4506,26470,sizing run; scan enable buffered
link_jobs18,mlrx_link,place,85.3,0.0,-9.4,0.10 (placement),not routed,4431,25481,JOBS 18 on reworked block-ack RTL; shift WNS 3291 ps; capture 4385 ps
link_jobs20_third,mlrx_link,place,71.9,0.0,-9.4,0.10 (placement),not routed,4507,25741,sizing run on the RTL of link_jobs18; chosen value
link_jobs22_third,mlrx_link,place,90.2,0.0,-9.5,0.10 (placement),not routed,4604,26305,sizing run on the RTL of link_jobs18
link_jobs20,mlrx_link,place,66.2,0.0,-9.5,0.10 (placement),not routed,4513,25800,current partition; shift WNS 3211 ps; capture 4385 ps; signoff --early PARTIAL
top_first,mlrx_top,place,-982.3,-141715.2,-2.4,0.10 (placement),not routed,8953,54539,scan ports timed across core_clk and lclkN; core_clk WNS -525 ps
top_first_scan_false,mlrx_top,place,-119.0,-136369.8,-2.4,0.10 (placement),not routed,8953,54539,same placement with the scan ports left out of func; all failures in u_rob
link_jobs20_latest,mlrx_link,place,69.7,0.0,-9.4,0.10 (placement),not routed,4519,25806,current partition on the latest RTL; shift 3313 ps; capture 4396 ps
top_latest,mlrx_top,floorplan,,,,,not routed,,,stopped at scan stitching: 12422 flops need chains of 1552 over 1500
top_latest_scratch,mlrx_top,place,-88.7,-45902.1,-6.0,0.10 (placement),not routed,8947,54967,scratch run with the chain limit raised to 1600; shift 2304 ps; capture 4139 ps; not a flow result
top_queue2,mlrx_top,place,-36.8,-456.1,-6.0,0.10 (placement),not routed,8471,52720,job queues of two; 11853 flops in 8 chains of at most 1482; shift 2441 ps; capture 4160 ps
link_cts_through_mux,mlrx_link,cts,-84.6,-23322.6,-80.5,,not routed,,27325,tree built through the link clock mux before repair; insertion 451 ps slow and 259 ps fast; stopped in hold repair
link_cts,mlrx_link,cts,35.0,0.0,8.3,,not routed,5153,31251,functional tree and repair at slow and fast; 3954 hold buffers (404 um2); insertion 312 ps slow; test-mode hold repair added 438 more
link_route_global,mlrx_link,route_global,-165.1,-561.1,6.8,0 (global route),not routed,5198,31689,on global-route parasitics before repair; 13 failing endpoints
link_route_repair,mlrx_link,route_global,3.6,0.0,9.2,0 (global route),not routed,5207,31761,after repair on global routes; 4445 hold buffers (454 um2)
top_hold_by_link,mlrx_top,place,-40.7,-986.3,-6.0,0.10 (placement),not routed,8525,52960,page-freeing hold compared per link; shift 2414 ps; capture 4155 ps; worst path in the dispatcher
link_cts_balanced,mlrx_link,cts,33.3,0.0,9.8,,not routed,4800,27793,scan chains grouped by clock gate (306 hops between gates); four BUFx4 on the link tree's ungated branch; mux B1 on the core_clk port net; 492 hold buffers (50 um2) and 39 more in test mode; insertion 342 ps slow; lclk spread 12.6 ps; link tree 5 ps behind core tree in test modes
link_route_global_balanced,mlrx_link,route_global,4.6,0.0,7.0,0 (global route),not routed,4804,27832,on global-route parasitics before repair; link-side scan ports timed against lclk
link_route_repair_balanced,mlrx_link,route_global,11.4,0.0,9.9,0 (global route),not routed,4809,27876,after repair on global routes; 575 hold buffers (58.7 um2; 1.2%)
top_cts_trial,mlrx_top,cts,-72.5,-6431.6,4.5,,not routed,9375,58590,scratch tree stage on top_hold_by_link with the partition clock-tree views; 2607 hold buffers (266 um2); register spread 268 ps slow; not a flow result
link_final_balanced_drt1,mlrx_link,final,5.3,0.0,7.6,0 (global route),3818 router violations after two passes,4809,27876,detailed route stopped after two of 64 passes (-droute_end_iter 1); not the committed flow's result; sign-off slack passes in every mode and corner; port_buffers fails
link_route_first,mlrx_link,place,69.7,0.0,9.8,,not routed,4439,26327,RTL of ac15bf8 and flow of 618f3e0; ports buffered; utilization 58.9%
link_route_first,mlrx_link,cts,34.2,0.0,10.0,,not routed,4836,28298,476 hold buffers (48.6 um2); core_clk 342.2 ps latest and 62.3 ps spread slow (estimated wires); lclk 261.9 and 12.6 ps
link_route_first,mlrx_link,route_global,14.2,0.0,9.4,0 (global route),not routed,4843,28363,after repair on global routes (before repair -9.9 ps); M2 0.45 M3 0.4 M4 0.15 M5 0.15; 534 hold buffers (54.4 um2)
link_route_first,mlrx_link,final,9.8,0.0,2.7,0 (global route),185 router violations after four passes,4843,28363,committed detailed route (end iteration 3: 14236 / 3434 / 2823 / 185); slack from sign-off run link_signoff_first (worst of every mode and corner)
top_route_first,mlrx_top,place,-114.9,-15268.2,-6.7,,not routed,,52908,RTL of ac15bf8; worst path in u_rob.u_pages; utilization 73.8%
top_route_first,mlrx_top,cts,-87.4,-2685.8,2.5,,not routed,9311,58258,partition global-route views; SRAM clock buffers; no tree NDR; 2375 hold buffers (242 um2); registers 493 ps latest and 255 ps spread slow
top_route_first,mlrx_top,route_global,-184.3,-8244.9,-58.6,0 (global route),not routed,9483,59373,after repair on global routes (before repair -378.8 ps setup and -127.3 ps hold); M4 0.15 M6 0.1; worst paths u_dec_in port buffers to dw_data registers across the band
top_route_first,mlrx_top,final,-217.7,-17820,-45.1,0 (global route),167 router violations after four passes,9483,59373,committed detailed route (end iteration 3: 28473 / 5136 / 4077 / 167); slack from sign-off run top_signoff_first (func SS setup; hold worst FF)
top_trial_band,mlrx_top,global_place,,,,,not routed,,,scratch flow copy (runs/top_closure.rst); every u_dec_in register in a region over the whole band; the global placer kept all other cells out; 58 cells failed detailed placement
top_trial_fences,mlrx_top,place,-520.4,-138693.1,20.3,,not routed,,55245,scratch flow copy; RTL of 1dcab80; port buffer strip fence and pair channel fences taken off before legalizing; worst path u_rob.chain_page; utilization 74.4%
top_trial_fences,mlrx_top,cts_tree,,,,,not routed,,,gates clustered twelve within 40 um; all clock sinks 585.9 ps latest and 332.5 ps spread slow; stopped in setup repair at -314 ps
top_trial_strip,mlrx_top,place,-260.5,-4659.6,32.8,,not routed,,53453,scratch flow copy; RTL of 1dcab80; port buffer strip fence only; every dw_data endpoint met (worst +130.8 ps); worst path u_rob.u_pages turn logic (60 endpoints); utilization 74.0%
top_trial_strip,mlrx_top,cts_tree,,,,,not routed,,,builder's own gate clustering; all clock sinks 472.1 ps latest and 227.0 ps spread slow; stopped before repair ended
top_trial_strip,mlrx_top,cts,-32.2,-611.3,7.0,,not routed,9396,,after the tree stage's setup and hold repair; hold met at both corners; 2001 hold buffers (204.2 um2); utilization 75.1%; stage stopped at its last report in the scratch copy
link_route_second,mlrx_link,place,40.5,0.0,9.6,,not routed,4528,26650,RTL of ff961a6 (eight-entry record queue) and flow of dad5e24; die 68.688 x 117.720 um (8086 um2) with a two-row core margin; utilization 58.9%
link_route_second,mlrx_link,cts,11.0,0.0,10.0,,not routed,4941,28742,557 hold buffers (56.8 um2); core_clk 341.5 ps latest and 56.8 ps spread slow (estimated wires); lclk 262.1 and 13.6 ps
link_route_second,mlrx_link,route_global,11.9,0.0,10.0,0 (global route),not routed,4948,28803,after repair on global routes (before repair -22.7 ps); 617 hold buffers (62.9 um2); utilization 63.2%
link_route_second,mlrx_link,final,-11.6,-11.6,5.5,0 (global route),0 router violations after thirteen passes; DRC 0; LVS clean,4948,28803,sign-off run link_signoff_second; one endpoint missed setup (score_sn[7] to rec_verdict[1])
link_route_second,mlrx_link,eco,7.3,0.0,5.5,0 (global route),0 router violations; DRC 0; LVS clean,4948,28803,scripted ECO (three flops swapped to SLVT); sign-off run link_signoff_eco SIGNOFF OPEN with gatesim pending (15 of 16)
top_route_second,mlrx_top,place,-204.7,-5230.2,,,not routed,,53487,flow of 15b15c4 on the routed partition's views; strip fence; worst path the page chain's turn logic
top_route_second,mlrx_top,cts,-92.4,-228.1,8.4,,not routed,9425,58780,four scan_in paths to chain heads left; 2203 hold buffers (224.8 um2); 166 port registers over 47 ps from the mean
top_route_second,mlrx_top,route_global,-170.4,-29727.3,-110.1,413 (global route),not routed,9428,58808,before repair; hold fell from +9 ps; stopped in the repair
top_route_third,mlrx_top,cts,-4.1,-4.1,5.1,,not routed,9479,59423,d721ad4: early-leaf step and scan-port setup left to shift; registers 426.1 to 493.6 ps after the step; 2327 hold buffers (237.4 um2)
top_route_third,mlrx_top,route_global,-220.2,-20316.2,-88.3,521 (global route),not routed,9479,59423,before repair; overflow on M2/M4/M6 in the band's middle; stopped in the repair
top_route_fourth,mlrx_top,place,-343.6,-7500.0,,,not routed,,53586,c9de335: die 312 x 245 um; band 87.16 to 119.88 um; placement density 0.56 with routability mode (inflated 4.4 um2); utilization 72.7%
top_route_fourth,mlrx_top,cts,-12.4,-63.8,7.3,,not routed,9437,58954,c9de335: clock on M5 to M7; registers 395.5 to 462.1 ps after the early-leaf step; 1985 hold buffers (202.5 um2)
top_route_fourth,mlrx_top,route_global,-143.5,-11900.0,-15.8,0 (global route),not routed,9437,58954,c6cbf1b: before repair; M6 unadjusted (270 overflow with M6 at 10% in c9de335)
top_route_fourth,mlrx_top,route_global,-34.9,-145.7,0.3,0 (global route),not routed,,59475,c6cbf1b: after repair; 2297 hold buffers (234.4 um2); detailed route cut off by a machine stop
link_signoff_rebuilt,mlrx_link,final,7.3,0.0,5.5,0 (global route),0 router violations; DRC pass; LVS pass,4948,,rebuild from unchanged inputs on a new machine; SIGNOFF PASS (28 checks) with the figures of link_signoff_pass
top_probe_fifth,mlrx_top,route_global,-14.9,-15.3,-1.0,0 (global route),not routed,9365,59233,scratch probe on the partition global-route views; after repair; 2457 hold buffers (250.6 um2)
top_probe_fifth,mlrx_top,route,-84.2,,-32.3,0 (global route),2 router violations after 19 passes,,,scratch probe on the partition global-route views (4d07731 flow with the clock changes of 7d7840b); ECO setup -3.9 ps after 195 swaps; hold unchanged; not a flow result
top_route_fifth,mlrx_top,cts,3.8,0.0,9.3,,not routed,9480,59499,c18bfcc on the final partition views: trunk at 213.6 to 214.5 ps; top registers 482.8 ps mean after five root delay buffers; 2629 hold buffers (268.3 um2)
top_route_fifth,mlrx_top,route_global,-136.9,-1863.2,4.8,congestion after the repair's reroute (0 before),not routed,10591,70174,33a06af records it: c18bfcc flow with the 25 ps hold margin; 13090 hold cells (1334.5 um2 / 12.6%); not taken to detailed route
top_probe_margin10,mlrx_top,route_global,-42.1,-56.2,-0.8,0 (global route),not routed,9578,60239,scratch probe of the 33a06af flow on the fifth build's tree; after repair; 3155 hold cells (321.3 um2 / 3.4%)
top_probe_margin10,mlrx_top,route,-29.4,-633.3,-4.7,0 (global route),0 router violations after 14 passes; 0 antenna,,,scratch probe of the 33a06af flow; extracted after the ECO's 34 swaps (setup -107.6 ps before); hold misses on 8 endpoints; delay-cell step not run; not a flow result
top_place_pages,mlrx_top,place,-101.3,-30522.9,26.6,,not routed,,54714,scratch checkout of 5093052's RTL (page chain's free decision by link) on the flow of 4762f91; against -448.3 ps in top_route_sixth's placement; 47454 cells after synthesis
top_route_sixth,mlrx_top,cts,3.8,0.0,9.3,,not routed,,59778,flow of 6259ee7 (tree of ccb3dae) on the RTL of b1b129c; the fifth build's tree to the last digit; 2908 hold cells (296.8 um2) after the test-mode session; utilization 73.9%
top_route_sixth,mlrx_top,route_global,-42.1,-56.2,-0.8,0 (global route),not routed,9578,60239,after repair; 3155 hold cells (321.3 um2 / 3.4%); utilization 73.95%; the probe top_probe_margin10's figures
top_route_sixth,mlrx_top,route,-107.5,,-4.4,0 (global route),0 router violations after 14 passes; 0 antenna,,60239,detailed route 1 h 29 min on eight threads; extracted before the ECO
top_route_sixth,mlrx_top,eco,-29.4,-670,-4.4,0 (global route),0 router violations,9578,60239,ECO stage: 29 setup swaps to SLVT and 5 hold swaps; no cell left to swap on the worst path
top_probe_eco,mlrx_top,eco,-99.0,-1045,2.3,0 (global route),0 router violations after full reroute,,,scratch: the repair-and-reroute step (b1b129c) on the routed probe; upsizing 68 cells; 206 slew buffers legalized up to 57 um from their nets; step left out of the flow (6259ee7)
top_signoff_sixth,mlrx_top,final,-29.4,-670,-5.2,0 (global route),0 router violations; DRC pass; LVS pass,9578,60239,sign-off 1.6d on the sixth build: SIGNOFF FAIL; IR 0.564% VDD 0.565% VSS; latency 499.0 ps skew 106.6 ps; 159 slew pins at SS; 29 clock slew pins at TT; 32 unlisted scan_in crossings
link_signoff_rebuilt2,mlrx_link,final,7.3,0.0,5.5,0 (global route),0 router violations; DRC pass; LVS pass,4948,28803,rebuild from unchanged inputs on a replaced machine (4e5ab86); the same stage figures; SIGNOFF PASS (28 checks)
top_probe_ports,mlrx_top,route_global,-30.7,-231.8,4.9,0 (global route),not routed,9662,60848,scratch on the partition's global-route views: RTL of 5093052; input port buffers moved to their loads; 2602 hold cells (263.1 um2); 84 register clock pins over 50 ps at TT on 16 leaves; 111 pins over 320 ps at SS with a design-wide limit
top_probe_split,mlrx_top,route_global,-42.4,-962.1,-14.6,0 (global route),not routed,9696,61448,scratch as top_probe_ports with 97fe693's flow less the register-only rule: port buffers split between pin and loads; dummy-aware leaf split; leaf buffers centred; 320 ps design-wide slew limit; 2673 hold cells (272.8 um2); 7 register clock pins over 50 ps at TT (worst 58.9 ps); 17 pins over 320 ps at SS
top_route_seventh,mlrx_top,place,-134.7,-53739.3,32.7,,not routed,,55139,flow of 97fe693 on the RTL of 5093052; 50318 cells after synthesis; 300 port buffers split between pin and loads; utilization 72.8%
top_route_seventh,mlrx_top,cts,0.4,0.0,-21.5,,not routed,,,35 leaf splits and 65 leaf buffers moved; one functional hold endpoint left at FF (m_axis_tready to m_axis_tvalid) after the repair stopped (RSZ-0064); test-mode session +10.0 ps
top_route_seventh,mlrx_top,route_global,-18.2,-132.2,-10.1,0 (global route),not routed,9727,61875,after repair (before -118.4 ps); hold -10.1 ps slow and -6.3 ps fast on decoded-data inputs; 3191 hold cells (325.4 um2 / 3.3%); utilization 74.16%
top_route_seventh,mlrx_top,route,-101.6,,-16.4,0 (global route),0 router violations after 9 passes; 0 antenna,,61875,detailed route 40 min on eight threads (28233 9371 8807 985 158 56 51 51 0); extracted before the ECO
top_route_seventh,mlrx_top,eco,-3.5,,0.9,0 (global route),0 router violations,9727,61875,ECO stage: 200 setup swaps and 16 hold swaps
top_signoff_seventh,mlrx_top,final,-3.5,-46.6,0.8,0 (global route),0 router violations; DRC pass; LVS pass,9727,61875,sign-off 1.6d: SIGNOFF FAIL (25 passed; record failed on the old figures; open slack clocks electrical constrained); hold met everywhere; IR 0.565%; latency 514.1 ps skew 109.1 ps; 13 clock slew pins at TT (90.5 ps); port skew 52.5 ps; 97 slew pins at SS
top_probe_eco_seventh,mlrx_top,eco,,,,,1194 router violations after 14 passes; stopped,,,scratch: the repair-and-reroute step (TOP_ECO_ROUTE; electrical repair off) on the seventh build's ECO database: 36 cells upsized (setup -3.5 to -3.3 ps est.) and 17 hold cells (hold +0.9 to +5.2 ps est.); the detailed reroute stalled at 1194 violations and was stopped; not a flow result
top_probe_eco_rounds,mlrx_top,eco,-3.0,,0.9,0 (global route),0 router violations,,61875,scratch: the ECO stage on the seventh build's routed database with its 200-swap cap raised to 500; 203 swaps then no cell left to swap on the worst path; 219 swaps with hold; the cap does not bind
top_route_eighth,mlrx_top,place,-108.5,-52635.6,32.7,,not routed,,55584,flow of 0f9eb7a on the RTL of 5093052; 50318 cells after synthesis; slew repaired to a 40% margin (442 violations; 573 buffers); 300 port buffers split; utilization 72.9%
top_route_eighth,mlrx_top,cts,-2.6,-2.7,-22.4,,not routed,,61613,36 leaf splits and 66 leaf buffers moved; early-leaf delay buffers in front of the leaf's buffer (189 in 6 passes); 5 top lag buffers; one functional hold endpoint left at FF after RSZ-0064; test-mode session +10.0 ps
top_route_eighth,mlrx_top,route_global,-4.7,-13.1,-14.0,0 (global route),not routed,9922,62970,after repair (before -112.2 ps) and a second slew repair after the incremental reroute (87 violations; 115 buffers); hold -14.0 ps slow and -9.2 ps fast; 3275 hold cells (333.1 um2); 0 register clock pins over 50 ps at TT (27 on the seventh); utilization 74.42%
top_route_eighth,mlrx_top,route,-66.8,,-22.2,0 (global route),0 router violations after 12 passes; 0 antenna,,62970,detailed route 49 min on eight threads (30448 10319 8756 1139 210 83 40 40 1 1 1 0); extracted before the ECO
top_route_eighth,mlrx_top,eco,-29.4,,-3.1,0 (global route),0 router violations,9922,62970,ECO stage: 38 setup swaps then no cell left to swap on the worst path (a clock gate's enable in u_rob.u_window); 25 hold swaps then no cell with setup room
top_signoff_eighth,mlrx_top,final,-29.4,-826.0,-4.3,0 (global route),0 router violations; DRC pass; LVS pass,9922,62970,sign-off 1.6d: SIGNOFF FAIL (25 passed; record failed on the seventh's figures; open slack clocks electrical constrained); hold func FF -3.1 ps and shift/capture FF -4.3 ps; IR 0.565%; latency 541.4 ps skew 97.4 ps; clock slew passes (42.9 ps TT); port skew 56.6 ps (45 registers); 9 slew pins at SS
top_route_ninth,mlrx_top,route_global,11.3,0.0,-9.6,0 (global route),not routed,9951,63125,flow of 45986a5 on the eighth build's placement and tree-stage databases; copied because the change acts in the global routing stage alone and the stages repeat exactly; setup repair to a 50 ps margin reached +16.8 ps (before -112.2 ps); second slew repair 95 violations and 133 buffers; hold -9.6 ps slow and -5.9 ps fast; 3304 hold cells (336.1 um2); utilization 74.46%
top_route_ninth,mlrx_top,route,-38.5,,-21.1,0 (global route),0 router violations after 15 passes; 0 antenna,,63125,detailed route 46 min on eight threads (30227 10229 9135 975 326 127 62 44 34 34 16 4 3 3 0); extracted before the ECO
top_route_ninth,mlrx_top,eco,-6.6,,-7.7,0 (global route),0 router violations,9951,63125,ECO stage: 41 setup swaps then no cell left to swap on the worst path (the same clock gate's enable); 21 hold swaps then no cell with setup room
top_probe_repair3,mlrx_top,route_global,11.3,0.0,-9.6,0 (global route),not routed,9957,,scratch: the ninth build's global routing stage with a third slew repair after a second incremental reroute; it found 24 violations and inserted 40 buffers; report_check_types then listed no slew or capacitance violation on the global routes; not a flow result
top_signoff_ninth,mlrx_top,final,-6.6,-31.1,-7.7,0 (global route),0 router violations; DRC pass; LVS pass,9951,63125,sign-off 1.6d in a scratch copy: SIGNOFF FAIL (23 passed; levels failed there for want of the partition's run and record on older figures; open slack clocks electrical constrained); hold FF -7.7 ps in every mode; IR 0.565%; latency 549.1 ps skew 107.9 ps; clock slew passes (41.6 ps TT); port skew 66.8 ps SS (60 registers) 57.6 TT 53.2 FF; 7 slew pins at SS
top_signoff_ninth_levels,mlrx_top,final,,,,,,,,sign-off 1.6d --only levels power in the build folder beside link_signoff_rebuilt2: SIGNOFF PARTIAL; levels and power pass; power 99.833 mW
top_route_tenth_a,mlrx_top,route_global,-19.0,,-0.2,0 (global route),not routed,,,flow of e62df23 on the ninth build's placement and tree-stage databases: third slew repair 24 violations and 40 buffers; last hold repair with a 30 ps margin at the 644 registers that capture from the partitions and the shared setup margin of 0 inserted 745 hold buffers (4049 hold cells); hold -0.2 ps slow and +5.1 ps fast; setup -19.0 ps against +11.3 ps on the ninth: a hold buffer on one branch of the worst path's six-load net took it from 21.0 to 34.0 fF; stopped in its detailed route
top_probe_gate_split,mlrx_top,cts,,,,,not routed,,,scratch: tree stage with each clock gate's inner tree nets over 60 um split in two (15 and 15 nets in two passes); latest register 600.8 ps against 429.9 ps after the leaf balance and the decoded-data buffers' late leaves 64.5 to 69.3 ps after the mean of the top's registers against 25 to 32 ps on the ninth's tree; one lag buffer fewer; stopped and not taken
top_route_tenth,mlrx_top,route_global,-10.8,,-0.2,0 (global route),not routed,10033,,flow of 3b73fc1 on the ninth build's placement and tree-stage databases (the change acts in the global routing stage and the ECO alone); setup repair +16.8 ps of its 50 ps as on the ninth; first slew pass 95 violations 133 buffers; second 24 violations 40 buffers then hold repair on 838 endpoints with 746 buffers (30 ps setup margin); hold -0.2 ps slow +5.1 ps fast; 4050 hold cells (412.2 um2); 7 slew violators on the global routes (worst _50999_/A 412 ps); worst path dec1_tag[5] to u_dec_in.u_buffer1.entry_tag[21] through the hold buffer hold18751 (HB4xp67 RVT) driving 14.9 fF at 350 ps
top_route_tenth,mlrx_top,route,-79.5,,,0 (global route),0 router violations; 0 antenna,,,detailed route about 40 min on eight threads; extracted before the ECO -79.5 ps (ninth -38.5 ps)
top_route_tenth,mlrx_top,eco,-19.1,,0.5,0 (global route),0 router violations,,,ECO stage: 24 setup swaps then no cell left to swap on the worst path (-19.1 ps); functional hold step slow -21.6 to +1.5 ps and fast -8.0 to +0.5 ps (7 swaps); slew step 33 pins within 16 ps of the limit or over it then 21 swaps and 20 left; test-mode hold step slow -2.6 ps fast -1.9 ps (3 swaps); 54 cells in the combined list; finished to GDS; not signed off: the machine was replaced and the build folder lost before its sign-off ran
link_signoff_rebuilt3,mlrx_link,final,7.3,0.0,5.5,0 (global route),0 router violations; DRC pass; LVS pass,4948,28803,rebuild from unchanged inputs on a replaced machine (d661d43); the same stage figures (14407 violations after the first detailed-route pass and 0 after 13; ECO -11.6 to +7.3 ps with the same 3 swaps); SIGNOFF PASS (28 checks) in build/signoff/mlrx_link
top_route_eleventh,mlrx_top,place,-152.8,-32945.0,30.7,,not routed,,55549,make top-final in the build folder on the partition's final views (link_signoff_rebuilt3); RTL of c3ae8e7 and flow of d661d43; 50769 cells after synthesis; utilization 72.9%
top_route_eleventh,mlrx_top,cts,2.8,0.0,7.9,,not routed,9687,61557,leaf splits 28 9 and 3; five lag buffers; 53 builder delay buffers; hold +14.1 ps slow +7.9 ps fast; 2808 hold cells (286.5 um2); top registers' mean arrival 500.5 ps slow
top_route_eleventh,mlrx_top,route_global,4.5,0.0,-2.0,0 (global route),not routed,9974,63764,setup -66.9 ps before repair; setup repair +9.1 ps of its 50 ps; slew passes 496 37 6 and 43 violations (509 43 11 and 52 buffers); hold +2.7 ps slow -2.0 ps fast; 4327 hold cells (439.4 um2); utilization 74.49%; scratch read: port registers within 37.1 ps of their mean
top_route_eleventh,mlrx_top,route,-50.6,,-20.6,0 (global route),0 router violations after 9 passes; 0 antenna,,63764,detailed route (35541 9474 7525 776 91 15 6 6 0); extracted before the ECO -50.6 ps setup; hold -20.6 ps at FF on 193 endpoints (scratch read without swaps) against -2.0 ps on the global routes
top_route_eleventh,mlrx_top,eco,5.3,,-13.2,0 (global route),0 router violations,9974,63764,ECO stage: 32 setup swaps to +5.3 ps so the step past the worst path swapped nothing; functional hold step 72 swaps kept 12 refused: slow -24.6 to -5.1 ps and fast -20.6 to -13.2 ps then no cell with setup room on the 50 worst hold paths; slew step 6 swaps; test-mode hold step 13 swaps: slow -7.7 ps fast -14.6 ps; 102 swaps in all
top_signoff_eleventh,mlrx_top,final,5.3,0.0,-14.5,0 (global route),0 router violations; DRC pass; LVS pass,9974,63764,sign-off 1.6d in the build folder beside link_signoff_rebuilt3: SIGNOFF FAIL (25 passed; electrical failed on its stale pending row and record on the ninth build's wire length; open slack clocks constrained); setup met in every mode and corner (func +5.3 +106.8 +148.5 ps); hold func -2.4 -6.2 -13.3 ps and test modes -5.0 -8.0 -14.5 ps; slew and capacitance pass (worst 311.5 ps SS); latency 517.4 ps skew 130.7 ps; port skew 49.5 ps SS (3 registers) 40.7 TT 36.5 FF; IR 0.566%; power 99.74 mW
top_probe_grviews,mlrx_top,eco,-15.6,,-8.1,0 (global route),0 router violations after 10 passes,9948,63103,scratch: the RTL of c3ae8e7 and the flow of d661d43 on the partition's global-route views; setup -188.3 ps placed; -10.4 ps after the tree; global routes -9.6 ps (third pass 55 slew violations 71 buffers); extracted -81.3 ps; decision step 19 swaps to -15.4 ps then stopped on the enable of u_rob.u_release.g_read[0].u_gate (cloned); 58 swaps past it to -15.6 ps with only that endpoint under 5 ps; not signed off
top_signoff_eleventh_electrical,mlrx_top,final,,,,,,,,sign-off 1.6d --only electrical record with its own output folder after the electrical pending row was removed: electrical PASS (19 of 19 items); record found no figure in such a run and failed; SIGNOFF FAIL
top_probe_eco_route,mlrx_top,eco,5.3,,5.1,,695 router violations after 20 passes; stopped,,,scratch: flow/eco_hold_route.tcl on the eleventh build's ECO database with the top's global-route wrapper limited to the routing stage (its first try stopped on RSZ-0074 from that wrapper); 150 hold cells with hold +5.1 ps and setup +5.3 ps on estimated new nets; incremental detailed route of the whole top stalled at 695 violations (36180 9505 8505 1320 750 700 696 then 695) in 40 min 47 s; not extracted; stopped
top_probe_holdsplit,mlrx_top,route,-50.6,,-20.6,,,,,scratch read of the eleventh build: hold paths at FF split on the global routes against the ECO extraction; 193 endpoints miss extracted; mean loss 22.2 ps = capture clock +20.0 ps launch +2.9 ps data -5.0 ps; SS 29.3 ps = +24.0 +8.7 -14.0; capture clocks behind long gated core_clk tree nets (clknet_3_1_0_clk 39.4 fF estimated 49.8 fF extracted)
top_probe_calrc,mlrx_top,route,,,,,,,,scratch: least-squares fit of extracted C and R per layer over 40106 routed nets of the eleventh build (M2 0.172 fF/um 29.7 ohm/um; M4 0.212; M6 0.214; M2 R 29.7 against 46.2 in setRC); with the fitted figures on the global routes the mean hold loss on the 193 endpoints fell from 22.2 to 16.9 ps (capture clock +12.2 ps) and its spread over 14400 endpoints from 4.9 to 4.0 ps; per-register clock arrival moved -13.6 to +22.4 ps (sd 7.2) to extraction; not taken
top_route_twelfth,mlrx_top,route_hold,4.5,0.0,7.0,0 (global route),,10038,64380,flow of fd789d7 on the eleventh build tree and global routes; first detailed route = eleventh route.odb (same inputs; measure read setup -50.6 hold -24.6/-20.6 ps as before); 4654 endpoint slacks under 15 ps; loss median 0.6 ps largest 51.6 ps; margins on 597 clock pins; hold repair from -33.2 ps (fast with margins) to +10.0 ps: 603 hold cells; 10 slew violations 13 buffers; 4930 hold cells 501.0 um2; utilization 74.58%
top_route_twelfth,mlrx_top,route,-73.0,,,0 (global route),0 router violations after 12 passes; 0 antenna,,64380,second detailed route (40040 11138 9089 1176 333 161 56 29 29 1 1 0) in 36 min 35 s; extracted setup -73.0 ps before the ECO
top_route_twelfth,mlrx_top,eco,2.7,,2.9,0 (global route),0 router violations,,64380,ECO: 30 setup swaps to +2.7 ps then no cell on the worst path; 3 swaps past it (1 endpoint under 5 ps); port skew step: worst 53.1 ps from mean 492.5 ps (3038 port registers) to 40.6 ps by u_dec_in.u_buffer1.g_entry[2] and [3] clock gates RVT to SLVT; functional hold +10.3 ps slow +2.9 ps fast so no hold swap; 4 slew swaps; test-mode hold +7.6/+1.4 ps then 1 swap to +3.5 ps fast; 40 swaps in all
top_trial_corners,mlrx_top,final,,,-14.5,,,,,sign-off 1.6d on the eleventh build with a trial configuration: test modes at corners SS_test TT_test FF_test with the kit libraries and the partition test view; --only constrained and slack: constrained PASS (26 of 26) slack as before (test-mode hold -5.0 -8.0 -14.5 ps); --only corners PASS (17 of 17)
top_signoff_twelfth,mlrx_top,final,2.7,0.0,3.5,0 (global route),0 router violations; DRC pass; LVS pass,10038,64380,sign-off 1.6d with --record in the build folder beside link_signoff_rebuilt3 and the test modes at corners SS_test TT_test FF_test: SIGNOFF PASS (29 checks passed; pending empty); func setup +2.7 +113.4 +154.8 ps; func hold +9.7 +12.3 +3.5 ps; shift and capture setup +712.1 ps hold +6.9 +11.7 +3.5 ps; port skew 40.6 ps SS 35.1 TT 34.5 FF (0 over); latency 518.8 ps skew 133.8 ps; worst slew 314.7 ps SS; IR 0.566%; power 99.76 mW
link_route_delim,mlrx_link,place,81.1,0.0,9.5,,not routed,,26711,clean clone of fed0e63 (IEEE 802.11 delimiters and the mended reset handshake); 26724 cells and 6360 flops after synthesis; die 68.796 x 118.260 um (one site wider than 68.688)
link_route_delim,mlrx_link,cts,14.6,0.0,10.0,,not routed,4954,28809,hold fast +10.0 ps; 566 hold cells 57.7 um2; utilization 62.92%
link_route_delim,mlrx_link,route_global,10.1,0.0,10.0,0 (global route),,4964,28905,after repair at global route (-26.1 ps before); 662 hold cells 67.5 um2; utilization 63.04%
link_route_delim,mlrx_link,route,0.1,,,0 (global route),0 router violations; 0 antenna,4964,28905,detailed route in about 73 min with make link-final on cores 0-7 beside a CI run; extracted setup +0.1 ps
link_route_delim,mlrx_link,eco,5.7,,8.0,0 (global route),0 router violations,,28905,ECO: 2 swaps; setup +5.7 ps hold +8.0 ps
link_signoff_delim,mlrx_link,final,5.7,0.0,6.8,0 (global route),0 router violations; DRC pass; LVS pass,4964,28905,sign-off 1.6d with --record in a clean clone of fed0e63 (sign-off settings of the next commit naming the echo flop; the first run failed crossings on that name and record on the moved figures): SIGNOFF PASS (26 checks); func setup +5.7 +206.5 +267.4 ps; func hold +28.1 +16.2 +8.0 ps; shift and capture setup +884.8 ps hold +6.8 ps FF; port skew 25.0 ps core_clk 10.6 ps lclk; IR 0.117%; power 2.564 mW; die 8135.8 um2; mutants 30 of 30 and 20 of 20 in CI
top_route_thirteenth,mlrx_top,place,-126.5,-28491.3,30.3,,not routed,,55888,clean clone of 10dc4d8 (the six port-fault mends) with the flow of the next commit (side strips 1.2 um so the die stays 312 x 245 um beside partitions 68.796 um wide); 51516 cells and 11979 flops after synthesis; worst path cand_link to the payload banks' read select
top_route_thirteenth,mlrx_top,cts,3.2,0.0,8.5,,not routed,,61904,hold +10.4 ps slow +8.5 ps fast; 2742 hold cells (279.8 um2); top registers' mean arrival 477.3 ps slow
top_route_thirteenth,mlrx_top,route_global,-6.3,-7.4,-2.6,0 (global route),not routed,10016,64118,setup -88.7 ps before repair; hold -2.6 ps fast after it; 4084 hold cells 414.1 um2; utilization 74.82%
top_route_thirteenth,mlrx_top,route_first,-86.9,,-2.2,0 (global route),0 router violations; 0 antenna,,64118,first detailed route; extracted: setup -86.9 ps (u_regs.link[0] to reg_rdata[7] launched 65 ps after its capture clock; dw_data from the port buffers -54 ps); hold -2.2 ps fast (3798 endpoints under 15 ps) and -13.5 ps slow (39)
top_route_thirteenth,mlrx_top,route_hold,-6.3,-7.4,9.5,0 (global route),,10041,64357,3837 endpoint slacks measured; loss median 0.5 ps largest 36.1 ps; margins on 276 clock pins; with margins hold -8.5 ps slow -18.6 ps fast; repair added 222 cells; 4306 hold cells 436.8 um2; utilization 74.85%
top_route_thirteenth,mlrx_top,route,-80.0,,,0 (global route),0 router violations after 10 passes; 0 antenna,,64357,second detailed route (37056 9735 8267 954 225 58 35 12 12 0) in 42 min 24 s; extracted setup -80.0 ps before the ECO
top_route_thirteenth,mlrx_top,eco,-10.2,,2.8,0 (global route),0 router violations,,64357,ECO: 59 setup swaps to -10.2 ps then no cell left before u_dec_in.head_entry[8] (the port buffer's head pick; 6 endpoints under 5 ps); port skew worst 59.8 ps from a mean of 499.8 ps over 3140 port registers with 758 over 42 ps behind 8 clock gates of the port buffers; 1 gate swap to 59.6 ps and 8 refused; functional hold +6.5 ps slow +2.8 ps fast; test-mode hold +5.0 slow +2.7 fast; 115 swaps in all
top_signoff_thirteenth,mlrx_top,final,-10.7,-31.7,2.8,0 (global route),0 router violations; DRC pass; LVS pass,10041,64357,sign-off 1.6d with --record in the clean clone beside link_signoff_delim: SIGNOFF FAIL (26 passed; failed slack and clocks); func setup -10.7 ps SS on 5 endpoints (dec1_tag[7] to u_dec_in.head_entry[8]) +110.3 TT +174.0 FF; func hold +8.5 +12.2 +2.8 ps; shift and capture setup +701.8 ps hold +5.9 +11.0 +2.8 ps; port skew 59.6 ps SS (473 of 3043 over) 44.7 TT 37.5 FF; latency 516.6 ps skew 115.1 ps; clock slew 43.9 ps TT; IR 0.565%; power 99.77 mW; gatesim 24 of 24; levels PASS
top_route_fourteenth,mlrx_top,place,-335.7,-8932.1,30.5,,not routed,,61850,RTL of 9ddac4a (port-buffer entries ungated with an enable on their data; arrival pass prepared per link): 56318 synthesized cells against 51516; worst path u_rob.oldest_page to u_rob.u_pages.release_page_q
top_route_fourteenth,mlrx_top,cts,-31.9,-276.3,-26.6,,not routed,,68949,m_axis_tready to m_axis_tkeep setup at SS; hold at FF on m_axis_tvalid whose leaf arrives late at the die's south-east corner; 3644 hold cells
top_route_fourteenth,mlrx_top,route_global,-20.3,-122.4,-32.8,2 gcells overflow 1 (first pass) then 0,not routed,,71554,hold repair left m_axis_tvalid at -32.8 ps FF (RSZ-0064) with 89.5 ps of setup at SS since m_axis_tready also feeds m_axis_tkeep; port registers u_regs.req_wdata 61 ps ahead of the mean at SS
top_route_fourteenth,mlrx_top,eco,-95.7,,-14.8,,15 router violations,,,second detailed route -112.4 ps extracted on u_rob.u_pages.release_page_q; ECO 300 setup swaps then no cell left to swap; port offset 71.3 ps; finished to GDS; top sign-off not completed before the session's landing point; RTL change taken back in 1baae48
link_signoff_s16,mlrx_link,final,5.7,0.0,6.8,0 (global route),0 router violations,,,signoff run on the partition of run link_route_delim with the RTL of 9ddac4a in the tree (top-only change): SIGNOFF PASS 26 checks with the same figures as link_signoff_delim
top_route_fifteenth_chain,mlrx_top,place,-961.3,-578727.6,,,not routed,,,clean clone of 3fc4512; the hole skip's search written as a loop synthesized to a 128-deep priority chain into u_rob.u_window.found_group_q (-961.3 ps; -1129.1 ps at the start of the tree stage's repair); 53016 cells and 11988 flops after synthesis; stopped in the clock tree stage and rebuilt from 39e351e with a tree search
top_route_fifteenth,mlrx_top,place,-181.0,-44274.3,,,not routed,54552,59004,clean clone of 39e351e (port mends of 4189a9c and 39e351e; port buffer entries gated per 32-bit slice; dec0 and dec1 control pins together ahead of the data buses); 53461 cells and 11988 flops after synthesis; utilization 73.7%; worst paths u_rob.u_pages turn and release page (-181.0) then cand_link (-124.7) and u_dec_in.head_entry (-116.4); 356 page-chain next_r endpoints violated (worst -66.6)
top_route_fifteenth,mlrx_top,cts,-32.9,-32.9,8.9,,not routed,,65281,one endpoint: u_rob.u_window.r_sn_q to the apply stage's clock-gate enable (the gate's clock 270 ps ahead of the registers'); hold +10.9 ps slow +8.9 ps fast then +16.7/+10.0 after the test modes; 2775 hold cells (283.2 um2); utilization 74.95%; top registers' mean arrival 458.2 ps slow (477.3 on the thirteenth build); the tree stage's setup repair over 2009 endpoints took about two hours
top_route_fifteenth,mlrx_top,route_global,-14.5,-20.6,-4.2,0 (global route),not routed,10417,67287,setup -173.9 ps and hold -41.6 ps fast before repair; after repair hold +14.2 ps slow -4.2 ps fast; 3705 hold cells 377.1 um2; utilization 75.36%; first detailed route started and stopped at the landing of this pass
top_route_sixteenth,mlrx_top,place,-228.9,-43697.7,31.3,,not routed,,58751,clean clone of 46dd225 (fifteenth build's RTL with 2637917 and the apply-stage gate enable from the stage's registers); 53211 cells and 11988 flops after synthesis; utilization 73.65%; 1193 endpoints violated with ideal clocks of which 889 in u_rob.u_pages (next pointers through the head pick and alloc_valid -59.6; oldest_page to release_link_q -228.9)
top_route_sixteenth,mlrx_top,cts,-0.5,-0.5,-31.4,,not routed,10035,64832,tree stage repair from -271.5 ps (ws gate enable) over 1876 endpoints in about an hour; one endpoint left (u_regs.released[31]); hold -14.5 slow and -31.4 fast on m_axis_tvalid in the stage's two-corner session then +11.1/+10.0 after the test modes with 2737 hold cells (279.0 um2); mean register arrival 471.4 ps slow; port registers within 39.5 ps of the mean (slow alone; placement parasitics)
top_route_sixteenth,mlrx_top,route_global,-56.1,-401.8,-6.7,1 (global route),not routed,10520,68010,first routes 325 overflowed edges (318 on M6) and setup -261.9 / hold -102.3 ps fast before repair; after repair and the 30 ps hold margin on 644 partition-capture registers hold +13.4 slow -6.7 fast; 4127 hold cells 419.0 um2; utilization 75.50%; worst dw_data[242] (head pick fanout then an AO21x1 on a long net); stage took two hours
top_route_sixteenth,mlrx_top,route_first,-142.3,,-1.9,,1,,,first detailed route 00:35 to 02:11 in 19 iterations with 1 violation left (a short of net8429 to VSS on M3 at x 81.5 y 113.4) and 0 antenna violations; extracted in the route-hold step's session setup -142.3 ps slow and hold +6.8 slow -1.9 fast (3179 endpoints under 15 ps at FF); the hold-repair step and the second route were started and stopped at the landing of this pass
top_route_sixteenth,mlrx_top,route_hold,-41.2,-353.3,2.5,,not routed,10531,68117,hold repair on the saved global routes with margins on 60 clock pins measured on the first route (loss from global routes to extraction median 0.5 ps and largest 34.8 ps); 49 cells added; 4176 hold cells 424.0 um2; utilization 75.51%; figures on global-route parasitics
top_route_sixteenth,mlrx_top,route,,,,,79,,,second detailed route 03:27 to 05:26 in 19 iterations; 79 violations left (22 metal spacing; 11 end-of-line keep-out; 5 shorts; 3 cut spacing; 2 end-of-line spacing; 36 recheck) and 0 antenna violations
top_route_sixteenth,mlrx_top,eco,-92.2,,-6.4,,79,,,extracted second route -127.7 ps before the ECO; 15 setup swaps then no cell left to swap on the worst path; 307 hold swaps (func and capture) to hold +7.4 SS and -6.4 FF; 311 swaps applied; the routing is unchanged so its 79 violations stay
top_probe_clock_m4,mlrx_top,route_global,-260.7,-61276.0,-136.5,7 (global route),not routed,10064,65111,scratch global route of top_route_sixteenth's tree-stage database with clocks on M4 to M7 (the build: M5 to M7); read before repair; hold at FF; intake entries' mean late arrival 681.6 ps against 658.6 ps; not taken
top_probe_clock_m8,mlrx_top,route_global,-258.8,-36981.7,-8.2,0 (global route),not routed,10064,65111,scratch global route of the same database with clocks on M5 to M8 and an estimated M8 of 8.4 mohm/um and 0.147 fF/um; read before repair; hold at FF; route 57 s against 7 min 38 s; intake entries at 608.5 ps; not taken because the specification limits the top to M7
top_route_seventeenth,mlrx_top,place,-145.8,-88349.2,32.5,,not routed,,61019,placed in a scratch copy whose inputs equal 7cad76f and taken up by make top in a clean clone of it by content hash (intake entries and page chain ends on the free clock; registered page holds; port 1 head read split); 55206 cells and 12000 flops after synthesis; utilization 74.01%; worst the page chains' next pointers through free_available (996 endpoints); window -69.4 intake -92.4
top_route_sixteenth,mlrx_top,finish,-92.2,,-6.4,,79,10531,68117,final GDS from the ECO database; 0 antenna violations
top_signoff_sixteenth,mlrx_top,signoff,-92.2,-2928.0,-6.4,,41,10531,,SIGNOFF FAIL: 21 checks pass; fail routing (41 rule violations and 5 shorts beside the record intake) drc (4 M4.AUX.3) lvs (2 shorts) clocks (only its stale pending row: port skew 32.6 ps at SS against 47.05 ps) electrical (one pin at 326.2 ps) levels (partition report predates the top's RTL) record; open slack (setup 68 endpoints at SS; hold 3 at FF)
top_route_seventeenth,mlrx_top,cts,-9.5,-42.7,-13.7,,not routed,10317,67170,tree stage repair from -315.5 ps (release engine read gate enable) over 1907 endpoints to -8.4 ps on 11 in about 50 minutes; hold +11.4 slow and +10.0 fast after the test modes with 2980 hold cells (304.1 um2) 67453 cells and 75.26%; mean register arrival 490.2 ps slow (latest 596.6 ps)
top_route_seventeenth,mlrx_top,route_global,5.2,0.0,-25.4,1 (global route),not routed,10641,69570,first routes with no overflow and setup -128.1 / hold -33.1 ps fast before repair (sixteenth build: 325 edges and -261.9 / -102.3); setup repair to +19.0 on its own count then hold repair; after the incremental reroutes one overflowed edge (x 197.2 y 106.6) and hold -1.5 slow -25.4 fast (TNS -59.2); 4165 hold cells 421.6 um2; utilization 75.66%; stage 06:55 to 07:50; first detailed route started 07:50
link_signoff_seventeenth,mlrx_link,signoff,5.7,,6.8,,0,4964,26724,SIGNOFF PASS (27 passed) on the unchanged partition of link_route_delim in the clean clone of the seventeenth top build at c43c05d; the first run there at 7cad76f failed gatesim (the top's new copy assertion at 0 ns with random initial values) and passed the other 26 checks
top_route_seventeenth,mlrx_top,route_first,,,,,not finished,,,first detailed route stopped when the machine that held the clone's build folder was replaced; not resumed since 705afc7 changes the RTL
top_route_eighteenth,mlrx_top,place,-579.9,-166695.7,20.1,,not routed,,66833,clean clone of 705afc7 (per-link credits; 12-entry port buffers); 58305 cells and 13267 flops after synthesis in nine chains of 1474 or 1475; the decoded-data fence strip at density 0.5 took 20.25 of the band's 31.6 um and the window's record logic went to the north strip (u_rob.u_select.other_count to u_rob.u_window.r_sn_q; 26 levels); utilization 75.39%; stopped in its tree stage
top_route_eighteenth,mlrx_top,place,-300.3,-90519.0,30.3,,not routed,,65313,second try at 5d65617: fence strip at density 0.75 (140.0 x 13.50 um); utilization 75.12%; worst the page release decision (u_rob.oldest_page to u_rob.u_pages.turn_q; 27 levels); tree stage repair from -335.5 ps stopped improving at -161.7 ps on u_dec_in.credit_owed and was killed
top_route_eighteenth,mlrx_top,place,-433.9,-124755.3,15.6,,not routed,,64872,third try at 4cfa89e (credit grant prepared from registers); utilization 75.00%; worst u_rob.u_intake.head_q to u_rob.u_window.r_length_q (27 levels); 5243 um2 of cells in the band and 4717 um2 among the SRAMs
top_route_eighteenth,mlrx_top,cts,-199.2,-15547.1,,,not routed,,,third try at 4cfa89e: tree stage setup repair from -335.5 ps stopped at -199.2 ps on u_dec_in.credit_owed (1804 endpoints) from dec1_valid through the credit limit's adder; killed in its hold repair
link_signoff_eighteenth,mlrx_link,signoff,5.7,,6.8,,0,4964,26724,SIGNOFF PASS (26 passed) with --record on the partition rebuilt from unchanged inputs in the clone of the eighteenth top build; the first run there failed only record (the bench of 027af32 changed the workload figures and power 2.564 to 2.653 mW); runs/signoff.csv renewed for mlrx_link
top_route_eighteenth,mlrx_top,place,-453.9,-167978.8,11.0,,not routed,,64922,fourth try at 28229e5 (port valid selects between two credit limits); utilization 74.93%; worst u_rob.u_select.other_count to u_rob.u_window.r_sn_q (24 levels) then the page release decision (-236.3 ps)
top_route_eighteenth,mlrx_top,cts,-22.5,-595.6,-75.0,,not routed,,,fourth try: tree registers at a mean of 586.6 ps slow before repair (latest 685.0 earliest 258.5); setup repair from -507.3 ps (2522 endpoints) to -22.5 ps on 169 (worst u_dec_in.u_buffer1.g_split.head_copy); hold repair from -75.0 ps on 2595 endpoints; stage end -22.7 ps setup and hold +10.4 slow +9.9 fast after the test modes with 3901 hold cells (397.3 um2) 72324 cells 76.38%
top_route_eighteenth,mlrx_top,route_global,,,,662 (global route before repair),not routed,,,fourth try: first global routes with 662 overflowed edges (M6 444 M5 118 M4 55 M2 38); worst at x 83 to 87 um y 92 to 118 um at the west end of the decoded-data fence strip (density 0.75); repair running at landing
link_route_nineteenth,mlrx_link,final,,,,,,,26711,partition rebuilt from unchanged inputs (RTL of fed0e63) for the nineteenth top build by make link-final at 8 threads in about 75 minutes; its views written one session per corner and view
top_route_nineteenth,mlrx_top,place,-570.6,-530535.9,20.4,,not routed,,74482,first try at aff0bf8 (late words and bank preference; ten beat places; ten top scan chains of 1363 flops); fence strip 140.0 x 13.50 um at 0.75; utilization 76.35%; worst dec1_tag[6] to u_dec_in.head_slot (25 levels) through the late word class; -455.4 ps register to register from the link state through port 0's candidates into port 1's preference
top_route_nineteenth_wide,mlrx_top,place,-523.0,-474962.4,19.8,,not routed,,74735,same RTL with the fence strip 200.0 x 14.31 um at 0.5 (scratch flow setting); utilization 76.52%; same worst path
top_probe_gr_strip,mlrx_top,route_global,,,,0 (after 17 extra passes; 1194421 um),not routed,,,scratch global routes without a clock tree on the placed first try of top_route_nineteenth (strip 140 um at 0.75); the 200 um strip at 0.5 needed 30 extra passes and 1255606 um for 0 overflow; the 140 um strip was kept
top_route_nineteenth,mlrx_top,place,-590.0,-349083.9,20.0,,not routed,,72376,second try at 7400b8f (pick by age from registers; preference from the other buffer's link counts; late words rejoin by age); utilization 76.17%; worst u_rob.u_window.r_verdict_q to r_length_q (29 levels); port 1 head pick -365.3 ps
top_route_nineteenth,mlrx_top,cts,-195.8,-169837.8,-16.2,,not routed,12154.4,80297,second try at 7400b8f: tree stage setup repair from -623.7 ps to -195.8 ps at SS (worst u_dec_in.u_buffer1.entry_link through the count of waiting words into u_dec_in.credit_owed; the head pick at -188.9 ps); hold -16.2 ps at FF after the functional repair; after the test modes hold +10.3 slow +8.6 fast with 3554 hold cells (360.5 um2); 77.70%
top_route_nineteenth,mlrx_top,route_global,-385.5,-445431.6,-71.0,539 (global route before repair),not routed,,,second try: first global routes with 539 overflowed edges (M6 414 M4 66 M2 48) at x 80 to 90 um and y 80 to 126 um (the west end of the decoded-data fence strip again); setup -385.5 ps and hold -71.0 ps (FF) on the global routes; the stage's setup repair stayed at -272.3 ps on u_dec_in.head_slot after 581 passes and the run was stopped there, since d2cd225 changes the RTL
top_route_nineteenth,mlrx_top,place,-480.7,-439039.4,20.1,,not routed,,72986,third try at d2cd225 (per-link late flag; credit count from the per-link counts); utilization 76.15%
link_signoff_nineteenth,mlrx_link,signoff,5.7,,6.8,,0,4964.1,26724,SIGNOFF PASS (26 passed) with --record in the clone of the nineteenth top build (d2cd225); the first run there (RTL 7400b8f) failed only record (the bench of the late words and bank preference moved the workload figures and power 2.653 to 2.560 mW); runs/signoff.csv renewed for mlrx_link
top_probe_nopref,mlrx_top,place,-475.3,-161321.6,29.9,,not routed,,68797,scratch probe of d2cd225 with the bank preference switched off (every link preferred) in a clone; no path of u_dec_in among the 40 worst (all in u_rob.u_window); 4189 fewer placed cells than the third try (72986) and a quarter of its TNS
top_route_nineteenth,mlrx_top,cts,-285.9,-291061.5,7.6,,not routed,12118.2,80709,third try at d2cd225: tree stage setup repair from -609.2 ps to -285.9 ps at SS (worst cand_link to u_dec_in.head_slot through the bank preference); hold met after the test modes (+10.3 slow +8.4 fast) with 3563 hold cells (361.0 um2); 77.66%
top_route_nineteenth,mlrx_top,route_global,-559.2,-598074.3,-91.7,472 (global route before repair),not routed,,,third try at d2cd225: first global routes with 472 overflowed edges (M6 387 M4 46 M2 24 M5 12) at x 80 to 90 um and y 80 to 120 um; the nets most named there are the port buffers' age matrices (u_dec_in.u_buffer1.older 92 times, u_buffer0.older 56); repair running at landing
