// Self-checking top-level testbench of the scan engine.
`timescale 1ns / 1ps

// The clock periods and the watchdog come from plusargs, so their delays are
// not constants. The BIST pin is still written with nonblocking assignments
// at the edge.
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

// Inputs change a quarter clk period after the edge that the test waits on,
// in a process of their own, so the caller stays on the edge. Verilator runs
// a nonblocking write in a task as a blocking one, which at the edge races
// the design's registers, and at the falling edge it would race the monitor.
// The lane count follows the design's define, as the RTL's does.
`ifndef LORCA_LANES
`define LORCA_LANES 3
`endif

`define DRIVE(target, value) fork #(drive_ns) target = value; join_none

module lorca_dfa_tb;

  import dfa_model_pkg::*;
  import lorca_tb_pkg::*;

  localparam int LANES = `LORCA_LANES;
  localparam int PASS_LIMIT = 8;
  localparam int MACROS = 4 * LANES + 2;
  localparam int STRETCH = 64;

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_CTRL = 16'h004;
  localparam bit [15:0] REG_STATUS = 16'h008;
  localparam bit [15:0] REG_BIST_CMD = 16'h00C;
  localparam bit [15:0] REG_BIST_FAIL = 16'h010;
  localparam bit [15:0] REG_RULE_CMD = 16'h020;
  localparam bit [15:0] REG_RULE_WDATA0 = 16'h024;
  localparam bit [15:0] REG_RULE_RDATA = 16'h034;
  localparam bit [15:0] REG_CNT_BEATS = 16'h040;
  localparam bit [15:0] REG_CNT_RESULTS = 16'h044;
  localparam bit [15:0] REG_CNT_MATCHES = 16'h048;
  localparam bit [15:0] REG_CNT_NOSTART = 16'h04C;
  localparam bit [15:0] REG_CNT_TRUNC = 16'h050;
  localparam bit [15:0] REG_CNT_NULL = 16'h054;
  localparam bit [15:0] REG_CNT_MISS = 16'h058;
  localparam bit [31:0] ID_VALUE = 32'h1DFA0110 + LANES;

  localparam int IDLE = 0;
  localparam int RULE_BUSY = 1;
  localparam int BIST_BUSY = 2;
  localparam int BIST_DONE = 3;
  localparam int BIST_PASS = 4;
  localparam int BIST_REFUSED = 5;
  localparam int RULE_REJECTED = 6;

  // CLOCKS
  real period_ns = 1.0;
  real pclk_ns = 10.0;
  real drive_ns = 0.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // PORTS
  logic                    rst_n = 1'b0;
  logic                    presetn = 1'b0;
  logic                    s_axis_tvalid = 1'b0;
  logic                    s_axis_tready;
  logic [63:0]             s_axis_tdata = '0;
  logic [7:0]              s_axis_tkeep = '0;
  logic                    s_axis_tlast = 1'b0;
  logic [5:0]              s_axis_tid = '0;
  logic [12:0]             s_axis_tuser = '0;
  logic [LANES-1:0]        m_result_valid;
  logic [LANES-1:0]        m_result_ready = '0;
  logic [LANES*26-1:0]     m_result_data;
  logic                    m_match_valid;
  logic                    m_match_ready = 1'b0;
  logic [142:0]            m_match_data;
  logic [15:0]             apb_paddr = '0;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    bist_start = 1'b0;
  logic                    bist_done;
  logic                    bist_pass;
  logic                    scan_en = 1'b0;
  logic                    scan_mode = 1'b0;
  logic [11:0]             scan_in = '0;
  logic [11:0]             scan_out;

  lorca_dfa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tuser   (s_axis_tuser),
    .m_result_valid (m_result_valid),
    .m_result_ready (m_result_ready),
    .m_result_data  (m_result_data),
    .m_match_valid  (m_match_valid),
    .m_match_ready  (m_match_ready),
    .m_match_data   (m_match_data),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string      test_name = "workload";
  int         seed = 1;
  bit         trace = 1'b0;
  int         errors = 0;
  longint     cycle = 0;
  longint     pcycle = 0;
  real        watchdog_ns = 400000.0;

  dfa_model   model;
  test_image  setup;
  prng        random;
  prng        ready_random;

  // observed since the last core reset or counter clear
  longint     seen_results = 0;
  longint     seen_reports = 0;
  longint     total_results = 0;
  longint     total_reports = 0;
  longint     total_beats = 0;
  longint     lane_results[LANES] = '{default: 0};

  // per tag
  int         beats_done[64] = '{default: 0};
  int         last_lane[64] = '{default: -1};
  longint     accept_cycle[64] = '{default: 0};
  bit         arm_on_accept[64] = '{default: 1'b0};
  bit         armed[64] = '{default: 1'b0};
  longint     armed_cycle[64] = '{default: 0};
  longint     latency_seen[64] = '{default: -1};
  int         latency_lane[64] = '{default: -1};
  longint     last_transfer[64] = '{default: -1};
  int         loop_tag = -1;
  longint     loop_gap_max = 0;

  // egress backpressure, in percent of cycles with ready high
  int         result_ready_pct[LANES] = '{default: 100};
  int         match_ready_pct = 100;

  // link stability
  bit [LANES-1:0] held_valid = '0;
  bit [25:0]  held_data[LANES] = '{default: '0};
  bit         match_held = 1'b0;
  bit [142:0] match_held_data = '0;

  // core reset tracking, in clk edges
  bit         rst_n_seen = 1'b1;
  longint     reset_fall = 0;
  longint     reset_rise = -1;
  bit         presetn_seen = 1'b1;
  bit         bist_done_seen = 1'b0;
  longint     bist_done_fall = 0;
  longint     apb_reset_fall = 0;

  // a rule write that changes the flags of one rule while traffic runs
  bit         flags_window = 1'b0;
  bit [7:0]   window_leaf = '0;
  int         window_rule = 0;
  bit [1:0]   window_flags = '0;
  bit [LANES-1:0] window_switched = '0;
  int         window_new_seen = 0;
  int         rule_hits[1024] = '{default: 0};  // results won by rule k of bucket b, at 4*b+k

  // semantic check of the directed case
  bit         tcam_mode = 1'b0;
  bit [7:0]   tcam_result_header[64][$];
  bit [7:0]   tcam_report_header[64][$];
  int         tcam_reports = 0;

  // feed window and the one-beat stream it slips in
  bit         feed_measure = 1'b1;
  real        feed_from_ns = 0.0;
  real        feed_to_ns = 0.0;
  int         inject_tag = -1;
  bit         history_on = 1'b0;
  longint     accept_history[$];

  // drivers
  bit         send_abort = 1'b0;
  bit         apb_abort = 1'b0;
  bit [31:0]  staging[4] = '{default: '0};
  real        last_rule_cmd_ns = -1000.0;
  longint     apb_accesses = 0;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string result_text(bit [25:0] data);
    return $sformatf("tag %0d epoch %0b last %0b flags %0d rule %0d miss %0b accept %0b next %03h",
                     data[25:20], data[19], data[18], data[17:16], data[15:14], data[13], data[12], data[11:0]);
  endfunction

  function automatic string report_text(bit [142:0] data);
    return $sformatf("tag %0d epoch %0b index %0d list %032h", data[142:137], data[136], data[135:128], data[127:0]);
  endfunction

  // CLOCKS AND WATCHDOG
  real        clk_rise_ns = -1.0;
  bit         pclk_follows_clk = 1'b0;  // scan mode clocks the APB domain from clk

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    drive_ns = period_ns / 4.0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
        if (clk) clk_rise_ns = $realtime;
        if (pclk_follows_clk) pclk = clk;
      end
      begin
        #(0.37 * pclk_ns);
        forever begin
          #(pclk_ns / 2.0);
          if (!pclk_follows_clk) pclk = ~pclk;
        end
      end
    join_none
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // EGRESS READY
  always @(posedge clk) begin
    // a negative share leaves the lane's ready to the test
    for (int i = 0; i < LANES; i++)
      if (result_ready_pct[i] >= 0)
        m_result_ready[i] <= (result_ready_pct[i] >= 100) ? 1'b1 :
                             (result_ready_pct[i] == 0) ? 1'b0 : (ready_random.below(100) < result_ready_pct[i]);
    m_match_ready <= (match_ready_pct >= 100) ? 1'b1 :
                     (match_ready_pct <= 0) ? 1'b0 : (ready_random.below(100) < match_ready_pct);
  end

  task automatic all_ready(int percent);
    for (int i = 0; i < LANES; i++) result_ready_pct[i] = percent;
    match_ready_pct = percent;
  endtask

  // MONITOR
  // The bench drives on the rising edge and samples in the middle of the
  // cycle, on the falling edge, where it sees what the design takes at the
  // next rising edge. Simulators differ in what a process woken by the
  // rising edge itself sees. A transfer counts in the cycle of its sample.
  always @(negedge clk) begin
    cycle = cycle + 1;
    monitor_edge();
  end

  function automatic void flush_model();
    model.reset();
    seen_results = 0;
    seen_reports = 0;
    held_valid = '0;
    match_held = 1'b0;
    for (int w = 0; w < 4; w++) staging[w] = '0;
    for (int t = 0; t < 64; t++) begin
      armed[t] = 1'b0;
      tcam_result_header[t].delete();
      tcam_report_header[t].delete();
    end
  endfunction

  function automatic bit outputs_quiet();
    return !s_axis_tready && m_result_valid == '0 && !m_match_valid && !bist_done && !bist_pass;
  endfunction

  function automatic void monitor_edge();
    bit quiet;
    bit early;

    if (rst_n_seen && !rst_n) reset_fall = cycle;
    if (!rst_n_seen && rst_n) reset_rise = cycle;
    rst_n_seen = rst_n;
    // the first three edges after rst_n falls may still show the old outputs
    early = !rst_n && (cycle - reset_fall < 3);
    quiet = (!rst_n && !early) || (rst_n && reset_rise > reset_fall && cycle - reset_rise <= longint'(STRETCH));
    if (!rst_n && cycle - reset_fall == 3) flush_model();
    if (quiet && !outputs_quiet())
      fail($sformatf("outputs not low in core reset: tready %0b result_valid %b match_valid %0b bist_done %0b bist_pass %0b",
                     s_axis_tready, m_result_valid, m_match_valid, bist_done, bist_pass));
    if (early || quiet) begin
      held_valid = '0;
      match_held = 1'b0;
      return;
    end

    if ($isunknown({s_axis_tready, m_result_valid, m_match_valid, bist_done, bist_pass}))
      fail("a handshake output is unknown");
    if (bist_done_seen && !bist_done) bist_done_fall = cycle;
    bist_done_seen = bist_done;

    // ingress
    if (trace && s_axis_tvalid) $display("TRACE %0d: tvalid tready %0b tid %0d user %04h", cycle, s_axis_tready, s_axis_tid, s_axis_tuser);
    if (s_axis_tvalid && s_axis_tready) take_beat();

    // results
    for (int i = 0; i < LANES; i++) begin
      bit [25:0] data = m_result_data[26*i +: 26];
      if (held_valid[i] && (!m_result_valid[i] || data != held_data[i]))
        fail($sformatf("lane %0d result changed before its transfer: held %s, now valid %0b %s",
                       i, result_text(held_data[i]), m_result_valid[i], result_text(data)));
      if (m_result_valid[i]) begin
        int tag = int'(data[25:20]);
        if (armed[tag]) begin
          armed[tag] = 1'b0;
          latency_seen[tag] = cycle - armed_cycle[tag];
          latency_lane[tag] = i;
        end
        if (m_result_ready[i]) check_result(i, data);
      end
      held_valid[i] = m_result_valid[i] && !m_result_ready[i];
      held_data[i] = data;
    end

    // reports
    if (match_held && (!m_match_valid || m_match_data != match_held_data))
      fail($sformatf("match report changed before its transfer: held %s, now valid %0b %s",
                     report_text(match_held_data), m_match_valid, report_text(m_match_data)));
    if (m_match_valid && m_match_ready) check_report(m_match_data);
    match_held = m_match_valid && !m_match_ready;
    match_held_data = m_match_data;
  endfunction

  function automatic void take_beat();
    int walked;
    int tag = int'(s_axis_tid);
    walked = model.take_beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tid, s_axis_tuser);
    total_beats++;
    accept_cycle[tag] = cycle;
    if (arm_on_accept[tag]) begin
      arm_on_accept[tag] = 1'b0;
      armed[tag] = 1'b1;
      armed_cycle[tag] = cycle;
    end
    if (history_on) accept_history.push_back(cycle);
    if (tcam_mode && walked == 1 && s_axis_tuser[12] && s_axis_tuser[11:0] == tcam_example_pkg::STATE) begin
      bit [7:0] header = s_axis_tdata[7:0];
      tcam_result_header[tag].push_back(header);
      if (tcam_example_pkg::matched(header) != 0) tcam_report_header[tag].push_back(header);
    end
  endfunction

  function automatic void check_result(int lane, bit [25:0] data);
    int tag = int'(data[25:20]);
    expected_result_t expected;
    seen_results++;
    total_results++;
    lane_results[lane]++;
    if (model.results[tag].size() == 0) begin
      fail($sformatf("lane %0d: result with nothing expected on the tag: %s", lane, result_text(data)));
      return;
    end
    expected = model.results[tag].pop_front();
    if (data != expected.data) begin
      bit only_flags = (data & ~26'h30000) == (expected.data & ~26'h30000);
      bit window_rule_hit = flags_window && expected.hit && expected.leaf == window_leaf &&
                            expected.data[15:14] == 2'(window_rule);
      if (window_rule_hit && only_flags && data[17:16] == window_flags) begin
        window_switched[lane] = 1'b1;
        window_new_seen++;
      end else begin
        fail($sformatf("lane %0d stream %0d beat %0d: expected %s, seen %s", lane, expected.stream, expected.beat,
                       result_text(expected.data), result_text(data)));
      end
    end else if (flags_window && window_switched[lane] && expected.hit && expected.leaf == window_leaf &&
                 expected.data[15:14] == 2'(window_rule) && expected.data[17:16] != window_flags) begin
      fail($sformatf("lane %0d: a byte issued after one that saw the new rule shows the old flags: %s",
                     lane, result_text(data)));
    end
    if (model.reports[tag].size() > 0 && model.reports[tag][0].stream <= expected.stream - 2)
      fail($sformatf("lane %0d: result of stream %0d on tag %0d left before a report of stream %0d (same epoch): %s",
                     lane, expected.stream, tag, model.reports[tag][0].stream, result_text(data)));
    if (loop_tag == tag && last_transfer[tag] >= 0 && cycle - last_transfer[tag] > loop_gap_max)
      loop_gap_max = cycle - last_transfer[tag];
    last_transfer[tag] = cycle;
    last_lane[tag] = lane;
    if (expected.beat_end) beats_done[tag]++;
    if (expected.hit) rule_hits[4 * int'(expected.leaf) + int'(expected.data[15:14])]++;

    if (tcam_mode) begin
      bit [7:0] header;
      bit [127:0] list;
      if (tcam_result_header[tag].size() == 0) begin
        fail($sformatf("directed case: result with no header pending on tag %0d", tag));
        return;
      end
      header = tcam_result_header[tag].pop_front();
      list = tcam_example_pkg::matched(header);
      if (data[12] != (list != 0))
        fail($sformatf("directed case: header %08b accept %0b, the rules give list %0h", header, data[12], list));
      if (list != 0) begin
        int first = 0;
        for (int r = 2; r >= 0; r--) if (list[r]) first = r + 1;
        if (data[17:16] != 2'(first))
          fail($sformatf("directed case: header %08b won by rule %0d, the first matching rule is %0d",
                         header, data[17:16], first));
      end
    end
  endfunction

  function automatic void check_report(bit [142:0] data);
    int tag = int'(data[142:137]);
    expected_report_t expected;
    seen_reports++;
    total_reports++;
    if (model.reports[tag].size() == 0) begin
      fail($sformatf("match report with nothing expected on the tag: %s", report_text(data)));
      return;
    end
    expected = model.reports[tag].pop_front();
    if (data != expected.data)
      fail($sformatf("match report of stream %0d: expected %s, seen %s", expected.stream,
                     report_text(expected.data), report_text(data)));
    if (tcam_mode) begin
      bit [7:0] header;
      if (tcam_report_header[tag].size() == 0) begin
        fail($sformatf("directed case: report with no header pending on tag %0d", tag));
        return;
      end
      header = tcam_report_header[tag].pop_front();
      if (data[127:0] != tcam_example_pkg::matched(header))
        fail($sformatf("directed case: header %08b reports list %0h, the rules give %0h", header, data[127:0],
                       tcam_example_pkg::matched(header)));
      tcam_reports++;
    end
  endfunction

  // APB MONITOR
  always @(negedge pclk) begin
    pcycle = pcycle + 1;
    if (presetn_seen && !presetn) apb_reset_fall = pcycle;
    presetn_seen = presetn;
    if (!presetn && pcycle - apb_reset_fall >= 3 && apb_pready === 1'b1)
      fail("apb_pready high during the APB reset");
    if (presetn && !(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata !== 32'd0)
      fail($sformatf("apb_prdata %08h outside the completion of a read (psel %0b penable %0b pwrite %0b pready %0b)",
                     apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_pready));
  end

  // APB MASTER CHECK
  // The protocol of the driven pins, and the place of each completion in its
  // stretch of PSEL high. The protocol check is off unless a test sets
  // apb_watch, because an access cut by the APB reset or an abort breaks the
  // protocol on purpose.
  bit         apb_watch = 1'b0;
  longint     apb_completions = 0;
  int         apb_run = 0;            // completions since PSEL was last low
  int         apb_seen_run = 0;       // of the last completion
  bit [15:0]  apb_seen_address = '0;
  bit         apb_seen_write = 1'b0;
  int         apb_seen_waits = 0;
  int         apb_waits = 0;
  bit [2:0]   apb_phase_seen = '0;    // psel, penable and completion in the last cycle
  bit [48:0]  apb_fields_seen = '0;

  always @(negedge pclk) begin
    bit [48:0] fields;
    fields = {apb_paddr, apb_pwrite, apb_pwdata};
    if (!presetn) begin
      apb_run = 0;
      apb_phase_seen = '0;
    end else begin
      if (apb_watch) begin
        if (apb_phase_seen[2] && !apb_phase_seen[0] && !(apb_psel && apb_penable && fields == apb_fields_seen))
          fail($sformatf("APB master: %s phase of %03h not followed by the same access (psel %0b penable %0b)",
                         apb_phase_seen[1] ? "wait" : "setup", apb_fields_seen[48:33], apb_psel, apb_penable));
        if ((!apb_phase_seen[2] || apb_phase_seen[0]) && apb_psel && apb_penable)
          fail($sformatf("APB master: access phase of %03h without a setup phase", apb_paddr));
      end
      if (!apb_psel) apb_run = 0;
      if (apb_psel && apb_penable && !apb_pready) apb_waits++;
      if (apb_psel && apb_penable && apb_pready) begin
        apb_completions++;
        apb_seen_run = apb_run;
        apb_seen_address = apb_paddr;
        apb_seen_write = apb_pwrite;
        apb_seen_waits = apb_waits;
        apb_run++;
      end
      if (!apb_psel || !apb_penable || apb_pready) apb_waits = 0;
      apb_phase_seen = {apb_psel, apb_penable, apb_psel && apb_penable && apb_pready};
    end
    apb_fields_seen = fields;
  end

  // APB DRIVER
  // One process runs the protocol and tests hand it requests, so that the
  // access code stands once in the compiled bench. A chained request keeps
  // PSEL high and has its setup phase in the cycle after the last PREADY. It
  // must come in the time step in which the access before it returns.
  bit         apb_request = 1'b0;
  bit         apb_request_chained = 1'b0;
  bit         apb_request_write = 1'b0;
  bit [15:0]  apb_request_address = '0;
  bit [31:0]  apb_request_wdata = '0;
  bit [31:0]  apb_reply_data = '0;
  bit         apb_reply_error = 1'b0;
  bit         apb_reply_done = 1'b0;
  real        apb_setup_ns = 0.0;
  real        apb_end_ns = 0.0;

  initial begin
    bit held;
    held = 1'b0;
    forever begin
      int waits;
      if (!held) begin
        wait (apb_request);
        if (apb_request_chained)
          fail($sformatf("APB %s of %03h chained, but PSEL is already low", apb_request_write ? "write" : "read",
                         apb_request_address));
        @(posedge pclk);
        apb_setup_ns = $realtime;
        fork
          #(drive_ns) begin
            apb_paddr = apb_request_address;
            apb_pwrite = apb_request_write;
            apb_pwdata = apb_request_wdata;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
          end
        join_none
      end
      waits = 0;
      apb_reply_data = '0;
      apb_reply_error = 1'b0;
      apb_reply_done = 1'b0;
      @(posedge pclk);
      `DRIVE(apb_penable, 1'b1);
      forever begin
        @(negedge pclk);
        if (!presetn || apb_abort) break;
        if (apb_pready) begin
          apb_reply_done = 1'b1;
          apb_reply_data = apb_prdata;
          apb_reply_error = apb_pslverr;
          break;
        end
        if (++waits > 2000) begin
          fail($sformatf("APB %s of %03h got no response", apb_request_write ? "write" : "read", apb_request_address));
          break;
        end
      end
      @(posedge pclk);
      apb_end_ns = $realtime;
      apb_accesses++;
      apb_request = 1'b0;
      // The driver waits out the quarter period itself instead of forking,
      // because whether PSEL stays high depends on a request that the caller
      // makes only once it has this reply.
      #(drive_ns);
      held = apb_request && apb_request_chained && apb_reply_done;
      if (held) begin
        apb_setup_ns = apb_end_ns;
        apb_paddr = apb_request_address;
        apb_pwrite = apb_request_write;
        apb_pwdata = apb_request_wdata;
        apb_penable = 1'b0;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
      end
    end
  end

  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit done, input bit chained = 1'b0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_chained = chained;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_reply_data;
    error = apb_reply_error;
    done = apb_reply_done;
  endtask

  task automatic apb_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error, done;
    apb_access(1'b1, address, data, rdata, error, done);
    if (!done || error) fail($sformatf("APB write %08h to %03h: done %0b error %0b", data, address, done, error));
  endtask

  task automatic apb_read(input bit [15:0] address, output bit [31:0] data);
    bit error, done;
    apb_access(1'b0, address, '0, data, error, done);
    if (!done || error) fail($sformatf("APB read of %03h: done %0b error %0b", address, done, error));
  endtask

  task automatic apb_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(input bit write, input bit [15:0] address, input bit [31:0] wdata, input string what);
    bit [31:0] rdata;
    bit error, done;
    apb_access(write, address, wdata, rdata, error, done);
    if (!done || !error) fail($sformatf("%s: %s of %03h ended done %0b error %0b, expected an error", what,
                                        write ? "write" : "read", address, done, error));
    if (!write && rdata != 0) fail($sformatf("%s: read with an error returned %08h", what, rdata));
  endtask

  task automatic read_status(output bit [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  // Waits until the APB side sees the core out of reset.
  task automatic wait_core_ready();
    bit [31:0] data;
    bit error, done;
    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_access(1'b0, REG_ID, '0, data, error, done);
      if (done && !error) begin
        if (data != ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
        return;
      end
    end
    fail("the core never left reset as seen over APB");
  endtask

  task automatic wait_idle(input string what);
    bit [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_status(status);
      if (status[IDLE]) return;
    end
    fail($sformatf("%s: STATUS.IDLE never set (STATUS %02h, tready %0b, result_valid %b, match_valid %0b)", what,
                   status, s_axis_tready, m_result_valid, m_match_valid));
  endtask

  // RULE ACCESS
  function automatic bit [31:0] rule_cmd(bit [7:0] address, int target, bit read, int word, int lane);
    return {13'd0, 3'(lane), 2'(word), 1'b0, read, 1'b0, 3'(target), address};
  endfunction

  task automatic wait_rule_done(input string what);
    bit [31:0] status;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      read_status(status);
      if (!status[RULE_BUSY]) return;
    end
    fail($sformatf("%s: RULE_BUSY never cleared", what));
  endtask

  // Rule commands are spaced by at least 20 clk cycles, so that a class,
  // node or leaf write is done before the next one starts.
  task automatic rule_spacing();
    while ($realtime - last_rule_cmd_ns < 20.0 * period_ns) @(posedge pclk);
  endtask

  // Rule writes, reads and readbacks run in one process of their own, for
  // the same reason as the APB driver.
  int         rule_op = 0;  // 1 write, 2 read, 3 read back on every lane, 4 counters
  int         rule_op_target = 0;
  bit [7:0]   rule_op_address = '0;
  bit [127:0] rule_op_data = '0;
  int         rule_op_word = 0;
  int         rule_op_lane = 0;
  string      rule_op_what = "";
  bit [31:0]  rule_op_result = '0;

  task automatic serve_rule_write(input int target, input bit [7:0] address, input bit [127:0] data);
    int words = (target == TARGET_CLASS) ? 1 : (target == TARGET_NODE) ? 2 : 4;
    for (int w = 0; w < words; w++)
      if (staging[w] != data[32*w +: 32]) begin
        apb_write(REG_RULE_WDATA0 + 16'(4 * w), data[32*w +: 32]);
        staging[w] = data[32*w +: 32];
      end
    rule_spacing();
    apb_write(REG_RULE_CMD, rule_cmd(address, target, 1'b0, 0, 0));
    last_rule_cmd_ns = $realtime;
    model.image.write_entry(target, address, data);
    if (target == TARGET_LIST) wait_rule_done("match-list write");
  endtask

  task automatic serve_rule_read(input int target, input bit [7:0] address, input int word, input int lane,
                                 output bit [31:0] data);
    rule_spacing();
    apb_write(REG_RULE_CMD, rule_cmd(address, target, 1'b1, word, lane));
    last_rule_cmd_ns = $realtime;
    wait_rule_done("rule read");
    apb_read(REG_RULE_RDATA, data);
  endtask

  initial begin
    forever begin
      wait (rule_op != 0);
      case (rule_op)
        1: serve_rule_write(rule_op_target, rule_op_address, rule_op_data);
        2: serve_rule_read(rule_op_target, rule_op_address, rule_op_word, rule_op_lane, rule_op_result);
        4: begin
          apb_expect(REG_CNT_BEATS, 32'(model.beats), {rule_op_what, ": CNT_BEATS"});
          apb_expect(REG_CNT_RESULTS, 32'(seen_results), {rule_op_what, ": CNT_RESULTS"});
          apb_expect(REG_CNT_MATCHES, 32'(seen_reports), {rule_op_what, ": CNT_MATCHES"});
          apb_expect(REG_CNT_NOSTART, 32'(model.nostart), {rule_op_what, ": CNT_NOSTART"});
          apb_expect(REG_CNT_TRUNC, 32'(model.trunc), {rule_op_what, ": CNT_TRUNC"});
          apb_expect(REG_CNT_NULL, 32'(model.nulls), {rule_op_what, ": CNT_NULL"});
          apb_expect(REG_CNT_MISS, 32'(model.misses), {rule_op_what, ": CNT_MISS"});
        end
        default: begin
          int words;
          bit [127:0] expected;
          words = (rule_op_target == TARGET_CLASS) ? 1 : (rule_op_target == TARGET_NODE) ? 2 : 4;
          expected = model.image.read_entry(rule_op_target, rule_op_address);
          for (int lane = 0; lane < LANES; lane++)
            for (int w = 0; w < words; w++) begin
              bit [31:0] data;
              serve_rule_read(rule_op_target, rule_op_address, w, lane, data);
              if (data != expected[32*w +: 32])
                fail($sformatf("%s: target %0d entry %02h word %0d lane %0d reads %08h, expected %08h", rule_op_what,
                               rule_op_target, rule_op_address, w, lane, data, expected[32*w +: 32]));
            end
        end
      endcase
      rule_op = 0;
    end
  end

  task automatic rule_write(input int target, input bit [7:0] address, input bit [127:0] data);
    rule_op_target = target;
    rule_op_address = address;
    rule_op_data = data;
    rule_op = 1;
    wait (rule_op == 0);
  endtask

  task automatic rule_read(input int target, input bit [7:0] address, input int word, input int lane,
                           output bit [31:0] data);
    rule_op_target = target;
    rule_op_address = address;
    rule_op_word = word;
    rule_op_lane = lane;
    rule_op = 2;
    wait (rule_op == 0);
    data = rule_op_result;
  endtask

  task automatic rule_check(input int target, input bit [7:0] address, input string what);
    rule_op_target = target;
    rule_op_address = address;
    rule_op_what = what;
    rule_op = 3;
    wait (rule_op == 0);
  endtask

  // The whole class map, and the node words, buckets and match lists that
  // the test image reaches. Words are sorted so that staging is reused.
  task automatic load_image();
    int order[$];
    for (int a = 0; a < 256; a++) order.push_back(a);
    order.sort() with (setup.image.class_map[item]);
    foreach (order[i]) rule_write(TARGET_CLASS, 8'(order[i]), {96'd0, setup.image.class_map[order[i]]});
    for (int a = 0; a < 256; a++)
      if (setup.builder.leaf_used[a]) rule_write(TARGET_LEAF_LO, 8'(a), setup.image.bucket[a][127:0]);
    order.delete();
    for (int a = 0; a < 256; a++) if (setup.builder.leaf_used[a]) order.push_back(a);
    order.sort() with (setup.image.bucket[item][255:128] == 0);
    foreach (order[i]) rule_write(TARGET_LEAF_HI, 8'(order[i]), setup.image.bucket[order[i]][255:128]);
    for (int a = 0; a < 256; a++)
      if (setup.builder.node_used[a]) rule_write(TARGET_NODE, 8'(a), {64'd0, setup.image.node[a]});
    for (int a = 0; a < 256; a++)
      if (setup.builder.list_used[a]) rule_write(TARGET_LIST, 8'(a), setup.image.match_list[a]);
  endtask

  task automatic enable(input bit on);
    apb_write(REG_CTRL, {31'd0, on});
  endtask

  // INGRESS DRIVER
  // A request returns at the edge that takes the beat, so requests made back
  // to back give beats in consecutive cycles. A request made at a rising edge
  // is driven in that cycle, any other in the next.
  bit         axis_request = 1'b0;
  real        axis_request_ns = 0.0;
  bit         axis_taken = 1'b0;
  bit [63:0]  axis_data = '0;
  bit [7:0]   axis_keep = '0;
  bit         axis_last = 1'b0;
  bit [5:0]   axis_tag = '0;
  bit [12:0]  axis_user = '0;

  initial begin
    forever begin
      @(posedge clk);
      if (axis_taken) begin
        axis_taken = 1'b0;
        axis_request = 1'b0;
      end
      #(drive_ns);
      s_axis_tvalid = axis_request && axis_request_ns <= clk_rise_ns;
      if (s_axis_tvalid) begin
        s_axis_tdata = axis_data;
        s_axis_tkeep = axis_keep;
        s_axis_tlast = axis_last;
        s_axis_tid = axis_tag;
        s_axis_tuser = axis_user;
      end
    end
  end

  always @(negedge clk) if (s_axis_tvalid && (s_axis_tready || send_abort)) axis_taken = 1'b1;

  task automatic send_beat(input bit [63:0] data, input bit [7:0] keep, input bit last, input bit [5:0] tag,
                           input bit [12:0] user);
    axis_data = data;
    axis_keep = keep;
    axis_last = last;
    axis_tag = tag;
    axis_user = user;
    axis_request_ns = $realtime;
    axis_request = 1'b1;
    wait (!axis_request);
  endtask

  // Bytes for a beat, chosen against the image so that the share of
  // accepting bytes can be set.
  task automatic make_bytes(inout bit [11:0] state, input bit [7:0] keep, input int accept_pct,
                            output bit [63:0] data);
    data = {random.next(), random.next()};
    for (int b = 0; b < 8; b++)
      if (keep[b]) begin
        int want = (accept_pct < 0) ? -1 : (random.below(100) < accept_pct) ? 1 : 0;
        walk_t outcome;
        data[8*b +: 8] = setup.pick_byte(state, want, random);
        outcome = model.image.walk(state, data[8*b +: 8]);
        state = outcome.next_state;
      end
  endtask

  task automatic send_stream_beat(input int tag, inout bit [11:0] state, input bit first, input bit last,
                                  input bit [7:0] keep, input int accept_pct);
    bit [63:0] data;
    bit [12:0] user;
    if (first) user = {1'b1, state};
    else user = {1'b0, 12'(random.next())};
    make_bytes(state, keep, accept_pct, data);
    send_beat(data, keep, last, 6'(tag), user);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Streams interleaved at the port, none more than two beats ahead of what
  // has come back. The rate is taken over the steady part: from the cycle
  // in which every stream has finished two beats to the cycle in which the
  // first stream has sent its last beat.
  task automatic feed(input int tags[$], input int beats_each, input int accept_pct, input bit open_first,
                      input bit close_last, output real rate, output longint window, output real report_rate);
    int sent[64];
    int base[64];
    bit [11:0] state[64];
    int rr = 0;
    longint start_cycle = -1;
    longint start_results = 0;
    longint start_reports = 0;
    longint end_cycle = -1;
    longint end_results = 0;
    longint end_reports = 0;
    foreach (tags[i]) begin
      sent[tags[i]] = 0;
      base[tags[i]] = beats_done[tags[i]];
      state[tags[i]] = open_first ? setup.random_state(random) : model.state[tags[i]];
    end
    forever begin
      int pick = -1;
      bit finished = 1'b1;
      bit steady = 1'b1;
      bit one_done = 1'b0;
      foreach (tags[k]) begin
        int t = tags[(rr + k) % tags.size()];
        if (sent[t] < beats_each) finished = 1'b0;
        else one_done = 1'b1;
        if (beats_done[t] - base[t] < 2) steady = 1'b0;
        if (pick < 0 && sent[t] < beats_each && sent[t] - (beats_done[t] - base[t]) < 2) begin
          pick = t;
          rr = (rr + k + 1) % tags.size();
        end
      end
      if (start_cycle < 0 && steady) begin
        start_cycle = cycle;
        start_results = total_results;
        start_reports = total_reports;
        feed_from_ns = $realtime;
      end
      if (start_cycle >= 0 && end_cycle < 0 && one_done) begin
        end_cycle = cycle;
        end_results = total_results;
        end_reports = total_reports;
        feed_to_ns = $realtime;
      end
      if (finished) break;
      if (inject_tag >= 0 && start_cycle >= 0) begin
        bit [11:0] lone;
        lone = setup.random_state(random);
        arm_on_accept[inject_tag] = 1'b1;
        send_stream_beat(inject_tag, lone, 1'b1, 1'b1, 8'hFF, 10);
        inject_tag = -1;
        continue;
      end
      if (pick < 0) begin
        @(posedge clk);
        continue;
      end
      send_stream_beat(pick, state[pick], open_first && sent[pick] == 0, close_last && sent[pick] == beats_each - 1,
                       8'hFF, accept_pct);
      sent[pick]++;
    end
    if (!feed_measure) begin
      rate = 0.0;
      report_rate = 0.0;
      window = 0;
    end else if (start_cycle < 0 || end_cycle <= start_cycle) begin
      fail("feed: no steady window");
      rate = 0.0;
      report_rate = 0.0;
      window = 0;
    end else begin
      window = end_cycle - start_cycle;
      rate = real'(end_results - start_results) / real'(window);
      report_rate = real'(end_reports - start_reports) / real'(window);
    end
  endtask

  // Waits until every expected result and report has left.
  task automatic drain(input string what);
    longint start = cycle;
    all_ready(100);
    while (model.pending_results() > 0 || model.pending_reports() > 0) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("%s: the engine stopped with results or reports due:%s", what, model.pending_text()));
        return;
      end
    end
    idle_cycles(40);
  endtask

  task automatic check_counters(input string what);
    rule_op_what = what;
    rule_op = 4;
    wait (rule_op == 0);
  endtask

  task automatic quiesce(input string what);
    drain(what);
    wait_idle(what);
    check_counters(what);
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    @(posedge clk);
    `DRIVE(rst_n, 1'b0);
    send_abort = 1'b1;
    repeat (cycles) @(posedge clk);
    `DRIVE(rst_n, 1'b1);
    @(posedge clk);
    send_abort = 1'b0;
  endtask

  task automatic start_engine();
    all_ready(100);
    wait_core_ready();
    load_image();
    enable(1'b1);
  endtask

  // TESTS
  `include "lorca_dfa_tests.svh"

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = run_watchdog(test_name);
    random = new(seed);
    ready_random = new(seed * 7 + 3);
    setup = new();
    if (!setup.make(1)) begin
      fail($sformatf("test image: %s", setup.builder.problem));
      $display("BENCH FAIL: no test image");
      $finish;
    end
    begin
      string problem;
      dfa_image engine_image;
      problem = tcam_example_pkg::check_order(setup.builder);
      if (problem != "") fail($sformatf("directed case order: %s", problem));
      engine_image = new();
      engine_image.copy_from(setup.image);
      model = new(engine_image);
    end
    $display("test %s seed %0d, image seed %0d", test_name, seed, setup.seed);

    // power-up: both resets low with the clocks running
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    `DRIVE(rst_n, 1'b1);
    @(posedge pclk);
    @(posedge pclk);
    `DRIVE(presetn, 1'b1);
    repeat (4) @(posedge pclk);

    run_tests(test_name);

    $display("%s: %0d beats, %0d results and %0d match reports checked, %0d APB accesses, %0.1f ns", test_name,
             total_beats, total_results, total_reports, apb_accesses, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on INITIALDLY */
