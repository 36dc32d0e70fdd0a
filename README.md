# Mosbach-CLS packet classifier

The classifier looks up every unified packet header of a 400 GbE monitoring
adapter and returns a 64-bit result (rule ID, action, arrival timestamp) a
fixed 50 cycles after the header's first beat. It is built in ASAP7 at
900 MHz from six copies of one hardened lookup slice (`cls_slice`), stacked
in one column, and a top (`cls_top`) that merges their results, counts
actions and holds the APB register interface. A slice takes one header every
8 cycles: an exact match in a two-way hashed table of 128 rules, then a
program of up to eight compare-and-branch instructions on the header's
32-bit fields, run by one of four processing units.

![Routed slice, 119.7 x 79.9 um](doc/images/slice_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`),
made from the RTL of commit `f373f2c`, which is frozen, and the layout
scripts of commit `de73ced`. Figures that involve the
SRAMs rest on their typical-only Liberty and are estimates.

| item | target | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 900 MHz (1111 ps) | slice setup +88.0 ps, hold +12.6 ps; top setup +132.7 ps, hold +11.2 ps (flow report) | slice-a-10, top-a-06 |
| placed timing at SS | within 5% of the period | slice +143.1 ps, top +92.0 ps (44 counters) | slice-a-05, top-a-04 |
| throughput | 112.5 M headers/s a slice, 675 M in all | 112.51 and 675.07 | bench `workload` |
| latency | 48 cycles at the slice, 50 at the top, spread 0 | 48, 50, 0 | bench `workload` |
| cells, slice | about 22,000 | 6,592 at synthesis, 7,598 placed | slice-a-10, checks-04 |
| cells, top's own | about 13,000 | 13,132 at synthesis with 44 counters | top-a-04 |
| cells, design as placed | about 145,000 and 54 SRAMs | 62,026 and 54 SRAMs | checks-04 |
| action counters | 32 to 64, top nearest 13,000 | 44 | `make cells` trials |
| slice outline | 1.5 to 1 at 50% | 119.664 x 79.920 um, 50.1% placed, 52.2% routed | slice-a-05, slice-a-09 |
| static IR drop | slice 0.75%, top 2.25% | slice 0.51% VDD, 0.58% VSS; top passes sign-off | slice-a-10, top-a-07 |
| SLVT share | at most 35% of cells | slice 1.1% | slice-a-09 |
| port register skew | 30 ps in the slice, 40 ps across levels | 10.8 ps; 19.8 ps flat | slice-a-09, top-a-06 |
| sign-off | SIGNOFF PASS at every level, A and B | slice-a PASS; top-a SIGNOFF FAIL on structure and drc (open items in `signoff/pending`); revision B not built | slice-a-10, top-a-07 |

## Status

Revision A of the slice is signed off (SIGNOFF PASS, run slice-a-10).
Revision A of the top is routed, with its GDS and a full sign-off run
(top-a-06, which failed on five checks), and a second whole run (top-a-07,
SIGNOFF FAIL) that fails only on the unread `apb_penable` and on M4 markers
inside the slices' entry-memory pins, which sign-off counts at the top but
not at the slice (a 'tool:' row). The top is not signed off, and its open items stand
in `signoff/pending`. The design is therefore not signed off. Revision B, the
hand-off views and the pin comparison of B against A are not built yet.

The cell counts stay well below the plan's estimates, because the RTL as
specified needs about a third of the slice's estimated logic. No logic is
added to reach a size.

The RTL is frozen at commit `f373f2c`. From there on an RTL change needs a
reason from a report, a review or a failing test.

`signoff` is the project's sign-off and a required tool. Where it cannot
serve the design, the item stays open in `signoff/pending` with a reason that
starts with 'tool:', and the project's smallest own check stands in
(none at present).

## Using the repository

Required tools: the sign-off command `signoff`, which judges every level and
is the only sign-off, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst) with their
versions and the steps they run, and OpenROAD, KLayout and Verilator. The
flow is OpenROAD-flow-scripts on the ASAP7 platform.

The test command, which continuous integration runs (`.ci/run`), is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both
levels, takes the slice through synthesis and placement with the floorplan
and scan check, proves the placed slice equal to the RTL, and runs sign-off's
early constraint checks on both levels. It takes about 10 minutes on 8
threads.

Other targets: `make sim` (both benches in the simulator), `make synth`,
`make place`, `make route-slice views-slice`, `make route-top`, `make check`
(the project's own checks) and `make help`. `build/` may be a link to a
folder outside the checkout.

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
