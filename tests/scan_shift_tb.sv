// Shift test of every scan chain of the gate-level netlist.
`timescale 1ns/1ps
// The lane count follows the design's define, as the RTL's does.
`ifndef LORCA_LANES
`define LORCA_LANES 3
`endif
module scan_shift_tb;

  localparam int LANES = `LORCA_LANES;
  localparam int CHAINS = 12;
  localparam realtime HALF_PERIOD = 2.5ns;  // shift clock of 200 MHz

  // PORTS
  logic                clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                pclk = 1'b0;
  logic                presetn = 1'b1;
  logic                s_axis_tvalid = 1'b0;
  wire                 s_axis_tready;
  logic [63:0]         s_axis_tdata = '0;
  logic [7:0]          s_axis_tkeep = '0;
  logic                s_axis_tlast = 1'b0;
  logic [5:0]          s_axis_tid = '0;
  logic [12:0]         s_axis_tuser = '0;
  wire  [LANES-1:0]    m_result_valid;
  logic [LANES-1:0]    m_result_ready = '0;
  wire  [LANES*26-1:0] m_result_data;
  wire                 m_match_valid;
  logic                m_match_ready = 1'b0;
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
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  lorca_dfa dut (.*);

  always #HALF_PERIOD clk = ~clk;

  // CHAIN LENGTHS
  int length [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    int    chain, chain_in, chain_out, flops;
    int    found;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain list %s", path);
    found = 0;
    for (int index = 0; index < CHAINS; index++) length[index] = 0;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] %d", chain, chain_in, chain_out, flops) == 4) begin
        if (chain < 0 || chain >= CHAINS || chain_in != chain || chain_out != chain || flops < 1 || length[chain] != 0)
          $fatal(1, "unexpected chain line: %s", line);
        length[chain] = flops;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "%s lists %0d chains, expected %0d", path, found, CHAINS);
  endtask

  // SHIFT
  // The pattern bit applied before edge e leaves the chain after edge e + L
  // for a chain of L flops, inverted once by each flop. The flops start
  // unknown, so the output must stay unknown until edge L.
  initial begin
    string path;
    int    longest;
    int    edges;
    bit    pattern [CHAINS][];
    int    errors [CHAINS];
    int    first_known [CHAINS];
    int    checked [CHAINS];
    int    failed;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain list given (+chains=FILE)");
    read_chains(path);
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    edges = 2 * longest + 16;

    foreach (pattern[chain]) begin
      pattern[chain] = new[edges];
      for (int bit_index = 0; bit_index < edges; bit_index++) pattern[chain][bit_index] = 1'($urandom);
      errors[chain] = 0;
      first_known[chain] = -1;
      checked[chain] = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count < edges; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== 1'bx && first_known[chain] < 0) first_known[chain] = edge_count;
        if (edge_count < length[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            if (errors[chain] == 0)
              $display("SCAN chain %0d: scan_out is %b after %0d edges, before the chain of %0d flops is flushed",
                       chain, scan_out[chain], edge_count, length[chain]);
            errors[chain]++;
          end
        end else begin
          expected = pattern[chain][edge_count - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("SCAN chain %0d: scan_out is %b after %0d edges, expected %b (bit %0d of the pattern)",
                       chain, scan_out[chain], edge_count, expected, edge_count - length[chain]);
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_count];
    end

    // SUMMARY
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %s, first known after %0d edges, %0d bits checked, %0d errors",
               chain, length[chain], length[chain][0] ? "inverting" : "not inverting", first_known[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges at %0.1f ns", CHAINS, edges, 2 * HALF_PERIOD / 1ns);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
