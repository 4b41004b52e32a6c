// Held-data handshake crossing
module cdc_handshake #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 2
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset here
  // Request and acknowledge are toggles that no reset touches, so the two
  // ends can never disagree about a transfer after either side is reset.
  // A transfer that arrives while the destination is in reset is dropped.
  logic             src_req = 1'b0;
  logic [WIDTH-1:0] src_hold;
  logic             src_ack;
  logic             dst_req;
  logic             dst_ack = 1'b0;

  sync_bit #(.STAGES(STAGES)) ack_sync (.clk(src_clk), .d(dst_ack), .q(src_ack));
  sync_bit #(.STAGES(STAGES)) req_sync (.clk(dst_clk), .d(src_req), .q(dst_req));

  // Launch a transfer
  assign src_ready = src_rst_n && (src_req == src_ack);

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      src_hold <= src_data;
      src_req  <= ~src_req;
    end
  end

  // Capture the held word
  always_ff @(posedge dst_clk) begin
    if (dst_req != dst_ack) begin
      dst_ack <= dst_req;
      dst_data <= src_hold;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) dst_valid <= 1'b0;
    else            dst_valid <= dst_req != dst_ack;
  end

endmodule
