// ECP5 MULT18X18D model for the netlist
`timescale 1ps / 1ps

/* verilator lint_off DECLFILENAME */
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter GSR              = "ENABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10,
  input  logic A9, A8, A7, A6, A5, A4, A3, A2,
  input  logic A1, A0, B17, B16, B15, B14, B13, B12,
  input  logic B11, B10, B9, B8, B7, B6, B5, B4,
  input  logic B3, B2, B1, B0, C17, C16, C15, C14,
  input  logic C13, C12, C11, C10, C9, C8, C7, C6,
  input  logic C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB,
  input  logic SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2,
  input  logic CE1, CE0, RST3, RST2, RST1, RST0, SRIA17, SRIA16,
  input  logic SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
  input  logic SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  logic SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10,
  input  logic SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2,
  input  logic SRIB1, SRIB0,
  output logic SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10,
  output logic SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2,
  output logic SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12,
  output logic SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4,
  output logic SROB3, SROB2, SROB1, SROB0, ROA17, ROA16, ROA15, ROA14,
  output logic ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6,
  output logic ROA5, ROA4, ROA3, ROA2, ROA1, ROA0, ROB17, ROB16,
  output logic ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
  output logic ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output logic ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10,
  output logic ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2,
  output logic ROC1, ROC0, P35, P34, P33, P32, P31, P30,
  output logic P29, P28, P27, P26, P25, P24, P23, P22,
  output logic P21, P20, P19, P18, P17, P16, P15, P14,
  output logic P13, P12, P11, P10, P9, P8, P7, P6,
  output logic P5, P4, P3, P2, P1, P0, SIGNEDP
);
  // Every register stage is either bypassed or clocked by CLK0, which is all
  // that synthesis and crosstalk_mult use. Clock enables and resets are not
  // modelled.
  initial if (REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0" ||
              REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0" ||
              REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0" ||
              REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0")
    $fatal(1, "MULT18X18D model supports registers on CLK0 only");

  logic [17:0] a_in, b_in, a_reg, b_reg, a_use, b_use;
  logic        sa_reg, sb_reg, sa_use, sb_use;
  logic [35:0] product, pipe_reg, pipe_use, out_reg;

  assign a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  always @(posedge CLK0) begin
    a_reg    <= a_in;
    b_reg    <= b_in;
    sa_reg   <= SIGNEDA;
    sb_reg   <= SIGNEDB;
    pipe_reg <= product;
    out_reg  <= pipe_use;
  end

  assign a_use  = (REG_INPUTA_CLK == "NONE") ? a_in : a_reg;
  assign sa_use = (REG_INPUTA_CLK == "NONE") ? SIGNEDA : sa_reg;
  assign b_use  = (REG_INPUTB_CLK == "NONE") ? b_in : b_reg;
  assign sb_use = (REG_INPUTB_CLK == "NONE") ? SIGNEDB : sb_reg;

  // extend each operand by its own sign mode
  always_comb begin
    logic signed [36:0] a_ext, b_ext;
    a_ext   = sa_use ? 37'(signed'(a_use)) : 37'({1'b0, a_use});
    b_ext   = sb_use ? 37'(signed'(b_use)) : 37'({1'b0, b_use});
    product = 36'(a_ext * b_ext);
  end

  assign pipe_use = (REG_PIPELINE_CLK == "NONE") ? product : pipe_reg;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0}
    = (REG_OUTPUT_CLK == "NONE") ? pipe_use : out_reg;
  assign SIGNEDP = sa_use | sb_use;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = '0;
endmodule
/* verilator lint_on DECLFILENAME */
