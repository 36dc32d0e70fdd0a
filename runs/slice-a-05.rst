slice-a-05: timing of the placed slice
======================================

The netlist has 1,228.6 um2 of cells as scanned. The outline is 119.664 x
79.920 um, placement used 1,304.5 um2 of cells and 50.0% of the core, and
global placement ended at an overflow of 0.0997. Timing is at the slow corner
with 5% derates, 33 ps of setup uncertainty, ideal clocks and placement
parasitics, from ``make place-slice`` (``build/slice/place/timing.rpt``).

Worst paths by class:

======================  ========  =====  =======  ==================================================
class                   slack ps  cells  wire um  path
======================  ========  =====  =======  ==================================================
input to register          294.7      1      1.1  cfg_wdata[28] to u_slice_config.cfg_wdata_q1[28]
register to register       143.1     25     15.0  u_pu_3.field_word[0] to u_pu_3.status[0]
register to output         185.6      3     47.6  u_slice_config.cfg_ready to cfg_ready
macro to register          324.6     11     25.7  key way 0 rd_out[11] to u_exact_match.dispatch[10]
register to macro          254.0     11    106.1  u_ingress.phase[0] to program memory addr_in[6]
macro to macro             584.9      2    102.9  program memory rd_out[59] to bank 0 ren_in
======================  ========  =====  =======  ==================================================

The instruction loop:

==============================  ========  =====  =======  ==============================================
loop step                       slack ps  cells  wire um  path
==============================  ========  =====  =======  ==============================================
program data to bank address       584.9      2    102.9  program memory rd_out[59] to bank 0 ren_in
program data to a register         790.7      0     32.2  program memory rd_out[38] to u_pu_1.span[6]
slot select to bank address        498.5      7    156.7  u_ingress.phase[0] to bank 0 raddr_in[5]
bank data to field register        592.8      2    110.1  bank 0 rdata_out[27] to u_pu_2.field_word[27]
==============================  ========  =====  =======  ==============================================

Wire is the sum of driver-to-load distances along the path. The floorplan
check puts every loop register within 88.3 um of its macro pin.

Every class meets the clock by 143 ps or more, so the RTL needs no change for
placement. Two paths are long enough to watch as repair and the clock tree
add delay. The range compare of a processing unit runs through 22 to 25 cells
from ``u_pu_N.field_word`` and ``u_pu_N.value`` to ``u_pu_N.status``. The slot
select ``u_ingress.phase`` feeds the program memory address and all four banks'
read addresses from the ingress band, through 7 to 11 cells and up to 157 um of
wire, and a copy of that register beside the units would shorten it.

Hold at this stage is 19.0 ps with ideal clocks, at the slow corner only.

``signoff run signoff/slice.toml --early build/slice/place/cls_slice.def``
passes every group it runs (lock, placement with the tap rule on all 7,331
cells, exceptions, constrained, sdc) and ends SIGNOFF PARTIAL, as an early run
must.
