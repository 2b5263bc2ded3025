run,level,stage,rtl,die_um,wns_ps,tns_ps,hold_ps,overflow,over_100_pct,drc,area_um2,note
synth_lanes1,ire_slice,synth,317ccf5,,-122,,,,,,18686,COPY_LANES 1; 39161 cells; synthesis estimate
synth_lanes2,ire_slice,synth,317ccf5,,-140,,,,,,23885,COPY_LANES 2; 64669 cells; synthesis estimate
synth_lanes3,ire_slice,synth,317ccf5,,-187,,,,,,29795,COPY_LANES 3; 96738 cells; synthesis estimate
place_1,ire_slice,place,work tree after 0f49613,165.9 x 215.2,-261.7,-251782.9,8.7,0,39.5,not routed,26647,first full-size placement; timing-driven; straps 5.4 um
place_2,ire_slice,place,work tree after 0f49613,166.6 x 216.3,-296.7,-256608.9,25.7,54704,61.6,not routed,26792,fences for both feedthroughs and the input station at 60%
place_3,ire_slice,place,work tree after 0f49613,166.6 x 216.3,-266.5,-202503.5,5.6,4238,54.8,not routed,26747,fences for the feedthroughs only; pin swapping allowed
place_4,ire_slice,place,work tree after 115fadd,168.2 x 218.2,-262.7,-374672.7,27.3,17180,55.9,not routed,27227,routability-driven; straps 10.8 um; feedthrough fences at 45%; RTL changed under the run
place_5,ire_slice,place,115fadd,166.6 x 216.3,-265.6,-195872.4,5.5,0,44.3,not routed,26819,no fences; routability-driven; straps 10.8 um; west band 16 um
place_6,ire_slice,place,115fadd,166.6 x 216.3,-269.9,-230133.1,5.5,0,43.8,not routed,26863,place_5 at the router's high effort
place_7,ire_slice,place,115fadd,166.6 x 216.3,-276.5,-210288.2,5.8,6,49.9,not routed,26816,place_5 without routability and with 5.4 um straps
place_8,ire_slice,place,115fadd,174.4 x 226.3,-276.5,-171823.1,7.0,0,30.7,not routed,26788,place_5 at 55% utilization (trial only)
place_9,ire_slice,place,115fadd,166.6 x 216.3,-261.7,-148265.8,27.6,0,37.0,not routed,26740,adopted: place_5 with a west band of 8 um; early sign-off PARTIAL
synth_lanes1_b,ire_slice,synth,d26c096,,-140,,,,,,18966,COPY_LANES 1; 41217 cells; synthesis estimate
synth_lanes2_b,ire_slice,synth,d26c096,,-154,,,,,,24615,COPY_LANES 2; 69940 cells; synthesis estimate
synth_lanes3_b,ire_slice,synth,d26c096,,-144,,,,,,31521,COPY_LANES 3; 108173 cells; synthesis estimate
place_10,ire_slice,place,d26c096,168.9 x 219.2,-101.0,-35602.7,5.7,0,30.7,not routed,27461,adopted: place_9 flow on the RTL with the drop skid station and the registered endpoint word; early sign-off PARTIAL
place_11,ire_slice,place,d26c096,168.9 x 219.2,-113.9,-97541.5,-6.9,0,35.2,not routed,27500,place_10 with a fence for the spine port flops and the reset gate at the south centre (dropped)
route_trial,ire_slice,route (trial),d26c096,168.9 x 219.2,,,,0,,0,27461,global and detailed route of place_10 without a clock tree; check_wiring 0 faults; not a flow stage
place_12,ire_slice,place,d26c096,168.9 x 219.2,-113.0,-60387.4,5.3,0,33.4,not routed,27526,place_10 with the 250 flops that serve both spine pin copies moved midway after the first placement (dropped)
place_13,ire_slice,place,d1558d9,177.8 x 230.9,-82.3,-12556.9,9.5,0,22.1,not routed,27941,place_10 flow with the core sized so that cells and macros fill 66% of it; RTL with registered spine inputs and a register for each pin copy
place_14,ire_slice,place,d1558d9,177.8 x 230.9,-39.2,-767.7,26.9,0,22.6,not routed,28088,adopted (flow 2ea50b9): place_13 with the registers of the spine output pins placed beside their pins; floorplan check PASS; early sign-off PARTIAL; placed netlist equivalent to the RTL
place_15,ire_slice,place,84f9b36,177.8 x 230.9,9.4,0.0,27.0,0,,not routed,28148,adopted: place_14 flow on the RTL whose drop-report pin copies load on their own pin's ready; 72319 cells; no failing endpoint
engine_place_01,ire_engine,place,52e2184,470.1 x 470.1,-152.6,-7830.1,25.5,13,,not routed,197775,floorplan with one head and two node banks north of the centre count banks and one head and two node banks south; placer seed 1
engine_place_02,ire_engine,place,52e2184,470.1 x 470.1,-43.3,-2325.6,25.4,73,,not routed,197784,"engine_place_01 floorplan, placer seed 2"
engine_place_03,ire_engine,place,52e2184,470.1 x 470.1,-120.5,-12344.6,24.9,706,,not routed,197957,"heads and node banks as one block at the centre, count banks split between the north and south ends; seed 1 (dropped)"
engine_place_04,ire_engine,place,52e2184,470.1 x 470.1,-51.6,-1022.4,24.3,22,,not routed,197747,"heads and node banks as one block at the south end, count banks at the north end; seed 1"
engine_place_05,ire_engine,place,52e2184,470.1 x 470.1,-28.2,-367.8,24.0,113,,not routed,197681,"adopted: engine_place_04 floorplan, placer seed 2"
engine_place_06,ire_engine,place,3c76dc6 and the constraints of the next commit,470.1 x 470.1,-169.0,-8682.7,,,,not routed,,"engine_place_05 flow with the spine RAMs derated 10% for their typical-only view and the scan ports given a functional budget of 0 ps, as early sign-off asks; worst paths rel_ready to the release station, the register file counters and the dealer"
engine_place_07,ire_engine,place,3c76dc6 with the final constraints,470.1 x 470.1,-69.5,-6906.5,,,,not routed,,"engine_place_06 with a 50 ps functional budget on the scan ports; early sign-off PARTIAL; worst paths the register file counters, the dealer ring read and req_ready"
place_16,ire_slice,place,6bf3869,180.7 x 234.4,-11.0,-32.5,28.0,0,,not routed,28987,"place_15 flow on the RTL with per-lane mem_ready, the source cache and the reorder buffer's retire slack; 78855 cells; worst w_drop_valid and the cache hit into the reorder head choice"
place_17,ire_slice,place,5b12470,180.4 x 234.1,-0.4,-0.4,21.2,0,20.4,not routed,28816,adopted: place_16 with the cache hit off the reorder head choice; 78099 cells; one failing endpoint (u_prune.stat_pending); placed netlist equivalent to the RTL
engine_place_08,ire_engine,place,work tree after 630be36,470.1 x 470.1,-69.4,-1184.7,,,,not routed,,"counters in halves, drop sum registered, dealer read position and walker count restructured, one reset gate per edge; seed 2; worst req_ready from req_open_q at 251 um"
engine_place_09,ire_engine,place,work tree after 630be36,470.1 x 470.1,-135.7,-22710.8,,,,not routed,,engine_place_08 netlist with placer seed 1 (flow scripts copied outside the repository with another seed); worst rel_ctx from the release station 242 um from its port and done_valid into the done station
engine_place_10,ire_engine,place,work tree after 630be36,470.1 x 470.1,-54.6,-3067.0,,,,not routed,,experiment outside the committed flow: engine_place_08 netlist with req_open_q and the release station output registers moved beside their ports after global placement; seed 2; worst req_ready from the west gate 241 um away
engine_place_11,ire_engine,place,work tree after 630be36,470.1 x 470.1,-77.8,-8764.6,,,,not routed,,experiment as engine_place_10 with the whole release station and the west gate moved; the done station becomes worst (done_valid to spare_data at 239 um)
engine_place_12,ire_engine,place,work tree after 630be36,470.1 x 470.1,-780.5,-767058.9,,,,not routed,,"experiment as engine_place_11 with the done station moved beside its ports too; the reference counts then miss by far (done station to refcount at 234 um), dropped"
engine_place_13,ire_engine,place,work tree after f8f573d,470.1 x 470.1,-93.1,-3117.5,,,,not routed,,rec_ready passed to the slices ungated; seed 2; worst rel_ctx from the release station at 240 um
engine_place_14,ire_engine,place,work tree after fa11309,470.1 x 470.1,-80.7,-2153.0,,,,not routed,,events through two registers before the register file sums; seed 2; worst rel_ctx and req_ready
engine_place_15,ire_engine,place,84344d4,470.1 x 470.1,-101.2,-4301.5,24.7,73,,not routed,197772,refcount underflow sum and release room restructured; placer seed 1; worst req_ready from req_open_q at 276 um
engine_place_16,ire_engine,place,84344d4,470.1 x 470.1,-188.8,-8586.1,23.3,125,,not routed,197762,"refcount underflow sum and release room restructured; placer seed 2; seed 2 (the flow setting); worst rel_ready into the release station (-188.8), inc_copy legalized into the east strip 373 um from its counter"
engine_place_17,ire_engine,place,84344d4,470.1 x 470.1,-78.2,-3094.6,23.6,132,,not routed,197766,refcount underflow sum and release room restructured; placer seed 3; worst req_ready from req_open_q at 274 um
engine_place_18,ire_engine,place,84344d4,470.1 x 470.1,-14.3,-28.5,24.3,193,,not routed,197832,refcount underflow sum and release room restructured; placer seed 4; only req_ready from u_slice_nw/rqin_ready fails
engine_place_19,ire_engine,place,84344d4,470.1 x 470.1,-221.3,-5013.1,,,,not routed,,"experiment outside the committed flow: req_open_q, the west gate and the release station moved beside their ports; seed 2; the refcount release registers follow the station and miss (release_pointer to rel_ctx at 287 um)"
engine_place_20,ire_engine,place,84344d4,470.1 x 470.1,-291.6,-9306.0,,,,not routed,,"experiment outside the committed flow: req_open_q, the west gate and the release station moved beside their ports; seed 1; the refcount release registers follow the station and miss (release_pointer to rel_ctx at 287 um)"
engine_place_21,ire_engine,place,dc37b9a,470.1 x 470.1,-59.3,-4821.0,25.1,32,,not routed,197710,"the RTL of engine_place_07 with placer seed 1, for comparison"
engine_place_22,ire_engine,place,dc37b9a,470.1 x 470.1,-103.3,-9898.8,25.3,633,,not routed,197730,"the RTL of engine_place_07 with placer seed 3, for comparison"
engine_place_23,ire_engine,place,dc37b9a,470.1 x 470.1,-107.1,-11531.3,15.4,259,,not routed,197707,"the RTL of engine_place_07 with placer seed 4, for comparison"
engine_place_24,ire_engine,place,dc37b9a,470.1 x 470.1,-113.9,-10774.3,24.2,64,,not routed,197714,"the RTL of engine_place_07 with placer seed 5, for comparison"
engine_place_25,ire_engine,place,dc37b9a,470.1 x 470.1,-103.4,-4691.4,24.0,20,,not routed,197651,"the RTL of engine_place_07 with placer seed 6, for comparison"
engine_place_26,ire_engine,place,31354d9,470.1 x 470.1,-75.6,-2105.1,25.8,131,,not routed,197753,"drop sum registered at its station, admission load enable from the free register alone; placer seed 1"
engine_place_27,ire_engine,place,31354d9,470.1 x 470.1,-97.1,-3776.1,24.3,173,,not routed,197845,"drop sum registered at its station, admission load enable from the free register alone; placer seed 2"
engine_place_28,ire_engine,place,31354d9,470.1 x 470.1,-260.5,-321116.8,22.6,275,,not routed,197817,"drop sum registered at its station, admission load enable from the free register alone; placer seed 3; diverged (done station to refcount -260 ps)"
engine_place_29,ire_engine,place,31354d9,470.1 x 470.1,-148.1,-44714.1,25.9,195,,not routed,197795,"drop sum registered at its station, admission load enable from the free register alone; placer seed 4"
engine_place_30,ire_engine,place,31354d9,470.1 x 470.1,-82.2,-3809.1,24.9,1059,,not routed,197855,"drop sum registered at its station, admission load enable from the free register alone; placer seed 5"
engine_place_31,ire_engine,place,31354d9,470.1 x 470.1,-88.5,-1525.7,24.5,68,,not routed,197765,"drop sum registered at its station, admission load enable from the free register alone; placer seed 6"
engine_place_32,ire_engine,place,c5d94bc,470.1 x 470.1,-35.8,-2399.8,21.3,117,,not routed,197786,request ports opened from a copy of the sweep counter; placer seed 1
engine_place_33,ire_engine,place,c5d94bc,470.1 x 470.1,-30.4,-167.3,25.3,185,,not routed,197825,request ports opened from a copy of the sweep counter; placer seed 2
engine_place_34,ire_engine,place,c5d94bc,470.1 x 470.1,-27.9,-1117.2,21.3,191,,not routed,197813,request ports opened from a copy of the sweep counter; placer seed 3
engine_place_35,ire_engine,place,c5d94bc,470.1 x 470.1,-40.9,-2645.7,22.4,224,,not routed,197810,request ports opened from a copy of the sweep counter; placer seed 4
engine_place_36,ire_engine,place,c5d94bc,470.1 x 470.1,-36.0,-3160.6,24.1,153,,not routed,197833,request ports opened from a copy of the sweep counter; placer seed 5
engine_place_37,ire_engine,place,c5d94bc,470.1 x 470.1,-62.4,-2841.0,18.2,359,,not routed,197796,request ports opened from a copy of the sweep counter; placer seed 6
engine_place_38,ire_engine,place,5246b3a,470.1 x 470.1,-15.8,-51.1,24.0,91,,not routed,197796,placer seed 1; worst req_ready from u_slice_nw/rqin_ready
engine_place_39,ire_engine,place,5246b3a,470.1 x 470.1,-12.2,-47.1,22.1,151,,not routed,197803,adopted: the done station spare entry follows its ports; seed 2 as the flow sets it (make place-ire_engine); only req_ready from u_slice_nw/rqin_ready worse than -10 ps
engine_place_40,ire_engine,place,5246b3a,470.1 x 470.1,-15.1,-31.7,19.5,348,,not routed,197818,placer seed 3; worst req_ready from u_slice_nw/rqin_ready
engine_place_41,ire_engine,place,5246b3a,470.1 x 470.1,-15.6,-30.9,22.2,206,,not routed,197886,placer seed 4; worst req_ready from u_slice_nw/rqin_ready
engine_place_42,ire_engine,place,5246b3a,470.1 x 470.1,-109.3,-2825.1,26.0,400,,not routed,197842,placer seed 5; rel_ready into the release station 135 um away (-109.3)
engine_place_43,ire_engine,place,5246b3a,470.1 x 470.1,-232.2,-5384.1,23.2,382,,not routed,197806,placer seed 6; rel_ready into the release station 142 um away (-232.2)
cts_1,ire_slice,cts,84f9b36,177.8 x 230.9,-58.3,-30570.8,3.7,,,not routed,,place_15 with an LVT tree and each SRAM clock pin on the nearest leaf net; the net chosen for bank 2 fed the clock gates (96 ps) and bank 4's 25 fF pin came 120 ps late (dropped)
cts_2,ire_slice,cts,84f9b36,177.8 x 230.9,-30.7,-8125.3,0.8,,,not routed,,"each SRAM on a clock buffer of its own beside its pin, fed from the net above the nearest leaf buffer; LVT tree of 307 to 319 ps; worst w_drop_valid"
cts_3,ire_slice,cts,84f9b36,177.8 x 230.9,-20.7,-255.2,0.5,,,not routed,28642,"cts_2 with the router's repair prices (area per period 20, ends within reach closed)"
route_1,ire_slice,route,84f9b36,177.8 x 230.9,-65.5,-51146.0,-2.3,0,21.7,0,,cts_2 routed and extracted; global route -90.2 ps before repair and -88.4 ps after
route_2,ire_slice,route,84f9b36,177.8 x 230.9,-28.5,-917.3,1.4,0,,0,,cts_3 routed and extracted with the router's repair prices; global route -101.3 ps before repair and -33.7 ps after
route_3,ire_slice,route (trial),84f9b36,177.8 x 230.9,-16.0,-353.8,3.0,0,,0,,"route_2 with the router's repair on extracted wires (47 s), outside the stage"
cts_4,ire_slice,cts,84f9b36,177.8 x 230.9,-18.7,-231.1,10.0,,,not routed,,"make final-ire_slice from synthesis on the place_15 RTL; SLVT tree of 246 to 256 ps, tree skew 9.7 ps"
route_4,ire_slice,route,84f9b36,177.8 x 230.9,-5.6,-7.1,3.4,0,21.2,0,29225,"cts_4 routed, global route -108.6 to -38.8 ps, repair on extracted wires; sign-off timing -0.9 ps setup and -1.2 ps hold (fast), 221 scan enable pins over the slew limit, 11 spine inputs without a buffer"
cts_5,ire_slice,cts,5b12470,180.4 x 234.1,-15.4,-149.5,1.6,,,not routed,29279,"adopted: make final-ire_slice from synthesis on place_17 (78099 cells); input buffers restored on 25 ports, scan enable repaired with its case lifted; SLVT tree of 275 to 282 ps, tree skew 7.1 ps"
route_5,ire_slice,route,5b12470,180.4 x 234.1,-15.8,-239.4,1.2,0,19.3,0,30007,"adopted: cts_5 routed, global route -99.6 to -36.8 ps, repair on extracted wires; 0 antenna violations; GDS streamed; sign-off slack -8.3 ps setup and -2.1 ps hold (fast), electrical PASS; routed netlist equivalent to the RTL"
engine_place_08,ire_engine,place (trial global route),033a78c work tree,470.1 x 470.1,-124.4,-7374.8,,46,,not routed,,"port-buffer strips closed with decap and fill before setup repair, ties of the slices' edge pins fixed there and kept from repair; done and release pins within 14 um of the centre line; overflow on M6 at the east slices' west edge"
engine_cts_01,ire_engine,cts,033a78c work tree,470.1 x 470.1,-216.1,-66335.7,5.3,7742,,not routed,,"first designed clk tree; hold repair put 3266 buffers on the request port nets, which the full strips pushed 18 um from their pins; global route overflowed at the west edge"
engine_cts_02,ire_engine,cts,033a78c work tree,476.0 x 476.0,-235.2,-50256.4,9.9,20010,,not routed,,"slice view of the routed slice (180.4 x 234.1 um), slices balanced on the mean of both corners; east slices 28 ps early at slow, hold buffers on the record ports filled the east strip"
engine_cts_03,ire_engine,route (global),033a78c work tree,476.0 x 476.0,-243.1,-54044.9,0.9,0,,not routed,202509,"west slices balanced at the fast corner, east slices at the slow corner and no earlier than the spine; global route without overflow; detailed route stopped (DRT-0073): 3000 slice pins on no track, since the mirrored slices' M4 and M6 pins cannot both lie on the kit's tracks"
eco_1,ire_slice,eco,5b12470,180.4 x 234.1,-11.3,-155.1,1.2,,,0,30386,"route_5 with 4984 SLVT cells swapped to LVT by slack (SLVT 35.7% to 29.5%), 5066 hold buffers at a 15 ps margin (6 ps where setup binds) and the touched nets rerouted; sign-off slack -6.9 ps setup (46 endpoints) and -0.9 ps hold (fast, 9 drop-ready endpoints), electrical PASS; equivalent to the RTL; drop-ready and rob_head misses need RTL changes"
signoff_1,ire_slice,sign-off (whole),a0ec711 on route_5,180.4 x 234.1,-8.3,-177.4,-2.1,0,,164,15399,"whole sign-off of route_5: SIGNOFF FAIL, 18 checks pass; slack, gatesim, ir (1.40%), drc (M4.S.2 and M4.W.5 in sampled windows) and mutants miss, the timing audit did not finish in 60 minutes; runs/ire_slice_signoff.rst"
engine_trk_1,ire_engine,route (trial),279c6f0 flow on c4449d7's RTL,476.3 x 476.3,-204.0,-50824.8,0.7,5900,,,,"M6 tracks at the 12 nm phase at both levels and track-aligned slices: placed -147.1 ps, after the tree -204.0 ps slow; global route about 5,900 overflowing edges at the south-east slice's record pins; with congestion allowed, detailed routing finds an access point for every slice pin"
grid_0,ire_slice,eco,fc8d076,180.4 x 234.1,-26.5,-382.9,5.4,0,21.1,0,,"rebuild of fc8d076 on the earlier grid; sign-off ir FAIL with 1.328% on VDD and 1.453% on VSS, mostly in the two V5 cuts of each M5 and M6 crossing and the M5 runs; the whole GDS has 536 M4.S.2 and 50 M4.W.5 markers, all in the SRAM abstracts; runs/ire_slice_grid.rst"
grid_1,ire_slice,eco,fc8d076 flow with M5 at 5.4 um,180.4 x 234.1,-32.1,-1337.9,0.5,0,20.7,0,30578,"M5 straps at 5.4 um and a pair in each narrow channel; sign-off ir 0.977% on VDD and 0.907% on VSS, at a clock buffer on a rail that starts at bank 3's keep-out"
grid_2,ire_slice,eco,099aeef,180.4 x 234.1,-46.2,-4152.2,4.9,0,27.9,0,30420,"adopted: a pair of M5 straps beside every macro side as well; sign-off ir PASS, 0.685% on VDD and 0.668% on VSS; setup lost on the open drop-ready and rob_head paths as M3 and M5 filled; sign-off drc not run; runs/ire_slice_grid.rst"
audit_1,ire_slice,sign-off (clocks),fc8d076 eco stage at THREADS=8,180.4 x 234.1,,,,,,,,"timing audit (func, SS) stopped at 42.7 minutes with its first trace at input 638 of 1808; each search from an input 1.4 to 2.5 s whatever the port delays' form; patience = 3 set; runs/ire_slice_audit.rst"
signoff_2,ire_slice,sign-off (slack and electrical),fc8d076 eco stage at THREADS=8,180.4 x 234.1,-23.5,-425.0,6.5,,,,,"SIGNOFF FAIL: setup -23.5 ps at SS (51 of 37228 endpoints), hold passes at every corner (6.5 ps at FF), slew 0.3209 ns against 0.32 on rebuffer33272/Y at SS; runs/ire_slice_audit.rst"
engine_place_41,ire_engine,place (trial),8a90c4c flow on 5571156's RTL,476.3 x 476.3,-37.0,,,34,,not routed,,"strips blocked in global placement, port gates returned beside their ports, edge registers at the channel ends, east strip 7 um; worst path req_open_q to req_ready"
engine_route_0,ire_engine,route,8a90c4c,476.3 x 476.3,-216.6,-83201.8,-33.7,0,,12,,"first routed top: 12 router violations between abutting count bank columns; rows ended 0.216 um short of macros and a 5 um west strip cleared 26000 rail and 423 strip violations of the runs before"
grid_3,ire_slice,eco,2bfc213,180.4 x 234.1,-36.3,-161.0,0.7,0,,0,,"rebuild on the denser grid and drop-ready budget at THREADS=8; worst paths drop_valid to w_drop_valid, data_owner to rob_head, e_pkt_desc"
engine_route_1,ire_engine,route,2bfc213,476.3 x 476.3,-147.5,-42063.5,-12.7,0,,0,,"adopted: 0 router violations, GDS streamed with the slices; placed -119.3 ps, after the tree -148.3 ps; reset gates per east slice, SLVT clock cells"
flat_1,ire_engine,flat timing (routed),2bfc213,476.3 x 476.3,-129.5,,-24.2,,,,,"both routed levels with extracted parasitics: func slow setup -129.5 ps, hold -24.2 ps slow and -3.7 ps fast, shift hold -26.6 ps; slices' registers 140 ps (west) and 84 ps (east) before the top's at the slow corner"
engine_place_50,ire_engine,place (trial),flow of 45ee996,476.3 x 476.3,-119.3,-5137.1,,1,,not routed,,"as built at four threads; worst paths ev_underflow 383 um from its adder, rec_valid[5] and req_ready[3] through gates left in the centre channel"
engine_place_54,ire_engine,place (trial),flow of 45ee996 and port cones and pipeline registers,476.3 x 476.3,-49.1,-2530.6,,13,,not routed,,"seeds 1 and 3: -104.8 and -113.3 ps, a drop counter split 270 um; worst at seed 2 walker init_level to the request queue's level"
engine_place_55,ire_engine,place (trial),engine_place_54 and the repair's prices,476.3 x 476.3,-38.1,-629.2,,5,,not routed,,"seeds 1 and 3: -96.1 and -83.1 ps"
engine_place_58,ire_engine,place (trial),engine_place_55 and the south-end region,476.3 x 476.3,-37.4,-282.1,,4660,,not routed,,"region ended after global placement and buffers between slices taken out; seeds 1 and 3: -23.9 and -43.8 ps; the region's edge overflows the estimate"
engine_place_62,ire_engine,place,flow of this commit,476.3 x 476.3,11.7,0.0,19.9,316,,not routed,202460,"adopted: incremental placement after the region, port and returned gates' buffers rebuilt; seeds 1 and 3: 8.7 and -0.9 ps"
engine_route_2,ire_engine,route,flow of this commit,476.3 x 476.3,-154.2,-33061.3,-11.4,0,,0,202709,"placed 11.7 ps, after the tree -116.4 ps (rst_n to the reset gates' recovery), routed: request ports into the early-clocked west slices; fast hold -4.8 ps"
engine_route_3,ire_engine,route,flow of this commit,476.3 x 476.3,-51.0,-672.5,-10.2,0,,0,,"all slices balanced at the slow corner in the tree stage and again on the global routes (1 or 2 delay cells a slice); scan-out ports' own buffers; placed 11.5 ps; slow hold 13.7 ps, fast hold -10.2 ps on rqin_data"
engine_route_4,ire_engine,route,flow of this commit,476.3 x 476.3,-57.6,-927.8,-2.5,0,,0,,"scan_en and scan_mode trees repaired with case analysis lifted (67 slew pins to 0 at sign-off); placed 4.3 ps; slow hold 9.9 ps, fast hold -2.5 ps"
so_engine_4,ire_engine,sign-off (slack and electrical),flow of this commit,476.3 x 476.3,-56.7,,-5.3,,,,,"signoff run --only slack,electrical on engine_route_4: electrical passes but for its two stale pending rows; setup -56.7 ps on 61 endpoints, hold -5.3 ps on 127 (request ports), min_period -18.8 ps at the east slices' clk pins"
so_engine_5,ire_engine,sign-off (all but DRC),1a703b6,476.3 x 476.3,-56.7,,-5.3,,,,,"21 passed; failed equiv and rtl, open structure (loops and drivers from the slice chains' nets named scan_out[N]), gatesim (tables_axi), ir (12.20% / 12.42%), slack, levels; 33 minutes at -j 4"
grid_I1,ire_engine,route (trial),6473e06's flow and M5 straps over each count bank,476.3 x 476.3,-46.5,-655.3,-10.5,0,,0,,"IR by --only ir: 10.65% VDD and 11.34% VSS against 12.20% and 12.42% in so_engine_5; not adopted"
so_engine_6,ire_engine,sign-off (function and structure),9147282,476.3 x 476.3,-56.7,,-5.3,,,,,"bench, equiv, electrical pass; structure, rtl and gatesim (22 of 22) pass but for their stale pending rows; slack open"
so_engine_7,ire_engine,sign-off (slack and electrical),ac8af71 (layout of engine_route_4),476.3 x 476.3,-56.7,,-5.3,,,,,"--only slack,electrical on the rebuild after the build folder was lost; repeats so_engine_4, with the whole clock paths of the request ports in runs/ire_engine_route.rst"
so_ir_base,ire_engine,sign-off (IR),ac8af71 (layout of engine_route_4),476.3 x 476.3,,,,,,,,"--only ir: 12.201% VDD and 12.425% VSS; 194.0 mW, 129.1 mW of it in the 16 count banks (runs/ire_engine_ir.rst)"
g1,ire_engine,route (trial),ac8af71 with M8 and M9 at 1.8 um every 5.6 um and bumps on every strap under the pad,476.3 x 476.3,-93.3,-1578.2,-8.7,0,,0,,"IR by --only ir: 4.987% VDD and 4.655% VSS; adopted with the grid"
s1,ire_slice,eco (trial),ac8af71 with the slice's inputs out of the hold margin rounds,180.4 x 234.1,-30.3,-70.5,-2.8,0,,0,,"top route -59.0 ps, fast hold -2.5 ps; sign-off on the top: request valid -46.0 ps, hold -6.4 ps, a walker path -58.7 ps; not adopted (runs/ire_engine_route.rst)"
k1,ire_engine,eco (trial),ac8af71's slice with the RAMs' clock gates and the new M8 and M9 grid,476.3 x 476.3,-90.5,-2035.9,4.6,0,,0,,"IR by --only ir: 2.591% VDD and 2.362% VSS at two clock buffers at row ends; 58.2 mW"
k2,ire_engine,eco (trial),k1 with the top's inputs out of the hold margin rounds,476.3 x 476.3,-73.7,-873.4,-6.5,0,,0,,"hold buffers left the request ports and hold missed; not adopted"
k3,ire_slice,eco,the slice RTL with the reorder head from registers,180.3 x 233.8,-14.9,-63.1,4.1,0,,0,,"placed 4.2 ps; top on it (k3 engine) -73.3 ps with the node banks' gate on head data (-51.1 ps into the gate)"
s2,ire_slice,eco (trial),k3 with every register that an input drives alone moved beside its pin,180.3 x 233.8,-23.9,-108.1,1.4,0,,0,,"placed -22.5 ps; not adopted"
k4,ire_engine,eco,k3's slice and the node banks gated by the read of any bank,475.7 x 475.7,-47.0,-1369.6,-18.0,0,,0,,"placed 6.1 ps; sign-off (so_k4) setup -50.4 ps, hold -11.8 ps FF and -1.3 ps TT, min_period -6.6 ps, slew 1.7 ps over at 20 scan-enable pins; flat_2: func slow setup -46.4 ps, func fast hold 1.1 ps, shift fast hold -15.9 ps"
g2,ire_engine,eco (trial),k1 with M5 straps every 2.7 um,476.3 x 476.3,-74.0,-1162.7,-3.6,0,,0,,"IR by --only ir: 0.933% VDD and 0.843% VSS; adopted"
so_slice_slack,ire_slice,sign-off (slack and electrical),k3,180.3 x 233.8,-14.0,,4.9,,,,,"setup -14.0 ps from w_pkt_desc[59] on 137 endpoints; hold and electrical pass"
k6,ire_engine,route (failed),k4 with M5 straps every 2.7 um,475.7 x 475.7,,,,,,1821,,"19 wiring faults; extraction refused the layout; not adopted"
g3,ire_engine,route (failed),k4 with M5 straps every 2.7 um only around the RAMs (refused by the grid generator, PDN-0008) and then every 3.6 um,475.7 x 475.7,,,,,,1357,,"42 wiring faults; not adopted"
k7,ire_engine,eco (trial),k4 with the scan enable's tree repaired in the eco stage at a 10% slew margin,475.7 x 475.7,-113.3,-5130.1,-18.8,0,,,,"1,813 cells changed; taken out"
so_k4,ire_engine,sign-off (slack electrical ir),k4,475.7 x 475.7,-50.4,,-11.8,,,,,"min_period -6.6 ps; TT hold -1.3 ps on 8 endpoints; slew 1.7 ps over at 20 scan-enable pins; IR 2.593% VDD and 2.087% VSS; 60.4 mW"
flat_2,both,flat timing,k3 slice and k4 top,475.7 x 475.7,-46.4,-6155.0,1.1,,,,,"func slow setup -46.4 ps (request valid into the nw feedthrough), func fast hold 1.1 ps, shift fast hold -15.9 ps (u_axi_slave.reg_wdata[1] to scan_out[35]); make flat-timing"
so_drc,ire_engine,sign-off (drc),ac8af71 (layout of engine_route_4),476.3 x 476.3,,,,,,1248,,"1198 M4.S.2 and 50 M4.W.5 in 461 windows, all inside kit RAM abstracts (runs/drc_trace.rst); 103 minutes"
mut_slice,ire_slice,sign-off (mutants),slice RTL with the reorder head from registers and the slice's own bench,,,,,,,,,"28 of 30 and 14 of 20; engine bench alone 25 of 30"
mut_engine,ire_engine,sign-off (mutants and coverage),RTL with the spine RAMs' clock gates,,,,,,,,,"27 of 30 and 16 of 20; coverage 100%"
signoff_slice_2,ire_slice,sign-off (whole run, stopped in the timing audit),k3,180.3 x 233.8,-14.0,,,,,162,,"every ended check passes but slack (-14.0 ps) and drc (134 M4.S.2, 28 M4.W.5 in kit RAM views); the audit's func session ran 78 minutes and the run was stopped at the end of the session"
t1a,ire_slice,eco (trial),"queues on the request and record ports, head copies for every 8 bits",181.0 x 235.2,-14.3,-78.5,1.5,,,0,,"outline 42,567 um2 at 66%, over the 42,300 limit; the top's route on it stopped at extraction on a short between clk and VDD, the clk pin's track under an M5 strap; THREADS=8"
t1b,ire_slice,eco (trial),"t1a with head copies for every 16 bits, outline held to the limit",180.7 x 234.1,-42.0,-18971.5,0.2,,,0,,"66.2% utilization; placed -15.7 ps; ftout_data, w_tbl_wdata and w_drop_valid paths; THREADS=8"
t1b_top,ire_engine,eco (trial),t1b's slice and the spine delay chain of BUFx24,476.3 x 476.3,-60.6,-14258.9,10.5,,,0,,"req_valid -60.6 and req_data -55.5 ps: the slice's request paths kept 5 hold buffers (147 ps) and six levels of valid logic; THREADS=8"
t2a,ire_slice,eco (trial),"t1a's RTL, outline held to the limit",180.7 x 234.1,-36.3,-7713.1,2.6,,,0,,"66.4% utilization; routed -43.5 ps against -20.7 ps after the tree; SLVT 33.8% after the eco's swap; THREADS=8"
t1c,ire_slice,clock tree (trial),"t2a's RTL with kept next-state cofactors, request inputs budgeted 480 ps and record readies 380 ps",180.7 x 234.1,-32.1,-2647.4,,,,,,"stopped after the tree: ftout_ready -31.2 ps against 380 ps through the ready's fanout to 64 head copies; THREADS=8"
t3,ire_engine,eco (trial),k3's slice and the spine delay chain of BUFx24,475.7 x 475.7,-43.2,-1206.1,-5.3,,,0,,"from k4: -47.0 ps and -18.0 ps (total -2090.0 ps) fast hold; THREADS=4"
so_t3,ire_engine,sign-off (slack and electrical),t3,475.7 x 475.7,-62.7,,9.2,,,,,"hold met in both modes at FF and TT and slew met (so_k4: -11.8 ps FF, -1.3 ps TT, 20 slew pins); setup -62.7 ps from req_valid[1], 273 endpoints, 3.2 ns in all: the reference register 23 ps later, the slice pins 10 ps; min_period -6.6 ps"
t2,ire_slice,eco,request ports into ire_port_queue and budgeted 480 ps,180.3 x 234.1,-13.1,-136.0,6.4,,,0,,"placed -1.3 ps, routed -12.6 ps; 53 of 150 hold buffers on paths under 5 ps removed in the eco stage; SLVT 41.8% routed, 31.0% after the swap; the worst paths are rqin_valid against 480 ps (-13.1) and e_tbl_wdata (-9.0); THREADS=8"
t2_top,ire_engine,eco,t2's slice and the spine delay chain of BUFx24,476.3 x 476.3,-28.7,-160.1,3.1,,,0,,"placed 0.1 ps; rec_ready into the east slices -28.7 ps (8 endpoints), u_refcount -10.2 ps; the request ports meet; THREADS=8"
so_t2_slice,ire_slice,sign-off (slack and electrical),t2,180.3 x 234.1,-5.3,-19.8,2.3,,,,,"setup -5.3 ps from w_pkt_desc[50] into u_input.west_desc[50], 8 of 37,676 endpoints; the request inputs meet 480 ps; hold and electrical pass"
so_t2,ire_engine,sign-off (slack and electrical),t2,476.3 x 476.3,-48.9,-384.7,10.6,,,,,"rec_ready into the east slices -48.9 ps (8), req_valid -10.5 (4), rel_ready -9.6, u_refcount -9.2, done ports -6.3; 27 of 31,350 endpoints; hold, slew and min_period pass"
so_ir_t2,ire_engine,sign-off (ir),t2,476.3 x 476.3,,,,,,,,"static drop 1.23% (8.6 mV), within the 2.0% share"
t4,ire_slice,eco,"queues on the request and record ports, head copies every 32 bits on the records, request inputs at 480 ps and record readies at 380 ps",180.7 x 234.1,-17.3,-81.1,5.0,,,0,,"66.2% at the floorplan, held to the outline; placed -8.9 ps, routed -15.9 ps; 6 of 166 hold buffers removed; SLVT 35.8% routed, 31.0% after the swap; worst e_mem_ready (-17.3), tbl_wdata and pkt_desc ports; THREADS=8"
t4_top,ire_engine,eco,t4's slice and the spine delay chain of BUFx24,476.3 x 476.3,-17.8,-631.8,6.8,,,0,,"placed 3.1 ps; ftout_data of the east slices into rec_data (-17.8 ps, through the queues' output multiplexers); THREADS=8"
so_t4_slice,ire_slice,sign-off (slack and electrical),t4,180.7 x 234.1,-4.0,-4.4,4.8,,,,,"setup -4.0 ps from e_mem_ep[0], 2 of 37,796 endpoints; output_setup -1.0 ps at e_mem_ready[1]; electrical passes"
so_t4,ire_engine,sign-off (slack and electrical),t4_top,476.3 x 476.3,-1.1,-1.7,10.5,,,,,"setup -1.1 ps from req_valid[0], 2 of 31,350 endpoints; min_period -2.5 ps at the slices' clk pins; hold met at FF and TT in both modes; slew: 46 pins of one scan-enable net at 386 ps, driven by a BUFx2"
so_ir_t4,ire_engine,sign-off (ir),t4_top,476.3 x 476.3,,,,,,,,"static drop 1.27% VDD (8.9 mV at clkbuf_leaf_268_clk_spine) and 1.17% VSS, within the 2.0% share"
so_slice_audit,ire_slice,"sign-off (clocks, sdc, constrained, exceptions)",k3,180.3 x 233.8,,,,,,,,"stopped after 2 h 10 min without a verdict, when the slice's port budgets changed; -j 2"
t5,ire_engine,eco,t4_top's routed database through the eco stage that sizes up small buffers on wide nets,476.3 x 476.3,-17.8,-633.1,6.8,,,0,,"14 buffers sized up; timing at the eco stage as t4_top; THREADS=8"
so_t5,ire_engine,sign-off (slack and electrical),t5,476.3 x 476.3,-1.1,-1.7,10.5,,,,,"setup -1.1 ps from req_valid[0], 2 of 31,350 endpoints; min_period -2.5 ps at the slices' clk pins; hold met in both modes at FF and TT; slew passes"
flat_3,both,flat timing,t4 slice and t5 top,476.3 x 476.3,-26.4,-3211.8,3.7,,,,,"func slow setup -26.4 ps (the east slices' record queues into rec_data), func fast hold 3.7 ps, shift fast hold 3.7 ps, shift slow setup 180.3 ps; make flat-timing at THREADS=4"
figures_3,both,project figures,t4 slice and t5 top,476.3 x 476.3,,,,,,,,"slice utilization 70.1% placed; SLVT slice 29.6%, top's own 25.0%, engine 28.8%; clock figure at the slice edges 57.6 to 65.3 ps (SS) and 53.9 to 59.0 ps (FF) against 20 ps; clk and axi_clk 9.3 ps (SS) and 40.4 ps (FF) apart"
t6,ire_slice,route (trial),"t4 with the feedthrough's outputs budgeted 360 ps, what the die port, its buffer and the derates' offset leave them",180.7 x 234.1,-44.5,-9499.0,,,,,,"placed -49.7 ps, -85.0 ps after the tree; u_record_feedthrough's entries and head copies into ftout_data miss 360 ps by up to 44.5 ps: the queue's output multiplexer and the crossing of the slice do not fit; stopped in the eco stage; THREADS=8"
fn_slice_t4,ire_slice,"sign-off (lock, design, bench, coverage, mutants)",t4 RTL,,,,,,,,,"28 of 30 and 14 of 20; without the extra bench of the slice's ports 27 of 30 and 13 of 20, which a release run counts; coverage 100%"
fn_engine_t4,ire_engine,"sign-off (lock, design, bench, coverage, mutants)",t4 RTL,,,,,,,,,"26 of 30 (2 more proved equivalent) and 16 of 20; coverage 100%; copies per cycle 8.00, latency 18 cycles"
so_slice_drc_t4,ire_slice,sign-off (drc),t4,180.7 x 234.1,,,,,,164,,"132 M4.S.2 and 32 M4.W.5 in 92 of 456 sampled windows, the rule classes of the kit RAM views' markers on k3; 22 minutes at -j 3; not traced again"
t7,ire_slice,route (trial),"t4 with the record feedthrough held east of the endpoint banks (an inclusive region over its pins' rows, 3,119 cells), ftout and rec outputs budgeted 360 ps and rqin_ready 470 ps",180.7 x 234.1,-54.6,-6322.7,,12,,,,"placed -30.4 ps (TNS -3,915 ps) against t4's -8.9 ps; -54.6 ps after the tree, on spine ports (w_drop_valid, e_tbl_addr, w_mem_ready) and rqin_ready; global route ends with 12 overflowing edges (GRT-0116) at the channel between the third and fourth bank columns, where ftin_data and the displaced logic cross; after the tree, estimated: ftout_data +1.8 ps at 360 ps (t4: -26.4 ps at 300 ps), ftin_data -4.0 ps (t4: +67.0 ps), ftin_ready -25.3 ps, rec_data -33.8 ps at 360 ps; not adopted; THREADS=8"
t8,ire_engine,eco (trial),"t4 slice and t5 flow with the request-open register in two copies, one for each slice's pair of request ports",476.3 x 476.3,-134.8,-924.7,3.7,,,,,"placed -114.2 ps and eco -134.8 ps at req_ready[2]: the port gate behind u_slice_sw's rqin_ready[0] stands between two buffer chains away from its port; the other paths as t5 (rec_data -18.6 ps); not adopted; THREADS=8"
fn_slice_tb,ire_slice,"sign-off (lock, design, bench, coverage, mutants)",fba6057 and 89c2bb9 bench on t4 RTL,,,,,,,,,"28 of 30 and 16 of 20; the engine bench alone 27 of 30 and 15 of 20, which a release run counts (was 25 and 13); survivors 93 and 102 caught by the stored-copies phase of the workload and the lone members of the latency run; -j 4"
fn_engine_tb,ire_engine,"sign-off (lock, design, bench, coverage, mutants)",fba6057 and 89c2bb9 bench on t4 RTL,,,,,,,,,"26 of 30 (2 more proved equivalent) and 16 of 20; coverage 100%; -j 4"
bench_engine,ire_engine,"sign-off (lock, design, bench)",e13c92d,,,,,,,,,"15 of 15 items; the 11 runs of the engine bench before fba6057, read for the design review's status column"
signoff_slice_t4,ire_slice,sign-off (whole run with --record),t4 at 1fd014a,180.7 x 234.1,-4.0,-4.4,4.8,,,164,,"SIGNOFF FAIL only on the pending rows of the timing audit (clocks, sdc, constrained, exceptions) and record, whose checks passed; open: slack (-4.0 ps at e_mem_ep[0], -1.0 ps output at e_mem_ready[1]) and drc (132 M4.S.2, 32 M4.W.5 on kit RAM pin edges); 22 checks pass, gatesim 22 of 22, ir 0.54% and 0.51%; the audit's two modes ran side by side and ended after 2 h 5 min; 2 h 11 min at -j 8"
so_top_t5_all,ire_engine,"sign-off (--only every check but coverage, mutants, levels and record)",t5 at d51671c,476.3 x 476.3,-1.1,-1.7,10.5,,,1242,,"SIGNOFF PARTIAL: 24 checks pass, among them the timing audit (clocks, sdc, constrained, exceptions), crossings, gatesim 22 of 22 on the new testbench, ir, lvs and equiv; open: slack (-1.1 ps at req_valid[0], min_period -2.5 ps) and drc (1192 M4.S.2, 50 M4.W.5, every one on a kit RAM's pin edge); DRC 60 minutes; -j 8"
t9,ire_engine,eco (trial),"t5's routed top with hold buffers on paths under 15 ps of setup removed while their hold slack less 12 ps stays above the round's 6 ps, as in the slice's eco stage",476.3 x 476.3,-17.8,-627.8,6.8,,,0,,"21 of 28 candidates removed; the hold round put back a buffer of the same delay on req_valid[0], whose fast hold the flow reads at 25.0 ps against 32.4 ps in sign-off; not adopted; THREADS=8"
so_t9,ire_engine,sign-off (slack and electrical),t9,476.3 x 476.3,-1.0,-1.6,10.5,,,,,"setup -1.0 ps from req_valid[0] through the put-back hold buffer; min_period -2.5 ps; electrical passes"
signoff_slice_t4b,ire_slice,sign-off (whole run with --record),t4 at eb97dee (testbench of 89c2bb9),180.7 x 234.1,-4.0,-4.4,4.8,,,164,,"SIGNOFF OPEN: 26 checks pass, among them the timing audit in both modes, gatesim 22 of 22 and the mutants on the new testbench, ir 0.573% and 0.558%; open only on slack (-4.0 ps at e_mem_ep[0], -1.0 ps output at e_mem_ready[1]) and drc (132 M4.S.2, 32 M4.W.5 on kit RAM pin edges); record rewritten with the new testbench's 24,878 cycles; 2 h 14 min at -j 6"
so_bb_slice,ire_slice,"sign-off (drc, lvs)",t4 streamed with the kit SRAMs as empty cells (commit 8499dce's stream),180.7 x 234.1,,,,,,0,,"drc passes: no marker beyond the stock classes in 92 of 456 windows (62,747 markers in 14 stock rules, not judged), and the pending row fails as nothing fails under it; lvs 7 of 7 with fakeram_256x128 and fakeram7_64x256 as black boxes taken as their LEF pins; 7 min 41 s at -j 8"
t10,ire_slice,eco (trial),"t4 with the spine's descriptor, member and table-write inputs and the member readies and tag-busy outputs budgeted at 440 ps in place of 480",180.7 x 234.1,-46.7,-2735.1,11.9,,,0,,"placement took the record feedthrough's output multiplexers and the copy queues' outputs out of reach: ftout_data -46.7 ps at the eco stage (-45.7 ps from the route stage); the slow view reads -49.3 ps; not adopted; THREADS=8"
t11,ire_slice,eco (trial),t4 with the spine's port registers held where the placement's port step puts them for the later stages,180.7 x 234.1,-14.1,-46.6,2.3,,,0,,"the register of e_mem_ready[1] was never beside its pin: the port step had skipped it, since the timing-driven placement had put a buffer on the port's net (trial t15); internal rob_entry paths -7.5 ps and a slow view with a minimum period of 685.4 ps; not adopted; THREADS=8"
t12,ire_engine,eco (trial),"t5's routed top, the eco stage reading the extracted wires before the SDC, so that the port budgets' reference register is chosen on them",476.3 x 476.3,-9.5,-75.2,10.0,,,0,,"reference u_done_near.out_data[59], within 0.8 ps of both corners' means, against g_port[0].u_queue.ready_reg 9.6 ps (SS) and 11.7 ps (FF) early before; the flow's worst are the east slices' rec_data outputs; THREADS=8"
so_t5e,ire_engine,sign-off (slack and electrical),t12,476.3 x 476.3,-0.6,-0.6,10.5,,,,,"setup -0.6 ps from req_valid[2] into u_slice_sw/rqin_valid[0] through hold buffer hold74345 (24 ps at SS) with 32.2 ps of hold at FF; min_period -2.5 ps; electrical passes"
t13,ire_engine,eco,"t12 and the removal of hold buffers on paths under 15 ps of setup while their hold slack less 12 ps stays above 6 ps (trial t9's step)",476.3 x 476.3,-9.5,-70.0,10.0,,,0,,"27 of 34 candidates removed, 328 cells new, resized or moved, 621 nets routed again, 0 router violations; adopted at commit e6bb1d6; THREADS=8"
so_t5f,ire_engine,sign-off (slack and electrical),t13,476.3 x 476.3,2.5,,10.5,,,,,"every setup and hold row passes in both modes; open only min_period -2.5 ps at the four slices' clk pins, from the slice's slow view; the pending setup row fails as nothing fails under it; electrical passes"
t14,ire_slice,eco (trial),"t4's routed slice, the eco stage reading the extracted wires before the SDC and a second round of setup and floor hold repair on its own extraction",180.7 x 234.1,-17.3,-81.4,4.8,,,0,,"the first round equal to t4's to 0.1 ps; the second changed 77 cells; e_mem_ready[1] -17.3 ps and rob_entry[0][647] -2.5 ps stay; a further try with the repair allowed five times the area per period changed nothing; not adopted; THREADS=8"
so_t11,ire_slice,sign-off (slack and electrical),t11,180.7 x 234.1,-15.3,,5.0,,,,,"setup -15.3 ps from w_pkt_desc[50], 123 of 37,796 endpoints; output -1.2 ps at e_mem_ready[1]; 18 scan-enable pins of the record feedthrough over the slew limit"
t15,ire_slice,eco (trial),"t4 with the placement's port step following a spine output back through buffers, inverters and one gate to its register, which it missed where the placement had buffered the port's net",180.7 x 234.1,-15.0,-160.5,1.7,,,0,,"320 cells moved beside their pins against 308; e_mem_ready[1] closes, and the request feedthrough's lane 1 queue moves to -15.0 ps; slow view minimum period 678.5 ps; not adopted; THREADS=8"
so_t15,ire_slice,sign-off (slack and electrical),t15,180.7 x 234.1,-16.6,,5.4,,,,,"output_setup passes (its pending row fails as nothing fails under it); setup -16.6 ps from rqin_data[178] into the request feedthrough's lane 1 queue, 190 of 37,796 endpoints, 725 ps in all; electrical passes"
so_bb_top,ire_engine,sign-off (drc),t9's top streamed with the kit SRAMs as empty cells (commit 8499dce's stream),476.3 x 476.3,,,,,,0,,"drc passes: no marker beyond the stock classes in 461 of 2,304 windows (551,952 markers in 17 stock rules, not judged), and the pending row fails as nothing fails under it; 53 min at -j 6"
signoff_engine_t13,ire_engine,sign-off (whole run with --record),build t8 at e6bb1d6 (slice equal to t4; top t4 routed through run t13's eco),476.3 x 476.3,2.5,,10.5,,,0,,"SIGNOFF OPEN: 27 checks pass, among them drc, lvs, equiv, rtl, gatesim 22 of 22, mutants 26 of 30 and 16 of 20, coverage 100%, the timing audit and ir 1.32% (9.2 mV); open only min_period (-2.5 ps at the slices' clk pins) and levels (the slice has no whole run on its current GDS); 16 figures written to runs/signoff.csv; 91 min at -j 6"
flat_4,both,flat timing,build t8 at e6bb1d6 (slice t4; top t4 through run t13's eco),476.3 x 476.3,-25.5,-2820.3,4.5,,,,,"func slow setup -25.5 ps (the east slices' record queues into rec_data; req_ready -10.0 ps), func fast hold 4.5 ps, shift fast hold 4.5 ps, shift slow setup 180.3 ps, clk to axi_clk 58.6 ps; make flat-timing at THREADS=8"
t16,ire_slice,eco (trial),"t4's routed slice, the eco stage's hold round at a margin of 10 ps in place of 15",180.7 x 234.1,-16.1,-47.7,5.0,,,0,,"1,843 and 112 hold buffers against 4,346 and 87; the worst internal path -0.5 ps (u_ep_lookup.data_word[1][112] to rob_entry[1][879]) against -2.5 ps; e_mem_ready[1] -16.1 ps; THREADS=4"
so_t16,ire_slice,sign-off (slack and electrical),t16,180.7 x 234.1,-1.2,-1.5,4.5,,,,,"setup -1.2 ps from w_pkt_desc[57] into u_input.west_desc[57], 2 of 37,796 endpoints; output_setup passes; electrical passes"
t18,ire_slice,eco (trial),"t16 and the registers at either end of each setup path under 5 ps given their SLVT twin on the routed wires, and the capturing registers again on the extracted ones",180.7 x 234.1,-5.7,-11.5,4.7,,,0,,"176 and 73 registers to SLVT, SLVT share 30.52%; the worst paths u_reset_east's gate register to e_mem_ready[1] (-5.7 ps) and e_drop_valid (-4.8 ps); every internal path +0.6 ps or more; slow view minimum period 677.3 ps; adopted (build t19 at THREADS=8 gives the same DEF); THREADS=4"
so_t18,ire_slice,sign-off (slack and electrical),t18,180.7 x 234.1,2.3,0.0,4.5,,,,,"setup +2.3 ps and hold +4.5 ps in both modes at both corners; electrical passes; slack fails only on the two pending rows that nothing fails under any more"
t19,both,"build (make all, THREADS=8)","commit 91532ed on build t8's synthesis: the slice through run t18's eco; the top placed, routed and through its eco again on the new slice views",476.3 x 476.3,-6.9,-40.2,9.2,,,0,,"slice eco DEF equal to trial t18's; slow view minimum period 677.3 ps; the top's route stage -63.0 ps and its eco -6.9 ps (req_ready[3] from u_slice_sw's rqin_ready); THREADS=8"
so_t19_top,ire_engine,sign-off (slack and electrical),t19's top,476.3 x 476.3,-12.6,-94.6,4.1,,,,,"min_period passes at the slices' clk pins; setup -12.6 ps from u_refcount.sweep_busy into u_axi_slave.r_data[15] (clk into axi_clk), 11 of 31,350 endpoints, through three hold buffers that the eco's hold round had padded in where the fast corner's hold slack was 72.6 ps; the flow read 0.0 ps; electrical passes"
t20,ire_engine,eco (trial),"t19's routed top, the removal of hold buffers on paths under 15 ps of setup run again after the hold round",476.3 x 476.3,-6.9,-44.6,9.2,,,0,,"33 of 61 hold buffers removed before the repair and 43 of 57 after it; THREADS=4"
so_t20,ire_engine,sign-off (slack and electrical),t20,476.3 x 476.3,-2.2,-2.6,1.8,,,,,"the AXI read paths meet; setup -2.2 ps from the walker's node bank 0 (rd_out[135]) into u_dealer.queue[1][171], 2 of 31,350 endpoints; electrical passes"
t21,ire_engine,eco (trial),"t20 and the registers at either end of each setup path under 15 ps given their SLVT twin on the routed wires, and the capturing registers again on the extracted ones",476.3 x 476.3,-6.3,-26.0,9.4,,,0,,"184 and 4 registers to SLVT; the walker's banks into the dealer's queue read -0.8 ps in the flow; THREADS=4"
so_t21,ire_engine,sign-off (slack and electrical),t21,476.3 x 476.3,-2.1,-10.3,1.3,,,,,"setup -2.1 ps from the walker's node bank 3 (rd_out[178]) into u_dealer.queue[1][25] and walk_end, 6 of 31,350 endpoints, whose capturing registers were SLVT already; electrical passes"
t22,ire_engine,eco (trial),t21 with the eco's setup repair aiming at 5 ps,476.3 x 476.3,-6.4,-41.4,9.4,,,0,,"the repair stopped after three steps where further steps cost more area than they gained, as at 0 ps, with more endpoints under its aim; not adopted; no sign-off; THREADS=4"
t23,ire_engine,eco,"t21 and the weak buffers (BUFx2 to BUFx4f) over 40 ps of output slew on setup paths under 5 ps made BUFx6f of their threshold, after the setup repair",476.3 x 476.3,-6.2,-19.2,9.4,,,0,,"26 buffers upsized, 635 cells new, resized or moved, 1,605 nets routed again, 0 router violations; every register-to-register path meets in the flow; the worst are the slices' port arcs into req_ready and rec_data; adopted (build t19 at THREADS=8 gives the same DEF); THREADS=4"
so_t23,ire_engine,sign-off (slack and electrical),t23,476.3 x 476.3,7.0,0.0,1.4,,,,,"setup +7.0 ps and hold +1.4 ps in both modes at both corners, and min_period met at the slices' clk pins; electrical passes; slack fails only on the min_period pending row that nothing fails under any more"
