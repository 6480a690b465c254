.. ============================================================================
.. b1-signoff.rst
.. Whole sign-off runs of the B1 respin
.. ============================================================================

=====================
B1 Sign-off Runs
=====================

These runs judged the first B1 mapping of 51 spare gates. The mapping of
45 gates that replaced it was signed off by the clean ``make signoff`` at
commit 3ac1df9 (record Sign-off of Every Level from a Clean Checkout).

1. Slice
========

The B1 slice (``signoff/fdg_slice_b1.toml``: the patched RTL and bench of
``eco/b1``, the B1 layout of ``build/b1``, frozen on the A0 slice's DEF)
was run whole twice on the same layout at commit 62437ee. The first run
(8 jobs, 18 minutes) passed every check but ``record``, which had no row for
the new configuration::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fdg_slice_b1: run once with --record, and commit it

The second run (12 jobs, 16 minutes, ``--record``) ended in
SIGNOFF PASS.

::

    PASS  frozen       8 of 8 items passed, 203 s
            note: logic: frozen.except allows 1422 changes
    PASS  drc          3 of 3 items passed, 484 s
    PASS  gatesim      24 of 24 items passed, 501 s
    PASS  mutants      2 of 2 items passed, 568 s
    PASS  ir           2 of 2 items passed, 927 s
    SIGNOFF PASS fdg_slice_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are given in the following table beside those of the A0 slice.

===========================  ==============  ==============
Figure                       A0 (e626279)    B1 (62437ee)
===========================  ==============  ==============
Setup slack, SS              +51.3 ps        +51.2 ps
Hold slack, FF               +5.0 ps         +5.9 ps
Synthesized cells            28,574          28,109
Power                        48.2 mW         48.5 mW
Stalls in a sample, most     none            8
Pairs per sample             160             160
===========================  ==============  ==============

The frozen check holds the ports, pins, outline, clock tree and base
layers of the A0 slice whole. Its logic part is excepted over the five
lanes, the visit control and the underrun output, 1,422 changes, because
every register behind the stalled visit strobe changes its next state. Two
mutants of the B1 draw survived: the window write decode's valid of A0
(equivalent, design review section 4) and ``prep_valid`` stuck at 1 in a
lane's run term of the grant stage, which has not been looked at yet.

2. Top
======

The B1 top (``signoff/gifu_fdg_b1.toml``, frozen on the A0 top's DEF of
commit 1d62868, with the B1 slice's views and GDS) was run whole with
``--record`` (commit 9ecb5da, 39 minutes, 12 jobs). It ended in
SIGNOFF PASS, with the B1 slice's passing run found by ``levels``.

::

    PASS  frozen       8 of 8 items passed, 207 s
            note: logic: frozen.except allows 16 changes
    PASS  mutants      2 of 2 items passed, 918 s
    PASS  drc          3 of 3 items passed, 2311 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS gifu_fdg_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

===========================  ==============  ==============
Figure                       A0 (1b22d4c)    B1
===========================  ==============  ==============
Setup slack, SS              +83.0 ps        +82.7 ps
Hold slack, FF               +11.9 ps        +13.0 ps
Synthesized cells            10,186          10,209
Power                        394.0 mW        396.7 mW
Stalls in a sample, most     none            8
===========================  ==============  ==============

The frozen check excepts the eight flag flops and the read data registers
of ``STATUS`` bits 8 to 15, 16 changes. Three mutants of the B1 draw
survived: the stream-busy term of the grant cycle and the one of the
prepare cycle, which ``record_clear`` catches in A0 but not with the B1
stalls, and a carry bit of an aperture product, which has not been looked
at yet.
