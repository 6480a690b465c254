.. ============================================================================
.. grade-b1.rst
.. Run record: the grade's layouts rebuilt for B1, and its B1 change
.. ============================================================================

==============================
Layouts of the Grade's B1
==============================

The 1.1 GHz grade of release 1.1 kept no setup reserve for the B1 logic, so
its B1 change could not be mapped (GIFU-FDG Design Review, case G2). This
record gives the runs that rebuilt the grade's slice and top with a reserve
and mapped A0's B1 change onto them (GIFU-FDG Specification, section 10.5),
failed ones too, with the grant and visit-strobe slack before and after
each change.

Every run used A0's flow scripts with the grade's settings, four threads
(eight for detailed routing). Figures marked *flow* are the layout flow's
own timing, *sign-off* figures the sign-off command's, and *late-change*
figures the project's late-change check (``make late-change-CONFIG``),
which times the same paths at SS on the parasitics of the configuration's
sign-off run. Setup is at SS and hold at FF unless a corner is named. The
runs were made on the working tree between commits 05de5b6 and 320ef68.
The flow of commit 320ef68 rebuilds G6 and T7b byte for byte (final.def
``fa11133858d1`` and ``18016d06c364``, each rebuilt twice), and the B1
layouts that its sign-off runs judged.

The grade's B1 top as routed (``make picture-gifu_fdg_1100`` on its
final.def, M7 and the cells), with the eight slices in a row above the
strip, as A0's:

.. image:: ../doc/images/gifu_fdg_1100_b1_routed.png
   :width: 100%

1. Starting Point
=================

The late-change check on release 1.1's databases (the clean run of commit
86f87ca) gives the figures of the following table beside release 1.0's.
The B1 need of a group is its A0 slack less its B1 slack on the same
layout. The check fails on release 1.1's grade slice, which keeps neither
group at the 300 ps of A0.

===============================  ===========  ===========  ===========
Path group (late-change, SS)     A0, 1.0 GHz  B1, 1.0 GHz  Grade, 1.1
===============================  ===========  ===========  ===========
Slice bank grant                 343.7 ps     78.2 ps      235.4 ps
Slice visit strobe               349.3 ps     78.2 ps      173.3 ps
Top ``STATUS`` bits 15:8         473.3 ps     219.4 ps     391.6 ps
Worst setup of the level         51.3 ps      50.3 ps      121.7 ps
===============================  ===========  ===========  ===========

::

    late_change grant_ps 235.4 visit_ps 173.3 spare_ps none worst_ps 121.7
    late_change FAIL grant slack 235.4 ps, bar 300 ps
    late_change FAIL visit slack 173.3 ps, bar 300 ps

The B1 logic took 266 ps on the grant and 271 ps on the visit strobe of
A0's slice, with its x1 LVT spare gates. The same B1 netlist and parasitics
with SLVT masters on the spare gates gave 113.9 ps in place of 78.2 ps, so
SLVT spares cut the need to about 230 ps. The grade's slice was planned
with SLVT spare gates and A0's 300 ps.

2. Slice
========

2.1 Run G5: A0's reserve of 300 ps, SLVT spare gates
-----------------------------------------------------

The reserve hooks of A0's slice were turned on for the grade, whose
synthesis stayed as in release 1.1. The reserve held at every stage:

====================  ==========  ==========  ==========  ==========
Stage (flow)          Setup       Hold        Grant       Visit
====================  ==========  ==========  ==========  ==========
Placement             +40.2 ps    not run     385.8 ps    436.7 ps
Clock tree            +16.8 ps    +9.7 ps     305.5 ps    341.8 ps
Global route          +18.2 ps    +10.2 ps    321.3 ps    314.4 ps
Routed                +38.2 ps    +6.9 ps     324.4 ps    309.3 ps
====================  ==========  ==========  ==========  ==========

The B1 script first stopped on the layout: the repairs had copied the
start term's ``OR3`` (``remap7209`` beside ``_29519_``), and a buffer
stood behind the strobe register. With both handled (section 4), the
change mapped, but missed:

::

    eco: B1 grant, visit strobe and worst setup slack: -10.2 276.2 -28.4 ps

The worst path left lane 4's ``head_blocked`` register, whose x1 output
drove 10 fF (157.9 ps), passed A0's ``AND3`` of the head's ready term
(106.9 ps), four SLVT spare gates (138 ps), the strobe gate's buffer and
the visit strobe's A0 cone, and ended at ``count[1]`` of lane 2's landing
buffer. The B1 change took 335 ps on the grant and 338 ps on the visit
strobe, against the 230 ps measured on A0's layout: the head registers'
A0 gates and wires to the spare groups took about 45 ps more than in A0,
while the grade drives its strobe register, whose arrival the reserve
counts from, through an SLVT buffer.

2.2 Run G6: a reserve of 360 ps
-------------------------------

The grade's reserve was set to 360 ps, the measured need and about 25 ps:

====================  ==========  ==========  ==========  ==========
Stage (flow)          Setup       Hold        Grant       Visit
====================  ==========  ==========  ==========  ==========
Placement             +43.4 ps    not run     445.6 ps    468.8 ps
Clock tree            +32.3 ps    +8.3 ps     366.8 ps    375.1 ps
Global route          +19.4 ps    +9.6 ps     374.7 ps    382.2 ps
Routed                +36.4 ps    +9.1 ps     374.5 ps    381.9 ps
====================  ==========  ==========  ==========  ==========

Global route had 162 tracks of overflow (release 1.1: 239), and the routed
layout no router markers. On G6 the B1 script stopped once more, on lane
2's ``head_blocked``, whose output reached A0's ``AND3`` only through two
hold cells. With the script following hold cells too, the change mapped
with 45 spare gates and 5 spare flops, as on A0. Its first whole sign-off
run was stopped after the ``frozen`` check failed::

    FAIL  frozen       7 of 8 items passed, 154 s
            fail listed: 1 frozen.except names that match no change: sample_*

The sample snapshot's clock gate takes its enable from a third copy of the
start term's ``OR3`` (``remap3252``), whose ``grant_valid`` input passes a
hold cell, so the script had left it as in A0. With the other input found
through such cells as well, both copies lose ``s1_valid``, and a partial
run of ``frozen``, ``equiv`` and ``rtl`` passed (1,422 changes allowed, as
for A0's B1). The change rerouted 32 other nets:

::

    eco: _29519_/B moves from s1_valid to grant_valid
    eco: remap3252/C moves from s1_valid to grant_valid
    eco: B1 grant, visit strobe and worst setup slack: 79.3 321.9 34.7 ps

The stall path now keeps +60.7 ps (flow). It leaves lane 4's
``head_fill[2]``, passes the lane's compare in group 42, the pair gate of
group 34 and the stall and strobe gates of group 25, and ends in the visit
strobe's cone. The worst setup of the B1 slice is an A0 path.

The whole sign-off run of G6 (``fdg_slice_1100``, ``--record``, 7 jobs)
gave SIGNOFF PASS, 28 passed. The late-change check on its parasitics:

::

    late_change grant_ps 390.6 visit_ps 386.5 spare_ps none worst_ps 48.2
    late_change PASS

=============================  ==============  ==============
Figure (sign-off)              Release 1.1     G6
=============================  ==============  ==============
Setup, SS                      +121.7 ps       +48.2 ps
Hold, FF                       +7.0 ps         +8.5 ps
Bank grant, late-change        235.4 ps        390.6 ps
Visit strobe, late-change      173.3 ps        386.5 ps
Cell area                      6,384.9 um2     6,423.2 um2
Power on the workload          not read        53.3 mW
=============================  ==============  ==============

The reserve cost the aperture path most of its margin, 121.7 ps to
48.2 ps, and the clock tree took 878 buffers in place of 711, with its
latency at FF from 90.3 to 117.6 ps at the registers (section 3).

3. Top
======

The grade's top was built again on G6's views, with release 1.1's top
settings. Its hold padding on the extracted routes (32 ps) had been set
from the mean clock arrival of release 1.1's slice (GIFU-FDG Design
Review, case H5).

======================================  ==========  ==========  ==========
Figure (flow, routed)                   T7          T7b         T7c
======================================  ==========  ==========  ==========
Hold margin on the extracted routes     32 ps       18 ps       24 ps
Setup                                   +0.7 ps     +6.6 ps     +2.1 ps
Hold, SS                                +18.7 ps    +37.8 ps    +18.6 ps
Hold, FF                                -10.4 ps    +17.0 ps    -10.3 ps
Cell area                               3,025.0     2,982.2     2,993.4
                                        um2         um2         um2
======================================  ==========  ==========  ==========

Before the routed repair the top read -38.8 ps of hold with the 32 ps
margin, against -25.4 ps in release 1.1. In both the repair's first round
stopped at its cap of hold cells (4,380 here, 4,468 in release 1.1), and
release 1.1's second round converged, while T7's and T7c's left the refill
inputs about 10 ps short. G6's clock tree, 27 ps later at its registers,
asks every slice input for more hold at the top, which is the likely
cause; the endpoints of the first round were not read one by one. With
A0's 18 ps (T7b) the rounds converged.

The same tree moved the block's flat mean arrival at FF from 309.3 ps in
release 1.1 to 336.8 ps, now 6.8 ps before the mean of 343.6 ps at the
top's port registers in the top's sign-off run (19.3 ps in release 1.1),
so the flat hold of the refill inputs gained most of what the padding of
release 1.1 had bought. Flat timing of T7b with G6 at FF,
on the parasitics that the sign-off command extracted at each level:

::

    flat FF shift setup_wns +0.613 ns tns 0 hold_wns +0.001 ns unannotated 0 unconstrained 0 time 473 s
    flat FF func setup_wns +0.158 ns tns 0 hold_wns +0.001 ns unannotated 0 unconstrained 0 time 474 s

The worst flat hold path is ``rf_tdata[13]`` to ``head_beat[13]``,
+0.81 ps, against +8.5 ps in the top's own timing of the same path. The
head and tail registers take their clock through the refill gates and two
more buffer levels, about 63 ps after the flat reference register at FF.
Bringing them nearer the mean would give the inputs' hold what it takes
from the same inputs' setup: the top's sign-off run gave the refill data
inputs +18.7 ps of setup at SS (``rf_tdata[33]``) against +0.85 ps of flat
hold at FF, so moving the registers about 9 ps earlier would leave both
near +9 ps, and the gate enable path from ``rf_tvalid`` (+16.5 ps) would
not move. This was reasoned about from those figures and not run, since
it would not cost the B1 paths anything but would gain them nothing
either. T7b is the grade's top.

4. B1 Change
============

The B1 layout scripts of release 1.0 map the change by finding A0's gates
from the registers' outputs. On the grade's layouts they met three things
that A0's layouts do not hold, each handled without a change on A0's
layouts: a buffer behind the strobe register, whose loads, the gate that
forms the inverted advance term among them, now lie behind it; copies of
the start term's ``OR3``, every one of which now loses its ``s1_valid``
input; and hold cells between a register and A0's gate, which the search
now follows. Rebuilt with the changed scripts, release 1.0's B1 layouts
are byte for byte those of release 1.0 (final.def ``bcfe0d5e9331`` and
``faa4c53a7e9d``).

The first whole run of the grade's B1 top then failed ``slack`` on one
path that A0 ties off, the slice's underrun output into the strip::

    fail hold/func/FF: -0.000602 ns (at least 0), u_slice_1/spare_out[0] to gen_strip[1].u_strip_stage.spare_out[2]$_DFF_P_/D; 1 of 8739 endpoints miss, by 0.000602 ns in all

The underrun register of the slice's B1 drives the port buffer straight
from its output, as on A0's B1, where the same path kept +12.6 ps. The
grade's B1 slice settings (``flow/fdg_slice/settings_1100_b1.tcl``) now
put spare cells of the register's own group between them: two inverters
took the path to +4.8 ps (the sign-off command's ``slack`` check alone),
and the group's ``AO22`` wired as a buffer between the inverters took it
above the top's worst hold path, ``rf_tdata[13]`` to ``head_beat[13]``
at +9.4 ps. The grade's slice change thus takes three more gates than
A0's.

=====================================  ==============  ==============
Figure                                 Slice           Top
=====================================  ==============  ==============
Spare gates, flops                     48, 5           67, 8
Other nets rerouted                    32              23
Setup (flow)                           +34.7 ps        +7.8 ps
B1 paths (flow)                        +60.7 ps        not read
Hold, FF (flow)                        +9.0 ps         +14.9 ps
Base layers against the grade's A0     17 equal        17 equal
=====================================  ==============  ==============

The B1 bench at 0.909 ns first failed 9 of the 16 steps of the underrun
clear sweep, which took the clear's cycle as 13 cycles after the APB
transfer began, a figure that holds only at 1.0 GHz::

    [6156080] ERROR underrun clear sweep step 0: UNDERRUN read f0, f8 expected from the events against the clear in cycle 6656

The sweep now counts each step's clear from the core edges after its own
setup edge. The bench then passed at both periods (16 of 16 items each),
at 1.0 GHz with the same sweep figures as before (107 kept, 7 in the
clear's cycle) and at 0.909 ns with 65 kept and 8 in the clear's cycle.
At 0.909 ns the offsets of -1 and -6 cycles from the clear are never met,
so slices 0 and 5 see no underrun in the cycle before it.

5. Sign-off Runs
================

Each configuration of the grade and of its B1 was run whole by the
sign-off command with ``--record``, seven jobs, the slices beside the tops.
Their verdicts and main figures are given in the following table.

======================  ==========================  ==========  ==========  ==========
Configuration           Verdict                     Setup, SS   Hold, FF    Minutes
======================  ==========================  ==========  ==========  ==========
``fdg_slice_1100``      PASS, 28 passed             +48.2 ps    +8.5 ps     20
``gifu_fdg_1100``       PASS, 30 passed             +16.5 ps    +9.0 ps     65
``fdg_slice_1100_b1``   PASS, 29 passed             +48.2 ps    +8.6 ps     22
``gifu_fdg_1100_b1``    PASS, 30 passed             +16.6 ps    +9.4 ps     59
======================  ==========================  ==========  ==========  ==========

The B1 configurations of release 1.0 were run whole again with the changed
B1 testbench, on their layouts of release 1.0, without ``--record``:
``fdg_slice_b1`` gave SIGNOFF PASS, 30 passed, with its record check
passing 17 of 17 figures, in 22 minutes, and ``gifu_fdg_b1`` SIGNOFF PASS,
31 passed, with 18 of 18 record figures, in 46 minutes. Its underrun clear
sweep again kept 107 flags, 7 in the clear's cycle.

The top's run of the grade took longer than release 1.1's 50 minutes
because a slice's run went beside it. The first whole run of the grade's
B1 slice, on the B1 change that left a copy of the start term, and the
first whole run of the grade's B1 top, with the underrun output's hold
miss, were stopped once their failing check had reported (section 4).

Flat timing of the grade and of its B1 (``make flat-timing-1100`` and
``make flat-timing-1100-b1``, the latter on the extraction of the views,
which equals the sign-off runs'), in ns::

    flat SS func setup_wns +0.025 ns tns 0 hold_wns +0.028 ns unannotated 0 unconstrained 0 time 617 s
    flat FF func setup_wns +0.158 ns tns 0 hold_wns +0.001 ns unannotated 0 unconstrained 0 time 603 s
    flat SS func setup_wns +0.025 ns tns 0 hold_wns +0.028 ns unannotated 0 unconstrained 0 time 520 s
    flat FF func setup_wns +0.158 ns tns 0 hold_wns +0.001 ns unannotated 0 unconstrained 0 time 530 s

The worst flat setup path is inside the top's divider,
``u_recip.count_digits[14]`` to ``u_recip.divisor[29]`` (+25.4 ps), and the
worst flat hold path the refill input ``rf_tdata[13]`` to ``head_beat[13]``
(+0.85 ps), in both. The B1 underrun output keeps +16.8 ps of flat hold at
FF. The shift mode reads +0.291 ns and +0.121 ns of setup at SS and the
same hold. Scan shift through all 4 and 35 chains, the four-state reset
check (1,858 checks, none unknown), the SLVT share (slice 6.81%, top
4.06%), the spare, floorplan and drop-in checks passed on the grade, and
scan shift, reset, SLVT share and the base-layer XOR on its B1.

6. Hand-off
===========

``make handoff-1100 handoff-1100-b1`` built the hand-off sets of the grade
and of its B1 from these databases, in 7.7 minutes with four jobs: every
final.def equal to the one that its sign-off run judged (grade slice
``fa11133858d1``, top ``18016d06c364``, B1 slice ``3c45868dd0d3``, B1 top
``0e7b9cd27fd7``), 12 stand-alone SDCs a set (two levels, two modes,
three corners), each timed against its mode's constraints with no slack
difference, the views' parasitics equal to the sign-off runs' at each
corner, and the B1 sets' base-layer reports with 17 layers
equal at each level. A0's and B1's sets were not built in this working
folder, which holds no sign-off runs of them; their layouts rebuilt equal
to release 1.0's (final.def ``cb6d5460d7fc``, ``a965163b017f``,
``bcfe0d5e9331`` and ``faa4c53a7e9d``) after each change to the flow.

7. Not Run
==========

Bringing the top's refill registers nearer the mean arrival was reasoned
about, not run (section 3). The spare groups of the B1 change were kept as
A0's and not chosen again from the grade's placement. The grade's top on
its slice views was not compared with flat timing again. No clean
``make signoff`` of the eight configurations and no release run was made.
