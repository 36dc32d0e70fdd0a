// Classifier top
module cls_top #(
  parameter int NUM_COUNTERS = 44
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [5:0]   hdr_valid,
  input  logic [767:0] hdr_data,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out
);

  // Register the core reset for the top's own logic
  // The slices take core_rst_n unregistered and register it twice themselves.
  logic core_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  // Timestamp
  logic [31:0] timestamp;

  cls_timestamp u_timestamp (
    .clk       (core_clk),
    .rst_n     (core_rst_q),
    .timestamp (timestamp)
  );

  // Slices, south to north
  logic [5:0]       slice_res_valid;
  logic [5:0][63:0] slice_res_data;
  logic [5:0]       cfg_valid;
  logic [11:0]      cfg_addr;
  logic [63:0]      cfg_wdata;
  logic [5:0]       cfg_ready;
  logic [5:0]       ctl_pause;
  logic [5:0]       sts_paused;
  logic [5:0]       sts_error;

  cls_slice u_slice_0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid[0]),
    .hdr_data   (hdr_data[127:0]),
    .res_valid  (slice_res_valid[0]),
    .res_data   (slice_res_data[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[0]),
    .ctl_pause  (ctl_pause[0]),
    .sts_paused (sts_paused[0]),
    .sts_error  (sts_error[0]),
    .ts_count   (timestamp),
    .slice_id   (3'd0),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:4]),
    .scan_out   (scan_out[11:4])
  );

  cls_slice u_slice_1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid[1]),
    .hdr_data   (hdr_data[255:128]),
    .res_valid  (slice_res_valid[1]),
    .res_data   (slice_res_data[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[1]),
    .ctl_pause  (ctl_pause[1]),
    .sts_paused (sts_paused[1]),
    .sts_error  (sts_error[1]),
    .ts_count   (timestamp),
    .slice_id   (3'd1),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:12]),
    .scan_out   (scan_out[19:12])
  );

  cls_slice u_slice_2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid[2]),
    .hdr_data   (hdr_data[383:256]),
    .res_valid  (slice_res_valid[2]),
    .res_data   (slice_res_data[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[2]),
    .ctl_pause  (ctl_pause[2]),
    .sts_paused (sts_paused[2]),
    .sts_error  (sts_error[2]),
    .ts_count   (timestamp),
    .slice_id   (3'd2),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:20]),
    .scan_out   (scan_out[27:20])
  );

  cls_slice u_slice_3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid[3]),
    .hdr_data   (hdr_data[511:384]),
    .res_valid  (slice_res_valid[3]),
    .res_data   (slice_res_data[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[3]),
    .ctl_pause  (ctl_pause[3]),
    .sts_paused (sts_paused[3]),
    .sts_error  (sts_error[3]),
    .ts_count   (timestamp),
    .slice_id   (3'd3),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:28]),
    .scan_out   (scan_out[35:28])
  );

  cls_slice u_slice_4 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid[4]),
    .hdr_data   (hdr_data[639:512]),
    .res_valid  (slice_res_valid[4]),
    .res_data   (slice_res_data[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[4]),
    .ctl_pause  (ctl_pause[4]),
    .sts_paused (sts_paused[4]),
    .sts_error  (sts_error[4]),
    .ts_count   (timestamp),
    .slice_id   (3'd4),
    .scan_en    (scan_en),
    .scan_in    (scan_in[43:36]),
    .scan_out   (scan_out[43:36])
  );

  cls_slice u_slice_5 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hdr_valid  (hdr_valid[5]),
    .hdr_data   (hdr_data[767:640]),
    .res_valid  (slice_res_valid[5]),
    .res_data   (slice_res_data[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[5]),
    .ctl_pause  (ctl_pause[5]),
    .sts_paused (sts_paused[5]),
    .sts_error  (sts_error[5]),
    .ts_count   (timestamp),
    .slice_id   (3'd5),
    .scan_en    (scan_en),
    .scan_in    (scan_in[51:44]),
    .scan_out   (scan_out[51:44])
  );

  // The top's own chains are stitched after placement
  assign scan_out[3:0] = '0;

  // Result merge
  logic drop;

  cls_merge u_merge (
    .clk         (core_clk),
    .rst_n       (core_rst_q),
    .scan_en     (scan_en),
    .slot        (timestamp[2:0]),
    .slice_valid (slice_res_valid),
    .slice_data  (slice_res_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .drop        (drop)
  );

  // Action counters
  logic [5:0]  counter_index;
  logic        counter_write_low;
  logic        counter_write_high;
  logic        counter_read_low;
  logic [31:0] counter_write_data;
  logic [31:0] counter_read_data;
  logic [7:0]  counter_snapshot;

  cls_action_counters #(
    .NUM_COUNTERS (NUM_COUNTERS)
  ) u_action_counters (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .scan_en      (scan_en),
    .result_valid (res_valid),
    .result       (res_data),
    .index        (counter_index),
    .write_low    (counter_write_low),
    .write_high   (counter_write_high),
    .read_low     (counter_read_low),
    .write_data   (counter_write_data),
    .read_data    (counter_read_data),
    .snapshot     (counter_snapshot)
  );

  // APB slave on pclk
  logic        request;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        command_write;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  cls_apb_slave u_apb_slave (
    .pclk            (pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .command_address (command_address),
    .command_data    (command_data),
    .command_write   (command_write),
    .acknowledge     (acknowledge),
    .core_running    (core_rst_q),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // Register map and slice configuration on core_clk
  cls_config_engine #(
    .NUM_COUNTERS (NUM_COUNTERS)
  ) u_config_engine (
    .clk                (core_clk),
    .rst_n              (core_rst_q),
    .scan_en            (scan_en),
    .request            (request),
    .command_address    (command_address),
    .command_data       (command_data),
    .command_write      (command_write),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .timestamp          (timestamp),
    .drop               (drop),
    .ctl_pause          (ctl_pause),
    .sts_paused         (sts_paused),
    .sts_error          (sts_error),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready),
    .counter_index      (counter_index),
    .counter_write_low  (counter_write_low),
    .counter_write_high (counter_write_high),
    .counter_read_low   (counter_read_low),
    .counter_write_data (counter_write_data),
    .counter_read_data  (counter_read_data),
    .counter_snapshot   (counter_snapshot)
  );

endmodule
