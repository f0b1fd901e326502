// Ternary compare of one key against the four rules of its bucket.
module lane_match (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         capture,     // LEAF holds a byte
  input  logic [19:0]  key,         // key of the byte in LEAF
  input  logic [255:0] bucket,      // {leaf high, leaf low} read data
  output logic [11:0]  next_state,  // results of the byte in WRITE
  output logic         accept,
  output logic         miss,
  output logic [1:0]   rule,
  output logic [1:0]   flags,
  output logic [7:0]   list_index
);

  logic         bucket_clk;
  logic [19:0]  key_q;
  logic [255:0] bucket_q;
  logic [3:0]   hit;
  logic [22:0]  outcome [4];   // {list index, flags, accept, next state}
  logic [22:0]  winner;
  logic [11:0]  next_state_d;
  logic         accept_d;
  logic         miss_d;
  logic [1:0]   rule_d;
  logic [1:0]   flags_d;
  logic [7:0]   list_index_d;

  // BUCKET REGISTER
  clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  // No reset, because the stage's valid bit qualifies every use.
  always_ff @(posedge bucket_clk) begin
    key_q    <= key;
    bucket_q <= bucket;
  end

  // COMPARES
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit[k]     = bucket_q[64*k + 52] & ~|((key_q ^ bucket_q[64*k +: 20]) & bucket_q[64*k + 20 +: 20]);
      outcome[k] = {bucket_q[64*k + 53 +: 11], bucket_q[64*k + 40 +: 12]};
    end
  end

  // PRIORITY SELECT
  always_comb begin
    winner = '0;
    rule_d = 2'd0;
    if (hit[0]) begin
      winner = outcome[0];
      rule_d = 2'd0;
    end else if (hit[1]) begin
      winner = outcome[1];
      rule_d = 2'd1;
    end else if (hit[2]) begin
      winner = outcome[2];
      rule_d = 2'd2;
    end else if (hit[3]) begin
      winner = outcome[3];
      rule_d = 2'd3;
    end
  end

  // NEXT-STATE MUX
  assign miss_d       = ~|hit;
  assign next_state_d = miss_d ? {key_q[19:18], 10'b0} : winner[11:0];
  assign accept_d     = winner[12];
  assign flags_d      = winner[14:13];
  assign list_index_d = winner[22:15];

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_state <= '0;
      accept     <= 1'b0;
      miss       <= 1'b0;
      rule       <= 2'd0;
      flags      <= 2'd0;
      list_index <= 8'd0;
    end else begin
      next_state <= next_state_d;
      accept     <= accept_d;
      miss       <= miss_d;
      rule       <= rule_d;
      flags      <= flags_d;
      list_index <= list_index_d;
    end
  end

endmodule
