Design review
=============

The plan was reviewed before any design work by three reviewers who had no
part in it, each given only the requirements and the plan. Each review
hunted one kind of failure across the whole design (ordinary operation,
limits, errors and mode changes, and budgets), worked concrete cases through
the plan, and reported only faults it could show. Their findings are R1 to
R10. Later, the interface specification and the slice pipeline were reviewed
by a reviewer who had no part in them, given only the requirements and those
two documents. Those findings are I1 to I7. The plan for the second speed
grade was reviewed in the same way, and its findings are G1 to G4. Every fix
is now in the specification, the interface specification, the RTL or the
layout flow. No requirement was eased.

A bench run is named below as it stands in the benches' run lists (slice
``reset`` is ``test=reset`` of the slice bench). ``make sim`` runs both
lists on the RTL, and every sign-off run runs them again, in its bench check
on the RTL and its gatesim check on the netlists. Every bench run also checks
the RTL's assertions. The release build of release 1.1, run release-02, is
``make signoff`` with sign-off's ``--release``. Its sign-off runs are
slice-a-14, slice-b-05, top-a-12 and top-b-05 at grade 900 and slice1000-a-01,
slice1000-b-01, top1000-a-02 and top1000-b-02 at grade 1000, and it runs every
project check on both revisions. Figures below come from the runs they name.
A figure marked (release-01) comes from the release build of release 1.0,
whose sign-off runs were slice-a-13, slice-b-04, top-a-11 and top-b-04.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Headers all dispatched at cycle 10 fetch in cycles 2 mod 4, so in
       cycle 34 four units drive the one program memory address and in
       cycles 35 to 37 none does.
     - serious
     - Unit u starts u cycles later and fetches only in cycles of phase
       (2 + u) mod 4.
     - Assertions of one fetch and one bank read a cycle, in slice
       ``workload`` and top ``workload`` (eight-instruction programs at
       full rate on every unit).
   * - R2
     - Two 32-bit bounds, a field index and targets need at least 73 bits,
       more than the 64-bit program word.
     - serious
     - One 32-bit bound and a 16-bit span, or one operand and a compare
       code. A full range takes two instructions.
     - Slice ``bounds`` (low − 1, low, low + span, low + span + 1, and a
       two-instruction range at both ends), top ``rules``.
   * - R3
     - A phase taken from the timestamp is one cycle off, so slice 0's
       second header is dropped and later ones are framed a beat late.
     - serious
     - Each slice keeps its own phase counter under its own reset.
     - Top ``workload`` (every slot from cycle 0 framed and classified,
       spread 0), slice ``framing`` (a header in cycle 0).
   * - R4
     - A clock gate that is closed during reset never clears its group, so
       a counter at 1,000 still reads 1,000 after reset.
     - serious
     - Gates of groups under reset open while the reset is active.
     - Slice ``reset`` (key mask back to all ones), top ``core_reset``
       (counters and CTRL read in the first access after reset), and
       ``make check-xprop``, which must find no control output unknown after
       reset at either level. It passed in checks-03 and clean-02, and in the
       release build (release-02).
   * - R5
     - A core reset of 3 cycles between two ``pclk`` edges is never seen
       on the APB side, so a counter write is performed again after the
       reset, with OKAY.
     - moderate
     - A core-side flag, set by reset and cleared when the request is seen
       low, refuses requests with an error.
     - Top ``core_reset`` (resets of 3, 12 and 30 cycles at seven offsets
       into reads and writes, and one of 250 cycles).
   * - R6
     - With the reset registered once in the slice, a beat in the last
       cycle of reset is kept and one in the first cycle of reset dropped.
     - moderate
     - The top passes its reset unregistered, each slice registers it
       twice.
     - Slice ``reset`` and ``framing`` (beats in the cycle before reset, the
       last cycle of reset and cycle 0), top ``core_reset``.
   * - R7
     - 2,560 scan flip-flops leave 0.065 um2 for each other cell, too
       little for the hash trees, so the outline would overflow.
     - moderate
     - Content recounted, hold buffers included. The outline follows the
       first synthesis.
     - ``make check-floorplan`` (utilization 45% to 55%) and the
       utilization item of ``make check-cells`` (50% in A and 55% in B,
       within 5 points), both revisions. The slice is placed at 50.1% in A
       and 52.8% in B (release-02).
   * - R8
     - No point lies within 40 um of both bank 0's and bank 3's read data,
       and the program memory did not face bank 3.
     - moderate
     - A 100 um wire budget from each loop macro pin to its register, read
       data facing the crossbar, program memory facing bank 2.
     - The loop reach items of ``make check-floorplan``, at most 88.3 um
       (release-02), and sign-off's slack check of slice-a-14 and
       slice-b-05 (setup +141.7 ps and +155.6 ps) and of slice1000-a-01 and
       slice1000-b-01 (+92.2 ps and +91.2 ps).
   * - R9
     - Port budgets of 328 ps inside and 750 ps outside use the whole
       cycle, so a path meeting both misses flat timing by up to 65 ps.
     - moderate
     - 300 ps inside, 710 ps outside (602 ps at grade 1000, G2), 525 ps on
       ``hdr_``.
     - ``make check-flat-timing`` and ``make check-flat-timing-1000``, both
       revisions, against both levels' sign-off and 40 ps between the levels'
       port registers. At both grades they are 27.8 ps apart in A and
       23.2 ps in B at SS and 25.8 and 13.2 ps at FF (release-04), within
       release 1.2's 28.1 ps. They were 36.1 and 26.8 ps apart at SS in
       release-02, 29.3 ps in A in release 1.2's first build (recovery-10),
       23.6 and 20.7 ps in release-03, and 39.6 and 36.7 ps in clean-02.
   * - R10
     - The top's share was set from the average power density, but 174 mW
       falls on the slices, about 2.1% of drop against a 2.0% share.
     - moderate
     - Slice 0.75%, top 2.25%, bumps at most 45 um apart on each rail.
     - Sign-off's ir check of the eight runs of release-02, the top fed at
       its bumps. A level within its share keeps the sum within 3%. The sum
       is at most 2.26% at grade 900 (top-a-12 and slice-a-14) and 2.50% at
       grade 1000 (top1000-a-02 and slice1000-a-01), both in revision A on
       VDD.
   * - I1
     - The hash example "1 followed by 63 zeros" is 2^252 and gives 3 and
       52. The indices 24 and 28 belong to 2^255.
     - moderate
     - The row now reads "8 followed by 63 zero digits".
     - Every slice run (``make sim-slice``) first checks the model's hashes
       against the table, and every lookup compares the RTL with the
       model.
   * - I2
     - A one-cycle core reset leaves the top stale in cycle 0, since the
       top registers it once and the slices twice (a write replayed, a
       stale pause, a result in the wrong slot, TIME not 0).
     - serious
     - ``core_rst_n`` must be low for at least two cycles. The top's result
       needs the reset high from c0 to c0 + 48.
     - Slice ``reset`` (resets of 2 to 46 cycles), top ``core_reset``. The
       top's runs use 3 cycles or more, so the two-cycle minimum is
       exercised at the slice only.
   * - I3
     - A CFG_CMD write performed in the slice just before a core reset could
       end with PSLVERR although the word was written.
     - serious
     - An overlapping access ends with PSLVERR or OKAY, with any effect
       before the reset only. A slice write taken before reset is performed
       by the end of R + 2 or not at all.
     - Slice ``reset`` (key row writes cut by a reset in every phase). At the
       top it is open, because no run aims a core reset at a CFG_CMD.
   * - I4
     - A run-0 header dispatched to the same unit 32 cycles later overwrites
       the unit's word in c0 + 42 + u, so the word cannot be taken later.
     - moderate
     - The word is loaded into the result register in c0 + 42 + u.
     - Slice ``workload`` and ``bounds`` (run-0 rules behind
       eight-instruction programs).
   * - I5
     - A slice write at 0x800 or above while ``ctl_pause`` falls had no
       defined outcome, and could leave a half-written key mask.
     - moderate
     - Performed when ``sts_paused`` is high as ``cfg_valid`` rises and
       ``ctl_pause`` is high from two cycles before that until ``cfg_ready``,
       not when ``sts_paused`` is low throughout, and free otherwise.
     - Slice ``pause`` (writes while running, before the drain, while
       paused, at random pauses and with the pause toggled). The bench
       raises such a write only 8 or more cycles after ``ctl_pause`` last
       changed, so a write raised one or two cycles after a low
       ``ctl_pause`` is not simulated.
   * - I6
     - A header both paused and short had no status.
     - minor
     - PAUSED.
     - Slice ``framing`` (paused short headers).
   * - I7
     - The reset section did not match the design (``sts_error`` can be
       high in cycle 3 after reset), and the APB time bounds had no
       reference point.
     - minor
     - Outputs low from R + 3 to cycle 2 after reset. Accesses take 4 to 16
       ``pclk`` cycles (CFG_CMD 16 plus 64 core cycles), the 12-cycle bound
       counts from the later of the setup phase and the reset start.
     - Output checks after every reset in the slice runs, access watchdogs
       in top ``registers`` and ``core_reset``.

The plan's review also raised one point that it did not count as a fault. A
rule written while traffic runs stays consistent only if the entry is written
invalid first and valid last. The interface specification states that order
and what a lookup sees at each step, and slice ``rules`` and top ``rules``
write rules in that order, and out of it, under traffic.

The interface review checked these and found them sound: the latencies of 48
and 50 cycles, the header phase, the arrival timestamp, the framing error
cycle, the slice's reset window c0 to c0 + 45, the ``sts_paused`` window
t − 50 to t − 3, the merge slot, one unit a cycle on the program memory and
the crossbar, write before read and slot reuse in the header buffer, write
windows against lookups, and the safe rule-write order.

Second review
-------------

A second review of the plan, made by reading the plan and the requirements
with nothing run, raised three cases, S1 to S3. Each now has a check or a
run, which was run on the design as it stands. Only S3 called for a change of
the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan lets pin edges face each other across 10 um, and those
       channels hold cells, but takes care of taps only in gaps without
       pins. A cell in a channel narrower than 14 um would stand in a well
       without a tap.
     - serious
     - None needed. Rows are cut at every macro, and the tap placement puts
       a tap at both ends of every row segment, however short, and every
       25 um along it. The floorplan section states the rule.
     - ``make check-taps`` and ``make check-taps-routed``: every segment
       that holds a cell holds a tap, and no cell lies over 25 um from one,
       on both levels of both revisions. The farthest cell lies 24.6 um from
       a tap, as in checks-07 (release-02). ``make check-taps-broken`` must
       see the check fail when the taps of one 8 um segment are fillers.
   * - S2
     - An access that the APB side ends early during a core reset can still
       be answered by the core just after the reset. If the answer left the
       synchronizer as the next request rose, the next access would end with
       the earlier one's response while the core performed it.
     - serious
     - None needed at the specified ``pclk`` of 100 MHz. ``apb_pready`` is
       registered, so the next request rises two ``pclk`` cycles after an
       early end at the soonest, and the late answer ends within four core
       cycles of the request's fall. The interface specification now states
       the limit and defines edge S as the edge where the request rises.
     - Top ``early_end``: a core reset's release swept in 0.3 ns steps
       across an access, followed at once by a write and two reads, and
       accesses cut by APB resets. It passes. ``make sim-top-beyond`` runs
       ``early_end_fast``, which drives ``pclk`` outside the specification
       and fails from 3.07 ns on, a limit that the specification states.
   * - S3
     - A 40-bit counter cleared by two APB writes under traffic keeps a
       carry into bit 32 that arrives between them, and reads 2^32.
     - serious
     - A COUNT_HI write goes into a holding register shared by all
       counters, and a COUNT_LO write loads all 40 bits in one cycle and
       clears it. A result counted in that cycle is lost.
     - Top ``counters`` (a clear across a carry, a clear under traffic,
       COUNT_HI alone, a COUNT_LO-only clear, a preset near the wrap). It
       failed on the RTL before the change.

Closure findings
----------------

Reading the run records of the first sign-off of both revisions raised five
findings, C1 to C5, closed by changes of the layout flow alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The entry memories' 0.216 um M5 straps land on their 0.096 um tall M4
       supply pins with a via whose M4 shape is 0.216 x 0.096 um. At the
       top, where the memory lies inside the slice, sign-off's DRC judges
       that shape alone and fails the M4 width rule (72 markers).
     - serious
     - The straps take the default via rule with at most two cuts, whose M4
       shape is 0.104 x 0.024 um, as on the other macros.
     - Sign-off's drc check of the tops, with no marker in top-a-10 and
       top-b-03, in top-a-11 and top-b-04 (release-01), and in top-a-12,
       top-b-05, top1000-a-02 and top1000-b-02 (release-02). Further
       draws with ``make drc-draws`` (drc-01, no marker). Sign-off's ir
       check of the slices, 0.57% and 0.54% at grade 1000 against 0.75%
       (slice1000-a-01, slice1000-b-01).
   * - C2
     - Hold repair put about half of the slice's hold buffers on scan
       inputs, since neighbours in a chain sat on different branches.
     - minor
     - Chains are stitched anew once the tree stands, in the order of its
       branches, in the same balanced bands.
     - Sign-off's slack check of the eight runs of release-02 (hold at FF
       +10.0 to +17.1 ps), and ``make check-scan-slice`` and
       ``make check-scan-top``, which shift through the chains in their new
       order. Hold buffers at scan inputs fell from 653 to 152 in slice A and
       from 677 to 127 at top A (closure-01).
   * - C3
     - Revision B's port registers were moved by an ECO after routing,
       timed without wires, and its slice kept +3.2 ps of hold.
     - minor
     - Port registers move onto early leaves at the clock tree, before
       repair, in both revisions; each move timed again and kept only if it
       helps. The ECO is gone.
     - ``make check-clocks``, slice port register skew within 30 ps at SS
       and FF, 24.7 ps in A and 21.1 ps in B at SS (release-02), and
       sign-off's hold at FF in slice-b-05 and slice1000-b-01 (+10.0 ps at
       both grades, +3.2 ps before the change).
   * - C4
     - The search for port registers stood in four scripts.
     - minor
     - One procedure in the common layout file.
     - ``make views-slice``, ``make route-top`` (the top's clock tree),
       ``make check-clocks`` and ``make check-clocks-top``, all run by
       ``make signoff`` (release-02).
   * - C5
     - A sign-off run checks a draw of DRC windows, not all of them.
     - minor
     - More draws on all four levels, each with its own seed and folder.
     - ``make drc-draws``. In drc-01 the draws found no marker and covered
       64 and 66 of the slices' 96 windows and 283 of 765 and 263 of 714 of
       the tops'. The slices of release-01 were those layouts, byte for
       byte, and its tops differed in their clock tree and routing. The
       draws of top-a-11 and top-b-04 and one more with ``make drc-draws``
       found no marker and covered 221 of 765 and 212 of 714 windows
       (release-01). The layouts of release-02 are new. Its runs find no
       marker and cover 36 of each slice's 96 windows, 153 of top A's 765
       and 143 of top B's 714. The runs of both grades draw the same windows
       of a GDS (``scripts/drc_windows.py``). A further draw
       with ``make drc-draws`` (seed 2) took the slices to 51 and 54 of 96
       windows, with no marker. Its tops' draws were stopped unfinished.

Speed grade 1000
----------------

The plan for the second speed grade, ``core_clk`` at 1000 ps on the same
layouts as grade 900, was reviewed by one reviewer who had no part in it,
given the requirements, the plan and the released project's records. The
reviewer recomputed the grade's budgets at 1000 ps and found the crossing
bound, scan shift, hold, the scaling of power and drop, throughput and latency
correct, and raised four faults, G1 to G4. The plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan named the macro-output cycles S + 1 and S + 2 as binding and
       scaled the 100 um loop-wire bound to about 86 um. Those cycles had
       about +585 ps at 1111 ps (slice-a-05) and about +474 ps at 1000 ps,
       and the released floorplans reach 88.3 um from the program memory, so
       the scaled bound would fail them on paths with 470 ps of slack.
     - serious
     - The 100 um bound stays. S + 1 and S + 2 are judged by their slack in
       the sign-off at 1000 ps.
     - ``make check-floorplan``, which keeps the 100 um bound, in continuous
       integration's layout step (revision A) and in ``make check`` on both
       revisions. Setup at SS in slice1000-a-01 and slice1000-b-01. Their
       worst paths are ``core_rst_n`` to ``rst_q1`` (+92.2 ps and +91.2 ps)
       and then compare cycles S + 3 (from +102.7 ps and +95.5 ps). No path
       from a macro output is among the five worst of either run.
   * - G2
     - ``core_rst_n`` cannot take the east data ports' split. Outside the
       slice it needs 445 + 200 + 65 = 710 ps at both grades, which leaves
       257 ps inside at 1000 ps. With the data ports' 602 ps outside, the
       slice would accept 365 ps inside, and the top's reset path would take
       445 + 200 + 365 = 1010 ps of 967 ps, -43 ps at the top and about
       -108 ps flat.
     - serious
     - ``core_rst_n`` keeps 710 ps outside in both slice configurations, and
       its first register is reached within 257 ps.
     - Setup at SS of ``core_rst_n`` paths in top1000-a-02 and
       top1000-b-02. The worst, to the ``core_rst_n`` pin of ``u_slice_0``
       through the slice's timing view, has +114.9 ps and +152.5 ps. In the
       slices the path to ``rst_q1`` is the worst at grade 1000,
       +92.2 ps in slice1000-a-01 and +91.2 ps in slice1000-b-01. Flat
       timing at 1000 ps in both revisions
       (``make check-flat-timing-1000``).
   * - G3
     - A rule that repair at 1000 ps adds no hold buffers would block the
       only hold fix of a slice that is placed again for the grade, since
       hold need follows chain order and gated branches, which move with
       placement. Slice A had +9.4 ps at FF.
     - minor
     - Rule dropped. In release 1.1 hold repair ran as in release 1.0 in the
       slice, and at the top its margin was raised from 15 to 20 ps, with
       10 ps more on the header inputs, because a development sign-off of top
       A read the header paths into the slices at +9.5 ps at FF against the
       +12.5 ps kept since release 1.0. Release 1.2 removes the 10 ps and
       repairs hold last on the routed layout, on the open extractor's
       parasitics, to a margin derived from the measured disagreement
       between the flow and sign-off (11 ps in the slice, 13 ps at the top;
       specification, section Hold margin). Both grades judge hold at FF on
       the one layout, and hold buffers are counted by class before and
       after.
     - Hold at FF in all eight runs of release-04: +11.5 and +11.2 ps in
       the slices and +13.1 and +12.9 ps at the tops, at both grades.
       ``make hold-agreement`` measures the disagreement that the margins
       rest on: at most +1.05 and +0.96 ps in the slices and +0.12 and
       +0.11 ps at the tops in release-04. The router's own extraction,
       which release-03 repaired on, read up to +4.94 ps and needed margins
       of 15 and 17 ps (recovery-08, recovery-12, recovery-13). The routed
       hold buffers were 1,821, 1,458, 1,368 and 943 in release-01 (slice
       A, slice B, top A, top B), 1,329, 1,295, 2,259 and 2,049 in
       release-02, 1,060, 1,112, 400 and 477 in release-03 and 1,035, 1,079,
       280 and 146 in release-04, by class in the specification's size
       table (run records grade1000-03, recovery-01, release-03 and
       release-04).
   * - G4
     - The grade's configurations would measure throughput and power at
       1.111 ns, the design files' period. The bench reports 112.51 M
       headers/s against 125, and the power check fails with the workload
       11% off the constraints' 1.000 ns. A top1000 that read the slices'
       runs at 900 MHz would count 55.99 mW a slice and report about 1.75%
       of drop instead of 1.94%.
     - minor
     - Design files for the grade at 1.0 ns, and top1000 takes its slices'
       power and views from the slice1000 runs of the same revision.
     - The bench's throughput and the power and ir checks of slice1000 and
       top1000 in both revisions. The benches measure 125.0 M headers/s in
       slice1000-a-01 and slice1000-b-01 and 750.0 M in top1000-a-02 and
       top1000-b-02. Power is 62.05 and 62.07 mW a slice and 374.1 mW at
       both tops. The slices drop 0.57% and 0.54% (VDD, VSS) in both
       revisions, and the tops 1.93% and 1.84% in A and 1.29% and 0.95% in
       B.

Status
------

All eight sign-off runs of release-04 pass with the release bars, the four
slices and the four tops at both grades. At grade 1000 the top's bench runs
its pause and rules tests with ``pclk`` at 9.95 ns, since at 10 ns two
mutants survived there that the same tests catch at grade 900 (see the
specification, section Verification).
``make sim-top-beyond`` runs ``early_end_fast``, which drives ``pclk`` outside
the specification and fails from a period of 3.07 ns on, as S2 states.

The closure's one weakness of its own is closed. At the top of revision A,
the result registers behind the output clock gate were clocked 34.5 ps after
the ungated port registers at SS, over the project's 30 ps (clean-02). The
top's clock tree now gives early groups of port registers a delay buffer of
their own before the slice trunk is balanced (specification, section Clocks
and resets), and ``make check-clocks-top`` reads 3.5 ps in A and 7.9 ps in B
at SS (release-04; 15.1 and 17.3 ps in release-02).

Six changes made since the reviews have not had a review of their own: the
floorplan as built (key memories side by side in a 119.7 x 79.9 um slice),
the table write slot, cut from four cycles in eight to one, revision B, the
closure's changes to the layout flow (C1 to C3), the top's delay buffers for
early port register groups, and release 1.2's clock and hold recovery (the
routed clock ECO, the routed repair stage, the derived hold margins and the
slices' 12 ps clock lead at the top).
