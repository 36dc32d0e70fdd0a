// Result merge
module cls_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       slot,
  input  logic [5:0]       slice_valid,
  input  logic [5:0][63:0] slice_data,
  output logic             res_valid,
  output logic [63:0]      res_data,
  output logic             drop
);

  // Capture each slice's result
  logic [5:0]       capture_valid;
  logic [5:0][63:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= slice_valid;
    end
  end

  for (genvar n = 0; n < 6; n++) begin : g_capture
    logic        capture_clk;
    logic [63:0] data;

    cls_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data <= slice_data[n];
    end

    assign capture_data[n] = data;
  end

  // Slices share one header phase, so at most one result arrives in a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((capture_valid & (capture_valid - 6'd1)) == '0);
    end
  end

  // Keep the slot owner's result and drop the others
  logic [7:0] owner;
  logic [5:0] pass;

  assign owner = 8'd1 << slot;
  assign pass = capture_valid & owner[5:0];
  assign drop = |(capture_valid & ~owner[5:0]);

  // Select the passed result
  logic [63:0] merged;

  always_comb begin
    merged = '0;
    for (int n = 0; n < 6; n++) begin
      merged = merged | (capture_data[n] & {64{pass[n]}});
    end
  end

  // Drive the east port
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= |pass;
    end
  end

  cls_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (|pass),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= merged;
  end

endmodule
