// Selection list RAM, 1024 x 18
module trace_list_ram (
  input  logic        clk,
  input  logic        bus_write,
  input  logic [9:0]  bus_address,
  input  logic [17:0] bus_write_data,
  output logic [17:0] bus_read_data,
  input  logic [9:0]  match_address,
  output logic [17:0] match_read_data
);

  // Instantiate the block RAM with both output registers on. Inference
  // leaves them off, and the unregistered clock-to-out of 4.3 ns does not
  // fit a 200 MHz cycle. Each read takes two cycles.
  DP16KD #(
    .DATA_WIDTH_A (18),
    .DATA_WIDTH_B (18),
    .REGMODE_A    ("OUTREG"),
    .REGMODE_B    ("OUTREG"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .GSR          ("DISABLED")
  ) list_block (
    .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (bus_write), .RSTA (1'b0),
    .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
    .ADA0 (1'b1), .ADA1 (1'b1), .ADA2 (1'b0), .ADA3 (1'b0),
    .ADA4 (bus_address[0]), .ADA5 (bus_address[1]), .ADA6 (bus_address[2]),
    .ADA7 (bus_address[3]), .ADA8 (bus_address[4]), .ADA9 (bus_address[5]),
    .ADA10 (bus_address[6]), .ADA11 (bus_address[7]), .ADA12 (bus_address[8]),
    .ADA13 (bus_address[9]),
    .DIA0 (bus_write_data[0]), .DIA1 (bus_write_data[1]), .DIA2 (bus_write_data[2]),
    .DIA3 (bus_write_data[3]), .DIA4 (bus_write_data[4]), .DIA5 (bus_write_data[5]),
    .DIA6 (bus_write_data[6]), .DIA7 (bus_write_data[7]), .DIA8 (bus_write_data[8]),
    .DIA9 (bus_write_data[9]), .DIA10 (bus_write_data[10]), .DIA11 (bus_write_data[11]),
    .DIA12 (bus_write_data[12]), .DIA13 (bus_write_data[13]), .DIA14 (bus_write_data[14]),
    .DIA15 (bus_write_data[15]), .DIA16 (bus_write_data[16]), .DIA17 (bus_write_data[17]),
    .DOA0 (bus_read_data[0]), .DOA1 (bus_read_data[1]), .DOA2 (bus_read_data[2]),
    .DOA3 (bus_read_data[3]), .DOA4 (bus_read_data[4]), .DOA5 (bus_read_data[5]),
    .DOA6 (bus_read_data[6]), .DOA7 (bus_read_data[7]), .DOA8 (bus_read_data[8]),
    .DOA9 (bus_read_data[9]), .DOA10 (bus_read_data[10]), .DOA11 (bus_read_data[11]),
    .DOA12 (bus_read_data[12]), .DOA13 (bus_read_data[13]), .DOA14 (bus_read_data[14]),
    .DOA15 (bus_read_data[15]), .DOA16 (bus_read_data[16]), .DOA17 (bus_read_data[17]),

    .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
    .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
    .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0),
    .ADB4 (match_address[0]), .ADB5 (match_address[1]), .ADB6 (match_address[2]),
    .ADB7 (match_address[3]), .ADB8 (match_address[4]), .ADB9 (match_address[5]),
    .ADB10 (match_address[6]), .ADB11 (match_address[7]), .ADB12 (match_address[8]),
    .ADB13 (match_address[9]),
    .DIB0 (1'b0), .DIB1 (1'b0), .DIB2 (1'b0), .DIB3 (1'b0), .DIB4 (1'b0), .DIB5 (1'b0),
    .DIB6 (1'b0), .DIB7 (1'b0), .DIB8 (1'b0), .DIB9 (1'b0), .DIB10 (1'b0), .DIB11 (1'b0),
    .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0), .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
    .DOB0 (match_read_data[0]), .DOB1 (match_read_data[1]), .DOB2 (match_read_data[2]),
    .DOB3 (match_read_data[3]), .DOB4 (match_read_data[4]), .DOB5 (match_read_data[5]),
    .DOB6 (match_read_data[6]), .DOB7 (match_read_data[7]), .DOB8 (match_read_data[8]),
    .DOB9 (match_read_data[9]), .DOB10 (match_read_data[10]), .DOB11 (match_read_data[11]),
    .DOB12 (match_read_data[12]), .DOB13 (match_read_data[13]), .DOB14 (match_read_data[14]),
    .DOB15 (match_read_data[15]), .DOB16 (match_read_data[16]), .DOB17 (match_read_data[17])
  );

endmodule
