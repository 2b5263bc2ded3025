Engine top clock tree and routing
=================================

The engine top was taken from synthesis through the clock tree and global routing with
``make final-ire_engine THREADS=4`` on the routed slice's views (180.4 x 234.1 um, slice insertion delay 308 ps
slow and 190 ps fast at the least input slew). Global routing now ends without overflow. Detailed routing stops
at pin access, because the mirrored slices' pins cannot lie on the routing tracks, so the top has no routed DEF
and no GDS yet.

Clock structure
---------------

``clk`` enters at the foot of the spine, on the M5 track nearest its centre. Four BUFx16f stages carry it
straight up the spine to a hub on the centre line. The hub feeds the root of the spine's register tree and one
branch along each half of the centre channel, and each slice's clk pin has a BUFx24 of its own in the channel
below or above it. The tree builder builds only below the spine's root and below ``axi_clk``. Each of the 22
spine RAMs gets a clock buffer of its own, fed from the level of the register tree that brings it nearest to
the registers' mean (22 levels up in all). Delay cells then balance the branches:

- the spine's root is delayed until no slice, with its own insertion delay, is later than the spine's
  registers,
- the west slices are balanced at the fast corner, where the request ports' hold binds, and the east slices at
  the slow corner and no earlier than the spine, where the record ports' hold binds,
- ``axi_clk`` is delayed to the mean of the 57 ``clk`` registers that exchange data with it.

.. code-block:: text

   clk      slow  registers 11689  insertion min  634.6 mean  651.5 max  717.6 ps  skew  83.0 ps
   axi_clk  slow  registers   153  insertion min  601.2 mean  601.6 max  602.0 ps  skew   0.7 ps
   rams     slow  registers    38  insertion min  637.3 mean  679.5 max  710.9 ps  skew  73.6 ps
   u_slice_nw slow  clk pin  300.4 ps, with the slice's own  571.9 ps
   u_slice_ne slow  clk pin  388.7 ps, with the slice's own  660.1 ps
   clk      fast  registers 11689  insertion min  384.6 mean  398.1 max  430.8 ps  skew  46.2 ps
   axi_clk  fast  registers   153  insertion min  337.3 mean  337.8 max  338.1 ps  skew   0.8 ps
   u_slice_nw fast  clk pin  212.3 ps, with the slice's own  398.8 ps
   u_slice_ne fast  clk pin  251.9 ps, with the slice's own  438.4 ps

The slices' own trees scale by 1.6 between the corners and the spine's path by 1.65, so one balance cannot
hold at both corners. Balanced on the mean of both, the east slices came 28 ps early at the slow corner and
hold repair filled the east strip with buffers on the record ports (20,010 overflowing edges). The tree builder
reported 13.9 ps of skew on its own tree (230.2 to 244.1 ps below the spine's root). The 83 ps above are
measured after repair, midway between early and late arrival, and were not traced further.

Global route overflow
---------------------

The placed top had 113 to 391 overflowing gcell edges in trial global routes. The congestion report showed
wires such as the one to the east slices' ``scan_mode`` pins running horizontally at y = 23 um across the south
east slice, which blocks M1 to M6. Setup repair had put a repeater at (467, 23), in the east port-buffer strip:
a repeater placed inside a slice is legalized to the nearest free row, which for the outer half of a slice is
the strip, and from there it reaches the spine only across the slice.

The strips now keep their port buffers and the ties of the slices' edge pins fixed, and are filled with decap
and fill cells before setup repair, so repair cells stay in the spine and the channels. Hold repair opens the
strips, since its buffers sit on the port nets there, and they are filled again after it. The ties are kept
from repair, which would otherwise copy them into the channel (1,832 copies). The done and release pins were
drawn in from 60 um to 14 um around the centre line, so that they enter the channel without running along
the strip.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow (edges)
   * - engine_place_07, strips open
     - place, trial route
     - -69.5
     - -6.91
     - 25.4
     - 391
   * - engine_place_08, strips closed
     - place, trial route
     - -124.4
     - -7.37
     -
     - 46
   * - engine_cts_01, first tree
     - cts, global route
     - -216.1
     - -66.3
     - 5.3
     - 7,742
   * - engine_cts_02, routed slice view, mean balance
     - cts, global route
     - -235.2
     - -50.3
     - 9.9
     - 20,010
   * - engine_cts_03, balance by corner
     - cts, global route
     - -243.1
     - -54.0
     - 0.9
     - 0

The last run's slack after the tree, from ``build/ire_engine/cts/slack.rpt``:

.. code-block:: text

   slow  setup worst   -243.1 ps  total    -54044.9 ps
   slow  hold  worst     17.6 ps  total         0.0 ps
   fast  setup worst    -20.8 ps  total       -20.8 ps
   fast  hold  worst      0.9 ps  total         0.0 ps

The worst paths are ``req_valid`` into the north west slice (-243.1 ps, the west slices' registers clocked
80 ps before the spine's at the slow corner), the release station to ``rel_ctx`` (-184.2 ps) and ``done_ctx``
into the done station (-174.9 ps). Both stations are placed in the spine, about 200 um from their pins at the
east channel's mouth. A region that held the stations' registers at the mouth made it worse (-430 and
-700 ps), because their logic carries no module name after synthesis and stayed behind.

Detailed routing
----------------

``detailed_route`` stops with DRT-0073: 3,000 slice pins have no access point, nearly all of the two mirrored
(MX) slices. With the kit's tracks (M4 offset 12 nm, pitch 48 nm; M6 offset 16 nm, pitch 64 nm), a block whose
pins lie on tracks in its own frame can be moved onto the tracks in R0 (origin a multiple of 0.192 um), but
never in MX: that needs an origin y with y + H = 24 nm (mod 48) and y + H = 32 nm (mod 64), which no y and no
height H meets. Routing off the tracks (``-spread_off_track``) did not reach them. The spine RAMs are now put on
tracks by ``place_macro``. The slices are placed exactly, because the north pair on tracks narrows the centre
channel by 0.1 um, which overflowed its mouth (32 edges).

Not run or not checked
----------------------

- Detailed routing, extraction, timing on extracted parasitics, DRC and antenna counts after routing, the GDS
  merge and ``signoff run --only timing``: there is no routed DEF. The merge script (``flow/engine/stream.py``)
  was tried on the clock tree stage's DEF with the slice's GDS and took 32 s; the spine RAMs, which have no
  layout in the kit, come from their LEF.
- The kit's LEF has no antenna rules, so the check after global routing found 0 violations and no repair ran.
- The last runs kept the slice's views in place (``make -o``), so that the top's build did not rebuild the
  slice. The engine was synthesized afresh on the working tree's RTL at that time (52,582 cells).
- The clock skew of the spine's registers after repair and the RAMs' spread (74 ps) were not traced.

The picture ``ire_engine_route.png`` shows the clock tree stage's database, not a routed one.

Run time on 4 threads: synthesis about 60 s, floorplan 9 s, placement 31 to 41 s, clock tree 79 to 83 s,
global route with its repairs about 20 s.
