// Header ingress
module cls_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  input  logic [31:0]  ts_count,
  input  logic [2:0]   slice_id,
  input  logic         pause,
  input  logic [255:0] key_mask,
  output logic [2:0]   slice_number,
  output logic [2:0]   phase,
  output logic         sts_error,
  output logic         write_even,
  output logic         write_odd,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,
  output logic [255:0] key,
  output logic         lookup_start,
  output logic         dispatch_load,
  output logic [4:0]   dispatch_slot,
  output logic [31:0]  dispatch_timestamp,
  output logic         dispatch_paused,
  output logic         dispatch_short
);

  // Port registers and second stage, aligned with the registered reset
  logic         hdr_valid_q1;
  logic [127:0] hdr_data_q1;
  logic         hdr_valid_q2;
  logic [127:0] hdr_data_q2;
  logic [31:0]  ts_count_q1;

  always_ff @(posedge clk) begin
    hdr_valid_q1 <= hdr_valid;
    hdr_data_q1 <= hdr_data;
    hdr_valid_q2 <= hdr_valid_q1;
    hdr_data_q2 <= hdr_data_q1;
    ts_count_q1 <= ts_count;
    slice_number <= slice_id;
  end

  // Count the phase from this slice's start cycle, so that phase 0 holds
  // the beats of cycles c with c mod 8 equal to slice_id.
  logic [4:0] frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0 - slice_number;
      frame <= 5'd0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7)
        frame <= frame + 5'd1;
    end
  end

  // Frame the beats
  logic collecting;
  logic open;
  logic start;
  logic dropped;
  logic taken;

  assign start = hdr_valid_q2 & ~collecting & (phase == 3'd0);
  assign dropped = hdr_valid_q2 & ~collecting & (phase != 3'd0);
  assign taken = hdr_valid_q2 & (collecting | start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      open <= 1'b0;
      sts_error <= 1'b0;
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      if (start)
        collecting <= 1'b1;
      else if (~hdr_valid_q2 | (phase == 3'd7))
        collecting <= 1'b0;
      if (start)
        open <= 1'b1;
      else if (phase == 3'd7)
        open <= 1'b0;
      sts_error <= dropped;
      write_even <= taken & ~phase[0];
      write_odd <= taken & phase[0];
    end
  end

  // Header's pause state and arrival time
  logic        header_clk;
  logic        header_paused;
  logic [31:0] arrival;

  cls_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_paused <= pause;
    arrival <= ts_count_q1;
  end

  // Buffer write of beat b: rows 2b and 2b+1 at address 4*slot + b/2
  logic write_clk;

  cls_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= hdr_data_q2;
    write_address <= {frame, phase[2:1]};
  end

  // Mask beats 0 and 1 into the key
  logic         key_low_clk;
  logic         key_high_clk;
  logic [127:0] key_low;
  logic [127:0] key_high;

  cls_clock_gate u_key_low_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (key_low_clk)
  );

  cls_clock_gate u_key_high_gate (
    .clk         (clk),
    .enable      (collecting & hdr_valid_q2 & (phase == 3'd1)),
    .test_enable (scan_en),
    .gated_clk   (key_high_clk)
  );

  always_ff @(posedge key_low_clk) begin
    key_low <= hdr_data_q2 & key_mask[127:0];
  end

  always_ff @(posedge key_high_clk) begin
    key_high <= hdr_data_q2 & key_mask[255:128];
  end

  assign key = {key_high, key_low};

  // Hand the header to the lookup and to dispatch
  assign lookup_start = open & ~header_paused & (phase == 3'd2);
  assign dispatch_load = open & (phase == 3'd7);
  assign dispatch_slot = frame;
  assign dispatch_timestamp = arrival;
  assign dispatch_paused = header_paused;
  assign dispatch_short = ~(collecting & hdr_valid_q2);

endmodule
