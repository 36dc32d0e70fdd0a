slice-a-03: banks 0 and 1 facing the units
==========================================

In slice-a-02 bank 0 stood with its pins on the west edge, toward the ingress
band, and abutted bank 1. In this RTL the program memory's read data reach the
banks' read enable and read address through two cells, with no register
between them, so that wire is the longest of the loop. The floorplan check
measured it close to the 100 um budget of the classifier architecture (section
Slice data flow)::

    PASS loop reach PM: farthest register 96.6 um from its read-data pin (u_header_buffer.u_bank_0.u_macro/ren_in; 100 um)
    PASS loop reach B0: farthest register 75.1 um from its read-data pin (u_pu_3.field_word[0]$_DFF_P_/D; 100 um)

Bank 0 now faces east like bank 1, with a 10 um channel between them.

==========================  ==========  ==========
figure                      slice-a-02  slice-a-03
==========================  ==========  ==========
program memory reach        96.6 um     88.3 um
bank 0 reach                75.1 um     67.4 um
WNS                         137.2 ps    96.6 ps
worst loop path slack       563.7 ps    397.7 ps
==========================  ==========  ==========

The worst path of slice-a-02 lies inside processing unit 0 (``value`` to
``status``, 24 cells). That of slice-a-03 was not written down, but it is no
loop path, since the loop's worst is 397.7 ps (slot select to bank 2's read
address). slice-a-04 and slice-a-05 are the same floorplan on later netlists,
at 115.7 ps and 143.1 ps, both with the worst path inside a unit.
