// SDRAM relay stages
module sdram_relay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 0
) (
  /* verilator lint_off UNUSEDSIGNAL */
  // No stage uses the clock when DEPTH is 0.
  input  logic             clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [DEPTH + 1];
  assign stage[0] = in;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      sdram_bit_reg bit_reg (.clk(clk), .d(stage[s][i]), .q(stage[s+1][i]));
    end
  end

  assign out = stage[DEPTH];

endmodule
