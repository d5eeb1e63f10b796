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
    walk_on          = 1'b0;
    out_frames       = 0;
    lane0_busy       = 1'b0;
    lane0_gap        = 1'b0;
    lane0_packet_frame = -1;
    sweep_waiting    = 1'b0;
    sweep_due        = 1'b0;
    start_due        = 1'b0;
    reset_count      = 0;
    reset_mode       = 2'b00;
    reset_after_test = 1'b0;
    revision_reset   = 0;
    revision_checks  = 0;
    revision_first_reset = 0;
    revision_after_test  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      s_start[lane]          = 1'b0;
      s_live[lane]           = 1'b0;
      s_dead[lane]           = 1'b0;
      s_kill[lane]           = 1'b0;
      s_halt[lane]           = 1'b0;
      s_halt_bit[lane]       = -1;
      s_revive[lane]         = 1'b0;
      s_retime[lane]         = 1'b0;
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
      s_dead_left[lane]      = 0;
      s_blank_first[lane]    = -1;
      s_blank_last[lane]     = -2;
      s_loss_frame[lane]     = -1;
      s_loss_ps[lane]        = -1;
      f_count[lane]          = 0;
      sweep_offset[lane]     = NO_OFFSET;
      sweep_placed[lane]     = 1'b0;
      for (int phase = 0; phase < PHASES; phase++) sweep_phase[lane][phase] = 1'b0;
      start_offset[lane]     = NO_OFFSET;
      start_code[lane]       = PLAN_FLIP_ERROR;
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
    for (int i = 0; i < INJECTIONS; i++) inject_mem[i] = '0;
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
    clip_losses(now_ps());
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
    bist_done_seen   = 1'b0;
    reset_count      = reset_count + 1;
    reset_after_test = reset_count > 1 && test_mode == 2'b00 && reset_mode != 2'b00;
    reset_mode       = test_mode;
    for (int lane = 0; lane < LANES; lane++) begin
      l_learn_after_ps[lane] = reset_end_ps;
      if (!s_live[lane] || s_dead[lane]) continue;
      lg_pending_ps[lane] = reset_end_ps;
      origin_ps = as_to_ps(s_grid_as[lane] + s_shift_as[lane]);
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

  // Lane 0 in the middle of a frame's slots, with no packet waiting
  task automatic wait_lane0_mid_frame();
    int entry;
    forever begin
      entry = s_frame[0] % HISTORY;
      if (h_number[0][entry] == s_frame[0] && !lane0_busy && !lane0_gap && lane0_queue.size() == 0 &&
          now_ps() > h_start_ps[0][entry] + 160 * period_ps && now_ps() < h_start_ps[0][entry] + 400 * period_ps)
        break;
      @(chip_fall);
    end
  endtask

  // The next phase's packets from a given lane 0 frame on
  task automatic send_phase_at_lane0_frame(int number);
    while (s_frame[0] < number - 1) @(chip_fall);
    wait_lane0_mid_frame();
    if (s_frame[0] != number - 1) fail($sformatf("lane 0 is past frame %0d, where its packets were to start", number));
    push_phase();
    while (!lane0_busy) @(chip_fall);
    if (lane0_packet_frame != number)
      fail($sformatf("the packets meant for lane 0 frame %0d start in frame %0d", number, lane0_packet_frame));
    while (lane0_queue.size() > 0 || lane0_busy) @(chip_fall);
    inform($sformatf("packets of phase %0d sent from lane 0 frame %0d", phase_number - 1, number));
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

  function automatic bit phase_marker(int packet);
    int kind;
    kind = int'(meta_mem[packet][15:12]);
    return kind == KIND_PHASE || kind == KIND_RESET;
  endfunction

  // Next packet of the phase, or -1 at its end
  function automatic int next_packet();
    if (packet_next >= packet_count || phase_marker(packet_next)) return -1;
    return packet_next;
  endfunction

  // Packet of the phase with a given class and value, which the model
  // offers for the bench to pick
  function automatic int offered_packet(int kind, int value);
    for (int packet = packet_next; packet < packet_count && !phase_marker(packet); packet++)
      if (int'(meta_mem[packet][15:12]) == kind && int'(meta_mem[packet][11:0]) == value) return packet;
    return -1;
  endfunction

  task automatic end_phase();
    while (packet_next < packet_count && !phase_marker(packet_next)) packet_next++;
    packet_next++;
    phase_number++;
  endtask

  // Lane 0 in the middle of the frame before a given one
  task automatic wait_lane0_before(int number);
    while (s_frame[0] < number - 1) @(chip_fall);
    wait_lane0_mid_frame();
    if (s_frame[0] != number - 1) fail($sformatf("lane 0 is past frame %0d, where a packet was to go", number));
  endtask

  // One packet in a given lane 0 frame, after wait_lane0_before
  task automatic send_packet(int packet, int number);
    if (packet < 0) begin
      fail($sformatf("no packet to send in lane 0 frame %0d", number));
      return;
    end
    lane0_queue.push_back(packet);
    while (!lane0_busy) @(chip_fall);
    if (lane0_packet_frame != number)
      fail($sformatf("the packet meant for lane 0 frame %0d went out in frame %0d", number, lane0_packet_frame));
    while (lane0_busy) @(chip_fall);
  endtask

  // Header errors come in pairs with a good header after each pair, so a
  // lane keeps its lock. Sequence errors come as flips of frames n, n+6 and
  // n+7, which give three errors whether the receiver predicts from its own
  // predictions (n, n+6, n+7) or from the bits received (n, n+12, n+14).
  task automatic inject_errors(int phase);
    int lane;
    int count;
    int code;
    for (int i = 0; i < INJECTIONS; i++) begin
      if (int'(inject_mem[i][31:24]) != phase) continue;
      lane  = int'(inject_mem[i][23:16]);
      count = int'(inject_mem[i][15:8]);
      code  = int'(inject_mem[i][7:0]);
      if (code >= LOSS_DROPOUT) continue;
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

  // Lanes that drop out for three frames before the given phase
  task automatic drop_lanes(int phase);
    for (int i = 0; i < INJECTIONS; i++)
      if (int'(inject_mem[i][31:24]) == phase && int'(inject_mem[i][7:0]) == LOSS_DROPOUT)
        drop_lane(int'(inject_mem[i][23:16]));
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

  // First status page 0 after the power-on reset, after a given number of
  // resets in all, and after a given number of returns from a test mode
  task automatic require_revision(bit power_on_reset, int resets, int after_test);
    if (power_on_reset && revision_first_reset != 1)
      fail("no status page 0 was read after the power-on reset");
    if (revision_checks < resets)
      fail($sformatf("the first status page 0 was read after %0d resets, fewer than %0d", revision_checks, resets));
    if (revision_after_test < after_test)
      fail($sformatf("the first status page 0 was read after %0d returns from a test mode, fewer than %0d", revision_after_test, after_test));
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
    watchdog_cycles = 460000;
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

    // Reference lane on frames of 556 cycles
    // Every other lane then gains 4 cycles a frame on the output frames and
    // drops one frame in 139, three times, with the lanes in another order
    // each time. Lane 1 takes over the reference afterwards, so that lane 0
    // drops frames too.
    for (int lane = 0; lane < LANES; lane++) l_may_slip[lane] = 1'b1;
    s_idle_mode[0] = 3;
    wait_frames(2);
    for (int lane = 1; lane < LANES; lane++) place_for_drop(lane, 2 * (lane / 6));
    wait_frames(LONG_FRAMES);
    for (int lane = 1; lane < LANES; lane++) place_for_drop(lane, 4 * (lane % 2) - lane / 6);
    wait_frames(LONG_FRAMES);
    for (int lane = 1; lane < LANES; lane++) place_for_drop(lane, lane % 4);
    wait_frames(LONG_FRAMES);
    s_idle_mode[1] = 3;
    wait_frames(2);
    send_phase();
    wait_frames(2);
    s_idle_mode[0] = 2;
    wait_frames(2);
    place_for_drop(0, 0);
    wait_frames(LONG_FRAMES);
  endtask

  // Steps a lane by whole cycles so that, at the first frame that the
  // queue rule drops, slot 31 ends DROP_LEAD_TENTHS / 10 cycles (within half
  // a cycle) before the output frame that shows the frame two ahead of it.
  // That is more than BEGIN_CYCLES, and close enough to the start that the
  // lane's FIFO has room again after the bank release, unless the write
  // collector serves other lanes first. A lane is also moved by a bit a
  // frame for the given number of frames, which sets the frame in which it
  // drops, so that lanes of one collector drop in different frames.
  task automatic place_for_drop(int lane, int bit_frames);
    longint bit_ps;
    longint residue;
    longint error;
    longint best_error;
    int     number;
    int     best_step;

    bit_ps  = 4 * period_ps;
    number  = s_frame[lane] - 1;
    residue = (out_start_ps[(out_frames - 1) % OUT_HISTORY] - h_word_ps[lane][number % HISTORY]) % bit_ps;
    if (residue < 0) residue = residue + bit_ps;
    best_step  = 0;
    best_error = -1;
    for (int step = 0; step < 4; step++) begin
      error = (residue - step * period_ps - DROP_LEAD_TENTHS * period_ps / 10) % bit_ps;
      if (error < 0) error = error + bit_ps;
      if (error > bit_ps / 2) error = bit_ps - error;
      if (best_error < 0 || error < best_error) begin
        best_error = error;
        best_step  = step;
      end
    end
    fork
      automatic int moved_lane   = lane;
      automatic int moved_step   = best_step;
      automatic int moved_frames = bit_frames;
      begin
        sweep_lane(moved_lane, moved_frames < 0 ? -4 : 4, moved_frames < 0 ? -moved_frames : moved_frames);
        sweep_lane(moved_lane, moved_step, 1);
      end
    join_none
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
    if (bist_done_cycle != started + BIST_DONE_EDGE)
      fail($sformatf("%s: memory self-test done at edge %0d after the reset ended, expected at edge %0d",
                     label, bist_done_cycle - started, BIST_DONE_EDGE));
    if (bist_done_cycle - started < BIST_MIN_CYCLES)
      fail($sformatf("%s: memory self-test done after %0d cycles, fewer than the %0d accesses of a single port",
                     label, bist_done_cycle - started, BIST_MIN_CYCLES));
  endtask

  task automatic run_bist();
    longint done_after;
    int     starts [3] = '{2, 700, 2001};
    int     widths [3] = '{1, 2, 3};
    int     ones_starts [2] = '{BIST_DONE_EDGE * 2 / 5, BIST_DONE_EDGE * 4 / 5};
    int     ones_widths [2] = '{4, 8};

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

    // Resets while all-1 words are read
    // March C- reads ones in its third and fifth elements, about 30 to 50%
    // and 70 to 90% of its accesses. The read ports then hold all-1 words
    // through the reset, which no compare of the restarted test may see.
    repeat (200) @(chip_fall);
    pulse_reset(4);
    for (int i = 0; i < 2; i++) begin
      while (cycle < reset_rise_cycle + 3 + ones_starts[i]) @(chip_fall);
      pulse_reset(ones_widths[i]);
    end
    wait_bist_done("after resets while ones are read");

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
    require_revision(1'b0, 1, 1);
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

    watchdog_cycles = 200000;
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

    // Lane 23 alone after a reset
    lone_reference();
  endtask

  // ------------------------------------------------------------------
  // Highest lane as the only reference, off the nominal rate
  // ------------------------------------------------------------------
  // Every lane stops and the chip is reset, so no lane is settled and
  // REF_LANE holds 0. Lane 23 alone sends again, LONE_PPM fast with two
  // idle bits, so its frames are 0.055 cycles shorter than the system
  // frame period. It becomes the lowest-numbered aligned lane and the
  // reference, and the timer must follow it with no settled lane to fall
  // back on. Its headers begin half a frame ahead of the output frame
  // starts, clear of the idle decision 47 cycles before each start.
  //
  // Interface Section 6 keeps the output frames within 3 cycles of the
  // offset taken at the lane's first frame start after it aligns. The
  // chip takes each frame start in a whole cycle that the bench sees only
  // at the pin, so one more cycle is allowed. The walk starts at the
  // earliest cycle in which the lane may be aligned, so its first
  // distance comes at most 6 lane frames, or 0.35 cycles of drift, before
  // the offset is taken. Output frames that kept 2 idle bits would leave
  // the allowance about 73 frames after the walk starts.

  localparam int LONE_LANE   = 23;
  localparam int LONE_PPM    = 100;
  localparam int LONE_LEAD   = FRAME_CYCLES / 2;
  localparam int LONE_LIMIT  = 4;
  localparam int LONE_FRAMES = 100;

  task automatic lone_reference();
    longint wanted_as;
    longint shift_as;

    // Every lane stops, then a reset
    for (int lane = 0; lane < LANES; lane++)
      if (s_live[lane] && !s_dead[lane]) kill_lane(lane);
    wait_frames(7);
    pulse_reset(4);
    wait_frames(2);

    // New rate, and headers about LONE_LEAD cycles before an output frame
    // start, with their edges half a cycle from the clock edges
    wanted_as = (out_start_ps[(out_frames - 1) % OUT_HISTORY] + period_ps / 2 - longint'(LONE_LEAD) * period_ps) * 1_000_000;
    shift_as  = (wanted_as - frame_target_as(LONE_LANE, 0)) % frame_as;
    if (shift_as < 0) shift_as = shift_as + frame_as;
    s_jitter_ps[LONE_LANE] = 0;
    s_idle_mode[LONE_LANE] = 2;
    retime_lane(LONE_LANE, LONE_PPM, 0);
    revive_lane(LONE_LANE, shift_as);
    while (s_dead[LONE_LANE] || expected_aligned(LONE_LANE, now_ps()) == NO) @(chip_fall);

    start_walk(LONE_LANE, $sformatf("input lane %0d alone, %0d ppm fast", LONE_LANE, LONE_PPM));
    walk_limit_cycles = LONE_LIMIT;
    walk_all          = 1'b1;
    wait_frames(LONE_FRAMES);
    end_walk();
  endtask

  // ------------------------------------------------------------------
  // Status pages and counters
  // ------------------------------------------------------------------

  // Lanes whose loss the cases place around a clear of the flags, at
  // whole-cycle offsets from the end of its slot 127, and next to a status
  // frame's start. Each sits at lane 0's phase, so that a sequence bit ends
  // exactly that offset from lane 0's slot 127. A lane placed around more
  // than one clear keeps its offset.
  task automatic load_placed_losses();
    int lane;
    int phase;
    int offset;
    int code;
    for (int i = 0; i < INJECTIONS; i++) begin
      phase  = int'(inject_mem[i][31:24]);
      lane   = int'(inject_mem[i][23:16]);
      offset = int'(inject_mem[i][15:8]) - SWEEP_BIAS;
      code   = int'(inject_mem[i][7:0]);
      if (code == LOSS_AT_CLEAR) begin
        if (phase >= PHASES)
          fail($sformatf("input lane %0d is placed around a clear in phase %0d, beyond the bench's %0d phases", lane, phase, PHASES));
        else if (sweep_offset[lane] != NO_OFFSET && sweep_offset[lane] != offset)
          fail($sformatf("input lane %0d is placed around a clear at %0d cycles, and around an earlier one at %0d cycles",
                         lane, offset, sweep_offset[lane]));
        else
          sweep_phase[lane][phase] = 1'b1;
      end
      case (code)
        LOSS_AT_CLEAR:       sweep_offset[lane] = offset;
        LOSS_AT_STATUS:      start_offset[lane] = offset;
        LOSS_AT_STATUS_SYNC: start_offset[lane] = offset;
        LOSS_AT_STATUS_TYPE: start_offset[lane] = offset;
        default: ;
      endcase
      if (code == LOSS_AT_STATUS_SYNC) start_code[lane] = ERROR_SYNC;
      if (code == LOSS_AT_STATUS_TYPE) start_code[lane] = ERROR_RESERVED;
    end
    for (lane = 0; lane < LANES; lane++)
      if (start_offset[lane] != NO_OFFSET && sweep_offset[lane] == NO_OFFSET)
        fail($sformatf("input lane %0d loses alignment at a status frame's start but not at the lane clear", lane));
  endtask

  // A header's sequence bit ends 40 cycles after slot 127 of the frame
  // before, with two idle bits between them
  task automatic start_status_lanes(longint after_ps);
    longint origin;
    origin = spread_origin(0, after_ps);
    for (int lane = 0; lane < LANES; lane++) begin
      if (sweep_offset[lane] == NO_OFFSET)
        start_lane(lane, PATTERN_RANDOM, 0, spread_origin(lane, after_ps), lane % 2 ? 200 : 0, 0);
      else
        start_lane(lane, PATTERN_RANDOM, 0, origin + longint'(sweep_offset[lane] - 40) * period_ps + frame_ps, 0, 0);
    end
  endtask

  // The clear goes out in the lane 0 frame three after the present one,
  // and each lane placed around it loses alignment in its frame after
  // that one
  task automatic send_phase_with_clear_losses();
    int first;
    int placed;
    wait_lane0_mid_frame();
    first  = s_frame[0] + 3;
    placed = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      sweep_placed[lane] = sweep_phase[lane][phase_number];
      if (!sweep_placed[lane]) continue;
      place_loss(lane, s_frame[lane] + 3);
      placed++;
    end
    if (placed == 0) fail($sformatf("no loss is placed around the clear of phase %0d", phase_number));
    sweep_frame   = first;
    sweep_waiting = 1'b1;
    send_phase_at_lane0_frame(first);
  endtask

  // Lanes still searching after the lane clear move by whole cycles, so
  // that the last edge that samples each sequence bit falls a fixed number
  // of cycles from every output frame start, which hold 552 cycles apart.
  // The move adds at least four bits to one idle run, so that no candidate
  // that the lane follows survives it.
  task automatic move_start_lanes();
    longint start_cycle;
    longint wanted;
    int     shift;
    int     number;
    start_cycle = out_start_cycle[(out_frames - 1) % OUT_HISTORY];
    for (int lane = 0; lane < LANES; lane++) begin
      if (start_offset[lane] == NO_OFFSET) continue;
      if (expected_aligned(lane, now_ps() + frame_ps) != NO)
        fail($sformatf("input lane %0d may align again before it moves", lane));
      number = s_frame[lane];
      if (h_number[lane][number % HISTORY] == number && h_start_ps[lane][number % HISTORY] != as_to_ps(frame_target_as(lane, number)))
        fail($sformatf("input lane %0d is off its frame grid", lane));
      wanted = start_cycle + start_offset[lane] - LOSS_CYCLES;
      shift  = int'((wanted - last_edge_before(sequence_end_ps(lane, number + 2))) % FRAME_CYCLES);
      if (shift < 0) shift = shift + FRAME_CYCLES;
      if (shift < 16) shift = shift + FRAME_CYCLES;
      s_sweep_slot[lane]     = -1;
      s_sweep_cycles[lane]   = shift;
      s_sweep_frames[lane]   = 1;
      a_sync_ps[lane]        = now_ps() + frame_ps / 2;
      a_extra_frames[lane]   = 2;
      l_state[lane]          = LANE_UNKNOWN;
      l_learn_after_ps[lane] = now_ps();
      inform($sformatf("input lane %0d moves by %0d cycles, to lose alignment in cycle S + %0d of an output frame",
                       lane, shift, start_offset[lane]));
    end
  endtask

  function automatic logic [23:0] start_lanes();
    logic [23:0] lanes;
    lanes = '0;
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = start_offset[lane] != NO_OFFSET;
    return lanes;
  endfunction

  // Frame of a lane whose sequence bit is last sampled at a given edge
  function automatic int frame_sampled_at(int lane, longint edge_number);
    for (int number = s_frame[lane]; number < s_frame[lane] + 12; number++)
      if (last_edge_before(sequence_end_ps(lane, number)) == edge_number) return number;
    return -1;
  endfunction

  // The STATUS of the next phase goes out a few lane 0 frames on, and each
  // moved lane loses alignment next to the start of its status frame
  task automatic send_phase_with_start_losses();
    int     number;
    int     frame;
    int     first;
    int     loss_frame [LANES];
    bit     placed;
    longint start_cycle;

    if (!status_offset_known) fail("no status frame has yet given lane 0's offset to the output frames");
    wait_lane0_mid_frame();
    placed = 1'b0;
    number = s_frame[0] + 2;
    while (!placed && number < s_frame[0] + 7) begin
      number = number + 1;
      frame  = number - status_offset;
      start_cycle = out_start_cycle[(out_frames - 1) % OUT_HISTORY] + longint'(frame - (out_frames - 1)) * FRAME_CYCLES;
      placed = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (start_offset[lane] == NO_OFFSET) continue;
        loss_frame[lane] = frame_sampled_at(lane, start_cycle + start_offset[lane] - LOSS_CYCLES);
        first = h_number[lane][s_frame[lane] % HISTORY] == s_frame[lane] ? s_frame[lane] + 1 : s_frame[lane];
        if (loss_frame[lane] < first + 2) placed = 1'b0;
      end
    end
    if (!placed) begin
      fail("the losses at a status frame's start could not be placed within five lane 0 frames");
      return;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (start_offset[lane] != NO_OFFSET) place_loss_at(lane, loss_frame[lane], start_code[lane]);
    inform($sformatf("STATUS in lane 0 frame %0d, due in output frame %0d from cycle %0d", number, frame, start_cycle));
    start_due = 1'b1;
    send_phase_at_lane0_frame(number);
  endtask

  task automatic run_status();
    watchdog_cycles = 200000;
    power_on(2'b00);
    release_reset();
    load_placed_losses();
    start_status_lanes(now_ps());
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

    // Lanes 0, 9, 17 and 23 drop out for three frames and align again, and
    // their flags stay set
    drop_lanes(1);
    wait_frames(4);
    wait_aligned(24'hFFFFFF, 24);
    wait_locked(24'hFFFFFF, 6);
    send_phase();
    wait_statuses(4);

    // Lane clear with losses placed around it, then a clear of both
    // counter groups while those lanes still search
    send_phase_with_clear_losses();
    wait_statuses(4);
    move_start_lanes();
    send_phase();
    wait_statuses(4);

    // Losses in the start cycle of a status frame and in the cycle after
    wait_aligned(start_lanes(), 30);
    send_phase_with_start_losses();
    wait_statuses(4);
    wait_frames(1);
    if (start_due) fail("no status page 0 followed the losses placed at its start");

    // Flag clear alone, after header errors on lanes 1 to 8 and lanes 0,
    // 9, 17 and 23 silent for three frames, with losses on eight lanes
    // around it. Pages 1 to 3 then show every lane count as before.
    inject_errors(5);
    wait_plans(10);
    drop_lanes(5);
    wait_frames(4);
    wait_aligned(24'hFFFFFF, 30);
    wait_locked(24'hFFFFFF, 6);
    send_phase_with_clear_losses();
    wait_statuses(4);
    wait_frames(1);
    if (sweep_due) fail("no status page 0 followed the flag clear");

    // Lane counters and flags cleared together, with the same losses
    drop_lanes(6);
    wait_frames(4);
    wait_aligned(24'hFFFFFF, 30);
    wait_locked(24'hFFFFFF, 6);
    send_phase_with_clear_losses();
    wait_statuses(4);
    wait_frames(1);
    if (sweep_due) fail("no status page 0 followed the clear of lane counters and flags");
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

    // Lost-alignment flags set on lanes 0, 12 and 23 before the reset
    drop_lanes(1);
    wait_frames(4);
    wait_aligned(24'hFFFFFF, 24);
    wait_locked(24'hFFFFFF, 6);
    send_phase();
    wait_statuses(4);

    // A swap that the reset must discard
    push_phase();
    while (lane0_queue.size() > 0 || lane0_busy) @(chip_fall);
    repeat (6) @(chip_fall);
    assert_reset();
    repeat (20) @(chip_fall);

    // Lane 0 idle bit in the first cycle after the reset, a STATUS right
    // behind it that lane 0 cannot yet take, and another STATUS in the
    // first frame after lane 0 surely aligns. The picker may need the
    // first header's own rising edge to lock, so that header may be lost
    // and the 16th header counted is the 17th frame.
    release_at_lane0_idle(1'b1);
    send_phase_at_lane0_frame(lane0_packet_frame + 17);
    wait_swaps(6);
    wait_statuses(4);
    wait_locked(24'h001FFE, 6);
    wait_frames(3);

    // The flags set again, then a one-cycle reset halfway through a packet
    // and a two-cycle one while the banks are being cleared
    drop_lanes(5);
    wait_frames(4);
    wait_aligned(24'hFFFFFF, 24);
    push_phase();
    wait_packet_slots(60);
    pulse_reset(1);
    repeat (150) @(chip_fall);
    pulse_reset(2);

    // A STATUS first, and only the entries written after the resets may
    // route a slot
    wait_aligned(24'h000001, 24);
    send_phase();
    wait_swaps(6);
    wait_statuses(4);
    wait_locked(24'h078000, 6);
    wait_frames(3);
    require_revision(1'b1, 3, 0);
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
    watchdog_cycles = 3000000;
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

    // Changes of reference while every lane holds the frame period, then
    // the slip counters of every lane
    reference_lanes();
    timed_references();
    random_references();
    end_walk();

    // Kept distances of lanes at other phases, and a mean that must not
    // follow the output frames, then the slip counters of every lane
    spread_references();
    returned_references();
    kept_mean();
    send_phase();
    wait_statuses(12);
    end_walk();

    // Lanes 0 and 1 lost and found in turn, after a reset
    lost_and_found();

    // Reference lane 0 stopped in mid-frame, after a reset
    stopped_reference();
  endtask

  // ------------------------------------------------------------------
  // Reference changes among lanes that hold the frame period
  // ------------------------------------------------------------------
  // Lanes 1 to 11 send bits FAST_PPM short and hold the system frame period
  // with an idle run of three bits about once in 72 frames, each at its
  // own point of that cycle. Lanes 12 to 23 send at the nominal rate with
  // two idle bits, and lane 12 + i takes its slot 127 48 + 2i cycles ahead
  // of an output frame start. Lane 12's frames are the yardstick of the
  // output frames.

  localparam int FAST_PPM      = 100;
  localparam int FAST_LAST     = 11;
  localparam int NOMINAL_LANE  = 12;
  localparam int NEAR_SLACK    = 51;
  localparam int TIMED_CHANGES = 9;
  localparam int LOSS_CHANGE   = 4;
  localparam int RETURN_CYCLES = 12;

  task automatic reference_lanes();
    longint base_ps;
    for (int lane = 1; lane < LANES; lane++) kill_lane(lane);
    wait_frames(7);
    base_ps = out_start_ps[(out_frames - 1) % OUT_HISTORY] + period_ps / 2;
    for (int lane = 1; lane < LANES; lane++) begin
      s_pattern[lane]   = PATTERN_RANDOM;
      s_jitter_ps[lane] = 0;
      if (lane <= FAST_LAST) begin
        retime_lane(lane, FAST_PPM, period_as * (24 - 4 * lane) / 11);
        revive_lane(lane, 0);
      end else begin
        revive_lane(lane, revive_shift_as(lane, base_ps, NEAR_SLACK + 2 * (lane - NOMINAL_LANE)));
      end
    end
    wait_frames(2);
    wait_aligned(24'hFFFFFE, 30);
    wait_locked(24'hFFFFFF, 8);
    for (int lane = NOMINAL_LANE; lane < LANES; lane++)
      inform($sformatf("input lane %0d frames leave %0d cycles after their last bit", lane, lane_slack(lane)));
  endtask

  // Lane among the fast ones, other than the present reference, whose next
  // long idle run is furthest away
  function automatic int furthest_long_idle(int present);
    int     best;
    longint best_ps;
    longint end_ps;
    best    = -1;
    best_ps = 0;
    for (int lane = 1; lane <= FAST_LAST; lane++) begin
      if (lane == present || expected_aligned(lane, now_ps()) != YES) continue;
      if (next_long_idle(lane, end_ps) < 0) continue;
      if (best < 0 || end_ps > best_ps) begin
        best    = lane;
        best_ps = end_ps;
      end
    end
    return best;
  endfunction

  // End of slot 127 of a lane 0 frame, which keeps the nominal rate
  function automatic longint lane0_end_ps(int number);
    return as_to_ps(frame_target_as(0, number) + (HEADER_BITS + SLOTS) * s_bit_as[0]);
  endfunction

  // Last lane 0 frame whose packet acts before a given time
  function automatic int lane0_frame_before(longint at_ps);
    int number;
    number = s_frame[0] + 1;
    while (lane0_end_ps(number + 1) + 8 * period_ps < at_ps) number++;
    return number;
  endfunction

  // Each REF_LANE write goes in the lane 0 frame before the present
  // reference sends its long idle run, and names the lane whose own long
  // idle run is furthest away. So every reference is held from the top of
  // its wander to the bottom. After four writes the reference stops
  // sending instead, just before its long idle run, and lane 0 takes over
  // when it loses alignment. It returns RETURN_CYCLES later, half of the
  // 24-cycle range of a kept distance, and takes the reference back when
  // it aligns again, since REF_LANE still names it. Four more writes
  // follow, eight in all.
  task automatic timed_references();
    int     present;
    int     lane;
    int     number;
    int     long_frame;
    longint long_ps;

    present = register_ref_lane(now_ps());
    if (present < LANES) fail($sformatf("REF_LANE names lane %0d before the reference changes", present));
    present = 0;
    start_walk(NOMINAL_LANE, "timed REF_LANE writes");
    wait_frames(2);
    for (int change = 0; change <= TIMED_CHANGES; change++) begin
      number = s_frame[0] + 2;
      if (present != 0) begin
        long_frame = next_long_idle(present, long_ps);
        if (long_frame < 0) begin
          fail($sformatf("input lane %0d sends no long idle run in the next %0d frames", present, 4 * LONG_FRAMES));
          break;
        end
        number = lane0_frame_before(long_ps);
        inform($sformatf("reference lane %0d sends its long idle run after its frame %0d, lane 0 frame %0d ends ahead of it",
                         present, long_frame, number));
      end
      if (change == TIMED_CHANGES) begin
        while (s_frame[0] <= number) @(chip_fall);
        break;
      end

      // Loss of the reference in place of a write, and its return
      if (change == LOSS_CHANGE) begin
        while (s_frame[present] < long_frame) @(chip_fall);
        kill_lane(present);
        inform($sformatf("reference lane %0d stops sending after its frame %0d", present, long_frame));
        wait_frames(6);
        revive_lane(present, longint'(RETURN_CYCLES) * period_as);
        wait_frames(2);
        wait_aligned(24'(1) << present, 30);
        inform($sformatf("input lane %0d aligns again %0d cycles later and takes the reference back", present, RETURN_CYCLES));
        continue;
      end

      wait_lane0_before(number);
      lane = furthest_long_idle(present);
      if (lane < 0) begin
        fail("no fast lane is aligned to take the reference");
        break;
      end
      inform($sformatf("REF_LANE = %0d in lane 0 frame %0d", lane, number));
      send_packet(offered_packet(KIND_REF_LANE, lane), number);
      present = lane;
    end
    end_phase();
    end_walk();
  endtask

  // Writes of the lanes that the model draws, 2 to 5 lane 0 frames apart
  task automatic random_references();
    int number;
    int packet;
    int count;
    start_walk(NOMINAL_LANE, "random REF_LANE writes");
    wait_frames(2);
    number = s_frame[0] + 2;
    count  = 0;
    for (packet = next_packet(); packet >= 0; packet = next_packet()) begin
      packet_next++;
      wait_lane0_before(number);
      send_packet(packet, number);
      number = number + 2 + int'(mix64(longint'(data_seed) * 1000 + count) % 4);
      count++;
    end
    end_phase();
    inform($sformatf("%0d REF_LANE writes at random", count));
    wait_frames(5);
  endtask

  // ------------------------------------------------------------------
  // Kept distances
  // ------------------------------------------------------------------
  // Lanes 13 to 23 take their slot 127 2 cycles apart, so lanes 13, 15, 17,
  // 19, 21 and 23 cover 20 of the 24 cycles of a kept distance. A timer that
  // kept one distance for every lane moves the output frames by 8 cycles or
  // more at one of them.

  localparam int SPREAD_WRITES   = 6;
  localparam int SPREAD_FRAMES   = 4;
  localparam int MEAN_LANE       = 9;
  localparam int MEAN_FRAMES     = 64;
  localparam int MEAN_LANES      = 4;
  localparam int MOVE_CYCLES     = 4;
  localparam int MOVE_FRAMES     = 2;
  localparam int SETTLE_FRAMES   = 6;
  localparam int SETTLE_CYCLES   = 4;
  localparam int RETURN_FIRST    = 15;
  localparam int RETURN_SECOND   = 21;

  task automatic write_ref_lane(int lane, int number);
    wait_lane0_before(number);
    inform($sformatf("REF_LANE = %0d in lane 0 frame %0d", lane, number));
    send_packet(offered_packet(KIND_REF_LANE, lane), number);
  endtask

  // Lane 0 first, whose kept distance is the phase at which lanes 12 to 23
  // were measured when they aligned
  task automatic spread_references();
    int lane;
    write_ref_lane(0, s_frame[0] + 2);
    wait_frames(SPREAD_FRAMES);
    start_walk(NOMINAL_LANE, "REF_LANE writes of lanes 13 to 23");
    wait_frames(2);
    for (int change = 0; change < SPREAD_WRITES; change++) begin
      lane = change % 2 ? 19 + change - 1 : 13 + change;
      write_ref_lane(lane, s_frame[0] + 2);
      wait_frames(SPREAD_FRAMES);
    end
    end_walk();
  endtask

  // Lanes 15 and 21 stop, return 12 cycles later, and stop and return
  // again 12 cycles earlier. After each return each of them takes the
  // reference soon after it aligns, and the output frames must stay at the
  // phase of lane 0, against which both were measured again. A distance
  // kept from before a loss moves them at one of the two returns at least,
  // because the two moves differ by 12 cycles. Before the second return
  // REF_LANE already names lane 15, so it takes the reference before it
  // shows a frame start, at its present distance. Lane 9 returns 12 cycles
  // later, at the nominal rate, for the means that follow.
  task automatic returned_references();
    int     returned [2];
    longint shift_as;
    returned = '{RETURN_FIRST, RETURN_SECOND};
    write_ref_lane(0, s_frame[0] + 2);
    wait_frames(SETTLE_FRAMES);
    for (int lane = 1; lane < LANES; lane++)
      if (lane != NOMINAL_LANE) kill_lane(lane);
    start_walk(NOMINAL_LANE, "REF_LANE writes of lanes aligned again");
    walk_limit_cycles = SETTLE_CYCLES;
    for (int round = 0; round < 2; round++) begin
      if (round > 0) foreach (returned[i]) kill_lane(returned[i]);
      wait_frames(7);
      if (round > 0) write_ref_lane(RETURN_FIRST, s_frame[0] + 2);
      shift_as = round == 0 ? longint'(RETURN_CYCLES) * period_as : frame_as - longint'(RETURN_CYCLES) * period_as;
      if (round == 0) begin
        retime_lane(MEAN_LANE, 0, 0);
        revive_lane(MEAN_LANE, shift_as);
      end
      foreach (returned[i]) revive_lane(returned[i], shift_as);
      wait_frames(2);
      wait_aligned((24'(1) << MEAN_LANE) | (24'(1) << RETURN_FIRST) | (24'(1) << RETURN_SECOND), 30);
      wait_frames(1);
      foreach (returned[i]) begin
        walk_hold = 1'b1;
        write_ref_lane(returned[i], s_frame[0] + 2);
        wait_frames(SETTLE_FRAMES);
        walk_hold = 1'b0;
        wait_frames(SPREAD_FRAMES);
      end
      write_ref_lane(0, s_frame[0] + 2);
      wait_frames(SETTLE_FRAMES);
    end
    end_walk();
    kill_lane(RETURN_SECOND);
    wait_frames(7);
  endtask

  // Lanes 0, 9, 12 and 15 stay, so every mean is in place within
  // MEAN_LANES rounds of the averager. Lanes 9 and 15 send at the nominal
  // rate, so each mean equals the lane's first distance. Reference lane 0
  // then moves the output frames 8 cycles later. Lane 21 aligns and is
  // averaged twice, one cycle apart, so that the averager's later rounds
  // start at either cycle parity. When lane 15 and then lane 9 take the
  // reference, their means must bring the output frames back to the phase
  // at which they were measured.
  task automatic kept_mean();
    int kept [2];
    kept = '{RETURN_FIRST, MEAN_LANE};
    wait_frames(MEAN_LANES * MEAN_FRAMES + 8);
    start_walk(NOMINAL_LANE, "means of input lanes 15 and 9");
    wait_frames(2);
    walk_hold = 1'b1;
    timer_extra_ps = MOVE_CYCLES * period_ps;
    sweep_lane(0, MOVE_CYCLES, MOVE_FRAMES);
    wait_frames(3);
    timer_extra_ps = 0;

    for (int round = 0; round < 2; round++) begin
      revive_lane(RETURN_SECOND, longint'(round) * period_as);
      wait_frames(2);
      wait_aligned(24'(1) << RETURN_SECOND, 30);
      wait_frames(2 * MEAN_FRAMES + 8);
      if (round == 0) begin
        kill_lane(RETURN_SECOND);
        wait_frames(7);
      end
    end

    walk_limit_cycles = SETTLE_CYCLES;
    foreach (kept[i]) begin
      walk_hold = 1'b1;
      write_ref_lane(kept[i], s_frame[0] + 2);
      wait_frames(SETTLE_FRAMES);
      walk_hold = 1'b0;
      wait_frames(SPREAD_FRAMES);
    end
    end_phase();
  endtask

  // ------------------------------------------------------------------
  // Lanes 0 and 1 lost and found in turn
  // ------------------------------------------------------------------
  // A reset first, so that REF_LANE holds its reset value 0. Lanes 0 and 1
  // then send bits FAST_PPM short and hold the system frame period with an
  // idle run of three bits about once in 72 frames. Lanes 2 to 23 send at
  // the nominal rate, and lane 12 + i takes slot 127 46 + 2i cycles before
  // an output frame start. In each round lane 1 stops when lane 0's next
  // idle run of three bits is 34 frames away, and aligns again while lane
  // 0 is the reference. Lane 0 stops when that run is 3 frames away, so
  // lane 1 is the reference until lane 0 aligns again. Each returns half a
  // bit behind its frame grid, which puts its first idle run of three bits
  // about 70 frames later. No sender leaves the system frame period, so no
  // lane may slip.
  //
  // The output frames must stay within WANDER_CYCLES of their first
  // distance to lane 12. Interface Section 6 keeps them within the
  // reference's wander (half a bit either way) and 2 cycles of the phase
  // at which the lanes were measured, and the first distance may lie as
  // far from that phase. The 8 cycles are also the wander term of the
  // 40-cycle hand-off margin of Section 4.3.

  localparam int LOST_LANES    = 2;
  localparam int LOST_ROUNDS   = 10;
  localparam int SECOND_AHEAD  = 34;
  localparam int FIRST_AHEAD   = 3;
  localparam int LOST_TAKEN    = 46;
  localparam int OTHER_SLACK   = 100;
  localparam int OTHER_STEP    = 40;
  localparam int LOST_TAIL     = 40;

  // Wait until a stopped lane has surely left the aligned state
  task automatic wait_lost(int lane);
    while (!s_dead[lane] || expected_aligned(lane, now_ps()) != NO) @(chip_fall);
  endtask

  // A stopped lane sends again FAST_PPM short, half a bit behind its grid
  task automatic return_late(int lane);
    retime_lane(lane, FAST_PPM, -(bit_period_as(FAST_PPM) / 2));
    revive_lane(lane, 0);
  endtask

  task automatic report_round(int round);
    inform($sformatf("after %0d rounds: output frames %0.2f cycles off their distance to input lane %0d, %0.2f at most since the round before",
                     round, real'(walk_last_ps) / real'(period_ps), walk_lane, real'(walk_round_ps) / real'(period_ps)));
    walk_round_ps = 0;
  endtask

  task automatic lost_and_found();
    longint base_ps;
    longint long_ps;
    int     long_frame;
    int     slack;

    // Every lane stops, then a reset
    for (int lane = 0; lane < LANES; lane++)
      if (s_live[lane] && !s_dead[lane]) kill_lane(lane);
    wait_frames(7);
    pulse_reset(4);
    wait_frames(2);

    // New rates and places
    base_ps = out_start_ps[(out_frames - 1) % OUT_HISTORY] + period_ps / 2;
    for (int lane = 0; lane < LANES; lane++) begin
      s_pattern[lane]   = PATTERN_RANDOM;
      s_jitter_ps[lane] = 0;
      if (lane < LOST_LANES) begin
        return_late(lane);
      end else begin
        if (lane < NOMINAL_LANE) slack = OTHER_SLACK + OTHER_STEP * (lane - LOST_LANES);
        else slack = LOST_TAKEN + TAKE_CYCLES + 2 * (lane - NOMINAL_LANE);
        retime_lane(lane, 0, 0);
        revive_lane(lane, revive_shift_as(lane, base_ps, slack));
      end
    end
    wait_frames(2);
    wait_aligned(24'hFFFFFF, 30);

    // The map of the run's first phase, which acts on the cleared banks
    // as it did after the power-on reset
    for (int packet = 0; packet < packet_count && !phase_marker(packet); packet++) lane0_queue.push_back(packet);
    while (lane0_queue.size() > 0 || lane0_busy) @(chip_fall);
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 8);
    for (int lane = NOMINAL_LANE; lane < LANES; lane++)
      inform($sformatf("input lane %0d frames leave %0d cycles after their last bit", lane, lane_slack(lane)));

    start_walk(NOMINAL_LANE, "lanes 0 and 1 lost and found");
    wait_frames(2);
    for (int round = 1; round <= LOST_ROUNDS; round++) begin
      long_frame = next_long_idle(0, long_ps);
      while (long_frame >= 0 && s_frame[0] > long_frame - SECOND_AHEAD) begin
        while (s_frame[0] <= long_frame) @(chip_fall);
        long_frame = next_long_idle(0, long_ps);
      end
      if (long_frame < 0) begin
        fail($sformatf("input lane 0 sends no long idle run in the next %0d frames", 4 * LONG_FRAMES));
        break;
      end

      // Lane 1 out and back under reference lane 0
      while (s_frame[0] <= long_frame - SECOND_AHEAD) @(chip_fall);
      report_round(round - 1);
      kill_lane(1);
      inform($sformatf("round %0d: input lane 1 stops, lane 0 sends its long idle run after its frame %0d", round, long_frame));
      wait_lost(1);
      return_late(1);
      wait_frames(2);
      wait_aligned(24'h000002, 30);
      if (s_frame[0] > long_frame - FIRST_AHEAD) begin
        fail($sformatf("round %0d: input lane 1 aligned again only after lane 0 frame %0d", round, long_frame - FIRST_AHEAD));
        break;
      end

      // Lane 0 out, lane 1 the reference, and lane 0 back
      while (s_frame[0] <= long_frame - FIRST_AHEAD) @(chip_fall);
      kill_lane(0);
      inform($sformatf("round %0d: input lane 0 stops after its frame %0d", round, s_frame[0] - 1));
      wait_lost(0);
      return_late(0);
      wait_frames(2);
      wait_aligned(24'h000001, 30);
      inform($sformatf("round %0d: input lane 0 aligned again and is the reference", round));
    end
    wait_frames(LOST_TAIL);
    report_round(LOST_ROUNDS);
    end_walk();
  endtask

  // ------------------------------------------------------------------
  // Reference lane stopped in mid-frame
  // ------------------------------------------------------------------
  // A reset first, so that REF_LANE holds its reset value 0. Every sender
  // keeps the nominal rate with two idle bits. Lanes 2 to 11 end their
  // frames 30 to 39 cycles before an output frame start, inside the
  // hand-off margin, so each frame waits about 585 cycles for the output
  // frame after that one. Lanes 12 to 23 end theirs 46 to 68 cycles before
  // one. Once lane 1 is settled, each round stops lane 0's sender at the
  // end of a bit, at a random cycle, with the line held at 0. Lane 0 then
  // counts three header errors at the aligner's own header timing before
  // it leaves the aligned state and lane 1 is followed. It sends again at
  // a random phase 8 to 12 output frames after the stop, and the next
  // round starts STOP_AFTER frames after it has surely aligned. The draws
  // come from the run's seed.
  //
  // No sender leaves the system frame period, so the scoreboard fails any
  // slip or lost frame. The output frames start on whole output bits and
  // lane 12 keeps its own bit grid, so their distance to lane 12 moves in
  // steps of 4 cycles. Interface Section 6 keeps the output frames at
  // their phase while the followed lane's sender is stopped, whichever
  // lane is followed, and every kept distance is taken against them there.
  // Within its 3 cycles around the offset, every output frame must
  // therefore show the first distance, and every frame is judged. A stop
  // after header bit 7 and before the end of the header leaves a header
  // that began in time and fails, which may move the output frames by one
  // bit. Lane 0 leaves the aligned state about two frames later, and lane
  // 1 must bring the frames back by the third output frame after its next
  // frame start, so that bit is allowed for STOP_BIT_FRAMES after the
  // stop.

  localparam int STOP_ROUNDS     = 60;
  localparam int STOP_SETTLE     = 70;
  localparam int STOP_BIT_FRAMES = 11;
  localparam int STOP_BIT_CYCLES = 4;
  localparam int STOP_OFF        = 8;
  localparam int STOP_SPREAD     = 5;
  localparam int STOP_AFTER      = 3;
  localparam int STOP_LIMIT      = 3;
  localparam int INSIDE_SLACK    = 30;
  localparam int OUTSIDE_SLACK   = 46;

  task automatic stopped_reference();
    longint unsigned draw;
    longint base_ps;
    longint shift_as;
    longint reported_ps;
    int     slack;
    int     delay;
    int     off;
    int     stopped;
    int     lowest;
    int     highest;
    int     over;
    int     moved;

    // Every lane stops, then a reset
    for (int lane = 0; lane < LANES; lane++)
      if (s_live[lane] && !s_dead[lane]) kill_lane(lane);
    wait_frames(7);
    pulse_reset(4);
    wait_frames(2);

    // Nominal rate and new places
    base_ps = out_start_ps[(out_frames - 1) % OUT_HISTORY] + period_ps / 2;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0) slack = 200;
      else if (lane == 1) slack = 100;
      else if (lane < NOMINAL_LANE) slack = INSIDE_SLACK + lane - 2;
      else slack = OUTSIDE_SLACK + 2 * (lane - NOMINAL_LANE);
      s_pattern[lane]   = PATTERN_RANDOM;
      s_jitter_ps[lane] = 0;
      retime_lane(lane, 0, 0);
      revive_lane(lane, revive_shift_as(lane, base_ps, slack));
    end
    wait_frames(2);
    wait_aligned(24'hFFFFFF, 30);

    // The map of the run's first phase
    for (int packet = 0; packet < packet_count && !phase_marker(packet); packet++) lane0_queue.push_back(packet);
    while (lane0_queue.size() > 0 || lane0_busy) @(chip_fall);
    wait_swaps(6);
    wait_locked(24'hFFFFFF, 8);
    lowest  = 2 * FRAME_CYCLES;
    highest = 0;
    for (int lane = 2; lane < NOMINAL_LANE; lane++) begin
      slack = lane_slack(lane);
      if (slack < lowest) lowest = slack;
      if (slack > highest) highest = slack;
    end
    inform($sformatf("input lanes 2 to 11 wait %0d to %0d cycles from their last bit to the output frame", lowest, highest));

    wait_frames(STOP_SETTLE);
    start_walk(NOMINAL_LANE, "reference lane 0 stopped in mid-frame");
    walk_limit_cycles = STOP_LIMIT;
    walk_all          = 1'b1;
    wait_frames(2);
    reported_ps = 0;
    moved       = 0;
    for (int round = 1; round <= STOP_ROUNDS; round++) begin
      draw     = mix64((longint'(data_seed) << 32) ^ longint'(round) ^ 64'h5709);
      delay    = int'(draw % FRAME_CYCLES);
      off      = STOP_OFF + int'((draw >> 16) % STOP_SPREAD);
      shift_as = longint'((draw >> 24) % longint'(frame_ps)) * 1_000_000;
      over     = walk_over;

      // Stop at a random cycle, with no packet on lane 0
      repeat (delay) @(chip_fall);
      if (lane0_busy || lane0_queue.size() > 0) fail($sformatf("round %0d: lane 0 stops with a packet in flight", round));
      halt_lane(0);
      while (s_halt[0]) @(chip_fall);
      stopped = s_halt_bit[0];
      if (stopped >= 1 && stopped < HEADER_BITS) walk_limit_cycles = STOP_BIT_CYCLES;

      // Lane 0 back at a new phase
      for (int frames = 1; frames <= (off > STOP_BIT_FRAMES ? off : STOP_BIT_FRAMES); frames++) begin
        wait_frames(1);
        if (frames == off) begin
          wait_lost(0);
          revive_lane(0, shift_as);
        end
        if (frames == STOP_BIT_FRAMES) walk_limit_cycles = STOP_LIMIT;
      end
      wait_frames(2);
      wait_aligned(24'h000001, 30);
      wait_frames(STOP_AFTER);

      // A lasting move, and a move within the round
      if (absolute(walk_last_ps) > STOP_LIMIT * period_ps && walk_last_ps != reported_ps) begin
        reported_ps = walk_last_ps;
        fail($sformatf("round %0d of the stopped reference: output frames end the round %0.2f cycles off their distance to the frames of input lane %0d, more than the %0d cycles allowed",
                       round, real'(walk_last_ps) / real'(period_ps), walk_lane, STOP_LIMIT));
      end
      if (walk_over > over) moved++;
      inform($sformatf("round %0d: lane 0 stopped after %0d bits of its frame and sent again %0d frames later, output frames at most %0.2f cycles off their distance to input lane %0d, %0.2f at the end",
                       round, stopped, off, real'(walk_round_ps) / real'(period_ps), walk_lane, real'(walk_last_ps) / real'(period_ps)));
      walk_round_ps = 0;
    end
    if (moved > 0)
      fail($sformatf("in %0d of %0d rounds of the stopped reference, output frames moved beyond their allowance against input lane %0d",
                     moved, STOP_ROUNDS, walk_lane));
    end_walk();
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

    // Status frames while lane 0 moves through its hand-off margin
    status_at_margin();
  endtask

  // ------------------------------------------------------------------
  // Status frames of a lane 0 that crosses its hand-off margin
  // ------------------------------------------------------------------
  // Lane 1 becomes the reference and lane 0 aligns again with cycle E of
  // its frames MARGIN_START cycles ahead of the output frame starts S. It
  // then sends an idle run of three bits after each frame, so each frame
  // comes 4 cycles later against the output frames, until a configuration
  // frame has S - E = 1 (interface Section 13) and the data frame after it
  // misses its output frame and repeats the one before. Every frame from
  // S - E = 37 down is a configuration frame, so that no data frame waits
  // for the write bus this close to the start. STATUS packets ahead of the
  // margin and after the slip must each have their status frame in the
  // output frame where their own frame appears (Sections 4.3 and 9).

  localparam int MARGIN_START  = 77;
  localparam int MARGIN_FRAMES = 11;
  localparam int MARGIN_AFTER  = 3;

  // Cycles from E of a lane 0 frame to the start of the output frame that
  // shows it, or NO_OFFSET where no output frame has
  function automatic int lane0_margin(int number);
    int frame;
    frame = -1;
    for (int back = 2; back < 40 && back < out_frames; back++)
      if (l_shown[0][(out_frames - back) % OUT_HISTORY] == number) frame = out_frames - back;
    if (frame < 0 || h_number[0][number % HISTORY] != number) return NO_OFFSET;
    return int'(out_start_cycle[frame % OUT_HISTORY] - last_edge_before(h_end_ps[0][number % HISTORY]) - TAKE_CYCLES);
  endfunction

  task automatic status_at_margin();
    int number;
    int start;
    int steps;
    int crossing;
    int margin;

    send_phase();
    wait_frames(3);
    kill_lane(0);
    wait_frames(7);
    revive_lane(0, revive_shift_as(0, out_start_ps[(out_frames - 1) % OUT_HISTORY] + period_ps / 2, MARGIN_START + TAKE_CYCLES));
    wait_frames(2);
    wait_aligned(24'h000001, 30);
    wait_locked(24'h000001, 8);
    wait_frames(1);

    // Lane 0's place against the output frames, from the last frame checked
    number = l_shown[0][(out_frames - 2) % OUT_HISTORY];
    margin = lane0_margin(number);
    inform($sformatf("lane 0 frame %0d shown %0d cycles after its cycle E", number, margin));
    if (margin != MARGIN_START) begin
      fail($sformatf("lane 0 aligned again with S - E = %0d, placed at %0d", margin, MARGIN_START));
      return;
    end

    // Lane 0 moves 4 cycles a frame from the frame after start
    l_may_slip[0] = 1'b1;
    start = s_frame[0] + 1;
    steps = (MARGIN_START - 1) / 4;
    crossing = start + steps;
    while (s_frame[0] < start || h_number[0][start % HISTORY] != start) @(chip_fall);
    fork
      sweep_lane(0, 4, steps + MARGIN_AFTER);
    join_none
    send_phase_at_lane0_frame(crossing - MARGIN_FRAMES);
    send_phase_at_lane0_frame(crossing + 2);
    wait_statuses(8);
    wait_frames(2);

    // The stimulus must have met the margin as planned
    margin = lane0_margin(crossing);
    inform($sformatf("lane 0 frame %0d (STATUS_PAGE write) shown with S - E = %0d", crossing, margin));
    if (margin != 1 || !clear_of_edges(h_end_ps[0][crossing % HISTORY]))
      fail($sformatf("lane 0 frame %0d was to be shown one cycle after its cycle E, and was shown at S - E = %0d", crossing, margin));
    if (frame_kind(0, crossing) != FRAME_CONFIG)
      fail($sformatf("lane 0 frame %0d, shown one cycle after its cycle E, is not a configuration frame", crossing));
    if (l_slips[0] != 1)
      fail($sformatf("lane 0 slipped %0d times through its margin, where the data frame after frame %0d must repeat the frame before once",
                     l_slips[0], crossing));
  endtask
