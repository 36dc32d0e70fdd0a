grade1000-01: release 1.0's layouts judged at grade 1000
=========================================================

The layouts of release-01 (commit ``8f811bd``), unchanged, were judged by the
new grade 1000 configurations of commit ``db114d7``: ``slice1000-a`` and
``slice1000-b`` with ``--only timing,ir,power``, ``top1000-a`` and
``top1000-b`` with ``--only timing``. The east data ports had their grade 1000
budget of 602 ps, and the SRAM power was scaled to 3.333, 2.222 and 1.111 mW.

Timing already met 1000 ps at every level, with little to spare. The
instruction loop's compare cycle binds in both slices, and the action
counters' 40-bit increment at the top::

    slice1000-a  +27.7 ps  u_pu_1.field_word[0]$_DFF_P_ -> u_pu_1.status[1]$_DFFE_PP_
                 +31.9 ps  u_pu_1.field_word[0]$_DFF_P_ -> u_pu_1.status[0]$_DFFE_PP_
    slice1000-b  +53.7 ps  u_pu_0.field_word[5]$_DFF_P_ -> u_pu_0.status[1]$_DFFE_PP_
    top1000-a    +21.7 ps  u_action_counters.g_counter[28].value[0] -> g_counter[28].value[39]
    top1000-b    +45.8 ps  u_action_counters.g_counter[34].value[1] -> g_counter[34].value[39]

Slice A's drop failed, as the grade's figures predicted::

    fail drop/VDD: 0.765 % (at most 0.75), 5.35 mV at u_header_buffer.u_bank_3.u_macro_clock_buffer (95.364, 78.03)
         drop/VSS: 0.736 %, 5.15 mV at u_header_buffer.u_bank_2.u_macro_clock_buffer (95.364, 2.16)

Both points are the header banks' macro clock buffers (BUFx12f), each in the
row at the slice's north or south edge, just west of an east bank. The voltage
along that row shows where the drop is taken. In release-01's slice-a-13 at
grade 900, VDD reads 0.6999 V at x = 84 to 89 um, 0.6985 V at 92.6 um, beside
the nearest M5 strap (92.29 um), and 0.6952 V at the buffer (95.36 um). Nearly
all of the drop lies on the 3 um of 18 nm M1 and M2 rail between the strap and
the buffer, so the fix is a strap nearer the buffer, not a wider one.

===========  ==========  ========  ======================  ==========
level        setup SS    hold FF   drop VDD, VSS           power TT
===========  ==========  ========  ======================  ==========
slice1000-a  +27.7 ps    +9.4 ps   0.765% (fail), 0.736%   62.11 mW
slice1000-b  +53.7 ps    +11.9 ps  0.715%, 0.600%          62.09 mW
top1000-a    +21.7 ps    +12.5 ps  not run                 not run
top1000-b    +45.8 ps    +12.5 ps  not run                 not run
===========  ==========  ========  ======================  ==========

Decided: the flow targets 1000 ps, so that the layouts carry a margin at the
new grade (grade1000-02), and the slice's grid gets more M5 straps
(grade1000-03). Not run here: every check but timing, drop and power, and the
tops' drop, which needs the slices' grade 1000 runs.
