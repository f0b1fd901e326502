// Match queues, match-list reads and writes, and the match report port.
// PORT_SKID = 1 gives the output buffer a third entry, a skid entry, and
// issues a list read by registered state alone, so that the port's ready
// reaches only the output buffer.
module match_engine #(
  parameter int LANES = 4,
  parameter int PORT_SKID = 0
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_mode,
  input  logic                scan_en,

  // FROM THE LANES
  input  logic [LANES-1:0]    mreq_valid,
  input  logic [LANES-1:0]    mreq_marker,
  input  logic [3*LANES-1:0]  mreq_slot,
  input  logic [6*LANES-1:0]  mreq_tag,
  input  logic [LANES-1:0]    mreq_epoch,
  input  logic [8*LANES-1:0]  mreq_index,
  output logic [LANES-1:0]    mcredit,
  output logic [3*LANES-1:0]  mcredit_slot,
  output logic [LANES-1:0]    mcredit_epoch,

  // EAST PORT
  output logic                m_match_valid,
  input  logic                m_match_ready,
  output logic [142:0]        m_match_data,

  // TOKENS
  input  logic                tok_valid,
  input  logic                tok_read,
  input  logic [2:0]          tok_target,
  input  logic [7:0]          tok_addr,
  input  logic [1:0]          tok_word,
  input  logic [127:0]        tok_wdata,
  output logic                rd_valid,
  output logic [31:0]         rd_word,
  output logic                list_done,

  // BIST
  input  logic                bist_select,
  input  logic                bist_valid,
  input  logic                bist_write,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  output logic [1:0]          bist_fail,

  // EVENTS AND STATUS
  output logic                ev_match,
  output logic                idle
);

  localparam int MW = 143;
  localparam int MATCH_DEPTH = 16;
  localparam int ENTRY = 19;                  // marker, slot, tag, epoch, index
  localparam logic [2:0] LIST_TARGET = 3'd4;

  // QUEUES
  logic [LANES-1:0] head_request;
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] queue_empty;
  logic [LANES-1:0] middle_busy;
  logic [LANES-1:0] serve;
  logic             list_access;
  logic [7:0]       head_index [LANES];
  logic [5:0]       head_tag [LANES];
  logic [2:0]       head_slot [LANES];
  logic             head_epoch [LANES];

  for (genvar i = 0; i < LANES; i++) begin : gen_queue

    // MID-DIE REGISTER
    logic             middle_valid;
    logic [ENTRY-1:0] middle_entry;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        middle_valid <= 1'b0;
      end else begin
        middle_valid <= mreq_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      middle_entry <= {mreq_marker[i], mreq_slot[3*i +: 3], mreq_tag[6*i +: 6], mreq_epoch[i], mreq_index[8*i +: 8]};
    end

    // Credits bound the requests and one entry is kept for a marker, so the
    // queue never overflows.
    logic [ENTRY-1:0] entry [MATCH_DEPTH];
    logic [3:0]       write_pointer;
    logic [3:0]       read_pointer;
    logic [4:0]       count;
    logic [ENTRY-1:0] head;
    logic             pop;

    assign head = entry[read_pointer];
    assign pop = serve[i] | list_access;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (middle_valid) begin
          write_pointer <= write_pointer + 4'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 4'd1;
        end
        if (middle_valid && !pop) begin
          count <= count + 5'd1;
        end else if (pop && !middle_valid) begin
          count <= count - 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (middle_valid) begin
        entry[write_pointer] <= middle_entry;
      end
    end

    assign queue_empty[i] = (count == 5'd0);
    assign head_request[i] = ~queue_empty[i] & ~head[18];
    assign head_marker[i] = ~queue_empty[i] & head[18];
    assign head_slot[i] = head[17:15];
    assign head_tag[i] = head[14:9];
    assign head_epoch[i] = head[8];
    assign head_index[i] = head[7:0];
    assign middle_busy[i] = middle_valid;

  end

  // LIST OPERATION
  // A match-list token is latched here and performed once every lane has
  // passed its marker to the head of its queue.
  logic       operation_pending;
  logic       operation_read;
  logic [7:0] operation_addr;
  logic [1:0] operation_word;

  assign list_access = operation_pending & (&head_marker);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      operation_pending <= 1'b0;
    end else if (tok_valid && (tok_target == LIST_TARGET)) begin
      operation_pending <= 1'b1;
    end else if (list_access) begin
      operation_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_valid && (tok_target == LIST_TARGET)) begin
      operation_read <= tok_read;
      operation_addr <= tok_addr;
      operation_word <= tok_word;
    end
  end

  // ARBITER
  // Three reports fit between the read and the port (list register and two
  // buffer entries), so a read is issued while fewer are held, or while the
  // front entry leaves the port in this cycle. The port's ready then reaches
  // the macro enables, which one report a cycle needs. With PORT_SKID the
  // buffer has a third entry, and a read is issued while fewer than four are
  // held, whether or not the front entry leaves: three in flight (read, list
  // register, front) keep one report a cycle, and a fourth always finds a
  // buffer entry, so the ready reaches only the buffer.
  logic             read_valid;
  logic             list_valid;
  logic             front_valid;
  logic             back_valid;
  logic             back2_valid;
  logic             take;
  logic [2:0]       held;
  logic             room;
  logic [2:0]       turn;
  logic [LANES-1:0] request_above;
  logic             found;
  logic [2:0]       winner;
  logic [LANES-1:0] pick;
  logic             issue;
  logic [7:0]       pick_index;
  logic [5:0]       pick_tag;
  logic [2:0]       pick_slot;
  logic             pick_epoch;

  assign take = front_valid & m_match_ready;
  assign held = PORT_SKID ? (3'(read_valid) + 3'(list_valid) + 3'(front_valid) + 3'(back_valid) + 3'(back2_valid))
                          : (3'(read_valid) + 3'(list_valid) + 3'(front_valid) + 3'(back_valid));
  assign room = PORT_SKID ? (held < 3'd4) : ((held < 3'd3) | take);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request_above[l] = head_request[l] & (3'(l) > turn);
    end
    found = 1'b0;
    pick = '0;
    for (int l = 0; l < LANES; l++) begin
      if (request_above[l] && !found) begin
        pick[l] = 1'b1;
        found = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (head_request[l] && !found) begin
        pick[l] = 1'b1;
        found = 1'b1;
      end
    end
    winner = '0;
    pick_index = '0;
    pick_tag = '0;
    pick_slot = '0;
    pick_epoch = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (pick[l]) begin
        winner = 3'(l);
        pick_index = head_index[l];
        pick_tag = head_tag[l];
        pick_slot = head_slot[l];
        pick_epoch = head_epoch[l];
      end
    end
    issue = found & room;
    serve = pick & {LANES{issue}};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn <= '0;
    end else if (issue) begin
      turn <= winner;
    end
  end

  // MATCH-LIST MACROS
  logic [7:0]  list_addr;
  logic        list_ce;
  logic        list_we;
  logic [63:0] rdata_low;
  logic [63:0] rdata_high;
  logic [1:0]  fail;

  assign list_ce = issue | list_access;
  assign list_we = list_access & ~operation_read;
  assign list_addr = list_access ? operation_addr : pick_index;

  // The select goes to the wrappers unregistered, as in the lanes.
  logic       bist_valid_r;
  logic       bist_write_r;
  logic [7:0] bist_addr_r;
  logic       bist_data_r;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_valid_r <= 1'b0;
      bist_write_r <= 1'b0;
      bist_addr_r <= '0;
      bist_data_r <= 1'b0;
    end else begin
      bist_valid_r <= bist_valid;
      bist_write_r <= bist_write;
      bist_addr_r <= bist_addr;
      bist_data_r <= bist_data;
    end
  end

  sram_256x64 u_list_lo (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .ce          (list_ce),
    .we          (list_we),
    .addr        (list_addr),
    .wdata       (tok_wdata[63:0]),
    .rdata       (rdata_low),
    .bist_select (bist_select),
    .bist_valid  (bist_valid_r),
    .bist_write  (bist_write_r),
    .bist_addr   (bist_addr_r),
    .bist_data   (bist_data_r),
    .bist_fail   (fail[0])
  );

  sram_256x64 u_list_hi (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .ce          (list_ce),
    .we          (list_we),
    .addr        (list_addr),
    .wdata       (tok_wdata[127:64]),
    .rdata       (rdata_high),
    .bist_select (bist_select),
    .bist_valid  (bist_valid_r),
    .bist_write  (bist_write_r),
    .bist_addr   (bist_addr_r),
    .bist_data   (bist_data_r),
    .bist_fail   (fail[1])
  );

  assign bist_fail = fail;

  // READ STAGE
  logic [2:0] read_lane;
  logic [2:0] read_slot;
  logic [5:0] read_tag;
  logic       read_epoch;
  logic [7:0] read_index;
  logic       token_read;
  logic [1:0] token_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      token_read <= 1'b0;
    end else begin
      read_valid <= issue;
      token_read <= list_access & operation_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_lane <= winner;
      read_slot <= pick_slot;
      read_tag <= pick_tag;
      read_epoch <= pick_epoch;
      read_index <= pick_index;
    end
    if (list_access) begin
      token_word <= operation_word;
    end
  end

  // LIST REGISTER
  logic [MW-1:0] list_report;
  logic [2:0]    list_lane;
  logic [2:0]    list_slot;
  logic          list_move;

  assign list_move = PORT_SKID ? (list_valid & ~(back_valid & back2_valid)) : (list_valid & (~back_valid | take));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      list_valid <= 1'b0;
    end else if (read_valid) begin
      list_valid <= 1'b1;
    end else if (list_move) begin
      list_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      list_report <= {read_tag, read_epoch, read_index, rdata_high, rdata_low};
      list_lane <= read_lane;
      list_slot <= read_slot;
    end
  end

  // OUTPUT BUFFER
  // Without PORT_SKID: the front entry drives the port and the back entry
  // waits behind it. With PORT_SKID the front entry drives the port and a
  // ring of two entries (the back entry and the skid entry) waits behind it:
  // a report from the list register is written into the ring's free entry
  // whenever it moves, and goes on to the front only by the ring's registered
  // state, so the port's ready reaches the front entry, the ring's valid
  // bits and its pointers alone.
  logic [MW-1:0] front_report;
  logic [2:0]    front_lane;
  logic [2:0]    front_slot;
  logic [MW-1:0] back_report;
  logic [2:0]    back_lane;
  logic [2:0]    back_slot;
  logic          front_load;
  logic          back_load;
  logic [MW-1:0] back2_report;
  logic [2:0]    back2_lane;
  logic [2:0]    back2_slot;
  logic          ring_write;     // the ring's write pointer: 0 back, 1 skid
  logic          ring_read;      // the ring's read pointer
  logic          ring_empty;
  logic          front_free;
  logic          ring_pop;       // the ring's oldest report goes to the front
  logic          ring_push;      // the list register's report stays in the ring
  logic [MW-1:0] ring_report;
  logic [2:0]    ring_lane;
  logic [2:0]    ring_slot;

  assign ring_empty = ~back_valid & ~back2_valid;
  assign front_free = ~front_valid | take;
  assign ring_pop = front_free & ~ring_empty;
  assign ring_push = list_move & ~(front_free & ring_empty);
  assign ring_report = ring_read ? back2_report : back_report;
  assign ring_lane = ring_read ? back2_lane : back_lane;
  assign ring_slot = ring_read ? back2_slot : back_slot;

  assign front_load = PORT_SKID ? (front_free & (~ring_empty | list_move))
                                : ((~front_valid | take) & (back_valid | list_move));
  assign back_load = list_move & front_valid & ~take & ~back_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
      front_report <= '0;
    end else begin
      if (front_load) begin
        front_valid <= 1'b1;
        front_report <= PORT_SKID ? (ring_empty ? list_report : ring_report)
                                  : (back_valid ? back_report : list_report);
      end else if (take) begin
        front_valid <= 1'b0;
      end
      if (PORT_SKID) begin
        if (ring_push && !ring_write) begin
          back_valid <= 1'b1;
        end else if (ring_pop && !ring_read) begin
          back_valid <= 1'b0;
        end
      end else if (back_load) begin
        back_valid <= 1'b1;
      end else if (take && back_valid) begin
        back_valid <= list_move;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_load) begin
      front_lane <= PORT_SKID ? (ring_empty ? list_lane : ring_lane)
                              : (back_valid ? back_lane : list_lane);
      front_slot <= PORT_SKID ? (ring_empty ? list_slot : ring_slot)
                              : (back_valid ? back_slot : list_slot);
    end
    if (PORT_SKID ? (list_move && !ring_write) : (back_load || (take && back_valid && list_move))) begin
      back_report <= list_report;
      back_lane <= list_lane;
      back_slot <= list_slot;
    end
  end

  // SKID ENTRY AND RING POINTERS
  if (PORT_SKID) begin : gen_skid
    logic          valid_q;
    logic [MW-1:0] report_q;
    logic [2:0]    lane_q;
    logic [2:0]    slot_q;
    logic          write_q;
    logic          read_q;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        valid_q <= 1'b0;
        write_q <= 1'b0;
        read_q <= 1'b0;
      end else begin
        if (ring_push && ring_write) begin
          valid_q <= 1'b1;
        end else if (ring_pop && ring_read) begin
          valid_q <= 1'b0;
        end
        if (ring_push) begin
          write_q <= ~write_q;
        end
        if (ring_pop) begin
          read_q <= ~read_q;
        end
      end
    end

    // Written whenever a report moves with the pointer on this entry; it
    // counts only if the report stays in the ring.
    always_ff @(posedge clk) begin
      if (list_move && ring_write) begin
        report_q <= list_report;
        lane_q <= list_lane;
        slot_q <= list_slot;
      end
    end

    assign back2_valid = valid_q;
    assign back2_report = report_q;
    assign back2_lane = lane_q;
    assign back2_slot = slot_q;
    assign ring_write = write_q;
    assign ring_read = read_q;
  end else begin : gen_no_skid
    assign back2_valid = 1'b0;
    assign back2_report = '0;
    assign back2_lane = '0;
    assign back2_slot = '0;
    assign ring_write = 1'b0;
    assign ring_read = 1'b0;
  end

  assign m_match_valid = front_valid;
  assign m_match_data = front_report;

  // CREDIT RETURN
  // The east-edge register also gives the match event.
  logic       edge_valid;
  logic [2:0] edge_lane;
  logic [2:0] edge_slot;
  logic       edge_epoch;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      edge_valid <= 1'b0;
      mcredit <= '0;
    end else begin
      edge_valid <= take;
      for (int l = 0; l < LANES; l++) begin
        mcredit[l] <= edge_valid & (edge_lane == 3'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    edge_lane <= front_lane;
    edge_slot <= front_slot;
    edge_epoch <= front_report[136];
    for (int l = 0; l < LANES; l++) begin
      if (edge_valid && (edge_lane == 3'(l))) begin
        mcredit_slot[3*l +: 3] <= edge_slot;
        mcredit_epoch[l] <= edge_epoch;
      end
    end
  end

  assign ev_match = edge_valid;

  // READ RETURN
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rd_valid <= 1'b0;
      rd_word <= '0;
      list_done <= 1'b0;
    end else begin
      rd_valid <= token_read;
      list_done <= token_read | (list_access & ~operation_read);
      if (token_read) begin
        case (token_word)
          2'd0: rd_word <= rdata_low[31:0];
          2'd1: rd_word <= rdata_low[63:32];
          2'd2: rd_word <= rdata_high[31:0];
          default: rd_word <= rdata_high[63:32];
        endcase
      end else begin
        rd_word <= '0;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle <= 1'b0;
    end else begin
      idle <= (&queue_empty) & ~(|middle_busy) & ~operation_pending & ~read_valid & ~token_read & ~list_valid & ~front_valid & ~edge_valid & ~(|mcredit);
    end
  end

endmodule
