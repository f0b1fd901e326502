// March C- controller that tests every SRAM macro at once.
module mbist_ctrl #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               core_reset,

  // Control and status
  input  logic               bist_start_req,
  input  logic               ctrl_en,
  input  logic               engine_idle,
  output logic               bist_busy,
  output logic               bist_done_flag,
  output logic               bist_pass_flag,
  output logic               bist_refused,
  output logic [4*LANES+1:0] bist_fail_bits,

  // Commands to the collars
  output logic               bist_select,
  output logic               bist_valid,
  output logic               bist_write,
  output logic [7:0]         bist_addr,
  output logic               bist_data,
  input  logic [4*LANES+1:0] bist_fail
);

  // The select reaches the wrappers a few cycles before the first operation, so every
  // collar has cleared its fail bit and switched its mux.
  localparam logic [3:0] LEAD_CYCLES = 4'd4;

  // The deepest collar shows an operation in its fail bit five cycles after this block
  // issues it (lane stage, collar command register, macro, compare register, and the
  // receiver register here), so eight cycles leave margin.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    RUN,
    DRAIN
  } state_t;

  state_t            state;
  logic [3:0]        wait_count;
  logic [2:0]        element;
  logic              second;
  logic [7:0]        address;
  logic              select_q;
  logic [4*LANES+1:0] fail_q;

  // MARCH ELEMENTS
  // up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  logic              has_second;
  logic              descending;
  logic              op_write;
  logic              op_data;
  logic              last_address;
  logic              last_op;
  logic              start_ok;

  assign has_second = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);

  always_comb begin
    if (second) begin
      op_write = 1'b1;
      op_data = (element == 3'd1) | (element == 3'd3);
    end else begin
      op_write = (element == 3'd0);
      op_data = (element == 3'd2) | (element == 3'd4);
    end
  end

  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_op = (element == LAST_ELEMENT) & last_address;

  assign start_ok = ~ctrl_en & engine_idle;

  // FAIL RECEIVER
  always_ff @(posedge clk) begin
    fail_q <= bist_fail;
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      select_q <= 1'b0;
      bist_busy <= 1'b0;
      bist_done_flag <= 1'b0;
      bist_pass_flag <= 1'b0;
      bist_refused <= 1'b0;
      bist_fail_bits <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start_req && start_ok) begin
            state <= LEAD;
            wait_count <= LEAD_CYCLES;
            select_q <= 1'b1;
            bist_busy <= 1'b1;
            bist_done_flag <= 1'b0;
            bist_pass_flag <= 1'b0;
            bist_refused <= 1'b0;
            bist_fail_bits <= '0;
          end else if (bist_start_req) begin
            bist_refused <= 1'b1;
          end
        end

        LEAD: begin
          if (bist_start_req) begin
            bist_refused <= 1'b1;
          end
          if (wait_count == 4'd0) begin
            state <= RUN;
            element <= '0;
            second <= 1'b0;
            address <= '0;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        RUN: begin
          if (bist_start_req) begin
            bist_refused <= 1'b1;
          end
          if (has_second && !second) begin
            second <= 1'b1;
          end else if (last_op) begin
            state <= DRAIN;
            wait_count <= DRAIN_CYCLES;
          end else if (last_address) begin
            second <= 1'b0;
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
          end else begin
            second <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end

        default: begin
          if (bist_start_req) begin
            bist_refused <= 1'b1;
          end
          if (wait_count == 4'd0) begin
            state <= IDLE;
            select_q <= 1'b0;
            bist_busy <= 1'b0;
            bist_done_flag <= 1'b1;
            bist_pass_flag <= ~|fail_q;
            bist_fail_bits <= fail_q;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_valid <= (state == RUN);
      bist_write <= (state == RUN) & op_write;
      bist_addr <= address;
      bist_data <= op_data;
    end
  end

  // The select leaves through a kit buffer, so case analysis has a fixed pin to hold.
  BUFx4_ASAP7_75t_R u_select_buf (
    .A (select_q),
    .Y (bist_select)
  );

endmodule
