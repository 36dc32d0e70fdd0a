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

Figures are from the runs named in the last column (records in `runs/`).
The sign-off runs and checks come from one `make signoff` from an empty build
folder (run clean-02) on commit `50cb671`, whose design, constraint, flow and
sign-off files are those of the commit that carries this README. Figures that
involve the SRAMs rest on their typical-only Liberty and are estimates.

| item | target | revision A | revision B | runs |
|---|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 900 MHz (1111 ps) | slice setup +114.5 ps, hold +9.4 ps; top setup +136.5 ps, hold +11.8 ps | slice +158.5 ps, +11.9 ps; top +142.9 ps, +12.1 ps | slice-a-12, slice-b-03, top-a-10, top-b-03 |
| flat timing across the levels | both modes at SS and FF, 40 ps between the levels' port registers | passes, setup +136.5 ps, hold +9.4 ps, 39.6 ps between the levels | passes, setup +142.9 ps, hold +11.9 ps, 36.7 ps | clean-02 |
| throughput | 112.5 M headers/s a slice, 675 M in all | 112.51 and 675.07 | same netlist | bench `workload` |
| latency | 48 cycles at the slice, 50 at the top, spread 0 | 48, 50, 0 | same netlist | bench `workload` |
| cells, slice | about 22,000 | 6,592 at synthesis, 7,570 placed (**fails**) | 7,579 placed | clean-02 |
| cells, top's own | about 13,000 | 11,025 at synthesis, 14,116 placed | 14,250 placed | clean-02 |
| cells, design as placed | about 145,000 and 54 SRAMs | 59,536 and 54 SRAMs (**fails**) | 59,724 and 54 SRAMs | clean-02 |
| outline (goals on die area) | slice at most 9,563.6 um2, top at most 72,600.3 um2 | slice 119.664 x 79.920 um (52.0% routed), top 144.720 x 501.660 um | slice 113.616 x 79.920 um (54.5%), top 138.672 x 501.660 um | slice-a-12, slice-b-03 |
| static IR drop | slice 0.75%, top 2.25%, 3% in all | slice 0.69% VDD, 0.66% VSS; top 1.75%, 1.66% | slice 0.64%, 0.54%; top 1.16%, 0.86% | sign-off runs |
| SLVT share | at most 35% of cells | slice 1.1%, top 6.6%, design 2.4% | slice 0.5%, top 6.9%, design 2.0% | clean-02 |
| port register skew | 30 ps in a level | slice 14.1 ps; top 34.5 ps (**fails**) | slice 22.0 ps, top 13.3 ps | clean-02 |
| hold buffers | (none set) | slice 1,821, top 1,866 (2,186 and 1,975 before) | slice 1,458, top 858 (2,184 and 2,496 before) | closure-01 |
| pins of B against A | west, north, south unchanged, east with the edge | | passes at both levels | clean-02 |
| DRC | no marker | none; windows covered: slice 64 of 96, top 283 of 765 | none; slice 66 of 96, top 263 of 714 | clean-02, drc-01 |
| sign-off | SIGNOFF PASS at every level, A and B | slice PASS, top PASS | slice PASS, top PASS | slice-a-12, slice-b-03, top-a-10, top-b-03 |

## Status

All four levels pass sign-off (SIGNOFF PASS for slice-a, slice-b, top-a and
top-b, from one `make signoff` on an empty build folder, run clean-02). The
design is still not signed off as a whole, because two of the project's own
checks fail on that build and stand in `signoff/pending`:

- The top's port register skew in revision A is 34.5 ps at SS against 30 ps.
  The 64 result registers behind the output clock gate hang two buffer
  levels below the gate and are clocked about 30 ps after the ungated
  registers; no ungated leaf is clocked as late, so moving registers between
  leaves cannot close it, and the gated branch needs to be built another way.
  Flat timing between the levels passes, at 39.6 ps against 40 ps.
- The cell count: 59,536 cells as placed against about 145,000, because the
  RTL as specified needs about a third of the slice's estimated logic. No
  logic is added to reach a size.

The top's DRC failure of the earlier runs (the M4 width rule at the entry
memories' supply vias) is fixed in the slice's grid: the vias now land with
24 nm of M4, and both tops pass DRC (clean-02). Port registers are placed on
early leaves when the slice's tree is built, in both revisions, and the scan
chains are stitched again in the tree's order, which removed most hold
buffers on scan paths (closure-01). The top keeps one ECO after routing: it
swaps the delay buffers ahead of its registers to SLVT while the skew between
the levels' port registers exceeds 30 ps on the extraction.

The RTL was frozen at commit `f373f2c`. It changed once since, for a case of
the plan's second review (a 40-bit counter cleared by two writes under
traffic kept a carry into bit 32): commit `0e39520`. From there on an RTL
change needs a reason from a report, a review or a failing test.

`signoff` is the project's sign-off and a required tool. Where it cannot
serve the design, the item stays open in `signoff/pending` with a reason that
starts with 'tool:', and the project's smallest own check stands in. No such
row is open now.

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
sign-off's early constraint checks on both levels. It takes 10 to 15 minutes
on 8 threads.

`make signoff` rebuilds both levels of both revisions from a clean checkout
to GDS, the revisions side by side, runs the sign-off command on both slices
and then on both tops (a top's run reads its slice's passing run), runs every
project check of each revision (`make -k check`) and gathers the hand-off
views (`make handoff`: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC
and the sign-off report of each level and revision, and the pin comparison).
It took about an hour and a half on the 15 cores of the build machine (clean-02);
`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`.
`make drc-draws DRC_SEEDS="2 3"` runs further draws of sign-off's DRC windows
on all four levels, and `scripts/drc_windows.py` counts the windows that a
set of runs covered. Other targets: `make sim` (both benches), `make synth`,
`make route-slice views-slice route-top views-top` with `REV=a` or `REV=b`,
`make check` (the project's own checks) and `make help`. `build/` may be a
link to a folder outside the checkout; a layout stage is redone when the
content of one of its inputs changes.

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
