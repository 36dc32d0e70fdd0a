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

Figures come from the release build of release 1.2, run release-04 (record
in `runs/release-04.rst`), on commit `28c21cc`: the layouts and project checks
of one `make signoff SIGNOFF_FLAGS=--release` from an empty build folder and
an empty `HOME`, with the release sign-off runs slice-a-16, slice-b-07,
top-a-14 and top-b-07 at grade 900 and slice1000-a-03, slice1000-b-03,
top1000-a-04 and top1000-b-04 at grade 1000. Figures that involve the SRAMs
rest on their typical-only Liberty and are estimates. The commits after
`28c21cc` change only documents, records, pictures and the size table; on
commit `a992c52` a build from an empty folder (rebuild-01, record in
`runs/rebuild-01.rst`) gave the same four GDS files byte for byte, SIGNOFF
PASS for all eight names with the same figures, and every project check
passing.

| item | target | revision A | revision B | runs |
|---|---|---|---|---|
| core clock, grade 900, SS, 5% OCV, 33 ps | 1111 ps | slice setup +155.4 ps, hold +11.5 ps; top setup +180.0 ps, hold +13.1 ps | slice +131.5 ps, +11.2 ps; top +174.0 ps, +12.9 ps | the grade 900 runs |
| core clock, grade 1000 | 1000 ps | slice setup +96.9 ps, hold +11.5 ps; top setup +69.0 ps, hold +13.1 ps | slice +90.3 ps, +11.2 ps; top +63.0 ps, +12.9 ps | the grade 1000 runs |
| hold at FF, kept since release 1.0 | slice +9.4 ps, top +12.5 ps | as above | as above | all eight |
| flat timing across the levels, grade 900 | both modes at SS and FF, 40 ps between the levels' port registers | passes: setup +180.0 ps, hold +10.4 ps | passes: setup +174.0 ps, hold +11.1 ps | release-04, `make check` |
| flat timing, grade 1000 | the same at 1000 ps | passes: setup +69.0 ps, hold +10.4 ps | passes: setup +63.0 ps, hold +11.1 ps | release-04, `make check` |
| skew between the levels' port registers (release 1.2) | at most 28.1 ps at SS and FF | 27.8 ps at SS, 25.8 ps at FF (release 1.1: 36.1 and 22.7 ps) | 23.2 and 13.2 ps (26.8 and 26.5 ps) | release-04, flat timing at both grades |
| port register skew | 30 ps in a level at SS and FF; release 1.2: top at most 11.1 ps (A) and 13.1 ps (B) at SS, slice at most 14.1 ps (A) and 21.1 ps (B) | slice 13.1 ps (SS) and 13.9 ps (FF); top 3.5 and 10.6 ps | slice 11.5 and 9.5 ps; top 7.9 and 2.8 ps | release-04, `make check-clocks`, `check-clocks-top` |
| routed hold buffers (release 1.2) | top at most 1,368 (A) and 943 (B), slice at most 1,329 (A) and 1,295 (B) | slice 1,035, top 280 (release 1.1: 1,329 and 2,259) | slice 1,079, top 146 (1,295 and 2,049) | release-04, `make hold-classes`; by class in the specification's size table |
| flow against sign-off (release 1.2) | worst hold and setup within about 2 ps at each corner | within 1.4 ps at every grade and corner (hold at FF: slice -0.2 ps, top +0.1 ps), but where the 'tool:' row applies: the slice's setup at grade 900, 25.1 ps harder in the flow on output ports, and the top's hold at SS, 2.9 ps harder on the reset input | within 0.7 ps (hold at FF -0.7 and 0.0 ps), but the slice's setup, 24.5 ps harder at grade 900 and 11.7 ps at grade 1000, on output ports | release-04, `make correlation`, `make hold-agreement`, `make setup-agreement`; see below |
| throughput | 112.5 M headers/s a slice and 675 M in all at grade 900; 125 M and 750 M at grade 1000 | 112.51 and 675.07; 125.0 and 750.0 | same netlist | bench `workload` in every sign-off run |
| latency | 48 cycles at the slice, 50 at the top, spread 0, both grades | 48, 50, 0 | same netlist | bench `workload` |
| cells, slice | about 22,000 estimated; plan corrected to about 7,600 as placed | 6,592 at synthesis, 7,580 placed | 7,574 placed | release-04 |
| cells, top's own | about 13,000 estimated, kept in the plan | 11,025 at synthesis, 14,232 placed | 14,286 placed | release-04 |
| cells, design as placed | about 145,000 and 54 SRAMs estimated; plan corrected to about 60,000 and 54 SRAMs | 59,712 and 54 SRAMs | 59,730 and 54 SRAMs | release-04 |
| outline (goals on die area) | slice at most 9,563.6 um2, top at most 72,600.3 um2, unchanged at grade 1000 | slice 119.664 x 79.920 um (50.1% placed), top 144.720 x 501.660 um | slice 113.616 x 79.920 um (52.8%), top 138.672 x 501.660 um | the grade 900 slice runs |
| static IR drop, grade 900 | slice 0.75%, top 2.25%, 3% in all | slice 0.51% VDD, 0.48% VSS; top 1.74%, 1.66% | slice 0.51%, 0.48%; top 1.16%, 0.86% | the grade 900 runs |
| static IR drop, grade 1000 | the same | slice 0.57%, 0.54%; top 1.93%, 1.84% (2.50% with the slice) | slice 0.57%, 0.54%; top 1.29%, 0.95% | the grade 1000 runs |
| power at TT | (none set) | slice 55.91 mW, classifier 336.93 mW; at grade 1000 62.02 mW and 373.76 mW | slice 55.91 mW, classifier 337.03 mW; 62.03 mW and 373.87 mW | the eight sign-off runs |
| logic and clock power at TT (release 1.2) | before and after | slice logic 3.38 mW and clock 0.75 mW (release 1.1: 3.41 and 0.75 mW); top's own 0.86 mW and 0.64 mW (1.08 and 0.60 mW); grade 1000 in `runs/release-04.rst` | slice 3.38 mW and 0.76 mW; top's own 0.79 mW and 0.75 mW | slice-a, top-a and their grade 1000 runs; release 1.1 from release-03's power runs |
| SLVT share | at most 35% of cells | slice 1.6%, top 5.6%, design 2.5% | slice 2.7%, top 5.9%, design 3.5% | release-04 |
| scan | every flip-flop on a chain, chains shift | 8 slice chains, 52 at the top, all shift | same | release-04 |
| pins of B against A | west, north, south unchanged, east with the edge | | passes at both levels | release-04 |
| DRC | no marker; release 1.2: at least release 1.0's coverage (slices 64 and 66 of 96, tops 283 and 263 of 765 and 714) | no marker; slice 66 of 96 windows, top 289 of 765 | no marker; slice 66 of 96, top 271 of 714 | the eight sign-off runs and `make drc-draws` (drc-03) |
| mutants caught | (sign-off's bar) | slice 96.7% (29 of 30, and 20 of 20 control) at both grades; top 90.0% (27 of 30, 18 of 20), the survivors explained in the specification | same | the eight sign-off runs |
| sign-off | SIGNOFF PASS at every level, A and B, both grades, with the release bars | slice PASS and top PASS at both grades | slice PASS and top PASS at both grades | the eight release runs |

## Release 1.2

Release 1.2, the hold and clock recovery, is built from commit `28c21cc`
(release-04). Its RTL, testbenches, model, limits, outlines, floorplan and
grid are those of release 1.1; its clock trees, repair settings and the
flow's last stages are new, and the layouts are built again from them. Its
first release build, release-03 on `dfdfb9e`, repaired hold on the router's
extraction with margins of 15 and 17 ps. Release 1.1 is commit
`cb5674a` (grade 1000 tops from `abd3019`, run release-02), and release 1.0
is commit `8f811bd` (release-01).

Closed:

- Diagnosis (recovery-01): release 1.1's routed hold buffers by class, with
  the skew or margin behind each class, and the flow's routed worst slacks
  beside sign-off's. Top B's 2,049 were mostly on the slices' outputs into
  the merge (1,315) and on scan (576), placed by the repair on the global
  routes, which timed the merge's registers about 18 ps later than the
  routed extraction did.
- Clock between the levels: the top's tree places the slices' port
  registers against the top's registers that meet them, the slice's tree moves
  late port registers onto early leaves, and on the routed extraction a
  clock ECO swaps the flavour of the clock buffers at both ends of each
  level's port register window (specification, section Clocks and resets).
  The first release build left A's skew between the levels at 29.3 ps in flat
  timing (recovery-10): the router reads the slices' clock 12.4 ps (A) and
  3.3 ps (B) earlier than flat timing on sign-off's extraction, so the top's
  tree and its skew ECO now aim the slices' port registers 12 ps ahead of
  the top's (recovery-11). Every skew target of the release is met: see the
  table (A's skew between the levels, 27.8 ps at SS, is 0.3 ps inside it).
- Routed repair: the flow's last timing repair runs on the routed database
  as a scripted stage (`5_route`, `flow/eco.tcl`, `tools/eco_timing.tcl`
  and `tools/eco_open_hold.tcl`): the router's routed repair mends setup and
  limits, then hold is repaired round by round on the open extractor's
  parasitics (`flow/open_extract.tcl`), the same extraction that the routed
  reports and the hand-off SPEF read. The router's own extraction read hold
  up to 4.94 ps kinder than sign-off's, and none of its settings mended that
  (recovery-08, recovery-12, recovery-13). The flow's constraints differ from
  sign-off's only in the period: the headers' 10 ps is gone. Hold repair on
  the global routes is off.
- Hold margin: derived in the specification (section Hold margin) from the
  measured disagreement between the flow's and sign-off's hold slack of each
  endpoint, at most +1.05 ps in the slices and +0.12 ps at the tops: 11 ps
  in the slice and 13 ps at the top (`make hold-agreement`, recovery-12,
  release-04).
- Correlation: the flow's routed worst slack agrees with sign-off's within
  1.4 ps at every level, revision, grade and corner (`make correlation`,
  release-04), but where the 'tool:' row below applies.
- Hold buffers, routed: 1,035, 1,079, 280 and 146, within every target, by
  class before and after in the specification's size table and in
  `runs/release-04.rst`.
- Kept: SIGNOFF PASS for all eight names with the release bars, hold at FF
  above +9.4 ps in the slices and +12.5 ps at the top, setup at both grades,
  static drop within the shares, SLVT share, cell counts, scan through all
  52 chains, four-state, taps, utilization, pins of B against A and the
  crossings.
- Power: the logic and clock power of the slice and of the top's own logic
  at TT, at both grades, before and after, in the table and in
  `runs/release-04.rst`: against release 1.1 the classifier draws 0.34 mW
  less at grade 900 and 0.38 mW less at grade 1000.
- Hand-off SDC: `make handoff` writes each grade's mode constraints with the
  reference pins that sign-off resolved, and `make check-handoff-sdc` reads
  them in a plain timer (see [doc/integration.rst](doc/integration.rst)).
- DRC: further draws of the release layouts (drc-03): slices 66 and 66 of
  96 windows, tops 289 of 765 and 271 of 714, no marker, each at or above
  release 1.0's coverage.

Open (`signoff/pending` lists it; no sign-off check fails):

- Reference pins, a 'tool:' row (`correlation-output-reference`): sign-off's
  timer reads the clock at an output delay's reference pin on the data
  path's own side (late at setup, early at hold) with no reconvergence
  credit, where the router's timer reads the capture side. On the same
  parasitics the flow reads the slices' output ports about 25 ps and the
  tops' about 55 ps harder at setup, which makes the slices' worst setup
  25.1 and 24.5 ps apart at grade 900. The two branches of sign-off's port
  budget helper also pick different reference registers beside the mean,
  which reads top A's reset input 2.9 ps harder in the flow at hold at SS.
  Sign-off's side is the optimistic one; the flow's constraints may differ
  from sign-off's only in the period, so the flow can't remove either. What
  stands in: `make setup-agreement` lists output ports apart, the flow's
  routed report counts from the early side, and `make check-flat-timing`
  times the paths that meet those budgets across the levels without
  reference pins. Tried again on sign-off 1.6d's reports of rebuild-01: both
  cases read as before.

These weaknesses are known and written down, none of them failing a check:

- Top A's setup at grade 1000 fell from +94.1 ps (release-03) to +69.0 ps,
  since the top was placed again on the slices' new views; it is met, and
  top B's rose from +56.7 to +63.0 ps. The slices' rose from +72.5 and
  +73.7 ps to +96.9 and +90.3 ps, their reset input no longer carrying
  hold buffers.
- A's skew between the levels, 27.8 ps at SS, is 0.3 ps inside its
  28.1 ps target (23.6 ps in release-03); the slices' port registers lie
  5.0 to 11.5 ps (A) and 0.2 to 6.6 ps (B) ahead of the top's at SS, from
  the 12 ps lead of recovery-11, which was not tuned again for the new
  placement.
- Flat hold at FF fell from +11.6 ps to +10.4 ps (A, the reset input into
  `core_rst_q`) and +11.1 ps (B); flat timing has no hold bar of its own,
  and the tops' sign-off reads +13.1 and +12.9 ps.
- Top A's own logic power rose by 52 uW against release-03, with 120 fewer
  hold buffers, and its clock power fell by 77 uW; both came with the new
  placement, and the cause was not looked into.
- The slices' Liberty views are still written on the router's extraction,
  not the open extractor's; flat timing, which reads the slices' routed
  netlists and sign-off's parasitics instead, agrees with the tops' sign-off
  on setup at SS to 0.1 ps.
- The figures in `runs/signoff.csv` were recorded on the development build
  of `61a9952` by the sign-off checks that give them; the release runs
  judged them again.
- The mutants check leaves one survivor a slice and five at the top, at
  both grades; the specification's verification section gives, for each, why
  no legal input shows it at a port.
- Every figure through an SRAM rests on its typical-only view.
- Release 1.0's commit was not built again. Its sign-off lock check fails on
  it, since the specification's locked files gained the grade 1000 limits
  after it. Release 1.1's revision A layouts were built again from
  `5a07149` for release-03's power comparison, and gave release-02's power
  to the microwatt; release-04's comparison uses those runs.

`signoff` is the project's sign-off and a required tool; where it cannot
serve the design, the item stays open in `signoff/pending` with a reason that
starts with 'tool:'. One such row is open, `correlation-output-reference`:
sign-off reads the clock at a port's reference pin on the optimistic side
(see Release 1.2, Open), and `make setup-agreement`, the flow's routed
report and `make check-flat-timing` stand in for it.

To rebuild it, check out the commit into a fresh folder, give it an empty
build folder (`build/` may be a link to a folder outside the checkout) and run

    make signoff

It synthesizes both levels, builds both revisions' layouts side by side, signs
off the slices at both grades one after the other and then the four tops side
by side, gathers the hand-off views and runs every project check of each
revision. It took 1 hour 23 minutes on the 15 cores of the build machine, from a
fresh clone of `28c21cc` with an empty build folder and an empty `HOME`, with
the release bars (release-04), while further DRC draws ran beside it at a
lower priority; on a later build machine, with the development bars, it took
2 hours 26 minutes from an empty build folder on `a992c52` (rebuild-01). The release bars are applied with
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
sign-off's early constraint checks on both levels at both grades. It took 10 minutes on 8 threads
on a clean clone of `113597b` with an empty `HOME`.

`make drc-draws DRC_SEEDS="2 3"` runs further draws of sign-off's DRC windows
on all four layouts, and `scripts/drc_windows.py` counts the windows that a
set of runs covered. `make size-table` writes the size of each unit into the
specification. `make hold-classes REV=a` counts the routed hold buffers of both
levels by class, with the skew and hold requirement behind each class, and
`make correlation` sets the flow's routed worst slacks beside sign-off's,
`make hold-agreement REV=a` the flow's routed hold slack of each endpoint
beside sign-off's, with the hold margin that it gives, and `make
setup-agreement REV=a` the same for setup at SS, with output ports apart;
with `AGREEMENT_PARASITICS=signoff` the last two time the flow's session on
sign-off's own extraction of the layout. They write into
`build/checks/`. Other targets: `make sim` (both benches), `make synth`,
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
