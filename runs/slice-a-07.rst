slice-a-07: vias on bank 1's pins
=================================

With every pin reachable, detailed routing stopped after 11 passes with 315
markers that no later pass removed::

    Violations left: 105 Lef58SpacingEndOfLine on M4, 105 Metal Spacing on M4,
      53 Corner Spacing on M4, 51 Lef58EolKeepOut on M4, 1 Metal Spacing on M6.
      19 at ( 69.42 48.96 ) - ( 69.44 50.28 ): pins or wires hemmed in by
      obstructions or supply wires

All M4 markers lay on bank 1's pin edge (x 69.47 um), each between a signal
pin and the bank's own VDD or VSS stripe 0.024 um beside it. An M5 track
(69.468 um) crossed bank 1's pin column (x 69.446 to 69.470 um). The router
dropped a via onto each pin, and the via's M4 enclosure reached into the bank
and broke the corner and end-of-line spacing to the supply stripe. At the
other macros it left the pins on M4. The program memory's pin column is
crossed by a track too and routed clean, so the rule below is a margin there.

Two ideas failed first and were taken back: a 3 um soft placement blockage
along every pin edge, and core straps kept 1.5 um from the pin edges (with
the rows' halo widened to 2 um). Both left 316 markers in the same places.
Moving bank 1 east by 0.024 um left one marker, on ``hdr_data[48]``, a west
pin that the strap rule of slice-a-06 had measured from the straps' edges
instead of their centres.

The macro placement now moves a macro east by the least amount that keeps
every M5 track out of its pin column (bank 1 by 0.034 um, the program
memory by 0.018 um), and the strap rule measures from the strap centres.

=====================  ==========  ==========
figure                 slice-a-07  slice-a-08
=====================  ==========  ==========
router markers         315         0
markers on bank 1      314         0
=====================  ==========  ==========
