Beaver-IRE bus plan
===================

The engine's long buses run between the four slices and the spine, and between the spine and the die's west and east
edges. Each bus leaves a register and ends in one, and the stations below are the only registers on its way. Their
cycle numbers are those of the latency tables in the Beaver-IRE design plan, section Pipeline and latency. The engine
testbench's latency run measures ``FIGURE latency_cycles 18`` against the specification's limit of 18, so the request,
descriptor, member and west record buses, which lie on that path, cannot take another station.

The current layouts are those of build t19: the slice through the eco stage of run t18 and the top through the eco
stage of run t23 (table of runs). The section Build t19 gives their repeaters, counted in the top's routed database
by ``python3 scripts/bus_repeaters.py --def build/ire_engine/eco.def``, and each bus's worst setup slack in flat_5
(``make flat-timing buses THREADS=8``, Beaver-IRE flat timing). The sections after it give the earlier figures, in
the routed top of build k4 (on the slice of build k3) and its flat run flat_2, and say so. The stations and cycle
counts below are those of the RTL, which the queues of the slice's ports did not change: a word still takes one cycle
through each.

Build t19
---------

The repeaters below are counted by chain as the section Repeaters and layers describes, and their origin is read from
the cell's name prefix: ``input`` and ``output`` from port buffering, ``load_slew`` and ``max_length`` from design
repair, ``rebuffer`` from setup repair, ``hold`` from hold repair, and numbered cells from synthesis. The slack is the
worst of the five paths that each bus's report lists in flat_5, in ``func``, setup at the slow and at the fast corner;
"not reported" marks a bus that the flat run has no report for, and "no path" one whose report found no timed path.

.. list-table:: Repeaters at the top and setup slack of the long buses, build t19 and flat_5
   :header-rows: 1
   :widths: 16 7 30 8 7 16 8 8

   * - bus
     - repeaters
     - by origin
     - stages, median and most
     - wire a chain (um)
     - layers (10% or more)
     - setup SS (ps)
     - setup FF (ps)
   * - ``requests_in``
     - 388
     - port buffering 388
     - 1, 1
     - 5
     - M2 49%, M4 44%
     - 43.8
     - 134.4
   * - ``requests_ready``
     - 4
     - port buffering 4
     - 0.5, 1
     - 3
     - M4 43%, M6 33%, M2 19%
     - -19.4
     - 108.6
   * - ``requests_spine``
     - 574
     - setup repair 410, design repair 164
     - 1, 7
     - 94
     - M5 31%, M3 24%, M7 15%, M4 14%, M2 10%
     - 16.1
     - 289.5
   * - ``packets_members``
     - 1087
     - setup repair 633, synthesis 237, design repair 188, hold repair 29
     - 4, 8
     - 152
     - M6 32%, M5 23%, M3 17%, M4 13%, M7 10%
     - 84.4
     - 311.5
   * - ``members_ready``
     - 116
     - setup repair 106, design repair 10
     - 1, 6
     - 73
     - M6 51%, M4 16%, M5 16%, M3 12%
     - 76.5
     - 349.6
   * - ``west_records``
     - 4190
     - design repair 3956, setup repair 234
     - 2, 3
     - 109
     - M6 68%, M4 22%
     - 25.1
     - 291.4
   * - ``west_records_ready``
     - 6
     - design repair 6
     - 1.5, 2
     - 107
     - M6 68%, M4 23%
     - 70.5
     - 318.9
   * - ``records_out``
     - 4104
     - port buffering 4104
     - 1, 1
     - 7
     - M4 40%, M6 36%, M2 22%
     - -18.6
     - 138.7
   * - ``records_ready``
     - 8
     - port buffering 8
     - 1, 1
     - 9
     - M4 43%, M2 23%, M6 16%, M3 14%
     - 62.4
     - 172.4
   * - ``done_in``
     - 166
     - port buffering 112, setup repair 36, hold repair 18
     - 1, 5
     - 52
     - M6 37%, M4 36%, M2 21%
     - 27.5
     - 175.5
   * - ``done_ready``
     - 9
     - port buffering 8, setup repair 1
     - 2, 2
     - 27
     - M2 71%, M3 17%, M4 11%
     - 86.3
     - 211.9
   * - ``done_to_near``
     - 285
     - setup repair 169, synthesis 113, hold repair 3
     - 2, 5
     - 92
     - M2 22%, M3 19%, M5 19%, M4 18%, M7 13%, M6 10%
     - not reported
     - not reported
   * - ``done_near_to_counts``
     - 608
     - setup repair 492, synthesis 109, hold repair 7
     - 4, 9
     - 156
     - M4 23%, M6 23%, M3 19%, M5 18%
     - not reported
     - not reported
   * - ``drop_reports``
     - 438
     - setup repair 418, design repair 13, synthesis 4, hold repair 3
     - 4, 8
     - 187
     - M5 49%, M7 25%, M3 15%
     - 46.7
     - 295.7
   * - ``releases_to_mouth``
     - 23
     - setup repair 15, hold repair 4, synthesis 4
     - 1, 2
     - 15
     - M5 53%, M3 35%
     - not reported
     - not reported
   * - ``releases_out``
     - 149
     - design repair 84, port buffering 28, synthesis 26, setup repair 11
     - 4.5, 9
     - 201
     - M6 26%, M4 25%, M2 23%, M7 13%
     - -23.1
     - 147.5
   * - ``releases_ready``
     - 5
     - setup repair 3, port buffering 2
     - 2.5, 3
     - 129
     - M6 65%, M4 27%
     - 35.7
     - 184.5
   * - ``axi_to_main``
     - 229
     - hold repair 159, synthesis 55, setup repair 15
     - 3, 10
     - 33
     - M5 63%, M3 20%, M2 10%
     - not reported
     - not reported
   * - ``main_to_axi``
     - 39
     - synthesis 33, setup repair 3, hold repair 3
     - 1, 2
     - 9
     - M3 66%, M2 19%
     - not reported
     - not reported
   * - ``table_out``
     - 1901
     - synthesis 1144, setup repair 416, design repair 222, hold repair 119
     - 1, 10
     - 37
     - M3 32%, M5 29%, M7 12%, M6 10%
     - 108.4
     - 348.1
   * - ``table_slices``
     - 1406
     - synthesis 576, setup repair 508, design repair 261, hold repair 61
     - 1, 8
     - 58
     - M5 33%, M3 29%, M7 14%, M6 12%
     - 69.3
     - 341.2
   * - ``table_back``
     - 395
     - synthesis 260, setup repair 100, hold repair 20, design repair 15
     - 1, 9
     - 25
     - M3 34%, M2 18%, M5 17%, M6 13%, M4 10%
     - 108.9
     - 344.7
   * - ``walker_head_data``
     - 90
     - setup repair 90
     - 1, 3
     - 92
     - M5 45%, M7 30%, M3 17%
     - not reported
     - not reported
   * - ``walker_node_data``
     - 636
     - setup repair 631, design repair 5
     - 1, 3
     - 63
     - M5 34%, M3 23%, M7 23%, M4 10%
     - not reported
     - not reported
   * - ``walker_node_address``
     - 73
     - setup repair 59, synthesis 8, hold repair 6
     - 4, 5
     - 359
     - M7 57%, M6 21%, M5 13%
     - 6.4
     - 139.1
   * - ``counts_to_releases``
     - --
     - --
     - --
     - --
     - --
     - no path
     - no path
   * - ``done_to_counts``
     - --
     - --
     - --
     - --
     - --
     - no path
     - no path
   * - ``walker_head_to_node``
     - --
     - --
     - --
     - --
     - --
     - 6.4
     - 139.1
   * - ``walker_node_out``
     - --
     - --
     - --
     - --
     - --
     - 5.0
     - 174.6

Three buses miss setup at the slow corner, all at the top's output ports: ``releases_out`` (-23.1 ps), ``requests_ready``
(-19.4 ps) and ``records_out`` (-18.6 ps), which the open items of sign-off list as flat timing's setup row. The
walker's SRAM chains keep 5.0 ps (node out) and 6.4 ps (head to node address). Hold is not reported by bus; flat_5's
hold misses are request data into the west slices' request queues (``requests_in``, -1.5 ps at FF).

Stations and cycles
-------------------

.. list-table:: Stations of the long buses, as the RTL has them
   :header-rows: 1
   :widths: 18 52 12 18

   * - bus
     - registers on the way (``ire_engine`` and its units)
     - cycles on the bus
     - latency cycles
   * - requests
     - ``u_request_feedthrough`` at the west edge of slice 0 or 1 (a skid station whose ready is a register), then
       ``g_port[p].u_queue`` (``ire_req_queue``, three entries, ready from a register)
     - 2
     - 1 and 2
   * - packet descriptor
     - ``u_dealer`` output registers (``pkt_valid``, ``pkt_tag``, ``pkt_desc``), then the slice's
       ``u_input`` registers (``west_desc`` and ``east_desc`` at both edges, ``src_tag``)
     - 1
     - 5 to 6
   * - members
     - ``u_dealer`` output registers (``mem_valid``, ``mem_ep``, ``mem_tag``), then the slice's member input
       registers in ``u_input``
     - 1
     - 8 to 9
   * - slice ready and tag busy
     - ``mem_ready`` and ``mem_tag_busy`` in ``u_input``, one register per pin copy, then ``u_dealer`` ``ready_q``
       and ``busy_q``
     - 1
     - part of the 5-cycle ready round trip
   * - west records
     - ``g_lane[j].u_record_station`` of slice 0 or 1, then ``u_record_feedthrough`` at the west edge of slice 2
       or 3, which drives the east port
     - 1, then the port
     - 17 to 18
   * - east slices' own records
     - ``g_lane[j].u_record_station`` of slice 2 or 3, which drives the east port
     - the port
     - 17
   * - done returns
     - ``u_done_station`` in the centre channel, then ``u_done_near`` beside the count banks, then
       ``u_refcount``
     - 2
     - off the request's path
   * - releases
     - ``u_refcount`` release lane registers, then ``g_release_near[k].u_skid`` beside the count banks, then
       ``u_release_station``, which drives the east port
     - 2, then the port
     - off the request's path
   * - drop reports
     - the slice's drop report register of its live pin copy, then ``u_drop_station`` (a skid station per slice),
       then ``u_refcount``
     - 1
     - off the request's path
   * - table bus
     - ``u_table_seq``, then ``g_table_bus[s].u_out_near`` and ``u_out_far``, then the slice's table registers in
       ``u_input``. Read data: the slice's ``u_ep_lookup.tbl_rdata``, then ``u_back_far`` and ``u_back_near``, then
       ``u_table_seq``
     - 3 each way
     - off the request's path
   * - register access from AXI
     - ``u_axi_slave`` request registers (``reg_req``, ``reg_write``, ``reg_word``, ``reg_wdata``) on ``axi_clk``,
       then ``u_regfile`` on ``clk``, whose ``reg_ack``, ``reg_err`` and ``reg_rdata`` registers answer. The
       table sequencer takes the table registers' access from ``u_regfile``
     - 1 each way, levels held by the four-phase handshake
     - off the request's path

A done that brings a count to 0 is offered as a release in the ninth cycle after its transfer (Beaver-IRE interface
specification, section Reference counts). Four of the nine cycles are the stations above: the two of the done returns
in cycles 1 and 2 and the two of the releases in cycles 8 and 9. ``u_refcount`` takes cycles 3 to 7.

Cycles against the latency bound
--------------------------------

The first record of a request without contention takes 18 cycles from slice 0 or 1 when its member is not in the
slice's cache. The buses take four of them.

.. table:: The latency of the worst first record, by segment

   =================================================================  ========  =====
   segment                                                            cycles    count
   =================================================================  ========  =====
   request bus, to the slice's request station and the request queue  1 and 2   2
   spine: admission, heads, walker and dealer                         3 to 8    6
   member bus, to the slice's member input register                   9         1
   slice: member station, lookup, pruning, header, record station     10 to 17  8
   west record bus, to the feedthrough station of slice 2 or 3        18        1
   total                                                                        18
   =================================================================  ========  =====

A record of slice 2 or 3 leaves from its record station in cycle 17, and a member in the slice's cache saves three
cycles, which gives the 14, 15 and 17 cycles of the design plan's other rows. The descriptor bus (cycles 5 to 6) runs
beside the member path, and the source entry is present by cycle 9, before the member reaches its station.

Repeaters and layers
--------------------

No repeater is placed by hand. Every buffer on a bus was inserted by the layout flow, and its instance name gives the
step that inserted it.

.. table:: Instance name prefixes of the buses' buffers and inverters

   ================================  ===========================================  =====================================
   prefix                            step                                         stage
   ================================  ===========================================  =====================================
   ``input``, ``output``             port buffering (``buffer_ports``)            placement
   ``max_length``, ``load_slew``     design repair (``repair_design``), for wire  placement
                                     length and for slew
   ``rebuffer``                      setup repair (``repair_timing -setup``)      placement, clock tree, routing, eco
   ``hold``                          hold repair (``repair_timing -hold``)        clock tree, routing, eco
   ``_NNNNNN_`` (a number)           synthesis                                    synthesis
   ================================  ===========================================  =====================================

The numbered cells on these buses are inverters from synthesis. Nearly all follow a flop's QN output, since the scan
flop has only that output, and on the node SRAMs' address they follow the address logic. The script follows each net
at a bus's ends through buffers and inverters to the first other cell, and calls the nets so joined a chain. Stages
are the most buffers and inverters between a chain's driver and one of its loads. Wire through a logic cell, such as a
reset gate or a skid station's input mux, is not counted, and neither are the slices' own repeaters.

.. list-table:: Repeaters and routed metal at the top, build k4
   :header-rows: 1
   :widths: 20 8 34 10 10 18

   * - bus
     - chains
     - repeaters
     - stages, median and most
     - wire a chain (um)
     - layers (10% or more)
   * - ``requests_in``
     - 392
     - 388 ``input``
     - 1, 1
     - 5
     - M4 76%, M2 15%
   * - ``requests_ready``
     - 8
     - 4 ``output``
     - 0.5, 1
     - 3
     - M4 44%, M6 35%, M2 14%
   * - ``requests_spine``
     - 392
     - 532 ``rebuffer``, 53 ``load_slew``, 45 ``max_length``
     - 1, 5
     - 102
     - M5 30%, M3 26%, M4 13%, M7 12%, M6 10%
   * - ``packets_members``
     - 237
     - 526 ``rebuffer``, 127 ``max_length``, 55 ``load_slew``, 42 ``hold``, 237 synthesis inverters
     - 3, 7
     - 143
     - M6 32%, M5 22%, M3 18%, M4 14%, M7 11%
   * - ``members_ready``
     - 72
     - 77 ``rebuffer``, 8 ``max_length``
     - 1, 6
     - 71
     - M6 44%, M4 21%, M5 17%, M3 13%
   * - ``west_records``
     - 2,052
     - 3,910 ``load_slew``, 202 ``rebuffer``
     - 2, 3
     - 109
     - M6 68%, M4 23%
   * - ``west_records_ready``
     - 4
     - 4 ``max_length``
     - 1, 1
     - 107
     - M6 90%
   * - ``records_out``
     - 4,112
     - 4,104 ``output``
     - 1, 1
     - 7
     - M4 40%, M6 37%, M2 22%
   * - ``records_ready``
     - 8
     - 8 ``input``
     - 1, 1
     - 10
     - M4 45%, M2 23%, M3 15%, M6 13%
   * - ``done_in``
     - 112
     - 112 ``input``, 52 ``rebuffer``, 14 ``hold``
     - 2, 4
     - 58
     - M6 45%, M4 37%, M2 12%
   * - ``done_ready``
     - 1
     - 8 ``output``, 1 ``rebuffer``
     - 2, 2
     - 31
     - M4 48%, M2 32%, M3 20%
   * - ``done_to_near``
     - 114
     - 78 ``rebuffer``, 12 ``hold``, 113 synthesis inverters
     - 1, 4
     - 64
     - M5 24%, M3 19%, M7 18%, M2 18%, M4 12%
   * - ``done_near_to_counts``
     - 114
     - 530 ``rebuffer``, 373 ``hold``, 1 ``max_length``, 111 synthesis inverters
     - 7, 14
     - 174
     - M4 23%, M5 22%, M3 20%, M6 16%, M2 11%
   * - ``drop_reports``
     - 116
     - 322 ``rebuffer``, 227 ``hold``, 13 ``max_length``, 1 ``load_slew``, 3 synthesis inverters
     - 4, 13
     - 168
     - M5 36%, M7 30%, M3 19%
   * - ``releases_to_mouth``
     - 30
     - 28 ``rebuffer``, 1 ``hold``, 2 synthesis inverters
     - 1, 1
     - 40
     - M5 64%, M3 19%, M7 13%
   * - ``releases_out``
     - 28
     - 66 ``load_slew``, 28 ``output``, 26 synthesis inverters
     - 4.5, 5
     - 122
     - M2 46%, M4 30%, M6 13%
   * - ``releases_ready``
     - 2
     - 3 ``rebuffer``, 2 ``input``
     - 2.5, 3
     - 120
     - M6 64%, M4 20%, M2 11%
   * - ``table_out``
     - 1,144
     - 288 ``rebuffer``, 147 ``hold``, 102 ``max_length``, 6 ``load_slew``, 1,144 synthesis inverters
     - 1, 9
     - 32
     - M3 38%, M5 27%, M4 10%, M6 10%
   * - ``table_slices``
     - 704
     - 287 ``rebuffer``, 126 ``max_length``, 82 ``hold``, 6 ``load_slew``, 576 synthesis inverters
     - 1, 8
     - 43
     - M3 33%, M5 33%, M6 10%, M7 10%
   * - ``table_back``
     - 264
     - 96 ``rebuffer``, 19 ``hold``, 12 ``load_slew``, 260 synthesis inverters
     - 1, 8
     - 30
     - M6 33%, M3 24%, M2 13%, M4 13%, M5 13%
   * - ``axi_to_main``
     - 48
     - 31 ``hold``, 8 ``rebuffer``, 1 ``max_length``, 52 synthesis inverters
     - 1, 8
     - 26
     - M5 54%, M3 22%
   * - ``main_to_axi``
     - 34
     - 33 synthesis inverters
     - 1, 1
     - 9
     - M3 62%, M2 19%, M5 10%

The table bus's three rows share their chains at the stations' ends. The walker's SRAM chains are given in the section
Walker SRAM-to-SRAM paths.

The west records cross the spine as planned: 2,052 chains of about 109 um, 68% of their wire on M6, with two repeater
stages in most bits and 3,910 of their 4,112 repeaters from design repair for slew. That is one stage more than the
budgets' estimate of one repeater for the 106 um crossing (Beaver-IRE slice port budgets, section Estimates). The port
buses are a port buffer in the strip and a few micrometres of M4, M6 and M2. The buses that run along the spine
(``requests_spine``, ``drop_reports``, the done returns into the count banks) climb to the vertical layers M5 and M7.
Every wire stays within M1 to M7.

Hold repair left most of its buffers on the paths into the count banks. ``done_near_to_counts`` carries 373 ``hold``
buffers, with up to 14 stages on one chain, and ``drop_reports`` carries 227. The placer put the registers of
``u_done_station`` at x = 279 to 338 um in the channel, where it meets the spine, 140 to 200 um west of the done pins
at the die's east edge, and those of ``u_done_near`` about 80 um north of them.

Measured slack
--------------

The slack below is from flat_2, with both levels' extracted parasitics and the slice's own in each of its four
positions. Setup is the worst of the bus's report at the slow corner (``func_slow/buses``), which lists the five worst
endpoints of each bus. The bus reports hold only maximum-delay paths, so their ``func_fast`` copies give setup at the
fast corner. Hold at the fast corner comes from ``func_fast/hold_paths.rpt``, which lists the 30 worst endpoints of
``clk``. All 30 are request data into the west slices (1.1 to 3.1 ps), so every other bus holds at least 3.1 ps there,
and no run gave a closer figure. The 30 worst endpoints of ``axi_clk`` (11.4 to 14.6 ps) are the AXI slave's port
inputs and its own paths, which bounds the crossing into ``axi_clk`` in the same way.

.. list-table:: Slack of the long buses in flat_2 (ps)
   :header-rows: 1
   :widths: 20 12 10 10 48

   * - bus
     - setup, SS
     - setup, FF
     - hold, FF
     - worst path at SS
   * - ``requests_in``
     - -46.4
     - 89.7
     - 1.1
     - ``req_valid[1]`` into ``u_slice_nw/u_request_feedthrough.out_valid[1]``
   * - ``requests_ready``
     - -26.9
     - 96.7
     - 3.1 or more
     - ``u_slice_sw/east`` (the strap's register) to ``req_ready[3]``
   * - ``requests_spine``
     - 16.0
     - 253.0
     - 3.1 or more
     - ``u_slice_sw`` request station to ``g_port[3].u_queue``
   * - ``packets_members``
     - 84.2
     - 367.4
     - 3.1 or more
     - ``u_dealer.pkt_tag[1]`` to ``u_slice_se/u_input.src_tag[1]``
   * - ``members_ready``
     - 157.3
     - 364.2
     - 3.1 or more
     - ``u_slice_sw/u_input.mem_tag_busy[29]`` to ``u_dealer.busy_q[13]``
   * - ``west_records``
     - 33.1
     - 311.0
     - 3.1 or more
     - ``u_slice_nw`` record station, lane 1, to ``u_slice_ne/u_record_feedthrough``
   * - ``west_records_ready``
     - 25.9
     - 289.5
     - 3.1 or more
     - ``u_slice_se/east`` through ``ftin_ready[0]`` to the ``u_slice_sw`` record station
   * - ``records_out``
     - -5.2
     - 129.5
     - 3.1 or more
     - ``u_slice_ne/u_record_feedthrough.out_data[262]`` to ``rec_data[262]``
   * - ``records_ready``
     - -26.9
     - 117.6
     - 3.1 or more
     - ``rec_ready[5]`` into ``u_slice_se/u_record_feedthrough``
   * - ``done_in``
     - 12.3
     - 143.5
     - 3.1 or more
     - ``done_ctx[56]`` into ``u_done_station``
   * - ``done_ready``
     - 64.4
     - 214.4
     - 3.1 or more
     - ``u_done_station`` ready to ``done_ready[3]``
   * - ``drop_reports``
     - 17.7
     - 288.4
     - 3.1 or more
     - ``u_slice_nw/u_reset_east`` gate through ``e_drop_valid`` to ``u_drop_station``
   * - ``releases_out``
     - 32.8
     - 190.7
     - 3.1 or more
     - ``u_release_station`` lane 0 to ``rel_valid[0]``
   * - ``releases_ready``
     - 32.6
     - 151.6
     - 3.1 or more
     - ``rel_ready[1]`` into ``u_release_station``
   * - ``table_out``
     - 120.3
     - 353.9
     - 3.1 or more
     - ``g_table_bus[2].u_out_near`` to ``u_out_far``
   * - ``table_slices``
     - 172.2
     - 374.6
     - 3.1 or more
     - ``u_slice_nw/u_ep_lookup.tbl_rdata[53]`` to ``g_table_bus[0].u_back_far``
   * - ``table_back``
     - 132.5
     - 370.6
     - 3.1 or more
     - ``g_table_bus[1].u_back_near`` to ``u_table_seq``
   * - ``clk`` to ``axi_clk``
     - 100.9
     - 317.8
     - 14.6 or more
     - ``u_main_reset`` to ``u_axi_slave.r_data[26]`` (29.3 ps of hold at SS, ``u_regfile.reg_ack`` to
       ``u_axi_slave.b_valid``)

Three buses have no figure. The run's reports ``done_to_counts`` and ``counts_to_releases`` select paths from
``u_done_station`` to ``u_refcount`` and from ``u_refcount`` to ``u_release_station``, and find none, because the
second stations ``u_done_near`` and ``g_release_near`` stand between. The hops from the mouth's station to the station
beside the count banks, from there into the counts, and back out to the mouth, were therefore not reported on their
own in flat_2. ``axi_to_main`` has no report either, and the 100 worst ``clk`` endpoints at SS (down to -18.2 ps) do
not include it.

Apart from the walker's, the misses are all on the ports, and they come from the window between the port budgets'
setup at the slow corner and hold at the fast corner, not from the buses' wires. The requests' 373 ps and the east
inputs' 271 ps count from the mean clock arrival, and the 5% derates act on both clock paths. On the worst path the
reference arrives at 553.8 ps, taken late, and the slice's station flop at 481.2 ps, taken early (run record Engine
top routing, section The request ports' window). The worst ready paths, ``requests_ready`` and ``west_records_ready``,
start at the slice's strap register ``east``, which holds ``pos_east`` and never changes while the clocks run. They
are timed as ordinary paths. The buses that cross the spine between registers on both ends (``requests_spine``,
``packets_members``, ``west_records``, the table bus) meet setup with 16 to 172 ps.

Walker SRAM-to-SRAM paths
-------------------------

The walker's two reads in cycles 4 and 5 run from one SRAM's output to another SRAM's address or to the dealer without
a register between them (Beaver-IRE design review, DR-9). In flat_2 the head data to a node bank's address
(``walker_head_to_node``, the same path as the worst of ``walker_node_address``) measures -14.0 ps at SS and the node
data into the dealer's node queue (``walker_node_out``) +1.5 ps, and 123.8 ps and 179.9 ps of setup at FF. The head
data into the dealer's spare tag register, ``u_heads.u_bank_1.u_sram`` to ``u_dealer.tag_spare[0]``, is the spine's
worst path at -20.9 ps. These figures rest on the kit's typical-only SRAM views (239.8 ps from clock to data at SS
with the 10% derate) and are estimates.

.. list-table:: Repeaters and routed metal of the walker's SRAM chains, build k4
   :header-rows: 1
   :widths: 22 8 30 12 10 18

   * - chains
     - count
     - repeaters
     - stages, median and most
     - wire a chain (um)
     - layers (10% or more)
   * - head SRAMs' read data
     - 78
     - 98 ``rebuffer``
     - 2, 2
     - 96
     - M5 44%, M7 34%, M3 15%
   * - node SRAMs' read data
     - 1,024
     - 631 ``rebuffer``, 4 ``max_length``
     - 0, 3
     - 64
     - M5 32%, M3 24%, M7 22%
   * - node SRAMs' address inputs
     - 8
     - 55 ``rebuffer``, 1 ``hold``, 8 synthesis inverters
     - 4, 5
     - 344
     - M7 64%, M6 21%, M5 10%

The four node banks share one address bus of 8 bits. Each of its chains has 344 um of wire, 64% of it on M7 along the
column of node banks.
