// Exact match
module cls_exact_match
  import cls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   phase,
  input  logic         lookup_start,
  input  logic [255:0] key,
  input  logic [5:0]   hash_0,
  input  logic [5:0]   hash_1,
  input  logic         dispatch_load,
  input  logic [4:0]   dispatch_slot,
  input  logic [31:0]  dispatch_timestamp,
  input  logic         dispatch_paused,
  input  logic         dispatch_short,
  input  entry_t       miss_default,
  input  logic         key_write,
  input  logic         entry_write,
  input  logic [11:0]  cfg_address,
  input  logic [63:0]  cfg_data,
  output logic         dispatch_valid,
  output dispatch_t    dispatch
);

  // Split table writes by way
  logic [1:0]      key_write_select;
  logic [1:0]      entry_write_select;
  logic [1:0][5:0] hash;

  assign key_write_select = {key_write & cfg_address[8], key_write & ~cfg_address[8]};
  assign entry_write_select = {entry_write & cfg_address[6], entry_write & ~cfg_address[6]};
  assign hash = {hash_1, hash_0};

  // Read in phases 3 to 6 for a lookup and write in phase 0
  logic            reading;
  logic [1:0]      key_enable;
  logic [1:0]      key_write_enable;
  logic [1:0]      entry_enable;
  logic [1:0]      entry_write_enable;
  logic [1:0][7:0] key_address;
  logic [1:0][5:0] entry_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      key_enable <= 2'b00;
      key_write_enable <= 2'b00;
      entry_enable <= 2'b00;
      entry_write_enable <= 2'b00;
    end else begin
      reading <= lookup_start | (reading & (phase != 3'd6));
      key_enable <= {2{lookup_start | (reading & (phase != 3'd6))}} | key_write_select;
      key_write_enable <= key_write_select;
      entry_enable <= {2{lookup_start}} | entry_write_select;
      entry_write_enable <= entry_write_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      if (lookup_start)
        key_address[way] <= {hash[way], 2'd0};
      else if (key_write_select[way])
        key_address[way] <= cfg_address[7:0];
      else if (reading)
        key_address[way][1:0] <= key_address[way][1:0] + 2'd1;
      if (lookup_start)
        entry_address[way] <= hash[way];
      else if (entry_write_select[way])
        entry_address[way] <= cfg_address[5:0];
    end
  end

  // Key and entry memories
  // A write enabled in the cycle before the reset reaches this logic would
  // take its data from a cycle in reset, so the reset also masks the write.
  logic [1:0][63:0] key_data;
  logic [1:0][27:0] entry_data;

  cls_ram_256x64 u_key_0 (
    .clk        (clk),
    .enable     (key_enable[0]),
    .write      (key_write_enable[0] & rst_n),
    .address    (key_address[0]),
    .write_data (cfg_data),
    .read_data  (key_data[0])
  );

  cls_ram_256x64 u_key_1 (
    .clk        (clk),
    .enable     (key_enable[1]),
    .write      (key_write_enable[1] & rst_n),
    .address    (key_address[1]),
    .write_data (cfg_data),
    .read_data  (key_data[1])
  );

  cls_ram_64x28 u_entry_0 (
    .clk        (clk),
    .enable     (entry_enable[0]),
    .write      (entry_write_enable[0] & rst_n),
    .address    (entry_address[0]),
    .write_data (cfg_data[27:0]),
    .read_data  (entry_data[0])
  );

  cls_ram_64x28 u_entry_1 (
    .clk        (clk),
    .enable     (entry_enable[1]),
    .write      (entry_write_enable[1] & rst_n),
    .address    (entry_address[1]),
    .write_data (cfg_data[27:0]),
    .read_data  (entry_data[1])
  );

  // Keep the rules' valid bits in flops, so that a reset clears them
  logic [1:0] valid_bit;

  for (genvar way = 0; way < 2; way++) begin : g_valid
    logic        valid_clk;
    logic [63:0] rule_valid;

    cls_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (entry_write_enable[way] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!rst_n)
        rule_valid <= 64'd0;
      else
        rule_valid[entry_address[way]] <= cfg_data[27];
    end

    always_ff @(posedge clk) begin
      if (phase == 3'd3)
        valid_bit[way] <= rule_valid[entry_address[way]];
    end
  end

  // Compare one key row a cycle in phases 4 to 7
  logic [63:0] key_row;
  logic [1:0]  row_equal;
  logic [1:0]  match;
  logic [1:0]  hit;

  assign key_row = key[64 * phase[1:0] +: 64];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      row_equal[way] = key_data[way] == key_row;
      hit[way] = match[way] & row_equal[way] & valid_bit[way];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd4)
      match <= row_equal;
    else
      match <= match & row_equal;
  end

  // Select the hit way or the miss default
  logic   classified;
  entry_t selected;

  assign classified = ~dispatch_paused & ~dispatch_short;

  always_comb begin
    if (hit[0])
      selected = entry_data[0];
    else if (hit[1])
      selected = entry_data[1];
    else
      selected = miss_default;
  end

  // Dispatch register, held for one round of eight cycles
  logic dispatch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      dispatch_valid <= 1'b0;
    else if (phase == 3'd7)
      dispatch_valid <= dispatch_load;
  end

  cls_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_load),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch.slot <= dispatch_slot;
    dispatch.timestamp <= dispatch_timestamp;
    if (dispatch_paused)
      dispatch.status <= STATUS_PAUSED;
    else if (dispatch_short)
      dispatch.status <= STATUS_SHORT;
    else if (hit[0] | hit[1])
      dispatch.status <= STATUS_HIT;
    else
      dispatch.status <= STATUS_MISS;
    dispatch.run <= classified & selected.run;
    dispatch.program_number <= selected.program_number;
    dispatch.way <= classified & ~hit[0] & hit[1];
    dispatch.rule <= classified ? selected.rule : 13'd0;
    dispatch.action <= classified ? selected.action : 8'd0;
  end

endmodule
