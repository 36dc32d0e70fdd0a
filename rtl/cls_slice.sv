// Lookup slice
module cls_slice
  import cls_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         cfg_valid,
  input  logic [11:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_ready,
  input  logic         ctl_pause,
  output logic         sts_paused,
  output logic         sts_error,
  input  logic [31:0]  ts_count,
  input  logic [2:0]   slice_id,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Register the reset twice, like the header path
  logic rst_q1;
  logic rst_q2;

  always_ff @(posedge core_clk) begin
    rst_q1 <= core_rst_n;
    rst_q2 <= rst_q1;
  end

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Configuration port
  logic         pause;
  logic [11:0]  cfg_address;
  logic [63:0]  cfg_data;
  logic         key_write;
  logic         entry_write;
  logic         program_write;
  logic [255:0] key_mask;
  entry_t       miss_default;
  logic [7:0]   reject_action;
  logic [2:0]   phase;

  cls_slice_config u_slice_config (
    .clk           (core_clk),
    .rst_n         (rst_q2),
    .scan_en       (scan_en),
    .phase         (phase),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .ctl_pause     (ctl_pause),
    .cfg_ready     (cfg_ready),
    .sts_paused    (sts_paused),
    .pause         (pause),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .key_write     (key_write),
    .entry_write   (entry_write),
    .program_write (program_write),
    .key_mask      (key_mask),
    .miss_default  (miss_default),
    .reject_action (reject_action)
  );

  // Ingress and header buffer
  logic [2:0]   slice_number;
  logic         write_even;
  logic         write_odd;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic [255:0] key;
  logic         lookup_start;
  logic         dispatch_load;
  logic [4:0]   dispatch_slot;
  logic [31:0]  dispatch_timestamp;
  logic         dispatch_paused;
  logic         dispatch_short;

  cls_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (rst_q2),
    .scan_en            (scan_en),
    .hdr_valid          (hdr_valid),
    .hdr_data           (hdr_data),
    .ts_count           (ts_count),
    .slice_id           (slice_id),
    .pause              (pause),
    .key_mask           (key_mask),
    .slice_number       (slice_number),
    .phase              (phase),
    .sts_error          (sts_error),
    .write_even         (write_even),
    .write_odd          (write_odd),
    .write_address      (write_address),
    .write_data         (write_data),
    .key                (key),
    .lookup_start       (lookup_start),
    .dispatch_load      (dispatch_load),
    .dispatch_slot      (dispatch_slot),
    .dispatch_timestamp (dispatch_timestamp),
    .dispatch_paused    (dispatch_paused),
    .dispatch_short     (dispatch_short)
  );

  logic [3:0]       bank_read_enable;
  logic [6:0]       bank_read_address;
  logic [3:0][63:0] bank_data;

  cls_header_buffer u_header_buffer (
    .clk           (core_clk),
    .rst_n         (rst_q2),
    .write_even    (write_even),
    .write_odd     (write_odd),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_data)
  );

  // Hashes and exact match
  logic [5:0] hash_0;
  logic [5:0] hash_1;

  cls_hash #(
    .POLYNOMIAL (6'h03)
  ) u_hash_0 (
    .key   (key),
    .index (hash_0)
  );

  cls_hash #(
    .POLYNOMIAL (6'h2F)
  ) u_hash_1 (
    .key   (key),
    .index (hash_1)
  );

  logic      dispatch_valid;
  dispatch_t dispatch;

  cls_exact_match u_exact_match (
    .clk                (core_clk),
    .rst_n              (rst_q2),
    .scan_en            (scan_en),
    .phase              (phase),
    .lookup_start       (lookup_start),
    .key                (key),
    .hash_0             (hash_0),
    .hash_1             (hash_1),
    .dispatch_load      (dispatch_load),
    .dispatch_slot      (dispatch_slot),
    .dispatch_timestamp (dispatch_timestamp),
    .dispatch_paused    (dispatch_paused),
    .dispatch_short     (dispatch_short),
    .miss_default       (miss_default),
    .key_write          (key_write),
    .entry_write        (entry_write),
    .cfg_address        (cfg_address),
    .cfg_data           (cfg_data),
    .dispatch_valid     (dispatch_valid),
    .dispatch           (dispatch)
  );

  // Program memory and crossbar
  logic [3:0]      fetch_request;
  logic [3:0][7:0] fetch_address;
  logic [63:0]     program_data;
  logic [3:0]      read_request;
  logic [3:0][4:0] read_slot;
  logic [31:0]     field_data;

  cls_program_memory u_program_memory (
    .clk           (core_clk),
    .rst_n         (rst_q2),
    .fetch_request (fetch_request),
    .fetch_address (fetch_address),
    .program_write (program_write),
    .write_address (cfg_address[7:0]),
    .write_data    (cfg_data),
    .program_data  (program_data)
  );

  cls_crossbar u_crossbar (
    .clk               (core_clk),
    .rst_n             (rst_q2),
    .read_request      (read_request),
    .read_slot         (read_slot),
    .field_index       (program_data[62:58]),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_data         (bank_data),
    .field_data        (field_data)
  );

  // Processing units
  logic [3:0]     result_ready;
  outcome_t [3:0] outcome;

  cls_pu #(
    .UNIT (2'd0)
  ) u_pu_0 (
    .clk            (core_clk),
    .rst_n          (rst_q2),
    .scan_en        (scan_en),
    .phase          (phase),
    .dispatch_valid (dispatch_valid),
    .dispatch       (dispatch),
    .program_data   (program_data),
    .field_data     (field_data),
    .reject_action  (reject_action),
    .fetch_request  (fetch_request[0]),
    .fetch_address  (fetch_address[0]),
    .read_request   (read_request[0]),
    .read_slot      (read_slot[0]),
    .result_ready   (result_ready[0]),
    .outcome        (outcome[0])
  );

  cls_pu #(
    .UNIT (2'd1)
  ) u_pu_1 (
    .clk            (core_clk),
    .rst_n          (rst_q2),
    .scan_en        (scan_en),
    .phase          (phase),
    .dispatch_valid (dispatch_valid),
    .dispatch       (dispatch),
    .program_data   (program_data),
    .field_data     (field_data),
    .reject_action  (reject_action),
    .fetch_request  (fetch_request[1]),
    .fetch_address  (fetch_address[1]),
    .read_request   (read_request[1]),
    .read_slot      (read_slot[1]),
    .result_ready   (result_ready[1]),
    .outcome        (outcome[1])
  );

  cls_pu #(
    .UNIT (2'd2)
  ) u_pu_2 (
    .clk            (core_clk),
    .rst_n          (rst_q2),
    .scan_en        (scan_en),
    .phase          (phase),
    .dispatch_valid (dispatch_valid),
    .dispatch       (dispatch),
    .program_data   (program_data),
    .field_data     (field_data),
    .reject_action  (reject_action),
    .fetch_request  (fetch_request[2]),
    .fetch_address  (fetch_address[2]),
    .read_request   (read_request[2]),
    .read_slot      (read_slot[2]),
    .result_ready   (result_ready[2]),
    .outcome        (outcome[2])
  );

  cls_pu #(
    .UNIT (2'd3)
  ) u_pu_3 (
    .clk            (core_clk),
    .rst_n          (rst_q2),
    .scan_en        (scan_en),
    .phase          (phase),
    .dispatch_valid (dispatch_valid),
    .dispatch       (dispatch),
    .program_data   (program_data),
    .field_data     (field_data),
    .reject_action  (reject_action),
    .fetch_request  (fetch_request[3]),
    .fetch_address  (fetch_address[3]),
    .read_request   (read_request[3]),
    .read_slot      (read_slot[3]),
    .result_ready   (result_ready[3]),
    .outcome        (outcome[3])
  );

  // Result port
  cls_result u_result (
    .clk          (core_clk),
    .rst_n        (rst_q2),
    .scan_en      (scan_en),
    .phase        (phase),
    .slice_number (slice_number),
    .result_ready (result_ready),
    .outcome      (outcome),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

endmodule
