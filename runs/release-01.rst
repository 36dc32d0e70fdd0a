release-01: the release build
=============================

The build of release 1.0, on commit ``d3d3f60`` (design, constraints, flow
and sign-off files) from a fresh clone with an empty build folder and an
empty ``HOME``. It started as ``make signoff SIGNOFF_FLAGS="--release
--record"``, which synthesized both levels and built both revisions' layouts
side by side in about nine minutes, and then stopped at every sign-off run:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The layouts are byte for byte those of the development build that tested the
top's port register delays (``flow/top/cts_post.tcl``), and the slices' are
those of clean-02. The sign-off runs were then made in this order on the
same build folder:

1. slice-a-13 and slice-b-04, ``make signoff-slice SIGNOFF_FLAGS=--release``
   (14 threads), on ``d3d3f60``. The slices' record of clean-02 still held,
   since their layouts had not moved.
2. The tops' figures, in runs of their own with ``--record`` and only the
   checks that make them (placement, size, routing, power, slack,
   constrained, exceptions), written to ``runs/signoff.csv`` and committed as
   ``8f811bd``. A first try before the slices' runs recorded 1.44 mW of power
   for top A, since a top counts each slice with its own run's power, and was
   thrown away.
3. top-a-11 and top-b-04, ``make signoff-tops SIGNOFF_FLAGS=--release`` (7
   threads each, side by side), on ``8f811bd``, which differs from
   ``d3d3f60`` only in the tops' rows of ``runs/signoff.csv``.
4. ``make -k check`` for A and B, and ``make handoff``.

Sign-off
--------

::

    SIGNOFF PASS slice-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run was a release run (``"release": true`` in its report), and every
record check compared its figures with ``runs/signoff.csv`` and passed.

==========================  ============  ============  ============  ============
figure                      slice-a-13    slice-b-04    top-a-11      top-b-04
==========================  ============  ============  ============  ============
setup, SS                   +114.5 ps     +158.5 ps     +132.7 ps     +156.8 ps
hold, FF                    +9.4 ps       +11.9 ps      +12.5 ps      +12.5 ps
drop, VDD and VSS           0.69, 0.66%   0.64, 0.54%   1.75, 1.66%   1.16, 0.86%
drop limit                  0.75%         0.75%         2.25%         2.25%
DRC markers                 0             0             0             0
DRC windows of the draw     36 of 96      36 of 96      153 of 765    143 of 714
cell area                   1,494.1 um2   1,469.6 um2   2,599.6 um2   2,603.6 um2
utilization                 52.0%         54.5%         82.9%         82.4%
power, TT                   55.99 mW      55.97 mW      337.38 mW     337.24 mW
wire length                 96,103 um     96,539 um     249,909 um    250,980 um
clock insertion             193 ps        174 ps        364 ps        353 ps
sign-off's port skew        19.4 ps       16.2 ps       26.9 ps       18.9 ps
mutants caught              96.7%         96.7%         90.0%         90.0%
==========================  ============  ============  ============  ============

The slices' figures equal clean-02's. The tops' cell area fell by 79.6 um2
in A and rose by 9.4 um2 in B: the port register delays (26 buffers in A, 6
in B) moved the hold repair. Hold buffers at the top fell from 1,866 to 1,368
in A and rose from 858 to 943 in B (instances named ``hold*`` in the routed
DEF). With the slice's drop, the top reaches 2.44% and 2.32% against 3% in A.

Project checks
--------------

``make -k check REV=a`` and ``REV=b`` ran every check on this build, none
failing:

=====================================  =====================  =====================
check                                  A                      B
=====================================  =====================  =====================
floorplan and scan of the placed slice pass                   pass
taps, placed slice, routed slice, top  pass                   pass
pins of B against A                    pass at both levels: west, north and south
                                       unchanged, every east pin moved 6.048 um
scan shift, simulated                  pass, 8 slice chains   pass
                                       and 52 at the top
four-state                             pass, slice and top    pass
cells as placed, against the plan      slice 7,570 (1.00),    slice 7,579 (1.00),
                                       top 14,116 (1.09),     top 14,250 (1.10),
                                       design 59,536 (0.99)   design 59,724 (1.00)
SLVT share (at most 35%)               slice 1.1%, top 6.6%,  slice 0.5%, top 6.9%,
                                       design 2.4%            design 2.0%
slice utilization as placed            50.1% (50% within 5)   52.8% (55% within 5)
slice port register skew, SS and FF    14.1, 16.0 ps          22.0, 17.0 ps
top port register skew, SS and FF      11.1, 6.6 ps           13.1, 7.8 ps
flat timing, both modes, SS and FF     pass                   pass
skew between the levels, SS and FF     28.1, 31.4 ps          35.6, 24.4 ps
flat setup SS, hold FF                 +132.7, +9.4 ps        +156.0, +11.9 ps
=====================================  =====================  =====================

Before and after the port register delays (clean-02 against this build):

=====================================  ============  ============  ============  ============
figure                                 A before      A after       B before      B after
=====================================  ============  ============  ============  ============
top port register skew, SS             34.5 ps       11.1 ps       13.3 ps       13.1 ps
skew between the levels, SS            39.6 ps       28.1 ps       36.7 ps       35.6 ps
skew between the levels, FF            30.4 ps       31.4 ps       21.9 ps       24.4 ps
top setup, SS                          +136.5 ps     +132.7 ps     +142.9 ps     +156.8 ps
top hold, FF                           +11.8 ps      +12.5 ps      +12.1 ps      +12.5 ps
=====================================  ============  ============  ============  ============

In A the tree builder's placement estimate had the top's own port registers
at 207.0 to 240.4 ps and its registers at the slices at 207.0 to 244.2 ps;
after the delays they lay at 232.2 to 240.4 and 228.7 to 246.9 ps. In B the
registers at the slices went from 225.0 to 246.9 to 228.1 to 247.8 ps, with
three groups taken back as too slow, which is why B's skew between the
levels barely moved. The ECO after routing needed no swap in A and one buffer
to RVT in B.

The new cell limits and the clock check were also shown failing on bad
inputs of this build:

::

    $ make check-cells REV=a CELLS_BREAK=unit
    Cell check: FAIL, 48310 cells and 54 SRAMs in the design, 2 items failed
    $ make check-clocks-top REV=a CLOCKS_BREAK=1
    FAIL port register skew: 392.9 ps over 66 registers (30 ps), 341.1 ps by earliest arrival, ...
    Clock check: FAIL, 2 items failed

Repeat as a new user
--------------------

A plain ``make signoff`` from another fresh clone of ``8f811bd``, with an
empty build folder and an empty ``HOME``, ended ``make signoff: every step
passed`` after 74 min 36 s. Its four sign-off runs passed without the
release bars (``SIGNOFF PASS`` for slice-a, slice-b, top-a and top-b, their
record checks comparing with ``runs/signoff.csv``), and every figure of their
reports equals the release runs' but the RTL simulation's run time. Its
project checks gave the same lines as above.

Further DRC draws
-----------------

``make drc-draws DRC_SEEDS=2 DRC_THREADS=4`` on this build, at low
priority beside the repeat above, drew sign-off's drc group once more on all
four levels. No draw found a marker:

::

    PASS  drc          3 of 3 items passed, 4101 s     (top-a, seed 2)
    PASS  drc          3 of 3 items passed, 3990 s     (top-b, seed 2)

``scripts/drc_windows.py`` counted the windows covered by the sign-off run's
draw and this one:

=========  ================  ================  ==========
level      sign-off draw     seed 2 adds       covered
=========  ================  ================  ==========
slice A    36                15                51 of 96
slice B    36                19                55 of 96
top A      153               68                221 of 765
top B      143               69                212 of 714
=========  ================  ================  ==========

The slices' layouts are those of clean-02, so drc-01's draws of seeds 2 to 5
(64 and 66 of 96 windows) hold for them too. drc-01's top draws were made on
clean-02's tops, whose clock tree and routing differ, and do not count here.

Not checked
-----------

About 540 of each top's windows and 30 of each slice's were never drawn on
these layouts. The mutants check leaves the survivors that the
specification's verification section explains, one in each slice and five in
each top.
