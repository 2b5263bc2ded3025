Whole sign-off of the slice, first run
=====================================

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
outside the assertions was tried and refused by the design check (the tools would read different code), so the
fix is still open. The IR drop peaks near (136, 113) um and has not been analysed further. The DRC markers are in the sampled windows only and have not yet been traced to their cells or wires. An
earlier ``--only clocks`` trial was stopped after 25 minutes, and the cause of the audit's run time has not been
found.
