.. ============================================================================
.. lane-count.rst
.. Run record: lane count from the first synthesis
.. ============================================================================

=============================================
Lane Count from the First Synthesis
=============================================

The slice was synthesized at the slow corner (LVT and RVT, registers kept,
clock gates as written) with three, four and five lanes, from the RTL of
commit bd45558 with only the lane count changed. The requirement plans about
26,000 cells per slice and accepts three to six lanes. The counts are given
in the following table.

=====  =======  =======  ===========  ======  =================
Lanes  Cells    Flops    Clock gates  Banks   Area (um2)
=====  =======  =======  ===========  ======  =================
3      17,913   6,244    266          3       5,202.8
4      23,244   7,981    332          4       6,813.6
5      28,384   9,718    398          5       8,414.4
=====  =======  =======  ===========  ======  =================

Five lanes come nearest the plan (2,384 cells over it, against 2,756 under
it with four), so the lane count was set to five in commit 8480dd7. The first
slice synthesis, at commit 533445f with four lanes, had given 23,085 cells.

The plan's flop basis of 6,500 was low. Each stream holds 57 bits of state
and a 5-bit pending header, 4,560 flops a slice at five lanes, where the
plan allowed 2,800 at four. Nothing was padded or cut to reach the count.

The top, with the slice as a black box, came to 9,569 cells at four lanes
and 10,194 at five (3,339 flops).
