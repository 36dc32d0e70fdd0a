// Simulation model of fakeregfile_128x64
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Write under the mask
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read one word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // The enables are random until the reset reaches their registers, so the
  // collision check starts only once both have been seen low. A scan shift run
  // (+scan_shift) drives enables and addresses from random register states, so
  // it never starts the check.
  logic checking;
  logic shifting;

  initial begin
    checking = 1'b0;
    shifting = $test$plusargs("scan_shift");
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0 && !shifting)
      checking <= 1'b1;
  end

  // Check that a read never meets a write on one address
  always @(posedge rclk) begin
    if (checking && ren_in && wen_in)
      assert (raddr_in != waddr_in)
      else $error("fakeregfile_128x64: read and write of address %0d in one cycle", raddr_in);
  end

endmodule
