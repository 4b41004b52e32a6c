// RGMII receive pins
module rgmii_rx_pins (
  input  logic       clk,
  input  logic       rst,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [7:0] rxd,
  output logic       rx_dv,
  output logic       rx_er
);

  logic [3:0] rise_data, fall_data, rxd_delayed;
  logic       rise_ctl, fall_ctl, ctl_delayed;

  // Delay every input to the clock's centre. The receive clock reaches the
  // IDDRX1F cells through the primary clock network, so without the delay
  // the data arrives a whole network delay ahead of its clock.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rxd
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) data_delay (
      .A (rgmii_rxd[bit_index]),
      .Z (rxd_delayed[bit_index])
    );

    // low nibble on the rising edge, high nibble on the falling edge
    IDDRX1F data_ddr (
      .D    (rxd_delayed[bit_index]),
      .SCLK (clk),
      .RST  (rst),
      .Q0   (rise_data[bit_index]),
      .Q1   (fall_data[bit_index])
    );
  end

  DELAYG #(.DEL_MODE("SCLK_CENTERED")) control_delay (
    .A (rgmii_rx_ctl),
    .Z (ctl_delayed)
  );

  // RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
  IDDRX1F control_ddr (
    .D    (ctl_delayed),
    .SCLK (clk),
    .RST  (rst),
    .Q0   (rise_ctl),
    .Q1   (fall_ctl)
  );

  // Register the pair once in the fabric, so the MAC's first decode sees a
  // flop beside it rather than the I/O cell at the die edge
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rxd   <= '0;
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rxd   <= {fall_data, rise_data};
      rx_dv <= rise_ctl;
      rx_er <= rise_ctl ^ fall_ctl;
    end
  end

endmodule
