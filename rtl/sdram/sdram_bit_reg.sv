// SDRAM single-bit register
module sdram_bit_reg #(
  /* verilator lint_off UNUSEDPARAM */
  // Simulation does not tell the kinds apart.
  parameter string CELL = "fabric"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Synthesis gets library flip-flops, which it never merges, so registers
  // that carry the same value to different pins stay apart. The I/O kinds
  // are packed into the I/O cell by nextpnr.
`ifdef SYNTHESIS
  if (CELL == "output") begin : g_output
    OFS1P3DX flop (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d), .Q(q));
  end else if (CELL == "input") begin : g_input
    IFS1P3DX flop (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d), .Q(q));
  end else begin : g_fabric
    FD1S3AX flop (.CK(clk), .D(d), .Q(q));
  end
`else
  always_ff @(posedge clk) q <= d;
`endif

endmodule
