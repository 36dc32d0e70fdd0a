slice-b-02: clock ECO of revision B's slice
===========================================

The clock check of slice-b-01 found two port registers on a slow branch of
its tree (checks-08), 43.2 ps of port register skew against 30 ps. An ECO
after detailed routing (``flow/slice/eco_clock.tcl``, revision B only) times
the routed slice on its extraction, and moves each port register that is
clocked over 25 ps after the earliest onto the leaf net of the nearest port
register that hangs from the same root of the tree and is clocked no later
than the median. It then routes the touched clock nets again::

    ECO: 311 port registers clocked from 116.9 to 159.8 ps, median 134.9 ps
    ECO: u_slice_config.cfg_wdata_q1[57]$_DFF_P_/CLK (143.2 ps) from clknet_leaf_25_core_clk
         to clknet_leaf_32_core_clk, 0.6 um away, both from core_clk
    ECO: u_slice_config.cfg_addr_q1[2]$_DFF_P_/CLK (157.8 ps) from clknet_leaf_33_core_clk
         to clknet_leaf_27_core_clk, 45.5 um away, both from core_clk
    ECO: u_slice_config.cfg_ready$_SDFFE_PP0P_/CLK (159.8 ps) from clknet_leaf_34_core_clk
         to clknet_leaf_27_core_clk, 43.5 um away, both from core_clk
    ECO: 311 port registers now clocked from 116.9 to 139.9 ps

Five registers moved (two more of ``cfg_wdata_q1``). A first version of the
script took the nearest early register alone and put ``cfg_ready`` on a
clock gate's leaf, which would have changed the function. The script now
follows each net up through the tree's buffers and takes only a leaf that
hangs from the same root.

The clock check then passes (18.5 ps at SS, 16.7 ps at FF), and sign-off
passes again::

    SIGNOFF PASS slice-b: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

=====================  ===========  ===========
figure                 slice-b-01   slice-b-02
=====================  ===========  ===========
port register skew     43.2 ps      18.5 ps
setup at SS            +111.1 ps    +111.1 ps
hold at FF             +10.1 ps     +3.2 ps
drop VDD, VSS          0.64, 0.59%  0.64, 0.59%
DRC markers            0            0
=====================  ===========  ===========

The hold margin fell to +3.2 ps, on the scan path from the moved
``cfg_addr_q1[2]``, now clocked earlier, to ``u_pu_1.busy``'s scan input.

The ECO timed the slice without the extraction's wires: the extraction reaches
timing only with ``-for_timing``, which this script does not give, so its
arrivals are those of cells and pins alone. They ranked the same two registers
last, and the clock check on the extraction confirms the result. The top's ECO
(top-a-09, top-b-02) gives ``-for_timing``.
