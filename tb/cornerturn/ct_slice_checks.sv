// Slice flag checks
`timescale 1ps / 1ps

// Each flag kept beside a counter must equal its compare in every cycle
module slice_flag_check (
  input logic       clk,
  input logic       rst,
  input logic [6:0] wb_index,
  input logic       wb_index_zero,
  input logic       wb_index_one,
  input logic [2:0] wb_queue_count,
  input logic       wb_queue_room,
  input logic [3:0] lost_left,
  input logic       lost_none
);
  always @(posedge clk) if (!rst) begin
    if (wb_index_zero != (wb_index == 7'd0) || wb_index_one != (wb_index == 7'd1))
      $fatal(1, "%m: write-back index %0d with flags zero %b one %b", wb_index, wb_index_zero, wb_index_one);
    if (wb_queue_room != (wb_queue_count < 3'd4))
      $fatal(1, "%m: write-back queue count %0d with room %b", wb_queue_count, wb_queue_room);
    if (lost_none != (lost_left == 4'd0))
      $fatal(1, "%m: %0d groups left to drop with none %b", lost_left, lost_none);
  end
endmodule

bind ct_slice slice_flag_check slice_flags (.*);
