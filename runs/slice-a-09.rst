slice-a-09: sign-off pass
=========================

This run is the flow as committed: the floorplan of slice-a-05 with the pin
and macro rules of slice-a-06 and slice-a-07, the entry memories' grid of
slice-a-08, and the SRAMs hung on the register tree by BUFx12f buffers. A
whole sign-off run, with ``--record``, passed::

    PASS  slack        36 of 36 items passed, 66 s
    PASS  clocks       10 of 10 items passed, 197 s
    PASS  ir           2 of 2 items passed, 358 s
    PASS  drc          3 of 3 items passed, 467 s
    SIGNOFF PASS slice-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second whole run, on the same layout with its GDS streamed without
timestamps, passed the same way, with the record check against
``runs/signoff.csv`` (29 passed).

=============================  ==========  ==========
figure                         slice-a-08  slice-a-09
=============================  ==========  ==========
setup slack, SS                +153.2 ps   +88.0 ps
setup slack, FF                n/a         +261.4 ps
hold slack, SS                 n/a         +36.2 ps
hold slack, FF                 +12.4 ps    +12.6 ps
TNS, setup and hold            0           0
IR drop VDD, VSS               1.06%,      0.51%,
                               0.92%       0.58%
global route overflow          4 tracks    6 tracks
router and DRC markers         0, 0        0, 0
cell area                      1,530.7 um2 1,515.4 um2
utilization                    n/a         52.2%
power at TT                    56.1 mW     55.9 mW
=============================  ==========  ==========

The worst setup path is again a processing unit's range compare
(``u_pu_3.value[1]`` to ``u_pu_3.status[0]``); across the runs of this netlist
it lies between +66 and +153 ps at the slow corner, which is placement's
spread. Hold binds on the scan path from ``scan_in[2]``, at the fast corner.
Hold repair added 1,809 buffers in all, about half of them on scan paths,
where neighbours in a chain often sit on different gated branches.

The tree reaches the 2,171 flops 179 ps after the clock port at the slow
corner (175 to 200 ps by the tree builder's estimate), with 10.8 ps between the mean and the farthest port
register and a clock slew of 41 ps at the typical corner. The SRAMs' clock
pins arrive 10 to 27 ps after the registers' mean. The global route's
overflow is 6 tracks on 6 gcell edges, each with free tracks beside it, and
the router closed with no marker.

``scan_en`` reaches its 2,197 pins (every flop's and clock gate's scan
enable) through 180 buffers and inverters, at most 10 deep.

The worst drop is now at bank 2's clock buffer, in the rows beside the bank.
Of the placed cells, 1.1% are SLVT. DRC ran on 36 of the 96 windows of 10 um;
three more draws (``--only drc --seed 2``, 3 and 4, listed in runs.csv as
slice-a-09-drc) found no marker either, beyond the 12 rules that stock blocks
break. Windows may repeat between draws, so this is no proof of all 96.
The flow rebuilt from an empty build folder gives the same netlist, DEF and
chain list. Not checked here: flat timing with the top, the scan shift
simulation and the four-state simulation, which are the project's own
scripts.
