// Register cases: calibration tables, table reads while lines run, pixel overflow

`ifndef NETLIST
  // Calibration map of window 3, kept in the bench
  localparam logic [15:0] A_CALIB_STATUS = A_CALIB | 16'h0001;
  localparam logic [15:0] A_CALIB_FRAMES = A_CALIB | 16'h0002;
  localparam logic [15:0] A_CALIB_PAGE   = A_CALIB | 16'h0003;
  localparam logic [15:0] A_CALIB_WINDOW = A_CALIB | 16'h0800;
  localparam logic [15:0] A_CALIB_MOMENT = A_CALIB | 16'h1000;
  localparam int          PAGE_WORDS     = 2048;
  localparam int          HIST_RAW1      = 4096;
  localparam int          HIST_JOINT     = 8192;
  localparam logic [15:0] A_COND_OVERFLOW = A_COND | 16'h0004;
  localparam logic [15:0] A_COND_OFFSET   = A_COND | 16'h0400;

  // Frame conditioning, as the sensor chapter defines it
  function automatic int clamp_byte(input longint value);
    return value < 0 ? 0 : value > 255 ? 255 : int'(value);
  endfunction

  function automatic logic [15:0] conditioned(input logic [23:0] sample, input int col);
    longint v0, v1, y0, y1, half;
    v0 = longint'(sample[11:0]) - longint'(offset_words[col][11:0]);
    v1 = longint'(sample[23:12]) - longint'(offset_words[col][27:16]);
    y0 = longint'($signed(k_words[0])) * v0 + longint'($signed(k_words[1])) * v1;
    y1 = longint'($signed(k_words[2])) * v0 + longint'($signed(k_words[3])) * v1;
    half = shift_value == 0 ? 0 : longint'(1) << (shift_value - 1);
    return {8'(clamp_byte((y1 + half) >>> shift_value)), 8'(clamp_byte((y0 + half) >>> shift_value))};
  endfunction

  function automatic int joint_bin(input logic [23:0] sample, input int col);
    logic [15:0] x;
    x = conditioned(sample, col);
    return 128 * int'(x[15:9]) + int'(x[7:1]);
  endfunction

  // Histogram word h of the page window: raw 0, raw 1, then the joint histogram
  function automatic int hist_word(input int table_index, input logic [23:0] sample, input int col);
    case (table_index)
      0:       return int'(sample[11:0]);
      1:       return HIST_RAW1 + int'(sample[23:12]);
      default: return HIST_JOINT + joint_bin(sample, col);
    endcase
  endfunction

  // Send one frame of the bench's own wells, which the run does not log
  logic [23:0] test_wells [WELLS];

  task automatic send_test_frame(input int idle);
    logic [6:0][11:0] words;
    tx.send_slot({7{CODE_FS}});
    for (int r = 0; r < ROWS; r++) begin
      if (r > 0) begin
        tx.send_code(CODE_IDLE);
        tx.send_code(CODE_LS);
      end
      for (int s = 0; s < LINE_SLOTS; s++) begin
        for (int i = 0; i < 3; i++) begin
          words[2 * i]     = test_wells[r * COLS + 3 * s + i][11:0];
          words[2 * i + 1] = test_wells[r * COLS + 3 * s + i][23:12];
        end
        words[6] = CODE_DATA;
        tx.send_slot(words);
      end
    end
    tx.send_idle(idle);
  endtask

  // A few values per channel, so that bins count many wells
  function automatic logic [23:0] pattern_well(input int w);
    logic [11:0] ch0, ch1;
    case (w % 8)
      0, 1, 2: ch0 = 12'd100;
      3:       ch0 = 12'd4095;
      4:       ch0 = 12'd0;
      5:       ch0 = 12'd101;
      6:       ch0 = 12'(2048 + w % 5);
      default: ch0 = 12'd1234;
    endcase
    case (w % 6)
      0, 1:    ch1 = 12'd300;
      2:       ch1 = 12'd4095;
      3:       ch1 = 12'd0;
      4:       ch1 = 12'd3000;
      default: ch1 = 12'(1000 + w % 3);
    endcase
    return {ch1, ch0};
  endfunction

  // Page register and page window
  int calib_page = -1;

  task automatic read_hist(input int h, output logic [31:0] value, output logic [7:0] status);
    if (h / PAGE_WORDS != calib_page) begin
      reg_write(A_CALIB_PAGE, 32'(h / PAGE_WORDS));
      calib_page = h / PAGE_WORDS;
    end
    reg_read_status(A_CALIB_WINDOW | 16'(h % PAGE_WORDS), value, status);
  endtask

  task automatic calib_clear(input string when);
    logic [31:0] value;
    int          polls;
    reg_write(A_CALIB, 32'h2);
    polls = 0;
    do begin
      reg_read(A_CALIB_STATUS, value);
      polls++;
    end while (value[1] && polls < 64);
    check(!value[1], $sformatf("calibration: clear %s done after %0d polls", when, polls));
  endtask

  // Compare every histogram word in a set and a few column moments with the reference
  int unsigned     hist_expected [24576];
  longint unsigned moment_expected [COLS][4];
  int              moment_cols [6] = '{0, 1, 2, 97, COLS - 2, COLS - 1};

  function automatic void clear_expected();
    foreach (hist_expected[h]) hist_expected[h] = 0;
    foreach (moment_expected[c, m]) moment_expected[c][m] = 0;
  endfunction

  task automatic compare_calib(input string when, input bit targets [int]);
    logic [31:0] value, high;
    logic [7:0]  status;
    int          wrong, total;
    string       names [3] = '{"raw histogram 0", "raw histogram 1", "joint histogram"};
    int          first [4] = '{0, HIST_RAW1, HIST_JOINT, 24576};

    for (int t = 0; t < 3; t++) begin
      wrong = 0;
      total = 0;
      foreach (targets[h]) begin
        if (h < first[t] || h >= first[t + 1]) continue;
        read_hist(h, value, status);
        total++;
        if (status != 8'h00 || value != hist_expected[h]) begin
          wrong++;
          if (wrong <= 4)
            $display("[%0d ns] %s bin %0d reads %0d with status %02h, %0d expected", now_ns(), names[t],
                     h - first[t], value, status, hist_expected[h]);
        end
      end
      check(total > 0 && wrong == 0, $sformatf("calibration %s: %0d bins of the %s read through the page window, %0d wrong",
                                               when, total, names[t], wrong));
    end

    // low word first, then the high word that it latched
    wrong = 0;
    foreach (moment_cols[i]) begin
      int c;
      c = moment_cols[i];
      for (int m = 0; m < 4; m++) begin
        reg_read(A_CALIB_MOMENT | 16'(8 * c + 2 * m), value);
        reg_read(A_CALIB_MOMENT | 16'(8 * c + 2 * m + 1), high);
        if ({high, value} != 64'(moment_expected[c][m])) begin
          wrong++;
          if (wrong <= 4)
            $display("[%0d ns] column %0d moment %0d reads %08h %08h, %0h expected", now_ns(), c, m, high, value,
                     moment_expected[c][m]);
        end
      end
    end
    check(wrong == 0, $sformatf("calibration %s: sums and sums of squares of %0d columns, %0d wrong", when,
                                $size(moment_cols), wrong));
  endtask

  // Clear, count one frame of known wells with the run stopped, read the
  // histograms through the page window and the moments, clear again
  task automatic calib_case();
    logic [31:0] value;
    bit          targets [int];
    bit          hit [int];

    $display("[%0d ns] calibration: one frame of known wells counted and read back", now_ns());
    foreach (test_wells[w]) test_wells[w] = pattern_well(w);
    clear_expected();
    foreach (test_wells[w]) begin
      int c;
      c = w % COLS;
      for (int t = 0; t < 3; t++) hit[hist_word(t, test_wells[w], c)] = 1'b1;
      moment_expected[c][0] += test_wells[w][11:0];
      moment_expected[c][1] += test_wells[w][23:12];
      moment_expected[c][2] += longint'(test_wells[w][11:0]) * test_wells[w][11:0];
      moment_expected[c][3] += longint'(test_wells[w][23:12]) * test_wells[w][23:12];
    end

    // every bin hit, its neighbours and the ends of each histogram
    foreach (hit[h]) begin
      targets[h] = 1'b1;
      if (h > 0) targets[h - 1] = 1'b1;
      if (h < 24575) targets[h + 1] = 1'b1;
    end
    targets[0] = 1'b1;
    targets[HIST_RAW1 - 1] = 1'b1;
    targets[HIST_RAW1] = 1'b1;
    targets[HIST_JOINT - 1] = 1'b1;
    targets[HIST_JOINT] = 1'b1;
    targets[24575] = 1'b1;

    // nothing counted after a clear
    calib_clear("before counting");
    reg_read(A_CALIB_FRAMES, value);
    check(value == 0, $sformatf("calibration: %0d frames counted after the clear", value));
    begin
      logic [31:0] zero;
      logic [7:0]  status;
      int          wrong;
      wrong = 0;
      foreach (hit[h]) begin
        read_hist(h, zero, status);
        if (status != 8'h00 || zero != 0) wrong++;
      end
      check(wrong == 0, $sformatf("calibration: %0d bins of the frame read 0 after the clear, %0d not", hit.num(), wrong));
    end

    // count exactly the one frame
    reg_write(A_CALIB, 32'h1);
    send_test_frame(period_slots);
    reg_write(A_CALIB, 32'h0);
    reg_read(A_CALIB_FRAMES, value);
    check(value == 1, $sformatf("calibration: %0d frames counted, 1 sent while enabled", value));

    foreach (hit[h]) hist_expected[h] = 0;
    foreach (test_wells[w]) for (int t = 0; t < 3; t++) hist_expected[hist_word(t, test_wells[w], w % COLS)]++;
    $display("[%0d ns] calibration: %0d histogram words hit, raw bin 100 of channel 0 holds %0d wells", now_ns(),
             hit.num(), hist_expected[100]);
    compare_calib("after one frame", targets);
    reg_read(A_CALIB_PAGE, value);
    check(value == 32'(calib_page), $sformatf("calibration: page register reads %0d, %0d written", value, calib_page));

    // and nothing after the next clear
    calib_clear("after counting");
    clear_expected();
    compare_calib("after the second clear", targets);
    reg_read(A_CALIB_FRAMES, value);
    check(value == 0, $sformatf("calibration: %0d frames counted after the second clear", value));
  endtask

  // Frames of the run as the receiver passes them on, the window access of
  // each unit read, and where in the frame it met the well stream
  int     run_frames_seen = 0;
  longint first_well_ps [MAX_FRAMES];
  int     probe_frame = -1, probe_well = -1, probe_line = 0;
  bit     probe_in_line = 1'b0;
  longint probe_ps = -1;
  int     counting_from = -1, counting_until = -1;

  always @(posedge dut.sclk) if (frame0_ps >= 0) begin
    if (dut.raw_valid && dut.raw_first) begin
      first_well_ps[run_frames_seen] = $time;
      run_frames_seen++;
    end
    if ((dut.lb_req[2] && !dut.lb_we[2]) || (dut.lb_req[3] && !dut.lb_we[3])) begin
      probe_frame   = run_frames_seen - 1;
      probe_in_line = dut.raw_valid;
      probe_well    = int'(dut.raw_well) % COLS;
      probe_line    = int'(dut.raw_well) / COLS;
      probe_ps      = $time;
    end
    if (dut.lb_req[3] && dut.lb_we[3] && dut.lb_addr[3] == 16'h0000) begin
      if (dut.lb_wdata[3][0]) counting_from = run_frames_seen;
      else counting_until = run_frames_seen;
    end
  end

  // Count of a histogram word over the frames counted before a frame
  function automatic int unsigned counted_before(input int h, input int frame);
    int unsigned count = 0;
    for (int f = counting_from; f < frame; f++)
      for (int w = 0; w < WELLS; w++)
        if (hist_word((h >= HIST_JOINT) ? 2 : (h >= HIST_RAW1) ? 1 : 0, raw[f * WELLS + w], w % COLS) == h) count++;
    return count;
  endfunction

  function automatic bit hit_in(input int h, input int frame);
    for (int w = 0; w < WELLS; w++)
      if (hist_word((h >= HIST_JOINT) ? 2 : (h >= HIST_RAW1) ? 1 : 0, raw[frame * WELLS + w], w % COLS) == h)
        return 1'b1;
    return 1'b0;
  endfunction

  // Read frame_cond offsets, column sums and histogram words while the
  // calibration counts, each read timed to reach its unit early in a line of
  // its own frame, where the well stream leaves the tables no free cycle.
  // A read that another access of the bench delays off its line is retried
  // in a later frame, and only reads that met a line count.
  localparam int LINE_MARGIN = 130;

  task automatic table_reads(input int first, input int wanted);
    int          landed, wrong, errors, tries;
    longint      latency_ps, request_ps, frame_ps, target_ps, spi_ps;
    logic [31:0] value, expected;
    logic [7:0]  status;

    while (frame_bound < first - 4) #(100_000);
    reg_write(A_CALIB, 32'h1);
    while (frame_bound < first) #(100_000);
    check(counting_from >= 0 && counting_from < first,
          $sformatf("table reads: calibration counts from frame %0d on", counting_from));
    latency_ps = first_well_ps[first - 1] - frame_start_ps[first - 1];
    request_ps = 2_600_000;
    $display("[%0d ns] table reads: first well %0d ns after the frame start at the pins", now_ns(), latency_ps / 1000);

    landed = 0;
    wrong  = 0;
    errors = 0;
    tries  = 0;
    for (int f = first; landed < wanted && f < first + wanted + 40 && f < frames_total; f++) begin
      int    kind, line, position, col, h;
      string what;

      // where the read is aimed
      kind     = landed % 5;
      line     = landed % ROWS;
      position = 16 + (landed * 29) % 80;
      while (frame_bound < f) #(100_000);
      frame_ps  = frame_start_ps[f - 1] + (frame_start_ps[f - 1] - frame_start_ps[f - 2]);
      target_ps = frame_ps + latency_ps + longint'(line * (LINE_SLOTS + 2) * 3 + position) * SLOT_PS / 3;

      // what it reads, and a histogram word that its own frame leaves alone
      h = -1;
      case (kind)
        0: begin
          col  = (landed * 37 + 5) % COLS;
          what = $sformatf("offset of column %0d", col);
        end
        1: begin
          col  = LINE_MARGIN + 20 + (landed * 7) % (COLS - LINE_MARGIN - 20);
          what = $sformatf("sum of channel 0 in column %0d", col);
        end
        default: begin
          h = -1;
          for (int g = f - 1; g >= counting_from && (h < 0 || hit_in(h, f)); g--)
            for (int n = 0; n < WELLS; n++) begin
              h = hist_word(kind - 2, raw[g * WELLS + (landed * 13 + n) % WELLS], (landed * 13 + n) % COLS);
              if (!hit_in(h, f)) break;
            end
          if (h < 0 || hit_in(h, f)) h = (kind == 2) ? HIST_RAW1 - 1 : (kind == 3) ? HIST_JOINT - 1 : 24575;
          what = $sformatf("histogram word %0d", h);
          if (h / PAGE_WORDS != calib_page) begin
            if (target_ps - request_ps - 64'd7_700_000 > $time) #(target_ps - request_ps - 64'd7_700_000 - $time);
            reg_write(A_CALIB_PAGE, 32'(h / PAGE_WORDS));
            calib_page = h / PAGE_WORDS;
          end
        end
      endcase

      // read, and find where it landed
      if (target_ps - request_ps > $time) #(target_ps - request_ps - $time);
      spi_ps = $time;
      probe_frame = -1;
      tries++;
      case (kind)
        0:       reg_read_status(A_COND_OFFSET | 16'(col), value, status);
        1:       reg_read_status(A_CALIB_MOMENT | 16'(8 * col), value, status);
        default: reg_read_status(A_CALIB_WINDOW | 16'(h % PAGE_WORDS), value, status);
      endcase
      if (status != 8'h00) errors++;
      if (probe_frame >= 0) request_ps = probe_ps - spi_ps;
      if (probe_frame != f || !probe_in_line || probe_well > LINE_MARGIN) begin
        string place;
        place = probe_in_line ? "in" : "between";
        $display("[%0d ns] table read of the %s met frame %0d line %0d well %0d (%s lines), not early in a line of frame %0d, status %02h",
                 now_ns(), what, probe_frame, probe_line, probe_well, place, f, status);
        continue;
      end
      landed++;

      // the value when the read met the tables
      case (kind)
        0: expected = offset_words[col];
        1: begin
          longint unsigned sum = 0;
          for (int g = counting_from; g < f; g++)
            for (int r = 0; r < ROWS; r++) sum += raw[g * WELLS + r * COLS + col][11:0];
          for (int r = 0; r < probe_line; r++) sum += raw[f * WELLS + r * COLS + col][11:0];
          expected = sum[31:0];
        end
        default: expected = counted_before(h, f);
      endcase
      if (status != 8'h00 || value != expected) wrong++;
      $display("[%0d ns] table read %0d of the %s at frame %0d line %0d well %0d: status %02h, %08h, %08h expected",
               now_ns(), landed, what, f, probe_line, probe_well, status, value, expected);
    end
    check(landed >= wanted && wrong == 0 && errors == 0,
          $sformatf("table reads: %0d of %0d reads met the well stream early in a line, %0d of them wrong or with an error, %0d of %0d reads answered with an error",
                    landed, wanted, wrong, errors, tries));

    // stop counting between frames and compare the frame count
    begin
      int ended;
      ended = frame_bound;
      while (frame_bound == ended) #(100_000);
    end
    #(1_000_000);
    reg_write(A_CALIB, 32'h0);
    reg_read(A_CALIB_FRAMES, value);
    check(counting_until > counting_from && value == 32'(counting_until - counting_from),
          $sformatf("table reads: %0d frames counted, frames %0d to %0d sent while counting", value, counting_from,
                    counting_until - 1));
  endtask

  // One-cycle pixel overflows, each made by holding pix_ready low for one
  // sensor cycle under a pixel word of a frame sent with the run stopped.
  // Each must set STATUS bit 15 and raise mcu_irq, which stay set until
  // bit 15 is written with 1.
  localparam longint IRQ_BOUND_PS = 7 * 20_000;

  longint irq_rise_ps = -1, irq_fall_ps = -1;

  always @(posedge mcu_irq) irq_rise_ps = $time;
  always @(negedge mcu_irq) irq_fall_ps = $time;

  task automatic force_overflow(input int word, output longint lost_ps);
    int words;
    words = 0;
    lost_ps = -1;
    forever begin
      @(negedge dut.sclk);
      if (dut.pix_valid) begin
        if (words == word) break;
        words++;
      end
    end
    force dut.pix_ready = 1'b0;
    @(posedge dut.sclk);
    lost_ps = $time;
    @(negedge dut.sclk);
    release dut.pix_ready;
  endtask

  task automatic overflow_case(input int pulses);
    logic [31:0] value, count_before, count_after;
    int          in_time, seen, set, held, cleared, shown;
    longint      worst;

    $display("[%0d ns] overflow: %0d one-cycle overflows, each read from STATUS and cleared", now_ns(), pulses);
    foreach (test_wells[w]) test_wells[w] = pattern_well(w);
    reg_read(A_COND_OVERFLOW, count_before);
    reg_write(16'(R_IRQ_MASK), 32'h0000_8000);
    reg_write(16'(R_STATUS), 32'h0000_8000);
    reg_read(16'(R_STATUS), value);
    check(!value[15] && !mcu_irq, $sformatf("overflow: STATUS %08h and mcu_irq %0d before the first overflow", value,
                                           mcu_irq));

    in_time = 0;
    seen    = 0;
    set     = 0;
    held    = 0;
    cleared = 0;
    worst   = 0;
    shown   = 0;
    for (int k = 0; k < pulses; k++) begin
      longint lost_ps, rise_ps;
      bit     rose, still;

      fork
        send_test_frame(20);
        force_overflow(10 + (k * 7) % 150, lost_ps);
      join
      #(1_000_000);

      // mcu_irq at the pin
      rose = irq_rise_ps > lost_ps;
      rise_ps = irq_rise_ps - lost_ps;
      if (rose) seen++;
      if (rose && rise_ps <= IRQ_BOUND_PS) in_time++;
      if (rose && rise_ps > worst) worst = rise_ps;

      // STATUS, then the clear
      reg_read(16'(R_STATUS), value);
      if (value[15]) set++;
      still = rose && mcu_irq && irq_fall_ps < irq_rise_ps;
      if (still) held++;
      reg_write(16'(R_STATUS), 32'h0000_8000);
      reg_read(16'(R_STATUS), value);
      if (!value[15] && !mcu_irq) cleared++;
      if (k < 4 || (!still && shown < 8)) begin
        string held_text, bit_text;
        held_text = still ? "" : "not ";
        bit_text  = value[15] ? "set" : "clear";
        if (k >= 4) shown++;
        $display("[%0d ns] overflow %0d: mcu_irq %s, %sheld until the clear, STATUS bit 15 %s after it", now_ns(), k,
                 rose ? $sformatf("rose %0d ns after the lost word", rise_ps / 1000) : "did not rise",
                 held_text, bit_text);
      end
    end
    reg_read(A_COND_OVERFLOW, count_after);
    reg_write(16'(R_IRQ_MASK), 32'h0);

    check(16'(count_after - count_before) == 16'(pulses),
          $sformatf("overflow: frame_cond counted %0d overflows, %0d made", 16'(count_after - count_before), pulses));
    check(set == pulses, $sformatf("overflow: STATUS bit 15 set after %0d of %0d overflows", set, pulses));
    check(in_time == pulses,
          $sformatf("overflow: mcu_irq rose within %0d ns after %0d of %0d overflows (%0d at all, latest %0d ns)",
                    IRQ_BOUND_PS / 1000, in_time, pulses, seen, worst / 1000));
    check(held == pulses && cleared == pulses,
          $sformatf("overflow: mcu_irq held until the clear after %0d of %0d, bit 15 and mcu_irq clear after %0d clears",
                    held, pulses, cleared));
  endtask
`endif

  // Run the actions of these cases before run start, and fork the table reads into the run
  task automatic register_case_start();
`ifndef NETLIST
    if (plusarg("calib_count", 0)) calib_case();
    if (plusarg("overflow_pulses", 0) > 0) overflow_case(plusarg("overflow_pulses", 0));
    if (plusarg("table_reads", 0) > 0)
      fork
        begin
          wait (frame0_ps >= 0);
          table_reads(plusarg("table_reads_frame", 24), plusarg("table_reads", 0));
        end
      join_none
`endif
  endtask
