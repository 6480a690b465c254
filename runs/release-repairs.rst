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
FF for hold, with four threads. The runs were made on the working tree
between commits 1e9c04f and the commit that adds this record.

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

6. Not Run
==========

Whole runs of ``gifu_fdg_b1``, ``fdg_slice_1100_b1`` and
``gifu_fdg_1100_b1``, the rest of ``fdg_slice_b1``'s run, flat timing and
the late-change check of the B1 blocks, the comparison of the tops on
their slice views with flat timing, and a ``make signoff`` from a clean
checkout were not run in this work.
