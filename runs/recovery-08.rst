recovery-08: sign-off on recovery-07's layouts, and the hold margin derived again
================================================================================

Development sign-off of recovery-07's layouts (commit ``7b86895``, build of
recovery-07): slice-a and slice-b in full on 14 threads, then top-a and
top-b with ``--only slack`` on 7 threads each, side by side. The grade 1000
slices were stopped once the grade 900 slices showed the miss below (hold
does not depend on the period).

::

    SIGNOFF PASS slice-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======  ============  ============  =========================================================
run      setup SS      hold FF       worst hold path at FF
=======  ============  ============  =========================================================
slice-a  +154.5 ps     +8.8 ps       ``u_ingress.write_address[0]`` to ``u_header_buffer.u_bank_3.u_macro/waddr_in[0]``
slice-b  +132.9 ps     +8.8 ps       ``u_exact_match.key_address[10]`` to ``u_exact_match.u_key_1.u_macro/addr_in[2]``
top-a    +215.8 ps     +11.5 ps      ``hdr_data[487]`` to ``u_slice_3/hdr_data[103]``
top-b    +186.2 ps     +13.5 ps      ``hdr_data[125]`` to ``u_slice_0/hdr_data[125]``
=======  ============  ============  =========================================================

Every level passes sign-off, but slice A and B (+8.8 ps) and top A (+11.5 ps)
miss the hold that each level has kept at FF since release 1.0 (+9.4 ps and
+12.5 ps), although the flow read +12.1 ps and +15.1 ps after its routed
repair. The margins of 12 and 15 ps assumed that the flow's routed hold
agrees with sign-off's within 2 ps, as it did at the worst path of release
1.1 (recovery-01).

Agreement by endpoint
---------------------

A probe (the commands that ``make hold-agreement`` now runs) read every hold
endpoint under 30 ps in the router's timer on the flow's own extraction, and
set it beside sign-off's slack of the same endpoint at FF (its timing table,
``timing/func/FF/sta.tsv``). Flow less sign-off, for the endpoints under
20 ps in the flow:

=======  ====================  =================================  ==============================
level    endpoints             registers and ports                block pins
=======  ====================  =================================  ==============================
slice A  288                   median -0.14 ps, at most +1.75 ps  14 SRAM pins, at most +3.83 ps
slice B  321                   median +0.73 ps, at most +1.81 ps  18 SRAM pins, at most +4.94 ps
top A    804                   (all at slice pins or registers)   at most +4.03 ps (slice 3's ``hdr_data``)
top B    779                                                      at most +1.81 ps
=======  ====================  =================================  ==============================

At registers and ports the two agree within 1.8 ps. On nets that end at a
block's pin, an SRAM's in the slice and a slice's at the top, the flow reads
up to 4.9 ps more hold. Timing the flow's session on sign-off's SPEF in
place of its own moves the same endpoints by up to 4.2 ps (slice B,
``u_key_1`` ``addr_in[1]``), so most of it is extraction: on the net into
that pin the router's extraction gives 5.29 fF and sign-off's 4.51 fF, the
resistance being the same (1,008 and 1,014 ohms). The router's extraction
options (context depth 0 and 1, coupling reach 1, its three older engines)
gave 3.55 to 5.28 fF on that net, none of them sign-off's figure. The rest,
up to 1 ps, is the timers' clock arrival at the capture pin.

Setup differs by more. Slice A's worst setup in the flow is the ``cfg_ready``
output at +129.8 ps on sign-off's own SPEF, against sign-off's +154.5 ps on
the same path: the router's timer counts the output budget from 176.2 ps of
the reference register's clock, and sign-off from its arrival of 200.9 ps.
Both pick a register clocked at the mean arrival (the router
``u_exact_match.g_valid[0].rule_valid[8]``, sign-off
``u_ingress.ts_count_q1[1]``, 2.3 ps apart), so the gap lies in how the
router's timer applies a reference pin to an output delay. The flow reads
those paths 25 ps harder than sign-off, never easier.

Judgement: the hold margin is derived from the worst measured agreement,
not from the median: 9.4 + 4.94 gives 15 ps in the slice and 12.5 + 4.03
gives 17 ps at the top (rounded up). The repairs after the tree stay at 6
and 15 ps. The next build (release 1.2's flow) takes these margins; the
setup gap stays a listed miss of the correlation target.
