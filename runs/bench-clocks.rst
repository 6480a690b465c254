.. ============================================================================
.. bench-clocks.rst
.. Run record: the testbench at 1.0 and 1.1 GHz
.. ============================================================================

==================================
Testbench at Both Core Clocks
==================================

The 1.1 GHz grade (GIFU-FDG Specification, section 10.4) is judged by the
same testbench and cases as release 1.0, with ``+period_ns=0.909`` in place
of ``+period_ns=1.0``. Run as it stood at release 1.0, the testbench failed
11 of its 12 runs at 0.909 ns on the unchanged RTL, since its cases placed
APB accesses and resets in samples and core cycles that were worked out for
a ratio of 10 between the two clocks. This record gives what was changed,
check by check, and the runs that show the result.

1. Failures at 0.909 ns before the change
=========================================

The release testbench was built with the simulator and run at both periods,
seed 1. Every run passed at 1.0 ns. At 0.909 ns, only ``record_clear``,
which makes no APB access, passed::

    workload        BENCH FAIL 75 errors, first: APB access to 00c ended in sample 6, after its deadline 5
    registers       BENCH FAIL 63 errors, first: APB access to 004 ended in sample 6, after its deadline 5
    apb_core_reset  BENCH FAIL 70 errors, first: aligned core reset: setup accesses too slow
    (eight more runs with the deadline failure of workload)

An APB access takes six ``apb`` periods with the idle cycle before it, 60
core cycles at 1.0 GHz and 66 at 1.1 GHz. The case file carried each
access's deadline in samples, computed by the case generator for 60. At
1.1 GHz the same accesses end more samples after their start, and the
checksums of samples that the generator took as settled held weights that
the testbench's own model did not have yet. In ``apb_core_reset`` the 16
samples between aligned resets were too few at 1.1 GHz for the two accesses
after one reset and the two before the next.

2. Changes, check by check
==========================

The changes are given in the following table. No check was removed or
loosened. At 1.0 ns every run but ``apb_core_reset`` prints exactly what it
printed before the change, seed 1, apart from the source line of
``$finish``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Change
     - Reason
   * - APB deadline of each access in the case
     - Worked out in the testbench from both periods: six ``apb`` periods an
       access, and after a core reset ten core cycles to the pin's fall, the
       reset's minimum length and four ``apb`` periods. At 1.0 ns the
       testbench fails if any deadline differs from the one in the case file.
     - The case file's deadlines hold only at a ratio of 10. At 1.0 ns every
       deadline is the same as before, so no bound moved later.
   * - Model checksum of each sample
     - Weights come from a third register candidate that takes each case
       write in the sample that lists it, as the reference model does. The
       two candidates that follow the port timing still judge every weight.
     - At 1.1 GHz writes end later than the samples that the generator took
       as settled. At 1.0 ns the third candidate equals the first wherever
       the checksum holds weights, so the checksum is unchanged.
   * - Core reset in an APB access (``apb_core_reset``)
     - Steps through core cycles 0 to 55 of a read and of a write (112
       resets, 18 samples apart) instead of ``apb`` cycles 0 to 6 (14 resets,
       16 apart). Each reset falls 0.3 core periods after its core edge.
       The run fails if the steps do not reach every core cycle of the
       longest uncut access at the run's ratio (50 cycles at 1.0 GHz, and
       55.01, counted as 56, at 1.1 GHz).
     - A transfer spans 50 core cycles at 1.0 GHz and 55 at 1.1 GHz. The
       fixed phase after a core edge keeps the fall out of any ``apb_pclk``
       edge's time step at both ratios.
   * - Long core reset with accesses inside it
     - 300 core cycles instead of 300 ns.
     - The case leaves 16 samples unchecked around it, which holds in
       samples at either clock.
   * - ``STATUS`` clear sweep (``registers``)
     - Starts once no APB access of the case is queued or running.
     - At 1.1 GHz the case's accesses were still running when the sweep's
       first drop set ``DROP_LANE``, which the case's last read expected to be
       clear. At 1.0 ns the port is already idle there.
   * - Every other check
     - Unchanged.
     - Its bounds are in ``core_clk`` or ``apb_pclk`` edges, or in
       nanoseconds of ``apb``, which hold at both clocks.

A first version aligned nothing with the core clock and placed each aligned
reset a fixed number of nanoseconds after its access began. At 0.909 ns,
seed 3, the release of one reset fell in the same time step as a core edge,
the simulator ordered the two against the testbench's edge count, and the
run failed with ``rf_tready`` high after edge 5 instead of 6. The phase
between the clocks drifts at 1.1 GHz, so such steps occur. The
0.3-period placement above replaced it.

3. Runs of the changed testbench
================================

All 12 runs passed at both periods for seeds 1 to 13 (312 runs), built with
the simulator outside the sign-off command. The sign-off command's bench
check, seed 1, gave::

    gifu_fdg          +period_ns=1      PASS  bench  16 of 16 items passed
    gifu_fdg_b1       +period_ns=1      PASS  bench  16 of 16 items passed
    gifu_fdg_1100     +period_ns=0.909  PASS  bench  16 of 16 items passed
    fdg_slice_1100    +period_ns=0.909  PASS  bench  15 of 15 items passed

The workload prints the same figures at both periods::

    FIGURE pairs_per_sample 160
    FIGURE read_latency_cycles 8

The aligned core reset run prints at 1.0 and at 0.909 ns::

    core reset sweep: 56 core cycles of reads and 56 of writes against a 50-cycle access, setup done 74 cycles early at least
    core reset in an APB access: 40 ended with pslverr, 72 normally
    core reset sweep: 56 core cycles of reads and 56 of writes against a 56-cycle access, setup done 39 cycles early at least
    core reset in an APB access: 44 ended with pslverr, 68 normally

The 12 runs took 27.8 s together at 1.0 ns and 30.0 s at 0.909 ns in the
sign-off command's bench check, with layout runs on the machine beside them
(longest run ``apb_core_reset``, 11.8 and 12.0 s). The aligned reset run
grew from 1.6 s to about 7 s alone.

The B1 patch was cut again against the new testbench. Its cases regenerate
byte for byte as before, every B1 run but ``apb_core_reset`` prints what it
printed before, and the stall-cap phase still reaches eight stalls::

    stall limit: sample 166 slice 2 took 8 stall cycles, 32 pairs checked in it and the next

4. Planted fault
================

A fault that only the bounds worked out from both periods can catch was
planted in a copy of the project: a third ``apb_pclk`` stage in the bridge's
acknowledge synchronizer (``tests/cases/ack_sync_stage.patch``), which makes
every APB access one ``apb`` cycle longer. The sign-off command's bench
check was run on the copy with each period and failed 11 of 12 runs at
both, on the worked-out deadlines and on the reset sweep::

    gifu_fdg        FAIL  bench  5 of 16 items passed
        workload        BENCH FAIL 65 errors, first: APB access to 00c ended in sample 6, after its deadline 5
        apb_core_reset  BENCH FAIL 2 errors, first: core reset sweep of reads reached 56 core cycles of a 70-cycle access
    gifu_fdg_1100   FAIL  bench  5 of 16 items passed
        workload        BENCH FAIL 65 errors, first: APB access to 00c ended in sample 7, after its deadline 6
        apb_core_reset  BENCH FAIL 1540 errors, first: aligned core reset: setup accesses too slow

Only ``record_clear``, which makes no APB access, passed. The copy was then
deleted, and the project's RTL never held the fault. The grade's top-level
configuration keeps the patch as a ``[[fault]]``, so that its ``faults``
check plants it again at 0.909 ns. Its first run passed::

    PASS  faults       1 of 1 items passed, 155 s
        ack_sync_stage: caught by bench:run/test=workload: BENCH FAIL 65 errors, first: APB access to 00c ended in sample 7, after its deadline 6

The first faults tried were one more core cycle in the bridge's crossing:
a third stage in the request synchronizer, a register on the acknowledge
before its synchronizer, and one more stage on the core side's view of its
reset. No run failed on any of them at either period. Each keeps the core
side of an access within the 8 core cycles that GIFU-FDG Interface,
section 6.2, allows inside one ``apb`` period, since the bridge takes 4,
so none of them breaks the interface.

The check of the worked-out deadlines against the case file was seen to
fail once on a bad input: with one deadline of ``registers.hex`` raised by
one sample in a scratch copy, the run at 1.0 ns failed with ``APB access to
008 in sample 0: deadline 12 worked out, 13 in the case file``. The reach
check of the reset sweep failed on the planted fault above.

5. Function checks of the grade
===============================

The grade's configurations passed the lock, design, bench, coverage and
mutant checks, each in its own output folder
(``build/signoff/CONFIG.functional``). Their figures are given in the
following table beside those of the clean ``make signoff`` run of the A0
configurations at 1.0 GHz (section 6), which are those of release 1.0.
The mutant draws are the same at both periods, and the same mutants
survive.

==================  ============  ============  ============  ============
Figure              Slice,        Top,          Slice,        Top,
                    1.1 GHz       1.1 GHz       1.0 GHz       1.0 GHz
==================  ============  ============  ============  ============
Lines               100%          100%          100%          100%
Branches            98.2%         98.6%         98.2%         98.6%
Mutants, all        96.7%         96.7%         96.7%         96.7%
Mutants, control    100%          95.0%         100%          95.0%
==================  ============  ============  ============  ============

6. Sign-off of every level after the change
===========================================

``make signoff`` was run once from a fresh clone of commit 405a4c6, the
commit of the testbench change, with ``build`` linked to a new, empty
folder and make's default settings (``THREADS=4``, ``SIGNOFF_JOBS=8``). It
started at 16:10:47 and ended at 18:46:38 with exit status 0 (2 hours
36 minutes). The grade's function checks, the planted fault, a CI run and
a design review ran on the same machine beside it. Its verdict lines
are::

    16:35:45 SIGNOFF PASS fdg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    17:22:34 SIGNOFF PASS gifu_fdg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    17:57:07 SIGNOFF PASS fdg_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    18:44:34 SIGNOFF PASS gifu_fdg_b1: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks passed in the same run: flat timing of the block at SS
and FF in both modes (setup +51 ps and hold +7 ps at worst, in ``func``),
scan shift through all 4 slice chains and 35 block chains, the four-state
reset check on the RTL and the block's netlist, the SLVT share (1.89% and
1.76%), the spare cells, the floorplan and scan targets, and the base-layer
XOR of A0 and B1, empty on all 17 layers below M1 at both levels. Both A0 ``final.def`` files equal those of release 1.0
by SHA-256 (cb6d5460d7fc for the slice, a965163b017f for the block).

The record check passed at every level: every recorded figure equals its
value in ``runs/signoff.csv``. The new testbench moved no figure. The
mutant and coverage figures, which the file does not record, also equal
those of release 1.0 (section 5), with the same survivors, so the file was
not renewed.

The release runs (``--release``, each with its own output folder) then
read the clean run's databases::

    18:47:38 to 19:05:54  SIGNOFF PASS fdg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    19:05:54 to 19:51:07  SIGNOFF PASS gifu_fdg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    19:51:24 to 20:09:01  SIGNOFF PASS fdg_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of ``gifu_fdg_b1`` was not made for lack of time.
``make handoff`` on the same folder built the A0 and B1 hand-off sets and
found every ``final.def`` equal to the one that its sign-off run judged.

7. Open
=======

* The wait states of GIFU-FDG Interface, section 6.2 (2 to 3, or 4 for an
  access right behind another), are not checked access by access. A longer
  access is caught only through the deadlines, once it costs a whole
  ``apb`` cycle.
* The testbench sets the ``apb_pclk`` phase from its ``seed`` plusarg, which
  the sign-off command does not pass, so its runs all use seed 1. Seeds 2
  to 13 were run outside it.
