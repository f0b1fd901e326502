// Class-map SRAM wrapper with BIST collar and scan bypass.
module sram_256x32 (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_select,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  localparam int WIDTH = 32;

  logic             march_ce;
  logic             march_we;
  logic [7:0]       march_addr;
  logic [WIDTH-1:0] march_wdata;
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;
  logic [9:0]       control_pins;
  logic [WIDTH-1:0] bypass_d;
  logic [WIDTH-1:0] bypass_q;
  logic             bypass_clk;

  // BIST COLLAR
  mbist_collar #(.WIDTH(WIDTH)) u_collar (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .bist_select (bist_select),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .read_data   (rdata),
    .march_ce    (march_ce),
    .march_we    (march_we),
    .march_addr  (march_addr),
    .march_wdata (march_wdata),
    .bist_fail   (bist_fail)
  );

  // BIST INPUT MUX
  assign macro_ce    = bist_select ? march_ce : ce;
  assign macro_we    = bist_select ? march_we : we;
  assign macro_addr  = bist_select ? march_addr : addr;
  assign macro_wdata = bist_select ? march_wdata : wdata;

  // MACRO
  fakeram7_256x32 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // SCAN BYPASS
  // Every macro input pin is folded into the captured word, so the logic
  // that drives the pins stays observable while the macro is bypassed.
  assign control_pins = {macro_ce, macro_we, macro_addr};

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bypass_d[i] = macro_wdata[i] ^ control_pins[i % 10];
    end
  end

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (scan_mode | core_reset),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  // No reset, because the register is read only in scan_mode. The gate also
  // opens in reset, so the register keeps a clock in every sign-off mode and
  // no timing check is left without one.
  always_ff @(posedge bypass_clk) begin
    bypass_q <= bypass_d;
  end

  assign rdata = scan_mode ? bypass_q : macro_rdata;

endmodule
