// Pulse-caller image top level
module top
  import pc_pkg::*;
  import ctrl_pkg::*;
#(
  parameter int COLS            = SENSOR_COLS,
  parameter int ROWS            = SENSOR_ROWS,
  parameter int SDRAM_INIT_WAIT = 26800,
  parameter int SDRAM_A_RELAY   = 1,
  parameter int SDRAM_B_RELAY   = 2,
  parameter int SDRAM_TEST_ROWS    = 8192,
  parameter int SDRAM_TEST_COLUMNS = 512,
  parameter int MONITOR_WINDOW  = 4096,
  parameter int MONITOR_MIN     = 365,
  parameter int MONITOR_MAX     = 403,
  parameter int POR_CYCLES      = 256
) (
  input  logic        clk50,

  // sensor tile
  input  logic        sensor_clk,
  input  logic [5:0]  sensor_data,
  input  logic        sensor_sync,
  output logic        sensor_rst_n,
  output logic        sensor_en,
  output logic        sensor_cfg_sck,
  output logic        sensor_cfg_mosi,
  input  logic        sensor_cfg_miso,
  output logic        sensor_cfg_cs_n,

  // SDRAM A
  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_addr,
  inout  wire  [31:0] sdram_a_dq,
  output logic [3:0]  sdram_a_dqm,

  // SDRAM B
  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  inout  wire  [31:0] sdram_b_dq,
  output logic [3:0]  sdram_b_dqm,

  // Ethernet PHY
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n,

  // microcontroller
  input  logic        mcu_sck,
  input  logic        mcu_cs_n,
  input  logic        mcu_mosi,
  output logic        mcu_miso,
  output logic        mcu_irq,
  output logic [1:0]  led
);

  localparam int LANES = 7;

  // Clocks
  logic clk_ctrl, clk_sdram, clk_eth, clk_eth90, clk_det, sclk, sclk_div;
  logic sdram_locked, eth_locked, det_locked;

  assign clk_ctrl = clk50;

  clock_gen clocks (
    .clk50, .clk_sdram, .clk_eth, .clk_eth90, .clk_det,
    .sdram_locked, .eth_locked, .det_locked
  );

  // Resets
  logic                 ctrl_rst_n;
  logic [N_DOMAINS-1:0] domain_arst_n;
  logic [N_DOMAINS-1:0] far_hold;
  logic [N_DOMAINS-1:0] far_open;
  logic                 sensor_rst_sync_n, eth_rst_n, det_rst_n, rx_rst_n;
  logic                 sensor_fault_rst;

  // The sensor and eth domains are released from one synchronizer each, with
  // one copy of the release per destination (reset_copies), so that each
  // copy can sit beside the unit that it resets. A single released reset
  // from between the units limited both clocks on its route across the die.
  // sensor_rst_sync_n and eth_rst_n are the copies of the register ports.
  localparam int SENSOR_PATH = 0, SENSOR_LINK_TEST = 1, SENSOR_CALIB = 2, SENSOR_TRACE = 3,
                 SENSOR_TRACE_FIFO = 4, SENSOR_CORNER_TURN = 5, SENSOR_PORTS = 6;
  // the record FIFOs of lanes 0 and 1 take copies 3 and 4
  localparam int ETH_NETWORK = 0, ETH_TRACE_FIFO = 1, ETH_STATUS_FIFO = 2, ETH_RECORD_FIFO = 3,
                 ETH_PORTS = 5;
  logic       sensor_release, eth_release;
  logic [6:0] sensor_rst;  // units 0 to 3 active high, the others active low
  logic [5:0] eth_rst;     // the network's copy active high, the others active low

  reset_sync sensor_reset (.clk(sclk), .arst_n(domain_arst_n[DOM_SENSOR]), .rst_n(sensor_release));
  reset_copies #(.COPIES(7), .ACTIVE_HIGH(7'b0001111)) sensor_release_tree (
    .clk(sclk), .arst_n(domain_arst_n[DOM_SENSOR]), .release_n(sensor_release), .rst(sensor_rst)
  );
  assign sensor_rst_sync_n = sensor_rst[SENSOR_PORTS];

  // The sdram domain is released by one synchronizer per device, inside the
  // corner turn next to that device's slice, because one released reset from
  // the middle of the die cannot reach both devices in an sdram cycle
  logic [1:0]      device_rst_n, controller_rst;
  logic [1:0][1:0] queue_rst_n;

  // mark the whole domain released, for the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic sdram_rst_n;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sdram_rst_n = &device_rst_n;
  reset_sync eth_reset    (.clk(clk_eth),   .arst_n(domain_arst_n[DOM_ETH]),    .rst_n(eth_release));
  reset_copies #(.COPIES(6), .ACTIVE_HIGH(6'b000001)) eth_release_tree (
    .clk(clk_eth), .arst_n(domain_arst_n[DOM_ETH]), .release_n(eth_release), .rst(eth_rst)
  );
  assign eth_rst_n = eth_rst[ETH_PORTS];
  reset_sync det_reset    (.clk(clk_det),   .arst_n(domain_arst_n[DOM_DET]),    .rst_n(det_rst_n));

  // The receive clock comes from the PHY and stops with the link, so the rx
  // domain can stay in reset until the PHY drives it again
  logic clk_rx;

  assign clk_rx = rgmii_rxc;

  reset_sync rx_reset     (.clk(clk_rx),    .arst_n(domain_arst_n[DOM_RX]),     .rst_n(rx_rst_n));

  // Register windows
  logic [N_WINDOWS-1:0]       lb_clk, lb_rst_n, lb_req, lb_we, lb_ack;
  logic [N_WINDOWS-1:0][15:0] lb_addr;
  logic [N_WINDOWS-1:0][31:0] lb_wdata, lb_rdata;

  assign lb_clk   = {clk_sdram, clk_eth, clk_det, clk_det, clk_ctrl, clk_ctrl, clk_ctrl, sclk, sclk, sclk, sclk, clk_ctrl};
  assign lb_rst_n = {sdram_rst_n, eth_rst_n, det_rst_n, det_rst_n, ctrl_rst_n, ctrl_rst_n, ctrl_rst_n,
                     sensor_rst_sync_n, sensor_rst_sync_n, sensor_rst_sync_n, sensor_rst_sync_n, ctrl_rst_n};

  // Control
  logic             run_enable, run_start, trace_enable;
  logic [7:0]       status_async;
  logic             link_down;
  eth_settings_t    eth_settings;
  sensor_settings_t sensor_settings;
  logic             eth_settings_loaded, sensor_settings_loaded;
  det_params_t      params0, params1;
  logic             det_bank, param_bank;
  logic [1:0][1:0]  bank_in_use;
  logic             raw_first;

  ctrl_core #(.POR_CYCLES(POR_CYCLES)) control (
    .clk(clk_ctrl), .pll_locked(sdram_locked && eth_locked && det_locked), .ctrl_rst_n,
    .mcu_sck, .mcu_cs_n, .mcu_mosi, .mcu_miso, .mcu_irq,
    .sensor_fault_rst, .domain_arst_n, .far_hold, .far_open,
    .run_enable, .run_start, .trace_enable, .status_async, .link_down,
    .lb_clk, .lb_rst_n, .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata,
    .eth_clk(clk_eth), .eth_rst_n, .eth_settings, .eth_settings_loaded,
    .sensor_clk(sclk), .sensor_rst_n(sensor_rst_sync_n), .sensor_frame_start(raw_first),
    .sensor_settings, .sensor_settings_loaded,
    .det_clk(clk_det), .bank_in_use, .params0, .params1, .det_bank,
    // The corner turn's planner takes the bank index in the ctrl domain
    .sdram_clk(clk_ctrl), .param_bank
  );

  // Sensor clocking and monitor
  logic                  eclk_stop, cdiv_rst;
  logic [LANES-1:0]      dly_loadn, dly_move, dly_direction;
  logic [LANES-1:0][3:0] rx_bits;
  logic [LANES-1:0][3:0] learned_slip, restore_slip;
  logic [LANES-1:0][1:0] learned_word, restore_word;
  logic [LANES-1:0][6:0] tap_value, learned_tap;
  logic [LANES-1:0][7:0] eye_width;
  logic [LANES-1:0][6:0] eye_centre;
  logic [LANES-1:0]      train_match;
  logic                  train_word, link_hold;
  logic [3:0]            rx_state;
  logic                  tap_load_toggle, tap_override, restore_en;
  logic                  rx_trained, rx_aligned, rx_sync_fault;
  logic                  rx_realigned;
  logic [LANES-2:0]      rx_realign_lanes;

  sensor_phy #(.LANES(LANES)) sensor_io (
    .sensor_clk, .sensor_data, .sensor_sync,
    .eclk_stop, .cdiv_rst, .sclk, .sclk_div,
    .dly_loadn, .dly_move, .dly_direction, .dly_cflag(),
    .rx_bits
  );

  sensor_ctrl #(.WINDOW(MONITOR_WINDOW), .COUNT_MIN(MONITOR_MIN), .COUNT_MAX(MONITOR_MAX)) sensor_monitor (
    .clk(clk_ctrl), .rst(!ctrl_rst_n),
    .sclk_div, .rx_sync_fault, .rx_trained, .rx_aligned,
    .rx_learned_slip(learned_slip), .rx_learned_word(learned_word),
    .rx_learned_tap(learned_tap), .rx_eye_width(eye_width), .rx_state,
    .rx_realigned, .rx_realign_lanes,
    .sensor_arst_n(domain_arst_n[DOM_SENSOR]),
    .sensor_rst_req(sensor_fault_rst), .eclk_stop, .cdiv_rst,
    .restore_en, .restore_slip, .restore_word, .tap_value, .tap_load_toggle, .tap_override,
    .lb_req(lb_req[0]), .lb_we(lb_we[0]), .lb_addr(lb_addr[0]), .lb_wdata(lb_wdata[0]),
    .lb_ack(lb_ack[0]), .lb_rdata(lb_rdata[0])
  );

  // Sensor data path
  logic                  pix_valid, pix_ready, pix_overflow;
  logic [33:0]           pix_data;
  logic                  raw_valid, cond_valid, cond_first;
  logic [23:0]           raw_data;
  logic [17:0]           raw_well;
  logic [15:0]           cond_data;
  logic                  calib_gap_request;

  sensor_datapath #(.COLS(COLS), .ROWS(ROWS)) sensor_path (
    .clk(sclk), .rst(sensor_rst[SENSOR_PATH]),
    .rx_bits, .dly_loadn, .dly_move, .dly_direction,
    .tap_value, .tap_load_toggle, .tap_override, .restore_en, .restore_slip, .restore_word,
    .k00(sensor_settings.k00), .k01(sensor_settings.k01),
    .k10(sensor_settings.k10), .k11(sensor_settings.k11),
    .scale_shift(sensor_settings.scale_shift),
    .learned_slip, .learned_word, .learned_tap, .eye_width, .eye_centre, .lane_locked(),
    .trained(rx_trained), .aligned(rx_aligned), .rx_state, .sync_fault(rx_sync_fault),
    .realigned(rx_realigned), .realign_lanes(rx_realign_lanes),
    .link_hold, .train_word, .train_match,
    .lb_req(lb_req[2]), .lb_we(lb_we[2]), .lb_addr(lb_addr[2]), .lb_wdata(lb_wdata[2]),
    .lb_ack(lb_ack[2]), .lb_rdata(lb_rdata[2]), .gap_request(calib_gap_request),
    .pix_valid, .pix_data, .pix_ready, .overflow(pix_overflow),
    .raw_valid, .raw_data, .raw_well, .raw_first,
    .cond_valid, .cond_data, .cond_well(), .cond_first
  );

  sensor_link_test link_test (
    .clk(sclk), .rst(sensor_rst[SENSOR_LINK_TEST]), .run_enable,
    .rx_state, .train_word, .train_match, .eye_width, .eye_centre, .link_hold,
    .lb_req(lb_req[1]), .lb_we(lb_we[1]), .lb_addr(lb_addr[1]), .lb_wdata(lb_wdata[1]),
    .lb_ack(lb_ack[1]), .lb_rdata(lb_rdata[1])
  );

  calib #(.COLS(COLS)) calibration (
    .clk(sclk), .rst(sensor_rst[SENSOR_CALIB]),
    .raw_valid, .raw_data, .raw_first, .cond_valid, .cond_data, .cond_first,
    .lb_req(lb_req[3]), .lb_we(lb_we[3]), .lb_addr(lb_addr[3]), .lb_wdata(lb_wdata[3]),
    .lb_ack(lb_ack[3]), .lb_rdata(lb_rdata[3]), .gap_request(calib_gap_request)
  );

  logic        trace_valid, trace_ready, trace_first, trace_last;
  logic        trace_wr_open, trace_rd_open;
  logic [31:0] trace_data;
  logic        trace_enable_sensor;

  sync_bit trace_enable_sync (.clk(sclk), .d(trace_enable), .q(trace_enable_sensor));

  trace_capture trace (
    .clk(sclk), .rst(sensor_rst[SENSOR_TRACE]),
    .tap_valid(raw_valid && trace_enable_sensor), .tap_well(raw_well),
    .tap_frame_start(raw_first), .tap_raw(raw_data),
    .lb_req(lb_req[4]), .lb_we(lb_we[4]), .lb_addr(lb_addr[4]), .lb_wdata(lb_wdata[4]),
    .lb_ack(lb_ack[4]), .lb_rdata(lb_rdata[4]),
    .out_valid(trace_valid), .out_ready(trace_ready), .out_data(trace_data),
    .out_first(trace_first), .out_last(trace_last), .out_open(trace_wr_open)
  );

  // Trace crossing, sensor to eth. The sensor-side writer takes a ready from
  // a flop (WRITE_SLICE), because its tap logic must not wait for the FIFO's
  // flags. The eth side uses the block RAM's output register and a read queue
  // (READ_REG), because the network unit sits far from those RAMs, its ready
  // must not steer their flops, and the RAM's clock-to-out alone takes most of
  // an eth cycle at the out-of-context target.
  logic        eth_trace_valid, eth_trace_ready;
  logic [33:0] eth_trace_word;

  async_fifo #(.WIDTH(34), .DEPTH(1024), .WRITE_SLICE(1'b1), .READ_REG(1'b1)) trace_fifo (
    .wr_clk(sclk), .wr_rst_n(sensor_rst[SENSOR_TRACE_FIFO]), .wr_hold(far_hold[DOM_ETH]),
    .wr_valid(trace_valid), .wr_ready(trace_ready), .wr_data({trace_first, trace_last, trace_data}),
    .wr_open(trace_wr_open),
    .rd_clk(clk_eth), .rd_rst_n(eth_rst[ETH_TRACE_FIFO]), .rd_hold(far_hold[DOM_SENSOR]),
    .rd_valid(eth_trace_valid), .rd_ready(eth_trace_ready), .rd_data(eth_trace_word),
    .rd_open(trace_rd_open)
  );

  // SDRAM controllers
  logic        sdram_init_done [2];
  logic        mem_cmd_valid [2], mem_cmd_ready [2], mem_cmd_write [2];
  logic [23:0] mem_cmd_addr [2];
  logic        mem_wr_ready [2], mem_rd_valid [2];
  logic [31:0] mem_wr_data [2], mem_rd_data [2];
  logic        ctl_cmd_valid [2], ctl_cmd_ready [2], ctl_cmd_write [2];
  logic [23:0] ctl_cmd_addr [2];
  logic        ctl_wr_ready [2], ctl_rd_valid [2];
  logic [31:0] ctl_wr_data [2];
  logic [3:0]  ctl_wr_mask [2];

  sdram_ctrl #(.RELAY(SDRAM_A_RELAY), .INIT_WAIT(SDRAM_INIT_WAIT)) sdram_a (
    .clk(clk_sdram), .rst(controller_rst[0]), .init_done(sdram_init_done[0]),
    .cmd_valid(ctl_cmd_valid[0]), .cmd_ready(ctl_cmd_ready[0]), .cmd_write(ctl_cmd_write[0]),
    .cmd_addr(ctl_cmd_addr[0]), .wr_ready(ctl_wr_ready[0]), .wr_data(ctl_wr_data[0]),
    .wr_mask(ctl_wr_mask[0]), .rd_valid(ctl_rd_valid[0]), .rd_data(mem_rd_data[0]),
    .sdram_clk(sdram_a_clk), .sdram_cke(sdram_a_cke), .sdram_cs_n(sdram_a_cs_n),
    .sdram_ras_n(sdram_a_ras_n), .sdram_cas_n(sdram_a_cas_n), .sdram_we_n(sdram_a_we_n),
    .sdram_ba(sdram_a_ba), .sdram_addr(sdram_a_addr), .sdram_dq(sdram_a_dq), .sdram_dqm(sdram_a_dqm)
  );

  sdram_ctrl #(.RELAY(SDRAM_B_RELAY), .INIT_WAIT(SDRAM_INIT_WAIT)) sdram_b (
    .clk(clk_sdram), .rst(controller_rst[1]), .init_done(sdram_init_done[1]),
    .cmd_valid(ctl_cmd_valid[1]), .cmd_ready(ctl_cmd_ready[1]), .cmd_write(ctl_cmd_write[1]),
    .cmd_addr(ctl_cmd_addr[1]), .wr_ready(ctl_wr_ready[1]), .wr_data(ctl_wr_data[1]),
    .wr_mask(ctl_wr_mask[1]), .rd_valid(ctl_rd_valid[1]), .rd_data(mem_rd_data[1]),
    .sdram_clk(sdram_b_clk), .sdram_cke(sdram_b_cke), .sdram_cs_n(sdram_b_cs_n),
    .sdram_ras_n(sdram_b_ras_n), .sdram_cas_n(sdram_b_cas_n), .sdram_we_n(sdram_b_we_n),
    .sdram_ba(sdram_b_ba), .sdram_addr(sdram_b_addr), .sdram_dq(sdram_b_dq), .sdram_dqm(sdram_b_dqm)
  );

  // SDRAM self-test, one engine and port multiplexer beside each controller
  logic [1:0]       test_start, test_stop;
  logic [1:0]       test_busy, test_done, test_pass, test_aborted, test_error_seen, test_first_valid;
  logic [1:0][2:0]  test_phase, test_first_phase, test_element;
  logic [1:0][31:0] test_dq_fail, test_first_written, test_first_read, test_errors, test_cycles;
  logic [1:0][14:0] test_line_fail;
  logic [1:0][3:0]  test_dqm_fail;
  logic [1:0][23:0] test_first_addr;

  for (genvar d = 0; d < 2; d++) begin : g_sdram_test
    logic        request, granted, cmd_valid, cmd_ready, cmd_write, wr_ready, rd_valid;
    logic [23:0] cmd_addr;
    logic [31:0] wr_data;
    logic [3:0]  wr_mask;
    logic        test_rst_n;

    // Release the test and its multiplexer from a synchronizer of their own,
    // so that their flops do not load the controller's reset net. The
    // controller takes no request for INIT_WAIT cycles after its release, so
    // a cycle between the two releases changes nothing.
    reset_sync test_release (.clk(clk_sdram), .arst_n(domain_arst_n[DOM_SDRAM]), .rst_n(test_rst_n));

    sdram_port_mux port_mux (
      .clk(clk_sdram), .rst(!test_rst_n),
      .test_request(request), .test_granted(granted),
      .test_cmd_valid(cmd_valid), .test_cmd_ready(cmd_ready), .test_cmd_write(cmd_write),
      .test_cmd_addr(cmd_addr), .test_wr_ready(wr_ready), .test_wr_data(wr_data),
      .test_wr_mask(wr_mask), .test_rd_valid(rd_valid),
      .slice_cmd_valid(mem_cmd_valid[d]), .slice_cmd_ready(mem_cmd_ready[d]),
      .slice_cmd_write(mem_cmd_write[d]), .slice_cmd_addr(mem_cmd_addr[d]),
      .slice_wr_ready(mem_wr_ready[d]), .slice_wr_data(mem_wr_data[d]),
      .slice_rd_valid(mem_rd_valid[d]),
      .cmd_valid(ctl_cmd_valid[d]), .cmd_ready(ctl_cmd_ready[d]), .cmd_write(ctl_cmd_write[d]),
      .cmd_addr(ctl_cmd_addr[d]), .wr_ready(ctl_wr_ready[d]), .wr_data(ctl_wr_data[d]),
      .wr_mask(ctl_wr_mask[d]), .rd_valid(ctl_rd_valid[d])
    );

    sdram_test #(.ROWS(SDRAM_TEST_ROWS), .COLUMNS(SDRAM_TEST_COLUMNS)) engine (
      .clk(clk_sdram), .rst(!test_rst_n),
      .start(test_start[d]), .stop(test_stop[d]),
      .port_request(request), .port_granted(granted),
      .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .wr_ready, .wr_data, .wr_mask,
      .rd_valid, .rd_data(mem_rd_data[d]),
      .busy(test_busy[d]), .done(test_done[d]), .pass(test_pass[d]), .aborted(test_aborted[d]),
      .error_seen(test_error_seen[d]), .phase_now(test_phase[d]), .first_phase(test_first_phase[d]),
      .element_now(test_element[d]), .dq_fail(test_dq_fail[d]), .line_fail(test_line_fail[d]),
      .dqm_fail(test_dqm_fail[d]), .first_valid(test_first_valid[d]), .first_addr(test_first_addr[d]),
      .first_written(test_first_written[d]), .first_read(test_first_read[d]),
      .errors(test_errors[d]), .cycles(test_cycles[d])
    );
  end

  sdram_test_regs #(.ROWS(SDRAM_TEST_ROWS), .COLUMNS(SDRAM_TEST_COLUMNS)) sdram_test_window (
    .clk(clk_sdram), .rst_n(sdram_rst_n),
    .lb_req(lb_req[11]), .lb_we(lb_we[11]), .lb_addr(lb_addr[11]), .lb_wdata(lb_wdata[11]),
    .lb_ack(lb_ack[11]), .lb_rdata(lb_rdata[11]),
    .run_enable, .start(test_start), .stop(test_stop),
    .busy(test_busy), .done(test_done), .pass(test_pass), .aborted(test_aborted),
    .error_seen(test_error_seen), .phase_now(test_phase), .first_phase(test_first_phase),
    .element_now(test_element), .dq_fail(test_dq_fail), .line_fail(test_line_fail),
    .dqm_fail(test_dqm_fail), .first_valid(test_first_valid), .first_addr(test_first_addr),
    .first_written(test_first_written), .first_read(test_first_read),
    .errors(test_errors), .cycles(test_cycles)
  );

  // Corner turn
  logic        lane_in_valid [2], lane_in_ready [2];
  lane_kind_e  lane_in_kind [2];
  logic [31:0] lane_in_data [2];
  logic        ct_ctx_valid [2], ct_ctx_ready [2], ct_ctx_first [2];
  logic [31:0] ct_ctx_data [2];
  logic        status_valid, status_ready, status_first, status_last;
  logic [31:0] status_data;
  logic [1:0]  bank_busy, bank_busy_det;
  logic [1:0][1:0] lane_holds;
  logic [1:0]  lane_bank_busy_det, lane_bank_busy;
  logic        ct_sensor_far_open, ct_sdram_far_open;

  // tell the corner turn when the lanes lose their groups
  logic lanes_reset_sdram;
  sync_bit #(.INIT(1'b1)) lanes_reset_sync (.clk(clk_sdram), .d(!domain_arst_n[DOM_DET]), .q(lanes_reset_sdram));

  ct_engine #(.COLS(COLS), .ROWS(ROWS)) corner_turn (
    .pix_clk(sclk), .pix_rst_n(sensor_rst[SENSOR_CORNER_TURN]),
    .pix_valid, .pix_ready, .pix_tag(pix_tag_e'(pix_data[33:32])), .pix_data(pix_data[31:0]),
    .clk(clk_sdram), .arst_n(domain_arst_n[DOM_SDRAM]),
    .a_init_done(sdram_init_done[0]),
    .a_cmd_valid(mem_cmd_valid[0]), .a_cmd_ready(mem_cmd_ready[0]), .a_cmd_write(mem_cmd_write[0]),
    .a_cmd_addr(mem_cmd_addr[0]), .a_wr_ready(mem_wr_ready[0]), .a_wr_data(mem_wr_data[0]),
    .a_rd_valid(mem_rd_valid[0]), .a_rd_data(mem_rd_data[0]),
    .b_init_done(sdram_init_done[1]),
    .b_cmd_valid(mem_cmd_valid[1]), .b_cmd_ready(mem_cmd_ready[1]), .b_cmd_write(mem_cmd_write[1]),
    .b_cmd_addr(mem_cmd_addr[1]), .b_wr_ready(mem_wr_ready[1]), .b_wr_data(mem_wr_data[1]),
    .b_rd_valid(mem_rd_valid[1]), .b_rd_data(mem_rd_data[1]),
    .lane0_valid(lane_in_valid[0]), .lane0_ready(lane_in_ready[0]),
    .lane0_kind(lane_in_kind[0]), .lane0_data(lane_in_data[0]),
    .lane1_valid(lane_in_valid[1]), .lane1_ready(lane_in_ready[1]),
    .lane1_kind(lane_in_kind[1]), .lane1_data(lane_in_data[1]),
    .ctx0_valid(ct_ctx_valid[0]), .ctx0_ready(ct_ctx_ready[0]),
    .ctx0_data(ct_ctx_data[0]), .ctx0_first(ct_ctx_first[0]),
    .ctx1_valid(ct_ctx_valid[1]), .ctx1_ready(ct_ctx_ready[1]),
    .ctx1_data(ct_ctx_data[1]), .ctx1_first(ct_ctx_first[1]),
    .lanes_reset(lanes_reset_sdram), .device_rst_n, .controller_rst, .queue_rst_n,
    .ctrl_clk(clk_ctrl), .ctrl_rst(!ctrl_rst_n), .slices_reset(far_hold[DOM_SDRAM]),
    .param_bank, .bank_busy, .lane_bank_busy, .run_enable, .run_start,
    .status_valid, .status_ready, .status_data, .status_first, .status_last,
    .lb_req(lb_req[5]), .lb_we(lb_we[5]), .lb_addr(lb_addr[5]), .lb_wdata(lb_wdata[5]),
    .lb_ack(lb_ack[5]), .lb_rdata(lb_rdata[5]),
    .sensor_hold(far_hold[DOM_SENSOR]), .sdram_hold(far_hold[DOM_SDRAM]),
    .sensor_far_open(ct_sensor_far_open), .sdram_far_open(ct_sdram_far_open)
  );

  // Status crossing, ctrl to eth. The ctrl side is reset only at power-up.
  logic        eth_status_valid, eth_status_ready;
  logic [33:0] eth_status_word;
  logic        status_wr_open;

  async_fifo #(.WIDTH(34), .DEPTH(64), .READ_REG(1'b1)) status_fifo (
    .wr_clk(clk_ctrl), .wr_rst_n(ctrl_rst_n), .wr_hold(far_hold[DOM_ETH]),
    .wr_valid(status_valid), .wr_ready(status_ready), .wr_data({status_first, status_last, status_data}),
    .wr_open(status_wr_open),
    .rd_clk(clk_eth), .rd_rst_n(eth_rst[ETH_STATUS_FIFO]), .rd_hold(1'b0),
    .rd_valid(eth_status_valid), .rd_ready(eth_status_ready), .rd_data(eth_status_word),
    .rd_open()
  );

  sync_bit #(.WIDTH(2)) bank_busy_sync (.clk(clk_det), .d(bank_busy), .q(bank_busy_det));

  // Report the banks that the lanes decode with to the planner. The flags
  // leave the det domain from a flop, so the synchronizer never samples a
  // glitch of the lanes' busy logic.
  always_ff @(posedge clk_det)
    lane_bank_busy_det <= lane_holds[0] | lane_holds[1];

  sync_bit #(.WIDTH(2), .INIT(1'b1)) lane_bank_busy_sync (.clk(clk_ctrl), .d(lane_bank_busy_det), .q(lane_bank_busy));

  // Detector lanes and their crossings
  logic [1:0]        eth_rec_valid, eth_rec_ready;
  logic [1:0][127:0] eth_rec_data;
  logic [1:0]        lane_wr_open, lane_rd_open, ctx_wr_open, ctx_rd_open, rec_wr_open, rec_rd_open;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        det_in_valid, det_in_ready;
    logic [33:0] det_in_word;
    logic        rec_valid, rec_ready, ctx_valid, ctx_ready, ctx_first;
    logic [127:0] rec_data;
    logic [31:0] ctx_data;
    logic        bank, busy;

    // The write slice gives the corner turn a ready from flops. Without it
    // the queue's port state and its reset reached the slice's ring through
    // five LUTs, the worst sdram path of the image.
    async_fifo #(.WIDTH(34), .DEPTH(512), .WRITE_SLICE(1'b1), .READ_SLICE(1'b1)) input_fifo (
      .wr_clk(clk_sdram), .wr_rst_n(queue_rst_n[lane][0]), .wr_hold(far_hold[DOM_DET]),
      .wr_valid(lane_in_valid[lane]), .wr_ready(lane_in_ready[lane]),
      .wr_data({lane_in_kind[lane], lane_in_data[lane]}), .wr_open(lane_wr_open[lane]),
      .rd_clk(clk_det), .rd_rst_n(det_rst_n), .rd_hold(far_hold[DOM_SDRAM]),
      .rd_valid(det_in_valid), .rd_ready(det_in_ready), .rd_data(det_in_word),
      .rd_open(lane_rd_open[lane])
    );

    det_lane detector (
      .clk(clk_det), .rst_n(det_rst_n), .params0, .params1,
      .in_valid(det_in_valid), .in_ready(det_in_ready),
      .in_kind(lane_kind_e'(det_in_word[33:32])), .in_data(det_in_word[31:0]), .in_open(lane_rd_open[lane]),
      .rec_valid, .rec_ready, .rec_data,
      .ctx_valid, .ctx_ready, .ctx_data, .ctx_first,
      .group_done(), .bank_in_use(bank), .busy,
      .lb_req(lb_req[8 + lane]), .lb_addr(lb_addr[8 + lane]), .lb_ack(lb_ack[8 + lane]),
      .lb_rdata(lb_rdata[8 + lane])
    );

    // A bank stays in use while the corner turn holds a block tagged with it,
    // because the lane copies its bank again at the start of every group. The
    // flags are registered to keep the lane's logic out of the bank's write
    // enable. A lane only takes a bank whose bank_busy bit is already high,
    // so the cycle of delay cannot let a write in.
    always_ff @(posedge clk_det)
      bank_in_use[lane] <= {(busy && bank) || bank_busy_det[1], (busy && !bank) || bank_busy_det[0]};

    assign lane_holds[lane] = {busy && bank, busy && !bank};

    async_fifo #(.WIDTH(33), .DEPTH(256), .READ_SLICE(1'b1)) context_fifo (
      .wr_clk(clk_det), .wr_rst_n(det_rst_n), .wr_hold(far_hold[DOM_SDRAM]),
      .wr_valid(ctx_valid), .wr_ready(ctx_ready), .wr_data({ctx_first, ctx_data}),
      .wr_open(ctx_wr_open[lane]),
      .rd_clk(clk_sdram), .rd_rst_n(queue_rst_n[lane][1]), .rd_hold(far_hold[DOM_DET]),
      .rd_valid(ct_ctx_valid[lane]), .rd_ready(ct_ctx_ready[lane]),
      .rd_data({ct_ctx_first[lane], ct_ctx_data[lane]}), .rd_open(ctx_rd_open[lane])
    );

    async_fifo #(.WIDTH(128), .DEPTH(512), .READ_REG(1'b1)) record_fifo (
      .wr_clk(clk_det), .wr_rst_n(det_rst_n), .wr_hold(far_hold[DOM_ETH]),
      .wr_valid(rec_valid), .wr_ready(rec_ready), .wr_data(rec_data), .wr_open(rec_wr_open[lane]),
      .rd_clk(clk_eth), .rd_rst_n(eth_rst[ETH_RECORD_FIFO + lane]), .rd_hold(far_hold[DOM_DET]),
      .rd_valid(eth_rec_valid[lane]), .rd_ready(eth_rec_ready[lane]), .rd_data(eth_rec_data[lane]),
      .rd_open(rec_rd_open[lane])
    );
  end

  // Far sides of each domain's crossings, for the reset sequence
  logic rx_wr_open, rx_rd_open;

  assign far_open[DOM_SENSOR] = ct_sensor_far_open | trace_rd_open;
  assign far_open[DOM_SDRAM]  = ct_sdram_far_open | (|lane_rd_open) | (|ctx_wr_open);
  assign far_open[DOM_ETH]    = trace_wr_open | status_wr_open | (|rec_wr_open) | rx_wr_open;
  assign far_open[DOM_DET]    = (|lane_wr_open) | (|ctx_rd_open) | (|rec_rd_open);
  assign far_open[DOM_RX]     = rx_rd_open;

  // Network
  logic       phy_mdio_o, phy_mdio_oe;
  logic [2:0] rx_activity;

  net_top network (
    .clk_eth, .clk_eth90, .rst_eth(eth_rst[ETH_NETWORK]),
    .rec_valid(eth_rec_valid), .rec_ready(eth_rec_ready), .rec_data(eth_rec_data), .rec_lost(2'b00),
    .trace_valid(eth_trace_valid), .trace_ready(eth_trace_ready), .trace_data(eth_trace_word[31:0]),
    .trace_first(eth_trace_word[33]), .trace_last(eth_trace_word[32]),
    .status_valid(eth_status_valid), .status_ready(eth_status_ready), .status_data(eth_status_word[31:0]),
    .status_first(eth_status_word[33]), .status_last(eth_status_word[32]),
    .cfg_enable(eth_settings.enable && eth_settings_loaded),
    .cfg_src_mac(eth_settings.src_mac), .cfg_dst_mac(eth_settings.dst_mac),
    .cfg_src_ip(eth_settings.src_ip), .cfg_dst_ip(eth_settings.dst_ip),
    .cfg_src_port(eth_settings.src_port), .cfg_dst_port(eth_settings.dst_port),
    .cfg_flush_us(eth_settings.flush_us), .sequence_number(), .run_enable,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .eth_lb_req(lb_req[10]), .eth_lb_we(lb_we[10]), .eth_lb_addr(lb_addr[10]), .eth_lb_wdata(lb_wdata[10]),
    .eth_lb_ack(lb_ack[10]), .eth_lb_rdata(lb_rdata[10]),
    .rx_hold(far_hold[DOM_ETH]), .rx_open(rx_wr_open), .eth_hold(far_hold[DOM_RX]), .eth_open(rx_rd_open),
    .clk_rx, .rst_rx(!rx_rst_n), .rgmii_rx_ctl, .rgmii_rxd, .rx_activity, .link_down,
    .clk_ctrl, .rst_ctrl(!ctrl_rst_n),
    .lb_req(lb_req[7]), .lb_we(lb_we[7]), .lb_addr(lb_addr[7]), .lb_wdata(lb_wdata[7]),
    .lb_ack(lb_ack[7]), .lb_rdata(lb_rdata[7]),
    .phy_mdc, .phy_mdio_o, .phy_mdio_oe, .phy_mdio_i(phy_mdio), .phy_rst_n
  );

  assign phy_mdio = phy_mdio_oe ? phy_mdio_o : 1'bz;

  // Sensor control pins and receive activity of the PHY
  sensor_port sensor_pins (
    .clk(clk_ctrl), .rst_n(ctrl_rst_n),
    .lb_req(lb_req[6]), .lb_we(lb_we[6]), .lb_addr(lb_addr[6]), .lb_wdata(lb_wdata[6]),
    .lb_ack(lb_ack[6]), .lb_rdata(lb_rdata[6]),
    .rx_activity,
    .sensor_rst_n, .sensor_en, .sensor_cfg_sck, .sensor_cfg_mosi, .sensor_cfg_miso, .sensor_cfg_cs_n
  );

  // Stretch each overflow pulse to 8 sensor cycles, longer than two ctrl
  // periods, so the level synchronizer of the register file sees every one.
  // The stretch has no reset, so a sensor reset right after an overflow
  // cannot cut it short.
  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset here
  logic [2:0] overflow_hold = '0;
  logic       overflow_level = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sclk) begin
    if (pix_overflow) overflow_hold <= '1;
    else if (overflow_hold != '0) overflow_hold <= overflow_hold - 3'd1;
    overflow_level <= pix_overflow || overflow_hold != '0;
  end

  // Status into the register file
  assign status_async = {overflow_level, rx_sync_fault, rx_aligned, rx_trained,
                         sdram_init_done[1], sdram_init_done[0], det_locked, eth_locked};

  // Read-only windows ignore the write fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_control;
  assign unused_control = ^{lb_we[9:8], lb_wdata[9:8],
                            sensor_settings_loaded, det_bank};
  /* verilator lint_on UNUSEDSIGNAL */

  // Front-panel LEDs
  logic [24:0] heartbeat;
  logic        rx_aligned_ctrl;

  sync_bit aligned_sync (.clk(clk_ctrl), .d(rx_aligned), .q(rx_aligned_ctrl));

  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n)
    if (!ctrl_rst_n) heartbeat <= '0;
    else heartbeat <= heartbeat + 1'b1;

  assign led[0] = heartbeat[24] && run_enable;
  assign led[1] = rx_aligned_ctrl;

endmodule
