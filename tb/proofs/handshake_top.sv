module handshake_top;

  parameter CHECK = "ack_held";

  // CLOCKS
  // A step is half a uclk cycle, and rclk holds each level for at least RCLK_STEPS steps at any
  // phase, possibly longer or stopped. With FREE_CLOCKS set, either clock may toggle in any step,
  // so the two run at any rates and either may stop.
  parameter bit FREE_CLOCKS = 1'b0;
  parameter int RCLK_STEPS = 2;

  reg       uclk = 1'b0;
  reg       rclk = 1'b0;
  reg [3:0] rclk_age = 4'd0;
  (* anyseq *) wire uclk_toggle;
  (* anyseq *) wire rclk_toggle;

  always @($global_clock) begin
    uclk <= FREE_CLOCKS ? uclk ^ uclk_toggle : ~uclk;
    if (rclk_toggle && (FREE_CLOCKS || rclk_age >= RCLK_STEPS - 1)) begin
      rclk <= ~rclk;
      rclk_age <= 4'd0;
    end else if (rclk_age != 4'hF) begin
      rclk_age <= rclk_age + 4'd1;
    end
  end

  // DESIGN
  // Every input, both resets included, is free in every step. For same_ports the design is a
  // miter of the RTL and a mutant, which share every input, and the handshake is watched on the
  // side of the RTL.
  (* anyseq *) wire        uclk_rst_n;
  (* anyseq *) wire        rclk_rst_n;
  (* anyseq *) wire        reg_req;
  (* anyseq *) wire        reg_write;
  (* anyseq *) wire [15:0] reg_addr;
  (* anyseq *) wire [31:0] reg_wdata;
  wire reg_ack;
  wire uclk_rst;
  wire rclk_rst;
  wire request;
  wire acknowledge;
  wire execute;
  wire ports_differ;

  generate
    if (CHECK == "same_ports") begin : g_pair
      miter pair (
        .in_uclk(uclk),
        .in_rclk(rclk),
        .in_scan_clk(1'b0),
        .in_scan_mode(1'b0),
        .in_scan_en(1'b0),
        .in_uclk_rst_n(uclk_rst_n),
        .in_rclk_rst_n(rclk_rst_n),
        .in_reg_req(reg_req),
        .in_reg_write(reg_write),
        .in_reg_addr(reg_addr),
        .in_reg_wdata(reg_wdata),
        .gold_reg_ack(reg_ack),
        .gold_uclk_rst(uclk_rst),
        .gold_rclk_rst(rclk_rst),
        .\gold_u_regs.request (request),
        .\gold_u_regs.acknowledge (acknowledge),
        .\gold_u_regs.execute (execute),
        .trigger(ports_differ)
      );
    end else begin : g_single
      dawsonite_eva dut (
        .uclk(uclk),
        .rclk(rclk),
        .scan_clk(1'b0),
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .uclk_rst_n(uclk_rst_n),
        .rclk_rst_n(rclk_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .uclk_rst(uclk_rst),
        .rclk_rst(rclk_rst),
        .\u_regs.request (request),
        .\u_regs.acknowledge (acknowledge),
        .\u_regs.execute (execute)
      );
      assign ports_differ = 1'b0;
    end
  endgenerate

  // EDGES
  // The flip-flops take the values of the step before their clock edge.
  reg uclk_before = 1'b0;
  reg rclk_before = 1'b0;
  reg uclk_rst_before;
  reg rclk_rst_before;
  reg reg_req_before;
  reg reg_ack_before;
  reg request_before;
  reg acknowledge_before;
  reg execute_before;

  always @($global_clock) begin
    uclk_before <= uclk;
    rclk_before <= rclk;
    uclk_rst_before <= uclk_rst;
    rclk_rst_before <= rclk_rst;
    reg_req_before <= reg_req;
    reg_ack_before <= reg_ack;
    request_before <= request;
    acknowledge_before <= acknowledge;
    execute_before <= execute;
  end

  wire uclk_rose = uclk & ~uclk_before;
  wire rclk_rose = rclk & ~rclk_before;

  // ABORTED REQUESTS
  // A request that ends before its reg_ack, withdrawn or cleared by an rclk reset, can still
  // raise an acknowledge that the next request then takes. With ABORT_WAIT set, reg_req is low
  // at that many rclk edges after such a request.
  parameter int ABORT_WAIT = 0;

  reg [3:0] abort_edges = 4'd0;
  wire aborted = rclk_rose & request_before & ~request & ~reg_ack_before;

  always @($global_clock) begin
    if (aborted) begin
      abort_edges <= ABORT_WAIT[3:0];
    end else if (rclk_rose && abort_edges != 4'd0) begin
      abort_edges <= abort_edges - 4'd1;
    end
  end

  always @(*) if (rclk_rose && abort_edges != 4'd0) assume (!reg_req_before);

  // ACKNOWLEDGE HELD
  reg rclk_reset_seen = 1'b0;

  always @($global_clock) begin
    if (rclk_rose & rclk_rst_before) rclk_reset_seen <= 1'b1;
  end

  wire ack_dropped = rclk_rose & rclk_reset_seen & reg_ack_before & ~reg_ack;

  // SINGLE EXECUTION
  // A command belongs to the live request when the request level is high at the uclk edge that
  // starts it, since the word is latched together with the level. The window of a request opens
  // at the uclk edge that raises the acknowledge of its own command, and closes when reg_ack or
  // the request level falls or the rclk reset is asserted.
  reg  command_live = 1'b0;
  reg  window = 1'b0;
  wire request_ended = (request_before & ~request) | (reg_ack_before & ~reg_ack) | rclk_rst;
  wire command_started = uclk_rose & ~execute_before & execute;
  wire acknowledge_rose = uclk_rose & ~acknowledge_before & acknowledge;
  wire command_live_now = (command_started ? request_before : command_live) & ~request_ended;
  wire window_now = (window | acknowledge_rose & command_live_now) & ~request_ended;

  always @($global_clock) begin
    command_live <= command_live_now;
    window <= window_now;
  end

  wire executed_again = uclk_rose & window & execute_before & ~uclk_rst_before;

  // CHECK
  generate
    if (CHECK == "ack_held") begin : g_ack_held
      always @(*) assert (!(ack_dropped & reg_req_before & ~rclk_rst_before));
    end else if (CHECK == "single_execute") begin : g_single_execute
      always @(*) assert (!executed_again);
    end else begin : g_same_ports
      always @(*) assert (!ports_differ);
    end
  endgenerate

endmodule
