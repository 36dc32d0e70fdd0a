// Action counters
module cls_action_counters #(
  parameter int NUM_COUNTERS = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             result_valid,
  input  cls_pkg::result_t result,
  input  logic [5:0]       index,
  input  logic             write_low,
  input  logic             write_high,
  input  logic             read_low,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,
  output logic [7:0]       snapshot
);

  // Count classified results as they leave the east port
  logic classified;

  assign classified = result_valid && result.status <= cls_pkg::STATUS_OVERRUN;

  // Decode the counter of an access one cycle ahead of it
  logic [NUM_COUNTERS-1:0] select;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      select[k] <= index == 6'(k);
    end
  end

  // Hold the high byte of a load until the low-word write
  logic [7:0] holding;

  always_ff @(posedge clk) begin
    if (!rst_n || write_low) begin
      holding <= '0;
    end else if (write_high) begin
      holding <= write_data[7:0];
    end
  end

  // Counters, each behind its own clock gate
  logic [NUM_COUNTERS-1:0][39:0] count;

  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter
    logic        increment;
    logic        load;
    logic        counter_clk;
    logic [39:0] value;

    assign increment = classified && result.action == 8'(k);
    assign load = write_low && select[k];

    cls_clock_gate u_gate (
      .clk         (clk),
      .enable      (increment || load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // A load wins over an increment in the same cycle
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (load) begin
        value <= {holding, write_data};
      end else begin
        value <= value + 40'd1;
      end
    end

    assign count[k] = value;
  end

  // Select the counter of a read
  logic [39:0] selected;

  always_comb begin
    selected = '0;
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      selected = selected | (count[k] & {40{select[k]}});
    end
  end

  // Hold the low word and snapshot the high byte
  logic read_clk;

  cls_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_low || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected[31:0];
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= selected[39:32];
    end
  end

endmodule
