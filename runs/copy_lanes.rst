Copy lanes against the slice's size
===================================

The slice was synthesized at its full size with ``COPY_LANES`` at 1, 2 and 3, to choose the setting nearest to the
specification's 65,000 cells a slice. Each run used a copy of the design package with only that value changed, in
the build folder. The settings were those of ``make synth-ire_slice``: the slow-corner Liberty with LVT first, then
SLVT and RVT, the mission-mode constraints, registers kept one for one with the RTL. Counts are the synthesized
netlist's, before the flops become scan flops. The sweep ran twice, on the first slice RTL (commit 317ccf5) and on the
RTL after the timing changes of the first placements (commit d26c096).

.. table:: Synthesized slice by copy lanes

   ==========  ========  =======  =======  =========  ====  ==========  ===================
   COPY_LANES  RTL       cells    flops    cell area  SLVT  macro area  clock missed by
                                           um2              um2         (synthesis estimate)
   ==========  ========  =======  =======  =========  ====  ==========  ===================
   1           317ccf5   39,161   9,811    6,160.9    14%   12,524.9    122 ps
   2           317ccf5   64,669   14,437   9,842.7    14%   14,042.4    140 ps
   3           317ccf5   96,738   19,643   14,235.3   8%    15,559.8    187 ps
   1           d26c096   41,217   10,492   6,440.7    13%   12,524.9    140 ps
   2           d26c096   69,940   16,173   10,572.4   15%   14,042.4    154 ps
   3           d26c096   108,173  23,290   15,961.3   19%   15,559.8    144 ps
   ==========  ========  =======  =======  =========  ====  ==========  ===================

A lane costs about 28,000 to 38,000 cells, because each lane has its own copy queue, header builder, record station
and 512-bit feedthrough. ``COPY_LANES`` = 2, the planned value, is the nearest to 65,000 on both RTL versions
(0.5% under it, then 7.6% over it), so it stays. One lane would leave the slice at 60% of its planned size, and three
would take it to 108,000 cells, close to the 110,000 that sign-off fits in one ASAP7 level. Scan changes the flops
into scan flops one for one, so it adds area (about 10% of the cell area) but almost no cells. Macro areas here are
the Liberty's. The LEF outlines, which the floorplan uses, total 14,348 um2 at two lanes.

The synthesis estimate misses the clock at every setting. The placement records give the placed timing, which
decides.
