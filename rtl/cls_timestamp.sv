// Timestamp counter
module cls_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] timestamp
);

  // Count every cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

endmodule
