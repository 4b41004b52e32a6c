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
  parameter int LOCK_CYCLES = 64,
  parameter real STEADY_PPM = 1000.0
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // The input period is the mean over the last WINDOW reference periods, so
  // the 1 ps time step adds well under one ppm to the output frequency.
  localparam int WINDOW = 64;

  real    input_ps = INPUT_PERIOD_PS;
  real    vco_ps = INPUT_PERIOD_PS * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  real    edges_ps [WINDOW];
  real    last_ps = -1.0;
  int     edges_seen = 0;
  int     steady = 0;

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

  // Measure the reference. A period that differs from the mean by more than
  // STEADY_PPM drops the lock, and LOCK_CYCLES steady periods in a row with
  // a full window regain it, so a slow drift is followed without a relock.
  always @(posedge CLKI) begin
    real now_ps, period_ps;
    now_ps = $realtime;
    if (last_ps >= 0.0) begin
      period_ps = now_ps - last_ps;
      if (period_ps > input_ps * (1.0 + 1.0e-6 * STEADY_PPM) + 1.0 ||
          period_ps < input_ps * (1.0 - 1.0e-6 * STEADY_PPM) - 1.0)
        steady = 0;
      else if (steady < LOCK_CYCLES)
        steady = steady + 1;
    end
    if (edges_seen >= WINDOW) begin
      input_ps = (now_ps - edges_ps[edges_seen % WINDOW]) / WINDOW;
      vco_ps   = input_ps * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    end
    edges_ps[edges_seen % WINDOW] = now_ps;
    edges_seen = edges_seen + 1;
    last_ps = now_ps;
    LOCK <= steady >= LOCK_CYCLES && edges_seen > WINDOW && !RST;
    INTLOCK <= LOCK;
  end

  // Place each output edge from a running sum of half periods, so the mean
  // frequency is exact although every edge lands on a whole picosecond
  initial begin
    real next_ps;
    next_ps = 0.0;
    forever begin
      next_ps = next_ps + vco_ps * CLKOP_DIV / 2.0;
      #(next_ps - $realtime);
      CLKOP = ~CLKOP;
    end
  end

  initial begin
    real next_ps;
    next_ps = vco_ps * ((CLKOS_CPHASE - (CLKOS_DIV - 1)) + CLKOS_FPHASE / 8.0);
    forever begin
      next_ps = next_ps + vco_ps * CLKOS_DIV / 2.0;
      #(next_ps - $realtime);
      CLKOS = ~CLKOS;
    end
  end

endmodule
