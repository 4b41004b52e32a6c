// Datagram sources and link arbiter
module rec_packetizer #(
  parameter int CLOCK_MHZ = 125
) (
  input  logic              clk,
  input  logic              rst,

  // record streams of lanes 0 and 1, wire order
  input  logic [1:0]        rec_valid,
  output logic [1:0]        rec_ready,
  input  logic [1:0][127:0] rec_data,
  input  logic [1:0]        rec_lost,

  // trace words
  input  logic              trace_valid,
  output logic              trace_ready,
  input  logic [31:0]       trace_data,
  input  logic              trace_first,
  input  logic              trace_last,

  // block status words
  input  logic              status_valid,
  output logic              status_ready,
  input  logic [31:0]       status_data,
  input  logic              status_first,
  input  logic              status_last,

  // settings
  input  logic              cfg_enable,
  input  logic [15:0]       cfg_flush_us,

  // datagram to the framer
  output logic              dgram_valid,
  input  logic              dgram_ready,
  output logic [7:0]        dgram_type,
  output logic [8:0]        dgram_count,
  output logic [31:0]       dgram_index,
  output logic [7:0]        dgram_lane,
  output logic [7:0]        dgram_flags,
  input  logic              item_take,
  output logic [127:0]      item_data,
  input  logic              dgram_done
);

  localparam int RECORDS_MAX  = 90;
  localparam int SAMPLES_MAX  = 480;
  localparam int STATUS_MAX   = 16;
  localparam int RING_RECORDS = 512;
  localparam int RING_SAMPLES = 1024;
  localparam int TRACE_EVERY  = 3;

  localparam logic [7:0] TYPE_RECORDS = 8'd1;
  localparam logic [7:0] TYPE_TRACE   = 8'd2;
  localparam logic [7:0] TYPE_STATUS  = 8'd3;

  typedef enum logic [1:0] {
    SOURCE_LANE0,
    SOURCE_LANE1,
    SOURCE_TRACE,
    SOURCE_STATUS
  } source_e;

  logic        active;
  source_e     source;
  logic [10:0] fetch;

  // Microsecond tick for the flush timers
  logic [7:0] prescale;
  logic       tick;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prescale <= '0;
      tick     <= 1'b0;
    end else begin
      tick     <= (prescale == 8'(CLOCK_MHZ - 1));
      prescale <= (prescale == 8'(CLOCK_MHZ - 1)) ? 8'd0 : prescale + 8'd1;
    end
  end

  // ---------------------------------------------------------------
  // Record rings
  // ---------------------------------------------------------------

  logic [1:0][31:0]  rec_write_index;
  logic [1:0][31:0]  rec_read_index;
  logic [1:0][9:0]   rec_pending;
  logic [1:0][9:0]   rec_pending_q;
  logic [1:0][15:0]  rec_idle_us;
  logic [1:0]        rec_flush_due;
  logic [1:0]        rec_lost_flag;
  logic [1:0]        rec_lane_ready;
  logic [1:0][127:0] rec_read_data;
  logic [1:0]        rec_grant;
  logic [1:0]        rec_discard;
  logic [1:0]        rec_sent;

  logic [1:0]        rec_room;
  logic [1:0]        rec_room_after_write;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign rec_pending[lane] = rec_write_index[lane][9:0] - rec_read_index[lane][9:0];
    assign rec_room[lane]             = rec_pending[lane] < 10'(RING_RECORDS - 1);
    assign rec_room_after_write[lane] = rec_pending[lane] < 10'(RING_RECORDS - 2);
    assign rec_sent[lane] = dgram_done && source == source_e'(lane);

    net_ram #(.WIDTH(128), .DEPTH(RING_RECORDS)) ring (
      .clk           (clk),
      .write_enable  (rec_valid[lane] && rec_ready[lane]),
      .write_address (rec_write_index[lane][8:0]),
      .write_data    (rec_data[lane]),
      .read_address  (fetch[8:0]),
      .read_data     (rec_read_data[lane])
    );

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        rec_ready[lane]       <= 1'b0;
        rec_pending_q[lane]   <= '0;
        rec_lane_ready[lane]  <= 1'b0;
        rec_write_index[lane] <= '0;
        rec_read_index[lane]  <= '0;
        rec_idle_us[lane]     <= '0;
        rec_flush_due[lane]   <= 1'b0;
        rec_lost_flag[lane]   <= 1'b0;
      end else begin
        // Hold ready in a register so that it is low throughout reset. It
        // reads one cycle of pending late, so keep one slot spare. Both
        // outcomes are compared first, so that the accept only selects one.
        rec_ready[lane] <= (rec_valid[lane] && rec_ready[lane]) ? rec_room_after_write[lane] : rec_room[lane];

        if (rec_valid[lane] && rec_ready[lane])
          rec_write_index[lane] <= rec_write_index[lane] + 32'd1;

        // registered readiness, the arbiter waits for it to settle after a datagram
        rec_pending_q[lane]  <= rec_pending[lane];
        rec_lane_ready[lane] <= (rec_pending_q[lane] != '0) &&
                                (rec_pending_q[lane] >= 10'(RECORDS_MAX) || rec_flush_due[lane]);

        // advance past a sent or discarded datagram
        if (rec_sent[lane])
          rec_read_index[lane] <= rec_read_index[lane] + 32'(dgram_count);
        else if (rec_discard[lane])
          rec_read_index[lane] <= rec_write_index[lane];

        // time since the last record arrived
        if (rec_valid[lane] && rec_ready[lane])
          rec_idle_us[lane] <= '0;
        else if (tick && rec_idle_us[lane] != '1)
          rec_idle_us[lane] <= rec_idle_us[lane] + 16'd1;

        // close a short datagram once the lane has been idle for the timeout
        if (rec_pending_q[lane] == '0 || rec_grant[lane])
          rec_flush_due[lane] <= 1'b0;
        else if (rec_idle_us[lane] >= cfg_flush_us)
          rec_flush_due[lane] <= 1'b1;

        // records lost upstream or here since the lane's last datagram
        if (rec_lost[lane] || (rec_discard[lane] && rec_pending_q[lane] != '0))
          rec_lost_flag[lane] <= 1'b1;
        else if (rec_grant[lane])
          rec_lost_flag[lane] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Trace buffer
  // ---------------------------------------------------------------

  typedef struct packed {
    logic [31:0] frame;
    logic [7:0]  part;
    logic [8:0]  count;
    logic [7:0]  flags;
  } trace_desc_t;

  logic [10:0]       trace_write_index;
  logic [10:0]       trace_read_index;
  logic [10:0]       trace_used;
  logic [23:0]       trace_read_data;
  logic              trace_accept;
  logic              trace_sample;
  logic              trace_open;
  logic [31:0]       trace_frame;
  logic [7:0]        trace_part;
  logic [8:0]        trace_open_count;
  trace_desc_t       trace_queue [4];
  logic [1:0]        trace_queue_head;
  logic [1:0]        trace_queue_tail;
  logic [2:0]        trace_queue_count;
  logic              trace_push;
  trace_desc_t       trace_push_desc;
  logic              trace_pop;
  logic              trace_grant;
  logic              trace_discard;
  trace_desc_t       trace_head;

  logic              trace_room;
  logic              trace_room_after_sample;
  logic              queue_room;
  logic              queue_room_after_push;

  assign trace_accept = trace_valid && trace_ready;
  assign trace_sample = trace_accept && !trace_first && !trace_last && trace_open;
  assign trace_head   = trace_queue[trace_queue_head];
  assign trace_pop    = (dgram_done && source == SOURCE_TRACE) || trace_discard;

  // Close a datagram on the sample after the 480th, on the trailer, or on a
  // new frame that arrives before the trailer
  always_comb begin
    trace_push      = 1'b0;
    trace_push_desc = '{frame: trace_frame, part: trace_part, count: trace_open_count, flags: 8'h00};
    if (trace_accept && trace_open && trace_open_count != '0) begin
      if (trace_first) begin
        trace_push            = 1'b1;
        trace_push_desc.flags = 8'h04;
      end else if (trace_last) begin
        trace_push            = 1'b1;
        trace_push_desc.flags = {5'd0, trace_data[2:0]};
      end else if (trace_open_count == 9'(SAMPLES_MAX)) begin
        trace_push = 1'b1;
      end
    end
  end

  // Compare both outcomes of the beat ahead of it, so that the sample and
  // push decisions only select one
  // The ring's use is registered to keep its subtraction out of the ready
  // path. It can then be one sample short, so the room limits are one lower.
  assign trace_room              = trace_used < 11'(RING_SAMPLES - 2);
  assign trace_room_after_sample = trace_used < 11'(RING_SAMPLES - 3);
  assign queue_room              = trace_queue_count < 3'd4;
  assign queue_room_after_push   = trace_queue_count < 3'd3;

  net_ram #(.WIDTH(24), .DEPTH(RING_SAMPLES)) trace_ring (
    .clk           (clk),
    .write_enable  (trace_sample),
    .write_address (trace_write_index[9:0]),
    .write_data    (trace_data[23:0]),
    .read_address  (fetch[9:0]),
    .read_data     (trace_read_data)
  );

  always_ff @(posedge clk) begin
    if (trace_push)
      trace_queue[trace_queue_tail] <= trace_push_desc;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      trace_ready       <= 1'b0;
      trace_used        <= '0;
      trace_write_index <= '0;
      trace_read_index  <= '0;
      trace_open        <= 1'b0;
      trace_frame       <= '0;
      trace_part        <= '0;
      trace_open_count  <= '0;
      trace_queue_head  <= '0;
      trace_queue_tail  <= '0;
      trace_queue_count <= '0;
    end else begin
      // keep room for one more sample and one more datagram after this beat
      trace_ready <= (trace_sample ? trace_room_after_sample : trace_room) &&
                     (trace_push ? (trace_pop ? queue_room : queue_room_after_push)
                                 : (trace_pop || queue_room));

      trace_used <= trace_write_index - trace_read_index;
      if (trace_sample)
        trace_write_index <= trace_write_index + 11'd1;
      if (trace_pop)
        trace_read_index <= trace_read_index + 11'(trace_head.count);

      if (trace_push)
        trace_queue_tail <= trace_queue_tail + 2'd1;
      if (trace_pop)
        trace_queue_head <= trace_queue_head + 2'd1;
      trace_queue_count <= trace_queue_count + 3'(trace_push) - 3'(trace_pop);

      // follow the frame that the words belong to
      if (trace_accept) begin
        if (trace_first) begin
          trace_open       <= 1'b1;
          trace_frame      <= trace_data;
          trace_part       <= '0;
          trace_open_count <= '0;
        end else if (trace_last) begin
          trace_open       <= 1'b0;
          trace_open_count <= '0;
        end else if (trace_open) begin
          if (trace_open_count == 9'(SAMPLES_MAX)) begin
            trace_part       <= trace_part + 8'd1;
            trace_open_count <= 9'd1;
          end else begin
            trace_open_count <= trace_open_count + 9'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Status block
  // ---------------------------------------------------------------

  logic [31:0] status_memory [STATUS_MAX];
  logic [31:0] status_read_data;
  logic [4:0]  status_count;
  logic        status_collecting;
  logic        status_held;
  logic        status_overflow;
  logic [31:0] status_block;
  logic        status_accept;
  logic        status_write;
  logic [3:0]  status_write_address;
  logic        status_grant;
  logic        status_discard;
  logic        status_release;

  assign status_accept        = status_valid && status_ready;
  assign status_write         = status_accept && (status_first || (status_collecting && status_count != 5'(STATUS_MAX)));
  assign status_write_address = status_first ? 4'd0 : status_count[3:0];
  assign status_release       = (dgram_done && source == SOURCE_STATUS) || status_discard;

  always_ff @(posedge clk) begin
    if (status_write)
      status_memory[status_write_address] <= status_data;
    status_read_data <= status_memory[fetch[3:0]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      status_ready      <= 1'b0;
      status_count      <= '0;
      status_collecting <= 1'b0;
      status_held       <= 1'b0;
      status_overflow   <= 1'b0;
      status_block      <= '0;
    end else begin
      status_ready <= !status_held && !(status_accept && status_last);

      if (status_release)
        status_held <= 1'b0;

      // collect one block, dropping words past the sixteenth
      if (status_accept) begin
        if (status_first) begin
          status_block      <= status_data;
          status_count      <= 5'd1;
          status_overflow   <= 1'b0;
          status_collecting <= !status_last;
          status_held       <= status_last;
        end else if (status_collecting) begin
          if (status_count != 5'(STATUS_MAX))
            status_count <= status_count + 5'd1;
          else
            status_overflow <= 1'b1;
          if (status_last) begin
            status_collecting <= 1'b0;
            status_held       <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------

  logic       last_lane;
  logic [1:0] settle;
  logic [1:0] trace_wait;
  logic       choose;
  logic       lane_pick;
  logic       trace_ready_out;

  assign trace_ready_out = (trace_queue_count != '0);
  assign choose          = !active && settle == '0 && cfg_enable;

  // alternate lanes when both are ready
  assign lane_pick = (rec_lane_ready == 2'b11) ? !last_lane : rec_lane_ready[1];

  always_comb begin
    rec_grant    = '0;
    trace_grant  = 1'b0;
    status_grant = 1'b0;
    if (choose) begin
      if (status_held)
        status_grant = 1'b1;
      else if (trace_ready_out && (trace_wait == 2'(TRACE_EVERY) || rec_lane_ready == '0))
        trace_grant = 1'b1;
      else if (rec_lane_ready != '0)
        rec_grant[lane_pick] = 1'b1;
    end
  end

  // drop everything that waits while the link is disabled
  assign rec_discard    = (!active && settle == '0 && !cfg_enable) ? 2'b11 : 2'b00;
  assign trace_discard  = !active && settle == '0 && !cfg_enable && trace_ready_out;
  assign status_discard = !active && settle == '0 && !cfg_enable && status_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active      <= 1'b0;
      settle      <= '0;
      source      <= SOURCE_LANE0;
      fetch       <= '0;
      last_lane   <= 1'b1;
      trace_wait  <= '0;
      dgram_valid <= 1'b0;
      dgram_type  <= '0;
      dgram_count <= '0;
      dgram_index <= '0;
      dgram_lane  <= '0;
      dgram_flags <= '0;
    end else begin
      if (dgram_valid && dgram_ready)
        dgram_valid <= 1'b0;
      // Give the registered lane readiness two cycles to see the moved read index
      if (dgram_done) begin
        active <= 1'b0;
        settle <= 2'd3;
      end else if (settle != '0) begin
        settle <= settle - 2'd1;
      end
      if (item_take)
        fetch <= fetch + 11'd1;

      if (status_grant) begin
        active      <= 1'b1;
        source      <= SOURCE_STATUS;
        fetch       <= '0;
        dgram_valid <= 1'b1;
        dgram_type  <= TYPE_STATUS;
        dgram_count <= 9'(status_count);
        dgram_index <= status_block;
        dgram_lane  <= 8'd0;
        dgram_flags <= {7'd0, status_overflow};
      end else if (trace_grant) begin
        active      <= 1'b1;
        source      <= SOURCE_TRACE;
        fetch       <= trace_read_index;
        trace_wait  <= '0;
        dgram_valid <= 1'b1;
        dgram_type  <= TYPE_TRACE;
        dgram_count <= trace_head.count;
        dgram_index <= trace_head.frame;
        dgram_lane  <= trace_head.part;
        dgram_flags <= trace_head.flags;
      end else if (rec_grant != '0) begin
        active      <= 1'b1;
        source      <= source_e'(lane_pick);
        fetch       <= {2'b00, rec_read_index[lane_pick][8:0]};
        last_lane   <= lane_pick;
        if (trace_ready_out && trace_wait != 2'(TRACE_EVERY))
          trace_wait <= trace_wait + 2'd1;
        dgram_valid <= 1'b1;
        dgram_type  <= TYPE_RECORDS;
        dgram_count <= (rec_pending_q[lane_pick] >= 10'(RECORDS_MAX)) ? 9'(RECORDS_MAX) : rec_pending_q[lane_pick][8:0];
        dgram_index <= rec_read_index[lane_pick];
        dgram_lane  <= {7'd0, lane_pick};
        dgram_flags <= {7'd0, rec_lost_flag[lane_pick]};
      end
    end
  end

  // The rings give their items from the block RAM's output register, two
  // cycles after fetch, as the retiming flop behind the RAM did before
  always_comb begin
    case (source)
      SOURCE_LANE0:  item_data = rec_read_data[0];
      SOURCE_LANE1:  item_data = rec_read_data[1];
      SOURCE_TRACE:  item_data = {trace_read_data, 104'd0};
      SOURCE_STATUS: item_data = {status_read_data, 96'd0};
    endcase
  end

endmodule
