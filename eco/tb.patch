diff --git a/tb/phenakite_tb.sv b/tb/phenakite_tb.sv
index 44d6dfe..1293b90 100644
--- a/tb/phenakite_tb.sv
+++ b/tb/phenakite_tb.sv
@@ -86,6 +86,12 @@ module phenakite_tb;
   int           s_frame          [LANES];
   longint       s_bits_sent      [LANES];
   longint       s_next_end_ps    [LANES];
+  int           s_dead_left      [LANES];
+  int           s_blank_first    [LANES];
+  int           s_blank_last     [LANES];
+  int           s_loss_frame     [LANES];
+  longint       s_loss_ps        [LANES];
+  int           lane0_packet_frame;
   int           lane0_queue      [$];
   bit           lane0_busy;
   bit           lane0_gap;
@@ -121,6 +127,19 @@ module phenakite_tb;
   longint       a_lost_ps        [LANES];
   int           a_extra_frames   [LANES];
 
+  // Losses of alignment, as windows in which the chip must see each one
+  longint       f_lo_ps          [LANES][LOSS_RECORDS];
+  longint       f_hi_ps          [LANES][LOSS_RECORDS];
+  bit           f_sure           [LANES][LOSS_RECORDS];
+  int           f_count          [LANES];
+
+  // Losses placed at whole-cycle offsets around a lane clear
+  int           sweep_offset     [LANES];
+  bit           sweep_waiting;
+  bit           sweep_due;
+  longint       sweep_clear_ps;
+  int           sweep_frame;
+
   // ------------------------------------------------------------------
   // Reset
   // ------------------------------------------------------------------
diff --git a/tb/phenakite_tb_checker.svh b/tb/phenakite_tb_checker.svh
index ae8825f..d71f7f1 100644
--- a/tb/phenakite_tb_checker.svh
+++ b/tb/phenakite_tb_checker.svh
@@ -68,6 +68,70 @@
     return lost_window ? UNSURE : NO;
   endfunction
 
+  // ------------------------------------------------------------------
+  // Lost-alignment flags
+  // ------------------------------------------------------------------
+
+  task automatic add_loss(int lane, longint lo_ps, longint hi_ps, bit sure);
+    if (f_count[lane] >= LOSS_RECORDS) begin
+      fail($sformatf("more than %0d losses of alignment on input lane %0d", LOSS_RECORDS, lane));
+      return;
+    end
+    f_lo_ps[lane][f_count[lane]] = lo_ps;
+    f_hi_ps[lane][f_count[lane]] = hi_ps;
+    f_sure[lane][f_count[lane]]  = sure;
+    f_count[lane] = f_count[lane] + 1;
+  endtask
+
+  // A reset clears every flag, and a loss that the chip had not yet seen
+  // when the reset started never happens
+  task automatic clip_losses(longint at_ps);
+    for (int lane = 0; lane < LANES; lane++)
+      for (int k = 0; k < f_count[lane]; k++) begin
+        if (f_hi_ps[lane][k] >= at_ps) f_hi_ps[lane][k] = at_ps - 1;
+        if (f_lo_ps[lane][k] > f_hi_ps[lane][k]) f_lo_ps[lane][k] = f_hi_ps[lane][k];
+      end
+  endtask
+
+  // The flag that a status frame starting at at_ps shows. A lane clear acts
+  // some cycles after the end of its packet's slot 127 at the pin, a reset
+  // within its first edges.
+  function automatic int expected_lost(int lane, longint at_ps);
+    longint clear_lo;
+    longint clear_hi;
+    longint lo;
+    longint hi;
+    bit     open_clear;
+    bit     possible;
+    bit     surely;
+    clear_lo   = -1;
+    clear_hi   = -1;
+    open_clear = 1'b0;
+    for (int i = 0; i < log_count; i++) begin
+      if (log_kind[i] == KIND_RESET) hi = log_ps[i] + 5 * period_ps;
+      else if (log_kind[i] == KIND_COUNT_CLEAR && log_value[i][0]) hi = log_ps[i] + CLEAR_LAG_CYCLES * period_ps;
+      else continue;
+      lo = log_ps[i];
+      if (lo >= at_ps) break;
+      if (hi < at_ps) begin
+        clear_lo   = lo;
+        clear_hi   = hi;
+        open_clear = 1'b0;
+      end else begin
+        open_clear = 1'b1;
+      end
+    end
+    possible = 1'b0;
+    surely   = 1'b0;
+    for (int k = 0; k < f_count[lane]; k++) begin
+      if (f_hi_ps[lane][k] < clear_lo || f_lo_ps[lane][k] > at_ps) continue;
+      possible = 1'b1;
+      if (f_sure[lane][k] && f_lo_ps[lane][k] > clear_hi && f_hi_ps[lane][k] < at_ps) surely = 1'b1;
+    end
+    if (surely && !open_clear) return YES;
+    return possible ? UNSURE : NO;
+  endfunction
+
   function automatic bit no_lane_aligned(longint at_ps);
     for (int lane = 0; lane < LANES; lane++)
       if (expected_aligned(lane, at_ps) != NO) return 1'b0;
@@ -181,6 +245,13 @@
       pend_after_ps.push_back(at_ps);
       pend_maybe.push_back(kind == KIND_SWAP_MAYBE);
     end
+    if (kind == KIND_COUNT_CLEAR && sweep_waiting) begin
+      sweep_waiting  = 1'b0;
+      sweep_due      = 1'b1;
+      sweep_clear_ps = at_ps;
+      if (number != sweep_frame)
+        fail($sformatf("the lane clear placed in lane 0 frame %0d went out in frame %0d", sweep_frame, number));
+    end
     if (kind == KIND_STATUS) begin
       stat_frame.push_back(number);
       stat_end_ps.push_back(at_ps);
@@ -837,7 +908,14 @@
         mask[127 - 48 -: 8]  = '1;
         value[127 - 48 -: 8] = 8'(rejected);
       end
-      mask[127 - 56 : 0] = '1;
+      for (lane = 0; lane < LANES; lane++) begin
+        state = expected_lost(lane, start_ps);
+        if (state != UNSURE) begin
+          mask[127 - LOST_SLOT - lane]  = 1'b1;
+          value[127 - LOST_SLOT - lane] = state == YES;
+        end
+      end
+      mask[127 - LOST_SLOT - LANES : 0] = '1;
     end else begin
       for (int position = 0; position < 8; position++) begin
         lane = 8 * (page - 1) + position;
@@ -895,6 +973,7 @@
       inform($sformatf("status page %0d in output frame %0d: %h", page, frame, seen));
       return;
     end
+    if (sweep_due && start_ps > sweep_clear_ps + frame_ps) check_clear_sweep(frame, seen);
 
     // Active bank, and counters with SWAP packets that the queue may drop
     seen_bank = seen[127 - 25];
@@ -921,6 +1000,60 @@
     inform($sformatf("status page 0 in output frame %0d: %h", frame, seen));
   endtask
 
+  // Flags of the lanes that lost alignment at whole-cycle offsets from the
+  // end of the lane clear's slot 127. A lane takes its sequence bit as many
+  // cycles after the bit ends as lane 0 takes slot 127 (cycle E), and reads
+  // the loss from the next cycle, so a sequence bit that ends
+  // CLEAR_SET_OFFSET cycles after slot 127 gives a loss in cycle E + 4.
+  task automatic check_clear_sweep(int frame, logic [127:0] seen);
+    longint distance;
+    int     offset;
+    int     highest_clear;
+    int     lowest_set;
+    bit     flag;
+    int     last;
+
+    sweep_due     = 1'b0;
+    highest_clear = NO_OFFSET;
+    lowest_set    = -NO_OFFSET;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (sweep_offset[lane] == NO_OFFSET) continue;
+      distance = s_loss_ps[lane] - sweep_clear_ps;
+      offset   = int'((distance + 100 * period_ps) / period_ps) - 100;
+      if (distance != longint'(offset) * period_ps || offset != sweep_offset[lane])
+        fail($sformatf("input lane %0d lost alignment %0d ps after the lane clear's slot 127, placed at %0d cycles",
+                       lane, distance, sweep_offset[lane]));
+      flag = seen[127 - LOST_SLOT - lane];
+      inform($sformatf("input lane %0d lost alignment %0d cycles after the lane clear's slot 127 ended: flag %0b in output frame %0d",
+                       lane, offset, flag, frame));
+      if (flag && offset < lowest_set) lowest_set = offset;
+      if (!flag && offset > highest_clear) highest_clear = offset;
+
+      // Later frames show the flag as seen here
+      last = f_count[lane] - 1;
+      if (flag) begin
+        f_lo_ps[lane][last] = sweep_clear_ps + CLEAR_LAG_CYCLES * period_ps + 1;
+        if (f_hi_ps[lane][last] < f_lo_ps[lane][last]) f_hi_ps[lane][last] = f_lo_ps[lane][last];
+      end else begin
+        f_hi_ps[lane][last] = sweep_clear_ps - 1;
+        if (f_lo_ps[lane][last] > f_hi_ps[lane][last]) f_lo_ps[lane][last] = f_hi_ps[lane][last];
+      end
+    end
+
+    if (highest_clear == NO_OFFSET || lowest_set == -NO_OFFSET)
+      fail($sformatf("lane clear in output frame %0d: the losses placed around it are all %s", frame,
+                     highest_clear == NO_OFFSET ? "set" : "cleared"));
+    else if (highest_clear > lowest_set)
+      fail($sformatf("lane clear: a loss %0d cycles after slot 127 is cleared, one %0d cycles after it is set",
+                     highest_clear, lowest_set));
+    else if (lowest_set != CLEAR_SET_OFFSET || highest_clear != CLEAR_SET_OFFSET - 1)
+      fail($sformatf("lane clear: losses up to %0d cycles after slot 127 cleared and from %0d cycles on set; a loss in cycle E + 3 (%0d cycles) must be cleared and one in E + 4 (%0d cycles) kept",
+                     highest_clear, lowest_set, CLEAR_SET_OFFSET - 1, CLEAR_SET_OFFSET));
+    else
+      inform($sformatf("lane clear: losses up to %0d cycles after slot 127 cleared, from %0d cycles on set",
+                       highest_clear, lowest_set));
+  endtask
+
   task automatic describe_page(int page, logic [127:0] seen, logic [127:0] value, logic [127:0] mask);
     if (page == 0) begin
       $display("  aligned   seen %06h expected %06h mask %06h", seen[127 -: 24], value[127 -: 24], mask[127 -: 24]);
@@ -928,6 +1061,8 @@
                seen[127 - 26 -: 5], value[127 - 26 -: 5], seen[127 - 31], value[127 - 31]);
       $display("  accepted %0d/%0d  crc %0d/%0d  rejected %0d/%0d", seen[127 - 32 -: 8], value[127 - 32 -: 8],
                seen[127 - 40 -: 8], value[127 - 40 -: 8], seen[127 - 48 -: 8], value[127 - 48 -: 8]);
+      $display("  lost      seen %06h expected %06h mask %06h", seen[127 - LOST_SLOT -: 24],
+               value[127 - LOST_SLOT -: 24], mask[127 - LOST_SLOT -: 24]);
     end else begin
       for (int position = 0; position < 8; position++)
         $display("  lane %0d slips %0d/%0d header errors %0d/%0d", 8 * (page - 1) + position,
diff --git a/tb/phenakite_tb_pkg.sv b/tb/phenakite_tb_pkg.sv
index 8cf6c34..446e336 100644
--- a/tb/phenakite_tb_pkg.sv
+++ b/tb/phenakite_tb_pkg.sv
@@ -16,6 +16,7 @@ package phenakite_tb_pkg;
   localparam int DROP_LEAD_TENTHS = 53;
   localparam bit [4:0] SYNC    = 5'b10111;
   localparam longint TEST_PERIOD_PS = 20000;
+  localparam int BIST_DONE_EDGE = 3850;
 
   // Frame types
   localparam bit [1:0] TYPE_DATA     = 2'b00;
@@ -60,6 +61,19 @@ package phenakite_tb_pkg;
   localparam int ERROR_IDLE_LONG   = 7;
   localparam int PLAN_FLIP         = 8;
   localparam int PLAN_COUNT        = 9;
+  localparam int PLAN_FLIP_ERROR   = 10;
+
+  // Losses of alignment put on a lane by the model's cases
+  localparam int LOSS_DROPOUT      = 10;
+  localparam int LOSS_AT_CLEAR     = 11;
+  localparam int SWEEP_BIAS        = 16;
+  localparam int DROPOUT_FRAMES    = 3;
+  localparam int LOSS_RECORDS      = 16;
+  localparam int LOST_SLOT         = 56;
+  localparam int CLEAR_LAG_CYCLES  = 20;
+  localparam int LOSS_LAG_CYCLES   = 24;
+  localparam int NO_OFFSET         = -1000;
+  localparam int CLEAR_SET_OFFSET  = 3;
 
   // Sender slot patterns
   localparam int PATTERN_RANDOM    = 0;
diff --git a/tb/phenakite_tb_runs.svh b/tb/phenakite_tb_runs.svh
index 54d7550..f2c45b8 100644
--- a/tb/phenakite_tb_runs.svh
+++ b/tb/phenakite_tb_runs.svh
@@ -39,6 +39,9 @@
     out_frames       = 0;
     lane0_busy       = 1'b0;
     lane0_gap        = 1'b0;
+    lane0_packet_frame = -1;
+    sweep_waiting    = 1'b0;
+    sweep_due        = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
       s_start[lane]          = 1'b0;
       s_live[lane]           = 1'b0;
@@ -70,6 +73,13 @@
       l_learn_after_ps[lane] = 0;
       l_may_slip[lane]       = 1'b0;
       l_slips[lane]          = 0;
+      s_dead_left[lane]      = 0;
+      s_blank_first[lane]    = -1;
+      s_blank_last[lane]     = -2;
+      s_loss_frame[lane]     = -1;
+      s_loss_ps[lane]        = -1;
+      f_count[lane]          = 0;
+      sweep_offset[lane]     = NO_OFFSET;
       for (int entry = 0; entry < HISTORY; entry++) h_number[lane][entry] = -1;
     end
     restart_receivers();
@@ -174,6 +184,7 @@
     log_kind[log_count]  = KIND_RESET;
     log_value[log_count] = 0;
     log_count = log_count + 1;
+    clip_losses(now_ps());
     pend_map.delete();
     pend_after_ps.delete();
     pend_maybe.delete();
@@ -238,6 +249,31 @@
     repeat (4 * (HEADER_BITS + slots)) @(chip_fall);
   endtask
 
+  // Lane 0 in the middle of a frame's slots, with no packet waiting
+  task automatic wait_lane0_mid_frame();
+    int entry;
+    forever begin
+      entry = s_frame[0] % HISTORY;
+      if (h_number[0][entry] == s_frame[0] && !lane0_busy && !lane0_gap && lane0_queue.size() == 0 &&
+          now_ps() > h_start_ps[0][entry] + 160 * period_ps && now_ps() < h_start_ps[0][entry] + 400 * period_ps)
+        break;
+      @(chip_fall);
+    end
+  endtask
+
+  // The next phase's packets from a given lane 0 frame on
+  task automatic send_phase_at_lane0_frame(int number);
+    while (s_frame[0] < number - 1) @(chip_fall);
+    wait_lane0_mid_frame();
+    if (s_frame[0] != number - 1) fail($sformatf("lane 0 is past frame %0d, where its packets were to start", number));
+    push_phase();
+    while (!lane0_busy) @(chip_fall);
+    if (lane0_packet_frame != number)
+      fail($sformatf("the packets meant for lane 0 frame %0d start in frame %0d", number, lane0_packet_frame));
+    while (lane0_queue.size() > 0 || lane0_busy) @(chip_fall);
+    inform($sformatf("packets of phase %0d sent from lane 0 frame %0d", phase_number - 1, number));
+  endtask
+
   // ------------------------------------------------------------------
   // Packets on lane 0
   // ------------------------------------------------------------------
@@ -272,6 +308,7 @@
       lane  = int'(inject_mem[i][23:16]);
       count = int'(inject_mem[i][15:8]);
       code  = int'(inject_mem[i][7:0]);
+      if (code >= LOSS_DROPOUT) continue;
       if (code == ERROR_SEQUENCE) begin
         for (int triple = 0; triple < count / 3; triple++) begin
           plan_step(lane, PLAN_FLIP);
@@ -291,6 +328,13 @@
     end
   endtask
 
+  // Lanes that drop out for three frames before the given phase
+  task automatic drop_lanes(int phase);
+    for (int i = 0; i < PAGES; i++)
+      if (int'(inject_mem[i][31:24]) == phase && int'(inject_mem[i][7:0]) == LOSS_DROPOUT)
+        drop_lane(int'(inject_mem[i][23:16]));
+  endtask
+
   task automatic plan_step(int lane, int code);
     if (s_plan_tail[lane] >= PLAN_STEPS) begin
       fail($sformatf("header error plan of lane %0d longer than %0d frames", lane, PLAN_STEPS));
@@ -667,6 +711,9 @@
       return;
     end
     inform($sformatf("%s: memory self-test done %0d cycles after reset", label, bist_done_cycle - started));
+    if (bist_done_cycle != started + BIST_DONE_EDGE)
+      fail($sformatf("%s: memory self-test done at edge %0d after the reset ended, expected at edge %0d",
+                     label, bist_done_cycle - started, BIST_DONE_EDGE));
     if (bist_done_cycle - started < BIST_MIN_CYCLES)
       fail($sformatf("%s: memory self-test done after %0d cycles, fewer than the %0d accesses of a single port",
                      label, bist_done_cycle - started, BIST_MIN_CYCLES));
@@ -887,10 +934,46 @@
   // Status pages and counters
   // ------------------------------------------------------------------
 
+  // Lanes whose loss the cases place around the lane clear, at whole-cycle
+  // offsets from the end of its slot 127. Each sits at lane 0's phase, so
+  // that a sequence bit ends exactly that offset from lane 0's slot 127.
+  task automatic load_clear_losses();
+    for (int i = 0; i < PAGES; i++)
+      if (int'(inject_mem[i][7:0]) == LOSS_AT_CLEAR)
+        sweep_offset[int'(inject_mem[i][23:16])] = int'(inject_mem[i][15:8]) - SWEEP_BIAS;
+  endtask
+
+  // A header's sequence bit ends 40 cycles after slot 127 of the frame
+  // before, with two idle bits between them
+  task automatic start_status_lanes(longint after_ps);
+    longint origin;
+    origin = spread_origin(0, after_ps);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (sweep_offset[lane] == NO_OFFSET)
+        start_lane(lane, PATTERN_RANDOM, 0, spread_origin(lane, after_ps), lane % 2 ? 200 : 0, 0);
+      else
+        start_lane(lane, PATTERN_RANDOM, 0, origin + longint'(sweep_offset[lane] - 40) * period_ps + frame_ps, 0, 0);
+    end
+  endtask
+
+  // The lane clear goes out in the lane 0 frame three after the present one,
+  // and each placed lane loses alignment in its frame after that one
+  task automatic send_phase_with_clear_losses();
+    int first;
+    wait_lane0_mid_frame();
+    first = s_frame[0] + 3;
+    for (int lane = 1; lane < LANES; lane++)
+      if (sweep_offset[lane] != NO_OFFSET) place_loss(lane, s_frame[lane] + 3);
+    sweep_frame   = first;
+    sweep_waiting = 1'b1;
+    send_phase_at_lane0_frame(first);
+  endtask
+
   task automatic run_status();
     power_on(2'b00);
     release_reset();
-    start_all_random(now_ps());
+    load_clear_losses();
+    start_status_lanes(now_ps());
     wait_aligned(24'hFFFFFF, 24);
     send_phase();
     wait_swaps(6);
@@ -901,9 +984,19 @@
     wait_plans(60);
     wait_frames(4);
     timer_extra_ps = 0;
+
+    // Lanes 0, 9, 17 and 23 drop out for three frames and align again, and
+    // their flags stay set
+    drop_lanes(1);
+    wait_frames(4);
+    wait_aligned(24'hFFFFFF, 24);
+    wait_locked(24'hFFFFFF, 6);
     send_phase();
     wait_statuses(4);
-    send_phase();
+
+    // Lane clear with losses placed around it, then a clear of both
+    // counter groups while those lanes still search
+    send_phase_with_clear_losses();
     wait_statuses(4);
     send_phase();
     wait_statuses(4);
@@ -935,6 +1028,14 @@
     wait_locked(24'hFFFFFF, 6);
     wait_frames(3);
 
+    // Lost-alignment flags set on lanes 0, 12 and 23 before the reset
+    drop_lanes(1);
+    wait_frames(4);
+    wait_aligned(24'hFFFFFF, 24);
+    wait_locked(24'hFFFFFF, 6);
+    send_phase();
+    wait_statuses(4);
+
     // A swap that the reset must discard
     push_phase();
     while (lane0_queue.size() > 0 || lane0_busy) @(chip_fall);
@@ -942,28 +1043,32 @@
     assert_reset();
     repeat (20) @(chip_fall);
 
-    // Lane 0 idle bit in the first cycle after the reset, a packet right behind it
+    // Lane 0 idle bit in the first cycle after the reset, a STATUS right
+    // behind it that lane 0 cannot yet take, and another STATUS in the
+    // first frame after lane 0 surely aligns. The picker may need the
+    // first header's own rising edge to lock, so that header may be lost
+    // and the 16th header counted is the 17th frame.
     release_at_lane0_idle(1'b1);
-
-    wait_aligned(24'hFFFFFF, 24);
-    wait_frames(3);
-    send_phase();
+    send_phase_at_lane0_frame(lane0_packet_frame + 17);
     wait_swaps(6);
     wait_statuses(4);
     wait_locked(24'h001FFE, 6);
     wait_frames(3);
 
-    // A one-cycle reset halfway through a packet, and a two-cycle one while
-    // the banks are being cleared
+    // The flags set again, then a one-cycle reset halfway through a packet
+    // and a two-cycle one while the banks are being cleared
+    drop_lanes(5);
+    wait_frames(4);
+    wait_aligned(24'hFFFFFF, 24);
     push_phase();
     wait_packet_slots(60);
     pulse_reset(1);
     repeat (150) @(chip_fall);
     pulse_reset(2);
 
-    // Only the entries written after the resets may route a slot
-    wait_aligned(24'hFFFFFF, 24);
-    wait_frames(2);
+    // A STATUS first, and only the entries written after the resets may
+    // route a slot
+    wait_aligned(24'h000001, 24);
     send_phase();
     wait_swaps(6);
     wait_statuses(4);
diff --git a/tb/phenakite_tb_senders.svh b/tb/phenakite_tb_senders.svh
index 7fa1182..45c4c64 100644
--- a/tb/phenakite_tb_senders.svh
+++ b/tb/phenakite_tb_senders.svh
@@ -203,11 +203,14 @@
       end else if (s_dead[lane]) begin
         kind  = FRAME_DEAD;
         slots = '0;
+      end else if (number >= s_blank_first[lane] && number <= s_blank_last[lane]) begin
+        slots = '0;
       end else if (lane == 0 && lane0_gap) begin
         lane0_gap = 1'b0;
         slots = pattern_slots(lane, number);
       end else if (lane == 0 && lane0_queue.size() > 0) begin
         packet     = lane0_queue.pop_front();
+        lane0_packet_frame = number;
         kind       = FRAME_CONFIG;
         frame_type = TYPE_CONFIG;
         slots      = packet_mem[packet];
@@ -231,11 +234,14 @@
         ERROR_STATUS_TYPE: header[2:1] = TYPE_STATUS;
         ERROR_CONFIG_TYPE: header[2:1] = TYPE_CONFIG;
         PLAN_FLIP:         header[0] = !sequence_bit;
+        PLAN_FLIP_ERROR:   header[0] = !sequence_bit;
         default: ;
       endcase
       start_ps = as_to_ps(bit_time_as(lane, index));
       if (code != 0 && code != PLAN_COUNT) kind = FRAME_ERROR;
-      if (code != 0 && code < PLAN_FLIP) note_header_error(lane, start_ps);
+      if (code != 0 && (code < PLAN_FLIP || code == PLAN_FLIP_ERROR)) note_header_error(lane, start_ps);
+      if (number == s_loss_frame[lane]) lane_lost_at(lane, as_to_ps(bit_time_as(lane, index + HEADER_BITS)));
+      if (number == s_blank_last[lane] + 1) lane_rejoined(lane, start_ps);
       if (code == PLAN_COUNT) for (int i = 0; i < 3; i++) note_header_error(lane, start_ps);
 
       // History, with the contents the chip must store
@@ -282,6 +288,10 @@
       end
 
       // Phase moves while the line is idle
+      if (s_dead[lane] && s_dead_left[lane] > 0) begin
+        s_dead_left[lane] = s_dead_left[lane] - 1;
+        if (s_dead_left[lane] == 0) revive_lane(lane, 0);
+      end
       if (s_dead[lane] && s_revive[lane]) begin
         s_revive[lane]   = 1'b0;
         s_dead[lane]     = 1'b0;
@@ -379,6 +389,12 @@
     s_kill[lane] = 1'b1;
   endtask
 
+  // Three frames without a header, then the lane sends again at its phase
+  task automatic drop_lane(int lane);
+    s_dead_left[lane] = DROPOUT_FRAMES;
+    s_kill[lane]      = 1'b1;
+  endtask
+
   task automatic revive_lane(int lane, longint shift_as);
     s_revive_as[lane] = shift_as;
     s_revive[lane]    = 1'b1;
@@ -403,6 +419,7 @@
     int state;
     state = expected_aligned(lane, now_ps());
     if (state != NO) begin
+      add_loss(lane, now_ps(), now_ps() + 4 * frame_ps, state == YES);
       for (int i = 0; i < 3; i++) begin
         event_ps.push_back(now_ps() + i * frame_ps + frame_ps / 4);
         event_lane.push_back(lane);
@@ -421,3 +438,33 @@
     l_state[lane]          = LANE_UNKNOWN;
     l_learn_after_ps[lane] = first_ps - frame_ps / 2;
   endtask
+
+  // A loss placed by header errors: the sequence bit of the third bad
+  // header decides it, and the lane searches again from the next header.
+  task automatic lane_lost_at(int lane, longint at_ps);
+    s_loss_ps[lane] = at_ps;
+    add_loss(lane, at_ps, at_ps + LOSS_LAG_CYCLES * period_ps, expected_aligned(lane, at_ps) == YES);
+    a_lost_ps[lane] = at_ps - frame_ps;
+    a_sync_ps[lane] = at_ps - frame_ps / 2;
+    close_log(lane);
+  endtask
+
+  // Frames sent blank around a placed loss have left the outputs by now
+  task automatic lane_rejoined(int lane, longint first_ps);
+    l_state[lane]          = LANE_UNKNOWN;
+    l_learn_after_ps[lane] = first_ps - frame_ps / 2;
+  endtask
+
+  // Plan of a placed loss: sequence errors on the given frame, the one
+  // before and the one after, with blank slots from the one before on, so
+  // that the outputs send 0 whichever frames the loss discards
+  task automatic place_loss(int lane, int frame);
+    if (plan_left(lane) > 0) fail($sformatf("input lane %0d still has header errors planned where its loss is placed", lane));
+    plan_step(lane, 0);
+    plan_step(lane, PLAN_FLIP_ERROR);
+    plan_step(lane, PLAN_FLIP_ERROR);
+    plan_step(lane, PLAN_FLIP_ERROR);
+    s_loss_frame[lane]  = frame + 1;
+    s_blank_first[lane] = frame - 1;
+    s_blank_last[lane]  = frame + DROPOUT_FRAMES;
+  endtask
