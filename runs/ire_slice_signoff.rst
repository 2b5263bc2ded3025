Whole sign-off of the slice, first run
======================================

``signoff run signoff/ire_slice.toml -j 4`` was run once whole on the routed slice of run route_5 (the RTL of
5b12470, the configuration of a0ec711), before the eco stage existed. It took 87 minutes and ended SIGNOFF FAIL, with 18 checks passing. The eco stage that followed was judged
only by ``--only slack,electrical`` (eco_1 in ``runs/ire_slice_route.rst``). Every miss below stands in
``signoff/pending``.

.. code-block:: text

   PASS  size, structure, placement, design, grid, crossings, lvs, equiv, coverage, macros, bench,
         parasitics, electrical, corners, rtl, power, routing
   FAIL  slack        setup/func/SS: -0.00834 ns, e_drop_ready to u_prune.copy_word[1][17]; 73 of 37228 endpoints
                      hold/func/FF: -0.002074 ns, e_pkt_desc[54] to u_input.pkt_desc[54]; 11 endpoints
   FAIL  gatesim      0 of 22 items passed: ire_refcount.sv:780 release_entry_free fails at the first edge
   FAIL  ir           drop/VDD: 1.202 % (at most 1), drop/VSS: 1.3989 % (at most 1), near (136, 113) um
   FAIL  drc          rule/M4.S.2: 132 markers, rule/M4.W.5: 32 markers (92 of 456 windows sampled)
   FAIL  mutants      all: 80 % (24 of 30; 25 of 30 after the next bench change)
   ERROR sdc, exceptions, constrained, clocks: the timing audit had not finished after 60 minutes
   ERROR record       runs/signoff.csv has no row for ire_slice

Figures of the run: 78,089 synthesized cells, 105,662 placed cells, 72.6% utilization, 1.29 m of signal wire,
0 router violations, 102.6 mW in the workload (54.1 mW of it in the macros).

The gate-level failure is a testbench assertion in the count banks, which the slice's gate-level runs simulate as
RTL. From a random or all-ones start the bank's local reset reads 1 before the first reset arrives, and the
assertion judges a state that no reset has cleared yet. Arming the assertions at the first reset with code
outside the assertions was tried and refused by the design check (the tools would read different code). The IR drop peaks near (136, 113) um and has not been analysed further. The DRC markers are in the sampled windows only and have not yet been traced to their cells or wires. An
earlier ``--only clocks`` trial was stopped after 25 minutes, and the cause of the audit's run time has not been
found.

Gate-level runs after the fix
-----------------------------

Two further forms were tried. Checker modules bound into the RTL modules from the testbench, each with its own
"reset seen" flag, were refused by the design check as reaching inside the design (``bench/inside``, one place per
``bind``). Properties that hold off by themselves, such as ``!rst_n ##1 rst_n[*1:$] |-> p``, are not supported by
the simulator that runs the bench (``[*]``, ``##[1:$]``, ``[->1]``, ``until`` and ``always`` in a property are
each refused as unsupported).

The testbench now turns the assertions off at time 0 and on again once the first main reset has been low for six
``clk`` edges. By then the top's synchronizer has asserted (two edges), the count banks' local copy has followed
(one more), the slices' synchronizers behind the top's have asserted and their registers have taken the reset
(two and one more). Every assertion in the RTL is unchanged, and none of them stands behind a timing exception:
the constraints hold only the two reset inputs' and the ``pos_east`` strap's ``set_false_path -hold``, each with
its own reason.

.. code-block:: text

   signoff run signoff/ire_slice.toml --only gatesim --out build/so_gatesim0 -j 2     (bench of fc8d076)
   OPEN  gatesim      0 of 22 items passed, 741 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: ire_refcount.sv:780 ... release_entry_free

   signoff run signoff/ire_slice.toml --only gatesim --out build/so_gatesim1 -j 2     (bench of eef99a0)
   FAIL  gatesim      22 of 23 items passed, 1105 s
           fail pending/*: nothing fails under the pending row ire_slice:gatesim:*: remove the row

   signoff run signoff/ire_slice.toml --only gatesim --out build/so_gatesim2 -j 2     (bench of ebf0887)
   PASS  gatesim      22 of 22 items passed, 944 s

Every run passes on ``synth.v`` and on the final netlist from three random starts and from all ones, so the
pending row was removed.

To see that the assertions still fire once armed, the dealer's read bank was reset to ``LANES'(3)`` in place of
``LANES'(1)`` in a copy of the RTL, and the latency run of the bench was built on it outside sign-off. From a zero,
a random (``+verilator+rand+reset+2``) and an all-ones start it stopped at the first edge after the reset with
``ire_dealer.sv:627: Assertion failed in ire_engine_tb.dut.u_dealer``, the one-hot check of the read bank. The
mutation was not committed. The slice's layout files are those of the THREADS=8 build of fc8d076, whose RTL the
commits since have not changed. The repeated-list round of prune_ecc added in ebf0887 passes in every gate-level run as
well. At the engine ``--only design,bench`` passes (14 and 15 items). Its ``--only gatesim`` ends SIGNOFF FAIL
with "there is no file build/ire_engine/synth.v" and "there is no file build/ire_engine/route.def", because the top
has no netlist in this build, so the engine's gate-level runs were not made.

Whole run on build k3 (signoff_slice_2)
---------------------------------------

``signoff run signoff/ire_slice.toml -j 3 --record`` ran on build k3, the layout of the RTL with the reorder head
chosen from registers, with ``patience = 5``. It was stopped when the working session ended, in its timing audit,
so it has no verdict and wrote no row into ``runs/signoff.csv``. The checks that had ended:

.. code-block:: text

   PASS  lock, size, design, structure, crossings, lvs, placement, equiv, grid, coverage, bench, parasitics,
         electrical, corners, power, macros, ir, routing, rtl, gatesim (22 of 22), mutants (2 of 2)
   N/A   frozen, rebuilt, antenna
   OPEN  slack        47 of 48 items passed, 2639 s
           fail setup/func/SS: -0.013975 ns (at least 0), w_pkt_desc[59] to u_input.west_desc[59]$_DFF_P_/D;
                137 of 37624 endpoints miss
   OPEN  drc          3 of 5 items passed, 5084 s
           fail rule/M4.S.2: 134 of 'Min. horizontal spacing between M4 : 40nm' at (77.21, 58.43) in ire_slice ...
           fail rule/M4.W.5: 28 of 'Min. horizontal width of M4 : 44nm' at (140.00, 87.61) in ire_slice ...
           note: the deck ran on 92 of the die's 456 windows; --seed draws others

The slice's IR drop check passed on the new layout, and hold passed at every corner. The timing audit
(clocks, sdc, constrained, exceptions) ran one mode after the other: the func session started 43 minutes into the
run and had written 7.3 MB of its trace after 78 minutes, when the run was stopped. Those four checks keep their
pending rows, now without a ``tool:`` reason, since the audit is slow rather than wrong.

Whole run on build t4 (signoff_slice_t4)
----------------------------------------

``signoff run signoff/ire_slice.toml --record -j 8`` ran on build t4 at commit 1fd014a, with ``patience = 5``.
With eight cores the audit sessions of the two modes ran side by side: both started 7 minutes into the run and
ended 2 hours 5 minutes later, 7,563 s into it. The run took 2 hours 11 minutes:

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, coverage, bench, crossings, equiv, lvs, macros,
         electrical, parasitics, corners, power, routing, rtl, ir, gatesim (22 of 22), mutants, goals
   OPEN  slack        46 of 48 items passed, 459 s
           fail setup/func/SS: -0.003993 ns (at least 0), e_mem_ep[0] to u_input.mem_in_ep[0][0]$_DFF_P_/D
           fail output_setup/func/SS: -0.000958 ns (at least 0), u_input.mem_ready[3]$_DFF_P_/QN to e_mem_ready[1]
   OPEN  drc          3 of 5 items passed, 1786 s
   FAIL  exceptions   3 of 4 items passed, 7554 s
           fail pending/*: nothing fails under the pending row ire_slice:exceptions: remove the row
   FAIL  clocks       10 of 11 items passed, 7555 s
   FAIL  constrained  19 of 20 items passed, 7556 s
   FAIL  sdc          20 of 21 items passed, 7563 s
   FAIL  record       0 of 1 items passed, 0 s
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ire_slice (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions, record;
         open: drc, slack

Every item of the timing audit passed in both modes, and the record was written. Those five checks failed only on
their pending rows, which the run no longer needed, and the rows were removed. The IR drop is 0.540% on VDD and
0.512% on VSS against the slice's 1.0%. Every DRC marker lies on a kit RAM's pin edge (run record DRC markers of
the engine top and the slice, section Builds t4 and t5). The bench and mutant figures are those of the testbench
before commit fba6057.

The run was made again with the stale rows gone and the testbench of commit 89c2bb9, as signoff_slice_t4b
(``--record -j 6`` at commit eb97dee), and took 2 hours 14 minutes:

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, crossings, lvs, equiv, coverage, bench, macros,
         parasitics, electrical, corners, rtl, power, ir, gatesim (22 of 22), mutants, exceptions, clocks,
         constrained, sdc, goals
   OPEN  slack, drc
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ire_slice (not signed off): 26 passed; open: drc, slack

The record now holds the new testbench's 24,878 cycles and its workload power of 107.5 mW, with which the IR drop
reads 0.573% on VDD and 0.558% on VSS.

DRC and LVS with the kit's RAMs as black boxes (so_bb_slice)
------------------------------------------------------------

Since commit 8499dce the slice's GDS holds its kit RAMs as empty cells, black boxes, in place of the drawing of
their LEF that carried every DRC marker of signoff_slice_t4b (``runs/drc_trace.rst``). ``signoff run --only drc,lvs
-j 8`` on build t4's layout streamed that way gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 155 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   FAIL  drc          3 of 4 items passed, 460 s
           fail pending/rule/M4.*: nothing fails under the pending row ire_slice:drc:rule/M4.*: remove the row
           note: 62747 markers lie in 14 rules that stock blocks break too, and are not judged

The pending row was then removed. The GDS of build t8, which ``make`` now streams, has the same layout (compared
with KLayout's LayoutDiff). No whole run of the slice was made on it, so its record still holds signoff_slice_t4b's
figures, and the top's ``levels`` check finds no run of the slice on this GDS.

Whole run on build t19 (signoff_slice_t19)
------------------------------------------

``signoff run --record -j 6 signoff/ire_slice.toml`` ran on build t19's slice: build t8's routed slice through the
eco stage of run t18 (commit 91532ed), its kit RAMs streamed as black boxes. It took 2 hours 3 minutes, of which the
timing audit's two sessions took about 105 minutes side by side. The lines below are copied from its output, with
the passing checks put on one line:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, coverage, crossings, lvs, bench, macros, equiv,
         parasitics, electrical, corners, slack, rtl, power, routing, ir, gatesim (22 of 22), drc, mutants,
         exceptions, clocks, constrained, sdc, goals
   PASS  drc          3 of 3 items passed, 2182 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
           note: 61975 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2472 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ire_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +2.3 ps in ``func`` at SS and hold +4.5 ps at FF in both modes, static IR drop 0.573% (4.0 mV),
107.5 mW on the workload, 28 of 30 mutants caught and 16 of 20 in control logic (27 of 30 and 15 of 20 by the engine
testbench alone, the slice's own bench), line and branch coverage 100%, 106,183 placed cells and 0 DRC markers
beyond the stock classes. The slice's 16 figures in ``runs/signoff.csv`` are this run's. The flow's own eco check
still reads -5.7 ps on two reset-gated spine outputs (``ire_slice_eco_slow_setup`` in ``signoff/pending``), which
sign-off reads met.


Whole run on the mended RTL (signoff_slice_u12)
-----------------------------------------------

``signoff run --record -j 6 signoff/ire_slice.toml`` ran on the slice of run u12 (commit f5dfa23's flow), whose
layout is run u10's byte for byte, with the spine inputs' and ``ftout_ready``'s input budgets of 440 ps and 370 ps
(Beaver-IRE slice port budgets, section Status). Its last check ended at 7,521 s (2 hours 5 minutes), and the timing
audit's sessions took about 105 minutes of that. An earlier start of the same run was stopped once its slack check had failed on the pending row of
the slice's setup alone, under which nothing failed any more; the row was removed and the run started again. The
lines below are copied from its output, with the passing checks put on one line:

.. code-block:: text

   PASS  lock, size, placement, structure, design, coverage, grid, crossings, lvs, equiv, bench, macros,
         parasitics, electrical, slack (48 of 48), corners, routing, power, rtl, ir, gatesim (24 of 24), drc,
         mutants, exceptions, constrained, clocks, sdc, goals
   PASS  rtl          7 of 7 items passed, 2003 s
           note: not a full proof: 3053 of 58763 compare points rest on 20000 random cycles
           (g_lane[0].u_copy_queue.aged[0], g_lane[0].u_copy_queue.aged[1],
           g_lane[0].u_copy_queue.aged[2] and 3050 more)
   PASS  drc          3 of 3 items passed, 2375 s
           note: the deck ran on 92 of the die's 456 windows; --seed draws others
           note: 60074 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2725 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS ire_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +3.4 ps in ``func`` at SS and hold +4.5 ps at FF, static IR drop 0.66% on VDD (4.6 mV) and 0.59%
on VSS, 110.4 mW on the workload, 28 of 30 mutants caught and 16 of 20 in control logic (15 of 20 by the engine
testbench alone, the slice's own bench), line and branch coverage 100%, 24 of 24 gate-level simulations. The
slice's figures in ``runs/signoff.csv`` are this run's.

The equivalence of the RTL with the netlist (``rtl``) passes, but 3,053 of its 58,763 compare points rest on 20,000
random cycles and not on a proof: the copy queues' age registers and what depends on them, which the mend of design
review row DR-25 added. The check counts that as a pass; no proof of those points was made.


Whole runs on the 66% slice (signoff_slice_u13)
-----------------------------------------------

``signoff run signoff/ire_slice.toml --record -j 8`` was started three times on the slice of run u13. The first two
starts, on the eco stage of u13e and then with a second slew pass, were stopped once their electrical check had
failed on ten SE pins of a record feedthrough queue (0.3285 ns, then 0.3293 ns, against 0.32 ns):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 592 s
           fail slew/func/SS: 10 pins over; worst u_record_feedthrough.g_queue.g_lane[1].u_queue.entry1[69]$_DFFE_PP_/SE
           0.3285 ns (at most 0.32), ...

The third start ran at commit 70fa89a, on the final eco stage of u13 (run record Clock tree, routing and GDS of the
slice, section The 66% outline), and ended SIGNOFF PASS after 2 hours 54 minutes. The lines below are copied from its
output, with the passing checks put on one line:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, coverage, crossings, bench (15 of 15), equiv, lvs, macros,
         parasitics, electrical (13 of 13), slack (48 of 48), corners, rtl, power, ir, gatesim (24 of 24),
         routing, drc, mutants, exceptions, clocks, constrained, sdc, goals
   PASS  rtl          7 of 7 items passed, 2218 s
           note: not a full proof: 3045 of 58763 compare points rest on 20000 random cycles
           (g_lane[0].u_copy_queue.aged[0], g_lane[0].u_copy_queue.aged[1], g_lane[0].u_copy_queue.aged[2] and
           3042 more)
   PASS  mutants      2 of 2 items passed, 3247 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   PASS  sdc          20 of 20 items passed, 10441 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ire_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +4.7 ps in ``func`` at SS and hold +1.0 ps at FF, static IR drop 0.58% on VDD (4.09 mV) and on
VSS (4.03 mV) against the slice's 1.0%, 110.4 mW on the workload, 27 of 30 mutants caught and 15 of 20 in control
logic, line and branch coverage 100%, 24 of 24 gate-level simulations, and a die of 42,657 um2. The slice's figures
in ``runs/signoff.csv`` are this run's. The survivors in the copy queue (8, its ``in_ready`` term for a read word
held in a full queue, and 101, its ``take`` without the empty output register) are caught by the copy queue's unit
testbench, which the sign-off's count does not run. As in signoff_slice_u12, 3,045 compare points of the RTL check
rest on random cycles and not on a proof.

The timing audit's sessions of the two modes ran for about 2 hours 44 minutes, against 1 hour 52 minutes on u12, most
of it in the second pass over the input ports. Both sessions ran beside CI, a second sign-off and, for a while,
swapping memory, and their rate rose again once those had ended.
