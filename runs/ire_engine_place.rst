Engine top placement
====================

The engine top's placed setup slack was -152.6 ps, with a TNS of -7.83 ns. The worst paths ran from a
head's read data to a node bank's address (``u_heads.u_bank_1`` to ``u_walker.g_bank[3]``) through the
walker's address mux:

.. code-block:: text

   slack   start                              end                              distance  length  buffers
   -152.6  u_heads.u_bank_1.u_sram/rd_out     u_walker.g_bank[3] addr_in[1]    83 um     627 um  13
    -80.8  u_heads.u_bank_1.u_sram/rd_out     u_walker.g_bank[1] addr_in[4]    445 um    449 um  10
    -85.8  u_walker.g_bank[1].u_sram/rd_out   u_dealer.queue[0][26]            298 um    321 um  5

Cause
-----

Each head feeds the address of every node bank, and each node bank feeds its own next address and the
dealer's node queue. The floorplan put one head and two node banks north of the count banks and the
others south of them, so the walker's mux sat between groups that were 445 um apart and every head
read crossed the 113 um band of count banks.

Fix
---

Both heads now stand in one column (MY) and the four node banks in the other (R0), as one block at the
south end of the spine, with the walker between their pin edges. The count banks keep their two pairs
of facing columns and move to the north end. The placer's seed is set in the settings (2).

Results
-------

Placement alone, with the slice's own abstract and slow view, ideal clocks and no routing.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Seed
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow (tracks)
   * - Split heads and node banks, count banks at the centre
     - 1
     - -152.6
     - -7.83
     - 25.5
     - 13
   * - Split heads and node banks, count banks at the centre
     - 2
     - -43.3
     - -2.33
     - 25.4
     - 73
   * - One block at the centre, count banks split north and south
     - 1
     - -120.5
     - -12.34
     - 24.9
     - 706
   * - One block at the south end, count banks at the north end
     - 1
     - -51.6
     - -1.02
     - 24.3
     - 22
   * - One block at the south end, count banks at the north end (adopted)
     - 2
     - -28.2
     - -0.37
     - 24.0
     - 113

With the block at the south end the head-to-node paths no longer fail on either seed. Splitting the
count banks between the two ends broke the refcount dispatcher instead (``release_held`` from the bank
read data at -120 ps over 300 um). A fence that kept the walker's cells between the two RAM columns
(an odb region and group) made the placement diverge, with paths of several nanoseconds, and was dropped.

The adopted run leaves these paths:

.. code-block:: text

   slack  start                          end                           distance
   -28.2  u_dealer.read_rows[0]          u_dealer.read_high_back[2]    39 um
   -21.8  u_main_reset.gate_stages       u_slice_se/ftout_ready        342 um
   -19.4  req_open_q                     req_ready                     224 um
   -12.9  u_walker.g_bank[0] rd_out      u_dealer.queue[0]             88 um
   -12.2  u_refcount.can_issue           u_regfile.drop_copies_q       64 um

The dealer's own path is mostly logic. The reset gate drives the ready outputs of every edge from one
register, so it can only be mended in the RTL by a gate register for each edge.

Not checked
-----------

Placement varies much with the seed (-152.6 ps and -43.3 ps for the old floorplan), so the figures are
two seeds each and not a spread. The runs were not taken through the clock tree or routing, and neither
the floorplan check nor early sign-off was run on them.

Constraints of early sign-off
-----------------------------

Early sign-off of engine_place_05 failed its sdc, constrained and exceptions checks: the spine RAMs, which have only
a typical view, were derated 5% instead of 10%, the scan ports had no delay in the functional mode, and the two
false paths that stood in for those delays matched no path. With the RAMs derated 10% and the scan ports given a
delay of 0 ps in the functional mode (the tester holds the chains still), the same flow placed the top at -169.0 ps
and -8,683 ps (engine_place_06). The worst paths moved to ``rel_ready`` into the release station, the register
file's counters and the dealer. The top's placed slack is therefore open, and the seed study of engine_place_04 and
engine_place_05 has to be repeated on the final constraints.

Early sign-off refused a budget of 0 ps, so the scan ports take 50 ps in the functional mode in the SDC and in the
sign-off configuration. With that (engine_place_07) the top placed at -69.5 ps and -6,907 ps, and early sign-off
gave SIGNOFF PARTIAL with lock, sdc, constrained, exceptions and placement passing. The worst paths are the register
file's counter adds (-69.5 ps), the dealer's ring read (-62.8 ps) and ``req_ready`` from the one reset gate of the
main domain, 254 um from the west edge (-53.1 ps).

Top RTL for placed slack
------------------------

engine_place_07 left three kinds of failing path. Some were deep logic: each register file counter was one 32-bit
add (21 gates and 433 ps of logic from ``inc_copy`` to ``counter[1]``), the dealer's registered read position was
selected by a priority chain of 8 banks and 8 rows (23 gates from ``read_rows[0]`` to ``read_high_back[0]``), and the
dropped copies were summed on the way from the drop station into the register file. Others crossed the die from a
register that the placer had set far from its ports: the main domain's one reset gate drove ``req_ready`` from 254 um
away, and the register that opens the request ports after the count sweep took its input from the reference counts
at the north end. The last were budgets: ``rec_ready`` into ``u_slice_ne/ftout_ready`` had 271 ps of port delay and
333 ps inside the slice, which leaves no room for the reset gate that the top put between them.

.. code-block:: text

   slack  start                                end                                   distance
   -69.5  u_regfile.inc_copy                   u_regfile.counter[1][31]              249 um
   -62.8  u_dealer.read_rows[0]                u_dealer.read_high_back[0]            178 um
   -53.1  u_main_reset.gate_stages[1]          req_ready[3]                          254 um
   -47.7  u_walker.g_bank[3] rd_out            u_dealer.queue[0]                     42 um
   -45.6  u_refcount.queue_urgent[1]           u_refcount.done_ready                 50 um
   -40.5  rec_ready[0]                         u_slice_ne/ftout_ready[0]             59 um

The RTL now adds each counter in two 16-bit halves with the carry registered between them, and a read returns the
upper half with the lower half of the cycle before, which is the count of one cycle. The events pass two plain
registers before they are summed, and the dropped copies are summed and registered beside the drop station. The
dealer's read position is an OR of one-hot terms, and the walker caps the members left at 16 before the node data
arrives, so a node's count is one 5-bit compare. The main domain's reset synchronizer has a gate for the west ports,
one for the request queues and one for the east ports. The request ports open from a copy of the sweep's word counter,
which depends on nothing outside itself and is placed beside the west ports, and an assertion holds it equal to the
reference counts' sweep. ``rec_ready`` reaches the slices ungated. A record that a slice hands over while the gate
holds ``rec_valid`` low belongs to a packet that the reset drops in any case. The admitted request loads whenever its
register is free, the reference counts add the underflow parts in a cycle of their own and take a bank's release room
from limits that the late pop and issue only select, and the done station's empty spare entry follows the done ports,
so that its 112 load enables come from a register. No port changes its cycle behaviour, and the latency stays at 18.

Results
~~~~~~~

Placement alone, as above. The flow sets seed 2. The other seeds come from a copy of the flow's scripts, outside the
repository, that differs only in the seed.

.. list-table::
   :header-rows: 1

   * - Placer seed
     - WNS before, dc37b9a (ps)
     - TNS before (ns)
     - WNS after, 5246b3a (ps)
     - TNS after (ns)
   * - 1
     - -59.3
     - -4.82
     - -15.8
     - -0.05
   * - 2
     - -69.5
     - -6.91
     - -12.2
     - -0.05
   * - 3
     - -103.3
     - -9.90
     - -15.1
     - -0.03
   * - 4
     - -107.1
     - -11.53
     - -15.6
     - -0.03
   * - 5
     - -113.9
     - -10.77
     - -109.3
     - -2.83
   * - 6
     - -103.4
     - -4.69
     - -232.2
     - -5.38

With seed 2 (engine_place_39, ``make place-ire_engine``) six endpoints fail, all by less than the -34 ps target:

.. code-block:: text

   slack  start                                end                                   distance
   -12.2  u_slice_nw/rqin_ready[0]             req_ready[0]                          78 um
    -6.5  done_valid[5]                        u_done_station.u_skid.spare_valid     154 um
    -4.2  u_regfile.inc_drop                   u_regfile.count_low[2]                180 um
    -3.4  u_refcount.g_bank[3] rdata_out       u_refcount.release_held[3]            42 um
    -2.1  u_heads.u_bank_0 rd_out              u_dealer.tag_avail                    82 um
    -1.0  u_refcount.g_bank[0] rdata_out       u_refcount.g_bank[0].last_value       36 um

The synthesized top has 52,187 cells and 11,834 flops, against 52,116 and 11,566 before. Hold slack is +22.1 ps.

Open
~~~~

Seeds 5 and 6 still miss by 109 and 232 ps. In both the release station lands 135 to 142 um from its ports, and
``rel_ready`` must reach its output registers through the station's load select. The station is pulled toward the
reference counts, whose release grant reads its registered ready. The RTL cannot hold the station beside its ports
without a further cycle on the release path, which would move the release one cycle later at the port. The flow
places no register of the top beside its port, as the slice's flow does for its spine outputs. A trial outside the
committed flow moved the release station and the west registers beside their ports after global placement
(engine_place_10 to 12, 19 and 20). It took those paths off the list, but the registers behind them (the done station,
the reference counts' release registers) then missed instead.

The remaining worst path, ``u_slice_nw/rqin_ready`` to ``req_ready``, is a budget. The slice drives ``rqin_ready`` at
222 ps against its 257.9 ps, and the top needs a buffer, the reset gate and the port buffer (75 ps) before the 373 ps
of output delay, so 400 ps for the top's side is too little by about 30 ps. The same holds for ``ftout_ready`` of the
east slices from ``rec_ready``, which is met now only because the gate is gone from that path.

Early sign-off of engine_place_39 gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.
The runs were not taken through the clock tree or routing, and neither the floorplan check nor equivalence was run on
them.

Pipeline registers and the south end (engine_place_50 to engine_place_62)
========================================================================

After routing was in place, the top placed at -119.3 ps (engine_route_1, commit 2bfc213), against the target
of -34 ps. The path report and the register positions in ``place.def`` showed four causes. The trials ran the
place stage alone from the build's floorplan, at four threads, with the flow's seed 2 and seeds 1 and 3 beside
it. A trial's figures equal those of the same flow at eight threads.

Causes
------

1. **Port gates left in the centre channel.** The port cones counted the buffers that timing-driven global
   placement puts in, so the cone of ``rec_valid[5]`` held ten cells against the limit of eight, and the
   port's reset gate stayed with the reset register's group in the centre channel. ``rec_valid[5]`` ran from
   the slice pin 64 um up to the gate and back to the port (-106.0 ps), and ``req_ready[3]`` likewise
   (-77.0 ps).
2. **Pipeline registers away from their logic.** ``u_refcount.ev_underflow[0]`` stood 383 um from the adder
   that computes it, beside the register file's event register that it only feeds (-119.3 ps, nine
   buffers). ``drop_copies`` and the register file's ``inc_drop`` bits were alike.
3. **A counter split in two.** On seeds 1 and 3 the low half of the drop counter (``count_low[2][0..6]``
   with ``inc_drop``) stood beside the event registers at y = 280 um and its high half at the south end,
   so the carry chain spanned 270 um (-104.8 ps and -94.0 ps).
4. **Buffers kept from placement.** Buffers that global placement put on the nets between the slices, and
   between the ports and the slices, stayed where the cells around them had stood: the feedthrough
   ``rec_data[943]`` from ``u_slice_sw`` to ``u_slice_se`` ran through the centre channel to the east strip
   and back (-278.6 ps, 21 buffers), and ``rec_ready[2]`` through the channel's mouth (-115.7 ps).

Fixes
-----

- A port's cone ends at such a buffer behind an output, where the buffer belongs to a tree that many
  ports share, and passes it ahead of an input.
- After global placement, a register whose input comes from registers through at most one gate (nets
  with over 32 loads, such as resets, count as control) goes beside the logic that it feeds, where that
  logic lies within a 40 um half perimeter; a register whose logic feeds only registers, through at most
  one gate, goes beside that logic, with the buffers between them. Only moves over 20 um are made.
- The register file, the AXI slave and the table sequencer, without the register file's first event
  stage, are held in a region at the south end of the spine (the lowest 110 um) during the first global
  placement, as the plan sets. The region then goes, the buffers on the nets between slices and ports come
  out, and an incremental global placement spreads the cells that the region packed at its edge.
- After the port gates return beside their ports, the buffers on the west and east ports' nets and on
  the returned gates' nets come out, and the port buffers and repair buffer them again.
- Setup repair after placement takes the same prices as the slice's later stages (area counts little,
  ends within reach are closed): the spine has 1.7 times its cells' area free.

Results
-------

WNS and TNS after the place stage's setup repair, ideal clocks. The overflow is that of the congestion
estimate that the stage ends with, in gcell edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - WNS seed 1 / 2 / 3 (ps)
     - TNS seed 2 (ps)
     - Overflow seed 2
   * - engine_place_50
     - as built (2bfc213)
     - \- / -119.3 / -
     - -5,137
     - 1
   * - engine_place_51
     - port cones end at buffers
     - \- / -120.0 / -
     - -3,320
     - \-
   * - engine_place_52
     - and ``-skip_register_spreading``
     - \- / -120.0 / -
     - -3,320
     - \-
   * - engine_place_53
     - and the router's high effort
     - \- / -111.8 / -
     - -5,868
     - \-
   * - engine_place_54
     - port cones and pipeline registers
     - -104.8 / -49.1 / -113.3
     - -2,531
     - 13
   * - engine_place_55
     - and the repair's prices
     - -96.1 / -38.1 / -83.1
     - -629
     - 5
   * - engine_place_56
     - and the south-end region, kept to the end
     - -39.5 / -347.8 / -46.6
     - -24,694
     - 24,242
   * - engine_place_57
     - region ended after global placement
     - -37.0 / -278.6 / -26.4
     - -2,315
     - \-
   * - engine_place_58
     - and the buffers between slices taken out
     - -23.9 / -37.4 / -43.8
     - -282
     - 4,660
   * - engine_place_59
     - and an incremental placement with the strips open
     - 5.9 / 1.1 / 0.7
     - 0
     - 3
   * - engine_place_60
     - the same with the strips closed
     - -115.7 / 9.6 / 7.3
     - 0
     - 321
   * - engine_place_61
     - and the port nets' buffers taken out
     - -90.9 / 12.6 / 3.5
     - 0
     - 316
   * - engine_place_62 (adopted)
     - and the returned gates' buffers taken out
     - 8.7 / 11.7 / -0.9
     - 0
     - 316

The register spreading option changed nothing, and the high effort gained 8 ps on the worst path but lost
TNS. Keeping the region to the end packed its edge and overflowed the congestion estimate by 24,000 edges;
ending it after the first placement cured that. The incremental placement with the strips open put about 230
logic cells into the east strip, which holds the record ports' buffers, so the strips stay closed through it.

The adopted flow then ran whole (engine_route_2): 0 router violations, antenna and wiring faults, and setup
after the tree -116.4 ps and after routing -154.2 ps at the slow corner, against -148.3 and -147.5 before.
The misses behind the tree are no placement paths: the reset gates' recovery from ``rst_n`` (-116.4 ps)
and, after routing, the request ports into the west slices (-145 ps), whose registers the top's tree clocks
early at the slow corner (``runs/ire_engine_route.rst``). Hold after routing is -11.4 ps slow and -4.8 ps
fast. The floorplan check passes, the placed top proves equivalent, and early sign-off was run on it.

No end fails at seed 2. At seed 3 the worst placed path runs from a head bank's read data to the walker's
remaining count, the head-to-walker path of DR-9:

.. code-block:: text

   slack  start                                  end                                distance
    -0.9  u_heads.u_bank_1.u_sram rd_out         u_walker.walk_remain[1][1]         143 um

Not checked
-----------

The seeds are three draws of one flow and not a spread. Seeds 1 and 3 were not taken through the clock tree
or routing.
