// Sensor link receiver
module sensor_rx #(
  parameter int COLS       = 384,
  parameter int ROWS       = 512,
  parameter int LOCK_SLOTS = 16,
  parameter int DWELL      = 72,
  parameter int MIN_EYE    = 16,
  parameter int HUNT_SLOTS = 262144,
  localparam int LANES     = 7,
  localparam int SYNC      = 6,
  localparam int COL_W     = $clog2(COLS),
  localparam int ROW_W     = $clog2(ROWS),
  localparam int WELL_W    = 18
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [LANES-1:0][3:0]   rx_bits,

  // delay taps
  input  logic [LANES-1:0][6:0]   tap_value,
  input  logic                    tap_load_toggle,
  input  logic                    tap_override,
  output logic [LANES-1:0]        dly_loadn,
  output logic [LANES-1:0]        dly_move,
  output logic [LANES-1:0]        dly_direction,
  output logic [LANES-1:0][6:0]   learned_tap,
  output logic [LANES-1:0][7:0]   eye_width,
  output logic [LANES-1:0][6:0]   eye_centre,

  // alignment restore and status
  input  logic                    restore_en,
  input  logic [LANES-1:0][3:0]   restore_slip,
  input  logic [LANES-1:0][1:0]   restore_word,
  output logic [LANES-1:0][3:0]   learned_slip,
  output logic [LANES-1:0][1:0]   learned_word,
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

  // table read waiting for a gap in the line
  input  logic                    gap_request,

  // raw well stream
  output logic                    raw_valid,
  output logic [23:0]             raw_data,
  output logic [COL_W-1:0]        raw_col,
  output logic [WELL_W-1:0]       raw_well,
  output logic                    raw_first,
  output logic                    raw_last,
  output logic                    raw_open,
  output logic                    raw_abort
);

  localparam logic [11:0] CODE_TRAIN = 12'hFC0;
  localparam logic [11:0] CODE_IDLE  = 12'h000;
  localparam logic [11:0] CODE_FS    = 12'hE38;
  localparam logic [11:0] CODE_LS    = 12'hC71;
  localparam logic [11:0] CODE_DATA  = 12'h6B5;

  localparam int LINE_SLOTS = COLS / 3;
  localparam int TAP_STEPS  = 128;

  if (COLS % 3 != 0 || COLS % 2 != 0) begin : g_bad_cols
    $error("COLS must be a multiple of 6");
  end

  // alignment and frame sequencing run as two state machines
  typedef enum logic [2:0] {
    ST_TAPS   = 3'd0,
    ST_TRAIN  = 3'd1,
    ST_WORD   = 3'd2,
    ST_HUNT   = 3'd3,
    ST_SETTLE = 3'd4,
    ST_DONE   = 3'd5,
    ST_SCAN   = 3'd6
  } align_e;

  typedef enum logic [1:0] {
    FR_WAIT = 2'd0,
    FR_LINE = 2'd1,
    FR_GAP  = 2'd2
  } frame_e;

  align_e state;
  frame_e frame_state;

  // report the scan as state 8, after the three frame states
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                    rx_state <= '0;
    else if (state == ST_SCAN)  rx_state <= 4'd8;
    else if (state != ST_DONE)  rx_state <= {1'b0, state};
    else                        rx_state <= 4'd5 + 4'(frame_state);
  end

  // slot phase
  logic [1:0] phase;
  logic [4:0] tick;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase <= '0;
      tick  <= '0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      tick  <= {tick[3:0], phase == 2'd2};
    end
  end


  // bit history and word extraction
  logic [LANES-1:0][23:0] history;
  logic [LANES-1:0][3:0]  slip;
  logic [LANES-1:0][1:0]  word_offset;
  logic [3:0]             common_slip;
  logic [LANES-1:0][3:0]  select;
  logic [LANES-1:0][2:0]  depth;
  logic [LANES-1:0][11:0] extracted;
  logic [LANES-1:0][4:0][11:0] word_delay;
  /* verilator lint_off UNUSEDSIGNAL */
  // the sync lane is decoded from the word delay directly
  logic [LANES-1:0][11:0] lane_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   code_data, code_fs, code_ls, code_idle;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // Add the slips a cycle before the word select. A slip changes only at
    // tick[2], and the tick[0] that follows uses the old select either way,
    // so the extra cycle does not delay a new slip by a slot.
    logic [4:0] total;

    always_ff @(posedge clk) begin
      total      <= {1'b0, slip[l]} + {1'b0, common_slip};
      history[l] <= {history[l][19:0], rx_bits[l]};

      if (total >= 5'd12) begin
        select[l] <= 4'(total - 5'd12);
        depth[l]  <= {1'b0, word_offset[l]} + 3'd1;
      end else begin
        select[l] <= total[3:0];
        depth[l]  <= {1'b0, word_offset[l]};
      end

      if (tick[0]) extracted[l] <= history[l][{1'b0, select[l]} +: 12];
      if (tick[1]) word_delay[l] <= {word_delay[l][3:0], extracted[l]};
      if (tick[2]) lane_word[l] <= word_delay[l][depth[l]];
    end
  end

  always_ff @(posedge clk) begin
    // decode the sync code a cycle ahead of the frame sequencer
    if (tick[2]) begin
      code_data <= word_delay[SYNC][depth[SYNC]] == CODE_DATA;
      code_fs   <= word_delay[SYNC][depth[SYNC]] == CODE_FS;
      code_ls   <= word_delay[SYNC][depth[SYNC]] == CODE_LS;
      code_idle <= word_delay[SYNC][depth[SYNC]] == CODE_IDLE;
    end
  end

  assign learned_slip = slip;
  assign learned_word = word_offset;

  // FS seen one bit late or early on each sample lane, kept until the next FS
  // The compares are made as words are extracted and delayed beside them, so
  // that no second word mux hangs on the depth select.
  logic [LANES-2:0][4:0] late_delay, early_delay;
  logic [LANES-2:0]      lane_late, lane_early;
  logic [LANES-2:0]      fs_late, fs_early;
  logic                  fs_off;

  always_ff @(posedge clk) begin
    if (tick[1])
      for (int l = 0; l < LANES - 1; l++) begin
        late_delay[l]  <= {late_delay[l][3:0], extracted[l][10:0] == CODE_FS[11:1]};
        early_delay[l] <= {early_delay[l][3:0], extracted[l][11:1] == CODE_FS[10:0]};
      end
    if (tick[2])
      for (int l = 0; l < LANES - 1; l++) begin
        lane_late[l]  <= late_delay[l][depth[l]];
        lane_early[l] <= early_delay[l][depth[l]];
      end
    if (tick[3] && code_fs) begin
      fs_late  <= lane_late;
      fs_early <= lane_early;
      fs_off   <= |{lane_late, lane_early};
    end
  end

  // Move each lane that is one bit off by one bit, carrying into its word offset
  logic [LANES-1:0][3:0] moved_slip, next_slip;
  logic [LANES-1:0][1:0] moved_word, next_word;
  logic [LANES-2:0]      at_first, at_last;
  logic                  move_fits, next_fits;

  always_comb begin
    next_slip = slip;
    next_word = word_offset;
    for (int l = 0; l < LANES - 1; l++) begin
      if (fs_late[l]) begin
        next_slip[l] = (slip[l] == 4'd0) ? 4'd11 : slip[l] - 4'd1;
        if (slip[l] == 4'd0) next_word[l] = word_offset[l] - 2'd1;
      end else if (fs_early[l]) begin
        next_slip[l] = (slip[l] == 4'd11) ? 4'd0 : slip[l] + 4'd1;
        if (slip[l] == 4'd11) next_word[l] = word_offset[l] + 2'd1;
      end
    end
  end

  // flag the lanes at either end of the delay range
  always_ff @(posedge clk)
    for (int l = 0; l < LANES - 1; l++) begin
      at_first[l] <= slip[l] == 4'd0 && word_offset[l] == 2'd0;
      at_last[l]  <= slip[l] == 4'd11 && word_offset[l] == 2'd3;
    end

  assign next_fits = !(|(fs_late & at_first) || |(fs_early & at_last));

  // tap loader
  logic [1:0]            load_sync;
  logic                  load_seen;
  logic                  tap_busy;
  logic [2:0]            tap_sub;
  logic [7:0]            tap_step;
  logic                  tap_reset_phase;
  logic                  load_loadn;
  logic [LANES-1:0]      load_move;
  logic [LANES-1:0][6:0] load_value;
  logic                  scan_load;
  logic                  use_centre;
  logic [LANES-1:0][6:0] centre;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      load_sync <= '0;
      load_seen <= 1'b0;
    end else begin
      load_sync <= {load_sync[0], tap_load_toggle};
      load_seen <= load_sync[1];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tap_busy        <= 1'b1;
      tap_reset_phase <= 1'b1;
      tap_sub         <= '0;
      tap_step        <= '0;
      use_centre      <= 1'b0;
      load_value      <= '0;
      learned_tap     <= '0;
      load_loadn      <= 1'b1;
      load_move       <= '0;
    end else if ((load_sync[1] != load_seen || scan_load) && !tap_busy) begin
      tap_busy        <= 1'b1;
      tap_reset_phase <= 1'b1;
      tap_sub         <= '0;
      tap_step        <= '0;
      use_centre      <= scan_load;
    end else if (tap_busy) begin
      tap_sub <= tap_sub + 3'd1;

      // hold LOADN low for four cycles, then give one MOVE pulse per tap
      if (tap_reset_phase) begin
        load_loadn  <= tap_sub[2];
        load_value  <= use_centre ? centre : tap_value;
        learned_tap <= use_centre ? centre : tap_value;
        if (tap_sub == 3'd7) tap_reset_phase <= 1'b0;
      end else begin
        for (int l = 0; l < LANES; l++)
          load_move[l] <= !tap_sub[2] && (tap_step < {1'b0, load_value[l]});
        if (tap_sub == 3'd7) begin
          tap_step <= tap_step + 8'd1;
          if (tap_step == 8'(TAP_STEPS - 1)) tap_busy <= 1'b0;
        end
      end
    end else begin
      load_loadn <= 1'b1;
      load_move  <= '0;
    end
  end

  // eye scan
  // Every lane steps through all taps together. A tap is good when the lane
  // shows TRAIN without a bit error for the whole dwell, and a run of good taps
  // ends where the received word moves by a bit or a bit error appears.
  // Only a sweep that follows a passing sweep is used, because TRAIN may have
  // begun in the middle of the first one.
  typedef enum logic [2:0] {
    SC_IDLE  = 3'd0,
    SC_STEP  = 3'd1,
    SC_CLOSE = 3'd2,
    SC_LOAD  = 3'd3,
    SC_DONE  = 3'd4
  } scan_e;

  localparam int TAP_CYCLES = 24 + DWELL;

  if (TAP_CYCLES % 3 != 0) begin : g_bad_dwell
    $error("DWELL must be a multiple of 3, so that every tap is sampled at the same word phase");
  end

  scan_e                  scan_phase;
  logic [6:0]             scan_tap;
  logic [7:0]             scan_cycle;
  logic [3:0]             close_step;
  logic                   scan_loadn;
  logic                   scan_move;
  logic                   scan_final;
  logic                   scan_ok;
  logic                   scan_passed;
  logic [LANES-1:0]       mismatch;
  logic [LANES-1:0]       lane_error;
  logic [LANES-1:0]       tap_good;
  logic [LANES-1:0]       prev_good;
  logic [LANES-1:0]       tap_shift;
  logic [LANES-1:0][11:0] snapshot;
  logic [6:0]             eval_tap;
  logic [LANES-1:0][6:0]  run_start;
  logic [LANES-1:0][7:0]  run_length;
  logic [LANES-1:0]       run_open;
  logic [LANES-1:0]       cand_valid;
  logic [LANES-1:0][6:0]  cand_start;
  logic [LANES-1:0][7:0]  cand_length;
  logic [LANES-1:0]       cand_bounded;
  logic [LANES-1:0][6:0]  best_start;
  logic [LANES-1:0][7:0]  best_length;
  logic [LANES-1:0]       best_bounded;
  logic                   scan_finished;
  logic                   run_strobe, compare_strobe, apply_strobe;
  logic                   in_scan;
  logic                   dwell_open, dwell_end;
  logic [LANES-1:0]       better;
  logic [LANES-1:0]       joins;

  assign joins = tap_good & prev_good & ~tap_shift & {LANES{!scan_final}};

  // check each new bit against the bit six earlier, which TRAIN always inverts
  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) mismatch[l] <= history[l][3:0] != ~history[l][9:6];

  // Decode the dwell, run, compare and apply steps a cycle ahead, because each
  // one enables registers in all seven lanes.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_strobe     <= 1'b0;
      compare_strobe <= 1'b0;
      apply_strobe   <= 1'b0;
      in_scan        <= 1'b0;
      dwell_open     <= 1'b0;
      dwell_end      <= 1'b0;
    end else begin
      in_scan        <= state == ST_SCAN;
      dwell_open     <= scan_phase == SC_STEP && scan_cycle == 8'd22;
      dwell_end      <= scan_phase == SC_STEP && scan_cycle == 8'(TAP_CYCLES - 2);
      run_strobe     <= (scan_phase == SC_STEP && scan_cycle == 8'd1 && scan_tap != 7'd0)
                     || (scan_phase == SC_CLOSE && (close_step == 4'd0 || close_step == 4'd4));
      compare_strobe <= (scan_phase == SC_STEP && scan_cycle == 8'd3 && scan_tap != 7'd0)
                     || (scan_phase == SC_CLOSE && (close_step == 4'd2 || close_step == 4'd6));
      apply_strobe   <= compare_strobe;
    end
  end

  // Reset every register of the scan. One left out holds through the reset,
  // so the reset reaches its clock enable through logic and sets the sensor
  // clock's worst path.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_phase    <= SC_IDLE;
      scan_tap      <= '0;
      scan_cycle    <= '0;
      close_step    <= '0;
      scan_loadn    <= 1'b1;
      scan_move     <= 1'b0;
      scan_final    <= 1'b0;
      scan_ok       <= 1'b0;
      scan_passed   <= 1'b0;
      scan_load     <= 1'b0;
      scan_finished <= 1'b0;
      lane_error    <= '0;
      tap_good      <= '0;
      prev_good     <= '0;
      tap_shift     <= '0;
      eval_tap      <= '0;
      run_length    <= '0;
      run_start     <= '0;
      run_open      <= '0;
      cand_start    <= '0;
      cand_length   <= '0;
      cand_bounded  <= '0;
      best_start    <= '0;
      snapshot      <= '0;
      cand_valid    <= '0;
      better        <= '0;
      best_length   <= '0;
      best_bounded  <= '0;
      centre        <= '0;
      eye_width     <= '0;
      eye_centre    <= '0;
    end else begin
      scan_load <= 1'b0;

      case (scan_phase)
        SC_IDLE: begin
          scan_finished <= 1'b0;
          if (in_scan) begin
            scan_phase   <= SC_STEP;
            scan_tap     <= '0;
            scan_cycle   <= '0;
            scan_final   <= 1'b0;
            tap_good     <= '0;
            run_length   <= '0;
            cand_valid   <= '0;
            best_length  <= '0;
            best_bounded <= '0;
          end
        end

        // step the taps, LOADN at tap 0 and MOVE after, then settle and dwell
        SC_STEP: begin
          scan_cycle <= scan_cycle + 8'd1;
          scan_loadn <= !(scan_tap == 7'd0 && scan_cycle < 8'd4);
          scan_move  <= scan_tap != 7'd0 && scan_cycle < 8'd4;

          if (dwell_open) lane_error <= '0;
          else            lane_error <= lane_error | mismatch;

          if (dwell_end) begin
            for (int l = 0; l < LANES; l++) begin
              tap_good[l]  <= !lane_error[l];
              prev_good[l] <= tap_good[l];
              tap_shift[l] <= history[l][11:0] != snapshot[l];
              snapshot[l]  <= history[l][11:0];
            end
            eval_tap   <= scan_tap;
            scan_cycle <= '0;
            if (scan_tap == 7'(TAP_STEPS - 1)) begin
              scan_phase <= SC_CLOSE;
              close_step <= '0;
            end else begin
              scan_tap <= scan_tap + 7'd1;
            end
          end
        end

        // judge the last tap, close the open run, then pick each centre
        SC_CLOSE: begin
          close_step <= close_step + 4'd1;
          if (close_step == 4'd2) scan_final <= 1'b1;
          if (close_step == 4'd9) begin
            scan_ok <= 1'b1;
            for (int l = 0; l < LANES; l++) begin
              centre[l] <= best_start[l] + best_length[l][7:1];
              if (best_length[l] < 8'(MIN_EYE)) scan_ok <= 1'b0;
            end
          end
          if (close_step == 4'd10) begin
            scan_passed <= scan_ok;
            if (scan_ok && scan_passed) begin
              eye_width  <= best_length;
              eye_centre <= centre;
              scan_load  <= 1'b1;
              scan_phase <= SC_LOAD;
            end else begin
              scan_phase <= SC_IDLE;
            end
          end
        end

        // move every lane to its centre with the tap loader
        SC_LOAD: begin
          if (scan_cycle == 8'd2) begin
            if (!tap_busy) scan_phase <= SC_DONE;
          end else begin
            scan_cycle <= scan_cycle + 8'd1;
          end
        end

        SC_DONE: begin
          scan_finished <= 1'b1;
          scan_passed   <= 1'b0;
          if (!in_scan) scan_phase <= SC_IDLE;
        end

        default: scan_phase <= SC_IDLE;
      endcase

      // follow the runs of good taps
      if (run_strobe) begin
        for (int l = 0; l < LANES; l++) begin
          cand_valid[l]   <= run_length[l] != '0 && !joins[l];
          cand_start[l]   <= run_start[l];
          cand_length[l]  <= run_length[l];
          cand_bounded[l] <= !run_open[l] && !scan_final;
          if (scan_final || !tap_good[l]) begin
            run_length[l] <= '0;
          end else if (joins[l]) begin
            run_length[l] <= run_length[l] + 8'd1;
          end else begin
            run_start[l]  <= eval_tap;
            run_length[l] <= 8'd1;
            run_open[l]   <= eval_tap == 7'd0;
          end
        end
      end

      // keep the widest run, and prefer one with an edge on each side
      if (compare_strobe) begin
        for (int l = 0; l < LANES; l++)
          better[l] <= cand_valid[l] && ((cand_bounded[l] && !best_bounded[l])
                       || (cand_bounded[l] == best_bounded[l] && cand_length[l] > best_length[l]));
      end

      if (apply_strobe) begin
        for (int l = 0; l < LANES; l++) begin
          if (better[l]) begin
            best_start[l]   <= cand_start[l];
            best_length[l]  <= cand_length[l];
            best_bounded[l] <= cand_bounded[l];
          end
          cand_valid[l] <= 1'b0;
        end
      end
    end
  end

  // the scan owns the DELAYF controls while it steps
  always_comb begin
    if (scan_phase == SC_STEP) begin
      dly_loadn = {LANES{scan_loadn}};
      dly_move  = {LANES{scan_move}};
    end else begin
      dly_loadn = {LANES{load_loadn}};
      dly_move  = load_move;
    end
  end

  assign dly_direction = '0;

  // training and hunting
  logic [LANES-1:0][4:0] match_count;
  logic [LANES-1:0]      lane_ended;
  logic [LANES-1:0][2:0] lane_end_slot;
  logic [2:0]            end_slot;
  logic [2:0]            settle_count;
  logic                  data_seen;
  logic [2:0]            last_end;
  logic [LANES-1:0]      new_end;
  logic [LANES-1:0]      is_train;
  logic [LANES-1:0]      not_train;
  logic                  hold_train;
  logic                  is_data;
  logic                  judge_skip;
  logic [$clog2(HUNT_SLOTS)-1:0] hunt_count;
  logic                  hunt_over;

  // Decide the slip steps a cycle before they are taken, because the state
  // decode and the word compares together do not fit in one cycle.
  logic             go_restore, go_train, go_scan, scan_ready;
  logic             train_judge, train_on;
  logic [LANES-1:0] step_slip;
  logic             step_common;
  logic             clear_common;
  logic             realign_request;
  logic             realign_go;
  logic             realign_move;
  logic             rehunt;

  assign realign_move = realign_go && move_fits;

  always_ff @(posedge clk) begin
    if (tick[1]) begin
      for (int l = 0; l < LANES; l++) begin
        is_train[l]  <= extracted[l] == CODE_TRAIN;
        not_train[l] <= extracted[l] != CODE_TRAIN && !hold_train;
        step_slip[l] <= state == ST_TRAIN && !judge_skip && extracted[l] != CODE_TRAIN;
      end
      is_data     <= extracted[SYNC] == CODE_DATA;
      train_judge <= state == ST_TRAIN && !judge_skip;
      train_on    <= state == ST_TRAIN;
      step_common <= state == ST_HUNT && !judge_skip && extracted[SYNC] != CODE_DATA;
      clear_common <= state == ST_SCAN;
      go_restore  <= state == ST_TAPS && !tap_busy && restore_en;
      go_train    <= state == ST_TAPS && !tap_busy && !restore_en && tap_override;
      go_scan     <= state == ST_TAPS && !tap_busy && !restore_en && !tap_override;
      scan_ready  <= state == ST_SCAN && scan_finished;
      realign_go   <= state == ST_DONE && !rehunt && realign_request;
      move_fits    <= next_fits && !realigned;
      moved_slip   <= next_slip;
      moved_word   <= next_word;
    end
  end

  // lock counts, kept only while training
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      match_count <= '0;
      lane_locked <= '0;
    end else if (tick[2]) begin
      for (int l = 0; l < LANES; l++) begin
        if (!train_on) begin
          match_count[l] <= '0;
          lane_locked[l] <= 1'b0;
        end else if (train_judge && is_train[l]) begin
          if (match_count[l] != 5'(LOCK_SLOTS)) match_count[l] <= match_count[l] + 5'd1;
          else lane_locked[l] <= 1'b1;
        end else if (train_judge) begin
          match_count[l] <= '0;
          lane_locked[l] <= 1'b0;
        end
      end
    end
  end

  // bit slips
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slip        <= '0;
      common_slip <= '0;
    end else if (tick[2]) begin
      for (int l = 0; l < LANES; l++)
        if (go_restore)        slip[l] <= restore_slip[l];
        else if (realign_move) slip[l] <= moved_slip[l];
        else if (step_slip[l]) slip[l] <= (slip[l] == 4'd11) ? 4'd0 : slip[l] + 4'd1;
      // Training times the word offsets before the word delays, so it must
      // start from common slip 0 when a failed hunt falls back to the scan.
      if (clear_common)     common_slip <= '0;
      else if (step_common) common_slip <= (common_slip == 4'd11) ? 4'd0 : common_slip + 4'd1;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) new_end[l] = !lane_ended[l] && not_train[l];
  end

  // Keep timing the end of TRAIN from seeing an end while the link test
  // counts, because a word error would otherwise be taken for the end of
  // training and send the lanes back to the slip search.
  always_ff @(posedge clk or posedge rst)
    if (rst) hold_train <= 1'b0;
    else     hold_train <= link_hold;

  assign train_word  = tick[2];
  assign train_match = is_train;


  // frame sequencing
  logic [$clog2(LINE_SLOTS)-1:0] slot_count;
  logic [ROW_W-1:0]              row;
  logic                          strict;
  logic [2:0][23:0]              slot_wells;
  logic [2:0]                    emit;
  logic                          emit_last;
  logic                          open_pending;
  logic                          open_delay;
  logic                          abort_pending;
  logic                          fs_pending;
  logic [COL_W-1:0]              col;
  logic [WELL_W-1:0]             well;

  // check the sync code a cycle before the sequencer acts on it
  logic slot_fault;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_fault <= 1'b0;
    end else if (tick[3]) begin
      case (frame_state)
        FR_LINE: slot_fault <= aligned && !code_data;
        FR_GAP:  slot_fault <= aligned && !code_ls && !code_idle;
        default: slot_fault <= aligned && strict && !code_fs && !code_idle;
      endcase
    end
  end

  // Take the word offsets from the end slots a cycle ahead, because the
  // offset register also takes the restored and the moved offsets
  logic [LANES-1:0][1:0] end_offset;
  logic                  ends_apart;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) end_offset[l] <= 2'(last_end - lane_end_slot[l]);
    ends_apart <= last_end > 3'd3;
  end

  // alignment
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= ST_TAPS;
      word_offset   <= '0;
      lane_ended    <= '0;
      lane_end_slot <= '0;
      end_slot      <= '0;
      last_end      <= '0;
      settle_count  <= '0;
      data_seen     <= 1'b0;
      judge_skip    <= 1'b0;
      hunt_count    <= '0;
      hunt_over     <= 1'b0;
      trained       <= 1'b0;
      aligned       <= 1'b0;
    end else if (tick[2]) begin
      case (state)
        // wait for the tap loader
        ST_TAPS: begin
          if (go_restore) begin
            word_offset <= restore_word;
            state       <= ST_HUNT;
          end else if (go_train) begin
            state <= ST_TRAIN;
          end else if (go_scan) begin
            state <= ST_SCAN;
          end
        end

        // wait for the eye scan to centre every tap
        ST_SCAN: begin
          if (scan_ready) state <= ST_TRAIN;
        end

        // find each lane's bit slip on TRAIN
        // A new slip takes effect one slot late, so the slot after a change is not judged.
        ST_TRAIN: begin
          if (judge_skip) begin
            judge_skip <= 1'b0;
          end else begin
            if (|step_slip) judge_skip <= 1'b1;
            if (&lane_locked) begin
              state      <= ST_WORD;
              lane_ended <= '0;
              end_slot   <= '0;
            end
          end
        end

        // time the end of training on every lane
        ST_WORD: begin
          for (int l = 0; l < LANES; l++)
            if (new_end[l]) begin
              lane_ended[l]    <= 1'b1;
              lane_end_slot[l] <= end_slot;
            end

          // the last lane to end sets the reference slot
          if (&(lane_ended | new_end) && !(&lane_ended)) last_end <= end_slot;
          if (|{lane_ended, new_end}) end_slot <= end_slot + 3'd1;
          if (&lane_ended) begin
            if (ends_apart) begin
              state <= ST_TRAIN;
            end else begin
              word_offset  <= end_offset;
              state        <= ST_SETTLE;
              settle_count <= '0;
            end
          end else if (end_slot == 3'd7) begin
            state <= ST_TRAIN;
          end
        end

        // find the common slip on two DATA codes in a row
        // Give up after HUNT_SLOTS and scan again, because the restored taps
        // no longer fit the link.
        ST_HUNT: begin
          hunt_count <= hunt_count + 1'b1;
          hunt_over  <= hunt_count == ($clog2(HUNT_SLOTS))'(HUNT_SLOTS - 2);
          if (hunt_over) begin
            state     <= ST_SCAN;
            trained   <= 1'b0;
            hunt_over <= 1'b0;
          end else if (judge_skip) begin
            judge_skip <= 1'b0;
          end else if (is_data) begin
            data_seen <= 1'b1;
            if (data_seen) begin
              state        <= ST_SETTLE;
              settle_count <= '0;
            end
          end else begin
            data_seen  <= 1'b0;
            judge_skip <= 1'b1;
          end
        end

        // let the word delays fill with aligned words
        ST_SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'd6) begin
            state   <= ST_DONE;
            trained <= 1'b1;
            aligned <= 1'b1;
          end
        end

        // look for the word boundary again after a sync fault
        ST_DONE: begin
          if (rehunt) begin
            state      <= ST_HUNT;
            hunt_count <= '0;
            hunt_over  <= 1'b0;
            aligned   <= 1'b0;
            data_seen <= 1'b0;
          end else if (realign_go) begin
            // Move the lanes that the first FS found one bit off and let the
            // word delays fill again. A second miss before the next reset, or
            // a move out of range, means the saved alignment does not fit, so
            // train again.
            aligned <= 1'b0;
            if (move_fits) begin
              word_offset  <= moved_word;
              state        <= ST_SETTLE;
              settle_count <= '0;
            end else begin
              trained <= 1'b0;
              state   <= ST_SCAN;
            end
          end
        end

        default: state <= ST_TAPS;
      endcase
    end
  end

  // mark a realignment until the next reset
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      realigned     <= 1'b0;
      realign_lanes <= '0;
    end else if (tick[2] && realign_move) begin
      realigned     <= 1'b1;
      realign_lanes <= fs_late | fs_early;
    end

  // frame sequence on the aligned sync lane
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_state   <= FR_WAIT;
      rehunt        <= 1'b0;
      sync_fault    <= 1'b0;
      slot_count    <= '0;
      row           <= '0;
      strict        <= 1'b0;
      emit          <= '0;
      emit_last     <= 1'b0;
      open_pending  <= 1'b0;
      abort_pending <= 1'b0;
      fs_pending    <= 1'b1;
      realign_request <= 1'b0;
    end else begin
      emit          <= {emit[1:0], 1'b0};
      open_pending  <= 1'b0;
      abort_pending <= 1'b0;
      if (!aligned) rehunt <= 1'b0;

      // check the first FS after every alignment
      if (!aligned) begin
        frame_state     <= FR_WAIT;
        strict          <= 1'b0;
        fs_pending      <= 1'b1;
        realign_request <= 1'b0;
      end else if (tick[4] && slot_fault) begin
        // abandon the frame and ask for the word boundary again
        sync_fault    <= 1'b1;
        abort_pending <= frame_state != FR_WAIT;
        emit          <= '0;
        frame_state   <= FR_WAIT;
        rehunt        <= 1'b1;
      end else if (tick[4] && !rehunt && !realign_request) begin
        case (frame_state)
          FR_LINE: begin
            emit      <= 3'b001;
            emit_last <= 1'b0;
            if (slot_count == ($clog2(LINE_SLOTS))'(LINE_SLOTS - 1)) begin
              slot_count  <= '0;
              frame_state <= FR_GAP;
              if (row == ROW_W'(ROWS - 1)) begin
                emit_last   <= 1'b1;
                strict      <= 1'b1;
                frame_state <= FR_WAIT;
              end
            end else begin
              slot_count <= slot_count + 1'b1;
            end
          end

          FR_GAP: begin
            if (code_ls) begin
              row         <= row + 1'b1;
              frame_state <= FR_LINE;
            end
          end

          default: begin
            if (code_fs) begin
              fs_pending <= 1'b0;
              if (fs_pending && fs_off) begin
                realign_request <= 1'b1;
              end else begin
                row          <= '0;
                slot_count   <= '0;
                frame_state  <= FR_LINE;
                open_pending <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  // Leave a gap in a line on request, for a table read that needs a cycle
  // without a well. The stream then runs one cycle late until a cycle that
  // carries nothing. Only the marks are held, because the slot register
  // still has the wells. An open mark stays late as well, to keep the empty
  // cycle in front of it that frame_cond needs for the end word.
  logic       gap_wanted;
  logic       late;
  logic       gap;
  logic [2:0] held_emit;
  logic       held_last, held_abort, held_open;
  logic [2:0] out_emit;
  logic       out_last, out_abort, out_open;

  assign gap       = gap_wanted && !late && (|emit);
  assign out_emit  = late ? held_emit : gap ? 3'b000 : emit;
  assign out_last  = late ? held_last : emit[2] && emit_last && !gap;
  assign out_abort = late ? held_abort : abort_pending;
  assign out_open  = late ? held_open : open_delay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gap_wanted <= 1'b0;
      late       <= 1'b0;
      held_emit  <= '0;
      held_last  <= 1'b0;
      held_abort <= 1'b0;
      held_open  <= 1'b0;
    end else begin
      gap_wanted <= gap_request;
      late       <= (late || gap) && ((|emit) || abort_pending || open_delay || open_pending);
      held_emit  <= emit;
      held_last  <= emit[2] && emit_last;
      held_abort <= abort_pending;
      held_open  <= open_delay;
    end
  end

  // Hold the wells of each slot. In a late line the third well leaves after
  // the tick[4] edge, so the next slot is taken on tick[2], the last cycle
  // in which lane_word still holds it.
  logic take_slot;

  assign take_slot = tick[4] ? !((late || gap) && emit[2]) : tick[2] && late;

  always_ff @(posedge clk)
    if (take_slot) slot_wells <= {{lane_word[5], lane_word[4]}, {lane_word[3], lane_word[2]},
                                  {lane_word[1], lane_word[0]}};

  // well output, one per cycle
  logic [1:0] emit_index;
  assign emit_index = out_emit[2] ? 2'd2 : out_emit[1] ? 2'd1 : 2'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      raw_valid <= 1'b0;
      raw_data  <= '0;
      raw_col   <= '0;
      raw_well  <= '0;
      raw_first <= 1'b0;
      raw_last  <= 1'b0;
      raw_open  <= 1'b0;
      raw_abort <= 1'b0;
      col       <= '0;
      well      <= '0;
      open_delay <= 1'b0;
    end else begin
      raw_valid <= |out_emit;
      raw_data  <= slot_wells[emit_index];
      raw_col   <= col;
      raw_well  <= well;
      raw_first <= (|out_emit) && well == '0;
      raw_last  <= out_last;
      raw_abort <= out_abort;

      // Send the open mark in the second cycle of the FS slot, because the end word
      // of the previous frame leaves frame_cond in the first.
      open_delay <= open_pending;
      raw_open   <= out_open;

      if (out_open) begin
        col  <= '0;
        well <= '0;
      end else if (|out_emit) begin
        col  <= (col == COL_W'(COLS - 1)) ? '0 : col + 1'b1;
        well <= well + 1'b1;
      end
    end
  end

endmodule
