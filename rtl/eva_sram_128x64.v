// Two-port 128x64 register file with full-word writes.
module eva_sram_128x64 (
  input         rclk,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata,
  input         wclk,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rclk(rclk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(wclk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
