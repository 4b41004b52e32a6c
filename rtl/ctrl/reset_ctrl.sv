// Reset sequencer
module reset_ctrl #(
  parameter int N_DOMAINS    = 4,
  parameter int POR_CYCLES   = 256,
  parameter int HOLD_CYCLES  = 32,
  parameter int ACK_TIMEOUT  = 64,
  parameter int SETTLE_CYCLES = 16
) (
  input  logic                 clk,
  input  logic                 pll_locked,

  output logic                 ctrl_rst_n,

  // requests: a register pulse, or a level held by a domain's fault logic
  input  logic [N_DOMAINS-1:0] reset_req,
  input  logic [N_DOMAINS-1:0] fault_rst,

  // far sides of the crossings of each domain
  output logic [N_DOMAINS-1:0] far_hold,
  input  logic [N_DOMAINS-1:0] far_open,

  output logic [N_DOMAINS-1:0] domain_arst_n,
  output logic [N_DOMAINS-1:0] in_reset
);

  localparam int CW = $clog2(POR_CYCLES + HOLD_CYCLES + ACK_TIMEOUT + SETTLE_CYCLES + 1);

  // Count out the power-up reset from the configuration values of these
  // flops, because the board has no reset input
  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset here
  logic [CW-1:0] por_count = '0;
  /* verilator lint_off SYNCASYNCNET */  // por_done is the reset source, not a reset user
  logic          por_done = 1'b0;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */
  logic          locked;

  sync_bit lock_sync (.clk(clk), .d(pll_locked), .q(locked));

  always_ff @(posedge clk) begin
    if (!por_done) begin
      por_count <= por_count + 1'b1;
      if (por_count == CW'(POR_CYCLES - 1)) por_done <= 1'b1;
    end
  end

  reset_sync ctrl_reset (.clk(clk), .arst_n(por_done), .rst_n(ctrl_rst_n));

  logic [N_DOMAINS-1:0] far_open_sync;
  sync_bit #(.WIDTH(N_DOMAINS)) open_sync (.clk(clk), .d(far_open), .q(far_open_sync));

  // One sequence per domain
  typedef enum logic [2:0] {POWER_UP, BLOCK, ASSERT, RELEASE, IDLE} state_e;

  for (genvar d = 0; d < N_DOMAINS; d++) begin : g_domain
    state_e        state;
    logic [CW-1:0] timer;
    logic          requested;

    always_ff @(posedge clk or negedge ctrl_rst_n) begin
      if (!ctrl_rst_n) begin
        state            <= POWER_UP;
        timer            <= '0;
        requested        <= 1'b0;
        far_hold[d]      <= 1'b1;
        domain_arst_n[d] <= 1'b0;
        in_reset[d]      <= 1'b1;
      end else begin
        timer <= timer + 1'b1;
        if (reset_req[d]) requested <= 1'b1;

        case (state)
          // Hold every domain until the PLLs lock
          POWER_UP: if (locked) begin
            state <= RELEASE;
            timer <= '0;
          end

          // Close the far sides and wait for them, or give up after a while
          // because a far clock may be stopped as well
          BLOCK: if (!far_open_sync[d] || timer == CW'(ACK_TIMEOUT)) begin
            domain_arst_n[d] <= 1'b0;
            state            <= ASSERT;
            timer            <= '0;
          end

          ASSERT: if (timer >= CW'(HOLD_CYCLES) && !fault_rst[d] && locked) begin
            domain_arst_n[d] <= 1'b1;
            state            <= RELEASE;
            timer            <= '0;
          end

          // Reopen the far sides once the domain has left reset
          RELEASE: begin
            domain_arst_n[d] <= 1'b1;
            if (timer == CW'(SETTLE_CYCLES)) begin
              far_hold[d] <= 1'b0;
              in_reset[d] <= 1'b0;
              state       <= IDLE;
            end
          end

          default: if (requested || reset_req[d] || fault_rst[d] || !locked) begin
            requested   <= 1'b0;
            far_hold[d] <= 1'b1;
            in_reset[d] <= 1'b1;
            state       <= BLOCK;
            timer       <= '0;
          end
        endcase
      end
    end
  end

endmodule
