// Corner-turn engine smoke bench, one clock for all domains
module ct_smoke_tb;
  import pc_pkg::*;
  import ct_tb_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst;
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
  logic        run_enable;
  logic        run_start;
  logic        lanes_reset;
  logic        status_valid, status_ready, status_first, status_last;
  logic [31:0] status_data;
  logic        lb_req, lb_we, lb_ack;
  logic [15:0] lb_addr;
  logic [31:0] lb_wdata, lb_rdata;

  ct_engine #(.COLS(COLS), .ROWS(ROWS)) dut (
    .pix_clk(clk), .pix_rst_n(!rst),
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
    .ctrl_clk(clk), .ctrl_rst(rst), .slices_reset(rst),
    .param_bank, .bank_busy, .run_enable, .run_start,
    .status_valid, .status_ready, .status_data, .status_first, .status_last,
    .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata,
    .sensor_hold(rst), .sdram_hold(rst), .sensor_far_open(), .sdram_far_open()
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
      .cmd_addr(cmd_addr[d]), .wr_ready(wr_ready[d]), .wr_data(wr_data[d]),
      .rd_valid(rd_valid[d]), .rd_data(rd_data[d]),
      .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
      .sdram_ba, .sdram_addr, .sdram_dq, .sdram_dqm
    );

    sdram_model #(.NAME(NAME), .T_POWER_UP(INIT_WAIT - 4), .SEED(d + 1)) model (
      .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
      .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr),
      .dqm(sdram_dqm), .dq(sdram_dq), .violations(violations[d]), .contents_lost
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
      .clk, .rst,
      .in_valid(lane_valid[d]), .in_ready(lane_ready[d]), .in_kind(lane_kind[d]),
      .in_data(lane_data[d]),
      .wb_valid(ctx_valid[d]), .wb_ready(ctx_ready[d]), .wb_data(ctx_data[d]),
      .wb_first(ctx_first[d]),
      .stall(lane_stall[d]), .lane_reset(lanes_reset), .wb_stall(wb_stall[d]),
      .ready_percent(lane_percent),
      .groups_seen(groups_seen[d])
    );
  end

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  // Collect block status
  logic [31:0] status_words [4];
  int          status_index;

  assign status_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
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
        status_log.push_back(s);
        $display("  block %0d: %0d valid, fault %0d, overrun %0d, pass %0d/%0d, skipped %0d/%0d",
                 s.block, s.valid_count, s.fault, s.overrun, s.kind[0], s.kind[1],
                 s.skipped[0], s.skipped[1]);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Parameter banks in use

  // Check every cycle that a bank is busy while a lane holds one of its groups
  // and while it is the bank for the next release. The second part allows
  // the one cycle of the output register.
  logic param_bank_before;
  logic after_reset;

  always_ff @(posedge clk) begin
    param_bank_before <= param_bank;
    after_reset       <= !rst;
    if (!rst && after_reset)
      for (int b = 0; b < 2; b++) begin
        if (bank_held[0][b] + bank_held[1][b] != 0)
          check(bank_busy[b], $sformatf("bank %0d idle while a lane holds one of its groups", b));
        if (param_bank_before == 1'(b))
          check(bank_busy[b], $sformatf("bank %0d idle while it is the next release's bank", b));
      end
  end

  // Check that each write word is staged before the controller pulls it
  always_ff @(posedge clk)
    if (!rst) begin
      if (dut.g_slice[0].slice.data_left != 0 && wr_ready[0])
        check(dut.g_slice[0].slice.data_left > dut.g_slice[0].slice.fill_left,
              "SDRAM A pulled a write word before it was staged");
      if (dut.g_slice[1].slice.data_left != 0 && wr_ready[1])
        check(dut.g_slice[1].slice.data_left > dut.g_slice[1].slice.fill_left,
              "SDRAM B pulled a write word before it was staged");
    end

  // Watch both banks around a switch
  bit          bank_watch;
  int unsigned bank_switch_cycle;
  int unsigned bank_first_idle [2];
  int unsigned bank_busy_cycles [2][2];

  always_ff @(posedge clk) begin
    if (bank_watch && !rst)
      for (int b = 0; b < 2; b++) begin
        bit early;
        bit late;
        early = bank_switch_cycle == 0 || cycle < bank_switch_cycle;
        late  = bank_switch_cycle != 0 && cycle > bank_switch_cycle + 1;
        if (!bank_busy[b] && late && bank_first_idle[b] == 0)
          bank_first_idle[b] = cycle;
        if (early)
          bank_busy_cycles[b][0] += int'(bank_busy[b]);
        else if (late && bank_first_idle[b] != 0 && bank_busy[b])
          bank_busy_cycles[b][1] += 1;
      end
  end

  // ---------------------------------------------------------------------
  // Stimulus

  int unsigned start_cycle;

  // Drive beats between edges and see them taken through a register
  logic pix_taken;

  always_ff @(posedge clk)
    pix_taken <= pix_valid && pix_ready;

  task automatic beat(input pix_tag_e tag, input logic [31:0] data);
    @(negedge clk);
    pix_valid = 1'b1;
    pix_tag   = tag;
    pix_data  = data;
    do @(negedge clk); while (!pix_taken);
    pix_valid = 1'b0;
    if ($urandom_range(7) == 0)
      @(negedge clk);
  endtask

  // Send frame number n at its slot in time, optionally cut after some words
  task automatic send_frame(input int unsigned number, input int cut = -1);
    while (cycle < start_cycle + number * PERIOD)
      @(posedge clk);
    beat(PIX_FRAME_START, 32'd0);
    for (int i = 0; i < FRAME_WORDS; i++) begin
      if (i == cut) begin
        beat(PIX_FRAME_ABORT, 32'd0);
        return;
      end
      beat(PIX_SAMPLES, pattern(number, 32'(i)));
    end
    frame_sent[number] = 1'b1;
    beat(PIX_FRAME_END, 32'd0);
  endtask

  // Send the start and the first words of a frame, then nothing, as the
  // engine sees a frame whose rest a sensor-side reset flushed
  task automatic send_truncated(input int unsigned number, input int words);
    while (cycle < start_cycle + number * PERIOD)
      @(posedge clk);
    beat(PIX_FRAME_START, 32'd0);
    for (int i = 0; i < words; i++)
      beat(PIX_SAMPLES, pattern(number, 32'(i)));
  endtask

  task automatic idle_until_frame(input int unsigned number);
    while (cycle < start_cycle + number * PERIOD)
      @(posedge clk);
  endtask

  task automatic wait_status(input int unsigned block, input int limit = 400000);
    int unsigned deadline;
    deadline = cycle + 32'(limit);
    while (cycle < deadline && !(status_log.size() != 0 && status_log[$].block >= block))
      @(posedge clk);
    check(status_log.size() != 0 && status_log[$].block >= block,
          $sformatf("status of block %0d did not arrive", block));
  endtask

  // Start a run on the next period boundary
  task automatic begin_run();
    forget_run();
    repeat (PERIOD) @(posedge clk);
    start_cycle = cycle;
  endtask

  task automatic reset_all();
    rst <= 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5 * GROUPS + 40) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------
  // End-of-test checks

  // Status blocks arrive in order, and each header's restart flag is set
  // exactly when its group was not sent in the last block that the lane
  // processed.
  task automatic check_run(input string name);
    for (int i = 1; i < status_log.size(); i++)
      check(status_log[i].block == status_log[i-1].block + 1,
            $sformatf("status of block %0d follows %0d", status_log[i].block,
                      status_log[i-1].block));
    foreach (status_log[i]) begin
      int count;
      count = 0;
      for (int f = 0; f < 128; f++)
        count += int'(frame_sent.exists(status_log[i].block * 96 + 32'(f)));
      check(status_log[i].valid_count == count,
            $sformatf("block %0d valid count %0d, expected %0d", status_log[i].block,
                      status_log[i].valid_count, count));
    end
    for (int l = 0; l < 2; l++) begin
      foreach (header_log[l][i]) begin
        header_t h;
        int      last_block;
        bit      expect_restart;
        h = header_log[l][i];
        last_block = -1;
        for (int j = 0; j < i; j++)
          if (header_log[l][j].group == h.group)
            last_block = int'(header_log[l][j].block);
        expect_restart = 1'b0;
        foreach (status_log[s])
          if (int'(status_log[s].block) > last_block && status_log[s].block < h.block
              && status_log[s].kind[l] != 2
              && (last_block >= 0 || status_log[s].skipped[l] != 0))
            expect_restart = 1'b1;
        expect_restart |= h.lost;
        check(h.restart == expect_restart,
              $sformatf("lane %0d block %0d group %0d restart %0d, expected %0d", l, h.block,
                        h.group, h.restart, expect_restart));
      end
    end
    $display("%s: %0d checks, %0d errors so far", name, checks, errors);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  int passed;
  int failed;

  task automatic lb_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge clk);
    lb_req  = 1'b1;
    lb_we   = 1'b0;
    lb_addr = address;
    @(negedge clk);
    lb_req = 1'b0;
    while (!lb_ack) @(negedge clk);
    value = lb_rdata;
  endtask

  task automatic finish_test(input string name, input int errors_before);
    logic [31:0] value;
    check_run(name);
    lb_read(16'h000C, value);
    check(value == 0, $sformatf("descriptor collisions or status drops: %h", value));
    check(violations == '0, $sformatf("SDRAM timing violations: %0d on A, %0d on B",
                                      violations[0], violations[1]));
    if (errors == errors_before) begin
      passed++;
      $display("test %s: passed", name);
    end else begin
      failed++;
      $display("test %s: FAILED", name);
    end
  endtask

  // Steady frames, then the end-of-run stop with its context-only pass and skip
  task automatic test_steady();
    int errors_at_start;
    errors_at_start = errors;
    $display("test steady: 416 frames, then the sensor stops");
    begin_run();
    for (int n = 0; n < 416; n++)
      send_frame(n);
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
    for (int n = 0; n < 150; n++)
      send_frame(n);
    for (int n = 600; n < 800; n++)
      send_frame(n);
    wait_status(9);
    finish_test("stop", errors_at_start);
  endtask

  // A lane stall long enough to overrun, with the port held at the frame start
  task automatic test_overrun();
    int errors_at_start;
    errors_at_start = errors;
    $display("test overrun: lane 0 stalls for 180 frame periods");
    begin_run();
    fork
      begin
        idle_until_frame(130);
        lane_stall[0] <= 1'b1;
        idle_until_frame(240);
        param_bank <= 1'b0;
        idle_until_frame(310);
        lane_stall[0] <= 1'b0;
      end
      begin
        for (int n = 340; n < 360; n++) begin
          idle_until_frame(n);
          repeat (PERIOD - 8) @(posedge clk);
          port_hold[0] <= 1'b1;
          repeat (24) @(posedge clk);
          port_hold[0] <= 1'b0;
        end
      end
      for (int n = 0; n < 700; n++)
        send_frame(n);
    join
    wait_status(7);
    begin
      bit any_overrun;
      any_overrun = 1'b0;
      foreach (status_log[i])
        any_overrun |= status_log[i].overrun;
      check(any_overrun, "no block was abandoned");
    end
    param_bank <= 1'b1;
    finish_test("overrun", errors_at_start);
  endtask

  // Release a stalled lane just around the frame start that abandons its
  // block, so that a group is in flight when the writer takes the slot
  task automatic test_collision(input int offset);
    int errors_at_start;
    errors_at_start = errors;
    $display("test collision: lane 0 released %0d cycles before frame 256", offset);
    begin_run();
    fork
      begin
        idle_until_frame(130);
        lane_stall[0] <= 1'b1;
        idle_until_frame(255);
        repeat (PERIOD - offset) @(posedge clk);
        lane_stall[0] <= 1'b0;
      end
      for (int n = 0; n < 300; n++)
        send_frame(n);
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
      for (int n = 0; n < 420; n++)
        send_frame(n);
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
      for (int n = 0; n < 620; n++)
        send_frame(n);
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
        send_truncated(n, 40);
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
        while (g_side[0].lane.index == 1 || g_side[1].lane.index == 1
               || g_side[0].lane.wb_active || g_side[1].lane.wb_active)
          @(posedge clk);
        $display("  lanes reset at cycle %0d, holding %0d and %0d groups", cycle,
                 g_side[0].lane.pending.size(), g_side[1].lane.pending.size());
        lanes_reset <= 1'b1;
        param_bank  <= 1'b0;
        repeat (60) @(posedge clk);
        lanes_reset <= 1'b0;
        wb_stall    <= 2'b00;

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
        $display("  lanes reset at cycle %0d, lane 0 between groups with %0d words fetched", cycle,
                 dut.g_slice[0].slice.out_count);
        lanes_reset <= 1'b1;
        repeat (60) @(posedge clk);
        lanes_reset   <= 1'b0;
        lane_stall[0] <= 1'b0;
      end
      for (int n = 0; n < 720; n++)
        send_frame(n);
    join
    wait_status(6);
    lb_read(16'h000A, value);
    check(value == 0, $sformatf("write-backs that matched no sent group: %h", value));
    lb_read(16'h000D, value);
    $display("  groups lost: %0d and %0d", value[15:0], value[31:16]);
    check(value[15:0] != 0 && value[31:16] != 0, "no group counted lost");
    check(!bank_busy[1], "bank 1 still busy at the end");
    param_bank <= 1'b1;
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
        for (int n = 0; n < 130; n++)
          send_frame(n);
        for (int n = 450; n < 700; n++)
          send_frame(n);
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
    int unsigned last_done;
    int unsigned before_cycles;
    errors_at_start = errors;
    $display("test bank: switch to bank 1 just after the release of block 1");
    param_bank   <= 1'b0;
    lane_percent  = 100;
    begin_run();
    bank_switch_cycle   = 0;
    bank_first_idle     = '{0, 0};
    bank_busy_cycles    = '{'{0, 0}, '{0, 0}};
    bank_last_done      = '{'{0, 0}, '{0, 0}};
    bank_watch          = 1'b1;
    fork
      begin
        idle_until_frame(224);
        repeat (150) @(posedge clk);
        param_bank <= 1'b1;
        bank_switch_cycle = cycle;
        foreach (header_log[l, i])
          check(header_log[l][i].block < 1, "a lane had block 1 before the switch");
      end
      for (int n = 0; n < 420; n++)
        send_frame(n);
    join
    wait_status(3);
    bank_watch = 1'b0;

    last_done = bank_last_done[0][0] > bank_last_done[1][0] ? bank_last_done[0][0]
                                                             : bank_last_done[1][0];
    before_cycles = bank_switch_cycle - start_cycle;
    $display("  switch at %0d, last bank 0 group done at %0d, bank 0 idle from %0d",
             bank_switch_cycle, last_done, bank_first_idle[0]);
    check(last_done > bank_switch_cycle, "block 1 had left the lanes before the switch");
    check(bank_busy_cycles[0][0] == before_cycles, "bank 0 idle before the switch");
    check(bank_busy_cycles[1][0] == 0, "bank 1 busy before the switch");
    check(bank_first_idle[0] > last_done,
          $sformatf("bank 0 idle at %0d, before its last group left the lanes at %0d",
                    bank_first_idle[0], last_done));
    check(bank_first_idle[0] != 0 && bank_first_idle[0] <= last_done + 64,
          "bank 0 still busy 64 cycles after its last group");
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
    param_bank   <= 1'b1;
    lane_percent  = 70;
    finish_test("bank", errors_at_start);
  endtask

  // sdram reset in mid-traffic, with requests waiting as it ends
  task automatic test_reset();
    int errors_at_start;
    errors_at_start = errors;
    $display("test reset: sdram reset in mid-frame and mid-group");
    begin_run();
    for (int n = 0; n < 150; n++)
      send_frame(n);
    idle_until_frame(150);
    repeat (30) @(posedge clk);
    pix_valid <= 1'b1;
    pix_tag   <= PIX_SAMPLES;
    pix_data  <= 32'h12345678;
    rst       <= 1'b1;
    repeat (3) @(posedge clk);
    forget_run();
    rst <= 1'b0;
    @(posedge clk);
    check(!pix_ready, "pixel port ready in the first cycle after reset");
    repeat (20) @(posedge clk);
    pix_valid <= 1'b0;
    start_cycle = cycle + PERIOD;
    for (int n = 0; n < 300; n++)
      send_frame(n);
    wait_status(2);
    finish_test("reset", errors_at_start);
  endtask

  // Run start clears the frame number and the context-valid bits
  task automatic test_run_start();
    int errors_at_start;
    errors_at_start = errors;
    $display("test run start: second run after a run start pulse");
    begin_run();
    for (int n = 0; n < 240; n++)
      send_frame(n);
    wait_status(1);
    run_enable <= 1'b0;
    @(posedge clk);
    run_start <= 1'b1;
    @(posedge clk);
    run_start <= 1'b0;
    repeat (3000) @(posedge clk);
    run_enable <= 1'b1;
    begin_run();
    for (int n = 0; n < 240; n++)
      send_frame(n);
    wait_status(1);
    finish_test("run-start", errors_at_start);
  endtask

  initial begin
    string only;
    rst          = 1'b1;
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
    lanes_reset  = 1'b0;
    bank_watch   = 1'b0;
    lb_req       = 1'b0;
    lb_we        = 1'b0;
    lb_addr      = '0;
    lb_wdata     = '0;
    if (!$value$plusargs("test=%s", only))
      only = "all";

    if (only == "all" || only == "steady")          begin reset_all(); test_steady(); end
    if (only == "all" || only == "missing")         begin reset_all(); test_missing(); end
    if (only == "all" || only == "stop")            begin reset_all(); test_stop(); end
    if (only == "all" || only == "overrun")         begin reset_all(); test_overrun(); end
    if (only == "all" || only == "collision")
      for (int offset = 0; offset < 400; offset += 16) begin
        reset_all();
        test_collision(offset);
      end
    if (only == "all" || only == "late-write-back") begin reset_all(); test_late_writeback(); end
    if (only == "all" || only == "stranded")        begin reset_all(); test_stranded(); end
    if (only == "all" || only == "write-back-span") begin reset_all(); test_writeback_span(); end
    if (only == "all" || only == "flushed")         begin reset_all(); test_flushed(); end
    if (only == "all" || only == "lane-reset")      begin reset_all(); test_lane_reset(); end
    if (only == "all" || only == "bank")            begin reset_all(); test_bank(); end
    if (only == "all" || only == "reset")           begin reset_all(); test_reset(); end
    if (only == "all" || only == "run-start")       begin reset_all(); test_run_start(); end

    $display("planner: %0d committed, %0d missing, %0d cut, %0d dropped, period %0d",
             dut.planner.frames_committed, dut.planner.frames_missing, dut.planner.frames_cut,
             dut.planner.words_dropped, dut.planner.period);
    $display("lanes: %0d and %0d groups, descriptors %b, release %0d, lane blocks %0d/%0d groups %0d/%0d",
             groups_seen[0], groups_seen[1], dut.planner.desc_valid, dut.planner.release_block,
             dut.planner.lane_block[0], dut.planner.lane_block[1], dut.planner.lane_group[0],
             dut.planner.lane_group[1]);
    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2 * 64'd20000000);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
