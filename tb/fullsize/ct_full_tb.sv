// Full-size corner-turn rate run
`timescale 1ps / 1ps
module ct_full_tb;
  import pc_pkg::*;

  localparam int COLS        = SENSOR_COLS;
  localparam int ROWS        = SENSOR_ROWS;
  localparam int FRAME_WORDS = COLS * ROWS / 2;
  localparam int LINE_WORDS  = COLS / 2;
  localparam int GROUPS      = COLS * ROWS / 32;
  localparam int GROUP_WORDS = LANE_HEADER_WORDS + LANE_CONTEXT_WORDS + LANE_SAMPLE_WORDS;

  // Time is kept in units of 1/1200 us: one sdram cycle is 9 units, one
  // sensor cycle 8, one two-well word 16 and one frame period 2,400,000.
  localparam longint UNITS_PER_CYCLE = 9;
  localparam longint UNITS_PER_WORD  = 16;
  localparam longint UNITS_PER_SLOT  = 24;
  localparam longint FRAME_UNITS     = 2_400_000;

  // The lane pace is one sample word per two det cycles, 43.75 M words/s
  // against 133.33 MHz, exactly 21/64.
  localparam int TOKEN_STEP = 21;
  localparam int TOKEN_WORD = 64;

  localparam int LANE_FIFO_DEPTH  = 512;

  // The sensor and ctrl clocks are kept off exact ratios with the sdram clock
  logic clk      = 1'b0;
  logic pix_clk  = 1'b0;
  logic ctrl_clk = 1'b0;
  always #3750  clk      = ~clk;
  always #3335  pix_clk  = ~pix_clk;
  always #10005 ctrl_clk = ~ctrl_clk;

  logic rst, ctrl_rst, pix_rst_n;
  logic sensor_far_open, sdram_far_open;

  // ---------------------------------------------------------------------
  // Engine, controllers and device models

  logic        pix_valid, pix_ready;
  pix_tag_e    pix_tag;
  logic [31:0] pix_data;

  logic [1:0]        cmd_valid, cmd_ready, cmd_write, wr_ready, rd_valid, init_done;
  logic [1:0][23:0]  cmd_addr;
  logic [1:0][31:0]  wr_data, rd_data;

  logic [1:0]        lane_valid, lane_ready;
  lane_kind_e        lane_kind [2];
  logic [1:0][31:0]  lane_data;
  logic [1:0]        ctx_valid, ctx_ready, ctx_first;
  logic [1:0][31:0]  ctx_data;

  logic [1:0]  bank_busy;
  logic        status_valid, status_first, status_last;
  logic [31:0] status_data;
  logic [1:0]  lane_bank_busy;
  logic        lb_req, lb_ack;
  logic [15:0] lb_addr;
  logic [31:0] lb_rdata;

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
    .lanes_reset(1'b0),
    .ctrl_clk, .ctrl_rst, .slices_reset(rst),
    .param_bank(1'b0), .bank_busy,
`ifndef CT_NO_LANE_BANK_BUSY
    .lane_bank_busy,
`endif
    .run_enable(1'b1), .run_start(1'b0),
    .status_valid, .status_ready(1'b1), .status_data, .status_first, .status_last,
    .lb_req, .lb_we(1'b0), .lb_addr, .lb_wdata(32'd0), .lb_ack, .lb_rdata,
    .sensor_hold(!pix_rst_n), .sdram_hold(rst), .sensor_far_open, .sdram_far_open
  );

  logic [1:0][31:0] violations;
  logic [1:0]       contents_lost;
  logic [1:0][3:0]  pin_command;

  for (genvar d = 0; d < 2; d++) begin : g_side
    // Use the relay depths of the top level
    localparam int    RELAY = d == 0 ? 1 : 2;
    localparam string NAME  = d == 0 ? "sdram a" : "sdram b";

    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_addr;
    wire  [31:0] sdram_dq;
    logic [3:0]  sdram_dqm;

    sdram_ctrl #(.RELAY(RELAY)) controller (
      .clk, .rst, .init_done(init_done[d]),
      .cmd_valid(cmd_valid[d]), .cmd_ready(cmd_ready[d]), .cmd_write(cmd_write[d]),
      .cmd_addr(cmd_addr[d]), .wr_ready(wr_ready[d]), .wr_data(wr_data[d]), .wr_mask(4'h0),
      .rd_valid(rd_valid[d]), .rd_data(rd_data[d]),
      .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
      .sdram_ba, .sdram_addr, .sdram_dq, .sdram_dqm
    );

    sdram_model #(.NAME(NAME), .SEED(d + 1)) model (
      .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
      .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr),
      .dqm(sdram_dqm), .dq(sdram_dq), .host_oe(controller.pins.dq_oe_q),
      .violations(violations[d]), .contents_lost(contents_lost[d])
    );

    assign pin_command[d] = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  end

  // ---------------------------------------------------------------------
  // Run settings and results

  longint unsigned cycle;
  int              checks;
  int              errors;

  int     groups_wanted;
  int     next_wanted;
  longint limit_cycles;
  int     line_gap;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20)
        $display("  FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic logic [31:0] pattern(input int unsigned frame, input int unsigned word);
    return (frame * 32'h9E3779B1) ^ (word * 32'h85EBCA77) ^ 32'h5A5A0F0F;
  endfunction

  function automatic longint now_units();
    return $time * 3 / 2500;
  endfunction

  // ---------------------------------------------------------------------
  // Sensor schedule

  // Frame n starts at n frame periods. Line r begins one slot after the
  // frame start and each line after it waits line_gap sensor cycles, at
  // least the one LS slot. A word is due when its second well has arrived,
  // and it is offered for one sensor cycle.
  logic [33:0] pixel_fifo [$];
  int          pixel_fifo_high;
  int          pixel_drops;
  int unsigned frame_number;
  int          line;
  int          word;
  int          source_step;
  longint      frame_base;
  longint      next_due;
  bit          line_active;
  bit          frame_whole [int unsigned];
  bit          frame_clean;
  bit          sending;

  function automatic longint word_due(input longint base, input int r, input int k);
    return base + UNITS_PER_SLOT + longint'(r) * (longint'(LINE_WORDS) * UNITS_PER_WORD
                                                  + longint'(line_gap) * 8)
           + longint'(k + 1) * UNITS_PER_WORD;
  endfunction

  function automatic void offer(input pix_tag_e tag, input logic [31:0] payload);
    pixel_fifo.push_back({tag, payload});
    if (pixel_fifo.size() > pixel_fifo_high)
      pixel_fifo_high = pixel_fifo.size();
  endfunction

  // Queue at most one word per sensor cycle, in schedule order
  task automatic sensor_step();
    if (!sending || now_units() < next_due)
      return;
    case (source_step)
      0: begin
        offer(PIX_FRAME_START, 32'd0);
        frame_clean = 1'b1;
        line        = 0;
        word        = 0;
        next_due    = word_due(frame_base, 0, 0);
        source_step = 1;
      end
      1: begin
        offer(PIX_SAMPLES, pattern(frame_number, 32'(line * LINE_WORDS + word)));
        word++;
        if (word == LINE_WORDS) begin
          word = 0;
          line++;
        end
        if (line == ROWS)
          source_step = 2;
        else
          next_due = word_due(frame_base, line, word);
      end
      default: begin
        offer(PIX_FRAME_END, 32'd0);
        if (frame_clean)
          frame_whole[frame_number] = 1'b1;
        frame_number++;
        frame_base  = frame_base + FRAME_UNITS;
        next_due    = frame_base;
        source_step = 0;
      end
    endcase
  endtask

  // ---------------------------------------------------------------------
  // Lane stand-ins

  logic [33:0] lane_fifo [2][$];
  int          lane_fifo_high [2];
  int          tokens [2];
  int          index [2];
  logic [31:0] header [2][8];
  int          lane_group [2];
  int          groups_taken [2];
  int          block_groups [2][2];
  longint      samples_taken [2];
  longint      tokens_given [2];
  longint      starved_between [2];
  longint      starved_within [2];
  int          starvations [2];
  bit          starving [2];
  longint      decode_cycles [2];
  int          decode_block [2];
  logic [31:0] writeback [2][$];
  bit          decoding [2];

  assign lane_bank_busy = {1'b0, decoding[0] || decoding[1]};

  function automatic logic [31:0] expected_sample(input int lane, input int unsigned block,
                                                  input int grp, input int frame, input int pair);
    int unsigned number;
    int          column;
    number = block * 96 + 32'(frame);
    if (!frame_whole.exists(number))
      return 32'd0;
    column = (grp / 2) * 2 + lane;
    return pattern(number, 32'(column * 16 + (grp % 2) * 8 + pair));
  endfunction

  function automatic logic [31:0] context_word(input int lane, input int grp, input int word);
    return {4'hC, 4'(lane), 24'(grp * 64 + word)};
  endfunction

  // Check one word that the lane takes, and queue the write-back after the
  // last sample word of its group
  function automatic void lane_take(input int lane, input logic [33:0] item);
    lane_kind_e  kind;
    logic [31:0] value;
    int          at;
    kind  = lane_kind_e'(item[33:32]);
    value = item[31:0];
    at    = index[lane];
    if (at < 8) begin
      check(kind == LANE_HEADER, $sformatf("lane %0d word %0d kind %0d, header expected",
                                           lane, at, kind));
      header[lane][at] = value;
      if (at == 7) begin
        lane_group[lane] = int'(header[lane][1][17:6]) * 2 + int'(header[lane][1][4]);
        check(header[lane][1][17:0] == 18'(32 * ((lane_group[lane] / 2) * 2 + lane)
                                           + 16 * (lane_group[lane] % 2)),
              $sformatf("lane %0d first well %0d", lane, header[lane][1][17:0]));
        check(header[lane][0] == 0 || header[lane][1][HDR_CTX_VALID],
              $sformatf("lane %0d block %0d group %0d without valid context", lane,
                        header[lane][0], lane_group[lane]));
        check(lane_group[lane] == groups_taken[lane] % GROUPS,
              $sformatf("lane %0d group %0d out of order, %0d expected", lane,
                        lane_group[lane], groups_taken[lane] % GROUPS));
        check({header[lane][5], header[lane][4], header[lane][3], header[lane][2]} == '1
              && !header[lane][1][HDR_FAULT],
              $sformatf("lane %0d block %0d group %0d mask or fault", lane, header[lane][0],
                        lane_group[lane]));
        if (!decoding[lane] && header[lane][0] < 2) begin
          decoding[lane]     = 1'b1;
          decode_block[lane] = int'(header[lane][0]);
          $display("lane %0d: block %0d starts at %.3f ms", lane, header[lane][0],
                   real'(cycle) * 7.5e-6);
        end
      end
    end else if (at < 72) begin
      check(kind == LANE_CONTEXT, $sformatf("lane %0d context kind", lane));
      if (!header[lane][1][HDR_CTX_VALID])
        check(value == 32'd0, $sformatf("lane %0d invalid context not zero", lane));
      else
        check(value == context_word(lane, lane_group[lane], at - 8),
              $sformatf("lane %0d block %0d group %0d context word %0d: %h, expected %h", lane,
                        header[lane][0], lane_group[lane], at - 8, value,
                        context_word(lane, lane_group[lane], at - 8)));
    end else begin
      check(kind == LANE_SAMPLES, $sformatf("lane %0d sample kind", lane));
      check(value == expected_sample(lane, header[lane][0], lane_group[lane], (at - 72) / 8,
                                     (at - 72) % 8),
            $sformatf("lane %0d block %0d group %0d frame %0d pair %0d: %h, expected %h", lane,
                      header[lane][0], lane_group[lane], (at - 72) / 8, (at - 72) % 8, value,
                      expected_sample(lane, header[lane][0], lane_group[lane], (at - 72) / 8,
                                      (at - 72) % 8)));
    end

    if (at == GROUP_WORDS - 1) begin
      writeback[lane].push_back(header[lane][1] & 32'h3FFFF);
      writeback[lane].push_back(header[lane][0]);
      for (int i = 0; i < 64; i++)
        writeback[lane].push_back(context_word(lane, lane_group[lane], i));
      groups_taken[lane]++;
      if (header[lane][0] < 2)
        block_groups[lane][header[lane][0]]++;
      if (header[lane][0] < 2 && block_groups[lane][header[lane][0]] == GROUPS) begin
        decoding[lane] = 1'b0;
        $display("lane %0d: block %0d done at %.3f ms", lane, header[lane][0],
                 real'(cycle) * 7.5e-6);
      end
      if (groups_taken[lane] % 512 == 0)
        $display("lane %0d: %0d groups taken at %.3f ms", lane, groups_taken[lane],
                 real'(cycle) * 7.5e-6);
      $fflush();
      index[lane] = 0;
    end else begin
      index[lane] = at + 1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Load windows

  // Window 0 fills the ring. Windows 1 and 3 are the time both lanes decode
  // blocks 0 and 1, windows 2 and 4 the active lines within them.
  localparam int WINDOWS = 5;

  longint window_cycles [WINDOWS];
  longint write_words [2][WINDOWS];
  longint read_words [2][WINDOWS];
  longint activates [2][WINDOWS];
  longint precharges [2][WINDOWS];
  longint refreshes [2][WINDOWS];
  longint busy_cycles [2][WINDOWS];
  int     words_owed [2];

  function automatic void count_window(input int window);
    window_cycles[window]++;
    for (int d = 0; d < 2; d++) begin
      write_words[d][window] += longint'(wr_ready[d]);
      read_words[d][window]  += longint'(rd_valid[d]);
      activates[d][window]   += longint'(pin_command[d] == 4'b0011);
      precharges[d][window]  += longint'(pin_command[d] == 4'b0010);
      refreshes[d][window]   += longint'(pin_command[d] == 4'b0001);
      busy_cycles[d][window] += longint'(cmd_valid[d] || words_owed[d] != 0);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Per-cycle work

  // Drop the word on the port whether or not it was taken, since the sensor
  // cannot stall, then queue the next one that is due
  always @(posedge pix_clk) begin
    if (pix_rst_n) begin
      if (pix_valid) begin
        void'(pixel_fifo.pop_front());
        if (!pix_ready) begin
          pixel_drops++;
          frame_clean = 1'b0;
        end
      end
      sensor_step();
    end
  end

  always @(negedge pix_clk) begin
    pix_valid <= pix_rst_n && pixel_fifo.size() != 0;
    pix_tag   <= pixel_fifo.size() != 0 ? pix_tag_e'(pixel_fifo[0][33:32]) : PIX_SAMPLES;
    pix_data  <= pixel_fifo.size() != 0 ? pixel_fifo[0][31:0] : 32'd0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst) begin
      line_active = sending && source_step == 1
                 && now_units() >= word_due(frame_base, line, 0) - UNITS_PER_WORD;

      for (int l = 0; l < 2; l++) begin
        // Fill the lane FIFO from the engine
        if (lane_valid[l] && lane_ready[l])
          lane_fifo[l].push_back({lane_kind[l], lane_data[l]});
        if (lane_fifo[l].size() > lane_fifo_high[l])
          lane_fifo_high[l] = lane_fifo[l].size();

        // Drain it at the lane pace. Tokens gathered while header and
        // context words are taken are spent later at one word per cycle,
        // because the real lane loads those words beside its compare-select.
        // An empty FIFO drops the tokens beyond one word, since a starved
        // lane cannot catch up.
        tokens[l] += TOKEN_STEP;
        if (decoding[l]) begin
          tokens_given[l] += TOKEN_STEP;
          decode_cycles[l]++;
        end
        if (lane_fifo[l].size() != 0 && lane_fifo[l][0][33:32] != LANE_SAMPLES) begin
          lane_take(l, lane_fifo[l].pop_front());
        end else if (lane_fifo[l].size() != 0 && tokens[l] >= TOKEN_WORD) begin
          lane_take(l, lane_fifo[l].pop_front());
          tokens[l] -= TOKEN_WORD;
          if (decoding[l])
            samples_taken[l]++;
        end else if (lane_fifo[l].size() == 0 && tokens[l] >= TOKEN_WORD) begin
          tokens[l] = TOKEN_WORD + TOKEN_STEP - 1;
          if (decoding[l]) begin
            if (!starving[l] && starvations[l] < 5)
              $display("lane %0d: starved at %.3f ms, word %0d of group %0d, line active %0d",
                       l, real'(cycle) * 7.5e-6, index[l], groups_taken[l], line_active);
            starvations[l] += int'(!starving[l]);
            starving[l] = 1'b1;
            if (index[l] == 0)
              starved_between[l]++;
            else
              starved_within[l]++;
          end
        end
        if (lane_fifo[l].size() != 0)
          starving[l] = 1'b0;

        // Write back each context one word per cycle
        if (ctx_valid[l] && ctx_ready[l])
          void'(writeback[l].pop_front());
      end

      // Track the words each controller owes, to tell busy cycles
      for (int d = 0; d < 2; d++)
        words_owed[d] <= words_owed[d] + (cmd_valid[d] && cmd_ready[d] ? 8 : 0)
                       - int'(wr_ready[d]) - int'(rd_valid[d]);

      if (&init_done) begin
        if (decoding[0] && decoding[1] && decode_block[0] == decode_block[1]) begin
          count_window(1 + 2 * decode_block[0]);
          if (line_active)
            count_window(2 + 2 * decode_block[0]);
        end else if (!decoding[0] && !decoding[1] && decode_cycles[0] == 0
                     && decode_cycles[1] == 0) begin
          count_window(0);
        end
      end
    end
  end

  // Present the heads of the queues between edges
  always @(negedge clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_ready[l] <= !rst && lane_fifo[l].size() < LANE_FIFO_DEPTH;
      ctx_valid[l]  <= !rst && writeback[l].size() != 0;
      ctx_data[l]   <= writeback[l].size() != 0 ? writeback[l][0] : 32'd0;
      ctx_first[l]  <= writeback[l].size() % 66 == 0 && writeback[l].size() != 0;
    end
  end

  // Collect block status
  logic [31:0] status_words [4];
  int          status_index;
  int          statuses;

  always @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      status_index <= 0;
    end else if (status_valid) begin
      status_words[status_index] = status_data;
      status_index <= (status_index + 1) % 4;
      if (status_index == 3) begin
        statuses++;
        $display("status of block %0d: %0d valid, flags %h, %0d pixel words dropped",
                 status_words[0], status_words[1][7:0], status_words[1][15:8],
                 status_data[15:0]);
        check(status_words[1][7:0] == 8'd128 && status_words[1][11:8] == 4'd0
              && status_data[15:0] == 16'd0,
              $sformatf("status of block %0d", status_words[0]));
      end
    end
  end

  // ---------------------------------------------------------------------
  // Report

  function automatic real percent(input longint part, input longint whole);
    return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

  function automatic real decode_seconds(input int lane);
    return real'(decode_cycles[lane]) * 7.5e-9;
  endfunction

  function automatic real well_steps(input int lane);
    return decode_cycles[lane] == 0 ? 0.0 : real'(samples_taken[lane]) * 2.0 / decode_seconds(lane);
  endfunction

  function automatic real per_us(input longint count, input longint cycles);
    return cycles == 0 ? 0.0 : real'(count) * 133.3333 / real'(cycles);
  endfunction

  task automatic lb_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge ctrl_clk);
    lb_req  = 1'b1;
    lb_addr = address;
    @(negedge ctrl_clk);
    lb_req = 1'b0;
    while (!lb_ack) @(negedge ctrl_clk);
    value = lb_rdata;
  endtask

  logic [31:0] committed, missing, cut, dropped;
  int          busiest [2];

  task automatic report();
    string window_name [WINDOWS];
    window_name = '{"filling", "block 0", "block 0, active line", "block 1",
                    "block 1, active line"};
    lb_read(16'h0004, committed);
    lb_read(16'h0005, missing);
    lb_read(16'h0006, cut);
    lb_read(16'h0007, dropped);
    $display("");
    $display("engine: %0d frames committed, %0d missing, %0d cut, %0d words dropped",
             committed, missing, cut, dropped);
    $display("sensor: %0d frames offered, %0d words lost at the pixel port",
             frame_number, pixel_drops);
    for (int l = 0; l < 2; l++) begin
      $display("lane %0d: %0d and %0d groups of blocks 0 and 1, %0d sample words in %.3f ms, %.2f M words/s,",
               l, block_groups[l][0], block_groups[l][1], samples_taken[l], decode_seconds(l) * 1.0e3,
               well_steps(l) / 2.0e6);
      $display("  %.2f%% of the lane pace, %.2f M well-steps/s, lane FIFO high-water %0d,",
               percent(samples_taken[l] * TOKEN_WORD, tokens_given[l]), well_steps(l) / 1.0e6,
               lane_fifo_high[l]);
      $display("  starved %0d times, %0d cycles between groups and %0d within a group",
               starvations[l], starved_between[l], starved_within[l]);
    end
    for (int w = 0; w < WINDOWS; w++) begin
      $display("window %s: %0d cycles (%.3f ms)", window_name[w], window_cycles[w],
               real'(window_cycles[w]) * 7.5e-6);
      for (int d = 0; d < 2; d++)
        $display("  device %0d per us: %.1f write, %.1f read, %.1f data (%.1f%%), %.2f act, %.2f pre, %.2f ref",
                 d, per_us(write_words[d][w], window_cycles[w]),
                 per_us(read_words[d][w], window_cycles[w]),
                 per_us(write_words[d][w] + read_words[d][w], window_cycles[w]),
                 percent(write_words[d][w] + read_words[d][w], window_cycles[w]),
                 per_us(activates[d][w], window_cycles[w]),
                 per_us(precharges[d][w], window_cycles[w]),
                 per_us(refreshes[d][w], window_cycles[w]));
    end

    // Take the window with the most data cycles per cycle as the busiest
    for (int d = 0; d < 2; d++) begin
      busiest[d] = 1;
      for (int w = 1; w < WINDOWS; w++)
        if (percent(write_words[d][w] + read_words[d][w], window_cycles[w])
            > percent(write_words[d][busiest[d]] + read_words[d][busiest[d]],
                      window_cycles[busiest[d]]))
          busiest[d] = w;
      $display("device %0d: busiest window %s, %.1f%% data cycles, busy %.1f%% of the cycles, efficiency %.1f%%",
               d, window_name[busiest[d]],
               percent(write_words[d][busiest[d]] + read_words[d][busiest[d]],
                       window_cycles[busiest[d]]),
               percent(busy_cycles[d][busiest[d]], window_cycles[busiest[d]]),
               percent(write_words[d][busiest[d]] + read_words[d][busiest[d]],
                       busy_cycles[d][busiest[d]]));
    end
    g_side[0].model.report();
    g_side[1].model.report();
  endtask

  // ---------------------------------------------------------------------
  // Run

  int passed;
  int failed;

  task automatic verdict(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("check %s: passed", what);
    end else begin
      failed++;
      $display("check %s: FAILED", what);
    end
  endtask

  initial begin
    rst            = 1'b1;
    ctrl_rst       = 1'b1;
    pix_rst_n      = 1'b0;
    lb_req         = 1'b0;
    lb_addr        = '0;
    sending        = 1'b0;
    pixel_drops    = 0;
    source_step    = 0;
    frame_number   = 0;
    line_active    = 1'b0;
    lane_fifo_high = '{0, 0};
    tokens         = '{0, 0};
    index          = '{0, 0};
    decoding       = '{1'b0, 1'b0};
    if (!$value$plusargs("next_groups=%d", next_wanted))
      next_wanted = 1024;
    if (!$value$plusargs("groups=%d", groups_wanted))
      groups_wanted = GROUPS;
    if (!$value$plusargs("line_gap=%d", line_gap))
      line_gap = 3;
    if (!$value$plusargs("limit_ms=%d", limit_cycles))
      limit_cycles = 600;
    limit_cycles = limit_cycles * 133_333;
    $display("corner turn at %0d x %0d, lines %0d sensor cycles apart, until %0d groups of block 0 and %0d of block 1",
             COLS, ROWS, LINE_WORDS * 2 + line_gap, groups_wanted, next_wanted);

    repeat (5) @(posedge ctrl_clk);
    ctrl_rst = 1'b0;
    repeat (5) @(posedge ctrl_clk);
    @(negedge clk);
    rst       = 1'b0;
    pix_rst_n = 1'b1;

    // Wait for both controllers, then start the sensor on a frame boundary
    wait (&init_done);
    repeat (8000) @(posedge clk);
    frame_base = now_units() + 90;
    next_due   = frame_base;
    sending    = 1'b1;
    $display("sdram ready at %.3f ms, sensor starts", real'(cycle) * 7.5e-6);

    // Run until both lanes have the groups asked for, and the status of
    // block 0 when they were asked for all of it
    while (!(block_groups[0][0] >= groups_wanted && block_groups[1][0] >= groups_wanted
             && block_groups[0][1] >= next_wanted && block_groups[1][1] >= next_wanted
             && (groups_wanted < GROUPS || statuses != 0))
           && cycle < limit_cycles) begin
      repeat (133_333) @(posedge clk);
      if (cycle % (10 * 133_333) < 133_333)
        $display("at %.1f ms: frame %0d, groups %0d/%0d, %0d words lost", real'(cycle) * 7.5e-6,
                 frame_number, groups_taken[0], groups_taken[1], pixel_drops);
      $fflush();
    end
    report();

    verdict(block_groups[0][0] >= groups_wanted && block_groups[1][0] >= groups_wanted,
            $sformatf("block 0 released and %0d groups decoded on each lane", groups_wanted));
    verdict(block_groups[0][1] >= next_wanted && block_groups[1][1] >= next_wanted,
            $sformatf("block 1 released and %0d groups decoded on each lane", next_wanted));
    verdict(pixel_drops == 0 && dropped == 0 && cut == 0 && missing == 0 && committed != 0,
            "no pixel word dropped and no frame lost");
    verdict(violations == '0 && contents_lost == '0, "no SDRAM timing violation");
    if (groups_wanted >= GROUPS)
      verdict(statuses != 0, "status of block 0 sent, all valid, nothing dropped");
    verdict(errors == 0 && checks != 0, $sformatf("every lane word as sent (%0d checks)", checks));
    for (int l = 0; l < 2; l++)
      verdict(real'(samples_taken[l]) * real'(TOKEN_WORD) >= 0.99 * real'(tokens_given[l])
              && well_steps(l) >= 65.55e6,
              $sformatf("lane %0d fed at 99%% of its pace and 65.55 M well-steps/s or better", l));
    for (int d = 0; d < 2; d++)
      verdict(percent(write_words[d][busiest[d]] + read_words[d][busiest[d]],
                      busy_cycles[d][busiest[d]]) >= 70.0,
              $sformatf("device %0d efficiency in its busiest window at 70%% or better", d));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
