// Stream slice testbench
`timescale 1ns/1ps
module tb_stream_slice;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic in_valid, in_ready, out_valid, out_ready;
  logic [15:0] in_data, out_data;
  int sent = 0, received = 0, dropped = 0, errors = 0, passed = 0, failed = 0;
  int in_rate, out_rate;

  always #5 clk = ~clk;

  stream_slice #(.WIDTH(16)) dut (.*);

  // drive words 0, 1, 2 ... with random gaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end else begin
      if (in_valid && in_ready) begin
        sent    <= sent + 1;
        in_data <= in_data + 1'b1;
      end
      if (!in_valid || in_ready) in_valid <= ($urandom_range(99) < in_rate);
    end
  end

  // take words with random backpressure and check their order
  always_ff @(posedge clk) begin
    out_ready <= rst_n && ($urandom_range(99) < out_rate);
    if (rst_n && out_valid && out_ready) begin
      if (out_data != 16'(received + dropped)) errors <= errors + 1;
      received <= received + 1;
    end
  end

  task automatic run_case(input string name, input int in_pct, input int out_pct);
    int errors_before = errors;
    in_rate = in_pct;
    out_rate = out_pct;
    repeat (4000) @(posedge clk);
    in_rate = 0;
    repeat (50) @(posedge clk);
    if (errors == errors_before && received + dropped == sent && received > 0) begin
      passed++;
      $display("ok:   %s, %0d words", name, received);
    end else begin
      failed++;
      $display("FAIL: %s, sent %0d, received %0d, order errors %0d", name, sent, received, errors - errors_before);
    end
  endtask

  // check that a full-rate stream is never throttled
  task automatic check_rate();
    int start = sent;
    in_rate = 100;
    out_rate = 100;
    repeat (1000) @(posedge clk);
    if (sent - start >= 999) begin
      passed++;
      $display("ok:   full rate, %0d words in 1000 cycles", sent - start);
    end else begin
      failed++;
      $display("FAIL: full rate, %0d words in 1000 cycles", sent - start);
    end
    in_rate = 0;
    repeat (20) @(posedge clk);
  endtask

  // fill both words, clear them, and check that the stage is empty a cycle later
  task automatic check_clear();
    bit full, empty;
    in_rate = 100;
    out_rate = 0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    full = out_valid && !in_ready;
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    empty = !out_valid && in_ready;
    dropped += 2;
    if (full && empty) begin
      passed++;
      $display("ok:   clear empties a full stage in one cycle");
    end else begin
      failed++;
      $display("FAIL: clear, full before %0d, empty after %0d", full, empty);
    end
    out_rate = 100;
  endtask

  initial begin
    in_rate = 0;
    out_rate = 100;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    run_case("random gaps, light backpressure", 70, 90);
    run_case("random gaps, heavy backpressure", 90, 20);
    run_case("sparse input", 10, 50);
    check_rate();
    check_clear();
    run_case("traffic after a clear", 70, 50);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
