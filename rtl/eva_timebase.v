// Time base: Gray time synchronized into evclk and uclk and converted to binary.
module eva_timebase (
  input             evclk,
  input             uclk,
  input      [39:0] time_gray,
  output reg [39:0] time_north,     // evclk band register, cores 0 to 7
  output reg [39:0] time_south,     // evclk band register, cores 8 to 15
  output reg [39:0] uclk_time
);

  // No reset here, so the time stays live through a reset of either domain.

  // EVCLK
  wire [39:0] evclk_gray;
  reg  [39:0] evclk_time;

  eva_sync #(
    .WIDTH(40)
  ) u_sync_evclk (
    .clk(evclk),
    .d(time_gray),
    .q(evclk_gray)
  );

  always @(posedge evclk) begin
    evclk_time <= gray_to_binary(evclk_gray);
    time_north <= evclk_time;
    time_south <= evclk_time;
  end

  // UCLK
  wire [39:0] uclk_gray;

  eva_sync #(
    .WIDTH(40)
  ) u_sync_uclk (
    .clk(uclk),
    .d(time_gray),
    .q(uclk_gray)
  );

  always @(posedge uclk) begin
    uclk_time <= gray_to_binary(uclk_gray);
  end

  // GRAY TO BINARY
  function [39:0] gray_to_binary;
    input [39:0] gray;
    integer bit_index;
    begin
      gray_to_binary[39] = gray[39];
      for (bit_index = 38; bit_index >= 0; bit_index = bit_index - 1) begin
        gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
      end
    end
  endfunction

endmodule
