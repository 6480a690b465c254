.. ============================================================================
.. release-runs.rst
.. Run record: release runs of A0 and B1, and where the grade's stand
.. ============================================================================

============
Release Runs
============

Release 1.0 was judged by a release run of the sign-off command
(``--release``) on each of the four configurations. A release run makes
every check of a sign-off run under the release bars, where an item that
stands open fails. Each run had eight jobs and its own output folder,
``build/signoff/CONFIGURATION.release``, and ran alone or beside DRC
draws of other windows (section 3).

The first three runs read the databases of the clean ``make signoff`` run
of commit 3ac1df9 (Sign-off of Every Level from a Clean Checkout), in the
clone of that run brought to the commit named in the table. The machine
that held them was then replaced and its build folder was lost, so the
layouts were rebuilt at commit 7796fd9 into an empty folder: both A0
levels to GDS with the slice's views, then the B1 synthesis, both B1
layout changes and the B1 slice's views (4 minutes, four threads). The
rebuilt A0 ``final.def`` files equal those of the clean run by SHA-256
(slice cb6d5460d7fc, top a965163b017f, as in the records Flat Timing of the Top
and Its Slices and Timing of the Top on Slice Views Against Flat), and so
does the top's global route (``groute.odb`` f9ad23744299, record
Congestion of the Top's Strip). The SHA-256 of the clean run's B1 ``final.def`` files was
not recorded; those rebuilt are bcfe0d5e9331 (slice) and faa4c53a7e9d
(top), and the B1 slice's release run on them gave every figure of its
first release run unchanged.

1. Verdicts
===========

The verdict of each run is given in the following table.

================  ========  =========  ======================  ==========  ================
Configuration     Commit    Databases  Verdict                 Wall time   Started
================  ========  =========  ======================  ==========  ================
``fdg_slice``     07f82ae   clean run  PASS, 29 passed         24 min      2026-12-26 05:39
``gifu_fdg``      7796fd9   clean run  PASS, 30 passed         55 min      2026-12-26 06:20
``fdg_slice_b1``  7796fd9   clean run  PASS, 30 passed         23 min      2026-12-26 07:22
``gifu_fdg_b1``   7796fd9   rebuilt    FAIL, 29 passed,        58 min      2026-12-26 08:37
                                       levels and record fail
``fdg_slice_b1``  7796fd9   rebuilt    PASS, 30 passed         20 min      2026-12-26 09:36
``gifu_fdg_b1``   7796fd9   rebuilt    PASS, 31 passed         45 min      2026-12-26 09:55
================  ========  =========  ======================  ==========  ================

The verdict lines are::

    SIGNOFF PASS fdg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gifu_fdg_b1 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fdg_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gifu_fdg_b1: 31 passed; not applicable: antenna, rebuilt, faults

for the first run and the last three. The logs of the ``gifu_fdg`` run and
of the first ``fdg_slice_b1`` run were lost with the machine; their
verdicts and counts were taken into this table as each run ended.

The first release run of ``gifu_fdg_b1`` failed on run order, not on the
design. A block's run needs a passing run of its slice on the same GDS
under ``build/signoff`` (check ``levels``), and the rebuilt folder held
none yet, since the B1 slice's earlier release run was lost with the
machine. Without it the eight slices counted no power, so the block's
power came out as 8.9 mW against the 396.7 mW recorded (check ``record``),
and its static IR drop of 0.47% left the slices out. Every other check
passed with the clean run's figures (setup +82.7 ps at SS, hold +12.6 ps
at FF, mutants 96.7% and 100%). The B1 slice's release run was then made
on the rebuilt folder and the block's after it, as ``make signoff`` orders
them. The failed run stays in the table.

Commits 07f82ae and 7796fd9 differ from 3ac1df9 in the hand-off targets
and documents only. ``make handoff`` had rebuilt the layouts at commit
b8739bb and found each ``final.def`` equal to the judged one by SHA-256.

2. Figures
==========

Every figure of the passing release runs equals that of the same
configuration in the clean run, since the runs judged the same databases,
or databases rebuilt equal to them, with the same draws. The main ones are
given in the following table; the B1 columns come from the runs on the
rebuilt folder.

===========================  ========  ========  ========  ========
Figure                       Slice     Top       B1 slice  B1 top
===========================  ========  ========  ========  ========
Setup, SS, func (ps)         +51.3     +83.0     +50.3     +82.7
Setup, FF, func (ps)         +350.2    +238.4    +350.6    +239.0
Hold, SS (ps)                +21.5     +38.1     +19.0     +38.6
Hold, FF (ps)                +5.0      +11.9     +4.7      +12.6
Static IR drop (%)           0.22      0.64      0.22      0.65
Power (mW)                   48.2      394.0     48.5      396.7
Mutants, all (%)             96.7      96.7      93.3      96.7
Mutants, control (%)         100       95.0      100       100
DRC markers judged           0         0         0         0
===========================  ========  ========  ========  ========

3. Further DRC draws
====================

The sign-off command's DRC runs its deck on a fifth of the die's windows,
which it draws; ``--seed`` draws others. Beside the release runs, the DRC
alone (``--only drc``) was run on other draws of the rebuilt layouts at
commit 7796fd9, each with its own output folder
``build/signoff/drc-seeds/CONFIGURATION-SEED``. They are given in the
following table.

================  ====  ============  ==============  ============  =========
Configuration     Seed  Windows       Markers judged  Not judged    Wall time
================  ====  ============  ==============  ============  =========
``fdg_slice``     1     36 of 180     0, PASS         33,782        9 min
``fdg_slice``     2     36 of 180     0, PASS         32,769        9 min
``fdg_slice_b1``  1     36 of 180     0, PASS         33,835        9 min
``fdg_slice_b1``  2     36 of 180     0, PASS         32,787        9 min
``gifu_fdg``      1     371 of 1,854  0, PASS         312,067       54 min
``gifu_fdg_b1``   1     371 of 1,854  0, PASS         312,969       54 min
================  ====  ============  ==============  ============  =========

The slices ran with three jobs and the tops with six. "Not judged" counts
the markers of the rules that stock blocks break too, which the command
does not judge. How far the draws overlap was not computed, so together
with the release runs' draw they cover at most 108 of the slice's 180
windows and at most 742 of the top's 1,854, and the other windows were
not checked.

4. Not checked
==============

* The release runs' DRC ran its deck on the windows of the command's
  default draw (36 of the slice's 180, 371 of the top's 1,854), the same
  windows as in the clean run. Section 3 adds other draws.
* The release runs did not rebuild the layouts. The first three judged the
  clean run's databases, the other three the rebuilt ones.
* ``make proofs`` and the project's own checks are not part of a release
  run. The project's checks passed in the clean run, and ``make proofs``
  passed on its own at commit e98c939 (design review, section 4).

5. Release run of ``gifu_fdg_b1`` with the testbench at both clocks
===================================================================

The release run of ``gifu_fdg_b1`` that the testbench change left out
(record Testbench at Both Core Clocks) was made on the databases of the
clean run of commit 405a4c6, in a clone at commit addc910, whose inputs to
this configuration equal those of commit 405a4c6 (the testbench, cases, B1
patch, RTL, constraints and configuration; only the grade's planted-fault
patch was added beside the cases). The B1 layouts judged are those of
release 1.0 (``final.def`` SHA-256 bcfe0d5e9331 for the slice and
faa4c53a7e9d for the top). It ran alone, with eight jobs, into its own
folder, and took 43 minutes 46 seconds::

    PASS  bench        16 of 16 items passed, 434 s
    PASS  drc          3 of 3 items passed, 2621 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_pairs_per_sample=160 bench_stall_cycles=8 bench_read_latency_cycles=8 synth_cells=10209 die_area_um2=1.7765e+05 core_area_um2=1.7625e+05 cell_area_um2=2878.7 wire_length_um=5.6275e+05 power_mw=396.7 period_ns=1 setup_slack_ns=0.082738 hold_slack_ns=0.012622 timed_endpoints=21644 exceptions=7 excepted_endpoints=496 max_delays_ns=1
    SIGNOFF PASS gifu_fdg_b1: 31 passed; not applicable: antenna, rebuilt, faults

Every configuration of release 1.0 now has a release run with the current
testbench.

6. Release runs of the 1.1 GHz grade
====================================

The release runs of ``fdg_slice_1100`` and ``gifu_fdg_1100`` for release
1.1 read the databases of the clean ``make signoff`` of all six
configurations at commit 86f87ca. They are recorded with that run in
Layouts of the 1.1 GHz Grade, section 9.
