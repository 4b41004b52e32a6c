// Simple dual-port RAM with registered read
module net_ram #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // The writer never touches an entry that is being read, so the RAM needs
  // no bypass for a read and write of one address
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
