// Sensor PHY placement probe
module phy_probe (
  input  logic       sensor_clk,
  input  logic [5:0] sensor_data,
  input  logic       sensor_sync,
  output logic [1:0] led
);
  logic sclk, sclk_div;
  logic [6:0][3:0] rx_bits;
  logic [6:0] cflag;
  logic [27:0] folded;
  sensor_phy phy (
    .sensor_clk, .sensor_data, .sensor_sync,
    .eclk_stop(1'b0), .cdiv_rst(1'b0), .sclk, .sclk_div,
    .dly_loadn('1), .dly_move('0), .dly_direction('0), .dly_cflag(cflag),
    .rx_bits
  );
  always_ff @(posedge sclk) folded <= rx_bits ^ {folded[26:0], folded[27]};
  always_ff @(posedge sclk) led <= {^folded, sclk_div ^ (^cflag)};
endmodule
