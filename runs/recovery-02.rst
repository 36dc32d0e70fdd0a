recovery-02: a routed repair stage, the derived hold margin and the clock between the levels
===========================================================================================

The first development build of release 1.2, both levels of both revisions laid
out again from release 1.1's netlists (development build, not signed off).
Changes against release 1.1:

- A stage of its own after detailed routing, ahead of the fillers, repairs
  timing on the routed database with the router's own routed repair, on an
  extraction with the same rules as the routed report. It aims at the
  level's hold margin at both corners (``tools/eco_timing.tcl``, stage
  ``5_route`` from ``5_2_route``).
- Hold margin 12 ps in the slice and 15 ps at the top, at the clock tree and
  in the routed repair (was 15 and 20); the headers' 10 ps more in the flow's
  constraints is gone.
- Slice: port registers move onto early leaves while clocked over 12 ps
  after the earliest (was 20).
- Top: the slices' port registers are balanced middle against middle with
  the top's registers that meet them (was the slice's latest register against
  the top's latest); early groups of the top's port registers get a delay
  buffer at 10 ps before the set's latest (was 15); the routed clock ECO
  trims while the skew between the levels exceeds 20 ps (was 30).

The routed repair, from the stage's log, at FF::

    level    hold before  hold after  setup SS after  hold buffers before / after
    slice A      +9.3 ps    +13.5 ps        +92.3 ps  1,126 / 1,215
    slice B      +9.3 ps    +14.4 ps        +69.1 ps  1,226 / 1,307
    top A       +12.7 ps    +17.6 ps        +89.8 ps  1,569 / 2,043
    top B       +10.5 ps    +17.4 ps        +91.4 ps  1,281 / 1,739

(Setup is the flow's, at 1000 ps.) Port register skew, ``make check-clocks``
and ``check-clocks-top`` at SS and FF: slice A 24.8 / 14.3 ps, slice B 22.1 /
14.4 ps, top A 13.9 / 29.7 ps, top B 24.3 / 16.7 ps. The top's trunk came out
11.6 ps (A) and 4.8 ps (B) off the middle after 6 delay buffers of about 25 ps
each, and its routed clock ECO measured 36.7 ps between the levels in A.

Judgement: the routed repair works (10 seconds a slice) and holds the margin,
but the tops keep far more buffers than release 1.0 (2,043 and 1,739 against
1,368 and 943): the repair on the global routes, which the diagnosis
(recovery-01) found to overshoot, still runs. The top's port registers (64
``res_data`` behind a clock gate and the ungated ``res_valid`` and
``core_rst_q``) stay apart by 14 to 24 ps, and the trunk's steps are too
coarse. Slice port skew did not move, since most moves were taken back for
slowing another register by over 1 ps.
