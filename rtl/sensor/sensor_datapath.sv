// Sensor receive and conditioning
module sensor_datapath #(
  parameter int COLS     = 384,
  parameter int ROWS     = 512,
  parameter int HUNT_SLOTS = 262144,
  localparam int LANES   = 7,
  localparam int COL_W   = $clog2(COLS),
  localparam int WELL_W  = 18
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [LANES-1:0][3:0]   rx_bits,
  output logic [LANES-1:0]        dly_loadn,
  output logic [LANES-1:0]        dly_move,
  output logic [LANES-1:0]        dly_direction,

  // quasi-static settings from the ctrl domain
  input  logic [LANES-1:0][6:0]   tap_value,
  input  logic                    tap_load_toggle,
  input  logic                    tap_override,
  input  logic                    restore_en,
  input  logic [LANES-1:0][3:0]   restore_slip,
  input  logic [LANES-1:0][1:0]   restore_word,
  input  logic [15:0]             k00,
  input  logic [15:0]             k01,
  input  logic [15:0]             k10,
  input  logic [15:0]             k11,
  input  logic [4:0]              scale_shift,

  // receiver status
  output logic [LANES-1:0][3:0]   learned_slip,
  output logic [LANES-1:0][1:0]   learned_word,
  output logic [LANES-1:0][6:0]   learned_tap,
  output logic [LANES-1:0][7:0]   eye_width,
  output logic [LANES-1:0][6:0]   eye_centre,
  output logic [LANES-1:0]        lane_locked,
  output logic                    trained,
  output logic                    aligned,
  output logic [3:0]              rx_state,
  output logic                    sync_fault,
  output logic                    realigned,
  output logic [LANES-2:0]        realign_lanes,

  // link test
  input  logic                    link_hold,
  output logic                    train_word,
  output logic [LANES-1:0]        train_match,

  // local register bus
  input  logic                    lb_req,
  input  logic                    lb_we,
  input  logic [15:0]             lb_addr,
  input  logic [31:0]             lb_wdata,
  output logic                    lb_ack,
  output logic [31:0]             lb_rdata,

  // calib table reads
  input  logic                    gap_request,

  // pixel stream
  output logic                    pix_valid,
  output logic [33:0]             pix_data,
  input  logic                    pix_ready,
  output logic                    overflow,

  // taps for calibration and trace capture
  output logic                    raw_valid,
  output logic [23:0]             raw_data,
  output logic [WELL_W-1:0]       raw_well,
  output logic                    raw_first,
  output logic                    cond_valid,
  output logic [15:0]             cond_data,
  output logic [WELL_W-1:0]       cond_well,
  output logic                    cond_first
);

  logic [COL_W-1:0] raw_col;
  logic             raw_last;
  logic             raw_open;
  logic             raw_abort;
  logic             cond_gap_request;

  sensor_rx #(.COLS(COLS), .ROWS(ROWS), .HUNT_SLOTS(HUNT_SLOTS)) rx (
    .clk             (clk),
    .rst             (rst),
    .rx_bits         (rx_bits),
    .tap_value       (tap_value),
    .tap_load_toggle (tap_load_toggle),
    .tap_override    (tap_override),
    .dly_loadn       (dly_loadn),
    .dly_move        (dly_move),
    .dly_direction   (dly_direction),
    .restore_en      (restore_en),
    .restore_slip    (restore_slip),
    .restore_word    (restore_word),
    .learned_slip    (learned_slip),
    .learned_word    (learned_word),
    .learned_tap     (learned_tap),
    .eye_width       (eye_width),
    .eye_centre      (eye_centre),
    .lane_locked     (lane_locked),
    .trained         (trained),
    .aligned         (aligned),
    .rx_state        (rx_state),
    .sync_fault      (sync_fault),
    .realigned       (realigned),
    .realign_lanes   (realign_lanes),
    .link_hold       (link_hold),
    .train_word      (train_word),
    .train_match     (train_match),
    .gap_request     (gap_request || cond_gap_request),
    .raw_valid       (raw_valid),
    .raw_data        (raw_data),
    .raw_col         (raw_col),
    .raw_well        (raw_well),
    .raw_first       (raw_first),
    .raw_last        (raw_last),
    .raw_open        (raw_open),
    .raw_abort       (raw_abort)
  );

  frame_cond #(.COLS(COLS)) cond (
    .clk         (clk),
    .rst         (rst),
    .raw_valid   (raw_valid),
    .raw_data    (raw_data),
    .raw_col     (raw_col),
    .raw_well    (raw_well),
    .raw_first   (raw_first),
    .raw_last    (raw_last),
    .raw_open    (raw_open),
    .raw_abort   (raw_abort),
    .k00         (k00),
    .k01         (k01),
    .k10         (k10),
    .k11         (k11),
    .scale_shift (scale_shift),
    .lb_req      (lb_req),
    .lb_we       (lb_we),
    .lb_addr     (lb_addr),
    .lb_wdata    (lb_wdata),
    .lb_ack      (lb_ack),
    .lb_rdata    (lb_rdata),
    .gap_request (cond_gap_request),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .cond_valid  (cond_valid),
    .cond_data   (cond_data),
    .cond_well   (cond_well),
    .cond_first  (cond_first),
    .overflow    (overflow)
  );

endmodule
