// Control unit
module ctrl_core
  import pc_pkg::*;
  import ctrl_pkg::*;
#(
  parameter int TIMEOUT    = 24,
  parameter int POR_CYCLES = 256
) (
  input  logic                       clk,
  input  logic                       pll_locked,
  output logic                       ctrl_rst_n,

  // microcontroller
  input  logic                       mcu_sck,
  input  logic                       mcu_cs_n,
  input  logic                       mcu_mosi,
  output logic                       mcu_miso,
  output logic                       mcu_irq,

  // resets
  input  logic                       sensor_fault_rst,
  output logic [N_DOMAINS-1:0]       domain_arst_n,
  output logic [N_DOMAINS-1:0]       far_hold,
  input  logic [N_DOMAINS-1:0]       far_open,

  // control and status, ctrl domain
  output logic                       run_enable,
  output logic                       run_start,
  output logic                       trace_enable,
  input  logic [7:0]                 status_async,
  input  logic                       link_down,

  // unit windows
  input  logic [N_WINDOWS-1:0]       lb_clk,
  input  logic [N_WINDOWS-1:0]       lb_rst_n,
  output logic [N_WINDOWS-1:0]       lb_req,
  output logic [N_WINDOWS-1:0]       lb_we,
  output logic [N_WINDOWS-1:0][15:0] lb_addr,
  output logic [N_WINDOWS-1:0][31:0] lb_wdata,
  input  logic [N_WINDOWS-1:0]       lb_ack,
  input  logic [N_WINDOWS-1:0][31:0] lb_rdata,

  // Ethernet settings, eth domain
  input  logic                       eth_clk,
  input  logic                       eth_rst_n,
  output eth_settings_t              eth_settings,
  output logic                       eth_settings_loaded,

  // sensor settings, sensor domain, asked for at each frame start
  input  logic                       sensor_clk,
  input  logic                       sensor_rst_n,
  input  logic                       sensor_frame_start,
  output sensor_settings_t           sensor_settings,
  output logic                       sensor_settings_loaded,

  // detector parameter banks, det domain, and the bank index, sdram domain
  input  logic                       det_clk,
  input  logic [1:0][1:0]            bank_in_use,
  output det_params_t                params0,
  output det_params_t                params1,
  output logic                       det_bank,
  input  logic                       sdram_clk,
  output logic                       param_bank
);

  logic                 req, we, ack, err, unmapped;
  logic [15:0]          addr;
  logic [31:0]          wdata, rdata;
  logic                 rf_req, rf_we, rf_ack, rf_err, rf_unmapped;
  logic [11:0]          rf_addr;
  logic [31:0]          rf_wdata, rf_rdata;
  logic [N_WINDOWS-1:0] window_stuck;
  logic [N_DOMAINS-1:0] domain_reset_req, fault_rst, in_reset;

  eth_settings_t        eth_regs;
  sensor_settings_t     sensor_regs;
  det_params_t          det_shadow;
  logic                 eth_load, eth_busy, sensor_load, sensor_busy;
  logic                 det_apply, det_pending, det_bank_ctrl;

  // Resets
  always_comb begin
    fault_rst             = '0;
    fault_rst[DOM_SENSOR] = sensor_fault_rst;
  end

  // Reset the rx domain with every eth reset, because its crossing and its
  // copy of the own address are rebuilt from the eth side
  logic [N_DOMAINS-1:0] reset_req;

  always_comb begin
    reset_req         = domain_reset_req;
    reset_req[DOM_RX] = domain_reset_req[DOM_RX] || domain_reset_req[DOM_ETH];
  end

  reset_ctrl #(.N_DOMAINS(N_DOMAINS), .POR_CYCLES(POR_CYCLES)) resets (
    .clk, .pll_locked, .ctrl_rst_n,
    .reset_req, .fault_rst,
    .far_hold, .far_open, .domain_arst_n, .in_reset
  );

  // Register access path
  spi_slave spi (
    .clk, .rst_n(ctrl_rst_n),
    .sck(mcu_sck), .cs_n(mcu_cs_n), .mosi(mcu_mosi), .miso(mcu_miso),
    .req, .we, .addr, .wdata, .ack, .rdata, .err, .unmapped
  );

  regbus #(.TIMEOUT(TIMEOUT)) bus (
    .clk, .rst_n(ctrl_rst_n),
    .req, .we, .addr, .wdata, .ack, .rdata, .err, .unmapped,
    .rf_req, .rf_we, .rf_addr, .rf_wdata, .rf_ack, .rf_rdata, .rf_err, .rf_unmapped,
    .lb_clk, .lb_rst_n, .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata,
    .window_stuck
  );

  regfile registers (
    .clk, .rst_n(ctrl_rst_n),
    .req(rf_req), .we(rf_we), .addr(rf_addr), .wdata(rf_wdata),
    .ack(rf_ack), .rdata(rf_rdata), .err(rf_err), .unmapped(rf_unmapped),
    .run_enable, .run_start, .trace_enable, .domain_reset_req,
    .status_async, .link_down_async(link_down), .domain_in_reset(in_reset), .window_stuck(16'(window_stuck)), .mcu_irq,
    .eth_settings(eth_regs), .eth_load, .eth_busy,
    .sensor_settings(sensor_regs), .sensor_load, .sensor_busy,
    .det_shadow, .det_apply, .det_pending, .det_bank(det_bank_ctrl)
  );

  // Settings crossings
  settings_xfer #(.WIDTH(ETH_SETTINGS_W), .PUSH(1'b1)) eth_xfer (
    .src_clk(clk), .src_rst_n(ctrl_rst_n), .src_settings(eth_regs),
    .src_load(eth_load), .src_busy(eth_busy),
    .dst_clk(eth_clk), .dst_rst_n(eth_rst_n), .dst_take(1'b0),
    .dst_settings(eth_settings), .dst_loaded(eth_settings_loaded)
  );

  settings_xfer #(.WIDTH(SENSOR_SETTINGS_W), .PUSH(1'b1)) sensor_xfer (
    .src_clk(clk), .src_rst_n(ctrl_rst_n), .src_settings(sensor_regs),
    .src_load(sensor_load), .src_busy(sensor_busy),
    .dst_clk(sensor_clk), .dst_rst_n(sensor_rst_n), .dst_take(sensor_frame_start),
    .dst_settings(sensor_settings), .dst_loaded(sensor_settings_loaded)
  );

  det_param_xfer det_xfer (
    .clk, .rst_n(ctrl_rst_n), .shadow(det_shadow), .apply(det_apply),
    .pending(det_pending), .bank_ctrl(det_bank_ctrl),
    .det_clk, .bank_in_use, .params0, .params1, .det_bank,
    .sdram_clk, .param_bank
  );

endmodule
