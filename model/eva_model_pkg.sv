package eva_model_pkg;

  localparam int CORES = 16;
  localparam int BUCKETS = 32;
  localparam int MAX_MATCH = 6;
  localparam int PENDING_MAX = 15;
  localparam bit [15:0] COUNT_MAX = 16'hFFFF;

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_HORIZON = 16'h0001;
  localparam bit [15:0] ADDR_SNAPSHOT = 16'h0002;
  localparam bit [15:0] ADDR_MERGED_COUNT = 16'h0003;
  localparam bit [15:0] ADDR_CYCLE_COUNT = 16'h0004;
  localparam bit [15:0] ADDR_DROP_COUNT = 16'h0010;
  localparam bit [15:0] ADDR_TRIG_STATUS = 16'h0020;
  localparam bit [15:0] ADDR_MATCHER = 16'h1000;
  localparam bit [15:0] ADDR_COUNTER = 16'h8000;

  localparam int REG_CONTROL = 0;
  localparam int REG_A_SELECT = 1;
  localparam int REG_B_SELECT = 2;
  localparam int REG_A_CORES = 3;
  localparam int REG_WINDOW = 4;
  localparam int REG_THRESHOLD = 5;

  localparam bit [31:0] CONTROL_ENABLE = 32'h0000_0001;
  localparam bit [31:0] CONTROL_CROSS = 32'h0000_0002;
  localparam bit [31:0] CONTROL_DELTA = 32'h0000_0004;
  localparam bit [31:0] CONTROL_CLEAR = 32'h0001_0000;
  localparam bit [31:0] COUNTER_BUSY = 32'h8000_0000;
  localparam bit [31:0] TRIG_OVERFLOW = 32'h0000_0100;

  function automatic bit [15:0] matcher_address(int matcher, int offset);
    return ADDR_MATCHER + 16'(16 * matcher) + 16'(offset);
  endfunction

  function automatic bit [15:0] counter_address(int matcher, int core, int bucket);
    return ADDR_COUNTER + 16'(512 * matcher) + 16'(32 * core) + 16'(bucket);
  endfunction

  function automatic bit [31:0] id_value(int n_match);
    return {16'h4556, 8'(n_match), 8'(CORES)};
  endfunction

  // PACKET FIELDS
  function automatic bit [23:0] make_packet(bit [7:0] id, bit [11:0] delta, bit [3:0] flags);
    return {id, delta, flags};
  endfunction

  function automatic bit [7:0] packet_id(bit [23:0] packet);
    return packet[23:16];
  endfunction

  function automatic bit [11:0] packet_delta(bit [23:0] packet);
    return packet[15:4];
  endfunction

  function automatic bit [3:0] packet_flags(bit [23:0] packet);
    return packet[3:0];
  endfunction

  function automatic bit [23:0] make_select(bit [7:0] id, bit [7:0] id_mask, bit [3:0] flags, bit [3:0] flags_mask);
    return {flags_mask, flags, id_mask, id};
  endfunction

  // TIME BASE
  function automatic bit [39:0] to_gray(bit [39:0] value);
    return value ^ (value >> 1);
  endfunction

  // X is older than Y: negative modular difference, ties to the lower core
  function automatic bit older(bit [39:0] stamp_x, int core_x, bit [39:0] stamp_y, int core_y);
    bit [39:0] difference;
    difference = stamp_x - stamp_y;
    if (difference == 0) begin
      return core_x < core_y;
    end
    return difference[39];
  endfunction

  function automatic bit stamp_before(bit [39:0] stamp_x, bit [39:0] stamp_y);
    bit [39:0] difference;
    difference = stamp_x - stamp_y;
    return difference[39];
  endfunction

  typedef struct {
    bit [39:0] stamp;
    int        core;
    bit [23:0] packet;
    int        serial;
  } eva_event_t;

  // TRIGGER RECORD
  function automatic bit [31:0] make_record(int core, bit [5:0] crossings, bit [7:0] id, bit [39:0] stamp);
    return {4'(core), crossings, id, stamp[13:0]};
  endfunction

  function automatic string record_text(bit [31:0] record);
    return $sformatf("core %0d crossings %06b id 0x%02h stamp 0x%04h",
                     record[31:28], record[27:22], record[21:14], record[13:0]);
  endfunction

  // MERGE ORDER
  class eva_merge_model;
    eva_event_t waiting[CORES][$];
    int unsigned released;

    function new();
      released = 0;
    endfunction

    function void push(eva_event_t item);
      waiting[item.core].push_back(item);
    endfunction

    function int unsigned count_waiting();
      int unsigned total;
      total = 0;
      for (int core = 0; core < CORES; core++) begin
        total += waiting[core].size();
      end
      return total;
    endfunction

    function void flush();
      for (int core = 0; core < CORES; core++) begin
        waiting[core].delete();
      end
    endfunction

    // Events stamped before bound are final: every later packet gets a stamp at or after it.
    function void release_before(bit [39:0] bound, ref eva_event_t merged[$]);
      forever begin
        int best;
        best = -1;
        for (int core = 0; core < CORES; core++) begin
          if (waiting[core].size() == 0) continue;
          if (!stamp_before(waiting[core][0].stamp, bound)) continue;
          if (best < 0 || older(waiting[core][0].stamp, core, waiting[best][0].stamp, best)) best = core;
        end
        if (best < 0) break;
        merged.push_back(waiting[best].pop_front());
        released++;
      end
    endfunction
  endclass

  // MATCHER
  class eva_matcher_model;
    int index;

    bit        enable;
    bit        cross_core;
    bit        add_delta;
    bit [4:0]  shift;
    bit [23:0] a_select;
    bit [23:0] b_select;
    bit [15:0] a_cores;
    bit [31:0] window;
    bit [15:0] threshold;
    bit        sweeping;

    bit [39:0] last_stamp[CORES + 1];
    bit        last_valid[CORES + 1];
    bit [15:0] count[CORES][BUCKETS];
    bit [15:0] held[CORES][BUCKETS][$];   // every count the word has held since its clear
    int unsigned pairs;
    int unsigned crossings;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void forget_last();
      for (int entry = 0; entry <= CORES; entry++) begin
        last_valid[entry] = 0;
        last_stamp[entry] = 0;
      end
    endfunction

    function void clear_counts();
      for (int core = 0; core < CORES; core++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          count[core][bucket] = 0;
          held[core][bucket].delete();
          held[core][bucket].push_back(0);
        end
      end
    endfunction

    function void reset();
      enable = 0;
      cross_core = 0;
      add_delta = 0;
      shift = 0;
      a_select = 0;
      b_select = 0;
      a_cores = 0;
      window = 0;
      threshold = 0;
      sweeping = 1;
      pairs = 0;
      crossings = 0;
      forget_last();
      clear_counts();
    endfunction

    static function bit selected(bit [23:0] select, bit [23:0] packet);
      bit [7:0] id_mask;
      bit [3:0] flags_mask;
      id_mask = select[15:8];
      flags_mask = select[23:20];
      return (((packet[23:16] ^ select[7:0]) & id_mask) == 0) && (((packet[3:0] ^ select[19:16]) & flags_mask) == 0);
    endfunction

    // Returns the crossing bit of this event
    function bit process(eva_event_t item);
      bit is_a;
      bit is_b;
      bit crossing;
      crossing = 0;
      if (!enable) return 0;
      is_a = selected(a_select, item.packet) && a_cores[item.core];
      is_b = selected(b_select, item.packet);

      // B against the earlier A events
      if (is_b) begin
        int entry;
        entry = cross_core ? CORES : item.core;
        if (last_valid[entry]) begin
          bit [39:0] difference;
          difference = item.stamp - last_stamp[entry];
          if (difference <= {8'd0, window}) begin
            bit [39:0] scaled;
            int bucket;
            int unsigned increment;
            int unsigned updated;
            bit [15:0] previous;
            scaled = difference >> shift;
            bucket = (scaled > 31) ? 31 : int'(scaled);
            increment = add_delta ? int'(item.packet[15:4]) : 1;
            previous = count[item.core][bucket];
            updated = int'(previous) + increment;
            if (updated > int'(COUNT_MAX)) updated = COUNT_MAX;
            crossing = (previous < threshold) && (updated >= int'(threshold));
            count[item.core][bucket] = 16'(updated);
            if (16'(updated) != previous) held[item.core][bucket].push_back(16'(updated));
            pairs++;
          end
        end
      end

      // then as an A event
      if (is_a) begin
        last_stamp[item.core] = item.stamp;
        last_valid[item.core] = 1;
        last_stamp[CORES] = item.stamp;
        last_valid[CORES] = 1;
      end
      if (crossing) crossings++;
      return crossing;
    endfunction

    // Register write while the matcher pipeline is idle. Returns 1 when accepted.
    function bit write(int offset, bit [31:0] data);
      if (offset > REG_THRESHOLD) return 0;
      if (enable) begin
        if (offset != REG_CONTROL) return 0;
        enable = data[0];
        forget_last();
        return 1;
      end
      case (offset)
        REG_CONTROL: begin
          cross_core = data[1];
          add_delta = data[2];
          shift = data[12:8];
          if (data[16]) begin
            sweeping = 1;
            clear_counts();
          end
          enable = data[0] && !sweeping;
        end
        REG_A_SELECT: a_select = data[23:0];
        REG_B_SELECT: b_select = data[23:0];
        REG_A_CORES: a_cores = data[15:0];
        REG_WINDOW: window = data;
        REG_THRESHOLD: threshold = data[15:0];
        default: ;
      endcase
      forget_last();
      return 1;
    endfunction

    // Expected read value. The sweep-busy bit follows a flag that the bench clears once it sees the sweep end.
    function bit [31:0] read(int offset);
      case (offset)
        REG_CONTROL: return {15'd0, sweeping, 3'd0, shift, 5'd0, add_delta, cross_core, enable};
        REG_A_SELECT: return {8'd0, a_select};
        REG_B_SELECT: return {8'd0, b_select};
        REG_A_CORES: return {16'd0, a_cores};
        REG_WINDOW: return window;
        REG_THRESHOLD: return {16'd0, threshold};
        default: return 0;
      endcase
    endfunction

    // A readout taken during updates must be one of the counts the word held
    function bit was_held(int core, int bucket, bit [15:0] value);
      foreach (held[core][bucket][position]) begin
        if (held[core][bucket][position] == value) return 1;
      end
      return 0;
    endfunction
  endclass

  // TRIGGER PENDING COUNTS
  class eva_trigger_model;
    int pending[CORES];
    bit overflow[CORES];
    int unsigned meetings;   // acknowledge and trigger of one core at one edge, count above zero

    function new();
      meetings = 0;
      reset();
    endfunction

    function void reset();
      for (int core = 0; core < CORES; core++) begin
        pending[core] = 0;
        overflow[core] = 0;
      end
    endfunction

    // One uclk edge: trigger of core (or none) and the acknowledges that act at this edge
    function void step(bit trigger, int core, bit [15:0] acknowledge);
      for (int c = 0; c < CORES; c++) begin
        bit hit;
        hit = trigger && (core == c);
        // an acknowledge at zero is ignored, so a trigger meeting it still counts
        if (hit && acknowledge[c] && pending[c] > 0) begin
          meetings++;
        end else if (hit) begin
          if (pending[c] == PENDING_MAX) overflow[c] = 1;
          else pending[c]++;
        end else if (acknowledge[c] && pending[c] > 0) begin
          pending[c]--;
        end
      end
    endfunction

    function bit [15:0] irq();
      bit [15:0] lines;
      for (int c = 0; c < CORES; c++) lines[c] = (pending[c] != 0);
      return lines;
    endfunction

    function bit [31:0] status(int core);
      return {23'd0, overflow[core], 4'd0, 4'(pending[core])};
    endfunction
  endclass

endpackage
