slice-a-01: key memories side by side, hard blockages
=====================================================

The first synthesized slice has 6,396 cells and 2,171 flops, 1,229.8 um2 of
cells counted as scan flops and 3,405.9 um2 of macros. At 50% utilization and
1.5 to 1 the outline is 119.664 x 79.920 um. The floorplan drawing of the
classifier architecture (section Floorplan) stacks the two key memories in one
column, which needs 84 um, so they were placed side by side on the south edge:
way 0 mirrored in y with its pins on the west, toward the ingress band, and
way 1 turned by 180 degrees with its pins on the east, the two abutting on
their pinless edges. Banks 0 and 1 went above way 1. Gaps under 14 um between
pinless edges got hard placement blockages.

Detailed placement stopped on ten taps under those blockages::

    [WARNING DPL-0004] Placed in rows check failed (10).
     TAP_TAPCELL_ROW_160_2007
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The rows that cross the 4.3 um gap between way 1 and the banks above it, and
the 12.7 um gap between banks 2 and 3, run on into the logic on both sides, so
the tap insertion after the blockages put taps inside them.

The blockages are now soft. Global placement keeps cells out of them, and the
taps stay legal (slice-a-02).

==================  ==========  ==========
figure              slice-a-01  slice-a-02
==================  ==========  ==========
stage reached       global      detailed
WNS                 n/a         137.2 ps
overflow            0.0993      0.0994
utilization         50.4%       50.0%
==================  ==========  ==========

Not checked in this run: the 10.0 um and 10.8 um pin channels before the
program memory and bank 2 have rows with end caps at both ends, which the
signoff tap rule has still to confirm on the routed slice.
