// Merge tree of 15 nodes over the 16 queue leaves, with the root register.
module eva_merge_tree (
  input              clk,
  input              rst,
  input  [15:0]      leaf_valid,
  input  [1039:0]    leaf_item,       // leaf i at bits 65i+64..65i: {floor, packet, stamp}
  output [15:0]      leaf_pop,
  output reg         root_valid,
  output reg         root_event,
  output reg [39:0]  root_stamp,
  output reg [3:0]   root_core,
  output reg [23:0]  root_packet
);

  // Sources 0..15 are the leaves and source 16+k is node k. Node k takes sources 2k and
  // 2k+1, and an item of level L carries L core bits above its 65 data bits.
  function integer source_level;
    input integer source;
    begin
      if (source < 16) source_level = 0;
      else if (source < 24) source_level = 1;
      else if (source < 28) source_level = 2;
      else if (source < 30) source_level = 3;
      else source_level = 4;
    end
  endfunction

  function integer source_offset;
    input integer source;
    integer index;
    begin
      source_offset = 0;
      for (index = 0; index < source; index = index + 1) begin
        source_offset = source_offset + 65 + source_level(index);
      end
    end
  endfunction

  localparam ITEM_BITS = source_offset(31);

  wire [30:0]           valid;
  wire [30:0]           pop;
  wire [ITEM_BITS-1:0]  item;

  // LEAVES
  assign valid[15:0] = leaf_valid;
  assign item[1039:0] = leaf_item;
  assign leaf_pop = pop[15:0];

  // NODES
  genvar k;
  generate
    for (k = 0; k < 15; k = k + 1) begin : g_node
      localparam LEVEL = source_level(16 + k);
      localparam LEFT = source_offset(2 * k);
      localparam RIGHT = source_offset(2 * k + 1);
      localparam OUT = source_offset(16 + k);

      eva_merge_node #(
        .LEVEL(LEVEL)
      ) u_node (
        .clk(clk),
        .rst(rst),
        .left_valid(valid[2*k]),
        .left_item(item[LEFT +: 64+LEVEL]),
        .left_pop(pop[2*k]),
        .right_valid(valid[2*k+1]),
        .right_item(item[RIGHT +: 64+LEVEL]),
        .right_pop(pop[2*k+1]),
        .out_valid(valid[16+k]),
        .out_item(item[OUT +: 65+LEVEL]),
        .out_pop(pop[16+k])
      );
    end
  endgenerate

  // ROOT REGISTER
  localparam ROOT = source_offset(30);

  wire [68:0] root_item = item[ROOT +: 69];
  reg         root_known;           // root stamp holds the merged time

  // The root buffer empties into the root register in every cycle that it holds an event.
  assign pop[30] = valid[30] & ~root_item[64];

  // A floor can trail an event that has already left by up to the horizon. Such a floor is
  // dropped here, so that the merged time never moves backwards.
  wire behind = root_item[39] ^ root_stamp[39] ^ (root_item[38:0] < root_stamp[38:0]);
  wire load = valid[30] & (~root_item[64] | ~behind | ~root_known);

  always @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
      root_event <= 1'b0;
      root_known <= 1'b0;
    end else begin
      root_valid <= load;
      root_event <= valid[30] & ~root_item[64];
      root_known <= root_known | valid[30];
    end
  end

  always @(posedge clk) begin
    if (load) begin
      root_stamp <= root_item[39:0];
      root_packet <= root_item[63:40];
      root_core <= root_item[68:65];
    end
  end

endmodule
