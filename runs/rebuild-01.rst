rebuild-01: the development build of release 1.2's layouts, built again from an empty folder
============================================================================================

A new build machine held no build folder. On commit ``a992c52``, whose
changes after ``28c21cc`` (release-04) are documents, records, pictures and
the size table, one ``make signoff THREADS=8`` (development bars, no
``--release``) ran from an empty build folder. It started at 03:55 and ended
at 06:21 UTC with ``make signoff: every step passed``: synthesis, both
revisions' layouts side by side (about 7 minutes), the four slices one after
another, the four tops side by side, the hand-off views and every project
check of both revisions.

Layouts
-------

The four GDS files of ``build/LEVEL/REV/final`` are byte for byte release-04's
(``md5sum``: slice A ``a3c8701f``, slice B ``f50486fb``, top A ``8a0b0130``,
top B ``4a816ff0``), so every figure of release-04 and drc-03 holds for them.

Sign-off
--------

::

    SIGNOFF PASS slice-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice1000-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice1000-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top1000-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top1000-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's ``record`` check passed (17 or 20 items against
``runs/signoff.csv``). The figures equal release-04's: setup at SS +155.4,
+131.5, +96.9, +90.3, +180.0, +174.0, +69.0 and +63.0 ps, hold at FF +11.5,
+11.2, +11.5, +11.2, +13.1, +12.9, +13.1 and +12.9 ps, power at TT 55.906,
55.913, 62.019, 62.026, 336.93, 337.03, 373.76 and 373.87 mW (slice-a,
slice-b, slice1000-a, slice1000-b, top-a, top-b, top1000-a, top1000-b).
``make correlation`` on this build gives release-04's table.

The 'tool:' row, tried again
----------------------------

Sign-off (``signoff --version``: 1.6d) was run again on these layouts, and
its reports were read for the two cases of the row
``correlation-output-reference``:

- Slice A, func, SS, ``timing/func/SS/setup.rpt``: the worst path ends at the
  output port ``cfg_ready`` with +155.4 ps. Its capture side is timed to the
  reference pin ``u_slice_config.g_mask[2].mask_word[36]/CLK`` at 201.8 ps
  after the edge, with the shared root buffer ``clkbuf_0_core_clk`` at
  35.7 ps on both sides and a clock reconvergence pessimism of 0. The flow's
  routed report (``final/timing.rpt.func-slow.setup``) takes
  ``u_ingress.key_high[49]/CLK`` as reference, at 169.0 ps on early delays
  (root buffer 35.6 ps against 41.1 ps at launch) with 7.81 ps of credit, and
  gives +130.4 ps: 25.0 ps apart, as in release-04.
- Top A, func, SS, hold: the reset input ``core_rst_n`` into ``core_rst_q``.
  Sign-off's constraints take ``u_action_counters.g_counter[43].value[5]/CLK``
  as reference (+25.8 ps), the flow's routed report
  ``g_counter[23].value[21]/CLK`` (+22.9 ps): 2.9 ps apart, as in release-04.

Both behaviours are as before, so the row stays open.

Timing views, one corner a session
----------------------------------

The flow writes each level's Liberty view in a session with one corner's
libraries (``flow/views.tcl``, one run for ``ss``, ``ff`` and ``tt``) from
constraints without ``set_driving_cell``. In slice A's views the clock to
``res_valid`` arc reads 160 to 290 ps in ``cls_slice_ff.lib``, 210 to 400 ps
in ``cls_slice_tt.lib`` and 298 to 600 ps in ``cls_slice_ss.lib`` (first rows
of the tables), so the fast view holds the fast corner's delays.
