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

  // The scaling shifts drop low bits, and d0, d1 never reach the sign bit range.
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
  logic signed [11:0] bounded;
  logic signed [12:0] sum;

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

  // Limit the shifted form to +-1024 before the add: any value past that
  // saturates the 10-bit result the same way.
  always_comb begin
    if (shifted > 36'sd1024)
      bounded = 12'sd1024;
    else if (shifted < -36'sd1024)
      bounded = -12'sd1024;
    else
      bounded = shifted[11:0];
    sum = 13'(bounded) + $signed({3'b000, coef_c});
  end

  always_ff @(posedge clk) begin
    if (sum < 0)
      emission <= '0;
    else if (sum > 13'sd1023)
      emission <= 10'd1023;
    else
      emission <= sum[9:0];
  end

endmodule
