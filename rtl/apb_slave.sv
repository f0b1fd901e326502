// APB3 slave that passes each access to the core through a four-phase handshake.
module apb_slave (
  input  logic        apb_clk,
  input  logic        apb_reset,

  // APB
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  // An access is taken in its setup or its access phase, so the phase is not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake to the core
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_reset_flag
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   core_in_reset;
  logic   start;

  // SYNCHRONIZERS
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_reset_flag_sync (
    .clk (apb_clk),
    .d   (core_reset_flag),
    .q   (core_in_reset)
  );

  // Taking an access in either phase serves one whose setup phase fell in this slave's
  // own reset. A new request waits until the previous acknowledge has fallen, which also
  // covers an APB reset in mid-handshake.
  assign start = (state == IDLE) & apb_psel & ~ack_sync;

  // ACCESS CAPTURE
  always_ff @(posedge apb_clk) begin
    if (start) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // HANDSHAKE AND RESPONSE
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state <= IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && core_in_reset) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            state <= WAIT_ACK;
            req <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (core_in_reset) begin
            state <= RESPOND;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (ack_sync) begin
            state <= RESPOND;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata <= ack_rdata;
          end
        end

        default: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
        end
      endcase
    end
  end

endmodule
