.. ============================================================================
.. five-lane-floorplan.rst
.. Run record: five-lane floorplan, scan and strip stages
.. ============================================================================

=============================================
Five-Lane Floorplan, Scan and Strip Stages
=============================================

With five lanes the slice holds five banks. They stand three in the west
column and two in the east, each column centred on the core, with pin edges
facing the lanes. The flops are swapped for their scan twins before the
outline is sized, so that the 53% utilization counts the scan flops, and the
chains are stitched by location after the first global placement. The
results at commit 8057ff8 are given in the following table (slow corner,
ideal clocks, placement parasitics).

=================================  ====================  =====================
Figure                             Slice                 Top
=================================  ====================  =====================
Outline                            118.8 x 146.3 um      1021.7 x 173.9 um
Aspect                             0.81                  5.88 to 1
Placed utilization                 53.9%                 not judged
Worst slack                        +86.9 ps              +100.6 ps
TNS                                0                     0
Grant, visit-strobe slack          413.1, 419.9 ps       not applicable
Scan chains                        4 of 2,429 to 2,430   2 core of 1,634 and
                                                         1,635, 1 APB of 70
=================================  ====================  =====================

At the top, the sequencer's broadcast stages and the reset distribution
registers first sat at the centre of the strip, from where the hop to slices
0 and 7 was 350 to 400 um, beyond the reach of one cycle. They now sit near
the quarter points (0.28 and 0.72 of the die width), which keeps each hop
under about 230 um. A fence for each strip stage over its slice's whole width
cost 540 ps of slack, because repair buffers were pushed into the north
rows. The stages are now fenced only as wide as they need, under the slice's
south pins.
