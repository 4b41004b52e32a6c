// Block RAM with registered read
module ebr_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     write_clock,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clock,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // Up to 512 words the DP16KD runs 36 bits wide, with port A writing and
  // port B reading, as yosys maps an inferred memory. Deeper memories use
  // 1024 x 18. The output registers are on, so read data appear two read
  // clocks after their address. Yosys infers no output register for ECP5,
  // and without it the RAM's 4.3 ns clock-to-out set the eth clock.
  localparam int DATA_BITS = DEPTH <= 512 ? 36 : 18;
  localparam int SHIFT     = DEPTH <= 512 ? 5 : 4;
  localparam int COLUMNS   = (WIDTH + DATA_BITS - 1) / DATA_BITS;

  initial if (DEPTH > 1024) $fatal(1, "ebr_ram: %0d words is deeper than one DP16KD column", DEPTH);

  logic [COLUMNS*DATA_BITS-1:0] write_padded;
  /* verilator lint_off UNUSEDSIGNAL */  // padding of the last column
  logic [COLUMNS*DATA_BITS-1:0] read_padded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]                  address_a, address_b;

  assign write_padded = (COLUMNS*DATA_BITS)'(write_data);
  assign read_data    = read_padded[WIDTH-1:0];

  // Byte enables sit in the low address bits of the write port
  assign address_a = (14'(write_address) << SHIFT) | (DATA_BITS == 36 ? 14'b1111 : 14'b0011);
  assign address_b = 14'(read_address) << SHIFT;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [35:0] word_in;
    logic [17:0] data_a, data_b, out_b;
    /* verilator lint_off UNUSEDSIGNAL */  // port A reads nothing in the narrow shape
    logic [17:0] out_a;
    /* verilator lint_on UNUSEDSIGNAL */

    assign word_in = 36'(write_padded[column*DATA_BITS +: DATA_BITS]);
    assign data_a  = word_in[17:0];
    assign data_b  = DATA_BITS == 36 ? word_in[35:18] : 18'd0;

    // A 36-bit read gives bits 17:0 on the A pins and 35:18 on the B pins
    if (DATA_BITS == 36) begin : g_wide
      assign read_padded[column*36 +: 36] = {out_b, out_a};
    end else begin : g_narrow
      assign read_padded[column*18 +: 18] = out_b;
    end

    DP16KD #(
      .DATA_WIDTH_A (DATA_BITS),
      .DATA_WIDTH_B (DATA_BITS),
      .REGMODE_A    ("OUTREG"),
      .REGMODE_B    ("OUTREG"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .GSR          ("DISABLED")
    ) block (
      .CLKA(write_clock), .CEA(write_enable), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0), .CSA0(1'b0),
      .CSA1(1'b0), .CSA2(1'b0), .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]),
      .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]), .ADA8(address_a[8]), .ADA9(address_a[9]),
      .ADA10(address_a[10]), .ADA11(address_a[11]), .ADA12(address_a[12]), .ADA13(address_a[13]), .DIA0(data_a[0]), .DIA1(data_a[1]),
      .DIA2(data_a[2]), .DIA3(data_a[3]), .DIA4(data_a[4]), .DIA5(data_a[5]), .DIA6(data_a[6]), .DIA7(data_a[7]),
      .DIA8(data_a[8]), .DIA9(data_a[9]), .DIA10(data_a[10]), .DIA11(data_a[11]), .DIA12(data_a[12]), .DIA13(data_a[13]),
      .DIA14(data_a[14]), .DIA15(data_a[15]), .DIA16(data_a[16]), .DIA17(data_a[17]), .DOA0(out_a[0]), .DOA1(out_a[1]),
      .DOA2(out_a[2]), .DOA3(out_a[3]), .DOA4(out_a[4]), .DOA5(out_a[5]), .DOA6(out_a[6]), .DOA7(out_a[7]),
      .DOA8(out_a[8]), .DOA9(out_a[9]), .DOA10(out_a[10]), .DOA11(out_a[11]), .DOA12(out_a[12]), .DOA13(out_a[13]),
      .DOA14(out_a[14]), .DOA15(out_a[15]), .DOA16(out_a[16]), .DOA17(out_a[17]),

      .CLKB(read_clock), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0),
      .CSB1(1'b0), .CSB2(1'b0), .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
      .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]), .ADB8(address_b[8]), .ADB9(address_b[9]),
      .ADB10(address_b[10]), .ADB11(address_b[11]), .ADB12(address_b[12]), .ADB13(address_b[13]), .DIB0(data_b[0]), .DIB1(data_b[1]),
      .DIB2(data_b[2]), .DIB3(data_b[3]), .DIB4(data_b[4]), .DIB5(data_b[5]), .DIB6(data_b[6]), .DIB7(data_b[7]),
      .DIB8(data_b[8]), .DIB9(data_b[9]), .DIB10(data_b[10]), .DIB11(data_b[11]), .DIB12(data_b[12]), .DIB13(data_b[13]),
      .DIB14(data_b[14]), .DIB15(data_b[15]), .DIB16(data_b[16]), .DIB17(data_b[17]), .DOB0(out_b[0]), .DOB1(out_b[1]),
      .DOB2(out_b[2]), .DOB3(out_b[3]), .DOB4(out_b[4]), .DOB5(out_b[5]), .DOB6(out_b[6]), .DOB7(out_b[7]),
      .DOB8(out_b[8]), .DOB9(out_b[9]), .DOB10(out_b[10]), .DOB11(out_b[11]), .DOB12(out_b[12]), .DOB13(out_b[13]),
      .DOB14(out_b[14]), .DOB15(out_b[15]), .DOB16(out_b[16]), .DOB17(out_b[17])
    );
  end

endmodule
