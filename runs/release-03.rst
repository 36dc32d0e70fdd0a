release-03: the release build of release 1.2
=============================================

The build of release 1.2, on commit ``dfdfb9e``, from a fresh clone with an
empty build folder and an empty ``HOME``, by one
``make signoff SIGNOFF_FLAGS=--release``. The record of all eight names in
``runs/signoff.csv`` had been written before the clone: the slices' by
recovery-09's runs, the tops' by sign-off's placement, size, routing, power,
slack, constrained and exceptions checks on recovery-11's development build
of the same flow. The command synthesized both levels, built both
revisions' layouts side by side, signed off the four slices one after
another on 14 threads, the four tops side by side on 4 threads each,
gathered the hand-off views and ran every project check of both revisions.
It ended with ``make signoff: every step passed`` after 1 hour 33 minutes on the 15 cores of the build machine (with further DRC draws of the tops beside it, at a lower priority).

The slices' GDS files are byte for byte those of recovery-09 and
recovery-10 (``md5sum``: slice A ``7a7f3153``, slice B ``de3e6d2d``), and
the tops' those of recovery-11's kept variant (top A ``f1fa421c``, top B
``66e80fdf``), so the further DRC draws of those builds count for these
layouts (drc-02).

Sign-off
--------

::

    SIGNOFF PASS slice-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice1000-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice1000-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top1000-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top1000-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs are named slice-a-15, slice-b-06, slice1000-a-02, slice1000-b-02,
top-a-13, top-b-06, top1000-a-03 and top1000-b-03.

==============  ==========  ========  ==============  =========  ===========  ===========
run             setup SS    hold FF   drop VDD, VSS   power TT   cell area    mutants
==============  ==========  ========  ==============  =========  ===========  ===========
slice-a-15      +156.4 ps   +11.6 ps  0.51%, 0.48%    55.90 mW   1,436.2 um2  29/30, 20/20
slice-b-06      +133.0 ps   +11.6 ps  0.51%, 0.48%    55.90 mW   1,427.6 um2  29/30, 20/20
slice1000-a-02  +72.5 ps    +11.6 ps  0.57%, 0.54%    62.01 mW   1,436.2 um2  29/30, 20/20
slice1000-b-02  +73.7 ps    +11.6 ps  0.57%, 0.54%    62.01 mW   1,427.6 um2  29/30, 20/20
top-a-13        +205.1 ps   +14.6 ps  1.74%, 1.66%    336.93 mW  2,569.2 um2  27/30, 18/20
top-b-06        +167.7 ps   +16.4 ps  1.16%, 0.86%    336.98 mW  2,558.0 um2  27/30, 18/20
top1000-a-03    +94.1 ps    +14.6 ps  1.93%, 1.84%    373.76 mW  2,569.2 um2  27/30, 18/20
top1000-b-03    +56.7 ps    +16.4 ps  1.29%, 0.95%    373.81 mW  2,558.0 um2  27/30, 18/20
==============  ==========  ========  ==============  =========  ===========  ===========

Against release 1.1 (release-02): hold at FF rose from +10.5 and +10.0 ps to
+11.6 ps in the slices and fell from +15.9 and +17.1 ps to +14.6 and
+16.4 ps at the tops, all above the bars of +9.4 and +12.5 ps. Setup at
grade 1000 fell in the slices from +92.2 and +91.2 ps to +72.5 and +73.7 ps:
the worst path is still the reset input to ``rst_q1``, which now carries two
hold buffers. At top B the same reset input, into slice 0, is the worst
path, now that the slices are clocked ahead of the top's registers: +56.7 ps
at grade 1000 against release 1.1's +84.8 ps.

Clock
-----

``make check`` of both revisions (``make check-clocks``,
``make check-clocks-top`` and flat timing)::

    port register skew in a level (make check-clocks, check-clocks-top), SS / FF:
      slice A 13.0 / 13.9 ps   slice B 11.5 / 9.5 ps   (targets 14.1 and 21.1 ps at SS)
      top A    3.6 /  2.7 ps   top B    1.7 / 6.6 ps   (targets 11.1 and 13.1 ps at SS)
    skew between the levels' port registers (flat timing), SS / FF, both grades:
      A 23.6 / 12.2 ps (u_slice_4 at SS)   B 20.7 / 18.8 ps (u_slice_3 at SS)
      (target 28.1 ps at SS and FF; release 1.1: 36.1 / 22.7 and 26.8 / 26.5 ps)
    the top's port registers after core_clk at SS: A 408.8 to 412.4 ps, B 405.5 to 407.2 ps

At SS the slices' port registers lie a mean of 1.2 to 9.2 ps (A) and 4.8 to
10.9 ps (B) ahead of the top's registers that meet them, slice by slice: the
tree aims them 12 ps ahead by the router's reading (recovery-11). The tree
read the two middles 11.4 ps (A) and 11.7 ps (B) apart after balancing, and
the routed skew ECO swapped one register delay buffer of A to RVT (19.9 ps
between the levels by its reading) and none of B (15.2 ps).

Hold buffers
------------

Routed hold buffers by class (``make hold-classes REV=a`` and ``REV=b`` on
the layouts of this build), release 1.1 from recovery-01::

    class                slice A        slice B        top A          top B
                         1.1    1.2     1.1    1.2     1.1    1.2     1.1    1.2
    header inputs        387    377     397    378     774      0      10      0
    slice boundary       334    239     336    263     872     89   1,315    129
    counters               0      0       0      0       2      0       5      1
    APB and crossings      0      0       0      0      75     50      71     48
    scan                  52     46      74     54     512    257     576    289
    memories             556    398     484    417       0      0       0      0
    other                  0      0       4      0      24      4      72     10
    total              1,329  1,060   1,295  1,112   2,259    400   2,049    477

Targets: top at most 1,368 (A) and 943 (B), slices at most 1,329 and 1,295.
The slices' header and boundary classes stay structural (their port paths
miss by about 18 to 23 ps without them, since the budgets count from the
mean arrival of the slice's registers), and the memories need the SRAMs'
50 ps of hold. At the top, the header inputs need none in either revision
once the slices are clocked ahead of the top's registers; the slice
boundary, from the slices' outputs into the merge, takes 89 (A) and 129 (B)
instead, on paths whose bare median slack is +13.5 and +11.9 ps, under the
17 ps margin. Recovery-10's layouts, with the two middles aimed at each
other, had 544 header buffers at top A and 11 and 27 on the slice boundary.

Flow against sign-off
---------------------

``make correlation`` (worst slack of the functional mode, flow less
sign-off, in ps)::

    name          grade check          flow  sign-off  difference
    slice-a         900 setup SS      126.4     156.4       -30.0
    slice-a         900 hold SS        33.4      32.9        +0.5
    slice-a         900 hold FF        15.1      11.6        +3.5
    slice1000-a    1000 setup SS       72.4      72.5        -0.1
    slice-b         900 setup SS      102.7     133.0       -30.3
    slice-b         900 hold FF        15.0      11.6        +3.4
    slice1000-b    1000 setup SS       68.3      73.7        -5.4
    top-a           900 setup SS      200.4     205.1        -4.7
    top-a           900 setup FF      431.4     433.1        -1.7
    top-a           900 hold SS        38.3      38.1        +0.2
    top-a           900 hold FF        17.0      14.6        +2.4
    top1000-a      1000 setup SS       89.4      94.1        -4.7
    top-b           900 setup SS      171.1     167.7        +3.4
    top-b           900 setup FF      382.5     379.5        +3.0
    top-b           900 hold SS        39.9      39.5        +0.4
    top-b           900 hold FF        17.1      16.4        +0.7
    top1000-b      1000 setup SS       60.1      56.7        +3.4

The full table is in ``build/checks/correlation.txt``. ``make
hold-agreement`` by endpoint::

    slice-a  register   160 endpoints, flow less sign-off median +0.29 ps, at most +1.76 ps
    slice-a  block       14 endpoints, flow less sign-off median +2.20 ps, at most +3.83 ps
    slice-b  register   224 endpoints, flow less sign-off median +1.02 ps, at most +1.81 ps
    slice-b  block       13 endpoints, flow less sign-off median +2.64 ps, at most +4.94 ps
    top-a    register   245 endpoints, flow less sign-off median +0.39 ps, at most +1.16 ps
    top-a    block      198 endpoints, flow less sign-off median +0.93 ps, at most +3.53 ps
    top-b    register   207 endpoints, flow less sign-off median +0.40 ps, at most +2.38 ps
    (top B: no endpoint at a slice's pin under 30 ps)

Hold at SS agrees within 0.9 ps everywhere and hold at FF within 2.4 ps at
registers, but in the slices and at top A the worst hold at FF lies on block
pins, where the flow reads 2.4 to 3.5 ps more than sign-off; setup at SS
differs by up to 30.3 ps on the slices' output ports at grade 900
(recovery-08 gives the causes), and at top B the flow reads the reset input
into slice 0 3.4 ps kinder than sign-off. Both targets of about 2 ps stay
open in ``signoff/pending``. The margins that the agreement gives (14 and
15 ps in the slices, 17 and 15 ps at the tops) are within the flow's 15 and
17 ps.

Power
-----

Logic (sequential and combinational) and clock power at TT from the power
check's figures. Release 1.1's revision A layouts were built again from
commit ``5a07149`` in a folder of their own and signed off with
``--only power`` at both grades (slice-a, slice1000-a, top-a and top1000-a);
the slice's total came out at release-02's 55.931 mW. Revision B of
release 1.1 was not built again.

===========================  ==========  ==========  ==========  ==========
figure, revision A           1.1, 900    1.2, 900    1.1, 1000   1.2, 1000
===========================  ==========  ==========  ==========  ==========
slice logic                  3.413 mW    3.378 mW    3.795 mW    3.757 mW
slice clock                  0.749 mW    0.753 mW    0.832 mW    0.837 mW
top's own logic              1.083 mW    0.804 mW    1.193 mW    0.883 mW
top's own clock              0.603 mW    0.713 mW    0.670 mW    0.791 mW
top's own, in all            1.686 mW    1.517 mW    1.863 mW    1.674 mW
classifier                   337.27 mW   336.93 mW   374.14 mW   373.76 mW
===========================  ==========  ==========  ==========  ==========

Revision B, release 1.2: slice logic 3.372 and 3.750 mW, clock 0.760 and
0.846 mW; the top's own logic 0.825 and 0.907 mW, clock 0.740 and 0.821 mW
(grade 900 and 1000).

The fewer hold buffers saved 1% of the slice's logic power (35 uW) and 26% of
the top's own (279 uW at grade 900, with 400 hold buffers against 2,259), but
the top's tree, built to a 15 ps skew bound (30 ps in release 1.1) and with
its trunk's delay buffers, draws 18% more clock power (+110 uW); how much of
that the bound costs was not measured. In all the recovery saved 0.34 mW of
the classifier's 337 mW at grade 900 (0.38 mW at grade 1000): six slices'
0.17 mW and the top's own 0.17 mW.

Project checks
--------------

Every check passed in both revisions, and the command ended with
``make signoff: every step passed``::

    A: Tap check PASS (placed slice, routed slice, routed top), Pin comparison PASS (slice, top)
       Floorplan check PASS (slice placed at 50.1%)
       Scan check: PASS, 8 chains of 271 to 272 flops, 2171 flops
       Scan check: PASS, 52 chains of 90 to 934 flops, 15917 flops
       Four-state check: PASS, slice and top
       Cell check: PASS, 59698 cells and 54 SRAMs; SLVT slice 1.6%, top 5.6%, design 2.5%
       Clock check: PASS, port register skew slice 13.0 ps (SS), 13.9 ps (FF), top 3.6, 2.7 ps
       Flat timing, grade 900: PASS, 23.6 ps (SS) and 12.2 ps (FF) between the levels, setup +205.1, hold +11.6 ps
       Flat timing, grade 1000: PASS, the same skews, setup +94.1, hold +11.6 ps
       Hand-off SDC: PASS
    B: the same checks PASS; slice placed at 52.8%, cells 59733, SLVT 2.7%, 4.7%, 3.2%
       port register skew slice 11.5 and 9.5 ps, top 1.7 and 6.6 ps
       Flat timing, grade 900: PASS, 20.7 and 18.8 ps between the levels, setup +176.4, hold +11.6 ps
       Flat timing, grade 1000: PASS, the same skews, setup +65.4, hold +11.6 ps

``make handoff`` gathered both revisions' views with each grade's SDC and
sign-off report, and wrote the hand-off mode constraints with the reference
pins that sign-off resolved. ``make correlation`` and ``make hold-agreement``
ran on this build after it ended.

Not run in this build: no layout was drawn twice with different thread
counts; the further DRC draws ran on the two earlier builds whose GDS files
are these (drc-02).

DRC
---

Each sign-off run drew its windows as before: 36 of each slice's 96, 153 of
top A's 765 and 143 of top B's 714, the grade 1000 runs the same windows as
grade 900, with no marker. The further draws are in drc-02: slices 66 and 66 of 96 windows, tops 288 of 765 and 267 of 714, no marker, each at or above release 1.0's coverage.
