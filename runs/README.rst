.. ============================================================================
.. README.rst
.. Table of layout runs
.. ============================================================================

===========
Layout Runs
===========

Each row is one layout run of a level, named by the commit of the flow and
RTL that it ran and the stage that it reached. Setup is the worst slack at
the slow corner and hold the worst at the fast corner, both by the flow's own
timing (placement or extracted parasitics, 5% derates, 30 ps and 10 ps of
uncertainty). Overflow counts global-route tracks over the router's reserve,
and markers count the router's DRC markers. The runs are given in the
following table, and a record of each run that decided something stands
beside it.

=======  =========  ===========  =========  ========  =========  =======  ==========  ====================
Commit   Level      Stage        Setup      Hold      Overflow   Markers  Cell area   Record
=======  =========  ===========  =========  ========  =========  =======  ==========  ====================
a38529f  slice, 4   placement    +95 ps     not run   not run    not run  not read    slice-fences
8057ff8  slice      placement    +86.9 ps   not run   not run    not run  not read    five-lane-floorplan
8057ff8  top        placement    +100.6 ps  not run   not run    not run  not read    five-lane-floorplan
7d4a04b  slice      placement    +57.9 ps   not run   not run    not run  not read    none (spares added)
7d4a04b  top        placement    +175.2 ps  not run   not run    not run  not read    none (spares added)
c313c83  slice      finish       +68.3 ps   +7.9 ps   152        3        6,473 um2   slice-signoff
3cfcef0  top        detailed     not        not       3,749      164      not read    top-routing
                    route        reached    reached
c1d03b4  slice      finish       +41.7 ps   +6.5 ps   298        0        6,444 um2   slice-signoff
bf6cafb  top        finish       +1.5 ps    +7.5 ps   18         0        2,996 um2   top-routing
c850195  top        finish       +78.9 ps   +10.1 ps  11         0        2,955 um2   top-routing
8c2bfd8  top        finish       +80.2 ps   +10.1 ps  33         0        3,013 um2   top-signoff
59f6a28  top        finish       +70.1 ps   +10.1 ps  3          0        2,781 um2   top-signoff
1d62868  top        finish       +80.6 ps   +18.0 ps  3          0        2,940 um2   flat-timing
ae4aad0  slice, B1  ECO          +41.6 ps   +6.6 ps   none       0        6,444 um2   b1-eco
1d62868  top, B1    ECO          +80.5 ps   +18.0 ps  none       0        2,940 um2   b1-eco
974ad3e  slice, B1  ECO          +41.6 ps   +6.6 ps   none       0        6,444 um2   b1-gates
3ac1df9  slice      finish       +41.7 ps   +6.5 ps   298        0        6,444 um2   clean-signoff
3ac1df9  top        finish       +80.6 ps   +18.0 ps  3          0        2,940 um2   clean-signoff
3ac1df9  slice, B1  ECO          +41.6 ps   +6.6 ps   none       0        6,444 um2   clean-signoff
3ac1df9  top, B1    ECO          +80.5 ps   +18.0 ps  none       0        2,940 um2   clean-signoff
405a4c6  slice      finish       +41.7 ps   +6.5 ps   298        0        6,444 um2   bench-clocks
405a4c6  top        finish       +80.6 ps   +18.0 ps  3          0        2,940 um2   bench-clocks
405a4c6  slice, B1  ECO          +41.6 ps   +6.6 ps   none       0        6,444 um2   bench-clocks
405a4c6  top, B1    ECO          +80.5 ps   +18.0 ps  none       0        2,940 um2   bench-clocks
addc910  slice,     finish       +101.8 ps  +7.8 ps   239        0        6,440 um2   grade-layouts (S1,
         1100                                                                         S3 with its ECO)
(work)   slice,     finish       +32.9 ps   +7.9 ps   118        0        6,497 um2   grade-layouts (S2)
         1100
(work)   top, 1100  global       -61.4 ps   -63.0 ps  21         not      2,708 um2   grade-layouts (T1)
                    route                                        reached
(work)   top, 1100  finish       +7.0 ps    +8.1 ps   30         0        3,111 um2   grade-layouts (T2)
(work)   top, 1100  route        +21.3 ps   +18.1 ps  29         0        3,065 um2   grade-layouts (T3a)
(work)   top, 1100  route        +4.1 ps    +17.6 ps  23         0        3,066 um2   grade-layouts (T3b)
(work)   top, 1100  route        +17.5 ps   +18.0 ps  24         0        3,034 um2   grade-layouts (T4a)
(work)   top, 1100  global       -50.6 ps   -51.4 ps  28         not      2,721 um2   grade-layouts (T4b)
                    route                                        reached
addc910  top, 1100  finish       +12.5 ps   +18.0 ps  38         0        3,080 um2   grade-layouts (T5)
6181efc  top, 1100  finish       +1.9 ps    +29.7 ps  38         0        3,159 um2   grade-layouts (T6)
86f87ca  slice      finish       +41.7 ps   +6.5 ps   298        0        6,444 um2   grade-layouts (9)
86f87ca  top        finish       +80.6 ps   +18.0 ps  3          0        2,940 um2   grade-layouts (9)
86f87ca  slice, B1  ECO          +41.6 ps   +6.6 ps   none       0        6,444 um2   grade-layouts (9)
86f87ca  top, B1    ECO          +80.5 ps   +18.0 ps  none       0        2,940 um2   grade-layouts (9)
86f87ca  slice,     finish       +101.8 ps  +7.8 ps   239        0        6,440 um2   grade-layouts (9)
         1100
86f87ca  top, 1100  finish       +1.9 ps    +29.7 ps  38         0        3,159 um2   grade-layouts (9)
(work)   slice,     finish       +38.2 ps   +6.9 ps   127        0        6,480 um2   grade-b1 (G5)
         1100
(work)   slice,     ECO          -28.4 ps   +6.9 ps   none       0        6,480 um2   grade-b1 (G5)
         1100, B1
320ef68  slice,     finish       +36.4 ps   +9.1 ps   162        0        6,482 um2   grade-b1 (G6)
         1100
(work)   top, 1100  finish       +0.7 ps    -10.4 ps  20         0        3,025 um2   grade-b1 (T7)
320ef68  top, 1100  finish       +6.6 ps    +17.0 ps  20         0        2,982 um2   grade-b1 (T7b)
(work)   top, 1100  finish       +2.1 ps    -10.3 ps  20         0        2,993 um2   grade-b1 (T7c)
320ef68  slice,     ECO          +34.7 ps   +9.0 ps   none       0        6,482 um2   grade-b1 (4)
         1100, B1
320ef68  top,       ECO          +7.8 ps    +14.9 ps  none       0        2,982 um2   grade-b1 (4)
         1100, B1
(work)   top, 1100  finish       +4.1 ps    -4.5 ps   not read   0        3,017 um2   release-repairs (3)
c8a8366  slice      finish       +48.1 ps   +7.7 ps   165        0        6,542 um2   release-repairs (3)
c8a8366  top        finish       +86.5 ps   +18.0 ps  26         0        3,073 um2   release-repairs (3)
c8a8366  slice, B1  ECO          +41.5 ps   +7.7 ps   none       0        6,542 um2   release-repairs (4)
c8a8366  top, B1    ECO          +86.7 ps   +17.6 ps  none       0        3,073 um2   release-repairs (4)
c8a8366  slice,     finish       +35.9 ps   +7.7 ps   82         0        6,578 um2   release-repairs (3)
         1100
c8a8366  top, 1100  finish       +0.5 ps    +14.0 ps  19         0        3,027 um2   release-repairs (3)
c8a8366  slice,     ECO          +30.1 ps   +7.6 ps   none       0        6,578 um2   release-repairs (4)
         1100, B1
c8a8366  top,       ECO          +0.5 ps    +14.0 ps  none       0        3,027 um2   release-repairs (4)
         1100, B1
(work)   top        finish       +29.7 ps   +18.0 ps  not read   0        3,100 um2   release-repairs (6)
(work)   top        finish       +65.3 ps   +18.0 ps  not read   0        3,065 um2   release-repairs (6)
(work)   top        finish       +58.0 ps   +18.0 ps  not read   0        3,070 um2   release-repairs (6)
3db76ad  top        finish       +48.7 ps   +18.0 ps  29         0        3,067 um2   release-repairs (6)
3db76ad  slice, B1  ECO          +34.3 ps   +7.7 ps   none       0        6,542 um2   release-repairs (6)
3db76ad  top, B1    ECO          +48.7 ps   +17.9 ps  none       0        3,067 um2   release-repairs (6)
3db76ad  slice,     ECO          +29.0 ps   +7.7 ps   none       0        6,578 um2   release-repairs (6)
         1100, B1
a968ebe  slice      finish       +66.9 ps   +6.7 ps   82         0        6,576 um2   record-tag (2)
a968ebe  top        finish       +55.9 ps   +18.1 ps  48         0        2,997 um2   record-tag (2)
a968ebe  slice, B1  ECO          +65.9 ps   +6.6 ps   none       0        6,576 um2   record-tag (2)
a968ebe  top, B1    ECO          +55.9 ps   +17.7 ps  none       0        2,997 um2   record-tag (2)
32f8f20  slice,     finish       +37.7 ps   +6.2 ps   190        0        6,569 um2   record-tag (2)
         1100
(work)   top, 1100  global       -45.8 ps   -69.1 ps  36         not      2,686 um2   record-tag (3)
                    route                                        reached
32f8f20  top, 1100  finish       +5.9 ps    +14.2 ps  21         0        2,943 um2   record-tag (3)
32f8f20  slice,     ECO          +22.0 ps   +6.2 ps   none       0        6,569 um2   record-tag (2)
         1100, B1
32f8f20  top,       ECO          +4.6 ps    +14.2 ps  none       0        2,943 um2   record-tag (3)
         1100, B1
e091f1b  top, 1100  ECO (input   +14.3 ps   +14.2 ps  none       0        2,943 um2   release-1-2 (1)
                    Vt)
e091f1b  top,       ECO          +14.4 ps   +14.2 ps  none       0        2,943 um2   release-1-2 (1)
         1100, B1
40e288d  slice,     ECO          +23.4 ps   +6.2 ps   none       0        6,569 um2   release-1-2 (2)
         1100, B1
=======  =========  ===========  =========  ========  =========  =======  ==========  ====================

Every run is at five lanes but the first. The B1 rows are the metal-only
changes on the A0 databases of the rows above them, which run no global
route. The slice's global router keeps a
quarter of the tracks in reserve and the top's a quarter on M2 and a tenth
above, so the overflow column counts tracks taken from that reserve; the
run of commit c313c83 went over no real capacity, and the others were not
read for it.

The rows of commit 3ac1df9 are the clean ``make signoff`` run, whose A0
layouts equal the databases of the level-by-level sign-off runs byte for
byte. The rows of commit 405a4c6 are the clean run after the testbench was
made to hold at 1.0 and 1.1 GHz (bench-clocks), whose A0 layouts equal
those of commit 3ac1df9 by SHA-256. The top's view of the slice was also timed against
flat timing (abstract-timing), and the top's global route of that run was
mapped gcell by gcell (top-congestion). The sign-off command's release
runs on that run's databases are in release-runs.

The rows of commit 86f87ca are the clean ``make signoff`` of all six
configurations (grade-layouts, section 9), whose A0 and B1 layouts equal
release 1.0's and whose grade layouts equal those of the rows S3 and T6
by SHA-256. The release runs of release 1.1 read that run's databases.

The grade's rows from G5 on rebuilt its slice with a late-change reserve
for the grade's B1, and its top on that slice (grade-b1). Rows G6 and T7b
replace S3 and T6 as the grade's layouts.

The rows of commit c8a8366 are the layouts of the repaired header record
and B1 grant (release-repairs), built anew from A0's changed RTL; the first
row of that record is the grade's top at 18 ps of routed hold margin on an
earlier slice.
The rows of commit 3db76ad are the final layouts of that work: the B1
slices with the copy of ``advance`` through inverter pairs, and A0's top
with its inputs' hold padded 10 ps in the flow; the three rows before them
are the tries of that padding. Of the layouts of commit c8a8366 not
listed again, the grade's top and the grade's B1 top were built again by
commit 3db76ad's flow and came out equal by SHA-256, and the inputs of
A0's and the grade's slices did not change.
The rows of commits a968ebe and 32f8f20 are the layouts of the header
tag, with the B1 terms formed in A0 and the grade's clock buffer ahead of
each slice (record-tag), all eight built anew; commit 32f8f20 leaves A0's
and B1's as they are and caps the grade slice's fanout, and the ``(work)``
row before it is the grade's top on the grade slice of commit a968ebe.

The rows of commits e091f1b and 40e288d are the grade's top with faster
Vt on its input paths, the grade's B1 top on it, and the grade's B1 slice
with its scan input kept on the strobe register (release-1-2); the other
layouts of those commits equal those of commits a968ebe and 32f8f20.

The rows of the 1.1 GHz grade (``1100``) are timed at 909 ps. Rows marked
``(work)`` ran on the working tree between the commits named beside them,
with the settings that their record gives, and were not kept; the others
are rebuilt byte for byte by the commit named. Setup TNS and hold TNS were
0 in every routed run of the table but T7 and T7c, whose hold TNS was
-54.0 ps and -10.3 ps. The sign-off
command's own figures for a run stand in its record and in
``runs/signoff.csv``.
