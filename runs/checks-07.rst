checks-07: taps, supply landings, pins of B against A, scan shift of the top
===========================================================================

Four checks of the project's own were added or mended after the second review
of the plan and the open items of the first full pass. Each was run on the
routed layouts of slice-a-11, slice-b-01, top-a-08 and top-b-01, and each was
seen to fail on a broken input.

Well taps (``make check-taps``, ``check-taps-routed``). The review expected
rows narrower than 14 um between macros to have no tap. Rows are cut at every
macro, and the tap placement puts a tap at both ends of every row segment,
however short, and every 25 um along it::

    Tap check of build/slice/a/final/cls_slice.def: 1132 row segments, 1132 holding cells, 30023 cells
    PASS tapped segments: every segment that holds a cell holds a TAPCELL_ASAP7_75t_*
    PASS tap reach: farthest cell 24.570 um from a tap of its segment (_09491_, limit 25.0 um)
    Tap check of build/top/a/final/cls_top.def: 3716 row segments, 3716 holding cells, 61066 cells
    PASS tap reach: farthest cell 8.046 um from a tap of its segment (FILLER_1506_2528, limit 25.0 um)

Revision B passes alike (slice farthest cell 24.7 um, top 3,716 segments).
The narrowest segments that hold cells are 8.0 um wide. With the two taps of
one such segment turned into fillers (``make check-taps-broken``), the check
fails::

    break_taps: replaced 2 taps from ROW_127_3 (7.992 um wide)
    FAIL tapped segments: 1 segments hold cells and no tap, such as ROW_127_3

Supply landings (``make check-landings``). Every M4 shape of the slice's
supply nets that touches an entry memory's M4 supply pin lies inside that
pin: 352 shapes on 32 pin shapes of 2 memories, in both revisions. With the
pins shrunk by 10 nm (``LANDINGS_BREAK=1``) all 352 fail. The check stands in
for sign-off's rule M4.W.3 at the top, which counts these landings there but
not in the slice (``signoff/pending``).

Pins of B against A (``make check-pins``)::

    check: pins of slice B against A
    compare: west   129 pins,    0 moved
    compare: north    2 pins,    0 moved
    compare: east   200 pins,  200 moved
    Pin comparison: PASS
    check: pins of top B against A
    compare: west   774 pins,    0 moved
    compare: north  105 pins,    0 moved
    compare: south   89 pins,    0 moved
    compare: east    67 pins,   67 moved
    Pin comparison: PASS

Every east pin moved 6.048 um west with the edge, with its layer and y kept.
With one west pin of the slice's B moved (``PINS_BREAK=1``)::

    FAIL pin hdr_data[5]: A M4 (0, 11904, 84, 11928) on west, B M4 (0, 987, 84, 1011) on west
    Pin comparison: FAIL, 1 items

Scan shift of the top (``make check-scan-top``). The first full pass left this
check failing, because the register-file model's read-write collision check
fired on the random enables and addresses of a shift. Shift runs now give the
model ``+scan_shift``, which keeps that functional check off. All 52 chains
of the routed top-a shift correctly::

    PASS scan flops: 15917 of 15917 on a chain
    PASS clock gates: 220 of 220 pass every shift clock with scan_en high
    Scan check: PASS, 52 chains of 90 to 934 flops, 15917 flops, 0 items failed

The slice's check still fails on a broken chain (``SCAN_BREAK=chain``:
``Scan check: FAIL, 8 chains of 135 to 272 flops, 1899 flops, 3 items
failed``).
