// Network transmit top
module net_top #(
  parameter int CLOCK_MHZ = 125
) (
  // eth domain
  input  logic              clk_eth,
  input  logic              clk_eth90,
  input  logic              rst_eth,

  input  logic [1:0]        rec_valid,
  output logic [1:0]        rec_ready,
  input  logic [1:0][127:0] rec_data,
  input  logic [1:0]        rec_lost,

  input  logic              trace_valid,
  output logic              trace_ready,
  input  logic [31:0]       trace_data,
  input  logic              trace_first,
  input  logic              trace_last,

  input  logic              status_valid,
  output logic              status_ready,
  input  logic [31:0]       status_data,
  input  logic              status_first,
  input  logic              status_last,

  input  logic              cfg_enable,
  input  logic [47:0]       cfg_src_mac,
  input  logic [47:0]       cfg_dst_mac,
  input  logic [31:0]       cfg_src_ip,
  input  logic [31:0]       cfg_dst_ip,
  input  logic [15:0]       cfg_src_port,
  input  logic [15:0]       cfg_dst_port,
  input  logic [15:0]       cfg_flush_us,
  output logic [31:0]       sequence_number,
  input  logic              run_enable,

  output logic              rgmii_txc,
  output logic              rgmii_tx_ctl,
  output logic [3:0]        rgmii_txd,

  // ctrl domain
  input  logic              clk_ctrl,
  input  logic              rst_ctrl,
  input  logic              lb_req,
  input  logic              lb_we,
  input  logic [15:0]       lb_addr,
  input  logic [31:0]       lb_wdata,
  output logic              lb_ack,
  output logic [31:0]       lb_rdata,

  output logic              phy_mdc,
  output logic              phy_mdio_o,
  output logic              phy_mdio_oe,
  input  logic              phy_mdio_i,
  output logic              phy_rst_n
);

  logic [7:0] txd;
  logic       tx_en;
  logic       run_active;

  // The loopback test is refused and aborted by a run, judged in eth
  sync_bit run_sync (.clk(clk_eth), .d(run_enable), .q(run_active));

  net_eth #(.CLOCK_MHZ(CLOCK_MHZ)) eth (
    .clk (clk_eth),
    .rst (rst_eth),
    .rec_valid, .rec_ready, .rec_data, .rec_lost,
    .trace_valid, .trace_ready, .trace_data, .trace_first, .trace_last,
    .status_valid, .status_ready, .status_data, .status_first, .status_last,
    .cfg_enable, .cfg_src_mac, .cfg_dst_mac, .cfg_src_ip, .cfg_dst_ip,
    .cfg_src_port, .cfg_dst_port, .cfg_flush_us, .run_active,
    .rxf_valid(1'b0), .rxf_data(8'h00), .rxf_first(1'b0), .rxf_last(1'b0), .rxf_error(2'b00),
    .pause_active(1'b0),
    .svc_lb_req(1'b0), .svc_lb_we(1'b0), .svc_lb_addr(6'h00), .svc_lb_wdata(32'h0),
    .svc_lb_ack(), .svc_lb_rdata(),
    .sequence_number, .txd, .tx_en
  );

  rgmii_tx rgmii (
    .clk   (clk_eth),
    .clk90 (clk_eth90),
    .rst   (rst_eth),
    .txd, .tx_en,
    .tx_er (1'b0),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  mdio_master mdio (
    .clk (clk_ctrl),
    .rst (rst_ctrl),
    .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata,
    .phy_mdc, .phy_mdio_o, .phy_mdio_oe, .phy_mdio_i, .phy_rst_n
  );

endmodule
