// ECP5 primitive models for simulation
`timescale 1ps / 1ps

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  // take STOP while the clock is low so that the output never gets a runt pulse
  logic stopped = 1'b0;
  always @(negedge ECLKI) stopped <= STOP;
  assign ECLKO = ECLKI && !stopped;
endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  initial if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV 2.0 only");

  // A testbench sets restart_delay to 1 (or +clkdivf_restart_delay=1) to bring
  // the divided clock back in its other phase after the next reset.
  int   restart_delay = 0;
  int   held = 0;
  logic divided = 1'b0;

  initial void'($value$plusargs("clkdivf_restart_delay=%d", restart_delay));

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      divided <= 1'b0;
      held    <= restart_delay;
    end else if (held > 0) begin
      held <= held - 1;
    end else begin
      divided <= !divided;
    end
  assign CDIVX = divided;

  wire unused = ALIGNWD;
endmodule

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  localparam int STEP_PS = 25;
  localparam int MAX_TAP = 127;

  initial if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYF model supports DEL_MODE USER_DEFINED only");

  int   tap = DEL_VALUE;
  logic down = 1'b0;

  // step on the falling edge of MOVE, in the direction sampled with it
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN) begin
      tap  = DEL_VALUE;
      down = 1'b0;
    end else begin
      down = DIRECTION;
      if (!DIRECTION && tap < MAX_TAP) tap = tap + 1;
      if (DIRECTION && tap > 0)        tap = tap - 1;
    end
  end

  // flag the end of the range in the direction of the last move
  assign CFLAG = (!down && tap == MAX_TAP) || (down && tap == 0);

  // Delay every change on its own, because the line can hold two bits at the
  // larger taps. Icarus lacks automatic variables in a fork, so it schedules
  // each change with a delayed nonblocking assignment, which it keeps whole.
  initial Z = 1'b0;
`ifdef __ICARUS__
  always @(A) Z <= #(tap * STEP_PS) A;
`else
  always @(A)
    fork
      automatic logic value = A;
      automatic int   delay = tap * STEP_PS;
      #(delay) Z = value;
    join_none
`endif
endmodule

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);
  // A bit that changed within the window around its sampling edge comes out random.
  // A testbench sets window_ps to 0 for a link without jitter.
  int window_ps = 100;

  time        last_change = 0;
  logic [3:0] shift = '0;

  // Name both edges, because with a plain @(D) the simulator treats the block
  // as combinational and never updates the time.
  always @(posedge D or negedge D) last_change = $time;

  task automatic sample();
    time  edge_time;
    logic value;
    edge_time = $time;
    value     = D;
    #(window_ps);
    if (last_change + window_ps > edge_time && last_change != 0) value = 1'($urandom);
    shift = {shift[2:0], value};
  endtask

  always @(posedge ECLK) sample();
  always @(negedge ECLK) sample();

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= '0;
    else     {Q0, Q1, Q2, Q3} <= shift;

  wire unused = ALIGNWD;
endmodule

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
  // that dsp_mult and the multipliers inferred by synthesis use. Clock
  // enables and resets are not modelled.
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

module PDPW16KD #(
  parameter DATA_WIDTH_W = 36,
  parameter DATA_WIDTH_R = 36,
  parameter REGMODE = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter CSDECODE_W = "0b000",
  parameter CSDECODE_R = "0b000",
  parameter GSR = "ENABLED"
) (
  input  logic DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28,
  input  logic DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20,
  input  logic DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
  input  logic DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4,
  input  logic DI3, DI2, DI1, DI0, ADW8, ADW7, ADW6, ADW5,
  input  logic ADW4, ADW3, ADW2, ADW1, ADW0, BE3, BE2, BE1,
  input  logic BE0, CEW, CLKW, CSW2, CSW1, CSW0, ADR13, ADR12,
  input  logic ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4,
  input  logic ADR3, ADR2, ADR1, ADR0, CER, OCER, CLKR, CSR2,
  input  logic CSR1, CSR0, RST,
  output logic DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28,
  output logic DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20,
  output logic DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
  output logic DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4,
  output logic DO3, DO2, DO1, DO0
);
  // only the 36-bit configuration with the output register is modelled
  initial if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36 || REGMODE != "OUTREG")
    $fatal(1, "PDPW16KD model supports 36-bit ports with the output register only");

  logic [35:0] memory [512];
  logic [35:0] latch, out_reg;
  logic [8:0]  write_addr, read_addr;
  logic [35:0] write_data;

  assign write_addr = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  assign read_addr  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  assign write_data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};

  // a read in the cycle of a write to the same word returns the old word
  always @(posedge CLKW) if (CEW) memory[write_addr] <= write_data;
  always @(posedge CLKR) begin
    if (CER)  latch   <= memory[read_addr];
    if (OCER) out_reg <= latch;
  end

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = out_reg;
endmodule
