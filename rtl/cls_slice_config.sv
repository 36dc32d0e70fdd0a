// Slice configuration
module cls_slice_config
  import cls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   phase,
  input  logic         cfg_valid,
  input  logic [11:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  input  logic         ctl_pause,
  output logic         cfg_ready,
  output logic         sts_paused,
  output logic         pause,
  output logic [11:0]  cfg_address,
  output logic [63:0]  cfg_data,
  output logic         key_write,
  output logic         entry_write,
  output logic         program_write,
  output logic [255:0] key_mask,
  output entry_t       miss_default,
  output logic [7:0]   reject_action
);

  // Port registers and second stage, aligned with the registered reset
  logic        cfg_valid_q1;
  logic [11:0] cfg_addr_q1;
  logic [63:0] cfg_wdata_q1;
  logic        ctl_pause_q1;
  logic        cfg_valid_q2;

  always_ff @(posedge clk) begin
    cfg_valid_q1 <= cfg_valid;
    cfg_addr_q1 <= cfg_addr;
    cfg_wdata_q1 <= cfg_wdata;
    ctl_pause_q1 <= ctl_pause;
    cfg_valid_q2 <= cfg_valid_q1;
    cfg_address <= cfg_addr_q1;
    cfg_data <= cfg_wdata_q1;
    pause <= ctl_pause_q1;
  end

  // Count the cycles of pause. The slice is drained once 48 consecutive
  // cycles of ctl_pause have reached this stage, which is one cycle before
  // sts_paused shows it, so locked writes land before the first unpaused
  // header uses the mask.
  logic [5:0] pause_count;
  logic       drained;

  assign drained = pause & (pause_count == 6'd47);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_count <= 6'd0;
      sts_paused <= 1'b0;
    end else begin
      if (~pause)
        pause_count <= 6'd0;
      else if (pause_count != 6'd47)
        pause_count <= pause_count + 6'd1;
      sts_paused <= drained;
    end
  end

  // Decode the target
  logic table_target;
  logic program_target;
  logic mask_target;
  logic default_target;
  logic reject_target;

  assign table_target = (cfg_address[11:9] == 3'b000) | (cfg_address[11:7] == 5'b00100);
  assign program_target = cfg_address[11:8] == 4'h8;
  assign mask_target = cfg_address[11:2] == 10'h300;
  assign default_target = cfg_address == 12'hC04;
  assign reject_target = cfg_address == 12'hC05;

  // Serve a request once, table writes only in phase 7 so that they land
  // in phase 0, outside every lookup
  logic request;
  logic serve;
  logic locked_write;

  assign request = cfg_valid_q2 & ~cfg_ready;
  assign serve = request & (~table_target | (phase == 3'd7));
  assign locked_write = serve & drained;
  assign key_write = serve & (cfg_address[11:9] == 3'b000);
  assign entry_write = serve & (cfg_address[11:7] == 5'b00100);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      program_write <= 1'b0;
    end else begin
      if (serve)
        cfg_ready <= 1'b1;
      else if (~cfg_valid_q2)
        cfg_ready <= 1'b0;
      program_write <= locked_write & program_target;
    end
  end

  // Key mask, one gated word each
  logic [3:0] mask_clk;

  for (genvar word = 0; word < 4; word++) begin : g_mask
    logic [63:0] mask_word;

    cls_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      ((locked_write & mask_target & (cfg_address[1:0] == word)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (mask_clk[word])
    );

    always_ff @(posedge mask_clk[word]) begin
      if (!rst_n)
        mask_word <= {64{1'b1}};
      else
        mask_word <= cfg_data;
    end

    assign key_mask[64 * word +: 64] = mask_word;
  end

  // Miss default and reject action
  logic default_clk;
  logic reject_clk;

  cls_clock_gate u_default_gate (
    .clk         (clk),
    .enable      ((locked_write & default_target) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (default_clk)
  );

  cls_clock_gate u_reject_gate (
    .clk         (clk),
    .enable      ((locked_write & reject_target) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reject_clk)
  );

  always_ff @(posedge default_clk) begin
    if (!rst_n)
      miss_default <= '0;
    else
      miss_default <= cfg_data[27:0];
  end

  always_ff @(posedge reject_clk) begin
    if (!rst_n)
      reject_action <= 8'd0;
    else
      reject_action <= cfg_data[7:0];
  end

endmodule
