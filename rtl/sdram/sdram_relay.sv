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

  if (DEPTH == 0) begin : g_wire
    assign out = in;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= in;
      for (int i = 1; i < DEPTH; i++) stage[i] <= stage[i-1];
    end

    assign out = stage[DEPTH-1];
  end

endmodule
