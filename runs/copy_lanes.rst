Copy lanes against the slice's size
===================================

The slice was synthesized at its full size with ``COPY_LANES`` at 1, 2 and 3, to choose the setting nearest to the
specification's 65,000 cells a slice. Each run used a copy of the design package with only that value changed, in
the build folder, and the slice RTL of commit 317ccf5. The settings were those of ``make synth-ire_slice``: the
slow-corner Liberty with LVT first, then SLVT and RVT, the mission-mode constraints, registers kept one for one with
the RTL. Counts are the synthesized netlist's, before the flops become scan flops.

.. table:: Synthesized slice by copy lanes

   ==========  ======  =======  ==========  ==========  ====  ==========  ===================
   COPY_LANES  cells   flops    cell area   macros      SLVT  macro area  clock missed by
                                um2                           um2         (synthesis estimate)
   ==========  ======  =======  ==========  ==========  ====  ==========  ===================
   1           39,161  9,811    6,160.9     9           14%   12,524.9    122 ps
   2           64,669  14,437   9,842.7     10          14%   14,042.4    140 ps
   3           96,738  19,643   14,235.3    11          8%    15,559.8    187 ps
   ==========  ======  =======  ==========  ==========  ====  ==========  ===================

The count grows by about 26,000 to 32,000 cells a lane, because each lane has its own copy queue, header builder,
record station and 512-bit feedthrough. ``COPY_LANES`` = 2, the planned value, gives 64,669 cells and is the
nearest to 65,000 (0.5% under it), so it stays. Scan changes the flops into scan flops one for one, so it adds area
(about 10% of the cell area) but almost no cells. Macro areas here are the Liberty's; the LEF outlines, which the
floorplan uses, total 14,348 um2 at two lanes.

The synthesis estimate misses the clock at every setting. The paths behind it are listed in the placement records,
since the placed timing, not this estimate, decides.
