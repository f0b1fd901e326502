// Control and status registers, event counters, and rule staging with token broadcast.
module ctrl_regs #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Register access
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [15:0]             access_addr,
  input  logic [31:0]             access_wdata,
  output logic [31:0]             access_rdata,
  output logic                    access_error,

  // Engine control
  output logic                    enable,

  // Events
  input  logic                    ev_beat,
  input  logic                    ev_nostart,
  input  logic                    ev_trunc,
  input  logic                    ev_null,
  input  logic [LANES-1:0]        ev_miss,
  input  logic [LANES-1:0]        ev_result,
  input  logic                    ev_match,

  // Unit idle
  input  logic                    dispatcher_idle,
  input  logic [LANES-1:0]        lane_idle,
  input  logic                    egress_idle,
  input  logic                    match_idle,

  // Rule tokens
  output logic                    tok_valid,
  output logic                    tok_read,
  output logic [2:0]              tok_target,
  output logic [7:0]              tok_addr,
  output logic [1:0]              tok_word,
  output logic [2:0]              tok_lane,
  output logic [127:0]            tok_wdata,
  input  logic [LANES:0]          rd_valid,     // lanes, then the match engine
  input  logic [32*(LANES+1)-1:0] rd_word,
  input  logic                    list_done,

  // BIST
  input  logic                    bist_start,
  output logic                    bist_start_req,
  output logic                    ctrl_en,
  output logic                    engine_idle,
  input  logic                    bist_busy,
  input  logic                    bist_done_flag,
  input  logic                    bist_pass_flag,
  input  logic                    bist_refused,
  input  logic [4*LANES+1:0]      bist_fail_bits
);

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_BIST_CMD    = 16'h000C;
  localparam logic [15:0] ADDR_BIST_FAIL   = 16'h0010;
  localparam logic [15:0] ADDR_RULE_CMD    = 16'h0020;
  localparam logic [15:0] ADDR_RULE_WDATA0 = 16'h0024;
  localparam logic [15:0] ADDR_RULE_RDATA  = 16'h0034;
  localparam logic [15:0] ADDR_COUNTERS    = 16'h0040;

  localparam int COUNTERS   = 7;
  localparam int STEP_WIDTH = $clog2(LANES + 1);

  // Bits 7:4 are the revision of the register map: 1 adds STATUS.RULE_REJECTED.
  localparam logic [31:0] ID_VALUE = 32'h1DFA_0110 + 32'(LANES);

  localparam logic [2:0] TARGET_CLASS = 3'd0;
  localparam logic [2:0] TARGET_NODE  = 3'd1;
  localparam logic [2:0] TARGET_LIST  = 3'd4;

  // RECEIVER REGISTERS
  logic                  ev_beat_q;
  logic                  ev_nostart_q;
  logic                  ev_trunc_q;
  logic                  ev_null_q;
  logic [LANES-1:0]      ev_miss_q;
  logic [LANES-1:0]      ev_result_q;
  logic                  ev_match_q;
  logic                  units_idle_q;
  logic                  rd_valid_q;
  logic [31:0]           rd_word_q;
  logic                  list_done_q;
  logic [31:0]           rd_word_any;

  // rd_word is zero from every unit that is not answering, so the returns are ORed.
  always_comb begin
    rd_word_any = '0;
    for (int unit = 0; unit <= LANES; unit++) begin
      rd_word_any = rd_word_any | rd_word[32*unit +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_beat_q <= 1'b0;
      ev_nostart_q <= 1'b0;
      ev_trunc_q <= 1'b0;
      ev_null_q <= 1'b0;
      ev_miss_q <= '0;
      ev_result_q <= '0;
      ev_match_q <= 1'b0;
      units_idle_q <= 1'b0;
      rd_valid_q <= 1'b0;
      list_done_q <= 1'b0;
    end else begin
      ev_beat_q <= ev_beat;
      ev_nostart_q <= ev_nostart;
      ev_trunc_q <= ev_trunc;
      ev_null_q <= ev_null;
      ev_miss_q <= ev_miss;
      ev_result_q <= ev_result;
      ev_match_q <= ev_match;
      units_idle_q <= dispatcher_idle & (&lane_idle) & egress_idle & match_idle;
      rd_valid_q <= |rd_valid;
      list_done_q <= list_done;
    end
  end

  always_ff @(posedge clk) begin
    rd_word_q <= rd_word_any;
  end

  // REGISTERS
  logic [31:0]  rule_wdata [4];
  logic [31:0]  rule_rdata;
  logic [31:0]  counter [COUNTERS];
  logic         rule_busy;
  logic [2:0]   rule_timer;
  logic [2:0]   quiet_count;
  logic         bist_pin_q;
  logic         bist_pin_prev;
  logic         rule_rejected;

  // DECODE
  logic         write_access;
  logic         known;
  logic         read_only;
  logic         is_rule_cmd;
  logic         rule_reject;
  logic [31:0]  read_value;
  logic [2:0]   new_target;
  logic         new_read;
  logic [1:0]   new_word;
  logic [2:0]   new_lane;
  logic         status_idle;
  logic [31:0]  status_value;
  logic [31:0]  rule_cmd_value;
  logic [31:0]  counter_read [8];  // every value of the 3-bit index
  logic         write_ok;

  assign write_access = access_valid & access_write;

  assign new_target = access_wdata[10:8];
  assign new_read = access_wdata[12];
  assign new_word = access_wdata[15:14];
  assign new_lane = access_wdata[18:16];

  assign status_idle = units_idle_q & ~rule_busy;

  assign status_value = {25'd0, rule_rejected, bist_refused, bist_pass_flag, bist_done_flag, bist_busy, rule_busy, status_idle};
  assign rule_cmd_value = {13'd0, tok_lane, tok_word, 1'b0, tok_read, 1'b0, tok_target, tok_addr};

  // A start request in flight counts as a march, because the controller raises its
  // busy flag one cycle later.
  always_comb begin
    rule_reject = rule_busy | bist_busy | bist_start_req;
    if (new_target > TARGET_LIST) begin
      rule_reject = 1'b1;
    end
    if (new_read && ({1'b0, new_lane} >= 4'(LANES))) begin
      rule_reject = 1'b1;
    end
    if (new_read && (new_target == TARGET_NODE) && (new_word > 2'd1)) begin
      rule_reject = 1'b1;
    end
    if (new_read && (new_target == TARGET_CLASS) && (new_word != 2'd0)) begin
      rule_reject = 1'b1;
    end
  end

  // An index of 7 reads zero, since a read past the last counter would leave the
  // value open and the equivalence proof would then have to take it as a don't care.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      counter_read[index] = (index < COUNTERS) ? counter[index] : '0;
    end
  end

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    is_rule_cmd = 1'b0;
    read_value = '0;
    case (access_addr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {31'd0, ctrl_en};
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_value = status_value;
      end
      ADDR_BIST_CMD: begin
        read_value = '0;
      end
      ADDR_BIST_FAIL: begin
        read_only = 1'b1;
        read_value = 32'(bist_fail_bits);
      end
      ADDR_RULE_CMD: begin
        is_rule_cmd = 1'b1;
        read_value = rule_cmd_value;
      end
      ADDR_RULE_WDATA0,
      ADDR_RULE_WDATA0 + 16'h4,
      ADDR_RULE_WDATA0 + 16'h8,
      ADDR_RULE_WDATA0 + 16'hC: begin
        read_value = rule_wdata[access_addr[3:2] - 2'd1];
      end
      ADDR_RULE_RDATA: begin
        read_only = 1'b1;
        read_value = rule_rdata;
      end
      ADDR_COUNTERS,
      ADDR_COUNTERS + 16'h04,
      ADDR_COUNTERS + 16'h08,
      ADDR_COUNTERS + 16'h0C,
      ADDR_COUNTERS + 16'h10,
      ADDR_COUNTERS + 16'h14,
      ADDR_COUNTERS + 16'h18: begin
        read_value = counter_read[access_addr[4:2]];
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign access_error = ~known | (access_write & read_only) | (access_write & is_rule_cmd & rule_reject);
  assign access_rdata = (access_write | access_error) ? '0 : read_value;
  assign write_ok = write_access & ~access_error;

  // WRITE STROBES
  logic         write_ctrl;
  logic         write_bist_cmd;
  logic         write_rule_cmd;
  logic [3:0]   write_rule_wdata;
  logic [COUNTERS-1:0] clear_counter;

  assign write_ctrl = write_ok & (access_addr == ADDR_CTRL);
  assign write_bist_cmd = write_ok & (access_addr == ADDR_BIST_CMD);
  assign write_rule_cmd = write_ok & is_rule_cmd;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      write_rule_wdata[word] = write_ok & (access_addr == ADDR_RULE_WDATA0 + 16'(4 * word));
    end
    for (int index = 0; index < COUNTERS; index++) begin
      clear_counter[index] = write_ok & (access_addr == ADDR_COUNTERS + 16'(4 * index));
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctrl_en <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_en <= access_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
    end else begin
      enable <= ctrl_en & ~bist_busy;
    end
  end

  // A march may start only after the ingress has been closed long enough for any beat
  // taken before the close to show in the idle flags of the units.
  always_ff @(posedge clk) begin
    if (core_reset || enable) begin
      quiet_count <= '0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign engine_idle = status_idle & (quiet_count == 3'd7);

  // BIST START
  // The pin is sampled on clk, so only its rising edge needs a second flop.
  always_ff @(posedge clk) begin
    bist_pin_q <= bist_start;
    bist_pin_prev <= bist_pin_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_start_req <= 1'b0;
    end else begin
      bist_start_req <= (bist_pin_q & ~bist_pin_prev) | (write_bist_cmd & access_wdata[0]);
    end
  end

  // RULE STAGING
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (core_reset) begin
        rule_wdata[word] <= '0;
      end else if (write_rule_wdata[word]) begin
        rule_wdata[word] <= access_wdata;
      end
    end
  end

  // RULE COMMAND AND TOKEN
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tok_valid <= 1'b0;
      tok_read <= 1'b0;
      tok_target <= '0;
      tok_addr <= '0;
      tok_word <= '0;
      tok_lane <= '0;
    end else begin
      tok_valid <= write_rule_cmd;
      if (write_rule_cmd) begin
        tok_read <= new_read;
        tok_target <= new_target;
        tok_addr <= access_wdata[7:0];
        tok_word <= new_word;
        tok_lane <= new_lane;
      end
    end
  end

  // A rule command write that is rejected sets RULE_REJECTED, and one that is
  // accepted clears it, so software sees a rejection even where the
  // interconnect drops PSLVERR.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rule_rejected <= 1'b0;
    end else if (write_access & is_rule_cmd) begin
      rule_rejected <= rule_reject;
    end
  end

  // The token's write data is a copy, held until the operation is done even if the
  // staging words are rewritten meanwhile.
  logic tok_wdata_clk;
  logic tok_wdata_load;

  assign tok_wdata_load = write_rule_cmd | core_reset;

  clock_gate u_tok_wdata_gate (
    .clk         (clk),
    .enable      (tok_wdata_load),
    .test_enable (scan_en),
    .gated_clk   (tok_wdata_clk)
  );

  always_ff @(posedge tok_wdata_clk) begin
    if (core_reset) begin
      tok_wdata <= '0;
    end else if (write_rule_cmd) begin
      tok_wdata <= {rule_wdata[3], rule_wdata[2], rule_wdata[1], rule_wdata[0]};
    end
  end

  // RULE COMPLETION
  // Class, node and leaf writes are taken as done eight cycles after the token.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rule_busy <= 1'b0;
      rule_timer <= '0;
      rule_rdata <= '0;
    end else if (write_rule_cmd) begin
      rule_busy <= 1'b1;
      rule_timer <= 3'd7;
    end else if (rule_busy) begin
      if (tok_read) begin
        if (rd_valid_q) begin
          rule_busy <= 1'b0;
          rule_rdata <= rd_word_q;
        end
      end else if (tok_target == TARGET_LIST) begin
        if (list_done_q) begin
          rule_busy <= 1'b0;
        end
      end else if (rule_timer == 3'd0) begin
        rule_busy <= 1'b0;
      end else begin
        rule_timer <= rule_timer - 3'd1;
      end
    end
  end

  // COUNTERS
  logic [STEP_WIDTH-1:0] step [COUNTERS];

  always_comb begin
    step[0] = STEP_WIDTH'(ev_beat_q);
    step[1] = '0;
    step[2] = STEP_WIDTH'(ev_match_q);
    step[3] = STEP_WIDTH'(ev_nostart_q);
    step[4] = STEP_WIDTH'(ev_trunc_q);
    step[5] = STEP_WIDTH'(ev_null_q);
    step[6] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      step[1] = step[1] + STEP_WIDTH'(ev_result_q[lane]);
      step[6] = step[6] + STEP_WIDTH'(ev_miss_q[lane]);
    end
  end

  logic [31:0] counter_next [COUNTERS];

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      logic [32:0] sum;
      sum = {1'b0, counter[index]} + 33'(step[index]);
      counter_next[index] = sum[32] ? '1 : sum[31:0];
    end
  end

  // A clear and an event in the same cycle leave the counter at zero.
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_reset || clear_counter[index]) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter_next[index];
      end
    end
  end

endmodule
