.. ============================================================================
.. integration.rst
.. Notes for placing the block in the chip
.. ============================================================================

============================
GIFU-FDG Integration Notes
============================

1. Design
=========

GIFU-FDG is delivered as one hard block, ``gifu_fdg``, that holds eight
placed copies of the hardened slice ``fdg_slice`` in one row above a strip
of top-level logic. It sits between the beam-summing block to the north and
the acquisition sequencer to the south, and has no pins on its east edge.
Both levels are routed and streamed to GDS, but not yet signed off. The
outline is set at RTL freeze, and pin positions can move until then.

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
pins' clock tree paths (470 to 580 ps on ``core_clk`` at SS), which a timer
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

3. Clocks, resets and modes
===========================

The clocks and resets that the chip provides are given in the following
table.

================  =====================================================================
Pin               Provide
================  =====================================================================
``core_clk``      1.0 GHz, 25 times the ADC sample clock and from the same PLL
``apb_pclk``      100 MHz, asynchronous to ``core_clk``
``core_rst_n``    low active, asynchronous, at least its minimum length
``apb_presetn``   low active, asynchronous, at least its minimum length
``scan_en``       0 in function and 1 in scan shift, constant in each mode
================  =====================================================================

Both clocks run at 100 MHz in scan shift. ``core_clk`` and ``core_rst_n``
enter at the centre of the south edge, beside the sequencer's pins, and
``apb_pclk`` and ``apb_presetn`` on the west edge with the APB port. The
minimum reset lengths, the cycle in which each port accepts again and the
reset rules are given in GIFU-FDG Interface, section 9.

4. Ports and budgets
====================

The ports are given in GIFU-FDG Interface, section 2, and their budgets in
section 2.5 of that document. The block registers every port, so each
budget leaves the rest of the period to the neighbour's side of the path.
The sequencer must drive ``sq_sample`` as a one-cycle strobe every 25
cycles (section 3.1), and the memory fabric must keep the rules of
section 5.2.

5. North port placement
=======================

Each ``nb_`` pin lies on M5 at the north edge, straight above the pin of the
slice that drives it, so the ``25 x W + 1`` = 251 pins of slice ``s`` lie
within that slice's footprint. Within a slice the pins follow the word
order, spread evenly over the slice's width and kept 4 um from its corners.
The beam-summing block should take the pin positions from the block's LEF
rather than from a fixed pitch, since the slice outline is set at RTL freeze.

6. Power
========

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of its M8 and M9 mesh. Below them, M7 straps run across the whole
die and drop onto each slice's M6 straps, which are the slice's own supply
pins. The block keeps its static IR drop within 3% a rail, 2.0% inside the
slices and 1.0% at the top, from its M9 pins. The chip's grid above M9 is
outside that budget. The 40 banks are counted at 5 mW each, 200 mW in all,
an estimate on the bank's typical-only model.

7. Scan
=======

The block has 35 chains on ``scan_in`` and ``scan_out``: four for each slice
and three of the top's own, two ``core`` and one ``apb`` (GIFU-FDG
Interface, section 2.4). A slice's chain is about 2,430 flops long. No chain
mixes the clock domains, and every clock gate opens on ``scan_en``. The
shift budgets are given in section 2.5 of that document.

8. B1 provisions
================

The B1 stepping changes metal only. It adds no pin and moves no cell, so the
block's LEF, its pin positions and its supply pins stay as in A0. Each slice
has the reserved output ``spare_out[1:0]``, low in A0, which the top carries
into the ``SPARE`` bits 31:16 of ``STATUS``. They read as zero in A0 and hold
each slice's sticky refill-underrun flag in B1 (GIFU-FDG Interface,
section 7). The spare cell groups that B1 uses, about 2% of cell area within
15 um of every standard-cell site, are placed with the A0 layout.

9. Open items
=============

The following items are not yet delivered:

* sign-off of A0, and the B1 database with its equivalence proof and
  base-layer comparison,
* the outline of the slice and the block, set at RTL freeze.
