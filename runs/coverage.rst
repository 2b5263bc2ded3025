Coverage of the engine and the slice
====================================

Coverage is measured by sign-off on the engine testbench, which tests the slice where it stands, so both levels
take their figures from the same runs. The engine level counts every module of the design, the slice level only the
slice's own modules, and the four slice instances count as one. The bar is 90% of lines and 90% of branches.

Method
------

The figures were made with

::

    signoff run signoff/ire_engine.toml --only coverage --out build/coverage/engine
    signoff run signoff/ire_slice.toml --only coverage --out build/coverage/slice

The coverage check stops at the first run that fails, and the workload run fails its throughput bar (7.96 against
8.0 copies per cycle, listed in ``signoff/pending``). On the committed tree both commands therefore end in ERROR before
any figure, with this line:

::

    error run: run test=workload of ire_engine_tb does not pass: BENCH FAIL, after: ERROR workload
    t=13386771 cycle=19744: sustained copies per cycle 7.96, below 8.0

The figures below come from the same commands run in a copy of the tree under ``build/coverage/``, in which only the
workload's bar was lowered to 7.9. The bar is tested once, at the end of the run, so the stimulus and the coverage are
those of the committed bench. Every other run passed.

Results
-------

.. table::

   ======  ==================  ===========================  ===========================  ============================
   level   measure             before (dc37b9a)             after, stimulus (5a96f36)    after, exclusion (99a71de)
   ======  ==================  ===========================  ===========================  ============================
   engine  lines               99.75% (2,003 of 2,008)      100% (2,008 of 2,008)        100% (2,008 of 2,008)
   engine  branches            99.32% (731 of 736)          99.86% (735 of 736)          100% (734 of 734)
   slice   lines               99.75% (795 of 797)          100% (797 of 797)            100% (797 of 797)
   slice   branches            98.88% (264 of 267)          99.63% (266 of 267)          100% (265 of 265)
   ======  ==================  ===========================  ===========================  ============================

Both levels were above the bar before this work. The five points left unreached, and what reaches them now:

.. table::

   =========================================  ======================================================  ================
   point                                      stimulus                                                run, phase
   =========================================  ======================================================  ================
   ``ire_secded`` line 78, data bit inverted  check-bit flips of odd weight (0x83, 0x07, 0xDA) whose  ``prune_ecc``,
                                              syndrome names a data bit, which the decoder inverts    miscorrected
                                              as the decode table says; the source then prunes
                                              group 3 in place of group 7
   ``ire_prune`` line 311, events waiting     every member and source uncorrectable, so nothing is    ``prune_ecc``,
                                              cached and each slice reads up to five words a cycle    uncorrectable at
                                                                                                      full rate
   ``ire_refcount`` line 719, correction      a walk of 100 one-member nodes under a count of 255,    ``count_errors``
                                              whose 255 dones return once it is admitted; the
                                              shortfall correction then finds 0 (one underflow, one
                                              release after the last early done)
   ``ire_refcount`` line 894, carry           more than 15 underflows in a cycle: releases of 64      ``count_errors``
                                              invalid heads held back by ``rel_ready`` until every
                                              count bank stops, with dones for idle contexts queued
                                              behind them
   ``ire_prune`` line 326, saturation         excluded, see below                                     none
   =========================================  ======================================================  ================

The new checks are the bench's own counters and releases against the reference model, which stay valid whatever the
timing of the RTL. Whether lines 311 and 894 are reached does depend on it, since both need a burst that queues
form. Line 311 was reached 16 times in ``prune_ecc``, and line 894 15 to 18 times in ``count_errors`` with seeds 1 to
4, the committed seed being 1. The release check of ``count_errors`` was seen to fail once on a bad input (254 early dones
in place of 255): ``release of ctx 1 after 254 of its 255 early dones``.

Exclusion
---------

The saturation arm of the statistics backlog in ``ire_prune`` is excluded at both levels, with its reason in
``signoff/ire_engine.toml`` and ``signoff/ire_slice.toml``. The backlog of one event class saturates at 63 only when
the events outrun the drain of three a cycle by 61. A slice reads at most two members and one source a cycle, and
holds at most 18 member reads in its two reorder buffers of 9 entries and 4 source misses in its queue, so the backlog
stays far below 61. The exclusion matches the whole line, so its covered arm leaves the count too.

Run time
--------

``signoff run signoff/ire_engine.toml --only bench`` gives ``rtl_simulation_s`` of 9.4 s for the 10 runs before and
11.4 s for the 11 runs after (``count_errors`` 1.0 s, ``prune_ecc`` from 0.6 to 1.0 s), against 40 s.

Not covered here
----------------

Mutants, the gate-level runs and toggles were not run. No extra bench was added for the slice. Sign-off accepts one
with the slice as its top, but the engine bench alone reaches every slice point, and only the design's own bench
counts at a release.
