// Classifier reference model
package cls_model_pkg;

  // Result status codes
  localparam logic [2:0] STATUS_HIT = 3'd0;
  localparam logic [2:0] STATUS_MISS = 3'd1;
  localparam logic [2:0] STATUS_REJECT = 3'd2;
  localparam logic [2:0] STATUS_OVERRUN = 3'd3;
  localparam logic [2:0] STATUS_PAUSED = 3'd4;
  localparam logic [2:0] STATUS_SHORT = 3'd5;

  // Configuration address map
  localparam logic [11:0] ADDR_KEY_WAY0 = 12'h000;
  localparam logic [11:0] ADDR_KEY_WAY1 = 12'h100;
  localparam logic [11:0] ADDR_ENTRY_WAY0 = 12'h200;
  localparam logic [11:0] ADDR_ENTRY_WAY1 = 12'h240;
  localparam logic [11:0] ADDR_PROGRAM = 12'h800;
  localparam logic [11:0] ADDR_KEY_MASK = 12'hC00;
  localparam logic [11:0] ADDR_MISS_DEFAULT = 12'hC04;
  localparam logic [11:0] ADDR_REJECT_ACTION = 12'hC05;

  // Hash polynomials without the x^6 term
  localparam logic [5:0] HASH_POLY_WAY0 = 6'h03;
  localparam logic [5:0] HASH_POLY_WAY1 = 6'h2F;

  function automatic logic [5:0] cls_hash(int way, logic [255:0] masked_key);
    logic [5:0] poly;
    logic [5:0] h;
    logic feedback;
    poly = (way == 0) ? HASH_POLY_WAY0 : HASH_POLY_WAY1;
    h = '0;
    for (int j = 255; j >= 0; j--) begin
      feedback = h[5] ^ masked_key[j];
      h = {h[4:0], 1'b0};
      if (feedback)
        h = h ^ poly;
    end
    return h;
  endfunction

  // Build words in the interface's formats
  function automatic logic [27:0] cls_entry(bit valid, bit run, logic [4:0] program_number,
                                            logic [12:0] rule, logic [7:0] action);
    return {valid, run, program_number, rule, action};
  endfunction

  function automatic logic [63:0] cls_range(logic [4:0] field, logic [3:0] target_true,
                                            logic [3:0] target_false, logic [15:0] span,
                                            logic [31:0] low);
    return {1'b0, field, target_true, target_false, 2'b00, span, low};
  endfunction

  function automatic logic [63:0] cls_compare(logic [4:0] field, logic [3:0] target_true,
                                              logic [3:0] target_false, logic [1:0] code,
                                              logic [31:0] operand);
    return {1'b1, field, target_true, target_false, code, 16'h0000, operand};
  endfunction

  function automatic logic [63:0] cls_result(logic [2:0] status, logic [2:0] slice_id,
                                             logic [3:0] count, bit way, logic [12:0] rule,
                                             logic [7:0] action, logic [31:0] timestamp);
    return {status, slice_id, count, way, rule, action, timestamp};
  endfunction

  function automatic bit cls_condition(logic [63:0] instruction, logic [31:0] field_value);
    logic [31:0] operand;
    operand = instruction[31:0];
    if (instruction[63] == 1'b0)
      return (field_value - operand) <= {16'h0000, instruction[47:32]};
    case (instruction[49:48])
      2'd0: return field_value == operand;
      2'd1: return field_value != operand;
      2'd2: return field_value < operand;
      default: return field_value >= operand;
    endcase
  endfunction

  function automatic string cls_result_text(logic [63:0] result);
    return $sformatf("status %0d slice %0d count %0d way %0d rule 0x%04h action 0x%02h ts 0x%08h",
                     result[63:61], result[60:58], result[57:54], result[53], result[52:40],
                     result[39:32], result[31:0]);
  endfunction

  class cls_slice_model;
    logic [2:0] slice_id;
    logic [63:0] key_rows [2][256];
    logic [27:0] entries [2][64];
    bit entry_valid [2][64];
    logic [63:0] program_words [256];
    logic [255:0] key_mask;
    logic [27:0] miss_default;
    logic [7:0] reject_action;

    // Number of configuration writes applied so far, reset or not
    int writes_applied;

    // Memories start unknown, registers as after reset
    function new(logic [2:0] slice_id);
      this.slice_id = slice_id;
      foreach (key_rows[way, row])
        key_rows[way][row] = 'x;
      foreach (entries[way, index])
        entries[way][index] = 'x;
      foreach (program_words[word])
        program_words[word] = 'x;
      writes_applied = 0;
      reset();
    endfunction

    function cls_slice_model copy();
      cls_slice_model twin;
      twin = new(slice_id);
      twin.key_rows = key_rows;
      twin.entries = entries;
      twin.entry_valid = entry_valid;
      twin.program_words = program_words;
      twin.key_mask = key_mask;
      twin.miss_default = miss_default;
      twin.reject_action = reject_action;
      twin.writes_applied = writes_applied;
      return twin;
    endfunction

    // Core reset keeps key rows, entry fields and programs
    function void reset();
      foreach (entry_valid[way, index])
        entry_valid[way][index] = 0;
      key_mask = '1;
      miss_default = '0;
      reject_action = '0;
    endfunction

    function void cfg_write(logic [11:0] address, logic [63:0] data, bit paused);
      writes_applied++;

      // Key and entry writes are taken at any time
      if (address < 12'h200) begin
        key_rows[address[8]][address[7:0]] = data;
      end else if (address < 12'h280) begin
        entries[address[6]][address[5:0]] = data[27:0];
        entry_valid[address[6]][address[5:0]] = data[27];
      end

      // The rest only while drained and paused
      else if (paused) begin
        if (address >= ADDR_PROGRAM && address < ADDR_PROGRAM + 12'h100)
          program_words[address[7:0]] = data;
        else if (address >= ADDR_KEY_MASK && address < ADDR_MISS_DEFAULT)
          key_mask[64 * address[1:0] +: 64] = data;
        else if (address == ADDR_MISS_DEFAULT)
          miss_default = data[27:0];
        else if (address == ADDR_REJECT_ACTION)
          reject_action = data[7:0];
      end
    endfunction

    function bit way_hits(int way, logic [255:0] masked_key);
      logic [5:0] index;
      index = cls_hash(way, masked_key);
      if (!entry_valid[way][index])
        return 0;
      for (int row = 0; row < 4; row++)
        if (key_rows[way][4 * index + row] !== masked_key[64 * row +: 64])
          return 0;
      return 1;
    endfunction

    function logic [63:0] classify(logic [1023:0] header, logic [31:0] timestamp);
      logic [255:0] masked_key;
      logic [27:0] entry;
      bit hit;
      bit way;
      logic [2:0] accept_status;
      logic [3:0] index;
      logic [3:0] target;
      logic [63:0] instruction;
      bit condition;
      int count;

      // Look up both ways, way 0 first
      masked_key = header[255:0] & key_mask;
      hit = 1;
      way = 0;
      if (way_hits(0, masked_key))
        entry = entries[0][cls_hash(0, masked_key)];
      else if (way_hits(1, masked_key)) begin
        entry = entries[1][cls_hash(1, masked_key)];
        way = 1;
      end else begin
        entry = miss_default;
        hit = 0;
      end
      accept_status = hit ? STATUS_HIT : STATUS_MISS;

      // Accept at once without a program
      if (!entry[26])
        return cls_result(accept_status, slice_id, 4'd0, way, entry[20:8], entry[7:0], timestamp);

      // Run the program
      index = 0;
      count = 0;
      forever begin
        instruction = program_words[{entry[25:21], index[2:0]}];
        condition = cls_condition(instruction, header[32 * instruction[62:58] +: 32]);
        target = condition ? instruction[57:54] : instruction[53:50];
        count++;

        // End codes, then the eighth instruction
        if (target[3]) begin
          if (target[0])
            return cls_result(accept_status, slice_id, 4'(count), way, entry[20:8], entry[7:0],
                              timestamp);
          return cls_result(STATUS_REJECT, slice_id, 4'(count), way, entry[20:8], reject_action,
                            timestamp);
        end
        if (count == 8)
          return cls_result(STATUS_OVERRUN, slice_id, 4'd8, way, entry[20:8], reject_action,
                            timestamp);
        index = target;
      end
    endfunction

    function logic [63:0] paused_result(logic [31:0] timestamp);
      return cls_result(STATUS_PAUSED, slice_id, 4'd0, 0, 13'd0, 8'd0, timestamp);
    endfunction

    function logic [63:0] short_result(logic [31:0] timestamp);
      return cls_result(STATUS_SHORT, slice_id, 4'd0, 0, 13'd0, 8'd0, timestamp);
    endfunction
  endclass

endpackage
