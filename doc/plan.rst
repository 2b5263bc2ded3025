=================
Beaver-IRE design
=================

Beaver-IRE is the EVPN ingress replication engine of the switch. One engine serves four ingress pipes. For every
request it reads the flood-list head of the request's bridge domain, walks the list's member nodes and deals the
members round robin to four slices. Each slice looks up the member's endpoint entry, prunes the copy if it would go
back to the source endpoint or to the source's split-horizon group, builds a 50-byte outer header and sends a 512-bit
copy record east to the traffic manager. A reference count per packet context releases the packet's cell chain to the
buffer manager once the done of the last copy has returned.

The engine is hardened in two levels. The slice partition ``ire_slice`` is placed four times (``u_slice_nw``,
``u_slice_sw``, ``u_slice_ne``, ``u_slice_se``, numbered 0 to 3 in that order) around the top level ``ire_engine``,
whose own logic and memories form a vertical spine. The target is ASAP7 at 1.475 GHz at the slow corner (SS, 0.63 V,
100 C, 5% OCV). What the engine shows at its ports and registers is specified in the Beaver-IRE interface
specification.

The design package sets the copy lanes per slice, ``COPY_LANES``, to 2. The range that the architecture accepts is 1
to 3, and 2 lanes came nearest to the planned 65,000 cells a slice at every synthesis of the sweep (run record Copy
lanes against the slice's size). The figures below are given for 2 lanes, which makes 8 record lanes for the engine.
At 1 lane the engine has 4 record lanes and carries at most 4 records a cycle, with a ring of 64 member positions in
the dealer. At 3 lanes it has 12 record lanes and a ring of 96. The section Throughput gives the rate and latency at
those settings.
The built slice is larger than planned, and the section Sizes and margins gives the measured sizes and their causes.


Operation
=========

A request carries the bridge domain, the source endpoint, the segment identifier (VNI), the packet context, the head
cell and the inner length. It enters through a skid station at the west edge of slice 0 or 1, waits in a queue per
pipe in the spine, and is admitted round robin over the four pipes, one request per cycle. Admission reads the head
entry, which holds the member count, the first node and the EVPN label. The head sets the context's reference count
to the member count and starts the walk.

A member node holds 16 endpoint slots, the number of valid slots, the next node and a last flag. The node-to-next
loop takes two cycles, so the walker interleaves two walks on alternate cycles. Node bank bits 1:0 select the bank,
and each bank takes a read per cycle, so two walks in one bank still read a node per cycle. The walker stays one
node ahead of the dealer, which therefore knows the end of a list before it deals its last members.

The dealer keeps the walker's nodes in a queue of three and moves the head node, all 16 slots at once, into a ring of 64
member positions once the count init of its packet has been accepted. Members are dealt from the ring, never straight
from a node, up to eight per cycle and one per record lane, starting where the previous deal ended. Each copy lane of a
slice has its own bit of ``mem_ready``, and a lane whose bit is low is skipped, so one blocked record lane holds neither
the other lane of its slice nor the other slices, which keep their full rate. A lane's bit also falls in the cycle after
its attach register waits, once its header stage has been blocked for 32 cycles in a row (``BLOCK_LIMIT``), and while
its copy queue holds more than 34 copies (``COPY_CLOSE_LEVEL``). The members that a long-blocked lane already holds
then drain into its copy queue, so its station holds no tag that the other lanes need. The dealer registers the slices'
``mem_ready`` and ``mem_tag_busy`` at its input and drives every signal toward the slices from a register. The packet
descriptor goes to all four slices with a 4-bit tag at least three cycles ahead of the packet's first member, and each
member carries the tag. A slice holds 16 descriptors by tag. A tag is dealt again once its last member has left the ring
and no slice's ``mem_tag_busy`` shows it.

In the slice, the source endpoint's entry is read once per packet and the member's entry once per member. Both come from
an endpoint table of 2,048 entries held in eight banks, with SEC-DED over each entry, and from a cache of the eight
entries most recently read from the banks, replaced first in, first out, so a hit does not keep an entry. Source entries
are also kept in a source cache of eight entries, which member reads never evict. A member waits in the member station
of its lane until its packet's source entry is present, and then takes the descriptor and source fields into an attach
register, so no later stage reads the descriptor table. After correction the copy is pruned, dropped or built. A built
copy goes past the copy queue into the header builder unless the builder is blocked, and the record leaves through a
skid station at the slice's east edge. Records of slices 0 and 1 cross the spine and pass a second skid station inside
slice 2 or 3 before they reach the east port.

Every record returns one done from the traffic manager, and each pruned or dropped copy returns one drop report from
its slice. Each subtracts one from the context's count, and the context is released when the count reaches zero.

.. table:: Memories

   ==================  ==================  ==================  =====  =====================================================
   use                 unit                macro               count  organisation
   ==================  ==================  ==================  =====  =====================================================
   flood-list heads    ``ire_heads``       fakeram7_2048x39    2      bridge domain bit 11 selects the macro, bits 10:0
                                                                      the word
   member lists        ``ire_walker``      fakeram7_256x256    4      node bits 1:0 select the bank, bits 9:2 the word
   reference counts    ``ire_refcount``    fakeregfile_64x64   16     context bits 3:0 select the bank, 9:4 the word,
                                                                      12:10 the byte
   top                                                         22
   endpoint table      ``ire_ep_lookup``   fakeram_256x128     8      XOR bank hash of the index, index bits 10:3 the word
   copy queue          ``ire_copy_queue``  fakeram7_64x256     2      one macro per copy lane, 64 copies of 256 bits
   slice                                                       10
   engine                                                      62     the top's 22 and four slices of 10
   ==================  ==================  ==================  =====  =====================================================

Each macro sits behind a thin wrapper, and the project's behavioral models follow the pins and the
read timing of the kit's LEF and Liberty views. The register file returns the old word when one address is read and
written in the same cycle, and the reference-count forwarding relies on that.


Clocks and modes
================

The main clock ``clk`` has a period of 677.9 ps. The AXI4-Lite clock ``axi_clk`` (1355.8 ps) is produced outside the
engine by dividing ``clk`` by two, and its rising edges coincide with those of ``clk`` at the engine's boundary. The
two clocks are declared related, so each path between them is an ordinary timed path of one ``clk`` period, and no
synchronizer sits between them. Their trees are balanced against each other at the crossing registers.

Two rules keep the crossing correct in logic as well as in timing. A signal that the main domain sends to the AXI
domain stays stable for at least two ``clk`` cycles, so at least one ``axi_clk`` edge samples it. The main domain
samples each signal from the AXI domain on each ``clk`` edge and acts on a change, so an AXI-domain level held for
two ``clk`` cycles is acted on once. The register access between the two domains is a four-phase request and
acknowledge, whose levels are held until the other side has answered and which satisfies both rules for any phase.

There are two modes. In ``func`` both clocks run at their rated periods. In ``shift`` both clocks run at 10 ns from
the tester and the scan ports are timed with 3.0 ns of external delay. There is no asynchronous clock.


Resets
======

``rst_n`` resets the main domain and ``axi_rst_n`` the AXI domain. Both are active low and may be asserted
asynchronously. Each reset passes through a synchronizer, which makes two versions of it: ``ire_die_reset_sync`` for
the top's two resets, which come from the die's pins, and ``ire_reset_sync`` at each slice's ``rst_n`` pin, which the
top drives from its synchronous main reset.

.. table:: Reset versions

   ==============  ===========================  ===========================  ==============================================
   version         assertion                    release                      use
   ==============  ===========================  ===========================  ==============================================
   ``rst_gate_n``  asynchronous                 two edges after rst_sync_n   gates the handshake outputs of the ports
                                                (one in a slice)
   ``rst_sync_n``  after two flops              after two flops              synchronous reset of all logic of the domain,
                                                                             and the "in reset" level that the other
                                                                             domain reads
   ==============  ===========================  ===========================  ==============================================

Scan flops have no reset pin, so all logic uses the synchronous version. A reset that asserted asynchronously into
synchronous logic would change D inputs inside the setup window, and the other domain could only learn of it through
an untimed path. The synchronous version avoids both. The handshake outputs are gated by the asynchronous version, so
no transfer can complete at the first edge after the reset asserts, even though the registers behind them clear only
once the synchronous version has asserted. At the top each gate is a chain of two flops that the reset input clears
at once, the first sampling the synchronous version and the second the first, so it opens two edges after that
version releases, whichever edge the synchronizer takes the release on, and never while the logic behind its ports
is still in reset; the reset input reaches only two-flop chains, as sign-off's crossing check requires of an
asynchronous reset. In a slice each gate is one such flop, which opens one edge after the slice's synchronous
version, since the slice's ``rst_n`` is already synchronous to ``clk``. The synchronizers' flops have no scan twin,
and in ``scan_mode`` both outputs are held released.

The top has one synchronizer per domain. The main one has five gate outputs, for the west ports, the request queues,
the done and release stations at the centre channel's mouth, and the record ports of each east slice. Each slice has
two on its ``rst_n`` pin, ``u_reset_west`` and ``u_reset_east``, one beside each edge. Each gates only the handshake
outputs on its own edge, so no gate flop drives pins on both edges. The west one also resets the feedthrough stations,
and the east one the rest of the slice. The top drives every slice's ``rst_n`` from its main-domain ``rst_sync_n``,
not from the raw ``rst_n``. All synchronizers of the four slices then enter and leave reset on the same edge, two
cycles after the spine. Synchronizers on the raw reset could resolve an asynchronous edge on different cycles, and an
endpoint table write in flight would then land in some of the four replicas and not in the others.

On the request ports the top gates both directions alike. ``req_ready`` and the valid that the top passes to the
slice's request station are both gated by a register that is open only outside reset and the count sweep, and by the
top's west gate. Otherwise the station would take a request that the pipe never saw accepted. On the record ports only
``rec_valid`` is gated by the top, with the gate of its east slice, because the slices enter reset two cycles after
the spine. ``rec_ready`` passes into the slices ungated, since its 271 ps of input delay leaves no time for a gate,
and inside the slice it meets only the slice's own east gate. In the two cycles between the top's gate and the
slice's, a slice can therefore hand over a record that the port never shows, and that record belongs to a packet that
the reset drops anyway.

A main reset clears all registers of the main domain, including the configuration, and is followed by a sweep of 64
cycles that zeroes the 1,024 count words. Table contents survive it. An AXI reset clears only the AXI interface and
its side of the register access, and traffic continues. The Beaver-IRE interface specification gives the effect of
each reset at the ports and the derivation of the minimum lengths: 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk``
cycles for ``axi_rst_n``.


Pipeline and latency
====================

Cycle n in the tables below is the n-th clock cycle after the edge at which the request transfers at the west port,
and the named unit holds the request's data in its registers during that cycle. The first record is presented at the
east port in the cycle given in the latency table and transfers at the edge that ends that cycle when ``rec_ready`` is
1. The latency figure is the number of ``clk`` edges from the request's transfer to its first record's transfer,
without contention and with ``rec_ready`` held at 1.

.. table:: Top pipeline

   =====  ===========================  ====================================================================================
   cycle  unit                         work
   =====  ===========================  ====================================================================================
   1      request station, slice 0/1   skid station at the slice's west edge, ready registered back to the port
   2      ``ire_req_queue``            one queue per pipe, deep enough for the ready round trip
   3      ``ire_admit``                admission register, round robin over the four pipes, head address into its SRAM
   4      ``ire_heads``,               head data, walk started, count init queued, first node address into its bank,
          ``ire_walker``               descriptor into the dealer's output register
   5      ``ire_walker``,              node data into the dealer's node queue, descriptor at the slices' ports, count init
          ``ire_dealer``               accepted by the reference counts
   6      ``ire_dealer``               head of the node queue moved into the member ring, all 16 slots at once
   7      ``ire_dealer``               members dealt from the ring, up to eight
   8      ``ire_dealer``               output register, members at the slices' ports
   =====  ===========================  ====================================================================================

.. table:: Slice pipeline

   =====  ===========================  ====================================================================================
   cycle  unit                         work
   =====  ===========================  ====================================================================================
   6      ``ire_slice_input``          descriptor input register, source entry looked up in the cache, source read issued
                                       on a miss
   7      ``ire_ep_lookup``            source entry read from its bank
   8      ``ire_ep_lookup``            source word registered and corrected, its fields into the descriptor table
   9      ``ire_slice_input``          member input register
   10     ``ire_slice_input``          member station, left once the source entry is present
   11     ``ire_slice_input``,         attach register with every field attached, member looked up in the cache, a miss
          ``ire_ep_lookup``            queued for its bank
   12     ``ire_ep_lookup``            per-bank queues, up to one read per bank and four in all
   13     ``ire_ep_lookup``            endpoint entry read from its bank
   14     ``ire_ep_lookup``,           read word registered, syndrome and correction, entry into the lane's reorder buffer
          ``ire_secded``
   15     ``ire_prune``                head of the reorder buffer, pruning, drop staged, checksum part of the length and
                                       destination address
   16     ``ire_copy_queue``,          copy queue output register (the copy passes the queue), header fields and IPv4
          ``ire_header``               checksum completed
   17     record station               skid station at the east edge, drives the port in slices 2 and 3
   18     feedthrough station          records of slice 0 or 1 after crossing the spine, at the west edge of slice 2 or 3
   =====  ===========================  ====================================================================================

A member whose entry is in the slice's cache skips the bank queue, the read and the registered word. It enters the
reorder buffer in cycle 11 and reaches the record station in cycle 14, or the feedthrough station in cycle 15. The
source entry is present by cycle 9 whether or not it was cached, before the member reaches the station, so the
source's cache state does not change the latency of an uncontended request. The header has one stage. The
configuration's part of the IPv4 checksum is summed ahead over two cycles whenever the configuration changes, and the
part from the length and the destination address is summed during pruning and stored with the copy.

.. table:: Latency against the limit

   ===========================================================  ======  =====  ======
   path                                                         cycles  limit  spare
   ===========================================================  ======  =====  ======
   request to first record, slices 2 and 3, member cached       14      18     4
   request to first record, slices 0 and 1, member cached       15      18     3
   request to first record, slices 2 and 3, member not cached   17      18     1
   request to first record, slices 0 and 1, member not cached   18      18     0
   ===========================================================  ======  =====  ======

The latency run of the engine testbench at commit c137877 measures 14 to 18 cycles over its 16 requests and prints
``FIGURE latency_cycles 18``. The worst path meets the limit with no cycle to spare, so the bus plan can add no station
to the request, descriptor, member or west record buses. The paths of cycles 4 and 5 run from an SRAM output to an SRAM
address (head data to the first node address, node data to the next node address) and are the tightest in the spine.
The fake SRAM models give 218 ps from clock to data and 50 ps of setup, which leaves about 390 ps of the cycle for
logic and wire before derating, so the head and member arrays are placed with the walker between their pin edges and
these paths may use SLVT cells. The SRAM figures come from typical-only models and are estimates.


Throughput
==========

Sustained throughput is two copies per slice per cycle, eight per engine, which is 8 x 1.475 GHz = 11.8 G copies/s.
It holds for lists of eight members or more, since admission takes one request per cycle. The stages meet it as
follows.

* The walker reads a node of up to 16 members every cycle, twice what the dealer deals.
* The dealer moves a whole node into its ring in one cycle and deals eight members per cycle from the ring. The lanes
  that are open take the ring positions in order from the read position, so a lane that is not ready is skipped
  instead of stalling the others.
* Each copy lane has its own ``mem_ready`` bit, so a record lane whose ``rec_ready`` has gaps closes only its own
  member lane. The ready round trip is 5 cycles: the slice's ``mem_ready`` register, the dealer's input register, its
  rank register, the deal, and the dealer's output register. Members dealt against an old ready can reach a lane up
  to five cycles after its ready falls. A lane's station therefore holds 15 members, and its ready stays up while it
  holds at most 8 in its station and input register, which lets a lane attach a member every cycle until members
  dealt after ready rises arrive.
* Each slice must retire two copies per cycle. The lookup issues up to four bank reads per cycle against two copies
  retired, and the cache serves repeated entries (one host's burst, or a short list repeated by one bridge domain)
  without a bank read. The source cache keeps a packet's source read off the banks once the slice has seen that
  source, so member reads rarely wait behind a source read.
* Two misses of one cycle in one bank, or a member read behind a source read, return a cycle or more late. A lane
  takes at most one member per cycle and sends at most one record, so a record slot lost to a late read is never made
  up. The lane's reorder buffer therefore holds an entry accepted behind others until 3 cycles after its read would
  have returned without a conflict (``RETIRE_SLACK``), and a lane in steady flow absorbs conflicts of up to 3 cycles
  without an idle cycle at the port. The entry that opens an empty lane is not held, so the first record of a request
  keeps the latency above, and later records of a busy lane leave up to 3 cycles later. Once the lane has run for the
  hold time, an entry whose word is in may leave early in a cycle that no due entry fills, so a gap in the members
  dealt to the lane is bridged from the same slack. The buffer holds 9 entries per lane, the eight that steady flow
  keeps in use and one for a read later than the slack.
* The bank is an XOR hash of the index (bits 2:0, 5:3, 8:6 and 10:9). With the plain low bits as bank, lists with
  stride 2, 4 or 8 would put every lookup into one bank and halve the slice's rate.
* The copy queue macro has one port. A copy is written to it only when the header stage is blocked, and a stored copy
  is read only in a cycle without a new copy, or once it has waited 64 cycles. The queue keeps one bit per cycle of the
  last 63 cycles, set where a copy was written, and counts the stored copies older than that, so the copy at the head is
  read in its 64th cycle of waiting, or as soon as the header stage can take it after that. While the header stage is
  blocked, the head is read ahead, and a new copy that arrives meanwhile is written and the head read again later, so
  a closed lane keeps taking copies. A lane holds at most 27 members ahead of its queue (input register, station,
  attach register, reorder buffer and the prune stage's output), and its close takes two registered cycles. The lane
  therefore closes while its queue holds more than 64 - 27 - 3 = 34 copies, a word read ahead included, and the
  station of a slow lane still drains into the queue once the lane is blocked. Copy order is free within and across
  lanes.
* The reference counts take up to eight dones and four drop reports per cycle. Same-context dones of one cycle are
  combined first and wait in a queue per done lane and bank group. Each bank chooses its next operation a cycle ahead
  and forwards its result to a following operation on the same word, so one context can take an operation every
  cycle. Releases leave each bank through a release queue of three entries.

The workload run measures ``copies_per_cycle`` as records transferred at the east port divided by cycles, over a
steady window that excludes fill and drain, with no pruned copies in the window. At commit 6bf3869 it measures 8.00 in
all seven phases, with no idle lane cycle in any window (4,096 records over 4,096 lane cycles, and 4,025 over 4,025 in
the phase with ``rec_ready`` gaps on lane 5). With the testbench's seeds 2 to 12 it also measures 8.00 in every phase.
Before, with one ``mem_ready`` per slice and no retire slack, the same run measured 7.96 in the phase with gaps,
because slice 1's ready also closed lane 1, and 7.99 in three other phases, because of bank conflicts in the lookup.

The same testbench runs at the other lane counts (``tests/lanes/run.sh``, commit 26fd2e7). At 1 lane the workload
measures 4.00 records a cycle in all seven phases. At 3 lanes it measures 12.00 in four phases and 11.99 in the
mixed one, and 8.00 in the two phases whose lists have 8 members, since admission takes one request per cycle. The
first record of a request on an idle engine takes 14 to 18 cycles at both settings, and the latency run's figure is 18
cycles, as at 2 lanes.

With one record lane held closed, the other seven carry 7.00 records a cycle in the testbench's throughput run on
lists of 8 members, where admission supplies 8. On four draws of 16 lists of 1 to 16 members, offered the same
requests with every lane open and with lane 0 closed, they carry 7.00, 6.89, 6.52 and 6.93 where 7.86, 7.51, 6.84
and 7.82 are carried with every lane open (commit 36eb267). With a lane that is ready one cycle in four and then
closed, the other seven carry 6.06 to 6.85 where 6.11 to 7.41 are carried with every lane open, since the lane closes
once its copy queue holds more than 34 copies. Near the lanes' capacity the dealer takes a node into its ring only
while a room test passes that counts whole rows ahead, which leaves the lanes beside a closed one up to 5% short of
what they are offered, so the testbench's bound of 0.95 of the open rate is missed on about one draw in 76. At 1 and
3 copy lanes the lanes beside a closed lane carry 3.00 and 7.89 to 9.41.


Floorplan
=========

The die is square. The four slices sit 2 x 2 around a vertical spine that holds the top's logic and memories.
Slices 0 and 2 are placed R0 and slices 1 and 3 MX, so that the south edge of each slice faces the channel at the
die's centre line. The east pair is not mirrored east to west, because records and feedthroughs run west to east in
every position. The record pins of a west slice then line up with the feedthrough inputs of the east slice in its
row, and the record bus crosses the spine straight on M6.

.. table:: Pins of the slice definition

   =====  =============================================================================  ======
   edge   signals                                                                        pins
   =====  =============================================================================  ======
   west   ``ftin_*`` 1,028, ``rqin_*`` 196, spine interface copy ``w_*`` 366              1,590
   east   ``rec_*`` 1,028, ``ftout_*`` 1,028, ``rqout_*`` 196, spine interface copy        2,618
          ``e_*`` 366
   south  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``pos_east``,                   21
          ``scan_in[7:0]``, ``scan_out[7:0]``
   north  none                                                                           0
   =====  =============================================================================  ======

The spine interface is pinned on both edges near the south end, because the spine lies east of the west slices and
west of the east ones. The strap ``pos_east`` selects the live copy (``w_*`` in slices 2 and 3, ``e_*`` in slices 0
and 1) and stops the clock of the feedthrough stations that the position does not use. The top ties the inputs of the
unused copy and leaves its outputs open. The request feedthrough is live in the west slices and the record
feedthrough in the east slices.

.. table:: Pins of the die

   =====  =================================================================  ======
   edge   signals                                                            pins
   =====  =================================================================  ======
   west   ``req_*`` (4 x 98)                                                 392
   east   ``rec_*`` (8 x 514), ``done_*`` (120), ``rel_*`` (30)              4,262
   south  ``s_axi_*`` and ``irq`` (121), clocks, resets and scan (78)        199
   north  none                                                               0
   =====  =================================================================  ======

Strips along the west and east die edges hold the port buffers, 5 um wide in the west and 7 um in the east, where
the buffers of 4,112 record ports stand beside the east slices' record pins. The request pins line up with the
``rqin_*`` pins of slices 0 and 1, and the record pins with the ``rec_*`` and ``ftout_*`` pins of slices 2 and 3.
Done returns and releases enter through the east end of the centre channel, with one station at its mouth and a
second beside the count banks. The south pins sit within the spine's width.

The spine holds, from south to north, the AXI slave, the register file and the table sequencer at the south end, and
then at the centre line the request queues, admission, the walker, the dealer and the reference-count dispatcher. The
head and member-list SRAMs stand next to the walker, with the walker between their pin edges, and the count banks next
to the dispatcher. The top's flow holds the registers of the south end's three units in the lowest 110 um of the
spine during its first global placement, since the placer otherwise split a counter of the register file between
the south end and the event sources at the centre (``runs/ire_engine_place.rst``). In each slice the endpoint banks
face each other in pairs across shared pin channels, the input
registers of the spine interface sit at the south end between its two pin copies, each output register of the spine
interface stands beside its own pin, and the copy queues, header builders and record station sit at the east edge. The feedthrough buses cross the slice over the macros on M6.

The slice routes on M1 to M6 and the top on M1 to M7, where M7 carries the top's vertical wires over the slices. M8
and M9 carry power only. The slice grid has M1 and M2 rails and M5 and M6 straps, and exposes its M6 straps as pins.
The top reaches them through M7 straps that cross the slices, fed from an M8 and M9 mesh whose M9 straps take the
bumps. The top's M5 and M6 straps have a pair pitch of 5.4 um and its M7 straps 10.8 um. M8 and M9 carry 1.8 um
straps at a pair pitch of 5.6 um, as wide and as close as the kit's rules for wide metal allow, since neither layer
carries a signal. A bump feeds every M9 strap of its own rail under its pad.


Sizes and margins
=================

Area
----

The macro areas follow from the LEF sizes.

.. table:: Macro area

   ===================  ==============  ==========  =====  ============
   macro                size (um)       area (um2)  count  total (um2)
   ===================  ==============  ==========  =====  ============
   fakeram_256x128      16.72 x 84.0    1,404.48    8      11,235.84
   fakeram7_64x256      33.25 x 46.8    1,556.10    2      3,112.20
   slice                                                   14,348.04
   fakeram7_2048x39     20.33 x 166.6   3,386.98    2      6,773.96
   fakeram7_256x256     33.25 x 84.0    2,793.00    4      11,172.00
   fakeregfile_64x64    8.36 x 28.0     234.08      16     3,745.28
   spine                                                   21,691.24
   ===================  ==============  ==========  =====  ============

The outlines were planned from the slice's synthesis at commit d26c096, before any layout. Utilization is the area of
cells and macros over the whole core area, as the sign-off placement check counts it, so macro keep-outs and channels
come out of the cells' share. It starts at 66% in each slice for die cost. With every flop counted as its scan twin
the d26c096 netlist held 11,751 um2 of cells (place_10), so a slice core needed (11,751 + 14,348) / 0.66 = 39,544
um2, which the slice flow sizes at a height 1.30 times its width, 174.4 x 226.7 um. The square die must equal two
slices and the 8 um centre channel (2 x 226.7 + 8 = 461.5 um) in height, and two slices, the spine and the two port
strips (3 + 174.4 + 106.6 + 174.4 + 3 = 461.5 um) in width. Two rows of endpoint banks (2 x 84 um) fit in the
226.7 um height with room for the copy queues and the input stations. The spine would need 91 um at 66% for the
planned 6,000 um2 of cells. It is 106.6 um wide because it also holds the repeaters and stations of the buses that
run along it or cross it, and a column of head arrays beside a column of member banks with the walker between them.
The head and member-list columns stand 10 um back from the slices, where the wires of the spine-side pins climb to M5
and M6.

The slice flow sizes the core by the same rule from the cells that synthesis gives, and the top's floorplan derives
the die and the spine from the slice's outline, so the built outlines follow the measured cell counts.

.. table:: Outlines, planned and built

   ====================  =====================  ======================================  =================================
   figure                planned                built                                   run
   ====================  =====================  ======================================  =================================
   slice                 core 174.4 x 226.7 um  die 181.3 x 235.2 um, core 1.08 um      u14
                                                inside each side
   slice utilization     66.0%                  66.6% at the floorplan, 70.6% placed    u14
   port strips           3 um each              5 um west, 7.864 um east                w17
   spine width           106.6 um               102.9 um                                w17
   centre channel        8 um                   7.848 um                                k4
   die                   461.5 um square        478.4 um square                         w17
   spine cell area       6,000 um2              7,521 um2 synthesized                   k4
                                                11,530 um2 routed                       signoff_engine_1
   ====================  =====================  ======================================  =================================

The only channel is the one at the centre line, between the north and south slices. The slices abut the spine,
which is the top's own placement area.

Cells
-----

.. table:: Cells against the specification's estimates, ``COPY_LANES`` = 2

   ===========================  ========  ===========  ============  =============================================
   level                        estimate  synthesized  after layout  runs
   ===========================  ========  ===========  ============  =============================================
   slice                        65,000    77,886       110,972       u14, ``scripts/figures.py slvt``
   top's own logic              35,000    53,684       86,759        top run w17, ``scripts/figures.py slvt``
   engine, four slices and top  295,000   365,228      530,647       u14 and w17, ``scripts/figures.py slvt``
   ===========================  ========  ===========  ============  =============================================

The slice's count has followed its RTL. Registering every spine input and giving each spine output a register for
each pin copy took it from 69,940 cells (d26c096) to 71,368 (d1558d9, run record First placements of the slice), and
loading each drop report's pin copy on its own pin's ready took it to 72,319 (place_15). The throughput fixes then
added a ``mem_ready`` per copy lane, the source cache of eight entries and reorder buffers of 9 entries with their
retire slack, which gave 78,099 cells with 17,830 flops at commit 5b12470 (place_17, run record Sustained throughput
of the workload run). The RTL of build k3 chooses each reorder head from registers alone, gives the packet
descriptor a register at each edge and adds ``copy_full`` registers in the prune unit, so that the drop report's
valid drives only its reset gate and its load stands beside its pin. It synthesizes to 75,091 cells with 18,028
flops and 2 clock gates. No run counted the cells of each of these changes alone, so the 3,008 fewer cells than
place_17 are not shared out among them. The RTL of build t4 takes the request and record ports into two-entry queues
(``ire_port_queue``), whose output multiplexers and head-pointer copies bring the slice to 76,549 cells. The mends of
design review rows DR-24 to DR-28 (each copy queue's write history and age count, the lane close and the second gate
flop of each edge) bring it to 78,348 cells with 18,270 flops in build u10, and the copy queue's drain beside a closed
lane (row DR-29) to 78,053 cells with 18,270 flops in run u13, and the backlog close beside a slow lane (row DR-30)
to 77,886 cells with 18,272 flops in run u14. Synthesis also keeps every register of the RTL one for one, which costs
about 5% of the cells (Tools, section Files). Scan turns flops into scan flops one for one and adds area but no
cells.

The top had 52,187 cells with 11,834 flops at engine_place_39 and 53,545 at signoff_engine_1. Build k4 synthesizes to
53,488 cells with 12,131 flops and 38 clock gates, which are the gates of the spine RAMs' clocks (section Clock
gating and scan). No record breaks the top's count down by unit, so its excess over the estimate has not been traced
to units. Both levels stay under the specification's ceilings of twice the estimate (130,000 and 70,000).

Layout adds the clock trees, the port buffers and the buffers of timing and hold repair. The after-layout column
counts the logic cells of each eco stage's DEF as ``scripts/figures.py slvt`` counts them, without taps, fill and
decap. The slice of run u12 (the layout of u10) holds 104,434 cells, and the top of run w15 87,971 of its own. Against
the specification's figure of about 295,000 placed cells, the engine holds 505,707 (4 x 104,434 + 87,971), 71% more. The slice held
106,183 cells in build t19, 108,616 in build t4, whose eco stage padded hold to 15 ps, and 111,537 in build k3.


Pins against tracks
-------------------

M4 and M6 are horizontal, with pitches of 48 nm and 64 nm, and M5 and M7 are vertical with the same pitches (the
ASAP7 technology LEF). Pins on the west and east edges use M4 and M6, and pins on the south edge M5. The count below
allows one pin on every second track, which leaves a free track between pins for access.

.. table:: Pin sites per edge

   ===================  ===========  ===============  ===========  ======  ===========
   edge                 length (um)  layers           pin sites    pins    share
   ===================  ===========  ===============  ===========  ======  ===========
   slice west           226.7        M4, M6           4,132        1,590   38%
   slice east           226.7        M4, M6           4,132        2,618   63%
   slice south          174.4        M5               1,816        21      1%
   die west             461.5        M4, M6           8,411        392     5%
   die east             461.5        M4, M6           8,411        4,262   51%
   die south (spine)    106.6        M5               1,110        199     18%
   ===================  ===========  ===============  ===========  ======  ===========

A 226.7 um edge has 4,723 tracks on M4 and 3,542 on M6. The east slice edge, the fullest, keeps a third of its pin
sites free.

The centre channel's east half carries 120 done and 30 release signals and the 42 south pins of slices 2 and 3. Its
8 um give 166 tracks on M4 and 125 on M6 (M2 is left to the station cells), and the 192 signals take 66% of them.
The record bus of one row crosses the spine on 1,028 of the 3,542 M6 tracks of the row (29%).

IR drop
-------

Static IR drop may reach 3% of the supply on each rail. The drops of the two levels add at a slice's rails, so the
limit is shared as 1.0% inside the slice, from its M6 strap pins to the M1 rails, and 2.0% at the top, from the bumps
through M9 and M8 down to the slices' strap pins and to the spine's rails. The top takes the larger share because
its mesh carries the current of the whole die over the longer path. At the nominal 0.7 V the shares are 7 mV and
14 mV.

.. table:: SRAM power used for IR analysis (estimates from the specification)

   ===================  =========  ======  ==========
   macro                each (mW)  count   total (mW)
   ===================  =========  ======  ==========
   fakeram_256x128      1.3        8       10.4
   fakeram7_64x256      1.3        2       2.6
   slice                                   13.0
   fakeram7_2048x39     2.0        2       4.0
   fakeram7_256x256     2.0        4       8.0
   fakeregfile_64x64    0.5        16      8.0
   spine                                   20.0
   engine                                  72.0
   ===================  =========  ======  ==========

The cell power comes from the activity of the workload run on the routed design. The Beaver-IRE integration notes,
section Power, give the figures of each level.

Threshold voltage mix
---------------------

SLVT cells may make up at most 32% of the cells of each level, which keeps the engine within the same share. LVT
cells are unrestricted. Synthesis maps to LVT, and SLVT cells enter only through timing repair of failing paths,
first the SRAM-to-SRAM paths of the walker.


Clock gating and scan
=====================

Clock gates are ICG cells behind the wrapper ``ire_clock_gate``, with the test enable on ``scan_en``, so all clocks
run during shift. The stations of the unused feedthrough in each slice are gated off by ``pos_east`` (the record
feedthrough in slices 0 and 1, the request feedthrough in slices 2 and 3). Other register groups that are often idle
may be gated as well.

Each spine RAM's clock is gated by its access, with the test enable on ``scan_en``. A count bank's read clock is
enabled by its ``issue`` and its write clock by its write enable, and a head bank's clock by its chip enable. A node
bank's own chip enable comes from head data too late in the cycle for the gate's latch, so the four node banks'
clocks are enabled in every cycle that accesses any node bank. The gates are needed because the kit's Liberty charges
every clock edge of a fake SRAM whatever its enables, about 4 mW a clock pin at 1.475 GHz. Clocked every cycle, the
16 count banks drew 129 mW at the spine's north end and the top's static IR drop reached 12.2%. Gated, they draw
16.1 mW in the workload run. The RAMs change read data only at an enabled edge, so a stopped clock changes nothing
that the logic reads. The top therefore has 38 clock gates: two for each count bank and one for each head and node
bank.

Scan is full and uses mux-D flops. The ASAP7 scan flop SDFH has only a QN output, so each stage of a chain inverts,
and the scan shift simulation expects the inverted pattern. A chain never mixes clock domains. Each slice has 8 chains
and the top 4 of its own, and each chain has a pair of die ports.

.. table:: Scan chains

   ============  ==========================  ==================================
   die ports     chains                      flops
   ============  ==========================  ==================================
   8s to 8s+7    the 8 chains of slice s     all flops of the slice
   32 to 34      top chains                  main-domain flops of the top
   35            top chain                   AXI-domain flops of the top
   ============  ==========================  ==================================

The flops of the reset synchronizers stay off the chains. Chains are stitched after the first global placement.
The flops of one clock domain are cut by height into one stripe per chain, each with the domain's flop count divided
by its chains and rounded up, so the last chain of a domain takes what remains and may be a few flops shorter. Each
stripe is walked west to east and back in bands. The RTL ties the scan outputs to 0 and leaves the scan inputs
unread.


Long buses
==========

.. table:: Stations of the long buses

   ===========================  =============================================================  ==============================
   bus                          path                                                           stations
   ===========================  =============================================================  ==============================
   requests                     west port, west edge of slice 0 or 1, across the slice on M6,  1 in the slice (cycle 1), then
                                spine at the centre line                                       the spine's queue (cycle 2)
   packets and members          dealer at the spine centre, spine-side edge of each slice      the dealer's output register
                                near its south end                                             (cycles 5 and 8), the slice's
                                                                                               input register (6 and 9)
   slice ready and tag busy     spine-side edge of each slice, dealer                          the slice's register of the
                                                                                               live pin copy, the dealer's
                                                                                               input register
   west records                 east edge of slice 0 or 1, across the spine on M6, west edge   1 in the east slice
                                of slice 2 or 3, across that slice on M6, east port            (cycle 18)
   done returns and releases    east port, centre channel, count banks in the spine            1 at the channel mouth and 1
                                                                                               beside the count banks, each
                                                                                               way
   table bus                    table sequencer at the spine's south end, each slice's         2 in the spine each way, then
                                spine-side edge                                                the slice's input register
   drop reports                 each slice's spine-side edge, count banks                      the slice's register of the
                                                                                               live pin copy, 1 in the spine
   ===========================  =============================================================  ==============================

The bus plan gives each bus its repeaters, layers, measured slack and cycle count, and must agree with the RTL and the
latency table above. The budgets at the slice's ports are derived in Beaver-IRE slice port budgets.


Verification of the slice
=========================

The slice is tested where it stands, by the top-level testbench, with all four copies present as instances of the
engine. Its behaviour is only defined together with the spine's dealer, the packet tags and the reference count, so a
bench of the slice alone would need a second model of the spine, which would itself need verifying. The slice's
hardened netlist is checked by the same bench at the netlist level, and its port budgets by timing at both levels.
