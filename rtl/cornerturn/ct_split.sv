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

  logic [3:0]  word_in_column;
  logic        device;
  logic        in_frame;
  logic        reopened;
  logic [15:0] dropped;
  logic        orphan;
  logic        send;
  logic        open;
  logic        stage_ready;
  logic        out_valid;
  logic [33:0] out_word;
  pix_tag_e    out_tag;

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

  // Take words into a two-word stage, so that conditioning sees a ready made
  // of local flops and not of both queues' ready. The stage is cleared while
  // the port is closed, because a word taken before a queue's flush round
  // must not enter it afterwards. Such words count as lost in the queue.
  assign pix_ready = open && stage_ready;
  assign send      = out_valid && open && &queue_ready;
  assign out_tag   = pix_tag_e'(out_word[33:32]);

  stream_slice #(.WIDTH(34)) stage (
    .clk, .rst_n, .clear(!open),
    .in_valid(pix_valid && open), .in_ready(stage_ready), .in_data({pix_tag, pix_data}),
    .out_valid, .out_ready(send), .out_data(out_word)
  );

  // Route samples by tile column, markers to both. A sample outside a
  // frame is dropped here, because after a start lost at a close the
  // column count is that of the previous frame.
  assign orphan = out_tag == PIX_SAMPLES && !in_frame;

  always_comb begin
    queue_valid = '0;
    if (send && !orphan) begin
      if (out_tag == PIX_SAMPLES)
        queue_valid[device] = 1'b1;
      else
        queue_valid = 2'b11;
    end
  end

  // Build marker payloads. Only queue 0 carries the dropped count, so the
  // slices add it to their lost words once.
  logic [31:0] marker;

  assign marker = out_tag == PIX_FRAME_START ? {16'd0, 5'd0, reopened, start_sequence} : 32'd0;

  assign queue_data[0] = out_tag == PIX_SAMPLES ? out_word : {out_word[33:32], marker | {dropped, 16'd0}};
  assign queue_data[1] = out_tag == PIX_SAMPLES ? out_word : {out_word[33:32], marker};

  // Track the open frame and count the samples dropped outside one. A close
  // ends the frame, because the queues' flush rounds drop its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      reopened <= 1'b1;
      dropped  <= '0;
    end else if (!open) begin
      in_frame <= 1'b0;
      reopened <= 1'b1;
    end else if (send) begin
      if (out_tag == PIX_SAMPLES) begin
        if (orphan && dropped != '1)
          dropped <= dropped + 1'b1;
      end else begin
        in_frame <= out_tag == PIX_FRAME_START;
        dropped  <= '0;
        if (out_tag == PIX_FRAME_START)
          reopened <= 1'b0;
      end
    end
  end

  // Count sample words within the frame, 16 per tile column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_in_column <= '0;
      device         <= 1'b0;
    end else if (send) begin
      if (out_tag == PIX_SAMPLES) begin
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
    if (send && out_tag == PIX_FRAME_START)
      start_sequence <= start_sequence + 1'b1;

endmodule
