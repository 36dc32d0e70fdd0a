slice-b-01: revision B of the slice
===================================

Revision B gives up 6.048 um at the east edge: 5% of revision A's 119.664 um,
rounded up to the outline's 0.432 um pitch. The outline is 113.616 x
79.920 um. The netlist, constraints, macro places, grid and pins west of the
strip are those of A. The floorplan check passes with 52.8% placed, aspect
1.42 to 1, and 8.27 um free of macros at the east edge (at least 5.95 um in B).

The first whole run failed only on its record, because runs/signoff.csv had
no row for slice-b. The second, with ``--record``, passed::

    SIGNOFF PASS slice-b: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

=====================  ===========  ===========
figure                 slice-a-11   slice-b-01
=====================  ===========  ===========
outline (um)           119.664      113.616
utilization, routed    52.2%        55.1%
setup at SS            +88.0 ps     +111.1 ps
hold at FF             +12.6 ps     +10.1 ps
drop VDD, VSS          0.51, 0.58%  0.64, 0.59%
clock insertion        179 ps       180 ps
port register skew     20.9 ps      34.6 ps
power                  55.9 mW      56.0 mW
DRC markers            0            0
=====================  ===========  ===========

The flow's routed report gave +99.6 ps setup and +12.7 ps hold. Hold at FF is
the smallest margin of any slice run. The flat timing check (checks-07)
reads it inside the top.

The pin comparison against A passes: 129 west pins and 2 north supply pins
stand as in A, and every one of the 200 east pins has moved 6.048 um west,
with its layer and y unchanged.
