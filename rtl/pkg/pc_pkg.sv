// Pulse-caller shared definitions
`ifndef PC_CHAIN_LEN
`define PC_CHAIN_LEN 8
`endif

package pc_pkg;

  // sensor and frame geometry
  localparam int SENSOR_COLS     = 384;
  localparam int SENSOR_ROWS     = 512;
  localparam int LINE_SLOTS      = SENSOR_COLS / 3;
  localparam int WELL_INDEX_W    = 18;
  localparam int FRAME_W         = 32;

  // corner turn
  localparam int TILE_WELLS      = 32;
  localparam int TILE_FRAMES     = 32;
  localparam int GROUP_WELLS     = 16;
  localparam int BLOCK_COMMIT    = 96;
  localparam int BLOCK_LOOKAHEAD = 32;
  localparam int BLOCK_FRAMES    = BLOCK_COMMIT + BLOCK_LOOKAHEAD;
  localparam int RING_FRAMES     = 256;

  // hidden Markov model
  localparam int N_DYES          = 4;
  localparam int CHAIN_LEN       = `PC_CHAIN_LEN;
  localparam int N_BASE_STATES   = 4;
  localparam int N_STATES        = N_BASE_STATES + N_DYES * CHAIN_LEN;
  localparam int STATE_W         = $clog2(N_STATES);
  localparam int N_CLASSES       = N_DYES + 1;
  localparam int SURV_W          = 3 + N_DYES * CHAIN_LEN;
  localparam int SURV_WORD_W     = SURV_W + 1;
  localparam int CHAIN_POS_W     = $clog2(CHAIN_LEN + 1);

  // detector arithmetic widths
  localparam int EMIT_W          = 10;
  localparam int TRANS_W         = 10;
  localparam int METRIC_W        = 14;

  // state numbering
  localparam int ST_B0 = 0;
  localparam int ST_B1 = 1;
  localparam int ST_B2 = 2;
  localparam int ST_B3 = 3;

  function automatic int dye_state(input int dye, input int pos);
    // dye 0..N_DYES-1, pos 1..CHAIN_LEN
    return N_BASE_STATES + dye * CHAIN_LEN + (pos - 1);
  endfunction

  // A context state of N_STATES or more counts as not valid. Such a value can
  // come from a context written by an image of another chain length.
  function automatic logic context_state_known(input logic state_valid,
                                               input logic [STATE_W-1:0] state);
    return state_valid && 32'(state) < N_STATES;
  endfunction

  // detector parameter set, one bank
  typedef struct packed {
    logic [N_DYES-1:0][1:0][15:0]          mu;         // u8.8 dye offset per channel
    logic [N_DYES-1:0][16:0]               invnorm;    // u17, 2^24 / |mu|^2
    logic [N_CLASSES-1:0][15:0]            coef_a;     // u16
    logic [N_CLASSES-1:0][15:0]            coef_b;     // s16
    logic [N_CLASSES-1:0][15:0]            coef_e;     // u16
    logic [N_CLASSES-1:0][EMIT_W-1:0]      coef_c;     // u10
    logic [4:0]                            quad_shift;
    logic [TRANS_W-1:0]                    t_stay;
    logic [N_DYES-1:0][CHAIN_LEN-1:0][TRANS_W-1:0] t_start;  // [dye][pos-1]
    logic [N_DYES-1:0][TRANS_W-1:0]        t_ext;
    logic [N_DYES-1:0][TRANS_W-1:0]        t_end;
    logic [METRIC_W-1:0]                   p_init;
    logic [3:0]                            baseline_shift;
    logic [3:0]                            gain_shift;
    logic [1:0][15:0]                      init_baseline;  // u8.8
    logic [15:0]                           init_gain;      // u4.12
  } det_params_t;

  // per-well context, 128 bits, stored in SDRAM as four words (bits 31:0 first)
  typedef struct packed {
    logic [8-STATE_W:0]  reserved;
    logic                pulse_fault;     // open pulse spans a flagged block
    logic [15:0]         pulse_sum1;
    logic [15:0]         pulse_sum0;
    logic [FRAME_W-1:0]  pulse_start;
    logic                pulse_truncated;
    logic                pulse_continued;
    logic [1:0]          pulse_label;
    logic                pulse_open;
    logic                state_valid;
    logic [STATE_W-1:0]  state;
    logic [15:0]         gain;            // u4.12
    logic [15:0]         baseline1;       // u8.8
    logic [15:0]         baseline0;       // u8.8
  } well_context_t;

  // lane input stream
  typedef enum logic [1:0] {
    LANE_HEADER  = 2'd0,
    LANE_CONTEXT = 2'd1,
    LANE_SAMPLES = 2'd2
  } lane_kind_e;

  localparam int LANE_HEADER_WORDS  = 8;
  localparam int LANE_CONTEXT_WORDS = GROUP_WELLS * 4;
  localparam int LANE_SAMPLE_WORDS  = BLOCK_FRAMES * GROUP_WELLS / 2;

  // header word 1 flags
  localparam int HDR_PARAM_BANK  = 18;
  localparam int HDR_CTX_VALID   = 24;
  localparam int HDR_RESTART     = 25;
  localparam int HDR_FAULT       = 26;

  // pulse record flags
  localparam int REC_FLAG_FAULT        = 0;
  localparam int REC_FLAG_OVERRUN      = 1;
  localparam int REC_FLAG_CONTINUATION = 2;
  localparam int REC_FLAG_TRUNCATED    = 3;

  // pack a record into its 16 wire bytes, byte 0 in bits 127:120
  function automatic logic [127:0] pack_record(
      input logic [WELL_INDEX_W-1:0] well,
      input logic [FRAME_W-1:0]      start,
      input logic [11:0]             width,
      input logic [1:0]              label,
      input logic [15:0]             amp0,
      input logic [15:0]             amp1,
      input logic [3:0]              flags);
    return {start,
            6'd0, well,
            flags, 2'd0, label,
            4'd0, width,
            amp0,
            amp1,
            16'd0};
  endfunction

  // sensor to corner-turn stream tags
  typedef enum logic [1:0] {
    PIX_SAMPLES = 2'd0,
    PIX_FRAME_START = 2'd1,
    PIX_FRAME_END = 2'd2,
    PIX_FRAME_ABORT = 2'd3
  } pix_tag_e;

endpackage
