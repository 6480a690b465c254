.. ============================================================================
.. b1-eco.rst
.. Run record: B1 layout change of both levels
.. ============================================================================

======================================
B1 Layout Change of Both Levels
======================================

The B1 stepping was made on the routed A0 databases of both levels (the
top's of commit 59f6a28, whose spare flops sit on functional clock leaves)
by rewiring spare cells, with the revised B1 logic of the specification
(section 11.3): the stall count that caps the stalls at eight a sample,
the registered underrun output of each slice, and the underrun flags in
``STATUS`` bits 15:8. The slice's change is
commit ae4aad0 and the top's commit 84bfe13. Every cell stayed in place,
both levels routed without router markers or antenna faults, and the XOR
of the A0 and B1 streams is empty on the 17 layers below M1 at both levels.

1. Spare Cells
==============

The slice's change takes the spare cells given in the following table.
The start term takes no cell, since the ``s1_valid`` pin of the OR3 that
A0 forms for it moves to ``grant_valid``.

==============================================  ======  =====  ================
Item                                            Gates   Flops  Groups
==============================================  ======  =====  ================
Compare and displace term, five lanes           20             17 31 45 35 42
Displace OR over five lanes                     5              24 34 38 25
Visit-strobe gate with the cap                  1              25
Strobe register's hold term                     2              25 26
Stall count, next state and cap                 18      4      25 26 18 19 23
                                                               27 32 33
Underrun OR, register and port drive            5       1      38 34 32 6
Total                                           51      5
==============================================  ======  =====  ================

The cap joins the visit-strobe gate, an AO22 whose second product was the
displace OR on both pins in the first change and is now
``displace_any & ~stall_count[3]``, so the stall path gains no stage. The
flops give only their complement, so each count bit's next state is one
AO22 that picks the count plus one or the count, with both products gated
by the reset and the start term. The underrun register is the first flop of
the group beside the port buffer, and an inverter of that group drives the
buffer from its complement.

The top's change takes 67 gates and 8 flops. Each flag takes the first
flop and eight gates of one group beside the register file (groups 65, 1,
66, 2, 64, 0, 67 and 3 for slices 0 to 7): two NOR2s, two NAND2s and two
inverters for the next state, the select inverter for the flag's true
value and the AO22 that adds ``status_capture & flag`` to the A0 next
state of ``core_read_data[8 + s]``. Three more gates are shared: the
complement of the ``STATUS`` write strobe, and the NAND2 and inverter of
``status_capture``, the AND of the read data register's load term and the
``STATUS`` read term that A0 already forms for bit 16. The clear bits come
from ``u_apb_bridge.hold_write_data[15:8]``, so the sampling flops, port
inverters and constraints of the first change are gone.

Against the estimates of the specification, the slice's 51 gates and
5 flops compare with about 73 gates and 5 flops, and the top's 67 gates
and 8 flops with about 48 gates and 8 flops. The top's read term takes one
AO22 and one inverter a bit where about two gates were planned, and its
next state six gates where about four were. The slice's change is above
the 30 gates that the hand-off sheet allows, as the specification says.

2. Timing and Routing
=====================

The flow's own timing of the change at the slow corner, on the extracted
A0 and B1 wires, is given in the following table. The first change was
made on the top's earlier A0 layout (commit 8c2bfd8), which read 80.2 ps.

==============================  =========  =========  ================
Path                            A0         B1         First change
==============================  =========  =========  ================
Slice bank grant                334.8 ps   63.8 ps    61.6 ps
Slice visit-strobe registers    338.6 ps   283.0 ps   282.3 ps
Slice worst setup               41.7 ps    41.6 ps    41.6 ps
Top worst setup                 70.1 ps    70.1 ps    79.5 ps
Top flag registers              none       271.8 ps   not read
==============================  =========  =========  ================

The worst path through the stall starts at lane 3's ``grant_read``, runs
through the compare, the displace OR and the strobe gate, and ends at
``grant_rd_base[4]`` of lane 2 with 59.9 ps. The B1 logic thus takes about
271 ps of the 300 ps that the specification keeps on the grant path. The
59.9 ps left are above the floor of about 20 ps, so ``urgent`` stays
unregistered. The fallback is a spare flop a lane that registers
``urgent`` from the D side of ``head_fill``, as the B1 review proposes
(case B1-1).

Besides the 136 nets whose pins changed at the slice and the 120 at the
top, the router moved 43 other nets at the slice and 52 at the top, none by
more than 3.2 um of wire. At the top two of them are gated clock leaves
(``clknet_leaf_6__03408_`` and ``clknet_leaf_2__03406_``), each within
0.9 um of its A0 length, and no clock net moved at the slice.

3. Sign-off
===========

The sign-off command was run on both levels with the checks frozen, equiv,
rtl, timing, structure and crossings, against the synthesis of the revised
patch (commit df6f765). Every one of them passed at both levels (13 checks
each, SIGNOFF PARTIAL). Its figures are given in the following table
beside those of the A0 sign-off runs. The top's A0 figures are those of
its earlier layout (commit 8c2bfd8), on which a first B1 top run also
passed every check with 71.7 ps of setup and 1.4 ps of hold.

=====================================  ==============  ==============
Figure                                 Slice           Top
=====================================  ==============  ==============
Setup slack, A0                        51.3 ps         72.6 ps
Setup slack, B1                        51.2 ps         82.1 ps
Hold slack, A0                         5.0 ps          1.4 ps
Hold slack, B1                         5.9 ps          3.3 ps
Cells added, moved                     0, 0            0, 0
Nets rerouted                          189             177
Registers proved (equiv)               all             all
Minutes                                20              6
=====================================  ==============  ==============

The worst setup path of the slice is still the aperture's A0 path
(``u_aperture.s5_distance[61]`` to ``s6_carry_in[6]``), and the stall paths
lie behind it. At the top the flags take no path within 270 ps of the
worst.

4. Open Problems
================

* The testbench has not run on the B1 netlists, and the checks of the
  whole layout (routing, antennas, DRC, LVS, power and IR) have not been
  run on the B1 databases.
* In each group whose AO22 was taken, the select inverter now drives no
  load.

5. Top Redone on the Layout of Commit 1d62868
=============================================

The top's A0 layout was rebuilt once more with 18 ps of hold kept on its
extracted routes (commit 1d62868), and the top's B1 change was made again
on it by the same script, in 10 seconds. The flow's timing of the B1 top
gave 80.5 ps of setup and 18.0 ps of hold at the fast corner, the XOR of
the A0 and B1 streams was again empty on all 17 layers below M1 at both
levels, and no cell was added or moved.
