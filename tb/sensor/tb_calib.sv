// Calibration unit testbench
`timescale 1ns / 1ps

module tb_calib;

  localparam int COLS   = 192;
  localparam int ROWS   = 4;
  localparam int FRAMES = 6;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0t] PASS %s", $time, what);
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #3.333 clk = !clk;

  logic        raw_valid = 1'b0, raw_first = 1'b0;
  logic [23:0] raw_data = '0;
  logic        cond_valid = 1'b0, cond_first = 1'b0;
  logic [15:0] cond_data = '0;
  logic        lb_req = 1'b0, lb_we = 1'b0, lb_ack;
  logic [15:0] lb_addr = '0;
  logic [31:0] lb_wdata = '0, lb_rdata;

  calib #(.COLS(COLS)) dut (
    .clk        (clk),
    .rst        (rst),
    .raw_valid  (raw_valid),
    .raw_data   (raw_data),
    .raw_first  (raw_first),
    .cond_valid (cond_valid),
    .cond_data  (cond_data),
    .cond_first (cond_first),
    .lb_req     (lb_req),
    .lb_we      (lb_we),
    .lb_addr    (lb_addr),
    .lb_wdata   (lb_wdata),
    .lb_ack     (lb_ack),
    .lb_rdata   (lb_rdata)
  );

  // register access, shared by the stimulus and the checker
  semaphore bus = new(1);

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int latency);
    bus.get(1);
    @(negedge clk);
    lb_req   = 1'b1;
    lb_we    = we;
    lb_addr  = addr;
    lb_wdata = wdata;
    latency  = 0;
    @(negedge clk);
    lb_req = 1'b0;
    while (!lb_ack && latency < 5000) begin
      @(negedge clk);
      latency++;
    end
    rdata = lb_rdata;
    bus.put(1);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int          latency;
    access(1'b1, addr, wdata, unused, latency);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    int latency;
    access(1'b0, addr, '0, rdata, latency);
  endtask

  // reference counts
  int unsigned     raw_hist0 [4096];
  int unsigned     raw_hist1 [4096];
  int unsigned     joint [16384];
  longint unsigned sum0 [COLS], sum1 [COLS], squares0 [COLS], squares1 [COLS];
  bit              counting_raw = 1'b0, counting_cond = 1'b0;
  bit              enabled = 1'b0;
  int              frames_counted = 0;

  // A small set of values makes neighbouring wells hit one bin at every distance.
  function automatic logic [11:0] pick_raw(input int well);
    case ($urandom_range(0, 3))
      0: return 12'd7;
      1: return 12'd4000;
      2: return 12'(well % 5);
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  // drive one frame on both taps, the conditioned tap nine cycles behind
  task automatic send_frame();
    logic [23:0] raw_words [ROWS*COLS];
    logic [15:0] cond_words [ROWS*COLS];
    for (int w = 0; w < ROWS * COLS; w++) begin
      raw_words[w]  = {pick_raw(w + 1), pick_raw(w)};
      cond_words[w] = ($urandom_range(0, 1) == 0) ? 16'h1234 : 16'($urandom);
    end

    fork
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLS; c++) begin
          int w;
          w = r * COLS + c;
          @(negedge clk);
          raw_valid = 1'b1;
          raw_first = w == 0;
          raw_data  = raw_words[w];
          if (w == 0) begin
            counting_raw = enabled;
            if (enabled) frames_counted++;
          end
          if (counting_raw) begin
            raw_hist0[raw_data[11:0]]++;
            raw_hist1[raw_data[23:12]]++;
            sum0[c]     += raw_data[11:0];
            sum1[c]     += raw_data[23:12];
            squares0[c] += longint'(raw_data[11:0]) * raw_data[11:0];
            squares1[c] += longint'(raw_data[23:12]) * raw_data[23:12];
          end
        end
        @(negedge clk);
        raw_valid = 1'b0;
        repeat (5) @(negedge clk);
      end
      begin
        repeat (9) @(negedge clk);
        for (int r = 0; r < ROWS; r++) begin
          for (int c = 0; c < COLS; c++) begin
            int w;
            w = r * COLS + c;
            @(negedge clk);
            cond_valid = 1'b1;
            cond_first = w == 0;
            cond_data  = cond_words[w];
            if (w == 0) counting_cond = enabled;
            if (counting_cond) joint[{cond_data[15:9], cond_data[7:1]}]++;
          end
          @(negedge clk);
          cond_valid = 1'b0;
          repeat (5) @(negedge clk);
        end
      end
    join
    repeat (20) @(negedge clk);
  endtask

  // compare every table with the reference
  task automatic compare_all(input string when);
    logic [31:0] value, high;
    int errors;

    errors = 0;
    for (int b = 0; b < 4096; b++) begin
      read(16'h4000 + 16'(b), value);
      if (value != raw_hist0[b]) errors++;
      read(16'h5000 + 16'(b), value);
      if (value != raw_hist1[b]) errors++;
    end
    check(errors == 0, $sformatf("%s: raw histograms exact (%0d bins wrong)", when, errors));

    errors = 0;
    for (int b = 0; b < 16384; b++) begin
      read(16'h8000 + 16'(b), value);
      if (value != joint[b]) errors++;
    end
    check(errors == 0, $sformatf("%s: joint histogram exact (%0d bins wrong)", when, errors));

    errors = 0;
    for (int c = 0; c < COLS; c++) begin
      read(16'h1000 + 16'(c * 8 + 0), value); read(16'h1000 + 16'(c * 8 + 1), high);
      if ({high, value} != sum0[c]) errors++;
      read(16'h1000 + 16'(c * 8 + 2), value); read(16'h1000 + 16'(c * 8 + 3), high);
      if ({high, value} != sum1[c]) errors++;
      read(16'h1000 + 16'(c * 8 + 4), value); read(16'h1000 + 16'(c * 8 + 5), high);
      if ({high, value} != squares0[c]) errors++;
      read(16'h1000 + 16'(c * 8 + 6), value); read(16'h1000 + 16'(c * 8 + 7), high);
      if ({high, value} != squares1[c]) errors++;
    end
    check(errors == 0, $sformatf("%s: column moments exact (%0d values wrong)", when, errors));
  endtask

  initial begin
    logic [31:0] value;
    int          latency;
    int          longest;

    $timeformat(-9, 0, " ns", 0);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // wait for the power-up clear to be skipped, then clear
    write(16'h0000, 32'h2);
    do read(16'h0001, value); while (value[1]);
    $display("[%0t] tables cleared", $time);

    // a frame before the start is not counted
    send_frame();

    // accumulate, with reads while frames run
    write(16'h0000, 32'h1);
    enabled = 1'b1;
    longest = 0;
    fork
      for (int f = 0; f < FRAMES; f++) begin
        send_frame();
        $display("[%0t] frame %0d sent", $time, f);
        if (f == FRAMES - 2) begin
          write(16'h0000, 32'h0);
          enabled = 1'b0;
        end
      end
      repeat (200) begin
        access(1'b0, 16'h4000 + 16'd7, '0, value, latency);
        if (latency > longest) longest = latency;
        repeat ($urandom_range(20, 200)) @(negedge clk);
      end
    join
    $display("  longest read during updates %0d cycles", longest);
    check(longest < 5000, "reads complete while updates run");

    read(16'h0002, value);
    check(value == frames_counted && frames_counted == FRAMES - 1,
          $sformatf("whole frames counted (%0d, reference %0d)", value, frames_counted));
    compare_all("after the run");

    // clear
    write(16'h0000, 32'h2);
    do read(16'h0001, value); while (value[1]);
    raw_hist0 = '{default: 0};
    raw_hist1 = '{default: 0};
    joint     = '{default: 0};
    sum0      = '{default: 0};
    sum1      = '{default: 0};
    squares0  = '{default: 0};
    squares1  = '{default: 0};
    compare_all("after a clear");

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #(64'd200_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
