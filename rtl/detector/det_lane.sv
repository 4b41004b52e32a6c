// Detector lane
module det_lane
  import pc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  det_params_t  params0,
  input  det_params_t  params1,
  input  logic         in_valid,
  output logic         in_ready,
  input  lane_kind_e   in_kind,
  input  logic [31:0]  in_data,
  input  logic         in_open,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         ctx_valid,
  input  logic         ctx_ready,
  output logic [31:0]  ctx_data,
  output logic         ctx_first,
  output logic         group_done,
  output logic         bank_in_use,
  output logic         busy,
  input  logic         lb_req,
  input  logic [15:0]  lb_addr,
  output logic         lb_ack,
  output logic [31:0]  lb_rdata
);

  localparam int QUEUE_DEPTH = 16;
  localparam int SLOTS = 3;

  chain_len_check #(.CHAIN_LEN(CHAIN_LEN)) chain_len ();

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  typedef struct packed {
    logic [N_CLASSES-1:0][15:0]                     coef_a;
    logic [N_CLASSES-1:0][15:0]                     coef_b;
    logic [N_CLASSES-1:0][15:0]                     coef_e;
    logic [N_CLASSES-1:0][EMIT_W-1:0]               coef_c;
    logic [4:0]                                     quad_shift;
    logic [TRANS_W-1:0]                             t_stay;
    logic [N_DYES-1:0][CHAIN_LEN-1:0][TRANS_W-1:0]  t_start;
    logic [N_DYES-1:0][TRANS_W-1:0]                 t_ext;
    logic [N_DYES-1:0][TRANS_W-1:0]                 t_end;
    logic [METRIC_W-1:0]                            p_init;
  } decode_params_t;

  typedef struct packed {
    logic [N_DYES-1:0][1:0][15:0] mu;
    logic [N_DYES-1:0][16:0]      invnorm;
    logic [3:0]                   baseline_shift;
    logic [3:0]                   gain_shift;
    logic [1:0][15:0]             init_baseline;
    logic [15:0]                  init_gain;
  } track_params_t;

  typedef struct packed {
    logic [FRAME_W-1:0]      block;
    logic [WELL_INDEX_W-1:0] first_well;
    logic                    context_valid;
    logic                    restart;
    logic                    fault;
  } group_info_t;

  // group counters, modulo 8
  logic [2:0] loaded, acs_started, acs_done, tb_started, tb_done;
  logic [2:0] pf_started, pf_stepped, pf_finished;
  logic       acs_start, tb_start, pf_start;
  logic       acs_drained, tb_busy, tb_finished, pf_busy, pf_steps_done;
  logic       loader_open, allow_new;
  logic       setup_ready;

  // Register the group admission so in_ready comes from flops only. It is stale
  // for two cycles after the loader opens or closes, where loader_open already
  // keeps in_ready high or the stale value is low.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      allow_new <= 1'b0;
    else
      allow_new <= !loader_open && acs_started == loaded && 3'(loaded - pf_finished) < 3'(SLOTS);

  // input stream
  logic       accept, take_header, take_context, take_sample;
  logic       word_valid, closing, last_next;
  lane_kind_e word_kind;
  logic [31:0] word_data;
  logic [2:0] header_index;
  logic [5:0] context_index;
  logic [10:0] sample_count;
  logic [1:0] load_slot;
  logic       load_bank;
  logic       running;
  logic       cut;
  logic [SLOTS-1:0] slot_cut;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;

  // The loader acts on each word a cycle after the handshake, from a local
  // copy, so the input FIFO's read stage never drives the loader's enables.
  // The group's last sample word is spotted at the port and drops in_ready at
  // once, because the loader closes a cycle late.
  assign in_ready = running && (loader_open && !closing || allow_new);
  assign accept = in_valid && in_ready;
  assign last_next = take_sample ? sample_count == 11'(LANE_SAMPLE_WORDS - 2)
                                 : sample_count == 11'(LANE_SAMPLE_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_valid <= 1'b0;
      closing <= 1'b0;
    end else begin
      word_valid <= accept;
      closing <= accept && in_kind == LANE_SAMPLES && last_next;
    end

  always_ff @(posedge clk) begin
    word_kind <= in_kind;
    word_data <= in_data;
  end

  assign take_header = word_valid && word_kind == LANE_HEADER;
  assign take_context = word_valid && word_kind == LANE_CONTEXT;
  assign take_sample = word_valid && word_kind == LANE_SAMPLES;

  // A group is cut when its input queue closes while the loader is open,
  // because only an sdram reset closes the queue and its flush drops the
  // rest of the group. The queue's open flag falls a cycle after its last
  // word can be accepted, so no word of the group is still on its way.
  assign cut = loader_open && !in_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loader_open <= 1'b0;
      header_index <= '0;
      context_index <= '0;
      sample_count <= '0;
      loaded <= '0;
      load_slot <= 2'(SLOTS - 1);
      load_bank <= 1'b1;
    end else begin
      if (take_header) begin
        if (!loader_open) begin
          loader_open <= 1'b1;
          header_index <= 3'd1;
          context_index <= '0;
          sample_count <= '0;
          loaded <= loaded + 3'd1;
          load_slot <= next_slot(load_slot);
          load_bank <= !load_bank;
        end else
          header_index <= header_index + 3'd1;
      end
      if (take_context)
        context_index <= context_index + 6'd1;
      if (take_sample) begin
        sample_count <= sample_count + 11'd1;
        if (sample_count == 11'(LANE_SAMPLE_WORDS - 1))
          loader_open <= 1'b0;
      end

      // Close a cut group as if its samples were all in, so the pipeline
      // passes it on and its counters stay in step
      if (cut) begin
        loader_open <= 1'b0;
        sample_count <= 11'(LANE_SAMPLE_WORDS);
      end
    end

  // Mark the slot of a cut group, so that its records and write-back are dropped
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot_cut <= '0;
    else if (cut)
      slot_cut[load_slot] <= 1'b1;
    else if (take_header && !loader_open)
      slot_cut[next_slot(load_slot)] <= 1'b0;

  // header fields and parameter copies
  group_info_t    slot_info [SLOTS];
  track_params_t  slot_track [SLOTS];
  logic [1:0]     header_slot;
  det_params_t    selected;
  decode_params_t setup_decode, acs_decode;
  logic [N_DYES-1:0][1:0][15:0] setup_mu;
  logic [1:0][15:0] setup_init_baseline;
  logic [15:0]    setup_init_gain;
  logic           setup_context_valid, setup_restart, setup_fault, setup_param_bank;
  logic [BLOCK_FRAMES-1:0] setup_mask, acs_mask;

  assign header_slot = loader_open ? load_slot : next_slot(load_slot);

  always_ff @(posedge clk)
    if (take_header) begin
      if (!loader_open)
        slot_info[header_slot].block <= word_data;
      else
        case (header_index)
          3'd1: begin
            slot_info[header_slot].first_well <= word_data[WELL_INDEX_W-1:0];
            slot_info[header_slot].context_valid <= word_data[HDR_CTX_VALID];
            slot_info[header_slot].restart <= word_data[HDR_RESTART];
            slot_info[header_slot].fault <= word_data[HDR_FAULT];
            setup_context_valid <= word_data[HDR_CTX_VALID];
            setup_restart <= word_data[HDR_RESTART];
            setup_fault <= word_data[HDR_FAULT];
            setup_param_bank <= word_data[HDR_PARAM_BANK];
          end
          3'd2, 3'd3, 3'd4, 3'd5:
            setup_mask[32*2'(header_index[1:0] - 2'd2) +: 32] <= word_data;
          default: ;
        endcase
    end

  // Copy the parameter bank in the cycle after H1, so the wide copy is enabled
  // from one register and not from the input handshake.
  logic       copy_params, mask_done;
  logic [1:0] copy_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      copy_params <= 1'b0;
      mask_done <= 1'b0;
    end else begin
      copy_params <= take_header && loader_open && header_index == 3'd1;
      mask_done <= take_header && loader_open && header_index == 3'd5;
    end

  always_ff @(posedge clk)
    copy_slot <= header_slot;

  assign selected = setup_param_bank ? params1 : params0;

  always_ff @(posedge clk)
    if (copy_params) begin
      slot_track[copy_slot] <= '{selected.mu, selected.invnorm, selected.baseline_shift,
                                 selected.gain_shift, selected.init_baseline, selected.init_gain};
      setup_mu <= selected.mu;
      setup_init_baseline <= selected.init_baseline;
      setup_init_gain <= selected.init_gain;
      setup_decode <= '{selected.coef_a, selected.coef_b, selected.coef_e, selected.coef_c,
                        selected.quad_shift, selected.t_stay, selected.t_start,
                        selected.t_ext, selected.t_end, selected.p_init};
    end

  // contexts and samples into block RAM
  logic [31:0] context_read;
  logic [7:0]  context_read_addr;

  det_sdp_ram #(.WIDTH(32), .DEPTH(SLOTS * LANE_CONTEXT_WORDS), .ADDR_W(8), .OUTPUT_REG(1'b1)) u_context_ram (
    .clk          (clk),
    .write_enable (take_context),
    .write_addr   ({load_slot, context_index}),
    .write_data   (word_data),
    .read_enable  (1'b1),
    .read_addr    (context_read_addr),
    .read_data    (context_read)
  );

  logic        acs_read, pf_read, pf_sample_read;
  logic [11:0] acs_sample_addr, pf_sample_addr;
  logic [31:0] sample_read;

  det_sdp_ram #(.WIDTH(32), .DEPTH(SLOTS * LANE_SAMPLE_WORDS), .ADDR_W(12), .OUTPUT_REG(1'b1)) u_sample_ram (
    .clk          (clk),
    .write_enable (take_sample),
    .write_addr   ({load_slot, sample_count[9:0]}),
    .write_data   (word_data),
    .read_enable  (acs_read || pf_read),
    .read_addr    (acs_read ? acs_sample_addr : pf_sample_addr),
    .read_data    (sample_read)
  );

  // Gate the pulse former's sample read behind the compare-select, which reads
  // at most every other cycle, so the shared port never blocks either for long.
  assign pf_read = pf_sample_read && !acs_read;

  // class means at group start
  logic [15:0]      base_word0, base_word1;
  logic [1:0][15:0] setup_base;
  logic [15:0]      setup_gain;
  logic [3:0]       setup_well;
  logic [3:0]       mean_run;
  logic [1:0]       mean_dye;
  logic             factor_valid;
  logic [1:0]       factor_dye;
  logic [3:0]       factor_well;
  logic [1:0][15:0] factor_base;
  logic [15:0]      factor_gain;
  logic [1:0][15:0] factor_mu;
  logic             product_valid;
  logic [1:0]       product_dye;
  logic [3:0]       product_well;
  logic [1:0][15:0] product_base;
  // The low 12 bits of the gain products fall away in the scaling.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][31:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             dye_we;
  logic [31:0]      dye_data;
  logic [1:0]       dye_index;
  logic [3:0]       dye_well;
  logic             base_we;
  logic [31:0]      base_data;
  logic             init_known;

  assign base_we = take_context && context_index[1:0] == 2'd1;
  assign base_data = setup_context_valid ? {base_word1, base_word0}
                                         : setup_init_baseline;
  assign init_known = setup_context_valid && !setup_restart
                      && context_state_known(word_data[16 + STATE_W], word_data[16 +: STATE_W]);

  always_ff @(posedge clk) begin
    if (take_context && context_index[1:0] == 2'd0) begin
      base_word0 <= word_data[15:0];
      base_word1 <= word_data[31:16];
    end
    if (base_we) begin
      setup_base <= base_data;
      setup_gain <= setup_context_valid ? word_data[15:0] : setup_init_gain;
      setup_well <= context_index[5:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mean_run <= '0;
      mean_dye <= '0;
      factor_valid <= 1'b0;
      product_valid <= 1'b0;
      dye_we <= 1'b0;
    end else begin
      if (base_we) begin
        mean_run <= 4'b1111;
        mean_dye <= '0;
      end else if (mean_run[0]) begin
        mean_run <= mean_run >> 1;
        mean_dye <= mean_dye + 2'd1;
      end
      factor_valid <= mean_run[0];
      product_valid <= factor_valid;
      dye_we <= product_valid;
    end

  // select the dye offset a cycle ahead of the multipliers
  always_ff @(posedge clk) begin
    factor_dye <= mean_dye;
    factor_well <= setup_well;
    factor_base <= setup_base;
    factor_gain <= setup_gain;
    factor_mu <= setup_mu[mean_dye];
  end

  always_ff @(posedge clk) begin
    product_dye <= factor_dye;
    product_well <= factor_well;
    product_base <= factor_base;
    product[0] <= factor_gain * factor_mu[0];
    product[1] <= factor_gain * factor_mu[1];
  end

  function automatic logic [15:0] offset_mean(input logic [15:0] base, input logic [19:0] scaled);
    logic [20:0] total;
    total = 21'(base) + 21'(scaled);
    return (total > 21'd65535) ? 16'hffff : total[15:0];
  endfunction

  always_ff @(posedge clk) begin
    dye_data <= {offset_mean(product_base[1], product[1][31:12]),
                 offset_mean(product_base[0], product[0][31:12])};
    dye_index <= product_dye;
    dye_well <= product_well;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      setup_ready <= 1'b0;
    else if (acs_start || take_header && !loader_open)
      setup_ready <= 1'b0;
    else if (cut || dye_we && dye_well == 4'd15 && dye_index == 2'd3)
      setup_ready <= 1'b1;

  // compare-select issue, one well-step per cycle in well pairs
  logic       acs_active, acs_odd, acs_bank;
  logic [6:0] acs_frame;
  logic [2:0] acs_pair;
  logic [1:0] acs_slot;
  logic       sample_ready, step_valid, step_last;

  // Decide the start a cycle ahead from registers only. The decision is masked
  // in the cycle after a start, before acs_active and the counters follow.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      acs_start <= 1'b0;
    else
      acs_start <= !acs_start && !acs_active && acs_done == acs_started && loaded != acs_started
                   && setup_ready && 3'(acs_started - tb_done) <= 3'd1;

  assign sample_ready = loaded != acs_started || sample_count > {1'b0, acs_frame, acs_pair};
  assign acs_read = acs_active && !acs_odd && sample_ready;
  assign step_valid = acs_read || acs_active && acs_odd;
  assign step_last = acs_frame == 7'(BLOCK_FRAMES - 1) && acs_pair == 3'd7 && acs_odd;
  assign acs_sample_addr = {acs_slot, acs_frame, acs_pair};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      acs_active <= 1'b0;
      acs_odd <= 1'b0;
      acs_frame <= '0;
      acs_pair <= '0;
      acs_slot <= 2'(SLOTS - 1);
      acs_bank <= 1'b1;
      acs_started <= '0;
      acs_done <= '0;
      bank_in_use <= 1'b0;
    end else begin
      if (acs_start) begin
        acs_active <= 1'b1;
        acs_frame <= '0;
        acs_pair <= '0;
        acs_odd <= 1'b0;
        acs_slot <= next_slot(acs_slot);
        acs_bank <= !acs_bank;
        acs_started <= acs_started + 3'd1;
        bank_in_use <= setup_param_bank;
      end else if (acs_active) begin
        if (acs_odd) begin
          acs_odd <= 1'b0;
          acs_pair <= acs_pair + 3'd1;
          if (acs_pair == 3'd7) begin
            acs_frame <= acs_frame + 7'd1;
            if (acs_frame == 7'(BLOCK_FRAMES - 1))
              acs_active <= 1'b0;
          end
        end else if (sample_ready)
          acs_odd <= 1'b1;
      end
      if (acs_drained)
        acs_done <= acs_done + 3'd1;
    end

  always_ff @(posedge clk)
    if (acs_start) begin
      acs_decode <= setup_decode;
      acs_mask <= setup_mask;
    end

  logic                surv_we, metric_clamp;
  logic [11:0]         surv_write_addr, surv_read_addr;
  logic [SURV_WORD_W-1:0] surv_write_data, surv_read_data;
  logic                final_we, final_bank;
  logic [3:0]          final_well, tb_final_well;
  logic [STATE_W-1:0]  final_best;
  logic [STATE_W-1:0]  final_mem [2][16];

  det_acs u_acs (
    .clk              (clk),
    .rst_n            (rst_n),
    .coef_a           (acs_decode.coef_a),
    .coef_b           (acs_decode.coef_b),
    .coef_e           (acs_decode.coef_e),
    .coef_c           (acs_decode.coef_c),
    .quad_shift       (acs_decode.quad_shift),
    .t_stay           (acs_decode.t_stay),
    .t_start          (acs_decode.t_start),
    .t_ext            (acs_decode.t_ext),
    .t_end            (acs_decode.t_end),
    .p_init           (acs_decode.p_init),
    .base_we          (base_we),
    .base_bank        (load_bank),
    .base_well        (context_index[5:2]),
    .base_data        (base_data),
    .dye_we           (dye_we),
    .dye_bank         (load_bank),
    .dye_well         (dye_well),
    .dye_index        (dye_index),
    .dye_data         (dye_data),
    .init_we          (base_we),
    .init_bank        (load_bank),
    .init_well        (context_index[5:2]),
    .init_known       (init_known),
    .init_state       (word_data[16 +: STATE_W]),
    .step_valid       (step_valid),
    .step_bank        (acs_bank),
    .step_well        ({acs_pair, acs_odd}),
    .step_frame       (acs_frame),
    .step_frame_valid (acs_mask[acs_frame] && !slot_cut[acs_slot]),
    .step_last        (step_last),
    .sample_word      (sample_read),
    .surv_we          (surv_we),
    .surv_addr        (surv_write_addr),
    .surv_data        (surv_write_data),
    .final_we         (final_we),
    .final_bank       (final_bank),
    .final_well       (final_well),
    .final_best       (final_best),
    .drained          (acs_drained),
    .clamp            (metric_clamp)
  );

  always_ff @(posedge clk)
    if (final_we)
      final_mem[final_bank][final_well] <= final_best;

  // survivor banks
  det_sdp_ram #(.WIDTH(SURV_WORD_W), .DEPTH(2 * BLOCK_FRAMES * GROUP_WELLS), .ADDR_W(12)) u_survivor_ram (
    .clk          (clk),
    .write_enable (surv_we),
    .write_addr   (surv_write_addr),
    .write_data   (surv_write_data),
    .read_enable  (1'b1),
    .read_addr    (surv_read_addr),
    .read_data    (surv_read_data)
  );

  // traceback
  logic               tb_bank;
  logic               commit_we;
  logic [11:0]        commit_write_addr, commit_read_addr;
  logic [STATE_W:0]   commit_write_data, commit_read_data;

  assign tb_start = !tb_busy && tb_done == tb_started && acs_done != tb_started
                    && 3'(tb_started - pf_stepped) <= 3'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tb_started <= '0;
      tb_done <= '0;
      tb_bank <= 1'b1;
    end else begin
      if (tb_start) begin
        tb_started <= tb_started + 3'd1;
        tb_bank <= !tb_bank;
      end
      if (tb_finished)
        tb_done <= tb_done + 3'd1;
    end

  det_traceback u_traceback (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (tb_start),
    .bank        (!tb_bank),
    .surv_addr   (surv_read_addr),
    .surv_data   (surv_read_data),
    .final_well  (tb_final_well),
    .final_best  (final_mem[tb_bank][tb_final_well]),
    .commit_we   (commit_we),
    .commit_addr (commit_write_addr),
    .commit_data (commit_write_data),
    .busy        (tb_busy),
    .done        (tb_finished)
  );

  det_sdp_ram #(.WIDTH(STATE_W + 1), .DEPTH(2 * BLOCK_FRAMES * GROUP_WELLS), .ADDR_W(12),
                .OUTPUT_REG(1'b1)) u_commit_ram (
    .clk          (clk),
    .write_enable (commit_we),
    .write_addr   (commit_write_addr),
    .write_data   (commit_write_data),
    .read_enable  (1'b1),
    .read_addr    (commit_read_addr),
    .read_data    (commit_read_data)
  );

  // pulse former
  logic [1:0]              pf_slot, pf_next;
  logic                    pf_bank;
  logic                    push;
  logic [WELL_INDEX_W-1:0] push_well;
  logic [FRAME_W-1:0]      push_start;
  logic [11:0]             push_width;
  logic [1:0]              push_label;
  logic [15:0]             push_sum0, push_sum1, push_base0, push_base1;
  logic [3:0]              push_flags;
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic                    record_busy;
  logic                    pf_cut, pf_done, pf_ctx_valid;

  assign pf_start = !pf_busy && tb_done != pf_started;
  assign pf_next = next_slot(pf_slot);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pf_started <= '0;
      pf_stepped <= '0;
      pf_finished <= '0;
      pf_slot <= 2'(SLOTS - 1);
      pf_bank <= 1'b1;
    end else begin
      if (pf_start) begin
        pf_started <= pf_started + 3'd1;
        pf_slot <= pf_next;
        pf_bank <= !pf_bank;
      end
      if (pf_steps_done)
        pf_stepped <= pf_stepped + 3'd1;
      if (pf_done)
        pf_finished <= pf_finished + 3'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pf_cut <= 1'b0;
    else if (pf_start)
      pf_cut <= slot_cut[pf_next];

  // Drop the records and the write-back of a cut group
  assign ctx_valid = pf_ctx_valid && !pf_cut;
  assign group_done = pf_done && !pf_cut;

  det_pulse #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_pulse (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (pf_start),
    .slot           (pf_next),
    .bank           (!pf_bank),
    .block          (slot_info[pf_next].block),
    .first_well     (slot_info[pf_next].first_well),
    .context_valid  (slot_info[pf_next].context_valid),
    .restart        (slot_info[pf_next].restart),
    .block_fault    (slot_info[pf_next].fault),
    .mu             (slot_track[pf_next].mu),
    .invnorm        (slot_track[pf_next].invnorm),
    .baseline_shift (slot_track[pf_next].baseline_shift),
    .gain_shift     (slot_track[pf_next].gain_shift),
    .init_baseline  (slot_track[pf_next].init_baseline),
    .init_gain      (slot_track[pf_next].init_gain),
    .context_addr   (context_read_addr),
    .context_data   (context_read),
    .commit_addr    (commit_read_addr),
    .commit_data    (commit_read_data),
    .sample_free    (!acs_read),
    .sample_read    (pf_sample_read),
    .sample_addr    (pf_sample_addr),
    .sample_data    (sample_read),
    .push           (push),
    .push_well      (push_well),
    .push_start     (push_start),
    .push_width     (push_width),
    .push_label     (push_label),
    .push_sum0      (push_sum0),
    .push_sum1      (push_sum1),
    .push_base0     (push_base0),
    .push_base1     (push_base1),
    .push_flags     (push_flags),
    .queue_count    (queue_count),
    .ctx_valid      (pf_ctx_valid),
    .ctx_ready      (ctx_ready || pf_cut),
    .ctx_data       (ctx_data),
    .ctx_first      (ctx_first),
    .group_done     (pf_done),
    .steps_done     (pf_steps_done),
    .busy           (pf_busy)
  );

  det_record #(.DEPTH(QUEUE_DEPTH)) u_record (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push && !pf_cut),
    .push_well  (push_well),
    .push_start (push_start),
    .push_width (push_width),
    .push_label (push_label),
    .push_sum0  (push_sum0),
    .push_sum1  (push_sum1),
    .push_base0 (push_base0),
    .push_base1 (push_base1),
    .push_flags (push_flags),
    .count      (queue_count),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .busy       (record_busy)
  );

  assign busy = loaded != pf_finished || loader_open || word_valid || record_busy;

  // status registers
  det_status u_status (
    .clk            (clk),
    .rst_n          (rst_n),
    .header_seen    (copy_params),
    .header_restart (setup_restart),
    .header_fault   (setup_fault),
    .mask_seen      (mask_done),
    .mask           (setup_mask),
    .group_done     (group_done),
    .record_taken   (rec_valid && rec_ready),
    .metric_clamp   (metric_clamp),
    .busy           (busy),
    .bank_in_use    (bank_in_use),
    .loader_open    (loader_open),
    .acs_active     (acs_active),
    .tb_busy        (tb_busy),
    .pf_busy        (pf_busy),
    .record_busy    (record_busy),
    .groups_held    (3'(loaded - pf_finished)),
    .lb_req         (lb_req),
    .lb_addr        (lb_addr),
    .lb_ack         (lb_ack),
    .lb_rdata       (lb_rdata)
  );

endmodule
