DRC markers of the engine top and the slice
===========================================

Sign-off runs the flow's KLayout deck on the merged GDS and fails on each rule that stock blocks do not break. At
the top it checks 461 of the die's 2,304 windows of 10 um. The two rules that fail, M4.S.2 (the least horizontal
spacing between M4 shapes, 40 nm) and M4.W.5 (the least horizontal width of M4, 44 nm), are not among the stock
classes, so each marker was traced to the shapes that it lies between.

How the kit's RAMs are drawn
----------------------------

The kit ships no GDS for its fake RAMs (fakeram7_2048x39, fakeram7_256x256, fakeregfile_64x64, fakeram_256x128 and
fakeram7_64x256). Up to build t5 the stream of each level (``flow/slice/stream.py``, ``flow/engine/stream.py``)
drew each of them from its LEF with KLayout's LEF reader: the pins on their metal's pin purpose (M4 as 40/251) and
the obstructions on datatype 3. Every marker of the trace below lies between shapes of that drawing.

``signoff help decks`` treats a kit macro as a black box ("their pins are compared, and spacing and shorts to their
metal are checked"), and on ASAP7 "a macro with no ``gds`` is a black box". Sign-off then draws such a macro's pins
from its LEF itself and does not count the markers among those pins, which are the abstract's own. Since commit
8499dce both streams write the kit's RAMs as empty cells, as the stock flow does, and stop on any other cell that
has no layout. The section Black boxes gives the result.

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

No marker of either run lies away from a RAM's pin edge: each lies between shapes that the stream drew from a kit
RAM's LEF, and none involves a wire, via, strap, pin stub or fill cell.

Black boxes
-----------

The GDS of build t4's slice and of the top of trial t9 (t5's routed top) were streamed again with the kit's RAMs
as empty cells, and sign-off's drc ran on them with ``--only``:

.. code-block:: text

   so_bb_slice  drc  no marker beyond the stock classes in 92 of 456 windows; 62,747 markers in 14 stock rules,
                     not judged; fakeram7_64x256 and fakeram_256x128 black boxes taken as their LEF pins (460 s)
                lvs  7 of 7 items pass with the same black boxes (155 s)
   so_bb_top    drc  no marker beyond the stock classes in 461 of 2,304 windows; 551,952 markers in 17 stock
                     rules, not judged; fakeram7_2048x39, fakeram7_256x256 and fakeregfile_64x64 black boxes
                     (3,165 s at -j 6)

Both runs fail only the pending rows ``rule/M4.*``, because nothing fails under them any more, and the rows are
removed. The stock markers fell with the drawing too: at the top from 554,134 (so_top_t5_all, run t5's eco stage on
the same routed top) to 551,952, mostly M4.S.3 (2,279 to 144), and in the slice from 63,043 (signoff_slice_t4b) to
62,747, M4.S.3 from 310 to 51. Sign-off does not judge these rules.
