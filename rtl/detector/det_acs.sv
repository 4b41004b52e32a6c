// Detector add-compare-select
module det_acs
  import pc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // parameters of the running group
  input  logic [N_CLASSES-1:0][15:0]                 coef_a,
  input  logic [N_CLASSES-1:0][15:0]                 coef_b,
  input  logic [N_CLASSES-1:0][15:0]                 coef_e,
  input  logic [N_CLASSES-1:0][EMIT_W-1:0]           coef_c,
  input  logic [4:0]                                 quad_shift,
  input  logic [TRANS_W-1:0]                         t_stay,
  input  logic [N_DYES-1:0][CHAIN_LEN-1:0][TRANS_W-1:0] t_start,
  input  logic [N_DYES-1:0][TRANS_W-1:0]             t_ext,
  input  logic [N_DYES-1:0][TRANS_W-1:0]             t_end,
  input  logic [METRIC_W-1:0]                        p_init,

  // group setup writes
  input  logic                                       base_we,
  input  logic                                       base_bank,
  input  logic [3:0]                                 base_well,
  input  logic [31:0]                                base_data,
  input  logic                                       dye_we,
  input  logic                                       dye_bank,
  input  logic [3:0]                                 dye_well,
  input  logic [1:0]                                 dye_index,
  input  logic [31:0]                                dye_data,
  input  logic                                       init_we,
  input  logic                                       init_bank,
  input  logic [3:0]                                 init_well,
  input  logic                                       init_known,
  input  logic [STATE_W-1:0]                         init_state,

  // well-steps
  input  logic                                       step_valid,
  input  logic                                       step_bank,
  input  logic [3:0]                                 step_well,
  input  logic [6:0]                                 step_frame,
  input  logic                                       step_frame_valid,
  input  logic                                       step_last,
  input  logic [31:0]                                sample_word,

  // survivor and final state
  output logic                                       surv_we,
  output logic [11:0]                                surv_addr,
  output logic [SURV_WORD_W-1:0]                     surv_data,
  output logic                                       final_we,
  output logic                                       final_bank,
  output logic [3:0]                                 final_well,
  output logic [STATE_W-1:0]                         final_best,
  output logic                                       drained,
  output logic                                       clamp
);

  localparam int LAST = 12;
  localparam int CAND_W = METRIC_W + 1;
  localparam int RAW_W = METRIC_W + 2;

  typedef struct packed {
    logic                bank;
    logic [3:0]          well;
    logic [6:0]          frame;
    logic                frame_valid;
    logic                last;
  } tag_t;

  typedef logic [N_STATES-1:0][METRIC_W-1:0] metrics_t;

  // state graph helpers
  function automatic int pred_count(input int s);
    int pos;
    if (s == ST_B0) return 4;
    if (s == ST_B3) return 2;
    if (s < N_BASE_STATES) return 1;
    pos = (s - N_BASE_STATES) % CHAIN_LEN + 1;
    if (pos == 1) return 1;
    if (pos == CHAIN_LEN) return 3;
    return 2;
  endfunction

  function automatic int class_of(input int s);
    if (s < N_BASE_STATES) return 0;
    return (s - N_BASE_STATES) / CHAIN_LEN + 1;
  endfunction

  // step tags
  logic [LAST:1] valid_pipe;
  tag_t          tag [LAST+1];

  assign tag[0] = '{bank: step_bank, well: step_well, frame: step_frame,
                    frame_valid: step_frame_valid, last: step_last};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LAST-1:1], step_valid};

  always_ff @(posedge clk)
    for (int i = 1; i <= LAST; i++)
      tag[i] <= tag[i-1];

  // class means, written at group start
  logic [31:0] base_mem [32];
  logic [N_CLASSES-1:0][31:0] mean_word;

  always_ff @(posedge clk)
    if (base_we)
      base_mem[{base_bank, base_well}] <= base_data;

  assign mean_word[0] = base_mem[{tag[2].bank, tag[2].well}];

  for (genvar k = 0; k < N_DYES; k++) begin : g_dye_means
    logic [31:0] mem [32];

    always_ff @(posedge clk)
      if (dye_we && dye_index == 2'(k))
        mem[{dye_bank, dye_well}] <= dye_data;

    assign mean_word[k+1] = mem[{tag[2].bank, tag[2].well}];
  end

  // pick the sample of this well
  logic [15:0] held_sample;
  logic [15:0] sample;

  always_ff @(posedge clk)
    if (valid_pipe[2] && !tag[2].well[0])
      held_sample <= sample_word[31:16];

  assign sample = tag[2].well[0] ? held_sample : sample_word[15:0];

  // emissions, ready in stage 8
  logic [N_CLASSES-1:0][EMIT_W-1:0] emission;

  for (genvar k = 0; k < N_CLASSES; k++) begin : g_emit
    det_emit u_emit (
      .clk        (clk),
      .x0         (sample[7:0]),
      .x1         (sample[15:8]),
      .mean0      (mean_word[k][15:0]),
      .mean1      (mean_word[k][31:16]),
      .coef_a     (coef_a[k]),
      .coef_b     (coef_b[k]),
      .coef_e     (coef_e[k]),
      .coef_c     (coef_c[k]),
      .quad_shift (quad_shift),
      .emission   (emission[k])
    );
  end

  // start-of-block metrics
  logic [STATE_W:0]   init_mem [32];
  logic [STATE_W:0]   init_entry;

  always_ff @(posedge clk)
    if (init_we)
      init_mem[{init_bank, init_well}] <= {init_known, init_state};

  assign init_entry = init_mem[{tag[5].bank, tag[5].well}];

  // metric loop storage, read in stage 5 and written in stage 12
  metrics_t           metric_mem [16];
  logic [STATE_W-1:0] best_mem [16];
  metrics_t           metric_read;
  logic [STATE_W-1:0] best_read;

  always_comb begin
    if (tag[5].frame == 7'd0) begin
      for (int s = 0; s < N_STATES; s++)
        metric_read[s] = (init_entry[STATE_W] && init_entry[STATE_W-1:0] != STATE_W'(s)) ? p_init : '0;
      best_read = (init_entry[STATE_W] && p_init != '0) ? init_entry[STATE_W-1:0] : '0;
    end else begin
      metric_read = metric_mem[tag[5].well];
      best_read = best_mem[tag[5].well];
    end
  end

  metrics_t           metric6;
  logic [STATE_W-1:0] best_old [6:LAST];

  always_ff @(posedge clk) begin
    metric6 <= metric_read;
    best_old[6] <= best_read;
    for (int i = 7; i <= LAST; i++)
      best_old[i] <= best_old[i-1];
  end

  // add transition costs
  logic [CAND_W-1:0] cand6 [N_STATES][4];
  logic [CAND_W-1:0] cand7 [N_STATES][4];

  always_comb begin
    for (int s = 0; s < N_STATES; s++)
      for (int i = 0; i < 4; i++)
        cand6[s][i] = '1;

    for (int k = 0; k < N_DYES; k++)
      cand6[ST_B0][k] = CAND_W'(metric6[dye_state(k, CHAIN_LEN)]) + CAND_W'(t_end[k]);
    cand6[ST_B1][0] = CAND_W'(metric6[ST_B0]);
    cand6[ST_B2][0] = CAND_W'(metric6[ST_B1]);
    cand6[ST_B3][0] = CAND_W'(metric6[ST_B2]);
    cand6[ST_B3][1] = CAND_W'(metric6[ST_B3]) + CAND_W'(t_stay);

    for (int k = 0; k < N_DYES; k++) begin
      cand6[dye_state(k, 1)][0] = CAND_W'(metric6[ST_B3]) + CAND_W'(t_start[k][0]);
      for (int j = 2; j <= CHAIN_LEN; j++) begin
        cand6[dye_state(k, j)][0] = CAND_W'(metric6[dye_state(k, j - 1)]);
        if (j < CHAIN_LEN)
          cand6[dye_state(k, j)][1] = CAND_W'(metric6[ST_B3]) + CAND_W'(t_start[k][j-1]);
      end
      cand6[dye_state(k, CHAIN_LEN)][1] = CAND_W'(metric6[dye_state(k, CHAIN_LEN)]) + CAND_W'(t_ext[k]);
      cand6[dye_state(k, CHAIN_LEN)][2] = CAND_W'(metric6[ST_B3]) + CAND_W'(t_start[k][CHAIN_LEN-1]);
    end
  end

  always_ff @(posedge clk)
    cand7 <= cand6;

  // compare and select, first minimum wins
  logic [CAND_W-1:0] chosen7 [N_STATES];
  logic [1:0]        choice7 [N_STATES];
  logic [CAND_W-1:0] chosen8 [N_STATES];
  logic [SURV_W-1:0] surv7, surv8;

  always_comb begin
    logic [CAND_W-1:0] low_value, high_value;
    logic [1:0]        low_index, high_index;

    for (int s = 0; s < N_STATES; s++) begin
      chosen7[s] = cand7[s][0];
      choice7[s] = 2'd0;
      case (pred_count(s))
        2: if (cand7[s][1] < cand7[s][0]) begin
             chosen7[s] = cand7[s][1];
             choice7[s] = 2'd1;
           end
        3: begin
             if (cand7[s][1] < chosen7[s]) begin
               chosen7[s] = cand7[s][1];
               choice7[s] = 2'd1;
             end
             if (cand7[s][2] < chosen7[s]) begin
               chosen7[s] = cand7[s][2];
               choice7[s] = 2'd2;
             end
           end
        4: begin
             low_value = cand7[s][0];
             low_index = 2'd0;
             if (cand7[s][1] < low_value) begin
               low_value = cand7[s][1];
               low_index = 2'd1;
             end
             high_value = cand7[s][2];
             high_index = 2'd2;
             if (cand7[s][3] < high_value) begin
               high_value = cand7[s][3];
               high_index = 2'd3;
             end
             if (high_value < low_value) begin
               chosen7[s] = high_value;
               choice7[s] = high_index;
             end else begin
               chosen7[s] = low_value;
               choice7[s] = low_index;
             end
           end
        default: ;
      endcase
    end

    surv7 = '0;
    surv7[1:0] = choice7[ST_B0];
    surv7[2] = choice7[ST_B3][0];
    for (int k = 0; k < N_DYES; k++) begin
      for (int j = 2; j < CHAIN_LEN; j++)
        surv7[3 + CHAIN_LEN*k + j - 2] = choice7[dye_state(k, j)][0];
      surv7[3 + CHAIN_LEN*k + CHAIN_LEN - 2 +: 2] = choice7[dye_state(k, CHAIN_LEN)];
    end
  end

  always_ff @(posedge clk) begin
    chosen8 <= chosen7;
    surv8 <= surv7;
  end

  // write survivors
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      surv_we <= 1'b0;
    else
      surv_we <= valid_pipe[8];

  always_ff @(posedge clk) begin
    surv_addr <= {tag[8].bank, tag[8].frame, tag[8].well};
    if (tag[8].frame_valid)
      surv_data <= {1'b0, surv8};
    else
      surv_data <= {1'b1, (SURV_W - STATE_W)'(0), best_old[8]};
  end

  // add emissions
  logic [RAW_W-1:0] raw9 [N_STATES];

  always_ff @(posedge clk)
    for (int s = 0; s < N_STATES; s++)
      raw9[s] <= RAW_W'(chosen8[s]) + RAW_W'(emission[class_of(s)]);

  // minimum tree, lowest state wins ties
  typedef struct packed {
    logic [RAW_W-1:0]   value;
    logic [STATE_W-1:0] index;
  } node_t;

  function automatic node_t min_node(input node_t low, input node_t high);
    return (high.value < low.value) ? high : low;
  endfunction

  // Two tree levels per stage. An odd node at the end of a level passes
  // through unchanged, so 36 states reduce to 18, 9, 5, 3, 2 and 1 nodes.
  localparam int LEVEL1 = (N_STATES + 1) / 2;
  localparam int LEVEL2 = (LEVEL1 + 1) / 2;
  localparam int LEVEL3 = (LEVEL2 + 1) / 2;
  localparam int LEVEL4 = (LEVEL3 + 1) / 2;
  localparam int LEVEL5 = (LEVEL4 + 1) / 2;
  localparam int LEVEL6 = (LEVEL5 + 1) / 2;

  node_t leaf [N_STATES];
  node_t level1 [LEVEL1];
  node_t level2 [LEVEL2];
  node_t level3 [LEVEL3];
  node_t level4 [LEVEL4];
  node_t level5 [LEVEL5];
  node_t level6 [LEVEL6];
  node_t node10 [LEVEL2];
  node_t node11 [LEVEL4];
  node_t node12;
  logic [RAW_W-1:0] raw10 [N_STATES];
  logic [RAW_W-1:0] raw11 [N_STATES];
  logic [RAW_W-1:0] raw12 [N_STATES];

  always_comb begin
    for (int s = 0; s < N_STATES; s++)
      leaf[s] = '{raw9[s], STATE_W'(s)};
    for (int i = 0; i < LEVEL1; i++)
      level1[i] = (2*i + 1 < N_STATES) ? min_node(leaf[2*i], leaf[2*i+1]) : leaf[2*i];
    for (int i = 0; i < LEVEL2; i++)
      level2[i] = (2*i + 1 < LEVEL1) ? min_node(level1[2*i], level1[2*i+1]) : level1[2*i];
    for (int i = 0; i < LEVEL3; i++)
      level3[i] = (2*i + 1 < LEVEL2) ? min_node(node10[2*i], node10[2*i+1]) : node10[2*i];
    for (int i = 0; i < LEVEL4; i++)
      level4[i] = (2*i + 1 < LEVEL3) ? min_node(level3[2*i], level3[2*i+1]) : level3[2*i];
    for (int i = 0; i < LEVEL5; i++)
      level5[i] = (2*i + 1 < LEVEL4) ? min_node(node11[2*i], node11[2*i+1]) : node11[2*i];
    for (int i = 0; i < LEVEL6; i++)
      level6[i] = (2*i + 1 < LEVEL5) ? min_node(level5[2*i], level5[2*i+1]) : level5[2*i];
  end

  always_ff @(posedge clk) begin
    node10 <= level2;
    node11 <= level4;
    node12 <= level6[0];
    raw10 <= raw9;
    raw11 <= raw10;
    raw12 <= raw11;
  end

  // normalize and close the loop
  metrics_t           metric_next;
  logic [STATE_W-1:0] best_next;
  logic [N_STATES-1:0] over;

  always_comb begin
    logic [RAW_W-1:0] diff;
    for (int s = 0; s < N_STATES; s++) begin
      diff = raw12[s] - node12.value;
      over[s] = diff > RAW_W'((1 << METRIC_W) - 1);
      if (!tag[LAST].frame_valid)
        metric_next[s] = '0;
      else if (over[s])
        metric_next[s] = '1;
      else
        metric_next[s] = diff[METRIC_W-1:0];
    end
    best_next = tag[LAST].frame_valid ? node12.index : best_old[LAST];
  end

  always_ff @(posedge clk)
    if (valid_pipe[LAST]) begin
      metric_mem[tag[LAST].well] <= metric_next;
      best_mem[tag[LAST].well] <= best_next;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      final_we <= 1'b0;
      drained <= 1'b0;
    end else begin
      final_we <= valid_pipe[LAST] && tag[LAST].frame == 7'(BLOCK_FRAMES - 1);
      drained <= valid_pipe[LAST] && tag[LAST].last;
    end

  // flag a well-step whose normalization clamped a metric
  logic [N_STATES-1:0] over_q;
  logic                over_valid;

  always_ff @(posedge clk)
    over_q <= over;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      over_valid <= 1'b0;
      clamp <= 1'b0;
    end else begin
      over_valid <= valid_pipe[LAST] && tag[LAST].frame_valid;
      clamp <= over_valid && |over_q;
    end

  always_ff @(posedge clk) begin
    final_bank <= tag[LAST].bank;
    final_well <= tag[LAST].well;
    final_best <= best_next;
  end

endmodule
