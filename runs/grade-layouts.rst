.. ============================================================================
.. grade-layouts.rst
.. Run record: the 1.1 GHz grade's layouts and their closure at 909 ps
.. ============================================================================

==============================
Layouts of the 1.1 GHz Grade
==============================

The 1.1 GHz grade (GIFU-FDG Specification, section 10.4) is A0's frozen RTL
with ``core`` at 909 ps, in A0's outline and pin map. Its review (GIFU-FDG
Design Review, case G1) expected A0's layouts to miss setup at 909 ps by
about 40 ps in the slice, on ``u_aperture.s5_distance[61]`` to
``s6_carry_in[6]``, and by about 8 ps at the top, on a refill input into the
scheduler's head register. This record gives the runs that built and
closed the grade's layouts, failed ones too, with the worst paths before
and after each change and the cause of each change.

Every run used A0's flow scripts, with the settings that differ from A0's
in ``flow/LEVEL/settings_1100.tcl``, four threads (eight for detailed
routing). Figures marked *flow* are the layout flow's own timing (5%
derates, 30 ps and 10 ps of uncertainty); figures marked *sign-off* come
from the sign-off command. Setup is at SS and hold at FF unless a corner is
named. Runs S1 to S3 and T1 to T5 were made in this order on the working
tree before commit addc910, whose flow rebuilds S3 and T5 byte for byte,
and T6 before commit 6181efc, whose flow rebuilds it. The grade's layouts
are S3 and T6.

The grade's top as routed (T6, ``make picture-gifu_fdg_1100`` on its
final.def, M7 and the cells), with the eight slices in a row above the
strip, as A0's:

.. image:: ../doc/images/gifu_fdg_1100_routed.png
   :width: 100%

1. Slice
========

1.1 Run S1: synthesis at 909 ps, no late-change reserve
--------------------------------------------------------

The grade's synthesis reads the grade's constraints and may use SLVT beside
LVT and RVT, choosing by delay and leakage. It gave 28,391 cells, 646 of
them SLVT (2.3%), and met its own estimate of 909 ps by 4 ps; with LVT and
RVT alone it gave 28,661 cells, with the same estimate. The grade has no
B1 respin (case G2), so the slice's placement and repairs keep no 300 ps
reserve on the grant and visit-strobe paths. The die, the bank places and the 498
signal pins are taken from A0's floorplan.

=======================  ==========  ==========  ==========  ==========
Figure (flow)            Placement   Tree        Global      Routed
                                                 route
=======================  ==========  ==========  ==========  ==========
Setup                    +62.8 ps    +45.9 ps    +90.9 ps    +101.8 ps
Hold, FF                 not read    +9.4 ps     +10.1 ps    +7.8 ps
Overflow                                         239
=======================  ==========  ==========  ==========  ==========

The sign-off command's timing checks (``--only timing``) passed, with setup
+121.7 ps on ``u_aperture.s5_distance[70]`` to ``u_aperture.s6_carry_in[7]``
and hold +7.0 ps on the scan link ``spare_65_flop_0`` to
``u_aperture.s6_delay[26]``. The aperture path is the one of case G1, now
through SLVT and LVT cells (an SLVT inverter, then RVT and LVT gates and a
full adder). Its whole run passed 28 checks and failed only ``record``,
since ``runs/signoff.csv`` has no row of the grade yet.

1.2 The scan enable
-------------------

The record Slice Sign-off (run 3) put a 68 ps setup loss on running the
slew and load repairs with the scan enable free. The same slice was built
with the enable held by case analysis in those repairs, as in A0's run 2
(a copy of the flow, not kept):

=======================  ==========  ==========  ==========
Figure (flow)            Placement   Tree        Global route
=======================  ==========  ==========  ==========
Setup, enable held       +58.7 ps    +54.4 ps    +24.1 ps
Setup, enable free (S1)  +62.8 ps    +45.9 ps    +90.9 ps
=======================  ==========  ==========  ==========

Holding the enable gained nothing: at global route the free enable was
67 ps better. The enable's tree has 444 buffers for 10,276 pins (largest
fanout 50, floorplan check), and none of them stands on the worst path of
S1. The 68 ps of A0's run 3 are of the size of the spread between two
placements of the same netlist (run S2 below moved 82 ps by four buffers),
so no loss was found to recover; the repairs keep the enable free, and the
slew, capacitance and fanout limits hold in both modes (``electrical``).

1.3 Run S2: scan output buffers by the pins, rejected
------------------------------------------------------

The top's first run (T1) found the slew at every slice's ``scan_out[3]``
pin over the 320 ps limit, up to 369 ps at global route and 333 ps in
sign-off's timing of T2. Each chain's output buffer stands by the chain's
last flop, in the north rows, 143 um of wire from its pin on the south
edge. In S2 the stitching placed those buffers by the pins instead, before
the tree. The whole placement moved: flow setup +32.9 ps routed, sign-off
setup +39.7 ps on ``u_aperture.s6_carry_in[6]`` to ``s7_inside[6]``, 82 ps
below S1. S2 was dropped.

1.4 Run S3: a buffer by each scan output pin on the routed layout
------------------------------------------------------------------

A stage between routing and finish (``flow/fdg_slice/eco_ports.tcl``) adds
a ``BUFx4_ASAP7_75t_R`` beside each scan output pin of the routed S1,
legalizes it and routes the eight nets whose pins changed. No other cell
moved, the router left no marker, and the flow's slack stayed at +101.8 ps
setup and +7.8 ps hold. This is the grade's slice.

The first whole run of the sign-off command on S3 passed 28 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row of the grade.
The run with ``--record`` at commit 6181efc wrote them and gave SIGNOFF
PASS with 28 passed (``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``faults`` not applicable), in 21 minutes. Its figures:

=============================  ==============  ==============
Figure (sign-off)              Grade, S3       A0, at 1.0 GHz
=============================  ==============  ==============
Setup, SS                      +121.7 ps       +51.3 ps
Setup, FF                      +294.1 ps       not read here
Hold, SS                       +28.5 ps        +21.5 ps
Hold, FF                       +7.0 ps         +5.0 ps
Cell area                      6,381.3 um2     6,384.95 um2
Utilization                    57.24%          57.3%
Power on the workload, TT      53.04 mW        48.2 mW
Static IR drop                 0.29% (VDD)     0.22%
Clock skew, SS                 42.9 ps         32.1 ps
=============================  ==============  ==============

The project's checks on S3: the Vt check counted 4,291 LVT (11.90%),
29,424 RVT (81.63%) and 2,329 SLVT cells (6.46%) of 36,044; the spare
check 1.79% of the cell area, every site within 13.52 um of a group; the
floorplan and scan check passed; the scan shift passed through all four
chains (2,469 and 2,470 flops).

2. Top
======

2.1 Run T1: A0's settings on the grade's slices
------------------------------------------------

On S1's views, with A0's top settings and the grade's constraints, the top
missed at global route and was not routed (the router starts only within
20 ps of setup):

=====================================================  ==========
Path (flow, global route)                              Slack
=====================================================  ==========
``rf_tvalid`` to ``u_refill_scheduler.u_head_gate``    -61.4 ps
enable
``rf_tvalid`` to ``u_refill_scheduler.u_tail_gate``    -23.8 ps
enable
``rf_tvalid`` to ``u_refill_scheduler.rf_tready``      -2.7 ps
=====================================================  ==========

The refill inputs keep their 550 ps outside the block (GIFU-FDG Interface,
section 2.5), counted from the registers' mean clock arrival, which leaves
359 ps inside at 909 ps. The head gate's clock pin stands on a leaf of the
tree, 196 ps (flow, global route) before that mean, since the registers
behind the gates, which make up most of the top's, take their edge through
the gate and two more buffer levels. The enable path then held the
RVT port buffer (56 ps), two gates and the gate's 52 ps setup.

2.2 Run T2: useful skew on the clock gates, rejected
-----------------------------------------------------

Three ``BUFx4_ASAP7_75t_L`` ahead of the head gate's clock pin and two
ahead of the tail gate's, with an LVT port buffer, took the head gate's
enable to +0.3 ps at global route and the top to +7.0 ps routed (flow).
Sign-off's timing failed it twice:

* ``clocks``: the head and tail registers, which take ``rf_tdata``, were
  clocked up to 77.9 ps after the mean arrival at SS, against the 45.45 ps
  allowed at the ports (276 of 340 port registers over).
* ``electrical``: the slew at ``u_slice_3/scan_out[3]``, 333 ps against
  320 ps (section 1.3).

Setup was +14.7 ps on ``rf_tdata[117]`` to ``tail_beat[117]``, whose path
held 167 ps of hold buffers: the later capture had cost hold on every
refill data input. The skew was dropped.

2.3 Runs T3 and T4: the enable path's cells
--------------------------------------------

The port buffer may not be resized by the repairs, and the clock gates come
only from the netlist. Each was tried alone and both together, on S1's
views:

============================================  ===========  ==========
Run (flow)                                    Global       Routed
                                              route
============================================  ===========  ==========
T4b: SLVT twins of the two clock gates        -50.6 ps     not routed
T4a: LVT port buffer                          +4.2 ps      +17.5 ps
T3a: both                                     +8.5 ps      +21.3 ps
T3b: both, and one buffer ahead of each gate  +43.8 ps     +4.1 ps
============================================  ===========  ==========

The path's own cells explain part of the difference. In T4a the LVT port
buffer took 40.4 ps where A0's ``BUFx2_ASAP7_75t_R`` took 56.1 ps in T4b,
and the enable arrived 119 ps after the port against 137 ps. The SLVT clock
gate's enable setup is 6 to 10 ps shorter at SS. The rest is the place of
the gate's clock pin in the tree, which moves between runs: 152 ps before
the mean arrival in T4a and 201 ps in T4b, at global route. On T3a's
extracted routes the head gate's enable kept +29.5 ps and the tail gate's
+36.8 ps. T3b's skew again cost hold buffers on the data inputs. Both cell
changes were kept, without skew.

2.4 Run T5: on the grade's slice
--------------------------------

On S3's views (the slice with its pin buffers) the same settings read
-23.3 ps at global route on the head gate's enable and -16.6 ps on the
tail gate's, below the router's 20 ps entry bound. The global-route
estimate reads this path low: it put the head gate's clock pin 180 ps
before the mean arrival, where sign-off's timing of the routed layout put
it 150 ps before (420.6 ps against 570.7 ps at SS). Routed with
an entry bound of 40 ps (a setting of the grade), the flow read +12.5 ps
setup and +18.0 ps hold, and sign-off's timing checks all passed on the
same layout:

=====================================================  ==========
Path (sign-off, SS)                                    Slack
=====================================================  ==========
``rf_tdata[50]`` to ``head_beat[50]``                  +23.3 ps
``rf_tvalid`` to the head gate's enable                +24.6 ps
``rf_tvalid`` to ``rf_tready``                         +24.9 ps
=====================================================  ==========

Hold was +10.2 ps at FF, and the layout equals T5's when rebuilt at
commit addc910 (final.def SHA-256 ``beac3fe2249b``). Flat timing of T5 with
S3 (section 3) then read -3.0 ps of hold at FF on ``rf_tdata[103]`` to
``tail_beat[103]``, and +4.5 ps at SS on ``rf_tvalid`` to ``tail_valid``.

2.5 Run T6: more hold margin on the routes
------------------------------------------

Flat timing counts the port budgets from the mean clock arrival over all
the block's registers, most of them in the slices, where the top's
sign-off counts them from the top's own registers. In T5 the flat mean
stood 19.3 ps before the top's at FF (309.3 against 328.6 ps) and 38.7 ps
before it at SS; in A0 the difference at FF was 5.5 ps, which the router's
18 ps hold margin on the extracted routes was set to cover. The refill
inputs' hold therefore reads 19.3 ps tighter flat than in the top's
sign-off. T6 pads hold on the extracted routes to 32 ps, A0's margin plus
the 13.8 ps by which the difference grew, and is otherwise T5:

=============================================  ==========  ==========
Figure                                         T5          T6
=============================================  ==========  ==========
Setup, SS, top sign-off timing                 +23.3 ps    +8.3 ps
Hold, FF, top sign-off timing                  +10.2 ps    +24.4 ps
Hold, FF, flat, top paths                      -3.0 ps     +4.5 ps
Setup (flow, routed)                           +12.5 ps    +1.9 ps
Hold, FF (flow, routed)                        +18.0 ps    +29.7 ps
Cell area (flow)                               3,080.3     3,158.9
                                               um2         um2
=============================================  ==========  ==========

The hold buffers went onto the refill data inputs, whose setup they cost:
T6's worst setup path is again a refill input into the scheduler. The
other way to close the difference, bringing the top's registers nearer the
slices' clock arrival, would move every crossing between the strip and
the slices, whose flat hold is +21 ps at FF, and was not tried. T6 is the
grade's top (commit 6181efc, final.def SHA-256 ``5d75714bbddd``).

The whole run of the sign-off command on T6 with ``--record``, after the
slice's, gave SIGNOFF PASS with 30 passed (``frozen``, ``antenna``,
``rebuilt`` and ``record`` not applicable), the planted fault of the
acknowledge synchronizer caught and the slice's run found at its level, in
44 minutes. Its figures beside A0's:

=============================  ==============  ==============
Figure (sign-off)              Grade, T6       A0, at 1.0 GHz
=============================  ==============  ==============
Setup, SS                      +8.3 ps         +83.0 ps
Setup, FF                      +150.1 ps       +238.4 ps
Hold, SS                       +61.7 ps        +38.1 ps
Hold, FF                       +24.4 ps        +11.9 ps
Power on the workload, TT,     433.9 mW        394.0 mW
with the slices
Static IR drop                 0.71%           0.64%
Cell area                      3,097.6 um2     2,940 um2 (flow)
Utilization                    81.3%           81.2% (flow)
Mean clock arrival, SS         539.1 ps        497.2 ps
Mutants, all and control       96.7%, 95.0%    96.7%, 95.0%
Lines, branches                100%, 98.6%     100%, 98.6%
=============================  ==============  ==============

The worst setup path is ``rf_tdata[118]`` to ``tail_beat[118]``, and the
worst hold path at FF ``u_broadcast_east.q[43]`` to the strip stage of
slice 5.

3. Flat timing
==============

``make flat-timing-1100`` times the grade's top with its eight slice
copies flat at 909 ps (``scripts/flat_timing.tcl``), each corner and mode
in an OpenSTA session of its own. On S3 and T6 it was run at commit 6181efc
on the parasitics of the sign-off command's extraction of each layout (the
views' extraction folders, ``build/CONFIG/extraction``, which the hand-off
check compares with the sign-off runs' SPEF)::

    flat SS func setup_wns +0.046 ns tns 0 hold_wns +0.026 ns unannotated 0 unconstrained 0 time 513 s
    flat SS shift setup_wns +0.299 ns tns 0 hold_wns +0.026 ns unannotated 0 unconstrained 0 time 497 s
    flat FF func setup_wns +0.169 ns tns 0 hold_wns +0.004 ns unannotated 0 unconstrained 0 time 483 s
    flat FF shift setup_wns +0.617 ns tns 0 hold_wns +0.004 ns unannotated 0 unconstrained 0 time 489 s

The worst slack of each kind of path in the functional mode is given in
the following table. The core budgets count from a mean arrival of
500.3 ps at SS and 309.6 ps at FF over all the block's registers.

======  ======  ========  ========  ========  ========  ========  ========
Corner  Mode    Slice     Slice     Top       Top       Crossing  Crossing
                setup     hold      setup     hold      setup     hold
======  ======  ========  ========  ========  ========  ========  ========
SS      func    +122 ps   +28 ps    +46 ps    +26 ps    +144 ps   +57 ps
FF      func    +452 ps   +7 ps     +169 ps   +4 ps     +317 ps   +21 ps
======  ======  ========  ========  ========  ========  ========  ========

The thinnest hold is +4.5 ps at FF on ``rf_tdata[13]`` to
``u_refill_scheduler.head_beat[13]`` (section 2.5), and inside the slices
+7 ps on the scan link ``spare_65_flop_0`` to ``u_aperture.s6_delay[26]``,
as in the slice's own sign-off. On T5, before the added hold margin, the
same runs read -3.0 ps at FF on the top's refill inputs (both modes) and
+4.5 ps at SS.

4. Drop-in check
================

``make dropin-check`` compares the grade's layouts with A0's
(``scripts/check_dropin.py``): the block's die, its 2,371 signal pins
(name, direction, layer, side and rectangle), the eight slice places and
the 2,373 pins of its abstract; the slice's die, its 498 signal pins, the
five bank places and the 500 pins of its abstract. Both passed::

    dropin gifu_fdg_1100: PASS, 0 differences in the die, 2371 pins, 8 macros, 2373 abstract pins of build/gifu_fdg_1100/pnr/final.def against build/gifu_fdg/pnr/final.def
    dropin fdg_slice_1100: PASS, 0 differences in the die, 498 pins, 5 macros, 500 abstract pins of build/fdg_slice_1100/pnr/final.def against build/fdg_slice/pnr/final.def

It was seen to fail once on a copy of the grade's top DEF with
``rf_tvalid`` moved 0.144 um north (``DROPIN_LAYOUT``), and the copy was
deleted::

    dropin gifu_fdg_1100: pin rf_tvalid ('INPUT', 'M4', 'west', (0, 11040, 84, 11064)) against ('INPUT', 'M4', 'west', (0, 10896, 84, 10920))
    dropin gifu_fdg_1100: FAIL, 1 differences in the die, 2371 pins, 8 macros, 2373 abstract pins of .../moved_pin.def against build/gifu_fdg/pnr/final.def

No slice pin moved.

5. Project checks
=================

The project's checks on the grade's layouts S3 and T6 passed, first one
by one at commit 6181efc and then as one ``make grade-checks`` at commit
d37577e, on the sign-off runs' parasitics (exit 0, in 16 minutes, flat
timing giving the figures of section 3 again):

=====================  ==================================================
Check                  Result
=====================  ==================================================
Scan shift             slice: 4 chains of 2,469 and 2,470 flops; top:
                       35 chains, the 32 through the slices included
Four-state reset       1,858 checks on the top's netlist, 0 unknown
SLVT share             slice 6.46% (2,329 of 36,044 cells; LVT 11.90%),
                       top 4.40% (1,113 of 25,312; LVT 22.75%)
Spare cells            slice 1.79%, farthest site 13.52 um; block 2.08%,
                       13.68 um
Floorplan and scan     all checks passed at both levels
Drop-in                passed at both levels (section 4)
=====================  ==================================================

6. The top on the grade's slice views
=====================================

The grade's slice views are written on the sign-off command's extraction
of the routed slice (``signoff run --only parasitics`` into
``build/fdg_slice_1100/extraction``), whose SPEF of each corner
``make handoff-1100`` found equal to the sign-off run's, apart from its date
line. A0's and B1's views are still written on the layout flow's own
extraction, so that A0's top, which is placed on them, rebuilds as
released; they did not change.

``make handoff-1100`` built the grade's hand-off set from S3 and T6 at
commit 12253cc (each final.def equal to the one its sign-off run judged;
every stand-alone SDC gave the same slacks as the flow's constraints, 0 ps
apart). ``make abstract-timing-1100`` then timed T6 on the grade's slice
views and, in a second session of each corner and mode, with the slices
flat on their sign-off extraction, both on the hand-off constraints::

    abstract SS func setup_wns +8.3 ps hold_wns +61.7 ps crossing setup +145.5 hold +94.9 boundary 3968 time 22 s
    abstract FF func setup_wns +150.1 ps hold_wns +24.4 ps crossing setup +332.2 hold +36.1 boundary 3968 time 22 s
    flat SS func boundary, abstract minus flat: setup 3928 pins -15.9..+1.9 mean -0.8, hold 3928 pins -25.7..+8.2 mean +0.1 time 407 s
    flat FF func boundary, abstract minus flat: setup 3928 pins -21.0..+1.6 mean -0.5, hold 3928 pins -19.0..+4.1 mean +0.1 time 412 s

The abstract sessions give the top's sign-off figures to the tenth of a ps.
The slack at the 3,928 boundary pins timed in both views, abstract minus
flat, is given in the following table beside A0's (record Timing of the Top
on Slice Views Against Flat, where A0's views were written on the layout
flow's extraction). A positive difference means that the abstract is
optimistic; the shift mode gave the same figures.

======  ======  ====================  ====================
Corner  Check   Grade, views on the   A0, views on the flow's
                sign-off extraction   extraction
======  ======  ====================  ====================
SS      setup   -15.9 to +1.9 ps      -38.4 to +3.8 ps
SS      hold    -25.7 to +8.2 ps      -20.9 to +27.2 ps
FF      setup   -21.0 to +1.6 ps      -26.0 to +1.7 ps
FF      hold    -19.0 to +4.1 ps      -11.9 to +18.2 ps
======  ======  ====================  ====================

The largest hold optimism fell from 27.2 to 8.2 ps at SS and from 18.2 to
4.1 ps at FF, both on nets out of the slices (``hold16724/A`` at SS,
``hold16757/A`` at FF). Setup stays pessimistic in the abstract by up to
21 ps, from the top's derates on the views' arcs, as in A0.

7. A0 and B1
============

After each change of a shared script, both A0 layouts were rebuilt and
compared with release 1.0's by SHA-256: the slice's final.def stayed
``cb6d5460d7fc`` and the top's ``a965163b017f``. At commit d37577e both B1
layout changes were rebuilt on them and equal release 1.0's too (slice
``bcfe0d5e9331``, top ``faa4c53a7e9d``). The grade's settings are read
only where its configuration names them. The clean ``make signoff`` that
judges all six configurations together from a fresh clone is section 9.

8. The grade's sign-off from a fresh clone
==========================================

``make signoff-1100`` was run once in a fresh clone of commit 0a2e644 with
``build/`` linked to an empty folder, from 00:36:43, alone on the machine
after CI. It built A0's layouts where the grade needs them (both A0
final.def equal to release 1.0's, ``cb6d5460d7fc`` and ``a965163b017f``),
then the grade's, whose final.def equal the working build's by SHA-256
(slice ``98783b77c7ff``, top ``5d75714bbddd``), and gave::

    SIGNOFF PASS fdg_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gifu_fdg_1100: 31 passed; not applicable: frozen, antenna, rebuilt

Both record checks passed against the rows that the runs with
``--record`` wrote. Its ``grade-checks`` then passed
(flat timing with the figures of section 3, scan shift through 4 and 35
chains, the reset check, the Vt shares of section 5, spares, floorplan and
drop-in), and the whole call ended with exit 0 at 02:06:32, after 89
minutes.

This run covers the grade alone. The ``make signoff`` of all six
configurations from a fresh clone, on whose databases release 1.1 was
judged, is section 9.


9. Sign-off of all six configurations and release 1.1
=====================================================

``make signoff`` was run once from a fresh clone of commit 86f87ca, with
``build/`` linked to a new, empty folder and make's defaults
(``THREADS=4``, ``SIGNOFF_JOBS=8``), and ``SIGNOFF_FLAGS_1100=--record`` so
that the grade's runs write their rows of ``runs/signoff.csv`` again. It
started at 02:25:55 and ended at 06:37:37 with exit status 0 (4 hours
12 minutes). The hand-off sets of A0 and B1 were built beside it, once
their sign-off runs had passed, and the release run of ``fdg_slice_1100``
beside its last project checks. Its verdict lines, each with its run's
start and end, are::

    02:28:24 to 02:49:06  SIGNOFF PASS fdg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    02:49:09 to 03:35:41  SIGNOFF PASS gifu_fdg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    03:54:38 to 04:13:30  SIGNOFF PASS fdg_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    04:13:47 to 04:59:13  SIGNOFF PASS gifu_fdg_b1: 31 passed; not applicable: antenna, rebuilt, faults
    05:08:34 to 05:26:49  SIGNOFF PASS fdg_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    05:27:02 to 06:16:59  SIGNOFF PASS gifu_fdg_1100: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every ``final.def`` equals by SHA-256 the one given below, which for A0 and
B1 is release 1.0's and for the grade the working build's of section 8:

==================  ==============
Configuration       final.def
==================  ==============
``fdg_slice``       cb6d5460d7fc
``gifu_fdg``        a965163b017f
``fdg_slice_b1``    bcfe0d5e9331
``gifu_fdg_b1``     faa4c53a7e9d
``fdg_slice_1100``  98783b77c7ff
``gifu_fdg_1100``   5d75714bbddd
==================  ==============

The project's checks passed in the same run, each with the figures of the
earlier runs, as given in the following table.

=====================  ==================================  ==================================
Check                  A0 and B1                           1.1 GHz grade
=====================  ==================================  ==================================
Flat timing, ``func``  setup +51 ps SS, +244 ps FF; hold   setup +46 ps SS, +169 ps FF; hold
                       +28 ps SS, +7 ps FF                 +26 ps SS, +4 ps FF
Flat timing, shift     setup +387 ps SS; hold +28 ps SS,   setup +299 ps SS; hold +26 ps SS,
                       +7 ps FF                            +4 ps FF
Scan shift             4 slice chains, 35 block chains     4 slice chains, 35 block chains
Four-state reset       1,858 checks, 0 unknown             1,858 checks, 0 unknown
SLVT share             slice 1.89%, block 1.76%            slice 6.46% (LVT 11.90%), block
                                                           4.40% (LVT 22.75%)
Spare cells            slice 1.79%, 13.42 um; block        slice 1.79%, 13.52 um; block
                       2.09%, 13.65 um                     2.08%, 13.68 um
Floorplan and scan     passed at both levels               passed at both levels
Base-layer XOR         empty on 17 layers at both levels   no B1
Drop-in against A0     not applicable                      passed at both levels
=====================  ==================================  ==================================

The A0 and B1 runs made their record checks, which passed: every recorded
figure equals its row of ``runs/signoff.csv``. The grade's runs, with
``--record``, wrote their rows instead (the check then stands as not
applicable), and the file came out unchanged, so every figure of the grade
repeated to the last digit; the release runs below compared them again.

The grade's release runs then read the clean run's databases, one at a
time, each into its own folder (``build/signoff/CONFIG.release``, eight
jobs)::

    06:17:01 to 06:36:26  SIGNOFF PASS fdg_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    06:36:40 to 07:27:18  SIGNOFF PASS gifu_fdg_1100: 31 passed; not applicable: frozen, antenna, rebuilt

Their record checks compared every recorded figure with
``runs/signoff.csv`` and passed (16 and 17 items), and the block's run
found the slice's run on the same GDS (``levels``). Excerpts of the
block's run::

    PASS  bench        16 of 16 items passed, 407 s
    PASS  drc          3 of 3 items passed, 2854 s
            note: the deck ran on 371 of the die's 1854 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pairs_per_sample=160 bench_read_latency_cycles=8 synth_cells=10153 die_area_um2=1.7765e+05 core_area_um2=1.7625e+05 cell_area_um2=3097.6 wire_length_um=5.6366e+05 power_mw=433.91 period_ns=0.909 setup_slack_ns=0.008335 hold_slack_ns=0.024384 timed_endpoints=21628 exceptions=7 excepted_endpoints=464 max_delays_ns=0.909

``make handoff`` built the three hand-off sets from the same databases:
A0's and B1's beside the run (``make -j 4 handoff-fdg_slice
handoff-gifu_fdg`` once A0's sign-off had passed, then ``make -j 4
handoff-b1``), and the grade's after it (``make -j 4 handoff-1100``, 4.4
minutes, beside the release run of ``gifu_fdg_1100``). Each target found
every ``final.def`` equal to the one that its sign-off run judged, all 36
stand-alone SDC files gave the flow constraints' slacks to 0.00 ps, and
``handoff-1100`` found the SPEF of each corner under the grade's views
equal to its sign-off run's, apart from the date line::

    handoff: fdg_slice_1100 views' SS parasitics equal its sign-off run's
    handoff: gifu_fdg_1100 views' FF parasitics equal its sign-off run's
    handoff sdc check gifu_fdg_func_FF.sdc.new FF: 4742 slacks compared, largest difference 0.00 ps, 0 misses

The sizes of the grade's views, in MiB as in GIFU-FDG Release Notes,
section 4, are given in the following table.

=================  ==============  ==============
View               Grade slice     Grade block
=================  ==============  ==============
GDS                79.4            168.3
LEF                0.1             0.4
Netlist            4.8             2.5
SPEF, each corner  83.8            53.4
Liberty, each      1.2             5.1 to 5.3
SDC, each          0.2             0.9
=================  ==============  ==============

Not run here: ``make proofs``, which is not part of ``make signoff``;
further DRC draws (the release runs' DRC ran the deck on the command's
default draw, 36 of the slice's 180 windows and 371 of the block's 1,854);
and the top on the slice views against flat timing
(``make abstract-timing-1100``). The grade's slice Liberty and LEF views
and the block's FF view that this run wrote equal by SHA-256 those of the
working build that section 6 timed, so its figures stand.
