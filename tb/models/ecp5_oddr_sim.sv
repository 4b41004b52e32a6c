// ECP5 ODDRX1F behavioural model
/* verilator lint_off DECLFILENAME */
module ODDRX1F #(
  // kept for the primitive's interface, the model has no global reset
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic rise;
  logic fall;

  // Capture both bits on the rising edge, send D0 while SCLK is high and D1 while it is low
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      fall <= 1'b0;
    end else begin
      rise <= D0;
      fall <= D1;
    end
  end

  assign Q = SCLK ? rise : fall;

endmodule
/* verilator lint_on DECLFILENAME */
