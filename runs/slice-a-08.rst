slice-a-08: first sign-off, drop at the entry memories
======================================================

The slice routed with no marker and went through a whole sign-off run
(``signoff run signoff/slice.toml``), which failed two checks::

    FAIL  ir           0 of 2 items passed, 347 s
        fail drop/VDD: 1.0631 % (at most 0.75), 7.44 mV at u_exact_match.u_entry_0.u_macro (7.315, 2.904)
        fail drop/VSS: 0.915 % (at most 0.75), 6.41 mV at u_exact_match.u_entry_1.u_macro (7.315, 76.656)
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for slice-a: run once with --record, and commit it
    SIGNOFF FAIL slice-a (not signed off): 27 passed; failed: ir, record

Timing, routing, LVS, DRC, equivalence, crossings, gate simulation and power
passed. Each SRAM draws 2.4 to 4.9 mW by its Liberty view at the workload,
besides the power that the specification adds. The entry memories are only
6 um tall, so the core grid's M6 straps cross them near their edges and none
over their middle, where the drop analysis loads them. Their
M5 straps on the common macro grid (0.12 um at a 2.7 um pitch) were the
narrowest path to M6.

A grid-only estimate in OpenROAD's drop analysis, with every SRAM at its
sign-off power and no standard cell, reproduced the failure (7.99 mV on VDD)
and compared fixes of the entry memories' grid:

=====================================================  =========  =========
entry memory straps on M5                              VDD drop   VSS drop
=====================================================  =========  =========
0.120 um at 2.70 um (common macro grid)                7.99 mV    5.99 mV
0.120 um at 1.35 um                                    4.74 mV    3.83 mV
0.120 um at 0.90 um                                    4.16 mV    2.93 mV
0.216 um at 1.35 um                                    2.38 mV    2.38 mV
=====================================================  =========  =========

The entry memories now have a grid of their own, 0.216 um straps at 1.35 um.
With it, the worst point of that estimate moves to the banks.

This layout still carried the pin-edge blockages and the wider halo of
slice-a-07, which were taken back before slice-a-09. Its SRAM clock buffers
were copies of the nearest leaf buffer, and repair had sized some of them
down to BUFx4; they are now BUFx12f and kept from repair, since the clock
pins of a bank load them with 50 fF.

=========================  ==========
figure (sign-off)          slice-a-08
=========================  ==========
setup slack, SS            +153.2 ps
hold slack, FF             +12.4 ps
IR drop VDD, VSS           1.06%, 0.92%
router and DRC markers     0, 0
cell area                  1,530.7 um2
power at TT                56.1 mW
wire                       95,246 um
=========================  ==========
