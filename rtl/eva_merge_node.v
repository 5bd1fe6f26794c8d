// Two-input merge node with a two-entry event buffer and a floor register.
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
  wire        both = left_valid & right_valid;
  wire        push;
  reg         accept;                 // second entry free

  wire [64+LEVEL:0] incoming = take_right ? {1'b1, right_item} : {1'b0, left_item};

  // Cores of the left subtree are all lower, so equal stamps go left. A floor that wins
  // only bounds the node and moves nothing.
  assign push = accept & both & ~incoming[64];
  assign left_pop = push & ~take_right;
  assign right_pop = push & take_right;

  // FLOOR REGISTER
  reg               floor_loaded;
  reg [39:0]        floor_stamp;
  reg [LEVEL-1:0]   floor_core;

  always @(posedge clk) begin
    if (rst) begin
      floor_loaded <= 1'b0;
    end else begin
      floor_loaded <= floor_loaded | both;
    end
  end

  always @(posedge clk) begin
    if (both) begin
      floor_stamp <= incoming[39:0];
      floor_core <= incoming[64+LEVEL:65];
    end
  end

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

  // The first entry copies the floor register whenever it is left empty, so the output needs
  // no select. The second entry loads whenever it is free, so its select stays off the pop path.
  wire [64+LEVEL:0] floor_item = {floor_core, 1'b1, 24'd0, floor_stamp};
  wire [64+LEVEL:0] waiting = accept ? floor_item : second_item;

  always @(posedge clk) begin
    if (out_pop | ~first_valid) begin
      first_item <= (accept & both) ? incoming : waiting;
    end
    if (accept) begin
      second_item <= incoming;
    end
  end

  // OUTPUT
  assign out_valid = first_valid | floor_loaded;
  assign out_item = {first_item[64+LEVEL:65], ~first_valid, first_item[63:0]};

endmodule
