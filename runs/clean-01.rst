clean-01: make signoff from an empty build folder (failed: levels)
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit ``2e2f498``, from an empty
build folder. Both revisions' layouts were built side by side, and then each
revision's slice and top were signed off side by side, which this commit's
Makefile did.

Verdicts::

    SIGNOFF PASS slice-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL top-a (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL top-b (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Both tops failed one check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail cls_slice: no run of its own has judged this GDS; see 'signoff help levels'

A top's run reads its slice's passing run of the same GDS. Here the slice's
run started with the top's, emptied its folder and passed only while the top
ran. Without the slice's run the top's power was its own alone (1.43 and
1.40 mW) and its drop 0.25% and 0.33%; these figures went to the record and
were not kept. ``make signoff`` now signs off both slices first and then
both tops (commit ``50cb671``), and clean-02 ran again from an empty folder.

Everything else passed, DRC of both tops included (the first runs of the tops
since the entry memories' vias changed)::

    PASS  drc          3 of 3 items passed, 3220 s      (top-a)
            note: the deck ran on 153 of the die's 765 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 2986 s      (top-b)
            note: the deck ran on 143 of the die's 714 windows; --seed draws others

The M4 width rule that failed top-a-09 and top-b-02 with 72 markers each
raised none. The layouts of this build and of clean-02 are the same files,
byte for byte (GDS and DEF of all four levels), so the DRC draws of drc-01
ran on this build's folder while clean-02 ran.
