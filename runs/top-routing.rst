.. ============================================================================
.. top-routing.rst
.. Run record: routing the top level
.. ============================================================================

=============================================
Routing the Top Level
=============================================

The first routing of the top (commit 3cfcef0, on slice views written from
the placed slice) did not converge. Repair on the global routes added
7,116 buffers on nets that cross the slices and about 5,700 hold cells,
the global routes then exceeded the reserve by 3,749 tracks, and detailed
routing ended with 164 markers and shorts that stopped extraction.

Three causes were found in the reports.

* The router's repair buffered long nets against crosstalk, which no limit
  asks for. A hook now turns that off in the top's repairs (commit
  fbc3905), and the repair added 505 buffers where it had added 7,116.
* The slice's views came from placement and gave the slice no clock
  latency, while the routed slice has 209 to 263 ps at the slow corner.
  The top's tree was balanced to the wrong arrival and hold repair padded
  every path into the slices. The views are now written from the routed
  slice (commit 605c55c), and the slices' registers sit within 18 ps of the
  top's mean arrival at the slow corner.
* The global-route estimate placed the top's registers about 100 ps later
  than extraction did, so hold repair there added 4,200 cells that the
  extracted routes did not need. Hold is now repaired on the extracted
  routes only (commit c07f2e0), where 1,102 cells closed a 24 ps miss.

With a reserve of a quarter of the tracks on M2 and a tenth above, the top
routed without markers. Two buffers at each slice's clock pin were tried
and taken out again (commits 17238e4 and 4c481ce), because they put the
slices' registers 40 to 120 ps late and raised the slew at their pins to
about 110 ps.

=======================  ==============  ==============
Figure                   First routing   Last routing
=======================  ==============  ==============
Repair buffers           7,116           505
Hold cells               about 5,700     about 2,100
Tracks over the reserve  3,749           18
Router markers           164             0
Setup slack, SS (flow)   not reached     1.5 ps
Hold slack, FF (flow)    not reached     7.5 ps
=======================  ==============  ==============

The last column is the build of commit bf6cafb in the project's own build
folder. The 18 tracks over the reserve lie at the east edges of the strip
stages below each slice. The setup slack of 1.5 ps leaves no margin for the
sign-off command's own extraction, which is the next thing to read.

First Sign-off Run of the Top
=============================

The top's first whole run started on the layout of commit bf6cafb. While
it ran, the layout was rebuilt for commit c850195, so only the checks that
had finished before the rebuild read one layout: structure, electrical,
slack, crossings, power, routing, LVS and IR among them. The failing ones
are given in the following table.

===========  =====================================================================
Check        Report line
===========  =====================================================================
structure    29 unread inputs not listed: apb_penable, apb_pwdata[16] and more
electrical   573 ports meet logic with no buffer or pad between
slack        setup/func/SS -0.010735 ns, rf_tdata[64] to the scheduler's head
             register; 52 of 8,821 endpoints miss, by 0.2658 ns in all
crossings    16 crossings with no entry: the slices' spare_out bits
===========  =====================================================================

The unread inputs are the APB enable, which the bridge does not need, the
upper write data bits, which no register holds, and the reserved bits of
the line parameters; they are now listed. The spare outputs are tied low
until B1 and are now a static crossing. Every switching port now has a
buffer at its pin, held against later repairs, and the refill input paths
lost the six hold buffers that the clock-tree step had put on them from
placement estimates; hold is repaired on the extracted routes alone, with a
margin of 10 ps. The electrical and slack checks then passed on the layout
of commit c850195, with setup +83.2 ps and hold +2.1 ps. That layout has
not had a whole run.
