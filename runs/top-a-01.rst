top-a-01: header ports buffered in the east strip
=================================================

The top stacks the six placed slice views (119.664 x 79.920 um each) with
4.32 um channels in a 140.4 x 501.12 um outline, and keeps rows only in the
16.4 um strip east of the column. Its header pins abut each slice's own pins on
the west edge. Port buffering and repair still put buffers on the header nets,
and the only rows for them lie in the strip, about 120 um east::

    Startpoint: hdr_valid[0] (input port clocked by core_clk)
    Endpoint: u_slice_0 (rising edge-triggered flip-flop clocked by core_clk)
        445.00  445.00 ^ input external delay
        222.18  709.00 ^ load_slew7689/Y (BUFx2_ASAP7_75t_R)
        231.75 1015.10 ^ u_slice_0/hdr_valid (cls_slice)
       -228.33  849.67   library setup time
                -165.43   slack (VIOLATED)

The 774 header nets are now set dont-touch before global placement, so they
stay a pin-to-pin connection at the west edge.

=======================================  ==========  ==========
figure                                   top-a-01    top-a-02
=======================================  ==========  ==========
worst header path                        -165.4 ps   473.8 ps
WNS                                      -515.5 ps   -482.5 ps
TNS                                      -85831.9    -80605.3
worst slack without scan_en              -165.4 ps   88.0 ps
=======================================  ==========  ==========

The remaining misses all start at scan_en (top-a-02).
