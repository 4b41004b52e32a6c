// Board clock generation
module clock_gen (
  input  logic clk50,
  output logic clk_sdram,
  output logic clk_eth,
  output logic clk_eth90,
  output logic clk_det,
  output logic sdram_locked,
  output logic eth_locked,
  output logic det_locked
);

  logic sdram_feedback;
  logic eth_feedback;
  logic det_feedback;

  // sdram: 50 / 3 * 8 = 133.33 MHz, VCO 800 MHz
  (* FREQUENCY_PIN_CLKI = "50" *)
  (* FREQUENCY_PIN_CLKOP = "133.333" *)
  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(8), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
  ) sdram_pll (
    .CLKI(clk50), .CLKFB(sdram_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sdram_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(sdram_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  assign clk_sdram = sdram_feedback;

  // eth: 50 / 2 * 5 = 125 MHz, VCO 500 MHz, TXC shifted by 90 degrees
  (* FREQUENCY_PIN_CLKI = "50" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) eth_pll (
    .CLKI(clk50), .CLKFB(eth_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_feedback), .CLKOS(clk_eth90), .CLKOS2(), .CLKOS3(),
    .LOCK(eth_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  assign clk_eth = eth_feedback;

  // det: 50 / 4 * 7 = 87.5 MHz, VCO 700 MHz
  (* FREQUENCY_PIN_CLKI = "50" *)
  (* FREQUENCY_PIN_CLKOP = "87.5" *)
  EHXPLLL #(
    .CLKI_DIV(4), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0)
  ) det_pll (
    .CLKI(clk50), .CLKFB(det_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(det_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(det_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  assign clk_det = det_feedback;

endmodule
