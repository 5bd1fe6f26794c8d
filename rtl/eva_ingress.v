// Event ingress of one core: port registers, stamping, credits and drop count.
module eva_ingress (
  input             clk,
  input             rst,
  input             hold,           // queue write side flushing
  input             ev_valid,
  input      [23:0] ev_data,
  output reg        ev_credit,
  input      [39:0] band_time,
  output            write_enable,
  output     [63:0] write_data,
  input      [6:0]  write_level,    // queue entries seen by the write side
  output reg [7:0]  drop_gray
);

  // PORT REGISTERS
  reg        packet_valid;
  reg [23:0] packet;
  reg [39:0] stamp;

  always @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= ev_valid;
    end
  end

  always @(posedge clk) begin
    packet <= ev_data;
    stamp <= band_time;
  end

  // WRITE OR DROP
  wire drop = packet_valid & (hold | write_level[6]);

  assign write_enable = packet_valid & ~drop;
  assign write_data = {stamp, packet};

  // CREDITS
  reg  [3:0] start_wait;
  reg  [6:0] outstanding;
  wire [7:0] committed = {1'b0, outstanding} + {1'b0, write_level};
  wire       grant = (&start_wait) & ~hold & (committed < 8'd64);
  wire       spend = packet_valid & (outstanding != 7'd0);

  // A packet spends its credit at the edge that writes it, so the committed sum never dips.
  always @(posedge clk) begin
    if (rst) begin
      start_wait <= 4'd0;
      outstanding <= 7'd0;
      ev_credit <= 1'b0;
    end else begin
      if (~&start_wait) begin
        start_wait <= start_wait + 4'd1;
      end
      outstanding <= outstanding + {6'd0, grant} - {6'd0, spend};
      ev_credit <= grant;
    end
  end

  // DROP COUNT
  reg [7:0] drop_binary;

  always @(*) begin
    drop_binary[7] = drop_gray[7];
    drop_binary[6] = drop_binary[7] ^ drop_gray[6];
    drop_binary[5] = drop_binary[6] ^ drop_gray[5];
    drop_binary[4] = drop_binary[5] ^ drop_gray[4];
    drop_binary[3] = drop_binary[4] ^ drop_gray[3];
    drop_binary[2] = drop_binary[3] ^ drop_gray[2];
    drop_binary[1] = drop_binary[2] ^ drop_gray[1];
    drop_binary[0] = drop_binary[1] ^ drop_gray[0];
  end

  wire [7:0] drop_next = drop_binary + 8'd1;

  always @(posedge clk) begin
    if (rst) begin
      drop_gray <= 8'd0;
    end else if (drop & ~&drop_binary) begin
      drop_gray <= drop_next ^ {1'b0, drop_next[7:1]};
    end
  end

endmodule
