// Corner-turn pixel split
module ct_split
  import pc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  pix_tag_e    pix_tag,
  input  logic [31:0] pix_data,

  output logic [1:0]        queue_valid,
  input  logic [1:0]        queue_ready,
  output logic [1:0][33:0]  queue_data,
  input  logic [1:0]        queue_open
);

  // The start sequence number has no reset, so it keeps counting through a
  // sensor reset and a restarted stream cannot reuse the number of a frame
  // that one slice saw before the reset.
  /* verilator lint_off PROCASSINIT */
  logic [9:0] start_sequence = '0;
  /* verilator lint_on PROCASSINIT */

  logic [3:0] word_in_column;
  logic       device;
  logic       take;
  logic       open;

  // Accept words only while both queues are open, so the port stays closed
  // in reset and until the queues' flush rounds are over, although the
  // queues' own write slices are ready at once. The open flags are looked at
  // three cycles after the reset at the earliest, when they have seen it.
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      settle <= '0;
      open   <= 1'b0;
    end else begin
      if (settle != 2'd3)
        settle <= settle + 1'b1;
      open <= settle == 2'd3 && &queue_open;
    end

  assign pix_ready = open && &queue_ready;
  assign take      = pix_valid && pix_ready;

  // Route samples by tile column, markers to both
  always_comb begin
    queue_valid = '0;
    if (pix_valid && pix_ready) begin
      if (pix_tag == PIX_SAMPLES)
        queue_valid[device] = 1'b1;
      else
        queue_valid = 2'b11;
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      queue_data[d] = {pix_tag, pix_data};
      if (pix_tag == PIX_FRAME_START)
        queue_data[d][9:0] = start_sequence;
    end
  end

  // Count sample words within the frame, 16 per tile column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_in_column <= '0;
      device         <= 1'b0;
    end else if (take) begin
      if (pix_tag == PIX_SAMPLES) begin
        word_in_column <= word_in_column + 1'b1;
        if (word_in_column == 4'd15)
          device <= !device;
      end else begin
        word_in_column <= '0;
        device         <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (take && pix_tag == PIX_FRAME_START)
      start_sequence <= start_sequence + 1'b1;

endmodule
