recovery-03: a 15 ps skew bound on both trees, no repair on the global routes
=============================================================================

Development build, on recovery-02's flow with four changes:

- The tree builder's skew bound at 15 ps on both levels (was 30).
- No timing repair on the global routes at all.
- Slice: a move onto an early leaf is taken back only if it pushes another
  port register over 1 ps past both its own arrival and the window's end
  (earliest plus 12 ps), no longer for any slowing over 1 ps.
- Top: the last trunk delay buffer is trimmed to the master, of five, that
  leaves the two levels nearest.

Results:

- Slice A: 1,325 hold buffers at the clock tree; the routed repair started
  from +0.4 ps at FF and ended at +17.5 ps with 1,608 buffers; the flow's
  setup at SS fell from +92.3 to +39.6 ps. Port register skew 19.0 ps at SS
  (from 203.2 to 222.3 ps, mean insertion 208.4 ps) and 13.0 ps at FF. By
  class: headers 386, boundary 339, scan 135, memories 632, other 116, the
  last with a median bare slack of +18.4 ps (``make hold-classes``).
- Slice B stopped: detailed routing left three markers on M4 at (97.04,
  27.75), and the routed repair's extraction refused the short
  (``RCX-0577``, net ``_02460_``).
- Top A: 198 hold buffers at the clock tree and 1,303 after the routed repair
  (+8.4 to +16.8 ps at FF); the flow's setup at SS fell from +55.6 to +27.1
  ps. Top port register skew 6.8 ps at SS and 3.6 ps at FF; the trunk ended
  1.7 ps off the middle after 4 buffers, the last trimmed to
  ``BUFx2_ASAP7_75t_SL``; 25.7 ps between the levels on the routed extraction.

Judgement: the 15 ps bound serves the top (its port registers within 7 ps,
and few buffers before routing), but costs the slice over 300 buffers; and
without any repair on the global routes setup is left unmended before
routing. Top B was not built on this flow.
