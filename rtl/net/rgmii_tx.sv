// RGMII transmit pins
module rgmii_tx (
  input  logic       clk,
  input  logic       clk90,
  input  logic       rst,
  input  logic [7:0] txd,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // low nibble on the rising edge, high nibble on the falling edge
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_txd
    ODDRX1F data_ddr (
      .SCLK (clk),
      .RST  (rst),
      .D0   (txd[bit_index]),
      .D1   (txd[bit_index + 4]),
      .Q    (rgmii_txd[bit_index])
    );
  end

  // TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
  ODDRX1F control_ddr (
    .SCLK (clk),
    .RST  (rst),
    .D0   (tx_en),
    .D1   (tx_en ^ tx_er),
    .Q    (rgmii_tx_ctl)
  );

  // Forward the 90-degree clock through a DDR cell so that TXC leaves the
  // same kind of I/O register as the data. It is kept out of reset, so the
  // PHY sees a running clock while an eth reset cuts a frame.
  ODDRX1F clock_ddr (
    .SCLK (clk90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
