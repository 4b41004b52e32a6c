// Sensor path testbench
`timescale 1ps / 1ps

module tb_sensor;

  localparam int COLS       = 192;
  localparam int ROWS       = 4;
  localparam int LINE_SLOTS = COLS / 3;
  localparam int WORDS      = ROWS * COLS / 2;
  localparam int FRAME_IDLE = 537;
  localparam int BIT_PS     = 1666;
  localparam int SLOT_PS    = 12 * BIT_PS;
  localparam int FRAME_SLOTS = 1 + ROWS * LINE_SLOTS + (ROWS - 1) * 2 + FRAME_IDLE;
  localparam int HUNT_SLOTS = 2048;
  localparam int TAP_PS     = 25;
  localparam int UI_TAPS    = 67;
  localparam int CENTRE_TOLERANCE_PS = 50;
  localparam longint FRAME_PS = longint'(FRAME_SLOTS) * SLOT_PS;

  localparam logic [11:0] CODE_IDLE = 12'h000;
  localparam logic [11:0] CODE_FS   = 12'hE38;
  localparam logic [11:0] CODE_LS   = 12'hC71;
  localparam logic [11:0] CODE_DATA = 12'h6B5;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0t ns] PASS %s", $time / 1000, what);
    end else begin
      failed++;
      $display("[%0t ns] FAIL %s", $time / 1000, what);
    end
  endtask

  // ctrl clock and reset
  logic clk50 = 1'b0;
  logic ctrl_rst = 1'b1;
  always #10000 clk50 = !clk50;

  // sensor and PHY
  logic       sensor_clk;
  logic [5:0] sensor_data;
  logic       sensor_sync;
  logic       eclk_stop, cdiv_rst, sclk, sclk_div;
  logic [6:0] dly_loadn, dly_move, dly_direction, dly_cflag;
  logic [6:0][3:0] rx_bits;

  sensor_tx #(.BIT_PS(BIT_PS)) tx (
    .sensor_clk  (sensor_clk),
    .sensor_data (sensor_data),
    .sensor_sync (sensor_sync)
  );

  sensor_phy phy (
    .sensor_clk    (sensor_clk),
    .sensor_data   (sensor_data),
    .sensor_sync   (sensor_sync),
    .eclk_stop     (eclk_stop),
    .cdiv_rst      (cdiv_rst),
    .sclk          (sclk),
    .sclk_div      (sclk_div),
    .dly_loadn     (dly_loadn),
    .dly_move      (dly_move),
    .dly_direction (dly_direction),
    .dly_cflag     (dly_cflag),
    .rx_bits       (rx_bits)
  );

  // sensor reset, asserted at once and released on sclk
  // domain_rst stands for the reset sequencer's own flop, which a case drives.
  logic       sensor_rst_req;
  logic       domain_rst = 1'b0;
  logic       sensor_arst;
  logic [1:0] sensor_rst_sync;
  logic       sensor_rst;

  assign sensor_arst = sensor_rst_req || domain_rst;

  always @(posedge sclk or posedge sensor_arst)
    if (sensor_arst) sensor_rst_sync <= 2'b11;
    else             sensor_rst_sync <= {sensor_rst_sync[0], 1'b0};
  assign sensor_rst = sensor_rst_sync[1];

  // datapath
  logic [6:0][6:0] tap_value, learned_tap;
  logic [6:0][7:0] eye_width;
  logic            tap_load_toggle, tap_override;
  logic            restore_en;
  logic [6:0][3:0] restore_slip, learned_slip;
  logic [6:0][1:0] restore_word, learned_word;
  logic [6:0]      lane_locked;
  logic            trained, aligned, rx_sync_fault;
  logic            realigned;
  logic [5:0]      realign_lanes;
  logic [3:0]      rx_state;
  logic [6:0][6:0] eye_centre;
  logic            link_hold, train_word;
  logic [6:0]      train_match;
  logic [15:0]     k00 = 16'd14746, k01 = -16'sd1638, k10 = -16'sd819, k11 = 16'd18022;
  logic [4:0]      scale_shift = 5'd18;
  logic            cond_lb_req = 1'b0, cond_lb_we = 1'b0, cond_lb_ack;
  logic [15:0]     cond_lb_addr = '0;
  logic [31:0]     cond_lb_wdata = '0, cond_lb_rdata;
  logic            pix_valid, pix_ready, overflow;
  logic [33:0]     pix_data;
  logic            raw_valid, raw_first, cond_valid, cond_first;
  logic [23:0]     raw_data;
  logic [15:0]     cond_data;
  logic [17:0]     raw_well, cond_well;
  logic            ready_block = 1'b0;

  assign pix_ready = !ready_block;

  sensor_datapath #(.COLS(COLS), .ROWS(ROWS), .HUNT_SLOTS(HUNT_SLOTS)) dp (
    .clk             (sclk),
    .rst             (sensor_rst),
    .rx_bits         (rx_bits),
    .dly_loadn       (dly_loadn),
    .dly_move        (dly_move),
    .dly_direction   (dly_direction),
    .tap_value       (tap_value),
    .tap_load_toggle (tap_load_toggle),
    .tap_override    (tap_override),
    .restore_en      (restore_en),
    .restore_slip    (restore_slip),
    .restore_word    (restore_word),
    .k00             (k00),
    .k01             (k01),
    .k10             (k10),
    .k11             (k11),
    .scale_shift     (scale_shift),
    .learned_slip    (learned_slip),
    .learned_word    (learned_word),
    .learned_tap     (learned_tap),
    .eye_width       (eye_width),
    .lane_locked     (lane_locked),
    .trained         (trained),
    .aligned         (aligned),
    .rx_state        (rx_state),
    .sync_fault      (rx_sync_fault),
`ifndef SENSOR_NO_REALIGN
    .realigned       (realigned),
    .realign_lanes   (realign_lanes),
`endif
`ifndef SENSOR_NO_LINK_TEST
    .eye_centre      (eye_centre),
    .link_hold       (link_hold),
    .train_word      (train_word),
    .train_match     (train_match),
`endif
    .lb_req          (cond_lb_req),
    .lb_we           (cond_lb_we),
    .lb_addr         (cond_lb_addr),
    .lb_wdata        (cond_lb_wdata),
    .lb_ack          (cond_lb_ack),
    .lb_rdata        (cond_lb_rdata),
`ifndef SENSOR_NO_GAP_REQUEST
    .gap_request     (1'b0),
`endif
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_ready       (pix_ready),
    .overflow        (overflow),
    .raw_valid       (raw_valid),
    .raw_data        (raw_data),
    .raw_well        (raw_well),
    .raw_first       (raw_first),
    .cond_valid      (cond_valid),
    .cond_data       (cond_data),
    .cond_well       (cond_well),
    .cond_first      (cond_first)
  );

  // ctrl side
  logic        ctrl_lb_req = 1'b0, ctrl_lb_we = 1'b0, ctrl_lb_ack;
  logic [15:0] ctrl_lb_addr = '0;
  logic [31:0] ctrl_lb_wdata = '0, ctrl_lb_rdata;

  sensor_ctrl #(
    .WINDOW       (512),
    .COUNT_MIN    (45),
    .COUNT_MAX    (51),
    .GOOD_WINDOWS (4),
    .STEP_CYCLES  (16)
  ) ctl (
    .clk             (clk50),
    .rst             (ctrl_rst),
    .sclk_div        (sclk_div),
    .rx_sync_fault   (rx_sync_fault),
    .rx_trained      (trained),
    .rx_aligned      (aligned),
    .rx_learned_slip (learned_slip),
    .rx_learned_word (learned_word),
    .rx_learned_tap  (learned_tap),
    .rx_eye_width    (eye_width),
    .rx_state        (rx_state),
`ifndef SENSOR_NO_REALIGN
    .rx_realigned    (realigned),
    .rx_realign_lanes (realign_lanes),
`endif
`ifndef SENSOR_NO_DOMAIN_RESET
    .sensor_arst_n   (!sensor_arst),
`endif
    .sensor_rst_req  (sensor_rst_req),
    .eclk_stop       (eclk_stop),
    .cdiv_rst        (cdiv_rst),
    .restore_en      (restore_en),
    .restore_slip    (restore_slip),
    .restore_word    (restore_word),
    .tap_value       (tap_value),
    .tap_load_toggle (tap_load_toggle),
    .tap_override    (tap_override),
    .lb_req          (ctrl_lb_req),
    .lb_we           (ctrl_lb_we),
    .lb_addr         (ctrl_lb_addr),
    .lb_wdata        (ctrl_lb_wdata),
    .lb_ack          (ctrl_lb_ack),
    .lb_rdata        (ctrl_lb_rdata)
  );

  // link test
  logic        run_enable = 1'b0;
  logic        link_lb_req = 1'b0, link_lb_we = 1'b0, link_lb_ack;
  logic [15:0] link_lb_addr = '0;
  logic [31:0] link_lb_wdata = '0, link_lb_rdata;

`ifndef SENSOR_NO_LINK_TEST
  sensor_link_test link (
    .clk         (sclk),
    .rst         (sensor_rst),
    .run_enable  (run_enable),
    .rx_state    (rx_state),
    .train_word  (train_word),
    .train_match (train_match),
    .eye_width   (eye_width),
    .eye_centre  (eye_centre),
    .link_hold   (link_hold),
    .lb_req      (link_lb_req),
    .lb_we       (link_lb_we),
    .lb_addr     (link_lb_addr),
    .lb_wdata    (link_lb_wdata),
    .lb_ack      (link_lb_ack),
    .lb_rdata    (link_lb_rdata)
  );
`else
  assign link_hold   = 1'b0;
  assign link_lb_ack = link_lb_req;
  assign link_lb_rdata = '0;
`endif

  // register access
  task automatic ctrl_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    @(negedge clk50);
    ctrl_lb_req   = 1'b1;
    ctrl_lb_we    = we;
    ctrl_lb_addr  = addr;
    ctrl_lb_wdata = wdata;
    @(negedge clk50);
    ctrl_lb_req = 1'b0;
    while (!ctrl_lb_ack) @(negedge clk50);
    rdata = ctrl_lb_rdata;
  endtask

  task automatic ctrl_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    ctrl_access(1'b1, addr, wdata, unused);
  endtask

  task automatic ctrl_read(input logic [15:0] addr, output logic [31:0] rdata);
    ctrl_access(1'b0, addr, '0, rdata);
  endtask

  task automatic cond_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output int latency);
    @(negedge sclk);
    cond_lb_req   = 1'b1;
    cond_lb_we    = we;
    cond_lb_addr  = addr;
    cond_lb_wdata = wdata;
    latency       = 0;
    @(negedge sclk);
    cond_lb_req = 1'b0;
    while (!cond_lb_ack && latency < 1000) begin
      @(negedge sclk);
      latency++;
    end
    rdata = cond_lb_rdata;
  endtask

  // Count the answer in sclk cycles from the cycle that samples lb_req, so
  // that an answer in the next cycle is 1.
  int link_latency = 0;

  task automatic link_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    @(negedge sclk);
    link_lb_req   = 1'b1;
    link_lb_we    = we;
    link_lb_addr  = addr;
    link_lb_wdata = wdata;
    link_latency  = 0;
    @(negedge sclk);
    link_lb_req = 1'b0;
    link_latency = 1;
    while (!link_lb_ack && link_latency < 100) begin
      @(negedge sclk);
      link_latency++;
    end
    rdata = link_lb_rdata;
  endtask

  task automatic link_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    link_access(1'b1, addr, wdata, unused);
  endtask

  task automatic link_read(input logic [15:0] addr, output logic [31:0] rdata);
    link_access(1'b0, addr, '0, rdata);
  endtask

  // settings copy and reference
  int offset0 [COLS];
  int offset1 [COLS];

  function automatic logic [7:0] condition(input int raw, input int other, input int col,
                                           input bit channel1);
    longint v0, v1, y, r;
    longint ka, kb;
    v0 = (channel1 ? other : raw) - offset0[col];
    v1 = (channel1 ? raw : other) - offset1[col];
    ka = channel1 ? longint'($signed(k10)) : longint'($signed(k00));
    kb = channel1 ? longint'($signed(k11)) : longint'($signed(k01));
    y  = ka * v0 + kb * v1;
    r  = (scale_shift == 0) ? 0 : (longint'(1) << (scale_shift - 1));
    y  = (y + r) >>> scale_shift;
    if (y < 0) return 8'd0;
    if (y > 255) return 8'd255;
    return 8'(y);
  endfunction

  // expected frames by id
  logic [31:0] expected [int][$];
  bit          received [int];
  time         fs_time [int];
  int          frames_sent = 0;

  task automatic send_frame(input int id, input int cut_row = -1, input int cut_slot = -1,
                            input int idle = FRAME_IDLE);
    int raw0 [ROWS*COLS];
    int raw1 [ROWS*COLS];
    logic [6:0][11:0] words;

    // draw the frame and its expected words
    for (int w = 0; w < ROWS * COLS; w++) begin
      raw0[w] = $urandom_range(0, 4095);
      raw1[w] = $urandom_range(0, 4095);
    end
    expected[id] = {};
    for (int w = 0; w < ROWS * COLS; w += 2) begin
      logic [15:0] even, odd;
      even = {condition(raw1[w], raw0[w], w % COLS, 1'b1), condition(raw0[w], raw1[w], w % COLS, 1'b0)};
      odd  = {condition(raw1[w+1], raw0[w+1], (w+1) % COLS, 1'b1),
              condition(raw0[w+1], raw1[w+1], (w+1) % COLS, 1'b0)};
      expected[id].push_back({odd, even});
    end

    // Send FS on the sample lanes as well, so that the receiver can check
    // the word boundary of each lane on it.
    words = {7{CODE_FS}};
    tx.send_slot(words);
    fs_time[id] = $time;
    for (int r = 0; r < ROWS; r++) begin
      if (r > 0) begin
        tx.send_code(CODE_IDLE);
        tx.send_code(CODE_LS);
      end
      for (int s = 0; s < LINE_SLOTS; s++) begin
        int w;
        w = r * COLS + 3 * s;
        words[0] = 12'(raw0[w]);
        words[1] = 12'(raw1[w]);
        words[2] = 12'(raw0[w+1]);
        words[3] = 12'(raw1[w+1]);
        words[4] = 12'(raw0[w+2]);
        words[5] = 12'(raw1[w+2]);
        words[6] = (r == cut_row && s == cut_slot) ? CODE_IDLE : CODE_DATA;
        tx.send_slot(words);
      end
    end
    tx.send_idle(idle);
    frames_sent++;
  endtask

  // pixel stream checker
  logic [31:0] current [$];
  bit          frame_open = 1'b0;
  int          aborts_seen = 0;
  int          starts_seen = 0;
  int          cut_by_reset = 0;
  int          stray_words = 0;
  int          unmatched = 0;
  int          next_match = 0;
  int          commits = 0;
  time         last_commit = 0;

  task automatic match_frame();
    for (int id = next_match; id < next_match + 64; id++) begin
      if (expected.exists(id) && expected[id] == current) begin
        received[id] = 1'b1;
        next_match   = id + 1;
        commits++;
        last_commit  = $time;
        $display("[%0t ns] frame %0d committed", $time / 1000, id);
        return;
      end
    end
    unmatched++;
    $display("[%0t ns] received frame matches no frame sent", $time / 1000);

    // show the first difference from the next frame that was sent
    for (int id = next_match; id < next_match + 64; id++)
      if (expected.exists(id)) begin
        for (int i = 0; i < WORDS; i++)
          if (current[i] != expected[id][i]) begin
            $display("  word %0d: got %08h, frame %0d has %08h", i, current[i], id, expected[id][i]);
            break;
          end
        break;
      end
  endtask

  always @(posedge sclk) begin
    if (pix_valid && pix_ready) begin
      case (pix_data[33:32])
        2'd1: begin
          if (frame_open) cut_by_reset++;
          starts_seen++;
          frame_open = 1'b1;
          current    = {};
        end
        2'd0: begin
          if (frame_open) current.push_back(pix_data[31:0]);
          else stray_words++;
        end
        2'd2: begin
          if (frame_open && current.size() == WORDS) match_frame();
          else stray_words++;
          frame_open = 1'b0;
        end
        2'd3: begin
          aborts_seen++;
          frame_open = 1'b0;
        end
      endcase
    end
  end

  // the corner turn drops a frame that a sensor reset cut off
  always @(posedge sensor_rst) if (frame_open) begin
    cut_by_reset++;
    frame_open = 1'b0;
  end

  // lane setup
  // The fractions of a bit come from the sensor model, and whole bits are added
  // here so that the word offsets are exercised.
  int whole_bits [7] = '{0, 1, 0, 15, 0, 26, 3};
  int skew [7];

  function automatic int tap_for(input int lane);
    return ((BIT_PS / 2 - skew[lane] % BIT_PS + BIT_PS) % BIT_PS) / TAP_PS;
  endfunction

  // tap that puts the lane's transitions on the sampling edge
  function automatic int worst_tap(input int lane);
    return ((BIT_PS - skew[lane] % BIT_PS) % BIT_PS) / TAP_PS;
  endfunction

  // distance of a tap from the nearest eye centre, in ps
  function automatic int centre_error(input int lane, input int tap);
    int phase;
    phase = (skew[lane] + TAP_PS * tap) % BIT_PS - BIT_PS / 2;
    return phase;
  endfunction

  int tap_written [7];
  int tap_used [7];

  // count edge clock rises from a divider reset to the first sclk rise
  int  restart_edges = 0;
  bit  restart_counting = 1'b0;
  always @(negedge cdiv_rst) begin
    restart_edges    = 0;
    restart_counting = 1'b1;
  end
  always @(posedge phy.eclk) if (restart_counting) restart_edges++;
  always @(posedge sclk) restart_counting = 1'b0;

  bit train_stop = 1'b0;
  bit train_done = 1'b0;

  // send TRAIN until every lane is locked, then 20 slots more
  task automatic train_lanes();
    train_stop = 1'b0;
    train_done = 1'b0;
    fork
      begin
        while (!train_stop) tx.send_train(1);
        train_done = 1'b1;
      end
    join_none
    wait (rx_state == 3'd2);
    $display("[%0t ns] all lanes locked, ending training", $time / 1000);
    repeat (20 * 12) @(sensor_clk);
    train_stop = 1'b1;
    wait (train_done);
    tx.send_idle(20);
  endtask

  // every lane must land on the same bit with the taps it was trained with
  task automatic check_alignment(input string label);
    bit same;
    int total [7];
    same = 1'b1;
    for (int l = 0; l < 7; l++) begin
      total[l] = 12 * learned_word[l] + learned_slip[l] + (skew[l] + TAP_PS * tap_used[l]) / BIT_PS;
      $display("  lane %0d: tap %0d slip %0d word %0d total %0d", l, tap_used[l], learned_slip[l],
               learned_word[l], total[l]);
      if (total[l] != total[0]) same = 1'b0;
    end
    check(same, {label, ": every lane delayed to the same bit"});
  endtask

  // read the saved taps and eye widths, and hold each tap against its eye centre
  task automatic check_taps(input string label, input bit scanned, input int min_eye = 56,
                           input int max_eye = 61);
    logic [31:0] value;
    bit          centred, widths;
    centred = 1'b1;
    widths  = 1'b1;
    for (int l = 0; l < 7; l++) begin
      int error;
      ctrl_read(16'h0010 + 16'(l), value);
      tap_used[l] = int'(value[14:8]);
      error = centre_error(l, tap_used[l]);
      $display("  lane %0d: skew %0d ps, tap %0d, eye %0d taps, %0d ps from the eye centre",
               l, skew[l], tap_used[l], value[23:16], error);
      if (scanned && (error > CENTRE_TOLERANCE_PS || error < -CENTRE_TOLERANCE_PS)) centred = 1'b0;
      if (scanned && (value[23:16] < 8'(min_eye) || value[23:16] > 8'(max_eye))) widths = 1'b0;
      if (!scanned && (value[23:16] != 8'd0 || tap_used[l] != tap_written[l])) widths = 1'b0;
    end
    if (scanned) begin
      check(centred, $sformatf("%s: every tap within %0d ps of its eye centre", label, CENTRE_TOLERANCE_PS));
      check(widths, $sformatf("%s: every eye %0d to %0d taps wide", label, min_eye, max_eye));
    end else begin
      check(widths, {label, ": saved taps are the written ones, no eye width"});
    end
  endtask

  // sampling window of every IDDRX2F model
  task automatic set_window(input int window);
    phy.g_lane[0].gearbox.window_ps = window;
    phy.g_lane[1].gearbox.window_ps = window;
    phy.g_lane[2].gearbox.window_ps = window;
    phy.g_lane[3].gearbox.window_ps = window;
    phy.g_lane[4].gearbox.window_ps = window;
    phy.g_lane[5].gearbox.window_ps = window;
    phy.g_lane[6].gearbox.window_ps = window;
  endtask

  // time from the sensor release to the end of the eye scan
  time release_time = 0;
  time scan_end_time = 0;
  always @(negedge sensor_rst) release_time = $time;
  logic [3:0] last_rx_state = '0;
  int         scans = 0;
  always @(posedge sclk) begin
    if (last_rx_state == 4'd8 && rx_state != 4'd8) scan_end_time = $time;
    if (last_rx_state != 4'd8 && rx_state == 4'd8) scans++;
    last_rx_state <= rx_state;
  end

  // first alignment after each sensor release
  time aligned_time = 0;
  bit  aligned_seen = 1'b0;
  always @(negedge sensor_rst) aligned_seen = 1'b0;
  always @(posedge aligned) if (!aligned_seen && !sensor_rst) begin
    aligned_seen = 1'b1;
    aligned_time = $time;
  end

  // falls of aligned and of trained outside a sensor reset, and the length
  // of every drop of aligned that has ended, in sclk cycles
  int aligned_falls = 0;
  int trained_falls = 0;
  int aligned_drops [$];
  int aligned_low = -1;
  bit aligned_before = 1'b0;
  bit trained_before = 1'b0;

  always @(posedge sclk) begin
    if (sensor_rst) begin
      aligned_low = -1;
    end else begin
      if (aligned_low >= 0) begin
        if (aligned) begin
          aligned_drops.push_back(aligned_low);
          aligned_low = -1;
        end else begin
          aligned_low++;
        end
      end else if (aligned_before && !aligned) begin
        aligned_falls++;
        aligned_low = 1;
      end
      if (trained_before && !trained) trained_falls++;
    end
    aligned_before = aligned && !sensor_rst;
    trained_before = trained && !sensor_rst;
  end

  // frames sent after a restart: the first one committed, and every one after it
  task automatic check_restart(input int first, input int last, input int limit, input string label);
    int  first_id;
    bit  all;
    for (int f = first; f <= last; f++) send_frame(f);
    first_id = -1;
    for (int f = last; f > first; f--) if (received.exists(f)) first_id = f;
    all = first_id > 0 && !received.exists(first) && first_id - first <= limit;
    for (int f = first_id; f <= last && all; f++) all = received.exists(f);
    $display("  first frame after the restart %0d, unmatched frames %0d", first_id, unmatched);
    check(all && unmatched == 0 && stray_words == 0, {label, ": cut frame dropped, later frames bit-exact"});
  endtask

  // Restart on a clock stop in mid-frame with the saved taps of the lanes in
  // `planted` moved by one unit interval. A lane that the restore leaves one
  // bit off the sync lane must be moved back on the first FS, whose frame is
  // dropped, and a restore that leaves every lane on its bit must not
  // realign.
  task automatic restore_case(input string label, input logic [6:0] planted, input int first);
    logic [31:0] value;
    int          shift [7];
    int          delay_before [7];
    logic [5:0]  expected_lanes;
    int          realigns_before;
    int          aligned_before_case;
    int          trained_before_case;
    int          scans_before;
    int          unmatched_before;
    int          stray_before;
    int          starts_before;
    int          commits_before;
    int          first_id;
    int          after_id;
    time         good_clock;
    bit          realign;

    // read the saved alignment and move the planted taps
    for (int l = 0; l < 7; l++) begin
      int tap;
      int moved;
      ctrl_read(16'h0010 + 16'(l), value);
      tap   = int'(value[14:8]);
      moved = tap;
      delay_before[l] = 12 * int'(value[5:4]) + int'(value[3:0]);
      if (planted[l]) begin
        moved = tap >= UI_TAPS ? tap - UI_TAPS : tap + UI_TAPS;
        value[14:8] = 7'(moved);
        ctrl_write(16'h0010 + 16'(l), value);
      end
      shift[l]    = (skew[l] + TAP_PS * moved) / BIT_PS - (skew[l] + TAP_PS * tap) / BIT_PS;
      tap_used[l] = moved;
    end

    // a sample lane is one bit off when it moved against the sync lane
    expected_lanes = '0;
    for (int l = 0; l < 6; l++) expected_lanes[l] = shift[l] != shift[6];
    realign = expected_lanes != '0;
    $display("[%0t ns] %s: saved taps of lanes %07b moved by %0d taps, lanes %06b expected off",
             $time / 1000, label, planted, UI_TAPS, expected_lanes);

    // stop the clock in mid-frame
    ctrl_read(16'h0007, value);
    realigns_before  = int'(value[15:0]);
    aligned_before_case = aligned_falls;
    trained_before_case = trained_falls;
    scans_before     = scans;
    unmatched_before = unmatched;
    stray_before     = stray_words;
    good_clock       = 0;
    fork
      begin
        repeat (150 * 12) @(sensor_clk);
        tx.clock_on = 1'b0;
        #(64'd30_000_000);
        tx.clock_on = 1'b1;
        good_clock = $time;
        starts_before  = starts_seen;
        commits_before = commits;
        $display("[%0t ns] sensor clock back", $time / 1000);
      end
    join_none
    for (int f = first; f < first + 14; f++) send_frame(f);

    // find the first frame committed and the first FS after the alignment
    first_id = -1;
    after_id = -1;
    for (int f = first + 13; f > first; f--) begin
      if (received.exists(f)) first_id = f;
      if (fs_time[f] > aligned_time) after_id = f;
    end
    $display("  aligned at %0t ns, first FS after it frame %0d, first frame committed %0d",
             aligned_time / 1000, after_id, first_id);
    check(!received.exists(first), {label, ": cut frame not committed"});
    if (realign)
      check(after_id > 0 && !received.exists(after_id) && first_id == after_id + 1,
            {label, ": frame of the first FS dropped, the next one committed"});
    else
      check(after_id > 0 && first_id == after_id,
            {label, ": frame of the first FS committed"});
    begin
      bit all;
      all = first_id > 0;
      for (int f = first_id; f < first + 14 && all; f++) all = received.exists(f);
      check(all && unmatched == unmatched_before && stray_words == stray_before
            && starts_seen - starts_before == commits - commits_before,
            {label, ": no frame started and lost, later frames bit-exact"});
    end

    // recovery from the first good clock
    begin
      time commit_time;
      real frames;
      commit_time = first_commit_after(good_clock);
      frames = real'(commit_time - good_clock) / real'(FRAME_PS);
      if (commit_time > good_clock)
        $display("  first frame committed %0.2f frames after the first good clock", frames);
      else
        $display("  no frame committed after the first good clock");
      check(good_clock != 0 && commit_time > good_clock && frames <= 10.0,
            {label, ": calling again within ten frames of a good clock"});
    end

    // realignment count, lanes, the drop of aligned and no eye scan
    ctrl_read(16'h0007, value);
    $display("  realignments %0d, lanes %06b, drops of aligned %0d and of trained %0d",
             int'(value[15:0]) - realigns_before, value[21:16],
             aligned_falls - aligned_before_case, trained_falls - trained_before_case);
    if (realign) begin
      check(int'(value[15:0]) == realigns_before + 1 && value[21:16] == expected_lanes,
            $sformatf("%s: one realignment of lanes %06b counted", label, expected_lanes));
      check(aligned_falls == aligned_before_case + 1 && aligned && aligned_drops.size() != 0
            && aligned_drops[$] >= 3 * 7 - 3 && aligned_drops[$] <= 3 * 7 + 3,
            $sformatf("%s: aligned low once for seven slots, %0d sclk cycles", label,
                      aligned_falls > aligned_before_case && aligned ? aligned_drops[$] : 0));
    end else begin
      check(int'(value[15:0]) == realigns_before && aligned_falls == aligned_before_case,
            {label, ": no realignment, aligned held"});
    end
    check(trained_falls == trained_before_case && trained, {label, ": trained held"});
    check(scans == scans_before, {label, ": no eye scan"});

    // the saved alignment holds the moved taps and the corrected delays
    begin
      bit saved;
      saved = 1'b1;
      for (int l = 0; l < 7; l++) begin
        int expected_delay;
        int delay;
        ctrl_read(16'h0010 + 16'(l), value);
        expected_delay = delay_before[l] + (l < 6 ? shift[6] - shift[l] : 0);
        delay = 12 * int'(value[5:4]) + int'(value[3:0]);
        $display("  lane %0d: saved tap %0d, delay %0d bits, %0d before, %0d expected", l,
                 value[14:8], delay, delay_before[l], expected_delay);
        if (int'(value[14:8]) != tap_used[l] || delay != expected_delay) saved = 1'b0;
      end
      check(saved, {label, ": saved alignment holds the moved taps and corrected delays"});
    end
    check_alignment(label);
  endtask

  // Make the realignment of a restored tap fail, so that the receiver falls
  // back to the eye scan. With `second_miss` clear, the lane with the shortest
  // (or longest) delay is saved at the end of its range with its tap one unit
  // interval off, so that the move that would correct it leaves the range.
  // With `second_miss` set, lane 3's tap is moved as in the one lane off case
  // and its data is moved by one more bit after the realignment, so that the
  // second FS finds it off again. The bench then acts as the firmware: it
  // polls the status register, and when it sees the scan while the sequencer
  // runs, it lets the frame in flight finish and sends TRAIN.
  bit  train_wanted = 1'b0;
  bit  poll_stop = 1'b0;
  bit  poll_done = 1'b0;
  time scan_seen_time = 0;

  task automatic fallback_case(input string label, input int first, input bit second_miss);
    logic [31:0] value;
    int          tap [7];
    int          delay [7];
    int          lane;
    int          moved;
    int          shift;
    int          offset;
    int          realigns_before;
    int          trained_before_case;
    int          scans_before;
    int          unmatched_before;
    int          stray_before;
    int          first_fs;
    int          last_sent;
    int          first_id;
    time         good_clock;
    time         train_time;
    time         commit_time;
    real         frames;

    // read the saved alignment
    for (int l = 0; l < 7; l++) begin
      ctrl_read(16'h0010 + 16'(l), value);
      tap[l]   = int'(value[14:8]);
      delay[l] = 12 * int'(value[5:4]) + int'(value[3:0]);
    end

    lane   = -1;
    moved  = 0;
    shift  = 0;
    offset = 0;
    if (second_miss) begin
      lane  = 3;
      moved = tap[lane] >= UI_TAPS ? tap[lane] - UI_TAPS : tap[lane] + UI_TAPS;
    end else begin
      // Take the lane with the shortest delay and move its tap one unit
      // interval later, or else the one with the longest delay and move it
      // earlier. Every saved delay is then shifted by the same number of bits,
      // which the common slip search absorbs.
      int shortest, longest;
      shortest = 0;
      longest  = 0;
      for (int l = 1; l < 7; l++) begin
        if (delay[l] < delay[shortest]) shortest = l;
        if (delay[l] > delay[longest]) longest = l;
      end
      if (shortest < 6 && tap[shortest] + UI_TAPS <= 127) begin
        lane   = shortest;
        moved  = tap[lane] + UI_TAPS;
        offset = -delay[lane];
      end else if (longest < 6 && tap[longest] >= UI_TAPS) begin
        lane   = longest;
        moved  = tap[lane] - UI_TAPS;
        offset = 47 - delay[lane];
      end
    end
    if (lane >= 0)
      shift = (skew[lane] + TAP_PS * moved) / BIT_PS - (skew[lane] + TAP_PS * tap[lane]) / BIT_PS;
    check(lane >= 0 && (second_miss ? (shift == 1 || shift == -1)
                                    : (shift == 1 && offset <= 0 || shift == -1 && offset >= 0)),
          $sformatf("%s: lane %0d moved from tap %0d to %0d, one bit off, delays shifted by %0d bits",
                    label, lane, lane >= 0 ? tap[lane] : 0, moved, offset));
    if (lane < 0) lane = 0;
    for (int l = 0; l < 7; l++) begin
      int new_delay;
      new_delay   = delay[l] + offset;
      tap_used[l] = l == lane ? moved : tap[l];
      ctrl_write(16'h0010 + 16'(l), {17'd0, 7'(tap_used[l]), 2'd0, 2'(new_delay / 12), 4'(new_delay % 12)});
      $display("  lane %0d: saved tap %0d, delay %0d bits, written tap %0d, delay %0d bits", l, tap[l], delay[l],
               tap_used[l], new_delay);
    end

    ctrl_read(16'h0007, value);
    realigns_before     = int'(value[15:0]);
    trained_before_case = trained_falls;
    scans_before        = scans;
    unmatched_before    = unmatched;
    stray_before        = stray_words;
    train_wanted        = 1'b0;
    scan_seen_time      = 0;
    good_clock          = 0;
    poll_stop           = 1'b0;
    poll_done           = 1'b0;

    // stop the clock in mid-frame, and poll for the scan once it is back
    fork
      begin
        logic [31:0] status;
        repeat (150 * 12) @(sensor_clk);
        tx.clock_on = 1'b0;
        #(64'd30_000_000);
        tx.clock_on = 1'b1;
        good_clock = $time;
        $display("[%0t ns] sensor clock back", $time / 1000);
        status = '0;
        while (!poll_stop && !(status[11:8] == 4'd8 && status[6:4] == 3'd5)) ctrl_read(16'h0001, status);
        if (!poll_stop) begin
          scan_seen_time = $time;
          train_wanted   = 1'b1;
          $display("[%0t ns] status shows the eye scan while the sequencer runs", $time / 1000);
        end
        poll_done = 1'b1;
      end
    join_none

    // move the realigned lane's data by one more bit before the second FS
    if (second_miss)
      fork
        begin
          @(posedge realigned);
          tx.skew_ps[lane] = tx.skew_ps[lane] + BIT_PS;
          skew[lane]       = skew[lane] + BIT_PS;
          $display("[%0t ns] lane %0d realigned, its data moved one bit later", $time / 1000, lane);
        end
      join_none

    last_sent = first;
    while (!train_wanted && last_sent < first + 40) begin
      send_frame(last_sent);
      last_sent++;
    end
    poll_stop = 1'b1;
    wait (poll_done);

    // the first FS after the alignment found the lane and the scan began
    first_fs = -1;
    for (int f = last_sent - 1; f > first; f--) if (fs_time[f] > aligned_time) first_fs = f;
    $display("  aligned at %0t ns, first FS after it frame %0d, frames sent before TRAIN %0d",
             aligned_time / 1000, first_fs, last_sent - first);
    check(train_wanted, {label, ": receiver in the eye scan (state 8) while the sequencer runs"});
    ctrl_read(16'h0007, value);
    check(int'(value[15:0]) == realigns_before + (second_miss ? 1 : 0),
          $sformatf("%s: %0d realignment counted", label, second_miss ? 1 : 0));
    check(trained_falls == trained_before_case + 1, {label, ": trained dropped once"});
    begin
      bit committed;
      committed = 1'b0;
      for (int f = first; f < last_sent; f++) committed |= received.exists(f);
      check(!committed, {label, ": no frame committed before the new training"});
    end

    // train on the new scan, then send frames again
    train_time = $time;
    train_lanes();
    check(trained && aligned && scans == scans_before + 1, {label, ": one eye scan, receiver trained and aligned"});
    $display("  TRAIN from %0t ns, scan ended %0t ns, %0.1f us after TRAIN began", train_time / 1000,
             scan_end_time / 1000, real'(scan_end_time - train_time) / 1.0e6);
    repeat (10) @(posedge clk50);
    check_taps(label, 1'b1);
    check_alignment(label);
    first_id = -1;
    for (int f = first + 40; f < first + 44; f++) send_frame(f);
    tx.send_idle(50);
    for (int f = first + 43; f >= first + 40; f--) if (received.exists(f)) first_id = f;
    check(first_id == first + 40 && received.exists(first + 41) && received.exists(first + 42)
          && received.exists(first + 43) && unmatched == unmatched_before && stray_words == stray_before,
          {label, ": every frame after the new training bit-exact"});

    // recovery from the first good clock
    commit_time = first_commit_after(good_clock);
    frames = real'(commit_time - good_clock) / real'(FRAME_PS);
    $display("  from the first good clock: scan seen %0.2f frames, TRAIN %0.2f, scan end %0.2f, first commit %0.2f",
             real'(scan_seen_time - good_clock) / real'(FRAME_PS), real'(train_time - good_clock) / real'(FRAME_PS),
             real'(scan_end_time - good_clock) / real'(FRAME_PS), frames);
    $display("  first frame committed %0.1f us, %0.2f frames, after the first good clock",
             real'(commit_time - good_clock) / 1.0e6, frames);
    check(good_clock != 0 && commit_time > good_clock && frames <= 10.0,
          {label, ": calling again within ten frames of a good clock"});
  endtask

  // TRAIN source for the link test
  // Each lane in inject_lanes gets one bit of its word flipped in every
  // inject_period-th slot, for inject_slots slots from the moment the bench
  // sets inject_on. The bench counts the words it spoils per lane.
  bit         link_train_on = 1'b0;
  bit         link_train_idle = 1'b1;
  bit         inject_on = 1'b0;
  bit         inject_done = 1'b0;
  logic [6:0] inject_lanes = '0;
  int         inject_period [7];
  int         inject_slots = 0;
  int         injected [7];

  initial forever begin
    logic [6:0][11:0] words;
    int slot;
    wait (link_train_on);
    link_train_idle = 1'b0;
    slot = 0;
    while (link_train_on) begin
      for (int l = 0; l < 7; l++) words[l] = 12'hFC0;
      if (inject_on && !inject_done) begin
        for (int l = 0; l < 7; l++)
          if (inject_lanes[l] && slot % inject_period[l] == 0) begin
            int position;
            position = $urandom_range(0, 11);
            words[l][position] ^= 1'b1;
            injected[l]++;
          end
        slot++;
        if (slot == inject_slots) inject_done = 1'b1;
      end
      tx.send_slot(words);
    end
    link_train_idle = 1'b1;
  end

  task automatic link_train_stop();
    link_train_on = 1'b0;
    wait (link_train_idle);
    tx.send_idle(20);
  endtask

  // retrain with a new eye scan and wait for the sensor release, as the firmware does
  task automatic link_retrain();
    logic [31:0] value;
    ctrl_write(16'h0000, 32'h5);
    wait (sensor_rst == 1'b1);
    link_train_on = 1'b1;
    value = 32'h1;
    while (value[0]) ctrl_read(16'h0001, value);
  endtask

  // Flag any change of the receiver state from the moment the bench sees the
  // test counting until it sees it done.
  int hold_breaks = 0;
  bit hold_watch = 1'b0;

  always @(posedge sclk) begin
    if (hold_watch && rx_state != 4'd2) begin
      hold_breaks++;
      hold_watch = 1'b0;
      $display("[%0t ns] receiver left state 2 while the link test counted", $time / 1000);
    end
  end

  // Read every LINK_EYE and compare it with the lane skews. A lane in
  // `narrowed` has its sampling window widened to window_ps and an eye of
  // about 1,666 ps less twice that.
  task automatic check_link_eyes(input string label, input logic [6:0] narrowed, input int window_ps,
                                 output int narrowest);
    logic [31:0] value, saved;
    bit          centred, widths, same;
    int          expected;
    centred   = 1'b1;
    widths    = 1'b1;
    same      = 1'b1;
    narrowest = 255;
    expected  = (BIT_PS - 2 * window_ps) / TAP_PS;
    for (int l = 0; l < 7; l++) begin
      int error, width, centre;
      link_read(16'h0010 + 16'(l), value);
      ctrl_read(16'h0010 + 16'(l), saved);
      width  = int'(value[7:0]);
      centre = int'(value[14:8]);
      error  = centre_error(l, centre);
      $display("  lane %0d: LINK_EYE %08h, width %0d taps, centre tap %0d, %0d ps from the eye centre, saved tap %0d",
               l, value, width, centre, error, saved[14:8]);
      if (error > CENTRE_TOLERANCE_PS || error < -CENTRE_TOLERANCE_PS) centred = 1'b0;
      if (narrowed[l] ? (width < expected - 2 || width > expected + 1) : (width < 56 || width > 61))
        widths = 1'b0;
      if (value[31:15] != '0 || centre != int'(saved[14:8]) || 8'(width) != saved[23:16]) same = 1'b0;
      if (width < narrowest) narrowest = width;
    end
    check(centred, $sformatf("%s: every LINK_EYE centre tap within %0d ps of the lane's eye centre", label,
                             CENTRE_TOLERANCE_PS));
    if (narrowed == '0)
      check(widths, {label, ": every LINK_EYE width 56 to 61 taps"});
    else
      check(widths, $sformatf("%s: lanes %07b %0d to %0d taps wide, the others 56 to 61", label, narrowed,
                              expected - 2, expected + 1));
    check(same, {label, ": LINK_EYE holds the saved tap and eye width, upper bits 0"});
  endtask

  // status word fields
  function automatic string status_text(input logic [31:0] status);
    return $sformatf("busy %0d counting %0d done %0d refused %0d aborted %0d narrow %0d scanned %0d state %0d",
                     status[0], status[1], status[2], status[3], status[4], status[5], status[6], status[11:8]);
  endfunction

  task automatic link_wait(input int bit_index, input string what);
    logic [31:0] status;
    int polls;
    status = '0;
    polls  = 0;
    while (!status[bit_index] && polls < 20000) begin
      link_read(16'h0001, status);
      polls++;
    end
    if (!status[bit_index]) $display("[%0t ns] link test never reached %s", $time / 1000, what);
  endtask

  // first frame after the test, and every later one, bit-exact
  task automatic link_frames(input string label, input int first);
    for (int f = first; f < first + 3; f++) send_frame(f);
    tx.send_idle(50);
    check(received.exists(first) && received.exists(first + 1) && received.exists(first + 2)
          && unmatched == 0 && stray_words == 0,
          {label, ": TRAIN ends, the first frame and the next two bit-exact"});
  endtask

  // Offset table reads a few cycles apart while frames run back to back, each
  // FS right after the last line, so that the receiver leaves gaps in every
  // line, the last one included, and a settings change meets a delayed open.
  localparam int TABLE_CYCLES = 6;

  int late_opens = 0;
`ifndef SENSOR_NO_GAP_REQUEST
  always @(posedge sclk) if (dp.rx.late && dp.rx.open_delay) late_opens++;
`endif

  task automatic table_reads_case(input int first);
    int  reads, wrong;
    bit  sending;

    reads   = 0;
    wrong   = 0;
    sending = 1'b1;
    fork
      while (sending) begin
        int          column, latency;
        logic [31:0] value;
        column = $urandom_range(0, COLS - 1);
        cond_access(1'b0, 16'h0400 + 16'(column), '0, value, latency);
        if (value != {4'd0, 12'(offset1[column]), 4'd0, 12'(offset0[column])}) wrong++;
        reads++;
        repeat ($urandom_range(8, 60)) @(negedge sclk);
      end
      begin
        for (int f = first; f < first + 4; f++) begin
          if (f == first + 2) begin
            k00 <= 16'd15000;
            k11 <= 16'd17000;
          end
          send_frame(f, -1, -1, 0);
        end
        tx.send_idle(50);
        sending = 1'b0;
      end
    join
    $display("  %0d offset table reads, %0d wrong, %0d frame starts delayed by a late line",
             reads, wrong, late_opens);
    check(reads > 20 && wrong == 0, "table reads: every read in and between lines exact");
`ifndef SENSOR_NO_GAP_REQUEST
    check(late_opens > 0, "table reads: a late last line met the next frame start");
`endif
    check(received.exists(first) && received.exists(first + 1) && received.exists(first + 2)
          && received.exists(first + 3) && unmatched == 0 && stray_words == 0,
          "table reads: frames with gaps bit-exact, settings from the next frame start");
  endtask

  localparam int LINK_WORDS_SET = 4096;
  localparam int INJECT_SLOTS   = 2048;

  // Word errors on lanes 3 and 6 at known rates, counted inside the window
  // that the test counts, and the eye figures of the scan that came before.
  task automatic link_count_case(input int first);
    logic [31:0] value, status;
    bit          exact;
    int          narrowest;

    // the receiver restored at the last restart, so no scan is reported
    link_read(16'h0001, status);
    check(status[6:5] == 2'b00, {"link eyes after a restore: eye scanned and narrow clear, ", status_text(status)});
    value = '0;
    for (int l = 0; l < 7; l++) begin
      logic [31:0] eye;
      link_read(16'h0010 + 16'(l), eye);
      value |= eye;
    end
    check(value == '0, "link eyes after a restore: every LINK_EYE reads 0");

    $display("[%0t ns] link test: retrain on TRAIN, %0d words, errors on lanes 3 and 6", $time / 1000,
             LINK_WORDS_SET);
    link_retrain();
    link_read(16'h0002, value);
    check(value == 32'h0010_0000 && link_latency == 3,
          $sformatf("link count: LINK_WORDS reads its reset value, answered in %0d cycles", link_latency));
    link_write(16'h0002, LINK_WORDS_SET);
    link_read(16'h0002, value);
    check(value == LINK_WORDS_SET, "link count: LINK_WORDS reads back");

    // start during the scan, so that the test waits for state 2
    link_write(16'h0000, 32'h1);
    link_read(16'h0001, status);
    $display("  after start: %s", status_text(status));
    check(status[0] && !status[1] && status[11:8] != 4'd2 && status[4:2] == '0,
          "link count: start while training sets busy and waits for state 2");
    link_wait(1, "counting");
    hold_watch = 1'b1;

    // spoil every 16th word of lane 3 and every 50th of the sync lane
    inject_lanes     = 7'b1001000;
    inject_period[3] = 16;
    inject_period[6] = 50;
    inject_slots     = INJECT_SLOTS;
    foreach (injected[l]) injected[l] = 0;
    inject_done = 1'b0;
    inject_on   = 1'b1;
    wait (inject_done);
    inject_on = 1'b0;

    // the last spoiled word must reach the receiver before the count ends
    repeat (60 * 12) @(sensor_clk);
    link_read(16'h0001, status);
    link_read(16'h0004, value);
    $display("  after the last spoiled word: %s, %0d words counted", status_text(status), value);
    check(status[1:0] == 2'b11 && status[2] == 1'b0 && status[11:8] == 4'd2 && value < LINK_WORDS_SET,
          "link count: every spoiled word inside the counted window, receiver state 2");

    link_wait(2, "done");
    hold_watch = 1'b0;
    link_read(16'h0001, status);
    link_read(16'h0004, value);
    $display("  done: %s, %0d words counted", status_text(status), value);
    check(status[2:0] == 3'b100 && status[4:3] == 2'b00 && value == LINK_WORDS_SET,
          $sformatf("link count: done with LINK_COUNTED at %0d", LINK_WORDS_SET));
    exact = 1'b1;
    for (int l = 0; l < 7; l++) begin
      link_read(16'h0008 + 16'(l), value);
      $display("  lane %0d: %0d word errors, %0d words spoiled", l, value, injected[l]);
      if (value != 32'(injected[l])) exact = 1'b0;
    end
    link_read(16'h000F, value);
    check(exact && injected[3] == INJECT_SLOTS / 16 && injected[6] == (INJECT_SLOTS + 49) / 50,
          $sformatf("link count: %0d errors on lane 3 and %0d on the sync lane exact, every other lane 0",
                    injected[3], injected[6]));
    check(value == '0, "link count: offset 0x00F reads 0");
    link_read(16'h0001, status);
    link_write(16'h0000, 32'h2);
    link_read(16'h0001, value);
    check(value == status, {"link count: a stop after done changes nothing, ", status_text(value)});
    check(hold_breaks == 0, "link count: receiver held in state 2 while busy");

    link_train_stop();
    link_frames("link count", first);

    // Compare the eye figures once the receiver has trained, because the
    // saved alignment is copied only then.
    check_link_eyes("link eyes", '0, 0, narrowest);
    link_read(16'h0003, value);
    link_read(16'h0001, status);
    check(value == 32'd32 && status[6:5] == 2'b10,
          {"link eyes: threshold 32, eye scanned and not narrow, ", status_text(status)});
    link_write(16'h0003, narrowest + 1);
    link_read(16'h0001, status);
    check(status[6:5] == 2'b11, $sformatf("link eyes: threshold %0d above the narrowest eye sets narrow",
                                          narrowest + 1));
    link_write(16'h0003, narrowest);
    link_read(16'h0001, status);
    check(status[6:5] == 2'b10, $sformatf("link eyes: threshold %0d at the narrowest eye clears narrow",
                                          narrowest));
  endtask

  // A start with run_enable set is refused and changes nothing else.
  task automatic link_refused_case();
    logic [31:0] earlier [32];
    logic [31:0] later [32];
    bit          same;
    int          hold_rises;

    $display("[%0t ns] link test: start with run_enable set", $time / 1000);
    for (int a = 0; a < 32; a++) if (a != 1) link_read(16'(a), earlier[a]);
    link_read(16'h0001, earlier[1]);
    @(negedge clk50);
    run_enable = 1'b1;
    repeat (5) @(posedge sclk);
    hold_rises = 0;
    fork
      begin
        repeat (200) begin
          @(posedge sclk);
          if (link_hold) hold_rises++;
        end
      end
    join_none
    link_write(16'h0000, 32'h1);
    link_read(16'h0001, later[1]);
    $display("  before: %s", status_text(earlier[1]));
    $display("  after:  %s", status_text(later[1]));
    check(later[1][3] && !later[1][0] && !later[1][1], "link refused: refused set, busy and counting clear");
    same = later[1] == (earlier[1] | 32'h8);
    for (int a = 0; a < 32; a++) if (a != 1) begin
      link_read(16'(a), later[a]);
      if (later[a] != earlier[a]) begin
        same = 1'b0;
        $display("  offset %02h changed from %08h to %08h", a, earlier[a], later[a]);
      end
    end
    repeat (100) @(posedge sclk);
    check(same && hold_rises == 0, "link refused: nothing else changed, receiver never held");
    @(negedge clk50);
    run_enable = 1'b0;
    repeat (5) @(posedge sclk);
  endtask

  // One lane's eye narrowed by the sampling window of its IDDRX2F model, then
  // an abort by run_enable while the test counts.
  task automatic link_narrow_case(input int first);
    logic [31:0] value, status;
    logic [31:0] counted;
    int          narrowest;

    $display("[%0t ns] link test: lane 4 sampling window 450 ps, retrain", $time / 1000);
    phy.g_lane[4].gearbox.window_ps = 450;
    link_retrain();
    link_read(16'h0003, value);
    link_read(16'h0004, counted);
    check(value == 32'd32 && counted == 0, "link narrow: the retrain reset LINK_EYE_MIN and LINK_COUNTED");
    link_write(16'h0000, 32'h1);
    link_wait(1, "counting");
    link_read(16'h0001, status);
    check(status[6:5] == 2'b11, {"link narrow: narrow set at the threshold of 32, ", status_text(status)});

    // abort while counting
    @(negedge clk50);
    run_enable = 1'b1;
    repeat (8) @(posedge sclk);
    link_read(16'h0001, status);
    link_read(16'h0004, counted);
    $display("  after run_enable: %s, %0d words counted", status_text(status), counted);
    check(status[4] && status[2:0] == 3'b000 && counted > 0 && counted < 32'h0010_0000,
          "link abort: run_enable while counting sets aborted, busy and counting clear");
    repeat (20 * 12) @(sensor_clk);
    link_read(16'h0004, value);
    check(value == counted, "link abort: LINK_COUNTED keeps the words counted");
    @(negedge clk50);
    run_enable = 1'b0;
    phy.g_lane[4].gearbox.window_ps = 100;
    link_train_stop();
    link_frames("link abort", first);

    check_link_eyes("link narrow", 7'b0010000, 450, narrowest);
    link_read(16'h0001, status);
    check(status[6:5] == 2'b11 && narrowest < 32,
          $sformatf("link narrow: eye of %0d taps below the threshold of 32, narrow still set", narrowest));
    link_write(16'h0003, narrowest);
    link_read(16'h0001, status);
    check(status[6:5] == 2'b10, $sformatf("link narrow: threshold %0d at the narrow eye clears narrow", narrowest));
  endtask

  // Stop written while the test waits for state 2 on a receiver that waits
  // for FS.
  task automatic link_stop_case();
    logic [31:0] earlier, later, counted;

    $display("[%0t ns] link test: stop while waiting", $time / 1000);
    link_write(16'h0000, 32'h1);
    link_read(16'h0001, earlier);
    repeat (100) @(posedge sclk);
    link_write(16'h0000, 32'h2);
    link_read(16'h0001, later);
    link_read(16'h0004, counted);
    $display("  after start: %s", status_text(earlier));
    $display("  after stop:  %s", status_text(later));
    check(earlier[1:0] == 2'b01 && earlier[11:8] != 4'd2 && later[4] && later[2:0] == 3'b000 && counted == 0,
          "link stop: a start waits while the receiver is out of state 2, a stop aborts it");
  endtask

  // Sensor domain reset of the reset sequencer
  // A case arms the flop with an edge offset and the rise to watch. Edge 0 is
  // the first ctrl edge that samples the rise, as the first synchronizer stage
  // in sensor_ctrl does, and the copy of the learned alignment falls on edge
  // COPY_EDGE. The flop then holds the reset for DOMAIN_HOLD cycles, more than
  // the sequencer's 32.
  localparam int DOMAIN_HOLD = 40;
  localparam int COPY_EDGE   = 4;
  localparam int LAST_OFFSET = COPY_EDGE + 3;
  localparam int DOMAIN_WAIT = 10000;

  bit          domain_armed = 1'b0;
  bit          domain_on_realign = 1'b0;
  bit          domain_released = 1'b0;
  int          domain_offset = 0;
  int          domain_edge = -1;
  int          copy_edge = -1;
  time         domain_release_time = 0;
  logic [31:0] align_before [7];
  logic [31:0] align_learned [7];
  logic        copy_due;

`ifndef SENSOR_NO_REALIGN
  assign copy_due = ctl.capture_delay[1] || ctl.realign_delay[1];
`else
  assign copy_due = ctl.capture_delay[1];
`endif

  always @(posedge clk50) if (domain_armed) begin
    if (domain_edge >= 0) begin
      domain_edge++;
    end else if (domain_on_realign ? realigned : trained) begin
      domain_edge = 0;
      for (int l = 0; l < 7; l++)
        align_before[l] = {8'd0, ctl.restore_eye[l], 1'b0, ctl.restore_tap[l], 2'd0, restore_word[l],
                           restore_slip[l]};
    end
    if (domain_edge >= 0 && copy_edge < 0 && copy_due) copy_edge = domain_edge;
    if (domain_edge == domain_offset) begin
      for (int l = 0; l < 7; l++)
        align_learned[l] = {8'd0, eye_width[l], 1'b0, learned_tap[l], 2'd0, learned_word[l], learned_slip[l]};
      domain_rst <= 1'b1;
    end else if (domain_edge == domain_offset + DOMAIN_HOLD) begin
      domain_rst <= 1'b0;
      domain_armed = 1'b0;
      domain_released = 1'b1;
      domain_release_time = $time;
    end
  end

  task automatic domain_arm(input int offset, input bit on_realign);
    domain_offset     = offset;
    domain_on_realign = on_realign;
    domain_edge       = -1;
    copy_edge         = -1;
    domain_released   = 1'b0;
    domain_armed      = 1'b1;
  endtask

  // wait for the release, and give up if the rise never came
  task automatic domain_wait();
    for (int c = 0; c < DOMAIN_WAIT && domain_edge < 0; c++) @(posedge clk50);
    if (domain_edge < 0) begin
      string watched;
      watched      = domain_on_realign ? "realigned" : "trained";
      domain_armed = 1'b0;
      $display("[%0t ns] no rise of %s seen, no domain reset", $time / 1000, watched);
    end else begin
      wait (domain_released);
    end
  endtask

  // Read the saved alignment and restore_en right after the release, before
  // the receiver trains or restores again. A reset before the copy's edge
  // must leave the earlier alignment, and one from that edge on must leave
  // the learned one, never a cleared one.
  task automatic check_saved(input string label, input bit training, output bit enabled);
    logic [31:0] saved [7];
    logic [31:0] value;
    bit          take, same_before, same_learned, cleared, learned_zero;
    string       found, wanted;
    take         = domain_offset >= COPY_EDGE;
    same_before  = 1'b1;
    same_learned = 1'b1;
    cleared      = 1'b1;
    learned_zero = 1'b1;
    for (int l = 0; l < 7; l++) begin
      ctrl_read(16'h0010 + 16'(l), saved[l]);
      $display("  lane %0d: saved %06h, earlier %06h, learned %06h", l, saved[l], align_before[l], align_learned[l]);
      if (saved[l] != align_before[l]) same_before = 1'b0;
      if (saved[l] != align_learned[l]) same_learned = 1'b0;
      if (saved[l][14:0] != '0) cleared = 1'b0;
      if (align_learned[l][14:0] != '0) learned_zero = 1'b0;
    end
    ctrl_read(16'h0006, value);
    enabled = value[0];
    if (!domain_released)             found = "read with no reset";
    else if (cleared && !learned_zero) found = "cleared";
    else if (same_before && same_learned) found = "the earlier one, equal to the learned one";
    else if (same_learned)            found = "the learned one";
    else if (same_before)             found = "the earlier one";
    else                              found = "neither the earlier nor the learned one";
    wanted = take ? "learned" : "earlier";
    $display("  reset from edge %0d to %0d, copy due on edge %0d, saved alignment %s, restore_en %0d",
             domain_offset, domain_offset + DOMAIN_HOLD, copy_edge, found, enabled);
    check(domain_released && !learned_zero && !cleared && (take ? same_learned : same_before),
          $sformatf("%s: saved alignment is the %s one, not cleared", label, wanted));
    check(domain_released && enabled == (training ? take : 1'b1),
          $sformatf("%s: restore_en reads %0d", label, training ? take : 1'b1));
  endtask

  // first frame committed after the release, and every one after it
  task automatic check_calling(input string label, input int first, input int last, input int unmatched_before,
                               input int stray_before);
    time commit_time;
    real frames;
    int  first_id;
    bit  all;
    commit_time = domain_released ? first_commit_after(domain_release_time) : 0;
    frames      = real'(commit_time - domain_release_time) / real'(FRAME_PS);
    first_id    = -1;
    for (int f = last; f >= first; f--) if (received.exists(f)) first_id = f;
    all = first_id >= 0;
    for (int f = first_id; f <= last && all; f++) all = received.exists(f);
    if (commit_time > domain_release_time)
      $display("  first frame %0d committed %0.2f frames after the release", first_id, frames);
    else
      $display("  no frame committed after the release");
    check(commit_time > domain_release_time && frames <= 10.0 && all && unmatched == unmatched_before
          && stray_words == stray_before,
          {label, ": calling again within ten frames of the release, later frames bit-exact"});
  endtask

  // Retrain and reset the sensor domain `offset` edges after trained rises.
  // A refused copy leaves restore_en low, so the bench sends TRAIN again as
  // the firmware would, and a taken one is restored from frames.
  task automatic domain_train_case(input int offset, input int first);
    string label;
    bit    enabled;
    int    unmatched_before;
    int    stray_before;

    label = $sformatf("domain reset, training, edge %0d", offset);
    $display("[%0t ns] %s: retrain", $time / 1000, label);
    next_match       = first;
    unmatched_before = unmatched;
    stray_before     = stray_words;
    ctrl_write(16'h0000, 32'h5);
    wait (sensor_rst == 1'b1);

    // mark the saved alignment, so that a refused copy shows
    for (int l = 0; l < 7; l++)
      ctrl_write(16'h0010 + 16'(l), {17'd0, 7'(worst_tap(l)), 2'd0, 2'(l % 4), 4'(11 - l)});
    domain_arm(offset, 1'b0);
    train_lanes();
    domain_wait();
    check_saved(label, 1'b1, enabled);

    if (!enabled) begin
      logic [31:0] value;
      train_lanes();
      for (int f = first; f < first + 3; f++) send_frame(f);
      tx.send_idle(50);
      ctrl_read(16'h0006, value);
      check(received.exists(first) && received.exists(first + 1) && received.exists(first + 2)
            && unmatched == unmatched_before && stray_words == stray_before && value[0],
            {label, ": trained again and saved, the first frame after TRAIN and the next two bit-exact"});
    end else begin
      for (int f = first; f < first + 6; f++) send_frame(f);
      check_calling(label, first, first + 5, unmatched_before, stray_before);
    end
  endtask

  // Restart from `base` with the hold bit in mid-frame and reset the sensor
  // domain `offset` edges after trained rises at the end of the restore. With
  // `realign` set, lane 3's saved tap is moved by one unit interval as in the
  // one lane off case, and the reset follows the rise of realigned instead.
  task automatic domain_restore_case(input int offset, input bit realign, input logic [31:0] base [7],
                                     input int first);
    string scenario;
    string label;
    string moved;
    bit    enabled;
    bit    saved_done;
    int    unmatched_before;
    int    stray_before;

    scenario = realign ? "realignment" : "restore";
    label    = $sformatf("domain reset, %s, edge %0d", scenario, offset);
    for (int l = 0; l < 7; l++) begin
      logic [31:0] value;
      int          tap;
      value = base[l];
      if (realign && l == 3) begin
        tap = int'(value[14:8]);
        value[14:8] = 7'(tap >= UI_TAPS ? tap - UI_TAPS : tap + UI_TAPS);
      end
      ctrl_write(16'h0010 + 16'(l), value);
    end
    ctrl_write(16'h0006, 32'h1);
    moved = realign ? ", lane 3 tap moved by one unit interval" : "";
    $display("[%0t ns] %s: restart from the saved alignment%s", $time / 1000, label, moved);

    next_match       = first;
    unmatched_before = unmatched;
    stray_before     = stray_words;
    saved_done       = 1'b0;
    fork
      begin
        repeat (100 * 12) @(sensor_clk);
        ctrl_write(16'h0000, 32'h3);
        wait (sensor_rst == 1'b1);
        domain_arm(offset, realign);
        repeat (20) @(posedge clk50);
        ctrl_write(16'h0000, 32'h1);
        domain_wait();
        check_saved(label, 1'b0, enabled);
        saved_done = 1'b1;
      end
    join_none
    for (int f = first; f < first + 10; f++) send_frame(f);
    wait (saved_done);
    check_calling(label, first, first + 9, unmatched_before, stray_before);
  endtask

  task automatic domain_reset_cases(input int first);
    logic [31:0] base [7];

    $display("[%0t ns] sensor domain reset on edges 0 to %0d after each rise, copy on edge %0d", $time / 1000,
             LAST_OFFSET, COPY_EDGE);
    for (int offset = 0; offset <= LAST_OFFSET; offset++) domain_train_case(offset, first + 16 * offset);

    // restart every restore from the alignment of the last training
    for (int l = 0; l < 7; l++) begin
      ctrl_read(16'h0010 + 16'(l), base[l]);
      base[l][31:15] = '0;
    end
    for (int offset = 0; offset <= LAST_OFFSET; offset++)
      domain_restore_case(offset, 1'b0, base, first + 128 + 16 * offset);
`ifndef SENSOR_NO_REALIGN
    for (int offset = 0; offset <= LAST_OFFSET; offset++)
      domain_restore_case(offset, 1'b1, base, first + 256 + 16 * offset);
`endif
  endtask

  // watchdog
  initial begin
    #(64'd40_000_000_000);
    $display("[%0t ns] FAIL time-out", $time / 1000);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    logic [31:0] value;
    int          latency;
    int          first_id;
    time         start;

    bit          fallback_only;
    bit          no_fallback;
    bit          domain_reset_only;

`ifdef SENSOR_NO_REALIGN
    check(1'b0, "receiver has realignment ports");
`endif
`ifdef SENSOR_NO_LINK_TEST
    check(1'b0, "receiver has the link test unit and ports");
`endif
`ifdef SENSOR_NO_DOMAIN_RESET
    check(1'b0, "sensor control has the sensor_arst_n input");
`endif
    fallback_only     = $test$plusargs("fallback_only");
    no_fallback       = $test$plusargs("no_fallback");
    domain_reset_only = $test$plusargs("domain_reset_only");
    if (int'(fallback_only) + int'(no_fallback) + int'(domain_reset_only) > 1)
      check(1'b0, "one of +fallback_only, +no_fallback and +domain_reset_only");
    for (int l = 0; l < 7; l++) begin
      skew[l] = tx.skew_ps[l] + whole_bits[l] * BIT_PS;
      tx.skew_ps[l] = skew[l];
    end

    // Reset the ctrl domain and write the worst taps, which the scan must ignore
    // while the override is off.
    repeat (5) @(posedge clk50);
    ctrl_rst = 1'b0;
    for (int l = 0; l < 7; l++) begin
      tap_written[l] = worst_tap(l);
      ctrl_write(16'h0008 + 16'(l), 32'(tap_written[l]));
    end
    $display("[%0t ns] worst taps written, waiting for the sensor release", $time / 1000);

    // training with skew, taps from the eye scan
    train_lanes();
    check(trained && aligned, "training: receiver trained and aligned");
    $display("  eye scan ended %0.1f us after the sensor release", real'(scan_end_time - release_time) / 1.0e6);
    repeat (10) @(posedge clk50);
    ctrl_read(16'h0006, value);
    check(value[0] == 1'b1, "training: alignment saved for restore");
    check_taps("training", 1'b1);
    check_alignment("training");

    // offset table
    scans = 0;
    for (int c = 0; c < COLS; c++) begin
      offset0[c] = $urandom_range(0, 300);
      offset1[c] = $urandom_range(0, 300);
      cond_access(1'b1, 16'h0400 + 16'(c), {4'd0, 12'(offset1[c]), 4'd0, 12'(offset0[c])}, value, latency);
    end
    cond_access(1'b0, 16'h0400 + 16'd77, '0, value, latency);
    check(value == {4'd0, 12'(offset1[77]), 4'd0, 12'(offset0[77])} && latency == 3,
          "offset table reads back");

    // Leave out every case before the fall-back when only the fall-back runs,
    // and expect its first frame id.
    if (fallback_only) begin
      $display("[%0t ns] fall-back cases only", $time / 1000);
      next_match = 230;
    end else if (domain_reset_only) begin
      $display("[%0t ns] domain reset cases only", $time / 1000);
    end else begin

      // several frames, with a table read in mid-frame
      fork
        begin
          int table_latency;
          logic [31:0] table_value;
          repeat (60 * 12) @(sensor_clk);
          cond_access(1'b0, 16'h0400 + 16'd5, '0, table_value, table_latency);
          $display("  table read in mid-frame answered after %0d cycles", table_latency);
          check(table_value == {4'd0, 12'(offset1[5]), 4'd0, 12'(offset0[5])} && table_latency <= TABLE_CYCLES,
                $sformatf("offset table read in mid-frame answered within %0d cycles", TABLE_CYCLES));
        end
      join_none
      for (int f = 0; f < 4; f++) send_frame(f);
      tx.send_idle(50);
      check(received.exists(0) && received.exists(1) && received.exists(2) && received.exists(3)
            && unmatched == 0 && aborts_seen == 0, "frames: four frames bit-exact");

      // settings change in mid-frame
      fork
        begin
          repeat (100 * 12) @(sensor_clk);
          @(posedge sclk);
          k00 <= 16'd1024;
          k01 <= 16'd0;
          k10 <= 16'd125;
          k11 <= 16'd750;
          scale_shift <= 5'd14;
        end
      join_none
      send_frame(4);
      send_frame(5);
      tx.send_idle(50);
      check(received.exists(4) && received.exists(5) && unmatched == 0,
            "settings: taken at the frame start only");

      // sync fault in mid-frame
      start = $time;
      send_frame(6, 1, 10);
      for (int f = 7; f < 20; f++) send_frame(f);
      first_id = -1;
      for (int f = 19; f >= 7; f--) if (received.exists(f)) first_id = f;
      ctrl_read(16'h0003, value);
      $display("  sync faults %0d, aborts %0d, frames cut by the reset %0d, first frame after the fault %0d",
               value, aborts_seen, cut_by_reset, first_id);
      check(!received.exists(6) && aborts_seen + cut_by_reset == 1 && value == 1,
            "sync fault: frame dropped and counted");
      check(first_id > 0 && first_id - 6 <= 10, "sync fault: calling again within ten frames");
      begin
        bit all;
        all = first_id > 0;
        for (int f = first_id; f < 20 && all; f++) all = received.exists(f);
        check(all && unmatched == 0 && stray_words == 0, "sync fault: every later frame bit-exact");
      end

      // clock stop in mid-frame
      fork
        begin
          repeat (150 * 12) @(sensor_clk);
          tx.clock_on = 1'b0;
          $display("[%0t ns] sensor clock stopped", $time / 1000);
          #(64'd30_000_000);
          tx.clock_on = 1'b1;
          start = $time;
          $display("[%0t ns] sensor clock back", $time / 1000);
        end
      join_none
      commits = 0;
      for (int f = 20; f < 34; f++) begin
        send_frame(f);
        if (f == 20) check(!received.exists(20), "clock stop: cut frame not committed");
      end
      begin
        bit   all;
        time  first_commit;
        first_id = -1;
        for (int f = 33; f >= 21; f--) if (received.exists(f)) first_id = f;
        all = first_id > 0;
        for (int f = first_id; f < 34 && all; f++) all = received.exists(f);
        ctrl_read(16'h0002, value);
        $display("  clock faults %0d, first frame after the stop %0d", value, first_id);
        check(value >= 1, "clock stop: clock fault counted");
        check(all && unmatched == 0, "clock stop: every later frame bit-exact");
      end

      // measure the recovery from the first good clock
      begin
        time  commit_time;
        real  frames;
        commit_time = 0;
        // the first commit after the return is the one that closed frame first_id
        commit_time = first_commit_after(start);
        frames = real'(commit_time - start) / real'(FRAME_PS);
        $display("  first frame committed %0.2f frames after the first good clock", frames);
        check(commit_time > start && frames <= 10.0, "clock stop: calling again within ten frames");
      end

      // sensor reset in mid-frame, and an access in the first cycle after it ends
      fork
        begin
          repeat (100 * 12) @(sensor_clk);
          ctrl_write(16'h0000, 32'h3);
          repeat (20) @(posedge clk50);
          ctrl_write(16'h0000, 32'h1);
        end
        begin
          wait (sensor_rst == 1'b1);
          wait (sensor_rst == 1'b0);
          cond_access(1'b0, 16'h0001, '0, value, latency);
          check(latency == 1 && value == 0, "sensor reset: register access right after the reset");
        end
      join_none
      for (int f = 40; f < 52; f++) send_frame(f);
      begin
        bit all;
        first_id = -1;
        for (int f = 51; f >= 41; f--) if (received.exists(f)) first_id = f;
        all = first_id > 0 && !received.exists(40);
        for (int f = first_id; f < 52 && all; f++) all = received.exists(f);
        $display("  first frame after the reset %0d, frames cut by the reset %0d", first_id, cut_by_reset);
        check(all && unmatched == 0 && stray_words == 0, "sensor reset: cut frame dropped, later frames bit-exact");
      end

      // overflow
      fork
        begin
          repeat (120 * 12) @(sensor_clk);
          @(negedge sclk);
          while (!pix_valid) @(negedge sclk);
          ready_block = 1'b1;
          repeat (3) @(negedge sclk);
          ready_block = 1'b0;
        end
      join_none
      aborts_seen = 0;
      send_frame(60);
      send_frame(61);
      send_frame(62);
      tx.send_idle(50);
      cond_access(1'b0, 16'h0004, '0, value, latency);
      $display("  overflows %0d, aborts %0d", value, aborts_seen);
      check(!received.exists(60) && aborts_seen == 1 && value >= 1, "overflow: counted and the frame aborted");
      check(received.exists(61) && received.exists(62) && unmatched == 0 && stray_words == 0,
            "overflow: next frames bit-exact");

      // Move lanes 1, 2 and 5 one bit later by their taps, without a load, as
      // an eye scan written after training would. Restart with the divider in
      // its other phase: the saved alignment must come back with its own taps.
      $display("[%0t ns] taps of lanes 1, 2 and 5 rewritten after training", $time / 1000);
      foreach (tap_written[l]) begin
        tap_written[l] = tap_for(l) + ((l == 1 || l == 2 || l == 5) ? 40 : 0);
        ctrl_write(16'h0008 + 16'(l), 32'(tap_written[l]));
      end
      ctrl_read(16'h0011, value);
      check(value[14:8] == 7'(tap_used[1]) && value[5:0] == {learned_word[1], learned_slip[1]},
            "tap change: saved alignment keeps the trained tap");
      phy.system_div.restart_delay = 1;
      fork
        begin
          repeat (100 * 12) @(sensor_clk);
          ctrl_write(16'h0000, 32'h3);
          repeat (20) @(posedge clk50);
          ctrl_write(16'h0000, 32'h1);
        end
      join_none
      check_restart(70, 81, 10, "tap change");
      check(restart_edges == 2, $sformatf("tap change: divider back after %0d edge clock rises", restart_edges));

      check(scans == 0, $sformatf("recovery: every restart restored the learned values, %0d scans", scans));

      // retrain with the override, which takes the written taps
      $display("[%0t ns] retrain with the override and the written taps", $time / 1000);
      ctrl_write(16'h0000, 32'h15);
      wait (sensor_rst == 1'b1);
      train_lanes();
      check(trained && aligned, "override: receiver trained and aligned");
      repeat (10) @(posedge clk50);
      ctrl_read(16'h0000, value);
      check(value[4] == 1'b1, "override: override bit reads back");
      check_taps("override", 1'b0);
      check_alignment("override");
      for (int f = 90; f < 93; f++) send_frame(f);
      tx.send_idle(50);
      check(received.exists(90) && received.exists(91) && received.exists(92) && unmatched == 0
            && stray_words == 0,
            "override: frames bit-exact with the written taps");

      // retrain without the override, which scans again
      $display("[%0t ns] retrain with the eye scan", $time / 1000);
      ctrl_write(16'h0000, 32'h5);
      wait (sensor_rst == 1'b1);
      train_lanes();
      check(trained && aligned, "rescan: receiver trained and aligned");
      repeat (10) @(posedge clk50);
      check_taps("rescan", 1'b1);
      check_alignment("rescan");
      for (int f = 100; f < 103; f++) send_frame(f);
      tx.send_idle(50);
      check(received.exists(100) && received.exists(101) && received.exists(102) && unmatched == 0
            && stray_words == 0,
            "rescan: frames bit-exact");

      // Close the sampling window of every IDDRX2F, so that no tap gives bit errors
      // and the scan must find the eye edges where the data moves by a bit.
      $display("[%0t ns] retrain on a link without jitter", $time / 1000);
      set_window(0);
      ctrl_write(16'h0000, 32'h5);
      wait (sensor_rst == 1'b1);
      train_lanes();
      check(trained && aligned, "quiet link: receiver trained and aligned");
      repeat (10) @(posedge clk50);
      check_taps("quiet link", 1'b1, 65, 68);
      check_alignment("quiet link");
      for (int f = 105; f < 108; f++) send_frame(f);
      tx.send_idle(50);
      check(received.exists(105) && received.exists(106) && received.exists(107) && unmatched == 0
            && stray_words == 0,
            "quiet link: frames bit-exact");
      set_window(100);

      // Save the worst tap for the sync lane, so that the restore cannot find the
      // word boundary. The receiver must give up and scan again on TRAIN.
      $display("[%0t ns] sync lane tap spoiled in the saved alignment", $time / 1000);
      ctrl_read(16'h0016, value);
      value[14:8] = 7'(worst_tap(6));
      ctrl_write(16'h0016, value);
      fork
        begin
          repeat (100 * 12) @(sensor_clk);
          ctrl_write(16'h0000, 32'h3);
          repeat (20) @(posedge clk50);
          ctrl_write(16'h0000, 32'h1);
        end
      join_none
      first_id = 110;
      while (first_id < 116 && rx_state != 4'd8) begin
        send_frame(first_id);
        first_id++;
      end
      ctrl_read(16'h0001, value);
      $display("  receiver state %0d after %0d frames, sequencer state %0d", value[11:8],
               first_id - 110, value[6:4]);
      check(value[11:8] == 4'd8 && value[6:4] == 3'd5, "restore failure: receiver back in the eye scan");
      train_lanes();
      check(trained && aligned, "restore failure: receiver trained and aligned");
      repeat (10) @(posedge clk50);
      check_taps("restore failure", 1'b1);
      check_alignment("restore failure");
      for (int f = 120; f < 123; f++) send_frame(f);
      tx.send_idle(50);
      check(received.exists(120) && received.exists(121) && received.exists(122) && unmatched == 0
            && stray_words == 0,
            "restore failure: frames bit-exact after the new training");

      // Restore with the saved taps as trained, then with taps moved by one unit
      // interval on one sample lane, on three, and on the sync lane, and once
      // more with the alignment that the realignments saved.
      restore_case("good restore", 7'b0000000, 130);
      restore_case("one lane off", 7'b0001000, 150);
      restore_case("three lanes off", 7'b0100101, 170);
      restore_case("sync lane off", 7'b1000000, 190);
      restore_case("realigned restore", 7'b0000000, 210);

      // link test
`ifndef SENSOR_NO_LINK_TEST
      link_count_case(224);
      link_refused_case();
      link_narrow_case(227);
      link_stop_case();
`endif

      table_reads_case(240);
    end

    if (no_fallback || domain_reset_only) begin
      $display("[%0t ns] fall-back cases left out", $time / 1000);
    end else begin
      // retrain, so that every tap sits at its eye centre again
      $display("[%0t ns] retrain before the fallback case", $time / 1000);
      ctrl_write(16'h0000, 32'h5);
      wait (sensor_rst == 1'b1);
      train_lanes();
      repeat (10) @(posedge clk50);
      fallback_case("fallback, range", 230, 1'b0);
      fallback_case("fallback, second miss", 280, 1'b1);
    end

    // Run the domain reset cases last, with frame ids above the fall-back's,
    // so that a wrong alignment that they leave reaches no other case.
    if (fallback_only) $display("[%0t ns] domain reset cases left out", $time / 1000);
    else               domain_reset_cases(400);

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // commit times for the recovery measurement
  time commit_times [$];
  always @(commits) commit_times.push_back($time);

  function automatic time first_commit_after(input time t);
    foreach (commit_times[i]) if (commit_times[i] > t) return commit_times[i];
    return 0;
  endfunction

endmodule
