.. ============================================================================
.. release-repairs.rst
.. Run record: header record and B1 grant repairs
.. ============================================================================

==========================================
Repairs of the Header Record and B1 Grant
==========================================

Simulations at the block's ports found three faults in the released
design: a line whose header arrives while two headers are held is lost in
every revision, and two faults of the B1 bank grant move stalls and credit
returns away from the cycles that GIFU-FDG Interface, sections 5.3 and
11.1, give. This record gives the tests that show each fault, the changes
that mend them, the A0 layouts built again for the changed RTL, the B1
change mapped anew on them, and the runs that judged the result, failed
ones too.

Figures marked *flow* are the layout flow's own timing at SS for setup and
FF for hold, with four threads. The runs of sections 1 to 5 were made on
the working tree between commits 1e9c04f and d7f7c02, and those of sections
6 and 7 between commits d7f7c02 and the commit that adds them.

1. Faults and Tests
===================

Each fault has a test in the project's testbench that fails on the RTL
before the mend and passes after it, at both core periods. The tests live
in existing runs, since the sign-off command allows twelve and the bench
has twelve.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Fault
     - Test (run)
     - Failure before the mend
   * - Third header set neither record nor pending (A0)
     - lines 6 to 8 of ``record_clear``
     - sample 470 slice 0 pair 15 word 0: delay 2585, expected 1979 from the observed refill timing (32 errors; all 30 samples of line 8 wrong)
   * - Stale record taken at the next line start (A0)
     - directed line start in ``record_clear``
     - see section 2
   * - Urgent compare missed the head's first word (B1)
     - sample 383 of the B1 ``underrun``
     - sample 383 slice 0 pair 10 valid in cycle 9659, 25 after its strobe; 24 expected with no stall (6 errors)
   * - Stream two ahead busy in a stall (B1)
     - sample 399 of the B1 ``underrun``
     - sample 399 slice 0 pair 3 valid in cycle 10052, 18 after its strobe; 19 expected with stalls 9, 10 cycles after it, and ``rf_tready`` one cycle late (8 errors)

The third-header case gave the models' new rule a case that the fabric may
not send: the generator held back words of lines 0 and 1 of three streams
behind the late headers of lines 4 and 5, and those words then went out
after lines 4 and 5 had started. Only line 5's words wait now, as GIFU-FDG
Interface, section 5.2, requires.

2. Stale Record
===============

The first mend made a third header move the pending header to the record.
A review of that mend worked the same case with line ``N + 2``'s beat sent
at ``u + 16``, after line ``N + 1``'s line-start visit. Line ``N``'s header,
recorded after its line's last visit, was then still the record at line
``N + 1``'s start: the visit jumped to it, dropped it as another line's
header and seeked, and line ``N + 1`` came out a sample late (delay 0 at
its sample 0, then 2000 to 2008 where 2000 to 2009 were due). Each stream
now has a stale bit, set at the start cycle of a line start in a stream
that holds two headers (GIFU-FDG Specification, section 4.3).

The directed stale-record cases of ``record_clear`` check the line from its
sample 0 against the observed refill timing and against delays taken from
the line's own codes. On the lane without the stale bit the case of pair 4
failed (``sample 515 slice 5 pair 4 word 4: delay 0, expected 539``, 8
errors). Visit 0 is prepared in the start cycle itself, and the case moved
to pair 0 then failed on the first stale-bit lane (``sample 542 slice 5
pair 0 word 2: delay 0, expected 454``, 16 errors), which the lane now
passes by reading the mark's set term beside the stored bit. Two mutant
survivors of the new logic got cases of their own (design review, M14 and
M15), each seen to fail the bench with its mutant planted.

3. A0 Layouts
=============

The header record changes the slice, so every A0 layout was built again,
and B1 mapped anew on it. The first slice layout took a die of 119.23 x
146.88 um from its larger synthesized area at 53%, and its whole sign-off
run failed the outline goals::

    FAIL  goals        5 of 8 items passed, 0 s
            fail die_width_um/max: 119.23 (at most 118.8)
            fail die_height_um/min: 146.88 (at least 147.42)

The floorplan now takes the die of RTL freeze, 118.8 x 147.42 um. The
slice's tree then gave six spare flops a leaf of their own, which the
spare check failed (``flop_clocks: 6 on a net of spares only``), so the
slice's clock-tree step now moves spare flops off such leaves, as the
top's already did. The layouts of the flow of commit c8a8366 give the
figures of the following table (flow).

======================  ==========  ==========  ==========  ==========  ============
Layout                  Setup       Hold, FF    Overflow    Cell area   final.def
======================  ==========  ==========  ==========  ==========  ============
``fdg_slice``           +48.1 ps    +7.7 ps     165         6,542 um2   55c7ae213401
``gifu_fdg``            +86.5 ps    +18.0 ps    26          3,073 um2   cda17b4697ab
``fdg_slice_1100``      +35.9 ps    +7.7 ps     82          6,578 um2   414afbaf75a7
``gifu_fdg_1100``       +0.5 ps     +14.0 ps    19          3,027 um2   3c3b4dbb35ca
B1 slice                +41.5 ps    +7.7 ps     none        6,542 um2   cdcb963760c7
B1 top                  +86.7 ps    +17.6 ps    none        3,073 um2   2b68d5364c2c
Grade's B1 slice        +30.1 ps    +7.6 ps     none        6,578 um2   6d7365539556
Grade's B1 top          +0.5 ps     +14.0 ps    none        3,027 um2   58ff09cc0ed8
======================  ==========  ==========  ==========  ==========  ============

The grade's top padded hold on its extracted routes to 18 ps before. On
the first rebuilt grade slice that repair stopped at its cap of hold cells
in its first round (1,057 ends, 4,408 cells) and left ``rf_tdest[9]`` to
``tail_beat[137]`` at -4.5 ps at FF. With a higher cap (40%) it spent the
refill inputs' setup (+0.0 ps) and left hold at +0.1 ps. With 14 ps, the
7 ps by which sign-off times the refill inputs below the router's
extraction plus the 6.8 ps of the flat reference, it converged (+1.1 ps
setup, +13.7 ps hold), and on the final slice the routes began at
-34.8 ps and ended at +14.0 ps. At 18 ps the slice of the fixed outline
without the visit-0 fix converged (+3.3 ps setup, +18.1 ps hold), but on
the final slice the first round stopped at the cap (4,453 cells) and was
undone for setup (-0.3 ps), and the run ended at -28.0 ps of hold at FF,
so 14 ps stays.

4. B1 Change
============

The B1 change adds, in each lane, a ``head_low`` register and a gate on
``head_after``. A0 now forms ``head_after``, the busy term of the visit
after the prepared one, in each lane as one net into ``head_blocked``, so
that B1 gates it at the end of its cone. Gated in the visit control, the
stall would have crossed seven more gate levels to every lane's register.
The mappings tried on the first rebuilt A0 slice are given in the following
table (flow).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Mapping
     - B1 grant
     - Worst setup
     - Kept
   * - First word counted by an INV and a NOR2 in the compare;
       ``head_after`` gated by ``stall_n`` (AO22, seven loads, 382 ps of
       slew)
     - -59.0 ps
     - -78.5 ps
     - no
   * - ``head_after`` gated by A0's ``advance`` (one INVx1, five more loads)
     - -22.8 ps
     - -22.8 ps
     - no
   * - ``head_after`` gated by ``visit_strobe | ~grant_valid`` from the
       ``grant_valid`` register, which also moved a pin onto the gate's own
       output
     - -7.1 ps
     - -97.7 ps
     - no
   * - ``head_low`` register from next-state values; ``head_after`` gated
       by a spare inverter's copy of ``advance``
     - +80.0 ps
     - +55.5 ps
     - yes

The later layouts needed more of the scripts, each found by a failed
search, a failed check or a thin path:

* The repairs copied gates that the scripts read (two NAND2 of a landing
  buffer's count, two inverters on a grant register), and read the strobe
  register's next state behind a buffer. Copies now stand for one another.
* On the grade's slice the repairs merged two lanes' ``head_ready`` AND3
  into larger gates and formed A0's ``advance`` as an OR2. Those lanes form
  ``head_ready`` from three spares, and the stall count takes the slice's
  registered reset at its inverter.
* Hung on A0's ``grant_valid`` inverter, the visit-strobe gate and the
  copy of ``advance`` took the grade's worst A0 path (``grant_valid`` to a
  lane's ``underrun``) to +3.7 ps. Both now take the strobe register
  through a spare inverter (+35.4 ps).
* The stitching had run a scan link through a repair inverter of the
  strobe register; moving it behind the visit-strobe gate changed what the
  chain shifts, and the frozen check failed (``spare_24_flop_0 (its cell
  or an input differs)``). Scan-only cells there go back onto the register.
* On the grade's slice a copy of the start term was formed as
  OR2(NAND2(~grant_valid, ~s1_valid), ~sample). Left as A0's, it kept
  ``s1_valid`` in ``start``, and the equivalence check failed (1,423
  registers' next states and 50 bank inputs differ). Its NAND2 now changes
  too.
* On the first A0 layout the B1 top held only +3.0 ps of hold at FF at the
  strip stage behind ``spare_out[0]`` on the slice's views, which read up
  to 18 ps more than flat timing there, so A0's B1 slice takes the grade's
  delay on that port (two inverters and an AO22).

The B1 slice change takes 70 gates and 10 flops (45 and 5 before), and the
grade's 76 and 10, where two lanes form ``head_ready``. On the layouts of
section 3 it leaves +45.7 ps of the bank grant's 364.8 ps in A0's B1 and
+111.3 ps of 386.6 ps in the grade's (flow). The equivalence, frozen and
design checks of both B1 slice configurations passed on the layouts of
commit 96a47ed, whose grade B1 slice is the final one.

5. Sign-off Runs
================

The sign-off command judged the layouts of section 3 in whole runs with
``--record``, several beside each other on one machine, with the verdicts
of the following table. The first run of ``fdg_slice`` was stopped by the
machine's memory running out with five runs at once, and ran again.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Configuration
     - Verdict
     - Figures
   * - ``fdg_slice``
     - SIGNOFF PASS, 28 passed
     - setup +55.4 ps, hold +26.8 ps SS and +7.5 ps FF, 48.5 mW
   * - ``gifu_fdg``
     - every check passed but levels (``no run of its own has judged this
       GDS``), which ran before the slice's second run ended; levels then
       passed alone
     - setup +85.7 ps, hold +48.3 ps SS and +11.4 ps FF; its power left
       out the slices
   * - ``fdg_slice_b1``
     - stopped after 16 checks to map an advance copy that was then
       reverted: electrical failed (slew 331 ps at ``spare_41_mux/A2`` and
       ``spare_44_mux/A2``, limit 320 ps), the other 15 passed
     - slack 36 of 36 items
   * - ``fdg_slice_1100``
     - SIGNOFF PASS, 28 passed
     - setup +42.1 ps, hold +33.8 ps SS and +6.9 ps FF, 53.7 mW
   * - ``gifu_fdg_1100``
     - SIGNOFF PASS, 30 passed
     - setup +12.4 ps, hold +28.4 ps SS and +4.9 ps FF, 439.2 mW
   * - ``fdg_slice_1100_b1``
     - parasitics, electrical and slack only: slew 321 ps at
       ``spare_44_mux/A2``
     - setup +41.6 ps, hold +6.8 ps

Flat timing of the A0 block (``make flat-timing``) gave::

    flat SS func setup_wns +0.055 ns tns 0 hold_wns +0.014 ns unannotated 0 unconstrained 0 time 530 s
    flat FF func setup_wns +0.253 ns tns 0 hold_wns -0.004 ns unannotated 0 unconstrained 0 time 575 s
    flat FF func FAIL: hold slack below 0 (see build/gifu_fdg/checks/flat/FF_func.rpt)

The miss is ``rf_tdata[70]`` to ``head_beat[70]``, -3.7 ps: flat timing
counts the refill inputs' budgets from the block's mean clock arrival
(321.3 ps at FF) and the refill registers take their clock after it. It
stands in ``signoff/pending``. The grade's block (``make flat-timing-1100``)
gave::

    flat SS func setup_wns +0.034 ns tns 0 hold_wns +0.005 ns unannotated 0 unconstrained 0 time 651 s
    flat FF func setup_wns +0.152 ns tns 0 hold_wns -0.007 ns unannotated 0 unconstrained 0 time 565 s

its miss is ``rf_tdata[32]`` to ``tail_beat[32]``, -6.6 ps, with its routed
hold margin of 14 ps.

The project's other checks passed on all eight layouts: scan shift (4 and
35 chains), the four-state reset (1,858 checks, 0 unknown), the SLVT share,
spares, floorplan, drop-in, the base-layer XOR of both B1 revisions (17
layers equal at both levels) and the late-change check of A0 and the grade.

6. Advance Copy and Input Hold
==============================

Two misses of section 5 were mended on the layouts, after commit d7f7c02.

The B1 slice's spare NAND2 that copies ``advance`` for the five lanes'
``head_after`` gates stood beside the strobe gate and drove the five AO22
inputs across the slice, at 331 ps of slew. It now drives one inverter
pair for each side of the slice, placed nearest the middle of that side's
AO22s, and each pair drives its side's lanes (lanes 0 to 2 west of the
copy, 3 and 4 east of it in both B1 slices), so the visit strobe keeps its
single extra load. In the flow's timing the slew at the farthest AO22 input
fell to 111.8 ps, the setup slack through the copy is 182.6 ps (167.8 ps in
the grade's B1) and the B1 grant keeps 41.5 ps (112.1 ps). The change takes
four more gates: 74 in A0's B1 slice, 80 in the grade's (commit d1537ca).

Flat timing of the A0 block at FF missed hold on ``rf_tdata[70]`` by 3.7 ps
with the top's routed hold margin of 18 ps: flat timing reads the block's
inputs some 21 ps lower in hold than the top's routed repair, since it
counts their budgets from the mean arrival of every register, the slices'
among them. The top's flow now times the inputs with a minimum input delay
of minus an allowance, so that hold repair pads them, while sign-off sets
none. The tries on the A0 top are given in the following table (flow, and
flat timing at FF in ``func`` on the sign-off command's extraction of each
top, ``--only parasitics``, with the slice's whole-run parasitics).

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 12 12 20

   * - Allowance
     - Inputs
     - Setup
     - Hold, FF
     - Cell area
     - Flat hold, FF
   * - none
     - (c8a8366)
     - +86.5 ps
     - +18.0 ps
     - 3,073 um2
     - -3.7 ps, ``rf_tdata[70]``
   * - 20 ps
     - ``rf_tdata``, ``rf_tdest``
     - +29.7 ps
     - +18.0 ps
     - 3,100 um2
     - not run
   * - 10 ps
     - ``rf_tdata``, ``rf_tdest``
     - +65.3 ps
     - +18.0 ps
     - 3,065 um2
     - -1.2 ps, ``rf_tvalid`` to ``tail_valid``
   * - 10 ps
     - the refill inputs
     - +58.0 ps
     - +18.0 ps
     - 3,070 um2
     - -1.5 ps, ``sq_line_params[6]`` to ``centre_in[6]``
   * - 10 ps
     - the refill, sequencer and core scan inputs (commit 3db76ad)
     - +48.7 ps
     - +18.0 ps
     - 3,067 um2
     - +3.9 ps, ``rf_tdata[107]``; slice paths +7.5 ps, crossings +18.1 ps

At 20 ps the refill inputs held 39 ps of hold at FF in the top's own
timing, and their setup fell by 57 ps: each ps of hold at FF cost about
2.7 ps of setup at SS. The grade's top at 20 ps ended its routed repair at
-31.9 ps of hold, the first round undone for setup (-1.5 ps). The grade's
refill inputs hold its worst setup after the head gate's enable (+4.2 ps
on ``rf_tdest[2]`` to ``head_beat[130]``, flow), and the 6.6 ps of hold
that flat timing asks would cost them some 18 ps, so the grade takes no
allowance and its top rebuilds equal to ``3c3b4dbb35ca``. Its miss stays in
``signoff/pending``.

The final layouts, those of commit 3db76ad's flow, are given in the
following table by their ``final.def`` SHA-256.

======================  ============  ======================  ============
Layout                  final.def     Layout                  final.def
======================  ============  ======================  ============
``fdg_slice``           55c7ae213401  ``fdg_slice_1100``      414afbaf75a7
``gifu_fdg``            cf64c5b5d297  ``gifu_fdg_1100``       3c3b4dbb35ca
B1 slice                2d4f4891de18  Grade's B1 slice        dcac6e6d91dd
B1 top                  71d03c4945bc  Grade's B1 top          58ff09cc0ed8
======================  ============  ======================  ============

7. Sign-off Runs on the Final Layouts
=====================================

The sign-off command judged the changed layouts in whole runs with
``--record``, at most two beside each other, with the verdicts of the
following table; the runs of ``fdg_slice``, ``fdg_slice_1100`` and
``gifu_fdg_1100`` of section 5 judged layouts that did not change.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Configuration
     - Verdict
     - Figures
   * - ``fdg_slice``
     - SIGNOFF PASS, 28 passed (section 5)
     - setup +55.4 ps, hold +26.8 ps SS and +7.5 ps FF, 48.5 mW
   * - ``gifu_fdg``
     - SIGNOFF PASS, 29 passed
     - setup +50.2 ps, hold +48.1 ps SS and +9.4 ps FF, 396.3 mW, mutants
       93.3% and 95.0%
   * - ``fdg_slice_b1``
     - SIGNOFF PASS, 29 passed
     - setup +52.3 ps, hold +26.8 ps SS and +7.4 ps FF, 48.7 mW, worst
       slew 294.4 ps (a hold buffer)
   * - ``gifu_fdg_b1``
     - SIGNOFF PASS, 30 passed
     - setup +50.1 ps, hold +48.4 ps SS and +9.4 ps FF, 399.0 mW, mutants
       96.7% and 100%
   * - ``fdg_slice_1100``
     - SIGNOFF PASS, 28 passed (section 5)
     - setup +42.1 ps, hold +33.8 ps SS and +6.9 ps FF, 53.7 mW
   * - ``gifu_fdg_1100``
     - SIGNOFF PASS, 30 passed (section 5)
     - setup +12.4 ps, hold +28.4 ps SS and +4.9 ps FF, 439.2 mW
   * - ``fdg_slice_1100_b1``
     - SIGNOFF PASS, 29 passed
     - setup +41.9 ps, hold +33.8 ps SS and +6.8 ps FF, 54.0 mW, worst
       slew 272.8 ps
   * - ``gifu_fdg_1100_b1``
     - SIGNOFF PASS, 30 passed
     - setup +12.2 ps, hold +27.6 ps SS and +5.0 ps FF, 442.2 mW, mutants
       96.7% and 100%, worst slew 312.8 ps (``spare_0_mux/B1``)

The late-change check of the B1 slices stopped before it gave a figure
(``found 6 spare gates that drive the visit strobe's loads`` in the
grade's B1, ``found 2`` in A0's), since the ``head_after`` gates and A0's
strobe inverter, with its scan link, also drive loads outside the spares
that reach registers. It now takes the gate that reaches more than one
register and drives no other such gate (commit 4a642ef), and passed: A0's
B1 slice grant 58.8 ps, visit strobe 52.3 ps; the grade's 133.4 ps and
126.0 ps (bar 0 ps).

The project's checks on the final layouts (the recipes of ``make
signoff``'s checks, run by hand after each top's run) gave the following.

* Flat timing of A0's block: SS setup +55 ps and hold +27 ps, FF hold
  +4 ps in both modes; of A0's B1 block: SS setup +52 ps, hold +27 ps, FF
  hold +4 ps::

      flat FF func setup_wns +0.250 ns tns 0 hold_wns +0.004 ns unannotated 0 unconstrained 0 time 540 s
      flat FF shift setup_wns +0.700 ns tns 0 hold_wns +0.004 ns unannotated 0 unconstrained 0 time 526 s

* Flat timing of the grade's B1 block at 909 ps: SS setup +34 ps, hold
  +6 ps; FF hold -6.0 ps in both modes, on ``rf_tdata[45]`` to
  ``tail_beat[45]`` (``signoff/pending``, row ``flat_hold_refill``)::

      flat FF func setup_wns +0.152 ns tns 0 hold_wns -0.006 ns unannotated 0 unconstrained 0 time 666 s
      flat FF func FAIL: hold slack below 0 (see build/gifu_fdg_1100_b1/checks/flat/FF_func.rpt)

  ``grade-b1-checks`` then left its other checks unrun, since flat timing
  was a prerequisite of the target; they were run by hand, and the three
  check targets now run flat timing beside the others (commit 4a642ef).
* Scan shift of 4 and 35 chains, the four-state reset (1,858 checks, 0
  unknown) and the SLVT share (A0 1.75% and 0.73%, the grade's B1 4.71% and
  8.03%) pass at A0, A0's B1 and the grade's B1; the base-layer XOR gives 17
  layers equal at both levels of both B1 revisions.
* Spares (A0: slice 1.76% and 13.41 um, block 2.05% and 13.64 um) and the
  floorplan checks pass at both A0 levels.
* Late-change paths: A0's slice grant 371.8 ps and visit strobe 385.7 ps,
  top ``STATUS`` 464.1 ps (reserves 300 ps and 280 ps); A0's B1 top
  ``STATUS`` 228.0 ps and the grade's B1 top 127.8 ps (bar 0 ps).

The sign-off command's release runs (``--release``, each in
``build/signoff/CONFIGURATION.release``) on the final layouts gave the
verdicts of the following table. They read the testbench of this work, so
they also judge ``fdg_slice``, ``fdg_slice_1100`` and ``gifu_fdg_1100``
with the directed cases of M14 and M15, which their runs of section 5
predate.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Configuration
     - Release run
     - Figures
   * - ``fdg_slice``
     - SIGNOFF PASS, 29 passed
     - mutants 96.7% and 100% (M15's survivor now caught); every recorded
       figure within 2% of section 5's
   * - ``fdg_slice_1100``
     - SIGNOFF PASS, 29 passed
     - mutants 96.7% and 100%
   * - ``gifu_fdg_1100``
     - SIGNOFF PASS, 31 passed, with the planted fault caught
     - mutants 93.3% and 95.0%; M14's survivor now caught, and the three
       left are those that ``make proofs`` proves equivalent
   * - ``fdg_slice_b1``
     - SIGNOFF PASS, 30 passed
     - mutants 93.3% and 100%
   * - ``fdg_slice_1100_b1``
     - SIGNOFF PASS, 30 passed
     - mutants 93.3% and 100%


8. Not Run
==========

Release runs of ``gifu_fdg``, ``gifu_fdg_b1`` and ``gifu_fdg_1100_b1``, ``make handoff`` on the final
layouts, a ``make signoff`` from a clean checkout, and the comparison of
the tops on their slice views with flat timing were not run in this work.
