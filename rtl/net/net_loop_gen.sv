// Loopback test frame generator
module net_loop_gen
  import net_svc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] cfg_src_mac,
  input  logic        start,
  input  logic        enable,
  input  logic [31:0] frame_count,
  input  logic [10:0] frame_length,
  input  logic [30:0] seed,
  output logic        idle,
  output logic        frame_sent,

  // to the arbiter, bytes are zero while not granted
  output logic        request,
  input  logic        grant,
  output logic        frame_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_last
);

  logic [31:0]               frame_number;
  logic                      running;
  logic                      ended;
  logic [TEST_HEADER*8-1:0]  header;
  logic [30:0]               state;
  logic [10:0]               next_position, last_position;
  logic [38:0]               step;

  assign step = prbs_byte(state);
  assign idle = !running && !frame_valid;

  // The request is registered, so it stays up for one cycle after a grant,
  // which the arbiter's lock ignores, and for one cycle after the test
  // stops, in which a frame may still be granted and is then sent whole.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) request <= 1'b0;
    else     request <= running && enable && frame_number != frame_count && !frame_valid && !ended && !grant;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running      <= 1'b0;
      ended        <= 1'b0;
      frame_number <= '0;
      frame_valid  <= 1'b0;
      byte_data    <= '0;
      byte_last    <= 1'b0;
      frame_sent   <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      ended      <= 1'b0;

      if (start) begin
        running      <= 1'b1;
        frame_number <= '0;
      end else if (running && !frame_valid && (!enable || frame_number == frame_count)) begin
        running <= 1'b0;
      end

      if (grant && !frame_valid && !ended) begin
        // load the next frame and show its first byte
        header        <= {cfg_src_mac[39:0], cfg_src_mac, TEST_ETHERTYPE, frame_number, 8'h00};
        byte_data     <= cfg_src_mac[47:40];
        state         <= prbs_start(seed, frame_number[30:0]);
        next_position <= 11'd1;
        last_position <= frame_length - 11'd5;
        frame_valid   <= 1'b1;
      end else if (frame_valid && byte_ready) begin
        next_position <= next_position + 11'd1;
        byte_last     <= next_position == last_position;
        header        <= header << 8;
        if (next_position < 11'(TEST_HEADER)) begin
          byte_data <= header[TEST_HEADER*8-1 -: 8];
        end else begin
          byte_data <= step[7:0];
          state     <= step[38:8];
        end

        if (byte_last) begin
          frame_valid  <= 1'b0;
          byte_data    <= 8'h00;
          byte_last    <= 1'b0;
          ended        <= 1'b1;
          frame_sent   <= 1'b1;
          frame_number <= frame_number + 32'd1;
        end
      end
    end
  end

endmodule
