slice-a-06: pins beside the M6 straps
=====================================

The first run past placement stitched eight chains of 271 or 272 flops after
global placement (4,420 um between flops), built the tree and routed globally
with an overflow of 4 tracks on 4 gcell edges. Detailed routing stopped
before its first pass::

    [WARNING DRT-0074] No access point for PIN/hdr_data[116].
    [ERROR DRT-0073] No access point for PIN/hdr_data[104]. 9 pins have none.

All nine are header pins on M6 on the west edge. The core grid's M6 straps
run the full width of the slice in pairs centred 0.513 um and 0.897 um above
each 5.4 um step, and each of the nine pins lay within 0.2 um of a strap
(``hdr_data[104]`` at 59.792 um, 0.105 um from the strap above it). The pin
placer alternated M4 and M6 without regard to the grid.

A pin that would lie within 0.2 um of a strap on its layer now takes the
other layer of the pair. The strap geometry is defined once and serves both
the grid and the pin placer.

============================  ==========  ==========
figure                        slice-a-05  slice-a-06
============================  ==========  ==========
stage reached                 placement   detailed route (failed)
WNS at placement              143.1 ps    65.4 ps
WNS at global route           n/a         50.0 ps
pins without access           n/a         9
============================  ==========  ==========

The netlist of this run is the current RTL's, which moved the placed WNS from
143.1 ps to between 65 and 113 ps over the runs that followed, always inside a
processing unit's range compare.
