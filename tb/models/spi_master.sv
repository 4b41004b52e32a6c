// SPI master model, mode 0
`timescale 1ns/1ps

module spi_master #(
  parameter real HALF_PERIOD = 50.0
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // Shift one byte out and one in, MSB first
  task automatic xfer_byte(input logic [7:0] out, output logic [7:0] in);
    for (int i = 7; i >= 0; i--) begin
      mosi = out[i];
      #(HALF_PERIOD);
      sck = 1'b1;
      in[i] = miso;
      #(HALF_PERIOD);
      sck = 1'b0;
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output logic [7:0] status);
    logic [7:0] unused;
    cs_n = 1'b0;
    #(HALF_PERIOD);
    xfer_byte(8'h02, unused);
    xfer_byte(addr[15:8], unused);
    xfer_byte(addr[7:0], unused);
    for (int b = 3; b >= 0; b--) xfer_byte(data[8*b +: 8], unused);
    xfer_byte(8'h00, unused);
    xfer_byte(8'h00, status);
    #(HALF_PERIOD);
    cs_n = 1'b1;
    #(4 * HALF_PERIOD);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [7:0] status);
    logic [7:0] unused, b8;
    cs_n = 1'b0;
    #(HALF_PERIOD);
    xfer_byte(8'h03, unused);
    xfer_byte(addr[15:8], unused);
    xfer_byte(addr[7:0], unused);
    xfer_byte(8'h00, unused);
    for (int b = 3; b >= 0; b--) begin
      xfer_byte(8'h00, b8);
      data[8*b +: 8] = b8;
    end
    xfer_byte(8'h00, status);
    #(HALF_PERIOD);
    cs_n = 1'b1;
    #(4 * HALF_PERIOD);
  endtask

  // Stop after the address of a write, so no access may start
  task automatic write_cut(input logic [15:0] addr, input int data_bytes);
    logic [7:0] unused;
    cs_n = 1'b0;
    #(HALF_PERIOD);
    xfer_byte(8'h02, unused);
    xfer_byte(addr[15:8], unused);
    xfer_byte(addr[7:0], unused);
    for (int b = 0; b < data_bytes; b++) xfer_byte(8'hA5, unused);
    #(HALF_PERIOD);
    cs_n = 1'b1;
    #(4 * HALF_PERIOD);
  endtask

endmodule
