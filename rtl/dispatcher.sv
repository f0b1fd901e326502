// Ingress buffer, stream table and slot binding that deal beats to the lanes.
module dispatcher #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                enable,

  // WEST PORT
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic [63:0]         s_axis_tdata,
  input  logic [7:0]          s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic [5:0]          s_axis_tid,
  input  logic [12:0]         s_axis_tuser,

  // DELIVERY
  output logic [LANES-1:0]    dlv_valid,
  output logic [2:0]          dlv_slot,
  output logic                dlv_bind,
  output logic [5:0]          dlv_tag,
  output logic [63:0]         dlv_data,
  output logic [7:0]          dlv_keep,
  output logic                dlv_last,
  output logic                dlv_load,
  output logic [11:0]         dlv_state,
  output logic                dlv_epoch,
  output logic [LANES-1:0]    unbind_ack,

  // FROM THE LANES
  input  logic [LANES-1:0]    beat_done,
  input  logic [3*LANES-1:0]  beat_done_slot,
  input  logic [LANES-1:0]    unbind_req,
  input  logic [3*LANES-1:0]  unbind_slot,
  input  logic [12*LANES-1:0] unbind_state,
  input  logic [12*LANES-1:0] epoch_busy,

  // EVENTS AND STATUS
  output logic                ev_beat,
  output logic                ev_nostart,
  output logic                ev_trunc,
  output logic                ev_null,
  output logic                idle
);

  localparam int SLOTS = 6;
  localparam int SLOT_COUNT = SLOTS * LANES;
  localparam int TAGS = 64;
  localparam int PASS_LIMIT = 8;

  // LANE INPUT REGISTERS
  logic [LANES-1:0]    done_valid;
  logic [3*LANES-1:0]  done_slot;
  logic [LANES-1:0]    request_valid;
  logic [3*LANES-1:0]  request_slot;
  logic [12*LANES-1:0] request_state;
  logic [12*LANES-1:0] busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_valid <= '0;
      request_valid <= '0;
      busy <= '0;
    end else begin
      done_valid <= beat_done;
      request_valid <= unbind_req;
      busy <= epoch_busy;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= beat_done_slot;
    request_slot <= unbind_slot;
    request_state <= unbind_state;
  end

  // STATE
  logic [1:0]            entry_valid;
  logic [63:0]           entry_data [2];
  logic [7:0]            entry_keep [2];
  logic [1:0]            entry_last;
  logic [5:0]            entry_tag [2];
  logic [1:0]            entry_first;
  logic [11:0]           entry_start [2];
  logic                  older;             // entry that arrived first
  logic [3:0]            pass_count;
  logic                  pass_ok;

  logic [TAGS-1:0]       table_open;
  logic [TAGS-1:0]       table_epoch;
  logic [11:0]           table_state [TAGS];

  logic [SLOT_COUNT-1:0] slot_bound;
  logic [SLOT_COUNT-1:0] slot_epoch;
  logic [5:0]            slot_tag [SLOT_COUNT];
  logic [1:0]            slot_count [SLOT_COUNT];

  logic                  choice_valid;
  logic [SLOT_COUNT-1:0] choice_onehot;
  logic [2:0]            choice_slot;

  logic [SLOT_COUNT-1:0] recent [3];        // slots placed in the last three cycles
  logic [2:0]            recent_epoch;

  logic [LANES-1:0]      ack_wait;
  logic [2:0]            ack_slot [LANES];
  logic [2:0]            unbind_turn;
  logic                  release_valid;
  logic [SLOT_COUNT-1:0] release_slot;
  logic [5:0]            release_tag;
  logic [11:0]           release_state;

  // FORWARDING
  // The table and slot updates of a placement or a grant land one cycle after
  // the decision, which keeps the fanout of the decision out of the decide
  // stage. Until then the delivery register and the grant registers stand in
  // for them.
  logic                  last_placed;
  logic [SLOT_COUNT-1:0] last_bind;
  logic [SLOT_COUNT-1:0] slot_taken;        // bound or bound by the last placement
  logic [SLOT_COUNT-1:0] slot_live;         // bound and not being released
  logic [SLOT_COUNT-1:0] slot_epoch_now;
  logic [SLOT_COUNT-1:0] slot_full;
  logic [SLOT_COUNT-1:0] slot_hold;

  assign last_placed = |recent[0];
  assign last_bind = recent[0] & {SLOT_COUNT{dlv_bind}};
  assign slot_taken = slot_bound | last_bind;
  assign slot_live = slot_bound & ~release_slot;

  // A first beat takes the other epoch, so it waits while the slot holds
  // anything of that epoch, including beats placed too recently to show in
  // epoch_busy.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_epoch_now[l*SLOTS+s] = recent[0][l*SLOTS+s] ? dlv_epoch : slot_epoch[l*SLOTS+s];
        slot_full[l*SLOTS+s] = slot_count[l*SLOTS+s][1] | (slot_count[l*SLOTS+s][0] & recent[0][l*SLOTS+s]);
        slot_hold[l*SLOTS+s] = slot_epoch_now[l*SLOTS+s] ? busy[12*l + 2*s] : busy[12*l + 2*s + 1];
        for (int k = 0; k < 3; k++) begin
          slot_hold[l*SLOTS+s] = slot_hold[l*SLOTS+s] | (recent[k][l*SLOTS+s] & (recent_epoch[k] ^ slot_epoch_now[l*SLOTS+s]));
        end
      end
    end
  end

  // BINDING CHOICE
  // The choice is registered. Two are kept: one from the slots taken now,
  // and one that also leaves out the slot of the choice in use, which stands
  // in the cycle after a binding. So a binding can follow a binding in the
  // next cycle.
  localparam int CHOICE_W = 1 + 3 + SLOT_COUNT;   // valid, slot, one-hot

  // The lane with the most free slots, the lowest index on a tie, and its
  // lowest free slot
  function automatic logic [CHOICE_W-1:0] choose(input logic [SLOT_COUNT-1:0] taken);
    logic [2:0]            free_count [LANES];
    logic [SLOTS-1:0]      lowest_free [LANES];
    logic [LANES-1:0]      lane_wins;
    logic                  free_found;
    logic [SLOT_COUNT-1:0] onehot;
    logic [2:0]            slot;
    for (int l = 0; l < LANES; l++) begin
      free_count[l] = '0;
      free_found = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        free_count[l] = free_count[l] + {2'd0, ~taken[l*SLOTS+s]};
        lowest_free[l][s] = ~taken[l*SLOTS+s] & ~free_found;
        free_found = free_found | ~taken[l*SLOTS+s];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_wins[l] = (free_count[l] != 3'd0);
      for (int k = 0; k < l; k++) begin
        lane_wins[l] = lane_wins[l] & (free_count[l] > free_count[k]);
      end
      for (int k = l + 1; k < LANES; k++) begin
        lane_wins[l] = lane_wins[l] & (free_count[l] >= free_count[k]);
      end
    end
    slot = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        onehot[l*SLOTS+s] = lane_wins[l] & lowest_free[l][s];
        if (onehot[l*SLOTS+s]) begin
          slot = 3'(s);
        end
      end
    end
    return {~(&taken), slot, onehot};
  endfunction

  logic                  bind_last;         // the last cycle made a binding
  logic                  choice_a_valid;
  logic [SLOT_COUNT-1:0] choice_a_onehot;
  logic [2:0]            choice_a_slot;
  logic                  choice_b_valid;
  logic [SLOT_COUNT-1:0] choice_b_onehot;
  logic [2:0]            choice_b_slot;
  logic [CHOICE_W-1:0]   choice_a_next;
  logic [CHOICE_W-1:0]   choice_b_next;

  assign choice_valid = bind_last ? choice_b_valid : choice_a_valid;
  assign choice_onehot = bind_last ? choice_b_onehot : choice_a_onehot;
  assign choice_slot = bind_last ? choice_b_slot : choice_a_slot;
  assign choice_a_next = choose(slot_taken);
  assign choice_b_next = choose(slot_taken | choice_onehot);

  // PLACEABILITY
  // The tag is compared with every bound slot, so the slot flags need no
  // lookup through the table.
  logic [SLOT_COUNT-1:0] hit [2];
  logic [SLOT_COUNT-1:0] target_onehot [2];
  logic [2:0]            target_slot [2];
  logic [1:0]            last_match;
  logic [1:0]            release_match;
  logic [1:0]            bound;
  logic [1:0]            full_hit;
  logic [1:0]            hold_hit;
  logic [1:0]            open;
  logic [1:0]            drop;
  logic [1:0]            can;
  logic [1:0]            entry_epoch;
  logic [11:0]           entry_state [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      last_match[k] = (dlv_tag == entry_tag[k]);
      release_match[k] = release_valid & (release_tag == entry_tag[k]);
      target_slot[k] = '0;
      for (int g = 0; g < SLOT_COUNT; g++) begin
        hit[k][g] = (slot_live[g] & (slot_tag[g] == entry_tag[k])) | (last_bind[g] & last_match[k]);
      end
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (hit[k][l*SLOTS+s]) begin
            target_slot[k] = 3'(s);
          end
        end
      end
      bound[k] = |hit[k];
      full_hit[k] = |(hit[k] & slot_full);
      hold_hit[k] = |(hit[k] & slot_hold);
      if (last_placed && last_match[k]) begin
        open[k] = ~dlv_last;
        entry_epoch[k] = dlv_epoch ^ entry_first[k];
      end else begin
        open[k] = table_open[entry_tag[k]];
        entry_epoch[k] = table_epoch[entry_tag[k]] ^ entry_first[k];
      end
      if (entry_first[k]) begin
        entry_state[k] = entry_start[k];
      end else if (release_match[k]) begin
        entry_state[k] = release_state;
      end else begin
        entry_state[k] = table_state[entry_tag[k]];
      end
      drop[k] = ~entry_first[k] & ~open[k];
      if (!bound[k]) begin
        target_onehot[k] = choice_onehot;
        target_slot[k] = choice_slot;
      end else begin
        target_onehot[k] = hit[k];
      end
      can[k] = entry_valid[k] & (drop[k] | (bound[k] ? (~full_hit[k] & ~(entry_first[k] & hold_hit[k])) : choice_valid));
    end
  end

  // PASS AND LIMIT
  logic       same_tag;
  logic       younger_may_pass;
  logic [1:0] act;
  logic [1:0] place;
  logic       chosen;
  logic       acted;
  logic       placed;
  logic       bind_now;
  logic       older_acted;
  logic       younger_acted;

  assign same_tag = (entry_tag[0] == entry_tag[1]);
  assign younger_may_pass = pass_ok & ~same_tag;
  assign act[0] = can[0] & (~older | (~can[1] & younger_may_pass));
  assign act[1] = can[1] & (older | (~can[0] & younger_may_pass));
  assign place = act & ~drop;
  assign chosen = act[1];
  assign acted = |act;
  assign placed = |place;
  assign bind_now = (place[0] & ~bound[0]) | (place[1] & ~bound[1]);
  assign older_acted = older ? act[1] : act[0];
  assign younger_acted = older ? act[0] : act[1];

  logic [SLOT_COUNT-1:0] place_onehot;
  logic [5:0]            chosen_tag;
  logic                  chosen_epoch;

  assign place_onehot = ({SLOT_COUNT{place[0]}} & target_onehot[0]) | ({SLOT_COUNT{place[1]}} & target_onehot[1]);
  assign chosen_tag = entry_tag[chosen];
  assign chosen_epoch = entry_epoch[chosen];

  // INGRESS WRITE
  logic       accept;
  logic       write_index;
  logic [1:0] stay;
  logic [1:0] valid_next;
  logic       older_next;
  logic [3:0] pass_count_next;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign write_index = entry_valid[0];
  assign stay = entry_valid & ~act;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      valid_next[k] = stay[k] | (accept & (write_index == k[0]) & (s_axis_tkeep != 8'd0));
    end
    if (stay[0] & stay[1]) begin
      older_next = older;
    end else if (stay[1]) begin
      older_next = 1'b1;
    end else if (stay[0]) begin
      older_next = 1'b0;
    end else begin
      older_next = write_index;
    end
    if (older_acted) begin
      pass_count_next = '0;
    end else if (younger_acted) begin
      pass_count_next = pass_count + 4'd1;
    end else begin
      pass_count_next = pass_count;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      older <= 1'b0;
      pass_count <= '0;
      pass_ok <= 1'b1;
      s_axis_tready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      older <= older_next;
      pass_count <= pass_count_next;
      pass_ok <= (pass_count_next < 4'(PASS_LIMIT));
      s_axis_tready <= enable & ~(valid_next[0] & valid_next[1]);
    end
  end

  // A free entry takes the port every cycle, so s_axis_tvalid reaches only
  // the valid bits and not the wide enables.
  logic [1:0] entry_load;

  assign entry_load[0] = ~entry_valid[0];
  assign entry_load[1] = entry_valid[0] & ~entry_valid[1];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (entry_load[k]) begin
        entry_data[k] <= s_axis_tdata;
        entry_keep[k] <= s_axis_tkeep;
        entry_last[k] <= s_axis_tlast;
        entry_tag[k] <= s_axis_tid;
        entry_first[k] <= s_axis_tuser[12];
        entry_start[k] <= s_axis_tuser[11:0];
      end
    end
  end

  // UNBIND GRANT
  // A slot is freed only when the dispatcher holds no beat for it, and a
  // granted lane is ignored until its request has dropped or moved on.
  logic [SLOT_COUNT-1:0] slot_drained;
  logic [LANES-1:0]      eligible;
  logic [LANES-1:0]      eligible_above;
  logic [LANES-1:0]      grant;
  logic                  grant_found;
  logic [2:0]            grant_lane;
  logic [5:0]            grant_tag;
  logic [11:0]           grant_state;
  logic [SLOT_COUNT-1:0] grant_onehot;
  logic [5:0]            request_tag [LANES];

  always_comb begin
    for (int g = 0; g < SLOT_COUNT; g++) begin
      slot_drained[g] = slot_live[g] & (slot_count[g] == 2'd0) & ~recent[0][g] & ~(entry_valid[0] & hit[0][g]) & ~(entry_valid[1] & hit[1][g]);
    end
    for (int l = 0; l < LANES; l++) begin
      eligible[l] = 1'b0;
      request_tag[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (request_slot[3*l +: 3] == 3'(s)) begin
          eligible[l] = slot_drained[l*SLOTS+s];
          request_tag[l] = slot_tag[l*SLOTS+s];
        end
      end
      eligible[l] = eligible[l] & request_valid[l] & ~ack_wait[l];
      eligible_above[l] = eligible[l] & (3'(l) > unbind_turn);
    end
    grant = '0;
    grant_found = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (eligible_above[l] && !grant_found) begin
        grant[l] = 1'b1;
        grant_found = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (eligible[l] && !grant_found) begin
        grant[l] = 1'b1;
        grant_found = 1'b1;
      end
    end
    grant_lane = '0;
    grant_tag = '0;
    grant_state = '0;
    grant_onehot = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        grant_lane = 3'(l);
        grant_tag = request_tag[l];
        grant_state = request_state[12*l +: 12];
      end
      for (int s = 0; s < SLOTS; s++) begin
        grant_onehot[l*SLOTS+s] = grant[l] & (request_slot[3*l +: 3] == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unbind_ack <= '0;
      ack_wait <= '0;
      unbind_turn <= '0;
      release_valid <= 1'b0;
      release_slot <= '0;
    end else begin
      unbind_ack <= grant;
      release_valid <= grant_found;
      release_slot <= grant_onehot;
      for (int l = 0; l < LANES; l++) begin
        if (grant[l]) begin
          ack_wait[l] <= 1'b1;
        end else if (!request_valid[l] || (request_slot[3*l +: 3] != ack_slot[l])) begin
          ack_wait[l] <= 1'b0;
        end
      end
      if (grant_found) begin
        unbind_turn <= grant_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        ack_slot[l] <= request_slot[3*l +: 3];
      end
    end
    release_tag <= grant_tag;
    release_state <= grant_state;
  end

  // STREAM TABLE
  logic [TAGS-1:0] table_write;
  logic [TAGS-1:0] state_write;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      table_write[t] = last_placed & (dlv_tag == 6'(t));
      state_write[t] = release_valid & (release_tag == 6'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_open <= '0;
      table_epoch <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (table_write[t]) begin
          table_open[t] <= ~dlv_last;
          table_epoch[t] <= dlv_epoch;
        end
      end
    end
  end

  // The saved state is written at every unbind before a later binding reads
  // it, so it needs no reset.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (state_write[t]) begin
        table_state[t] <= release_state;
      end
    end
  end

  // SLOTS
  logic [SLOT_COUNT-1:0] done_onehot;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        done_onehot[l*SLOTS+s] = done_valid[l] & (done_slot[3*l +: 3] == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_bound <= '0;
      slot_epoch <= '0;
      for (int g = 0; g < SLOT_COUNT; g++) begin
        slot_count[g] <= '0;
      end
    end else begin
      slot_bound <= slot_taken & ~release_slot;
      for (int g = 0; g < SLOT_COUNT; g++) begin
        if (recent[0][g]) begin
          slot_epoch[g] <= dlv_epoch;
        end
        if (recent[0][g] && !done_onehot[g]) begin
          slot_count[g] <= slot_count[g] + 2'd1;
        end else if (!recent[0][g] && done_onehot[g]) begin
          slot_count[g] <= slot_count[g] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < SLOT_COUNT; g++) begin
      if (last_bind[g]) begin
        slot_tag[g] <= dlv_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bind_last <= 1'b0;
      choice_a_valid <= 1'b0;
      choice_b_valid <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        recent[k] <= '0;
      end
    end else begin
      bind_last <= bind_now;
      choice_a_valid <= choice_a_next[CHOICE_W-1];
      choice_b_valid <= choice_b_next[CHOICE_W-1];
      recent[0] <= place_onehot;
      recent[1] <= recent[0];
      recent[2] <= recent[1];
    end
  end

  always_ff @(posedge clk) begin
    choice_a_slot <= choice_a_next[SLOT_COUNT +: 3];
    choice_a_onehot <= choice_a_next[SLOT_COUNT-1:0];
    choice_b_slot <= choice_b_next[SLOT_COUNT +: 3];
    choice_b_onehot <= choice_b_next[SLOT_COUNT-1:0];
    recent_epoch <= {recent_epoch[1:0], chosen_epoch};
  end

  // DELIVERY REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dlv_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        dlv_valid[l] <= |place_onehot[l*SLOTS +: SLOTS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (placed) begin
      dlv_slot <= target_slot[chosen];
      dlv_bind <= ~bound[chosen];
      dlv_tag <= chosen_tag;
      dlv_data <= entry_data[chosen];
      dlv_keep <= entry_keep[chosen];
      dlv_last <= entry_last[chosen];
      dlv_load <= entry_first[chosen] | ~bound[chosen];
      dlv_state <= entry_state[chosen];
      dlv_epoch <= chosen_epoch;
    end
  end

  // EVENTS AND STATUS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_beat <= 1'b0;
      ev_null <= 1'b0;
      ev_nostart <= 1'b0;
      ev_trunc <= 1'b0;
      idle <= 1'b0;
    end else begin
      ev_beat <= accept;
      ev_null <= accept & (s_axis_tkeep == 8'd0);
      ev_nostart <= acted & drop[chosen];
      ev_trunc <= placed & entry_first[chosen] & open[chosen];
      idle <= ~(|entry_valid) & ~(|slot_taken);
    end
  end

endmodule
