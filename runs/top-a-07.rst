top-a-07: second sign-off of the top
====================================

This run judged the routed top after the fixes of top-a-06: the header ports
buffered in a column west of the slices, M7 straps over the slices, the M8
and M9 mesh at 5.4 um with five feed points a strap under each bump, and the
slices' RTL with assertions armed only after a reset (slice-a-10). The run
was still in its mutant and DRC checks when this record was written, so its
verdict is not recorded. The checks that had finished::

    FAIL  structure    fail unread_input: ... apb_penable
    PASS  parasitics   3 of 3      PASS  electrical  13 of 13
    PASS  slack        36 of 36    PASS  clocks      16 of 16
    PASS  ir           2 of 2      (1.74% on VDD, 1.66% on VSS, limit 2.25%)
    PASS  gatesim      22 of 22    PASS  lvs, routing, grid, equiv, rtl,
                                         crossings, power, bench, coverage

==================  ==========  ==========
item                top-a-06    top-a-07
==================  ==========  ==========
nets without RC     774         0
unbuffered ports    774         0
drop VDD            2.43%       1.74%
drop VSS            2.70%       1.66%
gate simulation     0 of 22     22 of 22
unread inputs       1           1
==================  ==========  ==========

The unread ``apb_penable`` stands in the pending list. Not finished in this
run: mutants, drc, levels, goals and record. The levels' drops add to 2.25%
on VDD (0.51% and 1.74%) and 2.24% on VSS (0.58% and 1.66%), within the 3%
in all.
