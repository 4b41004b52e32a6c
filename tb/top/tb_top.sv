// Top-level testbench
`timescale 1ps / 1ps

// The PHY model comes in here rather than through the file lists, so every
// script that builds this bench gets it
`include "tb/models/rgmii_phy.sv"

module tb_top
  import pc_pkg::*;
  import ctrl_pkg::*;
#(
  parameter int COLS       = 192,
  parameter int ROWS       = 2,
  parameter int MAX_FRAMES = 1600
);

  localparam int WELLS      = COLS * ROWS;
  localparam int LINE_SLOTS = COLS / 3;
  localparam int BIT_PS     = 1666;
  localparam int SLOT_PS    = 12 * BIT_PS;
  localparam real SENSOR_HALF_PS = 1.0e6 / 600.0;
  localparam int INIT_WAIT  = 300;
  localparam int LATENCY_LIMIT = 500;

  localparam logic [11:0] CODE_IDLE = 12'h000;
  localparam logic [11:0] CODE_FS   = 12'hE38;
  localparam logic [11:0] CODE_LS   = 12'hC71;
  localparam logic [11:0] CODE_DATA = 12'h6B5;

  // Addresses of the unit windows
  localparam logic [15:0] A_SENSOR_CTRL = 16'h1000;
  localparam logic [15:0] A_COND        = 16'h3000;
  localparam logic [15:0] A_CALIB       = 16'h4000;
  localparam logic [15:0] A_TRACE       = 16'h6000;
  localparam logic [15:0] A_CORNER      = 16'h7000;
  localparam logic [15:0] A_PINS        = 16'h8000;
  localparam logic [15:0] A_MDIO        = 16'h9000;
  localparam logic [15:0] A_LANE0       = 16'hA000;
  localparam logic [15:0] A_LANE1       = 16'hB000;

  // Host addresses, the defaults of the receiver model
  localparam logic [47:0] SRC_MAC  = 48'h02_00_00_00_00_01;
  localparam logic [47:0] DST_MAC  = 48'h02_00_00_00_00_02;
  localparam logic [31:0] SRC_IP   = 32'hC0A8_0A02;
  localparam logic [31:0] DST_IP   = 32'hC0A8_0A01;
  localparam logic [15:0] SRC_PORT = 16'd5043;
  localparam logic [15:0] DST_PORT = 16'd5044;

  int passed = 0;
  int failed = 0;

  function automatic longint now_ns();
    return longint'($time / 1000);
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0d ns] PASS %s", now_ns(), what);
    end else begin
      failed++;
      $display("[%0d ns] FAIL %s", now_ns(), what);
    end
  endtask

  // Board oscillator. Its frequency is off by osc_ppm and wanders around that
  // by osc_wander_ppm in a sine of osc_wander_us, both from plusargs.
  logic clk50 = 1'b0;

  initial begin
    real edge_ps, offset, wander, cycle_ps;
    offset   = real'(plusarg("osc_ppm", 0));
    wander   = real'(plusarg("osc_wander_ppm", 0));
    cycle_ps = 1.0e6 * real'(plusarg("osc_wander_us", 1000));
    edge_ps  = 0.0;
    forever begin
      edge_ps += 10000.0 / (1.0 + 1.0e-6 * (offset + wander * $sin(6.2831853 * edge_ps / cycle_ps)));
      #(edge_ps - $realtime);
      clk50 = !clk50;
    end
  end

  wire        sensor_clk;
  wire [5:0]  sensor_data;
  wire        sensor_sync;
  wire        sensor_rst_n, sensor_en, sensor_cfg_sck, sensor_cfg_mosi, sensor_cfg_cs_n;
  wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0]  sdram_a_ba;
  wire [12:0] sdram_a_addr;
  wire [31:0] sdram_a_dq;
  wire [3:0]  sdram_a_dqm;
  wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0]  sdram_b_ba;
  wire [12:0] sdram_b_addr;
  wire [31:0] sdram_b_dq;
  wire [3:0]  sdram_b_dqm;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        rgmii_rxc, rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        phy_mdc, phy_rst_n;
  tri1        phy_mdio;
  wire        mcu_sck, mcu_cs_n, mcu_mosi, mcu_miso, mcu_irq;
  wire [1:0]  led;

  sensor_tx #(.BIT_PS(BIT_PS), .CLOCK_HALF_PS(SENSOR_HALF_PS)) tx (.sensor_clk, .sensor_data, .sensor_sync);

  // Sensor clock offset and wander, in ppm of 600 Mb/s
  initial begin
    tx.ppm        = real'(plusarg("sensor_ppm", 0));
    tx.wander_ppm = real'(plusarg("sensor_wander_ppm", 0));
    tx.wander_us  = real'(plusarg("sensor_wander_us", 1000));
  end

  // Measure every clock from the end of configuration to the end of the run
  bit metering = 1'b0;

  clock_meter osc_meter (.clk(clk50), .enable(metering));
  clock_meter link_meter (.clk(sensor_clk), .enable(metering));
`ifndef NETLIST
  clock_meter sdram_meter (.clk(dut.clk_sdram), .enable(metering));
  clock_meter eth_meter (.clk(dut.clk_eth), .enable(metering));
  clock_meter det_meter (.clk(dut.clk_det), .enable(metering));
`endif

  // The netlist is synthesized with these values already in place
`ifdef NETLIST
  top dut (
`else
  top #(
    .COLS(COLS), .ROWS(ROWS), .SDRAM_INIT_WAIT(INIT_WAIT),
    .MONITOR_WINDOW(512), .MONITOR_MIN(45), .MONITOR_MAX(51), .POR_CYCLES(16)
  ) dut (
`endif
    .clk50,
    .sensor_clk, .sensor_data, .sensor_sync, .sensor_rst_n, .sensor_en,
    .sensor_cfg_sck, .sensor_cfg_mosi, .sensor_cfg_miso(1'b0), .sensor_cfg_cs_n,
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n, .sdram_a_we_n,
    .sdram_a_ba, .sdram_a_addr, .sdram_a_dq, .sdram_a_dqm,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n, .sdram_b_we_n,
    .sdram_b_ba, .sdram_b_addr, .sdram_b_dq, .sdram_b_dqm,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n,
    .mcu_sck, .mcu_cs_n, .mcu_mosi, .mcu_miso, .mcu_irq, .led
  );

  // Add a refresh to each controller's debt every 130 cycles, eight times its
  // own rate. Its timer is forced two counts short of the interval for one
  // cycle, so the controller itself counts up and owes one refresh more.
`ifdef SDRAM_STALL
`ifndef NETLIST
  initial begin
    @(posedge dut.sdram_init_done[0]);
    forever begin
      repeat (130) @(negedge dut.clk_sdram);
      force dut.sdram_a.refresh_timer = 11'(dut.sdram_a.T_REFI - 2);
      force dut.sdram_b.refresh_timer = 11'(dut.sdram_b.T_REFI - 2);
      @(negedge dut.clk_sdram);
      release dut.sdram_a.refresh_timer;
      release dut.sdram_b.refresh_timer;
    end
  end
`endif
`endif

  wire [31:0] violations_a, violations_b;
  wire        lost_a, lost_b;

  sdram_model #(.NAME("sdram_a"), .T_POWER_UP(INIT_WAIT - 4), .SEED(11)) memory_a (
    .clk(sdram_a_clk), .cke(sdram_a_cke), .cs_n(sdram_a_cs_n), .ras_n(sdram_a_ras_n),
    .cas_n(sdram_a_cas_n), .we_n(sdram_a_we_n), .ba(sdram_a_ba), .addr(sdram_a_addr),
    .dqm(sdram_a_dqm), .dq(sdram_a_dq), .violations(violations_a), .contents_lost(lost_a)
  );

  sdram_model #(.NAME("sdram_b"), .T_POWER_UP(INIT_WAIT - 4), .SEED(12)) memory_b (
    .clk(sdram_b_clk), .cke(sdram_b_cke), .cs_n(sdram_b_cs_n), .ras_n(sdram_b_ras_n),
    .cas_n(sdram_b_cas_n), .we_n(sdram_b_we_n), .ba(sdram_b_ba), .addr(sdram_b_addr),
    .dqm(sdram_b_dqm), .dq(sdram_b_dq), .violations(violations_b), .contents_lost(lost_b)
  );

  spi_master #(.HALF_PERIOD(50.0)) mcu (.sck(mcu_sck), .cs_n(mcu_cs_n), .mosi(mcu_mosi), .miso(mcu_miso));

  rgmii_rx #(
    .DST_MAC(DST_MAC), .SRC_MAC(SRC_MAC), .SRC_IP(SRC_IP), .DST_IP(DST_IP),
    .SRC_PORT(SRC_PORT), .DST_PORT(DST_PORT)
  ) host (.rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  rgmii_phy phy (.rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd);

  // Register access over SPI. Case actions and the progress monitor run in
  // their own processes, so every transaction takes the port first.
  int spi_errors = 0;
  bit spi_taken = 1'b0;

  task automatic spi_take();
    while (spi_taken) #(100_000);
    spi_taken = 1'b1;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [7:0] status;
    spi_take();
    mcu.write(addr, data, status);
    spi_taken = 1'b0;
    if (status != 8'h00) begin
      spi_errors++;
      $display("[%0d ns] register write %04h = %08h: status %02h", now_ns(), addr, data, status);
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [7:0] status;
    spi_take();
    mcu.read(addr, data, status);
    spi_taken = 1'b0;
    if (status != 8'h00) begin
      spi_errors++;
      $display("[%0d ns] register read %04h: status %02h", now_ns(), addr, status);
    end
  endtask

  task automatic reg_read_status(input logic [15:0] addr, output logic [31:0] data, output logic [7:0] status);
    spi_take();
    mcu.read(addr, data, status);
    spi_taken = 1'b0;
  endtask

  // Stimulus from the reference model
  string       stimulus_dir;
  string       out_dir;
  string       case_name;
  int          frames_total;
  int          period_slots;
  logic [23:0] raw [MAX_FRAMES * WELLS];
  logic [$bits(det_params_t)-1:0] param_lines [2];
  logic [15:0] k_words [4];
  logic [4:0]  shift_value;
  logic [31:0] offset_words [COLS];

  task automatic load_stimulus();
    int    fd, count;
    string line;
    logic [31:0] from_frame, shift_word;

    $readmemh({stimulus_dir, "/raw.hex"}, raw, 0, frames_total * WELLS - 1);
    $readmemh({stimulus_dir, "/params.hex"}, param_lines);
    fd = $fopen({stimulus_dir, "/cond.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/cond.hex", stimulus_dir);
    count = $fscanf(fd, "%h %h %h %h %h %h", from_frame, k_words[0], k_words[1], k_words[2],
                    k_words[3], shift_word);
    if (count != 6) $fatal(1, "cond.hex: settings line has %0d fields", count);
    shift_value = shift_word[4:0];
    for (int c = 0; c < COLS; c++)
      if ($fscanf(fd, "%h", offset_words[c]) != 1) $fatal(1, "cond.hex: offset %0d missing", c);
    $fclose(fd);
  endtask

  // Write one parameter set into the shadows and apply it
  task automatic load_params(input int line);
    logic [31:0] value;
    int          tries;

    write_shadows(line);
    reg_write(16'(R_DP_APPLY), 32'd1);

    // wait for the bank to fill
    tries = 0;
    do begin
      reg_read(16'(R_DP_APPLY), value);
      tries++;
    end while (value[0] && tries < 200);
    check(!value[0], $sformatf("parameter set %0d applied, bank %0d in force", line, value[1]));
  endtask

  task automatic write_shadows(input int line);
    det_params_t p;

    p = det_params_t'(param_lines[line]);
    for (int d = 0; d < N_DYES; d++) begin
      reg_write(16'(R_DP_BASE) + 16'(DP_MU + d), {p.mu[d][1], p.mu[d][0]});
      reg_write(16'(R_DP_BASE) + 16'(DP_INVNORM + d), 32'(p.invnorm[d]));
      reg_write(16'(R_DP_BASE) + 16'(DP_T_EXT + d), 32'(p.t_ext[d]));
      reg_write(16'(R_DP_BASE) + 16'(DP_T_END + d), 32'(p.t_end[d]));
      for (int j = 0; j < CHAIN_LEN; j++)
        reg_write(16'(R_DP_BASE) + 16'(DP_T_START + T_START_STRIDE * d + j), 32'(p.t_start[d][j]));
    end
    for (int k = 0; k < N_CLASSES; k++) begin
      reg_write(16'(R_DP_BASE) + 16'(DP_COEF_A + k), 32'(p.coef_a[k]));
      reg_write(16'(R_DP_BASE) + 16'(DP_COEF_B + k), 32'(p.coef_b[k]));
      reg_write(16'(R_DP_BASE) + 16'(DP_COEF_E + k), 32'(p.coef_e[k]));
      reg_write(16'(R_DP_BASE) + 16'(DP_COEF_C + k), 32'(p.coef_c[k]));
    end
    reg_write(16'(R_DP_BASE) + 16'(DP_QUAD_SHIFT), 32'(p.quad_shift));
    reg_write(16'(R_DP_BASE) + 16'(DP_T_STAY), 32'(p.t_stay));
    reg_write(16'(R_DP_BASE) + 16'(DP_P_INIT), 32'(p.p_init));
    reg_write(16'(R_DP_BASE) + 16'(DP_BASE_SHIFT), 32'(p.baseline_shift));
    reg_write(16'(R_DP_BASE) + 16'(DP_GAIN_SHIFT), 32'(p.gain_shift));
    reg_write(16'(R_DP_BASE) + 16'(DP_INIT_BASE), {p.init_baseline[1], p.init_baseline[0]});
    reg_write(16'(R_DP_BASE) + 16'(DP_INIT_GAIN), 32'(p.init_gain));
  endtask

  // Switch the detector parameters in mid-run: write a set into the shadows
  // 40 frames ahead, then apply it so that the write lands at a given slot of
  // a given frame. The apply is taken about 5.7 us after its chip select
  // falls, and the slot is counted from the frame's real start, because the
  // sensor clock drifts away from the nominal frame times. The start is known
  // once the frame's data has been sent, so the slot must be 420 or more.
  int   bank_flips = 0;

`ifndef NETLIST
  // Name both edges of every watched bit. Verilator may take a plain @(x)
  // block as combinational logic and run it only at time 0, which coverage
  // instrumentation then changes.
  always @(posedge dut.param_bank or negedge dut.param_bank) if (frame0_ps >= 0) begin
    bank_flips++;
    $fdisplay(log_fd, "B %0d %0d", dut.param_bank, $time);
    $display("[%0d ns] param_bank is %0d in the sdram domain", now_ns(), dut.param_bank);
  end
`endif

  task automatic switch_bank(input int line, input int frame, input int slot);
    logic [31:0] value;
    int          tries;

    #(frame_time(frame - 40) - $time);
    write_shadows(line);
    while (frame_bound <= frame) #(100_000);
    #(frame_start_ps[frame] + longint'(slot) * SLOT_PS - 64'd5_700_000 - $time);
    $display("[%0d ns] parameter set %0d applied for slot %0d of frame %0d", now_ns(), line, slot, frame);
    reg_write(16'(R_DP_APPLY), 32'd1);
    $fdisplay(log_fd, "M apply %0d %0d", line, $time);
    tries = 0;
    do begin
      reg_read(16'(R_DP_APPLY), value);
      tries++;
    end while (value[0] && tries < 200);
    check(!value[0], $sformatf("parameter set %0d applied in mid-run after %0d polls, bank %0d in force",
                               line, tries, value[1]));
  endtask

  // Sensor lanes
  int skew [7] = '{300, 2 * BIT_PS + 900, 1100, 5 * BIT_PS + 200, 700, BIT_PS + 1500, 3 * BIT_PS + 50};

  function automatic int tap_for(input int lane);
    return ((BIT_PS / 2 - skew[lane] % BIT_PS + BIT_PS) % BIT_PS) / 25;
  endfunction

  bit training = 1'b1;
  bit training_done = 1'b0;

  initial begin
    for (int l = 0; l < 7; l++) tx.skew_ps[l] = skew[l];
    while (training) tx.send_train(1);
    training_done = 1'b1;
  end

  // Log each rise of aligned, each FS that the receiver decodes and each
  // entry into the eye scan after training
  int eye_scans = 0;

`ifndef NETLIST
  wire scanning = dut.rx_state == 4'd8;

  always @(posedge dut.rx_aligned) if (frame0_ps >= 0) $fdisplay(log_fd, "M aligned %0d", $time);
  always @(posedge dut.sensor_path.rx.code_fs) if (frame0_ps >= 0) $fdisplay(log_fd, "M fs_seen %0d", $time);
  always @(posedge scanning) if (frame0_ps >= 0) eye_scans++;
`endif

  // Frames as sent, by stimulus index
  longint frame_start_ps [MAX_FRAMES];
  longint frame_end_ps [MAX_FRAMES];
  int     frames_sent = 0;
  int     frame_bound = 0;
  int     log_fd;

  // Send one frame. A bad sync code can replace the DATA code of one slot.
  task automatic send_frame(input int index, input int bad_row = -1, input int bad_slot = -1,
                            input logic [11:0] bad_code = CODE_IDLE);
    logic [6:0][11:0] words;
    int idle;

    idle = period_slots - (1 + ROWS * LINE_SLOTS + 2 * (ROWS - 1));
    frame_start_ps[index] = $time;

    // send FS on every lane, as the sensor link does
    tx.send_slot({7{CODE_FS}});
    for (int r = 0; r < ROWS; r++) begin
      if (r > 0) begin
        tx.send_code(CODE_IDLE);
        tx.send_code(CODE_LS);
      end
      for (int s = 0; s < LINE_SLOTS; s++) begin
        int w;
        w = index * WELLS + r * COLS + 3 * s;
        words[0] = raw[w][11:0];
        words[1] = raw[w][23:12];
        words[2] = raw[w + 1][11:0];
        words[3] = raw[w + 1][23:12];
        words[4] = raw[w + 2][11:0];
        words[5] = raw[w + 2][23:12];
        words[6] = (r == bad_row && s == bad_slot) ? bad_code : CODE_DATA;
        tx.send_slot(words);
      end
    end
    frame_end_ps[index] = $time;
    $fdisplay(log_fd, "F %0d %0d %0d", index, frame_start_ps[index], frame_end_ps[index]);
    frames_sent++;
    if (index >= frame_bound) frame_bound = index + 1;
    tx.send_idle(idle);
  endtask

  // Datagrams from the host model
  int datagrams = 0;
  int record_datagrams = 0;
  int status_datagrams = 0;
  int trace_datagrams = 0;
  int records_received = 0;
  int sequence_errors = 0;
  int header_errors = 0;
  int trace_errors = 0;
  int trace_short = 0;
  int trace_samples = 0;
  longint first_datagram_ns = -1;
  logic [31:0] next_sequence = '0;
  logic [31:0] next_record_index [2] = '{0, 0};
  int          status_blocks [$];

  // Trace selection and the frames it saw
  int trace_list [$] = '{0, 5, 31, 32, 100, 191, 192, 383};
  int trace_frame_base = 0;
  int trace_flagged [3] = '{0, 0, 0};
  int trace_parts = 0;
  int trace_open_frame = -1;
  localparam int TRACE_PART = 480;

  // Select the first +trace_wells=N wells of the frame, or the wells of
  // +trace_list=A,B,.. in that order, instead of the eight above
  function automatic void choose_trace_list();
    int    wells = plusarg("trace_wells", 0);
    string text;
    int    value;
    if ($value$plusargs("trace_list=%s", text)) begin
      trace_list.delete();
      value = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          trace_list.push_back(value);
          value = 0;
        end else begin
          value = 10 * value + int'(text[i] - "0");
        end
      return;
    end
    if (wells <= 0) return;
    if (wells > WELLS) wells = WELLS;
    if (wells > 1024) wells = 1024;
    trace_list.delete();
    for (int i = 0; i < wells; i++) trace_list.push_back(i);
  endfunction

  function automatic logic [31:0] payload_word(input int at);
    return {host.payload_bytes[at], host.payload_bytes[at + 1], host.payload_bytes[at + 2],
            host.payload_bytes[at + 3]};
  endfunction

  task automatic take_datagram();
    int          size;
    logic [15:0] magic;
    logic [7:0]  version, kind, part, flags;
    logic [31:0] sequence_number, first_item;
    logic [15:0] items;

    size = host.payload_sizes.pop_front();
    if (size < 16) begin
      header_errors++;
      $display("[%0d ns] datagram of %0d bytes", now_ns(), size);
      repeat (size) void'(host.payload_bytes.pop_front());
      return;
    end
    magic           = {host.payload_bytes[0], host.payload_bytes[1]};
    version         = host.payload_bytes[2];
    kind            = host.payload_bytes[3];
    sequence_number = payload_word(4);
    first_item      = payload_word(8);
    items           = {host.payload_bytes[12], host.payload_bytes[13]};
    part            = host.payload_bytes[14];
    flags           = host.payload_bytes[15];
    datagrams++;
    if (first_datagram_ns < 0) first_datagram_ns = now_ns();

    if (magic != 16'h5043 || version != 8'd1) begin
      header_errors++;
      $display("[%0d ns] datagram header magic %04h version %0d", now_ns(), magic, version);
    end
    // an eth reset starts the sequence again at 0
    if (sequence_number == 0 && next_sequence != 0) begin
      $display("[%0d ns] datagram sequence starts again at 0 after %0d", now_ns(), next_sequence);
    end else if (sequence_number != next_sequence) begin
      sequence_errors++;
      $display("[%0d ns] datagram sequence %0d, expected %0d", now_ns(), sequence_number, next_sequence);
    end
    next_sequence = sequence_number + 1;

    case (kind)
      8'd1: begin
        record_datagrams++;
        if (size != 16 + 16 * items || items == 0 || items > 90 || part > 1) begin
          header_errors++;
          $display("[%0d ns] record datagram: %0d bytes, %0d items, lane %0d", now_ns(), size, items, part);
        end else begin
          if (first_item != next_record_index[part[0]] || flags[0]) begin
            $display("[%0d ns] lane %0d records %0d.. after %0d, flags %02h", now_ns(), part,
                     first_item, next_record_index[part[0]], flags);
          end
          next_record_index[part[0]] = first_item + items;
          if (flags[0]) $fdisplay(log_fd, "M records_lost %0d %0d %0d", part, first_item, $time);
          for (int i = 0; i < items; i++) begin
            logic [127:0] record;
            for (int b = 0; b < 16; b++) record = {record[119:0], host.payload_bytes[16 + 16 * i + b]};
            $fdisplay(log_fd, "R %0d %0d %0d %032h", part, first_item + i, $time, record);
            records_received++;
          end
        end
      end
      8'd2: begin
        trace_datagrams++;
        check_trace(first_item, items, part, size, flags);
      end
      8'd3: begin
        status_datagrams++;
        $fwrite(log_fd, "S %0d %0d %0d %02h", first_item, $time, items, flags);
        for (int i = 0; i < items && 16 + 4 * i + 3 < size; i++)
          $fwrite(log_fd, " %08h", payload_word(16 + 4 * i));
        $fwrite(log_fd, "\n");
        status_blocks.push_back(first_item);
        $display("[%0d ns] status datagram of block %0d, %0d words", now_ns(), first_item, items);
      end
      default: begin
        header_errors++;
        $display("[%0d ns] datagram type %0d", now_ns(), kind);
      end
    endcase
    repeat (size) void'(host.payload_bytes.pop_front());
  endtask

  // Compare a trace datagram with the raw frame it came from. Trace capture
  // counts frames from its own reset, so a sensor reset starts its numbering
  // again and the offset is found anew from the samples.
  function automatic bit trace_matches(input int index, input int items, input int first = 0);
    if (index < 0 || index >= frame_bound) return 1'b0;
    for (int i = 0; i < items; i++)
      if ({host.payload_bytes[16 + 3 * i], host.payload_bytes[17 + 3 * i], host.payload_bytes[18 + 3 * i]}
          != raw[index * WELLS + trace_list[first + i]]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_trace(input logic [31:0] frame, input logic [15:0] items, input logic [7:0] part,
                             input int size, input logic [7:0] flags);
    int previous, first, whole;
    bit last;

    // Part p holds the entries from 480 p on. Only the last part of a frame
    // carries flags, and a frame that ended before every entry was matched
    // carries bit 2 with the samples of the entries it reached.
    first = TRACE_PART * int'(part);
    whole = trace_list.size() - first;
    last  = flags != 0 || items < TRACE_PART || items == whole;
    if (part > 0) trace_parts++;
    if (last && items < whole && flags[2]) trace_short++;
    for (int bit_index = 0; bit_index < 3; bit_index++)
      if (flags[bit_index]) trace_flagged[bit_index]++;
    if (size != 16 + 3 * items || items > whole || items > TRACE_PART || (!last && flags != 0) ||
        (last && items < whole && !flags[2]) || (part > 0 && int'(frame) != trace_open_frame)) begin
      trace_errors++;
      if (trace_errors < 4) begin
        $display("[%0d ns] trace datagram of frame %0d: %0d bytes, %0d items, part %0d", now_ns(), frame,
                 size, items, part);
        // name the frame and well that each sample came from
        for (int i = 0; i < items && 16 + 3 * i + 2 < size; i++) begin
          logic [23:0] sample;
          string       found;
          sample = {host.payload_bytes[16 + 3 * i], host.payload_bytes[17 + 3 * i], host.payload_bytes[18 + 3 * i]};
          found = "";
          for (int f = (frames_sent > 4 ? frames_sent - 4 : 0); f <= frames_sent && f < frames_total; f++)
            for (int w = 0; w < WELLS; w++)
              if (raw[f * WELLS + w] == sample) found = {found, $sformatf(" frame %0d well %0d", f, w)};
          $display("  sample %0d: %06h,%s", i, sample, found == "" ? " sent in no recent frame" : found);
        end
      end
      return;
    end
    trace_samples += items;
    trace_open_frame = last ? -1 : int'(frame);
    if (trace_matches(int'(frame) + trace_frame_base, items, first)) begin
      $fdisplay(log_fd, "T %0d %0d %0d %0d %02h %0d", frame, int'(frame) + trace_frame_base, $time, items, flags, part);
      return;
    end
    previous = trace_frame_base;
    for (int candidate = frame_bound - 1; candidate >= 0; candidate--)
      if (trace_matches(candidate, items, first)) begin
        trace_frame_base = candidate - int'(frame);
        if (previous != trace_frame_base)
          $display("[%0d ns] trace frame %0d is stimulus frame %0d", now_ns(), frame, candidate);
        $fdisplay(log_fd, "T %0d %0d %0d %0d %02h %0d", frame, candidate, $time, items, flags, part);
        return;
      end

    // A frame whose samples were dropped at its start holds a later run of the list
    if (flags[0])
      for (int skip = 1; skip <= whole - int'(items); skip++)
        if (trace_matches(int'(frame) + trace_frame_base, items, first + skip)) begin
          $display("[%0d ns] trace frame %0d holds list entries %0d to %0d", now_ns(), frame, first + skip,
                   first + skip + int'(items) - 1);
          $fdisplay(log_fd, "T %0d %0d %0d %0d %02h %0d %0d", frame, int'(frame) + trace_frame_base, $time, items,
                    flags, part, first + skip);
          return;
        end
    trace_errors++;
    if (trace_errors < 10)
      $display("[%0d ns] trace frame %0d matches no frame sent, first sample %06h", now_ns(), frame,
               {host.payload_bytes[16], host.payload_bytes[17], host.payload_bytes[18]});
  endtask

  initial begin
    forever begin
      @(negedge rgmii_txc);
      while (host.payload_sizes.size() > 0) take_datagram();
    end
  end

  // Register map of release 1.1, kept apart from ctrl_pkg so that the
  // bench does not take the map from the design it checks
  localparam logic [31:0] MAP_VERSION    = 32'h0003_0000;
  localparam logic [15:0] A_CHAIN_LEN    = 16'h0007;
  localparam int          T_START_STRIDE = 8;

  // Configure the image
  task automatic configure();
    logic [31:0] value;
    int          model_chain;

    reg_read(16'h0000 | 16'(R_ID), value);
    check(value == ID_VALUE, $sformatf("SPI: ID register reads %08h", value));
    reg_read(16'h0000 | 16'(R_VERSION), value);
    check(value == MAP_VERSION, $sformatf("SPI: VERSION reads %08h, expected %08h", value, MAP_VERSION));

    // Stop at once when the image and the model decode different chains,
    // because every record would then differ for that one reason.
    model_chain = plusarg("model_chain_len", 0);
    reg_read(A_CHAIN_LEN, value);
    check(value == 32'(model_chain),
          $sformatf("SPI: chain length of the image %0d matches the model's %0d", value, model_chain));
    if (value != 32'(model_chain)) begin
      $display("chain length differs, run stopped");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    reg_write(16'(R_SCRATCH), 32'hA5C3_0F96);
    reg_read(16'(R_SCRATCH), value);
    check(value == 32'hA5C3_0F96, "SPI: scratch register holds a written value");

    // Ethernet
    reg_write(16'(R_ETH_SRC_MAC_H), 32'(SRC_MAC[47:32]));
    reg_write(16'(R_ETH_SRC_MAC_L), SRC_MAC[31:0]);
    reg_write(16'(R_ETH_DST_MAC_H), 32'(DST_MAC[47:32]));
    reg_write(16'(R_ETH_DST_MAC_L), DST_MAC[31:0]);
    reg_write(16'(R_ETH_SRC_IP), SRC_IP);
    reg_write(16'(R_ETH_DST_IP), DST_IP);
    reg_write(16'(R_ETH_PORTS), {SRC_PORT, DST_PORT});
    reg_write(16'(R_ETH_FLUSH_US), 32'd5);
    reg_write(16'(R_ETH_CTRL), 32'd1);
    reg_write(A_MDIO | 16'h0002, 32'd1);

    // conditioning matrix, applied at a frame start
    reg_write(16'(R_SENSOR_K0), {k_words[1], k_words[0]});
    reg_write(16'(R_SENSOR_K1), {k_words[3], k_words[2]});
    reg_write(16'(R_SENSOR_SHIFT), 32'(shift_value));
    reg_write(16'(R_SENSOR_APPLY), 32'd1);

    // Fill bank 1 from line 1 first, so that each bank holds the line of its own number
    load_params(1);
    load_params(0);

    // lane taps
    for (int l = 0; l < 7; l++) reg_write(A_SENSOR_CTRL | 16'(8 + l), 32'(tap_for(l)));
    $display("[%0d ns] configuration written over SPI, %0d access errors", now_ns(), spi_errors);
  endtask

  task automatic train();
    logic [31:0] value;
    int          polls;

    // wait for the release, then give every lane time to step through its slips
    polls = 0;
    do begin
      reg_read(A_SENSOR_CTRL | 16'h0001, value);
      polls++;
    end while ((value[0] || value[6:4] != 3'd5) && polls < 400);
    check(!value[0] && value[6:4] == 3'd5, $sformatf("training: sensor domain released after %0d polls", polls));
    #(20_000_000);
    training = 1'b0;
    wait (training_done);
    tx.send_idle(20);
    reg_read(A_SENSOR_CTRL | 16'h0001, value);
    check(value[3:2] == 2'b11 && value[0] == 1'b0, $sformatf("training: trained and aligned (%08h)", value));
    reg_read(A_SENSOR_CTRL | 16'h0006, value);
    check(value[0] == 1'b1, "training: alignment saved for restore");
  endtask

  // The conditioning matrix is pushed into the sensor domain on apply and
  // frame_cond takes it at the next frame start, so the first frame after the
  // apply must already run with it. One frame with the run disabled shows it.
  task automatic prime_conditioning();
    logic [31:0] low, high;

    send_frame(0);
    tx.send_idle(period_slots);
    reg_read(A_COND | 16'h0005, low);
    reg_read(A_COND | 16'h0006, high);
    check(low == {k_words[1], k_words[0]} && high == {k_words[3], k_words[2]},
          $sformatf("conditioning: applied matrix in force from the first frame after the apply (active %08h %08h)",
                    low, high));
    frames_sent = 0;
  endtask

  // Offsets and trace list sit in the sensor domain, so they wait for its release
  task automatic configure_sensor_domain();
    logic [31:0] value;

    for (int c = 0; c < COLS; c++) reg_write(A_COND | 16'(12'h400 + c), offset_words[c]);
    reg_read(A_COND | 16'(12'h400 + COLS - 1), value);
    check(value == offset_words[COLS - 1], "conditioning: offset table reads back");
    choose_trace_list();
    for (int i = 0; i < trace_list.size(); i++) reg_write(A_TRACE | 16'(i), 32'(trace_list[i]));
    reg_write(A_TRACE | 16'h0400, trace_list.size());
  endtask

  // Count the traffic on each controller port
`ifndef NETLIST
  int commands_write [2] = '{0, 0}, commands_read [2] = '{0, 0}, words_pulled [2] = '{0, 0}, words_read [2] = '{0, 0};
  for (genvar d = 0; d < 2; d++) begin : g_port_count
    always @(posedge dut.clk_sdram) begin
      if (dut.mem_cmd_valid[d] && dut.mem_cmd_ready[d]) begin
        if (dut.mem_cmd_write[d]) commands_write[d]++;
        else commands_read[d]++;
      end
      if (dut.mem_cmd_valid[d] && dut.mem_cmd_ready[d] && commands_write[d] + commands_read[d] <= plusarg("show_commands", 0))
        $display("[%0d ns] SDRAM %s command %0d: %s bank %0d row %0d column %0d", now_ns(), d ? "B" : "A",
                 commands_write[d] + commands_read[d], dut.mem_cmd_write[d] ? "write" : "read",
                 dut.mem_cmd_addr[d][23:22], dut.mem_cmd_addr[d][21:9], dut.mem_cmd_addr[d][8:0]);
      if (dut.mem_wr_ready[d]) words_pulled[d]++;
      if (dut.mem_rd_valid[d]) words_read[d]++;
    end
  end
`endif

  // Count the commands at the pins of SDRAM A
  int pin_commands [8] = '{default: 0};
  always @(posedge sdram_a_clk)
    if (!sdram_a_cs_n && sdram_a_cke) pin_commands[{sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n}]++;

  // Print the corner-turn counters
  task automatic corner_report();
    logic [31:0] state, next_frame, next_block, period, committed, missing, cut, dropped, abandoned, overrun_drops;
    logic [31:0] relearns;
    reg_read(A_CORNER | 16'h0000, state);
    reg_read(A_CORNER | 16'h0001, next_frame);
    reg_read(A_CORNER | 16'h0002, next_block);
    reg_read(A_CORNER | 16'h0003, period);
    reg_read(A_CORNER | 16'h0004, committed);
    reg_read(A_CORNER | 16'h0005, missing);
    reg_read(A_CORNER | 16'h0006, cut);
    reg_read(A_CORNER | 16'h0007, dropped);
    reg_read(A_CORNER | 16'h0008, abandoned);
    reg_read(A_CORNER | 16'h0009, overrun_drops);
    $fdisplay(log_fd, "M group_drops %0d %0d %0d", overrun_drops[15:0], overrun_drops[31:16], $time);
    reg_read(A_CORNER | 16'h000E, relearns);
    $fdisplay(log_fd, "M period_reg %0d %0d %0d", period, relearns[15:0], $time);
`ifndef NETLIST
    for (int d = 0; d < 2; d++)
      $display("[%0d ns] SDRAM %s port: %0d write and %0d read commands, %0d words written, %0d read, command %s",
               now_ns(), d ? "B" : "A", commands_write[d], commands_read[d], words_pulled[d], words_read[d],
               dut.mem_cmd_valid[d] ? (dut.mem_cmd_write[d] ? "write waiting" : "read waiting") : "idle");
`endif
    $display("[%0d ns] SDRAM A pins: %0d activates, %0d reads, %0d writes, %0d precharges, %0d refreshes, %0d mode sets",
             now_ns(), pin_commands[3], pin_commands[5], pin_commands[4], pin_commands[2], pin_commands[1], pin_commands[0]);
    $display("[%0d ns] corner turn: state %02h, next frame %0d, next block %0d, period %0d, %0d committed, %0d missing, %0d cut, %0d words dropped, %0d blocks abandoned, %0d and %0d groups dropped",
             now_ns(), state[7:0], next_frame, next_block, period, committed, missing, cut, dropped, abandoned,
             overrun_drops[15:0], overrun_drops[31:16]);
  endtask

  // Count trace words on both sides of their crossing
`ifndef NETLIST
  int trace_words_in = 0, trace_words_out = 0, trace_firsts_in = 0, trace_firsts_out = 0;
  always @(posedge dut.sclk) if (dut.trace_valid && dut.trace_ready) begin
    trace_words_in++;
    if (dut.trace_first) trace_firsts_in++;
  end
  always @(posedge dut.clk_eth) if (dut.eth_trace_valid && dut.eth_trace_ready) begin
    trace_words_out++;
    if (dut.eth_trace_word[33]) trace_firsts_out++;
  end
`endif

  // Print the sensor counters, so that a lost frame can be traced to its cause
  task automatic sensor_report();
    logic [31:0] status, clock_faults, sync_faults, releases, started, ended, aborts, overflows, skipped;
    logic [31:0] trace_seen, trace_skipped, trace_cut, trace_length, realigns;
    reg_read(A_SENSOR_CTRL | 16'h0001, status);
    reg_read(A_SENSOR_CTRL | 16'h0002, clock_faults);
    reg_read(A_SENSOR_CTRL | 16'h0003, sync_faults);
    reg_read(A_SENSOR_CTRL | 16'h0004, releases);
    reg_read(A_COND | 16'h0000, started);
    reg_read(A_COND | 16'h0001, ended);
    reg_read(A_COND | 16'h0002, aborts);
    reg_read(A_COND | 16'h0003, skipped);
    reg_read(A_COND | 16'h0004, overflows);
    reg_read(A_TRACE | 16'h0401, trace_seen);
    reg_read(A_TRACE | 16'h0402, trace_skipped);
    reg_read(A_TRACE | 16'h0403, trace_cut);
    reg_read(A_TRACE | 16'h0400, trace_length);
    $display("[%0d ns] sensor: status %02h, %0d clock faults, %0d sync faults, %0d releases", now_ns(),
             status[7:0], clock_faults, sync_faults, releases);
    $display("[%0d ns] conditioning: %0d frames started, %0d ended, %0d aborts, %0d skipped, %0d overflows since the last sensor reset",
             now_ns(), started, ended, aborts, skipped, overflows);
    $display("[%0d ns] trace capture: list of %0d wells, %0d frames seen, %0d skipped for want of room, %0d cut",
             now_ns(), trace_length, trace_seen, trace_skipped, trace_cut);
    $fdisplay(log_fd, "M trace_counts %0d %0d %0d %0d", trace_seen, trace_skipped, trace_cut, $time);

    // realignments on the first FS, and eye scans since the run started
    reg_read(A_SENSOR_CTRL | 16'h0007, realigns);
    $display("[%0d ns] sensor: %0d realignments on the first FS, lanes %06b, %0d eye scans in the run", now_ns(),
             realigns[15:0], realigns[21:16], eye_scans);
    $fdisplay(log_fd, "M realign %0d %0d %0d %0d", realigns[15:0], realigns[21:16], eye_scans, $time);
`ifndef NETLIST
    $display("[%0d ns] trace crossing: %0d words (%0d frame starts) written, %0d words (%0d frame starts) read",
             now_ns(), trace_words_in, trace_firsts_in, trace_words_out, trace_firsts_out);
`endif
  endtask

  // Check that the conditioning settings survived whatever the case did
  task automatic settings_report();
    logic [31:0] low, high, value;
    int          wrong;

    reg_read(A_COND | 16'h0005, low);
    reg_read(A_COND | 16'h0006, high);
    check(low == {k_words[1], k_words[0]} && high == {k_words[3], k_words[2]},
          $sformatf("conditioning: applied matrix in force at the end (active %08h %08h)", low, high));
    wrong = 0;
    for (int c = 0; c < COLS; c += 37) begin
      reg_read(A_COND | 16'(12'h400 + c), value);
      if (value != offset_words[c]) begin
        wrong++;
        $display("[%0d ns] offset of column %0d reads %08h, %08h was written", now_ns(), c, value, offset_words[c]);
      end
    end
    check(wrong == 0, "conditioning: offset table holds the written values at the end");
  endtask

  // The PLL outputs must carry the oscillator's offset, which shows that the
  // PLL model follows its measured input
  task automatic clock_report();
    real osc, link;
    metering = 1'b0;
    osc  = osc_meter.ppm(50.0e6);
    link = link_meter.ppm(300.0e6);
    $display("[%0d ns] clocks: oscillator %.1f ppm, sensor %.1f ppm, sensor against the oscillator %.1f ppm",
             now_ns(), osc, link, link - osc);
    $fdisplay(log_fd, "C %.2f %.2f", osc, link);
`ifndef NETLIST
    begin
      real sdram, eth, det;
      sdram = sdram_meter.ppm(400.0e6 / 3.0);
      eth   = eth_meter.ppm(125.0e6);
      det   = det_meter.ppm(87.5e6);
      check(sdram - osc < 2.0 && osc - sdram < 2.0 && eth - osc < 2.0 && osc - eth < 2.0 &&
            det - osc < 2.0 && osc - det < 2.0,
            $sformatf("clocks: PLL outputs follow the oscillator (sdram %.1f, eth %.1f, det %.1f ppm)",
                      sdram, eth, det));
    end
`endif
  endtask

  // Compare the record counters of the lane windows with the records that
  // arrived, once no more records arrive. A det reset clears the counters and
  // an eth reset drops records on their way, so the counts are only printed
  // in those cases.
  task automatic lane_report();
    logic [31:0] lane0, lane1;
    int          held, arrived;
    held = plusarg("held_domain", -1);
    for (int tries = 0; tries < 64; tries++) begin
      reg_read(A_LANE0 | 16'h0006, lane0);
      reg_read(A_LANE1 | 16'h0006, lane1);
      if (lane0 + lane1 == 32'(records_received)) break;
      arrived = records_received;
      tx.send_idle(4 * period_slots);
      if (records_received == arrived) break;
    end
    if (plusarg("resets_frame", -1) < 0 && plusarg("eth_reset_frame", -1) < 0 && held != DOM_DET && held != DOM_ETH)
      check(lane0 + lane1 == 32'(records_received),
            $sformatf("lane windows: %0d and %0d records counted, %0d received", lane0, lane1, records_received));
    else
      $display("[%0d ns] lane windows: %0d and %0d records counted, %0d received after a det or eth reset",
               now_ns(), lane0, lane1, records_received);
  endtask

  task automatic finish();
    net_case_report();
    clock_report();
    sensor_report();
    settings_report();
    corner_report();
    memory_a.report();
    memory_b.report();
    check(violations_a == 0 && violations_b == 0 && !lost_a && !lost_b,
          $sformatf("SDRAM: %0d and %0d timing violations", violations_a, violations_b));
    check(host.errors == 0 && host.frames_bad <= plusarg("allow_bad_frames", 0) && host.error_symbols == 0,
          $sformatf("RGMII: %0d good frames, %0d bad, %0d header faults, %0d error symbols",
                    host.frames_good, host.frames_bad, host.errors, host.error_symbols));
    check(header_errors == 0 && sequence_errors == 0,
          $sformatf("datagrams: %0d (%0d records, %0d status, %0d trace), %0d header and %0d sequence faults",
                    datagrams, record_datagrams, status_datagrams, trace_datagrams, header_errors,
                    sequence_errors));
    check(trace_datagrams > 0 && trace_errors == 0,
          $sformatf("trace: %0d samples, %0d wrong, %0d frames cut short and flagged", trace_samples,
                    trace_errors, trace_short));
    $display("[%0d ns] trace flags: %0d datagrams with bit 0, %0d with bit 1, %0d with bit 2 of %0d, %0d of them later parts",
             now_ns(), trace_flagged[0], trace_flagged[1], trace_flagged[2], trace_datagrams, trace_parts);
    lane_report();
`ifndef NETLIST
    if (plusarg("group_reset_block", -1) >= 0) unmatched_report();
`endif
    if (plusarg("end_run_start", 0)) final_run_start();
    check(spi_errors == 0, $sformatf("SPI: %0d accesses answered with an error", spi_errors));
`ifndef NETLIST
    check(phy_resets == 0 && phy_rst_n, $sformatf("PHY: reset released throughout the run (%0d resets)", phy_resets));
`endif
`ifdef CROSSING_CHECKS
    check(crossing_tally::in_reset == 0 && crossing_tally::ports > 0,
          $sformatf("crossings: %0d ports watched, %0d transfers, %0d in reset (%0d settings copies taken in reset, not loaded)",
                    crossing_tally::ports, crossing_tally::transfers, crossing_tally::in_reset,
                    crossing_tally::settings_in_reset));
`endif
    $fdisplay(log_fd, "E %0d", $time);
    $fclose(log_fd);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Case actions
  int     blocks_needed;
  longint frame0_ps = -1;

  function automatic longint frame_time(input int frame);
    return frame0_ps + longint'(frame) * period_slots * SLOT_PS;
  endfunction

  function automatic int plusarg(input string name, input int fallback);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) value = fallback;
    return value;
  endfunction

  // Hold a domain in reset through R_CONTROL, keeping run and trace enable.
  // Bit 1 is run start and must stay clear, or the frame numbering restarts.
  task automatic reset_domain(input int domain);
    reg_write(16'(R_CONTROL), 32'h0000_0005 | (32'd1 << (8 + domain)));
  endtask

  // Stop the sensor clock for a number of frame periods
  // Time that a number of sensor clock edges take from now, placed as the
  // transmitter places them. A stop is timed by it so that the next frame
  // keeps the sensor's own cadence. SLOT_PS is 400 ppm short of the sensor's
  // nominal slot and leaves out its offset and wander.
  function automatic longint sensor_edges_ps(input longint edges);
    real at;
    at = $realtime;
    for (longint e = 0; e < edges; e++)
      at += SENSOR_HALF_PS / (1.0 + 1.0e-6 * (tx.ppm + tx.wander_ppm * $sin(6.2831853e-6 * at / tx.wander_us)));
    return longint'(at - $realtime);
  endfunction

  // With +moved_lane=L the skew of lane L grows by exactly one bit period
  // while the clock is away, so the tap that the restore loads samples that
  // lane one bit late
  task automatic stop_clock(input int frames);
    int moved;

    $display("[%0d ns] sensor clock stopped for %0d frame periods", now_ns(), frames);
    $fdisplay(log_fd, "M stop %0d %0d", $time, frames);
    tx.clock_on = 1'b0;
    moved = plusarg("moved_lane", -1);
    if (moved >= 0) begin
      tx.skew_ps[moved] += BIT_PS;
      $display("[%0d ns] lane %0d skew moved by one bit period to %0d ps", now_ns(), moved, tx.skew_ps[moved]);
      $fdisplay(log_fd, "M lane_moved %0d %0d", moved, $time);
    end
    #(sensor_edges_ps(longint'(frames) * period_slots * 12));
    tx.clock_on = 1'b1;
    $display("[%0d ns] sensor clock running again", now_ns());
    $fdisplay(log_fd, "M clock_back %0d", $time);
  endtask

  // Write the trace list length again some frames after a sensor event, as a
  // host would, so that raw samples after the recovery are checked too
  task automatic renew_trace(input int frame);
    fork
      begin
        wait (frame0_ps >= 0);
        #(frame_time(frame) - $time);
        reg_write(A_TRACE | 16'h0400, trace_list.size());
        $display("[%0d ns] trace list length written again", now_ns());
      end
    join_none
  endtask

  // Write the trace list length again so that the write lands about 2 us
  // after the start of a frame, inside its capture. The write is taken about
  // 5.9 us after its chip select falls (LIST_WRITE_PS).
  localparam longint LIST_WRITE_PS = 64'd5_900_000;
  longint list_landed_ps = -1;

`ifndef NETLIST
  always @(posedge dut.sclk) if (dut.trace.selection_write && frame0_ps >= 0) list_landed_ps = $time;
`endif

  task automatic write_list_in_frame(input int frame);
    longint due;

    while (frame_bound < frame) #(100_000);
    due = frame_start_ps[frame - 1] + longint'(period_slots) * SLOT_PS + 64'd2_000_000;
    #(due - LIST_WRITE_PS - $time);
    list_landed_ps = -1;
    reg_write(A_TRACE | 16'h0400, trace_list.size());
    $display("[%0d ns] trace list length written during frame %0d, taken %0d ns after its start", now_ns(), frame,
             (list_landed_ps - frame_start_ps[frame]) / 1000);
    $fdisplay(log_fd, "M list_write %0d %0d", frame, list_landed_ps);
  endtask

  // Send the frames of the run, with the actions of the case
  task automatic send_run();
    int fault_frame, stop_frame, stop_frames, reset_frame, stall_frame, stall_frames, resets_frame;
    int held_frame, held_domain, trace_stall_frame, trace_stall_frames, list_write_frame;
    int period_frame, period_new;

    fault_frame  = plusarg("fault_frame", -1);
    stop_frame   = plusarg("stop_frame", -1);
    stop_frames  = plusarg("stop_frames", 0);
    reset_frame  = plusarg("reset_frame", -1);
    stall_frame  = plusarg("stall_frame", -1);
    stall_frames = plusarg("stall_frames", 0);
    resets_frame = plusarg("resets_frame", -1);
    held_frame   = plusarg("held_frame", -1);
    held_domain  = plusarg("held_domain", -1);
    trace_stall_frame  = plusarg("trace_stall_frame", -1);
    period_frame       = plusarg("period_frame", -1);
    period_new         = plusarg("period_new", period_slots);
    trace_stall_frames = plusarg("trace_stall_frames", 0);
    list_write_frame   = plusarg("list_write_frame", -1);

    if (list_write_frame > 0)
      fork
        write_list_in_frame(list_write_frame);
      join_none

    if (fault_frame >= 0) renew_trace(fault_frame + 12);
    if (stop_frame >= 0) renew_trace(stop_frame + stop_frames + 12);
    if (reset_frame >= 0) renew_trace(reset_frame + 12);

    // The sensor reset write is started early, so that the reset lands in
    // mid-frame. The sensor reset asserts about 5.8 us after the chip select
    // of its SPI write falls.
    if (reset_frame >= 0)
      fork
        begin
          wait (frame0_ps >= 0);
          #(frame_time(reset_frame) - $time + longint'(ROWS * LINE_SLOTS / 2) * SLOT_PS - 64'd5_800_000);
          $display("[%0d ns] sensor domain reset written for frame %0d", now_ns(), reset_frame);
          reset_domain(DOM_SENSOR);
          $fdisplay(log_fd, "M sensor_reset %0d %0d", $time, pixel_fifo_level());
        end
      join_none

    // report where in the frame the sensor reset really lands
`ifndef NETLIST
    if (reset_frame >= 0)
      fork
        begin
          wait (frame0_ps >= 0);
          #(frame_time(reset_frame) - $time - 64'd20_000_000);
          @(negedge dut.sensor_rst_sync_n);
          $display("[%0d ns] sensor reset asserted %0d ns after the start of frame %0d, pixel FIFO %0d words",
                   now_ns(), longint'($time - frame_time(reset_frame)) / 1000, reset_frame, pixel_fifo_level());
        end
      join_none
`endif

`ifndef NETLIST
    // domain resets, one every 40 frames, while the frames keep coming
    if (resets_frame >= 0)
      fork
        begin
          wait (frame0_ps >= 0);
          #(frame_time(resets_frame) - $time);
          reset_and_read(DOM_SENSOR, A_COND, 6667, "sensor");
          #(frame_time(resets_frame + 40) - $time);
          reset_and_read(DOM_SDRAM, A_CORNER, 7500, "sdram");
          #(frame_time(resets_frame + 80) - $time);
          reset_and_read(DOM_ETH, 16'(R_ETH_CTRL), 8000, "eth");
          #(frame_time(resets_frame + 120) - $time);
          reset_and_read(DOM_DET, A_LANE0, 11429, "det");
        end
      join_none
`endif

    // parameter bank switches, one after the other
    if (plusarg("bank_set0", -1) >= 0)
      fork
        begin
          wait (frame0_ps >= 0);
          for (int k = 0; k < 4 && plusarg($sformatf("bank_set%0d", k), -1) >= 0; k++)
            switch_bank(plusarg($sformatf("bank_set%0d", k), 0), plusarg($sformatf("bank_frame%0d", k), 0),
                        plusarg($sformatf("bank_slot%0d", k), 0));
        end
      join_none

`ifndef NETLIST
    // one domain reset, requested and held in mid-traffic
    if (held_frame >= 0)
      fork
        begin
          wait (frame0_ps >= 0);
          #(frame_time(held_frame) - $time);
          held_reset(held_domain);
        end
      join_none
    if (plusarg("eth_reset_frame", -1) >= 0)
      fork
        begin
          wait (frame0_ps >= 0);
          reset_eth_at(plusarg("eth_reset_frame", -1), plusarg("eth_reset_slot", 0));
        end
      join_none
    if (plusarg("group_reset_block", -1) >= 0)
      fork
        reset_in_group(plusarg("group_reset_block", -1));
      join_none
    if (plusarg("records_held_frame", -1) >= 0)
      fork
        begin
          wait (frame0_ps >= 0);
          hold_records(plusarg("records_held_frame", -1));
        end
      join_none
`endif

    for (int f = 0; f < frames_total; f++) begin
      if (f == 0) frame0_ps = $time;

      // Change the frame period from the start of frame period_frame on, and
      // with period_reset reset the sensor domain after the data of the frame
      // before it, as a host that reconfigures the sensor would
      if (f == period_frame - 1) begin
        $display("[%0d ns] frame period %0d slots from frame %0d on", now_ns(), period_new, period_frame);
        $fdisplay(log_fd, "M period %0d %0d %0d", period_frame, period_new, $time);
        period_slots = period_new;
        if (plusarg("period_reset", 0))
          fork
            begin
              while (frame_bound < period_frame) #(10_000);
              $display("[%0d ns] sensor domain reset written with the period change", now_ns());
              reset_domain(DOM_SENSOR);
            end
          join_none
      end
      if (f == stop_frame) begin
        // send the next frame at once, as the sensor's cadence places it
        stop_clock(stop_frames);
        f += stop_frames;
        if (f >= frames_total) break;
      end
      if (f == stall_frame) begin
        $display("[%0d ns] record path stalled for %0d frame periods", now_ns(), stall_frames);
`ifndef NETLIST
        // Force the packetizer's ready flop low, as a full record ring would.
        // Forcing the valid and ready nets between the record FIFOs and the
        // network instead lost the first record of each lane, which the lane
        // counters showed, so both sides must read one forced variable.
        force dut.network.eth.packetizer.rec_ready = 2'b00;
`endif
        fork
          begin
            #(longint'(stall_frames) * period_slots * SLOT_PS);
`ifndef NETLIST
            release dut.network.eth.packetizer.rec_ready;
`endif
            $display("[%0d ns] record path released", now_ns());
          end
        join_none
      end
      if (f == trace_stall_frame) begin
        $display("[%0d ns] trace path stalled for %0d frame periods", now_ns(), trace_stall_frames);
        $fdisplay(log_fd, "M trace_stall %0d %0d", f, $time);
`ifndef NETLIST
        // Hold the packetizer's trace ready flop low, as a ring that the link
        // cannot empty would, so that the trace FIFO fills
        force dut.network.eth.packetizer.trace_ready = 1'b0;
`endif
        fork
          begin
            #(longint'(trace_stall_frames) * period_slots * SLOT_PS);
`ifndef NETLIST
            release dut.network.eth.packetizer.trace_ready;
`endif
            $display("[%0d ns] trace path released", now_ns());
            $fdisplay(log_fd, "M trace_resume %0d", $time);
          end
        join_none
      end
      if (f == fault_frame) begin
        $display("[%0d ns] frame %0d sent with a line start code in the middle of its first line", now_ns(), f);
        send_frame(f, 0, LINE_SLOTS / 2, CODE_LS);
      end else begin
        send_frame(f);
      end
      if (f % 32 == 31) $display("[%0d ns] %0d frames sent, %0d datagrams, %0d records, %0d status", now_ns(),
                                 f + 1, datagrams, records_received, status_datagrams);
    end
  endtask

  function automatic int pixel_fifo_level();
`ifdef NETLIST
    return -1;
`else
    // the fuller of the corner turn's two pixel queues
    int a, b;
    a = int'(9'(dut.corner_turn.g_slice[0].pixel_queue.wbin - dut.corner_turn.g_slice[0].pixel_queue.rbin));
    b = int'(9'(dut.corner_turn.g_slice[1].pixel_queue.wbin - dut.corner_turn.g_slice[1].pixel_queue.rbin));
    return a > b ? a : b;
`endif
  endfunction

  // Reset each domain alone in mid-traffic and read its window as soon as the
  // port allows. The reset ends about 2 us after the write and the next SPI
  // access needs about 4 us, so the distance from the release to the first
  // access is measured and reported rather than set to one cycle.
`ifndef NETLIST
  longint release_ps [4] = '{default: -1};
  longint first_access_ps [4] = '{default: -1};
  int     watched = -1;

  always @(posedge dut.sensor_rst_sync_n) if (watched == DOM_SENSOR) release_ps[DOM_SENSOR] = $time;
  always @(posedge dut.sdram_rst_n) if (watched == DOM_SDRAM) release_ps[DOM_SDRAM] = $time;
  always @(posedge dut.eth_rst_n) if (watched == DOM_ETH) release_ps[DOM_ETH] = $time;
  always @(posedge dut.det_rst_n) if (watched == DOM_DET) release_ps[DOM_DET] = $time;
  always @(posedge dut.lb_req[2]) if (watched == DOM_SENSOR && first_access_ps[DOM_SENSOR] < 0 && release_ps[DOM_SENSOR] >= 0) first_access_ps[DOM_SENSOR] = $time;
  always @(posedge dut.lb_req[8]) if (watched == DOM_DET && first_access_ps[DOM_DET] < 0 && release_ps[DOM_DET] >= 0) first_access_ps[DOM_DET] = $time;

  task automatic reset_and_read(input int domain, input logic [15:0] addr, input int period_ps, input string name);
    logic [31:0] value;
    logic [7:0]  status;
    int          errors, good, busy;

    watched = domain;
    release_ps[domain] = -1;
    first_access_ps[domain] = -1;
    $display("[%0d ns] %s domain reset in mid-traffic", now_ns(), name);
    $fdisplay(log_fd, "M reset %s %0d", name, $time);
    reset_domain(domain);
    errors = 0;
    good = 0;
    busy = 0;
    for (int i = 0; i < 4; i++) begin
      reg_read_status(addr, value, status);
      if (status == 8'h00) good++;
      else if (status[7]) busy++;
      else errors++;
      $display("[%0d ns] %s window read %0d: status %02h data %08h", now_ns(), name, i, status, value);
    end
    check(release_ps[domain] >= 0, $sformatf("%s reset: domain released", name));
    check(busy == 0 && good > 0, $sformatf("%s reset: %0d reads answered, %0d with the error bit, none hung",
                                            name, good + errors, errors));
    if (first_access_ps[domain] >= 0)
      $display("[%0d ns] %s reset: first access reached the unit %0d cycles after the release", now_ns(), name,
               (first_access_ps[domain] - release_ps[domain]) / period_ps);
    else if (domain == DOM_SDRAM)
      $display("[%0d ns] sdram reset: no window in the sdram domain, the corner-turn window answers on the ctrl clock",
               now_ns());
    if (release_ps[domain] >= 0) $fdisplay(log_fd, "M released %s %0d", name, release_ps[domain]);
    watched = -1;
  endtask
`endif

  // A run start at the end of the run, with the lanes idle, must complete
  task automatic final_run_start();
    logic [31:0] value;
    longint      began;

    began = $time;
    reg_write(16'(R_CONTROL), 32'h0000_0007);
    do reg_read(A_CORNER, value);
    while (value[5] && $time < began + 64'd200_000_000);
    check(!value[5], $sformatf("run start at the end done %0d ns after its write, corner turn state %02h",
                               (($time - began) / 1000), value[7:0]));
  endtask

  // Held domain reset. The reset is requested over SPI and then held through
  // the fault input of reset_ctrl, as a fault of that domain would hold it, so
  // that accesses can be sent while it lasts. The release is timed so that a
  // read lands at the unit in the first cycle after the reset ends.
`ifndef NETLIST
  logic [3:0] hold_mask = '0;
  longint     ctrl_edges = 0;
  int         sck_rises = 0;
  event       address_done;
  longint     address_edge = -1;
  longint     toggle_edge [10] = '{default: -1};
  longint     unit_edges [10] = '{default: 0};
  longint     release_unit_edge [10] = '{default: -1};
  longint     request_unit_edge [10] = '{default: -1};
  bit         late_request [10] = '{default: 1'b0};

  always @(posedge clk50) ctrl_edges++;

  always @(negedge mcu_cs_n) sck_rises = 0;
  always @(posedge mcu_sck) begin
    sck_rises++;
    if (sck_rises == 24) begin
      address_edge = ctrl_edges;
      -> address_done;
    end
  end

  // Watch the request toggle and the unit side of the three domain windows
  for (genvar w = 2; w < 10; w += 3) begin : g_watch
    always @(posedge dut.control.bus.g_window[w].port.req_toggle or negedge dut.control.bus.g_window[w].port.req_toggle)
      toggle_edge[w] = ctrl_edges;
    always @(posedge dut.lb_clk[w]) unit_edges[w]++;
    always @(posedge dut.lb_rst_n[w]) release_unit_edge[w] = unit_edges[w];
    always @(posedge dut.lb_req[w]) request_unit_edge[w] = unit_edges[w];

    // take the next request toggle one unit edge late, as a synchronizer may
    logic held_toggle;

    always @(posedge late_request[w]) begin
      held_toggle = dut.control.bus.g_window[w].port.req_toggle;
      force dut.control.bus.g_window[w].port.req_sync.sampled = held_toggle;
      @(dut.control.bus.g_window[w].port.req_toggle);
      @(posedge dut.lb_clk[w]);
      #(100);
      release dut.control.bus.g_window[w].port.req_sync.sampled;
      late_request[w] = 1'b0;
    end
  end

  // Log every record that leaves a record FIFO for the eth domain
  int records_in [2] = '{0, 0};
  int records_out [2] = '{0, 0};

  always @(posedge dut.clk_eth)
    for (int lane = 0; lane < 2; lane++)
      if (dut.eth_rec_valid[lane] && dut.eth_rec_ready[lane]) begin
        records_out[lane]++;
        $fdisplay(log_fd, "X %0d %0d %032h", lane, $time, dut.eth_rec_data[lane]);
      end

  // Log every record that enters a record FIFO from its lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_record_in
    always @(posedge dut.clk_det)
      if (dut.g_lane[lane].rec_valid && dut.g_lane[lane].rec_ready) begin
        records_in[lane]++;
        $fdisplay(log_fd, "Y %0d %0d %032h", lane, $time, dut.g_lane[lane].rec_data);
      end
  end

  // Hold the packetizer's record ready low from a frame on, as a full record
  // ring would, until the eth domain is asserted in reset. The records that
  // the lanes write meanwhile stay in the record FIFOs for the reset to meet.
  task automatic hold_records(input int frame);
    #(frame_time(frame) - $time);
    $display("[%0d ns] record path held until the eth reset", now_ns());
    force dut.network.eth.packetizer.rec_ready = 2'b00;
    @(negedge dut.domain_arst_n[DOM_ETH]);
    $display("[%0d ns] eth reset asserted with %0d and %0d records in the record FIFOs", now_ns(),
             records_in[0] - records_out[0], records_in[1] - records_out[1]);
    $fdisplay(log_fd, "M fifo_held %0d %0d %0d", records_in[0] - records_out[0], records_in[1] - records_out[1],
              $time);
    release dut.network.eth.packetizer.rec_ready;
  endtask

  // Log the events that decide the frames lost to a sensor or sdram reset:
  // each frame end that leaves a pixel queue, each start that the planner
  // takes, the end of its sweep and each block it releases
  for (genvar d = 0; d < 2; d++) begin : g_reset_events
    always @(posedge dut.corner_turn.clk)
      if (frame0_ps >= 0 && dut.corner_turn.g_slice[d].pix_valid_s && dut.corner_turn.g_slice[d].pix_ready_s
          && dut.corner_turn.g_slice[d].pix_data_s[33:32] == PIX_FRAME_END)
        $fdisplay(log_fd, "M end_out %0d %0d", d, $time);

    // event code 1 is START
    always @(posedge dut.corner_turn.planner.clk)
      if (frame0_ps >= 0 && dut.corner_turn.planner.event_valid[d] && dut.corner_turn.planner.event_ready[d]
          && dut.corner_turn.planner.event_data[d][35:32] == 4'd1)
        $fdisplay(log_fd, "M start_in %0d %0d %0d", d, dut.corner_turn.planner.event_data[d][9:0], $time);
  end

  // Log every word written into the trace FIFO and every change of its write
  // side's open flag, for the case that resets the eth domain in mid-frame
  bit trace_logging = 1'b0;

  always @(posedge dut.sclk)
    if (trace_logging && dut.trace_valid && dut.trace_ready)
      $fdisplay(log_fd, "M trace_in %0d %0d %08h %0d", dut.trace_first, dut.trace_last, dut.trace_data, $time);
  always @(posedge dut.trace_wr_open or negedge dut.trace_wr_open)
    if (trace_logging) $fdisplay(log_fd, "M trace_open %0d %0d", dut.trace_wr_open, $time);

  // Follow the groups that each lane takes in, as 8 header, 64 context and
  // 1,024 sample words. The close of the sdram crossings ends the open group,
  // which is logged with the words that it got.
  localparam int GROUP_WORDS = LANE_HEADER_WORDS + LANE_CONTEXT_WORDS + LANE_SAMPLE_WORDS;

  int intake_words [2] = '{0, 0};
  int intake_block [2] = '{-1, -1};
  int intake_well [2] = '{0, 0};
  int whole_groups [2] = '{0, 0};
  int write_backs [2] = '{0, 0};
  int write_back_words [2] = '{0, 0};
  bit write_back_cut [2] = '{0, 0};
  int cut_words [2] = '{0, 0};
  int whole_at_close [2] = '{-1, -1};
  int written_at_close [2] = '{-1, -1};

  for (genvar lane = 0; lane < 2; lane++) begin : g_intake
    always @(posedge dut.clk_det) begin
      if (dut.g_lane[lane].det_in_valid && dut.g_lane[lane].det_in_ready) begin
        if (intake_words[lane] == 0) intake_block[lane] = int'(dut.g_lane[lane].det_in_word[31:0]);
        if (intake_words[lane] == 1) intake_well[lane] = int'(dut.g_lane[lane].det_in_word[17:0]);
        intake_words[lane]++;
        if (intake_words[lane] == GROUP_WORDS) begin
          whole_groups[lane]++;
          if (frame0_ps >= 0)
            $fdisplay(log_fd, "M group_in %0d %0d %0d %0d %0d", lane, intake_block[lane], intake_well[lane],
                      GROUP_WORDS, $time);
          intake_words[lane] = 0;
        end
      end
      if (dut.g_lane[lane].ctx_valid && dut.g_lane[lane].ctx_ready) begin
        write_back_words[lane] = dut.g_lane[lane].ctx_first ? 1 : write_back_words[lane] + 1;
        if (dut.g_lane[lane].ctx_first) write_backs[lane]++;
      end
    end
  end

  always @(posedge dut.far_hold[DOM_SDRAM])
    for (int lane = 0; lane < 2; lane++) begin
      whole_at_close[lane] = whole_groups[lane];
      written_at_close[lane] = write_backs[lane];
      write_back_cut[lane] = write_back_words[lane] inside {[1:LANE_CONTEXT_WORDS - 1]};
      cut_words[lane] = intake_words[lane];
      if (intake_words[lane] != 0 && frame0_ps >= 0) begin
        $fdisplay(log_fd, "M group_in %0d %0d %0d %0d %0d", lane, intake_block[lane], intake_well[lane],
                  intake_words[lane], $time);
        $display("[%0d ns] sdram crossings closed while lane %0d held %0d words of block %0d, first well %0d",
                 now_ns(), lane, intake_words[lane], intake_block[lane], intake_well[lane]);
      end
      intake_words[lane] = 0;
    end

  always @(negedge dut.corner_turn.planner.sweeping) if (frame0_ps >= 0) $fdisplay(log_fd, "M swept %0d", $time);
  always @(posedge dut.corner_turn.planner.release_block[0] or negedge dut.corner_turn.planner.release_block[0])
    if (frame0_ps >= 0)
      $fdisplay(log_fd, "M block_release %0d %0d", dut.corner_turn.planner.release_block, $time);

  // The PHY reset must stay released once configured
  int phy_resets = 0;
  always @(negedge phy_rst_n) if (frame0_ps >= 0) phy_resets++;

  function automatic string domain_name(input int domain);
    case (domain)
      DOM_SENSOR: return "sensor";
      DOM_SDRAM:  return "sdram";
      DOM_ETH:    return "eth";
      default:    return "det";
    endcase
  endfunction

  // Log the reset sequence of every domain, with the fuller pixel queue at the close
  for (genvar d = 0; d < 4; d++) begin : g_reset_log
    always @(posedge dut.far_hold[d]) if (frame0_ps >= 0)
      $fdisplay(log_fd, "M close %s %0d %0d", domain_name(d), pixel_fifo_level(), $time);
    always @(negedge dut.domain_arst_n[d]) if (frame0_ps >= 0)
      $fdisplay(log_fd, "M asserted %s %0d", domain_name(d), $time);
    always @(posedge dut.domain_arst_n[d]) if (frame0_ps >= 0)
      $fdisplay(log_fd, "M lifted %s %0d", domain_name(d), $time);
  end

  // Window of each domain. The eth domain has none, and the corner turn's
  // window 5 sits on the ctrl clock with the planner, so the sdram domain has
  // none either.
  function automatic int window_of(input int domain);
    case (domain)
      DOM_SENSOR: return 2;
      DOM_DET:    return 8;
      default:    return -1;
    endcase
  endfunction

  // eth reset written so that it reaches the sequencer at a slot of a frame,
  // about 5.8 us after the chip select of its SPI write falls. The frame's
  // start is taken from that of the frame before it, and the SPI port is
  // taken ahead, so that no other access delays the write.
  task automatic reset_eth_at(input int frame, input int slot);
    longint     due;
    logic [7:0] status;

    trace_logging = 1'b1;
    while (frame_bound < frame) #(100_000);
    due = frame_start_ps[frame - 1] + longint'(period_slots + slot) * SLOT_PS - 64'd5_800_000;
    spi_take();
    if ($time < due)
      #(due - $time);
    else
      check(1'b0, $sformatf("eth reset: SPI port free only %0d ns after the write was due", ($time - due) / 1000));
    $display("[%0d ns] eth domain reset written for slot %0d of frame %0d", now_ns(), slot, frame);
    $fdisplay(log_fd, "M reset eth %0d", $time);
    fork
      mcu.write(16'(R_CONTROL), 32'h0000_0005 | (32'd1 << (8 + DOM_ETH)), status);
      begin
        @(negedge dut.eth_rst_n);
        $display("[%0d ns] eth reset asserted %0d slots after the start of frame %0d", now_ns(),
                 ($time - frame_start_ps[frame]) / SLOT_PS, frame);
        @(posedge dut.eth_rst_n);
      end
    join
    spi_taken = 1'b0;
    check(status == 8'h00, $sformatf("eth reset: CONTROL write answered status %02h", status));
    $fdisplay(log_fd, "M released eth %0d", $time);
  endtask

  // sdram reset that closes the crossings while both lanes take in a group of
  // a block. The request is written once both lanes have taken fewer than
  // group_reset_lead words of their groups, a delay after the block's first
  // group, and reaches the sequencer about 5.8 us after its chip select falls.
  task automatic reset_in_group(input int block);
    int     lead;
    longint written, asserted;

    lead = plusarg("group_reset_lead", 64);
    wait (intake_block[0] == block || intake_block[1] == block);
    $display("[%0d ns] block %0d reached the lanes", now_ns(), block);
    #(longint'(plusarg("group_reset_delay_us", 0)) * 1_000_000);
    while (!(intake_words[0] inside {[1:lead]} && intake_words[1] inside {[1:lead]})) @(posedge dut.clk_det);
    $display("[%0d ns] sdram reset written with %0d and %0d words of groups of block %0d and %0d in the lanes",
             now_ns(), intake_words[0], intake_words[1], intake_block[0], intake_block[1]);
    written = $time;
    $fdisplay(log_fd, "M reset sdram %0d", $time);
    fork
      reset_domain(DOM_SDRAM);
      begin
        @(negedge dut.sdram_rst_n);
        asserted = $time;
        @(posedge dut.sdram_rst_n);
      end
    join
    $fdisplay(log_fd, "M released sdram %0d", $time);
    $display("[%0d ns] sdram domain released, asserted %0d ns after the write", now_ns(), (asserted - written) / 1000);
    check(cut_words[0] > 0 && cut_words[1] > 0 && cut_words[0] < GROUP_WORDS && cut_words[1] < GROUP_WORDS,
          $sformatf("sdram reset: crossings closed while the lanes held %0d and %0d words of a group",
                    cut_words[0], cut_words[1]));
  endtask

  // After an sdram reset the write-backs that reach the slices and match no
  // sent group are those of the groups that a lane had taken whole before
  // the close and not begun to write back, and the tail of a write-back that
  // the close cut. Read the counts before any run start, which clears them.
  task automatic unmatched_report();
    logic [31:0] unmatched, torn;
    int          owed [2];

    reg_read(A_CORNER | 16'h000A, unmatched);
    reg_read(A_CORNER | 16'h000B, torn);
    for (int lane = 0; lane < 2; lane++)
      owed[lane] = whole_at_close[lane] - written_at_close[lane] + int'(write_back_cut[lane]);
    check(whole_at_close[0] >= 0 && unmatched[15:0] == 16'(owed[0]) && unmatched[31:16] == 16'(owed[1])
          && torn == 0,
          $sformatf("write-backs: %0d and %0d unmatched, %0d and %0d owed at the sdram reset, %0d and %0d torn",
                    unmatched[15:0], unmatched[31:16], owed[0], owed[1], torn[15:0], torn[31:16]));
  endtask

  // Start a read at a fixed phase of the ctrl clock, so that the SPI edges
  // meet the slave's synchronizers the same way every time
  task automatic aligned_read(input logic [15:0] addr, output logic [31:0] data, output logic [7:0] status);
    spi_take();
    @(posedge clk50);
    #(5000);
    mcu.read(addr, data, status);
    spi_taken = 1'b0;
  endtask

  // Request the reset over SPI and hold it once it is asserted. The reset is
  // asserted before the write transaction ends, so it is watched from the start.
  task automatic request_and_hold(input int domain);
    fork
      reset_domain(domain);
      begin
        #(1000);
        while (dut.domain_arst_n[domain]) @(posedge clk50);
        hold_mask = 4'(1 << domain);
      end
    join
    $display("[%0d ns] %s domain in reset and held", now_ns(), domain_name(domain));
    $fdisplay(log_fd, "M held %s %0d", domain_name(domain), $time);
  endtask

  task automatic held_reset(input int domain);
    string       name;
    int          window, edges, landing;
    logic [15:0] addr;
    logic [31:0] value;
    logic [7:0]  status;
    bit          landed;

    name   = domain_name(domain);
    window = window_of(domain);
    addr   = 16'(window >= 0 ? (window == 2 ? A_COND : window == 5 ? A_CORNER : A_LANE0) : 0);

    // check the planner's view of the slices before the reset
    if (domain == DOM_SDRAM) begin
      reg_read_status(A_CORNER, value, status);
      check(status == 8'h00 && !value[6],
            $sformatf("sdram reset: corner-turn register 0 reads %08h with status %02h before the reset, slices out of reset",
                      value, status));
    end

    // count the ctrl cycles from the last address edge to the port's request
    edges = 0;
    if (window >= 0) begin
      aligned_read(addr, value, status);
      edges = int'(toggle_edge[window] - address_edge);
      check(status == 8'h00 && edges > 0 && edges < 20,
            $sformatf("%s reset: calibration read answered (status %02h), request %0d ctrl cycles after the last address edge",
                      name, status, edges));
    end

    $display("[%0d ns] %s domain reset requested in mid-traffic", now_ns(), name);
    $fdisplay(log_fd, "M reset %s %0d", name, $time);
    force dut.control.fault_rst = hold_mask | {3'b000, dut.sensor_fault_rst};
    request_and_hold(domain);
    if (domain == DOM_ETH) $fdisplay(log_fd, "M eth_reset %0d", $time);

    // the register bus stays up and shows the domain in reset
    reg_read_status(16'(R_STATUS), value, status);
    check(status == 8'h00 && value[domain], $sformatf("%s reset: STATUS reads %08h while held, domain bit set", name, value));
    reg_read_status(16'(R_SCRATCH), value, status);
    check(status == 8'h00 && value == 32'hA5C3_0F96, $sformatf("%s reset: register bus up while held (scratch %08h)", name, value));

    // an access into the domain in reset completes with the error bit
    if (window >= 0) begin
      reg_read_status(addr, value, status);
      check(status == 8'h01, $sformatf("%s reset: read of %04h while held answers status %02h, error bit alone expected",
                                        name, addr, status));
    end else begin
      #(20_000_000);
    end

    // the corner-turn window stays up and shows the slices in reset
    if (domain == DOM_SDRAM) begin
      reg_read_status(A_CORNER, value, status);
      check(status == 8'h00 && value[6] && dut.lb_rst_n[5] && !dut.sdram_rst_n,
            $sformatf("sdram reset: corner-turn register 0 reads %08h with status %02h while held, slices in reset",
                      value, status));
    end

    // Release so that the read's request reaches the unit with the release.
    // A miss moves the release by one ctrl cycle and tries again.
    landed = 1'b0;
    for (int attempt = 0; attempt < 3 && !landed; attempt++) begin
      if (attempt > 0) request_and_hold(domain);
      if (window < 0) begin
        hold_mask = '0;
        $display("[%0d ns] %s domain released, no register window of its own to reach", now_ns(), name);
        break;
      end
      release_unit_edge[window] = -1;
      request_unit_edge[window] = -1;

      // The sensor window is released by a reset copy one sclk flop behind
      // the synchronizer, so a request that leaves ctrl with the release
      // meets the release edge and is refused, and a ctrl cycle later is
      // three sclk cycles later. Its synchronizer takes the toggle one edge
      // late, as any synchronizer may, to reach the first cycle.
      late_request[window] = domain == DOM_SENSOR;
      fork
        aligned_read(addr, value, status);
        begin
          @(address_done);
          while (ctrl_edges < address_edge + edges - 1) #(1000);
          #(1000);
          hold_mask = '0;
        end
      join
      if (request_unit_edge[window] >= release_unit_edge[window] && release_unit_edge[window] >= 0)
        landing = int'(request_unit_edge[window] - release_unit_edge[window]);
      else
        landing = 0;
      landed = landing == 1;
      $display("[%0d ns] %s reset: attempt %0d, release %0d ctrl cycles after the last address edge, request in unit cycle %0d after the release, status %02h",
               now_ns(), name, attempt, edges, landing, status);
      check(landing >= 1 ? status == 8'h00 : status == 8'h01,
            $sformatf("%s reset: read around the release answers status %02h for unit cycle %0d", name, status, landing));
      if (landing < 1) edges--;
      else if (landing > 1) edges++;
    end
    if (window >= 0)
      check(landed, $sformatf("%s reset: a read reached the unit in the first cycle after the release", name));
    $fdisplay(log_fd, "M released %s %0d", name, $time);

    // the domain takes its settings again and works on
    if (domain == DOM_SDRAM) begin
      wait (dut.sdram_rst_n);
      reg_read_status(A_CORNER, value, status);
      check(status == 8'h00 && !value[6],
            $sformatf("sdram reset: corner-turn register 0 reads %08h with status %02h after the release, slices out of reset",
                      value, status));
    end
    if (domain == DOM_ETH) begin
      wait (dut.eth_rst_n);
      #(5_000_000);
      check(dut.eth_settings_loaded, "eth reset: Ethernet settings loaded again after the release");
    end
    if (domain == DOM_SENSOR) begin
      #(5_000_000);
      check(dut.sensor_settings_loaded, "sensor reset: sensor settings loaded again after the release");
    end
  endtask
`endif

  // Wait for the status of every block, which the frame watchdog releases after the last frame
  task automatic drain();
    longint limit;

    limit = frame_time(blocks_needed * BLOCK_COMMIT + BLOCK_LOOKAHEAD + 20) + longint'(LATENCY_LIMIT) * period_slots * SLOT_PS;
    while (status_datagrams < blocks_needed && $time < limit) begin
      tx.send_idle(period_slots);
      if ((($time - frame0_ps) / (period_slots * SLOT_PS)) % 64 == 0)
        $display("[%0d ns] draining: %0d of %0d status datagrams, %0d records", now_ns(), status_datagrams,
                 blocks_needed, records_received);
    end
    check(status_datagrams >= blocks_needed, $sformatf("drain: %0d status datagrams for %0d blocks",
                                                        status_datagrams, blocks_needed));
    tx.send_idle(20 * period_slots);
  endtask

  // Wait until the corner turn has cleared its context bits, because it drops
  // every pixel word while it sweeps
  task automatic wait_sweep();
    logic [31:0] value;
    int          polls;

    polls = 0;
    do begin
      reg_read(A_CORNER, value);
      polls++;
    end while (value[5:4] != 2'b00 && polls < 200);
    check(value[5:4] == 2'b00, $sformatf("corner turn: run start done and context sweep over (%02h)", value[7:0]));
  endtask

`include "tb/top/net_cases.svh"
`include "tb/top/register_cases.svh"

  // Main sequence
  initial begin
    if (!$value$plusargs("dir=%s", stimulus_dir)) $fatal(1, "+dir=DIRECTORY is required");
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("case=%s", case_name)) case_name = "baseline";
    if (!$value$plusargs("frames=%d", frames_total)) $fatal(1, "+frames=N is required");
    period_slots  = plusarg("period", 800);
    blocks_needed = plusarg("blocks", 0);
    if (frames_total > MAX_FRAMES) $fatal(1, "%0d frames, at most %0d", frames_total, MAX_FRAMES);
    log_fd = $fopen({out_dir, "/received.txt"}, "w");
    if (log_fd == 0) $fatal(1, "cannot write %s/received.txt", out_dir);
    $fdisplay(log_fd, "P %0d %0d", period_slots, period_slots * SLOT_PS);
    load_stimulus();
    $display("[%0d ns] case %s: %0d frames of %0d wells, frame period %0d slots (%0d ns)", now_ns(),
             case_name, frames_total, WELLS, period_slots, period_slots * SLOT_PS / 1000);

    // let the power-up reset and the PLLs finish
    #(8_000_000);
    configure();
    train();
    configure_sensor_domain();
    prime_conditioning();
    register_case_start();
    reg_write(16'(R_CONTROL), 32'h0000_0007);
    $display("[%0d ns] run started", now_ns());
    metering = 1'b1;
    wait_sweep();
    net_case_start();

    fork
      forever begin
        #(longint'(64) * period_slots * SLOT_PS);
        corner_report();
      end
    join_none
    send_run();
    drain();
    finish();
  end

endmodule

// Clock frequency over a window
`timescale 1ps / 1ps
module clock_meter (
  input logic clk,
  input logic enable
);

  longint edges = 0;
  real    first_ps = 0.0;
  real    last_ps = 0.0;

  always @(posedge clk) if (enable) begin
    if (edges == 0) first_ps = $realtime;
    last_ps = $realtime;
    edges++;
  end

  // offset from a nominal frequency, over whole periods between the first and last edge
  function automatic real ppm(input real nominal_hz);
    if (edges < 2) return 0.0;
    return 1.0e6 * (real'(edges - 1) / ((last_ps - first_ps) * 1.0e-12) / nominal_hz - 1.0);
  endfunction

endmodule
