recovery-07: the release 1.2 flow, both levels of both revisions
================================================================

Development build of both revisions, slices and tops, on the flow that
release 1.2 takes (commit ``7b86895``), from an empty build folder, layouts at
8 threads a revision side by side. Against recovery-06:

- The repair after the slice's tree aims at 6 ps of hold (half the routed
  margin), as recovery-06's slice variant did.
- The routed repair pads only the ends under the level's margin (12 ps in the
  slice, 15 ps at the top) on the routed extraction.
- The flavour swaps of the port registers' clock buffers run at the top too,
  on the top's ``core_clk`` port registers (``flow/eco_clock.tcl``, both
  levels).

Routed stage (``5_3_fillcell.log``):

=========  ===========  ===============  ===============  ==========  ==========
layout     clock swaps  port window      hold buffers     setup SS    hold FF
=========  ===========  ===============  ===============  ==========  ==========
slice A    2            19.3 to 13.0 ps  1,026 to 1,036   +96.0 ps    +12.1 ps
slice B    5            19.5 to 11.4 ps  1,062 to 1,077   +68.7 ps    +12.1 ps
top A      none         3.1 ps           683 to 706       +100.8 ps   +15.1 ps
top B      3            9.3 to 4.9 ps    252 to 277       +66.8 ps    +15.1 ps
=========  ===========  ===============  ===============  ==========  ==========

The figures are the flow's, on its routed extraction at 1000 ps, after the
routed repair. The repair's log lines of slice A, for instance::

    ECO before, fast corner: setup 184.7 ps, hold 3.5 ps
    ECO after, slow corner: setup 96.0 ps, hold 32.6 ps
    ECO after, fast corner: setup 179.2 ps, hold 12.1 ps
    ECO: hold buffers 1036, 1026 before

The top's routed clock ECO read 18.6 ps (A) and 19.1 ps (B) between the
levels' port registers on the extraction, under its 20 ps trigger, and
trimmed nothing.

Hold buffers by class (``make hold-classes REV=a`` and ``REV=b``), against
release 1.1 (recovery-01)::

    class                slice A        slice B        top A          top B
                         1.1    1.2     1.1    1.2     1.1    1.2     1.1    1.2
    header inputs        387    377     397    378     774    570      10    153
    slice boundary       334    238     336    262     872      0   1,315      0
    counters               -      -       -      -       2      0       5      0
    APB and crossings      -      -       -      -      75     49      71     42
    scan                  52     24      74     25     512     82     576     80
    memories             556    397     484    412       -      -       -      -
    other                  -      -       4      0      24      5      72      2
    total              1,329  1,036   1,295  1,077   2,259    706   2,049    277

At the top, the slice boundary class (the slices' outputs into the merge's
capture registers) is empty: its paths met the 15 ps margin once the
repair on the global routes no longer padded hold and the routed repair
padded only the ends under the margin. Top A's 570 header buffers sit on
paths whose bare median slack is +5.1 ps (18 would miss at FF without them),
with the slices' header registers clocked a median 65.8 ps before the top's
launching registers at the slice pins. In the slices the header and boundary
classes are structural, as in release 1.1: the port paths miss by about 20 to
23 ps without them, since the budgets count from the mean arrival of the
slice's registers.

Port register skew, ``make check-clocks`` and ``make check-clocks-top`` at SS
and FF: slice A 13.0 and 13.9 ps, slice B 11.5 and 9.5 ps, top A 3.1 and 9.0
ps, top B 5.0 and 2.4 ps. Every target of the release's clock and hold
buffer items is met in the flow; sign-off and flat timing are recorded in
release-03.

Judgement: this flow is release 1.2's. The build was repeated on a new
machine from an empty folder (commit ``7b86895``), and every figure above
came out the same.
