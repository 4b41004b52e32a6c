// SDRAM controller testbench
`timescale 1ps / 1ps

module sdram_tb #(
  parameter int RELAY     = 0,
  parameter int SEED      = 1,
  parameter int INIT_WAIT = 300
);

  localparam int T_REFI = 1040;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #3750 clk = ~clk;

  logic        init_done;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic        cmd_write = 1'b0;
  logic [23:0] cmd_addr = '0;
  logic        wr_ready;
  logic [31:0] wr_data = '0;
  logic        rd_valid;
  logic [31:0] rd_data;

  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  wire  [31:0] sdram_dq;
  logic [3:0]  sdram_dqm;
  logic [31:0] violations;
  logic        contents_lost;

  sdram_ctrl #(
    .RELAY     (RELAY),
    .INIT_WAIT (INIT_WAIT)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .init_done   (init_done),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_mask     (4'h0),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_addr  (sdram_addr),
    .sdram_dq    (sdram_dq),
    .sdram_dqm   (sdram_dqm)
  );

  sdram_model #(
    .NAME       ("sdram"),
    .T_POWER_UP (INIT_WAIT - 4),
    .SEED       (SEED)
  ) model (
    .clk           (sdram_clk),
    .cke           (sdram_cke),
    .cs_n          (sdram_cs_n),
    .ras_n         (sdram_ras_n),
    .cas_n         (sdram_cas_n),
    .we_n          (sdram_we_n),
    .ba            (sdram_ba),
    .addr          (sdram_addr),
    .dqm           (sdram_dqm),
    .dq            (sdram_dq),
    .host_oe       (dut.pins.dq_oe_q),
    .violations    (violations),
    .contents_lost (contents_lost)
  );

  // Keep the scoreboard

  typedef struct {
    logic        write;
    logic [23:0] addr;
  } request_t;

  request_t    requests [$];
  logic [31:0] pending_words [$];
  logic [31:0] expected [$];
  logic        expected_known [$];
  logic [31:0] reference [logic [23:0]];
  longint      written_at [logic [23:0]];

  int     passed = 0;
  int     failed = 0;
  int     errors = 0;
  longint cycle = 0;
  longint accepted = 0;
  longint read_words = 0;
  longint unknown_words = 0;
  longint data_words = 0;
  int     reset_cycles = 0;
  logic   random_gaps = 1'b0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("  ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input string name, input logic ok, input string detail);
    if (ok) begin
      passed++;
      $display("  PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("  FAIL %s: %s", name, detail);
    end
  endtask

  // Drive requests and write data, check read data
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (cmd_ready) error("cmd_ready asserted in reset");
      if (wr_ready) error("wr_ready asserted in reset");
      if (rd_valid) error("rd_valid asserted in reset");
      reset_cycles++;
    end else begin
      if (rd_valid) begin
        read_words++;
        if (expected.size() == 0) begin
          error("read data without a read request");
        end else begin
          logic [31:0] want;
          logic        known;
          want = expected.pop_front();
          known = expected_known.pop_front();
          if (!known) unknown_words++;
          else if (rd_data !== want)
            error($sformatf("read data %h, expected %h", rd_data, want));
        end
      end

      if (wr_ready) begin
        data_words++;
        if (pending_words.size() == 0) error("wr_ready without a write request");
        else void'(pending_words.pop_front());
      end

      if (cmd_valid && cmd_ready) begin
        request_t r;
        r = requests.pop_front();
        accepted++;
        for (int k = 0; k < 8; k++) begin
          logic [23:0] word_addr;
          word_addr = {r.addr[23:3], 3'(k)};
          if (r.write) begin
            logic [31:0] word;
            word = $urandom;
            pending_words.push_back(word);
            reference[word_addr] = word;
            written_at[word_addr] = cycle;
          end else begin
            expected.push_back(reference.exists(word_addr) ? reference[word_addr] : 32'h0);
            expected_known.push_back(reference.exists(word_addr));
          end
        end
      end
    end

    if (requests.size() != 0 && !(random_gaps && ($urandom % 4 == 0))) begin
      cmd_valid <= 1'b1;
      cmd_write <= requests[0].write;
      cmd_addr  <= requests[0].addr;
    end else begin
      cmd_valid <= 1'b0;
    end
    wr_data <= (pending_words.size() != 0) ? pending_words[0] : 32'hx;
  end

  function automatic logic [23:0] make_addr(input int bank, input int row, input int column);
    return {2'(bank), 13'(row), 6'(column), 3'b000};
  endfunction

  task automatic push(input logic write, input logic [23:0] addr);
    request_t r;
    r.write = write;
    r.addr = addr;
    requests.push_back(r);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((requests.size() != 0 || expected.size() != 0 || pending_words.size() != 0) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (30) @(posedge clk);
  endtask

  task automatic wait_init(input int limit);
    int waited;
    waited = 0;
    while (!init_done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  logic [12:0] row_pool [4][3];

  // Queue random traffic over three rows per bank
  task automatic random_traffic(input int count, input int write_percent);
    for (int i = 0; i < count; i++) begin
      int bank;
      bank = $urandom % 4;
      push(($urandom % 100) < write_percent,
           make_addr(bank, row_pool[bank][$urandom % 3], $urandom % 64));
    end
  endtask

  // Queue write chunks into rotating banks between group reads
  task automatic corner_turn_traffic(input int chunks, output real efficiency);
    int     read_row;
    int     read_frame;
    int     read_group;
    longint start_cycle;
    longint start_words;
    longint start_writes;
    int     reads_due;
    read_row = 0;
    read_frame = 0;
    read_group = 0;
    reads_due = 0;
    for (int c = 0; c < chunks; c++) begin
      int bank;
      int row;
      bank = c % 4;
      row = 1000 + c / 4;
      push(1'b1, make_addr(bank, row, (c % 32) * 2));
      push(1'b1, make_addr(bank, row, (c % 32) * 2 + 1));
      reads_due += 7;
      while (reads_due >= 3) begin
        reads_due -= 3;
        push(1'b0, make_addr(read_row % 4, 4000 + read_row, read_frame * 2 + read_group));
        read_frame++;
        if (read_frame == 32) begin
          read_frame = 0;
          read_row++;
          if (read_row % 4 == 0) read_group ^= 1;
        end
      end
    end
    start_cycle = cycle;
    start_words = read_words;
    start_writes = data_words;
    wait_idle(200000);
    efficiency = real'((read_words - start_words) + (data_words - start_writes)) /
                 real'(cycle - start_cycle - 60);
  endtask

  initial begin
    real    efficiency;
    int     refreshes_before;
    longint traffic_start;
    int     modes_before;
    int     lost;
    int     dropped;

    $display("sdram_tb: RELAY=%0d SEED=%0d", RELAY, SEED);
    void'($urandom(SEED));
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 3; r++) row_pool[b][r] = 13'($urandom);

    repeat (10) @(posedge clk);
    #1000 rst = 1'b0;

    // Check the power-up sequence
    $display("test: power-up");
    wait_init(INIT_WAIT + 400);
    repeat (10) @(posedge clk);
    check("power-up", init_done && model.mode_count == 1 && violations == 0,
          $sformatf("init_done=%0b, mode sets %0d, refreshes %0d", init_done, model.mode_count,
                    model.refresh_count));

    // Fill the row pool
    $display("test: fill");
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 3; r++)
        for (int c = 0; c < 64; c++) push(1'b1, make_addr(b, row_pool[b][r], c));
    wait_idle(100000);
    check("fill", errors == 0 && violations == 0,
          $sformatf("%0d writes accepted, %0d errors", accepted, errors));

    // Run back-to-back traffic
    $display("test: random back-to-back traffic");
    refreshes_before = model.refresh_count;
    traffic_start = cycle;
    random_traffic(4000, 50);
    wait_idle(400000);
    check("random back-to-back", errors == 0 && violations == 0 && expected.size() == 0,
          $sformatf("%0d read words, %0d unknown, %0d errors, %0d violations",
                    read_words, unknown_words, errors, violations));
    check("refresh under load",
          longint'(model.refresh_count - refreshes_before) >= (cycle - traffic_start) / T_REFI - 4,
          $sformatf("%0d refreshes in %0d cycles", model.refresh_count - refreshes_before,
                    cycle - traffic_start));

    // Run traffic with gaps
    $display("test: random traffic with gaps");
    random_gaps = 1'b1;
    random_traffic(1500, 30);
    wait_idle(300000);
    random_gaps = 1'b0;
    check("random with gaps", errors == 0 && violations == 0 && expected.size() == 0,
          $sformatf("%0d read words, %0d errors", read_words, errors));

    // Measure corner-turn efficiency
    $display("test: corner-turn pattern");
    corner_turn_traffic(600, efficiency);
    $display("  corner-turn efficiency %.1f%%", efficiency * 100.0);
    check("corner-turn efficiency", efficiency >= 0.70 && errors == 0 && violations == 0,
          $sformatf("%.1f%% of cycles carry data, 70%% needed", efficiency * 100.0));

    // Reset in mid-traffic
    for (int round = 0; round < 3; round++) begin
      int hold;
      $display("test: reset in mid-traffic, round %0d", round);
      modes_before = model.mode_count;
      random_traffic(400, 50);
      repeat (200 + $urandom % 300) @(posedge clk);
      #(1000 + 500 * round) rst = 1'b1;
      hold = 2 + $urandom % 20;
      repeat (hold) @(posedge clk);

      // Drop the interrupted traffic
      requests.delete();
      pending_words.delete();
      expected.delete();
      expected_known.delete();
      dropped = 0;
      foreach (written_at[a])
        if (cycle - written_at[a] < 400 && reference.exists(a)) begin
          reference.delete(a);
          dropped++;
        end
      $display("  reset held %0d cycles, %0d written words no longer known", hold, dropped);
      push(1'b0, make_addr(0, row_pool[0][0], 0));
      push(1'b1, make_addr(1, row_pool[1][1], 5));
      push(1'b0, make_addr(1, row_pool[1][1], 5));
      rst <= 1'b0;
      @(posedge clk);
      if (cmd_ready) error("request accepted in the first cycle after reset");
      wait_init(INIT_WAIT + 400);
      random_traffic(300, 40);
      wait_idle(100000);
      check($sformatf("reset round %0d", round),
            errors == 0 && violations == 0 && model.mode_count == modes_before + 1 &&
            expected.size() == 0,
            $sformatf("reset held %0d cycles, mode sets %0d, errors %0d, violations %0d",
                      hold, model.mode_count - modes_before, errors, violations));
    end

    // Read back every known word
    $display("test: final sweep");
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 3; r++)
        for (int c = 0; c < 64; c++) push(1'b0, make_addr(b, row_pool[b][r], c));
    wait_idle(100000);
    lost = contents_lost;
    check("final sweep", errors == 0 && violations == 0 && lost == 0,
          $sformatf("%0d read words checked in all, %0d unknown", read_words, unknown_words));

    model.report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("sdram_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
