// Replaying lane stand-in
module det_lane
  import pc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  det_params_t params0,
  input  det_params_t params1,
  input  logic        in_valid,
  output logic        in_ready,
  input  lane_kind_e  in_kind,
  input  logic [31:0] in_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        in_open,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [127:0] rec_data,
  output logic        ctx_valid,
  input  logic        ctx_ready,
  output logic [31:0] ctx_data,
  output logic        ctx_first,
  output logic        group_done,
  output logic        bank_in_use,
  output logic        busy,
  input  logic        lb_req,
  input  logic [15:0] lb_addr,
  output logic        lb_ack,
  output logic [31:0] lb_rdata
);

  localparam int GROUP_WORDS = LANE_HEADER_WORDS + LANE_CONTEXT_WORDS + LANE_SAMPLE_WORDS;
  localparam int GROUP_CYCLES = GROUP_WELLS * BLOCK_FRAMES;
  localparam int MAX_RECORDS = 1 << 16;
  localparam int MAX_CONTEXT = 1 << 18;

  logic [127:0] records [MAX_RECORDS];
  logic [31:0]  context_words [MAX_CONTEXT];
  int record_count, context_count;

  // load the expected outputs
  initial begin
    string path;
    record_count = 0;
    context_count = 0;
    if ($value$plusargs("replay_records=%s", path)) $readmemh(path, records);
    if ($value$plusargs("replay_context=%s", path)) $readmemh(path, context_words);
    void'($value$plusargs("replay_record_count=%d", record_count));
    void'($value$plusargs("replay_context_count=%d", context_count));
  end

  // pace the input at one group per 2,048 cycles like the lane
  int word_in_group, cycles_in_group, groups_taken;
  int record_index, context_index;
  logic group_open;

  assign in_ready = rst_n && (word_in_group < GROUP_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_in_group   <= 0;
      cycles_in_group <= 0;
      groups_taken    <= 0;
      group_open      <= 1'b0;
      group_done      <= 1'b0;
      bank_in_use     <= 1'b0;
    end else begin
      group_done <= 1'b0;
      if (in_valid && in_ready) begin
        word_in_group <= word_in_group + 1;
        if (word_in_group == 0) group_open <= 1'b1;
        if (word_in_group == 1) bank_in_use <= in_data[HDR_PARAM_BANK];
      end
      if (group_open || (in_valid && in_ready)) cycles_in_group <= cycles_in_group + 1;
      if (word_in_group == GROUP_WORDS && cycles_in_group >= GROUP_CYCLES - 1) begin
        word_in_group   <= 0;
        cycles_in_group <= 0;
        group_open      <= 1'b0;
        groups_taken    <= groups_taken + 1;
        group_done      <= 1'b1;
      end
    end
  end

  // play back records once a group is in, context one group behind the input
  assign rec_valid = rst_n && groups_taken > 0 && record_index < record_count;
  assign rec_data  = records[record_index[15:0]];
  assign ctx_valid = rst_n && context_index < groups_taken * (LANE_CONTEXT_WORDS + 2)
                     && context_index < context_count;
  assign ctx_data  = context_words[context_index[17:0]];
  assign ctx_first = (context_index % (LANE_CONTEXT_WORDS + 2)) == 0;
  assign busy      = group_open || rec_valid || ctx_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_index  <= 0;
      context_index <= 0;
    end else begin
      if (rec_valid && rec_ready) record_index <= record_index + 1;
      if (ctx_valid && ctx_ready) context_index <= context_index + 1;
    end
  end

  // Count what the lane counts. The stand-in has no compare-select, so it
  // shows the expected clamp count from its first finished group on.
  logic [31:0] counts [8];
  logic [31:0] mask_bits;
  int          clamps;

  initial if (!$value$plusargs("replay_clamps=%d", clamps)) clamps = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '{default: 0};
      mask_bits <= '0;
      lb_ack <= 1'b0;
      lb_rdata <= '0;
    end else begin
      if (in_valid && in_ready && word_in_group == 1) begin
        counts[1] <= counts[1] + 1;
        counts[3] <= counts[3] + 32'(in_data[HDR_RESTART]);
        counts[4] <= counts[4] + 32'(in_data[HDR_FAULT]);
      end
      if (in_valid && in_ready && word_in_group >= 2 && word_in_group <= 5)
        mask_bits <= (word_in_group == 2 ? 32'd0 : mask_bits) | in_data;
      if (in_valid && in_ready && word_in_group == 5 && (mask_bits | in_data) == 0)
        counts[5] <= counts[5] + 1;
      if (group_done) counts[2] <= counts[2] + 1;
      if (rec_valid && rec_ready) counts[6] <= counts[6] + 1;
      if (group_done) counts[7] <= 32'(clamps);
      counts[0] <= {31'd0, busy} | {30'd0, bank_in_use, 1'b0};
      lb_ack <= lb_req;
      lb_rdata <= (lb_req && lb_addr < 16'd8) ? counts[lb_addr[2:0]] : 32'd0;
    end
  end

  wire unused = ^{params0, params1, in_kind};

endmodule
