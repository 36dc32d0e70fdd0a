checks-09: the project's checks after the clock ECOs
====================================================

``make check REV=a`` and the revision B checks of ``make signoff`` ran on the
layouts of slice-a-11, top-a-09, slice-b-02 and top-b-02 and their sign-off
runs. Every check passes but the cell count, which stays a listed miss.

Flat timing, both modes at SS and FF (worst of each)::

    A  PASS port register skew between the levels: 27.3 ps (at most 40 ps), u_slice_3
    A  PASS setup func SS: flat +88.0 ps, sign-off top +142.6 ps, slice +88.0 ps
    A  PASS hold func FF: flat +11.9 ps, sign-off top +10.6 ps, slice +12.6 ps
    B  PASS port register skew between the levels: 29.6 ps (at most 40 ps), u_slice_3
    B  PASS setup func SS: flat +111.1 ps, sign-off top +115.2 ps, slice +111.1 ps
    B  PASS hold func FF: flat +3.2 ps, sign-off top +11.3 ps, slice +3.2 ps

==================================  ==========  ==========
item                                A           B
==================================  ==========  ==========
slice port register skew, SS        18.5 ps     18.5 ps
top port register skew, SS          12.9 ps     20.2 ps
skew between the levels, SS, FF     26.2, 27.3  29.6, 27.0
flat setup, SS                      +88.0 ps    +111.1 ps
flat hold, FF                       +11.9 ps    +3.2 ps
scan shift, 52 chains of the top    pass        pass
taps, landings, pins of B against A pass        pass
==================================  ==========  ==========

The flat hold margin of revision B, +3.2 ps, is the slice's own scan path
from ``cfg_addr_q1[2]`` to ``u_pu_1.busy`` that its clock ECO made earlier
(slice-b-02). Flat timing reads it as sign-off of the slice does.

Cells (revision A, placed): slice 7,570 against 22,000 (0.34, fails), top
14,101 against 13,000 (1.08), design 59,521 against about 145,000 (0.41,
fails), 54 SRAMs. SLVT: slice 1.1%, top 6.7%, design 2.4%. The four-state
check passes at both levels.
