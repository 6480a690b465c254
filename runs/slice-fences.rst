.. ============================================================================
.. slice-fences.rst
.. Run record: lane fences and the B1 slack reserve
.. ============================================================================

=============================================
Lane Fences and the B1 Slack Reserve
=============================================

The B1 refill priority must fit in x1 spare cells on the bank grant and
visit-strobe paths, so these keep 300 ps of setup slack at the slow corner.
The first placements of the four-lane slice (RTL of commit a38529f, slow
corner, ideal clocks, placement parasitics) missed that reserve although the
slice met the period.

===================================  =======  ============  ============  =====
Placement                            Worst    Grant         Visit         Wire
                                     slack    slack         strobe
===================================  =======  ============  ============  =====
Lane logic fenced, no reserve        +95 ps   270 ps        199 ps        1.00
Lane logic fenced, 300 ps reserve    +95 ps   438 ps        469 ps        1.00
No fences, 300 ps reserve            +94 ps   259 ps        not reported  0.93
Lane registers fenced alone          +62 ps   not reported  not reported  1.25
===================================  =======  ============  ============  =====

Without fences the placer spread each lane's grant and state registers over
the slice, and the grant path crossed the core to reach its bank's pins. A
fence around the registers alone pulled them to the bank but left their
fan-in outside, which added a third to the wire length of the unfenced
run. Fencing each lane's registers with the logic that feeds them, beside its
bank's pin edge, and reserving 300 ps on the two paths during placement
(released before the reports) kept both paths above the reserve for 7% more
wire than no fences. The fences and
the reserve stand in the flow from commits 862e9d3 and 05e1ebe.

The visit-strobe slack varied from 131 to 280 ps between RTL revisions
without the reserve. The cause was logic depth (17 gates from the grant to
the read base), which the RTL then cut (commit 9794ea1).
