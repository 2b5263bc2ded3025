Mutant check of the engine and the slice
========================================

The mutant check draws 30 mutants over all modules and 20 more in control logic from the RTL as Yosys reads it, and
runs the engine testbench on each. The bars are 26 of 30 and 14 of 20 caught. Both levels use the same testbench and
its 11 runs. The engine level draws from every module of the engine, the slice level from the slice's own modules.

The figures were made with

::

    signoff run signoff/ire_engine.toml --only mutants -j 1 --out build/mutants/engine
    signoff run signoff/ire_slice.toml --only mutants -j 2 --out build/mutants/slice
    signoff run signoff/ire_slice.toml --only mutants -j 2 --out build/mutants/slice2
    signoff run signoff/ire_slice.toml --only mutants -j 2 --out build/so_mutants1
    signoff run signoff/ire_slice.toml --only lock,design,bench,mutants -j 2 --out build/function_slice

Netlist runs that failed with no mutant on
------------------------------------------

Before any mutant was drawn, the engine level stopped with

::

    with no mutant on, run test=workload of ire_engine_tb does not pass on the RTL as Yosys reads it

The workload's phases from ``two_sources_one_bank`` on ended with "traffic did not drain", and ``tables_axi`` failed
with "B response changed before it was taken" and "R response changed before it was taken". Every other run passed.
The testbench was built in the build folder on a copy of Yosys's reading with the hierarchy kept, and modules were
put back to their RTL one group at a time. With ``ire_refcount`` and ``ire_axi_slave`` as RTL every run passed; with
the two reset synchronizers alone it still failed. There are two causes, and neither is a fault of the RTL.

Count banks. Each count bank writes one byte of a 64-bit word under the mask
``write_mask[last_byte*COUNT_W +: COUNT_W] = '1``. Yosys reads this correctly, and its Verilog writer emits it as a
part select of ``8'hff`` at the negative base ``-8*last_byte``, ANDed with the shifted mask. The simulator warns
(``SELRANGE``, "Extracting 64 bits from only 8 bit number", 16 times, one per bank) and loses the bits that are in
range, so in the netlist only byte 0 of a count word is ever written. Contexts 0 to 1023 live in byte 0, which is why
the first two phases passed. From context 1024 up every init was lost and every done underflowed::

    ERROR workload ... two_sources_one_bank: traffic did not drain, 72 contexts in flight
    workload cycle=24190: ctx 1024 bd 104: 21 of 21 records, 21 dones
    ERROR workload ... workload end: UNDERFLOW_COUNT 29283, expected 0

With the 16 part selects replaced by the equivalent shift (``64'hff << 8*last_byte``) in the copy of the netlist, the
workload passed at 8.00 copies per cycle.

AXI slave. A trace of the slave in the netlist showed that its handshake term ``s_axi_bvalid && s_axi_bready``, which
the netlist keeps as a net of its own, was evaluated once per ``axi_clk`` edge before the testbench's nonblocking
updates of ``s_axi_bready`` from its access task, and not again. The slave therefore took the B transfer one edge
after the master had (the bench sees it at clk cycle 1091, the slave's ``b_valid`` clears at 1093), and the same for
R. The RTL reads the ports inside its registers' process and is simulated correctly.

Both modules are simulated as written, with no mutant inside, by two ``[[mutants.keep]]`` entries in
``signoff/ire_engine.toml``, each with its reason. The slice level reads only the slice, which has neither module, and
its runs passed on the netlist from the start. With the two entries every engine run passes twice on the netlist with
no mutant on. The RTL is unchanged, so no equivalence run was needed. No design fault was found.

Results
-------

.. table::

   ======  =======================  ===================  =====================  ==========  =========
   level   run                      all modules          control logic          bars        time
   ======  =======================  ===================  =====================  ==========  =========
   engine  before the keep entries  no draw              no draw                26 and 14
   engine  build/mutants/engine     28 of 30 (1 equiv.)  16 of 20 (1 equiv.)    26 and 14   2,175 s
   slice   build/mutants/slice      24 of 30 (2 equiv.)  14 of 20 (1 equiv.)    26 and 14   1,124 s
   slice   build/mutants/slice2     25 of 30 (2 equiv.)  14 of 20 (1 equiv.)    26 and 14   1,116 s
   slice   build/so_mutants1        25 of 30 (2 equiv.)  14 of 20 (1 equiv.)    26 and 14   1,122 s
   slice   build/function_slice     28 of 30 (2 equiv.)  15 of 20 (1 equiv.)    26 and 14   1,254 s
   ======  =======================  ===================  =====================  ==========  =========

The engine run was built before the prune_ecc stimulus below was added, so its figures are those of the bench at
commit 1d8ccd8. Proved equivalent mutants are replaced in the draw and do not count against the bar.

Survivors and new tests
-----------------------

The engine level passes both bars. Three of its caught mutants hung (a drop station skid, the drop station's reset
and a prune take count) and count as caught. Its survivors:

.. table::

   ======  =======  ======================================================  ============================================
   number  draw     change                                                  why no run fails
   ======  =======  ======================================================  ============================================
   10      all      ``ire_engine.sv:342``, ``!main_rst_sync_n`` stuck at 0   differs only while the main reset is
                    in ``drop_taken``                                        asserted with a drop report held
   20      all      ``ire_reset_sync.sv:18``, ne slice's east gate flops     differs only in the first two edges of a
                    never reset                                              main reset, with a record waiting at ne
   92      control  ``ire_ep_lookup.sv:587``, source compare stuck at 1 in   a source already cached is not filled
                    ``source_held``                                          again, which costs only cache slots
   94      control  ``ire_ep_lookup.sv:287``, ``queue_turn`` loses its       changes the first bank turn after reset
                    reset                                                    only
   100     control  ``ire_ep_lookup.sv:738``, tail compare stuck at 1 in     changes how long reorder entries are held,
                    ``rob_hold``                                             a matter of timing alone
   105     control  ``ire_regfile.sv:152``, case match inverted for          reg_err is reloaded outside the decoded
                    ``reg_err``                                              cycle, and no run changes its error terms
                                                                             while an access waits for its B or R
   ======  =======  ======================================================  ============================================

At the slice level mutant 30 (``ire_secded.sv:78``, bit 3 of a position constant inverted in a correction unit, so
one data position is corrected into the wrong bit) survived the first run, because the bench named only three data
positions by check-bit flips. The prune_ecc run now names every data bit in turn: five rounds over the 24 pool
entries, each written with the check bits of its data bit's own column, then 45 requests and the counter check. In
the second run mutant 30 is caught (``record on lane 6 ctx 306 endpoint 597 ... byte25=57(exp 56)``). The bench still
passes all 11 runs, prune_ecc in 19,540 cycles and 1.4 s.

The slice level stays one short of the all-modules bar. Its survivors:

.. table::

   ======  =======  ======================================================  ============================================
   number  draw     change                                                  why no run fails
   ======  =======  ======================================================  ============================================
   5       all      ``ire_slice.sv:383``, west gate stuck at 1 on            differs only during a reset with a drop
                    ``w_drop_valid``                                         waiting, and the spine is in reset too
   8       all      ``ire_reset_sync.sv:34``, ``scan_mode`` stuck at 0 on    every run holds ``scan_mode`` at 0
                    the east synchronizer
   11      all      ``ire_clock_gate.sv:8``, test enable inverted at the     keeps the unused record feedthrough of a
                    record feedthrough's gate                                west slice clocked, and nothing reads it
   16      all      ``ire_ep_lookup.sv:722``, ``rob_turn`` reset value       changes the first reorder turn after reset
                    inverted
   18      all      ``ire_ep_lookup.sv:514``, cache compare stuck at 0 in    a member already cached is filled again,
                    ``data_held``                                            which costs only cache slots
   93      control  ``ire_ep_lookup.sv:739``, reorder hold value inverted    timing of reorder retire only
   99      control  ``ire_copy_queue.sv:36``, ``!out_valid`` stuck at 0 in   not yet analysed
                    ``take``
   101     control  ``ire_prune.sv:266``, ``live_west`` compare stuck at 0   not yet analysed
   102     control  ``ire_copy_queue.sv:73``, ``stored == '0`` inverted     not yet analysed
   103     control  ``ire_ep_lookup.sv:739``, hold condition stuck at 1      timing of reorder retire only
   104     control  ``ire_ep_lookup.sv:292``, ``queue_room`` reset value     changes the first cycles after reset only
                    inverted
   ======  =======  ======================================================  ============================================

The reasons in the last column come from reading the RTL, not from a proof. None of these was shown equivalent.

Repeated lists and the all-modules survivors
--------------------------------------------

The run ``build/so_mutants1`` was made on the bench of commit ebf0887, which adds a round to prune_ecc. Seven
members, each with a correctable error, are requested 96 times in four lists of different lengths, so that each
member reaches every lane, and then 192 times more. The slices' caches of the eight entries most recently read must
then serve every lookup, so ``ECC_CORR_COUNT``, which counts bank reads only, must not move in the second part. On
the clean RTL the second part read the banks 0 times in each of 20 seeds. With the cache compare stuck at 0 for every
read lane and cache entry, a slice fills entries that it already holds and the second part read the banks 11 to 162
times (seeds 1 to 3). These were runs of the bench built outside sign-off on a copy of the RTL.

The drawn mutant 18 is narrower. It holds one compare at 0, read lane 2 against cache entry 3, so a slice fills a
second copy only when a read on lane 2 returns an entry that sits in entry 3. One such copy still leaves room for
the seven members, and the mutant survived. The all-modules score is unchanged at 25 of 30. prune_ecc now takes
21,160 cycles, and the 11 runs take 17.6 s together.

The other all-modules survivors were read again against the engine's ports. None of them can be caught by a test
that sees only those ports, which is all the bench may see.

.. table::

   ======  ===================================================================================================
   number  why no port of the engine shows it
   ======  ===================================================================================================
   5       The slice's ``rst_n`` is the spine's synchronous reset, so the spine's drop station is itself in
           reset whenever the ungated ``w_drop_valid`` can be high, and the slice's reset clears the report
           before the station takes transfers again.
   8       The slice's ``rst_n`` is the spine's ``rst_sync_n``, which ``scan_mode`` already holds released. The
           east synchronizer differs only in the two edges after ``scan_mode`` rises during a reset, when the
           spine has just left reset and sends nothing for its 64-cycle sweep.
   11      The always-clocked feedthrough of a west slice takes no input, since its input valid is gated by
           ``pos_east``, and its outputs go to no port.
   16      The first reorder turn after reset only changes which of several ready entries of a lane retires
           first, and the order of records is free.
   18      See above: the one compare pair lets a slice keep a second copy of an entry only in that case.
   ======  ===================================================================================================

The slice's own ports
---------------------

A bench reaches the slice's ports only through its own top. The engine bench may not name ``dut.u_slice_ne`` or any
other path inside the design, since the design check's rule ``bench/inside`` fails on every such reference, so the
slice level got a second bench, ``ire_slice_ports_tb`` in ``tests/unit/``, with ``ire_slice`` as its design. It is an
``[[extra_bench]]`` of ``signoff/ire_slice.toml`` with two runs (``+seed=1`` and ``+seed=2``, 5,078 and 4,790 cycles,
about 0.3 s each), and CI runs it with the other unit benches. The bench drives the selected copy of the spine
interface by the interface's rules (a descriptor three cycles ahead of its members, a member only three cycles after
its lane's ``mem_ready``, a tag again only once ``mem_tag_busy`` shows it clear) and noise on the other copy. Members
equal to their packet's source must each give one drop, and all others one record. The live feedthrough carries
random words, and the unused one random words and valids. Each position of the slice takes six resets in mid traffic
with records, drop reports and feedthrough words held waiting, and then three reset pulses with ``scan_mode`` at 1.

.. table::

   ======  ==============================================================  ==============================================
   mutant  check                                                           rule
   ======  ==============================================================  ==============================================
   5, 101  Every handshake output is 0 at 1 ps after ``rst_n`` falls, in   Beaver-IRE interface, Resets: forced to 0 as
           every cycle while it is low and up to the second edge after it  soon as the reset input falls and until two
           rises. The unselected ``drop_valid`` is never 1.                edges after it rises, from the slice's
                                                                           ``rst_n`` pin. Slice ports: the other copy's
                                                                           ``drop_valid`` stays 0.
   8       With ``scan_mode`` at 1 a reset pulse loses no record, drop     Beaver-IRE interface, Resets: in
           report or feedthrough word, and a waiting record holds.         ``scan_mode`` the resets have no effect.
   11      The outputs of the unused feedthrough hold while ``scan_en``    Beaver-IRE design, Floorplan and Clock gating
           is 0.                                                           and scan: ``pos_east`` stops the clock of the
                                                                           feedthrough stations that the position does
                                                                           not use.
   ======  ==============================================================  ==============================================

The bench also checks the record fields that come from the descriptor and the entry, records and drop reports that
hold until taken, feedthrough words that leave unchanged and in order, and ``mem_tag_busy`` at 0 once the slice is
idle. It fails unless each handshake output was 1 at some reset, so the reset rule is never met vacuously (in the
first run ``rec_valid`` was high at 12 of 13 resets and each ``drop_valid`` copy at 6).

The checks for mutants 5, 8 and 11 were first seen to fail on hand-made copies of the RTL in the build folder, each
with the change in its one instance (``u_reset_east`` or the record feedthrough's gate alone), and to pass on the
clean RTL. The check on the unselected ``drop_valid`` was first seen to fail on the drawn mutant 101. In the mutant
run the four were caught by the new bench's run ``+seed=2``, which the check tries first as the shorter::

    5    ERROR t=281760 cycle=416: handshake outputs still high 1 ps after rst_n fell: w_drop_valid
    8    ERROR t=1190907 cycle=1757: record feedthrough lane 1 changed a word
    11   ERROR t=1691610 cycle=2495: the record feedthrough of a west slice changed its outputs while its clock is stopped
    101  ERROR t=1756359 cycle=2591: drop report offered on the copy that pos_east does not select

Yosys merges the two synchronizers of the slice, so the drawn mutant 8 also leaves the west one without
``scan_mode``, and the scan-mode pulse first resets the record feedthrough. The hand-made copy, which changes the east
synchronizer alone, failed the same phase on ``record lane 1 changed before it was taken``.

The run ``build/function_slice`` is the worktree at commit ac8af71 with the new bench and its
``[[extra_bench]]`` entry uncommitted. It passes lock, design and bench, and both mutant bars: 28 of 30 (93.3%) over
all modules and 15 of 20 (75%) in control logic. The check itself reports FAIL on one item alone, the pending row
``ire_slice:mutants:all``, under which nothing fails any more. The design's own bench alone catches 25 of 30 (83.3%)
and 14 of 20, which is what binds at a release, because an extra bench does not count there. A separate run,
``signoff run signoff/ire_slice.toml --only coverage -j 2 --out build/coverage_slice``, passed with the new bench
in (100% of lines and branches, 97 s).

The two all-modules survivors are allowed by the specification, so no check was written for them.

.. table::

   ======  ===================================================================================================
   number  why no check may catch it
   ======  ===================================================================================================
   16      ``rob_turn`` is read only to choose the next entry of a lane with no head, before the lane's first
           retirement after reset. Both forms choose among the same set of ready and due entries, and the
           head's valid bit depends only on that set being empty, so every retirement falls in the same cycle.
           The mutant starts the search at entry 6 in place of entry 0, so the choice differs when the set
           holds an entry from 6 to 8 and one below it, and records of one lane (and the merging of drop
           reports) then leave in another order. The mutant is therefore not equivalent at the slice's ports,
           but the order is free (interface, Operation at the ports, and plan, Throughput).
   18      The lost compare lets a read on lane 2 fill a second copy of an entry held in cache entry 3. The
           interface allows ``ECC_CORR_COUNT`` to lie between 1 and the number of lookups of a faulty entry,
           and the plan's cache of the eight entries most recently read is not kept exactly by the RTL either:
           of two reads of one entry granted in consecutive cycles, the second is compared in the cycle that
           the first fills, and both fill (the RTL's comment at ``data_held``). A probe outside the bench
           counted 2,960 entry pairs holding one endpoint, summed over cycles, in one run of the new bench on
           the clean RTL. A check on cache slots would fail the RTL, so the mutant stays a survivor.
   ======  ===================================================================================================

The control survivors are 93, 103 and 104 as before, and 99 and 102 in the copy queue. Mutant 102 clears
``wait_cycles`` while copies are stored, so a stored copy waits for a cycle without a new copy and is no longer read
once it has waited the plan's 64 cycles. A run that keeps one lane's copies coming for more than 64 cycles behind a
stored copy would show it as a record that waits longer. No such run was written, and 99 was not analysed.

What is open
------------

* The slice level passes both bars with the slice's port bench (``build/function_slice``), but the design's own
  bench alone still catches 25 of 30, which binds at a release. The pending row ``ire_slice:mutants:all`` has to
  go, since nothing fails under it.
* Mutant 99 is not analysed, and no run yet tests the read of a copy stored for 64 cycles (mutant 102).
* The engine run's equivalence step ended with ``yosys exited with -9`` and tried no survivor. The run used one core,
  and the step may need more memory than was free.
* The engine run was built before the prune_ecc rounds were added. It has not been repeated with them.
* The two keep entries take ``ire_refcount`` and ``ire_axi_slave`` out of the engine's draw. A shift in place of the
  part select in the count banks' write mask would let ``ire_refcount`` back, but that changes the RTL for a fault of
  the tools and has not been done.

Count banks and AXI slave drawn again
-------------------------------------

The byte write mask of each count bank is now built as a shift,
``{{(RF_W - COUNT_W){1'b0}}, {COUNT_W{1'b1}}} << (last_byte * COUNT_W)``, in place of a default of zero followed by
the part select ``write_mask[last_byte*COUNT_W +: COUNT_W] = '1``. Yosys writes the shift as
``8'hff << {last_byte, 3'h0}`` into a 64-bit net, which the simulator reads correctly, so the netlist form writes
every byte of a count word. Both ``[[mutants.keep]]`` entries were then removed from ``signoff/ire_engine.toml``, and
mutants are drawn in ``ire_refcount`` and ``ire_axi_slave`` again.

The change keeps the behaviour. Yosys proved the old and the new ``ire_refcount`` equal with ``equiv_make`` and
``equiv_simple -seq 2``, with the count bank macros cut out at their pins: all 10,207 equivalence points were proved,
the 1,024 bits of the 16 write masks among them. The same script on a copy whose mask was one bit short in each byte
left 128 points unproven and failed. The unit testbench of the count block passes.

The run ``build/function_engine`` was made on commit ac8af71 with these two changes not yet committed::

    signoff run signoff/ire_engine.toml --only lock,design,bench,coverage,mutants -j 2 --out build/function_engine

It took 28.6 minutes, 1,713 s of them in the mutant check. With no mutant on, all 11 runs passed twice on the
netlist form, whose build gave no SELRANGE warning. Before the keep entries, the same check stopped with

::

    with no mutant on, run test=workload of ire_engine_tb does not pass on the RTL as Yosys reads it

and it now reports

::

    PASS  mutants      2 of 2 items passed, 1713 s
    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. table::

   ========================  ============  ===================  =====================
   run                       keep entries  all modules          control logic
   ========================  ============  ===================  =====================
   before the keep entries   none          no draw              no draw
   build/mutants/engine      both          28 of 30 (1 equiv.)  16 of 20 (1 equiv.)
   signoff_engine_1          both          27 of 30 (1 equiv.)  16 of 20 (1 equiv.)
   build/function_engine     none          26 of 30             17 of 20 (1 equiv.)
   ========================  ============  ===================  =====================

Five mutants fell in the two modules, and the bench caught four of them. Mutant 1 (``ire_refcount.sv:577``, bit 2 of
the word address of slice 1's drops stuck at 1 in a bank's operand select) failed tables_axi. Mutants 4, 91 and 105
(``ire_axi_slave.sv:218``, ``:140`` and ``:182``: the interrupt register inverted, ``aw_held`` never set, and
``!reg_write`` inverted in the read response) failed latency. The fifth, mutant 28, survived. The survivors:

.. table::

   ======  =======  ======================================================  ============================================
   number  draw     change                                                  why no run fails
   ======  =======  ======================================================  ============================================
   12      all      ``ire_engine.sv:346``, ``!main_rst_sync_n`` stuck at 0   as survivor 10 of build/mutants/engine
                    in ``drop_taken``
   22      all      ``ire_reset_sync.sv:18``, ne slice's east gate flops     as survivor 20 of build/mutants/engine
                    never reset
   28      all      ``ire_rf_counts.sv:12``, bank 3's read enable            adds reads in cycles with no issue, whose
                    (``can_issue[3]``) stuck at 1                            data are used only in the cycle after an
                                                                             issue (read from the RTL, not proved)
   29      all      ``ire_sram_endpoints.sv:10``, address bit 4 stuck at 1   not yet analysed
                    at bank 5 of the nw slice's endpoint memory
   93      control  ``ire_ep_lookup.sv:587``, source compare stuck at 1 in   as survivor 92 of build/mutants/engine
                    ``source_held``
   95      control  ``ire_ep_lookup.sv:287``, ``queue_turn`` loses its       as survivor 94 of build/mutants/engine
                    reset
   101     control  ``ire_ep_lookup.sv:738``, tail compare stuck at 1 in     as survivor 100 of build/mutants/engine
                    ``rob_hold``
   ======  =======  ======================================================  ============================================

The all-modules score is now exactly at its bar, one below that of signoff_engine_1. The proof of the survivors'
equivalence did not run to the end. The kernel's out-of-memory killer stopped Yosys at 32 GB resident, while other
jobs held memory on the machine, so every survivor above stands as a survivor and none was tried for equivalence.

Both levels on the current RTL
------------------------------

The runs ``build/mut_slice`` (``--only lock,design,bench,mutants -j 2``) and ``build/mut_engine``
(``--only lock,design,bench,coverage,mutants -j 2``) drew from the RTL with the slice's reorder head rebuilt, the
spine RAMs' clock gates and the slice's own bench, at the commits that brought them in:

.. table::

   ======  ===================  ===================  ============================================================
   level   all modules          control logic        survivors
   ======  ===================  ===================  ============================================================
   slice   28 of 30 (2 equiv.)  14 of 20 (1 equiv.)  16, 18; control 93, 99, 102, 103, 104, 105
   engine  27 of 30             16 of 20             12, 22, 29; control 94, 96, 103, 108
   ======  ===================  ===================  ============================================================

Both pass their bars of 26 of 30 and 14 of 20; the slice's control score is at its bar. By the engine bench alone
the slice level catches 25 of 30 and 13 of 20, and a release run counts only that bench, so a release would fail
the slice's mutant bars. The engine's survivor 29 holds bank 3's ``ren_in`` at 1, which changes nothing while the
bank's read clock runs only with its issue (read from the RTL, not proved). The engine's proof of the survivors'
equivalence ran with other jobs on the machine and tried none.

The engine bench alone at the slice level
-----------------------------------------

A release counts only the design's own bench, which for the slice is the engine testbench. In the run mut_slice
above that bench alone caught 13 of the slice's 20 control mutants, one short of the bar of 14. Each survivor was
read against the engine's ports, and two of them now fail a run. All of them sit in the nw slice, so copy lane 0 is
record lane 0 and copy lane 1 is record lane 4.

.. table::

   ======  ============================================  ================================================  ==============
   number  change                                        effect at the ports                               check
   ======  ============================================  ================================================  ==============
   102     ``ire_copy_queue.sv:73``, ``stored == '0``    The wait counter runs while the queue is empty    workload,
           inverted in ``wait_cycles`` of copy lane 0    and is cleared while it holds copies. A queue     stored copies
                                                         that fills again soon after it has emptied then
                                                         reads its copies only in a cycle without a new
                                                         one, and under a steady feed they wait until the
                                                         feed ends.
   93      ``ire_ep_lookup.sv:834``, the enable of the   The entry's count moves only when it is 0 or the  latency, lone
           hold count's decrement inverted for reorder   entry is taken, and mostly stays above the due    members after
           entry 7 of copy lane 1                        level. A lone member that opens lane 4 at that    bursts
                                                         entry then waits for the lane to settle and
                                                         leaves after 23 cycles, against 18.
   103     ``ire_ep_lookup.sv:834``, the take of         The entry's count never falls once it is taken    none
           reorder entry 5 of copy lane 0 stuck at 1 in  behind others, so it retires only in a cycle
           the decrement's condition                     that no due entry fills. Only the order of
                                                         records within the lane changes.
   99      ``ire_copy_queue.sv:36``, ``!out_valid``      With the record station full and the output       none
           stuck at 0 in ``take`` of copy lane 1         register empty, a new copy goes into the macro
                                                         and not the register, and the queue takes no
                                                         copy while that word waits. This needs
                                                         ``rec_ready`` low, and the copy is read under
                                                         the same 64-cycle rule, so only the timing of
                                                         records under back-pressure changes.
   104     ``ire_ep_lookup.sv:848``,                     While the prune stage holds off, copy lane 0      none
           ``rob_head_valid[0]`` stuck at 0 as the       chooses its head again every cycle among the
           condition of the head choice                  same entries. Only the order within the lane
                                                         changes.
   105     ``ire_ep_lookup.sv:297``, the reset of        The flag is wrong only in the first cycle after   none
           ``queue_room`` for bank 2 and copy lane 1     the slice's synchronized reset ends, before any
           lost                                          member can arrive.
   ======  ============================================  ================================================  ==============

The two all-modules survivors, 15 and 18, are of the kinds already described above. Mutant 15 clears ``rob_turn``
of copy lane 1 in every cycle without a retirement and no longer resets it, which changes only which ready entry a
lane without a head takes first. Mutant 18 is the cache compare of read lane 2 against entry 3, as before.

Order within a lane and across lanes is free (Beaver-IRE interface, Operation at the ports), so no check may catch
103, 104 or 15. For 103 a probe outside the bench, in a copy of the RTL, found entry 5 in use for at most 16 cycles
in the steady phases of the workload and 91 cycles across its 100-cycle ``rec_ready`` gap. No document bounds the
wait of a record under back-pressure, so 99 also stays. Mutant 105 cannot be seen by any input that keeps the
interface's rules, because a member follows ``mem_ready`` by three cycles and ``mem_ready`` stays 0 until two edges
after ``rst_n`` rises. It is not equivalent for free inputs, so the proof does not set it aside.

New checks
----------

The workload now ends with a phase of its own. Each record lane is held low for 4 cycles and, 20 cycles later, for
100 cycles, which fills its copy queue soon after the queue has emptied. The feed then goes on with every lane
ready. In the Beaver-IRE design (Throughput), a stored copy is read at the latest once it has waited 64 cycles.
After 64 such waits for the 64 copies of a full queue, and 400 cycles for the pipeline ahead of it, every request
sent before the gaps ended must therefore have all its records. The phase fails if no request was waiting when the
gaps ended, or if fewer than four records a cycle left during the wait.

The latency run now adds 30 bursts of 3 to 7 requests of lists of 24 to 64 members. After each burst, eight
requests of one uncached member each follow on an idle engine. Each starts where the one before it ended, so they
reach every lane in turn, and each lane's reorder buffer takes them at whatever entry the burst left next. Each must
give its record within 17 cycles from slices 2 and 3 and 18 from slices 0 and 1 (Beaver-IRE interface, Operation at
the ports). The run fails if some lane got no lone member.

Both checks were first seen to fail on hand-made copies of the RTL in the build folder, each run with
``signoff run signoff/ire_slice.toml --only design,bench -j 4 --out build/scratch_bench`` from the copy's root. In
those copies the change applies to every instance of the module, in all four slices:

::

    102  FAIL run/test=workload: ERROR workload t=16626933 cycle=24523: ctx 2517, sent at cycle 19768, has 49 of 50
         records 4496 cycles after the gaps ended
    93   FAIL run/test=latency: ERROR latency t=5192463 cycle=7658: lone member after a burst: 23 cycles on lane 4,
         above 18

The other ten runs passed in each copy. Builds of the testbench outside sign-off, with the change confined to the
instance that the draw names, failed the same runs in the same way (lane 4 at 23 cycles in seeds 1 to 3). The
unchanged RTL passes every run, and the latency run still prints ``FIGURE latency_cycles 18``.

.. table::

   ===========  =============  ==========  =========
   run          cycles before  cycles now  seconds
   ===========  =============  ==========  =========
   workload     19,834         24,878      3.7
   latency      3,118          22,974      3.2
   ===========  =============  ==========  =========

The 11 runs took 18.9 s of simulation together in ``bench_slice`` (``signoff run signoff/ire_slice.toml --only
lock,design,bench,coverage -j 4 --out build/bench_slice``), against 17.6 s before and the limit of 40 s. Coverage
stayed at 100% of lines and branches by the engine bench alone.

Results
-------

Both levels were run on the testbench of commit c8df510, with only this record uncommitted, by

::

    signoff run signoff/ire_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/fn_slice_tb
    signoff run signoff/ire_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/fn_engine_tb

Both passed lock, design, bench, coverage and mutants. The slice's figures by the engine bench alone are the check's
notes, and the engine level has no other bench.

.. table::

   ======  ============  ====================  ===================  =====================  ===================  =======
   level   run           bench                 all modules          control logic          bars                 time
   ======  ============  ====================  ===================  =====================  ===================  =======
   slice   mut_slice     engine bench alone    25 of 30             13 of 20               26 and 14
   slice   fn_slice_tb   engine bench alone    27 of 30 (90.0%)     15 of 20 (75.0%)       26 and 14            504 s
   slice   fn_slice_tb   with the port bench   28 of 30 (1 equiv.)  16 of 20 (1 equiv.)    26 and 14            504 s
   engine  fn_engine_tb  engine bench          26 of 30 (2 equiv.)  16 of 20               26 and 14            1,246 s
   ======  ============  ====================  ===================  =====================  ===================  =======

The check printed, for the slice::

    PASS  mutants      2 of 2 items passed, 504 s
    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    note: all: 90.0% by the design's own bench alone, which is what binds at a release
    note: control: 75.0% by the design's own bench alone, which is what binds at a release

and for the engine::

    PASS  mutants      2 of 2 items passed, 1246 s
    all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Mutant 93 failed the latency run and mutant 102 the workload, as the hand-made copies had. The slice's survivors are
15 and 18, and 99, 103, 104 and 105 in control logic, all in the table above. By the engine bench alone the slice
now passes both bars, so a release run would no longer fail on them.

The engine's survivors are 12, 23, 29 and 30, and 94, 96, 102 and 108 in control logic. Its 102
(``ire_ep_lookup.sv:833``, the tail compare stuck at 1 in ``rob_hold`` of the nw slice) reloads every hold of a lane
at each take, so entries retire early instead of due, which changes only the order and timing within the lane. Its
108 is the slice's 104 in the se slice. 12, 23, 29, 94 and 96 are those of the earlier runs. Survivor 30 holds
address bit 4 of bank 5 of the nw slice's endpoint memory at 1, so two rows of that bank share one word. It would
show only if the bench wrote both endpoints of such a pair and then read the first from the nw slice, which no run
does. A write and read back of every row address bit in every bank would catch it and has not been written. The
engine's all-modules score is exactly at its bar. One control mutant (91) hung in reset_axi and counts as caught.
