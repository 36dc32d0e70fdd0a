release-04: the release build of release 1.2, with hold repaired on the open extraction
=======================================================================================

The build of release 1.2, on commit ``28c21cc``, from a fresh clone with an
empty build folder and an empty ``HOME``, by one
``make signoff SIGNOFF_FLAGS=--release``. It replaces release-03 (commit
``dfdfb9e``) as release 1.2's build: its flow repairs hold last on the open
extractor's parasitics, to margins of 11 ps in the slice and 13 ps at the top
(recovery-12, recovery-13). The record of all eight names in
``runs/signoff.csv`` had been written before the clone, by sign-off's
placement, size, routing, power, slack, constrained and exceptions checks on
the development build of commit ``61a9952`` with ``--record``. The command
synthesized both levels, built both revisions' layouts side by side, signed
off the four slices one after another, the four tops side by side, gathered
the hand-off views and ran every project check of both revisions. It ended with ``make signoff: every step passed`` after 1 hour 23 minutes on the 15 cores of the build machine (with further DRC draws of the tops beside it, at a lower priority).

The GDS files are byte for byte those of the development build of
``61a9952`` and of recovery-13's trial (``md5sum``: slice A ``a3c8701f``,
slice B ``f50486fb``, top A ``8a0b0130``, top B ``4a816ff0``), so the further
DRC draws of that build count for these layouts (drc-03).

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

The runs are named slice-a-16, slice-b-07, slice1000-a-03, slice1000-b-03,
top-a-14, top-b-07, top1000-a-04 and top1000-b-04.

==============  ==========  ========  ==============  =========  ===========  ===========
run             setup SS    hold FF   drop VDD, VSS   power TT   cell area    mutants
==============  ==========  ========  ==============  =========  ===========  ===========
slice-a-16      +155.4 ps   +11.5 ps  0.51%, 0.48%    55.91 mW   1,437.2 um2  29/30, 20/20
slice-b-07      +131.5 ps   +11.2 ps  0.51%, 0.48%    55.91 mW   1,427.7 um2  29/30, 20/20
slice1000-a-03  +96.9 ps    +11.5 ps  0.57%, 0.54%    62.02 mW   1,437.2 um2  29/30, 20/20
slice1000-b-03  +90.3 ps    +11.2 ps  0.57%, 0.54%    62.03 mW   1,427.7 um2  29/30, 20/20
top-a-14        +180.0 ps   +13.1 ps  1.74%, 1.66%    336.93 mW  2,486.8 um2  27/30, 18/20
top-b-07        +174.0 ps   +12.9 ps  1.16%, 0.86%    337.03 mW  2,528.0 um2  27/30, 18/20
top1000-a-04    +69.0 ps    +13.1 ps  1.93%, 1.84%    373.76 mW  2,486.8 um2  27/30, 18/20
top1000-b-04    +63.0 ps    +12.9 ps  1.29%, 0.95%    373.87 mW  2,528.0 um2  27/30, 18/20
==============  ==========  ========  ==============  =========  ===========  ===========

Against release-03: hold at FF fell from +11.6 ps to +11.5 and +11.2 ps in
the slices and from +14.6 and +16.4 ps to +13.1 and +12.9 ps at the tops,
all above the bars of +9.4 and +12.5 ps, as the margins aim. Setup at grade
1000 rose in the slices from +72.5 and +73.7 ps to +96.9 and +90.3 ps: the
reset input's path to ``rst_q1`` no longer carries hold buffers. At the
tops, which were placed again since the slices' views changed, setup at
grade 1000 went from +94.1 to +69.0 ps (A) and from +56.7 to +63.0 ps (B).

Clock
-----

``make check`` of both revisions (``make check-clocks``,
``make check-clocks-top`` and flat timing)::

    port register skew in a level (make check-clocks, check-clocks-top), SS / FF:
      slice A 13.1 / 13.9 ps   slice B 11.5 / 9.5 ps   (targets 14.1 and 21.1 ps at SS)
      top A    3.5 / 10.6 ps   top B    7.9 / 2.8 ps   (targets 11.1 and 13.1 ps at SS)
    skew between the levels' port registers (flat timing), SS / FF, both grades:
      A 27.8 / 25.8 ps (u_slice_5)   B 23.2 / 13.2 ps (u_slice_3 at SS, u_slice_5 at FF)
      (target 28.1 ps at SS and FF; release-03: 23.6 / 12.2 and 20.7 / 18.8 ps)

Every clock target holds, but A's skew between the levels is 0.3 ps inside
its target at SS. The tops were placed and their trees built again, since the
slices' views changed; at SS A's slices' port registers lie a mean of 5.0 to
11.5 ps ahead of the top's registers that meet them, slice by slice, B's 0.2
to 6.6 ps. Flat hold at FF is +10.4 ps (A, the reset input ``core_rst_n`` into
``core_rst_q``) and +11.1 ps (B), against +11.6 ps in release-03; flat timing
has no bar of its own beyond the levels' sign-off, which reads +13.1 and
+12.9 ps at the tops.

Hold buffers
------------

Routed hold buffers by class (``make hold-classes REV=a`` and ``REV=b`` on
the layouts of this build; release 1.1 from recovery-01, release-03's first
layouts of release 1.2)::

    class                slice A              slice B              top A                top B
                         1.1    r03    r04    1.1    r03    r04    1.1    r03    r04    1.1    r03    r04
    header inputs        387    377    377    397    378    378    774      0      0     10      0      2
    slice boundary       334    239    238    336    263    262    872     89    156  1,315    129     16
    counters               0      0      0      0      0      0      2      0      2      5      1      0
    APB and crossings      0      0      0      0      0      0     75     50     49     71     48     41
    scan                  52     46     22     74     54     25    512    257     66    576    289     82
    memories             556    398    398    484    417    414      0      0      0      0      0      0
    other                  0      0      0      4      0      0     24      4      7     72     10      5
    total              1,329  1,060  1,035  1,295  1,112  1,079  2,259    400    280  2,049    477    146

Targets: top at most 1,368 (A) and 943 (B), slices at most 1,329 and 1,295.
The slices' header and boundary classes stay structural (their port paths
miss by about 18 to 25 ps without them), and the memories need the SRAMs'
50 ps of hold. The smaller margins take out mostly scan buffers (24 and 29 in
the slices, 191 and 207 at the tops); at top A, placed again, the slice
boundary took 67 more, and at top B 113 fewer.

Flow against sign-off
---------------------

``make correlation`` (worst slack of the functional mode, flow less
sign-off, in ps; the flow's figures are its routed reports on the open
extractor's parasitics)::

    name          grade check          flow  sign-off  difference
    slice-a         900 setup SS      130.3     155.4       -25.1
    slice-a         900 setup FF      259.7     272.2       -12.5
    slice-a         900 hold SS        30.3      31.2        -0.9
    slice-a         900 hold FF        11.3      11.5        -0.2
    slice1000-a    1000 setup SS       96.0      96.9        -0.9
    slice1000-a    1000 setup FF      178.9     179.6        -0.7
    slice-b         900 setup SS      107.0     131.5       -24.5
    slice-b         900 setup FF      250.9     263.7       -12.8
    slice-b         900 hold SS        28.5      29.9        -1.4
    slice-b         900 hold FF        10.5      11.2        -0.7
    slice1000-b    1000 setup SS       78.6      90.3       -11.7
    slice1000-b    1000 setup FF      179.6     180.3        -0.7
    top-a           900 setup SS      180.0     180.0        -0.0
    top-a           900 setup FF      422.9     423.4        -0.5
    top-a           900 hold SS        22.9      25.8        -2.9
    top-a           900 hold FF        13.2      13.1        +0.1
    top1000-a      1000 setup SS       69.0      69.0        -0.0
    top1000-a      1000 setup FF      311.9     312.4        -0.5
    top-b           900 setup SS      173.9     174.0        -0.1
    top-b           900 setup FF      410.1     410.1        +0.0
    top-b           900 hold SS        33.1      33.1        -0.0
    top-b           900 hold FF        12.9      12.9        -0.0
    top1000-b      1000 setup SS       62.9      63.0        -0.1
    top1000-b      1000 setup FF      299.1     299.1        +0.0

(The grade 1000 hold rows repeat grade 900's; the full table is in
``build/checks/correlation.txt``.) Every figure agrees within 1.4 ps but
the slices' setup at grade 900 at SS and FF and slice B's at grade 1000 at
SS, whose worst paths end at output ports with a reference pin, and top A's
hold at SS, on the reset input. Both are the 'tool:' row of
``signoff/pending``: sign-off's timer reads the reference register's clock
on the data path's side at output ports (about 25 ps at the slices' outputs
at SS), and the router's branch of sign-off's port budget helper picks
another reference register than sign-off's (top A: 2.9 ps at hold at SS).
All of them read harder in the flow than in sign-off.

``make hold-agreement`` and ``make setup-agreement`` by endpoint::

    slice-a  hold  register 304, at most +0.08 ps; block 34, at most +1.05 ps: margin 11 ps
    slice-b  hold  register 330, at most +0.07 ps; block 25, at most +0.96 ps: margin 11 ps
    top-a    hold  register 552, at most +0.12 ps; block 107, at most -0.38 ps: margin 13 ps
                   (port 2, -18.67 ps at res_data[56], the flow harder)
    top-b    hold  register 494, at most +0.11 ps; block 596, at most -0.02 ps: margin 13 ps
    slice-a  setup registers median -0.89 ps, blocks -2.11 ps, output ports -24.98 ps
    slice-b  setup registers median -1.41 ps, blocks -1.69 ps, output ports -24.48 ps
    top-a    setup registers median -0.08 ps, blocks +0.22 ps, output ports -56.07 ps
    top-b    setup registers median -0.09 ps, blocks +0.04 ps, output ports -55.59 ps

The margins that the agreement gives are the flow's, 11 and 13 ps. Against
release-03, where the flow repaired on the router's extraction, hold at FF
agreed within 3.5 ps at the worst path and 4.94 ps by endpoint.

Power
-----

Logic (sequential and combinational) and clock power at TT from the power
check's figures, revision A. Release 1.1 from release-03's runs of its
rebuilt revision A layouts; release-03 is release 1.2's first build.

===========================  ======  ======  ======  ======  ======  ======
figure, revision A, mW       1.1     r03     r04     1.1     r03     r04
                             900     900     900     1000    1000    1000
===========================  ======  ======  ======  ======  ======  ======
slice logic                  3.413   3.378   3.382   3.795   3.757   3.761
slice clock                  0.749   0.753   0.753   0.832   0.837   0.837
top's own logic              1.083   0.804   0.856   1.193   0.883   0.942
top's own clock              0.603   0.713   0.636   0.670   0.791   0.705
top's own, in all            1.686   1.517   1.492   1.863   1.674   1.647
classifier                   337.27  336.93  336.93  374.14  373.76  373.76
===========================  ======  ======  ======  ======  ======  ======

Revision B, release-04: slice logic 3.383 and 3.762 mW, clock 0.760 and
0.846 mW; the top's own logic 0.794 and 0.873 mW, clock 0.753 and 0.835 mW
(grade 900 and 1000).

Against release 1.1 the recovery saved 1% of the slice's logic power (31 uW)
and 21% of the top's own logic (227 uW at grade 900); the top's own clock
draws 5% more (+33 uW). In all the classifier draws 0.34 mW less at grade
900 (0.38 mW at grade 1000), as in release-03. Against release-03, top A's
own logic rose by 52 uW with 120 fewer hold buffers, since the top was
placed again; its clock fell by 77 uW. Why was not looked into.

Project checks
--------------

Every check passed in both revisions, and the command ended with
``make signoff: every step passed``::

    A: Tap check PASS (placed slice, routed slice, routed top), Pin comparison PASS (slice, top)
       Floorplan check PASS (slice placed at 50.1%)
       Scan check: PASS, 8 chains of 271 to 272 flops, 2171 flops
       Scan check: PASS, 52 chains of 90 to 934 flops, 15917 flops
       Four-state check: PASS, slice and top
       Cell check: PASS, 59712 cells and 54 SRAMs; slice 7580, top 14232; SLVT slice 1.6%, top 5.6%, design 2.5%
       Clock check: PASS, port register skew slice 13.1 ps (SS), 13.9 ps (FF), top 3.5, 10.6 ps
       Flat timing, grade 900: PASS, 27.8 ps (SS) and 25.8 ps (FF) between the levels, setup +180.0, hold +10.4 ps
       Flat timing, grade 1000: PASS, the same skews, setup +69.0, hold +10.4 ps
       Hand-off SDC: PASS
    B: the same checks PASS; slice placed at 52.8%, cells 59730 (slice 7574, top 14286), SLVT 2.7%, 5.9%, 3.5%
       port register skew slice 11.5 and 9.5 ps, top 7.9 and 2.8 ps
       Flat timing, grade 900: PASS, 23.2 and 13.2 ps between the levels, setup +174.0, hold +11.1 ps
       Flat timing, grade 1000: PASS, the same skews, setup +63.0, hold +11.1 ps

``make handoff`` gathered both revisions' views with each grade's SDC and
sign-off report; its SPEF files are now the open extractor's. ``make
correlation``, ``make hold-agreement`` and ``make setup-agreement`` ran on
this build after it ended. Not run in this build: no layout was drawn twice
with different thread counts; the further DRC draws ran on the development
build whose GDS files are these (drc-03).

DRC
---

Each sign-off run drew its windows as before: 36 of each slice's 96, 153 of
top A's 765 and 143 of top B's 714, the grade 1000 runs the same windows as
grade 900, with no marker. The further draws are in drc-03: slices 66 and 66 of 96 windows, tops 289 of 765 and 271 of 714, no marker, each at or above release 1.0's coverage (64, 66, 283 and 263).
