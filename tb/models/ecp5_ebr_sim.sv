// ECP5 DP16KD simulation model
`timescale 1ps / 1ps

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
// The mode parameters are untyped, because Icarus fails on comparing string
// parameters of different lengths
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter        REGMODE_A    = "NOREG",
  parameter        REGMODE_B    = "NOREG",
  parameter        RESETMODE    = "SYNC",
  parameter        WRITEMODE_A  = "NORMAL",
  parameter        WRITEMODE_B  = "NORMAL",
  parameter        CSDECODE_A   = "0b000",
  parameter        CSDECODE_B   = "0b000",
  parameter        GSR          = "ENABLED"
) (
  input  logic
    CLKA, CEA, OCEA, WEA, RSTA, CSA0, CSA1, CSA2, ADA0, ADA1, ADA2, ADA3, ADA4, ADA5,
    ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13, DIA0, DIA1, DIA2, DIA3, DIA4,
    DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16,
    DIA17, CLKB, CEB, OCEB, WEB, RSTB, CSB0, CSB1, CSB2, ADB0, ADB1, ADB2, ADB3, ADB4,
    ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13, DIB0, DIB1, DIB2, DIB3,
    DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15,
    DIB16, DIB17,
  output logic
    DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12,
    DOA13, DOA14, DOA15, DOA16, DOA17, DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7,
    DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // Both ports use one width. A 36-bit RAM writes on port A and reads on
  // port B, with the upper half of the word on the B pins. Chip selects are
  // not modelled, and memory starts unknown.
  localparam int WIDTH = DATA_WIDTH_A;
  localparam int SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;

  initial if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 || WIDTH == 18 || WIDTH == 36))
    $fatal(1, "DP16KD model needs equal port widths of 1, 2, 4, 9, 18 or 36");

  logic [35:0] words [1 << (14 - SHIFT)];
  logic [13:0] address_a, address_b;
  logic [17:0] data_a, data_b;
  logic [35:0] latch_a, latch_b, register_a, register_b, out_a, out_b;

  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  // merge a write under its byte enables, which sit in the low address bits
  function automatic logic [35:0] merge(input logic [35:0] old, input logic [35:0] data, input logic [3:0] enables);
    logic [35:0] word;
    word = old;
    if (WIDTH == 36) begin
      for (int b = 0; b < 4; b++) if (enables[b]) word[9 * b +: 9] = data[9 * b +: 9];
    end else if (WIDTH == 18) begin
      for (int b = 0; b < 2; b++) if (enables[b]) word[9 * b +: 9] = data[9 * b +: 9];
    end else begin
      word = data;
    end
    return word;
  endfunction

  function automatic logic [35:0] width_mask();
    return (36'd1 << WIDTH) - 36'd1;
  endfunction

  // Port A, or the write side of a 36-bit RAM
  always @(posedge CLKA) begin
    logic [13:0] word_a;
    logic [35:0] old;
    word_a = address_a >> SHIFT;
    if (CEA) begin
      old = words[word_a];
      if (WEA) begin
        words[word_a] <= merge(old, WIDTH == 36 ? {data_b, data_a} : 36'(data_a) & width_mask(), address_a[3:0]);
        if (WIDTH != 36) begin
          if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= old;
          else if (WRITEMODE_A == "WRITETHROUGH") latch_a <= merge(old, 36'(data_a) & width_mask(), address_a[3:0]);
        end
      end else if (WIDTH != 36) begin
        latch_a <= old;
      end
    end
    if (OCEA) register_a <= latch_a;
  end

  // Port B, or the read side of a 36-bit RAM
  always @(posedge CLKB) begin
    logic [13:0] word_b;
    logic [35:0] old;
    word_b = address_b >> SHIFT;
    if (CEB) begin
      old = words[word_b];
      if (WEB && WIDTH != 36) begin
        words[word_b] <= merge(old, 36'(data_b) & width_mask(), address_b[3:0]);
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= old;
        else if (WRITEMODE_B == "WRITETHROUGH") latch_b <= merge(old, 36'(data_b) & width_mask(), address_b[3:0]);
      end else begin
        latch_b <= old;
      end
    end
    if (OCEB) register_b <= latch_b;
  end

  assign out_a = (REGMODE_A == "OUTREG") ? register_a : latch_a;
  assign out_b = (REGMODE_B == "OUTREG") ? register_b : latch_b;

  // A 36-bit read puts bits 17:0 on the A pins and 35:18 on the B pins
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0}
    = WIDTH == 36 ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0}
    = WIDTH == 36 ? out_b[35:18] : out_b[17:0];

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
