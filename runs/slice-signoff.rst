.. ============================================================================
.. slice-signoff.rst
.. Run record: first whole sign-off runs of the routed slice
.. ============================================================================

=============================================
First Sign-off Runs of the Routed Slice
=============================================

The five-lane slice was taken through the clock tree, global and detailed
routing, fill and stream-out, and the sign-off command was run on it whole
(run 1, commit c313c83, 26 minutes). Its verdict was SIGNOFF FAIL on four checks,
while slack, clocks, electrical, DRC, LVS, power and IR passed.

=============  =================================================================
Check          Report line
=============  =================================================================
routing        3 in routing/violations.txt: Metal_Spacing M4 beside the banks of
               lanes 0, 1 and 3 at x 16.708 and 102.092 um
structure      2 constant outputs not listed: spare_out[0], spare_out[1]
mutants        with no mutant on, test=long_run does not pass on the RTL as read
record         runs/signoff.csv has no row for fdg_slice
=============  =================================================================

The three spacing markers stood where one bank stood flush on the next, so
that wires to the upper bank's lowest pins met the lower bank's top
obstruction. The banks of a column now stand three M4 tracks (0.144 um)
apart (commit 2a10f16). ``spare_out`` is tied low on purpose until the B1
change and is now allowed as a constant output (commit f9e0ed9). The
long_run failure on the RTL as the mutant check reads it did not recur in
the next run, after the bench and RTL changes of the following hour; its
cause was not traced.

The second whole run (run 2, commit 605c55c, 27 minutes) passed routing and
structure and failed electrical: 12 pins over the slew limit at the slow
corner, on one branch of the scan enable where an INVx1 drove 11 inverters
at 356 ps against 320 ps. The scan enable's case analysis had hidden that
branch from the flow's repairs. The slew and load repairs now run with the
scan enable free (commit c1d03b4), which cost the worst setup path 68 ps.
The slack, electrical, clocks, routing, DRC and LVS checks were run again
on that layout (run 3) and passed, and their figures were recorded. The
mutant score, 25 of 30 against the 26 asked, stands in ``signoff/pending``.

================================  ==========  ==========  ==========
Figure                            Run 1       Run 2       Run 3
================================  ==========  ==========  ==========
Setup slack, SS                   136.7 ps    119 ps      51.3 ps
Hold slack, FF                    3.1 ps      not read    5.0 ps
Router markers                    3           0           0
Pins over the slew limit          0           12          0
Grant, visit-strobe slack (flow)  385, 371    not read    335, 339
================================  ==========  ==========  ==========

Run 3 ran the slack, electrical, clocks, routing, DRC and LVS checks only.
Power (48.2 mW on the workload) and IR drop (0.25% against the slice's
2.0%) were read in run 2 and not run again.

Whole Run on the Final Slice
============================

After the mutant tests and the fill-aware spare check, the slice was run
whole again on the same layout (run 4, commit c850195, 27 minutes, 6 jobs,
with ``--record``). It ended in SIGNOFF PASS. The report's closing lines
are given below.

::

    PASS  slack        36 of 36 items passed, 667 s
    PASS  routing      5 of 5 items passed, 693 s
    PASS  drc          3 of 3 items passed, 1432 s
    PASS  gatesim      22 of 22 items passed, 1439 s
    PASS  ir           2 of 2 items passed, 1537 s
    PASS  mutants      2 of 2 items passed, 1610 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdg_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Its figures are setup +51.3 ps and hold +21.5 ps at the slow corner, hold
+5.0 ps at the fast corner, 48.2 mW on the workload, 0.22% IR drop, clock
latency 209 ps, skew 32 ps, clock slew 36 ps, 28 of 30 mutants (93.3%) and
18 of 20 in control logic (90%), 100% of lines and 98.2% of branches.

Whole Run at RTL Freeze
=======================

With the outline and utilization goals added to the slice's configuration
and the ``record_clear`` run added to its bench, the slice was run whole
once more on the same layout (run 5, commit e626279, 22 minutes, 10 jobs).
It ended in SIGNOFF PASS, and every figure matched the record of run 4.

::

    PASS  mutants      2 of 2 items passed, 781 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdg_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The four mutant survivors of run 4 survived again, since ``record_clear``
reaches another part of the lane.
