=============================
Beaver-IRE slice port budgets
=============================

The slice ``ire_slice`` is timed on its own with an input delay and an output delay on each port. These budgets are
derived from the top's port delays and from estimates of the top's wires, so that a slice that meets them also meets
timing in each of its four placements (R0 and MX, west and east position, feedthrough live or not). The wire figures
are estimates made before any placement. The section Status gives what the layouts built since have measured against
them.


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
   ``rqin_valid``, ``rqin_data`` and ``rqin_ready``            400 ps     400 ps     257.9 ps   257.9 ps
   ``rqout_valid``, ``rqout_data`` and ``rqout_ready``         300 ps     300 ps     357.9 ps   357.9 ps
   ``ftin_valid``, ``ftin_data`` and ``ftin_ready``            400 ps     400 ps     257.9 ps   257.9 ps
   ``ftout_valid``, ``ftout_data`` and ``ftout_ready``         300 ps     300 ps     357.9 ps   357.9 ps
   ``rec_valid``, ``rec_data`` and ``rec_ready``               300 ps     300 ps     357.9 ps   357.9 ps
   ``w_*`` and ``e_*`` spine interface                         480 ps     480 ps     177.9 ps   177.9 ps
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
393 ps. Both are budgeted at 400 ps. The slice keeps 257.9 ps for a pin at its west edge and a flop next to it,
which needs at most about 100 ps.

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

The budgets of the two ends of that crossing are chosen together. With 300 ps on ``rec_*`` and 400 ps on ``ftin_*``,
the sum is 700 ps, which covers 657.9 ps and the 40 ps crossing. A west slice then keeps 357.9 ps for its record
station, and an east slice keeps 257.9 ps from ``ftin_*`` to its feedthrough station. Seen from the west slice, its
record output needs 40 ps of wire and the east slice's 257.9 ps, which is 297.9 ps and within the 300 ps budget. The
ready runs the other way with the same numbers (``ftin_ready`` 400 ps out, ``rec_ready`` 300 ps in). So 300 ps on
``rec_*`` holds in both positions, and 300 ps on ``ftout_*`` covers the 291 ps toward the die port.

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


Status
======

The budgets are those derived above, with one change from the layouts. The drop ready's input budget went from 480 ps
to 360 ps after the routed slice missed it. The wire estimates were made for the planned floorplan, with port strips
of 3 um and a spine of 106.6 um. The built top has strips of 5 um in the west and 7 um in the east and a spine of
about 103.5 um, and no estimate has been replaced by an extracted figure.

Three kinds of run have timed the boundary.

.. table:: Runs against the budgets (slow corner for setup, fast corner for hold)

   =================================  ============  ==============================  ====================================
   run                                layout        result                          worst paths
   =================================  ============  ==============================  ====================================
   signoff_2, slice sign-off slack    slice eco     setup -23.5 ps (51 endpoints),  ``w_drop_ready`` into the drop
                                      stage of      hold met (6.5 ps)               report's copies, on the earlier
                                      fc8d076                                       480 ps budget
   so_engine_4, top sign-off slack    top of        setup -56.7 ps (61 endpoints),  requests into the west slices,
                                      1a703b6       hold -5.3 ps (127 endpoints)    ``rec_ready`` into the east slices
   flat_1, both routed levels         top of        setup -129.5 ps, hold -24.2 ps  records to the east port, the ready
                                      2bfc213       (slow) and -3.7 ps (fast)       and reset-gate paths to the ports
   =================================  ============  ==============================  ====================================

The slice's figures are from the record Timing audit of the slice, the top's from Engine top sign-off, and flat_1's
from Engine top routing and from the Beaver-IRE bus plan, section Measured slack. The slice's current layout (grid_3,
-36.3 ps of setup in the flow) has had no sign-off timing run. In flat_1 the registers on the two sides of each west
slice's edge were clocked 140 ps apart and those of each east slice's edge 84 ps apart, the slice side early, against
the 20 ps of uncertainty that the budgets allow. The top's tree has since been balanced to the slices at the slow
corner and again on the global routes, which left each slice 6 to 7 ps ahead (engine_route_3). The misses of
so_engine_4 come from the port budgets themselves. The requests' 373 ps and ``rec_ready``'s 271 ps count from the
spine's mean clock arrival, and the 5% derates on about 510 ps of clock path take some 50 ps of the window between
setup at the slow corner and hold at the fast one.

Flat timing was not run on the current top layout (flat_1 is of the older layout of engine_route_1), and the slice
sign-off's clocks check, which judges the skew of the port registers against the mean arrival, has not finished in any
run (Timing audit of the slice). The budgets are therefore not yet checked in all four placements on one layout.
