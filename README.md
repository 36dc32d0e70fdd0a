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

Figures come from the release build, run release-01 (record in
`runs/release-01.rst`), on commit `8f811bd`: the layouts and project checks
of one `make signoff` from an empty build folder, and the release sign-off
runs slice-a-13, slice-b-04, top-a-11 and top-b-04 (`signoff run --release`).
Commit `8f811bd` holds the design, constraint, flow and sign-off files of
`d3d3f60`, on which the slices' runs ran, and adds the tops' recorded figures
in `runs/signoff.csv`.
Figures that involve the SRAMs rest on their typical-only Liberty and are
estimates.

| item | target | revision A | revision B | runs |
|---|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 900 MHz (1111 ps) | slice setup +114.5 ps, hold +9.4 ps; top setup +132.7 ps, hold +12.5 ps | slice +158.5 ps, +11.9 ps; top +156.8 ps, +12.5 ps | slice-a-13, slice-b-04, top-a-11, top-b-04 |
| flat timing across the levels | both modes at SS and FF, 40 ps between the levels' port registers | passes, setup +132.7 ps, hold +9.4 ps; 28.1 ps (SS) and 31.4 ps (FF) between the levels | passes, setup +156.0 ps, hold +11.9 ps; 35.6 and 24.4 ps | release-01 |
| throughput | 112.5 M headers/s a slice, 675 M in all | 112.51 and 675.07 | same netlist | bench `workload` in every sign-off run |
| latency | 48 cycles at the slice, 50 at the top, spread 0 | 48, 50, 0 | same netlist | bench `workload` |
| cells, slice | about 22,000 estimated; plan corrected to about 7,600 as placed | 6,592 at synthesis, 7,570 placed | 7,579 placed | release-01 |
| cells, top's own | about 13,000 estimated, kept in the plan | 11,025 at synthesis, 14,116 placed | 14,250 placed | release-01 |
| cells, design as placed | about 145,000 and 54 SRAMs estimated; plan corrected to about 60,000 and 54 SRAMs | 59,536 and 54 SRAMs | 59,724 and 54 SRAMs | release-01 |
| outline (goals on die area) | slice at most 9,563.6 um2, top at most 72,600.3 um2 | slice 119.664 x 79.920 um (52.0% routed), top 144.720 x 501.660 um | slice 113.616 x 79.920 um (54.5%), top 138.672 x 501.660 um | slice-a-13, slice-b-04 |
| static IR drop | slice 0.75%, top 2.25%, 3% in all | slice 0.69% VDD, 0.66% VSS; top 1.75%, 1.66% | slice 0.64%, 0.54%; top 1.16%, 0.86% | the four sign-off runs |
| power at TT | (none set) | slice 55.99 mW, classifier 337.38 mW | slice 55.97 mW, classifier 337.24 mW | the four sign-off runs |
| SLVT share | at most 35% of cells | slice 1.1%, top 6.6%, design 2.4% | slice 0.5%, top 6.9%, design 2.0% | release-01 |
| port register skew | 30 ps in a level, SS and FF | slice 14.1 and 16.0 ps; top 11.1 and 6.6 ps | slice 22.0 and 17.0 ps; top 13.1 and 7.8 ps | release-01 |
| scan | every flip-flop on a chain, chains shift | 8 slice chains, 52 at the top, all shift | same | release-01 |
| pins of B against A | west, north, south unchanged, east with the edge | | passes at both levels | release-01 |
| DRC | no marker | none; windows covered: slice 64 of 96 (drc-01, same layout), top 221 of 765 | none; slice 66 of 96, top 212 of 714 | the four sign-off runs, drc-01, release-01's draws |
| mutants caught | (sign-off's bar) | slice 96.7%, top 90.0%; survivors explained in the specification | same | the four sign-off runs |
| sign-off | SIGNOFF PASS at every level, A and B, with the release bars | slice PASS, top PASS | slice PASS, top PASS | slice-a-13, slice-b-04, top-a-11, top-b-04 |

## Release 1.0

Release 1.0 is built from commit `8f811bd`. Its design, constraint, flow and
sign-off files are those of the commit that carries this README, which adds
only records, documents and the size table's generator. The RTL was frozen at
commit `f373f2c` and changed once since, for a case of the plan's second
review (a 40-bit counter cleared by two writes under traffic kept a carry into
bit 32), in commit `0e39520`.

Closed:

- All four levels pass sign-off with `--release` (slice-a-13, slice-b-04,
  top-a-11, top-b-04), and every project check passes in both revisions:
  flat timing on the sign-off parasitics, taps, scan shift through all 52
  chains, four-state, SLVT, utilization, cells, clock skew and the pin
  comparison (release-01).
- The top's DRC failure of the earlier runs (the M4 width rule at the entry
  memories' supply vias) is fixed in the slice's grid, and the scan chains
  are stitched in the tree's order (closure-01).
- The top's port register skew in revision A, 34.5 ps in clean-02, is now
  11.1 ps: groups of port registers that the tree clocks early get a delay
  buffer of their own before the slice trunk is balanced. The skew between
  the levels fell from 39.6 to 28.1 ps in A (35.6 ps in B).
- The cell counts of the requirements were estimates. With every unit at its
  specified size the plan is corrected to the measured size, about 7,600
  cells a slice as placed and about 60,000 with 54 SRAMs for the classifier,
  and `make check-cells` holds the counts within 10% of it. No logic is added
  and no unit cut; `NUM_COUNTERS` stays 44 (specification, section Size and
  threshold voltages).
- Hand-off views of both levels and both revisions (`make handoff`, see
  [doc/integration.rst](doc/integration.rst)): LEF, Liberty at SS, FF and TT,
  GDS, netlist, SPEF, SDC by mode, the sign-off report and the pin
  comparison of B against A.

Open: `signoff/pending` is empty, so no check fails and no item is waived.
`signoff` is the project's sign-off and a required tool; where it cannot
serve the design, the item would stay open in `signoff/pending` with a reason
that starts with 'tool:', and no such row is open. These weaknesses are known
and written down, none of them failing a check:

- DRC has seen 221 of top A's 765 windows and 212 of top B's 714, in the
  sign-off runs' draws and one more with `make drc-draws` (release-01), and
  64 and 66 of the slices' 96 (drc-01, on the same slice layouts).
- Skew between the levels is 35.6 ps in revision B at SS against 40 ps; B's
  port register delays moved it little, since three groups were taken back
  as too slow.
- Slice A's drop is 0.69% against 0.75%, and its hold at FF +9.4 ps, a key
  memory input.
- Three of B's slice port registers (`sts_error`, `cfg_addr_q1[2]`,
  `cfg_ready`) sit 34 to 50 um from any early leaf and are not moved, and the
  moves and the top's port register delays are timed on the placement's
  estimate.
- The mutants check leaves one survivor a slice and five at the top; the
  specification's verification section gives, for each, why no legal input
  shows it at a port.
- Every figure through an SRAM rests on its typical-only view.

To rebuild it, check out the commit into a fresh folder, give it an empty
build folder (`build/` may be a link to a folder outside the checkout) and run

    make signoff

It synthesizes both levels, builds both revisions' layouts side by side,
signs off both slices and then both tops, runs every project check of each
revision and gathers the hand-off views. It took 75 minutes on the 15 cores of
the build machine, from a fresh clone of `8f811bd` with an empty build folder
and an empty `HOME`, and gave the figures above, every one of sign-off's
figures equal to release-01's (`runs/release-01.rst`). The release bars
are applied with `make signoff-revisions SIGNOFF_FLAGS=--release` once
`runs/signoff.csv` holds the build's figures, since a release run cannot
record them (`SIGNOFF_FLAGS=--record`, in a run of its own).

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

`make drc-draws DRC_SEEDS="2 3"` runs further draws of sign-off's DRC windows
on all four levels, and `scripts/drc_windows.py` counts the windows that a
set of runs covered. `make size-table` writes the size of each unit into the
specification. Other targets: `make sim` (both benches), `make synth`,
`make route-slice views-slice route-top views-top` with `REV=a` or `REV=b`,
`make check` (the project's own checks), `make handoff` and `make help`. A
layout stage is redone when the content of one of its inputs changes.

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
