recovery-11: the slices clocked ahead of the top's registers by the measured disagreement
=========================================================================================

Development builds of the top, both revisions, on recovery-10's slices (the
same layouts, copied into a build folder of their own), each followed by
``signoff run signoff/top.toml -D rev=R --only slack -j 7`` and
``make check-flat-timing`` at grade 900. The top's tree now aims the middle
of the slices' port register window ``SLICE_CLOCK_LEAD`` ps ahead of the
middle of the top's registers that meet them (``flow/top/cts_post.tcl``),
since flat timing reads the slices' side later than the router does
(recovery-10). Three variants:

1. Lead 12 ps (A's mean disagreement, rounded), the routed skew ECO
   unchanged, reading both sides as the router gives them.
2. Lead 12 ps, and the skew ECO reads the slices' side 12 ps later, as the
   tree aims it (``flow/top/eco_skew.tcl``).
3. Lead 8 ps (the mean of A's 12.4 and B's 3.3 ps), the skew ECO as in 2.

==================================  ================  ================  ================
figure, A / B                       1: 12 ps          2: 12 ps, ECO     3: 8 ps, ECO
==================================  ================  ================  ================
tree's reading after balancing      -11.4 / -11.7     -11.4 / -11.7     -9.0 / -6.2
skew ECO swaps                      1 / 2 to SLVT     1 / 0 to RVT      0 / 0
routed hold buffers                 357 / 443         400 / 477         379 / 455
flat skew between levels, SS        21.4 / 12.6       23.6 / 20.7       20.4 / 23.7
flat skew between levels, FF        16.0 / 16.8       12.2 / 18.8       14.6 / 19.0
sign-off setup SS, grade 900        +205.1 / +175.9   +205.1 / +167.7   +148.3 / +197.8
sign-off hold FF                    +13.5 / +16.4     +14.6 / +16.4     +13.4 / +14.2
flat hold FF                        +11.6 / +11.6     +11.6 / +11.6     +11.6 / +8.4
==================================  ================  ================  ================

Slack in ps, skew in ps; the tree's reading is the slices' lateness against
the top's registers at the placement's estimate (negative: ahead).

Variant 1 met the target, but its skew ECO, which read the slices as the
router gives them, found the top's registers late and swapped their delay
buffers to SLVT, undoing part of the lead: the tree and the ECO worked to
two different aims. Variant 2 reads both with the lead. It put the slices'
port registers 1.2 to 9.2 ps (A) and 4.8 to 10.9 ps (B) ahead of the top's
in flat timing at SS, slice by slice, so the lead overshoots in B, whose
disagreement had been smaller; every skew stays within 28.1 ps. Variant 3
took the mean of both revisions' disagreements: it met the skew target too,
but slice 1 of B came out 2.9 ps late, and flat hold at FF fell to +8.4 ps on
the header input ``hdr_data[200]`` into ``u_slice_1``, below release 1.1's
+10.0 ps, where the top's own sign-off read +14.2 ps through the slice's
view. Top A's worst setup, on an action counter, fell to +148.3 ps in
variant 3; that path does not cross the levels, and the cause was not
looked into.

Judgement: variant 2, with the lead taken from the worst measured
disagreement, as the hold margin is (specification, sections Clocks and
resets and Hold margin). The top's figures move, so the tops' record in
``runs/signoff.csv`` is renewed from this build before the release build
(release-03).
