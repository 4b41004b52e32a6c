// Dual-clock FIFO testbench
`timescale 1ns/1ps

module tb_async_fifo #(
  parameter int DEPTH           = 16,
  parameter int W2R_PTR_DELAY   = 0,
  parameter int W2R_FLUSH_DELAY = 0,
  parameter int W2R_HOLD_DELAY  = 0,
  parameter int R2W_PTR_DELAY   = 0,
  parameter int R2W_FLUSH_DELAY = 0,
  parameter int R2W_REQ_DELAY   = 0,
  parameter bit WRITE_SLICE     = 1'b0,
  parameter bit READ_SLICE      = 1'b0,
  parameter bit READ_QUEUE      = 1'b0,
  parameter bit READ_REG        = 1'b0,
  parameter real WR_PERIOD      = 6.667,
  parameter real RD_PERIOD      = 7.5,
  parameter int SEED            = 1,
  parameter int RESETS          = 120
);

  localparam int WIDTH = 32;
  localparam int MAX_WORDS = 1 << 20;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_clk_run = 1, rd_clk_run = 1;
  logic wr_arst_n = 0, rd_arst_n = 0;
  logic wr_rst_n, rd_rst_n;

  logic             wr_hold = 0, rd_hold = 0;
  logic             write_closed = 0, read_closed = 0;
  logic             wr_valid = 0, wr_ready, wr_open;
  logic [WIDTH-1:0] wr_data = '0;
  logic             rd_valid, rd_ready = 0, rd_open;
  logic [WIDTH-1:0] rd_data;

  int passed = 0, failed = 0;

  // Clocks, with an event just before each rising edge at which the
  // testbench samples the handshakes, so no sampling races with the edge
  event wr_sample, rd_sample;

  always begin
    #(WR_PERIOD / 2 - 0.01);
    if (wr_clk_run && !wr_clk) -> wr_sample;
    #(0.01);
    if (wr_clk_run) wr_clk = ~wr_clk;
  end

  always begin
    #(RD_PERIOD / 2 - 0.01);
    if (rd_clk_run && !rd_clk) -> rd_sample;
    #(0.01);
    if (rd_clk_run) rd_clk = ~rd_clk;
  end

  reset_sync wr_reset (.clk(wr_clk), .arst_n(wr_arst_n), .rst_n(wr_rst_n));
  reset_sync rd_reset (.clk(rd_clk), .arst_n(rd_arst_n), .rst_n(rd_rst_n));

  async_fifo #(
    .WIDTH(WIDTH), .DEPTH(DEPTH),
    .W2R_PTR_DELAY(W2R_PTR_DELAY), .W2R_FLUSH_DELAY(W2R_FLUSH_DELAY),
    .W2R_HOLD_DELAY(W2R_HOLD_DELAY), .R2W_PTR_DELAY(R2W_PTR_DELAY),
    .R2W_FLUSH_DELAY(R2W_FLUSH_DELAY), .R2W_REQ_DELAY(R2W_REQ_DELAY),
    .WRITE_SLICE(WRITE_SLICE), .READ_SLICE(READ_SLICE), .READ_QUEUE(READ_QUEUE), .READ_REG(READ_REG)
  ) dut (
    .wr_clk, .wr_rst_n, .wr_hold, .wr_valid, .wr_ready, .wr_data, .wr_open,
    .rd_clk, .rd_rst_n, .rd_hold, .rd_valid, .rd_ready, .rd_data, .rd_open
  );

  // Word history
  realtime accept_time [MAX_WORDS];
  int unsigned next_seq = 0;
  int          last_read = -1;
  int unsigned reads = 0, dropped = 0;
  realtime     last_reset = -1.0;
  realtime     fence = -1.0;
  realtime     pending_reset = -1.0;
  logic        pending_closed = 0;
  realtime     wr_reset_time = -1.0, rd_reset_time = -1.0;

  task automatic fail(input string what);
    failed++;
    if (failed <= 10) $display("FAIL %0t: %s", $realtime, what);
  endtask

  function automatic void note_reset();
    last_reset = $realtime;
    pending_reset = $realtime;
    pending_closed = 0;
  endfunction

  // Write a counting sequence
  always @(wr_sample) begin
    if (wr_valid && wr_ready) begin
      if (!wr_rst_n) fail("write accepted in reset");
      if (write_closed) fail("write accepted after wr_open fell for a held read reset");
      if (!rd_arst_n && $realtime - rd_reset_time > (4 + R2W_REQ_DELAY) * WR_PERIOD)
        fail("write accepted while the read side is in reset");
      accept_time[next_seq] = $realtime;
      next_seq++;
    end
  end

  always @(negedge wr_clk) begin
    wr_valid <= ($urandom_range(0, 9) != 0);
    wr_data  <= next_seq;
  end

  // Check every word that comes out
  always @(rd_sample) begin
    if (pending_reset >= 0) begin
      if (!dut.r_port) pending_closed = 1;
      else if (pending_closed) begin
        fence = pending_reset;
        pending_reset = -1.0;
      end
    end

    if (rd_valid && rd_ready) begin
      int d;
      d = int'(rd_data);
      reads++;
      if (!rd_rst_n) fail("read in reset");
      if (read_closed) fail("read after rd_open fell for a held write reset");
      if (!wr_arst_n && $realtime - wr_reset_time > (4 + W2R_HOLD_DELAY) * RD_PERIOD)
        fail("read while the write side is in reset");
      if (d >= int'(next_seq)) fail($sformatf("word %0d was never written, %0d written", d, next_seq));
      else if (d <= last_read) fail($sformatf("word %0d after %0d, duplicated or out of order", d, last_read));
      else begin
        if (accept_time[d] < fence)
          fail($sformatf("stale word %0d written at %0t, before the reset at %0t", d, accept_time[d], fence));
        if (d > last_read + 1) begin
          // A word may be dropped if a reset came after it, or came just
          // before it while the write side had not yet seen that reset
          if (!(last_reset + (4 + R2W_REQ_DELAY) * WR_PERIOD > accept_time[d-1]))
            fail($sformatf("words %0d..%0d lost with no reset after them", last_read + 1, d - 1));
          dropped += d - last_read - 1;
        end
        last_read = d;
      end
    end
  end

  always @(negedge rd_clk) rd_ready <= ($urandom_range(0, 7) != 0);

  // Close the far port as the reset sequencer does, and wait until it reports closed
  task automatic hold_far_side(input bit write_side);
    int waited = 0;
    if (write_side) begin
      rd_hold = 1;
      while (rd_open && waited < 100) begin
        @(rd_sample);
        waited++;
      end
      if (rd_open) fail("read port did not close under rd_hold");
      @(posedge rd_clk);
      read_closed = 1;
    end else begin
      wr_hold = 1;
      while (wr_open && waited < 100) begin
        @(wr_sample);
        waited++;
      end
      if (wr_open) fail("write port did not close under wr_hold");
      @(posedge wr_clk);
      write_closed = 1;
    end
  endtask

  // Reopen the far port some cycles after the release
  task automatic release_far_side(input bit write_side);
    if (write_side) begin
      repeat (16) @(posedge rd_clk);
      read_closed = 0;
      rd_hold = 0;
    end else begin
      repeat (16) @(posedge wr_clk);
      write_closed = 0;
      wr_hold = 0;
    end
  endtask

  // Reset one side, sometimes with its clock stopped, sometimes with the far
  // port closed first
  task automatic reset_side(input bit write_side, input int cycles, input bit stop_clock, input bit held = 0);
    if (held) hold_far_side(write_side);
    if (write_side) begin
      wr_arst_n = 0;
      wr_reset_time = $realtime;
      note_reset();
      if (stop_clock) begin
        wr_clk_run = 0;
        #(cycles * WR_PERIOD);
        wr_clk_run = 1;
      end
      repeat (cycles) @(posedge wr_clk);
      #(0.3);
      wr_arst_n = 1;
      if (held) release_far_side(1);
    end else begin
      rd_arst_n = 0;
      rd_reset_time = $realtime;
      note_reset();
      if (stop_clock) begin
        rd_clk_run = 0;
        #(cycles * RD_PERIOD);
        rd_clk_run = 1;
      end
      repeat (cycles) @(posedge rd_clk);
      #(0.3);
      rd_arst_n = 1;
      if (held) release_far_side(0);
    end
  endtask

  // Both ports must open again within a bound after a release
  task automatic check_reopen(input string what);
    int waited = 0;
    while (!(wr_open && rd_open) && waited < DEPTH + 200) begin
      @(posedge rd_clk);
      waited++;
    end
    if (!(wr_open && rd_open)) fail({what, ": ports did not reopen"});
    else passed++;
  endtask

  initial begin
    int kind, seed;
    seed = SEED;
    void'($urandom(seed));
    $display("async_fifo depth %0d, skew w2r ptr %0d flush %0d hold %0d, r2w ptr %0d flush %0d req %0d, slices w %0d r %0d q %0d, block RAM %0d",
             DEPTH, W2R_PTR_DELAY, W2R_FLUSH_DELAY, W2R_HOLD_DELAY,
             R2W_PTR_DELAY, R2W_FLUSH_DELAY, R2W_REQ_DELAY, WRITE_SLICE, READ_SLICE, READ_QUEUE, READ_REG);

    // Power up
    wr_arst_n = 0;
    rd_arst_n = 0;
    note_reset();
    #(20 * RD_PERIOD);
    wr_arst_n = 1;
    rd_arst_n = 1;
    check_reopen("power-up");

    // Reset in mid-traffic at random points
    for (int n = 0; n < RESETS; n++) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 8) : $urandom_range(8, 40 * DEPTH)) @(posedge wr_clk);
      #($urandom_range(0, 1000) / 1000.0 * WR_PERIOD);
      kind = $urandom_range(0, 7);
      case (kind)
        0, 1: reset_side(1, $urandom_range(1, 12), 0);
        2, 3: reset_side(0, $urandom_range(1, 12), 0);
        4:    reset_side(1, $urandom_range(4, 40), 1);
        5:    reset_side(1, $urandom_range(1, 12), 0, 1);
        6:    reset_side(0, $urandom_range(1, 12), 0, 1);
        default: fork
          reset_side(1, $urandom_range(1, 8), 0);
          begin
            #($urandom_range(0, 40) * 1.0);
            reset_side(0, $urandom_range(1, 8), 0);
          end
        join
      endcase
      check_reopen($sformatf("reset %0d", n));
      if (n % 20 == 19)
        $display("  %0d resets, %0d words written, %0d read, %0d dropped by resets, %0d failed",
                 n + 1, next_seq, reads, dropped, failed);
    end

    // Drain and check that nothing after the last reset is lost. A short
    // reset can return before its ports have closed, so let its round end
    // before the last words are written.
    repeat (20 * DEPTH + 100) @(posedge rd_clk);
    check_reopen("before the drain");
    repeat (50) @(posedge wr_clk);
    force wr_valid = 0;
    repeat (20 * DEPTH + 100) @(posedge rd_clk);
    if (last_read != int'(next_seq) - 1)
      fail($sformatf("tail lost: last word read %0d of %0d written", last_read, next_seq));
    else passed++;
    if (reads < 1000) fail("too little traffic");
    else passed++;

    $display("%0d words written, %0d read, %0d dropped by resets", next_seq, reads, dropped);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
