checks-02: scan shift through the routed slice
==============================================

``make check-scan-slice`` traced and shifted the routed netlist of revision A
(``build/slice/final/cls_slice.v``), whose chains the flow stitches by location
after global placement. The trace found eight chains of 271 and 272 flops on
``core_clk``, 2,171 flops in all, which is every flop of the slice, in the same
order as the flow's own list (``scan_chains.txt``). Each chain runs from
``scan_in[k]`` through a port buffer to its flops and back out through a buffer
to ``scan_out[k]``. The simulator started from X with ``scan_en`` high and
shifted at 100 MHz. Every chain gave its first known bit after exactly its
length, and each following bit matched the pattern, inverted once a flop since
the SDFH cells have only a QN output. All 26 clock gates gave a clean pulse on
every shift clock.

The RVT cells use the platform's models. The platform ships none for LVT and
SLVT, so ``scripts/liberty_models.py`` writes them from the Liberty functions
into ``build/checks/models``. The routed slice has 758 LVT and SLVT cells of 72
kinds, 16 of them scan flops (``SDFHx1`` in both flavours) that sit on the
chains and shift correctly.

::

    PASS chain 0: 271 flops on core_clk, as the flow lists them, first bit out after 271 cycles, 66 of 66 bits right
    PASS chain 2: 272 flops on core_clk, as the flow lists them, first bit out after 272 cycles, 65 of 65 bits right
    PASS clock gates: 26 of 26 pass every shift clock with scan_en high
    PASS scan flops: 2171 of 2171 on a chain
    Scan check: PASS, 8 chains of 271 to 272 flops, 2171 flops, 0 items failed

Failing inputs
--------------

Two broken copies of the same netlist are written under ``build/checks`` by the
make option ``SCAN_BREAK``. Both fail, the first in the trace and the second in
the simulation, where the trace alone would have passed.

========================  ==============================================================  ==============
``SCAN_BREAK``            netlist copy                                                    result
========================  ==============================================================  ==============
(none)                    routed netlist as written                                       PASS
``chain``                 the scan input of chain 0's middle flop moved onto chain 1      FAIL, 3 items
``gate``                  one clock gate's test enable tied to 0                          FAIL, 3 items
========================  ==============================================================  ==============

::

    FAIL chain 0: chain stops after 135 flops, u_pu_2.timestamp[5]$_DFF_P_ reaches no scan input and no scan_out
    FAIL chain 1: chain forks after 135 flops, u_ingress.hdr_data_q1[30]$_DFF_P_ reaches
        u_ingress.hdr_data_q1[13]$_DFF_P_, u_ingress.hdr_data_q1[42]$_DFF_P_
    FAIL scan flops: 1899 of 2171 on a chain

    FAIL chain 1: 271 flops on core_clk, as the flow lists them, no bit out, 0 of 66 bits right
    FAIL chain 2: 272 flops on core_clk, as the flow lists them, no bit out, 0 of 65 bits right
    FAIL clock gates: 25 of 26 pass every shift clock with scan_en high, not u_exact_match.g_valid[0].u_valid_gate.u_icg

The first run of the gate fault passed the gate item, because a gate whose
latch holds X rises from 0 to X on every clock, which is a posedge. The bench
now counts only rises to a known 1.

Not checked
-----------

The top is not stitched yet. ``make check-scan-top`` on the placed top and the
routed slice fails on top chains 0 to 3, which end at no flop, and on the
3,047 top flops that no chain reaches. The 48 slice chains pass through the
top's netlist, each inside its own slice. Capture and ATPG patterns are not
simulated, and shift timing is sign-off's (mode ``shift``).
