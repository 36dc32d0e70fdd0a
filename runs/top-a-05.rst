top-a-05: the slices' clock trunk
=================================

The tree builder clocks the top's registers, and a trunk of the flow's own
feeds the six slice clock pins from the same port. Delay buffers between the
port and the register tree's root then bring the top's registers level with
the slices', whose own tree takes about 178 ps at the slow corner (the
``max_clock_tree_path`` of the slice's view). The flat timing script judged
each trunk with both levels' routed netlists and parasitics.

The first trunk (a root, two branches and six leaves, with wires of up to
126 um) was balanced against the mean of all top registers. In flat timing
the slices' port registers came 15 to 28 ps before the top's port registers,
and the top's own spread took the skew past 40 ps::

    FAIL port register skew between the levels: 42.6 ps (at most 40 ps),
      u_slice_4, top 356.8 (u_config_engine.data_low[28]) to 372.2 ps
      (u_merge.capture_valid[4]), slice 329.6 to 347.6 ps

The slice's port registers sit about 10 ps before its latest register, which
``max_clock_tree_path`` gives. The balance now compares the latest slice
register with the latest of the top's 528 port registers. That took one delay
buffer out, and flat skew fell to 23 ps, but the top's hold on the header
inputs failed at the fast corner::

    Startpoint: hdr_data[58] (input port clocked by core_clk)
    Endpoint: u_slice_0 (rising edge-triggered flip-flop clocked by core_clk)
              -3.85   slack (VIOLATED)

That trunk was mostly wire (90 ps of its 110 ps at the fast corner), and wire
does not speed up with the cells, so the slices came late against the delay
buffers at the fast corner. The header nets run straight from the west pins
to the slices, so repair cannot pad them. Repeaters now keep every trunk wire
under 45 um, and every slice is reached through six buffers, so that the trunk
follows the register tree from corner to corner. The middle slice of each
half takes its clock out half a slice pitch and back, as long a way as its
neighbours', which took slices 1 and 4 from 14 ps early to level.

=========================  ==========  ==========  ==========  ==========
figure                     mean        latest      repeaters   detour
=========================  ==========  ==========  ==========  ==========
delay buffers              5           4           6           6
flat skew, SS              42.6 ps     23.3 ps     40.4 ps     27.7 ps
flat skew, FF              n/a         23.4 ps     34.5 ps     25.9 ps
flat hold, FF              n/a         +1.2 ps     +0.8 ps     +3.3 ps
top hold, FF               +7.2 ps     -3.9 ps     +7.0 ps     +5.4 ps
top setup, SS              +117.4 ps   +136.0 ps   +132.8 ps   +132.7 ps
=========================  ==========  ==========  ==========  ==========

The last column is the committed flow. Flat figures here are from the flow's
own parasitics of the top with the slice's sign-off parasitics. The header
hold at the fast corner is the top's thinnest margin, and the trunk leaves the
top's registers 389 ps after the clock port at the slow corner.
