// Hold check case

module hold_case (
    input  logic clk,
    input  logic enable,
    input  logic d,
    output logic q
);

  // Gate the launch clock in a LUT placed beside both registers. nextpnr
  // counts the fabric routing of clk into the capturing register but not the
  // routing into the gate, so the short path between them fails its hold check.
  (* keep *) logic clk_gated;
  assign clk_gated = clk & enable;

  logic launch, capture;

  always_ff @(posedge clk_gated) launch <= d;
  always_ff @(posedge clk) capture <= launch;

  assign q = capture;

endmodule
