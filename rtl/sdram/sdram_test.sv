// SDRAM self-test, one device
module sdram_test #(
  parameter int ROWS    = 8192,
  parameter int COLUMNS = 512
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        stop,

  // request port, through sdram_port_mux
  output logic        port_request,
  input  logic        port_granted,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_mask,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  // results
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic        aborted,
  output logic        error_seen,
  output logic [2:0]  phase_now,
  output logic [2:0]  first_phase,
  output logic [2:0]  element_now,
  output logic [31:0] dq_fail,
  output logic [14:0] line_fail,
  output logic [3:0]  dqm_fail,
  output logic        first_valid,
  output logic [23:0] first_addr,
  output logic [31:0] first_written,
  output logic [31:0] first_read,
  output logic [31:0] errors,
  output logic [31:0] cycles
);

  localparam int ROW_BITS   = $clog2(ROWS);
  localparam int COL_BITS   = $clog2(COLUMNS) - 3;
  localparam int INDEX_BITS = ROW_BITS + 2 + COL_BITS;
  localparam int LINE_STEPS = INDEX_BITS + 1;

  localparam logic [31:0] DQM_OLD = 32'h5A5A5A5A;
  localparam logic [31:0] DQM_NEW = 32'hA5A5A5A5;

  typedef enum logic [2:0] {
    PH_IDLE  = 3'd0,
    PH_WAIT  = 3'd1,
    PH_DATA  = 3'd2,
    PH_DQM   = 3'd3,
    PH_LINE  = 3'd4,
    PH_MARCH = 3'd5,
    PH_ADDR  = 3'd6,
    PH_END   = 3'd7
  } phase_e;

  typedef enum logic [2:0] {
    K_WALK  = 3'd0,
    K_OLD   = 3'd1,
    K_NEW   = 3'd2,
    K_LINE  = 3'd3,
    K_ZERO  = 3'd4,
    K_ONE   = 3'd5,
    K_ADDR  = 3'd6
  } kind_e;

  typedef struct packed {
    logic        write;
    kind_e       kind;
    logic [2:0]  round;
    logic [23:0] addr;
  } op_t;

  // Burst index to request address, column fastest, then bank, then row
  function automatic logic [23:0] index_addr(input logic [INDEX_BITS-1:0] index);
    logic [23:0] a;
    a = '0;
    a[8:3]   = 6'(index[COL_BITS-1:0]);
    a[23:22] = index[COL_BITS+1:COL_BITS];
    a[21:9]  = 13'(index[INDEX_BITS-1:COL_BITS+2]);
    return a;
  endfunction

  // Line bits {row, column, bank} to request address. The bank lines are
  // walked first and the row lines last, so that while a faulty bank line
  // makes two banks one, the row the controller believes open in each is
  // the row really open, and the fault marks no row line.
  function automatic logic [23:0] line_addr(input logic [INDEX_BITS-1:0] line);
    logic [23:0] a;
    a = '0;
    a[23:22] = line[1:0];
    a[8:3]   = 6'(line[COL_BITS+1:2]);
    a[21:9]  = 13'(line[INDEX_BITS-1:COL_BITS+2]);
    return a;
  endfunction

  function automatic logic [3:0] dqm_pattern(input logic [2:0] k);
    return k[2] ? ~(4'b0001 << k[1:0]) : (4'b0001 << k[1:0]);
  endfunction

  // Word k of a burst, for a write or as the word a read expects
  function automatic logic [31:0] word_of(input kind_e kind, input logic [2:0] round,
                                          input logic [23:0] addr, input logic [2:0] k,
                                          input logic read);
    logic [5:0]  bit_index;
    logic [31:0] one_hot;
    logic [23:0] word_addr;
    logic [3:0]  mask;
    logic [31:0] word;
    bit_index = {round, k};
    one_hot   = 32'b1 << bit_index[4:0];
    word_addr = {addr[23:3], k};
    mask      = dqm_pattern(k);
    unique case (kind)
      K_WALK:  word = bit_index[5] ? ~one_hot : one_hot;
      K_OLD:   word = DQM_OLD;
      K_NEW:   begin
        word = DQM_NEW;
        if (read)
          for (int lane = 0; lane < 4; lane++)
            if (mask[lane]) word[8*lane +: 8] = DQM_OLD[8*lane +: 8];
      end
      K_LINE:  word = k[0] ? ~{8'h00, addr} : {8'h00, addr};
      K_ZERO:  word = '0;
      K_ONE:   word = '1;
      default: word = {~word_addr[7:0], word_addr};
    endcase
    return word;
  endfunction

  function automatic phase_e phase_of(input kind_e kind);
    unique case (kind)
      K_WALK:               return PH_DATA;
      K_OLD, K_NEW:         return PH_DQM;
      K_LINE:               return PH_LINE;
      K_ZERO, K_ONE:        return PH_MARCH;
      default:              return PH_ADDR;
    endcase
  endfunction

  // Control state
  phase_e                phase;
  logic                  stopping;
  logic [INDEX_BITS-1:0] index;
  logic [4:0]            step;
  logic                  set_high;
  logic                  reading;
  logic [2:0]            element;
  logic                  pair_write;

  assign phase_now   = phase;
  assign element_now = element;

  // Choose the next request of the sequence

  op_t  next_op;
  logic next_last;
  always_comb begin
    logic [INDEX_BITS-1:0] line;
    logic [INDEX_BITS-1:0] march_index;
    next_op   = '{write: 1'b0, kind: K_ZERO, round: '0, addr: '0};
    next_last = 1'b0;
    line      = set_high ? '1 : '0;
    if (step != 0) line[step - 5'd1] = !line[step - 5'd1];
    march_index = (element == 3'd3 || element == 3'd4) ? ~index : index;

    unique case (phase)
      // Every round of the data lines uses the same burst, so that a faulty
      // address line cannot make the rounds overwrite each other.
      PH_DATA: begin
        next_op.write = !index[0];
        next_op.kind  = K_WALK;
        next_op.round = index[3:1];
        next_last     = index[3:0] == 4'd15;
      end
      PH_DQM: begin
        next_op.write = index[1:0] != 2'd2;
        next_op.kind  = (index[1:0] == 2'd0) ? K_OLD : K_NEW;
        next_last     = index[1:0] == 2'd2;
      end
      PH_LINE: begin
        next_op.write = !reading;
        next_op.kind  = K_LINE;
        next_op.addr  = line_addr(line);
        next_last     = set_high && reading && step == 5'(LINE_STEPS - 1);
      end
      PH_MARCH: begin
        next_op.addr = index_addr(march_index);
        unique case (element)
          3'd0:    next_op.write = 1'b1;
          3'd5:    next_op.write = 1'b0;
          default: next_op.write = pair_write;
        endcase
        // background written or expected: 1 after w1, 0 after w0
        if (next_op.write) next_op.kind = (element == 3'd1 || element == 3'd3) ? K_ONE : K_ZERO;
        else next_op.kind = (element == 3'd2 || element == 3'd4) ? K_ONE : K_ZERO;
        next_last = element == 3'd5 && index == '1;
      end
      PH_ADDR: begin
        next_op.write = !reading;
        next_op.kind  = K_ADDR;
        next_op.addr  = index_addr(index);
        next_last     = reading && index == '1;
      end
      default: ;
    endcase
  end

  // Generate write words ahead into the word ring

  localparam int RING = 16;

  logic [35:0]  ring [RING];
  logic [3:0]   ring_write_ptr;
  logic [3:0]   ring_read_ptr;
  logic [4:0]   ring_held;
  logic         ring_room;

  op_t          current;
  logic         current_valid;
  logic [2:0]   current_k;

  op_t          queue [4];
  logic [1:0]   queue_write_ptr;
  logic [1:0]   queue_read_ptr;
  logic [2:0]   queue_count;
  logic         queue_room;

  op_t          staged [4];
  logic [1:0]   staged_write_ptr;
  logic [1:0]   staged_read_ptr;
  logic [2:0]   staged_count;
  logic         staged_room;

  logic         sequence_open;
  logic         advance;
  logic         generate_word;
  logic         hand_over;
  logic         take;

  // The sequence runs ahead into a staging queue, so that the word
  // generator never waits on the sequence's counters in the same cycle.
  assign sequence_open = phase >= PH_DATA && phase <= PH_ADDR && !stopping;
  assign advance       = sequence_open && staged_room;

  always_ff @(posedge clk)
    if (advance) staged[staged_write_ptr] <= next_op;

  always_comb begin
    generate_word = 1'b0;
    hand_over     = 1'b0;
    if (current_valid && !stopping) begin
      if (current.write) begin
        generate_word = ring_room && (current_k != 3'd7 || queue_room);
        hand_over     = generate_word && current_k == 3'd7;
      end else begin
        hand_over = queue_room;
      end
    end
    take = staged_count != 0 && !stopping && (!current_valid || hand_over);
  end

  always_ff @(posedge clk)
    if (generate_word)
      ring[ring_write_ptr] <= {current.kind == K_NEW ? dqm_pattern(current_k) : 4'h0,
                               word_of(current.kind, current.round, current.addr, current_k, 1'b0)};

  assign wr_data = ring[ring_read_ptr][31:0];
  assign wr_mask = ring[ring_read_ptr][35:32];

  // Issue requests in order

  // An issued request is booked a cycle later, so that cmd_ready drives one
  // flop here. The port takes at most one request every second cycle, which
  // is four times the rate of bursts.
  logic         issue;
  logic         issued;
  logic         check_room;
  logic         issue_ok;
  op_t          head;

  // issue_ok is queue_count != 0 && check_room held in one flop, so that the
  // request valid is one LUT of flops and the controller's accept path
  // starts a level later
  assign head      = queue[queue_read_ptr];
  assign cmd_valid = issue_ok && port_granted && !stopping && !issued;
  assign cmd_write = head.write;
  assign cmd_addr  = head.addr;
  assign issue     = cmd_valid && cmd_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) issued <= 1'b0;
    else issued <= issue;

  always_ff @(posedge clk)
    if (hand_over) queue[queue_write_ptr] <= current;

  // Keep the reads in flight for the checker

  localparam int CHECKS = 16;

  typedef struct packed {
    kind_e       kind;
    logic [2:0]  round;
    logic [23:0] addr;
  } check_t;

  check_t      checks [CHECKS];
  logic [3:0]  check_write_ptr;
  logic [3:0]  check_read_ptr;
  logic [4:0]  check_count;
  logic [2:0]  check_k;
  check_t      expected;
  logic        check_pop;

  assign expected  = checks[check_read_ptr];
  assign check_pop = rd_valid && check_k == 3'd7;

  always_ff @(posedge clk)
    if (issued && !head.write) checks[check_write_ptr] <= '{kind: head.kind, round: head.round, addr: head.addr};

  // Count the words still owed by taken requests
  logic [6:0] words_owed;
  logic       drained;

  // Sequence the phases

  logic stage1_valid, stage2_valid;

  assign drained = words_owed == 0 && !issued && !stage1_valid && !stage2_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase           <= PH_IDLE;
      stopping        <= 1'b0;
      index           <= '0;
      step            <= '0;
      set_high        <= 1'b0;
      reading         <= 1'b0;
      element         <= '0;
      pair_write      <= 1'b0;
      busy            <= 1'b0;
      done            <= 1'b0;
      pass            <= 1'b0;
      aborted         <= 1'b0;
      port_request    <= 1'b0;
      cycles          <= '0;
      current_valid   <= 1'b0;
      current_k       <= '0;
      staged_write_ptr <= '0;
      staged_read_ptr  <= '0;
      staged_count     <= '0;
      staged_room      <= 1'b1;
      ring_write_ptr  <= '0;
      ring_read_ptr   <= '0;
      ring_held       <= '0;
      ring_room       <= 1'b1;
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      queue_room      <= 1'b1;
      check_room      <= 1'b1;
      issue_ok        <= 1'b0;
      check_write_ptr <= '0;
      check_read_ptr  <= '0;
      check_count     <= '0;
      check_k         <= '0;
      words_owed      <= '0;
    end else begin
      // move the ring, queue and checker pointers
      if (generate_word) begin
        ring_write_ptr <= ring_write_ptr + 4'd1;
        current_k      <= current_k + 3'd1;
      end
      if (wr_ready) ring_read_ptr <= ring_read_ptr + 4'd1;
      ring_held <= ring_held + 5'(generate_word) - 5'(wr_ready);

      // Judge room from the last cycle's counts, one place short, because
      // each count rises by at most one a cycle. The flags are then
      // registers and stay out of the counters' carry chains.
      ring_room  <= ring_held <= 5'(RING - 2);
      queue_room <= queue_count <= 3'd2;

      if (hand_over) queue_write_ptr <= queue_write_ptr + 2'd1;
      if (issued) queue_read_ptr <= queue_read_ptr + 2'd1;
      queue_count <= queue_count + 3'(hand_over) - 3'(issued);

      if (issued && !head.write) check_write_ptr <= check_write_ptr + 4'd1;
      if (check_pop) check_read_ptr <= check_read_ptr + 4'd1;
      if (rd_valid) check_k <= check_k + 3'd1;
      check_count <= check_count + 5'(issued && !head.write) - 5'(check_pop);
      check_room  <= check_count < 5'(CHECKS - 4);
      issue_ok    <= (queue_count + 3'(hand_over) - 3'(issued)) != 0 && check_count < 5'(CHECKS - 4);

      words_owed <= words_owed + (issued ? 7'd8 : 7'd0) - 7'(wr_ready) - 7'(rd_valid);

      if (advance) staged_write_ptr <= staged_write_ptr + 2'd1;
      if (take) staged_read_ptr <= staged_read_ptr + 2'd1;
      staged_count <= staged_count + 3'(advance) - 3'(take);
      staged_room  <= staged_count <= 3'd1;

      if (take) begin
        current       <= staged[staged_read_ptr];
        current_valid <= 1'b1;
        current_k     <= '0;
      end else if (hand_over) begin
        current_valid <= 1'b0;
      end

      if (busy) cycles <= cycles + 32'd1;

      // step through the sequence
      if (advance) begin
        unique case (phase)
          PH_DATA, PH_DQM: begin
            index <= index + 1'b1;
            if (next_last) begin
              index <= '0;
              phase <= phase_e'(phase + 3'd1);
            end
          end
          PH_LINE: begin
            step <= step + 5'd1;
            if (step == 5'(LINE_STEPS - 1)) begin
              step    <= '0;
              reading <= !reading;
              if (reading) set_high <= 1'b1;
            end
            if (next_last) begin
              set_high <= 1'b0;
              reading  <= 1'b0;
              phase    <= PH_MARCH;
            end
          end
          PH_MARCH: begin
            if (element == 3'd0 || element == 3'd5 || pair_write) begin
              pair_write <= 1'b0;
              index      <= index + 1'b1;
              if (index == '1) element <= element + 3'd1;
            end else begin
              pair_write <= 1'b1;
            end
            if (next_last) begin
              element <= '0;
              phase   <= PH_ADDR;
            end
          end
          PH_ADDR: begin
            index <= index + 1'b1;
            if (index == '1) reading <= 1'b1;
            if (next_last) begin
              reading <= 1'b0;
              phase   <= PH_END;
            end
          end
          default: ;
        endcase
      end

      // start, wait for the port, stop
      if (start && !busy) begin
        busy         <= 1'b1;
        done         <= 1'b0;
        pass         <= 1'b0;
        aborted      <= 1'b0;
        stopping     <= 1'b0;
        cycles       <= '0;
        port_request <= 1'b1;
        phase        <= PH_WAIT;
      end else if (busy) begin
        if (phase == PH_WAIT && port_granted && !stop) phase <= PH_DATA;
        if (stop) stopping <= 1'b1;

        // A stopped test waits for the words of its taken requests, then
        // drops what it had prepared.
        if ((stopping && drained) || (phase == PH_WAIT && stop) ||
            (phase == PH_END && staged_count == 0 && !current_valid && queue_count == 0 && drained)) begin
          busy            <= 1'b0;
          done            <= 1'b1;
          aborted         <= stopping || stop;
          pass            <= !(stopping || stop) && !error_seen;
          port_request    <= 1'b0;
          phase           <= PH_IDLE;
          stopping        <= 1'b0;
          index           <= '0;
          step            <= '0;
          set_high        <= 1'b0;
          reading         <= 1'b0;
          element         <= '0;
          pair_write      <= 1'b0;
          current_valid   <= 1'b0;
          staged_write_ptr <= '0;
          staged_read_ptr  <= '0;
          staged_count     <= '0;
          staged_room      <= 1'b1;
          ring_write_ptr  <= '0;
          ring_read_ptr   <= '0;
          ring_held       <= '0;
          queue_write_ptr <= '0;
          queue_read_ptr  <= '0;
          queue_count     <= '0;
          issue_ok        <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst && issue_ok != (queue_count != 0 && check_room))
      $error("sdram_test: issue_ok disagrees with the queue count and check room");
`endif

  // Check read words in three stages

  logic [31:0] stage1_data, stage1_expect;
  logic [23:0] stage1_addr;
  logic [2:0]  stage1_k;
  kind_e       stage1_kind;

  logic [31:0] stage2_data, stage2_expect, stage2_diff;
  logic [23:0] stage2_addr;
  kind_e       stage2_kind;
  logic        stage2_bad;
  logic [23:3] stage2_lines;
  logic [3:0]  stage2_dqm;
  logic [23:3] word0;

  // take the word and what it should be
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= rd_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      stage1_data   <= rd_data;
      stage1_expect <= word_of(expected.kind, expected.round, expected.addr, check_k, 1'b1);
      stage1_addr   <= {expected.addr[23:3], check_k};
      stage1_k      <= check_k;
      stage1_kind   <= expected.kind;
    end

    // compare, and locate lines and masks
    if (stage1_valid) begin
      logic [3:0] mask;
      mask = dqm_pattern(stage1_k);
      if (stage1_k == 3'd0) word0 <= stage1_data[23:3];
      stage2_data   <= stage1_data;
      stage2_expect <= stage1_expect;
      stage2_diff   <= stage1_data ^ stage1_expect;
      stage2_bad    <= stage1_data != stage1_expect;
      stage2_addr   <= stage1_addr;
      stage2_kind   <= stage1_kind;

      // Only bits in which the two words came back complementary can name
      // a line, so that a DQ fault does not mark one.
      stage2_lines <= '0;
      if (stage1_kind == K_LINE && stage1_k == 3'd1)
        stage2_lines <= (word0[23:3] ^ stage1_addr[23:3]) & (word0[23:3] ^ stage1_data[23:3]);

      // a masked byte that took the new value marks its DQM line
      for (int lane = 0; lane < 4; lane++)
        stage2_dqm[lane] <= stage1_kind == K_NEW && mask[lane] &&
                            stage1_data[8*lane +: 8] == DQM_NEW[8*lane +: 8];
    end
  end

  // Collect the results
  logic [3:0] dqm_masked_fail;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      error_seen      <= 1'b0;
      first_valid     <= 1'b0;
      first_phase     <= '0;
      dq_fail         <= '0;
      line_fail       <= '0;
      dqm_masked_fail <= '0;
      errors          <= '0;
      first_addr      <= '0;
      first_written   <= '0;
      first_read      <= '0;
    end else if (start && !busy) begin
      error_seen      <= 1'b0;
      first_valid     <= 1'b0;
      first_phase     <= '0;
      dq_fail         <= '0;
      line_fail       <= '0;
      dqm_masked_fail <= '0;
      errors          <= '0;
      first_addr      <= '0;
      first_written   <= '0;
      first_read      <= '0;
    end else if (stage2_valid) begin
      if (stage2_bad) begin
        error_seen <= 1'b1;
        if (errors != '1) errors <= errors + 32'd1;
        if (!first_valid) begin
          first_valid   <= 1'b1;
          first_phase   <= phase_of(stage2_kind);
          first_addr    <= stage2_addr;
          first_written <= stage2_expect;
          first_read    <= stage2_data;
        end
      end
      if (stage2_kind == K_WALK) dq_fail <= dq_fail | stage2_diff;
      line_fail[12:0]  <= line_fail[12:0] | stage2_lines[21:9] | 13'({stage2_lines[8:3], 3'b000});
      line_fail[14:13] <= line_fail[14:13] | stage2_lines[23:22];
      dqm_masked_fail  <= dqm_masked_fail | stage2_dqm;
    end
  end

  // A lane whose eight DQ all failed the data-line phase had no write land
  // or no read driven, which is what a DQM stuck high does.
  always_comb
    for (int lane = 0; lane < 4; lane++)
      dqm_fail[lane] = dqm_masked_fail[lane] || dq_fail[8*lane +: 8] == 8'hFF;

endmodule
