.. ============================================================================
.. flat-timing.rst
.. Run record: flat timing of the top and its slices
.. ============================================================================

=====================================
Flat Timing of the Top and Its Slices
=====================================

The sign-off command times the top through the slice's Liberty views, so it
sees no path inside a slice and no clock arrival at a slice's registers.
``make flat-timing`` times the routed top with its eight slice copies as one
netlist in OpenSTA (``scripts/flat_timing.tcl``), one session for each corner
and mode. Each session reads the LVT, RVT and SLVT views of its corner and the
banks' single view, links ``gifu_fdg`` from both levels' ``final.v``, reads
the top's parasitics and the slice's once for each copy (``read_spef -path
u_slice_N``), and applies the mode's top-level constraints with propagated
clocks, the 5% derates of the SDC and 10% on the banks. The parasitics are
the sign-off command's own extraction of each level.

1. Run on the current layouts
=============================

The run was made at commit 2bc0240, two sessions at a time with two threads
each, beside the top's whole sign-off run on 12 cores. It read the slice's
``final.def`` of its passing sign-off run (SHA-256 cb6d5460d7fc), the top's
``final.def`` with the 12 um M8 and M9 grid (59e66d26f8a8), and the
parasitics that the sign-off runs on those layouts had extracted. Every
session passed, with the figures of the following table. The whole target
took 21 minutes.

======  =====  =========  =========  ========  ===========  =============  =====
Corner  Mode   Setup WNS  Setup TNS  Hold WNS  Unannotated  Unconstrained  Time
======  =====  =========  =========  ========  ===========  =============  =====
SS      func   +51 ps     0          +26 ps    0            0              597 s
SS      shift  +388 ps    0          +26 ps    0            0              629 s
FF      func   +246 ps    0          +1 ps     0            0              599 s
FF      shift  +707 ps    0          +1 ps     0            0              623 s
======  =====  =========  =========  ========  ===========  =============  =====

The summary lines were the following.

::

    flat SS func setup_wns +0.051 ns tns 0 hold_wns +0.026 ns unannotated 0 unconstrained 0 time 597 s
    flat SS shift setup_wns +0.388 ns tns 0 hold_wns +0.026 ns unannotated 0 unconstrained 0 time 629 s
    flat FF func setup_wns +0.246 ns tns 0 hold_wns +0.001 ns unannotated 0 unconstrained 0 time 599 s
    flat FF shift setup_wns +0.707 ns tns 0 hold_wns +0.001 ns unannotated 0 unconstrained 0 time 623 s

Each endpoint is counted once, by its worst path, as inside one slice copy,
in the top alone, or across the boundary (top to slice, slice to top and
slice to slice). The functional mode gave the slack of the following table.

========  =========  ========  =========  ========
Kind      Setup, SS  Hold, SS  Setup, FF  Hold, FF
========  =========  ========  =========  ========
slice     +51 ps     +32 ps    +499 ps    +7 ps
top       +87 ps     +26 ps    +246 ps    +1 ps
crossing  +164 ps    +57 ps    +376 ps    +13 ps
========  =========  ========  =========  ========

Inside the slices, flat timing gives what the slice's own sign-off gives:
the same worst setup path (``u_aperture.s5_distance[61]`` to
``s6_carry_in[6]``, +51.3 ps) and the same worst register-to-register hold
(+32.4 ps at SS, +7.1 ps at FF). No slice copy is worse flat than alone.
Away from the ports, the top's worst paths and their slack are those of its
own sign-off run: the FF hold of +1.4 ps on
``gen_strip[1].u_strip_stage.broadcast_out[85]``, and in shift mode the APB
bridge's 1 ns crossing bound (+388 ps at SS).

2. Port budget reference
========================

The port budgets count from the mean clock arrival at the registers, which
the SDC measures in the session that reads it. Flat, that mean takes in the
slices' 79,000 flops besides the top's 3,700, and the reference moves to a
slice register. The core clock's reference in each run is given in the
following table.

======  =========================================  =========================================
Corner  Top alone (sign-off)                       Flat
======  =========================================  =========================================
SS      553.8 ps, a ``gen_strip[3]`` register      535.8 ps, a lane register of ``u_slice_5``
FF      341.7 ps, ``spare_27_flop_1``              334.2 ps, an aperture register of
                                                   ``u_slice_0``
======  =========================================  =========================================

The top's port paths therefore start 18 ps earlier at SS and 7.5 ps earlier
at FF. Setup on the refill inputs gains that much (``rf_tdata[57]``, +72.6 ps
at the top's sign-off, +87.2 ps flat) and hold loses it. The refill input
``rf_tdata[100]`` holds at ``u_refill_scheduler.head_beat[100]`` by +26.1 ps
flat, the top's worst hold at SS. Both readings meet every budget. The
neighbors' budgets were shared out against the top's own registers, which
the top's sign-off measures, so the SDC is left as it is.

3. Traps met
============

OpenSTA passes no rising edge through an ICG whose scan enable is held at 1,
because the gate's clock arc carries the condition ``(ENA) + (!ENA * SE)``.
A first shift-mode session, on the top's previous layout, left about 63,500
endpoints unconstrained, every register behind a clock gate. The script reads a copy of each flop
view without that condition (30 arcs in three views), as the sign-off
command does.

Port loads and drivers are timed only once the parasitics are read again
after the SDC. On the top's previous layout, reading the top's file alone a
second time left 3,936 loaded drivers unannotated, among them nets that
cross into a slice. The clock entry of ``u_slice_5`` lost about 20 ps, and
one top hold path read -1.3 ps. The
script reads all nine files again, which costs about three minutes a
session.

OpenSTA lists as unannotated every output that drives nothing (spare gates,
unused adder carries) and the 29 unread inputs, 7,127 drivers in all. Only a
driver with a load on another instance is counted. check_setup lists the
three reset synchronizers' first stages as unconstrained, though their
``set_max_delay`` bounds them, so an endpoint with a timed path is not
counted either.

4. Bad input
============

A run with the slice's parasitics missing fails before it reads anything.

::

    $ make flat-timing-SS-func FLAT_SPEF_DIR_fdg_slice=build/s2flat/no_parasitics FLAT_DIR=build/s2flat/bad
    mkdir -p build/s2flat/bad
    flat timing SS func, log in build/s2flat/bad/SS_func.log
    Error: missing input build/s2flat/no_parasitics/SS.spef
    make: *** [Makefile:348: flat-timing-SS-func] Error 1

A slice file cut off at its middle net, as an interrupted extraction would
leave it, is read without an error but fails the annotation count. Its
setup slack reads better than the real one, since the missing wires are
taken as ideal.

::

    $ make flat-timing-SS-func FLAT_SPEF_DIR_fdg_slice=build/s2flat/cut_spef FLAT_DIR=build/s2flat/bad
    mkdir -p build/s2flat/bad
    flat timing SS func, log in build/s2flat/bad/SS_func.log
    flat SS func setup_wns +0.055 ns tns 0 hold_wns -0.006 ns unannotated 133808 unconstrained 0 time 452 s
    flat SS func FAIL: hold slack below 0, 133808 loaded drivers without parasitics (see build/s2flat/bad/SS_func.rpt)
    make: *** [Makefile:348: flat-timing-SS-func] Error 1

5. Not checked
==============

The typical corner is not run. Slew, capacitance, fanout and pulse width are
left to each level's sign-off, and no coupling capacitance is read. The
banks are timed by their single typical view with the 10% derate at both
corners.

6. Run on the top's layout of commit 59f6a28
============================================

After the top was rebuilt with its spare flops on functional leaves, the
four sessions were run again on the parasitics of the top's passing
sign-off run of that layout. Both fast-corner sessions failed on hold, on a
port path of the top alone.

::

    flat SS func setup_wns +0.051 ns tns 0 hold_wns +0.015 ns unannotated 0 unconstrained 0 time 479 s
    flat SS shift setup_wns +0.386 ns tns 0 hold_wns +0.015 ns unannotated 0 unconstrained 0 time 479 s
    flat FF func setup_wns +0.243 ns tns 0 hold_wns -0.003 ns unannotated 0 unconstrained 0 time 495 s
    flat FF func FAIL: hold slack below 0 (see build/gifu_fdg/checks/flat/FF_func.rpt)
    flat FF shift setup_wns +0.707 ns tns 0 hold_wns -0.003 ns unannotated 0 unconstrained 0 time 486 s

The slack by path kind at the fast corner, functional mode, was the
following.

::

    kind      endpoints  setup_wns  setup_tns endpoints   hold_wns
    slice        160984     +0.499      0.000    160976     +0.007
    top            6919     +0.243      0.000      6895     -0.003
    crossing       3877     +0.377      0.000      3905     +0.008

The failing path runs from the input ``rf_tdata[67]`` through its port
buffer and one AND2 to ``u_refill_scheduler.tail_beat[67]``, with -3.1 ps.
The sign-off run of the same layout gives the top +3.3 ps of hold. The
difference is the reference of the port budgets. The SDC takes the input
delay from the mean clock arrival over the registers of its clock, which
in a flat session are mostly the slices' (299.2 ps at the fast corner),
while the sign-off command averages over the top's own registers
(304.7 ps). The input delays thus start 5.5 ps earlier flat, and the hold
checks lose as much. The interface
document counts the budgets from the port registers, which both readings
only approximate. Paths inside the slices and across their boundary pass
with +7 ps and +8 ps.

The miss stands in ``signoff/pending``. The fix is in the top's layout: its
input hold is to be repaired with a margin that covers the flat
reference, which needs a new run of the top and of its B1 respin.

7. Run on the top's layout of commit 1d62868
============================================

With 18 ps of hold kept on the top's extracted routes, the four sessions
passed on the parasitics of the top's sign-off run of that layout (commit
1b22d4c) and the slice's of run e626279.

::

    flat SS func setup_wns +0.051 ns tns 0 hold_wns +0.028 ns unannotated 0 unconstrained 0 time 533 s
    flat SS shift setup_wns +0.387 ns tns 0 hold_wns +0.028 ns unannotated 0 unconstrained 0 time 523 s
    flat FF func setup_wns +0.244 ns tns 0 hold_wns +0.007 ns unannotated 0 unconstrained 0 time 534 s
    flat FF shift setup_wns +0.707 ns tns 0 hold_wns +0.007 ns unannotated 0 unconstrained 0 time 522 s

At the fast corner the worst hold is +7 ps both inside the slices and in
the top alone, and +21 ps across the boundary.
