// Slice four-state check
`timescale 1ns / 1ps

module xprop_slice_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 400;
  localparam int HEADERS = 6;
  localparam logic [2:0] SLICE = 3'd2;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         hdr_valid;
  logic [127:0] hdr_data;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         cfg_valid;
  logic [11:0]  cfg_addr;
  logic [63:0]  cfg_wdata;
  logic         cfg_ready;
  logic         ctl_pause;
  logic         sts_paused;
  logic         sts_error;
  logic [31:0]  ts_count;
  logic [2:0]   slice_id;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  cls_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready),
    .ctl_pause  (ctl_pause),
    .sts_paused (sts_paused),
    .sts_error  (sts_error),
    .ts_count   (ts_count),
    .slice_id   (slice_id),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // Count cycles from the end of reset, so that reset is low in cycles -2 and -1
  int cycle = -RESET_CYCLES;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Check the control outputs from cycle R + 3, which is cycle 1 after a two-cycle reset
  int checked = 0;
  int unknown = 0;
  int first_unknown = -1;
  string first_signal;
  int results = 0;
  int errors = 0;

  always @(negedge core_clk) begin
    if (cycle >= 1) begin
      checked++;
      if ($isunknown({res_valid, cfg_ready, sts_paused, sts_error})) begin
        unknown++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
          first_signal = $sformatf("res_valid %b, cfg_ready %b, sts_paused %b, sts_error %b",
                                   res_valid, cfg_ready, sts_paused, sts_error);
        end
      end
      results += (res_valid === 1'b1);
      errors += (sts_error === 1'b1);
    end
  end

  // Step to a quarter period after the next rising edge
  task automatic step();
    @(posedge core_clk);
    #(PERIOD_NS / 4);
  endtask

  // Drive the timestamp as the top does, c - 1 in cycle c
  always @(posedge core_clk) begin
    #(PERIOD_NS / 4);
    ts_count = (cycle >= 1) ? 32'(cycle - 1) : 32'd0;
  end

  // Send headers of eight beats in this slice's phase, with unknown data between them
  xprop_pkg::random_source random = new();

  task automatic send_headers();
    for (int header = 0; header < HEADERS; header++) begin
      while (cycle % 8 != int'(SLICE) || cycle < 0)
        step();
      $display("xprop: header %0d at cycle %0d", header, cycle);
      for (int beat = 0; beat < 8; beat++) begin
        hdr_valid = 1'b1;
        hdr_data = {random.next(), random.next(), random.next(), random.next()};
        step();
      end
      hdr_valid = 1'b0;
      hdr_data = 'x;
      repeat (8 * (header % 3)) step();
    end
  endtask

  // Write one configuration word through the four-phase handshake
  bit write_failed = 0;

  task automatic configure(logic [11:0] address, logic [63:0] data);
    int waited;
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (cfg_ready !== 1'b1 && waited < 40) begin
      step();
      waited++;
    end
    cfg_valid = 1'b0;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    while (cfg_ready !== 1'b0 && waited < 60) begin
      step();
      waited++;
    end
    if (waited >= 40) begin
      write_failed = 1;
      $display("xprop: write of 0x%03h got no handshake (cfg_ready %b)", address, cfg_ready);
    end else
      $display("xprop: write of 0x%03h done at cycle %0d", address, cycle);
  endtask

  task automatic run_configuration();
    int waited;
    repeat (12) step();
    configure(12'h000, {random.next(), random.next()});
    configure(12'h200, 64'(28'h00_0001));
    ctl_pause = 1'b1;
    waited = 0;
    while (sts_paused !== 1'b1 && waited < 80) begin
      step();
      waited++;
    end
    $display("xprop: sts_paused %b at cycle %0d", sts_paused, cycle);
    configure(12'h800, {random.next(), random.next()});
    configure(12'hC00, '1);
    ctl_pause = 1'b0;
  endtask

  initial begin
    core_rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = 'x;
    cfg_valid = 1'b0;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    ctl_pause = 1'b0;
    ts_count = 32'd0;
    slice_id = SLICE;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xprop: cls_slice from X, core_rst_n low for %0d cycles", RESET_CYCLES);

    // Release reset, then run headers and writes side by side
    #(PERIOD_NS / 4);
    while (cycle < 0)
      step();
    core_rst_n = 1'b1;
    fork
      send_headers();
      run_configuration();
    join
    while (cycle < RUN_CYCLES)
      step();

    // Report
    $display("xprop: %0d cycles checked, %0d results, %0d framing errors", checked, results, errors);
    if (unknown == 0 && !write_failed) begin
      $display("PASS xprop cls_slice: no unknown control output in %0d cycles after reset", checked);
    end else begin
      if (unknown > 0)
        $display("FAIL xprop cls_slice: unknown control output in %0d of %0d cycles, first in cycle %0d (%s)",
                 unknown, checked, first_unknown, first_signal);
      else
        $display("FAIL xprop cls_slice: a configuration write got no handshake");
      $error("unknown control output after reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * (RUN_CYCLES + 2000));
    $display("FAIL xprop cls_slice: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
