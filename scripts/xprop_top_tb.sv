// Top four-state check
`timescale 1ns / 1ps

module xprop_top_tb;

  localparam real CORE_NS = 1.111;
  localparam real APB_NS = 10.0;
  localparam int RESET_CYCLES = 2;
  localparam int APB_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 400;
  localparam int HEADERS = 4;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic [5:0]   hdr_valid;
  logic [767:0] hdr_data;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         pclk = 1'b0;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [51:0]  scan_in;
  logic [51:0]  scan_out;

  cls_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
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

  // Clocks, with pclk's edges off the core clock's grid
  always #(CORE_NS / 2) core_clk = ~core_clk;

  initial begin
    #(APB_NS / 3);
    forever #(APB_NS / 2) pclk = ~pclk;
  end

  // Count each clock's cycles from the end of its reset
  int cycle = -RESET_CYCLES;
  int apb_cycle = -APB_RESET_CYCLES;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge pclk) apb_cycle <= apb_cycle + 1;

  // Check res_valid from cycle R + 3, and the APB outputs from the first pclk cycle after reset
  int checked = 0;
  int unknown = 0;
  int first_unknown = -1;
  int apb_checked = 0;
  int apb_unknown = 0;
  int first_apb_unknown = -1;
  string first_apb_signal;
  int results = 0;

  always @(negedge core_clk) begin
    if (cycle >= 1) begin
      checked++;
      if ($isunknown(res_valid)) begin
        unknown++;
        if (first_unknown < 0)
          first_unknown = cycle;
      end
      results += (res_valid === 1'b1);
    end
  end

  always @(negedge pclk) begin
    if (apb_cycle >= 0) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        apb_unknown++;
        if (first_apb_unknown < 0) begin
          first_apb_unknown = apb_cycle;
          first_apb_signal = $sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr);
        end
      end
    end
  end

  // Headers to slices 0 and 3, each in its own phase, with unknown data between them
  xprop_pkg::random_source random = new();

  task automatic core_step();
    @(posedge core_clk);
    #(CORE_NS / 4);
  endtask

  task automatic send_headers(int slice);
    for (int header = 0; header < HEADERS; header++) begin
      while (cycle < 0 || cycle % 8 != slice)
        core_step();
      $display("xprop: header %0d to slice %0d at cycle %0d", header, slice, cycle);
      for (int beat = 0; beat < 8; beat++) begin
        hdr_valid[slice] = 1'b1;
        hdr_data[128 * slice +: 128] = {random.next(), random.next(), random.next(), random.next()};
        core_step();
      end
      hdr_valid[slice] = 1'b0;
      hdr_data[128 * slice +: 128] = 'x;
      repeat (16) core_step();
    end
  endtask

  // One APB3 access, driven and sampled on pclk's falling edge
  bit apb_failed = 0;

  task automatic access(bit write, logic [15:0] address, logic [31:0] data = 'x);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(negedge pclk);
      waited++;
    end
    if (waited >= 100) begin
      apb_failed = 1;
      $display("xprop: %s of 0x%04h got no apb_pready (%b)", write ? "write" : "read", address, apb_pready);
    end else
      $display("xprop: %s of 0x%04h ended at pclk cycle %0d, pslverr %b, prdata %h",
               write ? "write" : "read", address, apb_cycle, apb_pslverr, apb_prdata);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic run_apb();
    while (apb_cycle < 2)
      @(negedge pclk);
    access(1, 16'h0000, 32'h0000_0000);
    access(0, 16'h0004);
    access(0, 16'h0008);
    access(1, 16'h0030, random.next());
    access(1, 16'h0034, random.next());
    access(1, 16'h0038, 32'h0000_1005);
    access(0, 16'h0100);
    access(0, 16'h0104);
    access(0, 16'h0ff0);
  endtask

  initial begin
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    hdr_valid = '0;
    hdr_data = 'x;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xprop: cls_top from X, core_rst_n low for %0d cycles, apb_presetn low for %0d pclk cycles",
             RESET_CYCLES, APB_RESET_CYCLES);

    // Release both resets, then run headers and APB accesses side by side
    fork
      begin
        #(CORE_NS / 4);
        while (cycle < 0)
          core_step();
        core_rst_n = 1'b1;
      end
      begin
        while (apb_cycle < 0)
          @(negedge pclk);
        apb_presetn = 1'b1;
      end
    join
    fork
      send_headers(0);
      send_headers(3);
      run_apb();
    join
    while (cycle < RUN_CYCLES)
      core_step();

    // Report
    $display("xprop: %0d core cycles and %0d pclk cycles checked, %0d results", checked, apb_checked, results);
    if (unknown == 0 && apb_unknown == 0 && !apb_failed) begin
      $display("PASS xprop cls_top: no unknown control output in %0d core and %0d pclk cycles after reset",
               checked, apb_checked);
    end else begin
      if (unknown > 0)
        $display("FAIL xprop cls_top: res_valid unknown in %0d of %0d cycles, first in cycle %0d",
                 unknown, checked, first_unknown);
      if (apb_unknown > 0)
        $display("FAIL xprop cls_top: APB outputs unknown in %0d of %0d pclk cycles, first in cycle %0d (%s)",
                 apb_unknown, apb_checked, first_apb_unknown, first_apb_signal);
      if (apb_failed)
        $display("FAIL xprop cls_top: an APB access got no apb_pready");
      $error("unknown control output after reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(APB_NS * 1000);
    $display("FAIL xprop cls_top: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
