closure-01: port registers and scan order at the clock tree, legal entry landings
==================================================================================

A development build of both levels of both revisions on commits ``ecddc90``
to ``babf60c``, with the flow's stages and the sign-off command run by hand,
against a build of commit ``1c44c10`` (the layouts of slice-a-11, slice-b-02,
top-a-09 and top-b-02) made the same way for the figures before. It decided
three changes; the clean build of ``make signoff`` then made the runs that
the README quotes (slice-a-12, slice-b-03, top-a-10, top-b-03).

Entry memories' supply vias
---------------------------

The entry memories' M5 straps are 0.216 um wide, and the via rule for that
width lands on their 0.096 um tall M4 supply pins with a 0.216 x 0.096 um M4
shape. 96 nm is an even multiple of M4's 24 nm width, which the M4 width rule
(M4.W.3) forbids once the memory's own pin is not around the shape, as at the
top. The grid now takes the default via rule for those straps, at most two
cuts a crossing (``flow/slice/pdn.tcl``). At the floorplan of slice A, the
grid's M4 via shapes then read::

    before  VIA45_1_2_58_58 0.104 x 0.024 um  6994   (other macros and core)
            via4_5_216_96   0.216 x 0.096 um   352   (entry memories)
    after   VIA45_1_2_58_58 0.104 x 0.024 um  7346

Without the cut limit, the default rule gave three cuts and still a
0.216 x 0.096 um shape; with ``-max_rows 1`` the wide rule kept its shape.
The slice's drop rose from 0.51% and 0.58% (slice-a-11) to 0.69% and 0.66%
(VDD, VSS) in sign-off's static analysis of slice A, within 0.75%; the worst
points are the header buffer's macro clock buffers, not the entries.

Port registers at the clock tree
--------------------------------

The slice's clock tree script now moves late port registers onto early leaves
before timing repair, in both revisions, in place of revision B's ECO after
routing. A first version moved every port register over 20 ps after the
earliest in one pass: in revision B it moved 51, mostly onto two leaves, and
the port registers' spread at the placement's estimate grew from 189.4 to
213.9 ps to 189.4 to 254.4 ps, since each leaf slows with every load. It was
stopped before routing. The version kept moves the latest register not yet
tried, times again after each move, and takes back a move that gains under
2 ps or slows another port register by over 1 ps. In B it kept four moves
(``hdr_data_q1[41]``, ``[28]``, ``[62]``, ``ts_count_q1[10]``) and took back
the rest: ``sts_error``, ``cfg_addr_q1[2]`` and ``cfg_ready`` sit 34 to 50 um
from any early leaf, and the wire made them later. In A the spread was 14.1 ps
and nothing moved. After routing, the clock check read a port register skew
of 14.1 ps (A) and 22.0 ps (B) at SS against 30 ps, and revision B's slice
passed hold at FF with +11.9 ps in sign-off (+3.2 ps in slice-b-02).

Scan chains in the tree's order
-------------------------------

The chains are stitched by location after global placement as before, and
stitched anew once the tree stands, in the same balanced bands (271 or 272
flip-flops a slice chain), each band ordered by the tree: its branches (one
clock gate and one leaf) are split into an outward and a return half, each
half runs its gates and their leaves along the band, and each branch's
flip-flops follow one another by nearest neighbour. Slice A's chains now
change branch 22 to 47 times each (288 in all over 2,170 flip-flops); the
wire between flip-flops grew from 4,284 to 7,302 um.

Hold buffers in the routed databases, sorted by the pin that each string of
buffers ends at:

=======================  ============  ============  ============  ============
hold buffers             slice A       slice B       top A         top B
=======================  ============  ============  ============  ============
before, in all           2,186         2,184         1,975         2,496
after, in all            1,821         1,458         1,866         858
before, at scan inputs   653           509           677           699
after, at scan inputs    152           75            127           99
before, at data inputs   914           846           1,258         1,677
after, at data inputs    933           876           1,632         731
=======================  ============  ============  ============  ============

At the top of revision A, hold buffers at data inputs rose by 374. Its
balancing of the slices' trunk stopped 11.5 ps with the top's registers late
(3.1 ps in the build before), and global routing's repair put in 1,558 hold
buffers there (1,332 before), on paths between the slices' pins and the
top's registers. That is the balance's step of about 25 ps, not the chains.

Sign-off of the slices (the command without ``--record``, so that its record
check failed on the moved figures and nothing else):

==============  ===========  ===========  ===========  ===========
figure          slice-a-11   A now        slice-b-02   B now
==============  ===========  ===========  ===========  ===========
setup, SS       +88.0 ps     +114.5 ps    +111.1 ps    +158.5 ps
hold, FF        +12.6 ps     +9.4 ps      +3.2 ps      +11.9 ps
cell area       1,515.5 um2  1,494.1 um2  1,525.9 um2  1,469.6 um2
power, TT       55.94 mW     55.99 mW     56.0 mW      55.97 mW
wire length     92,900 um    96,103 um    93,751 um    96,539 um
drop VDD, VSS   0.51, 0.58%  0.69, 0.66%  0.64, 0.59%  0.64, 0.54%
==============  ===========  ===========  ===========  ===========

Slice A's worst hold is now a memory input (``key_address[11]`` to the key
memory's ``addr_in[3]``), not a scan path. Both tops' sign-off runs passed
every check up to and including gate simulation and were stopped during DRC,
to start the clean build (their DRC took about a minute and a half a window
on four threads, 153 windows).
