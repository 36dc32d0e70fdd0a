// Slice testbench
`timescale 1ns / 1ps

module cls_slice_tb;
  import cls_model_pkg::*;

  // One started header
  class header_record;
    int start = 0;
    int beats = 0;
    logic [1023:0] bits = '0;
    logic [31:0] timestamp = '0;
    bit paused = 0;
    bit short_header = 0;
    cls_slice_model tables;
    int writes_seen = 0;
  endclass

  // One configuration write at the port
  class write_record;
    logic [11:0] address = '0;
    logic [63:0] data = '0;
    bit harmless = 0;
    bit paused = 0;
    bit cut = 0;
    int raised = -1;
    int ready = -1;
  endclass

  typedef struct {
    logic [11:0] address;
    logic [63:0] data;
    bit harmless;
  } cfg_request_t;

  typedef struct {
    logic [1023:0] bits;
    int beats;
  } header_request_t;

  typedef struct {
    int way;
    int index;
    logic [255:0] key;
    logic [27:0] entry;
  } rule_t;

  typedef enum {HS_RESET, HS_IDLE, HS_REQUEST, HS_ACKED, HS_RELEASE} handshake_t;
  typedef enum {AGENT_IDLE, AGENT_REQUEST, AGENT_RELEASE} agent_t;

  localparam int LATENCY = 48;
  localparam int MAX_TICKS = 40000;
  localparam int MAX_ERRORS = 20;

  // Pins
  logic core_clk;
  logic core_rst_n;
  logic hdr_valid;
  logic [127:0] hdr_data;
  logic res_valid;
  logic [63:0] res_data;
  logic cfg_valid;
  logic [11:0] cfg_addr;
  logic [63:0] cfg_wdata;
  logic cfg_ready;
  logic ctl_pause;
  logic sts_paused;
  logic sts_error;
  logic [31:0] ts_count;
  logic [2:0] slice_id;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cls_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready),
    .ctl_pause(ctl_pause),
    .sts_paused(sts_paused),
    .sts_error(sts_error),
    .ts_count(ts_count),
    .slice_id(slice_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stimulus and checks of one run
  class slice_bench;
    // Run settings
    string test_name;
    bit verbose = 0;
    int seed = 1;
    real period_ns;
    logic [2:0] id;
    logic [31:0] ts_base;

    // Random numbers, drawn by the bench itself so that every simulator sees the same run
    bit [31:0] random_state = 32'h1;

    function automatic bit [31:0] rand32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function automatic int below(int limit);
      return int'(rand32() % limit);
    endfunction

    function automatic bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Wide values word by word, since the order of calls inside one expression is free
    function automatic logic [1023:0] rand_words(int words);
      logic [1023:0] value;
      value = '0;
      for (int word = 0; word < words; word++)
        value[32 * word +: 32] = rand32();
      return value;
    endfunction

    function automatic logic [63:0] rand64();
      return 64'(rand_words(2));
    endfunction

    function automatic logic [127:0] rand128();
      return 128'(rand_words(4));
    endfunction

    function automatic logic [255:0] rand256();
      return 256'(rand_words(8));
    endfunction

    function automatic logic [1023:0] rand1024();
      return rand_words(32);
    endfunction

    // Errors end the run after a few, so that the first one stays readable
    int tick;
    int cycle;
    int errors;

    function automatic void fail(string message);
      errors++;
      $display("ERROR tick %0d cycle %0d: %s", tick, cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    // Stimulus set by the tests
    bit drive_reset_n = 0;
    bit want_pause = 0;
    bit drive_pause = 0;
    int last_pause_change = 0;
    int pause_free_tick = 0;
    logic [127:0] beat_plan [int];
    header_request_t send_queue [$];
    int traffic_percent = 0;
    int short_percent = 0;
    int stray_percent = 0;
    int hit_percent = 0;
    cfg_request_t cfg_queue [$];
    bit cfg_hold = 0;
    int cfg_gap_max = 0;
    int cfg_gap = 0;
    agent_t agent_state = AGENT_IDLE;

    // What the bench knows of the tables, for making headers
    logic [255:0] hit_keys [$];
    logic [31:0] value_pool [$];
    rule_t rule_log [$];
    logic [63:0] program_image [32][8] = '{default: '{default: 64'h0}};

    // Checker state
    bit reset_seen = 0;
    bit last_reset_high = 0;
    int reset_start = 0;
    int first_check = 0;
    bit checking = 0;
    int pause_run = 0;
    int pause_history [8] = '{default: 0};
    bit expect_paused = 0;
    int paused_since = 0;
    header_record pending [$];
    header_record current;
    bit in_header = 0;
    int error_ticks [$];
    handshake_t handshake = HS_RESET;
    int handshake_since = 0;
    write_record writes [$];
    cls_slice_model tables;
    int writes_done = 0;

    // Figures
    int results_seen = 0;
    int headers_started = 0;
    int framing_errors = 0;
    int latency_max = 0;
    int latency_min = 0;
    int result_ticks [$];
    int measure_from = 0;
    int classified [8] = '{default: 0};

    // Configuration addresses
    function automatic logic [11:0] key_address(int way, int index, int row);
      return 12'(way * 256 + index * 4 + row);
    endfunction

    function automatic logic [11:0] entry_address(int way, int index);
      return 12'(12'h200 + way * 64 + index);
    endfunction

    // Checker
    function automatic void apply_write(write_record write);
      tables = tables.copy();
      tables.cfg_write(write.address, write.data, write.paused);
      writes_done++;
    endfunction

    function automatic void start_reset();
      reset_start = tick;
      tables = tables.copy();
      tables.reset();
      if (handshake == HS_REQUEST) begin
        writes[$].cut = 1;
        writes_done++;
        if (verbose)
          $display("tick %0d: reset cuts the write 0x%03h = 0x%016h raised in tick %0d", tick,
                   writes[$].address, writes[$].data, writes[$].raised);
        if (!writes[$].harmless)
          fail($sformatf("bench: reset cut the write to 0x%03h", writes[$].address));
      end
      handshake = HS_RESET;
    endfunction

    function automatic bit contains(logic [63:0] values [$], logic [63:0] value);
      foreach (values[index])
        if (values[index] === value)
          return 1;
      return 0;
    endfunction

    // Outcomes that the specification allows for one header
    function automatic void expected_results(header_record header, ref logic [63:0] outcomes [$]);
      cls_slice_model view;
      logic [63:0] result;
      if (header.paused) begin
        outcomes.push_back(header.tables.paused_result(header.timestamp));
        return;
      end
      if (header.short_header) begin
        outcomes.push_back(header.tables.short_result(header.timestamp));
        return;
      end

      // Writes raised up to five cycles after the first beat may or may not be seen
      view = header.tables;
      outcomes.push_back(view.classify(header.bits, header.timestamp));
      for (int index = header.writes_seen; index < writes.size(); index++) begin
        if (writes[index].raised > header.start + 5)
          break;
        if (writes[index].cut)
          continue;
        view = view.copy();
        view.cfg_write(writes[index].address, writes[index].data, writes[index].paused);
        result = view.classify(header.bits, header.timestamp);
        if (!contains(outcomes, result))
          outcomes.push_back(result);
      end
    endfunction

    function automatic void check_result();
      header_record header;
      logic [63:0] outcomes [$];
      string text;
      int latency;

      if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
        fail("res_valid is unknown");
        return;
      end
      if (pending.size() == 0) begin
        if (res_valid)
          fail($sformatf("result with no header in flight: %s", cls_result_text(res_data)));
        return;
      end
      header = pending[0];
      if (!res_valid) begin
        if (tick - header.start >= LATENCY) begin
          fail($sformatf("no result for the header started in tick %0d", header.start));
          void'(pending.pop_front());
        end
        return;
      end

      // Match each result with the oldest header in flight
      void'(pending.pop_front());
      if (verbose)
        $display("tick %0d: result %s", tick, cls_result_text(res_data));
      latency = tick - header.start;
      results_seen++;
      result_ticks.push_back(tick);
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (latency != LATENCY) begin
        fail($sformatf("result at latency %0d for the header started in tick %0d", latency,
                       header.start));
        return;
      end
      expected_results(header, outcomes);
      if (!contains(outcomes, res_data)) begin
        text = "";
        foreach (outcomes[index])
          text = {text, "\n    expected ", cls_result_text(outcomes[index])};
        fail($sformatf("result of the header started in tick %0d\n    got      %s%s", header.start,
                       cls_result_text(res_data), text));
      end else
        classified[res_data[63:61]]++;
    endfunction

    function automatic void check_config_port();
      bit acknowledge_allowed;
      acknowledge_allowed = tick >= reset_start + 3;
      if (!core_rst_n) begin
        if (acknowledge_allowed && cfg_ready !== 1'b0)
          fail("cfg_ready high during reset");
        return;
      end
      if (acknowledge_allowed && cycle <= 2 && cfg_ready !== 1'b0) begin
        fail($sformatf("cfg_ready high in cycle %0d after reset", cycle));
        return;
      end
      case (handshake)
        HS_RESET: begin
          if (cfg_valid) begin
            handshake = HS_REQUEST;
            handshake_since = tick;
          end else if (acknowledge_allowed) begin
            if (cfg_ready !== 1'b0)
              fail("cfg_ready high with no write after reset");
            handshake = HS_IDLE;
          end
        end
        HS_IDLE: begin
          if (cfg_ready !== 1'b0)
            fail("cfg_ready high with no write");
          if (cfg_valid) begin
            handshake = HS_REQUEST;
            handshake_since = tick;
          end
        end
        HS_REQUEST: begin
          if (cfg_ready === 1'b1 && acknowledge_allowed) begin
            handshake = HS_ACKED;
            writes[$].ready = tick;
            if (verbose)
              $display("tick %0d: write 0x%03h = 0x%016h raised in tick %0d", tick,
                       writes[$].address, writes[$].data, writes[$].raised);
            if (writes[$].address >= 12'h800 && writes[$].paused != expect_paused)
              fail("bench: sts_paused changed during a paused-only write");
            apply_write(writes[$]);
          end else if (cfg_ready !== 1'b0 && acknowledge_allowed)
            fail("cfg_ready is unknown");
          else if (tick - handshake_since >= 24) begin
            fail($sformatf("cfg_ready not high within 24 cycles of the write to 0x%03h",
                           cfg_addr));
            writes[$].cut = 1;
            writes_done++;
            handshake = HS_ACKED;
          end
        end
        HS_ACKED: begin
          if (cfg_valid) begin
            if (cfg_ready !== 1'b1)
              fail("cfg_ready fell while cfg_valid was high");
          end else begin
            handshake_since = tick;
            handshake = (cfg_ready === 1'b0) ? HS_IDLE : HS_RELEASE;
          end
        end
        default: begin
          if (cfg_ready === 1'b0)
            handshake = HS_IDLE;
          else if (tick - handshake_since >= 4)
            fail("cfg_ready still high 4 cycles after cfg_valid fell");
        end
      endcase

      // Note every raised write in the log
      if (handshake == HS_REQUEST && tick == handshake_since) begin
        writes[$].raised = tick;
        writes[$].paused = expect_paused;
      end
    endfunction

    function automatic void check_header_port();
      // Arrival timestamp of the header that started one cycle ago
      if (pending.size() > 0 && pending[$].start == tick - 1)
        pending[$].timestamp = ts_count;

      if (in_header) begin
        if (hdr_valid) begin
          current.bits[128 * current.beats +: 128] = hdr_data;
          current.beats++;
          if (current.beats == 8)
            in_header = 0;
        end else begin
          current.short_header = 1;
          in_header = 0;
        end
      end else if (hdr_valid) begin
        if (cycle % 8 == int'(id)) begin
          current = new();
          current.start = tick;
          current.beats = 1;
          current.bits = '0;
          current.bits[127:0] = hdr_data;
          current.paused = ctl_pause;
          current.tables = tables;
          current.writes_seen = writes_done;
          pending.push_back(current);
          in_header = 1;
          headers_started++;
          if (verbose)
            $display("tick %0d: header starts in cycle %0d, pause %b", tick, cycle, ctl_pause);
        end else begin
          error_ticks.push_back(tick + 3);
          framing_errors++;
        end
      end
    endfunction

    function automatic void check_cycle();
      bit error_expected;

      // Reset and the slice's own cycle count
      if (!core_rst_n) begin
        if (last_reset_high || !reset_seen)
          start_reset();
        if (!reset_seen)
          first_check = tick + 3;
        reset_seen = 1;
        cycle = -1;
        in_header = 0;
        while (pending.size() > 0 && pending[$].start >= tick - 45)
          void'(pending.pop_back());
      end else
        cycle = last_reset_high ? cycle + 1 : 0;
      checking = reset_seen && tick >= first_check;

      // Drain count as the pause rule defines it
      pause_run = (core_rst_n && ctl_pause) ? ((pause_run < 1000) ? pause_run + 1 : pause_run) : 0;
      pause_history[tick % 8] = pause_run;
      if (tick >= 3 && pause_history[(tick - 3) % 8] >= 48) begin
        if (!expect_paused)
          paused_since = tick;
        expect_paused = 1;
      end else
        expect_paused = 0;

      // Configuration port first, so that a header in the cycle of cfg_ready sees the write
      check_config_port();
      if (core_rst_n)
        check_header_port();
      if (checking) begin
        if (sts_paused !== expect_paused)
          fail($sformatf("sts_paused is %b, expected %b", sts_paused, expect_paused));
        while (error_ticks.size() > 0 && error_ticks[0] < tick)
          void'(error_ticks.pop_front());
        error_expected = error_ticks.size() > 0 && error_ticks[0] == tick;
        if (sts_error !== error_expected)
          fail($sformatf("sts_error is %b, expected %b", sts_error, error_expected));
        check_result();
      end
      last_reset_high = core_rst_n;
    endfunction

    // Drivers
    function automatic bit plan_free(int first, int count);
      for (int t = first; t < first + count; t++)
        if (beat_plan.exists(t))
          return 0;
      return 1;
    endfunction

    function automatic void plan_header(int first, logic [1023:0] bits, int beats);
      for (int beat = 0; beat < beats; beat++)
        beat_plan[first + beat] = bits[128 * beat +: 128];
    endfunction

    // Header with a known key, or a random one, and fields near the programs' bounds
    function automatic logic [1023:0] make_header(bit hit);
      logic [1023:0] bits;
      bits = rand1024();
      for (int field = 0; field < 32; field++)
        if (value_pool.size() > 0)
          if (chance(field < 8 ? 30 : 60))
            bits[32 * field +: 32] = value_pool[below(value_pool.size())];
      if (hit && hit_keys.size() > 0) begin
        bits[255:0] = rand256() & ~tables.key_mask;
        bits[255:0] |= hit_keys[below(hit_keys.size())];
      end
      return bits;
    endfunction

    function automatic logic [1023:0] header_with_key(logic [255:0] key);
      logic [1023:0] bits;
      bits = make_header(0);
      bits[255:0] = key | (rand256() & ~tables.key_mask);
      return bits;
    endfunction

    // Every draw stands in a statement of its own, so that each simulator draws alike
    function automatic void drive_headers(int slice_cycle);
      header_request_t request;
      int beats;
      if (slice_cycle >= 0 && slice_cycle % 8 == int'(id) && plan_free(tick, 8)) begin
        if (send_queue.size() > 0) begin
          request = send_queue.pop_front();
          plan_header(tick, request.bits, request.beats);
        end else if (chance(traffic_percent)) begin
          beats = 8;
          if (chance(short_percent))
            beats = 1 + below(7);
          plan_header(tick, make_header(chance(hit_percent)), beats);
        end
      end else if (slice_cycle >= 0 && !beat_plan.exists(tick)) begin
        if (chance(stray_percent))
          beat_plan[tick] = rand64();
      end
      hdr_valid = beat_plan.exists(tick);
      if (hdr_valid) begin
        hdr_data = beat_plan[tick];
        beat_plan.delete(tick);
      end else
        hdr_data = rand128();
    endfunction

    // Paused-only writes go out while the pause state is steady and stays so
    function automatic bit write_allowed(cfg_request_t request);
      if (request.address < 12'h800)
        return 1;
      if (tick - last_pause_change < 8 || want_pause != drive_pause)
        return 0;
      if (!drive_pause)
        return 1;
      return (expect_paused && tick - paused_since >= 4) || pause_run < 16;
    endfunction

    function automatic void drive_config();
      write_record write;
      if (!drive_reset_n) begin
        agent_state = AGENT_IDLE;
        cfg_valid = 0;
        cfg_gap = 0;
        if (pause_free_tick == MAX_TICKS)
          pause_free_tick = 0;
      end else begin
        case (agent_state)
          AGENT_IDLE: begin
            if (cfg_gap > 0)
              cfg_gap--;
            else if (cfg_queue.size() > 0 && !cfg_hold && handshake inside {HS_IDLE, HS_RESET} &&
                     write_allowed(cfg_queue[0])) begin
              write = new();
              write.address = cfg_queue[0].address;
              write.data = cfg_queue[0].data;
              write.harmless = cfg_queue[0].harmless;
              writes.push_back(write);
              void'(cfg_queue.pop_front());
              agent_state = AGENT_REQUEST;
              if (write.address >= 12'h800)
                pause_free_tick = MAX_TICKS;
            end
          end
          AGENT_REQUEST: begin
            if (handshake == HS_ACKED) begin
              agent_state = AGENT_RELEASE;
              if (writes[$].address >= 12'h800)
                pause_free_tick = tick + 1;
            end
          end
          default: begin
            if (handshake == HS_IDLE) begin
              agent_state = AGENT_IDLE;
              cfg_gap = below(cfg_gap_max + 1);
            end
          end
        endcase
        cfg_valid = agent_state == AGENT_REQUEST;
      end
      if (cfg_valid) begin
        cfg_addr = writes[$].address;
        cfg_wdata = writes[$].data;
      end else begin
        cfg_addr = 12'(rand32());
        cfg_wdata = rand64();
      end
    endfunction

    function automatic void drive_cycle();
      int slice_cycle;
      core_rst_n = drive_reset_n;
      slice_cycle = !drive_reset_n ? -1 : (last_reset_high ? cycle + 1 : 0);
      drive_headers(slice_cycle);
      drive_config();
      if (want_pause != drive_pause && tick >= pause_free_tick) begin
        drive_pause = want_pause;
        last_pause_change = tick;
      end
      ctl_pause = drive_pause;
      ts_count = ts_base + ((slice_cycle >= 1) ? 32'(slice_cycle - 1) : 32'd0);
      slice_id = id;
      scan_en = 0;
      scan_in = 0;
    endfunction

    // One cycle: drive at a quarter period, check at the falling edge
    task automatic step();
      drive_cycle();
      @(negedge core_clk);
      check_cycle();
      @(posedge core_clk);
      #(period_ns / 4);
      tick++;
      if (tick >= MAX_TICKS) begin
        $display("BENCH FAIL %s: watchdog at tick %0d (%0d headers in flight, %0d writes queued)",
                 test_name, tick, pending.size(), cfg_queue.size());
        $finish;
      end
    endtask

    task automatic run_cycles(int count);
      repeat (count) step();
    endtask

    // Slice cycle of the next tick, when no reset comes between
    function automatic int upcoming_cycle();
      return last_reset_high ? cycle + 1 : 0;
    endfunction

    task automatic align(int phase);
      while (upcoming_cycle() % 8 != phase)
        step();
    endtask

    // Test steps

    function automatic void cfg(logic [11:0] address, logic [63:0] data, bit harmless = 0);
      cfg_queue.push_back(cfg_request_t'{address: address, data: data, harmless: harmless});
    endfunction

    task automatic wait_config();
      while (cfg_queue.size() > 0 || agent_state != AGENT_IDLE)
        step();
    endtask

    task automatic reset_for(int count);
      drive_reset_n = 0;
      run_cycles(count);
      drive_reset_n = 1;
    endtask

    task automatic pause_and_drain();
      want_pause = 1;
      while (!(expect_paused && tick - paused_since >= 4))
        step();
    endtask

    task automatic resume();
      want_pause = 0;
      while (drive_pause)
        step();
    endtask

    task automatic drain();
      traffic_percent = 0;
      stray_percent = 0;
      while (send_queue.size() > 0 || beat_plan.size() > 0 || in_header || pending.size() > 0)
        step();
      wait_config();
      run_cycles(8);
    endtask

    task automatic send(logic [1023:0] bits, int beats = 8);
      send_queue.push_back(header_request_t'{bits: bits, beats: beats});
    endtask

    task automatic wait_sent();
      while (send_queue.size() > 0)
        step();
    endtask

    function automatic logic [255:0] find_key(int way, int index, logic [255:0] mask);
      logic [255:0] key;
      do
        key = rand256() & mask;
      while (cls_hash(way, key) != 6'(index));
      return key;
    endfunction

    // Entry invalid, key rows, entry valid last
    function automatic void write_rule(int way, int index, logic [255:0] key, logic [27:0] entry,
                                       bit safe = 1);
      if (safe)
        cfg(entry_address(way, index), {36'h0, 1'b0, entry[26:0]});
      for (int row = 0; row < 4; row++)
        cfg(key_address(way, index, row), key[64 * row +: 64]);
      cfg(entry_address(way, index), {36'h0, entry});
      hit_keys.push_back(key);
      rule_log.push_back(rule_t'{way: way, index: index, key: key, entry: entry});
    endfunction

    function automatic logic [27:0] drawn_entry(bit valid, int run_percent, int program_number);
      logic [27:0] entry;
      entry[27] = valid;
      entry[26] = chance(run_percent);
      entry[25:21] = 5'(program_number);
      entry[20:8] = 13'(rand32());
      entry[7:0] = 8'(rand32());
      return entry;
    endfunction

    function automatic logic [27:0] random_entry(int programs [$]);
      return drawn_entry(1, 85, programs[below(programs.size())]);
    endfunction

    function automatic void remember_bounds(logic [63:0] instruction);
      logic [31:0] value;
      logic [31:0] span;
      value = instruction[31:0];
      span = {16'h0000, instruction[47:32]};
      if (instruction[63] == 1'b0) begin
        value_pool.push_back(value - 1);
        value_pool.push_back(value);
        value_pool.push_back(value + span);
        value_pool.push_back(value + span + 1);
        value_pool.push_back(value + span / 2);
      end else begin
        value_pool.push_back(value - 1);
        value_pool.push_back(value);
        value_pool.push_back(value + 1);
      end
    endfunction

    // Ignored instruction bits are filled at random too
    function automatic logic [63:0] random_instruction(logic [3:0] target_true,
                                                       logic [3:0] target_false);
      logic [63:0] instruction;
      logic [15:0] span;
      instruction = rand64();
      instruction[57:54] = target_true;
      instruction[53:50] = target_false;
      case (below(4))
        0: span = 16'h0000;
        1: span = 16'hFFFF;
        default: begin
          span = 16'(rand32());
          span = span >> below(16);
        end
      endcase
      if (instruction[63] == 1'b0)
        instruction[47:32] = span;
      if (chance(10))
        instruction[31:0] = chance(50) ? 32'h0000_0000 : 32'hFFFF_FFFF;
      remember_bounds(instruction);
      return instruction;
    endfunction

    function automatic logic [63:0] ending_instruction();
      logic [3:0] target;
      target = end_code();
      return random_instruction(target, end_code());
    endfunction

    function automatic logic [3:0] chain_target(int index);
      logic [3:0] accept;
      accept = 4'(9 + 2 * below(4));
      return (index < 7) ? 4'(index + 1) : accept;
    endfunction

    function automatic logic [3:0] end_code();
      return 4'(8 + below(8));
    endfunction

    function automatic void write_instruction(int program_number, int index,
                                             logic [63:0] instruction);
      program_image[program_number][index] = instruction;
      cfg(12'(12'h800 + 8 * program_number + index), instruction);
    endfunction

    // Forward, back to any index, or an end
    function automatic logic [3:0] random_target(int index, int end_percent);
      logic [3:0] target;
      target = 4'(below(8));
      if (chance(70) && index < 7)
        target = 4'(index + 1);
      if (chance(end_percent))
        target = end_code();
      return target;
    endfunction

    // Program shapes: eight in a row, random branches, or a chain that ends on the first false
    function automatic void write_program(int program_number, string shape);
      logic [3:0] target_true;
      logic [3:0] target_false;
      for (int index = 0; index < 8; index++) begin
        target_true = end_code();
        target_false = end_code();
        case (shape)
          "linear": begin
            if (index < 7) begin
              target_true = 4'(index + 1);
              target_false = 4'(index + 1);
            end
          end
          "chain": begin
            if (index < 7)
              target_true = 4'(index + 1);
          end
          default: begin
            target_true = random_target(index, 30);
            target_false = random_target(index, 40);
          end
        endcase
        write_instruction(program_number, index, random_instruction(target_true, target_false));
      end
    endfunction

    function automatic logic [255:0] random_mask(int zero_percent);
      logic [255:0] mask;
      mask = '1;
      for (int bit_index = 0; bit_index < 256; bit_index++)
        if (chance(zero_percent))
          mask[bit_index] = 0;
      return mask;
    endfunction

    function automatic void write_mask(logic [255:0] mask);
      for (int row = 0; row < 4; row++)
        cfg(12'(12'hC00 + row), mask[64 * row +: 64]);
    endfunction

    // Rules at random free indices, some in both ways with one key
    function automatic void write_rules(int count, int programs [$], logic [255:0] mask);
      bit used [2][64] = '{default: '{default: 0}};
      logic [255:0] key;
      int way;
      int index;
      for (int rule = 0; rule < count; rule++) begin
        way = rule % 2;
        if (rule % 5 == 4) begin
          key = rand256() & mask;
          if (used[0][cls_hash(0, key)] || used[1][cls_hash(1, key)])
            continue;
          used[0][cls_hash(0, key)] = 1;
          used[1][cls_hash(1, key)] = 1;
          write_rule(1, cls_hash(1, key), key, random_entry(programs));
          write_rule(0, cls_hash(0, key), key, random_entry(programs));
          continue;
        end
        do
          index = below(64);
        while (used[way][index]);
        used[way][index] = 1;
        key = find_key(way, index, mask);
        write_rule(way, index, key, random_entry(programs));
      end
    endfunction

    // Common start: reset, programs and registers while paused, then rules
    task automatic bring_up(int programs [$], string shapes [$], logic [255:0] mask,
                            logic [27:0] miss_default, logic [7:0] reject_action, int rules);
      reset_for(6);
      pause_and_drain();
      foreach (programs[index])
        write_program(programs[index], shapes[index]);
      write_mask(mask);
      cfg(12'hC04, {36'h0, miss_default});
      cfg(12'hC05, {56'h0, reject_action});
      wait_config();
      resume();
      write_rules(rules, programs, mask);
      wait_config();
    endtask

    // Workload
    task automatic test_workload();
      int programs [$] = '{0, 5, 10, 21, 26, 31, 14, 17};
      string shapes [$] = '{"linear", "linear", "linear", "linear", "linear", "linear", "linear",
                            "random"};
      int frames;
      int window_start;
      int count;
      real rate;

      traffic_percent = 100;
      hit_percent = 70;
      bring_up(programs, shapes, random_mask(8), cls_entry(0, 1, 5'd31, 13'h0ABC, 8'h3C), 8'hE7,
               24);

      // Full rate over a measured window
      $display("workload: 1520 headers at full rate from tick %0d", tick);
      measure_from = tick + LATENCY + 8;
      run_cycles(1520 * 8);
      drain();

      // Whole frames from the first result of the window
      window_start = -1;
      foreach (result_ticks[index])
        if (window_start < 0 && result_ticks[index] >= measure_from)
          window_start = result_ticks[index];
      frames = (result_ticks[$] - window_start) / 8 + 1;
      count = 0;
      foreach (result_ticks[index])
        if (result_ticks[index] >= window_start && result_ticks[index] < window_start + 8 * frames)
          count++;
      rate = count * 1000.0 / (8 * frames * period_ns);
      $display("workload: %0d results in %0d frames", count, frames);
      if (count < 1500)
        fail($sformatf("only %0d results in the window", count));
      $display("FIGURE mheaders_per_s %.3f", rate);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    endtask

    task automatic test_rules();
      int programs [$] = '{3, 17, 28};
      string shapes [$] = '{"chain", "linear", "random"};
      int edge_indices [8] = '{0, 63, 63, 0, 21, 42, 32, 31};
      logic [11:0] unmapped [9] = '{12'h280, 12'h2C0, 12'h3FF, 12'h400, 12'h7FF, 12'h900, 12'hBFF,
                                    12'hC06, 12'hFFF};
      logic [255:0] mask;
      logic [255:0] key;
      logic [255:0] keys [8];
      int ways [8];
      int rule;

      mask = random_mask(3);
      traffic_percent = 100;
      hit_percent = 60;
      bring_up(programs, shapes, mask, cls_entry(0, 0, 5'd3, 13'h1555, 8'hAA), 8'h77, 0);

      // Fresh rules in the safe order at the ends of the index range
      $display("rules: fresh rules in the safe order, tick %0d", tick);
      foreach (edge_indices[rule]) begin
        ways[rule] = rule % 2;
        keys[rule] = find_key(ways[rule], edge_indices[rule], mask);
        write_rule(ways[rule], edge_indices[rule], keys[rule], random_entry(programs));
      end
      write_rules(8, programs, mask);
      wait_config();
      run_cycles(200);

      // New keys over old rules, in the safe order
      $display("rules: replaced rules in the safe order, tick %0d", tick);
      for (int rule = 0; rule < 4; rule++) begin
        keys[rule] = find_key(ways[rule], edge_indices[rule], mask);
        write_rule(ways[rule], edge_indices[rule], keys[rule], random_entry(programs));
      end
      wait_config();
      run_cycles(100);

      // Key rows under a valid entry, and the entry before its key rows
      $display("rules: replaced rules out of order, tick %0d", tick);
      for (int rule = 4; rule < 6; rule++) begin
        keys[rule] = find_key(ways[rule], edge_indices[rule], mask);
        write_rule(ways[rule], edge_indices[rule], keys[rule], random_entry(programs), 0);
      end
      for (int rule = 6; rule < 8; rule++) begin
        keys[rule] = find_key(ways[rule], edge_indices[rule], mask);
        cfg(entry_address(ways[rule], edge_indices[rule]), {36'h0, random_entry(programs)});
        for (int row = 0; row < 4; row++)
          cfg(key_address(ways[rule], edge_indices[rule], row), keys[rule][64 * row +: 64]);
        hit_keys.push_back(keys[rule]);
      end
      wait_config();
      run_cycles(100);

      // One key in both ways: way 1 alone, then way 0 wins, then way 0 invalid
      $display("rules: one key in both ways, tick %0d", tick);
      key = rand256() & mask;
      write_rule(1, cls_hash(1, key), key, cls_entry(1, 0, 5'd0, 13'h1FFF, 8'hFF));
      wait_config();
      for (int repeat_index = 0; repeat_index < 6; repeat_index++)
        send(header_with_key(key));
      write_rule(0, cls_hash(0, key), key, cls_entry(1, 1, 5'd17, 13'h0001, 8'h01));
      for (int repeat_index = 0; repeat_index < 12; repeat_index++)
        send(header_with_key(key));
      wait_config();
      wait_sent();
      cfg(entry_address(0, cls_hash(0, key)), {36'h0, cls_entry(0, 1, 5'd17, 13'h0001, 8'h01)});
      for (int repeat_index = 0; repeat_index < 12; repeat_index++)
        send(header_with_key(key));
      wait_config();
      wait_sent();

      // Valid bit alone, off and on again
      $display("rules: valid bits, tick %0d", tick);
      for (int rule = 0; rule < 8; rule++)
        cfg(entry_address(ways[rule], edge_indices[rule]),
            {36'h0, drawn_entry(rule % 2, 100, 28)});
      for (int rule = 0; rule < 8; rule++)
        send(header_with_key(keys[rule]));
      wait_config();
      run_cycles(100);

      // Addresses outside the map
      $display("rules: unmapped addresses, tick %0d", tick);
      foreach (unmapped[index])
        cfg(unmapped[index], rand64());
      wait_config();
      run_cycles(200);

      // A rule at every index of both ways, then valid bits flipped one at a time
      $display("rules: every index, tick %0d", tick);
      cfg_gap_max = 0;
      for (int index = 0; index < 64; index++) begin
        for (int way = 0; way < 2; way++) begin
          key = find_key(way, index, mask);
          write_rule(way, index, key, random_entry(programs), 0);
        end
      end
      wait_config();
      run_cycles(100);
      for (int flip = 0; flip < 24; flip++) begin
        rule = rule_log.size() - 1 - below(128);
        rule_log[rule].entry[27] = !rule_log[rule].entry[27];
        cfg(entry_address(rule_log[rule].way, rule_log[rule].index), {36'h0, rule_log[rule].entry});
        run_cycles(40);
      end
      wait_config();
      run_cycles(100);
      drain();
    endtask

    // A field value that meets the instruction's condition, if there is one
    function automatic logic [31:0] passing_value(logic [63:0] instruction);
      logic [31:0] candidates [5];
      candidates[0] = instruction[31:0];
      candidates[1] = instruction[31:0] + 32'(rand32() % (32'(instruction[47:32]) + 1));
      candidates[2] = instruction[31:0] + 1;
      candidates[3] = instruction[31:0] - 1;
      candidates[4] = rand32();
      foreach (candidates[index])
        if (cls_condition(instruction, candidates[index]))
          return candidates[index];
      return candidates[4];
    endfunction

    function automatic void edge_values(logic [63:0] instruction, ref logic [31:0] values [$]);
      values.delete();
      values.push_back(instruction[31:0] - 1);
      values.push_back(instruction[31:0]);
      if (instruction[63] == 1'b0) begin
        values.push_back(instruction[31:0] + {16'h0000, instruction[47:32]});
        values.push_back(instruction[31:0] + {16'h0000, instruction[47:32]} + 1);
      end else
        values.push_back(instruction[31:0] + 1);
    endfunction

    // Headers that pass a chain up to one instruction and meet that one at each edge
    task automatic probe_chain(int program_number, logic [255:0] key, int order [8]);
      logic [1023:0] bits;
      logic [31:0] values [$];
      logic [63:0] instruction;
      for (int failing = 0; failing <= 8; failing++) begin
        if (failing < 8)
          edge_values(program_image[program_number][order[failing]], values);
        else
          values = '{32'h0};
        foreach (values[value_index]) begin
          bits = header_with_key(key);
          for (int step_index = 0; step_index < 8; step_index++) begin
            instruction = program_image[program_number][order[step_index]];
            bits[32 * instruction[62:58] +: 32] = passing_value(instruction);
          end
          if (failing < 8) begin
            instruction = program_image[program_number][order[failing]];
            bits[32 * instruction[62:58] +: 32] = values[value_index];
          end
          send(bits);
        end
      end
    endtask

    task automatic test_bounds();
      logic [31:0] range_low [8] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h7FFF_8000,
                                     32'h0000_0000, 32'h1234_5678, 32'h8000_0000, 32'h0000_FFFF};
      logic [15:0] range_span [8] = '{16'h0000, 16'h0000, 16'h0020, 16'hFFFF, 16'hFFFF, 16'h0001,
                                      16'h7FFF, 16'h0001};
      logic [31:0] operands [8] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF,
                                    32'h8000_0000, 32'h7FFF_FFFF, 32'h0000_0001, 32'hFFFF_FFFE};
      int range_programs [3] = '{1, 2, 4};
      int compare_programs [2] = '{8, 16};
      int path [8] = '{0, 5, 2, 7, 1, 6, 3, 4};
      int rule_programs [11] = '{1, 2, 4, 8, 16, 15, 30, 29, 27, 23, 0};
      int linear_order [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
      int fields [24];
      logic [255:0] keys [32];
      logic [255:0] miss_key;
      logic [1023:0] bits;
      logic [63:0] instruction;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] values [$];
      int program_number;
      int next;
      logic [3:0] target;

      traffic_percent = 0;
      reset_for(6);
      pause_and_drain();
      $display("bounds: programs, tick %0d", tick);

      // Range chains, one field each, at the ends of the 32-bit range and across bit 31
      foreach (fields[index])
        fields[index] = 8 + index;
      foreach (range_programs[chain]) begin
        for (int index = 0; index < 8; index++) begin
          next = (index + chain * 3) % 8;
          target = chain_target(index);
          instruction = random_instruction(target, end_code());
          instruction[63] = 0;
          instruction[62:58] = 5'(fields[8 * chain + index]);
          instruction[47:32] = range_span[next];
          instruction[31:0] = range_low[next];
          write_instruction(range_programs[chain], index, instruction);
        end
      end

      // Compare chains, each code twice, operands at the ends of the range
      for (int index = 23; index > 0; index--) begin
        next = below(index + 1);
        {fields[index], fields[next]} = {fields[next], fields[index]};
      end
      foreach (compare_programs[chain]) begin
        for (int index = 0; index < 8; index++) begin
          target = chain_target(index);
          instruction = random_instruction(target, end_code());
          instruction[63] = 1;
          instruction[62:58] = 5'(fields[8 * chain + index]);
          instruction[49:48] = 2'(index % 4);
          instruction[31:0] = rand32();
          if (chance(60))
            instruction[31:0] = operands[(index + 3 * chain) % 8];
          write_instruction(compare_programs[chain], index, instruction);
        end
      end

      // A path through every index, each false branch to its own end code
      for (int index = 0; index < 8; index++) begin
        instruction = random_instruction(index < 7 ? 4'(path[index + 1]) : 4'd15, 4'(8 + index));
        instruction[62:58] = 5'(16 + index);
        write_instruction(15, path[index], instruction);
      end

      // A full 32-bit range in two compares
      low = 32'h0001_2345;
      high = 32'hFEDC_BA98;
      write_instruction(30, 0, cls_compare(5'd12, 4'd1, 4'd8, 2'd3, low));
      write_instruction(30, 1, cls_compare(5'd12, 4'd9, 4'd10, 2'd2, high + 1));
      for (int index = 2; index < 8; index++)
        write_instruction(30, index, ending_instruction());

      // Programs that never end: a ring, a loop on index 0, and loops entered on a condition
      for (int index = 0; index < 8; index++) begin
        write_instruction(29, index, random_instruction(4'((index + 1) % 8), 4'((index + 3) % 8)));
        if (index == 0)
          write_instruction(27, index, random_instruction(4'd0, 4'd0));
        else
          write_instruction(27, index, ending_instruction());
      end
      write_instruction(23, 0, random_instruction(4'd2, 4'd1));
      write_instruction(23, 1, random_instruction(4'd3, 4'd11));
      write_instruction(23, 2, random_instruction(4'd0, 4'd12));
      write_instruction(23, 3, random_instruction(4'd1, 4'd13));
      for (int index = 4; index < 8; index++)
        write_instruction(23, index, ending_instruction());

      // The miss default compares the key fields with one key
      miss_key = rand256();
      for (int index = 0; index < 8; index++)
        write_instruction(31, index, cls_compare(5'(7 - index), index < 7 ? 4'(index + 1) : 4'd13,
                                                 4'(8 + 2 * (index % 4)), 2'd0,
                                                 miss_key[32 * (7 - index) +: 32]));
      cfg(12'hC04, {36'h0, cls_entry(0, 1, 5'd31, 13'h0F0F, 8'h5A)});
      cfg(12'hC05, {56'h0, 8'hC3});
      wait_config();
      resume();

      // One rule for each program, and one that runs nothing
      $display("bounds: rules, tick %0d", tick);
      foreach (rule_programs[index]) begin
        program_number = rule_programs[index];
        keys[program_number] = find_key(index % 2, below(64), '1);
        write_rule(index % 2, int'(cls_hash(index % 2, keys[program_number])), keys[program_number],
                   drawn_entry(1, program_number != 0 ? 100 : 0, program_number));
      end
      wait_config();

      // Every edge of every chain
      $display("bounds: range and compare edges, tick %0d", tick);
      foreach (range_programs[chain])
        probe_chain(range_programs[chain], keys[range_programs[chain]], linear_order);
      foreach (compare_programs[chain])
        probe_chain(compare_programs[chain], keys[compare_programs[chain]], linear_order);
      probe_chain(15, keys[15], path);
      wait_sent();

      // Two-instruction range at and beyond both ends
      $display("bounds: full range, overruns and revisits, tick %0d", tick);
      values = '{low - 1, low, low + 1, high - 1, high, high + 1, 32'h0, 32'hFFFF_FFFF};
      foreach (values[index]) begin
        bits = header_with_key(keys[30]);
        bits[32 * 12 +: 32] = values[index];
        send(bits);
      end

      // Rings, loops, revisits and run 0
      for (int repeat_index = 0; repeat_index < 16; repeat_index++) begin
        send(header_with_key(keys[29]));
        send(header_with_key(keys[27]));
        bits = header_with_key(keys[23]);
        for (int index = 0; index < 4; index++) begin
          instruction = program_image[23][index];
          if (chance(50))
            bits[32 * instruction[62:58] +: 32] = passing_value(instruction);
        end
        send(bits);
        send(header_with_key(keys[0]));
      end

      // Misses through the key-field program, each word wrong in turn
      $display("bounds: key fields, tick %0d", tick);
      for (int word = -1; word < 8; word++) begin
        bits = make_header(0);
        bits[255:0] = miss_key;
        if (word >= 0)
          bits[32 * word +: 32] = ~bits[32 * word +: 32];
        send(bits);
      end
      wait_sent();
      drain();
    endtask

    task automatic test_pause();
      int programs [$] = '{6, 9, 19};
      string shapes [$] = '{"linear", "random", "chain"};
      logic [255:0] mask;
      int pulses [6] = '{47, 48, 49, 3, 50, 1};

      traffic_percent = 100;
      hit_percent = 60;
      mask = random_mask(5);
      bring_up(programs, shapes, mask, cls_entry(0, 1, 5'd9, 13'h0F0F, 8'h11), 8'h22, 12);
      run_cycles(100);

      // Writes refused while running
      $display("pause: paused-only writes while running, tick %0d", tick);
      write_program(6, "linear");
      write_mask(random_mask(10));
      cfg(12'hC04, {36'h0, cls_entry(0, 1, 5'd6, 13'h1234, 8'h56)});
      cfg(12'hC05, {56'h0, 8'h78});
      wait_config();
      run_cycles(100);

      // Writes refused while the pause has not drained
      $display("pause: paused-only writes before the slice drains, tick %0d", tick);
      want_pause = 1;
      run_cycles(2);
      cfg(12'hC05, {56'h0, 8'h9A});
      cfg(12'hC04, {36'h0, cls_entry(0, 0, 5'd6, 13'h0234, 8'h57)});
      wait_config();
      resume();
      run_cycles(60);

      // Pauses just below, at and above the drain time
      $display("pause: short pauses, tick %0d", tick);
      foreach (pulses[index]) begin
        want_pause = 1;
        run_cycles(pulses[index]);
        want_pause = 0;
        run_cycles(10 + index);
      end
      run_cycles(60);

      // Writes performed while paused, seen by the first header after it
      $display("pause: writes while paused, tick %0d", tick);
      pause_and_drain();
      write_program(6, "linear");
      write_program(9, "random");
      mask = random_mask(10);
      write_mask(mask);
      cfg(12'hC04, {36'h0, cls_entry(1, 1, 5'd19, 13'h1ACE, 8'hBD)});
      cfg(12'hC05, {56'h0, 8'h3F});
      write_rules(4, programs, mask);
      wait_config();
      run_cycles(20);
      resume();
      run_cycles(300);

      // Pauses of random length with writes whenever drained
      $display("pause: random pauses, tick %0d", tick);
      for (int round = 0; round < 8; round++) begin
        want_pause = 1;
        if (chance(50)) begin
          pause_and_drain();
          cfg(12'hC05, {56'h0, rand32()});
          cfg(12'hC04, {36'h0, drawn_entry(0, 50, programs[below(3)])});
          write_mask(random_mask(below(8)));
          wait_config();
        end else
          run_cycles(1 + below(80));
        resume();
        run_cycles(below(120));
      end

      // Pause toggled every few cycles
      $display("pause: pause toggled, tick %0d", tick);
      for (int index = 0; index < 200; index++) begin
        if (chance(40))
          want_pause = !want_pause;
        step();
      end
      resume();
      run_cycles(100);
      drain();
    endtask

    // Rules written again after a reset, entries only, since key rows survive it
    task automatic restore_entries(int count);
      for (int index = 0; index < count && index < rule_log.size(); index++)
        cfg(entry_address(rule_log[index].way, rule_log[index].index),
            {36'h0, rule_log[index].entry});
    endtask

    task automatic test_reset();
      int programs [$] = '{2, 13, 20};
      string shapes [$] = '{"linear", "random", "chain"};
      int lengths [9] = '{2, 3, 4, 7, 45, 46, 12, 2, 5};
      int cut_delays [9] = '{0, 1, 0, 0, 0, 0, 0, 2, 0};
      logic [255:0] mask;
      logic [63:0] row_value;
      logic [1023:0] bits;
      int rule;

      traffic_percent = 100;
      hit_percent = 60;
      short_percent = 5;
      stray_percent = 3;
      mask = random_mask(10);
      bring_up(programs, shapes, mask, cls_entry(0, 1, 5'd13, 13'h0777, 8'h99), 8'h5A, 12);
      run_cycles(100);

      foreach (lengths[round]) begin
        $display("reset: %0d cycles of reset, tick %0d", lengths[round], tick);
        if (round == 4)
          pause_and_drain();
        run_cycles(20 + below(60));

        // A beat in the cycle before reset, or a write still in flight
        case (round % 3)
          0: begin
            beat_plan[tick] = rand64();
            step();
          end
          1: begin
            rule = below(4);
            row_value = tables.key_rows[rule_log[rule].way][4 * rule_log[rule].index];
            cfg(key_address(rule_log[rule].way, rule_log[rule].index, 0), row_value, 1);
            while (handshake != HS_REQUEST)
              step();
            run_cycles(cut_delays[round]);
          end
          default: begin
            cfg(12'h300, rand64(), 1);
            while (handshake != HS_REQUEST)
              step();
          end
        endcase

        // Beats in the last cycle of reset and in cycle 0, and a write raised in cycle 0
        beat_plan[tick + lengths[round] - 1] = rand64();
        beat_plan[tick + lengths[round]] = rand64();
        drive_reset_n = 0;
        step();
        cfg_queue.delete();
        restore_entries(round < 4 ? 4 : 8);
        run_cycles(lengths[round] - 1);
        drive_reset_n = 1;
        run_cycles(60);

        // The rule whose key row a cut write rewrote with its own value
        if (round % 3 == 1)
          for (int index = 0; index < 4; index++)
            send(header_with_key(rule_log[rule].key));

        // Headers with bits that the old mask hid now miss
        for (int index = 0; index < 4 && index < hit_keys.size(); index++) begin
          send(make_header(0));
          bits = make_header(0);
          bits[255:0] = hit_keys[index] | (rand256() & ~mask);
          send(bits);
        end
        wait_config();
        if (round == 4)
          resume();
        run_cycles(60);
      end

      // Key row writes of unchanged values, cut by a reset in every phase
      $display("reset: writes cut by a reset, tick %0d", tick);
      traffic_percent = 0;
      cfg_gap_max = 0;
      drain();
      for (int distance = 1; distance <= 3; distance++) begin
        for (int phase = 0; phase < 8; phase++) begin
          rule = phase % 4;
          align(phase);
          row_value = tables.key_rows[rule_log[rule].way][4 * rule_log[rule].index + distance];
          cfg(key_address(rule_log[rule].way, rule_log[rule].index, distance), row_value, 1);
          while (handshake != HS_REQUEST)
            step();
          run_cycles(distance - 1);
          if (verbose)
            $display("tick %0d: reset %0d cycles after a write raised in phase %0d", tick, distance,
                     phase);
          reset_for(2);
          restore_entries(4);
          wait_config();
          for (int index = 0; index < 4; index++)
            send(header_with_key(rule_log[index].key));
          wait_sent();
        end
      end
      traffic_percent = 100;

      // The registers again, then traffic
      $display("reset: registers rewritten, tick %0d", tick);
      pause_and_drain();
      write_mask(mask);
      cfg(12'hC04, {36'h0, cls_entry(0, 1, 5'd13, 13'h0777, 8'h99)});
      cfg(12'hC05, {56'h0, 8'h5A});
      wait_config();
      resume();
      restore_entries(rule_log.size());
      wait_config();
      run_cycles(200);
      drain();
    endtask

    task automatic test_framing();
      int programs [$] = '{1};
      string shapes [$] = '{"random"};

      bring_up(programs, shapes, '1, cls_entry(0, 1, 5'd1, 13'h0123, 8'h45), 8'h67, 6);

      // Back-to-back headers
      $display("framing: back-to-back headers, tick %0d", tick);
      for (int index = 0; index < 10; index++)
        send(make_header(chance(50)));

      // Short headers of every length
      $display("framing: short headers, tick %0d", tick);
      for (int beats = 1; beats < 8; beats++)
        send(make_header(1), beats);
      wait_sent();
      run_cycles(16);

      // One stray beat in each other phase, then seven in a row before a header
      $display("framing: beats outside the phase, tick %0d", tick);
      for (int phase = 1; phase < 8; phase++) begin
        align(int'(id));
        beat_plan[tick + phase] = rand64();
        run_cycles(8);
      end
      align(int'(id));
      for (int offset = 1; offset < 16; offset++)
        beat_plan[tick + offset] = rand64();
      run_cycles(24);

      // A short header, a gap, then the rest of its beats out of phase
      $display("framing: gaps inside headers, tick %0d", tick);
      for (int beats = 1; beats < 7; beats++) begin
        align(int'(id));
        for (int offset = 0; offset < 8; offset++)
          if (offset != beats)
            beat_plan[tick + offset] = rand64();
        run_cycles(8);
      end
      run_cycles(16);

      // Bursts of 13 and 20 valid beats, in and out of phase
      $display("framing: bursts, tick %0d", tick);
      align(int'(id));
      for (int offset = 0; offset < 13; offset++)
        beat_plan[tick + offset] = rand64();
      run_cycles(24);
      align(int'(id));
      for (int offset = 5; offset < 25; offset++)
        beat_plan[tick + offset] = rand64();
      run_cycles(32);

      // Paused short headers
      $display("framing: paused short headers, tick %0d", tick);
      want_pause = 1;
      send(make_header(1), 3);
      send(make_header(1), 8);
      wait_sent();
      resume();
      run_cycles(16);

      // A header in cycle 0 after a reset, and beats in the reset's last cycle
      $display("framing: a header in cycle 0 after reset, tick %0d", tick);
      beat_plan[tick + 2] = rand64();
      drive_reset_n = 0;
      run_cycles(3);
      drive_reset_n = 1;
      plan_header(tick, make_header(0), 8);
      run_cycles(100);

      // Everything at random
      $display("framing: mixed traffic, tick %0d", tick);
      traffic_percent = 60;
      short_percent = 30;
      stray_percent = 20;
      hit_percent = 50;
      run_cycles(1200);
      drain();
    endtask

    task automatic test_random();
      int programs [$];
      string shapes [$];
      string shape_names [3] = '{"linear", "chain", "random"};
      logic [255:0] mask;
      logic [255:0] key;
      logic [27:0] entry;
      logic [27:0] miss_default;
      bit taken [32] = '{default: 0};
      int way;
      int index;
      int rule;

      while (programs.size() < 6) begin
        index = below(32);
        if (!taken[index]) begin
          taken[index] = 1;
          programs.push_back(index);
          shapes.push_back(shape_names[below(3)]);
        end
      end
      mask = random_mask(below(15));
      traffic_percent = 80;
      hit_percent = 50;
      cfg_gap_max = below(6);
      miss_default = drawn_entry(0, 50, programs[0]);
      bring_up(programs, shapes, mask, miss_default, 8'(rand32()), 12);

      while (tick < 9000) begin
        case (below(10))
          0: begin
            traffic_percent = below(101);
            if (chance(30))
              traffic_percent = 100;
            short_percent = below(15);
            stray_percent = below(10);
            hit_percent = below(90);
          end
          1: begin
            way = below(2);
            index = below(64);
            key = find_key(way, index, tables.key_mask);
            entry = random_entry(programs);
            write_rule(way, index, key, entry, chance(70));
          end
          2: begin
            rule = below(rule_log.size());
            entry = random_entry(programs) & ~28'(1 << 27);
            if (chance(50))
              entry = rule_log[rule].entry;
            cfg(entry_address(rule_log[rule].way, rule_log[rule].index), {36'h0, entry});
          end
          3: begin
            index = below(12'h580);
            cfg(12'(12'h280 + index), rand64());
          end
          4: begin
            $display("random: paused writes, tick %0d", tick);
            pause_and_drain();
            index = below(6);
            write_program(programs[index], shape_names[below(3)]);
            if (chance(50)) begin
              mask = random_mask(below(15));
              write_mask(mask);
            end
            cfg(12'hC04, {36'h0, drawn_entry(0, 50, programs[below(6)])});
            cfg(12'hC05, {56'h0, rand32()});
            wait_config();
            resume();
          end
          5: begin
            index = below(256);
            cfg(12'(12'h800 + index), rand64());
            index = below(6);
            cfg(12'(12'hC00 + index), rand64());
          end
          6: begin
            want_pause = 1;
            run_cycles(1 + below(70));
            want_pause = 0;
          end
          7: begin
            $display("random: reset, tick %0d", tick);
            cfg_hold = 1;
            while (agent_state != AGENT_IDLE)
              step();
            reset_for(2 + below(50));
            cfg_hold = 0;
            cfg_queue.delete();
            restore_entries(below(rule_log.size() + 1));
          end
          8: begin
            rule = below(rule_log.size());
            for (int repeat_index = 0; repeat_index < 4; repeat_index++)
              send(header_with_key(rule_log[rule].key));
          end
          default: ;
        endcase
        run_cycles(20 + below(200));
      end
      drain();
    endtask

    // Check the model's hashes against the specification's table first
    task automatic check_hashes();
      logic [255:0] keys [4];
      int way0 [4] = '{3, 24, 17, 58};
      int way1 [4] = '{47, 28, 40, 9};
      keys[0] = 256'h1;
      keys[1] = 256'h8 << 252;
      keys[2] = '1;
      keys[3] = 256'h0123456789abcdeffedcba98765432100f1e2d3c4b5a69788796a5b4c3d2e1f0;
      foreach (keys[index])
        if (cls_hash(0, keys[index]) != 6'(way0[index]) || cls_hash(1, keys[index]) != 6'(way1[index]))
          fail($sformatf("model hash of example %0d is %0d and %0d", index, cls_hash(0, keys[index]),
                         cls_hash(1, keys[index])));
    endtask

    task automatic run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.111;
      verbose = $test$plusargs("verbose");
      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
      for (int index = 0; index < test_name.len(); index++)
        random_state = (random_state ^ 32'(test_name[index])) * 32'h0100_0193 + 1;

      // Bench state
      errors = 0;
      tick = 0;
      cycle = -1;
      case (test_name)
        "workload": id = 3'd5;
        "rules": id = 3'd2;
        "bounds": id = 3'd1;
        "pause": id = 3'd4;
        "reset": id = 3'd3;
        "framing": id = 3'd0;
        default: id = 3'(seed % 6);
      endcase
      case (test_name)
        "workload": ts_base = 32'h0000_0000;
        "bounds": ts_base = 32'hFFFF_F800;
        "framing": ts_base = 32'h0F0F_0000;
        default: ts_base = rand32();
      endcase
      $display("%s: seed %0d, slice %0d, period %.3f ns", test_name, seed, id, period_ns);
      drive_reset_n = 0;
      last_pause_change = -100;
      pause_free_tick = 0;
      cfg_gap_max = 2;
      handshake = HS_RESET;
      reset_start = 0;
      first_check = MAX_TICKS;
      latency_max = 0;
      latency_min = 1 << 30;
      tables = new(id);

      drive_cycle();
      @(posedge core_clk);
      #(period_ns / 4);

      check_hashes();
      case (test_name)
        "workload": test_workload();
        "rules": test_rules();
        "bounds": test_bounds();
        "pause": test_pause();
        "reset": test_reset();
        "framing": test_framing();
        "random": test_random();
        default: fail($sformatf("no test named %s", test_name));
      endcase

      $display("%s: %0d ticks, %0d headers, %0d results, %0d framing errors, %0d writes", test_name,
               tick, headers_started, results_seen, framing_errors, writes.size());
      $display("%s: hit %0d, miss %0d, reject %0d, overrun %0d, paused %0d, short %0d", test_name,
               classified[0], classified[1], classified[2], classified[3], classified[4],
               classified[5]);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endtask
  endclass

  slice_bench bench;

  // Keep the clock in a module process. Driven from the bench class, it left the gated clocks
  // without edges in the sign-off simulator.
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    core_clk = 0;
    forever #(period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    bench = new();
    bench.run();
  end

endmodule
