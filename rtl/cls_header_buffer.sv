// Header buffer
module cls_header_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_even,
  input  logic             write_odd,
  input  logic [6:0]       write_address,
  input  logic [127:0]     write_data,
  input  logic [3:0]       read_enable,
  input  logic [6:0]       read_address,
  output logic [3:0][63:0] read_data
);

  // Even beats fill banks 0 and 1, odd beats banks 2 and 3
  cls_regfile_128x64 u_bank_0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0]),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  cls_regfile_128x64 u_bank_1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1]),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

  cls_regfile_128x64 u_bank_2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[2]),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  cls_regfile_128x64 u_bank_3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address),
    .read_data     (read_data[3]),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

  // Track complete slots for the read check below. Synthesis removes these
  // flops, since only the assertion reads them.
  logic [31:0] complete;

  always_ff @(posedge clk) begin
    if (write_even & (write_address[1:0] == 2'd0))
      complete[write_address[6:2]] <= 1'b0;
    if (write_odd & (write_address[1:0] == 2'd3))
      complete[write_address[6:2]] <= 1'b1;
  end

  // Arm the checks once a reset has been seen. Before it the state is
  // arbitrary, and gate simulation starts from random values and all ones.
  localparam logic [15:0] ARMED = 16'hC1A5;
  logic [15:0] reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= ARMED;
  end

  // Check that no header word is read before its last beat is written
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen == ARMED && (|read_enable))
      assert (complete[read_address[6:2]]);
  end

endmodule
