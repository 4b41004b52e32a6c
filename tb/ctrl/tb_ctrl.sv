// Control unit testbench
`timescale 1ns/1ps

module tb_ctrl
  import pc_pkg::*;
  import ctrl_pkg::*;
#(
  parameter real SPI_HALF_PERIOD = 50.0
);

  localparam real CTRL_PERIOD   = 20.0;
  localparam real SENSOR_PERIOD = 6.667;
  localparam real SDRAM_PERIOD  = 7.5;
  localparam real ETH_PERIOD    = 8.0;
  localparam real DET_PERIOD    = 11.428;
  localparam real BOARD_DELAY   = 8.0;

  // Clocks
  logic clk = 0, sensor_clk = 0, sdram_clk = 0, eth_clk = 0, det_clk = 0;
  logic sensor_run = 1;

  always #(CTRL_PERIOD / 2) clk = ~clk;
  always #(SENSOR_PERIOD / 2) if (sensor_run) sensor_clk = ~sensor_clk;
  always #(SDRAM_PERIOD / 2) sdram_clk = ~sdram_clk;
  always #(ETH_PERIOD / 2) eth_clk = ~eth_clk;
  always #(DET_PERIOD / 2) det_clk = ~det_clk;

  // Unit under test
  logic                       pll_locked = 0, ctrl_rst_n;
  logic                       mcu_sck, mcu_cs_n, mcu_mosi, mcu_miso, mcu_irq, miso_at_master;
  logic                       sensor_fault_rst = 0;
  logic [N_DOMAINS-1:0]       domain_arst_n, far_hold, far_open;
  logic                       run_enable, run_start, trace_enable;
  logic [7:0]                 status_async = '0;
  logic                       link_down = 1'b0;
  logic [N_WINDOWS-1:0]       lb_clk, lb_rst_n, lb_req, lb_we, lb_ack;
  logic [N_WINDOWS-1:0][15:0] lb_addr;
  logic [N_WINDOWS-1:0][31:0] lb_wdata, lb_rdata;
  logic                       eth_rst_n, sensor_rst_n, sdram_rst_n, det_rst_n;
  eth_settings_t              eth_settings;
  sensor_settings_t           sensor_settings;
  logic                       eth_settings_loaded, sensor_settings_loaded;
  logic                       sensor_frame_start = 0;
  logic [1:0][1:0]            bank_in_use = '0;
  det_params_t                params0, params1;
  logic                       det_bank, param_bank;

  ctrl_core #(.POR_CYCLES(64)) dut (.*);

  spi_master #(.HALF_PERIOD(SPI_HALF_PERIOD)) mcu (
    .sck(mcu_sck), .cs_n(mcu_cs_n), .mosi(mcu_mosi), .miso(miso_at_master));

  assign #(BOARD_DELAY) miso_at_master = mcu_miso;

  // Domain resets as the top level builds them
  reset_sync sensor_reset (.clk(sensor_clk), .arst_n(domain_arst_n[DOM_SENSOR]), .rst_n(sensor_rst_n));
  reset_sync sdram_reset  (.clk(sdram_clk),  .arst_n(domain_arst_n[DOM_SDRAM]),  .rst_n(sdram_rst_n));
  reset_sync eth_reset    (.clk(eth_clk),    .arst_n(domain_arst_n[DOM_ETH]),    .rst_n(eth_rst_n));
  reset_sync det_reset    (.clk(det_clk),    .arst_n(domain_arst_n[DOM_DET]),    .rst_n(det_rst_n));

  // Unit windows and their clocks
  int window_domain [N_WINDOWS] = '{-1, DOM_SENSOR, DOM_SENSOR, DOM_SENSOR, DOM_SENSOR,
                                    DOM_SDRAM, DOM_ETH, -1, DOM_DET, DOM_DET, DOM_ETH, DOM_SDRAM};

  always_comb begin
    for (int w = 0; w < N_WINDOWS; w++) begin
      case (window_domain[w])
        DOM_SENSOR: begin lb_clk[w] = sensor_clk; lb_rst_n[w] = sensor_rst_n; end
        DOM_SDRAM:  begin lb_clk[w] = sdram_clk;  lb_rst_n[w] = sdram_rst_n;  end
        DOM_ETH:    begin lb_clk[w] = eth_clk;    lb_rst_n[w] = eth_rst_n;    end
        DOM_DET:    begin lb_clk[w] = det_clk;    lb_rst_n[w] = det_rst_n;    end
        default:    begin lb_clk[w] = clk;        lb_rst_n[w] = ctrl_rst_n;   end
      endcase
    end
  end

  for (genvar w = 0; w < N_WINDOWS; w++) begin : g_unit
    lb_unit #(.SEED_VALUE(32'h1000_0000 * (w + 1))) unit (
      .lb_clk(lb_clk[w]), .lb_rst_n(lb_rst_n[w]), .lb_req(lb_req[w]), .lb_we(lb_we[w]),
      .lb_addr(lb_addr[w]), .lb_wdata(lb_wdata[w]), .lb_ack(lb_ack[w]), .lb_rdata(lb_rdata[w]));
  end

  // Record the offset each unit sees
  logic [15:0] last_lb_addr [N_WINDOWS];
  for (genvar w = 0; w < N_WINDOWS; w++) begin : g_addr
    always @(posedge lb_clk[w]) if (lb_req[w]) last_lb_addr[w] = lb_addr[w];
  end

  // Far sides of each domain's FIFOs close a few cycles after the hold
  for (genvar d = 0; d < N_DOMAINS; d++) begin : g_far
    logic [3:0] hold_delay = '0;
    always @(posedge clk) hold_delay <= {hold_delay[2:0], far_hold[d]};
    assign far_open[d] = !hold_delay[3];
  end

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // Register accesses over SPI
  task automatic reg_write(input logic [15:0] a, input logic [31:0] d, output logic [7:0] status);
    mcu.write(a, d, status);
  endtask

  task automatic reg_read(input logic [15:0] a, output logic [31:0] d, output logic [7:0] status);
    mcu.read(a, d, status);
  endtask

  task automatic expect_reg(input logic [15:0] a, input logic [31:0] value, input string what);
    logic [31:0] d;
    logic [7:0]  st;
    reg_read(a, d, st);
    check(st == 8'h00 && d == value,
          $sformatf("%s: read %h gave %h status %h, expected %h", what, a, d, st, value));
  endtask

  task automatic write_ok(input logic [15:0] a, input logic [31:0] d, input string what);
    logic [7:0] st;
    reg_write(a, d, st);
    check(st == 8'h00, $sformatf("%s: write %h status %h", what, a, st));
  endtask

  task automatic wait_ctrl(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Count run_start pulses
  int run_starts = 0;
  always @(posedge clk) if (run_start) run_starts++;

  // Margin between the answer and the first data bit of a read
  int  answer_cycle = 0, cycle = 0, min_margin = 1000;
  always @(posedge clk) begin
    cycle++;
    if (dut.spi.ack) answer_cycle = cycle;
    if (dut.spi.rise && dut.spi.bit_count == 7'd31 && dut.spi.command == 8'h03) begin
      if (cycle - answer_cycle < min_margin) min_margin = cycle - answer_cycle;
    end
  end

  // Settings must change all fields in one cycle
  sensor_settings_t sensor_last;
  int sensor_changes = 0;
  always @(posedge sensor_clk) begin
    if (sensor_settings !== sensor_last) sensor_changes++;
    sensor_last <= sensor_settings;
  end

  // Register map of release 1.1, kept apart from ctrl_pkg so that the
  // bench does not take the map from the design it checks
  localparam logic [31:0] MAP_VERSION    = 32'h0003_0000;
  localparam logic [15:0] A_CHAIN_LEN    = 16'h0007;
  localparam int          T_START_STRIDE = 8;
  localparam int          MAP_WORDS      = DP_T_START + N_DYES * T_START_STRIDE;

  // The offsets of chain position 8 hold no register in the seven-state build
  function automatic bit shadow_mapped(input int i);
    return i < DP_T_START || (i - DP_T_START) % T_START_STRIDE < CHAIN_LEN;
  endfunction

  function automatic logic [31:0] dp_mask_of(input int i);
    return dp_width(i) == 32 ? 32'hFFFF_FFFF : (32'd1 << dp_width(i)) - 1;
  endfunction

  // Build the expected parameter set from the words written, pushing the
  // fields in declaration order, most significant first
  localparam int DP_BITS = $bits(det_params_t);
  logic [31:0] words [MAP_WORDS];

  function automatic logic [DP_BITS-1:0] push(input logic [DP_BITS-1:0] v, input logic [31:0] field,
                                                input int width);
    logic [DP_BITS-1:0] masked;
    masked = DP_BITS'(field) & ((DP_BITS'(1) << width) - 1);
    return (v << width) | masked;
  endfunction

  function automatic logic [DP_BITS-1:0] expected_params();
    logic [DP_BITS-1:0] v;
    v = '0;
    for (int d = N_DYES - 1; d >= 0; d--) v = push(v, words[DP_MU + d], 32);
    for (int d = N_DYES - 1; d >= 0; d--) v = push(v, words[DP_INVNORM + d], 17);
    for (int k = N_CLASSES - 1; k >= 0; k--) v = push(v, words[DP_COEF_A + k], 16);
    for (int k = N_CLASSES - 1; k >= 0; k--) v = push(v, words[DP_COEF_B + k], 16);
    for (int k = N_CLASSES - 1; k >= 0; k--) v = push(v, words[DP_COEF_E + k], 16);
    for (int k = N_CLASSES - 1; k >= 0; k--) v = push(v, words[DP_COEF_C + k], 10);
    v = push(v, words[DP_QUAD_SHIFT], 5);
    v = push(v, words[DP_T_STAY], 10);
    for (int d = N_DYES - 1; d >= 0; d--)
      for (int j = CHAIN_LEN - 1; j >= 0; j--) v = push(v, words[DP_T_START + T_START_STRIDE * d + j], 10);
    for (int d = N_DYES - 1; d >= 0; d--) v = push(v, words[DP_T_EXT + d], 10);
    for (int d = N_DYES - 1; d >= 0; d--) v = push(v, words[DP_T_END + d], 10);
    v = push(v, words[DP_P_INIT], 14);
    v = push(v, words[DP_BASE_SHIFT], 4);
    v = push(v, words[DP_GAIN_SHIFT], 4);
    v = push(v, words[DP_INIT_BASE], 32);
    v = push(v, words[DP_INIT_GAIN], 16);
    return v;
  endfunction

  // Fill the shadows with random values at the release 1.1 offsets. An
  // offset without a register must answer not-mapped and change nothing, so
  // it gets a value that would show up in the bank.
  task automatic write_shadows();
    logic [7:0] st;
    for (int i = 0; i < MAP_WORDS + 1; i++) begin
      if (i < MAP_WORDS && shadow_mapped(i)) begin
        words[i] = $urandom & dp_mask_of(i);
        write_ok(R_DP_BASE + 12'(i), words[i], $sformatf("shadow %0d", i));
      end else begin
        reg_write(R_DP_BASE + 12'(i), 32'h3FF, st);
        check(st == 8'h02, $sformatf("shadow offset %0d is not mapped, write status %h", i, st));
      end
    end
  endtask

  // Watch the order of a domain reset sequence
  realtime hold_rise [N_DOMAINS], hold_fall [N_DOMAINS], arst_fall [N_DOMAINS], arst_rise [N_DOMAINS];
  for (genvar d = 0; d < N_DOMAINS; d++) begin : g_watch
    always @(posedge far_hold[d]) hold_rise[d] = $realtime;
    always @(negedge far_hold[d]) hold_fall[d] = $realtime;
    always @(negedge domain_arst_n[d]) arst_fall[d] = $realtime;
    always @(posedge domain_arst_n[d]) arst_rise[d] = $realtime;
  end

  function automatic bit sequence_ordered(input int d);
    if (!(hold_rise[d] < arst_fall[d] && arst_fall[d] < arst_rise[d] && arst_rise[d] < hold_fall[d]))
      $display("  domain %0d: hold %0t, reset %0t, release %0t, reopen %0t",
               d, hold_rise[d], arst_fall[d], arst_rise[d], hold_fall[d]);
    return hold_rise[d] < arst_fall[d] && arst_fall[d] < arst_rise[d] && arst_rise[d] < hold_fall[d];
  endfunction

  initial begin
    logic [31:0] d;
    logic [7:0]  st;
    int          chain_expected;
    realtime     rx_request;

    $display("ctrl_core, SPI clock %0.1f MHz", 500.0 / SPI_HALF_PERIOD);
    #(200);
    pll_locked = 1;
    wait (ctrl_rst_n);
    wait (domain_arst_n == '1);
    wait_ctrl(40);

    $display("identity and plain registers");
    expect_reg(16'h0000 + R_ID, ID_VALUE, "ID");
    expect_reg(16'h0000 + R_VERSION, MAP_VERSION, "version");
    if (!$value$plusargs("chain_len=%d", chain_expected)) chain_expected = 0;
    expect_reg(A_CHAIN_LEN, 32'(chain_expected), $sformatf("chain length %0d", chain_expected));
    write_ok(A_CHAIN_LEN, 32'hF, "write to CHAIN_LEN");
    expect_reg(A_CHAIN_LEN, 32'(chain_expected), "chain length after a write");
    write_ok(16'h0000 + R_ID, 32'h0, "write to ID");
    expect_reg(16'h0000 + R_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 8; i++) begin
      logic [31:0] v;
      v = $urandom;
      write_ok(R_SCRATCH, v, "scratch");
      expect_reg(R_SCRATCH, v, "scratch");
    end
    write_ok(R_IRQ_MASK, 32'h0000_0100, "irq mask");
    expect_reg(R_IRQ_MASK, 32'h0000_0100, "irq mask");

    $display("control bits and pulses");
    write_ok(R_CONTROL, 32'h0000_0007, "control");
    check(run_enable && trace_enable && run_starts == 1, "run enable, trace enable or one start pulse");
    expect_reg(R_CONTROL, 32'h0000_0005, "control read-back");

    $display("status and interrupt");
    check(!mcu_irq, "interrupt with no status");
    status_async = 8'h01;
    wait_ctrl(6);
    check(mcu_irq, "interrupt not raised by masked status bit 8");
    expect_reg(R_STATUS, 32'h0000_0100, "status");
    status_async = 8'h02;
    wait_ctrl(6);
    check(!mcu_irq, "interrupt from an unmasked bit");
    status_async = 8'h00;
    link_down = 1'b1;
    wait_ctrl(6);
    check(!mcu_irq, "interrupt from the unmasked link bit");
    expect_reg(R_STATUS, 32'h0000_0020, "status with the link down");
    write_ok(R_IRQ_MASK, 32'h0000_0020, "link interrupt mask");
    check(mcu_irq, "interrupt not raised by the masked link bit 5");
    link_down = 1'b0;
    wait_ctrl(6);
    check(!mcu_irq, "interrupt left up after the link came back");
    expect_reg(R_STATUS, 32'h0000_0000, "status with the link up");

    $display("unmapped addresses");
    reg_read(16'h0050, d, st);
    check(st == 8'h02 && d == 0, $sformatf("regfile hole status %h", st));
    reg_read(16'(R_DP_BASE) + 16'(MAP_WORDS), d, st);
    check(st == 8'h02 && d == 0, $sformatf("first offset above the shadows status %h", st));
    reg_read(16'h01FE, d, st);
    check(st == 8'h02 && d == 0, $sformatf("last offset below DP_APPLY status %h", st));
    reg_read(16'hE000, d, st);
    check(st == 8'h02, $sformatf("no window status %h", st));
    reg_write(16'hF123, 32'h1, st);
    check(st == 8'h02, $sformatf("unmapped write status %h", st));

    $display("every unit window");
    for (int w = 0; w < N_WINDOWS; w++) begin
      logic [31:0] v;
      logic [15:0] a;
      v = $urandom;
      a = window_base(w) + 16'd3;
      write_ok(a, v, $sformatf("window %0d", w));
      expect_reg(a, v, $sformatf("window %0d", w));
      check(last_lb_addr[w] == 16'd3, $sformatf("window %0d saw offset %h", w, last_lb_addr[w]));
    end

    $display("stopped sensor clock");
    sensor_run = 0;
    reg_read(window_base(1) + 16'd2, d, st);
    check(st == 8'h01 && d == 0, $sformatf("read into a stopped clock status %h data %h", st, d));
    reg_write(window_base(2) + 16'd2, 32'h55, st);
    check(st == 8'h01, $sformatf("write into a stopped clock status %h", st));
    expect_reg(R_WINDOW_STUCK, 32'h0000_0006, "stuck windows");
    reg_read(window_base(1) + 16'd2, d, st);
    check(st == 8'h01, "second read into a stuck window not refused");
    expect_reg(window_base(5) + 16'd3, tb_ctrl.g_unit[5].unit.mem[3], "sdram window while sensor is stuck");
    sensor_run = 1;
    wait_ctrl(20);
    expect_reg(R_WINDOW_STUCK, 32'h0000_0000, "stuck windows after the clock returned");
    expect_reg(window_base(2) + 16'd2, 32'h55, "late write applied once");
    check(tb_ctrl.g_unit[2].unit.writes[2] == 1, "late write count");

    // The set is pushed into the sensor domain on apply, in one step, and the
    // conditioning takes it at its next frame start.
    $display("sensor settings on apply and after a sensor reset");
    write_ok(R_SENSOR_K0, 32'h0123_3ABC, "k0");
    write_ok(R_SENSOR_K1, 32'h3DEF_0456, "k1");
    write_ok(R_SENSOR_SHIFT, 32'd17, "shift");
    check(sensor_settings.k00 == 16'h4000, "sensor settings changed before apply");
    sensor_changes = 0;
    write_ok(R_SENSOR_APPLY, 32'd1, "sensor apply");
    wait_ctrl(20);
    check(sensor_settings == sensor_settings_t'({16'h3ABC, 16'h0123, 16'h0456, 16'h3DEF, 5'd17}) &&
          sensor_settings_loaded, $sformatf("sensor settings after apply %h", sensor_settings));
    check(sensor_changes == 1, $sformatf("sensor settings changed in %0d steps", sensor_changes));
    @(posedge sensor_clk) sensor_frame_start <= 1;
    @(posedge sensor_clk) sensor_frame_start <= 0;
    wait_ctrl(20);
    check(sensor_changes == 1, "sensor settings changed again at the frame start");
    write_ok(R_SENSOR_K0, 32'h0000_4000, "k0 unapplied");

    sensor_run = 0;
    sensor_fault_rst = 1;
    wait_ctrl(20);
    check(!domain_arst_n[DOM_SENSOR] && far_hold[DOM_SENSOR], "fault did not reset the sensor domain");
    reg_read(window_base(1), d, st);
    check(st == 8'h01, "access into a stopped sensor in reset not failed");
    sensor_run = 1;
    wait_ctrl(10);
    check(!sensor_settings_loaded, "settings still marked loaded in reset");
    reg_read(window_base(1), d, st);
    check(st == 8'h01, "access into the sensor in reset not failed");
    sensor_fault_rst = 0;
    wait (far_hold[DOM_SENSOR] == 0);
    #1;
    check(sequence_ordered(DOM_SENSOR), "sensor reset sequence out of order");
    check(sensor_settings_loaded && sensor_settings.k00 == 16'h3ABC,
          "sensor settings after reset are not the applied set");
    expect_reg(window_base(1) + 16'd2, 32'h2000_0002, "sensor window after its reset");

    $display("Ethernet settings");
    write_ok(R_ETH_SRC_MAC_H, 32'h0000_0A0B, "src mac");
    write_ok(R_ETH_SRC_MAC_L, 32'h0C0D_0E0F, "src mac");
    write_ok(R_ETH_DST_MAC_H, 32'h0000_1A1B, "dst mac");
    write_ok(R_ETH_DST_MAC_L, 32'h1C1D_1E1F, "dst mac");
    write_ok(R_ETH_SRC_IP, 32'hC0A8_0102, "src ip");
    write_ok(R_ETH_DST_IP, 32'hC0A8_0103, "dst ip");
    write_ok(R_ETH_PORTS, 32'h1234_5678, "ports");
    expect_reg(R_ETH_FLUSH_US, 32'd100, "flush reset value");
    write_ok(R_ETH_FLUSH_US, 32'd250, "flush");
    check(!eth_settings.enable && eth_settings.src_ip == 0, "Ethernet settings moved before ETH_CTRL");
    write_ok(R_ETH_CTRL, 32'd1, "eth enable");
    wait_ctrl(10);
    check(eth_settings == eth_settings_t'({1'b1, 48'h0A0B_0C0D0E0F, 48'h1A1B_1C1D1E1F, 32'hC0A8_0102,
                                           32'hC0A8_0103, 16'h1234, 16'h5678, 16'd250}),
          $sformatf("eth settings %h", eth_settings));
    write_ok(R_CONTROL, 32'h0000_0001 | (32'd1 << (8 + DOM_ETH)), "eth reset");
    wait (far_hold[DOM_ETH] == 0);
    #1;
    check(sequence_ordered(DOM_ETH), "eth reset sequence out of order");
    check(eth_settings_loaded && eth_settings.flush_us == 16'd250, "eth settings lost by its reset");
    wait (far_hold[DOM_RX] == 0);
    #1;
    check(sequence_ordered(DOM_RX) && arst_fall[DOM_RX] > hold_rise[DOM_ETH],
          "rx domain not reset with the eth domain");

    $display("rx domain reset alone");
    rx_request = $realtime;
    write_ok(R_CONTROL, 32'h0000_0001 | (32'd1 << (8 + DOM_RX)), "rx reset");
    wait (far_hold[DOM_RX] == 0);
    #1;
    check(sequence_ordered(DOM_RX) && arst_fall[DOM_RX] > rx_request && arst_fall[DOM_ETH] < rx_request,
          "rx reset sequence out of order, or the eth domain reset with it");
    reg_read(16'h0000 + R_STATUS, d, st);
    check(st == 8'h00 && d[4:0] == 5'b00000, $sformatf("STATUS after rx reset %08h", d));

    $display("detector parameters with a bank in use");
    write_shadows();
    reg_read(R_DP_BASE, d, st);
    check(st == 8'h00 && d == 0, "shadows are write-only and read as 0");
    bank_in_use[1][1] = 1'b1;
    write_ok(R_DP_APPLY, 32'd1, "apply");
    wait_ctrl(200);
    expect_reg(R_DP_APPLY, 32'h0000_0001, "pending while bank 1 is in use");
    reg_write(R_DP_BASE + 12'(DP_T_STAY), 32'h3FF, st);
    check(st == 8'h01, "shadow write while pending not refused");
    check(params1 == '0 && !det_bank && !param_bank, "bank 1 written while in use");
    bank_in_use[1][1] = 1'b0;
    wait_ctrl(20);
    expect_reg(R_DP_APPLY, 32'h0000_0002, "bank 1 active after apply");
    check(params1 == expected_params() && det_bank && param_bank, "bank 1 contents or switch");

    $display("apply while pending, and a det reset");
    write_shadows();
    bank_in_use[0][0] = 1'b1;
    write_ok(R_DP_APPLY, 32'd1, "apply");
    write_ok(R_DP_APPLY, 32'd1, "second apply");
    write_ok(R_CONTROL, 32'h0000_0001 | (32'd1 << (8 + DOM_DET)), "det reset");
    wait (far_hold[DOM_DET] == 0);
    #1;
    check(sequence_ordered(DOM_DET), "det reset sequence out of order");
    check(det_bank && params0 == '0, "bank switched while bank 0 was in use");
    bank_in_use[0][0] = 1'b0;
    wait_ctrl(40);
    expect_reg(R_DP_APPLY, 32'h0000_0002, "both applies done, bank 1 active");
    check(params0 == expected_params() && params1 == expected_params(), "banks after two applies");

    $display("cut transactions");
    mcu.write_cut(window_base(5) + 16'd4, 3);
    mcu.write_cut(window_base(5) + 16'd4, 0);
    wait_ctrl(20);
    check(tb_ctrl.g_unit[5].unit.writes[4] == 0, "cut write reached the unit");
    expect_reg(R_SCRATCH, tb_ctrl.dut.registers.scratch, "access after cut transactions");

    $display("timeout answer in time for the status byte");
    sensor_run = 0;
    reg_read(window_base(3), d, st);
    check(st == 8'h01, $sformatf("status of a timed-out read %h", st));
    sensor_run = 1;
    wait_ctrl(20);

    $display("  smallest margin between an answer and its first data bit: %0d ctrl cycles", min_margin);
    check(min_margin > 0, "read data late for the first data bit");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
