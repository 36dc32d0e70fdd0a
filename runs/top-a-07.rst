top-a-07: second sign-off of the top
====================================

This run judged the routed top after the fixes of top-a-06: the header ports
buffered in a column west of the slices, M7 straps over the slices, the M8
and M9 mesh at 5.4 um with five feed points a strap under each bump, and the
slices' RTL with assertions armed only after a reset (slice-a-10). It ran
whole, with ``--record``, in 79 minutes::

    FAIL  structure    fail unread_input: ... apb_penable
    FAIL  drc          fail rule/M4.W.3: 72 of 'M4 vertical width may not be an
                       even integer multiple of its minimum width' at (9.07,
                       244.46) in cls_top, ... stock blocks have none
    PASS  levels       1 of 1      PASS  mutants     2 of 2
    PASS  parasitics   3 of 3      PASS  electrical  13 of 13
    PASS  slack        36 of 36    PASS  clocks      16 of 16
    PASS  ir           2 of 2      (1.74% on VDD, 1.66% on VSS, limit 2.25%)
    PASS  gatesim      22 of 22    PASS  lvs, routing, grid, equiv, rtl,
                                         crossings, power, bench, coverage
    SIGNOFF FAIL top-a (not signed off): 27 passed; failed: structure, drc

Every M4.W.3 marker is an edge of one of the slice's own M4 via landings
(0.216 by 0.096 um) on the supply pins of the entry memory
(``fakeram7_64x28``), inside those pins, in slice 2's north-west corner at
slice coordinates 0.2 to 4.8 um and 73.9 to 77.1 um. At the slice, where that
memory is placed, sign-off leaves markers inside a memory's pins out. At the
top the memory sits inside ``cls_slice``, and the same shapes count. The top
adds no M4 there, so no ECO of the top can remove them. A second draw of
windows (``--only drc --seed 2``) failed on the same rule alone, with 422
markers at the south-west entry memories of slices 0 and 3. The pending list
carries the item as a fault of the command.

==================  ==========  ==========
item                top-a-06    top-a-07
==================  ==========  ==========
nets without RC     774         0
unbuffered ports    774         0
drop VDD            2.43%       1.74%
drop VSS            2.70%       1.66%
gate simulation     0 of 22     22 of 22
unread inputs       1           1
setup slack         +132.4 ps   +103.4 ps
hold slack          +5.2 ps     +13.4 ps
DRC rules failed    1           1
==================  ==========  ==========

The unread ``apb_penable`` stands in the pending list. The levels' drops add
to 2.25% on VDD (0.51% and 1.74%) and 2.24% on VSS (0.58% and 1.66%), within
the 3% in all. The deck ran on 153 of the die's 765 windows of 10 um, and
152,767 markers lie in the 13 rules that stock blocks break too. Flat timing
on this run's parasitics is checks-06.
