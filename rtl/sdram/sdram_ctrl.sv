// SDRAM controller, x32 SDR
module sdram_ctrl #(
  parameter int RELAY          = 0,
  parameter int INIT_WAIT      = 26800,
  parameter int INIT_REFRESHES = 8,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RAS          = 6,
  parameter int T_RC           = 9,
  parameter int T_RRD          = 2,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 9,
  parameter int T_MRD          = 2,
  parameter int T_REFI         = 1040,
  parameter int REFRESH_BATCH  = 4
) (
  input  logic        clk,
  input  logic        rst,
  output logic        init_done,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // The three low column bits are 0 for a burst of eight.
  input  logic [23:0] cmd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  localparam int CAS_LATENCY   = 3;
  localparam int BURST         = 8;
  localparam int READ_TO_WRITE = CAS_LATENCY + BURST + 1;
  localparam int READ_TO_PRE   = BURST;
  localparam int WRITE_TO_PRE  = BURST - 1 + T_WR;
  localparam int READ_LATENCY  = 6 + 2 * RELAY;
  localparam int QUEUE_DEPTH   = 4;
  localparam int PREPARE_DEPTH = 3;
  localparam int BUFFER_WORDS  = 32;
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_011;

  // encode commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef struct packed {
    logic        write;
    logic [1:0]  bank;
    logic [12:0] row;
    logic [5:0]  column;
  } request_t;

  typedef enum logic [2:0] {
    INIT_POWER_UP,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    RUNNING
  } phase_e;

  typedef enum logic [2:0] {
    ISSUE_NONE,
    ISSUE_CAS,
    ISSUE_PRECHARGE,
    ISSUE_ACTIVATE,
    ISSUE_PRECHARGE_ALL,
    ISSUE_REFRESH,
    ISSUE_MODE
  } issue_e;

  // A wait counter holds the cycles still to pass before its command is
  // legal. Its flag is set when the command may execute in the next cycle,
  // which is when a command chosen now will execute.
  typedef struct packed {
    logic [3:0] count;
    logic       ready;
  } wait_t;

  function automatic wait_t wait_start(input int cycles);
    wait_t w;
    w.count = 4'(cycles - 1);
    w.ready = (cycles <= 2);
    return w;
  endfunction

  function automatic wait_t wait_step(input logic [3:0] count);
    wait_t n;
    n.count = (count != 0) ? count - 4'd1 : 4'd0;
    n.ready = (n.count <= 1);
    return n;
  endfunction

  phase_e      phase;
  logic [15:0] init_count;
  logic [3:0]  init_refreshes_left;

  request_t               queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_open;
  logic [QUEUE_DEPTH-1:0] queue_hit;
  logic [QUEUE_DEPTH-1:0] same_bank [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_act_ready;
  logic [QUEUE_DEPTH-1:0] entry_pre_ready;
  logic                   head_cas_ready;
  logic [2:0]             queue_count;

  request_t    incoming;
  logic        incoming_valid;

  logic [3:0]  bank_open;
  logic [3:0][12:0] bank_row;
  wait_t       act_wait [4];
  wait_t       cas_wait [4];
  wait_t       pre_wait [4];
  wait_t       rrd_wait;
  wait_t       bus_wait;
  wait_t       turn_wait;

  issue_e      exec;
  logic [1:0]  exec_bank;
  logic [12:0] exec_row;
  logic        exec_write;
  logic [5:0]  exec_column;

  logic [10:0] refresh_timer;
  logic [3:0]  refresh_debt;
  logic        refresh_forced;

  logic [31:0] buffer [BUFFER_WORDS];
  logic [3:0]  buffer_mask [BUFFER_WORDS];
  logic [4:0]  buffer_write_ptr;
  logic [4:0]  buffer_read_ptr;
  logic [2:0]  pending_bursts;
  logic [2:0]  ready_bursts;
  logic [2:0]  held_bursts;
  logic [2:0]  burst_words_left;
  logic        write_burst;

  logic [3:0]  read_window;
  logic [3:0]  read_strobe;

  logic        core_cke;
  logic [3:0]  core_cmd;
  logic [1:0]  core_ba;
  logic [12:0] core_addr;
  logic [3:0]  core_dqm;
  logic [31:0] core_dq;
  logic [3:0]  core_oe;

  // Take requests

  // The request ready and the pull ready are flops, loaded with the value
  // that the compare of the counts would give in the next cycle, so that the
  // slice's accept and pull take them from a register wherever the placer
  // puts the controller. Each next count is formed with and without the
  // accept, which then selects between two compares.
  logic accept;
  logic accept_write;
  logic cmd_ready_q;
  logic wr_ready_q;
  assign cmd_ready    = cmd_ready_q;
  assign accept       = cmd_valid && cmd_ready;
  assign accept_write = accept && cmd_write;
  assign wr_ready     = wr_ready_q;
  assign init_done    = (phase == RUNNING);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) incoming_valid <= 1'b0;
    else incoming_valid <= accept;
  end

  always_ff @(posedge clk)
    if (accept)
      incoming <= '{write: cmd_write, bank: cmd_addr[23:22], row: cmd_addr[21:9],
                    column: cmd_addr[8:3]};

  // Look up the bank of the incoming request
  logic incoming_open;
  logic incoming_hit;
  logic [3:0] incoming_row_match;
  always_comb begin
    for (int b = 0; b < 4; b++) incoming_row_match[b] = (bank_row[b] == incoming.row);
    incoming_open = bank_open[incoming.bank];
    incoming_hit  = bank_open[incoming.bank] && incoming_row_match[incoming.bank];
    if (exec == ISSUE_ACTIVATE && exec_bank == incoming.bank) begin
      incoming_open = 1'b1;
      incoming_hit  = (exec_row == incoming.row);
    end else if ((exec == ISSUE_PRECHARGE && exec_bank == incoming.bank) ||
                 exec == ISSUE_PRECHARGE_ALL) begin
      incoming_open = 1'b0;
      incoming_hit  = 1'b0;
    end
  end

  // Choose the next command

  logic [QUEUE_DEPTH-1:0] can_precharge;
  logic [QUEUE_DEPTH-1:0] can_activate;
  logic                   head_ready;
  logic                   refresh_wanted;
  logic                   all_closable;
  logic                   all_rested;

  always_comb begin
    // Entries fill from 0 upwards, so every entry older than a valid one is
    // valid too.
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic older_same_bank;
      older_same_bank = |same_bank[i];
      can_precharge[i] = queue_valid[i] && !older_same_bank && queue_open[i] && !queue_hit[i] &&
                         entry_pre_ready[i];
      can_activate[i]  = queue_valid[i] && !older_same_bank && !queue_open[i] &&
                         entry_act_ready[i] && rrd_wait.ready;
    end

    head_ready = queue_valid[0] && queue_hit[0] && head_cas_ready &&
                 bus_wait.ready && (!queue[0].write || (turn_wait.ready && ready_bursts != 0));

    all_closable = 1'b1;
    all_rested   = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && !pre_wait[b].ready) all_closable = 1'b0;
      if (!act_wait[b].ready) all_rested = 1'b0;
    end
    refresh_wanted = refresh_forced ||
                     (refresh_debt != 0 && queue_count == 0 && !incoming_valid);
  end

  // Find the oldest request to prepare
  logic [1:0] prepare_entry;
  logic       prepare_activate;
  logic       prepare_any;
  always_comb begin
    prepare_entry    = '0;
    prepare_activate = 1'b0;
    prepare_any      = 1'b0;
    for (int i = PREPARE_DEPTH - 1; i >= 0; i--) begin
      if (can_precharge[i] || can_activate[i]) begin
        prepare_entry    = 2'(i);
        prepare_activate = can_activate[i];
        prepare_any      = 1'b1;
      end
    end
  end

  issue_e choice;
  always_comb begin
    choice = ISSUE_NONE;
    if (exec == ISSUE_NONE) begin
      unique case (phase)
        INIT_PRECHARGE:
          choice = ISSUE_PRECHARGE_ALL;
        INIT_REFRESH:
          if (all_rested) choice = ISSUE_REFRESH;
        INIT_MODE:
          if (all_rested) choice = ISSUE_MODE;
        RUNNING:
          if (refresh_wanted) begin
            if (bank_open != 0) begin
              if (all_closable) choice = ISSUE_PRECHARGE_ALL;
            end else if (all_rested) begin
              choice = ISSUE_REFRESH;
            end
          end else if (head_ready) begin
            choice = ISSUE_CAS;
          end else if (prepare_any) begin
            choice = prepare_activate ? ISSUE_ACTIVATE : ISSUE_PRECHARGE;
          end
        default: ;
      endcase
    end
  end

  // Execute the choice in the next cycle

  always_ff @(posedge clk or posedge rst) begin
    if (rst) exec <= ISSUE_NONE;
    else exec <= choice;
  end

  // Keep the head and the prepared request apart, so that neither payload
  // waits for the decision.
  logic [1:0] head_bank;
  logic [1:0] prepare_bank;
  always_ff @(posedge clk) begin
    head_bank    <= queue[0].bank;
    exec_write   <= queue[0].write;
    exec_column  <= queue[0].column;
    prepare_bank <= queue[prepare_entry].bank;
    exec_row     <= queue[prepare_entry].row;
  end
  assign exec_bank = (exec == ISSUE_CAS) ? head_bank : prepare_bank;

  logic pop;
  logic exec_read;
  logic exec_write_cas;
  assign pop            = (exec == ISSUE_CAS);
  assign exec_read      = pop && !exec_write;
  assign exec_write_cas = pop && exec_write;

  logic consume_word;
  assign consume_word = exec_write_cas || write_burst;

  // Load the wait counters. Every load is at least the count it replaces,
  // because the command that loads it was itself held back by the same
  // counter.
  wait_t act_next [4];
  wait_t cas_next [4];
  wait_t pre_next [4];
  wait_t rrd_next;
  wait_t bus_next;
  wait_t turn_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_next[b] = wait_step(act_wait[b].count);
      cas_next[b] = wait_step(cas_wait[b].count);
      pre_next[b] = wait_step(pre_wait[b].count);
    end
    rrd_next  = wait_step(rrd_wait.count);
    bus_next  = wait_step(bus_wait.count);
    turn_next = wait_step(turn_wait.count);

    unique case (exec)
      ISSUE_ACTIVATE: begin
        act_next[exec_bank] = wait_start(T_RC);
        cas_next[exec_bank] = wait_start(T_RCD);
        pre_next[exec_bank] = wait_start(T_RAS);
        rrd_next            = wait_start(T_RRD);
      end
      ISSUE_PRECHARGE:
        act_next[exec_bank] = wait_start(T_RP);
      ISSUE_PRECHARGE_ALL:
        for (int b = 0; b < 4; b++)
          if (bank_open[b] || phase != RUNNING) act_next[b] = wait_start(T_RP);
      ISSUE_REFRESH:
        for (int b = 0; b < 4; b++) act_next[b] = wait_start(T_RFC);
      ISSUE_MODE:
        for (int b = 0; b < 4; b++) act_next[b] = wait_start(T_MRD);
      ISSUE_CAS: begin
        bus_next = wait_start(BURST);
        if (exec_write) begin
          pre_next[exec_bank] = wait_start(WRITE_TO_PRE);
        end else begin
          pre_next[exec_bank] = wait_start(READ_TO_PRE);
          turn_next           = wait_start(READ_TO_WRITE);
        end
      end
      default: ;
    endcase
  end

  // Sequence power-up, banks and refresh

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase               <= INIT_POWER_UP;
      init_count          <= 16'(INIT_WAIT);
      init_refreshes_left <= 4'(INIT_REFRESHES);
      bank_open           <= '0;
      for (int b = 0; b < 4; b++) begin
        act_wait[b] <= '{count: 4'd0, ready: 1'b1};
        cas_wait[b] <= '{count: 4'd0, ready: 1'b1};
        pre_wait[b] <= '{count: 4'd0, ready: 1'b1};
      end
      rrd_wait       <= '{count: 4'd0, ready: 1'b1};
      bus_wait       <= '{count: 4'd0, ready: 1'b1};
      turn_wait      <= '{count: 4'd0, ready: 1'b1};
      refresh_timer  <= '0;
      refresh_debt   <= '0;
      refresh_forced <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        act_wait[b] <= act_next[b];
        cas_wait[b] <= cas_next[b];
        pre_wait[b] <= pre_next[b];
      end
      rrd_wait  <= rrd_next;
      bus_wait  <= bus_next;
      turn_wait <= turn_next;

      // step the power-up sequence
      if (init_count != 0) init_count <= init_count - 16'd1;
      unique case (phase)
        INIT_POWER_UP:
          if (init_count == 1) phase <= INIT_PRECHARGE;
        INIT_PRECHARGE:
          if (exec == ISSUE_PRECHARGE_ALL) phase <= INIT_REFRESH;
        INIT_REFRESH:
          if (exec == ISSUE_REFRESH) begin
            init_refreshes_left <= init_refreshes_left - 4'd1;
            if (init_refreshes_left == 1) phase <= INIT_MODE;
          end
        INIT_MODE:
          if (exec == ISSUE_MODE) phase <= RUNNING;
        default: ;
      endcase

      // apply the executed command
      unique case (exec)
        ISSUE_ACTIVATE:      bank_open[exec_bank] <= 1'b1;
        ISSUE_PRECHARGE:     bank_open[exec_bank] <= 1'b0;
        ISSUE_PRECHARGE_ALL: bank_open <= '0;
        default: ;
      endcase

      // count refresh debt
      if (phase == RUNNING) begin
        if (refresh_timer == 11'(T_REFI - 1)) refresh_timer <= '0;
        else refresh_timer <= refresh_timer + 11'd1;
      end
      if (phase == RUNNING && exec == ISSUE_REFRESH) begin
        if (refresh_timer != 11'(T_REFI - 1)) refresh_debt <= refresh_debt - 4'd1;
        if (refresh_debt == 1 && refresh_timer != 11'(T_REFI - 1)) refresh_forced <= 1'b0;
      end else if (refresh_timer == 11'(T_REFI - 1) && refresh_debt != 4'hf) begin
        refresh_debt <= refresh_debt + 4'd1;
        if (refresh_debt + 4'd1 >= 4'(REFRESH_BATCH)) refresh_forced <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (exec == ISSUE_ACTIVATE) bank_row[exec_bank] <= exec_row;

  // Keep the queue with the bank state of each entry

  logic [2:0] insert_at;
  assign insert_at = queue_count - 3'(pop);

  request_t               queue_next [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] valid_next;
  logic [QUEUE_DEPTH-1:0] inserted;
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      inserted[i] = incoming_valid && int'(insert_at) == i;
      if (inserted[i]) begin
        queue_next[i] = incoming;
        valid_next[i] = 1'b1;
      end else if (pop) begin
        queue_next[i] = (i + 1 < QUEUE_DEPTH) ? queue[(i + 1) % QUEUE_DEPTH] : queue[i];
        valid_next[i] = (i + 1 < QUEUE_DEPTH) ? queue_valid[(i + 1) % QUEUE_DEPTH] : 1'b0;
      end else begin
        queue_next[i] = queue[i];
        valid_next[i] = queue_valid[i];
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_valid <= '0;
      queue_count <= '0;
    end else begin
      queue_valid <= valid_next;
      queue_count <= queue_count + 3'(incoming_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue[i] <= queue_next[i];
      if (inserted[i]) begin
        queue_open[i] <= incoming_open;
        queue_hit[i]  <= incoming_hit;
      end else if (pop) begin
        if (i + 1 < QUEUE_DEPTH) begin
          queue_open[i] <= queue_open[(i + 1) % QUEUE_DEPTH];
          queue_hit[i]  <= queue_hit[(i + 1) % QUEUE_DEPTH];
        end
      end else if (exec == ISSUE_ACTIVATE && queue[i].bank == exec_bank) begin
        queue_open[i] <= 1'b1;
        queue_hit[i]  <= (queue[i].row == exec_row);
      end else if ((exec == ISSUE_PRECHARGE && queue[i].bank == exec_bank) ||
                   exec == ISSUE_PRECHARGE_ALL) begin
        queue_open[i] <= 1'b0;
        queue_hit[i]  <= 1'b0;
      end

      // keep bank comparisons and bank timer flags per entry
      for (int k = 0; k < QUEUE_DEPTH; k++)
        same_bank[i][k] <= (k < i) && (queue_next[i].bank == queue_next[k].bank);
      entry_act_ready[i] <= act_next[queue_next[i].bank].ready;
      entry_pre_ready[i] <= pre_next[queue_next[i].bank].ready;
    end
    head_cas_ready <= cas_next[queue_next[0].bank].ready;
  end

  // Buffer write data

  // Words are pulled in whole bursts, in request order. A burst counts as
  // ready once its eighth word is in, and its space is handed back when its
  // write starts, because the pulls of a write taken from then on start two
  // cycles later and stay behind the words being read out.
  //
  // Both counts that a write request raises are formed with and without it
  // before the accept is known, so that the accept selects between two
  // values and does not enter an adder.
  logic       burst_pulled;
  logic [2:0] pending_less, held_less;

  assign burst_pulled = wr_ready && (buffer_write_ptr[2:0] == 3'd7);
  assign pending_less = pending_bursts - 3'(burst_pulled);
  assign held_less    = held_bursts - 3'(exec_write_cas);

  logic       running_next;
  logic [2:0] queue_count_next;
  logic       queue_room_with, queue_room_without;
  logic       held_room_with, held_room_without;
  assign running_next       = (phase == RUNNING) || (phase == INIT_MODE && exec == ISSUE_MODE);
  assign queue_count_next   = queue_count + 3'(incoming_valid) - 3'(pop);
  // with an accept, the request taken now is incoming in the next cycle
  assign queue_room_with    = queue_count_next < 3'(QUEUE_DEPTH - 1);
  assign queue_room_without = queue_count_next < 3'(QUEUE_DEPTH);
  assign held_room_with     = held_less + 3'd1 < 3'(BUFFER_WORDS / BURST);
  assign held_room_without  = held_less < 3'(BUFFER_WORDS / BURST);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd_ready_q <= 1'b0;
      wr_ready_q  <= 1'b0;
    end else begin
      if (accept)
        cmd_ready_q <= running_next && queue_room_with &&
                       (cmd_write ? held_room_with : held_room_without);
      else
        cmd_ready_q <= running_next && queue_room_without && held_room_without;
      wr_ready_q <= accept_write || pending_less != 0;
    end
  end

`ifndef SYNTHESIS
  // Each ready flop must equal the compare it was loaded for.
  always_ff @(posedge clk or posedge rst)
    if (!rst) begin
      if (cmd_ready_q != ((phase == RUNNING) &&
                          (queue_count + 3'(incoming_valid) < 3'(QUEUE_DEPTH)) &&
                          (held_bursts < 3'(BUFFER_WORDS / BURST))))
        $error("sdram_ctrl: cmd_ready flop differs from its compare");
      if (wr_ready_q != (pending_bursts != 0))
        $error("sdram_ctrl: wr_ready flop differs from its compare");
    end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr  <= '0;
      pending_bursts   <= '0;
      ready_bursts     <= '0;
      held_bursts      <= '0;
      burst_words_left <= '0;
      write_burst      <= 1'b0;
    end else begin
      if (wr_ready) buffer_write_ptr <= buffer_write_ptr + 5'd1;
      if (consume_word) buffer_read_ptr <= buffer_read_ptr + 5'd1;
      pending_bursts <= accept_write ? pending_less + 3'd1 : pending_less;
      ready_bursts   <= ready_bursts + 3'(burst_pulled) - 3'(exec_write_cas);
      held_bursts    <= accept_write ? held_less + 3'd1 : held_less;

      if (exec_write_cas) begin
        write_burst      <= 1'b1;
        burst_words_left <= 3'(BURST - 2);
      end else if (write_burst) begin
        if (burst_words_left == 0) write_burst <= 1'b0;
        else burst_words_left <= burst_words_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (wr_ready) begin
      buffer[buffer_write_ptr]      <= wr_data;
      buffer_mask[buffer_write_ptr] <= wr_mask;
    end

  // Read the buffer into two free-running registers, one at the read pointer
  // and one a word ahead of it, so that the route from the pointer to the
  // distributed RAM and the route from the RAM to the data registers each
  // have a cycle of their own, wherever the placer puts the RAM. The word
  // read out is the first register, or the second when a word was read out in
  // the cycle before. A word is pulled at least eight cycles before it is
  // read out (its write starts only after the eighth word of its burst is
  // in), and a slot is pulled again only two cycles after it was read out,
  // so both registers hold the word a cycle before it leaves.
  logic [4:0]  buffer_ahead_ptr;
  logic [31:0] word_at_ptr, word_ahead;
  logic [3:0]  mask_at_ptr, mask_ahead;
  logic        consumed_last;
  logic [31:0] word_out;
  logic [3:0]  mask_out;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buffer_ahead_ptr <= 5'd1;
      consumed_last    <= 1'b0;
    end else begin
      if (consume_word) buffer_ahead_ptr <= buffer_ahead_ptr + 5'd1;
      consumed_last <= consume_word;
    end
  end

  always_ff @(posedge clk) begin
    word_at_ptr <= buffer[buffer_read_ptr];
    mask_at_ptr <= buffer_mask[buffer_read_ptr];
    word_ahead  <= buffer[buffer_ahead_ptr];
    mask_ahead  <= buffer_mask[buffer_ahead_ptr];
  end

  assign word_out = consumed_last ? word_ahead : word_at_ptr;
  assign mask_out = consumed_last ? mask_ahead : mask_at_ptr;

`ifndef SYNTHESIS
  // The word and mask read out must be those at the read pointer now.
  always_ff @(posedge clk or posedge rst)
    if (!rst && consume_word &&
        (word_out != buffer[buffer_read_ptr] || mask_out != buffer_mask[buffer_read_ptr]))
      $error("sdram_ctrl: buffer read registers differ from the word at the read pointer");
`endif

  // Drive command and data registers

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      core_cke    <= 1'b0;
      core_cmd    <= CMD_NOP;
      core_dqm    <= 4'hf;
      core_oe     <= '0;
      read_window <= '0;
      read_strobe <= '0;
    end else begin
      // Turn the enable on with the first word of the earliest write, not a
      // cycle before it, because the device lets go of dq only tHZ after the
      // device edge 1.5 periods before that word.
      logic [3:0] window_next;
      window_next = exec_read ? 4'(READ_TO_WRITE) :
                    (read_window != 0) ? read_window - 4'd1 : 4'd0;
      read_window <= window_next;

      core_cke <= 1'b1;
      // mask bytes only in the data cycles of a write
      if (phase != RUNNING) core_dqm <= 4'hf;
      else if (consume_word) core_dqm <= mask_out;
      else core_dqm <= 4'h0;
      core_oe  <= {4{phase == RUNNING && window_next == 0}};

      unique case (exec)
        ISSUE_CAS:           core_cmd <= exec_write ? CMD_WRITE : CMD_READ;
        ISSUE_ACTIVATE:      core_cmd <= CMD_ACTIVE;
        ISSUE_PRECHARGE,
        ISSUE_PRECHARGE_ALL: core_cmd <= CMD_PRECHARGE;
        ISSUE_REFRESH:       core_cmd <= CMD_REFRESH;
        ISSUE_MODE:          core_cmd <= CMD_MODE;
        default:             core_cmd <= CMD_NOP;
      endcase

      if (exec_read) read_strobe <= 4'(BURST);
      else if (read_strobe != 0) read_strobe <= read_strobe - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    unique case (exec)
      ISSUE_CAS: begin
        core_ba   <= exec_bank;
        core_addr <= {4'b0000, exec_column, 3'b000};
      end
      ISSUE_ACTIVATE: begin
        core_ba   <= exec_bank;
        core_addr <= exec_row;
      end
      ISSUE_PRECHARGE: begin
        core_ba   <= exec_bank;
        core_addr <= 13'h0000;
      end
      ISSUE_PRECHARGE_ALL: begin
        core_ba   <= 2'b00;
        core_addr <= 13'h0400;
      end
      ISSUE_MODE: begin
        core_ba   <= 2'b00;
        core_addr <= MODE_WORD;
      end
      default: ;
    endcase
  end

  // The bus is driven from this register between writes, so it is reset
  // like the controls. A power-up value alone is lost when the register
  // loads before the reset has taken hold.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) core_dq <= '0;
    else if (consume_word) core_dq <= word_out;
  end

  // Align the read return

  logic [READ_LATENCY-2:0] valid_line;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_line <= '0;
    else valid_line <= {valid_line[READ_LATENCY-3:0], read_strobe != 0};
  end
  assign rd_valid = valid_line[READ_LATENCY-2];

  // Relay to the pins

  logic        pin_cke;
  logic [3:0]  pin_cmd;
  logic [1:0]  pin_ba;
  logic [12:0] pin_addr;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq;
  logic [3:0]  pin_oe;
  logic [31:0] pin_dq_in;

  sdram_relay #(.WIDTH(1 + 4 + 2 + 13 + 4 + 32 + 4), .DEPTH(RELAY)) relay_out (
    .clk (clk),
    .in  ({core_cke, core_cmd, core_ba, core_addr, core_dqm, core_dq, core_oe}),
    .out ({pin_cke, pin_cmd, pin_ba, pin_addr, pin_dqm, pin_dq, pin_oe})
  );

  sdram_relay #(.WIDTH(32), .DEPTH(RELAY)) relay_in (
    .clk (clk),
    .in  (pin_dq_in),
    .out (rd_data)
  );

  sdram_pins pins (
    .clk         (clk),
    .cke         (pin_cke),
    .cmd         (pin_cmd),
    .ba          (pin_ba),
    .addr        (pin_addr),
    .dqm         (pin_dqm),
    .dq_out      (pin_dq),
    .dq_oe       (pin_oe),
    .dq_in       (pin_dq_in),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_addr  (sdram_addr),
    .sdram_dq    (sdram_dq),
    .sdram_dqm   (sdram_dqm)
  );

endmodule
