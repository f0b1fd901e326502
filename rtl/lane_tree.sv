// Decision subtree of the node word, which gives the leaf address of a byte.
module lane_tree (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        capture,     // NODE holds a byte
  input  logic [11:0] state,       // key state of the byte in NODE
  input  logic [31:0] class_word,  // class-map read data
  input  logic [39:0] node_word,   // node read data, bits 63:40 unused
  output logic [19:0] key,         // key of the byte in TREE
  output logic [7:0]  leaf_addr    // bucket address, presented in TREE
);

  logic        word_clk;
  logic [7:0]  byte_class;
  logic [39:0] node_q;
  logic [6:0]  node_bit;
  logic        bit_0;
  logic        bit_1;
  logic        bit_2;
  logic [31:0] padded_key;

  // PROFILE CLASS
  always_comb begin
    case (state[11:10])
      2'd0:    byte_class = class_word[7:0];
      2'd1:    byte_class = class_word[15:8];
      2'd2:    byte_class = class_word[23:16];
      default: byte_class = class_word[31:24];
    endcase
  end

  // NODE REGISTERS
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // No reset, because the stage's valid bit qualifies every use.
  always_ff @(posedge word_clk) begin
    key    <= {state, byte_class};
    node_q <= node_word;
  end

  // SUBTREE WALK
  // All seven node bits are looked up at once, and the path only steers
  // the two muxes below, so the walk costs one lookup and two mux levels.
  assign padded_key = {12'b0, key};

  always_comb begin
    for (int node = 0; node < 7; node++) begin
      node_bit[node] = padded_key[node_q[5*node +: 5]];
    end
  end

  assign bit_0 = node_bit[0];
  assign bit_1 = bit_0 ? node_bit[2] : node_bit[1];

  always_comb begin
    case ({bit_0, bit_1})
      2'd0:    bit_2 = node_bit[3];
      2'd1:    bit_2 = node_bit[4];
      2'd2:    bit_2 = node_bit[5];
      default: bit_2 = node_bit[6];
    endcase
  end

  assign leaf_addr = {node_q[39:35], bit_0, bit_1, bit_2};

endmodule
