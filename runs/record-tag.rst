.. ============================================================================
.. record-tag.rst
.. Run record: header tag, B1 terms in A0 and the grade's flat hold
.. ============================================================================

=====================================================
Header Tag, B1 Terms in A0 and the Grade's Flat Hold
=====================================================

Simulations at the block's ports showed that the stale-record repair of
record Repairs of the Header Record and B1 Grant left one case of its
fault: a line ran one sample late although its header was in the buffer at
the stream's line-start visit. The same layouts had also grown the B1
slice change to 74 spare gates and 10 flops and left flat hold of the
1.1 GHz grade at -6.6 ps at FF. This record gives the tests, the changes
and the layouts that mend the three, and the runs that judged them, failed
ones too.

Figures marked *flow* are the layout flow's own timing at SS for setup and
FF for hold, with four threads. The runs were made on the working tree
between commits 152ad56 and the commit that adds this record.

1. Stale Record Held Alone
==========================

A header of line ``N`` sent before the strobe of line ``N + 1`` can be the
only header that a stream holds in the slice's start cycle of line
``N + 1``, recorded after the stream's last visit of line ``N``, while line
``N + 1``'s header lands after that cycle and before the stream's
line-start visit. The stale mark, set in the start cycle only for streams
that held two headers, missed the case. The count of headers held cannot
tell such a record from line ``N + 1``'s own header recorded in time, but
the header's tag can. Each record and pending slot now keeps the low bit of
its tag, and a line-start visit jumps past a record whose tag is not the
prepared sample's when a pending header follows it (GIFU-FDG
Specification, section 4.3).

The low bit alone was first cleared with both headers at every such jump.
A stream with no group in line ``N + 1`` then found line ``N + 2``'s header
behind the stale record, waited at it and kept the stale record, whose tag
shares its low bit with line ``N + 2``'s. At that line's start the visit
jumped back to the stale record, ran its read pointer a lap ahead of its
write pointer, and sample 0 came out wrong. A jump that finds the next
line's header now makes the pending header the record.

The directed cases of the following table were added to the run
``record_clear``, which the sign-off command's twelve runs already hold.
Each fails on the RTL named and passes on the final one in A0 and B1.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Case (lines)
     - Fails on
     - First error
   * - Record held alone, pending after the start cycle (18 to 20)
     - the RTL of commit 152ad56
     - sample 596 slice 3 pair 10 word 6: delay 0, expected 1009 from the
       observed refill timing (28 errors)
   * - No group in line ``N + 1`` (21 to 23)
     - the tag rule clearing both headers at every jump
     - sample 629 slice 6 pair 12 word 4: delay 244, expected 274 from the
       observed refill timing (4 errors)
   * - Pending header promoted with its tag (24 to 29)
     - a record tag taken from the refill word at a clear, planted in a
       scratch copy
     - sample 647 slice 4 pair 12 word 2: delay 638, expected 520 from the
       observed refill timing (48 errors)
   * - Stale record whose partner stream holds no header (30 to 32)
     - mutant 28 of the top's draw, ``prep_pending`` of slice 1 reading
       stream ``prep_index ^ 4``
     - sample 694 slice 1 pair 6 word 4: delay 0, expected 2584 from the
       observed refill timing (40 errors)

The third case covers a weakness that the first round of cases left: the
planted fault passed all twelve runs before it. The fourth case came after
the whole runs of section 4, whose top draw left that mutant; the drawn
mux is lane 2's, since the lanes share the select net. All twelve runs
pass in A0 and B1, with 31.7 s and 32.2 s of simulation against the
command's 40 s before the fourth case, and 37.4 to 42.9 s in three runs
with it on a machine loaded with other runs. The slice's mutant draw catches 29 of 30 (control 20 of 20), and its
one survivor is the window-table write enable (case M6 of GIFU-FDG Design
Review, section 4).

2. B1 Terms in A0
=================

The B1 slice change had grown to 74 spare gates and 10 flops in A0's B1 and
80 and 10 in the grade's, with the repairs of the urgent compare and of the
busy window. A0 now forms every B1 term that has a lane's registers behind
it (``head_low``, ``low_fill_read``, ``head_ready``, and ``head_blocked``
through ``advance``, which is always high in A0), and keeps ``start``,
``strobe_blocked`` and an ``underrun_any`` register as nets of their own.
The layout change builds the displace OR, the stall count and its cap, the
visit-strobe gate and the ``spare_out[0]`` inverter from spares: 24 gates
and 4 flops in both B1 slices.

The first layouts needed the following, each found by a failed search or a
thin path (flow).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - B1 grant
     - Worst setup
     - Kept
   * - One kept ``urgent`` term (AND5 after ``head_ready``) in each lane
     - -9.8 ps
     - -11.3 ps
     - no
   * - ``head_ready`` and ``low_fill_read`` apart, joined in the spares
     - +24.8 ps
     - +24.8 ps
     - no
   * - The unloaded kept gates at x2 LVT, held through the repairs
     - +104.8 ps
     - +65.9 ps
     - yes

* The repairs removed the inverter of a kept ``underrun_any`` net and the
  gates of ``strobe_blocked`` and ``start``, since nothing loads them in
  A0 (``no net underrun_any``, ``no net u_visit_control.strobe_blocked``).
  A0's floorplan step now marks the kept nets do-not-touch, and the script
  takes the underrun register's own output.
* On the grade's slice the script found no OR3 of the start term (``no
  start gate of the sample strobe``). The start term is now the kept
  ``strobe_blocked`` net, whose ``s1_valid`` input moves to the net on its
  ``grant_valid`` input, both traced to their registers.
* The repairs sized the lanes' unloaded AND5 down to x1, 124 ps with the
  wire to the stall OR. A0's floorplan step gives each unloaded kept gate
  its x2 LVT twin and holds it.
* On the grade's B1 slice the stall reached a ``head_blocked`` register
  through ``advance`` 2.6 ps late with the grade's 360 ps of late-change
  reserve. The grade now keeps 400 ps (grant +76.1 ps, worst setup
  +22.9 ps, flow).

A0's own slice read 366 ps of slew at ``scan_out[3]`` of every slice in
the top's sign-off timing against 320 ps: the chains' output buffers stand
by their last flops in the north rows. A0's slice now takes the grade's
stage that buffers each scan output by its pin on the routed layout.

3. Grade's Flat Hold
====================

The tree balances each slice's clock pin on the latest register of its
view, so the slices' registers took the edge 22 ps (SS) and 11 ps (FF)
before the mean of the top's own registers. Flat timing counts the port
budgets from the mean over all registers and read the refill inputs' hold
that much below the top's own sign-off. Three tries were made on the
layouts of commit 152ad56, with the figures of the following table (ps;
flow, the sign-off command's timing of the top, and the project's flat
timing on extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Try
     - Top setup SS
     - Top hold FF
     - Flat hold FF
     - Flat setup SS
   * - None (152ad56)
     - +12.4
     - +4.9
     - -6.6
     - +34
   * - Slice pins given a 23 ps latency target in the tree build
     - +2.2
     - +1.7
     - +5.0
     - -2.9
   * - The same at 18 ps
     - not routed, -40.3 on the global routes
     -
     -
     -
   * - One buffer ahead of each slice's pin after the tree (kept)
     - +12.3
     - +7.2
     - +7
     - +11

With the buffer (a BUFx12, +21 ps at SS and +12 ps at FF on the routes)
the flat mean stood within 3 ps of the top's at both corners, and the
grade's B1 block also held +7 ps of flat hold at FF. A0 sets no buffer, and
its top rebuilds equal.

On the grade slice of commit a968ebe the same enable read -45.8 ps on the
global routes, past the router's entry bar of -40 ps, since the buffer
also moves the mean that the input budgets count from (-32.0 ps without
it). The global routes read that path some 35 ps below the extracted
ones, so the grade's bar is now -50 ps. That top finished at +11.8 ps of
setup and +14.1 ps of hold at FF (flow), and flat timing missed hold at FF
by 4.7 ps in func mode, on ``rf_tvalid`` to
``u_refill_scheduler.head_valid``, with the slices at +7 ps and the
crossings at +7 ps::

    core   mean arrival    322.7 ps  reference u_slice_6/gen_lane[1].u_lane.gen_stream[14].steer[11]$_SDFF_PP0_/CLK
    Startpoint: rf_tvalid (input port clocked by core)
    Endpoint: u_refill_scheduler.head_valid$_SDFF_PP0_
                      30.158    5.084  343.750 ^ u_refill_scheduler.head_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                        -4.679   slack (VIOLATED)

The grade slice of commit 32f8f20, whose placement caps the fanout for
the scan enable's tree, gave a top at +5.9 ps of setup and +14.2 ps of
hold at FF (flow, +0.4 ps on the global routes). Flat timing of that
block at FF in func mode holds, with the core mean arrival at 315.2 ps::

      slice        163960     +0.424      0.000    163949     +0.006
      top            6914     +0.152      0.000      6900     +0.007
      crossing       3882     +0.326      0.000      3903     +0.035
    flat FF func setup_wns +0.152 ns tns 0 hold_wns +0.006 ns unannotated 0 unconstrained 0 time 551 s

The third try therefore closes the hold miss on the grade's block, in
shift mode too (+6 ps). Flat setup at SS now misses by 2.2 ps in func mode,
on ``rf_tdata[47]`` to ``u_refill_scheduler.head_beat[47]`` (top group;
slices +50 ps, crossings +147 ps; shift mode +252 ps), since the later
mean moves the refill inputs' budgets later too. Flat timing of the
grade's B1 block was not run on these layouts.

4. Sign-off Runs and Checks
===========================

The sign-off command judged the layouts of commits a968ebe (A0 and B1)
and 32f8f20 (the grade's slices, on the testbench with the fourth case of
section 1) in whole runs with ``--record``, with the verdicts of the
following table. The tops'
runs read their slices' passing runs on the same streams.

======================  ==========================  =========================================
Configuration           Verdict                     Figures
======================  ==========================  =========================================
``fdg_slice``           SIGNOFF PASS, 28 passed     setup +82.7 ps, hold +3.4 ps FF, 48.3 mW
``fdg_slice_b1``        SIGNOFF PASS, 29 passed     setup +79.4 ps, hold +2.9 ps FF, 48.6 mW
``gifu_fdg``            SIGNOFF PASS, 29 passed     setup +62.7 ps, hold +16.4 ps FF, 395.3 mW
``gifu_fdg_b1``         SIGNOFF PASS, 30 passed     setup +62.7 ps, hold +16.3 ps FF, 398.0 mW
``fdg_slice_1100``      SIGNOFF PASS, 28 passed     setup +50.5 ps, hold +6.3 ps FF, 53.1 mW
``fdg_slice_1100_b1``   SIGNOFF PASS, 29 passed     setup +38.2 ps, hold +6.3 ps FF, 53.4 mW
``gifu_fdg_1100``       not run
``gifu_fdg_1100_b1``    not run
======================  ==========================  =========================================

The mutant draws left these survivors: in ``fdg_slice`` and
``fdg_slice_b1`` the window-table write enable (M6); in ``fdg_slice_b1``
also ``low_fill_read``'s read term stuck at 1, which adds stalls that the
B1 testbench's bound of eight a sample accepts; at the top the padding bit
(M4), the write-back select (M5), an aperture carry and, new,
``prep_pending`` of slice 1 reading stream ``prep_index ^ 4``, which the
fourth case of section 1 now catches. The B1 slice's new survivor has no
test yet.

The project's checks passed on A0's and B1's layouts: flat timing (SS
setup +63 ps, hold +30 ps; FF hold +7 ps, both modes, A0 and B1), scan
shift (4 and 35 chains), four-state reset (1,858 checks, 0 unknown, A0 and
B1), SLVT share (slice 2.28%, top 1.20%), spares (slice 1.75%, farthest
site 13.47 um; block 2.05%), floorplan, late change (A0 grant 368.0 ps,
visit 403.0 ps, STATUS 475.6 ps; B1 grant 119.3 ps, visit strobe 79.4 ps,
STATUS 249.8 ps) and base layers (17 layers equal at both levels).

5. Not Run
==========

* The whole runs of the grade's tops and the release runs
  (``--release``) of all eight configurations, ``make handoff`` and
  ``make signoff`` from a clean checkout.
* The grade's project checks but flat timing of the grade's block: flat
  timing of the grade's B1 block, scan shift, reset, Vt share,
  spares, floorplan, drop-in, late change and base layers.
* The comparison of the tops timed on their slice views with flat timing.
* A directed case for the B1 slice's new mutant survivor and for case K1
  of GIFU-FDG Design Review, section 9. The whole runs of A0 and B1 on the
  testbench with the fourth case of section 1.
