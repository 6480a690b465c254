.. ============================================================================
.. design_review.rst
.. Design review findings and their covers
.. ============================================================================

==================================
GIFU-FDG Design Review
==================================

1. Findings
===========

The plan of GIFU-FDG was reviewed before design work, first the architecture
and then the specification. Each finding was shown by a concrete failing
case, and the plan was changed to fix it. The findings are given in the
following table with the test or run that covers each. Testbench runs are
named by their ``+test=`` name in the top-level testbench, the runs of the
B1 testbench by ``B1`` and that name, and records of layout runs by their
title. A cover that is still open says so.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 36 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A stream that holds 16 words in a long run receives one more beat. The
       beat waits in the lane's landing buffer, the lane's credits run out,
       the next beat for the lane blocks the skid buffer, and ``rf_tready``
       stays low for all 32 lanes until the run ends.
     - serious
     - A beat is never held. A beat whose stream has fewer than two free
       slots is dropped and sets ``STATUS.DROP_FULL``, and the memory fabric
       sends only into free slots.
     - full_stream
   * - R2
     - A run of 200 samples that ends its word leaves the buffer empty. Every
       following visit counted as an underrun and kept the run count, so the
       run ended 100 samples late and the next line began with the old
       delay.
     - serious
     - A visit reads the bank only at a run count of zero, and an underrun is
       a run count of zero with an empty buffer.
     - long_run
   * - R3
     - One underrun in the middle of a line made every later code of the
       stream one sample late, and the next line's header was taken one
       sample late as well.
     - serious
     - Every line group starts on a new word with a header. A stream that is
       early holds at its header until the line start, and a stream that is
       late drops the rest of its old group there.
     - underrun, line_edges
   * - R4
     - With a fixed visit in every cycle, a B1 refill that takes a read
       cycle loses that stream's sample. Moving the visit to a later cycle
       needs far more than 30 gates and cannot be done in metal.
     - serious
     - All lanes step on one slice-level visit strobe, which the output
       valid follows. B1 stalls every lane for the displaced cycle with one
       added gate, and the nine cycles without visits absorb the stalls.
     - B1 workload and underrun, B1 sign-off of both levels
   * - R5
     - The core acknowledged an APB read, and a ``core`` reset cleared the
       read data before the bridge sampled it. The read ended with zero data
       and no error, and the first access after the reset failed while the
       bridge still saw the reset.
     - serious
     - An access that a ``core`` reset interrupts ends with
       ``apb_pslverr``. The core side clears its acknowledge and read data
       only while the synchronized request is low, and the end of each reset
       is a fixed cycle count at the ports.
     - apb_core_reset, reset_core, reset_apb, reset_both
   * - R6
     - The B1 underrun flags had no clear path. A clear written at the west
       end reaches slice 7 over about 850 um (about 2 ns of repeated wire),
       and the nearest clock leaf in a lane often belongs to gated stream
       state.
     - serious
     - The B1 flags are spare flops on ungated leaves beside the register
       file, which clears them locally. Each slice's reserved ``spare_out``
       reaches them through the status pipeline, already in A0.
     - B1 underrun, B1 sign-off of both levels
   * - R7
     - The flop count had no landing buffers. Buffers that sustain one lane's
       full refill rate over the credit loop of about 23 cycles to slice 7
       need 2,640 flops a slice, beyond the basis of 6,300.
     - serious
     - Two beats for each lane (about 1,060 flops) carry 64 beats a sample
       period over 32 lanes against the port's 25. A burst to one lane runs
       at two beats a credit loop. The flop basis is 6,500.
     - workload, port_rate, synthesis cell count (Lane Count from the First
       Synthesis)
   * - R8
     - The 150 ps of setup slack kept for the B1 grant logic is too little.
       Five levels of x1 spare gates with 15 um wires take about 170 ps at
       the slow corner, and about 255 ps with the smallest gates.
     - serious
     - The A0 grant and visit-strobe paths keep 300 ps of setup slack at the
       slow corner. The figure is an estimate on the typical-only SRAM
       view.
     - grant and visit-strobe slack before and after the change (B1 Layout
       Change of Both Levels), B1 sign-off of both levels
   * - R9
     - On a 20 um spare grid the centre of a square is 20 um of wire from
       the nearest group, beyond the 15 um reach, and the north port-buffer
       rows had no group.
     - minor
     - The grid is about 14 um, aligned to the bank edges, with groups in
       the north rows and the south strip.
     - spare check on the placed layout of each level
   * - R10
     - The strip's east-west buses were planned on M7, which is a vertical
       layer in the kit.
     - minor
     - The buses run on M4 and M6, and M5 and M7 carry the branches into the
       slices and the power straps.
     - floorplan check (routing layers) and ``make congestion-map``
       (Congestion of the Top's Strip). The top's global route has 3 gcells
       one track over the router's reserve, in the fences of strip stages 4
       and 5, and routes with no DRC marker. Outside the fences at most 2.6%
       of the strip's M2 and M4 gcells reach 90% of capacity, and the
       vertical layers average 22% to 28% there.
   * - S1
     - After an underrun the fabric counts a word as free that the late
       stream has not read, so its next beat is dropped. When that beat held
       a header, the stream takes the following line's header at the line
       start and stays a line ahead.
     - serious
     - Headers carry a 2-bit line tag that the line start matches. The
       fabric counts late words as occupied until the next line start and
       sends no word of line N + 2 before line N + 1 starts.
     - underrun, line_edges
   * - S2
     - The port can deliver 16 refill writes to one slice in a sample
       period. Under the B1 refill priority they stall the slice's visits for
       more than the nine cycles without visits.
     - serious
     - The refill scheduler spaces beats to one slice at least seven cycles
       apart, so a slice takes at most eight refill writes a sample period.
     - port_rate, B1 port_rate
   * - S3
     - Visits delayed by B1 stalls run after the next strobe and would take
       that sample's aperture scale and line centres. At a line start, the
       old line's write-back of a stream could overwrite the new line's
       state.
     - serious
     - The scale, the centres and the line start of a sample travel with its
       first visit, and each stream handles the line start at its own visit.
     - line_edges, B1 line_edges
   * - S4
     - The plan did not say which two channels a stream drives, so the
       slice, the north neighbour and the testbench could each pair them
       differently.
     - minor
     - Pair p of slice s drives channels 16s + p and 255 - 16s - p as words
       2l and 2l + 1, and each slice receives its own index.
     - workload
   * - S5
     - The underrun pulse also fired after reset and after a line's last
       code, when a stream has nothing left to read, so the B1 flag would
       report underruns that did not happen.
     - serious
     - Every line group ends with an end-of-line code, and the pulse is
       raised only between a line start and that code.
     - long_run, B1 long_run

2. Later findings
=================

A second, independent review of the specification worked the following
cases through the refill, line-start, reset and budget rules. The specification and the interface document carry every fix, and the
findings are given in the following table with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 36 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - N1
     - The fabric sent the header of line N + 2 between the strobe that
       starts line N + 1 and the write-back of that line-start visit, which
       still held the record of the line N + 1 header. The new header was
       never recorded, and the stream lost line N + 2.
     - serious
     - A second header word written while one is recorded is held as
       pending and becomes the record when the record clears. A visit that
       drops words moves the read pointer only to the write pointer as it
       stood at the grant, so a header written after the grant stays and is
       recorded.
     - line_edges, underrun
   * - N2
     - A line of exactly N samples never consumes its end-of-line code, so
       the line start drops that word. The fabric had no rule that freed a
       dropped word, and every stream lost one slot a line until its refill
       stopped.
     - serious
     - A word that a line start drops counts as free from sample 2 of the
       new line.
     - workload, line_edges
   * - N3
     - A beat sent inside the sample in which its word was due could be
       written after the stream's visit. The fabric still counted the slot
       as free, so its next beat found the slot full and was dropped.
     - serious
     - A word is late when sent at or after the strobe of the sample before
       its first code is due, and a consumed word counts as free from the
       strobe two samples after the one that consumed it.
     - port_rate, full_stream, underrun
   * - N4
     - An APB read interrupted by a ``core`` reset could end without error
       and with zero data. The acknowledge had already crossed to the APB
       side when the reset cleared the held read data.
     - serious
     - The read-data register of the ``core`` side takes no reset. An
       interrupted access ends with ``apb_pslverr``, or normally with the
       correct data, and never with stale or zero data.
     - apb_core_reset, reset_core
   * - N5
     - With eight B1 refill stalls in a sample, a slice's last write-back
       falls in cycle 32 after the strobe, beyond the one sample of margin
       in the fabric's free-slot count.
     - serious
     - The free-slot rules keep two samples of margin (N3). The north-port
       timing of B1, with idle cycles between pairs and slices no longer in
       step, is stated with the B1 change.
     - port_rate, B1 port_rate and workload
   * - N6
     - The stream state holds 57 flops for each of 64 streams, 3,648 a slice
       against 2,800 in the flop basis. The slice outline of 104 um by
       128 um was sized for 53% utilization, and the corrected count gives
       about 55%.
     - minor
     - The outline is set again from the cell count of the first synthesis.
     - synthesis cell count (Lane Count from the First Synthesis), outline
       goals of both sign-off configurations
   * - N7
     - The pipeline table gave 9 cycles of read latency, which puts the
       first pair at the port 15 cycles after the strobe, against 14 in the
       port timing.
     - minor
     - A pair is at the north port in cycle 8 of its visit, so the read
       latency is 8 cycles and the first pair leaves 14 cycles after the
       strobe.
     - workload
   * - N8
     - The slice had no port budgets, and no port group had a budget for
       clock insertion delay, so the slice and top constraints could not be
       checked against each other.
     - minor
     - The slice port budgets are derived from the top's register stage
       beside each slice. The insertion-delay budget of each port group is
       set with the clock tree.
     - slack and clocks checks of the slice and top sign-off, flat timing
       (Flat Timing of the Top and Its Slices)
   * - N9
     - The address, data and read data that the APB bridge holds across the
       clock domains had no maximum delay, so nothing bounded them below the
       two synchronizer stages of the request that releases them.
     - minor
     - The held buses get a maximum delay below the two synchronizer stages
       of the request.
     - constrained and crossings checks of the top's sign-off
   * - N10
     - A register behind a clock gate that is closed in reset never sees its
       synchronous reset, so stream state and window entries could start
       with stale values.
     - minor
     - Every clock gate in front of stream state or the window table is open
       during reset.
     - reset_core, reset_both
   * - N11
     - Nothing required the sequencer to advance the line tag, so a tag that
       jumps by two makes every stream drop the new line's header as stale.
     - minor
     - The tag advances by 1 modulo 4 at every line start, as a requirement
       on the acquisition sequencer.
     - line_edges, underrun
   * - N12
     - A write interrupted by an ``apb`` reset had no stated outcome, so a
       testbench could not check the register after it.
     - minor
     - Such a write may or may not take effect, and the register holds
       either its old or its new value.
     - reset_apb, registers
   * - N13
     - The reset release counts were stated as exact, but a pin that rises
       inside the synchronizer's setup window is seen one edge later.
     - minor
     - The counts hold outside the setup window and are one edge more
       inside it.
     - reset_core, reset_apb, reset_both
   * - N14
     - An end-of-word code took a whole visit with a delta of 0, so the
       delay was held for a sample at every word end, and a change due in
       that sample could exceed the largest delta of the code after it.
     - minor
     - A visit consumes an end-of-word code together with the code before
       it, so the decoder sees 39 bits from the offset.
     - workload

3. Lane-count change
====================

The lane count was raised from four to five after the first synthesis. The
change was reviewed against the same budgets, and every figure that rests on
the lane count was worked again. The result is given in the following table
with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 36 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - With five lanes the figures that rest on four no longer hold as
       written: 64 beats a sample period over 32 lanes (R7), 3,648 flops of
       stream state (N6), 6.25 bits a sample period for each of 512 streams
       and 21 sample periods of header beats at a line start, chains of
       about 1,600 flops, and the first outline of 104 um by 128 um with two
       banks in each column. At the area of the first synthesis, a slice
       only as high as a column of three banks makes the die about 7.5:1
       against about 6:1.
     - minor
     - Worked again at 40 lanes. With interleaved lanes the credits allow 80
       beats a sample period against the port's 25. The seven-cycle spacing
       still gives a slice at most four beats, or eight writes, a sample
       period, so the B1 stalls stay within the nine cycles without visits.
       Stream state is 4,560 flops and the landing buffers about 1,320. A
       stream's share of the port is 5.0 bits against the encoder's 1.5 to
       3.5, header beats take at least 26 sample periods, and a line shorter
       than about 64 can leave the next line's headers late. The chains stay
       four a slice, about 2,430 flops each. The slice outline is drawn
       again from the first synthesis with an aspect that keeps the die near
       6:1, and is set at RTL freeze.
     - workload, port_rate, floorplan check, outline goals of both sign-off
       configurations

4. Surviving mutants
====================

The mutant draw at the top left five survivors in the bench of eleven runs.
Each was worked through the RTL to the ports. The results are given in the
following table, with the run that now catches each one or the reason that
none can.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - Case
     - Mutant
     - Outcome
     - Reason
     - Covered by
   * - M1
     - Slice 3, stream 5: every stream-busy term but the one of cycle 4
       stuck at 0.
     - caught
     - A refill word may land in the write-back cycle of a visit that
       clears the header record. A header written then is held as pending
       while the record clears, so the next line seeks and loses its words.
     - record_clear
   * - M2
     - Slice 7, stream 11: the stream-busy term of cycle 3 stuck at 0.
     - caught
     - As M1.
     - record_clear
   * - M3
     - Slice 1, stream 12: the stream-busy term of cycle 0 compares with
       stream 13.
     - caught
     - A refill word of stream 12 may land in the grant cycle of a visit
       that does not read. Nothing reads the stream's pointers or record in
       that cycle, and the beat's second word still waits for cycle 5, so
       only the credit, and with it ``rf_tready``, comes a cycle earlier.
       The interface now fixes that timing (GIFU-FDG Interface, section 5.3),
       and the credit rounds of ``record_clear`` hold a beat of every stream
       of one lane in each slice through its busy window with the port full.
       ``rf_tready`` then rises a cycle early.
     - record_clear
   * - M4
     - Slice 6, lane 3: bit 70 of the padded code window, a padding bit,
       inverted.
     - equivalent
     - The offset never exceeds 58, since every code that would pass 58
       ends the word. Bit 70 then reaches only the word-end terms of the
       12-bit and 7-bit codes, whose offset compare is already true.
     - proof-m4_pad_bit
   * - M5
     - Slice 6, lane 1: the ``s3_valid`` term of stream 7's write-back
       select stuck at 1.
     - equivalent
     - The visit index is nonzero only while a visit is granted, and the
       stage indices follow it with their valids. Every clock gate is open
       during reset, and a reset of four cycles clears the indices.
     - proof-m5_writeback_select

The slice's draw, which mutates slice 0 in the top's bench of twelve runs,
left four survivors, and the top's draw two more. When the line's header is
on time, the next line's header is held as pending only when it lands
between the strobe that starts the line and the write-back of its stream's
visit, since the fabric sends no word of the next line before that strobe.
A beat transferred with the strobe in port cycle ``u`` is written in slice
``s`` in cycle ``u + 5 + s`` at the earliest (GIFU-FDG Interface,
section 5.3), while stream ``q`` takes no refill write from cycle
``u + 5 + q``, so only a stream with ``q`` above ``s`` can hold a pending
header there. An earlier stream holds one when
its line's header comes late and the next line's header lands behind it
before the stream's next visit. The line is then decoded from a sample that
the refill timing sets. The case gives no checksum for that line, and the
bench predicts the bank writes of the late streams' beats from their
observed transfers by the credit timing of GIFU-FDG Interface, section 5.3,
lands them in shadow copies of its model in those cycles, and checks every
pair of the line against the one outcome that timing allows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - Case
     - Mutant
     - Outcome
     - Reason
     - Covered by
   * - M6
     - Slice 0: the write valid of entry 10's window decode stuck at 1.
     - equivalent
     - The entry at the held address takes the held data in every cycle.
       The register file changes both only with a window write, so the
       entry already holds them. A core reset of its minimum length clears
       the register file's copy and every broadcast stage with the table,
       so the held pair is zero and so is entry 0. Only a reset of a few
       cycles lets the old pair reach the cleared table.
     - proof-m6_window_enable
   * - M7
     - Slice 0, lane 3, stream 1: the pending valid term of the pending
       select inverted.
     - caught
     - The line 5 header lands behind the late line 4 header and pends.
       Without the pending select it is lost, and line 5 seeks. The other
       change, a third header that replaces the pending one, needs a word
       of line ``N + 2`` before the strobe that starts line ``N + 1``.
     - record_clear
   * - M8
     - Slice 0, lane 0, stream 9: the header valid term of the pending
       select stuck at 0.
     - caught
     - The line 3 header is sent with the strobe that starts line 2 and
       pends. Without the pending select it is lost, and line 3 seeks.
     - record_clear
   * - M9
     - Slice 0, lane 4, stream 9: the pending slot's clock gate enabled in
       every cycle out of reset.
     - caught
     - The pending slot follows the refill write pointer, so the promoted
       record points past the header and the next line starts at the wrong
       word.
     - record_clear
   * - M10
     - Slice 4, lane 0, stream 4: the pending slot's clock gate enable
       stuck at 1.
     - caught
     - As M9, with the pending header of M7.
     - record_clear
   * - M11
     - Slice 5, lane 3, stream 0: the header term of the pending select
       stuck at 0.
     - caught
     - As M7.
     - record_clear

The equivalent survivors M4 to M6 are proved on their own units by the jobs in
``tb/proofs``, which ``make proofs`` runs. Each job plants its mutation in a
copy of the RTL file made at run time, with the mutated line behind a
define. The term proof shows, without a bound, that the mutated term equals
the clean one in every state that the clean unit reaches after a reset of
its minimum length. For M6 it shows instead that the write which the
mutated enable adds leaves entry 10 as it was. The planted unit then
follows the clean unit's trace in every cycle, so its outputs are those of
the clean unit. Where the solver reaches far enough, a miter also runs the
clean and planted units side by side and compares their outputs where
their readers take them (the bank address with the enable, the write data
with a write, the decoded pair with ``s4_valid``), since the landing
buffer's data registers take no reset.

The units and the input rules of each job are given in the following
table. Inputs that the table does not name are left free, which covers
every legal sequence of them.

======  ===========================================  ==========================================
Case    Unit                                         Input rules (GIFU-FDG Interface)
======  ===========================================  ==========================================
M4, M5  visit control and lane of one slice, behind  slice reset of at least 4 cycles
        the slice's port and reset registers, with   (section 9.1), ``scan_en`` at 0
        the bank data free                           (section 2.5), a beat to the lane only on
                                                     a credit and 7 cycles after the last
                                                     (section 10.2)
M6      core reset synchronizer and distribution,    ``core_rst_n`` low for at least 32 cycles
        register file, configuration stages to       (section 9.1), ``scan_en`` at 0
        slice 0, and the slice's decode and window   (section 2.5)
        table
======  ===========================================  ==========================================

The clock gates run on the kit cell's simulation model, a latch and a gate,
so each cycle takes two solver steps. The M5 term is checked outside reset
only. In reset the select reaches just the header slot's multiplexer, whose
pending input is zero from the first reset edge on, so a difference that
the first edge leaves is written over by the second. Every job holds tasks that must fail.
A reset one edge short of the minimum must give a counterexample for M5 and
M6, and so must a reset of one edge for M4. The M5 job also runs the clean
lane against itself with that short reset, which must show no difference,
so the miter's counterexample comes from the planted term. For M4 the term must also fail
with pad bit 64 inverted instead of bit 70, which a run code read at an
offset of 53 or more does reach. A reach task must find a trace to the case
that each term proof guards, so the rules are seen to allow it. The results
are given in the following table. Depths and cycles count from the first
cycle of the reset.

===================  ===================  =========  =================  ========
Job                  Task                 Depth      Result             Time (s)
===================  ===================  =========  =================  ========
m4_pad_bit           term                 unbounded  proved             17
m4_pad_bit           term_short_reset     unbounded  fails in cycle 1   20
m4_pad_bit           bit64                90         fails in cycle 63  197
m4_pad_bit           reach                40         found in cycle 27  53
m5_writeback_select  term                 unbounded  proved             11
m5_writeback_select  term_short_reset     unbounded  fails in cycle 3   17
m5_writeback_select  miter                15         no difference      72
m5_writeback_select  miter_short_reset    15         fails in cycle 6   33
m5_writeback_select  control_short_reset  15         no difference      117
m5_writeback_select  reach                25         found in cycle 15  38
m6_window_enable     term                 unbounded  proved             44
m6_window_enable     term_short_reset     unbounded  fails in cycle 6   8
m6_window_enable     miter                80         no difference      225
m6_window_enable     miter_short_reset    80         fails in cycle 7   30
m6_window_enable     reach                55         found in cycle 43  16
===================  ===================  =========  =================  ========

The lane miters reach only 15 cycles within two minutes, the reset and the
first ten cycles after it, so they check the harness and the planting and
the term proofs carry the result. M4 has no miter, since a stream needs
about 60 cycles to read a code past offset 52. An unbounded run of the M5
miter as a whole did not finish in 20 minutes, nor one of the M6 miter in
five, and neither is part of the jobs.

The B1 draws left two more survivors besides M6, which the B1 slice's draw
drew again. Neither is reached by a legal input, and each is proved
equivalent by a job of its own, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - Case
     - Mutant
     - Outcome
     - Reason
     - Covered by
   * - M12
     - B1 slice, lane 2: ``prep_valid`` stuck at 1 in the grant stage's
       ``grant_run`` term. The draw names the net by lane 0's port, since
       one net of the visit control feeds every lane, and changes lane 2's
       term alone.
     - equivalent
     - ``grant_run`` reaches only the stage copies of the run bit and from
       them ``run_next``, which a stream takes only in a write-back cycle,
       with ``s3_valid`` set, or in reset, when it is forced to 0. The
       strobe loads ``prep_valid`` on the same advance as ``grant_run``, and
       the valid travels with the run bit, so a ``grant_run`` that differs
       always comes with ``s3_valid`` low and is never written. Only
       ``scan_en`` high, which the functional mode holds at 0, reaches it.
     - proof-m12_grant_run
   * - M13
     - B1 top, slice 3, product 7: bit 22 of ``carry_a`` stuck at 1 in
       ``carry_a & row[3]`` of the aperture product.
     - equivalent
     - The stuck bit adds 2 to the power 23 to the product, which alters the
       inside test only by wrapping a product of at least 58,720,256. Over
       every distance (0 to 1,023) and scale the outcome changes only for
       distances of 897 or more. Slice 3's word 7 never sees more than 828,
       the mirror position of visit 0 less a centre of 0, since the slice
       index is tied to 3 at the top.
     - proof-m13_aperture_carry

The B1 jobs read the checkout's RTL with the B1 patch applied, copied at
run time in the same way as for the B1 flow. Every lane is an instance of
the one unit, so the M12 job's single planted lane stands for lane 2. Its
term proof feeds the planted grant stage from the clean lane's
``prep_run`` and shows, without a bound, that the planted run bit of cycle
3 (``s3_run``) equals the clean one in every cycle in which a stream takes
it, that is with ``s3_valid`` outside reset. The run bit reaches no other
state, so the planted lane follows the clean lane's trace. The M13 planted
copy adds the stuck bit in word 7 of the product loop only. Its term tasks
show that the clean and planted apertures give the same north words while
word 7's distance stays at or below a limit, for any slice index, scale,
centres and window table. The distance task shows that slice 3 never gives
word 7 a distance above the limit. A miter compares every north output of
slice 3's two apertures with no limit on the distance, which joins both
parts in one check.

In the M13 term and miter tasks the planted aperture reads the clean copy's
held centres and scale. Its own registers take the same data on the same
gated edges, so they equal the clean ones from the first load, before which
no valid word reads them. The first cycle resets both copies and loads the
scale. Past the held registers the aperture has no feedback, and the north
words written in a cycle follow from the inputs four cycles earlier and
from the held values, which a load sets to any value. The checks of cycles
1 to 6 therefore cover every later cycle, so a depth of 7 cycles is
complete. That argument, and the sharing of the held registers, are
reasoned in the job file and not checked by the solver. The term tasks
compare ``nb_valid`` and word 7's weight, since the other words and the
delays come from the same logic in both copies. The window table holds
free fixed contents, so an equal weight means an equal inside flag and,
inside the window, an equal index. The units and input rules of the B1
jobs are given in the following table.

======  ===========================================  ==========================================
Case    Unit                                         Input rules (GIFU-FDG Interface)
======  ===========================================  ==========================================
M12     B1 visit control and lane of one slice,      slice reset of at least 4 cycles
        behind the slice's port and reset            (section 9.1), ``scan_en`` at 0
        registers, with the bank data and the        (section 2.5), a beat to the lane only on
        other lanes' ``displace`` free               a credit and 7 cycles after the last
                                                     (section 10.2)
M13     slice configuration register and aperture    ``cfg_slice_index`` tied to 3
        of one slice, with a window table of free    (section 10.2), ``scan_en`` at 0
        fixed contents                               (section 2.5)
======  ===========================================  ==========================================

The M12 term must fail with ``scan_en`` left free, since an open gate lets
a stream take the run bit outside a write-back. Its reach task must find a
trace in which the planted ``grant_run`` differs from the clean one, which
happens when visit 15 advances while stream 0 holds a run. For M13 the term
must fail with a limit of 897, and the distance task must fail with the
slice index left free. Its reach task must find the distance 828, which
visit 0 with a centre of 0 gives. The results are given in the following
table, with depths and cycles counted from the first cycle of the reset
(for M13, the first cycle of the run).

===================  ===================  =========  =================  ========
Job                  Task                 Depth      Result             Time (s)
===================  ===================  =========  =================  ========
m12_grant_run        term                 unbounded  proved             7
m12_grant_run        term_scan            40         fails in cycle 24  25
m12_grant_run        reach                40         found in cycle 25  14
m12_grant_run        miter                15         no difference      119
m13_aperture_carry   term                 7          no difference      160
m13_aperture_carry   term_above           7          fails in cycle 4   219
m13_aperture_carry   distance             unbounded  proved             1
m13_aperture_carry   distance_any_slice   5          fails in cycle 1   2
m13_aperture_carry   reach                5          found in cycle 1   2
m13_aperture_carry   miter                7          no difference      385
===================  ===================  =========  =================  ========

The M12 miter ends before any ``grant_run`` differs, since the first such
cycle is cycle 25, so it checks the harness and the planting and the term
proof carries the result. The M13 counterexample above the limit has a
distance of 897 and a scale of 65,520, whose product of 58,771,440 passes
58,720,256, so the stuck bit wraps it to 51,184, inside the window.
``make proofs`` ran all five jobs, four at a time, in 16 minutes, and
every task gave the result of the tables.

The draws on the RTL with the third-header rule and the stale-record jump
(GIFU-FDG Specification, section 4.3) left two more survivors that a legal
input reaches. Each is now caught by a directed case of ``record_clear``,
as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - Case
     - Mutant
     - Outcome
     - Reason
     - Covered by
   * - M14
     - Slice 2, lane 4, stream 7: the pending valid term of the record
       select (``~stream_header_valid[q] | stream_pending_valid[q]``) stuck
       at 1.
     - caught
     - The stream seeks through lines 0 and 1 and waits at its recorded
       line 2 header. The line 3 header is sent first with the strobe that
       starts line 2 and is written five cycles before the stream's
       line-start visit is prepared. The mutant records it over the line 2
       header, so line 2 starts at the line 3 header and the stream waits
       (delay 0 from sample 39).
     - record_clear
   * - M15
     - Slice 0, lane 1, stream 15: bit 3 of the stream's pending slot
       inverted in the pending slot select of the visit preparation.
     - caught
     - Only a line-start jump past a stale record reads that select. Pair
       15's last visit of a line ends six cycles before the next line
       starts, too close for two beats, so the headers of lines 15 and 16
       share one beat. The pending header sits in slot 1, and the mutant
       jumps to slot 9, which the stream never wrote (delay 0 from
       sample 569).
     - The stale-record case of ``record_clear`` for pair 15

5. B1 review
============

The B1 provisions were checked against the requirements in an independent
review of the plan. Each case was worked cycle by cycle from a strobe in
port cycle ``u``, where the first visit is granted in ``u + 6`` and the next
sample starts in ``u + 30``. The delays were recomputed from the kit's
slow-corner Liberty for x1 LVT gates, with 0.17 fF and 32 ohm per um of wire.
The fixes taken are in the specification and the B1 patch, and the runs
named are those of the B1 testbench. The findings are given in the
following table with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 36 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1-1
     - Lane 2's head stream holds two words while visit 0 reads. The stall
       runs from the ``head_fill`` flop through the compare, ``urgent`` and
       ``displace`` (4 gates), about 80 um to the visit control, the OR of
       five lanes (3 gates), the cap and the strobe gate: about 430 ps more
       than the A0 strobe register's path, 455 ps with 5% OCV, against the
       300 ps kept and the 255 ps planned.
     - serious
     - Measured on the routed B1 slice: the stall path keeps 59.9 ps at
       the slow corner by the flow's timing, since the cap joins the
       strobe gate and the compare reuses A0's ``head_ready`` gate. The
       B1 slice's sign-off gives 51.2 ps of setup, on an A0 path. ``urgent``
       stays unregistered; the spare flop a lane remains the fallback.
     - B1 testbench run workload (function), the B1 slice's sign-off
       (timing)
   * - B1-2
     - A sample meets nine urgent writes. After the eighth stall
       ``stall_count`` is 8, and in the ninth lane 0 has ``displace`` high
       while ``stall`` is low. If lane 0's bank follows ``displace`` it
       writes, the visit advances with its valid high and decodes a word
       that was never read. If it follows ``stall`` the slice-wide OR
       reaches every bank's pins in the grant cycle, later still than in
       B1-1.
     - serious
     - Fixed without a gate: each lane's bank read stays ``visit_strobe &
       grant_read``. Past the cap the strobe stays high, so the read wins
       and no refill writes in that lane.
     - B1 testbench run workload reaches eight stalls in a sample, and in
       the last sample of its second line slice 2 meets five beats and asks
       for a ninth. The read of visit 15 must win, so its pair leaves
       exactly eight cycles late, and the refused beat must still reach
       pair 8's line start in the next sample.
   * - B1-3
     - Line N ends and line N + 1 starts at strobe ``u + 25``. Sample u has
       eight stalls, so visit 15 is granted in ``u + 29`` and decodes in
       ``u + 32``, while the new start in ``u + 30`` loads the new tag and
       line-start flag. Only the centres and the scale travel with a visit,
       so stream 15 takes line N + 1's header as current, clears the
       record, and its line start finds none: underrun and a lost line.
     - serious
     - No fault in the RTL. Decode reads ``line_tag``, which is loaded as
       visit 0 enters cycle 2, not at the start. With eight stalls the old
       visit 15 reads the tag, the centres and the scale two cycles before
       the new sample's visit 0 replaces each, and its preparation precedes
       the start. The specification gives the cycles.
     - B1 testbench run workload, eight stalls in the last sample of a
       line
   * - B1-4
     - Synthesis merges the ``STATUS`` select into the clear gates of
       ``DROP_FULL`` and ``DROP_LANE`` and the read multiplexer, and the
       start term into the strobe logic. No net then carries the ``STATUS``
       write strobe, its read select, ``grant_read`` or the start's
       ``s1_valid`` input, and B1 must decode ``apb_paddr`` again from
       spare gates, about 15 more.
     - moderate
     - No change, since the A0 netlist is frozen. The layout change takes
       the ``STATUS`` write strobe and read select from the terms that feed
       the ``DROP`` bits and the read data registers, so no decode is
       repeated, and equivalence with the B1 RTL shows that the taps are
       right.
     - B1 underrun, equiv and rtl checks of the B1 sign-off
   * - B1-5
     - The slice's change counts about 68 gates and 4 flops against the 30
       gates of the hand-off sheet. With flops that give only an inverted
       output the capped counter takes about 24 gates, not 20, and B1-2
       adds 5, about 77 in all. The content of a spare group is not given,
       so the 4 flops at the visit control and the 8 at the west end
       cannot be checked against the groups within reach.
     - moderate
     - Counted again with inverted-output flops: about 73 gates and 5
       flops in the slice, about 48 gates and 8 flops at the top. The cap
       needs no lane gate and ``spare_out[0]`` adds one flop. The figure
       stays over the sheet's 30 gates because of the five lanes and the
       stall count. The layout change's own count replaces it.
     - spare count of the layout change (Spare Gates of the Slice's B1): 45
       gates and 5 flops a slice. Open: over the sheet's 30 gates, row
       ``b1_gate_count`` of the pending list
   * - B1-6
     - In a stall cycle the text says no lane reads, but the logic table
       gates only the visit strobe, so every other lane repeats its read.
       Stopping those reads would take the stall to all five banks' pins
       in the same cycle.
     - minor
     - Text corrected to the logic: each lane's bank read takes the
       slice-wide visit strobe, so no lane reads in a stall cycle, and the
       stall reaches every bank's pins. That path is B1-1.
     - B1 testbench run workload
   * - B1-7
     - ``spare_out[0]`` is an OR of the lanes' underrun flops through
       spare gates to the south pin, about 155 um from lane 2. It fits the
       570 ps by estimate (about 400 ps), but breaks the rule that every
       slice port is registered.
     - minor
     - Fixed: ``spare_out[0]`` is registered in one spare flop beside the
       south pins.
     - B1 testbench run underrun
   * - B1-8
     - The specification gives as the reason for bits 15:8 that A0 reads no
       register wider than 16 bits, yet ``ID`` reads ``0x46440005`` and
       ``STATUS`` reads ``SPARE`` in bits 31:16.
     - minor
     - Fixed: the reason given is that A0 writes no field above bit 15.
     - none
   * - B1-9
     - A beat lands between two visits of a stream that ran empty, so its
       underrun happens once and does not repeat. A clear can meet it, and
       a layout change in which the clear wins passes every planned run,
       since the plan holds that such a case cannot be made at the ports.
     - minor
     - Fixed in the testbench: single underruns step one cycle at a time
       across a clear in every slice, and a flag must read set exactly when
       its underrun reached it in or after the cycle of the clear.
     - B1 testbench run underrun, clear sweep

6. Review of the 1.1 GHz grade
==============================

The plan of the 1.1 GHz grade (GIFU-FDG Specification, section 10.4) was
reviewed against the requirements and the locked limits of the grade, by
recomputing its budgets at a period of 909 ps from the measured figures of
the A0 sign-off runs. The review found the port budgets, the crossing
bound, the reset lengths, the APB wait states at 11 core cycles an ``apb``
period, the IR drop at 5.5 mW a bank and the throughput at 44 MS/s sound.
Its findings are given in the following table with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 36 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The slice's worst path, ``u_aperture.s5_distance[61]`` to
       ``s6_carry_in[6]``, uses 918.7 ps of the 970 ps after uncertainty at
       1.0 GHz (+51.3 ps). At 909 ps it has 879 ps, so A0's layout would
       miss by about 40 ps. The top's worst path, a refill input into the
       scheduler's head register, keeps its 550 ps outside and misses by
       about 8 ps.
     - serious
     - The specification states the loss, and the grade's layout must
       recover it with the RTL frozen and the outline fixed, by cell choice
       (SLVT at 1.89% of the slice's cells against 25%) and placement.
       Another aperture stage would change the RTL and the north timing, and
       would need a review of its own.
     - Closed in the grade's layouts (record Layouts of the 1.1 GHz Grade,
       runs S3 and T6): the slice's sign-off gave +121.7 ps on the aperture
       path, synthesized at 909 ps with SLVT allowed, and the top's
       +8.3 ps on the refill inputs, with LVT port buffers, SLVT refill
       clock gates and the hold padding that flat timing needs. Flat timing
       of the block at 909 ps gave +46 ps of setup at SS and +4 ps of hold
       at FF.
   * - G2
     - The grant and visit-strobe paths of A0's slice keep 334.8 ps and
       338.6 ps of setup slack at 1.0 GHz. At 909 ps that is about 244 ps,
       below the 255 ps that the B1 logic needs (GIFU-FDG Specification,
       section 8.4), so the B1 change mapped on the A0 slice would miss by
       about 37 ps on the grant path.
     - serious
     - The grade was first planned as A0 only. Its B1 (GIFU-FDG
       Specification, section 10.5) rebuilds the slice with a reserve of
       360 ps and SLVT spare gates, reviewed in section 7.
     - Closed in the grade's B1 (record Layouts of the Grade's B1): the
       slice keeps 390.6 ps and 386.5 ps on the bank grant and the visit
       strobe (run G6), and the B1 change leaves them at 103.1 ps and
       85.0 ps, timed at SS on the sign-off parasitics; the configurations
       ``fdg_slice_1100_b1`` and ``gifu_fdg_1100_b1`` and their sign-off
       runs

7. Review of the grade's B1
===========================

The plan of the grade's B1 (GIFU-FDG Specification, section 10.5) was
reviewed against the requirements by timing the release databases at SS
and FF on their sign-off parasitics, and by parsing the netlists and
layouts of the A0, B1 and grade slices. The review found the hold of the
stall count's loops (52.1 to 95.0 ps at FF in release 1.0's B1) and of the
underrun register (68.6 ps) sound, and the spare grid, its 80 groups,
1.79% of cell area and 13.52 um reach the same in the grade, so that the
frozen lists of the B1 configurations carry over. The B1 testbench checks
its port timing in cycles and takes the period at run time. Its findings
are given in the following table with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 36 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The grade's slice and top are built again, with SLVT spare gates,
       so their base layers differ from release 1.1's. The grade's B1 is
       metal-only against the new A0 layouts, not against release 1.1's.
     - serious
     - Release 1.1's layouts cannot take the change (section 10.5), so
       release 1.2 replaces them. The release notes say so, and the base
       layers of the grade's B1 are compared with those of release 1.2's
       grade.
     - The base-layer XOR of each level of the grade's B1 against its A0,
       and GIFU-FDG Release Notes
   * - H2
     - A reserve of 300 ps at 909 ps was not shown to be reachable. A0's
       slice with the same reserve ends at about 244 ps and 248 ps at
       909 ps, and release 1.1's keeps 235.4 ps and 173.3 ps, while the
       aperture path keeps +101.8 ps (flow).
     - serious
     - The slice was placed and globally routed with the reserve before it
       was routed. With 300 ps it kept 321.3 ps and 314.4 ps at global
       route (run G5), and with 360 ps 374.7 ps and 382.2 ps (run G6),
       with the worst path at +19.4 ps there.
     - Runs G5 and G6 (record Layouts of the Grade's B1), and the
       late-change check on the routed slice
   * - H3
     - The B1 layout script stops on release 1.1's slice: the repairs put
       a buffer behind the strobe register, so the script finds no
       ``AND2`` on its output.
     - serious
     - The script follows buffers and hold cells that the repairs added
       when it looks for A0's gates, and changes every copy of the start
       term's ``OR3`` that the repairs made. The A0 slice has neither, and
       its B1 layout is unchanged.
     - The B1 layout change of runs G5 and G6, and the byte-for-byte
       rebuild of release 1.0's B1
   * - H4
     - The spare groups of the B1 change are fixed numbers. In release
       1.1's slice lane 4's head registers lie 14.7 um from group 42 (5.3 um
       in A0), and its ``AND3`` to group 34 takes 41.1 um of wire against
       24.8 um in A0.
     - minor
     - The groups stay those of A0, which the frozen lists name. The need
       was measured again on the grade's own layout, and the reserve was
       raised to cover it (run G6).
     - The late-change check of the grade's B1
   * - H5
     - The top's hold padding of 32 ps was set from the mean clock arrival
       of release 1.1's slice. A new slice moves that mean, while flat hold
       at FF is +4.5 ps.
     - serious
     - Flat timing of the rebuilt grade is read before its B1 change, and
       the padding is set again if the flat hold falls below zero.
     - Flat timing of the grade and of its B1 at FF and SS
   * - H6
     - B1 configurations copied from A0's would keep the slice's port
       budgets of 0.40 ns, a design file at 1.0 ns and the 1.0 GHz B1 slice
       views.
     - serious
     - The configurations take the grade's port budgets of 0.3636 ns, B1
       design files at 0.909 ns and the grade's B1 slice views.
     - The lock and design checks of both configurations
   * - H7
     - At 909 ps six sample periods are not a whole number of ``apb``
       periods, so the underrun clear's cycle moves between the steps of
       the clear sweep. Its expected flags, worked out for 1.0 GHz, failed
       9 of 16 steps, and with a strobe on core cycle 0 the offsets of -1
       and -6 cycles from the clear are never met, so slices 0 and 5 see
       no underrun one cycle before it.
     - minor
     - The bench now works out each step's clear cycle from the core edges
       after that step's setup edge, which passes at both periods. The
       missing offsets stay a listed weakness of the bench at 909 ps.
     - The B1 bench's ``underrun`` run at both periods
   * - H8
     - A ``make signoff`` of eight configurations, each run after the
       other, takes about 5.4 hours. No memory figure shows that a slice's
       run fits beside a top's.
     - serious
     - ``make signoff`` runs two jobs at a time with the tops one after
       another. A top's run beside a slice's took at most 34 GiB of the
       machine's 47 GiB, sampled every 15 seconds, and the grade's top took
       65 minutes with other runs beside it, so the whole run is planned at
       four and a half to five hours.
     - The clean ``make signoff`` of eight configurations, timed
   * - H9
     - The late-change check covered the slice only, so the top's 280 ps
       could not be checked, and it gave no visit-strobe figure in B1.
     - minor
     - The check covers both levels, and in B1 it times the visit strobe
       through the spare gate that drives the strobe's loads.
     - The late-change check of all eight configurations
   * - H10
     - The 720 SLVT spare gates are 2.0% of the 36,044 cells that the SLVT
       share counts, not 2.5%.
     - minor
     - Corrected in the specification.
     - The SLVT share check

8. Review of the header record and B1 grant repairs
===================================================

The repairs of the header record (GIFU-FDG Specification, section 4.3) and
of the B1 grant (section 11.3), with the spare-cell mapping of the B1
slice, were reviewed against the requirements and GIFU-FDG Interface by
working cases cycle by cycle in directed and random simulations of the
slice, and by a gate-level comparison of both routed B1 slices with the B1
RTL (0 mismatches in five runs of 7,939 to 19,939 cycles with 89 to 254
stalls each, against 83 on release 1.0's B1 RTL). The third-header rule,
``head_low`` against the fill with its first word for every fill from 0 to
16, ``head_after`` gated by ``advance`` in single and double stalls, at the
start cycle, at visits 14 and 15 and past the stall cap, the polarity of
the spare flop, the tied B terms of each ``AO22`` and the order of the
nearest-free search were found sound, and a formal comparison of the A0
slice before and after the move of ``head_after`` proved 32,468 of 32,468
points equal. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 36 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J1
     - Line ``N``'s header is recorded after line ``N``'s last visit, and
       line ``N + 1``'s header is pending at its strobe ``u``, with line
       ``N + 2``'s beat sent at ``u + 16``. The line-start visit of
       ``N + 1`` jumps to the stale record, drops it and seeks, and line
       ``N + 1`` is one sample late (delay 0 at its sample 0, then 2000 to
       2008).
     - serious
     - The record and the pending header keep the low bit of their tag.
       A line-start visit that finds a record with a tag other than the
       line's and a pending header jumps to the pending header (section
       4.3, and case K1 of section 9).
     - The directed stale-record cases of ``record_clear``, for pairs 4,
       0 (whose visit is prepared in the start cycle) and 15
   * - J2
     - A stall in cycle ``c`` keeps the stream of the visit prepared in
       ``c`` busy in ``c``, although the stall moves its cycle -1 to
       ``c + 1``. A waiting beat of another lane for that stream is written
       a cycle later than a literal reading of the interface gives, and its
       credit returns later (once in about 30,000 cycles of random
       traffic).
     - minor
     - The stall is decided only in cycle ``c``, a cycle after the busy
       window for ``c`` is set, so no logic can keep the literal rule.
       GIFU-FDG Interface, section 11.1, now states the rule that the
       grant keeps.
     - No directed test of a second lane's beat across a stall was
       written; the review's random runs saw the stated rule kept
   * - J3
     - Specification 4.4 said that the head's free slots are prepared with
       a read pointer advance and the head's own first word. A0's
       ``head_fill`` counts neither.
     - note
     - Section 4.4 says what ``head_fill`` counts and why neither is
       needed in A0.
     - None, a document
   * - J4
     - The testbench's model and the reference model follow the RTL's
       header rule, so a fault of that rule is seen only where the rule's
       outcome differs from the interface's.
     - note
     - The directed stale-record cases also check every sample of the
       line against delays taken from the line's own codes, which follow
       GIFU-FDG Interface, section 8, and not the record rule.
     - ``record_clear``

9. Review of the header tag and of the B1 terms in A0
=====================================================

The tag rule of the header record (GIFU-FDG Specification, section 4.3)
and the B1 terms that A0 now forms (section 11.3), with the B1 slice's
spare-cell script, were reviewed against the requirements and GIFU-FDG
Interface apart from their design. The review worked cases
cycle by cycle in directed simulations of the slice, compared the routed
B1 slices of both grades and the routed A0 slices with their RTL at gate
level (0 mismatches in runs of 839 to 9,939 cycles with up to 1,276 stalls
and 92 samples at the stall cap), and proved with SBY (k-induction, depth
4) that ``advance`` is high and ``start & s1_valid`` low in every cycle of
A0 after reset, so that A0's outputs do not change. The stale-record case
in sixteen arrangements and tag offsets, lines of one sample, the landing
time of the new line's header across the visit's window, stalls that
repeat a line-start preparation and the B1 mapping by hand were found
sound. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 36 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K0
     - A stream with no group in line ``N + 1`` holds line ``N``'s stale
       record and line ``N + 2``'s header as pending at the line start of
       ``N + 1``. A jump past the record that cleared both headers found
       line ``N + 2``'s header, waited and kept the stale record, whose tag
       shares its low bit with line ``N + 2``'s. At that line's start the
       visit jumped back to it, and the read pointer ran a lap ahead.
     - serious
     - A jump that finds the next line's header makes the pending header
       the record (section 4.3). Found in the working tree before any
       layout.
     - The no-group case of ``record_clear``, pair 12 of lane 2 of
       slice 6
   * - K1
     - Line ``N``'s late header is sent after line ``N + 1``'s header,
       before the strobe of ``N + 1``. Line ``N + 1`` consumes its own
       record, line ``N``'s header becomes the record, and at the line
       start of ``N + 2`` its tag shares the low bit with the line's, so
       line ``N + 2`` starts one sample late.
     - note
     - Open. GIFU-FDG Interface, section 5.2, does not state that a
       stream's groups are sent in line order. Either that rule or both
       tag bits in each slot (32 flops a lane) closes the case.
     - None yet
   * - K2
     - The testbench's model and the reference model followed the stale
       mark, so no case could show the fault or its mend.
     - minor
     - Both models follow the tag rule, and ``record_clear`` holds the
       cases of record Header Tag, B1 Terms in A0 and the Grade's Flat
       Hold, section 1.
     - ``record_clear``
   * - K3
     - Specification 4.1, 4.3, 11.3 and case J1 of section 8 still gave
       the stale mark and ``head_low`` as a spare flop.
     - note
     - The documents give the tag rule and the terms in A0.
     - None, a document
   * - K4
     - The B1 script checks the two inputs of the ``strobe_blocked`` gate,
       but not that ``s1_valid`` reaches ``start`` by no other path, and
       ``head_low`` is kept only as the driver of ``low_fill_read``.
     - note
     - In both B1 netlists ``s1_valid`` reaches no load of ``start``, and
       the sign-off command's equivalence check of each B1 slice compares
       every register with the B1 RTL.
     - Equivalence check of ``fdg_slice_b1`` and ``fdg_slice_1100_b1``
