// Behavioural EHXPLLL for simulation
`timescale 1ps/1ps
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter real INPUT_PERIOD_PS = 20000.0,
  parameter int LOCK_CYCLES = 64
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // derive the VCO period from the nominal input period
  localparam real VCO_PS = INPUT_PERIOD_PS * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  localparam real OP_PS = VCO_PS * CLKOP_DIV;
  localparam real OS_PS = VCO_PS * CLKOS_DIV;
  localparam real OS_SHIFT_PS = VCO_PS * ((CLKOS_CPHASE - (CLKOS_DIV - 1)) + CLKOS_FPHASE / 8.0);

  int input_edges = 0;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    INTLOCK = 1'b0;
    REFCLK = 1'b0;
    CLKINTFB = 1'b0;
  end

  // count reference edges until lock
  always @(posedge CLKI) begin
    if (input_edges < LOCK_CYCLES) input_edges <= input_edges + 1;
    LOCK <= (input_edges >= LOCK_CYCLES - 1) && !RST;
    INTLOCK <= LOCK;
  end

  // free-running outputs
  initial forever #(OP_PS / 2.0) CLKOP = ~CLKOP;

  initial begin
    #(OS_SHIFT_PS);
    forever #(OS_PS / 2.0) CLKOS = ~CLKOS;
  end

endmodule
