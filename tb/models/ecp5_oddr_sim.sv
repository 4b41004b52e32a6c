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

// ECP5 IDDRX1F behavioural model
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise;
  logic fall;

  // Sample D on both edges and present the pair of one clock period on the
  // next rising edge, the rising-edge bit on Q0
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) rise <= 1'b0;
    else     rise <= D;
  end

  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) fall <= 1'b0;
    else     fall <= D;
  end

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end
  end

endmodule

// ECP5 DELAYG model, without delay
module DELAYG #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic A,
  output logic Z
);
  assign Z = A;
endmodule
/* verilator lint_on DECLFILENAME */
