checks-06: flat timing across the hierarchy
===========================================

``make check-flat-timing`` reads in OpenSTA the netlists that the top's and
the slice's sign-off runs wrote (``layout/final.v``), links the top with six
copies of the routed slice, and reads the top's parasitics and each slice's
under its instance path (``read_spef -path u_slice_n``). It then reads the
top's constraints of each mode with the tree built, adds the slice
constraints' 10% derate on the SRAMs, and times each mode at the slow and the
fast corner, one corner a session. Every driven net must carry parasitics.
The skew is taken between the top's flip-flops on paths to and from each
slice's pins and that slice's own flip-flops on those paths: the larger of
the top's latest less the slice's earliest arrival and the slice's latest
less the top's earliest. Clock gates that some of these paths enable are left
out, since their gating checks stand apart.

On the parasitics of top-a-07 and slice-a-10 every mode and corner passes::

    PASS port register skew between the levels: 27.2 ps (at most 40 ps), u_slice_2,
        top 402.6 (u_config_engine.cfg_addr[1]) to 419.1 ps (u_merge.g_capture[2].data[24]),
        slice 391.9 to 409.9 ps
    PASS setup func SS: flat +88.0 ps, sign-off top +103.4 ps, slice +88.0 ps,
        worst u_slice_0/u_pu_3.value[1] to u_slice_0/u_pu_3.status[0]
    PASS hold func FF: flat +12.6 ps, sign-off top +13.4 ps, slice +12.6 ps,
        worst u_slice_0/u_result.res_data[48] to u_slice_0/u_pu_2.action[6]

==============  =========  ============  =================  ===========  ==============
mode, corner    skew       setup flat    setup levels       hold flat    hold levels
==============  =========  ============  =================  ===========  ==============
func, SS        27.2 ps    +88.0 ps      +103.4, +88.0      +25.4 ps     +25.4, +36.2
func, FF        27.5 ps    +388.6 ps     +380.3, +261.4     +12.6 ps     +13.4, +12.6
shift, SS       27.2 ps    +692.1 ps     +692.1, +6835.7    +25.4 ps     +25.4, +36.2
shift, FF       27.5 ps    +846.9 ps     +846.9, +7152.8    +12.6 ps     +13.4, +12.6
==============  =========  ============  =================  ===========  ==============

The levels' figures are the top's and the slice's sign-off slacks. Flat
timing takes the worst of them in every case, so the two levels' budgets
agree with the flat design. The slices' registers are clocked 2 to 14 ps
before the top's port registers at the slow corner.

Failing input
-------------

``make check-flat-timing FLAT_BREAK=spef`` leaves out the parasitics of
``u_slice_3`` and must fail. It did, at every mode and corner::

    flat: bad input, no parasitics for u_slice_3
    FAIL parasitics: 10943 driven nets without extraction u_slice_3/_07275_/Y, ...
    FAIL port register skew between the levels: 87.5 ps (at most 40 ps), u_slice_3, ...
    Flat timing func SS: FAIL, 2 items failed
