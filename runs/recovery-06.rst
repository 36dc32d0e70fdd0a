recovery-06: both levels with the routed clock and repair stage, and a slice variant
====================================================================================

Development build of both revisions, slices and tops, on the flow of
recovery-05's second attempt: the slice's tree at a 30 ps bound, the top's at
15 ps, no hold repair on the global routes, the port registers' flavour swaps
in the slice's routed stage, then the routed repair to 12 ps (slice) and
15 ps (top) of hold on the extraction, and the headers' extra 10 ps gone from
the flow's constraints. Layouts at 8 threads a revision, side by side.

Routed stage (``5_3_fillcell.log``), hold buffers before and after the routed
repair, and the flow's worst slacks after it:

=========  ============  ===============  ===============  ==========  ==========
layout     clock swaps   port window      hold buffers     setup SS    hold FF
=========  ============  ===============  ===============  ==========  ==========
slice A    2             18.2 to 12.3 ps  1,091 to 1,255   +98.5 ps    +14.2 ps
slice B    5             19.0 to 11.6 ps  1,123 to 1,305   +73.6 ps    +17.9 ps
top A      none          (not run)        119 to 946       +68.9 ps    +16.1 ps
top B      none          (not run)        115 to 1,089     +57.6 ps    +16.7 ps
=========  ============  ===============  ===============  ==========  ==========

Port register skew (``make check-clocks``, ``make check-clocks-top``), SS and
FF: slice A 12.3 and 13.6 ps, slice B 11.8 and 9.8 ps, top A 7.6 and 3.2 ps,
top B 18.9 and 13.9 ps. In top B the latest is ``core_rst_q`` at 407.0 ps and
the earliest ``u_merge.res_valid`` at 388.1 ps. The top's routed clock ECO
read 21.1 ps between the levels in B after trimming one delay buffer, and
19.1 ps in A.

Against the targets, slice B's 1,305 buffers are 10 over 1,295, top B's 1,089
are 146 over 943, and top B's port register skew is 5.8 ps over 13.1 ps.

Hold buffers by class (``make hold-classes``), top B first::

    top B              buffers untimed paths  skew med/max   req med/max added med/max  bare med/min miss FF miss SS
    header inputs          205       0   205   -70.5/-70.3     57.8/62.9     14.0/19.3     25.3/19.8       0       0
    slice boundary         510       0   186   117.2/126.0     14.5/15.2     39.8/52.0     23.9/11.3       0       0
    APB and crossings       56       0    46       8.9/9.6     13.0/16.1     16.2/23.0      2.2/-1.4      10       0
    scan                   298      14   274      0.6/27.7     15.2/19.0     15.4/53.5    14.2/-20.9       8       3
    other                   20       0    18     13.6/37.5     14.7/14.7     15.6/65.3    16.1/-24.9       1       1

    top A
    header inputs          307       0   307   -67.2/-66.8     59.8/64.2     14.2/18.1     21.5/18.3       0       0
    slice boundary         366       0   146   107.6/121.2     15.0/15.2     36.8/42.6     27.4/17.7       0       0
    counters                 1       0     1       8.5/8.5     15.5/15.5     13.3/13.3     13.2/13.2       0       0
    APB and crossings       52       0    49       6.1/7.3     15.1/15.9     20.5/24.7       3.9/0.8       0       0
    scan                   217      11   196      1.1/34.2     15.4/70.8     15.3/48.2    14.0/-18.2       6       4
    other                    3       0     2     30.3/33.3     11.5/13.3     24.4/25.9     15.2/10.5       0       0

Cause at the top: the routed repair found 73 ends under the 15 ps margin in
top B (``RSZ-0046``) and still inserted 974 buffers (``RSZ-0032``): it also
pads ends that meet the margin, unless told to pad only the ends that miss it.
The header and slice boundary buffers have a bare median slack of 21 to 27 ps,
above the margin; none of those paths misses without them.

Slice variant: the same two slices built again in a folder of their own with
the hold margin of the repair after the tree at 6 ps, half the routed margin.
Slice A ended with 1,206 buffers (1,026 before the routed repair), setup at SS
+98.0 ps and hold at FF +14.3 ps; slice B with 1,249 (1,062 before), +68.7 ps
and +18.1 ps. The routed repair brings every path to the full 12 ps on the
extraction either way, so the repair on the placement's estimate need not.

Judgement: the next build (recovery-07) takes the slice variant's 6 ps after
the tree, pads only the ends that miss the margin in the routed repair, and
runs the flavour swaps at the top as well, on the core clock's port registers,
for top B's late ``core_rst_q``.
