// March command register, read compare and sticky fail bit of one SRAM.
module mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             bist_select,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic [WIDTH-1:0] read_data,    // wrapper read data
  output logic             march_ce,     // macro pins while selected
  output logic             march_we,
  output logic [7:0]       march_addr,
  output logic [WIDTH-1:0] march_wdata,
  output logic             bist_fail
);

  logic       command_clk;
  logic       select_q;
  logic       command_valid;
  logic       command_write;
  logic       command_data;
  logic [7:0] command_addr;
  logic       check_pending;
  logic       expected_bit;
  logic       mismatch;

  // COMMAND REGISTER
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (bist_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (core_reset) begin
      command_write <= 1'b0;
      command_addr  <= 8'd0;
      command_data  <= 1'b0;
    end else begin
      command_write <= bist_write;
      command_addr  <= bist_addr;
      command_data  <= bist_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_q      <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      select_q      <= bist_select;
      command_valid <= bist_select & bist_valid;
    end
  end

  assign march_ce    = command_valid;
  assign march_we    = command_valid & command_write;
  assign march_addr  = command_addr;
  assign march_wdata = {WIDTH{command_data}};

  // COMPARE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_pending <= 1'b0;
      expected_bit  <= 1'b0;
    end else begin
      check_pending <= command_valid & ~command_write;
      expected_bit  <= command_data;
    end
  end

  assign mismatch = check_pending & (read_data != {WIDTH{expected_bit}});

  // STICKY FAIL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_fail <= 1'b0;
    end else if (bist_select & ~select_q) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
