// Sensor LVDS input cells
module sensor_phy #(
  parameter int LANES = 7
) (
  input  logic                       sensor_clk,
  input  logic [5:0]                 sensor_data,
  input  logic                       sensor_sync,

  input  logic                       eclk_stop,
  input  logic                       cdiv_rst,
  output logic                       sclk,
  output logic                       sclk_div,

  input  logic [LANES-1:0]           dly_loadn,
  input  logic [LANES-1:0]           dly_move,
  input  logic [LANES-1:0]           dly_direction,
  output logic [LANES-1:0]           dly_cflag,

  output logic [LANES-1:0][3:0]      rx_bits
);

  logic eclk;
  logic [LANES-1:0] lane_pad;
  logic [LANES-1:0] lane_delayed;
  logic [LANES-1:0][3:0] lane_q;

  // edge clock and divided system clock
  ECLKSYNCB edge_sync (
    .ECLKI (sensor_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) system_div (
    .CLKI    (eclk),
    .RST     (cdiv_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // free-running monitor divider
  // It has no reset so that it starts counting again as soon as sclk returns.
  // The initial value is the flip-flop power-up value.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] monitor_count = '0;
  /* verilator lint_on PROCASSINIT */
  always_ff @(posedge sclk) monitor_count <= monitor_count + 5'd1;
  assign sclk_div = monitor_count[4];

  assign lane_pad = {sensor_sync, sensor_data};

  // per-lane delay and 1:4 gearbox
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
      .A         (lane_pad[l]),
      .LOADN     (dly_loadn[l]),
      .MOVE      (dly_move[l]),
      .DIRECTION (dly_direction[l]),
      .Z         (lane_delayed[l]),
      .CFLAG     (dly_cflag[l])
    );

    IDDRX2F gearbox (
      .D       (lane_delayed[l]),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (cdiv_rst),
      .ALIGNWD (1'b0),
      .Q0      (lane_q[l][3]),
      .Q1      (lane_q[l][2]),
      .Q2      (lane_q[l][1]),
      .Q3      (lane_q[l][0])
    );

    // register in fabric, earliest bit in bit 3
    always_ff @(posedge sclk) rx_bits[l] <= lane_q[l];
  end

endmodule
