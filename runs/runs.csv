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
engine_place_01,ire_engine,place,52e2184,470.1 x 470.1,-152.6,-7830.1,25.5,13,,not routed,197775,"floorplan with one head and two node banks north of the centre count banks and one head and two node banks south; placer seed 1"
engine_place_02,ire_engine,place,52e2184,470.1 x 470.1,-43.3,-2325.6,25.4,73,,not routed,197784,"engine_place_01 floorplan, placer seed 2"
engine_place_03,ire_engine,place,52e2184,470.1 x 470.1,-120.5,-12344.6,24.9,706,,not routed,197957,"heads and node banks as one block at the centre, count banks split between the north and south ends; seed 1 (dropped)"
engine_place_04,ire_engine,place,52e2184,470.1 x 470.1,-51.6,-1022.4,24.3,22,,not routed,197747,"heads and node banks as one block at the south end, count banks at the north end; seed 1"
engine_place_05,ire_engine,place,52e2184,470.1 x 470.1,-28.2,-367.8,24.0,113,,not routed,197681,"adopted: engine_place_04 floorplan, placer seed 2"
engine_place_06,ire_engine,place,3c76dc6 and the constraints of the next commit,470.1 x 470.1,-169.0,-8682.7,,,,not routed,,"engine_place_05 flow with the spine RAMs derated 10% for their typical-only view and the scan ports given a functional budget of 0 ps, as early sign-off asks; worst paths rel_ready to the release station, the register file counters and the dealer"
engine_place_07,ire_engine,place,3c76dc6 with the final constraints,470.1 x 470.1,-69.5,-6906.5,,,,not routed,,"engine_place_06 with a 50 ps functional budget on the scan ports; early sign-off PARTIAL; worst paths the register file counters, the dealer ring read and req_ready"
place_16,ire_slice,place,6bf3869,180.7 x 234.4,-11.0,-32.5,28.0,0,,not routed,28987,"place_15 flow on the RTL with per-lane mem_ready, the source cache and the reorder buffer's retire slack; 78855 cells; worst w_drop_valid and the cache hit into the reorder head choice"
place_17,ire_slice,place,5b12470,180.4 x 234.1,-0.4,-0.4,21.2,0,20.4,not routed,28816,"adopted: place_16 with the cache hit off the reorder head choice; 78099 cells; one failing endpoint (u_prune.stat_pending); placed netlist equivalent to the RTL"
