Classifier specification
========================

The classifier looks up every unified packet header of a 400 GbE monitoring
adapter and returns a 64-bit result (rule ID, action and arrival timestamp) a
fixed 50 cycles after the header's first beat. It consists of six identical
lookup slices (``cls_slice``), hardened once and placed six times, and a top
(``cls_top``) that merges their results, counts actions and holds the APB
registers. It is built in ASAP7 for two speed grades, grade 900 (``core_clk``
at 900 MHz, 1111 ps) and grade 1000 (1000 MHz, 1000 ps), timed at the slow
corner (SS, 0.63 V, 100 C), and hold is also checked at the fast corner (FF).
One layout of each level and revision serves both grades and is judged by
the sign-off of each, so a part can be binned at either.

What is seen at the ports and in the registers is specified in the interface
specification (Classifier interface). This document describes how the design
meets it, with its floorplan, clocking and budgets, as the repository builds
it. Where the first plan differs from what was built, the difference is
stated.

Design and data flow
--------------------

=========  =============  ===================================================
level      module         content
=========  =============  ===================================================
``slice``  ``cls_slice``  hardened partition, placed six times
``top``    ``cls_top``    six slices in one column, the top's own logic east
                          of them
=========  =============  ===================================================

The header extractor, the west neighbour, sends each slice 1024-bit headers
as eight beats of 128 bits with ``hdr_valid`` high. It starts slice n only in
cycles c with c mod 8 = n, counted from cycle 0, and nothing back-pressures
it. A slice writes the header into its header buffer and masks the first 256
bits into the key. Two hashes of the key select one rule in each of the two
ways of the exact-match table. The hit rule, or the miss default, names a
program that one of four processing units runs on the buffered header. The
unit's result leaves the slice's east edge exactly 48 cycles after the first
beat.

The top passes each slice's header pins straight through, captures each
slice's result in a register beside it, and merges the six streams into one
output register, so a result leaves the top 50 cycles after its first beat.
The steering block east of the classifier relies on that fixed latency.

Each slice takes one header every 8 cycles, 112.5 M headers/s at grade 900
and 125 M headers/s at grade 1000. Since all six slices share one merge with
six of every eight cycles in use, the classifier takes 675 M headers/s at
grade 900 and 750 M headers/s at grade 1000. The latencies are counted in
cycles and are the same at both grades. The benches measure these figures at
each grade's clock (see Verification).

Slice
-----

Units
~~~~~

========================  =======================================================
unit                      function
========================  =======================================================
``cls_ingress``           port registers, phase and frame counters, framing,
                          buffer writes, masked key register
``cls_header_buffer``     four 128x64 banks holding 32 headers
``cls_hash`` (two)        CRC of the masked key to a 6-bit index per way,
                          built as one XOR tree per index bit
``cls_exact_match``       key and entry memories of both ways, row compare,
                          rule valid bits, way select and dispatch register
``cls_program_memory``    one 256x64 program memory shared by the units
``cls_crossbar``          one bank read a cycle, field steered to the units
``cls_pu`` (four)         compare-and-branch units, one instruction per
                          four-cycle slot
``cls_result``            result word register and ``res_valid``
``cls_slice_config``      ``cfg_`` write port, pause drain, key mask, miss
                          default and reject action
========================  =======================================================

Every macro sits behind a wrapper (``cls_ram_256x64``,
``cls_regfile_128x64``, ``cls_ram_64x28``), every clock gate behind
``cls_clock_gate`` and every synchronizer behind ``cls_sync``.

Ports and reset
~~~~~~~~~~~~~~~

``hdr_valid``, ``hdr_data``, ``cfg_valid``, ``cfg_addr``, ``cfg_wdata`` and
``ctl_pause`` each pass two register stages without reset (the port register,
then a second stage) before they reach any state under reset. ``ts_count``
and ``slice_id`` pass one port register. ``core_rst_n`` is also registered
twice (``rst_q1``, ``rst_q2``), and the slice's logic uses ``rst_q2`` as its
synchronous reset. A transfer in pin cycle c is therefore taken exactly when
``core_rst_n`` is high in pin cycle c. Every output comes straight from a
register.

Every pipeline valid flag is cleared by the slice reset. The result register's
valid is loaded at the end of cycle c0 + 47 from a reset that left the pin in
cycle c0 + 45, so a header's result appears only if ``core_rst_n`` is high in
every pin cycle from c0 to c0 + 45. A table or program write that is enabled in
the first cycle of reset is masked at the macro, because its data comes from a
cycle in reset.

Phase, frame and unit
~~~~~~~~~~~~~~~~~~~~~

The slice keeps its own 3-bit phase counter. It is loaded with ``-slice_id``
by reset and counts every cycle, so it reads 0 in the cycle in which a beat of
pin cycle c (with c mod 8 = ``slice_id``) reaches the ingress logic, two
cycles after the pin. A beat with ``hdr_valid`` high starts a header when the
phase is 0 and no header is in progress, and is otherwise dropped and counted
as a framing error (``sts_error`` high in pin cycle c + 3). The phase is never
taken from the timestamp, which is one register behind the cycle count.

A 5-bit frame counter advances once every 8 cycles, whether or not a header
starts. A header's buffer slot is its frame number mod 32 and its processing
unit is the frame number mod 4, so each unit takes at most one header per 32
cycles and a slot is reused 32 headers later.

Pipeline
~~~~~~~~

Cycles are counted from c0, the pin cycle of the header's first beat.

=================  =========================================================
cycle              step
=================  =========================================================
c0 to c0 + 7       beats at the west pins
c0 + 2 to c0 + 9   beats at the ingress logic (phase 0 to 7): start, beat
                   count, paused flag (``ctl_pause`` of pin cycle c0), short
                   detect and buffer write registers
c0 + 3 + b         beat b written into the buffer, rows 2b and 2b + 1 into
                   banks 2b mod 4 and (2b + 1) mod 4 at address 4s + b/2
c0 + 4             masked key complete (beats 0 and 1), both hashes computed
                   and registered
c0 + 5 to c0 + 8   key rows 0 to 3 of both ways addressed, entry memories
                   and rule valid bits read in c0 + 5
c0 + 6 to c0 + 9   key rows compared, 64 bits a cycle, hit known at the end
                   of c0 + 9 and loaded into the dispatch register
c0 + 10 + u        unit u starts instruction 0
c0 + 10 + u to     eight instruction slots of four cycles
c0 + 41 + u
c0 + 42 + u        the unit's word is loaded into the result register
c0 + 47            ``res_valid`` loaded
c0 + 48            result at the east pins
=================  =========================================================

A PAUSED header starts no lookup. A SHORT header is known only at its eighth
beat, so its lookup runs and is discarded. Neither runs a program, and neither
reads the program memory or the banks.

The first plan kept up to two spare stages after the result was formatted.
They were not needed. The result register itself holds unit u's word from
cycle c0 + 43 + u until the next header's word is loaded, never before the
end of c0 + 50, so the word is stable when ``res_valid`` is high in c0 + 48.
The same unit may take its next header in cycle c0 + 42 + u, the cycle in
which its word is loaded, and a program with run 0 ends at dispatch, so the
word must leave the unit in that cycle.

Instruction loop
~~~~~~~~~~~~~~~~

The loop of one instruction is the critical structure of the slice. Unit u
starts u cycles after unit 0 and fetches only in cycles c0 + k with
k mod 4 = (2 + u) mod 4, so the program memory and the crossbar serve exactly
one unit a cycle. Slot S of instruction i begins at S = c0 + 10 + u + 4i.

=====  ======================================================================
cycle  path, register to register
=====  ======================================================================
S      program counter ``{program, index}`` (no adder) through the 4:1 unit
       select to the program memory address
S + 1  program memory data out to the instruction register, and through the
       field decode and 4:1 slot select to the bank read enable and address
S + 2  bank data out through the crossbar (4:1 bank, 2:1 half) to the unit's
       32-bit field register
S + 3  one 33-bit subtract and compare against the bound or operand, branch,
       next index or end
=====  ======================================================================

An instruction holds one 32-bit low bound and a span of up to 16 bits
(condition field − low ≤ span), or one 32-bit operand with a compare code. A
full 32-bit range takes two instructions. A program still running after its
eighth instruction ends with OVERRUN. The instruction, field and context
registers sit behind clock gates.

Cycles S + 1 and S + 2 start at a macro output, 218 ps at typical and 240 ps
with the 10% derate of a typical-only view. That leaves about 790 ps for logic
and wire at grade 900, so no loop wire from a macro pin to its register may be
longer than 100 um. The floorplan check measures this on the placed slice (see
Floorplan).

The bound stays at 100 um at grade 1000, where the cycle is 111 ps shorter.
These two cycles are far from binding, and sign-off at grade 1000 judges them
by their slack instead of a shorter bound (see Design review, section Speed
grade 1000). The loop's tightest cycle at grade 1000 is the compare cycle
S + 3. In slice1000-a-02 its worst path runs from ``u_pu_2.field_word[6]``
to ``u_pu_2.status[1]`` with +122.9 ps at SS, and in slice1000-b-02 from
``u_pu_0.value[0]`` to ``u_pu_0.status[1]`` with +90.3 ps. No path from a macro output is among the
five worst paths of either run.

Tables, writes and pause
~~~~~~~~~~~~~~~~~~~~~~~~

The rules' valid bits are kept in 2 x 64 flip-flops, cleared by reset and
written together with the entry (data bit 27). The valid bit stored in the
entry memory is not used. The configuration port serves a key or entry write
in phase 7, so that it lands in the macro in phase 0. A lookup reads in phases
3 to 6 (c0 + 5 to c0 + 8), so no write can fall inside it. The first plan
allowed writes in all four idle cycles of a frame. One write cycle in eight is
ample, since every write arrives through an APB access of at least 4 ``pclk``
cycles.

The pause counter counts consecutive cycles in which ``ctl_pause`` is high at
the second input stage, and the slice is drained after 48 of them.
``sts_paused`` is its registered copy, so it is high in cycle t exactly when
``ctl_pause`` and ``core_rst_n`` were high in each pin cycle from t − 50 to
t − 3. Program memory, key mask, miss default and reject action writes are
performed only while the slice is drained, and are otherwise acknowledged
without effect. ``cfg_ready`` rises within 24 cycles of ``cfg_valid``.

Assertions
~~~~~~~~~~

The RTL holds immediate assertions, which the simulator checks in every bench
run and synthesis ignores:

- at most one unit fetches from the program memory in a cycle, and never
  during a program write
- at most one unit reads a bank in a cycle
- at most one unit hands over a result in a cycle
- no header word is read before its last beat is written (one complete bit
  per buffer slot, which synthesis removes)
- no read and write meet on one address of a bank (in the macro model)

Top
---

The top's east strip holds these units:

==========================  ====================================================
unit                        function
==========================  ====================================================
``cls_merge``               gated capture register beside each slice, slot
                            check and output register
``cls_action_counters``     ``NUM_COUNTERS`` counters of 40 bits, each with its
                            own incrementer and clock gate
``cls_timestamp``           32-bit timestamp, drives every ``ts_count`` and TIME
``cls_apb_slave``           APB3 slave on ``pclk``
``cls_config_engine``       register map on ``core_clk``, slice configuration
                            handshakes, DROPS and FRAMING
==========================  ====================================================

The merge gives slot (TIME mod 8) = n to slice n. In the merge cycle c0 + 49
TIME reads c0 + 48, which is n mod 8, so every result arrives in its own slot.
Slots 6 and 7 are idle. A result outside its slot is dropped and counted in
DROPS.

``NUM_COUNTERS`` is 44. The requirements allow 32 to 64, to be chosen once
synthesis gives area, and at the first synthesis 44 brought the top nearest
its estimate of 13,000 cells (see Size and threshold voltages). A
COUNT_HI write goes into one holding register that all counters share, and a
COUNT_LO write loads all 40 bits of its counter in one cycle, so a clear
written while results are counted never keeps a carry into bit 32. Each
counter then has one load instead of two, and the top synthesizes to 11,025
cells (release-03, as in release-02). 53 counters would now come nearest 13,000. The number is
kept at 44, because the plan sets it once, after the first synthesis.

APB accesses cross to ``core_clk`` through a four-phase request and
acknowledge, each through a two-flop ``cls_sync``. The command (address, data,
direction) is held in ``pclk`` registers without reset that change only while
request and acknowledge are both low. The response is held in ``core_clk``
registers without reset. The request synchronizer has no reset, so a request
held through a core reset is still seen high afterwards. A core reset sets a
flag that clears only once the request is seen low, and while it is set a
request is acknowledged with an error and not performed. A synchronized copy
of the core's reset state lets the APB side end an access with PSLVERR during
a long reset without waiting for the core.

The core may still answer an access that the APB side has ended early in this
way, up to four core cycles after the request falls, when the reset has just
ended. Because ``apb_pready`` is registered, the next request rises two
``pclk`` cycles after the early end at the soonest, and only once the
synchronized acknowledge is low. At the specified ``pclk`` of 100 MHz the late
answer has ended by then, so it never ends the next access. With a ``pclk``
period of about 3 ns or less it can (top run ``early_end_fast``).

Memories
--------

=====================  ======================  ============  =====  ===================  ==================================
instance               macro                   size (um)     count  use                  accesses per 8 cycles
=====================  ======================  ============  =====  ===================  ==================================
header bank 0 to 3     ``fakeregfile_128x64``  8.36 x 33.6   4      header buffer,       4 writes each, up to 8 reads
                                                                    32 headers           across the four (one a cycle)
key way 0 and 1        ``fakeram_256x64``      16.72 x 42.0  2      rule keys, 4 rows    4 reads, 1 write slot
                                                                    per rule
entry way 0 and 1      ``fakeram7_64x28``      14.63 x 6.0   2      valid, run, program  1 read, 1 write slot
                                                                    number, rule ID,
                                                                    action
program memory         ``fakeram_256x64``      16.72 x 42.0  1      32 programs of 8     up to 8 reads, writes only while
                                                                    instructions         drained
=====================  ======================  ============  =====  ===================  ==================================

That is 9 macros a slice, 3,405.9 um2, and 54 in the classifier. The
platform's macro views are typical only, so every timing figure that passes
through a macro is an estimate. The project simulates the macros with its own
models.

Clocks and resets
-----------------

=============  ==========  =====================================  ==============
clock          port        period                                 levels
=============  ==========  =====================================  ==============
``core_clk``   core_clk    1111 ps in ``func`` at grade 900,      both
                           1000 ps at grade 1000, 10 ns in
                           ``shift`` at both
``pclk``       pclk        10 ns, asynchronous to ``core_clk``    top
=============  ==========  =====================================  ==============

Setup uncertainty is 33 ps and hold uncertainty 8 ps in every mode, and
cells and nets take 5% of on-chip variation, at both grades.

``core_clk`` enters each slice at the middle of its east edge, and the top at
the middle of its east edge. The macros' clock pins hang on the register tree.
Register groups with an enable sit behind ``cls_clock_gate`` (26 gates in the
slice and 64 in the top as synthesized), an ``ICGx1_ASAP7_75t_R`` whose test
enable is ``scan_en``. A group that holds state under reset has its gate
opened by the reset as well (enable OR reset), since a synchronous reset
reaches a register only on a clock edge. The limits for the clock tree are
30 ps of skew at the registers on port paths in each level and 40 ps between
the two levels' port registers in flat timing, with about 250 ps of insertion
in the slice. Release 1.2 aims well inside them, at release 1.0's figures:
at most 28.1 ps between the levels at SS and FF, top port registers within
11.1 ps (A) and 13.1 ps (B) at SS, and slice port registers within 14.1 ps
(A) and 21.1 ps (B). At the top a trunk in the east strip feeds the six slice
clock pins early by the slice's insertion delay. ``pclk`` gets a small tree
at the APB logic.

In the slice, the tree builder gives the register tree with a skew bound of
30 ps, and the macros' clock pins are hung on its leaves afterwards. A 15 ps
bound brought the port registers no closer and cost over 300 hold buffers
(recovery-03, recovery-04). Then, in both revisions and ahead of timing
repair, port registers clocked late move onto early leaves: while the latest
port register not yet tried is clocked over 12 ps after the earliest, at the
placement's estimate at SS, it moves onto the leaf of the nearest port
register that hangs from the same root of the tree (never onto a clock gate's
leaf) and is clocked no later than the median. Each move is timed again and
taken back unless the register gains 2 ps and no other port register ends
over 1 ps later than it was or than the window's end, whichever is later,
since a leaf slows with each load (closure-01 describes the search). In
release 1.2 revision A moved 24 port registers and B 10, which left them
clocked from 204.9 to 225.1 ps (A) and from 200.5 to 221.5 ps (B) at the
placement's estimate (release-03); the routed figures follow below.

At the top, the tree builder's skew bound is 15 ps, which brings the top's
port registers within about 7 ps (recovery-03). The trunk to the slices is
built by hand once the register tree stands: a root at the clock port, one
branch for each half of the column and a leaf beside each slice's clock pin,
every slice behind the same six buffers.

The tree builder hangs a gated branch one or two buffer levels below its
gate, so registers behind a gate can be clocked after ungated registers
beside them. The next step therefore delays early port registers at the top
(``flow/top/cts_post.tcl``). Two sets are taken, the top's own port
registers on ``core_clk`` and its registers that meet the slices' pins. In
each set, the registers on one clock net that are clocked more than 10 ps
before the set's latest register are grouped by place, within 20 um of one
another. Each group gets a delay buffer of its own beside it, sized by the
number of registers in the group. A buffer that clocks one of its registers
more than 3 ps after the set's latest is swapped for a faster one, and is
taken back when the fastest is still too slow. Every buffer is timed again
after each change. In release 1.2 this kept none in either revision, and 10
(A) and 3 (B) were taken back as too slow (release-04).

Delay buffers ahead of the register tree or of the trunk then place the
slices' port registers against the top's registers that meet them, middle of
the one window against middle of the other, at the placement's estimates, in
steps of about 25 ps. The slices' middle is aimed 12 ps ahead of the top's
(``SLICE_CLOCK_LEAD`` in ``flow/top/config.mk``), because flat timing on
sign-off's extraction reads the slices' port registers later than the
router's extraction and the slice's timing view do: on release 1.2's first
build (recovery-10), which aimed the two middles at each other, the slices'
port registers came out a mean of 11.3 to 18.2 ps after the top's in A and
-1.8 to +9.1 ps in B at SS, where the router read 0.3 to 5.1 ps and -4.4 to
+3.9 ps. The disagreement was 12.4 ps in A and 3.3 ps in B on average; the
lead is the larger, rounded, as the hold margin takes the worst measured
disagreement (recovery-11 also tried the mean, 8 ps, which left flat hold at
FF in B at +8.4 ps on a header input). At the slices' clock pins flat timing read
the top's trunk 4.4 to 8.4 ps later than the router, and on the slice alone
sign-off read the port registers 3.9 (B) and 5.3 ps (A) later than the
slice's view gives; why the two revisions' sums differ from what was
measured (the router's aim compares the middles of the windows, flat timing
their means) was not found. The last
buffer is then trimmed to the flavour or size of one footprint or smaller
that leaves the two middles nearest the aim. The slice's views carry where
its port registers are clocked against its latest register. In release 1.2
both revisions took five delay buffers, whose last was trimmed, leaving the
slices' middle 8.3 ps (A) and 9.0 ps (B) ahead of the top's at the
placement's estimate (release-04; 11.4 and 11.7 ps on release-03's
placement of the top).

After detailed routing, two ECOs time each level on its extraction. At the
top, the first measures the skew between the two levels' port registers as
flat timing does, with the slices' side read 12 ps later than the router
gives it (the lead above), and where it exceeds 20 ps swaps the register
side's delay buffers one at a time to a faster flavour where the top's
registers are late, or to a slower one where the slices are late, which
moves no wire, until the skew is within 20 ps or stops falling. Release
1.2 read 25.6 ps in A and 26.9 ps in B, and swapped one register delay
buffer to RVT in each, which left 24.8 and 18.3 ps; a second swap in A
would have left 32.5 ps and was taken back (release-04). Then, on
both levels, the clock buffer that drives the latest
``core_clk`` port register is swapped to a faster flavour (R, then L, then
SL), or the one that drives the earliest to a slower one, one swap at a time,
and a swap is kept only if it narrows the window of the port registers by
0.5 ps or more on the extraction (``flow/eco_clock.tcl``). The flavours share
one footprint, so no wire moves. Moving late registers onto other leaves on
the routed extraction was tried first and dropped: each move slowed the leaf
that it landed on, and slice B's port registers spread to 68.6 ps
(recovery-05). In release 1.2 the swaps narrowed slice A's window from 19.3 to
13.0 ps (two swaps) and slice B's from 19.5 to 11.4 ps (five), top A's
from 14.1 to 3.5 ps (two) and top B's from 8.6 to 8.0 ps (one)
(release-04). The
project's clock checks (``make check-clocks`` and ``make check-clocks-top``)
hold each level's port registers to 30 ps at SS and FF, and flat timing holds
the two levels' port registers to 40 ps.

Both resets are synchronous and active low, and no flip-flop has an
asynchronous reset. ``core_rst_n`` must be low for at least two cycles. The
top passes its port unregistered to the six slices' ``core_rst_n`` pins over a
buffered, timed net, each slice registers it twice and the top's own logic
once. ``apb_presetn`` resets the APB side only and is used directly, so an
access in the first ``pclk`` cycle after it rises is served.

Modes and scan
--------------

=========  =====================================================================
mode       use
=========  =====================================================================
``func``   both clocks at speed, ``core_clk`` at the grade's period,
           ``scan_en`` held at 0 by case analysis
``shift``  both clocks at 10 ns at both grades, ``scan_en`` a timed input, so
           that shift and capture are both checked at 100 MHz
``flow``   the layout flow's constraints, ``func`` timing at 1000 ps, the
           tighter grade, in which ``scan_en`` is given the whole cycle for its
           tree and, at the top, its setup is left to ``shift``
=========  =====================================================================

Each mode has a file of its own in ``constraints/``, which sets the period
(and, in the slice, the east budget) and sources the level's constraints
(``slice.sdc``, ``top.sdc``):

=====================  ========================  ========================
mode                   slice                     top
=====================  ========================  ========================
``func``, grade 900    ``slice_func.sdc``        ``top_func.sdc``
``func``, grade 1000   ``slice1000_func.sdc``    ``top1000_func.sdc``
``shift``, both        ``slice_shift.sdc``       ``top_shift.sdc``
``flow``               ``slice_flow.sdc``        ``top_flow.sdc``
=====================  ========================  ========================

The layout flow times both levels at 1000 ps at SS, so the one layout of each
level and revision also holds grade 900. Hold does not depend on the period.
Repair after the clock tree and on the routed database fixes it at both
corners, and sign-off judges it at FF at both grades; section Hold margin
derives the margins. The flow's constraints differ from sign-off's only in
the period they close at.

Every flip-flop is scanned. The layout flow swaps each flip-flop for its scan
twin at the floorplan and stitches the chains by location after the first
global placement. Once the clock tree stands, it stitches them anew in the
same bands, each in the order of the tree's branches: a band's branches (one
clock gate and one leaf buffer) are split into an outward and a return half,
each half runs its gates and their leaves along the band, and a branch's
flip-flops follow one another by nearest neighbour. Neighbours in a chain then
mostly share a leaf, and need no hold buffer between them (closure-01).
There are eight chains a slice and four at the top, chains 0 to 2 on
``core_clk`` and chain 3 on ``pclk``, so no chain crosses clocks. At the top's
pins, chains 8n + 4 to 8n + 11 are slice n's. No chain may end on the first
stage of a synchronizer; the slice has none, and at the top the flow moves
such a stage off a chain's end. The RTL of each level ties its own
``scan_out`` to 0, and the flow replaces each tie with a buffer from the
chain's last flip-flop when it stitches the chains.

Slice chain k runs from ``scan_in[k]`` west through one band of the slice's
height and back east to ``scan_out[k]``, both buffered at the east edge, in
the tree's order within the band.
Chains 2, 5 and 7 hold 272 flip-flops and the others 271. The scan flip-flop
has only an inverted output, which drives the next scan input, so a chain
inverts at every stage: the flip-flop at position p (0 at ``scan_in``) holds
the shifted bit inverted p times, and a chain of odd length shifts its data
out inverted. The flow lists each chain in shift order in ``scan_chains.txt``
beside the routed netlist.

Timing budgets
--------------

A cycle less 33 ps of setup uncertainty leaves 1078 ps at grade 900 (1111 ps)
and 967 ps at grade 1000 (1000 ps), from which the 5% late derate on cells
and nets is taken. Macros take a 10% derate because their views are typical
only. Every port is registered on both sides of each boundary, with no logic
between a port and its register. Port budgets count from the mean clock
arrival at the level's registers, so they stay valid once a clock tree is
built. The top's own port budgets are set in ps by its neighbours and do not
scale with the clock, so they are the same at both grades.

The slice's east data ports are split between the levels. Outside the slice,
the top gets 710 ps at grade 900 and 602 ps at grade 1000 for its wire from a
slice pin to the strip and its register. At grade 900 the longest such net, to
slice 5, runs about 430 um and had 282.7 ps of slack at placement (top-a-03,
an estimate). Inside, the slice keeps about 300 ps for its port register and
its wire to the east edge at both grades. The remaining 65 ps cover 40 ps of
clock skew between the levels and 25 ps of derate on the unshared clock
branches, so a path that meets both budgets also meets flat timing. At grade
900 the split takes 710 + 300 + 65 = 1075 ps of the 1078 ps, and at grade 1000
it takes 602 + 300 + 40 + 25 = 967 ps, the whole of it. The mode file gives
the slice's constraints this share as ``$east_budget``.

The header ports abut. The header extractor's 445 ps at the top's pin, 15 ps
for the abutting wire, 40 ps of skew and 25 ps of derate give the slice's
``hdr_`` input delay of 525 ps at both grades. That leaves 553 ps inside the
slice at grade 900 and 442 ps at grade 1000.

``core_rst_n`` does not take the data ports' split. The slice's reset gets the
top's 445 ps, 200 ps for the buffered net of about 300 um to the six slices,
and the same 65 ps, 710 ps in all. None of these scales with the clock, so the
reset keeps 710 ps outside the slice at both grades. Its first register in
the slice (``rst_q1``) must then be reached within 368 ps at grade 900 and
within 257 ps at grade 1000.

===============================  ====================  ====================  ==================================
boundary                         grade 900             grade 1000            source
===============================  ====================  ====================  ==================================
top ``hdr_`` in                  445 ps                445 ps                requirements
top ``res_`` out                 500 ps                500 ps                requirements
top APB in and out, ``pclk``     5.0 ns                5.0 ns                requirements
top ``core_rst_n`` in            445 ps                445 ps                released with the headers
top scan ports, ``shift``        2.5 ns of 10 ns       2.5 ns of 10 ns       own
top scan ports, ``func``         100 ps                100 ps                own, no data moves, leaves the
                                                                             cycle to the north wires
slice ``hdr_`` in                525 ps                525 ps                derived above
slice ``cfg_``, ``ctl_``,        710 ps                602 ps                derived above
``ts_``, ``slice_id`` in
slice ``res_``, ``cfg_ready``,   710 ps                602 ps                derived above
``sts_`` out
slice ``core_rst_n`` in          710 ps                710 ps                derived above
slice scan ports                 710 ps in ``func``,   602 ps in ``func``,   own
                                 2.5 ns in ``shift``   2.5 ns in ``shift``
``pclk`` to ``core_clk``         1.0 ns max delay,     1.0 ns max delay,     held words and synchronizers
crossings, both ways             no hold               no hold
===============================  ====================  ====================  ==================================

The crossings are bounded by ``set_max_delay -ignore_clock_latency`` between
the two clocks' registers, with hold removed, because the held command and
response words never change while they are captured. The bound of 1.0 ns is
the same at both grades, and at grade 1000 it is exactly one core period.

Flat timing across the hierarchy (``make check-flat-timing``) reads the
top's and the slices' routed netlists and sign-off parasitics in place of the
slice's timing view, in both modes at SS and FF.
``make check-flat-timing-1000`` times both modes in the same way on grade
1000's sign-off runs, the functional mode at 1000 ps and the shift mode at its
10 ns, which is the same at both grades. The worst slacks must agree with both levels' sign-off, and
the two levels' port registers must meet within 40 ps. It passes at both
grades in both revisions, with these skews between the levels' port registers
and worst slacks (release-04):

========  =====  ==================  ==================  ==========  ========
revision  grade  skew, SS            skew, FF            setup, SS   hold, FF
========  =====  ==================  ==================  ==========  ========
A         900    27.8 ps             25.8 ps             +180.0 ps   +10.4 ps
A         1000   27.8 ps             25.8 ps             +69.0 ps    +10.4 ps
B         900    23.2 ps             13.2 ps             +174.0 ps   +11.1 ps
B         1000   23.2 ps             13.2 ps             +63.0 ps    +11.1 ps
========  =====  ==================  ==================  ==========  ========

Release 1.2 holds the skew between the levels to at most release 1.0's
28.1 ps at SS and FF. Release 1.1 had 36.1 and 22.7 ps in A and 26.8 and
26.5 ps in B (release-02), and release 1.2's first build, with the slices
aimed at the top's registers, 29.3 and 23.1 ps in A (recovery-10). Before the
top's port register delays the levels' port registers were 39.6 and 36.7 ps
apart at SS (clean-02).

Hold margin
-----------

Each level keeps a bar on hold at FF in every sign-off run, since release
1.0: +9.4 ps in the slice and +12.5 ps at the top. The flow repairs hold last
on the routed database, after the clock ECOs and ahead of the fillers, on the
open extractor's parasitics of the layout (``flow/open_extract.tcl``: the
kit's extraction rules and the platform's via resistances, as sign-off's
extraction), with the level's flow constraints read again on them, so that
the port budgets count from the routed tree's mean arrival. The router's
routed repair runs first and mends setup and limits on its own extraction,
keeping the flow's 20 ps of setup margin. Then each round writes the layout,
extracts it in the open tools, pads only the hold ends under the margin at
both corners, and places and routes the new cells, until no end is under the
margin. The routed reports and the hand-off SPEF read the same extraction of
the final layout. The margin is the bar plus the worst measured disagreement
between the flow's hold slack of an endpoint on that extraction and
sign-off's slack of the same endpoint at FF, rounded up to a whole
picosecond:

=====  ========  =================================================  ==========  ===============
level  bar, FF   flow less sign-off, at most                        margin      after the tree
=====  ========  =================================================  ==========  ===============
slice  +9.4 ps   +1.05 ps (an SRAM input, slice A)                  11 ps       6 ps
top    +12.5 ps  +0.12 ps (a register, top A)                       13 ps       15 ps
=====  ========  =================================================  ==========  ===============

The disagreement was first measured on release-03's layouts, with the flow's
timer reading sign-off's own extraction (recovery-12), and again on release
1.2's layouts, where the flow's extraction is the open extractor's (``make
hold-agreement``, release-04): at most +1.05 and +0.96 ps in the slices and
+0.12 and +0.11 ps at the tops, over every endpoint under 30 ps, which give
the flow's margins.

The router's own extraction could not serve. It gives a net a median 12%
more capacitance than the open extractor with the same rules, so the flow
read hold up to 4.94 ps kinder than sign-off on nets into a block's pin,
and release 1.2's first layouts (release-03) needed margins of 15 and 17 ps.
None of its options and settings reproduced the open extractor's figures:
the nearest, a context depth of one layer, brought the median to 4% but left
hold up to 3.97 ps apart (recovery-08, recovery-12). Its routed repair
command extracts with it at each round, so the flow's hold repair is a loop
of its own (recovery-13). With it off (the level's ``ECO_OPEN_HOLD_MARGIN``
empty) the router's repair holds ``ECO_HOLD_MARGIN``, 15 and 17 ps, on its own
extraction, as in release-03.

At setup, at the median of registers and block pins, the flow reads 2.1 ps
harder than sign-off at most, and 0.4 ps kinder at most (``make
setup-agreement``, release-04). The slices' and the
tops' output ports differ by 25 to 56 ps, for another cause: sign-off's timer
reads the clock at an output delay's reference pin on the data path's own
side (late at setup, early at hold) with no reconvergence credit, and the
router's timer on the capture side. The router's reading is the conservative
one. The two branches of sign-off's port budget helper also pick different
registers beside the mean as reference, which moves top A's reset input by
2.9 ps at hold at SS. The row ``correlation-output-reference`` of
``signoff/pending`` holds both as a 'tool:' item. The budgets at those ports
meet real paths in the classifier, which ``make check-flat-timing`` times
across the levels without reference pins.

The repair after the clock tree, on the placement's estimate, aims at 6 ps in
the slice: padding there to the routed margin of that build (12 ps) left
about 50 buffers a slice more after routing (1,255 against 1,206 in A, 1,305
against 1,249 in B), since the routed repair brings every end to its margin
on the extraction either way (recovery-06). At the top it aims at 15 ps. The repair on the global routes mends setup only. Timed on the
global routes, the top's capture registers were clocked about 18 ps later
against the slices' pins than on the extraction, and hold repair there added
over a thousand buffers that the routed top did not need (recovery-01).

Release 1.1 repaired to 15 ps in the slice and 20 ps at the top, with 10 ps
more on the header inputs in the flow's constraints, after a development
sign-off of top A read the header paths 4 to 6 ps below the flow's routed
figure (see Design review, finding G3). Those figures came from a routed
report that the repair never saw: the last repair ran after the clock tree
and on the global routes.

Floorplan
---------

Slice
~~~~~

The outline is computed from the synthesized netlist. Every flip-flop is
counted at the area of its scan twin, 10% is added for the clock tree and hold
buffers, and the macros are added as drawn. For the synthesized netlist,
the same since release 1.0, that is 1,240.2 um2 of cells and 3,405.9 um2 of macros, so at 50% utilization
the core is (1.10 x 1,240.2 + 3,405.9) / 0.50 = 9,540.2 um2. At 1.5 to 1 that
is 119.6 x 79.8 um, which is rounded up to whole sites (0.432 um) and row
pairs (0.54 um) to 119.664 x 79.920 um, 9,563.6 um2. The sign-off limits
hold each level's outline as a goal on die area. The first plan assumed
22,000 cells and 136 x 90.5 um.

.. image:: images/slice_placed.png
   :alt: placed slice, west edge on the left

Macros are never turned by 90 degrees. Their pins lie on M4 along one vertical
edge, the west edge in R0 and MX and the east edge in MY and R180, with the
read data in the lowest 9 um of that edge in R0. Every macro sits flush with
the north or south edge, and those on the south edge are mirrored in y so that
their read data lie toward the middle of the slice. Two key memories stacked
in one column need 84 um, more than the outline's height, so the key memories
sit side by side on the south edge (slice-a-01). Banks 0 and 1 face east
toward the units (slice-a-03).

=====================  ==============  ===========  =========  ====================================
macro                  x, y (um)       orientation  pins face  across
=====================  ==============  ===========  =========  ====================================
E0 entry way 0         0, 0            R180         east       ingress band, 11.4 um to K0
E1 entry way 1         0, 73.92        MY           east       ingress band
K0 key way 0           26.03, 0        MX           west       ingress band, 11.4 um
K1 key way 1           42.75, 0        R180         east       units, 10.0 um to PM
B0 bank 0              42.75, 46.32    MY           east       units, 10.0 um to B1
B1 bank 1              61.11, 46.32    MY           east       units
PM program memory      69.47, 0        R180         east       bank 2, 10.8 um
B2 bank 2              96.99, 0        MX           west       program memory and units
B3 bank 3              96.99, 46.32    R0           west       units
=====================  ==============  ===========  =========  ====================================

Every pin edge faces its logic across at least 10 um. Facing edges without
pins either abut (K0 and K1) or, where the gap is under 14 um, carry a soft
placement blockage (K1 to B0 at 4.3 um and B2 to B3 at 12.7 um), which keeps
the placer's logic out of gaps that no unit needs (slice-a-01). The blockages
are soft because the taps of the rows that cross them are placed later.

Rows are cut at every macro, 1 um from its edge, and each row segment is a
well of its own. The tap placement puts a tap at both ends of every segment
and every 25 um along it, so a channel in front of a pin edge, such as the
11.4 um between the entry and key memories, has its taps like any other row.
The tap check (``make check-taps``) holds every placed and routed level to
this: every row segment that holds a cell holds a tap, and no cell lies
farther than 25 um from a tap of its own segment. The slice's narrowest
segments holding cells are 8.0 um wide, and its farthest cell lies 24.6 um
from a tap (24.5 um in release-03). The check fails when the taps of
one segment are replaced by fillers (``make check-taps-broken``).

The east 14.3 um hold no macro, which leaves room for revision B's strip.

The header pins lie on the west edge between the entry memories, from y 9.0
to 70.9 um, alternating M4 and M6. The east pins alternate M4 and M6 at a
0.36 um step, with ``core_clk`` at mid-height (y 39.95 um). Below it are
``core_rst_n``, the results, ``cfg_ready``, the status outputs, ``ts_count``
and ``slice_id``, 104 pins that need 37.4 um of the 39.96 um half height, and
above it ``ctl_pause``, the configuration inputs and the scan ports. Every
pin keeps its order. Signals route on M2 to M6.

The floorplan check (``make check-floorplan``) holds the placed slice to these
rules: utilization 45% to 55%, aspect 1.4 to 1.6, macro orientations, edges
and channels, the program memory facing bank 2, the free east strip, pin
sides and layers, the clock pin's position, routing and grid layers, scan
flip-flops and clock gates, and the distance from each loop macro's read-data
pin to its farthest register. Every item passes in both revisions
(release-03). The placement is at 50.1% in A and 52.8% in B, and in B the
farthest loop register lies 88.3 um from the program memory's read data,
within the 100 um budget. The bound is the same at both grades.

Top
~~~

The top stacks slice 0 (south) to slice 5 (north), unturned so that their pins
line up, at a pitch of 84.288 um (79.92 um and a channel of 4.368 um), a
multiple of 0.192 um, where the M4 and M6 tracks meet, so that every slice's
pins lie on the top's tracks. A column of rows 4.32 um wide west of the
slices holds the buffers of the header ports. East of the column a 4.368 um
channel and a 16 um strip hold the top's logic. The outline is 4.32 + 119.664
+ 4.368 + 16.0 = 144.352 um, rounded up to 144.720 um, by 6 x 79.92 + 5 x
4.368 = 501.360 um, rounded up to 501.660 um. Rows exist only in the port
column and the strip, so the slices and their channels hold no cells. The
first plan, with larger slices, had about 160 x 567 um.

Each top header pin lies on the west edge level with its slice's own pin and
on the same layer, and passes one buffer in the port column. ``core_clk`` lies
at mid-height of the east edge with ``core_rst_n`` above it and the results
below. APB pins lie on the south edge and scan pins on the north edge, on M5
and M7, between x 125.0 and 137.7 um, which lies inside revision B's outline.
Signals route up to M7, which also runs over the slices, and M8 and M9 carry
power. The tap check passes on the routed top of both revisions, as on the
slice (release-03).

Revision B
~~~~~~~~~~

Revision B uses the same netlists, constraints and targets. The slice and the
top each give up a strip of 5% of the slice's width at their east edges,
rounded up to the 0.432 um pitch of the outline: 6.048 um. The slice becomes
113.616 x 79.920 um, and its placement rises from 50.1% to 52.8%
(release-03). The requirements expected about 55%. The macros keep their
places, which leaves
8.3 um free of macros at the slice's east edge. The top follows the narrower
slices and becomes 138.672 x 501.660 um, its strip moving west with them.

West, north and south pins stand exactly as in A, and east pins keep their
layer, order and y and move with the edge. The top's APB and scan pins take
their window from A's slice and B's east edge in both revisions. The pin
comparison (``make check-pins``) reads both revisions' routed DEF files and
fails on any other difference. It passes at both levels, with every east pin
moved west by 6.048 um and every other pin in place (release-03). It fails
when one west pin of the slice's B is moved (``PINS_BREAK=1``).

``make REV=b`` with the layout targets builds revision B, and ``make signoff``
builds and signs off both revisions.

Power grid and IR drop
----------------------

The slice has M1 and M2 rails (pitch 0.54 um) and M5 and M6 straps (pitch
5.4 um), with its supply pins on M6. A second set of M5 core straps lies
halfway between the first, so the core straps on M5 stand every 2.7 um. It
lands on the rails through the same via stacks as the first set
(``flow/slice/pdn.tcl``). The second set was added for grade 1000, since every
current grows with the clock. The layout of slice A in release-01, judged at
grade 1000, dropped 0.765% on VDD against the slice's 0.75%, at the macro
clock buffers of the header banks, which lay 3 um of M1 and M2 rail from the
nearest strap. Each macro gets extra M5 straps (pitch 2.7 um, 0.12 um wide)
that reach down to its M4 supply pins and up to the M6 straps. The entry
memories, only 6 um tall, get 0.216 um straps at a pitch of 1.35 um instead.
Their vias to M4 follow the default via rule with at most two cuts, so that
every M4 shape of the grid is 24 nm tall. The wide rule's 0.096 um tall M4
shape breaks the M4 width rule wherever the memory's own pin is not around it,
as at the top (closure-01).

The top adds M7 straps, which drop onto the slices' M6 pins: one set at a
pitch of 10.8 um over the whole outline, and a second set over the slices
halfway between them. Above them it adds an M8 and M9 mesh at a pitch of
5.4 um (1.6 um straps at 1.0 um spacing), with its supply pins on M9. The flow gives M8 and M9 the extraction rules' resistance, because the
platform gives them none and the grid analysis stops without it. The flow
checks the grid's connectivity after it is built (check-grid-open in
checks-01 shows it failing without the macro grid).

Static IR drop is limited to 3% per rail in all, at both grades. The two
levels' drops add, so the slice may drop 0.75% and the top 2.25%. At grade 900
power counts 3 mW for each 256x64, 2 mW for each 128x64 and 1 mW for each
64x28, 19 mW of macro power a slice and 114 mW in the classifier. At grade
1000 these scale with the clock to 3.333, 2.222 and 1.111 mW, about 21.1 mW a
slice and 126.7 mW in the classifier, and each top takes its slices' power
from the slice run of its own grade. The top is fed at bumps in a checkerboard
of VDD and VSS, with no two bumps of a rail more than 45 um apart, and each
bump feeds the M9 straps under its 16 um pad (``flow/top/bumps.tcl`` writes
them as sign-off's power sources, 600 points a rail). Sign-off's static
analysis gives these drops, VDD first:

=====  ==============  ==================  ==============  ==================  =======
level  grade 900, A    run                 grade 900, B    run                 limit
=====  ==============  ==================  ==============  ==================  =======
slice  0.51%, 0.48%    slice-a-15          0.51%, 0.48%    slice-b-06          0.75%
top    1.74%, 1.66%    top-a-13            1.16%, 0.86%    top-b-06            2.25%
sum    2.25%, 2.14%                        1.67%, 1.34%                        3%
=====  ==============  ==================  ==============  ==================  =======

=====  ==============  ==================  ==============  ==================  =======
level  grade 1000, A   run                 grade 1000, B   run                 limit
=====  ==============  ==================  ==============  ==================  =======
slice  0.57%, 0.54%    slice1000-a-02      0.57%, 0.54%    slice1000-b-02      0.75%
top    1.93%, 1.84%    top1000-a-03        1.29%, 0.95%    top1000-b-03        2.25%
sum    2.50%, 2.38%                        1.85%, 1.49%                        3%
=====  ==============  ==================  ==============  ==================  =======

With the second set of straps the slice's worst points are the entry
memories (``u_exact_match.u_entry_0`` on VDD and ``u_entry_1`` on VSS), and
the header banks' clock buffers are no longer the worst. The top's worst
points lie over ``u_slice_2`` (VDD) and ``u_slice_3`` (VSS). The drop rests on
power from the macros' typical-only views, so it is an estimate.

Size and threshold voltages
---------------------------

The size of every unit follows from the widths and depths that the function
needs, as listed below. No unit has a cell budget of its own.

=============================  ==================================================
unit                           what sets its size
=============================  ==================================================
``cls_ingress``                two register stages of the 128-bit beat, the
                               256-bit masked key, phase and frame counters
``cls_header_buffer``          four 128x64 banks, 32 headers of 1024 bits
``cls_hash`` (two)             one XOR tree over the 256-bit key for each of the
                               6 index bits of a way
``cls_exact_match``            two ways of 64 keys of 256 bits (a 256x64 key
                               memory and a 64x28 entry memory each), a 64-bit
                               row compare and 2 x 64 valid bits
``cls_program_memory``         one 256x64 memory, 32 programs of eight
                               instructions
``cls_crossbar``               one bank read a cycle, a 32-bit field to four
                               units
``cls_pu`` (four)              four processing units, each with a 64-bit
                               instruction, a 32-bit field and a 32-bit compare
``cls_result``                 one 64-bit result word and its valid
``cls_slice_config``           two stages of the 64-bit write port, the 256-bit
                               key mask, miss default, reject action, pause count
``cls_merge``                  six 64-bit capture registers and the 64-bit output
``cls_action_counters``        44 counters of 40 bits, each with its own
                               incrementer and clock gate
``cls_timestamp``              one 32-bit counter
``cls_apb_slave``              32-bit APB3 with held command and response
``cls_config_engine``          register map and the 64-bit slice writes
=============================  ==================================================

The tables below are generated by ``make size-table`` from the placed and
routed netlists of revision A (release-04). Logic that synthesis names by
number is counted with the unit whose registers or memories its outputs reach,
so the two hash trees, which have no registers, are counted with the unit that
registers their index. Logic that reaches several units, or only the ports,
has a row of its own, as does every kind of cell that layout added. The placed
counts are the cells that the cell check counts (``make check-cells``): tap
and fill cells are not cells there and are listed apart, and the clock tree
and hold buffers come after placement.

.. include:: size_table.rst

The requirements' cell counts are estimates: 22,000 cells a slice and 13,000
at the top, about 145,000 for the classifier with its 54 SRAMs. With every
unit at its specified size the slice synthesizes to about 6,600 cells (6,592)
and places about 7,600 (7,580). The plan is therefore corrected to the
measured size, about 7,600 cells a slice as placed and about 60,000 with the
54 SRAMs for the classifier. The top keeps its estimate of 13,000.
``NUM_COUNTERS`` stays 44. No logic is added to reach a size, and no unit is
cut.

===========  =====================  ===================  ==========  ==========
level        requirements           corrected plan       placed, A   placed, B
===========  =====================  ===================  ==========  ==========
slice        22,000                 7,600                7,580       7,574
top's own    13,000                 13,000               14,232      14,286
classifier   145,000 and 54 SRAMs   60,000 and 54 SRAMs  59,712      59,730
===========  =====================  ===================  ==========  ==========

The placed counts come from the cell check (release-04). The cell check holds
each placed count within 10% of the corrected plan, and fails when the cells
of one unit are removed from the slice.

Trial syntheses of the top set ``NUM_COUNTERS``. With ``make synth-top
NUM_COUNTERS=N``, then ``make cells``, on the RTL of commit 43116e2, they gave
these counts, and 44 counters came nearest 13,000:

============  ======  ======  ======  ======  ======  ======
counters      32      42      43      44      48      64
============  ======  ======  ======  ======  ======  ======
cells         10,380  12,703  12,839  13,126  14,073  17,796
============  ======  ======  ======  ======  ======  ======

LVT is free to use. SLVT is limited to 35% of the cells and is left to repair
after placement. Synthesis reads the LVT library first, which gives the
flip-flops, and allows RVT beside it. In the placed slice most scan
flip-flops are RVT, so LVT is no longer the flip-flops' threshold voltage as
first planned. As placed, SLVT takes 1.6% of the slice's cells, 5.6% of the
top's and 2.5% of the classifier's in revision A, and 2.7%, 5.9% and 3.5% in
revision B (release-04).

Verification
------------

Each level has its own self-checking testbench with a reference model. The
slice's bench drives the slice's pins as the top would, and the top's bench
drives the top's pins as the header extractor, the APB requester and the
steering block would. The workload runs measure the throughput over whole
8-cycle frames and the longest and shortest latency. ``make sim`` on the RTL
of the release build (unchanged since commit e65827a) gives the figures of
grade 900. Sign-off's bench check of grade 1000 runs the benches at 1.0 ns,
the period of that grade's design files, and gives the figures of grade 1000
(slice1000-a-02 and top1000-a-03, the same in revision B):

=======  =====  =====================  ===============  ================
level    grade  throughput (M/s)       latency cycles   latency spread
=======  =====  =====================  ===============  ================
slice    900    112.511                48               0
slice    1000   125.0                  48               0
top      900    675.07                 50               0
top      1000   750.0                  50               0
=======  =====  =====================  ===============  ================

Every run of both benches passes: the slice's eight runs and the top's
twelve, ``core_reset`` among them. The sign-off bench check runs the same
lists at both levels and both grades, except that at grade 1000 the top runs
``test=pause`` and ``test=rules`` with ``pclk`` at 9.95 ns in place of 10 ns
(``designs/top1000.json``), since sign-off takes at most twelve runs. With
``pclk`` at 10 ns and the faster core clock,
these two tests let two mutants survive that they catch at grade 900: a stuck
bit of slice 0's crossbar row data and a changed reset value of its
``pause_count``, whose pause then reports the slice drained 16 cycles early.
Copies of the RTL with each mutation in slice 0 pass both tests at 10 ns and
fail them at 9.95 ns, and the RTL passes them.

Mutants left alive
~~~~~~~~~~~~~~~~~~

The sign-off mutants check, with its default seed, leaves one mutant alive in
the slice and five in the top, the same five in both revisions. None of them
changes a result, a register or any other data at a port under inputs that
keep to the interface specification, so no test of the specified behavior can
catch them. With each change written by hand into a copy of the RTL, in every
instance of the module, every run of the top's bench still passes and prints
the same lines as on the RTL. The one exception is the ``cfg_ready`` change,
whose CFG_CMD accesses end sooner, so the later steps of a run start earlier.
The slice's bench behaves in the same way under the key mask change. The
table gives the unit, the change and the reason.

=====  ======================  =========================  ===============================================
level  unit                    change                     why no port shows it
=====  ======================  =========================  ===============================================
slice  ``cls_slice_config``    key mask word 1 is         The word is then loaded at the falling edge of
                               clocked on the inverted    the write cycle, half a cycle early, with the
                               clock                      same data. Only a header that starts in that
                                                          cycle could see the new mask early. Its paused
                                                          flag is taken in the same cycle, and a mask
                                                          write is performed only while the slice is
                                                          drained, so that header is PAUSED and runs no
                                                          lookup.
top    ``cls_apb_slave``       the command registers      APB3 holds the address, data and direction
                               load at every ``pclk``     steady from the setup phase until
                               edge, not only when a      ``apb_pready``, and the core domain captures
                               request is raised          the command before it acknowledges, so it
                                                          captures the same values. The core domain
                                                          captures after the request has fallen only
                                                          when the request was held through a core
                                                          reset, and it then refuses the access, which
                                                          has no effect.
top    ``cls_regfile_128x64``  header buffer bank 2 of    A bank word is then written at the falling
                               slice 0 is written on the  edge of its write cycle, half a cycle early,
                               inverted clock             with the same enable, address and data. Only
                                                          a read of the same address in that cycle
                                                          could see it early, and reads and writes
                                                          never meet on one address (see Where requests
                                                          meet in the interface specification).
top    ``cls_pu``              bit 1 of the age counter   From a start the counter then reads 2, 1, 0,
                               of unit 0 in slice 0 is    3 and repeats, where the RTL reads 0, 1, 2, 3.
                               inverted at its output     The age is only compared with 3, which both
                                                          reach in the same cycles, so the mutant is
                                                          equivalent to the RTL. The check's proof does
                                                          not finish on the top.
top    ``cls_slice_config``    ``cfg_ready`` of slice 5   The slice then performs the write again while
                               falls in the cycle after   it still sees ``cfg_valid`` high, with the
                               it rises, not when         same address and data, which leaves every
                               ``cfg_valid`` falls        table and register as one write would. Key
                                                          and entry writes are not repeated, because
                                                          the next phase 7 comes after ``cfg_valid``
                                                          has fallen. The only change at a port is that
                                                          a CFG_CMD access ends a few core cycles
                                                          earlier, inside the bound that the interface
                                                          specification sets.
top    ``cls_program_memory``  the program memory of      The memory then also reads address 0 in
                               slice 5 is enabled in      cycles without a fetch. Its output is loaded
                               every cycle                into the instruction register and the
                                                          crossbar's bank select only in the cycle after
                                                          a fetch, when it holds the fetched word in
                                                          both cases, and the bank read enables follow
                                                          the units' read requests.
=====  ======================  =========================  ===============================================

Build status
------------

``make signoff`` builds both levels of both revisions from a clean checkout,
signs each layout off at both grades and runs the project's own checks. The
release build of release 1.2 is release-04, on commit ``28c21cc``; release-03
was its first. Its sign-off runs give these figures:

===============  ==========  ==========  ==========  ==========  ===============
run              grade       setup, SS   hold, FF    power, TT   verdict
===============  ==========  ==========  ==========  ==========  ===============
slice-a-16       900         +155.4 ps   +11.5 ps    55.91 mW    PASS
slice-b-07       900         +131.5 ps   +11.2 ps    55.91 mW    PASS
slice1000-a-03   1000        +96.9 ps    +11.5 ps    62.02 mW    PASS
slice1000-b-03   1000        +90.3 ps    +11.2 ps    62.03 mW    PASS
top-a-14         900         +180.0 ps   +13.1 ps    336.9 mW    PASS
top-b-07         900         +174.0 ps   +12.9 ps    337.0 mW    PASS
top1000-a-04     1000        +69.0 ps    +13.1 ps    373.8 mW    PASS
top1000-b-04     1000        +63.0 ps    +12.9 ps    373.9 mW    PASS
===============  ==========  ==========  ==========  ==========  ===============

All eight runs pass sign-off with the release bars (SIGNOFF PASS), as they
did in release-02 (release 1.1) and all four levels did in release-01
(release 1.0). Every project check passes in both revisions (release-04).
The flow's worst slack agrees with sign-off's within 1.4 ps at every level,
grade and corner (``make correlation``), but at output ports with a
reference pin and top A's reset input at SS, which ``signoff/pending`` holds
as a 'tool:' row (section Hold margin); no sign-off check fails. The routed
hold agreement that the margins rest on, from ``make hold-agreement`` on
release-04, is at most +1.05 ps in the slices and +0.12 ps at the tops. Every timing, power and drop figure that passes through a macro
rests on its typical-only view and is an estimate.
