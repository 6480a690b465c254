.. ============================================================================
.. clean-signoff.rst
.. Run record: make signoff from a clean checkout
.. ============================================================================

=============================================
Sign-off of Every Level from a Clean Checkout
=============================================

``make signoff`` was run twice from a fresh clone of the repository, each
time with ``build`` linked to a new, empty folder, the layout's threads
pinned by ``THREADS=4`` on make's command line and eight sign-off jobs
(``SIGNOFF_JOBS=8``). Given on the command line, ``THREADS`` also
overrode the eight threads that the Makefile gives detailed
routing, so every layout step ran on four. The layouts still came out
equal to the earlier databases byte for byte. The
second run, at commit 3ac1df9, is the run of record. It rebuilt both levels
from the RTL to GDS, the views, both B1 layout changes, ran the sign-off
command on all four configurations, flat timing and the project's checks,
and its verdicts are the ones that count.

1. First run, commit 239505e
============================

The first run started from commit 239505e, the state of the last whole
runs with the outline goals of the locked limits. It rebuilt both A0
layouts in 3 minutes, byte for byte equal to the databases of the
level-by-level runs (synthesized netlists, ``final.def``, ``final.v``,
``final.gds`` and the slice's LEF and Liberty views), so the flow holds no
state outside its inputs and repeats with the thread count pinned. Both A0
configurations passed::

    01:20:42 SIGNOFF PASS fdg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    02:20:05 SIGNOFF PASS gifu_fdg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run was stopped during flat timing, before the B1 stages. By
then the testbench had gained the credit-timing and late-refill checks of
``record_clear``, the B1 testbench its stall-cap phase, and the B1 slice a
new spare mapping, so every sign-off stage had to run again. The second run
started from an empty folder instead of from the stage that changed, since
the layout stages take only 3 minutes.

2. Run of record, commit 3ac1df9
================================

The second run started at 02:23 from commit 3ac1df9, which holds the
testbench's new checks, the B1 patch with the stall-cap phase, the B1
slice's 45-gate mapping, the proofs of the equivalent mutants and the
floorplan checks in ``make signoff``. It again rebuilt both A0 layouts
byte for byte equal to the level-by-level databases, and its B1 slice
layout equals that of the 45-gate mapping's own build. Its verdict lines
are::

    02:46:01 SIGNOFF PASS fdg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    03:36:25 SIGNOFF PASS gifu_fdg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    04:24:51 SIGNOFF PASS fdg_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    05:19:52 SIGNOFF PASS gifu_fdg_b1: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks all passed::

    flat SS func setup_wns +0.051 ns tns 0 hold_wns +0.028 ns unannotated 0 unconstrained 0 time 639 s
    flat SS shift setup_wns +0.387 ns tns 0 hold_wns +0.028 ns unannotated 0 unconstrained 0 time 635 s
    flat FF func setup_wns +0.244 ns tns 0 hold_wns +0.007 ns unannotated 0 unconstrained 0 time 579 s
    flat FF shift setup_wns +0.707 ns tns 0 hold_wns +0.007 ns unannotated 0 unconstrained 0 time 588 s
    scan shift: all 4 chains PASS
    scan shift: all 35 chains PASS
    reset: PASS, every control output known
    reset: PASS, every control output known
    vt: PASS, SLVT share 1.89% within the limit of 25%
    vt: PASS, SLVT share 1.76% within the limit of 25%
    spare check: passed
    check_floorplan: all checks passed
    spare check: passed
    check_floorplan: all checks passed
    base layers: 17 layers equal
    base layers: 17 layers equal

The reset check ran on the RTL and on the top's routed netlist, and the
spare and floorplan checks on each level's layout, the slice first. The
sign-off command's SDC sets no slew limit on clock paths, so no clock-pin
slew check of the project's own was run.

3. Figures against the level-by-level runs
==========================================

The figures of the run of record are given in the following table beside
those of the level-by-level runs (A0: slice e626279, top 1b22d4c; B1:
slice 62437ee, top 9ecb5da). The record check of every configuration
compared them with ``runs/signoff.csv`` within its 2% and passed.

===========================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                       Slice     Slice     Top       Top       B1 slice  B1 slice  B1 top    B1 top
                             before    clean     before    clean     before    clean     before    clean
===========================  ========  ========  ========  ========  ========  ========  ========  ========
Setup, SS, func (ps)         +51.3     +51.3     +83.0     +83.0     +51.2     +50.3     +82.7     +82.7
Setup, FF, func (ps)         +350.2    +350.2    +238.4    +238.4    not read  +350.6    not read  +239.0
Setup, SS, shift (ps)        +5602     +5602     +386.6    +386.6    not read  +5604     not read  +219.4
Hold, SS (ps)                +21.5     +21.5     +38.1     +38.1     not read  +19.0     not read  +38.6
Hold, FF (ps)                +5.0      +5.0      +11.9     +11.9     +5.9      +4.7      +13.0     +12.6
Static IR drop (%)           0.22      0.22      0.64      0.64      0.22      0.22      0.65      0.65
Power (mW)                   48.2      48.2      394.0     394.0     48.5      48.5      396.7     396.7
Mutants, all (%)             93.3      96.7      93.3      96.7      not read  93.3      not read  96.7
Mutants, control (%)         90.0      100       95.0      95.0      not read  100       not read  100
Branches covered (%)         98.2      98.2      98.6      98.6      not read  100       not read  99.6
Synthesized cells            28,574    28,574    10,186    10,186    28,109    28,109    10,209    10,209
===========================  ========  ========  ========  ========  ========  ========  ========  ========

The A0 figures are equal to the last digit, since the layouts are the
same. The mutant scores rose: the credit-timing check of ``record_clear``
catches the top's survivor 25, and the slice's draw, taken again, finds its
three pending-header survivors caught by ``record_clear``. The slice's
one survivor and the top's two are proved equivalent by ``make proofs``. The B1 figures moved with the
45-gate mapping, whose reroute of 167 nets moved the thinnest hold path of
the B1 slice, the A0 input path from ``cfg_data[10]`` to the window data
register, from +5.9 to +4.7 ps at FF. That is 0.3 ps below the A0 slice's
+5.0 ps. The A0 slice read the same hold as its level-by-level run, so its
hold margin in the layout flow was not raised, which would rebuild every
layout; the B1 figure stays listed as the thinnest hold of the project. The
B1 top's worst shift-mode setup at SS (+219.4 ps, against A0's +386.6 ps)
is the bounded path from the APB bridge's held address to
``core_read_data[15]``, which now runs through the spare gates of the
``STATUS`` read term of bits 15:8.

4. Wall time
============

The wall time of each stage of the run of record is given in the following
table. Other work shared the machine's 15 cores during the run.

=======================================  ========  ========  ==========
Stage                                    Start     End       Wall time
=======================================  ========  ========  ==========
Synthesis, both levels                   02:23:22  02:23:29  7 s
Slice layout to GDS, its views           02:23:29  02:25:02  1.6 min
Top layout to GDS                        02:25:02  02:25:58  0.9 min
Sign-off ``fdg_slice``                   02:25:58  02:46:01  20.1 min
Sign-off ``gifu_fdg``                    02:46:14  03:36:25  50.2 min
Flat timing, four sessions, two at once  03:36:29  03:56:58  20.5 min
Scan shift, reset and Vt checks          03:56:58  03:57:33  0.6 min
Spare and floorplan checks               03:57:33  03:58:59  1.4 min
B1 synthesis, layout changes, views      03:58:59  03:59:43  0.7 min
Sign-off ``fdg_slice_b1``                03:59:44  04:24:51  25.1 min
Sign-off ``gifu_fdg_b1``                 04:25:10  05:19:52  54.7 min
Base-layer XOR, both levels              05:19:56  05:22:28  2.5 min
Whole run                                02:23:22  05:22:28  179 min
=======================================  ========  ========  ==========

The DRC check took 3,010 s of the top's sign-off and most of the B1 top's.

5. Hand-off from the run's databases
====================================

After the run, the clone was brought to commit b8739bb, which adds the
hand-off views and documents, and ``make handoff`` was run on the run's
build folder (two calls, A0 and then B1, four jobs, 13 minutes). The newer
view scripts and constraint files made make rebuild both A0 layouts, the
views and the B1 top's layout change, and each came out equal to what the
sign-off runs had judged: the hand-off target checks the SHA-256 of every
``final.def`` against the run's report before it copies anything. All 24
stand-alone SDC files matched the flow's constraints to 0.00 ps at every
port. The sizes of the views of each set are given in the following table
(MB; Liberty and SDC are a file for each mode and corner, SPEF a file for
each corner).

=========================  ==============  ==============  ==============  ==============
View                       A0 slice        A0 top          B1 slice        B1 top
=========================  ==============  ==============  ==============  ==============
GDS                        78.8            167.9           78.9            168.1
LEF                        0.1             0.4             0.1             0.4
Netlist                    4.8             2.4             4.8             2.4
SPEF, each corner          82.9            52.0            83.2            52.2
Liberty, each              1.2             5.1 to 5.2      1.2             5.1 to 5.2
SDC, each                  0.2             0.9 to 1.1      0.2             0.9 to 1.1
Equivalence, base layers   none            none            under 0.1       under 0.1
=========================  ==============  ==============  ==============  ==============

6. Not run and not checked
==========================

* The sign-off command's DRC ran its deck on 36 of the slice's 180 windows
  and on 371 of the top's 1,854, drawn by the command; the other windows
  were not checked by this run. The markers of the rules that stock blocks
  break too (32,564 in the slice, 296,595 at the top) are not judged.
* The sign-off command's release runs (``--release``) are not part of
  ``make signoff``. They were made afterwards on the same databases, one at
  a time, and are recorded in Release Runs.
* ``make proofs`` is not part of ``make signoff``. It was run on its own at
  commit 3ac1df9 and passed in 16 minutes, with the three jobs of that
  commit.
* The first run's flat timing, project checks and B1 stages were not run,
  since it was stopped.
