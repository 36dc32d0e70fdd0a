// Classifier top testbench

typedef enum int {SOURCE_IDLE, SOURCE_FULL, SOURCE_RANDOM} source_mode_e;
typedef enum int {REQUEST_ACCESS, REQUEST_CFG, REQUEST_RESET} request_kind_e;

// A straight program runs all eight instructions, a chain rejects at its first
// false condition, and a branching one jumps at random
typedef enum int {PROGRAM_STRAIGHT, PROGRAM_CHAIN, PROGRAM_BRANCHING} program_shape_e;

typedef struct {
  request_kind_e kind;
  bit write;
  logic [15:0] address;
  logic [31:0] data;
  bit checked;
  int slice;
  logic [11:0] cfg_address;
  logic [63:0] cfg_data;
  int cut_after;
} apb_request_t;

// Header sources, APB requests and random choices. These live in a class so
// that each is compiled once rather than at every call.
class cls_top_stimulus;

  // Repeatable random numbers, apart from the simulator's own
  longint unsigned random_state;

  // Header sources, one for each slice
  source_mode_e source_mode[cls_top_model_pkg::NUM_SLICES];
  int header_percent[cls_top_model_pkg::NUM_SLICES];
  int short_percent[cls_top_model_pkg::NUM_SLICES];
  int stray_percent[cls_top_model_pkg::NUM_SLICES];
  int hit_percent[cls_top_model_pkg::NUM_SLICES];
  bit beat_in_last_reset_cycle;
  int beat_index[cls_top_model_pkg::NUM_SLICES];
  int header_length[cls_top_model_pkg::NUM_SLICES];
  logic [1023:0] current_header[cls_top_model_pkg::NUM_SLICES];

  // Keys that hit, the mask each slice applies, and field values near bounds.
  // These are associative arrays with counts, because the simulator keeps only
  // the last element pushed onto a queue that is an array element in a class.
  logic [255:0] hit_keys[int];
  int hit_key_count[cls_top_model_pkg::NUM_SLICES];
  logic [255:0] key_mask[cls_top_model_pkg::NUM_SLICES];
  logic [31:0] field_values[int];
  int field_count[cls_top_model_pkg::NUM_SLICES][32];
  bit index_used[cls_top_model_pkg::NUM_SLICES][2][64];
  bit program_loaded[cls_top_model_pkg::NUM_SLICES][32];

  // APB requests in order
  apb_request_t requests[$];
  int posted;

  function new(string test_name, int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    foreach (test_name[i])
      random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    void'(random32());
    beat_in_last_reset_cycle = 0;
    posted = 0;
    for (int slice = 0; slice < cls_top_model_pkg::NUM_SLICES; slice++) begin
      key_mask[slice] = '1;
      beat_index[slice] = 0;
      foreach (index_used[slice][way, index])
        index_used[slice][way][index] = 0;
      foreach (program_loaded[slice][number])
        program_loaded[slice][number] = 0;
      hit_key_count[slice] = 0;
      foreach (field_count[slice][field])
        field_count[slice][field] = 0;
      set_source(slice, SOURCE_IDLE, 0, 0);
    end
  endfunction

  function logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function logic [255:0] random_key();
    logic [255:0] key;
    for (int word = 0; word < 8; word++)
      key[32 * word +: 32] = random32();
    return key;
  endfunction

  function void set_source(int slice, source_mode_e mode, int headers, int hits, int shorts = 0,
                           int strays = 0);
    source_mode[slice] = mode;
    header_percent[slice] = headers;
    hit_percent[slice] = hits;
    short_percent[slice] = shorts;
    stray_percent[slice] = strays;
  endfunction

  function void set_all_sources(source_mode_e mode, int headers, int hits, int shorts = 0,
                                int strays = 0);
    for (int slice = 0; slice < cls_top_model_pkg::NUM_SLICES; slice++)
      set_source(slice, mode, headers, hits, shorts, strays);
  endfunction

  function logic [1023:0] make_header(int slice);
    logic [1023:0] header;
    logic [255:0] key;
    int size;
    for (int word = 0; word < 32; word++)
      header[32 * word +: 32] = random32();

    // Key of a rule, with random bits where the mask clears them
    if (hit_key_count[slice] > 0 && chance(hit_percent[slice])) begin
      key = hit_key(slice, random_below(hit_key_count[slice]));
      header[255:0] = (key & key_mask[slice]) | (header[255:0] & ~key_mask[slice]);
    end

    // Fields on and beside the programs' bounds
    for (int field = 8; field < 32; field++) begin
      size = field_count[slice][field];
      if (size > 0 && chance(80))
        header[32 * field +: 32] = field_values[64 * (32 * slice + field) + random_below(size)];
    end
    return header;
  endfunction

  function bit wants_header(int slice);
    case (source_mode[slice])
      SOURCE_FULL: return 1;
      SOURCE_RANDOM: return chance(header_percent[slice]);
      default: return 0;
    endcase
  endfunction

  // One slice's west port in the next cycle
  function void next_beat(int slice, bit next_reset_n, longint next_cycle, bit last_reset_cycle,
                          output bit valid, output logic [127:0] beat);
    valid = 0;
    for (int word = 0; word < 4; word++)
      beat[32 * word +: 32] = random32();

    if (!next_reset_n) begin
      // The header extractor starts again with the core
      beat_index[slice] = 0;
      valid = beat_in_last_reset_cycle && last_reset_cycle;
    end else if (beat_index[slice] > 0) begin
      if (beat_index[slice] < header_length[slice]) begin
        valid = 1;
        beat = current_header[slice][128 * beat_index[slice] +: 128];
        beat_index[slice]++;
        if (beat_index[slice] == 8)
          beat_index[slice] = 0;
      end else
        beat_index[slice] = 0;
    end else if (next_cycle % 8 == longint'(slice) && wants_header(slice)) begin
      current_header[slice] = make_header(slice);
      header_length[slice] = chance(short_percent[slice]) ? 1 + random_below(7) : 8;
      valid = 1;
      beat = current_header[slice][127:0];
      beat_index[slice] = 1;
    end else if (source_mode[slice] != SOURCE_IDLE && chance(stray_percent[slice]))
      valid = 1;
  endfunction

  // Address, data and direction on the idle bus, mostly at mapped offsets
  function void idle_bus(output logic [15:0] address, output logic [31:0] data,
                         output bit write);
    case (random_below(4))
      0: address = cls_top_model_pkg::REG_CTRL;
      1: address = cls_top_model_pkg::REG_CFG_DATA_LO;
      2: address = cls_top_model_pkg::REG_COUNT + 16'(8 * random_below(32));
      default: address = 16'(random32());
    endcase
    data = random32();
    write = chance(50);
  endfunction

  function int post(request_kind_e kind, bit write, logic [15:0] address, logic [31:0] data,
                    bit checked = 1, int cut_after = 0);
    requests.push_back('{kind, write, address, data, checked, 0, '0, '0, cut_after});
    posted++;
    return posted;
  endfunction

  function int post_cfg(int slice, logic [11:0] address, logic [63:0] data);
    requests.push_back('{REQUEST_CFG, 1, '0, '0, 1, slice, address, data, 0});
    posted++;
    return posted;
  endfunction

  function logic [11:0] entry_address(int way, int index);
    return 12'(cls_model_pkg::ADDR_ENTRY_WAY0 + 12'(64 * way + index));
  endfunction

  function logic [11:0] key_address(int way, int index, int row);
    return 12'(cls_model_pkg::ADDR_KEY_WAY0 + 12'(256 * way + 4 * index + row));
  endfunction

  // A key whose index in the way is still free
  function logic [255:0] free_key(int slice, int way);
    logic [255:0] key;
    do
      key = random_key() & key_mask[slice];
    while (index_used[slice][way][cls_model_pkg::cls_hash(way, key)]);
    return key;
  endfunction

  // A key with the same index as another
  function logic [255:0] twin_key(int slice, int way, logic [255:0] other);
    logic [255:0] key;
    do
      key = random_key() & key_mask[slice];
    while (cls_model_pkg::cls_hash(way, key) != cls_model_pkg::cls_hash(way, other));
    return key;
  endfunction

  // Rule write in the safe order: entry invalid, key rows, entry valid
  function int post_rule(int slice, int way, logic [255:0] key, logic [27:0] entry);
    int index;
    int ticket;
    key &= key_mask[slice];
    index = int'(cls_model_pkg::cls_hash(way, key));
    index_used[slice][way][index] = 1;
    ticket = post_cfg(slice, entry_address(way, index), {36'd0, 1'b0, entry[26:0]});
    for (int row = 0; row < 4; row++)
      ticket = post_cfg(slice, key_address(way, index, row), key[64 * row +: 64]);
    ticket = post_cfg(slice, entry_address(way, index), {36'd0, 1'b1, entry[26:0]});
    add_hit_key(slice, key);
    return ticket;
  endfunction

  function void add_hit_key(int slice, logic [255:0] key);
    hit_keys[1024 * slice + hit_key_count[slice]] = key;
    hit_key_count[slice]++;
  endfunction

  function logic [255:0] hit_key(int slice, int number);
    return hit_keys[1024 * slice + number];
  endfunction

  function void note_field(int slice, int field, logic [31:0] value);
    if (field >= 8 && field_count[slice][field] < 64) begin
      field_values[64 * (32 * slice + field) + field_count[slice][field]] = value;
      field_count[slice][field]++;
    end
  endfunction

  function logic [3:0] random_target(int index);
    int pick;
    pick = random_below(100);
    if (pick < 50 && index < 7)
      return 4'(index + 1 + random_below(7 - index));
    if (pick < 70)
      return 4'(9 + 2 * random_below(4));
    if (pick < 85)
      return 4'(8 + 2 * random_below(4));
    return 4'(random_below(8));
  endfunction

  // The last target taken on a true condition ends a straight or chain
  // program with accept (9), or loops back into an overrun (0)
  function int post_program(int slice, int number, program_shape_e shape, int fields[$] = {},
                            logic [3:0] last_true = 4'd9);
    logic [63:0] words[8];
    for (int index = 0; index < 8; index++) begin
      logic [4:0] field;
      logic [3:0] when_true;
      logic [3:0] when_false;
      logic [31:0] low;
      logic [15:0] span;
      if (fields.size() == 8)
        field = 5'(fields[index]);
      else
        field = chance(85) ? 5'(8 + random_below(24)) : 5'(random_below(8));
      if (shape == PROGRAM_STRAIGHT) begin
        when_true = (index == 7) ? last_true : 4'(index + 1);
        when_false = (index == 7) ? 4'd8 : 4'(index + 1);
      end else if (shape == PROGRAM_CHAIN) begin
        when_true = (index == 7) ? last_true : 4'(index + 1);
        when_false = 4'd8;
      end else begin
        when_true = random_target(index);
        when_false = random_target(index);
      end
      low = random32();
      if (chance(50)) begin
        case (random_below(4))
          0: span = 16'h0000;
          1: span = 16'hFFFF;
          default: span = 16'(random32());
        endcase
        words[index] = cls_model_pkg::cls_range(field, when_true, when_false, span, low);
        note_field(slice, int'(field), low - 1);
        note_field(slice, int'(field), low);
        note_field(slice, int'(field), low + 32'(span));
        note_field(slice, int'(field), low + 32'(span) + 1);
      end else begin
        words[index] = cls_model_pkg::cls_compare(field, when_true, when_false,
                                                  2'(random_below(4)), low);
        note_field(slice, int'(field), low - 1);
        note_field(slice, int'(field), low);
        note_field(slice, int'(field), low + 1);
      end
    end
    return post_words(slice, number, words);
  endfunction

  // A program already written to the slice, or -1
  function int loaded_program(int slice);
    int numbers[$];
    foreach (program_loaded[slice][number])
      if (program_loaded[slice][number])
        numbers.push_back(number);
    return (numbers.size() == 0) ? -1 : numbers[random_below(numbers.size())];
  endfunction

  function int post_words(int slice, int number, logic [63:0] words[8]);
    int ticket;
    program_loaded[slice][number] = 1;
    for (int index = 0; index < 8; index++)
      ticket = post_cfg(slice, 12'(cls_model_pkg::ADDR_PROGRAM + 12'(8 * number + index)),
                        words[index]);
    return ticket;
  endfunction
endclass

module cls_top_tb;
  import cls_model_pkg::*;
  import cls_top_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Design ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [5:0] hdr_valid = '0;
  logic [767:0] hdr_data = '0;
  logic res_valid;
  logic [63:0] res_data;
  logic pclk = 0;
  logic apb_presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic [51:0] scan_in = '0;
  logic [51:0] scan_out;

  cls_top dut (.*);

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.111;
  real pclk_ns = 10.0;
  real pclk_phase_ns = 0.0;
  real watchdog_us = 120.0;
  int errors = 0;
  int error_limit = 10;
  cls_top_model model = new;
  cls_top_stimulus stimulus;

  function automatic void say(string message);
    $display("[%s %0.1f ns] %s", test_name, $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: [%0.1f ns, cycle %0d] %s", $realtime, model.tick_count, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // Throughput window, in ticks
  longint window_first = -1;
  longint window_end = -1;
  longint window_results = 0;

  // Core reset requests, and the number of resets that have ended
  int reset_cycles_left = 12;
  int reset_ends = 0;

  // A reset placed in time holds core_rst_n low from the first core_clk edge
  // at or after its start to the first at or after its end
  real timed_reset_from_ns = -1.0;
  real timed_reset_until_ns = -1.0;
  real reset_fall_ns = 0.0;
  real reset_rise_ns = 0.0;

  // Classified results that left the east port, by action
  longint action_results[256];

  // Every core cycle: check what the design showed, then drive the next cycle
  always @(posedge core_clk) begin
    string message;
    longint now;
    bit next_reset_n;
    bit last_reset_cycle;
    longint next_cycle;
    bit valid;
    logic [127:0] beat;
    now = model.tick_count;
    if (res_valid && now >= window_first && now < window_end)
      window_results++;
    if (res_valid && core_rst_n && is_classified(res_data))
      action_results[res_data[39:32]]++;
    message = model.tick(core_rst_n, hdr_valid, hdr_data, res_valid, res_data);
    if (message != "")
      fail(message);

    next_reset_n = reset_cycles_left == 0;
    if (!next_reset_n)
      reset_cycles_left--;
    last_reset_cycle = !next_reset_n && reset_cycles_left == 0;
    if (timed_reset_until_ns >= 0.0 && $realtime >= timed_reset_from_ns) begin
      if ($realtime < timed_reset_until_ns) begin
        next_reset_n = 0;
        last_reset_cycle = 0;
      end else
        timed_reset_until_ns = -1.0;
    end

    // Edges at which the reset falls and rises
    if (!next_reset_n && core_rst_n)
      reset_fall_ns = $realtime;
    if (next_reset_n && !core_rst_n)
      reset_rise_ns = $realtime;
    core_rst_n <= next_reset_n;
    if (next_reset_n && model.in_reset)
      reset_ends++;
    next_cycle = model.in_reset ? 0 : model.cycle + 1;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      stimulus.next_beat(slice, next_reset_n, next_cycle, last_reset_cycle, valid, beat);
      hdr_valid[slice] <= valid;
      hdr_data[128 * slice +: 128] <= beat;
    end
  end

  // The APB reset clears the slave's outputs in the next pclk cycle. The bench
  // drives and samples APB on the falling edge of pclk, where the design does
  // nothing, so that no process races the design's own edge.
  logic apb_reset_sampled = 0;
  always @(posedge pclk)
    apb_reset_sampled <= !apb_presetn;

  always @(negedge pclk)
    if (apb_reset_sampled && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0))
      fail($sformatf("APB outputs not low after APB reset: PREADY %b PSLVERR %b PRDATA 0x%08h",
                     apb_pready, apb_pslverr, apb_prdata));

  // PREADY only in an access phase, once an APB reset has acted
  // A netlist can start with PREADY high, which only the reset clears.
  logic apb_reset_acted = 0;
  always @(posedge pclk)
    if (!apb_presetn)
      apb_reset_acted <= 1'b1;

  always @(posedge pclk)
    assert (!apb_reset_acted || apb_pready !== 1'b1 || (apb_psel === 1'b1 && apb_penable === 1'b1))
    else fail($sformatf("PREADY high with PSEL %b and PENABLE %b", apb_psel, apb_penable));

  // APB requester, serving the stimulus's requests in order
  int apb_serving = 0;
  int apb_setup_of = 0;
  int apb_done = 0;
  logic [31:0] apb_rdata;
  bit apb_slverr;
  bit apb_cut;

  // Outcome of each request's last access, by ticket
  bit outcome_error[int];
  logic [31:0] outcome_data[int];
  real outcome_setup_ns[int];
  real outcome_end_ns[int];

  task automatic wait_request(int ticket);
    wait (apb_done >= ticket);
  endtask

  // Time bounds of an access that ended with PREADY at the edge end_ns
  function automatic string access_time_fault(logic [15:0] address, int waited, real setup_ns,
                                              real end_ns);
    cls_access current;
    real from_ns;
    real limit_ns;
    current = model.access;
    if (current == null || !current.reset_seen) begin
      if (waited < 4)
        return $sformatf("access to offset 0x%04h ended %0d pclk cycles after its setup phase",
                         address, waited);
      if (current == null)
        return "";
    end

    // Counted from the setup phase, or from a reset that started later. The
    // bound is 12 cycles while the core stays in reset and 16 otherwise.
    from_ns = setup_ns;
    if (current.reset_seen && reset_fall_ns > setup_ns)
      from_ns = reset_fall_ns;
    limit_ns = pclk_ns * ((current.reset_seen && model.in_reset) ? 12.0 : 16.0);
    if (current.kind == KIND_CFG_CMD)
      limit_ns += 64.0 * period_ns;
    if (end_ns - from_ns > limit_ns + 0.001)
      return $sformatf("%s of offset 0x%04h ended %0.1f ns after %s at %0.1f ns, bound %0.1f ns",
                       current.write ? "write" : "read", address, end_ns - from_ns,
                       from_ns == setup_ns ? "its setup phase" : "the core reset", from_ns,
                       limit_ns);
    return "";
  endfunction

  // One access from its setup phase to PREADY, or until the APB reset that
  // the request asks for cuts it
  task automatic serve_access(bit write, logic [15:0] address, logic [31:0] wdata, bit checked,
                              int cut_after = 0);
    int waited;
    string message;
    real setup_ns;
    real end_ns;
    int edge_delay;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_setup_of = apb_serving;

    // The slave raises its request at the edge that ends the setup phase, or
    // up to two cycles later while the last access's acknowledge is still
    // high. The bench cannot see which, so the model allows every such edge.
    @(posedge pclk);
    setup_ns = $realtime;
    edge_delay = int'($ceil(2.0 * pclk_ns / period_ns));
    if (checked)
      model.begin_access(address, write, wdata, edge_delay);
    @(negedge pclk);
    apb_penable <= 1;

    // PREADY seen here completes the access at the next rising edge
    waited = 1;
    apb_cut = 0;
    while (!apb_pready) begin
      if (waited == cut_after) begin
        apb_presetn <= 0;
        apb_cut = 1;
        break;
      end
      if (waited > 300) begin
        fail($sformatf("no PREADY for the access to offset 0x%04h", address));
        $finish;
      end
      @(negedge pclk);
      waited++;
    end
    apb_rdata = apb_prdata;
    apb_slverr = apb_pslverr;
    end_ns = $realtime + pclk_ns / 2.0;

    message = "";
    if (apb_cut) begin
      apb_rdata = 'x;
      apb_slverr = 1;
      if (checked)
        message = model.cut_access();
    end else begin
      message = access_time_fault(address, waited, setup_ns, end_ns);
      if (message != "")
        fail(message);
      message = "";
      if (checked)
        message = model.end_access(apb_slverr, apb_rdata);
      @(negedge pclk);
    end
    outcome_error[apb_serving] = apb_slverr;
    outcome_data[apb_serving] = apb_rdata;
    outcome_setup_ns[apb_serving] = setup_ns;
    outcome_end_ns[apb_serving] = end_ns;
    apb_psel <= 0;
    apb_penable <= 0;
    drive_idle_bus();
    if (message != "")
      fail(message);
  endtask

  // The idle bus can show one offset throughout
  bit idle_offset_fixed = 0;
  logic [15:0] idle_offset = '0;

  // The slave must ignore the bus while PSEL is low
  task automatic drive_idle_bus();
    logic [15:0] address;
    logic [31:0] data;
    bit write;
    stimulus.idle_bus(address, data, write);
    if (idle_offset_fixed)
      address = idle_offset;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pwrite <= write;
  endtask

  // Requests follow each other without a gap, so an access can start in the
  // same pclk cycle in which the APB reset is released
  initial begin : apb_server
    apb_request_t request;
    wait (stimulus != null);
    forever begin
      @(negedge pclk);
      if (stimulus.requests.size() == 0)
        drive_idle_bus();
      while (stimulus.requests.size() > 0) begin
        request = stimulus.requests.pop_front();
        apb_serving = apb_done + 1;
        case (request.kind)
          REQUEST_ACCESS:
            serve_access(request.write, request.address, request.data, request.checked,
                         request.cut_after);
          REQUEST_CFG: begin
            serve_access(1, REG_CFG_DATA_LO, request.cfg_data[31:0], 1);
            if (request.cfg_data[63:32] !== model.cfg_data[63:32] || model.cfg_either[1])
              serve_access(1, REG_CFG_DATA_HI, request.cfg_data[63:32], 1);
            serve_access(1, REG_CFG_CMD, {17'd0, 3'(request.slice), request.cfg_address}, 1);
          end
          default: begin
            apb_presetn <= 0;
            repeat (request.data) begin
              @(negedge pclk);
              drive_idle_bus();
            end
            apb_presetn <= 1;
          end
        endcase
        apb_done++;
      end
    end
  end

  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, input bit checked = 1);
    wait_request(stimulus.post(REQUEST_ACCESS, write, address, wdata, checked));
    rdata = apb_rdata;
    slverr = apb_slverr;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    wait_request(stimulus.post(REQUEST_ACCESS, 1, address, data));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    wait_request(stimulus.post(REQUEST_ACCESS, 0, address, '0));
    data = apb_rdata;
  endtask

  task automatic apb_read_only(logic [15:0] address);
    wait_request(stimulus.post(REQUEST_ACCESS, 0, address, '0));
  endtask

  // Configuration through CFG_DATA and CFG_CMD
  task automatic cfg_write(int slice, logic [11:0] address, logic [63:0] data);
    wait_request(stimulus.post_cfg(slice, address, data));
  endtask

  task automatic write_rule(int slice, int way, logic [255:0] key, logic [27:0] entry);
    wait_request(stimulus.post_rule(slice, way, key, entry));
  endtask

  task automatic load_program(int slice, int number, program_shape_e shape);
    wait_request(stimulus.post_program(slice, number, shape));
  endtask

  task automatic write_program(int slice, int number, logic [63:0] words[8]);
    wait_request(stimulus.post_words(slice, number, words));
  endtask

  // Pause control through CTRL, waiting for STATUS
  task automatic set_pause(logic [5:0] pause);
    logic [31:0] status;
    apb_write(REG_CTRL, {26'd0, pause});
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(REG_STATUS, status);
      if (status[5:0] === pause)
        return;
    end
    fail($sformatf("STATUS did not reach 0x%02h", pause));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Core reset from the next core_clk edge on
  function automatic void request_core_reset(int length);
    reset_cycles_left = length;
  endfunction

  // Returns as cycle 0 after the next reset end begins
  task automatic wait_reset_end(int ends_before);
    wait (reset_ends > ends_before);
  endtask

  // Stop the sources and let every result out
  task automatic drain();
    stimulus.set_all_sources(SOURCE_IDLE, 0, 0);
    for (int wait_count = 0; wait_count < 200 && !model.idle(); wait_count++)
      @(posedge core_clk);
    wait_cycles(16);
    if (!model.idle())
      fail("results still outstanding after the sources stopped");
  endtask

  // Number of action counters: a COUNT_LO access at k >= NUM_COUNTERS errs
  task automatic probe_counters();
    logic [31:0] data;
    bit slverr;
    int low;
    int high;
    apb_access(0, REG_COUNT + 16'(8 * (MIN_COUNTERS - 1)), '0, data, slverr, 0);
    if (slverr)
      fail($sformatf("counter %0d does not exist", MIN_COUNTERS - 1));
    apb_access(0, REG_COUNT + 16'(8 * MAX_COUNTERS), '0, data, slverr, 0);
    if (!slverr)
      fail($sformatf("counter %0d answers", MAX_COUNTERS));
    low = MIN_COUNTERS;
    high = MAX_COUNTERS;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      apb_access(0, REG_COUNT + 16'(8 * middle), '0, data, slverr, 0);
      if (slverr)
        high = middle;
      else
        low = middle + 1;
    end
    model.num_counters = low;
    model.snapshot_known = 0;
    say($sformatf("%0d action counters (default %0d)", low, DEFAULT_COUNTERS));
  endtask

  // Both resets from the start, then the counter probe
  task automatic start_up(bit probe = 1);
    repeat (3) @(negedge pclk);
    apb_presetn <= 1;
    wait_reset_end(0);
    if (probe)
      probe_counters();
  endtask

  task automatic read_counter(int k);
    apb_read_only(REG_COUNT + 16'(8 * k));
    apb_read_only(REG_COUNT + 16'(8 * k + 4));
  endtask

  task automatic read_counters(int list[$]);
    foreach (list[i])
      read_counter(list[i]);
  endtask

  task automatic read_offsets(logic [15:0] list[$]);
    foreach (list[i])
      apb_read_only(list[i]);
  endtask

  // High byte first: COUNT_LO loads all 40 bits
  task automatic write_counter(int k, logic [39:0] value);
    apb_write(REG_COUNT + 16'(8 * k + 4), {24'd0, value[39:32]});
    apb_write(REG_COUNT + 16'(8 * k), value[31:0]);
  endtask

  task automatic check_framing_and_drops();
    for (int slice = 0; slice < NUM_SLICES; slice++)
      apb_read_only(REG_FRAMING + 16'(4 * slice));
    apb_read_only(REG_DROPS);
  endtask

  // Fields that together reach every header bank, both halves and rows 4 to 15
  int fields_a[$] = '{8, 11, 13, 14, 17, 18, 20, 23};
  int fields_b[$] = '{24, 27, 29, 30, 9, 10, 12, 15};

  function automatic logic [27:0] rule_entry(bit run, int program_number, int rule, int action);
    return cls_entry(1, run, 5'(program_number), 13'(rule), 8'(action));
  endfunction

  // Actions reach past every possible counter count
  function automatic logic [27:0] random_entry(bit run, int program_number);
    return rule_entry(run, program_number, stimulus.random_below(8192), stimulus.random_below(70));
  endfunction

  task automatic test_workload();
    int frames;
    real rate;
    stimulus.set_all_sources(SOURCE_FULL, 100, 0);
    start_up();

    // Headers in every slot since cycle 0 are all framed and classified
    say("checking framing after full-rate traffic from cycle 0");
    check_framing_and_drops();

    // Two programs a slice whose fields reach every bank and half, at program
    // numbers that differ in every address bit
    say("loading eight-instruction programs into every slice");
    set_pause(6'b111111);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      void'(stimulus.post_program(slice, 5 * slice, PROGRAM_STRAIGHT, fields_a));
      void'(stimulus.post_program(slice, 31 - 5 * slice, PROGRAM_STRAIGHT, fields_b, 4'd0));
      void'(stimulus.post_cfg(slice, ADDR_MISS_DEFAULT,
                              {36'd0, rule_entry(1, 31 - 5 * slice, 13'h0700 + 13'(slice),
                                                 2 + slice)}));
      void'(stimulus.post_cfg(slice, ADDR_REJECT_ACTION, 64'(10 + slice)));
    end

    say("writing rules in both ways of every slice");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      void'(stimulus.post_rule(slice, 0, stimulus.free_key(slice, 0),
                               rule_entry(1, 5 * slice, 100 + slice, 20 + slice)));
      wait_request(stimulus.post_rule(slice, 1, stimulus.free_key(slice, 1),
                                      rule_entry(1, 31 - 5 * slice, 200 + slice, 26 + slice)));
      stimulus.hit_percent[slice] = 75;
    end
    set_pause(6'b000000);

    // Steady state over whole frames
    wait_cycles(60);
    while ((model.cycle + 1) % 8 != 0)
      @(posedge core_clk);
    frames = 1000;
    window_first = model.tick_count;
    window_end = window_first + 8 * frames;
    say($sformatf("measuring over %0d frames", frames));
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    wait_cycles(8 * frames);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    wait_cycles(2);
    drain();

    say("reading counters, framing and drops");
    for (int k = 0; k < 32; k++)
      read_counter(k);
    check_framing_and_drops();

    rate = 1000.0 * real'(window_results) / (8.0 * real'(frames) * period_ns);
    $display("FIGURE mheaders_per_s %0.2f", rate);
    $display("FIGURE latency_cycles %0d", model.latency_max);
    $display("FIGURE latency_spread_cycles %0d", model.latency_max - model.latency_min);
    if (window_results != 6 * frames)
      fail($sformatf("%0d results in %0d frames, expected %0d", window_results, frames,
                     6 * frames));
  endtask

  // Registers: reset values, access types, errors and the snapshot rule
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] time_before;
    logic [255:0] key;
    bit slverr;
    int count;
    int index;
    logic [15:0] unmapped[$];
    logic [31:0] patterns[$];
    logic [11:0] paused_only[$];
    int beyond[$];
    stimulus.set_all_sources(SOURCE_RANDOM, 50, 0);
    start_up(0);

    say("reading every register after reset");
    read_offsets('{REG_COUNT + 16'h4, REG_CTRL, REG_STATUS, REG_TIME, REG_DROPS, REG_CFG_DATA_LO,
                   REG_CFG_DATA_HI});
    for (int slice = 0; slice < NUM_SLICES; slice++)
      apb_read_only(REG_FRAMING + 16'(4 * slice));

    // Sweep every counter slot once
    say("sweeping the counter slots");
    count = -1;
    for (int k = 0; k <= MAX_COUNTERS; k++) begin
      apb_access(0, REG_COUNT + 16'(8 * k), '0, data, slverr, 0);
      if (slverr && count < 0)
        count = k;
      if (!slverr && count >= 0)
        fail($sformatf("counter %0d answers beyond the first missing one, %0d", k, count));
    end
    if (count < MIN_COUNTERS || count > MAX_COUNTERS)
      fail($sformatf("%0d counters found", count));
    model.num_counters = count;
    model.snapshot_known = 0;
    say($sformatf("%0d action counters (default %0d)", count, DEFAULT_COUNTERS));

    say("read and write behaviour");
    apb_write(REG_CTRL, 32'hFFFF_FFC0);
    apb_read_only(REG_CTRL);
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0123_4567};
    foreach (patterns[i]) begin
      apb_write(REG_CFG_DATA_LO, patterns[i]);
      apb_write(REG_CFG_DATA_HI, ~patterns[i]);
      apb_read_only(REG_CFG_DATA_LO);
      apb_read_only(REG_CFG_DATA_HI);
    end
    apb_write(REG_STATUS, 32'h0000_003F);
    apb_read_only(REG_STATUS);
    apb_read(REG_TIME, time_before);
    apb_write(REG_TIME, 32'h0000_0000);
    apb_read(REG_TIME, data);
    if (data <= time_before)
      fail($sformatf("TIME went from %0d to %0d", time_before, data));
    apb_write(REG_DROPS, 32'hFFFF_FFFF);
    apb_read_only(REG_DROPS);
    apb_read_only(REG_CFG_CMD);

    // A low-word read snapshots the high byte for every COUNT_HI
    say("counter writes and the snapshot rule");
    write_counter(3, 40'h5A_1234_5678);
    write_counter(7, 40'hA5_0000_0001);
    write_counter(count - 1, 40'h3C_DEAD_BEEF);
    apb_write(REG_COUNT + 16'(8 * 3 + 4), 32'hFFFF_FF5A);
    apb_read_only(REG_COUNT + 16'(8 * 3));
    apb_read_only(REG_COUNT + 16'(8 * 7 + 4));
    apb_read_only(REG_COUNT + 16'(8 * 7));
    apb_read_only(REG_COUNT + 16'(8 * 3 + 4));
    apb_write(REG_COUNT + 16'(8 * 3 + 4), 32'h0000_0011);
    apb_read_only(REG_COUNT + 16'(8 * 3 + 4));
    apb_read_only(REG_COUNT + 16'(8 * 3));
    apb_read_only(REG_COUNT + 16'(8 * 0 + 4));
    apb_write(REG_COUNT + 16'(8 * 7), 32'h8000_0000);
    apb_read_only(REG_COUNT + 16'(8 * 3 + 4));
    read_counter(7);
    read_counter(count - 1);

    say("counters at and above the counter count");
    beyond = '{0, 1, MAX_COUNTERS - count};
    foreach (beyond[i]) begin
      int k;
      k = count + beyond[i];
      apb_write(REG_COUNT + 16'(8 * k), 32'hFFFF_FFFF);
      apb_write(REG_COUNT + 16'(8 * k + 4), 32'hFFFF_FFFF);
      apb_read_only(REG_COUNT + 16'(8 * k));
      apb_read_only(REG_COUNT + 16'(8 * k + 4));
    end
    read_counter(count - 1);
    read_counter(count - 16);

    say("unmapped offsets");
    unmapped = '{16'h0028, 16'h002C, 16'h003C, 16'h0040, 16'h0080, 16'h00FC,
                 16'h0300, 16'h0304, 16'h0400, 16'h1000, 16'h4030, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_read_only(unmapped[i]);
    end
    say("byte offsets that are not register offsets");
    unmapped = '{16'h0002, 16'h0031, 16'h0101, 16'h0106};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_read_only(unmapped[i]);
    end
    apb_read_only(REG_CTRL);
    apb_read_only(REG_CFG_DATA_LO);
    apb_read_only(REG_CFG_DATA_HI);
    read_counter(3);
    read_counter(count - 1);

    // Refused commands send nothing: the tables stay as they were
    say("refused configuration commands");
    key = stimulus.random_key();
    index = cls_hash(0, key);
    for (int slice = 0; slice < 2; slice++) begin
      for (int row = 0; row < 4; row++)
        cfg_write(slice, stimulus.key_address(0, index, row), key[64 * row +: 64]);
      stimulus.add_hit_key(slice, key);
      stimulus.hit_percent[slice] = 50;
    end
    apb_write(REG_CFG_DATA_LO, {4'd0, rule_entry(0, 0, 13'h0AB, 7)});
    apb_write(REG_CFG_DATA_HI, 32'd0);
    apb_write(REG_CFG_CMD, {17'd0, 3'd6, stimulus.entry_address(0, index)});
    apb_write(REG_CFG_CMD, {17'd0, 3'd7, stimulus.entry_address(0, index)});
    apb_write(REG_CFG_DATA_LO, {4'd0, rule_entry(0, 0, 13'h123, 9)});
    paused_only = '{ADDR_PROGRAM, ADDR_PROGRAM + 12'h0FF, ADDR_KEY_MASK, ADDR_MISS_DEFAULT,
                    ADDR_REJECT_ACTION};
    foreach (paused_only[i])
      apb_write(REG_CFG_CMD, {17'd0, 3'd2, paused_only[i]});
    wait_cycles(200);

    // Command bits above the slice number are ignored
    say("command with its upper bits set");
    apb_write(REG_CFG_DATA_LO, {4'd0, rule_entry(0, 0, 13'h0CD, 11)});
    apb_write(REG_CFG_CMD, {17'h1FFFF, 3'd1, stimulus.entry_address(0, index)});
    wait_cycles(200);

    say("pause and STATUS");
    set_pause(6'b010101);
    apb_read_only(REG_CTRL);
    cfg_write(2, ADDR_REJECT_ACTION, 64'd5);
    set_pause(6'b000000);

    say("framing errors and clearing FRAMING");
    stimulus.set_source(3, SOURCE_RANDOM, 50, 0, 0, 30);
    wait_cycles(120);
    stimulus.set_source(3, SOURCE_RANDOM, 50, 0, 0, 0);
    wait_cycles(40);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      apb_read_only(REG_FRAMING + 16'(4 * slice));
    apb_write(REG_FRAMING + 16'(4 * 3), 32'h0000_0055);
    apb_read_only(REG_FRAMING + 16'(4 * 3));
    apb_read(REG_TIME, data);
    drain();
    check_framing_and_drops();

    // Carry into the upper half of the timestamp
    say("idling until the timestamp passes 2^16");
    while (model.cycle < 65536 + 16)
      wait_cycles(1024);
    stimulus.set_all_sources(SOURCE_FULL, 100, 0);
    apb_read_only(REG_TIME);
    wait_cycles(100);
    apb_read_only(REG_TIME);
  endtask

  // Counters: every action, the wrap at 2^40, a write meeting an increment
  // and clears across a carry
  task automatic test_counters();
    int count;
    int actions[$];
    int beyond[$];
    int index[NUM_SLICES];
    logic [255:0] key;
    stimulus.set_all_sources(SOURCE_FULL, 100, 100);
    stimulus.set_source(1, SOURCE_FULL, 100, 0);
    stimulus.set_source(3, SOURCE_FULL, 100, 0);
    stimulus.set_source(5, SOURCE_RANDOM, 50, 0);
    start_up();
    count = model.num_counters;

    // A different bit pattern in each counter's high byte
    say("writing every counter");
    for (int k = 0; k < count; k++) begin
      void'(stimulus.post(REQUEST_ACCESS, 1, REG_COUNT + 16'(8 * k + 4),
                          {24'hFFFFFF, 8'(37 * k) ^ (k % 2 ? 8'hAA : 8'h55)}));
      void'(stimulus.post(REQUEST_ACCESS, 1, REG_COUNT + 16'(8 * k), 32'hA5A5_0000 + 32'(k)));
    end
    for (int k = 0; k < count; k++)
      read_counter(k);

    say("presetting counters near 2^40 - 1");
    write_counter(5, 40'hFF_FFFF_FFFD);
    write_counter(9, 40'h12_FFFF_FFF9);
    read_counter(5);
    read_counter(9);

    say("one key on slices 0, 2 and 4");
    for (int slice = 0; slice < NUM_SLICES; slice += 2) begin
      key = stimulus.free_key(slice, 0);
      index[slice] = cls_hash(0, key);
      for (int row = 0; row < 4; row++)
        cfg_write(slice, stimulus.key_address(0, index[slice], row), key[64 * row +: 64]);
      stimulus.add_hit_key(slice, key);
    end

    // Every action below the count, then some at and above it
    beyond = '{0, 1, 2, 16, 100, 255};
    for (int action = 1; action < count; action++)
      actions.push_back(action);
    foreach (beyond[i])
      if (count + beyond[i] < 256)
        actions.push_back(count + beyond[i]);
    say($sformatf("moving the rules through %0d actions", actions.size()));
    foreach (actions[i]) begin
      int slice;
      slice = 2 * (i % 3);
      apb_write(REG_CFG_DATA_LO, {4'd0, rule_entry(0, 0, 13'(actions[i]), actions[i])});
      apb_write(REG_CFG_CMD, {17'd0, 3'(slice), stimulus.entry_address(0, index[slice])});
    end

    // A counter write while every rule counts that action
    say("writing a counter while it counts");
    for (int slice = 0; slice < NUM_SLICES; slice += 2)
      cfg_write(slice, stimulus.entry_address(0, index[slice]),
                {36'd0, rule_entry(0, 0, 13'h017, 17)});
    wait_cycles(40);
    apb_write(REG_COUNT + 16'(8 * 17), 32'h0000_1000);
    wait_cycles(20);
    apb_write(REG_COUNT + 16'(8 * 17 + 4), 32'h0000_0044);
    wait_cycles(20);
    read_counter(17);
    apb_write(REG_COUNT + 16'(8 * 17), 32'hFFFF_FFF8);
    wait_cycles(30);
    drain();

    say("reading every counter");
    for (int k = 0; k < count; k++)
      read_counter(k);
    apb_read_only(REG_COUNT + 16'(8 * count));
    clear_across_carries();
  endtask

  // An access overlapped by a core reset that starts offset_ns after its setup phase
  task automatic reset_during_access(int length, real offset_ns, bit write, logic [15:0] address,
                                     logic [31:0] data);
    int ticket;
    int ends_before;
    ends_before = reset_ends;
    ticket = stimulus.post(REQUEST_ACCESS, write, address, data);
    wait (apb_setup_of >= ticket);
    #(offset_ns);
    request_core_reset(length);
    wait_request(ticket);
    wait_reset_end(ends_before);
  endtask

  // State after a core reset, from the first pclk cycle after it
  task automatic check_after_reset();
    apb_read_only(REG_CTRL);
    apb_read_only(REG_COUNT + 16'h4);
    apb_read_only(REG_CFG_DATA_LO);
    apb_read_only(REG_CFG_DATA_HI);
    apb_read_only(REG_TIME);
    read_counter(0);
    read_counter(3);
    apb_read_only(REG_FRAMING + 16'h8);
  endtask

  // Core resets in mid-traffic, across APB accesses
  task automatic test_core_reset();
    logic [63:0] words[8];
    logic [255:0] key;
    int index;
    int trial;
    logic [15:0] targets[$];
    int lengths[$];
    real offsets[$];
    int ends_before;
    stimulus.set_all_sources(SOURCE_FULL, 100, 60);
    start_up();

    say("rule with a program on slice 2");
    set_pause(6'b000100);
    load_program(2, 3, PROGRAM_BRANCHING);
    set_pause(6'b000000);
    key = stimulus.free_key(2, 1);
    index = cls_hash(1, key);
    write_rule(2, 1, key, rule_entry(1, 3, 13'h0321, 3));
    write_counter(3, 40'h77_0000_0100);
    wait_cycles(100);

    // Beats in the last reset cycle are dropped without a framing error
    stimulus.beat_in_last_reset_cycle = 1;
    targets = '{REG_CTRL, REG_CFG_DATA_LO, REG_COUNT + 16'(8 * 3), REG_CFG_DATA_HI,
                REG_COUNT, REG_FRAMING + 16'h8};
    trial = 0;
    lengths = '{3, 12, 30};
    offsets = '{0.0, 4.0, 5.5, 9.0, 16.0, 29.0, 41.0};
    foreach (lengths[i]) begin
      int length;
      length = lengths[i];
      foreach (offsets[j]) begin
        real offset_ns;
        bit write;
        logic [15:0] address;
        offset_ns = offsets[j];
        write = trial % 2 == 0;
        address = targets[trial % targets.size()];
        trial++;
        say($sformatf("core reset of %0d cycles %0.0f ns into a %s of 0x%04h", length, offset_ns,
                      write ? "write" : "read", address));
        apb_write(REG_CTRL, 32'h0000_0020);
        apb_write(REG_CFG_DATA_LO, 32'hCAFE_0000 + 32'(trial));
        apb_write(REG_CFG_DATA_HI, 32'h0BAD_0000 + 32'(trial));
        apb_write(REG_COUNT + 16'(8 * 3), 32'h0000_0100 + 32'(trial));
        reset_during_access(length, offset_ns, write, address, 32'hFFFF_FFF0 + 32'(trial));
        check_after_reset();
      end
    end
    stimulus.beat_in_last_reset_cycle = 0;

    // A long reset: accesses end with PSLVERR within 12 pclk cycles
    say("accesses during a long core reset");
    ends_before = reset_ends;
    request_core_reset(250);
    wait_cycles(30);
    apb_read_only(REG_CTRL);
    apb_write(REG_CFG_DATA_LO, 32'h1234_5678);
    apb_read_only(REG_COUNT);
    wait_reset_end(ends_before);
    check_after_reset();

    // Key rows and programs outlive the reset, the valid bits do not
    say("revalidating the slice 2 rule after reset");
    cfg_write(2, stimulus.entry_address(1, index), {36'd0, rule_entry(1, 3, 13'h0321, 3)});
    wait_cycles(150);
    drain();
    read_counter(3);
    read_counter(0);
    check_framing_and_drops();
  endtask

  // An access cut by the APB reset after the given number of access cycles,
  // and a read whose setup phase is in the first cycle after the reset
  task automatic cut_by_apb_reset(bit write, logic [15:0] address, logic [31:0] data, int cycles,
                                  int reset_cycles, logic [15:0] next_address);
    void'(stimulus.post(REQUEST_ACCESS, write, address, data, 1, cycles));
    void'(stimulus.post(REQUEST_RESET, 0, '0, 32'(reset_cycles)));
    wait_request(stimulus.post(REQUEST_ACCESS, 0, next_address, '0));
  endtask

  // Configuration commands cut by APB resets one after another, so that the
  // core still works on one when the next starts. Each may take effect once,
  // and no late answer may end a later access. The bus between them shows
  // CFG_DATA_HI's offset, so a command taken from the bus after its setup
  // phase would show in that register.
  task automatic cut_behind_commands();
    logic [255:0] key;
    logic [11:0] row_address;
    int index;
    int trials;
    trials = 12;

    // Key rows of an index that no rule of slice 5 uses
    key = stimulus.free_key(5, 1);
    index = int'(cls_hash(1, key));
    stimulus.index_used[5][1][index] = 1;
    say($sformatf("%0d runs of four cut commands to slice 5 and a cut write", trials));
    idle_offset = REG_CFG_DATA_HI;
    for (int trial = 0; trial < trials; trial++) begin
      apb_write(REG_CFG_DATA_LO, 32'h4C00_0000 + 32'(trial));
      apb_write(REG_CFG_DATA_HI, 32'h4A00_0000 + 32'(trial));

      // Move the first command against the slice's write slot and core_clk
      repeat (trial % 4) @(negedge pclk);
      idle_offset_fixed = 1;
      for (int row = 0; row < 4; row++) begin
        row_address = stimulus.key_address(1, index, row);
        void'(stimulus.post(REQUEST_ACCESS, 1, REG_CFG_CMD, {17'd0, 3'd5, row_address}, 1, 1));
        void'(stimulus.post(REQUEST_RESET, 0, '0, 32'd1));
      end
      void'(stimulus.post(REQUEST_ACCESS, 1, REG_CFG_DATA_LO, 32'h4B00_0000 + 32'(trial), 1, 1));
      void'(stimulus.post(REQUEST_RESET, 0, '0, 32'd1));
      wait_request(stimulus.post(REQUEST_ACCESS, 0, REG_CFG_DATA_HI, '0));
      idle_offset_fixed = 0;
      apb_read_only(REG_CFG_DATA_LO);
    end
  endtask

  // APB reset alone in mid-traffic
  task automatic test_apb_reset();
    int cut_cycles[$];
    stimulus.set_all_sources(SOURCE_FULL, 100, 70);
    start_up();
    for (int slice = 0; slice < NUM_SLICES; slice += 2)
      write_rule(slice, 0, stimulus.free_key(slice, 0), rule_entry(0, 0, 300 + slice, 12 + slice));
    apb_write(REG_CFG_DATA_LO, 32'h1111_2222);
    apb_write(REG_CFG_DATA_HI, 32'h3333_4444);

    say("APB reset while idle, then an access in the first cycle after it");
    void'(stimulus.post(REQUEST_RESET, 0, '0, 32'd3));
    apb_read_only(REG_CFG_DATA_LO);

    cut_cycles = '{1, 2, 3, 4, 5, 7};
    foreach (cut_cycles[i]) begin
      int cycles;
      cycles = cut_cycles[i];
      say($sformatf("APB reset %0d cycles into the access phase of a write", cycles));
      cut_by_apb_reset(1, REG_CFG_DATA_LO, 32'h5555_0000 + 32'(cycles), cycles, 1 + i % 3,
                       REG_CFG_DATA_LO);
      say($sformatf("APB reset %0d cycles into the access phase of a read", cycles));
      cut_by_apb_reset(0, i % 2 ? REG_COUNT + 16'(8 * 12) : REG_CFG_DATA_HI, '0, cycles, 2,
                       REG_COUNT + 16'h4);
      apb_read_only(REG_CFG_DATA_HI);
    end

    cut_behind_commands();

    say("configuration after the APB reset");
    write_rule(1, 1, stimulus.free_key(1, 1), rule_entry(0, 0, 13'h0401, 18));
    wait_cycles(120);
    drain();
    read_counter(12);
    read_counter(18);
    check_framing_and_drops();
  endtask

  // Pause and resume with programs, mask and defaults written while paused
  task automatic test_pause();
    logic [255:0] mask;
    logic [63:0] words[8];
    logic [11:0] paused_only[$];
    stimulus.set_all_sources(SOURCE_FULL, 100, 70);
    start_up();

    // A rule behind a new key mask on every slice, and slice 2's programs
    say("pausing every slice under traffic");
    set_pause(6'b111111);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      mask = stimulus.random_key() | stimulus.random_key();
      for (int word = 0; word < 4; word++)
        void'(stimulus.post_cfg(slice, ADDR_KEY_MASK + 12'(word), mask[64 * word +: 64]));
      stimulus.key_mask[slice] = mask;
      wait_request(stimulus.post_rule(slice, slice % 2, stimulus.free_key(slice, slice % 2),
                                      rule_entry(0, 0, 13'h0300 + 13'(slice), 30 + slice)));
    end
    load_program(2, 0, PROGRAM_BRANCHING);
    load_program(2, 1, PROGRAM_STRAIGHT);
    load_program(2, 31, PROGRAM_CHAIN);
    cfg_write(2, ADDR_MISS_DEFAULT, {36'd0, rule_entry(1, 31, 13'h1ABC, 6)});
    cfg_write(2, ADDR_REJECT_ACTION, 64'h0000_0000_0000_0F0E);
    set_pause(6'b000100);

    say("the same writes refused on unpaused slice 3");
    apb_write(REG_CFG_DATA_LO, 32'hFFFF_FFFF);
    paused_only = '{ADDR_PROGRAM, ADDR_KEY_MASK + 12'd1, ADDR_MISS_DEFAULT, ADDR_REJECT_ACTION};
    foreach (paused_only[i])
      apb_write(REG_CFG_CMD, {17'd0, 3'd3, paused_only[i]});

    say("rules on slice 2 while paused");
    write_rule(2, 0, stimulus.free_key(2, 0), rule_entry(1, 0, 13'h0200, 8));
    write_rule(2, 1, stimulus.free_key(2, 1), rule_entry(1, 1, 13'h0201, 9));
    write_rule(2, 0, stimulus.free_key(2, 0), rule_entry(0, 0, 13'h0202, 10));

    say("resuming slice 2");
    set_pause(6'b000000);
    wait_cycles(200);

    say("pausing slices 0 and 5, resuming 0 first");
    set_pause(6'b100001);
    cfg_write(5, ADDR_MISS_DEFAULT, {36'd0, rule_entry(0, 0, 13'h0505, 14)});
    set_pause(6'b100000);
    apb_write(REG_CFG_DATA_LO, 32'd3);
    apb_write(REG_CFG_CMD, {17'd0, 3'd0, ADDR_REJECT_ACTION});
    wait_cycles(100);
    set_pause(6'b000000);

    say("changing a program of slice 2");
    set_pause(6'b000100);
    load_program(2, 0, PROGRAM_CHAIN);
    set_pause(6'b000000);
    wait_cycles(200);

    // Every slice 0 header misses and rejects at its first instruction, so its
    // result carries the reject action as it stands when the program ends
    say("slice 0 rejecting every header");
    stimulus.hit_percent[0] = 0;
    set_pause(6'b000001);
    words[0] = cls_compare(5'd8, 4'd8, 4'd8, 2'd0, 32'd0);
    for (int index = 1; index < 8; index++)
      words[index] = 64'd0;
    write_program(0, 30, words);
    cfg_write(0, ADDR_MISS_DEFAULT, {36'd0, rule_entry(1, 30, 13'h0A00, 7)});
    set_pause(6'b000000);

    // Cut a CTRL write that pauses slice 0 with an APB reset. The core has
    // already performed it, so the reject action command in the first cycle
    // after the reset checks sts_paused only about 36 cycles after the pin
    // rose, while unpaused headers are still in flight. Their results must
    // keep the old reject action.
    say("pausing slice 0 with a cut CTRL write, then a reject action command");
    for (int trial = 0; trial < 8; trial++) begin
      apb_write(REG_CFG_DATA_LO, 32'h0000_0040 + 32'(trial));

      // Move the pin's rise by one cycle of the frame per pclk cycle
      repeat (trial) @(negedge pclk);
      void'(stimulus.post(REQUEST_ACCESS, 1, REG_CTRL, 32'h0000_0001, 1, 1));
      void'(stimulus.post(REQUEST_RESET, 0, '0, 32'd3));
      void'(stimulus.post(REQUEST_ACCESS, 1, REG_CFG_CMD, {17'd0, 3'd0, ADDR_REJECT_ACTION}));
      apb_read_only(REG_CTRL);
      apb_write(REG_CTRL, 32'h0000_0000);
      wait_cycles(40);
    end
    drain();
    read_counter(0);
    read_counter(6);
    read_counter(8);
    read_counter(9);
    read_counter(14);
    check_framing_and_drops();
  endtask

  // Rule writes while traffic runs, lookups before, during and after
  task automatic test_rules();
    logic [255:0] old_key;
    logic [255:0] new_key;
    logic [63:0] words[8];
    logic [31:0] values[$];
    int replaced[$];
    stimulus.set_all_sources(SOURCE_FULL, 100, 90);
    start_up();

    // A full 32-bit range in two instructions, then one range of span 16
    say("pausing every slice, a two-instruction range on slice 3");
    set_pause(6'b111111);
    words[0] = cls_compare(5'd9, 4'd1, 4'd8, 2'd3, 32'h1000_0000);
    words[1] = cls_compare(5'd9, 4'd2, 4'd8, 2'd2, 32'hF000_0001);
    words[2] = cls_range(5'd10, 4'd9, 4'd3, 16'h0010, 32'h7FFF_FFF8);
    words[3] = cls_range(5'd11, 4'd9, 4'd4, 16'h0000, 32'hFFFF_FFFF);
    words[4] = cls_compare(5'd12, 4'd11, 4'd5, 2'd1, 32'h0000_0000);
    words[5] = cls_compare(5'd13, 4'd0, 4'd10, 2'd0, 32'h8000_0000);
    words[6] = 64'd0;
    words[7] = 64'd0;
    write_program(3, 4, words);
    values = '{32'h0FFF_FFFF, 32'h1000_0000, 32'hF000_0000, 32'hF000_0001};
    foreach (values[i])
      stimulus.note_field(3, 9, values[i]);
    values = '{32'h7FFF_FFF7, 32'h7FFF_FFF8, 32'h8000_0008, 32'h8000_0009};
    foreach (values[i])
      stimulus.note_field(3, 10, values[i]);
    stimulus.note_field(3, 11, 32'hFFFF_FFFF);
    stimulus.note_field(3, 11, 32'h0000_0000);
    stimulus.note_field(3, 12, 32'h0000_0000);
    stimulus.note_field(3, 13, 32'h8000_0000);
    load_program(3, 5, PROGRAM_BRANCHING);
    cfg_write(3, ADDR_REJECT_ACTION, 64'd19);

    // Chains, in which every condition shows in the count, and branching
    // programs, which may end early, reject or overrun
    say("chain and branching programs on every slice");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      void'(stimulus.post_program(slice, 13 + slice, PROGRAM_CHAIN, fields_a));
      void'(stimulus.post_program(slice, 19 + slice, PROGRAM_CHAIN, fields_b, 4'd0));
      void'(stimulus.post_cfg(slice, ADDR_MISS_DEFAULT,
                              {36'd0, rule_entry(1, 19 + slice, 13'h0900 + 13'(slice),
                                                 40 + slice)}));
      if (slice != 3)
        void'(stimulus.post_program(slice, 7 + slice, PROGRAM_BRANCHING));
    end
    set_pause(6'b000000);

    say("rules on every slice while traffic runs");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      void'(stimulus.post_rule(slice, 1 - slice % 2, stimulus.free_key(slice, 1 - slice % 2),
                               rule_entry(1, 13 + slice, 13'h0140 + 13'(slice), 34 + slice)));
      write_rule(slice, slice % 2, stimulus.free_key(slice, slice % 2),
                 rule_entry(1, slice == 3 ? 4 : 7 + slice, 13'h0100 + 13'(slice), 1 + slice));
    end
    write_rule(3, 0, stimulus.free_key(3, 0), rule_entry(1, 5, 13'h0110, 20));

    // The same key in both ways hits way 0
    say("one key in both ways");
    new_key = stimulus.free_key(4, 0);
    write_rule(4, 1, new_key, rule_entry(0, 0, 13'h0401, 22));
    write_rule(4, 0, new_key, rule_entry(0, 0, 13'h0400, 21));

    // Replace a rule by a new key at the same index, the old key still sent
    say("replacing rules at the same index");
    replaced = '{0, 3, 5};
    foreach (replaced[i]) begin
      int slice;
      int way;
      slice = replaced[i];
      way = slice % 2;
      old_key = stimulus.hit_key(slice, 0);
      new_key = stimulus.twin_key(slice, way, old_key);
      write_rule(slice, way, new_key,
                 rule_entry(1, slice == 3 ? 4 : 7 + slice, 13'h0180 + 13'(slice), 23 + i));
    end
    wait_cycles(100);
    drain();
    for (int k = 0; k < 46; k++)
      read_counter(k);
    check_framing_and_drops();
  endtask

  // Off-phase beats and short headers
  task automatic test_framing();
    logic [31:0] data;
    stimulus.set_all_sources(SOURCE_RANDOM, 70, 0, 30, 10);
    start_up();
    for (int slice = 0; slice < NUM_SLICES; slice++)
      write_rule(slice, 0, stimulus.free_key(slice, 0), rule_entry(0, 0, 13'h0600 + 13'(slice), 4));
    for (int slice = 0; slice < NUM_SLICES; slice++)
      stimulus.hit_percent[slice] = 50;

    say("short headers and stray beats on every slice");
    wait_cycles(400);
    check_framing_and_drops();
    drain();
    check_framing_and_drops();

    say("clearing FRAMING");
    for (int slice = 0; slice < NUM_SLICES; slice++)
      apb_write(REG_FRAMING + 16'(4 * slice), 32'(slice));
    check_framing_and_drops();

    say("beats in every cycle on one slice, stray beats on the others");
    stimulus.set_source(2, SOURCE_RANDOM, 100, 50, 50, 100);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      if (slice != 2)
        stimulus.set_source(slice, SOURCE_IDLE, 0, 0, 0, 0);
    stimulus.set_source(5, SOURCE_RANDOM, 0, 0, 0, 40);
    wait_cycles(300);
    drain();
    check_framing_and_drops();
    read_counter(4);
    apb_read(REG_TIME, data);
  endtask

  // Random mix of everything above
  task automatic test_random();
    int steps;
    steps = 24;
    stimulus.set_all_sources(SOURCE_RANDOM, 80, 60, 5, 3);
    start_up();
    for (int step = 0; step < steps; step++) begin
      int slice;
      int way;
      int pick;
      int number;
      slice = stimulus.random_below(NUM_SLICES);
      way = stimulus.random_below(2);
      pick = stimulus.random_below(100);
      number = stimulus.loaded_program(slice);
      if (pick < 25) begin
        say($sformatf("step %0d: rule on slice %0d", step, slice));
        write_rule(slice, way, stimulus.free_key(slice, way),
                   random_entry(number >= 0 && stimulus.chance(60), number));
      end else if (pick < 40) begin
        say($sformatf("step %0d: program %0d on slice %0d", step, step % 4, slice));
        set_pause(model.ctrl | 6'(1 << slice));
        load_program(slice, step % 4,
                     stimulus.chance(30) ? PROGRAM_STRAIGHT : PROGRAM_BRANCHING);
        if (stimulus.chance(50))
          cfg_write(slice, ADDR_MISS_DEFAULT,
                    {36'd0, random_entry(stimulus.chance(50), step % 4)});
        set_pause(model.ctrl & ~6'(1 << slice));
      end else if (pick < 55) begin
        say($sformatf("step %0d: register reads", step));
        for (int i = 0; i < 4; i++) begin
          logic [15:0] address;
          if (stimulus.chance(70))
            address = 16'(4 * stimulus.random_below(16));
          else
            address = REG_COUNT + 16'(4 * stimulus.random_below(140));
          apb_read_only(address);
        end
      end else if (pick < 65) begin
        say($sformatf("step %0d: counter write", step));
        apb_write(REG_COUNT + 16'(8 * stimulus.random_below(model.num_counters)),
                  stimulus.random32());
      end else if (pick < 75) begin
        int length;
        length = 3 + stimulus.random_below(28);
        say($sformatf("step %0d: core reset of %0d cycles", step, length));
        reset_during_access(length, real'(stimulus.random_below(50)), stimulus.chance(50),
                            stimulus.chance(50) ? REG_CFG_DATA_LO : REG_TIME, stimulus.random32());
        check_after_reset();
      end else if (pick < 85) begin
        say($sformatf("step %0d: APB reset", step));
        cut_by_apb_reset(stimulus.chance(50), REG_CFG_DATA_HI, stimulus.random32(),
                         1 + stimulus.random_below(6), 1 + stimulus.random_below(3),
                         REG_CFG_DATA_HI);
      end else begin
        say($sformatf("step %0d: new traffic mix", step));
        for (int other = 0; other < NUM_SLICES; other++)
          stimulus.set_source(other, stimulus.chance(20) ? SOURCE_FULL : SOURCE_RANDOM,
                              30 + stimulus.random_below(71), stimulus.random_below(101),
                              stimulus.random_below(20), stimulus.random_below(10));
      end
      wait_cycles(stimulus.random_below(80));
    end
    drain();
    for (int k = 0; k < 8; k++)
      read_counter(stimulus.random_below(model.num_counters));
    check_framing_and_drops();
  endtask

  // Counter k, low word first, against an exact value
  task automatic expect_counter(int k, logic [39:0] value, string label);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(REG_COUNT + 16'(8 * k), low);
    apb_read(REG_COUNT + 16'(8 * k + 4), high);
    if ({high, low} !== {24'd0, value})
      fail($sformatf("%s: counter %0d reads 0x%02h_%08h, expected 0x%02h_%08h", label, k,
                     high[7:0], low, value[39:32], value[31:0]));
    else
      say($sformatf("%s: counter %0d reads 0x%02h_%08h", label, k, high[7:0], low));
  endtask

  // Hits on one slice for about the given number of frames, then misses
  // until the last hit has left the east port
  task automatic send_matches(int slice, int frames);
    stimulus.hit_percent[slice] = 100;
    wait_cycles(8 * frames);
    stimulus.hit_percent[slice] = 0;
    wait_cycles(TOP_LATENCY + 16);
  endtask

  // Counter loads through the holding register, and clears that meet a carry
  task automatic clear_across_carries();
    int k;
    int slice;
    int count;
    longint mark;
    longint mark_after;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    bit slverr;
    int ends_before;

    // Slice 2 hits a rule of action 21 only while asked to, with no other key.
    // Every other result misses and counts in counter 0.
    k = 21;
    slice = 2;
    stimulus.set_all_sources(SOURCE_FULL, 100, 0);
    stimulus.hit_key_count[slice] = 0;
    count = model.num_counters;
    say($sformatf("rule of action %0d on slice %0d", k, slice));
    write_rule(slice, 0, stimulus.free_key(slice, 0), rule_entry(0, 0, 13'h0515, k));

    say("presetting the counter to 0x00_FFFF_FFFF, high byte first");
    write_counter(k, 40'h00_FFFF_FFFF);
    expect_counter(k, 40'h00_FFFF_FFFF, "preset");

    // The review's case: a carry into bit 32 between the two writes of a clear
    say("clearing it with COUNT_HI 0, a carry into bit 32, then COUNT_LO 0");
    apb_write(REG_COUNT + 16'(8 * k + 4), 32'd0);
    mark = action_results[k];
    send_matches(slice, 3);
    if (action_results[k] == mark)
      fail("no result of the rule left between the two writes");
    say($sformatf("%0d results of action %0d left between the writes", action_results[k] - mark,
                  k));
    apb_write(REG_COUNT + 16'(8 * k), 32'd0);
    expect_counter(k, 40'd0, "cleared across a carry");

    // The same clear while hits keep coming. Only hits after the load count.
    say("the same clear with hits before, during and after the COUNT_LO write");
    write_counter(k, 40'h00_FFFF_FFFF);
    expect_counter(k, 40'h00_FFFF_FFFF, "preset");
    apb_write(REG_COUNT + 16'(8 * k + 4), 32'd0);
    mark = action_results[k];
    stimulus.hit_percent[slice] = 100;
    for (int wait_count = 0; wait_count < 200 && action_results[k] < mark + 2; wait_count++)
      wait_cycles(1);
    mark = action_results[k];
    apb_write(REG_COUNT + 16'(8 * k), 32'd0);
    mark_after = action_results[k];
    wait_cycles(40);
    stimulus.hit_percent[slice] = 0;
    wait_cycles(TOP_LATENCY + 16);
    apb_read(REG_COUNT + 16'(8 * k), low);
    apb_read(REG_COUNT + 16'(8 * k + 4), high);
    if (high !== 32'd0 || low < 32'(action_results[k] - mark_after)
        || low > 32'(action_results[k] - mark))
      fail($sformatf("cleared under traffic: counter %0d reads 0x%02h_%08h, expected %0d to %0d",
                     k, high[7:0], low, action_results[k] - mark_after,
                     action_results[k] - mark));
    else
      say($sformatf("cleared under traffic: counter %0d reads 0x%02h_%08h", k, high[7:0], low));

    // A lone COUNT_HI write changes no counter, and the next COUNT_LO takes it
    say("COUNT_HI 0x7E alone, then hits, then COUNT_LO");
    write_counter(k, 40'h00_0000_0040);
    apb_write(REG_COUNT + 16'(8 * k + 4), 32'h0000_007E);
    expect_counter(k, 40'h00_0000_0040, "after COUNT_HI alone");
    mark = action_results[k];
    send_matches(slice, 2);
    expect_counter(k, 40'h00_0000_0040 + 40'(action_results[k] - mark), "after hits");
    apb_write(REG_COUNT + 16'(8 * k), 32'h0000_1234);
    expect_counter(k, 40'h7E_0000_1234, "loaded with the held byte");

    // The load cleared the holding register
    say("COUNT_LO 0 alone clears a counter whose high byte is set");
    apb_write(REG_COUNT + 16'(8 * k), 32'd0);
    expect_counter(k, 40'd0, "cleared by COUNT_LO alone");

    say("presetting near the wrap, high byte first, then hits across 2^40");
    write_counter(k, 40'hFF_FFFF_FFFD);
    expect_counter(k, 40'hFF_FFFF_FFFD, "near the wrap");
    mark = action_results[k];
    send_matches(slice, 5);
    if (action_results[k] < mark + 3)
      fail($sformatf("only %0d hits, too few to wrap", action_results[k] - mark));
    expect_counter(k, 40'hFF_FFFF_FFFD + 40'(action_results[k] - mark), "after the wrap");

    // One holding register for every counter. Refused accesses leave it alone.
    say("COUNT_HI of counter 5, COUNT_LO of counter 9");
    apb_read(REG_COUNT + 16'(8 * 5), low);
    apb_read(REG_COUNT + 16'(8 * 5 + 4), high);
    apb_write(REG_COUNT + 16'(8 * 5 + 4), 32'h0000_003C);
    apb_write(REG_COUNT + 16'(8 * 9), 32'h0000_0055);
    expect_counter(9, 40'h3C_0000_0055, "loaded from another counter's COUNT_HI");
    expect_counter(5, {high[7:0], low}, "counter 5 after its COUNT_HI");
    say($sformatf("refused COUNT_HI and COUNT_LO of counter %0d between the two", count));
    apb_write(REG_COUNT + 16'(8 * 5 + 4), 32'h0000_0033);
    apb_access(1, REG_COUNT + 16'(8 * count), 32'h0000_0077, data, slverr);
    if (!slverr)
      fail($sformatf("COUNT_LO of counter %0d ended with OKAY", count));
    apb_access(1, REG_COUNT + 16'(8 * count + 4), 32'h0000_0099, data, slverr);
    if (!slverr)
      fail($sformatf("COUNT_HI of counter %0d ended with OKAY", count));
    apb_write(REG_COUNT + 16'(8 * 9), 32'h0000_0066);
    expect_counter(9, 40'h33_0000_0066, "after refused counter writes");

    say("a core reset between COUNT_HI and COUNT_LO");
    apb_write(REG_COUNT + 16'(8 * k + 4), 32'h0000_0066);
    ends_before = reset_ends;
    request_core_reset(4);
    wait_reset_end(ends_before);
    apb_write(REG_COUNT + 16'(8 * 9), 32'h0000_0077);
    expect_counter(9, 40'h00_0000_0077, "loaded after the reset");
    expect_counter(k, 40'd0, "after the reset");
    read_counter(0);
  endtask

  int early_end_misses = 0;

  // Write B right after access A, which a core reset around its edge S may
  // end early, then two reads. Every access carries its own value, so a
  // response that ends the wrong access shows.
  task automatic early_end_trial(int trial, real release_ns);
    logic [31:0] high_value;
    logic [31:0] a_data;
    logic [31:0] b_data;
    bit a_write;
    bit a_kept;
    bit b_overlap;
    bit b_right;
    bit d_right;
    int a;
    int b;
    int c;
    int d;
    real edge_ns;
    high_value = 32'hA100_0000 + 32'(trial);
    a_data = 32'hA200_0000 + 32'(trial);
    b_data = 32'hB000_0000 + 32'(trial);
    a_write = trial % 2 == 0;
    apb_write(REG_CFG_DATA_HI, high_value);

    // An idle bus before A, so that no earlier acknowledge holds A back
    repeat (8) @(negedge pclk);
    a = stimulus.post(REQUEST_ACCESS, a_write, REG_CFG_DATA_HI, a_data);
    b = stimulus.post(REQUEST_ACCESS, 1, REG_CFG_DATA_LO, b_data);
    c = stimulus.post(REQUEST_ACCESS, 0, REG_CFG_DATA_LO, '0);
    d = stimulus.post(REQUEST_ACCESS, 0, REG_CFG_DATA_HI, '0);

    // The reset starts 1 ns before edge S of A, where the APB side cannot
    // have seen it yet
    wait (apb_setup_of >= a);
    edge_ns = $realtime + pclk_ns / 2.0;
    timed_reset_from_ns = edge_ns - 1.0;
    timed_reset_until_ns = edge_ns + release_ns;
    wait_request(d);

    say({$sformatf("trial %0d: from A's edge S at %0.1f ns, reset %0.2f to %0.2f, ", trial,
                   edge_ns, reset_fall_ns - edge_ns, reset_rise_ns - edge_ns),
         $sformatf("A %s at %0.1f, B %s at %0.1f", outcome_error[a] ? "PSLVERR" : "OKAY",
                   outcome_end_ns[a] - edge_ns, outcome_error[b] ? "PSLVERR" : "OKAY",
                   outcome_end_ns[b] - edge_ns)});
    if (reset_rise_ns - reset_fall_ns < 2.0 * period_ns - 0.001)
      fail($sformatf("trial %0d: reset shorter than two cycles", trial));

    // B is served normally when its edge S follows the reset. Otherwise it may
    // end with PSLVERR and no effect, or with OKAY. A write A may take effect
    // after a reset that ends just after its edge S.
    b_overlap = reset_rise_ns > outcome_setup_ns[b];
    a_kept = a_write && !outcome_error[a] && reset_rise_ns - edge_ns <= 4.0 * period_ns;
    if (b_overlap)
      b_right = outcome_error[b] ? outcome_data[c] === 32'd0
                                 : outcome_data[c] === 32'd0 || outcome_data[c] === b_data;
    else
      b_right = !outcome_error[b] && outcome_data[c] === b_data;
    d_right = outcome_data[d] === 32'd0 || (a_kept && outcome_data[d] === a_data);
    if (!b_right)
      fail($sformatf("trial %0d: B of 0x%08h ended with %s at %0.1f ns, then read 0x%08h",
                     trial, b_data, outcome_error[b] ? "PSLVERR" : "OKAY",
                     outcome_end_ns[b] - edge_ns, outcome_data[c]));
    if (outcome_error[c] || outcome_error[d] || !d_right)
      fail($sformatf("trial %0d: reads after B ended with %s 0x%08h and %s 0x%08h",
                     trial, outcome_error[c] ? "PSLVERR" : "OKAY", outcome_data[c],
                     outcome_error[d] ? "PSLVERR" : "OKAY", outcome_data[d]));
    if (!b_right || outcome_error[c] || outcome_error[d] || !d_right)
      early_end_misses++;
    wait_cycles(20);
  endtask

  // Releases of a core reset swept across A's edge S at the current pclk
  task automatic sweep_release();
    real first_ns;
    real last_ns;
    real step_ns;
    int trials;
    int misses_before;

    // At least two pclk cycles and 12 core cycles, so that the core's answer
    // and both synchronizers are covered at every pclk
    first_ns = 1.5;
    last_ns = first_ns + ((2.0 * pclk_ns > 12.0 * period_ns) ? 2.0 * pclk_ns : 12.0 * period_ns);
    step_ns = 0.3;
    trials = int'((last_ns - first_ns) / step_ns) + 1;
    misses_before = early_end_misses;
    say($sformatf("%0d core resets from 1 ns before edge S of A, released %0.1f to %0.1f ns after",
                  trials, first_ns, first_ns + step_ns * (trials - 1)));
    for (int trial = 0; trial < trials; trial++)
      early_end_trial(trial, first_ns + step_ns * real'(trial));
    say($sformatf("%0d of %0d trials went wrong", early_end_misses - misses_before, trials));
  endtask

  // APB resets in mid-access. The access right after each must end with its
  // own response, not the cut one's.
  task automatic apb_reset_then_access();
    int next;
    logic [31:0] low_value;
    say("APB resets during an access, each followed by an access in the first cycle after it");
    for (int cycles = 1; cycles <= 8; cycles++) begin
      low_value = 32'hC000_0000 + 32'(cycles);
      apb_write(REG_CFG_DATA_LO, low_value);
      apb_write(REG_CFG_DATA_HI, 32'hD000_0000 + 32'(cycles));
      void'(stimulus.post(REQUEST_ACCESS, cycles % 2 == 0, REG_CFG_DATA_HI,
                          32'hE000_0000 + 32'(cycles), 1, cycles));
      void'(stimulus.post(REQUEST_RESET, 0, '0, 32'(1 + cycles % 2)));
      next = stimulus.post(REQUEST_ACCESS, 0, REG_CFG_DATA_LO, '0);
      wait_request(next);
      say($sformatf("cut after %0d cycles: next read %s with 0x%08h, %0.1f ns after edge S",
                    cycles, outcome_error[next] ? "PSLVERR" : "OKAY", outcome_data[next],
                    outcome_end_ns[next] - outcome_setup_ns[next]));
      if (outcome_error[next] || outcome_data[next] !== low_value)
        fail($sformatf("read after an APB reset returned 0x%08h%s, expected 0x%08h",
                       outcome_data[next], outcome_error[next] ? " with PSLVERR" : "", low_value));
      apb_read_only(REG_CFG_DATA_HI);
    end
  endtask

  // Change the pclk period between accesses
  task automatic set_pclk(real period);
    do
      @(negedge pclk);
    while (stimulus.requests.size() > 0 || apb_done != stimulus.posted);
    pclk_ns = period;
    say($sformatf("pclk %0.3f ns", pclk_ns));
  endtask

  // Early ends and APB resets at each pclk period. One slice carries traffic,
  // which keeps the run short.
  task automatic sweep_periods(real periods[$]);
    stimulus.set_source(1, SOURCE_RANDOM, 50, 0);
    start_up();
    foreach (periods[i]) begin
      set_pclk(periods[i]);
      sweep_release();
      apb_reset_then_access();
    end
  endtask

  // At the run's pclk and at another near 10 ns
  task automatic test_early_end();
    sweep_periods('{pclk_ns, 9.91});
  endtask

  // Faster than the 100 MHz that the crossing is specified for, up to about
  // the core clock's rate, none a multiple of its period. This run marks
  // where the crossing stops working, and fails from about 3 ns down. It goes
  // on past ten errors, so that every period reports its trials.
  task automatic test_early_end_fast();
    error_limit = 200;
    sweep_periods('{4.61, 3.07, 2.29, 1.53, 1.19});
  endtask

  // Run one test
  initial begin
    real half_core;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    stimulus = new(test_name, seed);

    // The early end sweeps run longer than any other test
    if (test_name == "early_end" || test_name == "early_end_fast")
      watchdog_us = 200.0;

    // pclk's phase against core_clk differs from run to run
    pclk_phase_ns = real'(stimulus.random_below(1000)) / 100.0;
    half_core = period_ns / 2.0;
    say($sformatf("core_clk %0.3f ns, pclk %0.3f ns at phase %0.2f ns, seed %0d", period_ns,
                  pclk_ns, pclk_phase_ns, seed));

    fork
      forever #(half_core) core_clk = ~core_clk;
      begin
        #(pclk_phase_ns);
        forever #(pclk_ns / 2.0) pclk = ~pclk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "counters": test_counters();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "pause": test_pause();
      "rules": test_rules();
      "framing": test_framing();
      "random": test_random();
      "early_end": test_early_end();
      "early_end_fast": test_early_end_fast();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    say($sformatf("%0d results checked, %0d framing errors, latency %0d to %0d", model.results_seen,
                  model.framing_errors, model.latency_min, model.latency_max));
    say($sformatf("by status: hit %0d, miss %0d, reject %0d, overrun %0d, paused %0d, short %0d",
                  model.status_seen[0], model.status_seen[1], model.status_seen[2],
                  model.status_seen[3], model.status_seen[4], model.status_seen[5]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
