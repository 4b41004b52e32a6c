// Corner-turn engine
module ct_engine
  import pc_pkg::*;
#(
  parameter int COLS = SENSOR_COLS,
  parameter int ROWS = SENSOR_ROWS
) (
  input  logic        clk,
  input  logic        rst,

  // pixel stream from the sensor crossing
  input  logic        pix_valid,
  output logic        pix_ready,
  input  pix_tag_e    pix_tag,
  input  logic [31:0] pix_data,

  // SDRAM A
  output logic        a_cmd_valid,
  input  logic        a_cmd_ready,
  output logic        a_cmd_write,
  output logic [23:0] a_cmd_addr,
  output logic [31:0] a_wr_data,
  input  logic        a_wr_ready,
  input  logic        a_rd_valid,
  input  logic [31:0] a_rd_data,
  input  logic        a_init_done,

  // SDRAM B
  output logic        b_cmd_valid,
  input  logic        b_cmd_ready,
  output logic        b_cmd_write,
  output logic [23:0] b_cmd_addr,
  output logic [31:0] b_wr_data,
  input  logic        b_wr_ready,
  input  logic        b_rd_valid,
  input  logic [31:0] b_rd_data,
  input  logic        b_init_done,

  // lane input streams
  output logic        lane0_valid,
  input  logic        lane0_ready,
  output lane_kind_e  lane0_kind,
  output logic [31:0] lane0_data,
  output logic        lane1_valid,
  input  logic        lane1_ready,
  output lane_kind_e  lane1_kind,
  output logic [31:0] lane1_data,

  // context write-back streams
  input  logic        ctx0_valid,
  output logic        ctx0_ready,
  input  logic [31:0] ctx0_data,
  input  logic        ctx0_first,
  input  logic        ctx1_valid,
  output logic        ctx1_ready,
  input  logic [31:0] ctx1_data,
  input  logic        ctx1_first,

  // run control
  input  logic        param_bank,
  output logic [1:0]  bank_busy,
  input  logic        run_enable,
  input  logic        run_start,
  input  logic        lanes_reset,

  // block status
  output logic        status_valid,
  input  logic        status_ready,
  output logic [31:0] status_data,
  output logic        status_first,
  output logic        status_last,

  // local register bus
  input  logic        lb_req,
  input  logic        lb_we,
  input  logic [15:0] lb_addr,
  // The engine has no writable registers. Writes are acknowledged and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] lb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        lb_ack,
  output logic [31:0] lb_rdata
);

  localparam int FRAME_WORDS  = COLS * ROWS / 2;
  localparam int DEV_COLUMNS  = COLS * ROWS / 64;
  localparam int GROUPS       = 2 * DEV_COLUMNS;
  localparam int TILE_ROWS    = (DEV_COLUMNS + 3) / 4;
  localparam int WORD_W       = $clog2(FRAME_WORDS + 1);

  localparam logic [1:0] MARK_START  = 2'd1;
  localparam logic [1:0] MARK_COMMIT = 2'd2;
  localparam logic [1:0] MARK_MISS   = 2'd3;

  // ---------------------------------------------------------------------
  // Run start: hold the schedulers, wait for them to drain, then clear

  logic clear;
  logic start_pending;
  logic hold;
  logic [1:0] device_idle;
  logic [1:0] device_sweeping;
  logic sweeping;

  assign hold = start_pending;

  // Copy the devices' sweep flag. It is set together with theirs and falls a
  // cycle after theirs.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      sweeping <= 1'b1;
    else if (clear)
      sweeping <= 1'b1;
    else
      sweeping <= |device_sweeping;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_pending <= 1'b0;
      clear         <= 1'b0;
    end else begin
      clear <= 1'b0;
      if (run_start)
        start_pending <= 1'b1;
      else if (start_pending && &device_idle && !clear) begin
        start_pending <= 1'b0;
        clear         <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Intake and frame watchdog

  logic [1:0]        queue_push;
  logic [33:0]       queue_data [2];
  logic [9:0]        queue_level [2];
  logic              room;

  logic              in_frame;
  logic [31:0]       frame;
  logic [31:0]       next_frame;
  logic [WORD_W-1:0] word;
  logic [2:0]        pad_left;
  logic              abort_pending;
  logic              miss_pending;

  logic [23:0]       since_start;
  logic [23:0]       period;
  logic              period_known;
  logic              seen_start;
  logic              clean_interval;
  logic              timeout;

  logic [31:0]       frames_committed;
  logic [31:0]       frames_missing;
  logic [31:0]       frames_aborted;
  logic [31:0]       words_dropped;
  logic [15:0]       aborted_since;
  logic [15:0]       dropped_since;
  logic              status_taken;

  // Register the room test. The margin of 12 words covers its cycle of lag.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      room <= 1'b0;
    else
      room <= queue_level[0] <= 10'd500 && queue_level[1] <= 10'd500;

  // Flag the last word of a frame ahead of the beat path
  logic frame_full;
  // Count down to the deadline so the beat path sees one zero test. The
  // learned period is one cycle short, which the zero test adds back.
  logic [24:0] watchdog_left;
  // Track the zero test in a flag beside the counter, set wherever the
  // counter is written, so the beat path sees one register.
  logic        watchdog_zero;

  assign timeout = run_enable && period_known && watchdog_zero;

  // Accept a beat only when no internal step is due
  logic busy;
  logic beat;
  logic short_frame;

  assign busy = pad_left != 0 || abort_pending || miss_pending || timeout || sweeping
             || start_pending || clear;
  // Take the pixel stream through a two-word ring, so that pix_ready is a
  // register and the intake decides from registered beats
  logic [1:0]  skid_count;
  logic        skid_write;
  logic        skid_read;
  logic [33:0] skid_word [2];
  logic        in_valid;
  logic        in_ready;
  pix_tag_e    in_tag;
  logic [31:0] in_data;
  logic        skid_push;
  logic [1:0]  skid_next;

  assign in_valid  = skid_count != 0;
  assign in_tag    = pix_tag_e'(skid_word[skid_read][33:32]);
  assign in_data   = skid_word[skid_read][31:0];
  assign skid_push = pix_valid && pix_ready;
  assign skid_next = skid_count + 2'(skid_push) - 2'(beat);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      pix_ready  <= 1'b0;
    end else begin
      skid_count <= skid_next;
      pix_ready  <= skid_next != 2'd2 && !sweeping;
      if (skid_push)
        skid_write <= !skid_write;
      if (beat)
        skid_read <= !skid_read;
    end
  end

  always_ff @(posedge clk)
    if (skid_push)
      skid_word[skid_write] <= {pix_tag, pix_data};

  assign in_ready = !busy && room
                 && !(in_frame && in_tag == PIX_FRAME_START);
  assign beat = in_valid && in_ready;
  assign short_frame = in_frame && in_valid && !busy && room
                    && in_tag == PIX_FRAME_START;

  always_comb begin
    queue_push    = '0;
    queue_data[0] = {2'b00, in_data};
    queue_data[1] = {2'b00, in_data};
    if (pad_left != 0) begin
      queue_push[word[4]] = 1'b1;
      queue_data[0]       = '0;
      queue_data[1]       = '0;
    end else if (abort_pending) begin
      queue_push    = 2'b11;
      queue_data[0] = {MARK_MISS, frame};
      queue_data[1] = {MARK_MISS, frame};
    end else if (miss_pending) begin
      queue_push    = 2'b11;
      queue_data[0] = {MARK_MISS, next_frame};
      queue_data[1] = {MARK_MISS, next_frame};
    end else if (beat) begin
      case (in_tag)
        PIX_FRAME_START: begin
          if (run_enable) begin
            queue_push    = 2'b11;
            queue_data[0] = {MARK_START, next_frame};
            queue_data[1] = {MARK_START, next_frame};
          end
        end
        PIX_SAMPLES: begin
          if (in_frame && !frame_full)
            queue_push[word[4]] = 1'b1;
        end
        PIX_FRAME_END: begin
          if (in_frame && frame_full) begin
            queue_push    = 2'b11;
            queue_data[0] = {MARK_COMMIT, frame};
            queue_data[1] = {MARK_COMMIT, frame};
          end
        end
        default: ;
      endcase
    end
  end

  // Cut the open frame short. Pad the partial burst so that the device
  // queues hold whole bursts ahead of every marker.
  task automatic cut_frame();
    pad_left      <= (word[2:0] != 0) ? 3'(4'd8 - 4'(word[2:0])) : 3'd0;
    abort_pending <= 1'b1;
    in_frame      <= 1'b0;
  endtask

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame         <= 1'b0;
      frame_full       <= 1'b0;
      frame            <= '0;
      next_frame       <= '0;
      word             <= '0;
      pad_left         <= '0;
      abort_pending    <= 1'b0;
      miss_pending     <= 1'b0;
      since_start      <= '0;
      watchdog_left    <= '1;
      watchdog_zero    <= 1'b0;
      period           <= '0;
      period_known     <= 1'b0;
      seen_start       <= 1'b0;
      clean_interval   <= 1'b0;
      frames_committed <= '0;
      frames_missing   <= '0;
      frames_aborted   <= '0;
      words_dropped    <= '0;
      aborted_since    <= '0;
      dropped_since    <= '0;
    end else if (clear) begin
      in_frame       <= 1'b0;
      next_frame     <= '0;
      word           <= '0;
      pad_left       <= '0;
      abort_pending  <= 1'b0;
      miss_pending   <= 1'b0;
      since_start    <= '0;
      watchdog_left  <= '1;
      watchdog_zero  <= 1'b0;
      period_known   <= 1'b0;
      seen_start     <= 1'b0;
      clean_interval <= 1'b0;
    end else begin
      if (run_enable && since_start != '1)
        since_start <= since_start + 1'b1;
      if (run_enable && !watchdog_zero) begin
        watchdog_left <= watchdog_left - 1'b1;
        watchdog_zero <= watchdog_left == 25'd1;
      end
      if (status_taken) begin
        aborted_since <= '0;
        dropped_since <= '0;
      end

      if (pad_left != 0) begin
        pad_left <= pad_left - 1'b1;
        word     <= word + 1'b1;
      end else if (abort_pending) begin
        abort_pending  <= 1'b0;
        frames_aborted <= frames_aborted + 1'b1;
        aborted_since  <= aborted_since + 1'b1;
      end else if (miss_pending) begin
        miss_pending   <= 1'b0;
        next_frame     <= next_frame + 1'b1;
        frames_missing <= frames_missing + 1'b1;
      end else if (timeout) begin
        // Declare the expected frame missing and keep the cadence
        watchdog_left  <= {1'b0, period};
        watchdog_zero  <= period == 0;
        clean_interval <= 1'b0;
        miss_pending   <= 1'b1;
        if (in_frame)
          cut_frame();
      end else if (short_frame) begin
        cut_frame();
      end else if (beat) begin
        case (in_tag)
          PIX_FRAME_START: begin
            if (run_enable) begin
              in_frame    <= 1'b1;
              frame       <= next_frame;
              next_frame  <= next_frame + 1'b1;
              word        <= '0;
              frame_full  <= 1'b0;
              since_start <= '0;
              seen_start  <= 1'b1;
              clean_interval <= 1'b1;
              if (seen_start && clean_interval) begin
                period        <= since_start;
                period_known  <= 1'b1;
                watchdog_left <= {1'b0, since_start} + {2'b0, since_start[23:1]};
                watchdog_zero <= since_start == 0;
              end else if (period_known) begin
                watchdog_left <= {1'b0, period} + {2'b0, period[23:1]};
                watchdog_zero <= period == 0;
              end
            end
          end
          PIX_SAMPLES: begin
            if (in_frame && !frame_full) begin
              word       <= word + 1'b1;
              frame_full <= word == WORD_W'(FRAME_WORDS - 1);
            end else if (in_frame) begin
              cut_frame();
            end else begin
              words_dropped <= words_dropped + 1'b1;
              dropped_since <= dropped_since + 1'b1;
            end
          end
          PIX_FRAME_END: begin
            if (in_frame && frame_full) begin
              in_frame         <= 1'b0;
              frames_committed <= frames_committed + 1'b1;
            end else if (in_frame) begin
              cut_frame();
            end
          end
          default: begin
            if (in_frame)
              cut_frame();
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------
  // Ring state: frame history, block descriptors

  logic          event_valid;
  logic [1:0]    event_kind;
  logic [255:0]  history;
  logic [7:0]    window_count;
  logic [31:0]   release_block;
  logic [31:0]   release_frame;
  logic          last_empty;
  logic [31:0]   blocks_abandoned;
  logic [15:0]   descriptor_collisions;

  logic [1:0]        desc_valid;
  logic [1:0][31:0]  desc_block;
  logic [1:0]        desc_abandoned;
  logic [1:0]        desc_freed;
  logic [1:0]        desc_empty;
  logic [1:0]        desc_prev_empty;
  logic [1:0]        desc_bank;
  logic [1:0]        desc_full;
  logic [1:0][127:0] desc_mask;
  logic [1:0][7:0]   desc_count;
  logic [1:0][15:0]  desc_limit;
  logic [1:0][15:0]  overrun_margin;

  logic [1:0][1:0]   desc_passed;
  logic [1:0][1:0][13:0] desc_skipped;
  logic [1:0][1:0][1:0]  desc_kind;
  logic [1:0][1:0][13:0] desc_sent;
  logic [1:0][1:0][13:0] desc_written;

  // barrier
  logic [1:0]        marker_ready;
  logic [1:0][1:0]   marker_kind;
  // Both queues carry the same markers in the same order, so device A's
  // frame number stands for both.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][31:0]  marker_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              marker_pop;
  logic              event_release;
  logic [1:0]        event_overrun;

  // Compare frame numbers on 16 bits. Live blocks are never more than a few
  // hundred frames from the writer.
  always_comb
    for (int e = 0; e < 2; e++)
      overrun_margin[e] = marker_frame[0][15:0] - desc_limit[e];

  // Pop both markers a cycle after both are ready, and compare the frame
  // while the marker waits. A pop is followed by two idle cycles, so the
  // ring state that the compares read has settled before the next one.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marker_pop    <= 1'b0;
      event_release <= 1'b0;
      event_overrun <= '0;
    end else begin
      marker_pop    <= &marker_ready && marker_kind[0] == marker_kind[1] && !clear
                    && !marker_pop && !event_valid;
      if (!marker_pop) begin
        event_release <= marker_frame[0] == release_frame;
        for (int e = 0; e < 2; e++)
          event_overrun[e] <= !overrun_margin[e][15];
      end
    end
  end

  // device progress
  logic [1:0]        sent_event;
  logic [1:0]        sent_entry;
  logic [1:0]        passed_event;
  logic [1:0]        passed_entry;
  logic [1:0][13:0]  passed_skipped;
  logic [1:0][1:0]   passed_kind;
  logic [1:0]        wb_event;
  logic [1:0][7:0]   wb_block;
  logic [1:0][1:0]   bank_outstanding;

  logic          resolve;
  logic          resolve_bit;
  logic [255:0]  history_next;
  logic [7:0]    window_next;

  // Act on each popped marker one cycle later. The first write of a new
  // frame reaches the port two cycles after the pop at the earliest, so a
  // read accepted before the abandon is visible still precedes it.
  // Decode the event as it is registered, so the history shift and the
  // descriptor loads are enabled straight from flip-flops
  logic release_now;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_kind  <= '0;
      resolve     <= 1'b0;
      release_now <= 1'b0;
    end else begin
      event_valid <= marker_pop && !clear;
      event_kind  <= marker_kind[0];
      resolve     <= marker_pop && !clear && marker_kind[0] != MARK_START;
      release_now <= marker_pop && !clear && marker_kind[0] != MARK_START && event_release;
    end
  end

  assign resolve_bit  = event_kind == MARK_COMMIT;
  assign history_next = {resolve_bit, history[255:1]};
  assign window_next  = window_count + 8'(resolve_bit) - 8'(history[128]);

  // status queue
  logic         status_push;
  logic [127:0] status_word;
  logic [127:0] status_head;
  logic         status_empty;
  logic [2:0]   status_level;
  logic [15:0]  status_dropped;
  logic         retire;
  logic         retire_entry;
  logic         retire_due;
  logic         retire_due_entry;

  always_comb begin
    retire_due       = 1'b0;
    retire_due_entry = 1'b0;
    for (int e = 1; e >= 0; e--) begin
      if (desc_valid[e] && &desc_passed[e] && (desc_freed[e] || desc_abandoned[e])) begin
        retire_due       = 1'b1;
        retire_due_entry = 1'(e);
      end
    end
  end

  // Retire a cycle after the condition is seen. The guard skips the
  // cycle in which the descriptor is still valid behind the retire.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      retire       <= 1'b0;
      retire_entry <= 1'b0;
    end else begin
      retire       <= retire_due && !retire && !clear;
      retire_entry <= retire_due_entry;
    end
  end

  always_comb begin
    status_word = '0;
    status_word[31:0]    = desc_block[retire_entry];
    status_word[39:32]   = desc_count[retire_entry];
    status_word[40]      = desc_count[retire_entry] != 8'd128;
    status_word[41]      = desc_abandoned[retire_entry];
    status_word[42]      = desc_kind[retire_entry][0] == 2'd2 && desc_kind[retire_entry][1] == 2'd2;
    status_word[43]      = desc_kind[retire_entry][0] == 2'd1 || desc_kind[retire_entry][1] == 2'd1;
    status_word[44]      = desc_bank[retire_entry];
    status_word[46:45]   = desc_kind[retire_entry][0];
    status_word[79:78]   = desc_kind[retire_entry][1];
    status_word[61:48]   = desc_skipped[retire_entry][0];
    status_word[77:64]   = desc_skipped[retire_entry][1];
    status_word[95:80]   = aborted_since;
    status_word[111:96]  = dropped_since;
    status_word[127:112] = status_dropped;
  end

  assign status_push  = retire && status_level < 3'd4;
  assign status_taken = retire;

  ct_fifo #(.WIDTH(128), .DEPTH(4)) status_fifo (
    .clk, .rst, .clear(1'b0),
    .push(status_push), .push_data(status_word),
    .pop(status_valid && status_ready && status_last), .head(status_head), .empty(status_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .level(status_level), .room()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Send each status as four words, block number first
  logic [1:0] status_word_index;

  assign status_valid = !status_empty;
  assign status_data  = status_head[32 * status_word_index +: 32];
  assign status_first = status_word_index == 2'd0;
  assign status_last  = status_word_index == 2'd3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      status_word_index <= '0;
    else if (status_valid && status_ready)
      status_word_index <= status_word_index + 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      history               <= '0;
      window_count          <= '0;
      release_block         <= '0;
      release_frame         <= 32'(BLOCK_FRAMES - 1);
      last_empty            <= 1'b1;
      blocks_abandoned      <= '0;
      descriptor_collisions <= '0;
      status_dropped        <= '0;
      desc_valid            <= '0;
      desc_abandoned        <= '0;
      desc_freed            <= '0;
      desc_block            <= '0;
      desc_empty            <= '0;
      desc_prev_empty       <= '0;
      desc_bank             <= '0;
      desc_full             <= '0;
      desc_mask             <= '0;
      desc_count            <= '0;
      desc_limit            <= '0;
      desc_passed           <= '0;
      desc_skipped          <= '0;
      desc_kind             <= '0;
      desc_sent             <= '0;
      desc_written          <= '0;
    end else if (clear) begin
      history       <= '0;
      window_count  <= '0;
      release_block <= '0;
      release_frame <= 32'(BLOCK_FRAMES - 1);
      last_empty    <= 1'b1;
      desc_valid    <= '0;
      desc_abandoned <= '0;
      desc_freed    <= '0;
    end else begin
      // The writer never waits. A frame start abandons any block that
      // still holds the slot it is about to fill. A missing frame does the
      // same, so the ring keeps real time and at most two blocks are live.
      if (event_valid) begin
        for (int e = 0; e < 2; e++) begin
          if (desc_valid[e] && !desc_freed[e] && !desc_abandoned[e]
              && event_overrun[e]) begin
            desc_abandoned[e] <= 1'b1;
            blocks_abandoned  <= blocks_abandoned + 1'b1;
          end
        end
      end

      // Record progress from the devices
      for (int d = 0; d < 2; d++) begin
        if (sent_event[d])
          desc_sent[sent_entry[d]][d] <= desc_sent[sent_entry[d]][d] + 1'b1;
        if (passed_event[d]) begin
          desc_passed[passed_entry[d]][d]  <= 1'b1;
          desc_skipped[passed_entry[d]][d] <= passed_skipped[d];
          desc_kind[passed_entry[d]][d]    <= passed_kind[d];
        end
        if (wb_event[d])
          for (int e = 0; e < 2; e++)
            if (desc_valid[e] && desc_block[e][7:0] == wb_block[d])
              desc_written[e][d] <= desc_written[e][d] + 1'b1;
      end

      // Free a block once both lanes have written back every group sent
      for (int e = 0; e < 2; e++)
        if (desc_valid[e] && &desc_passed[e] && !desc_abandoned[e]
            && desc_written[e][0] == desc_sent[e][0]
            && desc_written[e][1] == desc_sent[e][1])
          desc_freed[e] <= 1'b1;

      if (retire) begin
        desc_valid[retire_entry] <= 1'b0;
        if (!status_push)
          status_dropped <= status_dropped + 1'b1;
      end

      // Resolve frames in order and release a block on its last frame
      if (resolve) begin
        history      <= history_next;
        window_count <= window_next;
      end
      if (release_now) begin
        if (desc_valid[release_block[0]] && !(retire && retire_entry == release_block[0]))
          descriptor_collisions <= descriptor_collisions + 1'b1;
        desc_valid[release_block[0]]      <= 1'b1;
        desc_block[release_block[0]]      <= release_block;
        desc_abandoned[release_block[0]]  <= 1'b0;
        desc_freed[release_block[0]]      <= 1'b0;
        desc_empty[release_block[0]]      <= window_next == 0;
        desc_prev_empty[release_block[0]] <= last_empty;
        desc_bank[release_block[0]]       <= param_bank;
        desc_full[release_block[0]]       <= window_next == 8'd128;
        desc_mask[release_block[0]]       <= history_next[255:128];
        desc_count[release_block[0]]      <= window_next;
        desc_limit[release_block[0]]      <= release_frame[15:0] + 16'(RING_FRAMES - BLOCK_FRAMES + 1);
        desc_passed[release_block[0]]     <= '0;
        desc_sent[release_block[0]]       <= '0;
        desc_written[release_block[0]]    <= '0;
        desc_skipped[release_block[0]]    <= '0;
        desc_kind[release_block[0]]       <= '0;
        last_empty    <= window_next == 0;
        release_block <= release_block + 1'b1;
        release_frame <= release_frame + 32'(BLOCK_COMMIT);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Parameter banks in use

  // Hold both banks busy in reset, so that no bank is overwritten before the
  // engine knows which blocks are live.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_busy <= '1;
    end else begin
      for (int b = 0; b < 2; b++)
        bank_busy[b] <= param_bank == 1'(b)
                     || |(desc_valid & (b == 1 ? desc_bank : ~desc_bank))
                     || bank_outstanding[0][b] || bank_outstanding[1][b];
    end
  end

  // ---------------------------------------------------------------------
  // Devices

  logic [1:0]        cmd_valid;
  logic [1:0]        cmd_ready;
  logic [1:0]        cmd_write;
  logic [1:0][23:0]  cmd_addr;
  logic [1:0][31:0]  wr_data;
  logic [1:0]        wr_ready;
  logic [1:0]        rd_valid;
  logic [1:0][31:0]  rd_data;
  logic [1:0]        init_done;
  logic [1:0]        lane_valid;
  logic [1:0]        lane_ready;
  lane_kind_e        lane_kind [2];
  logic [1:0][31:0]  lane_data;
  logic [1:0]        wb_valid;
  logic [1:0]        wb_ready;
  logic [1:0][31:0]  wb_data;
  logic [1:0]        wb_first;
  logic [1:0][15:0]  overrun_discards;
  logic [1:0][15:0]  wb_mismatches;
  logic [1:0][15:0]  wb_torn;
  logic [1:0][15:0]  groups_lost;
  logic              lane_reset;

  // Register the det reset level once more before it reaches both devices
  always_ff @(posedge clk or posedge rst)
    if (rst)
      lane_reset <= 1'b0;
    else
      lane_reset <= lanes_reset;

  assign a_cmd_valid = cmd_valid[0];
  assign a_cmd_write = cmd_write[0];
  assign a_cmd_addr  = cmd_addr[0];
  assign a_wr_data   = wr_data[0];
  assign b_cmd_valid = cmd_valid[1];
  assign b_cmd_write = cmd_write[1];
  assign b_cmd_addr  = cmd_addr[1];
  assign b_wr_data   = wr_data[1];
  assign cmd_ready   = {b_cmd_ready, a_cmd_ready};
  assign wr_ready    = {b_wr_ready, a_wr_ready};
  assign rd_valid    = {b_rd_valid, a_rd_valid};
  assign rd_data     = {b_rd_data, a_rd_data};
  assign init_done   = {b_init_done, a_init_done};

  assign lane0_valid = lane_valid[0];
  assign lane0_kind  = lane_kind[0];
  assign lane0_data  = lane_data[0];
  assign lane1_valid = lane_valid[1];
  assign lane1_kind  = lane_kind[1];
  assign lane1_data  = lane_data[1];
  assign lane_ready  = {lane1_ready, lane0_ready};

  assign wb_valid  = {ctx1_valid, ctx0_valid};
  assign wb_data   = {ctx1_data, ctx0_data};
  assign wb_first  = {ctx1_first, ctx0_first};
  assign ctx0_ready = wb_ready[0];
  assign ctx1_ready = wb_ready[1];

  for (genvar d = 0; d < 2; d++) begin : g_device
    ct_device #(.DEVICE(d), .GROUPS(GROUPS), .TILE_ROWS(TILE_ROWS)) device (
      .clk, .rst, .clear,
      .queue_push(queue_push[d]), .queue_data(queue_data[d]), .queue_level(queue_level[d]),
      .marker_ready(marker_ready[d]), .marker_kind(marker_kind[d]),
      .marker_frame(marker_frame[d]), .marker_pop,
      .desc_valid, .desc_block, .desc_abandoned, .desc_empty, .desc_prev_empty,
      .desc_bank, .desc_full, .desc_mask,
      .sent_event(sent_event[d]), .sent_entry(sent_entry[d]),
      .passed_event(passed_event[d]), .passed_entry(passed_entry[d]),
      .passed_skipped(passed_skipped[d]), .passed_kind(passed_kind[d]),
      .wb_event(wb_event[d]), .wb_block(wb_block[d]),
      .bank_outstanding(bank_outstanding[d]),
      .hold, .lane_reset, .idle(device_idle[d]), .sweeping(device_sweeping[d]),
      .cmd_valid(cmd_valid[d]), .cmd_ready(cmd_ready[d]), .cmd_write(cmd_write[d]),
      .cmd_addr(cmd_addr[d]), .wr_data(wr_data[d]), .wr_ready(wr_ready[d]),
      .rd_valid(rd_valid[d]), .rd_data(rd_data[d]), .init_done(init_done[d]),
      .lane_valid(lane_valid[d]), .lane_ready(lane_ready[d]), .lane_kind(lane_kind[d]),
      .lane_data(lane_data[d]),
      .wb_valid(wb_valid[d]), .wb_ready(wb_ready[d]), .wb_data(wb_data[d]),
      .wb_first(wb_first[d]),
      .overrun_discards(overrun_discards[d]), .wb_mismatches(wb_mismatches[d]),
      .wb_torn(wb_torn[d]), .groups_lost(groups_lost[d])
    );
  end

  // ---------------------------------------------------------------------
  // Register bus

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lb_ack   <= 1'b0;
      lb_rdata <= '0;
    end else begin
      lb_ack   <= lb_req;
      lb_rdata <= '0;
      if (lb_req && !lb_we) begin
        casez (lb_addr)
          16'h0000: lb_rdata <= {26'd0, start_pending, sweeping, period_known, in_frame,
                                 desc_valid[1], desc_valid[0]};
          16'h0001: lb_rdata <= next_frame;
          16'h0002: lb_rdata <= release_block;
          16'h0003: lb_rdata <= 32'(period);
          16'h0004: lb_rdata <= frames_committed;
          16'h0005: lb_rdata <= frames_missing;
          16'h0006: lb_rdata <= frames_aborted;
          16'h0007: lb_rdata <= words_dropped;
          16'h0008: lb_rdata <= blocks_abandoned;
          16'h0009: lb_rdata <= {overrun_discards[1], overrun_discards[0]};
          16'h000A: lb_rdata <= {wb_mismatches[1], wb_mismatches[0]};
          16'h000B: lb_rdata <= {wb_torn[1], wb_torn[0]};
          16'h000C: lb_rdata <= {status_dropped, descriptor_collisions};
          16'h000D: lb_rdata <= {groups_lost[1], groups_lost[0]};
          16'h001?: lb_rdata <= (lb_addr[3] == 1'b0)
                               ? history[32 * lb_addr[2:0] +: 32] : 32'd0;
          default:  lb_rdata <= 32'd0;
        endcase
      end
    end
  end

endmodule
