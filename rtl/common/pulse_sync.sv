// Toggle pulse synchronizer
module pulse_sync #(
  parameter int STAGES = 2
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset here
  // The toggle and its echo are never reset, so a reset on either side
  // cannot make a false edge. Pulses that reach a side in reset are dropped.
  logic src_toggle = 1'b0;
  logic dst_toggle;
  logic dst_seen = 1'b0;

  // Toggle on each source pulse
  always_ff @(posedge src_clk) begin
    if (src_rst_n && src_pulse) src_toggle <= ~src_toggle;
  end

  sync_bit #(.STAGES(STAGES)) toggle_sync (
    .clk(dst_clk), .d(src_toggle), .q(dst_toggle)
  );

  // Detect the edge in the destination
  always_ff @(posedge dst_clk) dst_seen <= dst_toggle;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) dst_pulse <= 1'b0;
    else            dst_pulse <= dst_toggle != dst_seen;
  end

endmodule
