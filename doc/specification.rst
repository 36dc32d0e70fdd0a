Classifier specification
========================

Slice pipeline
--------------

This section fixes the slice's internal schedule, which meets the interface
page cycle for cycle. Cycle numbers are relative to c0, the cycle of a
header's first beat at the slice pins.

- Input pipe: hdr_valid, hdr_data, cfg_valid, cfg_addr, cfg_wdata and ctl_pause each pass two register stages with no reset (port register, then a second stage) before any state under reset; ts_count and slice_id one port register. core_rst_n is registered twice (rst_q1, rst_q2) and the slice's logic uses !rst_q2 as its synchronous reset, so a transfer in pin cycle c is taken exactly when core_rst_n was high in pin cycle c. Every output comes straight from a register.
- Phase counter: 3 bits, reset to 0, +1 every cycle, so in the cycle a beat of pin cycle c reaches the ingress logic (c + 2) it reads c mod 8; a header starts when it equals slice_id. A 5-bit frame counter advances once every 8 cycles whether or not a header starts; the header's buffer slot is frame mod 32 and its processing unit is frame mod 4.
- Ingress (c0+2 to c0+9): start detect, beat count, paused flag (ctl_pause of pin cycle c0), short-header detect, framing error (sts_error in pin cycle c + 3), header buffer write registers (beat b writes rows 2b and 2b+1 into banks (2b) mod 4 and (2b+1) mod 4 at address 4*slot + row/4, written at the end of c0+3+b), key low and high halves masked into the key register (complete in c0+4).
- Hash: both CRCs of the key register in c0+4, registered, index valid in c0+5.
- Exact match: key rows 0 to 3 of each way read with the address at the macro pins in c0+5 to c0+8 (data c0+6 to c0+9, compared 64 bits a cycle, accumulated); entry memory read in c0+5 and the entry-valid flop bit taken in c0+5; hit per way known at the end of c0+9. Entry valid bits are 2 x 64 flip-flops cleared by reset and written together with the entry memory (bit 27 of the data); the valid bit stored in the memory is not used. Key and entry writes from the configuration port land only in the four cycles of each eight that are not lookup cycles (the four cycles that are c0+9 to c0+12 of any frame, counted whether or not a header started), so no write falls inside a lookup's c0+5 to c0+8.
- Dispatch and programs: unit u = frame mod 4 starts its program with instruction 0 in slot S0 = c0 + 10 + u, so every unit fetches only in cycles c0 + 2 + u (mod 4) and the program memory and the crossbar serve exactly one unit a cycle. Slot cycles of instruction i (S = S0 + 4i): S+0 the unit's program counter through a 4:1 slot mux to the program memory address pins; S+1 program memory data out, decode of the field index to bank (row mod 4), address (4*slot + row/4) and half, 4:1 slot mux to the bank read address and read enable, instruction register loaded; S+2 bank data out through the crossbar (4:1 bank, 2:1 half) into the unit's 32-bit field register; S+3 the 32-bit compare (range: one subtract and one compare against the 16-bit span; or compare code), branch, next program counter or end. The program counter is {program[4:0], index[2:0]}, no adder. PAUSED and SHORT headers run no lookup result and no program and make no program memory or bank read. Instruction register, field register and context registers sit behind clock gates.
- Result: unit u's final result word is ready in c0 + 42 + u (the last instruction ends in c0 + 41 + u), and the unit may overwrite it when its next header is dispatched in c0 + 42 + u (a program with run 0 ends at dispatch). cls_result therefore copies unit u's word in cycle c0 + 42 + u into a holding register, and res_valid/res_data leave the output register in pin cycle c0 + 48 exactly. A header that is both paused and short gets PAUSED.
- Every pipeline valid flag is reset by the slice reset, so a header's result appears only if core_rst_n is high in every pin cycle from c0 to c0+45, as the interface page states. Check that figure against your pipeline and make it exact.
- Pause: the drain counter counts consecutive cycles of (ctl_pause and out of reset) as seen at the second input stage, saturating at 48; sts_paused as the interface page defines it (high in cycle t exactly when ctl_pause and core_rst_n were high in each pin cycle t-50 to t-3). Program memory, key mask, miss default and reject action writes are performed only while that paused state holds, otherwise acknowledged without effect.
- Configuration port: four-phase handshake as the interface page says; cfg_ready rises within 24 cycles of cfg_valid.
- Assertions (immediate assertions in always_ff blocks, or concurrent SVA; they are checked in simulation and ignored by synthesis): at most one unit requests the program memory in any cycle, and at most one bank is read in any cycle (review R1); no header word is read before it is written (keep, for example, one "complete" bit for each of the 32 buffer slots, set when beat 7 is written and cleared when a new header starts in that slot, and assert it on every bank read). The fakeregfile model asserts that no read and write meet on one address in one cycle.
- Clock gates: cls_clock_gate(clk, enable, test_enable, gated_clk) around ICGx1_ASAP7_75t_R; its enable is ORed with the local reset inside the wrapper's caller or the wrapper (enable OR reset), so every gated group is cleared by every reset (review R4). test_enable is scan_en.
- Timing: 1111 ps at SS with ASAP7; an SRAM's clock-to-output is about 240 ps with derate, so keep logic after a macro output or before a macro input short, and keep every stage to roughly 20 gate levels. The hashes are XOR trees, the key compare is a 64-bit equality a cycle.
