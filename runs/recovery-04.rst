recovery-04: the slice's skew bound and hold margin, three variants of slice A
==============================================================================

Slice A alone, three builds side by side in folders of their own, on
recovery-03's flow but with the repair on the global routes back for setup
only (its hold margin set to -1 ns, so that it pads no hold path) and the
routed repair keeping the flow's 20 ps of setup margin. The three differ only
in the tree builder's skew bound and the hold margin at the clock tree:

=======  =====  =======  =============  ===========  ===============  ============
variant  bound  margin   buffers, tree  buffers, end  setup SS, flow  skew SS / FF
=======  =====  =======  =============  ===========  ===============  ============
v1       30 ps  12 ps    1,091          1,256         +98.5 ps        18.1 / 13.6
v2       15 ps  12 ps    1,325          1,607         +82.4 ps        18.6 / 12.9
v3       15 ps   6 ps    1,176          1,446         +94.2 ps        18.5 / 12.9
=======  =====  =======  =============  ===========  ===============  ============

Hold at FF before the routed repair was +2.9, +2.6 and +3.9 ps, and after it
+14.2, +14.4 and +13.4 ps. Skew is ``make check-clocks`` on each folder.

Judgement: the slice keeps the 30 ps bound (v1), which is inside release
1.1's 1,329 buffers and keeps setup. In v1 the port registers lie from 193.4 to
206 ps but for 13 (twelve ``cfg_wdata_q1`` on one leaf and one more) at 208
to 212 ps; the moves at the clock tree, timed on the placement's estimate, do
not see these. The next build moves them on the routed extraction.
