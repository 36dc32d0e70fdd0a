top-a-09: revision A of the top with the clock ECO
==================================================

The top's flow gained the clock ECO after detailed routing that top-b-02
describes. On revision A it measured 33.8 ps between the levels' port
registers on the flow's extraction, above its 30 ps aim, and swapped one
delay buffer::

    ECO: top port registers at 380.4 to 407.3 ps, slice port registers at 373.5 to 398.7 ps, skew 33.8 ps
    ECO: register_clock_delay_0_buffer from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, skew 29.5 ps

The layout is otherwise that of top-a-08 (the same placement, tree and
routes), and sign-off gives the same verdict::

    SIGNOFF OPEN top-a (not signed off): 28 passed; open: drc

==============================  ==========  ==========
item                            top-a-08    top-a-09
==============================  ==========  ==========
setup slack, SS                 +142.6 ps   +142.6 ps
hold slack, FF                  +11.6 ps    +10.6 ps
drop VDD, VSS                   1.74, 1.66% 1.74, 1.66%
clock insertion                 368 ps      364 ps
DRC markers                     72 (tool:)  72 (tool:)
==============================  ==========  ==========

Flat timing and the other checks of the project's own ran on this layout
(checks-09).
