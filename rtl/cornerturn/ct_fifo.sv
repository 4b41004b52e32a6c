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
  logic [AW:0]      read_ptr;
  logic [WIDTH-1:0] ram_data;
  logic             ram_valid;
  logic [WIDTH-1:0] out_data;
  logic             out_valid;

  // The head comes from a fabric register behind the RAM output register,
  // because the block RAM clock-to-out alone takes half the period.
  assign empty  = !out_valid;
  assign head   = out_data;

  logic advance;
  logic fetch;

  assign advance = ram_valid && (!out_valid || pop);
  // Test the pointers instead of a count, so the pop only gates the fetch
  assign fetch   = (write_ptr != read_ptr) && (!ram_valid || advance);

  always_ff @(posedge clk) begin
    if (push)
      mem[write_ptr[AW-1:0]] <= push_data;
    if (fetch)
      ram_data <= mem[read_ptr[AW-1:0]];
    if (advance)
      out_data <= ram_data;
  end

  // Keep the level in a register to keep carry chains off the pop path. The
  // room flag (two more words) ignores this cycle's push and pop, to keep
  // both off its path, so it keeps one word in reserve.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      room      <= 1'b1;
      write_ptr <= '0;
      read_ptr  <= '0;
      level     <= '0;
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      room      <= 1'b1;
      write_ptr <= '0;
      read_ptr  <= '0;
      level     <= '0;
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      level  <= level + (AW+1)'(push) - (AW+1)'(pop);
      room   <= 32'(level) <= 32'(DEPTH - 3);
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (fetch)
        read_ptr <= read_ptr + 1'b1;
      if (fetch)
        ram_valid <= 1'b1;
      else if (advance)
        ram_valid <= 1'b0;
      if (advance)
        out_valid <= 1'b1;
      else if (pop)
        out_valid <= 1'b0;
    end
  end

endmodule
