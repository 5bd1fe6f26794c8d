`timescale 1ns/1ps

interface eva_tb_pins;
  logic         uclk = 0;
  logic         evclk = 0;
  logic         rclk = 0;
  logic         scan_clk = 0;
  logic         uclk_rst_n = 0;
  logic         evclk_rst_n = 0;
  logic         rclk_rst_n = 0;
  logic [383:0] ev_data = 0;
  logic [15:0]  ev_valid = 0;
  logic [15:0]  ev_credit;
  logic [15:0]  trig_irq;
  logic [15:0]  trig_ack = 0;
  logic [31:0]  trig_record;
  logic         trig_record_valid;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [39:0]  time_gray = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;
endinterface

package eva_bench_pkg;
  import eva_model_pkg::*;

  // Every task carries a no_inline_task pragma. Inlined into the test sequences, the tasks made
  // one coroutine of some 160,000 lines, and the simulator's build took minutes.
  class eva_bench;
    virtual eva_tb_pins pins;

    function new(virtual eva_tb_pins pins);
      this.pins = pins;
      clear_state();
    endfunction

    // RUN CONTROL
    string test_name;
    int    seed;
    int    errors;
    real   watchdog_ns = 200000.0;
    localparam int ERROR_LIMIT = 12;

    bit finished;

    function void finish_run();
      if (finished) return;
      finished = 1;
      if (latency_late > 1) $display("[%0t] %0d records in all came too late", $time, latency_late);
      if (latency_worst > 0) $display("[%0t] longest stamp-to-record lag %0d steps", $time, latency_worst);
      $display("[%0t] %s: %0d error(s), %0d records, %0d events sent, %0d register accesses",
               $time, test_name, errors, records_seen, sent_total, accesses);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endfunction

    function void fail(string text);
      if (finished) return;
      errors++;
      $display("[%0t] ERROR %s: %s", $time, test_name, text);
      if (errors >= ERROR_LIMIT) finish_run();
    endfunction

    function void note(string text);
      $display("[%0t] %s", $time, text);
    endfunction

    bit verbose;

    function void trace(string text);
      if (verbose) $display("[%0t] %s", $time, text);
    endfunction

    // RANDOM NUMBERS
    bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function int unsigned random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int unsigned random_below(int unsigned limit);
      if (limit == 0) return 0;
      return random() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return random_below(100) < percent;
    endfunction

    // CLOCKS
    real uclk_period = 0.9375;
    localparam real EVCLK_PERIOD = 1.25;
    localparam real RCLK_PERIOD = 5.0;
    localparam real SCAN_PERIOD = 10.0;
    localparam real UCLK_PHASE = 0.15;   // keeps uclk edges off the time-base changes
    localparam real RCLK_PHASE = 0.35;
    localparam real SAMPLE_DELAY = 0.1;
    localparam real RCLK_DELAY = 0.5;

    longint ev_edge;
    longint u_edge;
    longint r_edge;
    bit     functional_stopped;   // uclk, evclk and rclk held low
    bit     scan_clock_stopped;
    bit     uclk_stopped;         // one functional clock held low, the others running
    bit     rclk_stopped;


    task wait_evclk(int cycles);
      /* verilator no_inline_task */
      repeat (cycles) @(posedge pins.evclk);
      #(SAMPLE_DELAY);
    endtask

    task wait_uclk(int cycles);
      /* verilator no_inline_task */
      repeat (cycles) @(posedge pins.uclk);
      #(SAMPLE_DELAY);
    endtask

    task wait_rclk(int cycles);
      /* verilator no_inline_task */
      repeat (cycles) @(posedge pins.rclk);
      #(RCLK_DELAY);
    endtask

    // TIME BASE
    // The time changes at the falling evclk edge, half a cycle away from every rising edge
    // that samples it, so each stamp is known exactly.
    bit [63:0] time_now;
    int        time_every = 1;        // evclk cycles per step, 0 holds the time
    int        time_count;
    bit [63:0] time_stop_at = '1;     // the time holds when it reaches this value

    function void time_tick();
      if (time_every > 0 && time_now != time_stop_at) begin
        time_count++;
        if (time_count >= time_every) begin
          time_count = 0;
          set_time(time_now + 1);
        end
      end
    endfunction

    function void set_time(bit [63:0] value);
      time_now = value;
      pins.time_gray = to_gray(time_now[39:0]);
    endfunction

    task hold_time();
      /* verilator no_inline_task */
      time_every = 0;
      wait_evclk(6);
    endtask

    task run_time(int every = 1);
      /* verilator no_inline_task */
      time_stop_at = '1;
      time_every = every;
    endtask

    // Steps the time by exactly count steps, then holds it long enough for every stamp to see it
    task step_time(int count);
      /* verilator no_inline_task */
      time_stop_at = time_now + 64'(count);
      time_every = 1;
      while (time_now != time_stop_at) @(posedge pins.evclk);
      time_every = 0;
      time_stop_at = '1;
      wait_evclk(6);
    endtask

    // MODEL AND SCOREBOARD
    eva_merge_model   merge;
    eva_matcher_model matcher[MAX_MATCH];
    eva_trigger_model triggers;
    int               n_match = 4;
    bit               model_live = 1;   // every sent packet is scored exactly
    bit               matcher_loose[MAX_MATCH];   // counts followed as held values only
    bit [31:0]        expected_records[$];
    bit [39:0]        expected_stamps[$];
    int               latency_limit;     // steps from a stamp to its record, 0 while the merge may be backlogged
    int               latency_worst;
    int               latency_late;      // records over the limit since the bound was last set
    bit [31:0]        dut_records[$];
    int unsigned      expected_merged;
    int unsigned      records_seen;
    int unsigned      records_matched;
    eva_event_t       sent_log[$];       // kept for records that arrive while the model has lost track
    bit [31:0]        loose_previous;
    bit               loose_previous_valid;
    bit [15:0]        horizon = 32;

    function void score_event(eva_event_t item);
      bit [5:0] crossings;
      crossings = 0;
      for (int m = 0; m < n_match; m++) begin
        if (matcher[m].process(item)) crossings[m] = 1;
      end
      expected_merged++;
      if (crossings != 0) begin
        expected_records.push_back(make_record(item.core, crossings, item.packet[23:16], item.stamp));
        expected_stamps.push_back(item.stamp);
      end
    endfunction

    function void compare_records();
      while (expected_records.size() > 0 && dut_records.size() > 0) begin
        bit [31:0] expected;
        bit [31:0] actual;
        bit [39:0] lag;
        expected = expected_records.pop_front();
        actual = dut_records.pop_front();
        lag = time_now[39:0] - expected_stamps.pop_front();
        if (expected !== actual) begin
          fail($sformatf("trigger record %0d: expected %s, got %s", records_matched, record_text(expected), record_text(actual)));
        end
        trace($sformatf("record %s lag %0d steps horizon %0d", record_text(actual), lag, horizon));
        if (latency_limit > 0) begin
          if (lag > 40'(latency_limit)) begin
            if (latency_late == 0) begin
              fail($sformatf("record %s came %0d steps after its stamp, limit %0d", record_text(actual), lag, latency_limit));
            end
            latency_late++;
          end
          if (int'(lag) > latency_worst) latency_worst = int'(lag);
        end
        records_matched++;
      end
    endfunction

    // While the model has lost track (after an evclk or uclk reset in traffic) a record must
    // still belong to a packet that was sent, and records must stay in merge order.
    function void loose_record(bit [31:0] record);
      bit found;
      found = 0;
      foreach (sent_log[position]) begin
        if (sent_log[position].core == int'(record[31:28]) && sent_log[position].packet[23:16] == record[21:14]
            && sent_log[position].stamp[13:0] == record[13:0]) begin
          found = 1;
          break;
        end
      end
      if (!found) fail($sformatf("record of no sent packet: %s", record_text(record)));
      if (record[27:22] == 0 || (n_match < 6 && (record[27:22] >> n_match) != 0)) begin
        fail($sformatf("record with bad crossing bits: %s", record_text(record)));
      end
      if (loose_previous_valid) begin
        bit [13:0] difference;
        difference = record[13:0] - loose_previous[13:0];
        if (difference[13] || (difference == 0 && record[31:28] < loose_previous[31:28])) begin
          fail($sformatf("records out of merge order: %s after %s", record_text(record), record_text(loose_previous)));
        end
      end
      loose_previous = record;
      loose_previous_valid = 1;
    endfunction

    function void enter_loose();
      model_live = 0;
      merge.flush();
      expected_records.delete();
      expected_stamps.delete();
      dut_records.delete();
      loose_previous_valid = 0;
    endfunction

    // EVENT INGRESS
    int        credits[CORES];
    bit        cores_in_reset = 1;
    int        core_release_delay[CORES];  // evclk cycles from the block's release to the core's own
    longint    core_release_edge[CORES];   // the core ignores credit pulses up to this edge
    bit        traffic_on;
    int        send_rate[CORES];          // out of 256, per cycle while holding a credit
    bit        break_rule[CORES];         // sends without a credit
    bit        drop_marked[CORES];        // such packets find the queue full
    int        expected_drops[CORES];
    bit        credit_unchecked[CORES];   // a core that broke the rule has no defined credit count
    bit [23:0] directed[CORES][$];
    bit [7:0]  id_pool[$];
    int        delta_limit = 15;
    int        serial;
    int unsigned sent_total;
    int unsigned sent_count[CORES];
    int unsigned starved[CORES];        // cycles in which a full-rate core held no credit
    longint    first_credit_edge[CORES];
    bit [39:0] stamp_history[8];
    real       credit_quiet_from = -1.0;  // no credit pulse may be registered in this time window
    real       credit_quiet_to = -1.0;
    real       send_time_log[$];          // load edge time of every packet, for the flush bounds
    int        send_core_log[$];

    function bit [23:0] random_packet();
      bit [7:0] id;
      if (id_pool.size() > 0) id = id_pool[random_below(id_pool.size())];
      else id = 8'(random());
      return make_packet(id, 12'(random_below(delta_limit + 1)), 4'(random()));
    endfunction

    function void evclk_cycle();
      bit [15:0]  valid;
      bit [383:0] data;
      real        load_time;
      stamp_history[ev_edge[2:0]] = time_now[39:0];

      // credits registered at this edge
      for (int c = 0; c < CORES; c++) begin
        if (pins.ev_credit[c] === 1'b1) begin
          if ($realtime - SAMPLE_DELAY >= credit_quiet_from && $realtime - SAMPLE_DELAY <= credit_quiet_to) begin
            fail($sformatf("credit to core %0d at evclk edge %0d while the ingress must grant none", c, ev_edge));
          end
          if (!cores_in_reset && ev_edge > core_release_edge[c]) begin
            credits[c]++;
            if (credits[c] > 64 && !credit_unchecked[c]) fail($sformatf("core %0d holds %0d credits", c, credits[c]));
            if (first_credit_edge[c] < 0) first_credit_edge[c] = ev_edge;
          end
        end else if (pins.ev_credit[c] !== 1'b0 && ev_edge > 4) begin
          fail($sformatf("ev_credit[%0d] is %b", c, pins.ev_credit[c]));
        end
      end

      // packets loaded at the next edge; unused lanes carry noise
      valid = 0;
      for (int c = 0; c < CORES; c++) data[24 * c +: 24] = 24'(random());
      load_time = $realtime - SAMPLE_DELAY + EVCLK_PERIOD;
      if (!cores_in_reset) begin
        for (int c = 0; c < CORES; c++) begin
          bit        send;
          bit [23:0] packet;
          bit        allowed;
          send = 0;
          if (ev_edge < core_release_edge[c]) continue;
          allowed = credits[c] > 0 || break_rule[c];
          if (directed[c].size() > 0) begin
            if (allowed) begin
              packet = directed[c].pop_front();
              send = 1;
            end
          end else if (traffic_on && send_rate[c] == 256 && !allowed) begin
            starved[c]++;
          end else if (traffic_on && send_rate[c] > 0 && allowed && random_below(256) < send_rate[c]) begin
            packet = random_packet();
            send = 1;
          end
          if (send) begin
            eva_event_t item;
            bit dropped;
            dropped = 0;
            if (credits[c] > 0) begin
              credits[c]--;
            end else begin
              credit_unchecked[c] = 1;
              if (drop_marked[c]) begin
                dropped = 1;
                expected_drops[c]++;
              end
            end
            valid[c] = 1;
            data[24 * c +: 24] = packet;
            item.stamp = stamp_history[ev_edge[2:0] - 3'd3];
            item.core = c;
            item.packet = packet;
            item.serial = serial++;
            sent_total++;
            sent_count[c]++;
            sent_log.push_back(item);
            if (sent_log.size() > 6000) void'(sent_log.pop_front());
            send_time_log.push_back(load_time);
            send_core_log.push_back(c);
            if (send_time_log.size() > 6000) begin
              void'(send_time_log.pop_front());
              void'(send_core_log.pop_front());
            end
            if (model_live && !dropped) merge.push(item);
          end
        end
      end
      pins.ev_valid = valid;
      pins.ev_data = data;

      // no later packet can be stamped before stamp_history[edge - 2]
      if (model_live) begin
        eva_event_t merged[$];
        merge.release_before(stamp_history[ev_edge[2:0] - 3'd2], merged);
        foreach (merged[position]) score_event(merged[position]);
      end
    endfunction


    function void stop_traffic_settings();
      traffic_on = 0;
      for (int c = 0; c < CORES; c++) begin
        break_rule[c] = 0;
        drop_marked[c] = 0;
      end
    endfunction

    function void set_rates(int rate);
      for (int c = 0; c < CORES; c++) send_rate[c] = rate;
    endfunction

    task wait_directed_sent();
      /* verilator no_inline_task */
      int guard;
      guard = 0;
      for (int c = 0; c < CORES; c++) begin
        while (directed[c].size() > 0 && guard < 20000) begin
          wait_evclk(1);
          guard++;
        end
      end
      if (guard >= 20000) fail("directed packets were never sent (no credit)");
      wait_evclk(1);
    endtask

    // TRIGGER INTERFACE
    bit [15:0] ack_ring[4];
    int        ack_percent;
    bit [15:0] ack_force;        // acknowledged every cycle whatever the count
    int        ack_once[CORES];  // single acknowledges asked for by a test
    longint    u_reset_fall = 0;
    longint    u_reset_rise = -1;
    bit        u_pin_low = 1;

    function bit [15:0] choose_acks();
      bit [15:0] acks;
      bit [15:0] in_flight;
      in_flight = ack_ring[u_edge[1:0] - 2'd1];
      acks = ack_force;
      for (int c = 0; c < CORES; c++) begin
        int outstanding;
        outstanding = triggers.pending[c] - int'(in_flight[c]);
        if (ack_once[c] > 0 && outstanding > 0) begin
          acks[c] = 1;
          ack_once[c]--;
        end else if (ack_percent > 0 && outstanding > 0 && chance(ack_percent)) begin
          acks[c] = 1;
        end
      end
      return acks;
    endfunction

    function void uclk_cycle();
      bit        valid;
      bit [31:0] record;
      bit [15:0] lines;
      bit [15:0] acting;
      bit        settling;
      bit        in_reset;
      valid = pins.trig_record_valid;
      record = pins.trig_record;
      lines = pins.trig_irq;
      acting = ack_ring[u_edge[1:0] - 2'd2];    // sampled at the previous edge, acting at this one
      settling = u_edge <= u_reset_fall + 2;
      in_reset = !settling && (u_pin_low || u_edge <= u_reset_rise + 2);

      if (in_reset) begin
        if (pins.trig_record_valid !== 1'b0 || pins.trig_irq !== 16'd0) begin
          fail($sformatf("uclk in reset but trig_record_valid %b trig_irq %04h", pins.trig_record_valid, pins.trig_irq));
        end
        triggers.reset();
      end else if (!settling) begin
        if ($isunknown(pins.trig_record_valid) || $isunknown(pins.trig_irq)) begin
          fail("trigger outputs unknown");
        end
        triggers.step(valid, int'(record[31:28]), acting);
        if (lines !== triggers.irq()) begin
          fail($sformatf("trig_irq %04h, expected %04h (record valid %b core %0d, acknowledges %04h)",
                         lines, triggers.irq(), valid, record[31:28], acting));
        end
      end

      if (valid === 1'b1 && !in_reset && !settling) begin
        records_seen++;
        if (model_live) begin
          dut_records.push_back(record);
          compare_records();
        end else begin
          loose_record(record);
        end
      end

      begin
        bit [15:0] acks;
        acks = in_reset || settling ? ack_force : choose_acks();
        pins.trig_ack = acks;
        ack_ring[u_edge[1:0]] = acks;
      end
    endfunction


    // REGISTER PORT
    int unsigned accesses;
    localparam int REG_TIMEOUT = 120;   // rclk cycles, beyond a counter read that waits 64 uclk cycles
    bit          reg_monitor_on;
    bit          reg_req_previous;
    bit          reg_ack_previous;
    longint      r_reset_fall = -100;
    longint      r_reset_rise = -100;
    bit          r_pin_low = 1;
    bit          ack_settling;       // from an rclk reset until reg_ack is seen low after it
    real         last_access_start;
    real         last_ack_time;

    // reg_ack rises only for a raised request. After an rclk reset it is judged again once seen low.
    function void reg_monitor();
      if (reg_monitor_on) begin
        if (ack_settling) begin
          if (!r_pin_low && pins.reg_ack === 1'b0) ack_settling = 0;
        end else if (pins.reg_ack === 1'b1 && !reg_ack_previous && !reg_req_previous) begin
          fail("reg_ack rose with no request raised");
        end else if ($isunknown(pins.reg_ack)) begin
          fail("reg_ack unknown");
        end
      end
      reg_ack_previous = pins.reg_ack === 1'b1;
      reg_req_previous = pins.reg_req;
    endfunction

    // A registered master starts a request one cycle after it sees reg_ack low
    task wait_ack_low();
      /* verilator no_inline_task */
      int waited;
      waited = 0;
      if (pins.reg_ack === 1'b0) return;
      while (pins.reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
        wait_rclk(1);
        waited++;
      end
      if (pins.reg_ack !== 1'b0) fail("reg_ack never falls");
      wait_rclk(1);
    endtask

    // Tickets keep the port fair between the main sequence and the background readout
    int unsigned port_ticket;
    int unsigned port_serving;

    task port_acquire();
      /* verilator no_inline_task */
      int unsigned ticket;
      ticket = port_ticket++;
      while (port_serving != ticket) @(posedge pins.rclk);
    endtask

    task port_release();
      /* verilator no_inline_task */
      port_serving++;
    endtask

    // One four-phase access by a registered master; ok is 0 when no acknowledge came
    task reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                    output bit [31:0] result, output bit ok);
      /* verilator no_inline_task */
      port_acquire();
      reg_access_held(write, address, data, result, ok);
      port_release();
    endtask

    task reg_access_held(input bit write, input bit [15:0] address, input bit [31:0] data,
                         output bit [31:0] result, output bit ok);
      /* verilator no_inline_task */
      int waited;
      ok = 1;
      result = 0;
      wait_rclk(1);
      wait_ack_low();
      last_access_start = $realtime;
      pins.reg_write = write;
      pins.reg_addr = address;
      pins.reg_wdata = data;
      pins.reg_req = 1;
      accesses++;
      trace($sformatf("%s 0x%04h data 0x%08h", write ? "write" : "read", address, data));
      waited = 0;
      do begin
        wait_rclk(1);
        waited++;
      end while (pins.reg_ack !== 1'b1 && waited < REG_TIMEOUT);
      if (pins.reg_ack !== 1'b1) begin
        fail($sformatf("no acknowledge for %s of 0x%04h", write ? "write" : "read", address));
        ok = 0;
      end
      last_ack_time = $realtime;
      result = pins.reg_rdata;
      trace($sformatf("  -> 0x%08h", result));
      pins.reg_req = 0;
      pins.reg_wdata = random();
      waited = 0;
      do begin
        wait_rclk(1);
        waited++;
        if (pins.reg_ack === 1'b1 && pins.reg_rdata !== result) begin
          fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", result, pins.reg_rdata));
        end
      end while (pins.reg_ack !== 1'b0 && waited < REG_TIMEOUT);
      if (pins.reg_ack !== 1'b0) fail($sformatf("reg_ack stuck high after the access of 0x%04h", address));
    endtask

    task reg_write32(bit [15:0] address, bit [31:0] data);
      /* verilator no_inline_task */
      bit [31:0] ignored;
      bit ok;
      reg_access(1, address, data, ignored, ok);
    endtask

    task reg_read32(bit [15:0] address, output bit [31:0] data);
      /* verilator no_inline_task */
      bit ok;
      reg_access(0, address, random(), data, ok);
    endtask

    task check_read(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1, string what = "");
      /* verilator no_inline_task */
      bit [31:0] value;
      reg_read32(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("read 0x%04h %s: 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, value, expected, mask));
      end
    endtask

    task snapshot(output bit [31:0] merged, output bit [31:0] cycles);
      /* verilator no_inline_task */
      reg_write32(ADDR_SNAPSHOT, random());
      reg_read32(ADDR_MERGED_COUNT, merged);
      reg_read32(ADDR_CYCLE_COUNT, cycles);
    endtask

    // MATCHER PROGRAMS
    typedef struct {
      bit        cross_core;
      bit        delta;
      bit [4:0]  shift;
      bit [23:0] a_select;
      bit [23:0] b_select;
      bit [15:0] a_cores;
      bit [31:0] window;
      bit [15:0] threshold;
    } program_t;

    program_t programs[MAX_MATCH];
    bit       programmed[MAX_MATCH];

    function program_t make_program(bit cross_core, bit delta, int shift, bit [23:0] a_select, bit [23:0] b_select,
                                              bit [15:0] a_cores, bit [31:0] window, bit [15:0] threshold);
      program_t p;
      p.cross_core = cross_core;
      p.delta = delta;
      p.shift = 5'(shift);
      p.a_select = a_select;
      p.b_select = b_select;
      p.a_cores = a_cores;
      p.window = window;
      p.threshold = threshold;
      return p;
    endfunction

    function bit [31:0] control_word(program_t p, bit enable);
      return {19'd0, p.shift, 5'd0, p.delta, p.cross_core, enable};
    endfunction

    function bit [23:0] id_select(bit [7:0] id);
      return make_select(id, 8'hFF, 4'h0, 4'h0);
    endfunction

    localparam bit [23:0] SELECT_ALL = 24'h000000;

    // Writes through the model too; call only while no event is between the ports and M1
    task matcher_write(int m, int offset, bit [31:0] data);
      /* verilator no_inline_task */
      reg_write32(matcher_address(m, offset), data);
      if (m < n_match) void'(matcher[m].write(offset, data));
    endtask

    task wait_sweep(int m);
      /* verilator no_inline_task */
      bit [31:0] value;
      int polls;
      if (!matcher[m].sweeping) return;
      polls = 0;
      forever begin
        reg_read32(matcher_address(m, REG_CONTROL), value);
        if (!value[16]) break;
        polls++;
        if (polls > 20) begin
          fail($sformatf("matcher %0d clear sweep never ends", m));
          break;
        end
      end
      matcher[m].sweeping = 0;
      if (value[0] !== 1'b0 && !matcher[m].enable) fail($sformatf("matcher %0d enabled during its sweep", m));
    endtask

    task program_matcher(int m, program_t p, bit enable);
      /* verilator no_inline_task */
      if (matcher[m].enable) matcher_write(m, REG_CONTROL, 0);
      matcher_write(m, REG_A_SELECT, p.a_select);
      matcher_write(m, REG_B_SELECT, p.b_select);
      matcher_write(m, REG_A_CORES, p.a_cores);
      matcher_write(m, REG_WINDOW, p.window);
      matcher_write(m, REG_THRESHOLD, p.threshold);
      if (enable) wait_sweep(m);
      matcher_write(m, REG_CONTROL, control_word(p, enable));
      programs[m] = p;
      programmed[m] = 1;
      matcher_loose[m] = 0;
    endtask

    // Clear command: busy must show at once and end within the sweep time
    task clear_matcher(int m);
      /* verilator no_inline_task */
      bit [31:0] value;
      if (matcher[m].enable) matcher_write(m, REG_CONTROL, control_word(programs[m], 0));
      matcher_write(m, REG_CONTROL, control_word(programs[m], 0) | CONTROL_CLEAR);
      for (int c = 0; c < CORES; c++) begin
        for (int b = 0; b < BUCKETS; b++) last_readout[m][c][b] = 0;
      end
      reg_read32(matcher_address(m, REG_CONTROL), value);
      if (!value[16]) fail($sformatf("matcher %0d shows no sweep right after a clear command", m));
      wait_sweep(m);
    endtask

    task check_matcher_registers(int m);
      /* verilator no_inline_task */
      for (int offset = 0; offset <= REG_THRESHOLD; offset++) begin
        bit [31:0] mask;
        mask = (offset == REG_CONTROL) ? ~CONTROL_CLEAR : '1;
        check_read(matcher_address(m, offset), m < n_match ? matcher[m].read(offset) : 0, mask,
                   $sformatf("matcher %0d register %0d", m, offset));
      end
    endtask

    function program_t random_program();
      program_t p;
      bit [7:0] a_id;
      bit [7:0] b_id;
      a_id = id_pool.size() > 0 ? id_pool[random_below(id_pool.size())] : 8'(random());
      b_id = id_pool.size() > 0 ? id_pool[random_below(id_pool.size())] : 8'(random());
      p.cross_core = chance(50);
      p.delta = chance(35);
      case (random_below(6))
        0, 1: p.shift = 0;
        2: p.shift = 1;
        3: p.shift = 2;
        4: p.shift = 4;
        default: p.shift = 5'(random());
      endcase
      p.a_select = make_select(a_id, chance(80) ? 8'hFF : 8'(random()), 4'(random()), chance(70) ? 4'h0 : 4'(random()));
      p.b_select = make_select(b_id, chance(80) ? 8'hFF : 8'(random()), 4'(random()), chance(70) ? 4'h0 : 4'(random()));
      case (random_below(4))
        0: p.a_cores = 16'hFFFF;
        1: p.a_cores = 16'(1 << random_below(16));
        default: p.a_cores = 16'(random());
      endcase
      case (random_below(6))
        0: p.window = random_below(8);
        1: p.window = random_below(64);
        2: p.window = random_below(1024);
        3: p.window = random_below(200000);
        4: p.window = 32'hFFFF_FFFF;
        default: p.window = 16 + random_below(48);
      endcase
      case (random_below(6))
        0: p.threshold = 0;
        1: p.threshold = 1;
        2, 3: p.threshold = 16'(2 + random_below(12));
        4: p.threshold = 16'(random_below(400));
        default: p.threshold = chance(50) ? 16'hFFFF : 16'(random());
      endcase
      return p;
    endfunction

    // COUNTER CHECKS
    int unsigned last_readout[MAX_MATCH][CORES][BUCKETS];

    // Exact read while no event is in flight
    task check_counter(int m, int core, int bucket);
      /* verilator no_inline_task */
      bit [31:0] expected;
      bit [31:0] value;
      reg_read32(counter_address(m, core, bucket), value);
      if (m >= n_match) begin
        expected = 0;
      end else if (matcher_loose[m]) begin
        if (value[31:16] != 0 || !matcher[m].was_held(core, bucket, value[15:0])) begin
          fail($sformatf("counter m%0d c%0d b%0d read 0x%08h, a count it never held", m, core, bucket, value));
        end
        return;
      end else begin
        expected = {16'd0, matcher[m].count[core][bucket]};
      end
      if (value !== expected) begin
        fail($sformatf("counter m%0d c%0d b%0d read 0x%08h, expected 0x%08h", m, core, bucket, value, expected));
      end
    endtask

    // Read during updates: one of the counts the word held, never older than a previous read
    task check_counter_held(int m, int core, int bucket, bit busy_allowed, output bit busy);
      /* verilator no_inline_task */
      bit [31:0] value;
      reg_read32(counter_address(m, core, bucket), value);
      busy = value == COUNTER_BUSY;
      if (busy) begin
        if (!busy_allowed) fail($sformatf("counter m%0d c%0d b%0d answered busy with a free read port", m, core, bucket));
        return;
      end
      if (value[31:16] != 0) begin
        fail($sformatf("counter m%0d c%0d b%0d read 0x%08h: bits 31:16 set", m, core, bucket, value));
      end else if (!matcher[m].was_held(core, bucket, value[15:0])) begin
        fail($sformatf("counter m%0d c%0d b%0d read %0d, a count the word never held", m, core, bucket, value[15:0]));
      end else if (value[15:0] < last_readout[m][core][bucket]) begin
        fail($sformatf("counter m%0d c%0d b%0d went back from %0d to %0d", m, core, bucket,
                       last_readout[m][core][bucket], value[15:0]));
      end
      last_readout[m][core][bucket] = value[15:0];
    endtask

    // Every non-zero count up to a limit, and a few zero ones. The reads go in random order over the
    // matchers, so a read that returns another matcher's word shows.
    task check_counts(int limit_per_matcher = 24);
      /* verilator no_inline_task */
      int targets[$];
      for (int m = 0; m < n_match; m++) begin
        int checked;
        checked = 0;
        for (int c = 0; c < CORES && checked < limit_per_matcher; c++) begin
          for (int b = 0; b < BUCKETS && checked < limit_per_matcher; b++) begin
            if (matcher[m].count[c][b] != 0) begin
              targets.push_back(m * 512 + c * 32 + b);
              checked++;
            end
          end
        end
        repeat (2) targets.push_back(m * 512 + int'(random_below(512)));
      end
      for (int i = targets.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = targets[i];
        targets[i] = targets[j];
        targets[j] = swap;
      end
      foreach (targets[i]) check_counter(targets[i] / 512, (targets[i] / 32) % 16, targets[i] % 32);
    endtask

    task check_trigger_status();
      /* verilator no_inline_task */
      int saved;
      saved = ack_percent;
      ack_percent = 0;
      wait_uclk(4);
      for (int c = 0; c < CORES; c++) begin
        check_read(ADDR_TRIG_STATUS + 16'(c), triggers.status(c), '1, $sformatf("trigger status of core %0d", c));
      end
      ack_percent = saved;
    endtask

    task check_drops();
      /* verilator no_inline_task */
      for (int c = 0; c < CORES; c++) begin
        check_read(ADDR_DROP_COUNT + 16'(c), expected_drops[c] > 255 ? 255 : expected_drops[c], '1,
                   $sformatf("drop count of core %0d", c));
      end
    endtask

    // DRAIN
    // Stops traffic and waits until the model has released every event, MERGED_COUNT has
    // counted each of them and the records have left the pipeline.
    task drain(bit quiet_checks = 1);
      /* verilator no_inline_task */
      bit [31:0] merged;
      bit [31:0] cycles;
      int polls;
      traffic_on = 0;
      wait_directed_sent();
      if (time_every == 0) run_time(1);
      polls = 0;
      while (merge.count_waiting() > 0 && polls < 40000) begin
        wait_evclk(1);
        polls++;
      end
      if (merge.count_waiting() > 0) fail($sformatf("%0d events never released by the model", merge.count_waiting()));
      polls = 0;
      forever begin
        snapshot(merged, cycles);
        if (merged == expected_merged) break;
        if (merged > expected_merged && model_live) begin
          fail($sformatf("MERGED_COUNT %0d exceeds the %0d events sent", merged, expected_merged));
          break;
        end
        polls++;
        if (polls > 60) begin
          fail($sformatf("MERGED_COUNT stays at %0d, expected %0d", merged, expected_merged));
          break;
        end
        wait_uclk(100);
      end
      wait_uclk(30);
      if (model_live && quiet_checks) begin
        compare_records();
        if (expected_records.size() > 0) begin
          fail($sformatf("%0d expected record(s) never came, first %s", expected_records.size(), record_text(expected_records[0])));
          expected_records.delete();
          expected_stamps.delete();
        end
        if (dut_records.size() > 0) begin
          fail($sformatf("%0d unexpected record(s), first %s", dut_records.size(), record_text(dut_records[0])));
          dut_records.delete();
        end
      end
    endtask

    // After a reset in traffic: wait until nothing more merges, then start scoring again
    task resync(bit reprogram = 1);
      /* verilator no_inline_task */
      bit [31:0] merged;
      bit [31:0] cycles;
      bit [31:0] previous;
      int polls;
      traffic_on = 0;
      wait_directed_sent();
      run_time(1);
      wait_evclk(int'(horizon) + 40);
      previous = 32'hFFFF_FFFF;
      polls = 0;
      forever begin
        snapshot(merged, cycles);
        if (merged == previous) break;
        previous = merged;
        polls++;
        if (polls > 40) begin
          fail("MERGED_COUNT never settles after the reset");
          break;
        end
        wait_uclk(150);
      end
      expected_merged = merged;
      sent_log.delete();
      if (reprogram) begin
        for (int m = 0; m < n_match; m++) begin
          if (programmed[m]) begin
            clear_matcher(m);
            program_matcher(m, programs[m], 1);
          end
        end
      end
      merge.flush();
      expected_records.delete();
      expected_stamps.delete();
      dut_records.delete();
      model_live = 1;
    endtask

    // RESETS
    longint ev_reset_fall = 0;
    longint ev_reset_rise = -1;
    real    u_fall_time;
    real    u_rise_time;
    real    r_reset_fall_time;

    function void evclk_reset_assert();
      pins.evclk_rst_n = 0;
      ev_reset_fall = ev_edge;
      cores_in_reset = 1;
      for (int c = 0; c < CORES; c++) begin
        credits[c] = 0;
        credit_unchecked[c] = 0;
        expected_drops[c] = 0;
      end
      // the ingress is reset from the third edge after the pin falls
      credit_quiet_from = $realtime + 2.0 * EVCLK_PERIOD + 0.01;
      credit_quiet_to = 1.0e12;
    endfunction

    function void evclk_reset_release();
      pins.evclk_rst_n = 1;
      ev_reset_rise = ev_edge;
      cores_in_reset = 0;
      for (int c = 0; c < CORES; c++) begin
        first_credit_edge[c] = -1;
        core_release_edge[c] = ev_edge + longint'(core_release_delay[c]);
      end
      // the synchronized reset ends at the second edge, then 16 cycles without a credit
      credit_quiet_to = $realtime + 17.0 * EVCLK_PERIOD - 0.01;
    endfunction

    function void uclk_reset_assert();
      pins.uclk_rst_n = 0;
      u_reset_fall = u_edge;
      u_pin_low = 1;
      u_fall_time = $realtime;
    endfunction

    function void uclk_reset_release();
      pins.uclk_rst_n = 1;
      u_reset_rise = u_edge;
      u_pin_low = 0;
      u_rise_time = $realtime;
    endfunction

    function void rclk_reset_assert();
      pins.rclk_rst_n = 0;
      r_reset_fall = r_edge;
      r_reset_fall_time = $realtime;
      r_pin_low = 1;
      ack_settling = 1;
    endfunction

    function void rclk_reset_release();
      pins.rclk_rst_n = 1;
      r_reset_rise = r_edge;
      r_pin_low = 0;
    endfunction

    // Each core leaves its own reset 0 to 8 evclk cycles after the block, both ends included
    function void late_cores();
      for (int c = 0; c < CORES; c++) core_release_delay[c] = c == 0 ? 8 : c == 1 ? 0 : int'(random_below(9));
    endfunction

    // Minimum reset lengths
    function real evclk_reset_length();
      return 16.0 * EVCLK_PERIOD;
    endfunction

    function real uclk_reset_length();
      return 24.0 * uclk_period;
    endfunction

    function real rclk_reset_length();
      return 4.0 * RCLK_PERIOD;
    endfunction

    task check_first_credits();
      /* verilator no_inline_task */
      longint earliest;
      earliest = -1;
      wait_evclk(45);
      for (int c = 0; c < CORES; c++) begin
        if (first_credit_edge[c] < 0) begin
          fail($sformatf("core %0d got no credit within 45 evclk cycles of the reset", c));
        end else if (earliest < 0 || first_credit_edge[c] < earliest) begin
          earliest = first_credit_edge[c];
        end
      end
      if (earliest >= 0) note($sformatf("first credit %0d evclk edges after evclk_rst_n rose", earliest - ev_reset_rise));
    endtask

    task power_on(bit [39:0] start_time);
      /* verilator no_inline_task */
      set_time(64'(start_time));
      run_time(1);
      u_reset_fall = 0;
      u_pin_low = 1;
      cores_in_reset = 1;
      // flops may start at any value until the synchronized reset acts at the third edge
      credit_quiet_from = 2.0 * EVCLK_PERIOD + 0.01;
      credit_quiet_to = 1.0e12;
      for (int c = 0; c < CORES; c++) first_credit_edge[c] = -1;
      fork
        begin
          #(evclk_reset_length() + 0.33);
          evclk_reset_release();
        end
        begin
          #(uclk_reset_length() + 0.21);
          uclk_reset_release();
        end
        begin
          #(rclk_reset_length() + 0.17);
          rclk_reset_release();
        end
      join
      reg_monitor_on = 1;
      check_first_credits();
      check_identity();
    endtask

    task check_identity();
      /* verilator no_inline_task */
      bit [31:0] value;
      reg_read32(ADDR_ID, value);
      if (value[31:16] != 16'h4556 || value[7:0] != 8'd16 || value[15:8] < 3 || value[15:8] > 6) begin
        fail($sformatf("ID reads 0x%08h", value));
      end else begin
        n_match = value[15:8];
      end
    endtask

    // COMMON SEQUENCES
    function string matcher_summary();
      string text;
      text = "pairs and crossings per matcher:";
      for (int m = 0; m < n_match; m++) text = {text, $sformatf(" %0d/%0d", matcher[m].pairs, matcher[m].crossings)};
      return text;
    endfunction

    // With light traffic a record follows its stamp by at most the horizon and the pipeline. The
    // stamp offset, the lag of uclk time, the tree and the 7 cycles to the record come to about 20
    // steps at the fastest time base, and the margin leaves as much again for queueing.
    localparam int LATENCY_MARGIN = 40;

    function void bound_latency(bit on);
      if (latency_late > 1) note($sformatf("%0d records in all came too late", latency_late));
      latency_late = 0;
      latency_limit = on ? int'(horizon) + LATENCY_MARGIN : 0;
    endfunction

    task write_horizon(bit [15:0] value);
      /* verilator no_inline_task */
      reg_write32(ADDR_HORIZON, {16'(random()), value});
      horizon = value;
      if (latency_limit > 0) latency_limit = int'(horizon) + LATENCY_MARGIN;
    endtask

    // Directed pair on one core: A, then B exactly distance steps later
    task directed_pair(int core, bit [23:0] a_packet, bit [23:0] b_packet, int distance);
      /* verilator no_inline_task */
      hold_time();
      directed[core].push_back(a_packet);
      wait_directed_sent();
      wait_evclk(5);
      step_time(distance);
      directed[core].push_back(b_packet);
      wait_directed_sent();
      wait_evclk(5);
    endtask

    // Counter readout in the background, checked against the held counts
    bit readout_running;
    int readout_count;

    task readout_loop();
      /* verilator no_inline_task */
      while (readout_running) begin
        bit busy;
        check_counter_held(random_below(n_match), random_below(CORES), random_below(BUCKETS), 0, busy);
        readout_count++;
      end
    endtask

    // TEST: WORKLOAD
    task test_workload();
      /* verilator no_inline_task */
      bit [31:0] merged_start;
      bit [31:0] cycles_start;
      bit [31:0] merged_end;
      bit [31:0] cycles_end;
      real       window_start;
      real       window_end;
      longint    per_kcycle;
      watchdog_ns = 60000.0;
      power_on(40'hFF_FFFF_FFFF - 40'd4200);
      id_pool = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h20, 8'h21};
      delta_limit = 15;
      programs[0] = make_program(0, 0, 2, id_select(8'h10), id_select(8'h11), 16'hFFFF, 200, 12);
      programs[1] = make_program(1, 1, 1, id_select(8'h12), id_select(8'h13), 16'h00FF, 64, 60);
      programs[2] = make_program(0, 0, 5, make_select(8'h00, 8'h00, 4'h1, 4'h1), make_select(8'h20, 8'hFE, 4'h0, 4'h0),
                                 16'hFFFF, 1000, 20);
      programs[3] = make_program(1, 1, 0, id_select(8'h21), id_select(8'h10), 16'hF0F0, 32, 50);
      for (int m = 0; m < 4 && m < n_match; m++) program_matcher(m, programs[m], 1);
      check_matcher_registers(0);

      // every queue full
      ack_percent = 20;
      set_rates(256);
      traffic_on = 1;
      wait_uclk(800);

      readout_running = 1;
      fork
        readout_loop();
      join_none
      window_start = $realtime;
      note("throughput window opens");
      snapshot(merged_start, cycles_start);
      wait_uclk(2100);
      snapshot(merged_end, cycles_end);
      window_end = $realtime;
      readout_running = 0;
      wait_rclk(40);

      if (cycles_end - cycles_start < 2000) fail($sformatf("throughput window only %0d cycles", cycles_end - cycles_start));
      per_kcycle = (longint'(merged_end - merged_start) * 1000) / longint'(cycles_end - cycles_start);
      note($sformatf("merged %0d events in %0d uclk cycles, %0d counter reads during the window",
                     merged_end - merged_start, cycles_end - cycles_start, readout_count));
      $display("FIGURE merged_per_kcycle %0d", per_kcycle);
      $display("FIGURE workload_window_start_ns %0.0f", window_start);
      $display("FIGURE workload_window_end_ns %0.0f", window_end);
      if (readout_count < 10) fail("counter readout did not run during the window");

      // eight packets of a core share each stamp, so each queue wins eight times running
      run_time(8);
      wait_uclk(300);
      snapshot(merged_start, cycles_start);
      wait_uclk(1000);
      snapshot(merged_end, cycles_end);
      note($sformatf("back-to-back wins: merged %0d events in %0d uclk cycles", merged_end - merged_start,
                     cycles_end - cycles_start));
      if (merged_end - merged_start != cycles_end - cycles_start) fail("merge below one event per cycle with back-to-back wins");
      run_time(1);

      drain();
      check_counts(32);
      check_trigger_status();
      check_drops();
      note(matcher_summary());
    endtask

    // TEST: RANDOM TRAFFIC AND PROGRAMS
    task random_epoch(int epoch);
      /* verilator no_inline_task */
      int length;
      for (int m = 0; m < n_match; m++) begin
        if (epoch > 0 && chance(25)) clear_matcher(m);
        program_matcher(m, random_program(), chance(85));
      end
      if (chance(30)) check_matcher_registers(random_below(n_match));
      for (int c = 0; c < CORES; c++) begin
        case (random_below(5))
          0: send_rate[c] = 0;
          1: send_rate[c] = 256;
          default: send_rate[c] = 4 + random_below(100);
        endcase
      end
      case (random_below(4))
        0: delta_limit = 0;
        1: delta_limit = 1;
        2: delta_limit = 4095;
        default: delta_limit = 15;
      endcase
      ack_percent = 25 + random_below(76);
      run_time(1 + random_below(3));
      traffic_on = 1;
      length = 300 + random_below(900);
      for (int slice = 0; slice < 4; slice++) begin
        wait_evclk(length / 4);
        case (random_below(5))
          0: begin
            hold_time();
            wait_evclk(20 + random_below(60));
            run_time(1);
          end
          1: run_time(1 + random_below(4));
          2: begin
            int c;
            c = random_below(CORES);
            repeat (20 + random_below(40)) directed[c].push_back(random_packet());
          end
          default: ;
        endcase
      end
      drain();
      check_counts(12);
      note($sformatf("epoch %0d: %0d sent, %0d merged, %0d records", epoch, sent_total, expected_merged, records_seen));
    endtask

    task test_random();
      /* verilator no_inline_task */
      int epochs;
      watchdog_ns = 90000.0;
      power_on(40'(random()) << 8);
      id_pool.delete();
      repeat (2 + random_below(4)) id_pool.push_back(8'(random_below(8)));
      epochs = 6;
      for (int epoch = 0; epoch < epochs; epoch++) begin
        if (epoch > 0 && chance(40)) write_horizon(16'(16 + random_below(100)));
        random_epoch(epoch);
      end
      check_trigger_status();
      check_drops();
      check_read(ADDR_HORIZON, {16'd0, horizon});
    endtask

    // TEST: IDLE CORES AND THE HORIZON
    task check_register_map();
      /* verilator no_inline_task */
      check_read(ADDR_ID, id_value(n_match));
      check_read(ADDR_HORIZON, 32);
      check_read(ADDR_SNAPSHOT, 0);
      reg_write32(ADDR_ID, 32'hFFFF_FFFF);
      check_read(ADDR_ID, id_value(n_match), '1, "after a write");
      write_horizon(16'hFFFF);
      check_read(ADDR_HORIZON, 32'h0000_FFFF);
      write_horizon(32);
      begin
        bit [15:0] unmapped[$];
        unmapped = '{16'h0005, 16'h000F, 16'h0030, 16'h0100, 16'h0FFF, 16'h1006, 16'h100F, 16'h2000, 16'h7FFF,
                     matcher_address(n_match, REG_CONTROL), matcher_address(n_match, REG_WINDOW),
                     counter_address(n_match, 0, 0), counter_address(63, 15, 31)};
        foreach (unmapped[i]) begin
          reg_write32(unmapped[i], 32'hFFFF_FFFF);
          check_read(unmapped[i], 0, '1, "unmapped");
        end
      end
      for (int m = 0; m < n_match; m++) check_matcher_registers(m);
    endtask

    // Ageing against the merged time. With the other cores idle a pair leaves the root about the
    // horizon behind uclk time, which is more than the window, so an A entry aged against uclk time
    // would be gone before its B arrives. The gap before each A moves the sweep's phase.
    task ageing_sequence();
      /* verilator no_inline_task */
      int distances[$];
      write_horizon(16'd40);
      programs[0] = make_program(0, 0, 0, id_select(8'h58), id_select(8'h59), 16'h0001, 20, 1);
      program_matcher(0, programs[0], 1);
      bound_latency(1);
      set_rates(0);
      run_time(1);
      for (int trial = 0; trial < 17; trial++) distances.push_back(15);
      distances = {distances, 20, 19, 20, 21, 20, 20};
      foreach (distances[trial]) begin
        wait_uclk(1 + trial % 17);
        directed[0].push_back(make_packet(8'h58, 12'(trial), 4'(trial)));
        while (directed[0].size() > 0) @(negedge pins.evclk);
        // the time steps once per evclk cycle, so the B is stamped exactly distance steps later
        repeat (distances[trial] - 1) @(negedge pins.evclk);
        directed[0].push_back(make_packet(8'h59, 12'(trial), 4'(trial)));
        while (directed[0].size() > 0) @(negedge pins.evclk);
      end

      // Cross-core pairs at exactly the window. The time holds where the floors of cores 0 to 14
      // carry the stamp of the B of core 15, so they sit in the root register ahead of it and the
      // merged time stays at A + window for several sweeps.
      programs[2] = make_program(1, 0, 0, id_select(8'h58), id_select(8'h5A), 16'h0001, 20, 1);
      clear_matcher(2);
      program_matcher(2, programs[2], 1);
      for (int trial = 0; trial < 4; trial++) begin
        bit [39:0] a_stamp;
        run_time(1);
        wait_uclk(1 + 5 * trial);
        directed[0].push_back(make_packet(8'h58, 0, 0));
        while (directed[0].size() > 0) @(negedge pins.evclk);
        a_stamp = sent_log[sent_log.size() - 1].stamp;
        repeat (19) @(negedge pins.evclk);
        directed[15].push_back(make_packet(8'h5A, 0, 0));
        while (directed[15].size() > 0) @(negedge pins.evclk);
        time_stop_at = time_now + 64'((a_stamp + 40'(horizon) + 40'd20) - time_now[39:0]);
        while (time_now != time_stop_at) @(negedge pins.evclk);
        wait_uclk(80);
      end
      run_time(1);
      drain();
      foreach (distances[trial]) check_counter(0, 0, distances[trial]);
      check_counter(2, 15, 20);
      if (matcher[0].count[0][15] != 17 || matcher[0].count[0][20] != 4 || matcher[0].count[0][21] != 0
          || matcher[2].count[15][20] != 4) begin
        fail("ageing sequence did not reach its aim");
      end
      bound_latency(0);
      write_horizon(16'd32);
    endtask

    // Floors with the time base held where bit k is set and the bits below it are clear. A core 10
    // packet must then wait for a core 9 packet of the same stamp that comes later, so a floor that
    // ran ahead of uclk time, as from a wrong bit in its Gray conversion, shows as a tie taken out
    // of order by a cross-core matcher with a window of 0.
    task held_time_sequence();
      /* verilator no_inline_task */
      write_horizon(16'd12);
      programs[2] = make_program(1, 0, 0, SELECT_ALL, SELECT_ALL, 16'hFFFF, 0, 0);
      clear_matcher(2);
      program_matcher(2, programs[2], 1);
      set_rates(0);
      for (int k = 4; k < 8; k++) begin
        bit [39:0] low_bits;
        low_bits = time_now[39:0] & 40'((1 << (k + 1)) - 1);
        step_time(int'((40'(1 << k) - low_bits) & 40'((1 << (k + 1)) - 1)) + (1 << (k + 1)));
        wait_uclk(10);
        directed[10].push_back(make_packet(8'h5B, 12'(k), 0));
        wait_directed_sent();
        wait_uclk(40);
        directed[9].push_back(make_packet(8'h5B, 12'(k), 0));
        wait_directed_sent();
        wait_uclk(40);
        run_time(1);
        drain();
      end
      check_counter(2, 9, 0);
      check_counter(2, 10, 0);
      if (matcher[2].count[10][0] != 4) fail("held time sequence did not reach its aim");
      write_horizon(16'd32);
    endtask

    task test_idle_horizon();
      /* verilator no_inline_task */
      watchdog_ns = 60000.0;
      power_on(40'h12_3456_7000);
      check_register_map();
      id_pool = '{8'h50, 8'h51, 8'h52};
      delta_limit = 7;
      programs[0] = make_program(1, 0, 0, id_select(8'h50), id_select(8'h51), 16'hFFFF, 40, 6);
      programs[1] = make_program(0, 0, 1, id_select(8'h50), id_select(8'h51), 16'h00F0, 12, 3);
      programs[2] = make_program(1, 1, 3, id_select(8'h52), SELECT_ALL, 16'hFFFF, 300, 60);
      programs[3] = make_program(0, 0, 0, SELECT_ALL, id_select(8'h52), 16'hFFFF, 5, 2);
      for (int m = 0; m < 4 && m < n_match; m++) program_matcher(m, programs[m], 1);
      ack_percent = 50;

      // four cores, the others silent: floors carry the merge
      bound_latency(1);
      set_rates(0);
      for (int c = 4; c < 8; c++) send_rate[c] = 40;
      traffic_on = 1;
      wait_evclk(500);
      drain();
      check_counts(12);

      // one core at a slow time base
      set_rates(0);
      send_rate[11] = 128;
      run_time(3);
      traffic_on = 1;
      wait_evclk(200);
      drain();

      // One core at its full credit rate, the others silent. Its events become eligible one per
      // time step, so the merge must take one per evclk cycle, 750 per 1000 uclk cycles.
      write_horizon(16'd16);
      set_rates(0);
      send_rate[9] = 256;
      run_time(1);
      traffic_on = 1;
      wait_uclk(600);
      begin
        bit [31:0] merged_start;
        bit [31:0] cycles_start;
        bit [31:0] merged_end;
        bit [31:0] cycles_end;
        int unsigned per_kcycle;
        int unsigned expected;
        int unsigned sent_start;
        int unsigned starved_start;
        snapshot(merged_start, cycles_start);
        sent_start = sent_count[9];
        starved_start = starved[9];
        wait_uclk(2000);
        snapshot(merged_end, cycles_end);
        note($sformatf("core 9 sent %0d packets and lacked a credit in %0d evclk cycles of the window",
                       sent_count[9] - sent_start, starved[9] - starved_start));
        per_kcycle = (merged_end - merged_start) * 1000 / (cycles_end - cycles_start);
        expected = int'(1000.0 * uclk_period / EVCLK_PERIOD);
        note($sformatf("one active core: %0d events per 1000 uclk cycles, offered %0d", per_kcycle, expected));
        if (per_kcycle * 100 < expected * 96) begin
          fail($sformatf("merge falls behind one active core with the others idle: %0d events per 1000 cycles, offered %0d",
                         per_kcycle, expected));
        end
      end
      drain();
      write_horizon(16'd32);

      // a large and a small horizon
      write_horizon(16'd400);
      bound_latency(1);
      set_rates(0);
      send_rate[2] = 60;
      send_rate[13] = 60;
      traffic_on = 1;
      wait_evclk(300);
      drain();
      write_horizon(16'd16);
      bound_latency(1);
      traffic_on = 1;
      wait_evclk(300);
      drain();
      write_horizon(16'd32);
      bound_latency(0);

      // core 0 silent while the others saturate the merge, then core 0 puts 64 events at one stamp
      // that are older than the other cores' heads, so it wins back to back
      set_rates(256);
      send_rate[0] = 0;
      traffic_on = 1;
      wait_uclk(700);
      hold_time();
      repeat (64) directed[0].push_back(make_packet(8'h50 + 8'(random_below(3)), 12'(random_below(8)), 4'(random())));
      wait_directed_sent();
      run_time(1);
      wait_uclk(1500);
      drain();
      check_counts(16);

      ageing_sequence();
      held_time_sequence();
      check_counts(16);
      check_trigger_status();
      check_drops();
    endtask

    // TEST: EQUAL STAMPS AND THE WRAP
    task test_wrap();
      /* verilator no_inline_task */
      watchdog_ns = 50000.0;
      power_on(40'hFF_FFFF_FFFF - 40'd1500);
      id_pool = '{8'h60, 8'h61};
      delta_limit = 3;
      // shift 0 keeps every bucket equal to the difference, which shows the wrap arithmetic
      programs[0] = make_program(1, 0, 0, id_select(8'h60), id_select(8'h61), 16'hFFFF, 31, 20);
      programs[1] = make_program(0, 0, 0, id_select(8'h60), id_select(8'h61), 16'hFFFF, 20, 4);
      programs[2] = make_program(1, 1, 0, id_select(8'h61), id_select(8'h60), 16'hAAAA, 8, 30);
      programs[3] = make_program(0, 1, 0, SELECT_ALL, SELECT_ALL, 16'hFFFF, 2, 100);
      for (int m = 0; m < 4 && m < n_match; m++) program_matcher(m, programs[m], 1);
      ack_percent = 60;

      // many packets per time step, through the wrap
      set_rates(48);
      run_time(4);
      traffic_on = 1;
      while (time_now < 64'h100_0000_0000 + 64'd300) wait_evclk(50);
      drain();
      check_counts(20);

      // every core at one stamp, ties go to the lower core
      bound_latency(1);
      set_rates(0);
      hold_time();
      for (int c = CORES - 1; c >= 0; c--) begin
        repeat (3) directed[c].push_back(make_packet(8'h60 + 8'(c % 2), 12'(c), 4'(c)));
      end
      wait_directed_sent();
      step_time(1);
      for (int c = 0; c < CORES; c++) directed[c].push_back(make_packet(8'h61, 12'(c), 4'(c)));
      wait_directed_sent();
      drain();
      check_counts(24);
      check_trigger_status();
    endtask

    // TEST: SATURATION, THRESHOLDS AND DROPS
    task test_saturate();
      /* verilator no_inline_task */
      bit [31:0] value;
      watchdog_ns = 50000.0;
      power_on(40'h00_0100_0000);
      bound_latency(1);
      id_pool = '{8'h70, 8'h71};
      // shift 31 puts every pair in bucket 0
      // matcher 1 changes its program between the steps, so three matchers are enough
      programs[0] = make_program(0, 1, 31, id_select(8'h01), id_select(8'h02), 16'hFFFF, 32'hFFFF_FFFF, 16'hFFFF);
      programs[1] = make_program(0, 0, 31, id_select(8'h01), id_select(8'h03), 16'hFFFF, 1000, 3);
      programs[2] = make_program(0, 1, 31, id_select(8'h01), id_select(8'h04), 16'hFFFF, 1000, 10);
      for (int m = 0; m < 3; m++) program_matcher(m, programs[m], 1);
      ack_percent = 100;
      run_time(1);

      // +delta to 65535 and past it
      directed[2].push_back(make_packet(8'h01, 0, 0));
      repeat (20) directed[2].push_back(make_packet(8'h02, 12'hFFF, 0));
      // +1 with threshold 3
      repeat (5) directed[2].push_back(make_packet(8'h03, 12'hFFF, 0));
      // +delta across threshold 10, then deltas of 0, then to saturation
      repeat (4) directed[2].push_back(make_packet(8'h04, 12'd3, 0));
      repeat (2) directed[2].push_back(make_packet(8'h04, 12'd0, 0));
      repeat (17) directed[2].push_back(make_packet(8'h04, 12'hFFF, 0));
      drain();
      check_counter(0, 2, 0);
      check_counter(1, 2, 0);
      check_counter(2, 2, 0);
      if (matcher[0].count[2][0] != 16'hFFFF || matcher[0].crossings != 1) fail("saturation sequence did not reach its aim");

      // threshold 0 never fires, even on a saturating count
      program_matcher(1, make_program(0, 1, 31, id_select(8'h01), id_select(8'h02), 16'hFFFF, 32'hFFFF_FFFF, 16'h0000), 1);
      directed[4].push_back(make_packet(8'h01, 0, 0));
      repeat (20) directed[4].push_back(make_packet(8'h02, 12'hFFF, 0));
      drain();
      check_counter(1, 4, 0);
      if (matcher[1].count[4][0] != 16'hFFFF) fail("threshold 0 sequence did not reach its aim");

      // writes ignored while enabled, on every matcher; the clear command too
      for (int m = 0; m < n_match; m++) begin
        if (!matcher[m].enable) begin
          programs[m] = make_program(1, 0, 3, id_select(8'h7E), id_select(8'h7F), 16'h0F0F, 77, 9);
          program_matcher(m, programs[m], 1);
        end
        for (int offset = REG_A_SELECT; offset <= REG_THRESHOLD; offset++) begin
          reg_write32(matcher_address(m, offset), 32'h00A5_5A00 ^ (32'(m) << 4) ^ 32'(offset));
        end
        reg_write32(matcher_address(m, REG_CONTROL), CONTROL_ENABLE | CONTROL_CROSS | CONTROL_DELTA | CONTROL_CLEAR | (32'd7 << 8));
        void'(matcher[m].write(REG_CONTROL, CONTROL_ENABLE));
        check_matcher_registers(m);
      end
      check_counter(0, 2, 0);

      // near saturation with +1: 65533, then 65534, 65535 (crossing), 65535
      clear_matcher(2);
      program_matcher(2, make_program(0, 1, 31, id_select(8'h01), id_select(8'h04), 16'hFFFF, 1000, 16'hFFFF), 1);
      directed[6].push_back(make_packet(8'h01, 0, 0));
      repeat (16) directed[6].push_back(make_packet(8'h04, 12'hFFF, 0));
      directed[6].push_back(make_packet(8'h04, 12'd13, 0));
      drain();
      check_counter(2, 6, 0);
      program_matcher(2, make_program(0, 0, 31, id_select(8'h01), id_select(8'h04), 16'hFFFF, 1000, 16'hFFFF), 1);
      directed[6].push_back(make_packet(8'h01, 0, 0));
      repeat (3) directed[6].push_back(make_packet(8'h04, 12'hFFF, 0));
      drain();
      check_counter(2, 6, 0);
      if (matcher[2].count[6][0] != 16'hFFFF) fail("+1 saturation sequence did not reach its aim");

      // window edge and bucket clamp with shift 0
      program_matcher(1, make_program(0, 0, 0, id_select(8'h01), id_select(8'h03), 16'hFFFF, 100, 0), 1);
      begin
        int distances[$];
        distances = '{30, 31, 40, 99, 100, 101, 250, 0};
        foreach (distances[i]) directed_pair(9, make_packet(8'h01, 0, 0), make_packet(8'h03, 0, 0), distances[i]);
      end
      run_time(1);
      drain();
      for (int b = 0; b < BUCKETS; b++) check_counter(1, 9, b);

      // drops: core 5 fills its queue behind a held time base, then breaks the credit rule
      set_rates(0);
      hold_time();
      send_rate[5] = 256;
      traffic_on = 1;
      wait_evclk(300);
      traffic_on = 0;
      wait_evclk(20);
      note($sformatf("core 5 holds %0d credits with its queue full", credits[5]));
      break_rule[5] = 1;
      drop_marked[5] = 1;
      repeat (6) directed[5].push_back(random_packet());
      wait_directed_sent();
      wait_evclk(10);
      check_read(ADDR_DROP_COUNT + 16'd5, 6, '1, "after 6 drops");
      repeat (300) directed[5].push_back(random_packet());
      wait_directed_sent();
      break_rule[5] = 0;
      drop_marked[5] = 0;
      wait_evclk(10);
      check_read(ADDR_DROP_COUNT + 16'd5, 255, '1, "saturated");
      run_time(1);
      drain();
      check_drops();
      check_trigger_status();
    endtask

    // TEST: TRIGGERS AND ACKNOWLEDGES
    task acknowledge(int core);
      /* verilator no_inline_task */
      ack_once[core]++;
      while (ack_once[core] > 0) wait_uclk(1);
      wait_uclk(3);
    endtask

    task test_triggers();
      /* verilator no_inline_task */
      int pending_before[CORES];
      watchdog_ns = 40000.0;
      power_on(40'h3F_FFFF_0000);
      bound_latency(1);
      for (int m = 0; m < 4 && m < n_match; m++) begin
        programs[m] = make_program(0, 0, 0, id_select(8'h01), id_select(8'h02), 16'hFFFF, 1000, 1);
        program_matcher(m, programs[m], 1);
      end
      for (int m = 4; m < n_match; m++) begin
        programs[m] = make_program(0, 0, 0, id_select(8'h01), id_select(8'h02), 16'hFFFF, 1000, 2);
        program_matcher(m, programs[m], 1);
      end
      ack_percent = 0;

      // every matcher crosses on one event, then a second trigger before any acknowledge
      directed_pair(3, make_packet(8'h01, 0, 0), make_packet(8'h02, 0, 0), 5);
      step_time(1);
      directed[3].push_back(make_packet(8'h02, 0, 0));
      drain();
      if (triggers.pending[3] != 2) fail($sformatf("core 3 pending %0d after two triggers", triggers.pending[3]));
      check_trigger_status();
      acknowledge(3);
      acknowledge(3);
      check_trigger_status();

      // acknowledges meeting triggers: a record nearly every cycle, acknowledged at once
      ack_percent = 100;
      run_time(1);
      for (int core = 1; core < 7; core += 5) begin
        directed[core].push_back(make_packet(8'h01, 0, 0));
        repeat (31) directed[core].push_back(make_packet(8'h02, 0, 0));
        drain();
      end
      note($sformatf("%0d acknowledges met a trigger of the same core", triggers.meetings));
      if (triggers.meetings == 0) fail("no acknowledge met a trigger; the test did not reach its case");

      // pending overflow
      ack_percent = 0;
      directed[9].push_back(make_packet(8'h01, 0, 0));
      repeat (20) directed[9].push_back(make_packet(8'h02, 0, 0));
      drain();
      check_trigger_status();
      if (!triggers.overflow[9]) fail("pending count of core 9 did not overflow");
      reg_write32(ADDR_TRIG_STATUS + 16'd9, 32'h0000_0000);
      check_read(ADDR_TRIG_STATUS + 16'd9, 32'h0000_010F, '1, "write of 0 keeps the overflow");
      reg_write32(ADDR_TRIG_STATUS + 16'd9, TRIG_OVERFLOW);
      triggers.overflow[9] = 0;
      check_read(ADDR_TRIG_STATUS + 16'd9, 32'h0000_000F, '1, "overflow cleared");
      repeat (15) acknowledge(9);
      check_trigger_status();

      // an acknowledge at zero is ignored
      ack_force[10] = 1;
      wait_uclk(8);
      ack_force[10] = 0;
      wait_uclk(4);
      directed[10].push_back(make_packet(8'h01, 0, 0));
      directed[10].push_back(make_packet(8'h02, 0, 0));
      drain();
      check_trigger_status();
      if (triggers.pending[10] != 1) fail("core 10 trigger after acknowledges at zero did not count one");
      acknowledge(10);
      check_trigger_status();

      // triggers meeting acknowledges at a count of zero still raise the line
      ack_force[11] = 1;
      run_time(1);
      directed[11].push_back(make_packet(8'h01, 0, 0));
      repeat (12) directed[11].push_back(make_packet(8'h02, 0, 0));
      drain();
      ack_force[11] = 0;
      wait_uclk(4);
      check_trigger_status();

      // accepted writes clear the last-A table, ignored ones do not
      hold_time();
      directed[12].push_back(make_packet(8'h01, 0, 0));
      wait_directed_sent();
      step_time(60);
      wait_uclk(60);
      matcher_write(0, REG_THRESHOLD, 7);
      matcher_write(1, REG_CONTROL, control_word(programs[1], 0));
      matcher_write(1, REG_THRESHOLD, 1);
      matcher_write(1, REG_CONTROL, control_word(programs[1], 1));
      // a CONTROL write to an enabled matcher is taken for its enable bit, so it clears too
      matcher_write(2, REG_CONTROL, control_word(programs[2], 1) | CONTROL_CROSS);
      step_time(10);
      directed[12].push_back(make_packet(8'h02, 0, 0));
      drain();
      if (matcher[0].count[12][31] != 1 || matcher[1].count[12][31] != 0 || matcher[2].count[12][31] != 0) begin
        fail("last-A sequence did not reach its aim");
      end

      // every core three triggers deep, then acknowledged one at a time
      for (int m = 0; m < n_match; m++) begin
        clear_matcher(m);
        program_matcher(m, programs[m], 1);
      end
      for (int c = 0; c < CORES; c++) begin
        pending_before[c] = triggers.pending[c];
        directed[c].push_back(make_packet(8'h01, 0, 0));
        repeat (3) directed[c].push_back(make_packet(8'h02, 0, 0));
      end
      drain();
      check_trigger_status();
      for (int c = 0; c < CORES; c++) begin
        if (triggers.pending[c] != pending_before[c] + 3) fail($sformatf("core %0d pending %0d after three triggers", c, triggers.pending[c]));
      end
      for (int round = 0; round < 3; round++) begin
        for (int c = 0; c < CORES; c++) ack_once[c] = triggers.pending[c] > 0;
        wait_uclk(6);
        check_trigger_status();
      end

      check_counts(32);
    endtask

    // TEST: COUNTER READOUT
    // A request withdrawn by an rclk reset while its read waits for a slot
    task withdraw_read(int offset, bit [15:0] address);
      /* verilator no_inline_task */
      bit [31:0] value;
      bit ok;
      port_acquire();
      wait_rclk(1);
      wait_ack_low();
      pins.reg_write = 0;
      pins.reg_addr = address;
      pins.reg_req = 1;
      accesses++;
      wait_rclk(offset);
      if (pins.reg_ack === 1'b1) fail("withdrawn read was acknowledged before the reset");
      #(0.3);
      rclk_reset_assert();
      pins.reg_req = 0;
      #(rclk_reset_length());
      rclk_reset_release();
      // the next request starts in the first cycle after the reset
      reg_access_held(0, ADDR_ID, random(), value, ok);
      if (ok && value !== id_value(n_match)) fail($sformatf("first read after an rclk reset: 0x%08h", value));
      port_release();
    endtask

    // A waiting read withdrawn by an rclk reset, then a disable written at once. The abandoned
    // read's acknowledge must not be taken for the write's, so the disable must read back.
    task withdraw_then_disable(int offset);
      /* verilator no_inline_task */
      bit [31:0] value;
      bit [31:0] ignored;
      bit ok;
      port_acquire();
      wait_rclk(1);
      wait_ack_low();
      pins.reg_write = 0;
      pins.reg_addr = counter_address(0, offset % CORES, 0);
      pins.reg_req = 1;
      accesses++;
      wait_rclk(offset);
      if (pins.reg_ack === 1'b1 && offset < 11) fail($sformatf("read withdrawn at rclk cycle %0d was acknowledged before the reset", offset));
      #(0.3);
      rclk_reset_assert();
      pins.reg_req = 0;
      #(rclk_reset_length());
      rclk_reset_release();
      reg_access_held(1, matcher_address(0, REG_CONTROL), control_word(programs[0], 0), ignored, ok);
      reg_access_held(0, matcher_address(0, REG_CONTROL), random(), value, ok);
      port_release();
      matcher_loose[0] = 1;
      if ((value & ~CONTROL_CLEAR) !== control_word(programs[0], 0)) begin
        fail($sformatf("CONTROL write after a read withdrawn at rclk cycle %0d: reads 0x%08h, expected 0x%08h", offset, value,
                       control_word(programs[0], 0)));
      end
    endtask

    // A busy answer comes after 64 uclk cycles of waiting, and at most a few uclk cycles and the
    // rclk cycles of the request register, the acknowledge synchronizer, reg_ack and the master later
    function real busy_read_limit();
      return 72.0 * uclk_period + 6.0 * RCLK_PERIOD;
    endfunction

    task test_readout();
      /* verilator no_inline_task */
      bit busy;
      int busy_reads;
      watchdog_ns = 50000.0;
      power_on(40'h00_5555_0000);
      id_pool = '{8'h30, 8'h31, 8'h32};
      delta_limit = 4;
      // matcher 0 pairs every event, so it updates in every cycle of a saturated merge
      programs[0] = make_program(1, 0, 0, SELECT_ALL, SELECT_ALL, 16'hFFFF, 32'hFFFF_FFFF, 0);
      programs[1] = make_program(0, 1, 4, id_select(8'h30), id_select(8'h31), 16'hFFFF, 64, 16'hFFFF);
      programs[2] = make_program(1, 0, 1, id_select(8'h31), id_select(8'h32), 16'h0F0F, 16, 50);
      for (int m = 0; m < 3; m++) program_matcher(m, programs[m], 1);
      ack_percent = 40;
      set_rates(256);
      traffic_on = 1;
      wait_uclk(800);

      // no free cycle within 64: busy, bit 31 and no count
      busy_reads = 0;
      for (int i = 0; i < 8; i++) begin
        check_counter_held(0, random_below(CORES), random_below(4), 1, busy);
        if (busy) busy_reads++;
        note($sformatf("busy counter read answered %0.1f ns after its request", last_ack_time - last_access_start));
        if (last_ack_time - last_access_start > busy_read_limit()) begin
          fail($sformatf("busy counter read took %0.1f ns, limit %0.1f ns", last_ack_time - last_access_start, busy_read_limit()));
        end else if (busy && last_ack_time - last_access_start < 64.0 * uclk_period) begin
          fail($sformatf("busy counter read answered after %0.1f ns, before 64 uclk cycles of waiting",
                         last_ack_time - last_access_start));
        end
      end
      if (busy_reads != 8) fail($sformatf("only %0d of 8 reads of a matcher updating every cycle answered busy", busy_reads));

      // reads of words being updated
      for (int i = 0; i < 30; i++) begin
        check_counter_held(1, random_below(CORES), random_below(4), 0, busy);
        check_counter_held(2, random_below(CORES), random_below(8), 0, busy);
      end

      // a waiting read withdrawn by an rclk reset at several points
      for (int offset = 1; offset <= 6; offset++) withdraw_read(offset, counter_address(0, offset, 0));

      // withdrawn reads followed at once by a disable. Disabled, the matcher answers at once; it
      // stops at some event, so its counts are held values.
      for (int round = 0; round < 4; round++) begin
        withdraw_then_disable(2 + 3 * round);
        for (int i = 0; i < 6; i++) begin
          check_counter_held(0, random_below(CORES), random_below(2), 0, busy);
        end
        drain();
        check_counts(24);
        if (round == 3) break;
        clear_matcher(0);
        program_matcher(0, programs[0], 1);
        traffic_on = 1;
        wait_uclk(400);
      end
      check_trigger_status();
      note(matcher_summary());
    endtask

    // TESTS: RESETS
    task reset_programs();
      /* verilator no_inline_task */
      id_pool = '{8'h40, 8'h41, 8'h42, 8'h43};
      delta_limit = 9;
      programs[0] = make_program(0, 0, 0, id_select(8'h40), id_select(8'h41), 16'hFFFF, 24, 3);
      programs[1] = make_program(1, 1, 3, id_select(8'h42), id_select(8'h41), 16'h5F5F, 500, 40);
      programmed[2] = 0;
      programmed[3] = 0;
      program_matcher(0, programs[0], 1);
      program_matcher(1, programs[1], 1);
    endtask

    // The first B after a reset or reprogramming counts nothing; an A older than the window neither
    task first_b_and_stale_a(int core);
      /* verilator no_inline_task */
      bit [23:0] a_packet;
      bit [23:0] b_packet;
      a_packet = make_packet(8'h40, 0, 0);
      b_packet = make_packet(8'h41, 0, 0);
      bound_latency(1);
      hold_time();
      directed[core].push_back(b_packet);
      wait_directed_sent();
      directed_pair(core, a_packet, b_packet, 7);
      directed_pair(core, a_packet, b_packet, 25);
      directed_pair(core, a_packet, b_packet, 24);
      run_time(1);
      drain();
      check_counter(0, core, 0);
      check_counter(0, core, 7);
      check_counter(0, core, 24);
      check_counter(0, core, 25);
      if (matcher[0].count[core][7] == 0 || matcher[0].count[core][25] != 0) fail("first-B sequence did not reach its aim");
      bound_latency(0);
    endtask

    task mid_traffic();
      /* verilator no_inline_task */
      set_rates(0);
      for (int c = 0; c < CORES; c += 2) send_rate[c] = 64;
      send_rate[3] = 200;
      run_time(1);
      traffic_on = 1;
    endtask

    task reset_evclk_sequence();
      /* verilator no_inline_task */
      // the pair at distance 25 straddles the wrap of the time base
      hold_time();
      if (time_now < 64'h100_0000_0000 - 64'd20) step_time(int'(64'h100_0000_0000 - 64'd20 - time_now));
      else fail("time base already past the wrap");
      first_b_and_stale_a(3);
      for (int offset = 0; offset < 8; offset++) begin
        mid_traffic();
        wait_evclk(120 + 7 * offset);
        // step the reset across the cycles after a packet of core 3, with a moving phase
        while (pins.ev_valid[3] !== 1'b1) #(EVCLK_PERIOD);
        wait_evclk(offset);
        #(0.05 + 0.13 * offset);
        enter_loose();
        late_cores();
        evclk_reset_assert();
        fork
          begin
            #(evclk_reset_length());
            evclk_reset_release();
          end
          begin
            // an access of each other port during the reset and right after it
            check_read(ADDR_HORIZON, {16'd0, horizon});
          end
        join
        // the first packet goes out at the first credit
        directed[3 + offset].push_back(make_packet(8'h43, 0, 0));
        check_first_credits();
        check_read(ADDR_DROP_COUNT + 16'(offset), 0, '1, "after an evclk reset");
        wait_evclk(60);
        resync();
        first_b_and_stale_a(offset);
        mid_traffic();
        wait_evclk(150);
        drain();
        check_counts(12);
      end
    endtask

    // A write in flight across a uclk reset executes whole, before it (then reset) or after it
    bit        flight_done;
    real       flight_ack_time;
    task write_in_flight(bit [15:0] address, bit [31:0] data);
      /* verilator no_inline_task */
      bit [31:0] ignored;
      bit ok;
      flight_done = 0;
      reg_access(1, address, data, ignored, ok);
      flight_ack_time = $realtime;
      flight_done = 1;
    endtask

    task drop_bounds(int drops_before[CORES], output int low[CORES], output int high[CORES]);
      /* verilator no_inline_task */
      real certain_from;
      real certain_to;
      real possible_from;
      real possible_to;
      certain_from = u_fall_time + 2.0 * uclk_period + 4.0 * EVCLK_PERIOD;
      certain_to = u_rise_time + uclk_period;
      possible_from = u_fall_time + uclk_period;
      possible_to = u_rise_time + 3.0 * uclk_period + 5.0 * EVCLK_PERIOD;
      for (int c = 0; c < CORES; c++) begin
        low[c] = drops_before[c];
        high[c] = drops_before[c];
      end
      foreach (send_time_log[i]) begin
        if (send_time_log[i] >= certain_from && send_time_log[i] <= certain_to) low[send_core_log[i]]++;
        if (send_time_log[i] >= possible_from && send_time_log[i] <= possible_to) high[send_core_log[i]]++;
      end
    endtask

    task check_drops_after_uclk_reset(int drops_before[CORES]);
      /* verilator no_inline_task */
      bit [31:0] value;
      int low[CORES];
      int high[CORES];
      drop_bounds(drops_before, low, high);
      for (int c = 0; c < CORES; c++) begin
        reg_read32(ADDR_DROP_COUNT + 16'(c), value);
        if (int'(value) < (low[c] > 255 ? 255 : low[c]) || int'(value) > (high[c] > 255 ? 255 : high[c])) begin
          fail($sformatf("core %0d drop count %0d after a uclk reset, expected %0d to %0d", c, value, low[c], high[c]));
        end
        expected_drops[c] = value;
      end
    endtask

    task reset_uclk_sequence();
      /* verilator no_inline_task */
      bit [31:0] value;
      int drops_before[CORES];
      int low[CORES];
      int high[CORES];
      first_b_and_stale_a(5);
      for (int offset = 0; offset < 8; offset++) begin
        bit [31:0] flight_value;
        bit sweep_met;
        write_horizon(16'd40);
        matcher_write(2, REG_WINDOW, 32'h0);
        mid_traffic();
        for (int c = 0; c < CORES; c++) drops_before[c] = expected_drops[c];
        send_time_log.delete();
        send_core_log.delete();
        wait_evclk(100 + 5 * offset);
        // a register write starts 0 to 45 ns ahead of the reset, which covers each phase of a request
        flight_value = 32'hA5A5_0000 | offset;
        fork
          write_in_flight(matcher_address(2, REG_WINDOW), flight_value);
        join_none
        #(RCLK_PERIOD * offset);
        // the reset falls offset uclk cycles after a packet of core 3, with a moving phase
        while (pins.ev_valid[3] !== 1'b1) #(EVCLK_PERIOD);
        #(uclk_period * offset + 0.07 + 0.11 * offset);
        enter_loose();
        uclk_reset_assert();
        credit_quiet_from = u_fall_time + 2.0 * uclk_period + 5.0 * EVCLK_PERIOD;
        credit_quiet_to = 1.0e12;
        #(uclk_reset_length());
        uclk_reset_release();
        credit_quiet_to = u_rise_time + uclk_period - EVCLK_PERIOD;
        // the uclk side is new: configuration, matchers and counters are at reset
        horizon = 32;
        for (int m = 0; m < n_match; m++) matcher[m].reset();
        expected_merged = 0;
        ack_force[7] = 1;
        wait_uclk(1);
        ack_force[7] = 0;
        // the sweep runs for 128 cycles after the reset, so these two must meet it
        reg_read32(matcher_address(0, REG_CONTROL), value);
        if (last_access_start - u_rise_time < 90.0) begin
          if (value !== 32'h0001_0000) fail($sformatf("CONTROL reads 0x%08h right after a uclk reset, not sweeping", value));
        end else if ((value & ~CONTROL_CLEAR) !== 0) begin
          fail($sformatf("CONTROL reads 0x%08h after a uclk reset", value));
        end
        reg_write32(matcher_address(0, REG_CONTROL), CONTROL_ENABLE);
        sweep_met = last_access_start - u_rise_time < 90.0;
        if (!sweep_met) note("enable write came too late to meet the sweep");
        wait_sweep(0);
        if (sweep_met) check_read(matcher_address(0, REG_CONTROL), 0, '1, "enable written during the sweep");
        else void'(matcher[0].write(REG_CONTROL, CONTROL_ENABLE));
        while (!flight_done) wait_rclk(1);
        reg_read32(matcher_address(2, REG_WINDOW), value);
        if (flight_ack_time > u_rise_time && value != flight_value) begin
          fail($sformatf("write acknowledged after the uclk reset reads back 0x%08h", value));
        end else if (flight_ack_time <= u_rise_time && value != 0) begin
          fail($sformatf("write acknowledged before the uclk reset ended reads back 0x%08h, not the reset value", value));
        end
        if (flight_ack_time > u_rise_time) void'(matcher[2].write(REG_WINDOW, flight_value));
        if (flight_ack_time > u_rise_time) begin
          note($sformatf("uclk reset %0d: the write in flight was acknowledged %0.1f ns after the reset ended", offset,
                         flight_ack_time - u_rise_time));
        end else begin
          note($sformatf("uclk reset %0d: the write in flight was acknowledged %0.1f ns before the reset ended", offset,
                         u_rise_time - flight_ack_time));
        end
        check_read(ADDR_HORIZON, 32);
        check_read(ADDR_TRIG_STATUS + 16'd3, 0);
        wait_evclk(30);
        traffic_on = 0;
        wait_evclk(20);
        check_drops_after_uclk_reset(drops_before);
        resync();
        first_b_and_stale_a(offset + 1);
        mid_traffic();
        wait_evclk(150);
        drain();
        check_counts(12);
      end
    endtask

    // An rclk reset in each phase of a write; traffic goes on and is scored exactly
    task reset_rclk_sequence(real phase);
      /* verilator no_inline_task */
      bit [31:0] value;
      bit [31:0] old_value;
      if (matcher[2].enable) matcher_write(2, REG_CONTROL, 0);
      programmed[2] = 0;
      old_value = matcher[2].window;
      mid_traffic();
      for (int offset = 0; offset < 12; offset++) begin
        bit [31:0] new_value;
        bit acknowledged;
        bit ok;
        new_value = 32'h5A00_0000 | (offset << 8) | 8'(random());
        port_acquire();
        wait_rclk(1);
        wait_ack_low();
        pins.reg_write = 1;
        pins.reg_addr = matcher_address(2, REG_WINDOW);
        pins.reg_wdata = new_value;
        pins.reg_req = 1;
        accesses++;
        acknowledged = 0;
        // step through request, acknowledge, release and the fall of the acknowledge
        for (int cycle = 0; cycle < offset; cycle++) begin
          wait_rclk(1);
          if (pins.reg_ack === 1'b1) begin
            pins.reg_req = 0;
            acknowledged = 1;
          end
        end
        #(phase + 0.3 * (offset % 8));
        rclk_reset_assert();
        pins.reg_req = 0;
        #(rclk_reset_length());
        rclk_reset_release();
        // the next request starts in the first cycle after the reset
        reg_access_held(0, matcher_address(2, REG_WINDOW), random(), value, ok);
        port_release();
        if (acknowledged && value != new_value) begin
          fail($sformatf("write acknowledged before an rclk reset reads back 0x%08h, not 0x%08h", value, new_value));
        end else if (value != old_value && value != new_value) begin
          fail($sformatf("write withdrawn at rclk cycle %0d left 0x%08h, neither 0x%08h nor 0x%08h",
                         offset, value, old_value, new_value));
        end
        void'(matcher[2].write(REG_WINDOW, value));
        begin
          string seen;
          string outcome;
          seen = acknowledged ? "acknowledged" : "not acknowledged";
          outcome = value == new_value ? "executed" : "withdrawn";
          note($sformatf("rclk reset %0d: write %s before the reset, %s", offset, seen, outcome));
        end
        old_value = value;
        check_read(ADDR_HORIZON, {16'd0, horizon});
      end
      drain();
      check_counts(16);
    endtask

    // All three resets together at their minimum lengths with the time base moved meanwhile,
    // which is a power-on at a new time
    task restart_at(bit [39:0] start_time);
      /* verilator no_inline_task */
      drain();
      stop_traffic_settings();
      late_cores();
      fork
        begin
          evclk_reset_assert();
          #(evclk_reset_length());
          evclk_reset_release();
        end
        begin
          uclk_reset_assert();
          #(uclk_reset_length());
          uclk_reset_release();
        end
        begin
          rclk_reset_assert();
          #(rclk_reset_length());
          rclk_reset_release();
        end
        begin
          #(2.0 * EVCLK_PERIOD);
          set_time(64'(start_time));
        end
      join
      horizon = 32;
      for (int m = 0; m < n_match; m++) matcher[m].reset();
      for (int m = 0; m < MAX_MATCH; m++) programmed[m] = 0;
      expected_merged = 0;
      check_first_credits();
    endtask

    // After an evclk reset with the cores leaving their own resets late, the first packets go out
    // at the first credits and must carry live stamps. Every core then gets all 64 credits back and
    // fills its queue with no drop.
    task late_release_sequence();
      /* verilator no_inline_task */
      drain();
      programs[2] = make_program(0, 0, 0, id_select(8'h40), id_select(8'h41), 16'hFFFF, 24, 1);
      clear_matcher(2);
      program_matcher(2, programs[2], 1);
      bound_latency(1);
      late_cores();
      evclk_reset_assert();
      #(evclk_reset_length());
      evclk_reset_release();
      for (int c = 0; c < CORES; c++) begin
        directed[c].push_back(make_packet(8'h40, 0, 0));
        directed[c].push_back(make_packet(8'h41, 12'(c), 4'(c)));
        directed[c].push_back(make_packet(8'h42, 12'(c), 0));
      end
      check_first_credits();
      wait_directed_sent();
      wait_evclk(int'(horizon) + 60);
      for (int c = 0; c < CORES; c++) begin
        if (credits[c] != 64) begin
          fail($sformatf("core %0d released %0d evclk cycles after the block holds %0d credits, not 64", c,
                         core_release_delay[c], credits[c]));
        end
      end
      if (matcher[2].crossings < CORES) fail("first packets after an evclk reset did not pair on every core");

      // 1024 packets queue behind the held time base, so the lag bound is off
      bound_latency(0);
      hold_time();
      for (int c = 0; c < CORES; c++) repeat (64) directed[c].push_back(random_packet());
      wait_directed_sent();
      run_time(1);
      drain();
      check_drops();
      check_counts(12);
    endtask

    // Resets alone with the time base near 3 x 2^38. A time zeroed by a reset would put floors
    // and stamps 2^38 steps away from every live stamp there.
    task late_time_sequence();
      /* verilator no_inline_task */
      int drops_before[CORES];
      int low;
      int high;
      restart_at(40'hC0_0000_0000 + 40'h1_2345);
      reset_programs();
      first_b_and_stale_a(2);

      // uclk reset alone in traffic, every core sending from its release on
      mid_traffic();
      wait_evclk(150);
      for (int c = 0; c < CORES; c++) drops_before[c] = expected_drops[c];
      send_time_log.delete();
      send_core_log.delete();
      enter_loose();
      uclk_reset_assert();
      credit_quiet_from = u_fall_time + 2.0 * uclk_period + 5.0 * EVCLK_PERIOD;
      credit_quiet_to = 1.0e12;
      #(uclk_reset_length());
      uclk_reset_release();
      credit_quiet_to = u_rise_time + uclk_period - EVCLK_PERIOD;
      horizon = 32;
      for (int m = 0; m < n_match; m++) matcher[m].reset();
      set_rates(48);
      wait_evclk(300);
      traffic_on = 0;
      wait_evclk(20);
      check_drops_after_uclk_reset(drops_before);

      // every packet loaded once the flush is surely over must merge, none from before the reset
      low = 0;
      high = 0;
      foreach (send_time_log[i]) begin
        if (send_time_log[i] > u_rise_time + 3.0 * uclk_period + 5.0 * EVCLK_PERIOD) low++;
        if (send_time_log[i] > u_rise_time + uclk_period) high++;
      end
      resync();
      note($sformatf("late time base: %0d events merged after the uclk reset, expected %0d to %0d", expected_merged, low, high));
      if (expected_merged < low || expected_merged > high) begin
        fail($sformatf("%0d events merged after a uclk reset at time 0x%010h, expected %0d to %0d", expected_merged,
                       time_now[39:0], low, high));
      end

      // every core again, scored exactly with the lag bound, at well under the merge rate
      bound_latency(1);
      set_rates(8);
      traffic_on = 1;
      wait_evclk(500);
      drain();
      check_counts(12);
      first_b_and_stale_a(9);

      late_release_sequence();
    endtask

    // The time pipelines have no reset, so a packet is stamped live from the first edge after an
    // evclk reset. A core that keeps the credit rule sends nothing for 16 cycles, so core 6 breaks
    // it here and sends from the third edge after evclk_rst_n rises, the first at which its ingress
    // has left reset. Every packet must merge with its own stamp.
    task early_packets_sequence();
      /* verilator no_inline_task */
      drain();
      stop_traffic_settings();
      // each packet pairs with the one before it, in the bucket of their stamp distance
      programs[2] = make_program(1, 0, 0, SELECT_ALL, SELECT_ALL, 16'hFFFF, 32'hFFFF_FFFF, 1);
      clear_matcher(2);
      program_matcher(2, programs[2], 1);
      run_time(1);
      wait_evclk(1);
      #(0.3);
      evclk_reset_assert();
      #(evclk_reset_length());
      for (int c = 0; c < CORES; c++) core_release_delay[c] = 8;
      core_release_delay[6] = 2;
      break_rule[6] = 1;
      for (int i = 0; i < 8; i++) directed[6].push_back(make_packet(8'h45, 12'(i), 4'(i)));
      evclk_reset_release();
      check_first_credits();
      break_rule[6] = 0;
      if (sent_log[sent_log.size() - 1].stamp - sent_log[sent_log.size() - 8].stamp != 40'd7) begin
        fail("early packets did not go out on consecutive edges");
      end
      drain();
      check_counter(2, 6, 1);
      check_counter(2, 6, 0);
      check_counter(2, 6, 31);
      check_read(ADDR_DROP_COUNT + 16'd6, 0, '1, "after packets sent before the first credit");
      if (matcher[2].count[6][1] != 7) fail("early packet sequence did not reach its aim");
    endtask

    // A read is acknowledged and rclk stops with reg_req still high. A uclk reset meanwhile makes
    // the uclk side execute the read again, now with the reset value, and raise its acknowledge
    // again, which the stopped rclk side never sees fall. reg_rdata must keep the first result
    // for as long as reg_ack stays high.
    task stopped_rclk_sequence();
      /* verilator no_inline_task */
      bit [31:0] first;
      int waited;
      drain();
      stop_traffic_settings();
      write_horizon(16'h0123);
      port_acquire();
      wait_rclk(1);
      wait_ack_low();
      pins.reg_write = 0;
      pins.reg_addr = ADDR_HORIZON;
      pins.reg_wdata = random();
      pins.reg_req = 1;
      accesses++;
      waited = 0;
      do begin
        wait_rclk(1);
        waited++;
      end while (pins.reg_ack !== 1'b1 && waited < REG_TIMEOUT);
      first = pins.reg_rdata;
      if (pins.reg_ack !== 1'b1 || first !== 32'h0000_0123) fail($sformatf("HORIZON read before rclk stops: 0x%08h", first));

      rclk_stopped = 1;
      wait_uclk(8);
      uclk_reset_assert();
      #(uclk_reset_length());
      uclk_reset_release();
      horizon = 32;
      for (int m = 0; m < n_match; m++) matcher[m].reset();
      for (int m = 0; m < MAX_MATCH; m++) programmed[m] = 0;
      expected_merged = 0;
      wait_uclk(60);
      rclk_stopped = 0;

      // the master holds reg_req for a few cycles, then releases it
      waited = 0;
      do begin
        wait_rclk(1);
        waited++;
        if (waited == 4) pins.reg_req = 0;
        if (pins.reg_ack === 1'b1 && pins.reg_rdata !== first) begin
          fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high, after rclk stopped across a uclk reset",
                         first, pins.reg_rdata));
          break;
        end
      end while (waited < 4 || (pins.reg_ack !== 1'b0 && waited < REG_TIMEOUT));
      pins.reg_req = 0;
      if (pins.reg_ack !== 1'b0) fail("reg_ack stuck high after rclk stopped across a uclk reset");
      port_release();
      check_read(ADDR_HORIZON, 32, '1, "after the uclk reset");
    endtask

    // One access whose reg_req stays high through a uclk reset that falls delay ns after reg_ack
    // is seen high. reg_ack must fall, then rise again once the reset is over, and first and
    // second are reg_rdata at the two acknowledges.
    real held_fall_time;
    real held_rise_time;

    task reg_access_across_reset(input bit write, input bit [15:0] address, input bit [31:0] data, input real delay,
                                 input string what, output bit [31:0] first, output bit [31:0] second);
      /* verilator no_inline_task */
      int waited;
      bit fell;
      bit reset_done;
      first = 0;
      second = 0;
      held_fall_time = 0.0;
      held_rise_time = 0.0;
      port_acquire();
      wait_rclk(1);
      wait_ack_low();
      pins.reg_write = write;
      pins.reg_addr = address;
      pins.reg_wdata = data;
      pins.reg_req = 1;
      accesses++;
      waited = 0;
      do begin
        wait_rclk(1);
        waited++;
      end while (pins.reg_ack !== 1'b1 && waited < REG_TIMEOUT);
      if (pins.reg_ack !== 1'b1) fail($sformatf("%s: no acknowledge before the uclk reset", what));
      first = pins.reg_rdata;

      // reset with the request held
      fell = 0;
      reset_done = 0;
      fork
        begin
          #(delay);
          uclk_reset_assert();
          #(uclk_reset_length());
          uclk_reset_release();
          reset_done = 1;
        end
        begin
          #(delay);
          for (int cycle = 0; !reset_done || (!fell && cycle < 6); cycle++) begin
            wait_rclk(1);
            if (pins.reg_ack === 1'b1 && !fell && pins.reg_rdata !== first) begin
              fail($sformatf("%s: reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", what, first,
                             pins.reg_rdata));
            end
            if (pins.reg_ack === 1'b0 && !fell) begin
              fell = 1;
              held_fall_time = $realtime;
            end
            if (pins.reg_ack === 1'b1 && fell && !reset_done) begin
              fail($sformatf("%s: reg_ack rose again while uclk_rst_n was low", what));
            end
          end
        end
      join
      if (!fell) begin
        fail($sformatf("%s: reg_ack stayed high through the uclk reset", what));
      end else if (held_fall_time - u_fall_time > 4.0 * RCLK_PERIOD + RCLK_DELAY) begin
        fail($sformatf("%s: reg_ack fell %0.2f ns after uclk_rst_n", what, held_fall_time - u_fall_time));
      end

      // second acknowledge, from the request executed again
      waited = 0;
      while (fell && pins.reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
        wait_rclk(1);
        waited++;
      end
      if (fell && pins.reg_ack !== 1'b1) fail($sformatf("%s: reg_ack did not rise again after the uclk reset", what));
      held_rise_time = $realtime;
      second = pins.reg_rdata;

      // release
      pins.reg_req = 0;
      pins.reg_wdata = random();
      waited = 0;
      do begin
        wait_rclk(1);
        waited++;
        if (pins.reg_ack === 1'b1 && pins.reg_rdata !== second) begin
          fail($sformatf("%s: reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", what, second,
                         pins.reg_rdata));
        end
      end while (pins.reg_ack !== 1'b0 && waited < REG_TIMEOUT);
      if (pins.reg_ack !== 1'b0) fail($sformatf("%s: reg_ack stuck high after reg_req fell", what));
      port_release();

      // the uclk side is at reset, with the sweeps running
      horizon = 32;
      for (int m = 0; m < n_match; m++) matcher[m].reset();
      for (int m = 0; m < MAX_MATCH; m++) programmed[m] = 0;
      expected_merged = 0;
    endtask

    // Accesses held across a uclk reset that falls 0.7 to 16.3 ns after reg_ack rose. Each is
    // executed again after the reset, so a write leaves its value and a read returns data from
    // after the reset. The next plain access must then work.
    task held_request_sequence();
      /* verilator no_inline_task */
      drain();
      stop_traffic_settings();
      for (int offset = 0; offset < 10; offset++) begin
        bit [31:0] first;
        bit [31:0] second;
        bit [31:0] value;
        bit [31:0] merged;
        bit [31:0] cycles;
        bit [15:0] address;
        string     what;
        real       delay;
        int        m;
        int        bound;
        m = offset % n_match;
        delay = 0.2 + 1.73 * offset;
        case (offset % 5)
          0: begin
            address = matcher_address(m, REG_WINDOW);
            value = 32'hC35A_0000 | 32'(offset);
            what = $sformatf("held request %0d, write of 0x%04h", offset, address);
            reg_access_across_reset(1, address, value, delay, what, first, second);
            void'(matcher[m].write(REG_WINDOW, value));
            check_read(address, value, '1, what);
          end
          1: begin
            write_horizon(16'h0040 + 16'(offset));
            what = $sformatf("held request %0d, read of 0x%04h", offset, ADDR_HORIZON);
            reg_access_across_reset(0, ADDR_HORIZON, random(), delay, what, first, second);
            if (first !== 32'h0000_0040 + 32'(offset)) fail($sformatf("%s: 0x%08h before the uclk reset", what, first));
            if (second !== 32'd32) fail($sformatf("%s: 0x%08h after the uclk reset, expected 0x%08h", what, second, 32));
            check_read(ADDR_ID, id_value(n_match), '1, what);
          end
          2: begin
            value = {16'(random()), 16'h0050 + 16'(offset)};
            what = $sformatf("held request %0d, write of 0x%04h", offset, ADDR_HORIZON);
            reg_access_across_reset(1, ADDR_HORIZON, value, delay, what, first, second);
            horizon = value[15:0];
            check_read(ADDR_HORIZON, {16'd0, horizon}, '1, what);
          end
          3: begin
            snapshot(merged, cycles);
            what = $sformatf("held request %0d, read of 0x%04h", offset, ADDR_CYCLE_COUNT);
            reg_access_across_reset(0, ADDR_CYCLE_COUNT, random(), delay, what, first, second);
            if (first !== cycles) fail($sformatf("%s: 0x%08h before the uclk reset, expected 0x%08h", what, first, cycles));
            if (second !== 0) fail($sformatf("%s: 0x%08h after the uclk reset, expected 0", what, second));
            check_read(ADDR_HORIZON, {16'd0, horizon}, '1, what);
          end
          default: begin
            // the snapshot taken again falls between the end of the reset and the second acknowledge
            what = $sformatf("held request %0d, write of 0x%04h", offset, ADDR_SNAPSHOT);
            reg_access_across_reset(1, ADDR_SNAPSHOT, random(), delay, what, first, second);
            bound = int'((held_rise_time - u_rise_time) / uclk_period) + 1;
            reg_read32(ADDR_CYCLE_COUNT, value);
            if (value == 0 || value > 32'(bound)) begin
              fail($sformatf("%s: CYCLE_COUNT 0x%08h, expected 1 to %0d", what, value, bound));
            end
          end
        endcase
        note($sformatf("held request %0d: uclk reset %0.2f ns after reg_ack rose, reg_ack low from %0.2f to %0.2f ns into it",
                       offset, delay + RCLK_DELAY, held_fall_time - u_fall_time, held_rise_time - u_fall_time));
      end
    endtask

    // Each reset alone in traffic, at its minimum length
    task test_reset_alone();
      /* verilator no_inline_task */
      watchdog_ns = 150000.0;
      power_on(40'hFF_FFFF_FFFF - 40'd1600);
      reset_programs();
      ack_percent = 50;
      reset_evclk_sequence();
      early_packets_sequence();
      reset_uclk_sequence();
      reset_rclk_sequence(0.2);
      stopped_rclk_sequence();
      held_request_sequence();
      late_time_sequence();
      check_trigger_status();
      check_drops();
    endtask

    // A write waits out a uclk reset, and an rclk reset withdraws it about when the uclk side picks
    // it up. The register then holds its reset value or the whole new one, and no other changes.
    // The rclk reset falls on the rclk grid, whose synchronizer would otherwise round its effect
    // to whole rclk cycles, and the end of the uclk reset moves in steps of 0.5 ns around it.
    task reset_pickup_sequence();
      /* verilator no_inline_task */
      drain();
      stop_traffic_settings();
      for (int offset = 0; offset < 24; offset++) begin
        bit [15:0] address;
        bit [31:0] mask;
        bit [31:0] new_value;
        bit [31:0] old_value;
        bit [31:0] value;
        bit        acknowledged;
        bit        ok;
        real       request_time;
        real       withdraw_time;
        real       release_time;
        int        m;
        int        target;
        m = offset % n_match;
        case (offset % 3)
          0: target = REG_THRESHOLD;
          1: target = REG_WINDOW;
          default: target = -1;
        endcase
        address = target < 0 ? ADDR_HORIZON : matcher_address(m, target);
        mask = target == REG_WINDOW ? 32'hFFFF_FFFF : 32'h0000_FFFF;
        new_value = {8'hC0 | 8'(offset), 8'h5A, 8'hA0 | 8'(offset), 8'h3C + 8'(offset)};
        old_value = target < 0 ? 32'd32 : 32'd0;

        // the request is raised with uclk already in reset
        port_acquire();
        wait_rclk(1);
        wait_ack_low();
        uclk_reset_assert();
        #(3.0);
        wait_rclk(1);
        pins.reg_write = 1;
        pins.reg_addr = address;
        pins.reg_wdata = new_value;
        pins.reg_req = 1;
        accesses++;
        acknowledged = 0;
        request_time = $realtime;

        // The rclk reset pin falls 0.8 ns after the third edge from here. The master's own reset
        // passes a synchronizer like the block's, so reg_req stays up until the sixth edge, where
        // the block's rclk side is cleared too. uclk_rst_n rises from 7 ns before that edge to
        // 4.5 ns after it.
        withdraw_time = request_time - RCLK_DELAY + 6.0 * RCLK_PERIOD;
        release_time = withdraw_time - 7.0 + 0.5 * offset;
        fork
          begin
            #(release_time - $realtime);
            uclk_reset_release();
          end
        join_none
        for (int cycle = 1; cycle <= 5; cycle++) begin
          wait_rclk(1);
          if (pins.reg_ack === 1'b1 && pins.reg_req) begin
            pins.reg_req = 0;
            acknowledged = 1;
          end
          if (cycle == 3) begin
            #(0.3);
            rclk_reset_assert();
          end
        end
        wait_rclk(1);
        pins.reg_req = 0;
        #(r_reset_fall_time + rclk_reset_length() - $realtime);
        rclk_reset_release();
        while (u_pin_low) wait_rclk(1);
        horizon = 32;
        for (int i = 0; i < n_match; i++) matcher[i].reset();
        expected_merged = 0;

        reg_access_held(0, address, random(), value, ok);
        port_release();
        value &= mask;
        if (acknowledged && value != (new_value & mask)) begin
          fail($sformatf("write of 0x%04h acknowledged before an rclk reset reads back 0x%08h, not 0x%08h", address, value,
                         new_value & mask));
        end else if (value != old_value && value != (new_value & mask)) begin
          fail($sformatf("write of 0x%04h withdrawn %0.2f ns from the end of a uclk reset left 0x%08h, neither 0x%08h nor 0x%08h",
                         address, withdraw_time - release_time, value, old_value, new_value & mask));
        end
        if (value == (new_value & mask)) begin
          if (target < 0) horizon = value[15:0];
          else void'(matcher[m].write(target, new_value));
        end
        begin
          string outcome;
          outcome = value == (new_value & mask) ? "executed" : "withdrawn";
          if (acknowledged) outcome = {outcome, ", acknowledged before"};
          note($sformatf("uclk reset ends %0.2f ns before the rclk side clears: write of 0x%04h %s", withdraw_time - release_time,
                         address, outcome));
        end

        // nothing else changed
        check_read(ADDR_HORIZON, {16'd0, horizon}, '1, "after a withdrawn write");
        for (int i = 0; i < n_match; i++) begin
          if (i == m || offset % 6 == 5) check_matcher_registers(i);
          else check_read(matcher_address(i, target < 0 ? REG_WINDOW : target), 0, '1, "after a withdrawn write");
        end
        check_read(ADDR_TRIG_STATUS + 16'(offset % CORES), 0, '1, "after a withdrawn write");
      end
      for (int m = 0; m < MAX_MATCH; m++) programmed[m] = 0;
    endtask

    // uclk stops with a read acknowledged, so the acknowledge stays high through an rclk reset. The
    // next request must wait for it to fall, which takes uclk. No acknowledge may come while uclk is
    // stopped, and the write must take effect once uclk runs again.
    task stopped_uclk_sequence();
      /* verilator no_inline_task */
      int waited;
      drain();
      stop_traffic_settings();
      port_acquire();
      wait_rclk(1);
      wait_ack_low();
      pins.reg_write = 0;
      pins.reg_addr = ADDR_ID;
      pins.reg_wdata = random();
      pins.reg_req = 1;
      accesses++;
      waited = 0;
      do begin
        wait_rclk(1);
        waited++;
      end while (pins.reg_ack !== 1'b1 && waited < REG_TIMEOUT);
      if (pins.reg_ack !== 1'b1) fail("no acknowledge for the read before uclk stops");

      uclk_stopped = 1;
      wait_rclk(1);
      #(0.3);
      rclk_reset_assert();
      pins.reg_req = 0;
      #(rclk_reset_length());
      rclk_reset_release();

      // the write is raised in the first cycle after the reset
      wait_rclk(1);
      pins.reg_write = 1;
      pins.reg_addr = ADDR_HORIZON;
      pins.reg_wdata = 32'h0000_0456;
      pins.reg_req = 1;
      accesses++;
      for (int cycle = 0; cycle < 12; cycle++) begin
        wait_rclk(1);
        if (pins.reg_ack === 1'b1) begin
          fail("reg_ack rose while uclk was stopped, so the write took the acknowledge of the read before the rclk reset");
          break;
        end
      end
      uclk_stopped = 0;
      waited = 0;
      while (pins.reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
        wait_rclk(1);
        waited++;
      end
      if (pins.reg_ack !== 1'b1) fail("no acknowledge for the write after uclk runs again");
      pins.reg_req = 0;
      waited = 0;
      do begin
        wait_rclk(1);
        waited++;
      end while (pins.reg_ack !== 1'b0 && waited < REG_TIMEOUT);
      if (pins.reg_ack !== 1'b0) fail("reg_ack stuck high after the write");
      port_release();
      horizon = 16'h0456;
      check_read(ADDR_HORIZON, 32'h0000_0456, '1, "written after an rclk reset with uclk stopped");
      write_horizon(16'd32);
    endtask

    // All resets together from a random state, each at its minimum length
    task test_reset_together();
      /* verilator no_inline_task */
      watchdog_ns = 120000.0;
      power_on(40'hFF_FFFF_FFFF - 40'd20000);
      id_pool.delete();
      repeat (3) id_pool.push_back(8'(random_below(6)));
      for (int round = 0; round < 4; round++) begin
        random_epoch(round);
        mid_traffic();
        for (int c = 0; c < CORES; c++) send_rate[c] = random_below(2) * 256;
        write_horizon(16'(20 + random_below(40)));
        wait_evclk(50 + random_below(300));
        #(0.01 * random_below(100));
        enter_loose();
        late_cores();
        fork
          begin
            evclk_reset_assert();
            #(evclk_reset_length());
            evclk_reset_release();
          end
          begin
            uclk_reset_assert();
            #(uclk_reset_length());
            uclk_reset_release();
          end
          begin
            rclk_reset_assert();
            #(rclk_reset_length());
            rclk_reset_release();
          end
        join
        port_serving = port_ticket;
        pins.reg_req = 0;
        horizon = 32;
        for (int m = 0; m < n_match; m++) matcher[m].reset();
        stop_traffic_settings();
        check_first_credits();
        // every register at its reset value
        check_read(ADDR_ID, id_value(n_match));
        check_read(ADDR_HORIZON, 32);
        check_read(ADDR_MERGED_COUNT, 0);
        check_read(ADDR_CYCLE_COUNT, 0);
        for (int c = 0; c < CORES; c += 5) begin
          check_read(ADDR_DROP_COUNT + 16'(c), 0);
          check_read(ADDR_TRIG_STATUS + 16'(c), 0);
        end
        for (int m = 0; m < n_match; m++) check_matcher_registers(m);
        expected_merged = 0;
        for (int c = 0; c < CORES; c++) expected_drops[c] = 0;
        resync(0);
      end
      random_epoch(9);

      // rclk reset alone in each phase of a request
      reset_programs();
      ack_percent = 50;
      reset_rclk_sequence(0.45);
      reset_pickup_sequence();
      stopped_uclk_sequence();
      check_trigger_status();
      check_drops();
    endtask

    // TEST: SCAN CLOCKING
    // With scan_mode high and scan_en low the clock muxes put every domain on scan_clk. The
    // functional clocks are stopped, so the time base, the packets and the register port are
    // driven here at scan_clk edges and the edge processes above stay idle.
    longint    s_edge;
    bit [39:0] scan_stamps[8];   // time base seen at each scan_clk edge
    bit        scan_active;
    bit [31:0] scan_records[$];

    task switch_clocks(bit scan);
      /* verilator no_inline_task */
      functional_stopped = 1;
      scan_clock_stopped = 1;
      #(2.0 * SCAN_PERIOD);
      pins.scan_mode = scan;
      pins.scan_en = 0;
      #(SCAN_PERIOD);
      scan_clock_stopped = 0;
      if (!scan) functional_stopped = 0;
    endtask

    // The time steps at every falling scan_clk edge, half a cycle from the edges that sample it
    task scan_watch();
      /* verilator no_inline_task */
      while (scan_active) begin
        @(posedge pins.scan_clk);
        s_edge++;
        scan_stamps[s_edge[2:0]] = time_now[39:0];
        #(1.0);
        for (int c = 0; c < CORES; c++) begin
          if (pins.ev_credit[c] === 1'b1) credits[c]++;
        end
        if (pins.trig_record_valid === 1'b1) scan_records.push_back(pins.trig_record);
        @(negedge pins.scan_clk);
        set_time(time_now + 1);
      end
    endtask

    task wait_scan(int cycles);
      /* verilator no_inline_task */
      repeat (cycles) @(posedge pins.scan_clk);
      #(2.0);
    endtask

    task scan_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] result);
      /* verilator no_inline_task */
      int waited;
      wait_scan(1);
      pins.reg_write = write;
      pins.reg_addr = address;
      pins.reg_wdata = data;
      pins.reg_req = 1;
      accesses++;
      waited = 0;
      do begin
        wait_scan(1);
        waited++;
      end while (pins.reg_ack !== 1'b1 && waited < 100);
      if (pins.reg_ack !== 1'b1) fail($sformatf("scan mode: no acknowledge for %s of 0x%04h", write ? "write" : "read", address));
      result = pins.reg_rdata;
      pins.reg_req = 0;
      waited = 0;
      do begin
        wait_scan(1);
        waited++;
      end while (pins.reg_ack !== 1'b0 && waited < 100);
      if (pins.reg_ack !== 1'b0) fail($sformatf("scan mode: reg_ack stuck high after the access of 0x%04h", address));
    endtask

    // One packet loaded at the next scan_clk edge; returns its stamp
    task scan_send(int core, bit [23:0] packet, output eva_event_t item);
      /* verilator no_inline_task */
      wait_scan(1);
      if (credits[core] == 0) fail($sformatf("scan mode: core %0d holds no credit", core));
      credits[core]--;
      item.core = core;
      item.packet = packet;
      item.serial = serial++;
      item.stamp = scan_stamps[s_edge[2:0] - 3'd3];
      pins.ev_data[24 * core +: 24] = packet;
      pins.ev_valid[core] = 1'b1;
      sent_total++;
      wait_scan(1);
      pins.ev_valid = 0;
    endtask

    task test_scan_clock();
      /* verilator no_inline_task */
      bit [31:0]  value;
      bit [31:0]  expected;
      eva_event_t a_item;
      eva_event_t b_item;
      int         waited;
      watchdog_ns = 40000.0;
      power_on(40'h0A_BCDE_F000);
      bound_latency(1);
      programs[0] = make_program(0, 0, 0, id_select(8'h6A), id_select(8'h6B), 16'hFFFF, 100, 1);
      program_matcher(0, programs[0], 1);
      directed_pair(6, make_packet(8'h6A, 0, 0), make_packet(8'h6B, 0, 0), 3);
      run_time(1);
      drain();
      acknowledge(6);
      check_trigger_status();

      note("scan mode: uclk, evclk and rclk stopped, every domain on scan_clk");
      switch_clocks(1);
      scan_active = 1;
      fork
        scan_watch();
      join_none
      wait_scan(8);

      // register write and read back
      scan_access(1, matcher_address(1, REG_WINDOW), 32'h1357_9BDF, value);
      void'(matcher[1].write(REG_WINDOW, 32'h1357_9BDF));
      scan_access(0, matcher_address(1, REG_WINDOW), random(), value);
      if (value !== 32'h1357_9BDF) fail($sformatf("scan mode: WINDOW of matcher 1 reads 0x%08h, expected 0x13579bdf", value));
      scan_access(0, ADDR_ID, random(), value);
      if (value !== id_value(n_match)) fail($sformatf("scan mode: ID reads 0x%08h", value));

      // a pair through the queue, the merge, a matcher and the trigger unit
      scan_send(6, make_packet(8'h6A, 12'd1, 4'd2), a_item);
      wait_scan(3);
      scan_send(6, make_packet(8'h6B, 12'd3, 4'd4), b_item);
      if (b_item.stamp - a_item.stamp != 40'd5) fail("scan mode: the pair is not 5 steps apart");
      void'(matcher[0].process(a_item));
      if (!matcher[0].process(b_item)) fail("scan mode: the pair does not cross in the model");
      expected_merged += 2;
      waited = 0;
      while (scan_records.size() == 0 && waited < 200) begin
        wait_scan(1);
        waited++;
      end
      expected = make_record(6, 6'b000001, 8'h6B, b_item.stamp);
      if (scan_records.size() == 0) begin
        fail("scan mode: no trigger record for the pair");
      end else begin
        if (scan_records[0] !== expected) begin
          fail($sformatf("scan mode: record %s, expected %s", record_text(scan_records[0]), record_text(expected)));
        end
        if (pins.trig_irq !== 16'h0040) fail($sformatf("scan mode: trig_irq %04h with the record of core 6", pins.trig_irq));
        note($sformatf("scan mode: record %s %0d scan_clk cycles after the B event", record_text(scan_records[0]), waited));
      end
      scan_access(0, counter_address(0, 6, 5), random(), value);
      if (value !== {16'd0, matcher[0].count[6][5]}) begin
        fail($sformatf("scan mode: counter m0 c6 b5 reads 0x%08h, expected %0d", value, matcher[0].count[6][5]));
      end
      scan_access(1, ADDR_SNAPSHOT, random(), value);
      scan_access(0, ADDR_MERGED_COUNT, random(), value);
      if (value != expected_merged) fail($sformatf("scan mode: MERGED_COUNT %0d, expected %0d", value, expected_merged));

      // the acknowledge clears the interrupt
      pins.trig_ack[6] = 1'b1;
      wait_scan(1);
      pins.trig_ack = 0;
      wait_scan(3);
      if (pins.trig_irq !== 16'h0000) fail($sformatf("scan mode: trig_irq %04h after the acknowledge", pins.trig_irq));
      if (scan_records.size() != 1) fail($sformatf("scan mode: %0d records for one crossing", scan_records.size()));
      scan_active = 0;
      wait_scan(2);

      switch_clocks(0);
      note("functional mode again");
      wait_uclk(10);
      check_counter(0, 6, 5);
      check_matcher_registers(1);
      check_trigger_status();
      directed_pair(6, make_packet(8'h6A, 0, 0), make_packet(8'h6B, 0, 0), 5);
      run_time(1);
      drain();
      check_counts(8);
      check_trigger_status();
      check_drops();
    endtask

    // Every member starts from a known value, whatever a simulator fills unset variables with
    function void clear_state();
      errors = 0;
      finished = 0;
      verbose = 0;
      ev_edge = 0;
      u_edge = 0;
      r_edge = 0;
      functional_stopped = 0;
      scan_clock_stopped = 0;
      uclk_stopped = 0;
      rclk_stopped = 0;
      s_edge = 0;
      scan_active = 0;
      time_now = 0;
      time_count = 0;
      expected_merged = 0;
      records_seen = 0;
      records_matched = 0;
      loose_previous = 0;
      loose_previous_valid = 0;
      traffic_on = 0;
      serial = 0;
      sent_total = 0;
      ack_percent = 0;
      ack_force = 0;
      accesses = 0;
      reg_monitor_on = 0;
      reg_req_previous = 0;
      reg_ack_previous = 0;
      ack_settling = 0;
      last_access_start = 0.0;
      last_ack_time = 0.0;
      port_ticket = 0;
      port_serving = 0;
      u_fall_time = 0.0;
      u_rise_time = 0.0;
      r_reset_fall_time = 0.0;
      readout_running = 0;
      readout_count = 0;
      latency_limit = 0;
      latency_worst = 0;
      latency_late = 0;
      flight_done = 0;
      flight_ack_time = 0.0;
      for (int c = 0; c < CORES; c++) begin
        credits[c] = 0;
        send_rate[c] = 0;
        break_rule[c] = 0;
        drop_marked[c] = 0;
        expected_drops[c] = 0;
        credit_unchecked[c] = 0;
        sent_count[c] = 0;
        starved[c] = 0;
        first_credit_edge[c] = -1;
        ack_once[c] = 0;
        core_release_delay[c] = 0;
        core_release_edge[c] = 0;
      end
      for (int i = 0; i < 8; i++) stamp_history[i] = 0;
      for (int i = 0; i < 4; i++) ack_ring[i] = 0;
      for (int m = 0; m < MAX_MATCH; m++) begin
        matcher_loose[m] = 0;
        programmed[m] = 0;
        programs[m] = '{default: 0};
        for (int c = 0; c < CORES; c++) begin
          for (int b = 0; b < BUCKETS; b++) last_readout[m][c][b] = 0;
        end
      end
    endfunction

    // MAIN SEQUENCE
    task run();
      /* verilator no_inline_task */
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      verbose = $test$plusargs("verbose");
      random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
      merge = new();
      triggers = new();
      for (int m = 0; m < MAX_MATCH; m++) matcher[m] = new(m);
      for (int c = 0; c < CORES; c++) first_credit_edge[c] = -1;
      note($sformatf("test %s seed %0d uclk period %0.4f ns", test_name, seed, uclk_period));
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "idle_horizon": test_idle_horizon();
        "wrap": test_wrap();
        "saturate": test_saturate();
        "triggers": test_triggers();
        "readout": test_readout();
        "reset_alone": test_reset_alone();
        "reset_together": test_reset_together();
        "scan_clock": test_scan_clock();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage

module dawsonite_eva_tb;
  import eva_bench_pkg::*;

  eva_tb_pins pins();

  dawsonite_eva dut (
    .uclk(pins.uclk),
    .evclk(pins.evclk),
    .rclk(pins.rclk),
    .scan_clk(pins.scan_clk),
    .uclk_rst_n(pins.uclk_rst_n),
    .evclk_rst_n(pins.evclk_rst_n),
    .rclk_rst_n(pins.rclk_rst_n),
    .ev_data(pins.ev_data),
    .ev_valid(pins.ev_valid),
    .ev_credit(pins.ev_credit),
    .trig_irq(pins.trig_irq),
    .trig_ack(pins.trig_ack),
    .trig_record(pins.trig_record),
    .trig_record_valid(pins.trig_record_valid),
    .reg_req(pins.reg_req),
    .reg_write(pins.reg_write),
    .reg_addr(pins.reg_addr),
    .reg_wdata(pins.reg_wdata),
    .reg_ack(pins.reg_ack),
    .reg_rdata(pins.reg_rdata),
    .time_gray(pins.time_gray),
    .scan_mode(pins.scan_mode),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  eva_bench bench;

  // CLOCKS
  // Edges are placed on an absolute grid, so the mean period is exact at 1 ps resolution.
  initial begin : uclk_generator
    longint toggles;
    real period;
    period = 0.9375;
    toggles = 0;
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(eva_bench::UCLK_PHASE + toggles * period / 2.0 - $realtime);
      if (!(bench.functional_stopped || bench.uclk_stopped) || pins.uclk) pins.uclk = ~pins.uclk;
      toggles++;
    end
  end

  // A stopped clock finishes its high phase and then stays low, so it restarts with a full pulse
  initial begin : evclk_generator
    forever begin
      #(eva_bench::EVCLK_PERIOD / 2.0);
      if (!bench.functional_stopped || pins.evclk) pins.evclk = ~pins.evclk;
    end
  end

  initial begin : rclk_generator
    #(eva_bench::RCLK_PHASE);
    forever begin
      #(eva_bench::RCLK_PERIOD / 2.0);
      if (!(bench.functional_stopped || bench.rclk_stopped) || pins.rclk) pins.rclk = ~pins.rclk;
    end
  end

  initial begin : scan_clock_generator
    forever begin
      #(eva_bench::SCAN_PERIOD / 2.0);
      if (!bench.scan_clock_stopped || pins.scan_clk) pins.scan_clk = ~pins.scan_clk;
    end
  end

  // EDGE PROCESSES
  always @(posedge pins.evclk) begin
    bench.ev_edge++;
    #(eva_bench::SAMPLE_DELAY);
    bench.evclk_cycle();
  end

  always @(negedge pins.evclk) bench.time_tick();

  always @(posedge pins.uclk) begin
    bench.u_edge++;
    #(eva_bench::SAMPLE_DELAY);
    bench.uclk_cycle();
  end

  always @(posedge pins.rclk) begin
    bench.r_edge++;
    #(eva_bench::RCLK_DELAY - 0.1);
    bench.reg_monitor();
  end

  initial begin : watchdog
    #1;
    #(bench.watchdog_ns);
    bench.fail($sformatf("watchdog: run still going after %0.0f ns", bench.watchdog_ns));
    bench.finish_run();
  end

  initial begin : main
    real period;
    bench = new(pins);
    if ($value$plusargs("period_ns=%f", period)) bench.uclk_period = period;
    bench.run();
  end

endmodule
