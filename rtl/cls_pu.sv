// Processing unit
module cls_pu
  import cls_pkg::*;
#(
  parameter logic [1:0] UNIT = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  logic        dispatch_valid,
  input  dispatch_t   dispatch,
  input  logic [63:0] program_data,
  input  logic [31:0] field_data,
  input  logic [7:0]  reject_action,
  output logic        fetch_request,
  output logic [7:0]  fetch_address,
  output logic        read_request,
  output logic [4:0]  read_slot,
  output logic        result_ready,
  output outcome_t    outcome
);

  // Decode the unit's step in its four-cycle slot
  logic [1:0] step;
  logic       own_phase;
  assign step = phase[1:0] - UNIT;
  assign own_phase = phase == {1'b0, UNIT};

  // Take a header in the cycle of its first fetch
  logic start;
  assign start = dispatch_valid & own_phase & (dispatch.slot[1:0] == UNIT);

  // Header context
  logic        context_clk;
  logic [4:0]  slot;
  logic [31:0] timestamp;
  logic        way;
  logic [12:0] rule;
  logic [7:0]  action;
  logic [4:0]  program_number;

  cls_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    slot <= dispatch.slot;
    timestamp <= dispatch.timestamp;
    way <= dispatch.way;
    rule <= dispatch.rule;
    action <= dispatch.action;
    program_number <= dispatch.program_number;
  end

  // Unit state
  logic       busy;
  logic       running;
  logic [1:0] age;
  logic [2:0] index;
  logic [3:0] count;
  status_t    status;

  // Instruction register
  logic         instruction_clk;
  instruction_t fetched;
  logic         kind;
  logic [3:0]   target_true;
  logic [3:0]   target_false;
  logic [1:0]   code;
  logic [15:0]  span;
  logic [31:0]  value;

  assign fetched = program_data;

  cls_clock_gate u_instruction_gate (
    .clk         (clk),
    .enable      (running & (step == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (instruction_clk)
  );

  always_ff @(posedge instruction_clk) begin
    kind <= fetched.kind;
    target_true <= fetched.target_true;
    target_false <= fetched.target_false;
    code <= fetched.code;
    span <= fetched.span;
    value <= fetched.value;
  end

  // Field register
  logic        field_clk;
  logic [31:0] field_word;

  cls_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (running & (step == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_word <= field_data;
  end

  // Compare the field, one subtract for both kinds
  logic [32:0] difference;
  logic        below;
  logic        equal;
  logic        in_range;
  logic        condition;

  assign difference = {1'b0, field_word} - {1'b0, value};
  assign below = difference[32];
  assign equal = field_word == value;
  assign in_range = (difference[31:16] == 16'd0) & (difference[15:0] <= span);

  always_comb begin
    if (kind) begin
      case (code)
        CODE_EQUAL:         condition = equal;
        CODE_NOT_EQUAL:     condition = ~equal;
        CODE_LESS:          condition = below;
        CODE_GREATER_EQUAL: condition = ~below;
      endcase
    end else begin
      condition = in_range;
    end
  end

  // Branch
  logic       execute;
  logic [3:0] target;
  logic       last_slot;
  logic       finish;

  assign execute = running & (step == 2'd3);
  assign target = condition ? target_true : target_false;
  assign last_slot = count == 4'd7;
  assign finish = target[3] | last_slot;

  // Advance the unit state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (result_ready)
        busy <= 1'b0;
      if (start)
        running <= dispatch.run;
      else if (execute & finish)
        running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      age <= 2'd0;
      index <= 3'd0;
      count <= 4'd0;
      status <= dispatch.status;
    end else begin
      if (own_phase)
        age <= age + 2'd1;
      if (execute) begin
        index <= target[2:0];
        count <= count + 4'd1;
        if (target[3] & ~target[0])
          status <= STATUS_REJECT;
        else if (~target[3] & last_slot)
          status <= STATUS_OVERRUN;
      end
    end
  end

  // Fetch and bank read requests
  assign fetch_request = (step == 2'd0) & (running | (start & dispatch.run));
  assign fetch_address = start ? {dispatch.program_number, 3'd0} : {program_number, index};
  assign read_request = running & (step == 2'd1);
  assign read_slot = slot;

  // Hand the result over 32 cycles after the start
  logic rejected;
  assign rejected = (status == STATUS_REJECT) | (status == STATUS_OVERRUN);
  assign result_ready = busy & own_phase & (age == 2'd3);

  always_comb begin
    outcome.status = status;
    outcome.count = count;
    outcome.way = way;
    outcome.rule = rule;
    outcome.action = rejected ? reject_action : action;
    outcome.timestamp = timestamp;
  end

endmodule
