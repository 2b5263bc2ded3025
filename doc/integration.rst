============================
Beaver-IRE integration notes
============================

The engine ``ire_engine`` is handed to chip integration as one hard block in ASAP7. It contains the spine, with its
own logic and 22 SRAMs, and four placed instances of the hardened slice ``ire_slice`` (Beaver-IRE design). Requests
from the four ingress pipes enter on the west edge, copy records, done returns and cell releases meet the traffic
manager on the east edge, and the AXI4-Lite slave, the clocks, the resets and scan sit on the south edge. The north
edge has no pins. What each port carries is specified in Beaver-IRE interface. The engine is not signed off, and the
section Open items lists what integration must allow for.


Block
=====

The block is 478.44 um square (run w17 of the top in the table of runs), with slices of 181.332 x 235.170 um (run
u14 of the slice), a centre channel of 7.848 um and a spine 102.912 um wide. The sections below Block give
figures of the earlier builds k3 and k4 (475.74 um square) where they name them; the pin map, scan chains and views
were not measured again on builds t4 and t5. Its signals are routed on M2 to M7, and M8 and M9 carry its
supply mesh over the whole die, so every layer from M1 to M9 is taken inside the outline and no chip wire can cross
it. The flows have built and checked the block in R0 only.

Every pin stands on the engine's own tracks. These have a 12 nm offset on M4, M5 and M6, with pitches of 48 nm on M4
and M5 and 64 nm on M6. The platform's default M6 tracks have a 16 nm offset, so the chip must make its M6 tracks as
the engine does. The engine's origin must then lie on a multiple of 192 nm in y, the common period of the M4 and M6
tracks, and of 48 nm in x, so that every edge pin falls on a chip track. The top places its slices by the same rule.

Strips of 5 um along the west edge and 7 um along the east edge hold the port buffers, between the die edge and the
slices. Each request and record pin is placed at the height of the slice pin that it meets. The request pins of the
slices lie near their south ends, so the die's request pins gather on both sides of the centre line, while the record
pins spread over the height of both east slices.

.. table:: Pins of ``ire_engine`` by edge

   =====  ==============================================  ======  ====================================================
   edge   ports                                           layers  position
   =====  ==============================================  ======  ====================================================
   west   ``req_*``                                       M4, M6  at the height of the ``rqin_*`` pin of slice 0 or 1
                                                                  that each meets
   east   ``rec_*``                                       M4, M6  at the height of the ``rec_*`` or ``ftout_*`` pin of
                                                                  slice 2 or 3 that drives each
   east   ``done_*``, ``rel_*``                           M4, M6  within 7 um of the die's centre line, at the mouth
                                                                  of the centre channel
   south  ``clk``                                         M5      on the M5 track nearest the die's centre, at the
                                                                  foot of the spine's clock trunk
   south  ``axi_clk``, ``rst_n``, ``axi_rst_n``,          M5      across the spine's width, 2 um in from each side
          ``s_axi_*``, ``irq``, ``scan_en``,
          ``scan_mode``, ``scan_in``, ``scan_out``
   north  none
   =====  ==============================================  ======  ====================================================

The pin counts of each edge are derived in Beaver-IRE design, section Floorplan.


Clocks
======

``clk`` has a period of 677.9 ps (1.475 GHz). ``axi_clk`` is ``clk`` divided by two (1355.8 ps), and it is made
outside the engine, which has no divider and takes both clocks at input pins. The chip's divider must be clocked by
``clk`` and must deliver every rising edge of ``axi_clk`` to its pin together with a rising edge of ``clk`` at the
``clk`` pin. Which of each pair of ``clk`` edges it meets is free, because the register access between the two
domains works at either phase (Beaver-IRE design, section Clocks and modes).

The engine's constraints declare both clocks at their pins with their first rising edges at 0, as related clocks, so
each path between the domains is timed as an ordinary path of one ``clk`` period and no synchronizer stands on it.
The engine's tree brings the ``axi_clk`` registers to the mean arrival of the ``clk`` registers that they exchange
data with. Any skew between the two clock pins therefore adds to those paths. In the chip's constraints ``axi_clk``
is a clock generated from ``clk``, divided by two, at the divider's output.

Port delays count from the mean arrival of each clock at the engine's registers of that domain, not from the pin.
In the flat run flat_2 on builds k3 and k4 the top's registers at the slices' edges see ``clk`` 549.6 ps after the
pin on average at the slow corner and 354.9 ps at the fast corner (Beaver-IRE flat timing, section Clock arrivals).
The chip must balance the engine's clock pin against its own registers by that insertion.

In the scan shift mode the tester drives both clocks at 10 ns (100 MHz) with their rising edges together. ``axi_clk``
is then not divided, and the chip must pass the tester's clock to both pins.


Port timing
===========

.. table:: Port delays outside the engine in ``func``

   ============================================  =====  ========  =======  =======
   ports                                         edge   clock     input    output
   ============================================  =====  ========  =======  =======
   ``req_valid``, ``req_data``                   west   clk       373 ps
   ``req_ready``                                 west   clk                373 ps
   ``rec_ready``, ``done_valid``, ``done_ctx``,  east   clk       271 ps
   ``rel_ready``
   ``rec_valid``, ``rec_data``, ``done_ready``,  east   clk                271 ps
   ``rel_valid``, ``rel_ctx``
   AXI4-Lite inputs                              south  axi_clk   610 ps
   AXI4-Lite outputs and ``irq``                 south  axi_clk            610 ps
   ``scan_in``, ``scan_out``                     south  clk       50 ps    50 ps
   ============================================  =====  ========  =======  =======

These are the longest delays that the chip may take outside the engine. The shortest are 0 on every port. The
engine's own timing adds a clock uncertainty of 20 ps for setup and 8 ps for hold on both clocks, 5% derates on cells
and wires (10% on the SRAMs, which have only a typical view), a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on
each output. ``scan_en`` and ``scan_mode`` are held at 0 in ``func``, and the scan ports carry no data then.

In the shift mode every functional and scan port takes 3,000 ps in and out at the 10 ns period. The reset pins are
not synchronous inputs in either mode. Their paths to the engine's reset synchronizers are held within one ``clk``
period (677.9 ps) and have no hold check.


Resets
======

``rst_n`` resets the main domain and ``axi_rst_n`` the AXI domain. Both are active low, and each may be asserted and
released at any time, since each enters two-flop synchronizers inside the engine. ``rst_n`` must stay low for at least
8 ``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles, alone or together, and both clocks must run
during a reset, because the synchronizers and the domains' handshakes count their edges. Beaver-IRE interface,
section Resets, derives these lengths and gives each reset's effect at the ports. In ``scan_mode`` both resets are
held released.


Power
=====

The engine has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and 0.63 V at the slow corner. Its supply pins are
the M9 straps of its mesh. The slices' own grids end in M6 strap pins, which the top's M7 straps reach.

.. table:: Supply straps of the top

   ======  ==============  =================  ===================================
   layer   width (um)      pair pitch (um)    use
   ======  ==============  =================  ===================================
   M9      1.8             5.6                supply pins, vertical, for the bumps
   M8      1.8             5.6                mesh, horizontal
   M7      0.544           10.8               down to the slices' M6 strap pins
   M6      0.288           5.4                over the top's own rows
   M5      0.12            5.4                the same, and the spine SRAMs' M4 bars
   M1, M2  0.018           one row            rails
   ======  ==============  =================  ===================================

A VDD and a VSS strap form each pair, 1 um apart on M8 and M9, which is the kit's spacing for wide metal, so each rail
covers about a third of both layers. The engine's sign-off feeds the mesh at the bumps of its own plan, which
``scripts/bump_plan.py`` writes into the supply sources of the top's sign-off configuration. The plan has 121 bumps of
16 um on a 43.2 um grid, VDD and VSS in a checkerboard, 61 of VDD and 60 of VSS. The bump centres run from 23.2 um to
455.2 um in both directions, so every pad lies inside the die. A bump feeds every M9 strap of its own rail that lies
wholly under its pad, at three points 6 um apart, which gives 483 feed points on VDD and 459 on VSS (run w16). The
chip's bumps must feed the M9 straps at least as densely.

The IR-drop limit of 3% a rail is shared as 1.0% inside a slice and 2.0% at the top (Beaver-IRE design, section IR
drop).

.. table:: Power and static IR drop, from the activity of the workload run

   ==========  =========  ========================  ======================
   level       power      IR drop, VDD and VSS      run
   ==========  =========  ========================  ======================
   slice       102.6 mW   0.685% and 0.668%         signoff_1, grid_2
   top         60.4 mW    2.59% and 2.09%           so_k4
   ==========  =========  ========================  ======================

The slice's power is that of route_5, 54.1 mW of it in its ten SRAMs (run record Whole sign-off of the slice, first
run), and its drop that of grid_2 (Power grid and M4 markers of the slice). Both are of the slice before build k3,
and neither was run on k3. The top's figure leaves the slices out, whose timing view carries no power. Every spine
RAM's clock is gated by its access, so the 16 count banks draw 16.1 mW (trial k1) where they drew 129 mW before the
gates (so_ir_base, 194 mW for the top). The top's worst drop, 18.1 mV, is at a clock buffer at a row end beside the
count banks, and it misses the top's 2.0% (run record Static IR drop of the engine top). No run reports the power of
the whole engine.


Slices inside the engine
========================

.. table:: Slice instances

   ==============  ======  ==========  ===========  ================  ===================
   instance        number  position    orientation  live feedthrough  live spine copy
   ==============  ======  ==========  ===========  ================  ===================
   ``u_slice_nw``  0       north-west  R0           requests          ``e_*``
   ``u_slice_sw``  1       south-west  MX (FS)      requests          ``e_*``
   ``u_slice_ne``  2       north-east  R0           records           ``w_*``
   ``u_slice_se``  3       south-east  MX (FS)      records           ``w_*``
   ==============  ======  ==========  ===========  ================  ===================

The south pair is mirrored about its horizontal axis, so that the south edge of every slice faces the centre
channel. A check that places the slice from its own views, for layout or connectivity, must use these orientations.

The record feedthrough (``ftin_*``, ``ftout_*``) of the west slices is unused, and so is the request feedthrough
(``rqin_*``, ``rqout_*``) of the east slices. The top ties their inputs with tie cells and leaves their outputs open,
and the strap ``pos_east``, tied to 0 in the west slices and to 1 in the east slices, stops the clock of their
stations. The spine-interface copy that a slice does not use is tied and left open in the same way. A connectivity
check of the engine will therefore find tied inputs and open outputs on exactly these slice pins.


Scan
====

The engine has 36 scan chains, each between ``scan_in[c]`` and ``scan_out[c]``. Beaver-IRE design, section Clock
gating and scan, gives the chains of each slice and of the top. The chains shift with ``scan_en`` and ``scan_mode``
at 1 and both clocks at 100 MHz. Each scan flop has only an inverting output, so a chain inverts its data once for
each flop. Each ``scan_out`` is the AND of its chain's end with ``scan_mode``, behind a buffer of its own, and stays at
0 in ``func``.

A slice chain holds 2,253 flops, and the last chain of each slice 2,249. These follow from the 18,028 flops of the
slice's synthesis in build k3, less the eight flops of its two reset synchronizers, which stay off the chains. The
top's place stage in build k4 stitched 3,989, 3,989 and 3,988 flops into chains 32 to 34 (``clk``) and 149 into
chain 35 (``axi_clk``). Capture, with ``scan_en`` at 0 and ``scan_mode`` at 1, has no constraints of its
own.


Views
=====

``make``, whose default goal builds both levels to GDS, writes every view below. ``make views-ire_slice`` and
``make views-ire_engine`` write each level's set alone. Both levels take their views from the layout after the eco
stage.

.. table:: Hand-off views

   ==================  ======================================================  ==========================================
   view                path                                                    made by
   ==================  ======================================================  ==========================================
   slice abstract      ``build/ire_slice/views/ire_slice.lef``                 ``make views-ire_slice``
   slice netlist       ``build/ire_slice/views/ire_slice.v``                   the same, with the scan chains
   slice constraints   ``build/ire_slice/views/ire_slice.sdc``, which reads    the same
                       ``build/ire_slice/views/ire_slice_ports.sdc``
   slice timing        ``build/ire_slice/views/ire_slice_slow.lib``,           the same
                       ``build/ire_slice/views/ire_slice_fast.lib``,
                       ``build/ire_slice/views/ire_slice_typical.lib``
   slice parasitics    ``build/ire_slice/views/ire_slice_slow.spef``,          the same
                       ``build/ire_slice/views/ire_slice_fast.spef``,
                       ``build/ire_slice/views/ire_slice_typical.spef``
   slice layout        ``build/ire_slice/final.gds``                           ``make final-ire_slice``
   engine layout       ``build/ire_engine/final.gds``                          ``make views-ire_engine``
   engine netlist      ``build/ire_engine/views/ire_engine.v``                 the same, routed, with the scan chains
   engine parasitics   ``build/ire_engine/views/ire_engine_slow.spef``,        the same
                       ``build/ire_engine/views/ire_engine_fast.spef``
   engine constraints  ``build/ire_engine/views/ire_engine_func.sdc``,         the same, copied from ``constraints/``
                       ``build/ire_engine/views/ire_engine_shift.sdc``
   ==================  ======================================================  ==========================================

The engine has no abstract and no timing view of its own, and its parasitics have no typical corner. The top's
parasitics cover its own nets, and the slices' come from the slice's views. The flat timing run writes a routed
netlist of the top with its parasitics for its own use (``build/flat/ire_engine.v`` and ``ire_engine.spef``), and
these are not hand-off views. The kit has one set of extraction rules, so the parasitics of every corner hold the same
values. ``make views-ire_engine`` wrote the engine's set from build k4; nothing beyond the files' presence was checked on
them (the netlist holds the one module ``ire_engine``).

The engine's GDS holds the slices' layouts when the slice's GDS exists as it is streamed, and otherwise their
abstracts. The kit's SRAMs have no layout, so both GDS files draw them from their LEF pins and obstructions. Their
Liberty views are typical only, and every timing figure through them is an estimate. Both levels' constraints take
their port reference from the sign-off command's SDC helper, which another timer must be given or must replace with
a reference pin of its own.


Open items
==========

Every open item of sign-off stands in the sign-off configuration's list of open items with its figure. Those that
bear on integration are these:

- Setup and hold pass at every corner in both modes at both levels: the slice's whole run signoff_slice_t19 (setup
  +2.3 ps, hold +4.5 ps) and the top's on build t19 (so_t23 and signoff_engine_t19: setup +7.0 ps, hold +1.4 ps).
  The four slices' clock pins meet the slice view's minimum period of 677.3 ps. The flow's own eco checks read
  -5.7 ps in the slice (two reset-gated spine outputs) and -6.2 ps at the top (the slices' port arcs into ``req_ready``
  and ``rec_data``), which sign-off reads met.
- DRC passes at both levels (signoff_slice_t19, signoff_engine_t19). The kit ships no GDS for its fake RAMs, and
  the GDS of both levels holds them as empty cells, black boxes: the chip's stream must merge the RAMs' own layout under
  those cell names, and sign-off checked the project's wires only against their LEF pins (run record DRC
  markers of the engine top and the slice).
- Flat timing of both levels (flat_5, build t19) misses setup in ``func`` at the slow corner by 23.1 ps at the top's
  output ports (the release station's ``rel_valid`` and ``rel_ctx``, ``req_ready`` and the east slices' record
  outputs into ``rec_data``), and hold by 1.5 ps at the fast corner and 0.5 ps at the slow corner in both modes on
  request inputs into the west slices (Beaver-IRE flat timing). Until these close, the chip must allow the missing
  margin on those ports' delays and keep the request data's earliest arrival at least 1.5 ps after the budget's
  0 ps.
- Static IR drop is 0.573% (4.0 mV) in the slice, within its 1.0%, and 4.84% (33.9 mV) at the top with the four
  slices' power, over its 2.0% (signoff_engine_t19): the check feeds each slice's current into the top's grid at the
  middle of each of its 22 M6 pin stripes. The chip's grid and bumps over the slices must carry about 154 mA a slice
  until the top's grid is strengthened over those stripes.
- The slice's whole run signoff_slice_t19 ends SIGNOFF PASS. The top's whole run signoff_engine_t19 passes every
  check, ``levels`` and the minimum period included, but the IR drop above, which stands in the open items.
