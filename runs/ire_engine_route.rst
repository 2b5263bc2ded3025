Engine top routing
==================

The engine top now runs from synthesis through placement, its clock tree, routing and GDS with
``make final-ire_engine THREADS=8`` on the routed slice's views. Run engine_route_1 (commit 2bfc213) ends
with 0 router violations, 0 antenna violations and 0 wiring faults, and its GDS holds the four slices'
layouts. Its timing misses stand in ``signoff/pending``.

.. image:: ire_engine_route.png
   :width: 480
   :alt: routed engine top

The picture is the routed top of run w16 (commit 5598683), drawn by the layout picture script
(``flow/engine/picture.tcl``, which ``make picture-route-engine`` runs) from its route stage's DEF.

Causes and fixes
----------------

Each row below was found in the reports of the run before it, and its fix went into the next run.

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - 7,388 overflowing gcell edges in a placement trial, 700 nets across the north-east slice at
       y = 360 um
     - Cells that global placement left over a slice were legalized into the nearest free row, the port
       strip, from where their wires cross the slice. A refcount register stood at x = 473 um.
     - The strips are blocked during global placement and its first legalization.
   * - 5 overflowing edges beside the west slices' east edge, 140% demand at (184.7, 228) um
     - The 562 spine-interface and request pins of each west slice were all on M4.
     - The slice puts those pins on M4 and M6 in turn.
   * - done returns into the count banks -780 ps with the station at the channel's mouth, -236 ps with it
       in the spine
     - One station cannot serve both ends of the 400 um between the mouth and the dispatcher.
     - A second skid station beside the count banks (DR-23).
   * - ``rec_valid``, ``rec_ready`` and ``req_ready`` paths of -120 to -290 ps in placement
     - Port gates, their registers and the reset gates sat 60 um or more from their ports, and repair
       strung buffers through the channel's mouth to reach them.
     - Port gates go back beside their port before the port buffers, edge registers sit midway between
       the gates they drive, and each east slice's record ports take a reset gate of their own.
   * - 26,000 M1 and M2 router violations, 1,734 at each slice
     - Rows ran up to the macros' sides, so every rail end met a macro.
     - Rows end 0.216 um short of every macro.
   * - 423 of 498 router violations in the west strip
     - The request wires met the grid's M6 stubs in a 3 um strip.
     - The west strip is 5 um wide and the east one 7 um.
   * - ``more nets than tracks`` beside the head banks
     - The head and node columns stood 4 um from the slices' spine pins.
     - A 10 um corridor between the slices and those columns.
   * - 12 router violations
     - The two middle columns of count banks abutted.
     - They stand 0.54 um apart.

.. table:: Runs, slow corner unless stated (``runs/runs.csv``)

   ===============  ======================  ==========  ===========  ================  ==========
   run              stage                   WNS (ps)    hold (ps)    overflow (edges)  violations
   ===============  ======================  ==========  ===========  ================  ==========
   engine_trk_1     global route (trial)    -204.0      0.7          5,900             not routed
   engine_place_41  place (trial)           -37.0                    34                not routed
   engine_route_0   route                   -216.6      -33.7        0                 12
   engine_route_1   route                   -147.5      -12.7        0                 0
   ===============  ======================  ==========  ===========  ================  ==========

Slack of engine_route_1 from ``build/ire_engine/route/slack.rpt``:

.. code-block:: text

   slow  setup worst   -147.5 ps  total    -42063.5 ps
   slow  hold  worst    -12.7 ps  total      -181.0 ps
   fast  setup worst     48.8 ps  total         0.0 ps
   fast  hold  worst     -1.1 ps  total        -1.7 ps

Clock balance
-------------

The tree's report after engine_route_1's clock tree stage gives the west slices' registers 46 ps before the
spine's mean at the slow corner when balanced at the fast one. All clock cells are SLVT now, like the slice's
own tree. In LVT the spine's insertion scaled by 1.64 between the corners and the slices' by 1.45, and the
west slices came 90 ps early.

The flat run on the routed levels (``make flat-timing``, run flat_1) shows a larger gap, 140 ps on the west
slices' edges and 84 ps on the east ones at the slow corner. The hand-built branches to the slices, which the
tree's estimate puts on M5, route faster than estimated, and the slice view's insertion delay (the table's
maximum, 272 ps at the slow corner) exceeds the mean that the flat run measures (271 ps at slow, but 182 ps
against 215 ps at fast). The request ports into the west slices (-147.5 ps) and the record ports' hold
(-12.7 ps) follow from that gap. Balancing the branches on the routed wires is the next step, and was not run.

Clock balance at the slow corner and on the global routes (engine_route_3)
--------------------------------------------------------------------------

After the new placement (engine_place_62, ``runs/ire_engine_place.rst``) the top routed at -154.2 ps
(engine_route_2), again on the request ports into the west slices. A measurement of the clock arrivals on
engine_route_2's trial copy, the mean of every tenth spine register against each slice's clk pin at the slow
corner, gave this picture (ps; a slice's lead is the spine's mean less its pin less the view's 271.7 ps):

.. code-block:: text

   stage          spine mean   west pins   NE pin   SE pin   west lead   NE lead   SE lead
   clock tree          530.7       259.5    271.2    256.5        -0.5     -12.2       2.5
   global routes       556.2       248.3    272.7    257.0        36.2      11.8      27.5
   extracted           506.7       205.3    231.8    216.8        29.7       3.2      18.2

The tree stage's estimate of the hand-built branches (M5 wire values) is 20 to 30 ps slow against the
extracted wires, which run on the upper layers, and the global routes show each slice's lead to within about
8 ps. Two changes went in:

- All four slices are balanced at the slow corner in the tree stage (``slice_balance``). Balanced at the fast
  corner, the west slices had come 44 ps ahead at the slow corner.
- The route stage measures each slice's lead on the global routes and puts delay cells in front of the
  slice's branch driver until the lead is within the balance tolerance (8 ps); the incremental global route
  then routes them.

.. code-block:: text

   run              balance               slow setup     slow hold   fast hold    router violations
   engine_route_2   west fast, east slow  -154.2 ps      -11.4 ps    -4.8 ps      0
   trial K1         all slow              -98.4 ps       -1.7 ps      0.9 ps      0
   trial K2         and on global routes  -78.3 ps       27.9 ps    -0.3 ps      0
   engine_route_3   the same, with the    -51.0 ps       13.7 ps    -10.2 ps     0
                    scan-out port buffers

Trials K1 and K2 ran the tree and route stages from engine_route_2's placement. engine_route_4 (commit 1a703b6)
adds the repair of the scan-mode trees at placement and routes at -57.6 ps (total -0.93 ns) slow setup, 9.9 ps slow
hold and -2.5 ps fast hold, with 0 router violations. engine_route_3 is the whole
flow of its commit, whose placement also carries the scan-out ports' own buffers (placed slack 11.5 ps); its
route stage gave the slices 1 or 2 delay cells each and left them 6 to 7 ps ahead.

The remaining setup misses are the request ports into the west slices (``rqin_valid`` -51 ps, ``rqin_data``
-26 ps) and ``rec_ready`` and ``ftout_ready`` into the east slices (-33 ps), and the fast-corner hold misses
are ``rqin_data`` into the west slices (-5 to -10 ps). The two bind the same ports from both sides: the port
budgets (373 ps and 0 ps for the requests) count from the spine's mean arrival, about 510 ps of clock path
that the 5% derates widen by some 50 ps between the late reference and the early capture, with no common path
credit for a port's reference. A trial with the router's repair on the extracted wires after detailed routing
(trial K3) inserted 492 hold buffers and took them back because setup did not recover, and ended with the same
figures.

The request ports' window (so_engine_7)
---------------------------------------

so_engine_7 is ``signoff run --only slack,electrical`` on the rebuild of commit ac8af71 (layout of engine_route_4)
and repeats so_engine_4's figures. The worst path of each side, with its whole clock path (ps):

.. code-block:: text

   setup, func, SS: req_valid[3] to u_slice_sw/rqin_valid[1]                        slack -56.7
     reference   g_table_bus[1].u_out_far.out_data[36]/CLK, the register nearest the mean at both corners
                 late arrival 553.5: clk pin 19.4, trunk (4 x BUFx16f) 127.4, spine delay chain (11 x BUFx2)
                 183.0, spine root 19.2, spine tree (5 levels) 204.5
     data        553.5 + 373.0 input delay + port buffer 17.0 + reset gate 23.3 = 968.3 at the slice pin
     capture     u_slice_sw/clk early arrival 239.7: clk pin and trunk 129.1, branch 26.8, three delay
                 cells 62.8, slice driver 20.6; the slice view's setup arc -14.1 (its tree of about 267 less
                 its path of 202 to the feedthrough's spare_valid, which holds two hold buffers of 74)
     period 677.9, uncertainty 20.0, common-path credit 0.0

   hold, func, FF: req_data[137] to u_slice_nw/rqin_data[137]                        slack -5.3
     reference   u_walker.table_wdata[49]/CLK, early arrival 315.3: clk pin 9.8, trunk 78.3, spine delay
                 chain 97.3, root 10.6, tree 119.3
     data        315.3 + 0.0 input delay + port buffer 9.4 = 324.7
     capture     u_slice_nw/clk late arrival 186.4; the slice view's hold arc 135.6; uncertainty 8.0

The trunk is common to the reference and the capture, but the timer gives no common-path credit between an input
delay's reference pin and the capture clock, so the 5% derates act on all of the 553.5 ps and 239.7 ps paths
(17.7 ps on the trunk alone at the slow corner). The spine's tree carries an 11-cell delay chain so that its
registers meet the slices' own 267 ps tree; that chain scales by 1.88 from the fast to the slow corner and the
slices' branches and trees by about 1.5, so the slices' registers, balanced with the spine's at the slow corner,
come about 20 ps after them at the fast corner (the tree stage's report: 533.4 against 540.0 ps at slow, 353.5
against 376.5 ps at fast). Setup at the slow corner wants the slices' registers later than the reference, hold at the
fast corner wants them earlier, and the derates take about 40 ps from each side. The valid path through the
reset gate and the slice's feedthrough logic takes about 175 ps at the slow corner (trial s1), and the hold
buffers that the fast corner asks for on the same ports take their delay from the slow corner's setup.

Three changes were tried on the hold side, where the buffers that meet the fast corner cost the slow corner's
setup:

.. code-block:: text

   trial                                        slow setup   fast hold   where the buffers went
   K3  router's repair on extracted wires       -57.6 ps     -2.5 ps     492 hold buffers inserted and taken back
   S1  slice: no hold margin on its inputs      -46.0 ps     -6.4 ps     the slice's two buffers on rqin_valid
       (so_slack of trial s1, sign-off)                                  became one, and the top added one
   K2  top: no hold margin on its inputs        -73.7 ps     -6.5 ps     fewer at the top; hold then misses
       (route stage of trial k2, with clock
       gates and the new grid)

In S1 the slice's repair left its input ports out of the 10 ps margin rounds and gave them 5 ps: the slice's own
setup went from -36.3 to -30.3 ps, but its fast hold on ``e_tbl_wdata`` came to -2.8 ps in the flow. At the top
the request setup gained 10.7 ps while the top's hold repair put the delay back on the port nets. Neither S1 nor
K2 was adopted. The window needs less clock path under the derates, or clock paths that scale alike between the
corners: a slice tree with its port registers on a short branch, and a spine tree whose delay is made of the same
stages as the slices' branches rather than a chain of small delay cells. Neither was built.

The request ports' window, second round (builds t2 and trials t1a to t3)
------------------------------------------------------------------------

The first round's record above left two causes: clock paths that scale apart between the corners, and the slice's
own paths behind its request pins. This round went after both, each from a report line.

The spine's delay chain. so_engine_7 gave the chain 183.0 ps at SS and 97.3 ps at FF (1.88 with the derates), and
the slices' branches and trees about 1.5. The kit's tables give BUFx2 1.61 to 1.74 and BUFx24 1.48 to 1.55 between
SS and FF at light load, so the chain is now made of BUFx24 (``spine_delay_buffer``). On k3's slice (trial t3):

.. code-block:: text

   run          eco stage: slow setup     fast hold              sign-off: setup      hold          slew, min_period
   k4 / so_k4   -47.0 ps (-1,369.6 ps)    -18.0 ps (-2,090 ps)   -50.4 ps (171)       -11.8 ps FF   20 pins; -6.6 ps
   t3 / so_t3   -43.2 ps (-1,206.1 ps)    -5.3 ps (-184 ps)      -62.7 ps (273)       +9.2 ps       met; -6.6 ps

In so_t3 the reference register (``u_done_station.u_skid.out_data[8]``) is clocked at 576.8 ps and
``u_slice_nw/clk`` at 249.2 ps, against 553.5 and 239.7 ps before: eight BUFx24 of about 22 ps each balance more
coarsely than BUFx2, and the spine ended 13 ps later against the slices at the slow corner. The window as a whole
(setup plus hold) gained 8.7 ps; its hold side closed at every corner.

The slice's request paths. Behind ``rqin_valid[1]`` the slice of build k3 ran, at the slow corner, one hold buffer
and AND4, OR2, AO21 and AND2 (179 ps) into the skid station's ``spare_valid``, and behind ``rqin_data`` three
hold buffers and two AO32 (167 ps). The request feedthrough now takes the requests into ``ire_port_queue``, a
two-entry queue with the skid station's behaviour at its ports whose valid meets one choice ahead of its
control registers, and the slice's request inputs are budgeted at 480 ps, what the top leaves them (373 ps, the
port buffer and gate, and the derates' offset). The slice's eco stage also removes hold buffers that the extracted
fast corner no longer needs on paths short of setup: on trial t1b's slice ``rqin_data[176]`` ran through five
(147 ps at SS) with 50.0 ps of hold slack left at FF.

.. code-block:: text

   trial  slice RTL and floorplan                         slice eco        top eco            note
   t1a    queues on request and record ports,             -14.3 ps         not routed         42,567 um2, over the
          head copies every 8 bits, 66.0%                                                     limit; clk pin short
   t1b    head copies every 16 bits, outline held         -42.0 ps         -60.6 ps,          placed -15.7 ps
          to the limit (66.2%)                            (-19.0 ns)       hold +10.5 ps
   t2a    t1a's RTL, outline held (66.4%)                 -36.3 ps         not run            routed -43.5 ps
   t1c    t2a with record readies at 380 ps               -32.1 ps (tree)  not run            stopped after the tree
   t2     queue on the request ports only, 66.0%          -13.1 ps         -28.7 ps,
                                                          (-136 ps)        hold +3.1 ps
   t4     queues on all three, head copies every 32       -17.3 ps         -17.8 ps,          adopted
          bits on the records, record readies at 380 ps   (-81 ps)         hold +6.8 ps
          (66.2%)

Sign-off (``--only slack,electrical``, and ``--only ir`` on the tops):

.. code-block:: text

   so_t2_slice  setup/func/SS  -5.3 ps from w_pkt_desc[50], 8 of 37,676 endpoints (so_slice_slack on k3: -14.0, 137)
                hold +2.3 ps; electrical passes
   so_t2        setup/func/SS  -48.9 ps from rec_ready[5] into u_slice_se/ftout_ready[1], 27 of 31,350
                endpoints, 384.7 ps in all (so_k4: -50.4 ps, 171 endpoints)
                rec_ready into the east slices -48.9 (8), req_valid -10.5 (4), rel_ready -9.6, u_refcount -9.2,
                done_valid and done_ctx -6.3
                hold +10.6 ps; every hold row, the slew row and min_period at the slices' clk pins pass
   so_ir_t2     static drop 1.23% (8.6 mV), within the top's 2.0% share (so_k4: 2.59% VDD, 2.09% VSS)
   so_t4_slice  setup/func/SS  -4.0 ps from e_mem_ep[0], 2 of 37,796 endpoints; output_setup -1.0 ps at
                e_mem_ready[1]; hold +4.8 ps; electrical passes
   so_t4        setup/func/SS  -1.1 ps from req_valid[0] into u_slice_nw/rqin_valid[0], 2 of 31,350 endpoints
                min_period/func/SS  -2.5 ps at the four slices' clk pins
                hold +10.5 ps in both modes at FF and TT
                slew  46 pins of one scan-enable net at 386 ps against 320 ps, driven by a BUFx2
   so_ir_t4     static drop 1.27% on VDD (8.9 mV) and 1.17% on VSS (8.2 mV)

The queues remove the ready's fanout to the load enables of 1,024 bits a lane (``ftout_ready`` ran 294 ps inside
the slice of build k3; the setup arcs of ``rec_ready`` and ``ftout_ready`` fell by 68 and 102 ps), at 149 um2 of
cell area for the records' 2,048 output multiplexers and head copies. At 66.2% under the outline limit the slice of
t4 routed within 4 ps of t2's. With head copies every 8 bits (t1a, t2a) the records cost 236 um2 and the slice,
held to the outline at 66.4%, routed 30 ps worse.

The output multiplexers lengthen the record outputs: in t4's eco stage the top's worst paths are the east slices'
``ftout_data`` into ``rec_data`` (-17.8 ps), through a clock-to-output arc of 610 ps, while sign-off, which times
the slices through the same views, reads them inside the request valid's -1.1 ps. In so_ir_t4 the worst drop is
8.9 mV on VDD at ``clkbuf_leaf_268_clk_spine`` (195.0, 403.1) um and 8.2 mV on VSS, against so_k4's 18.1 mV at a
level-3 clock buffer at a row end beside the count banks; why that hotspot went with the new layouts was not traced.

The reference register on the extracted wires (runs t12 and t13)
----------------------------------------------------------------

``at_mean_arrival`` picks the port budgets' reference register when the SDC is read. The eco stage read the SDC before
the extracted wires, so the register was chosen on the estimated ones. A session on t5's eco layout (both corners,
the stage's order and then the SPEF first) gave:

.. code-block:: text

   order               reference register                          slow / mean        fast / mean        req_valid[0]
   SDC, then SPEF      g_port[0].u_queue.ready_reg                 510.8 / 520.4 ps   339.9 / 351.6 ps   +8.9 ps
   SPEF, SDC, SPEF     u_done_near.out_data[59]                    521.2 / 520.4 ps   350.8 / 351.6 ps   -3.6 ps

Sign-off, which reads one corner a session, read the same path at -1.1 ps. The eco stage now reads the extracted
wires first, and again after the SDC for its port loads. On the routed top of run t5:

.. code-block:: text

   run   eco stage                                          flow slow setup     sign-off (--only slack,electrical)
   t5    SDC first                                          -17.8 ps (-633 ps)  so_t5:  -1.1 ps at req_valid[0], hold +10.5
   t12   SPEF first                                         -9.5 ps (-75 ps)    so_t5e: -0.6 ps at req_valid[2], hold +10.5
   t13   SPEF first, and hold buffers on paths under 15 ps  -9.5 ps (-70 ps)    so_t5f: +2.5 ps, hold +10.5
         of setup removed while their hold slack less 12 ps
         stays above 6 ps (27 of 34)

In so_t5e the one miss ran through a hold buffer of 24 ps at the slow corner (``hold74345``) on a path with 32.2 ps of
hold slack at the fast corner; trial t9 had removed such buffers with the reference chosen on the estimated wires,
and the hold round put them back, since the flow read their hold 7 ps short of sign-off. With both changes (t13,
adopted) every setup and hold row of the top passes in sign-off, and only ``min_period`` at the slices' clk pins
stays open (-2.5 ps): the slice's slow view gives that period for its own paths. The flow's -9.5 ps are the east
slices' ``rec_data`` outputs, which sign-off reads met.

The slice's eco stage was tried the same way on the routed slice of build t4 (trial t14): its first round gave the
same figures to 0.1 ps, and a second round on the eco's own extracted wires changed 77 cells and left -17.3 ps on
``e_mem_ready[1]`` and -2.5 ps on the endpoint lookup's ``rob_entry[0][647]``. It was not adopted.

The top on the slice views of run t18 (runs t19 to t23)
-------------------------------------------------------

Run t18 changed the slice's Liberty views, which the top's synthesis, placement, tree and routing read, so build t19
made the top anew from its synthesis (53,456 cells against 53,451). Its eco stage, as of commit 91532ed, ended at
-6.9 ps in the flow, and sign-off (``--only slack,electrical``) read the minimum period at the slices' clk pins met
(677.3 ps from the slice's slow view) but setup at -12.6 ps on 11 endpoints (so_t19_top):

.. code-block:: text

   fail setup/func/SS: -0.01264 ns (at least 0), u_refcount.sweep_busy$_DFFE_PP_/QN to u_axi_slave.r_data[15]$_DFFE_PP_/D;
        11 of 31350 endpoints miss, by 0.09464 ns in all

The path crosses from clk into axi_clk and ends in three hold buffers of 21 to 23 ps each at the slow corner. Its
hold slack at the fast corner, through those buffers, was 72.6 ps. The eco stage's hold round had put them in: it
finds no hold miss at its 6 ps margin but pads the ends that it reads as narrow for coupling and variation, and
the flow then read setup at 0.0 ps where sign-off read -12.6 ps. Three changes followed, each on t19's routed top:

.. code-block:: text

   run   eco stage                                                   flow slow setup      sign-off setup, hold
   t19   as of commit 91532ed                                        -6.9 ps (-40.2 ps)   so_t19_top: -12.6 ps, +4.1 ps
   t20   the hold-buffer removal run again after the hold round      -6.9 ps (-44.6 ps)   so_t20: -2.2 ps, +1.8 ps
         (43 of 57 removed)
   t21   t20, and the registers at either end of each setup path     -6.3 ps (-26.0 ps)   so_t21: -2.1 ps, +1.3 ps
         under 15 ps to SLVT (184, and 4 capturing ones after
         extraction)
   t22   t21 with the setup repair aiming at 5 ps                    -6.4 ps (-41.4 ps)   not run
   t23   t21, and weak buffers (BUFx2 to BUFx4f) over 40 ps of       -6.2 ps (-19.2 ps)   so_t23: +7.0 ps, +1.4 ps
         slew on paths under 5 ps made BUFx6f (26)

so_t20 and so_t21 missed on the walker's node banks into the dealer's queue (DR-9), whose capturing registers were
SLVT already; the flow read the worst of them at -0.8 ps, through a ``BUFx3`` at 46 ps of slew on the long wire from
the bank. In t22 the repair stopped after three steps, as at 0 ps, where further steps cost more area than they
gained. t23 was adopted: ``make all THREADS=8`` wrote the same ``eco.def`` as the trial at four threads. Every
register-to-register path of the top meets in the flow; its worst paths are the slices' port arcs into ``req_ready``
and ``rec_data`` (-6.2 ps), which sign-off reads met. so_t23's slack check failed only on the pending row of the
minimum period, under which nothing failed any more, and the row was removed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 367 s
   FAIL  slack        42 of 43 items passed, 368 s
           fail pending/min_period/func/SS: nothing fails under the pending row ire_engine:slack:min_period/func/SS
   figures: period_ns=0.6779 setup_slack_ns=0.007039 hold_slack_ns=0.001411

Trial t26 raised the eco stage's hold margin from 6 to 10 ps to cover the request inputs' hold in flat timing; the
hold round put in 1,741 buffers, and flat timing read that hold at -2.3 ps against -1.5 ps (``doc/flat_timing.rst``).
It was not adopted.

The top on the mended RTL (runs w1 to w5)
-----------------------------------------

The mends of design review rows DR-24 to DR-28 change the top in the table sequencer, the reset synchronizers (each
port gate is one flop that samples the synchronous reset) and the dealer, whose logic at 8 banks is the same. The
top was synthesized again and placed on the slice views of each slice run from u6 to u10.

The first placement stopped in the router with two pins in one place: ``rec_valid[0]`` had been put at the height
of ``rec_ready[0]``. The new netlist's record transfer counter read ``rec_valid[0]``'s own net, and the floorplan,
which follows a port's net through its gates to the slice pin, reached ``rec_ready``'s pin first. An output port
now follows its driver's inputs alone (``flow/engine/common.tcl``). The next placement read -73.2 ps on the record
outputs: the counter's load held each port's gate 62 um from its pin, behind buffers, and the step that returns a
port's gates beside their port stops at a buffer on an output. The record transfer events are now counted from the
slices' valid (commit fd36f5c), so each ``rec_valid`` net drives its port alone, and that step passes a buffer that
drives one port and nothing else. Placement then read +12.8 ps.

.. table:: Top eco stage on each slice run's views (flow at the slow corner)

   ======  ===========  ==========  =====================================================================
   run     slice views  eco setup   worst path
   ======  ===========  ==========  =====================================================================
   w1      u6           +1.2 ps     ``u_slice_se`` to ``rec_data[512]``
   w2      u7           -1.0 ps     count bank 0's read data into ``last_value[6]``
   w3      u8           -8.8 ps
   w4      u9           -4.7 ps
   w5      u10          -17.8 ps    count bank 5's read data into ``last_value[7]``
   ======  ===========  ==========  =====================================================================

w5 was built first. Sign-off (so_w5) read setup -18.5 ps on five such paths and hold +1.9 ps, with the electrical
rules met. Bank 5's read clock passes its clock gate and a buffer below a level-4 net of the spine's tree
(``clkbuf_4_6_0_clk_spine``): at the slow corner it reaches the RAM at 575.4 ps, against 480.2 ps at the capturing
registers, so the read data starts about 47 ps late after common-path credit. The gate, synthesis's ``ICGx1`` of
RVT, takes 34 to 37 ps of each RAM's clock path, and the buffer below it about 40 ps.

Flat timing of build u10 (flat_u10) also missed hold at the fast corner by 5.3 ps, from ``rec_ready[0]`` into
``u_regfile.event_far[0]``, where the top alone read +7.4 ps. The die ports' reference counts from the mean clock
arrival over every register, and in flat timing the slices' registers count too; at the fast corner they come
earlier than the top's, and the reference fell 12.5 ps earlier (309.6 against 322.1 ps).

Runs w6 to w14: the count banks' read clock and the die inputs' hold
--------------------------------------------------------------------

Every RAM's read path binds before its inputs do. On w5, with extracted wires, the count banks' reads had 11.6 to
64.5 ps of setup slack (bank 5 -17.8 ps) and their read addresses 22.6 to 149.2 ps; the walker's and the heads' banks
were alike. The RAMs' clocks came 17 ps after the registers' mean on average (539.0 against 521.6 ps), although the
tree stage hangs each one at the level of the tree that brings it nearest that mean.

.. table:: Top runs on build u10's slice views (flow at the slow corner)

   ======  ==========================================================  ==========  =======  ===========================
   run     change                                                      stage       setup    result
   ======  ==========================================================  ==========  =======  ===========================
   w6      RAM clocks hung 20 ps ahead of the mean; die inputs' hold   eco         -16.0    registers' skew 112.7 ps
           14 ps early in the eco round
   w7      w6, the walk bounded to drivers within 40 um, and an SLVT   route       -42.3    RAMs still 15 ps late
           ``ICGx2`` on every RAM
   w8      w6, the walk bounded to drivers within 80 um                route       -26.2    registers' skew 61.8 ps
   w9      w5's tree; die inputs' hold 14 ps early in the tree stage   eco         -21.6    count bank 5 again
   w10     w5 to route; die inputs' hold in the eco round              eco         -17.8    request inputs not padded
   w11     w10, the short port nets into the slices open to the round  eco         -17.9    die inputs' hold met
   w12     w11, a faster gate for each RAM whose read misses setup     eco         +0.1     so_w12: -0.8 ps
   w13     w12, setup repaired to a 3 ps margin                        eco         +0.1     no repair step
   w14     w13, a later clock for a register the repair cannot reach   eco         +10.5    adopted; so_w14 met
   ======  ==========================================================  ==========  =======  ===========================

w6 put every count bank's read in order (bank 5 at +13.7 ps), but the RAMs went 84 levels up the tree in all, where w5
had gone 41, and a RAM hung from an upper net draws a long wire from it that holds back every register below: the
registers' skew after the tree rose from 45.4 to 112.7 ps, and the done station's skid register, clocked 90 ps early,
missed by 16.0 ps from ``done_valid[6]``. Bounding the walk to nets whose driver stands within 40 um (w7) or 80 um
(w8) of the RAM left the RAMs 15 and 12 ps after the mean and route slack at -42.3 and -26.2 ps. In w7 and w8 the eco
stage stopped after legalization with two overlapping cells; the cells were not named. Its hold round had just put
buffers on the die's inputs, beside the port strips, whose cells the stage kept locked; with the strip cells free to
move (w10 on) it did not stop again. None of these tree changes was kept.

The die inputs' hold is repaired in the eco stage (``flow/engine/eco.tcl``): for its hold round the main domain's
inputs are taken to change 14 ps before the top's reference, and the cells in the port strips are free to move. In
w9 the same offset in the tree stage's hold round changed the layout from the tree on, and route read -47.9 ps. In
w10 the eco round mended ``rec_ready`` into the event registers, but left the request inputs into the west slices
at 9.6 ps, because their short nets between port and slice pin are kept from repair since placement; in w11 those
nets are open to the hold round alone, and the top then reads every die input's hold at 18.2 ps or more.

w12 swaps, in the eco stage, the clock gate of each RAM whose read data misses setup for the SLVT gate of twice the
strength and the same pins, unless the RAM's inputs would keep less than 5 ps. A what-if on w11 read bank 5's read
at +0.8 ps and its read address at 8.0 ps (22.7 before) with ``ICGx2`` of SLVT, -1.8 and -4.3 ps with ``ICGx3`` and
``ICGx4`` of SLVT, and -5.6 ps with ``ICGx2`` of LVT. w12 swapped the gates of count bank 5 (-17.8 to +0.8 ps) and
walker bank 3 (-0.9 to +16.8 ps), and its eco stage ends at +0.1 ps of setup and 8.6 ps of hold, with no router
violation. Sign-off (so_w12) read one endpoint at -0.76 ps, the same path into ``last_value[7]``, which runs through
six full adders in a row after the bank's read mux; hold +9.0 ps, electrical met.

With setup repaired to a 3 ps margin (w13) the repair found no step on that path that paid for itself, and the stage
ended at +0.1 ps again. w14 clocks a register that the repair leaves under the margin through a delay buffer of the
tree's kind (``BUFx2`` of SLVT) beside it, when every path that it launches keeps 40 ps of setup and every path into
it 20 ps of hold at the fast corner: ``last_value[7]`` launched at 217.5 ps and had 41.9 ps of hold in. w14 put
``last_value[7]`` and ``last_value[6]`` behind such buffers, and its eco stage ends at +10.5 ps of setup and 8.6 ps
of hold, with no router violation; the die inputs' hold stays at 18.1 ps or more in the top alone. Sign-off (so_w14)
reads setup met at +5.3 ps and hold at +9.0 ps, with the electrical rules met::

    PASS  electrical   13 of 13 items passed, 246 s
    FAIL  slack        42 of 43 items passed, 248 s
            fail pending/setup/func/SS: nothing fails under the pending row ire_engine:slack:setup/func/SS: remove the row
    figures: period_ns=0.6779 setup_slack_ns=0.005308 hold_slack_ns=0.008959

The slack check failed only on that pending row, and the rows ``ire_engine:slack:setup/func/SS`` and
``ire_engine_eco_slow_setup`` were removed.

The top's whole run on w14 (signoff_engine_w14) failed its crossings check and was stopped:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 91 s
           fail reset/rst_n: axi_rst_n to u_axi_reset.g_gate[0].gate_stages: stage 1 of 2
           (u_axi_reset.g_gate[0].gate_stages) must feed one flip-flop of its own clock and nothing else, and feeds
           irq, s_axi_arready, s_axi_awready and 102 more, rst_n to u_main_reset.g_gate[0].gate_stages: ...

The mend of design review row DR-28 had made each port gate one flop that the reset input clears and that samples
the synchronous reset; the reset input then reached a flop that drives the ports. The top's resets come from the die's
pins, so its gates are now chains of two such flops (``ire_die_reset_sync``, commit f570477), and the slices keep
their one-flop gates, whose ``rst_n`` is the top's synchronous reset. w15 laid the top out again from synthesis on the
same slice views and flow: placement and tree as before, eco stage +6.1 ps of setup and 9.1 ps of hold with no router
violation; the stage swapped no RAM clock gate this time and clocked one register later. so_w15 (``--only
crossings,slack,electrical``) passed all three: setup +7.9 ps, hold +9.0 ps. w15 is the built top.

The top on the 66% slice (run w16)
----------------------------------

The slice of run u13 is 181.386 x 235.170 um, and the top's floorplan derives a die of 478.44 um square (228,905
um2, against the limit of 232,000 um2) with a spine of 103.668 um. Three changes were needed on it.

The first route on these slices (w16a) ended with 682 router violations, 295 of them shorts on M6 beside the west
slices' east edge (x = 186.7 um). The spine's M6 straps start under the first M7 strap, and on the wider slice the
first VDD strap began 0.104 um from the slices' M6 edge pins, where it had begun 0.54 um from them on the slice of
u12. The M7 straps are now laid from that edge (``flow/engine/grid.tcl``), so the spine's M6 straps start 0.54 um
(VDD) and 1.34 um (VSS) clear of it again, and routing ends with 0 violations.

On the slice views of u13 the eco stage then ended at -40.3 ps, with walker bank 0's read data into
``u_dealer.queue``. That RAM's clock came 120 ps after the dealer registers' (608.9 against 488.0 ps at the slow
corner), through a buffer of the tree near its root that fed 21 loads and another that took 122 ps: the tree stage
walks each RAM's clock up the tree towards the registers' mean, and each RAM hung from an upper net drew its long
wire from that net, which slowed every register below it. Each RAM's clock now leaves the tree through a tap buffer
of its own at the driver of the net that feeds it, and the walk aims 20 ps ahead of the registers' mean, since the
routed clock to a RAM comes later than the estimate that the walk reads.

.. table:: Top runs on the slices of u13 (flow at the slow corner)

   ======  ========================================  ============  =========  ==========  ==========
   run     change                                    slice views   tree       eco setup   eco hold
   ======  ========================================  ============  =========  ==========  ==========
   w16a    none                                      u13a          not read   none        none
   w16b    M7 straps laid from the slices' edge      u13b          -28.9 ps   +2.3 ps     +9.2 ps
   w16c    the same                                  u13c          not read   -11.0 ps    -0.8 ps
   w16d    the same                                  u13e          -88.0 ps   -40.3 ps    -12.1 ps
   w16e    a tap buffer for each RAM's clock         u13e          -57.7 ps   -5.4 ps     -1.4 ps
   w16f    the walk balances each RAM's read and     u13e          -68.5 ps   -27.4 ps    +5.0 ps
           input slack
   w16g    taps, and the walk aims 20 ps ahead of    u13e          -20.1 ps   +5.3 ps     +10.3 ps
           the mean
   w16     w16g's flow                               u13 (final)   -10.8 ps   +6.2 ps     +3.6 ps
   ======  ========================================  ============  =========  ==========  ==========

The tree column gives the worst setup slack after the tree stage's repair. w16a's route stopped on its M6 shorts
before the eco stage. The slices of u13b (the flow constraints'
early inputs) and u13c were not kept. The same flow gave -40.3 ps on u13e's views and +2.3 ps on u13b's: before the
taps, the tree followed the slices' views as much as the top's own logic. u13e's views and the final ones differ in
the second slew pass and the scan enable's threshold, and w16f was not kept. w16's eco stage swapped the clock gate of
walker bank 0 (read data from -1.0 to +12.8 ps) and clocked no register later, with 0 router violations.
so_w16 (``signoff run --only crossings,slack,electrical``) passes all three on w16: setup +9.1 ps, hold +9.4 ps::

    PASS  crossings    4 of 4 items passed, 117 s
    PASS  electrical   13 of 13 items passed, 548 s
    PASS  slack        42 of 42 items passed, 550 s
    figures: period_ns=0.6779 setup_slack_ns=0.009145 hold_slack_ns=0.009421

The top's whole run on w16 was not made in this round (run record Engine top sign-off).

The top on the slice of run u14 (runs w17a to w17)
--------------------------------------------------

The slice of run u14 is 181.332 um wide, 0.054 um narrower than u13's, and the top keeps its die of 478.44 um. The
first route on its views (w17a) stopped at extraction, which refused 304 wiring faults: the router had left 515
violations, 187 of them shorts on M6 along the east slices' east edge. The east slices stand one port strip from the
die's east edge, rounded down to the 0.432 um placement step, and the grid's first M6 VDD strap of that strip had
come to 0.036 um inside the slices' edge, where their M6 pins stand. A halo on the slices' macro grid, which would
keep the core grid's straps off their edges, is refused by the grid generator beyond 0.216 um, since it would
overlap the rows (w17b). The strip is now 7.864 um wide in place of 7.0 um, and its first strap begins 0.636 um from
the slices' edge (0.204 um at 7.432 um, read from the floorplan's DEF).

.. table:: Top runs on the views of u14 (``make final-ire_engine THREADS=8``; eco stage at the slow corner)

   ======  ==============================================  ============  ============
   run     change                                          router        setup
   ======  ==============================================  ============  ============
   w17a    none                                            515           not read
   w17b    a halo of 0.54 um on the slices' macro grid     refused       not read
   w17     east port strip of 7.864 um                     0             -29.1 ps
   ======  ==============================================  ============  ============

w17 ends its eco stage at -29.1 ps on the slices' output arcs into the die's ports::

    u_slice_sw/rqin_ready[1] -> req_ready[3]   clock-to-output arc 490.9 ps    -29.1 ps
    u_slice_ne/ftout_valid[0] -> rec_valid[0]  clock-to-output arc 587.5 ps    -28.3 ps

Hold is met at both corners (+5.2 ps at the fast one). The slice's arcs come from its views of u14, whose own setup
is open (run record Clock tree, routing and GDS of the slice), so the top was not taken further than sign-off's
crossings, slack and electrical checks (so_w17) and flat timing (flat_w17).

Not run
-------

The flat run was not repeated on engine_route_3's or engine_route_4's layout. flat_2 ran on builds k3 and k4
(``doc/flat_timing.rst``).
