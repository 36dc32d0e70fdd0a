grade1000-02: the flow at 1000 ps, with release 1.0's grid
==========================================================

Both levels of both revisions were laid out again from the same netlists with
the flow's constraints at 1000 ps and the slice's east data budget of 602 ps
(``constraints/slice_flow.sdc`` and ``top_flow.sdc`` as in commit ``e918ace``),
and the slice's power grid of release 1.0. Hold repair ran as in release 1.0.
The flow's routed timing report, on its own extraction::

    level    grade 900 setup SS   grade 1000 setup SS   hold FF
    slice a       +93.1 ps             +49.5 ps          +11.4 ps
    slice b      +123.5 ps             +58.7 ps          +14.3 ps
    top a        +152.5 ps             +41.5 ps          +14.4 ps
    top b        +166.0 ps             +55.0 ps          +13.8 ps

Sign-off's timing, power and drop of slice A at grade 1000 (``slice1000-a``,
``--only slack,power,ir``) gave setup +67.5 ps, hold +11.9 ps and 61.96 mW,
and failed the drop::

         drop/VDD: 0.71314 % (at most 0.75), 4.99 mV at u_header_buffer.u_bank_3.u_macro_clock_buffer (95.364, 78.03)
    fail drop/VSS: 0.76986 % (at most 0.75), 5.39 mV at u_header_buffer.u_bank_2.u_macro_clock_buffer (95.364, 2.16)

Decided: the target of 1000 ps closes timing at every level with margin, and
the drop at the banks' clock buffers does not follow placement, so the grid
must change (grade1000-03). Not run: every other sign-off check, and the other
levels' sign-off.
