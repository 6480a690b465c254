.. ============================================================================
.. specification.rst
.. GIFU-FDG block specification
.. ============================================================================

======================================
GIFU-FDG Focusing-Delay Generator
======================================

1. Design
=========

GIFU-FDG generates the receive focusing delay and the aperture weight of
every channel of a 256-channel ultrasound beamformer. The core clock runs at
1.0 GHz, 25 times the 40 MS/s ADC sample clock. In each 25-cycle sample
period the block emits one delay and one weight for each of the 256 channels
on each of four receive lines (1,024 pairs).

The block is built in ASAP7. Eight copies of one hardened partition, the
slice (``fdg_slice``, instances ``u_slice_0`` to ``u_slice_7`` from west to
east), each serve 32 channels. The top level (``gifu_fdg``) holds the refill
scheduler, the line sequencer, the aperture-scale divider and the APB
register file in a strip along the south edge.

Precomputed delays arrive from the memory fabric as compressed code streams,
one stream for each folded channel pair and receive line. A slice owns 16
pairs and ``LANES`` receive lines, so it decodes ``16 x LANES`` streams. Each
stream drives one channel and its mirror across the array centre.

The main parameters are given in the following table.

==========================  ==============  ================================
Parameter                   Value           Note
==========================  ==============  ================================
Core clock ``core``         1.0 GHz         port ``core_clk``
APB clock ``apb``           100 MHz         port ``apb_pclk``, asynchronous
Sample period               25 cycles       40 MS/s
Slices                      8               32 channels each
``LANES``                   4               decoder lanes and receive lines
Streams per lane            16              one per channel pair
Streams per slice           64              ``16 x LANES``
Bank                        256 x 64        ``fakeram_256x64``, one per lane
Buffer per stream           16 words        circular, 64 bits a word
Delay                       13 bits         unsigned, 1/8 sample
Weight                      12 bits         unsigned
==========================  ==============  ================================

``LANES`` may be set from 3 to 6. The number of receive lines and the width
of the north port follow it.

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
header's tag is the line's tag, as given with the line start (section 6.2).
The tag advances by 1 modulo 4 at every line start. Every sample of the
line consumes exactly one code or one step of a run. A group for a line of ``N`` samples therefore holds the header
(sample 0), codes and run steps for samples 1 to ``N - 1``, and the end-of-
line code, which is consumed in sample ``N`` or later, while the stream
waits for the next line start.

3.3 Density
-----------

The port carries 128 bits a cycle, 3,200 bits a sample period, shared by
512 streams, so a stream may use 6.25 bits per sample period on average.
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
``mode``          2       ``WAIT``, ``ACTIVE`` or ``SEEK``
================  ======  ===============================================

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
A strobe that reaches a slice while its visits are still running is
ignored. Each visit does exactly one of the following, and emits the pair
of its stream with the resulting delay.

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
is recorded and one is pending is neither. The record is cleared when the
stream consumes the recorded header or drops the word.

The pending header covers the cycles between a line start and the visit
that consumes the new line's header. The memory fabric may send the next
line's header in that time (section 7.3), and with one record it would be
lost together with its line.

A visit that drops words moves the read pointer to the write pointer as it
stood at the visit's grant, so a word written between the grant and the
write-back stays in the buffer, and a header among such words is recorded
once the record is free.

An underrun therefore costs at most the rest of its own line: at the next
line start the stream jumps to the next header, or seeks it until it
arrives.

4.4 Bank grant
--------------

Each lane decides in one cycle whether its bank serves a read or a refill
write. A visit that reads wins. A refill write takes any cycle in which the
lane does not read. The fill level of the visited stream, whether it may
read, and its read slot (the recorded header at a line start) are prepared
in registers one cycle ahead, including a refill write in that cycle. The
same holds for the free slots of the refill head's stream, including a read
pointer advance and the head's own first word. The grant is then a few gates
and a 2:1 address multiplexer in front of the bank, whose pins capture it.

4.5 Refill
----------

A refill beat holds two words for one stream, ``rf_tdata[63:0]`` first. Each
lane has a landing buffer of two beats. The beat at its head is written as
two single words in the lane's free bank cycles. When a beat reaches the head
and its stream has fewer than two free slots, the whole beat is dropped and
the slice reports it (``STATUS.DROP_FULL``). A beat is never held for space.
Each beat that leaves the landing buffer, written or dropped, returns one
credit to the top.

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
that sample's values, whatever the top presents meanwhile.

The first visit's grant falls in the 6th cycle after the cycle in which
``sq_sample`` is high at the top port, in every slice. The first pair of a
sample is therefore valid at the north port 14 cycles after the strobe, and
the 16 pairs follow on consecutive cycles.

5. Aperture
===========

The aperture scale ``A`` is an unsigned 16-bit number with 10 fraction bits,
equal to 64 over the half-width of the aperture in element pitches. For
sample ``n`` of a line (``n = 0`` at the line start, saturating at 16,383)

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

``rf_tdest`` is ``{slice[2:0], lane[2:0], stream[3:0]}``. A skid buffer of
two beats takes the port, so ``rf_tready`` comes from a register. The beat
at its head leaves when all of the following hold:

* its lane has a credit (two per lane after reset),
* no beat left for the same slice in the previous six cycles.

A beat for a lane at or above ``LANES`` is dropped at the head, takes no
credit and sets ``STATUS.DROP_LANE``. Beats travel east through one register
stage at the south edge of each slice, and credits return west the same
way. The credit loop to the far slice is about 23 cycles, so each lane
receives about two beats a sample period.

The seven-cycle spacing bounds the refill writes into one slice at eight a
sample period. The B1 refill priority stalls a slice's visits for each such
write at most once, which the nine cycles without visits absorb.

6.2 Line sequencer
------------------

A line start is a transfer on ``sq_line_valid`` and ``sq_line_ready`` with
``sq_line_params``. It applies at the first ``sq_sample`` strobe in a cycle
after the transfer. That sample becomes sample 0 of the new line. The
sequencer holds one line start: ``sq_line_ready`` is low from the transfer
until the strobe that applies it, and during reset.

=============  =====================================================
Bits           Field
=============  =====================================================
9:0            centre of line 0, quarter pitches
19:10          centre of line 1
29:20          centre of line 2
39:30          centre of line 3
41:40          line tag
63:42          reserved, ignored
=============  =====================================================

Centres of lines at or above ``LANES`` are ignored. With ``LANES`` above 4
the field list extends upward by 10 bits a line, and the tag follows the
last centre.

Between line starts the sample count ``n`` increments at each strobe. The
sequencer broadcasts the strobe, the line start flag, the tag, the centres
and ``A(n)`` to all slices through the same number of register stages, so
all eight slices emit in the same cycle. ``sq_sample`` must be high for one
cycle every 25 cycles. The sequencer ignores a strobe that comes less than
25 cycles after the last one it accepted: it starts no visits, the count
holds, and a pending line start waits.

6.3 Aperture-scale divider
--------------------------

``A(n + 1)`` is computed during sample ``n`` by a sequential divider, one
quotient bit a cycle, from ``n + 1``, ``FNUM`` and ``DEPTH_STEP`` as they
stand at the strobe of sample ``n``, and broadcast with the next strobe.

6.4 Register file
-----------------

The registers are given in section 8. Writes of ``WINDOW`` reach the
tables of all slices through the configuration bus. A window write that
meets a table read of the same entry in the same cycle gives the read the
old value.

7. Interfaces
=============

7.1 Ports of ``gifu_fdg``
-------------------------

The top-level ports are given in the following table, with ``W = 2 x
LANES`` words for each slice.

========================  ====  ============  =========================================
Port                      Dir   Width         Function
========================  ====  ============  =========================================
``core_clk``              in    1             core clock, 1.0 GHz
``core_rst_n``            in    1             core reset, low active, asynchronous
``apb_pclk``              in    1             APB clock, 100 MHz
``apb_presetn``           in    1             APB reset, low active, asynchronous
``apb_psel``              in    1             APB3
``apb_penable``           in    1             APB3
``apb_pwrite``            in    1             APB3
``apb_paddr``             in    12            APB3, byte address
``apb_pwdata``            in    32            APB3
``apb_prdata``            out   32            APB3
``apb_pready``            out   1             APB3
``apb_pslverr``           out   1             APB3
``rf_tdata``              in    128           refill, two words
``rf_tdest``              in    10            slice, lane, stream
``rf_tvalid``             in    1             refill
``rf_tready``             out   1             refill
``sq_sample``             in    1             sample strobe, one cycle in 25
``sq_line_valid``         in    1             line start
``sq_line_ready``         out   1             line start
``sq_line_params``        in    64            centres and tag
``nb_valid``              out   8             one per slice
``nb_delay``              out   8 x W x 13    slice ``s`` word ``w`` at ``(sW + w) x 13``
``nb_weight``             out   8 x W x 12    slice ``s`` word ``w`` at ``(sW + w) x 12``
``scan_en``               in    1             scan shift enable
``scan_in``               in    35            chains: 4 per slice, 2 core and 1 APB at the top
``scan_out``              out   35            chains
========================  ====  ============  =========================================

Word ``2l`` of a slice carries line ``l`` of channel ``16s + p`` and word
``2l + 1`` carries line ``l`` of channel ``255 - 16s - p``. The ``k``-th
valid cycle of a slice in a sample period carries pair ``p = k``. The north
neighbour takes words by ``nb_valid``, not by their cycle.

7.2 Ports of ``fdg_slice``
--------------------------

Every slice port is registered inside the slice, and none is combinational
to another. The ports are given in the following table.

=========================  ====  ==============  ================================
Port                       Dir   Width           Function
=========================  ====  ==============  ================================
``core_clk``               in    1               core clock
``rst_n``                  in    1               synchronous reset, low active
``fill_valid``             in    1               a beat for this slice
``fill_lane``              in    3               lane
``fill_stream``            in    4               stream
``fill_data``              in    128             two words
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

7.3 Memory fabric rules
-----------------------

The fabric keeps its own count of each stream's free slots. A word whose
last code is consumed in sample ``j`` counts as free from the strobe of
sample ``j + 2``. A word that the start of line ``N + 1`` drops counts as
free from the strobe of sample 2 of line ``N + 1``. The second sample of
margin covers the refill path and the stalls of the B1 refill priority.
A word is late when it is sent at or after the strobe of the sample before
the one in which its first code is due. The fabric

* sends a beat only into two free slots,
* counts a late word as occupied until the next line start,
* sends no word of line ``N + 2`` before the strobe that starts line
  ``N + 1``.

A beat that breaks the first rule is dropped as section 4.5 says, and the
other streams are not disturbed.

8. Registers
============

The APB registers are 32 bits wide at byte addresses. An access to any other
address completes with ``apb_pslverr`` and has no effect. Unused bits read
as zero.

=============  ===========  ======  ===========  ========================================
Address        Name         Access  Reset        Fields
=============  ===========  ======  ===========  ========================================
``0x000``      ``ID``       RO      ``0x46440000 | LANES``  block identifier and ``LANES``
``0x004``      ``STATUS``   RW1C    0            0 ``DROP_FULL``, 1 ``DROP_LANE``, 31:16 ``SPARE``
``0x008``      ``FNUM``     RW      0            7:0 f-number, 4 fraction bits
``0x00C``      ``DEPTH_STEP`` RW    0            15:0 depth per sample, 16 fraction bits
``0x100-1FC``  ``WINDOW``   WO      0            11:0 weight of entry ``(addr - 0x100) / 4``
=============  ===========  ======  ===========  ========================================

``DROP_FULL`` and ``DROP_LANE`` are sticky. Writing 1 clears a bit, and an
event in the same cycle as the clear sets it again. ``SPARE`` shows
``spare_out`` of slice ``s`` in bits ``17 + 2s`` and ``16 + 2s``, and reads
as zero in A0. ``WINDOW`` reads as zero.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

``core`` and ``apb`` are asynchronous. Every crossing goes through a
two-flop synchronizer (``fdg_sync``) and is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. The APB bridge passes
one access at a time by a four-phase request and acknowledge, with the
address, data and read data held stable while they cross.

9.2 Resets
----------

Both reset pins are asynchronous at the port and pass through a two-flop
synchronizer of their own domain. Every flip-flop has a synchronous reset.
The core reset reaches the slices through registered stages. The rules of
each reset are given in the following table. Edges are counted from the
rising edge of the reset pin, in the reset's own clock.

The counts hold when the pin rises outside the synchronizer's setup window,
and are one edge more otherwise.

==================  ============================  =============================================
Reset               Minimum length                Ports accept again
==================  ============================  =============================================
``core_rst_n``      5 ``apb_pclk`` periods and    ``rf_tready`` and ``sq_line_ready`` high after
                    32 ``core_clk`` periods       the 6th rising ``core_clk`` edge; an APB access
                                                  whose setup phase follows the 4th rising
                                                  ``apb_pclk`` edge completes normally
``apb_presetn``     4 ``apb_pclk`` periods        an access whose setup phase follows the 3rd
                                                  rising ``apb_pclk`` edge completes normally
==================  ============================  =============================================

A ``core`` reset clears the slices, the scheduler, the sequencer, the
divider and the register file, and drops every beat and line start in
flight. While it lasts, ``rf_tready``, ``sq_line_ready`` and ``nb_valid``
are low, and an APB access completes with ``apb_pslverr`` and no effect. An
access that a ``core`` reset interrupts completes with ``apb_pslverr``, or
normally with the correct read data when the core side had finished it
before the reset reached it, and never with stale or zero data. The core
side clears its acknowledge and read data only while its synchronized
request is low, and its read-data register takes no reset.

An ``apb`` reset clears only the bridge's APB side. The core side sees the
request fall and clears its acknowledge. The registers keep their values,
and a write that the reset interrupts may or may not take effect.

9.3 Modes
---------

In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and both clocks
run at 100 MHz. Chains never mix clock domains.
