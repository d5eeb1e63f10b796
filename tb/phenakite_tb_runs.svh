// ------------------------------------------------------------------
// phenakite_tb_runs.svh      Test runs selected by +test
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Bench set-up
  // ------------------------------------------------------------------

  task automatic initialize_bench();
    cycle            = 0;
    errors           = 0;
    notes            = 0;
    checked_bits     = 0;
    open_bits        = 0;
    frames_checked   = 0;
    finished         = 1'b0;
    watchdog_cycles  = 120000;
    reset_asserted   = 1'b1;
    scan_shifting    = 1'b0;
    scan_in_driven   = 1'b0;
    reset_fall_cycle = -1;
    reset_rise_cycle = -1;
    reset_end_ps     = 0;
    log_count        = 0;
    last_commit_ps   = 0;
    map_valid        = 1'b0;
    map_valid_ps     = -1;
    l_exact_count    = 0;
    bank_known       = 1'b0;
    bank_maybe       = 0;
    swaps_committed  = 0;
    status_offset_known = 1'b0;
    timer_known      = 1'b0;
    timer_stable     = 0;
    rx_enable        = 1'b1;
    bist_watch       = 1'b0;
    timer_ref        = -3;
    timer_extra_ps   = 0;
    out_frames       = 0;
    lane0_busy       = 1'b0;
    lane0_gap        = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      s_start[lane]          = 1'b0;
      s_live[lane]           = 1'b0;
      s_dead[lane]           = 1'b0;
      s_kill[lane]           = 1'b0;
      s_revive[lane]         = 1'b0;
      s_shift_as[lane]       = 0;
      s_sweep_frames[lane]   = 0;
      s_sweep_slot[lane]     = -1;
      s_spikes[lane]         = 0;
      s_plan_head[lane]      = 0;
      s_plan_tail[lane]      = 0;
      s_lead_slot[lane]      = -1;
      s_look_count[lane]     = 0;
      s_last_bit[lane]       = 1'b0;
      shift_phase[lane]      = -1;
      shift_toggled[lane]    = 1'b0;
      lg_on[lane]            = 1'b0;
      lg_fuzzy[lane]         = 1'b0;
      lg_count[lane]         = 0;
      lg_pending_ps[lane]    = -1;
      l_expect_frame[lane]   = EXPECT_NONE;
      s_frame[lane]          = 0;
      s_bits_sent[lane]      = 0;
      a_sync_ps[lane]        = -1;
      a_lost_ps[lane]        = -1;
      a_extra_frames[lane]   = 0;
      l_state[lane]          = LANE_ZERO;
      l_learn_after_ps[lane] = 0;
      l_may_slip[lane]       = 1'b0;
      l_slips[lane]          = 0;
      for (int entry = 0; entry < HISTORY; entry++) h_number[lane][entry] = -1;
    end
    restart_receivers();
  endtask

  task automatic load_cases();
    string base;
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    base = {folder, "/", test_name};
    for (int i = 0; i < PACKETS; i++) meta_mem[i] = 16'hF000;
    for (int i = 0; i < PAGES; i++) inject_mem[i] = '0;
    $readmemh({base, "_packets.hex"}, packet_mem);
    $readmemh({base, "_meta.hex"}, meta_mem);
    $readmemh({base, "_maps.hex"}, map_mem);
    $readmemh({base, "_status.hex"}, page_mem);
    $readmemh({base, "_inject.hex"}, inject_mem);
    packet_count = 0;
    while (packet_count < PACKETS && int'(meta_mem[packet_count][15:12]) != KIND_END) packet_count++;
    packet_next  = 0;
    phase_number = 0;
    inform($sformatf("%0d packets and markers from %s_packets.hex", packet_count, base));
  endtask

  task automatic watchdog();
    #(longint'(watchdog_cycles) * period_ps);
    fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
    finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (frames_checked == 0 && test_name != "bist") fail("no output frame was checked");
    if (checked_bits == 0) fail("no output bit was checked");
    if (stat_frame.size() > 0) fail($sformatf("%0d status frames never seen", stat_frame.size()));
    $display("SUMMARY %s: %0d output frames, %0d bits checked, %0d bits open, %0d first frames checked against the lock rule, %0d notes, %0d errors",
             test_name, frames_checked, checked_bits, open_bits, l_exact_count, notes, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic run_test();
    case (test_name)
      "workload":  run_workload();
      "skew":      run_skew();
      "crossbar":  run_crossbar();
      "update":    run_update();
      "bist":      run_bist();
      "lookalike": run_lookalike();
      "ppm":       run_ppm();
      "status":    run_status();
      "reset":     run_reset();
      "lanes":     run_lanes();
      "config":    run_config();
      "capture":   run_capture();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  task automatic power_on(bit [1:0] mode);
    rst_n            = 1'b0;
    test_mode        = mode;
    scan_en          = 1'b0;
    reset_asserted   = 1'b1;
    reset_fall_cycle = cycle;
    repeat (12) @(chip_fall);
  endtask

  task automatic release_reset();
    @(chip_fall);
    rst_n            = 1'b1;
    reset_asserted   = 1'b0;
    reset_rise_cycle = cycle;
    reset_end_ps     = posedge_ps + 3 * period_ps;
    on_reset_release();
  endtask

  // Release so that the reset ends on the last rising edge before a time
  task automatic release_reset_before(longint at_ps);
    @(chip_fall);
    while (posedge_ps + 4 * period_ps < at_ps) @(chip_fall);
    rst_n            = 1'b1;
    reset_asserted   = 1'b0;
    reset_rise_cycle = cycle;
    reset_end_ps     = posedge_ps + 3 * period_ps;
    on_reset_release();
  endtask

  task automatic assert_reset();
    @(chip_fall);
    rst_n            = 1'b0;
    reset_asserted   = 1'b1;
    reset_fall_cycle = cycle;
    log_ps[log_count]    = now_ps();
    log_kind[log_count]  = KIND_RESET;
    log_value[log_count] = 0;
    log_count = log_count + 1;
    pend_map.delete();
    pend_after_ps.delete();
    pend_maybe.delete();
    stat_frame.delete();
    stat_end_ps.delete();
    stat_model.delete();
    status_offset_known = 1'b0;
    map_valid  = 1'b0;
    map_valid_ps = -1;
    bank_known = 1'b0;
    timer_ref  = -3;
    for (int lane = 0; lane < LANES; lane++) begin
      close_log(lane);
      l_state[lane]          = s_live[lane] ? LANE_UNKNOWN : LANE_ZERO;
      l_learn_after_ps[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
      a_sync_ps[lane]        = -1;
      a_lost_ps[lane]        = -1;
    end
    restart_receivers();
  endtask

  task automatic on_reset_release();
    longint origin_ps;
    bist_done_seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      l_learn_after_ps[lane] = reset_end_ps;
      if (!s_live[lane] || s_dead[lane]) continue;
      lg_pending_ps[lane] = reset_end_ps;
      origin_ps = as_to_ps(s_origin_as[lane] + s_shift_as[lane]);
      a_sync_ps[lane] = origin_ps > reset_end_ps ? origin_ps : reset_end_ps;
    end
  endtask

  // rst_n low for a given number of cycles
  task automatic pulse_reset(int cycles);
    assert_reset();
    repeat (cycles - 1) @(chip_fall);
    release_reset();
  endtask

  // Release so that the next idle bit of lane 0 falls in the first cycle
  // after the reset ends, with the packets of the next phase right behind
  // it when asked for
  task automatic release_at_lane0_idle(bit with_packets);
    longint bit_ps;
    longint idle_ps;
    bit_ps  = as_to_ps(s_bit_as[0]);
    idle_ps = s_next_end_ps[0];
    while (idle_ps < now_ps() + 8 * period_ps) idle_ps = idle_ps + frame_ps;
    while (s_next_end_ps[0] != idle_ps) @(chip_fall);
    if (with_packets) push_phase();
    release_reset_before(idle_ps);
    inform($sformatf("reset ends at %0d ps, lane 0 idle bit at %0d ps, its next header at %0d ps",
                     reset_end_ps, idle_ps, idle_ps + 2 * bit_ps));
    if (idle_ps <= reset_end_ps || idle_ps >= reset_end_ps + period_ps)
      fail("the lane 0 idle bit is not in the first cycle after the reset");
  endtask

  // Wait until lane 0 is part-way through the slots of a packet
  task automatic wait_packet_slots(int slots);
    while (!lane0_busy) @(chip_fall);
    repeat (4 * (HEADER_BITS + slots)) @(chip_fall);
  endtask

  // ------------------------------------------------------------------
  // Packets on lane 0
  // ------------------------------------------------------------------

  task automatic push_phase();
    int kind;
    while (packet_next < packet_count) begin
      kind = int'(meta_mem[packet_next][15:12]);
      packet_next++;
      if (kind == KIND_PHASE || kind == KIND_RESET) break;
      lane0_queue.push_back(packet_next - 1);
    end
    phase_number++;
  endtask

  task automatic send_phase();
    push_phase();
    while (lane0_queue.size() > 0 || lane0_busy) @(chip_fall);
    inform($sformatf("packets of phase %0d sent", phase_number - 1));
  endtask

  // Header errors come in pairs with a good header after each pair, so a
  // lane keeps its lock. Sequence errors come as flips of frames n, n+6 and
  // n+7, which give three errors whether the receiver predicts from its own
  // predictions (n, n+6, n+7) or from the bits received (n, n+12, n+14).
  task automatic inject_errors(int phase);
    int lane;
    int count;
    int code;
    for (int i = 0; i < PAGES; i++) begin
      if (int'(inject_mem[i][31:24]) != phase) continue;
      lane  = int'(inject_mem[i][23:16]);
      count = int'(inject_mem[i][15:8]);
      code  = int'(inject_mem[i][7:0]);
      if (code == ERROR_SEQUENCE) begin
        for (int triple = 0; triple < count / 3; triple++) begin
          plan_step(lane, PLAN_FLIP);
          repeat (5) plan_step(lane, 0);
          plan_step(lane, PLAN_FLIP);
          plan_step(lane, PLAN_FLIP);
          repeat (6) plan_step(lane, 0);
          plan_step(lane, PLAN_COUNT);
          plan_step(lane, 0);
        end
      end else begin
        for (int error = 0; error < count; error++) begin
          plan_step(lane, code);
          if (error % 2 == 1 || error == count - 1) plan_step(lane, 0);
        end
      end
    end
  endtask

  task automatic plan_step(int lane, int code);
    if (s_plan_tail[lane] >= PLAN_STEPS) begin
      fail($sformatf("header error plan of lane %0d longer than %0d frames", lane, PLAN_STEPS));
      return;
    end
    s_plan[lane][s_plan_tail[lane]] = code;
    s_plan_tail[lane] = s_plan_tail[lane] + 1;
  endtask

  task automatic wait_plans(int timeout_frames);
    longint limit;
    bit     busy;
    limit = now_ps() + longint'(timeout_frames) * frame_ps;
    forever begin
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (plan_left(lane) > 0) busy = 1'b1;
      if (!busy) break;
      if (now_ps() > limit) begin
        fail($sformatf("header error plans not sent within %0d frames", timeout_frames));
        break;
      end
      repeat (16) @(chip_fall);
    end
  endtask

  // ------------------------------------------------------------------
  // Waits
  // ------------------------------------------------------------------

  task automatic wait_frames(int count);
    int target;
    target = out_frames + count;
    while (out_frames < target) @(chip_fall);
  endtask

  task automatic wait_aligned(logic [23:0] lanes, int timeout_frames);
    longint limit;
    bit     all;
    limit = now_ps() + longint'(timeout_frames) * frame_ps;
    forever begin
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && expected_aligned(lane, now_ps()) != YES) all = 1'b0;
      if (all) break;
      if (now_ps() > limit) begin
        fail($sformatf("lanes %06h are not all aligned within %0d frames", lanes, timeout_frames));
        break;
      end
      repeat (16) @(chip_fall);
    end
  endtask

  task automatic wait_locked(logic [23:0] lanes, int timeout_frames);
    longint limit;
    bit     all;
    limit = now_ps() + longint'(timeout_frames) * frame_ps;
    forever begin
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && l_state[lane] != LANE_LOCKED) all = 1'b0;
      if (all) break;
      if (now_ps() > limit) begin
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane] && l_state[lane] != LANE_LOCKED)
            fail($sformatf("input lane %0d delivers no frame that the outputs show within %0d frames", lane, timeout_frames));
        break;
      end
      repeat (16) @(chip_fall);
    end
  endtask

  task automatic wait_swaps(int timeout_frames);
    longint limit;
    limit = now_ps() + longint'(timeout_frames) * frame_ps;
    while (pend_map.size() > 0 && now_ps() <= limit) @(chip_fall);
    if (pend_map.size() > 0) fail($sformatf("%0d swaps not seen within %0d frames", pend_map.size(), timeout_frames));
  endtask

  task automatic wait_statuses(int timeout_frames);
    longint limit;
    limit = now_ps() + longint'(timeout_frames) * frame_ps;
    while (stat_frame.size() > 0 && now_ps() <= limit) @(chip_fall);
  endtask

  // Distinct phases spread over a frame, with distinct sub-cycle offsets
  function automatic longint spread_origin(int lane, longint after_ps);
    return after_ps + 20 * period_ps + longint'((lane * 23) % 138) * 4 * period_ps + longint'(lane) * 311 + 1777;
  endfunction

  task automatic start_all_random(longint after_ps);
    for (int lane = 0; lane < LANES; lane++)
      start_lane(lane, PATTERN_RANDOM, 0, spread_origin(lane, after_ps), lane % 2 ? 200 : 0, 0);
  endtask

  // Cycles between the end of a lane's frame and the output frame that carries it
  function automatic int lane_slack(int lane);
    int frame;
    frame = out_frames - 2;
    return int'((out_start_ps[frame % OUT_HISTORY] - frame_end_ps(lane, frame + l_offset[lane])) / period_ps);
  endfunction

  // ------------------------------------------------------------------
  // Workload: alternating bits on every lane, every slot routed
  // ------------------------------------------------------------------

  task automatic run_workload();
    int     first;
    int     last;
    longint cycles;
    longint rx_bits;
    longint tx_bits;
    longint rx_mbps;
    longint tx_mbps;

    power_on(2'b00);
    release_reset();
    for (int lane = 0; lane < LANES; lane++)
      start_lane(lane, PATTERN_ALTERNATE, 0, spread_origin(lane, now_ps()), 0, 0);
    wait_aligned(24'h000001, 24);
    send_phase();
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 6);

    // Whole output frames only
    first = out_frames;
    wait_frames(11);
    last = first + 10;
    cycles  = out_start_cycle[last % OUT_HISTORY] - out_start_cycle[first % OUT_HISTORY];
    rx_bits = out_rx_bits[last % OUT_HISTORY] - out_rx_bits[first % OUT_HISTORY];
    tx_bits = 0;
    for (int frame = first; frame < last; frame++)
      tx_bits = tx_bits + longint'(HEADER_BITS + SLOTS + out_idle[frame % OUT_HISTORY]) * LANES;
    rx_mbps = rx_bits * 1_000_000 / (cycles * period_ps);
    tx_mbps = tx_bits * 1_000_000 / (cycles * period_ps);
    inform($sformatf("%0d line bits in, %0d out, over %0d cycles of output frames %0d to %0d",
                     rx_bits, tx_bits, cycles, first, last - 1));
    $display("FIGURE rx_mbps %0d", rx_mbps);
    $display("FIGURE tx_mbps %0d", tx_mbps);
    $display("FIGURE window_start_ns %0d", out_start_ps[first % OUT_HISTORY] / 1000);
    $display("FIGURE window_end_ns %0d", out_start_ps[last % OUT_HISTORY] / 1000);
    if (rx_mbps < 800) fail($sformatf("received %0d Mb/s, below 800", rx_mbps));
    if (tx_mbps < 800) fail($sformatf("sent %0d Mb/s, below 800", tx_mbps));
  endtask

  // ------------------------------------------------------------------
  // Skew: lanes at every phase across the hand-off margin
  // ------------------------------------------------------------------
  // A lane's last word may wait a few cycles for the write path, so a lane
  // placed TURN_CYCLES or more past the boundary found must deliver its
  // first frame on the side of that boundary where it was placed.

  localparam int TURN_CYCLES = 3;

  // Lanes 1 to 23 placed again, each its given number of cycles ahead of
  // the output frames, and the side of the boundary that each one takes
  task automatic place_again(int placement, longint base_ps, int target [LANES], bit on_time [LANES]);
    int slack;
    for (int lane = 1; lane < LANES; lane++) kill_lane(lane);
    wait_frames(7);
    for (int lane = 1; lane < LANES; lane++) revive_lane(lane, revive_shift_as(lane, base_ps, target[lane]));
    wait_frames(2);
    wait_locked(24'hFFFFFE, 24);
    wait_frames(2);
    for (int lane = 1; lane < LANES; lane++) begin
      slack = lane_slack(lane);
      if (slack < MARGIN - READ_CYCLES)
        fail($sformatf("input lane %0d frames leave %0d cycles after their last bit", lane, slack));
      if ((slack < FRAME_CYCLES) != on_time[lane])
        fail($sformatf("placement %0d: input lane %0d placed %0d cycles ahead of the output frames leaves its first frame %s",
                       placement, lane, target[lane], on_time[lane] ? "an output frame late" : "in the next output frame, inside the margin"));
      inform($sformatf("placement %0d: lane %0d placed %0d cycles ahead, first frame after %0d cycles, now %0d",
                       placement, lane, target[lane], l_first_slack[lane], slack));
    end
  endtask

  task automatic run_skew();
    longint base_ps;
    int     slack;
    int     target    [LANES];
    bit     on_time   [LANES];
    int     late_high;
    int     time_low;
    int     step;
    int     group;

    watchdog_cycles = 150000;
    power_on(2'b00);
    release_reset();
    while (out_frames < 1) @(chip_fall);
    base_ps = out_start_ps[out_first_frame % OUT_HISTORY];
    inform($sformatf("first output frame %0d at %0d ps", out_first_frame, base_ps));

    // First placement, three cycles apart
    start_lane(0, PATTERN_RANDOM, 0, origin_for_slack(0, 0, base_ps, 200, 0), 0, 0);
    for (int lane = 1; lane < LANES; lane++) begin
      target[lane] = lane < 23 ? 24 + 3 * (lane - 1) : 60;
      start_lane(lane, PATTERN_RANDOM, 0, origin_for_slack(lane, 0, base_ps, target[lane], 0) - (lane * 613) % 3000, 150, 0);
    end
    wait_aligned(24'h000001, 24);
    send_phase();
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 8);
    wait_frames(2);

    late_high = -1000;
    time_low  = 1000;
    for (int lane = 1; lane < 23; lane++) begin
      slack = lane_slack(lane);
      if (slack < FRAME_CYCLES) begin
        if (target[lane] < time_low) time_low = target[lane];
        if (slack < MARGIN - READ_CYCLES)
          fail($sformatf("input lane %0d frames leave %0d cycles after their last bit", lane, slack));
      end else if (target[lane] > late_high) late_high = target[lane];
      inform($sformatf("placement 1: lane %0d placed %0d cycles ahead, frames leave after %0d cycles", lane, target[lane], slack));
    end
    inform($sformatf("hand-off boundary between %0d cycles (highest late) and %0d (lowest on time)", late_high, time_low));
    if (late_high < 0 || time_low >= 1000) begin
      fail("placement 1 did not put lanes on both sides of the hand-off boundary");
      return;
    end
    if (late_high >= time_low + TURN_CYCLES)
      fail($sformatf("placement 1: a lane placed %0d cycles ahead leaves late, one placed %0d cycles ahead on time", late_high, time_low));

    // Second and third placements: half of each write collector's lanes
    // just inside the margin, the other half clear of it, and then swapped
    for (int placement = 2; placement <= 3; placement++) begin
      for (int lane = 1; lane < LANES; lane++) begin
        step  = lane % 4;
        group = lane / 8;
        on_time[lane] = ((lane % 8) >= 4) == (placement == 2);
        if (on_time[lane]) target[lane] = time_low + TURN_CYCLES + 5 * step + group;
        else target[lane] = late_high - TURN_CYCLES - 2 - 9 * step + group;
      end
      place_again(placement, base_ps, target, on_time);
    end

    // One lane swept in one-cycle steps and back, inside its margin
    inform($sformatf("lane 23 swept from %0d cycles", lane_slack(23)));
    sweep_lane(23, 1, 8);
    wait_frames(3);
    inform($sformatf("lane 23 swept to %0d cycles", lane_slack(23)));
    sweep_lane(23, -1, 16);
    wait_frames(3);
    inform($sformatf("lane 23 swept to %0d cycles", lane_slack(23)));
    sweep_lane(23, 1, 8);
    wait_frames(3);
    inform($sformatf("lane 23 swept back to %0d cycles", lane_slack(23)));
  endtask

  // ------------------------------------------------------------------
  // Crossbar: distinct sources across each group
  // ------------------------------------------------------------------

  task automatic run_crossbar();
    power_on(2'b00);
    release_reset();
    start_all_random(now_ps());
    wait_aligned(24'h000001, 24);
    send_phase();
    wait_swaps(6);
    wait_locked(24'h01FFFE, 6);
    wait_frames(3);
    send_phase();
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 6);
    wait_frames(3);
  endtask

  // ------------------------------------------------------------------
  // Update: partial maps and successive swaps
  // ------------------------------------------------------------------

  task automatic run_update();
    power_on(2'b00);
    release_reset();
    start_all_random(now_ps());
    wait_aligned(24'hFFFFFF, 24);
    send_phase();
    wait_frames(4);
    send_phase();
    wait_swaps(6);
    wait_locked(24'h0000C0, 6);
    wait_frames(2);
    send_phase();
    wait_swaps(6);
    wait_frames(3);
    send_phase();
    wait_swaps(6);
    wait_locked(24'h0010C0, 6);
    wait_frames(3);
  endtask

  // ------------------------------------------------------------------
  // Memory self-test
  // ------------------------------------------------------------------

  // March C- makes ten accesses to every word, and a connection memory has
  // one port
  localparam int BIST_MIN_CYCLES = 10 * 256;
  localparam int BIST_MAX_CYCLES = 20000;

  task automatic wait_bist_done(string label);
    longint started;
    started = reset_rise_cycle + 3;
    while (!bist_done_seen && cycle < started + BIST_MAX_CYCLES) @(chip_fall);
    if (!bist_done_seen) begin
      fail($sformatf("%s: memory self-test not done within %0d cycles", label, BIST_MAX_CYCLES));
      return;
    end
    inform($sformatf("%s: memory self-test done %0d cycles after reset", label, bist_done_cycle - started));
    if (bist_done_cycle - started < BIST_MIN_CYCLES)
      fail($sformatf("%s: memory self-test done after %0d cycles, fewer than the %0d accesses of a single port",
                     label, bist_done_cycle - started, BIST_MIN_CYCLES));
  endtask

  task automatic run_bist();
    longint done_after;
    int     starts [3] = '{2, 700, 2001};
    int     widths [3] = '{1, 2, 3};

    watchdog_cycles = 150000;

    // Functional traffic with a map, then a reset with frames and a packet in flight
    power_on(2'b00);
    release_reset();
    start_all_random(now_ps());
    wait_aligned(24'h000001, 24);
    send_phase();
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 6);
    push_phase();
    wait_packet_slots(40);
    assert_reset();
    repeat (4) @(chip_fall);
    test_mode  = 2'b01;
    rx_enable  = 1'b0;
    bist_watch = 1'b1;
    repeat (6) @(chip_fall);

    // The test starts in the first cycle after the reset ends. Short resets
    // in its first cycles and in mid-test restart it.
    release_reset();
    for (int i = 0; i < 3; i++) begin
      while (cycle < reset_rise_cycle + 3 + starts[i]) @(chip_fall);
      pulse_reset(widths[i]);
    end
    wait_bist_done("after short resets");

    // A reset in the drain cycles of the next test
    done_after = bist_done_cycle - (reset_rise_cycle + 3);
    repeat (200) @(chip_fall);
    pulse_reset(4);
    while (cycle < reset_rise_cycle + 3 + done_after - 3) @(chip_fall);
    pulse_reset(1);
    wait_bist_done("after a reset at the end");

    // A whole test from a long reset
    repeat (200) @(chip_fall);
    assert_reset();
    repeat (10) @(chip_fall);
    release_reset();
    wait_bist_done("whole test");
    repeat (200) @(chip_fall);

    // Back to functional mode under reset. The memories hold the test's
    // last pattern, so only the clearing after reset keeps the entries that
    // no packet writes at "send 0".
    assert_reset();
    repeat (4) @(chip_fall);
    test_mode  = 2'b00;
    bist_watch = 1'b0;
    rx_enable  = 1'b1;
    repeat (4) @(chip_fall);
    release_at_lane0_idle(1'b0);
    wait_aligned(24'hFFFFFF, 24);
    wait_frames(2);
    send_phase();
    wait_swaps(6);
    wait_statuses(4);
    wait_locked(24'hE00001, 6);
    wait_frames(3);
  endtask

  // ------------------------------------------------------------------
  // Look-alike headers in the slots
  // ------------------------------------------------------------------

  // Kinds of look-alike ahead of a lane's first real header
  localparam int LOOK_NONE     = 0;
  localparam int LOOK_LASTING  = 1;
  localparam int LOOK_BROKEN   = 2;
  localparam int LOOK_SHORT    = 3;
  localparam int LOOK_TWO      = 4;
  localparam int LOOK_AFTER    = 5;
  localparam int LOOK_MIXED    = 6;
  localparam int LOOK_ZERO_SEQ = 7;
  localparam int LOOK_PAIR     = 8;

  // Look-alikes of one kind at slots that differ from lane to lane, sent
  // from a lead-in that ends the frame before the lane's first real header
  task automatic set_lookalikes(int lane, int kind);
    int first;
    int second;
    first  = 12 + (lane * 29) % 61;
    second = first + 22 + (lane * 7) % 27;
    s_look_count[lane]    = kind == LOOK_NONE ? 0 : kind >= LOOK_TWO && kind != LOOK_ZERO_SEQ ? 2 : 1;
    s_look_slot[lane][0]  = first;
    s_look_slot[lane][1]  = second;
    s_look_flags[lane][0] = 1 << LOOK_SEQUENCE;
    s_look_flags[lane][1] = 0;
    case (kind)
      LOOK_BROKEN:   s_look_flags[lane][0] = (1 << LOOK_SEQUENCE) | (1 << LOOK_TOGGLE);
      LOOK_SHORT:    s_look_flags[lane][0] = (1 << LOOK_SEQUENCE) | (1 << LOOK_SHORT_IDLE);
      LOOK_AFTER: begin
        s_look_flags[lane][0] = (1 << LOOK_SEQUENCE) | (1 << LOOK_AFTER_ONE);
        s_look_flags[lane][1] = 1 << LOOK_AFTER_ONE;
      end
      LOOK_MIXED:    s_look_flags[lane][1] = 1 << LOOK_AFTER_ONE;
      LOOK_ZERO_SEQ: s_look_flags[lane][0] = 0;
      LOOK_PAIR:     s_look_flags[lane][1] = 1 << LOOK_TOGGLE;
      default: ;
    endcase
    s_lead_slot[lane] = first - 8;
  endtask

  task automatic run_lookalike();
    int kinds [LANES] = '{LOOK_LASTING, LOOK_LASTING, LOOK_BROKEN, LOOK_SHORT, LOOK_TWO, LOOK_AFTER, LOOK_MIXED,
                          LOOK_ZERO_SEQ, LOOK_PAIR, LOOK_AFTER, LOOK_NONE, LOOK_LASTING, LOOK_BROKEN, LOOK_TWO,
                          LOOK_SHORT, LOOK_MIXED, LOOK_PAIR, LOOK_LASTING, LOOK_ZERO_SEQ, LOOK_BROKEN, LOOK_TWO,
                          LOOK_LASTING, LOOK_AFTER, LOOK_SHORT};

    power_on(2'b00);
    release_reset();

    // Lane 0 first, as the map comes in on it
    set_lookalikes(0, kinds[0]);
    a_extra_frames[0] = 12;
    start_lane(0, PATTERN_LOOKALIKE, 0, spread_origin(0, now_ps()), 0, 0);
    wait_aligned(24'h000001, 40);
    send_phase();
    wait_swaps(6);

    // Every other lane finds its look-alikes before its first real header.
    // Its phase moves a cycle in the middle of each frame, so the phase
    // picker steps once a frame while the lane follows its candidates.
    for (int lane = 1; lane < LANES; lane++) begin
      set_lookalikes(lane, kinds[lane]);
      a_extra_frames[lane] = 12;
      start_lane(lane, PATTERN_LOOKALIKE, 0, spread_origin(lane, now_ps()), 0, 0);
      s_sweep_cycles[lane] = lane % 2 ? -1 : 1;
      s_sweep_frames[lane] = 30;
      s_sweep_slot[lane]   = 40 + (lane * 17) % 80;
    end
    wait_locked(24'hFFFFFE, 40);
    wait_frames(2);
    if (l_exact_count < LANES - 1)
      fail($sformatf("only %0d of %0d lanes had their first frame checked against the lock rule", l_exact_count, LANES - 1));
    send_phase();
    wait_statuses(4);
    wait_frames(2);
  endtask

  // ------------------------------------------------------------------
  // Rate offsets
  // ------------------------------------------------------------------

  // A lane off the system frame rate on a fixed idle run, placed so that
  // the frame it delivers first ends a given number of cycles before an
  // output frame
  task automatic start_off_rate(int lane, int ppm, int idle, int slack_cycles);
    longint bit_ps;
    longint origin;
    bit_ps = as_to_ps(bit_period_as(ppm));
    origin = out_start_ps[(out_frames - 1) % OUT_HISTORY] - longint'(slack_cycles) * period_ps
             - 15 * (HEADER_BITS + SLOTS + idle) * bit_ps - (HEADER_BITS + SLOTS) * bit_ps;
    while (origin < now_ps() + 4 * bit_ps) origin = origin + frame_ps;
    l_may_slip[lane] = 1'b1;
    start_lane(lane, PATTERN_RANDOM, ppm, origin, lane % 2 ? 200 : 0, idle);
  endtask

  task automatic wait_slip(int lane, int timeout_frames);
    longint limit;
    limit = now_ps() + longint'(timeout_frames) * frame_ps;
    while (l_slips[lane] == 0 && now_ps() <= limit) wait_frames(1);
  endtask

  task automatic run_ppm();
    int ppm;

    power_on(2'b00);
    release_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 16 || lane == 19 || lane == 20 || lane == 21 || lane == 23) continue;
      if (lane == 0) ppm = 100;
      else if (lane == 22) ppm = 2000;
      else if (lane % 4 == 1) ppm = 100;
      else if (lane % 4 == 2) ppm = -100;
      else if (lane % 4 == 3) ppm = 200;
      else ppm = -200;
      start_lane(lane, PATTERN_RANDOM, ppm, spread_origin(lane, now_ps()), lane % 3 == 0 ? 300 : 0, 0);
    end
    wait_aligned(24'h000001, 24);
    send_phase();
    wait_swaps(6);

    // Lanes 19 and 21 fall behind by 5 cycles a frame, and start just clear
    // of the margin, so they soon repeat frames. Lanes 16, 20 and 23 gain 4
    // cycles a frame and start a frame late, so they soon drop frames.
    start_off_rate(19, -2000, 3, 100);
    start_off_rate(21, -2000, 3, 75);
    start_off_rate(16, 0, 1, 10);
    start_off_rate(20, 0, 1, 20);
    start_off_rate(23, 0, 1, 30);
    wait_locked(24'hFFFFFF, 26);
    for (int lane = 16; lane < LANES; lane++) if (l_may_slip[lane]) wait_slip(lane, 50);
    for (int lane = 16; lane < LANES; lane++)
      if (l_may_slip[lane] && l_slips[lane] == 0)
        fail($sformatf("input lane %0d, %0d cycles a frame off the system frame period, never slipped",
                       lane, s_idle_mode[lane] == 1 ? 4 : 5));
    wait_frames(2);
    send_phase();
    wait_statuses(6);
    for (int lane = 0; lane < LANES; lane++)
      inform($sformatf("input lane %0d sent %0d bits", lane, s_bits_sent[lane]));
  endtask

  // ------------------------------------------------------------------
  // Status pages and counters
  // ------------------------------------------------------------------

  task automatic run_status();
    power_on(2'b00);
    release_reset();
    start_all_random(now_ps());
    wait_aligned(24'hFFFFFF, 24);
    send_phase();
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 6);
    // Idle runs of 0 and 4 bits move reference lane 0 by up to four bits
    timer_extra_ps = 16 * period_ps;
    inject_errors(1);
    wait_plans(60);
    wait_frames(4);
    timer_extra_ps = 0;
    send_phase();
    wait_statuses(4);
    send_phase();
    wait_statuses(4);
    send_phase();
    wait_statuses(4);
    wait_frames(1);
  endtask

  // ------------------------------------------------------------------
  // Reset in mid-traffic
  // ------------------------------------------------------------------

  task automatic scan_enable_toggle();
    while (!finished) begin
      repeat ($urandom_range(17, 3)) @(chip_fall);
      scan_en = !scan_en;
    end
  endtask

  task automatic run_reset();
    power_on(2'b00);
    release_reset();
    fork
      scan_enable_toggle();
    join_none
    for (int lane = 0; lane < LANES; lane++)
      start_lane(lane, PATTERN_RANDOM, 0, spread_origin(lane, now_ps()), lane == 0 ? 0 : 200, 0);
    wait_aligned(24'hFFFFFF, 24);
    send_phase();
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 6);
    wait_frames(3);

    // A swap that the reset must discard
    push_phase();
    while (lane0_queue.size() > 0 || lane0_busy) @(chip_fall);
    repeat (6) @(chip_fall);
    assert_reset();
    repeat (20) @(chip_fall);

    // Lane 0 idle bit in the first cycle after the reset, a packet right behind it
    release_at_lane0_idle(1'b1);

    wait_aligned(24'hFFFFFF, 24);
    wait_frames(3);
    send_phase();
    wait_swaps(6);
    wait_statuses(4);
    wait_locked(24'h001FFE, 6);
    wait_frames(3);

    // A one-cycle reset halfway through a packet, and a two-cycle one while
    // the banks are being cleared
    push_phase();
    wait_packet_slots(60);
    pulse_reset(1);
    repeat (150) @(chip_fall);
    pulse_reset(2);

    // Only the entries written after the resets may route a slot
    wait_aligned(24'hFFFFFF, 24);
    wait_frames(2);
    send_phase();
    wait_swaps(6);
    wait_statuses(4);
    wait_locked(24'h078000, 6);
    wait_frames(3);
  endtask

  // ------------------------------------------------------------------
  // Lane loss, reference lane and transition-free frames
  // ------------------------------------------------------------------

  // The returning reference lane ends its frames this many cycles before
  // the output frame starts, so its headers reach the output timer about
  // 47 cycles ahead of a frame start. Every measurement of the offset then
  // falls next to the timer's idle decision.
  localparam int REFERENCE_SLACK = 65;

  task automatic run_lanes();
    power_on(2'b00);
    release_reset();
    for (int lane = 0; lane < LANES; lane++)
      start_lane(lane, lane == 4 || lane == 11 ? PATTERN_RUNS : PATTERN_RANDOM, lane == 11 ? 200 : 0,
                 spread_origin(lane, now_ps()), lane % 2 ? 200 : 0, 0);
    wait_aligned(24'hFFFFFF, 24);
    send_phase();
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 6);

    // Frames without a transition
    s_pattern[3] = PATTERN_FLAT;

    // Lane 7 as reference, then its frames drift a bit a frame
    send_phase();
    wait_statuses(4);
    wait_frames(3);
    timer_extra_ps = 4 * period_ps;
    sweep_lane(7, 4, 5);
    wait_frames(3);
    timer_extra_ps = 0;
    wait_frames(3);

    // Reference lost together with another lane
    kill_lane(7);
    kill_lane(5);
    wait_frames(7);

    // Noise on the open input of lane 5
    s_spikes[5] = 8;
    while (s_spikes[5] > 0) @(chip_fall);
    send_phase();
    wait_statuses(4);

    // Both back at new phases. Lane 7 takes the reference again with its
    // headers reaching the timer in the cycles of the idle decision.
    revive_lane(5, 100 * period_as);
    revive_lane(7, revive_shift_as(7, out_start_ps[(out_frames - 1) % OUT_HISTORY], REFERENCE_SLACK));
    wait_frames(2);
    wait_locked(24'h0000A0, 24);
    wait_aligned(24'h0000A0, 8);
    wait_frames(2);
    send_phase();
    wait_statuses(4);
    send_phase();
    wait_statuses(8);
    wait_frames(1);
  endtask

  // ------------------------------------------------------------------
  // Capture mode: every register on test_clk
  // ------------------------------------------------------------------
  // The bench clock is test_clk here and the senders send a bit per four of
  // its cycles. No packet is sent, as the bank clearing that packets wait
  // for starts in func mode only, so the map stays invalid and every slot
  // must be 0. Lane 0 sends three idle bits a frame, so the output frames
  // must follow it once it aligns, as the reference lane.

  task automatic run_capture();
    watchdog_cycles = 80000;
    power_on(2'b10);

    // A scan shift under reset first. The reset registers shift too, so the
    // outputs are judged again only from the end of the shift.
    scan_shifting = 1'b1;
    scan_en       = 1'b1;
    repeat (60) @(chip_fall);
    scan_en       = 1'b0;
    scan_shifting = 1'b0;
    reset_fall_cycle = cycle;
    repeat (12) @(chip_fall);
    release_reset();
    start_lane(0, PATTERN_RANDOM, 0, spread_origin(0, now_ps()), 0, 3);
    for (int lane = 1; lane < LANES; lane++)
      start_lane(lane, PATTERN_RANDOM, 0, spread_origin(lane, now_ps()), lane % 2 ? 400 : 0, 0);
    wait_aligned(24'hFFFFFF, 24);
    wait_frames(8);
    if (!timer_known) fail("the output frames never held a distance to reference lane 0");

    // With every lane lost, reference lane 0 last, the timer runs free again
    // on two idle bits. When lane 0 comes back at another phase, the timer
    // takes its distance anew.
    for (int lane = 1; lane < LANES; lane++) kill_lane(lane);
    wait_frames(6);
    kill_lane(0);
    wait_frames(9);
    revive_lane(0, 200 * period_as);
    wait_frames(2);
    wait_aligned(24'h000001, 24);
    wait_frames(8);

    // Two shift windows that begin on different test-clock phases
    scan_shifting = 1'b1;
    scan_in_driven = 1'b1;
    shift_window(0);
    repeat (7) @(chip_fall);
    shift_window(1);
    scan_in_driven = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane % 4 != 0 && !shift_toggled[lane])
        fail($sformatf("output lane %0d never changed in %0d shift edges", lane, 2 * SHIFT_EDGES));
  endtask

  // ------------------------------------------------------------------
  // Staggered shift
  // ------------------------------------------------------------------
  // Group g is clocked on test-clock edges 3n + g, counted from the first
  // edge after scan_en rises. A scan output changes only on the edges of
  // its chain's group, and every other output, driven by one register,
  // only on the edges of that register's group. Each window is longer than
  // a chain, so that the toggling pattern on the scan inputs reaches every
  // register of a netlist.

  localparam int SHIFT_EDGES = 3 * 1600;

  task automatic shift_window(int window);
    logic [23:0] last;
    logic [23:0] sample;
    logic [23:0] changed;
    int          phase;

    scan_en = 1'b1;
    for (int chain = 0; chain < 6; chain++) rx_data[4 * chain] = 1'b0;
    #(period_ps / 4);
    last = tx_data;
    for (int edge_number = 0; edge_number < SHIFT_EDGES; edge_number++) begin
      @(chip_fall);
      sample  = tx_data;
      changed = sample ^ last;
      last    = sample;
      phase   = edge_number % 3;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!changed[lane]) continue;
        shift_toggled[lane] = 1'b1;
        if (lane % 4 == 0) begin
          if (phase != lane / 8)
            fail($sformatf("window %0d: scan output tx_data[%0d] of group %0d changed on shift edge %0d", window, lane, lane / 8, edge_number));
        end else if (shift_phase[lane] < 0) begin
          shift_phase[lane] = phase;
        end else if (shift_phase[lane] != phase) begin
          fail($sformatf("window %0d: output lane %0d changed on shift edge %0d, and before on edges 3n + %0d",
                         window, lane, edge_number, shift_phase[lane]));
          shift_phase[lane] = phase;
        end
      end
      for (int chain = 0; chain < 6; chain++) rx_data[4 * chain] = 1'((edge_number / 3) % 2);
    end
    scan_en = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Configuration corners
  // ------------------------------------------------------------------

  task automatic run_config();
    power_on(2'b00);
    release_reset();
    start_all_random(now_ps());
    wait_aligned(24'h000001, 24);
    send_phase();
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 6);
    send_phase();
    wait_statuses(4);
    send_phase();
    wait_swaps(6);
    wait_frames(3);
    send_phase();
    wait_frames(5);
    send_phase();
    wait_frames(2);
    send_phase();
    wait_swaps(8);
    wait_frames(3);
    send_phase();
    wait_statuses(4);
    wait_frames(1);
  endtask
