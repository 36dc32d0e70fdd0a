recovery-01: release 1.1's hold buffers by class, and the flow against sign-off
==============================================================================

A diagnosis on release 1.1's layouts, byte for byte those of release-02, before
anything was changed. ``make hold-classes REV=a`` and ``REV=b`` class every
routed hold buffer by the worst hold path through it at FF, and ``make
correlation`` puts the flow's routed report beside the sign-off runs of
release-02. Both read the build of release-02's development layouts
(grade1000-03).

Hold buffers by class
---------------------

Every buffer of the four layouts lands in one class: 1,329, 1,295, 2,259 and
2,049, as counted before. Columns are at FF, in ps: the capture clock's arrival
less the launch clock's (skew), the library's hold plus the 8 ps uncertainty
(req), the delay that the class's buffers add on the path (added) and the
slack less that delay (bare). A miss is a path with a negative bare slack. At
the top, the clock of a path into a slice is taken at the slice's pin, so
skew and requirement there count only together.

::

    slice A            buffers  paths  skew med/max  req med/max  added med/max  bare med/min  miss FF  miss SS
    header inputs          387    129     21.0/22.3    15.9/16.6      44.5/49.4   -23.9/-26.1      129      129
    slice boundary         334    114     16.2/22.6    16.0/16.3      38.6/44.6   -19.6/-26.3      114      114
    scan                    52     47     12.3/28.7    17.7/19.4      16.4/33.3    10.2/-14.6        9        8
    memories               556    277     24.1/28.6    58.0/58.0      48.3/81.5    -8.5/-26.7      196        0

    slice B
    header inputs          397    129     20.2/23.8    15.8/16.2      48.9/51.1   -23.6/-27.0      129      129
    slice boundary         336    114     17.1/25.8    15.7/16.3      38.7/51.2   -20.4/-29.5      114      114
    scan                    74     65     12.4/23.7    17.7/19.6      15.8/35.1    11.0/-20.2        8        8
    memories               484    251     25.3/28.7    58.0/58.0      46.5/71.0    -6.3/-28.3      173        0
    other                    4      4     18.8/20.0    15.6/16.5      15.1/15.4     18.3/14.0        0        0

    top A
    header inputs          774    774   -77.0/-74.9    70.6/75.3      12.8/17.0     19.2/12.1        0        0
    slice boundary         872    313   123.2/131.8    15.2/16.5      42.1/59.7      21.9/3.0        0        0
    counters                 2      2     30.6/30.7    13.4/13.4      12.5/12.8     28.6/27.6        0        0
    APB and crossings       75     49       5.7/6.9    15.9/16.0      22.8/24.4       4.3/1.0        0        0
    scan                   512    477      1.3/27.1    15.6/77.4      15.1/59.2    15.8/-22.5        8        3
    other                   24     24     22.3/30.8    15.2/16.8      16.2/27.9      15.7/4.2        0        0

    top B
    header inputs           10     10   -79.3/-76.3    70.7/71.4      12.6/13.8     20.9/17.1        0        0
    slice boundary        1315    355   130.7/138.7    15.3/15.7      59.7/76.3     14.4/-2.5       17        0
    counters                 5      5     12.2/12.2    14.9/15.3      12.5/16.8     17.1/11.4        0        0
    APB and crossings       71     46       6.7/7.8    14.0/16.1      22.8/23.6       3.3/0.8        0        0
    scan                   576    514      0.7/35.0    15.4/19.2      15.1/68.4    15.7/-32.4       10        4
    other                   72     70     -8.0/28.3      8.0/15.3     16.4/31.1     22.1/-2.0        1        0

What made each class need its buffers:

- Slices, header inputs and slice boundary (about 720 a slice): every port
  path misses hold at both corners without them, by about 20 to 24 ps. Port
  budgets count from the mean arrival of the slice's registers, and the port
  registers are clocked about 20 ps after the reference register once the 5%
  derates are applied early and late. This is the budget's structure, not the
  flow's margin.
- Slices, memories (556 and 484): the SRAMs' timing views ask 50 ps of hold,
  58 ps with the uncertainty; 196 and 173 paths miss at FF without buffers.
- Top A, header inputs (774, one a bit): none of these paths misses without
  its buffer (median +19.2 ps bare). They answer the flow's 20 ps margin and
  the 10 ps more that the flow's constraints gave the headers, and all were
  added at the clock tree.
- Top B's 2,049: 1,315 lie on the slices' outputs into the merge's capture
  registers (1,279 on ``res_data``, 15 on ``res_valid``, 21 on ``sts_`` and
  ``cfg_ready``) and 576 on scan. Without them the result paths' median bare
  slack is +14.4 ps and 17 of 355 miss at FF, none at SS; the buffers add a
  median 59.7 ps. 1,088 of the 1,315 were added by the repair on the global
  routes (718 of 872 in A), whose log reads a worst shortfall of 4.7 ps
  against its 20 ps margin. Timed on the global routes, the merge registers
  are clocked about 18 ps later against the slices' pins than on the
  extraction (148.4 against 130.7 ps median in B), so that repair saw
  misses that the routed top does not have.
- The capture registers are clocked a median 130.7 ps after the slices' pins
  in B and 123.2 ps in A; the top's routed clock ECO trimmed one delay
  buffer in A and none in B.

The flow against sign-off
-------------------------

Worst slack in ps, the flow's routed report (one mode and corner a session,
on the flow's extraction) less release-02's sign-off::

    name         grade check       flow  sign-off  difference
    slice-a        900 setup SS   118.2     141.7       -23.5
    slice-a        900 setup FF   251.9     265.2       -13.3
    slice-a        900 hold SS     26.3      28.8        -2.5
    slice-a        900 hold FF     11.6      10.5        +1.1
    slice1000-a   1000 setup SS    92.4      92.2        +0.2
    slice1000-a   1000 hold FF     11.6      10.5        +1.1
    slice-b        900 setup SS   132.1     155.6       -23.5
    slice-b        900 hold FF     11.4      10.0        +1.4
    slice1000-b   1000 setup SS    80.6      91.1       -10.5
    top-a          900 setup SS   204.0     213.0        -9.0
    top-a          900 setup FF   415.3     409.2        +6.1
    top-a          900 hold SS     41.0      37.6        +3.4
    top-a          900 hold FF     16.1      15.9        +0.2
    top1000-a     1000 setup SS    93.0     102.0        -9.0
    top-b          900 setup SS   194.6     195.8        -1.2
    top-b          900 hold FF     16.8      17.1        -0.3

The full table is in ``build/checks/correlation.txt``. Hold at FF, which the
repair margin is for, agrees within 1.4 ps. Setup differs by up to 23.5 ps,
always on a port path, because the router's timer resolves the budget's
reference register (the mean arrival) to another register than sign-off does:
the flow took ``u_pu_1.timestamp[2]``, clocked 169.3 ps after the edge, and
sign-off ``u_exact_match.g_valid[0].rule_valid[31]``, at 201.3 ps. Read
with sign-off's own parasitics, the router's timer still gives slice A's
setup at SS as +121.0 ps and its hold at FF as +10.6 ps, so the setup gap
lies in the reference, not in the extraction. At grade 1000, where the slice's
worst path is the reset input, the two agree within 0.2 ps in A.

What follows
------------

- Top hold buffers: the repair on the global routes overshoots, and the
  flow's constraints ask more than sign-off on the headers. The next builds
  take hold out of that repair, drop the headers' 10 ps, and repair hold last
  on the routed extraction, which agrees with sign-off's within about 1.5 ps
  at FF.
- Slice hold buffers are mostly structural (ports and memories); they fall
  only with the port registers' clock.
