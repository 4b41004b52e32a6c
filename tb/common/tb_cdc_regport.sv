// Register crossing port testbench
`timescale 1ns/1ps

module tb_cdc_regport #(
  parameter real LB_PERIOD = 6.667,
  parameter int  TIMEOUT   = 24
);

  localparam real CTRL_PERIOD = 20.0;

  logic clk = 0, lb_clk = 0, lb_clk_run = 1;
  logic rst_n = 0, lb_arst_n = 0, lb_rst_n;

  logic        req = 0, we = 0, ack, err, stuck;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0, rdata;
  logic        lb_req, lb_we, lb_ack;
  logic [15:0] lb_addr;
  logic [31:0] lb_wdata, lb_rdata;

  int passed = 0, failed = 0;

  always #(CTRL_PERIOD / 2) clk = ~clk;
  always #(LB_PERIOD / 2) if (lb_clk_run) lb_clk = ~lb_clk;

  reset_sync lb_reset (.clk(lb_clk), .arst_n(lb_arst_n), .rst_n(lb_rst_n));

  cdc_regport #(.TIMEOUT(TIMEOUT)) dut (.*);

  lb_unit unit (.lb_clk, .lb_rst_n, .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata);

  // Count requests issued in the first unit cycle after a reset
  int  first_cycle_hits = 0;
  logic was_in_reset = 1'b1;
  always @(negedge lb_clk) begin
    if (lb_rst_n && was_in_reset && dut.issue) first_cycle_hits++;
    was_in_reset = !lb_rst_n;
  end

  // Every request gets exactly one acknowledge
  int outstanding = 0;
  always @(posedge clk) if (req) outstanding++;

  always @(negedge clk) begin
    if (ack) outstanding--;
    if (outstanding < 0 || outstanding > 1) begin
      $display("FAIL %0t: %0d requests outstanding", $realtime, outstanding);
      failed++;
      outstanding = 0;
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // One access, returning the answer and the number of ctrl cycles from the
  // edge that takes the request to the edge that answers it, both counted.
  // Inputs change and outputs are sampled on the falling edge, so no
  // simulator can order them against the rising edge.
  task automatic access(input bit write, input int a, input logic [31:0] d,
                        output logic [31:0] r, output logic e, output int cycles);
    @(negedge clk);
    req   = 1'b1;
    we    = write;
    addr  = 16'(a);
    wdata = d;
    @(negedge clk);
    req    = 1'b0;
    cycles = 1;
    while (!ack) begin
      @(negedge clk);
      cycles++;
    end
    r = rdata;
    e = err;
  endtask

  task automatic expect_read(input int a, input logic [31:0] value, input string what);
    logic [31:0] r;
    logic        e;
    int          n;
    access(0, a, '0, r, e, n);
    check(!e && r == value, $sformatf("%s: read %0d gave %h err %b, expected %h", what, a, r, e, value));
  endtask

  task automatic wait_ctrl(input int n);
    repeat (n) @(posedge clk);
  endtask

  initial begin
    logic [31:0] r, shadow [16];
    logic        e;
    int          n, worst;

    $display("cdc_regport, unit clock %0.3f ns, timeout %0d", LB_PERIOD, TIMEOUT);
    for (int i = 0; i < 16; i++) shadow[i] = 32'h1000_0000 + i;
    wait_ctrl(4);
    rst_n = 1;
    lb_arst_n = 1;
    wait_ctrl(8);

    // Normal traffic
    $display("normal reads and writes");
    worst = 0;
    for (int i = 0; i < 200; i++) begin
      int a;
      a = $urandom_range(0, 15);
      unit.latency = $urandom_range(1, 4);
      if ($urandom_range(0, 1)) begin
        shadow[a] = $urandom;
        access(1, a, shadow[a], r, e, n);
        check(!e, "write answered with error");
      end else begin
        access(0, a, '0, r, e, n);
        check(!e && r == shadow[a], $sformatf("read %0d gave %h, expected %h", a, r, shadow[a]));
      end
      if (n > worst) worst = n;
    end
    $display("  worst latency %0d ctrl cycles", worst);
    check(worst < TIMEOUT, "normal access close to the timeout");

    // Stopped clock: read bin 5 times out, then bin 6 must not take its answer
    $display("stopped unit clock and a late answer");
    unit.latency = 1;
    lb_clk_run = 0;
    access(0, 5, '0, r, e, n);
    check(e && n == TIMEOUT, $sformatf("timeout after %0d cycles, err %b", n, e));
    check(stuck, "port not marked stuck");
    access(0, 6, '0, r, e, n);
    check(e || r == shadow[6], $sformatf("read 6 while stuck took %h without error", r));
    check(e && n <= 2, "access while stuck not refused at once");
    lb_clk_run = 1;
    wait_ctrl(20);
    check(!stuck, "port did not drain after the clock returned");
    expect_read(6, shadow[6], "after drain");
    expect_read(5, shadow[5], "after drain");

    // A timed-out write takes effect at most once
    $display("timed-out write on a paused clock");
    begin
      int writes_before;
      writes_before = unit.writes[7];
      lb_clk_run = 0;
      shadow[7] = 32'hCAFE_0007;
      access(1, 7, shadow[7], r, e, n);
      check(e, "write with the clock stopped reported no error");
      wait_ctrl(30);
      lb_clk_run = 1;
      wait_ctrl(20);
      check(unit.writes[7] == writes_before + 1, $sformatf("late write took effect %0d times", unit.writes[7] - writes_before));
      expect_read(7, shadow[7], "late write");
    end

    // Slow unit: answer arrives after the timeout
    $display("slow unit answering after the timeout");
    unit.latency = 80;
    access(0, 3, '0, r, e, n);
    check(e && n == TIMEOUT, "slow read not timed out");
    unit.latency = 1;
    access(0, 4, '0, r, e, n);
    check(e || r == shadow[4], $sformatf("read 4 during the old request took %h without error", r));
    check(e, "access during the old request not refused");
    for (int i = 0; i < 400 && stuck; i++) wait_ctrl(1);
    check(!stuck, "port did not drain after the slow answer");
    expect_read(4, shadow[4], "after slow answer");

    // Far reset with the clock stopped: the old write is dropped, never applied
    $display("unit reset with its clock stopped");
    begin
      int writes_before;
      writes_before = unit.writes[9];
      lb_clk_run = 0;
      access(1, 9, 32'hDEAD_0009, r, e, n);
      check(e, "write into a stopped clock not failed");
      lb_arst_n = 0;
      #(200);
      lb_clk_run = 1;
      wait_ctrl(20);
      check(!stuck, "port did not drain in reset");
      check(unit.writes[9] == writes_before, "write dropped by reset still took effect");
      access(0, 9, '0, r, e, n);
      check(e && n < TIMEOUT, "access into a unit in reset not refused writes_before the timeout");
      for (int i = 0; i < 16; i++) shadow[i] = 32'h1000_0000 + i;
    end

    // Access in the cycles around the end of the reset, moving the release
    // in steps finer than a unit cycle
    $display("accesses around the end of a unit reset");
    for (int step = 0; step < 60; step++) begin
      lb_arst_n = 0;
      wait_ctrl(6);
      fork
        begin
          #(40.0 + step * 1.3);
          lb_arst_n = 1;
        end
        begin
          wait_ctrl(4);
          access(1, 11, 32'hBEEF_0000 + step, r, e, n);
          shadow[11] = e ? 32'h1000_000B : 32'hBEEF_0000 + step;
          check(n < TIMEOUT, "access near the release timed out");
        end
      join
      wait_ctrl(4);
      expect_read(11, shadow[11], $sformatf("write at release step %0d", step));
    end
    check(first_cycle_hits > 0, "no request reached the unit in its first cycle out of reset");
    $display("  %0d requests reached the unit in its first cycle out of reset", first_cycle_hits);

    // Reset in the middle of an access
    $display("unit reset while it holds a request");
    unit.latency = 40;
    fork
      access(1, 12, 32'h1234_5678, r, e, n);
      begin
        wait_ctrl(6);
        lb_arst_n = 0;
        wait_ctrl(3);
        lb_arst_n = 1;
      end
    join
    check(e, "access cut by a reset not failed");
    unit.latency = 1;
    wait_ctrl(40);
    expect_read(12, 32'h1000_000C, "register after the cut access");
    check(unit.requests_in_reset == 0, "request issued while the unit was in reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
