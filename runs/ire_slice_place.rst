First placements of the slice
=============================

The slice was taken from synthesis through floorplan, scan insertion and placement at full size with
``make place-ire_slice`` (``COPY_LANES`` = 2). Timing is at the slow corner (SS, 0.63 V, 100 C) with the mission
clock of 677.9 ps, 20 ps of setup uncertainty, 5% derates (10% on the SRAMs, which have only a typical view), the
port budgets of the specification and ideal clocks. The clock tree, hold repair and routing are not part of these
runs. ``runs.csv`` lists every run, and ``ire_slice_place.png`` shows the adopted one, place_14 on the slice RTL of
commit d1558d9 (see the last sections). Place_1 to place_12 below were sized by the earlier utilization.

Floorplan
---------

Synthesis gives 11,751 um2 of cells with every flop counted as its scan twin. At 66% of the core less the macros
and their 2 um keep-outs (18,372 um2), the core is 36,176 um2. With the top's proportions (height over width 1.30)
the die is 168.9 x 219.2 um, and the pins need 195.4 um of height. The eight endpoint banks stand in two rows of two
pairs on the west side, each pair mirrored to face a 10 um pin channel, and the two copy queues stand at the east
edge in the record band. The record pins take M6 at 128 nm, with bit i of ``rec_*`` and ``ftin_*`` on one track, and
the spine interface and request pins take M4 near the south end of both edges. 16,169 flops became scan flops after
the floorplan and were stitched after the first global placement into seven chains of 2,022 flops and one of 2,015. The
four flops of the reset synchronizer stay off the chains. ``make check-floorplan-slice`` passes on place_10 (placed
utilization 0.736, every chain complete), and ``make early-slice`` gives SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing.

Timing
------

Place_10 ends at a worst setup slack of -101.0 ps and a total of -35,603 ps over 69 failing registers, against a
target of -34 ps. On the first slice RTL (place_9, commit 115fadd) the same flow ended at -261.7 ps and -148,266 ps.
The RTL changes in between (a skid station on the drop reports, the endpoint word registered before the syndrome, an
attach register in the member station) removed the three worst groups of that run. The worst path now runs from the
``e_mem_valid`` port through seven gates of the member station:

::

    480.0  480.0 v input external delay
     20.8  503.0 v input16726/Y (BUFx6f_ASAP7_75t_SL)
     39.0  579.3 v remap28059/Y (AND2x4_ASAP7_75t_SL)
     ...
     22.9  735.9 v _122929_/Y (AND2x2_ASAP7_75t_SL)
           736.0   u_input.station_count[0][4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           635.0   data required time
          -101.0   slack (VIOLATED)

The router's breakdown of each failing register (``build/ire_slice/place/failing_paths.tsv``) gives, by RTL unit:

.. table:: Worst paths of place_10 by unit

   =====================  ======================================================  =======  =====  ================================================
   unit                   path                                                    slack    gates  cause
   =====================  ======================================================  =======  =====  ================================================
   ``ire_slice_input``    ``e_mem_valid``, ``w_mem_valid`` to ``station_count``   -101.0   7      the member valid is counted before any register
                                                                                                  (176 ps of logic after a 480 ps input delay)
   ``ire_ep_lookup``      ``data_word`` to ``ev_corrected``                       -77.5    13     the corrected-read event is decoded from the
                                                                                                  syndrome in the same cycle
   ``ire_reset_sync``     ``gate_stages`` to ``e_mem_ready``, ``w_mem_ready``     -57.4    3      one flop gates the handshake outputs of both
                                                                                                  pin copies
   ``ire_ep_lookup``      ``u_input.tbl_wdata`` to every bank's ``wd_in``         -54.6    10     check-bit encoding between the station register
                                                                                                  and the SRAMs, across 192 um
   ``ire_header``         ``u_config.cfg_checksum`` to ``u_record_station``       -45.8    17     IPv4 checksum completed in the header cycle
   ``ire_feedthrough``    ``ftin_valid`` to ``spare_data``                        -38.8    4      the valid enables 512 flops spread along the
                                                                                                  record band
   ``ire_slice_input``    ``mem_tag_busy`` to ``e_mem_tag_busy``                  -38.1    1      one register drives both pin copies, 130 um apart
   ``ire_prune``          report station to ``e_drop_valid``, ``w_drop_ctx``      -36.0    1      the same, for the drop report
   ``ire_header``         copy queue ``out_data`` to ``u_record_station``         -35.9    18     header fields and checksum from the queue output
   ``ire_ep_lookup``      ``tbl_rdata`` to ``e_tbl_rdata``                        -35.0    1      one register drives both pin copies
   =====================  ======================================================  =======  =====  ================================================

The first, second, fourth, fifth and ninth rows are logic-bound and need RTL changes (a register at the port, or the
work split over one more cycle). The others are wire-bound at the spine interface, where one register or gate serves
pins on both edges: a register for each pin copy, or the spec's station midway between the copies, would recover
them.

Congestion
----------

Global routing of place_10 ends without overflow, but the router's estimate puts 30.7% of the die above what
detailed routing can fill, up to 133% near (61.6, 196.1) um. On place_9 it warned that the design was unlikely to
close without a larger die or lower density. To settle that, place_10 was routed in a trial outside the flow (global
and detailed routing, M2 to M6, no clock tree): the router ended with 0 violations after its last pass, 1.19 m of
wire and 1.11 million vias, and ``check_wiring`` found no open. The estimate is therefore pessimistic at this size,
and 66% routes once the clock tree and hold buffers are left out. Sign-off's own routing check was not run on the
trial. A trial at 55% utilization (place_8, die 174.4 x 226.3 um, close to the plan's 172 x 224 um) had 30.7% of the
die above the line on the older RTL against 37.0% at 66%.

Decisions
---------

Fences that held the feedthrough stations at the west edge and the spine input station at the south end (place_2,
place_3, place_4) made both timing and congestion worse: the west strip packed 2,055 flops where the 1,028 record
wires of each direction also run. A smaller fence for the 334 flops that face the spine pins, with the reset gate, at
the south centre (place_11) helped those port paths but pulled the stations away from the banks, and the total slack
fell from -35,603 to -97,541 ps. Moving the 250 flops that serve both pin copies to the middle after the first
placement (place_12) did no better (-113.0 ps, -60,387 ps). All fences were dropped, so the stations sit where placement puts them, which is not
where the budget document assumes. Routability-driven placement with M5 and M6 straps every 10.8 um in place of
5.4 um lowered the congested share from 49.9% to 44.3% (place_7 against place_5), and a west band of 8 um in place of
16 um gave room between the banks and the copy queues (place_9, 37.0%). The router's high effort gained nothing
(place_6).

.. table:: Before and after

   ======================  ========  ============  ===========  ===============
   run                     RTL       WNS ps        TNS ps       die above 100%
   ======================  ========  ============  ===========  ===============
   place_1 (first)         0f49613   -261.7        -251,783     39.5%
   place_3 (fences)        0f49613   -266.5        -202,504     54.8%
   place_9                 115fadd   -261.7        -148,266     37.0%
   place_10 (adopted)      d26c096   -101.0        -35,603      30.7%
   ======================  ========  ============  ===========  ===============

Place_1 to place_4 ran on RTL that was still changing in the work tree, so only runs on one commit compare exactly.

Floorplan check
---------------

``scripts/check_floorplan.py`` passes on place_10 and was seen to fail on the two cases in ``tests/cases/``
(``make check-floorplan-cases``). On a layout with a turned bank, a flop inside a keep-out and a record pin on the
wrong edge and layer it prints, among others:

::

    FAIL u_bank is placed S, not N or FN
    FAIL u_flop lies inside a macro keep-out
    FAIL rec_data[0] is on the west edge, not the east
    FAIL rec_data[0] is on M7, not one of M4 M5 M6
    FAIL u_flop is not a scan flop
    check_floorplan: FAIL (16 problems)

On a DEF with a statement that it does not know it stops with
``check_floorplan: cannot check: ... unknown statement: CELLSPACING 3 ;`` and exits 1.

Not checked
-----------

Hold is with ideal clocks (+5.7 ps) and says nothing yet. The static drop of the wider strap pitch was not analysed,
and detailed routing ran only as the trial above, without a clock tree. SLVT cells are 16.7% of the placed cells, inside the limit of 32%.

Utilization by the specification's definition
----------------------------------------------

Up to place_12 the floorplan took 66% as the cells' share of the core less the macros and their keep-outs. The
specification, and sign-off's placement check, count cells and macros over the whole core. The floorplan now sizes
the core as (cells as scan flops + macro outlines) / 0.66 with the same height over width of 1.30.
``scripts/check_floorplan.py`` counts the same way (cells, taps and macros, without fill and decap) and holds the
floorplan to 0.66 +- 0.01 (the taps add about 0.006) and the placement to 0.65 to 0.71, since port buffers and repair
add about 3 points. On place_10, sized the old way, it now reads 0.728 at the floorplan and 0.759 placed and fails
both. On the RTL of d1558d9 the slice grows from 168.9 x 219.2 um to 177.8 x 230.9 um:

::

    floorplan: cells 12160.7 um2, macros 14348.0 um2, core 40164.7 um2
    floorplan: die 177.822 x 230.850 um, pins need 195.4 um of height
    floorplan utilization 0.666 (cells and taps 12418.7 um2, macros 14348.0 um2, core 40172.1 um2)
    placed utilization 0.699 (cells and taps 13740.4 um2, macros 14348.0 um2, core 40172.1 um2)

The plan's 172 x 224 um assumed 11,000 um2 of cells. The 12,161 um2 that synthesis now gives (71,368 cells, 16,872
flops) make the slice 5.8 um wider and 6.8 um taller than the top's floorplan allows for.

Placement on the registered spine interface
-------------------------------------------

Commits 545eee1 and d1558d9 register every spine input before any logic, drive every spine output from a register
of its own pin copy, register the table command after its check bits and the ECC events before counting, and sum
part of the checksum ahead of the copy queue. With the new sizing and the place_10 flow (place_13) the worst paths
moved to the drop report's pin copies. Placement put both copies of ``u_prune`` beside its slot array at the east
edge, 150 um from the west pins, so ``w_drop_ready`` (480 ps input budget) and ``w_drop_valid`` (480 ps output
budget) crossed the slice:

::

    -82.3  u_prune.copy_word[0]  <- w_drop_ready   logic 93.8  buffers 98.9  wire 36.7  distance 151.6 um
    -48.7  w_drop_valid          <- u_prune.drop_valid[0]                    wire 73.9  distance 150.5 um

The flow now moves each register that drives a spine output pin, directly or through one inverter, beside its pin
after the first global placement, legalizes it, holds it and places the rest again (``flow/slice/port_registers.tcl``,
294 registers). That is place_14.

.. table:: Before and after on the RTL of d1558d9

   =====================  ========  ============  ===========  =======  ===============  ==========
   run                    flow      WNS ps        TNS ps       hold ps  die above 100%   failing
   =====================  ========  ============  ===========  =======  ===============  ==========
   place_13               986c7dc   -82.3         -12,556.9    9.5      22.1%            46
   place_14 (adopted)     2ea50b9   -39.2         -767.7       26.9     22.6%            7
   =====================  ========  ============  ===========  =======  ===============  ==========

Place_14 still misses the target of -34 ps by 5.2 ps. Every remaining path is logic-bound:

.. table:: Worst paths of place_14 by unit

   ===================  ==============================================  =======  =====  ======================================
   unit                 path                                            slack    gates  cause
   ===================  ==============================================  =======  =====  ======================================
   ``ire_prune``        ``w_drop_ready`` to ``copy_word[0]``            -39.2    7      synthesis builds the ready select into
                                                                                        the enable of 21 flops, 121 ps of
                                                                                        logic after a 480 ps input delay
   ``ire_prune``        ``e_drop_ready`` to ``copy_word[1]``            -14.8    6      the same, for the east copy
   ``ire_ep_lookup``    ``data_word`` to ``rob_entry``                  -12.1    16     correction into the reorder buffer,
                                                                                        472 ps of logic
   ``ire_ep_lookup``    ``data_word`` to ``rob_uncorrectable``          -6.4     13     the same
   ``ire_slice_input``  ``w_drop_ready`` to ``drop_ready``              -4.3     1      one register for both pins, 155 um
   ``ire_slice_config`` ``cfg`` to ``address_sum``                      -0.8     22     checksum sum of the addresses
   ===================  ==============================================  =======  =====  ======================================

A register on ``drop_ready`` at each pin, with the select taken from it, would remove the first, second and fifth
rows. Global routing ends without overflow, with 22.6% of the die above what detailed routing can fill (126% at
(74.1, 116.3) um). The SLVT share is 21% of the placed cells.

Checks on place_14
------------------

``make check-floorplan-slice`` passes (eight chains of 2,108 flops). ``make early-slice`` gives SIGNOFF PARTIAL with
lock, placement (taps on all 89,747 cells), exceptions, constrained and sdc passing, in 2 min 48 s.
``make equiv-ire_slice`` proves the placed netlist equal to the RTL in 13 s, with ``scan_en`` held at 0 and the
scan outputs taken off both sides (mode replace, registers free, x in the reference as don't care). On the same
netlist with its first AND gate turned into an OR (``make equiv-ire_slice-broken``) the checker found the
difference at ``ftin_ready[1]`` and exited 1 after 326 s.

``make views-ire_slice`` writes the abstract and the slow, fast and typical timing views of place_14 in 17 s, each
corner in a session of its own from the mission-mode constraints without the ports' driving cell. The kit has one
set of wire parasitics, so all three corners use it. The views rest on ideal clocks and placement parasitics, and the
SRAMs have only a typical model, so their arcs are estimates. Slack inside the slice as the views were written:

.. table:: Slack inside the slice by corner (place_14, ideal clocks)

   =========  =========  ========
   corner     setup ps   hold ps
   =========  =========  ========
   slow       -30.1      22.1
   fast       47.3       1.3
   typical    20.8       13.3
   =========  =========  ========

The slow figure is 9 ps better than the flow's because the views' constraints leave out the driving cell.

Run time
--------

From an empty build folder on 6 threads, synthesis took 10.5 s, the floorplan with scan insertion 3.4 s and
placement with scan stitching 40.8 s, 55 s in all for ``make place-ire_slice``.

Not checked
-----------

Clock tree, hold repair and routing were not run on place_14, and its static drop was not analysed.

Drop-report pin copies
----------------------

Commit 84f9b36 loads each pin copy of the drop report when it is empty or when its own pin's ready is high, and
chooses the next word, slot and valid from registers alone, so that ``drop_ready`` reaches the copy registers through
the load enable only. With the place_14 flow on that commit (place_15, ``make place-ire_slice`` with 6 threads) the
slice meets the placement target with no failing endpoint:

.. table:: Before and after the drop-report change

   =====================  ========  ============  ===========  =======
   run                    RTL       WNS ps        TNS ps       hold ps
   =====================  ========  ============  ===========  =======
   place_14               d1558d9   -39.2         -767.7       26.9
   place_15 (adopted)     84f9b36   +9.4          0            27.0
   =====================  ========  ============  ===========  =======

The worst path of place_15 runs from ``w_drop_ready`` through the load enable to ``copy_slot[0]``. Hold is still with
ideal clocks, and the clock tree, routing and IR drop were not run.
