// SDRAM model self-test
`timescale 1ps / 1ps

module sdram_model_tb;

  localparam int T_REFI = 100;

  // encode commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] NOP       = 4'b0111;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] MODE      = 4'b0000;

  // number violation kinds as the model does
  localparam int TRCD = 0, TRP = 1, TRAS = 2, TRC = 3, TRRD = 4, TWR = 5, TRFC = 6, TMRD = 7,
                 TREFI = 8, IDLE_BANK = 9, ACTIVE_BANK = 10, TURNAROUND = 11, BURST_CUT = 12,
                 READ_CUT = 13, REFRESH_OPEN = 14, MODE_OPEN = 15, NOT_READY = 16,
                 POWER_UP = 17, UNSUPPORTED = 18, RELEASE = 19;

  logic        clk = 1'b0;
  logic        cke = 1'b0;
  logic [3:0]  code = NOP;
  logic [1:0]  ba = '0;
  logic [12:0] addr = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_out = '0;
  logic        dq_drive = 1'b0;
  wire  [31:0] dq;
  logic [31:0] violations;
  logic        contents_lost;

  always #3750 clk = ~clk;
  assign dq = dq_drive ? dq_out : 32'bz;

  sdram_model #(
    .NAME           ("model"),
    .T_RC           (11),
    .T_REFI         (T_REFI),
    .REFRESH_SLACK  (2),
    .T_POWER_UP     (20),
    .INIT_REFRESHES (2)
  ) model (
    .clk           (clk),
    .cke           (cke),
    .cs_n          (code[3]),
    .ras_n         (code[2]),
    .cas_n         (code[1]),
    .we_n          (code[0]),
    .ba            (ba),
    .addr          (addr),
    .dqm           (dqm),
    .dq            (dq),
    .host_oe       ({32{dq_drive}}),
    .violations    (violations),
    .contents_lost (contents_lost)
  );

  int passed = 0;
  int failed = 0;

  // Issue one command on the next rising edge. Every task starts and ends
  // on a falling edge, so back-to-back calls give commands one cycle apart.
  task automatic issue(input logic [3:0] command, input int bank, input int address);
    code = command;
    ba   = 2'(bank);
    addr = 13'(address);
    @(negedge clk);
    code = NOP;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Close every bank and refresh once, legally
  task automatic settle();
    idle(12);
    issue(PRECHARGE, 0, 13'h400);
    idle(4);
    issue(REFRESH, 0, 0);
    idle(12);
  endtask

  task automatic expect_one(input string name, input int kind, input int total_before,
                            input int kind_before);
    logic ok;
    ok = (violations == total_before + 1) && (model.kind_count[kind] == kind_before + 1);
    if (ok) passed++;
    else failed++;
    $display("  %s %s: %0d new violations, %0d of this kind", ok ? "PASS" : "FAIL", name,
             violations - total_before, model.kind_count[kind] - kind_before);
  endtask

  // Run a scenario that breaks exactly one rule
  `define SCENARIO(NAME, KIND, BODY) \
    begin \
      int total_before; \
      int kind_before; \
      total_before = violations; \
      kind_before = model.kind_count[KIND]; \
      $display("test: %s", NAME); \
      BODY \
      expect_one(NAME, KIND, total_before, kind_before); \
      settle(); \
    end

  initial begin
    $display("sdram_model_tb");
    idle(2);
    cke = 1'b1;
    idle(1);

    // The power-up sequence is broken twice, so it runs without settling
    begin
      int total_before;
      total_before = violations;
      $display("test: access before initialization");
      issue(ACTIVE, 0, 5);
      expect_one("access before initialization", NOT_READY, total_before, 0);
      $display("test: power-up wait");
      idle(6);
      issue(PRECHARGE, 0, 13'h400);
      expect_one("power-up wait", POWER_UP, total_before + 1, 0);
    end

    // Finish the power-up sequence
    idle(4);
    issue(REFRESH, 0, 0);
    idle(10);
    issue(REFRESH, 0, 0);
    idle(10);
    issue(MODE, 0, 13'h033);
    idle(4);
    check_clean("power-up sequence");

    `SCENARIO("tRCD", TRCD,
      issue(ACTIVE, 0, 5);
      issue(READ, 0, 0);)

    `SCENARIO("tRP", TRP,
      issue(ACTIVE, 0, 5);
      idle(12);
      issue(PRECHARGE, 0, 0);
      idle(1);
      issue(ACTIVE, 0, 5);)

    `SCENARIO("tRAS", TRAS,
      issue(ACTIVE, 0, 5);
      idle(3);
      issue(PRECHARGE, 0, 0);)

    `SCENARIO("tRC", TRC,
      issue(ACTIVE, 1, 5);
      idle(5);
      issue(PRECHARGE, 1, 0);
      idle(2);
      issue(ACTIVE, 1, 6);)

    `SCENARIO("tRRD", TRRD,
      issue(ACTIVE, 0, 5);
      issue(ACTIVE, 1, 5);)

    `SCENARIO("tWR", TWR,
      issue(ACTIVE, 2, 5);
      idle(12);
      issue(WRITE, 2, 0);
      idle(7);
      issue(PRECHARGE, 2, 0);)

    `SCENARIO("tRFC", TRFC,
      issue(REFRESH, 0, 0);
      idle(2);
      issue(REFRESH, 0, 0);)

    `SCENARIO("tMRD", TMRD,
      issue(MODE, 0, 13'h033);
      issue(ACTIVE, 0, 5);)

    `SCENARIO("access to idle bank", IDLE_BANK,
      issue(READ, 2, 0);)

    `SCENARIO("activate to active bank", ACTIVE_BANK,
      issue(ACTIVE, 3, 5);
      idle(12);
      issue(ACTIVE, 3, 6);)

    `SCENARIO("read to write turnaround", TURNAROUND,
      issue(ACTIVE, 0, 5);
      idle(12);
      issue(READ, 0, 0);
      idle(7);
      issue(WRITE, 0, 8);)

    `SCENARIO("burst interrupted", BURST_CUT,
      issue(ACTIVE, 0, 5);
      idle(12);
      issue(READ, 0, 0);
      idle(3);
      issue(READ, 0, 8);)

    `SCENARIO("precharge cuts read burst", READ_CUT,
      issue(ACTIVE, 0, 5);
      idle(12);
      issue(READ, 0, 0);
      idle(4);
      issue(PRECHARGE, 0, 0);)

    `SCENARIO("refresh with open bank", REFRESH_OPEN,
      issue(ACTIVE, 1, 5);
      idle(12);
      issue(REFRESH, 0, 0);)

    `SCENARIO("mode set with open bank", MODE_OPEN,
      issue(ACTIVE, 1, 5);
      idle(12);
      issue(MODE, 0, 13'h033);)

    `SCENARIO("unsupported auto precharge", UNSUPPORTED,
      issue(ACTIVE, 0, 5);
      idle(12);
      issue(READ, 0, 13'h400);)

    // Turn the bus around half a period after the last read word's edge
    `SCENARIO("bus release after read", RELEASE,
      issue(ACTIVE, 0, 5);
      idle(12);
      issue(READ, 0, 0);
      idle(10);
      dq_drive = 1'b1;
      @(negedge clk);
      dq_drive = 1'b0;)

    $display("test: write at the earliest edge after a read");
    write_after_read();

    `SCENARIO("refresh interval", TREFI,
      idle(4 * T_REFI);)
    if (contents_lost) passed++;
    else failed++;
    $display("  %s contents marked lost after the refresh lapse", contents_lost ? "PASS" : "FAIL");

    // Check the data path
    $display("test: data path");
    data_path();

    model.report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  task automatic check_clean(input string name);
    logic ok;
    ok = (violations == 2);
    if (ok) passed++;
    else failed++;
    $display("  %s %s: %0d violations in all, the two planted ones", ok ? "PASS" : "FAIL",
             name, violations);
  endtask

  // Drive the bus from the write's own edge on, as the controller does
  task automatic write_after_read();
    int  count_before;
    logic ok;
    count_before = violations;
    issue(ACTIVE, 1, 9);
    idle(12);
    issue(READ, 1, 0);
    idle(11);
    code = WRITE;
    ba = 2'd1;
    addr = 13'd8;
    for (int k = 0; k < 8; k++) begin
      dq_drive = 1'b1;
      dq_out = 32'h2000_0000 + 32'(k);
      @(negedge clk);
      code = NOP;
    end
    dq_drive = 1'b0;
    ok = (violations == count_before);
    if (ok) passed++;
    else failed++;
    $display("  %s write at the earliest edge after a read: %0d new violations",
             ok ? "PASS" : "FAIL", violations - count_before);
    settle();
  endtask

  task automatic data_path();
    logic [31:0] seen [8];
    int          count_before;
    logic        ok;
    count_before = violations;
    issue(ACTIVE, 2, 77);
    idle(3);
    code = WRITE;
    ba = 2'd2;
    addr = 13'd16;
    for (int k = 0; k < 8; k++) begin
      dq_drive = 1'b1;
      dq_out = 32'h1000_0000 + 32'(k);
      dqm = (k == 3) ? 4'b0010 : 4'b0000;
      @(negedge clk);
      code = NOP;
    end
    dq_drive = 1'b0;
    dqm = '0;
    idle(4);
    issue(READ, 2, 16);
    // Word k is driven from edge CL + k after the read and sampled half a
    // cycle later.
    idle(2);
    for (int k = 0; k < 8; k++) begin
      @(negedge clk);
      seen[k] = dq;
    end
    ok = (violations == count_before);
    for (int k = 0; k < 8; k++) begin
      logic [31:0] want;
      want = 32'h1000_0000 + 32'(k);
      if (k == 3) want[15:8] = seen[3][15:8];
      if (seen[k] !== want) ok = 1'b0;
    end
    if (seen[3][15:8] === 8'h00) ok = 1'b0;
    if (ok) passed++;
    else failed++;
    $display("  %s data path: word 0 %h, word 3 %h, word 7 %h", ok ? "PASS" : "FAIL",
             seen[0], seen[3], seen[7]);
    settle();
  endtask

  initial begin
    #10ms;
    $display("sdram_model_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
