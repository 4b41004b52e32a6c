// Bit synchronizer
module sync_bit #(
  parameter int   WIDTH  = 1,
  parameter int   STAGES = 2,
  parameter logic INIT   = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset here
  // Keep the chain free of reset so that a reset never changes a crossing
  // value asynchronously. The power-up value comes from INIT.
  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] chain = {STAGES*WIDTH{INIT}};

`ifdef FORMAL
  // Let the value arrive one cycle late at any edge, so the proof covers
  // every skew of up to a cycle between two synchronizers. The lateness is
  // left undriven, so the proof treats it as a free input.
  logic             late;
  logic [WIDTH-1:0] d_last = {WIDTH{INIT}};
  logic [WIDTH-1:0] sampled;

  always_ff @(posedge clk) d_last <= d;
  assign sampled = late ? d_last : d;
`else
  logic [WIDTH-1:0] sampled;
  assign sampled = d;
`endif

  always_ff @(posedge clk) begin
    chain[0] <= sampled;
    for (int i = 1; i < STAGES; i++) chain[i] <= chain[i-1];
  end

  assign q = chain[STAGES-1];

endmodule
