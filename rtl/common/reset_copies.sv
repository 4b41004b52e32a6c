// Copies of a reset release, one flop per destination
//
// Every copy is asserted at once by arst_n and released on the clock edge
// after release_n is high, so all copies release in the same cycle. A reset
// net from one flop to loads spread over the die limits the clock on its
// longest route; with one copy per destination the placer puts each copy
// beside the cells that it resets. Copy c is active high where ACTIVE_HIGH[c]
// is set, so that no inverter sits between the flop and its far loads.
//
// Yosys merges flops with equal inputs even under a keep attribute, unless
// each flop has a block of its own with the attribute, so each copy is
// written in a block of its own. scripts/check_copies.py checks after
// synthesis that the copies of the image remain apart.
module reset_copies #(
  parameter int                COPIES      = 2,
  parameter logic [COPIES-1:0] ACTIVE_HIGH = '0
) (
  input  logic              clk,
  input  logic              arst_n,     // asserts every copy at once
  input  logic              release_n,  // synchronous to clk; high releases
  output logic [COPIES-1:0] rst         // copy c, asserted high where ACTIVE_HIGH[c]
);

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    /* verilator lint_off PROCASSINIT */  // power up asserted
    logic copy = ACTIVE_HIGH[c];
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) copy <= ACTIVE_HIGH[c];
      else         copy <= release_n ^ ACTIVE_HIGH[c];
    end

    assign rst[c] = copy;
  end

endmodule
