// ------------------------------------------------------------------
// phenakite_tb_pkg.sv      Constants and functions of the testbench
// ------------------------------------------------------------------

package phenakite_tb_pkg;

  // Line format
  localparam int LANES         = 24;
  localparam int SLOTS         = 128;
  localparam int HEADER_BITS   = 8;
  localparam int FRAME_CYCLES  = 552;
  localparam int MARGIN        = 40;
  localparam int READ_CYCLES   = 7;
  localparam int BEGIN_CYCLES  = 4;
  localparam int WANDER_CYCLES = 8;
  localparam int LONG_FRAMES   = 150;
  localparam int DROP_LEAD_TENTHS = 53;
  localparam bit [4:0] SYNC    = 5'b10111;
  localparam longint TEST_PERIOD_PS = 20000;
  localparam int BIST_DONE_EDGE = 3850;
  localparam int FIRST_HEADER_EDGE = 11;

  // Frame types
  localparam bit [1:0] TYPE_DATA     = 2'b00;
  localparam bit [1:0] TYPE_CONFIG   = 2'b01;
  localparam bit [1:0] TYPE_STATUS   = 2'b10;
  localparam bit [1:0] TYPE_RESERVED = 2'b11;

  // Bench storage
  localparam int HISTORY       = 256;
  localparam int OUT_HISTORY   = 4096;
  localparam int PACKETS       = 1024;
  localparam int MAP_WORDS     = 16 * LANES * SLOTS;
  localparam int PAGES         = 256;
  localparam int INJECTIONS    = 512;
  localparam int CANDIDATES    = 12;
  localparam int LOG_BITS      = 8192;
  localparam int PLAN_STEPS    = 512;
  localparam int PHASES        = 16;

  // Packet classes written by the model
  localparam int KIND_MAP          = 0;
  localparam int KIND_SWAP         = 1;
  localparam int KIND_REF_LANE     = 2;
  localparam int KIND_STATUS_PAGE  = 3;
  localparam int KIND_COUNT_CLEAR  = 4;
  localparam int KIND_STATUS       = 5;
  localparam int KIND_REG_NONE     = 6;
  localparam int KIND_REJECT       = 7;
  localparam int KIND_CRC          = 8;
  localparam int KIND_PHASE        = 9;
  localparam int KIND_SWAP_MAYBE   = 10;
  localparam int KIND_DISCARD      = 11;
  localparam int KIND_RESET        = 12;
  localparam int KIND_END          = 15;
  localparam int NO_PAGE           = 12'hFFF;

  // COUNT_CLEAR bits
  localparam int CLEAR_LANE_BIT    = 0;
  localparam int CLEAR_PACKET_BIT  = 1;
  localparam int CLEAR_FLAG_BIT    = 2;

  // Header errors put on a lane, and the plan steps of sequence errors
  localparam int ERROR_SYNC        = 1;
  localparam int ERROR_RESERVED    = 2;
  localparam int ERROR_STATUS_TYPE = 3;
  localparam int ERROR_CONFIG_TYPE = 4;
  localparam int ERROR_SEQUENCE    = 5;
  localparam int ERROR_IDLE_NONE   = 6;
  localparam int ERROR_IDLE_LONG   = 7;
  localparam int PLAN_FLIP         = 8;
  localparam int PLAN_COUNT        = 9;
  localparam int PLAN_FLIP_ERROR   = 10;

  // Losses of alignment put on a lane by the model's cases
  localparam int LOSS_DROPOUT        = 10;
  localparam int LOSS_AT_CLEAR       = 11;
  localparam int LOSS_AT_STATUS      = 12;
  localparam int LOSS_AT_STATUS_SYNC = 13;
  localparam int LOSS_AT_STATUS_TYPE = 14;
  localparam int SWEEP_BIAS          = 16;
  localparam int DROPOUT_FRAMES      = 3;
  localparam int LOSS_RECORDS        = 128;
  localparam int LOST_SLOT           = 56;
  localparam int CLEAR_LAG_CYCLES    = 20;
  localparam int LOSS_LAG_CYCLES     = 24;
  localparam int NO_OFFSET           = -1000;

  // Cycles from the edge that last samples a bit at the pin to the cycle
  // in which the lane takes it, to a loss, and from cycle E to a lane clear
  localparam int TAKE_CYCLES         = 3;
  localparam int LOSS_CYCLES         = TAKE_CYCLES + 1;
  localparam int CLEAR_CYCLES        = 5;

  // Revision ID on status page 0
  localparam int REVISION_SLOT       = 80;
  localparam bit [7:0] BASE_REVISION  = 8'h30;
  localparam bit [7:0] METAL_REVISION = 8'h00;

  // Sender slot patterns
  localparam int PATTERN_RANDOM    = 0;
  localparam int PATTERN_ALTERNATE = 1;
  localparam int PATTERN_FLAT      = 2;
  localparam int PATTERN_RUNS      = 3;
  localparam int PATTERN_LOOKALIKE = 4;

  // Bits of the look-alike flags
  localparam int LOOK_SHORT_IDLE   = 0;
  localparam int LOOK_AFTER_ONE    = 1;
  localparam int LOOK_TOGGLE       = 2;
  localparam int LOOK_SEQUENCE     = 8;

  // Frame kinds in the history
  localparam int FRAME_NONE        = 0;
  localparam int FRAME_DATA        = 1;
  localparam int FRAME_CONFIG      = 2;
  localparam int FRAME_DEAD        = 3;
  localparam int FRAME_ERROR       = 4;
  localparam int FRAME_LEAD        = 5;

  // First frame expected of a lane, and results of the lock rule
  localparam int EXPECT_NONE       = -1;
  localparam int EXPECT_OPEN       = -2;
  localparam int LOCK_LATER        = -1;
  localparam int LOCK_UNCLEAR      = -2;

  // Lane states of the scoreboard
  localparam int LANE_UNKNOWN      = 0;
  localparam int LANE_LOCKED       = 1;
  localparam int LANE_ZERO         = 2;

  // Candidate roles
  localparam int ROLE_ZERO         = 0;
  localparam int ROLE_PRIMARY      = 1;
  localparam int ROLE_REPEAT       = 2;
  localparam int ROLE_DROP         = 3;
  localparam int ROLE_LEARN        = 4;

  // Three-valued expectations
  localparam int NO                = 0;
  localparam int YES               = 1;
  localparam int UNSURE            = 2;

  function automatic bit slot_bit(logic [127:0] slots, int slot);
    return slots[127 - slot];
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] random_slots(int seed, int lane, int frame);
    longint unsigned key;
    key = (longint'(seed) << 40) ^ (longint'(lane) << 32) ^ longint'(unsigned'(frame));
    return {mix64(key), mix64(key ^ 64'h5555_0000_AAAA_0000)};
  endfunction

  // Long runs of one level, a new run every 24 to 87 slots
  function automatic logic [127:0] run_slots(int seed, int lane, int frame);
    logic [127:0] slots;
    longint unsigned draw;
    int length;
    int slot;
    bit level;
    draw = mix64((longint'(seed) << 40) ^ (longint'(lane) << 32) ^ longint'(unsigned'(frame)) ^ 64'h77);
    level = draw[0];
    slot = 0;
    while (slot < SLOTS) begin
      draw = mix64(draw);
      length = 24 + int'(draw[5:0]);
      for (int i = 0; i < length && slot < SLOTS; i++) begin
        slots[127 - slot] = level;
        slot++;
      end
      level = !level;
    end
    return slots;
  endfunction

  // x^7 + x^6 + 1, newest bit in state[0]
  function automatic bit prbs_bit(bit [6:0] state);
    return state[5] ^ state[6];
  endfunction

  function automatic bit [6:0] prbs_step(bit [6:0] state, bit value);
    return {state[5:0], value};
  endfunction

  function automatic int absolute(longint value);
    return int'(value < 0 ? -value : value);
  endfunction

endpackage
