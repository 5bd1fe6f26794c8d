// Event pair matcher with its last-A table and bucketed counter store.
module eva_matcher #(
  parameter INDEX = 0
) (
  input              clk,
  input              rst,
  input              scan_en,
  input              root_valid,
  input              root_event,
  input      [39:0]  root_stamp,
  input      [3:0]   root_core,
  input      [23:0]  root_packet,
  input              cfg_write,
  input              cfg_select,
  input      [3:0]   cfg_reg,
  input      [31:0]  cfg_wdata,
  output reg [31:0]  cfg_rdata,
  input              count_req,
  input      [8:0]   count_addr,
  output reg         count_done,
  output reg         count_busy,
  output reg [15:0]  count_data,
  output reg         m5_cross,
  output reg [3:0]   m5_core,
  output     [7:0]   m5_id,
  output     [13:0]  m5_stamp
);

  // CONFIGURATION
  reg         enable;
  reg         cross_mode;
  reg         add_delta;
  reg [4:0]   shift;
  reg [23:0]  a_select;
  reg [23:0]  b_select;
  reg [15:0]  a_cores;
  reg [31:0]  window;
  reg [15:0]  threshold;
  reg         sweep_pending;
  reg         sweep_run;
  reg [6:0]   sweep_addr;

  wire cfg_hit = cfg_write & cfg_select;
  wire control_write = cfg_hit & (cfg_reg == 4'd0);
  wire open_write = cfg_hit & ~enable;
  wire accepted = control_write | (open_write & (cfg_reg <= 4'd5));
  wire clear_command = control_write & ~enable & cfg_wdata[16];
  wire sweep_busy = sweep_pending | sweep_run;

  always @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      cross_mode <= 1'b0;
      add_delta <= 1'b0;
      shift <= 5'd0;
      a_select <= 24'd0;
      b_select <= 24'd0;
      a_cores <= 16'd0;
      window <= 32'd0;
      threshold <= 16'd0;
    end else begin
      // A clear in the same write keeps the enable low, since the sweep is then due.
      if (control_write) begin
        enable <= cfg_wdata[0] & ~sweep_busy & ~clear_command;
      end
      if (open_write & (cfg_reg == 4'd0)) begin
        cross_mode <= cfg_wdata[1];
        add_delta <= cfg_wdata[2];
        shift <= cfg_wdata[12:8];
      end
      if (open_write & (cfg_reg == 4'd1)) begin
        a_select <= cfg_wdata[23:0];
      end
      if (open_write & (cfg_reg == 4'd2)) begin
        b_select <= cfg_wdata[23:0];
      end
      if (open_write & (cfg_reg == 4'd3)) begin
        a_cores <= cfg_wdata[15:0];
      end
      if (open_write & (cfg_reg == 4'd4)) begin
        window <= cfg_wdata;
      end
      if (open_write & (cfg_reg == 4'd5)) begin
        threshold <= cfg_wdata[15:0];
      end
    end
  end

  always @(*) begin
    case (cfg_reg)
      4'd0: cfg_rdata = {15'd0, sweep_busy, 3'd0, shift, 5'd0, add_delta, cross_mode, enable};
      4'd1: cfg_rdata = {8'd0, a_select};
      4'd2: cfg_rdata = {8'd0, b_select};
      4'd3: cfg_rdata = {16'd0, a_cores};
      4'd4: cfg_rdata = window;
      4'd5: cfg_rdata = {16'd0, threshold};
      default: cfg_rdata = 32'd0;
    endcase
  end

  // SELECTORS
  wire [7:0]  event_id = root_packet[23:16];
  wire [11:0] event_delta = root_packet[15:4];
  wire [3:0]  event_flags = root_packet[3:0];

  wire a_match = ~|((event_id ^ a_select[7:0]) & a_select[15:8]) & ~|((event_flags ^ a_select[19:16]) & a_select[23:20]);
  wire b_match = ~|((event_id ^ b_select[7:0]) & b_select[15:8]) & ~|((event_flags ^ b_select[19:16]) & b_select[23:20]);
  wire take = root_valid & root_event & enable;
  wire a_event = take & a_match & a_cores[root_core];
  wire b_event = take & b_match;

  // LAST-A TABLE
  // Entries 0 to 15 serve same-core mode and entry 16 cross-core mode, and only the entry
  // of the current mode is loaded.
  wire [679:0] table_stamp;
  wire [16:0]  entry_load;
  reg  [16:0]  entry_valid;
  reg  [4:0]   age_index;

  genvar k;
  generate
    for (k = 0; k < 17; k = k + 1) begin : g_entry
      wire       entry_clk;
      reg [39:0] stamp;

      if (k < 16) begin : g_core
        assign entry_load[k] = a_event & ~cross_mode & (root_core == k);
      end else begin : g_any
        assign entry_load[k] = a_event & cross_mode;
      end

      eva_clock_gate u_gate (
        .clk(clk),
        .enable(entry_load[k]),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        stamp <= root_stamp;
      end

      assign table_stamp[40*k+39:40*k] = stamp;
    end
  endgenerate

  // AGEING SWEEP
  // The index steps only with an item in the root register, whose stamp is then the merged time.
  wire [39:0] age_stamp = age_index[4] ? table_stamp[679:640] : table_stamp[40*age_index[3:0] +: 40];
  wire [39:0] age = root_stamp - age_stamp;
  wire        aged = root_valid & ((age[39:32] != 8'd0) | (age[31:0] > window));
  wire [16:0] age_clear = {16'd0, aged} << age_index;

  always @(posedge clk) begin
    if (rst) begin
      age_index <= 5'd0;
    end else if (root_valid) begin
      age_index <= (age_index == 5'd16) ? 5'd0 : age_index + 5'd1;
    end
  end

  // A load wins over the sweep, and every accepted write clears the table.
  always @(posedge clk) begin
    if (rst | accepted) begin
      entry_valid <= 17'd0;
    end else begin
      entry_valid <= (entry_valid & ~age_clear) | entry_load;
    end
  end

  // M1
  wire [39:0] lookup_stamp = cross_mode ? table_stamp[679:640] : table_stamp[40*root_core +: 40];
  wire        lookup_valid = cross_mode ? entry_valid[16] : entry_valid[{1'b0, root_core}];
  wire        candidate = b_event & lookup_valid;
  wire        pair_clk;

  reg         m1_valid;
  reg  [39:0] m1_stamp;
  reg  [39:0] m1_last;
  reg  [11:0] m1_inc;
  reg  [3:0]  m1_core;

  eva_clock_gate u_pair_gate (
    .clk(clk),
    .enable(candidate),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always @(posedge pair_clk) begin
    m1_stamp <= root_stamp;
    m1_last <= lookup_stamp;
    m1_inc <= add_delta ? event_delta : 12'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= candidate;
    end
  end

  always @(posedge clk) begin
    m1_core <= root_core;
  end

  // M2
  wire [39:0] distance = m1_stamp - m1_last;
  wire        in_window = (distance[39:32] == 8'd0) & (distance[31:0] <= window);
  wire [31:0] scaled = distance[31:0] >> shift;
  wire [4:0]  bucket = (scaled[31:5] != 27'd0) ? 5'd31 : scaled[4:0];

  reg         m2_pair;
  reg  [6:0]  m2_addr;
  reg  [1:0]  m2_lane;
  reg  [11:0] m2_inc;

  always @(posedge clk) begin
    if (rst) begin
      m2_pair <= 1'b0;
    end else begin
      m2_pair <= m1_valid & in_window;
    end
  end

  always @(posedge clk) begin
    m2_addr <= {m1_core, bucket[4:2]};
    m2_lane <= bucket[1:0];
    m2_inc <= m1_inc;
  end

  // COUNTER STORE
  wire        read_enable;
  wire [6:0]  read_addr;
  wire [63:0] read_data;
  wire        write_enable;
  wire [6:0]  write_addr;
  wire [63:0] write_data;

  eva_sram_128x64 u_store (
    .rclk(clk),
    .ren(read_enable),
    .raddr(read_addr),
    .rdata(read_data),
    .wclk(clk),
    .wen(write_enable),
    .waddr(write_addr),
    .wdata(write_data)
  );

  // READOUT
  // A readout takes the read port only in a cycle without an update read, and gives up
  // with the busy bit after 64 blocked cycles.
  reg         read_flight;
  reg  [5:0]  read_wait;

  wire read_open = count_req & ~read_flight & ~count_done;
  wire read_issue = read_open & ~m2_pair;
  wire read_blocked = read_open & m2_pair;
  wire read_timeout = read_blocked & (read_wait == 6'd63);

  assign read_enable = m2_pair | read_issue;
  assign read_addr = m2_pair ? m2_addr : count_addr[8:2];

  always @(posedge clk) begin
    if (rst) begin
      read_flight <= 1'b0;
      read_wait <= 6'd0;
    end else begin
      read_flight <= read_issue;
      read_wait <= read_blocked ? read_wait + 6'd1 : 6'd0;
    end
  end

  // M3
  // The forward from the update one ahead is decided here, so that the read data meet
  // only registered selects in M4.
  reg         m3_pair;
  reg  [6:0]  m3_addr;
  reg  [3:0]  m3_lane;
  reg  [11:0] m3_inc;
  reg  [3:0]  m3_forward;
  reg         m3_forward_same;

  wire       ahead = m3_pair & (m3_addr == m2_addr);
  wire [3:0] m2_lane_select = 4'd1 << m2_lane;

  always @(posedge clk) begin
    if (rst) begin
      m3_pair <= 1'b0;
    end else begin
      m3_pair <= m2_pair;
    end
  end

  always @(posedge clk) begin
    m3_addr <= m2_addr;
    m3_lane <= m2_lane_select;
    m3_inc <= m2_inc;
    m3_forward <= {4{ahead}} & m3_lane;
    m3_forward_same <= ahead & ((m3_lane & m2_lane_select) != 4'd0);
  end

  // M4
  reg         m4_write;
  reg  [6:0]  m4_addr;
  reg  [3:0]  m4_lane;
  reg  [15:0] m4_new;
  reg         m4_below;

  wire [63:0] word;
  wire [15:0] read_lane = ({16{m3_lane[0]}} & read_data[15:0]) | ({16{m3_lane[1]}} & read_data[31:16]) | ({16{m3_lane[2]}} & read_data[47:32]) | ({16{m3_lane[3]}} & read_data[63:48]);
  wire [15:0] old_count = m3_forward_same ? m4_new : read_lane;
  wire [16:0] sum = {1'b0, old_count} + {5'd0, m3_inc};
  wire [15:0] new_count = sum[16] ? 16'hffff : sum[15:0];

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire take_new = ~sweep_run & m3_lane[lane];
      wire take_word = ~sweep_run & ~m3_lane[lane];

      assign word[16*lane+15:16*lane] = m3_forward[lane] ? m4_new : read_data[16*lane+15:16*lane];
      assign write_data[16*lane+15:16*lane] = ({16{take_new}} & new_count) | ({16{take_word}} & word[16*lane+15:16*lane]);
    end
  endgenerate

  assign write_enable = m3_pair | sweep_run;
  assign write_addr = sweep_run ? sweep_addr : m3_addr;

  always @(posedge clk) begin
    if (rst) begin
      m4_write <= 1'b0;
    end else begin
      m4_write <= m3_pair;
    end
  end

  always @(posedge clk) begin
    m4_addr <= m3_addr;
    m4_lane <= m3_lane;
    m4_new <= new_count;
    m4_below <= old_count < threshold;
  end

  // Readout data with the same forward as the update.
  wire        read_forward = m4_write & (m4_addr == count_addr[8:2]) & m4_lane[count_addr[1:0]];
  wire [15:0] read_count = read_forward ? m4_new : read_data[16*count_addr[1:0] +: 16];

  always @(posedge clk) begin
    if (rst) begin
      count_done <= 1'b0;
      count_busy <= 1'b0;
    end else begin
      count_done <= (read_flight & count_req) | read_timeout;
      count_busy <= read_timeout;
    end
  end

  always @(posedge clk) begin
    count_data <= read_flight ? read_count : 16'd0;
  end

  // M5
  always @(posedge clk) begin
    if (rst) begin
      m5_cross <= 1'b0;
    end else begin
      m5_cross <= m4_write & m4_below & (m4_new >= threshold);
    end
  end

  always @(posedge clk) begin
    m5_core <= m4_addr[6:3];
  end

  // EVENT TAG
  // Only matcher 0 carries the event ID and stamp, which the trigger record takes from it.
  generate
    if (INDEX == 0) begin : g_tag
      reg [21:0] m1_tag;
      reg [21:0] m2_tag;
      reg [21:0] m3_tag;
      reg [21:0] m4_tag;
      reg [21:0] m5_tag;

      always @(posedge clk) begin
        m1_tag <= {event_id, root_stamp[13:0]};
        m2_tag <= m1_tag;
        m3_tag <= m2_tag;
        m4_tag <= m3_tag;
        m5_tag <= m4_tag;
      end

      assign m5_id = m5_tag[21:14];
      assign m5_stamp = m5_tag[13:0];
    end else begin : g_no_tag
      assign m5_id = 8'd0;
      assign m5_stamp = 14'd0;
    end
  endgenerate

  // CLEAR SWEEP
  // The sweep runs after reset and, on command, once the pipeline holds no update.
  wire sweep_start = sweep_pending & ~m1_valid & ~m2_pair & ~m3_pair;

  always @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 1'b0;
      sweep_run <= 1'b1;
      sweep_addr <= 7'd0;
    end else begin
      if (clear_command) begin
        sweep_pending <= 1'b1;
      end else if (sweep_start & ~sweep_run) begin
        sweep_pending <= 1'b0;
      end
      if (sweep_run) begin
        sweep_addr <= sweep_addr + 7'd1;
      end
      if (sweep_run & (sweep_addr == 7'd127)) begin
        sweep_run <= 1'b0;
      end else if (sweep_start) begin
        sweep_run <= 1'b1;
      end
    end
  end

endmodule
