// ------------------------------------------------------------------
// phenakite_tb.sv      Self-checking top-level testbench of the chip
// ------------------------------------------------------------------

module phenakite_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import phenakite_tb_pkg::*;

  // ------------------------------------------------------------------
  // Chip
  // ------------------------------------------------------------------

  logic        core_clk  = 1'b0;
  logic        test_clk  = 1'b0;
  logic        rst_n     = 1'b0;
  logic [1:0]  test_mode = 2'b00;
  logic        scan_en   = 1'b0;
  logic [23:0] rx_data   = '0;
  wire  [23:0] tx_data;

  phenakite dut (
    .core_clk  (core_clk),
    .test_clk  (test_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rx_data   (rx_data),
    .tx_data   (tx_data)
  );

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  string       test_name;
  real         period_ns;
  longint      core_period_ps;
  bit          capture_clock;
  event        chip_fall;
  longint      period_ps;
  longint      period_as;
  longint      frame_as;
  longint      frame_ps;
  longint      cycle;
  longint      posedge_ps;
  int          data_seed;
  int          watchdog_cycles;
  int          errors;
  int          notes;
  longint      checked_bits;
  longint      open_bits;
  int          frames_checked;
  bit          finished;

  // ------------------------------------------------------------------
  // Senders
  // ------------------------------------------------------------------

  bit           s_start          [LANES];
  bit           s_live           [LANES];
  bit           s_dead           [LANES];
  bit           s_kill           [LANES];
  bit           s_halt           [LANES];
  int           s_halt_bit       [LANES];
  bit           s_revive         [LANES];
  longint       s_revive_as      [LANES];
  int           s_pattern        [LANES];
  longint       s_bit_as         [LANES];
  longint       s_origin_as      [LANES];
  longint       s_grid_as        [LANES];
  bit           s_retime         [LANES];
  longint       s_retime_bit_as  [LANES];
  longint       s_retime_lead_as [LANES];
  longint       s_shift_as       [LANES];
  int           s_idle_mode      [LANES];
  int           s_jitter_ps      [LANES];
  int           s_spikes         [LANES];
  int           s_sweep_cycles   [LANES];
  int           s_sweep_frames   [LANES];
  int           s_sweep_slot     [LANES];
  int           s_plan           [LANES][PLAN_STEPS];
  int           s_plan_head      [LANES];
  int           s_plan_tail      [LANES];
  int           s_lead_slot      [LANES];
  int           s_look_count     [LANES];
  int           s_look_slot      [LANES][2];
  int           s_look_flags     [LANES][2];
  bit           s_last_bit       [LANES];
  bit   [6:0]   s_prbs           [LANES];
  int           s_frame          [LANES];
  longint       s_bits_sent      [LANES];
  longint       s_next_end_ps    [LANES];
  int           s_dead_left      [LANES];
  int           s_blank_first    [LANES];
  int           s_blank_last     [LANES];
  int           s_loss_frame     [LANES];
  longint       s_loss_ps        [LANES];
  int           lane0_packet_frame;
  int           lane0_queue      [$];
  bit           lane0_busy;
  bit           lane0_gap;

  // ------------------------------------------------------------------
  // Frame history of the senders
  // ------------------------------------------------------------------

  logic [127:0] h_slots          [LANES][HISTORY];
  int           h_number         [LANES][HISTORY];
  int           h_kind           [LANES][HISTORY];
  longint       h_start_ps       [LANES][HISTORY];
  longint       h_end_ps         [LANES][HISTORY];
  longint       h_word_ps        [LANES][HISTORY];
  longint       h_index          [LANES][HISTORY];

  // ------------------------------------------------------------------
  // Bits sent since each receiver last started to search
  // ------------------------------------------------------------------

  bit           lg_bits          [LANES][LOG_BITS];
  bit           lg_on            [LANES];
  bit           lg_fuzzy         [LANES];
  longint       lg_base          [LANES];
  int           lg_count         [LANES];
  longint       lg_pending_ps    [LANES];

  // ------------------------------------------------------------------
  // Lane alignment as the chip must see it
  // ------------------------------------------------------------------

  longint       a_sync_ps        [LANES];
  longint       a_lost_ps        [LANES];
  int           a_extra_frames   [LANES];

  // Losses of alignment, as windows in which the chip must see each one
  longint       f_lo_ps          [LANES][LOSS_RECORDS];
  longint       f_hi_ps          [LANES][LOSS_RECORDS];
  bit           f_sure           [LANES][LOSS_RECORDS];
  int           f_count          [LANES];

  // Losses placed at whole-cycle offsets around a clear of the flags,
  // in the phases that the cases name for each lane
  int           sweep_offset     [LANES];
  bit           sweep_phase      [LANES][PHASES];
  bit           sweep_placed     [LANES];
  bit           sweep_waiting;
  bit           sweep_due;
  longint       sweep_clear_ps;
  int           sweep_clear_value;
  int           sweep_frame;

  // Losses placed next to the start of a status frame
  int           start_offset     [LANES];
  int           start_code       [LANES];
  bit           start_due;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  bit           reset_asserted;
  bit           scan_shifting;
  bit           scan_in_driven;
  int           shift_phase      [LANES];
  bit           shift_toggled    [LANES];
  longint       reset_fall_cycle;
  longint       reset_rise_cycle;
  longint       reset_end_ps;

  // First status page 0 after each reset
  int           reset_count;
  bit   [1:0]   reset_mode;
  bit           reset_after_test;
  int           revision_reset;
  int           revision_checks;
  int           revision_first_reset;
  int           revision_after_test;

  // ------------------------------------------------------------------
  // Packets from the model
  // ------------------------------------------------------------------

  logic [127:0] packet_mem       [PACKETS];
  logic [15:0]  meta_mem         [PACKETS];
  logic [11:0]  map_mem          [MAP_WORDS];
  logic [127:0] page_mem         [PAGES];
  logic [31:0]  inject_mem       [INJECTIONS];
  int           packet_count;
  int           packet_next;
  int           phase_number;

  // Received packets, in order
  longint       log_ps           [PACKETS];
  int           log_kind         [PACKETS];
  int           log_value        [PACKETS];
  int           log_count;

  // Swaps not yet seen at the outputs
  int           pend_map         [$];
  longint       pend_after_ps    [$];
  bit           pend_maybe       [$];
  longint       last_commit_ps;

  // Status frames not yet seen
  int           stat_frame       [$];
  longint       stat_end_ps      [$];
  int           stat_model       [$];
  bit           status_offset_known;
  int           status_offset;

  // Header errors and slips, for the lane counters
  longint       event_ps         [$];
  int           event_lane       [$];
  bit           event_slip       [$];
  bit           event_unsure     [$];

  // ------------------------------------------------------------------
  // Active map and scoreboard
  // ------------------------------------------------------------------

  logic [11:0]  map_active       [LANES][SLOTS];
  logic [11:0]  map_next         [LANES][SLOTS];
  bit           map_valid;
  longint       map_valid_ps;
  bit           bank_known;
  bit           bank_value;
  int           bank_maybe;
  int           swaps_committed;

  int           l_state          [LANES];
  int           l_offset         [LANES];
  longint       l_learn_after_ps [LANES];
  bit           l_may_slip       [LANES];
  int           l_slips          [LANES];
  int           l_first_slack    [LANES];
  int           l_expect_frame   [LANES];
  int           l_shown          [LANES][OUT_HISTORY];
  int           l_exact_count;

  logic [127:0] cand_slots       [LANES][CANDIDATES];
  int           cand_role        [LANES][CANDIDATES];
  int           cand_frame       [LANES][CANDIDATES];
  int           cand_count       [LANES];
  int           eval_survivors   [2][LANES];
  int           eval_positions   [2][LANES];
  int           eval_zero_errors [2];

  // ------------------------------------------------------------------
  // Output receivers
  // ------------------------------------------------------------------

  bit           rx_enable;
  bit           rx_phase_known;
  longint       rx_phase_cycle;
  int           p_state          [LANES];
  int           p_count          [LANES];
  logic         p_bit            [LANES];
  longint       p_bit_ps         [LANES];
  longint       p_bit_cycle      [LANES];
  logic [7:0]   p_header         [LANES];
  logic [127:0] p_slots          [LANES];
  int           p_idle           [LANES];
  int           p_frames         [LANES];
  bit   [6:0]   p_sequence       [LANES];
  int           p_sequence_count [LANES];
  logic [127:0] o_slots          [LANES];
  logic [1:0]   o_type           [LANES];
  int           o_done;
  int           out_frames;
  longint       out_start_ps     [OUT_HISTORY];
  longint       out_start_cycle  [OUT_HISTORY];
  int           out_idle         [OUT_HISTORY];
  longint       out_rx_bits      [OUT_HISTORY];
  int           out_first_frame;

  // Output timer against the reference lane
  int           timer_ref;
  int           timer_stable;
  bit           timer_known;
  longint       timer_offset_ps;
  longint       timer_extra_ps;

  // Output frames against the frames of a lane at the nominal rate
  int           walk_lane;
  bit           walk_on;
  bit           walk_known;
  bit           walk_failed;
  longint       walk_offset_ps;
  longint       walk_worst_ps;
  longint       walk_last_ps;
  longint       walk_round_ps;
  longint       walk_open_ps;
  int           walk_open_frames;
  int           walk_limit_cycles;
  bit           walk_hold;
  bit           walk_all;
  int           walk_over;
  string        walk_label;

  // Memory self-test
  bit           bist_watch;
  bit           bist_done_seen;
  longint       bist_done_cycle;

  // Simulation time as a signed count of picoseconds
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  `include "phenakite_tb_senders.svh"
  `include "phenakite_tb_receivers.svh"
  `include "phenakite_tb_checker.svh"
  `include "phenakite_tb_runs.svh"

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // The chip runs on core_clk, or on test_clk in the capture run, and the
  // bench counts cycles and samples the outputs on that clock alone.
  always @(posedge core_clk) if (!capture_clock) chip_rise();
  always @(posedge test_clk) if (capture_clock) chip_rise();
  always @(negedge core_clk) if (!capture_clock) chip_fall_edge();
  always @(negedge test_clk) if (capture_clock) chip_fall_edge();

  task automatic chip_rise();
    cycle      = cycle + 1;
    posedge_ps = $time;
  endtask

  task automatic chip_fall_edge();
    -> chip_fall;
    if (!finished) receive_sample();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    core_period_ps = longint'(period_ns * 1000.0);
    capture_clock  = test_name == "capture";
    period_ps = capture_clock ? TEST_PERIOD_PS : core_period_ps;
    period_as = period_ps * 1_000_000;
    frame_as  = FRAME_CYCLES * period_as;
    frame_ps  = FRAME_CYCLES * period_ps;
    forever begin
      #(core_period_ps / 2) core_clk = 1'b1;
      #(core_period_ps - core_period_ps / 2) core_clk = 1'b0;
    end
  end

  initial begin
    forever #(TEST_PERIOD_PS / 2) test_clk = !test_clk;
  end

  // ------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", data_seed)) data_seed = 1;
    #1;
    initialize_bench();
    load_cases();
    for (int lane = 0; lane < LANES; lane++) begin
      fork
        automatic int sender_lane = lane;
        sender_loop(sender_lane);
      join_none
    end
    fork
      watchdog();
    join_none
    run_test();
    finish_run();
  end

endmodule
