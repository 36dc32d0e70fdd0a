drc-03: further draws of sign-off's DRC windows on release-04's layouts
=======================================================================

The routed hold repair on the open extraction changed all four layouts, so
drc-02's draws no longer count. A sign-off run checks a draw of the die's DRC
windows: 36 of the slice's 96, 153 of top A's 765 and 143 of top B's 714.
Further draws ran with the commands of ``make drc-draws`` (``signoff run
signoff/LEVEL.toml -D rev=REV --only drc --seed N -j 3``, each with its own
``--out``), started by hand at a lower priority while other runs went on, on
the development build of commit ``61a9952``, whose GDS files are byte for
byte those of the release build (release-04, ``md5sum``: slice A
``a3c8701f``, slice B ``f50486fb``, top A ``8a0b0130``, top B
``4a816ff0``), so the draws hold for the released layouts.
``scripts/drc_windows.py`` counted the windows covered: the release-04
sign-off run's draw, then each further draw.

=========  ==============  ==================================  ========  ===================
level      seeds           windows of each draw, new ones      markers   windows covered
=========  ==============  ==================================  ========  ===================
slice-a    sign-off, 2-5   36, then 14, 7, 7 and 2 new         0         66 of 96
slice-b    sign-off, 2-5   36, then 18, 5, 5 and 2 new         0         66 of 96
top-a      sign-off, 2, 3  153, then 74 and 62 new             0         289 of 765
top-b      sign-off, 2, 3  143, then 72 and 56 new             0         271 of 714
=========  ==============  ==================================  ========  ===================

Every draw ended ``PASS  drc  3 of 3 items passed``. Release 1.0's coverage,
the target, was 64 and 66 of the slices' 96 windows and 283 and 263 of the
tops' 765 and 714. Every level reaches it. The rest of each die (30 windows
of each slice, 476 and 443 of the tops) has not been checked by the deck.
