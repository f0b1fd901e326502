// Result path from the lanes to the east-edge FIFOs, with credit return.
// PORT_SKID = 1 puts a skid entry beside each head register: the FIFO then
// moves a result toward the port by registered state alone, and the port's
// ready reaches only the head and skid registers.
module result_egress #(
  parameter int LANES = 4,
  parameter int PORT_SKID = 0
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  // FROM THE LANES
  input  logic [LANES-1:0]    res_valid,
  input  logic [3*LANES-1:0]  res_slot,
  input  logic [26*LANES-1:0] res_data,
  output logic [LANES-1:0]    res_credit,
  output logic [3*LANES-1:0]  res_credit_slot,

  // EAST PORT
  output logic [LANES-1:0]    m_result_valid,
  input  logic [LANES-1:0]    m_result_ready,
  output logic [26*LANES-1:0] m_result_data,

  // EVENTS AND STATUS
  output logic [LANES-1:0]    ev_result,
  output logic                idle
);

  localparam int RW = 26;
  localparam int RESULT_DEPTH = 12;
  localparam int BODY_DEPTH = RESULT_DEPTH - 1;  // the head register is the first entry
  localparam int POINTER_VALUES = 16;            // every value of the 4-bit pointers

  logic [LANES-1:0] lane_empty;
  logic [LANES-1:0] return_valid;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane

    // MID-DIE REGISTER
    logic          middle_valid;
    logic [2:0]    middle_slot;
    logic [RW-1:0] middle_data;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        middle_valid <= 1'b0;
      end else begin
        middle_valid <= res_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      middle_slot <= res_slot[3*i +: 3];
      middle_data <= res_data[RW*i +: RW];
    end

    // FIFO
    // The head register drives the port, and the body behind it is a ring of
    // BODY_DEPTH entries. A result meets an empty body and a free or leaving
    // head, so it goes straight to the head.
    logic          head_valid;
    logic [2:0]    head_slot;
    logic [RW-1:0] head_data;
    logic [2:0]    body_slot [BODY_DEPTH];
    logic [RW-1:0] body_data [BODY_DEPTH];
    logic [3:0]    write_pointer;
    logic [3:0]    read_pointer;
    logic [3:0]    body_count;
    logic          take;
    logic          head_load;
    logic          to_head;
    logic          push;
    logic          pop;
    logic [RW-1:0] pop_data [POINTER_VALUES];
    logic [2:0]    pop_slot [POINTER_VALUES];

    // SKID ENTRY
    // With PORT_SKID, a result leaves the body, or passes it, whenever the
    // skid entry is free, and goes to the head if the head is free or
    // leaving, else to the skid entry. The head takes the skid entry first.
    // A result thus still reaches the head in the cycle after the mid-die
    // register, and the stage holds the head, the skid entry and the body.
    logic          skid_valid;
    logic [2:0]    skid_slot;
    logic [RW-1:0] skid_data;
    logic          stage_open;
    logic          to_skid;

    assign take = head_valid & m_result_ready[i];
    assign head_load = ~head_valid | take;
    assign stage_open = PORT_SKID ? ~skid_valid : head_load;
    assign to_head = middle_valid & stage_open & (body_count == 4'd0);
    assign push = middle_valid & ~to_head;
    assign pop = stage_open & (body_count != 4'd0);
    assign to_skid = (pop | to_head) & ~head_load;

    if (PORT_SKID) begin : gen_skid
      logic          valid_q;
      logic [2:0]    slot_q;
      logic [RW-1:0] data_q;

      always_ff @(posedge clk) begin
        if (core_reset) begin
          valid_q <= 1'b0;
        end else if (head_load) begin
          valid_q <= 1'b0;
        end else if (to_skid) begin
          valid_q <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (to_skid) begin
          slot_q <= pop ? pop_slot[read_pointer] : middle_slot;
          data_q <= pop ? pop_data[read_pointer] : middle_data;
        end
      end

      assign skid_valid = valid_q;
      assign skid_slot = slot_q;
      assign skid_data = data_q;
    end else begin : gen_no_skid
      assign skid_valid = 1'b0;
      assign skid_slot = '0;
      assign skid_data = '0;
    end

    // A pointer past the body reads zero, since a read past its end would leave the
    // value open and the equivalence proof would then have to take it as a don't care.
    always_comb begin
      for (int entry = 0; entry < POINTER_VALUES; entry++) begin
        pop_data[entry] = (entry < BODY_DEPTH) ? body_data[entry] : '0;
        pop_slot[entry] = (entry < BODY_DEPTH) ? body_slot[entry] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        head_valid <= 1'b0;
        head_data <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
        body_count <= '0;
      end else begin
        if (PORT_SKID ? (skid_valid && head_load) : 1'b0) begin
          head_valid <= 1'b1;
          head_data <= skid_data;
        end else if (PORT_SKID ? (pop && head_load) : pop) begin
          head_valid <= 1'b1;
          head_data <= pop_data[read_pointer];
        end else if (PORT_SKID ? (to_head && head_load) : to_head) begin
          head_valid <= 1'b1;
          head_data <= middle_data;
        end else if (take) begin
          head_valid <= 1'b0;
        end
        if (push) begin
          write_pointer <= (write_pointer == 4'(BODY_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == 4'(BODY_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
        end
        if (push && !pop) begin
          body_count <= body_count + 4'd1;
        end else if (pop && !push) begin
          body_count <= body_count - 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (PORT_SKID ? (skid_valid && head_load) : 1'b0) begin
        head_slot <= skid_slot;
      end else if (PORT_SKID ? (pop && head_load) : pop) begin
        head_slot <= pop_slot[read_pointer];
      end else if (PORT_SKID ? (to_head && head_load) : to_head) begin
        head_slot <= middle_slot;
      end
    end

    // Each body entry has a clock gate, open while a result stands in the
    // mid-die register with the write pointer on the entry. The enable leaves
    // out m_result_ready, so the gate adds no path from the port; an entry
    // written while the result goes to the head instead is not in the body.
    for (genvar entry = 0; entry < BODY_DEPTH; entry++) begin : gen_body
      logic          entry_clk;
      logic [2:0]    body_slot_q;
      logic [RW-1:0] body_data_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (middle_valid & (write_pointer == 4'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        body_slot_q <= middle_slot;
        body_data_q <= middle_data;
      end

      assign body_slot[entry] = body_slot_q;
      assign body_data[entry] = body_data_q;
    end

    assign m_result_valid[i] = head_valid;
    assign m_result_data[RW*i +: RW] = head_data;

    // CREDIT RETURN
    // The east-edge register also gives the result event.
    logic       edge_valid;
    logic [2:0] edge_slot;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        edge_valid <= 1'b0;
        res_credit[i] <= 1'b0;
      end else begin
        edge_valid <= take;
        res_credit[i] <= edge_valid;
      end
    end

    always_ff @(posedge clk) begin
      edge_slot <= head_slot;
      res_credit_slot[3*i +: 3] <= edge_slot;
    end

    assign ev_result[i] = edge_valid;
    assign lane_empty[i] = PORT_SKID ? ((body_count == 4'd0) & ~head_valid & ~middle_valid & ~skid_valid)
                                     : ((body_count == 4'd0) & ~head_valid & ~middle_valid);
    assign return_valid[i] = edge_valid | res_credit[i];

  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle <= 1'b0;
    end else begin
      idle <= (&lane_empty) & ~(|return_valid) & ~(|res_valid);
    end
  end

endmodule
