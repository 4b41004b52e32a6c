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
  input  logic [23:0] cmd_addr,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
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
  localparam int BUFFER_WORDS  = 32;
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_011;

  // command codes {cs_n, ras_n, cas_n, we_n}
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

  function automatic logic [4:0] hold_off(input logic [4:0] current, input int cycles);
    logic [4:0] wanted;
    wanted = 5'(cycles - 1);
    return (current > wanted) ? current : wanted;
  endfunction

  function automatic logic [4:0] count_down(input logic [4:0] current);
    return (current != 0) ? current - 5'd1 : 5'd0;
  endfunction

  phase_e      phase;
  logic [15:0] init_count;
  logic [3:0]  init_refreshes_left;

  request_t                  queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]    queue_valid;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;

  logic [3:0]  bank_open;
  logic [12:0] bank_row      [4];
  logic [4:0]  bank_act_wait [4];
  logic [4:0]  bank_cas_wait [4];
  logic [4:0]  bank_pre_wait [4];
  logic [4:0]  rrd_wait;
  logic [4:0]  bus_wait;
  logic [4:0]  turn_wait;

  logic [10:0] refresh_timer;
  logic [3:0]  refresh_debt;
  logic        refresh_forced;

  logic [31:0] buffer [BUFFER_WORDS];
  logic [4:0]  buffer_write_ptr;
  logic [4:0]  buffer_read_ptr;
  logic [5:0]  buffer_words;
  logic [5:0]  buffer_reserved;
  logic [5:0]  pulls_pending;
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

  // Request intake

  logic accept;
  logic accept_write;
  assign cmd_ready    = (phase == RUNNING) && (queue_count < QUEUE_DEPTH) &&
                        (buffer_reserved <= 6'(BUFFER_WORDS - BURST));
  assign accept       = cmd_valid && cmd_ready;
  assign accept_write = accept && cmd_write;
  assign wr_ready     = (pulls_pending != 0);
  assign init_done    = (phase == RUNNING);

  request_t incoming;
  assign incoming = '{write: cmd_write, bank: cmd_addr[23:22], row: cmd_addr[21:9],
                      column: cmd_addr[8:3]};

  // Bank status of queued requests

  logic [QUEUE_DEPTH-1:0] entry_hit;
  logic [QUEUE_DEPTH-1:0] entry_needs_precharge;
  logic [QUEUE_DEPTH-1:0] entry_needs_activate;
  logic [QUEUE_DEPTH-1:0] entry_can_precharge;
  logic [QUEUE_DEPTH-1:0] entry_can_activate;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [1:0] bank;
      logic       older_same_bank;
      bank = queue[i].bank;
      older_same_bank = 1'b0;
      for (int k = 0; k < i; k++)
        if (queue_valid[k] && queue[k].bank == bank) older_same_bank = 1'b1;
      entry_hit[i]             = bank_open[bank] && (bank_row[bank] == queue[i].row);
      entry_needs_precharge[i] = queue_valid[i] && !older_same_bank && bank_open[bank] &&
                                 !entry_hit[i];
      entry_needs_activate[i]  = queue_valid[i] && !older_same_bank && !bank_open[bank];
      entry_can_precharge[i]   = entry_needs_precharge[i] && (bank_pre_wait[bank] == 0);
      entry_can_activate[i]    = entry_needs_activate[i] && (bank_act_wait[bank] == 0) &&
                                 (rrd_wait == 0);
    end
  end

  // Refresh readiness

  logic refresh_wanted;
  logic all_closable;
  logic all_rested;
  always_comb begin
    all_closable = 1'b1;
    all_rested   = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && bank_pre_wait[b] != 0) all_closable = 1'b0;
      if (bank_act_wait[b] != 0) all_rested = 1'b0;
    end
  end
  assign refresh_wanted = refresh_forced || (refresh_debt != 0 && queue_count == 0);

  // Command choice

  typedef enum logic [2:0] {
    ISSUE_NONE,
    ISSUE_CAS,
    ISSUE_PRECHARGE,
    ISSUE_ACTIVATE,
    ISSUE_PRECHARGE_ALL,
    ISSUE_REFRESH,
    ISSUE_MODE
  } issue_e;

  issue_e     issue;
  logic [1:0] issue_entry;
  logic       head_ready;

  always_comb begin
    request_t head;
    head = queue[0];
    head_ready = queue_valid[0] && entry_hit[0] && (bank_cas_wait[head.bank] == 0) &&
                 (bus_wait == 0) &&
                 (!head.write || (turn_wait == 0 && buffer_words >= 6'(BURST)));

    issue       = ISSUE_NONE;
    issue_entry = '0;
    unique case (phase)
      INIT_PRECHARGE:
        if (init_count == 0) issue = ISSUE_PRECHARGE_ALL;
      INIT_REFRESH:
        if (all_rested) issue = ISSUE_REFRESH;
      INIT_MODE:
        if (all_rested) issue = ISSUE_MODE;
      RUNNING:
        if (refresh_wanted) begin
          if (bank_open != 0) begin
            if (all_closable) issue = ISSUE_PRECHARGE_ALL;
          end else if (all_rested) begin
            issue = ISSUE_REFRESH;
          end
        end else if (head_ready) begin
          issue = ISSUE_CAS;
        end else begin
          for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
            if (entry_can_precharge[i]) begin
              issue       = ISSUE_PRECHARGE;
              issue_entry = 2'(i);
            end else if (entry_can_activate[i]) begin
              issue       = ISSUE_ACTIVATE;
              issue_entry = 2'(i);
            end
          end
        end
      default: ;
    endcase
  end

  request_t chosen;
  assign chosen = queue[issue_entry];

  logic pop;
  logic issue_read;
  logic issue_write;
  assign pop         = (issue == ISSUE_CAS);
  assign issue_read  = pop && !queue[0].write;
  assign issue_write = pop && queue[0].write;

  // Sequencing, queue and timers

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase               <= INIT_POWER_UP;
      init_count          <= 16'(INIT_WAIT);
      init_refreshes_left <= 4'(INIT_REFRESHES);
      queue_valid         <= '0;
      queue_count         <= '0;
      bank_open           <= '0;
      for (int b = 0; b < 4; b++) begin
        bank_act_wait[b] <= '0;
        bank_cas_wait[b] <= '0;
        bank_pre_wait[b] <= '0;
      end
      rrd_wait       <= '0;
      bus_wait       <= '0;
      turn_wait      <= '0;
      refresh_timer  <= '0;
      refresh_debt   <= '0;
      refresh_forced <= 1'b0;
    end else begin
      // count down timers
      for (int b = 0; b < 4; b++) begin
        bank_act_wait[b] <= count_down(bank_act_wait[b]);
        bank_cas_wait[b] <= count_down(bank_cas_wait[b]);
        bank_pre_wait[b] <= count_down(bank_pre_wait[b]);
      end
      rrd_wait  <= count_down(rrd_wait);
      bus_wait  <= count_down(bus_wait);
      turn_wait <= count_down(turn_wait);

      // step the power-up sequence
      if (init_count != 0) init_count <= init_count - 16'd1;
      unique case (phase)
        INIT_POWER_UP:
          if (init_count == 0) phase <= INIT_PRECHARGE;
        INIT_PRECHARGE:
          if (issue == ISSUE_PRECHARGE_ALL) phase <= INIT_REFRESH;
        INIT_REFRESH:
          if (issue == ISSUE_REFRESH) begin
            init_refreshes_left <= init_refreshes_left - 4'd1;
            if (init_refreshes_left == 1) phase <= INIT_MODE;
          end
        INIT_MODE:
          if (issue == ISSUE_MODE) phase <= RUNNING;
        default: ;
      endcase

      // apply the issued command to bank state
      unique case (issue)
        ISSUE_ACTIVATE: begin
          bank_open[chosen.bank]     <= 1'b1;
          bank_act_wait[chosen.bank] <= hold_off(bank_act_wait[chosen.bank], T_RC);
          bank_cas_wait[chosen.bank] <= hold_off(bank_cas_wait[chosen.bank], T_RCD);
          bank_pre_wait[chosen.bank] <= hold_off(bank_pre_wait[chosen.bank], T_RAS);
          rrd_wait                   <= hold_off(rrd_wait, T_RRD);
        end
        ISSUE_PRECHARGE: begin
          bank_open[chosen.bank]     <= 1'b0;
          bank_act_wait[chosen.bank] <= hold_off(bank_act_wait[chosen.bank], T_RP);
        end
        ISSUE_PRECHARGE_ALL: begin
          bank_open <= '0;
          for (int b = 0; b < 4; b++) bank_act_wait[b] <= hold_off(bank_act_wait[b], T_RP);
        end
        ISSUE_REFRESH:
          for (int b = 0; b < 4; b++) bank_act_wait[b] <= hold_off(bank_act_wait[b], T_RFC);
        ISSUE_MODE:
          for (int b = 0; b < 4; b++) bank_act_wait[b] <= hold_off(bank_act_wait[b], T_MRD);
        ISSUE_CAS: begin
          bus_wait <= hold_off(bus_wait, BURST);
          if (queue[0].write) begin
            bank_pre_wait[queue[0].bank] <= hold_off(bank_pre_wait[queue[0].bank], WRITE_TO_PRE);
          end else begin
            bank_pre_wait[queue[0].bank] <= hold_off(bank_pre_wait[queue[0].bank], READ_TO_PRE);
            turn_wait <= hold_off(turn_wait, READ_TO_WRITE);
          end
        end
        default: ;
      endcase

      // shift the queue on a column command and append accepted requests
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic shifted_valid;
        shifted_valid = pop ? ((i + 1 < QUEUE_DEPTH) ? queue_valid[i+1] : 1'b0) : queue_valid[i];
        queue_valid[i] <= shifted_valid ||
                          (accept && (int'(queue_count) - int'(pop) == i));
      end
      queue_count <= queue_count + (accept ? 1'b1 : 1'b0) - (pop ? 1'b1 : 1'b0);

      // count refresh debt
      if (phase == RUNNING) begin
        if (refresh_timer == 11'(T_REFI - 1)) refresh_timer <= '0;
        else refresh_timer <= refresh_timer + 11'd1;
      end
      if (phase == RUNNING && issue == ISSUE_REFRESH) begin
        if (refresh_timer != 11'(T_REFI - 1)) refresh_debt <= refresh_debt - 4'd1;
        if (refresh_debt == 1 && refresh_timer != 11'(T_REFI - 1)) refresh_forced <= 1'b0;
      end else if (refresh_timer == 11'(T_REFI - 1) && refresh_debt != 4'hf) begin
        refresh_debt <= refresh_debt + 4'd1;
        if (refresh_debt + 4'd1 >= 4'(REFRESH_BATCH)) refresh_forced <= 1'b1;
      end
    end
  end

  // Queue payload and open rows

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (accept && (int'(queue_count) - int'(pop) == i)) queue[i] <= incoming;
      else if (pop && i + 1 < QUEUE_DEPTH) queue[i] <= queue[i+1];
    end
    if (issue == ISSUE_ACTIVATE) bank_row[chosen.bank] <= chosen.row;
  end

  // Write data buffer

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr  <= '0;
      buffer_words     <= '0;
      buffer_reserved  <= '0;
      pulls_pending    <= '0;
      burst_words_left <= '0;
      write_burst      <= 1'b0;
    end else begin
      logic consume;
      consume = issue_write || write_burst;

      if (wr_ready) buffer_write_ptr <= buffer_write_ptr + 5'd1;
      if (consume) buffer_read_ptr <= buffer_read_ptr + 5'd1;
      buffer_words    <= buffer_words + (wr_ready ? 6'd1 : 6'd0) - (consume ? 6'd1 : 6'd0);
      buffer_reserved <= buffer_reserved + (accept_write ? 6'(BURST) : 6'd0) -
                         (consume ? 6'd1 : 6'd0);
      pulls_pending   <= pulls_pending + (accept_write ? 6'(BURST) : 6'd0) -
                         (wr_ready ? 6'd1 : 6'd0);

      if (issue_write) begin
        write_burst      <= 1'b1;
        burst_words_left <= 3'(BURST - 2);
      end else if (write_burst) begin
        if (burst_words_left == 0) write_burst <= 1'b0;
        else burst_words_left <= burst_words_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (wr_ready) buffer[buffer_write_ptr] <= wr_data;

  // Command and data registers

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      core_cke    <= 1'b0;
      core_cmd    <= CMD_NOP;
      core_dqm    <= 4'hf;
      core_oe     <= '0;
      read_window <= '0;
      read_strobe <= '0;
    end else begin
      logic [3:0] window_next;
      window_next = issue_read ? 4'(READ_TO_WRITE - 1) :
                    (read_window != 0) ? read_window - 4'd1 : 4'd0;
      read_window <= window_next;

      core_cke <= 1'b1;
      core_dqm <= (phase == RUNNING) ? 4'h0 : 4'hf;
      core_oe  <= {4{phase == RUNNING && window_next == 0}};

      unique case (issue)
        ISSUE_CAS:           core_cmd <= queue[0].write ? CMD_WRITE : CMD_READ;
        ISSUE_ACTIVATE:      core_cmd <= CMD_ACTIVE;
        ISSUE_PRECHARGE,
        ISSUE_PRECHARGE_ALL: core_cmd <= CMD_PRECHARGE;
        ISSUE_REFRESH:       core_cmd <= CMD_REFRESH;
        ISSUE_MODE:          core_cmd <= CMD_MODE;
        default:             core_cmd <= CMD_NOP;
      endcase

      if (issue_read) read_strobe <= 4'(BURST);
      else if (read_strobe != 0) read_strobe <= read_strobe - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    unique case (issue)
      ISSUE_CAS: begin
        core_ba   <= queue[0].bank;
        core_addr <= {4'b0000, queue[0].column, 3'b000};
      end
      ISSUE_ACTIVATE: begin
        core_ba   <= chosen.bank;
        core_addr <= chosen.row;
      end
      ISSUE_PRECHARGE: begin
        core_ba   <= chosen.bank;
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
    if (issue_write || write_burst) core_dq <= buffer[buffer_read_ptr];
  end

  // Read return alignment

  logic [READ_LATENCY-2:0] valid_line;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_line <= '0;
    else valid_line <= {valid_line[READ_LATENCY-3:0], read_strobe != 0};
  end
  assign rd_valid = valid_line[READ_LATENCY-2];

  // Relay stages and pins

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
