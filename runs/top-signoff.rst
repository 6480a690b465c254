.. ============================================================================
.. top-signoff.rst
.. Whole sign-off runs of the top level
.. ============================================================================

=======================
Top Sign-off Runs
=======================

1. Run on the layout of commit c850195
======================================

The whole sign-off run of ``gifu_fdg`` on commit 8c799f8, which reads the
layout built at commit c850195, was started with 12 cores. Every check that
finished passed except ``ir``. The results are given in the following
table.

===========================  ========  ==============================================
Check                        Result    Note
===========================  ========  ==============================================
lock, design, size           pass
structure, crossings         pass      29 listed unread inputs
equiv, rtl                   pass      rtl compared with ``scan_en`` = 0
bench, gatesim, coverage     pass
mutants                      pass      four survivors in the draw over all modules
                                       and one in control logic
placement, macros, grid      pass
routing, lvs                 pass      lvs traced to the slices' pins
parasitics, corners          pass
slack, clocks, electrical    pass      timed through the slices' Liberty views
sdc, constrained, exceptions pass
power                        pass      each slice at the 48.2 mW of its own run
ir                           fail      1.17% on VDD, 1.12% on VSS, limit 1.0%
drc                          not run   stopped after 44 of 371 windows
levels, goals, record        not run
===========================  ========  ==============================================

The drop report gave the following lines.

::

    fail drop/VDD: 1.1733 % (at most 1), 8.21 mV at u_slice_2 (342.442, 95.693)
    fail drop/VSS: 1.1177 % (at most 1), 7.82 mV at u_slice_4 (599.398, 95.626)

The worst points lie at the centres of the slices. Each slice draws about
70 mA through the top's M7 straps, which run down to the slice's M6 pins
from the nearest M8 strap. With M8 and M9 at a pitch of 24 um, the current
of a slice spreads over few M8 straps and long M7 runs. The analysis of the
floorplan's grid alone, with each slice at 48.2 mW, ranked the remedies. A
denser M7 (pitch 4.32 um) took a quarter off the drop and wider M9 straps
less than a tenth. Halving the M8 pitch took about two thirds off and
halving both the M8 and the M9 pitch about three quarters, without any cost
in signal tracks, since M8 and M9 carry power only. Both were set to a pitch
of 12 um (commit 8c2bfd8).

The run was stopped during its DRC, since the grid change rebuilds the top
and the next whole run repeats every check. The windows that had finished
held markers only of the classes that the slice's passing run also had,
and of the via classes ``V6.M7.AUX.2`` and ``V7.M8.AUX.2`` on the top's
power straps, which the slice does not use. Whether the command counts the
latter as stock was not seen, since the check did not finish.

The mutant survivors are in the visit control's stream-busy logic (three),
the decoder's padded code window (one) and the lane's write-back select
(one). They are taken up by the bench.

2. Run on the layout of commit 8c2bfd8
======================================

The top was rebuilt from its floorplan with the 12 um M8 and M9 grid, and
its whole run was made with 12 cores and ``--record`` (50 minutes, of which
the DRC took 34). Every check passed. The run's verdict was FAIL only
because of the check ``record``, which failed on the pending row that
waited for the top's first figures:

::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row gifu_fdg:record: remove the row
    PASS  ir           2 of 2 items passed, 977 s
    PASS  drc          3 of 3 items passed, 3026 s
            note: the deck ran on 371 of the die's 1854 windows; --seed draws others
            note: 297823 markers lie in 14 rules that stock blocks break too, and are not judged

The row was removed and the figures were committed to ``runs/signoff.csv``.
The main figures are given in the following table, beside those of the
first run where it reached them.

===========================  ===================  ===================
Figure                       Layout c850195       Layout 8c2bfd8
===========================  ===================  ===================
Static drop, VDD / VSS       1.17% / 1.12%        0.64% (worst rail)
Setup slack, SS              +83.2 ps             +72.6 ps
Hold slack, FF               +2.1 ps              +1.4 ps
Hold slack, SS               not read             +32.7 ps
Clock latency, SS            not read             554 ps
Clock skew                   not read             56 ps
Clock slew                   not read             36.7 ps
Power                        not read             394.6 mW
DRC                          not finished         clean, 14 stock rules
Mutants                      pass                 86.7% and 85.0%
Coverage                     pass                 100% lines, 98.6% branches
===========================  ===================  ===================

The hold slack of 1.4 ps at the fast corner is the top's thinnest margin.
The bench of this run had 11 runs, since the ``record_clear`` run was added
to the design's bench list while the run was going.

3. Second run on the same layout
================================

The row for the record removed and ``record_clear`` in the bench, the top
was run whole again on the same layout (commit a1be0e7, 48 minutes, 12
jobs). It ended in SIGNOFF PASS with the figures of run 2.

::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS gifu_fdg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record_clear`` caught two of the earlier mutant survivors. Three stayed,
which the design review's section 4 gives as equivalent or beyond the
ports' view.

4. Spare flops on functional clock leaves
=========================================

The project's spare check on that layout failed one item::

    FAIL  flop_clocks        342 spare flops, 0 not on an ungated core_clk net, 187 on a net of spares only

Of the 187 flops, 86 stood in the north port-buffer rows, where the top has
no register, and 101 in the strip, whose spare groups lie mostly between
the strip's register clusters, so the tree builder gave them leaves of
their own. The sign-off command does not judge this target of the
requirements. A larger sink clustering diameter for the tree builder left
68 such flops (51 with the default), so two changes were made (commit
e1e1670). The north-row groups hold gates only, since an ECO there can
only touch the port buffers. After the tree is built, every spare flop on
a leaf of spares only moves to the nearest leaf that clocks functional
flops, each receiving leaf buffer is upsized by one step, and the emptied
buffers are removed. On the rebuilt layout (commit 59f6a28) the check
passes, as the following table shows with the flow's figures.

===========================  ==============  ==============
Figure                       Layout 8c2bfd8  Layout 59f6a28
===========================  ==============  ==============
Spare flops on spare leaves  187             0
Spare share, reach           2.14%, 13.65 um 2.10%, 13.65 um
Setup slack, SS              +80.2 ps        +70.1 ps
Hold slack, FF               +10.1 ps        +10.1 ps
Worst clock-pin slew         65.9 ps         55.2 ps
Leaf buffers                 317             257
Cell area                    3,013 um2       2,781 um2
===========================  ==============  ==============

The receiving leaves drive up to 21 sinks against the tree builder's 16.
The setup loss is on the input ``rf_tdata[59]``, where the hold repair
placed a longer delay cell than before.

5. Run on the layout of commit 59f6a28
======================================

The layout with the spare flops on functional leaves was run whole with
``--record`` (commit 59f6a28, 36 minutes, 12 jobs). It ended in SIGNOFF
PASS, and its figures replaced those of run 2 in ``runs/signoff.csv``.

::

    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed, 889 s
    PASS  drc          3 of 3 items passed, 2175 s
    SIGNOFF PASS gifu_fdg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ==============  ==============
Figure                       Layout 8c2bfd8  Layout 59f6a28
===========================  ==============  ==============
Setup slack, SS              +72.6 ps        +83.0 ps
Hold slack, SS               +32.7 ps        +28.4 ps
Hold slack, FF               +1.4 ps         +3.3 ps
Clock latency, SS            554 ps          497 ps
Clock skew                   56 ps           41 ps
Clock slew                   36.7 ps         43.2 ps
Static drop, worst rail      0.64%           0.64%
Power                        394.6 mW        393.9 mW
Cell area                    2,952 um2       2,720 um2
Mutants, all and control     93.3%, 95.0%    93.3%, 95.0%
===========================  ==============  ==============

6. Run on the layout of commit 1d62868
======================================

Flat timing of the previous layout missed hold at the fast corner by
3.1 ps on refill inputs (Flat Timing of the Top and Its Slices, section 6),
so the top was rebuilt with 18 ps of hold kept on its extracted routes,
and run whole with ``--record`` (commit 1b22d4c, 34 minutes, 12 jobs). It
ended in SIGNOFF PASS.

::

    PASS  mutants      2 of 2 items passed, 897 s
    SIGNOFF PASS gifu_fdg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ==============  ==============
Figure                       Layout 59f6a28  Layout 1d62868
===========================  ==============  ==============
Setup slack, SS              +83.0 ps        +83.0 ps
Hold slack, SS               +28.4 ps        +38.1 ps
Hold slack, FF               +3.3 ps         +11.9 ps
Clock latency, SS            497 ps          497 ps
Clock skew                   41 ps           41 ps
Cell area                    2,720 um2       2,879 um2
Power                        393.9 mW        394.0 mW
===========================  ==============  ==============
