// Walk lane that interleaves the bytes of six stream slots on one rule walk.
module dfa_lane #(
  parameter int LANE_INDEX     = 0,
  parameter int SLOTS          = 6,
  parameter int BEAT_QUEUE     = 2,
  parameter int RW             = 26,
  parameter int RESULT_CREDITS = 12,
  parameter int MATCH_CREDITS  = 15
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_mode,
  input  logic               scan_en,

  // DISPATCHER
  input  logic               dlv_valid,
  input  logic [2:0]         dlv_slot,
  input  logic               dlv_bind,
  input  logic [5:0]         dlv_tag,
  input  logic [63:0]        dlv_data,
  input  logic [7:0]         dlv_keep,
  input  logic               dlv_last,
  input  logic               dlv_load,
  input  logic [11:0]        dlv_state,
  input  logic               dlv_epoch,
  input  logic               unbind_ack,
  output logic               beat_done,
  output logic [2:0]         beat_done_slot,
  output logic               unbind_req,
  output logic [2:0]         unbind_slot,
  output logic [11:0]        unbind_state,
  output logic [2*SLOTS-1:0] epoch_busy,
  output logic               idle,

  // RESULT EGRESS
  output logic               res_valid,
  output logic [2:0]         res_slot,
  output logic [RW-1:0]      res_data,
  input  logic               res_credit,
  input  logic [2:0]         res_credit_slot,

  // MATCH ENGINE
  output logic               mreq_valid,
  output logic               mreq_marker,
  output logic [2:0]         mreq_slot,
  output logic [5:0]         mreq_tag,
  output logic               mreq_epoch,
  output logic [7:0]         mreq_index,
  input  logic               mcredit,
  input  logic [2:0]         mcredit_slot,
  input  logic               mcredit_epoch,

  // TOKENS
  input  logic               tok_valid,
  input  logic               tok_read,
  input  logic [2:0]         tok_target,
  input  logic [7:0]         tok_addr,
  input  logic [1:0]         tok_word,
  input  logic [2:0]         tok_lane,
  input  logic [127:0]       tok_wdata,
  output logic               rd_valid,
  output logic [31:0]        rd_word,

  // BIST
  input  logic               bist_select,
  input  logic               bist_valid,
  input  logic               bist_write,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  output logic [3:0]         bist_fail,     // {leaf high, leaf low, node, class}

  // EVENTS
  output logic               ev_miss
);

  localparam int QUEUE_BITS  = (BEAT_QUEUE > 1) ? $clog2(BEAT_QUEUE) : 1;
  localparam int RESULT_BITS = $clog2(RESULT_CREDITS + 1);
  localparam int MATCH_BITS  = $clog2(MATCH_CREDITS + 1);

  localparam logic [2:0] TARGET_CLASS     = 3'd0;
  localparam logic [2:0] TARGET_NODE      = 3'd1;
  localparam logic [2:0] TARGET_LEAF_LOW  = 3'd2;
  localparam logic [2:0] TARGET_LEAF_HIGH = 3'd3;
  localparam logic [2:0] TARGET_LIST      = 3'd4;

  // TOKEN REGISTERS
  // The payload is held until the next token, and ctrl_regs sends the
  // next one only after this one is done, so the later stages read the
  // payload from these registers instead of carrying it down the loop.
  logic         token_clk;
  logic         tok_valid_q;
  logic         tok_read_q;
  logic [2:0]   tok_target_q;
  logic [7:0]   tok_addr_q;
  logic [1:0]   tok_word_q;
  logic         tok_mine_q;
  logic [10:0]  read_select;
  logic [10:0]  read_select_d;
  logic [127:0] tok_wdata_q;

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (tok_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (core_reset) begin
      tok_read_q   <= 1'b0;
      tok_target_q <= 3'd0;
      tok_addr_q   <= 8'd0;
      tok_word_q   <= 2'd0;
      tok_mine_q   <= 1'b0;
      read_select  <= '0;
    end else begin
      tok_read_q   <= tok_read;
      tok_target_q <= tok_target;
      tok_addr_q   <= tok_addr;
      tok_word_q   <= tok_word;
      tok_mine_q   <= (tok_lane == 3'(LANE_INDEX));
      read_select  <= read_select_d;
    end
  end

  // READ SELECT
  // The word that a read returns is decoded when the token arrives, a one-hot
  // bit for each 32-bit word of the class, node and leaf data, because the
  // decode and the word mux after a macro read did not fit one cycle.
  // Bit 0 class, bits 2:1 node words, bits 6:3 leaf low, bits 10:7 leaf high.
  always_comb begin
    read_select_d = '0;
    if (tok_read && (tok_lane == 3'(LANE_INDEX))) begin
      case (tok_target)
        TARGET_CLASS:     read_select_d[0] = 1'b1;
        TARGET_NODE:      read_select_d[1 + 32'(tok_word[0])] = 1'b1;
        TARGET_LEAF_LOW:  read_select_d[3 + 32'(tok_word)] = 1'b1;
        TARGET_LEAF_HIGH: read_select_d[7 + 32'(tok_word)] = 1'b1;
        default:          read_select_d = '0;
      endcase
    end
  end

  // Write data takes no reset, because only a token that follows reads it.
  always_ff @(posedge token_clk) begin
    tok_wdata_q <= tok_wdata;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tok_valid_q <= 1'b0;
    end else begin
      tok_valid_q <= tok_valid;
    end
  end

  // BIST REGISTERS
  // The select is a level that settles cycles ahead of the first command, so it
  // goes to the wrappers unregistered, where case analysis on the BIST
  // controller's select buffer reaches every macro mux.
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_valid_q  <= 1'b0;
      bist_write_q  <= 1'b0;
      bist_addr_q   <= 8'd0;
      bist_data_q   <= 1'b0;
    end else begin
      bist_valid_q  <= bist_valid;
      bist_write_q  <= bist_write;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
    end
  end

  // CREDIT RETURN REGISTERS
  logic       res_credit_q;
  logic [2:0] res_credit_slot_q;
  logic       mcredit_q;
  logic [2:0] mcredit_slot_q;
  logic       mcredit_epoch_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      res_credit_q      <= 1'b0;
      res_credit_slot_q <= 3'd0;
      mcredit_q         <= 1'b0;
      mcredit_slot_q    <= 3'd0;
      mcredit_epoch_q   <= 1'b0;
    end else begin
      res_credit_q      <= res_credit;
      res_credit_slot_q <= res_credit_slot;
      mcredit_q         <= mcredit;
      mcredit_slot_q    <= mcredit_slot;
      mcredit_epoch_q   <= mcredit_epoch;
    end
  end

  // LOOP STAGE REGISTERS
  logic        node_byte;
  logic        node_token;
  logic [2:0]  node_slot;
  logic [11:0] node_key_state;
  logic        tree_byte;
  logic        tree_token;
  logic [2:0]  tree_slot;
  logic        leaf_byte;
  logic        leaf_token;
  logic [2:0]  leaf_slot;
  logic [19:0] leaf_key;
  logic        match_byte;
  logic        match_token;
  logic [2:0]  match_slot;
  logic        write_byte;
  logic        write_token;
  logic [2:0]  write_slot;

  // MATCH RESULT IN WRITE
  logic [11:0] match_next_state;
  logic        match_accept;
  logic        match_miss;
  logic [1:0]  match_rule;
  logic [1:0]  match_flags;
  logic [7:0]  match_index;

  // SLOT VIEW FOR ISSUE, WRITE AND UNBIND
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] slot_final;
  logic [SLOTS-1:0] slot_drained;
  logic [SLOTS-1:0] slot_bound;
  logic [SLOTS-1:0] slot_loop_epoch;
  logic [SLOTS-1:0] slot_loop_last;
  logic [SLOTS-1:0] slot_delivery;
  logic [7:0]       slot_byte [SLOTS];
  logic [11:0]      slot_key_state [SLOTS];
  logic [11:0]      slot_state [SLOTS];
  logic [5:0]       slot_tag [SLOTS];
  logic [1:0]       slot_busy [SLOTS];

  // ISSUE SELECT
  logic [RESULT_BITS-1:0] result_credits;
  logic [MATCH_BITS-1:0]  match_credits;
  logic [SLOTS-1:0]       round_robin_mask;   // slots after the last grant
  logic [SLOTS-1:0]       round_robin_next;
  logic [SLOTS-1:0]       ready_after;
  logic [SLOTS-1:0]       pick_after;
  logic [SLOTS-1:0]       pick_first;
  logic [SLOTS-1:0]       grant;
  logic                   result_ok;
  logic                   match_ok;
  logic                   credit_ok;
  logic                   issue_byte;
  logic [2:0]             issue_slot;
  logic [7:0]             issue_value;
  logic [11:0]            issue_state;
  logic                   issue_final;
  logic                   match_release;

  function automatic logic [SLOTS-1:0] lowest_set(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] result;
    logic             seen;
    seen = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      result[i] = bits[i] & ~seen;
      seen      = seen | bits[i];
    end
    return result;
  endfunction

  assign result_ok   = (result_credits > RESULT_BITS'(node_byte));
  assign match_ok    = (match_credits > MATCH_BITS'(node_byte));
  assign credit_ok   = result_ok & match_ok;
  assign ready_after = slot_ready & round_robin_mask;
  assign pick_after  = lowest_set(ready_after);
  assign pick_first  = lowest_set(slot_ready);
  assign grant       = ((|ready_after) ? pick_after : pick_first) & {SLOTS{credit_ok & ~tok_valid_q}};
  assign issue_byte  = |grant;

  always_comb begin
    logic seen;
    seen         = 1'b0;
    issue_slot   = 3'd0;
    issue_value  = 8'd0;
    issue_state  = 12'd0;
    issue_final  = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      round_robin_next[s] = seen;
      seen            = seen | grant[s];
      issue_slot      = issue_slot | (3'(s) & {3{grant[s]}});
      issue_value     = issue_value | (slot_byte[s] & {8{grant[s]}});
      issue_state     = issue_state | (slot_key_state[s] & {12{grant[s]}});
      issue_final     = issue_final | (slot_final[s] & grant[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      round_robin_mask <= '1;
    end else if (issue_byte) begin
      round_robin_mask <= round_robin_next;
    end
  end

  // CREDITS
  // A byte takes one credit of each kind at ADDR, and the counters book it a
  // cycle later from the NODE stage, so no adder waits for the grant. The
  // check allows for that booking. A match credit comes back at WRITE unless
  // the byte accepts.
  assign match_release = write_byte & ~match_accept;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_credits <= RESULT_BITS'(RESULT_CREDITS);
      match_credits  <= MATCH_BITS'(MATCH_CREDITS);
    end else begin
      result_credits <= result_credits - RESULT_BITS'(node_byte) + RESULT_BITS'(res_credit_q);
      match_credits  <= match_credits - MATCH_BITS'(node_byte) + MATCH_BITS'(match_release) + MATCH_BITS'(mcredit_q);
    end
  end

  // SLOT CONTEXTS
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic                   bound;
    logic [5:0]             tag;
    logic [11:0]            state;
    logic                   in_loop;
    logic                   loop_epoch;
    logic                   loop_last;
    logic [QUEUE_BITS-1:0]  head;
    logic [QUEUE_BITS-1:0]  tail;
    logic [RESULT_BITS-1:0] results;
    logic [MATCH_BITS-1:0]  matches_0;
    logic [MATCH_BITS-1:0]  matches_1;
    logic                   delivery;
    logic                   write_back;
    logic                   unbind_grant;
    logic                   result_taken;
    logic                   result_return;
    logic [1:0]             match_queued;
    logic [1:0]             match_return;
    logic [BEAT_QUEUE-1:0]  entry_valid;
    logic [BEAT_QUEUE-1:0]  entry_load;
    logic [BEAT_QUEUE-1:0]  entry_last;
    logic [BEAT_QUEUE-1:0]  entry_epoch;
    logic [BEAT_QUEUE-1:0]  entry_final;
    logic [7:0]             entry_byte [BEAT_QUEUE];
    logic [11:0]            entry_state [BEAT_QUEUE];
    logic                   head_valid;
    logic                   head_load;
    logic                   head_last;
    logic                   head_epoch;
    logic                   head_final;
    logic [7:0]             head_byte;
    logic [11:0]            head_state;

    assign delivery      = dlv_valid & (dlv_slot == 3'(s));
    assign write_back    = write_byte & (write_slot == 3'(s));
    assign unbind_grant  = unbind_req & unbind_ack & (unbind_slot == 3'(s)) & ~delivery;
    assign result_taken  = node_byte & (node_slot == 3'(s));
    assign result_return = res_credit_q & (res_credit_slot_q == 3'(s));
    assign match_queued  = {2{write_back & match_accept}} & {loop_epoch, ~loop_epoch};
    assign match_return  = {2{mcredit_q & (mcredit_slot_q == 3'(s))}} & {mcredit_epoch_q, ~mcredit_epoch_q};

    // BEAT QUEUE
    for (genvar q = 0; q < BEAT_QUEUE; q++) begin : gen_entry
      logic        entry_clk;
      logic        write;
      logic        take;
      logic [63:0] data;
      logic [11:0] start_state;
      logic        last;
      logic        epoch;
      logic        valid;
      logic [7:0]  keep;           // bytes still to issue
      logic        load;
      logic [7:0]  lowest;
      logic [7:0]  byte_value;

      assign write = delivery & (tail == QUEUE_BITS'(q));
      assign take  = grant[s] & (head == QUEUE_BITS'(q));

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // The beat's fields take no reset, because the entry's valid bit does.
      always_ff @(posedge entry_clk) begin
        data        <= dlv_data;
        start_state <= dlv_state;
        last        <= dlv_last;
        epoch       <= dlv_epoch;
      end

      always_ff @(posedge clk) begin
        if (core_reset) begin
          valid <= 1'b0;
          keep  <= 8'd0;
          load  <= 1'b0;
        end else if (write) begin
          valid <= 1'b1;
          keep  <= dlv_keep;
          load  <= dlv_load;
        end else if (take) begin
          valid <= ~entry_final[q];
          keep  <= keep & ~lowest;
          load  <= 1'b0;
        end
      end

      // NEXT KEPT BYTE
      always_comb begin
        logic seen;
        seen       = 1'b0;
        byte_value = 8'd0;
        for (int b = 0; b < 8; b++) begin
          lowest[b]  = keep[b] & ~seen;
          seen       = seen | keep[b];
          byte_value = byte_value | (data[8*b +: 8] & {8{lowest[b]}});
        end
      end

      assign entry_valid[q] = valid;
      assign entry_load[q]  = load;
      assign entry_last[q]  = last;
      assign entry_epoch[q] = epoch;
      assign entry_final[q] = ~|(keep & ~lowest);
      assign entry_byte[q]  = byte_value;
      assign entry_state[q] = start_state;
    end

    assign head_valid = entry_valid[head];
    assign head_load  = entry_load[head];
    assign head_last  = entry_last[head];
    assign head_epoch = entry_epoch[head];
    assign head_final = entry_final[head];
    assign head_byte  = entry_byte[head];
    assign head_state = entry_state[head];

    // SLOT REGISTERS
    always_ff @(posedge clk) begin
      if (core_reset) begin
        bound      <= 1'b0;
        tag        <= 6'd0;
        state      <= 12'd0;
        in_loop    <= 1'b0;
        loop_epoch <= 1'b0;
        loop_last  <= 1'b0;
        head       <= '0;
        tail       <= '0;
        results    <= '0;
        matches_0  <= '0;
        matches_1  <= '0;
      end else begin
        if (delivery & dlv_bind) begin
          bound <= 1'b1;
          tag   <= dlv_tag;
        end else if (unbind_grant) begin
          bound <= 1'b0;
        end

        if (delivery) begin
          tail <= (tail == QUEUE_BITS'(BEAT_QUEUE - 1)) ? '0 : tail + 1'b1;
        end

        if (grant[s] & head_final) begin
          head <= (head == QUEUE_BITS'(BEAT_QUEUE - 1)) ? '0 : head + 1'b1;
        end

        if (grant[s]) begin
          in_loop    <= 1'b1;
          loop_epoch <= head_epoch;
          loop_last  <= head_last & head_final;
        end else if (write_back) begin
          in_loop <= 1'b0;
        end

        if (write_back) begin
          state <= match_next_state;
        end

        results   <= results + RESULT_BITS'(result_taken) - RESULT_BITS'(result_return);
        matches_0 <= matches_0 + MATCH_BITS'(match_queued[0]) - MATCH_BITS'(match_return[0]);
        matches_1 <= matches_1 + MATCH_BITS'(match_queued[1]) - MATCH_BITS'(match_return[1]);
      end
    end

    // SLOT VIEW
    assign slot_ready[s]       = head_valid & ~in_loop;
    assign slot_final[s]       = head_final;
    assign slot_byte[s]        = head_byte;
    assign slot_key_state[s]   = head_load ? head_state : state;
    assign slot_state[s]       = state;
    assign slot_tag[s]         = tag;
    assign slot_bound[s]       = bound;
    assign slot_loop_epoch[s]  = loop_epoch;
    assign slot_loop_last[s]   = loop_last;
    assign slot_delivery[s]    = delivery;
    assign slot_drained[s]     = bound & ~|entry_valid & ~in_loop & (results == '0) & (matches_0 == '0) & (matches_1 == '0);
    assign slot_busy[s][0]     = |(entry_valid & ~entry_epoch) | (in_loop & ~loop_epoch) | (matches_0 != '0);
    assign slot_busy[s][1]     = |(entry_valid & entry_epoch) | (in_loop & loop_epoch) | (matches_1 != '0);
  end

  // BEAT DONE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_done      <= 1'b0;
      beat_done_slot <= 3'd0;
    end else begin
      beat_done      <= issue_byte & issue_final;
      beat_done_slot <= issue_slot;
    end
  end

  // ADDR
  logic         token_class;
  logic         token_node;
  logic         class_ce;
  logic         class_we;
  logic [7:0]   class_addr;
  logic [31:0]  class_rdata;
  logic         node_ce;
  logic         node_we;
  logic [7:0]   node_addr;
  logic [63:0]  node_rdata;

  assign token_class = tok_valid_q & (tok_target_q == TARGET_CLASS);
  assign token_node  = tok_valid_q & (tok_target_q == TARGET_NODE);
  assign class_ce    = issue_byte | token_class;
  assign class_we    = token_class & ~tok_read_q;
  assign class_addr  = tok_valid_q ? tok_addr_q : issue_value;
  assign node_ce     = issue_byte | token_node;
  assign node_we     = token_node & ~tok_read_q;
  assign node_addr   = tok_valid_q ? tok_addr_q : issue_state[11:4];

  sram_256x32 u_class (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .ce          (class_ce),
    .we          (class_we),
    .addr        (class_addr),
    .wdata       (tok_wdata_q[31:0]),
    .rdata       (class_rdata),
    .bist_select (bist_select),
    .bist_valid  (bist_valid_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_fail   (bist_fail[0])
  );

  sram_256x64 u_node (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .ce          (node_ce),
    .we          (node_we),
    .addr        (node_addr),
    .wdata       (tok_wdata_q[63:0]),
    .rdata       (node_rdata),
    .bist_select (bist_select),
    .bist_valid  (bist_valid_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_fail   (bist_fail[1])
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      node_byte      <= 1'b0;
      node_token     <= 1'b0;
      node_slot      <= 3'd0;
      node_key_state <= 12'd0;
    end else begin
      node_byte      <= issue_byte;
      node_token     <= tok_valid_q;
      node_slot      <= issue_slot;
      node_key_state <= issue_state;
    end
  end

  // NODE
  logic [19:0] tree_key;
  logic [7:0]  tree_leaf_addr;
  logic        node_read;
  logic [31:0] node_read_word;

  lane_tree u_tree (
    .clk        (clk),
    .scan_en    (scan_en),
    .capture    (node_byte),
    .state      (node_key_state),
    .class_word (class_rdata),
    .node_word  (node_rdata[39:0]),
    .key        (tree_key),
    .leaf_addr  (tree_leaf_addr)
  );

  assign node_read      = node_token & (|read_select[2:0]);
  assign node_read_word = ({32{read_select[0]}} & class_rdata) |
                          ({32{read_select[1]}} & node_rdata[31:0]) |
                          ({32{read_select[2]}} & node_rdata[63:32]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tree_byte  <= 1'b0;
      tree_token <= 1'b0;
      tree_slot  <= 3'd0;
    end else begin
      tree_byte  <= node_byte;
      tree_token <= node_token;
      tree_slot  <= node_slot;
    end
  end

  // TREE
  logic         token_leaf_low;
  logic         token_leaf_high;
  logic [7:0]   leaf_addr;
  logic         leaf_low_ce;
  logic         leaf_low_we;
  logic         leaf_high_ce;
  logic         leaf_high_we;
  logic [127:0] leaf_low_rdata;
  logic [127:0] leaf_high_rdata;

  assign token_leaf_low  = tree_token & (tok_target_q == TARGET_LEAF_LOW);
  assign token_leaf_high = tree_token & (tok_target_q == TARGET_LEAF_HIGH);
  assign leaf_addr       = tree_token ? tok_addr_q : tree_leaf_addr;
  assign leaf_low_ce     = tree_byte | token_leaf_low;
  assign leaf_low_we     = token_leaf_low & ~tok_read_q;
  assign leaf_high_ce    = tree_byte | token_leaf_high;
  assign leaf_high_we    = token_leaf_high & ~tok_read_q;

  sram_256x128 u_leaf_lo (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .ce          (leaf_low_ce),
    .we          (leaf_low_we),
    .addr        (leaf_addr),
    .wdata       (tok_wdata_q),
    .rdata       (leaf_low_rdata),
    .bist_select (bist_select),
    .bist_valid  (bist_valid_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_fail   (bist_fail[2])
  );

  sram_256x128 u_leaf_hi (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .ce          (leaf_high_ce),
    .we          (leaf_high_we),
    .addr        (leaf_addr),
    .wdata       (tok_wdata_q),
    .rdata       (leaf_high_rdata),
    .bist_select (bist_select),
    .bist_valid  (bist_valid_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_fail   (bist_fail[3])
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      leaf_byte  <= 1'b0;
      leaf_token <= 1'b0;
      leaf_slot  <= 3'd0;
      leaf_key   <= 20'd0;
    end else begin
      leaf_byte  <= tree_byte;
      leaf_token <= tree_token;
      leaf_slot  <= tree_slot;
      leaf_key   <= tree_key;
    end
  end

  // LEAF
  logic         leaf_read;
  logic [31:0]  leaf_read_word;

  assign leaf_read = leaf_token & (|read_select[10:3]);

  always_comb begin
    leaf_read_word = 32'd0;
    for (int w = 0; w < 4; w++) begin
      leaf_read_word = leaf_read_word | ({32{read_select[3 + w]}} & leaf_low_rdata[32*w +: 32]);
      leaf_read_word = leaf_read_word | ({32{read_select[7 + w]}} & leaf_high_rdata[32*w +: 32]);
    end
  end

  lane_match u_match (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .capture    (leaf_byte),
    .key        (leaf_key),
    .bucket     ({leaf_high_rdata, leaf_low_rdata}),
    .next_state (match_next_state),
    .accept     (match_accept),
    .miss       (match_miss),
    .rule       (match_rule),
    .flags      (match_flags),
    .list_index (match_index)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      match_byte  <= 1'b0;
      match_token <= 1'b0;
      match_slot  <= 3'd0;
    end else begin
      match_byte  <= leaf_byte;
      match_token <= leaf_token;
      match_slot  <= leaf_slot;
    end
  end

  // READ RETURN
  // The word is captured beside the macros and sent north from a second
  // register, because the macro read and the crossing to the control strip
  // do not fit one cycle. rd_word is zero outside rd_valid, so the returns of
  // all lanes can be ORed.
  logic        read_valid_q;
  logic [31:0] read_word_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid_q <= 1'b0;
      read_word_q  <= 32'd0;
      rd_valid     <= 1'b0;
      rd_word      <= 32'd0;
    end else begin
      read_valid_q <= node_read | leaf_read;
      read_word_q  <= ({32{node_read}} & node_read_word) | ({32{leaf_read}} & leaf_read_word);
      rd_valid     <= read_valid_q;
      rd_word      <= read_word_q;
    end
  end

  // MATCH
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_byte  <= 1'b0;
      write_token <= 1'b0;
      write_slot  <= 3'd0;
    end else begin
      write_byte  <= match_byte;
      write_token <= match_token;
      write_slot  <= match_slot;
    end
  end

  // WRITE
  logic       write_marker;
  logic [5:0] write_tag;
  logic       write_epoch;
  logic       write_last;

  assign write_marker = write_token & (tok_target_q == TARGET_LIST);

  always_comb begin
    write_tag   = 6'd0;
    write_epoch = 1'b0;
    write_last  = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      write_tag   = write_tag | (slot_tag[s] & {6{write_slot == 3'(s)}});
      write_epoch = write_epoch | (slot_loop_epoch[s] & (write_slot == 3'(s)));
      write_last  = write_last | (slot_loop_last[s] & (write_slot == 3'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      res_valid   <= 1'b0;
      res_slot    <= 3'd0;
      res_data    <= '0;
      mreq_valid  <= 1'b0;
      mreq_marker <= 1'b0;
      mreq_slot   <= 3'd0;
      mreq_tag    <= 6'd0;
      mreq_epoch  <= 1'b0;
      mreq_index  <= 8'd0;
      ev_miss     <= 1'b0;
    end else begin
      res_valid   <= write_byte;
      res_slot    <= write_slot;
      res_data    <= RW'({write_tag, write_epoch, write_last, match_flags, match_rule, match_miss, match_accept, match_next_state});
      mreq_valid  <= (write_byte & match_accept) | write_marker;
      mreq_marker <= write_marker;
      mreq_slot   <= write_slot & {3{write_byte}};
      mreq_tag    <= write_tag & {6{write_byte}};
      mreq_epoch  <= write_epoch & write_byte;
      mreq_index  <= match_index & {8{write_byte}};
      ev_miss     <= write_byte & match_miss;
    end
  end

  // UNBIND REQUEST
  // A request is followed by at least one cycle low, so a late grant of an
  // earlier request can never meet the next one.
  logic [SLOTS-1:0] unbind_candidates;
  logic [SLOTS-1:0] unbind_pick;
  logic [2:0]       unbind_pick_slot;
  logic [11:0]      unbind_pick_state;

  assign unbind_candidates = slot_drained & ~slot_delivery;
  assign unbind_pick       = lowest_set(unbind_candidates);

  always_comb begin
    unbind_pick_slot  = 3'd0;
    unbind_pick_state = 12'd0;
    for (int s = 0; s < SLOTS; s++) begin
      unbind_pick_slot  = unbind_pick_slot | (3'(s) & {3{unbind_pick[s]}});
      unbind_pick_state = unbind_pick_state | (slot_state[s] & {12{unbind_pick[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unbind_req   <= 1'b0;
      unbind_slot  <= 3'd0;
      unbind_state <= 12'd0;
    end else if (unbind_req) begin
      if (unbind_ack | (dlv_valid & (dlv_slot == unbind_slot))) begin
        unbind_req <= 1'b0;
      end
    end else if (|unbind_candidates) begin
      unbind_req   <= 1'b1;
      unbind_slot  <= unbind_pick_slot;
      unbind_state <= unbind_pick_state;
    end
  end

  // STATUS
  logic [2*SLOTS-1:0] epoch_busy_d;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      epoch_busy_d[2*s +: 2] = slot_busy[s];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      epoch_busy <= '0;
      idle       <= 1'b0;
    end else begin
      epoch_busy <= epoch_busy_d;
      idle       <= ~|slot_bound & ~tok_valid_q & ~(node_byte | tree_byte | leaf_byte | match_byte | write_byte) & ~(node_token | tree_token | leaf_token | match_token | write_token);
    end
  end

endmodule
