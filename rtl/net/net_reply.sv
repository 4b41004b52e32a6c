// ARP and ICMP echo responder
module net_reply (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] cfg_src_mac,
  input  logic [31:0] cfg_src_ip,

  // received frames, FCS stripped
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_error,

  // reply frames to the arbiter
  output logic        reply_request,
  input  logic        reply_grant,
  output logic        frame_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_last,

  // one-cycle events for the counters
  output logic        arp_sent,
  output logic        arp_busy,
  output logic        echo_sent,
  output logic        echo_busy,
  output logic        echo_refused,
  output logic        arp_pending,
  output logic        echo_pending
);

  localparam int HEAD_BYTES = 42;
  localparam int ICMP_DATA  = 38;
  localparam int MAX_TOTAL  = 1500;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_PREPARE,
    SLOT_READY,
    SLOT_SENDING
  } slot_e;

  // Receive side
  logic [10:0]              count;
  logic [HEAD_BYTES*8-1:0]  head;
  logic [20:0]              ip_sum;
  logic [25:0]              icmp_sum;
  logic [10:0]              icmp_end;
  logic                     capture_open;
  logic [7:0]               even_byte;
  logic [9:0]               write_word;
  logic                     ram_write;
  logic [9:0]               ram_write_address;
  logic [15:0]              ram_write_data;

  // field of the captured head, byte offset and length in bytes
  function automatic logic [47:0] field(input logic [HEAD_BYTES*8-1:0] bytes, input int offset, input int length);
    logic [HEAD_BYTES*8+47:0] padded;
    padded = {bytes, 48'd0};
    return padded[HEAD_BYTES*8+47 - 8*offset -: 48] >> (8*(6 - length));
  endfunction

  slot_e arp_state, echo_state;
  logic  byte_last_sent;

  // Count bytes and keep the first 42 of every frame
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
    end else if (in_valid) begin
      if (in_last)       count <= '0;
      else if (in_first) count <= 11'd1;
      else if (count != 11'h7FF) count <= count + 11'd1;
    end
  end

  // Accumulate both checksums while the frame arrives. The IPv4 header is
  // bytes 14 to 33, and the ICMP message runs from byte 34 to the end of the
  // IPv4 total length, so padding of a short frame stays out of the sum.
  logic [15:0] word_value;
  logic        position_odd;

  logic [16:0] length_end;

  assign length_end   = 17'({head[7:0], in_data}) + 17'd14;
  assign position_odd = in_first ? 1'b0 : count[0];
  assign word_value   = position_odd ? {8'h00, in_data} : {in_data, 8'h00};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_first || count < 11'(HEAD_BYTES))
        head <= {head[HEAD_BYTES*8-9:0], in_data};

      if (in_first)
        ip_sum <= '0;
      else if (count >= 11'd14 && count <= 11'd33)
        ip_sum <= ip_sum + 21'(word_value);

      if (in_first)
        icmp_sum <= '0;
      else if (count >= 11'd34 && count < icmp_end)
        icmp_sum <= icmp_sum + 26'(word_value);

      if (count == 11'd17)
        icmp_end <= (length_end > 17'd2047) ? 11'd2047 : 11'(length_end);
    end
  end

  // Write the ICMP data, from the identifier on, into the reply buffer in
  // byte pairs. The buffer is taken only if the echo slot was free when the
  // data began, so a reply being sent is never overwritten.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      capture_open <= 1'b0;
      ram_write    <= 1'b0;
    end else begin
      ram_write <= 1'b0;
      if (in_valid) begin
        if (in_first)
          capture_open <= 1'b0;
        else if (count == 11'(ICMP_DATA - 1))
          capture_open <= (echo_state == SLOT_IDLE);

        if (capture_open && count >= 11'(ICMP_DATA) && (count[0] || in_last))
          ram_write <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (count == 11'(ICMP_DATA - 1))
        write_word <= '0;
      else if (count >= 11'(ICMP_DATA) && count[0])
        write_word <= write_word + 10'd1;

      if (!count[0])
        even_byte <= in_data;
      ram_write_address <= write_word;
      ram_write_data    <= count[0] ? {even_byte, in_data} : {in_data, 8'h00};
    end
  end

  // Judge the frame over three cycles after its last byte. The head is
  // read in the first, because the next frame may shift it from then on.
  logic        end_valid, judge_valid, decide_valid;
  logic [1:0]  end_error;
  logic [10:0] end_bytes;
  logic [16:0] ip_fold;
  logic [16:0] icmp_fold;
  logic        arp_match, ip_for_us, is_echo, has_options, fragment, frame_ok;
  logic        end_capture, arp_free, echo_free;
  logic        length_bad;
  logic        arp_take, echo_take, echo_format;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      end_valid    <= 1'b0;
      judge_valid  <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      end_valid    <= in_valid && in_last;
      judge_valid  <= end_valid;
      decide_valid <= judge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      end_error <= in_error;
      end_bytes <= count + 11'd1;
    end

    if (end_valid) begin
      arp_match    <= cfg_src_ip != '0 && field(head, 12, 2) == 48'h0806 && field(head, 14, 6) == 48'h0001_0800_0604 &&
                      field(head, 20, 2) == 48'h0001 && field(head, 38, 4) == 48'(cfg_src_ip);
      ip_for_us    <= cfg_src_ip != '0 && field(head, 12, 2) == 48'h0800 && field(head, 14, 1) >> 4 == 48'd4 &&
                      field(head, 23, 1) == 48'd1 && field(head, 30, 4) == 48'(cfg_src_ip);
      is_echo      <= field(head, 34, 2) == 48'h0800;
      has_options  <= (field(head, 14, 1) & 48'h0F) != 48'd5;
      fragment     <= (field(head, 20, 2) & 48'h3FFF) != 48'd0;
      length_bad   <= field(head, 16, 2) < 48'd28 || field(head, 16, 2) > 48'(MAX_TOTAL) || end_bytes < icmp_end;
      ip_fold      <= 17'(ip_sum[15:0]) + 17'(ip_sum[20:16]);
      icmp_fold    <= 17'(icmp_sum[15:0]) + 17'(icmp_sum[25:16]);
      end_capture  <= capture_open;
      frame_ok     <= end_error == 2'b00 && end_bytes >= 11'(HEAD_BYTES);
    end

    // A right sum folds once to 0x0FFFF. A carry out of that fold leaves at
    // most 0x3FE in the low half, so a second fold cannot reach 0xFFFF.
    if (judge_valid) begin
      arp_take    <= frame_ok && arp_match;
      echo_take   <= frame_ok && ip_for_us && (has_options || is_echo);
      echo_format <= has_options || fragment || length_bad ||
                     ip_fold != 17'h0FFFF || icmp_fold != 17'h0FFFF;
    end
  end

  // A slot that is free when a frame ends stays free until that frame is
  // decided, so its fields can be loaded from the head at once.
  assign arp_free  = arp_state == SLOT_IDLE;
  assign echo_free = echo_state == SLOT_IDLE && capture_open;

  // Reply fields
  logic [47:0] arp_peer_mac, echo_peer_mac;
  logic [31:0] arp_peer_ip, echo_peer_ip;
  logic [15:0] echo_length, echo_identification, echo_request_sum;
  logic [17:0] header_sum_high, header_sum_low;
  logic [18:0] header_sum;
  logic [16:0] header_fold;
  logic [16:0] icmp_reply_sum;
  logic [15:0] ip_checksum, icmp_checksum;
  logic [1:0]  prepare_step;

  // Take a request into its slot, or drop and count it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arp_state    <= SLOT_IDLE;
      echo_state   <= SLOT_IDLE;
      arp_busy     <= 1'b0;
      echo_busy    <= 1'b0;
      echo_refused <= 1'b0;
      prepare_step <= '0;
    end else begin
      arp_busy     <= 1'b0;
      echo_busy    <= 1'b0;
      echo_refused <= 1'b0;

      if (decide_valid && arp_take) begin
        if (arp_state == SLOT_IDLE) arp_state <= SLOT_READY;
        else                        arp_busy  <= 1'b1;
      end

      if (decide_valid && echo_take) begin
        if (echo_format)                                 echo_refused <= 1'b1;
        else if (echo_state == SLOT_IDLE && end_capture) echo_state   <= SLOT_PREPARE;
        else                                             echo_busy    <= 1'b1;
      end

      // three cycles for the reply checksums
      if (echo_state == SLOT_PREPARE) begin
        prepare_step <= prepare_step + 2'd1;
        if (prepare_step == 2'd2) begin
          prepare_step <= '0;
          echo_state   <= SLOT_READY;
        end
      end

      if (arp_state == SLOT_SENDING && byte_ready && byte_last)
        arp_state <= SLOT_IDLE;
      if (echo_state == SLOT_SENDING && byte_ready && byte_last)
        echo_state <= SLOT_IDLE;

      if (reply_grant && !frame_valid && !byte_last_sent) begin
        if (arp_state == SLOT_READY)       arp_state  <= SLOT_SENDING;
        else if (echo_state == SLOT_READY) echo_state <= SLOT_SENDING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid && arp_free) begin
      arp_peer_mac <= field(head, 22, 6);
      arp_peer_ip  <= 32'(field(head, 28, 4));
    end

    if (end_valid && echo_free) begin
      echo_peer_mac       <= field(head, 6, 6);
      echo_peer_ip        <= 32'(field(head, 26, 4));
      echo_length         <= 16'(field(head, 16, 2));
      echo_identification <= 16'(field(head, 18, 2));
      echo_request_sum    <= 16'(field(head, 36, 2));
    end

    // IPv4 header sum of the reply: version, length, identification, no
    // flags, TTL 64, protocol 1 and both addresses
    header_sum_high <= 18'h04500 + 18'(echo_length) + 18'(echo_identification) + 18'h04001;
    header_sum_low  <= 18'(cfg_src_ip[31:16]) + 18'(cfg_src_ip[15:0]) +
                       18'(echo_peer_ip[31:16]) + 18'(echo_peer_ip[15:0]);
    header_sum      <= 19'(header_sum_high) + 19'(header_sum_low);
    header_fold     <= 17'(header_sum[15:0]) + 17'(header_sum[18:16]);

    // The reply differs from the request only in the type byte (8 to 0), so
    // its checksum is updated by the incremental form ~(~HC + ~m + m')
    icmp_reply_sum  <= {1'b0, ~echo_request_sum} + 17'h0F7FF;
  end

  assign ip_checksum   = ~(header_fold[15:0] + 16'(header_fold[16]));
  assign icmp_checksum = ~(icmp_reply_sum[15:0] + 16'(icmp_reply_sum[16]));

  // Transmit side
  logic [HEAD_BYTES*8-1:0] header;
  logic [HEAD_BYTES*8-1:0] arp_header, echo_header;
  logic [10:0]             position, next_position;
  logic [10:0]             header_stop, data_stop, last_position;
  logic                    header_more, data_more;
  logic [15:0]             ram_read_data;
  logic [9:0]              ram_read_address;
  logic [10:0]             echo_bytes;

  assign echo_bytes = (echo_length < 16'd46) ? 11'd60 : 11'(echo_length) + 11'd14;

  assign arp_header  = {arp_peer_mac, cfg_src_mac, 16'h0806,
                        16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                        cfg_src_mac, cfg_src_ip, arp_peer_mac, arp_peer_ip};
  assign echo_header = {echo_peer_mac, cfg_src_mac, 16'h0800,
                        8'h45, 8'h00, echo_length, echo_identification, 16'h0000,
                        8'd64, 8'd1, ip_checksum, cfg_src_ip, echo_peer_ip,
                        8'd0, 8'd0, icmp_checksum, 32'd0};

  assign reply_request    = arp_state == SLOT_READY || echo_state == SLOT_READY;
  assign arp_pending      = arp_state != SLOT_IDLE;
  assign echo_pending     = echo_state != SLOT_IDLE;

  // The buffer gives data two cycles after the address. Bytes leave one per
  // cycle once the first has gone, so the word of the byte three places
  // ahead is addressed.
  assign ram_read_address = 10'((position - 11'(ICMP_DATA - 3)) >> 1);

  ebr_ram #(.WIDTH(16), .DEPTH(1024)) buffer (
    .write_clock(clk), .write_enable(ram_write), .write_address(ram_write_address), .write_data(ram_write_data),
    .read_clock(clk), .read_address(ram_read_address), .read_data(ram_read_data)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_valid    <= 1'b0;
      byte_data      <= '0;
      byte_last      <= 1'b0;
      byte_last_sent <= 1'b0;
      arp_sent       <= 1'b0;
      echo_sent      <= 1'b0;
    end else begin
      arp_sent       <= 1'b0;
      echo_sent      <= 1'b0;
      byte_last_sent <= 1'b0;

      if (reply_grant && !frame_valid && !byte_last_sent) begin
        // load the chosen reply and show its first byte
        frame_valid <= 1'b1;
        if (arp_state == SLOT_READY) begin
          header        <= arp_header << 8;
          byte_data     <= arp_header[HEAD_BYTES*8-1 -: 8];
          header_stop   <= 11'(HEAD_BYTES - 1);
          data_stop     <= 11'(HEAD_BYTES - 1);
          last_position <= 11'd59;
        end else begin
          header        <= echo_header << 8;
          byte_data     <= echo_header[HEAD_BYTES*8-1 -: 8];
          header_stop   <= 11'(ICMP_DATA - 1);
          data_stop     <= 11'(echo_length) + 11'd13;
          last_position <= echo_bytes - 11'd1;
        end
        position      <= '0;
        next_position <= 11'd1;
        header_more   <= 1'b1;
        data_more     <= 1'b1;
      end else if (frame_valid && byte_ready) begin
        // one byte per cycle from here to the last
        position      <= next_position;
        next_position <= next_position + 11'd1;
        header        <= header << 8;
        byte_last     <= next_position == last_position;
        header_more   <= header_more && next_position != header_stop;
        data_more     <= data_more && next_position != data_stop;
        if (header_more)
          byte_data <= header[HEAD_BYTES*8-1 -: 8];
        else if (data_more)
          byte_data <= next_position[0] ? ram_read_data[7:0] : ram_read_data[15:8];
        else
          byte_data <= 8'h00;

        if (byte_last) begin
          frame_valid    <= 1'b0;
          byte_data      <= 8'h00;
          byte_last      <= 1'b0;
          byte_last_sent <= 1'b1;
          arp_sent       <= arp_state == SLOT_SENDING;
          echo_sent      <= echo_state == SLOT_SENDING;
        end
      end
    end
  end

endmodule
