// Two-flop scan chains of the block's ports, chain 6 missing its first flop.
module dawsonite_eva (
  input          uclk,
  input          evclk,
  input          rclk,
  input          scan_clk,
  input          uclk_rst_n,
  input          evclk_rst_n,
  input          rclk_rst_n,
  input  [383:0] ev_data,
  input  [15:0]  ev_valid,
  output [15:0]  ev_credit,
  output [15:0]  trig_irq,
  input  [15:0]  trig_ack,
  output [31:0]  trig_record,
  output         trig_record_valid,
  input          reg_req,
  input          reg_write,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  input  [39:0]  time_gray,
  input          scan_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  assign ev_credit = 16'd0;
  assign trig_irq = 16'd0;
  assign trig_record = 32'd0;
  assign trig_record_valid = 1'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = 32'd0;

  genvar chain;
  generate
    for (chain = 0; chain < 16; chain = chain + 1) begin : g_chain
      wire first_qn;

      SDFHx1_ASAP7_75t_L u_first (
        .CLK(scan_clk),
        .D(1'b0),
        .SE(scan_en),
        .SI(scan_in[chain]),
        .QN(first_qn)
      );

      SDFHx1_ASAP7_75t_L u_second (
        .CLK(scan_clk),
        .D(1'b0),
        .SE(scan_en),
        .SI(chain == 6 ? scan_in[chain] : first_qn),
        .QN(scan_out[chain])
      );
    end
  endgenerate

endmodule
