.. ============================================================================
.. abstract-timing.rst
.. Run record: the top on slice views against flat timing
.. ============================================================================

=================================================
Timing of the Top on Slice Views Against Flat
=================================================

The chip times the block, and the block's sign-off times the top, with each
slice as its Liberty view. ``make abstract-timing`` times the routed top in
OpenSTA with the slice's view of each corner and mode in place of its
netlist (``scripts/abstract_timing.tcl``), on the top's sign-off extraction
and the top's hand-off constraints of that mode and corner. A second session
of each corner and mode times the same top with the eight slice copies flat
(their netlist and the slice's sign-off extraction, copy by copy) and the
same constraints, and compares the slack at the top's pins of every slice
net: the driver of each net into a slice and the loads of each net out of
one, 3,928 pins timed in both, clock and ``scan_en`` left out. The timer
reads no LEF, since the slice's pin positions are already in the top's
extracted wires.

1. Run on the signed-off A0 layouts
===================================

The runs were made at commit 239505e on copies of the signed-off A0
databases (slice ``final.def`` SHA-256 cb6d5460d7fc, top a965163b017f) and
the parasitics of their sign-off runs, one thread a session and at most
four sessions at a time. ``make flat-timing`` was run again on the same copies and gave
the figures of its own record exactly.

::

    flat SS func setup_wns +0.051 ns tns 0 hold_wns +0.028 ns unannotated 0 unconstrained 0 time 667 s
    flat SS shift setup_wns +0.387 ns tns 0 hold_wns +0.028 ns unannotated 0 unconstrained 0 time 690 s
    flat FF func setup_wns +0.244 ns tns 0 hold_wns +0.007 ns unannotated 0 unconstrained 0 time 831 s
    flat FF shift setup_wns +0.707 ns tns 0 hold_wns +0.007 ns unannotated 0 unconstrained 0 time 835 s
    abstract SS func setup_wns +83.0 ps hold_wns +38.1 ps crossing setup +164.3 hold +83.2 boundary 3968 time 26 s
    abstract FF func setup_wns +238.4 ps hold_wns +11.9 ps crossing setup +376.8 hold +27.3 boundary 3968 time 28 s
    abstract SS shift setup_wns +386.6 ps hold_wns +38.1 ps crossing setup +6564.3 hold +83.2 boundary 3968 time 25 s
    abstract FF shift setup_wns +706.7 ps hold_wns +11.9 ps crossing setup +6740.1 hold +27.3 boundary 3968 time 25 s

The abstract sessions give the top's sign-off figures to the tenth of a ps
at both corners and in both modes (+83.0 and +38.1 ps at SS, +238.4 and +11.9 ps at
FF in the functional mode). The worst slack of each kind of path is given
in the following table, the flat figures from ``make flat-timing``. Paths
inside the slices exist only flat.

======  =====  ==========  ==========  ==========  ==========  ==========  ==========
Corner  Mode   Top setup   Top setup   Top hold    Top hold    Crossing    Crossing
               abstract    flat        abstract    flat        abstract    flat
======  =====  ==========  ==========  ==========  ==========  ==========  ==========
SS      func   +83.0 ps    +94 ps      +38.1 ps    +28 ps      +164.3 ps   +164 ps
                                                               / +83.2 ps  / +74 ps
FF      func   +238.4 ps   +244 ps     +11.9 ps    +7 ps       +376.8 ps   +375 ps
                                                               / +27.3 ps  / +21 ps
SS      shift  +386.6 ps   +387 ps     +38.1 ps    +28 ps      +6564 ps    +6564 ps
                                                               / +83.2 ps  / +74 ps
FF      shift  +706.7 ps   +707 ps     +11.9 ps    +7 ps       +6740 ps    +6741 ps
                                                               / +27.3 ps  / +21 ps
======  =====  ==========  ==========  ==========  ==========  ==========  ==========

The crossing columns give setup and then hold. Both views find the same
worst crossing paths: for setup ``u_slice_1/u_aperture.nb_delay[18]`` to the
output ``nb_delay[148]``, and for hold a scan input into a slice
(``scan_in[21]`` into ``u_slice_5`` at SS, ``scan_in[7]`` into
``u_slice_1`` at FF). The hold gaps of the table lie in the port budgets.
``make flat-timing`` reads the flow's constraints, whose budgets count from
the register nearest the mean clock arrival of the session, which flat is
a slice register (``u_slice_0/spare_2_flop_0`` at SS, mean arrival
486.5 ps), while the top's sign-off and the hand-off constraints take a top
register (``u_refill_scheduler.head_beat[121]`` at SS), as the flat-timing
record explains. With the same constraints in both views (section 2) the
worst hold pins agree within 1.5 ps.

2. Boundary slack on the same constraints
=========================================

With the hand-off constraints in both sessions, the port budgets count from
the same register, and the difference left is that of the views. The slack
at the boundary pins, abstract minus flat, is given in the following table.
A positive difference means that the abstract is optimistic. Both modes gave
the same figures, since the views of the two modes differ only on the clock
and scan input pins.

======  ======  ================  =======  ================  =======
Corner  Side    Into slices (ps)  Mean     Out of slices     Mean
======  ======  ================  =======  ================  =======
SS      setup   -34.9 to +3.8     +0.8     -38.4 to +1.0     -6.9
SS      hold    -20.9 to +4.1     -1.6     -0.6 to +27.2     +5.8
FF      setup   -19.7 to +1.7     +0.0     -26.0 to +0.9     -2.8
FF      hold    -11.9 to +3.7     -0.5     -0.8 to +18.2     +2.4
======  ======  ================  =======  ================  =======

Of the 3,928 pins, 1,840 drive nets into the slices and 2,088 take nets
out of them. The lines of the reports were the following.

::

    flat SS func boundary, abstract minus flat: setup 3928 pins -38.4..+3.8 mean -3.3, hold 3928 pins -20.9..+27.2 mean +2.3 time 478 s
    flat FF func boundary, abstract minus flat: setup 3928 pins -26.0..+1.7 mean -1.5, hold 3928 pins -11.9..+18.2 mean +1.1 time 479 s

Setup is never more than 3.8 ps better in the abstract. On the paths out of
the slices it is up to 38 ps worse, mostly because the top's 5% derates apply to
the views' clock-to-output arcs, which already hold the slice's own. On the
worst crossing path the view gives 550.6 ps from the slice's clock pin to
``nb_delay[18]``, and the abstract reads +164.3 ps against +175.5 ps flat.
With the views' arcs held at their own derate (the abstract sessions
alone, with ``ABSTRACT_SLICE_DERATE=1.0`` and their own ``ABSTRACT_DIR``)
the worst crossing setup reads +190.5 ps at SS
and +390.3 ps at FF, 15 ps and 9 ps better than flat, so the second derate
is what keeps the abstract on the safe side there, and it is left in place.

Hold on the nets out of the slices reads up to 27.2 ps better in the
abstract at SS and 18.2 ps at FF. At the 100 pins with the least hold flat,
the abstract is at most 12.2 ps better at SS and 6.1 ps at FF, and every pin
where it is better by more holds at least 156 ps flat at SS and 77 ps at FF.
At the worst boundary pin of each corner the two agree within 1.5 ps
(``port_buffer4896/Y``, +84.4 ps flat at SS, and ``hold13786/Y``, +25.8 ps
flat at FF). The views were written on the layout flow's own extraction of
the slice, and the flat sessions read the sign-off extraction, a difference
that this run did not separate from that of the views themselves. The pin
slack is OpenSTA's slack at the pin over every path through it, which can
differ from the slack of the worst path reported through the pin, so the
table compares the views pin by pin and not path by path. At
``_16428_/A1``, the pin of the largest hold difference at SS (267.3 ps in
the abstract, 240.2 ps flat), the worst hold path through the pin, from a
refill credit register of ``u_slice_5`` to
``gen_strip[5].u_strip_stage.credit_out[26]``, reads 234.9 ps in the
abstract and 220.8 ps flat, 14.1 ps apart.

3. How far the views can be trusted
===================================

On the A0 layouts the slice views reproduce flat timing across the slice
boundary within 4 ps on the optimistic side for setup, at both corners and
in both modes. For hold they can be up to 27 ps optimistic at SS and 18 ps
at FF on the nets out of a slice, and up to 12 ps and 6 ps where hold is
tightest. A chip that times the block on its views should keep 30 ps of
hold margin at SS and 20 ps at FF on paths from a slice output, or check
them flat. Inside the slices the views say nothing: those paths are timed
by the slice's own sign-off.

4. Hand-off constraints
=======================

``make handoff`` wrote 24 hand-off SDC files, one for each revision, level,
mode and corner, and checked each in OpenSTA against the routed netlist and
the sign-off extraction of its corner. Every file read without a message,
and every port's worst setup and hold slack equalled that of the flow's
constraints in the writing session, with a largest difference of 0.00 ps
over 994 (A0 slice), 996 (B1 slice) and 4,742 (top) slacks a file. The
reference registers of the port budgets are those of the sign-off runs at
every corner. Three files compared line by line with the constraints that
the sign-off runs wrote as read (top func SS, top shift FF, slice func SS)
differ from them only in the time unit, ps against ns.

Three altered copies of ``fdg_slice_func_SS.sdc`` failed the check: one
without the ``-max`` input delay of ``fill_valid``, one with 400 ps for the
450 ps output budget of ``nb_weight[3]``, and one that names ``cfg_adr[0]``.

::

    handoff sdc check missing.sdc SS: 993 slacks compared, largest difference 0.00 ps, 1 misses
      fill_valid setup slack -, flow constraints 347.43
    Error: missing.sdc differs from the flow constraints in 1 slacks
    handoff sdc check wrong.sdc SS: 994 slacks compared, largest difference 50.00 ps, 1 misses
      nb_weight[3] setup slack 346.66, flow constraints 296.66
    Error: wrong.sdc differs from the flow constraints in 1 slacks
    Error: build/h3test/misnamed.sdc reads with messages:
    Warning 366: misnamed.sdc line 16, port 'cfg_adr[0]' not found.

5. Traps met
============

A flat session that read the parasitics a second time before any timing
update gave the slices' nets far too much load. On the worst crossing path
an INVx1 took 155 ps for 85, and the path read -41 ps. The flow's
constraints hide this, because they update the timing when they measure
the tree, so the script now updates it between the two readings.

The sign-off command's budget procedures leave the banks and slices out of
the mean arrival only where the database knows them as blocks, which it
does in OpenROAD with their LEF and not in OpenSTA alone. Read in OpenSTA, the
flow's constraints took ``spare_15_flop_0`` as the top's reference, so the
hand-off constraints are written in OpenROAD.

6. Not checked
==============

The typical corner and B1 were not compared with flat timing. The views
leave out the clock-domain crossing bounds (``set_max_delay`` with
``-ignore_clock_latency``) and every exception that names a point inside
the block. Slew, capacitance and pulse width at the boundary were not
compared.
