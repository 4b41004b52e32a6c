// FIFO reset properties
module fifo_props #(
  parameter int DEPTH       = 4,
  parameter bit READ_QUEUE  = 1'b0,
  parameter bit WRITE_SLICE = 1'b0
) (
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_arst_n,
  input logic rd_arst_n,
  input logic wr_valid,
  input logic rd_ready,
  input logic pick
);

  logic wr_rst_n, rd_rst_n;
  logic wr_ready, wr_open, rd_valid, rd_open;
  logic wr_data, rd_data;

  reset_sync wr_reset (.clk(wr_clk), .arst_n(wr_arst_n), .rst_n(wr_rst_n));
  reset_sync rd_reset (.clk(rd_clk), .arst_n(rd_arst_n), .rst_n(rd_rst_n));

  async_fifo #(.WIDTH(1), .DEPTH(DEPTH), .READ_QUEUE(READ_QUEUE), .WRITE_SLICE(WRITE_SLICE)) dut (
    .wr_clk, .wr_rst_n, .wr_hold(1'b0), .wr_valid, .wr_ready, .wr_data, .wr_open,
    .rd_clk, .rd_rst_n, .rd_hold(1'b0), .rd_valid, .rd_ready, .rd_data, .rd_open
  );

  // Start with both sides in reset
  logic started = 1'b0;
  always_ff @(posedge wr_clk) started <= 1'b1;
  always_comb if (!started) assume (!wr_arst_n && !rd_arst_n);

  // Mark one written word, chosen freely, with data 1
  logic chosen = 1'b0;
  assign wr_data = pick && !chosen;

  always_ff @(posedge wr_clk) if (wr_valid && wr_ready && pick) chosen <= 1'b1;

  // Note any reset asserted after the marked word was written
  logic reset_after = 1'b0;
  logic mark_reset_n;
  assign mark_reset_n = !(chosen && (!wr_arst_n || !rd_arst_n));

  always_ff @(posedge rd_clk or negedge mark_reset_n) begin
    if (!mark_reset_n) reset_after <= 1'b1;
    else               reset_after <= reset_after;
  end

  // The round of that reset is over once the read port has closed and opened
  logic closed_after = 1'b0;
  logic stale = 1'b0;

  always_ff @(posedge rd_clk) begin
    if (reset_after && !dut.r_port) closed_after <= 1'b1;
    if (closed_after && dut.r_port) stale <= 1'b1;
  end

  // Count reads of the marked word
  logic [1:0] marked_reads = '0;
  logic       marked_read;
  assign marked_read = rd_valid && rd_ready && rd_data;

  always_ff @(posedge rd_clk) if (marked_read && marked_reads != 2'd3) marked_reads <= marked_reads + 1'b1;

`ifdef SLICE
  // The write slice takes a word only while the core's port is open, and is
  // empty when a flush round ends
  logic flushing_before = 1'b0;

  always_ff @(posedge wr_clk) begin
    flushing_before <= dut.w_flush;
    assert (!wr_ready || (wr_rst_n && dut.w_port));
    if (flushing_before && !dut.w_flush) assert (!dut.core_wr_valid);
    cover (flushing_before && !dut.w_flush && wr_valid && wr_ready);
  end
`endif

  // The gate task checks the read port alone, because pdr takes several
  // times longer on all the properties together
  always_ff @(posedge rd_clk) begin
`ifndef GATE
    if (marked_read) begin
      assert (chosen);
      assert (!stale);
    end
    assert (marked_reads <= 2'd1);
`else
    // The read port follows the reset exactly as a direct gate would
    assert (dut.core_rd_valid == (rd_rst_n && dut.r_port && dut.r_filled));
`endif

    // Show that the marked word can pass, and that a round can end after it
    cover (marked_read);
    cover (stale);
  end

endmodule
