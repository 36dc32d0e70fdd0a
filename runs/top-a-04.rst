top-a-04: first routes of the top
=================================

This run took the top with 44 action counters (13,132 cells at synthesis)
and the routed slice's views from placement to detailed routing. Three
faults stopped it or left markers, one after the other.

Global routing stopped on 416 header pins of slices 1, 2, 3 and 5 without
an access point::

    [ERROR DRT-0073] No access point for PIN/hdr_data[128]. 416 pins have none
    ... 208 pins of blocks lie on no track of their layer

The slices stood at a pitch of 84.24 um, a multiple of the M4 track pitch
(0.048 um) but not of the M6 one (0.064 um), so the M6 pins of four slices
lay between tracks. The channel is now 4.368 um, which makes the pitch
84.288 um, a multiple of 0.192 um, and the macro script stops on a pitch off
that grid.

Detailed routing then found no access to five scan pins on the north edge,
under the top's M7 straps, which the pin rule did not know. The pin script now
keeps clear of the M7 straps as of the core's, from one setting that the grid
script also reads.

The route closed with 59 markers, all between the M8 and M9 straps::

    Violations left: 46 Metal Spacing on M8, 13 Metal Spacing on M9.
      1 at ( 4.80 -0.01 ) - ( 5.20 501.67 ): pins or wires hemmed in by
      obstructions or supply wires

The technology asks 1 um of spacing beside wires over 1 um wide, and the
1.6 um straps stood 0.4 um apart. They are now 1 um apart.

=======================  ========  ========
figure                   top-a-04  top-a-05
=======================  ========  ========
pins without access      416, 5    0
router markers           59        0
setup WNS, SS            +99.8 ps  +117.4 ps
hold WNS, FF             +8.0 ps   +7.2 ps
=======================  ========  ========

Timing is the flow's own report on the routed database, with the slices by
their views.
