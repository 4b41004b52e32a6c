// Dual-clock FIFO
module async_fifo #(
  parameter int WIDTH  = 32,
  parameter int DEPTH  = 16,
  parameter int STAGES = 2,

  // Registered stream stages at the ports: a write slice gives the writer a
  // ready from a flop, a read slice ends the block RAM's read path in a flop
  parameter bit WRITE_SLICE = 1'b0,
  parameter bit READ_SLICE  = 1'b0,

  // Two-entry read queue in place of the read slice. Its entries load
  // straight from the block RAM and the reader's ready reaches only the
  // queue flags, so the entries can sit next to the RAM when the reader
  // is far away. The reader gets valid and data through a 2:1 mux.
  parameter bit READ_QUEUE  = 1'b0,

  // Block RAM with its output register, for a reader whose clock leaves no
  // room for the RAM's clock-to-out. A read takes two cycles, so the words
  // go to a four-entry queue like the read queue's, and the core issues a
  // read only while the queue has room for everything in flight. It replaces
  // READ_SLICE and READ_QUEUE and needs a DEPTH of at most 1024.
  parameter bit READ_REG    = 1'b0,

  // Extra synchronizer stages on single paths, to skew them in testbenches
  parameter int W2R_PTR_DELAY   = 0,
  parameter int W2R_FLUSH_DELAY = 0,
  parameter int W2R_HOLD_DELAY  = 0,
  parameter int R2W_PTR_DELAY   = 0,
  parameter int R2W_FLUSH_DELAY = 0,
  parameter int R2W_REQ_DELAY   = 0
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_hold,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_open,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_hold,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_open
);

  // Core ports, behind the optional slices
  logic             core_wr_valid, core_wr_ready, core_rd_valid, core_rd_ready;
  logic [WIDTH-1:0] core_wr_data, core_rd_data;

  // The write slice follows the core's port. Its ready is a flop loaded with
  // the next value of w_port, and it drains into nothing during a flush
  // round, so no word taken before a reset enters the FIFO after it. With
  // its own ready alone it took two words while the read side was in reset.
  /* verilator lint_off UNUSEDSIGNAL */  // not used without a write slice
  logic slice_open, slice_flush;
  /* verilator lint_on UNUSEDSIGNAL */

  if (WRITE_SLICE) begin : g_write_slice
    logic slice_ready, slice_out_ready;

    stream_slice #(.WIDTH(WIDTH)) write_slice (
      .clk(wr_clk), .rst_n(wr_rst_n), .clear(1'b0),
      .in_valid(wr_valid && slice_open), .in_ready(slice_ready), .in_data(wr_data),
      .out_valid(core_wr_valid), .out_ready(slice_out_ready), .out_data(core_wr_data));

    assign wr_ready        = slice_ready && slice_open;
    assign slice_out_ready = core_wr_ready || slice_flush;
  end else begin : g_write_direct
    assign core_wr_valid = wr_valid;
    assign wr_ready      = core_wr_ready;
    assign core_wr_data  = wr_data;
  end

  // A registered read stage holds its words while the port is closed and
  // drops them in a flush round, as the core does with the words it holds.
  // Without this the stage let up to two words out after a write reset.
  /* verilator lint_off UNUSEDSIGNAL */  // not used without a read stage
  logic stage_open, stage_flush;
  /* verilator lint_on UNUSEDSIGNAL */

  if (READ_REG) begin : g_read_reg
    localparam int ENTRIES = 4;

    logic [1:0]                    write_select, read_select;
    logic [1:0]                    in_flight;
    logic [2:0]                    held, held_next, stored, stored_next;
    logic                          room, issue, arrive, head_valid, queue_pop;
    logic [ENTRIES-1:0][WIDTH-1:0] entry;

    // Keep the head's valid in a flop of its own, because the reader sits
    // far away and a select of the entry flags put three LUTs on its path.
    // Count an issue in the stage a cycle late, from the first flop of its
    // read. The issue term then drives only that flop and the core's pop, so
    // it is placed beside the core, and the pop no longer goes to the reader
    // and back in one cycle. The room keeps one entry for the issue that the
    // count has not seen yet.
    assign issue         = core_rd_valid && room;
    assign core_rd_ready = room;
    assign arrive        = in_flight[1];
    assign queue_pop     = head_valid && rd_ready && stage_open;
    assign rd_valid      = head_valid && stage_open;
    assign rd_data       = entry[read_select];
    assign held_next     = held + 3'(in_flight[0]) - 3'(queue_pop);
    assign stored_next   = stored + 3'(arrive) - 3'(queue_pop);

    // A flush round empties the queue and the reads in flight at once. The
    // round outlasts the two cycles of a read, and nothing is issued in it.
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        write_select <= '0;
        read_select  <= '0;
        in_flight    <= '0;
        held         <= '0;
        stored       <= '0;
        head_valid   <= 1'b0;
        room         <= 1'b1;
      end else if (stage_flush) begin
        write_select <= '0;
        read_select  <= '0;
        in_flight    <= '0;
        held         <= '0;
        stored       <= '0;
        head_valid   <= 1'b0;
        room         <= 1'b1;
      end else begin
        in_flight  <= {in_flight[0], issue};
        held       <= held_next;
        stored     <= stored_next;
        head_valid <= stored_next != '0;
        room       <= held_next < 3'(ENTRIES - 1);
        if (arrive)    write_select <= write_select + 2'd1;
        if (queue_pop) read_select  <= read_select + 2'd1;
      end
    end

    always_ff @(posedge rd_clk)
      if (arrive) entry[write_select] <= core_rd_data;
  end else if (READ_QUEUE) begin : g_read_queue
    logic [1:0]       entry_full;
    logic             write_select, read_select, queue_room;
    logic             head_valid, queue_push, queue_pop;
    logic [1:0]       full_next;
    logic [WIDTH-1:0] entry_0, entry_1;

    assign head_valid    = entry_full[read_select];
    assign core_rd_ready = queue_room;
    assign queue_push    = core_rd_valid && queue_room;
    assign queue_pop     = head_valid && ((rd_ready && stage_open) || stage_flush);
    assign rd_valid      = head_valid && stage_open;
    assign rd_data       = read_select ? entry_1 : entry_0;

    always_comb begin
      full_next = entry_full;
      if (queue_push) full_next[write_select] = 1'b1;
      if (queue_pop)  full_next[read_select]  = 1'b0;
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        entry_full   <= '0;
        write_select <= 1'b0;
        read_select  <= 1'b0;
        queue_room   <= 1'b1;
      end else begin
        entry_full <= full_next;
        queue_room <= !(&full_next);
        if (queue_push) write_select <= !write_select;
        if (queue_pop)  read_select  <= !read_select;
      end
    end

    // Keep the entries in flops, since a two-word array becomes LUT RAM
    always_ff @(posedge rd_clk) begin
      if (queue_push && !write_select) entry_0 <= core_rd_data;
      if (queue_push &&  write_select) entry_1 <= core_rd_data;
    end
  end else if (READ_SLICE) begin : g_read_slice
    logic slice_valid, slice_ready;

    stream_slice #(.WIDTH(WIDTH)) read_slice (
      .clk(rd_clk), .rst_n(rd_rst_n), .clear(1'b0),
      .in_valid(core_rd_valid), .in_ready(core_rd_ready), .in_data(core_rd_data),
      .out_valid(slice_valid), .out_ready(slice_ready), .out_data(rd_data));

    assign rd_valid    = slice_valid && stage_open;
    assign slice_ready = (rd_ready && stage_open) || stage_flush;
  end else begin : g_read_direct
    assign rd_valid      = core_rd_valid;
    assign core_rd_ready = rd_ready;
    assign rd_data       = core_rd_data;
  end

  localparam int AW = $clog2(DEPTH);
  localparam logic [AW:0] FULL_DIFF = (AW+1)'(3) << (AW - 1);

  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset here
  // Pointers and flush flags cross between the clocks and are never reset,
  // so no reset can change several Gray bits at once. A reset on either side
  // closes its port and starts a flush round, in which the read side
  // discards what is left one word at a time while the write side is closed.
  logic [AW-1:0] wbin = '0, rbin = '0;
  logic [AW:0]   wgray = '0, rgray = '0;
  logic        w_flush = 1'b0;
  logic        r_flush = 1'b0;
  logic        w_hold = 1'b1;
  logic        r_req = 1'b1;

  logic [AW:0] rptr_w, wptr_r;
  logic        r_flush_w, r_req_w, hold_w, w_in_reset;
  logic        w_flush_r, w_hold_r, hold_r, r_in_reset;


  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  // Synchronize into the write clock
  sync_bit #(.WIDTH(AW+1), .STAGES(STAGES + R2W_PTR_DELAY)) rptr_sync (
    .clk(wr_clk), .d(rgray), .q(rptr_w));
  sync_bit #(.STAGES(STAGES + R2W_FLUSH_DELAY)) r_flush_sync (
    .clk(wr_clk), .d(r_flush), .q(r_flush_w));
  sync_bit #(.STAGES(STAGES + R2W_REQ_DELAY)) r_req_sync (
    .clk(wr_clk), .d(r_req), .q(r_req_w));
  sync_bit #(.STAGES(STAGES)) wr_hold_sync (
    .clk(wr_clk), .d(wr_hold), .q(hold_w));
  sync_bit #(.STAGES(STAGES), .INIT(1'b1)) wr_reset_sync (
    .clk(wr_clk), .d(!wr_rst_n), .q(w_in_reset));

  // Synchronize into the read clock
  sync_bit #(.WIDTH(AW+1), .STAGES(STAGES + W2R_PTR_DELAY)) wptr_sync (
    .clk(rd_clk), .d(wgray), .q(wptr_r));
  sync_bit #(.STAGES(STAGES + W2R_FLUSH_DELAY)) w_flush_sync (
    .clk(rd_clk), .d(w_flush), .q(w_flush_r));
  sync_bit #(.STAGES(STAGES + W2R_HOLD_DELAY)) w_hold_sync (
    .clk(rd_clk), .d(w_hold), .q(w_hold_r));
  sync_bit #(.STAGES(STAGES)) rd_hold_sync (
    .clk(rd_clk), .d(rd_hold), .q(hold_r));
  sync_bit #(.STAGES(STAGES), .INIT(1'b1)) rd_reset_sync (
    .clk(rd_clk), .d(!rd_rst_n), .q(r_in_reset));

  // Write side. The far flags reach the port through one more register,
  // which the round tolerates like a longer synchronizer. The full flag
  // compares against the pointer seen one cycle earlier, which can only
  // overstate how full the FIFO is.
  logic w_need = 1'b1;
  logic w_far_ok = 1'b0;
  logic w_full = 1'b1;
  logic w_start, w_done, w_port, w_push;
  logic [AW:0] wbin_ahead = (AW+1)'(1);
  logic [AW:0] wgray_ahead = (AW+1)'(1);

  logic w_need_next, w_flush_next, w_far_ok_next;

  assign w_start = !w_flush && !r_flush_w && (w_need || r_req_w) && !w_in_reset;
  assign w_done  = w_flush && r_flush_w && !r_req_w && (rptr_w == wgray);
  assign w_port  = !w_need && !w_flush && w_far_ok;

  // Keep the if form. Icarus starts the reset synchronizers unknown, and an
  // if holds these flops where a logic expression would make them unknown.
  always_comb begin
    w_need_next = w_need;
    if (w_in_reset)   w_need_next = 1'b1;
    else if (w_start) w_need_next = 1'b0;

    w_flush_next = w_flush;
    if (w_start)     w_flush_next = 1'b1;
    else if (w_done) w_flush_next = 1'b0;
  end

  assign w_far_ok_next = !w_in_reset && !r_flush_w && !r_req_w && !hold_w;

  assign core_wr_ready = wr_rst_n && w_port && !w_full;
  assign w_push        = core_wr_valid && core_wr_ready;
  assign slice_flush   = w_flush;

  always_ff @(posedge wr_clk) begin
    w_need   <= w_need_next;
    w_flush  <= w_flush_next;
    w_far_ok <= w_far_ok_next;

    if (w_push) begin
      wbin        <= wbin_ahead[AW-1:0];
      wgray       <= wgray_ahead;
      wbin_ahead  <= wbin_ahead + 1'b1;
      wgray_ahead <= to_gray(wbin_ahead + 1'b1);
    end
    w_full <= w_push ? (wgray_ahead ^ rptr_w) == FULL_DIFF : (wgray ^ rptr_w) == FULL_DIFF;

    wr_open <= w_port;
  end

  // Open the write slice on exactly the cycles on which w_port is high
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) slice_open <= 1'b0;
    else           slice_open <= !w_need_next && !w_flush_next && w_far_ok_next;
  end

  // Hold the reader from the moment of reset until it has joined a round
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)                                 w_hold <= 1'b1;
    else if (w_flush && r_flush_w && !w_in_reset) w_hold <= 1'b0;
  end

  // Read side, built the same way. The pointer one ahead is kept so that
  // the pop decision only selects the RAM address, and the fill flag can
  // only understate what the FIFO holds.
  logic [AW:0] rbin_ahead = (AW+1)'(1);
  logic        r_filled = 1'b0;
  logic        r_far_ok = 1'b0;
  logic        r_live;
  logic        r_join, r_leave, r_port, r_drop, r_pop;
  logic [AW:0]   rgray_ahead;

  assign r_join  = !r_flush && w_flush_r;
  assign r_leave = r_flush && !w_flush_r;
  assign r_drop  = r_flush && r_filled;
  assign r_port  = !r_flush && r_far_ok;

  assign core_rd_valid = ((READ_SLICE || READ_QUEUE || READ_REG) ? r_live : rd_rst_n) && r_port && r_filled;
  assign stage_open    = r_port;
  assign stage_flush   = r_flush;
  assign r_pop         = (core_rd_valid && core_rd_ready) || r_drop;
  assign rgray_ahead   = to_gray(rbin_ahead);

  always_ff @(posedge rd_clk) begin
    if (r_join)       r_flush <= 1'b1;
    else if (r_leave) r_flush <= 1'b0;

    r_far_ok <= !r_in_reset && !r_req && !w_flush_r && !w_hold_r && !hold_r;

    if (r_pop) begin
      rbin       <= rbin_ahead[AW-1:0];
      rbin_ahead <= rbin_ahead + 1'b1;
      rgray      <= rgray_ahead;
    end
    r_filled <= r_pop ? rgray_ahead != wptr_r : rgray != wptr_r;

    rd_open <= r_port;
  end

  // Memory. The inferred RAM is read every cycle at the address of the next
  // head, so the word at the head is always current. The block RAM with its
  // output register is read at the head while it is popped, and the word
  // reaches the read queue two cycles later.
  if (READ_REG) begin : g_block_ram
    ebr_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
      .write_clock(wr_clk), .write_enable(w_push), .write_address(wbin), .write_data(core_wr_data),
      .read_clock(rd_clk), .read_address(rbin), .read_data(core_rd_data));
  end else begin : g_inferred_ram
    logic [WIDTH-1:0] mem [DEPTH];
    logic [AW-1:0]    raddr;

    assign raddr = r_pop ? rbin_ahead[AW-1:0] : rbin;

    always_ff @(posedge wr_clk)
      if (w_push) mem[wbin] <= core_wr_data;

    always_ff @(posedge rd_clk)
      core_rd_data <= mem[raddr];
  end

  // With a read stage, close the core's port through a local flop instead
  // of the reset net. The reset reaches every cell of the domain, and as a
  // data input it set the pop and RAM address path of a FIFO placed far from
  // the synchronizer. The flop clears at once and sets on the first clock
  // after reset, when r_far_ok is still low, so the port opens on the same
  // cycle as before. The direct port keeps the reset gate, because pdr did
  // not finish the FIFO proof in 36 minutes with the flop there.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) r_live <= 1'b0;
    else           r_live <= 1'b1;
  end

  // Keep the writer closed from the moment of reset until this side has
  // taken part in a round with the writer flushing
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)                                  r_req <= 1'b1;
    else if (r_flush && w_flush_r && !r_in_reset) r_req <= 1'b0;
  end

endmodule
