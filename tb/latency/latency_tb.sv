// Counts the uclk cycles from the root register loading an event to the interrupt that it raises.
`timescale 1ns/1ps

module latency_tb;

  localparam int LIMIT = 9;                  // uclk cycles, root register to trig_irq
  localparam int CORE = 5;
  localparam logic [7:0] A_ID = 8'h11;
  localparam logic [7:0] B_ID = 8'h22;

  // CLOCKS AND TIME BASE
  logic uclk = 0;
  logic evclk = 0;
  logic rclk = 0;
  always #0.46875 uclk = ~uclk;
  always #0.625 evclk = ~evclk;
  always #2.5 rclk = ~rclk;

  // One Gray step a nanosecond, slower than the fastest step that the chip's time base may take.
  logic [39:0] time_count = 40'd1000;
  always #1.0 time_count = time_count + 40'd1;
  wire [39:0] time_gray = time_count ^ (time_count >> 1);

  // PORTS
  logic          uclk_rst_n = 0;
  logic          evclk_rst_n = 0;
  logic          rclk_rst_n = 0;
  logic [383:0]  ev_data = 0;
  logic [15:0]   ev_valid = 0;
  wire  [15:0]   ev_credit;
  wire  [15:0]   trig_irq;
  wire  [31:0]   trig_record;
  wire           trig_record_valid;
  logic          reg_req = 0;
  logic          reg_write = 0;
  logic [15:0]   reg_addr = 0;
  logic [31:0]   reg_wdata = 0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [15:0]   scan_out;

  dawsonite_eva dut (
    .uclk(uclk),
    .evclk(evclk),
    .rclk(rclk),
    .scan_clk(1'b0),
    .uclk_rst_n(uclk_rst_n),
    .evclk_rst_n(evclk_rst_n),
    .rclk_rst_n(rclk_rst_n),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_credit(ev_credit),
    .trig_irq(trig_irq),
    .trig_ack(16'd0),
    .trig_record(trig_record),
    .trig_record_valid(trig_record_valid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .time_gray(time_gray),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // REGISTER PORT
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] reply);
    @(posedge rclk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    for (int wait_cycles = 0; !reg_ack; wait_cycles++) begin
      if (wait_cycles > 200) $fatal(1, "no acknowledge at address %h", address);
      @(posedge rclk);
    end
    reply = reg_rdata;
    reg_req <= 1'b0;
    for (int wait_cycles = 0; reg_ack; wait_cycles++) begin
      if (wait_cycles > 200) $fatal(1, "acknowledge stays high at address %h", address);
      @(posedge rclk);
    end
  endtask

  // INGRESS
  int credits = 0;
  always @(posedge evclk) begin
    if (ev_credit[CORE]) credits <= credits + 1;
  end

  task automatic send(input logic [7:0] id);
    for (int wait_cycles = 0; credits == 0; wait_cycles++) begin
      if (wait_cycles > 1000) $fatal(1, "core %0d gets no credit", CORE);
      @(posedge evclk);
    end
    @(posedge evclk);
    credits <= credits - 1;
    ev_valid[CORE] <= 1'b1;
    ev_data[24*CORE +: 24] <= {id, 12'd1, 4'd0};
    @(posedge evclk);
    ev_valid[CORE] <= 1'b0;
  endtask

  // MEASUREMENT
  // The root register's outputs are read inside the design. Both moments are taken at the
  // falling uclk edge after the rising edge that loads them.
  int cycle = 0;
  int load_cycle = -1;
  int irq_cycle = -1;

  always @(posedge uclk) cycle <= cycle + 1;

  always @(negedge uclk) begin
    if (load_cycle < 0 && dut.root_valid === 1'b1 && dut.root_event === 1'b1
        && dut.root_core === CORE[3:0] && dut.root_packet[23:16] === B_ID) begin
      load_cycle = cycle;
    end
    if (load_cycle >= 0 && irq_cycle < 0 && trig_irq[CORE] === 1'b1) irq_cycle = cycle;
  end

  // TEST
  initial begin
    logic [31:0] reply;
    #200;
    uclk_rst_n = 1;
    evclk_rst_n = 1;
    rclk_rst_n = 1;

    // Matcher 0 counts B events of a core after an A event of the same core, and crosses at one.
    access(1, 16'h1001, {8'd0, 4'h0, 4'h0, 8'hff, A_ID}, reply);
    access(1, 16'h1002, {8'd0, 4'h0, 4'h0, 8'hff, B_ID}, reply);
    access(1, 16'h1003, 32'h0000_ffff, reply);
    access(1, 16'h1004, 32'hffff_ffff, reply);
    access(1, 16'h1005, 32'd1, reply);
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(1, 16'h1000, 32'd1, reply);
      access(0, 16'h1000, 32'd0, reply);
      if (reply[0] === 1'b1) break;
      #200;
    end
    if (reply[0] !== 1'b1) $fatal(1, "matcher 0 cannot be enabled");
    if (trig_irq !== 16'd0) $fatal(1, "trig_irq is %h before any event", trig_irq);

    send(A_ID);
    repeat (8) @(posedge evclk);
    send(B_ID);

    fork
      wait (irq_cycle >= 0);
      #5000;
    join_any
    disable fork;

    if (load_cycle < 0) $fatal(1, "the B event never reached the root register");
    if (irq_cycle < 0) begin
      $display("MISS no interrupt at core %0d within 5 us of the root register", CORE);
      $fatal(1, "no interrupt");
    end
    $display("root-to-irq latency %0d uclk cycles (limit %0d)", irq_cycle - load_cycle, LIMIT);
    if (irq_cycle - load_cycle > LIMIT) begin
      $display("MISS root-to-irq latency %0d uclk cycles, limit %0d", irq_cycle - load_cycle, LIMIT);
      $fatal(1, "latency over the limit");
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
