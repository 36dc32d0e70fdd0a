// Bank to unit crossbar
module cls_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       read_request,
  input  logic [3:0][4:0]  read_slot,
  input  logic [4:0]       field_index,
  output logic [3:0]       bank_read_enable,
  output logic [6:0]       bank_read_address,
  input  logic [3:0][63:0] bank_data,
  output logic [31:0]      field_data
);

  // Select the reading unit's buffer slot
  logic [4:0] slot;

  always_comb begin
    slot = 5'd0;
    for (int unit = 0; unit < 4; unit++)
      slot = slot | (read_slot[unit] & {5{read_request[unit]}});
  end

  // Row f/2 of the header lies in bank (f/2) mod 4 at address 4*slot + f/8
  assign bank_read_address = {slot, field_index[4:3]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      bank_read_enable[bank] = (|read_request) & (field_index[2:1] == bank[1:0]);
  end

  // Steer the read word's half to the units
  logic [1:0]  bank_select;
  logic        upper_half;
  logic [63:0] row;

  always_ff @(posedge clk) begin
    bank_select <= field_index[2:1];
    upper_half <= field_index[0];
  end

  assign row = bank_data[bank_select];
  assign field_data = upper_half ? row[63:32] : row[31:0];

  // Arm the checks once a reset has been seen. Before it the state is
  // arbitrary, and gate simulation starts from random values and all ones.
  localparam logic [15:0] ARMED = 16'hC1A5;
  logic [15:0] reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= ARMED;
  end

  // Check that one unit at most reads a bank
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen == ARMED)
      assert ((read_request & (read_request - 4'd1)) == 4'd0);
  end

endmodule
