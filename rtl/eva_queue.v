// Event queue of one core: macro written on evclk, head buffer and leaf read on uclk.
module eva_queue (
  input             write_clk,
  input             write_clear,    // clear the write pointer
  input             write_enable,
  input      [63:0] write_data,
  output     [6:0]  write_level,
  input             read_clk,
  input             read_hold,      // own reset or synchronized evclk reset
  input             read_clear,     // clear the read pointer
  input             scan_en,
  input      [39:0] floor_stamp,
  output            leaf_valid,
  output     [64:0] leaf_item,      // {floor, packet, stamp}
  input             leaf_pop
);

  reg  [6:0] read_gray;

  // WRITE SIDE
  reg  [6:0] write_pointer;
  reg  [6:0] write_gray;
  wire [6:0] read_gray_sync;
  wire [6:0] write_next = write_pointer + 7'd1;

  always @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[6:1]};
    end
  end

  eva_sync #(
    .WIDTH(7)
  ) u_read_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  reg [6:0] read_seen;

  always @(*) begin
    read_seen[6] = read_gray_sync[6];
    read_seen[5] = read_seen[6] ^ read_gray_sync[5];
    read_seen[4] = read_seen[5] ^ read_gray_sync[4];
    read_seen[3] = read_seen[4] ^ read_gray_sync[3];
    read_seen[2] = read_seen[3] ^ read_gray_sync[2];
    read_seen[1] = read_seen[2] ^ read_gray_sync[1];
    read_seen[0] = read_seen[1] ^ read_gray_sync[0];
  end

  // The synchronized read pointer lags, so the level can only overstate the occupancy.
  assign write_level = write_pointer - read_seen;

  // MACRO
  reg         read_issue;
  reg  [5:0]  read_address;
  wire [63:0] read_data;

  eva_sram_64x64 u_sram (
    .rclk(read_clk),
    .ren(read_issue),
    .raddr(read_address),
    .rdata(read_data),
    .wclk(write_clk),
    .wen(write_enable),
    .waddr(write_pointer[5:0]),
    .wdata(write_data)
  );

  // READ ISSUE
  reg  [6:0] read_pointer;
  reg        read_arrive;
  reg  [3:0] head_full;             // thermometer, bit i set while entry i holds an event
  wire [6:0] write_gray_sync;
  wire [6:0] read_next = read_pointer + 7'd1;

  eva_sync #(
    .WIDTH(7)
  ) u_write_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // Entries plus reads in flight stay within the four head entries.
  wire [2:0] committed = {2'd0, head_full[0]} + {2'd0, head_full[1]} + {2'd0, head_full[2]}
                       + {2'd0, head_full[3]} + {2'd0, read_issue} + {2'd0, read_arrive};
  wire       available = write_gray_sync != read_gray;
  wire       issue = ~read_hold & available & (committed < 3'd4);

  always @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
    end else if (issue) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ {1'b0, read_next[6:1]};
    end
  end

  always @(posedge read_clk) begin
    if (read_hold) begin
      read_issue <= 1'b0;
      read_arrive <= 1'b0;
    end else begin
      read_issue <= issue;
      read_arrive <= read_issue;
    end
  end

  always @(posedge read_clk) begin
    if (issue) begin
      read_address <= read_pointer[5:0];
    end
  end

  // HEAD BUFFER
  reg  [63:0] head0;
  reg  [63:0] head1;
  reg  [63:0] head2;
  reg  [63:0] head3;
  reg         empty;
  wire        take = leaf_pop & head_full[0];

  // Fill position after this cycle's take.
  wire [3:0] remain = take ? {1'b0, head_full[3:1]} : head_full;
  wire [3:0] fill = {4{read_arrive}} & ~remain & {remain[2:0], 1'b1};

  always @(posedge read_clk) begin
    if (read_hold) begin
      head_full <= 4'd0;
      empty <= 1'b1;
    end else begin
      head_full <= remain | fill;
      empty <= ~available & ~read_issue & ~read_arrive & ~head_full[0];
    end
  end

  // The first entry holds the floor stamp whenever it holds no event.
  always @(posedge read_clk) begin
    if (fill[0]) begin
      head0 <= read_data;
    end else if (take) begin
      head0 <= head1;
    end
    if (read_hold | (~remain[0] & ~fill[0])) begin
      head0[63:24] <= floor_stamp;
    end
  end

  // Entries 1 to 3 change only behind an event in entry 1 or a refill behind entry 0, so an
  // idle queue stops their clock.
  wire upper_clk;

  eva_clock_gate u_upper_gate (
    .clk(read_clk),
    .enable(head_full[1] | (read_arrive & head_full[0])),
    .scan_en(scan_en),
    .gated_clk(upper_clk)
  );

  always @(posedge upper_clk) begin
    if (fill[1]) begin
      head1 <= read_data;
    end else if (take) begin
      head1 <= head2;
    end
    if (fill[2]) begin
      head2 <= read_data;
    end else if (take) begin
      head2 <= head3;
    end
    if (fill[3]) begin
      head3 <= read_data;
    end
  end

  // LEAF
  assign leaf_valid = head_full[0] | empty;
  assign leaf_item = {~head_full[0], head0[23:0], head0[63:24]};

endmodule
