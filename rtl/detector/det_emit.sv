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
  logic signed [25:0] p00, p01, p11;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] q0, q1;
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

  always_ff @(posedge clk) begin
    q0 <= d0[16:4];
    q1 <= d1[16:4];
  end

  // second moments
  assign p00 = q0 * q0;
  assign p01 = q0 * q1;
  assign p11 = q1 * q1;

  always_ff @(posedge clk) begin
    s00 <= p00[25:8];
    s01 <= p01[25:8];
    s11 <= p11[25:8];
  end

  // quadratic form
  always_ff @(posedge clk) begin
    term_a <= $signed({1'b0, coef_a}) * s00;
    term_b <= $signed(coef_b) * s01;
    term_e <= $signed({1'b0, coef_e}) * s11;
  end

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
