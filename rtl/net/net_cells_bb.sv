// ECP5 DDR cell declarations for synthesis
// Declared as black boxes so that read_slang alone can elaborate rgmii_tx
// and rgmii_rx_pins.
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

(* blackbox *)
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
endmodule

(* blackbox *)
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
endmodule
`endif
