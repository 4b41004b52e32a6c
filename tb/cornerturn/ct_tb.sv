// Corner-turn engine testbench
module ct_tb;
  import pc_pkg::*;
  import ct_tb_pkg::*;

  // Clocks
  logic clk      = 1'b0;
  logic ctrl_clk = 1'b0;
  logic pix_clk  = 1'b0;
  always #(SDRAM_PS / 2) clk      = ~clk;
  always #(CTRL_PS / 2)  ctrl_clk = ~ctrl_clk;
  always #(PIX_PS / 2)   pix_clk  = ~pix_clk;

  // Resets and crossing holds
  logic rst, ctrl_rst, pix_rst_n, lane_rst;
  logic lanes_reset, slices_reset;
  logic sensor_hold, sdram_hold, sensor_far_open, sdram_far_open;

  logic        pix_valid;
  logic        pix_ready;
  pix_tag_e    pix_tag;
  logic [31:0] pix_data;

  logic [1:0]        cmd_valid, cmd_ready, cmd_write, wr_ready, rd_valid, init_done;
  logic [1:0][23:0]  cmd_addr;
  logic [1:0][31:0]  wr_data, rd_data;
  logic [1:0]        port_hold;
  int                port_percent;

  logic [1:0]        lane_valid, lane_ready;
  lane_kind_e        lane_kind [2];
  logic [1:0][31:0]  lane_data;
  logic [1:0]        ctx_valid, ctx_ready, ctx_first;
  logic [1:0][31:0]  ctx_data;
  logic [1:0]        lane_stall, wb_stall;
  int                lane_percent;
  int                groups_seen [2];

  logic        param_bank;
  logic [1:0]  bank_busy;
  logic [1:0]  lane_bank_busy;
  logic        run_enable;
  logic        run_start;
  logic        status_valid, status_ready, status_first, status_last;
  logic [31:0] status_data;
  logic        lb_req, lb_we, lb_ack;
  logic [15:0] lb_addr;
  logic [31:0] lb_wdata, lb_rdata;

  ct_engine #(.COLS(COLS), .ROWS(ROWS)) dut (
    .pix_clk, .pix_rst_n,
    .pix_valid, .pix_ready, .pix_tag, .pix_data,
    .clk, .arst_n(!rst),
    .a_cmd_valid(cmd_valid[0]), .a_cmd_ready(cmd_ready[0]), .a_cmd_write(cmd_write[0]),
    .a_cmd_addr(cmd_addr[0]), .a_wr_data(wr_data[0]), .a_wr_ready(wr_ready[0]),
    .a_rd_valid(rd_valid[0]), .a_rd_data(rd_data[0]), .a_init_done(init_done[0]),
    .b_cmd_valid(cmd_valid[1]), .b_cmd_ready(cmd_ready[1]), .b_cmd_write(cmd_write[1]),
    .b_cmd_addr(cmd_addr[1]), .b_wr_data(wr_data[1]), .b_wr_ready(wr_ready[1]),
    .b_rd_valid(rd_valid[1]), .b_rd_data(rd_data[1]), .b_init_done(init_done[1]),
    .lane0_valid(lane_valid[0]), .lane0_ready(lane_ready[0]), .lane0_kind(lane_kind[0]),
    .lane0_data(lane_data[0]),
    .lane1_valid(lane_valid[1]), .lane1_ready(lane_ready[1]), .lane1_kind(lane_kind[1]),
    .lane1_data(lane_data[1]),
    .ctx0_valid(ctx_valid[0]), .ctx0_ready(ctx_ready[0]), .ctx0_data(ctx_data[0]),
    .ctx0_first(ctx_first[0]),
    .ctx1_valid(ctx_valid[1]), .ctx1_ready(ctx_ready[1]), .ctx1_data(ctx_data[1]),
    .ctx1_first(ctx_first[1]),
    .lanes_reset,
    .ctrl_clk, .ctrl_rst, .slices_reset,
    .param_bank, .bank_busy,
`ifndef CT_NO_LANE_BANK_BUSY
    .lane_bank_busy,
`endif
    .run_enable, .run_start,
    .status_valid, .status_ready, .status_data, .status_first, .status_last,
    .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata,
    .sensor_hold, .sdram_hold, .sensor_far_open, .sdram_far_open
  );

  logic [1:0][31:0] violations;

  for (genvar d = 0; d < 2; d++) begin : g_side
`ifdef CT_REAL_SDRAM
    // Use the SDRAM controller and the timing-checked device model. The port
    // hold of the overrun test has no effect here.
    localparam int    INIT_WAIT = 300;
    localparam string NAME      = d == 0 ? "sdram a" : "sdram b";

    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_addr;
    wire  [31:0] sdram_dq;
    logic [3:0]  sdram_dqm;
    logic        contents_lost;

    sdram_ctrl #(.INIT_WAIT(INIT_WAIT)) controller (
      .clk, .rst, .init_done(init_done[d]),
      .cmd_valid(cmd_valid[d]), .cmd_ready(cmd_ready[d]), .cmd_write(cmd_write[d]),
      .cmd_addr(cmd_addr[d]), .wr_ready(wr_ready[d]), .wr_data(wr_data[d]), .wr_mask(4'h0),
      .rd_valid(rd_valid[d]), .rd_data(rd_data[d]),
      .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
      .sdram_ba, .sdram_addr, .sdram_dq, .sdram_dqm
    );

    sdram_model #(.NAME(NAME), .T_POWER_UP(INIT_WAIT - 4), .SEED(d + 1)) model (
      .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
      .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr),
      .dqm(sdram_dqm), .dq(sdram_dq), .host_oe(controller.pins.dq_oe_q),
      .violations(violations[d]), .contents_lost
    );
`else
    ct_tb_sdram port (
      .clk, .rst,
      .cmd_valid(cmd_valid[d]), .cmd_ready(cmd_ready[d]), .cmd_write(cmd_write[d]),
      .cmd_addr(cmd_addr[d]), .wr_data(wr_data[d]), .wr_ready(wr_ready[d]),
      .rd_valid(rd_valid[d]), .rd_data(rd_data[d]), .init_done(init_done[d]),
      .hold(port_hold[d]), .ready_percent(port_percent)
    );
    assign violations[d] = '0;
`endif

    ct_tb_lane #(.LANE(d)) lane (
      .clk, .rst(lane_rst),
      .in_valid(lane_valid[d]), .in_ready(lane_ready[d]), .in_kind(lane_kind[d]),
      .in_data(lane_data[d]),
      .wb_valid(ctx_valid[d]), .wb_ready(ctx_ready[d]), .wb_data(ctx_data[d]),
      .wb_first(ctx_first[d]),
      .stall(lane_stall[d]), .lane_reset(lanes_reset), .wb_stall(wb_stall[d]),
      .ready_percent(lane_percent),
      .groups_seen(groups_seen[d])
    );

    // Tell the fake lane which groups the slice drops from its sent list
    // outside a det reset
    always @(negedge clk)
      if (!rst && !dut.g_slice[d].slice.lane_reset && dut.g_slice[d].slice.walk_step)
        lane.walked(dut.g_slice[d].slice.sent_tag[dut.g_slice[d].slice.sent_read]);
  end

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  int unsigned ctrl_cycle;

  always_ff @(posedge ctrl_clk)
    ctrl_cycle <= ctrl_cycle + 1;

  // Collect block status
  logic [31:0] status_words [4];
  int          status_index;

  assign status_ready = 1'b1;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      status_index <= 0;
    end else if (status_valid && status_ready) begin
      check(status_first == (status_index == 0) && status_last == (status_index == 3),
            "status framing");
      status_words[status_index] = status_data;
      status_index <= (status_index + 1) % 4;
      if (status_index == 3) begin
        status_t s;
        s.block       = status_words[0];
        s.valid_count = int'(status_words[1][7:0]);
        s.fault       = status_words[1][8];
        s.overrun     = status_words[1][9];
        s.bank        = status_words[1][12];
        s.kind[0]     = int'(status_words[1][14:13]);
        s.kind[1]     = int'(status_words[2][15:14]);
        s.skipped[0]  = int'(status_words[1][29:16]);
        s.skipped[1]  = int'(status_words[2][13:0]);
        s.cut         = int'(status_words[2][31:16]);
        s.dropped     = int'(status_words[3][15:0]);
        s.arrived     = $time;
        status_log.push_back(s);
        $display("  block %0d: %0d valid, fault %0d, overrun %0d, pass %0d/%0d, skipped %0d/%0d",
                 s.block, s.valid_count, s.fault, s.overrun, s.kind[0], s.kind[1],
                 s.skipped[0], s.skipped[1]);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Parameter banks in use

  // Pass each lane's decoding flag and bank to the ctrl domain as a lane
  // would, through two flops
  logic [1:0] lane_busy_sdram, lane_busy_meta;

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      lane_busy_sdram[b] <= bank_decoding[0][b] + bank_decoding[1][b] != 0;

  always_ff @(posedge ctrl_clk) begin
    lane_busy_meta <= lane_busy_sdram;
    lane_bank_busy <= lane_busy_meta;
  end

  // Count the groups that a lane holds and the engine still tracks. A
  // write-back owed from before an sdram reset or a run start matches no
  // sent group, so it holds no bank.
  function automatic int tracked_groups(input int b);
    int count;
    count = bank_decoding[0][b] + bank_decoding[1][b];
    foreach (g_side[0].lane.pending[i])
      count += int'(g_side[0].lane.pending[i].epoch == epoch
                    && g_side[0].lane.pending[i].bank == 1'(b));
    foreach (g_side[1].lane.pending[i])
      count += int'(g_side[1].lane.pending[i].epoch == epoch
                    && g_side[1].lane.pending[i].bank == 1'(b));
    return count;
  endfunction

  // Check every ctrl cycle that a bank is busy while a lane holds one of its
  // groups and while it is the bank for the next release. The second part
  // allows the one cycle of the output register.
  logic param_bank_before;
  logic ctrl_after_reset;

  always_ff @(posedge ctrl_clk) begin
    param_bank_before <= param_bank;
    ctrl_after_reset  <= !ctrl_rst;
    if (ctrl_rst && ctrl_after_reset === 1'b0 && ctrl_cycle > 2)
      check(bank_busy == 2'b11, "a bank idle while the planner is in reset");
    if (!ctrl_rst && ctrl_after_reset)
      for (int b = 0; b < 2; b++) begin
        if (tracked_groups(b) != 0)
          check(bank_busy[b], $sformatf("bank %0d idle while a lane holds one of its groups", b));
        if (param_bank_before == 1'(b))
          check(bank_busy[b], $sformatf("bank %0d idle while it is the next release's bank", b));
      end
  end

  // Count the frame ends that leave each pixel queue
  int ends_out [2] = '{0, 0};

  for (genvar d = 0; d < 2; d++) begin : g_ends
    always_ff @(posedge clk)
      if (dut.g_slice[d].pix_valid_s && dut.g_slice[d].pix_ready_s
          && dut.g_slice[d].pix_data_s[33:32] == PIX_FRAME_END)
        ends_out[d] <= ends_out[d] + 1;
  end

  // Check that no port of the sdram domain moves a word while it is in reset
  logic pix_rst_seen;

  always_ff @(posedge pix_clk)
    if (rst && pix_valid && pix_ready && pix_rst_n)
      check(1'b0, "pixel word taken while the sdram domain is in reset");

  always_ff @(posedge clk)
    if (rst && !lane_rst)
      check(lane_valid == '0 && ctx_ready == '0,
            "lane or write-back port open in sdram reset");

  // Watch both banks around a switch
  bit     bank_watch;
  longint bank_switch_time;
  longint bank_first_idle [2];
  int     bank_busy_cycles [2][2];
  int     bank_watch_cycles;

  always_ff @(posedge ctrl_clk) begin
    if (bank_watch && !ctrl_rst) begin
      bank_watch_cycles += bank_switch_time == 0 ? 1 : 0;
      for (int b = 0; b < 2; b++) begin
        bit early;
        bit late;
        early = bank_switch_time == 0;
        late  = bank_switch_time != 0 && $time > bank_switch_time + 2 * CTRL_PS;
        if (!bank_busy[b] && late && bank_first_idle[b] == 0)
          bank_first_idle[b] = $time;
        if (early)
          bank_busy_cycles[b][0] += int'(bank_busy[b]);
        else if (late && bank_first_idle[b] != 0 && bank_busy[b])
          bank_busy_cycles[b][1] += 1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Sensor side

  longint start_time;
  longint frame_shift;

  logic pix_took;

  always_ff @(posedge pix_clk)
    pix_took <= pix_valid && pix_ready;

  task automatic wait_until(input longint t);
    if ($time < t)
      #(t - $time);
  endtask

  task automatic idle_until_frame(input int unsigned number, input longint offset = 0);
    wait_until(start_time + longint'(number) * PERIOD_PS + frame_shift + offset);
  endtask

  // Offer one word for one pixel cycle. The sensor cannot stall, so a word
  // that meets a low ready is lost and spoils its frame.
  task automatic beat(input pix_tag_e tag, input logic [31:0] data, inout bit whole);
    if ($urandom_range(7) == 0) begin
      pix_valid = 1'b0;
      @(negedge pix_clk);
    end
    pix_valid = 1'b1;
    pix_tag   = tag;
    pix_data  = data;
    @(negedge pix_clk);
    whole &= pix_took;
  endtask

  // Send frame number n at its slot in time, optionally aborted after some
  // words or truncated with neither end nor abort
  task automatic send_frame(input int unsigned number, input int cut = -1,
                            input bit truncate = 1'b0);
    idle_until_frame(number);
    send_frame_now(number, cut, truncate);
  endtask

  task automatic send_frame_now(input int unsigned number, input int cut = -1,
                                input bit truncate = 1'b0);
    bit          whole;
    int unsigned seed;
    @(negedge pix_clk);
    whole = 1'b1;
    seed  = seed_of(number);
    beat(PIX_FRAME_START, 32'd0, whole);
    for (int i = 0; i < FRAME_WORDS; i++) begin
      if (i == cut) begin
        if (!truncate)
          beat(PIX_FRAME_ABORT, 32'd0, whole);
        pix_valid = 1'b0;
        return;
      end
      beat(PIX_SAMPLES, pattern(seed, 32'(i)), whole);
    end
    beat(PIX_FRAME_END, 32'd0, whole);
    pix_valid = 1'b0;
    if (whole)
      frame_sent[number] = 1'b1;
    else
      $display("  frame %0d lost words at the pixel port", number);
  endtask

  task automatic send_frames(input int unsigned first, input int unsigned last);
    for (int unsigned n = first; n <= last; n++)
      send_frame(n);
  endtask

  // ---------------------------------------------------------------------
  // Control side

  task automatic lb_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge ctrl_clk);
    lb_req  = 1'b1;
    lb_we   = 1'b0;
    lb_addr = address;
    @(negedge ctrl_clk);
    lb_req = 1'b0;
    while (!lb_ack) @(negedge ctrl_clk);
    value = lb_rdata;
  endtask

  task automatic set_bank(input logic bank);
    @(negedge ctrl_clk);
    param_bank = bank;
  endtask

  task automatic pulse_run_start();
    @(negedge ctrl_clk);
    run_start = 1'b1;
    @(negedge ctrl_clk);
    run_start = 1'b0;
  endtask

  // Read the next frame number a quarter period into slot n
  task automatic check_number(input int unsigned slot, input int unsigned expected,
                              input string where);
    logic [31:0] value;
    wait_until(start_time + longint'(slot) * PERIOD_PS + frame_shift + PERIOD_PS / 4);
    lb_read(16'h0001, value);
    $display("  next frame number %0d at slot %0d (%s)", value[30:0], slot, where);
    check(value[30:0] == 31'(expected),
          $sformatf("next frame number %0d at slot %0d %s, %0d expected", value[30:0], slot,
                    where, expected));
  endtask

  task automatic wait_status(input int unsigned block, input int limit = 400000);
    int unsigned deadline;
    deadline = cycle + 32'(limit);
    while (cycle < deadline && !(status_log.size() != 0 && status_log[$].block >= block))
      @(posedge clk);
    check(status_log.size() != 0 && status_log[$].block >= block,
          $sformatf("status of block %0d did not arrive", block));
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // Sequence a domain reset as the reset controller does: close the far
  // ends, wait for them, assert for 32 ctrl cycles, release and reopen
  // 16 ctrl cycles later
  task automatic sdram_reset();
    int wait_cycles;
    @(negedge ctrl_clk);
    sdram_hold   = 1'b1;
    slices_reset = 1'b1;
    wait_cycles  = 0;
    while (sdram_far_open && wait_cycles < 64) begin
      @(negedge ctrl_clk);
      wait_cycles++;
    end
    check(!sdram_far_open, "far ends of the sdram crossings still open after 64 ctrl cycles");
    @(negedge clk);
    rst = 1'b1;
    repeat (32) @(negedge ctrl_clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (16) @(negedge ctrl_clk);
    sdram_hold   = 1'b0;
    slices_reset = 1'b0;
  endtask

  task automatic sensor_reset();
    int wait_cycles;
    @(negedge ctrl_clk);
    sensor_hold = 1'b1;
    wait_cycles = 0;
    while (sensor_far_open && wait_cycles < 64) begin
      @(negedge ctrl_clk);
      wait_cycles++;
    end
    check(!sensor_far_open, "far ends of the sensor crossings still open after 64 ctrl cycles");
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    repeat (32) @(negedge ctrl_clk);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    repeat (16) @(negedge ctrl_clk);
    sensor_hold = 1'b0;
  endtask

  // Mark the slots that an sdram reset emptied: every frame started before
  // its end, for every block not released before it began
  task automatic forget_slots(input int unsigned first_slot_held);
    int unsigned next_slot;
    next_slot = 0;
    while (start_time + longint'(next_slot) * PERIOD_PS + frame_shift <= $time)
      next_slot++;
    invalid_below = next_slot;
    invalid_block = first_slot_held < 128 ? 0 : (first_slot_held - 127 + 95) / 96;
    $display("  sdram reset: frames below %0d invalid from block %0d on", invalid_below,
             invalid_block);
    forget_contexts();
  endtask

  // Power-up: every domain in reset and every far end closed
  task automatic reset_all();
    logic [31:0] value;
    test_began         = $time;
    test_time_limit    = 64'd4_000_000_000;
    errors_before_test = errors;
    ctrl_rst     = 1'b1;
    rst          = 1'b1;
    pix_rst_n    = 1'b0;
    lane_rst     = 1'b1;
    lanes_reset  = 1'b1;
    slices_reset = 1'b1;
    sensor_hold  = 1'b1;
    sdram_hold   = 1'b1;
    lost_count       = '{0, 0};
    stale_writebacks = '{0, 0};
    repeat (5) @(negedge ctrl_clk);
    ctrl_rst = 1'b0;

    // Read a register in the first cycle after the ctrl reset
    lb_read(16'h0001, value);
    check(value == 0, $sformatf("next frame number %0d after power-up", value));
    repeat (5) @(negedge ctrl_clk);
    @(negedge clk);
    rst       = 1'b0;
    lane_rst  = 1'b0;
    pix_rst_n = 1'b1;
    repeat (16) @(negedge ctrl_clk);
    sensor_hold  = 1'b0;
    sdram_hold   = 1'b0;
    slices_reset = 1'b0;
    @(negedge clk);
    lanes_reset = 1'b0;
    repeat (200) @(negedge ctrl_clk);
  endtask

  int run_epoch;

  // Start a run on the next period boundary
  task automatic begin_run();
    forget_run();
    run_epoch = epoch;
    frame_shift = 0;
    repeat (PERIOD) @(posedge clk);
    start_time = $time;
  endtask

  // ---------------------------------------------------------------------
  // End-of-test checks

  // Status blocks arrive in order with their valid counts, and each
  // header's restart flag is set exactly when its group was not decoded in
  // the last block that the lane processed, whether it was skipped or
  // dropped there. After an sdram reset or a run start the first header of
  // a group is not judged.
  task automatic check_run(input string name);
    int unsigned not_judged;
    not_judged = 0;
    for (int i = 1; i < status_log.size(); i++)
      check(status_log[i].block == status_log[i-1].block + 1,
            $sformatf("status of block %0d follows %0d", status_log[i].block,
                      status_log[i-1].block));
    foreach (status_log[i]) begin
      int count;
      int open;
      count = 0;
      open  = 0;
      for (int f = 0; f < 128; f++)
        if (frame_open_question(status_log[i].block * 96 + 32'(f), status_log[i].block))
          open++;
        else
          count += int'(frame_valid(status_log[i].block * 96 + 32'(f), status_log[i].block));
      check(status_log[i].valid_count >= count && status_log[i].valid_count <= count + open,
            $sformatf("block %0d valid count %0d, expected %0d (%0d open)", status_log[i].block,
                      status_log[i].valid_count, count, open));
    end
    for (int l = 0; l < 2; l++) begin
      foreach (header_log[l][i]) begin
        header_t h;
        int      last_block;
        bit      expect_restart;
        h = header_log[l][i];
        last_block = -1;
        for (int j = 0; j < i; j++)
          if (header_log[l][j].group == h.group && header_log[l][j].epoch == h.epoch)
            last_block = int'(header_log[l][j].block);
        if (h.epoch != run_epoch && last_block < 0) begin
          not_judged++;
          continue;
        end
        expect_restart = 1'b0;
        foreach (status_log[s])
          if (int'(status_log[s].block) > last_block && status_log[s].block < h.block
              && status_log[s].kind[l] != 2)
            expect_restart = 1'b1;
        expect_restart |= h.lost;
        check(h.restart == expect_restart,
              $sformatf("lane %0d block %0d group %0d restart %0d, expected %0d", l, h.block,
                        h.group, h.restart, expect_restart));
      end
    end
    if (not_judged != 0)
      $display("  %0d restart flags after a reset not judged", not_judged);
    $display("%s: %0d checks, %0d errors so far", name, checks, errors);
  endtask

  int passed;
  int failed;

  task automatic finish_test(input string name, input int errors_before);
    logic [31:0] value;
    check_run(name);
    lb_read(16'h000C, value);
    check(value == 0, $sformatf("descriptor collisions or status drops: %h", value));
    check(violations == '0, $sformatf("SDRAM timing violations: %0d on A, %0d on B",
                                      violations[0], violations[1]));
    // Count the errors of the power-up reset before the test as its own
    if (errors == errors_before && errors == errors_before_test) begin
      passed++;
      $display("test %s: passed", name);
    end else begin
      failed++;
      $display("test %s: FAILED", name);
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests from before the split

  // Steady frames, then the end-of-run stop with its context-only pass and skip
  task automatic test_steady();
    int errors_at_start;
    errors_at_start = errors;
    $display("test steady: 416 frames, then the sensor stops");
    begin_run();
    send_frames(0, 415);
    wait_status(6);
    foreach (status_log[i]) begin
      if (status_log[i].block < 4)
        check(!status_log[i].fault && status_log[i].valid_count == 128, "full block flagged");
      if (status_log[i].block == 5)
        check(status_log[i].kind[0] == 1 && status_log[i].kind[1] == 1,
              "first empty block is a context-only pass");
      if (status_log[i].block == 6)
        check(status_log[i].kind[0] == 2 && status_log[i].kind[1] == 2,
              "second empty block is skipped");
    end
    finish_test("steady", errors_at_start);
  endtask

  // Missing and cut frames inside blocks
  task automatic test_missing();
    int errors_at_start;
    errors_at_start = errors;
    $display("test missing: frames missing, aborted and cut at the first word");
    begin_run();
    for (int n = 0; n < 320; n++) begin
      if (n == 10 || n == 11 || n == 50 || n == 127 || n == 200)
        idle_until_frame(n + 1);
      else if (n == 30)
        send_frame(n, 20);
      else if (n == 100)
        send_frame(n, 0);
      else
        send_frame(n);
    end
    wait_status(4);
    finish_test("missing", errors_at_start);
  endtask

  // A stop of many frame periods in mid-run
  task automatic test_stop();
    int errors_at_start;
    errors_at_start = errors;
    $display("test stop: sensor stops for 450 frame periods");
    begin_run();
    send_frames(0, 149);
    send_frames(600, 799);
    wait_status(9);
    finish_test("stop", errors_at_start);
  endtask

  // A lane stall long enough to overrun, with port A held over 20 frame
  // starts so that slice B takes starts ahead of slice A
  task automatic test_overrun();
    int errors_at_start;
    logic [31:0] value;
    errors_at_start = errors;
    $display("test overrun: lane 0 stalls for 180 frame periods, port A held over 20 starts");
    begin_run();
    fork
      begin
        idle_until_frame(130);
        lane_stall[0] <= 1'b1;
        idle_until_frame(240);
        set_bank(1'b0);
        idle_until_frame(310);
        lane_stall[0] <= 1'b0;
      end
      begin
        idle_until_frame(340, -60_000);
        port_hold[0] <= 1'b1;
        idle_until_frame(359);
        wait_until($time + 120_000);
        port_hold[0] <= 1'b0;
      end
      send_frames(0, 699);
    join
    wait_status(7);
    begin
      bit any_overrun;
      any_overrun = 1'b0;
      foreach (status_log[i])
        any_overrun |= status_log[i].overrun;
      check(any_overrun, "no block was abandoned");
    end
    lb_read(16'h0009, value);
    $display("  groups dropped on overrun: %0d and %0d", value[15:0], value[31:16]);
    check(value[15:0] != 0, "lane 0 had no queued group dropped by the overwrite check");
    set_bank(1'b1);
    finish_test("overrun", errors_at_start);
  endtask

  // Release a stalled lane just around the frame start that abandons its
  // block, so that a group is in flight when the writer takes the slot.
  // The offset is counted in sdram periods before the start of frame 256.
  task automatic test_collision(input int offset);
    int errors_at_start;
    errors_at_start = errors;
    $display("test collision: lane 0 released %0d sdram periods before frame 256", offset);
    begin_run();
    fork
      begin
        idle_until_frame(130);
        lane_stall[0] <= 1'b1;
        idle_until_frame(256, -longint'(offset) * SDRAM_PS);
        lane_stall[0] <= 1'b0;
      end
      send_frames(0, 299);
    join
    wait_status(1);
    finish_test($sformatf("collision-%0d", offset), errors_at_start);
  endtask

  // Late write-backs hold the next block's group
  task automatic test_late_writeback();
    int errors_at_start;
    errors_at_start = errors;
    $display("test late write-back: lane 1 holds its write-backs over a block boundary");
    begin_run();
    fork
      begin
        idle_until_frame(224);
        wb_stall[1] <= 1'b1;
        idle_until_frame(335);
        wb_stall[1] <= 1'b0;
      end
      send_frames(0, 419);
    join
    wait_status(3);
    finish_test("late-write-back", errors_at_start);
  endtask

  // Let lane 0 write back one group of block 0 and then hold it, so that the
  // groups it still owes span blocks 0 and 1 when block 2 starts
  task automatic test_writeback_span();
    int errors_at_start;
    errors_at_start = errors;
    $display("test write-back span: lane 0 writes back one group between frames 100 and 420");
    begin_run();
    fork
      begin
        idle_until_frame(100);
        wb_stall[0] <= 1'b1;
        idle_until_frame(200);
        wb_stall[0] <= 1'b0;
        repeat (250) @(posedge clk);
        wb_stall[0] <= 1'b1;
        idle_until_frame(420);
        wb_stall[0] <= 1'b0;
      end
      send_frames(0, 619);
    join
    wait_status(5);
    finish_test("write-back-span", errors_at_start);
  endtask

  // Frames whose rest was flushed before the engine saw it: one followed by
  // the next frame start on time, one followed by a gap of four periods
  task automatic test_flushed();
    int errors_at_start;
    logic [31:0] value;
    errors_at_start = errors;
    $display("test flushed: frames 120 and 200 end after 40 words without an end or abort");
    begin_run();
    for (int n = 0; n < 320; n++) begin
      if (n == 120 || n == 200)
        send_frame(n, 40, 1'b1);
      else if (n < 201 || n > 204)
        send_frame(n);
    end
    wait_status(2);
    lb_read(16'h0006, value);
    check(value == 2, $sformatf("%0d frames cut short, 2 expected", value));
    foreach (status_log[i])
      if (status_log[i].block <= 2)
        check(status_log[i].fault, $sformatf("block %0d not flagged", status_log[i].block));
    finish_test("flushed", errors_at_start);
  endtask

  // Wait until neither lane is at header word 1 or in a write-back, where
  // the fake lane could not tell what a reset takes from it
  task automatic wait_lane_reset_point();
    while (g_side[0].lane.index == 1 || g_side[1].lane.index == 1
           || g_side[0].lane.wb_active || g_side[1].lane.wb_active)
      @(posedge clk);
  endtask

  // Stall both lanes and their write-backs, letting a lane on header word 1
  // take one more word
  task automatic stop_lanes();
    wb_stall <= 2'b11;
    do begin
      lane_stall[0] <= g_side[0].lane.index != 1;
      lane_stall[1] <= g_side[1].lane.index != 1;
      @(posedge clk);
    end while (g_side[0].lane.index == 1 || g_side[1].lane.index == 1
               || g_side[0].lane.wb_active || g_side[1].lane.wb_active);
    lane_stall <= 2'b11;
    @(posedge clk);
  endtask

  // Step each lane one word at a time until it stands between groups. A
  // lane keeps the part of a group that an sdram reset cut, so the bench
  // parks both lanes before such a reset unless it resets them after it.
  task automatic park_lanes();
    bit parked [2];
    parked = '{1'b0, 1'b0};
    while (!(parked[0] && parked[1])) begin
      @(posedge clk);
      #1;
      if (!parked[0] && g_side[0].lane.index == 0) begin
        lane_stall[0] = 1'b1;
        parked[0]     = 1'b1;
      end
      if (!parked[1] && g_side[1].lane.index == 0) begin
        lane_stall[1] = 1'b1;
        parked[1]     = 1'b1;
      end
    end
  endtask

  task automatic pulse_lanes_reset();
    @(negedge clk);
    lanes_reset = 1'b1;
    repeat (60) @(negedge clk);
    lanes_reset = 1'b0;
  endtask

  task automatic check_lost_counts();
    logic [31:0] value;
    lb_read(16'h000D, value);
    $display("  groups lost: %0d and %0d, the lanes lost %0d and %0d", value[15:0],
             value[31:16], lost_count[0], lost_count[1]);
    check(value[15:0] == 16'(lost_count[0]) && value[31:16] == 16'(lost_count[1]),
          "groups counted lost differ from those the lanes lost");
  endtask

  // A block that lost a group in a det reset is never freed. Its status
  // must wait until the writer numbers the block's overwrite limit, frame
  // 96k + 256, and then show the block abandoned before the next frame
  // starts.
  task automatic check_lost_blocks();
    foreach (lost_block[block]) begin
      int     at;
      int     limit;
      longint limit_start;
      at          = find_status(block);
      limit       = int'(block) * 96 + 256;
      limit_start = start_time + longint'(limit) * PERIOD_PS + frame_shift;
      check(at >= 0, $sformatf("no status of block %0d, which lost a group", block));
      if (at < 0)
        continue;
      $display("  block %0d lost a group, status %0d ns after the start of frame %0d, overrun %0d",
               block, (status_log[at].arrived - limit_start) / 1000, limit,
               status_log[at].overrun);
      check(status_log[at].overrun,
            $sformatf("block %0d lost a group and retired without the overrun bit", block));
      check(status_log[at].arrived > limit_start,
            $sformatf("status of block %0d before frame %0d, its overwrite limit, started",
                      block, limit));
      check(status_log[at].arrived < limit_start + PERIOD_PS,
            $sformatf("status of block %0d more than a frame period after frame %0d started",
                      block, limit));
    end
  endtask

  // Reset both lanes while they owe write-backs of block 1. The engine must
  // take their next write-backs, send the lost groups with the restart
  // flag and let go of the bank of the lost groups.
  task automatic test_lane_reset();
    int errors_at_start;
    logic [31:0] value;
    errors_at_start = errors;
    $display("test lane reset: both lanes reset twice while they hold groups");
    begin_run();
    fork
      begin
        idle_until_frame(200);
        wb_stall <= 2'b11;
        idle_until_frame(245);
        wait_lane_reset_point();
        $display("  lanes reset at cycle %0d, holding %0d and %0d groups", cycle,
                 g_side[0].lane.pending.size(), g_side[1].lane.pending.size());
        set_bank(1'b0);
        pulse_lanes_reset();
        wb_stall <= 2'b00;

        // Reset again with lane 0 stalled between groups and its buffer
        // full, so the engine holds words fetched ahead of the next group
        idle_until_frame(430);
        do begin
          lane_stall[0] <= 1'b0;
          @(posedge clk);
          lane_stall[0] <= 1'b1;
          repeat (3) @(posedge clk);
        end while (g_side[0].lane.index != 0);
        repeat (600) @(posedge clk);
        while (g_side[0].lane.wb_active || g_side[1].lane.wb_active || g_side[1].lane.index == 1)
          @(posedge clk);
        $display("  lanes reset at cycle %0d, lane 0 between groups", cycle);
        pulse_lanes_reset();
        lane_stall[0] <= 1'b0;
      end
      send_frames(0, 719);
    join
    wait_status(6);
    lb_read(16'h000A, value);
    check(value == 0, $sformatf("write-backs that matched no sent group: %h", value));
    check_lost_counts();
    check(lost_count[0] != 0 && lost_count[1] != 0, "a lane lost no group");
    check_lost_blocks();
    check(!bank_busy[1], "bank 1 still busy at the end");
    set_bank(1'b1);
    finish_test("lane-reset", errors_at_start);
  endtask

  // An abandoned context-only pass must not be followed by a skip
  task automatic test_stranded();
    int errors_at_start;
    errors_at_start = errors;
    $display("test stranded: context-only pass abandoned, sensor back after an empty block");
    begin_run();
    fork
      begin
        idle_until_frame(220);
        lane_stall[0] <= 1'b1;
        idle_until_frame(470);
        lane_stall[0] <= 1'b0;
      end
      begin
        send_frames(0, 129);
        send_frames(450, 699);
      end
    join
    wait_status(6);
    foreach (status_log[i])
      if (status_log[i].block == 3)
        check(status_log[i].kind[0] == 1,
              $sformatf("block 3 pass %0d on lane 0, context-only expected",
                        status_log[i].kind[0]));
    finish_test("stranded", errors_at_start);
  endtask

  // Switch the parameter bank while block 1 is still in the lanes. Bank 0
  // must stay busy until both lanes have let go of block 1 and then fall,
  // and bank 1 must be busy from the switch on.
  task automatic test_bank();
    int errors_at_start;
    longint last_done;
    errors_at_start = errors;
    $display("test bank: switch to bank 1 just after the release of block 1");
    set_bank(1'b0);
    lane_percent = 100;
    begin_run();
    bank_switch_time  = 0;
    bank_first_idle   = '{0, 0};
    bank_busy_cycles  = '{'{0, 0}, '{0, 0}};
    bank_last_done    = '{'{0, 0}, '{0, 0}};
    bank_watch_cycles = 0;
    bank_watch        = 1'b1;
    fork
      begin
        idle_until_frame(224);
        repeat (150) @(posedge clk);
        set_bank(1'b1);
        bank_switch_time = $time;
        foreach (header_log[l, i])
          check(header_log[l][i].block < 1, "a lane had block 1 before the switch");
      end
      send_frames(0, 419);
    join
    wait_status(3);
    bank_watch = 1'b0;

    last_done = bank_last_done[0][0] > bank_last_done[1][0] ? bank_last_done[0][0]
                                                             : bank_last_done[1][0];
    $display("  switch at %0d ns, last bank 0 group done at %0d ns, bank 0 idle from %0d ns",
             bank_switch_time / 1000, last_done / 1000, bank_first_idle[0] / 1000);
    check(last_done > bank_switch_time, "block 1 had left the lanes before the switch");
    check(bank_busy_cycles[0][0] == bank_watch_cycles, "bank 0 idle before the switch");
    check(bank_busy_cycles[1][0] == 0, "bank 1 busy before the switch");
    check(bank_first_idle[0] > last_done,
          $sformatf("bank 0 idle at %0d ns, before its last group left the lanes at %0d ns",
                    bank_first_idle[0] / 1000, last_done / 1000));
    check(bank_first_idle[0] != 0 && bank_first_idle[0] <= last_done + 64 * CTRL_PS,
          "bank 0 still busy 64 ctrl cycles after its last group");
    check(bank_busy_cycles[0][1] == 0, "bank 0 busy again after it fell");
    check(bank_first_idle[1] == 0, "bank 1 idle after the switch");
    foreach (status_log[i])
      check(status_log[i].bank == (status_log[i].block >= 2),
            $sformatf("block %0d status bank %0d", status_log[i].block, status_log[i].bank));
    for (int l = 0; l < 2; l++)
      foreach (header_log[l][i])
        check(header_log[l][i].bank == (header_log[l][i].block >= 2),
              $sformatf("lane %0d block %0d header bank %0d", l, header_log[l][i].block,
                        header_log[l][i].bank));
    lane_percent = 70;
    finish_test("bank", errors_at_start);
  endtask

  // sdram reset while the sensor pauses, a stray word offered across it.
  // Frame numbers go on at the sensor's cadence.
  task automatic test_reset();
    int errors_at_start;
    logic [31:0] dropped_before, dropped_after, value;
    errors_at_start = errors;
    $display("test reset: sdram reset between frames with the lanes between groups, a stray word offered as it ends");
    begin_run();
    fork
      send_frames(0, 149);
      begin
        idle_until_frame(136);
        park_lanes();
      end
    join
    idle_until_frame(150);
    wait_until($time + 30 * SDRAM_PS);
    lb_read(16'h0007, dropped_before);
    fork
      begin
        sdram_reset();
        forget_slots(150);
        lane_stall <= 2'b00;
      end
      begin
        // Offer the word from the assertion of the reset until it is taken
        wait (rst);
        @(negedge pix_clk);
        pix_valid = 1'b1;
        pix_tag   = PIX_SAMPLES;
        pix_data  = 32'h12345678;
        do @(negedge pix_clk); while (!pix_took);
        pix_valid = 1'b0;
        $display("  stray word taken %0d ns after the reset began", ($time - start_time
                 - 150 * PERIOD_PS) / 1000);
      end
    join
    check_number(152, 152, "after the reset");
    send_frames(153, 299);
    lb_read(16'h0007, dropped_after);
    check(dropped_after - dropped_before == 1,
          $sformatf("%0d words dropped outside a frame, 1 expected",
                    dropped_after - dropped_before));
    wait_status(2);
    lb_read(16'h000A, value);
    $display("  unmatched write-backs %0d and %0d, the lanes sent %0d and %0d from before",
             value[15:0], value[31:16], stale_writebacks[0], stale_writebacks[1]);
    check(value[15:0] == 16'(stale_writebacks[0]) && value[31:16] == 16'(stale_writebacks[1]),
          "write-backs owed at the sdram reset not all reported as unmatched");
    finish_test("reset", errors_at_start);
  endtask

  // Run start clears the frame number and the context-valid bits
  task automatic test_run_start();
    int errors_at_start;
    errors_at_start = errors;
    $display("test run start: second run after a run start pulse");
    begin_run();
    send_frames(0, 239);
    wait_status(1);
    @(negedge ctrl_clk);
    run_enable = 1'b0;
    pulse_run_start();
    repeat (3000) @(posedge clk);
    check_number(0, 0, "after the run start");
    @(negedge ctrl_clk);
    run_enable = 1'b1;
    begin_run();
    send_frames(0, 1);
    check_number(1, 2, "in the second run");
    send_frames(2, 239);
    wait_status(1);
    finish_test("run-start", errors_at_start);
  endtask

  // ---------------------------------------------------------------------
  // Tests of the split

  // Frame numbers through an sdram reset and a det reset with the sensor
  // running. Lane 0 decodes a group of bank 0 across the sdram reset, which
  // must keep bank 0 busy until the det reset takes the group away.
  task automatic test_numbers();
    int errors_at_start;
    errors_at_start = errors;
    $display("test numbers: sdram reset at slot 150 and det reset at slot 170, sensor running");
    set_bank(1'b0);
    begin_run();
    fork
      begin
        check_number(100, 101, "before the resets");
        idle_until_frame(140);
        while (g_side[0].lane.index < 8 || g_side[0].lane.index > 500)
          @(posedge clk);
        stop_lanes();
        $display("  lanes stopped at words %0d and %0d", g_side[0].lane.index,
                 g_side[1].lane.index);
        set_bank(1'b1);
        check_number(149, 150, "before the sdram reset");
        wait_until($time + 20 * SDRAM_PS);
        check(g_side[0].lane.index >= 8, "lane 0 holds no group across the sdram reset");
        sdram_reset();
        forget_slots(150);
        check_number(153, 154, "after the sdram reset");
        idle_until_frame(170);
        check(bank_busy[0], "bank 0 idle while lane 0 decodes a group of it");
        wait_lane_reset_point();
        pulse_lanes_reset();
        lane_stall <= 2'b00;
        wb_stall   <= 2'b00;
        check_number(171, 172, "after the det reset");
        idle_until_frame(175);
        check(!bank_busy[0], "bank 0 still busy after the det reset took its group");
        check_number(300, 301, "late in the run");
      end
      send_frames(0, 419);
    join
    wait_status(3);
    finish_test("numbers", errors_at_start);
  endtask

  // Port A held so that its pixel queue holds frame starts that slice B has
  // taken, then a sensor reset flushes both queues. The frames after it must
  // carry the same number in both slices.
  task automatic test_start_lost();
    int errors_at_start;
    errors_at_start = errors;
    $display("test start lost: sensor reset with port A 20 frames behind");
    begin_run();
    for (int n = 36; n < 60; n++)
      frame_unknown[n] = 1'b1;
    fork
      begin
        idle_until_frame(37);
        wait_until($time + PERIOD_PS / 2);
        port_hold[0] <= 1'b1;
        idle_until_frame(58);
        wait_until($time + PERIOD_PS * 4 / 10);
        sensor_reset();
        idle_until_frame(60);
        port_hold[0] <= 1'b0;
        check_number(70, 71, "after the sensor reset");
      end
      send_frames(0, 299);
    join
    wait_status(1);
    finish_test("start-lost", errors_at_start);
  endtask

  // A frame start that reaches the planner about when the watchdog declares
  // the same frame missing. Either may come first, and the frame then takes
  // the number that the planner gave it.
  int race_outcome [2];

  task automatic test_race(input int offset);
    int errors_at_start;
    logic [31:0] value;
    longint declared [$];
    longint resume;
    longint latency;
    int unsigned number;
    int unsigned resume_number;
    errors_at_start = errors;
    $display("test race: start %0d ctrl cycles from a watchdog declaration", offset);
    begin_run();
    send_frames(0, 8);

    // Measure how long a frame start takes to be numbered
    fork
      send_frame(9);
      begin
        idle_until_frame(9);
        do lb_read(16'h0001, value); while (value[30:0] != 10 && $time < start_time + 10 * PERIOD_PS);
        latency = $time - start_time - 9 * PERIOD_PS - 2 * CTRL_PS;
      end
    join

    // Find when the watchdog declares frames while the sensor is stopped
    lb_read(16'h0001, value);
    number = value[30:0];
    while (declared.size() < 2 && $time < start_time + 20 * PERIOD_PS) begin
      lb_read(16'h0001, value);
      if (value[30:0] != number) begin
        declared.push_back($time - CTRL_PS);
        number = value[30:0];
      end
    end
    check(declared.size() == 2, "the watchdog declared no frame missing");
    if (declared.size() < 2) begin
      finish_test($sformatf("race-%0d", offset), errors_at_start);
      return;
    end

    // The declaration two periods on is that of frame number + 1
    resume = declared[1] + 2 * (declared[1] - declared[0]) - latency + longint'(offset) * CTRL_PS;
    resume_number = number + 1;
    $display("  declarations at %0d and %0d ns, start numbered after %0d ns, sent at %0d ns",
             declared[0] / 1000, declared[1] / 1000, latency / 1000, resume / 1000);

    // Send the racing frame under a seed of its own, learn its number, and
    // go on at the new phase
    frame_shift = resume - start_time - longint'(resume_number) * PERIOD_PS;
    frame_seed[resume_number] = 32'h8000_0000 + 32'(offset);
    fork
      send_frame(resume_number);
      begin
        wait_until(resume + PERIOD_PS / 3);
        lb_read(16'h0001, value);
      end
    join
    number = value[30:0] - 1;
    $display("  racing frame numbered %0d, %0d if the start came first", number, resume_number);
    check(number == resume_number || number == resume_number + 1,
          $sformatf("racing frame numbered %0d", number));
    race_outcome[number != resume_number]++;
    if (number != resume_number) begin
      frame_seed[number] = frame_seed[resume_number];
      frame_seed.delete(resume_number);
      if (frame_sent.exists(resume_number)) begin
        frame_sent.delete(resume_number);
        frame_sent[number] = 1'b1;
      end
      frame_shift -= PERIOD_PS;
    end
    send_frames(number + 1, 140);
    wait_status(0);
    finish_test($sformatf("race-%0d", offset), errors_at_start);
  endtask

  // Lane 0 released after the frame start that abandons its block, with
  // commands of the block still queued in its slice. The planner's abandon
  // cannot recall them, so the slice must drop each by its own check.
  task automatic test_drop_late();
    int errors_at_start;
    logic [31:0] value;
    errors_at_start = errors;
    $display("test drop late: lane 0 released 60 sdram periods after the start of frame 256");
    begin_run();
    fork
      begin
        idle_until_frame(130);
        lane_stall[0] <= 1'b1;
        idle_until_frame(256);
        wait_until($time + 60 * SDRAM_PS);
        lane_stall[0] <= 1'b0;
      end
      send_frames(0, 299);
    join
    wait_status(1);
    lb_read(16'h0009, value);
    $display("  groups dropped on overrun: %0d and %0d", value[15:0], value[31:16]);
    check(value[15:0] != 0, "no group of lane 0 was dropped");
    finish_test("drop-late", errors_at_start);
  endtask

  // Both lanes owe every group when the det reset comes, so each slice
  // sends a LOST for every entry of its sent list at once, beside a frame
  // start
  task automatic test_event_burst();
    int errors_at_start;
    logic [31:0] value;
    errors_at_start = errors;
    $display("test event burst: det reset with every group owed on both lanes");
    begin_run();
    fork
      begin
        idle_until_frame(128);
        wb_stall <= 2'b11;
        while (g_side[0].lane.pending.size() < GROUPS || g_side[1].lane.pending.size() < GROUPS)
          @(posedge clk);
        idle_until_frame(200, -5 * SDRAM_PS);
        wait_lane_reset_point();
        $display("  lanes reset at cycle %0d, holding %0d and %0d groups", cycle,
                 g_side[0].lane.pending.size(), g_side[1].lane.pending.size());
        pulse_lanes_reset();
        wb_stall <= 2'b00;
      end
      send_frames(0, 519);
    join
    wait_status(3);
    check_lost_counts();
    check_lost_blocks();
    lb_read(16'h000A, value);
    check(value == 0, $sformatf("write-backs that matched no sent group: %h", value));
    finish_test("event-burst", errors_at_start);
  endtask

  // Map the sensor's slots onto the numbers of a new run from the number
  // that the last frame sent got. The first two frames of the new run may
  // have started in one slice before the run start, so they are judged
  // only by their data.
  task automatic remap_new_run(input int unsigned last_old, output int unsigned next_number);
    logic [31:0] value;
    int unsigned next_slot;
    bit old_sent [int unsigned];
    wait_until(start_time + longint'(last_old) * PERIOD_PS + frame_shift + PERIOD_PS * 6 / 10);
    lb_read(16'h0001, value);
    next_slot   = last_old + 1;
    next_number = value[30:0];
    $display("  slot %0d will be frame %0d of the new run", next_slot, next_number);
    foreach (frame_sent[n])
      old_sent[n] = 1'b1;
    forget_run();
    run_epoch = epoch;
    for (int unsigned m = 0; m < next_number; m++) begin
      if (m < 2)
        frame_unknown[m] = 1'b1;
      frame_seed[m]    = next_slot - next_number + m;
      if (old_sent.exists(next_slot - next_number + m))
        frame_sent[m] = 1'b1;
    end
    frame_shift = longint'(next_slot) * PERIOD_PS - longint'(next_number) * PERIOD_PS;
  endtask

  // Poll the run-start bit until it clears
  task automatic wait_run_start(input int periods);
    logic [31:0] value;
    longint begun;
    begun = $time;
    repeat (4) @(negedge ctrl_clk);
    do lb_read(16'h0000, value); while (value[5] && $time < begun + periods * PERIOD_PS);
    check(!value[5], $sformatf("run start still pending after %0d frame periods", periods));
    $display("  run start done after %0d ns", ($time - begun) / 1000);
  endtask

  // Run start 12 frames into a run with port A held over it, so that
  // slice A commits frames 4 to 12 of the old run after the new run has
  // given out the same numbers
  task automatic test_run_start_lag();
    int errors_at_start;
    bit switched;
    int unsigned last_old;
    int unsigned next_number;
    errors_at_start = errors;
    $display("test run start lag: run start 12 frames in, port A 8 frames behind");
    begin_run();
    switched = 1'b0;
    fork
      begin
        idle_until_frame(4);
        port_hold[0] <= 1'b1;
        idle_until_frame(12);
        wait_until($time + PERIOD_PS / 3);
        pulse_run_start();
        wait_run_start(100);
        idle_until_frame(20);
        port_hold[0] <= 1'b0;
        idle_until_frame(22);
        switched = 1'b1;
      end
      for (int unsigned n = 0; !switched; n++) begin
        send_frame(n);
        last_old = n;
      end
    join
    remap_new_run(last_old, next_number);
    send_frames(next_number, 140);
    check_number(140, 141, "in the new run");
    wait_status(0);
    finish_test("run-start-lag", errors_at_start);
  endtask

  // Run start while the sensor runs and both lanes owe write-backs. Port A
  // is held over it, so slice A commits frames of the old run after the
  // run start and takes its starts behind slice B. The new run numbers
  // frames from 0 at the sensor's cadence, no event of the old run resolves
  // one of its frames, and the run start waits until the owed write-backs
  // have been taken, so none of them reaches the new run.
  task automatic test_run_start_busy();
    int errors_at_start;
    logic [31:0] value;
    bit switched;
    int unsigned last_old;
    int unsigned next_number;
    int quiet;
    longint begun;
    errors_at_start = errors;
    $display("test run start busy: run start with frames in flight and write-backs owed");
    begin_run();
    switched = 1'b0;
    fork
      begin
        idle_until_frame(240);
        wb_stall <= 2'b11;
        fork
          begin
            idle_until_frame(266);
            port_hold[0] <= 1'b1;
            idle_until_frame(284);
            port_hold[0] <= 1'b0;
          end
        join_none
        idle_until_frame(280);
        wait_until($time + PERIOD_PS / 3);
        pulse_run_start();
        begun = $time;
        // Hold the write-backs for 20 frame periods: the run start must wait
        repeat (4) @(negedge ctrl_clk);
        do lb_read(16'h0000, value); while (value[5] && $time < begun + 20 * PERIOD_PS);
        check(value[5], "run start ended while write-backs of the old run were owed");

        // Let the write-backs go, which must end the run start
        if (value[5]) begin
          wb_stall <= 2'b00;
          do lb_read(16'h0000, value); while (value[5] && $time < begun + 200 * PERIOD_PS);
          $display("  run start %0s once the write-backs were let go",
                   value[5] ? "still pending" : "done");
        end

        // Let the groups sent before the run start reach the lanes
        quiet = 0;
        while (quiet < 400 && $time < begun + 40 * PERIOD_PS) begin
          @(posedge clk);
          quiet = lane_valid == '0 && g_side[0].lane.index == 0 && g_side[1].lane.index == 0
                ? quiet + 1 : 0;
        end
        switched = 1'b1;
      end
      for (int unsigned n = 0; !switched; n++) begin
        send_frame(n);
        last_old = n;
      end
    join
    $display("  lanes owe %0d and %0d write-backs of the old run", g_side[0].lane.pending.size(),
             g_side[1].lane.pending.size());

    remap_new_run(last_old, next_number);
    wb_stall <= 2'b00;
    send_frames(next_number, 299);
    check_number(299, 300, "in the new run");
    lb_read(16'h000A, value);
    $display("  unmatched write-backs %0d and %0d, the lanes sent %0d and %0d of the old run",
             value[15:0], value[31:16], stale_writebacks[0], stale_writebacks[1]);
    check(value == 0 && stale_writebacks[0] == 0 && stale_writebacks[1] == 0,
          "write-backs of the old run reached the new run");
    wait_status(1);
    finish_test("run-start-busy", errors_at_start);
  endtask

  // ---------------------------------------------------------------------
  // Cases from the protocol models

  // Find the first header of a lane for one block and group, -1 if none
  function automatic int find_header(input int lane, input int unsigned block, input int group);
    foreach (header_log[lane][i])
      if (header_log[lane][i].block == block && header_log[lane][i].group == group)
        return i;
    return -1;
  endfunction

  function automatic int find_status(input int unsigned block);
    foreach (status_log[i])
      if (status_log[i].block == block)
        return i;
    return -1;
  endfunction

  // Lane 0 stops part-way into group 0 of block 1, when group 1 is in the
  // slice's buffer and the commands of groups 2 and 3 wait behind it. It is
  // let go after the start of frame 352, the block's overwrite limit, so
  // the slice drops both waiting groups, and block 2 must send them with
  // the restart flag.
  task automatic test_overrun_queued();
    int errors_at_start;
    logic [31:0] value;
    int missing [$];
    errors_at_start = errors;
    $display("test overrun-queued: lane 0 stalls in group 0 of block 1, two commands queued");
    begin_run();
    fork
      begin
        idle_until_frame(224);
        while (!(g_side[0].lane.header[0] == 1 && g_side[0].lane.group == 0
                 && g_side[0].lane.index >= 300))
          @(posedge clk);
        lane_stall[0] <= 1'b1;
        $display("  lane 0 stopped at word %0d of block 1 group 0, cycle %0d",
                 g_side[0].lane.index, cycle);
        idle_until_frame(352);
        wait_until($time + 60 * SDRAM_PS);
        lane_stall[0] <= 1'b0;
      end
      send_frames(0, 519);
    join
    wait_status(3);

    // Name the groups of block 1 that never reached lane 0
    for (int g = 0; g < GROUPS; g++)
      if (find_header(0, 1, g) < 0)
        missing.push_back(g);
    lb_read(16'h0009, value);
    $display("  groups dropped on overrun: %0d and %0d, lane 0 missed %p in block 1",
             value[15:0], value[31:16], missing);
    check(missing.size() == 2 && value[15:0] == 2,
          $sformatf("lane 0 missed %0d groups of block 1 and %0d were dropped, 2 expected",
                    missing.size(), value[15:0]));

    // Require the restart flag on each dropped group in block 2
    foreach (missing[i]) begin
      int at;
      at = find_header(0, 2, missing[i]);
      check(at >= 0 && header_log[0][at].restart,
            $sformatf("group %0d dropped in block 1 has no restart flag in block 2",
                      missing[i]));
    end
    finish_test("overrun-queued", errors_at_start);
  endtask

  // Wait until lane 0 decodes a group of the context-only pass of block 5
  task automatic wait_context_only_group();
    while (!(g_side[0].lane.header[0] == 5 && g_side[0].lane.index >= 8
             && g_side[0].lane.index < 600))
      @(posedge clk);
  endtask

  // Record which lanes hold a group that the next det reset takes away
  function automatic void lanes_losing(output bit losing [2]);
    losing[0] = g_side[0].lane.index >= 2 || g_side[0].lane.pending.size() != 0;
    losing[1] = g_side[1].lane.index >= 2 || g_side[1].lane.pending.size() != 0;
  endfunction

  // After a det reset in the context-only pass of block 5, a lane that lost
  // a group must pass block 6 as context only and revisit the lost groups
  // there, and both lanes must skip block 7
  task automatic check_after_stop(input bit losing [2], input bit lost [2][GROUPS]);
    int at;
    at = find_status(5);
    check(at >= 0 && status_log[at].kind[0] == 1, "block 5 not a context-only pass on lane 0");
    at = find_status(6);
    check(at >= 0, "no status of block 6");
    if (at >= 0)
      for (int l = 0; l < 2; l++) begin
        $display("  block 6 pass %0d on lane %0d, which %0s a group", status_log[at].kind[l],
                 l, losing[l] ? "lost" : "did not lose");
        if (losing[l])
          check(status_log[at].kind[l] == 1,
                $sformatf("block 6 pass %0d on lane %0d after a lost group, context-only expected",
                          status_log[at].kind[l], l));
        else
          check(status_log[at].kind[l] == 2,
                $sformatf("block 6 pass %0d on lane %0d, skip expected", status_log[at].kind[l],
                          l));
      end
    for (int l = 0; l < 2; l++)
      for (int g = 0; g < GROUPS; g++)
        if (lost[l][g])
          check(find_header(l, 6, g) >= 0,
                $sformatf("group %0d lost on lane %0d not sent in block 6, its pulse stays open",
                          g, l));
    at = find_status(7);
    check(at >= 0 && status_log[at].kind[0] == 2 && status_log[at].kind[1] == 2,
          "block 7 not skipped on both lanes");
  endtask

  // Det reset while lane 0 decodes a group of the context-only pass that
  // follows the last data block before a stop
  task automatic test_lane_reset_stop();
    int errors_at_start;
    bit losing [2];
    bit lost [2][GROUPS];
    errors_at_start = errors;
    $display("test lane-reset-stop: det reset in the context-only pass before a stop");

    // Slow the lanes so that block 6 is still in lane 0 when frame 736
    // abandons block 5 for its lost group, and statuses keep block order
    lane_percent = 50;
    begin_run();
    fork
      begin
        idle_until_frame(600);
        wait_context_only_group();
        wait_lane_reset_point();
        lanes_losing(losing);
        $display("  lanes reset at cycle %0d, lane 0 at word %0d of block %0d group %0d", cycle,
                 g_side[0].lane.index, g_side[0].lane.header[0], g_side[0].lane.group);
        pulse_lanes_reset();
        lost = lost_mark;
      end
      send_frames(0, 415);
    join
    wait_status(7);
    check_after_stop(losing, lost);
    check_lost_counts();
    lane_percent = 70;
    finish_test("lane-reset-stop", errors_at_start);
  endtask

  // As lane-reset-stop, but lane 0 is held in its group until the det reset
  // comes in the last 20 ctrl cycles before block 6 is released, so the
  // LOST events are still on their way when the planner reaches block 6.
  // The release is aimed from the watchdog's declarations, read from
  // register 0x0001, and measured on register 0x0002.
  task automatic test_lane_reset_release();
    int errors_at_start;
    bit losing [2];
    bit lost [2][GROUPS];
    logic [31:0] value;
    longint declared [int unsigned];
    longint aim;
    longint reset_time;
    longint release_time;
    int bias;
    errors_at_start = errors;
    $display("test lane-reset-release: det reset just before the release of block 6");
    begin_run();
    fork
      begin
        idle_until_frame(600);
        wait_context_only_group();
        stop_lanes();
        $display("  lanes stopped at cycle %0d, lane 0 at word %0d of block %0d group %0d",
                 cycle, g_side[0].lane.index, g_side[0].lane.header[0], g_side[0].lane.group);
      end
      send_frames(0, 415);
    join

    // Time the declarations of frames 690 to 701 with the sensor stopped
    idle_until_frame(688);
    begin
      logic [31:0] previous;
      lb_read(16'h0001, previous);
      do begin
        lb_read(16'h0001, value);
        if (value[30:0] != previous[30:0])
          declared[previous[30:0]] = $time - CTRL_PS;
        previous = value;
      end while (value[30:0] < 702 && $time < start_time + 720 * PERIOD_PS);
    end
    check(declared.exists(690) && declared.exists(701), "declarations of frames 690 and 701 not seen");
    if (!(declared.exists(690) && declared.exists(701))) begin
      lane_stall <= 2'b00;
      wb_stall   <= 2'b00;
      finish_test("lane-reset-release", errors_at_start);
      return;
    end

    // Aim the reset 4 ctrl cycles ahead of the declaration of frame 703.
    // The plusarg release_bias moves the aim, to see the timing check fail.
    if (!$value$plusargs("release_bias=%d", bias))
      bias = 0;
    aim = declared[701] + 2 * (declared[701] - declared[690]) / 11
        + longint'(bias - 4) * CTRL_PS;
    $display("  frame 690 declared at %0d ns, 701 at %0d ns, reset aimed at %0d ns",
             declared[690] / 1000, declared[701] / 1000, aim / 1000);
    wait_until(aim);
    lanes_losing(losing);
    fork
      begin
        reset_time = $time;
        pulse_lanes_reset();
        lost = lost_mark;
      end
      begin
        release_time = 0;
        do begin
          lb_read(16'h0002, value);
          if (value >= 7 && release_time == 0)
            release_time = $time - CTRL_PS;
        end while (release_time == 0 && $time < reset_time + 200 * CTRL_PS);
      end
    join
    $display("  det reset at %0d ns, block 6 released at %0d ns", reset_time / 1000,
             release_time / 1000);
    check(release_time > reset_time && release_time <= reset_time + 20 * CTRL_PS,
          $sformatf("block 6 released %0d ctrl cycles after the det reset, 1 to 20 expected",
                    (release_time - reset_time) / CTRL_PS));
    lane_stall <= 2'b00;
    wb_stall   <= 2'b00;
    wait_status(7);
    check_after_stop(losing, lost);
    check_lost_counts();
    finish_test("lane-reset-release", errors_at_start);
  endtask

  // Run start while slice A has not yet reported frames 6 to 11 of the old
  // run, held behind port A with the sensor stopped. Port A stays held
  // until the new run has numbered frame 14, so the old COMMIT and CUT
  // events arrive after the new run has given out their numbers. They must
  // change no frame of the new run.
  task automatic test_run_start_in_flight();
    int errors_at_start;
    logic [31:0] value;
    int at;
    errors_at_start = errors;
    $display("test run-start-in-flight: run start while slice A has frames 6 to 11 open");
    begin_run();
    fork
      begin
        idle_until_frame(6, -60_000);
        port_hold[0] <= 1'b1;
      end
      send_frames(0, 10);
    join
    send_frame(11, 20);
    idle_until_frame(12);
    wait_until($time + PERIOD_PS / 3);
    @(negedge ctrl_clk);
    run_enable = 1'b0;
    pulse_run_start();
    wait_run_start(100);
    repeat (2 * PERIOD) @(posedge clk);
    lb_read(16'h0001, value);
    check(value[30:0] == 0, $sformatf("next frame number %0d after the run start", value[30:0]));
    @(negedge ctrl_clk);
    run_enable = 1'b1;
    begin_run();

    // Let slice A report the old frames once the new run has numbered 14
    fork
      begin
        check_number(14, 15, "with port A held");
        port_hold[0] <= 1'b0;
      end
      send_frames(0, 239);
    join
    wait_status(1);
    at = find_status(0);
    check(at >= 0 && status_log[at].valid_count == 128 && !status_log[at].fault,
          "block 0 of the new run lost frames to done events of the old run");
    finish_test("run-start-in-flight", errors_at_start);
  endtask

  // sdram reset while lane 0 owes the write-back of group 0 of block 0. The
  // write-back is held until lane 0 has taken the whole of group 0 of
  // block 1, so it meets that group's entry at the head of the sent list
  // and must be reported as unmatched.
  task automatic test_reset_writeback();
    int errors_at_start;
    logic [31:0] value;
    int at;
    errors_at_start = errors;
    $display("test reset-write-back: sdram reset while lane 0 holds a write-back of block 0");
    begin_run();
    fork
      begin
        idle_until_frame(120);
        wb_stall[0] <= 1'b1;
        // Stop lane 0 in the cycle its first group ends, before it takes
        // a word of the next
        do begin
          @(posedge clk);
          #1;
        end while (g_side[0].lane.pending.size() == 0);
        lane_stall[0] = 1'b1;
        park_lanes();
        $display("  lane 0 holds the write-back of block %0d group %0d at cycle %0d",
                 g_side[0].lane.header[0], g_side[0].lane.pending[0].group, cycle);
        sdram_reset();
        forget_slots(140);
        lane_stall <= 2'b00;
        while (!(g_side[0].lane.pending.size() >= 2
                 && g_side[0].lane.pending[$].epoch == epoch))
          @(posedge clk);
        $display("  lane 0 has taken group %0d of block 1 at cycle %0d, write-back let go",
                 g_side[0].lane.pending[$].group, cycle);
        wb_stall[0] <= 1'b0;
      end
      send_frames(0, 419);
    join
    wait_status(2);
    lb_read(16'h000A, value);
    $display("  unmatched write-backs %0d and %0d, the lanes sent %0d and %0d from before",
             value[15:0], value[31:16], stale_writebacks[0], stale_writebacks[1]);
    check(stale_writebacks[0] == 1 && value[15:0] == 1,
          "the write-back held across the sdram reset was not reported as unmatched");
    check(value[31:16] == 16'(stale_writebacks[1]),
          "write-backs of lane 1 from before the reset not all unmatched");
    at = find_header(0, 2, 0);
    check(at >= 0 && header_log[0][at].context_valid,
          "group 0 of block 2 came without the context written back in block 1");
    finish_test("reset-write-back", errors_at_start);
  endtask

  // Run start while lane 0 holds the write-back of its last group. The run
  // start must wait for it, and the first group of the new run must come
  // without a valid context.
  task automatic test_run_start_writeback();
    int errors_at_start;
    logic [31:0] value;
    int at;
    errors_at_start = errors;
    $display("test run-start-write-back: run start while lane 0 holds its last write-back");
    begin_run();
    fork
      begin
        idle_until_frame(224);
        while (!(g_side[0].lane.header[0] == 1 && g_side[0].lane.group == GROUPS - 1
                 && g_side[0].lane.index >= 8 && g_side[0].lane.pending.size() == 0))
          @(posedge clk);
        wb_stall[0] <= 1'b1;
        while (g_side[0].lane.pending.size() == 0)
          @(posedge clk);
        $display("  lane 0 holds the write-back of block 1 group %0d at cycle %0d",
                 g_side[0].lane.pending[0].group, cycle);
      end
      send_frames(0, 239);
    join
    while (g_side[1].lane.pending.size() != 0 || g_side[1].lane.index != 0)
      @(posedge clk);
    @(negedge ctrl_clk);
    run_enable = 1'b0;
    pulse_run_start();

    // Require the run start to wait while the write-back is owed
    repeat (20 * PERIOD) @(posedge clk);
    lb_read(16'h0000, value);
    $display("  run start %0s with the write-back held for 20 frame periods",
             value[5] ? "pending" : "done");
    check(value[5], "run start taken while lane 0 owed a write-back");
    wb_stall[0] <= 1'b0;
    wait_run_start(100);
    @(negedge ctrl_clk);
    run_enable = 1'b1;
    begin_run();
    send_frames(0, 239);
    wait_status(1);
    at = find_header(0, 0, GROUPS - 1);
    check(at >= 0 && !header_log[0][at].context_valid,
          $sformatf("group %0d of the new run came with a valid context", GROUPS - 1));
    finish_test("run-start-write-back", errors_at_start);
  endtask

  // Start and abort a frame without sample words, as a sensor in
  // reconfiguration may
  int short_frames_lost;

  task automatic send_short_frame();
    bit whole;
    @(negedge pix_clk);
    whole = 1'b1;
    beat(PIX_FRAME_START, 32'd0, whole);
    beat(PIX_FRAME_ABORT, 32'd0, whole);
    pix_valid = 1'b0;
    short_frames_lost += int'(!whole);
  endtask

  // Send frame slot `slot` with a seed of its own and learn the number the
  // engine gave it. Later slots follow at the cadence under the numbers
  // after it.
  task automatic resume_frames(input int unsigned slot, output int unsigned number);
    logic [31:0] value;
    longint at;
    int unsigned guess;
    at = start_time + longint'(slot) * PERIOD_PS + frame_shift;
    wait_until(at - PERIOD_PS / 2);
    lb_read(16'h0001, value);
    guess = value[30:0];
    frame_shift = at - start_time - longint'(guess) * PERIOD_PS;
    frame_seed[guess] = 32'hB000_0000 + guess;
    fork
      send_frame(guess);
      begin
        wait_until(at + PERIOD_PS / 3);
        lb_read(16'h0001, value);
      end
    join
    number = value[30:0] - 1;
    $display("  slot %0d numbered %0d, %0d expected from the register", slot, number, guess);
    if (number != guess) begin
      frame_seed[number] = frame_seed[guess];
      frame_seed.delete(guess);
      if (frame_sent.exists(guess)) begin
        frame_sent.delete(guess);
        frame_sent[number] = 1'b1;
      end
      frame_shift = at - start_time - longint'(number) * PERIOD_PS;
    end
  endtask

  // Port B held from frame 20 while 300 short frames follow, then a sensor
  // reset flushes the starts that slice B has not taken. Slice A numbers
  // past 256, the limit of block 0, before block 0 can be released, so
  // block 0 must be released abandoned. Frames after the burst must be
  // valid in both lanes under one number. The spacing of the short frames
  // is given in ps.
  task automatic test_start_burst(input string name, input longint spacing);
    int errors_at_start;
    logic [31:0] value;
    logic [31:0] period_before;
    int unsigned number;
    int at;
    errors_at_start = errors;
    $display("test %s: 300 short frames %0d ns apart with port B held, then a sensor reset",
             name, spacing / 1000);
    begin_run();
    short_frames_lost = 0;
    send_frames(0, 19);
    idle_until_frame(20, -60_000);
    port_hold[1] <= 1'b1;
    send_frames(20, 23);
    lb_read(16'h0003, period_before);

    // Send the burst, then flush what slice B has not taken
    for (int i = 0; i < 300; i++) begin
      wait_until(start_time + 24 * PERIOD_PS + longint'(i) * spacing);
      send_short_frame();
    end
    lb_read(16'h0001, value);
    $display("  next frame number %0d after the burst, %0d short frames cut at the pixel port",
             value[30:0], short_frames_lost);
    check(value[30:0] >= 256,
          $sformatf("next frame number %0d after the burst, the limit of block 0 not reached",
                    value[30:0]));
    lb_read(16'h0003, value);
    $display("  learned period %0d ctrl cycles before the burst, %0d after it", period_before,
             value);
    sensor_reset();

    // The watchdog has declared frames 20 to 23 missing while slice B held them
    for (int unsigned n = 20; n < 24; n++)
      frame_sent.delete(n);
    wait_until($time + 10 * PERIOD_PS);
    port_hold[1] <= 1'b0;
    $display("  port B let go at %0d us", ($time - start_time) / 1_000_000);
    wait_until($time + 10 * PERIOD_PS);

    // Resume at the cadence and learn the numbers
    begin
      int unsigned slot;
      slot = 0;
      while (start_time + longint'(slot) * PERIOD_PS + frame_shift < $time + PERIOD_PS)
        slot++;
      resume_frames(slot, number);
    end
    send_frames(number + 1, number + 400);
    wait_status((number + 400 - 127) / 96, 100 * PERIOD);
    at = find_status(0);
    check(at >= 0, "no status of block 0");
    if (at >= 0)
      check(status_log[at].overrun, "block 0 released live after its limit had been numbered");
    lb_read(16'h000C, value);
    $display("  descriptor collisions %0d", value[15:0]);
    finish_test(name, errors_at_start);
  endtask

  // ---------------------------------------------------------------------
  // Lost groups and their block

  // Every group of block 1 is lost after both lanes have passed the block.
  // Block 1 must keep its descriptor until the writer numbers frame 352,
  // its overwrite limit, and then retire abandoned with no skipped group.
  // Every lost group must restart in block 2.
  task automatic test_lost_hold();
    int errors_at_start;
    logic [31:0] value;
    int at;
    errors_at_start = errors;
    $display("test lost-hold: every group of block 1 lost after both lanes passed it");
    begin_run();
    fork
      begin
        // Hold the write-backs of block 1 once those of block 0 are done
        idle_until_frame(200);
        wb_stall <= 2'b11;
        while (g_side[0].lane.pending.size() < GROUPS || g_side[1].lane.pending.size() < GROUPS)
          @(posedge clk);
        foreach (g_side[0].lane.pending[i])
          check(g_side[0].lane.pending[i].words[1] == 1, "lane 0 owes a group outside block 1");
        foreach (g_side[1].lane.pending[i])
          check(g_side[1].lane.pending[i].words[1] == 1, "lane 1 owes a group outside block 1");

        // Reset the lanes well before block 2 is released
        idle_until_frame(280);
        wait_lane_reset_point();
        $display("  lanes reset at cycle %0d, holding %0d and %0d groups of block 1", cycle,
                 g_side[0].lane.pending.size(), g_side[1].lane.pending.size());
        pulse_lanes_reset();
        wb_stall <= 2'b00;

        // Read the descriptor of block 1 once a frame period until its limit
        begin
          int unsigned first_free;
          first_free = 0;
          for (int unsigned slot = 290; slot < 352; slot++) begin
            wait_until(start_time + longint'(slot) * PERIOD_PS + frame_shift + PERIOD_PS / 2);
            lb_read(16'h0000, value);
            if (!value[1] && first_free == 0)
              first_free = slot;
          end
          check(first_free == 0,
                $sformatf("descriptor of block 1 free at slot %0d, before frame 352", first_free));
        end
      end
      send_frames(0, 479);
    join
    wait_status(3);

    at = find_status(1);
    check(at >= 0 && status_log[at].skipped[0] == 0 && status_log[at].skipped[1] == 0,
          "block 1 shows skipped groups although every group was sent");
    check_lost_blocks();
    check(lost_block.exists(1), "no group of block 1 lost");
    for (int l = 0; l < 2; l++)
      for (int g = 0; g < GROUPS; g++) begin
        int h;
        h = find_header(l, 2, g);
        check(h >= 0 && header_log[l][h].restart,
              $sformatf("lane %0d group %0d lost in block 1 but not restarted in block 2", l, g));
      end
    lb_read(16'h0008, value);
    $display("  blocks abandoned: %0d", value);
    check(value == 1, $sformatf("%0d blocks abandoned, block 1 alone expected", value));
    check_lost_counts();
    finish_test("lost-hold", errors_at_start);
  endtask

  // Lane 0 loses one write-back of block 1. The slice must drop its sent
  // list as lost, report the write-backs of those groups as unmatched and
  // match the groups sent after them again, so the run goes on.
  task automatic test_lost_writeback();
    int errors_at_start;
    logic [31:0] value;
    errors_at_start = errors;
    $display("test lost-write-back: lane 0 loses one write-back of block 1");
    begin_run();
    fork
      begin
        idle_until_frame(230);
        g_side[0].lane.drop_next = 1'b1;
      end
      send_frames(0, 619);
    join
    wait_status(4);
    lb_read(16'h000A, value);
    $display("  unmatched write-backs %0d and %0d, the lanes sent %0d and %0d of dropped groups",
             value[15:0], value[31:16], stale_writebacks[0], stale_writebacks[1]);
    check(value[15:0] == 16'(stale_writebacks[0]) && value[15:0] != 0 && value[31:16] == 0,
          "unmatched write-backs differ from those of the groups the slice dropped");
    check_lost_counts();
    check(lost_count[0] != 0 && lost_count[1] == 0, "lane 0 lost no group, or lane 1 lost one");
    check_lost_blocks();
    foreach (status_log[i])
      if (status_log[i].block >= 2 && !lost_block.exists(status_log[i].block))
        check(!status_log[i].overrun && status_log[i].skipped[0] == 0,
              $sformatf("block %0d abandoned with %0d groups of lane 0 skipped", status_log[i].block,
                        status_log[i].skipped[0]));
    finish_test("lost-write-back", errors_at_start);
  endtask

  // ---------------------------------------------------------------------
  // Frame period changes

  // Send frames 0 to last at the bench's period, reading the relearn and
  // missing counts before the last one
  task automatic begin_period_run(input int unsigned last, output int relearns_before,
                                  output int missing_before);
    logic [31:0] value;
    begin_run();
    send_frames(0, last - 1);
    lb_read(16'h000E, value);
    relearns_before = int'(value[15:0]);
    lb_read(16'h0005, value);
    missing_before = int'(value);
    send_frame(last);
  endtask

  // Check that a block carries the fault bit exactly when one of its frame
  // numbers was not sent
  task automatic check_fault_bits();
    foreach (status_log[i]) begin
      bit hole;
      hole = 1'b0;
      for (int f = 0; f < 128; f++)
        hole |= !frame_valid(status_log[i].block * 96 + 32'(f), status_log[i].block);
      check(status_log[i].fault == hole,
            $sformatf("block %0d fault bit %0d, %0d expected", status_log[i].block,
                      status_log[i].fault, hole));
    end
  endtask

  // Change the frame period to `ratio` times the bench's own after frame 159,
  // which is S0, with or without a sensor reset before the first start at the
  // new period. Frames are sent under the numbers that the planner must give
  // them, so a frame numbered otherwise fails the lane and status checks.
  // After 150 starts at the new period the sensor skips three of them, and
  // the next start must take its number at the new cadence.
  task automatic test_period(input string name, input real ratio, input bit with_reset);
    localparam int unsigned S0     = 159;
    localparam int          STARTS = 250;
    localparam int          GAP_AT = 150;
    int          errors_at_start;
    logic [31:0] value;
    longint      new_ps;
    longint      at [STARTS + 1];
    int unsigned number [STARTS + 1];
    bit          skipped [STARTS + 1];
    int          lost;
    int          first_new;
    int          relearn_at;
    int          whole_period;
    int          relearns_before;
    int          missing_before;
    int          expected_missing;
    real         old_cycles;
    real         new_cycles;
    longint      reset_done;
    errors_at_start = errors;
    new_ps     = longint'(ratio * real'(PERIOD_PS));
    old_cycles = real'(PERIOD_PS) / real'(CTRL_PS);
    new_cycles = ratio * old_cycles;
    $display("test %s: frame period %0.3f times the old one (%0d ns) from frame %0d, %0s sensor reset",
             name, ratio, new_ps / 1000, S0, with_reset ? "with a" : "no");

    // Every interval of a raise past 1.5 periods loses ceil(ratio - 1.5)
    // numbers until the relearn. An interval takes part in a relearn when it
    // lies more than an eighth off the whole learned period and is at least
    // COLS * ROWS / 4 cycles.
    whole_period = int'($floor(old_cycles));
    lost = ratio > 1.5 ? int'($ceil(ratio - 1.5)) : 0;
    first_new = with_reset ? 2 : 1;
    relearn_at = -1;
    if ((new_cycles < real'(whole_period - whole_period / 8)
         || new_cycles > real'(whole_period + whole_period / 8))
        && new_cycles >= real'(COLS * ROWS / 4))
      relearn_at = first_new + 1;

    // Plan the starts and their numbers. With a sensor reset, S1 comes at
    // slot 6 of the old cadence and spans the stop.
    at[0]      = 0;
    number[0]  = S0;
    skipped[0] = 1'b0;
    for (int k = 1; k <= STARTS; k++) begin
      int j;
      skipped[k] = k > GAP_AT && k <= GAP_AT + 3;
      if (k < first_new) begin
        number[k] = S0 + 6;
      end else begin
        j = k - first_new + 1;
        number[k] = number[first_new - 1] + j + (j == 1 ? lost : 2 * lost);
        if (k > GAP_AT) number[k] = number[k - 1] + 1;
      end
    end

    if (ratio < 0.6)
      lane_percent = 100;
    begin_period_run(S0, relearns_before, missing_before);
    at[0] = start_time + longint'(S0) * PERIOD_PS;
    for (int k = 1; k <= STARTS; k++)
      at[k] = (with_reset ? at[0] + 6 * PERIOD_PS : at[0] + new_ps) + longint'(k - 1) * new_ps;

    fork
      // Sender
      begin
        if (with_reset) begin
          wait_until(at[0] + PERIOD_PS);
          sensor_reset();
          reset_done = $time;
          $display("  sensor reset released %0d ns after S0", (reset_done - at[0]) / 1000);
        end
        for (int k = 1; k <= STARTS; k++)
          if (!skipped[k]) begin
            wait_until(at[k]);
            send_frame_now(number[k]);
          end
      end

      // Numbers and relearns two thirds of a new period after each start
      begin
        for (int k = 1; k <= first_new + 2; k++) begin
          wait_until(at[k] + new_ps * 2 / 3);
          lb_read(16'h0001, value);
          $display("  S%0d numbered %0d, %0d expected", k, value[30:0] - 1, number[k]);
          check(value[30:0] == 31'(number[k] + 1),
                $sformatf("S%0d numbered %0d, %0d expected", k, value[30:0] - 1, number[k]));
          lb_read(16'h000E, value);
          check(int'(value[15:0]) == relearns_before + int'(relearn_at >= 0 && k >= relearn_at),
                $sformatf("%0d relearns after S%0d, %0d expected", int'(value[15:0]) - relearns_before, k,
                          int'(relearn_at >= 0 && k >= relearn_at)));
          if (k == relearn_at) begin
            lb_read(16'h0003, value);
            $display("  relearn due at S%0d, %0.1f new periods after S0 or the reset: period %0d cycles, %0.2f sent",
                     k, real'($time - (with_reset ? reset_done : at[0])) / real'(new_ps), value,
                     new_cycles);
            check(real'(value) >= new_cycles - 2.0 && real'(value) <= new_cycles + 2.0,
                  $sformatf("relearned period %0d cycles, %0.2f sent", value, new_cycles));
          end
        end
        wait_until(at[GAP_AT + 4] + new_ps * 2 / 3);
        lb_read(16'h0001, value);
        $display("  first start after three skipped starts numbered %0d, %0d expected",
                 value[30:0] - 1, number[GAP_AT + 4]);
        check(value[30:0] == 31'(number[GAP_AT + 4] + 1),
              $sformatf("start after the skipped starts numbered %0d, %0d expected",
                        value[30:0] - 1, number[GAP_AT + 4]));

        // Read the counts once the last start is numbered, before the
        // watchdog declares the frames after it
        wait_until(at[STARTS] + new_ps * 2 / 3);
        expected_missing = (with_reset ? 5 : 0) + 2 * lost + 3;
        lb_read(16'h0005, value);
        $display("  frames declared missing %0d, %0d expected", int'(value) - missing_before,
                 expected_missing);
        check(int'(value) - missing_before == expected_missing,
              $sformatf("%0d frames declared missing, %0d expected", int'(value) - missing_before,
                        expected_missing));
        lb_read(16'h000E, value);
        check(int'(value[15:0]) - relearns_before == int'(relearn_at >= 0),
              $sformatf("%0d relearns at the end, %0d expected", int'(value[15:0]) - relearns_before,
                        int'(relearn_at >= 0)));
        lb_read(16'h0003, value);
        $display("  period at the end %0d cycles, %0.2f sent", value, new_cycles);
        check(real'(value) >= new_cycles - 1.5 && real'(value) <= new_cycles + 0.5,
              $sformatf("period at the end %0d cycles, %0.2f sent", value, new_cycles));
      end
    join
    wait_status((number[STARTS] - 127) / 96);

    check_fault_bits();
    lane_percent = 70;
    finish_test(name, errors_at_start);
  endtask

  // Five frames started and aborted `ratio` periods apart after frame 159,
  // then frames at the old cadence again from slot 162. Starts of cut frames
  // closer than COLS * ROWS / 4 cycles must not teach a period, so nothing
  // is relearned, the cut frames keep their numbers and the later frames
  // follow them. Five starts give four pairs, because two intervals agree
  // only within 1/16 of the first.
  task automatic test_period_cut(input string name, input real ratio);
    localparam int unsigned S0 = 159;
    int          errors_at_start;
    logic [31:0] value;
    int          relearns_before;
    int          missing_before;
    longint      t0;
    real         old_cycles;
    errors_at_start = errors;
    old_cycles = real'(PERIOD_PS) / real'(CTRL_PS);
    $display("test %s: five aborted frames %0.1f cycles apart after frame %0d", name,
             ratio * old_cycles, S0);
    begin_period_run(S0, relearns_before, missing_before);
    t0 = start_time + longint'(S0) * PERIOD_PS;

    // Send the five starts and go on at the old cadence, three numbers later
    for (int i = 1; i <= 5; i++) begin
      wait_until(t0 + longint'(real'(i) * ratio * real'(PERIOD_PS)));
      send_short_frame();
    end
    frame_shift = -3 * PERIOD_PS;
    fork
      begin
        send_frames(S0 + 6, S0 + 152);
        send_frames(S0 + 156, S0 + 300);
      end
      begin
        check_number(S0 + 6, S0 + 7, "after the aborted frames");
        check_number(S0 + 156, S0 + 157, "after three skipped starts");
        check_number(S0 + 300, S0 + 301, "at the last frame");
      end
    join

    // Read the counts before the watchdog declares the frames after the last
    lb_read(16'h0005, value);
    $display("  frames declared missing %0d, 3 expected", int'(value) - missing_before);
    check(int'(value) - missing_before == 3,
          $sformatf("%0d frames declared missing, 3 expected", int'(value) - missing_before));
    lb_read(16'h000E, value);
    check(int'(value[15:0]) == relearns_before,
          $sformatf("%0d relearns after starts of cut frames", int'(value[15:0]) - relearns_before));
    lb_read(16'h0003, value);
    $display("  period at the end %0d cycles, %0.2f sent", value, old_cycles);
    check(real'(value) >= old_cycles - 1.5 && real'(value) <= old_cycles + 0.5,
          $sformatf("period at the end %0d cycles, %0.2f sent", value, old_cycles));
    wait_status((S0 + 300 - 127) / 96);
    finish_test(name, errors_at_start);
  endtask

  // Lose `run` starts in a row after frame 159, `times` times over with one
  // start sent between. Every interval then lies on a whole multiple of the
  // period, which must never be relearned however often it repeats. The
  // frames keep the numbers of their slots and each lost start is declared
  // missing.
  task automatic test_period_lost(input string name, input int run, input int times);
    localparam int unsigned S0 = 159;
    int          errors_at_start;
    logic [31:0] value;
    int          relearns_before;
    int          missing_before;
    int unsigned after;
    int unsigned last;
    bit          lost [int unsigned];
    real         old_cycles;
    errors_at_start = errors;
    old_cycles = real'(PERIOD_PS) / real'(CTRL_PS);
    $display("test %s: %0d start(s) lost in a row, %0d times, after frame %0d", name, run,
             times, S0);

    // Plan the lost slots
    after = S0 + 1;
    for (int t = 0; t < times; t++) begin
      for (int i = 0; i < run; i++)
        lost[after + 32'(i)] = 1'b1;
      after += 32'(run + 1);
    end
    last = after + 250;

    begin_period_run(S0, relearns_before, missing_before);
    fork
      for (int unsigned n = S0 + 1; n <= last; n++)
        if (!lost.exists(n))
          send_frame(n);

      // Read the number, relearn count and period after every start up to
      // the first one past the losses, then the counts when the last frame
      // has its number and before the watchdog declares the next one
      begin
        for (int unsigned n = S0 + 1; n <= after; n++)
          if (!lost.exists(n)) begin
            wait_until(start_time + longint'(n) * PERIOD_PS + PERIOD_PS * 2 / 3);
            lb_read(16'h0001, value);
            check(value[30:0] == 31'(n + 1),
                  $sformatf("slot %0d numbered %0d", n, value[30:0] - 1));
            lb_read(16'h000E, value);
            check(int'(value[15:0]) == relearns_before,
                  $sformatf("%0d relearns at slot %0d", int'(value[15:0]) - relearns_before, n));
            lb_read(16'h0003, value);
            check(real'(value) >= old_cycles - 1.5 && real'(value) <= old_cycles + 0.5,
                  $sformatf("period %0d cycles at slot %0d, %0.2f sent", value, n, old_cycles));
          end
        $display("  slots %0d to %0d numbered at the cadence", S0 + 1, after);

        check_number(last, last + 1, "at the last frame");
        lb_read(16'h0005, value);
        $display("  frames declared missing %0d, %0d expected", int'(value) - missing_before,
                 run * times);
        check(int'(value) - missing_before == run * times,
              $sformatf("%0d frames declared missing, %0d expected",
                        int'(value) - missing_before, run * times));
        lb_read(16'h000E, value);
        check(int'(value[15:0]) == relearns_before,
              $sformatf("%0d relearns after lost starts", int'(value[15:0]) - relearns_before));
        lb_read(16'h0003, value);
        $display("  period at the end %0d cycles, %0.2f sent", value, old_cycles);
        check(real'(value) >= old_cycles - 1.5 && real'(value) <= old_cycles + 0.5,
              $sformatf("period at the end %0d cycles, %0.2f sent", value, old_cycles));
      end
    join
    wait_status((last - 127) / 96);
    check_fault_bits();
    finish_test(name, errors_at_start);
  endtask

  // Send a frame at time `at` under the number that the planner gives it,
  // which is read back a third of a period later
  task automatic send_frame_at(input longint at, output int unsigned number);
    logic [31:0] value;
    int unsigned guess;
    wait_until(at - PERIOD_PS / 2);
    lb_read(16'h0001, value);
    guess = value[30:0];
    frame_seed[guess] = 32'hC000_0000 + guess;
    fork
      begin
        wait_until(at);
        send_frame_now(guess);
      end
      begin
        wait_until(at + PERIOD_PS / 3);
        lb_read(16'h0001, value);
      end
    join
    number = value[30:0] - 1;
    if (number != guess) begin
      frame_seed[number] = frame_seed[guess];
      frame_seed.delete(guess);
      if (frame_sent.exists(guess)) begin
        frame_sent.delete(guess);
        frame_sent[number] = 1'b1;
      end
    end
  endtask

  // Distance in 1/32 cycles from 32 i to the nearest multiple of p
  function automatic longint multiple_distance(input longint interval, input longint p);
    longint rest;
    rest = (32 * interval) % p;
    return rest < p - rest ? rest : p - rest;
  endfunction

  // Find the interval nearest `from`, stepping by `step`, that lies outside
  // the lost-start band of every period that the bench can have learned. A
  // full window of one run of valid frames lies within J/32 cycles of the
  // sent period (corner-turn chapter, Numbering after a stop). J is taken
  // as 3 cycles, and the interval as uncertain by J as well.
  function automatic longint clear_interval(input longint from, input int step);
    longint low, high;
    low  = longint'($floor(32.0 * real'(PERIOD_PS) / real'(CTRL_PS))) - 3;
    high = longint'($ceil(32.0 * real'(PERIOD_PS) / real'(CTRL_PS))) + 3;
    for (longint i = from; i != from + 1000 * step; i += step) begin
      bit clear;
      clear = 1'b1;
      for (longint p = low; p <= high; p++)
        clear &= multiple_distance(i, p) > p / 16 + 32 * 3;
      if (clear)
        return i;
    end
    return -1;
  endfunction

  // Two intervals of a period near the upper limit of a relearned period
  // after frame 159, S0. Below the limit the period is relearned at S2,
  // and the watchdog then waits 1.5 new periods. Past it the old period is
  // kept, no relearn is counted and the watchdog goes on declaring frames
  // missing at the old period. The interval is chosen off every whole
  // multiple of the old period, so the count limit alone can keep it out.
  task automatic test_period_limit(input string name, input bit over);
    localparam int unsigned S0    = 159;
    localparam longint      LIMIT = (64'd1 << 24) - 2;
    int          errors_at_start;
    logic [31:0] value;
    int          relearns_before;
    int          missing_before;
    longint      interval;
    longint      at [3];
    int unsigned number [3];
    int          missing [3];
    int unsigned old_period;
    int          low, high;
    errors_at_start = errors;
    test_time_limit = 64'd1_000_000_000_000;

    // Aim 24 cycles inside the limit, or 8 cycles past the count's end
    interval = over ? clear_interval(LIMIT + 9, 1) : clear_interval(LIMIT - 24, -1);
    check(interval > 0, "no interval clear of the lost-start bands");
    $display("test %s: two intervals of %0d ctrl cycles (%0.1f ms) after frame %0d, limit %0d",
             name, interval, real'(interval * CTRL_PS) / 1.0e9, S0, LIMIT);

    begin_period_run(S0, relearns_before, missing_before);
    lb_read(16'h0003, value);
    old_period = value;
    at[0]      = start_time + longint'(S0) * PERIOD_PS;
    number[0]  = S0;
    missing[0] = missing_before;

    // Allow floor(32 i / p - 1/2) frames missing per interval, or one fewer,
    // over the periods and intervals of clear_interval
    low  = int'($floor(32.0 * real'(interval - 3) / (32.0 * real'(PERIOD_PS) / real'(CTRL_PS) + 3.0) - 0.5)) - 1;
    high = int'($floor(32.0 * real'(interval + 3) / (32.0 * real'(PERIOD_PS) / real'(CTRL_PS) - 3.0) - 0.5));

    for (int k = 1; k <= 2; k++) begin
      bit relearned;
      at[k] = at[k - 1] + interval * CTRL_PS;
      send_frame_at(at[k], number[k]);

      // Read the counts one old period after the start, when the verdict
      // on an interval of 2^17 periods, 38 ctrl cycles, has taken effect
      // and the next deadline has not passed
      wait_until(at[k] + PERIOD_PS);
      lb_read(16'h0005, value);
      missing[k] = int'(value);
      relearned = !over && k == 2;
      $display("  S%0d numbered %0d after %0d frames declared missing, %0d to %0d allowed", k,
               number[k], missing[k] - missing[k - 1], low, high);
      check(number[k] == number[k - 1] + 32'(missing[k] - missing[k - 1]) + 1,
            $sformatf("S%0d numbered %0d, %0d after S%0d with %0d missing", k, number[k],
                      number[k - 1], k - 1, missing[k] - missing[k - 1]));
      check(missing[k] - missing[k - 1] >= low && missing[k] - missing[k - 1] <= high,
            $sformatf("%0d frames missing before S%0d, %0d to %0d allowed",
                      missing[k] - missing[k - 1], k, low, high));
      lb_read(16'h000E, value);
      check(int'(value[15:0]) - relearns_before == int'(relearned),
            $sformatf("%0d relearns after S%0d, %0d expected", int'(value[15:0]) - relearns_before,
                      k, relearned));
      lb_read(16'h0003, value);
      $display("  period after S%0d %0d cycles", k, value);
      if (relearned)
        check(longint'(value) >= interval - 2 && longint'(value) <= interval + 2,
              $sformatf("relearned period %0d cycles, %0d sent", value, interval));
      else
        check(value == old_period,
              $sformatf("period %0d cycles after S%0d, %0d before", value, k, old_period));
    end
    check(missing[2] - missing[1] - (missing[1] - missing[0]) <= 2
          && missing[1] - missing[0] - (missing[2] - missing[1]) <= 2,
          "the two intervals differ by more than two missing frames");

    // Watch ten old periods after S2: none missing after a relearn, one a
    // period from 1.5 periods on otherwise
    wait_until(at[2] + 10 * PERIOD_PS + PERIOD_PS / 3);
    lb_read(16'h0005, value);
    $display("  frames declared missing in ten old periods after S2: %0d", int'(value) - missing[2]);
    if (over)
      check(int'(value) - missing[2] >= 8 && int'(value) - missing[2] <= 10,
            $sformatf("%0d frames declared missing in ten old periods after S2, 8 to 10 expected",
                      int'(value) - missing[2]));
    else
      check(int'(value) == missing[2],
            $sformatf("%0d frames declared missing after the relearn", int'(value) - missing[2]));
    lb_read(16'h000E, value);
    check(int'(value[15:0]) - relearns_before == int'(!over),
          $sformatf("%0d relearns at the end", int'(value[15:0]) - relearns_before));

    wait_status((number[2] - 127) / 96);
    check_fault_bits();
    finish_test(name, errors_at_start);
  endtask

  // ---------------------------------------------------------------------
  // First deadline of the watchdog

  // Read the valid history until two readings in a row agree
  task automatic read_history(output logic [255:0] history);
    logic [255:0] earlier;
    logic [31:0]  value;
    history = '0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      earlier = history;
      for (int w = 0; w < 8; w++) begin
        lb_read(16'h0010 + 16'(w), value);
        history[32 * w +: 32] = value;
      end
      if (attempt > 0 && history == earlier)
        return;
    end
    check(1'b0, "valid history changed between every two readings");
  endtask

  // Frames 0 and 1 at 0.675 times the bench's period, 1.35 ms of the
  // nominal 2 ms, then `gap` slots without a frame and frames at the same
  // cadence again. The period is learned from one interval when frame 1
  // resolves, about one period after its start, and the k-th frame of the
  // gap must be declared missing (k + 1/2) periods after the start of frame
  // 1. With `with_reset` the sensor domain is reset once both slices have
  // taken the end of frame 1.
  task automatic test_first_gap(input string name, input int gap, input bit with_reset);
    localparam real         RATIO = 0.675;
    localparam int unsigned LAST  = 330;
    int          errors_at_start;
    logic [31:0] value;
    logic [31:0] missing_before;
    logic [255:0] history;
    longint      period_ps;
    longint      numbered_at;
    longint      resolved_at;
    longint      declared_at [$];
    longint      reset_began;
    longint      reset_done;
    int unsigned resumed;
    int unsigned learned;
    int          runs [4];
    int          phase;
    bit          resolved;
    int          ends_before [2];
    real         cycles;
    errors_at_start = errors;
    period_ps = longint'(RATIO * real'(PERIOD_PS));
    cycles    = real'(period_ps) / real'(CTRL_PS);
    resumed   = 32'(gap) + 2;
    $display("test %s: frames 0 and 1 %0d ns apart (%0.2f ctrl cycles), then %0d slot(s) without a frame%0s",
             name, period_ps / 1000, cycles, gap, with_reset ? ", sensor reset after frame 1" : "");
    begin_run();
    ends_before = ends_out;
    resolved    = 1'b0;
    reset_began = 0;
    reset_done  = 0;
    fork
      // Sender
      begin
        for (int unsigned n = 0; n <= LAST; n++) begin
          if (n == 2 && with_reset) begin
            wait (ends_out[0] >= ends_before[0] + 2 && ends_out[1] >= ends_before[1] + 2);
            reset_began = $time;
            sensor_reset();
            reset_done = $time;
          end
          if (n < 2 || n >= resumed) begin
            wait_until(start_time + longint'(n) * period_ps);
            send_frame_now(n);
          end
        end
      end

      // Numbering, resolution and deadlines around the gap
      begin
        lb_read(16'h0005, missing_before);
        wait_until(start_time + period_ps);
        do lb_read(16'h0001, value);
        while (value[30:0] < 2 && $time < start_time + 2 * period_ps);
        numbered_at = $time;
        check(value[30:0] == 2, $sformatf("next frame number %0d a period after frame 1 started", value[30:0]));
        do begin
          lb_read(16'h0005, value);
          if (int'(value - missing_before) > declared_at.size())
            declared_at.push_back($time);
          if (!resolved) begin
            lb_read(16'h0004, value);
            if (value >= 2) begin
              resolved    = 1'b1;
              resolved_at = $time;
            end
          end
        end while ($time < start_time + longint'(resumed) * period_ps + period_ps / 3);
        lb_read(16'h0003, learned);
        $display("  frame 1 numbered %0d ns and resolved %0d ns after its start, period %0d cycles learned",
                 (numbered_at - start_time - period_ps) / 1000,
                 (resolved_at - start_time - period_ps) / 1000, learned);
        // The first deadline is only tested when frame 1 resolves late in its period
        check(resolved && resolved_at - start_time - period_ps > period_ps / 2,
              "frame 1 resolved within half a period of its start or not at all");
        foreach (declared_at[k])
          $display("  frame %0d declared missing %0d ctrl cycles after frame 1 was numbered, %0.1f expected",
                   k + 2, (declared_at[k] - numbered_at) / CTRL_PS, (real'(k) + 1.5) * real'(learned));
        check(declared_at.size() == gap,
              $sformatf("%0d frames of the gap declared missing before frame %0d, %0d expected",
                        declared_at.size(), resumed, gap));
        foreach (declared_at[k]) begin
          longint due;
          due = longint'((real'(k) + 1.5) * real'(learned) * real'(CTRL_PS));
          check(declared_at[k] - numbered_at >= due - 8 * CTRL_PS
                && declared_at[k] - numbered_at <= due + 8 * CTRL_PS,
                $sformatf("frame %0d declared missing %0d ns after frame 1 was numbered, %0d ns expected",
                          k + 2, (declared_at[k] - numbered_at) / 1000, due / 1000));
        end
        if (with_reset) begin
          $display("  sensor reset from %0d to %0d ns after the start of frame 1",
                   (reset_began - start_time - period_ps) / 1000, (reset_done - start_time - period_ps) / 1000);
          check(reset_done != 0 && reset_done < start_time + longint'(resumed) * period_ps - period_ps / 8,
                $sformatf("sensor reset not over before frame %0d was due", resumed));
        end
        lb_read(16'h0001, value);
        $display("  frame after the gap numbered %0d, %0d expected", value[30:0] - 1, resumed);
        check(value[30:0] == resumed + 1,
              $sformatf("frame after the gap numbered %0d, %0d expected", value[30:0] - 1, resumed));

        // Valid history after frame 40, from the most recent frame back
        wait_until(start_time + 40 * period_ps + period_ps / 3);
        read_history(history);
        runs = '{0, 0, 0, 0};
        phase = 0;
        for (int b = 255; b >= 0; b--) begin
          if (b < 255 && phase < 3 && history[b] != history[b + 1])
            phase++;
          runs[phase] += phase < 3 ? 1 : int'(history[b]);
        end
        $display("  valid history from the most recent frame: %0d valid, %0d missing, %0d valid, %0d older valid",
                 runs[0], runs[1], runs[2], runs[3]);
        check(runs[0] >= 30 && runs[1] == gap && runs[2] == 2 && runs[3] == 0,
              $sformatf("valid history from the most recent frame: %0d valid, %0d missing, %0d valid, %0d older valid",
                        runs[0], runs[1], runs[2], runs[3]));

        // Missing count once the last frame has its number
        wait_until(start_time + longint'(LAST) * period_ps + period_ps * 2 / 3);
        lb_read(16'h0005, value);
        $display("  frames declared missing %0d, %0d expected", value - missing_before, gap);
        check(int'(value - missing_before) == gap,
              $sformatf("%0d frames declared missing, %0d expected", value - missing_before, gap));
        lb_read(16'h0003, value);
        check(real'(value) >= cycles - 1.5 && real'(value) <= cycles + 0.5,
              $sformatf("period at the end %0d cycles, %0.2f sent", value, cycles));
      end
    join
    wait_status((LAST - 127) / 96);
    check_fault_bits();
    finish_test(name, errors_at_start);
  endtask

  // ---------------------------------------------------------------------
  // Test list

  function automatic bit selected(input string only, input string name);
    return only == "all" || only == name;
  endfunction

  initial begin
    string only;
    pix_valid    = 1'b0;
    pix_tag      = PIX_SAMPLES;
    pix_data     = '0;
    port_hold    = '0;
    port_percent = 80;
    lane_stall   = '0;
    wb_stall     = '0;
    lane_percent = 70;
    param_bank   = 1'b1;
    run_enable   = 1'b1;
    run_start    = 1'b0;
    bank_watch   = 1'b0;
    lb_req       = 1'b0;
    lb_we        = 1'b0;
    lb_addr      = '0;
    lb_wdata     = '0;
    race_outcome = '{0, 0};
    if (!$value$plusargs("test=%s", only))
      only = "all";

    if (selected(only, "steady"))          begin reset_all(); test_steady(); end
    if (selected(only, "missing"))         begin reset_all(); test_missing(); end
    if (selected(only, "stop"))            begin reset_all(); test_stop(); end
    if (selected(only, "overrun"))         begin reset_all(); test_overrun(); end
    if (selected(only, "collision"))
      for (int offset = 0; offset < 400; offset += 16) begin
        reset_all();
        test_collision(offset);
      end
    if (selected(only, "late-write-back")) begin reset_all(); test_late_writeback(); end
    if (selected(only, "stranded"))        begin reset_all(); test_stranded(); end
    if (selected(only, "write-back-span")) begin reset_all(); test_writeback_span(); end
    if (selected(only, "flushed"))         begin reset_all(); test_flushed(); end
    if (selected(only, "lane-reset"))      begin reset_all(); test_lane_reset(); end
    if (selected(only, "bank"))            begin reset_all(); test_bank(); end
    if (selected(only, "reset"))           begin reset_all(); test_reset(); end
    if (selected(only, "run-start"))       begin reset_all(); test_run_start(); end
    if (selected(only, "numbers"))         begin reset_all(); test_numbers(); end
    if (selected(only, "start-lost"))      begin reset_all(); test_start_lost(); end
    if (selected(only, "race")) begin
      int bias;
      if (!$value$plusargs("race_bias=%d", bias))
        bias = 0;
      for (int offset = -12; offset <= 12; offset += 2) begin
        reset_all();
        test_race(offset + bias);
      end
      $display("race: the start came first at %0d offsets, the watchdog at %0d",
               race_outcome[0], race_outcome[1]);
      check(race_outcome[0] != 0 && race_outcome[1] != 0, "the race had only one outcome");
      if (race_outcome[0] == 0 || race_outcome[1] == 0) begin
        failed++;
        $display("test race-outcomes: FAILED");
      end else begin
        passed++;
        $display("test race-outcomes: passed");
      end
    end
    if (selected(only, "drop-late"))       begin reset_all(); test_drop_late(); end
    if (selected(only, "event-burst"))     begin reset_all(); test_event_burst(); end
    if (selected(only, "run-start-busy"))  begin reset_all(); test_run_start_busy(); end
    if (selected(only, "run-start-lag"))   begin reset_all(); test_run_start_lag(); end
    if (selected(only, "overrun-queued"))  begin reset_all(); test_overrun_queued(); end
    if (selected(only, "lane-reset-stop")) begin reset_all(); test_lane_reset_stop(); end
    if (selected(only, "lane-reset-release"))
      begin reset_all(); test_lane_reset_release(); end
    if (selected(only, "run-start-in-flight"))
      begin reset_all(); test_run_start_in_flight(); end
    if (selected(only, "reset-write-back")) begin reset_all(); test_reset_writeback(); end
    if (selected(only, "run-start-write-back"))
      begin reset_all(); test_run_start_writeback(); end
    if (selected(only, "start-burst"))
      begin reset_all(); test_start_burst("start-burst", PERIOD_PS); end
    if (selected(only, "start-burst-fast"))
      begin reset_all(); test_start_burst("start-burst-fast", 500_000); end
    if (selected(only, "lost-hold"))       begin reset_all(); test_lost_hold(); end
    if (selected(only, "lost-write-back")) begin reset_all(); test_lost_writeback(); end
    if (selected(only, "period-raise"))    begin reset_all(); test_period("period-raise", 1.6, 1'b0); end
    if (selected(only, "period-lower"))    begin reset_all(); test_period("period-lower", 0.7, 1'b0); end
    if (selected(only, "period-raise-reset"))
      begin reset_all(); test_period("period-raise-reset", 1.6, 1'b1); end
    if (selected(only, "period-lower-reset"))
      begin reset_all(); test_period("period-lower-reset", 0.7, 1'b1); end
    if (selected(only, "period-range-high"))
      begin reset_all(); test_period("period-range-high", 1.91, 1'b0); end
    if (selected(only, "period-range-low"))
      begin reset_all(); test_period("period-range-low", 0.75, 1'b0); end
    if (selected(only, "period-accepted-high"))
      begin reset_all(); test_period("period-accepted-high", 1.40, 1'b0); end
    if (selected(only, "period-accepted-low"))
      begin reset_all(); test_period("period-accepted-low", 0.755, 1'b0); end
    if (selected(only, "period-floor-above"))
      begin reset_all(); test_period("period-floor-above", 0.47, 1'b0); end
    if (selected(only, "period-floor-below"))
      begin reset_all(); test_period_cut("period-floor-below", 0.40); end
    if (selected(only, "period-lost-twice"))
      begin reset_all(); test_period_lost("period-lost-twice", 1, 2); end
    if (selected(only, "period-lost-pairs"))
      begin reset_all(); test_period_lost("period-lost-pairs", 2, 2); end
    if (selected(only, "period-lost-alternate"))
      begin reset_all(); test_period_lost("period-lost-alternate", 1, 32); end
    if (selected(only, "first-gap"))
      begin reset_all(); test_first_gap("first-gap", 1, 1'b0); end
    if (selected(only, "first-gap-two"))
      begin reset_all(); test_first_gap("first-gap-two", 2, 1'b0); end
    if (selected(only, "first-gap-reset"))
      begin reset_all(); test_first_gap("first-gap-reset", 1, 1'b1); end

    // Release only, each about 0.7 s of simulated time
    if (only == "period-limit")      begin reset_all(); test_period_limit("period-limit", 1'b0); end
    if (only == "period-limit-over") begin reset_all(); test_period_limit("period-limit-over", 1'b1); end

    $display("lanes: %0d and %0d groups", groups_seen[0], groups_seen[1]);
    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a test that runs past 4 ms, about 2,700 frame periods, unless it
  // sets a longer limit of its own
  longint test_began;
  longint test_time_limit = 64'd4_000_000_000;

  initial begin
    test_began = 0;
    forever begin
      #(64'd100_000_000);
      if ($time - test_began > test_time_limit) begin
        $display("time-out in the test started at %0d us", test_began / 1000000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
      end
    end
  end

endmodule
