// Detector pulse former and context write-back
module det_pulse
  import pc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // group, sampled at start
  input  logic                              start,
  input  logic [1:0]                        slot,
  input  logic                              bank,
  input  logic [FRAME_W-1:0]                block,
  input  logic [WELL_INDEX_W-1:0]           first_well,
  input  logic                              context_valid,
  input  logic                              restart,
  input  logic                              block_fault,
  input  logic [N_DYES-1:0][1:0][15:0]      mu,
  input  logic [N_DYES-1:0][16:0]           invnorm,
  input  logic [3:0]                        baseline_shift,
  input  logic [3:0]                        gain_shift,
  input  logic [1:0][15:0]                  init_baseline,
  input  logic [15:0]                       init_gain,

  // memories
  output logic [7:0]                        context_addr,
  input  logic [31:0]                       context_data,
  output logic [11:0]                       commit_addr,
  input  logic [STATE_W:0]                  commit_data,
  input  logic                              sample_free,
  output logic                              sample_read,
  output logic [11:0]                       sample_addr,
  input  logic [31:0]                       sample_data,

  // closed pulses
  output logic                              push,
  output logic [WELL_INDEX_W-1:0]           push_well,
  output logic [FRAME_W-1:0]                push_start,
  output logic [11:0]                       push_width,
  output logic [1:0]                        push_label,
  output logic [15:0]                       push_sum0,
  output logic [15:0]                       push_sum1,
  output logic [15:0]                       push_base0,
  output logic [15:0]                       push_base1,
  output logic [3:0]                        push_flags,
  input  logic [$clog2(QUEUE_DEPTH):0]      queue_count,

  // context write-back
  output logic                              ctx_valid,
  input  logic                              ctx_ready,
  output logic [31:0]                       ctx_data,
  output logic                              ctx_first,
  output logic                              group_done,

  output logic                              steps_done,
  output logic                              busy
);

  localparam int LAST = 9;
  localparam logic [STATE_W:0] INVALID = {1'b1, {STATE_W{1'b0}}};
  localparam int PENDING_W = $clog2(QUEUE_DEPTH) + 1;

  typedef struct packed {
    logic [STATE_W:0]   prev;
    logic [15:0]        base0;
    logic [15:0]        base1;
    logic [15:0]        gain;
    logic               open;
    logic               kill;
    logic               early;
    logic               truncated;
    logic               fault;
    logic               continued;
    logic [1:0]         label;
    logic [FRAME_W-1:0] start;
    logic [15:0]        sum0;
    logic [15:0]        sum1;
  } well_t;

  typedef struct packed {
    logic [3:0] well;
    logic [6:0] frame;
    logic       last;
  } tag_t;

  function automatic logic [15:0] add_saturate(input logic [15:0] sum, input logic [7:0] x);
    logic [16:0] total;
    total = {1'b0, sum} + 17'(x);
    return total[16] ? 16'hffff : total[15:0];
  endfunction

  // group registers
  typedef enum logic [2:0] {IDLE, INIT, STEP, DRAIN, WRITE} phase_e;

  phase_e                         phase;
  logic [1:0]                     group_slot;
  logic                           group_bank;
  logic [FRAME_W-1:0]             group_block;
  logic [FRAME_W-1:0]             block_first;
  logic [FRAME_W-1:0]             block_next;
  logic [WELL_INDEX_W-1:0]        group_first_well;
  logic                           group_context_valid;
  logic                           group_restart;
  logic                           group_fault;
  logic [N_DYES-1:0][1:0][15:0]   group_mu;
  logic [N_DYES-1:0][16:0]        group_invnorm;
  logic [3:0]                     group_baseline_shift;
  logic [3:0]                     group_gain_shift;
  logic [1:0][15:0]               group_init_baseline;
  logic [15:0]                    group_init_gain;

  always_ff @(posedge clk) begin
    if (start) begin
      group_slot <= slot;
      group_bank <= bank;
      group_block <= block;
      group_first_well <= first_well;
      group_context_valid <= context_valid;
      group_restart <= restart;
      group_fault <= block_fault;
      group_mu <= mu;
      group_invnorm <= invnorm;
      group_baseline_shift <= baseline_shift;
      group_gain_shift <= gain_shift;
      group_init_baseline <= init_baseline;
      group_init_gain <= init_gain;
    end
    block_first <= (group_block << 6) + (group_block << 5);
    block_next <= block_first + FRAME_W'(BLOCK_COMMIT);
  end

  // sequencing
  logic [5:0]           init_count;
  logic [6:0]           frame;
  logic [2:0]           pair;
  logic                 odd;
  logic                 issue;
  logic                 issue_even;
  logic [PENDING_W-1:0] pending;
  logic [6:0]           word_count;
  logic [5:0]           write_index;
  logic [LAST:1]        valid_pipe;
  logic                 credit;

  assign credit = PENDING_W'(queue_count) + pending + PENDING_W'(2) <= PENDING_W'(QUEUE_DEPTH);
  assign issue_even = phase == STEP && !odd && sample_free && credit;
  assign issue = issue_even || phase == STEP && odd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= IDLE;
      init_count <= '0;
      frame <= '0;
      pair <= '0;
      odd <= 1'b0;
      steps_done <= 1'b0;
    end else begin
      steps_done <= 1'b0;
      case (phase)
        IDLE:
          if (start) begin
            phase <= INIT;
            init_count <= '0;
          end
        INIT: begin
          init_count <= init_count + 6'd1;
          if (init_count == 6'd63) begin
            phase <= STEP;
            frame <= '0;
            pair <= '0;
          end
        end
        STEP:
          if (odd) begin
            odd <= 1'b0;
            pair <= pair + 3'd1;
            if (pair == 3'd7) begin
              frame <= frame + 7'd1;
              if (frame == 7'(BLOCK_COMMIT - 1))
                phase <= DRAIN;
            end
          end else if (issue_even)
            odd <= 1'b1;
        DRAIN:
          if (valid_pipe == '0) begin
            phase <= WRITE;
            steps_done <= 1'b1;
          end
        WRITE:
          if (ctx_valid && ctx_ready && word_count == 7'd66)
            phase <= IDLE;
        default:
          phase <= IDLE;
      endcase
    end

  assign busy = phase != IDLE;

  // memory reads
  assign context_addr = {group_slot, init_count};
  assign commit_addr = {group_bank, frame, pair, odd};
  assign sample_read = issue_even;
  assign sample_addr = {group_slot, frame, pair};

  // assemble contexts and set up each well
  well_t         state_mem [16];
  logic [1:0]    init_valid;
  logic [1:0][5:0] init_index;
  logic [95:0]   context_low;
  // The reserved bits of an incoming context are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  well_context_t carried;
  /* verilator lint_on UNUSEDSIGNAL */
  well_t         init_state;

  always_ff @(posedge clk) begin
    init_valid <= {init_valid[0], phase == INIT};
    init_index <= {init_index[0], init_count};
    if (init_valid[1])
      context_low <= {context_data, context_low[95:32]};
  end

  assign carried = {context_data, context_low};

  always_comb begin
    init_state.prev = (group_context_valid && !group_restart
                       && context_state_known(carried.state_valid, carried.state))
                      ? {1'b0, carried.state} : INVALID;
    init_state.base0 = group_context_valid ? carried.baseline0 : group_init_baseline[0];
    init_state.base1 = group_context_valid ? carried.baseline1 : group_init_baseline[1];
    init_state.gain = group_context_valid ? carried.gain : group_init_gain;
    init_state.open = group_context_valid && carried.pulse_open;
    init_state.kill = group_context_valid && carried.pulse_open && group_restart;
    init_state.early = carried.pulse_start < block_first;
    init_state.truncated = carried.pulse_truncated;
    init_state.fault = carried.pulse_fault;
    init_state.continued = carried.pulse_continued;
    init_state.label = carried.pulse_label;
    init_state.start = carried.pulse_start;
    init_state.sum0 = carried.pulse_sum0;
    init_state.sum1 = carried.pulse_sum1;
  end

  // step pipeline tags
  tag_t tag [LAST+1];

  assign tag[0] = '{well: {pair, odd}, frame: frame,
                    last: frame == 7'(BLOCK_COMMIT - 1) && pair == 3'd7 && odd};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LAST-1:1], issue};

  always_ff @(posedge clk)
    for (int i = 1; i <= LAST; i++)
      tag[i] <= tag[i-1];

  // Count steps that may still push, so the queue never overflows.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending <= '0;
    else
      pending <= pending + PENDING_W'(issue) - PENDING_W'(valid_pipe[4]);

  // stage 2: read well state and sample
  logic [15:0]        held_sample;
  logic [15:0]        sample2;
  well_t              read_state;
  logic [3:0]         read_well;

  assign read_well = (phase == WRITE) ? write_index[5:2] : tag[2].well;
  assign read_state = state_mem[read_well];

  always_ff @(posedge clk)
    if (valid_pipe[2] && !tag[2].well[0])
      held_sample <= sample_data[31:16];

  assign sample2 = tag[2].well[0] ? held_sample : sample_data[15:0];

  // decode the committed state and prepare the continuation test
  logic               in_dye2, steady2, chain2;
  logic [1:0]         label2;
  logic [CHAIN_POS_W-1:0] position2;

  always_comb begin
    in_dye2 = !commit_data[STATE_W] && commit_data[STATE_W-1:0] >= STATE_W'(N_BASE_STATES);
    steady2 = commit_data == (STATE_W+1)'(ST_B3);
    label2 = '0;
    position2 = '0;
    for (int s = N_BASE_STATES; s < N_STATES; s++)
      if (commit_data[STATE_W-1:0] == STATE_W'(s)) begin
        label2 = 2'((s - N_BASE_STATES) / CHAIN_LEN);
        position2 = CHAIN_POS_W'((s - N_BASE_STATES) % CHAIN_LEN + 1);
      end
    chain2 = in_dye2 && read_state.label == label2 && !read_state.prev[STATE_W]
             && (position2 >= CHAIN_POS_W'(2) && read_state.prev == commit_data - 1'b1
                 || position2 == CHAIN_POS_W'(CHAIN_LEN) && read_state.prev == commit_data);
  end

  well_t              state3;
  logic [STATE_W:0]   commit3;
  logic [7:0]         x0_3, x1_3;
  logic [FRAME_W-1:0] frame_number3;
  logic               in_dye3, steady3, chain3;
  logic [1:0]         label3;
  logic [15:0]        grown0_3, grown1_3;

  always_ff @(posedge clk) begin
    state3 <= read_state;
    commit3 <= commit_data;
    x0_3 <= sample2[7:0];
    x1_3 <= sample2[15:8];
    frame_number3 <= block_first + FRAME_W'(tag[2].frame);
    in_dye3 <= in_dye2;
    steady3 <= steady2;
    chain3 <= chain2;
    label3 <= label2;
    grown0_3 <= add_saturate(read_state.sum0, sample2[7:0]);
    grown1_3 <= add_saturate(read_state.sum1, sample2[15:8]);
  end

  // stage 3: pulse decisions
  logic               continues;
  well_t              next3;
  logic               record3;
  logic [FRAME_W-1:0] record_start3;
  logic [1:0]         record_label3;
  logic [15:0]        record_sum0_3, record_sum1_3;
  logic [3:0]         record_flags3;
  logic signed [17:0] offset0_3, offset1_3;

  always_comb begin
    next3 = state3;
    next3.kill = 1'b0;
    record3 = 1'b0;
    record_start3 = state3.start;
    record_label3 = state3.label;
    record_sum0_3 = state3.sum0;
    record_sum1_3 = state3.sum1;
    record_flags3 = '0;
    record_flags3[REC_FLAG_FAULT] = state3.fault || group_fault;

    // overrun closes the pulse carried from a skipped block
    if (tag[3].frame == 7'd0 && state3.kill) begin
      record3 = 1'b1;
      record_flags3[REC_FLAG_OVERRUN] = 1'b1;
      record_flags3[REC_FLAG_TRUNCATED] = 1'b1;
      next3.open = 1'b0;
    end

    continues = next3.open && chain3;

    if (next3.open && !continues) begin
      record3 = 1'b1;
      record_flags3[REC_FLAG_TRUNCATED] = state3.truncated || commit3[STATE_W];
      next3.open = 1'b0;
    end

    if (in_dye3 && !continues) begin
      next3.open = 1'b1;
      next3.label = label3;
      next3.start = frame_number3;
      next3.sum0 = 16'(x0_3);
      next3.sum1 = 16'(x1_3);
      next3.truncated = state3.prev[STATE_W];
      next3.fault = 1'b0;
      next3.continued = 1'b0;
      next3.early = 1'b0;
    end

    if (continues) begin
      next3.sum0 = grown0_3;
      next3.sum1 = grown1_3;
    end

    next3.prev = commit3;

    // end of block: segment of a long pulse, then the fault of this block
    if (tag[3].frame == 7'(BLOCK_COMMIT - 1)) begin
      if (next3.open && next3.early) begin
        record3 = 1'b1;
        record_start3 = next3.start;
        record_sum0_3 = next3.sum0;
        record_sum1_3 = next3.sum1;
        record_flags3[REC_FLAG_CONTINUATION] = 1'b1;
        record_flags3[REC_FLAG_TRUNCATED] = next3.truncated;
        record_flags3[REC_FLAG_FAULT] = next3.fault || group_fault;
        next3.start = block_next;
        next3.sum0 = '0;
        next3.sum1 = '0;
        next3.truncated = 1'b0;
        next3.continued = 1'b1;
        next3.early = 1'b0;
      end
      if (next3.open)
        next3.fault = group_fault;
    end

    offset0_3 = $signed({2'b00, x0_3, 8'd0}) - $signed({2'b00, state3.base0});
    offset1_3 = $signed({2'b00, x1_3, 8'd0}) - $signed({2'b00, state3.base1});
  end

  // Saturate the record width at 4,095, which only an overrun closure of a
  // pulse carried over several skipped blocks can reach
  function automatic logic [11:0] record_width(input logic [FRAME_W-1:0] width);
    return (width > FRAME_W'(4095)) ? 12'd4095 : width[11:0];
  endfunction

  // Every record starts at state3.start. A closure ends before this frame (an
  // overrun closure at frame 0, which is block_first) and a segment after
  // frame 95 (block_next). Both widths are formed from registers and only
  // the last select waits for the pulse decisions. The borrow of the closure
  // marks a start after the closing frame, which is a negative width.
  logic [FRAME_W-1:0] closed_width3, segment_width3;
  logic               closed_borrow3;

  assign {closed_borrow3, closed_width3} = {1'b0, frame_number3} - {1'b0, state3.start};
  assign segment_width3 = block_next - state3.start;

  // stage 4: push the record, start the baseline and gain updates
  // A closure whose width is 0 or less gives no record. The test is on the
  // full frame numbers.
  well_t              state4;
  logic               dye4, steady4;
  logic [1:0]         dye_index4;
  logic [1:0][15:0]   mu4;
  logic signed [17:0] offset0_4, offset1_4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      push <= 1'b0;
    else
      push <= valid_pipe[3] && record3
              && (record_flags3[REC_FLAG_CONTINUATION] || !closed_borrow3 && closed_width3 != '0);

  always_ff @(posedge clk) begin
    push_well <= group_first_well + WELL_INDEX_W'(tag[3].well);
    push_start <= record_start3;
    push_width <= record_flags3[REC_FLAG_CONTINUATION] ? record_width(segment_width3)
                                                       : record_width(closed_width3);
    push_label <= record_label3;
    push_sum0 <= record_sum0_3;
    push_sum1 <= record_sum1_3;
    push_base0 <= state3.base0;
    push_base1 <= state3.base1;
    push_flags <= record_flags3;

    state4 <= next3;
    dye4 <= in_dye3;
    steady4 <= steady3;
    dye_index4 <= label3;
    mu4 <= group_mu[label3];
    offset0_4 <= offset0_3;
    offset1_4 <= offset1_3;
  end

  function automatic logic [15:0] track(input logic [15:0] value, input logic signed [17:0] offset,
                                        input logic [3:0] shift);
    logic signed [18:0] total;
    total = $signed({3'b000, value}) + 19'(offset >>> shift);
    if (total < 0)
      return '0;
    if (total > 19'sd65535)
      return 16'hffff;
    return total[15:0];
  endfunction

  well_t              state5;
  logic               dye5, steady5;
  logic signed [17:0] base_step0_5, base_step1_5;
  logic signed [34:0] project0_5, project1_5;

  always_ff @(posedge clk) begin
    state5 <= state4;
    steady5 <= steady4;
    base_step0_5 <= offset0_4 >>> group_baseline_shift;
    base_step1_5 <= offset1_4 >>> group_baseline_shift;
    dye5 <= dye4;
    project0_5 <= offset0_4 * $signed({1'b0, mu4[0]});
    project1_5 <= offset1_4 * $signed({1'b0, mu4[1]});
  end

  // stage 5: baseline update, projection onto the dye direction
  well_t              state6;
  logic               dye6;
  logic signed [17:0] ratio6;
  logic [1:0]         dye_index5;
  logic [16:0]        invnorm6;
  /* verilator lint_off UNUSEDSIGNAL */
  // The low 16 bits fall away in the scaling shift.
  logic signed [35:0] projection;
  /* verilator lint_on UNUSEDSIGNAL */

  assign projection = 36'(project0_5) + 36'(project1_5);

  always_ff @(posedge clk) begin
    dye_index5 <= dye_index4;
    invnorm6 <= group_invnorm[dye_index5];
    state6 <= state5;
    if (steady5) begin
      state6.base0 <= track(state5.base0, base_step0_5, 4'd0);
      state6.base1 <= track(state5.base1, base_step1_5, 4'd0);
    end
    dye6 <= dye5;
    if ($signed(projection[35:16]) > 20'sd131071)
      ratio6 <= 18'sd131071;
    else if ($signed(projection[35:16]) < -20'sd131072)
      ratio6 <= -18'sd131072;
    else
      ratio6 <= projection[33:16];
  end

  // stage 6: scale by the inverse norm
  well_t              state7;
  logic               dye7;
  logic signed [35:0] scaled7;

  always_ff @(posedge clk) begin
    state7 <= state6;
    dye7 <= dye6;
    scaled7 <= ratio6 * $signed({1'b0, invnorm6});
  end

  // stage 7: observed gain
  well_t              state8;
  logic               dye8;
  logic [15:0]        observed8;

  always_ff @(posedge clk) begin
    state8 <= state7;
    dye8 <= dye7;
    if (scaled7 < 0)
      observed8 <= '0;
    else if (scaled7[35:12] > 24'd65535)
      observed8 <= 16'hffff;
    else
      observed8 <= scaled7[27:12];
  end

  // stage 8: gain step
  well_t              state9;
  logic               dye9;
  logic signed [17:0] gain_step, gain_step9;

  assign gain_step = $signed({2'b00, observed8}) - $signed({2'b00, state8.gain});

  always_ff @(posedge clk) begin
    state9 <= state8;
    dye9 <= dye8;
    gain_step9 <= gain_step >>> group_gain_shift;
  end

  // stage 9: track the gain and close the loop
  well_t              write_state;

  always_comb begin
    write_state = state9;
    if (dye9)
      write_state.gain = track(state9.gain, gain_step9, 4'd0);
  end

  always_ff @(posedge clk)
    if (init_valid[1] && init_index[1][1:0] == 2'd3)
      state_mem[init_index[1][5:2]] <= init_state;
    else if (valid_pipe[LAST])
      state_mem[tag[LAST].well] <= write_state;

  // context write-back: first well, block, then four words per well
  well_context_t written;

  always_comb begin
    written = '0;
    written.baseline0 = read_state.base0;
    written.baseline1 = read_state.base1;
    written.gain = read_state.gain;
    written.state_valid = !read_state.prev[STATE_W];
    written.state = read_state.prev[STATE_W] ? '0 : read_state.prev[STATE_W-1:0];
    written.pulse_open = read_state.open;
    if (read_state.open) begin
      written.pulse_label = read_state.label;
      written.pulse_continued = read_state.continued;
      written.pulse_truncated = read_state.truncated;
      written.pulse_start = read_state.start;
      written.pulse_sum0 = read_state.sum0;
      written.pulse_sum1 = read_state.sum1;
      written.pulse_fault = read_state.fault;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ctx_valid <= 1'b0;
      ctx_first <= 1'b0;
      word_count <= '0;
      write_index <= 6'h3e;
      group_done <= 1'b0;
    end else begin
      group_done <= 1'b0;
      if (phase != WRITE) begin
        word_count <= '0;
        write_index <= 6'h3e;
      end else if (!ctx_valid || ctx_ready) begin
        if (word_count < 7'd66) begin
          ctx_valid <= 1'b1;
          ctx_first <= word_count == 7'd0;
          word_count <= word_count + 7'd1;
          write_index <= write_index + 6'd1;
        end else begin
          ctx_valid <= 1'b0;
          ctx_first <= 1'b0;
          group_done <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (phase == WRITE && (!ctx_valid || ctx_ready))
      case (word_count)
        7'd0:    ctx_data <= 32'(group_first_well);
        7'd1:    ctx_data <= group_block;
        default: ctx_data <= written[32*write_index[1:0] +: 32];
      endcase

endmodule
