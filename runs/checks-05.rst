checks-05: clock skew and insertion of the routed slice
=======================================================

``make check-clocks`` reads the routed slice of revision A (``6_final.def``,
its constraints and the extracted ``6_final.spef``) with OpenROAD, propagates
``core_clk`` and finds the registers on port paths: the endpoints of every
input's fanout and the startpoints of every output's fanin, scan ports and the
clock aside. There are 311 of them, and every port path ends at a flip-flop.
The skew is the spread of their latest rising clock arrivals, with the
constraints' 5% derates. Insertion is their mean arrival. Each corner's run
reads a copy of the constraints whose driving cells name that corner's library.

An earlier routing of the same netlist failed at the slow corner. The database
that the flow now writes, whose clock tree step bounds the skew at 30 ps,
passes at both corners.

=====================  ================  ================  =====================
routed database        skew, slow        skew, fast        insertion, slow
=====================  ================  ================  =====================
earlier routing        38.9 ps (FAIL)    19.1 ps           193.8 ps
current routing        18.5 ps           15.1 ps           195.5 ps
=====================  ================  ================  =====================

::

    PASS port paths end at flip-flops: 311 registers, 0 other ends
    PASS clock tree: 2 loads on the port's net, 0 of them clock pins
    PASS port register skew: 18.5 ps over 311 registers (30 ps), 15.2 ps by earliest arrival,
        from u_result.res_data[39]$_DFF_P_/CLK (187.3) to u_slice_config.cfg_addr_q1[2]$_DFF_P_/CLK (205.8)
    PASS insertion delay: 195.5 ps mean at port registers, from 187.3 to 205.8 ps (at most 300 ps)
    clocks: all 2197 clock pins from 74.1 to 216.4 ps
    Clock check: PASS

Insertion is judged at the slow corner only, against the plan's 250 ps and
50 ps of margin. Less is allowed, since the top takes the slice's insertion
from its timing view rather than from the plan.

Failing input
-------------

``make check-clocks CLOCKS_BREAK=1`` moves the clock pin of one port register
(``u_slice_config.cfg_addr_q1[0]``) from its leaf buffer onto the net of the
clock port before timing. The tree item and the skew item fail at both
corners::

    clocks: bad input, u_slice_config.cfg_addr_q1[0]$_DFF_P_/CLK moved to the net of port core_clk
    FAIL clock tree: 3 loads on the port's net, 1 of them clock pins
    FAIL port register skew: 183.2 ps over 311 registers (30 ps), 154.4 ps by earliest arrival
    Clock check: FAIL, 2 items failed

Not checked
-----------

The top is not routed yet, so ``make check-clocks-top`` has no input. It will
judge the skew of the top's own port registers only, because the slices'
registers lie behind their abstracts and the 40 ps between the levels' port
registers is a matter for flat timing.
