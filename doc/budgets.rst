=============================
Beaver-IRE slice port budgets
=============================

The slice ``ire_slice`` is timed on its own with an input delay and an output delay on each port. These budgets are
derived from the top's port delays and from estimates of the top's wires, so that a slice that meets them also meets
timing in each of its four placements (R0 and MX, west and east position, feedthrough live or not). The wire figures
are estimates made before any placement. The sections Slack in the four placements and Status give what the layouts
built since have measured against them.


Rules
=====

Every slice port is registered at the slice edge. An input goes to a flop, and an output comes from a flop, with only
the reset gate of a handshake output and the copy select of the spine interface in between. The path inside the slice
is then a flop and a wire to its edge, and most of the cycle can go to the top's wire. The feedthrough stations are
placed at the west edge, so their outputs (``rqout_*``, ``ftout_*``) cross the slice on M6 from that flop. The input
registers of the spine interface sit at the south end between the two copies of its pins, behind the copy select, so
that either copy is at most about 90 um away. Each output of the spine interface has a register for each pin copy,
placed beside its pin, and a handshake output is gated by the reset synchronizer of its own edge.

Port delays are referred to the clock at the slice's flops. The top's tree is balanced so that its flops next to a
slice edge see the same edge within the clock uncertainty, and the flat timing run checks what remains.

The period is 677.9 ps and the setup uncertainty 20 ps, so 657.9 ps of each cycle are shared between the slice and
the top. For a path that runs from one slice to another through the top (records of a west slice into the feedthrough
of an east slice), the output delay of the sending port plus the input delay of the receiving port must be at least
657.9 ps plus the top's wire between them. Each slice then keeps only what its own budget leaves, and the two halves
still fit the cycle when both slices meet their budgets.

The minimum input and output delays are 0 on all ports. Hold across the boundary is closed at the top and checked by
flat timing.


Estimates
=========

.. table:: Estimates at the slow corner, with the 5% derate

   =============================================  ==================
   item                                           estimate
   =============================================  ==================
   buffered M6 or M7 wire                         25 ps per 100 um
   port buffer in the 3 um strip and its wire     20 ps
   station flop, clock to output                  70 ps
   station flop, setup                            25 ps
   reset gate (AND) or copy select (mux)          15 ps
   fake SRAM, clock to data                       218 ps, typical-only model
   =============================================  ==================

.. table:: Top wires crossed by the slice ports

   ==========================================================  ========  ============================================
   crossing                                                    length    delay
   ==========================================================  ========  ============================================
   die west pin to ``rqin_*`` of slice 0 or 1                  5 um      20 ps, port buffer
   ``rec_*`` or ``ftout_*`` of slice 2 or 3 to the die pin     5 um      20 ps, port buffer
   ``rqout_*`` of slice 0 or 1 to the request queues           120 um    30 ps
   ``rec_*`` of slice 0 or 1 to ``ftin_*`` of slice 2 or 3     106 um    40 ps, one repeater stage
   spine centre to the live spine interface copy               150 um    40 ps, and 30 ps of fanout for a broadcast
   top reset flop to a slice's ``rst_n``                       250 um    65 ps, and 30 ps of fanout
   ==========================================================  ========  ============================================


Budgets
=======

.. table:: Slice port budgets in ``func`` (clk, 677.9 ps)

   ==========================================================  =========  =========  =========  =========
   ports                                                       input      output     slice      slice
                                                               delay      delay      keeps in   keeps out
   ==========================================================  =========  =========  =========  =========
   ``rqin_valid``, ``rqin_data`` and ``rqin_ready``            480 ps     400 ps     177.9 ps   257.9 ps
   ``rqout_valid``, ``rqout_data`` and ``rqout_ready``         300 ps     300 ps     357.9 ps   357.9 ps
   ``ftin_valid``, ``ftin_data`` and ``ftin_ready``            400 ps     400 ps     257.9 ps   257.9 ps
   ``ftout_valid``, ``ftout_data`` and ``ftout_ready``         370 ps     300 ps     287.9 ps   357.9 ps
   ``rec_valid``, ``rec_data`` and ``rec_ready``               380 ps     300 ps     277.9 ps   357.9 ps
   ``w_*`` and ``e_*`` spine interface                         440 ps     480 ps     217.9 ps   177.9 ps
   ``w_drop_ready`` and ``e_drop_ready``                       360 ps                297.9 ps
   ``rst_n``                                                   300 ps                357.9 ps
   ==========================================================  =========  =========  =========  =========

``pos_east`` is a strap tied at the top and never changes while the clocks run, so no path from it is timed. In
``func`` mode ``scan_en`` and ``scan_mode`` are held at 0. In ``shift`` mode (10 ns) ``scan_in``, ``scan_out`` and
``scan_en`` take 3,200 ps in and out, which is the die's 3.0 ns and up to about 500 um of top wire to the slice's south
edge.


Derivation
==========

Requests
--------

A request enters at the die's west edge with 373 ps of input delay and reaches ``rqin_*`` through the port buffer,
which gives 393 ps. ``rqin_ready`` leaves through the same buffer to a port with 373 ps of output delay, which gives
393 ps. Both were budgeted at 400 ps. The layouts then showed what the estimate left out: the top's port delay
counts from its reference register, the one nearest the mean clock arrival of the top's registers, while the slice's
budget counts from the slice's own mean, and the 5% derates act on some 500 ps of clock path on each side with no
common-path credit for a port's reference. In sign-off the slice met 400 ps while the top missed the same pins by
50.4 ps (so_k4), with the request valid's gate (about 23 ps) on top of the port buffer. The request inputs are now
budgeted at 480 ps: 373 ps, about 40 ps of port buffer and gate, and 60 to 70 ps of that offset. The slice keeps
177.9 ps, which its request queue meets (``ire_port_queue``: the valid meets one choice ahead of the queue's control
registers, and the data one multiplexer ahead of an entry).

``rqout_*`` runs from the same station, across the slice, to the request queues at the spine's centre line. The top
needs about 30 ps of wire, 40 ps of queue write logic and 25 ps of setup, and the ready comes from a queue register
(70 ps and 30 ps of wire). Both directions are budgeted at 300 ps, which leaves the slice 357.9 ps for the 172 um
crossing of about 130 ps.

These ports are live only in slices 0 and 1. Their inputs are tied in slices 2 and 3, and the numbers do not depend on
R0 or MX because the request pins line up with the die pins in both.

Records and the record feedthrough
----------------------------------

In slices 2 and 3, ``rec_*`` and ``ftout_*`` drive the die port (271 ps) through the port buffer, which needs 291 ps.
In slices 0 and 1, ``rec_*`` drives the spine crossing (40 ps) into ``ftin_*`` of the east slice in the same row.

``rec_ready`` in every slice and ``ftout_ready`` in slices 2 and 3 come from the die's record ports, and carry the
same offset as the requests: they are budgeted at 380 ps (271 ps, the port buffer and gate, and the offset), which
the record station's and the feedthrough's queues meet, since the ready reaches only their control registers and
a copy of the head pointer for every 32 bits. At 300 ps the slice met them while the top missed them by 48.9 ps
(so_t2), through the skid stations' fanout of the ready to 1,024 load enables a lane.

The budgets of the two ends of that crossing are chosen together. With 300 ps on ``rec_*`` and 400 ps on ``ftin_*``,
the sum is 700 ps, which covers 657.9 ps and the 40 ps crossing. A west slice then keeps 357.9 ps for its record
station, and an east slice keeps 257.9 ps from ``ftin_*`` to its feedthrough station. Seen from the west slice, its
record output needs 40 ps of wire and the east slice's 257.9 ps, which is 297.9 ps and within the 300 ps budget. The
ready runs the other way (``ftin_ready`` 400 ps out, ``rec_ready`` 380 ps in, 80 ps more than this position needs,
for the east slices' die ports). So 300 ps on the
outputs of ``rec_*`` holds in both positions, and 300 ps on those of ``ftout_*`` covers the 291 ps toward the die port.

The east slice's feedthrough path is a flop at the west edge and 172 um of M6 to ``ftout_*``, about 130 ps against the
357.9 ps it keeps. In slices 0 and 1 the feedthrough is clock gated and its inputs are tied.

Spine interface
---------------

The live copy is ``e_*`` in slices 0 and 1 and ``w_*`` in slices 2 and 3, and in both cases the pins sit near the
slice's south end, which faces the centre line in R0 and in MX. The distance to the spine's centre is therefore the
same in all four placements. An output leaves the register of its own pin copy, with 70 ps of clock to output and
15 ps of reset gate. An input runs from the farther copy to its register, with 25 ps of wire, 15 ps of copy select
and 25 ps of setup. The slice keeps 177.9 ps both ways.

The drop ready is the one input of the spine interface that does not end at a flop. It opens the load enables of
the drop report's pin copy (about 24 flops), so it needs a buffer tree and a mux after its pin. The routed slice
missed 480 ps by 26.5 ps on it, because the clock's 5% derates put the slice's flops about 37 ps away from the
mean arrival that the budget counts from. The top drives it from its drop station's register, 70 ps of clock to
output and about 70 ps of wire and fanout, so its budget is 360 ps and the slice keeps 297.9 ps.

On the top's side every input of the slice is launched by a register. The descriptor and the members leave the
dealer's output registers and reach the four slices after about 70 ps of wire and fanout, which is 140 ps against 480
ps. The table bus leaves its second station and the drop ready its station register, both well inside the budget.
The slice's outputs end at registers in the spine (``mem_ready`` and ``mem_tag_busy`` at the dealer's input
registers, the drop report at its station), after about 40 ps of wire and 25 ps of setup. No path at this boundary
passes from a slice output through spine logic to a slice input in one cycle. The dealer's ready therefore makes a
round trip of 5 cycles, which the slice's member station is sized for.

Reset
-----

The slice's ``rst_n`` is driven by the top's synchronous main reset, so it is an ordinary timed input. The top needs
70 ps of clock to output, 65 ps of wire and 30 ps of fanout, which is 165 ps against a budget of 300 ps. Inside the
slice it reaches only the eight flops of the slice's two synchronizers, one beside each edge. The farther one is at
most about 175 um from the pin, about 45 ps of wire, well inside the 357.9 ps that the slice keeps.


Slack in the four placements
============================

Run flat_2 timed the slice of build k3 in all four of its placements inside the top of build k4, with the extracted
parasitics of both levels (Beaver-IRE flat timing). The tables give the worst slack that it listed for each port group
of each placement: setup in ``func`` at the slow corner and hold in ``func`` at the fast corner. ``u_slice_nw`` and
``u_slice_ne`` are placed R0, ``u_slice_sw`` and ``u_slice_se`` MX.

The figures come from the run's reports of paths across a slice's edge, which list the 50 worst setup and the 20 worst
hold endpoints, from its reports of each long bus, which list the five worst setup endpoints of the bus, and from its
100 worst setup and 30 worst hold endpoints of ``clk``. The reports list nothing more, and no other run was made for
these tables. Where a group has no listed path, the table gives in parentheses the slack of the last path listed by
the report that selects the group, and the group's slack is at least that. Tied and open mark the unused inputs and
outputs of a placement.

.. list-table:: Setup slack at the slow corner in flat_2 (ps)
   :header-rows: 1
   :widths: 30 8 8 11 11 11 11

   * - ports
     - dir
     - budget
     - NW (R0)
     - SW (MX)
     - NE (R0)
     - SE (MX)
   * - ``rqin_valid``, ``rqin_data``
     - in
     - 400
     - -46.4
     - -46.0
     - tied
     - tied
   * - ``rqin_ready``
     - out
     - 400
     - -26.4
     - -26.9
     - open
     - open
   * - ``rqout_valid``, ``rqout_data``
     - out
     - 300
     - (17.1)
     - 16.0
     - open
     - open
   * - ``rqout_ready``
     - in
     - 300
     - (17.1)
     - (17.1)
     - tied
     - tied
   * - ``ftin_valid``, ``ftin_data``
     - in
     - 400
     - tied
     - tied
     - 33.1
     - 43.9
   * - ``ftin_ready``
     - out
     - 400
     - open
     - open
     - (34.2)
     - 25.9
   * - ``ftout_valid``, ``ftout_data``
     - out
     - 300
     - open
     - open
     - -5.2
     - -4.7
   * - ``ftout_ready``
     - in
     - 300
     - tied
     - tied
     - -26.8
     - -26.9
   * - ``rec_valid``, ``rec_data``
     - out
     - 300
     - 33.1
     - 43.9
     - (-3.3)
     - (-3.3)
   * - ``rec_ready``
     - in
     - 300
     - (34.2)
     - 25.9
     - -19.4
     - -19.5
   * - ``pkt_*``, ``mem_valid``, ``mem_ep``, ``mem_tag``
     - in
     - 480
     - (105.1)
     - (105.1)
     - 99.6
     - 84.2
   * - ``mem_ready``, ``mem_tag_busy``
     - out
     - 480
     - (181.2)
     - 157.3
     - (181.2)
     - 179.7
   * - ``drop_valid``, ``drop_ctx``, ``drop_count``, ``drop_stat``
     - out
     - 480
     - 17.7
     - (25.8)
     - (25.8)
     - (25.8)
   * - ``drop_ready``
     - in
     - 360
     - (25.8)
     - (25.8)
     - (25.8)
     - (25.8)
   * - ``tbl_*`` into the slice
     - in
     - 480
     - 195.3
     - (201.2)
     - (201.2)
     - (201.2)
   * - ``tbl_rvalid``, ``tbl_rdata``
     - out
     - 480
     - 172.2
     - (201.2)
     - (201.2)
     - (201.2)
   * - ``rst_n``, recovery at the slice's synchronizers
     - in
     - 300
     - 123.3
     - 123.6
     - 167.1
     - 167.4

The spine interface rows are the live copy of each placement, ``e_*`` in NW and SW and ``w_*`` in NE and SE. The setup
report across the slices' edges lists only failing paths (-46.4 to -19.9 ps), all on the request ports and on
``rec_ready`` and ``ftout_ready``, so the other groups' figures come from the bus reports. No path is listed for
``rqout_ready`` in either west placement, for the east placements' own ``rec_valid`` and ``rec_data``, for the drop
ready anywhere, for the table bus outside NW, or for ``ftin_ready`` in NE and ``rec_ready`` in NW, which are one net.

.. table:: Hold slack at the fast corner in flat_2 (ps)

   =====================================================  ======  ======  ======  ======
   ports                                                  NW      SW      NE      SE
   =====================================================  ======  ======  ======  ======
   ``rqin_valid``, ``rqin_data``                          1.3     1.1     tied    tied
   ``rst_n``, removal at the slice's synchronizers        153.0   152.7   135.8   135.4
   every other group                                      (3.1)   (3.1)   (3.1)   (3.1)
   =====================================================  ======  ======  ======  ======

The 20 worst hold endpoints across the slices' edges are all request data into the west slices, from 1.1 to 2.7 ps,
and so are the 30 worst hold endpoints of ``clk``, up to 3.1 ps. No other group has a listed hold path, and each holds
at least 3.1 ps.

The figures show that three budgets do not hold in flat_2, all at the slow corner and all on ports of the die:

- ``rqin_*`` in both west placements, the inputs by 46.4 ps and ``rqin_ready`` by 26.9 ps. This is the request
  ports' known window (run record Engine top routing, section The request ports' window). The worst ``rqin_ready``
  paths start at the slice's register of ``pos_east``, which never changes while the clocks run but is timed.
- ``rec_ready`` and ``ftout_ready`` in both east placements, by 19.5 and 26.9 ps, whose 271 ps of input delay at the
  die meets the same window on the east edge.
- ``ftout_valid`` and ``ftout_data`` in both east placements, by 5.2 ps. The feedthrough's launch flop is taken late
  (558.5 ps) and the port's reference early (481.7 ps), and the 300 ps budget loses to the same derates.

Every budget between a slice and the spine holds in all four placements: the spine interface with at least 17.7 ps,
the west records' crossing into the east slices' feedthroughs with at least 33.1 ps and its ready with at least 25.9
ps, and the request feedthrough's output to the queues with at least 16.0 ps. The budgets of the table are kept as
they are, because the misses follow from the die's port delays and the clock derates and not from the split between
the slice and the top. Whether the east placements' own ``rec_valid`` and ``rec_data`` meet their budget is not known
from flat_2, which lists no path of theirs and bounds them at -3.3 ps.


Status
======

The budgets are those derived above, with five changes from the layouts. The drop ready's input budget went from
480 ps to 360 ps after the routed slice missed it, the request inputs' from 400 to 480 ps and the record readies'
from 300 to 380 ps after the top missed them (section Derivation). The tables of the section Slack in the four
placements are flat_2's, on the budgets before those last two changes.

The last two changes give input budget back to the slice where flat timing reads the top's side well inside the
cycle. In flat_u10 (build u10) every path from the spine's inputs into the slices' registers had 82.4 ps of slack
or more (packets and members; 152.5 ps on the table), and every path from the die's ``rec_ready`` 56.8 ps or more,
while the slice alone (so_u10) missed 480 ps by 3.7 ps on three spine inputs and 380 ps by 0.3 ps on
``ftout_ready[1]``, with hold buffers on them for the fast corner. The spine's inputs now take 440 ps and
``ftout_ready`` 370 ps. Synthesis and layout keep the earlier 480 ps and 380 ps (the slice's flow constraints), so
the layout is the one made against them; the slice's views carry the sign-off budgets. The top's sign-off times these
paths through the slice's views, and flat timing through the slice's netlist, neither through the budget. The wire estimates were made for the planned floorplan, with port strips
of 3 um and a spine of 106.6 um. The built top has strips of 5 um in the west and 7 um in the east and a spine of
about 103.5 um. No estimate has been replaced by an extracted figure, and the built repeaters differ from one of them:
the west records cross the spine with two repeater stages in most bits, where the estimate has one (Beaver-IRE bus
plan, section Repeaters and layers).

Three kinds of run timed the boundary on the layouts of the slice of build k3 and the top of build k4, before the
last two budget changes; the tables after them give the runs on the current layouts, build t19 (the slice through
run t18's eco stage, the top through run t23's), and on the earlier ones, build t4 of the slice and the top of build
t4 after run t5's eco stage.

.. list-table:: Runs against the budgets (slow corner for setup, fast corner for hold)
   :header-rows: 1
   :widths: 26 16 30 28

   * - run
     - layout
     - result
     - worst paths
   * - so_slice_slack, slice sign-off slack
     - slice of k3
     - setup -14.0 ps (137 endpoints), hold met (4.9 ps)
     - ``w_pkt_desc[59]`` into the descriptor's west register
   * - so_k4, top sign-off slack
     - top of k4
     - setup -50.4 ps (171 endpoints), hold -11.8 ps (147 endpoints)
     - requests into the west slices, ``rec_ready`` into the east slices
   * - flat_2, both routed levels
     - slice of k3, top of k4
     - setup -46.4 ps, hold 1.1 ps in ``func``
     - ``req_valid[1]`` into ``u_slice_nw``, ``rec_ready`` into the east slices

The sign-off figures are from the table of runs and the open items of sign-off, and flat_2's from the Beaver-IRE flat
timing and the section above. The top's sign-off times each slice through its Liberty view, while flat_2 times the
slices' own netlists and parasitics. It measures -46.4 ps of setup where so_k4 measures -50.4 ps, and meets hold at
the fast corner where so_k4 misses by 11.8 ps. The misses of both come from the port budgets themselves. The requests'
373 ps and ``rec_ready``'s 271 ps count from the mean clock arrival, and the 5% derates on some 500 ps of clock path
on each side close the window between setup at the slow corner and hold at the fast one.

.. list-table:: Runs against the current budgets, build t19 (slow corner for setup, fast corner for hold)
   :header-rows: 1
   :widths: 26 16 30 28

   * - run
     - layout
     - result
     - worst paths
   * - so_t18, slice sign-off slack
     - slice of t19 (run t18's eco)
     - setup met (+2.3 ps), output setup met, hold met (4.5 ps)
     - spine-interface inputs
   * - so_t23, top sign-off slack
     - top of t19 (run t23's eco)
     - setup met (+7.0 ps), hold met (1.4 ps); minimum period at the slices' clk pins met (677.3 ps)
     - ``rec_ready`` into the east slices (hold)
   * - flat_5, both routed levels
     - slice and top of t19
     - setup -23.1 ps in ``func``; hold -1.5 ps at FF and -0.5 ps at SS in both modes
     - the release station's outputs and the east slices' record queues into ``rec_data`` (setup); request data into
       the west slices' request queues (hold)

With the slice's eco stage padding hold to 10 ps (run t18), flat timing reads the request inputs' hold at the west
slices' request queues about 14 ps below what the slice reads at its pins against the budget's earliest arrival of
0 ps. The budgets' hold side therefore holds in the slice's and the top's sign-off, which time the slices through
their views, and not in the flat run, which the open items of sign-off list (Beaver-IRE flat timing).

.. list-table:: Runs against the budgets, builds t4 and t5 (slow corner for setup, fast corner for hold)
   :header-rows: 1
   :widths: 26 16 30 28

   * - run
     - layout
     - result
     - worst paths
   * - so_t4_slice, slice sign-off slack
     - slice of t4
     - setup -4.0 ps (2 endpoints), output setup -1.0 ps, hold met (4.8 ps)
     - ``e_mem_ep[0]`` and ``e_mem_ready[1]`` of the spine interface
   * - signoff_engine_t13, top whole sign-off
     - top of t8 (t4 routed, run t13's eco)
     - setup met (+2.5 ps), hold met (10.5 ps); minimum period at the slices' clk pins -2.5 ps
     - ``req_valid[2]`` into ``u_slice_sw`` was the last miss (-0.6 ps in so_t5e)
   * - flat_3, both routed levels
     - slice of t4, top of t5
     - setup -26.4 ps, hold 3.7 ps in ``func`` and ``shift``
     - the east slices' record queues into ``rec_data``

In flat_2 the slices' port registers arrive on average at 550.3 to 551.5 ps at the slow corner, against 549.6 ps for
the top's port registers, and 23 to 25 ps after them at the fast corner (377.4 to 379.9 ps against 354.9 ps). The
slices are therefore balanced with the top at the slow corner, where flat_1 had found the west slices' registers 140
ps and the east slices' 84 ps early, and they lag at the fast corner, as the run record Engine top routing explains
from the spine's delay chain.

The budgets are now checked in all four placements on one layout, within the limits of the listed paths given above.
The slice sign-off's clocks check, which judges the skew of the port registers against the mean arrival, was not part
of so_slice_slack.
