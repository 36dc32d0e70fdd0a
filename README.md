# Mosbach-CLS packet classifier

The classifier looks up every unified packet header of a 400 GbE monitoring
adapter and returns a 64-bit result (rule ID, action, arrival timestamp) a
fixed 50 cycles after the header's first beat. It is built in ASAP7 from six
copies of one hardened lookup slice (`cls_slice`), stacked
in one column, and a top (`cls_top`) that merges their results, counts
actions and holds the APB register interface. A slice takes one header every
8 cycles: an exact match in a two-way hashed table of 128 rules, then a
program of up to eight compare-and-branch instructions on the header's
32-bit fields, run by one of four processing units. Two revisions are built
from the same netlists: A, and B, which gives up 6.048 um at the east edge of
both levels. One layout of each level and revision is signed off at two speed
grades, 900 MHz and 1000 MHz, so that a part can be binned at either.

![Routed slice, revision A, 119.7 x 79.9 um](doc/images/slice_routed.png)

## Targets and results

Figures come from the release build of release 1.1, run release-02 (record
in `runs/release-02.rst`), on commit `cb5674a`: the layouts and project checks
of one `make signoff SIGNOFF_FLAGS=--release` from an empty build folder, with
the release sign-off runs slice-a-14, slice-b-05, top-a-12 and top-b-05 at
grade 900 and slice1000-a-01, slice1000-b-01, top1000-a-02 and top1000-b-02
at grade 1000. The last two ran on commit `abd3019`, which differs from
`cb5674a` only in the grade 1000 top's bench list and the documents. Figures that involve the SRAMs rest on their typical-only
Liberty and are estimates.

| item | target | revision A | revision B | runs |
|---|---|---|---|---|
| core clock, grade 900, SS, 5% OCV, 33 ps | 1111 ps | slice setup +141.7 ps, hold +10.5 ps; top setup +213.0 ps, hold +15.9 ps | slice +155.6 ps, +10.0 ps; top +195.8 ps, +17.1 ps | slice-a-14, slice-b-05, top-a-12, top-b-05 |
| core clock, grade 1000 | 1000 ps | slice setup +92.2 ps, hold +10.5 ps; top setup +102.0 ps, hold +15.9 ps | slice +91.2 ps, +10.0 ps; top +84.8 ps, +17.1 ps | slice1000-a-01, slice1000-b-01, top1000-a-02, top1000-b-02 |
| hold at FF, kept since release 1.0 | slice +9.4 ps, top +12.5 ps | as above | as above | all eight |
| flat timing across the levels, grade 900 | both modes at SS and FF, 40 ps between the levels' port registers | passes, setup +213.0 ps, hold +13.8 ps; 36.1 ps (SS) and 22.7 ps (FF) between the levels | passes, setup +195.8 ps, hold +10.0 ps; 26.8 and 26.5 ps | release-02 |
| flat timing, grade 1000 | the same at 1000 ps | passes, setup +102.0 ps, hold +13.8 ps; 36.1 and 22.7 ps | passes, setup +84.8 ps, hold +10.0 ps; 26.8 and 26.5 ps | release-02 |
| throughput | 112.5 M headers/s a slice and 675 M in all at grade 900; 125 M and 750 M at grade 1000 | 112.51 and 675.07; 125.0 and 750.0 | same netlist | bench `workload` in every sign-off run |
| latency | 48 cycles at the slice, 50 at the top, spread 0, both grades | 48, 50, 0 | same netlist | bench `workload` |
| cells, slice | about 22,000 estimated; plan corrected to about 7,600 as placed | 6,592 at synthesis, 7,580 placed | 7,574 placed | release-02 |
| cells, top's own | about 13,000 estimated, kept in the plan | 11,025 at synthesis, 14,221 placed | 14,294 placed | release-02 |
| cells, design as placed | about 145,000 and 54 SRAMs estimated; plan corrected to about 60,000 and 54 SRAMs | 59,701 and 54 SRAMs | 59,738 and 54 SRAMs | release-02 |
| outline (goals on die area) | slice at most 9,563.6 um2, top at most 72,600.3 um2, unchanged at grade 1000 | slice 119.664 x 79.920 um (51.6% routed), top 144.720 x 501.660 um | slice 113.616 x 79.920 um (54.4%), top 138.672 x 501.660 um | slice-a-14, slice-b-05 |
| static IR drop, grade 900 | slice 0.75%, top 2.25%, 3% in all | slice 0.51% VDD, 0.48% VSS; top 1.74%, 1.66% | slice 0.51%, 0.48%; top 1.16%, 0.86% | the grade 900 runs |
| static IR drop, grade 1000 | the same | slice 0.57%, 0.54%; top 1.93%, 1.84% (2.50% with the slice) | slice 0.57%, 0.54%; top 1.29%, 0.95% | the grade 1000 runs |
| power at TT | (none set) | slice 55.93 mW, classifier 337.27 mW; at grade 1000 62.05 mW and 374.14 mW | slice 55.95 mW, classifier 337.22 mW; 62.07 mW and 374.08 mW | the eight sign-off runs |
| SLVT share | at most 35% of cells | slice 1.6%, top 5.4%, design 2.5% | slice 2.7%, top 6.2%, design 3.6% | release-02 |
| port register skew | 30 ps in a level, SS and FF | slice 24.7 and 14.4 ps; top 15.1 and 7.6 ps | slice 21.1 and 14.3 ps; top 17.3 and 13.5 ps | release-02 |
| scan | every flip-flop on a chain, chains shift | 8 slice chains, 52 at the top, all shift | same | release-02 |
| pins of B against A | west, north, south unchanged, east with the edge | | passes at both levels | release-02 |
| DRC | no marker | none; windows covered: slice 36 of 96, top 153 of 765 (the two grades' runs drew the same windows) | none; slice 36 of 96, top 143 of 714 | the eight sign-off runs |
| mutants caught | (sign-off's bar) | slice 96.7% at both grades; top 90.0% at both grades, the same survivors, explained in the specification | same | the eight sign-off runs |
| sign-off | SIGNOFF PASS at every level, A and B, both grades, with the release bars | slice PASS and top PASS at both grades | slice PASS and top PASS at both grades | the eight release runs |

## Release 1.1

Release 1.1 is built from commit `cb5674a`, and its grade 1000 top runs from
`abd3019`, which changes only the bench list of `designs/top1000.json`. The
design, constraint, flow and sign-off files of `abd3019` are those of the
commit that carries this README. The RTL and
the testbenches are those of release 1.0. Release 1.0 is commit `8f811bd`
(`runs/release-01.rst`); see Open for what rebuilding it now gives.

Closed:

- Grade 1000: the same layout of each level and revision is signed off at
  1000 MHz and at 900 MHz, by `signoff/slice1000.toml` and
  `signoff/top1000.toml` beside `signoff/slice.toml` and `signoff/top.toml`.
  The flow targets 1000 ps at SS, so that one layout holds both grades
  (grade1000-02).
- Budgets: the slice's east data ports take 602 ps outside the slice at grade
  1000 (710 ps at grade 900), and `core_rst_n` keeps 710 ps outside at both,
  leaving 257 ps inside at grade 1000. Its path in the slice is the slice's
  worst at grade 1000, +92.2 ps in A and +91.2 ps in B (specification,
  section Timing budgets).
- Static drop: release 1.0's slice A dropped 0.765% at grade 1000, at a header
  bank's macro clock buffer 3 um of rail from the nearest M5 strap
  (grade1000-01). A second set of M5 straps halfway between the first brings
  the slice to 0.57% at grade 1000 and 0.51% at grade 900 (grade1000-03).
- Hold at FF is kept at release 1.0's margins or better in every sign-off run.
  The top's hold repair takes 20 ps of margin, and 10 ps more on the header
  inputs in the flow's constraints, after sign-off read top A's header paths
  at +9.5 ps (grade1000-03). Hold buffers, routed: slice 1,329 (A) and 1,295
  (B), top 2,259 and 2,049, against 1,821, 1,458, 1,368 and 943 in
  release 1.0.
- Mutants: with `pclk` at 10 ns, the grade 1000 top runs let two mutants
  survive that the pause and rules tests catch at grade 900 (top1000-a-01 and
  top1000-b-01, on `cb5674a`). RTL copies with each mutation fail those tests
  with `pclk` at 9.95 ns, so the grade's bench list runs them there
  (`designs/top1000.json`), and top1000-a-02 and top1000-b-02 catch 27 of 30
  and 18 of 20 mutants, as at grade 900.
- Hand-off views (`make handoff`, see [doc/integration.rst](doc/integration.rst))
  now hold the SDC and sign-off report of each grade beside the one set of
  LEF, Liberty, GDS, netlist and SPEF.

Open: `signoff/pending` is empty, so no check fails and no item is waived.
`signoff` is the project's sign-off and a required tool; where it cannot
serve the design, the item would stay open in `signoff/pending` with a reason
that starts with 'tool:', and no such row is open. These weaknesses are known
and written down, none of them failing a check:

- DRC has drawn 153 of top A's 765 windows, 143 of top B's 714 and 36 of
  each slice's 96, with no marker (release-02). The runs of the two grades
  drew the same windows of each GDS, so grade 1000 adds none. A further draw of the
  release layouts (`make drc-draws DRC_SEEDS=2`, release-02) found no marker
  in the slices and took them to 51 and 54 of 96 windows; its tops' draws
  were stopped unfinished to free the cores for the top's grade 1000 runs.
- The skew between the levels' port registers in flat timing is 36.1 ps in
  revision A at SS, against 40 ps (28.1 ps in release 1.0). Of the top's port
  register delay groups, 7 were kept in A and 3 in B.
- The top's hold repair margin rose from 15 to 20 ps, and the flow's
  constraints give the header inputs 10 ps more than sign-off does. The top's
  routed hold buffers rose from 1,368 to 2,259 in A, 774 of them on the
  header bits into the slices, and from 943 to 2,049 in B.
- Slice A's port register skew is 24.7 ps at SS against 30 ps (14.1 ps in
  release 1.0), and slice B's hold at FF fell from +11.9 to +10.0 ps, above
  the +9.4 ps kept since release 1.0.
- The slices' port register moves (two in A, none in B) and the top's port
  register delays are timed on the placement's estimate.
- The tops' figures in `runs/signoff.csv` were recorded by runs that left
  out coverage, mutants, gate simulation and DRC. The release runs judged
  those checks.
- The mutants check leaves one survivor a slice and five at the top, at
  both grades; the specification's verification section gives, for each, why no
  legal input shows it at a port.
- Every figure through an SRAM rests on its typical-only view.
- Release 1.0's commit was not built again. Its make targets resolve
  (`make -n signoff`) and its sign-off configurations validate, but its
  sign-off lock check now fails, since the specification's locked files
  gained the grade 1000 limits after it.

To rebuild it, check out the commit into a fresh folder, give it an empty
build folder (`build/` may be a link to a folder outside the checkout) and run

    make signoff

It synthesizes both levels, builds both revisions' layouts side by side, signs
off the slices at both grades one after the other and then the four tops side
by side, gathers the hand-off views and runs every project check of each
revision. It took 2 hours 33 minutes on the 15 cores of the build machine, from a fresh
clone of `cb5674a` with an empty build folder and an empty `HOME`, with the
release bars (release-02). The release bars are applied with
`make signoff SIGNOFF_FLAGS=--release` once `runs/signoff.csv` holds the
build's figures, since a release run cannot record them
(`SIGNOFF_FLAGS=--record`, in a run of its own).

## Using the repository

Required tools: the sign-off command `signoff`, which judges every level and
is the only sign-off, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst) with their
versions and the steps they run, and OpenROAD, KLayout and Verilator. The
flow is OpenROAD-flow-scripts on the ASAP7 platform.

The test command, which continuous integration runs (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both
levels, the lock and the benches at grade 1000's clock, takes the slice through synthesis and placement with the floorplan,
scan and tap checks, proves the placed slice equal to the RTL, and runs
sign-off's early constraint checks on both levels at both grades. It took 13 minutes on 8 threads
on a clean clone of `bc71921` with an empty `HOME` (19 minutes on `cf5dd00`,
while the release build shared the machine).

`make drc-draws DRC_SEEDS="2 3"` runs further draws of sign-off's DRC windows
on all four layouts, and `scripts/drc_windows.py` counts the windows that a
set of runs covered. `make size-table` writes the size of each unit into the
specification. `make hold-classes REV=a` counts the routed hold buffers of both
levels by class, with the skew and hold requirement behind each class, and
`make correlation` sets the flow's routed worst slacks beside sign-off's. Both
write into `build/checks/`. Other targets: `make sim` (both benches), `make synth`,
`make route-slice views-slice route-top views-top` with `REV=a` or `REV=b`,
`make check` (the project's own checks, with flat timing at both grades and
the hand-off constraints in a plain timer),
`make handoff` and `make help`. A
layout stage is redone when the content of one of its inputs changes.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `sim/` | RTL, one module per file, and the SRAMs' simulation models |
| `model/`, `tb/` | reference model and the two self-checking benches |
| `constraints/` | SDC by level, mode and grade |
| `flow/` | floorplan, grid, scan, clock tree, routing and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
