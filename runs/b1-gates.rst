.. ============================================================================
.. b1-gates.rst
.. Run record: spare gates of the slice's B1 change
.. ============================================================================

===============================
Spare Gates of the Slice's B1
===============================

The slice's B1 logic of the specification (section 11.3) was mapped again
on the routed A0 slice (``build/fdg_slice/pnr/final.odb``) to bring its
spare gates down towards the requirements' figure of under 30 gates a
slice for the refill priority. The function and the patched RTL are
unchanged. Two attempts were built by the B1 change script and judged by
the sign-off command's checks that a metal-only change can touch. The
second is kept: 45 gates and 5 flops, from 51 gates and 5 flops, with every
check of its partial run passing. It is still over the figure.

1. Starting Point
=================

The mapping of run b1-eco takes the spare cells given in the following
table. The refill priority is every row but the last, 46 gates and 4 flops.

==============================================  ======  =====
Item                                            Gates   Flops
==============================================  ======  =====
Compare and displace term, five lanes           20
Displace OR over five lanes                     5
Visit-strobe gate with the cap                  1
Strobe register's hold term                     2
Stall count, next state and cap                 18      4
Underrun OR, register and port drive            5       1
Total                                           51      5
==============================================  ======  =====

Each lane's term ``head_ready & grant_read & (head_fill <= 2)`` has seven
inputs, of which the fill bits come only as their complements from the
flops. An AO22 forms ``~f2 & (~f1 | ~f0)`` and three two-input gates join
the upper fill bits and the read bit, which leaves two signals for the
AO22 that pairs two lanes. No cheaper form was found, because the spare
groups give no gate wider than the AO22 and the only A0 gate on the fill
register, the head-room AND2 (``head_fill < 15``), holds no part of the
compare. The grant stage registers nothing else that the compare could
use. The lane terms therefore stay as they were in both attempts.

2. Attempt 1: Strobe and Underrun Terms
=======================================

The first attempt takes out four gates around the visit strobe and the
underrun register, in three changes.

* The RTL's ``strobe`` register equals ``grant_valid`` in every cycle. The
  visit strobe is therefore built from ``grant_valid``'s true value, which
  A0 already forms for its inverted advance term, as
  ``visit_strobe_n = ~(grant_valid & stall_n)`` in one NAND2. The cap and
  the last gate of the lanes' OR join in one AO22,
  ``stall_n = displace_lanes0134_n & displace_lane2_n | stall_count[3]``,
  whose output also feeds the stall count. The OR's NAND2 and the count's
  own ``stall_n`` NAND2 go.
* The strobe register no longer drives logic, but its next state must
  still match the RTL's. Its D pin moves to ``grant_valid``'s next state,
  which A0 builds with the hold term, so the two gates of the strobe's
  hold term go.
* The underrun register stores the NOR of the lanes' true underrun bits,
  which A0 already forms in an inverter on each lane's register for its
  hold path. Its complement output is then the OR, and drives the port
  buffer without the inverter.

A variant that also joined the OR over five lanes in AO22s with paired
inputs (an AO22 as OR2) saved one gate more, but it put three AO22 stages
behind lane 2's ``head_ready`` term and lost about 120 ps. The flow's timing
gave -59.2 ps at lane 4's bank address, so it was dropped before sign-off.

The attempt takes 47 gates and 5 flops. The equivalence proofs matched
the strobe register with ``grant_valid`` and the underrun register in its
inverted form. Every register's next state was proved against the
synthesized B1 netlist and against the patched RTL, with no point left to
random cycles.

3. Attempt 2: Stall Count
=========================

The second attempt keeps attempt 1 and maps the stall count again in
14 gates. With ``clear_n = rst_n & start_n`` each step term
``clear_n & carry`` has its hold term ``clear_n & ~carry``, which is a NOR2
of that step and the clear, so the count needs no inverted stall. Bits 0
and 1 keep their multiplexers between the count plus one and the count.
Bits 2 and 3 share one carry term, ``carry2_step = count_step & count[0] &
count[1]``, an AO22 whose second product stays on the group's tie. Bit 2
toggles on it, and bit 3 takes ``count_hold & count[3] | carry2_step &
count[2]``, since a stall implies bit 3 low. The inverted stall, the
NAND2 of bits 0 and 1 and the increments of bits 2 and 3 give way to the
carry term and its hold term.

The attempt's spare cells are given in the following table. The refill
priority takes 41 gates and 4 flops of them.

==============================================  ======  =====  ==============
Item                                            Gates   Flops  Groups
==============================================  ======  =====  ==============
Compare and displace term, five lanes           20             17 31 45 35 42
Displace OR with the cap, and count[3]          6              24 34 38 25 26
Visit-strobe gate                               1              25
Strobe register's next state                    0
Start term                                      0
Stall count                                     14      4      25 26 27 18
                                                               19 33 32
Underrun NOR and register to the port buffer    4       1      38 34 32 6
Total                                           45      5
==============================================  ======  =====  ==============

4. Results
==========

The figures of both attempts are given in the following table beside the
mapping of run b1-eco. Grant and visit strobe are the flow's own timing of
the change at the slow corner. The visit strobe is read from
``grant_valid`` through its gate in both attempts, since the strobe
register drives no logic there. Setup and hold are the sign-off command's.

=================================  ==============  ==============  ==============
Figure                             b1-eco          Attempt 1       Attempt 2
=================================  ==============  ==============  ==============
Spare gates, flops                 51, 5           47, 5           45, 5
Refill priority gates, flops       46, 4           43, 4           41, 4
Bank grant slack, flow             63.8 ps         48.1 ps         54.4 ps
Visit strobe slack, flow           283.0 ps        287.6 ps        288.4 ps
Worst setup, flow                  41.6 ps         41.6 ps         41.6 ps
Setup, SS, sign-off                +51.2 ps        +51.2 ps        +50.3 ps
Stall path, SS, sign-off           not read        +71.6 ps        +78.2 ps
Hold, FF, sign-off                 +5.9 ps         +4.7 ps         +4.7 ps
Nets rerouted                      189             203             167
Registers proved, equiv and rtl    all             all             all
Partial sign-off                   whole run,      12 of 12        12 of 12
                                   PASS            passed          passed
=================================  ==============  ==============  ==============

Both partial runs took the checks lock, design, size, equiv, rtl,
structure, frozen, placement, routing, slack, electrical and clocks. The
frozen check found no cell added, moved or resized and no change to the
base layers or the clock tree. The worst setup path is still the aperture's A0 path
(``u_aperture.s5_distance[61]`` to ``s6_carry_in[6]``), and the worst hold
path is the A0 input path from ``cfg_data[10]`` to
``u_slice_config.window_data[10]``. The stall path's worst end is lane 4's
bank address, from lane 4's ``head_checked``, as the flow's report of
attempt 2 shows (in ps)::

     1    6.3   82.8   63.5  538.4 ^ spare_34_mux/Y (AO22x1_ASAP7_75t_L)
     1    0.4   23.1   17.9  559.4 v spare_25_gate_5/Y (NOR2x1_ASAP7_75t_L)
     2    4.2   44.6   50.1  609.5 v spare_25_mux/Y (AO22x1_ASAP7_75t_L)
     3    5.1   73.1   46.7  656.5 ^ spare_25_gate_3/Y (NAND2x1_ASAP7_75t_L)
                              54.4   slack (MET)

The sign-off command's timing of the same path gives 78.2 ps.

Attempt 2 was also run with antenna, drc, lvs and gatesim. The testbench passed on the synthesized and
the final B1 netlists (24 of 24 items), DRC and LVS passed, and antenna
has no rules in the kit. The project's XOR of the A0 and B1 streams
(``make base-layers-fdg_slice base-layers-gifu_fdg``) found all 17 layers
below M1 equal at both levels.

5. Top Level
============

The top's B1 change was rebuilt unchanged on the B1 slice of attempt 2
(``make eco-b1-gifu_fdg views-b1-fdg_slice``). It takes 67 gates and
8 flops, with a flow setup slack of 80.5 ps and 18.0 ps of hold at the fast
corner, and the slice's abstract equals A0's. A partial run of the top's
configuration with lock, equiv, rtl, frozen, slack, electrical and levels
passed every check but levels::

    FAIL  levels       0 of 1 items passed, 1 s
            fail fdg_slice: no run of its own has judged this GDS; see 'signoff help levels'

Levels needs a whole run of the slice's B1 configuration on the new GDS,
which was not made, since only one whole run may run on the machine at a
time. Every register of the top was proved against its synthesized B1
netlist and its RTL. Setup is +82.7 ps and hold +12.6 ps, against +82.7 ps
and +13.0 ps in run b1-signoff. The worst hold path is the slice 4
underrun output into the strip (``u_slice_4/spare_out[0]`` to
``gen_strip[4].u_strip_stage.spare_out[8]``), whose register now drives
the port buffer without the inverter of run b1-eco.

6. Limits and Open Items
========================

The slice's change stays over the 30 gates of the requirements, at
41 gates and 4 flops for the refill priority. The stall count takes
14 gates and 4 flops of it, and the five lanes' compare and displace terms
take 20. Without the count the grant change would fit in about 26 gates.
The OR over five lanes and the cap lie on the one-cycle grant path, where
the AO22 variant of section 2, one gate smaller, cost more than the slack
left. The count cannot lose a flop, since it holds nine
values.

Coverage, mutants, power, IR drop and the slice's crossings were not
run on either attempt, and attempt 1 had no gatesim, DRC, LVS or XOR
run. The whole runs of attempt 2 were made afterwards by the clean
``make signoff`` at commit 3ac1df9, which rebuilt the same B1 slice
layout byte for byte and gave SIGNOFF PASS on both B1 configurations,
the top's levels check included (record Sign-off of Every Level from a
Clean Checkout).
