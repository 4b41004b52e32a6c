// Calibration unit testbench
`timescale 1ns / 1ps

module tb_calib;

  localparam int COLS   = 192;
  localparam int ROWS   = 4;
  localparam int FRAMES = 60;

  // longest table read while lines run, in cycles after lb_req
  localparam int READ_CYCLES = 24;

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
  logic        gap_request;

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
    .lb_rdata   (lb_rdata),
    .gap_request(gap_request)
  );

  // Model the receiver's answer to gap_request: a request seen in a line
  // that is not late yet leaves a cycle without a well two cycles later, and
  // the line runs one cycle late from there. A request in a late line or
  // between lines makes no gap.
  int gap_requests = 0;

  always @(posedge clk) if (gap_request) gap_requests <= gap_requests + 1;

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
  int              current_page = 0;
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
  localparam int COND_DELAY = 9;

  int gaps_made = 0;

  task automatic send_frame();
    logic [23:0] raw_words [ROWS*COLS];
    logic [15:0] cond_words [ROWS*COLS];
    int          behind [COND_DELAY];
    bit          held;
    int          r, c;
    int          requests_seen, requests_now;

    for (int w = 0; w < ROWS * COLS; w++) begin
      raw_words[w]  = {pick_raw(w + 1), pick_raw(w)};
      cond_words[w] = ($urandom_range(0, 1) == 0) ? 16'h1234 : 16'($urandom);
    end
    behind = '{default: -1};

    // one cycle per pass, a well index or -1 for an empty cycle on the raw tap
    r = 0;
    c = 0;
    held = 1'b0;
    requests_seen = gap_requests;
    requests_now  = gap_requests;
    while (r < ROWS || behind.sum() with (item + 1) != 0) begin
      int w;
      w = -1;
      if (r < ROWS) begin
        if (c < COLS && requests_now != requests_seen && !held) begin
          held = 1'b1;
          gaps_made++;
        end else if (c < COLS) begin
          w = r * COLS + c;
          c++;
        end else begin
          // six empty cycles between lines, of which a late line takes one
          c++;
          if (c == COLS + (held ? 5 : 6)) begin
            c = 0;
            r++;
            held = 1'b0;
          end
        end
      end
      requests_seen = requests_now;
      requests_now  = gap_requests;

      @(negedge clk);
      raw_valid = w >= 0;
      raw_first = w == 0;
      raw_data  = w >= 0 ? raw_words[w] : '0;
      if (w >= 0) begin
        if (w == 0) begin
          counting_raw = enabled;
          if (enabled) frames_counted++;
        end
        if (counting_raw) begin
          raw_hist0[raw_data[11:0]]++;
          raw_hist1[raw_data[23:12]]++;
          sum0[w % COLS]     += raw_data[11:0];
          sum1[w % COLS]     += raw_data[23:12];
          squares0[w % COLS] += longint'(raw_data[11:0]) * raw_data[11:0];
          squares1[w % COLS] += longint'(raw_data[23:12]) * raw_data[23:12];
        end
      end

      cond_valid = behind[COND_DELAY-1] >= 0;
      cond_first = behind[COND_DELAY-1] == 0;
      cond_data  = cond_valid ? cond_words[behind[COND_DELAY-1]] : '0;
      if (cond_valid) begin
        if (cond_first) counting_cond = enabled;
        if (counting_cond) joint[{cond_data[15:9], cond_data[7:1]}]++;
      end
      for (int k = COND_DELAY - 1; k > 0; k--) behind[k] = behind[k-1];
      behind[0] = w;
    end
    @(negedge clk);
    raw_valid  = 1'b0;
    cond_valid = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // histogram words through the page window
  task automatic read_bin(input int word, output logic [31:0] value);
    if (word / 2048 != current_page) begin
      write(16'h0003, 32'(word / 2048));
      current_page = word / 2048;
    end
    read(16'h0800 + 16'(word % 2048), value);
  endtask

  // compare every table with the reference
  task automatic compare_all(input string when);
    logic [31:0] value, high;
    int errors;

    errors = 0;
    for (int b = 0; b < 4096; b++) begin
      read_bin(b, value);
      if (value != raw_hist0[b]) errors++;
    end
    for (int b = 0; b < 4096; b++) begin
      read_bin(4096 + b, value);
      if (value != raw_hist1[b]) errors++;
    end
    check(errors == 0, $sformatf("%s: raw histograms exact (%0d bins wrong)", when, errors));

    errors = 0;
    for (int b = 0; b < 16384; b++) begin
      read_bin(8192 + b, value);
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
        if (f % 10 == 9) $display("[%0t] frame %0d sent", $time, f);
        if (f == FRAMES - 2) begin
          write(16'h0000, 32'h0);
          enabled = 1'b0;
        end
      end
      // Space the reads as the SPI port does at 10 MHz, at least 24 bit
      // times (360 cycles) apart, and read raw histogram 0, a column sum and
      // the joint histogram in turn.
      for (int n = 0; n < 90; n++) begin
        logic [15:0] address;
        if (n % 3 == 2) address = 16'h0800 + 16'(n % 2048);
        else if (n % 3 == 1) address = 16'h1000 + 16'(8 * (n % COLS));
        else address = 16'h0807;
        if (n % 3 == 2) write(16'h0003, 32'd4);
        access(1'b0, address, '0, value, latency);
        if (n % 3 == 2) write(16'h0003, 32'd0);
        if (latency > longest) longest = latency;
        repeat ($urandom_range(360, 600)) @(negedge clk);
      end
    join
    $display("  longest table read while frames run %0d cycles, %0d gaps made", longest, gaps_made);
    check(longest <= READ_CYCLES, $sformatf("table reads answered within %0d cycles while frames run", READ_CYCLES));
    check(gaps_made > 0, "reads in mid-line asked for a gap");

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
