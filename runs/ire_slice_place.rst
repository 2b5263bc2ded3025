First placements of the slice
=============================

The slice was taken from synthesis through floorplan, scan insertion and placement at full size with
``make place-ire_slice``, on the slice RTL of commit 115fadd (``COPY_LANES`` = 2). Timing is at the slow corner
(SS, 0.63 V, 100 C) with the mission clock of 677.9 ps, 20 ps of setup uncertainty, 5% derates (10% on the SRAMs,
which have only a typical view), the port budgets of the specification and ideal clocks. The clock tree, hold repair
and routing are not part of these runs. ``runs.csv`` lists every run, and ``ire_slice_place.png`` shows the adopted one
(place_9).

Floorplan
---------

Synthesis gives 11,117 um2 of cells with every flop counted as its scan twin. At 66% of the core less the macros
and their 2 um keep-outs (18,372 um2), the core is 35,215 um2. With the top's proportions (height over width 1.30)
the die is 166.6 x 216.3 um, and the pins need 195.4 um of height. The eight endpoint banks stand in two rows of two
pairs on the west side, each pair mirrored to face a 10 um pin channel, and the two copy queues stand at the east
edge in the record band. The record pins take M6 at 128 nm, with bit i of ``rec_*`` and ``ftin_*`` on one track, and
the spine interface and request pins take M4 near the south end of both edges. 14,927 flops became scan flops after
the floorplan and were stitched after the first global placement into eight chains of 1,865 or 1,866 flops.
``make check-floorplan-slice`` passes on place_9 (placed utilization 0.736, chains complete), and
``signoff run signoff/ire_slice.toml --early build/ire_slice/place.def`` gives SIGNOFF PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passing.

Timing
------

Place_9 ends at a worst setup slack of -261.7 ps and a total of -148,266 ps over 149 failing registers, against a
target of -34 ps. The worst path runs from the ``w_drop_ready`` port through 14 gates of the pruning unit's drop
queue:

::

    480.0  480.0 v input external delay
     21.2  505.3 v input17126/Y (BUFx12f_ASAP7_75t_SL)
     72.4  577.7 v remap26239/Y (AND2x4_ASAP7_75t_SL)
    ...
     14.2  887.6 ^ _116631_/Y (AOI221x1_ASAP7_75t_SL)
           887.6   u_prune.pending_count[1][3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           625.9   data required time
          -261.7   slack (VIOLATED)

The router's breakdown of each failing register (``build/ire_slice/place/failing_paths.tsv``) puts most of the
miss in logic, which placement cannot recover. By RTL unit:

.. table:: Worst paths of place_9 by unit

   =====================  ======================================================  =======  =====  ================================================
   unit                   path                                                    slack    gates  cause
   =====================  ======================================================  =======  =====  ================================================
   ``ire_prune``          ``w_drop_ready`` to ``pending_count``, ``pending_ctx``  -261.7   14     the port's ready selects the moving entry, and
                                                                                                  the merge and placement of new drops follow it
                                                                                                  in the same cycle (336 ps of logic after a
                                                                                                  480 ps input delay)
   ``ire_ep_lookup``      bank ``rd_out`` to ``data_syndrome``                    -224.6   10     eight-way bank select and the 128-bit syndrome
                                                                                                  in the SRAM's read cycle
   ``ire_ep_lookup``      ``u_input.tbl_wdata`` to every bank's ``wd_in``         -187.7   12     check-bit encoding between the station register
                                                                                                  and the SRAMs, across 226 um
   ``ire_slice_input``    ``e_mem_valid``, ``e_mem_tag`` to ``station_count``,    -162.2   6-10   spine inputs used in logic before any register
                          ``mem_tag_busy``
   ``ire_header``         ``u_config.cfg_checksum`` to ``u_record_station``       -128.2   20     IPv4 checksum completed in the header cycle
   ``ire_header``         copy queue ``out_data`` to ``u_record_station``         -116.8   18     header fields and checksum from the queue output
   ``ire_ep_lookup``      ``rob_head`` to the copy queue                          -54.3    18     reorder head select into the queue's write data
   ``ire_reset_sync``     ``gate_stages`` to handshake outputs on both edges      -165.6   2      one flop gates every handshake output of both
                                                                                                  pin copies (127 ps of buffers, 120 ps of wire)
   ``ire_feedthrough``    ``ftin_valid`` to ``spare_valid``; ``out_data`` to       -120.1   2-6    the station's flops sit mid-slice, between its
                          ``ftout_data``                                          -99.4          west inputs and east outputs
   ``ire_prune``          ``drop_count``, ``drop_ctx`` to the far pin copy        -82.7    1      one register drives both pin copies, 129 um apart
   =====================  ======================================================  =======  =====  ================================================

The first six rows need RTL changes (a register at the port, or one more pipeline stage), and the target cannot be
reached without them. The last rows are wire-bound: a register for each pin copy, or the register placed between
the copies, would recover them.

Congestion
----------

Global routing of place_9 ends without overflow after the extra iterations, but the router reports 37.0% of the die
above what detailed routing can fill, up to 129% near (74.1, 114.0) um, which lies over bank 2 beside its pin
channel, where only M5 and M6 are free.
It warns that the design is unlikely to close without a larger die or lower density. A trial at 55% (place_8, die
174.4 x 226.3 um, close to the plan's 172 x 224 um) still had 30.7% of the die above that line. Detailed routing was
not run, so whether 66% routes on M1 to M6 is open.

Decisions
---------

Fences that held the feedthrough stations at the west edge and the spine input station at the south end (place_2,
place_3, place_4) made both timing and congestion worse: the station packed 2,055 flops into a strip that also
carries the 1,028 record wires of each direction. They were dropped, so the record feedthrough sits where placement
puts it, which is not where the budget document assumes. Routability-driven placement with M5 and M6 straps every
10.8 um in place of 5.4 um lowered the congested share from 49.9% to 44.3% (place_7 against place_5), and a narrower
west band gave room between the banks and the copy queues (place_9, 37.0%). The router's high effort gained nothing
(place_6).

.. table:: Before and after

   ======================  ============  ===========  ===============
   run                     WNS ps        TNS ps       die above 100%
   ======================  ============  ===========  ===============
   place_1 (first)         -261.7        -251,783     39.5%
   place_3 (fences)        -266.5        -202,504     54.8%
   place_9 (adopted)       -261.7        -148,266     37.0%
   ======================  ============  ===========  ===============

Place_1 to place_4 ran on RTL that was still changing in the work tree, so only place_5 to place_9 compare exactly.

Not checked
-----------

Hold is with ideal clocks (+27.6 ps) and says nothing yet. The static drop of the wider strap pitch was not
analysed, nor was detailed routing run. SLVT cells are 12.6% of the placed cells, inside the limit of 32%.
