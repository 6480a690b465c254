.. ============================================================================
.. release-1-2.rst
.. Run record: the grade's input paths, the B1 strobe's scan link and the
.. runs of release 1.2
.. ============================================================================

==========================================================
Release 1.2: Grade Input Paths, B1 Scan Link, Release Runs
==========================================================

The layouts of record Header Tag, B1 Terms in A0 and the Grade's Flat Hold
left two things before release 1.2: flat timing of the 1.1 GHz grade's
block missed setup at SS by 2.2 ps, and the grade's tops, the grade's
project checks and every release run had not run. This record gives the
change that closes the setup miss, a fault of the B1 slice change that the
grade's project checks then found, and the runs that judged the result.

Figures marked *flow* are the layout flow's own timing at SS for setup and
FF for hold, with four threads. Flat timing is the project's
``scripts/flat_timing.tcl`` on the sign-off command's extraction of each
level.

1. Grade Input Paths
====================

Flat timing counts the port budgets from the mean clock arrival over every
register, the slices' too. The grade's top clocks each slice through one
more buffer (record Header Tag, B1 Terms in A0 and the Grade's Flat Hold,
section 3), which moves that mean later than the top's own, so the input
paths that the top's flow sees with a few picoseconds to spare miss in
flat timing. On the layouts of commit 32f8f20 ``rf_tdata[47]`` to
``u_refill_scheduler.head_beat[47]`` met setup by 5.9 ps (flow) and missed
by 2.2 ps flat at SS. A search of the same flat design found 18 refill
input paths within 20 ps of setup at SS, the next ones at +3.0 ps
(``rf_tdata[114]`` to ``tail_beat[114]``) and +6.8 ps, and the refill
inputs' hold at FF at +18.5 ps or more.

Commit e091f1b adds a stage between routing and finish for the grade's top
(``flow/gifu_fdg/eco_inputs.tcl``). On each path from the core inputs
(``rf_t*``, ``sq_*``) whose setup at SS is within 12 ps in the flow's
timing, every RVT logic cell takes its LVT twin; hold cells, port buffers
and do-not-touch cells keep their master. The twins have the same outline
and pins, so the routes stay, and only the fill beside them follows the
new Vt. The stage stops on a design that misses hold. It swapped 12 cells
(one AO32 on ``rf_tdata[47]``, one AND2 on ``rf_tdata[114]``, and ten
gates on ``sq_line_valid``'s paths), in one round::

    eco: _13212_ AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L on rf_tdata[47] (5.9 ps)
    eco: 12 cells swapped; worst setup 5.9 -> 14.3 ps, worst hold at FF 14.2 -> 14.2 ps, inputs' setup 14.299682 ps

The route, global route and every stage before it came out equal by
SHA-256 when rebuilt with the new settings, and so did A0's top, which
sets none of them (``final.def`` 7965e87b2d2b). The grade's top is now
``faefa6d4940a`` and the grade's B1 top ``61965ee597b5`` (B1 setup +14.4 ps
flow, 67 gates and 8 flops as before).

Flat timing of the new layouts, func mode, with each level's extraction
(the grade's B1 block on its B1 slice before section 2's change)::

      kind      endpoints  setup_wns  setup_tns endpoints   hold_wns
      slice        163959     +0.050      0.000    163952     +0.026
      top            6913     +0.007      0.000      6904     +0.040
      crossing       3884     +0.147      0.000      3896     +0.106
    flat SS func setup_wns +0.007 ns tns 0 hold_wns +0.026 ns unannotated 0 unconstrained 0 time 679 s
    flat FF func setup_wns +0.152 ns tns 0 hold_wns +0.006 ns unannotated 0 unconstrained 0 time 634 s

The worst setup path is now ``rf_tdata[24]`` to ``tail_beat[24]``
(+6.8 ps; +7.0 ps in the B1 block). Shift mode gives +252 ps of setup at
SS and +6 ps of hold at FF (B1: +132 ps and +6 ps). Both rows of
``signoff/pending`` for the grade's flat timing close.

2. B1 Strobe's Scan Link
========================

The grade's project checks, run on these layouts for the first time, found
the grade's B1 slice with one scan chain cut: chain 2 was traced through
964 of its 2,516 flops, and stopped after the strobe register, with 1,552
flops on no chain::

    2      core_clk   964      no         0                0 scan stops after net _09587_

The B1 change moves every logic load of the visit strobe register behind
the new visit-strobe gate, and puts back onto the register each scan-only
cell found behind the register's buffers. In the grade's slice the
stitching hung a flop's scan input (``gen_lane[1].u_lane.head_upper``)
directly on a buffer that also drives logic, so the scan input moved
behind the gate with it, and in shift mode the chain passed through the
stall logic. In A0's slice the chain leaves the strobe through a scan-only
buffer, which the change already kept. Commit 40e288d counts scan inputs
among the taps that go back onto the register. The grade's B1 slice passes
scan shift on all 4 chains; A0's B1 slice and top and the grade's B1 top
rebuild with ``final.def`` equal by SHA-256 (5a72902a6e96, 795e240132c0,
61965ee597b5), and the grade's B1 slice is now ``ec664604ef57``. The check
failed as above on the grade's B1 slice of commit 32f8f20's layouts
(``f0b7f6e3049e``), which was not released; it passed on that of commit
c8a8366 (record Repairs of the Header Record and B1 Grant, section 5), and
was not run on the grade's layouts between the two. Release 1.1 had no B1
of the grade.

3. Sign-off Runs
================

The grade's layouts were judged in runs with ``--record``, which wrote
their rows of ``runs/signoff.csv`` (commit b8d0901). A0's and B1's
layouts did not change after record Header Tag, B1 Terms in A0 and the
Grade's Flat Hold, whose runs recorded them.

======================  ==================================  =========================================
Configuration           Verdict                             Figures
======================  ==================================  =========================================
``gifu_fdg_1100``       SIGNOFF PASS, 30 passed             setup +5.7 ps, hold +6.9 ps FF, 433.9 mW
``fdg_slice_1100_b1``   SIGNOFF PASS, 29 passed             setup +38.7 ps, hold +6.3 ps FF, 53.4 mW
``gifu_fdg_1100_b1``    checks giving the recorded figures    setup +6.6 ps, hold +6.9 ps FF, 436.9 mW
                        only (``--only``): 6 passed
======================  ==================================  =========================================

The first run of ``gifu_fdg_1100`` was stopped by the machine's memory
running out (exit 137) with another block's run and four flat timing
sessions beside it, after 20 checks had passed; it ran again alone with
the other block's run. The first run of ``gifu_fdg_1100_b1`` was stopped
after 26 checks had passed, since section 2's change followed; the grade's
B1 slice was then run again on its new layout. The grade's block holds
+5.7 ps of setup at SS in its own sign-off, below the flow's +14.3 ps and
flat timing's +6.8 ps.

4. Project Checks
=================

The project's checks on the grade's layouts, with the grade's B1 slice
after section 2's change, gave:

* flat timing: as section 1; the grade's B1 block again on its slice after
  section 2's change, with the same figures (setup +7 ps SS func, +132 ps
  shift; hold +6 ps FF in both modes);
* scan shift: 4 slice chains and 35 block chains pass in the grade and in
  the grade's B1;
* four-state reset: 1,858 checks, 0 unknown, in the grade and its B1;
* SLVT share: slice 5.87%, block 2.77%, in both;
* spares: slice 1.76%, farthest site 13.41 um; block 2.05%, 13.68 um;
* floorplan: every check of slice and block passes;
* drop-in: 0 differences in die, pins (2,371 and 498), slice and bank
  places and abstract pins against A0;
* late change: grade slice grant 434.0 ps, visit 429.5 ps (reserve 360 ps);
  grade B1 slice grant 80.6 ps, visit strobe 38.7 ps (at or above zero);
  grade block STATUS 380.3 ps (worst 5.9 ps, reserve kept); grade B1 block
  not run, since it reads the parasitics of a whole run;
* base layers: 17 layers equal at both levels of the grade's B1.

A0's and B1's layouts are those of record Header Tag, B1 Terms in A0 and
the Grade's Flat Hold, whose project checks passed on them.

5. Release Runs
===============

Release runs (``--release``, each with its own output folder) were made on
commit 40e288d (``fdg_slice`` on aad7577, which differs only in the B1
slice change's scan taps; ``gifu_fdg_b1`` and ``gifu_fdg_1100`` on
b8d0901, which adds recorded figures) for the configurations that had their whole
run on these layouts:

======================  ==========================================
Configuration           Verdict
======================  ==========================================
``fdg_slice``           SIGNOFF PASS, 29 passed
``fdg_slice_b1``        SIGNOFF PASS, 30 passed
``gifu_fdg``            SIGNOFF PASS, 30 passed
``gifu_fdg_b1``         SIGNOFF PASS, 31 passed
``gifu_fdg_1100``       SIGNOFF PASS, 31 passed
``fdg_slice_1100``      stopped after 6 checks, to free memory
======================  ==========================================

The setup, hold, power and area figures of the passing release runs equal
those of the same configuration's whole run with ``--record``. The mutant
score of ``gifu_fdg`` is 93.3% against 90.0% in its whole run, whose bench
lacked the fourth case of record Header Tag, B1 Terms in A0 and the
Grade's Flat Hold, section 1; the draws left the survivors named in the
README, section 3.

6. Not Run
==========

* The release runs of ``fdg_slice_1100``, ``fdg_slice_1100_b1`` and
  ``gifu_fdg_1100_b1``; the whole run of ``gifu_fdg_1100_b1`` and its
  late-change check.
* ``make handoff``, the release notes of release 1.2 and ``make signoff``
  from a clean checkout.
* The comparison of the tops timed on their slice views with flat timing.
* A directed case for the B1 slice's mutant survivor of ``low_fill_read``
  and for case K1 of GIFU-FDG Design Review, section 9.
