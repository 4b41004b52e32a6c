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
  output logic        out_last
);

  localparam int INDEX_W = $clog2(LIST_MAX);

  localparam logic [15:0] ADDR_LENGTH    = 16'h0400;
  localparam logic [15:0] ADDR_FRAMES    = 16'h0401;
  localparam logic [15:0] ADDR_SKIPPED   = 16'h0402;
  localparam logic [15:0] ADDR_TRUNCATED = 16'h0403;

  logic        tap_start_q;
  logic [23:0] tap_raw_q;

  // ---------------------------------------------------------------
  // Selection list and registers
  // ---------------------------------------------------------------

  logic [17:0]      list_bus_data;
  logic [17:0]      list_match_data;
  logic [INDEX_W:0] list_length;
  logic [2:0]       front_count;
  logic [INDEX_W:0] front_rest;
  logic [3:0][17:0] list_front;
  logic             list_write;
  logic             selection_write;
  logic             list_written;
  logic [INDEX_W:0] fetch_index;
  logic [INDEX_W:0] fetch_index_now;
  logic [31:0]      frame_count;
  logic [31:0]      skipped_count;
  logic [31:0]      truncated_count;
  logic [1:0]       bus_read;
  logic [1:0]       bus_list;
  logic [31:0]      bus_data;
  logic [31:0]      bus_data_late;

  assign list_write      = lb_req && lb_we && lb_addr < 16'(LIST_MAX);
  assign selection_write = list_write || (lb_req && lb_we && lb_addr == ADDR_LENGTH);

  trace_list_ram list (
    .clk             (clk),
    .bus_write       (list_write),
    .bus_address     (lb_addr[INDEX_W-1:0]),
    .bus_write_data  (lb_wdata[17:0]),
    .bus_read_data   (list_bus_data),
    .match_address   (fetch_index_now[INDEX_W-1:0]),
    .match_read_data (list_match_data)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      list_length   <= '0;
      front_count   <= '0;
      front_rest    <= '0;
      list_front    <= '0;
      list_written  <= 1'b0;
      lb_ack        <= 1'b0;
      lb_rdata      <= '0;
      bus_read      <= '0;
      bus_list      <= '0;
      bus_data      <= '0;
      bus_data_late <= '0;
    end else begin
      // keep copies of the first four entries for the frame start
      if (list_write && lb_addr < 16'd4)
        list_front[lb_addr[1:0]] <= lb_wdata[17:0];
      if (lb_req && lb_we && lb_addr == ADDR_LENGTH) begin
        list_length <= (lb_wdata > 32'(LIST_MAX)) ? (INDEX_W+1)'(LIST_MAX) : lb_wdata[INDEX_W:0];
        front_count <= (lb_wdata > 32'd4) ? 3'd4 : lb_wdata[2:0];
        front_rest  <= (lb_wdata > 32'(LIST_MAX)) ? (INDEX_W+1)'(LIST_MAX - 4) :
                       (lb_wdata > 32'd4) ? lb_wdata[INDEX_W:0] - (INDEX_W+1)'(4) : '0;
      end

      // mark the frame in which the selection changed
      if (selection_write)
        list_written <= 1'b1;
      else if (tap_start_q)
        list_written <= 1'b0;

      // answer three cycles after the request, when a list entry has left the RAM
      bus_read <= {bus_read[0], lb_req};
      bus_list <= {bus_list[0], lb_addr < 16'(LIST_MAX)};
      case (lb_addr)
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

  // Registered tap
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tap_start_q <= 1'b0;
    end else begin
      tap_start_q <= tap_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    tap_raw_q  <= tap_raw;
  end

  // The next entries wait in an eight-place ring, refilled from the RAM
  // three cycles after each read. A frame start loads places 0 to 3 from
  // the copies of entries 0 to 3 and drops the reads still in flight.
  localparam int RING = 8;

  logic [RING-1:0][17:0] ahead;
  logic [2:0]            ahead_head;
  logic [2:0]            ahead_tail;
  logic [3:0]            ahead_count;
  logic [3:0]            reserved;
  logic [INDEX_W:0]      head_index;
  logic [INDEX_W:0]      fetch_left;
  logic [2:0]            in_flight;
  logic [17:0]           arrived_data;
  logic                  arrive;
  logic                  issue;
  logic                  frame_open;
  logic                  consume;
  logic                  hit;

  logic [INDEX_W:0]      fetch_left_now;
  logic [3:0]            reserved_now;

  // Start fetching entry 4 in the frame start cycle itself, or a run of
  // selected wells right after it would outrun the ring
  always_comb begin
    if (tap_start_q) begin
      fetch_index_now = (INDEX_W+1)'(front_count);
      fetch_left_now  = front_rest;
      reserved_now    = 4'(front_count);
    end else begin
      fetch_index_now = fetch_index;
      fetch_left_now  = fetch_left;
      reserved_now    = reserved;
    end
  end

  assign arrive = in_flight[2] && !tap_start_q;
  assign issue  = fetch_left_now != '0 && !reserved_now[3];

  // Work out both outcomes ahead of the late consume decision
  logic [2:0]       head_next;
  logic [3:0]       count_kept;
  logic [3:0]       count_fewer;
  logic [INDEX_W:0] index_next;
  logic [3:0]       reserved_kept;
  logic [3:0]       reserved_fewer;

  assign head_next      = ahead_head + 3'd1;
  assign count_kept     = ahead_count + 4'(arrive);
  assign count_fewer    = ahead_count + 4'(arrive) - 4'd1;
  assign index_next     = head_index + (INDEX_W+1)'(1);
  assign reserved_kept  = reserved_now + 4'(issue);
  assign reserved_fewer = reserved_now + 4'(issue) - 4'd1;

  // Retime the RAM output next to the matcher, it sits a column away
  always_ff @(posedge clk) begin
    arrived_data <= list_match_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ahead       <= '0;
      ahead_head  <= '0;
      ahead_tail  <= '0;
      ahead_count <= '0;
      head_index  <= '0;
      fetch_index <= '0;
      fetch_left  <= '0;
      reserved    <= '0;
      in_flight   <= '0;
    end else begin
      if (tap_start_q) begin
        ahead[3:0]  <= list_front;
        ahead_head  <= consume ? 3'd1 : 3'd0;
        ahead_tail  <= front_count;
        ahead_count <= consume ? 4'(front_count) - 4'd1 : 4'(front_count);
        head_index  <= consume ? (INDEX_W+1)'(1) : '0;
        in_flight   <= {2'b00, issue};
      end else begin
        // append what the RAM returns, drop the head when it is used
        if (arrive)
          ahead[ahead_tail] <= arrived_data;
        ahead_tail  <= ahead_tail + 3'(arrive);
        ahead_head  <= consume ? head_next : ahead_head;
        ahead_count <= consume ? count_fewer : count_kept;
        head_index  <= consume ? index_next : head_index;
        in_flight   <= {in_flight[1:0], issue};
      end
      fetch_index <= fetch_index_now + (INDEX_W+1)'(issue);
      fetch_left  <= fetch_left_now - (INDEX_W+1)'(issue);
      reserved    <= consume ? reserved_fewer : reserved_kept;
    end
  end

  // Compare each incoming well with every ring place, the arriving entry
  // and entries 0 and 1 a cycle before it reaches the matcher, because
  // compares inside the consume loop do not close at 200 MHz. A hit is a
  // well both at or above and at or below its entry.
  logic [RING-1:0] place_above;
  logic [RING-1:0] place_below;
  logic            arrived_above;
  logic            arrived_below;
  logic [1:0]      front_above;
  logic [1:0]      front_below;
  logic [RING-1:0] place_written;
  logic            reloaded;
  logic            tap_valid_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      place_above   <= '0;
      place_below   <= '0;
      arrived_above <= 1'b0;
      arrived_below <= 1'b0;
      front_above   <= '0;
      front_below   <= '0;
      place_written <= '0;
      reloaded      <= 1'b0;
      tap_valid_q   <= 1'b0;
    end else begin
      for (int place = 0; place < RING; place++) begin
        place_above[place] <= tap_well >= ahead[place];
        place_below[place] <= tap_well <= ahead[place];
      end
      arrived_above <= tap_well >= arrived_data;
      arrived_below <= tap_well <= arrived_data;
      front_above   <= {tap_well >= list_front[1], tap_well >= list_front[0]};
      front_below   <= {tap_well <= list_front[1], tap_well <= list_front[0]};
      place_written <= arrive ? RING'(1) << ahead_tail : '0;
      reloaded      <= tap_start_q;
      tap_valid_q   <= tap_valid;
    end
  end

  // Pick the compare results of the entry now at the head
  logic head_above;
  logic head_below;
  logic head_present;

  always_comb begin
    if (tap_start_q) begin
      head_above   = front_above[0];
      head_below   = front_below[0];
      head_present = front_count != '0;
    end else if (reloaded) begin
      head_above   = front_above[ahead_head[0]];
      head_below   = front_below[ahead_head[0]];
      head_present = ahead_count != '0;
    end else if (place_written[ahead_head]) begin
      head_above   = arrived_above;
      head_below   = arrived_below;
      head_present = ahead_count != '0;
    end else begin
      head_above   = place_above[ahead_head];
      head_below   = place_below[ahead_head];
      head_present = ahead_count != '0;
    end
  end

  // Entries below the incoming well are passed over, so a missed well costs
  // only its own sample. The ring holds only entries below the length, so
  // the head needs no check against it.
  assign consume = tap_valid_q && (tap_start_q || frame_open) && head_present && head_above;
  assign hit     = consume && head_below;

  // Events for the output stage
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
      frame_count      <= '0;
      event_first      <= 1'b0;
      event_sample     <= 1'b0;
      event_trailer    <= 1'b0;
      event_incomplete <= 1'b0;
      passed_over      <= 1'b0;
      event_changed    <= 1'b0;
      event_raw        <= '0;
    end else begin
      if (tap_start_q)
        frame_count <= frame_count + 32'd1;

      // close the frame when the list is used up or the next frame starts
      event_trailer    <= frame_open && (tap_start_q || head_index >= list_length);
      event_incomplete <= frame_open && (passed_over || (tap_start_q && head_index < list_length));

      // an entry passed over without its well breaks the order of the samples
      if (tap_start_q)
        passed_over <= consume && !hit;
      else if (consume && !hit)
        passed_over <= 1'b1;
      event_changed    <= list_written || selection_write;
      event_first      <= tap_start_q && list_length != '0;
      event_sample     <= hit;
      event_raw        <= tap_raw_q;

      if (tap_start_q)
        frame_open <= (list_length != '0);
      else if (head_index >= list_length)
        frame_open <= 1'b0;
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
  logic [2:0]  queue_alloc;
  logic [2:0]  staged_place [3];
  logic [3:0]  queue_count;
  logic [3:0]  queue_used;
  logic        queue_pop;
  word_t [2:0] staged_words;
  logic [2:0]  staged_valid;
  logic [1:0]  staged_count;
  logic [10:0] sample_count;
  logic        dropping;
  logic        skipping;
  logic        write_trailer;
  logic        write_first;
  logic        write_sample;

  assign queue_pop    = out_valid && out_ready;
  assign staged_count = 2'(staged_valid[0]) + 2'(staged_valid[1]) + 2'(staged_valid[2]);

  // Decide what enters the queue this cycle
  assign write_trailer = event_trailer && !skipping;
  assign write_first   = event_first && queue_used <= 4'(QUEUE_DEPTH - 3);
  assign write_sample  = event_sample && !dropping && !skipping && !(event_first && !write_first) &&
                         queue_used <= 4'(QUEUE_DEPTH - 4);

  // Stage the words in fixed slots with the queue places they will take
  always_ff @(posedge clk) begin
    staged_words[0] <= '{first: 1'b0, last: 1'b1,
                         data: {5'd0, sample_count, 13'd0, event_incomplete, event_changed, dropping}};
    staged_words[1] <= '{first: 1'b1, last: 1'b0, data: frame_count - 32'd1};
    staged_words[2] <= '{first: 1'b0, last: 1'b0, data: {8'd0, event_raw}};

    staged_place[0] <= queue_alloc;
    staged_place[1] <= queue_alloc + 3'(write_trailer);
    staged_place[2] <= queue_alloc + 3'(write_trailer) + 3'(write_first);

    for (int slot = 0; slot < 3; slot++) begin
      if (staged_valid[slot])
        queue[staged_place[slot]] <= staged_words[slot];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_head      <= '0;
      queue_alloc     <= '0;
      queue_count     <= '0;
      queue_used      <= '0;
      staged_valid    <= '0;
      sample_count    <= '0;
      dropping        <= 1'b0;
      skipping        <= 1'b0;
      skipped_count   <= '0;
      truncated_count <= '0;
    end else begin
      staged_valid <= {write_sample, write_first, write_trailer};
      queue_alloc  <= queue_alloc + 3'(write_trailer) + 3'(write_first) + 3'(write_sample);
      if (queue_pop)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(staged_count) - 4'(queue_pop);
      queue_used  <= queue_used + 4'(write_trailer) + 4'(write_first) + 4'(write_sample) - 4'(queue_pop);

      // count the samples of the frame and stop at the first one that does not fit
      if (write_first) begin
        sample_count <= 11'(write_sample);
        dropping     <= 1'b0;
      end else if (write_sample) begin
        sample_count <= sample_count + 11'd1;
      end
      if (event_sample && !write_sample && !skipping && (write_first || !dropping)) begin
        dropping        <= 1'b1;
        truncated_count <= truncated_count + 32'd1;
      end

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
