clean-02: make signoff from an empty build folder
=================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit ``50cb671``, from an empty
build folder, in one pass: synthesis, both revisions' layouts side by side,
sign-off of slice A, then slice B (14 threads each), then both tops side by
side (7 threads each), the project's checks of each revision and the hand-off
views. Its sign-off runs are slice-a-12, slice-b-03, top-a-10 and top-b-03;
they wrote their figures to ``runs/signoff.csv``. The layouts are the same
files, byte for byte, as those of clean-01 and of the development build
closure-01. The pass ended ``make signoff: a step failed, see above`` on two
project checks, both listed in ``signoff/pending``.

Sign-off
--------

::

    SIGNOFF PASS slice-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ============  ============  ============  ============
figure                      slice-a-12    slice-b-03    top-a-10      top-b-03
==========================  ============  ============  ============  ============
setup, SS                   +114.5 ps     +158.5 ps     +136.5 ps     +142.9 ps
hold, FF                    +9.4 ps       +11.9 ps      +11.8 ps      +12.1 ps
drop, VDD and VSS           0.69, 0.66%   0.64, 0.54%   1.75, 1.66%   1.16, 0.86%
drop limit                  0.75%         0.75%         2.25%         2.25%
DRC markers                 0             0             0             0
DRC windows of the draw     36 of 96      36 of 96      153 of 765    143 of 714
cell area                   1,494.1 um2   1,469.6 um2   2,679.2 um2   2,594.2 um2
utilization                 52.0%         54.5%         83.0%         82.4%
power, TT                   55.99 mW      55.97 mW      337.37 mW     337.21 mW
wire length                 96,103 um     96,539 um     250,585 um    250,634 um
clock insertion             193 ps        174 ps        368 ps        355 ps
mutants caught              96.7%         96.7%         90.0%         90.0%
==========================  ============  ============  ============  ============

The tops' power counts each slice with its own run's power. The top's drop
is its grid's alone; with the slice's, A reaches 2.44% and 2.32% against 3%.
The M4 width rule raised no marker at either top: the entry memories' vias
land with 24 nm of M4 (closure-01).

Project checks
--------------

``make -k check REV=a`` and ``REV=b`` ran every check on this build:

=====================================  =====================  =====================
check                                  A                      B
=====================================  =====================  =====================
floorplan and scan of the placed slice pass                   pass
taps, placed slice, routed slice, top  pass, 1,132 and 3,716  pass
                                       segments
pins of B against A                    pass at both levels: west, north and south
                                       unchanged, every east pin moved
scan shift, simulated                  pass, 8 slice chains   pass
                                       and 52 at the top
four-state                             pass, slice and top    pass
SLVT share (at most 35%)               slice 1.1%, top 6.6%,  slice 0.5%, top 6.9%,
                                       design 2.4%            design 2.0%
slice utilization as placed            50.1% (50% within 5)   52.8% (55% within 5)
slice port register skew, SS and FF    14.1, 16.0 ps          22.0, 17.0 ps
top port register skew, SS and FF      **34.5 ps, fails**;    13.3, 8.1 ps
                                       18.9 ps
flat timing, both modes, SS and FF     pass                   pass
skew between the levels, SS and FF     39.6, 30.4 ps          36.7, 21.9 ps
flat setup SS, hold FF                 +136.5, +9.4 ps        +142.9, +11.9 ps
cells                                  **fails**: slice       **fails**: slice
                                       7,570, design 59,536   7,579, design 59,724
=====================================  =====================  =====================

The flat hold at FF equals the slice's own, a memory input path
(``key_address[11]`` to the key memory's ``addr_in[3]``) in A and the key
memory's ``ce_in`` in B.

The top's port register skew of revision A fails the project's clock check
(30 ps): the 64 ``res_data`` registers behind the output clock gate hang two
buffer levels below the gate and are clocked up to 408.6 ps, while the
ungated ``core_rst_q`` is clocked at 374.1 ps. In the build before
(top-a-09) the gate drove one buffer and the skew was 12.9 ps; the slice's
new views moved the top's placement and the tree builder went a level
deeper. A development build tried moving early port registers onto later
leaves of their root, and found no ungated leaf clocked near the gated
registers (the placement's estimate put them 33 ps apart), so this needs a
change to how the gated branch is built; it is listed in
``signoff/pending``. Sign-off's own port skew figure of top-a-10 is 23.5 ps.
The skew between the levels, which flat timing judges against 40 ps, is
39.6 ps in A, also set by a gated branch (``g_capture[5].data`` against
``capture_valid[5]``).

The cell count stays a listed miss, as before.
