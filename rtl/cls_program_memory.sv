// Program memory
module cls_program_memory (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      fetch_request,
  input  logic [3:0][7:0] fetch_address,
  input  logic            program_write,
  input  logic [7:0]      write_address,
  input  logic [63:0]     write_data,
  output logic [63:0]     program_data
);

  // Select the fetching unit
  logic [7:0] read_address;

  always_comb begin
    read_address = 8'd0;
    for (int unit = 0; unit < 4; unit++)
      read_address = read_address | (fetch_address[unit] & {8{fetch_request[unit]}});
  end

  // Mask a write in the first cycle of reset, whose data is from a cycle in reset
  cls_ram_256x64 u_program (
    .clk        (clk),
    .enable     ((|fetch_request) | program_write),
    .write      (program_write & rst_n),
    .address    (program_write ? write_address : read_address),
    .write_data (write_data),
    .read_data  (program_data)
  );

  // Arm the checks once a reset has been seen. Before it the state is
  // arbitrary, and gate simulation starts from random values and all ones.
  localparam logic [15:0] ARMED = 16'hC1A5;
  logic [15:0] reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= ARMED;
  end

  // Check that one unit at most fetches, and never during a write
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen == ARMED) begin
      assert ((fetch_request & (fetch_request - 4'd1)) == 4'd0);
      assert (~(program_write & (|fetch_request)));
    end
  end

endmodule
