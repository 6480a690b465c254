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

The views and the make targets that build them are given in the following
table. Every target builds from a clean checkout, and ``make signoff``
builds both levels in turn, the slice first.

=====================  ===========  ========================  ================================================
View                   Level        Make target               Path
=====================  ===========  ========================  ================================================
Netlist, synthesized   both         ``synth-LEVEL``           ``build/LEVEL/synth.v``
Netlist, placed        both         ``place-LEVEL``           ``build/LEVEL/pnr/place.v``
Layout, placed (DEF)   both         ``place-LEVEL``           ``build/LEVEL/pnr/place.def``
Netlist, routed        both         ``finish-LEVEL``          ``build/LEVEL/pnr/final.v``
Layout, routed (DEF)   both         ``finish-LEVEL``          ``build/LEVEL/pnr/final.def``
SPEF                   both         ``finish-LEVEL``          ``build/LEVEL/pnr/final.spef``
GDS                    both         ``finish-LEVEL``          ``build/LEVEL/pnr/final.gds``
LEF abstract           both         ``views-LEVEL``           ``build/LEVEL/pnr/LEVEL.lef``
Liberty SS, TT, FF     both         ``views-LEVEL``           ``build/LEVEL/pnr/LEVEL_CORNER.lib``
SDC, ``func``          both         none, source              ``constraints/LEVEL/func.sdc``
SDC, ``shift``         both         none, source              ``constraints/LEVEL/shift.sdc``
Hand-off set           both         ``handoff-LEVEL``         ``build/handoff/LEVEL/``
=====================  ===========  ========================  ================================================

``make views`` builds the LEF and Liberty views of both levels, each from
its routed layout, one corner at a time, with its propagated clock trees
and extracted wires. The hand-off set of a level holds its GDS, LEF, Liberty views, routed netlist
and SPEF under the level's name, and its SDC files in ``constraints/``,
since the mode files source the others. The port constraints also source
the sign-off command's ``sdc.tcl``, which places the port budgets at the
mean clock arrival of the registers, so that file must be at hand where the
SDC is read.

2.1 Views of the top
--------------------

The LEF abstract of ``gifu_fdg`` is a ``CLASS BLOCK`` of 1021.68 x
173.88 um, the die of the routed layout. Its 2,373 pins lie where the
layout puts them: the 2,008 ``nb_`` pins on M5 at the north edge, the refill
and APB pins on M4 and M6 at the west edge, and the sequencer, clock, reset
and scan pins on M5 at the south edge. The east edge has no pins. ``VDD``
and ``VSS`` are the M9 straps, and every layer from M1 to M9 is blocked over
the whole die.

The Liberty views time the functional mode at SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C). Each is written from the routed top
with its propagated clock trees, the extracted wires of ``final.spef`` and
the functional constraints without the input drivers
(``constraints/gifu_fdg/views.sdc``). Each corner's view is written in a
session of its own, which loads only that corner's cell libraries and slice
views, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses in the chip.

The top's arcs include the slices' Liberty views. A path that starts or ends
in a slice is counted by that slice's port arcs, so the paths inside the
slices appear in the top's view only as far as the slice ports. Those paths
are timed in the slice's own sign-off. The view leaves out the shift mode, in
which ``scan_en`` is held, and the bounds of the clock-domain crossings,
which lie inside the block.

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
