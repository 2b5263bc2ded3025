DRC markers of the engine top and the slice
===========================================

Sign-off runs the flow's KLayout deck on the merged GDS and fails on each rule that stock blocks do not break. At
the top it checks 461 of the die's 2,304 windows of 10 um. The two rules that fail, M4.S.2 (the least horizontal
spacing between M4 shapes, 40 nm) and M4.W.5 (the least horizontal width of M4, 44 nm), are not among the stock
classes, so each marker was traced to the shapes that it lies between.

How the kit's RAMs are drawn
----------------------------

The kit ships no GDS for its fake RAMs (fakeram7_2048x39, fakeram7_256x256, fakeregfile_64x64, fakeram_256x128 and
fakeram7_64x256). The stream of each level (``flow/slice/stream.py``, ``flow/engine/stream.py``) draws each of them
from its LEF with KLayout's LEF reader: the pins on their metal's pin purpose (M4 as 40/251) and the obstructions
on datatype 3. The drawing gives the deck the RAMs' metal, so that the spacing of the project's wires and vias to
each RAM's pins and obstructions is checked, which ``signoff help decks`` asks of a kit macro ("their pins are
compared, and spacing and shorts to their metal are checked"); for LVS a macro with no GDS is a black box.

Trace
-----

so_drc is ``signoff run --only drc`` on the top of the rebuild of commit ac8af71 (layout of engine_route_4), which
took 103 minutes::

    fail rule/M4.S.2: 1198 of 'Min. horizontal spacing between M4 : 40nm' at (245.37, 128.65) in ire_engine, ...
    fail rule/M4.W.5: 50 of 'Min. horizontal width of M4 : 44nm' at (428.69, 92.17) in ire_engine, ...
    note: 345027 markers lie in 16 rules that stock blocks break too, and are not judged

Each marker's centre was placed in the top's DEF and, inside a slice, in the slice's DEF with the slice's
orientation:

.. table::

   ===========  =======  ============================================================================
   rule         markers  where
   ===========  =======  ============================================================================
   M4.S.2       890      the left edge of the four node banks (fakeram7_256x256)
   M4.S.2       48       the pin edge of the two head banks (fakeram7_2048x39, mirrored)
   M4.S.2       260      the endpoint banks (fakeram_256x128) inside the four slices: 86 SW, 78 NW,
                         62 NE, 34 SE
   M4.W.5       50       the copy queues (fakeram7_64x256) inside the south-east slice
   ===========  =======  ============================================================================

At a node bank, for example at (245.35, 128.65) um, the shapes on M4 are the RAM's signal pin from its edge at
x = 245.322 to 245.346 um (its LEF pin of 24 by 24 nm), the RAM's supply bar on the same track from 245.370 um across
the RAM, and the router's wire, which ends on the pin from the left. The marker's two edges are the pin's end and the
bar's start, 24 nm apart: both are the kit's LEF shapes. The slice's endpoint banks have the same pin and bar
arrangement (67 signal pins 24 nm from a supply bar, ``runs/ire_slice_grid.rst``), and the copy queues' 36 nm pins
stand bare on the unread ``rd_out`` bits, which the width rule counts. No marker involves a wire, via, strap, pin
stub or fill cell that the project draws.

Builds t4 and t5
----------------

The same deck ran on the slice of build t4 in its whole run signoff_slice_t4, and on the top of build t5 in
so_top_t5_all (``--only`` with every check but coverage, mutants, levels and record, 60 minutes for DRC). Each
marker's centre was placed against the RAMs of the top's and the slice's eco DEF, in the slice's own frame for a
marker inside a slice:

.. table::

   ================  ======  =======  ===============================================================
   run               rule    markers  where
   ================  ======  =======  ===============================================================
   signoff_slice_t4  M4.S.2  132      the pin edge of the endpoint banks: 72 unmirrored, 60 mirrored
   signoff_slice_t4  M4.W.5  32       the pin edge of the copy queues
   so_top_t5_all     M4.S.2  890      the pin edge of the four node banks
   so_top_t5_all     M4.S.2  42       the pin edge of the two head banks
   so_top_t5_all     M4.S.2  260      the slices' endpoint banks: 86 SW, 78 NW, 62 NE, 34 SE
   so_top_t5_all     M4.W.5  50       the copy queues inside the south-east slice
   ================  ======  =======  ===============================================================

No marker of either run lies away from a RAM's pin edge, so none involves a shape that the project draws.

Not done
--------

The markers can be removed only by drawing the kit's RAMs otherwise: as empty cells, as the stock flow streams them,
which would also drop the check of spacing to their metal, or with their supply bars cut short of the pins, which
would change the kit's views. Neither was done, and the rows stay in ``signoff/pending`` with this trace.
