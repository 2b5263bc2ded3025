Flat timing trials on the top's clock tree
===========================================

The engine was timed flat with both levels' clock trees built: the routed slice (its netlist and extracted
parasitics, read into each of the four instances by path) inside the top's clock-tree stage. The top was not
routed in either trial, so its wires are the placer's estimate, and the top's routed repair had not run.
Every figure below is therefore a trial and not the flat timing of the hand-off, which needs the routed top.
Both trials used ``make flat-timing``, ``make figures`` and ``scripts/buses.py`` with
``FLAT_ENGINE_STAGE=cts`` on a copy of the top's database. The second trial took the slice and the top
rebuilt on the RTL that gives each lane its own ``mem_ready``.

.. code-block:: text

   func_slow: setup WNS -339.8 ps, TNS -323183.1 ps; hold WNS -30.2 ps, TNS -1957.4 ps
     worst setup overall: -339.8 ps, u_release_station.g_lane[0].u_skid.out_data[3]$_DFF_P_ to rel_ctx[3]
     worst setup across a slice edge: -156.9 ps, req_open_q$_DFF_P_ to
       u_slice_nw/u_request_feedthrough.out_valid[1]$_DFFE_PP_
   func_fast: setup WNS -45.8 ps, TNS -65.1 ps; hold WNS -0.0 ps
   shift_slow: setup WNS 428.6 ps; hold WNS -30.2 ps (done_valid[2] into the done station)
   shift_fast: setup WNS 539.0 ps; hold WNS -0.0 ps

.. list-table:: Flat timing, both trials
   :header-rows: 1

   * - Run
     - First trial (ps)
     - Second trial (ps)
   * - ``func`` slow, setup WNS
     - -288.8
     - -339.8
   * - ``func`` slow, hold WNS
     - -39.1
     - -30.2
   * - ``func`` fast, setup WNS
     - -34.7
     - -45.8
   * - ``func`` fast, hold WNS
     - -2.0
     - -0.0
   * - worst setup across a slice edge, slow
     - -252.2
     - -156.9

Clocks at the slice edges
-------------------------

The slice's own tree measures 261 to 291 ps from its ``clk`` pin at the slow corner and 173 to 200 ps at the
fast one, with 29.3 ps and 26.5 ps of skew. The top delivers the clock to the slice pins at 319 to 358 ps (slow),
so the slice's edge registers see it at 581 to 631 ps. The top's registers on the other side of each edge see
it at 645 to 746 ps. The two sides of each edge are therefore 124 to 164 ps apart at the slow corner and 68 to
77 ps apart at the fast one, against the setup uncertainty of 20 ps within which the slice budgets assume them.
The slice registers are early at the slow corner in every position. This skew is taken from every request and
record path that is launched at the top and captured in a slice.

The same imbalance moves the engine's port budgets in the flat run. The constraints count them from the mean
clock arrival over the registers, which in the flat run includes the 71,360 slice registers: 615 ps at the
slow corner against 677 ps for the top's own 11,435. The budgets of the top's own port registers (releases,
done returns, ``req_ready``) are therefore about 60 ps tighter here than in the top's own sign-off, which
counts the top's registers only. A balanced tree removes both effects.

.. list-table:: Clock figures, second trial
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Target
   * - Slice tree from its ``clk`` pin, skew
     - 29.3 ps
     - 26.5 ps
     -
   * - Top's registers, insertion
     - 640 to 757 ps
     - 389 to 490 ps
     -
   * - Top's port registers, skew
     - 97.7 ps
     - 82.7 ps
     -
   * - Registers on either side of the west slices' edges
     - 164.2 ps apart
     - 77.2 ps apart
     - 20 ps
   * - Registers on either side of the east slices' edges
     - 124.9 ps apart
     - 67.6 ps apart
     - 20 ps
   * - ``clk`` and ``axi_clk`` at their crossing registers
     - 32.4 ps apart
     - 25.4 ps apart
     - 20 ps

Long buses
----------

Worst setup slack at the slow corner in ``func``, second trial. The layers are those of the slices' wires on
the reported paths; the top had no routing.

.. list-table::
   :header-rows: 1

   * - Bus
     - Worst setup (ps)
     - Inside the slices
   * - requests, west port into the slice station
     - -147.0
     - M4 36%, M3 24%, M6 18%
   * - requests, slice station to the request queues
     - 34.2
     - M6 64%, M4 20%
   * - packets and members to the slices
     - 32.3
     - M6 81%, M4 16%
   * - west records across the spine, data
     - 119.4
     - M5 89%
   * - west records across the spine, ready return
     - -55.6
     - M5 40%, M4 28%
   * - records to the east port, and ``rec_ready``
     - -122.6, -129.8
     - M3 50%, M2 32%; M4, M5 and M3 about a quarter each
   * - done returns into the station, and on to the count banks
     - -82.5, -57.0
     -
   * - releases to the east port, and ``rel_ready``
     - -339.8, -200.7
     -
   * - table bus, out and back
     - 147.9 to 211.7
     - M6 89%
   * - walker, head data to a node bank's address
     - -29.2
     -
   * - walker, node data to the dealer
     - -108.8
     -

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
     - From
   * - Slice utilization
     - 72.6%
     - 66% (65.0 to 71.0%)
     - routed slice
   * - Centre channels, west and east
     - 7.83 um
     - 8 um at most
     - top's clock-tree stage
   * - SLVT share, slice
     - 35.7% of 105,662 cells
     - 32% at most
     - routed slice
   * - SLVT share, top's own cells
     - 15.8% of 86,169 cells
     - 32% at most
     - top's clock-tree stage
   * - SLVT share, whole engine
     - 32.3% of 508,817 cells
     - 32% at most
     - both

The placed slice had 69.9% utilization and 22.3% SLVT. The clock tree, hold buffers and repair after routing
added the rest.

Not run
-------

The top's routing stopped on pins of the spine RAMs and the slices with no access point, and then on
congestion, so the top has no extracted parasitics and the bus report has no top-level
layers yet. The hold misses at the slow corner come from the clock-tree stage, before the top's routed repair.
