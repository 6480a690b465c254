.. ============================================================================
.. release_notes.rst
.. Releases of A0, B1 and the 1.1 GHz grade
.. ============================================================================

=======================
GIFU-FDG Release Notes
=======================

1. Release 1.0
==============

Release 1.0 delivers GIFU-FDG as a hard block in two revisions: A0, the
first tape-out, and B1, a metal-only respin on the spare cells of the A0
layouts. Each revision has two levels, the slice ``fdg_slice`` and the
block ``gifu_fdg`` with its eight placed slices. The release is commit
78a002d, which added these notes. Its RTL, constraints, flow and B1
changes are those of commit 3ac1df9, from which one ``make signoff`` on a
clean checkout built and signed off all four configurations. The later
commits up to the release add the hand-off targets, the congestion map, the
proofs of the B1 mutant survivors and documents. None of them changes an
input of a layout or of the sign-off configurations, and the layouts that
they build are equal byte for byte to those of that run.

The RTL was frozen at commit 7b6d4fd, with the outlines as sign-off goals
of the locked limits. The B1 respin changes metal only. No cell is added or
moved, and the XOR of the A0 and B1 streams is empty on every layer below
M1 at both levels. The B1 logic is the patch in ``eco/b1``, which the
sign-off command's equivalence checks prove equal to the B1 layouts.

2. Signed Off
=============

Each configuration was judged twice by the sign-off command: in the clean
``make signoff`` run at commit 3ac1df9, and in a release run
(``--release``). The clean run rebuilt both levels from the RTL to GDS,
with the views and both B1 layout changes. The release runs of
``fdg_slice`` (commit 07f82ae), ``gifu_fdg`` and ``fdg_slice_b1`` (commit
7796fd9) read the clean run's databases. Those were then lost with the
machine that held them, and the layouts were rebuilt at commit 7796fd9, the
A0 ones equal to the clean run's by SHA-256. The B1 release runs of record
read the rebuilt folder: the B1 slice's again, then the B1 block's. A first
release run of the B1 block on that folder failed because no run of the B1
slice had been made there yet, so the slices counted no power; it is listed
in Release Runs. The verdicts are given in the following table.

================  ===================  ===================  ==================================
Configuration     Clean run, 3ac1df9   Release run          Main figures (clean run)
================  ===================  ===================  ==================================
``fdg_slice``     PASS, 29 passed      PASS, 29 passed      setup +51.3 ps SS, hold +5.0 ps FF
``gifu_fdg``      PASS, 30 passed      PASS, 30 passed      setup +83.0 ps SS, hold +11.9 ps FF
``fdg_slice_b1``  PASS, 30 passed      PASS, 30 passed      setup +50.3 ps SS, hold +4.7 ps FF
``gifu_fdg_b1``   PASS, 31 passed      PASS, 31 passed      setup +82.7 ps SS, hold +12.6 ps FF
================  ===================  ===================  ==================================

The project's own checks passed in the clean run: flat timing of the block
with its eight slices at SS and FF in both modes (setup +51 ps, hold +7 ps
at worst), scan shift through all 4 slice chains and 35 block chains, the
four-state reset check on the RTL and the block's netlist, the SLVT share,
the spare cells, the floorplan and scan targets, and the XOR of the A0 and
B1 streams, which is empty on all 17 layers below M1 at both levels. The
run's record checks found every main figure within 2% of
``runs/signoff.csv``, and the A0 layouts that it built equal those of the
earlier level-by-level runs byte for byte. The figures of each
configuration are in the README (section 2) and in ``runs/signoff.csv``.
The runs are recorded in Sign-off of Every Level from a Clean Checkout and
Release Runs, in ``runs/``.

3. Open Items
=============

The following items are open in release 1.0. None of them fails a sign-off
check, and each stands in the README's open items.

=====================  ===============================  ==========================================
Item                   Figure                           Cause
=====================  ===============================  ==========================================
B1 change size         45 gates and 5 flops a slice,    The stall count that caps a sample's
                       67 gates and 8 flops at the      stalls takes 14 gates and 4 flops, and
                       block, against 30 gates a slice  the compare terms of five lanes take 20.
                                                        Listed in ``signoff/pending``.
Thinnest hold          +4.7 ps in the B1 slice, +5.0    An input path from ``cfg_data[10]`` to
                       ps in the A0 slice, +7 ps flat,  the window data register, which the B1
                       all at FF                        reroute moved by 1.2 ps.
Bounded proof          M13 proved equivalent to a       The aperture has no feedback past its
                       depth of 7 cycles                held registers, a reasoned argument that
                                                        the solver does not check (design
                                                        review, section 4).
Slice views            hold up to 27 ps (SS) and 18 ps  The top's derates apply to the views'
                       (FF) optimistic out of a slice   arcs. Integration notes, section 2.5.
DRC coverage           36 of 180 slice windows, 371 of  The sign-off command's DRC samples its
                       1,854 block windows; further     windows. How far the draws overlap was
                       draws reach at most 108 and 742  not computed (Release Runs, section 3).
=====================  ===============================  ==========================================

The banks' timing and power rest on their typical-only model, so the
figures of paths through a bank and the power (48.2 mW a slice, 394.0 mW
for the block) are estimates. ASAP7 has no LVS deck, so the layout's metal
and vias were traced to the cells' pins and no device was extracted.

4. Hand-off Set
===============

``make handoff`` builds the hand-off set of each revision and level in
``build/handoff/REVISION/LEVEL`` from the databases of ``make signoff``.
Each folder holds the GDS, the LEF abstract, Liberty for SS, TT and FF in
the functional and scan shift modes, the routed netlist, the sign-off SPEF
of each corner, a stand-alone SDC for each mode and corner, the sign-off
verdict with its parasitic annotation and a manifest of SHA-256 sums. The
B1 folders also hold the equivalence reports against the B1 RTL and the
base-layer comparison. The release's sets of A0 and B1 at both levels were
built at commit b8739bb from the databases of the clean run at commit
3ac1df9, each layout checked against the one that its sign-off run judged.
The sizes of the release's views are given in the following table (MB, a
file for each corner or each mode and corner where so marked).

=========================  ==============  ==============  ==============  ==============
View                       A0 slice        A0 block        B1 slice        B1 block
=========================  ==============  ==============  ==============  ==============
GDS                        78.8            167.9           78.9            168.1
LEF                        0.1             0.4             0.1             0.4
Netlist                    4.8             2.4             4.8             2.4
SPEF, each corner          82.9            52.0            83.2            52.2
Liberty, each              1.2             5.1 to 5.2      1.2             5.1 to 5.2
SDC, each                  0.2             0.9 to 1.1      0.2             0.9 to 1.1
Equivalence, base layers   none            none            under 0.1       under 0.1
=========================  ==============  ==============  ==============  ==============

The use of each view is given in GIFU-FDG Integration Notes, section 2.

5. Rebuilding
=============

The release is rebuilt from a clean checkout of its commit with the tools
named in the README, section 4::

    make signoff THREADS=4 SIGNOFF_JOBS=8
    make handoff-fdg_slice handoff-gifu_fdg
    make handoff-b1

The first line builds both levels of A0 and B1 to GDS and signs them off
(about three hours), and the other two build the hand-off sets (about 13
minutes). The two hand-off calls are made one after the other, because the
B1 block's layout change reads the A0 block's database. Each release run is
one sign-off run of a configuration with its own output folder::

    signoff run signoff/CONFIGURATION.toml --release -j 8 --out build/signoff/CONFIGURATION.release

A level's slice is run before its block, since the block's run needs a
passing run of its slice on the same GDS under ``build/signoff``.

The layouts repeat byte for byte with the thread count pinned, and
``make handoff`` checks every layout against the one its sign-off run
judged before it copies any view.

6. Testbench at Both Core Clocks
================================

The testbench of release 1.0 is changed so that it judges the 1.1 GHz grade
(GIFU-FDG Specification, section 10.4) exactly as it judges A0 and B1, with
one set of cases. The RTL, constraints, flow and layouts of A0 and B1 are
unchanged, and the B1 patch is cut again against the new testbench, with
its cases and its logic as they were. The grade gains its sign-off
configurations, ``fdg_slice_1100`` and ``gifu_fdg_1100``, its constraints
and its locked limits, and no layout yet. The release is commit 38567ee,
which added this section.

The testbench works out the deadline of every APB access from both clock
periods, checks its model against the reference model with the register
writes as the case lists them, and places a core reset in each of the first
56 core cycles of an APB read and of an APB write. The changes, check by
check, and the runs that show them are in Testbench at Both Core Clocks, in
``runs/``. Its twelve runs pass at ``+period_ns=1.0`` in the sign-off
configurations of A0 and B1 and at ``+period_ns=0.909`` in those of the
grade, and the workload prints 160 pairs a sample and a read latency of
8 cycles at both. CI runs the testbench at both periods
(``checks-gifu_fdg`` and ``checks-gifu_fdg_1100``).

One ``make signoff`` from a clean checkout of commit 405a4c6, which holds
the new testbench, gave the verdicts in the following table, with every
project check passing, in 2 hours 36 minutes. The grade's configurations
were run with the function checks alone, since the grade has no layout.
Both A0 layouts equal those of release 1.0 by SHA-256, and every recorded
figure, mutant score and coverage figure is unchanged.

==================  ==============================  ==================================
Configuration       Verdict                         Figures
==================  ==============================  ==================================
``fdg_slice``       PASS, 29 passed (clean run)     as release 1.0; mutants 96.7% and
                                                    100%, lines 100%, branches 98.2%
``gifu_fdg``        PASS, 30 passed (clean run)     as release 1.0; mutants 96.7% and
                                                    95.0%, lines 100%, branches 98.6%
``fdg_slice_b1``    PASS, 30 passed (clean run)     as release 1.0
``gifu_fdg_b1``     PASS, 31 passed (clean run)     as release 1.0
``fdg_slice_1100``  lock, design, bench, coverage   mutants 96.7% and 100%, lines
                    and mutants pass                100%, branches 98.2%
``gifu_fdg_1100``   lock, design, bench, coverage   mutants 96.7% and 95.0%, lines
                    and mutants pass; the planted   100%, branches 98.6%
                    fault is caught
==================  ==============================  ==================================

The release runs (``--release``, each with its own output folder) read the
clean run's databases, with the configurations of commit 405a4c6, which
are those of the release commit. They gave the verdicts in the following
table.

================  ==========================================  ==========
Configuration     Release run                                 Time
================  ==========================================  ==========
``fdg_slice``     SIGNOFF PASS, 29 passed                     18 min
``gifu_fdg``      SIGNOFF PASS, 30 passed                     45 min
``fdg_slice_b1``  SIGNOFF PASS, 30 passed                     18 min
``gifu_fdg_b1``   SIGNOFF PASS, 31 passed, made later         44 min
================  ==========================================  ==========

The release run of ``gifu_fdg_b1`` was not made with the other three, since
the four take about two hours on top of the clean run's 2 hours 36 minutes.
It was made later on the same databases, in a clone at commit addc910 whose
inputs to this configuration equal those of the release commit, and passed
(record Release Runs, section 5). A release run of the grade's
configurations cannot pass before the grade has a layout, since a release
run makes every check. ``make handoff`` built the hand-off sets of A0 and
B1 again from the clean run's databases, and found every layout equal to
the one its sign-off run judged.

7. Release 1.1: the 1.1 GHz Grade
=================================

Release 1.1 adds the 1.1 GHz grade of GIFU-FDG Specification, section 10.4:
A0's frozen RTL, spare cells included, with ``core`` at 909 ps, in A0's die
and pin map, so that the block replaces A0 as it stands. Its two
configurations are ``fdg_slice_1100`` and ``gifu_fdg_1100``, and their
layouts are built by A0's flow scripts with the settings of
``flow/LEVEL/settings_1100.tcl``, each with its reason there, as the flow
stands at commit 6181efc (record Layouts of the 1.1 GHz Grade, in
``runs/``). The grade has no B1 respin (design review, case G2). A0 and B1
are unchanged: their layouts rebuild equal to release 1.0's by SHA-256, and
only the ``make signoff`` and ``make handoff`` targets grew to take in the
grade. The release is commit d6fae85, which added this section. It changes
only documents and records after commit 86f87ca, the commit of its clean
run.

7.1 Signed Off
--------------

One ``make signoff`` from a fresh clone of commit 86f87ca, with ``build/``
linked to an empty folder, make's defaults (``THREADS=4``,
``SIGNOFF_JOBS=8``) and ``SIGNOFF_FLAGS_1100=--record``, built all six
configurations and gave the verdicts in the following table, with every
project check passing, in 4 hours 12 minutes. The grade's release runs
(``--release``, each with its own output folder) then read that run's
databases.

==================  ==================  ====================  =================================
Configuration       Clean run, 86f87ca  Release run           Main figures (clean run)
==================  ==================  ====================  =================================
``fdg_slice``       PASS, 29 passed     PASS (section 6)      as release 1.0
``gifu_fdg``        PASS, 30 passed     PASS (section 6)      as release 1.0
``fdg_slice_b1``    PASS, 30 passed     PASS (section 6)      as release 1.0
``gifu_fdg_b1``     PASS, 31 passed     PASS (section 6)      as release 1.0
``fdg_slice_1100``  PASS, 28 passed     PASS, 29 passed       setup +121.7 ps SS, hold +7.0 ps
                                                              FF, 53.0 mW
``gifu_fdg_1100``   PASS, 30 passed     PASS, 31 passed       setup +8.3 ps SS, hold +24.4 ps
                                                              FF, 433.9 mW
==================  ==================  ====================  =================================

The grade's runs in the clean run wrote their rows of ``runs/signoff.csv``
(``--record``), so their record check stood as not applicable, and the file
came out unchanged; the release runs compared every recorded figure again.
A0 and B1 were not run again with ``--release``: their configurations,
RTL, constraints, testbench and layouts equal those that their release
runs of section 6 judged, with only the grade's rows of
``runs/signoff.csv`` and the grade's planted-fault case added since.

The layouts it built equal by SHA-256 those of release 1.0 for A0 (slice
``cb6d5460d7fc``, block ``a965163b017f``) and B1 (``bcfe0d5e9331``,
``faa4c53a7e9d``), and for the grade those of the record Layouts of the
1.1 GHz Grade (slice ``98783b77c7ff``, block ``5d75714bbddd``). The
project's checks on the grade's layouts passed in the same run: flat timing
of the block at 909 ps at SS and FF in both modes (setup +46 ps at SS, hold
+4 ps at FF at worst), scan shift through all 4 slice chains and 35 block
chains, the four-state reset check, the SLVT share (slice 6.46%, block
4.40%), the spare cells (slice 1.79% and 13.52 um, block 2.08% and
13.68 um), the floorplan and scan targets and the drop-in check against
A0's die, pins, slice places and bank places. The project's checks on A0
and B1 passed as in section 6, and their record checks found every figure
equal to ``runs/signoff.csv``. The run is recorded in Layouts of the
1.1 GHz Grade, section 9, in ``runs/``.

7.2 Figures
-----------

The grade's figures against the requirements are in the README, section 2,
beside A0's. Its thinnest margins are the refill inputs at the block: +8.3
ps of setup at SS in the block's sign-off and +4.5 ps of hold at FF timed
flat, since their 550 ps outside the block leave 359 ps inside at 909 ps.
The power on the workload at TT is 53.0 mW a slice and 433.9 mW for the
block, and the static IR drop 0.29% in the slice and 0.71% in the block.
Synthesis at 909 ps with LVT and SLVT allowed closed the slice's aperture
path (design review, case G1) with 121.7 ps to spare.

7.3 Hand-off Set
----------------

``make handoff`` now also builds the grade's set in
``build/handoff/1100/LEVEL``, with the same views as A0's (section 4) and
the same check of every ``final.def`` against the one that its sign-off run
judged. The grade's slice Liberty views are written on the sign-off
command's extraction, the parasitics of the hand-off SPEF, whose SPEF of
each corner the target finds equal to the sign-off run's. Timed on them,
the grade's block is at most 8.2 ps optimistic in hold at SS and 4.1 ps at
FF against flat timing, where A0's views, on the layout flow's extraction,
are up to 27.2 and 18.2 ps optimistic. A0's and B1's views stay on the
layout flow's extraction and did not change. The grade's clocks, sample
rate, port budgets and power are given in GIFU-FDG Integration Notes,
section 13.

``make handoff`` built the grade's set from the clean run's databases
(record Layouts of the 1.1 GHz Grade, section 9), found both ``final.def``
files equal to those that the sign-off runs judged and each corner's SPEF
under the views equal to the hand-off SPEF, and every stand-alone SDC gave
the flow constraints' slacks to 0.00 ps. The sizes of the grade's views are
given in the following table (MiB, as in section 4).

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

The release is rebuilt from a clean checkout of its commit as in section
5, where ``make signoff`` now builds and judges the grade too (about four
hours) and ``make handoff-1100`` builds the grade's set after it. The
grade's release runs are::

    signoff run signoff/fdg_slice_1100.toml --release -j 8 --out build/signoff/fdg_slice_1100.release
    signoff run signoff/gifu_fdg_1100.toml --release -j 8 --out build/signoff/gifu_fdg_1100.release

7.4 Open Items
--------------

=====================  ===============================  ==========================================
Item                   Figure                           Cause
=====================  ===============================  ==========================================
Refill input margins   +8.3 ps setup at SS (block       The 550 ps budget outside the block leaves
                       sign-off), +4.5 ps hold at FF    359 ps inside at 909 ps. The router's hold
                       (flat)                           margin was raised from 18 to 32 ps for flat
                                                        timing, which cost setup. Bringing the
                                                        block's registers nearer the slices' clock
                                                        arrival was not tried.
No B1 of the grade     none                             The B1 logic's reserve does not hold at
                                                        909 ps (design review, case G2).
=====================  ===============================  ==========================================

The open items of release 1.0 (section 3) stand for A0 and B1. The grade
shares the bounded proof, the banks' typical-only model and the DRC
sampling: its DRC ran the deck on the command's default draw of windows.

8. Release 1.1.1: Interface and Specification
=============================================

Release 1.1.1 changes documents only. GIFU-FDG Interface, GIFU-FDG
Specification and GIFU-FDG Integration Notes correct one rule that the
design did not keep and close eight points that they left open or stated
two ways. Each rule given is what the released designs of releases 1.0 and
1.1 do, so the documents serve those releases as they stand. No RTL,
constraint, flow or sign-off configuration changed with them, and no
configuration was judged again. The release is the commit that added this
section, and its documents are those of commit 2a1064b.

The changes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Section
     - Change
   * - Interface 8, ``FNUM`` or ``DEPTH_STEP`` write during a line
     - A write whose setup phase ends after the strobe of sample ``n`` sets no scale before ``A(n + 2)``, in place of a bound counted from the end of the access
   * - Interface 11.1, Specification 11.3
     - A displaced visit is granted again in the next cycle, where another urgent write can displace it again
   * - Interface 5.2
     - The fabric sends no word of line ``N`` after the strobe that starts line ``N + 1``, and a free slot counts from the cycle of the strobe
   * - Interface 9.1, Integration Notes 6
     - A strobe up to the 6th ``core_clk`` edge after a ``core`` reset may or may not start a sample
   * - Interface 6.1
     - ``apb_pclk`` may stop outside a reset while no access is in progress
   * - Interface 9.2
     - Delays are 0 and weights free until the first line start, and an access set up after the fall of ``core_rst_n`` ends within the bound of 6.2
   * - Interface 3.1
     - Strobes may pause, and the first strobe after a pause starts a sample

9. Faults of Releases 1.0 and 1.1
=================================

The faults of the following table were found in the designs of releases
1.0 and 1.1 after release 1.1.1, and are mended in the RTL and layouts
that are to be released as 1.2 (GIFU-FDG Design Review, sections 8 and
9). Until then the released layouts hold them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Fault
     - Revisions
     - Effect at the ports
   * - A header that lands while two are held sets neither record nor pending
     - A0, B1, grade, grade's B1
     - The stream drops the line's header, seeks, and every delay of that line is the last line's held delay
   * - A stale record is taken at the next line start
     - A0, B1, grade, grade's B1
     - The line starts one sample late although its header is in the buffer at the stream's first visit of the line
   * - The urgent compare misses the head's first word
     - B1, grade's B1
     - A stall where none is due, and pairs and credit returns one cycle off
   * - In a stall the stream two visits ahead stays busy
     - B1, grade's B1
     - An urgent write waits past its cycle, so pairs and credit returns move
