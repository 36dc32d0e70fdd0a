checks-08: flat timing, clocks and cell counts of both revisions
================================================================

``make check REV=a`` and the B part of ``make signoff`` ran the project's own
checks on the routed layouts and the sign-off runs slice-a-11, top-a-08,
slice-b-01 and top-b-01.

Flat timing (``make check-flat-timing``) links the top with six copies of the
routed slice, reads the parasitics that sign-off wrote for each, and times
both modes at SS and FF. Revision A passes everywhere::

    PASS port register skew between the levels: 28.4 ps (at most 40 ps), u_slice_3
    PASS setup func SS: flat +88.0 ps, sign-off top +142.6 ps, slice +88.0 ps
    PASS hold func FF: flat +12.0 ps, sign-off top +11.6 ps, slice +12.6 ps
    Flat timing: PASS

Revision B passes every slack but misses the skew between the levels at SS::

    FAIL port register skew between the levels: 43.0 ps (at most 40 ps), u_slice_0,
        top 402.8 (u_config_engine.cfg_addr[1]) to 428.7 ps (u_merge.g_capture[0].data[46]),
        slice 385.7 to 426.4 ps
    PASS setup func SS: flat +111.1 ps, sign-off top +145.2 ps, slice +111.1 ps
    PASS hold func FF: flat +8.1 ps, sign-off top +8.1 ps, slice +10.1 ps
    Flat timing: FAIL

The cause lies in B's slice. Its own clock check fails at SS::

    FAIL port register skew: 43.2 ps over 311 registers (30 ps), 38.4 ps by earliest
        arrival, from u_slice_config.cfg_wdata_q1[42] (190.3) to u_slice_config.cfg_ready (233.5)

Two port registers, ``cfg_addr_q1[2]`` (230.3 ps) and ``cfg_ready``
(233.5 ps), hang on a slow branch of B's tree (a BUFx8 with one load, then a
BUFx4 with five), and every other port register lies within 190.3 to
208.8 ps. The top's tree is balanced to the slice's latest register, so the
top's port registers were made late to meet these two, which puts them 43 ps
after the slice's earliest. In revision A the slice's port registers lie
within 18.5 ps and the top's within 12.9 ps.

==============================  ==========  ==========
item                            A           B
==============================  ==========  ==========
slice port register skew, SS    18.5 ps     43.2 ps
slice port register skew, FF    15.1 ps     22.3 ps
top port register skew, SS      12.9 ps     17.1 ps
skew between the levels, SS     28.4 ps     43.0 ps
flat setup, SS                  +88.0 ps    +111.1 ps
flat hold, FF                   +12.0 ps    +8.1 ps
==============================  ==========  ==========

Cell counts (``make check-cells``, revision A, placed): slice 7,570 against
22,000 (0.34, fails), top 14,101 against 13,000 (1.08), design 59,521 against
about 145,000 (0.41, fails), 54 SRAMs. SLVT: slice 1.1%, top 6.7%, design
2.4%. The four-state check passes at both levels, as do the scan shift of
every chain (both revisions), the tap check and the landing check.
