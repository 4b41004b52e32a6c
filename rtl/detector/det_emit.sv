// Emission of one class
module det_emit (
  input  logic        clk,
  input  logic [7:0]  x0,
  input  logic [7:0]  x1,
  input  logic [15:0] mean0,
  input  logic [15:0] mean1,
  input  logic [15:0] coef_a,
  input  logic [15:0] coef_b,
  input  logic [15:0] coef_e,
  input  logic [9:0]  coef_c,
  input  logic [4:0]  quad_shift,
  output logic [9:0]  emission
);

  // The scaling shifts drop low bits, and bit 17 of d0 and d1 only repeats bit 16.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] d0, d1;
  logic signed [35:0] p00, p01, p11;
  logic signed [35:0] full_a, full_b, full_e;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] q0, q1;
  logic signed [17:0] s00, s01, s11;
  logic signed [34:0] term_a, term_e;
  logic signed [33:0] term_b;
  logic signed [35:0] quad;
  logic signed [35:0] shifted;
  logic signed [10:0] bounded;
  logic signed [11:0] sum;

  // offset from the class mean, scaled down by 16
  assign d0 = $signed({2'b00, x0, 8'h00}) - $signed({2'b00, mean0});
  assign d1 = $signed({2'b00, x1, 8'h00}) - $signed({2'b00, mean1});

  assign q0 = 18'($signed(d0[16:4]));
  assign q1 = 18'($signed(d1[16:4]));

  // Square the offsets, with the offsets and the moments registered in the DSP block
  dsp_mult square00 (.clk, .a(q0), .b(q0), .p(p00));
  dsp_mult square01 (.clk, .a(q0), .b(q1), .p(p01));
  dsp_mult square11 (.clk, .a(q1), .b(q1), .p(p11));

  assign s00 = p00[25:8];
  assign s01 = p01[25:8];
  assign s11 = p11[25:8];

  // Weight the moments, the terms registered at the block's output
  dsp_mult #(.IN_REG(1'b0)) weight_a (.clk, .a($signed({2'b00, coef_a})), .b(s00), .p(full_a));
  dsp_mult #(.IN_REG(1'b0)) weight_b (.clk, .a(18'(signed'(coef_b))), .b(s01), .p(full_b));
  dsp_mult #(.IN_REG(1'b0)) weight_e (.clk, .a($signed({2'b00, coef_e})), .b(s11), .p(full_e));

  assign term_a = full_a[34:0];
  assign term_b = full_b[33:0];
  assign term_e = full_e[34:0];

  always_ff @(posedge clk)
    quad <= 36'(term_a) + 36'(term_b) + 36'(term_e);

  always_ff @(posedge clk)
    shifted <= quad >>> quad_shift;

  // Bound the shifted form to 11 bits before the add. Any value past that range
  // saturates the 10-bit result the same way, and the bound needs no carry chain.
  always_comb begin
    if (!shifted[35] && |shifted[34:10])
      bounded = 11'sd1023;
    else if (shifted[35] && !(&shifted[34:10]))
      bounded = -11'sd1024;
    else
      bounded = shifted[10:0];
    sum = 12'(bounded) + $signed({2'b00, coef_c});
  end

  always_ff @(posedge clk) begin
    if (sum[11])
      emission <= '0;
    else if (sum[10])
      emission <= 10'd1023;
    else
      emission <= sum[9:0];
  end

endmodule
