checks-03: control outputs after reset, from X
==============================================

``make check-xprop`` runs the RTL of both levels in the simulator's four states,
with every register and memory starting at X. ``core_rst_n`` is held low for
two cycles, the shortest reset that the interface allows, and at the top
``apb_presetn`` is low for two ``pclk`` cycles as well. Data inputs are X
whenever their valid is low.

At the slice, the bench sends six headers in the slice's own phase, writes a
key row and an entry, raises ``ctl_pause`` until ``sts_paused`` rises, and then
writes a program word and the key mask. ``res_valid``, ``cfg_ready``,
``sts_paused`` and ``sts_error`` are checked at every falling edge from cycle
R + 3 (cycle 1 after this reset), since the interface leaves them open before
that, to cycle 400.

At the top, headers go to slices 0 and 3 while nine APB accesses run: CTRL,
STATUS, TIME, both CFG_DATA words, a CFG_CMD key write to slice 1, COUNT_LO and
COUNT_HI of counter 0, and one unmapped offset, which ends with PSLVERR.
``res_valid`` is checked in every core cycle from R + 3, and ``apb_pready`` and
``apb_pslverr`` in every ``pclk`` cycle from the end of the APB reset.

Both levels passed on the first run::

    xprop: 399 cycles checked, 6 results, 0 framing errors
    PASS xprop cls_slice: no unknown control output in 399 cycles after reset
    xprop: read of 0x0ff0 ended at pclk cycle 57, pslverr 1, prdata 00000000
    xprop: 531 core cycles and 58 pclk cycles checked, 8 results
    PASS xprop cls_top: no unknown control output in 531 core and 58 pclk cycles after reset
    Four-state check: PASS, slice and top

Failing input
-------------

``make -k check-xprop XPROP_BREAK=1`` copies ``rtl/cls_result.sv`` to
``build/checks/xprop/broken`` without the reset of ``pending``, the flag that
holds a result until its emission phase, and runs both levels on the copy.
``res_valid`` then carries X until the first result has been captured.

=====================  ===================  ======================================
input                  slice                top
=====================  ===================  ======================================
RTL as written         PASS, 0 of 399       PASS, 0 of 531 and 0 of 58
``pending`` unreset    FAIL, 1 of 399       FAIL, ``res_valid`` X in 6 of 531
=====================  ===================  ======================================

::

    FAIL xprop cls_slice: unknown control output in 1 of 399 cycles, first in cycle 10
        (res_valid x, cfg_ready 0, sts_paused 0, sts_error 0)
    FAIL xprop cls_top: res_valid unknown in 6 of 531 cycles, first in cycle 5

Not checked
-----------

Only the reset at time 0 is run. A reset in mid-traffic and each domain's reset
alone are the benches' runs (``reset`` at the slice, ``core_reset`` and
``apb_reset`` at the top). Data outputs (``res_data``, ``apb_prdata``) are not held
to known values, and the check covers the RTL, not the netlists.
