// Raw trace capture
module trace_capture #(
  parameter int LIST_MAX = 1024
) (
  input  logic        clk,
  input  logic        rst,

  // raw tap of the sensor receiver
  input  logic        tap_valid,
  input  logic [17:0] tap_well,
  input  logic        tap_frame_start,
  input  logic [23:0] tap_raw,

  // local register bus
  input  logic        lb_req,
  input  logic        lb_we,
  input  logic [15:0] lb_addr,
  input  logic [31:0] lb_wdata,
  output logic        lb_ack,
  output logic [31:0] lb_rdata,

  // trace words to the crossing FIFO
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  input  logic        out_open
);

  localparam int INDEX_W = $clog2(LIST_MAX);

  localparam logic [15:0] ADDR_LENGTH    = 16'h0400;
  localparam logic [15:0] ADDR_FRAMES    = 16'h0401;
  localparam logic [15:0] ADDR_SKIPPED   = 16'h0402;
  localparam logic [15:0] ADDR_TRUNCATED = 16'h0403;

  logic        tap_valid_q;
  logic        tap_start_q;
  logic [17:0] tap_well_q;
  logic [23:0] tap_raw_q;
  logic        compare_valid;
  logic        compare_start;
  logic [17:0] compare_well;
  logic [23:0] compare_raw;
  logic        front_use;
  logic        front_below;
  logic        match_start;

  // ---------------------------------------------------------------
  // Selection list and registers
  // ---------------------------------------------------------------

  logic [17:0]      list_bus_data;
  logic [17:0]      list_match_data;
  /* verilator lint_off PROCASSINIT */  // power-up values, the selection survives a sensor reset
  logic [INDEX_W:0] list_length = '0;
  logic [2:0]       front_count = '0;
  logic [3:0]       front_valid = '0;
  logic [3:0]       front_last = '0;
  logic [INDEX_W:0] front_rest = '0;
  logic             front_more = 1'b0;
  logic [3:0][17:0] list_front = '0;
  /* verilator lint_on PROCASSINIT */
  logic             list_write;
  logic             selection_write;
  logic             list_written;
  logic [INDEX_W:0] fetch_index_now;
  logic [31:0]      frame_count;
  logic [31:0]      skipped_count;
  logic [31:0]      truncated_count;
  logic [1:0]       bus_read;
  logic [1:0]       bus_list;
  logic [31:0]      bus_data;
  logic [31:0]      bus_data_late;

  // Take the request through a register stage, because the length split
  // behind it does not fit in one sensor cycle after the register
  // crossing's flops
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) bus_req <= 1'b0;
    else     bus_req <= lb_req;

  always_ff @(posedge clk) begin
    bus_we    <= lb_we;
    bus_addr  <= lb_addr;
    bus_wdata <= lb_wdata;
  end

  assign list_write      = bus_req && bus_we && bus_addr < 16'(LIST_MAX);
  assign selection_write = list_write || (bus_req && bus_we && bus_addr == ADDR_LENGTH);

  trace_list_ram list (
    .clk             (clk),
    .bus_write       (list_write),
    .bus_address     (bus_addr[INDEX_W-1:0]),
    .bus_write_data  (bus_wdata[17:0]),
    .bus_read_data   (list_bus_data),
    .match_address   (fetch_index_now[INDEX_W-1:0]),
    .match_read_data (list_match_data)
  );

  // The selection is a setting, so it is kept through a sensor reset like the
  // list RAM itself and needs no rewrite after the sensor recovers.
  always_ff @(posedge clk) begin
    // keep copies of the first four entries for the frame start
    if (list_write && bus_addr < 16'd4)
      list_front[bus_addr[1:0]] <= bus_wdata[17:0];

    // split the length into the copies and the part fetched from the RAM
    if (bus_req && bus_we && bus_addr == ADDR_LENGTH) begin
      list_length <= (bus_wdata > 32'(LIST_MAX)) ? (INDEX_W+1)'(LIST_MAX) : bus_wdata[INDEX_W:0];
      front_count <= (bus_wdata > 32'd4) ? 3'd4 : bus_wdata[2:0];
      front_rest  <= (bus_wdata > 32'(LIST_MAX)) ? (INDEX_W+1)'(LIST_MAX - 4) :
                     (bus_wdata > 32'd4) ? bus_wdata[INDEX_W:0] - (INDEX_W+1)'(4) : '0;
      front_more  <= bus_wdata > 32'd4;
      for (int place = 0; place < 4; place++) begin
        front_valid[place] <= bus_wdata > 32'(place);
        front_last[place]  <= bus_wdata == 32'(place + 1);
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      list_written  <= 1'b0;
      lb_ack        <= 1'b0;
      lb_rdata      <= '0;
      bus_read      <= '0;
      bus_list      <= '0;
      bus_data      <= '0;
      bus_data_late <= '0;
    end else begin
      // mark the frame in which the selection changed
      if (selection_write)
        list_written <= 1'b1;
      else if (match_start)
        list_written <= 1'b0;

      // answer four cycles after the request, when a list entry has left the RAM
      bus_read <= {bus_read[0], bus_req};
      bus_list <= {bus_list[0], bus_addr < 16'(LIST_MAX)};
      case (bus_addr)
        ADDR_LENGTH:    bus_data <= 32'(list_length);
        ADDR_FRAMES:    bus_data <= frame_count;
        ADDR_SKIPPED:   bus_data <= skipped_count;
        ADDR_TRUNCATED: bus_data <= truncated_count;
        default:        bus_data <= '0;
      endcase
      bus_data_late <= bus_data;
      lb_ack        <= bus_read[1];
      lb_rdata      <= bus_list[1] ? 32'(list_bus_data) : bus_data_late;
    end
  end

  // ---------------------------------------------------------------
  // Matcher
  // ---------------------------------------------------------------

  // Compare well indices by the borrow of a subtraction. Yosys builds a
  // relational operator from LUTs, five levels deep for 18 bits, but a
  // subtraction goes onto a CCU2C carry chain.
  function automatic logic borrow(input logic [17:0] minuend, input logic [17:0] subtrahend);
    // verilator lint_off UNUSEDSIGNAL
    // Only the top bit of the difference is wanted.
    logic [18:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    difference = {1'b0, minuend} - {1'b0, subtrahend};
    return difference[18];
  endfunction

  // Register the tap
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tap_valid_q <= 1'b0;
      tap_start_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
      tap_start_q <= tap_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    tap_well_q <= tap_well;
    tap_raw_q  <= tap_raw;
  end

  // Compare with the copy of entry 0 a stage early, for a frame start
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_start <= 1'b0;
      front_use     <= 1'b0;
      front_below   <= 1'b0;
    end else begin
      compare_valid <= tap_valid_q;
      compare_start <= tap_start_q;
      front_use     <= tap_valid_q && front_valid[0] && !borrow(tap_well_q, list_front[0]);
      front_below   <= !borrow(list_front[0], tap_well_q);
    end
  end

  always_ff @(posedge clk) begin
    compare_well <= tap_well_q;
    compare_raw  <= tap_raw_q;
  end

  // The next entries wait in a shift queue, oldest in place 0, and each
  // carries a mark for the last entry of the list. A frame start in the
  // compare stage reloads places 0 to 3 from the copies and drops the
  // reads still in flight.
  localparam int AHEAD = 8;

  logic [AHEAD-1:0][17:0] ahead_entry;
  logic [AHEAD-1:0]       ahead_valid;
  logic [AHEAD-1:0]       ahead_last;
  logic [AHEAD:0]         ahead_tail;
  logic [AHEAD-1:0]       write_kept;
  logic [AHEAD-1:0]       write_taken;
  logic [3:0]             reserved;
  logic [INDEX_W:0]       fetch_index;
  logic [INDEX_W:0]       fetch_left;
  logic [2:0]             in_flight;
  logic [1:0]             in_flight_last;
  logic [17:0]            arrived_data;
  logic                   arrived_last;
  logic                   arrive;
  logic                   issue;
  logic                   issue_last;
  logic                   fetch_more;
  logic                   room;
  logic                   consume;

  logic [INDEX_W:0]       fetch_left_now;
  logic [3:0]             reserved_now;

  // Start fetching entry 4 in the reload cycle itself, or a run of
  // selected wells right after the frame start would outrun the queue
  always_comb begin
    if (compare_start) begin
      fetch_index_now = (INDEX_W+1)'(front_count);
      fetch_left_now  = front_rest;
      reserved_now    = 4'(front_count);
    end else begin
      fetch_index_now = fetch_index;
      fetch_left_now  = fetch_left;
      reserved_now    = reserved;
    end
  end

  assign issue      = compare_start ? front_more : fetch_more && room;
  assign issue_last = fetch_left_now == (INDEX_W+1)'(1);
  assign arrive     = in_flight[2] && !compare_start;

  // Count what is queued or in flight, for both outcomes of consume
  logic [3:0] reserved_kept;
  logic [3:0] reserved_fewer;

  assign reserved_kept  = reserved_now + 4'(issue);
  assign reserved_fewer = reserved_now + 4'(issue) - 4'd1;

  // Find the place an arriving entry goes to, for both outcomes of consume
  always_comb begin
    ahead_tail[0] = !ahead_valid[0];
    for (int place = 1; place < AHEAD; place++)
      ahead_tail[place] = ahead_valid[place-1] && !ahead_valid[place];
    ahead_tail[AHEAD] = ahead_valid[AHEAD-1];
    for (int place = 0; place < AHEAD; place++) begin
      write_kept[place]  = arrive && ahead_tail[place];
      write_taken[place] = arrive && ahead_tail[place+1];
    end
  end

  // Retime the RAM output next to the matcher, it sits a column away
  always_ff @(posedge clk) begin
    arrived_data <= list_match_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ahead_valid    <= '0;
      ahead_last     <= '0;
      fetch_index    <= '0;
      fetch_left     <= '0;
      reserved       <= '0;
      fetch_more     <= 1'b0;
      room           <= 1'b0;
      in_flight      <= '0;
      in_flight_last <= '0;
      arrived_last   <= 1'b0;
    end else begin
      if (compare_start) begin
        ahead_valid <= AHEAD'(front_valid);
        ahead_last  <= AHEAD'(front_last);
        in_flight   <= {2'b00, issue};
        reserved    <= reserved_kept;
        room        <= reserved_kept < 4'(AHEAD);
      end else begin
        for (int place = 0; place < AHEAD; place++) begin
          if (consume) begin
            ahead_valid[place] <= (place + 1 < AHEAD && ahead_valid[(place + 1) % AHEAD]) ||
                                  write_taken[place];
            ahead_last[place]  <= write_taken[place] ? arrived_last :
                                  place + 1 < AHEAD && ahead_last[(place + 1) % AHEAD];
          end else if (write_kept[place]) begin
            ahead_valid[place] <= 1'b1;
            ahead_last[place]  <= arrived_last;
          end
        end
        in_flight <= {in_flight[1:0], issue};
        reserved  <= consume ? reserved_fewer : reserved_kept;
        room      <= consume ? reserved_fewer < 4'(AHEAD) : reserved_kept < 4'(AHEAD);
      end
      in_flight_last <= {in_flight_last[0], issue_last};
      arrived_last   <= in_flight_last[1];
      fetch_index    <= fetch_index_now + (INDEX_W+1)'(issue);
      fetch_left     <= fetch_left_now - (INDEX_W+1)'(issue);
      fetch_more     <= fetch_left_now > (INDEX_W+1)'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_start) begin
      ahead_entry[3:0] <= list_front;
    end else begin
      for (int place = 0; place < AHEAD; place++) begin
        if (consume)
          ahead_entry[place] <= (write_taken[place] || place + 1 == AHEAD) ?
                                arrived_data : ahead_entry[(place + 1) % AHEAD];
        else if (write_kept[place])
          ahead_entry[place] <= arrived_data;
      end
    end
  end

  // Compare the well with both entries that can be at the head in the next
  // cycle, place 0 if nothing is consumed (kept) and place 1 if one entry
  // is (taken). A frame start uses the early compare with entry 0.
  logic [1:0] place_above;
  logic [1:0] place_below;

  always_comb begin
    for (int place = 0; place < 2; place++) begin
      place_above[place] = !borrow(compare_well, ahead_entry[place]);
      place_below[place] = !borrow(ahead_entry[place], compare_well);
    end
  end

  logic        kept_use;
  logic        kept_below;
  logic        kept_last;
  logic        taken_use;
  logic        taken_below;
  logic        taken_last;
  logic        consume_q;
  logic        match_open;
  logic [23:0] match_raw;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      consume_q   <= 1'b0;
      match_start <= 1'b0;
      match_open  <= 1'b0;
    end else begin
      consume_q   <= consume;
      match_start <= compare_start;
      match_open  <= compare_start && front_valid[0];
    end
  end

  // Clear the use flags of an empty cycle with the flops' own synchronous
  // reset, which keeps a LUT level out of the compare path. A unit reset
  // still clears them, one clock later, through compare_valid.
  always_ff @(posedge clk) begin
    if (!compare_valid) begin
      kept_use  <= 1'b0;
      taken_use <= 1'b0;
    end else if (compare_start) begin
      kept_use  <= front_use;
      taken_use <= front_use;
    end else begin
      kept_use  <= ahead_valid[0] && place_above[0];
      taken_use <= ahead_valid[1] && place_above[1];
    end
  end

  always_ff @(posedge clk) begin
    if (compare_start) begin
      kept_below  <= front_below;
      kept_last   <= front_last[0];
      taken_below <= front_below;
      taken_last  <= front_last[0];
    end else begin
      kept_below  <= place_below[0];
      kept_last   <= ahead_last[0];
      taken_below <= place_below[1];
      taken_last  <= ahead_last[1];
    end
  end

  always_ff @(posedge clk) begin
    match_raw <= compare_raw;
  end

  // Decide with the outcome of the cycle before. This two-input select is
  // the only logic in the one-entry-per-cycle loop.
  logic hit;
  logic ending;

  assign consume = consume_q ? taken_use : kept_use;
  assign hit     = consume && (consume_q ? taken_below : kept_below);
  assign ending  = consume && (consume_q ? taken_last : kept_last);

  // Events for the output stage
  logic        frame_open;
  logic        closing;
  logic        event_first;
  logic        event_sample;
  logic        event_trailer;
  logic        event_incomplete;
  logic        event_changed;
  logic        passed_over;
  logic [23:0] event_raw;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_open       <= 1'b0;
      closing          <= 1'b0;
      frame_count      <= '0;
      event_first      <= 1'b0;
      event_sample     <= 1'b0;
      event_trailer    <= 1'b0;
      event_incomplete <= 1'b0;
      passed_over      <= 1'b0;
      event_changed    <= 1'b0;
      event_raw        <= '0;
    end else begin
      if (match_start)
        frame_count <= frame_count + 32'd1;

      // close the frame a cycle after its last entry, or at the next frame start
      closing          <= ending;
      event_trailer    <= closing || (frame_open && match_start);
      event_incomplete <= passed_over || (frame_open && match_start);

      // an entry passed over without its well breaks the order of the samples
      if (match_start)
        passed_over <= consume && !hit;
      else if (consume && !hit)
        passed_over <= 1'b1;
      event_changed <= list_written || selection_write;
      event_first   <= match_open;
      event_sample  <= hit;
      event_raw     <= match_raw;

      if (ending)
        frame_open <= 1'b0;
      else if (match_start)
        frame_open <= match_open;
    end
  end

  // ---------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------

  // A cycle can close one frame, open the next and match a well, so the
  // queue takes up to three words at once, through a staging register.
  // Admission looks only at the queue's use, counted with the staged words.
  // A first word needs three free places and a sample four, which always
  // leaves room for the trailer that the open frame still owes.
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] data;
  } word_t;

  word_t       queue [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [QUEUE_DEPTH-1:0]      alloc_hot;
  logic [3:0][QUEUE_DEPTH-1:0] alloc_ahead;
  logic [2:0][QUEUE_DEPTH-1:0] staged_hot;
  logic [3:0]  queue_count;
  logic [3:0]  queue_used;
  logic        queue_pop;
  word_t [2:0] staged_words;
  logic [2:0]  staged_valid;
  logic [1:0]  staged_count;
  logic [10:0] sample_count;
  logic        dropping;
  logic        skipping;
  logic        cut;
  logic        announce;
  logic        resend;
  logic [2:0]  firsts_queued;
  logic        first_queued;
  logic        closed_cut;
  logic        write_trailer;
  logic        write_first;
  logic        write_sample;
  logic        frame_dropping;
  logic        frame_skipping;

  assign queue_pop    = out_valid && out_ready;
  assign staged_count = 2'(staged_valid[0]) + 2'(staged_valid[1]) + 2'(staged_valid[2]);

  // Judge a sample that arrives with its frame's first word by the new
  // frame, not by the drop or skip state left from the one before. With the
  // old state a dropping frame passed its drop on to every next frame whose
  // first selected well is well 0, so the trace stopped for good.
  assign frame_dropping = dropping && !event_first;
  assign frame_skipping = event_first ? !write_first : skipping;

  // A closing FIFO cuts the frame whose first word has left the queue,
  // because an eth reset flushes the words already in the FIFO and the
  // packetizer drops samples of a frame that it has not opened. Write the
  // frame number again ahead of the frame's next sample, and flag the frame.
  assign first_queued = firsts_queued != '0 || write_first;
  assign closed_cut   = !out_open && !first_queued;
  assign resend       = announce && event_sample && !dropping && !skipping;

  // Decide what enters the queue this cycle
  assign write_trailer = event_trailer && !skipping;
  assign write_first   = (event_first || resend) && queue_used <= 4'(QUEUE_DEPTH - 3);
  assign write_sample  = event_sample && !frame_dropping && !frame_skipping && queue_used <= 4'(QUEUE_DEPTH - 4);

  // Rotate the one-hot allocation pointer by zero to three places
  always_comb begin
    for (int step = 0; step < 4; step++)
      for (int place = 0; place < QUEUE_DEPTH; place++)
        alloc_ahead[step][(place + step) % QUEUE_DEPTH] = alloc_hot[place];
  end

  // Stage the words in fixed slots with one-hot queue places, so that each
  // place's write enable is a single LUT of flops
  always_ff @(posedge clk) begin
    staged_words[0] <= '{first: 1'b0, last: 1'b1,
                         data: {5'd0, sample_count, 13'd0, event_incomplete || dropping || cut, event_changed, dropping || cut}};
    staged_words[1] <= '{first: 1'b1, last: 1'b0, data: frame_count - 32'd1};
    staged_words[2] <= '{first: 1'b0, last: 1'b0, data: {8'd0, event_raw}};

    staged_hot[0] <= write_trailer ? alloc_ahead[0] : '0;
    staged_hot[1] <= write_first ? alloc_ahead[write_trailer] : '0;
    staged_hot[2] <= write_sample ? alloc_ahead[2'(write_trailer) + 2'(write_first)] : '0;

    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      if (staged_hot[0][place])
        queue[place] <= staged_words[0];
      else if (staged_hot[1][place])
        queue[place] <= staged_words[1];
      else if (staged_hot[2][place])
        queue[place] <= staged_words[2];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_head      <= '0;
      alloc_hot       <= QUEUE_DEPTH'(1);
      queue_count     <= '0;
      queue_used      <= '0;
      staged_valid    <= '0;
      sample_count    <= '0;
      dropping        <= 1'b0;
      skipping        <= 1'b0;
      cut             <= 1'b0;
      announce        <= 1'b0;
      firsts_queued   <= '0;
      skipped_count   <= '0;
      truncated_count <= '0;
    end else begin
      staged_valid <= {write_sample, write_first, write_trailer};
      alloc_hot    <= alloc_ahead[2'(write_trailer) + 2'(write_first) + 2'(write_sample)];
      if (queue_pop)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(staged_count) - 4'(queue_pop);
      queue_used  <= queue_used + 4'(write_trailer) + 4'(write_first) + 4'(write_sample) - 4'(queue_pop);

      // count the samples of the frame and stop at the first one that does not fit
      if (write_first && event_first) begin
        sample_count <= 11'(write_sample);
        dropping     <= 1'b0;
      end else if (write_sample) begin
        sample_count <= sample_count + 11'd1;
      end
      if (event_sample && !write_sample && !frame_skipping && !frame_dropping) begin
        dropping        <= 1'b1;
        truncated_count <= truncated_count + 32'd1;
      end

      // mark the frame in progress when the FIFO closes, until the next frame starts
      firsts_queued <= firsts_queued + 3'(write_first) - 3'(queue_pop && out_first);
      cut           <= closed_cut || (cut && !event_first);
      announce      <= closed_cut || (announce && !write_first);

      // a frame whose first word does not fit is skipped whole
      if (event_first && !write_first) begin
        skipping      <= 1'b1;
        skipped_count <= skipped_count + 32'd1;
      end else if (write_first || (event_trailer && skipping)) begin
        skipping <= 1'b0;
      end
    end
  end

  assign out_valid = queue_count != '0;
  assign out_data  = queue[queue_head].data;
  assign out_first = queue[queue_head].first;
  assign out_last  = queue[queue_head].last;

endmodule
