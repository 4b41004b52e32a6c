// Ring RAM with two-cycle read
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
  // no bypass for a read and write of one address. Read data appear two
  // cycles after the address, from the block RAM's output register.
  ebr_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) memory (
    .write_clock(clk), .write_enable, .write_address, .write_data,
    .read_clock(clk), .read_address, .read_data
  );

endmodule
