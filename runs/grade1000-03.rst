grade1000-03: the slice's second M5 straps and the top's hold margin
=====================================================================

The development build of release 1.1. Both levels of both revisions were laid
out with the flow at 1000 ps (grade1000-02) and a second set of M5 straps in
the slice, halfway between the first (commit ``e918ace``). The slices were
signed off in full at both grades with ``--record`` (slice-a, slice-b,
slice1000-a, slice1000-b, all SIGNOFF PASS). The first top sign-off, top-a
without coverage, mutants, gate simulation and DRC, read the top's hold at FF
at +9.5 ps, against the +12.5 ps kept since release 1.0, and was stopped::

    +9.5 ps  hdr_data[106] -> u_slice_0
   +10.3 ps  hdr_data[70]  -> u_slice_0
   +10.3 ps  hdr_data[353] -> u_slice_2
   +13.6 ps  u_apb_slave.apb_prdata[3] -> u_apb_slave.apb_prdata[4]

The header paths run from a port through one input buffer into a slice, and
the flow had given them no hold buffer, since its estimate put them over its
15 ps margin (+13.5 ps in its routed report). Their hold counts from the mean
arrival of the top's registers to the slices' clock trunk, and the routed
delays of these two trees differ from the placement's estimate. A margin of
20 ps alone left them at +13.8 ps in the flow's routed report. The kept fix
repairs hold to 20 ps everywhere and gives the header inputs 10 ps more in
the flow's constraints only (``constraints/top.sdc``, ``flow/top/config.mk``,
commit ``1923c33``). The tops were then laid out again, the slices unchanged,
and signed off with ``--record`` and the same checks left out. Worst paths
after, at SS and FF::

    slice1000-a  setup  +92.2 ps  core_rst_n -> rst_q1
                        +102.7 ps u_pu_2.value[7] -> u_pu_2.status[1]
    slice1000-b  setup  +91.2 ps  core_rst_n -> rst_q1
    top1000-a    setup +102.0 ps  u_action_counters.select[27] -> read_data[4]
    top1000-b    setup  +84.8 ps  u_action_counters.g_counter[41].value[0] -> value[39]
    top-a        hold   +15.9 ps  u_action_counters.g_counter[3].value[1] -> g_counter[2].value[0]
    top-b        hold   +17.1 ps  u_action_counters.g_counter[41].value[12] -> g_counter[3].value[13]

The slice's worst drop moved from the banks' clock buffers to the entry
memories::

    slice1000-a  drop/VDD: 0.56686 %, 3.97 mV at u_exact_match.u_entry_0.u_macro (7.315, 2.904)
                 drop/VSS: 0.537 %, 3.76 mV at u_exact_match.u_entry_1.u_macro (7.315, 76.656)

Before is release-01 (grade 900) and grade1000-01 (release 1.0's layouts at
grade 1000); after is this build. Drop is VDD's. SLVT share is of the placed
cells (``make check-cells``), hold buffers are counted in the routed layout.

==========================  ===============  ===============  ===============  ===============
figure, before / after      slice A          slice B          top A            top B
==========================  ===============  ===============  ===============  ===============
setup SS, grade 900         +114.5 / +141.7  +158.5 / +155.6  +132.7 / +213.0  +156.8 / +195.8
setup SS, grade 1000        +27.7 / +92.2    +53.7 / +91.2    +21.7 / +102.0   +45.8 / +84.8
hold FF, ps                 +9.4 / +10.5     +11.9 / +10.0    +12.5 / +15.9    +12.5 / +17.1
drop, grade 900, %          0.69 / 0.51      0.64 / 0.51      1.75 / 1.74      1.16 / 1.16
drop, grade 1000, %         0.765 / 0.567    0.715 / 0.567    not run / 1.93   not run / 1.29
cell area, um2              1,494.1 /        1,469.6 /        2,599.6 /        2,603.6 /
                            1,462.3          1,464.3          2,598.4          2,664.7
SLVT share, %               1.1 / 1.6        0.5 / 2.7        6.6 / 5.4        6.9 / 6.2
hold buffers                1,821 / 1,329    1,458 / 1,295    1,368 / 2,259    943 / 2,049
wire length, um             96,103 / 96,334  96,539 / 96,372  249,909 /        250,980 /
                                                              255,971          256,851
==========================  ===============  ===============  ===============  ===============

In top A, 774 of the hold buffers sit on the 774 header bits into the slices,
one a bit. In top B only 10 do. B's count was already 1,608 on this build's
first top layout, with the 15 ps margin (A 1,336), and the 20 ps margin took
it to 2,049, which also raised top B's cell area by 61 um2. The skew between the
levels' port registers in flat timing at grade 900 is 36.1 ps at SS in A
(28.1 ps in release-01), against 40 ps.

Not run on this build: the tops' coverage, mutants, gate simulation and DRC,
which the release runs judge (release-02).
