// Eth domain of the image
module eth_domain
  import ctrl_pkg::*;
(
  input  logic                 clk_eth,
  input  logic                 eth_arst_n,

  // far sides of the crossings
  input  logic                 clk_det,
  input  logic                 det_rst_n,
  input  logic                 clk_sdram,
  input  logic                 sdram_rst_n,
  input  logic                 sclk,
  input  logic                 sensor_rst_n,
  input  logic                 clk_ctrl,
  input  logic                 ctrl_rst_n,
  input  logic [N_DOMAINS-1:0] far_hold,
  output logic [N_DOMAINS-1:0] far_open,

  input  logic [1:0]           rec_valid,
  output logic [1:0]           rec_ready,
  input  logic [1:0][127:0]    rec_data,

  input  logic                 status_valid,
  output logic                 status_ready,
  input  logic [33:0]          status_word,

  input  logic                 trace_valid,
  output logic                 trace_ready,
  input  logic [33:0]          trace_word,

  // receive stream, PAUSE state and service bus, eth side
  input  logic                 rxf_valid,
  input  logic [7:0]           rxf_data,
  input  logic                 rxf_first,
  input  logic                 rxf_last,
  input  logic [1:0]           rxf_error,
  input  logic                 pause_active,
  input  logic                 svc_lb_req,
  input  logic                 svc_lb_we,
  input  logic [5:0]           svc_lb_addr,
  input  logic [31:0]          svc_lb_wdata,
  output logic                 svc_lb_ack,
  output logic [31:0]          svc_lb_rdata,
  input  logic                 run_enable,

  input  eth_settings_t        settings,
  input  logic                 settings_load,
  output logic                 settings_busy,

  // The ODDRX1F cells of rgmii_tx need I/O sites, which an out-of-context
  // run does not have, so the wrapper ends at their inputs
  output logic [7:0]           txd,
  output logic                 tx_en
);

  logic eth_rst_n;

  reset_sync eth_reset (.clk(clk_eth), .arst_n(eth_arst_n), .rst_n(eth_rst_n));

  // Settings crossing
  eth_settings_t eth_settings;
  logic          eth_settings_loaded;

  settings_xfer #(.WIDTH(ETH_SETTINGS_W), .PUSH(1'b1)) eth_xfer (
    .src_clk(clk_ctrl), .src_rst_n(ctrl_rst_n), .src_settings(settings),
    .src_load(settings_load), .src_busy(settings_busy),
    .dst_clk(clk_eth), .dst_rst_n(eth_rst_n), .dst_take(1'b0),
    .dst_settings(eth_settings), .dst_loaded(eth_settings_loaded)
  );

  // Trace crossing, sensor to eth
  logic        eth_trace_valid, eth_trace_ready;
  logic [33:0] eth_trace_word;
  logic        trace_wr_open, trace_rd_open;

  async_fifo #(.WIDTH(34), .DEPTH(1024), .WRITE_SLICE(1'b1), .READ_REG(1'b1)) trace_fifo (
    .wr_clk(sclk), .wr_rst_n(sensor_rst_n), .wr_hold(far_hold[DOM_ETH]),
    .wr_valid(trace_valid), .wr_ready(trace_ready), .wr_data(trace_word), .wr_open(trace_wr_open),
    .rd_clk(clk_eth), .rd_rst_n(eth_rst_n), .rd_hold(far_hold[DOM_SENSOR]),
    .rd_valid(eth_trace_valid), .rd_ready(eth_trace_ready), .rd_data(eth_trace_word),
    .rd_open(trace_rd_open)
  );

  // Status crossing, sdram to eth
  logic        eth_status_valid, eth_status_ready;
  logic [33:0] eth_status_word;
  logic        status_wr_open, status_rd_open;

  async_fifo #(.WIDTH(34), .DEPTH(64), .READ_REG(1'b1)) status_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(sdram_rst_n), .wr_hold(far_hold[DOM_ETH]),
    .wr_valid(status_valid), .wr_ready(status_ready), .wr_data(status_word), .wr_open(status_wr_open),
    .rd_clk(clk_eth), .rd_rst_n(eth_rst_n), .rd_hold(far_hold[DOM_SDRAM]),
    .rd_valid(eth_status_valid), .rd_ready(eth_status_ready), .rd_data(eth_status_word),
    .rd_open(status_rd_open)
  );

  // Record crossings, det to eth
  logic [1:0]        eth_rec_valid, eth_rec_ready;
  logic [1:0][127:0] eth_rec_data;
  logic [1:0]        rec_wr_open, rec_rd_open;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    async_fifo #(.WIDTH(128), .DEPTH(512), .READ_REG(1'b1)) record_fifo (
      .wr_clk(clk_det), .wr_rst_n(det_rst_n), .wr_hold(far_hold[DOM_ETH]),
      .wr_valid(rec_valid[lane]), .wr_ready(rec_ready[lane]), .wr_data(rec_data[lane]),
      .wr_open(rec_wr_open[lane]),
      .rd_clk(clk_eth), .rd_rst_n(eth_rst_n), .rd_hold(far_hold[DOM_DET]),
      .rd_valid(eth_rec_valid[lane]), .rd_ready(eth_rec_ready[lane]), .rd_data(eth_rec_data[lane]),
      .rd_open(rec_rd_open[lane])
    );
  end

  assign far_open[DOM_SENSOR] = trace_rd_open;
  assign far_open[DOM_SDRAM]  = status_rd_open;
  assign far_open[DOM_ETH]    = trace_wr_open | status_wr_open | (|rec_wr_open);
  assign far_open[DOM_DET]    = |rec_rd_open;
  assign far_open[DOM_RX]     = 1'b0;

  // Run state for the loopback test
  logic run_active;

  sync_bit run_sync (.clk(clk_eth), .d(run_enable), .q(run_active));

  // Transmit path
  net_eth eth (
    .clk (clk_eth),
    .rst (!eth_rst_n),
    .rec_valid(eth_rec_valid), .rec_ready(eth_rec_ready), .rec_data(eth_rec_data), .rec_lost(2'b00),
    .trace_valid(eth_trace_valid), .trace_ready(eth_trace_ready), .trace_data(eth_trace_word[31:0]),
    .trace_first(eth_trace_word[33]), .trace_last(eth_trace_word[32]),
    .status_valid(eth_status_valid), .status_ready(eth_status_ready), .status_data(eth_status_word[31:0]),
    .status_first(eth_status_word[33]), .status_last(eth_status_word[32]),
    .cfg_enable(eth_settings.enable && eth_settings_loaded),
    .cfg_src_mac(eth_settings.src_mac), .cfg_dst_mac(eth_settings.dst_mac),
    .cfg_src_ip(eth_settings.src_ip), .cfg_dst_ip(eth_settings.dst_ip),
    .cfg_src_port(eth_settings.src_port), .cfg_dst_port(eth_settings.dst_port),
    .cfg_flush_us(eth_settings.flush_us), .run_active,
    .rxf_valid, .rxf_data, .rxf_first, .rxf_last, .rxf_error, .pause_active,
    .svc_lb_req, .svc_lb_we, .svc_lb_addr, .svc_lb_wdata, .svc_lb_ack, .svc_lb_rdata,
    .sequence_number(), .txd, .tx_en
  );

endmodule
