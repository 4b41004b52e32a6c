// Corner-turn device side
module ct_device
  import pc_pkg::*;
#(
  parameter int DEVICE    = 0,
  parameter int GROUPS    = 6144,
  parameter int TILE_ROWS = 768
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  // write queue from the intake
  input  logic        queue_push,
  input  logic [33:0] queue_data,
  output logic [9:0]  queue_level,

  // barrier with the ring manager
  output logic        marker_ready,
  output logic [1:0]  marker_kind,
  output logic [31:0] marker_frame,
  input  logic        marker_pop,

  // block descriptors
  input  logic [1:0]        desc_valid,
  input  logic [1:0][31:0]  desc_block,
  input  logic [1:0]        desc_abandoned,
  input  logic [1:0]        desc_empty,
  input  logic [1:0]        desc_prev_empty,
  input  logic [1:0]        desc_bank,
  input  logic [1:0]        desc_full,
  input  logic [1:0][127:0] desc_mask,

  // progress reported to the ring manager
  output logic        sent_event,
  output logic        sent_entry,
  output logic        passed_event,
  output logic        passed_entry,
  output logic [13:0] passed_skipped,
  output logic [1:0]  passed_kind,
  output logic        wb_event,
  output logic [7:0]  wb_block,
  output logic [1:0]  bank_outstanding,

  // run control
  input  logic        hold,
  input  logic        lane_reset,
  output logic        idle,
  output logic        sweeping,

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
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [31:0] wb_data,
  input  logic        wb_first,

  // counters
  output logic [15:0] overrun_discards,
  output logic [15:0] wb_mismatches,
  output logic [15:0] wb_torn,
  output logic [15:0] groups_lost
);

  localparam int GW        = $clog2(GROUPS + 1);
  localparam int CTX_ROW   = 8 * TILE_ROWS;
  localparam int BUF_WORDS = 2048;
  localparam int GROUP_WORDS = LANE_HEADER_WORDS + LANE_CONTEXT_WORDS + LANE_SAMPLE_WORDS;

  localparam logic [1:0] PASS_DATA    = 2'd0;
  localparam logic [1:0] PASS_CONTEXT = 2'd1;
  localparam logic [1:0] PASS_SKIP    = 2'd2;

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
  function automatic logic [12:0] context_row(input logic [GW-1:0] group);
    return 13'(CTX_ROW) + 13'(18'(group) >> 5);
  endfunction

  function automatic logic [23:0] context_address(input logic [4:0] group,
                                                  input logic [12:0] row,
                                                  input logic [2:0] burst);
    return {group[4:3], row, group[2:0], burst, 3'b000};
  endfunction

  // ---------------------------------------------------------------------
  // Pixel write queue

  logic [33:0] queue_head;
  logic        queue_empty;
  logic        queue_pop;

  logic        stage_push;
  logic [33:0] stage_data;

  // Register the intake's words on their way in, to keep the intake's
  // decisions off the queue's counters
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_push <= 1'b0;
      stage_data <= '0;
    end else begin
      stage_push <= queue_push && !clear;
      stage_data <= queue_data;
    end
  end

  ct_fifo #(.WIDTH(34), .DEPTH(512)) write_queue (
    .clk, .rst, .clear,
    .push(stage_push), .push_data(stage_data),
    .pop(queue_pop), .head(queue_head), .empty(queue_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .level(queue_level), .room()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // A pixel burst b of a frame goes to bank b[2:1], row tile_base + b / 8
  // and column {slot[4:0], b[0], 000}. The row is counted, not added.
  logic [4:0]    write_slot;
  logic [GW-1:0] write_burst;
  logic [12:0]   write_row;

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

  // shared with the write-back intake and the lane output
  logic [6:0]  wb_index;
  logic        wb_padding;
  logic [10:0] out_index;
  logic [1:0]  out_count;
  logic        out_inflight;

  // Load a command only into an empty register, so that cmd_ready never
  // reaches the arbiter. Reads are issued at most every second cycle.
  // cmd_ready drives only the command register and the data count. The rest
  // of the bookkeeping of an accept is done a cycle later from accepted, while
  // cmd_source and cmd_buffer still hold the accepted command.
  logic wb_done;

  assign accept    = cmd_loaded && cmd_ready;
  assign data_busy = (data_left != 0) || (cmd_loaded && cmd_write) || fill_left != 0;
  assign load      = init_done && !cmd_loaded && data_left == 0 && !wb_done;
  assign cmd_valid = cmd_loaded;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      accepted <= 1'b0;
    else
      accepted <= accept;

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

  // Register the intake's words on their way in. The room flag of the FIFO
  // keeps two words in reserve, which covers the word in this stage.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wb_stage_push <= 1'b0;
      wb_stage_data <= '0;
    end else begin
      wb_stage_push <= wb_fifo_push && !clear;
      wb_stage_data <= wb_fifo_data;
    end
  end

  ct_fifo #(.WIDTH(32), .DEPTH(16)) wb_fifo (
    .clk, .rst, .clear,
    .push(wb_stage_push), .push_data(wb_stage_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .pop(wb_fifo_pop), .head(wb_fifo_head), .empty(wb_fifo_empty),
    .level(), .room(wb_fifo_room)
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // groups written back, in order, with the write side's own burst count
  logic [GW-1:0] wb_group_queue [4];
  logic [12:0]   wb_group_row [4];
  logic [3:0]    wb_group_good;
  logic [7:0]    wb_group_block [4];
  logic [3:0]    wb_group_bank;
  logic [3:0]    wb_group_live;
  logic [1:0]    wb_head;
  logic [1:0]    wb_tail;
  logic [2:0]    wb_queue_count;
  logic [2:0]    wb_burst;

  // sent groups awaiting their write-back
  logic [7:0]    sent_block [8];
  logic [GW-1:0] sent_group [8];
  logic [12:0]   sent_row [8];
  logic [7:0]    sent_bank;
  logic [7:0]    sent_live;
  logic [3:0]    sent_count;
  logic [2:0]    sent_read;
  logic [2:0]    sent_write;

  // sent entries still to be dropped after a det reset
  logic          reset_seen;
  logic          walk_armed;
  logic [3:0]    lost_left;
  logic          walk_step;

  // ---------------------------------------------------------------------
  // Context-valid bits, one per group

  logic          ctx_bits [GROUPS];
  logic          ctx_write;
  logic [GW-1:0] ctx_write_addr;
  logic          ctx_write_value;
  logic [GW-1:0] ctx_read_addr;
  logic          ctx_read_value;
  logic [GW-1:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (ctx_write)
      ctx_bits[ctx_write_addr] <= ctx_write_value;
    ctx_read_value <= ctx_bits[ctx_read_addr];
  end

  // Lost marks, one per group. A group that the lane lost in a det reset
  // is sent next with the restart flag, as a group skipped on overrun is.
  logic          lost_bits [GROUPS];
  logic          lost_write;
  logic [GW-1:0] lost_write_addr;
  logic          lost_write_value;
  logic          lost_read_value;

  always_ff @(posedge clk) begin
    if (lost_write)
      lost_bits[lost_write_addr] <= lost_write_value;
    lost_read_value <= lost_bits[ctx_read_addr];
  end

  // ---------------------------------------------------------------------
  // Lane buffer

  logic [31:0] buffer [BUF_WORDS];
  logic        buffer_write;
  logic [10:0] buffer_write_addr;
  logic [31:0] buffer_write_data;
  logic [11:0] reserve_ptr;
  logic [11:0] commit_ptr;
  logic [11:0] read_ptr;

  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer[buffer_write_addr] <= buffer_write_data;
  end

  // read data landing order
  logic [10:0] land_addr [32];
  logic [4:0]  land_read;
  logic [4:0]  land_write;
  logic [5:0]  land_count;
  logic [2:0]  land_word;

  // ---------------------------------------------------------------------
  // Scheduler

  typedef enum logic [2:0] {
    S_WAIT, S_ENTER, S_GROUP, S_CONTEXT_BIT, S_HEADER, S_ISSUE, S_DRAIN
  } sched_state_e;

  sched_state_e  state;
  logic [31:0]   block;
  logic          entry;
  logic [1:0]    pass;
  logic [GW-1:0] group;
  logic [GW-1:0] groups_left;
  logic          group_last;
  logic [GW-1:0] skip_from;
  logic [7:0]    item;
  logic [2:0]    zero_word;
  logic          tainted;
  logic          context_ok;
  logic          restart;
  logic [12:0]   group_row;
  logic [2:0]    header_index;
  logic [31:0]   header_word;
  logic [31:0]   header_next;
  logic          abandoned;

  logic [7:0]    first_slot;
  logic          item_read;
  logic [7:0]    item_slot;
  logic [127:0]  frame_mask;
  logic [31:0]   frame_bits;
  logic          gate_open;
  logic          space_ok;
  logic          read_granted;
  logic          read_fill;
  logic          zero_active;
  logic          rd_write;

  // read command prepared ahead of the arbiter
  logic          read_slot_valid;
  logic [23:0]   read_slot_addr;
  logic [10:0]   read_slot_buffer;

  assign first_slot  = 8'((block << 6) + (block << 5));
  // Keep the item tests and the landing queue's room in flags, so the item
  // step is a few LUTs from registers. The room flag is a cycle old and
  // allows for one more accept.
  logic item_frames;
  logic item_end;
  logic land_room;

  assign item_read   = item_frames ? frame_bits[0] : context_ok;
  assign read_fill   = (state == S_ISSUE) && item_read && !item_end && !read_slot_valid
                     && land_room;
  assign zero_active = (state == S_ISSUE) && !item_read && !item_end;

  // A group has drained when its last read is accepted and has landed
  logic drained;

  assign drained = land_count == 0 && !cmd_loaded && !accepted;

  // Register the read return before it reaches the buffer and the scheduler
  logic [31:0] rd_word;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_write <= 1'b0;
    else
      rd_write <= rd_valid;

  always_ff @(posedge clk)
    rd_word <= rd_data;

  // Wait until no earlier write-back of this group is outstanding. Compare
  // the group with every sent entry and every queued write-back, one cycle
  // ahead of the gate.
  logic [7:0] sent_hit;
  logic [3:0] queued_hit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sent_hit   <= '0;
      queued_hit <= '0;
    end else begin
      for (int i = 0; i < 8; i++)
        sent_hit[i] <= sent_live[i] && sent_group[i] == group;
      for (int i = 0; i < 4; i++)
        queued_hit[i] <= wb_group_live[i] && wb_group_queue[i] == group;
    end
  end

  assign gate_open = sent_hit == '0 && queued_hit == '0;
  assign space_ok  = (12'(BUF_WORDS) - (reserve_ptr - read_ptr)) >= 12'(GROUP_WORDS);

  // Register the start and release conditions. They only open while the
  // scheduler waits, so a value one cycle old is safe once the state has
  // settled. The gate compares a registered group, so a group starts in its
  // third cycle of waiting at the earliest. The scheduler also sees the
  // abandon a cycle late, while the read taint uses the direct flag.
  logic start_ok;
  logic group_settled;
  logic released;
  logic wait_settled;
  logic group_waited;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_ok      <= 1'b0;
      group_settled <= 1'b0;
      released      <= 1'b0;
      wait_settled  <= 1'b0;
      group_waited  <= 1'b0;
      abandoned     <= 1'b0;
    end else begin
      group_waited  <= state == S_GROUP && !clear;
      abandoned     <= desc_abandoned[entry];
      start_ok      <= gate_open && space_ok && sent_count < 8;
      group_settled <= state == S_GROUP && group_waited && !clear;
      released      <= desc_valid[block[0]] && desc_block[block[0]] == block;
      wait_settled  <= state == S_WAIT && !clear;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= S_WAIT;
      block           <= '0;
      entry           <= 1'b0;
      pass            <= PASS_DATA;
      group           <= '0;
      groups_left     <= GW'(GROUPS);
      group_last      <= GROUPS == 1;
      skip_from       <= GW'(GROUPS);
      item            <= '0;
      item_end        <= 1'b0;
      item_frames     <= 1'b0;
      zero_word       <= '0;
      tainted         <= 1'b0;
      context_ok      <= 1'b0;
      frame_mask      <= '0;
      frame_bits      <= '0;
      item_slot       <= '0;
      restart         <= 1'b0;
      group_row       <= '0;
      header_index    <= '0;
      header_word     <= '0;
      read_slot_valid <= 1'b0;
      read_slot_addr  <= '0;
      read_slot_buffer <= '0;
      reserve_ptr     <= '0;
      commit_ptr      <= '0;
      overrun_discards <= '0;
    end else if (clear) begin
      state           <= S_WAIT;
      block           <= '0;
      entry           <= 1'b0;
      group           <= '0;
      groups_left     <= GW'(GROUPS);
      group_last      <= GROUPS == 1;
      skip_from       <= GW'(GROUPS);
      item            <= '0;
      item_end        <= 1'b0;
      item_frames     <= 1'b0;
      zero_word       <= '0;
      tainted         <= 1'b0;
      read_slot_valid <= 1'b0;
      reserve_ptr     <= '0;
      commit_ptr      <= '0;
    end else begin
      if (read_granted)
        read_slot_valid <= 1'b0;

      case (state)
        S_WAIT: begin
          entry <= block[0];
          if (released && wait_settled)
            state <= S_ENTER;
        end

        S_ENTER: begin
          group       <= '0;
          groups_left <= GW'(GROUPS);
          group_last  <= GROUPS == 1;
          if (!desc_empty[entry]) begin
            pass  <= PASS_DATA;
            state <= S_GROUP;
          end else if (desc_prev_empty[entry] && skip_from == GW'(GROUPS)) begin
            pass  <= PASS_SKIP;
            block <= block + 1'b1;
            state <= S_WAIT;
          end else begin
            pass  <= PASS_CONTEXT;
            state <= S_GROUP;
          end
        end

        S_GROUP: begin
          if (abandoned) begin
            skip_from <= group;
            block     <= block + 1'b1;
            state     <= S_WAIT;
          end else if (!hold && start_ok && group_settled) begin
            restart     <= group >= skip_from;
            group_row   <= context_row(group);
            item        <= '0;
            item_end    <= 1'b0;
            item_frames <= 1'b0;
            tainted     <= 1'b0;
            state       <= S_CONTEXT_BIT;
          end
        end

        S_CONTEXT_BIT: begin
          context_ok <= ctx_read_value;
          restart    <= restart || lost_read_value;
          frame_mask <= (pass == PASS_DATA) ? desc_mask[entry] : '0;
          frame_bits <= (pass == PASS_DATA) ? desc_mask[entry][31:0] : '0;
          item_slot  <= first_slot;
          header_index <= '0;
          header_word  <= block;
          state      <= S_HEADER;
        end

        // Write the header into the buffer ahead of the body. No read of
        // this group is in flight yet, so the write port is free.
        S_HEADER: begin
          if (!rd_write) begin
            header_index <= header_index + 1'b1;
            header_word  <= header_next;
            if (header_index == 3'd7) begin
              reserve_ptr <= reserve_ptr + 12'd8;
              state       <= S_ISSUE;
            end
          end
        end

        S_ISSUE: begin
          if (item_end) begin
            if (!read_slot_valid)
              state <= S_DRAIN;
          end else if (read_fill || (zero_active && !rd_write && zero_word == 3'd7)) begin
            item        <= item + 1'b1;
            item_end    <= item == 8'd135;
            item_frames <= item_frames || item == 8'd7;
            reserve_ptr <= reserve_ptr + 12'd8;
            if (item_frames) begin
              // Shift a 32-frame window of the mask, to keep the load on
              // this enable small, and reload it from the next word.
              if (item[4:0] != 5'd7)
                frame_bits <= frame_bits >> 1;
              else if (item[6:5] == 2'd1)
                frame_bits <= frame_mask[63:32];
              else if (item[6:5] == 2'd2)
                frame_bits <= frame_mask[95:64];
              else
                frame_bits <= frame_mask[127:96];
              item_slot  <= item_slot + 1'b1;
            end
          end
          if (read_fill) begin
            read_slot_valid  <= 1'b1;
            read_slot_buffer <= reserve_ptr[10:0];
            if (!item_frames)
              read_slot_addr <= context_address(5'(group), group_row, item[2:0]);
            else
              read_slot_addr <= {group[2:1], tile_base(item_slot[7:5]) + 13'(group >> 3),
                                 item_slot[4:0], group[0], 3'b000};
          end
          if (zero_active && !rd_write)
            zero_word <= zero_word + 1'b1;
        end

        S_DRAIN: begin
          if (drained) begin
            if (tainted || abandoned) begin
              reserve_ptr      <= commit_ptr;
              overrun_discards <= overrun_discards + 1'b1;
              skip_from        <= group;
              block            <= block + 1'b1;
              state            <= S_WAIT;
            end else begin
              commit_ptr      <= reserve_ptr;
              if (group_last) begin
                skip_from <= GW'(GROUPS);
                block     <= block + 1'b1;
                state     <= S_WAIT;
              end else begin
                group       <= group + 1'b1;
                groups_left <= groups_left - 1'b1;
                group_last  <= groups_left == GW'(2);
                state <= S_GROUP;
              end
            end
          end
        end

        default: state <= S_WAIT;
      endcase

      // A read accepted after the abandon may see the new frame. The flag is
      // read in the cycle after the accept, which can only taint more reads.
      if (accepted && cmd_source == SRC_READ && desc_abandoned[entry])
        tainted <= 1'b1;
    end
  end

  assign idle = (state == S_WAIT || state == S_GROUP) && drained
              && read_ptr == commit_ptr && out_count == 0 && !out_inflight && out_index == 0
              && data_left == 0 && fill_left == 0 && !wb_done && lost_left == 0 && !walk_armed
              && wb_index == 0 && !wb_padding && wb_queue_count == 0;

  // Report progress a cycle late, to keep the ring manager's updates off
  // the scheduler's decisions
  logic        sent_now;
  logic        passed_now;
  logic [13:0] skipped_now;
  logic [1:0]  kind_now;

  always_comb begin
    sent_now    = (state == S_DRAIN) && drained && !(tainted || abandoned);
    passed_now  = 1'b0;
    skipped_now = '0;
    kind_now    = pass;
    if (state == S_ENTER && desc_empty[entry] && desc_prev_empty[entry]
        && skip_from == GW'(GROUPS)) begin
      passed_now = 1'b1;
      kind_now   = PASS_SKIP;
    end else if (state == S_GROUP && abandoned) begin
      passed_now  = 1'b1;
      skipped_now = 14'(groups_left);
    end else if (state == S_DRAIN && drained) begin
      if (tainted || abandoned) begin
        passed_now  = 1'b1;
        skipped_now = 14'(groups_left);
      end else if (group_last) begin
        passed_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sent_event     <= 1'b0;
      sent_entry     <= 1'b0;
      passed_event   <= 1'b0;
      passed_entry   <= 1'b0;
      passed_skipped <= '0;
      passed_kind    <= '0;
    end else begin
      sent_event     <= sent_now && !clear;
      sent_entry     <= entry;
      passed_event   <= passed_now && !clear;
      passed_entry   <= entry;
      passed_skipped <= skipped_now;
      passed_kind    <= kind_now;
    end
  end

  // Build each header word a cycle ahead of its write
  logic [17:0] group_well;
  assign group_well = 18'({group[GW-1:1], 6'b0}) | 18'(DEVICE << 5) | 18'({group[0], 4'b0});

  always_comb begin
    header_next = '0;
    case (3'(header_index + 1'b1))
      3'd0: header_next = block;
      3'd1: begin
        header_next = 32'(group_well);
        header_next[HDR_PARAM_BANK] = desc_bank[entry];
        header_next[HDR_CTX_VALID]  = context_ok;
        header_next[HDR_RESTART]    = restart;
        header_next[HDR_FAULT]      = pass != PASS_DATA || !desc_full[entry];
      end
      3'd2: header_next = frame_mask[31:0];
      3'd3: header_next = frame_mask[63:32];
      3'd4: header_next = frame_mask[95:64];
      3'd5: header_next = frame_mask[127:96];
      default: header_next = '0;
    endcase
  end

  // Write the header, zeros and landing read data into the buffer
  always_comb begin
    buffer_write      = 1'b0;
    buffer_write_addr = reserve_ptr[10:0] + 11'(zero_word);
    buffer_write_data = '0;
    if (rd_write) begin
      buffer_write      = 1'b1;
      buffer_write_addr = land_addr[land_read] + 11'(land_word);
      buffer_write_data = rd_word;
    end else if (state == S_HEADER) begin
      buffer_write      = 1'b1;
      buffer_write_addr = reserve_ptr[10:0] + 11'(header_index);
      buffer_write_data = header_word;
    end else if (state == S_ISSUE && zero_active) begin
      buffer_write = 1'b1;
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
      if (accepted && cmd_source == SRC_READ) begin
        land_addr[land_write] <= cmd_buffer;
        land_write            <= land_write + 1'b1;
      end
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

  // ---------------------------------------------------------------------
  // Arbiter: pixel writes, then context write-back, then reads

  logic pixel_wants;
  logic wb_wants;
  logic marker_at_head;

  logic [2:0] queue_words;
  logic [6:0] queue_bursts;
  logic [2:0] wb_words;
  logic [1:0] wb_bursts;

  assign marker_at_head = !queue_empty && queue_head[33:32] != 2'd0;
  assign pixel_wants    = !queue_empty && queue_head[33:32] == 2'd0 && queue_bursts != 0;
  assign wb_wants       = wb_queue_count != 0 && wb_bursts != 0;

  // Count whole bursts as they are pushed, and take one off at each load.
  // Both queues hold whole bursts ahead of every marker and write-back end,
  // so the head's burst is complete exactly when the count is not zero,
  // and the port's pops stay off these paths.

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_words  <= '0;
      queue_bursts <= '0;
      wb_words     <= '0;
      wb_bursts    <= '0;
    end else if (clear) begin
      queue_words  <= '0;
      queue_bursts <= '0;
      wb_words     <= '0;
      wb_bursts    <= '0;
    end else begin
      if (stage_push && stage_data[33:32] == 2'd0)
        queue_words <= queue_words + 1'b1;
      queue_bursts <= queue_bursts
                    + 7'(stage_push && stage_data[33:32] == 2'd0 && queue_words == 3'd7)
                    - 7'(load && pixel_wants);
      if (wb_stage_push)
        wb_words <= wb_words + 1'b1;
      wb_bursts <= wb_bursts + 2'(wb_stage_push && wb_words == 3'd7)
                 - 2'(load && !pixel_wants && wb_wants);
    end
  end
  assign read_granted   = load && !pixel_wants && !wb_wants && read_slot_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd_loaded  <= 1'b0;
      cmd_write   <= 1'b0;
      cmd_addr    <= '0;
      cmd_source  <= SRC_READ;
      cmd_buffer  <= '0;
      data_left   <= '0;
      data_source <= SRC_PIXEL;
      data_last_burst <= 1'b0;
      write_slot  <= '0;
      write_burst <= '0;
      write_row   <= '0;
    end else begin
      if (accept)
        cmd_loaded <= 1'b0;
      if (load) begin
        if (pixel_wants) begin
          cmd_loaded  <= 1'b1;
          cmd_write   <= 1'b1;
          cmd_source  <= SRC_PIXEL;
          data_source <= SRC_PIXEL;
          cmd_addr    <= {write_burst[2:1], write_row, write_slot, write_burst[0], 3'b000};
          write_burst <= write_burst + 1'b1;
          if (write_burst[2:0] == 3'd7)
            write_row <= write_row + 1'b1;
        end else if (wb_wants) begin
          cmd_loaded      <= 1'b1;
          cmd_write       <= 1'b1;
          cmd_source      <= SRC_WB;
          data_source     <= SRC_WB;
          data_last_burst <= wb_burst == 3'd7;
          cmd_addr   <= context_address(5'(wb_group_queue[wb_head]), wb_group_row[wb_head], wb_burst);
        end else if (read_slot_valid) begin
          cmd_loaded <= 1'b1;
          cmd_write  <= 1'b0;
          cmd_source <= SRC_READ;
          cmd_buffer <= read_slot_buffer;
          cmd_addr   <= read_slot_addr;
        end
      end

      // Start a frame at its barrier
      if (marker_pop && queue_head[33:32] == 2'd1) begin
        write_slot  <= queue_head[4:0];
        write_burst <= '0;
        write_row   <= tile_base(queue_head[7:5]);
      end

      if (accept && cmd_write) begin
        data_left <= 4'd8;
      end else if (data_left != 0 && wr_ready) begin
        data_left <= data_left - 1'b1;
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

  assign fill_take = fill_left != 0 && (data_source == SRC_PIXEL ? !queue_empty : !wb_fifo_empty);

  always_ff @(posedge clk)
    if (fill_take)
      stage[stage_write] <= (data_source == SRC_PIXEL) ? queue_head[31:0] : wb_fifo_head;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_left   <= '0;
      stage_write <= '0;
      stage_read  <= '0;
    end else begin
      if (load && (pixel_wants || wb_wants))
        fill_left <= 4'd8;
      else if (fill_take)
        fill_left <= fill_left - 1'b1;
      if (fill_take)
        stage_write <= stage_write + 1'b1;
      if (data_left != 0 && wr_ready)
        stage_read <= stage_read + 1'b1;
    end
  end

  assign wr_data     = stage[stage_read];
  assign queue_pop   = (fill_take && data_source == SRC_PIXEL) || marker_pop;
  assign wb_fifo_pop = fill_take && data_source == SRC_WB;

  assign marker_ready = marker_at_head && !data_busy;
  assign marker_kind  = queue_head[33:32];
  assign marker_frame = queue_head[31:0];

  // ---------------------------------------------------------------------
  // Write-back intake and bookkeeping

  logic          wb_match;
  logic [GW-1:0] wb_expect_group;
  logic [17:0]   wb_expect_well;
  logic          wb_last_data;

  // Register what the next write-back must carry. The sent list moves only
  // on word 1 of a write-back, 64 words before the next word 0.
  logic [7:0] wb_expect_block;

  assign wb_expect_group = sent_group[sent_read];

  always_ff @(posedge clk) begin
    wb_expect_well  <= 18'({wb_expect_group[GW-1:1], 6'b0}) | 18'(DEVICE << 5)
                     | 18'({wb_expect_group[0], 4'b0});
    wb_expect_block <= sent_block[sent_read];
  end

  // Take the write-back port through a two-word skid, so its ready is a
  // register and the intake works from registered words. Each word is
  // compared with the expected well and block on its way in. The skid is a
  // ring, so that the intake's take never reaches the skid's write enables.
  logic [1:0]  skid_count;
  logic        skid_write;
  logic        skid_read;
  logic [31:0] skid_data [2];
  logic [1:0]  skid_first;
  logic [1:0]  skid_well_ok;
  logic [1:0]  skid_block_ok;
  logic        in_valid;
  logic        in_take;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_well_ok;
  logic        in_block_ok;

  assign wb_ready    = skid_count != 2'd2 && !sweeping;
  assign in_valid    = skid_count != 0;
  assign in_data     = skid_data[skid_read];
  assign in_first    = skid_first[skid_read];
  assign in_well_ok  = skid_well_ok[skid_read];
  assign in_block_ok = skid_block_ok[skid_read];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else if (clear || lane_reset) begin
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else begin
      if (wb_valid && wb_ready)
        skid_write <= !skid_write;
      if (in_take)
        skid_read <= !skid_read;
      skid_count <= skid_count + 2'(wb_valid && wb_ready) - 2'(in_take);
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid && wb_ready) begin
      skid_data[skid_write]     <= wb_data;
      skid_first[skid_write]    <= wb_first;
      skid_well_ok[skid_write]  <= wb_data[17:0] == wb_expect_well;
      skid_block_ok[skid_write] <= wb_data[7:0] == wb_expect_block;
    end
  end

  logic wb_tear;
  logic intake_ready;
  logic wb_enqueue;

  // A det reset tears the write-back in progress, as a new first word does
  assign wb_tear      = ((in_valid && in_first) || lane_reset) && wb_index != 0 && !wb_padding;
  assign intake_ready = !wb_padding && !wb_tear && wb_fifo_room && wb_queue_count < 3'd4
                     && !lane_reset && lost_left == 0;
  assign in_take      = in_valid && intake_ready;
  assign wb_enqueue   = in_take && wb_index == 7'd1 && wb_match && in_block_ok;
  assign wb_last_data = data_left == 4'd1 && wr_ready && data_source == SRC_WB
                      && data_last_burst;

  always_comb begin
    wb_fifo_push = 1'b0;
    wb_fifo_data = in_data;
    if (wb_padding) begin
      wb_fifo_push = wb_fifo_room;
      wb_fifo_data = '0;
    end else if (in_take && wb_index >= 7'd2 && wb_match && !in_first) begin
      wb_fifo_push = 1'b1;
    end
  end

  // Retire a written-back group a cycle after its last word, to keep
  // wr_ready off the bookkeeping
  always_ff @(posedge clk or posedge rst)
    if (rst)
      wb_done <= 1'b0;
    else
      wb_done <= wb_last_data && !clear;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wb_index       <= '0;
      wb_match       <= 1'b0;
      wb_padding     <= 1'b0;
      wb_queue_count <= '0;
      wb_group_good  <= '0;
      wb_group_live  <= '0;
      wb_head        <= '0;
      wb_tail        <= '0;
      wb_burst       <= '0;
      sent_live      <= '0;
      sent_count     <= '0;
      sent_read      <= '0;
      sent_write     <= '0;
      wb_mismatches  <= '0;
      wb_torn        <= '0;
    end else if (clear) begin
      wb_index       <= '0;
      wb_match       <= 1'b0;
      wb_padding     <= 1'b0;
      wb_queue_count <= '0;
      wb_group_live  <= '0;
      wb_head        <= '0;
      wb_tail        <= '0;
      wb_burst       <= '0;
      sent_live      <= '0;
      sent_count     <= '0;
      sent_read      <= '0;
      sent_write     <= '0;
    end else begin
      // Complete a torn write-back with zeros. Its context-valid bit stays clear.
      if (wb_padding && wb_fifo_push) begin
        wb_index <= wb_index + 1'b1;
        if (wb_index == 7'd65) begin
          wb_padding <= 1'b0;
          wb_index   <= '0;
        end
      end else if (wb_tear) begin
        wb_torn <= wb_torn + 1'b1;
        if (wb_match && wb_index >= 7'd2) begin
          wb_padding <= 1'b1;
          wb_group_good[wb_tail - 2'd1] <= 1'b0;
        end else begin
          wb_index <= '0;
        end
      end else if (in_take) begin
        if (wb_index == 0) begin
          wb_index <= 7'd1;
          wb_match <= in_first && sent_count != 0 && in_well_ok;
          if (!(in_first && sent_count != 0 && in_well_ok))
            wb_mismatches <= wb_mismatches + 1'b1;
        end else if (wb_index == 7'd1) begin
          wb_index <= 7'd2;
          if (wb_match && !in_block_ok) begin
            wb_match      <= 1'b0;
            wb_mismatches <= wb_mismatches + 1'b1;
          end
        end else begin
          wb_index <= (wb_index == 7'd65) ? 7'd0 : wb_index + 1'b1;
        end
      end

      // Move a matched group from the sent list to the write-back queue
      if (wb_enqueue) begin
        wb_group_queue[wb_tail] <= wb_expect_group;
        wb_group_row[wb_tail]   <= sent_row[sent_read];
        wb_group_block[wb_tail] <= in_data[7:0];
        wb_group_good[wb_tail]  <= 1'b1;
        wb_group_bank[wb_tail]  <= sent_bank[sent_read];
        wb_group_live[wb_tail]  <= 1'b1;
        wb_tail                 <= wb_tail + 1'b1;
        sent_live[sent_read]    <= 1'b0;
        sent_read               <= sent_read + 1'b1;
      end

      // Count bursts written back. The group leaves the queue after its last word.
      if (accepted && cmd_source == SRC_WB)
        wb_burst <= wb_burst + 1'b1;
      if (wb_done) begin
        wb_group_live[wb_head] <= 1'b0;
        wb_head                <= wb_head + 1'b1;
      end
      wb_queue_count <= wb_queue_count + 3'(wb_enqueue) - 3'(wb_done);

      if (sent_now) begin
        sent_block[sent_write] <= block[7:0];
        sent_group[sent_write] <= group;
        sent_row[sent_write]   <= group_row;
        sent_bank[sent_write]  <= desc_bank[entry];
        sent_live[sent_write]  <= 1'b1;
        sent_write             <= sent_write + 1'b1;
      end
      if (walk_step) begin
        sent_live[sent_read] <= 1'b0;
        sent_read            <= sent_read + 1'b1;
      end
      sent_count <= sent_count + 4'(sent_now) - 4'(wb_enqueue) - 4'(walk_step);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wb_event <= 1'b0;
      wb_block <= '0;
    end else begin
      wb_event <= wb_done && !clear;
      wb_block <= wb_group_block[wb_head];
    end
  end

  // Count groups sent and not yet written back, per parameter bank. A group
  // of an abandoned block can outlive its descriptor, and the lane still
  // decodes it with its bank.
  logic [1:0][3:0] bank_groups;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_groups <= '0;
    end else if (clear) begin
      bank_groups <= '0;
    end else begin
      for (int b = 0; b < 2; b++)
        bank_groups[b] <= bank_groups[b]
                        + 4'(sent_now && desc_bank[entry] == 1'(b))
                        - 4'(wb_done && wb_group_bank[wb_head] == 1'(b))
                        - 4'(walk_step && sent_bank[sent_read] == 1'(b));
    end
  end

  assign bank_outstanding = {bank_groups[1] != 0, bank_groups[0] != 0};

  // ---------------------------------------------------------------------
  // Context-valid bit port

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweeping   <= 1'b1;
      sweep_addr <= '0;
    end else if (clear) begin
      sweeping   <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (sweep_addr == GW'(GROUPS - 1))
        sweeping <= 1'b0;
    end
  end

  always_comb begin
    ctx_write       = 1'b0;
    ctx_write_addr  = wb_group_queue[wb_head];
    ctx_write_value = 1'b0;
    if (sweeping) begin
      ctx_write      = 1'b1;
      ctx_write_addr = sweep_addr;
    end else if (accepted && cmd_source == SRC_WB && wb_burst == 3'd0) begin
      ctx_write = 1'b1;
    end else if (wb_done && wb_group_good[wb_head]) begin
      ctx_write       = 1'b1;
      ctx_write_value = 1'b1;
    end
  end
  assign ctx_read_addr = group;

  // ---------------------------------------------------------------------
  // Groups lost in a det reset

  // Drop the sent entries that the lane took with it, oldest first, once
  // the output has skipped a started group. A committed group that the lane
  // has not started is delivered after the reset, so it is not counted.
  assign walk_step = lost_left != 0 && !walk_armed && state != S_CONTEXT_BIT && !sweeping;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_seen  <= 1'b0;
      walk_armed  <= 1'b0;
      lost_left   <= '0;
      groups_lost <= '0;
    end else if (clear) begin
      reset_seen <= 1'b0;
      walk_armed <= 1'b0;
      lost_left  <= '0;
    end else begin
      reset_seen <= lane_reset;
      walk_armed <= lane_reset && !reset_seen;
      if (walk_armed)
        lost_left <= sent_count - 4'(read_ptr != commit_ptr);
      else if (walk_step)
        lost_left <= lost_left - 1'b1;
      if (walk_step)
        groups_lost <= groups_lost + 1'b1;
    end
  end

  always_comb begin
    lost_write       = 1'b0;
    lost_write_addr  = group;
    lost_write_value = 1'b0;
    if (sweeping) begin
      lost_write      = 1'b1;
      lost_write_addr = sweep_addr;
    end else if (walk_step) begin
      lost_write       = 1'b1;
      lost_write_addr  = sent_group[sent_read];
      lost_write_value = 1'b1;
    end else if (state == S_CONTEXT_BIT) begin
      lost_write = 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Lane output

  logic [31:0] out_word [2];
  logic        out_fetch;
  logic [31:0] out_ram;
  logic        take;

  assign take      = lane_valid && lane_ready;
  assign lane_valid = out_count != 0 && !lane_reset;
  assign lane_data  = out_word[0];

  always_comb begin
    if (out_index < 11'(LANE_HEADER_WORDS))
      lane_kind = LANE_HEADER;
    else if (out_index < 11'(LANE_HEADER_WORDS + LANE_CONTEXT_WORDS))
      lane_kind = LANE_CONTEXT;
    else
      lane_kind = LANE_SAMPLES;
  end

  assign out_fetch = read_ptr != commit_ptr && !lane_reset
                   && (2'(out_count) + 2'(out_inflight) - 2'(take)) < 2'd2;

  // Skip the rest of a group that the lane had started when it is reset,
  // because the lane keeps nothing of it. Words fetched ahead of a group
  // not yet started stay in the output registers.
  logic [11:0] group_start;

  assign group_start = read_ptr - 12'(out_count) - 12'(out_inflight) - 12'(out_index);

  always_ff @(posedge clk) begin
    out_ram <= buffer[read_ptr[10:0]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_index    <= '0;
      out_count    <= '0;
      out_inflight <= 1'b0;
      read_ptr     <= '0;
    end else if (clear) begin
      out_index    <= '0;
      out_count    <= '0;
      out_inflight <= 1'b0;
      read_ptr     <= '0;
    end else if (lane_reset && !reset_seen && out_index != 0) begin
      out_index    <= '0;
      out_count    <= '0;
      out_inflight <= 1'b0;
      read_ptr     <= group_start + 12'(GROUP_WORDS);
    end else begin
      if (take)
        out_index <= (out_index == 11'(GROUP_WORDS - 1)) ? '0 : out_index + 1'b1;

      // Keep up to two words ready in front of the lane
      if (out_fetch)
        read_ptr <= read_ptr + 1'b1;
      out_inflight <= out_fetch;
      case ({out_inflight, take})
        2'b10: out_word[out_count[0]] <= out_ram;
        2'b01: out_word[0] <= out_word[1];
        2'b11: begin
          if (out_count == 2'd1) begin
            out_word[0] <= out_ram;
          end else begin
            out_word[0] <= out_word[1];
            out_word[1] <= out_ram;
          end
        end
        default: ;
      endcase
      out_count <= out_count + 2'(out_inflight) - 2'(take);
    end
  end

endmodule
