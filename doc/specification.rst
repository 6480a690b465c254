.. ============================================================================
.. specification.rst
.. GIFU-FDG block specification
.. ============================================================================

=======================
GIFU-FDG Specification
=======================

1. Design
=========

GIFU-FDG generates the receive focusing delay and the aperture weight of
every channel of a 256-channel ultrasound beamformer. The core clock runs at
1.0 GHz, 25 times the 40 MS/s ADC sample clock. In each 25-cycle sample
period the block emits one delay and one weight for each of the 256 channels
on each of ``LANES`` receive lines, 1,280 pairs with five lanes.

The block is built in ASAP7. Eight copies of one hardened partition, the
slice (``fdg_slice``, instances ``u_slice_0`` to ``u_slice_7`` from west to
east), each serve 32 channels. The top level (``gifu_fdg``) holds the refill
scheduler, the line sequencer, the aperture-scale divider and the APB
register file in a strip along the south edge.

Precomputed delays arrive from the memory fabric as compressed code streams,
one stream for each folded channel pair and receive line. A slice owns 16
pairs and ``LANES`` receive lines, so it decodes ``16 x LANES`` streams in
``LANES`` decoder lanes, each with a bank of its own. Each stream drives one
channel and its mirror across the array centre.

The main parameters are given in the following table.

==========================  ==============  ====================================
Parameter                   Value           Note
==========================  ==============  ====================================
Core clock ``core``         1.0 GHz         port ``core_clk``, 1.1 GHz in the
                                            faster grade (section 10.4)
APB clock ``apb``           100 MHz         port ``apb_pclk``, asynchronous
Sample period               25 cycles       40 MS/s
Slices                      8               32 channels each
``LANES``                   5               decoder lanes and receive lines
Streams per lane            16              one per channel pair
Streams per slice           80              ``16 x LANES``, 640 in the block
Banks per slice             5               one per lane, 40 in the block
Bank                        256 x 64        ``fakeram_256x64``
Buffer per stream           16 words        circular, 64 bits a word
Pairs per sample period     160 a slice     ``32 x LANES``, 1,280 in the block
North words per slice       10              ``W = 2 x LANES``
Delay                       13 bits         unsigned, 1/8 sample
Weight                      12 bits         unsigned
==========================  ==============  ====================================

``LANES`` may be set from 3 to 6, and the receive lines, the banks and the
width of the north port follow it. The first synthesis of the slice gave
17,913 cells with three lanes, 23,244 with four and 28,384 with five,
against a planned 26,000. Five lanes come nearest, so ``LANES`` is 5. A
slice then emits 160 pairs a sample period, where 128 are the minimum
required.

The ports and their budgets, the transfer rules, the memory fabric's rules,
the registers, the outcome of requests that meet, and the reset rules are
specified in GIFU-FDG Interface. This document refers to that document by
section and does not repeat it.

2. Channels, pairs and streams
==============================

Pair ``p`` (0 to 15) of slice ``s`` (0 to 7) drives channel ``16s + p`` and
its mirror, channel ``255 - 16s - p``. Channel ``c`` lies at position ``c``
in units of the element pitch. Lane ``l`` of every slice decodes receive line
``l``, and stream ``p`` of lane ``l`` belongs to pair ``p``. The slice learns
its own index ``s`` from the static input ``cfg_slice_index``, which the top
ties to the instance number.

For every sample and line, stream ``(s, l, p)`` gives

* the primary delay ``D``, which is the stream's decoded delay,
* the mirror delay ``(D + S) mod 8192``, where ``S`` is the stream's signed
  13-bit steering offset from its last header,
* the weights of both channels, from the aperture rule of section 5.

3. Code format
==============

3.1 Words and codes
-------------------

A stream is a sequence of 64-bit words. Codes are read from bit 0 upwards,
and a code's first bit is its lowest. The code set is prefix-free and is
given in the following table, with the prefix written in stream order.

=============  ======  =====================================  ==================
Prefix         Length  Fields after the prefix                Effect on a visit
=============  ======  =====================================  ==================
``0``          1       none                                   delta 0
``10``         3       sign (1 = minus)                       delta +1 or -1
``110``        7       delta, 4-bit two's complement          delta -8 to +7
``1110``       12      run, 8 bits                            run ``R``, delta 0
``11110``      33      tag (2), delay (13), steering (13)     header
``111110``     6       none                                   end of line
``111111``     6       none                                   end of word
=============  ======  =====================================  ==================

Multi-bit fields are stored least significant bit first, directly after the
prefix. A header therefore holds the tag in word bits 6:5, the delay in bits
19:7 and the steering offset in bits 32:20 when it starts at bit 0.

A code may start only at bit offsets 0 to 58. After each code the bit offset
advances by the code's length. The word ends, and the next code is read from
bit 0 of the next word, when

* the code was an end-of-word or end-of-line code,
* the new bit offset is greater than 58, or
* the six bits at the new offset are an end-of-word code.

The last case lets a visit consume the end-of-word code together with the
code before it, so that padding never costs a sample. The decoder therefore
sees 39 bits from the offset (a header and the six bits after it). The
encoder never starts a word with an end-of-word code; a decoder that meets
one there treats it as a delta of 0.

Codes never straddle a word. The encoder places an end-of-word code when the
next code does not fit in the rest of the word, and fills unused bits with
ones. A header always starts at bit 0, so a word whose bits 4:0 are
``01111`` (bit 0 first: 1, 1, 1, 1, 0) is a header word.

3.2 Line groups
---------------

The codes of one stream for one receive line form a line group. A group
starts on a new word with a header and ends with an end-of-line code. The
header's tag is the line's tag, which comes with the line start
(GIFU-FDG Interface, section 3.2). Every sample of the line consumes exactly
one code or one step of a run. A group for a line of ``N`` samples therefore
holds the header (sample 0), codes and run steps for samples 1 to ``N - 1``,
and the end-of-line code, which is consumed in sample ``N`` or later, while
the stream waits for the next line start.

3.3 Density
-----------

The port carries 128 bits a cycle, 3,200 bits a sample period, shared by
``8 x 16 x LANES`` = 640 streams, so a stream may use 5.0 bits per sample
period on average.
Focusing delays move by less than one sample per sample, which at 1/8-sample
resolution gives deltas of 0 and +-1 on most samples (1 to 3 bits). The
reference model's encoder reaches 1.5 to 3.5 bits per sample on the test
profiles, headers and padding included.

4. Decoding
===========

4.1 Stream state
----------------

Each stream holds its state in flip-flops, as given in the following table.

================  ======  ===============================================
Field             Bits    Meaning
================  ======  ===============================================
``delay``         13      current delay
``steer``         13      steering offset from the last header
``run``           8       samples left in a run
``offset``        6       bit offset of the next code in the head word
``rd_ptr``        5       read pointer with wrap bit
``wr_ptr``        5       write pointer with wrap bit
``hdr_valid``     1       a header word is recorded
``hdr_slot``      4       slot of the recorded header word
``pend_valid``    1       a second header word is pending
``pend_slot``     4       slot of the pending header word
``hdr_tag``       1       low bit of the recorded header's tag
``pend_tag``      1       low bit of the pending header's tag
``mode``          2       ``WAIT``, ``ACTIVE`` or ``SEEK``
================  ======  ===============================================

A stream holds 64 bits of state, so the 80 streams of a slice hold 5,120.

The fill level is ``wr_ptr - rd_ptr`` (0 to 16) and the free slots are
``16 - fill``. The buffer of stream ``p`` lies at bank addresses
``16p + slot``.

After reset every stream is in ``WAIT`` with all fields zero. Every
clock gate in front of stream state or the window table is open during
reset, so that the synchronous reset reaches its registers.

4.2 Visits
----------

A sample strobe starts 16 visits in every lane of every slice, on 16
consecutive cycles. Visit ``p`` handles stream ``p`` of every lane at once.
Each visit does exactly one of the following, and emits the pair of its
stream with the resulting delay.

#. **Line start.** The visit is the stream's first in a new line. If a
   header word is recorded, the read pointer moves to it (dropping every
   word before it), the offset becomes 0, and the visit reads it as an
   ``ACTIVE`` visit with run 0 would. Otherwise every word in the buffer is
   dropped (the read pointer moves to the write pointer), the mode becomes
   ``SEEK``, and the visit counts as an underrun.
#. **Seek.** In ``SEEK`` the visit acts as a line start.
#. **Wait.** In ``WAIT`` the visit keeps the delay and reads nothing.
#. **Run.** In ``ACTIVE`` with ``run > 0``, the run decrements and nothing
   is read.
#. **Underrun.** In ``ACTIVE`` with ``run = 0`` and an empty buffer, the
   stream keeps its state, the pair is emitted with the held delay, and the
   lane raises its underrun pulse for one cycle. The stream tries again at
   its next visit.
#. **Read.** In ``ACTIVE`` with ``run = 0`` and a word in the buffer, the
   visit reads the head word and consumes one code at the offset, with a
   trailing end-of-word code (section 3.1):

   * delta: ``delay = (delay + delta) mod 8192``;
   * run ``R``: ``run = R``, delay kept;
   * header with the current line's tag: ``delay`` and ``steer`` load, the
     recorded header is cleared, and ``run = 0``;
   * header with the next line's tag (current tag + 1 modulo 4): nothing is
     consumed, the mode becomes ``WAIT``, and the stream keeps the header
     for the next line start;
   * header with another tag: the word is dropped, the recorded header is
     cleared, and the mode becomes ``SEEK``;
   * end of line: the mode becomes ``WAIT``;
   * end of word at bit 0: a delta of 0;
   * a header prefix at another offset: its first six bits, as a delta of 0.

   Then the offset advances and the word ends as section 3.1 says. When the
   word ends the read pointer advances and a slot is freed.

A visit never emits a delay from a later sample. A stream in ``WAIT`` or
``SEEK`` emits its held delay and steering offset. The underrun pulse is
raised only in ``ACTIVE`` and ``SEEK``, between a line start and the
stream's end-of-line code, so reset and the time after a line's end raise
none.

4.3 Header record
-----------------

When a refill writes a header word (section 3.1) into a stream's buffer
while no header is recorded, its slot is recorded. A header word written
while one is recorded is held as pending (4-bit slot and a valid bit), and
becomes the record when the record clears. A header word written while one
is recorded and one is pending moves the pending header to the record and
becomes the pending one. The header that it drops belongs to a line that has
ended, since the memory fabric sends no word of line ``N + 2`` before line
``N + 1`` starts. The record is cleared when the stream consumes the
recorded header or drops the word.

The pending header covers the cycles between a line start and the visit
that consumes the new line's header. The memory fabric may send the next
line's header in that time (GIFU-FDG Interface, section 5.2), and with one
record it would be lost together with its line. A header that arrives late,
after its line start, followed by the next line's header leaves a pending
header in the same way.

Each record and pending slot also keeps the low bit of its header's tag
(section 3.1), taken as the word is written. No word of line ``N`` is sent
after the strobe that starts line ``N + 1``, and no word of line ``N + 2``
before it, so at the line-start visit of line ``N + 1`` a stream holds
headers of lines ``N``, ``N + 1`` and ``N + 2`` at most, in that order. A
recorded header with a pending one behind it and a tag other than the
line's is then the stale header of line ``N``. The line-start visit jumps
past it to the pending header and clears both. Where the stream has no
group in line ``N + 1``, the pending header is line ``N + 2``'s, and the
visit makes it the record and waits there, so that the stale record is gone
by the next line start. The tag is the one of the sample whose visit is
prepared, so the rule holds for a header that lands at any time before the
visit's preparation, also after the strobe and after the slice's start
cycle. The line therefore starts at its own header from sample 0 whenever
that header is in the buffer at the stream's line-start visit.

A visit that drops words moves the read pointer to the write pointer as it
stood at the visit's grant. No word of the visited stream is written
between the grant and the write-back (section 4.4), so no word is lost to
such a drop, and a header written after the write-back is recorded once
the record is free.

An underrun therefore costs at most the rest of its own line: at the next
line start the stream jumps to the next header, or seeks it until it
arrives.

4.4 Bank grant
--------------

Each lane decides in one cycle whether its bank serves a read or a refill
write. A visit that reads wins. A refill write takes any cycle in which the
lane does not read, except that a stream takes no refill write in cycles
-1 to 4 of its visit (section 4.6), from the cycle before the grant to the
cycle after the write-back. The stream's pointers and header record are
then read and written by the visit alone, and the beat waits at the head
of the landing buffer. The fill level of the visited stream, whether it may
read, and its read slot (the recorded header at a line start) are prepared
in registers one cycle ahead, including a refill write in that cycle. The
fill of the refill head's stream is registered a cycle ahead from the
pointers. A read pointer advance of that stream cannot meet it, since the
busy window holds the head off the stream, and it misses the head's own
first word for a cycle, which the drop check reads only before that word.
The grant is then a few gates
and a 2:1 address multiplexer in front of the bank, whose pins capture it.
The visit control marks the streams of cycles 0 to 4 busy for the next
cycle, and each lane adds the stream of the visit after the prepared one,
which enters cycle -1 then (``head_after``).

4.5 Refill
----------

Each lane has a landing buffer of two beats. The beat at its head is
written as two single words in the lane's free bank cycles. A beat whose
stream has fewer than two free slots when it reaches the head is dropped as
GIFU-FDG Interface, section 8 gives, and is never held for space, so that a
full stream cannot stop the lane. Each beat that leaves the landing buffer,
written or dropped, returns one credit to the top.

4.6 Pipeline
------------

The stages from the grant to the north port are given in the following
table. Cycle 0 is the grant cycle of the visit.

=======  ====================================================================
Cycle    Stage
=======  ====================================================================
0        Grant, bank address and enables captured by the bank
1        Bank read, data registered
2        Code extraction at the bit offset
3        Decode, delay and run update, stream state written back
4        Mirror add, distance of both channels to the line centre
5, 6     Distance times aperture scale, window index and inside test
7        Window table read
8        Output register at the north port
=======  ====================================================================

A pair is at the north port in cycle 8 of its visit, so the read latency,
from the grant to the port, is 8 cycles against a limit of 12 with no
refill contention. A stream's write-back in cycle 3 lands long before its
next visit, 25 cycles later. The line centres and the aperture scale of a
sample travel with the sample's first visit, so a sample's visits all use
that sample's values, whatever the top presents meanwhile. The cycles of
the slice's inputs and of its pairs at the north port are given in GIFU-FDG
Interface, sections 4 and 10.2.

5. Aperture
===========

The aperture scale ``A`` is an unsigned 16-bit number with 10 fraction bits,
equal to 64 over the half-width of the aperture in element pitches. For
sample ``n`` of a line, counted as GIFU-FDG Interface, section 3.2 gives,

* ``A(0) = 65535``,
* ``A(n) = min(65535, floor(FNUM x 2^29 / (n x DEPTH_STEP)))`` for
  ``n > 0``, and 65,535 when ``n x DEPTH_STEP = 0``,

where ``FNUM`` is the f-number (unsigned, 4 fraction bits) and
``DEPTH_STEP`` is the depth advance of one sample in element pitches
(unsigned, 16 fraction bits). The half-width is then ``n x DEPTH_STEP /
(2 FNUM)``.

For channel ``c`` and line ``l`` with centre ``C_l`` (10 bits, in quarter
pitches), the distance is ``d = |4c - C_l|`` and the product is
``P = d x A`` (26 bits). The channel is outside the aperture when ``P >=
2^18``, and its weight is 0. Otherwise its weight is ``WINDOW[P[17:12]]``.

For example, with ``FNUM = 2.0`` (``0x20``), ``DEPTH_STEP = 0.0642``
(4,207) and ``n = 1000``, ``A = floor(32 x 2^29 / 4,207,000) = 4083``, so
the half-width is 16.05 pitches.

6. Top level
============

6.1 Refill scheduler
--------------------

The scheduler takes the refill port through a skid buffer of two beats and
passes the beat at its head east along the strip under the rules of
GIFU-FDG Interface, section 5.1. Each lane starts with two credits. Beats
travel east through one register stage at the south edge of each slice,
which passes on only beats for slices further east, and credits return west
the same way. The credit loop to the far slice is about 23 cycles, so each
lane can receive about two beats a sample period, and the ``8 x LANES`` = 40
lanes together about 80 beats against the 25 that the port carries.

The spacing of seven cycles between beats to one slice lets a slice take at
most four beats, or eight refill writes, in a sample period. The B1 refill
priority stalls a slice's visits at most once for each refill write, but a
beat that the busy window of section 4.4 holds at a lane's head can add its
writes to those of the next sample period. B1 therefore caps the stalls at
eight a sample (section 11.3), which the nine cycles of a sample period
without visits absorb.

6.2 Line sequencer
------------------

The sequencer takes sample strobes and line starts as GIFU-FDG Interface,
sections 3.1 and 3.2 give, and holds one line start until the strobe that
applies it. At each strobe that starts a sample it counts the sample, starts
the divider (section 6.3), and broadcasts the strobe, the line start flag,
the tag, the centres of lines 0 to ``LANES - 1`` and ``A(n)`` to all slices.
The broadcast leaves the centre of the strip through one register stage to
each half of the strip and one stage beside each slice, so all eight slices
start their visits in the same cycle.

6.3 Aperture-scale divider
--------------------------

``A(n + 1)`` is computed during sample ``n`` from ``n + 1``, ``FNUM`` and
``DEPTH_STEP`` as they stand at the strobe of sample ``n``, and is broadcast
with the next strobe. The divider forms the divisor ``(n + 1) x
DEPTH_STEP`` three count bits a cycle, then divides without restoring, one
quotient bit a cycle, within the sample period.

6.4 Register file
-----------------

The APB bridge and the register file sit at the west end of the strip. The
registers are given in GIFU-FDG Interface, section 7. A ``WINDOW`` write
travels from the register file through two register stages to the centre of
the strip and leaves with the sequencer's broadcast, so it reaches the
tables of all slices in the same cycle. ``FNUM`` and ``DEPTH_STEP`` reach the
divider at the centre through one register stage.

7. Floorplan
============

7.1 Outline
-----------

The block is a long, narrow outline of about 6:1 between the beam-summing
block to the north and the acquisition sequencer to the south. It holds
three bands, given from north to south in the following table.

=======================  ==================  ============================================
Band                     Height              Contents
=======================  ==================  ============================================
North port-buffer rows   3.24 um             the top's buffers for the ``nb_`` ports
Slice row                147.42 um           eight slices, ``u_slice_0`` at the west end
South strip              22.14 um            the top's logic, register stages and buses
=======================  ==================  ============================================

The core keeps a margin of 0.54 um at the north and south edges and
0.864 um at the west and east edges. The slices stand in one row on a
0.432 um grid, so that their M5 pins meet the top's tracks, and the channel
between two slices is the widest that keeps the slice pitch on that grid
with at most 10 um between slices. The channels hold no rows and carry only
the top's power straps. One row is left free above and below the slice row,
because a slice's abstract blocks M1 and M2 up to its edge, where the
boundary rail would otherwise lie.

7.2 Slice
---------

Each slice holds ``LANES`` banks in two columns, flush with its west and
east edges. The first ``ceil(LANES / 2)`` lanes stand in the west column and
the rest in the east, the lowest lane to the south, so with five lanes the
west column holds lanes 0 to 2 and the east column lanes 3 and 4. A bank's pins lie on its west edge, so the west column is
mirrored and every pin edge faces the centre of the slice, where the lanes
are. Rows stop 1.08 um from each bank, which leaves the router room at the
pin edge.

Each lane's logic, with the logic that feeds its registers, sits in a fence
against its bank's pin edge at 70% density. The visit control, the aperture
stage and the window table sit in the centre, and the output registers
along the north edge below the ``nb_`` pins. The refill, sequencer,
configuration and status pins enter at the centre of the south edge.

7.3 Top
-------

At the top, the APB bridge, its reset synchronizer, the register file and
the refill scheduler sit at the west end of the strip, beside their pins.
The line sequencer, the divider and the ``core`` reset synchronizer sit at
the centre of the strip, beside the ``sq_`` pins and the clock entry. The
first broadcast stages and the reset distribution registers of each half
sit near its quarter point, so that no hop exceeds about 230 um. Each
slice's strip stage is held under that slice's south pins, and the transit
stages between the west end and the centre lie between them. The strip is placed at 35% density, since it is mostly wires.

Each ``nb_`` port has one buffer in the north port-buffer rows, straight
above the slice pin that drives it.

7.4 Pins
--------

The pins of both levels are given in the following table. Every pin layer
is one on which the edge's wires can run straight out.

=============  =======================================  ======  ====================================
Edge           Ports                                    Layer   Placement
=============  =======================================  ======  ====================================
Slice north    ``nb_*``                                 M5      spread evenly over the width in
                                                                word order, 4 um from the corners
Slice south    every other port                         M5      a group at the centre, 3 tracks
                                                                apart, ``core_clk`` at the centre
Top north      ``nb_*``                                 M5      straight above the driving slice
                                                                pin, within its slice's footprint
Top west       ``rf_*``, ``apb_*``                      M4, M6  within the strip's height
Top south      ``sq_*``, ``core_clk``, ``core_rst_n``   M5      a 60 um span at the centre,
                                                                ``core_clk`` at the centre
Top south      ``scan_*``                               M5      along the rest of the edge
East           none
=============  =======================================  ======  ====================================

7.5 Routing layers
------------------

Slices route signals on M2 to M6 and the top on M2 to M7, and M1 carries
only the cells' own shapes and the rails. Clocks route on M4 and above. M8
and M9 carry power only. M7 is a vertical layer in the kit, so the strip's
east-west buses run on M4 and M6, and M5 and M7 carry the branches up into
the slices.

8. Sizes and margins
====================

8.1 First synthesis
-------------------

Both levels were synthesized at the slow corner with plain flops, before
scan, clock tree and repair. The results are given in the following table.
The slice's area includes its banks, and the top counts each slice as a
black box.

==============  =======  ========  =======  ===========  ==========
Level           LANES    Cells     Flops    Clock gates  Area
==============  =======  ========  =======  ===========  ==========
``fdg_slice``   3        17,913
``fdg_slice``   4        23,244    7,981    332          6,814 um2
``fdg_slice``   5        28,384    9,718    398          8,414 um2
``gifu_fdg``    4        9,569     3,135    10           1,408 um2
==============  =======  ========  =======  ===========  ==========

The slice at five lanes is 9% above the planned 26,000 cells. The top is
given as measured at four lanes until it is counted at five, and lies below
its planned 12,000 cells. Eight slices and the top come to about 236,600
cells and 40 banks before scan, clock tree and spare cells, against about
220,000 cells and 32 banks planned with four lanes.

8.2 Slice outline
-----------------

The slice's first synthesis gives 8,414 um2 of cells and banks, of which the
five banks take 3,511 um2 (16.72 um by 42.0 um each) and the cells 4,903 um2.
At the starting utilization of 53% the core is 8,414 / 0.53 = about
15,900 um2. The layout replaces each flop with its scan twin before it draws
the outline, which adds 0.073 um2 a flop, about 710 um2 for 9,718 flops, so
the core that the floorplan draws is about 17,200 um2.

The column of three banks needs 126 um of the slice's height. A slice of
that height is about 136 um wide, and the die then comes to about 1,160 um
by 154 um, 7.5:1. A slice of about 120 um by 145 um keeps the die at 6:1,
with room above and below the column of three banks. The outline, the bank
positions and the die were set at RTL freeze (section 8.5).

8.3 Strip, rows and channels
----------------------------

The fixed bands are given in the following table with their basis.

=======================  ======================  ============================================
Item                     Size                    Basis
=======================  ======================  ============================================
South strip              22.14 um                about 330 east-west wires at its busiest
                                                 boundary on 461 M4 and 346 M6 tracks, and
                                                 223 refill and APB pins on its west edge
North port-buffer rows   3.24 um                 one buffer for each of a slice's
                                                 ``25 x W + 1`` = 251 ``nb_`` ports
Channel between slices   10 um at most           no cells, top power straps only
Die height               slice + 26.46 um        margins, strip and north rows
Die width                8 slices + 71.7 um      7 channels at most and the west and east
                                                 margins
=======================  ======================  ============================================

The wires at the busiest boundary, between the west end and the centre,
are the beat chain (139), the credits of the slices further east
(``7 x LANES``), the drop and spare status (15), the broadcast
(``39 + 10 x LANES``), the configuration and divider operands on their way
to the centre (43), and a few reset and scan wires. They take about 40% of
the strip's horizontal tracks, which leaves the rest to the strip's own
logic and its power straps. The west edge's 223 pins fit on every second
M4 and M6 track within the strip's height, about 400 places.

8.4 Margins
-----------

The main margins are given in the following table. Figures that rest on the
bank's timing or power rest on its typical-only model and are estimates.

======================================  ================  ==================
Item                                    Need              Available
======================================  ================  ==================
Read latency, grant to north port       8 cycles          12 cycles
B1 stalls in a sample period            8 cycles          9 cycles
Code density per stream and sample      1.5 to 3.5 bits   5.0 bits
Beats a sample period over all lanes    25 at the port    about 80 by credit
Setup slack kept on the grant paths     about 255 ps      300 ps
Static IR drop a rail                   2.0% and 1.0%     3%
======================================  ================  ==================

8.5 RTL freeze
--------------

The RTL is frozen at five lanes, as it stands at commit 7b6d4fd. A later
change to it needs a reason from a sign-off report, a review or a failing
test, and the B1 changes are made as a patch and a metal-only layout change
on the frozen design (section 11.3). The outlines and the slice utilization
were fixed at the freeze from the routed layouts, as the following table
gives. The sign-off configuration of each level holds them as goals.

===========  ========================  ========================  ============
Level        Die                       Core                      Utilization
===========  ========================  ========================  ============
Slice        118.8 x 147.42 um,        118.8 x 146.34 um,        57.3%
             17,513 um2                17,385 um2
Top          1,021.68 x 173.88 um,     1,019.95 x 172.8 um,
             177,650 um2               176,248 um2
===========  ========================  ========================  ============

The slice's utilization counts its cells and banks over its core in the
routed layout. It grew from 53.9% after placement through the clock tree,
the repairs and the spare cells.

9. Power grid
=============

The block has one supply, ``VDD`` and ``VSS``. Each rail may drop 3% in
static IR at the workload's power, with 5 mW for each bank. The drops of the
two levels add, so the limit is shared as 2.0% inside the slice and 1.0% at
the top. Five banks put 25 mW into each slice's grid and 200 mW into the
block's.

The straps of both levels are given in the following table, with widths
and pitches in um.

======  ============================================  ============================================
Layer   Slice                                         Top
======  ============================================  ============================================
M1, M2  rails along the rows                          rails along the rows of the strip and
                                                      the north rows
M4      the banks' own supply stripes                 none
M5      0.12 wide, pitch 2.592; straps over each      0.12 wide, pitch 5.184, outside the slices
        bank take its M4 stripes up
M6      0.288 wide, pitch 5.12, the slice's supply    0.288 wide, pitch 10.24, outside the slices
        pins
M7      none                                          0.544 wide, pitch 8.64, across the whole die
                                                      and down onto the slices' M6 pins
M8, M9  none                                          1.6 wide, pitch 12, a mesh whose M9 straps
                                                      are the block's supply pins
======  ============================================  ============================================

The slice's drop is measured from its M6 pins and the top's from its M9
pins to each slice's M6 pins and to its own cells. Each slice draws about
70 mA, which reaches its M6 pins through the M7 straps from the nearest M8
strap. With M8 and M9 at a pitch of 24 um the top dropped 1.17% at a
slice's centre (sign-off run on the layout of commit c850195), over its
1.0% share, so both layers were set to a pitch of 12 um. The bank power and the
grid's drop rest on the typical-only bank model and are estimates until the
workload's activity is read on the routed layout.

10. Clocks, resets and modes
============================

10.1 Clocks
-----------

``core`` runs at 1.0 GHz from the same PLL as the ADC sample clock, and
``apb`` at 100 MHz, asynchronous to it. ``core_clk`` enters at the centre of
the south edge. Its tree runs from there east and west along the strip,
with one branch up through the strip to the ``core_clk`` pin of each slice
at the centre of the slice's south edge, and each slice builds its own tree
from that pin. The branches are balanced to the slice pins, since the slice
port budgets count from the mean clock arrival at the slice's port
registers (GIFU-FDG Interface, section 10.3). ``apb_pclk`` enters on the
west edge and clocks only the APB side of the bridge and its reset
synchronizer, at the west end.

Clock gates are ``ICGx*`` cells behind ``fdg_clock_gate``, with the test
enable on ``scan_en``. A slice has 398 at five lanes, in front of stream
state, the landing buffers, the window table, the line centres and scale,
and the output registers. The top has 10, in front of the refill skid buffer
and the beat registers of its strip stages.

Every crossing between the domains goes through a two-flop synchronizer
(``fdg_sync``) and is bounded by a maximum delay of one ``core`` period,
ignoring clock latency, with hold not checked. No clock groups are used. The
APB bridge passes one access at a time by a four-phase request and
acknowledge. The address, the write data and the read data are held stable
while they cross, and the synchronized request or acknowledge qualifies
them, so the bound keeps every held bit ahead of its strobe.

The constraints set no slew limit of their own on clock paths. The clock
trees are held to Liberty's limits and to the 60 ps at the registers'
clock pins that sign-off measures at the typical corner.

10.2 Resets
-----------

Both reset pins are asynchronous at the port and pass through a reset
synchronizer (``fdg_reset_sync``) of their own domain. ``core_rst_n`` has a
second synchronizer in the ``apb`` domain, through which the bridge sees the
``core`` reset. Every flip-flop has a synchronous reset. The ``core``
synchronizer sits at the centre of the strip beside the pin. Every branch
has two registers after it, and every unit and slice registers its reset
once more, so the whole block leaves reset on one edge. The ready outputs of
the refill and sequencer ports take an earlier tap, so that the ports close
soon after the pin falls.

The ``core`` side of the bridge clears its acknowledge and read data only
while its synchronized request is low, and its read-data register takes no
reset. The outcomes of each reset at the ports are given in GIFU-FDG
Interface, section 9.

10.3 Modes
----------

In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and both clocks
run at 100 MHz. The constraints set each mode by case analysis on
``scan_en``.

10.4 The 1.1 GHz grade
----------------------

The faster grade runs the frozen RTL of release 1.0 (A0's function, with its
spare cells) with ``core`` at 1.1 GHz, a period of 909 ps, in the outline
and pin map of release 1.0, so that it replaces A0 as it stands. The sample
period stays 25 cycles, so the grade serves a 44 MS/s ADC clock. ``apb``
stays at 100 MHz, and both clocks shift at 100 MHz. The port budgets of
GIFU-FDG Interface, section 2.5, are the neighbours' and stay the same in
nanoseconds. Each bank is taken at 5.5 mW, its 5 mW at 1.0 GHz scaled to the
clock.

The figures that follow from the core period are given for both clocks in
the following table. Cycle counts of GIFU-FDG Interface that are given in
``core_clk`` or ``apb_pclk`` edges hold unchanged in each grade.

===========================================  ==================  ==================
Figure                                       1.0 GHz             1.1 GHz
===========================================  ==================  ==================
Core period                                  1,000 ps            909 ps
Sample rate, 25 core cycles a sample         40 MS/s, 25 ns      44 MS/s, 22.7 ns
``core_rst_n`` minimum length, 5 ``apb``     50 ns, 50 core      50 ns, 55 core
periods and 32 ``core`` periods              cycles              cycles
``apb_presetn`` minimum length               40 ns, 40 core      40 ns, 44 core
                                             cycles              cycles
APB access, setup phase to its end           50 ns, 50 core      50 ns, 55 core
(5 ``apb`` periods)                          cycles              cycles
APB access with the idle cycle before it     60 ns, 60 core      60 ns, 66 core
(6 ``apb`` periods)                          cycles, 2.4         cycles, 2.64
                                             sample periods      sample periods
Core side of an access, at most 8 cycles     8.0 ns              7.3 ns
(GIFU-FDG Interface, section 6.2)
Crossing bound, one ``core`` period          1,000 ps            909 ps
Slice south port delay, 40% of the period    400 ps              364 ps
Slice south port path after it and 30 ps     570 ps              515 ps
Slice ``nb_`` output delay                   450 ps              450 ps
Slice ``nb_`` path after it and 30 ps        520 ps              429 ps
===========================================  ==================  ==================

The core side of an access stays within one ``apb`` period at 1.1 GHz, so
the wait states of GIFU-FDG Interface, section 6.2, hold in both grades. The
crossing bound is one period of the faster clock, as at 1.0 GHz, and the
two cycles that a held word's strobe takes through its synchronizer stay far
above it. The top's side of a slice's south port needs about 143 ps for an
input and 103 ps for an output (GIFU-FDG Interface, section 10.3), which
the strip's 364 ps still covers. The ``nb_`` outputs keep the neighbour's
400 ps and 50 ps for the top's buffer, so their path inside the slice loses
the whole 91 ps of the shorter period.

Every path of one core period loses 91 ps of slack at 909 ps, since the
uncertainty and the derates do not scale with the period, and so does every
port path whose outside delay is fixed in nanoseconds. On A0's layouts the
slice's worst path (the aperture's distance times scale, +51.3 ps at
1.0 GHz) would end at about -40 ps and the top's (a refill input into the
scheduler, +83.0 ps) at about -8 ps. The grade's layout must recover this
with the RTL frozen and the outline fixed, by cell choice (SLVT stands at
1.89% of the slice's cells against 25%) and placement. The 300 ps of
setup slack kept for the B1 logic on the grant paths shrinks to about
244 ps, below the 255 ps that the B1 logic needs (section 8.4), so the
grade was first planned as A0 only, without a B1 respin. Both findings are
listed in GIFU-FDG Design Review, section 6. Section 10.5 gives the grade
its B1 respin.

The grade's layouts recover the loss as follows (record Layouts of the
1.1 GHz Grade, in ``runs/``). The slice is synthesized at 909 ps with SLVT
allowed, and its placement and repairs keep no reserve for a B1 change. As
in A0, a buffer stands by each of the slice's scan output pins (section
11.1). At the top, the port
buffers are LVT and the two clock gates of the refill scheduler SLVT, since
the refill inputs' 550 ps outside the block leave 359 ps inside, and hold
on the routes is padded beyond the uncertainty, by the margin that section
10.5 gives with what flat timing reads. The die,
the pin map, the slice's outline and its bank places are A0's, and a check
compares them with A0's layouts. No slice pin moved.

The constraints of the grade set these figures in files of their own beside
A0's, whose clock and port scripts they reuse. One set of
testbench cases serves both clocks. The testbench works out the deadline of
every APB access and the first access after a core reset from both periods,
and its core reset sweep places a reset in each of the first 56 core cycles
of an APB read and of an APB write, which covers the whole access at either
clock ratio.

10.5 B1 of the 1.1 GHz grade
----------------------------

The grade takes the B1 respin of A0 unchanged: the patch of ``eco/b1`` on
A0's RTL, mapped on spare cells of the grade's routed layouts by the B1
layout scripts of A0, and signed off at 909 ps. Its configurations are
``fdg_slice_1100_b1`` and ``gifu_fdg_1100_b1``, frozen on the grade's A0
layouts. The B1 testbench runs at 0.909 ns.

The B1 logic lengthens two path groups of the slice. The stall reaches
every bank's address and enables (the bank grant), and the visit strobe
now leaves a spare gate behind the stall term, so every register that the
strobe reaches (the visit strobe group) sees the stall's delay too. At the
top the underrun flags join the ``STATUS`` read data of bits 15:8 in one
``AO22`` a bit. The logic's need on each group was measured as the
difference between the A0 and B1 slack of release 1.0's layouts, timed at
the slow corner on the sign-off parasitics. With the grade's spare gates
the need was timed on the same B1 netlist and parasitics with the masters
swapped, which makes it an estimate. The needs and the slack kept are
given in the following table, in ps at SS.

=========================  =========  =========  ==========  ==========  ===========
Path group                 Need,      Need,      A0,         Grade,      Grade,
                           LVT        SLVT       1.0 GHz     release     reserve
                           spares     spares                 1.1         kept
=========================  =========  =========  ==========  ==========  ===========
Slice bank grant           266        230        343.7       235.4       360
Slice visit strobe         271        235        349.3       173.3       360
Top ``STATUS`` bits 15:8   254                   473.3       391.6       none, 280
                                                                         checked
=========================  =========  =========  ==========  ==========  ===========

The grade's layouts of this commit keep the slack given in the following
table, in ps at SS in the layout flow's own timing.

=========================  ==========  ==============
Path group                 Grade's A0  Grade's B1
=========================  ==========  ==============
Slice bank grant           429.8       62.8
Slice visit strobe         422.0       311.6
=========================  ==========  ==============

Release 1.1's slice cannot take the change. Its bank grant would end at
about -31 ps and its visit strobe at about -98 ps, so the grade's slice is
built again and its release 1.1 layouts are replaced. The new slice keeps
a reserve on both groups through placement and every repair, as A0's
slice does, and takes it back before its reports. Its spare gates
(inverters, ``NAND2``, ``NOR2`` and ``AO22``) are SLVT x1 cells, which cut
the need by about 36 ps. The spare flops stay LVT. The spare gates add
720 SLVT cells, 2.0% of the slice's 36,524 cells that the SLVT share
counts, whose share stands at 6.81% against 6.46% in release 1.1 and the
25% allowed. The spare masters are base layers and are fixed with this
build.

The need measured on A0's layout did not carry over. On the grade's first
layout with A0's reserve of 300 ps (record Layouts of the Grade's B1, run
G5) the B1 change took 335 ps on the bank grant and 338 ps on the visit
strobe in the flow's timing, and missed by 28.4 ps. Its paths start at the
lanes' head registers, and their A0 gates, hold cells and wires to the
spare groups took about 45 ps more than in A0, while the grade drives its
strobe register faster. The grade's slice therefore kept 360 ps on both
groups, and keeps 400 ps since A0 forms the lanes' read terms (see
below). The spare groups stay those of A0, which the frozen lists of the
B1 configurations name.

The top needs no reserve of its own. Its read-data paths keep 391.6 ps in
release 1.1, over 130 ps above the need, and the rebuilt top must keep at
least 280 ps there, which the late-change check measures. The top is
rebuilt on the new slice's views, whose registers take their clock about
27 ps later at FF than release 1.1's. This moved the block's flat mean
arrival, from which flat timing counts the refill inputs' budgets, to
6.8 ps before the top's own at FF, against 19.3 ps in release 1.1, so the
top pads hold on its extracted routes to 14 ps, not 32 ps. Later trees of
the slice ask every slice input for more hold at the top, and at 18 ps the
routed repair of the rebuilt top stopped at its cap of hold cells. The
tree balances each slice's clock pin on the latest register of its view,
so the slices' registers take the edge about 22 ps (SS) and 11 ps (FF)
before the mean of the top's own registers, and flat timing, which counts
the port budgets from the mean over all registers, reads the refill
inputs' hold that much lower than the top's own sign-off. The grade's top
therefore puts one more clock buffer (a BUFx12) ahead of each slice's
clock pin after the tree, held through the repairs, which brings the flat
mean within 3 ps of the top's. The buffer also moves the mean that the
input budgets count from, so the refill head gate's enable read up to
46 ps short of setup on the global routes of one grade slice, some 35 ps
below the extracted routes, and the router starts within 50 ps. On the
layouts of commit 152ad56 the buffer gave +7 ps of flat hold at FF, and
on this commit's +6 ps, but flat setup at SS in func mode misses by 2.2 ps
on a refill input, whose budget the later mean moves too, and stays
open. A0's top pads its inputs 10 ps beyond
the routed margin in its layout flow instead; at the grade each ps of that
padding at FF costs the refill inputs about 2.7 ps of setup at SS, where
they hold the grade's worst setup after the head gate's enable.

The reroute of the B1 nets cost the A0 slice at most 1.2 ps of hold at FF
(record Spare Gates of the Slice's B1), and the grade's B1 must keep hold
at FF at or above zero at each level and in flat timing. The SLVT spare
gates shorten the stall count's own loop, a flop, an inverter and an
``AO22``, whose hold is read at FF in the B1 sign-off.

The B1 layout scripts take A0's kept nets and registers by their RTL
names: each lane's ``head_ready`` and ``low_fill_read``, ``start``,
``strobe_blocked`` and the ``underrun_any`` register. A0's floorplan step
marks the kept nets do-not-touch, so that the repairs neither remove nor
rebuild their gates, and gives each kept gate that A0 leaves without a
load its x2 LVT twin, held through the repairs, since the change adds a
wire across the slice to it. The visit-strobe gate takes the strobe
register through a spare inverter, and a scan link that the stitching ran
through the strobe's buffers stays on the register. The start term's gate
keeps its cell, and its ``s1_valid`` input moves to the net on its
``grant_valid`` input, both traced back to their registers. The underrun
register drives ``spare_out[0]`` through a spare inverter with the group's
``AO22`` before it as a buffer, as hold on the top's capture of the port.
The slice change takes 24 spare gates and 4 spare flops in both B1
slices. The grade keeps 400 ps of late-change reserve, since with 360 ps
the stall reached a ``head_blocked`` register through ``advance`` 2.6 ps
late in the flow's timing. The B1 testbench works out the cycle in which
an ``UNDERRUN`` clear takes effect from the core edges after the access's
setup edge, so that its clear sweep holds at both periods.

``make signoff`` builds and signs off the eight configurations of A0, B1,
the grade and the grade's B1. Every layout is built first. The tops'
sign-off runs then follow one another, since a top's run alone may take
most of the machine's memory, and each slice's run and the project's
checks of a configuration run beside them, each at a fixed count of jobs.
The runs of release 1.1 took about 20 minutes for a slice and 50 minutes
for a top alone. With other runs beside it the grade's top took 65 minutes
(record Layouts of the Grade's B1), so the four tops set the whole run at
about four and a half to five hours, and the peak memory of a top's run
beside a slice's was 34 GiB of the machine's 47 GiB.

11. Test and late-change provisions
===================================

11.1 Scan
---------

Full scan uses ``SDFHx*`` flops, which have only an inverted output.
Synthesis maps to their plain twins, and the layout replaces each with its
scan twin before it draws the outline. The chains are stitched by location
after a first global placement. Chains never mix clock domains.

Each slice has four chains of about 2,430 flops at five lanes. The first
plan of 1,600 flops a chain assumed 6,500 flops a slice. The count of
chains is kept, so a chain shifts in about 24 us at 100 MHz. The top has two
``core`` chains and one ``apb`` chain of its own, which gives 35 scan inputs
and 35 scan outputs in all. Each chain of a slice ends at a buffer beside
its scan output pin, added on the routed layout, since a chain's last flop
stands in the north rows and its wire to the south pin took the pin's edge
past the slew limit at the top.

11.2 Spare cells
----------------

Spare groups are placed on a grid of about 14 um aligned to the bank edges,
so that every standard-cell site lies within 15 um of a group along the
wires. The north port-buffer rows and the strip get groups on the same rule.
A group holds x1 inverters, NAND2 and NOR2 gates, an ``AO22`` with an
inverter as the 2:1 multiplexer (the kit has no mux cell), and scan flops
with inputs tied, for about 2% of cell area. Spare flops are clocked from
existing ungated clock leaves and stitched into the chains.

At the top, groups in rows that hold no register take no flops. This leaves
the north port-buffer rows with gates only: a change there can only touch
the ``nb_`` port buffers, and a flop there would hang on a clock leaf of its
own. The strip's groups keep two flops each. The tree builder clusters sinks
by place, so strip groups away from the strip's registers first get leaves
of spares alone; once the tree is built, their flops move to the nearest
ungated ``core_clk`` leaf that clocks functional registers, that leaf's
buffer takes the next larger size, and the emptied leaf buffers are removed.

11.3 B1 provisions
------------------

The B1 changes must fit in metal. A0 therefore already forms every term of
the B1 priority that has a lane's registers behind it, and keeps it as a
net of its own where A0 does not read it: in each lane the registered fill
level of the refill head's stream, the ``head_low`` register, the read
term ``low_fill_read`` and ``head_ready``, and ``head_blocked`` takes
``head_after & advance``, where ``advance`` is always high in A0. The slice
keeps ``start`` and the visit control's ``strobe_blocked`` as nets, and
registers the OR of the lanes' underrun pulses in ``underrun_any``. These
terms change no output of A0. The layout flow leaves the kept nets and
their gates as they are. The layout change then adds the displace term of
each lane, the OR over the lanes, the stall count with its cap and one gate
on the slice-level visit strobe, which stalls every lane for the cycle in
which a refill displaces a read. The A0 grant and visit-strobe paths keep
at least 300 ps of setup slack at the slow corner for this logic. The
figure is an estimate that rests on the typical-only bank model and x1
spare gates.

Each slice has the reserved port ``spare_out[1:0]``, tied low in A0. The top
carries it through the status pipeline into the ``SPARE`` bits of the
``STATUS`` register, which read as zero in A0. In B1 the sticky
refill-underrun flags are made from spare flops beside the register file at
the west end, where the status register's write-one-to-clear decode already
exists. They take bits 15:8 of ``STATUS``, because A0 writes no field above
bit 15, so the bridge holds only bits 15:0 of the write data, and bits 15:8
of ``STATUS`` read as zero in A0 through read data flops that already
exist.

The B1 logic is given in the following table, in the RTL's names. The
change is a patch to a copy of the A0 sources, and the layout change makes
the terms marked B1 from spare cells.

==========================  ==============================================  =====
Signal                      Logic                                           Where
==========================  ==============================================  =====
``head_low``, each lane     a register of ``~head_fill[0]`` and ``~first``  A0
                            from their next states, where ``first`` is a
                            head word written in the cycle before
``low_fill_read``, a lane   ``grant_read & ~|head_fill[4:2] &``             A0
                            ``(~head_fill[1] | head_low)``, a read while
                            ``head_fill + first <= 2``
``head_blocked``, a lane    ``stream_busy_next[head_stream] |``             A0
                            ``head_after & advance``
``displace``, each lane     ``head_ready & low_fill_read``                  B1
``stall_cap``               ``stall_count[3]``, eight stalls taken          B1
``stall``                   OR of ``displace`` over the slice's lanes       B1
                            ``& ~stall_cap``
``stall_count``             4 bits, cleared at ``start``, plus one in each  B1
                            stall cycle
``visit_strobe``            ``strobe & ~stall``                             B1
``bank_read``, each lane    ``visit_strobe & grant_read``, as in A0         A0
``start``                   ``sample & ~grant_valid`` (A0:                  B1
                            ``& ~s1_valid``)
``spare_out[0]``            ``underrun_any``, a register of the OR of       B1
                            ``underrun`` over the slice's lanes
``spare_out[1]``            0                                               A0
``underrun_flag[s]``, top   ``spare_status[2s] | underrun_flag[s] &``       B1
                            ``~clear[s]``
==========================  ==============================================  =====

``head_fill`` is the registered fill level of the refill head's stream. It
misses the head's first word for one cycle, which ``head_low`` counts, so
the beat's second word is urgent only if the stream held one word or none
before the first. With two words or fewer ``head_room`` holds, so an
urgent head can always write. ``clear[s]`` is a ``STATUS`` write with bit ``8 + s`` set, the core
reset clears the flag, and ``STATUS`` reads it at bit ``8 + s``. An event in
the cycle of a clear sets the flag. The ``SPARE`` bits 31:16 keep showing
``spare_status``, the live underrun outputs. ``spare_out[0]`` takes A0's
``underrun_any`` register, so that every slice port stays registered.

The busy window of section 4.4 can hold a beat that reaches a lane's head
late in one sample until the next sample's visits, which then meet up to
five beats of one slice, ten writes. Without a bound the visits of such a
sample stall ten times and its last visits run into the next strobe, which
is lost. ``stall_count`` therefore caps the stalls at eight a sample. Past
the cap the visit strobe stays high, so each lane's bank read follows
``grant_read`` as in A0. The read then wins, no refill writes in that lane,
and the visit goes ahead with the word it read. The urgent beat waits at the
head for a free cycle. No gate beyond the cap term is needed for this.

A stall takes one cycle. The visit strobe is low in every lane, so no lane
reads, and each lane whose head is ready writes a head word, the urgent lane
among them. The stall therefore reaches every bank's enable and address
select in the grant cycle, which is the timing path that the layout change
must meet. ``advance`` is low, so every lane's grant stage, the visit
counter and the strobe register hold, and the first pipeline stage takes a
cycle without a valid visit. The stage registers that load in every cycle
carry the held visit with its valid low, and no stream state, record or
output takes it. In the next cycle the displaced visit is granted again,
where another urgent write can displace it again, and the preparation of
the visit after it is repeated from the stream state of that cycle. The
visit after that one enters cycle -1 a cycle later, so in a stall cycle
``advance`` keeps ``head_after`` out of ``head_blocked``, and a refill may
write that stream in the next cycle. The
refill never writes the stream of the displaced visit, which the busy
window of section 4.4 holds off. The grant stage's underrun register holds
through the stall, which the sticky flag does not count twice.

A0 also ignores a strobe while the last visit of a sample is in the first
pipeline stage. With eight stalls the last visit is granted in the cycle
before the next strobe reaches the visit counter, so B1 starts a sample on
``grant_valid`` alone.

The samples do not mix at that edge. With the start of a sample in cycle
``T``, eight stalls grant its visit 15 in ``T + 24``, and the next start
comes in ``T + 25``. That start loads the sample snapshot (line-start flag,
tag, centres and scale), which only the preparation of the new sample's
visits reads. Visit 15 of the old sample was prepared in ``T + 23``. The
stages behind the grant read their own copies, each loaded when visit 0 of
a sample enters the stage, as given in the following table.

===============================  ==================  ====================
Register, loaded by visit 0      Old visit 15 reads  New copy from
===============================  ==================  ====================
``line_tag``, cycle 2            ``T + 26``          ``T + 28``
Line centres, cycle 4            ``T + 28``          ``T + 30``
Aperture scale, cycle 5          ``T + 29``          ``T + 31``
===============================  ==================  ====================

Each copy is read by the old sample two cycles before the new sample
replaces it, and stalls of the new sample only widen that margin. The old
visit writes back stream 15 in ``T + 27``, long before the new sample's
visit 15 is prepared, and the window table and the slice configuration do
not change with a start.

The spare cells that the layout change takes in each slice and at the top
are given in the following table.

===============================================  =============  ==================
Item                                             Slice          Top
===============================================  =============  ==================
Displace terms and OR over five lanes            4
Cap inverter and stall term                      2
Visit-strobe gate and the strobe's inverter      2
Stall count, increment, hold and clear           4 flops, 14
Start term                                       none, a pin
                                                 moves
``spare_out[0]``, inverter and delay             2
Underrun flags and ``STATUS`` bits 15:8                         8 flops, 67
Total                                            4 flops, 24    8 flops, 67
===============================================  =============  ==================

The slice's change stays under the 30 gates that the GIFU-FDG partition
hand-off sheet allows. The cap needs no gate in the lanes, since the read
wins through the visit strobe.

The B1 testbench adds the checks given in the following table to the A0
runs, where ``u`` is the cycle of a strobe and ``p`` a pair. The other runs
are those of A0 with the B1 timing check.

==============  ==================================================================
Run             B1 check
==============  ==================================================================
every run       pair ``p`` in the order of its sample, in one cycle from
                ``u + 14 + p`` to ``u + 22 + p``, with the delays and weights
                of A0
``workload``    dense lines near the port's rate, which stall the visits in
                most samples, and four header beats to each of two slices in
                the last sample of the first, third and fourth lines, so that
                eight stalls are reached in a sample and in the last sample of
                a line. In the last sample of the second line slice 2 meets
                five beats and is refused a ninth stall. In the sample before,
                slices 1 and 3 each take a beat in the busy window of a
                stream that reads.
``underrun``    each slice's flag set by its underruns and read through APB,
                one slice's flag cleared alone, a write of 0 that keeps the
                flags, every flag cleared, set again by underruns that go on
                through a clear, cleared by a core reset, and the clear sweep
==============  ==================================================================

Beats reach one slice at most once in seven cycles, so the visits of a
sample meet at most four beats that arrive while they run. The workload
run therefore sends the fourth beat of the sample before into the busy
window of stream 14, which holds it until the first visit of the capped
sample. That sample then meets five beats, each with the next line's header
for a stream that ended its line early, and the read of visit 15 must win
against the ninth request. The pair of visit 15 must leave exactly eight
cycles late, and every pair of the sample and of the next is checked. The
refused beat carries the line-start header of pair 8, so it must be written
before that pair's visit in the next sample. The two beats of slices 1 and 3
reach their lanes in the busy window of pairs 12 and 5, whose streams read
and hold two words or fewer. Such a beat may not take the bank before
cycle 5 of its stream's visit, so no pair before ``p + 5`` may be late.

The value of each flag that a read checks follows from the reference
model's underruns, and a read is placed where no underrun can fall between
it and the clear before it. An underrun that goes on repeats in every
sample, so the clear sweep uses single underruns. In a line after the core
reset, one stream of lane 0 in each slice runs empty once every sixth
sample and gets its next beat in that sample, after its visit. The pair of
that stream moves on by one at each step, so its underrun reaches the flag
one cycle later, while the clear, written at the strobe, takes effect in
the same cycle of each step. Over sixteen steps every slice's underrun
crosses the clear, and each flag must read set exactly when its underrun
reached it in or after the cycle of the clear.
