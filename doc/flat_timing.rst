Beaver-IRE flat timing
======================

The engine is timed flat, with the routed top and all four instances of the routed slice in one session, so that every
path across a slice's edge is timed on extracted wires at both ends rather than against the port budgets. The current
run is flat_w17, the flat timing of the slice of run u14 and the top of run w17, built with ``make all THREADS=8`` at
commit 11af09d and timed with ``make flat-timing THREADS=8``. Neither layout has had its whole sign-off. The sections
from Results on give the earlier runs flat_5 of build t19 and flat_2, and say so.

.. table:: flat_w17 (``build/flat/summary.txt``), with flat_w16 (slice u13, top w16) and flat_w15 (slice u12, top w15)

   ==========  ==========================  ==========================  ==================  ==================
   mode and    setup                       hold                        flat_w16: setup,    flat_w15: setup,
   corner                                                              hold                hold
   ==========  ==========================  ==========================  ==================  ==================
   func SS     -38.4 ps, total -4,169.8    +25.5 ps                    -20.4, +11.6 ps     -4.3, +23.9 ps
   func FF     +94.9 ps                    +5.2 ps                     +105.6, +2.6 ps     +111.7, +9.1 ps
   shift SS    +230.8 ps                   +25.5 ps                    +202.3, +11.6 ps    +183.1, +23.9 ps
   shift FF    +406.4 ps                   +5.2 ps                     +380.5, +1.8 ps     +376.1, +0.2 ps
   ==========  ==========================  ==========================  ==================  ==================

Hold meets in every mode and corner. Setup in ``func`` at SS misses by up to 38.4 ps, and 100 of the 230 paths listed
fail. The worst runs from ``u_slice_sw``'s ``pos_east`` register through the slice's ``rqin_ready`` to the die's
``req_ready[3]``, and 50 of the 66 listed paths across a slice's edge fail, most of them from the east slices' record
feedthrough queues to ``rec_data``, the class that was the worst of flat_w16 (-20.4 ps) and flat_w15 (-4.3 ps). The
others lie inside the slices, into their copy queues, where the slice's own sign-off also reads u14 short (so_u14).
The top's sign-off on w17 reads its ports 8.4 ps short (so_w17). The row ``flat_func_slow_setup`` in
``signoff/pending`` holds the miss; no change was tried against it on w17's layout.

flat_u10 missed setup by 17.8 ps on the top's own path from count bank 5's read data into its ``last_value``
register, and hold at FF by 5.3 ps from ``rec_ready[0]`` into ``u_regfile.event_far[0]`` (and by 2.1 ps across a
slice's edge, from ``req_data[277]`` into ``u_slice_sw``'s request queue). flat_u10 counted the die ports' reference
12.5 ps before the top's own at the fast corner, since the slices' registers, which count toward the mean clock
arrival in a flat run, come earlier than the top's there. The top's eco stage now repairs the die inputs' hold
against a reference 14 ps earlier, swaps a faster clock gate onto a RAM whose read data misses setup, and clocks a
register that setup repair cannot reach through a delay buffer (run record Engine top routing, section Runs w6 to
w14).

What was run
------------

``make flat-timing`` ran these steps:

1. The netlist and the parasitics of each level were written from its eco database. The routed wires were extracted
   with the kit's rules. The kit has one set of extraction rules, so the same parasitics serve both corners.
2. Four timing sessions ran, one for each mode (``func``, ``shift``) and corner (SS with the slow libraries, FF with
   the fast ones). Each links the top's netlist with the slice's, reads the top's parasitics and the slice's once for
   each instance path (``u_slice_nw``, ``u_slice_sw``, ``u_slice_ne``, ``u_slice_se``), and reads the engine's
   constraints of the mode with propagated clocks. The port delays count from the mean clock arrival over every
   register of the engine. The slices' RAMs take the same 10% derate as the spine's, since both have only a typical
   view.
3. Each session reports its worst and total slack, the 100 worst setup and 30 worst hold endpoints of each path
   group, the 50 worst setup and 20 worst hold endpoints across a slice's edge, and the five worst setup endpoints of
   each long bus with their nets (Beaver-IRE bus plan, section Measured slack). The summary collects them.

The reports list only the worst endpoints, so where a class has no listed path its slack is known only to lie above
the last one listed, and the count of failing endpoints is not known.

Results
-------

.. table:: Worst and total slack of flat_5 (ps), from the run's summary, with flat_4's and flat_3's for comparison

   =========  ======  =========  =========  ========  ========  ====================  ====================
   mode       corner  setup WNS  setup TNS  hold WNS  hold TNS  flat_4: setup, hold   flat_3: setup, hold
   =========  ======  =========  =========  ========  ========  ====================  ====================
   ``func``   SS      -23.1      -1,986.5   -0.5      -0.8      -25.5, 17.0           -26.4, 16.1
   ``func``   FF      101.7      0.0        -1.5      -9.3      101.7, 4.5            101.7, 3.7
   ``shift``  SS      316.5      0.0        -0.5      -0.8      180.3, 17.0           180.3, 16.1
   ``shift``  FF      449.1      0.0        -1.5      -9.3      376.2, 4.5            376.2, 3.7
   =========  ======  =========  =========  ========  ========  ====================  ====================

The summary lists each miss as open, under its key in the sign-off open items:

.. code-block:: text

   flat_summary: OPEN flat setup func_slow -23.1 ps against 0, listed as flat_func_slow_setup
   flat_summary: OPEN flat hold func_slow -0.5 ps against 0, listed as flat_func_slow_hold
   flat_summary: OPEN flat hold func_fast -1.5 ps against 0, listed as flat_func_fast_hold
   flat_summary: OPEN flat hold shift_slow -0.5 ps against 0, listed as flat_shift_slow_hold
   flat_summary: OPEN flat hold shift_fast -1.5 ps against 0, listed as flat_shift_fast_hold

The earlier run flat_1, on the top of commit 2bfc213, had measured -129.5 ps of setup and -24.2 ps of hold in
``func`` at the slow corner.

Worst paths
-----------

.. table:: Worst listed path of each class in flat_5 (ps)

   ======================  =============  ============  ========================================================
   class                   setup, SS      hold, FF      worst setup path at SS
   ======================  =============  ============  ========================================================
   top port, top logic     -23.1          11.7 or more  the release station's skid (``u_release_station``) to
                                                        ``rel_valid[1]``
   across a slice port     -19.4          -1.5          ``u_slice_sw``'s request queue (``in_ready``) to
                                                        ``req_ready[3]``; the east slices' record queues to
                                                        ``rec_data`` from -18.6
   walker SRAM to SRAM     5.0            11.7 or more  node data out (head to node address: 6.4)
   ``clk`` to ``axi_clk``  41.3           11.7 or more  ``u_refcount.sweep_busy`` to ``u_axi_slave.r_data``
   inside a slice          none listed    none listed   none of the 100 worst setup or 30 worst hold endpoints
   ======================  =============  ============  ========================================================

A figure given as "or more" is the slack of the last endpoint that the report lists for the path group. Of the 100
setup endpoints listed for ``clk`` at SS, 92 are ``rec_data`` ports, each leaving an east slice's record queue entry
or head copy through the queue's output multiplexer, four are ``rel_ctx`` and ``rel_valid`` from the release station,
and the others ``req_ready``. The hold endpoints that fail at FF are request data into the west slices' request
queues (``req_data[107]`` to ``u_slice_nw``'s ``entry1[11]``, -1.5 ps) and ``rec_ready[5]`` (-0.7 ps). The walker's
figures are the bus reports' (Beaver-IRE bus plan), and every path through an SRAM rests on the kit's typical-only
views.

The request inputs' hold moved from +4.5 ps in flat_4 to -1.5 ps: the slice's eco stage now pads hold to 10 ps in
place of 15 ps (run t18, which closed the slice's setup and the minimum period at its clk pins), and flat timing
reads the hold at these registers about 14 ps below what the slice alone reads at its pins (12.3 ps for
``entry1[11]``, where the input arrives at 0 ps after the slice's mean clock). Two trials went after it:

- t26 padded hold at the top's eco stage to 10 ps in place of 6. The top's flow, which times the slices through
  their Liberty views, read these paths as met, and flat timing read -2.3 ps; setup at SS came to -21.6 ps.
- t27 held the slice's input paths 5 ps further in its eco's hold round, to about 14.4 ps at the slice's pins.
  Flat timing then met hold in both modes (6.3 ps at FF, flat_t27), but the slice's sign-off missed setup by 1.6 ps
  on a table-write input into ``u_input.tbl_wdata[110]`` (so_t27), and the top, placed again on the new slice
  views, ended its eco stage at -17.6 ps on the east slices' ``ftout_data`` arcs, with flat setup at -27.5 ps
  (total -7,082.0 ps). It was not adopted.

The release station's outputs are a path of the top alone. The top's sign-off reads them met; flat timing takes its
port delays from the mean clock arrival over every register of the engine, slices included, and the top's own
registers sit later than that mean, so the same budget leaves these outputs less time.

The record outputs' miss follows from the record queues (runs/ire_engine_route.rst, the request ports' window, second
round): their output multiplexer and head copies lengthen the slice's clock-to-output arc to about 600 ps at SS,
against the die port's 271 ps of output delay, the port buffer, and the derates' offset between the slice's
registers and the top's reference. The slice's record outputs keep the 300 ps budget, which the slice meets. Two
trials went after the miss, and neither was adopted:

- t6 budgeted the feedthrough's outputs at 360 ps, what the die port, its buffer and the offset leave them. The
  slice missed that budget by 44.5 ps after routing, on the same queue entries and head copies.
- t7 held the record feedthrough in a region east of the endpoint banks, so that the slice crossing comes before
  the queue. After the clock tree, the feedthrough's outputs met 360 ps with 1.8 ps (-26.4 ps at 300 ps in t4),
  but its data inputs fell from +67.0 to -4.0 ps, and global routing ended with 12 overflowing edges where the input
  wires and the displaced logic cross between the endpoint banks.

A west slice's record crosses two slice widths and the spine in two cycles: from its record station to the east
slice's feedthrough queue, and from that queue to the die port. The three layouts measured place the time
differently, but none makes it larger. With the skid stations of flat_2, the records left with -5.2 ps, and 38
``rec_ready`` endpoints were among the 50 that failed by 19.9 to 46.4 ps across slice edges. With the queues of
flat_3, ``rec_ready`` has +68.3 ps and the records -26.4 ps, and the west records reach the queue with +46.2 ps.
Moving the queue east in t7 moved about 70 ps from the input hop to the output hop. The miss stays open in the
pending list with this analysis.

Analysis of the earlier run flat_2
----------------------------------

The sections below analyse flat_2, on the slice of build k3 and the top of build k4, and were not redone for flat_3,
flat_4 or flat_5.

Across a slice port
~~~~~~~~~~~~~~~~~~~

The 50 worst setup endpoints across a slice's edge in ``func`` at SS all fail, from -46.4 to -19.9 ps: 38 are
``rec_ready`` into the east slices' record stations and feedthroughs, 8 are the request valids into the west slices'
request stations, and 4 are ``req_ready`` from the west slices. The ``req_ready`` paths, like the worst ``ftin_ready``
paths, start at the slice's register ``east``, which holds the strap ``pos_east`` and never changes while the clocks
run, and they are timed as ordinary paths. The worst:

.. code-block:: text

   Startpoint: req_valid[1] (input port clocked by clk)
   Endpoint: u_slice_nw/u_request_feedthrough.out_valid[1]$_DFFE_PP_
    553.8  553.8   clock network delay (propagated)
    373.0  926.8 ^ input external delay
     22.8  966.2 ^ _087701_/Y (AND2x2_ASAP7_75t_L)
     39.6 1034.3 ^ u_slice_nw/hold228407/Y (BUFx4_ASAP7_75t_L)
           1156.2   data arrival time
    481.2 1159.1   clock network delay (propagated)
          -46.4   slack (VIOLATED)

The reference of the port's input delay arrives at 553.8 ps, taken late, and the slice's flop at 481.2 ps, taken
early. This is the window between the port budgets' setup at SS and hold at FF that the run record Engine top routing
describes in section The request ports' window. Hold across every slice edge is met at FF, and its worst is the other
side of the same window:

.. code-block:: text

   Startpoint: req_data[272] (input port clocked by clk)
   Endpoint: u_slice_sw/u_request_feedthrough.g_lane[0].spare_data[80]$_DFFE_PP_
     11.5  362.7 v u_slice_sw/hold66474/Y (BUFx2_ASAP7_75t_L)
      9.8  372.5 v u_slice_sw/hold66475/Y (BUFx2_ASAP7_75t_L)
            1.1   slack (MET)

The records leave for the east port with -5.2 ps (``u_slice_ne/u_record_feedthrough.out_data[262]`` to
``rec_data[262]``). The west records cross the spine with 33.1 ps and their ready with 25.9 ps. The Beaver-IRE slice
port budgets, section Slack in the four placements, give the slack of every port group in each placement.

Spine
~~~~~

Two paths inside the top are among the 100 worst setup endpoints at SS. The head data into the dealer's spare tag
register measures -20.9 ps. The head bank's clock arrives at 600.7 ps, taken late, and the capturing flop's at 481.9
ps, taken early:

.. code-block:: text

   Startpoint: u_heads.u_bank_1.u_sram
   Endpoint: u_dealer.tag_spare[0]$_DFF_P_
    600.7  600.7   clock network delay (propagated)
    239.8  840.5 v u_heads.u_bank_1.u_sram/rd_out[30] (fakeram7_2048x39)
    481.9 1159.8   clock network delay (propagated)
          -20.9   slack (VIOLATED)

The count banks' ``u_refcount.queue_urgent[0][0]`` to ``u_refcount.done_ready`` measures -19.4 ps. No spine path is
among the 30 worst hold endpoints at FF.

Walker SRAM-to-SRAM paths
~~~~~~~~~~~~~~~~~~~~~~~~~

The head data to a node bank's address measures -14.0 ps at SS, and the node data into the dealer's node queue +1.5
ps. At FF they have 123.8 ps and 179.9 ps of setup.

.. code-block:: text

   Startpoint: u_heads.u_bank_1.u_sram
   Endpoint: u_walker.g_bank[3].u_bank.u_sram
    239.8  840.5 v u_heads.u_bank_1.u_sram/rd_out[23] (fakeram7_2048x39)
     50.7 1161.7 v rebuffer59574/Y (BUFx3_ASAP7_75t_SL)
    -50.0 1153.2   library setup time
          -14.0   slack (VIOLATED)

Every path through an SRAM rests on the kit's typical-only views, derated by 10%, and its figures are estimates.

Inside a slice
~~~~~~~~~~~~~~

No path inside a slice is among the 100 worst setup endpoints of ``clk`` at SS, which end at -18.2 ps, and none is
among the 30 worst hold endpoints at FF. Run flat_2 gives no closer figure. The slice's own sign-off on the same
layout (so_slice_slack) measured -14.0 ps of setup at SS, on ``w_pkt_desc[59]`` against its input budget. At FF the
worst listed path inside a slice has 108.2 ps of setup, from an endpoint bank to ``u_ep_lookup.tbl_rdata[23]`` in each
of the four slices.

AXI crossing
~~~~~~~~~~~~

A path from ``clk`` to ``axi_clk`` has one ``clk`` period, launched at a ``clk`` edge and captured at the next
``axi_clk`` edge. Its worst at SS is the main domain's reset level into the AXI slave's read data, with 100.9 ps:

.. code-block:: text

   Startpoint: u_main_reset.sync_stages[1]$_DFF_P_
   Endpoint: u_axi_slave.r_data[26]$_DFFE_PP_
    677.9  677.9   clock clk (rise edge)
   1355.8 1355.8   clock axi_clk (rise edge)
          100.9   slack (MET)

Its worst hold at SS is ``u_regfile.reg_ack`` to ``u_axi_slave.b_valid`` with 29.3 ps. At FF no crossing path is among
the 30 worst hold endpoints of ``axi_clk``, which are the AXI slave's port inputs and its own paths, from 11.4 to 14.6
ps. No path from ``axi_clk`` to ``clk`` is listed in ``func``. The clock figure of ``scripts/figures.py`` on flat_2's
arrival lists puts the crossing registers of the two clocks 15.9 ps apart at SS and 36.5 ps apart at FF, against the
figure's limit of 20 ps.

The shift mode's only miss belongs to this crossing. The last flop of the AXI domain's scan chain is launched by
``axi_clk``, and the constraints of ``shift`` give every ``scan_out`` port its output delay on ``clk``:

.. code-block:: text

   Startpoint: u_axi_slave.reg_wdata[1]$_DFFE_PP_ (clocked by axi_clk)
   Endpoint: scan_out[35] (output port clocked by clk)
    291.3  291.3   clock network delay (propagated)
     16.5  369.7 ^ scan_out_buffer_35/Y (BUFx4_ASAP7_75t_L)
    378.0  378.0   clock network delay (propagated)
          -15.9   slack (VIOLATED)

Clock arrivals
--------------

The same clock figure gives the mean arrival of the registers at each slice's edge. At SS the four slices' port
registers arrive at 550.3 to 551.5 ps on average, against 549.6 ps for the top's port registers. At FF they arrive at
377.4 to 379.9 ps against 354.9 ps, so the slices' registers come 23 to 25 ps after the top's. The figure's check,
which compares the spread of the registers on both sides of an edge, fails at 121.4 to 123.7 ps (SS) and 91.1 to 93.7
ps (FF) against 20 ps, because the top's registers near each edge spread from about 539 to 665 ps at SS.

Not checked
-----------

- The typical corner.
- 16 endpoints without constraints in every session: 14 AXI inputs (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``,
  ``s_axi_arprot``, ``s_axi_awprot`` and ``s_axi_wstrb``) and the first flops of the two reset synchronizers, whose
  resets ``rst_n`` and ``axi_rst_n`` have no input delay.
- 493 drivers without parasitics, all outputs that drive nothing: 289 carry and 4 sum outputs of adders, and 25 unread
  read-data bits of each copy queue SRAM in each slice.
- The hops between the done and release stations beside the count banks and the ones in the channel, which no bus
  report selects (Beaver-IRE bus plan, section Measured slack), beyond what the 100 worst setup and 30 worst hold
  endpoints show.
