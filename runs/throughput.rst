Sustained throughput of the workload run
========================================

The engine testbench's workload run (``signoff run signoff/ire_engine.toml --only lock,design,bench``) measured
``FIGURE copies_per_cycle 7.96`` at commit dc37b9a against the specification's 8.0. The figure of a phase is eight
times the records transferred over the lane cycles with ``rec_ready`` high in a 512-cycle window, so a single idle
lane cycle in any phase fails the run. The losses were found with a build of the same testbench in the build folder,
wrapped in a top that logged each lane's station, attach, accept, reorder buffer, copy queue and record station, and
the dealer's deals, in every window cycle.

Causes
------

In the phase with ``rec_ready`` gaps on record lane 5 (slice 1, copy lane 1) the dealer skipped lane 1 as well. Lane
5 takes about 85% of the members dealt to it, so its copy queue fills, then its reorder buffer and station, and slice
1's single ``mem_ready`` fell. The dealer then skipped both lanes of the slice, and lane 1, whose ``rec_ready`` was
high, idled for 15 cycles of the window::

    phase rec_ready_gaps_lane5 copies_per_cycle 7.96 (4006 records over 4025 lane cycles)
    phase rec_ready_gaps_lane5 idle ready cycles by lane: '{'h1, 'hf, 'h1, 'h1, 'h0, 'h0, 'h0, 'h1}

The 1 to 6 idle cycles of the other phases came from the endpoint lookup. The dealer missed one deal in all six
phases, so it was not the cause. A lane takes one member per cycle and sends one record per cycle, so it can only
build a backlog of ready entries when a read returns late, and it pays one record slot each time a read comes back
later than any before it. The log shows the lane's reorder buffer running out of ready entries two cycles after two
late reads in a row, with a member accepted in every cycle. Measured from accept to the corrected word, 7% of the
member misses returned one cycle late, 1.2% two cycles late and 0.3% three or more. Source reads made the tail: at
commit dc37b9a 162 of 168 packets of the mixed phase read their source in every slice, because the member misses
evicted the five sources from the shared cache of eight entries, and a source read takes its bank ahead of the
member reads.

Fixes
-----

* Each copy lane has its own ``mem_ready`` bit on the spine interface (CL bits per copy), computed from that lane's
  station alone, and the dealer skips only the lane whose bit is low (commit 6bf3869).
* The slice keeps source entries also in a source cache of eight entries, which member reads never fill or evict
  (commit f996319). In the mixed phase 160 of 165 packets now find their source cached in every slice, the other 5
  being the first packet of each source, and the later phases read no source from a bank.
* The reorder buffer holds an entry accepted behind others until 3 cycles after its read would have returned without
  a conflict, so a lane in steady flow has 3 cycles of slack before a late read costs a record slot. The entry that
  opens an empty lane is not held, which keeps the first record's latency. Once the lane has run for the hold time,
  an entry whose word is in may leave early in a cycle that no due entry fills, which bridges a missed deal from the
  same slack. The buffer holds 9 entries per lane (commits f996319 and 5b12470).

Before and after
----------------

.. table:: Workload phases, records over lane cycles with ``rec_ready`` high

   ==========================  ==========================  ==========================
   phase                       commit dc37b9a              commit 5b12470
   ==========================  ==========================  ==========================
   mixed                       7.99 (4,091 / 4,096)        8.00 (4,096 / 4,096)
   one_bd_one_source           8.00 (4,096 / 4,096)        8.00 (4,096 / 4,096)
   two_sources_one_bank        7.99 (4,093 / 4,096)        8.00 (4,096 / 4,096)
   repeated_list_bank_pairs    8.00 (4,096 / 4,096)        8.00 (4,096 / 4,096)
   strided_2_4_8               8.00 (4,094 / 4,096)        8.00 (4,096 / 4,096)
   nodes_below_256             7.99 (4,090 / 4,096)        8.00 (4,096 / 4,096)
   rec_ready_gaps_lane5        7.96 (4,006 / 4,025)        8.00 (4,025 / 4,025)
   FIGURE copies_per_cycle     7.96                        8.00
   FIGURE latency_cycles       18                          18
   ==========================  ==========================  ==========================

The same workload with the testbench's ``+seed=2`` to ``+seed=12`` also gave 8.00 with no idle lane cycle in any
phase. The buffer size and slack were chosen from these seeds: 8 entries with 3 cycles of slack left one idle lane
cycle in one phase of seeds 6 and 11, and 8 or 12 entries with 2 cycles left one to three short phases in three
or four of seeds 1 to 6. Every run of the engine testbench passes under sign-off at both levels, and the unit testbenches
``ire_slice_tb``, ``ire_request_path_tb``, ``ire_refcount_tb`` and ``ire_axi_tb`` pass. ``ire_slice_tb`` deals each
lane by its own ready and fails when the open lane's ready falls while the other lane has gaps, which it did with
the ready of both lanes tied together.

Size and timing
---------------

``make synth-ire_slice place-ire_slice THREADS=3`` on commit 5b12470 gives 78,099 cells (17,830 flops) against
72,319 at place_15, and place_17 ends at a worst setup slack of -0.4 ps, with one failing endpoint in the drop
statistics (``u_prune.stat_pending``) and -0.4 ps in total. The floorplan sizes the core from the cell area, so the
slice grows from 177.8 x 230.9 um to 180.4 x 234.1 um. A synthesis with 8 buffer entries gave 74,944 cells. Place_16,
on commit 6bf3869, ended at -11.0 ps, led by ``w_drop_valid`` from a register 141 um from its pin and by the cache
hit into the reorder buffer's head choice at -4.6 ps, which commit 5b12470 took off that path. ``make
equiv-ire_slice`` proves the place_17 netlist equivalent to the RTL of commit 5b12470 (28 s).

::

    register                      slack
    w_drop_valid                  -11.0
    u_ep_lookup.rob_head[0]        -4.6
    g_lane[1].u_record_station     -3.6
    u_prune.copy_word[0]           -3.0

On place_17 ``make check-floorplan-slice`` passes (66.6% at the floorplan, 69.7% placed, eight complete chains) and
``make early-slice`` gives SIGNOFF PARTIAL with placement, exceptions, constrained and sdc passing. Not run: the top's
floorplan and placement with the larger slice outline and its new abstract, the clock tree and routing of the slice.

A closed lane beside lists of mixed lengths
-------------------------------------------

With lists of exactly 8 members every packet gives each lane a member, so a closed lane's members reach its copy queue
in consecutive cycles and drain. Lists of 1 to 16 members give a lane its members with gaps. The copy queue read its
head ahead in the first cycle without a new copy, and while that word waited for the blocked header stage the queue
took no copy, so the drain stopped at the first gap. The members behind it kept their packets' tags for as long as the
lane stayed closed, and admission waited for tags. The forced read after 64 cycles stopped the queue in the same way.

Commit 4d5585b lets a copy that arrives while a word read ahead waits be written, and the head is read again later.
The forced read takes the macro only while the header stage can take the word. A first form (commit e8a35ea) read
only while the header stage could move and left each lane one idle cycle at the end of a ``rec_ready`` gap, which
the workload run's stored-copies phase at 1 copy lane caught (17,981 records where 17,984 were due).

The throughput run's case (commit 9457841, four draws in commit f899088) draws 16 lists of 1 to 16 members, offers a
request on every pipe in every cycle, keeps every lane open for 1,200 cycles and then holds lane 0 closed for 1,200.
Each rate counts the records of the last 900 cycles, and the other lanes must carry 0.95 x min(their number, the
rate with every lane open). From ``tests/lanes/run.sh`` at each lane count, records a cycle with lane 0 closed:

.. table:: Other lanes beside closed lane 0, four draws (rate with every lane open in parentheses)

   ==========  ========================================  ========================================
   copy lanes  commit e441c38                            commit f899088
   ==========  ========================================  ========================================
   1           3.00 in every draw (4.00)                 3.00 in every draw (4.00)
   2           6.56, 7.00, 7.00, 6.64 (7.10 to 7.99);    6.95, 6.78, 6.94, 6.95 (7.22 to 7.71)
               fails, bound 6.65
   3           9.07, 8.14, 7.25, 7.17 (7.24 to 9.18);    8.45, 8.81, 7.89, 9.29 (7.79 to 9.29)
               fails in draw 2, bound 8.38
   ==========  ========================================  ========================================

The draws' lists come from the testbench's seed, and the requests' choice of list depends on when each is accepted,
so the same draw gives other rates on the two commits. At 1 copy lane the case passes before the fix too, since three
open lanes carry only 3 records a cycle. The lists, workload, latency and throughput runs pass at 1, 2 and 3 copy lanes
on commit f899088.
