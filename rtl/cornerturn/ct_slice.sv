// Corner-turn device slice
module ct_slice
  import pc_pkg::*;
#(
  parameter int DEVICE = 0,
  parameter int COLS   = SENSOR_COLS,
  parameter int ROWS   = SENSOR_ROWS
) (
  input  logic        clk,
  input  logic        rst,

  // pixel queue
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [33:0] pix_data,

  // frame numbers from the planner
  input  logic        number_valid,
  output logic        number_ready,
  input  logic [31:0] number_data,

  // group commands from the planner
  input  logic        command_valid,
  output logic        command_ready,
  // Bit 32 of a command word is spare.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0] command_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // events to the planner
  output logic        event_valid,
  input  logic        event_ready,
  output logic [35:0] event_data,

  input  logic        run_enable,
  input  logic        lanes_reset,

  // SDRAM controller port
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  output logic [31:0] wr_data,
  input  logic        wr_ready,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        init_done,

  // lane input stream
  output logic        lane_valid,
  input  logic        lane_ready,
  output lane_kind_e  lane_kind,
  output logic [31:0] lane_data,

  // context write-back stream
  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [31:0] ctx_data,
  input  logic        ctx_first
);

  localparam int HALF_WORDS  = COLS * ROWS / 4;
  localparam int DEV_COLUMNS = COLS * ROWS / 64;
  localparam int TILE_ROWS   = (DEV_COLUMNS + 3) / 4;
  localparam int CTX_ROW     = 8 * TILE_ROWS;
  localparam int WORD_W      = $clog2(HALF_WORDS + 1);
  localparam int BUF_WORDS   = 2048;
  localparam int GROUP_WORDS = LANE_HEADER_WORDS + LANE_CONTEXT_WORDS + LANE_SAMPLE_WORDS;

  localparam logic [1:0] MARK_DATA   = 2'd0;
  localparam logic [1:0] MARK_FRAME  = 2'd1;
  localparam logic [1:0] MARK_COMMIT = 2'd2;
  localparam logic [1:0] MARK_CUT    = 2'd3;

  localparam logic [3:0] EV_START      = 4'd1;
  localparam logic [3:0] EV_COMMIT     = 4'd2;
  localparam logic [3:0] EV_CUT        = 4'd3;
  localparam logic [3:0] EV_SENT       = 4'd4;
  localparam logic [3:0] EV_DROPPED    = 4'd5;
  localparam logic [3:0] EV_WRITTEN    = 4'd6;
  localparam logic [3:0] EV_TORN       = 4'd7;
  localparam logic [3:0] EV_LOST       = 4'd8;
  localparam logic [3:0] EV_UNMATCHED  = 4'd9;
  localparam logic [3:0] EV_WORDS_LOST = 4'd10;

  localparam logic [1:0] SRC_PIXEL = 2'd0;
  localparam logic [1:0] SRC_WB    = 2'd1;
  localparam logic [1:0] SRC_READ  = 2'd2;

  // ---------------------------------------------------------------------
  // Address helpers

  function automatic logic [12:0] tile_base(input logic [2:0] tile);
    logic [12:0] base;
    base = '0;
    for (int t = 0; t < 8; t++)
      if (tile == 3'(t))
        base = 13'(t * TILE_ROWS);
    return base;
  endfunction

  // Context word 64 g + 8 b sits at bank g[4:3], row CTX_ROW + g / 32 and
  // column {g[2:0], b, 000}, so only the row needs an adder.
  function automatic logic [23:0] context_address(input logic [4:0] group,
                                                  input logic [12:0] row,
                                                  input logic [2:0] burst);
    return {group[4:3], row, group[2:0], burst, 3'b000};
  endfunction

  function automatic logic [17:0] first_well(input logic [12:0] group);
    return {group[12:1], 1'(DEVICE), group[0], 4'b0000};
  endfunction

  // ---------------------------------------------------------------------
  // Event slots. Each source holds one event until the queue takes it,
  // and waits while its slot is full. The slots drain in a fixed order,
  // group results ahead of the write-back and det-reset results that
  // follow them.

  localparam int SLOTS = 7;
  localparam int SLOT_START     = 0;
  localparam int SLOT_DONE      = 1;
  localparam int SLOT_GROUP     = 2;
  localparam int SLOT_LOST      = 3;
  localparam int SLOT_WB        = 4;
  localparam int SLOT_UNMATCHED = 5;
  localparam int SLOT_WORDS     = 6;

  logic [SLOTS-1:0]       slot_full;
  logic [SLOTS-1:0][35:0] slot_event;
  logic [SLOTS-1:0]       slot_post;
  logic [SLOTS-1:0][35:0] slot_new;
  logic [SLOTS-1:0]       slot_pick;
  logic [SLOTS-1:0]       slot_take;
  logic [SLOTS-1:0]       slot_left;
  logic                   event_load;

  // Pick the next slot a cycle ahead, lowest first, so the queue's word is
  // loaded through an AND-OR of registered selects
  assign event_load = |slot_pick && (!event_valid || event_ready);
  assign slot_take  = event_load ? slot_pick : '0;
  assign slot_left  = slot_full & ~slot_take;

  // Pick the lowest full slot, with and without the one taken now
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] slots);
    logic [SLOTS-1:0] pick;
    pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slots[s])
        pick = SLOTS'(1) << s;
    return pick;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_full   <= '0;
      slot_pick   <= '0;
      event_valid <= 1'b0;
    end else begin
      slot_full <= slot_left | slot_post;
      slot_pick <= event_load ? lowest(slot_full & ~slot_pick) : lowest(slot_full);
      if (!event_valid || event_ready)
        event_valid <= |slot_pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      if (slot_post[s])
        slot_event[s] <= slot_new[s];
    if (event_load) begin
      event_data <= '0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_pick[s])
          event_data <= slot_event[s];
    end
  end

  // ---------------------------------------------------------------------
  // Pixel intake

  // Take the pixel queue through a two-word ring, so its ready is a register
  logic [1:0]  skid_count;
  logic        skid_write;
  logic        skid_read;
  logic [33:0] skid_word [2];
  logic        skid_push;
  logic [1:0]  skid_next;
  logic        beat;
  logic        in_valid;
  pix_tag_e    in_tag;
  logic [31:0] in_data;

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
      pix_ready  <= skid_next != 2'd2;
      if (skid_push)
        skid_write <= !skid_write;
      if (beat)
        skid_read <= !skid_read;
    end
  end

  always_ff @(posedge clk)
    if (skid_push)
      skid_word[skid_write] <= pix_data;

  logic              run_on;
  logic              frame_open;
  logic              number_wait;
  logic [31:0]       frame;
  logic [WORD_W-1:0] word;
  logic              frame_full;
  logic [2:0]        pad_left;
  logic              mark_due;
  logic              mark_cut;
  logic              room;
  logic [9:0]        queue_level;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_on <= 1'b0;
      room   <= 1'b0;
    end else begin
      run_on <= run_enable;
      room   <= queue_level <= 10'd504;
    end

  // The intake decides a step in one cycle and carries it out in the next,
  // so every wide enable comes from a register. It takes at most one word
  // every second cycle, 66 M words/s against the 37.5 M of a busy line.
  typedef enum logic [2:0] {
    STEP_NONE, STEP_PUSH, STEP_NUMBER, STEP_CUT, STEP_LOSE, STEP_START, STEP_END
  } step_e;

  step_e       step;
  logic        step_push;
  logic [33:0] step_word;
  logic        step_mark;
  logic [10:0] step_sequence;
  logic [15:0] split_lost;

  logic        decide;
  step_e       choice;
  logic        choice_push;
  logic [33:0] choice_word;
  logic        intake_busy;
  logic        post_start;
  logic        post_mark;
  logic        post_words;

  assign decide      = step == STEP_NONE;
  assign intake_busy = !room || pad_left != 0 || mark_due || number_wait;

  // Choose padding, the done marker, the frame marker, or a step for the
  // word at the head of the ring
  always_comb begin
    beat        = 1'b0;
    choice      = STEP_NONE;
    choice_push = 1'b0;
    choice_word = {MARK_DATA, in_data};
    if (!decide) begin
      choice = STEP_NONE;
    end else if (room && pad_left != 0) begin
      choice      = STEP_PUSH;
      choice_push = 1'b1;
      choice_word = '0;
    end else if (room && mark_due) begin
      choice      = STEP_PUSH;
      choice_push = 1'b1;
      choice_word = {mark_cut ? MARK_CUT : MARK_COMMIT, frame};
    end else if (room && number_wait && number_valid) begin
      choice      = STEP_NUMBER;
      choice_push = 1'b1;
      choice_word = {MARK_FRAME, number_data};
    end else if (in_valid && !intake_busy) begin
      if (!run_on) begin
        choice = frame_open ? STEP_CUT : STEP_LOSE;
        beat   = !frame_open;
      end else begin
        case (in_tag)
          PIX_FRAME_START: begin
            if (frame_open) begin
              choice = STEP_CUT;
            end else if (!slot_full[SLOT_START]) begin
              choice = STEP_START;
              beat   = 1'b1;
            end
          end
          PIX_SAMPLES: begin
            beat = !(frame_open && frame_full);
            if (!frame_open) begin
              choice = STEP_LOSE;
            end else if (frame_full) begin
              choice = STEP_CUT;
            end else begin
              choice      = STEP_PUSH;
              choice_push = 1'b1;
            end
          end
          PIX_FRAME_END: begin
            beat   = 1'b1;
            choice = !frame_open ? STEP_NONE : frame_full ? STEP_END : STEP_CUT;
          end
          default: begin
            beat   = 1'b1;
            choice = frame_open ? STEP_CUT : STEP_NONE;
          end
        endcase
      end
    end
  end

  assign number_ready = decide && room && pad_left == 0 && !mark_due && number_wait;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step      <= STEP_NONE;
      step_push <= 1'b0;
      step_mark <= 1'b0;
    end else begin
      step      <= choice;
      step_push <= choice_push;
      step_mark <= decide && room && pad_left == 0 && mark_due;
    end
  end

  always_ff @(posedge clk) begin
    step_word     <= choice_word;
    step_sequence <= in_data[10:0];
  end

  // Take the split's count of dropped samples from each marker it sends
  always_ff @(posedge clk or posedge rst)
    if (rst)
      split_lost <= '0;
    else
      split_lost <= beat && in_tag != PIX_SAMPLES ? in_data[31:16] : 16'd0;

  assign post_start = step == STEP_START;
  assign post_mark  = step_mark;

  // Count dropped words and report them after the next start or done
  // marker. The report is the difference from the last one, so the counter
  // itself does not wait for the report.
  logic        words_due;
  logic        words_pending;
  logic        lost_word;
  logic [23:0] words_total;
  logic [23:0] words_reported;
  logic [23:0] words_since;
  logic [15:0] words_lost;

  assign lost_word   = step == STEP_LOSE;
  assign post_words  = words_due && words_pending && !slot_full[SLOT_WORDS];
  assign words_since = words_total - words_reported;
  assign words_lost  = |words_since[23:16] ? '1 : words_since[15:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      words_due      <= 1'b0;
      words_pending  <= 1'b0;
      words_total    <= '0;
      words_reported <= '0;
    end else begin
      if (post_start || post_mark)
        words_due <= 1'b1;
      else if (post_words || !words_pending)
        words_due <= 1'b0;
      words_total <= words_total + 24'(split_lost) + 24'(lost_word);
      if (post_words)
        words_reported <= words_total;
      if (lost_word || split_lost != 0)
        words_pending <= 1'b1;
      else if (post_words)
        words_pending <= 1'b0;
    end
  end

  // Carry out the step
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_open  <= 1'b0;
      number_wait <= 1'b0;
      frame       <= '0;
      word        <= '0;
      frame_full  <= 1'b0;
      pad_left    <= '0;
      mark_due    <= 1'b0;
      mark_cut    <= 1'b0;
    end else begin
      if (step_push && pad_left != 0)
        pad_left <= pad_left - 1'b1;
      if (step_mark)
        mark_due <= 1'b0;

      case (step)
        STEP_NUMBER: begin
          number_wait <= 1'b0;
          frame_open  <= 1'b1;
          frame       <= step_word[31:0];
          word        <= '0;
          frame_full  <= 1'b0;
        end
        STEP_START: number_wait <= 1'b1;
        STEP_PUSH: begin
          if (frame_open && pad_left == 0 && !step_mark) begin
            word       <= word + 1'b1;
            frame_full <= word == WORD_W'(HALF_WORDS - 1);
          end
        end
        STEP_END: begin
          frame_open <= 1'b0;
          mark_due   <= 1'b1;
          mark_cut   <= 1'b0;
        end
        // Pad the burst in progress, so a marker follows whole bursts
        STEP_CUT: begin
          frame_open <= 1'b0;
          pad_left   <= 3'(4'd8 - 4'(word[2:0]));
          mark_due   <= 1'b1;
          mark_cut   <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Write queue

  logic [33:0] queue_head;
  logic        queue_empty;
  logic        queue_pop;

  ct_fifo #(.WIDTH(34), .DEPTH(512)) write_queue (
    .clk, .rst, .clear(1'b0),
    .push(step_push), .push_data(step_word),
    .pop(queue_pop), .head(queue_head), .empty(queue_empty),
    .level(queue_level), .room()
  );

  // A pixel burst b of a frame goes to bank b[2:1], row tile_base + b / 8
  // and column {slot[4:0], b[0], 000}. The row is counted, not added.
  logic [4:0]  write_slot;
  logic [2:0]  write_burst;
  logic [12:0] write_row;

  // The written frame W, low half. Live blocks are never more than a few
  // hundred frames from the writer, so 16 bits decide the overwrite test.
  logic [15:0] written;

  // ---------------------------------------------------------------------
  // Command register and write data phase

  logic        cmd_loaded;
  logic [1:0]  cmd_source;
  logic [10:0] cmd_buffer;
  logic        accept;
  logic        accepted;
  logic        load;
  logic [3:0]  data_left;
  logic [1:0]  data_source;
  logic        data_busy;
  logic        data_last_burst;
  logic [3:0]  fill_left;
  logic        wb_done;
  logic        wb_retire;
  logic        wb_move;
  logic [23:0] wb_address;
  logic        marker_pop;
  logic        marker_at_head;

  // cmd_ready drives only the command register and the data count. The
  // rest of an accept is booked a cycle later from accepted, while
  // cmd_source and cmd_buffer still hold the accepted command.
  assign accept    = cmd_loaded && cmd_ready;
  // Keep the zero tests of the two counts in flags beside them
  logic data_idle;
  logic filling;

  assign data_busy = !data_idle || (cmd_loaded && cmd_write) || filling;
  assign load      = init_done && !cmd_loaded && data_idle && !wb_done;
  assign cmd_valid = cmd_loaded;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      accepted <= 1'b0;
    else
      accepted <= accept;

  // Pop a marker once every burst ahead of it has been issued. A done
  // marker waits for its event slot. The test is registered: nothing else
  // pops the queue while a marker is at its head, and only the pop itself
  // fills the slot.
  assign marker_at_head = !queue_empty && queue_head[33:32] != MARK_DATA;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      marker_pop <= 1'b0;
    else
      marker_pop <= marker_at_head && !data_busy && !marker_pop
                 && (queue_head[33:32] == MARK_FRAME || !slot_full[SLOT_DONE]);

  // ---------------------------------------------------------------------
  // Command intake

  // The next command is held in eight words until the executor starts it
  logic [31:0] held [8];
  logic [2:0]  held_index;
  logic        held_full;
  logic        held_release;

  assign command_ready = !held_full;

  always_ff @(posedge clk)
    if (command_valid && command_ready)
      held[command_data[33] ? 3'd0 : held_index] <= command_data[31:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_index <= '0;
      held_full  <= 1'b0;
    end else begin
      if (command_valid && command_ready) begin
        held_index <= command_data[33] ? 3'd1 : held_index + 1'b1;
        held_full  <= !command_data[33] && held_index == 3'd7;
      end
      if (held_release)
        held_full <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Context write-back input

  logic [31:0] wb_fifo_head;
  logic        wb_fifo_empty;
  logic        wb_fifo_room;
  logic        wb_fifo_push;
  logic [31:0] wb_fifo_data;
  logic        wb_fifo_pop;
  logic        wb_stage_push;
  logic [31:0] wb_stage_data;

  // The room flag of the FIFO keeps two words in reserve, which covers the
  // word in this stage
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wb_stage_push <= 1'b0;
      wb_stage_data <= '0;
    end else begin
      wb_stage_push <= wb_fifo_push;
      wb_stage_data <= wb_fifo_data;
    end
  end

  ct_fifo #(.WIDTH(32), .DEPTH(16)) wb_fifo (
    .clk, .rst, .clear(1'b0),
    .push(wb_stage_push), .push_data(wb_stage_data),
    .pop(wb_fifo_pop), .head(wb_fifo_head), .empty(wb_fifo_empty),
    .level(), .room(wb_fifo_room)
  );

  // groups written back, in order, with the write side's own burst count
  logic [12:0] wb_group_queue [4];
  logic [12:0] wb_group_row [4];
  logic [17:0] wb_group_tag [4];
  logic [3:0]  wb_group_good;
  logic [1:0]  wb_head;
  logic [1:0]  wb_tail;
  logic [2:0]  wb_queue_count;
  logic [2:0]  wb_burst;

  // groups passed to the lane and awaiting their write-back
  logic [12:0] sent_group [8];
  logic [12:0] sent_row [8];
  logic [7:0]  sent_block [8];
  logic [17:0] sent_tag [8];
  logic [3:0]  sent_count;
  logic [2:0]  sent_read;
  logic [2:0]  sent_write;
  logic        sent_now;

  // sent entries still to be dropped after a det reset
  logic        lane_reset_in;
  logic        lane_reset;
  /* verilator lint_off PROCASSINIT */
  logic        lane_reset_out = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [5:0]  reset_stage;
  logic        skip_now;
  logic        walk_armed;
  logic [3:0]  lost_left;
  logic        walk_step;
  logic        walk_all;
  logic        wb_matched;
  logic        resync;

  // ---------------------------------------------------------------------
  // Lane buffer

  logic        buffer_write;
  logic [10:0] buffer_write_addr;
  logic [31:0] buffer_write_data;
  logic [8:0]  reserve_burst;
  logic [8:0]  commit_burst;
  logic [11:0] read_ptr;
  logic [31:0] out_ram;

  // Keep each byte lane in one block RAM of 2048 x 9, so the read data
  // reaches a register without a multiplexer between RAMs
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic [7:0] bytes [BUF_WORDS];

    always_ff @(posedge clk)
      if (buffer_write)
        bytes[buffer_write_addr] <= buffer_write_data[8 * b +: 8];

    always_ff @(posedge clk)
      out_ram[8 * b +: 8] <= bytes[read_ptr[10:0]];
  end

  // read data landing order
  logic [10:0] land_addr [32];
  logic [4:0]  land_read;
  logic [4:0]  land_write;
  logic [5:0]  land_count;
  logic [2:0]  land_word;
  logic        land_room;

  // ---------------------------------------------------------------------
  // Group executor

  logic        in_idle;
  logic        in_header;
  logic        in_issue;
  logic        in_drain;
  logic        in_check;
  logic [2:0]  header_index;
  logic [7:0]  header_hot;
  logic [7:0]  item;
  logic        item_frames;
  logic        item_end;
  logic [2:0]  zero_word;
  logic        context_read;
  logic        frames_read;
  logic [95:0] frame_mask;
  logic [31:0] frame_bits;
  logic [7:0]  item_slot;
  logic [12:0] group;
  logic [12:0] group_row;
  logic [12:0] tile_row;
  logic [12:0] group_base;
  logic [7:0]  group_block;
  logic [17:0] group_tag_word;
  logic [15:0] limit;
  logic        overrun;
  logic        group_post;
  logic        group_drop;
  logic        item_read;
  logic        read_fill;
  logic        zero_live;
  logic        zero_done;
  logic        step_read;
  logic        step_zero;
  logic        item_step;
  logic        header_advance;
  logic        group_start_now;
  logic        rd_write;
  logic        drained;
  logic        start_ok;
  logic        idle_settled;
  logic [31:0] held_word;

  // read command prepared ahead of the arbiter
  logic        read_slot_valid;
  logic [23:0] read_slot_addr;
  logic [10:0] read_slot_buffer;
  logic        read_granted;

  // Decide an item in one cycle and step it in the next, so the item
  // registers are enabled from flops. Reads are issued at most every
  // second cycle anyway, and the step cycle writes no zero word.
  assign held_word       = held[header_index];
  assign item_read       = item_frames ? frame_bits[0] : context_read;
  assign read_fill       = in_issue && !item_step && item_read && !item_end && !read_slot_valid
                         && land_room;
  assign zero_live       = in_issue && !item_step && !item_read && !item_end;
  assign zero_done       = zero_live && !rd_write && zero_word == 3'd7;
  assign item_step       = step_read || step_zero;
  assign header_advance  = in_header && !rd_write;
  assign group_start_now = in_idle && held_full && start_ok && idle_settled;
  assign drained         = land_count == 0 && !cmd_loaded && !accepted;

  // Register the read return before it reaches the buffer
  logic [31:0] rd_word;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_write <= 1'b0;
    else
      rd_write <= rd_valid;

  always_ff @(posedge clk)
    rd_word <= rd_data;

  // Register the start condition. It opens only while the executor idles,
  // so a value one cycle old is safe once the idle state has settled.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_ok     <= 1'b0;
      idle_settled <= 1'b0;
      overrun      <= 1'b0;
    end else begin
      start_ok     <= (12'(BUF_WORDS) - ({reserve_burst, 3'b000} - read_ptr)) >= 12'(GROUP_WORDS)
                   && sent_count < 4'd8;
      idle_settled <= in_idle && !group_start_now;
      overrun      <= $signed(16'(written - limit)) >= 16'sd0;
    end
  end

  assign held_release = header_advance && header_hot[7];
  assign group_post   = in_check && !slot_full[SLOT_GROUP];
  assign group_drop   = frames_read && overrun;
  assign sent_now     = group_post && !group_drop;

  // Phases
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_idle      <= 1'b1;
      in_header    <= 1'b0;
      in_issue     <= 1'b0;
      in_drain     <= 1'b0;
      in_check     <= 1'b0;
      header_index <= '0;
      header_hot   <= '0;
      step_read    <= 1'b0;
      step_zero    <= 1'b0;
      zero_word    <= '0;
    end else begin
      step_read <= read_fill;
      step_zero <= zero_done;
      if (zero_live && !rd_write)
        zero_word <= zero_word + 1'b1;

      if (group_start_now) begin
        in_idle      <= 1'b0;
        in_header    <= 1'b1;
        header_index <= '0;
        header_hot   <= 8'b0000_0001;
      end
      if (header_advance) begin
        header_index <= header_index + 1'b1;
        header_hot   <= {header_hot[6:0], 1'b0};
        if (header_hot[7]) begin
          in_header <= 1'b0;
          in_issue  <= 1'b1;
        end
      end
      if (in_issue && item_end && !item_step && !read_slot_valid) begin
        in_issue <= 1'b0;
        in_drain <= 1'b1;
      end

      // Wait for the last read to land, and a cycle more for the overrun
      // flag to see the written frame of that moment
      if (in_drain && drained) begin
        in_drain <= 1'b0;
        in_check <= 1'b1;
      end
      if (group_post) begin
        in_check <= 1'b0;
        in_idle  <= 1'b1;
      end
    end
  end

  // Take the fields of the command while its header is copied
  always_ff @(posedge clk) begin
    if (in_header && header_hot[0])
      group_block <= held_word[7:0];
    if (in_header && header_hot[1]) begin
      context_read       <= held_word[HDR_CTX_VALID];
      group_tag_word[17] <= held_word[HDR_PARAM_BANK];
    end
    if (in_header && header_hot[3])
      frame_mask[31:0] <= held_word;
    if (in_header && header_hot[4])
      frame_mask[63:32] <= held_word;
    if (in_header && header_hot[5])
      frame_mask[95:64] <= held_word;
    if (in_header && header_hot[6]) begin
      group                <= held_word[12:0];
      group_tag_word[16:0] <= {held_word[24:21], held_word[12:0]};
      group_row            <= 13'(CTX_ROW) + 13'(held_word[12:5]);
      group_base           <= 13'(held_word[12:3]);
    end
    if (in_header && header_hot[7])
      limit <= held_word[15:0];
  end

  // Items: 8 context bursts, then one burst per frame of the block
  always_ff @(posedge clk) begin
    if (in_header && header_hot[2])
      frame_bits <= held_word;
    if (in_header && header_hot[6])
      item_slot <= held_word[20:13];
    if (in_header && header_hot[7]) begin
      tile_row    <= tile_base(item_slot[7:5]) + group_base;
      item        <= '0;
      item_end    <= 1'b0;
      item_frames <= 1'b0;
    end

    if (item_step) begin
      item        <= item + 1'b1;
      item_end    <= item == 8'd135;
      item_frames <= item_frames || item == 8'd7;
      if (item_frames) begin
        // Shift a 32-frame window of the mask, to keep the load on this
        // enable small, and reload it from the next word.
        if (item[4:0] != 5'd7)
          frame_bits <= frame_bits >> 1;
        else if (item[6:5] == 2'd1)
          frame_bits <= frame_mask[31:0];
        else if (item[6:5] == 2'd2)
          frame_bits <= frame_mask[63:32];
        else
          frame_bits <= frame_mask[95:64];
        item_slot <= item_slot + 1'b1;
        if (item_slot[4:0] == 5'd31)
          tile_row <= (item_slot[7:5] == 3'd7) ? group_base : tile_row + 13'(TILE_ROWS);
      end
    end
  end

  // Fill the read slot in the step cycle, from the item before the step
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_slot_valid <= 1'b0;
      frames_read     <= 1'b0;
    end else begin
      if (read_granted)
        read_slot_valid <= 1'b0;
      if (step_read)
        read_slot_valid <= 1'b1;
      if (in_header)
        frames_read <= 1'b0;
      else if (step_read && item_frames)
        frames_read <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_read) begin
      read_slot_buffer <= {reserve_burst[7:0], 3'b000};
      if (!item_frames)
        read_slot_addr <= context_address(group[4:0], group_row, item[2:0]);
      else
        read_slot_addr <= {group[2:1], tile_row, item_slot[4:0], group[0], 3'b000};
    end
  end

  // Buffer positions: the header and each item take a burst, and a drop
  // gives the group's bursts back
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reserve_burst <= '0;
      commit_burst  <= '0;
    end else begin
      if (held_release || item_step)
        reserve_burst <= reserve_burst + 1'b1;
      if (group_post) begin
        if (group_drop)
          reserve_burst <= commit_burst;
        else
          commit_burst <= reserve_burst;
      end
    end
  end

  // Write the header, zeros and landing read data into the buffer through
  // a register stage. Landing data has the port first.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      buffer_write <= 1'b0;
    else
      buffer_write <= rd_write || in_header || zero_live;

  always_ff @(posedge clk) begin
    if (rd_write) begin
      buffer_write_addr <= {land_addr[land_read][10:3], land_word};
      buffer_write_data <= rd_word;
    end else if (in_header) begin
      buffer_write_addr <= {reserve_burst[7:0], header_index};
      buffer_write_data <= header_index < 3'd6 ? held_word : '0;
    end else begin
      buffer_write_addr <= {reserve_burst[7:0], zero_word};
      buffer_write_data <= '0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      land_read  <= '0;
      land_write <= '0;
      land_count <= '0;
      land_room  <= 1'b1;
      land_word  <= '0;
    end else begin
      if (accepted && cmd_source == SRC_READ)
        land_write <= land_write + 1'b1;
      if (rd_write) begin
        land_word <= land_word + 1'b1;
        if (land_word == 3'd7)
          land_read <= land_read + 1'b1;
      end
      land_count <= land_count + 6'(accepted && cmd_source == SRC_READ)
                               - 6'(rd_write && land_word == 3'd7);
      land_room  <= land_count < 6'd23;
    end
  end

  always_ff @(posedge clk)
    if (accepted && cmd_source == SRC_READ)
      land_addr[land_write] <= cmd_buffer;


  // ---------------------------------------------------------------------
  // Arbiter: pixel writes, then context write-back, then reads

  logic       pixel_wants;
  logic       pixel_burst;
  logic       burst_in;
  logic       wb_wants;
  logic [2:0] queue_words;
  logic [6:0] queue_bursts;
  logic [2:0] wb_words;
  logic [1:0] wb_bursts;

  assign pixel_wants  = !queue_empty && queue_head[33:32] == MARK_DATA && pixel_burst;
  logic       wb_burst_in;
  logic [2:0] wb_after_push;

  // Keep the write-back test in a flag as well. The head moves on a retire,
  // and no write-back burst is loaded in the cycle after one.
  assign wb_burst_in     = wb_stage_push && wb_words == 3'd7;
  assign wb_after_push   = 3'(wb_bursts) + 3'(wb_burst_in);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      wb_wants <= 1'b0;
    else
      wb_wants <= (wb_queue_count != 0 || wb_move) && !wb_retire
               && ((load && !pixel_wants && wb_wants) ? wb_after_push >= 3'd2 : wb_after_push != 0);

  // Build the next write-back address a cycle ahead. The head moves only on
  // a retire, and no write-back burst is loaded in the cycle after one.
  always_ff @(posedge clk)
    wb_address <= context_address(wb_group_queue[wb_head][4:0], wb_group_row[wb_head], wb_burst);
  assign read_granted = load && !pixel_wants && !wb_wants && read_slot_valid;

  // Count whole bursts as they are pushed, and take one off at each load.
  // Both queues hold whole bursts ahead of every marker and write-back end,
  // so the head's burst is complete exactly when the count is not zero. The
  // test is kept in a flag, with the load choosing between the two outcomes
  // at the end.
  assign burst_in          = step_push && step_word[33:32] == MARK_DATA && queue_words == 3'd7;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pixel_burst <= 1'b0;
    else
      pixel_burst <= (load && pixel_wants) ? queue_bursts > 7'd1 || (queue_bursts == 7'd1 && burst_in)
                                           : queue_bursts != 0 || burst_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_words  <= '0;
      queue_bursts <= '0;
      wb_words     <= '0;
      wb_bursts    <= '0;
    end else begin
      if (step_push && step_word[33:32] == MARK_DATA)
        queue_words <= queue_words + 1'b1;
      queue_bursts <= queue_bursts
                    + 7'(step_push && step_word[33:32] == MARK_DATA && queue_words == 3'd7)
                    - 7'(load && pixel_wants);
      if (wb_stage_push)
        wb_words <= wb_words + 1'b1;
      wb_bursts <= wb_bursts + 2'(wb_burst_in) - 2'(load && !pixel_wants && wb_wants);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd_loaded      <= 1'b0;
      cmd_write       <= 1'b0;
      cmd_addr        <= '0;
      cmd_source      <= SRC_READ;
      cmd_buffer      <= '0;
      data_left       <= '0;
      data_source     <= SRC_PIXEL;
      data_last_burst <= 1'b0;
      write_slot      <= '0;
      write_burst     <= '0;
      write_row       <= '0;
      written         <= '0;
      data_idle       <= 1'b1;
    end else begin
      if (accept)
        cmd_loaded <= 1'b0;
      // Follow the arbiter's choice while the register is empty, so a load
      // only sets cmd_loaded and the data phase
      if (!cmd_loaded) begin
        cmd_write  <= pixel_wants || wb_wants;
        cmd_source <= pixel_wants ? SRC_PIXEL : wb_wants ? SRC_WB : SRC_READ;
        cmd_buffer <= read_slot_buffer;
        cmd_addr   <= pixel_wants ? {write_burst[2:1], write_row, write_slot, write_burst[0], 3'b000}
                    : wb_wants    ? wb_address : read_slot_addr;
      end

      if (load) begin
        if (pixel_wants) begin
          cmd_loaded  <= 1'b1;
          data_source <= SRC_PIXEL;
          write_burst <= write_burst + 1'b1;
          if (write_burst == 3'd7)
            write_row <= write_row + 1'b1;
        end else if (wb_wants) begin
          cmd_loaded      <= 1'b1;
          data_source     <= SRC_WB;
          data_last_burst <= wb_burst == 3'd7;
        end else if (read_slot_valid) begin
          cmd_loaded <= 1'b1;
        end
      end

      // Start a frame at its marker
      if (marker_pop && queue_head[33:32] == MARK_FRAME) begin
        written     <= queue_head[15:0];
        write_slot  <= queue_head[4:0];
        write_burst <= '0;
        write_row   <= tile_base(queue_head[7:5]);
      end

      if (accept && cmd_write) begin
        data_left <= 4'd8;
        data_idle <= 1'b0;
      end else if (!data_idle && wr_ready) begin
        data_left <= data_left - 1'b1;
        data_idle <= data_left == 4'd1;
      end
    end
  end

  // Stage each write burst as soon as its command is loaded, so that
  // wr_ready moves only the stage's read pointer. The whole burst is in its
  // FIFO when the command is loaded, so the stage stays ahead of the pulls,
  // which start two cycles after the load at the earliest.
  logic [31:0] stage [8];
  logic [2:0]  stage_write;
  logic [2:0]  stage_read;
  logic        fill_take;

  logic fill_pixel;
  logic fill_wb;

  assign fill_take = (fill_pixel && !queue_empty) || (fill_wb && !wb_fifo_empty);

  always_ff @(posedge clk)
    if (fill_take)
      stage[stage_write] <= fill_pixel ? queue_head[31:0] : wb_fifo_head;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_left   <= '0;
      filling     <= 1'b0;
      fill_pixel  <= 1'b0;
      fill_wb     <= 1'b0;
      stage_write <= '0;
      stage_read  <= '0;
    end else begin
      if (load && (pixel_wants || wb_wants)) begin
        fill_left  <= 4'd8;
        filling    <= 1'b1;
        fill_pixel <= pixel_wants;
        fill_wb    <= !pixel_wants;
      end else if (fill_take) begin
        fill_left <= fill_left - 1'b1;
        if (fill_left == 4'd1) begin
          filling    <= 1'b0;
          fill_pixel <= 1'b0;
          fill_wb    <= 1'b0;
        end
      end
      if (fill_take)
        stage_write <= stage_write + 1'b1;
      if (!data_idle && wr_ready)
        stage_read <= stage_read + 1'b1;
    end
  end

  assign wr_data     = stage[stage_read];
  assign queue_pop   = (fill_pixel && !queue_empty) || marker_pop;
  assign wb_fifo_pop = fill_wb && !wb_fifo_empty;

  // ---------------------------------------------------------------------
  // Write-back intake and bookkeeping

  logic        wb_match;
  logic [6:0]  wb_index;
  logic        wb_padding;
  logic [17:0] wb_expect_well;
  logic [7:0]  wb_expect_block;
  logic        wb_last_data;
  logic [15:0] wb_first_word;
  logic        unmatched_post;
  logic [15:0] unmatched_word;

  // Register what the next write-back must carry. The sent list moves only
  // on word 1 of a write-back, 64 words before the next word 0.
  always_ff @(posedge clk) begin
    wb_expect_well  <= first_well(sent_group[sent_read]);
    wb_expect_block <= sent_block[sent_read];
  end

  // Take the write-back port through a two-word ring, so its ready is a
  // register. Each word is compared with the expected well and block on
  // its way in.
  logic [1:0]  wb_skid_count;
  logic        wb_skid_write;
  logic        wb_skid_read;
  logic [31:0] wb_skid_data [2];
  logic [1:0]  wb_skid_first;
  logic [1:0]  wb_skid_well_ok;
  logic [1:0]  wb_skid_block_ok;
  logic        wb_in_valid;
  logic        wb_take;
  logic [31:0] wb_in_data;
  logic        wb_in_first;
  logic        wb_in_well_ok;
  logic        wb_in_block_ok;

  assign wb_in_valid    = wb_skid_count != 0;
  assign wb_in_data     = wb_skid_data[wb_skid_read];
  assign wb_in_first    = wb_skid_first[wb_skid_read];
  assign wb_in_well_ok  = wb_skid_well_ok[wb_skid_read];
  assign wb_in_block_ok = wb_skid_block_ok[wb_skid_read];

  // The ready ignores the take of this cycle, which costs a cycle now and
  // then on a stream of 66 words per group
  logic [1:0] wb_skid_next;
  assign wb_skid_next = wb_skid_count + 2'(ctx_valid && ctx_ready) - 2'(wb_take);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wb_skid_count <= '0;
      wb_skid_write <= 1'b0;
      wb_skid_read  <= 1'b0;
      ctx_ready     <= 1'b0;
    end else if (lane_reset) begin
      wb_skid_count <= '0;
      wb_skid_write <= 1'b0;
      wb_skid_read  <= 1'b0;
      ctx_ready     <= 1'b1;
    end else begin
      if (ctx_valid && ctx_ready)
        wb_skid_write <= !wb_skid_write;
      if (wb_take)
        wb_skid_read <= !wb_skid_read;
      wb_skid_count <= wb_skid_next;
      ctx_ready     <= wb_skid_count + 2'(ctx_valid && ctx_ready) < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_valid && ctx_ready) begin
      wb_skid_data[wb_skid_write]     <= ctx_data;
      wb_skid_first[wb_skid_write]    <= ctx_first;
      wb_skid_well_ok[wb_skid_write]  <= ctx_data[17:0] == wb_expect_well;
      wb_skid_block_ok[wb_skid_write] <= ctx_data[7:0] == wb_expect_block;
    end
  end

  logic wb_tear;
  logic wb_intake_ready;
  logic wb_enqueue;
  logic wb_word0_bad;
  logic wb_word1_bad;

  // A det reset tears the write-back in progress, as a new first word does
  assign wb_tear         = ((wb_in_valid && wb_in_first) || lane_reset) && wb_index != 0
                        && !wb_padding;
  assign wb_intake_ready = !wb_padding && !wb_tear && wb_fifo_room && wb_queue_count < 3'd4
                        && !lane_reset && lost_left == 0 && !slot_full[SLOT_UNMATCHED]
                        && !unmatched_post;
  assign wb_take         = wb_in_valid && wb_intake_ready;
  assign wb_word0_bad    = !(wb_in_first && sent_count != 0 && wb_in_well_ok);
  assign wb_word1_bad    = wb_match && !wb_in_block_ok;
  assign wb_enqueue      = wb_take && wb_index == 7'd1 && wb_match && wb_in_block_ok;

  assign wb_last_data    = data_left == 4'd1 && wr_ready && data_source == SRC_WB
                        && data_last_burst;

  // Report an unmatched write-back a cycle later. The intake waits in that
  // cycle, so the slot is still free for it.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      unmatched_post <= 1'b0;
    else
      unmatched_post <= wb_take && ((wb_index == 7'd0 && wb_word0_bad)
                                 || (wb_index == 7'd1 && wb_word1_bad));

  always_ff @(posedge clk)
    unmatched_word <= wb_index == 7'd0 ? wb_in_data[15:0] : wb_first_word;

  always_comb begin
    wb_fifo_push = 1'b0;
    wb_fifo_data = wb_in_data;
    if (wb_padding) begin
      wb_fifo_push = wb_fifo_room;
      wb_fifo_data = '0;
    end else if (wb_take && wb_index >= 7'd2 && wb_match && !wb_in_first) begin
      wb_fifo_push = 1'b1;
    end
  end

  // Retire a written-back group a cycle after its last word, and hold the
  // retire while its event slot is full
  always_ff @(posedge clk or posedge rst)
    if (rst)
      wb_done <= 1'b0;
    else
      wb_done <= wb_last_data || (wb_done && slot_full[SLOT_WB]);

  assign wb_retire = wb_done && !slot_full[SLOT_WB];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wb_index       <= '0;
      wb_match       <= 1'b0;
      wb_padding     <= 1'b0;
      wb_queue_count <= '0;
      wb_group_good  <= '0;
      wb_head        <= '0;
      wb_tail        <= '0;
      wb_burst       <= '0;
      sent_count     <= '0;
      sent_read      <= '0;
      sent_write     <= '0;
      wb_first_word  <= '0;
      wb_move        <= 1'b0;
    end else begin
      // Complete a torn write-back with zeros
      if (wb_padding && wb_fifo_push) begin
        wb_index <= wb_index + 1'b1;
        if (wb_index == 7'd65) begin
          wb_padding <= 1'b0;
          wb_index   <= '0;
        end
      end else if (wb_tear) begin
        if (wb_match && wb_index >= 7'd2) begin
          wb_padding <= 1'b1;
          wb_group_good[wb_move ? wb_tail : wb_tail - 2'd1] <= 1'b0;
        end else begin
          wb_index <= '0;
        end
      end else if (wb_take) begin
        if (wb_index == 0) begin
          wb_index      <= 7'd1;
          wb_match      <= !wb_word0_bad;
          wb_first_word <= wb_in_data[15:0];
        end else if (wb_index == 7'd1) begin
          wb_index <= 7'd2;
          if (wb_word1_bad)
            wb_match <= 1'b0;
        end else begin
          wb_index <= (wb_index == 7'd65) ? 7'd0 : wb_index + 1'b1;
        end
      end

      // Move a matched group from the sent list to the write-back queue a
      // cycle after its match, off the intake's take
      wb_move <= wb_enqueue;
      if (wb_move) begin
        if (!(wb_tear && wb_match && wb_index >= 7'd2))
          wb_group_good[wb_tail] <= 1'b1;
        wb_tail   <= wb_tail + 1'b1;
        sent_read <= sent_read + 1'b1;
      end

      // Count bursts written back. The group leaves the queue after its
      // last word.
      if (accepted && cmd_source == SRC_WB)
        wb_burst <= wb_burst + 1'b1;
      if (wb_retire) begin
        wb_head                <= wb_head + 1'b1;
      end
      wb_queue_count <= wb_queue_count + 3'(wb_move) - 3'(wb_retire);

      if (sent_now)
        sent_write <= sent_write + 1'b1;
      if (walk_step)
        sent_read <= sent_read + 1'b1;
      sent_count <= sent_count + 4'(sent_now) - 4'(wb_move) - 4'(walk_step);
    end
  end

  always_ff @(posedge clk) begin
    if (wb_move) begin
      wb_group_queue[wb_tail] <= sent_group[sent_read];
      wb_group_row[wb_tail]   <= sent_row[sent_read];
      wb_group_tag[wb_tail]   <= sent_tag[sent_read];
    end
    if (sent_now) begin
      sent_group[sent_write] <= group;
      sent_row[sent_write]   <= group_row;
      sent_block[sent_write] <= group_block;
      sent_tag[sent_write]   <= group_tag_word;
    end
  end

  // ---------------------------------------------------------------------
  // Groups lost in a det reset

  // Drop the sent entries that the lane took with it, oldest first, once
  // the output has skipped a started group. A committed group that the lane
  // has not started is delivered after the reset, so it is kept.
  assign walk_step = lost_left != 0 && !walk_armed && !slot_full[SLOT_LOST];

  // Take the det reset through two stages of this slice's own, because a
  // single copy sits near its source, far from the lane output it stops.
  // The stages stay apart from the other slice's, which has its own reset.
  // The lane output gets a second-stage copy without a reset, so that
  // synthesis cannot merge it with lane_reset. It equals lane_reset from
  // the first cycle of a slice reset on, while the output is empty anyway.
  always_ff @(posedge clk or posedge rst)
    if (rst) lane_reset_in <= 1'b0;
    else     lane_reset_in <= lanes_reset;

  always_ff @(posedge clk)
    lane_reset_out <= lane_reset_in;

  // The count of lost entries leaves out a group that the output is in the
  // middle of. Both counts are formed beside the pointer compare and one is
  // selected at the end. The compare itself is held in a flop, ptr_apart,
  // formed from the next values of both pointers (see the lane output),
  // because through its carry chain it was the slice's longest path.
  logic       group_open;
  logic [3:0] sent_less_one;
  logic       ptr_apart;

  assign group_open    = !walk_all && ptr_apart;
  assign sent_less_one = sent_count - 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_reset <= 1'b0;
      reset_stage <= '0;
      walk_armed  <= 1'b0;
      walk_all    <= 1'b0;
      lost_left  <= '0;
    end else begin
      lane_reset <= lane_reset_in;
      reset_stage <= {reset_stage[4:0], lane_reset};
      walk_armed  <= skip_now || resync;
      walk_all    <= resync;
      if (walk_armed)
        lost_left <= group_open ? sent_less_one : sent_count;
      else if (walk_step)
        lost_left <= lost_left - 1'b1;
    end
  end

  // A write-back that matches no sent group after one has matched cannot be
  // one that the lane held across an sdram reset, so the lane has lost the
  // group at the head of the list. Drop every sent entry as lost, and take
  // write-backs as stale again until the next match, so that one lost
  // write-back cannot hold the list for good.
  assign resync = unmatched_post && wb_matched;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      wb_matched <= 1'b0;
    else if (resync)
      wb_matched <= 1'b0;
    else if (wb_enqueue)
      wb_matched <= 1'b1;

  // ---------------------------------------------------------------------
  // Lane output

  // Words pass from the block RAM through a fabric register into a ring of
  // four, so the RAM's clock-to-out ends in a flop. A fetch is allowed while
  // the ring and the two stages hold at most three words, which keeps
  // lane_ready off the fetch and still gives one word per cycle.
  logic [31:0] out_word [4];
  logic [31:0] out_hold;
  logic [1:0]  out_head;
  logic [1:0]  out_tail;
  logic [2:0]  out_count;
  logic        out_fetch;
  logic        fetch_ram;
  logic        fetch_hold;
  logic        take;
  logic [10:0] out_index;

  assign take       = lane_valid && lane_ready;
  assign lane_valid = out_count != 0 && !lane_reset_out;
  assign lane_data  = out_word[out_head];

  always_comb begin
    if (out_index < 11'(LANE_HEADER_WORDS))
      lane_kind = LANE_HEADER;
    else if (out_index < 11'(LANE_HEADER_WORDS + LANE_CONTEXT_WORDS))
      lane_kind = LANE_CONTEXT;
    else
      lane_kind = LANE_SAMPLES;
  end

  // Compare the pointers a cycle ahead, with the pointer plus one kept
  // beside it. A commit is seen a cycle late, which only delays the first
  // fetch of the group.
  logic        words_left;
  logic [11:0] read_plus_one;
  logic [11:0] group_start_held;

  // Count the words in the ring and both stages together, and keep the
  // room test in a flag
  logic [2:0] ring_words;
  logic [2:0] ring_next;
  logic       ring_room;

  assign out_fetch = words_left && !lane_reset_out && ring_room;
  assign ring_next = ring_words + 3'(out_fetch) - 3'(take);

  // Skip the rest of a group that the lane had started when it is reset,
  // because the lane keeps nothing of it. Words fetched ahead of a group
  // not yet started stay in the ring. The skip waits five cycles, until the
  // fetches in flight have landed and the new read pointer is held in a flop.
  logic [11:0] group_read;
  logic [3:0]  group_ahead;
  logic [11:0] skip_target;
  logic        skip_go;

  assign skip_now = reset_stage[4] && !reset_stage[5];

  logic group_started;

  always_ff @(posedge clk) begin
    group_read       <= read_ptr - 12'(out_index);
    group_ahead      <= 4'(ring_words);
    group_start_held <= group_read - 12'(group_ahead);
    skip_target      <= group_start_held + 12'(GROUP_WORDS);
    skip_go          <= reset_stage[3] && !reset_stage[4] && group_started;
  end

  always_ff @(posedge clk)
    out_hold <= out_ram;

  always_ff @(posedge clk)
    if (fetch_hold)
      out_word[out_tail] <= out_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_index     <= '0;
      group_started <= 1'b0;
      out_head      <= '0;
      out_tail      <= '0;
      out_count     <= '0;
      fetch_ram     <= 1'b0;
      fetch_hold    <= 1'b0;
      read_ptr      <= '0;
      read_plus_one <= 12'd1;
      words_left    <= 1'b0;
      ring_words    <= '0;
      ring_room     <= 1'b1;
    end else if (skip_go) begin
      out_index     <= '0;
      group_started <= 1'b0;
      out_head      <= '0;
      out_tail      <= '0;
      out_count     <= '0;
      read_ptr      <= skip_target;
      read_plus_one <= skip_target + 1'b1;
      words_left    <= 1'b0;
      ring_words    <= '0;
      ring_room     <= 1'b1;
    end else begin
      ring_words <= ring_next;
      ring_room  <= ring_next <= 3'd3;
      if (take) begin
        out_index     <= (out_index == 11'(GROUP_WORDS - 1)) ? '0 : out_index + 1'b1;
        group_started <= out_index != 11'(GROUP_WORDS - 1);
        out_head      <= out_head + 1'b1;
      end
      if (out_fetch) begin
        read_ptr      <= read_plus_one;
        read_plus_one <= read_plus_one + 1'b1;
      end
      words_left <= (out_fetch ? read_plus_one : read_ptr) != {commit_burst, 3'b000};
      fetch_ram  <= out_fetch;
      fetch_hold <= fetch_ram;
      if (fetch_hold)
        out_tail <= out_tail + 1'b1;
      out_count <= out_count + 3'(fetch_hold) - 3'(take);
    end
  end

  // ptr_apart is read_ptr != {commit_burst, 3'b000}, formed a cycle early
  // from the values that both registers take at the next edge
  logic [11:0] read_ptr_next;
  logic [8:0]  commit_next;

  assign read_ptr_next = skip_go ? skip_target : out_fetch ? read_plus_one : read_ptr;
  assign commit_next   = group_post && !group_drop ? reserve_burst : commit_burst;

  always_ff @(posedge clk or posedge rst)
    if (rst) ptr_apart <= 1'b0;
    else     ptr_apart <= read_ptr_next != {commit_next, 3'b000};

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst && ptr_apart != (read_ptr != {commit_burst, 3'b000}))
      $error("ct_slice: ptr_apart disagrees with the pointers");
`endif

  // ---------------------------------------------------------------------
  // Events of each source

  always_comb begin
    slot_post               = '0;
    slot_new                = '0;
    slot_post[SLOT_START]   = post_start;
    slot_new[SLOT_START]    = {EV_START, 21'd0, step_sequence};
    slot_post[SLOT_WORDS]   = post_words;
    slot_new[SLOT_WORDS]    = {EV_WORDS_LOST, 16'd0, words_lost};
    slot_post[SLOT_DONE]    = marker_pop && queue_head[33];
    slot_new[SLOT_DONE]     = {queue_head[32] ? EV_CUT : EV_COMMIT, queue_head[31:0]};
    slot_post[SLOT_GROUP]   = group_post;
    slot_new[SLOT_GROUP]    = {group_drop ? EV_DROPPED : EV_SENT, 14'd0, group_tag_word};
    slot_post[SLOT_LOST]    = walk_step;
    slot_new[SLOT_LOST]     = {EV_LOST, 14'd0, sent_tag[sent_read]};
    slot_post[SLOT_WB]      = wb_retire;
    slot_new[SLOT_WB]       = {wb_group_good[wb_head] ? EV_WRITTEN : EV_TORN, 14'd0,
                               wb_group_tag[wb_head]};
    slot_post[SLOT_UNMATCHED] = unmatched_post;
    slot_new[SLOT_UNMATCHED]  = {EV_UNMATCHED, 16'd0, unmatched_word};
  end

endmodule
