release-02: the release build of release 1.1
=============================================

The build of release 1.1, on commit ``cb5674a``, from a fresh clone with an
empty build folder and an empty ``HOME``, by one
``make signoff SIGNOFF_FLAGS=--release``. The record of all eight names in
``runs/signoff.csv`` had been written on the development build
(grade1000-03) and committed before the clone, so the release bars could be
applied in the same command. The command synthesized both levels, built both
revisions' layouts side by side, signed off the four slices one after another
on 14 threads, the four tops side by side on 4 threads each, ran every
project check of both revisions and gathered the hand-off views.

The synthesized netlists are identical to release 1.0's. Every layout (DEF
and GDS of both levels and revisions) is byte for byte that of the
development build of grade1000-03, and every sign-off figure equals the
development build's but the simulation's run time.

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

The runs are named slice-a-14, slice-b-05, slice1000-a-01, slice1000-b-01,
top-a-12, top-b-05, top1000-a-01 and top1000-b-01. The grade 1000 tops were
signed off again as top1000-a-02 and top1000-b-02 (below).

==============  ==========  ========  ==============  =========  ===========  ===========
run             setup SS    hold FF   drop VDD, VSS   power TT   cell area    mutants
==============  ==========  ========  ==============  =========  ===========  ===========
slice-a-14      +141.7 ps   +10.5 ps  0.51%, 0.48%    55.93 mW   1,462.3 um2  29/30, 20/20
slice-b-05      +155.6 ps   +10.0 ps  0.51%, 0.48%    55.95 mW   1,464.3 um2  29/30, 20/20
slice1000-a-01  +92.2 ps    +10.5 ps  0.57%, 0.54%    62.05 mW   1,462.3 um2  29/30, 20/20
slice1000-b-01  +91.2 ps    +10.0 ps  0.57%, 0.54%    62.07 mW   1,464.3 um2  29/30, 20/20
top-a-12        +213.0 ps   +15.9 ps  1.74%, 1.66%    337.27 mW  2,598.4 um2  27/30, 18/20
top-b-05        +195.8 ps   +17.1 ps  1.16%, 0.86%    337.22 mW  2,664.7 um2  27/30, 18/20
top1000-a-01    +102.0 ps   +15.9 ps  1.93%, 1.84%    374.14 mW  2,598.4 um2  26/30, 17/20
top1000-b-01    +84.8 ps    +17.1 ps  1.29%, 0.95%    374.08 mW  2,664.7 um2  26/30, 17/20
top1000-a-02    +102.0 ps   +15.9 ps  1.93%, 1.84%    374.14 mW  2,598.4 um2  27/30, 18/20
top1000-b-02    +84.8 ps    +17.1 ps  1.29%, 0.95%    374.08 mW  2,664.7 um2  27/30, 18/20
==============  ==========  ========  ==============  =========  ===========  ===========

The benches measured 112.51 and 675.07 M headers/s at grade 900 and 125.0
and 750.0 at grade 1000, with latencies of 48 and 50 cycles and no spread.

At grade 1000 the top's mutants check caught two mutants fewer than at
grade 900 with the same bench, each of them caught at 1.111 ns::

    7,all,survived,,"rtl/cls_crossbar.sv:41: u_slice_0.u_crossbar.bank_data[104] stuck at 0 in 'bank_data[bank_select]' ..."
    91,control,survived,,"rtl/cls_slice_config.sv:59: bit 4 of a constant inverted in 'pause_count <= 6'd0;' ..."

Both bars still passed (86.7% against 85%, 85% against 70%), but a surviving
mutant gets a better test. Copies of the RTL with each mutation confined to
slice 0 (by the instance path) reproduce the check: at a core period of
1.111 ns ``test=rules`` and ``test=pause`` fail them, at 1.0 ns with ``pclk``
at 10 ns they pass, and with ``pclk`` at 9.95 ns they fail again (rules: 10
errors, pause: 3), while the RTL passes both. At 1.0 ns a 10 ns ``pclk``
cycle spans ten core cycles instead of nine; how that ratio hides the two
mutations inside the tests was not traced further.

``designs/top1000.json`` first added the two runs with ``pclk`` at 9.95 ns.
Sign-off's design check failed that list (``fail bench/runs: 14 runs (at
most 12)``), and the runs were stopped. The list now runs pause and rules at
9.95 ns in place of 10 ns (commit ``abd3019``), and top1000-a-02 and
top1000-b-02 ran on the same build folder with ``--release``, 7 threads each,
side by side::

    SIGNOFF PASS top1000-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top1000-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They catch 27 of 30 and 18 of 20 mutants, the survivors of grade 900
(numbers 9, 16, 27, 100 and 101), and every other figure equals
top1000-a-01's and top1000-b-01's. ``make handoff`` was run again to take
their reports. The -01 reports are kept beside the build's sign-off folder.

DRC drew the same windows in both grades' runs of a GDS, since the draw
depends on the layout only (``scripts/drc_windows.py``): 36 of each slice's
96 windows, 153 of top A's 765 and 143 of top B's 714, all without a marker.
A further draw of all four layouts, ``make drc-draws DRC_SEEDS=2
DRC_THREADS=3``, ran after the checks. The slices' draws passed without a
marker and took the slices to 51 (A) and 54 (B) of 96 windows. The tops'
draws were stopped unfinished, to free the cores for the top's grade 1000
runs below.

Project checks
--------------

Every check passed in both revisions, and the command ended with
``make signoff: every step passed`` after 2 hours 33 minutes::

    A: Tap check PASS (placed slice, routed slice, routed top), Pin comparison PASS (slice, top)
       Scan check: PASS, 8 chains of 271 to 272 flops, 2171 flops
       Scan check: PASS, 52 chains of 90 to 934 flops, 15917 flops
       Four-state check: PASS, slice and top
       Cell check: PASS, 59701 cells and 54 SRAMs; SLVT slice 1.6%, top 5.4%, design 2.5%
       Clock check: PASS, port register skew slice 24.7 ps (SS), 14.4 ps (FF), top 15.1, 7.6 ps
       Flat timing, grade 900: PASS, 36.1 ps (SS) and 22.7 ps (FF) between the levels, setup +213.0, hold +13.8 ps
       Flat timing, grade 1000: PASS, the same skews, setup +102.0, hold +13.8 ps
    B: the same checks PASS; cells 59738, SLVT 2.7%, 6.2%, 3.6%
       port register skew slice 21.1 and 14.3 ps, top 17.3 and 13.5 ps
       Flat timing, grade 900: PASS, 26.8 and 26.5 ps between the levels, setup +195.8, hold +10.0 ps
       Flat timing, grade 1000: PASS, the same skews, setup +84.8, hold +10.0 ps

``make handoff`` gathered both revisions' views with each grade's SDC and
sign-off report. The flat timing check at grade 1000 was seen to fail on its
bad input on the development build (``make check-flat-timing-1000
FLAT_BREAK=spef``: 10,117 driven nets of ``u_slice_3`` without extraction,
every mode and corner FAIL).

Not run in this build: the development build's partial top runs are not part
of it, and no layout was drawn twice with different thread counts.
