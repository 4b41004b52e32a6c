// Simple dual-port block RAM
module det_sdp_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1024,
  parameter int ADDR_W = $clog2(DEPTH),
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic              clk,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [WIDTH-1:0]  read_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk)
    if (write_enable)
      mem[write_addr] <= write_data;

  logic [WIDTH-1:0] latch;

  always_ff @(posedge clk)
    if (read_enable)
      latch <= mem[read_addr];

  // The block RAM clock-to-output takes half the cycle, so long paths get a register.
  if (OUTPUT_REG) begin : g_output_reg
    always_ff @(posedge clk)
      read_data <= latch;
  end else begin : g_latch
    assign read_data = latch;
  end

endmodule
