// Result output
module cls_result
  import cls_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [2:0]     phase,
  input  logic [2:0]     slice_number,
  input  logic [3:0]     result_ready,
  input  outcome_t [3:0] outcome,
  output logic           res_valid,
  output logic [63:0]    res_data
);

  // Take the word of the unit that is ready, which is unit u in phase u
  logic     capture;
  outcome_t selected;

  assign capture = |result_ready;
  assign selected = outcome[phase[1:0]];

  // Load the word early and raise the valid in phase 5, which is cycle
  // c0 + 47, so that it leaves in c0 + 48. The word is free to change while
  // res_valid is low.
  logic    data_clk;
  result_t word;

  always_comb begin
    word.status = selected.status;
    word.slice = slice_number;
    word.count = selected.count;
    word.way = selected.way;
    word.rule = selected.rule;
    word.action = selected.action;
    word.timestamp = selected.timestamp;
  end

  cls_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= word;
  end

  logic pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      res_valid <= pending & (phase == 3'd5);
      if (capture)
        pending <= 1'b1;
      else if (phase == 3'd5)
        pending <= 1'b0;
    end
  end

  // Arm the checks once a reset has been seen. Before it the state is
  // arbitrary, and gate simulation starts from random values and all ones.
  localparam logic [15:0] ARMED = 16'hC1A5;
  logic [15:0] reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= ARMED;
  end

  // Check that units hand over one at a time
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen == ARMED)
      assert ((result_ready & (result_ready - 4'd1)) == 4'd0);
  end

endmodule
