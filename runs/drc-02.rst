drc-02: further draws of sign-off's DRC windows on the release 1.2 layouts
==========================================================================

The layouts of release 1.2 replace release 1.0's and 1.1's, so earlier draws
no longer count. A sign-off run checks a draw of the die's DRC windows: 36 of
the slice's 96, 153 of top A's 765 and 143 of top B's 714. Further draws ran
with the commands of ``make drc-draws`` (``signoff run signoff/LEVEL.toml -D
rev=REV --only drc --seed N -j 3``, each with its own ``--out``), started by
hand at a lower priority while other runs went on: the slices' on the build of
recovery-10, the tops' on the kept development build of recovery-11. Those
GDS files are byte for byte the release build's (release-03), so the draws
hold for the released layouts. ``scripts/drc_windows.py`` counted the windows
covered: the release-03 sign-off run's draw, then each further draw.

=========  ==============  ==================================  ========  ===================
level      seeds           windows of each draw, new ones      markers   windows covered
=========  ==============  ==================================  ========  ===================
slice-a    sign-off, 2-5   36, then 14, 7, 7 and 2 new         0         66 of 96
slice-b    sign-off, 2-5   36, then 18, 5, 5 and 2 new         0         66 of 96
top-a      sign-off, 2, 3  153, then 74 and 61 new             0         288 of 765
top-b      sign-off, 2, 3  143, then 70 and 54 new             0         267 of 714
=========  ==============  ==================================  ========  ===================

Every draw ended ``PASS  drc  3 of 3 items passed``. Release 1.0's coverage,
the target, was 64 and 66 of the slices' 96 windows and 283 and 263 of the
tops' 765 and 714. Every level now reaches it. The draws overlap more than
random draws of that size would, so further seeds add fewer windows each
time; the rest of each die (30 windows of each slice, 477 and 447 of the
tops) has not been checked by the deck.
