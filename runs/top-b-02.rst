top-b-02: revision B of the top after both clock ECOs
=====================================================

top-b-01 missed the project's 40 ps between the levels' port registers in
flat timing (43.0 ps, checks-08). Two causes were fixed:

- In B's slice, two port registers hung on a slow branch of the tree. The
  slice's clock ECO moved them (slice-b-02), and its port registers now lie
  within 18.5 ps.
- The top's tree is balanced at placement, on estimates and in steps of about
  25 ps, to the slice's latest register. An ECO after detailed routing now
  times the top on its extraction, measures the skew between the levels as
  flat timing does, and swaps delay buffers ahead of the top's registers to
  SLVT one at a time while the skew exceeds 30 ps. In B it swapped all seven::

    ECO: top port registers at 408.8 to 429.8 ps, slice port registers at 372.5 to 399.8 ps, skew 57.3 ps
    ECO: register_clock_delay_0_buffer from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, skew 53.0 ps
    ...
    ECO: register_clock_delay_6_buffer from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, skew 28.5 ps

The flavours share one footprint, so no wire moved. Sign-off ran whole with
``--record``::

    SIGNOFF OPEN top-b (not signed off): 28 passed; open: drc

The open item is the M4.W.3 rule on the slice's memory landings, as before.
Flat timing now passes in both modes at both corners (checks-09).

==============================  ==========  ==========
item                            top-b-01    top-b-02
==============================  ==========  ==========
skew between the levels, SS     43.0 ps     29.6 ps
setup slack, SS                 +145.2 ps   +115.2 ps
hold slack, FF                  +8.1 ps     +11.3 ps
flat hold, FF                   +8.1 ps     +3.2 ps
drop VDD, VSS                   1.16, 0.86% 1.16, 0.86%
clock insertion                 387 ps      362 ps
power                           337.5 mW    337.5 mW
==============================  ==========  ==========

Setup fell by 30 ps on paths from the slices into the top's now earlier
registers, and stays far above the limit. The flat hold margin of +3.2 ps is
the slice's own scan path of slice-b-02.
