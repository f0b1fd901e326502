// Checks that the gate-level netlist leaves no control output unknown after its resets.
`timescale 1ns/1ps
// The lane count follows the design's define, as the RTL's does.
`ifndef LORCA_LANES
`define LORCA_LANES 3
`endif
module xcheck_tb;

  localparam int LANES = `LORCA_LANES;
  localparam int CHAINS = 12;
  localparam logic [31:0] ID_VALUE = 32'h1DFA0110 + LANES;
  localparam realtime RESET_HOLD = 200ns;
  localparam realtime CORE_WAKE = 300ns;  // the core's release stretch and the APB side's view of it
  localparam int SETTLE_CYCLES = 8;

  // PORTS
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                pclk = 1'b0;
  logic                presetn = 1'b0;
  logic                s_axis_tvalid = 1'b0;
  wire                 s_axis_tready;
  logic [63:0]         s_axis_tdata = '0;
  logic [7:0]          s_axis_tkeep = '0;
  logic                s_axis_tlast = 1'b0;
  logic [5:0]          s_axis_tid = '0;
  logic [12:0]         s_axis_tuser = '0;
  wire  [LANES-1:0]    m_result_valid;
  logic [LANES-1:0]    m_result_ready = '1;
  wire  [LANES*26-1:0] m_result_data;
  wire                 m_match_valid;
  logic                m_match_ready = 1'b1;
  wire  [142:0]        m_match_data;
  logic [15:0]         apb_paddr = '0;
  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [31:0]         apb_pwdata = '0;
  wire  [31:0]         apb_prdata;
  wire                 apb_pready;
  wire                 apb_pslverr;
  logic                bist_start = 1'b0;
  wire                 bist_done;
  wire                 bist_pass;
  logic                scan_en = 1'b0;
  logic                scan_mode = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  lorca_dfa dut (.*);

  // CLOCKS
  // clk at 1 GHz and pclk at 100 MHz, offset so that their edges never meet
  always #0.5ns clk = ~clk;
  initial begin
    #0.3ns;
    forever #5ns pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  // scan_out is exempt, since it shows unreset flops.
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"s_axis_tready", "m_result_valid", "m_match_valid", "apb_pready",
                                        "apb_pslverr", "bist_done", "bist_pass"};
  bit      checking = 1'b0;
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      errors = 0;

  function automatic bit known(input int index);
    case (index)
      0: return !$isunknown(s_axis_tready);
      1: return !$isunknown(m_result_valid);
      2: return !$isunknown(m_match_valid);
      3: return !$isunknown(apb_pready);
      4: return !$isunknown(apb_pslverr);
      5: return !$isunknown(bist_done);
      default: return !$isunknown(bist_pass);
    endcase
  endfunction

  task automatic check_outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!known(index)) begin
        if (unknown_count[index] == 0) first_unknown[index] = $realtime;
        unknown_count[index]++;
      end
    end
  endtask

  always @(negedge clk) if (checking) check_outputs();
  always @(negedge pclk) if (checking) check_outputs();

  // APB
  // Signals change on the falling edge of pclk, and the response is taken at
  // the rising edge with apb_pready high.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waits > 100) begin
        $display("XCHECK APB %s of %03h: no apb_pready after %0d cycles", write ? "write" : "read", address, waits);
        errors++;
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // The response must fall back to a known idle within a few cycles and stay there.
  task automatic apb_settle(input string what);
    int idle;
    idle = 0;
    for (int cycle = 0; cycle < 4 * SETTLE_CYCLES; cycle++) begin
      @(posedge pclk);
      idle = (apb_pready === 1'b0 && apb_pslverr === 1'b0) ? idle + 1 : 0;
      if (idle == SETTLE_CYCLES) return;
    end
    $display("XCHECK %s: apb_pready %b and apb_pslverr %b do not settle at 0", what, apb_pready, apb_pslverr);
    errors++;
  endtask

  // RESET, RELEASE AND ACCESSES
  initial begin
    logic [31:0] data;
    logic        error;
    int          failed;

    for (int index = 0; index < OUTPUTS; index++) unknown_count[index] = 0;

    // Before the first clock edge every register is unknown, or the run does not start from X.
    #0.2ns;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (known(index)) begin
        $display("XCHECK %s is known before the first clock edge", NAMES[index]);
        errors++;
      end
    end

    // both resets with the clocks running
    #(RESET_HOLD - 0.2ns);
    checking = 1'b1;
    check_outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) $display("XCHECK %s is unknown in reset", NAMES[index]);
    end
    presetn = 1'b1;
    #3.7ns;
    rst_n = 1'b1;
    #(CORE_WAKE);

    // a read and a refused write
    apb_access(1'b0, 16'h000, '0, data, error);
    if (error !== 1'b0 || data !== ID_VALUE) begin
      $display("XCHECK read of ID: data %h error %b, expected %h without an error", data, error, ID_VALUE);
      errors++;
    end
    apb_settle("after the ID read");
    apb_access(1'b1, 16'h000, 32'h0000_0001, data, error);
    if (error !== 1'b1) begin
      $display("XCHECK write of ID: error %b, expected 1", error);
      errors++;
    end
    apb_settle("after the ID write");
    repeat (SETTLE_CYCLES) @(posedge pclk);

    // SUMMARY
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("XCHECK %s: known from the end of reset on", NAMES[index]);
      end else begin
        $display("XCHECK %s: unknown at %0d samples, first at %0.1f ns", NAMES[index], unknown_count[index],
                 first_unknown[index] / 1ns);
        failed++;
      end
    end
    if (failed == 0 && errors == 0) begin
      $display("XCHECK PASS: %0d control outputs known, APB read and refused write settled, at %0.1f ns",
               OUTPUTS, $realtime / 1ns);
    end else begin
      $error("XCHECK FAIL: %0d outputs unknown, %0d APB errors", failed, errors);
    end
    $finish;
  end

endmodule
