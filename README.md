# Mosbach-CLS packet classifier

The classifier looks up every unified packet header of a 400 GbE monitoring
adapter and returns a 64-bit result (rule ID, action, arrival timestamp) a
fixed 50 cycles after the header's first beat. It is built in ASAP7 at
900 MHz from six copies of one hardened lookup slice (`cls_slice`), stacked
in one column, and a top (`cls_top`) that merges their results, counts
actions and holds the APB register interface. A slice takes one header every
8 cycles: an exact match in a two-way hashed table of 128 rules, then a
program of up to eight compare-and-branch instructions on the header's
32-bit fields, run by one of four processing units. Two revisions are built
from the same netlists: A, and B, which gives up 6.048 um at the east edge of
both levels.

![Routed slice, revision A, 119.7 x 79.9 um](doc/images/slice_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`),
made from the RTL and scripts of commit `b17620b`. Figures that
involve the SRAMs rest on their typical-only Liberty and are estimates.

| item | target | revision A | revision B | runs |
|---|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 900 MHz (1111 ps) | slice setup +88.0 ps, hold +12.6 ps; top setup +142.6 ps, hold +10.6 ps | slice +111.1 ps, +3.2 ps; top +115.2 ps, +11.3 ps | slice-a-11, slice-b-02, top-a-09, top-b-02 |
| flat timing across the levels | both modes at SS and FF, 40 ps port register skew | passes, setup +88.0 ps, hold +11.9 ps, skew 27.3 ps | passes, setup +111.1 ps, hold +3.2 ps, skew 29.6 ps | checks-09 |
| throughput | 112.5 M headers/s a slice, 675 M in all | 112.51 and 675.07 | same netlist | bench `workload` |
| latency | 48 cycles at the slice, 50 at the top, spread 0 | 48, 50, 0 | same netlist | bench `workload` |
| cells, slice | about 22,000 | 6,592 at synthesis, 7,570 placed | same netlist | slice-a-11, checks-09 |
| cells, top's own | about 13,000 | 11,025 at synthesis, 14,101 placed | same netlist | top-a-09, checks-09 |
| cells, design as placed | about 145,000 and 54 SRAMs | 59,521 and 54 SRAMs | | checks-09 |
| outline | slice 1.5 to 1 at 50%; B 5% narrower | slice 119.664 x 79.920 um (52.2% routed), top 144.720 x 501.660 um | slice 113.616 x 79.920 um (55.1%), top 138.672 x 501.660 um | slice-a-11, slice-b-02 |
| static IR drop | slice 0.75%, top 2.25%, 3% in all | slice 0.51% VDD, 0.58% VSS; top 1.74%, 1.66% | slice 0.64%, 0.59%; top 1.16%, 0.86% | sign-off runs |
| SLVT share | at most 35% of cells | slice 1.1%, top 6.7%, design 2.4% | | checks-09 |
| port register skew | 30 ps in a level | slice 18.5 ps, top 12.9 ps | slice 18.5 ps, top 20.2 ps | checks-09 |
| pins of B against A | west, north, south unchanged, east with the edge | | passes at both levels | checks-07 |
| sign-off | SIGNOFF PASS at every level, A and B | slice PASS; top OPEN (drc, a `tool:` row) | slice PASS; top OPEN (drc, a `tool:` row) | slice-a-11, slice-b-02, top-a-09, top-b-02 |

## Status

The design is not signed off. Both revisions of the slice pass sign-off
(SIGNOFF PASS). Both revisions of the top end SIGNOFF OPEN: every check passes
but the DRC rule M4.W.3, whose 72 markers are the slice's own M4 supply via
landings inside the 0.096 um tall supply pins of its entry memories. Sign-off
leaves these to the memory in the slice's own run and counts them at the top,
where the memory sits inside `cls_slice`. The item stands in
`signoff/pending` as a fault of the command ('tool:'), and the project's own
check `make check-landings` stands in for it: every such landing lies inside
its pin, in both revisions.

Revision B's slice needed a clock ECO after routing, which moved two port
registers off a slow branch of its tree, and both tops get one that trims the
delay buffers ahead of the top's registers on the extraction, so that the
levels' port registers meet within 30 ps (runs slice-b-02, top-a-09,
top-b-02). The cell count is open: 59,521 cells as placed against about
145,000, because the RTL as specified needs about a third of the slice's
estimated logic. No logic is added to reach a size. It stands in
`signoff/pending` with its figure.

The RTL was frozen at commit `f373f2c`. It changed once since, for a case of
the plan's second review (a 40-bit counter cleared by two writes under
traffic kept a carry into bit 32): commit `0e39520`. From there on an RTL
change needs a reason from a report, a review or a failing test.

`signoff` is the project's sign-off and a required tool. Where it cannot
serve the design, the item stays open in `signoff/pending` with a reason that
starts with 'tool:', and the project's smallest own check stands in (here
`make check-landings`).

## Using the repository

Required tools: the sign-off command `signoff`, which judges every level and
is the only sign-off, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst) with their
versions and the steps they run, and OpenROAD, KLayout and Verilator. The
flow is OpenROAD-flow-scripts on the ASAP7 platform.

The test command, which continuous integration runs (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both
levels, takes the slice through synthesis and placement with the floorplan,
scan and tap checks, proves the placed slice equal to the RTL, and runs
sign-off's early constraint checks on both levels. It takes about 10 minutes
on 8 threads.

`make signoff` rebuilds both levels of both revisions from a clean checkout
to GDS, runs the sign-off command on each, one at a time, then the project's
own checks, and gathers the hand-off views (`make handoff`: GDS, LEF,
Liberty at SS, FF and TT, netlist, SPEF, SDC and the sign-off report of each
level and revision, and the pin comparison). It takes about two and a half
hours on 8 threads. Other targets: `make sim` (both benches),
`make synth`, `make route-slice views-slice route-top views-top` with
`REV=a` or `REV=b`, `make check` (the project's own checks) and `make help`.
`build/` may be a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `sim/` | RTL, one module per file, and the SRAMs' simulation models |
| `model/`, `tb/` | reference model and the two self-checking benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock tree, routing and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
