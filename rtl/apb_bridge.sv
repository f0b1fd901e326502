// Core side of the APB handshake, which performs each access in the control registers.
module apb_bridge (
  input  logic        clk,
  input  logic        core_reset,

  // Handshake from the APB slave
  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        core_reset_flag,

  // Register access
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    HOLD
  } state_t;

  state_t state;
  logic   req_sync;
  logic   capture;

  // SYNCHRONIZER
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // The APB side samples this flag, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    core_reset_flag <= core_reset;
  end

  // REQUEST CAPTURE
  // The request holds these buses stable from before it rises until the acknowledge returns.
  assign capture = (state == IDLE) & req_sync;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Response data is kept through a core reset, so an acknowledge that the APB side
  // catches just before the reset still carries the word that was read.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      ack_rdata <= access_rdata;
      ack_error <= access_error;
    end
  end

  // HANDSHAKE
  // After a reset a request counts only once it has been seen low, so a request that
  // was raised before the reset is never executed late.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= WAIT_LOW;
      access_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      access_valid <= capture;
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          state <= HOLD;
          ack <= 1'b1;
        end

        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
