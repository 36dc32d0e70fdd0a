top-a-03: scan enable setup left to the shift mode
==================================================

In top-a-02 every miss started at ``scan_en``, which the layout constraints
timed at the full core clock in both clock domains. The enable changes only
between shift and capture, and the shift mode times it at 10 ns against both
clocks, so the layout flow's constraints now leave its setup out
(``set_false_path -setup -from scan_en`` in the flow mode only) and keep its
hold for repair. The sign-off modes are unchanged: ``func`` holds the enable
at 0 and ``shift`` times it with its 2.5 ns budget.

The worst path is now an action counter's incrementer, 26 cells deep::

    path group core_clk: worst slack 130.6 ps,
      u_action_counters.g_counter[34].value[0] -> u_action_counters.g_counter[34].value[38]

==========  ============  ===========  ==========
run         WNS ps        TNS ps       hold ps
==========  ============  ===========  ==========
top-a-02    -482.5        -80,605.3    20.6
top-a-03    +130.6        0.0          20.6
==========  ============  ===========  ==========

The longest wires are the configuration and result nets to slice 5 at the
north end (up to 430 um, slack +282.7 ps). Not run here: hold at the fast
corner, the clock tree and the scan chains.
