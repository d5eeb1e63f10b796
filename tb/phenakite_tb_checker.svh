// ------------------------------------------------------------------
// phenakite_tb_checker.svh      Scoreboard of output frames and status
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 40) $display("ERROR %s t=%0d ns: %s", test_name, now_ps() / 1000, message);
    if (errors == 200) begin
      $display("ERROR %s: stopped after %0d errors", test_name, errors);
      finish_run();
    end
  endtask

  task automatic note(string message);
    notes = notes + 1;
    $display("NOTE %s t=%0d ns: %s", test_name, now_ps() / 1000, message);
  endtask

  task automatic inform(string message);
    $display("INFO %s t=%0d ns: %s", test_name, now_ps() / 1000, message);
  endtask

  function automatic int saturated(int count);
    return count > 255 ? 255 : count;
  endfunction

  function automatic int frame_kind(int lane, int number);
    int entry;
    if (number < 0) return FRAME_NONE;
    entry = number % HISTORY;
    if (h_number[lane][entry] != number) return FRAME_NONE;
    return h_kind[lane][entry];
  endfunction

  function automatic bit periodic_pattern(int lane);
    return s_pattern[lane] == PATTERN_ALTERNATE;
  endfunction

  function automatic longint frame_end_ps(int lane, int number);
    int entry;
    if (number < 0) return -1;
    entry = number % HISTORY;
    if (h_number[lane][entry] != number) return -1;
    return h_end_ps[lane][entry];
  endfunction

  // ------------------------------------------------------------------
  // Alignment, reference lane and counters the chip must show
  // ------------------------------------------------------------------

  function automatic int expected_aligned(int lane, longint at_ps);
    longint since;
    bit     lost_window;
    if (lane < 0 || lane >= LANES) return NO;
    lost_window = a_lost_ps[lane] >= 0 && at_ps >= a_lost_ps[lane] && at_ps < a_lost_ps[lane] + 5 * frame_ps;
    // Sixteen headers span at least 14.5 frames; by 19.5 frames a lane
    // is aligned even when the search missed its first header
    if (a_sync_ps[lane] >= 0 && at_ps >= a_sync_ps[lane]) begin
      since = at_ps - a_sync_ps[lane];
      if (since < 29 * frame_ps / 2) return lost_window ? UNSURE : NO;
      if (since < (39 + 2 * a_extra_frames[lane]) * frame_ps / 2) return UNSURE;
      return YES;
    end
    return lost_window ? UNSURE : NO;
  endfunction

  // ------------------------------------------------------------------
  // Lost-alignment flags
  // ------------------------------------------------------------------

  task automatic add_loss(int lane, longint lo_ps, longint hi_ps, bit sure);
    if (f_count[lane] >= LOSS_RECORDS) begin
      fail($sformatf("more than %0d losses of alignment on input lane %0d", LOSS_RECORDS, lane));
      return;
    end
    f_lo_ps[lane][f_count[lane]] = lo_ps;
    f_hi_ps[lane][f_count[lane]] = hi_ps;
    f_sure[lane][f_count[lane]]  = sure;
    f_count[lane] = f_count[lane] + 1;
  endtask

  // A reset clears every flag, and a loss that the chip had not yet seen
  // when the reset started never happens
  task automatic clip_losses(longint at_ps);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < f_count[lane]; k++) begin
        if (f_hi_ps[lane][k] >= at_ps) f_hi_ps[lane][k] = at_ps - 1;
        if (f_lo_ps[lane][k] > f_hi_ps[lane][k]) f_lo_ps[lane][k] = f_hi_ps[lane][k];
      end
  endtask

  // The flag that a status frame starting at at_ps shows. A clear of the
  // flags acts some cycles after the end of its packet's slot 127 at the
  // pin, a reset within its first edges.
  function automatic int expected_lost(int lane, longint at_ps);
    longint clear_lo;
    longint clear_hi;
    longint lo;
    longint hi;
    bit     open_clear;
    bit     possible;
    bit     surely;
    clear_lo   = -1;
    clear_hi   = -1;
    open_clear = 1'b0;
    for (int i = 0; i < log_count; i++) begin
      if (log_kind[i] == KIND_RESET) hi = log_ps[i] + 5 * period_ps;
      else if (log_kind[i] == KIND_COUNT_CLEAR && (log_value[i][CLEAR_LANE_BIT] || log_value[i][CLEAR_FLAG_BIT]))
        hi = log_ps[i] + CLEAR_LAG_CYCLES * period_ps;
      else continue;
      lo = log_ps[i];
      if (lo >= at_ps) break;
      if (hi < at_ps) begin
        clear_lo   = lo;
        clear_hi   = hi;
        open_clear = 1'b0;
      end else begin
        open_clear = 1'b1;
      end
    end
    possible = 1'b0;
    surely   = 1'b0;
    for (int k = 0; k < f_count[lane]; k++) begin
      if (f_hi_ps[lane][k] < clear_lo || f_lo_ps[lane][k] > at_ps) continue;
      possible = 1'b1;
      if (f_sure[lane][k] && f_lo_ps[lane][k] > clear_hi && f_hi_ps[lane][k] < at_ps) surely = 1'b1;
    end
    if (surely && !open_clear) return YES;
    return possible ? UNSURE : NO;
  endfunction

  function automatic bit no_lane_aligned(longint at_ps);
    for (int lane = 0; lane < LANES; lane++)
      if (expected_aligned(lane, at_ps) != NO) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void replay_log(longint at_ps, output int accepted, output int crc_errors, output int rejected,
                                     output int maybe, output int ref_lane, output int page, output longint lane_clear_ps);
    accepted      = 0;
    crc_errors    = 0;
    rejected      = 0;
    maybe         = 0;
    ref_lane      = 0;
    page          = 0;
    lane_clear_ps = -1;
    for (int i = 0; i < log_count; i++) begin
      if (log_ps[i] >= at_ps) break;
      case (log_kind[i])
        KIND_RESET: begin
          accepted      = 0;
          crc_errors    = 0;
          rejected      = 0;
          maybe         = 0;
          ref_lane      = 0;
          page          = 0;
          lane_clear_ps = log_ps[i];
        end
        KIND_CRC:    crc_errors = saturated(crc_errors + 1);
        KIND_REJECT: rejected = saturated(rejected + 1);
        default: begin
          accepted = saturated(accepted + 1);
          if (log_kind[i] == KIND_SWAP_MAYBE) maybe = maybe + 1;
          if (log_kind[i] == KIND_REF_LANE) ref_lane = log_value[i];
          if (log_kind[i] == KIND_STATUS_PAGE) page = log_value[i];
          if (log_kind[i] == KIND_COUNT_CLEAR) begin
            if (log_value[i][CLEAR_PACKET_BIT]) begin
              accepted   = 0;
              crc_errors = 0;
              rejected   = 0;
              maybe      = 0;
            end
            if (log_value[i][CLEAR_LANE_BIT]) lane_clear_ps = log_ps[i];
          end
        end
      endcase
    end
  endfunction

  function automatic int register_ref_lane(longint at_ps);
    int accepted, crc_errors, rejected, maybe, ref_lane, page;
    longint lane_clear_ps;
    replay_log(at_ps, accepted, crc_errors, rejected, maybe, ref_lane, page, lane_clear_ps);
    return ref_lane;
  endfunction

  // Reference lane, -1 while it cannot be told, -2 with none aligned
  function automatic int expected_reference(longint at_ps, output int present);
    int preferred;
    int state;
    int unsure;
    preferred = register_ref_lane(at_ps);
    present = NO;
    for (int lane = 0; lane < LANES; lane++) begin
      state = expected_aligned(lane, at_ps);
      if (state == YES) present = YES;
      else if (state == UNSURE && present == NO) present = UNSURE;
    end
    if (preferred < LANES) begin
      state = expected_aligned(preferred, at_ps);
      if (state == YES) return preferred;
      if (state == UNSURE) return -1;
    end
    unsure = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      state = expected_aligned(lane, at_ps);
      if (state == YES) return unsure ? -1 : lane;
      if (state == UNSURE) unsure = 1;
    end
    return unsure ? -1 : -2;
  endfunction

  // ------------------------------------------------------------------
  // Events from the senders
  // ------------------------------------------------------------------

  task automatic note_header_error(int lane, longint at_ps);
    int state;
    state = expected_aligned(lane, at_ps);
    if (state == NO) return;
    event_ps.push_back(at_ps);
    event_lane.push_back(lane);
    event_slip.push_back(1'b0);
    event_unsure.push_back(state == UNSURE);
    if (state == UNSURE) note($sformatf("header error on lane %0d while its alignment is uncertain", lane));
  endtask

  task automatic packet_received(int packet, int number, longint at_ps);
    int kind;
    int value;
    kind  = int'(meta_mem[packet][15:12]);
    value = int'(meta_mem[packet][11:0]);
    if (kind == KIND_DISCARD) return;
    if (expected_aligned(0, at_ps) != YES)
      note($sformatf("packet %0d ends while lane 0 is not surely aligned", packet));
    log_ps[log_count]    = at_ps;
    log_kind[log_count]  = kind;
    log_value[log_count] = value;
    log_count = log_count + 1;
    if (kind == KIND_SWAP || kind == KIND_SWAP_MAYBE) begin
      pend_map.push_back(value);
      pend_after_ps.push_back(at_ps);
      pend_maybe.push_back(kind == KIND_SWAP_MAYBE);
    end
    if (kind == KIND_COUNT_CLEAR && sweep_waiting) begin
      sweep_waiting     = 1'b0;
      sweep_due         = 1'b1;
      sweep_clear_ps    = at_ps;
      sweep_clear_value = value;
      if (number != sweep_frame)
        fail($sformatf("the %s placed in lane 0 frame %0d went out in frame %0d", clear_name(value), sweep_frame, number));
      if (!value[CLEAR_LANE_BIT] && !value[CLEAR_FLAG_BIT])
        fail($sformatf("the COUNT_CLEAR placed in lane 0 frame %0d clears no flag", sweep_frame));
    end
    if (kind == KIND_STATUS) begin
      stat_frame.push_back(number);
      stat_end_ps.push_back(at_ps);
      stat_model.push_back(value == NO_PAGE ? -1 : value);
    end
  endtask

  // ------------------------------------------------------------------
  // Frame lock rule applied to the bits sent
  // ------------------------------------------------------------------
  // The search follows up to two candidates over the lane's bit log. A
  // candidate that fails on the very bit where another header is found
  // leaves the outcome open, as the rule does not order the two.

  function automatic bit log_bit_at(int lane, int start, int position);
    if (position < start) return 1'b0;
    return lg_bits[lane][position];
  endfunction

  function automatic bit header_fields_ok(int lane, int start, int header);
    logic [6:0] fields;
    for (int i = 0; i < 7; i++) fields[6 - i] = log_bit_at(lane, start, header + i);
    if (fields[6:2] != SYNC) return 1'b0;
    return fields[1:0] == TYPE_DATA || (lane == 0 && fields[1:0] == TYPE_CONFIG);
  endfunction

  function automatic int rule_lock(int lane, int start);
    bit       active    [2];
    int       header    [2];
    int       frame_end [2];
    int       headers   [2];
    bit [6:0] history   [2];
    bit       value;
    bit       failed;
    bit       expected;
    int       found;
    int       offset;

    for (int c = 0; c < 2; c++) active[c] = 1'b0;
    for (int position = start; position < lg_count[lane]; position++) begin
      value  = lg_bits[lane][position];
      failed = 1'b0;

      // Candidates
      for (int c = 0; c < 2; c++) begin
        if (!active[c]) continue;
        if (header[c] >= 0) begin
          offset = position - header[c];
          if (offset == 6 && !header_fields_ok(lane, start, header[c])) begin
            active[c] = 1'b0;
            failed = 1'b1;
          end else if (offset == 7) begin
            if (headers[c] >= 7 && (history[c] == '0 || value != prbs_bit(history[c]))) begin
              active[c] = 1'b0;
              failed = 1'b1;
              continue;
            end
            history[c] = prbs_step(history[c], value);
            headers[c] = headers[c] + 1;
            if (headers[c] == 16) return header[c];
            frame_end[c] = header[c] + HEADER_BITS + SLOTS;
            header[c] = -1;
          end
        end else if (position >= frame_end[c]) begin
          offset = position - frame_end[c];
          if (value) begin
            if (offset == 0) begin
              active[c] = 1'b0;
              failed = 1'b1;
            end else begin
              header[c] = position;
            end
          end else if (offset == 3) begin
            active[c] = 1'b0;
            failed = 1'b1;
          end
        end
      end

      // Search
      found = position - 6;
      if (found < start || log_bit_at(lane, start, found - 1) || !header_fields_ok(lane, start, found)) continue;
      expected = 1'b0;
      for (int c = 0; c < 2; c++) if (active[c] && header[c] == found) expected = 1'b1;
      if (expected) continue;
      if (failed) return LOCK_UNCLEAR;
      for (int c = 0; c < 2; c++) begin
        if (active[c]) continue;
        active[c]  = 1'b1;
        header[c]  = found;
        headers[c] = 0;
        history[c] = '0;
        break;
      end
    end
    return LOCK_LATER;
  endfunction

  // First data frame that the lane must deliver after it aligns, once the
  // log shows the lock; EXPECT_NONE when the rule cannot tell it
  function automatic int lock_frame(int lane);
    int     starts;
    int     result   [2];
    int     number;
    int     entry;
    longint index;

    if (!lg_on[lane]) return EXPECT_NONE;
    starts = lg_fuzzy[lane] ? 2 : 1;
    for (int variant = 0; variant < starts; variant++) begin
      result[variant] = rule_lock(lane, variant);
      if (result[variant] == LOCK_UNCLEAR) return EXPECT_NONE;
      if (result[variant] == LOCK_LATER) return lg_count[lane] >= LOG_BITS ? EXPECT_NONE : EXPECT_OPEN;
    end
    if (starts == 2 && result[0] != result[1]) return EXPECT_NONE;

    // Header of a real frame, then the first data frame from it on
    index = lg_base[lane] + result[0];
    for (number = s_frame[lane]; number >= 0 && number > s_frame[lane] - HISTORY; number--) begin
      entry = number % HISTORY;
      if (h_number[lane][entry] == number && h_index[lane][entry] == index) break;
    end
    if (number < 0 || number <= s_frame[lane] - HISTORY) begin
      notes = notes + 1;
      $display("NOTE %s t=%0d ns: input lane %0d would align on a look-alike at log bit %0d", test_name, now_ps() / 1000, lane, result[0]);
      return EXPECT_NONE;
    end
    while (frame_kind(lane, number) == FRAME_CONFIG) number++;
    if (frame_kind(lane, number) == FRAME_NONE) return EXPECT_OPEN;
    return number;
  endfunction

  function automatic int expected_first(int lane);
    if (l_expect_frame[lane] == EXPECT_OPEN) l_expect_frame[lane] = lock_frame(lane);
    return l_expect_frame[lane];
  endfunction

  // The slots of the lane's first frame reach the outputs only when the
  // map routes them by the time the frame is stored
  function automatic bit first_visible(int lane, int number);
    int entry;
    entry = number % HISTORY;
    return map_valid && map_valid_ps >= 0 && map_valid_ps <= h_start_ps[lane][entry];
  endfunction

  // ------------------------------------------------------------------
  // Candidates for the frame that each input lane contributes
  // ------------------------------------------------------------------

  task automatic add_candidate(int lane, inout int count, input int role, input int number, input logic [127:0] slots);
    if (count >= CANDIDATES) return;
    cand_role[lane][count]  = role;
    cand_frame[lane][count] = number;
    cand_slots[lane][count] = slots;
    count = count + 1;
  endtask

  task automatic build_candidates(int frame, longint start_ps);
    int count;
    int number;
    int entry;
    for (int lane = 0; lane < LANES; lane++) begin
      count = 0;
      case (l_state[lane])
        LANE_ZERO: begin
          add_candidate(lane, count, ROLE_ZERO, -1, '0);
        end
        LANE_LOCKED: begin
          number = frame + l_offset[lane];
          add_candidate(lane, count, ROLE_PRIMARY, number, stored_slots(lane, number));
          add_candidate(lane, count, ROLE_REPEAT, number - 1, stored_slots(lane, number - 1));
          add_candidate(lane, count, ROLE_DROP, number + 1, stored_slots(lane, number + 1));
        end
        default: begin
          add_candidate(lane, count, ROLE_ZERO, -1, '0);
          for (number = s_frame[lane] - 1; number >= 0 && number >= s_frame[lane] - 12; number--) begin
            entry = number % HISTORY;
            if (h_number[lane][entry] != number) continue;
            if (h_start_ps[lane][entry] < l_learn_after_ps[lane]) break;
            if (h_end_ps[lane][entry] + 30 * period_ps > start_ps) continue;
            if (h_kind[lane][entry] == FRAME_DEAD || h_kind[lane][entry] == FRAME_LEAD) continue;
            add_candidate(lane, count, ROLE_LEARN, number, h_slots[lane][entry]);
          end
        end
      endcase
      cand_count[lane] = count;
    end
  endtask

  // ------------------------------------------------------------------
  // Evaluation of one map against the captured output frame
  // ------------------------------------------------------------------

  function automatic logic [11:0] map_entry(int which, int out_lane, int slot);
    if (which == 1) return map_next[out_lane][slot];
    return map_valid ? map_active[out_lane][slot] : 12'hF80;
  endfunction

  task automatic evaluate(int which, bit status_frame);
    logic [11:0] index;
    int          source;
    int          slot;
    int          mask;
    logic        observed;
    for (int lane = 0; lane < LANES; lane++) begin
      eval_survivors[which][lane] = (1 << cand_count[lane]) - 1;
      eval_positions[which][lane] = 0;
    end
    eval_zero_errors[which] = 0;
    for (int out_lane = 0; out_lane < LANES; out_lane++) begin
      if (out_lane == 0 && status_frame) continue;
      for (int out_slot = 0; out_slot < SLOTS; out_slot++) begin
        observed = o_slots[out_lane][127 - out_slot];
        index  = map_entry(which, out_lane, out_slot);
        source = int'(index[11:7]);
        slot   = int'(index[6:0]);
        if (source >= LANES) begin
          if (observed) eval_zero_errors[which] = eval_zero_errors[which] + 1;
          continue;
        end
        eval_positions[which][source] = eval_positions[which][source] + 1;
        mask = eval_survivors[which][source];
        for (int c = 0; c < cand_count[source]; c++)
          if (mask[c] && cand_slots[source][c][127 - slot] !== observed) mask[c] = 1'b0;
        eval_survivors[which][source] = mask;
      end
    end
  endtask

  function automatic int failing_lanes(int which);
    int count;
    count = eval_zero_errors[which] > 0 ? 1 : 0;
    for (int lane = 0; lane < LANES; lane++)
      if (eval_positions[which][lane] > 0 && eval_survivors[which][lane] == 0) count = count + 1;
    return count;
  endfunction

  function automatic bit maps_equivalent();
    logic [11:0] now_index;
    logic [11:0] next_index;
    for (int out_lane = 0; out_lane < LANES; out_lane++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        now_index  = map_entry(0, out_lane, slot);
        next_index = map_next[out_lane][slot];
        if (now_index[11:7] >= LANES && next_index[11:7] >= LANES) continue;
        if (now_index != next_index) return 1'b0;
      end
    return 1'b1;
  endfunction

  task automatic load_next_map(int number);
    for (int out_lane = 0; out_lane < LANES; out_lane++)
      for (int slot = 0; slot < SLOTS; slot++)
        map_next[out_lane][slot] = map_mem[number * LANES * SLOTS + out_lane * SLOTS + slot];
  endtask

  task automatic commit_swap(int frame, longint start_ps, bit maybe);
    map_active = map_next;
    if (!map_valid) map_valid_ps = start_ps;
    map_valid  = 1'b1;
    last_commit_ps = start_ps;
    if (maybe) begin
      if (bank_known) bank_maybe = bank_maybe + 1;
    end else begin
      if (bank_known) bank_value = !bank_value;
      swaps_committed = swaps_committed + 1;
      inform($sformatf("map %0d active from output frame %0d", pend_map[0], frame));
    end
    void'(pend_map.pop_front());
    void'(pend_after_ps.pop_front());
    void'(pend_maybe.pop_front());
  endtask

  // ------------------------------------------------------------------
  // Drop of a frame that begins while two earlier frames wait
  // ------------------------------------------------------------------
  // A frame has begun at the latest when slot 31 is taken, which the bench
  // puts at most BEGIN_CYCLES after that slot ends at the input. The frame
  // shown by an output frame waits until that frame's first cycle. An idle
  // run of two bits or more before the frame puts the end of the frame
  // before it ahead of its header, so both earlier frames wait however the
  // beginning is read.
  task automatic check_queue_drop(int lane, int frame);
    int     number;
    int     entry;
    int     previous;
    longint idle_ps;
    longint begun_ps;
    longint oldest_start_ps;

    if (!l_may_slip[lane] || frame < 2) return;
    number = l_shown[lane][frame % OUT_HISTORY];
    if (number < 2) return;
    if (l_shown[lane][(frame - 1) % OUT_HISTORY] != number - 1) return;
    if (l_shown[lane][(frame - 2) % OUT_HISTORY] != number - 2) return;
    entry    = number % HISTORY;
    previous = (number - 1) % HISTORY;
    if (h_number[lane][entry] != number || h_number[lane][previous] != number - 1) return;

    idle_ps = h_start_ps[lane][entry] - h_end_ps[lane][previous];
    if (idle_ps < 8 * period_ps - period_ps / 2) return;
    begun_ps        = h_word_ps[lane][entry] + BEGIN_CYCLES * period_ps;
    oldest_start_ps = out_start_ps[(frame - 2) % OUT_HISTORY];
    if (begun_ps + period_ps / 4 < oldest_start_ps)
      fail($sformatf("input lane %0d frame %0d began before output frame %0d showed frame %0d, with frame %0d waiting too, so it must be dropped, but output frame %0d shows it (slot 31 ended %0d ps before that start)",
                     lane, number, frame - 2, number - 2, number - 1, frame, oldest_start_ps - h_word_ps[lane][entry]));
  endtask

  // ------------------------------------------------------------------
  // Check of one output frame
  // ------------------------------------------------------------------

  task automatic check_frame(int frame);
    longint start_ps;
    longint deadline;
    bit     status_frame;
    bit     has_next;
    bit     consistent_now;
    bit     consistent_next;
    int     chosen;

    start_ps = out_start_ps[frame % OUT_HISTORY];
    frames_checked = frames_checked + 1;
    status_frame = (o_type[0] == TYPE_STATUS);
    check_status_frame(frame, start_ps, status_frame);

    // Swaps that the outputs cannot show take effect at once
    has_next = 1'b0;
    while (pend_map.size() > 0 && pend_after_ps[0] < start_ps) begin
      load_next_map(pend_map[0]);
      if (pend_maybe[0] || maps_equivalent()) begin
        commit_swap(frame, start_ps, pend_maybe[0]);
        continue;
      end
      has_next = 1'b1;
      break;
    end

    for (int lane = 0; lane < LANES; lane++) l_shown[lane][frame % OUT_HISTORY] = -1;
    build_candidates(frame, start_ps);
    evaluate(0, status_frame);
    consistent_now = failing_lanes(0) == 0;
    consistent_next = 1'b0;
    if (has_next) begin
      evaluate(1, status_frame);
      consistent_next = failing_lanes(1) == 0;
    end

    if (!has_next) chosen = 0;
    else if (consistent_next && !consistent_now) chosen = 1;
    else if (consistent_now && !consistent_next) chosen = 0;
    else if (consistent_now && consistent_next) chosen = 2;
    else chosen = failing_lanes(1) < failing_lanes(0) ? 1 : 0;

    if (has_next && chosen != 1) begin
      deadline = (pend_after_ps[0] > last_commit_ps ? pend_after_ps[0] : last_commit_ps) + 3 * frame_ps;
      if (start_ps > deadline) begin
        fail($sformatf("map %0d from the SWAP packet that ended at %0d ns is not active in output frame %0d",
                       pend_map[0], pend_after_ps[0] / 1000, frame));
        chosen = 1;
      end
    end

    apply_outcome(frame, start_ps, chosen);
    if (chosen == 1) commit_swap(frame, start_ps, 1'b0);
    check_timer(frame, start_ps);
    check_walk(frame, start_ps);
  endtask

  task automatic apply_outcome(int frame, longint start_ps, int chosen);
    int which;
    int positions;
    int survivors;
    int best;
    int matching;
    int slack;
    bit same;
    which = chosen == 1 ? 1 : 0;

    if (eval_zero_errors[which] > 0) begin
      fail($sformatf("output frame %0d has %0d ones in slots that must send 0", frame, eval_zero_errors[which]));
      report_zero_slots(which, frame);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen == 2 && (eval_positions[0][lane] != eval_positions[1][lane] ||
                          eval_survivors[0][lane] != eval_survivors[1][lane])) begin
        open_bits = open_bits + eval_positions[0][lane];
        continue;
      end
      positions = eval_positions[which][lane];
      survivors = eval_survivors[which][lane];
      if (positions == 0) continue;

      case (l_state[lane])
        LANE_ZERO: begin
          if (survivors[0]) checked_bits = checked_bits + positions;
          else begin
            fail($sformatf("slots from input lane %0d are not 0 in output frame %0d", lane, frame));
            report_lane(which, frame, lane);
          end
        end

        LANE_LOCKED: begin
          best = -1;
          for (int c = 0; c < cand_count[lane]; c++)
            if (survivors[c] && best < 0 && cand_role[lane][c] == ROLE_PRIMARY) best = c;
          for (int c = 0; c < cand_count[lane]; c++)
            if (survivors[c] && best < 0) best = c;
          if (best < 0) begin
            fail($sformatf("input lane %0d frame %0d is not what output frame %0d carries", lane, frame + l_offset[lane], frame));
            report_lane(which, frame, lane);
          end else begin
            checked_bits = checked_bits + positions;
            case (cand_role[lane][best])
              ROLE_REPEAT, ROLE_DROP: begin
                if (!l_may_slip[lane])
                  fail($sformatf("input lane %0d %s a frame in output frame %0d: a slip on a lane that holds the system frame period",
                                 lane, cand_role[lane][best] == ROLE_REPEAT ? "repeats" : "drops", frame));
                else
                  inform($sformatf("input lane %0d slips: output frame %0d %s", lane, frame,
                                   cand_role[lane][best] == ROLE_REPEAT ? "repeats the frame before" : "skips a frame"));
                l_offset[lane] = l_offset[lane] + (cand_role[lane][best] == ROLE_REPEAT ? -1 : 1);
                l_slips[lane]  = l_slips[lane] + 1;
                event_ps.push_back(start_ps);
                event_lane.push_back(lane);
                event_slip.push_back(1'b1);
                event_unsure.push_back(1'b0);
              end
              default: ;
            endcase
            l_shown[lane][frame % OUT_HISTORY] = cand_frame[lane][best];
            check_queue_drop(lane, frame);
          end
        end

        default: begin
          if ((survivors >> 1) == 0) begin
            if (survivors[0]) begin
              open_bits = open_bits + positions;
              check_first_due(lane, frame, start_ps);
            end else begin
              fail($sformatf("slots from input lane %0d in output frame %0d match neither 0 nor any recent frame", lane, frame));
              report_lane(which, frame, lane);
            end
          end else if (survivors[0]) begin
            open_bits = open_bits + positions;
          end else begin
            best = -1;
            matching = 0;
            same = 1'b1;
            for (int c = 1; c < cand_count[lane]; c++) begin
              if (!survivors[c]) continue;
              matching = matching + 1;
              if (best < 0) best = c;
              else if (cand_slots[lane][c] != cand_slots[lane][best]) same = 1'b0;
            end
            // Identical frames tell the offset only on a lane that repeats its slots
            if (!same || (matching > 1 && !periodic_pattern(lane))) begin
              open_bits = open_bits + positions;
            end else begin
              l_state[lane]  = LANE_LOCKED;
              l_offset[lane] = cand_frame[lane][best] - frame;
              checked_bits   = checked_bits + positions;
              slack = int'((start_ps - frame_end_ps(lane, cand_frame[lane][best])) / period_ps);
              l_first_slack[lane] = matching == 1 ? slack : -1;
              if (matching == 1) begin
                inform($sformatf("input lane %0d frame %0d first seen in output frame %0d, %0d cycles after its last bit",
                                 lane, cand_frame[lane][best], frame, slack));
                check_first_frame(lane, cand_frame[lane][best], frame);
                if (slack < MARGIN - READ_CYCLES)
                  fail($sformatf("input lane %0d frame %0d leaves in output frame %0d only %0d cycles after its last bit",
                                 lane, cand_frame[lane][best], frame, slack));
                if (slack > MARGIN + FRAME_CYCLES + 184)
                  fail($sformatf("input lane %0d frame %0d waits %0d cycles for output frame %0d, a frame more than the hand-off allows",
                                 lane, cand_frame[lane][best], slack, frame));
              end else begin
                inform($sformatf("input lane %0d delivers its repeating pattern from output frame %0d", lane, frame));
              end
            end
          end
        end
      endcase
    end

    for (int out_lane = 0; out_lane < LANES; out_lane++)
      for (int out_slot = 0; out_slot < SLOTS; out_slot++)
        if (map_entry(which, out_lane, out_slot) >= 12'(LANES << 7) && !(out_lane == 0 && o_type[0] == TYPE_STATUS))
          checked_bits = checked_bits + 1;
  endtask

  // ------------------------------------------------------------------
  // First frame of a lane after it aligns
  // ------------------------------------------------------------------

  task automatic check_first_frame(int lane, int number, int frame);
    int expected;
    expected = expected_first(lane);
    if (expected < 0) return;
    l_expect_frame[lane] = EXPECT_NONE;
    if (!first_visible(lane, expected)) return;
    l_exact_count = l_exact_count + 1;
    if (number != expected)
      fail($sformatf("input lane %0d first delivers its frame %0d in output frame %0d; aligned at the 16th header from its first followed one, it delivers frame %0d first",
                     lane, number, frame, expected));
  endtask

  // Zeros from a lane whose first frame is overdue
  task automatic check_first_due(int lane, int frame, longint start_ps);
    int expected;
    expected = expected_first(lane);
    if (expected < 0 || !first_visible(lane, expected)) return;
    if (start_ps <= frame_end_ps(lane, expected) + longint'(MARGIN + FRAME_CYCLES + 184) * period_ps) return;
    l_expect_frame[lane] = EXPECT_NONE;
    fail($sformatf("input lane %0d still sends zeros in output frame %0d; aligned at the 16th header from its first followed one, its frame %0d was due before",
                   lane, frame, expected));
  endtask

  // ------------------------------------------------------------------
  // Mismatch details
  // ------------------------------------------------------------------

  task automatic report_lane(int which, int frame, int lane);
    logic [11:0]  index;
    logic [127:0] expected_slots;
    int           shown;
    int           number;
    shown = 0;
    number = cand_frame[lane][0];
    expected_slots = cand_slots[lane][0];
    for (int out_lane = 0; out_lane < LANES && shown < 4; out_lane++) begin
      if (out_lane == 0 && o_type[0] == TYPE_STATUS) continue;
      for (int out_slot = 0; out_slot < SLOTS && shown < 4; out_slot++) begin
        index = map_entry(which, out_lane, out_slot);
        if (int'(index[11:7]) != lane) continue;
        if (expected_slots[127 - index[6:0]] === o_slots[out_lane][127 - out_slot]) continue;
        $display("  output lane %0d slot %0d: expected %0b (input lane %0d slot %0d of %s), seen %0b",
                 out_lane, out_slot, expected_slots[127 - index[6:0]], lane, index[6:0],
                 number < 0 ? "no frame" : $sformatf("frame %0d", number), o_slots[out_lane][127 - out_slot]);
        shown = shown + 1;
      end
    end
  endtask

  task automatic report_zero_slots(int which, int frame);
    logic [11:0] index;
    int          shown;
    shown = 0;
    for (int out_lane = 0; out_lane < LANES && shown < 4; out_lane++) begin
      if (out_lane == 0 && o_type[0] == TYPE_STATUS) continue;
      for (int out_slot = 0; out_slot < SLOTS && shown < 4; out_slot++) begin
        index = map_entry(which, out_lane, out_slot);
        if (int'(index[11:7]) < LANES || !o_slots[out_lane][127 - out_slot]) continue;
        $display("  output lane %0d slot %0d: expected 0 (source index %03h, map %s), seen 1",
                 out_lane, out_slot, index, map_valid || which == 1 ? "valid" : "invalid");
        shown = shown + 1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Status frames
  // ------------------------------------------------------------------

  task automatic check_status_frame(int frame, longint start_ps, bit status_frame);
    bit due;
    due = 1'b0;
    if (stat_frame.size() > 0) begin
      // Lane 0's frames tell where each packet's frame appears
      if (l_state[0] == LANE_LOCKED && s_pattern[0] == PATTERN_RANDOM) begin
        status_offset_known = 1'b1;
        status_offset       = l_offset[0];
      end
      if (status_offset_known) begin
        if (stat_frame[0] - status_offset < frame) begin
          fail($sformatf("no status frame for the STATUS packet in lane 0 frame %0d, due in output frame %0d",
                         stat_frame[0], stat_frame[0] - status_offset));
          drop_status();
        end
        if (stat_frame.size() > 0 && stat_frame[0] - status_offset == frame) due = 1'b1;
      end else if (status_frame && stat_end_ps[0] < start_ps) begin
        due = 1'b1;
      end else if (stat_end_ps[0] + 3 * frame_ps < start_ps) begin
        fail($sformatf("no status frame within three frames of the STATUS packet in lane 0 frame %0d", stat_frame[0]));
        drop_status();
      end
    end

    if (status_frame) begin
      if (!due) begin
        fail($sformatf("output lane 0 sends a status frame in output frame %0d with no STATUS packet due", frame));
        return;
      end
      if (!status_offset_known) begin
        status_offset_known = 1'b1;
        status_offset = stat_frame[0] - frame;
        inform($sformatf("status frame for lane 0 frame %0d in output frame %0d", stat_frame[0], frame));
      end
      compare_page(frame, start_ps, stat_model[0], o_slots[0]);
      drop_status();
    end else if (due) begin
      fail($sformatf("output frame %0d carries data on lane 0 where the status frame for lane 0 frame %0d is due",
                     frame, stat_frame[0]));
      drop_status();
    end
  endtask

  task automatic drop_status();
    void'(stat_frame.pop_front());
    void'(stat_end_ps.pop_front());
    void'(stat_model.pop_front());
  endtask

  // Expected page with a mask of the bits that the bench can tell
  task automatic bench_page(longint start_ps, output logic [127:0] value, output logic [127:0] mask,
                            output int page, output int maybe, output int accepted, output int rejected);
    int     crc_errors;
    int     ref_lane;
    int     reference;
    int     present;
    int     state;
    int     lane;
    int     slips;
    int     header_errors;
    bit     unsure;
    longint lane_clear_ps;

    replay_log(start_ps, accepted, crc_errors, rejected, maybe, ref_lane, page, lane_clear_ps);
    value = '0;
    mask  = '0;
    if (page == 0) begin
      for (lane = 0; lane < LANES; lane++) begin
        state = expected_aligned(lane, start_ps);
        if (state != UNSURE) begin
          mask[127 - lane]  = 1'b1;
          value[127 - lane] = state == YES;
        end
      end
      if (!(pend_map.size() > 0 && pend_after_ps[0] < start_ps)) begin
        mask[127 - 24]  = 1'b1;
        value[127 - 24] = map_valid;
      end
      reference = expected_reference(start_ps, present);
      if (present != UNSURE) begin
        mask[127 - 31]  = 1'b1;
        value[127 - 31] = present == YES;
      end
      if (reference >= 0) begin
        mask[127 - 26 -: 5]  = '1;
        value[127 - 26 -: 5] = 5'(reference);
      end
      mask[127 - 40 -: 8]  = '1;
      value[127 - 40 -: 8] = 8'(crc_errors);
      if (maybe == 0) begin
        mask[127 - 32 -: 8]  = '1;
        value[127 - 32 -: 8] = 8'(accepted);
        mask[127 - 48 -: 8]  = '1;
        value[127 - 48 -: 8] = 8'(rejected);
      end
      for (lane = 0; lane < LANES; lane++) begin
        state = expected_lost(lane, start_ps);
        if (state != UNSURE) begin
          mask[127 - LOST_SLOT - lane]  = 1'b1;
          value[127 - LOST_SLOT - lane] = state == YES;
        end
      end
      mask[127 - LOST_SLOT - LANES : 0] = '1;
      value[127 - REVISION_SLOT -: 8]     = BASE_REVISION;
      value[127 - REVISION_SLOT - 8 -: 8] = METAL_REVISION;
    end else begin
      for (int position = 0; position < 8; position++) begin
        lane = 8 * (page - 1) + position;
        slips = 0;
        header_errors = 0;
        unsure = 1'b0;
        for (int i = 0; i < event_ps.size(); i++) begin
          if (event_lane[i] != lane || event_ps[i] <= lane_clear_ps || event_ps[i] >= start_ps) continue;
          if (event_slip[i]) slips = slips + 1;
          else header_errors = header_errors + 1;
          if (event_unsure[i]) unsure = 1'b1;
        end
        mask[127 - 16 * position -: 8]  = '1;
        value[127 - 16 * position -: 8] = 8'(saturated(slips));
        if (!unsure) begin
          mask[127 - 16 * position - 8 -: 8]  = '1;
          value[127 - 16 * position - 8 -: 8] = 8'(saturated(header_errors));
        end
      end
    end
  endtask

  task automatic compare_page(int frame, longint start_ps, int model_index, logic [127:0] seen);
    logic [127:0] value;
    logic [127:0] mask;
    logic [127:0] model_value;
    logic [127:0] model_mask;
    logic [127:0] difference;
    int           page;
    int           maybe;
    int           accepted;
    int           rejected;
    int           dropped;
    bit           seen_bank;
    bit           bank_open;

    bench_page(start_ps, value, mask, page, maybe, accepted, rejected);
    if (model_index >= 0) begin
      model_value = page_mem[2 * model_index];
      model_mask  = page_mem[2 * model_index + 1];
      if (((model_value ^ value) & model_mask & mask) != '0)
        fail($sformatf("status page %0d: the model expects %h, the bench %h", page, model_value & model_mask, value & mask));
      value = (value & mask) | (model_value & model_mask & ~mask);
      mask  = mask | model_mask;
    end

    difference = (seen ^ value) & mask;
    if (difference != '0) begin
      fail($sformatf("status page %0d in output frame %0d: seen %h, expected %h under mask %h", page, frame, seen, value, mask));
      describe_page(page, seen, value, mask);
    end
    for (int bit_index = 0; bit_index < SLOTS; bit_index++) if (mask[bit_index]) checked_bits = checked_bits + 1;

    if (page != 0) begin
      inform($sformatf("status page %0d in output frame %0d: %h", page, frame, seen));
      return;
    end
    if (revision_reset != reset_count) check_revision(frame, seen);
    if (sweep_due && start_ps > sweep_clear_ps + frame_ps) check_clear_sweep(frame, seen);
    if (start_due && start_losses_sent(start_ps)) check_start_losses(frame, seen);

    // Active bank, and counters with SWAP packets that the queue may drop
    seen_bank = seen[127 - 25];
    bank_open = pend_map.size() > 0 && pend_after_ps[0] < start_ps;
    dropped = 0;
    if (maybe > 0) begin
      dropped = int'(seen[127 - 48 -: 8]) - rejected;
      if (dropped < 0 || dropped > maybe || int'(seen[127 - 32 -: 8]) != accepted - dropped)
        fail($sformatf("status page 0: %0d accepted and %0d rejected, with %0d SWAP packets that the queue may drop; expected %0d and %0d less any dropped",
                       seen[127 - 32 -: 8], seen[127 - 48 -: 8], maybe, accepted, rejected));
      else
        inform($sformatf("the packet queue dropped %0d of %0d back-to-back SWAP packets", dropped, maybe));
    end
    if (!bank_open) begin
      if (!bank_known) begin
        bank_known = 1'b1;
        bank_value = seen_bank;
        bank_maybe = 0;
      end else if (seen_bank != (bank_value ^ ((bank_maybe - dropped) & 1))) begin
        fail($sformatf("status page 0 shows active bank %0b, expected %0b after %0d swaps", seen_bank,
                       bank_value ^ ((bank_maybe - dropped) & 1), swaps_committed));
      end
    end
    inform($sformatf("status page 0 in output frame %0d: %h", frame, seen));
  endtask

  // ------------------------------------------------------------------
  // Cycles of losses and clears, counted from the pin edges
  // ------------------------------------------------------------------
  // Rising edge n of the chip clock starts cycle n of the bench. A bit is
  // taken in cycle W + TAKE_CYCLES, where edge W is the last that samples
  // it at the pin, so W is the last edge before the bit ends. Every bit
  // end used here must stay clear of an edge, so that W is not a race.

  function automatic longint last_edge_before(longint at_ps);
    longint distance;
    distance = at_ps - posedge_ps - 1;
    if (distance >= 0) return cycle + distance / period_ps;
    return cycle - (period_ps - 1 - distance) / period_ps;
  endfunction

  function automatic longint edge_time_ps(longint edge_number);
    return posedge_ps + (edge_number - cycle) * period_ps;
  endfunction

  function automatic bit clear_of_edges(longint at_ps);
    longint residue;
    residue = (at_ps - posedge_ps) % period_ps;
    if (residue < 0) residue = residue + period_ps;
    return residue >= period_ps / 8 && residue <= period_ps - period_ps / 8;
  endfunction

  function automatic string cycle_name(string base, int offset);
    if (offset < 0) return $sformatf("%s - %0d", base, -offset);
    return $sformatf("%s + %0d", base, offset);
  endfunction

  function automatic string error_name(int code);
    if (code == ERROR_SYNC) return "sync field";
    if (code == ERROR_RESERVED) return "type field";
    return "sequence";
  endfunction

  // Cycle in which a lane leaves the aligned state, from the end of the
  // sequence bit of its third bad header at the pin
  function automatic longint loss_cycle(int lane);
    return last_edge_before(s_loss_ps[lane]) + LOSS_CYCLES;
  endfunction

  // A placed loss must come from a steady picker on a lane that is aligned
  task automatic check_placed_loss(int lane, string label);
    if (s_loss_ps[lane] < 0)
      fail($sformatf("%s: input lane %0d has not lost alignment where it was placed", label, lane));
    else if (!clear_of_edges(s_loss_ps[lane]))
      fail($sformatf("%s: the sequence bit of input lane %0d ends within %0d ps of a clock edge", label, lane, period_ps / 8));
    if (s_jitter_ps[lane] != 0)
      fail($sformatf("%s: input lane %0d is sent with jitter", label, lane));
    if (f_count[lane] == 0 || !f_sure[lane][f_count[lane] - 1])
      fail($sformatf("%s: input lane %0d is not surely aligned when its loss is placed", label, lane));
  endtask

  // Name of a COUNT_CLEAR by the bits that it sets
  function automatic string clear_name(int value);
    if (value[CLEAR_LANE_BIT] && value[CLEAR_FLAG_BIT]) return "lane and flag clear";
    if (value[CLEAR_LANE_BIT]) return "lane clear";
    if (value[CLEAR_FLAG_BIT]) return "flag clear";
    return "counter clear";
  endfunction

  // Flags of the lanes that lost alignment around a clear of the flags
  // (COUNT_CLEAR bit 0, bit 2 or both). Lane 0 takes slot 127 of the clear
  // packet in cycle E, and the clear acts from cycle E + CLEAR_CYCLES, so a
  // loss in E + CLEAR_CYCLES - 1 or later stays set and one in
  // E + CLEAR_CYCLES - 2 or earlier is cleared. The run fails unless losses
  // fall in the last cycle that the clear removes and in the first two that
  // it keeps.
  task automatic check_clear_sweep(int frame, logic [127:0] seen);
    string  label;
    longint clear_edge;
    longint clear_cycle;
    longint distance;
    int     after;
    int     edges;
    bit     flag;
    bit     expected;
    bit     last_cleared;
    bit     first_kept;
    bit     next_kept;
    int     wrong;
    int     last;

    sweep_due    = 1'b0;
    last_cleared = 1'b0;
    first_kept   = 1'b0;
    next_kept    = 1'b0;
    wrong        = 0;
    label        = clear_name(sweep_clear_value);
    if (!clear_of_edges(sweep_clear_ps))
      fail($sformatf("%s: slot 127 ends at rx_data[0] within %0d ps of a clock edge", label, period_ps / 8));
    if (s_jitter_ps[0] != 0) fail($sformatf("%s: input lane 0 is sent with jitter", label));
    clear_edge  = last_edge_before(sweep_clear_ps);
    clear_cycle = clear_edge + TAKE_CYCLES;
    inform($sformatf("%s: slot 127 last sampled at edge %0d, cycle E = %0d", label, clear_edge, clear_cycle));

    for (int lane = 0; lane < LANES; lane++) begin
      if (!sweep_placed[lane]) continue;
      check_placed_loss(lane, label);
      distance = s_loss_ps[lane] - sweep_clear_ps;
      if (distance != longint'(sweep_offset[lane]) * period_ps)
        fail($sformatf("input lane %0d lost alignment %0d ps after the %s's slot 127, placed at %0d cycles",
                       lane, distance, label, sweep_offset[lane]));
      edges    = int'(last_edge_before(s_loss_ps[lane]) - clear_edge);
      after    = int'(loss_cycle(lane) - clear_cycle);
      expected = after >= CLEAR_CYCLES - 1;
      flag     = seen[127 - LOST_SLOT - lane];
      inform($sformatf("input lane %0d: sequence bit ends n = %0d edges after slot 127, loss in cycle %s: flag %0b in output frame %0d",
                       lane, edges, cycle_name("E", after), flag, frame));
      if (flag != expected) wrong = wrong + 1;
      if (flag != expected)
        fail($sformatf("%s: input lane %0d left the aligned state in cycle %s, so its flag must read %0b after a clear that acts from E + %0d, but reads %0b",
                       label, lane, cycle_name("E", after), expected, CLEAR_CYCLES, flag));
      if (after == CLEAR_CYCLES - 2) last_cleared = 1'b1;
      if (after == CLEAR_CYCLES - 1) first_kept = 1'b1;
      if (after == CLEAR_CYCLES) next_kept = 1'b1;

      // Later frames show the flag as expected here
      last = f_count[lane] - 1;
      if (expected) begin
        f_lo_ps[lane][last] = sweep_clear_ps + CLEAR_LAG_CYCLES * period_ps + 1;
        if (f_hi_ps[lane][last] < f_lo_ps[lane][last]) f_hi_ps[lane][last] = f_lo_ps[lane][last];
      end else begin
        f_hi_ps[lane][last] = sweep_clear_ps - 1;
        if (f_lo_ps[lane][last] > f_hi_ps[lane][last]) f_lo_ps[lane][last] = f_hi_ps[lane][last];
      end
      sweep_placed[lane] = 1'b0;
    end

    if (!last_cleared)
      fail($sformatf("%s in output frame %0d: no loss was placed in cycle E + %0d", label, frame, CLEAR_CYCLES - 2));
    if (!first_kept)
      fail($sformatf("%s in output frame %0d: no loss was placed in cycle E + %0d", label, frame, CLEAR_CYCLES - 1));
    if (!next_kept)
      fail($sformatf("%s in output frame %0d: no loss was placed in cycle E + %0d", label, frame, CLEAR_CYCLES));
    if (last_cleared && first_kept && next_kept && wrong == 0)
      inform($sformatf("%s: losses up to cycle E + %0d cleared, from E + %0d on kept", label, CLEAR_CYCLES - 2, CLEAR_CYCLES - 1));
  endtask

  // Lanes placed to lose alignment next to the start cycle S of a status
  // frame. A loss in cycle S shows its lost flag with the aligned flag
  // cleared, and one in S + 1 shows neither.
  function automatic bit start_losses_sent(longint start_ps);
    for (int lane = 0; lane < LANES; lane++)
      if (start_offset[lane] != NO_OFFSET && (s_loss_ps[lane] < 0 || s_loss_ps[lane] >= start_ps)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_start_losses(int frame, logic [127:0] seen);
    longint start_cycle;
    longint loss;
    int     after;
    bit     lost_flag;
    bit     aligned_flag;
    bit     shown;
    bit     at_start;
    bit     after_start;
    int     last;

    start_due   = 1'b0;
    at_start    = 1'b0;
    after_start = 1'b0;
    start_cycle = out_start_cycle[frame % OUT_HISTORY];
    for (int lane = 0; lane < LANES; lane++) begin
      if (start_offset[lane] == NO_OFFSET) continue;
      check_placed_loss(lane, "status frame start");
      loss         = loss_cycle(lane);
      after        = int'(loss - start_cycle);
      shown        = after <= 0;
      lost_flag    = seen[127 - LOST_SLOT - lane];
      aligned_flag = seen[127 - lane];
      inform($sformatf("input lane %0d left the aligned state in cycle %s, S = %0d (output frame %0d), after a %s error: aligned %0b, lost %0b",
                       lane, cycle_name("S", after), start_cycle, frame, error_name(start_code[lane]), aligned_flag, lost_flag));
      if (after != start_offset[lane])
        fail($sformatf("input lane %0d was placed to lose alignment in cycle %s of output frame %0d, but lost it in %s",
                       lane, cycle_name("S", start_offset[lane]), frame, cycle_name("S", after)));
      if (lost_flag != shown || aligned_flag != !shown)
        fail($sformatf("status frame starting in cycle S = %0d: input lane %0d left the aligned state in cycle %s, so aligned %0b and lost %0b are expected, seen %0b and %0b",
                       start_cycle, lane, cycle_name("S", after), !shown, shown, aligned_flag, lost_flag));
      if (after == 0) at_start = 1'b1;
      if (after == 1) after_start = 1'b1;

      last = f_count[lane] - 1;
      f_lo_ps[lane][last] = edge_time_ps(loss) - period_ps / 2;
      f_hi_ps[lane][last] = f_lo_ps[lane][last];
    end
    if (!at_start) fail($sformatf("status frame starting in cycle %0d: no loss was placed in cycle S", start_cycle));
    if (!after_start) fail($sformatf("status frame starting in cycle %0d: no loss was placed in cycle S + 1", start_cycle));
  endtask

  // Revision ID in the first status page 0 after a reset
  task automatic check_revision(int frame, logic [127:0] seen);
    logic [47:0] expected;
    expected = {BASE_REVISION, METAL_REVISION, 32'h0};
    revision_reset  = reset_count;
    revision_checks = revision_checks + 1;
    if (revision_first_reset == 0) revision_first_reset = reset_count;
    if (reset_after_test) revision_after_test = revision_after_test + 1;
    if (seen[127 - REVISION_SLOT -: 48] !== expected)
      fail($sformatf("first status page 0 after reset %0d, in output frame %0d: slots 80 to 127 read %h, expected %h",
                     reset_count, frame, seen[127 - REVISION_SLOT -: 48], expected));
    else if (reset_after_test)
      inform($sformatf("first status page 0 after reset %0d, back in func mode from a test mode, in output frame %0d: base revision %02h, metal revision %02h",
                       reset_count, frame, seen[127 - REVISION_SLOT -: 8], seen[127 - REVISION_SLOT - 8 -: 8]));
    else
      inform($sformatf("first status page 0 after reset %0d, in output frame %0d: base revision %02h, metal revision %02h",
                       reset_count, frame, seen[127 - REVISION_SLOT -: 8], seen[127 - REVISION_SLOT - 8 -: 8]));
  endtask

  task automatic describe_page(int page, logic [127:0] seen, logic [127:0] value, logic [127:0] mask);
    if (page == 0) begin
      $display("  aligned   seen %06h expected %06h mask %06h", seen[127 -: 24], value[127 -: 24], mask[127 -: 24]);
      $display("  valid %0b/%0b  ref %0d/%0d  present %0b/%0b", seen[127 - 24], value[127 - 24],
               seen[127 - 26 -: 5], value[127 - 26 -: 5], seen[127 - 31], value[127 - 31]);
      $display("  accepted %0d/%0d  crc %0d/%0d  rejected %0d/%0d", seen[127 - 32 -: 8], value[127 - 32 -: 8],
               seen[127 - 40 -: 8], value[127 - 40 -: 8], seen[127 - 48 -: 8], value[127 - 48 -: 8]);
      $display("  lost      seen %06h expected %06h mask %06h", seen[127 - LOST_SLOT -: 24],
               value[127 - LOST_SLOT -: 24], mask[127 - LOST_SLOT -: 24]);
      $display("  revision  seen %04h expected %04h, then %08h/%08h", seen[127 - REVISION_SLOT -: 16],
               value[127 - REVISION_SLOT -: 16], seen[31:0], value[31:0]);
    end else begin
      for (int position = 0; position < 8; position++)
        $display("  lane %0d slips %0d/%0d header errors %0d/%0d", 8 * (page - 1) + position,
                 seen[127 - 16 * position -: 8], value[127 - 16 * position -: 8],
                 seen[127 - 16 * position - 8 -: 8], value[127 - 16 * position - 8 -: 8]);
    end
  endtask

  // ------------------------------------------------------------------
  // Output frame timer against the reference lane
  // ------------------------------------------------------------------

  task automatic check_timer(int frame, longint start_ps);
    int     present;
    int     reference;
    int     number;
    int     entry;
    longint distance;
    longint delta;
    longint allowed;

    reference = expected_reference(start_ps, present);
    if (reference < 0 || reference != timer_ref) begin
      timer_ref    = reference;
      timer_stable = 0;
      timer_known  = 1'b0;
      return;
    end
    timer_stable = timer_stable + 1;
    if (timer_stable < 3) return;

    distance = -1;
    for (number = s_frame[reference] - 1; number >= 0 && number >= s_frame[reference] - 4; number--) begin
      entry = number % HISTORY;
      if (h_number[reference][entry] == number && h_start_ps[reference][entry] <= start_ps) begin
        distance = start_ps - h_start_ps[reference][entry];
        break;
      end
    end
    if (distance < 0) return;
    if (!timer_known) begin
      timer_known = 1'b1;
      timer_offset_ps = distance;
      inform($sformatf("output frames start %0d ps after the frames of reference lane %0d", distance, reference));
      return;
    end
    delta = distance - timer_offset_ps;
    while (delta > frame_ps / 2) delta = delta - frame_ps;
    while (delta < -frame_ps / 2) delta = delta + frame_ps;
    allowed = 6 * period_ps + 2 * s_jitter_ps[reference] + timer_extra_ps;
    if (delta > allowed || delta < -allowed)
      fail($sformatf("output frame %0d starts %0d ps off the distance it holds to reference lane %0d", frame, delta, reference));
  endtask

  // ------------------------------------------------------------------
  // Output frames against a lane at the nominal rate
  // ------------------------------------------------------------------
  // A lane that sends two idle bits a frame at the nominal rate keeps the
  // system frame period exactly. However the reference changes, the output
  // frames must stay where they were against its frames, within the
  // wander of the hand-off margin (WANDER_CYCLES), or lanes placed near
  // the margin slip in time. Frames in which the reference cannot be told,
  // as while a lost reference still counts as aligned, are only recorded,
  // and a lasting move shows in the frames after them. A run that sets
  // walk_all judges them too, where the output frames must keep their
  // phase whichever lane is followed.

  function automatic longint latest_start_ps(int lane, longint at_ps);
    int entry;
    for (int number = s_frame[lane]; number >= 0 && number >= s_frame[lane] - 4; number--) begin
      entry = number % HISTORY;
      if (h_number[lane][entry] == number && h_start_ps[lane][entry] <= at_ps) return h_start_ps[lane][entry];
    end
    return -1;
  endfunction

  task automatic start_walk(int lane, string label);
    walk_lane   = lane;
    walk_label  = label;
    walk_on     = 1'b1;
    walk_known  = 1'b0;
    walk_failed = 1'b0;
    walk_open_ps     = 0;
    walk_open_frames = 0;
    walk_limit_cycles = WANDER_CYCLES;
    walk_hold        = 1'b0;
    walk_all         = 1'b0;
    walk_over        = 0;
    walk_round_ps    = 0;
  endtask

  task automatic end_walk();
    if (!walk_on || !walk_known) fail($sformatf("%s: the output frames were never measured against input lane %0d", walk_label, walk_lane));
    else inform($sformatf("%s: output frames moved by at most %0.2f cycles against input lane %0d, and by %0.2f in %0d frames whose reference could not be told",
                          walk_label, real'(walk_worst_ps) / real'(period_ps), walk_lane,
                          real'(walk_open_ps) / real'(period_ps), walk_open_frames));
    walk_on = 1'b0;
  endtask

  task automatic check_walk(int frame, longint start_ps);
    longint header_ps;
    longint delta;
    int     present;
    if (!walk_on) return;
    header_ps = latest_start_ps(walk_lane, start_ps);
    if (header_ps < 0) return;
    if (!walk_known) begin
      walk_known     = 1'b1;
      walk_offset_ps = start_ps - header_ps;
      walk_worst_ps  = 0;
      walk_last_ps   = 0;
      inform($sformatf("%s: output frame %0d starts %0d ps after a frame of input lane %0d", walk_label, frame, walk_offset_ps, walk_lane));
      return;
    end
    delta = start_ps - header_ps - walk_offset_ps;
    while (delta > frame_ps / 2) delta = delta - frame_ps;
    while (delta < -frame_ps / 2) delta = delta + frame_ps;
    if (walk_hold || (!walk_all && expected_reference(start_ps, present) < 0)) begin
      if (absolute(delta) > absolute(walk_open_ps)) walk_open_ps = delta;
      walk_open_frames = walk_open_frames + 1;
      return;
    end
    if (absolute(delta) > absolute(walk_worst_ps)) walk_worst_ps = delta;
    if (absolute(delta) > absolute(walk_round_ps)) walk_round_ps = delta;
    walk_last_ps = delta;
    if (absolute(delta) > walk_limit_cycles * period_ps) walk_over = walk_over + 1;
    if (absolute(delta) > walk_limit_cycles * period_ps && !walk_failed) begin
      walk_failed = 1'b1;
      fail($sformatf("%s: output frame %0d starts %0.2f cycles off its distance to the frames of input lane %0d, more than the %0d cycles allowed",
                     walk_label, frame, real'(delta) / real'(period_ps), walk_lane, walk_limit_cycles));
    end
  endtask
