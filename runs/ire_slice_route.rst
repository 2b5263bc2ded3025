Clock tree, routing and GDS of the slice
========================================

The placed slice was carried through three new stages, ``cts``, ``route`` and ``final``
(``flow/slice/cts.tcl``, ``route.tcl``, ``final.tcl`` and the KLayout stream ``stream.py``), with
``make final-ire_slice THREADS=4`` from synthesis, and the hand-off views were written with
``make views-ire_slice THREADS=4``. Setup is timed at the slow corner and hold at both corners in one
session (``define_corners slow fast``), with the port budgets of the specification counted from the mean
clock arrival once the tree is built. The adopted run is route_5 on the RTL of place_17 (78,099 cells).
``ire_slice_route.png`` now shows the routed slice of run u13 (commit 5598683), drawn by the layout picture script
(``flow/slice/picture.tcl``, which ``make picture-route-ire_slice`` runs) from its route stage's DEF.

Clock tree
----------

The first tree hung each SRAM's clock pin on the nearest leaf net (cts_1). The search took the net that
feeds the two clock gates for bank 2, which then saw its clock 96 ps after the root while its address
registers saw it at 326 ps, and bank 4 shared a leaf with bank 5 over 39 um of wire: with 25 fF on each
pin it came 120 ps after the registers. The paths into the banks missed by 58 ps. Each SRAM now gets a
clock buffer of its own beside its pin, of the leaf buffers' size, fed from the net above the nearest leaf
buffer, and the search walks down from ``clk`` through buffers only, so a gated branch is never chosen
(cts_2, -30.7 ps).

After that the worst paths were port paths. With 5% derates on both sides the launch and capture
latencies of a port path differ by about a tenth of the insertion delay, which the budgets of the
specification leave no room for. SLVT buffers build a tree of 246 to 256 ps in place of 307 to 319 ps
on the same placement, and the timer's spread between registers fell from 52.6 to 45.5 ps, so the tree
is built from SLVT buffers (cts_4). The router's own repair prices (``tools/hooks/cts_repair.tcl``)
took the total from -8.1 ns to -0.26 ns (cts_3).

Sign-off timing of route_4 (``signoff run signoff/ire_slice.toml --only timing``) found two faults that the
flow's own reports did not show, and both are mended in the scripts:

::

    fail slew/func/SS: 221 pins over; worst u_record_feedthrough.out_data[685]$_DFFE_PP_/SE 0.4729 ns (at most 0.32)
    fail port_buffers: 11 ports meet logic with no buffer or pad between: w_pkt_desc[100], w_pkt_desc[101], ...

``scan_en`` is held at 0 in ``func``, which keeps its net out of ``repair_design``, so the case is lifted
for that step after the tree and on the global routes. The placement's setup repair had taken out the
buffers of some spine inputs, so the clock tree stage puts a buffer back on each input that meets logic
directly (25 ports on place_17), and the router keeps port buffers from there on.

Routing
-------

Global routing ends without overflow on M2 to M6 (38.3% of the tracks used, M6 52%), and the router's
estimate puts 19.3% of the die above what detailed routing can fill, up to 123%. Setup reads far worse on
the global routes than on the extracted wires (-99.6 ps before repair, -36.8 ps after, against -22.4 ps
once routed and extracted), as it did in every run here, so detailed routing was started from a miss of
about 5% of the period. Decap and filler cells fill the rows before detailed routing. The router ends
with no violation, the checker (``drt::check_drc``) finds none on the final wires, and
``check_antennas`` finds none (ASAP7 has no antenna rules). The router's repair on extracted wires
(``tools/hooks/route_routed.tcl``) then took the routed slice from -28.5 ps to -16.0 ps in a trial
(route_3) and is part of the stage. Parasitics are extracted with the platform's rules file and written
for each corner; the kit has one set of rules, so the files hold the same values.

.. table:: Before and after

   ===========  ==========  ===========  ==============  ==============  ========  ========
   run          RTL         setup ps     total ps        hold ps (fast)  overflow  router
                                                                                   DRC
   ===========  ==========  ===========  ==============  ==============  ========  ========
   place_15     84f9b36     +9.4         0               (ideal clock)   0         not routed
   cts_1        84f9b36     -58.3        -30,571         3.7
   cts_2        84f9b36     -30.7        -8,125          0.8
   cts_3        84f9b36     -20.7        -255            0.5
   route_1      84f9b36     -65.5        -51,146         -2.3            0         0
   route_2      84f9b36     -28.5        -917            1.4             0         0
   route_4      84f9b36     -5.6         -7.1            3.4             0         0
   place_17     5b12470     -0.4         -0.4            (ideal clock)   0         not routed
   cts_5        5b12470     -15.4        -150            1.6
   route_5      5b12470     -15.8        -239            1.2             0         0
   ===========  ==========  ===========  ==============  ==============  ========  ========

Route_5 after extraction, from ``build/ire_slice/route/slack.rpt``:

::

    slow  setup worst    -15.8 ps  total     -239.4 ps
    slow  hold  worst      8.4 ps  total        0.0 ps
    fast  setup worst     62.9 ps  total        0.0 ps
    fast  hold  worst      1.2 ps  total        0.0 ps

The tree of route_5 has 275 to 282 ps of insertion at the slow corner and 7.1 ps of skew between
registers as the tree builder measures it. With derates the registers' clock pins see 239 to 306 ps at
the slow corner and 155 to 204 ps at the fast corner, the SRAM pins included.

The worst paths of route_5 run from ``e_drop_ready`` (480 ps of input delay) to the drop report's pin
copy registers, and from the endpoint lookup's ``data_owner`` to the reorder head. The first has 130 ps
of logic, a hold buffer and a capture register whose clock is 16 ps before the mean arrival, and the
derates take another 27 ps; the same ports also bound hold at the fast corner. It needs either a register
at the pin or a budget that allows for the clock's variation, which is a matter for the RTL and the
budgets, not for the layout.

Sign-off timing and equivalence
-------------------------------

``signoff run signoff/ire_slice.toml --only slack,electrical,clocks -j 4 --out build/slice_be/timing2`` on
the routed DEF of route_5 gave:

::

    PASS  electrical   13 of 13 items passed, 648 s
    FAIL  slack        45 of 48 items passed, 650 s
            fail setup/func/SS: -0.00834 ns (at least 0), e_drop_ready to u_prune.copy_word[1][17]$_DFFE_PP_/D; 73 of 37228 endpoints miss, by 0.1774 ns in all
            fail hold/func/FF: -0.002074 ns (at least 0), e_pkt_desc[54] to u_input.pkt_desc[54]$_DFF_P_/D; 11 of 37227 endpoints miss, by 0.007519 ns in all

Sign-off reads setup 7.5 ps better than the flow (-8.3 against -15.8 ps) and hold at the fast corner 3.3 ps
worse (-2.1 against +1.2 ps), on spine inputs. The hold margin of 10 ps is not reached on those inputs,
where the repair meets the setup limit of the same ports. The clocks check had not ended after 25
minutes and was stopped, so the skew of the port registers against the mean arrival is not judged here.

``make equiv-ire_slice`` now takes the netlist of the routed stage and proves it equal to the RTL in 37 s. The
checker's lines are kept in ``tools/logs/equivalence_slice.txt``. That call was made with ``THREADS=2``, which is
part of every stage's settings, so make rebuilt the slice from synthesis first (17 min 42 s at two threads). The routed slice came out with the same slack and area
as the four-thread run, and the GDS and views were written again from it.

ECO stage
---------

The ``eco`` stage (``flow/slice/eco.tcl``) takes ``route.odb`` with the route stage's extracted parasitics
of both corners and writes ``eco.odb`` and ``eco.def``, from which the final stage, the views, the
equivalence check and sign-off now read. It makes three changes on the routed database.

SLVT cells go to the LVT cell of the same footprint (``replace_cell``), which keeps every pin in place and
needs no new routing. The cells are taken in order of their worst setup slack, most first, from those
with at least 15 ps, in batches of 400. Cells with a pin on a clock net (tree buffers and registers)
keep their threshold, so the tree stays as balanced. After each batch every setup endpoint under 5 ps must be no worse than before the swaps,
otherwise the batch's cells with under 10 ps are put back, and the whole batch if that is not enough.
The swaps stop at 31% of the logic cells (taps, decap, fill and SRAMs not counted). No batch had to be
put back.

Hold and setup are then repaired on the extracted wires in one incremental round: fill and decap are
taken out, ``global_route -start_incremental``, ``repair_timing -setup`` and ``repair_timing -hold``
without cell moves or threshold swaps, ``detailed_placement`` with every unchanged cell locked, the wires
of every net on a new, resized or moved cell destroyed, ``global_route -end_incremental``, fill and decap
again, ``global_connect`` and ``detailed_route``. Hold is repaired to 15 ps at the fast corner, which
covers the 3.3 ps by which the flow reads spine inputs better than sign-off. Where a hold buffer of that
size would make setup miss, a second pass aims at 6 ps. ``e_pkt_desc[54]``, the worst hold path in
sign-off of route_5, held 1.8 ps after the first pass and 12.0 ps after the second, at 2.7 ps of setup. The round changed 6,278 cells (5,066 hold buffers, mostly LVT
``BUFx2`` and ``BUFx4``) and routed 12,157 nets again. The router ended with no violation, and the
checker and the antenna check found none.

::

    eco: routed SLVT 37739 of 105662 cells, 35.72%
    eco: routed swapped 4984, SLVT 32755 of 105662 cells, 31.00%
    eco: 0 router violations

The hold repair's own log counted 4,952 hold buffers in the first pass and 114 in the second.

.. table:: ``make final-ire_slice views-ire_slice equiv-ire_slice THREADS=2``, flow figures

   ======================  ==============  ==============
   figure                  route_5         eco_1
   ======================  ==============  ==============
   setup slow, worst       -15.8 ps        -11.3 ps
   setup slow, total       -239.4 ps       -155.1 ps
   hold slow, worst        8.4 ps          8.4 ps
   hold fast, worst        1.2 ps          1.2 ps
   setup fast, worst       62.9 ps         61.2 ps
   SLVT share              35.7%           29.5%
   logic cells             105,662         110,728
   cell area               30,007 um2      30,386 um2
   router violations       0               0
   ======================  ==============  ==============

``python3 scripts/figures.py slvt`` on ``eco.def`` and the top's placement reads 29.5% for the slice
and 27.1% for the engine with four slices, both against the specification's 32%. The stage took 63 to
67 s at two threads in three runs, each with the same result, and final, GDS, views and equivalence about
two minutes more (2 min 53 s in all). A run whose ``eco.odb`` comes out unchanged leaves final and the GDS
as they are. The routed netlist of the eco stage is proved equal to the RTL in 38 s
(``tools/logs/equivalence_slice.txt``).

The misses that remain are set by the design and its port budgets, not by the layout:

- The drop report's pin-copy registers (``u_prune.copy_word``) miss setup from ``e_drop_ready`` by up to
  8.0 ps at the slow corner, and hold from both ready ports by only 1.2 to 4.5 ps at the fast corner
  (23 endpoints under 5 ps, all of them these registers). The ready
  arrives 480 ps into the 677.9 ps cycle and goes through the input buffer, the AND of ready and valid
  (8 loads) and an ``OA332x1`` into each copy register, 125 ps at the slow corner. The repair found no
  change that gains setup there without losing hold, so the window is closed at both ends. The RTL must take the ready
  out of the copy registers' enable within the cycle, by registering each drop ready at the slice edge
  and holding the report one cycle longer, with a second entry so that no report is lost.
- ``u_ep_lookup.data_owner`` to ``u_ep_lookup.rob_head`` misses by up to 11.3 ps over 22 levels of
  SLVT logic, with its capture clock 37.5 ps ahead of its launch clock. ``repair_timing`` resized four
  cells and found nothing more that paid for its area. The owner compare ahead of the head update needs
  a pipeline stage or a precomputed match in the RTL, or useful skew on the ``rob_head`` registers.

``signoff run signoff/ire_slice.toml -j 4 --only slack,electrical --out build/slice_eco/so`` on
``eco.def`` gave:

::

    PASS  electrical   13 of 13 items passed, 693 s
    FAIL  slack        45 of 48 items passed, 695 s
            fail setup/func/SS: -0.006872 ns (at least 0), e_pkt_desc[33] to u_input.pkt_desc[33]$_DFF_P_/D; 46 of 37228 endpoints miss, by 0.09529 ns in all
            fail hold/func/FF: -0.000873 ns (at least 0), e_drop_ready to u_prune.copy_word[1][15]$_DFFE_PP_/D; 9 of 37227 endpoints miss, by 0.003642 ns in all

.. table:: Sign-off slack before and after the eco stage

   ======================  ====================  ====================
   check                   route_5               eco_1
   ======================  ====================  ====================
   setup func SS           -8.3 ps, 73 ends      -6.9 ps, 46 ends
   setup total             -177.4 ps             -95.3 ps
   hold func FF            -2.1 ps, 11 ends      -0.9 ps, 9 ends
   electrical              PASS                  PASS
   ======================  ====================  ====================

The spine inputs no longer miss hold. The nine hold misses left are the drop-ready paths into
``u_prune.copy_word``, which the flow reads at 1.2 ps and sign-off at -0.9 ps. The worst setup path in
sign-off is now a spine input (``e_pkt_desc[33]``, -7.4 ps in route_5), which the flow does not list
among its worst paths, so the two read the spine inputs' setup apart too. The sign-off run read
the stage's first ``eco.def``, in which the tap cells had been left unfixed after legalization; the
script now restores only the cells that it locked, and the layout written again has the same cells and
wires.

Hold margin and register thresholds (runs t16 and t18)
-------------------------------------------------------

On build t4 the eco stage ended at -17.3 ps (``e_mem_ready[1]``), sign-off read -4.0 ps (``e_mem_ep[0]``) and
-1.0 ps at ``e_mem_ready[1]`` (so_t4_slice), and the slow view gave a minimum period of 680.4 ps, from
``u_ep_lookup.data_word[3][20]`` into ``rob_entry[0][647]``. That path was met before the eco stage. Its
report after the stage shows 22 levels of SLVT logic into an LVT scan register (``SDFHx1_ASAP7_75t_L``, 23.1 ps of
setup time), with the launch clock 47.2 ps after the capture clock on branches that part at the third level of the
tree (12.9 ps of common-path credit). The hold round, at its 15 ps margin, had put in 4,346 hold buffers against
the 10 ps of the earlier stages.

Two changes, each tried on build t4's routed slice (``runs/runs.csv``):

- t16: the hold round at 10 ps, the margin of the cts and route stages. It put in 1,843 and 112 hold buffers and
  left the worst internal path at -0.5 ps; the stage ended at -16.1 ps, and sign-off (so_t16) read setup -1.2 ps
  on two spine inputs (``w_pkt_desc[57]``) and hold +4.5 ps.
- t18: t16, and the registers at either end of every setup path under 5 ps take their SLVT twin, of the same
  footprint and pins, on the route stage's wires (176 registers), and the capturing registers of the paths that
  the extracted wires leave under 5 ps once more (73). Tree cells keep their threshold. The SLVT share is 30.52%
  against the specification's 32%.

.. table:: Eco stage and sign-off, before and after (flow at the slow corner; sign-off ``--only slack,electrical``)

   ==============================  =====================  =====================  =====================
   figure                          build t4               t16                    t18 (build t19)
   ==============================  =====================  =====================  =====================
   eco setup, worst                -17.3 ps               -16.1 ps               -5.7 ps
   eco setup, total                -81.1 ps               -47.7 ps               -11.5 ps
   eco hold fast, worst            5.0 ps                 5.0 ps                 4.7 ps
   worst internal path             -2.5 ps                -0.5 ps                +0.6 ps
   slow view minimum period        680.4 ps                                      677.3 ps
   sign-off setup                  -4.0 ps (so_t4_slice)  -1.2 ps (so_t16)       +2.3 ps (so_t18)
   sign-off output setup           -1.0 ps                met                    met
   sign-off hold                   +4.8 ps                +4.5 ps                +4.5 ps
   ==============================  =====================  =====================  =====================

t18 was adopted. ``make all THREADS=8`` on build t8's routed slice wrote the same ``eco.def`` as the trial at four
threads (build t19). Its worst flow paths are the outputs ``e_mem_ready[1]`` (-5.7 ps) and ``e_drop_valid``
(-4.8 ps) from the register of ``u_reset_east``'s gate, through the output gates that hold the spine's handshakes in
reset; sign-off reads every setup and hold path of the slice met, and the row ``ire_slice_eco_slow_setup`` stays
in ``signoff/pending`` for the flow's own check. so_t18's slack check failed only on the two pending rows under
which nothing failed any more, and both rows were removed.

::

    eco: routed 176 registers on setup paths under 5 ps, 176 to SLVT
    eco: extracted 73 registers on setup paths under 5 ps, 73 to SLVT
    slow  setup worst     -5.7 ps  total      -11.5 ps
    fast  hold  worst      4.7 ps  total        0.0 ps

    figures: period_ns=0.6779 setup_slack_ns=0.002301 hold_slack_ns=0.004465

Five RTL mends and the layout again (runs u1 to u10)
----------------------------------------------------

The mends of the refused ``TBL_CTRL`` write, the copy queue's wait, the dealer at other lane counts, the blocked
lane's tags and the port gates' release (design review rows DR-24 to DR-28) change the slice in three places: each
copy queue keeps a 63-cycle history of its writes and an age count (about 80 flops a queue), each lane closes on a
waiting attach register or a header blocked for 32 cycles (14 flops), and each port gate is one flop that samples the
synchronous reset. The slice was laid out again from synthesis at ``THREADS=8``. A rebuild of commit 83b3990 on this
machine (b0) first gave exactly the figures of build t19 (eco stage -5.7 ps, total -11.5 ps), so the differences
below come from the RTL and the flow.

The first run on the mended RTL (u1) ended the eco stage at -18.7 ps with 32.95% SLVT, over the specification's 32%.
Its placement had 7.4% more wire than b0's (1,214,000 against 1,130,560 um of half-perimeter). Placing each change
alone showed the cause: the copy queue's mend alone gave +2.3% and -41.8 ps at placement, the lane close alone
+0.8% and -0.7 ps. The 78 new registers of each queue connect to little but one another, and the placer left them
up to 130 um west of their queue, near the request ports, with the copy queue's cells spread over 50 um (standard
deviation) against 5 um in b0. A ring history in place of the shift register (u2) did not keep them together
(-82.1 ps at placement).

Three flow and RTL changes followed, each against a cause read from the paths:

- The copy queues' age registers are placed beside their queue's pins, with the spine port registers, before the
  second placement (u3). The wire came back to b0's (1,127,600 um), but the stage still ended at -42.1 ps.
- The tree's skew bound went from 20 to 10 ps (u5: -25.5 ps, 30.29% SLVT). A second eco round on u5 gained nothing
  (-25.8 ps).
- u5's worst paths ran from the east gate flop to ``e_mem_ready[0]`` (-25.0 ps) and ``e_drop_valid``: the flop
  that gates the record and feedthrough ports along the whole east edge also gated the spine outputs, whose budget
  is 480 ps. Each edge now has a second gate flop for the spine outputs alone, placed beside the middle of those
  pins (u6).

.. table:: Slice runs on the mended RTL (flow at the slow corner, ``THREADS=8``)

   ======  ===============================================  ============  =========  =========  =========  ======
   run     RTL and flow                                     placed wire   placed     cts        eco        SLVT
   ======  ===============================================  ============  =========  =========  =========  ======
   b0      commit 83b3990 (build t19 again)                 1,130,560 um  -8.9 ps    -33.2 ps   -5.7 ps    30.52%
   u1      mends, shift-register history                    1,214,000 um  -12.2 ps   -30.9 ps   -18.7 ps   32.95%
   u2      ring history                                     1,195,276 um  -82.1 ps                           stopped
   u3      ring, age registers placed                       1,127,617 um  -11.7 ps   -36.9 ps   -42.1 ps   33.61%
   u4      shift register, age registers placed             1,168,426 um  -26.5 ps   -58.6 ps   -60.6 ps   34.66%
   u5      u3 with a skew bound of 10 ps                    1,127,617 um  -11.7 ps   -37.5 ps   -25.5 ps   30.29%
   u6s     u4, skew bound 10 ps, spine gates                1,162,037 um  -4.3 ps    -29.7 ps   -8.5 ps    30.74%
   u6      u5 with the spine gates                          1,145,958 um  -14.5 ps   -30.9 ps   -1.0 ps    30.63%
   ======  ===============================================  ============  =========  =========  =========  ======

u6's layout was kept. Its eco stage put in 222 hold buffers, swapped 1,767 SLVT cells back to LVT and 183
registers to SLVT, and ended with 0 router violations at -1.0 ps. Sign-off (so_u6) read it at -7.1 ps on 26 spine
inputs, with two buffers 2% over the slew limit. On an input path sign-off takes a later mean clock arrival as the
reference (286.2 against 282.4 ps) and reads the port stage and the long input wires slower, so it reads these paths
5 to 11 ps worse than the flow. Four eco changes followed on u6's routed slice, each judged by sign-off:

.. table:: Eco stage on u6's routing and sign-off ``--only slack,electrical``

   ======  ==========================================================  ==========  ==================  ======
   run     change                                                      flow        sign-off setup      SLVT
   ======  ==========================================================  ==========  ==================  ======
   u6      none                                                        -1.0 ps     -7.1 ps, 26 ends    30.63%
   u7      input paths under 8 ps to SLVT on the extracted wires       +0.8 ps     -4.4 ps, 30 ends    31.09%
           where hold allows; slew repair at a 5% margin
   u8      input paths under 14 ps, hold buffers too, up to 31.5%      +1.5 ps     -3.9 ps, 14 ends    31.50%
   u9      hold floor 3 ps and 31.8% for that swap                     +1.5 ps     -3.9 ps, 10 ends    31.80%
   u10     hold buffers taken off input paths where hold allows,       +1.9 ps     -3.7 ps, 4 ends     31.74%
           weak buffers on them made BUFx6f
   ======  ==========================================================  ==========  ==================  ======

u10 is the built slice. Sign-off's four misses::

    e_tbl_addr[5]  -> u_input.tbl_addr[5]                                   -3.7 ps
    w_pkt_desc[37] -> u_input.west_desc[37]                                 -3.2 ps
    e_mem_ep[10]   -> u_input.mem_in_ep[0][10]                              -1.7 ps
    ftout_ready[1] -> u_record_feedthrough...g_group[15].head_copy          -0.3 ps
    figures: period_ns=0.6779 setup_slack_ns=-0.00369 hold_slack_ns=0.004527

Their cells are SLVT already, and the hold buffers on them keep the fast corner's hold (sign-off hold +4.5 ps).
Moving the input registers beside their pins, which would shorten the wires that sign-off reads slower, was not
tried.

Input budgets from flat timing (runs u11 and u12)
-------------------------------------------------

Flat timing of build u10 (flat_u10) read the top's side of these paths well inside the cycle: 82.4 ps of slack or
more on every path from the spine's inputs into the slices' registers (152.5 ps on the table's), and 56.8 ps or more
on every path from the die's ``rec_ready``, which reaches ``ftout_ready`` of the east slices. The spine's inputs now
take 440 ps of input budget in sign-off, and ``ftout_ready`` 370 ps (Beaver-IRE slice port budgets, section Status).

u11 put the new budgets into the flow as well. Placement was the same, but the slice came out of routing at -47.0 ps
(TNS -37,428 ps, against u10's -6.3 ps) after 499 s of routing (249 s), and the eco stage ended at -43.6 ps with
38.59% SLVT, over the specification's 32%. Synthesis and layout now read the slice's flow constraints
(``constraints/ire_slice_flow.sdc``), which are the sign-off constraints with the two groups at their earlier 480 ps
and 380 ps. u12, laid out again from synthesis with them, wrote the same ``synth.v``, ``place.def`` and ``eco.def`` as
u10, byte for byte, and the slice's views are the same files. u12 is the built slice.

The 66% outline, the copy queue's drain and the inputs' hold (runs u13a to u13e)
--------------------------------------------------------------------------------

The slice's outline limit went to 43,300 um2, so the floorplan sizes the core at 66% again, and the copy queue's
drain beside a closed lane (design review row DR-29) changed its read logic. Synthesis gives 78,053 cells, and the
floorplan 181.386 x 235.170 um (42,657 um2) at 66.6% (``make check-floorplan-slice``), against 180.684 x 234.090 um
at 67.3% in u12. The placed utilization is 69.8%.

The first layout (u13a) ended the eco stage at -1.9 ps, on the record feedthrough queues' paths to ``ftout_data``,
and sign-off (``--only slack``) read setup at +5.5 ps but hold at -7.8 ps on 131 input paths at the slow corner::

    rqin_data[163] -> u_request_feedthrough...entry1[67] (a gated queue entry)   -7.8 ps (flow +1.2 ps)
    e_tbl_wdata[51] -> u_input.tbl_wdata[51]                                    -4.6 ps TT
    w_pkt_desc[5]   -> u_input.west_desc[5]                                     -7.1 ps FF

Sign-off's reference for the input ports carries the early derate on its clock arrival (249.3 ps at the slow corner,
against the flow's 258.2 ps), so it reads their hold about 9 ps worse than the flow. Three changes followed:

.. table:: Input hold on u13's routing (eco stage, then sign-off ``--only slack``)

   ======  ==============================================================  ==========  =========================
   run     change                                                          flow        sign-off setup, hold
   ======  ==============================================================  ==========  =========================
   u13a    none                                                            -1.9 ps     +5.5 ps, -7.8 ps (131)
   u13b    flow constraints repair the inputs' hold against data 10 ps     -12.2 ps    not run
           early, in every stage
   u13c    eco round keeps the input paths' hold at 10 ps, and pads a      -2.3 ps     +5.2 ps, -3.7 ps FF (21)
           register under it on its own D pin
   u13d    the same at 14 ps                                               -1.5 ps     +5.6 ps, -1.1 ps FF (1)
   u13e    the same at 20 ps                                               -2.8 ps     +5.4 ps, +1.9 ps
   ======  ==============================================================  ==========  =========================

u13b put a hold buffer on the shared part of ``rqin_valid[1]``, whose other branch into ``held[1]`` then missed
setup by 12.0 ps with the same budget in the flow as in sign-off, and it was not kept. In u13c to u13e the eco round
gives each register fed from an input whose hold is under the target a buffer on its own D pin, where its setup
keeps 5 ps (or -25 ps on the spine's inputs, which keep 40 ps more budget in the flow than in sign-off), and the
trims and SLVT swaps of input paths keep their hold at the target. u13e padded 315 registers. A trial that upsized
the inverters and buffers on the output paths under 5 ps ended at -18.8 ps and was not kept, since sign-off read
those paths met.

The first two whole runs on u13e stopped at the electrical check: ten SE pins of a record feedthrough queue at 0.3285
ns, and 0.3293 ns after a second slew pass, against 0.32 ns. The scan enable is a constant in both modes, so this
flow never timed its tree, and the LVT swap, which takes the cells with most slack first, had taken the inverter that
drives those pins (``rebuffer18205``, ``INVx2``) to LVT. The swap now keeps the threshold of cells without a timed
path, and the second slew pass lifts the scan enable's constant. The final u13 padded 287 registers and ends the eco
stage at -1.2 ps of setup and 8.2 ps of hold at the fast corner in this flow, with 30.30% SLVT.

The slow lane's close and the spine's registers (runs u14a to u14)
------------------------------------------------------------------

The copy queue's backlog close (design review row DR-30) adds a register and a compare to each copy lane. Synthesis
gives 77,886 cells with 18,272 flops, and the floorplan 181.332 x 235.170 um at 66.6%. On u13's flow the new netlist
ended the eco stage at -35.7 ps (u14a), and the next runs looked for the causes in turn:

.. table:: Slice runs on the netlist of commit 688c824 (setup at the slow corner; sign-off ``--only
   parasitics,slack,electrical``)

   ======  ========================================================  ===========  ============================
   run     change                                                    flow         sign-off setup
   ======  ========================================================  ===========  ============================
   u14a    none (u13's flow)                                         -35.7 ps     not run
   u14b    spine output registers traced through the placement's     -74.8 ps     not run
           buffers and moved with them                               (tree)
   u14c    single-load spine input registers moved to their pins     -82.6 ps     not run
                                                                     (place)
   u14d    u14b, with those input registers within 40 um of their    -57.9 ps     not run
           pins
   u14e    spine output registers found before placement, their      -43.2 ps     -20.4 ps (outputs),
           nets kept unbuffered until moved                                       -10.3 ps (47), SLVT 35.9%
   u14f    u14e, with the flow's spine input budget at 452 ps in     -29.6 ps     -22.0 ps (149), -2.6 ps
           place of 480 ps                                                        (outputs)
   u14     u14f, with the eco round's upsizing of the cells on       -24.1 ps     -18.6 ps (141), outputs met
           setup paths under zero
   ======  ========================================================  ===========  ============================

In u14a the place stage moved 220 of the 318 spine port registers beside their pins. Timing-driven placement keeps
the buffers that it puts in, and it had buffered the outputs of the other 98 before ``port_registers.tcl`` looked
for them, so the east spine outputs missed by up to 27.7 ps (``e_drop_valid``, ``e_mem_tag_busy``). The registers
are now found from the netlist before the first placement, and their nets are held unbuffered until they stand
beside their pins (u14e). Moving the placement's buffers with them instead (u14b) left the descriptor's input
registers about 100 um inside the slice, and pulling those to their pins (u14c, u14d) took the slack of the whole
slice or of the record feedthrough's ready input, so neither was kept.

u14e routed with 40.2% SLVT, and the swap back reached only 35.9%, over the specification's 32%. Its route stage
had spent lower-threshold cells on the spine's inputs, which the flow held at 480 ps where sign-off gives them 440
ps. Sign-off reads the slice's inputs 5 to 11 ps slower than the flow, so the flow now gives them 452 ps (u14f), and
u14f ends at 30.87% SLVT. Its eco stage left x1 and x2 drivers on the wires to ``ftout_data``::

    entry0[493] -> ftout_data[493]   QN 99.0 ps, INVx1 59.4 ps (85 ps slew), AO22x2 75.9 ps, BUFx2 71.0 ps   -29.6 ps

The eco round now takes the cells of each setup path still under zero to the next drive strength of their own
threshold, keeping a change only where its path gains and no other low endpoint loses. In u14 it upsized 134 of
1,083 cells, and sign-off reads every output met. Sign-off ``--only parasitics,slack,electrical`` (so_u14) passes
electrical and fails setup at the slow corner on 141 of 38,114 endpoints, by 608.6 ps in all::

    rqin_valid[0] -> u_request_feedthrough...held[0]                 -18.6 ps
    u_ep_lookup.rob_head[0][7] -> g_lane[0].u_copy_queue.u_copies    -16.0 ps

Hold is met at +7.2 ps. The request inputs carry up to three hold buffers of the route stage (about 85 ps) within
a budget that sign-off counts from a reference clocked 34 ps after the capturing register, and the reorder buffer's
head reaches the copy queue's SRAM through 22 cells, all SLVT, to a clock pin 38 ps before the launching register's.
The two copy queues' SRAMs have far more slack on their read side than on their write side. Timed on u14's eco
database with the flow's constraints and the eco stage's slow extraction, lane 0's reads 293.5 ps on the paths that it
starts and -19.3 ps on those into it, with its clock at 274.9 ps, and lane 1's 219.0 ps and -3.1 ps at 280.0 ps; the
endpoint lookup's banks read 2.0 to 63.3 ps on either side. A later clock on the copy queues' SRAMs, within their
inputs' hold, is the next change to try against the second class. u14 is not signed off, and the top of run w17 on
its views is open as well (run record Engine top routing, section The top on the slice of run u14).

Run times
---------

.. table:: ``make final-ire_slice THREADS=4`` on place_17, 9 min 37 s in all

   =============  ========
   stage          wall
   =============  ========
   synthesis      10 s
   floorplan      4 s
   place          52 s
   cts            235 s
   route          257 s
   final          2 s
   GDS stream     16 s
   views          34 s
   picture        549 s
   =============  ========

The layout picture (``make picture-route-ire_slice``) ran on every core before its threads were pinned
to ``THREADS``.

GDS
---

``build/ire_slice/final.gds`` is streamed by KLayout from ``final.def`` with every LEF given by its full
path, because the platform's ``.lyt`` names its technology LEF relative to the DEF's folder. Of the 217
cells that the top places, 198 are drawn from the kit's GDS (``SDFHx1_ASAP7_75t_L`` holds 299 shapes and a
decap cell 155 in the streamed file), 17 are vias, and the two SRAM masters keep their LEF
pins, since the kit ships no layout for them. The stream fails on any placed cell without geometry.

Not run or still open
---------------------

- After the eco stage setup misses by 11.3 ps in the flow (``rob_head``) and by 6.9 ps in sign-off on
  46 endpoints, and hold at the fast corner by 0.9 ps in sign-off on the nine drop-ready paths. Both
  ready ports and the ``rob_head`` update need the RTL changes named under ECO stage.
- The hand-off views written from the eco stage read hold inside the slice at -5.0 ps (fast) and -2.7 ps
  (typical) in their own sessions, whose constraints leave out the ports' driving cell. These were not
  compared with the route stage's views.
- Sign-off's clocks check (skew of the port registers against the mean arrival) did not finish and was
  stopped, so the port budgets are not yet checked against the built tree in the four placements.
- The whole sign-off run, DRC and LVS of the GDS were not run.
