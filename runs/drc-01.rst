drc-01: further draws of sign-off's DRC windows on all four levels
===================================================================

A sign-off run checks a draw of the die's DRC windows: 36 of the slice's 96,
153 of top A's 765 and 143 of top B's 714. Further draws ran with the
commands of ``make drc-draws`` (``signoff run signoff/LEVEL.toml -D rev=REV
--only drc --seed N``, each with its own ``--out``), started by hand with
1 to 6 threads each while other runs went on, on the layouts of clean-02 (the
slices' draws on the folder of clean-01, whose layouts are the same files,
byte for byte). ``scripts/drc_windows.py`` counted the windows covered: the
clean-02 sign-off run's draw, then each further draw.

=========  ==============  ==================================  ========  ===================
level      seeds           windows of each draw, new ones      markers   windows covered
=========  ==============  ==================================  ========  ===================
slice-a    sign-off, 2-5   36, then 15, 5, 6 and 2 new         0         64 of 96
slice-b    sign-off, 2-5   36, then 19, 7, 3 and 1 new         0         66 of 96
top-a      sign-off, 2, 3  153, then 67 and 63 new             0         283 of 765
top-b      sign-off, 2, 3  143, then 69 and 51 new             0         263 of 714
=========  ==============  ==================================  ========  ===================

Every draw ended ``PASS  drc  3 of 3 items passed``. The draws overlap more
than random draws of that size would, so further seeds add fewer windows
each time; the rest of each die (32 and 30 windows of the slices, 482 and 451
of the tops) has not been checked by the deck.
