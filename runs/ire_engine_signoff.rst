Engine top sign-off
===================

The first whole sign-off of the routed top, run signoff_engine_1, ran as
``signoff run signoff/ire_engine.toml -j 4 --record`` on the build of commit 2bfc213 (engine_route_1 and
the slice's grid_3 views). It read the top flat, with the four slices by their Liberty views and the spine
RAMs by their typical views. The lines below are copied from its output.

.. code-block:: text

   PASS  lock, size, design, placement, grid, crossings, equiv, coverage, parasitics, corners, bench,
         power, macros, routing, lvs, exceptions, clocks, constrained, sdc, mutants
   FAIL  structure    4 of 6 items passed
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 18 pins over; worst _062534_/A 2.464 ns (at most 0.32)
           fail port_buffers: 36 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        36 of 42 items passed
           fail setup/func/SS: -0.14884 ns, req_valid[1] to u_slice_nw/rqin_valid[1]; 735 of 31312 endpoints
           fail output_setup/func/SS: -0.062542 ns, u_main_reset.g_gate[3].gate_stages[1]$_DFF_PN0_/QN to rec_valid[0]
           fail min_period/func/SS: -0.018832 ns, u_slice_ne/clk
           fail output_hold/shift/FF: -0.020456 ns, u_axi_slave.reg_wdata[22]$_DFFE_PP_/QN to scan_out[35]
   FAIL  rtl          5 of 6 items passed
           fail registers: 136 of 12131 registers' next states differ from the RTL: u_regfile.count_carry[0], ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 11.982 % (at most 2), 83.9 mV at u_refcount.g_bank[7].u_bank.u_sram (232.546, 457.824)
           fail drop/VSS: 12.318 % (at most 2), 86.2 mV at u_refcount.g_bank[6].u_bank.u_sram (232.546, 429.744)
   FAIL  gatesim      20 of 22 items passed
           fail synth/test=tables_axi: ... B response changed before it was taken
   FAIL  drc          3 of 5 items passed, 5847 s
           fail rule/M4.S.2: 1354 of 'Min. horizontal spacing between M4 : 40nm' at (245.37, 177.95) in ire_engine ...
           fail rule/M4.W.5: 50 of 'Min. horizontal width of M4 : 44nm' at (428.69, 92.17) in ire_engine ...
           note: the deck ran on 461 of the die's 2304 windows; --seed draws others
   FAIL  levels       0 of 1 items passed
           fail ire_slice: no run of its own has judged this GDS
   SIGNOFF FAIL ire_engine (not signed off): 21 passed; failed: gatesim, rtl, structure, ir, drc, slack,
                electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Mutants at the top: 27 of 30 caught, and 16 of 20 in control logic, with one equivalent mutant in each draw. The
run's proof of the survivors' equivalence was killed for lack of memory (yosys exited with -9), so the survivors
stand as survivors.

What follows from each miss
---------------------------

- **structure** lists the AXI4-Lite slave's ignored inputs (address bits 1:0, strobes, protection) and the
  constant bit 0 of its responses, as the interface specifies. ``[[allow]]`` entries with that reason were added
  after this run and have not been judged yet.
- **rtl** finds the register file's split counters re-encoded by synthesis, while ``equiv`` proves the routed
  netlist equal to the RTL. A ``[[retimed]]`` entry now names them, also unjudged.
- **electrical**: the scan-out gates drive their ports directly, because the flow's port buffering passes a port
  that case analysis holds constant. The 18 slow-slew pins were not traced.
- **slack** comes from the clock imbalance between the slices and the top that ``runs/ire_engine_route.rst``
  describes.
- **ir**: the drop peaks at the count banks at the spine's north end. Neither the macro grid there nor the bump
  feed was traced.
- **gatesim**: ``tables_axi`` fails on both netlists from every start, and passes on the RTL. The AXI slave's
  handshake, which keeps mutants out of ``ire_axi_slave``, is the first suspect. It was not traced.

- **drc** finds M4 spacing markers among the spine's node banks and M4 width markers inside the south-east
  slice. The slice's own markers of both rules lie inside the kit's SRAM views (``runs/ire_slice_grid.rst``).
  These were not traced to their shapes.
- **levels**: the slice's current GDS has had no whole sign-off run of its own. The slice's last whole run judged
  the earlier route_5 layout.

The run took 98 minutes, 81 of them in DRC, and wrote its 16 figures to ``runs/signoff.csv``. Each miss stands in
``signoff/pending``.

Sign-off on the new placement and clock balance (so_engine_4 to so_engine_6)
============================================================================

Three runs of ``signoff run signoff/ire_engine.toml`` judged the top after its new placement
(``runs/ire_engine_place.rst``) and clock balance (``runs/ire_engine_route.rst``), each with ``--only`` and its own
``--out``. None is a whole run: DRC (81 minutes of the first whole run) and the record were left out, so no figure
here replaces signoff_engine_1's DRC markers.

- so_engine_4, ``--only slack,electrical`` on engine_route_4 (commit 1a703b6): electrical passed but for its stale
  pending rows (the slew of the scan-mode trees, 67 pins before the repair with case analysis lifted, and the
  scan-out ports' buffers).
- so_engine_5, every check but DRC and the record, ``-j 4``, on the same layout, 33 minutes:

  .. code-block:: text

     PASS  lock, size, design, crossings, grid, electrical, placement, corners, coverage, power, lvs, routing,
           macros, exceptions, clocks, constrained, sdc, mutants, goals
     OPEN  structure    5 of 7 items passed
             fail loop: 32 combinational loops ... (load_slew55600, load_slew55601, ...)
             fail drivers: 32 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
     FAIL  equiv        6 of 7 items passed
             fail loops: only in the final netlist: the loop through scan_out[0], ...
     OPEN  slack        38 of 42 items passed
             fail setup/func/SS: -0.056691 ns, req_valid[3] to u_slice_sw/rqin_valid[1]; 61 of 31312 endpoints miss
             fail min_period/func/SS: -0.018832 ns, u_slice_ne/clk; 4 of 4 endpoints miss
             fail hold/func/FF: -0.00531 ns, req_data[137] to u_slice_nw/rqin_data[137]; 127 of 31310 endpoints miss
     FAIL  rtl          6 of 8 items passed
             fail loops: only in the final netlist: the loop through scan_out[0], ...
     OPEN  ir           0 of 2 items passed
             fail drop/VDD: 12.196 % (at most 2), 85.4 mV at u_refcount.g_bank[7].u_bank.u_sram (232.546, 457.824)
             fail drop/VSS: 12.419 % (at most 2), 86.9 mV at u_refcount.g_bank[6].u_bank.u_sram (232.546, 429.744)
     OPEN  gatesim      20 of 22 items passed
             fail synth/test=tables_axi: ... B response changed before it was taken
             fail final/test=tables_axi: ... B response changed before it was taken
     OPEN  levels       0 of 1 items passed
     SIGNOFF FAIL ire_engine (not signed off): 21 passed; failed: equiv, rtl; open: gatesim, structure, ir,
                  slack, levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record

  The loops and the fighting drivers came from the slice chains' nets, which kept the names ``scan_out[N]``
  after the ports moved to the scan-out buffers; sign-off reads the netlist by names. The ``[[retimed]]`` and
  ``[[allow]]`` entries added after signoff_engine_1 were judged here and hold (``rtl`` registers and
  ``structure`` unread inputs and constant outputs). Mutants passed, and the proof of the survivors' equivalence
  was again killed for lack of memory (yosys exited with -9).
- so_engine_6, ``--only lock,design,bench,gatesim,structure,equiv,rtl,slack,electrical``, ``-j 4``, on the rebuild
  of commit e8e2820 (nets renamed) with the bench of commit 9147282 (AXI drives 5 ps after the edge), 8 minutes:
  lock, design, bench, equiv and electrical pass, and structure, rtl and gatesim (22 of 22 runs on both
  netlists from all four starts) fail only on their stale pending rows, which were removed. Slack is as in
  so_engine_5.

The IR drop
-----------

The drop of so_engine_5 by 48 um bins of the die (mV below 700 mV, the worst cell of each bin, north at the top)
stays under 21 mV south of y = 288 um and rises to 75 mV over the count banks:

.. code-block:: text

   y \ x   0    48    96   144   192   240   288   336   384   432
   432     0     .     .    47    75    71    45     .     .     1
   384     0     .     .    49    70    73    46     .     .     1
   336     0     1     .    38    62    60    34     1     .     1
   288     0     .     .    17    19    21    15     .     .     1
   240     0     4     3    13    14    17    11     3     2     3

(bins over the slices hold only the slice pins' supply points, hence the dots). The run's power report gives the
16 count banks (``fakeregfile_64x64``, by the kit's model) 129 mW of the top's 195 mW. A trial (I1) gave each
count bank M5 straps of its own at a 2.16 um pitch, tied to its M4 bars and to the M6 straps, on the flow of
commit 6473e06: the drop was 10.65% on VDD and 11.34% on VSS (``--only ir`` on the trial's routed DEF, 11 minutes)
against 12.20% and 12.42% in so_engine_5, so
the M4 to M5 connection is not what limits it, and the trial was not adopted. The current has to be spread
over a larger area or fed through a denser mesh above the banks; neither was tried.

Whole run on build t8 (signoff_engine_t13)
------------------------------------------

``signoff run --record -j 6 signoff/ire_engine.toml`` ran on build t8, made with ``make all THREADS=8`` from commit
e6bb1d6 into an empty build folder: the slice of build t4 with its kit RAMs streamed as black boxes, and the top's
routed database of build t4 through the eco stage of run t13. It took 91 minutes: the mutants ended 61 minutes in
and DRC 90 minutes in. The lines below are copied from its output, with the passing checks put on one line:

.. code-block:: text

   PASS  lock, size, structure, placement, design, equiv, grid, crossings, parasitics, electrical, corners,
         bench, coverage, rtl, power, lvs, macros, ir, exceptions, clocks, constrained, sdc, gatesim, routing,
         mutants, drc, goals
   OPEN  slack        41 of 42 items passed, 431 s
           fail min_period/func/SS: -0.002468 ns (at least 0), u_slice_ne/clk; 4 of 4 endpoints miss
   PASS  drc          3 of 3 items passed, 5423 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram7_256x256, fakeregfile_64x64
           note: 551954 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail ire_slice: no run of its own has judged this GDS
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ire_engine (not signed off): 27 passed; open: slack, levels; not applicable: frozen, antenna,
                rebuilt, faults, record

Its figures: setup +2.5 ps in ``func`` at SS and hold +10.5 ps at FF in both modes, static IR drop 1.32% (9.2 mV),
91.0 mW on the workload, 26 of 30 mutants caught and 16 of 20 in control logic (the release bars are 26 and 14),
line and branch coverage 100%. Both open items stand in ``signoff/pending``: ``min_period`` is the slice's slow
view's own period of 680.4 ps, and ``levels`` needs a passing whole run of the slice on its current GDS.

Whole run on build t19 (signoff_engine_t19)
-------------------------------------------

``signoff run --record -j 6 signoff/ire_engine.toml`` ran at commit 8da5add on build t19: the slice of run t18,
whose own whole run signoff_slice_t19 had just passed on the same GDS, and the top made again on that slice's views
through the eco stage of run t23. It took 90 minutes: the mutants ended 58 minutes in and DRC 78 minutes in. The
lines below are copied from its output, with the passing checks put on one line:

.. code-block:: text

   PASS  lock, size, structure, placement, design, equiv, electrical, slack, corners, coverage, bench, rtl, power,
         grid, crossings, parasitics, macros, lvs, clocks, exceptions, constrained, sdc, routing, gatesim, mutants,
         drc, levels, goals
   PASS  power        4 of 4 items passed, 1132 s
           note: each ire_slice counts with the 107.5 mW of its own run
   FAIL  ir           0 of 2 items passed, 1541 s
           fail drop/VDD: 4.8393 % (at most 2), 33.9 mV at u_slice_sw (95.526, 118.887)
           fail drop/VSS: 4.8839 % (at most 2), 34.2 mV at u_slice_nw (95.544, 357.105)
   PASS  drc          3 of 3 items passed, 4652 s
           note: 551603 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ire_engine (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults,
                record

Its figures: setup +7.0 ps in ``func`` at SS and hold +1.4 ps at FF in both modes, the minimum period at the slices'
clk pins met (677.3 ps from the slice's slow view), 520.8 mW on the workload with the four slices counted, 26 of 30
mutants caught and 16 of 20 in control logic, line and branch coverage 100%. The top's 16 figures in
``runs/signoff.csv`` are this run's.

The static drop is new in kind, not in layout. signoff_engine_t13 ran while the slice had no whole run on its GDS,
and its power check counted the top's own 91.0 mW; with signoff_slice_t19 in place the check takes each slice's
107.5 mW from that run, as ``signoff help levels`` describes for a hardened block. In the run's
``ir/VDD.current.csv`` each slice's current leaves the middle of each of its 22 M6 pin stripes (x = 95.526 um in
the west slices, 378.918 um in the east) along the stripe toward the nearest M7 straps: in ``u_slice_sw`` 90% of
the slice's 154.8 mA rises through the M6-to-M7 vias of the two M7 VDD straps beside that line (x = 90.3 and
101.1 um, 45% each), and the other 15 straps that cross the slice take 10%, where the slice's own cells draw the
current over its whole area. The lowest voltages of ``ir/VDD.voltage.csv`` are the four slices'
own terminals at their centres. The row stands in ``signoff/pending`` (``ire_engine:ir:drop/VDD`` and ``/VSS``);
no grid or bump plan was tried against it in this round, and the run ended SIGNOFF FAIL because the row was written
after its ir check had run.


Whole run on the mended RTL (signoff_engine_w15)
------------------------------------------------

``signoff run --record -j 6 signoff/ire_engine.toml`` ran on the top of run w15 (commit f570477, its two-flop port
gates), over the slice of run u12, whose whole run signoff_slice_u12 had passed; its last check ended at 5,484 s. An
earlier whole run on the top of run w14 failed its crossings check on the one-flop port gates and was stopped (run
record Engine top routing). The lines below are copied from its output, with the passing checks put on one line:

.. code-block:: text

   PASS  lock, size, structure, placement, design, crossings (4 of 4), grid, coverage, bench (16 of 16), equiv,
         macros, parasitics, electrical, slack (42 of 42), corners, rtl, power, gatesim (24 of 24), lvs, exceptions,
         clocks, constrained, sdc, routing, mutants, drc, goals
   OPEN  ir           0 of 2 items passed, 1592 s
           fail drop/VDD: 4.9697 % (at most 2), 34.8 mV at u_slice_sw (95.526, 118.887) [open: ...]
           fail drop/VSS: 5.0157 % (at most 2), 35.1 mV at u_slice_nw (95.544, 357.105) [open: ...]
   FAIL  levels       0 of 1 items passed, 0 s
           fail ire_slice: build/signoff/ire_slice/report.json says PASS, but changed since: rtl/ire_engine.sv
   SIGNOFF FAIL ire_engine (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna,
   rebuilt, faults, record

Its figures: setup +7.9 ps and hold +9.0 ps, 537.9 mW in all with each slice's 110.4 mW from its own run, mutants 27
of 30 (2 others proved equivalent) and 17 of 20, line and branch coverage 100%, gate-level simulation 24 of 24; the
top's figures in ``runs/signoff.csv`` are this run's. ``levels`` failed because the slice's design description runs
the engine's testbench, whose files include ``rtl/ire_engine.sv``, and that file changed (the port gates) after
signoff_slice_u12; the slice's own RTL and layout did not. The slice's whole run was not made again in this round,
and the row ``ire_engine:levels:ire_slice`` in ``signoff/pending`` now holds the item. The static IR drop stays open
with the rows of the top's grid (``ire_engine:ir:drop/VDD`` and ``/VSS``).

Among the survivors of the engine's mutants, number 23 (``u_slice_ne.u_reset_east.g_gate[0].gate_stages`` never
reset) is new to this draw. By reasoning, not by a run: the top's own gate on the east slices' record ports closes
them at once when ``rst_n`` falls, so the engine's ports do not show that slice gate; the slice's ports bench
(``ire_slice_ports_tb``), which the slice's run adds, tests the slice's gates at its own pins. No test was added for
it.

After the run, the reason of the reset crossing in the top's configuration was made to say two-flop gates that
release two edges after the synchronous reset; the run read the earlier wording, which said one edge.


Checks on the top of run w16 (so_w16, so_w16b, so_w16c)
-------------------------------------------------------

The top of run w16 (run record Engine top routing, section The top on the 66% slice) was checked in parts while the
slice's whole run (signoff_slice_u13) went on, so that no second whole run shared the build. so_w16 (``--only
crossings,slack,electrical``) passed all three::

    PASS  crossings    4 of 4 items passed, 117 s
    PASS  electrical   13 of 13 items passed, 548 s
    PASS  slack        42 of 42 items passed, 550 s
    figures: period_ns=0.6779 setup_slack_ns=0.009145 hold_slack_ns=0.009421

so_w16b asked for every check but ``levels`` and ``record``, with ``-j 7``. It passed lock, placement, size, structure
(7 of 7), design, equiv, crossings, grid, coverage and bench (16 of 16), and about 23 minutes in its process was
killed by the kernel's out-of-memory handler (14.3 GB resident) while CI and the slice's whole run were running beside
it; the other checks of that run have no result. so_w16c (``--only ir``) ran the static IR check on the bump plan of
the 478.44 um die::

    FAIL  ir           2 of 4 items passed, 932 s
            fail pending/drop/VDD: nothing fails under the pending row ire_engine:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row ire_engine:ir:drop/VSS: remove the row

It read 1.19% on VDD (8.34 mV at ``clkbuf_5_25__f_clk_spine``) and 1.53% on VSS (10.7 mV at ``clk_tap_35``) on 97.1
mW, the top's own power: its power report gives the four slice instances no power, where the whole run on w15 counted
110.4 mW in each slice from the slice's whole run, and the slice's whole run on u13 had not ended. Once the slice's
whole run had ended, so_w16d ran the same check again and counted the slices' power (539 mW in all)::

    OPEN  ir           0 of 2 items passed, 884 s
            fail drop/VDD: 4.8337 % (at most 2), 33.8 mV at u_slice_nw (95.877, 358.449)
            fail drop/VSS: 4.9607 % (at most 2), 34.7 mV at u_slice_nw (95.877, 358.065)

The drop on w16 is 4.83% on VDD and 4.96% on VSS, against 4.97% and 5.02% on w15, at the same place in the slices,
and the rows ``ire_engine:ir:drop/VDD`` and ``/VSS`` stay open with these figures.

The top's whole run on w16 was not made in this round, and its DRC, LVS, routing, macros, gate-level simulations,
mutants and timing audit have not been run on this layout.


Checks on the top of run w17 (so_w17, fn_engine_v3)
---------------------------------------------------

so_w17 ran ``--only crossings,slack,electrical`` on the top of run w17 over the slice's views of run u14. Crossings
(4 of 4) and electrical (13 of 13) pass, and slack fails two items::

    fail setup/func/SS: -0.008361 ns (at least 0), req_valid[1] to u_slice_nw/rqin_valid[1]; 5 of 31356 endpoints miss
    fail min_period/func/SS: -0.019277 ns (at least 0), u_slice_ne/clk; 4 of 4 endpoints miss

Hold meets at +4.1 ps. The minimum period comes from the slice's Liberty of u14, whose own paths miss setup (the
slice's run record), so it follows the slice rather than the top. fn_engine_v3 ran ``--only
lock,design,bench,coverage,mutants`` at commit 36eb267: the bench passes 16 of 16, coverage is 100% of 2,197 lines and
796 branches, and mutants catch 27 of 30 (2 more proved equivalent) and 16 of 20. Mutant 23 survives as before. The
top's whole run was not made on w17, and its IR, DRC, LVS, routing, macros, gate-level simulations and timing audit
have not been run on this layout.
