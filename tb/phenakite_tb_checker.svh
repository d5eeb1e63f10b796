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
            if (log_value[i] & 2) begin
              accepted   = 0;
              crc_errors = 0;
              rejected   = 0;
              maybe      = 0;
            end
            if (log_value[i] & 1) lane_clear_ps = log_ps[i];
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
      if (l_state[0] == LANE_LOCKED && s_pattern[0] == PATTERN_RANDOM && l_offset[0] != status_offset)
        fail($sformatf("status frame in output frame %0d, but lane 0 frame %0d would have appeared in output frame %0d",
                       frame, stat_frame[0], stat_frame[0] - l_offset[0]));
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
      mask[127 - 56 : 0] = '1;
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

  task automatic describe_page(int page, logic [127:0] seen, logic [127:0] value, logic [127:0] mask);
    if (page == 0) begin
      $display("  aligned   seen %06h expected %06h mask %06h", seen[127 -: 24], value[127 -: 24], mask[127 -: 24]);
      $display("  valid %0b/%0b  ref %0d/%0d  present %0b/%0b", seen[127 - 24], value[127 - 24],
               seen[127 - 26 -: 5], value[127 - 26 -: 5], seen[127 - 31], value[127 - 31]);
      $display("  accepted %0d/%0d  crc %0d/%0d  rejected %0d/%0d", seen[127 - 32 -: 8], value[127 - 32 -: 8],
               seen[127 - 40 -: 8], value[127 - 40 -: 8], seen[127 - 48 -: 8], value[127 - 48 -: 8]);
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
