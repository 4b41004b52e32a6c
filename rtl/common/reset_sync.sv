// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // Power up asserted. Without a power-up value the output is undefined until
  // the first clock edge, and registers that are never reset (toggles and
  // Gray pointers) can take an unknown value at that edge and keep it.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '0;
  /* verilator lint_on PROCASSINIT */

  // Assert at once, release on the clock. The keep attribute stops Yosys
  // from merging two chains on one clock and reset, which some designs place
  // apart on purpose.
  (* keep *) always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};
  end

  assign rst_n = chain[STAGES-1];

endmodule
