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
    reset_fall_cycle = -1;
    reset_rise_cycle = -1;
    reset_end_ps     = 0;
    log_count        = 0;
    last_commit_ps   = 0;
    map_valid        = 1'b0;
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
      s_error_left[lane]     = 0;
      s_frame[lane]          = 0;
      s_bits_sent[lane]      = 0;
      s_static[lane]         = random_slots(data_seed + 7, lane, 0);
      s_toggle[lane]         = '0;
      a_sync_ps[lane]        = -1;
      a_lost_ps[lane]        = -1;
      a_extra_frames[lane]   = 0;
      l_state[lane]          = LANE_ZERO;
      l_learn_after_ps[lane] = 0;
      l_may_slip[lane]       = 1'b0;
      l_slips[lane]          = 0;
      l_alternate_seen[lane] = 1'b0;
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
    $display("SUMMARY %s: %0d output frames, %0d bits checked, %0d bits open, %0d notes, %0d errors",
             test_name, frames_checked, checked_bits, open_bits, notes, errors);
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
    repeat (12) @(negedge core_clk);
  endtask

  task automatic release_reset();
    @(negedge core_clk);
    rst_n            = 1'b1;
    reset_asserted   = 1'b0;
    reset_rise_cycle = cycle;
    reset_end_ps     = posedge_ps + 3 * period_ps;
    on_reset_release();
  endtask

  // Release so that the reset ends on the last rising edge before a time
  task automatic release_reset_before(longint at_ps);
    @(negedge core_clk);
    while (posedge_ps + 4 * period_ps < at_ps) @(negedge core_clk);
    rst_n            = 1'b1;
    reset_asserted   = 1'b0;
    reset_rise_cycle = cycle;
    reset_end_ps     = posedge_ps + 3 * period_ps;
    on_reset_release();
  endtask

  task automatic assert_reset();
    @(negedge core_clk);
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
    bank_known = 1'b0;
    timer_ref  = -3;
    for (int lane = 0; lane < LANES; lane++) begin
      l_state[lane]          = s_live[lane] ? LANE_UNKNOWN : LANE_ZERO;
      l_learn_after_ps[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
      a_sync_ps[lane]        = -1;
      a_lost_ps[lane]        = -1;
    end
    restart_receivers();
  endtask

  task automatic on_reset_release();
    longint origin_ps;
    for (int lane = 0; lane < LANES; lane++) begin
      l_learn_after_ps[lane] = reset_end_ps;
      if (!s_live[lane] || s_dead[lane]) continue;
      origin_ps = as_to_ps(s_origin_as[lane] + s_shift_as[lane]);
      a_sync_ps[lane] = origin_ps > reset_end_ps ? origin_ps : reset_end_ps;
    end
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
    while (lane0_queue.size() > 0 || lane0_busy) @(negedge core_clk);
    inform($sformatf("packets of phase %0d sent", phase_number - 1));
  endtask

  task automatic inject_errors(int phase);
    for (int i = 0; i < PAGES; i++) begin
      if (int'(inject_mem[i][31:24]) != phase) continue;
      s_error_code[inject_mem[i][23:16]] = int'(inject_mem[i][7:0]);
      s_error_left[inject_mem[i][23:16]] = int'(inject_mem[i][15:8]);
    end
  endtask

  // ------------------------------------------------------------------
  // Waits
  // ------------------------------------------------------------------

  task automatic wait_frames(int count);
    int target;
    target = out_frames + count;
    while (out_frames < target) @(negedge core_clk);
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
      repeat (16) @(negedge core_clk);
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
      repeat (16) @(negedge core_clk);
    end
  endtask

  task automatic wait_swaps(int timeout_frames);
    longint limit;
    limit = now_ps() + longint'(timeout_frames) * frame_ps;
    while (pend_map.size() > 0 && now_ps() <= limit) @(negedge core_clk);
    if (pend_map.size() > 0) fail($sformatf("%0d swaps not seen within %0d frames", pend_map.size(), timeout_frames));
  endtask

  task automatic wait_statuses(int timeout_frames);
    longint limit;
    limit = now_ps() + longint'(timeout_frames) * frame_ps;
    while (stat_frame.size() > 0 && now_ps() <= limit) @(negedge core_clk);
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

  task automatic run_skew();
    longint base_ps;
    int     slack;
    int     target    [LANES];
    int     boundary;
    int     lowest_near;
    int     highest_far;
    int     near_count;
    int     far_count;

    watchdog_cycles = 100000;
    power_on(2'b00);
    release_reset();
    while (out_frames < 1) @(negedge core_clk);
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

    lowest_near = 1000;
    highest_far = -1;
    for (int lane = 1; lane < 23; lane++) begin
      slack = lane_slack(lane);
      if (slack < FRAME_CYCLES) begin
        if (target[lane] < lowest_near) lowest_near = target[lane];
        if (slack < MARGIN - READ_CYCLES)
          fail($sformatf("input lane %0d frames leave %0d cycles after their last bit", lane, slack));
      end else if (target[lane] > highest_far) highest_far = target[lane];
      inform($sformatf("placement 1: lane %0d placed %0d cycles ahead, frames leave after %0d cycles", lane, target[lane], slack));
    end
    boundary = lowest_near < 1000 ? lowest_near : highest_far + 3;
    inform($sformatf("hand-off boundary near %0d cycles (highest late %0d, lowest on time %0d)", boundary, highest_far, lowest_near));

    // Second placement, one cycle apart around the boundary
    for (int lane = 1; lane < LANES; lane++) kill_lane(lane);
    wait_frames(7);
    for (int lane = 1; lane < LANES; lane++) begin
      target[lane] = lane < 23 ? boundary - 11 + (lane - 1) : boundary;
      revive_lane(lane, revive_shift_as(lane, base_ps, target[lane]));
    end
    wait_frames(2);
    wait_locked(24'hFFFFFE, 24);
    wait_frames(2);

    near_count = 0;
    far_count  = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      slack = lane_slack(lane);
      if (slack < FRAME_CYCLES) near_count++;
      else far_count++;
      if (slack < MARGIN - READ_CYCLES)
        fail($sformatf("input lane %0d frames leave %0d cycles after their last bit", lane, slack));
      inform($sformatf("placement 2: lane %0d placed %0d cycles ahead, first frame after %0d cycles, now %0d",
                       lane, target[lane], l_first_slack[lane], slack));
    end
    inform($sformatf("%0d lanes leave in the next output frame, %0d one frame later", near_count, far_count));
    if (near_count == 0 || far_count == 0)
      note("the second placement did not put lanes on both sides of the hand-off boundary");

    // One lane swept in one-cycle steps through the boundary and back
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

  task automatic run_bist();
    longint started;
    watchdog_cycles = 60000;
    rx_enable  = 1'b0;
    bist_watch = 1'b1;
    power_on(2'b01);
    start_all_random(now_ps());
    for (int round = 0; round < 2; round++) begin
      bist_done_seen = 1'b0;
      release_reset();
      started = reset_rise_cycle + 3;
      while (!bist_done_seen && cycle < started + 20000) @(negedge core_clk);
      if (!bist_done_seen) fail("memory self-test not done within 20,000 cycles");
      else inform($sformatf("memory self-test done %0d cycles after reset", bist_done_cycle - started));
      repeat (200) @(negedge core_clk);
      assert_reset();
      repeat (10) @(negedge core_clk);
    end

    // Back to functional mode under reset
    test_mode  = 2'b00;
    bist_watch = 1'b0;
    rx_enable  = 1'b1;
    repeat (4) @(negedge core_clk);
    release_reset();
    wait_frames(4);
  endtask

  // ------------------------------------------------------------------
  // Look-alike headers in the slots
  // ------------------------------------------------------------------

  task automatic run_lookalike();
    longint release_ps;
    longint bit_ps;
    int     slot;

    power_on(2'b00);
    release_ps = posedge_ps + 2 * frame_ps;
    bit_ps = 4 * period_ps;

    // Each look-alike comes a few slots after the reset ends, ahead of any real header
    for (int lane = 0; lane < 9; lane++) begin
      slot = lane == 0 ? 60 : lane < 5 ? 10 + 30 * (lane - 1) : 20 + 30 * (lane - 5);
      s_static[lane] = with_lookalike(random_slots(data_seed + 3, lane, 0), slot,
                                      lane == 0 ? TYPE_CONFIG : TYPE_DATA, lane[0], lane % 4 == 1 || lane % 4 == 2);
      if (lane >= 5) s_toggle[lane][127 - (slot + 7)] = 1'b1;
      a_extra_frames[lane] = 12;
      start_lane(lane, lane < 5 ? PATTERN_STATIC : PATTERN_TOGGLE, 0,
                 release_ps - longint'(HEADER_BITS + slot - 12) * bit_ps - 2 * frame_ps + lane * 97, 0, 0);
    end
    for (int lane = 9; lane < LANES; lane++)
      start_lane(lane, PATTERN_RANDOM, 0, spread_origin(lane, release_ps), 0, 0);
    release_reset_before(release_ps);

    wait_aligned(24'h000001, 40);
    send_phase();
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 12);
    wait_frames(2);
    send_phase();
    wait_statuses(4);
    wait_frames(2);
  endtask

  // ------------------------------------------------------------------
  // Rate offsets
  // ------------------------------------------------------------------

  task automatic run_ppm();
    int     ppm;
    longint bit_ps;
    longint latest_ps;
    longint origin;

    power_on(2'b00);
    release_reset();
    for (int lane = 0; lane < 23; lane++) begin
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

    // A lane off the system frame rate, placed to run late within a few frames of lock
    bit_ps = as_to_ps(bit_period_as(-2000));
    latest_ps = out_start_ps[(out_frames - 1) % OUT_HISTORY];
    origin = latest_ps - 100 * period_ps - 16 * 139 * bit_ps - 136 * bit_ps;
    while (origin < now_ps() + 4 * bit_ps) origin = origin + frame_ps;
    l_may_slip[23] = 1'b1;
    start_lane(23, PATTERN_RANDOM, -2000, origin, 200, 3);
    wait_locked(24'hFFFFFF, 26);
    while (l_slips[23] == 0 && out_frames < 4000) begin
      wait_frames(1);
      if (now_ps() > origin + 60 * frame_ps) break;
    end
    if (l_slips[23] == 0) fail("input lane 23, 5 cycles a frame late, never slipped");
    wait_frames(3);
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
    inject_errors(1);
    wait_frames(5);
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
      repeat ($urandom_range(17, 3)) @(negedge core_clk);
      scan_en = !scan_en;
    end
  endtask

  task automatic run_reset();
    longint bit_ps;
    longint idle_ps;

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
    while (lane0_queue.size() > 0 || lane0_busy) @(negedge core_clk);
    repeat (6) @(negedge core_clk);
    assert_reset();
    repeat (20) @(negedge core_clk);

    // Lane 0 idle bit in the first cycle after the reset, a packet right behind it
    bit_ps = as_to_ps(s_bit_as[0]);
    idle_ps = s_next_end_ps[0];
    while (idle_ps < now_ps() + 8 * period_ps) idle_ps = idle_ps + frame_ps;
    while (s_next_end_ps[0] != idle_ps) @(negedge core_clk);
    push_phase();
    release_reset_before(idle_ps);
    inform($sformatf("reset ends at %0d ps, lane 0 idle bit at %0d ps, its packet header at %0d ps",
                     reset_end_ps, idle_ps, idle_ps + 2 * bit_ps));
    if (idle_ps <= reset_end_ps || idle_ps >= reset_end_ps + period_ps)
      fail("the lane 0 idle bit is not in the first cycle after the reset");

    wait_aligned(24'hFFFFFF, 24);
    wait_frames(3);
    send_phase();
    wait_swaps(6);
    wait_statuses(4);
    wait_locked(24'h001FFE, 6);
    wait_frames(3);
  endtask

  // ------------------------------------------------------------------
  // Lane loss, reference lane and transition-free frames
  // ------------------------------------------------------------------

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
    send_phase();
    wait_statuses(4);

    // Both back at new phases
    revive_lane(5, 100 * period_as);
    revive_lane(7, 200 * period_as);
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
