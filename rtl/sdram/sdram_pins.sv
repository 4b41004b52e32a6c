// SDRAM pin registers
module sdram_pins (
  input  logic        clk,

  input  logic        cke,
  input  logic [3:0]  cmd,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic [3:0]  dq_oe,
  output logic [31:0] dq_in,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  // Output and input registers are packed into the I/O cells by nextpnr.
  // It cannot pack a tristate register, so each enable is a fabric
  // register of its own next to the pin.
  logic [23:0] control;
  logic [23:0] control_q;
  logic [31:0] dq_out_q;
  logic [31:0] dq_oe_q;
  assign control = {cke, cmd, ba, addr, dqm};

  for (genvar i = 0; i < 24; i++) begin : g_control
    sdram_bit_reg #(.CELL("output")) out_reg (.clk(clk), .d(control[i]), .q(control_q[i]));
  end

  for (genvar i = 0; i < 32; i++) begin : g_dq
    sdram_bit_reg #(.CELL("output")) out_reg (.clk(clk), .d(dq_out[i]), .q(dq_out_q[i]));
    sdram_bit_reg #(.CELL("input")) in_reg (.clk(clk), .d(sdram_dq[i]), .q(dq_in[i]));
    sdram_bit_reg oe_reg (.clk(clk), .d(dq_oe[i / 8]), .q(dq_oe_q[i]));
    assign sdram_dq[i] = dq_oe_q[i] ? dq_out_q[i] : 1'bz;
  end

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr,
          sdram_dqm} = control_q;

  // Forward the inverted clock so that the device samples mid-cycle.
`ifdef SYNTHESIS
  ODDRX1F clock_out (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sdram_clk)
  );
`else
  assign sdram_clk = ~clk;
`endif

endmodule
