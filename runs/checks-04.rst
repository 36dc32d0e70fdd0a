checks-04: cell counts, SLVT share and utilization as placed
============================================================

``make check-cells`` counts the placed DEFs of both levels
(``build/slice/place/cls_slice.def`` and ``build/top/place/cls_top.def``).
Logic cells are those with a Liberty view. Taps are counted apart, and the
slice's six instances in the top count six times. Each count must lie within
25% of the plan's estimate, the design must hold 54 SRAMs, SLVT must stay at or
below 35% of the cells of each level and of the design, and the slice's cells,
taps and macros must fill 50% of its core, within 5 points, in revision A.

The first run fails on the counts and passes the rest::

    FAIL slice cells: 7598, 0.35 of the estimate of 22000 (within 25%), 2350 taps and fillers besides
    FAIL top cells: 16438, 1.26 of the estimate of 13000 (within 25%), 3712 taps and fillers besides
    PASS slices placed in the top: 6 (6)
    FAIL design cells: 62026, 0.43 of about 145000 (within 25%)
    PASS design SRAMs: 54 (54)
    PASS slice SLVT share: 1.8% of cells (at most 35%), LVT 6.9%, RVT 91.2%
    PASS top SLVT share: 7.0% of cells (at most 35%), LVT 14.1%, RVT 78.9%
    PASS design SLVT share: 3.2% of cells (at most 35%)
    PASS slice utilization: 50.1% of 9564 um2 (50% within 5 points)
    Cell check: FAIL, 62026 cells and 54 SRAMs in the design, 3 items failed

The slice synthesizes to 6,592 cells with 2,171 flops, against the plan's
2,560 flops and 19,400 other cells. Its logic is about a third of the estimate,
and placement, scan stitching and repair bring it to 7,598. The design then
holds 62,026 cells against the specification's figure of about 145,000. No
layout step closes a gap of this size, so the item stays open with its figure
until the estimate or the RTL changes.

The placed top comes from a netlist of 48 counters (14,073 cells at synthesis),
made before ``NUM_COUNTERS`` was set to 44 (13,126 cells), and repair added
2,365 cells. The top must be placed again from the current netlist before its
count means anything.

Failing input
-------------

``make check-cells CELLS_BREAK=slvt`` counts a copy of the placed slice in
which every RVT cell is renamed to its SLVT twin. The SLVT items then fail as
well.

===================  ==============  ==============  ================
slice DEF            slice SLVT      design SLVT     items failed
===================  ==============  ==============  ================
as placed            1.8%            3.2%            3
RVT renamed SLVT     93.1%           70.3%           5
===================  ==============  ==============  ================

Not checked
-----------

Revision B is not placed yet. Its run is ``make check-cells
CELLS_REVISION=b CELLS_SLICE_DEF=...``, against 55%.
