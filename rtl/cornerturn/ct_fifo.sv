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
  output logic [$clog2(DEPTH):0] level
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW:0]      write_ptr;
  logic [AW:0]      read_ptr;
  logic [WIDTH-1:0] out_data;
  logic             out_valid;
  logic [AW:0]      stored;

  // Count entries in the RAM and the output register
  assign stored = write_ptr - read_ptr;
  assign level  = stored + {{AW{1'b0}}, out_valid};
  assign empty  = !out_valid;
  assign head   = out_data;

  // Write side
  always_ff @(posedge clk) begin
    if (push)
      mem[write_ptr[AW-1:0]] <= push_data;
  end

  // Refill the output register from the RAM
  logic refill;
  assign refill = (stored != 0) && (!out_valid || pop);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      out_valid <= 1'b0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      out_valid <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (refill)
        read_ptr <= read_ptr + 1'b1;
      if (refill)
        out_valid <= 1'b1;
      else if (pop)
        out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill)
      out_data <= mem[read_ptr[AW-1:0]];
  end

endmodule
