Classifier interface
====================

The classifier looks up unified packet headers and returns one 64-bit result
for each of them, a fixed number of cycles after its first beat. This page
gives everything that is visible at the ports of the slice (``cls_slice``)
and of the top (``cls_top``), and the top's registers, to the cycle where the
design fixes it. You can verify the design from this page alone.

All times are counted in ``core_clk`` cycles. A signal is "in cycle c" when it
is sampled by the rising edge at the end of cycle c. Cycle 0 is the first
cycle in which ``core_rst_n`` is high at the ports of the level in question.
At the top the slices' ``core_rst_n`` pins are driven by the top's port
through buffers only, so cycle 0 is the same cycle at both levels.

Headers and results
-------------------

A header is 1024 bits, sent as eight consecutive beats of 128 bits with
``hdr_valid`` high. Beat b carries header bits 128b+127 to 128b. Row r of a
header is the 64-bit word at bits 64r+63 to 64r, and field f is the 32-bit
word at bits 32f+31 to 32f (f from 0 to 31).

The header extractor starts slice n only in cycles c with c mod 8 = n. The
slice compares its own cycle count with ``slice_id`` and does not use the
timestamp for this. A beat with ``hdr_valid`` high in cycle c, while no header
is in progress, starts a header (cycle c0 = c) if c mod 8 equals ``slice_id``.
Otherwise the beat is dropped and counted as a framing error: ``sts_error`` is
high for one cycle, in cycle c + 3.

A header in progress takes the next seven cycles as its beats 1 to 7. If
``hdr_valid`` is low in one of them, the header ends there as a short header.
Later beats are judged afresh by the rule above.

Every header that starts produces exactly one result. ``res_valid`` is high
for exactly one cycle, cycle c0 + 48 at the slice's ports and cycle c0 + 50 at
the top's, with the result on ``res_data`` in the same cycle. ``res_data`` is
unspecified while ``res_valid`` is low. The latency is the same for every
header, whatever its status.

Result word
~~~~~~~~~~~

========  ============  ===================================================
bits      field         value
========  ============  ===================================================
63:61     status        see the table below
60:58     slice         ``slice_id`` of the slice that took the header
57:54     count         instructions executed, 0 to 8
53        way           1 for a hit in way 1, else 0
52:40     rule          rule ID
39:32     action        action
31:0      timestamp     arrival timestamp
========  ============  ===================================================

The arrival timestamp is the value of ``ts_count`` at the slice's pins in
cycle c0 + 1. At the top this is c0, the top's cycle number of the first beat
(modulo 2^32).

======  =========  ====================================================  =============  =============
status  name       meaning                                               rule           action
======  =========  ====================================================  =============  =============
0       HIT        a rule matched and its program accepted               entry's        entry's
1       MISS       no rule matched and the miss default's program        miss           miss
                   accepted                                              default's      default's
2       REJECT     the program ended with reject                         selected       reject action
                                                                         entry's
3       OVERRUN    eight instructions ran without an end                 selected       reject action
                                                                         entry's
4       PAUSED     the slice was paused when the header started          0              0
5       SHORT      the header had fewer than eight beats                 0              0
======  =========  ====================================================  =============  =============

Status 6 and 7 are never produced. A header that is both paused and short
gets PAUSED. For PAUSED and SHORT, count and way are 0 and no lookup or
program is run. A result is classified when its status is 0
to 3.

Lookup
------

The key is header rows 0 to 3 (bits 255 to 0) ANDed with the 256-bit key mask.
Two hash functions map the masked key to a 6-bit index for each way. Hash w
is a CRC with generator polynomial P0 = x^6 + x + 1 (0x03) for way 0 and
P1 = x^6 + x^5 + x^3 + x^2 + x + 1 (0x2F) for way 1, initial value 0, fed
with key bit 255 first, no reflection and no final XOR::

    h = 0
    for j = 255 downto 0:
        feedback = h[5] xor key[j]
        h = (h << 1) & 0x3F
        if feedback: h = h xor P

================================================================  ======  ======
masked key (hexadecimal)                                          way 0   way 1
================================================================  ======  ======
1                                                                 3       47
8 followed by 63 zero digits                                      24      28
all ones                                                          17      40
0123456789abcdeffedcba98765432100f1e2d3c4b5a69788796a5b4c3d2e1f0  58      9
================================================================  ======  ======

Each way holds 64 rules. Rule i of way w has a key, kept in rows 4i to 4i+3 of
the way's key memory (row 4i+r holds key bits 64r+63 to 64r), and a 28-bit
entry:

=======  =======  =====================================================
bits     field    meaning
=======  =======  =====================================================
27       valid    the rule takes part in lookups
26       run      run the program, else accept at once
25:21    program  program number p (instructions at 8p to 8p+7)
20:8     rule     rule ID
7:0      action   action
=======  =======  =====================================================

Way w hits when entry h_w of way w is valid and its four key rows equal the
masked key. Software must write keys already masked. When both ways hit, way
0 is taken. When neither hits, the miss default (a register in entry format,
whose valid bit is ignored) takes the entry's place and the status on accept
is MISS.

Programs
--------

A program is up to eight instructions at program memory words 8p to 8p+7,
indexed 0 to 7. It starts at index 0. Each instruction reads one 32-bit header
field, compares it, and takes its true or its false target. If the selected
entry's run bit is 0, no instruction runs and the header is accepted with
count 0.

========  ==========  =====================================================
bits      field       meaning
========  ==========  =====================================================
63        kind        0 range, 1 compare
62:58     field       field index f
57:54     true        target when the condition holds
53:50     false       target otherwise
49:48     code        compare code (kind 1), else ignored
47:32     span        range span (kind 0), else ignored
31:0      value       low bound (kind 0) or operand (kind 1)
========  ==========  =====================================================

For kind 0 the condition is (field − low) mod 2^32 ≤ span, so it holds for
low ≤ field ≤ low + span without wrapping. For kind 1 the codes are 0 equal,
1 not equal, 2 field < operand, 3 field ≥ operand, all unsigned. A full
32-bit range takes two instructions of kind 1.

A target 0 to 7 continues at that index. A target 8 to 15 ends the program:
with accept when its bit 0 is 1 and with reject when it is 0. An accept gives
status HIT or MISS, a reject gives REJECT. If the eighth instruction executed
selects another index, the program ends with OVERRUN. The count field gives
the number of instructions executed, so a program may run one index more than
once.

Slice
-----

Ports
~~~~~

=============  =====  =====  ====================================================
port           dir    width  function
=============  =====  =====  ====================================================
core_clk       in     1      clock
core_rst_n     in     1      synchronous reset, active low
hdr_valid      in     1      header beat valid
hdr_data       in     128    header beat
res_valid      out    1      result valid, one cycle
res_data       out    64     result word
cfg_valid      in     1      configuration write request
cfg_addr       in     12     configuration address
cfg_wdata      in     64     configuration data
cfg_ready      out    1      configuration write done
ctl_pause      in     1      pause request
sts_paused     out    1      paused and drained
sts_error      out    1      framing error, one cycle for each dropped beat
ts_count       in     32     timestamp, c − 1 in cycle c (0 in cycle 0)
slice_id       in     3      slice position, static
scan_en        in     1      scan shift enable, 0 in functional operation
scan_in        in     8      scan chain inputs
scan_out       out    8      scan chain outputs
=============  =====  =====  ====================================================

The west edge carries ``hdr_valid`` and ``hdr_data``, the east edge all other
ports. Every functional input is registered at the port and every functional
output comes straight from a register. The scan ports are the exception:
``scan_en`` goes to the clock gates' test enables and the scan flip-flops, and
the scan chains end at ``scan_out`` once they are stitched.

Configuration write port
~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_valid`` and ``cfg_ready`` form a four-phase handshake. You raise
``cfg_valid`` with ``cfg_addr`` and ``cfg_wdata`` and hold all three steady
until ``cfg_ready`` is high. The slice performs the write once and then
raises ``cfg_ready``, within 24 cycles. You then lower ``cfg_valid``, and the
slice lowers ``cfg_ready`` within 4 cycles after that. You raise ``cfg_valid``
again only after ``cfg_ready`` is low.

=============  ==============  ==============================================
address        target          data
=============  ==============  ==============================================
0x000-0x0FF    key way 0       row (address bits 7:0), 64 bits
0x100-0x1FF    key way 1       row (address bits 7:0), 64 bits
0x200-0x23F    entry way 0     rule (address bits 5:0), bits 27:0
0x240-0x27F    entry way 1     rule (address bits 5:0), bits 27:0
0x800-0x8FF    program memory  word (address bits 7:0), 64 bits
0xC00-0xC03    key mask        mask bits 64k+63 to 64k for address 0xC00+k
0xC04          miss default    entry format, bits 27:0
0xC05          reject action   bits 7:0
=============  ==============  ==============================================

Writes to other addresses are acknowledged and have no effect. Key and entry
writes are accepted at any time. A write to address 0x800 or above takes
effect when ``sts_paused`` is high in the cycle ``cfg_valid`` rises and you
keep ``ctl_pause`` high from two cycles before that cycle until ``cfg_ready``
rises. It has no effect when
``sts_paused`` is low from the rise of ``cfg_valid`` to the rise of
``cfg_ready``. In any other case it may or may not take effect.

A lookup reads its key rows and entry in cycles c0 + 5 to c0 + 8, and key and
entry writes take effect only in the other four cycles of each eight, so every
lookup sees the tables as they stood after a complete prefix of the writes.
A header whose first beat arrives in or after the cycle in which ``cfg_ready``
rises sees the write. A header whose first beat arrived more than five cycles
before ``cfg_valid`` rose does not. A header in between sees the tables either
with or without the write.

To change a rule while traffic runs, write its entry with valid 0, then its
four key rows, then the entry with valid 1. A lookup then sees either the old
rule, no rule at that index, or the new rule, never a new key with an old
entry or the reverse.

Pause
~~~~~

A header is PAUSED when ``ctl_pause`` is high in its cycle c0. ``sts_paused``
is high in cycle t exactly when ``ctl_pause`` and ``core_rst_n`` were both
high in each of the 48 cycles t − 50 to t − 3. By then every header that
started unpaused has left the east port and no program is running. Headers
keep their fixed latency throughout, and the first header that starts with
``ctl_pause`` low is classified with the tables and programs as written.

Reset
~~~~~

A transfer at a slice input (a beat, a level of ``cfg_valid`` or
``ctl_pause``) in cycle c is taken exactly when ``core_rst_n`` is high in
cycle c. A beat in the last cycle of reset is dropped without a framing error,
and a beat in cycle 0 is taken. A header's result appears only if
``core_rst_n`` is high in every cycle from c0 to c0 + 45; otherwise it never
appears.

``core_rst_n`` must be low for at least two consecutive cycles. A
configuration write that was taken before the reset and not yet acknowledged
may or may not be performed, and if it is, it is performed by the end of
cycle R + 2 (R being the first cycle with ``core_rst_n`` low). The reset clears the valid bits of all 128 rules, sets the key mask to all
ones, and clears the miss default, the reject action, the pause state and any
configuration write in progress. Key rows, the other entry fields and the
program memory keep their contents, so after a reset every header is a MISS
with the cleared miss default (rule 0, action 0, run 0) until rules are
written again. If ``core_rst_n`` is first low in cycle R, ``res_valid``,
``cfg_ready``, ``sts_paused`` and ``sts_error`` are low from cycle R + 3 until
cycle 2 after the reset at least.

Top
---

Ports
~~~~~

=============  =====  =====  ====================================================
port           dir    width  function
=============  =====  =====  ====================================================
core_clk       in     1      clock, 900 MHz
core_rst_n     in     1      synchronous reset of the core domain, active low
hdr_valid      in     6      header beat valid, bit n for slice n
hdr_data       in     768    header beats, slice n on bits 128n+127 to 128n
res_valid      out    1      merged result valid
res_data       out    64     merged result word
pclk           in     1      APB clock, asynchronous to core_clk
apb_presetn    in     1      APB reset, synchronous to pclk, active low
apb_psel       in     1      APB3 select
apb_penable    in     1      APB3 enable
apb_pwrite     in     1      APB3 write
apb_paddr      in     16     APB3 byte address
apb_pwdata     in     32     APB3 write data
apb_prdata     out    32     APB3 read data
apb_pready     out    1      APB3 ready
apb_pslverr    out    1      APB3 error
scan_en        in     1      scan shift enable
scan_in        in     52     scan chain inputs
scan_out       out    52     scan chain outputs
=============  =====  =====  ====================================================

Chains 0 to 3 are the top's own (0 to 2 on ``core_clk``, 3 on ``pclk``),
chains 8n+4 to 8n+11 are slice n's.

Results
~~~~~~~

The top passes each slice's headers straight to its pins, registers each
slice's result beside it, and merges the six streams into one output register.
A header that starts at the top's west port in cycle c0 leaves the east port
in cycle c0 + 50 with the slice's result word unchanged. Slice n owns the
merge slot in which the top's timestamp modulo 8 equals n, which is always the
slot of its own results. A result outside its slice's slot is dropped and
counted in DROPS. Six of every eight cycles can carry a result, 675 million
headers a second at 900 MHz.

At the top a header's result appears only if ``core_rst_n`` is high in every
cycle from c0 to c0 + 48.

Action counters
~~~~~~~~~~~~~~~

The top has ``NUM_COUNTERS`` counters of 40 bits (a parameter of ``cls_top``,
from 32 to 64). A classified result with action a < ``NUM_COUNTERS`` adds one
to counter a when it leaves the east port. Counters wrap from 2^40 − 1 to 0.

APB registers
~~~~~~~~~~~~~

The APB3 slave decodes byte addresses. Every register is 32 bits.

=============  ============  =====  =============================================
offset         name          type   content
=============  ============  =====  =============================================
0x0000         CTRL          RW     bits 5:0 drive ``ctl_pause`` of slices 5 to 0
0x0004         STATUS        RO     bits 5:0 are ``sts_paused`` of slices 5 to 0
0x0008         TIME          RO     the timestamp counter
0x000C         DROPS         RW     results dropped outside their slot
0x0010+4n      FRAMING n     RW     framing errors of slice n (n from 0 to 5)
0x0030         CFG_DATA_LO   RW     configuration data bits 31:0
0x0034         CFG_DATA_HI   RW     configuration data bits 63:32
0x0038         CFG_CMD       WO     bits 14:12 slice, bits 11:0 slice address
0x0100+8k      COUNT_LO k    RW     counter k bits 31:0
0x0104+8k      COUNT_HI k    RW     bits 7:0, counter k bits 39:32
=============  ============  =====  =============================================

Register fields outside those listed read 0 and ignore writes.
``apb_prdata`` is unspecified in a write access. A write to
DROPS or FRAMING n clears it, whatever the data. DROPS and FRAMING n count up
and wrap at 2^32. STATUS bit n is ``sts_paused`` of slice n one core cycle
late. A beat dropped in cycle c (``sts_error`` in c + 3) is counted in
FRAMING n from cycle c + 5.

A write to CFG_CMD sends ``{CFG_DATA_HI, CFG_DATA_LO}`` to the named slice's
configuration port at the given address, and the access ends once the slice
has performed the write. It ends with PSLVERR, and nothing is sent, when the
slice number is 6 or 7, or when address bit 11 is set and STATUS bit n is 0
in the core cycle in which the access is performed.

A read of COUNT_LO k returns bits 31:0 and copies bits 39:32 into a snapshot.
A read of any COUNT_HI returns the snapshot, so you read a 40-bit counter low
word first. A write of COUNT_HI k leaves the counters unchanged and stores
bits 7:0 in a holding register that all counters share. A write of COUNT_LO k
loads all 40 bits of counter k in one cycle, bits 39:32 from the holding
register and bits 31:0 from the write, and clears the holding register. You
therefore write a 40-bit value high byte first, and you clear a counter with
one COUNT_LO write, so a carry between two writes can never be kept or lost.

An access to an offset not in the table, to a counter k ≥ ``NUM_COUNTERS``, a
write to an RO register or a read of a WO register ends with PSLVERR and has
no effect.

Accesses are performed in the core domain. An access is performed in one core
cycle after its setup phase and before ``apb_pready`` rises. A CTRL write
drives ``ctl_pause`` from the next core cycle. A read returns the value that
the register holds in the core cycle in which it is performed. An access ends
(``apb_pready`` high) at least 4 and at most 16 ``pclk`` cycles after its
setup phase while the core domain is out of reset. A CFG_CMD access also waits
for the slice's handshake and ends within 16 ``pclk`` cycles plus 64 core
cycles.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A COUNT_LO write and an increment of the same counter in one cycle: the
  counter takes the written 40-bit value, the increment is lost. A COUNT_HI
  write meets no increment, since it changes only the holding register.
- A write to DROPS or FRAMING n and an increment in one cycle: the register
  reads 0 afterwards, the increment is lost.
- A key or entry write and a lookup: the lookup sees the tables before or
  after the write, as stated for the configuration port.
- Program memory, key mask and miss default writes meet no lookup, because
  they are only performed while the slice is paused and drained.
- Header buffer writes and reads never meet on one address, since a header's
  words are read only after all are written and a buffer slot is reused only
  32 headers later.
- The order of APB accesses is the order in which they are performed. There
  is never more than one in flight.

Resets
~~~~~~

The core domain and the APB domain reset independently.

``core_rst_n`` must be low for at least two consecutive cycles, and resets
the whole core domain: the slices as described above, the timestamp (TIME reads 0 in cycles 0 and 1, and c − 1 in cycle c
after that), the counters, DROPS, FRAMING, CTRL, CFG_DATA, the snapshot and
the holding register and the merge. Headers and results in flight are lost as stated. After a reset
of exactly two cycles, FRAMING n can count a framing error of a beat in the
cycle before the reset.

An APB access reaches the core domain through a two-flop synchronizer from
the rising ``pclk`` edge at which the slave raises its request (edge S). That
is the edge that ends the setup phase, or, while the acknowledge of the access
before it is still seen high through its own synchronizer, a later edge, at
most two cycles after the end of the setup phase. The outcome of an access
depends on when a core reset falls against edge S:

- If ``core_rst_n`` is low at some time after edge S and before
  ``apb_pready``, the access ends with PSLVERR or with OKAY. Either way, any
  effect that it had took place before the reset, never after it and never
  twice. A register write is undone by the reset, so only a CFG_CMD can leave
  an effect (a key, entry or program word written or not).
- If the reset ends before edge S, the access is served normally.
- If the reset ends within three core cycles after edge S, either of the
  two outcomes above can occur, because the request may not have crossed yet.

While the core domain stays in reset, an access ends with PSLVERR within 12
``pclk`` cycles of the later of its setup phase and the start of the reset.
An access whose setup phase is in the first ``pclk`` cycle after the core
domain left reset is served normally.

``pclk`` runs at up to 100 MHz. ``pclk`` may stop between accesses and may
start after ``core_clk``; the APB side is reset with ``apb_presetn`` once
``pclk`` runs. An access that ends early because the core
domain is in reset may still be answered by the core domain up to four core
cycles after its request falls, when that reset has just ended. Since
``apb_pready`` is registered, the slave raises the next request two ``pclk``
cycles after an early end at the soonest, and only while the synchronized
acknowledge is low. By then such a late answer has ended, so it never ends
the next access, and every access ends with its own response. With a
``pclk`` period of about 3 ns or less this no longer holds.

``apb_presetn`` low resets the APB side of the slave: ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` go low in the next ``pclk`` cycle. An access
cut by this reset takes effect at most once. An access whose setup phase is in
the first ``pclk`` cycle after ``apb_presetn`` rises is served. The core
domain, its registers and the traffic are not affected.
