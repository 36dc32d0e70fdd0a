recovery-09: development sign-off of the release 1.2 flow, with the record
==========================================================================

Development build of both levels and revisions on commit ``8ff434f`` (the
hold margins of recovery-08: 15 ps in the slice and 17 ps at the top), from
recovery-07's folder, layouts at 8 threads a revision side by side, then
``make signoff-revisions SIGNOFF_FLAGS=--record``: the four slices one after
the other on 14 threads, then the four tops side by side on 4 threads, every
run in full. The runs wrote ``runs/signoff.csv``.

::

    SIGNOFF PASS slice-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice1000-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice1000-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS top1000-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS top1000-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============  ==========  ========  ==============  =========  ===========  ========
run           setup SS    hold FF   drop VDD, VSS   power TT   cell area    mutants
============  ==========  ========  ==============  =========  ===========  ========
slice-a       +156.4 ps   +11.6 ps  0.51%, 0.48%    55.90 mW   1,436.2 um2  29/30, 20/20
slice-b       +133.0 ps   +11.6 ps  0.51%, 0.48%    55.90 mW   1,427.6 um2  29/30, 20/20
slice1000-a   +72.5 ps    +11.6 ps  0.57%, 0.54%    62.01 mW   1,436.2 um2  29/30, 20/20
slice1000-b   +73.7 ps    +11.6 ps  0.57%, 0.54%    62.01 mW   1,427.6 um2  29/30, 20/20
top-a         +210.7 ps   +14.5 ps  1.74%, 1.66%    337.16 mW  2,537.0 um2  27/30, 18/20
top-b         +201.0 ps   +14.4 ps  1.16%, 0.86%    337.08 mW  2,559.7 um2  27/30, 18/20
top1000-a     +99.7 ps    +14.5 ps  1.93%, 1.84%    374.01 mW  2,537.0 um2  27/30, 18/20
top1000-b     +90.0 ps    +14.4 ps  1.29%, 0.95%    373.92 mW  2,559.7 um2  27/30, 18/20
============  ==========  ========  ==============  =========  ===========  ========

Hold at FF is above the bars in every run (+9.4 ps in the slices, +12.5 ps
at the top). The routed hold buffers are 1,060 and 1,112 in the slices and
869 and 365 at the tops (``make hold-classes``). ``make hold-agreement`` on
these runs::

    slice-a  block       14 endpoints, flow less sign-off median +2.20 ps, at most +3.83 ps
    slice-b  block       13 endpoints, flow less sign-off median +2.64 ps, at most +4.94 ps
    top-a    block       80 endpoints, flow less sign-off median +3.50 ps, at most +3.78 ps
    top-b    block      305 endpoints, flow less sign-off median +2.02 ps, at most +2.97 ps

At registers the two agree within 1.81 ps on every layout. The margins that
the measured figures give are 14 and 15 ps in the slices and 17 and 16 ps at
the tops, within the 15 and 17 ps that the flow uses.

Setup at grade 1000 in the slices is the reset input's path to ``rst_q1``,
+72.5 ps in A (release 1.1: +92.2 ps): the path now carries two hold buffers
(``hold2308`` and ``hold2309`` in A) that the routed repair put in to reach
the margin at FF.

After these runs, a picture target found the slice's ``config.mk`` changed
since its stages were stamped (the hold margin's comment, edited during the
layout runs), and started the layouts again (slice A from the clock tree on,
the others from the floorplan or placement); every GDS of the four layouts
came out byte for byte as before (``md5sum -c`` on the checksums taken after
these runs).
