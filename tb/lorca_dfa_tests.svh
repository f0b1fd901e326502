  // TEST SELECTION
  function automatic real test_watchdog(string name);
    case (name)
      "workload": return 300000.0;
      "latency":  return 200000.0;
      "random":   return 400000.0;
      "streams":  return 600000.0;
      "resets":   return 600000.0;
      "bist":     return 800000.0;
      "apb":      return 600000.0;
      "apb_held": return 200000.0;
      "rates":    return 400000.0;
      "tcam":     return 300000.0;
      "scan":     return 300000.0;
      "rule_status": return 100000.0;
      default:    return 100000.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency":  test_latency();
      "random":   test_random();
      "streams":  test_streams();
      "resets":   test_resets();
      "bist":     test_bist();
      "apb":      test_apb();
      "apb_held": test_apb_held();
      "rates":    test_rates();
      "tcam":     test_tcam();
      "scan":     test_scan();
      "rule_status": test_rule_status();
      default:    fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests with commas between them, which then run
  // in turn, so that the bench stays within the sign-off's count of runs.
  function automatic void split_tests(input string names, output string list[$]);
    int start = 0;
    list.delete();
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic real run_watchdog(string names);
    string list[$];
    real total = 0.0;
    split_tests(names, list);
    foreach (list[i]) total += test_watchdog(list[i]);
    return total;
  endfunction

  task automatic run_tests(string names);
    string list[$];
    split_tests(names, list);
    foreach (list[i]) run_test(list[i]);
  endtask

  // RANDOM TRAFFIC
  // Streams on a pool of tags with random TKEEP, TLAST, truncations and
  // beats without a first flag. A beat with TKEEP zero is only sent inside
  // an open stream and never as a first or TLAST beat.
  bit traffic_stop = 1'b0;
  bit traffic_done = 1'b0;
  bit traffic_open[64] = '{default: 1'b0};
  bit [11:0] traffic_state[64] = '{default: '0};

  task automatic random_traffic(input int beats, input int tag_count, input int accept_pct, input bit shake_ready);
    traffic_done = 1'b0;
    for (int t = 0; t < 64; t++) traffic_open[t] = 1'b0;
    for (int n = 0; n < beats && !traffic_stop; n++) begin
      int tag = random.below(tag_count);
      bit first;
      bit last;
      bit [7:0] keep;
      int pick = random.below(100);
      if (shake_ready && n % 100 == 0) begin
        for (int i = 0; i < LANES; i++) result_ready_pct[i] = (random.below(4) == 0) ? 100 : 15 + random.below(80);
        match_ready_pct = (random.below(4) == 0) ? 100 : 15 + random.below(80);
      end
      if (!traffic_open[tag]) begin
        if (random.chance(5)) begin
          // no first flag on a closed tag: dropped
          bit [7:0] some = 8'(random.next());
          send_beat({random.next(), random.next()}, (some == 0) ? 8'h01 : some, random.chance(30), 6'(tag),
                    {1'b0, 12'(random.next())});
          continue;
        end
        first = 1'b1;
        traffic_state[tag] = setup.random_state(random);
      end else begin
        first = random.chance(6);
        if (first) traffic_state[tag] = setup.random_state(random);
      end
      last = random.chance(25);
      if (pick < 65) keep = 8'hFF;
      else if (pick < 95 || first || last) begin
        keep = 8'(random.next());
        if (keep == 0) keep = 8'h80;
      end else keep = 8'h00;
      if (keep == 0) begin
        send_beat({random.next(), random.next()}, 8'h00, 1'b0, 6'(tag), {1'b0, 12'(random.next())});
      end else begin
        send_stream_beat(tag, traffic_state[tag], first, last, keep, accept_pct);
        traffic_open[tag] = !last;
      end
      if (random.chance(15)) idle_cycles(random.below(5));
    end
    traffic_done = 1'b1;
  endtask

  task automatic wait_traffic();
    while (!traffic_done) @(posedge clk);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int tags[$];
    real rate, report_rate;
    longint window;
    start_engine();
    for (int t = 0; t < 6 * LANES; t++) tags.push_back(t);
    feed(tags, 40, 12, 1'b1, 1'b1, rate, window, report_rate);
    quiesce("workload");
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE bytes_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", window);
    $display("FIGURE window_from_ns %0.1f", feed_from_ns);
    $display("FIGURE window_to_ns %0.1f", feed_to_ns);
    $display("workload: %0.3f reports a cycle", report_rate);
    if (rate < LANES - 0.02)
      fail($sformatf("workload: %0.3f bytes a cycle with %0d streams, the plan states %0d", rate, 6 * LANES, LANES));
  endtask

  // LATENCY
  task automatic test_latency();
    longint worst = 0;
    longint loop_worst = 0;
    start_engine();
    for (int lane = 0; lane < LANES; lane++) begin
      int tag = 8 + lane;
      bit [11:0] state;
      longint start;
      // one bound slot on each lower lane sends the beat to this lane
      for (int h = 0; h < lane; h++) begin
        state = setup.random_state(random);
        send_stream_beat(40 + h, state, 1'b1, 1'b0, 8'hFF, 20);
        idle_cycles(3);
      end
      state = setup.random_state(random);
      latency_seen[tag] = -1;
      last_transfer[tag] = -1;
      loop_tag = tag;
      loop_gap_max = 0;
      arm_on_accept[tag] = 1'b1;
      start = cycle;
      send_stream_beat(tag, state, 1'b1, 1'b1, 8'hFF, 20);
      while (beats_done[tag] == 0 || model.results[tag].size() > 0) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          fail($sformatf("latency: no result for the beat on lane %0d", lane));
          break;
        end
      end
      loop_tag = -1;
      if (latency_seen[tag] < 0) fail($sformatf("latency: lane %0d result never seen", lane));
      if (latency_lane[tag] != lane)
        fail($sformatf("latency: the beat meant for lane %0d ran on lane %0d", lane, latency_lane[tag]));
      $display("latency: lane %0d first result after %0d cycles, loop %0d cycles", latency_lane[tag],
               latency_seen[tag], loop_gap_max);
      if (latency_seen[tag] > worst) worst = latency_seen[tag];
      if (loop_gap_max > loop_worst) loop_worst = loop_gap_max;
      drain("latency");
      wait_idle("latency");
      beats_done[tag] = 0;
    end

    // New streams in consecutive cycles, each bound to its own idle lane
    for (int k = 0; k < LANES; k++) begin
      latency_seen[16 + k] = -1;
      latency_lane[16 + k] = -1;
      arm_on_accept[16 + k] = 1'b1;
    end
    for (int k = 0; k < LANES; k++) begin
      bit [11:0] state;
      state = setup.random_state(random);
      send_stream_beat(16 + k, state, 1'b1, 1'b1, 8'hFF, 20);
    end
    begin
      longint start = cycle;
      for (int k = 0; k < LANES; k++) begin
        while (latency_seen[16 + k] < 0 && cycle - start < 2000) @(posedge clk);
        if (latency_seen[16 + k] < 0) fail($sformatf("latency: no result for back-to-back stream %0d", k));
        if (latency_lane[16 + k] != k)
          fail($sformatf("latency: back-to-back stream %0d ran on lane %0d, not on idle lane %0d", k,
                         latency_lane[16 + k], k));
        $display("latency: back-to-back stream %0d on lane %0d, first result after %0d cycles", k,
                 latency_lane[16 + k], latency_seen[16 + k]);
        if (latency_seen[16 + k] > worst) worst = latency_seen[16 + k];
      end
    end
    drain("latency");
    wait_idle("latency");
    check_counters("latency");
    $display("FIGURE port_latency_cycles %0d", worst);
    $display("FIGURE state_loop_cycles %0d", loop_worst);
    if (worst > 11) fail($sformatf("latency: %0d cycles from the west port to the east port, limit 11", worst));
    if (loop_worst > 6) fail($sformatf("latency: %0d cycles between bytes of one stream, limit 6", loop_worst));
  endtask

  // RANDOM
  task automatic test_random();
    start_engine();
    random_traffic(seed == 1 ? 700 : 900, seed == 1 ? 40 : 64, 30, 1'b1);
    quiesce("random");
  endtask

  // STREAMS
  // +part=NAME runs one part alone, for debugging
  task automatic test_streams();
    string part = "";
    void'($value$plusargs("part=%s", part));
    start_engine();
    if (part == "" || part == "two_lanes") streams_two_lanes();
    if (part == "" || part == "reused_tag") streams_reused_tag();
    if (part == "" || part == "drain_race") streams_drain_race();
    if (part == "" || part == "passing") streams_passing();
    if (part == "" || part == "waiting") streams_waiting_stream();
    if (part == "" || part == "epochs") streams_epoch_reports();
    if (part == "" || part == "epoch_sweep") streams_epoch_sweep();
    if (part == "" || part == "reuse_accept") streams_reuse_accept();
    quiesce("streams");
  endtask

  // 64 open streams, then the 6*LANES whose first beat ran on lanes 0 and 1
  // go active together.
  task automatic streams_two_lanes();
    int all_tags[$];
    int active[$];
    real rate, report_rate;
    longint window;
    for (int t = 0; t < 64; t++) all_tags.push_back(t);
    feed_measure = 1'b0;
    feed(all_tags, 1, 10, 1'b1, 1'b0, rate, window, report_rate);
    feed_measure = 1'b1;
    drain("streams: opening 64");
    wait_idle("streams: opening 64");
    for (int t = 0; t < 64 && active.size() < 6 * LANES; t++) if (last_lane[t] >= 0 && last_lane[t] <= 1) active.push_back(t);
    for (int t = 0; t < 64 && active.size() < 6 * LANES; t++) if (last_lane[t] > 1) active.push_back(t);
    feed(active, 24, 10, 1'b0, 1'b1, rate, window, report_rate);
    drain("streams: active streams");
    $display("FIGURE open64_bytes_per_cycle %0.3f", rate);
    if (rate < LANES - 0.02)
      fail($sformatf("streams: %0.3f bytes a cycle with %0d of 64 open streams active, the plan states %0d", rate,
                     6 * LANES, LANES));
  endtask

  // Four streams reuse one tag under backpressure, each first beat two
  // cycles after the TLAST beat before it, then one is truncated.
  task automatic streams_reused_tag();
    bit [11:0] state;
    all_ready(35);
    for (int s = 0; s < 4; s++) begin
      int beats = 2 + random.below(2);
      state = setup.random_state(random);
      for (int b = 0; b < beats; b++) begin
        bit [7:0] keep = random.chance(50) ? 8'hFF : 8'(random.next() | 1);
        send_stream_beat(9, state, b == 0, b == beats - 1, keep, 40);
      end
      idle_cycles(2);
    end
    state = setup.random_state(random);
    send_stream_beat(9, state, 1'b1, 1'b0, 8'hFF, 40);
    send_stream_beat(9, state, 1'b0, 1'b0, 8'h3C, 40);
    state = setup.random_state(random);
    send_stream_beat(9, state, 1'b1, 1'b1, 8'hFF, 40);
    drain("streams: reused tag");
  endtask

  // The stream's next beat lands in each cycle around the transfer of its
  // slot's last result, on the nearest and the farthest lane.
  task automatic streams_drain_race();
    int lanes[2] = '{0, LANES - 1};
    foreach (lanes[l]) begin
      int lane = lanes[l];
      for (int offset = -3; offset <= 6; offset++) begin
        int tag = 20;
        bit [11:0] state;
        longint start;
        all_ready(100);
        for (int h = 0; h < lane; h++) begin
          result_ready_pct[h] = 0;
          state = setup.random_state(random);
          send_stream_beat(50 + h, state, 1'b1, 1'b0, 8'hFF, 10);
          idle_cycles(3);
        end
        result_ready_pct[lane] = -1;
        @(posedge clk);
        `DRIVE(m_result_ready[lane], 1'b0);
        state = setup.random_state(random);
        send_stream_beat(tag, state, 1'b1, 1'b0, 8'hFF, 10);
        idle_cycles(90);
        @(negedge clk);
        if (!m_result_valid[lane] || m_result_data[26*lane+20 +: 6] != 6'(tag))
          fail($sformatf("streams: the stream meant for lane %0d is not at its head", lane));
        // the holders may go, the next beat can bind anywhere
        for (int h = 0; h < lane; h++) result_ready_pct[h] = 100;
        @(posedge clk);
        `DRIVE(m_result_ready[lane], 1'b1);
        // the eighth result leaves at the eighth edge from here
        repeat (8 + offset - 1) @(posedge clk);
        send_stream_beat(tag, state, 1'b0, 1'b1, 8'hFF, 10);
        start = cycle;
        while (model.results[tag].size() > 0) begin
          @(posedge clk);
          if (cycle - start > 2000) begin
            fail($sformatf("streams: lane %0d offset %0d: the beat at the drain was not walked", lane, offset));
            break;
          end
        end
        all_ready(100);
        drain("streams: drain race");
        wait_idle("streams: drain race");
      end
    end
  endtask

  // A stream whose link is stalled fills its slot, and its next beat waits
  // in the ingress buffer. A beat for another tag must pass it and reach
  // an idle lane within the port latency.
  task automatic streams_passing();
    bit [11:0] state;
    longint start;
    int tag = 31;
    all_ready(100);
    result_ready_pct[0] = 0;
    state = setup.random_state(random);
    for (int b = 0; b < 4; b++) send_stream_beat(30, state, b == 0, b == 3, 8'hFF, 10);
    idle_cycles(60);
    latency_seen[tag] = -1;
    arm_on_accept[tag] = 1'b1;
    state = setup.random_state(random);
    send_stream_beat(tag, state, 1'b1, 1'b1, 8'hFF, 10);
    start = cycle;
    while (latency_seen[tag] < 0 && cycle - start < 500) @(posedge clk);
    $display("FIGURE stalled_ahead_latency_cycles %0d", latency_seen[tag]);
    if (latency_seen[tag] < 0 || latency_seen[tag] > 11)
      fail($sformatf("streams: a beat behind a stalled beat of another tag took %0d cycles to the east port, limit 11",
                     latency_seen[tag]));
    if (latency_lane[tag] == 0) fail("streams: the passing beat went to the stalled lane");
    all_ready(100);
    drain("streams: passing");
    wait_idle("streams: passing");
  endtask

  // 6*LANES streams hold every slot and one more stream's one beat waits for one.
  // At most PASS_LIMIT beats may pass it, plus the one left waiting beside it.
  // Once placed, its first byte may wait up to five cycles for its turn in
  // the lane, so only beats taken 16 cycles or more before its first result
  // are surely taken while it waited.
  task automatic streams_waiting_stream();
    int tags[$];
    real rate, report_rate;
    longint window;
    int waiting = 40;
    int passed = 0;
    longint start;
    all_ready(100);
    for (int t = 0; t < 6 * LANES; t++) tags.push_back(t);
    history_on = 1'b1;
    accept_history.delete();
    inject_tag = waiting;
    latency_seen[waiting] = -1;
    feed(tags, 14, 10, 1'b1, 1'b1, rate, window, report_rate);
    history_on = 1'b0;
    start = cycle;
    while (latency_seen[waiting] < 0 && cycle - start < 5000) @(posedge clk);
    if (latency_seen[waiting] < 0) fail("streams: the waiting stream was never served");
    foreach (accept_history[i])
      if (accept_history[i] > accept_cycle[waiting] && accept_history[i] <= accept_cycle[waiting] + latency_seen[waiting] - 16)
        passed++;
    $display("FIGURE waiting_stream_cycles %0d", latency_seen[waiting]);
    $display("FIGURE waiting_stream_passed %0d", passed);
    if (passed > PASS_LIMIT + 1)
      fail($sformatf("streams: %0d beats were taken while a waiting beat had no slot, at most %0d may pass", passed,
                     PASS_LIMIT));
    drain("streams: waiting stream");
    wait_idle("streams: waiting stream");
  endtask

  // Three short streams on one tag with the match link stalled: the third
  // takes the first one's epoch and must wait until its reports have left.
  task automatic streams_epoch_reports();
    bit [11:0] state;
    int done_before;
    all_ready(100);
    match_ready_pct = 0;
    for (int s = 0; s < 3; s++) begin
      state = setup.random_state(random);
      send_stream_beat(50, state, 1'b1, 1'b1, 8'hFF, 100);
    end
    done_before = beats_done[51];
    state = setup.random_state(random);
    send_stream_beat(51, state, 1'b1, 1'b1, 8'hFF, 0);
    idle_cycles(300);
    if (beats_done[51] == done_before) fail("streams: a stream behind a held first beat was not served");
    match_ready_pct = 100;
    drain("streams: epochs");
    wait_idle("streams: epochs");
  endtask

  // Short streams on one tag, each first beat a set number of cycles after
  // the beat before it, with every byte accepting and both links pushed
  // back, so that each first beat meets the stream two before in a
  // different stage.
  task automatic streams_epoch_sweep();
    bit [11:0] state;
    for (int gap = 0; gap < 8; gap++) begin
      for (int i = 0; i < LANES; i++) result_ready_pct[i] = 40 + 8 * gap;
      match_ready_pct = 25 + 10 * gap;
      for (int s = 0; s < 5; s++) begin
        bit [7:0] keep = (s % 2 == 0) ? 8'h01 : 8'h81;
        state = setup.random_state(random);
        send_stream_beat(52, state, 1'b1, 1'b1, keep, 100);
        idle_cycles(gap);
      end
    end
    drain("streams: epoch sweep");
    wait_idle("streams: epoch sweep");
  endtask

  // A new stream on a tag whose slot has just taken the stream before it,
  // zero to three cycles after that stream's TLAST beat, and a stream of
  // another tag right behind it. The slot holds nothing of the epoch that the
  // new stream takes, so its first beat is placed at once and the ingress
  // never holds two beats. The pattern runs with the reused tag bound to
  // every slot in turn. One-byte streams hold the slots that bind before it
  // while the result links are stalled, and with no slot freed the n-th
  // binding goes to lane n % LANES, slot n / LANES.
  task automatic streams_reuse_accept();
    bit [11:0] state;
    for (int position = 0; position < 6 * LANES; position++) begin
      int lane = position % LANES;
      for (int gap = 0; gap < 4; gap++) begin
        int tag = 56 + 2 * gap;
        // no slot is left for the last position, so the other stream goes to the newest holder
        int other = (position < 6 * LANES - 1) ? tag + 1 : position - 1;

        // holders
        all_ready(100);
        for (int i = 0; i < LANES; i++) result_ready_pct[i] = 0;
        for (int h = 0; h < position; h++) begin
          last_lane[h] = -1;
          state = setup.random_state(random);
          send_stream_beat(h, state, 1'b1, 1'b1, 8'h01, 0);
          idle_cycles(1);
        end
        idle_cycles(8);

        // reuse
        last_lane[tag] = -1;
        history_on = 1'b1;
        accept_history.delete();
        state = setup.random_state(random);
        send_stream_beat(tag, state, 1'b1, 1'b1, 8'hFF, 10);
        idle_cycles(gap);
        state = setup.random_state(random);
        send_stream_beat(tag, state, 1'b1, 1'b1, 8'hFF, 10);
        state = setup.random_state(random);
        send_stream_beat(other, state, 1'b1, 1'b0, 8'hFF, 10);
        send_stream_beat(other, state, 1'b0, 1'b1, 8'hFF, 10);
        history_on = 1'b0;
        if (accept_history.size() != 4) begin
          fail($sformatf("streams: %0d of 4 beats taken behind a reused tag", accept_history.size()));
        end else begin
          for (int b = 1; b < 4; b++)
            if (accept_history[b] - accept_history[b - 1] != ((b == 1) ? gap + 1 : 1))
              fail($sformatf("streams: tag %0d on lane %0d slot %0d reused after %0d idle cycles: beat %0d taken %0d cycles after beat %0d, expected %0d",
                             tag, lane, position / LANES, gap, b, accept_history[b] - accept_history[b - 1], b - 1,
                             (b == 1) ? gap + 1 : 1));
        end
        drain("streams: reuse accept");
        wait_idle("streams: reuse accept");

        // placement
        if (last_lane[tag] != lane)
          fail($sformatf("streams: tag %0d meant for lane %0d slot %0d ran on lane %0d", tag, lane, position / LANES,
                         last_lane[tag]));
        for (int h = 0; h < position; h++)
          if (last_lane[h] != h % LANES)
            fail($sformatf("streams: holder %0d meant for lane %0d ran on lane %0d", h, h % LANES, last_lane[h]));
      end
    end
  endtask

  // RESETS
  task automatic test_resets();
    bit [31:0] data;
    bit error, done;
    bit [11:0] state;
    real rise_ns;
    start_engine();

    // core reset alone in mid-traffic, with tag 5 open
    traffic_stop = 1'b0;
    fork
      random_traffic(400, 32, 30, 1'b1);
    join_none
    idle_cycles(200);
    traffic_stop = 1'b1;
    wait_traffic();
    traffic_stop = 1'b0;
    state = setup.random_state(random);
    send_stream_beat(5, state, 1'b1, 1'b0, 8'hFF, 30);
    idle_cycles(4);
    if (model.pending_results() == 0) fail("resets: nothing in flight at the core reset");
    core_reset(12);
    rise_ns = $realtime;
    all_ready(100);
    // an access in the first cycle after rst_n rises finds the core in its stretch
    apb_access(1'b0, REG_ID, '0, data, error, done);
    if (!done || !error || data != 0)
      fail($sformatf("resets: access in the first cycle after the core reset: done %0b error %0b data %08h", done,
                     error, data));
    for (int attempt = 0; attempt < 100; attempt++) begin
      real begun = $realtime;
      apb_access(1'b0, REG_ID, '0, data, error, done);
      if (done && !error) begin
        if (begun < rise_ns + (STRETCH - 2) * period_ns)
          fail($sformatf("resets: an access begun %0.1f ns after rst_n rose was served inside the stretch",
                         begun - rise_ns));
        if (data != ID_VALUE) fail($sformatf("resets: ID reads %08h after the core reset", data));
        break;
      end
    end
    if (s_axis_tready) fail("resets: s_axis_tready high after a core reset with CTRL.EN clear");
    apb_expect(REG_CTRL, 0, "resets: CTRL after the core reset");
    check_counters("resets: after the core reset");

    // the first beat after the reset, without and with the first flag
    enable(1'b1);
    state = setup.random_state(random);
    send_stream_beat(5, state, 1'b0, 1'b0, 8'hFF, 30);
    send_stream_beat(6, state, 1'b0, 1'b1, 8'h0F, 30);
    state = setup.random_state(random);
    send_stream_beat(5, state, 1'b1, 1'b0, 8'hFF, 30);
    // a stream without TLAST, then a new first beat
    send_stream_beat(5, state, 1'b0, 1'b0, 8'hF0, 30);
    state = setup.random_state(random);
    send_stream_beat(5, state, 1'b1, 1'b1, 8'hFF, 30);
    quiesce("resets: first beats after the core reset");
    if (model.nostart != 2 || model.trunc != 1) fail("resets: the directed drops and truncation did not happen");

    // APB reset alone in mid-traffic, then an access in its first cycle after
    fork
      random_traffic(250, 24, 30, 1'b0);
    join_none
    idle_cycles(200);
    @(posedge pclk);
    `DRIVE(presetn, 1'b0);
    repeat (6) @(posedge pclk);
    `DRIVE(presetn, 1'b1);
    apb_access(1'b0, REG_ID, '0, data, error, done);
    if (!done || error || data != ID_VALUE)
      fail($sformatf("resets: access in the first cycle after the APB reset: done %0b error %0b data %08h", done,
                     error, data));
    wait_traffic();
    quiesce("resets: APB reset in mid-traffic");

    // APB reset during a write: no response; a write that reached the core lands
    begin
      bit [31:0] marker = 32'hC0DE_0003;
      fork
        apb_access(1'b1, REG_RULE_WDATA0 + 16'd12, marker, data, error, done);
        begin
          repeat (4) @(posedge pclk);
          `DRIVE(presetn, 1'b0);
          repeat (4) @(posedge pclk);
          `DRIVE(presetn, 1'b1);
        end
      join
      if (done) fail("resets: an access cut by the APB reset still got a response");
      repeat (2) @(posedge pclk);
      apb_read(REG_RULE_WDATA0 + 16'd12, data);
      if (data != 0 && data != marker) fail($sformatf("resets: staging word 3 reads %08h after the APB reset", data));
      staging[3] = data;
    end

    resets_apb_phases();
    resets_rule_write();

    fork
      random_traffic(200, 24, 30, 1'b1);
    join_none
    wait_traffic();
    quiesce("resets: traffic after the rewrite");
  endtask

  // Core reset in each phase of an APB write and of a read. Each write
  // carries its own marker, so a late or repeated landing shows. The reset
  // reaches the APB side through a synchronizer, so PSLVERR is required
  // only where the reset comes four pclk cycles or more before the access
  // would end. Later, either response is taken, but nothing may land.
  task automatic resets_apb_phases();
    bit [31:0] data;
    bit error, done;
    real reset_ns;
    int length;
    apb_write(REG_RULE_WDATA0 + 16'd8, 32'h1);
    length = $rtoi((apb_end_ns - apb_setup_ns) / pclk_ns + 0.5);
    staging[2] = 32'h1;
    $display("resets: an APB write takes %0d pclk cycles from its setup edge", length);
    for (int phase = 0; phase <= length; phase++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bit write = (kind != 2);
        bit [15:0] address = (kind == 0) ? REG_RULE_WDATA0 + 16'd8 : (kind == 1) ? REG_CTRL : REG_RULE_WDATA0 + 16'd4;
        bit [31:0] marker = (kind == 0) ? 32'hA500_0000 | phase : 32'h1;
        if (kind == 2) begin
          apb_write(REG_RULE_WDATA0 + 16'd4, 32'h5A5A_0000 | phase);
          staging[1] = 32'h5A5A_0000 | phase;
        end
        fork
          apb_access(write, address, marker, data, error, done);
          begin
            repeat (phase + 1) @(posedge pclk);
            @(posedge clk);
            `DRIVE(rst_n, 1'b0);
            reset_ns = $realtime;
            repeat (10) @(posedge clk);
            `DRIVE(rst_n, 1'b1);
          end
        join
        if (!done) fail($sformatf("resets: phase %0d kind %0d: the access never ended", phase, kind));
        if (phase + 4 <= length && !error)
          fail($sformatf("resets: %s of %03h with a core reset %0.1f ns after its setup edge ended without PSLVERR at %0.1f ns",
                         write ? "write" : "read", address, reset_ns - apb_setup_ns, apb_end_ns - apb_setup_ns));
        if (!write && error && data != 0)
          fail($sformatf("resets: failed read at phase %0d returned %08h", phase, data));
        if (!write && !error && data != (32'h5A5A_0000 | phase))
          fail($sformatf("resets: read at phase %0d returned %08h", phase, data));
        wait_core_ready();
        apb_expect(address, 0, $sformatf("resets: %03h after a core reset in phase %0d", address, phase));
        apb_expect(REG_RULE_WDATA0 + 16'd8, 0, "resets: staging word 2 after the reset");
        if (s_axis_tready) fail("resets: the ingress opened after a core reset");
        check_counters($sformatf("resets: counters after a core reset in phase %0d", phase));
        // nothing lands late
        idle_cycles(100);
        apb_expect(address, 0, $sformatf("resets: %03h a while after a core reset in phase %0d", address, phase));
      end
    end
  endtask

  // A rule write cut by a core reset; the entry is rewritten and read back
  // from every lane.
  task automatic resets_rule_write();
    bit [31:0] data;
    bit error, done;
    int leaf = -1;
    bit [127:0] word;
    for (int a = 0; a < 256 && leaf < 0; a++) if (setup.builder.leaf_used[a]) leaf = a;
    word = setup.image.bucket[leaf][127:0];
    for (int w = 0; w < 4; w++) begin
      apb_write(REG_RULE_WDATA0 + 16'(4 * w), word[32*w +: 32]);
      staging[w] = word[32*w +: 32];
    end
    fork
      apb_access(1'b1, REG_RULE_CMD, rule_cmd(8'(leaf), TARGET_LEAF_LO, 1'b0, 0, 0), data, error, done);
      begin
        repeat (3) @(posedge pclk);
        @(posedge clk);
        `DRIVE(rst_n, 1'b0);
        repeat (10) @(posedge clk);
        `DRIVE(rst_n, 1'b1);
      end
    join
    wait_core_ready();
    rule_write(TARGET_LEAF_LO, 8'(leaf), word);
    rule_check(TARGET_LEAF_LO, 8'(leaf), "resets: rewritten leaf");
    enable(1'b1);
  endtask

  // BIST
  function automatic string macro_path(int macro);
    string kinds[4] = '{"u_class", "u_node", "u_leaf_lo", "u_leaf_hi"};
    if (macro < 4 * LANES) return $sformatf("gen_lane[%0d].u_lane.%s", macro / 4, kinds[macro % 4]);
    return (macro == 4 * LANES) ? "u_match_engine.u_list_lo" : "u_match_engine.u_list_hi";
  endfunction

  function automatic int macro_width(int macro);
    if (macro >= 4 * LANES) return 64;
    case (macro % 4)
      0: return 32;
      1: return 64;
      default: return 128;
    endcase
  endfunction

  task automatic run_march(input bit by_pin, input bit [MACROS-1:0] expected, input string what,
                           input bit start_again = 1'b0);
    bit [31:0] status, fails;
    longint start;
    bit done_before = bist_done;
    start = cycle;
    if (by_pin) begin
      @(posedge clk);
      `DRIVE(bist_start, 1'b1);
      repeat (4) @(posedge clk);
      `DRIVE(bist_start, 1'b0);
    end else begin
      apb_write(REG_BIST_CMD, 32'h1);
    end
    // the march starts where bist_done falls, if it was high
    if (done_before) begin
      while (bist_done) begin
        @(negedge clk);
        if (cycle - start > 200) begin
          fail($sformatf("%s: bist_done did not fall at the start", what));
          break;
        end
      end
      start = bist_done_fall;
    end
    // A second start during the march: the notes do not say whether it is
    // refused, so only the march's own outcome is checked.
    if (start_again) begin
      idle_cycles(500);
      apb_write(REG_BIST_CMD, 32'h1);
      @(posedge clk);
      `DRIVE(bist_start, 1'b1);
      repeat (4) @(posedge clk);
      `DRIVE(bist_start, 1'b0);
    end
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: the march never ended", what));
        break;
      end
    end
    $display("%s: march took %0d cycles", what, cycle - start);
    if (cycle - start < 2560) fail($sformatf("%s: march of %0d cycles, 2560 operations", what, cycle - start));
    if (bist_pass != (expected == 0)) fail($sformatf("%s: bist_pass %0b", what, bist_pass));
    read_status(status);
    if (!status[BIST_DONE] || status[BIST_PASS] != (expected == 0) || status[BIST_BUSY] ||
        (status[BIST_REFUSED] && !start_again))
      fail($sformatf("%s: STATUS %02h", what, status));
    apb_read(REG_BIST_FAIL, fails);
    if (fails != 32'(expected)) fail($sformatf("%s: BIST_FAIL %05h, expected %05h", what, fails, expected));
    model.image.clear();
  endtask

  task automatic expect_refused(input bit by_pin, input bit [31:0] fails_before, input bit done_before,
                                input string what);
    bit [31:0] status, fails;
    if (by_pin) begin
      @(posedge clk);
      `DRIVE(bist_start, 1'b1);
      repeat (4) @(posedge clk);
      `DRIVE(bist_start, 1'b0);
    end else begin
      apb_write(REG_BIST_CMD, 32'h1);
    end
    idle_cycles(30);
    read_status(status);
    if (!status[BIST_REFUSED] || status[BIST_BUSY]) fail($sformatf("%s: STATUS %02h, the start is not refused", what, status));
    if (bist_done != done_before) fail($sformatf("%s: bist_done changed", what));
    apb_read(REG_BIST_FAIL, fails);
    if (fails != fails_before) fail($sformatf("%s: BIST_FAIL changed to %05h", what, fails));
  endtask

  task automatic test_bist();
    bit [31:0] status;
    bit [31:0] data;
    bit [11:0] state;
    start_engine();
    random_traffic(120, 24, 30, 1'b0);
    quiesce("bist: traffic before");
    enable(1'b0);
    wait_idle("bist");

    run_march(1'b1, '0, "bist: clean march");
    // the zeroed image sends every byte to the miss state
    enable(1'b1);
    random_traffic(60, 16, -1, 1'b0);
    quiesce("bist: traffic on the zeroed image");
    enable(1'b0);
    wait_idle("bist");

    for (int macro = 0; macro < MACROS; macro++) begin
      sram_fault_pkg::stuck_instance = macro_path(macro);
      sram_fault_pkg::stuck_bit = random.below(macro_width(macro));
      sram_fault_pkg::stuck_value = random.chance(50);
      run_march(macro % 2 == 1, MACROS'(1) << macro, $sformatf("bist: stuck bit %0d in %s", sram_fault_pkg::stuck_bit,
                                                               macro_path(macro)), macro == 5);
    end
    sram_fault_pkg::stuck_instance = "";

    // refused while enabled, and while traffic is in flight
    enable(1'b1);
    expect_refused(1'b0, 32'(MACROS'(1) << (MACROS - 1)), 1'b1, "bist: start while enabled");
    expect_refused(1'b1, 32'(MACROS'(1) << (MACROS - 1)), 1'b1, "bist: pin start while enabled");
    all_ready(0);
    state = setup.random_state(random);
    send_stream_beat(3, state, 1'b1, 1'b1, 8'hFF, -1);
    idle_cycles(40);
    enable(1'b0);
    expect_refused(1'b0, 32'(MACROS'(1) << (MACROS - 1)), 1'b1, "bist: start with traffic in flight");
    all_ready(100);
    drain("bist: refused start");
    wait_idle("bist: refused start");

    // during a march: rule commands rejected, the ingress stays closed
    apb_write(REG_BIST_CMD, 32'h1);
    read_status(status);
    if (!status[BIST_BUSY] || status[BIST_REFUSED]) fail($sformatf("bist: STATUS %02h after an accepted start", status));
    apb_expect_error(1'b1, REG_RULE_CMD, rule_cmd(8'h10, TARGET_NODE, 1'b0, 0, 0), "bist: rule command during a march");
    enable(1'b1);
    while (!bist_done) begin
      @(negedge clk);
      if (s_axis_tready) begin
        fail("bist: the ingress opened during a march");
        break;
      end
    end
    idle_cycles(20);
    @(negedge clk);
    if (!s_axis_tready) fail("bist: the ingress stayed closed after the march");
    if (!bist_pass) fail("bist: march after the refused starts failed");
    model.image.clear();

    // a core reset clears bist_done and bist_pass
    core_reset(10);
    wait_core_ready();

    // reload and walk
    load_image();
    enable(1'b1);
    random_traffic(200, 24, 30, 1'b1);
    quiesce("bist: traffic after the reload");
  endtask

  // APB
  task automatic test_apb();
    bit [31:0] data;
    bit [15:0] unmapped[$] = '{16'h014, 16'h018, 16'h01C, 16'h038, 16'h03C, 16'h05C, 16'h060, 16'h100, 16'h800, 16'hFFFC};
    bit [15:0] unaligned[$] = '{16'h001, 16'h002, 16'h003, 16'h006, 16'h022, 16'h041};
    bit [15:0] read_only[$] = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_RULE_RDATA};
    bit [15:0] counters[$] = '{REG_CNT_BEATS, REG_CNT_RESULTS, REG_CNT_MATCHES, REG_CNT_NOSTART, REG_CNT_TRUNC,
                               REG_CNT_NULL, REG_CNT_MISS};
    all_ready(100);
    wait_core_ready();

    // reset values
    apb_expect(REG_ID, ID_VALUE, "apb: ID");
    apb_expect(REG_CTRL, 0, "apb: CTRL");
    apb_expect(REG_STATUS, 32'h1, "apb: STATUS");
    apb_expect(REG_BIST_CMD, 0, "apb: BIST_CMD");
    apb_expect(REG_BIST_FAIL, 0, "apb: BIST_FAIL");
    apb_expect(REG_RULE_CMD, 0, "apb: RULE_CMD");
    for (int w = 0; w < 4; w++) apb_expect(REG_RULE_WDATA0 + 16'(4 * w), 0, "apb: RULE_WDATA");
    apb_expect(REG_RULE_RDATA, 0, "apb: RULE_RDATA");
    foreach (counters[c]) apb_expect(counters[c], 0, "apb: counter");

    // fields
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h1, "apb: CTRL holds only EN");
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0, "apb: CTRL cleared");
    for (int w = 0; w < 4; w++) begin
      bit [31:0] pattern = 32'h1234_5678 ^ (32'h1111_1111 * w) ^ 32'hF0F0_0F0F;
      apb_write(REG_RULE_WDATA0 + 16'(4 * w), pattern);
      staging[w] = pattern;
    end
    for (int w = 0; w < 4; w++) apb_expect(REG_RULE_WDATA0 + 16'(4 * w), staging[w], "apb: RULE_WDATA readback");

    // RO registers reject writes
    foreach (read_only[r]) begin
      bit [31:0] prior;
      apb_read(read_only[r], prior);
      apb_expect_error(1'b1, read_only[r], 32'hFFFF_FFFF, "apb: write of a RO register");
      apb_expect(read_only[r], prior, "apb: RO register after a rejected write");
    end

    // unmapped and unaligned
    foreach (unmapped[u]) begin
      apb_expect_error(1'b0, unmapped[u], 0, "apb: unmapped read");
      apb_expect_error(1'b1, unmapped[u], 32'h1, "apb: unmapped write");
    end
    foreach (unaligned[u]) begin
      apb_expect_error(1'b0, unaligned[u], 0, "apb: unaligned read");
      apb_expect_error(1'b1, unaligned[u], 32'h1, "apb: unaligned write");
    end
    apb_expect(REG_CTRL, 32'h0, "apb: CTRL after rejected writes");

    load_image();
    enable(1'b1);
    apb_rule_faults();
    apb_rule_lanes();
    apb_counters();
    apb_rule_writes_in_traffic();
    apb_list_write_queued();
    quiesce("apb");
  endtask

  task automatic apb_rule_faults();
    bit [31:0] legal;
    // a legal read command, read back
    legal = rule_cmd(8'h5A, TARGET_NODE, 1'b1, 1, LANES - 1);
    rule_spacing();
    apb_write(REG_RULE_CMD, legal);
    last_rule_cmd_ns = $realtime;
    wait_rule_done("apb: legal read");
    apb_expect(REG_RULE_CMD, legal, "apb: RULE_CMD readback");
    for (int target = 5; target < 8; target++) begin
      apb_expect_error(1'b1, REG_RULE_CMD, rule_cmd(8'h01, target, 1'b0, 0, 0), "apb: TARGET above 4");
      apb_expect_error(1'b1, REG_RULE_CMD, rule_cmd(8'h01, target, 1'b1, 0, 0), "apb: read of TARGET above 4");
    end
    for (int lane = LANES; lane < 8; lane++)
      apb_expect_error(1'b1, REG_RULE_CMD, rule_cmd(8'h01, TARGET_LEAF_LO, 1'b1, 0, lane), "apb: read of a lane above LANES");
    for (int word = 2; word < 4; word++)
      apb_expect_error(1'b1, REG_RULE_CMD, rule_cmd(8'h01, TARGET_NODE, 1'b1, word, 0), "apb: node read of word above 1");
    for (int word = 1; word < 4; word++)
      apb_expect_error(1'b1, REG_RULE_CMD, rule_cmd(8'h01, TARGET_CLASS, 1'b1, word, 0), "apb: class read of word above 0");
    apb_expect(REG_RULE_CMD, legal, "apb: RULE_CMD after rejected commands");
  endtask

  // Write and read back each kind of entry on every lane, at entries the
  // image does not reach, and one class word that it does.
  task automatic apb_rule_lanes();
    int free_leaf = -1;
    int free_list = -1;
    bit [127:0] word;
    bit [31:0] saved;
    for (int a = 255; a >= 0 && free_leaf < 0; a--) if (!setup.builder.leaf_used[a]) free_leaf = a;
    for (int a = 255; a >= 0 && free_list < 0; a--) if (!setup.builder.list_used[a]) free_list = a;

    saved = model.image.class_map[8'hC3];
    rule_write(TARGET_CLASS, 8'hC3, {96'd0, ~saved});
    rule_check(TARGET_CLASS, 8'hC3, "apb: class word");
    rule_write(TARGET_CLASS, 8'hC3, {96'd0, saved});
    rule_check(TARGET_CLASS, 8'hC3, "apb: class word restored");

    word = {64'd0, 24'd0, random.next(), 8'(random.next())};
    rule_write(TARGET_NODE, 8'hAB, word);
    rule_check(TARGET_NODE, 8'hAB, "apb: node word");
    word = {random.next(), random.next(), random.next(), random.next()};
    rule_write(TARGET_LEAF_LO, 8'(free_leaf), word);
    rule_check(TARGET_LEAF_LO, 8'(free_leaf), "apb: leaf low");
    word = {random.next(), random.next(), random.next(), random.next()};
    rule_write(TARGET_LEAF_HI, 8'(free_leaf), word);
    rule_check(TARGET_LEAF_HI, 8'(free_leaf), "apb: leaf high");
    word = {random.next(), random.next(), random.next(), random.next()};
    rule_write(TARGET_LIST, 8'(free_list), word);
    rule_check(TARGET_LIST, 8'(free_list), "apb: match list");
    // the reached entries read back too
    for (int a = 0; a < 256; a++)
      if (setup.builder.node_used[a]) begin
        rule_check(TARGET_NODE, 8'(a), "apb: loaded node word");
        break;
      end
  endtask

  task automatic apb_counters();
    bit [15:0] counters[$] = '{REG_CNT_BEATS, REG_CNT_RESULTS, REG_CNT_MATCHES, REG_CNT_NOSTART, REG_CNT_TRUNC,
                               REG_CNT_NULL, REG_CNT_MISS};
    random_traffic(250, 24, 30, 1'b1);
    quiesce("apb: traffic for the counters");
    foreach (counters[c]) begin
      bit [31:0] prior;
      apb_read(counters[c], prior);
      if (prior == 0 && counters[c] != REG_CNT_TRUNC) $display("apb: counter %03h was zero before its clear", counters[c]);
      apb_write(counters[c], 32'hDEAD_BEEF);
      apb_expect(counters[c], 0, "apb: counter after a write");
      case (c)
        0: model.beats = 0;
        1: seen_results = 0;
        2: seen_reports = 0;
        3: model.nostart = 0;
        4: model.trunc = 0;
        5: model.nulls = 0;
        default: model.misses = 0;
      endcase
      check_counters("apb: counters after one was cleared");
    end
  endtask

  // Rule writes while traffic runs: entries the traffic does not reach,
  // entries rewritten with their own content, and a change of one rule's
  // flags, which bytes may show from the token on.
  task automatic apb_rule_writes_in_traffic();
    int free_leaf = -1;
    int leaf = -1;
    int rule = 0;
    int node = -1;
    bit [255:0] bucket;
    traffic_stop = 1'b0;
    for (int a = 0; a < 256 && free_leaf < 0; a++) if (!setup.builder.leaf_used[a]) free_leaf = a;
    for (int a = 0; a < 256 && node < 0; a++) if (setup.builder.node_used[a]) node = a;
    // the rule of the low leaf half that the traffic so far won most often
    begin
      int most = -1;
      for (int k = 0; k < 1024; k++)
        if (k % 4 < 2 && rule_hits[k] > most) begin
          most = rule_hits[k];
          leaf = k / 4;
          rule = k % 4;
        end
    end
    fork
      random_traffic(400, 24, 30, 1'b1);
    join_none
    idle_cycles(300);
    rule_write(TARGET_NODE, 8'hAC, {64'd0, 24'd0, random.next(), 8'(random.next())});
    rule_write(TARGET_LEAF_HI, 8'(free_leaf), {random.next(), random.next(), random.next(), random.next()});
    rule_write(TARGET_NODE, 8'(node), {64'd0, model.image.node[node]});
    rule_write(TARGET_LEAF_LO, 8'(leaf), model.image.bucket[leaf][127:0]);
    rule_write(TARGET_CLASS, 8'h41, {96'd0, model.image.class_map[8'h41]});
    bucket = model.image.bucket[leaf];
    bucket[64*rule + 54 +: 2] = ~bucket[64*rule + 54 +: 2];
    window_leaf = 8'(leaf);
    window_rule = rule;
    window_flags = bucket[64*rule + 54 +: 2];
    window_switched = '0;
    window_new_seen = 0;
    flags_window = 1'b1;
    rule_write(TARGET_LEAF_LO, 8'(leaf), bucket[127:0]);
    wait_traffic();
    drain("apb: rule writes in traffic");
    flags_window = 1'b0;
    $display("apb: flags of rule %0d of bucket %02h changed in traffic, %0d results showed them ahead of the model",
             rule, leaf, window_new_seen);
    rule_check(TARGET_LEAF_LO, 8'(leaf), "apb: leaf after the change in traffic");
    wait_idle("apb: rule writes in traffic");
    check_counters("apb: rule writes in traffic");
  endtask

  // A match-list write while requests wait behind a stalled match link:
  // the queued ones report the old list, the later ones the new.
  task automatic apb_list_write_queued();
    bit [11:0] state;
    bit [31:0] status;
    bit [7:0] index;
    bit [127:0] list;
    walk_t outcome;
    bit [63:0] data;
    all_ready(100);
    match_ready_pct = 0;
    // eight accepting bytes that stay in their state, all on one match-list entry
    state = setup.states[1];
    data = '0;
    begin
      bit found = 1'b0;
      foreach (setup.states[i])
        for (int b = 0; b < 256 && !found; b++) begin
          outcome = model.image.walk(setup.states[i], 8'(b));
          if (outcome.accept && outcome.next_state == setup.states[i]) begin
            found = 1'b1;
            state = setup.states[i];
            index = outcome.index;
            for (int k = 0; k < 8; k++) data[8*k +: 8] = 8'(b);
          end
        end
      if (!found) begin
        // fall back to any accepting byte; later bytes take what the walk gives
        bit [11:0] walk_state = state;
        make_bytes(walk_state, 8'hFF, 100, data);
        outcome = model.image.walk(state, data[7:0]);
        index = outcome.index;
      end
    end
    $display("apb: match-list entry %0d rewritten behind eight waiting requests from state %03h", index, state);
    send_beat(data, 8'hFF, 1'b1, 6'd45, {1'b1, state});
    idle_cycles(100);
    read_status(status);
    if (status[IDLE]) fail("apb: STATUS.IDLE set with reports waiting");
    list = ~model.image.match_list[index];
    for (int w = 0; w < 4; w++) begin
      apb_write(REG_RULE_WDATA0 + 16'(4 * w), list[32*w +: 32]);
      staging[w] = list[32*w +: 32];
    end
    rule_spacing();
    apb_write(REG_RULE_CMD, rule_cmd(index, TARGET_LIST, 1'b0, 0, 0));
    last_rule_cmd_ns = $realtime;
    model.image.match_list[index] = list;
    read_status(status);
    if (!status[RULE_BUSY]) fail("apb: the match-list write finished ahead of the queued requests");
    apb_expect_error(1'b1, REG_RULE_CMD, rule_cmd(8'h00, TARGET_NODE, 1'b1, 0, 0), "apb: rule command while busy");
    // after the command: the new list
    send_beat(data, 8'hFF, 1'b1, 6'd46, {1'b1, state});
    idle_cycles(60);
    match_ready_pct = 100;
    wait_rule_done("apb: queued match-list write");
    drain("apb: queued match-list write");
    rule_check(TARGET_LIST, index, "apb: match list after the queued write");
    // back to the image's list
    rule_write(TARGET_LIST, index, setup.image.match_list[index]);
    wait_idle("apb: queued match-list write");
  endtask

  // APB WITH PSEL HELD
  // Chained accesses keep PSEL high from one transfer to the next. Each
  // response is checked against the register map, and the pins must show a
  // chained access in the same stretch of PSEL high as the one before it.
  bit [31:0] held_status = 32'h1;
  bit [31:0] held_fails = '0;
  bit [31:0] held_rdata = '0;
  bit [31:0] held_rule_cmd = '0;
  bit        held_ctrl = 1'b0;
  int        held_chained = 0;
  int        held_waits_min = 1000;
  int        held_waits_max = 0;

  // what the pins showed of the access that just returned
  task automatic held_pins(input bit chained, input bit write, input bit [15:0] address, input longint completions,
                           input int run_before, input string what);
    if (apb_completions != completions + 1) begin
      fail($sformatf("%s: %0d completions on the pins for one access", what, apb_completions - completions));
      return;
    end
    if (apb_seen_address != address || apb_seen_write != write)
      fail($sformatf("%s: the pins completed a %s of %03h, the driver was given a %s of %03h", what,
                     apb_seen_write ? "write" : "read", apb_seen_address, write ? "write" : "read", address));
    if (chained && apb_seen_run != run_before + 1)
      fail($sformatf("%s: PSEL fell between the access before and the chained %s of %03h", what,
                     write ? "write" : "read", address));
    if (!chained && apb_seen_run != 0)
      fail($sformatf("%s: PSEL stayed high into the %s of %03h, which was not chained", what,
                     write ? "write" : "read", address));
    if (chained) begin
      held_chained++;
      if (apb_seen_waits < held_waits_min) held_waits_min = apb_seen_waits;
      if (apb_seen_waits > held_waits_max) held_waits_max = apb_seen_waits;
    end
  endtask

  task automatic held_access(input bit chained, input bit write, input bit [15:0] address, input bit [31:0] wdata,
                             input bit expect_error, input bit [31:0] expected, input bit [31:0] mask,
                             input string what, output bit [31:0] data);
    bit error, done;
    longint completions = apb_completions;
    int run_before = apb_seen_run;
    apb_access(write, address, wdata, data, error, done, chained);
    held_pins(chained, write, address, completions, run_before, what);
    if (!done) begin
      fail($sformatf("%s: %s of %03h got no response", what, write ? "write" : "read", address));
      return;
    end
    if (error != expect_error)
      fail($sformatf("%s: %s of %03h ended with PSLVERR %0b, expected %0b", what, write ? "write" : "read", address,
                     error, expect_error));
    if (!error && apb_seen_waits == 0)
      fail($sformatf("%s: %s of %03h served with no wait state", what, write ? "write" : "read", address));
    if (!write && error && data != 0)
      fail($sformatf("%s: read of %03h with an error returned %08h", what, address, data));
    else if (!write && !error && (data & mask) != (expected & mask))
      fail($sformatf("%s: read of %03h returned %08h, expected %08h", what, address, data & mask, expected & mask));
  endtask

  task automatic held_rule_wait(input string what);
    bit [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      held_access(1'b1, 1'b0, REG_STATUS, '0, 1'b0, held_status, ~(32'h1 << RULE_BUSY), what, status);
      if (!status[RULE_BUSY]) return;
    end
    fail($sformatf("%s: RULE_BUSY never cleared", what));
  endtask

  task automatic held_rule_read(input int target, input bit [7:0] address, input int word, input int lane,
                                input string what);
    bit [31:0] data;
    bit [127:0] entry;
    bit [31:0] command = rule_cmd(address, target, 1'b1, word, lane);
    held_access(1'b1, 1'b1, REG_RULE_CMD, command, 1'b0, '0, '0, what, data);
    last_rule_cmd_ns = $realtime;
    held_rule_cmd = command;
    held_status[RULE_REJECTED] = 1'b0;
    held_rule_wait(what);
    entry = model.image.read_entry(target, address);
    held_rdata = entry[32*word +: 32];
    held_access(1'b1, 1'b0, REG_RULE_RDATA, '0, 1'b0, held_rdata, '1, what, data);
  endtask

  // Each writable register written and read back in one stretch of PSEL
  task automatic held_pairs();
    bit [31:0] data;
    bit [31:0] value;
    held_access(1'b0, 1'b0, REG_CTRL, '0, 1'b0, 32'h0, '1, "apb_held: CTRL before", data);
    for (int w = 0; w < 4; w++) begin
      bit [15:0] address = REG_RULE_WDATA0 + 16'(4 * w);
      value = random.next();
      held_access(1'b1, 1'b1, address, value, 1'b0, '0, '0, "apb_held: staging write", data);
      held_access(1'b1, 1'b0, address, '0, 1'b0, value, '1, "apb_held: staging read after its write", data);
      held_access(1'b1, 1'b1, address, ~value, 1'b0, '0, '0, "apb_held: first of two writes", data);
      value = random.next();
      held_access(1'b1, 1'b1, address, value, 1'b0, '0, '0, "apb_held: second of two writes", data);
      held_access(1'b1, 1'b0, address, '0, 1'b0, value, '1, "apb_held: read after two writes", data);
      held_access(1'b1, 1'b0, address, '0, 1'b0, value, '1, "apb_held: second read", data);
      staging[w] = value;
    end
    // neighbours in turn, so that data of the wrong access shows
    for (int w = 0; w < 4; w++) begin
      held_access(1'b1, 1'b1, REG_RULE_WDATA0 + 16'(4 * w), staging[w] ^ 32'h0F0F_F0F0, 1'b0, '0, '0,
                  "apb_held: staging rewrite", data);
      staging[w] ^= 32'h0F0F_F0F0;
    end
    for (int w = 3; w >= 0; w--)
      held_access(1'b1, 1'b0, REG_RULE_WDATA0 + 16'(4 * w), '0, 1'b0, staging[w], '1, "apb_held: staging in turn",
                  data);
    held_access(1'b1, 1'b1, REG_CTRL, 32'hFFFF_FFFF, 1'b0, '0, '0, "apb_held: CTRL write", data);
    held_access(1'b1, 1'b0, REG_CTRL, '0, 1'b0, 32'h1, '1, "apb_held: CTRL holds only EN", data);
    held_access(1'b1, 1'b1, REG_CTRL, 32'hFFFF_FFFE, 1'b0, '0, '0, "apb_held: CTRL cleared", data);
    held_access(1'b1, 1'b0, REG_CTRL, '0, 1'b0, 32'h0, '1, "apb_held: CTRL after its clear", data);
  endtask

  // STATUS, BIST_FAIL and rule read-back in one stretch, after a march that
  // failed on one macro, so that neither register reads zero.
  task automatic held_status_and_rules();
    bit [31:0] data;
    int macro = MACROS - 1;
    bit [127:0] entry;
    sram_fault_pkg::stuck_instance = macro_path(macro);
    sram_fault_pkg::stuck_bit = random.below(macro_width(macro));
    sram_fault_pkg::stuck_value = random.chance(50);
    run_march(1'b0, MACROS'(1) << macro, "apb_held: march with a stuck bit");
    sram_fault_pkg::stuck_instance = "";
    held_status = (32'h1 << IDLE) | (32'h1 << BIST_DONE);
    held_fails = 32'h1 << macro;

    rule_write(TARGET_CLASS, 8'h3C, {96'd0, random.next()});
    rule_write(TARGET_NODE, 8'h5E, {64'd0, 24'd0, random.next(), 8'(random.next())});
    entry = {random.next(), random.next(), random.next(), random.next()};
    rule_write(TARGET_LEAF_LO, 8'h77, entry);
    rule_write(TARGET_LEAF_HI, 8'h77, ~entry);
    rule_write(TARGET_LIST, 8'h21, {random.next(), random.next(), random.next(), random.next()});

    held_access(1'b0, 1'b0, REG_STATUS, '0, 1'b0, held_status, '1, "apb_held: STATUS after the march", data);
    held_access(1'b1, 1'b0, REG_BIST_FAIL, '0, 1'b0, held_fails, '1, "apb_held: BIST_FAIL after STATUS", data);
    held_access(1'b1, 1'b0, REG_STATUS, '0, 1'b0, held_status, '1, "apb_held: STATUS after BIST_FAIL", data);
    held_rule_read(TARGET_CLASS, 8'h3C, 0, 0, "apb_held: class word");
    held_access(1'b1, 1'b0, REG_BIST_FAIL, '0, 1'b0, held_fails, '1, "apb_held: BIST_FAIL after RULE_RDATA", data);
    held_rule_read(TARGET_LEAF_LO, 8'h77, 3, 1, "apb_held: leaf low word 3");
    held_access(1'b1, 1'b0, REG_RULE_RDATA, '0, 1'b0, held_rdata, '1, "apb_held: RULE_RDATA again", data);
    held_rule_read(TARGET_LEAF_HI, 8'h77, 1, 2, "apb_held: leaf high word 1");
    held_rule_read(TARGET_NODE, 8'h5E, 1, LANES - 1, "apb_held: node word 1");
    held_access(1'b1, 1'b0, REG_STATUS, '0, 1'b0, held_status, '1, "apb_held: STATUS after RULE_RDATA", data);
    held_rule_read(TARGET_LIST, 8'h21, 2, 0, "apb_held: match list word 2");
    held_rule_read(TARGET_LIST, 8'h21, 1, 0, "apb_held: match list word 1");
    // a rejected read command changes neither RULE_CMD nor RULE_RDATA
    held_access(1'b1, 1'b1, REG_RULE_CMD, rule_cmd(8'h77, TARGET_LEAF_LO, 1'b1, 0, LANES), 1'b1, '0, '0,
                "apb_held: read of a lane above LANES", data);
    held_status[RULE_REJECTED] = 1'b1;
    held_access(1'b1, 1'b0, REG_STATUS, '0, 1'b0, held_status, '1, "apb_held: STATUS after a rejected command", data);
    held_access(1'b1, 1'b0, REG_RULE_RDATA, '0, 1'b0, held_rdata, '1, "apb_held: RULE_RDATA after a rejected command",
                data);
    held_access(1'b1, 1'b0, REG_RULE_CMD, '0, 1'b0, held_rule_cmd, '1, "apb_held: RULE_CMD after a rejected command",
                data);
    held_access(1'b1, 1'b0, REG_BIST_FAIL, '0, 1'b0, held_fails, '1, "apb_held: BIST_FAIL last", data);
  endtask

  // Writes, reads and errors of every kind in random order, each chained to
  // the one before or after one to four idle cycles of the master's own.
  task automatic held_mixed(input int count);
    bit [15:0] unmapped[$] = '{16'h014, 16'h018, 16'h01C, 16'h038, 16'h03C, 16'h05C, 16'h060, 16'h100, 16'h800, 16'hFFFC};
    bit [15:0] unaligned[$] = '{16'h001, 16'h002, 16'h003, 16'h006, 16'h022, 16'h041};
    bit [15:0] read_only[$] = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_RULE_RDATA};
    bit [15:0] counters[$] = '{REG_CNT_BEATS, REG_CNT_RESULTS, REG_CNT_MATCHES, REG_CNT_NOSTART, REG_CNT_TRUNC,
                               REG_CNT_NULL, REG_CNT_MISS};
    bit chained = 1'b0;
    int idle_gaps = 0;
    for (int n = 0; n < count; n++) begin
      bit write = random.chance(50);
      bit [15:0] address;
      bit [31:0] wdata = random.next();
      bit error = 1'b0;
      bit [31:0] expected = '0;
      bit [31:0] data;
      case (random.below(10))
        0, 1: begin
          int w = random.below(4);
          address = REG_RULE_WDATA0 + 16'(4 * w);
          expected = staging[w];
          if (write) staging[w] = wdata;
        end
        2: begin
          address = REG_CTRL;
          expected = {31'd0, held_ctrl};
          if (write) held_ctrl = wdata[0];
        end
        3: address = counters[random.below(counters.size())];
        4: begin
          address = read_only[random.below(read_only.size())];
          error = write;
          expected = (address == REG_ID) ? ID_VALUE : (address == REG_STATUS) ? held_status :
                     (address == REG_BIST_FAIL) ? held_fails : held_rdata;
        end
        5: begin
          address = unmapped[random.below(unmapped.size())];
          error = 1'b1;
        end
        6: begin
          address = unaligned[random.below(unaligned.size())];
          error = 1'b1;
        end
        7: begin
          address = REG_RULE_CMD;
          expected = held_rule_cmd;
          error = write;
          wdata = rule_cmd(8'(wdata), 5 + random.below(3), wdata[31], 0, 0);
          if (write) held_status[RULE_REJECTED] = 1'b1;
        end
        8: begin
          address = REG_BIST_CMD;
          wdata[0] = 1'b0;
        end
        default: address = REG_STATUS;
      endcase
      if (address == REG_STATUS) begin
        expected = held_status;
        error = write;
      end
      held_access(chained, write, address, wdata, error, expected, '1, $sformatf("apb_held: mixed access %0d", n),
                  data);
      chained = random.chance(60);
      if (!chained) begin
        idle_gaps++;
        repeat (random.below(4)) @(posedge pclk);
      end
    end
    $display("apb_held: %0d mixed accesses, %0d of them after idle cycles", count, idle_gaps);
  endtask

  // One stretch of PSEL across a core reset: writes and reads of a staging
  // word, and reads of ID. An access must end with PSLVERR when it begins
  // with the core in reset or in its stretch, or when rst_n falls four pclk
  // cycles or more before it would have ended. One that begins four pclk
  // cycles after the stretch must be served. In between either response is
  // taken, but once an access after the reset is served, every later one
  // must be.
  task automatic held_across_reset();
    int count = 44;
    bit         write[$];
    bit [15:0]  address[$];
    bit [31:0]  wdata[$];
    bit         error[$];
    bit [31:0]  rdata[$];
    real        begun[$];
    real        ended[$];
    real        fall_ns = 0.0;
    real        rise_ns = 0.0;
    int         length = 1000;
    bit [31:0]  value = 32'h600D_0000;
    bit [31:0]  data;
    bit         served = 1'b0;
    bit         cleared = 1'b0;
    int         early = 0, refused = 0, late = 0;

    held_access(1'b0, 1'b1, REG_RULE_WDATA0, value, 1'b0, '0, '0, "apb_held: staging word before the reset", data);
    fork
      for (int n = 0; n < count; n++) begin
        bit is_write = (n % 3 == 0);
        bit [15:0] target = (n % 3 == 2) ? REG_ID : REG_RULE_WDATA0;
        bit [31:0] word = is_write ? 32'hC0DE_0000 | n : 32'h0;
        bit failed, done;
        longint completions = apb_completions;
        int run_before = apb_seen_run;
        apb_access(is_write, target, word, data, failed, done, 1'b1);
        write.push_back(is_write);
        address.push_back(target);
        wdata.push_back(word);
        error.push_back(failed);
        rdata.push_back(data);
        begun.push_back(apb_setup_ns);
        ended.push_back(apb_end_ns);
        held_pins(1'b1, is_write, target, completions, run_before, "apb_held: access across the core reset");
        if (!done) begin
          fail($sformatf("apb_held: access %0d across the core reset got no response", n));
          break;
        end
      end
      begin
        repeat (50) @(posedge pclk);
        @(posedge clk);
        `DRIVE(rst_n, 1'b0);
        fall_ns = $realtime + drive_ns;
        repeat (200) @(posedge clk);
        `DRIVE(rst_n, 1'b1);
        rise_ns = $realtime + drive_ns;
      end
    join

    foreach (begun[n])
      if (ended[n] <= fall_ns) begin
        int cycles = $rtoi((ended[n] - begun[n]) / pclk_ns + 0.5);
        if (cycles < length) length = cycles;
      end
    foreach (begun[n]) begin
      string access = $sformatf("apb_held: %s of %03h %0.1f ns after rst_n fell", write[n] ? "write" : "read",
                                address[n], begun[n] - fall_ns);
      bit [31:0] expected = (address[n] == REG_ID) ? ID_VALUE : value;
      bit must_fail = 1'b0;
      bit must_pass = 1'b0;
      if (ended[n] > fall_ns && !cleared) begin
        value = '0;
        cleared = 1'b1;
      end
      if (ended[n] <= fall_ns) begin
        must_pass = 1'b1;
        early++;
      end else if (begun[n] < fall_ns) begin
        must_fail = fall_ns <= begun[n] + (length - 4) * pclk_ns;
      end else if (begun[n] < rise_ns + (STRETCH - 2) * period_ns) begin
        must_fail = 1'b1;
        refused++;
      end else if (begun[n] >= rise_ns + STRETCH * period_ns + 4 * pclk_ns) begin
        must_pass = 1'b1;
      end
      if (served && error[n]) fail($sformatf("%s: PSLVERR after an access that the core had served", access));
      if (begun[n] > fall_ns && !error[n]) begin
        served = 1'b1;
        late++;
      end
      if (must_fail && !error[n]) fail($sformatf("%s: ended without PSLVERR", access));
      if (must_pass && error[n]) fail($sformatf("%s: ended with PSLVERR", access));
      if (!write[n] && error[n] && rdata[n] != 0) fail($sformatf("%s: returned %08h with PSLVERR", access, rdata[n]));
      if (!write[n] && !error[n] && rdata[n] != expected)
        fail($sformatf("%s: returned %08h, expected %08h", access, rdata[n], expected));
      if (write[n] && !error[n] && ended[n] <= fall_ns) value = wdata[n];
      if (write[n] && !error[n] && begun[n] > fall_ns) value = wdata[n];
    end
    $display("apb_held: across the core reset %0d accesses served before it, %0d refused in it, %0d served after it",
             early, refused, late);
    $display("apb_held: %0d pclk cycles from setup to end of a chained access", length);
    if (early < 3 || refused < 2 || late < 3) fail("apb_held: the chain did not span the core reset");
    staging[0] = value;
    held_ctrl = 1'b0;
    held_status = 32'h1 << IDLE;
    held_fails = '0;
    held_rdata = '0;
    held_rule_cmd = '0;
  endtask

  // every register at its reset value, and the rule entries kept
  task automatic held_after_reset();
    bit [31:0] data;
    bit [15:0] counters[$] = '{REG_CNT_BEATS, REG_CNT_RESULTS, REG_CNT_MATCHES, REG_CNT_NOSTART, REG_CNT_TRUNC,
                               REG_CNT_NULL, REG_CNT_MISS};
    held_access(1'b0, 1'b0, REG_ID, '0, 1'b0, ID_VALUE, '1, "apb_held: ID after the reset", data);
    held_access(1'b1, 1'b0, REG_CTRL, '0, 1'b0, 32'h0, '1, "apb_held: CTRL after the reset", data);
    held_access(1'b1, 1'b0, REG_STATUS, '0, 1'b0, held_status, '1, "apb_held: STATUS after the reset", data);
    held_access(1'b1, 1'b0, REG_BIST_CMD, '0, 1'b0, 32'h0, '1, "apb_held: BIST_CMD after the reset", data);
    held_access(1'b1, 1'b0, REG_BIST_FAIL, '0, 1'b0, 32'h0, '1, "apb_held: BIST_FAIL after the reset", data);
    held_access(1'b1, 1'b0, REG_RULE_CMD, '0, 1'b0, 32'h0, '1, "apb_held: RULE_CMD after the reset", data);
    for (int w = 0; w < 4; w++)
      held_access(1'b1, 1'b0, REG_RULE_WDATA0 + 16'(4 * w), '0, 1'b0, staging[w], '1,
                  "apb_held: staging word after the reset", data);
    held_access(1'b1, 1'b0, REG_RULE_RDATA, '0, 1'b0, 32'h0, '1, "apb_held: RULE_RDATA after the reset", data);
    foreach (counters[c])
      held_access(1'b1, 1'b0, counters[c], '0, 1'b0, 32'h0, '1, "apb_held: counter after the reset", data);
    held_rule_read(TARGET_LEAF_LO, 8'h77, 2, 0, "apb_held: leaf low word 2 after the reset");
    held_rule_read(TARGET_NODE, 8'h5E, 0, 1, "apb_held: node word 0 after the reset");
    held_access(1'b1, 1'b0, REG_BIST_FAIL, '0, 1'b0, 32'h0, '1, "apb_held: BIST_FAIL last", data);
  endtask

  task automatic test_apb_held();
    all_ready(100);
    wait_core_ready();
    apb_watch = 1'b1;
    held_pairs();
    held_status_and_rules();
    held_mixed(80);
    held_across_reset();
    wait_core_ready();
    held_after_reset();
    apb_watch = 1'b0;
    $display("apb_held: %0d accesses chained with PSEL high, %0d to %0d wait states each", held_chained,
             held_waits_min, held_waits_max);
    if (held_chained < 100) fail($sformatf("apb_held: only %0d chained accesses", held_chained));
    check_counters("apb_held");
  endtask

  // RULE STATUS
  task automatic expect_rejected_flag(input bit expected, input string what, output bit [31:0] status);
    read_status(status);
    if (status[RULE_REJECTED] !== expected)
      fail($sformatf("%s: STATUS %02h, RULE_REJECTED %0b, expected %0b", what, status, status[RULE_REJECTED],
                     expected));
  endtask

  // a RULE_CMD write and the flag after it
  task automatic flag_command(input bit [31:0] command, input bit rejected, input string what,
                              output bit [31:0] status, input bit wait_done = 1'b1);
    bit [31:0] rdata;
    bit error, done;
    rule_spacing();
    apb_access(1'b1, REG_RULE_CMD, command, rdata, error, done);
    if (!done || error != rejected)
      fail($sformatf("%s: RULE_CMD write %05h ended done %0b PSLVERR %0b, expected PSLVERR %0b", what, command, done,
                     error, rejected));
    if (!error) last_rule_cmd_ns = $realtime;
    expect_rejected_flag(rejected, what, status);
    if (!error && wait_done && status[RULE_BUSY]) wait_rule_done(what);
  endtask

  // Other accesses, each with a rejected command as its write data. The read
  // of RULE_CMD carries it on PWDATA as well, which the flag must ignore.
  task automatic flag_kept(input bit expected, input string what);
    bit [31:0] bad = rule_cmd(8'h00, 7, 1'b1, 3, 7);
    bit [31:0] data, status;
    bit error, done;
    apb_write(REG_CTRL, bad);
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_BIST_CMD, bad);
    apb_write(REG_RULE_WDATA0 + 16'd12, bad);
    staging[3] = bad;
    apb_write(REG_CNT_MISS, bad);
    model.misses = 0;
    apb_expect_error(1'b1, REG_STATUS, expected ? 32'h0 : 32'hFFFF_FFFF, what);
    apb_expect_error(1'b1, REG_ID, bad, what);
    apb_expect_error(1'b1, REG_RULE_RDATA, bad, what);
    apb_expect_error(1'b1, 16'h01C, bad, what);
    apb_expect_error(1'b1, REG_RULE_CMD + 16'd2, bad, what);
    apb_expect_error(1'b0, REG_RULE_CMD + 16'd1, 0, what);
    apb_access(1'b0, REG_RULE_CMD, bad, data, error, done);
    if (!done || error) fail($sformatf("%s: read of RULE_CMD ended done %0b error %0b", what, done, error));
    apb_expect(REG_ID, ID_VALUE, what);
    expect_rejected_flag(expected, what, status);
  endtask

  // field faults, then legal commands at the fields' edges
  task automatic rule_status_fields();
    bit [31:0] status;
    bit [31:0] rejected[$] = '{
      rule_cmd(8'h10, 5, 1'b0, 0, 0),
      rule_cmd(8'h10, 6, 1'b0, 0, 0),
      rule_cmd(8'h10, 7, 1'b1, 0, 0),
      rule_cmd(8'h10, TARGET_LEAF_LO, 1'b1, 0, LANES),
      rule_cmd(8'h10, TARGET_LIST, 1'b1, 0, 7),
      rule_cmd(8'h10, TARGET_NODE, 1'b1, 2, 0),
      rule_cmd(8'h10, TARGET_NODE, 1'b1, 3, LANES - 1),
      rule_cmd(8'h10, TARGET_CLASS, 1'b1, 1, 0),
      rule_cmd(8'h10, TARGET_CLASS, 1'b1, 2, LANES - 1),
      rule_cmd(8'h10, TARGET_CLASS, 1'b1, 3, 0)
    };
    bit [31:0] accepted[$] = '{
      rule_cmd(8'hF0, TARGET_LIST, 1'b0, 0, 0),
      rule_cmd(8'hF0, TARGET_LIST, 1'b1, 3, 0),
      rule_cmd(8'hF0, TARGET_LEAF_HI, 1'b1, 3, LANES - 1),
      rule_cmd(8'hF0, TARGET_LEAF_LO, 1'b0, 3, 7),
      rule_cmd(8'hF0, TARGET_LEAF_LO, 1'b1, 0, LANES - 1),
      rule_cmd(8'hF0, TARGET_NODE, 1'b1, 1, 0),
      rule_cmd(8'hF0, TARGET_NODE, 1'b0, 3, 0),
      rule_cmd(8'hF0, TARGET_CLASS, 1'b1, 0, LANES - 1),
      rule_cmd(8'hF0, TARGET_CLASS, 1'b0, 1, 0),
      rule_cmd(8'hF0, TARGET_CLASS, 1'b0, 3, 7)
    };
    foreach (rejected[i]) begin
      string what = $sformatf("rule_status: RULE_CMD %05h", rejected[i]);
      flag_command(rejected[i], 1'b1, what, status);
      if (i % 2 == 1) flag_command(rejected[(i + 3) % rejected.size()], 1'b1, {what, ", rejected again"}, status);
      if (i == 4) flag_kept(1'b1, {what, ", other accesses"});
      flag_command(accepted[i], 1'b0, $sformatf("rule_status: RULE_CMD %05h after %05h", accepted[i], rejected[i]),
                   status);
      if (i == 4) flag_kept(1'b0, "rule_status: other accesses with the flag clear");
    end
  endtask

  // The pin starts a march a set number of clk edges after the setup edge of
  // a rule write. Each attempt begins at the same pclk phase, so the write
  // reaches the core at the same clk edge and only the start moves.
  real race_phase = -1.0;

  task automatic race_align();
    for (int n = 0; n < 1000; n++) begin
      real phase;
      @(posedge pclk);
      phase = $realtime + pclk_ns - clk_rise_ns;
      phase = phase - period_ns * $floor(phase / period_ns);
      if (race_phase < 0.0) race_phase = phase;
      if (phase - race_phase < 0.001 && race_phase - phase < 0.001) return;
    end
    fail("rule_status: no pclk edge at the phase of the first attempt");
  endtask

  task automatic race_attempt(input int offset, output bit rejected, output bit started);
    string what = $sformatf("rule_status: pin start %0d clk edges after the setup edge of a rule write", offset);
    bit [31:0] rdata, status;
    bit error, done;
    race_align();
    fork
      apb_access(1'b1, REG_RULE_CMD, rule_cmd(8'hE0, TARGET_CLASS, 1'b0, 0, 0), rdata, error, done);
      begin
        @(posedge pclk);
        repeat (offset + 1) @(posedge clk);
        `DRIVE(bist_start, 1'b1);
        repeat (4) @(posedge clk);
        `DRIVE(bist_start, 1'b0);
      end
    join
    if (!done) fail($sformatf("%s: no response", what));
    if (!error) last_rule_cmd_ns = $realtime;
    read_status(status);
    rejected = error;
    started = status[BIST_BUSY];
    if (status[RULE_REJECTED] != error)
      fail($sformatf("%s: STATUS %02h after a write that ended with PSLVERR %0b", what, status, error));
    if (error && !started) fail($sformatf("%s: rejected with no march running", what));
    // a core reset ends the march at once
    if (started) begin
      core_reset(10);
      wait_core_ready();
      expect_rejected_flag(1'b0, {what, ", after the core reset that ended the march"}, status);
    end
  endtask

  // The boundary is found by bisection between a start well before the
  // write, which must reject it, and one after the write has ended. At the
  // last rejected offset the start was still only requested when the write
  // landed. One edge later the write lands first and runs while the start
  // is judged, so that start must be refused.
  task automatic rule_status_start_race();
    int early = 0;
    int late = $rtoi(8.0 * pclk_ns / period_ns);
    int attempts = 2;
    bit rejected, started, late_started;
    race_attempt(early, rejected, started);
    if (!rejected) begin
      fail("rule_status: a pin start well ahead of a rule write did not reject it");
      return;
    end
    race_attempt(late, rejected, late_started);
    if (rejected) begin
      fail("rule_status: a pin start after a rule write ended rejected it");
      return;
    end
    while (late - early > 1) begin
      int middle = (early + late) / 2;
      race_attempt(middle, rejected, started);
      attempts++;
      if (rejected) early = middle;
      else begin
        late = middle;
        late_started = started;
      end
    end
    if (late_started)
      fail($sformatf("rule_status: a rule write accepted together with a march started %0d clk edges after its setup",
                     late));
    $display("rule_status: a pin start up to %0d clk edges after the setup edge rejects the rule write (%0d attempts)",
             early, attempts);
  endtask

  // A march started over APB. It is left to run to its end, because the
  // macros then hold zeros, which the busy case below builds on.
  task automatic rule_status_march();
    bit [31:0] status;
    longint start;
    apb_write(REG_BIST_CMD, 32'h1);
    start = cycle;
    flag_command(rule_cmd(8'h20, TARGET_NODE, 1'b0, 0, 0), 1'b1, "rule_status: write during a march", status);
    if (!status[BIST_BUSY]) fail($sformatf("rule_status: STATUS %02h, no march after an accepted start", status));
    flag_command(rule_cmd(8'h20, TARGET_NODE, 1'b1, 1, 0), 1'b1, "rule_status: read during a march", status);
    while (!bist_done && cycle - start < 20000) @(negedge clk);
    if (!bist_done) fail("rule_status: the march never ended");
    expect_rejected_flag(1'b1, "rule_status: after the march", status);
    model.image.clear();
  endtask

  // One accept-all rule in the zeroed image gives a beat whose reports wait
  // on the stalled match link, and a match-list write behind them keeps
  // RULE_BUSY set until the link runs again.
  task automatic rule_status_busy();
    bit [31:0] status;
    bit [7:0] value = 8'h3C;
    bit [127:0] list = {random.next(), random.next(), random.next(), random.next()};
    rule_write(TARGET_LEAF_LO, 8'h00, {64'd0, rule_word(20'd0, 20'd0, 12'h000, 1'b1, 1'b1, 2'd0, 8'd0)});
    expect_rejected_flag(1'b0, "rule_status: leaf write after the march", status);
    if (!model.image.walk(12'h000, value).accept) fail("rule_status: the one-rule image does not accept");

    all_ready(100);
    match_ready_pct = 0;
    enable(1'b1);
    send_beat({8{value}}, 8'hFF, 1'b1, 6'd7, {1'b1, 12'h000});
    idle_cycles(60);
    for (int w = 0; w < 4; w++) begin
      apb_write(REG_RULE_WDATA0 + 16'(4 * w), list[32*w +: 32]);
      staging[w] = list[32*w +: 32];
    end
    flag_command(rule_cmd(8'h01, TARGET_LIST, 1'b0, 0, 0), 1'b0, "rule_status: match-list write", status, 1'b0);
    model.image.match_list[1] = list;
    if (!status[RULE_BUSY]) fail("rule_status: the match-list write did not wait for the stalled reports");
    flag_command(rule_cmd(8'h02, TARGET_CLASS, 1'b0, 0, 0), 1'b1, "rule_status: write while RULE_BUSY", status);
    flag_command(rule_cmd(8'h01, TARGET_LIST, 1'b1, 2, 0), 1'b1, "rule_status: read while RULE_BUSY", status);
    if (!status[RULE_BUSY]) fail("rule_status: RULE_BUSY fell with the match link stalled");

    match_ready_pct = 100;
    wait_rule_done("rule_status: match-list write");
    drain("rule_status: reports behind the match-list write");
    expect_rejected_flag(1'b1, "rule_status: after the match-list write ended", status);
    flag_command(rule_cmd(8'h01, TARGET_LIST, 1'b1, 2, 0), 1'b0, "rule_status: match-list read", status);
    apb_expect(REG_RULE_RDATA, list[95:64], "rule_status: match-list word 2");
    enable(1'b0);
  endtask

  task automatic test_rule_status();
    bit [31:0] status;
    all_ready(100);
    wait_core_ready();
    apb_expect(REG_ID, ID_VALUE, "rule_status: ID");
    expect_rejected_flag(1'b0, "rule_status: after reset", status);
    rule_status_fields();

    flag_command(rule_cmd(8'h10, 5, 1'b0, 0, 0), 1'b1, "rule_status: before a core reset", status);
    core_reset(10);
    wait_core_ready();
    expect_rejected_flag(1'b0, "rule_status: after a core reset", status);

    rule_status_start_race();
    rule_status_march();
    rule_status_busy();
    quiesce("rule_status");
  endtask

  // RATES
  task automatic test_rates();
    int tags[$];
    real rate, report_rate;
    longint window;
    int tag = 33;
    bit [11:0] state;
    longint start;
    int bytes;
    start_engine();
    for (int t = 0; t < 6 * LANES; t++) tags.push_back(t);
    feed(tags, 16, 100, 1'b1, 1'b1, rate, window, report_rate);
    quiesce("rates: every byte accepting");
    $display("FIGURE accept_all_bytes_per_cycle %0.3f", rate);
    $display("FIGURE accept_all_reports_per_cycle %0.3f", report_rate);
    if (report_rate < 0.98 || rate < 0.98 || rate > 1.02)
      fail($sformatf("rates: every byte accepting gives %0.3f bytes and %0.3f reports a cycle, the plan states one",
                     rate, report_rate));

    // one stream as back-to-back beats
    state = setup.random_state(random);
    latency_seen[tag] = -1;
    arm_on_accept[tag] = 1'b1;
    start = cycle;
    for (int b = 0; b < 12; b++) send_stream_beat(tag, state, b == 0, b == 11, 8'hFF, 10);
    while (model.results[tag].size() > 0 && cycle - start < 5000) @(posedge clk);
    bytes = 96;
    // ready is high, so the first visible result is the first transfer
    rate = real'(bytes - 1) / real'(last_transfer[tag] - (armed_cycle[tag] + latency_seen[tag]));
    $display("FIGURE burst_bytes_per_cycle %0.4f", rate);
    if (rate < 0.98 / 6.0 || rate > 1.02 / 6.0)
      fail($sformatf("rates: a back-to-back stream runs at %0.4f bytes a cycle, the plan states 8 in 48", rate));
    quiesce("rates: burst");
  endtask

  // DIRECTED CASE
  task automatic test_tcam();
    int listed = 0;
    start_engine();
    tcam_mode = 1'b1;
    tcam_reports = 0;
    for (int header = 0; header < 256; header++) begin
      if (tcam_example_pkg::matched(8'(header)) != 0) listed++;
      send_beat({56'd0, 8'(header)}, 8'h01, 1'b1, 6'(header % 64), {1'b1, tcam_example_pkg::STATE});
    end
    drain("tcam");
    tcam_mode = 1'b0;
    if (tcam_reports != listed) fail($sformatf("tcam: %0d reports, the rules list %0d headers", tcam_reports, listed));
    $display("tcam: %0d headers, %0d with a match list", 256, listed);
    quiesce("tcam");
  endtask

  // SCAN MODE
  // With scan_mode high and scan_en low the block still works, with the APB
  // domain on clk, the reset pins acting directly, and every SRAM read
  // replaced by the wrapper's bypass register. Every lane receives the same
  // tokens in the same cycle, so after a reset and without traffic each lane
  // must read back the same word for every entry, whatever the bypass holds.
  task automatic scan_resets();
    @(posedge clk);
    `DRIVE(rst_n, 1'b0);
    `DRIVE(presetn, 1'b0);
    send_abort = 1'b1;
    repeat (8) @(posedge clk);
    `DRIVE(rst_n, 1'b1);
    `DRIVE(presetn, 1'b1);
    repeat (4) @(posedge clk);
    send_abort = 1'b0;
  endtask

  task automatic test_scan();
    int free_leaf = -1;
    bit [31:0] data;
    bit [7:0] list_addresses[4] = '{8'h00, 8'h5A, 8'hA3, 8'hFF};
    start_engine();
    random_traffic(100, 24, 30, 1'b0);
    quiesce("scan: traffic before");
    for (int a = 255; a >= 0 && free_leaf < 0; a--) if (!setup.builder.leaf_used[a]) free_leaf = a;

    // into scan mode: the APB port now runs on clk
    @(posedge clk);
    `DRIVE(scan_mode, 1'b1);
    pclk_follows_clk = 1'b1;
    scan_resets();
    wait_core_ready();
    for (int w = 0; w < 4; w++) begin
      bit [31:0] pattern = random.next();
      apb_write(REG_RULE_WDATA0 + 16'(4 * w), pattern);
      apb_expect(REG_RULE_WDATA0 + 16'(4 * w), pattern, "scan: staging word");
    end
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_CTRL, 32'h1, "scan: CTRL");
    apb_write(REG_CTRL, 32'h0);
    for (int round = 0; round < 6; round++) begin
      int target = (round % 3 == 0) ? TARGET_NODE : (round % 3 == 1) ? TARGET_LEAF_LO : TARGET_LEAF_HI;
      bit [7:0] address = (target == TARGET_NODE) ? 8'hAD : 8'(free_leaf);
      bit [31:0] seen[LANES][4];
      int words = (target == TARGET_NODE) ? 2 : 4;
      for (int w = 0; w < 4; w++) apb_write(REG_RULE_WDATA0 + 16'(4 * w), random.next());
      rule_spacing();
      apb_write(REG_RULE_CMD, rule_cmd(address, target, 1'b0, 0, 0));
      last_rule_cmd_ns = $realtime;
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < words; w++) begin
          rule_spacing();
          apb_write(REG_RULE_CMD, rule_cmd(address, target, 1'b1, w, lane));
          last_rule_cmd_ns = $realtime;
          wait_rule_done("scan: rule read");
          apb_read(REG_RULE_RDATA, data);
          seen[lane][w] = data;
        end
      for (int lane = 1; lane < LANES; lane++)
        for (int w = 0; w < words; w++)
          if (seen[lane][w] != seen[0][w])
            fail($sformatf("scan: target %0d word %0d reads %08h in lane %0d and %08h in lane 0", target, w,
                           seen[lane][w], lane, seen[0][w]));
    end

    // Both match-list macros take the same address and controls, so staging
    // halves that are equal must read back alike from the two bypass words.
    // Only reads, so the lists that the image reaches stay intact.
    foreach (list_addresses[a]) begin
      bit [31:0] half[2];
      bit [31:0] seen[4];
      foreach (half[w]) half[w] = random.next();
      for (int w = 0; w < 4; w++) apb_write(REG_RULE_WDATA0 + 16'(4 * w), half[w % 2]);
      for (int w = 0; w < 4; w++) begin
        rule_spacing();
        apb_write(REG_RULE_CMD, rule_cmd(list_addresses[a], TARGET_LIST, 1'b1, w, 0));
        last_rule_cmd_ns = $realtime;
        wait_rule_done("scan: match-list read");
        apb_read(REG_RULE_RDATA, seen[w]);
      end
      for (int w = 0; w < 2; w++)
        if (seen[w + 2] != seen[w])
          fail($sformatf("scan: match list %02h word %0d reads %08h from the high macro and %08h from the low one",
                         list_addresses[a], w, seen[w + 2], seen[w]));
    end

    // back to functional mode; the entries written above are not reached
    @(posedge clk);
    `DRIVE(scan_mode, 1'b0);
    pclk_follows_clk = 1'b0;
    @(posedge clk);
    scan_resets();
    wait_core_ready();
    for (int w = 0; w < 4; w++) staging[w] = '0;
    enable(1'b1);
    random_traffic(100, 24, 30, 1'b1);
    quiesce("scan: traffic after");
  endtask
