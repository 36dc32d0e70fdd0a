top-a-08: the top on the reviewed RTL
=====================================

The RTL changed once since the freeze, for case S3 of the plan's second
review: a counter's 40 bits now load in one cycle from a high byte held for
all counters (commit 0e39520). The top was synthesized again (11,025 cells
against 13,126), laid out again from its floorplan, and signed off whole with
``--record``, in 37 minutes. The unread ``apb_penable`` is now listed under
``[[allow]]`` with its reason, which a bench assertion backs (PREADY only in
an access phase, once an APB reset has acted)::

    PASS  structure    8 of 8       PASS  bench       16 of 16
    PASS  gatesim      24 of 24     PASS  mutants     2 of 2
    PASS  slack        36 of 36     PASS  ir          2 of 2
    PASS  lvs          7 of 7       PASS  levels      1 of 1
    OPEN  drc          fail rule/M4.W.3: 72 of 'M4 vertical width may not be
                       an even integer multiple of its minimum width' at
                       (9.07, 244.46) in cls_top ... [open: tool: ...]
    SIGNOFF OPEN top-a (not signed off): 28 passed; open: drc

The M4.W.3 markers are those of top-a-07, at the same places: the slice's M4
via landings on its entry memories' supply pins, whose own M4 shapes are
0.096 um tall. ``signoff 1.6d`` still leaves them to the memory in the slice's
run and counts them at the top. The own check ``make check-landings`` stands
in: every one of the 352 M4 supply shapes on those pins lies inside its pin
(checks-07).

==================  ==========  ==========
item                top-a-07    top-a-08
==================  ==========  ==========
synthesized cells   13,126      11,025
setup slack, SS     +103.4 ps   +142.6 ps
hold slack, FF      +13.4 ps    +11.6 ps
drop VDD            1.74%       1.74%
drop VSS            1.66%       1.66%
clock insertion     not read    368 ps
clock skew          not read    28.3 ps
power               not read    337.1 mW
failed checks       2           none (drc open)
==================  ==========  ==========

The levels' drops add to 2.26% on VDD (0.51% and 1.74%, measured at different
places) and 2.24% on VSS, within the 3% in all. The flow's routed report gave
+135.8 ps setup and +14.7 ps hold. Coverage is 100% of lines and branches,
and the mutant checks catch 27 of 30 and 18 of 20. The deck ran on 153 of the
die's 765 windows, and 149,487 markers lie in the 13 rules that stock blocks
break too.
