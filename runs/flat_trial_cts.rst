Flat timing trial on the top's clock tree
==========================================

The engine was timed flat for the first time with both levels' clock trees built: the routed slice (its
netlist and extracted parasitics, read into each of the four instances by path) inside the top's clock-tree
stage. The top was not yet routed, so its wires are the placer's estimate. Every figure below is therefore a
trial and not the flat timing of the hand-off, which needs the routed top. The run used ``make flat-timing``
and ``make figures`` with ``FLAT_ENGINE_STAGE=cts`` and a copy of the top's database taken at the time.

.. code-block:: text

   func_slow: setup WNS -288.8 ps, TNS -407207.2 ps; hold WNS -39.1 ps, TNS -958.3 ps
     worst setup overall: -288.8 ps, req_open_q$_DFF_P_ to req_ready[3] (top to u_slice_se, clk)
     worst setup across a slice edge: -252.2 ps, req_open_q$_DFF_P_ to
       u_slice_nw/u_request_feedthrough.g_lane[1].spare_valid$_DFFE_PP_ (top to u_slice_nw, clk)
   func_fast: setup WNS -34.7 ps, TNS -124.0 ps; hold WNS -2.0 ps, TNS -13.4 ps
   shift_slow: setup WNS 379.0 ps; hold WNS -39.1 ps
   shift_fast: setup WNS 518.7 ps; hold WNS -2.0 ps

Clocks at the slice edges
-------------------------

The slice's own tree measures 250 to 278 ps from its ``clk`` pin at the slow corner and 161 to 188 ps at the
fast one, with 27 ps of skew at both. The top delivers the clock to the slice pins at 315 to 352 ps (slow), so
the slice's edge registers see the clock at 566 to 612 ps. The top's registers on the other side of each edge
see it at 630 to 746 ps. The two sides of every edge are therefore 142 to 180 ps apart at the slow corner and
56 to 66 ps apart at the fast one, against the setup uncertainty of 20 ps within which the slice budgets
assume them. The slice registers are early at the slow corner in every position. This skew is taken from
every request and record path that is launched at the top and captured in a slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Target
   * - Slice tree from its ``clk`` pin, skew
     - 26.7 ps
     - 26.9 ps
     -
   * - Top's registers, insertion
     - 630 to 750 ps
     - 379 to 455 ps
     -
   * - Top's port registers, skew
     - 74.7 ps
     - 32.4 ps
     -
   * - Registers on either side of the west slices' edges
     - 179.5 ps apart
     - 66.2 ps apart
     - 20 ps
   * - Registers on either side of the east slices' edges
     - 142.1 ps apart
     - 56.7 ps apart
     - 20 ps
   * - ``clk`` and ``axi_clk`` at their crossing registers
     - 22.5 ps apart
     - 32.9 ps apart
     - 20 ps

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
     - 37.8% of 100,146 cells
     - 32% at most
     - routed slice
   * - SLVT share, top's own cells
     - 14.8% of 85,881 cells
     - 32% at most
     - top's clock-tree stage
   * - SLVT share, whole engine
     - 33.8% of 486,465 cells
     - 32% at most
     - both

The placed slice had 69.9% utilization and 22.3% SLVT. The clock tree, hold buffers and repair after routing
added the rest.

Not run
-------

The top's routing stopped with DRT-0073 (pins of the spine RAMs and the slices with no access point), so the
top has no extracted parasitics and the bus report has no top-level layers yet. Hold at the slow corner
(-39.1 ps, ``done_ctx`` into the done station) comes from the clock-tree stage before the top's routed
repair.
