top-a-02: scan enable paths in the layout constraints
=====================================================

The placed top meets the core clock by 88.0 ps on every path that does not
start at ``scan_en``. Its worst is a 40-bit action counter
(``u_action_counters.g_counter[26].value[0]`` to ``value[38]``, 26 cells).
Strip utilization is 29% (2,393.0 um2 of cells in 16.4 x 501.1 um), 85.1% of
the core with the slices.

All misses start at ``scan_en``, which the layout constraints time in both
clock domains at the full core clock::

    path group core_clk: worst slack -92.1 ps, scan_en -> u_slice_1/scan_en
    path group pclk: worst slack -482.5 ps, scan_en -> u_apb_slave.command_address[15]$_DFFE_PP_/SE

The pclk group misses because an input delay on ``core_clk`` makes ``scan_en``
a crossing into the APB flops with a 1 ps setup window (edges 9,999 and 10,000
ps), and the 1 ns bound on crossings applies to register starts only. The
core_clk group misses because the slice view asks 631 ps of setup at its
``scan_en`` pin, its own tree under the slice's layout constraints, and
``scan_en`` launched on ``pclk`` reaches it 1 ns later. Neither path exists in
the functional mode, where ``scan_en`` is held at 0, or in shift, where both
clocks run at 10 ns. The constraints of the layout flow decide the fix, for
example a multicycle or a bound on ``scan_en`` alone, with a written reason.

Not run here: hold at the fast corner, the clock tree, and the scan chains,
which are not stitched yet. The 48 top scan outputs of the slices' chains have
no path until then and are left out of the flow's check by name.

``signoff run signoff/top.toml --early build/top/place/cls_top.def`` passes
lock, placement (taps on all 16,472 cells), exceptions, constrained and sdc,
and notes the same 48 scan pins without a driver.
