// Register access crossing
module cdc_regport #(
  parameter int TIMEOUT = 24,
  parameter int STAGES  = 2
) (
  // ctrl side, reset at power-up only
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        err,
  output logic        stuck,

  // unit side
  input  logic        lb_clk,
  input  logic        lb_rst_n,
  output logic        lb_req,
  output logic        lb_we,
  output logic [15:0] lb_addr,
  output logic [31:0] lb_wdata,
  input  logic        lb_ack,
  input  logic [31:0] lb_rdata
);

  localparam int TW = $clog2(TIMEOUT + 1);

  // The request and answer toggles and their held words are never reset, so
  // a reset of the unit side cannot make an old request look new. Each
  // request carries a tag that its answer returns.
  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset here
  logic        req_toggle = 1'b0;
  logic [1:0]  req_tag = '0;
  logic        req_we = 1'b0;
  logic [15:0] req_addr = '0;
  logic [31:0] req_wdata = '0;

  logic        ans_toggle = 1'b0;
  logic [1:0]  ans_tag = '0;
  logic        ans_dropped = 1'b0;
  logic [31:0] ans_rdata = '0;
  /* verilator lint_on PROCASSINIT */

  logic ans_toggle_c, req_toggle_u;

  sync_bit #(.STAGES(STAGES)) ans_sync (.clk(clk), .d(ans_toggle), .q(ans_toggle_c));
  sync_bit #(.STAGES(STAGES)) req_sync (.clk(lb_clk), .d(req_toggle), .q(req_toggle_u));

  // ctrl side
  typedef enum logic [1:0] {IDLE, WAIT, STUCK} state_e;
  state_e        state;
  logic [TW-1:0] timer;
  logic          answered;

  assign answered = ans_toggle_c == req_toggle;

  // The answer word is held until the next request, so it is read directly.
  // It is valid with ack when err is low.
  assign rdata = ans_rdata;
  assign stuck    = state == STUCK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      ack   <= 1'b0;
      err   <= 1'b0;
    end else begin
      ack <= 1'b0;
      err <= 1'b0;

      case (state)
        IDLE: if (req) begin
          req_toggle <= ~req_toggle;
          req_tag    <= req_tag + 1'b1;
          req_we     <= we;
          req_addr   <= addr;
          req_wdata  <= wdata;
          timer      <= '0;
          state      <= WAIT;
        end

        WAIT: begin
          timer <= timer + 1'b1;
          if (answered) begin
            ack   <= 1'b1;
            err   <= ans_dropped || ans_tag != req_tag;
            state <= IDLE;
          end else if (timer == TW'(TIMEOUT - 2)) begin
            ack   <= 1'b1;
            err   <= 1'b1;
            state <= STUCK;
          end
        end

        // Refuse accesses until the old request has been answered, so a late
        // answer is never taken for a new access
        default: begin
          if (req) begin
            ack <= 1'b1;
            err <= 1'b1;
          end
          if (answered) state <= IDLE;
        end
      endcase
    end
  end

  // Unit side
  logic issue, busy;

  // The answer is staged in flops beside the unit for one cycle and then
  // loaded into the held words. The held words are read by the ctrl side, so
  // the placer may put them far from the unit, and their enable and data
  // must then come from flops and not from the unit's logic. A request is
  // issued when it is new and neither a request is out nor an answer is
  // staged; the three terms and the toggles fit in one LUT.
  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset here
  logic        answer_staged = 1'b0;
  logic        answer_drop = 1'b0;
  logic [31:0] answer_word = '0;
  /* verilator lint_on PROCASSINIT */

  assign issue = req_toggle_u != ans_toggle && !answer_staged && !busy;

  always_ff @(posedge lb_clk or negedge lb_rst_n) begin
    if (!lb_rst_n) begin
      busy   <= 1'b0;
      lb_req <= 1'b0;
    end else begin
      lb_req <= 1'b0;
      if (issue) begin
        busy   <= 1'b1;
        lb_req <= 1'b1;
      end else if (busy && lb_ack) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge lb_clk) begin
    if (issue) begin
      lb_we    <= req_we;
      lb_addr  <= req_addr;
      lb_wdata <= req_wdata;
    end
  end

  // Answer a served request, or drop one that finds the unit in reset. The
  // reset is released on lb_clk, and at its assertion a drop and a service
  // are both correct outcomes. The reset clears busy at once, so a request
  // that finds the unit in reset is one that could be issued, the drop flag
  // is the reset itself, and a served request is one that is out and
  // acknowledged. The request toggle and tag stay unchanged until the
  // answer, so the held words take them a cycle after the stage.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge lb_clk) begin
    answer_staged <= (issue && !lb_rst_n) || (busy && lb_ack);
    answer_drop   <= !lb_rst_n;
    if (!lb_rst_n)
      answer_word <= '0;
    else if (busy && lb_ack)
      answer_word <= lb_rdata;
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge lb_clk) begin
    if (answer_staged) begin
      ans_toggle  <= req_toggle_u;
      ans_tag     <= req_tag;
      ans_dropped <= answer_drop;
      ans_rdata   <= answer_word;
    end
  end

endmodule
