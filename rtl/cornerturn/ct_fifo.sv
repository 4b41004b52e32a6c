// Corner-turn show-ahead FIFO
module ct_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic [$clog2(DEPTH):0] level,
  output logic             room
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW:0]      write_ptr;
  logic [AW:0]      write_ahead;
  logic [AW:0]      read_ptr;
  logic [AW:0]      read_ahead;

  // Words leave the RAM through its output register, a hold register, a
  // skid register and the head register. The RAM output feeds only the hold
  // register, because the block RAM clock-to-out alone takes most of the
  // period. A fetch is allowed while the four stages hold at most three
  // words, which a flag tells from flops, so the pop never reaches the
  // RAM's enable or the read pointer.
  logic [WIDTH-1:0] ram_data;
  logic [WIDTH-1:0] hold_data;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] out_data;
  logic             ram_valid;
  logic             hold_valid;
  logic             skid_valid;
  logic             out_valid;
  logic [2:0]       held;
  logic [2:0]       held_next;
  logic             fetch_room;
  logic             filled;
  logic             fetch;
  logic             out_load;
  logic             hold_move;
  logic             hold_load;
  logic [AW:0]      write_next;

  assign empty      = !out_valid;
  assign head       = out_data;
  assign fetch      = filled && fetch_room;
  assign out_load   = !out_valid || pop;
  assign hold_move  = hold_valid && (out_load || !skid_valid);
  assign hold_load  = ram_valid && (!hold_valid || hold_move);
  assign write_next = push ? write_ahead : write_ptr;
  assign held_next  = held + 3'(fetch) - 3'(pop);

  always_ff @(posedge clk) begin
    if (push)
      mem[write_ptr[AW-1:0]] <= push_data;
    if (fetch)
      ram_data <= mem[read_ptr[AW-1:0]];
    if (hold_load)
      hold_data <= ram_data;
    if (out_load)
      out_data <= skid_valid ? skid_data : hold_data;
    if (hold_valid && (skid_valid ? out_load : !out_load))
      skid_data <= hold_data;
  end

  // Keep the level in a register to keep carry chains off the pop path. The
  // room flag (two more words) ignores this cycle's push and pop, to keep
  // both off its path, so it keeps one word in reserve.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      room        <= 1'b1;
      write_ptr   <= '0;
      write_ahead <= (AW+1)'(1);
      read_ptr    <= '0;
      read_ahead  <= (AW+1)'(1);
      level       <= '0;
      ram_valid   <= 1'b0;
      hold_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      out_valid   <= 1'b0;
      held        <= '0;
      fetch_room  <= 1'b1;
      filled      <= 1'b0;
    end else if (clear) begin
      room        <= 1'b1;
      write_ptr   <= '0;
      write_ahead <= (AW+1)'(1);
      read_ptr    <= '0;
      read_ahead  <= (AW+1)'(1);
      level       <= '0;
      ram_valid   <= 1'b0;
      hold_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      out_valid   <= 1'b0;
      held        <= '0;
      fetch_room  <= 1'b1;
      filled      <= 1'b0;
    end else begin
      level      <= level + (AW+1)'(push) - (AW+1)'(pop);
      room       <= 32'(level) <= 32'(DEPTH - 3);
      held       <= held_next;
      fetch_room <= held_next <= 3'd3;
      filled     <= fetch ? write_next != read_ahead : write_next != read_ptr;
      if (push) begin
        write_ptr   <= write_ahead;
        write_ahead <= write_ahead + 1'b1;
      end
      if (fetch) begin
        read_ptr   <= read_ahead;
        read_ahead <= read_ahead + 1'b1;
      end

      // Move words one stage on wherever there is room
      ram_valid  <= fetch || (ram_valid && !hold_load);
      hold_valid <= hold_load || (hold_valid && !hold_move);
      if (out_load)
        out_valid <= skid_valid || hold_valid;
      if (skid_valid)
        skid_valid <= !out_load || hold_valid;
      else
        skid_valid <= hold_valid && !out_load;
    end
  end

endmodule
