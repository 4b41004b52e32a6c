// Detector traceback
module det_traceback
  import pc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               bank,

  // survivor memory and final states
  output logic [11:0]        surv_addr,
  input  logic [SURV_WORD_W-1:0] surv_data,
  output logic [3:0]         final_well,
  input  logic [STATE_W-1:0] final_best,

  // committed states
  output logic               commit_we,
  output logic [11:0]        commit_addr,
  output logic [STATE_W:0]   commit_data,

  output logic               busy,
  output logic               done
);

  localparam logic [STATE_W:0] INVALID = {1'b1, {STATE_W{1'b0}}};

  typedef struct packed {
    logic [6:0] frame;
    logic [3:0] well;
    logic       last;
  } tag_t;

  // Predecessor of every state at once, so the loop only muxes by the current state.
  function automatic logic [N_STATES-1:0][STATE_W-1:0] predecessors(input logic [SURV_W-1:0] surv);
    logic [N_STATES-1:0][STATE_W-1:0] pred;
    int base;
    pred[ST_B0] = '0;
    for (int k = 0; k < N_DYES; k++)
      if (surv[1:0] == 2'(k))
        pred[ST_B0] = STATE_W'(dye_state(k, CHAIN_LEN));
    pred[ST_B1] = STATE_W'(ST_B0);
    pred[ST_B2] = STATE_W'(ST_B1);
    pred[ST_B3] = surv[2] ? STATE_W'(ST_B3) : STATE_W'(ST_B2);
    for (int k = 0; k < N_DYES; k++) begin
      base = 3 + CHAIN_LEN * k;
      pred[dye_state(k, 1)] = STATE_W'(ST_B3);
      for (int j = 2; j < CHAIN_LEN; j++)
        pred[dye_state(k, j)] = surv[base + j - 2] ? STATE_W'(ST_B3) : STATE_W'(dye_state(k, j - 1));
      case (surv[base + CHAIN_LEN - 2 +: 2])
        2'd0:    pred[dye_state(k, CHAIN_LEN)] = STATE_W'(dye_state(k, CHAIN_LEN - 1));
        2'd1:    pred[dye_state(k, CHAIN_LEN)] = STATE_W'(dye_state(k, CHAIN_LEN));
        default: pred[dye_state(k, CHAIN_LEN)] = STATE_W'(ST_B3);
      endcase
    end
    return pred;
  endfunction

  // walk frames down, wells interleaved
  logic       active;
  logic [6:0] frame;
  logic [3:0] well;
  logic       walk_bank;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      frame <= '0;
      well <= '0;
      walk_bank <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      frame <= 7'(BLOCK_FRAMES - 1);
      well <= '0;
      walk_bank <= bank;
    end else if (active) begin
      well <= well + 4'd1;
      if (well == 4'd15) begin
        frame <= frame - 7'd1;
        if (frame == 7'd0)
          active <= 1'b0;
      end
    end

  assign surv_addr = {walk_bank, frame, well};

  // register the survivor word after the block RAM
  logic [1:0]             valid_pipe;
  tag_t                   tag [2];
  logic [SURV_WORD_W-1:0] word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[0], active};

  always_ff @(posedge clk) begin
    tag[0] <= '{frame: frame, well: well, last: frame == 7'd0 && well == 4'd15};
    tag[1] <= tag[0];
    word <= surv_data;
  end

  assign final_well = tag[1].well;

  // per-well walk state, read in stage 1 and written from stage 2
  logic [STATE_W-1:0]               cursor_mem [16];
  logic [STATE_W-1:0]               cursor, cursor2;
  logic [N_STATES-1:0][STATE_W-1:0] pred2;
  logic                             marked2;
  logic [STATE_W-1:0]               restart2;
  logic                             valid2;
  tag_t                             tag2;

  assign cursor = (tag[1].frame == 7'(BLOCK_FRAMES - 1)) ? final_best : cursor_mem[tag[1].well];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid_pipe[1];

  always_ff @(posedge clk) begin
    tag2 <= tag[1];
    cursor2 <= cursor;
    pred2 <= predecessors(word[SURV_W-1:0]);
    marked2 <= word[SURV_W];
    restart2 <= word[STATE_W-1:0];
  end

  assign busy = active || |valid_pipe || valid2;

  always_ff @(posedge clk)
    if (valid2)
      cursor_mem[tag2.well] <= marked2 ? restart2 : pred2[cursor2];

  // commit frames 0 to 95
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      commit_we <= 1'b0;
      done <= 1'b0;
    end else begin
      commit_we <= valid2 && tag2.frame < 7'(BLOCK_COMMIT);
      done <= valid2 && tag2.last;
    end

  always_ff @(posedge clk) begin
    commit_addr <= {walk_bank, tag2.frame, tag2.well};
    commit_data <= marked2 ? INVALID : {1'b0, cursor2};
  end

endmodule
