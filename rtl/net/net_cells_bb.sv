// ECP5 DDR output cell declaration for synthesis
// Declared as a black box so that read_slang alone can elaborate rgmii_tx.
// Simulation uses the model in tb/models instead.
`ifdef SYNTHESIS
(* blackbox *)
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
endmodule
`endif
