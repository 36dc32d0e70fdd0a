top-b-01: revision B of the top
===============================

Revision B of the top is laid out from the same netlist and constraints as
top-a-08, on revision B's slice views and GDS. The outline follows the
narrower slices: 138.672 x 501.660 um, 6.048 um less than A, with the strip
moved west. The APB and scan pins take their window from A's slice and B's
east edge, so they stand as in A. The bump map is written from B's own M9
straps. Sign-off ran whole with ``--record`` in 34 minutes::

    PASS  structure    8 of 8       PASS  bench       16 of 16
    PASS  gatesim      24 of 24     PASS  mutants     2 of 2
    PASS  slack        36 of 36     PASS  ir          2 of 2
    PASS  levels       1 of 1       (slice-b-01 says PASS)
    OPEN  drc          fail rule/M4.W.3: 72 of 'M4 vertical width may not be
                       an even integer multiple of its minimum width' at
                       (9.07, 244.46) in cls_top ... [open: tool: ...]
    SIGNOFF OPEN top-b (not signed off): 28 passed; open: drc

The markers are those of revision A, at the same places, because the west
part of the slice is the same in both revisions.

==================  ==========  ==========
item                top-a-08    top-b-01
==================  ==========  ==========
outline (um)        144.720     138.672
utilization         82.9%       82.5%
setup slack, SS     +142.6 ps   +145.2 ps
hold slack, FF      +11.6 ps    +8.1 ps
drop VDD            1.74%       1.16%
drop VSS            1.66%       0.86%
clock insertion     368 ps      387 ps
clock skew          28.3 ps     35.9 ps
power               337.1 mW    337.5 mW
DRC markers         72 (tool:)  72 (tool:)
==================  ==========  ==========

The levels' drops add to 1.80% on VDD (0.64% and 1.16%) and 1.45% on VSS,
within the 3% in all. The drop is smaller than in A because B's bumps fall
on other straps of its narrower mesh. The flow's routed report gave +139.4 ps
setup and +7.0 ps hold. Hold at FF is the smallest margin of the four runs.
The pin comparison against A passes at this level too (checks-07).
