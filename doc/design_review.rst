========================
Beaver-IRE design review
========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it:
ordinary operation, then limits, errors and mode changes, then budgets. Rows DR-1 to DR-10 come from that review.
Rows DR-11 onward were found while the specification was written, by working cases through the plan and the port and
register rules. Row DR-22 was found by the workload run on the built RTL, and row DR-23 by the top's placement. Rows
DR-24 to DR-30 were found at the engine's ports with legal input after both levels were laid out. The
fixes below are part of the Beaver-IRE design and interface specifications and describe the RTL as built. The test
column names the testbench run, or the layout, synthesis or sign-off run, that covers the case, and the status column
gives its latest result.

For this revision the 12 runs of the engine testbench were run in fn_slice_v3, ``signoff run --only
lock,design,bench,coverage,mutants`` on the slice at commit 36eb267, where every run passes with 0 errors. The
statuses quote its result lines. Rows DR-1 to DR-23 were run before in signoff_slice_t4 and bench_engine, on the RTL
before the mends of rows DR-24 to DR-30, and their statuses still name those runs where fn_slice_v3 gives the same
result.

.. table:: Runs of the engine testbench in fn_slice_v3

   ============================  ======  ======  ==============================================================
   run                           cycles  errors  figures
   ============================  ======  ======  ==============================================================
   ``+test=workload``            31,320  0       8.00 copies per cycle in each of 7 phases
   ``+test=latency``             23,196  0       ``latency_cycles`` 18
   ``+test=lists``               16,894  0
   ``+test=lists +seed=2``       16,862  0
   ``+test=prune_ecc``           21,176  0
   ``+test=tables_axi``          24,650  0       go while busy refused 8 times of 8
   ``+test=reset_main``          8,546   0
   ``+test=reset_axi``           5,944   0
   ``+test=reset_both``          7,314   0
   ``+test=reset_both +seed=3``  7,248   0
   ``+test=count_errors``        6,742   0
   ``+test=throughput``          79,334  0       stored copies within 101 cycles, 7.00 records a cycle beside a
                                                 closed lane on lists of 8, 6.52 to 7.00 on mixed lists, 6.06
                                                 to 6.85 beside a slow lane
   ============================  ======  ======  ==============================================================

The logs print the copies per cycle of each workload phase, the latency of each request, each endpoint rewrite of
tables_axi and the error count of every run. A case inside any other run shows only in its run's error count. The
testbench's code was read for those cases, and where it was found not to hold the case that the test column names,
the status says so.

The layout was made again for rows DR-24 to DR-28 (the slice's run record, section Five RTL mends and the layout
again), once more for row DR-29 with the slice at 66% (runs u13 and w16, the same record's section The 66%
outline), and again for row DR-30 (runs u14 and w17, section The slow lane's close and the spine's registers).
Where the test column names a layout or sign-off run, the status gives the run in the table of runs.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 6 24 15 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - DR-1
     - A 2-member list is followed by an 8-member list. The first packet's descriptor reaches slices 2 and 3, which get
       none of its members, and they pair the next packet's members with it. Copies leave with the wrong context, one
       context underflows and the other is never released.
     - high
     - Each member carries a 4-bit packet tag and each slice holds 16 descriptors by tag. A tag is dealt again only
       after its last member has left the dealer's ring and no slice's ``mem_tag_busy`` shows it.
     - lists: lists of 1, 2, 3 and 5 members among 8-member lists at every starting lane, an invalid head, a head
       count above the list length
     - fixed. Pass in signoff_slice_t4 and bench_engine, lists with 0 errors in 6,014 cycles and in 6,016 at seed 2.
   * - DR-2
     - A burst from one host (one source, 8-member lists) reads the source's bank in every slice every cycle, on top of
       a quarter of the member reads. That is 1.25 reads per cycle on one bank, and about 6.4 copies per cycle.
     - high
     - Each slice caches its eight most recently read entries, corrected, for source and member lookups, and issues up
       to four bank reads per cycle. A table write invalidates the cached index.
     - workload: one source, two sources in one bank, a repeated list whose paired members share a bank.
       tables_axi: a write to a cached index in traffic
     - fixed. Pass in signoff_slice_t4 and bench_engine. The workload phases one_bd_one_source, two_sources_one_bank
       and repeated_list_bank_pairs each give 8.00 copies per cycle (4,096 records over 4,096 lane cycles), and
       tables_axi has 0 errors.
   * - DR-3
     - Requests of one bridge domain walk the same nodes, so two walks are never in different banks. With the bank
       taken from node bits 9:8, a table of fewer than 256 nodes puts every list in bank 0. Either way 8-member lists
       run at 4 copies per cycle.
     - high
     - Two walks alternate cycles whatever their banks, and the bank is node bits 1:0.
     - workload: one bridge domain, and every node below 256
     - fixed. Pass in signoff_slice_t4 and bench_engine. The workload phases one_bd_one_source and nodes_below_256
       each give 8.00 copies per cycle (4,096 over 4,096).
   * - DR-4
     - The copy queue has one port. After one cycle of ``rec_ready`` low on one lane, that lane needs a read and a
       write every cycle and runs at half rate, and a dealer in lockstep holds the other seven lanes with it.
     - high
     - A copy passes the queue whenever the header stage can take it. The queue is written only when that stage is
       blocked, and read only in a cycle without a new copy or after 64 cycles. The dealer skips a copy lane whose
       ``mem_ready`` bit is low, and copy order is free.
     - workload: 1-cycle and 10-cycle ``rec_ready`` gaps on one lane, and one queue filled and drained under full
       input
     - fixed. Pass in signoff_slice_t4 and bench_engine for the gaps, with phase rec_ready_gaps_lane5 at 8.00 copies
       per cycle (4,025 records over 4,025 lane cycles). Not run for the filled queue. No run of the testbench fills
       one copy queue and drains it under full input, and the phase's gaps last 1 and 10 cycles.
   * - DR-5
     - A main reset alone while dones wait at the port. The sweep zeroes the counts, the waiting dones underflow, and a
       context reused after the reset could reach zero early from stale dones.
     - medium
     - Packets in flight are lost, and the pipes' context pools are reset with the engine. Dones of lost packets must
       not reach the port after the reset. A done for a zero count is ignored and counted as an underflow.
     - reset_main: none, some and all dones waiting
     - fixed. Pass in signoff_slice_t4 and bench_engine, reset_main with 0 errors in 8,136 cycles over ten resets with
       none, some or all dones kept waiting.
   * - DR-6
     - An AXI reset alone during a 255-member request returns the configuration to its reset values, and all later
       headers carry source address 0.0.0.0 with a valid checksum.
     - high
     - Configuration is held in the main domain and reset by ``rst_n`` only. The AXI reset clears only the AXI
       interface.
     - reset_axi: at each cycle of a long request and during a long ``rec_ready`` low
     - fixed. Pass in signoff_slice_t4 and bench_engine, reset_axi with 0 errors in 5,928 cycles. It asserts the reset
       at ten points 5 cycles apart in the first 50 cycles after the 255-member request is offered, not at each of its
       cycles, and once with ``rec_ready`` held low for 150 cycles.
   * - DR-7
     - Scan flops have no reset pin. With only a synchronous reset, a registered ``req_ready`` stays 1 until the edge
       after ``rst_n`` falls, and the pipe sees a transfer that the reset discards. ``done_ready``, ``rec_valid`` and
       ``rel_valid`` fail alike.
     - high
     - Each handshake output is gated by the reset version that asserts asynchronously, in the slice by the
       synchronizer of its own edge. Records from the slices, which enter reset two cycles after the spine, are gated
       again at the top. In ``scan_mode`` the synchronizers are held released.
     - reset_main, reset_axi: each reset asserted at ten offsets within a cycle with valid held high
     - fixed. Pass in signoff_slice_t4 and bench_engine, reset_main and reset_axi with 0 errors, each reset asserted
       at ten offsets within a cycle.
   * - DR-8
     - A head written before its node points at a zeroed node (no valid slot, next 0, last 0). The walker reads node 0
       forever, deals nothing and blocks all later packets.
     - medium
     - A walk also ends at a node without valid slots, with ``list_short`` and the count correction. A slot count above
       16 is used as 16 and flagged.
     - lists: heads pointing at a zeroed node, at a self-loop and at a slot count of 20, with live traffic
     - fixed. Pass in signoff_slice_t4 and bench_engine, lists with 0 errors in 6,014 cycles and in 6,016 at seed 2.
   * - DR-9
     - Member node data that feeds the dealer and the slice station in one cycle leaves 10 to 30 ps of negative slack
       on LVT cells. The head-to-node and node-to-next SRAM paths have under 400 ps for logic and wire.
     - medium
     - Node data enters the dealer's node queue and reaches the slices only through the member ring and the dealer's
       output register. With the registered slice interface this gives 14 to 18 cycles to the first record. The head
       and member arrays are placed with the walker between their pin edges, and these paths may use SLVT.
     - flat_2 on builds k3 and k4: slow-corner timing of the paths from the head and member SRAM outputs (Beaver-IRE
       flat timing, section Walker SRAM-to-SRAM paths). latency: ``FIGURE latency_cycles`` at most 18
     - fix built. Latency passes in signoff_slice_t4 and bench_engine with ``FIGURE latency_cycles 18`` (14 to 18
       cycles over 16 requests). Flat timing not re-run. In flat_3 (slice t4, top t5) the walker's node data has 27.5
       ps at SS and head data to a node bank's address 37.5 ps, estimates on the kit's typical-only SRAM views
       (Beaver-IRE flat timing, section Worst paths).
   * - DR-10
     - The units of the plan would synthesize to nearer 30,000 cells per slice than the 65,000 planned.
     - low
     - Cells are counted at the first synthesis and ``COPY_LANES`` is set within 1 to 3 to come nearest. If the count
       is still far off, the planned size is corrected. No logic is added to reach a size. Synthesis gave about
       70,000 cells a slice at ``COPY_LANES`` = 2 (64,669 at commit 317ccf5, 69,940 at d26c096), so the planned
       65,000 stands within 8% and the setting stays 2.
     - synthesis runs (runs/): cell counts of both levels
     - settled. The latest synthesis, that of build t19, gives 76,549 cells a slice and 53,456 for the top's own
       logic (53,451 in build t4; the top's synthesis reads the slice's new views), under the sign-off ceilings of
       130,000 and 70,000 (Beaver-IRE design, section Cells).
   * - DR-11
     - A member read of index i is issued, a table write to i invalidates the cached line, and then the read returns
       the old entry and fills the cache with it. The stale entry serves all later copies until it is evicted, which
       for a busy entry may be never.
     - high
     - A read that was in flight when a table write to its index arrived serves its own copy and does not fill the
       cache.
     - tables_axi: table writes in each cycle around a read of the same index
     - fixed. Pass in signoff_slice_t4 and bench_engine, tables_axi with 0 errors in 12,178 cycles and endpoint 403
       rewritten 0 to 23 cycles after a request.
   * - DR-12
     - A tag is dealt again while a member of its old packet waits behind blocked outputs and still needs its
       descriptor's source entry. The member then takes the new packet's descriptor and source fields.
     - high
     - A member is held at the slice's station until its packet's source entry has arrived, and all fields that later
       stages need are attached there. A tag is freed only after its last member has left the dealer's ring and no
       slice's ``mem_tag_busy`` bit for it is set. The ring's read position is registered once more before the
       compare, which covers the delay of the busy register, so no further wait is needed.
     - lists with ``rec_ready`` gaps, and an assertion in the dealer that no busy tag is dealt
     - fixed. Pass in signoff_slice_t4 and bench_engine, lists with 0 errors and ``rec_ready`` high in 85% of cycles
       in its mixed traffic. The dealer's assertions are compiled into both benches, and none fired.
   * - DR-13
     - Lists of regularly spaced endpoint indices (strides 2, 4 and 8) put every lookup into one or few banks when the
       bank is index bits 2:0, and halve a slice's throughput.
     - high
     - The bank is the XOR of index bits 2:0, 5:3, 8:6 and 10:9.
     - workload: phases with strided lists
     - fixed. Pass in signoff_slice_t4 and bench_engine, with phase strided_2_4_8 at 8.00 copies per cycle (4,096 over
       4,096).
   * - DR-14
     - A reset that asserts asynchronously into synchronous logic changes D inputs inside the setup window, and the
       other clock domain, which stays live, can only learn of it through an untimed path.
     - high
     - Each domain makes two versions of its reset. The fully synchronous one resets all logic and is the level that
       the other domain reads. The asynchronous one only gates handshake outputs.
     - reset_main, reset_axi, reset_both: at ten offsets and in each ``clk`` cycle of an ``axi_clk`` cycle. The
       sign-off crossing check.
     - fixed. Pass in signoff_slice_t4 and bench_engine, reset_main, reset_axi and reset_both (7,204 cycles, and 7,288
       at seed 3) with 0 errors. The crossing check passes on the slice in signoff_slice_t4 (3 of 3 items) and on
       the top of build t5 in so_top_t5_all (4 of 4 items).
   * - DR-15
     - The top and the four slices each synchronize the raw ``rst_n``. Their first flops can resolve an asynchronous
       edge on different cycles, so one slice enters reset a cycle before another. An endpoint write on the table bus
       at that moment lands in some of the four replicas and not in the others, and traffic then depends on the slice.
     - medium
     - The top drives each slice's ``rst_n`` from its own synchronous main reset. Both synchronizers of every slice
       (one per edge) then enter and leave reset on one edge, two cycles after the spine.
     - reset_main: a table write in each cycle around the assertion, then the entry read from each slice. Simulation
       does not show a metastable flop, so the connection is also checked by the sign-off crossing check.
     - fixed. Pass in signoff_slice_t4 and bench_engine, reset_main with 0 errors. A table write is in progress at two
       of its ten resets (1 and 3 cycles before it), not in each cycle around the assertion. Crossing check as for
       DR-14.
   * - DR-16
     - During the count sweep the top holds ``req_ready`` low, but the request station in slice 0 or 1 has left reset
       and raises its own ready. It takes the request that the pipe is still offering, and the pipe offers the same
       request again after the sweep, so the packet is replicated twice.
     - high
     - On the request ports the top gates both directions alike. ``req_ready`` and ``req_valid`` into ``rqin_valid`` are
       both gated by a register open only outside reset and the sweep, and by the top's west gate. On the record ports
       only ``rec_valid`` is gated, by the top's ``rst_gate_n`` output for the record ports of its row. ``rec_ready``
       passes into the east slices' ``rec_ready`` and ``ftout_ready`` ungated, since its input delay leaves no time for
       a gate, and inside the slice it meets the slice's own east gate. A record that a slice hands over in the two
       cycles between the two gates belongs to a packet that the reset drops.
     - reset_main: requests offered through the reset and the sweep, each one's records counted exactly once
     - fixed. Pass in signoff_slice_t4 and bench_engine, reset_main with 0 errors and a request offered on every port
       at each of its ten resets.
   * - DR-17
     - A main-domain answer that lasts one ``clk`` cycle falls between two ``axi_clk`` edges half of the time, and the
       AXI access hangs. An AXI-domain request seen on two ``clk`` edges would start the access twice, and a second
       TBL_CTRL go would start a second table access.
     - medium
     - The register access is a four-phase request and acknowledge. Each level is held until the other side has
       answered, so it lasts at least two ``clk`` cycles and is acted on once.
     - tables_axi: back-to-back reads and writes starting in either ``clk`` cycle of an ``axi_clk`` cycle.
       reset_axi, reset_main: an access pending at the assertion
     - fixed. Pass in signoff_slice_t4 and bench_engine, tables_axi, reset_axi and reset_main with 0 errors. In which
       ``clk`` cycle of an ``axi_clk`` cycle each access of tables_axi starts was not traced.
   * - DR-18
     - ``rel_ready`` held low fills the release queue. If the count stage went on, a context reaching zero would have
       no room for its release and would leak. If the traffic manager held ``rel_ready`` until its dones were taken,
       the two would deadlock once ``done_ready`` falls.
     - medium
     - The count banks stop taking operations while the release queue is full. Dones are taken until the queues in
       front of the banks are full, then ``done_ready`` falls, and no release is lost. The interface requires that
       ``rel_ready`` does not wait for any other port of the engine.
     - lists: long ``rel_ready`` gaps, every context released exactly once
     - fixed. lists passes in signoff_slice_t4 and bench_engine with 0 errors, but it holds no long ``rel_ready`` gap
       (``rel_ready`` is high in 80% of cycles at random), so the case is not run there. count_errors, which holds
       ``rel_ready`` low for about 270 cycles while releases and dones queue, passes with 0 errors in 6,764 cycles.
   * - DR-19
     - A table read of an endpoint entry served from the cache would return the corrected entry without its check
       bits, so software could not read back an injected error.
     - low
     - A table read takes the selected slice's bank for a cycle ahead of traffic and returns the stored 128 bits,
       uncorrected and not counted.
     - prune_ecc: flip masks written and read back from each slice
     - fixed. prune_ecc passes in signoff_slice_t4 and bench_engine with 0 errors in 21,172 cycles, but it reads no
       entry back, so the case is not run there. tables_axi, which reads back from each slice two entries written with
       random flip masks, passes with 0 errors.
   * - DR-20
     - The ECC counters count SRAM reads, and whether a lookup reads the SRAM depends on the cache. A testbench that
       expects one count per copy fails on a faulty entry used by several copies.
     - low
     - The interface defines the counters as counts of SRAM reads, never caches an uncorrectable entry, and bounds the
       count between one and the number of lookups.
     - prune_ecc: single and double errors in source and member entries, counters checked against the bounds
     - fixed. Pass in signoff_slice_t4 and bench_engine, prune_ecc with 0 errors in 21,172 cycles and both ECC
       counters checked against their bounds.
   * - DR-21
     - The register file counts one list error per cycle with any list event. A walk that reports ``slot_over`` at one
       node and ``list_short`` at a later node is counted twice, against one count per walk.
     - low
     - The walker reports all list events of a walk in the same cycle, at the walk's end.
     - lists: a slot count of 20 in the first node of a short list, ``LIST_ERR_COUNT`` checked
     - fixed. lists passes in signoff_slice_t4 and bench_engine with ``LIST_ERR_COUNT`` checked and 0 errors, but the
       case is not run. Its slot count of 20 stands in a one-node list of 16 members that is not short, and no walk of
       the testbench has both an oversized slot count and a short end.
   * - DR-22
     - The workload run on the built RTL misses 8 copies per cycle. In the phase with ``rec_ready`` gaps on record
       lane 5 (slice 1, copy lane 1), slice 1's one ``mem_ready`` falls once lane 5's copy queue is full, the dealer
       skips both lanes of the slice, and lane 1, whose ``rec_ready`` stays high, idles for 15 cycles of the
       512-cycle window (7.96). In the other phases a lane takes one member per cycle and can never make up a record
       slot, so every lookup read that a bank conflict or a source read delays past the lane's backlog leaves an idle
       cycle at the port (7.99 in three phases, 16 idle lane cycles over six phases at commit dc37b9a).
     - medium
     - Each copy lane has its own ``mem_ready`` bit, and the dealer skips only the lane that is closed. Source entries
       also go into a source cache that member reads never evict. The reorder buffer holds an entry accepted behind
       others until 3 cycles after its conflict-free read and lets it go early only once the lane has settled, which
       gives every busy lane 3 cycles of slack. The first record of an idle lane is not held.
     - workload: ``copies_per_cycle`` 8.00 in every phase. ire_slice_tb: the open lane's ``mem_ready`` never falls
       while the other lane has gaps.
     - fixed at commit 6bf3869. Pass in signoff_slice_t4 and bench_engine, every workload phase at 8.00 copies per
       cycle with no idle lane cycle. The slice testbench ire_slice_tb was not run and has no log.

   * - DR-23
     - The done returns enter at the east channel's mouth with 271 ps of input delay, and the count banks'
       dispatcher, which takes them, sits at the spine's north end, about 400 um of wire away. With one station at
       the mouth the path from its register through that wire into the dispatcher's logic misses the 677.9 ps
       cycle by about 780 ps in placement, and with the station beside the dispatcher the path from the port misses
       by 236 ps. Releases have the same shape in the other direction.
     - high
     - Done returns and releases take two stations each, one at the channel's mouth and one beside the count banks.
       Both are skid stations with registered ready, so neither direction's handshake crosses the wire in the same
       cycle. Each done and release takes one cycle more between the port and the counts.
     - all runs; top placement in the run record Engine top placement
     - fixed. Pass in signoff_slice_t4 and bench_engine, all 11 runs. Layout not re-run. The top of build t4 placed
       with 3.1 ps (t4_top), and so_t5, the sign-off of its eco stage t5, failed setup at 2 of 31,350 endpoints, the
       worst by 1.1 ps from ``req_valid[0]``; signoff_engine_t13, the whole run on the eco stage of run t13, passes
       setup (+2.5 ps). The top of build t19, made again on the slice's views of run t18, passes setup at +7.0 ps
       through the eco stage of run t23 (so_t23, signoff_engine_t19).

   * - DR-24
     - A write to ``TBL_CTRL`` with go = 1 and target 3 completes with SLVERR but still loads the target, write and
       slice fields, so a later read of ``TBL_CTRL`` returns the refused word.
     - low
     - The fields of ``TBL_CTRL`` load only on a write that is not refused, for either reason.
     - tables_axi: ``TBL_CTRL`` read back after a refused write of target 3, twice
     - fixed at commit 3590079. Pass in fn_slice_v1, tables_axi with 0 errors in 24,650 cycles. Before the fix the
       run read 0x0000_0013 where 0x0000_0201 was written.
   * - DR-25
     - The copy queue's forced read counts the cycles since its last read, not the wait of the copy at the head. While a
       new copy arrives every cycle, one stored copy leaves every 64 cycles and the k-th waits about k x 64 cycles: a
       record stored during three 2-cycle ``rec_ready`` gaps left 418 cycles after its request.
     - medium
     - The queue keeps one bit for each of the last 63 cycles, set where a copy was written, and counts the stored
       copies older than that. The copy at the head is read in its 64th cycle of waiting, or as soon as the header
       stage can take it after that.
     - throughput: every record of lane 4 within 120 cycles of its request after three 2-cycle gaps
     - fixed at commit bb6f8dd (ring history at 5c1b0ae). Pass in fn_slice_v1: the longest such record took 101
       cycles (``stored_copy_wait_cycles``), against 228 before the fix.
   * - DR-26
     - At ``COPY_LANES`` 1 and 3 the dealer, written for a ring of 8 banks, deals slots past a node's count or never
       writes some, and its binary ring arithmetic fails at 12 banks. Records go to endpoints outside the list,
       contexts are never released, and the busy-tag assertion fires under load.
     - medium
     - The rows that a node fills, each member's valid bit and the write-slot rotation come from the count divided by
       the bank count and its remainder. At 12 banks the bank part of a position is added modulo 12, at 4 banks the
       room test looks 7 rows ahead in a ring of 16 rows, and at 8 banks the logic is the same as before.
     - lists (1 to 24 members one request at a time), workload and latency at 1, 2 and 3 copy lanes
       (``tests/lanes/run.sh``)
     - fixed at commit 7493cef. Pass in ``tests/lanes/run.sh`` 1 and 3 at commit 26fd2e7: lists, lists seed 2,
       workload (4.00 and 8.00 to 12.00 records a cycle) and latency (18 cycles). Before the fix both lane counts
       gave wrong records and the busy-tag assertion fired.
   * - DR-27
     - One blocked record lane keeps most packet tags busy through the members that wait in its station, one of each
       packet, and the other seven lanes fall to 2.18 records a cycle.
     - high
     - A lane's ``mem_ready`` bit also falls in the cycle after its attach register waits, and once its header stage
       has been blocked for 32 cycles. The members that the lane already holds then drain into its copy queue and free
       their tags, and the tag rule is unchanged.
     - throughput: lanes 0 to 3 and 6 held closed for 1,200 cycles in turn, the others at 6.9 records a cycle or
       more
     - fixed at commit e12b7fa. Pass in fn_slice_v1, 7.00 records a cycle on the other lanes with each of lanes 0 to
       3 and 6 closed, against 2.18 before the fix.
   * - DR-28
     - After ``axi_rst_n`` rises, each port gate's own two-flop chain can take the release one edge before the
       synchronizer that resets the AXI logic. The readies then open while the held registers are still in reset, a
       handshake completes, and no response comes.
     - high
     - Each gate samples its domain's synchronous reset and is cleared at once by the reset input, so it opens only
       after that reset releases. At the top, whose resets come from the die's pins, each gate is a chain of two such
       flops (``ire_die_reset_sync``), which opens two edges after it, so that the reset input reaches only two-flop
       chains; in each slice, whose ``rst_n`` is the top's synchronous reset, it is one flop (``ire_reset_sync``),
       which opens one edge after it.
     - ire_axi_tb: the synchronizer's first flop taking the release one edge late, with AW, W and AR held; the reset
       testbenches of both levels
     - fixed at commit 69b1a3b, and the top's gates made two-flop chains at commit f570477 after the top's whole
       run on the one-flop gates failed its crossings check (signoff_engine_w14). Pass in ``tests/unit/run.sh
       ire_axi_tb``, which failed before the fix with AW, W and AR taken and no response in 60 cycles, in reset_main,
       reset_axi and reset_both of fn_slice_v1.
   * - DR-29
     - Beside a closed record lane, lists of mixed lengths give the lane its members with gaps. Its copy queue read
       ahead in the first cycle without a new copy, and while the word read waited for the blocked header stage the
       queue took no copy, so up to about 7 members stayed in the lane's station and held their packets' tags. The
       other lanes fell to 6.56 records a cycle where 7.57 were carried with every lane open.
     - high
     - A copy that arrives while a word read ahead waits is written and the head is read again later, and the forced
       read after 64 cycles takes the macro only while the header stage can take the word. A closed lane then drains
       into its copy queue, which has room for it since row DR-30.
     - throughput: four draws of 16 lists of 1 to 16 members, lane 0 closed for 1,200 cycles, the other lanes at
       0.95 x min(their number, the rate with every lane open) or more, at 1, 2 and 3 copy lanes
     - fixed at commit 4d5585b. Before the fix the run failed at 2 copy lanes (draws 0 and 3, 6.56 and 6.64 against
       a bound of 6.65) and at 3 (draw 2, 7.25 against 8.38). The case compared two windows offered different
       requests, and at commit 688c824 it missed on 5 of 76 draws over seeds 1 to 19 at 2 copy lanes (6.40 where
       6.96 open at the default seed), partly because the closed window was offered fewer members a request. Since
       commit 36eb267 both windows are offered the same requests. ``tests/lanes/run.sh`` then passes at 1, 2 and 3
       copy lanes (6.52 to 7.00 beside the closed lane at 2, 7.89 to 9.41 at 3 and 3.00 at 1), and over seeds 2 to
       19 at 2 copy lanes one draw of 72 misses (seed 15, draw 3: 6.64 where 7.00 open, against 6.65). Near the
       lanes' capacity the dealer's room test for its ring holds nodes back and leaves the open lanes up to 5% short
       of their load. An exact room test from a registered count of the ring's members was tried and not taken,
       since it lost one record of 4,096 in the workload's default run at 2 and 3 copy lanes.

   * - DR-30
     - A slow record lane (``rec_ready`` 1 in every fourth cycle) fills its copy queue while its header stage is
       blocked for fewer than 32 cycles in a row, so the lane stays open. With the queue full, the members dealt to
       the lane stay in its station, and once the lane is blocked they cannot drain and keep their packets' tags.
       The other lanes fell to 6.08 records a cycle where 6.91 were carried with every lane open.
     - high
     - The copy queue registers a backlog bit while it holds more than 34 copies, a word read ahead included, and
       the lane's ``mem_ready`` bit falls with it. The 27 members that a lane holds ahead of its queue and the two
       cycles of the close then fit into the queue's 64 entries.
     - throughput: four draws of 16 lists of 1 to 16 members, the same requests with every lane open and with lane
       1 or the last lane slow for 400 cycles and closed for 1,200, the other lanes at 0.95 x min(their number,
       the rate with every lane open) or more, at 1, 2 and 3 copy lanes; ire_copy_queue_tb checks the backlog bit
       one cycle after the stored count
     - fixed at commit 688c824. Before the fix the run failed at 2 copy lanes (lane 1, lists 1: 6.08 where 6.91
       open) and at 3 (lane 11, lists 2: 7.04 where 7.66). After it every slow-lane case passed at 2 copy lanes on
       seeds 1 to 19 and at 3 on seeds 1 to 7. At commit 36eb267, whose testbench draws other lists,
       ``tests/lanes/run.sh`` passes at 1, 2 and 3 copy lanes (6.06 to 6.85 beside the slow lane at 2, where 6.11 to
       7.41 with every lane open), and over seeds 2 to 19 at 2 copy lanes one case of 144 misses (seed 6, lane 1,
       lists 2: 6.64 where 7.01 open, against 6.65).

.. table:: Workload phases before and after DR-22 (records over lane cycles with ``rec_ready`` high in the window)

   ==========================  ==========================  ==========================
   phase                       commit dc37b9a              commit 6bf3869
   ==========================  ==========================  ==========================
   mixed                       7.99 (4,091 / 4,096)        8.00 (4,096 / 4,096)
   one_bd_one_source           8.00 (4,096 / 4,096)        8.00 (4,096 / 4,096)
   two_sources_one_bank        7.99 (4,093 / 4,096)        8.00 (4,096 / 4,096)
   repeated_list_bank_pairs    8.00 (4,096 / 4,096)        8.00 (4,096 / 4,096)
   strided_2_4_8               8.00 (4,094 / 4,096)        8.00 (4,096 / 4,096)
   nodes_below_256             7.99 (4,090 / 4,096)        8.00 (4,096 / 4,096)
   rec_ready_gaps_lane5        7.96 (4,006 / 4,025)        8.00 (4,025 / 4,025)
   ==========================  ==========================  ==========================

The same passes found these parts of the plan sound: the request, head, node and endpoint widths, the 62 macros,
both outer headers at exactly 50 bytes with their IPv4 and UDP lengths, the 64-cycle sweep, 8-bit counts for lists of
up to 255 members, same-context combining and forwarding against the register file's read-old-data behaviour, the pin
counts of each slice and die edge against the M4 and M6 tracks, the centre channel's track use, the port paths
against their budgets, the slice utilization and the die of 456 x 456 um, the latency against 18 cycles, and 8 x
1.475 GHz = 11.8 G copies/s. The areas, pin counts, channel tracks and latency were recomputed for the design
specification and agree. With the built RTL the first record takes up to 18 cycles, as derived in the design
specification. The die derived there is 461.5 um on a side, and build k4's die is 475.7 um, because the slice's
outline follows its synthesized cell count.
