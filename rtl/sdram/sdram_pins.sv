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
  (* syn_useioff *) logic        cke_q;
  (* syn_useioff *) logic [3:0]  cmd_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [12:0] addr_q;
  (* syn_useioff *) logic [3:0]  dqm_q;
  (* syn_useioff *) logic [31:0] dq_out_q;
  (* syn_useioff *) logic [31:0] dq_in_q;

  // nextpnr 0.11 cannot pack a tristate register, so the enable stays in
  // the fabric with one register per pin, kept apart to stop merging.
  (* keep *) logic [31:0] dq_oe_q;

  always_ff @(posedge clk) begin
    cke_q    <= cke;
    cmd_q    <= cmd;
    ba_q     <= ba;
    addr_q   <= addr;
    dqm_q    <= dqm;
    dq_out_q <= dq_out;
    dq_in_q  <= sdram_dq;
    for (int i = 0; i < 32; i++) dq_oe_q[i] <= dq_oe[i / 8];
  end

  assign sdram_cke   = cke_q;
  assign sdram_cs_n  = cmd_q[3];
  assign sdram_ras_n = cmd_q[2];
  assign sdram_cas_n = cmd_q[1];
  assign sdram_we_n  = cmd_q[0];
  assign sdram_ba    = ba_q;
  assign sdram_addr  = addr_q;
  assign sdram_dqm   = dqm_q;
  assign dq_in       = dq_in_q;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    assign sdram_dq[i] = dq_oe_q[i] ? dq_out_q[i] : 1'bz;
  end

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
