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
