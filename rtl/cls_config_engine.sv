// Configuration engine
module cls_config_engine #(
  parameter int NUM_COUNTERS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [15:0] command_address,
  input  logic [31:0] command_data,
  input  logic        command_write,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  input  logic [31:0] timestamp,
  input  logic        drop,
  output logic [5:0]  ctl_pause,
  input  logic [5:0]  sts_paused,
  input  logic [5:0]  sts_error,
  output logic [5:0]  cfg_valid,
  output logic [11:0] cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic [5:0]  cfg_ready,
  output logic [5:0]  counter_index,
  output logic        counter_write_low,
  output logic        counter_write_high,
  output logic        counter_read_low,
  output logic [31:0] counter_write_data,
  input  logic [31:0] counter_read_data,
  input  logic [7:0]  counter_snapshot
);

  // Register numbers, byte offset divided by four
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_TIME = 4'd2;
  localparam logic [3:0] REG_DROPS = 4'd3;
  localparam logic [3:0] REG_FRAMING_5 = 4'd9;
  localparam logic [3:0] REG_DATA_LO = 4'd12;
  localparam logic [3:0] REG_DATA_HI = 4'd13;
  localparam logic [3:0] REG_CMD = 4'd14;

  // Register the slices' status outputs
  logic [5:0] paused;
  logic [5:0] framing_error;
  logic [5:0] ready;

  always_ff @(posedge clk) begin
    paused <= sts_paused;
    framing_error <= sts_error;
    ready <= cfg_ready;
  end

  // Synchronize the request
  // This synchronizer has no reset, so that a request held through a core
  // reset is still seen high when the reset ends, and is refused.
  logic request_sync;

  cls_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Refuse requests until one is seen low after a reset
  logic refuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse <= 1'b1;
    end else if (!request_sync) begin
      refuse <= 1'b0;
    end
  end

  // Start one access at a time
  logic decode_valid;
  logic perform_valid;
  logic respond_valid;
  logic answer_valid;
  logic command_busy;
  logic start;

  assign start = rst_n && request_sync && !acknowledge && !decode_valid && !perform_valid
                 && !respond_valid && !answer_valid && !command_busy;

  // Note a request that falls before it is answered
  logic withdrawn;

  always_ff @(posedge clk) begin
    if (start) begin
      withdrawn <= 1'b0;
    end else if (!request_sync) begin
      withdrawn <= 1'b1;
    end
  end

  // Capture the command
  logic        capture_clk;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        write;
  logic        refused;

  cls_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= command_address;
    write_data <= command_data;
    write <= command_write;
    refused <= refuse;
  end

  // Decode the offset
  logic [3:0] register;
  logic       readable;
  logic       writable;
  logic       register_block;
  logic       counter_block;

  assign register = address[5:2];
  assign readable = register <= REG_FRAMING_5 || register == REG_DATA_LO || register == REG_DATA_HI;
  assign writable = (readable && register != REG_STATUS && register != REG_TIME) || register == REG_CMD;
  assign register_block = address[15:6] == '0 && address[1:0] == 2'd0;
  assign counter_index = {address[9], address[7:3]};
  assign counter_block = address[15:10] == '0 && address[9] != address[8] && address[1:0] == 2'd0
                         && int'(counter_index) < NUM_COUNTERS;

  logic register_legal;
  logic counter_legal;
  logic register_access;
  logic counter_access;

  assign register_legal = register_block && (write ? writable : readable) && !refused;
  assign counter_legal = counter_block && !refused;

  always_ff @(posedge clk) begin
    register_access <= register_legal;
    counter_access <= counter_legal;
  end

  // Strobe a counter access for the perform stage
  // The strobes are registered because the low-word write fans out to every counter's clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_write_low <= 1'b0;
      counter_write_high <= 1'b0;
      counter_read_low <= 1'b0;
    end else begin
      counter_write_low <= decode_valid && counter_legal && write && !address[2];
      counter_write_high <= decode_valid && counter_legal && write && address[2];
      counter_read_low <= decode_valid && counter_legal && !write && !address[2];
    end
  end

  assign counter_write_data = write_data;

  // Perform register writes
  logic register_write;

  assign register_write = perform_valid && write && register_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_pause <= '0;
    end else if (register_write && register == REG_CTRL) begin
      ctl_pause <= write_data[5:0];
    end
  end

  // Configuration data, sent to the slices as it stands
  logic data_low_clk;
  logic data_high_clk;

  cls_clock_gate u_data_low_gate (
    .clk         (clk),
    .enable      ((register_write && register == REG_DATA_LO) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  cls_clock_gate u_data_high_gate (
    .clk         (clk),
    .enable      ((register_write && register == REG_DATA_HI) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  logic [31:0] data_low;
  logic [31:0] data_high;

  always_ff @(posedge data_low_clk) begin
    if (!rst_n) begin
      data_low <= '0;
    end else begin
      data_low <= write_data;
    end
  end

  always_ff @(posedge data_high_clk) begin
    if (!rst_n) begin
      data_high <= '0;
    end else begin
      data_high <= write_data;
    end
  end

  assign cfg_wdata = {data_high, data_low};

  // Count dropped results and framing errors
  logic [6:0]       event_pulse;
  logic [6:0][31:0] event_count;

  assign event_pulse = {framing_error, drop};

  for (genvar i = 0; i < 7; i++) begin : g_event
    logic        clear;
    logic        event_clk;
    logic [31:0] value;

    assign clear = register_write && register == REG_DROPS + 4'(i);

    cls_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[i] || clear || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (event_clk)
    );

    // A clear wins over an event in the same cycle
    always_ff @(posedge event_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign event_count[i] = value;
  end

  logic [31:0] event_value;

  always_comb begin
    event_value = '0;
    for (int i = 0; i < 7; i++) begin
      event_value = event_value | (event_count[i] & {32{register == REG_DROPS + 4'(i)}});
    end
  end

  // Check the target of a slice command
  logic [2:0] target;
  logic [7:0] target_select;
  logic       command;
  logic       command_allowed;
  logic       command_send;
  logic       command_refused;

  assign target = write_data[14:12];
  assign target_select = 8'd1 << target;
  assign command = register_write && register == REG_CMD;
  assign command_allowed = |target_select[5:0] && (!write_data[11] || |(target_select[5:0] & paused));
  assign command_send = command && command_allowed;
  assign command_refused = command && !command_allowed;

  always_ff @(posedge clk) begin
    if (command_send) begin
      cfg_addr <= write_data[11:0];
    end
  end

  // Run the slice's handshake
  logic command_done;

  assign command_done = command_busy && cfg_valid == '0 && ready == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (command_send) begin
      cfg_valid <= target_select[5:0];
    end else begin
      cfg_valid <= cfg_valid & ~ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
    end else if (command_send) begin
      command_busy <= 1'b1;
    end else if (command_done) begin
      command_busy <= 1'b0;
    end
  end

  // Read the register
  logic [31:0] register_value;

  always_comb begin
    case (register) inside
      REG_CTRL: register_value = {26'd0, ctl_pause};
      REG_STATUS: register_value = {26'd0, paused};
      REG_TIME: register_value = timestamp;
      [REG_DROPS:REG_FRAMING_5]: register_value = event_value;
      REG_DATA_LO: register_value = data_low;
      REG_DATA_HI: register_value = data_high;
      default: register_value = '0;
    endcase
  end

  logic        read_clk;
  logic [31:0] read_data;
  logic        refused_command;

  cls_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= register_access ? register_value : '0;
    refused_command <= command_refused;
  end

  // Write the response while the acknowledge is low
  logic response_clk;

  cls_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (counter_access) begin
      response_data <= address[2] ? {24'd0, counter_snapshot} : counter_read_data;
    end else begin
      response_data <= read_data;
    end
    response_error <= !(register_access || counter_access) || refused_command;
  end

  always_ff @(posedge clk) begin
    if (rst_n && respond_valid) begin
      assert (!acknowledge);
    end
  end

  // Step the access through its stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      perform_valid <= 1'b0;
      respond_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      decode_valid <= start;
      perform_valid <= decode_valid;
      respond_valid <= (perform_valid && !command_send) || command_done;
      answer_valid <= respond_valid;
    end
  end

  // Raise the acknowledge a cycle after the response
  // It has no reset, so an access answered before a core reset still ends
  // with its response. It falls only with the request.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync && (acknowledge || (answer_valid && !withdrawn));
  end

endmodule
