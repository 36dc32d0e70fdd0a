slice-a-11: revision A again on the revision-aware flow
=======================================================

The flow now builds revision A and revision B side by side (``REV=a`` or
``REV=b``), each in folders of its own, from the one synthesized slice. Revision
A was built again from the same netlist and scripts into its new folder. Its
routed DEF has the same checksum as the slice built before the change
(``f44108c9``), and sign-off gives the figures of slice-a-10::

    SIGNOFF PASS slice-a: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Setup +88.0 ps at SS, hold +12.6 ps at FF, drop 0.51% on VDD and 0.58% on VSS
(limit 0.75%), no DRC marker, clock insertion 179 ps, port register skew
20.9 ps, 52.2% utilization routed, 55.9 mW.

The new checks pass on it: well taps (every one of the 1,132 row segments
holds a tap, farthest cell 24.6 um from one), the supply landings on the
entry memories (352 shapes, each inside its pin) and the scan shift through
its 8 chains (checks-07).
