recovery-10: the first release build of release 1.2, and the skew between the levels in flat timing
===================================================================================================

One ``make signoff SIGNOFF_FLAGS=--release`` on commit ``3c1e284``, from a
fresh clone with an empty build folder and an empty ``HOME``, 1 hour 33
minutes on the 15 cores of the build machine (with further DRC draws of the
slices beside it, at a lower priority). It ended with ``make signoff: every
step passed``::

    SIGNOFF PASS slice-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice1000-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice1000-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top1000-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top1000-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The four GDS files that the build hands off (``build/LEVEL/REV/final``) are
byte for byte recovery-09's (``md5sum``: slice A ``7a7f3153``, slice B
``de3e6d2d``, top A ``6ae954d2``, top B ``de3dc7ec``), and every sign-off
figure equals recovery-09's (setup at SS +156.4, +133.0, +210.7 and
+201.0 ps at grade 900, hold at FF +11.6, +11.6, +14.5 and +14.4 ps, slice A,
slice B, top A, top B), with the same routed hold buffers (1,060, 1,112, 869
and 365).

Every project check passed, but flat timing missed release 1.2's target on
the skew between the levels' port registers in revision A:

========  ==========  ==========  =================================
revision  skew, SS    skew, FF    target
========  ==========  ==========  =================================
A         29.3 ps     23.1 ps     at most 28.1 ps at SS and FF
B         16.5 ps     14.6 ps
========  ==========  ==========  =================================

The same at both grades. In A the slices' port registers were clocked a mean
of 11.3 to 18.2 ps after the top's registers that meet them at SS (slice 0
to slice 5), although the top's tree had aimed the middles of the two
windows at each other and read them 3.0 ps apart at the placement's
estimate. The routed top's own skew ECO had read the skew between the
levels as 19.3 ps (A) and 16.4 ps (B) on the router's extraction.

Where the router and flat timing part
-------------------------------------

A probe in the router's timer read each routed top (``6_final``) on its own
extraction, with the slice's slow timing view and the flow's constraints, as
the top's tree and skew ECO do: the arrival at each slice's clock pin, the
slice's insertion from its view at that pin's slew, the slice's port
register window that its view carries (28.6 to 15.5 ps before its latest
register in A, 16.7 to 5.3 ps in B), and the top's 178 registers that meet
each slice. Lateness is the middle of the slice's window less the middle of
the top's, in ps at SS:

=====  ========================================  ========================================
slice  A: router, flat timing, clock pin (r/f)    B: router, flat timing, clock pin (r/f)
=====  ========================================  ========================================
0      +0.5, +11.3, 212.3 / 219.1                 +0.8, +2.8, 215.4 / 220.2
1      +3.5, +13.3, 214.2 / 219.4                 +3.9, +9.1, 218.0 / 224.5
2      +5.1, +15.3, 214.6 / 220.4                 +2.3, +5.3, 217.8 / 222.9
3      +3.8, +18.2, 217.1 / 225.5                 -4.1, -1.8, 213.2 / 217.6
4      +0.3, +15.7, 216.2 / 223.5                 -2.2, +1.7, 213.2 / 218.8
5      +1.1, +15.1, 215.2 / 223.1                 -4.4, -1.3, 211.8 / 216.9
=====  ========================================  ========================================

Flat timing gives the mean of each side, the router the middle of each
window; the clock pin columns give the router's arrival at the slice's pin
and flat timing's at the loads inside it. Flat timing reads the slices'
port registers 9.8 to 15.4 ps (mean 12.4) later than the router in A and 2.0
to 5.2 ps (mean 3.3) later in B. At the pins it reads 4.4 to 8.4 ps later,
and the slice alone (``make check-clocks`` on sign-off's extraction) clocks
its port registers 5.3 ps (A) and 3.9 ps (B) later than the slice's view
gives. Why the revisions differ by 9 ps on the whole was not found.

Judgement: the router's reading of the slices' clock is early against flat
timing in both revisions. The top's tree and its skew ECO should aim the
slices ahead of the top's registers by the measured disagreement; recovery-11
tries that. The slices' layouts stay as they are, and their further DRC
draws of this build count for release 1.2 (drc-02).
