top-a-06: first sign-off of the top
===================================

The routed top of top-a-05 (slices at the west edge, header pins abutting
theirs) went through a whole sign-off run. Timing, clocks, equivalence,
crossings, routing, LVS and power passed, with setup +132.7 ps and hold
+5.4 ps as the flow reported. These failed::

    FAIL  parasitics   fail SS: 774 of 21786 loaded nets have no or partial
          parasitics (unrouted or open?): hdr_data[0], hdr_data[100], ...
    FAIL  electrical   fail port_buffers: 774 ports meet logic with no buffer
          or pad between: hdr_data[0], hdr_data[100], ...
    FAIL  ir           fail drop/VDD: 2.4326 % (at most 2.25), 17 mV at u_slice_2
                       fail drop/VSS: 2.7019 % (at most 2.25), 18.9 mV at u_slice_0
    FAIL  structure    fail unread_input: ... apb_penable
    FAIL  gatesim      fail final/test=workload: ... Assertion failed in
          cls_top_tb.dut.u_u_slice_0.u_program_memory

The header nets joined each top pin to its slice's pin by abutment, with no
wire and no cell, so extraction had nothing to annotate and every header
port met a block pin unbuffered. A column of rows 4.32 um wide now lies west
of the slices (they move east by as much), and the flow buffers each header
port there. That also padded the header hold at the fast corner from +5.4 ps
to +11.2 ps, and the trunk's balance and the flat skew stayed as they were.

The drop sits at the slices, which draw 56 mW each. A second set of M7
straps over the slices, halfway between the core's, took it only to 2.31%
and 2.61% (a sign-off run of power and ir alone), so the rest is the spread
of each bump's current into the M8 and M9 mesh. That mesh now runs at a pitch
of 5.4 um in place of 10.8 um, and each bump feeds five points along every
strap of its rail under the pad.

The unread ``apb_penable`` and the assertion, which fires at 1 ns from
random and all-ones start states, before the slices' registered reset is
low, are matters of the RTL and stand in the pending list.

====================  ==========  ===========  ==============
figure                top-a-06    port column  M7 over slices
====================  ==========  ===========  ==============
nets without RC       774         0            0
unbuffered ports      774         0            0
drop VDD              2.43%       n/a          2.31%
drop VSS              2.70%       n/a          2.61%
hold WNS, FF (flow)   +5.4 ps     +11.2 ps     +11.2 ps
flat skew, SS         27.7 ps     19.8 ps      n/a
====================  ==========  ===========  ==============
