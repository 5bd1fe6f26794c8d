// Checks in four states that no control output is unknown once the resets have been applied.
`timescale 1ns/1ps

module xprop_tb;

  localparam real RESET_NS = 400.0;          // above every minimum reset length
  localparam real WATCH_NS = 4000.0;

  // CLOCKS AND TIME BASE
  logic uclk = 0;
  logic evclk = 0;
  logic rclk = 0;
  always #0.46875 uclk = ~uclk;
  always #0.625 evclk = ~evclk;
  always #2.5 rclk = ~rclk;

  logic [39:0] time_count = 40'd0;
  always #1.0 time_count = time_count + 40'd1;
  wire [39:0] time_gray = time_count ^ (time_count >> 1);

  // PORTS
  // Every input is driven to a known value from time zero.
  logic          uclk_rst_n = 0;
  logic          evclk_rst_n = 0;
  logic          rclk_rst_n = 0;
  logic [383:0]  ev_data = 0;
  logic [15:0]   ev_valid = 0;
  wire  [15:0]   ev_credit;
  wire  [15:0]   trig_irq;
  logic [15:0]   trig_ack = 0;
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
    .trig_ack(trig_ack),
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

  // WATCH
  // From the release of the resets on, each control output is sampled at both edges of its clock.
  bit watching = 0;
  int unknowns = 0;

  task automatic look(string name, logic [15:0] value);
    if (watching && $isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) $display("[%0t] %s is %b", $time, name, value);
    end
  endtask

  always @(uclk) begin
    look("trig_irq", trig_irq);
    look("trig_record_valid", {15'd0, trig_record_valid});
    look("scan_out", scan_out);
  end
  always @(evclk) look("ev_credit", ev_credit);
  always @(rclk) look("reg_ack", {15'd0, reg_ack});

  // TRAFFIC
  // A register write and read and one packet on each port after the reset, so that the
  // outputs are watched while the logic behind them works as well as at rest. A port that
  // does not answer is noted and left, since the verdict rests on the unknowns alone.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge rclk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 200) begin
        $display("no acknowledge at address %h", address);
        break;
      end
      @(posedge rclk);
    end
    reg_req <= 1'b0;
    for (int wait_cycles = 0; reg_ack !== 1'b0; wait_cycles++) begin
      if (wait_cycles > 200) begin
        $display("acknowledge stays high at address %h", address);
        break;
      end
      @(posedge rclk);
    end
  endtask

  int credits [16];

  always @(posedge evclk) begin
    for (int core = 0; core < 16; core++) begin
      if (!evclk_rst_n) credits[core] <= 0;
      else if (ev_credit[core] === 1'b1) credits[core] <= credits[core] + 1;
    end
  end

  initial begin
    #(RESET_NS);
    uclk_rst_n = 1;
    evclk_rst_n = 1;
    rclk_rst_n = 1;
    watching = 1;

    access(1, 16'h0001, 32'd40);
    access(0, 16'h0000, 32'd0);
    for (int core = 0; core < 16; core++) begin
      for (int wait_cycles = 0; credits[core] == 0 && wait_cycles < 1000; wait_cycles++) begin
        @(posedge evclk);
      end
      if (credits[core] == 0) begin
        $display("core %0d gets no credit", core);
        continue;
      end
      @(posedge evclk);
      ev_valid[core] <= 1'b1;
      ev_data[24*core +: 24] <= {8'h40 + core[7:0], 12'd1, 4'd0};
      @(posedge evclk);
      ev_valid[core] <= 1'b0;
    end

    #(WATCH_NS);
    if (unknowns != 0) begin
      $display("MISS %0d unknown samples of control outputs after reset", unknowns);
      $fatal(1, "unknown control output");
    end
    $display("XPROP PASS: control outputs known for %0.0f ns after reset", WATCH_NS);
    $finish;
  end

endmodule
