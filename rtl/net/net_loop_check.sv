// Loopback test frame checker
module net_loop_check
  import net_svc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        clear,
  input  logic        enable,
  input  logic        finish,
  input  logic [31:0] frame_count,
  input  logic [10:0] frame_length,
  input  logic [30:0] seed,

  // received frames, FCS stripped
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_error,

  output logic [31:0] received,
  output logic [31:0] fcs_errors,
  output logic [31:0] payload_errors,
  output logic [31:0] missing,
  output logic        settled,
  output logic        all_arrived
);

  logic [10:0] count;
  logic [15:0] frame_type;
  logic [31:0] frame_number;
  logic [30:0] state;
  logic        mismatch;
  logic [38:0] step;
  logic [10:0] position;

  assign step     = prbs_byte(state);
  assign position = in_first ? 11'd0 : count;

  // Follow each frame and compare its payload with the sequence
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
    end else if (in_valid) begin
      if (in_last)               count <= '0;
      else if (position != 11'h7FF) count <= position + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (position == 11'd12 || position == 11'd13)
        frame_type <= {frame_type[7:0], in_data};
      if (position >= 11'd14 && position < 11'(TEST_HEADER))
        frame_number <= {frame_number[23:0], in_data};

      if (position == 11'(TEST_HEADER - 1))
        state <= prbs_start(seed, {frame_number[22:0], in_data});
      else if (position >= 11'(TEST_HEADER))
        state <= step[38:8];

      if (in_first)
        mismatch <= 1'b0;
      else if (position >= 11'(TEST_HEADER) && in_data != step[7:0])
        mismatch <= 1'b1;
    end
  end

  // Judge the frame over three cycles after its last byte: gather, compare,
  // count. Frames are at least 60 bytes apart, so the stages never overlap.
  logic        end_valid, end_test, end_good;
  logic [1:0]  end_error;
  logic [10:0] end_bytes;
  logic        judge_valid, judge_error, judge_test, judge_good, judge_range, judge_ahead;
  logic [31:0] judge_gap, judge_next;
  logic        gap_valid;
  logic [31:0] gap;
  logic [31:0] next_number;
  logic        tail_valid;
  logic [31:0] arrived;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      end_valid   <= 1'b0;
      judge_valid <= 1'b0;
    end else begin
      end_valid   <= in_valid && in_last && enable;
      judge_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      end_error <= in_error;
      end_bytes <= position + 11'd1;
      end_test  <= frame_type == TEST_ETHERTYPE && position >= 11'(TEST_HEADER - 1);
      // the mismatch of the last byte is folded in here
      end_good  <= !mismatch && !(position >= 11'(TEST_HEADER) && in_data != step[7:0]);
    end

    // A frame with a bad payload, a wrong length, or a number that is out
    // of range or not ahead of the last good one is a payload error, and
    // its number stays missing.
    judge_error <= end_error != 2'b00;
    judge_test  <= end_test;
    judge_good  <= end_good && end_bytes == frame_length - 11'd4;
    judge_range <= frame_number < frame_count;
    judge_ahead <= frame_number >= next_number;
    judge_gap   <= frame_number - next_number;
    judge_next  <= frame_number + 32'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      received       <= '0;
      fcs_errors     <= '0;
      payload_errors <= '0;
      missing        <= '0;
      next_number    <= '0;
      gap_valid      <= 1'b0;
      gap            <= '0;
      tail_valid     <= 1'b0;
      settled        <= 1'b0;
      arrived        <= '0;
      all_arrived    <= 1'b0;
    end else if (clear) begin
      received       <= '0;
      fcs_errors     <= '0;
      payload_errors <= '0;
      missing        <= '0;
      next_number    <= '0;
      gap_valid      <= 1'b0;
      tail_valid     <= 1'b0;
      settled        <= 1'b0;
      arrived        <= '0;
      all_arrived    <= 1'b0;
    end else begin
      gap_valid  <= 1'b0;
      tail_valid <= 1'b0;
      settled    <= tail_valid;

      // every test or error frame that ended during the test
      all_arrived <= arrived == frame_count && !end_valid && !judge_valid && !gap_valid;
      if (judge_valid && (judge_error || judge_test))
        arrived <= arrived + 32'd1;

      if (judge_valid) begin
        if (judge_error) begin
          fcs_errors <= fcs_errors + 32'd1;
        end else if (judge_test) begin
          received <= received + 32'd1;
          if (!(judge_good && judge_range && judge_ahead)) begin
            payload_errors <= payload_errors + 32'd1;
          end else begin
            gap_valid   <= 1'b1;
            gap         <= judge_gap;
            next_number <= judge_next;
          end
        end
      end

      if (gap_valid)
        missing <= missing + gap;

      // numbers after the last good frame are missing at the end
      if (finish) begin
        tail_valid <= 1'b1;
        gap        <= frame_count - next_number;
      end
      if (tail_valid)
        missing <= missing + gap;
    end
  end

endmodule
