// Corner-turn planner
module ct_planner
  import pc_pkg::*;
#(
  parameter int COLS    = SENSOR_COLS,
  parameter int ROWS    = SENSOR_ROWS,
  parameter int CREDITS = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              slices_reset,

  // queue ends, one per slice
  input  logic [1:0]        event_valid,
  output logic [1:0]        event_ready,
  input  logic [1:0][35:0]  event_data,
  output logic [1:0]        number_valid,
  input  logic [1:0]        number_ready,
  output logic [31:0]       number_data,
  output logic [1:0]        command_valid,
  input  logic [1:0]        command_ready,
  output logic [33:0]       command_data,

  // run control
  input  logic              param_bank,
  output logic [1:0]        bank_busy,
  input  logic [1:0]        lane_bank_busy,
  input  logic              run_enable,
  input  logic              run_start,

  // block status
  output logic              status_valid,
  input  logic              status_ready,
  output logic [31:0]       status_data,
  output logic              status_first,
  output logic              status_last,

  // local register bus
  input  logic              lb_req,
  input  logic              lb_we,
  input  logic [15:0]       lb_addr,
  // Every register is read only. Writes are acknowledged and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       lb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              lb_ack,
  output logic [31:0]       lb_rdata
);

  localparam int DEV_COLUMNS = COLS * ROWS / 64;
  localparam int GROUPS      = 2 * DEV_COLUMNS;
  localparam int GW          = $clog2(GROUPS);
  localparam int CW          = $clog2(CREDITS + 1);
  localparam int LIST        = 16;
  localparam int DONE        = 32;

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

  localparam logic [1:0] PASS_DATA    = 2'd0;
  localparam logic [1:0] PASS_CONTEXT = 2'd1;
  localparam logic [1:0] PASS_SKIP    = 2'd2;

  localparam logic [13:0] NO_MARK = 14'(GROUPS);

  // Keep the period with five fractional bits, so that the sum of a full
  // window of 32 intervals is the period itself
  localparam int FRACTION = 5;
  localparam int WINDOW   = 1 << FRACTION;
  localparam int PW       = 24 + FRACTION;
  localparam int WW       = PW + 3;
  localparam logic signed [WW-1:0] ONE_CYCLE = WW'(WINDOW);

  // ---------------------------------------------------------------------
  // Per-group bits, {lost, context, owed}, one memory per device

  logic [1:0] bits_write;
  logic [2:0] bits_write_data;
  logic [GW-1:0] bits_write_addr;
  logic [GW-1:0] bits_read_addr;
  logic [1:0][2:0] bits_read;
  logic       sweeping;
  logic [GW-1:0] sweep_addr;

  for (genvar d = 0; d < 2; d++) begin : g_bits
    (* ram_style = "block" *) logic [2:0] bits [GROUPS];

    always_ff @(posedge clk)
      if (bits_write[d] || sweeping)
        bits[sweeping ? sweep_addr : bits_write_addr] <= sweeping ? 3'b000 : bits_write_data;

    always_ff @(posedge clk)
      bits_read[d] <= bits[bits_read_addr];
  end

  // ---------------------------------------------------------------------
  // State

  typedef enum logic [3:0] {
    M_IDLE, M_EVENT, M_GROUP, M_NUMBER, M_PLAN, M_PLAN_BITS, M_COMMAND
  } main_state_e;

  main_state_e state;
  logic        side;
  logic [35:0] event_word;
  logic [7:0]  event_age;
  logic [1:0][7:0] start_age;
  logic [23:0] interval;

  // frame numbering and the start lists
  logic [31:0]      next_frame;
  logic             epoch;
  logic [31:0]      number_word;
  logic [31:0]      resolve_frame;
  logic [15:0]      missing_until;
  logic [31:0]      answer;
  logic [1:0][3:0]            list_head;
  logic [1:0][4:0]            list_count;
  logic [1:0][LIST-1:0][9:0]  list_sequence;
  logic [1:0][31:0]           list_read;

  // watchdog
  logic [23:0]           since_start;
  logic [PW-1:0]         period;
  logic                  period_known;
  logic [PW:0]           grace;
  logic [PW-1:0]         interval_sum;
  logic [FRACTION:0]     interval_count;
  logic                  window_full;
  logic                  seen_start;
  logic                  clean_interval;
  logic [23:0]           learn_interval;
  logic [15:0]           learn_frame;
  logic                  learn_armed;
  logic signed [WW-1:0]  watchdog_left;
  logic signed [WW-1:0]  watchdog_step;
  logic                  watchdog_due;
  logic [1:0]            timeouts_owed;
  logic [1:0]            timeouts_next;
  logic                  timeout;

  // relearning a changed period from a pair of start intervals
  localparam int FLOOR = COLS * ROWS / 4;

  logic [24:0]           period_low;
  logic [24:0]           period_high;
  logic [23:0]           pair_first;
  logic [24:0]           pair_low;
  logic [24:0]           pair_high;
  logic                  pair_open;
  logic                  relearn_decide;
  logic                  interval_usable;
  logic                  interval_agrees;
  logic                  interval_on_period;
  logic                  reopened;

  // dividing an interval by the period to find lost starts
  logic                  judging;
  logic                  verdict_settle;
  logic                  judge_busy;
  logic [4:0]            judge_steps;
  logic [PW-1:0]         judge_divisor;
  logic [PW-1:0]         judge_remainder;
  logic [PW-1:0]         judge_tolerance;
  logic [PW-1:0]         judge_upper;
  logic                  judge_off;
  logic                  judge_on;
  logic                  judge_agrees;
  logic                  judge_free;
  logic                  quotient_one;
  logic                  quotient_two;
  logic                  judge_multiple;
  logic [1:0]            period_reload;
  logic [15:0]           relearns;

  // Frames each slice reported done, in order. A full queue holds every
  // event of its slice, starts too, so it must cover the frames that a
  // stalled slice keeps in its pixel and write queues.
  logic [4:0]  done_read [2];
  logic [4:0]  done_write [2];
  logic [5:0]  done_count [2];

  // ring
  logic [255:0] history;
  logic [7:0]   window_count;
  logic [31:0]  release_block;
  logic [31:0]  release_frame;
  logic         last_empty;

  // descriptors
  logic [1:0]             desc_valid;
  logic [1:0][31:0]       desc_block;
  logic [1:0]             desc_abandoned;
  logic [1:0]             desc_freed;
  logic [1:0][127:0]      desc_mask;
  logic [1:0][7:0]        desc_count;
  logic [1:0]             desc_prev_empty;
  logic [1:0]             desc_bank;
  logic [1:0][31:0]       desc_limit;
  logic [1:0]             desc_lost;
  logic [1:0][1:0]        desc_passed;
  logic [1:0][1:0][1:0]   desc_kind;
  logic [1:0][1:0][13:0]  desc_skipped;
  logic [1:0][1:0][5:0]   desc_open;

  // lanes
  logic [1:0][31:0]   lane_block;
  logic [1:0]         lane_entered;
  logic [1:0][GW-1:0] lane_group;
  logic [1:0][1:0]    lane_pass;
  logic [1:0][13:0]   lane_mark;
  logic [1:0]         lane_released;
  logic [1:0][CW-1:0] credit;
  logic [1:0][5:0]    bank_groups;

  // Groups of each lane with the owed or the lost bit set. The flags are
  // registered and lag the counts by a cycle. The counts change only in
  // M_GROUP, M_PLAN_BITS and the clears. M_PLAN always comes at least a
  // cycle after them, and for the run start the lag after M_GROUP, which
  // only lowers a count, can only hold it a cycle longer.
  logic [1:0][GW:0]   owed_count;
  logic [1:0][GW:0]   lost_count;
  logic [1:0]         lane_owes;
  logic [1:0]         lane_lost;

  // command in flight
  logic [2:0]  command_index;
  logic        command_context;
  logic        command_restart;

  // run start
  logic start_pending;

  // counters
  logic [31:0]      frames_committed;
  logic [31:0]      frames_missing;
  logic [31:0]      frames_cut;
  logic             cut_seen;
  logic [15:0]      last_cut;
  logic [31:0]      words_dropped;
  logic [31:0]      blocks_abandoned;
  logic [1:0][15:0] groups_dropped;
  logic [1:0][15:0] writebacks_unmatched;
  logic [1:0][15:0] writebacks_torn;
  logic [1:0][15:0] groups_lost;
  logic [15:0]      descriptor_collisions;
  logic [15:0]      status_dropped;
  logic [15:0]      cut_since;
  logic [15:0]      dropped_since;

  // ---------------------------------------------------------------------
  // Decisions read from the state

  logic [1:0]        head_stale;
  logic [1:0]        head_known;
  logic [1:0]        head_commit;
  logic [1:0][32:0]  done_head;
  logic              resolve_missing;
  logic              resolve_due;
  logic              stale_due;
  logic              resolve_valid;
  logic [255:0]      history_next;
  logic [7:0]        window_next;

  logic [1:0][15:0] head_diff;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      head_diff[d]   = done_head[d][15:0] - resolve_frame[15:0];
      head_stale[d]  = done_count[d] != 0 && head_diff[d][15];
      head_known[d]  = done_count[d] != 0 && !head_diff[d][15];
      head_commit[d] = head_known[d] && head_diff[d] == 0 && done_head[d][32];
    end
  end

  // Frame numbers go out with the run epoch in bit 31
  assign number_word = {epoch, next_frame[30:0]};

  assign resolve_missing = $signed(16'(resolve_frame[15:0] - missing_until)) < 16'sd0;
  assign stale_due       = |head_stale;
  assign resolve_due     = resolve_frame != next_frame && !stale_due
                        && (resolve_missing || &head_known);
  assign resolve_valid   = !resolve_missing && &head_commit;
  assign history_next    = {resolve_valid, history[255:1]};
  assign window_next     = window_count + 8'(resolve_valid) - 8'(history[128]);

  // Retire blocks in order. The older descriptor sits in the slot of the
  // next block to release, and while it is live the newer one waits, so a
  // block held by a lost group cannot let its successor's status pass it.
  logic [1:0] retire_ready;
  logic       retire_due;
  logic       retire_entry;

  always_comb begin
    for (int e = 0; e < 2; e++)
      retire_ready[e] = desc_valid[e] && &desc_passed[e] && (desc_freed[e] || desc_abandoned[e]);
    retire_entry = desc_valid[release_block[0]] ? release_block[0] : !release_block[0];
    retire_due   = retire_ready[retire_entry];
  end

  logic [1:0] plan_due;
  logic       plan_side;
  logic       plan_turn;
  logic       event_turn;

  always_comb begin
    for (int d = 0; d < 2; d++)
      plan_due[d] = !start_pending && !sweeping
                 && (lane_entered[d] ? (desc_abandoned[lane_block[d][0]] || credit[d] < CW'(CREDITS))
                                     : lane_released[d]);
    plan_side = plan_due[plan_turn] ? plan_turn : !plan_turn;
  end

  // Status words of the entry being retired
  logic [127:0] status_word;

  always_comb begin
    status_word          = '0;
    status_word[31:0]    = desc_block[retire_entry];
    status_word[39:32]   = desc_count[retire_entry];
    status_word[40]      = desc_count[retire_entry] != 8'd128;
    status_word[41]      = desc_abandoned[retire_entry];
    status_word[42]      = desc_kind[retire_entry][0] == PASS_SKIP && desc_kind[retire_entry][1] == PASS_SKIP;
    status_word[43]      = desc_kind[retire_entry][0] == PASS_CONTEXT || desc_kind[retire_entry][1] == PASS_CONTEXT;
    status_word[44]      = desc_bank[retire_entry];
    status_word[46:45]   = desc_kind[retire_entry][0];
    status_word[61:48]   = desc_skipped[retire_entry][0];
    status_word[77:64]   = desc_skipped[retire_entry][1];
    status_word[79:78]   = desc_kind[retire_entry][1];
    status_word[95:80]   = cut_since;
    status_word[111:96]  = dropped_since;
    status_word[127:112] = status_dropped;
  end

  // Command words of the lane being planned
  logic        plan_lane;
  logic        plan_entry;
  logic [31:0] command_word;
  logic [GW-1:0] plan_group;

  assign plan_entry = lane_block[plan_lane][0];
  assign plan_group = lane_group[plan_lane];

  logic [127:0] plan_mask;
  logic [12:0]  plan_group_index;

  assign plan_mask        = lane_pass[plan_lane] == PASS_DATA ? desc_mask[plan_entry] : '0;
  assign plan_group_index = 13'(plan_group);

  always_comb begin
    case (command_index)
      3'd0: command_word = lane_block[plan_lane];
      3'd1: begin
        command_word = 32'({plan_group_index[12:1], plan_lane, plan_group_index[0], 4'b0000});
        command_word[HDR_PARAM_BANK] = desc_bank[plan_entry];
        command_word[HDR_CTX_VALID]  = command_context;
        command_word[HDR_RESTART]    = command_restart;
        command_word[HDR_FAULT]      = lane_pass[plan_lane] != PASS_DATA || desc_count[plan_entry] != 8'd128;
      end
      3'd2: command_word = plan_mask[31:0];
      3'd3: command_word = plan_mask[63:32];
      3'd4: command_word = plan_mask[95:64];
      3'd5: command_word = plan_mask[127:96];
      3'd6: command_word = {7'd0, lane_block[plan_lane][3:0], desc_limit[plan_entry][7:0], plan_group_index};
      default: command_word = desc_limit[plan_entry];
    endcase
  end

  assign command_data = {command_index == 3'd0, 1'b0, command_word};

  // Abandon test for a frame number being given out
  function automatic logic reaches(input logic [15:0] frame, input logic [15:0] limit);
    return $signed(16'(frame - limit)) >= 16'sd0;
  endfunction

  // Release a block abandoned when its overwrite limit has been numbered
  logic release_late;

  assign release_late = reaches(16'(next_frame - 1'b1), 16'(release_frame + 32'(RING_FRAMES - BLOCK_FRAMES + 1)));

  // Event fields
  logic [3:0]    event_type;
  logic [GW-1:0] event_group;
  logic [3:0]    event_tag;
  logic          event_bank;
  logic [1:0]    event_match;
  logic [2:0]    event_bits;
  logic [2:0]    plan_bits;

  assign event_type  = event_word[35:32];
  assign event_group = event_word[GW-1:0];
  assign event_tag   = event_word[16:13];
  assign event_bank  = event_word[17];
  assign event_bits  = bits_read[side];
  assign plan_bits   = bits_read[plan_lane];

  always_comb
    for (int e = 0; e < 2; e++)
      event_match[e] = desc_valid[e] && desc_block[e][3:0] == event_tag;

  // Compare each list with the head of its slice's event queue a cycle
  // ahead, so the start's own cycle only looks for the first hit. The lists
  // change only in M_EVENT, and M_IDLE always lies between two of those.
  logic [1:0][LIST-1:0]   sequence_hit;
  logic [1:0][LIST-1:0]   list_match;
  logic [1:0][2*LIST-1:0] hit_pair;

  always_comb
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < LIST; i++)
        sequence_hit[d][i] = list_sequence[d][i] == event_data[d][9:0];
      hit_pair[d] = {sequence_hit[d], sequence_hit[d]} >> list_head[d];
    end

  always_ff @(posedge clk)
    for (int d = 0; d < 2; d++)
      for (int j = 0; j < LIST; j++)
        list_match[d][j] <= hit_pair[d][j] && 5'(j) < list_count[d];

  // Find the first entry from the head with the start's sequence
  logic       start_found;
  logic [3:0] start_skip;
  logic [3:0] start_entry;
  logic [3:0] list_tail;

  always_comb begin
    start_found = 1'b0;
    start_skip  = '0;
    for (int j = LIST - 1; j >= 0; j--)
      if (list_match[side][j]) begin
        start_found = 1'b1;
        start_skip  = 4'(j);
      end
  end

  assign start_entry = list_head[side] + start_skip;
  assign list_tail   = list_head[!side] + list_count[!side][3:0];

  assign timeout = run_enable && period_known && timeouts_owed != '0;

  // Status queue
  logic         status_push;
  logic [127:0] status_head;
  logic         status_empty;
  logic [2:0]   status_level;
  logic [1:0]   status_index;

  ct_fifo #(.WIDTH(128), .DEPTH(4)) status_queue (
    .clk, .rst, .clear(1'b0),
    .push(status_push), .push_data(status_word),
    .pop(status_valid && status_ready && status_last), .head(status_head), .empty(status_empty),
    .level(status_level), .room()
  );

  assign status_valid = !status_empty;
  assign status_data  = status_head[32 * status_index +: 32];
  assign status_first = status_index == 2'd0;
  assign status_last  = status_index == 2'd3;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      status_index <= '0;
    else if (status_valid && status_ready)
      status_index <= status_index + 1'b1;

  // Time each start from its arrival at the head of its event queue, so
  // the learned period does not take up the wait for the planner
  assign interval = since_start - 24'(event_age);

  // Add a learned interval to the window
  logic [PW-1:0]     interval_total;
  logic [FRACTION:0] count_next;
  logic              period_update;
  logic [PW-1:0]     period_next;

  assign interval_total = interval_sum + PW'(learn_interval);
  assign count_next     = interval_count + 1'b1;

  // Until the first window is full, take the period from the first 1, 2,
  // 4, 8 and 16 intervals, so that it is usable at once and sharpens as
  // the window fills
  always_comb begin
    period_update = count_next == (FRACTION + 1)'(WINDOW);
    period_next   = interval_total;
    for (int j = 0; j < FRACTION; j++)
      if (!window_full && count_next == (FRACTION + 1)'(1 << j)) begin
        period_update = 1'b1;
        period_next   = interval_total << (FRACTION - j);
      end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      start_age <= '0;
    else
      for (int d = 0; d < 2; d++)
        if (event_ready[d] || !event_valid[d] || event_data[d][35:32] != EV_START)
          start_age[d] <= '0;
        else if (start_age[d] != '1)
          start_age[d] <= start_age[d] + 1'b1;
  end

  // ---------------------------------------------------------------------
  // Main sequence. One job at a time: resets, run start, events, the
  // watchdog, resolving, retiring and planning, in that order.

  logic clearing;
  logic idle_job;
  logic job_event;
  logic job_timeout;
  logic timeout_held;
  logic job_stale;
  logic job_resolve;
  logic job_retire;
  logic job_plan;

  // Hold the run start until no group is owed, so that no group event of
  // the old run reaches the bits of the new one
  assign clearing    = state == M_IDLE && start_pending && !slices_reset && credit == '0
                    && lane_owes == '0;
  assign idle_job    = state == M_IDLE && !slices_reset && !clearing;
  assign job_event   = idle_job && |event_ready;
  assign job_timeout = idle_job && !job_event && timeout && !timeout_held;
  assign job_stale   = idle_job && !job_event && !timeout && stale_due;
  assign job_resolve = idle_job && !job_event && !timeout && !stale_due && resolve_due;
  assign job_retire  = idle_job && !job_event && !timeout && !stale_due && !resolve_due && retire_due;
  assign job_plan    = idle_job && !job_event && !timeout && !stale_due && !resolve_due && !retire_due
                    && |plan_due;

  // Hold an owed deadline while a start waits for a verdict, because the
  // start came first and takes its number first, as any waiting event does
  always_comb begin
    timeout_held = 1'b0;
    for (int d = 0; d < 2; d++)
      if (judge_busy && event_valid[d] && event_data[d][35:32] == EV_START)
        timeout_held = 1'b1;
  end

  // Count the watchdog in fractions of a ctrl cycle. A deadline that the
  // main sequence has not yet served is owed, not lost, and the next one
  // is counted from the deadline itself, so the cadence carries the
  // fraction and any wait for the sequence.
  assign watchdog_due = watchdog_left[WW-1];

  always_comb begin
    timeouts_next = timeouts_owed;
    if (run_enable && period_known && watchdog_due && (timeouts_owed != '1 || job_timeout))
      timeouts_next = timeouts_next + 1'b1;
    if (job_timeout)
      timeouts_next = timeouts_next - 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grace         <= '0;
      watchdog_step <= '0;
      period_low    <= '0;
      period_high   <= '0;
      pair_low      <= '0;
      pair_high     <= '0;
    end else begin
      grace         <= {1'b0, period} + {2'b0, period[PW-1:1]};
      watchdog_step <= WW'(period) - ONE_CYCLE;
      period_low    <= 25'(period[PW-1:FRACTION]) - 25'(period[PW-1:FRACTION+3]);
      period_high   <= 25'(period[PW-1:FRACTION]) + 25'(period[PW-1:FRACTION+3]);
      pair_low      <= 25'(pair_first) - 25'(pair_first[23:4]);
      pair_high     <= 25'(pair_first) + 25'(pair_first[23:4]);
    end

  // Judge each new start's interval, as its number is given, against bounds
  // registered from the period and the first of the pair. An interval off
  // the period is then divided by the period, because one that lies near a
  // whole multiple of it is taken as lost starts. The divisor is doubled
  // until it would pass the interval and then halved back one quotient bit
  // a cycle, so an interval of k periods takes about 2 log2(k) cycles. New
  // starts wait while an interval is judged, so the verdicts stay in order.
  logic          judge_start;
  logic          judge_aligning;
  logic [PW:0]   judge_doubled;
  logic [PW:0]   judge_difference;
  logic [PW-1:0] remainder_next;
  logic          quotient_one_next;
  logic          quotient_two_next;

  // Hold new starts until two cycles after a verdict, when the bounds
  // registered from a relearned period and a new pair are in place
  assign judge_busy = judging || relearn_decide || verdict_settle;

  assign judge_start = state == M_EVENT && event_type == EV_START && !start_found && period_known
                    && !slices_reset;

  assign judge_doubled     = {judge_divisor, 1'b0};
  assign judge_difference  = {1'b0, judge_remainder} - {1'b0, judge_divisor};
  assign remainder_next    = judge_difference[PW] ? judge_remainder : judge_difference[PW-1:0];
  assign quotient_one_next = quotient_one || !judge_difference[PW];
  assign quotient_two_next = quotient_two || (!judge_difference[PW] && judge_steps != 0);
  assign judge_multiple    = (quotient_two_next && remainder_next <= judge_tolerance)
                          || (quotient_one_next && remainder_next >= judge_upper);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      judging            <= 1'b0;
      verdict_settle     <= 1'b0;
      judge_aligning     <= 1'b0;
      judge_steps        <= '0;
      judge_divisor      <= '0;
      judge_remainder    <= '0;
      judge_tolerance    <= '0;
      judge_upper        <= '0;
      judge_off          <= 1'b0;
      judge_on           <= 1'b0;
      judge_agrees       <= 1'b0;
      judge_free         <= 1'b0;
      quotient_one       <= 1'b0;
      quotient_two       <= 1'b0;
      relearn_decide     <= 1'b0;
      interval_usable    <= 1'b0;
      interval_agrees    <= 1'b0;
      interval_on_period <= 1'b0;
    end else begin
      relearn_decide <= 1'b0;
      verdict_settle <= relearn_decide;

      if (slices_reset || clearing) begin
        judging <= 1'b0;
      end else if (judge_start) begin
        // Capture the interval and the bounds
        judging         <= 1'b1;
        judge_aligning  <= 1'b1;
        judge_off       <= 25'(interval) >= 25'(FLOOR) && since_start != '1
                        && (25'(interval) < period_low || 25'(interval) > period_high);
        judge_on        <= since_start != '1 && 25'(interval) >= period_low && 25'(interval) <= period_high;
        judge_agrees    <= pair_open && 25'(interval) >= pair_low && 25'(interval) <= pair_high;
        judge_free      <= reopened || event_word[10];
        judge_remainder <= {interval, FRACTION'(0)};
        judge_divisor   <= period;
        judge_tolerance <= PW'(period[PW-1:4]);
        judge_upper     <= period - PW'(period[PW-1:4]);
        judge_steps     <= '0;
        quotient_one    <= 1'b0;
        quotient_two    <= 1'b0;
      end else if (judging) begin
        if (!judge_off || judge_free) begin
          // Give the verdict at once
          judging            <= 1'b0;
          relearn_decide     <= 1'b1;
          interval_usable    <= judge_off;
          interval_agrees    <= judge_agrees;
          interval_on_period <= judge_on;
        end else if (judge_aligning && judge_doubled <= {1'b0, judge_remainder}) begin
          // Double the divisor while it stays within the interval
          judge_divisor <= judge_doubled[PW-1:0];
          judge_steps   <= judge_steps + 1'b1;
        end else begin
          // Take one quotient bit, the most significant first, and give the
          // verdict with the last
          judge_aligning  <= 1'b0;
          judge_remainder <= remainder_next;
          quotient_one    <= quotient_one_next;
          quotient_two    <= quotient_two_next;
          judge_divisor   <= judge_divisor >> 1;
          judge_steps     <= judge_steps - 1'b1;
          if (judge_steps == 0) begin
            judging            <= 1'b0;
            relearn_decide     <= 1'b1;
            interval_usable    <= !judge_multiple;
            interval_agrees    <= judge_agrees;
            interval_on_period <= judge_on;
          end
        end
      end
    end

  // Take events in turn from the two slices. A done report waits while
  // its slice's done queue is full, and a start while an interval is judged.
  logic [1:0] event_open;

  always_comb
    for (int d = 0; d < 2; d++)
      event_open[d] = event_valid[d] && done_count[d] < 6'(DONE)
                   && !(judge_busy && event_data[d][35:32] == EV_START);

  always_comb begin
    event_ready = '0;
    if (state == M_IDLE) begin
      if (slices_reset)
        event_ready = event_valid;
      else if (!clearing) begin
        if (event_open[event_turn])
          event_ready[event_turn] = 1'b1;
        else if (event_open[!event_turn])
          event_ready[!event_turn] = 1'b1;
      end
    end
  end

  assign number_valid  = {state == M_NUMBER && side, state == M_NUMBER && !side} & ~{2{slices_reset}};
  assign number_data   = answer;
  assign command_valid = {state == M_COMMAND && plan_lane, state == M_COMMAND && !plan_lane}
                       & ~{2{slices_reset}};

  always_comb begin
    bits_write      = '0;
    bits_write_addr = event_group;
    bits_write_data = event_bits;
    bits_read_addr  = state == M_EVENT ? event_group : lane_group[plan_lane];
    if (state == M_GROUP && !sweeping && event_bits[0]) begin
      bits_write[side] = 1'b1;
      // A dropped group was never decoded, so it restarts like a lost one
      bits_write_data  = {event_type == EV_LOST || event_type == EV_DROPPED,
                          event_type == EV_WRITTEN || (event_type != EV_TORN && event_bits[1]),
                          1'b0};
    end else if (state == M_PLAN_BITS && !plan_bits[0]) begin
      bits_write[plan_lane] = 1'b1;
      bits_write_addr       = lane_group[plan_lane];
      bits_write_data       = {1'b0, plan_bits[1], 1'b1};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state                 <= M_IDLE;
      side                  <= 1'b0;
      event_turn            <= 1'b0;
      plan_turn             <= 1'b0;
      event_word            <= '0;
      event_age             <= '0;
      next_frame            <= '0;
      epoch                 <= 1'b0;
      resolve_frame         <= '0;
      missing_until         <= '0;
      answer                <= '0;
      since_start           <= '0;
      period                <= '0;
      period_known          <= 1'b0;
      interval_sum          <= '0;
      interval_count        <= '0;
      window_full           <= 1'b0;
      seen_start            <= 1'b0;
      clean_interval        <= 1'b0;
      learn_interval        <= '0;
      learn_frame           <= '0;
      learn_armed           <= 1'b0;
      period_reload         <= '0;
      pair_open             <= 1'b0;
      pair_first            <= '0;
      reopened              <= 1'b0;
      relearns              <= '0;
      watchdog_left         <= '0;
      timeouts_owed         <= '0;
      done_read             <= '{5'd0, 5'd0};
      done_write            <= '{5'd0, 5'd0};
      done_count            <= '{6'd0, 6'd0};
      history               <= '0;
      window_count          <= '0;
      release_block         <= '0;
      release_frame         <= 32'(BLOCK_FRAMES - 1);
      last_empty            <= 1'b1;
      desc_valid            <= '0;
      desc_block            <= '0;
      desc_abandoned        <= '0;
      desc_freed            <= '0;
      desc_mask             <= '0;
      desc_count            <= '0;
      desc_prev_empty       <= '0;
      desc_bank             <= '0;
      desc_limit            <= '0;
      desc_lost             <= '0;
      desc_passed           <= '0;
      desc_kind             <= '0;
      desc_skipped          <= '0;
      desc_open             <= '0;
      lane_block            <= '0;
      lane_entered          <= '0;
      lane_group            <= '0;
      lane_pass             <= '0;
      lane_mark             <= {NO_MARK, NO_MARK};
      credit                <= '0;
      bank_groups           <= '0;
      owed_count            <= '0;
      lost_count            <= '0;
      plan_lane             <= 1'b0;
      command_index         <= '0;
      command_context       <= 1'b0;
      command_restart       <= 1'b0;
      start_pending         <= 1'b0;
      sweeping              <= 1'b1;
      sweep_addr            <= '0;
      frames_committed      <= '0;
      frames_missing        <= '0;
      frames_cut            <= '0;
      cut_seen              <= 1'b0;
      last_cut              <= '0;
      words_dropped         <= '0;
      blocks_abandoned      <= '0;
      groups_dropped        <= '0;
      writebacks_unmatched  <= '0;
      writebacks_torn       <= '0;
      groups_lost           <= '0;
      descriptor_collisions <= '0;
      status_dropped        <= '0;
      cut_since             <= '0;
      dropped_since         <= '0;
    end else begin
      // Sweep the group bits
      if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == GW'(GROUPS - 1))
          sweeping <= 1'b0;
      end

      // Watchdog, counted while the run is enabled
      if (run_enable && since_start != '1)
        since_start <= since_start + 1'b1;
      if (run_enable && period_known)
        watchdog_left <= watchdog_left + (watchdog_due ? watchdog_step : -ONE_CYCLE);
      timeouts_owed <= timeouts_next;
      period_reload <= {period_reload[0], 1'b0};

      // Count the next deadline from the latest new start once grace holds a
      // new period, also in a slice reset. A start numbered in the same cycle
      // loads it below.
      if (period_reload[1])
        watchdog_left <= WW'(grace) - WW'({since_start, FRACTION'(0)});

      if (run_start)
        start_pending <= 1'b1;

      // Free a block once both lanes have passed it and every group sent
      // of it has finished, unless a lane lost one
      for (int e = 0; e < 2; e++)
        if (desc_valid[e] && &desc_passed[e] && !desc_abandoned[e] && !desc_lost[e]
            && desc_open[e] == '0)
          desc_freed[e] <= 1'b1;

      if (slices_reset) begin
        // The slices and their queues are in reset. Abandon every live
        // block, forget every frame in the ring and start a sweep. The
        // frame number and the learned period are kept.
        state         <= M_IDLE;
        credit        <= '0;
        bank_groups   <= '0;
        owed_count    <= '0;
        lost_count    <= '0;
        done_read     <= '{5'd0, 5'd0};
        done_write    <= '{5'd0, 5'd0};
        done_count    <= '{6'd0, 6'd0};
        history       <= '0;
        window_count  <= '0;
        learn_armed   <= 1'b0;
        pair_open     <= 1'b0;
        sweeping      <= 1'b1;
        sweep_addr    <= '0;
        for (int e = 0; e < 2; e++)
          if (desc_valid[e] && !desc_freed[e] && !desc_abandoned[e]) begin
            desc_abandoned[e] <= 1'b1;
            blocks_abandoned  <= blocks_abandoned + 1'b1;
          end
      end else if (clearing) begin
        next_frame     <= '0;
        epoch          <= !epoch;
        resolve_frame  <= '0;
        missing_until  <= '0;
        period_known   <= 1'b0;
        interval_sum   <= '0;
        interval_count <= '0;
        window_full    <= 1'b0;
        seen_start     <= 1'b0;
        clean_interval <= 1'b0;
        learn_armed    <= 1'b0;
        pair_open      <= 1'b0;
        reopened       <= 1'b0;
        since_start    <= '0;
        watchdog_left  <= '0;
        timeouts_owed  <= '0;
        done_read      <= '{5'd0, 5'd0};
        done_write     <= '{5'd0, 5'd0};
        done_count     <= '{6'd0, 6'd0};
        history        <= '0;
        window_count   <= '0;
        release_block  <= '0;
        release_frame  <= 32'(BLOCK_FRAMES - 1);
        last_empty     <= 1'b1;
        desc_valid     <= '0;
        lane_block     <= '0;
        lane_entered   <= '0;
        lane_group     <= '0;
        lane_mark      <= {NO_MARK, NO_MARK};
        bank_groups    <= '0;
        owed_count     <= '0;
        lost_count     <= '0;
        status_dropped <= '0;
        cut_seen       <= 1'b0;
        cut_since      <= '0;
        dropped_since  <= '0;
        sweeping       <= 1'b1;
        sweep_addr     <= '0;
        start_pending  <= run_start;
      end else begin
        case (state)
          M_IDLE: begin
            if (job_event) begin
              side       <= event_ready[1];
              event_turn <= !event_ready[1];
              event_word <= event_ready[1] ? event_data[1] : event_data[0];
              event_age  <= event_ready[1] ? start_age[1] : start_age[0];
              state      <= M_EVENT;
            end

            // Declare the frame that was due missing
            if (job_timeout) begin
              clean_interval <= 1'b0;
              next_frame     <= next_frame + 1'b1;
              missing_until  <= 16'(next_frame + 1'b1);
              for (int e = 0; e < 2; e++)
                if (desc_valid[e] && !desc_freed[e] && !desc_abandoned[e]
                    && reaches(next_frame[15:0], desc_limit[e][15:0])) begin
                  desc_abandoned[e] <= 1'b1;
                  blocks_abandoned  <= blocks_abandoned + 1'b1;
                end
            end

            // Drop done reports of frames already resolved
            if (job_stale)
              for (int d = 0; d < 2; d++)
                if (head_stale[d]) begin
                  done_read[d]  <= done_read[d] + 1'b1;
                  done_count[d] <= done_count[d] - 1'b1;
                end

            // Resolve the oldest frame, and release a block on its last frame
            if (job_resolve) begin
              resolve_frame <= resolve_frame + 1'b1;
              history       <= history_next;
              window_count  <= window_next;
              for (int d = 0; d < 2; d++)
                if (!resolve_missing && head_diff[d] == 0) begin
                  done_read[d]  <= done_read[d] + 1'b1;
                  done_count[d] <= done_count[d] - 1'b1;
                end
              if (resolve_missing)
                frames_missing <= frames_missing + 1'b1;
              else if (resolve_valid)
                frames_committed <= frames_committed + 1'b1;

              // Learn from the interval between this frame and the one before it
              if (learn_armed && resolve_frame[15:0] == learn_frame) begin
                learn_armed <= 1'b0;
                if (resolve_valid && history[255]) begin
                  interval_sum   <= count_next == (FRACTION + 1)'(WINDOW) ? '0 : interval_total;
                  interval_count <= count_next == (FRACTION + 1)'(WINDOW) ? '0 : count_next;
                  if (count_next == (FRACTION + 1)'(WINDOW))
                    window_full <= 1'b1;
                  if (period_update) begin
                    period       <= period_next;
                    period_known <= 1'b1;
                  end
                  // Keep the watchdog off its deadline until the reload
                  if (!period_known) begin
                    watchdog_left <= ONE_CYCLE <<< 2;
                    timeouts_owed <= '0;
                    period_reload <= 2'b01;
                  end
                end
              end

              if (resolve_frame == release_frame) begin
                if (desc_valid[release_block[0]])
                  descriptor_collisions <= descriptor_collisions + 1'b1;
                if (release_late)
                  blocks_abandoned <= blocks_abandoned + 1'b1;
                desc_valid[release_block[0]]      <= 1'b1;
                desc_block[release_block[0]]      <= release_block;
                desc_abandoned[release_block[0]]  <= release_late;
                desc_freed[release_block[0]]      <= 1'b0;
                desc_mask[release_block[0]]       <= history_next[255:128];
                desc_count[release_block[0]]      <= window_next;
                desc_prev_empty[release_block[0]] <= last_empty;
                desc_bank[release_block[0]]       <= param_bank;
                desc_limit[release_block[0]]      <= release_frame + 32'(RING_FRAMES - BLOCK_FRAMES + 1);
                desc_lost[release_block[0]]       <= 1'b0;
                desc_passed[release_block[0]]     <= '0;
                desc_kind[release_block[0]]       <= '0;
                desc_skipped[release_block[0]]    <= '0;
                desc_open[release_block[0]]       <= '0;
                last_empty    <= window_next == 0;
                release_block <= release_block + 1'b1;
                release_frame <= release_frame + 32'(BLOCK_COMMIT);
              end
            end

            // Send the status of a finished block, or count it dropped
            if (job_retire) begin
              if (!status_push)
                status_dropped <= status_dropped + 1'b1;
              desc_valid[retire_entry] <= 1'b0;
              cut_since     <= '0;
              dropped_since <= '0;
            end

            if (job_plan) begin
              plan_lane <= plan_side;
              plan_turn <= !plan_side;
              state     <= M_PLAN;
            end
          end

          M_EVENT: begin
            state <= M_IDLE;
            case (event_type)
              EV_START: begin
                if (start_found) begin
                  answer <= list_read[side];
                end else begin
                  // A frame new to the planner takes the next number
                  answer         <= number_word;
                  next_frame     <= next_frame + 1'b1;
                  since_start    <= 24'(event_age) + 1'b1;
                  seen_start     <= 1'b1;
                  clean_interval <= 1'b1;

                  // Keep the interval until the frame resolves. Only two
                  // valid frames in a row teach a period, because starts of
                  // cut frames or of a stalled queue can come far too close.
                  learn_interval  <= interval;
                  learn_frame     <= next_frame[15:0];
                  learn_armed     <= seen_start && clean_interval;

                  // The first start after the split reopens lets any
                  // agreeing pair be learned, multiples of the period too
                  if (event_word[10])
                    reopened <= 1'b1;
                  if (period_known) begin
                    watchdog_left <= WW'(grace) - WW'({event_age, FRACTION'(0)});
                    timeouts_owed <= '0;
                  end
                  for (int e = 0; e < 2; e++)
                    if (desc_valid[e] && !desc_freed[e] && !desc_abandoned[e]
                        && reaches(next_frame[15:0], desc_limit[e][15:0])) begin
                      desc_abandoned[e] <= 1'b1;
                      blocks_abandoned  <= blocks_abandoned + 1'b1;
                    end
                end
                state <= M_NUMBER;
              end

              EV_COMMIT, EV_CUT: begin
                // Ignore a report from before a run start, and a frame that
                // was never given out
                if (event_word[31] == epoch && event_word[30:0] != next_frame[30:0]
                    && !reaches(event_word[15:0], next_frame[15:0])) begin
                  done_write[side] <= done_write[side] + 1'b1;
                  done_count[side] <= done_count[side] + 1'b1;

                  // Count a frame cut by either slice once
                  if (event_type == EV_CUT && (!cut_seen || !reaches(last_cut, event_word[15:0]))) begin
                    cut_seen   <= 1'b1;
                    last_cut   <= event_word[15:0];
                    frames_cut <= frames_cut + 1'b1;
                    if (cut_since != '1)
                      cut_since <= cut_since + 1'b1;
                  end
                end
              end

              EV_SENT: begin
                credit[side] <= credit[side] - 1'b1;
              end

              EV_DROPPED, EV_WRITTEN, EV_TORN, EV_LOST: begin
                if (event_type == EV_DROPPED)
                  credit[side] <= credit[side] - 1'b1;
                state <= M_GROUP;
              end

              EV_UNMATCHED: begin
                writebacks_unmatched[side] <= writebacks_unmatched[side] + 1'b1;
              end

              EV_WORDS_LOST: begin
                words_dropped <= words_dropped + 32'(event_word[15:0]);
                dropped_since <= (17'(dropped_since) + 17'(event_word[15:0]) > 17'hFFFF)
                               ? '1 : dropped_since + event_word[15:0];
              end

              default: ;
            endcase
          end

          // Finish a group. A group whose owed bit is clear was sent before
          // a run start or an sdram reset, and its event changes nothing.
          M_GROUP: begin
            state <= M_IDLE;
            if (sweeping || !event_bits[0]) begin
              if (event_type == EV_WRITTEN || event_type == EV_TORN)
                writebacks_unmatched[side] <= writebacks_unmatched[side] + 1'b1;
            end else begin
              bank_groups[event_bank] <= bank_groups[event_bank] - 1'b1;
              owed_count[side]        <= owed_count[side] - 1'b1;
              if (event_type == EV_LOST || event_type == EV_DROPPED)
                lost_count[side] <= lost_count[side] + 1'b1;
              // A lost group stays outstanding for its block. The block keeps
              // a lost flag instead of the count, which repeated det resets
              // could otherwise overflow, and is never freed.
              for (int e = 0; e < 2; e++)
                if (event_match[e]) begin
                  desc_open[e][side] <= desc_open[e][side] - 1'b1;
                  if (event_type == EV_LOST)
                    desc_lost[e] <= 1'b1;
                end
              case (event_type)
                EV_DROPPED: groups_dropped[side]  <= groups_dropped[side] + 1'b1;
                EV_TORN:    writebacks_torn[side] <= writebacks_torn[side] + 1'b1;
                EV_LOST:    groups_lost[side]     <= groups_lost[side] + 1'b1;
                default: ;
              endcase
            end
          end

          M_NUMBER: begin
            if (number_ready[side])
              state <= M_IDLE;
          end

          // Enter, skip or leave a block, or read the bits of the next group
          M_PLAN: begin
            state <= M_IDLE;
            if (!lane_entered[plan_lane]) begin
              lane_group[plan_lane] <= '0;
              if (desc_count[plan_entry] != 0) begin
                lane_pass[plan_lane]    <= PASS_DATA;
                lane_entered[plan_lane] <= 1'b1;
              end else if (desc_prev_empty[plan_entry] && lane_mark[plan_lane] == NO_MARK
                           && !lane_lost[plan_lane]) begin
                // Decide the skip only when nothing is owed, because an owed
                // group can still come back lost or dropped
                if (!lane_owes[plan_lane]) begin
                  desc_passed[plan_entry][plan_lane] <= 1'b1;
                  desc_kind[plan_entry][plan_lane]   <= PASS_SKIP;
                  lane_block[plan_lane]              <= lane_block[plan_lane] + 1'b1;
                end
              end else begin
                lane_pass[plan_lane]    <= PASS_CONTEXT;
                lane_entered[plan_lane] <= 1'b1;
              end
            end else if (desc_abandoned[plan_entry]) begin
              desc_passed[plan_entry][plan_lane]  <= 1'b1;
              desc_kind[plan_entry][plan_lane]    <= lane_pass[plan_lane];
              desc_skipped[plan_entry][plan_lane] <= NO_MARK - 14'(plan_group);
              lane_mark[plan_lane]    <= 14'(plan_group);
              lane_block[plan_lane]   <= lane_block[plan_lane] + 1'b1;
              lane_entered[plan_lane] <= 1'b0;
            end else begin
              state <= M_PLAN_BITS;
            end
          end

          // Send the group unless the block before still owes it
          M_PLAN_BITS: begin
            state <= M_IDLE;
            if (!plan_bits[0]) begin
              command_index   <= '0;
              command_context <= plan_bits[1];
              command_restart <= 14'(plan_group) >= lane_mark[plan_lane] || plan_bits[2];
              credit[plan_lane] <= credit[plan_lane] + 1'b1;
              owed_count[plan_lane] <= owed_count[plan_lane] + 1'b1;
              if (plan_bits[2])
                lost_count[plan_lane] <= lost_count[plan_lane] - 1'b1;
              bank_groups[desc_bank[plan_entry]] <= bank_groups[desc_bank[plan_entry]] + 1'b1;
              desc_open[plan_entry][plan_lane]   <= desc_open[plan_entry][plan_lane] + 1'b1;
              state <= M_COMMAND;
            end
          end

          M_COMMAND: begin
            if (command_ready[plan_lane]) begin
              command_index <= command_index + 1'b1;
              if (command_index == 3'd7) begin
                state <= M_IDLE;
                if (plan_group == GW'(GROUPS - 1)) begin
                  desc_passed[plan_entry][plan_lane] <= 1'b1;
                  desc_kind[plan_entry][plan_lane]   <= lane_pass[plan_lane];
                  lane_mark[plan_lane]    <= NO_MARK;
                  lane_block[plan_lane]   <= lane_block[plan_lane] + 1'b1;
                  lane_entered[plan_lane] <= 1'b0;
                end else begin
                  lane_group[plan_lane] <= plan_group + 1'b1;
                end
              end
            end
          end

          default: state <= M_IDLE;
        endcase

        // Take a pair of agreeing intervals that are off the period as the
        // new period, and restart the window with them
        if (relearn_decide) begin
          if (interval_on_period)
            reopened <= 1'b0;
          if (!interval_usable) begin
            pair_open <= 1'b0;
          end else if (interval_agrees) begin
            pair_open      <= 1'b0;
            reopened       <= 1'b0;
            period         <= {25'(pair_first) + 25'(learn_interval), 4'b0000};
            interval_sum   <= PW'(pair_first) + PW'(learn_interval);
            interval_count <= (FRACTION + 1)'(2);
            window_full    <= 1'b0;
            learn_armed    <= 1'b0;
            relearns       <= relearns + 1'b1;
            period_reload  <= 2'b01;
          end else begin
            pair_first <= learn_interval;
            pair_open  <= 1'b1;
          end
        end
      end
    end
  end

  assign status_push = job_retire && status_level < 3'd4;

  // Keep the done reports and the start-list numbers, one LUT RAM each
  // per slice, so each has a single write and a single read port
  for (genvar d = 0; d < 2; d++) begin : g_slice_queues
    logic [32:0] reports [DONE];
    logic [31:0] numbers [LIST];

    always_ff @(posedge clk) begin
      if (state == M_EVENT && (event_type == EV_COMMIT || event_type == EV_CUT) && side == 1'(d))
        reports[done_write[d]] <= {event_type == EV_COMMIT, event_word[31:0]};
      if (state == M_EVENT && event_type == EV_START && !start_found && side != 1'(d))
        numbers[list_tail] <= number_word;
    end

    assign done_head[d] = reports[done_read[d]];
    assign list_read[d] = numbers[4'(list_head[d] + start_skip)];
  end

  // ---------------------------------------------------------------------
  // Start lists, one ring each. A matched start takes its entry and drops
  // the entries ahead of it. A new start empties the slice's list and adds
  // its number at the tail of the other list, overwriting the oldest entry
  // when that list is full.

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      list_head  <= '0;
      list_count <= '0;
    end else if (slices_reset || clearing) begin
      list_count <= '0;
    end else if (state == M_EVENT && event_type == EV_START) begin
      if (start_found) begin
        list_head[side]  <= start_entry + 1'b1;
        list_count[side] <= list_count[side] - 5'(start_skip) - 1'b1;
      end else begin
        list_count[side] <= '0;
        if (list_count[!side][4])
          list_head[!side] <= list_head[!side] + 1'b1;
        else
          list_count[!side] <= list_count[!side] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (state == M_EVENT && event_type == EV_START && !start_found)
      list_sequence[!side][list_tail] <= event_word[9:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_owes <= '0;
      lane_lost <= '0;
    end else
      for (int d = 0; d < 2; d++) begin
        lane_owes[d] <= owed_count[d] != 0;
        lane_lost[d] <= lost_count[d] != 0;
      end

  // ---------------------------------------------------------------------
  // Blocks each lane can enter

  always_comb
    for (int d = 0; d < 2; d++)
      lane_released[d] = desc_valid[lane_block[d][0]] && desc_block[lane_block[d][0]] == lane_block[d];

  // ---------------------------------------------------------------------
  // Parameter banks in use

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      bank_busy <= '1;
    else
      for (int b = 0; b < 2; b++)
        bank_busy[b] <= param_bank == 1'(b)
                     || |(desc_valid & (b == 1 ? desc_bank : ~desc_bank))
                     || bank_groups[b] != 0
                     || lane_bank_busy[b];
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
          16'h0000: lb_rdata <= {24'd0, reopened, slices_reset, start_pending, sweeping, period_known,
                                 resolve_frame != next_frame, desc_valid[1], desc_valid[0]};
          16'h0001: lb_rdata <= next_frame;
          16'h0002: lb_rdata <= release_block;
          16'h0003: lb_rdata <= 32'(period[PW-1:FRACTION]);
          16'h0004: lb_rdata <= frames_committed;
          16'h0005: lb_rdata <= frames_missing;
          16'h0006: lb_rdata <= frames_cut;
          16'h0007: lb_rdata <= words_dropped;
          16'h0008: lb_rdata <= blocks_abandoned;
          16'h0009: lb_rdata <= {groups_dropped[1], groups_dropped[0]};
          16'h000A: lb_rdata <= {writebacks_unmatched[1], writebacks_unmatched[0]};
          16'h000B: lb_rdata <= {writebacks_torn[1], writebacks_torn[0]};
          16'h000C: lb_rdata <= {status_dropped, descriptor_collisions};
          16'h000D: lb_rdata <= {groups_lost[1], groups_lost[0]};
          16'h000E: lb_rdata <= {16'd0, relearns};
          16'h001?: lb_rdata <= (lb_addr[3] == 1'b0) ? history[32 * lb_addr[2:0] +: 32] : 32'd0;
          default:  lb_rdata <= 32'd0;
        endcase
      end
    end
  end

endmodule
