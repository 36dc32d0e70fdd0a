// Classifier top reference model
package cls_top_model_pkg;
  import cls_model_pkg::*;

  // Geometry and fixed latency
  localparam int NUM_SLICES = 6;
  localparam int TOP_LATENCY = 50;
  localparam int DEFAULT_COUNTERS = 48;
  localparam int MIN_COUNTERS = 32;
  localparam int MAX_COUNTERS = 64;

  // Register offsets
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_TIME = 16'h0008;
  localparam logic [15:0] REG_DROPS = 16'h000C;
  localparam logic [15:0] REG_FRAMING = 16'h0010;
  localparam logic [15:0] REG_CFG_DATA_LO = 16'h0030;
  localparam logic [15:0] REG_CFG_DATA_HI = 16'h0034;
  localparam logic [15:0] REG_CFG_CMD = 16'h0038;
  localparam logic [15:0] REG_COUNT = 16'h0100;

  // A read is performed somewhere inside its access, and the top may register
  // an event once or twice before a register shows it. Lower bounds therefore
  // take each event these many cycles late, and upper bounds at once.
  localparam int COUNT_LAG = 3;
  localparam int FRAMING_LAG = 8;
  localparam int STATUS_LAG = 3;

  // A CTRL bit reaches ctl_pause within this many cycles after the access ends
  localparam int PAUSE_SETTLE = 3;

  // The tables before a configuration write are kept this long after its
  // access ends, for lookups that started earlier
  localparam int WRITE_SETTLE = 8;

  typedef enum int {
    KIND_CTRL,
    KIND_STATUS,
    KIND_TIME,
    KIND_DROPS,
    KIND_FRAMING,
    KIND_CFG_DATA_LO,
    KIND_CFG_DATA_HI,
    KIND_CFG_CMD,
    KIND_COUNT_LO,
    KIND_COUNT_HI,
    KIND_UNMAPPED
  } register_kind_e;

  // Pin and status levels, with one value for either
  localparam int LEVEL_LOW = 0;
  localparam int LEVEL_HIGH = 1;
  localparam int LEVEL_EITHER = 2;

  typedef struct packed {
    longint due;
    bit framing;
    int index;
  } lagged_event_t;

  function automatic register_kind_e decode_offset(logic [15:0] offset, int num_counters,
                                                   output int index);
    int counter;
    index = 0;

    // Counter pairs
    if (offset >= REG_COUNT && offset < REG_COUNT + 16'(8 * MAX_COUNTERS)) begin
      counter = int'(offset - REG_COUNT) / 8;
      index = counter;
      if (counter >= num_counters)
        return KIND_UNMAPPED;
      if (offset[2:0] == 3'd0)
        return KIND_COUNT_LO;
      if (offset[2:0] == 3'd4)
        return KIND_COUNT_HI;
      return KIND_UNMAPPED;
    end

    // Framing counters
    if (offset >= REG_FRAMING && offset < REG_FRAMING + 16'(4 * NUM_SLICES)) begin
      index = int'(offset - REG_FRAMING) / 4;
      return (offset[1:0] == 2'd0) ? KIND_FRAMING : KIND_UNMAPPED;
    end

    case (offset)
      REG_CTRL: return KIND_CTRL;
      REG_STATUS: return KIND_STATUS;
      REG_TIME: return KIND_TIME;
      REG_DROPS: return KIND_DROPS;
      REG_CFG_DATA_LO: return KIND_CFG_DATA_LO;
      REG_CFG_DATA_HI: return KIND_CFG_DATA_HI;
      REG_CFG_CMD: return KIND_CFG_CMD;
      default: return KIND_UNMAPPED;
    endcase
  endfunction

  function automatic bit is_classified(logic [63:0] result);
    return result[63:61] <= STATUS_OVERRUN;
  endfunction

  // Modular distance of value above low
  function automatic logic [39:0] above40(logic [39:0] value, logic [39:0] low);
    return value - low;
  endfunction

  // One header's result, due at its start plus TOP_LATENCY
  class cls_expected_result;
    int slice;
    longint start_tick;
    logic [31:0] timestamp;
    logic [63:0] choices[$];

    function bit accepts(logic [63:0] result);
      foreach (choices[i])
        if (choices[i] === result)
          return 1;
      return 0;
    endfunction

    function string text();
      string line;
      line = "";
      foreach (choices[i])
        line = {line, (i == 0) ? "" : " or ", cls_result_text(choices[i])};
      return line;
    endfunction
  endclass

  // Configuration write waiting to reach the settled tables
  class cls_settling_write;
    longint due;
    int slice;
    logic [11:0] address;
    logic [63:0] data;
    bit paused;
  endclass

  // The APB access in flight
  class cls_access;
    logic [15:0] address;
    bit write;
    logic [31:0] wdata;
    register_kind_e kind;
    int index;
    longint start_tick;
    bit started_in_reset;
    bit reset_seen;
    longint last_reset_tick;
    int edge_delay;
    bit ahead_applied;
    logic [39:0] lower;
    logic [39:0] other_lower;
    logic [39:0] upper_at_reset;
    logic [31:0] prior;
    bit status_high_seen[NUM_SLICES];
    bit status_low_seen[NUM_SLICES];
  endclass

  class cls_top_model;
    int num_counters;

    // Time, in core cycles since the start, and the cycle number since reset
    longint tick_count;
    longint cycle;
    bit in_reset;
    longint check_from;

    // Tables with every write whose access has started, and with every write
    // that has settled. A lookup sees one of the two.
    cls_slice_model ahead[NUM_SLICES];
    cls_slice_model behind[NUM_SLICES];
    cls_settling_write settling[$];

    // West port framing
    bit receiving[NUM_SLICES];
    int beats_taken[NUM_SLICES];
    logic [1023:0] header[NUM_SLICES];
    longint start_tick[NUM_SLICES];
    longint start_cycle[NUM_SLICES];
    int start_pause[NUM_SLICES];

    // Pause pins and status
    int pause_level[NUM_SLICES];
    longint pause_unsure_until[NUM_SLICES];
    int pin_history[NUM_SLICES][64];
    longint last_low[NUM_SLICES][8];
    longint last_not_high[NUM_SLICES][8];
    int status_history[NUM_SLICES][8];

    // Results due at the east port, by tick
    cls_expected_result pending[longint];

    // Registers
    logic [5:0] ctrl;
    bit ctrl_either;
    logic [5:0] ctrl_other;
    logic [63:0] cfg_data;
    bit cfg_either[2];
    logic [31:0] cfg_other[2];
    logic [7:0] snapshot;
    bit snapshot_known;
    logic [7:0] holding;
    logic [39:0] count_low[MAX_COUNTERS];
    logic [39:0] count_span[MAX_COUNTERS];
    bit count_either[MAX_COUNTERS];
    logic [39:0] count_other_low[MAX_COUNTERS];
    logic [39:0] count_other_span[MAX_COUNTERS];
    logic [39:0] framing_low[NUM_SLICES];
    logic [39:0] framing_span[NUM_SLICES];
    lagged_event_t lagged_events[$];
    cls_access access;

    // Figures
    longint results_seen;
    longint status_seen[8];
    longint framing_errors;
    int latency_min;
    int latency_max;

    function new();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        ahead[slice] = new(3'(slice));
        behind[slice] = new(3'(slice));
      end
      num_counters = MIN_COUNTERS;
      tick_count = 0;
      cycle = 0;
      in_reset = 1;
      check_from = -1;
      results_seen = 0;
      foreach (status_seen[status])
        status_seen[status] = 0;
      framing_errors = 0;
      latency_min = 1 << 30;
      latency_max = 0;
      access = null;
      clear_registers();
    endfunction

    function void clear_registers();
      ctrl = '0;
      ctrl_either = 0;
      cfg_data = '0;
      cfg_either = '{0, 0};
      snapshot = '0;
      snapshot_known = 1;
      holding = '0;
      foreach (count_low[k]) begin
        count_low[k] = '0;
        count_span[k] = '0;
        count_either[k] = 0;
      end
      lagged_events.delete();
      foreach (framing_low[slice]) begin
        framing_low[slice] = '0;
        framing_span[slice] = '0;
      end
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        receiving[slice] = 0;
        pause_level[slice] = LEVEL_LOW;
        pause_unsure_until[slice] = 0;
      end
    endfunction

    // Cycle number of the cycle in progress
    function longint current_cycle();
      return in_reset ? 0 : cycle + 1;
    endfunction

    function int pin(int slice, longint tick);
      return pin_history[slice][tick % 64];
    endfunction

    function int status_now(int slice);
      return status_history[slice][(tick_count - 1) % 8];
    endfunction

    // One core cycle: the outputs it showed and the inputs it took
    function string tick(bit reset_n, logic [5:0] valid, logic [767:0] data, bit res_valid,
                         logic [63:0] res_data);
      string message;
      longint now;
      now = tick_count;
      message = "";

      // East port
      if (check_from >= 0 && now >= check_from)
        message = check_result(now, res_valid, res_data);

      // Reset and cycle count
      if (!reset_n) begin
        if (!in_reset || check_from < 0)
          enter_reset(now);
        in_reset = 1;
        drop_in_flight(now);
        if (access != null) begin
          if (now == access.start_tick)
            access.started_in_reset = 1;
          access.last_reset_tick = now;
          if (!access.reset_seen) begin
            access.reset_seen = 1;
            access.upper_at_reset = upper_bound(access);
          end
        end
      end else begin
        cycle = in_reset ? 0 : cycle + 1;
        in_reset = 0;
      end

      // Pause pins, then the west port
      track_pause(now, reset_n);
      for (int slice = 0; slice < NUM_SLICES; slice++)
        take_beat(slice, now, reset_n, valid[slice], data[128 * slice +: 128]);

      // Delayed events
      retire_events(now);
      tick_count++;
      return message;
    endfunction

    function void enter_reset(longint now);
      // Writes that completed before the reset reach both tables
      while (settling.size() > 0) begin
        cls_settling_write write_entry;
        write_entry = settling.pop_front();
        behind[write_entry.slice].cfg_write(write_entry.address, write_entry.data,
                                            write_entry.paused);
      end
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        ahead[slice].reset();
        behind[slice].reset();
      end
      clear_registers();
      if (check_from < 0)
        check_from = now + 2;
    endfunction

    // A header's result appears only if the reset stays high in cycles c0 to
    // c0 + 45, c0 + 47 and c0 + 48
    function void drop_in_flight(longint now);
      longint doomed[$];
      foreach (pending[due]) begin
        longint start;
        start = pending[due].start_tick;
        if (now >= start && now <= start + 48 && now != start + 46)
          doomed.push_back(due);
      end
      foreach (doomed[i])
        pending.delete(doomed[i]);
    endfunction

    function string check_result(longint now, bit res_valid, logic [63:0] res_data);
      cls_expected_result expected;
      string message;
      message = "";

      if (!res_valid) begin
        if (pending.exists(now)) begin
          expected = pending[now];
          message = $sformatf("no result in cycle %0d for the slice %0d header of timestamp %0d",
                              now, expected.slice, expected.timestamp);
          pending.delete(now);
        end
        return message;
      end

      results_seen++;
      status_seen[res_data[63:61]]++;
      if (pending.exists(now)) begin
        expected = pending[now];
        pending.delete(now);
        note_latency(int'(now - expected.start_tick));
        if (!expected.accepts(res_data))
          message = $sformatf("result of slice %0d, timestamp %0d: got %s, expected %s",
                              expected.slice, expected.timestamp, cls_result_text(res_data),
                              expected.text());
      end else begin
        message = $sformatf("unexpected result in cycle %0d: %s", now, cls_result_text(res_data));
        foreach (pending[due])
          if (pending[due].slice == int'(res_data[60:58]) &&
              pending[due].timestamp == res_data[31:0]) begin
            note_latency(int'(now - pending[due].start_tick));
            message = $sformatf("%s, latency %0d instead of %0d", message,
                                now - pending[due].start_tick, TOP_LATENCY);
          end
      end

      // Count classified actions as they leave
      if (!in_reset && is_classified(res_data) && int'(res_data[39:32]) < MAX_COUNTERS) begin
        count_span[res_data[39:32]]++;
        count_other_span[res_data[39:32]]++;
        lagged_events.push_back('{now + COUNT_LAG, 1'b0, int'(res_data[39:32])});
      end
      return message;
    endfunction

    function void note_latency(int latency);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    endfunction

    // ctl_pause and sts_paused as the slices see and show them
    function void track_pause(longint now, bit reset_n);
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        int level;
        longint low_tick;
        longint not_high_tick;
        if (!reset_n)
          level = LEVEL_LOW;
        else if (now < pause_unsure_until[slice])
          level = LEVEL_EITHER;
        else
          level = pause_level[slice];
        pin_history[slice][now % 64] = level;

        // Latest cycles so far with the pin low, and with it not surely high
        low_tick = (now == 0) ? -1 : last_low[slice][(now - 1) % 8];
        not_high_tick = (now == 0) ? -1 : last_not_high[slice][(now - 1) % 8];
        if (level == LEVEL_LOW)
          low_tick = now;
        if (level != LEVEL_HIGH)
          not_high_tick = now;
        last_low[slice][now % 8] = low_tick;
        last_not_high[slice][now % 8] = not_high_tick;

        // High when the pin was high in each of cycles t - 50 to t - 3
        if (now < 3 || last_low[slice][(now - 3) % 8] >= now - 50)
          level = LEVEL_LOW;
        else if (last_not_high[slice][(now - 3) % 8] < now - 50)
          level = LEVEL_HIGH;
        else
          level = LEVEL_EITHER;
        status_history[slice][now % 8] = level;
        if (access != null)
          note_status(slice, level);
      end
    endfunction

    function void note_status(int slice, int level);
      if (level != LEVEL_LOW)
        access.status_high_seen[slice] = 1;
      if (level != LEVEL_HIGH)
        access.status_low_seen[slice] = 1;
    endfunction

    function void take_beat(int slice, longint now, bit reset_n, bit valid, logic [127:0] beat);
      if (!reset_n) begin
        receiving[slice] = 0;
        return;
      end

      // Beats 1 to 7 of a header in progress
      if (receiving[slice]) begin
        if (valid) begin
          header[slice][128 * beats_taken[slice] +: 128] = beat;
          beats_taken[slice]++;
          if (beats_taken[slice] == 8) begin
            receiving[slice] = 0;
            expect_result(slice, 0);
          end
        end else begin
          receiving[slice] = 0;
          expect_result(slice, 1);
        end
        return;
      end

      // A new header only in the slice's own phase
      if (!valid)
        return;
      if (cycle % 8 == slice) begin
        receiving[slice] = 1;
        beats_taken[slice] = 1;
        header[slice] = '0;
        header[slice][127:0] = beat;
        start_tick[slice] = now;
        start_cycle[slice] = cycle;
        start_pause[slice] = pin(slice, now);
      end else begin
        framing_errors++;
        framing_span[slice]++;
        lagged_events.push_back('{now + FRAMING_LAG, 1'b1, slice});
      end
    endfunction

    function void expect_result(int slice, bit short_header);
      cls_expected_result expected;
      logic [31:0] timestamp;
      logic [63:0] result;
      timestamp = start_cycle[slice][31:0];
      expected = new;
      expected.slice = slice;
      expected.start_tick = start_tick[slice];
      expected.timestamp = timestamp;

      // Status precedence of a short, paused header is not fixed
      if (short_header) begin
        expected.choices.push_back(behind[slice].short_result(timestamp));
        if (start_pause[slice] != LEVEL_LOW)
          expected.choices.push_back(behind[slice].paused_result(timestamp));
      end else begin
        if (start_pause[slice] != LEVEL_HIGH) begin
          expected.choices.push_back(behind[slice].classify(header[slice], timestamp));
          result = ahead[slice].classify(header[slice], timestamp);
          if (!expected.accepts(result))
            expected.choices.push_back(result);
        end
        if (start_pause[slice] != LEVEL_LOW)
          expected.choices.push_back(behind[slice].paused_result(timestamp));
      end
      pending[start_tick[slice] + TOP_LATENCY] = expected;
    endfunction

    function void retire_events(longint now);
      lagged_event_t kept[$];
      foreach (lagged_events[i]) begin
        lagged_event_t event_entry;
        event_entry = lagged_events[i];
        if (event_entry.due > now)
          kept.push_back(event_entry);
        else if (event_entry.framing) begin
          framing_low[event_entry.index]++;
          framing_span[event_entry.index]--;
        end else begin
          count_low[event_entry.index]++;
          count_span[event_entry.index]--;
          count_other_low[event_entry.index]++;
          count_other_span[event_entry.index]--;
        end
      end
      lagged_events = kept;
      while (settling.size() > 0 && settling[0].due <= now) begin
        cls_settling_write write_entry;
        write_entry = settling.pop_front();
        behind[write_entry.slice].cfg_write(write_entry.address, write_entry.data,
                                            write_entry.paused);
      end
    endfunction

    // Upper bound of a counting register
    function logic [39:0] upper_bound(cls_access current);
      case (current.kind)
        KIND_COUNT_LO, KIND_COUNT_HI: return count_low[current.index] + count_span[current.index];
        KIND_FRAMING: return framing_low[current.index] + framing_span[current.index];
        KIND_TIME: return 40'(in_reset ? 0 : cycle);
        default: return '0;
      endcase
    endfunction

    function bit cfg_command_allowed(logic [31:0] command);
      int slice;
      slice = int'(command[14:12]);
      if (slice >= NUM_SLICES)
        return 0;
      return !command[11] || status_now(slice) == LEVEL_HIGH;
    endfunction

    // Edge S may follow the end of the setup phase by up to edge_delay cycles
    function void begin_access(logic [15:0] address, bit write, logic [31:0] wdata,
                               int edge_delay);
      access = new;
      access.edge_delay = edge_delay;
      access.address = address;
      access.write = write;
      access.wdata = wdata;
      access.kind = decode_offset(address, num_counters, access.index);
      // Whether the cycle in progress is in reset shows when it completes
      access.start_tick = tick_count;
      access.started_in_reset = 0;
      access.reset_seen = 0;
      access.last_reset_tick = -1;
      access.ahead_applied = 0;
      access.upper_at_reset = '0;

      // Status as far back as a read may reach
      for (int slice = 0; slice < NUM_SLICES; slice++)
        for (int back = 1; back <= STATUS_LAG; back++)
          if (tick_count - back >= 0)
            note_status(slice, status_history[slice][(tick_count - back) % 8]);

      case (access.kind)
        KIND_CTRL: access.prior = {26'd0, ctrl};
        KIND_TIME: access.lower = 40'(in_reset ? 0 : cycle);
        KIND_FRAMING: access.lower = framing_low[access.index];
        KIND_CFG_DATA_LO: access.prior = cfg_data[31:0];
        KIND_CFG_DATA_HI: access.prior = cfg_data[63:32];
        KIND_COUNT_LO: begin
          access.lower = count_low[access.index];
          access.other_lower = count_other_low[access.index];
        end
        KIND_COUNT_HI: begin
          access.lower = count_low[access.index];
          access.prior = {24'd0, snapshot};
        end
        default: access.prior = '0;
      endcase

      // Effects that a lookup or a pin may show before the access ends
      if (write && access.kind == KIND_CTRL)
        for (int slice = 0; slice < NUM_SLICES; slice++)
          if (wdata[slice] != ctrl[slice])
            pause_unsure_until[slice] = 64'h7FFF_FFFF_FFFF_FFFF;
      if (write && access.kind == KIND_CFG_CMD && cfg_command_allowed(wdata)) begin
        ahead[wdata[14:12]].cfg_write(wdata[11:0], cfg_data, wdata[11]);
        access.ahead_applied = 1;
      end
    endfunction

    function int expected_error(cls_access current);
      bit write;
      write = current.write;

      // A core reset during the access: the error is always allowed, and it is
      // the only outcome while the core domain stays in reset
      if (current.started_in_reset && in_reset)
        return 1;

      case (current.kind)
        KIND_UNMAPPED: return 1;
        KIND_STATUS, KIND_TIME: return write ? 1 : 0;
        KIND_CFG_CMD: begin
          int slice;
          if (!write)
            return 1;
          slice = int'(current.wdata[14:12]);
          if (slice >= NUM_SLICES)
            return 1;
          if (!current.wdata[11])
            return 0;
          if (!current.status_low_seen[slice])
            return 0;
          if (!current.status_high_seen[slice])
            return 1;
          return LEVEL_EITHER;
        end
        default: return 0;
      endcase
    endfunction

    // Completion of the access in flight; returns what was wrong with it
    function string end_access(bit slverr, logic [31:0] rdata);
      string message;
      int error;
      cls_access current;
      current = access;
      access = null;
      message = "";

      error = expected_error(current);
      if (current.reset_seen && !(current.started_in_reset && in_reset))
        error = slverr ? 1 : error;
      if (error != LEVEL_EITHER && int'(slverr) != error) begin
        message = $sformatf("%s of offset 0x%04h ended with %s, expected %s",
                            current.write ? "write" : "read", current.address,
                            slverr ? "PSLVERR" : "OKAY", error ? "PSLVERR" : "OKAY");
        settle_pause(current, 0);
        return message;
      end

      // Nothing happens on an error, and a reset has undone any effect
      if (slverr) begin
        settle_pause(current, 0);
        return message;
      end

      // A reset that ends within three core cycles after the latest edge S
      // may also let it be served normally after the reset
      if (current.reset_seen && !in_reset
          && current.last_reset_tick <= current.start_tick + current.edge_delay + 3) begin
        if (!current.write) begin
          message = check_read_before_reset(current, rdata);
          if (message != "")
            message = check_read(current, rdata);
          return message;
        end
        return write_maybe_done(current);
      end
      if (current.reset_seen) begin
        settle_pause(current, 0);
        if (!current.write)
          message = check_read_before_reset(current, rdata);
        else if (current.kind == KIND_CFG_CMD)
          message = "the model does not follow a configuration command that meets a core reset";
        return message;
      end

      if (current.write)
        apply_write(current);
      else
        message = check_read(current, rdata);
      return message;
    endfunction

    // A reset has already set every pin low and certain
    function void settle_pause(cls_access current, bit written);
      if (current.kind != KIND_CTRL || !current.write)
        return;
      for (int slice = 0; slice < NUM_SLICES; slice++)
        if (pause_unsure_until[slice] > tick_count + PAUSE_SETTLE) begin
          if (written)
            pause_level[slice] = current.wdata[slice];
          pause_unsure_until[slice] = tick_count + PAUSE_SETTLE;
        end
    endfunction

    function void apply_write(cls_access current);
      logic [39:0] upper;
      logic [39:0] window;
      int k;
      k = current.index;
      upper = upper_bound(current);
      case (current.kind)
        KIND_CTRL: begin
          settle_pause(current, 1);
          ctrl = current.wdata[5:0];
          ctrl_either = 0;
        end
        KIND_FRAMING: begin
          framing_low[k] = '0;
          framing_span[k] = upper[31:0] - current.lower[31:0];
          drop_events(1, k);
        end
        KIND_CFG_DATA_LO: begin
          cfg_data[31:0] = current.wdata;
          cfg_either[0] = 0;
        end
        KIND_CFG_DATA_HI: begin
          cfg_data[63:32] = current.wdata;
          cfg_either[1] = 0;
        end
        KIND_CFG_CMD: begin
          cls_settling_write write_entry;
          write_entry = new;
          write_entry.due = tick_count + WRITE_SETTLE;
          write_entry.slice = int'(current.wdata[14:12]);
          write_entry.address = current.wdata[11:0];
          write_entry.data = cfg_data;
          write_entry.paused = current.wdata[11];
          settling.push_back(write_entry);
          if (!current.ahead_applied)
            ahead[write_entry.slice].cfg_write(write_entry.address, write_entry.data, 1);
        end

        // Load all 40 bits at once. Increments seen since the access began
        // may land after the load or be lost to it.
        KIND_COUNT_LO: begin
          window = upper - current.lower;
          count_low[k] = {holding, current.wdata};
          count_span[k] = window;
          count_either[k] = 0;
          holding = '0;
          drop_events(0, k);
        end

        // Only the shared holding register changes
        KIND_COUNT_HI:
          holding = current.wdata[7:0];
        default: ;
      endcase
    endfunction

    function void drop_events(bit framing, int index);
      lagged_event_t kept[$];
      foreach (lagged_events[i])
        if (lagged_events[i].framing != framing || lagged_events[i].index != index)
          kept.push_back(lagged_events[i]);
      lagged_events = kept;
    endfunction

    function string mismatch(cls_access current, logic [31:0] rdata, string expected);
      return $sformatf("read of offset 0x%04h returned 0x%08h, expected %s", current.address, rdata,
                       expected);
    endfunction

    function string check_read(cls_access current, logic [31:0] rdata);
      logic [39:0] upper;
      logic [39:0] value;
      int k;
      k = current.index;
      upper = upper_bound(current);
      case (current.kind)
        KIND_CTRL: begin
          if (ctrl_either && rdata === {26'd0, ctrl_other})
            ctrl = ctrl_other;
          if (rdata !== {26'd0, ctrl})
            return mismatch(current, rdata, $sformatf("0x%08h", {26'd0, ctrl}));
          if (ctrl_either)
            for (int slice = 0; slice < NUM_SLICES; slice++)
              if (pause_unsure_until[slice] > tick_count + PAUSE_SETTLE) begin
                pause_level[slice] = ctrl[slice];
                pause_unsure_until[slice] = tick_count + PAUSE_SETTLE;
              end
          ctrl_either = 0;
        end
        KIND_STATUS: begin
          if (rdata[31:NUM_SLICES] !== '0)
            return mismatch(current, rdata, "zeros above bit 5");
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            if (rdata[slice] && !current.status_high_seen[slice])
              return mismatch(current, rdata, $sformatf("bit %0d low (slice not drained)", slice));
            if (!rdata[slice] && !current.status_low_seen[slice])
              return mismatch(current, rdata, $sformatf("bit %0d high (slice paused)", slice));
          end
        end
        KIND_TIME:
          if (rdata < current.lower[31:0] || rdata > upper[31:0])
            return mismatch(current, rdata, $sformatf("%0d to %0d", current.lower, upper));
        KIND_DROPS:
          if (rdata !== '0)
            return mismatch(current, rdata, "0");
        KIND_FRAMING:
          if (rdata - current.lower[31:0] > upper[31:0] - current.lower[31:0])
            return mismatch(current, rdata, $sformatf("%0d to %0d", current.lower[31:0],
                                                      upper[31:0]));
        KIND_CFG_DATA_LO, KIND_CFG_DATA_HI: begin
          int half;
          half = (current.kind == KIND_CFG_DATA_HI) ? 1 : 0;
          if (cfg_either[half] && rdata === cfg_other[half]) begin
            cfg_data[32 * half +: 32] = rdata;
            cfg_either[half] = 0;
          end
          if (rdata !== cfg_data[32 * half +: 32])
            return mismatch(current, rdata, $sformatf("0x%08h", cfg_data[32 * half +: 32]));
          cfg_either[half] = 0;
        end
        KIND_COUNT_LO: begin
          bit fits;
          bit fits_other;
          logic [39:0] other;
          logic [39:0] other_upper;
          value = current.lower + 40'(rdata - current.lower[31:0]);
          fits = above40(value, current.lower) <= above40(upper, current.lower);

          // A write that may have been performed leaves a second range
          fits_other = 0;
          if (count_either[k]) begin
            other = current.other_lower + 40'(rdata - current.other_lower[31:0]);
            other_upper = count_other_low[k] + count_other_span[k];
            fits_other = above40(other, current.other_lower)
                           <= above40(other_upper, current.other_lower);
          end
          if (!fits && !fits_other) begin
            string expected;
            expected = $sformatf("counter %0d within 0x%010h to 0x%010h", k, current.lower, upper);
            if (count_either[k])
              expected = $sformatf("%s or 0x%010h to 0x%010h", expected, current.other_lower,
                                   other_upper);
            return mismatch(current, rdata, expected);
          end
          if (fits_other && !fits) begin
            count_low[k] = count_other_low[k];
            count_span[k] = count_other_span[k];
            value = other;
          end
          snapshot = value[39:32];
          snapshot_known = !(fits && fits_other) || other[39:32] == value[39:32];
          if (fits != fits_other)
            count_either[k] = 0;
        end
        KIND_COUNT_HI:
          if (snapshot_known && rdata !== {24'd0, snapshot})
            return mismatch(current, rdata, $sformatf("the snapshot 0x%02h", snapshot));
          else if (rdata[31:8] !== '0)
            return mismatch(current, rdata, "zeros above bit 7");
        default: ;
      endcase
      return "";
    endfunction

    // An OKAY read that met a core reset was performed before it
    function string check_read_before_reset(cls_access current, logic [31:0] rdata);
      case (current.kind)
        KIND_CTRL, KIND_CFG_DATA_LO, KIND_CFG_DATA_HI, KIND_COUNT_HI:
          if (rdata !== current.prior)
            return mismatch(current, rdata, $sformatf("0x%08h from before the reset",
                                                      current.prior));
        KIND_DROPS:
          if (rdata !== '0)
            return mismatch(current, rdata, "0");
        KIND_TIME, KIND_FRAMING, KIND_COUNT_LO:
          if (rdata - current.lower[31:0] > current.upper_at_reset[31:0] - current.lower[31:0])
            return mismatch(current, rdata, $sformatf("%0d to %0d from before the reset",
                                                      current.lower[31:0],
                                                      current.upper_at_reset[31:0]));
        default: ;
      endcase
      return "";
    endfunction

    // The APB reset cut the access in flight: its effect happened at most once
    function string cut_access();
      cls_access current;
      current = access;
      access = null;
      if (current == null)
        return "";
      if (!current.write) begin
        if (current.kind == KIND_COUNT_LO)
          snapshot_known = 0;
        return "";
      end

      // A cut command stays in the tables ahead and never settles, so that a
      // lookup may see the tables with or without it
      if (current.kind == KIND_CFG_CMD)
        return "";
      return write_maybe_done(current);
    endfunction

    // A write that may or may not have taken effect
    function string write_maybe_done(cls_access current);
      case (current.kind)
        KIND_CFG_DATA_LO, KIND_CFG_DATA_HI: begin
          int half;
          half = (current.kind == KIND_CFG_DATA_HI) ? 1 : 0;
          if (current.wdata !== cfg_data[32 * half +: 32]) begin
            cfg_either[half] = 1;
            cfg_other[half] = current.wdata;
          end
        end
        KIND_DROPS, KIND_STATUS, KIND_TIME, KIND_UNMAPPED: ;

        // The pins that the write would change stay uncertain until CTRL is
        // read or written again
        KIND_CTRL:
          if (current.wdata[5:0] !== ctrl) begin
            ctrl_either = 1;
            ctrl_other = current.wdata[5:0];
            for (int slice = 0; slice < NUM_SLICES; slice++)
              if (current.wdata[slice] != ctrl[slice])
                pause_unsure_until[slice] = 64'h7FFF_FFFF_FFFF_FFFF;
          end
        KIND_FRAMING: begin
          framing_span[current.index] = framing_low[current.index] + framing_span[current.index];
          framing_low[current.index] = '0;
          drop_events(1, current.index);
        end

        // The counter as it stands, or the written value with the increments
        // since the access began, or since the reset that met it
        KIND_COUNT_LO: begin
          logic [39:0] window;
          if (holding !== '0 || count_either[current.index])
            return $sformatf("the model does not follow a write of offset 0x%04h %s",
                             current.address, "that may have taken effect a second way");
          drop_events(0, current.index);
          window = upper_bound(current);
          if (!current.reset_seen)
            window = above40(window, current.lower);
          count_either[current.index] = 1;
          count_other_low[current.index] = {holding, current.wdata};
          count_other_span[current.index] = window;
        end
        default: return $sformatf("the model does not follow a write of offset 0x%04h %s",
                                  current.address, "that may have taken effect");
      endcase
      return "";
    endfunction

    function bit idle();
      return pending.size() == 0 && settling.size() == 0;
    endfunction
  endclass

endpackage
