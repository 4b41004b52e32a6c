// RGMII receive pins for out-of-context runs
// The IDDRX1F and DELAYG cells need I/O sites, which an out-of-context run
// does not have, so each pin is taken into a fabric flop on the rx clock.
module rgmii_rx_pins (
  input  logic       clk,
  input  logic       rst,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [7:0] rxd,
  output logic       rx_dv,
  output logic       rx_er
);

  logic [3:0] pin_data;
  logic       pin_ctl;

  always_ff @(posedge clk) begin
    pin_data <= rgmii_rxd;
    pin_ctl  <= rgmii_rx_ctl;
  end

  // keep the fabric register of the real pin module
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rxd   <= '0;
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rxd   <= {rgmii_rxd, pin_data};
      rx_dv <= pin_ctl;
      rx_er <= pin_ctl ^ rgmii_rx_ctl;
    end
  end

endmodule
