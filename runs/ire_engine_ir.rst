Static IR drop of the engine top
================================

The top's share of the 3% per rail is 2.0% (14 mV of 700 mV), and each slice keeps the other 1.0%. Sign-off runs
the bench's sustained workload on the final netlist for the activity, adds the specification's power estimate of
each SRAM to its Liberty power (0.5 mW for a count bank, 2.0 mW for a head or node bank), and solves the grid from
the bump plan's feed points in ``signoff/ire_engine.toml``.

Cause
-----

so_ir_base is ``signoff run --only ir`` on the rebuild of commit ac8af71, whose layout equals engine_route_4::

    fail drop/VDD: 12.201 % (at most 2), 85.4 mV at u_refcount.g_bank[7].u_bank.u_sram (232.546, 457.824)
    fail drop/VSS: 12.425 % (at most 2), 87 mV at u_refcount.g_bank[6].u_bank.u_sram (232.546, 429.744)

Its power report gives the top 194.0 mW, of which the 16 count banks draw 129.1 mW and the six other spine RAMs
24.6 mW. The kit's Liberty of every fake SRAM charges 1.345 pJ on each rising and each falling edge of each clock
pin, whatever its enables, which is 3.97 mW a clock pin at 1.475 GHz. A count bank has two clock pins, so the 16
banks draw 127 mW from their clocks alone, within about 100 x 110 um at the spine's north end. The drop map of
so_engine_5 (``runs/ire_engine_signoff.rst``) shows 75 mV over the banks and under 21 mV elsewhere in the spine,
which is itself over the share.

Three changes were tried, each against that cause.

Clock gating of the spine RAMs
------------------------------

Each count bank's read and write clocks, and the clock of each head and node bank, now pass through the project's
clock-gate wrapper, enabled by the cycle's access: the bank's ``issue`` for a count bank's read, its write enable
for its write, and the chip enable of a head or node bank. The RAMs' models and the kit's Liberty change read data
only at an enabled edge, so a stopped clock changes nothing that the logic reads. A count bank used to read in
every cycle in which it could issue, so its read enable became ``issue``, since its read data is used only in the
cycle after an issue. The test enable of each gate is ``scan_en``.

The bench's workload (19,835 cycles) gives these enable duties, counted on a copy of the bench with probes on each
gated clock, whose edge counts matched the enables exactly. The read duty of the count banks was measured on a copy
of the RTL with ``issue`` as the read enable and is given as the mean over the banks:

.. table::

   =====================  ==========  ============================
   banks                  clock       duty
   =====================  ==========  ============================
   count banks 0 to 15    read        10.9% on average
   count banks 0 to 15    write       10.6% to 11.7%
   head banks 0 and 1     ``ce``      7.75% and 4.87%
   node banks 0 to 3      ``ce``      6.65%, 7.83%, 2.96%, 2.96%
   =====================  ==========  ============================

The clock-tree stage takes each gate off ``clk`` with the RAMs, puts it beside its RAM's clock pin with a buffer
below it, and hangs the pair on the register tree as it did each RAM's own buffer (``flow/engine/cts.tcl``). The RAMs'
clocks then arrive 18 ps after the spine's registers on average at the slow corner (mean 542.8 ps against 524.8 ps,
engine trial k1), against 5 ps before.

Grid and bumps
--------------

M8 and M9 carry nothing but power, yet each rail had a 1.6 um strap every 21.6 um on each, 7% of the layer. They
now carry 1.8 um straps at a pitch of 5.6 um for the pair, with the 1 um spacing that the kit's rules ask of wide
metal, so each rail has 32% of each layer. The kit's widest strap is 2 um (M8.W.5 and M9.W.5). The bump plan keeps its
43.2 um checkerboard, but a bump now feeds every M9 strap of its own rail under its 16 um pad, three points each,
as the pad does on the chip, where it fed one strap before: 465 and 474 feed points against 183 and 180 on the
earlier die, and 465 and 441 on the current one (build k4), whose bump grid lands 0.54 um differently.

M5 straps over the rails
------------------------

After the two changes above the worst drop sits at row ends beside the count banks, where a level-3 clock buffer of
the spine's tree and its neighbours are 3 to 4 um of the 18 nm M1 and M2 rails from the nearest M5 strap. Three ways
of giving those rails more via stacks were tried:

- M5 straps every 2.7 um in place of 5.4 um over the whole core. On the earlier top (trial g2) this read 0.93% and
  0.84% and routed with 0 violations, but on the current top (build k6) the router left 1,821 violations and 19
  wiring faults, most in the east port strip and the spine's south half, where the stacks block M3 and M4.
- Every 3.6 um (trial g3): 1,357 router violations.
- The RAMs' own grid reaching 6 um around each RAM with M5 straps every 2.7 um: the grid generator refuses a macro
  grid whose halo overlaps rows (PDN-0008, "reduce the halo to at most 0.2160 6.0000 0.2440 2.1320").

None was adopted.

Spreading the count banks
-------------------------

Spreading the 16 count banks along the spine, with the done-return bus plan changed to match, was not tried. After
the clock gates the banks draw 16.1 mW and the worst drop is no longer at the banks but at row ends, which spreading
would not change.

Results
-------

.. table::

   ===========  =============================  ==========  ==========  =========  ==============================
   run          layout                         power       VDD drop    VSS drop   worst place
   ===========  =============================  ==========  ==========  =========  ==============================
   so_ir_base   ac8af71, engine_route_4        194.0 mW    12.20%      12.43%     count banks 7 and 6
   g1           the same, grid and bumps       194.4 mW    4.99%       4.66%      count banks 7 and 5
   k1           clock gates, grid and bumps    58.2 mW     2.59%       2.36%      clock buffer
                                                                                  clkbuf_3_4_0_clk_spine
   g2           k1 with M5 every 2.7 um        58.0 mW     0.93%       0.84%      clock buffer
                                                                                  clkbuf_5_15__f_clk_spine
   so_k4        build k4, the adopted layout   60.4 mW     2.59%       2.09%      clock buffer
                                                                                  clkbuf_3_5_0_clk_spine
   ===========  =============================  ==========  ==========  =========  ==============================

g1, k1 and g2 are ``signoff run --only ir`` on trial builds of the top with the slice of ac8af71; so_k4 is
``--only slack,electrical,ir`` on build k4 with the current slice (build k3). In k1 the count banks draw 16.1 mW and
the other spine RAMs 2.1 mW. In so_k4 the worst drop is 18.1 mV at (246.2, 430.1) um; elsewhere it stays under
14 mV. The top's share is still missed, by 0.59 points on VDD and 0.09 on VSS, at those row ends.

The drop of k1 by 48 um bins of the die (mV below 700 mV on VDD, the worst pin of each bin, north at the top; a dot
marks a bin with only the slices' pins):

.. code-block:: text

   y \ x   0    48    96   144   192   240   288   336   384   432
   432   0.0    .     .    3.4   8.9   7.0   2.4    .     .    0.1
   384   0.0    .     .    5.4   9.4  18.1   3.0    .     .    0.6
   336   0.0   0.0    .    4.9  14.0   8.1   2.0   0.0    .    0.6
   288   0.0    .     .    4.8   7.7   4.8   1.6    .     .    0.6
   240   0.3   0.8   0.7   3.9   4.3   6.9   1.9   3.4   0.7   2.0
   192   1.7   3.1   3.0   4.7   9.0   3.1   2.6   2.0   2.1   3.8
   144   0.0    .     .    5.1   5.9   6.9   1.5    .     .    0.6
    96   0.0   0.0    .    4.8   5.6   1.9   0.5   0.0    .    0.6
    48   0.0    .     .    2.0   3.1   1.8   0.8    .     .    0.7
     0   0.0    .     .    0.6   2.0   1.1   0.4    .     .    0.5
