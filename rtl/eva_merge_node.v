// Two-input merge node with a two-entry output buffer.
module eva_merge_node #(
  parameter LEVEL = 1
) (
  input                clk,
  input                rst,
  input                left_valid,
  input  [63+LEVEL:0]  left_item,
  output               left_pop,
  input                right_valid,
  input  [63+LEVEL:0]  right_item,
  output               right_pop,
  output               out_valid,
  output [64+LEVEL:0]  out_item,
  input                out_pop
);

  // An item is {core bits below this level, floor, packet[23:0], stamp[39:0]}.

  // SELECT
  // Bit 39 of (right stamp - left stamp), the sign of the modular difference.
  wire        take_right = right_item[39] ^ left_item[39] ^ (right_item[38:0] < left_item[38:0]);
  wire        push;
  reg         accept;                 // second entry free

  // Cores of the left subtree are all lower, so equal stamps go left.
  assign push = accept & left_valid & right_valid;
  assign left_pop = push & ~take_right;
  assign right_pop = push & take_right;

  wire [64+LEVEL:0] incoming = take_right ? {1'b1, right_item} : {1'b0, left_item};

  // BUFFER
  reg               first_valid;
  reg [64+LEVEL:0]  first_item;
  reg [64+LEVEL:0]  second_item;

  always @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      accept <= 1'b1;
    end else begin
      first_valid <= push | (first_valid & ~out_pop) | ~accept;
      accept <= ~(first_valid & ~out_pop & (push | ~accept));
    end
  end

  // The second entry loads whenever it is free, so its select stays off the pop path.
  always @(posedge clk) begin
    if (out_pop | ~first_valid) begin
      first_item <= accept ? incoming : second_item;
    end
    if (accept) begin
      second_item <= incoming;
    end
  end

  assign out_valid = first_valid;
  assign out_item = first_item;

endmodule
