// ------------------------------------------------------------------
// phenakite_tb_senders.svh      Input lane sender models
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Bit timing
  // ------------------------------------------------------------------
  // Times are kept in attoseconds so that a rate offset stays exact over
  // thousands of bits, and are rounded to picoseconds only when driven.

  function automatic longint bit_period_as(int ppm);
    longint nominal;
    nominal = 4 * period_as;
    return (nominal * 1_000_000 + (1_000_000 + ppm) / 2) / (1_000_000 + ppm);
  endfunction

  function automatic longint bit_time_as(int lane, longint index);
    return s_origin_as[lane] + index * s_bit_as[lane] + s_shift_as[lane];
  endfunction

  function automatic longint as_to_ps(longint value);
    return (value + 500_000) / 1_000_000;
  endfunction

  function automatic longint frame_target_as(int lane, int number);
    return s_grid_as[lane] + longint'(number) * frame_as + s_shift_as[lane];
  endfunction

  task automatic drive_bit(int lane, longint index, bit value);
    longint due;
    int jitter;
    due = as_to_ps(bit_time_as(lane, index));
    if (s_jitter_ps[lane] > 0) begin
      jitter = int'($urandom_range(2 * s_jitter_ps[lane])) - s_jitter_ps[lane];
      due = due + jitter;
    end
    if (lg_pending_ps[lane] >= 0 && due >= lg_pending_ps[lane]) begin
      lg_pending_ps[lane] = -1;
      open_log(lane, index - 1, 1'b1);
      log_bit(lane, index - 1, s_last_bit[lane]);
    end
    if (due > now_ps()) #(due - now_ps());
    if (s_halt[lane]) halt_now(lane, index);
    if (s_dead[lane]) value = 1'b0;
    if (!(scan_in_driven && lane % 4 == 0)) rx_data[lane] = value;
    s_last_bit[lane] = value;
    s_bits_sent[lane] = s_bits_sent[lane] + 1;
    log_bit(lane, index, value);
  endtask

  function automatic int plan_left(int lane);
    return s_plan_tail[lane] - s_plan_head[lane];
  endfunction

  // ------------------------------------------------------------------
  // Bit log of a lane since its receiver last started to search
  // ------------------------------------------------------------------

  task automatic open_log(int lane, longint first_index, bit fuzzy);
    lg_on[lane]          = 1'b1;
    lg_base[lane]        = first_index;
    lg_count[lane]       = 0;
    lg_fuzzy[lane]       = fuzzy;
    l_expect_frame[lane] = EXPECT_OPEN;
  endtask

  task automatic close_log(int lane);
    lg_on[lane]          = 1'b0;
    lg_pending_ps[lane]  = -1;
    l_expect_frame[lane] = EXPECT_NONE;
  endtask

  task automatic log_bit(int lane, longint index, bit value);
    longint position;
    if (!lg_on[lane]) return;
    position = index - lg_base[lane];
    if (position < 0 || position >= LOG_BITS) return;
    lg_bits[lane][position] = value;
    if (position >= lg_count[lane]) lg_count[lane] = int'(position) + 1;
  endtask

  // ------------------------------------------------------------------
  // Slot contents
  // ------------------------------------------------------------------

  function automatic logic [127:0] pattern_slots(int lane, int number);
    logic [127:0] slots;
    case (s_pattern[lane])
      PATTERN_ALTERNATE: slots = {64{2'b10}};
      PATTERN_FLAT: begin
        slots = random_slots(data_seed, lane, number);
        slots = {128{slots[0]}};
      end
      PATTERN_RUNS:      slots = run_slots(data_seed, lane, number);
      PATTERN_LOOKALIKE: slots = lookalike_slots(lane, number);
      default:           slots = random_slots(data_seed, lane, number);
    endcase
    return slots;
  endfunction

  // A look-alike is a preceding bit, the sync field, a type and a sequence
  // bit in the slots. The slot two ahead of it ends its idle run at the
  // next frame: a 0 there passes it at frame spacing, a 1 fails it at its
  // second header. A toggling one has its sync field broken in odd frames.
  function automatic logic [127:0] put_lookalike(logic [127:0] slots, int slot, int flags, bit sequence_bit, int number);
    logic [9:0] pattern;
    pattern = {flags[LOOK_SHORT_IDLE] ? 1'b1 : 1'b0, flags[LOOK_AFTER_ONE] ? 1'b1 : 1'b0, SYNC, TYPE_DATA, sequence_bit};
    if (flags[LOOK_TOGGLE] && number[0]) pattern[6] = 1'b1;
    for (int i = 0; i < 10; i++) slots[127 - (slot - 2 + i)] = pattern[9 - i];
    return slots;
  endfunction

  function automatic bit protected_slot(int lane, int slot);
    for (int i = 0; i < s_look_count[lane]; i++)
      if (slot >= s_look_slot[lane][i] - 2 && slot <= s_look_slot[lane][i] + 7) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit lookalike_at(int lane, int slot);
    for (int i = 0; i < s_look_count[lane]; i++)
      if (slot == s_look_slot[lane][i]) return 1'b1;
    return 1'b0;
  endfunction

  // Other sync fields after a 0 are broken up, so that the slots hold only
  // the look-alikes placed
  function automatic logic [127:0] break_sync(int lane, logic [127:0] slots);
    bit changed;
    bit preceding;
    for (int pass = 0; pass < 4; pass++) begin
      changed = 1'b0;
      for (int start = 0; start + 4 < SLOTS; start++) begin
        preceding = start == 0 ? 1'b0 : slots[127 - (start - 1)];
        if (preceding || slots[127 - start -: 5] != SYNC) continue;
        if (lookalike_at(lane, start)) continue;
        if (!protected_slot(lane, start + 4)) slots[127 - (start + 4)] = 1'b0;
        else slots[127 - (start - 1)] = 1'b1;
        changed = 1'b1;
      end
      if (!changed) break;
    end
    return slots;
  endfunction

  function automatic logic [127:0] lookalike_slots(int lane, int number);
    logic [127:0] slots;
    slots = random_slots(data_seed + 3, lane, number);
    for (int i = 0; i < s_look_count[lane]; i++)
      slots = put_lookalike(slots, s_look_slot[lane][i], s_look_flags[lane][i], s_look_flags[lane][i] >> LOOK_SEQUENCE, number);
    return break_sync(lane, slots);
  endfunction

  function automatic logic [127:0] stored_slots(int lane, int number);
    int entry;
    entry = ((number % HISTORY) + HISTORY) % HISTORY;
    if (h_number[lane][entry] != number) return '0;
    return h_slots[lane][entry];
  endfunction

  // ------------------------------------------------------------------
  // Sender process of one lane
  // ------------------------------------------------------------------

  task automatic sender_loop(int lane);
    longint       index;
    int           number;
    int           entry;
    int           idle;
    int           packet;
    int           kind;
    int           code;
    int           idle_code;
    bit           next_dead;
    bit   [1:0]   frame_type;
    bit           sequence_bit;
    logic [7:0]   header;
    logic [127:0] slots;
    longint       best;
    longint       error;
    longint       target;
    longint       start_ps;

    while (!s_start[lane]) @(chip_fall);
    index = -2;
    if (!reset_asserted) begin
      if (as_to_ps(bit_time_as(lane, index)) < reset_end_ps) lg_pending_ps[lane] = reset_end_ps;
      else open_log(lane, index, 1'b0);
    end
    drive_bit(lane, index, 1'b0);
    index++;
    drive_bit(lane, index, 1'b0);
    index++;

    forever begin
      number = s_frame[lane];

      // Frame contents
      kind = FRAME_DATA;
      frame_type = TYPE_DATA;
      packet = -1;
      code = 0;
      if (s_lead_slot[lane] >= 0) begin
        kind  = FRAME_LEAD;
        slots = pattern_slots(lane, number);
      end else if (s_dead[lane]) begin
        kind  = FRAME_DEAD;
        slots = '0;
      end else if (number >= s_blank_first[lane] && number <= s_blank_last[lane]) begin
        slots = '0;
      end else if (lane == 0 && lane0_gap) begin
        lane0_gap = 1'b0;
        slots = pattern_slots(lane, number);
      end else if (lane == 0 && lane0_queue.size() > 0) begin
        packet     = lane0_queue.pop_front();
        lane0_packet_frame = number;
        kind       = FRAME_CONFIG;
        frame_type = TYPE_CONFIG;
        slots      = packet_mem[packet];
        lane0_busy = 1'b1;
        if (int'(meta_mem[packet][15:12]) == KIND_STATUS) lane0_gap = 1'b1;
      end else begin
        slots = pattern_slots(lane, number);
      end
      if (kind == FRAME_DATA && plan_left(lane) > 0) begin
        code = s_plan[lane][s_plan_head[lane]];
        s_plan_head[lane] = s_plan_head[lane] + 1;
      end

      // Header, with the error that the plan puts on it
      sequence_bit = prbs_bit(s_prbs[lane]);
      s_prbs[lane] = prbs_step(s_prbs[lane], sequence_bit);
      header = {SYNC, frame_type, sequence_bit};
      case (code)
        ERROR_SYNC:        header[6] = 1'b1;
        ERROR_RESERVED:    header[2:1] = TYPE_RESERVED;
        ERROR_STATUS_TYPE: header[2:1] = TYPE_STATUS;
        ERROR_CONFIG_TYPE: header[2:1] = TYPE_CONFIG;
        PLAN_FLIP:         header[0] = !sequence_bit;
        PLAN_FLIP_ERROR:   header[0] = !sequence_bit;
        default: ;
      endcase
      start_ps = as_to_ps(bit_time_as(lane, index));
      if (code != 0 && code != PLAN_COUNT) kind = FRAME_ERROR;
      if (code != 0 && (code < PLAN_FLIP || code == PLAN_FLIP_ERROR)) note_header_error(lane, start_ps);
      if (number == s_loss_frame[lane]) lane_lost_at(lane, as_to_ps(bit_time_as(lane, index + HEADER_BITS)));
      if (number == s_blank_last[lane] + 1) lane_rejoined(lane, start_ps);
      if (code == PLAN_COUNT) for (int i = 0; i < 3; i++) note_header_error(lane, start_ps);

      // History, with the contents the chip must store
      entry = number % HISTORY;
      h_number[lane][entry]   = number;
      h_kind[lane][entry]     = kind;
      h_index[lane][entry]    = index;
      h_start_ps[lane][entry] = start_ps;
      h_end_ps[lane][entry]   = as_to_ps(bit_time_as(lane, index + HEADER_BITS + SLOTS));
      h_word_ps[lane][entry]  = as_to_ps(bit_time_as(lane, index + HEADER_BITS + 32));
      if (kind == FRAME_CONFIG) h_slots[lane][entry] = stored_slots(lane, number - 1);
      else h_slots[lane][entry] = slots;
      s_next_end_ps[lane] = h_end_ps[lane][entry];

      // Header and slots; a lead-in frame sends only its last slots
      for (int i = 7; i >= 0; i--) begin
        drive_bit(lane, index, s_dead[lane] || kind == FRAME_LEAD ? 1'b0 : header[i]);
        index++;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        drive_bit(lane, index, s_dead[lane] || slot < s_lead_slot[lane] ? 1'b0 : slots[127 - slot]);
        index++;
        if (slot == s_sweep_slot[lane] && s_sweep_frames[lane] > 0) sweep_step(lane);
        if (kind == FRAME_DEAD && s_spikes[lane] > 0 && slot % 16 == 8) spike(lane);
      end
      s_frame[lane] = number + 1;
      s_lead_slot[lane] = -1;

      // An idle run of 0 or 4 bits when the plan puts it before the next data frame
      next_dead = s_dead[lane] ? !s_revive[lane] : s_kill[lane];
      idle_code = 0;
      if (!next_dead && plan_left(lane) > 0 && !(lane == 0 && !lane0_gap && lane0_queue.size() > 0))
        if (s_plan[lane][s_plan_head[lane]] == ERROR_IDLE_NONE || s_plan[lane][s_plan_head[lane]] == ERROR_IDLE_LONG)
          idle_code = s_plan[lane][s_plan_head[lane]];

      // First idle bit, at the end of the last slot
      if (idle_code != ERROR_IDLE_NONE) begin
        drive_bit(lane, index, 1'b0);
        index++;
      end
      if (packet >= 0) begin
        packet_received(packet, number, now_ps());
        lane0_busy = 1'b0;
      end

      // Phase moves while the line is idle
      if (s_dead[lane] && s_dead_left[lane] > 0) begin
        s_dead_left[lane] = s_dead_left[lane] - 1;
        if (s_dead_left[lane] == 0) revive_lane(lane, 0);
      end
      if (s_dead[lane] && s_revive[lane]) begin
        s_revive[lane]   = 1'b0;
        s_dead[lane]     = 1'b0;
        s_shift_as[lane] = s_shift_as[lane] + s_revive_as[lane];
        if (s_retime[lane]) retime_bits(lane, index);
        lane_revived(lane);
        open_log(lane, index, 1'b0);
      end else if (!s_dead[lane] && s_kill[lane]) begin
        s_kill[lane] = 1'b0;
        s_dead[lane] = 1'b1;
        lane_killed(lane);
        close_log(lane);
      end
      if (s_sweep_slot[lane] < 0 && s_sweep_frames[lane] > 0) sweep_step(lane);

      // Rest of the idle run: held to the system frame period, or fixed
      if (idle_code == ERROR_IDLE_NONE) begin
        idle = 0;
      end else if (idle_code == ERROR_IDLE_LONG) begin
        idle = 4;
      end else if (s_idle_mode[lane] != 0) begin
        idle = s_idle_mode[lane];
      end else begin
        target = frame_target_as(lane, number + 1);
        idle = 2;
        best = -1;
        for (int run = 1; run <= 3; run++) begin
          error = bit_time_as(lane, index - 1 + run) - target;
          if (error < 0) error = -error;
          if (best < 0 || error < best) begin
            best = error;
            idle = run;
          end
        end
      end
      for (int i = 1; i < idle; i++) begin
        drive_bit(lane, index, 1'b0);
        index++;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sender control
  // ------------------------------------------------------------------

  task automatic start_lane(int lane, int pattern, int ppm, longint origin_ps, int jitter_ps, int idle_mode);
    s_pattern[lane]   = pattern;
    s_bit_as[lane]    = bit_period_as(ppm);
    s_origin_as[lane] = origin_ps * 1_000_000;
    s_grid_as[lane]   = s_origin_as[lane];
    s_shift_as[lane]  = 0;
    s_jitter_ps[lane] = jitter_ps;
    s_idle_mode[lane] = idle_mode;
    s_prbs[lane]      = 7'(((lane * 37 + 11) % 127) + 1);
    s_live[lane]      = 1'b1;
    a_sync_ps[lane]   = reset_asserted ? -1 : (origin_ps > reset_end_ps ? origin_ps : reset_end_ps);
    a_lost_ps[lane]   = -1;
    l_learn_after_ps[lane] = origin_ps;
    l_state[lane]     = LANE_UNKNOWN;
    s_start[lane]     = 1'b1;
  endtask

  // Origin that puts a frame's last slot a given number of cycles before
  // an output frame start, at least one frame from now
  function automatic longint origin_for_slack(int lane, int ppm, longint output_start_ps, int slack_cycles, int frames_ahead);
    longint bit_ps;
    longint origin;
    bit_ps = as_to_ps(bit_period_as(ppm));
    origin = output_start_ps - longint'(slack_cycles) * period_ps - (HEADER_BITS + SLOTS) * bit_ps;
    while (origin < now_ps() + 4 * bit_ps) origin = origin + frame_ps;
    return origin + longint'(frames_ahead) * frame_ps;
  endfunction

  // Shift that moves a live lane's frame ends to a given slack before
  // the output frames, applied when it revives
  function automatic longint revive_shift_as(int lane, longint output_start_ps, int slack_cycles);
    longint wanted;
    longint delta;
    wanted = output_start_ps - longint'(slack_cycles) * period_ps;
    delta  = (wanted - s_next_end_ps[lane]) % frame_ps;
    if (delta < 0) delta = delta + frame_ps;
    return delta * 1_000_000;
  endfunction

  // A pulse of two chip cycles, alternately one and three cycles into the
  // bit, so that a picker window of any phase sees both edges of some pulse
  task automatic spike(int lane);
    repeat (s_spikes[lane] % 2 ? 3 : 1) @(chip_fall);
    rx_data[lane] = 1'b1;
    repeat (2) @(chip_fall);
    rx_data[lane] = 1'b0;
    s_spikes[lane] = s_spikes[lane] - 1;
  endtask

  task automatic kill_lane(int lane);
    s_kill[lane] = 1'b1;
  endtask

  // The sender stops at the end of the bit on the line, anywhere in its
  // frame, and holds the line at the idle level
  task automatic halt_lane(int lane);
    s_halt[lane] = 1'b1;
  endtask

  // Called at the first bit held at 0. The frame in progress is stored
  // with its slots at 0 from that bit on, all of them when the header
  // breaks off.
  task automatic halt_now(int lane, longint index);
    int     number;
    int     entry;
    longint position;
    s_halt[lane] = 1'b0;
    if (s_dead[lane]) return;
    number = s_frame[lane];
    if (h_number[lane][number % HISTORY] != number) number--;
    entry    = number < 0 ? 0 : number % HISTORY;
    position = number < 0 ? HEADER_BITS + SLOTS : index - h_index[lane][entry];
    s_halt_bit[lane] = int'(position);
    if (position < HEADER_BITS) begin
      h_slots[lane][entry] = '0;
      h_kind[lane][entry]  = FRAME_ERROR;
    end else begin
      for (longint slot = position - HEADER_BITS; slot < SLOTS; slot++) h_slots[lane][entry][127 - slot] = 1'b0;
    end
    s_dead[lane] = 1'b1;
    lane_killed(lane);
    close_log(lane);
  endtask

  // Three frames without a header, then the lane sends again at its phase
  task automatic drop_lane(int lane);
    s_dead_left[lane] = DROPOUT_FRAMES;
    s_kill[lane]      = 1'b1;
  endtask

  task automatic revive_lane(int lane, longint shift_as);
    s_revive_as[lane] = shift_as;
    s_revive[lane]    = 1'b1;
  endtask

  // New bit rate for a lane that revives, with its frame grid kept. The
  // next header leads its place on the grid by the given time, which sets
  // where the lane stands in the cycle of its long idle runs.
  task automatic retime_lane(int lane, int ppm, longint lead_as);
    s_retime_bit_as[lane]  = bit_period_as(ppm);
    s_retime_lead_as[lane] = lead_as;
    s_retime[lane]         = 1'b1;
  endtask

  // Called after the first idle bit, so one more idle bit comes before the
  // header
  task automatic retime_bits(int lane, longint index);
    s_retime[lane]    = 1'b0;
    s_bit_as[lane]    = s_retime_bit_as[lane];
    s_origin_as[lane] = frame_target_as(lane, s_frame[lane]) - s_retime_lead_as[lane]
                        - (index + 1) * s_bit_as[lane] - s_shift_as[lane];
  endtask

  // Frame after which a lane that holds the system frame period sends its
  // next idle run of three bits, by the sender's own idle rule
  function automatic int next_long_idle(int lane, output longint end_ps);
    int     number;
    int     entry;
    int     run;
    longint header;
    longint best;
    longint error;
    end_ps = -1;
    number = s_frame[lane];
    if (h_number[lane][number % HISTORY] != number) number--;
    entry = number % HISTORY;
    if (number < 0 || h_number[lane][entry] != number) return -1;
    header = h_index[lane][entry];
    for (int frame = 0; frame < 4 * LONG_FRAMES; frame++) begin
      best = -1;
      run  = 2;
      for (int candidate = 1; candidate <= 3; candidate++) begin
        error = bit_time_as(lane, header + HEADER_BITS + SLOTS + candidate) - frame_target_as(lane, number + 1);
        if (error < 0) error = -error;
        if (best < 0 || error < best) begin
          best = error;
          run  = candidate;
        end
      end
      if (run == 3) begin
        end_ps = as_to_ps(bit_time_as(lane, header + HEADER_BITS + SLOTS));
        return number;
      end
      header = header + HEADER_BITS + SLOTS + run;
      number++;
    end
    return -1;
  endfunction

  // A frame's phase moves in its idle run, or by one cycle within the slots
  // where the phase picker must step between two slot bits
  task automatic sweep_step(int lane);
    s_shift_as[lane] = s_shift_as[lane] + longint'(s_sweep_cycles[lane]) * period_as;
    s_sweep_frames[lane] = s_sweep_frames[lane] - 1;
  endtask

  task automatic sweep_lane(int lane, int cycles_per_frame, int frames);
    s_sweep_cycles[lane] = cycles_per_frame;
    s_sweep_frames[lane] = frames;
    while (s_sweep_frames[lane] != 0) @(chip_fall);
  endtask

  // A lost lane that was aligned counts three header errors before it
  // drops out of alignment
  task automatic lane_killed(int lane);
    int state;
    state = expected_aligned(lane, now_ps());
    if (state != NO) begin
      add_loss(lane, now_ps(), now_ps() + 4 * frame_ps, state == YES);
      for (int i = 0; i < 3; i++) begin
        event_ps.push_back(now_ps() + i * frame_ps + frame_ps / 4);
        event_lane.push_back(lane);
        event_slip.push_back(1'b0);
        event_unsure.push_back(state == UNSURE);
      end
    end
    a_lost_ps[lane] = now_ps();
    a_sync_ps[lane] = -1;
  endtask

  task automatic lane_revived(int lane);
    longint first_ps;
    first_ps = as_to_ps(frame_target_as(lane, s_frame[lane]));
    a_sync_ps[lane]        = first_ps - frame_ps / 2;
    l_state[lane]          = LANE_UNKNOWN;
    l_learn_after_ps[lane] = first_ps - frame_ps / 2;
  endtask

  // A loss placed by header errors: the sequence bit of the third bad
  // header decides it, and the lane searches again from the next header.
  task automatic lane_lost_at(int lane, longint at_ps);
    s_loss_ps[lane] = at_ps;
    add_loss(lane, at_ps, at_ps + LOSS_LAG_CYCLES * period_ps, expected_aligned(lane, at_ps) == YES);
    a_lost_ps[lane] = at_ps - frame_ps;
    a_sync_ps[lane] = at_ps - frame_ps / 2;
    close_log(lane);
  endtask

  // Frames sent blank around a placed loss have left the outputs by now
  task automatic lane_rejoined(int lane, longint first_ps);
    l_state[lane]          = LANE_UNKNOWN;
    l_learn_after_ps[lane] = first_ps - frame_ps / 2;
  endtask

  // Plan of a placed loss: three bad headers that end at the given frame,
  // with blank slots from the first of them to two frames after the last,
  // so that the outputs send 0 whichever frames the loss discards. The
  // first two carry a wrong sequence bit, the last the given error.
  task automatic place_loss_at(int lane, int loss_frame, int last_code);
    int next;
    if (plan_left(lane) > 0) fail($sformatf("input lane %0d still has header errors planned where its loss is placed", lane));
    next = h_number[lane][s_frame[lane] % HISTORY] == s_frame[lane] ? s_frame[lane] + 1 : s_frame[lane];
    if (loss_frame - 2 < next) fail($sformatf("input lane %0d is past frame %0d, where its loss was to begin", lane, loss_frame - 2));
    for (int number = next; number < loss_frame - 2; number++) plan_step(lane, 0);
    plan_step(lane, PLAN_FLIP_ERROR);
    plan_step(lane, PLAN_FLIP_ERROR);
    plan_step(lane, last_code);
    s_loss_frame[lane]  = loss_frame;
    s_loss_ps[lane]     = -1;
    s_blank_first[lane] = loss_frame - 2;
    s_blank_last[lane]  = loss_frame + 2;
  endtask

  // Loss in the frame after the given one
  task automatic place_loss(int lane, int frame);
    place_loss_at(lane, frame + 1, PLAN_FLIP_ERROR);
  endtask

  // End of a frame's sequence bit on a lane that holds its frame grid
  function automatic longint sequence_end_ps(int lane, int number);
    return as_to_ps(frame_target_as(lane, number) + HEADER_BITS * s_bit_as[lane]);
  endfunction
