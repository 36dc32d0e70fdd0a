recovery-05: port registers moved on the routed extraction (failed), then flavour swaps
======================================================================================

Two ways to close the late port registers that recovery-04 left in slice A
(twelve ``cfg_wdata_q1`` bits and one more on one leaf, 208 to 212 ps against
a window from 193.4 ps), both as a stage on the routed database ahead of the
routed repair.

First attempt: moves on the routed extraction
---------------------------------------------

A development build of both revisions, on recovery-04's v1 flow, with the
slice's move of late port registers onto early leaves run again on the
routed extraction: each register later than the earliest by more than 12 ps
was moved to the earliest leaf that its clock buffer could reach, and the
touched nets were routed again.

- Slice A moved 13 registers, all onto one leaf, whose delay then rose with its
  load: port register skew 24.1 ps at SS (from 18.1).
- Slice B moved 97 registers; the routed leaves came out far apart, and
  ``make check-clocks REV=b`` failed at 68.6 ps against the specification's
  30 ps.
- Top A, on slice A's views: 803 hold buffers, top port register skew 6.6 ps at
  SS and 4.9 ps at FF. Top B, on slice B's broken views: 1,082 buffers; not
  judged further.

Judgement: a move changes the load of the leaf that it lands on, and the
routed extraction then moves that leaf as well; the moves are taken out.

Second attempt: flavour swaps of the port registers' clock buffers
------------------------------------------------------------------

On recovery-04's v1 database of slice A, ``flow/slice/eco_clock.tcl`` swaps
the flavour of the clock buffer that drives the latest port register to a
faster one, or that of the earliest to a slower one (R, L, SL), and keeps a
swap only if the window of the port registers on the routed extraction
narrows by 0.5 ps or more. No wire changes.

- Two swaps were kept: ``clkbuf_leaf_22`` and ``clkbuf_leaf_21`` to
  ``BUFx4_ASAP7_75t_SL``. The window fell from 18.2 to 12.3 ps on the routed
  extraction.
- After the routed repair: 1,255 hold buffers, setup at SS +98.5 ps and hold
  at FF +14.2 ps in the flow.

Judgement: the swaps stay, as the slice's clock step of the routed stage,
ahead of the routed repair, in both revisions. The next build (recovery-06)
builds both revisions and both levels with it.
