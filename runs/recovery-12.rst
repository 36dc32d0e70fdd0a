recovery-12: three attempts at the correlation target, on release-03's layouts
===============================================================================

Release 1.2's target is that the flow's routed worst hold and setup agree
with sign-off's within about 2 ps at each corner. On release-03 the flow read
hold 3.4 and 3.5 ps kinder in the slices and setup 30.0 and 30.3 ps harder
(``make correlation``). This record sets out the attempts made on that
target after recovery-08. No layout changed: every figure is read from the
layouts of release-03 (the development build folder holds byte-equal
layouts; the tops' sign-off tables are those of the ``--record`` runs on
recovery-11's kept variant, whose figures are release-03's).

The new project check ``make setup-agreement`` pairs the flow's routed setup
slack of each endpoint under 300 ps at SS (grade 900) with sign-off's slack of
the same endpoint, by kind of endpoint, as ``make hold-agreement`` does for
hold at FF. ``AGREEMENT_PARASITICS=signoff`` runs either of them on sign-off's
own extraction of the same layout in place of the flow's, which parts what
the two extractions contribute from what the two timers contribute. Given a
table that lacks the endpoints, it fails (``FAIL setup agreement of t: 239
endpoints without a sign-off slack, such as cfg_ready``).

Figures of ``make setup-agreement`` and ``make hold-agreement`` (REV=a and
REV=b, flow's extraction), flow less sign-off in ps:

=======  ==============================  ==============================  =======================
level    setup at SS, registers          setup at SS, output ports       hold at FF, at most
=======  ==============================  ==============================  =======================
slice A  median -0.67, -19.22 to +0.67   median -28.05, -30.28 to -26.31  +1.76 reg., +3.83 block
slice B  median -0.96, -23.24 to +0.68   median -29.29, -32.29 to -4.51   +1.81 reg., +4.94 block
top A    median -6.74, -21.08 to +3.65   median -59.80, -62.64 to -29.90  +1.16 reg., +3.53 block
top B    median -6.60, -20.18 to -1.01   median -57.58, -67.35 to -53.40  +2.38 reg.
=======  ==============================  ==============================  =======================

Setup at block pins: median -11.68 and -17.80 ps (the slices' program memory
inputs), -6.49 and -6.44 ps at the tops' slice pins.

Two causes show. The extraction: the router's extraction gives each net more
capacitance than sign-off's (median +12.3 % of a net's total in slice A,
7,516 nets over 0.1 fF; ground 10.86 against 7.37 pF/1000 in all, coupling
5.18 against 7.53), so the flow reads setup harder and hold kinder. The
timers: at output ports with a reference pin the two disagree by 26 to 54 ps.

Attempt 1 (recovery-08): the router's extraction options
--------------------------------------------------------

On the net into slice B's ``u_exact_match.u_key_1.u_macro/addr_in[1]`` the
router's extraction options (context depth 0 and 1, coupling reach 1, its
older engine choices) gave 3.55 to 5.28 fF, against sign-off's 4.51 fF. None
was taken.

Attempt 2: the router's extraction settings over every net
----------------------------------------------------------

The router extracted slice A's routed database with each setting, and a
short comparison of the two SPEF files set each net's total capacitance
against sign-off's (slice A, 7,516 nets):

========================  ===============  =====================  ==================
setting                   ratio, median    quartiles              total, pF/1000
========================  ===============  =====================  ==================
the flow's (exact)        1.123            1.077 / 1.185          16.0 against 14.9
context depth 1           1.042            1.008 / 1.081          15.1
context depth 2           1.099            1.055 / 1.153          15.8
coupling reach 3          1.116            1.070 / 1.178          15.9
coupling reach 20         1.123            1.077 / 1.185          16.0
no coupling threshold     1.123            1.077 / 1.185          16.0
resistance from the LEF   1.123            1.077 / 1.185          16.0
older engine versions     1.072            1.041 / 1.111          15.7
========================  ===============  =====================  ==================

The older engine versions are the router's three earlier extraction
commits, each of which gave the same figures; its fourth named version gave
the flow's.

The extraction rules hold, for each layer, tables over each lower layer and
under each upper one, taken against the nearest conductor found below and
above, so a context of one layer comes nearest to them. Context depth 1 (slice B: median 1.043) was then
timed by endpoint, on all four layouts:

=======  ==========================  ==========================  =================================
level    hold at FF, at most         setup at SS, registers      setup at SS, block pins
=======  ==========================  ==========================  =================================
slice A  +3.39 reg., +3.82 block     median +0.90, -12.94..+3.78  median -0.47
slice B  +2.12 reg., +3.97 block     median +2.24, -15.03..+7.26  median -5.36
top A    +2.84 reg., +2.06 block     median +1.36, -4.77..+29.29  median +16.88, up to +29.34
top B    +1.25 reg.                  median +0.86, -5.16..+42.10  median +15.12, up to +33.03
=======  ==========================  ==========================  =================================

The median moves near sign-off's, but the worst hold disagreement stays at
3.8 to 4.0 ps in the slices, and at the tops some setup paths read up to
42 ps kinder than sign-off, which would let the repair leave real misses.
Not taken: no setting of the router's extraction reproduces sign-off's.

Attempt 3: the open extractor standing in for the router's
----------------------------------------------------------

Sign-off extracts with the open extractor and the same rules. Since the
router's extraction was seen to fail the target under every setting (attempts
1 and 2), the open extractor may stand in for that step. Its result for each
layout (sign-off's own SPEF) was read by the flow's timer, with the flow's
constraints (``make hold-agreement setup-agreement
AGREEMENT_PARASITICS=signoff``):

=======  =========================  ==========================  ===================  =================
level    hold at FF, at most        setup, registers             setup, block pins    setup, out. ports
=======  =========================  ==========================  ===================  =================
slice A  +0.08 reg., +1.05 block    median -0.45, -12.16..-0.04  median -2.12         median -26.61
slice B  +0.27 reg., +0.95 block    median -0.02, -12.16..+0.09  median -1.69         median -25.93
top A    +0.07 reg., -0.09 block    median -0.08, -4.83..+0.25   median +0.08         median -56.29
top B    +0.09 reg.                 median -0.08, -6.81..+0.49   median +0.04         median -53.77
=======  =========================  ==========================  ===================  =================

On the open extractor's parasitics the flow's hold agrees with sign-off's
within 1.05 ps at every endpoint under 30 ps, and setup within 0.5 ps at the
median of registers and block pins: the target is met there, and the hold
margins that this agreement gives are 11 ps (slice) and 13 ps (top), against
the flow's 15 and 17 ps. The few register endpoints still apart (-12.16 ps at
``u_pu_0.running`` in slice A) lie on one cell, an ``OA332x1`` whose delay
the two timers compute as 76.81 and 65.51 ps on the same parasitics.

What limits it: the routed repair is the router's own command, which
extracts with the router's extractor at each of its rounds. Moving the
repair onto the open extractor needs a routed repair loop of the flow's own
(open extraction, repair, incremental route, again) in place of it, and then
new layouts, a new release build and new DRC draws. That was not built in
this release, so the flow keeps repairing on the router's extraction, with
the margins of 15 and 17 ps that cover its worst measured disagreement.

The output ports: the two timers read a reference pin differently
----------------------------------------------------------------

With sign-off's own parasitics, slice A's ``cfg_ready`` reads +129.8 ps in
the flow's timer and +156.4 ps in sign-off. Both take a register near the
mean arrival (mean 185.80 ps in sign-off, 185.85 ps in the flow's timer):

- The router's timer takes its early arrival, 168.42 ps, for the capture of
  the output's setup check, and adds 7.81 ps of reconvergence credit.
- Sign-off takes its late arrival, 202.81 ps, the same side as the launch
  path, with no credit. Its own report shows this: in ``setup.rpt`` the
  capture path's shared buffers have the launch path's delays (35.7 ps on
  ``clkbuf_0_core_clk``), and the reconvergence line is 0.
- At hold it takes the early arrival, 168.80 ps, where the router's timer
  takes the late one less the credit, 195.46 ps.

The router's timer is conservative. Sign-off counts an output's budget from
the late side at setup and the early side at hold, which is the optimistic
side in both checks. The difference is the clock's early-to-late spread at
the reference register less the credit: 26 to 27 ps in the slices at SS,
about 54 ps at the tops, whose clock is about 380 ps long. Input ports are
read alike by both (late launch at setup: 202.81 and 203.27 ps).

This is a difference of sign-off's timer, which the flow can't remove: the
constraints may differ from sign-off's only in the period. It goes into
``signoff/pending`` as a 'tool:' row. Sign-off's slack of the slices' and the
tops' own output ports is therefore up to 27 and 54 ps kinder than a capture
on the early side would give. In the classifier those budgets meet real
paths, which ``make check-flat-timing`` times across the levels with no
reference pin.

Summary
-------

======================  =========================================================================
attempt                 result
======================  =========================================================================
1 router's options      one net: 3.55 to 5.28 fF against 4.51 fF; not taken
2 router's settings     all nets: best median +4.2 %; hold still up to +3.97 ps; setup up to 42 ps
                        kinder at the tops; not taken
3 open extractor        hold within +1.05 ps, setup within 0.5 ps at the median of registers and
                        block pins; meets the target as a probe, but the router's repair command
                        can't use it; not in the flow
output ports            a difference of the two timers (26 to 54 ps, sign-off on the optimistic
                        side); 'tool:' row
======================  =========================================================================

The flow's routed repair, margins and layouts stay as in release-03. The
correlation target stays open in ``signoff/pending``.

With the new rows in ``signoff/pending``, ``signoff run signoff/slice.toml
-D rev=a --release -j 12`` on commit ``d63ed44``, on the same layouts, ended
``SIGNOFF PASS slice-a: 29 passed`` with setup +156.4 ps and hold +11.6 ps, as
in release-03.
