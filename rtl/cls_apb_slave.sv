// APB slave
module cls_apb_slave (
  input  logic        pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  output logic        command_write,
  input  logic        acknowledge,
  input  logic        core_running,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // Synchronize the acknowledge and the core's reset state
  logic acknowledge_sync;
  logic core_running_sync;

  cls_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (apb_presetn),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  cls_sync u_core_running_sync (
    .clk      (pclk),
    .rst_n    (apb_presetn),
    .async_in (core_running),
    .sync_out (core_running_sync)
  );

  // Start an access once the previous handshake has drained
  logic start;

  assign start = apb_psel && !apb_pready && !request && !acknowledge_sync;

  // Hold the command while the handshake runs
  always_ff @(posedge pclk) begin
    if (start) begin
      command_address <= apb_paddr;
      command_data <= apb_pwdata;
      command_write <= apb_pwrite;
    end
  end

  // Age the request, so the reset state it is judged by was sampled after it rose
  logic [1:0] request_age;
  logic       core_lost;
  logic       finish;

  assign core_lost = request_age[1] && !core_running_sync;
  assign finish = request && (acknowledge_sync || core_lost);

  always_ff @(posedge pclk) begin
    if (!apb_presetn) begin
      request <= 1'b0;
      request_age <= '0;
    end else begin
      request <= start || (request && !finish);
      request_age <= request ? {request_age[0], 1'b1} : 2'b00;
    end
  end

  // End the access with the core's response, or with an error while the core is in reset
  always_ff @(posedge pclk) begin
    if (!apb_presetn) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= finish;
      if (finish) begin
        apb_prdata <= acknowledge_sync ? response_data : '0;
        apb_pslverr <= !acknowledge_sync || response_error;
      end
    end
  end

endmodule
