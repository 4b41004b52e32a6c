// Transmit arbiter
module net_tx_arb #(
  parameter int REPLY_SPACING = 15625
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        pause_active,
  input  logic        test_active,

  // record frames from the framer
  input  logic        rec_frame_valid,
  output logic        rec_byte_ready,
  input  logic [7:0]  rec_byte_data,
  input  logic        rec_byte_last,

  // service replies, bytes are zero while not granted
  input  logic        reply_request,
  output logic        reply_grant,
  input  logic        reply_frame_valid,
  input  logic [7:0]  reply_byte_data,
  input  logic        reply_byte_last,

  // loopback test frames, bytes are zero while not granted
  input  logic        test_request,
  output logic        test_grant,
  input  logic        test_frame_valid,
  input  logic [7:0]  test_byte_data,
  input  logic        test_byte_last,

  // to the MAC
  output logic        frame_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_last
);

  logic        record_owner;
  logic        locked;
  logic [13:0] since_reply;
  logic        spacing_met;
  logic        frame_end;
  logic [4:0]  gap_left;
  logic        choose;

  // The record source is selected by default, so a datagram that the framer
  // offers reaches the MAC in the same cycle. A service source drives zero
  // bytes unless granted, which keeps this mux at one LUT level.
  // A paused datagram is gated here rather than by the owner, so that it
  // starts in the first cycle after the pause ends.
  assign frame_valid    = record_owner ? rec_frame_valid && (locked || !pause_active)
                                       : (reply_frame_valid | test_frame_valid);
  assign byte_data      = record_owner ? rec_byte_data : (reply_byte_data | test_byte_data);
  assign byte_last      = record_owner ? rec_byte_last : (reply_byte_last | test_byte_last);
  assign rec_byte_ready = record_owner && byte_ready;
  assign frame_end      = byte_ready && byte_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_owner <= 1'b0;
      reply_grant  <= 1'b0;
      test_grant   <= 1'b0;
      locked       <= 1'b0;
      since_reply  <= '0;
      spacing_met  <= 1'b1;
      gap_left     <= '0;
      choose       <= 1'b1;
    end else begin
      // Time since the grant of the last reply. The count rests at 0 while
      // a reply may go, so the grant itself only clears one flop.
      if (spacing_met)
        since_reply <= '0;
      else
        since_reply <= since_reply + 14'd1;
      if (since_reply == 14'(REPLY_SPACING - 2))
        spacing_met <= 1'b1;

      // The MAC sends the FCS and the 12-byte gap in the 16 cycles after the
      // last byte. The next owner is chosen two cycles before the gap ends,
      // which is as late as a granted reply can still start on time.
      if (gap_left != '0)
        gap_left <= gap_left - 5'd1;
      choose <= gap_left <= 5'd3 && !(locked && !frame_end);

      if (locked) begin
        // hold the owner until the last byte leaves
        if (frame_end) begin
          locked       <= 1'b0;
          record_owner <= 1'b0;
          reply_grant  <= 1'b0;
          test_grant   <= 1'b0;
          gap_left     <= 5'd16;
          choose       <= 1'b0;
        end
      end else if (!choose) begin
        // wait for the end of the gap
      end else if (record_owner && rec_frame_valid && !pause_active) begin
        locked <= 1'b1;
      end else begin
        // choose the next owner between frames
        record_owner <= 1'b0;
        reply_grant  <= 1'b0;
        test_grant   <= 1'b0;
        if (pause_active) begin
          record_owner <= !test_active;
        end else if (test_active) begin
          if (test_request) begin
            test_grant <= 1'b1;
            locked     <= 1'b1;
          end
        end else if (reply_request && spacing_met) begin
          reply_grant <= 1'b1;
          locked      <= 1'b1;
          spacing_met <= 1'b0;
        end else begin
          record_owner <= 1'b1;
        end
      end
    end
  end

endmodule
