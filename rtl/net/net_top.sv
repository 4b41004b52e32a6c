// Network top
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

  // window 10, eth domain
  input  logic              eth_lb_req,
  input  logic              eth_lb_we,
  input  logic [15:0]       eth_lb_addr,
  input  logic [31:0]       eth_lb_wdata,
  output logic              eth_lb_ack,
  output logic [31:0]       eth_lb_rdata,

  // receive crossing, for the reset sequencer
  input  logic              rx_hold,
  output logic              rx_open,
  input  logic              eth_hold,
  output logic              eth_open,

  // rx domain
  input  logic              clk_rx,
  input  logic              rst_rx,
  input  logic              rgmii_rx_ctl,
  input  logic [3:0]        rgmii_rxd,
  output logic [2:0]        rx_activity,
  output logic              link_down,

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

  // Take the crossing port's request through a register stage inside the
  // network, because the port's flops sit with the control unit and a route
  // from them through the split below into a register's enable did not fit
  // in an eth cycle. The port holds its words from the request to the
  // acknowledge and waits for the acknowledge, which comes a cycle later.
  logic        rst_receive, rst_transmit, rst_pins;
  logic        port_req;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge clk_eth or posedge rst_pins)
    if (rst_pins) port_req <= 1'b0;
    else          port_req <= eth_lb_req;

  always_ff @(posedge clk_eth) begin
    port_we    <= eth_lb_we;
    port_addr  <= eth_lb_addr[11:0];
    port_wdata <= eth_lb_wdata;
  end

  // Split window 10 by offset: receive registers below 0x040, service
  // registers up to 0x07F, and an empty answer above
  logic        rx_lb_req, svc_lb_req, none_lb_req;
  logic        rx_lb_ack, svc_lb_ack, none_lb_ack;
  logic [31:0] rx_lb_rdata, svc_lb_rdata;

  assign rx_lb_req   = port_req && port_addr[11:7] == '0 && !port_addr[6];
  assign svc_lb_req  = port_req && port_addr[11:7] == '0 &&  port_addr[6];
  assign none_lb_req = port_req && port_addr[11:7] != '0;

  // One copy of the reset for the receive path, one for the transmit path
  // and one for the pins and this level, each placed beside its unit

  reset_copies #(.COPIES(3), .ACTIVE_HIGH(3'b111)) release_tree (
    .clk(clk_eth), .arst_n(!rst_eth), .release_n(1'b1), .rst({rst_pins, rst_transmit, rst_receive})
  );

  always_ff @(posedge clk_eth or posedge rst_pins)
    if (rst_pins) none_lb_ack <= 1'b0;
    else         none_lb_ack <= none_lb_req;

  assign eth_lb_ack   = rx_lb_ack || svc_lb_ack || none_lb_ack;
  assign eth_lb_rdata = rx_lb_ack ? rx_lb_rdata : svc_lb_ack ? svc_lb_rdata : '0;

  // Take the settings through a register stage inside the network, because
  // the settings crossing's flops sit with the control unit, and a route
  // from them into the network's logic did not fit in an eth cycle. The
  // enable and the words are delayed together, by one cycle.
  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset of the words
  logic        enable_q;
  logic [47:0] src_mac_q = '0, dst_mac_q = '0;
  logic [31:0] src_ip_q = '0, dst_ip_q = '0;
  logic [15:0] src_port_q = '0, dst_port_q = '0, flush_us_q = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_eth or posedge rst_pins)
    if (rst_pins) enable_q <= 1'b0;
    else          enable_q <= cfg_enable;

  always_ff @(posedge clk_eth) begin
    src_mac_q  <= cfg_src_mac;
    dst_mac_q  <= cfg_dst_mac;
    src_ip_q   <= cfg_src_ip;
    dst_ip_q   <= cfg_dst_ip;
    src_port_q <= cfg_src_port;
    dst_port_q <= cfg_dst_port;
    flush_us_q <= cfg_flush_us;
  end

  // Receive path
  logic       rxf_valid, rxf_first, rxf_last, pause_active;
  logic [7:0] rxf_data;
  logic [1:0] rxf_error;

  net_rx receive (
    .clk_rx, .rst_rx, .rgmii_rx_ctl, .rgmii_rxd, .rx_activity,
    .clk_eth, .rst_eth(rst_receive), .cfg_src_mac(src_mac_q),
    .rxf_valid, .rxf_data, .rxf_first, .rxf_last, .rxf_error, .pause_active, .link_down,
    .lb_req (rx_lb_req), .lb_we (port_we), .lb_addr (port_addr[5:0]), .lb_wdata (port_wdata),
    .lb_ack (rx_lb_ack), .lb_rdata (rx_lb_rdata),
    .rx_hold, .rx_open, .eth_hold, .eth_open
  );

  net_eth #(.CLOCK_MHZ(CLOCK_MHZ)) eth (
    .clk (clk_eth),
    .rst (rst_transmit),
    .rec_valid, .rec_ready, .rec_data, .rec_lost,
    .trace_valid, .trace_ready, .trace_data, .trace_first, .trace_last,
    .status_valid, .status_ready, .status_data, .status_first, .status_last,
    .cfg_enable(enable_q), .cfg_src_mac(src_mac_q), .cfg_dst_mac(dst_mac_q),
    .cfg_src_ip(src_ip_q), .cfg_dst_ip(dst_ip_q), .cfg_src_port(src_port_q),
    .cfg_dst_port(dst_port_q), .cfg_flush_us(flush_us_q), .run_active,
    .rxf_valid, .rxf_data, .rxf_first, .rxf_last, .rxf_error, .pause_active,
    .svc_lb_req, .svc_lb_we (port_we), .svc_lb_addr (port_addr[5:0]), .svc_lb_wdata (port_wdata),
    .svc_lb_ack, .svc_lb_rdata,
    .sequence_number, .txd, .tx_en
  );

  // Window offsets are word offsets in the low twelve bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_window;
  assign unused_window = ^eth_lb_addr[15:12];
  /* verilator lint_on UNUSEDSIGNAL */

  rgmii_tx rgmii (
    .clk   (clk_eth),
    .clk90 (clk_eth90),
    .rst   (rst_pins),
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
