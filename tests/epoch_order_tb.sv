// Directed test of the report order across epochs, at the ports of lorca_dfa.
//
// The interface notes (Match reports) state that a stream's match report
// leaves before any result of the stream two later on the same tag, which
// carries the same epoch; the plan (Streams, slots and order) holds that
// stream's first beat at ingress while its slot holds anything of that epoch:
// a queued beat, a byte in the loop, or a match request whose report has not
// left.
//
// Each case sends, on one tag, a stream A whose only accepting byte is its
// last, a stream B and a stream C, one beat each and back to back, with the
// match link held low and the result links ready. A's earlier bytes leave
// no match request, so while A's last byte is in the loop that byte is all
// the slot holds of A's epoch. C must wait at ingress until A's report has
// left; it may not be placed behind B while A's last byte is still walking.
// The case then checks that B's results left during the stall and A's report
// did not (so the window was reached), releases the match link, and checks
// every result and report against the reference model, in order. Cases run
// for A in either epoch and with C sent 0 to 60 cycles after B, so that C's
// first beat meets A's last byte before, in and after the loop.
//
// Report lines begin with EPOCH; the last is EPOCH ORDER PASS or
// EPOCH ORDER FAIL.
`timescale 1ns / 1ps
`ifndef LORCA_LANES
`define LORCA_LANES 3
`endif

module epoch_order_tb;

  import dfa_model_pkg::*;
  import lorca_tb_pkg::*;

  localparam int LANES = `LORCA_LANES;
  localparam int STALL_CYCLES = 400;
  localparam int DRAIN_LIMIT = 4000;

  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_CTRL = 16'h004;
  localparam bit [15:0] REG_STATUS = 16'h008;
  localparam bit [15:0] REG_RULE_CMD = 16'h020;
  localparam bit [15:0] REG_RULE_WDATA0 = 16'h024;
  localparam int RULE_BUSY = 1;

  // CLOCKS
  real period_ns = 1.0;
  real pclk_ns = 4.1;
  real drive_ns = 0.25;
  real pdrive_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    drive_ns = period_ns / 4.0;
    pdrive_ns = pclk_ns / 4.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.37 * pclk_ns);
        forever #(pclk_ns / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // PORTS
  logic                    rst_n = 1'b0;
  logic                    presetn = 1'b0;
  logic                    s_axis_tvalid = 1'b0;
  wire                     s_axis_tready;
  logic [63:0]             s_axis_tdata = '0;
  logic [7:0]              s_axis_tkeep = '0;
  logic                    s_axis_tlast = 1'b0;
  logic [5:0]              s_axis_tid = '0;
  logic [12:0]             s_axis_tuser = '0;
  wire  [LANES-1:0]        m_result_valid;
  logic [LANES-1:0]        m_result_ready = '1;
  wire  [LANES*26-1:0]     m_result_data;
  wire                     m_match_valid;
  logic                    m_match_ready = 1'b1;
  wire  [142:0]            m_match_data;
  logic [15:0]             apb_paddr = '0;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [31:0]             apb_pwdata = '0;
  wire  [31:0]             apb_prdata;
  wire                     apb_pready;
  wire                     apb_pslverr;
  logic                    bist_start = 1'b0;
  wire                     bist_done;
  wire                     bist_pass;
  logic                    scan_en = 1'b0;
  logic                    scan_mode = 1'b0;
  logic [11:0]             scan_in = '0;
  wire  [11:0]             scan_out;

  lorca_dfa dut (.*);

  // BENCH STATE
  dfa_model   model;
  test_image  setup;
  prng        random;
  int         errors = 0;
  longint     cycle = 0;
  longint     results_seen = 0;
  longint     reports_seen = 0;
  string      case_name = "start-up";
  bit         trace = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("EPOCH FAIL: %0.1f ns: %s: %s", $realtime, case_name, text);
  endfunction

  function automatic string result_text(bit [25:0] data);
    return $sformatf("tag %0d epoch %0b last %0b accept %0b next %03h", data[25:20], data[19], data[18], data[12],
                     data[11:0]);
  endfunction

  initial begin
    #(2000000.0);
    fail("watchdog: still running after 2 ms");
    $display("EPOCH ORDER FAIL: watchdog");
    $finish;
  end

  // MONITOR
  // Samples at the falling edge what the design takes at the next rising edge.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      if ($isunknown({s_axis_tready, m_result_valid, m_match_valid}))
        fail("a handshake output is unknown");
      if (s_axis_tvalid && s_axis_tready) begin
        void'(model.take_beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tid, s_axis_tuser));
        if (trace) $display("EPOCH trace %0d: beat taken, tag %0d first %0b, stream %0d epoch %0b", cycle, s_axis_tid,
                            s_axis_tuser[12], model.stream[s_axis_tid], model.epoch[s_axis_tid]);
      end
      for (int i = 0; i < LANES; i++)
        if (m_result_valid[i] && m_result_ready[i]) check_result(i, m_result_data[26*i +: 26]);
      if (m_match_valid && m_match_ready) check_report(m_match_data);
    end
  end

  function automatic void check_result(int lane, bit [25:0] data);
    int tag = int'(data[25:20]);
    expected_result_t expected;
    results_seen++;
    if (model.results[tag].size() == 0) begin
      fail($sformatf("lane %0d: result with nothing expected on the tag: %s", lane, result_text(data)));
      return;
    end
    expected = model.results[tag].pop_front();
    if (data != expected.data)
      fail($sformatf("lane %0d stream %0d: expected %s, seen %s", lane, expected.stream, result_text(expected.data),
                     result_text(data)));
    if (model.reports[tag].size() > 0 && model.reports[tag][0].stream <= expected.stream - 2)
      fail($sformatf("lane %0d: a result of stream %0d on tag %0d left before the report of stream %0d, which has the same epoch: %s",
                     lane, expected.stream, tag, model.reports[tag][0].stream, result_text(data)));
  endfunction

  function automatic void check_report(bit [142:0] data);
    int tag = int'(data[142:137]);
    expected_report_t expected;
    reports_seen++;
    if (model.reports[tag].size() == 0) begin
      fail($sformatf("match report with nothing expected on tag %0d", tag));
      return;
    end
    expected = model.reports[tag].pop_front();
    if (data != expected.data)
      fail($sformatf("match report of stream %0d on tag %0d: tag %0d epoch %0b index %0d, expected epoch %0b index %0d",
                     expected.stream, tag, data[142:137], data[136], data[135:128], expected.data[136],
                     expected.data[135:128]));
  endfunction

  // APB
  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    int waits = 0;
    @(posedge pclk);
    #(pdrive_ns);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(pdrive_ns);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waits > 1000) begin
        fail($sformatf("APB access to %03h got no response", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(pdrive_ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("APB write %08h to %03h ended with an error", data, address));
  endtask

  // The core answers over APB once it has left reset.
  task automatic wait_core_ready();
    bit [31:0] data;
    bit error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_access(1'b0, REG_ID, '0, data, error);
      if (!error) begin
        if (data != 32'h1DFA0110 + LANES) fail($sformatf("ID reads %08h", data));
        return;
      end
    end
    fail("the core never left reset as seen over APB");
  endtask

  task automatic rule_write(input int target, input bit [7:0] address, input bit [127:0] data);
    int words = (target == TARGET_CLASS) ? 1 : (target == TARGET_NODE) ? 2 : 4;
    bit [31:0] status;
    bit error;
    for (int w = 0; w < words; w++) apb_write(REG_RULE_WDATA0 + 16'(4 * w), data[32*w +: 32]);
    apb_write(REG_RULE_CMD, {21'd0, 3'(target), address});
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_access(1'b0, REG_STATUS, '0, status, error);
      if (!error && !status[RULE_BUSY]) return;
    end
    fail($sformatf("RULE_BUSY never cleared after a write of target %0d entry %02h", target, address));
  endtask

  // The whole class map, and the node words, buckets and match lists that
  // the image reaches.
  task automatic load_image();
    for (int a = 0; a < 256; a++) rule_write(TARGET_CLASS, 8'(a), {96'd0, setup.image.class_map[a]});
    for (int a = 0; a < 256; a++)
      if (setup.builder.leaf_used[a]) begin
        rule_write(TARGET_LEAF_LO, 8'(a), setup.image.bucket[a][127:0]);
        rule_write(TARGET_LEAF_HI, 8'(a), setup.image.bucket[a][255:128]);
      end
    for (int a = 0; a < 256; a++)
      if (setup.builder.node_used[a]) rule_write(TARGET_NODE, 8'(a), {64'd0, setup.image.node[a]});
    for (int a = 0; a < 256; a++)
      if (setup.builder.list_used[a]) rule_write(TARGET_LIST, 8'(a), setup.image.match_list[a]);
  endtask

  // INGRESS
  // The caller stands a quarter period after a rising edge; the task returns
  // at the same point of the cycle after the edge that took the beat.
  task automatic next_cycles(input int count);
    if (count > 0) begin
      repeat (count) @(posedge clk);
      #(drive_ns);
    end
  endtask

  task automatic send_beat(input bit [63:0] data, input bit [7:0] keep, input bit last, input bit [5:0] tag,
                           input bit [12:0] user);
    int waits = 0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tid = tag;
    s_axis_tuser = user;
    forever begin
      @(negedge clk);
      if (s_axis_tready) break;
      if (++waits > DRAIN_LIMIT) begin
        fail($sformatf("a beat of tag %0d was never taken", tag));
        break;
      end
    end
    next_cycles(1);
    s_axis_tvalid = 1'b0;
  endtask

  // One beat that opens and closes a stream: the bytes from the start state,
  // each accepting or not as wanted.
  task automatic send_stream(input int tag, input bit [7:0] accepting);
    bit [11:0] start = setup.random_state(random);
    bit [11:0] state = start;
    bit [63:0] data;
    for (int b = 0; b < 8; b++) begin
      walk_t outcome;
      data[8*b +: 8] = setup.pick_byte(state, accepting[b] ? 1 : 0, random);
      outcome = setup.image.walk(state, data[8*b +: 8]);
      if (outcome.accept != accepting[b])
        fail($sformatf("no byte of state %03h with accept %0b", state, accepting[b]));
      state = outcome.next_state;
    end
    send_beat(data, 8'hFF, 1'b1, 6'(tag), {1'b1, start});
  endtask

  task automatic drain();
    int waited = 0;
    m_match_ready = 1'b1;
    while (model.pending_results() > 0 || model.pending_reports() > 0) begin
      next_cycles(1);
      if (++waited > DRAIN_LIMIT) begin
        fail($sformatf("results or reports still due:%s", model.pending_text()));
        return;
      end
    end
    next_cycles(20);
  endtask

  // CASE
  // tag: a tag of its own; a_epoch: the epoch that stream A takes; gap:
  // cycles between B's beat and C's.
  task automatic run_case(input int tag, input bit a_epoch, input int gap);
    int a_stream;
    case_name = $sformatf("A in epoch %0b, C %0d cycles after B", a_epoch, gap);
    // a one-byte stream first where the tag would give A the other epoch
    if (model.epoch[tag] == a_epoch) begin
      bit [11:0] state = setup.random_state(random);
      bit [7:0] value = setup.pick_byte(state, 0, random);
      send_beat({56'd0, value}, 8'h01, 1'b1, 6'(tag), {1'b1, state});
      drain();
    end
    m_match_ready = 1'b0;
    send_stream(tag, 8'h80);
    a_stream = model.stream[tag];
    if (model.epoch[tag] != a_epoch) fail("stream A took the other epoch");
    send_stream(tag, 8'h00);
    next_cycles(gap);
    send_stream(tag, 8'h00);
    next_cycles(STALL_CYCLES);
    // the window was reached: B's results left, A's report waits
    if (model.reports[tag].size() != 1 || model.reports[tag][0].stream != a_stream)
      fail($sformatf("%0d reports due on the tag at the end of the stall, expected A's one", model.reports[tag].size()));
    if (model.results[tag].size() > 0 && model.results[tag][0].stream <= a_stream + 1)
      fail($sformatf("results of stream %0d still due at the end of the stall", model.results[tag][0].stream));
    drain();
    $display("EPOCH case %s: done, %0d errors so far", case_name, errors);
  endtask

  // MAIN
  initial begin
    static int tag = 8;
    trace = $test$plusargs("trace");
    random = new(5);
    setup = new();
    if (!setup.make(1)) begin
      $display("EPOCH ORDER FAIL: no test image: %s", setup.builder.problem);
      $finish;
    end
    begin
      static dfa_image engine_image = new();
      engine_image.copy_from(setup.image);
      model = new(engine_image);
    end

    repeat (20) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    #(pdrive_ns);
    presetn = 1'b1;
    wait_core_ready();
    load_image();
    apb_write(REG_CTRL, 32'd1);
    next_cycles(1);

    for (int e = 1; e >= 0; e--)
      for (int gap = 0; gap <= 60; gap += 4) begin
        run_case(tag, 1'(e), gap);
        tag = (tag + 1) % 64;
      end

    case_name = "end";
    $display("EPOCH %0d results and %0d reports checked, %0.1f ns", results_seen, reports_seen, $realtime);
    if (errors == 0) $display("EPOCH ORDER PASS");
    else $display("EPOCH ORDER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
