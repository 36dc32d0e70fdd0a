Classifier integration notes
============================

You integrate the classifier as one hard block, ``cls_top``. It contains six
copies of the hardened lookup slice ``cls_slice`` stacked in one column, with
the top's own logic in a strip east of them. The header extractor abuts its
west edge, the steering block its east edge, and the APB requester reaches its
south edge. Every port, register and timing rule that you can observe is
specified in the interface specification (Classifier interface). These notes
cover what you need to place, connect, clock, power and program the block.

Instantiation
-------------

``cls_top`` has one parameter, ``NUM_COUNTERS``, the number of 40-bit action
counters. The hardened block is built with 44. Any other value from 32 to 64
is legal in the RTL, but it changes the register map's counter range and needs
a new synthesis and layout of the top. ``cls_top`` instantiates the slices as
``u_slice_0`` (south) to ``u_slice_5`` (north) and ties each ``slice_id`` to
its index, so you never instantiate a slice yourself.

.. code-block:: systemverilog

   cls_top #(
     .NUM_COUNTERS (44)
   ) u_classifier (
     .core_clk    (core_clk),
     .core_rst_n  (core_rst_n),
     .hdr_valid   (extractor_valid),
     .hdr_data    (extractor_data),
     .res_valid   (steering_valid),
     .res_data    (steering_data),
     .pclk        (pclk),
     .apb_presetn (apb_presetn),
     .apb_psel    (apb_psel),
     .apb_penable (apb_penable),
     .apb_pwrite  (apb_pwrite),
     .apb_paddr   (apb_paddr),
     .apb_pwdata  (apb_pwdata),
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
     .apb_pslverr (apb_pslverr),
     .scan_en     (scan_en),
     .scan_in     (scan_in),
     .scan_out    (scan_out)
   );

Hold ``scan_en`` at 0 in functional operation.

Speed grades
------------

The classifier is built for two speed grades, grade 900 (``core_clk`` at
900 MHz) and grade 1000 (1000 MHz). Every part is tested at speed. A part that
passes at 1000 MHz is sold as grade 1000, and one that passes only at 900 MHz
as grade 900. The RTL, the views and the layout are the same for both grades,
so you integrate one block and constrain it for the grade of your part.

=============================  ==============================  ==============================
item                           grade 900                       grade 1000
=============================  ==============================  ==============================
``core_clk`` in ``func``       900 MHz (1111 ps)               1000 MHz (1000 ps)
top's functional SDC           ``top_func_ss.sdc``             ``top1000_func_ss.sdc``
slice's functional SDC         ``slice_func_ss.sdc``           ``slice1000_func_ss.sdc``
scan shift SDC                 ``top_shift_ss.sdc``,           ``top_shift_ss.sdc``,
                               ``slice_shift_ss.sdc``          ``slice_shift_ss.sdc``
sign-off report                ``signoff_report.json``         ``signoff_report_1000.json``
throughput                     675 M headers/s                 750 M headers/s
macro power, 256x64, 128x64    3, 2 and 1 mW                   3.333, 2.222 and 1.111 mW
and 64x28
=============================  ==============================  ==============================

The SDC files are named for the SS corner here. Each has an FF and a TT twin
(see Hand-off constraints). The throughput and the macros' power scale with
the clock. The latency (50 cycles at the top) and every port budget in ps are
the same at both grades.

Views
-----

Each revision has its own views of both levels, built from the same netlists.
One set of views serves both grades. ``make signoff`` builds them all from a
clean checkout, and ``make handoff`` gathers them into ``build/handoff/a`` and
``build/handoff/b``, a folder for each level, with the two pin comparisons
beside them. Each level's folder holds the mode constraints and the sign-off
report of both grades beside the one set of Liberty views. The layout targets
build one revision, A unless ``REV=b`` is given. Nothing built is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - made by
     - checked by
   * - LEF abstract
     - ``make views-slice``, ``make views-top``, from the routed layout
     - The slice's abstract is placed six times in the top, whose sign-off
       judges it with the slice's GDS (drc, lvs and levels checks). No later
       step reads the top's abstract.
   * - Liberty at SS, FF and TT
     - ``make views-slice``, ``make views-top``, one corner a session, on the
       router's extraction of the routed layout and its built clock tree
     - The slice's views are checked by flat timing
       (``make check-flat-timing`` and ``make check-flat-timing-1000``,
       ``scripts/flat_timing.tcl``), which times the top with the slices'
       routed netlists and sign-off parasitics in place of the view, in both
       modes at SS and FF and at both grades, and must agree with the top's
       sign-off of each grade, which reads the view. The TT view serves only
       the top's power. No check compares the top's views with its sign-off.
   * - GDS
     - ``make route-slice``, ``make route-top``, the top with the slice's GDS
       merged six times
     - Sign-off's drc and lvs checks of each level. Sign-off's DRC checks a
       draw of windows, and ``make drc-draws`` checks further draws.
   * - netlist
     - ``make route-slice``, ``make route-top``, routed, with scan chains
     - Sign-off's equiv check against the synthesized netlist and its gatesim
       check, and the scan shift through every chain
       (``make check-scan-slice``, ``make check-scan-top``).
   * - SPEF
     - ``make route-slice``, ``make route-top``, the open extractor's, with the
       kit's rules and the platform's via resistances (``flow/open_extract.tcl``),
       which the routed hold repair and the routed reports read too
     - Read by the clock checks (``make check-clocks``,
       ``make check-clocks-top``) and by ``make hold-agreement`` and ``make
       setup-agreement``, which set the flow's timing on it beside sign-off's.
       Sign-off extracts its own at each corner, and flat timing reads those.
   * - SDC by mode and corner
     - ``constraints/``, written for each corner by ``make handoff``
       (``scripts/handoff_sdc.py``)
     - Sign-off's sdc, constrained and exceptions checks read the project's
       constraints in both modes at every corner and at both grades, and
       flat timing reads the top's functional mode of each grade and its
       shift mode. ``make check-handoff-sdc`` reads every hand-off copy in a
       plain timer and compares it with sign-off.
   * - sign-off report
     - ``make signoff``, one run a level, revision and grade, copied as
       ``signoff_report.json`` (grade 900) and ``signoff_report_1000.json``
       (grade 1000)
     - It is the verdict of its level at its grade.
   * - pins of B against A
     - ``make check-pins``, run by ``make handoff``
     - Its own comparison of both revisions' routed layouts, at both
       levels. It fails on any movement but that of the east pins with the
       edge. Every east pin moved 6.048 um west and no other pin moved
       (release-04).

The timing views are written from the flow's constraints of the routed
layout, which time the functional mode at 1000 ps, with their
``set_driving_cell`` lines taken out, so that a view carries no driver of the
slow library. Each level's folder also holds that constraint file.

The macros' Liberty is typical only, and the slice's constraints derate it
by 10% at every corner. Every figure that passes through a macro is
therefore an estimate: the arcs through a macro in every timing view of both
levels, the sign-off and flat slacks of paths that start or end at a macro,
and the power and static IR drop, since the macros carry nearly all of the
power. The worst flat hold at FF is the reset input into ``core_rst_q`` in
revision A and a slice's result into the merge in revision B (release-04).

Continuous integration writes views of the placed slice, with ideal clocks,
into a folder of their own (``SLICE_VIEW_STAGE=3_place``). They are never
handed over.

Hand-off constraints
--------------------

The project's constraints in ``constraints/`` count every port budget from
the clock's arrival at one register inside the level, the register whose
clock arrival is the mean of its clock's registers. Sign-off finds that
register at each corner with a procedure of its own installation, which your
timer does not have. ``make handoff`` therefore writes each level's
constraints once for each corner, with the register's clock pin that sign-off
found written in as ``-clock core_clk -reference_pin [get_pins {...}]``
(``-clock pclk`` for the top's ports on ``pclk``). The pins come from the constraints
that sign-off's timing checks record for each mode and corner
(``timing/<mode>/<corner>/effective.sdc``), in the level's runs of both grades
for the revision. ``scripts/handoff_sdc.py`` writes the copies, replacing only
the two lines that load and call the procedure, and stops if the modes or
grades give different pins at one corner. The project's own constraints are
unchanged and still take the mean arrival.

The reference pins differ between the SS, FF and TT corners and between the
revisions. They are the same in both modes and at both grades (release-04).
Each level's folder therefore holds three sets of files, one for each corner:

==================================================  ===========  =====
mode file, slice and top                            mode         grade
==================================================  ===========  =====
``slice_func_ss.sdc``, ``top_func_ss.sdc``          functional   900
``slice1000_func_ss.sdc``, ``top1000_func_ss.sdc``  functional   1000
``slice_shift_ss.sdc``, ``top_shift_ss.sdc``        scan shift   both
==================================================  ===========  =====

Each mode file sources ``slice_ss.sdc`` or ``top_ss.sdc``, which holds the
budgets and sources ``common.sdc``, all by relative path, so keep each
level's files in one folder. ``common.sdc`` drives every input with
``BUFx4_ASAP7_75t_R``, which you replace with your own drivers. The ``_ff``
and ``_tt`` files are alike. Read a mode file with the Liberty views of its
own corner (``cls_slice_ss.lib`` and ``cls_top_ss.lib`` with the ``_ss``
files). Sign-off judges setup at SS and hold at SS and FF, and TT serves only
power. The reference pin moves the budgets only when the clock is
propagated, so time the block with ``set_propagated_clock``, as sign-off
does.

``make check-handoff-sdc`` (part of ``make check``) reads each mode file of
both levels at each corner in a plain OpenSTA session (``sta``), with the
hand-off's netlist, Liberty views and SPEF. It fails on any error or missing
object, on a file that still names the sign-off installation, and on any port
whose delay, clock or reference pin differs from sign-off's record of the
same mode, corner and grade. ``HANDOFF_SDC_DIR`` points it at another
hand-off folder. ``HANDOFF_SDC_BREAK=1`` checks a copy of the slice's folder
in which ``slice_ss.sdc`` loads the installation again, and the check must
then fail. Both revisions pass, with 656 port delays in every slice file and
2,064 in every top file (release-04).

Pins
----

=========  ===============================================  ========  =============================================
edge       ports                                            layers    position
=========  ===============================================  ========  =============================================
west       ``hdr_valid[n]``, ``hdr_data[128n+127:128n]``    M4, M6    level with slice n's own pins, y 9.0 to
                                                                      70.9 um above the slice's origin at
                                                                      y = 84.288 n
east       ``core_clk``                                     M4        y 250.81 um, mid-height
east       ``core_rst_n``                                   M6        y 251.22 um
east       ``res_valid``, ``res_data[0]`` to ``[63]``       M6, M4    from y 250.45 um down to 224.85 um,
                                                                      0.4 um step
south      ``pclk``, ``apb_*``                              M5, M7    x 125.0 to 137.7 um
north      ``scan_en``, ``scan_in``, ``scan_out``           M5, M7    x 125.0 to 137.7 um, in and out of each
                                                                      chain side by side
=========  ===============================================  ========  =============================================

The outline is 144.720 x 501.660 um in revision A and 138.672 x 501.660 um
in revision B, which gives up 6.048 um at the east edge. East pins sit on the
east edge in both revisions, at the same y. West, south and north pins stand
exactly alike in both (``make check-pins``). Signals route up to M7, also over
the slices, and M8 and M9 carry power. The supply pins are the M9 straps of
the top's mesh. Each header net passes one buffer in a column of rows at the
west edge before it reaches its slice.

Inside, each slice is 119.664 x 79.920 um in A and 113.616 x 79.920 um in B,
with 129 pins on the west edge and 200 on the east edge, all on M4 and M6,
none north or south, and its supply pins on M6.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz (1111 ps) in a part of grade 900 and at 1000 MHz
(1000 ps) in a part of grade 1000. The block is timed with 33 ps of setup and
8 ps of hold uncertainty at both grades, at SS for setup and at SS and FF for
hold. ``pclk`` runs at up to 100 MHz and is asynchronous to ``core_clk``; it may
stop between accesses and may start after ``core_clk``, and the APB side is
reset with ``apb_presetn`` once ``pclk`` runs. In
scan shift both clocks run at 10 ns. In revision A, ``core_clk`` reaches the
top's port registers 401.8 to 405.4 ps after the pin at SS and 233.2 to
243.8 ps at FF, a mean of 402.7 and 234.2 ps (release-04,
``make check-clocks-top`` on sign-off's extraction). In revision B they are
clocked 396.1 to 404.0 ps after the pin at SS and 222.1 to 224.9 ps at FF, a
mean of 402.9 and 223.8 ps (release-04). Give the pins' neighbours a clock
that arrives as late.

``core_rst_n`` is synchronous and active low. It must be low for at least two
consecutive cycles, and your reset controller must release it in the same
cycle as the header extractor's reset. That shared release defines cycle 0,
from which the extractor counts its phases. The top gives ``core_rst_n`` the
headers' input budget of 445 ps at both grades. ``apb_presetn`` is synchronous
to ``pclk`` and resets only the APB side. Each reset may be asserted alone,
and the interface specification (section Resets) states what each does.

Header extractor
----------------

The extractor must start slice n only in cycles c with c mod 8 = n, counted
from cycle 0, and send a header as eight consecutive beats with
``hdr_valid[n]`` high. A low ``hdr_valid[n]`` inside a header ends it as a
SHORT header. A beat outside its slice's phase with no header in progress is
dropped and counted in FRAMING n. The classifier never back-pressures. A beat
in the last cycle of a core reset is dropped, and a beat in cycle 0 is taken.

Steering block
--------------

Every header that starts produces exactly one result. ``res_valid`` is high
for one cycle, exactly 50 cycles after the header's first beat at the top's
west pins, with the 64-bit result on ``res_data`` in the same cycle. The
latency is the same for every header, PAUSED and SHORT headers included, so
the steering block can rely on it. ``res_data`` is unspecified while
``res_valid`` is low. At most one result leaves in a cycle, and none in the
two cycles of every eight in which TIME mod 8 is 7 or 0. A result is
classified when its status is 0 to 3. A header's result is lost if
``core_rst_n`` is low in any cycle from c0 to c0 + 48.

APB
---

The register map is in the interface specification (section APB registers).
Accesses are served one at a time. An access takes 4 to 16 ``pclk`` cycles,
and a CFG_CMD access also waits for the slice and ends within 16 ``pclk``
cycles plus 64 core cycles. Each CFG_CMD sends ``{CFG_DATA_HI,
CFG_DATA_LO}`` to one slice address, so you set the data registers first.

To add or change a rule while traffic runs, write the entry with valid 0,
then its four key rows, then the entry with valid 1. Keys must be written
already masked with the slice's key mask. A lookup then sees the old rule, no
rule at that index, or the new rule, and never a mix.

Program memory, key mask, miss default and reject action may be written only
while the slice is paused. Use this sequence:

#. Set bit n of CTRL.
#. Read STATUS until bit n is set, at least 50 core cycles later.
#. Write the words through CFG_CMD.
#. Clear bit n of CTRL.

Headers that start while the slice is paused return PAUSED at the usual
latency. A CFG_CMD to slice address 0x800 or above ends with PSLVERR and
sends nothing when STATUS bit n is 0 in the core cycle in which the access is
performed.

Read a counter low word first. The read of COUNT_LO k copies bits 39:32 into
a snapshot that the next COUNT_HI read returns.

A core reset clears the rules' valid bits, sets the key mask to all ones, and
clears the miss default, the reject action, CTRL, the counters and the other
registers. Key rows and programs are kept. After a core reset you write the
entries, the key mask and the defaults again. An access that overlaps a core
reset ends with PSLVERR or OKAY, and any effect it had came before the reset.

Power and IR drop
-----------------

The top's grid has M7 straps at a pitch of 10.8 um over the whole outline,
with a second set over the slices halfway between them, and an M8 and M9 mesh
at a pitch of 5.4 um (1.6 um straps at 1.0 um spacing). The top is fed through
its M9 mesh, at bumps no more than 45 um apart on each rail. The classifier's static IR drop is limited to 3%
per rail in all. The slice takes 0.75% of that and the top's grid 2.25%,
because the two levels' drops add. At grade 900 the macros count 3 mW for
each 256x64, 2 mW for each 128x64 and 1 mW for each 64x28, which is 19 mW a
slice and 114 mW for the six. At grade 1000 they count 3.333, 2.222 and
1.111 mW, since their power scales with the clock.

=============================  ===================  ===================
figure, revision A             grade 900            grade 1000
=============================  ===================  ===================
power at TT                    336.9 mW             373.8 mW
top's grid, VDD and VSS        1.74%, 1.66%         1.93%, 1.84%
with the slice's own           2.25%, 2.14%         2.50%, 2.38%
runs                           top-a-13,            top1000-a-03,
                               slice-a-15           slice1000-a-02
=============================  ===================  ===================

In revision B the top's grid drops 1.16% and 0.86% at grade 900 (top-b-06)
and 1.29% and 0.95% at grade 1000 (top1000-b-03), and the block draws
337.0 mW and 373.8 mW.

Revision B
----------

Both revisions ship, from the same frozen netlist and with the same targets.
In revision B the slice and the top each give up a strip of 5% of the slice
width at their east edges, 6.048 um in whole sites. The slice is 113.616 um
wide at 52.8% utilization as placed (release-04), and the top 138.672 um.
West, north and south pins stay exactly where they are in revision A, which is
why the APB and scan pins lie west of revision B's east edge in both. East
pins keep their order and their y positions and move west with the edge, so
the steering block gains the strip. Each revision has its own views, and the
pin comparison of B against A must show movement on the east edges only.

Hand-off status
---------------

The views of release 1.2 are handed over from its release build,
release-04 (commit ``28c21cc``). Its sign-off runs are slice-a-16,
slice-b-07, top-a-14 and top-b-07 at grade 900 and slice1000-a-03,
slice1000-b-03, top1000-a-04 and top1000-b-04 at grade 1000, on one layout
of each level and revision. The eight runs pass sign-off with the release
bars (SIGNOFF PASS). Every project check passes in both revisions, the pin
comparison and the hand-off constraints among them (release-04).
``signoff/pending`` lists one 'tool:' row, on how sign-off's timer reads a
port's reference pin against the layout flow's timer; it touches no view. Figures in these notes come from the runs
they name.
