.. ============================================================================
.. interface.rst
.. GIFU-FDG ports, transfers and registers
.. ============================================================================

=========================================
GIFU-FDG Interface
=========================================

1. Design
=========

GIFU-FDG turns compressed delay streams from the memory fabric into one
focusing delay and one aperture weight for each of 256 channels and
``LANES`` receive lines in every 25-cycle sample period. The acquisition sequencer
paces it with a sample strobe and line starts on the south edge, the memory
fabric refills it through an AXI4-Stream port on the west edge, and an APB3
port on the west edge holds its configuration and status. The delays and
weights leave on the north edge, within the footprint of the slice that makes
them. The east edge has no pins.

The ``core`` clock (``core_clk``) runs at 1.0 GHz, 25 times the ADC sample
clock, and the ``apb`` clock (``apb_pclk``) runs at 100 MHz, asynchronous to
it. Every port except the APB port and ``apb_presetn`` belongs to ``core``.

Cycles are counted at the ports. Cycle ``u`` is the clock period in which an
input is high, and the rising edge that ends it samples it. A valid/ready
transfer takes place at a rising edge at which both are high. Reset timing
counts rising edges from an edge of the reset pin, in the clock named.

This document gives ``LANES = 5``, so ``W = 2 x LANES = 10`` north words for
each slice. Widths that follow ``LANES`` are written with ``W`` or
``LANES``, and ``LANES`` may be built from 3 to 6.

2. Ports
========

2.1 North, beam-summing neighbour
---------------------------------

The north ports are given in the following table. Slice ``s`` drives its own
bits, which lie within its footprint.

================  ====  ================  ============================================
Port              Dir   Width             Function
================  ====  ================  ============================================
``nb_valid``      out   8                 bit ``s`` for slice ``s``
``nb_delay``      out   8 x W x 13        slice ``s`` word ``w`` at bits ``(sW + w) x 13`` up
``nb_weight``     out   8 x W x 12        slice ``s`` word ``w`` at bits ``(sW + w) x 12`` up
================  ====  ================  ============================================

2.2 West, refill stream
-----------------------

The refill port is an AXI4-Stream slave with the signals in the following
table. It has no ``TLAST``, ``TKEEP``, ``TSTRB``, ``TID`` or ``TUSER``.

================  ====  ======  ================================================
Port              Dir   Width   Function
================  ====  ======  ================================================
``rf_tdata``      in    128     two code words for one stream
``rf_tdest``      in    10      ``{slice[2:0], lane[2:0], stream[3:0]}``
``rf_tvalid``     in    1       beat valid
``rf_tready``     out   1       beat accepted, from a register
================  ====  ======  ================================================

2.3 West, APB
-------------

The APB port is an APB3 slave in the ``apb`` domain. Its signals are given
in the following table.

================  ====  ======  ================================================
Port              Dir   Width   Function
================  ====  ======  ================================================
``apb_pclk``      in    1       APB clock, 100 MHz
``apb_presetn``   in    1       APB reset, low active, asynchronous
``apb_psel``      in    1       select
``apb_penable``   in    1       access phase
``apb_pwrite``    in    1       1 for a write
``apb_paddr``     in    12      byte address
``apb_pwdata``    in    32      write data
``apb_prdata``    out   32      read data
``apb_pready``    out   1       transfer ends
``apb_pslverr``   out   1       transfer failed
================  ====  ======  ================================================

2.4 South, acquisition sequencer, clock, reset and scan
-------------------------------------------------------

The south ports are given in the following table. ``core_clk`` and
``core_rst_n`` sit at the centre of the edge.

====================  ====  ======  ============================================
Port                  Dir   Width   Function
====================  ====  ======  ============================================
``sq_sample``         in    1       sample strobe, one cycle in 25
``sq_line_valid``     in    1       line start offered
``sq_line_ready``     out   1       line start accepted, from a register
``sq_line_params``    in    64      line centres and tag (section 3.2)
``core_clk``          in    1       core clock, 1.0 GHz
``core_rst_n``        in    1       core reset, low active, asynchronous
``scan_en``           in    1       1 in scan shift, 0 in function
``scan_in``           in    35      chain inputs
``scan_out``          out   35      chain outputs
====================  ====  ======  ============================================

Bits ``4s + 3`` to ``4s`` of ``scan_in`` and ``scan_out`` carry the four
chains of slice ``s``. Bits 32 and 33 carry the top's two ``core`` chains and
bit 34 its ``apb`` chain. No chain mixes the two clock domains.

2.5 Port timing
---------------

The port budgets are given in the following table. Each budget counts from
the mean clock arrival at the port registers, and every minimum delay is 0.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF.

=================  =====  ============  ============  =====================
Ports              Mode   Input delay   Output delay  Clock
=================  =====  ============  ============  =====================
``nb_*``           func                 400 ps        ``core``
``rf_t*``          func   550 ps        550 ps        ``core``
``sq_*``           func   450 ps        450 ps        ``core``
``apb_*``          func   4 ns          4 ns          ``apb``
every port         shift  3 ns          3 ns          both at 100 MHz
=================  =====  ============  ============  =====================

``scan_en`` is constant in each mode (0 in ``func``, 1 in ``shift``) and has
no budget. The reset pins are asynchronous and are synchronized inside the
block.

3. Acquisition sequencer
========================

3.1 Sample strobe
-----------------

``sq_sample`` must be high for exactly one cycle in every 25. The strobes
may pause, for example between acquisitions, and the first strobe after a
pause starts a sample. A strobe in cycle ``u`` starts one sample, in which
every slice emits its 16 pairs on the north port (section 4). A strobe that
comes less than 25 cycles after the last strobe that started a sample is
ignored. It starts no visits, the sample count does not advance, and a
pending line start waits for the next strobe. Elsewhere in this document a
strobe is one that starts a sample, and samples are counted by such strobes.

3.2 Line start
--------------

A line start is a transfer on ``sq_line_valid`` and ``sq_line_ready`` with
``sq_line_params``. ``sq_line_valid`` and ``sq_line_params`` must stay
unchanged from the cycle in which ``sq_line_valid`` rises until the transfer.
``sq_line_ready`` does not depend on ``sq_line_valid``.

A line start transferred in cycle ``t`` applies at the first strobe in a
cycle ``u > t``, and that sample becomes sample 0 of the new line. A transfer
in the same cycle as a strobe therefore applies at the next strobe.
``sq_line_ready`` is low from cycle ``t + 1`` until that strobe, and rises
again 1 to 4 cycles after it. The sequencer holds one line start, so a second
line start waits for ``sq_line_ready``, and each strobe applies at most one
line start. The shortest line is one sample.

The fields of ``sq_line_params`` are given in the following table.

=========  =================================================================
Bits       Field
=========  =================================================================
9:0        centre of line 0, quarter element pitches, unsigned
19:10      centre of line 1
29:20      centre of line 2
39:30      centre of line 3
49:40      centre of line 4
51:50      line tag, which the headers of the line's code groups carry
63:52      reserved, ignored
=========  =================================================================

The centre of line ``l`` lies at bits ``10l + 9`` to ``10l``. With six lanes
the tag follows the sixth centre at bits 61:60. With three or four lanes
the tag stays at bits 41:40, and with three the bits of line 3 are ignored.

A stream tells the next line's header from a stale one by its tag, so the
tag must advance by 1 modulo 4 at every line start. The first line start
after a ``core`` reset may carry any tag.

The sample count ``n`` is 0 at the strobe that applies a line start and
advances by one at every strobe that starts a sample, up to 16,383. The
aperture of sample ``n`` follows the aperture rule of GIFU-FDG
Specification, section 5, from ``n``, ``FNUM``, ``DEPTH_STEP`` and the
line's centres.

4. North output
===============

In every sample, slice ``s`` emits 16 pairs ``p = 0`` to 15 on 16 cycles of
``nb_valid[s]``. In the ``k``-th cycle of a sample in which ``nb_valid[s]``
is high, the slice carries pair ``p = k`` (counting from 0). Its words are
given in the following table.

===========  ==============================  ===============================
Word         Channel                         Line
===========  ==============================  ===============================
``2l``       ``16s + p``                     ``l``
``2l + 1``   ``255 - 16s - p`` (mirror)      ``l``
===========  ==============================  ===============================

A delay is unsigned in eighths of a sample period. A weight is unsigned and
is 0 for a channel outside the aperture. ``nb_delay`` and ``nb_weight`` carry
no meaning while ``nb_valid`` is low.

For a strobe in cycle ``u``, pair ``p`` is valid in cycle ``u + 14 + p`` in
every slice, so all eight slices emit in the same cycles and ``nb_valid`` is
low for the 9 cycles before the next sample. The north neighbour must still
take words by ``nb_valid`` and not by their cycle, because the B1 stepping
may insert up to eight idle cycles into a slice's 16 valid cycles, each slice
on its own.

5. Refill stream
================

5.1 Transfers
-------------

A beat carries two consecutive code words for one stream. ``rf_tdata[63:0]``
is the earlier word and ``rf_tdata[127:64]`` the later one. ``rf_tdest``
selects slice, lane and stream, where stream ``p`` of lane ``l`` of slice
``s`` belongs to pair ``p`` and line ``l``. ``rf_tdata`` and ``rf_tdest``
must stay unchanged from the cycle in which ``rf_tvalid`` rises until the
transfer.

The fabric sees no credits. A two-beat skid buffer takes the port, and
``rf_tready`` is high whenever it has room. The beat at its head moves on
only while its lane holds a credit and no beat has moved on to the same slice
in the previous six cycles, so ``rf_tready`` falls when the head waits for
either. Beats of one stream keep their order. The order of the bank writes
of different streams is free.

The port takes at most one beat a cycle, 25 beats a sample period. It keeps
that rate only when the fabric interleaves its beats, as the following
table gives.

==============================  ============================================
Traffic                         Highest rate
==============================  ============================================
beats to one slice              one beat in 7 cycles
beats to one lane               two beats in one credit loop (about 23
                                cycles for slice 7, fewer for nearer slices)
beats over all 40 lanes         one beat a cycle
==============================  ============================================

A beat is in time for a visit of its stream when its words have been written
to the stream's buffer by cycle -2 of the visit. The cycles of the writes
follow from section 5.3, but they depend on the other beats in flight and on
the visits that read, so the fabric keeps each stream ahead of its visits by
the rules of section 5.2.

5.2 Memory fabric rules
-----------------------

Each stream has a buffer of 16 words. After a ``core`` reset every stream's
buffer is empty. The fabric keeps its own count of each stream's free slots
by the following rules, in which sample 2 of a line is the second strobe
after the strobe that starts the line, even when a later line has started
by then.

* A word whose last code the stream consumes in sample ``j`` counts as free
  from the cycle of the strobe of sample ``j + 2``. An end-of-word code is
  consumed in the same sample as the code before it.
* A word that the start of line ``N + 1`` drops counts as free from the
  strobe of sample 2 of line ``N + 1``.
* A word of line ``N`` is late when its beat is transferred at or after the
  strobe of the sample before the one in which its first code is due. It
  counts as occupied until the strobe of sample 2 of line ``N + 1``.

The second sample of margin covers the refill path and the visit stalls of
the B1 refill priority. The fabric

* sends a beat only into two free slots,
* sends no word of line ``N + 2`` before the strobe that starts line
  ``N + 1``,
* sends no word of line ``N`` after the strobe that starts line ``N + 1``,
* starts every line group of a stream on a new word with a header, which may
  be either word of a beat.

Every line start needs a header beat for each of the 640 streams, which is
at least 26 sample periods of port time. Beside a read load of 3 bits a
stream and sample (15 beats a sample period) the port has about 10 beats a
sample period to spare, so a line shorter than about 64 sample periods can
leave the next line's headers late, and the next line starts with
underruns.

A beat that breaks the first rule is dropped as section 8 gives. The delays
of a stream whose beats break the other rules are undefined until its next
line start that finds its header in the buffer.

5.3 Credit timing
-----------------

The refill path has a fixed number of register stages, so the credit returns
and ``rf_tready`` follow exactly from the transfers at the port, the strobes
and the visits that read. For a strobe in cycle ``u``, visit ``k`` of every
slice is granted in cycle ``u + 6 + k``, and cycle ``i`` of that visit is
cycle ``u + 6 + k + i``. The steps of a beat for stream ``q`` of a lane of
slice ``s`` are given in the following table, with every cycle counted at the
ports.

======================================  =====================================================
Step                                    Cycle
======================================  =====================================================
Transfer at the port                    ``t``
Moves on from the skid buffer           ``x``, the first cycle from ``t + 1`` in which the
                                        beat is at the head, its lane holds a credit and no
                                        beat has moved on to slice ``s`` in the six cycles
                                        before
Lane's credit count one lower           from ``x + 1``
Ready at the head of the landing        ``h``, the later of ``x + 4 + s`` and ``p' + 2``,
buffer                                  where ``p'`` is the cycle in which the lane's
                                        previous beat left it
First and second word written           the first two cycles from ``h`` in which the lane
                                        may write stream ``q``
Leaves the landing buffer               ``p``, the cycle of the second word
Lane's credit count one higher          from ``p + 3 + s``
======================================  =====================================================

The lane may write a word of stream ``q`` in every cycle except the
following, for every strobe in a cycle ``u``.

* Cycle ``u + 5``, in which the slice prepares visit 0.
* The grant cycle ``u + 6 + k`` of a visit ``k`` that reads, which is a line
  start that finds its header or a read (GIFU-FDG Specification,
  section 4.2).
* Cycles ``u + 5 + q`` to ``u + 10 + q``, which are cycles -1 to 4 of the
  stream's own visit (GIFU-FDG Specification, section 4.4).

A beat whose stream has fewer than two free slots is dropped instead, in the
first cycle from ``h`` outside cycles -1 to 4 of its stream's visits, and
that cycle is ``p``. A beat for a lane at or above ``LANES`` leaves the skid
buffer in the first cycle from ``t + 1`` in which it is at the head, and
takes and returns no credit. ``rf_tready`` is high in a cycle exactly when
the skid buffer holds fewer than two beats in that cycle, where a beat is
held from the cycle after its transfer to the cycle in which it moves on.

For example, with a strobe in cycle ``u``, a beat for stream 12 of slice 1
transferred in cycle ``u + 11`` moves on in ``u + 12`` and is ready in
``u + 17``, cycle -1 of its visit. If no visit of the lane reads, its words
are written in ``u + 23`` and ``u + 24``, and its credit counts again from
``u + 28``. When that beat and the next to the lane hold both credits and
the skid buffer holds two more beats for the lane, the head moves on in
``u + 28`` and ``rf_tready`` rises in ``u + 29``.

In B1 a word may also take the grant cycle of a reading visit when its stream
holds two words or fewer, and each stall moves the later grants of its slice
by one cycle (section 11.1).

6. APB
======

6.1 Transfers
-------------

An access is an APB3 transfer of one 32-bit word. Its setup phase is one
cycle with ``apb_psel`` high and ``apb_penable`` low, and its access phase
follows with ``apb_penable`` high until ``apb_pready`` is high at a rising
edge. ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` must stay unchanged
through both phases. ``apb_prdata`` and ``apb_pslverr`` are valid only in the
cycle in which ``apb_pready`` is high. A read that ends with ``apb_pslverr``
carries no data. Outside a reset, ``apb_pclk`` may stop while no access is
in progress.

6.2 Wait states
---------------

The bridge passes one access at a time to the ``core`` domain by a
four-phase request and acknowledge, each through a two-flop synchronizer.
The number of wait states is therefore not fixed. Its bound is derived in the
following table, with edge 0 the rising ``apb_pclk`` edge that ends the setup
phase.

================================================  ============================
Step                                              Time
================================================  ============================
request raised, address and data held             edge 0
request synchronizer in ``core``                  2 to 3 ``core`` cycles
core access, acknowledge and read data held       at most 5 ``core`` cycles
acknowledge at the first synchronizer flop        edge 1, as 8 ns < 10 ns
acknowledge out of the second flop                edge 2
``apb_pready`` high                               edge 3 at the latest
transfer ends                                     edge 4 at the latest
================================================  ============================

An access therefore has 2 to 3 wait states when ``apb_psel`` was low for at
least one cycle before its setup phase. An access whose setup phase follows
the end of the previous access directly can find the previous acknowledge
still falling through its synchronizer. It then starts one cycle later and
has at most 4 wait states. These bounds hold while ``core_clk`` runs at
1.0 GHz, or at the 1.1 GHz of the faster grade (GIFU-FDG Specification,
section 10.4), and neither domain is in reset. An access that a ``core`` reset meets
follows section 9.2.

7. Registers
============

The registers are 32 bits wide at byte addresses. They are given in the
following table. Unused bits read as zero, and writes to them have no effect.

==============  ================  ======  ==============  ========================================
Address         Name              Access  Reset           Fields
==============  ================  ======  ==============  ========================================
``0x000``       ``ID``            RO      ``0x46440005``  31:16 block identifier, 15:0 ``LANES``
``0x004``       ``STATUS``        RW1C    0               0 ``DROP_FULL``, 1 ``DROP_LANE``, 31:16 ``SPARE``
``0x008``       ``FNUM``          RW      0               7:0 f-number, 4 fraction bits
``0x00C``       ``DEPTH_STEP``    RW      0               15:0 depth a sample in element pitches, 16 fraction bits
``0x100-1FC``   ``WINDOW``        WO      0               11:0 weight of entry ``(address - 0x100) / 4``
==============  ================  ======  ==============  ========================================

The accesses behave as the following table gives. Every access listed ends
without ``apb_pslverr``.

==============  ===============================  ================================================
Register        Read                             Write
==============  ===============================  ================================================
``ID``          ``0x46440000 + LANES``           no effect
``STATUS``      sticky bits and ``SPARE``        1 clears ``DROP_FULL`` or ``DROP_LANE``, 0 keeps it
``FNUM``        value written                    sets the f-number
``DEPTH_STEP``  value written                    sets the depth step
``WINDOW``      zero                             sets the entry in every slice
==============  ===============================  ================================================

An access to any other address, including one that is not a multiple of 4,
ends with ``apb_pslverr`` and has no effect.

``DROP_FULL`` is set when a slice drops a beat for a full stream, and
``DROP_LANE`` when the top drops a beat for a lane at or above ``LANES``.
Each is set within 64 ``core`` cycles after the beat's transfer at the port
when no beat ahead of it waits for a credit. ``SPARE`` shows ``spare_out`` of
slice ``s`` in bits ``17 + 2s`` and ``16 + 2s``. It reads as zero in A0.
Bits 15:2 read as zero in A0, and in B1 bits 15:8 hold the sticky underrun
flags of the slices (section 11.2).

A write to ``WINDOW`` has reached the table of every slice when its access
ends, and all eight slices take it in the same cycle. A write to ``FNUM`` or
``DEPTH_STEP`` has reached the aperture-scale divider when its access ends.

8. Meeting requests
===================

The following table gives the outcome wherever two requests can meet on one
address or resource, and where the order between them is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Refill write and a visit's read on one bank in the same cycle
     - The read wins and the write waits in the lane's landing buffer for a
       cycle without a read. The ports see only a later credit return and a
       lower ``rf_tready``, as section 5.3 gives. In B1 the refill wins once
       its stream holds two words or fewer, and the slice's visits stall for
       that cycle.
   * - A beat to a stream with fewer than two free slots
     - The whole beat is dropped when it reaches the head of its lane's
       landing buffer, ``DROP_FULL`` is set and the lane's credit returns.
       Every other stream and lane goes on undisturbed.
   * - A beat to a lane at or above ``LANES``
     - The beat is dropped at the head of the skid buffer without a credit,
       and ``DROP_LANE`` is set. Nothing else changes.
   * - A ``STATUS`` clear and a drop event in the same ``core`` cycle
     - The event wins and the bit stays 1. A drop is never lost. Whether a
       drop during the clear's access phase is cleared is free.
   * - A ``FNUM`` or ``DEPTH_STEP`` write during a line
     - The divider takes the new value at its next start. A write whose
       access ends before the strobe of sample ``n`` sets ``A(n + 1)`` and
       later scales. One whose setup phase ends after the strobe of sample
       ``n`` sets no scale before ``A(n + 2)``. Between the two, the first
       scale that it sets is free.
   * - A ``WINDOW`` write during a line
     - A table read of the same entry in the same cycle gets the old value.
       The weights of the sample in which the write lands can mix old and
       new values, so the table is written between lines.
   * - Line start against a late stream
     - A stream that has not reached its end-of-line code drops the rest of
       the old group. If the new line's header is written into its buffer
       before cycle -1 of the stream's first visit of the line (section
       5.3), the stream starts at the header and is exact from sample 0,
       whatever header of the old line it still holds.
   * - Line start against an underrun
     - If the header has not arrived, the stream drops its buffer and emits
       its held delay until the header arrives. It then follows the line
       from the header on, late by the samples it missed, until the next
       line start.
   * - Underrun during a line
     - The stream emits its held delay and steering offset, and is one
       more sample late from then until the next line start. Weights are not
       affected.
   * - A stream that reaches the next line's header before the line start
     - The stream holds at its header and emits its held delay until the
       line start, and is exact from sample 0 of the new line.
   * - Two line starts
     - The second waits for ``sq_line_ready``, which returns only after the
       strobe that applies the first (section 3.2).
   * - A line start transfer and a strobe in the same cycle
     - The line start applies at the next strobe.
   * - A strobe less than 25 cycles after a strobe that started a sample
     - Ignored (section 3.1).
   * - An APB access and a ``core`` reset
     - The access ends with ``apb_pslverr`` and no effect, or, when the
       ``core`` side had finished it before the reset reached it, normally
       with correct data. It never ends normally with stale data or with
       data that the reset cleared (section 9.2).
   * - An APB access and an ``apb`` reset
     - The access ends within two ``apb_pclk`` edges or is abandoned. A write
       that it carried may or may not take effect (section 9.3).
   * - A beat or line start in flight and a ``core`` reset
     - It is lost. The credits restart at two for each lane.

9. Resets
=========

9.1 Reset rules
---------------

Each reset pin is asynchronous and passes through a two-flop synchronizer of
its own domain. The rules of each reset are given in the following table.
Edges are counted from the rising edge of the reset pin, in the clock named.
Every edge count in section 9 holds when the pin changes outside the setup
window of the flop that first samples it, and is one edge more otherwise.

==================  ==============================  ==============================================
Reset               Minimum length                  Ports accept again
==================  ==============================  ==============================================
``core_rst_n``      5 ``apb_pclk`` periods and      ``rf_tready`` and ``sq_line_ready`` high after
                    32 ``core_clk`` periods         the 6th ``core_clk`` edge, a strobe after that
                                                    edge starts a sample and one up to that edge
                                                    may or may not, and an APB access whose setup
                                                    phase follows the 4th ``apb_pclk`` edge ends
                                                    normally
``apb_presetn``     4 ``apb_pclk`` periods          an APB access whose setup phase follows the 3rd
                                                    ``apb_pclk`` edge ends normally
==================  ==============================  ==============================================

The ``core`` reset is long enough for the bridge to see it through its
synchronizer and end an access in flight, and for the reset to reach every
slice through its distribution stages. When both resets are applied, each
keeps its own rules, and an APB access ends normally once both allow it.

9.2 Core reset
--------------

A ``core`` reset clears the slices, the refill scheduler, the sequencer, the
divider and the register file. After it every stream is empty and waits for
a line start, with delay and steering offset 0, every lane holds two credits,
no line start is pending, ``n`` is 0, and every register and window entry
holds its reset value. The bank contents are not cleared, but no stream
reads them. The ``apb`` side keeps running.

``rf_tready`` and ``sq_line_ready`` are low from the 4th ``core_clk`` edge
after ``core_rst_n`` falls at the latest, and ``nb_valid`` from the 10th.
A beat or line start transferred in between is lost, and a sample that is
running is cut short. After the reset ``nb_valid`` stays low until the first
sample that a strobe starts. Until the first line start the delays are 0 and
the weights are free.

An APB access meets a ``core`` reset as the following table gives. Edges are
``apb_pclk`` edges counted from the falling or the rising edge of
``core_rst_n``.

================================================  ======================================
Setup phase of the access                         Outcome
================================================  ======================================
before the 4th edge after the fall                normal with correct data, or
                                                  ``apb_pslverr`` and no effect (free)
from the 4th edge after the fall to the rise      ``apb_pslverr`` and no effect
from the rise to the 4th edge after it            normal, or ``apb_pslverr`` and no
                                                  effect (free)
after the 4th edge after the rise                 normal
================================================  ======================================

An access in progress when ``core_rst_n`` falls ends no later than the 4th
``apb_pclk`` edge after the fall, or earlier within its bound of
section 6.2. An access whose setup phase follows the fall ends within the
bound of section 6.2. A read that ends normally carries the value that the
``core`` side read before the reset reached it, never stale data or data
that the reset cleared. A write that ends with ``apb_pslverr`` may have
reached its register before the reset, which then clears it.

9.3 APB reset
-------------

An ``apb`` reset clears only the APB side of the bridge. The ``core`` side
sees the request fall and clears its acknowledge, and the registers keep
their values. Refill, sequencer and north traffic go on undisturbed.

From the 2nd ``apb_pclk`` edge after ``apb_presetn`` falls, ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are low. An access in progress when the
pin falls either ends within those two edges or is abandoned, and a write
that it carried may or may not reach its register. A master must begin no
access before the 3rd ``apb_pclk`` edge after the rise, because one that
begins earlier may never end.

10. Slice ports
===============

10.1 Ports
----------

Every port of ``fdg_slice`` is registered inside the slice, and none is
combinational to another. All but the ``nb_`` ports sit at the centre of the
slice's south edge, and the ``nb_`` ports sit on its north edge. The ports
are given in the following table.

=========================  ====  ==============  ================================
Port                       Dir   Width           Function
=========================  ====  ==============  ================================
``core_clk``               in    1               core clock
``rst_n``                  in    1               synchronous reset, low active
``fill_valid``             in    1               a beat for this slice
``fill_lane``              in    3               lane, 0 to ``LANES - 1``
``fill_stream``            in    4               stream
``fill_data``              in    128             two words, ``[63:0]`` first
``fill_credit``            out   ``LANES``       one pulse per beat leaving a lane
``seq_sample``             in    1               sample strobe
``seq_line_start``         in    1               the sample starts a line
``seq_line_tag``           in    2               tag of the current line
``seq_centre``             in    ``10 x LANES``  line centres
``seq_scale``              in    16              aperture scale ``A(n)``
``cfg_valid``              in    1               window write
``cfg_addr``               in    6               window entry
``cfg_data``               in    12              window value
``cfg_slice_index``        in    3               static slice index
``stat_drop_full``         out   1               pulse per dropped beat
``nb_valid``               out   1               north valid
``nb_delay``               out   ``W x 13``      north delays
``nb_weight``              out   ``W x 12``      north weights
``scan_en``                in    1               scan shift enable
``scan_in``                in    4               chains
``scan_out``               out   4               chains
``spare_out``              out   2               reserved, low in A0
=========================  ====  ==============  ================================

10.2 Slice transfers
--------------------

The top drives ``seq_sample`` high in cycle ``v = u + 4`` for a strobe in
cycle ``u``, with ``seq_line_start``, ``seq_line_tag``, ``seq_centre`` and
``seq_scale`` of that sample in the same cycle. The first visit's grant falls
in cycle ``v + 2``, and pair ``p`` leaves on ``nb_`` in cycle ``v + 10 + p``,
8 cycles after the grant of its visit.
A ``seq_sample`` that arrives while the slice's visits run is ignored.

The top sends ``fill_valid`` only to a lane that holds a credit, never for a
lane at or above ``LANES``, and at least 7 cycles after the slice's previous
beat. ``fill_credit[l]`` pulses for one cycle for each beat that leaves lane
``l``'s landing buffer, written or dropped, and ``stat_drop_full`` pulses for
each dropped beat. A ``cfg_valid`` cycle writes one window entry. It reaches
every slice in the same cycle, through as many stages as ``seq_sample``.
``cfg_slice_index`` is tied at the top to the instance number.

10.3 Slice port budgets
-----------------------

The top has one register stage beside each slice at its south edge, so every
south slice input is launched by a top register and every south slice output
is captured by one, about 100 um of wire away. The top's side of such a path
is estimated in the following table for the slow corner (SS, 0.63 V,
100 C, LVT cells), from the kit's Liberty and its signal-wire resistance and
capacitance (32 ohm and 0.17 fF per um). These figures are estimates until the
placed layout is timed.

==========================================================  ========
Item                                                        Delay
==========================================================  ========
clock to Q of an ``SDFHx1`` into a buffer (20 ps clock
slew, 2.9 fF)                                               73 ps
``BUFx4f`` driving 100 um of wire and a register (18 fF)    42 ps
100 um of wire, distributed (0.38 RC)                       21 ps
top's side of a slice input, with 5% OCV                    143 ps
top's side of a slice output (buffer, wire, 35 ps setup),
with 5% OCV                                                 103 ps
``BUFx4f`` of the north port row driving 4 fF and the pin   27 ps
==========================================================  ========

The slice constraints leave the top 40% of the period (400 ps), well above
its estimated need. The margin covers the skew between the top's stage and
the slice's port registers and a detour around the channel between slices.
The ``nb_`` outputs reach the top's north ports through one buffer and no
register, so their delay is the top's own 400 ps budget plus 50 ps for that
buffer and its wire. The resulting delays are given in the following table.
Each counts from the mean clock arrival at the slice's port registers, and
every minimum delay is 0.

====================================================  ============  ============  ============
Ports                                                 Direction     ``func``      ``shift``
====================================================  ============  ============  ============
``rst_n``, ``fill_valid``, ``fill_lane``              input         400 ps        4,000 ps
``fill_stream``, ``fill_data``, ``seq_*``, ``cfg_*``  input         400 ps        4,000 ps
``scan_in``                                           input         400 ps        4,000 ps
``fill_credit``, ``stat_drop_full``, ``spare_out``    output        400 ps        4,000 ps
``scan_out``                                          output        400 ps        4,000 ps
``nb_valid``, ``nb_delay``, ``nb_weight``             output        450 ps        4,000 ps
====================================================  ============  ============  ============

A slice input thus has 570 ps after the 30 ps uncertainty for the wire from
its pin to its port register and that register's setup, and a south output
has the same for clock to Q and the wire to its pin. A ``nb_`` output has
520 ps. In ``shift`` the delays are 40% of the 10 ns period, which covers the
top's 30% scan budget and its wire to the slice. ``scan_en`` is constant in
each mode and has no delay. The delays of the 1.1 GHz grade are derived in
GIFU-FDG Specification, section 10.4.

11. B1 stepping
===============

The B1 stepping is made from spare cells on the A0 layout. Its ports, pins,
budgets and register map are those of A0, and ``ID`` reads the same. It
changes the bank grant of every lane and the upper half of ``STATUS``.

11.1 Refill priority
--------------------

In B1 a refill write takes a lane's bank from a visit's read when the
refill's stream holds two words or fewer. The slice then stalls the visits
of all its lanes for that cycle, and the displaced visit is granted again in
the next cycle, where another such write can displace it again. Each stall
delays the slice's later pairs of the sample by one cycle, so an idle cycle
appears among the 16 ``nb_valid`` cycles of that slice. The slices stall
each on its own. A slice's visits take at most eight stalls in a sample
period, and past the eighth, reads win for the rest of the sample as in
A0, so for a strobe in cycle ``u`` pair ``p`` is valid in one cycle from
``u + 14 + p`` to ``u + 22 + p``, in the order of section 4. The delays and
weights are those of A0, and the rules of section 5 are unchanged. A stall
is seen at the refill port only as an earlier credit return.

A stall in cycle ``c`` moves the grant of the displaced visit and of every
later visit of the slice one cycle later, and cycles -1 to 4 of section 5.3
with them. The stream of the visit prepared in cycle ``c`` stays busy in
cycle ``c`` as well, although its cycle -1 moves to ``c + 1``, because the
stall is decided only in cycle ``c``.

A beat that meets the eighth stall waits in its lane's landing buffer and
is written in a later cycle, in the visits of the next sample when no free
cycle is left, where it may stall that sample. A beat whose stream is being
visited is written only after that visit's write-back, so it delays no pair
before ``p + 5`` when the visit is that of pair ``p``.

11.2 Underrun flags
-------------------

In B1 bits 15:8 of ``STATUS`` hold one sticky underrun flag for each slice,
as given in the following table.

=============  ================  ======  =====  ================================================
Bits           Field             Access  Reset  Meaning
=============  ================  ======  =====  ================================================
``8 + s``      ``UNDERRUN[s]``   RW1C    0      a visit of slice ``s`` counted as an underrun
``16 + 2s``    ``SPARE``         RO      0      slice ``s``'s underrun output, live
``17 + 2s``    ``SPARE``         RO      0      reads as zero
=============  ================  ======  =====  ================================================

A visit counts as an underrun when it finds no recorded header at a line
start or in ``SEEK``, or when it finds its stream ``ACTIVE`` with run 0 and
an empty buffer (GIFU-FDG Specification, section 4.2). The flag is set
within 40 ``core`` cycles after the strobe of that visit's sample, and the
``SPARE`` bit ``16 + 2s`` shows the same event without holding it. Writing 1
to the bit clears it and writing 0 keeps it. An underrun in the cycle of a
clear wins, as a drop does for ``DROP_FULL``, and a stream that keeps
underrunning sets the flag again in each sample. A ``core`` reset clears
every flag, and an ``apb`` reset keeps them.
