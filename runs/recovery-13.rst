recovery-13: routed hold repair on the open extractor's parasitics, a trial
==========================================================================

Recovery-12 found that the flow's timer agrees with sign-off within 1.05 ps at
every hold endpoint when it reads the open extractor's parasitics, and that
the router's routed repair command extracts with the router's own extractor
at each round. This trial gives the flow a repair loop of its own for hold on
the open extraction (commits ``1549e74`` and ``bf5cfb0``), off unless a margin
is given:

- The router's routed repair (``repair_routed_timing``) runs as before but
  skips hold; it mends setup and limits on the router's extraction.
- ``tools/eco_open_hold.tcl`` then writes the layout, has the open tools
  extract it with the kit's rules and the platform's via resistances
  (``flow/open_extract.tcl``), reads that extraction, pads the hold ends under
  the margin at both corners, and places and routes the new cells with the
  router's ``follow_edits -detailed``, round by round until no end is under
  the margin.
- Margins: the bar plus the worst disagreement measured on the open
  extraction in recovery-12, rounded up: 9.4 + 1.05 gives 11 ps in the slice,
  12.5 + 0.09 gives 13 ps at the top.

Development build in a copy of the build folder of release-03's layouts, on
commit ``bf5cfb0`` with ``ECO_OPEN_HOLD_MARGIN_slice=11`` and
``ECO_OPEN_HOLD_MARGIN_top=13``: the slices from their routed stage, their
views, then the tops from the floorplan (the slices' views changed), each
level on 4 threads. With no margin given, the stage gives slice A's routed
database, DEF and GDS byte for byte as before (``make route-slice REV=a`` on
the same build, ``sha1sum``).

The repair's rounds (flow's log, fast corner, on the open extraction)::

    slice A  round 1: hold 1.3 ps, 1,026 -> 1,035 hold buffers; round 2: hold 11.1 ps
    slice B  round 1: hold 0.4 ps, 1,062 -> 1,079;             round 2: hold 11.1 ps
    top A    round 1: hold -4.3 ps, 168 -> 280;                round 2: hold 13.2 ps
    top B    round 1: hold 0.3 ps, 128 -> 146;                 round 2: hold 13.0 ps

Before its rounds the router's repair, which now skips hold, left hold at FF
on its own extraction at 3.5, 1.3, -1.8 and 1.3 ps: the ends that the repair
after the tree had padded to 6 ps (slice) and 15 ps (top) on the estimate.

Development sign-off of the trial's layouts: ``signoff run`` in full for
slice-a and slice-b, ``--only slack,clocks`` for top-a and top-b, ``--only
slack`` at grade 1000 for all four, each with ``--out`` in the trial's build
folder; then ``make check-flat-timing check-clocks check-clocks-top`` for
each revision, each with a check folder of its own, and ``make correlation``.

==========================  ==================  ==================  ==================  ==================
figure                      slice A             slice B             top A               top B
==========================  ==================  ==================  ==================  ==================
routed hold buffers         1,035 (1,060)       1,079 (1,112)       280 (400)           146 (477)
sign-off hold, FF           +11.5 (+11.6)       +11.2 (+11.6)       +13.1 (+14.6)       +12.9 (+16.4)
bar                         +9.4                +9.4                +12.5               +12.5
repair's reading, FF        +11.1               +11.1               +13.2               +13.0
routed report, FF           +11.5               +10.5               +12.5               +10.8
sign-off setup SS, 900      +155.4 (+156.4)     +131.5 (+133.0)     +180.0 (+205.1)     +174.0 (+167.7)
sign-off setup SS, 1000     +96.9 (+72.5)       +90.3 (+73.7)       +69.0 (+94.1)       +63.0 (+56.7)
verdict                     SIGNOFF PASS        SIGNOFF PASS        slack, clocks pass  slack, clocks pass
==========================  ==================  ==================  ==================  ==================

In brackets, release-03's figures. Slack in ps. The repair's reading is its
last open extraction; the routed report is the flow's own, on the router's
extraction.

Agreement: the repair's own reading of hold at FF is within 0.4 ps of
sign-off's at every level (-0.4, -0.1, +0.1 and +0.1 ps), against 2.4 to
3.5 ps in release-03, and the router's routed report now reads hold 0.0 to
2.1 ps harder than sign-off instead of kinder (``make correlation``: slice
A +0.0, slice B -0.7, top A -0.6, top B -2.1 ps). Setup in the routed report
stays as recovery-12 found it: the slices' output ports 27.3 and 28.8 ps
harder (the 'tool:' row), the tops 4.3 and 7.0 ps harder.

The clock targets of release 1.2 still hold (flat timing on sign-off's
extraction and the project's port register check):

==========================================  ============  ============  ========
figure, SS / FF                             A             B             target
==========================================  ============  ============  ========
skew between the levels                     27.8 / 25.8   23.2 / 13.2   28.1
top port register skew                      3.5 / 10.6    7.9 / 2.8     11.1, 13.1 (SS)
slice port register skew                    13.1 / 13.9   11.5 / 9.5    14.1, 21.1 (SS)
flat hold, FF                               +10.4         +11.1
==========================================  ============  ============  ========

A's skew between the levels is 0.3 ps inside its target (23.6 ps in
release-03), and the flat hold at FF fell from +11.6 to +10.4 ps (A, the
reset input ``core_rst_n`` into ``core_rst_q``) and +11.1 ps (B).

What this trial did not do: the tops were built again from the floorplan,
since the slices' views changed, so their figures mix the repair's effect
with a new placement of the top (top A's setup at grade 1000 fell from
+94.1 to +69.0 ps, top B's rose from +56.7 to +63.0 ps); the tops were not
signed off in full, nor the power, drop, DRC and the other checks of a
release run; the flow's routed report still extracts with the router's
extractor. The trial's margins (11 and 13 ps) rest on recovery-12's
agreement on release-03's layouts.

Judgement: repairing hold on the open extraction meets the correlation
target for hold (within 0.4 ps) and takes out 25, 33, 120 and 331 routed hold
buffers, with every checked bar kept. The flow takes it (commit ``61a9952``):
the margins move into the levels' configurations (``ECO_OPEN_HOLD_MARGIN``,
11 and 13 ps), and the routed reports and the hand-off SPEF read the open
extractor's parasitics of the final layout, so that the flow's figures are
those the repair saw. A development build of that commit from the floorplan
gave the four GDS files of this trial byte for byte (``md5sum``: slice A
``a3c8701f``, slice B ``f50486fb``, top A ``8a0b0130``, top B ``4a816ff0``),
and ``make correlation`` on it, with this trial's sign-off runs, read the
flow's worst slack within 1.4 ps of sign-off's at every level and corner,
but for the output ports and top A's reset input at hold at SS (2.9 ps),
which the 'tool:' row of ``signoff/pending`` holds. Release 1.2's release
build is release-04.
