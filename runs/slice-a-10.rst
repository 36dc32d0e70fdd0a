slice-a-10: sign-off after the assertions were armed
====================================================

The top's first sign-off run failed gate simulation in every run, because the
top is simulated with the slices as their RTL, from random values and from
all ones. The slice's assertions were enabled by ``rst_n`` alone, which is
one at the first clock edge of an all-ones start, so the one-fetch check in
``cls_program_memory`` fired before any reset had acted::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones:
      %Error: cls_program_memory.sv:36: Assertion failed in
      cls_top_tb.dut.u_u_slice_0.u_program_memory

The four modules with assertions now keep a 16-bit register that only a reset
loads with a fixed value, and check only while it holds that value. Random
starts match it with a chance of one in 65,536 an instance, and all ones never
do. Synthesis removes the register, since only assertions read it, and the
synthesized slice is the same file as before (``cmp`` of the two netlists).
The slice bench passes from all ones and from three random starts in
Verilator.

The slice was signed off again on the same GDS with the changed RTL, because
the top's check of its levels needs the slice's run on the RTL that the top
holds::

    SIGNOFF PASS slice-a: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

All figures equal those of slice-a-09.
