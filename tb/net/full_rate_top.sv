// Full-rate network harness
module full_rate_top (
  input  logic              clk_sensor,
  input  logic              rst_sensor,
  input  logic              clk_eth,
  input  logic              clk_eth90,
  input  logic              rst_eth,

  input  logic              tap_valid,
  input  logic [17:0]       tap_well,
  input  logic              tap_frame_start,
  input  logic [23:0]       tap_raw,
  input  logic              lb_req,
  input  logic              lb_we,
  input  logic [15:0]       lb_addr,
  input  logic [31:0]       lb_wdata,
  output logic              lb_ack,
  output logic [31:0]       lb_rdata,

  input  logic [1:0]        rec_valid,
  output logic [1:0]        rec_ready,
  input  logic [1:0][127:0] rec_data,

  input  logic              status_valid,
  output logic              status_ready,
  input  logic [31:0]       status_data,
  input  logic              status_first,
  input  logic              status_last,

  input  logic [15:0]       cfg_flush_us,
  output logic [31:0]       sequence_number,
  output logic              trace_fifo_full,

  output logic              rgmii_txc,
  output logic              rgmii_tx_ctl,
  output logic [3:0]        rgmii_txd
);

  localparam logic [47:0] SRC_MAC  = 48'h02_50_43_00_00_01;
  localparam logic [47:0] DST_MAC  = 48'h02_50_43_00_00_02;
  localparam logic [31:0] SRC_IP   = 32'hC0A8_0A02;
  localparam logic [31:0] DST_IP   = 32'hC0A8_0A01;
  localparam logic [15:0] SRC_PORT = 16'd20547;
  localparam logic [15:0] DST_PORT = 16'd20548;

  // Trace capture on the sensor clock
  logic        trace_valid, trace_ready, trace_first, trace_last;
  logic        trace_wr_open, trace_rd_open;
  logic [31:0] trace_data;

  trace_capture trace (
    .clk(clk_sensor), .rst(rst_sensor),
    .tap_valid, .tap_well, .tap_frame_start, .tap_raw,
    .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata,
    .out_valid(trace_valid), .out_ready(trace_ready), .out_data(trace_data),
    .out_first(trace_first), .out_last(trace_last), .out_open(trace_wr_open)
  );

  assign trace_fifo_full = trace_valid && !trace_ready;

  // Trace crossing, built as in the top level
  logic        eth_trace_valid, eth_trace_ready;
  logic [33:0] eth_trace_word;

  async_fifo #(.WIDTH(34), .DEPTH(1024), .WRITE_SLICE(1'b1), .READ_REG(1'b1)) trace_fifo (
    .wr_clk(clk_sensor), .wr_rst_n(!rst_sensor), .wr_hold(1'b0),
    .wr_valid(trace_valid), .wr_ready(trace_ready), .wr_data({trace_first, trace_last, trace_data}),
    .wr_open(trace_wr_open),
    .rd_clk(clk_eth), .rd_rst_n(!rst_eth), .rd_hold(1'b0),
    .rd_valid(eth_trace_valid), .rd_ready(eth_trace_ready), .rd_data(eth_trace_word),
    .rd_open(trace_rd_open)
  );

  // Packetizer, framer, MAC and pins
  logic unused_lb_ack;
  logic [31:0] unused_lb_rdata;
  logic unused_mdc, unused_mdio_o, unused_mdio_oe, unused_phy_rst_n;

  net_top network (
    .clk_eth, .clk_eth90, .rst_eth,
    .rec_valid, .rec_ready, .rec_data, .rec_lost(2'b00),
    .trace_valid(eth_trace_valid), .trace_ready(eth_trace_ready), .trace_data(eth_trace_word[31:0]),
    .trace_first(eth_trace_word[33]), .trace_last(eth_trace_word[32]),
    .status_valid, .status_ready, .status_data, .status_first, .status_last,
    .cfg_enable(1'b1),
    .cfg_src_mac(SRC_MAC), .cfg_dst_mac(DST_MAC), .cfg_src_ip(SRC_IP), .cfg_dst_ip(DST_IP),
    .cfg_src_port(SRC_PORT), .cfg_dst_port(DST_PORT), .cfg_flush_us,
    .sequence_number, .run_enable(1'b0),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .eth_lb_req(1'b0), .eth_lb_we(1'b0), .eth_lb_addr(16'h0), .eth_lb_wdata(32'h0), .eth_lb_ack(), .eth_lb_rdata(),
    .rx_hold(1'b0), .rx_open(), .eth_hold(1'b0), .eth_open(),
    .clk_rx(1'b0), .rst_rx(1'b1), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0), .rx_activity(),
    .clk_ctrl(1'b0), .rst_ctrl(1'b1),
    .lb_req(1'b0), .lb_we(1'b0), .lb_addr(16'h0), .lb_wdata(32'h0),
    .lb_ack(unused_lb_ack), .lb_rdata(unused_lb_rdata),
    .phy_mdc(unused_mdc), .phy_mdio_o(unused_mdio_o), .phy_mdio_oe(unused_mdio_oe),
    .phy_mdio_i(1'b1), .phy_rst_n(unused_phy_rst_n)
  );

endmodule
