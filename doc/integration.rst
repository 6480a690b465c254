.. ============================================================================
.. integration.rst
.. Notes for placing the block in the chip
.. ============================================================================

============================
GIFU-FDG Integration Notes
============================

1. Design
=========

GIFU-FDG is the receive focusing-delay and aperture generator of a
256-channel ultrasound beamformer, built in ASAP7 with a 1.0 GHz core clock.
It is delivered as one hard block, ``gifu_fdg`` (1,021.68 x 173.88 um), that
holds eight placed copies of the hardened slice ``fdg_slice`` (118.8 x
147.42 um, ``u_slice_0`` to ``u_slice_7`` from west to east) in one row
above a strip of top-level logic. The block sits between the beam-summing
block to the north and the acquisition sequencer to the south, takes its
refill stream and APB port on the west edge, and has no pins on its east
edge. The A0 design is signed off at both levels by whole runs of the
sign-off command, and so is the B1 stepping, a metal-only respin on the A0
databases that keeps the A0 outline, pins and supply pins. The runs of
record are named in the README.

2. Views
========

Each revision of each level is handed off in one folder,
``build/handoff/REVISION/LEVEL``, where REVISION is ``a0`` or ``b1``.
``make handoff`` builds all four, ``make handoff-LEVEL`` one level of A0
and ``make handoff-b1-LEVEL`` one level of B1. Like the view targets, the
hand-off targets depend on the routed layouts, so make rebuilds a layout
whose sources are newer than it. The parasitics and the B1 records come from the sign-off
runs in ``build/signoff/CONFIGURATION``, which must have passed on the very
layout handed off. The files of a hand-off folder are given in the
following table, with the make target that builds each.

==========================  ============================================  ================================
File                        Content                                       Make target
==========================  ============================================  ================================
``LEVEL.gds``               Layout stream                                 ``finish-LEVEL``,
                                                                          ``eco-b1-LEVEL``
``LEVEL.lef``               Abstract, pins on their layers, obstructions  ``views-LEVEL``,
                                                                          ``views-b1-LEVEL``
``LEVEL_func_CORNER.lib``   Liberty, functional mode, SS, TT and FF       ``views-LEVEL``,
                                                                          ``views-b1-LEVEL``
``LEVEL_shift_CORNER.lib``  Liberty, scan shift mode, SS, TT and FF       ``views-LEVEL``,
                                                                          ``views-b1-LEVEL``
``LEVEL.v``                 Routed netlist with the scan chains           ``finish-LEVEL``,
                            (B1: with its spare-cell changes)             ``eco-b1-LEVEL``
``LEVEL_CORNER.spef``       Sign-off extraction, SS, TT and FF            sign-off run
``LEVEL_MODE_CORNER.sdc``   Constraints of one mode at one corner         ``handoff-LEVEL``,
                                                                          ``handoff-b1-LEVEL``
``LEVEL_parasitics.rpt``    Sign-off verdict and parasitic annotation     ``handoff-LEVEL``,
                                                                          ``handoff-b1-LEVEL``
``LEVEL_equivalence.rpt``   B1 only: equivalence with the B1 RTL          ``handoff-b1-LEVEL``
``LEVEL_base_layers.rpt``   B1 only: layers below M1 against A0           ``handoff-b1-LEVEL``
``manifest.txt``            SHA-256 of every file of the folder           ``handoff-LEVEL``,
                                                                          ``handoff-b1-LEVEL``
==========================  ============================================  ================================

2.1 Liberty and LEF views
-------------------------

Every Liberty view is written from the routed layout with its propagated
clock trees and the extracted wires of the layout flow (``final.spef``), in
a session that loads only one corner's cell libraries and, at the top, the
slice views of the same corner and mode. With several corners loaded the
fast view takes the slow clock-to-output and hides hold misses in the
chip. The constraints of the views leave out the input drivers, since a
driver at the clock pin would count into every arc (``views.sdc`` and
``views_shift.sdc`` of each level). The cell is named after the level in
both modes, and the library is ``LEVEL_CORNER`` in the functional mode and
``LEVEL_shift_CORNER`` in shift mode, so that one session can hold both.
The shift views differ from the functional ones only on the clock and
``scan_in`` pins, whose paths change when ``scan_en`` is held at 1.

The LEF abstract is the same file in both modes, and B1's equals A0's at
both levels, which the view targets check byte for byte.

2.2 Constraints
---------------

Each hand-off SDC stands alone. It names no file and no procedure, and
holds the clocks, case analysis, drivers, loads, derates, exceptions and
port delays of one mode as the flow's constraints set them, in ps and fF
(``set_units`` warns where a timer's libraries use other units). The flow's
constraints count each port budget from the register whose clock arrival
lies nearest the mean arrival at the level's registers, which the sign-off
command's procedures find on the built tree. The hand-off SDC gives that
register's clock pin as the ``-reference_pin`` of every port delay.
Because the nearest register differs from corner to corner (at the top,
``u_refill_scheduler.head_beat[121]`` at SS and
``gen_strip[5].u_strip_stage.beat_out_data[79]`` at FF), there is one file
for each mode and corner, to be read with the netlist and the SPEF of the
same corner. Each file is written by ``scripts/write_handoff_sdc.tcl`` in
OpenROAD, which reads the routed netlist with the LEF views, the sign-off
extraction and the flow's mode SDC, and writes the result with
``write_sdc``. The same registers were taken by the levels' sign-off runs.

The hand-off target checks every file before it is kept. In OpenSTA with
the routed netlist and the SPEF of its corner, the file must read without
any message, and the worst setup and hold slack through every port must
equal that of the flow's constraints in the writing session within 1 ps.
All 24 files (two levels, two revisions, two modes, three corners) gave a
difference of 0.00 ps.

2.3 Parasitics and B1 records
-----------------------------

The SPEF files are the sign-off command's extraction of each level
(``build/signoff/CONFIGURATION/parasitics``). ASAP7 has one set of RC
rules, so the SS, TT and FF files hold the same extraction under the names
of the corners that the sign-off command reads them at. Before any file is
copied, ``scripts/signoff_record.py`` checks that the run passed and that it
judged the ``final.def`` handed off (by its SHA-256), and writes the run's
verdict and parasitic annotation to ``LEVEL_parasitics.rpt``.

For B1, ``LEVEL_equivalence.rpt`` holds the two equivalence checks of the
B1 sign-off run (``fdg_slice_b1`` and ``gifu_fdg_b1``): ``equiv`` proves the
routed netlist equal to the B1 synthesized netlist, and ``rtl`` proves that
netlist equal to the B1 RTL, the checkout's with the patch of ``eco/b1``.
Both compare with ``scan_en`` at 0 and leave the scan outputs out. The B1
flow runs no equivalence check of its own. ``LEVEL_base_layers.rpt`` is
the XOR of the A0 and B1 streams on every layer below M1, as
``make base-layers-LEVEL`` prints it.

2.4 Views of the top
--------------------

The LEF abstract of ``gifu_fdg`` is a ``CLASS BLOCK`` of 1021.68 x
173.88 um, the die of the routed layout. Its 2,373 pins lie where the
layout puts them: the 2,008 ``nb_`` pins on M5 at the north edge, the refill
and APB pins on M4 and M6 at the west edge, and the sequencer, clock, reset
and scan pins on M5 at the south edge. The east edge has no pins. ``VDD``
and ``VSS`` are the M9 straps, and every layer from M1 to M9 is blocked over
the whole die.

The Liberty views time the functional and scan shift modes at SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The top's arcs include the
slices' Liberty views of the same mode. A path that starts or ends
in a slice is counted by that slice's port arcs, so the paths inside the
slices appear in the top's view only as far as the slice ports. Those paths
are timed in the slice's own sign-off. The views leave out the bounds of
the clock-domain crossings, which lie inside the block.

The arcs count from the block's clock pins, so they hold the insertion
delay of the block's trees. Each view also gives that delay as the clock
pins' clock tree paths (421 to 562 ps on ``core_clk`` at SS), which a timer
with ideal clocks takes as the block's latency. The port budgets count from
the mean arrival of that tree at the block's registers, so the chip's tree
should reach the neighbours' port registers at about the same time. Clocked at the
block's pin instead, the refill stream would have to hold its data 401 ps
past the edge at SS.

The late clock-to-output, setup and hold figures of a few ports are given
in the following table. They were read in OpenSTA with the clocks
propagated, an input slew of 20 ps and a load of 4 fF.

=====================  ==============  ========  ========  ========
Port                   Arc             SS (ps)   TT (ps)   FF (ps)
=====================  ==============  ========  ========  ========
``nb_delay[0]``        clock to out    736       536       421
``nb_valid[7]``        clock to out    829       593       458
``sq_line_ready``      clock to out    686       507       404
``apb_prdata[0]``      clock to out    492       341       257
``rf_tdata[0]``        setup           -274      -224      -192
``rf_tdata[0]``        hold            401       316       265
``sq_sample``          setup           -128      -135      -135
``apb_paddr[2]``       setup           99        64        46
=====================  ==============  ========  ========  ========

2.5 Timing on the slice views
-----------------------------

The top timed with the slice's Liberty views in place of its netlist gives
the top's sign-off figures, and ``make abstract-timing`` compares it with
the top timed flat on the same constraints, at SS and FF in both modes.
At the top's pins of the slice nets, setup on the views is never more than
4 ps better than flat, and up to 38 ps worse on paths out of a slice,
since the top's derates apply to the views' arcs once more. Hold on the
views is up to 27 ps better than flat at SS and 18 ps at FF on paths from a
slice output, and within 4 ps on paths into a slice. Where hold is tightest
the views are within 1.5 ps of flat. A chip that times the block on these
views should therefore keep 30 ps of hold margin at SS and 20 ps at FF on
paths that start at a slice output, or time those paths flat. The paths
inside the slices are not in the views and stand on the slice's own
sign-off. The run is recorded in Timing of the Top on Slice Views Against
Flat, sections 2 and 3.

3. Pin Map
==========

The signal pins lie on the die edge, each on a layer whose wires run
straight out of that edge. The pins by edge are given in the following
table, with positions in um along the edge from the south-west corner, as
the LEF abstract and the routed DEF give them. The routed layout has tracks
every 0.048 um on M4 and M5 and every 0.064 um on M6.

=====  ===================================  =========  ======  ==================  ================================
Edge   Ports                                Pins       Layer   Spacing             Span along the edge
=====  ===================================  =========  ======  ==================  ================================
North  ``nb_valid``, ``nb_delay``,          2,008      M5      0.432 or 0.48 um,   5.100 to 1,016.604, eight groups
       ``nb_weight``                                           spread evenly       of 251, one above each slice
South  ``sq_*``, ``core_clk``,              72         M5      0.096 um at least,  480.924 to 540.828
       ``core_rst_n``, ``scan_out[34:32]``                     0.048 um beside
                                                               ``core_clk``
South  ``scan_in``, ``scan_out``            8 a slice  M5      0.096 um at least   60.156 to 73.884 for slice 0,
       bits ``4s + 3`` to ``4s``                                                   repeated every 128.736
South  ``scan_in[34:32]``, ``scan_en``      4          M5      0.096 um at least   0.732 to 14.460
West   ``rf_*``, ``apb_*``                  223        M4, M6  0.096 um on M4,     0.732 to 22.620, the two
                                                               0.128 um on M6      groups interleaved
East   none                                 0
=====  ===================================  =========  ======  ==================  ================================

The 251 ``nb_`` pins of slice ``s`` lie from 5.100 + 128.736 ``s`` to
115.452 + 128.736 ``s`` um in word order (GIFU-FDG Interface, section 2.1),
so the beam-summing block should take their positions from the LEF rather
than from a fixed pitch. On the south edge ``core_clk`` lies at 510.828 um
and ``core_rst_n`` at 490.716 um, and the eight scan pins of each slice lie
under that slice. The west edge holds the 140 refill pins (78 on M4, 62 on
M6) and the 83 APB pins (50 on M4, 33 on M6), with ``apb_pclk`` on M4 at
16.860 um and ``apb_presetn`` on M6 at 15.312 um. A pin is 0.024 x 0.084 um
on M5, 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6. The abstract
blocks M1 to M9 over the whole die, so no chip wire may cross the block.

4. Power
========

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V typical (0.63 V at
SS and 0.77 V at FF). Its supply pins are the M9 straps of its M8 and M9
mesh, which run north and south over the whole height of the die. They are
given in the following table.

=======  =====  ======  ======  =====  ==================  ===================
Net      Layer  Straps  Width   Pitch  First strap, x      Extent, y
=======  =====  ======  ======  =====  ==================  ===================
``VDD``  M9     85      1.6 um  12 um  8.664 to 10.264 um  0.531 to 173.349 um
``VSS``  M9     85      1.6 um  12 um  6.064 to 7.664 um   0.531 to 173.349 um
=======  =====  ======  ======  =====  ==================  ===================

Below M9 the current reaches the top's cells and the M6 supply pins of the
slices through the M8 mesh and M7 straps across the whole die, as GIFU-FDG
Specification, section 9 gives. The chip grid must reach all 85 M9 straps of
both nets from above, because the drop of the block was analysed with an
ideal supply on each of them. The block draws 394.0 mW on the testbench's
workload at TT (396.7 mW in B1), about 563 mA at 0.70 V, spread along its
length at about 69 mA a slice.

The static IR-drop limit of 3% a rail is counted from the M9 pins and shared
between the levels, since their drops add. The shares and the measured drops
are given in the following table. The drop in the chip grid down to the M9
straps lies outside this limit and belongs to the budget of the chip.

=====  =====  =========================  =====  =============================
Level  Share  A0, worst rail             B1     Measured from
=====  =====  =========================  =====  =============================
Slice  2.0%   0.22% (1.56 mV) at a bank  0.22%  the M6 pins of the slice
Top    1.0%   0.64% (4.50 mV) in         0.65%  the M9 pins to the
              slices 2 and 3                    slices' M6 pins and its cells
=====  =====  =========================  =====  =============================

The two drops add to about 0.86% from the M9 pins. The bank power, and so
the drops, rest on the bank's typical-only model and are estimates (section
11).

5. Clocks
=========

The block has two clocks, given in the following table. ``core`` comes from
the same PLL as the ADC sample clock, at 25 times its rate, and ``apb`` is
asynchronous to it.

========  ============  ==========================  ========  ==========
Clock     Pin           Place                       Function  Scan shift
========  ============  ==========================  ========  ==========
``core``  ``core_clk``  south edge, 510.828 um, M5  1.0 GHz   100 MHz
``apb``   ``apb_pclk``  west edge, 16.860 um, M4    100 MHz   100 MHz
========  ============  ==========================  ========  ==========

The insertion delay from the pin to the top's registers, given as their mean
arrival, and the skew over those registers are given in the following table
for each corner of the sign-off runs in the functional mode. The last column
gives the largest distance of a port register from the mean arrival. B1
differs from A0 by less than 0.5 ps.

========  ======  ============  =======  ==============
Clock     Corner  Mean arrival  Skew     Port registers
========  ======  ============  =======  ==============
``core``  SS      497.2 ps      41.2 ps  13.8 ps
``core``  TT      375.1 ps      28.3 ps  7.7 ps
``core``  FF      304.6 ps      21.3 ps  4.2 ps
``apb``   SS      87.7 ps       2.7 ps   1.8 ps
``apb``   TT      64.6 ps       1.6 ps   0.9 ps
``apb``   FF      51.7 ps       2.0 ps   0.8 ps
========  ======  ============  =======  ==============

Each slice has a tree from its ``core_clk`` pin, which adds 208.9 ps at SS,
153.2 ps at TT and 121.9 ps at FF, with 32.1, 27.0 and 25.9 ps of skew.
Timed flat with its slices, the mean arrival over all the block's ``core``
registers is 486.5 ps at SS and 299.2 ps at FF.

The port budgets of section 7 count from the mean arrival at the top's
registers, not from the clock pin (GIFU-FDG Interface, section 2.5). The
chip clock tree must therefore clock the port registers of the neighbours at
about the mean arrival of the block, 497 ps after the edge at ``core_clk``
at SS and 305 ps at FF.

6. Resets
=========

Each reset pin is asynchronous and enters a two-flop synchronizer of its own
domain, behind which every flop has a synchronous reset. Both clocks must
therefore run while a reset is asserted. The two resets need no order, and
each keeps its own rules when both are applied. The minimum lengths and the
first access after each reset are given in the following table, with edges
counted from the rising edge of the reset pin (GIFU-FDG Interface, section
9.1).

===============  ===========================  ==================================================
Reset            Minimum length               First access
===============  ===========================  ==================================================
``core_rst_n``   5 ``apb_pclk`` periods       ``rf_tready`` and ``sq_line_ready`` rise after the
                 and 32 ``core_clk`` periods  6th ``core_clk`` edge. A strobe after that edge
                                              starts a sample, and one up to that edge may or
                                              may not. An APB access whose setup phase follows
                                              the 4th ``apb_pclk`` edge ends normally.
``apb_presetn``  4 ``apb_pclk`` periods       An APB access whose setup phase follows the 3rd
                                              ``apb_pclk`` edge ends normally. An access begun
                                              earlier may never end.
===============  ===========================  ==================================================

Each edge count is one edge more when the pin changes within the setup
window of the flop that first samples it. With both resets applied, an APB
access ends normally once both allow it. A ``core`` reset clears the
registers and every stream, after which the first line start may carry any
tag. An ``apb`` reset clears only the APB side of the bridge, and the
refill, sequencer and north traffic go on undisturbed. ``core_rst_n`` enters
on the south edge at 490.716 um and ``apb_presetn`` on the west edge at
15.312 um.

7. Port Budgets
===============

The block registers all its ports, and each budget is the share of the
period that the constraints leave to the side of the neighbour. Input
budgets are input delays and output budgets output delays, both counted from
the mean clock arrival of section 5. The minimum delays are 0, the inputs
are driven by a ``BUFx4_ASAP7_75t_L`` and the outputs drive 4 fF. The
constraints add 30 ps of setup and 10 ps of hold uncertainty and 5% derates.
The budgets by mode are given in the following table.

=========  ===============================================  ===  ========  =========  ========
Group      Ports                                            Dir  ``func``  ``shift``  Clock
=========  ===============================================  ===  ========  =========  ========
North      ``nb_valid``, ``nb_delay``, ``nb_weight``        out  400 ps    3 ns       ``core``
Refill     ``rf_tdata``, ``rf_tdest``, ``rf_tvalid``        in   550 ps    3 ns       ``core``
Refill     ``rf_tready``                                    out  550 ps    3 ns       ``core``
Sequencer  ``sq_sample``, ``sq_line_valid``,                in   450 ps    3 ns       ``core``
           ``sq_line_params``
Sequencer  ``sq_line_ready``                                out  450 ps    3 ns       ``core``
APB        ``apb_psel``, ``apb_penable``, ``apb_pwrite``,   in   4 ns      3 ns       ``apb``
           ``apb_paddr``, ``apb_pwdata``
APB        ``apb_prdata``, ``apb_pready``, ``apb_pslverr``  out  4 ns      3 ns       ``apb``
Scan       ``scan_in[33:0]``                                in   300 ps    3 ns       ``core``
Scan       ``scan_out[33:0]``                               out  300 ps    3 ns       ``core``
Scan       ``scan_in[34]``                                  in   3 ns      3 ns       ``apb``
Scan       ``scan_out[34]``                                 out  3 ns      3 ns       ``apb``
=========  ===============================================  ===  ========  =========  ========

``scan_en`` is held constant in each mode and has no budget. The reset pins
are asynchronous, and their paths are bounded to 1 ns from the pin to the
first synchronizer stage inside the block. In ``func`` the scan ports keep
30% of the period, so that the ends of the chains close in both modes.

The worst port paths of the top's sign-off runs are given in the following
table. Because the minimum delays are 0, a neighbour that launches an input
earlier than the mean arrival has only the input hold slack as margin,
besides its own clock-to-output delay.

================  =================  =========  =========
Check             Worst port         A0         B1
================  =================  =========  =========
Input setup, SS   ``rf_tvalid``      +83.0 ps   +82.7 ps
Output setup, SS  ``nb_delay[148]``  +164.3 ps  +164.1 ps
Input hold, FF    ``rf_tdata[0]``    +11.9 ps   +13.0 ps
Output hold, FF   ``scan_out[32]``   +54.3 ps   +53.6 ps
================  =================  =========  =========

8. Scan
=======

The block is full scan, with 35 chains on ``scan_in`` and ``scan_out`` and
82,619 scan flops. Each slice has four chains and the top three of its own.
The chains of a slice reach their ports through the top's port buffers, with
no flop of the top added. The chains are given in the following table. The
scan flops have only an inverted output, which drives the next scan input,
so a chain of odd length delivers the complement of the data shifted in.

===================================  ============  =====  =========
Bits of ``scan_in``, ``scan_out``    Clock         Flops  Inverting
===================================  ============  =====  =========
``4s`` and ``4s + 2`` (slice ``s``)  ``core_clk``  2,469  yes
``4s + 1`` and ``4s + 3``            ``core_clk``  2,470  no
32                                   ``core_clk``  1,763  yes
33                                   ``core_clk``  1,762  no
34                                   ``apb_pclk``  70     no
===================================  ============  =====  =========

No chain mixes the two clock domains, so the chains need no lock-up latches,
and the two flops of a synchronizer stand next to each other on their chain.
To shift, ``scan_en`` is held at 1, which selects the scan input of each
flop and opens all clock gates, and both clocks run at 100 MHz with the
budgets of section 7. The longest chain shifts in about 24.7 us. The spare
flops are stitched into the chains, in B1 as in A0. Shift through all 35
chains was simulated on the routed netlists of both levels.

9. Spare Cells and B1
=====================

In the slices the spare groups stand on a grid of about 14 um aligned to the
bank edges, and the strip and north rows of the top follow the same rule, so
that every standard-cell site lies within 15 um of a group along the wires.
A group holds three ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, an
``AO22x1`` with an ``INVx1`` on its select as the 2:1 multiplexer, a
``TIELOx1`` and, in rows that hold registers, two ``SDFHx1`` scan flops with
tied inputs. The spare flops are clocked from ungated ``core_clk`` leaves
that also clock functional flops. The groups are given in the following
table.

===========================  ======  =============  ==================  =======
Place                        Groups  Flops a group  Share of cell area  Reach
===========================  ======  =============  ==================  =======
Each slice                   80      2              1.79%               13.4 um
Top, south strip             128     2
Top, north port-buffer rows  43      none
Block                        811                    2.09%               13.7 um
===========================  ======  =============  ==================  =======

The north rows hold no register, so a change there can only touch the
``nb_`` port buffers, and their groups hold gates only. The B1 change
(GIFU-FDG Specification, section 11.3) takes the spare cells given in the
following table.

=====  =====  =====  =======================================================
Level  Gates  Flops  Use
=====  =====  =====  =======================================================
Slice  24     4      stall OR over the lanes' displace terms with the cap
                     of eight, visit-strobe gate and stall count (22 gates,
                     4 flops), A0's underrun register to ``spare_out[0]``
                     through an inverter with a delay for hold at the top
                     (2 gates); A0 forms the lanes' terms
Top    67     8      sticky underrun flags with their set, clear and read
                     terms on ``STATUS`` bits 15:8, beside the register file
=====  =====  =====  =======================================================

B1 adds no pin, adds or moves no cell and leaves the clock tree as it is.
Its LEF, pin positions and supply pins are those of A0, and the XOR of the
A0 and B1 streams is empty on all 17 layers below M1 at both levels, so B1
differs from A0 in metal and vias only. ``ID`` reads the same in both
steppings. At the ports B1 changes two things. A slice may insert up to
eight idle cycles among the 16 ``nb_valid`` cycles of a sample, so the
beam-summing block must take words by ``nb_valid`` (GIFU-FDG Interface,
section 11.1), and ``STATUS`` gains the underrun flags of section 10.

10. B1 Underrun Flags
=====================

In B1, ``STATUS`` (address ``0x004``) holds one sticky underrun flag for
each slice. Its bits are given in the following table (GIFU-FDG Interface,
sections 7 and 11.2).

===========  ===============  ======  ====================  ===============================
Bits         Field            Access  A0                    B1
===========  ===============  ======  ====================  ===============================
0            ``DROP_FULL``    RW1C    sticky drop flag      as A0
1            ``DROP_LANE``    RW1C    sticky drop flag      as A0
7:2          none             RO      zero                  zero
``8 + s``    ``UNDERRUN[s]``  RW1C    zero, writes ignored  underrun of slice ``s``, sticky
``16 + 2s``  ``SPARE``        RO      zero                  underrun of slice ``s``, live
``17 + 2s``  ``SPARE``        RO      zero                  zero
===========  ===============  ======  ====================  ===============================

A flag is set within 40 ``core`` cycles after the strobe of the sample in
which a visit of its slice underran. Software reads ``STATUS`` and clears a
flag by writing 1 to its bit, while a 0 keeps it. Writing ``0x0000FF00``
clears all eight underrun flags and keeps ``DROP_FULL`` and ``DROP_LANE``,
and on A0 the same write has no effect. An underrun in the ``core`` cycle of
a clear wins and the flag stays set, so no underrun is lost. A stream that
keeps underrunning sets its flag again in each sample. A ``core`` reset
clears the flags, and an ``apb`` reset keeps them.

11. Estimates
=============

The banks have a single timing and power model, at the typical corner, which
the sign-off applies at every corner. The figures that rest on it are
estimates and are given in the following table.

==========================  =====================================================
Figure                      Value
==========================  =====================================================
Bank power, workload at TT  39.1 mW of a slice's 48.2 mW and about 313 mW of the
                            block's 394.0 mW, with the 5 mW a bank that the
                            requirements assume
Static IR drop              0.22% in the slice and 0.64% at the top (section 4)
Setup into the banks, SS    +187.5 ps in A0, +78.2 ps on the B1 stall path to the
                            bank address
Hold into the banks, FF     +25.0 ps
Setup out of the banks, SS  +649.7 ps
Hold out of the banks, SS   +138.7 ps
==========================  =====================================================

The worst setup and hold slacks of both levels lie on paths without a bank
(slice +51.3 ps setup at SS and +5.0 ps hold at FF, top +83.0 ps and +11.9
ps), so they do not rest on the model.

12. Open Items
==============

The following items are open where they touch integration.

* The top timed on the slice's views is up to 27 ps optimistic in hold at
  SS and 18 ps at FF on paths out of a slice, as section 2.5 gives with the
  margin to keep.
* The thinnest hold margins are at the fast corner: +7.5 ps inside the
  slice, +4 ps in flat timing and +9.4 ps in the block's own timing (A0,
  release 1.2's layouts). Flat timing of the 1.1 GHz grade misses by
  6.6 ps at the refill inputs (section 13).
* The slice's B1 change takes 74 spare gates and 10 flops, over the 30 gates
  of the requirements.
* The bank figures of section 11 stay estimates until a bank model for each
  corner is available.

13. The 1.1 GHz Grade
=====================

The 1.1 GHz grade (GIFU-FDG Specification, section 10.4) is A0 with
``core`` at 909 ps. It has A0's function, ports, die, pin map and supply
pins, so sections 3, 4 (grid), 6 and 8 to 10 hold for it unchanged, and it
replaces A0 as it stands. Its slice keeps a late-change reserve of 360 ps,
and its spare gates are SLVT cells of the same footprints as A0's
(GIFU-FDG Specification, section 10.5). Its views and hand-off set are
built by ``make handoff`` in ``build/handoff/1100``, and its slice views
are written on the sign-off command's extraction, the parasitics of the
hand-off SPEF.

The grade has a B1 stepping of its own, A0's B1 change mapped on the
grade's layouts by the same scripts, with the spare cells of section 9.
At the ports and registers it changes what A0's B1 changes (section 9 and
section 10), with the cycle counts of GIFU-FDG Interface in ``core_clk``
edges, so a slice may insert up to eight idle cycles among the 16
``nb_valid`` cycles of a sample, and ``STATUS`` gains the underrun flags.
Its slice change takes 80 spare gates and 10 flops, six more than A0's,
since two lanes form ``head_ready`` from spares where the repairs merged its
gate, and its top change 67 gates and 8 flops. Its hand-off set is built in
``build/handoff/1100_b1``, with the equivalence and base-layer reports of
A0's B1.

The grade's clocks and rates are given in the following table.

========================  ==================  =================================
Figure                    1.1 GHz grade       A0
========================  ==================  =================================
``core``                  1.1 GHz, 909 ps     1.0 GHz, 1,000 ps
``apb``                   100 MHz             100 MHz
Scan shift                100 MHz             100 MHz
Sample period             25 cycles, 22.7 ns  25 cycles, 25 ns
ADC sample rate           44 MS/s             40 MS/s
========================  ==================  =================================

The port budgets of section 7 are the neighbours' and stay the same in
nanoseconds: 0.400 ns at the north outputs, 0.550 ns at the refill ports,
0.450 ns at the sequencer ports and 4 ns at the APB ports, counted from the
mean arrival at the top's registers. The core scan ports keep 30% of the
period in ``func``, 0.273 ns. The mean arrival of ``core`` at the top's
port registers in the grade's sign-off is 564.9 ps at SS, 424.5 ps at TT
and 343.6 ps at FF, with every port register within 21.1 ps of the mean;
each slice's tree adds 245.7 ps at SS, 181.6 ps at TT and 145.4 ps at FF
at its port registers. Timed flat, the mean over all the block's ``core``
registers is 545.4 ps at SS and 336.8 ps at FF, 6.8 ps before the top's
own at FF, where release 1.1's was 19.3 ps before and A0's 5.5 ps.

The worst port paths of the grade's top are given in the following table,
from the top's sign-off timing and, for input hold, from flat timing, which
counts from the earlier mean.
The refill inputs take most of their 359 ps inside the block, so the
grade's input margins are far below A0's, and the neighbour's
clock-to-output and wires must fit the 550 ps as they stand.

================  ==========================  =========  ==========
Check             Worst port                  Grade      A0
================  ==========================  =========  ==========
Input setup, SS   ``rf_tvalid``, to the       +16.5 ps   +83.0 ps
                  refill head gate
Output setup, SS  ``rf_tready``               +147.9 ps  +164.3 ps
Input hold, FF,   ``rf_tdata[32]`` (grade),   -6.6 ps    +4 ps
flat              ``rf_tdata[107]`` (A0)      (open)
Output hold, FF   ``sq_line_ready``           +64.0 ps   +54.3 ps
================  ==========================  =========  ==========

The power on the testbench's workload at TT is 436.3 mW for the
block and 53.3 mW a slice, with the 5.5 mW a bank that the grade's limits
take (the 5 mW of the requirements scaled to the clock), so the bank power
stays an estimate as in section 11. The static IR drop is 0.24% in the
slice against its 2.0% share and 0.71% in the top against its 1.0%.

The grade's slice views are written on the sign-off command's extraction,
the parasitics of the hand-off SPEF. Timed on them, release 1.1's grade
top was at most 8.2 ps optimistic in hold at SS and 4.1 ps at FF against
flat timing, on nets out of a slice, where A0's views are up to 27 ps
optimistic (section 2.5), and at most 1.9 ps optimistic in setup (record
Layouts of the 1.1 GHz Grade, section 6). That comparison has not been
made again on the rebuilt layouts.
