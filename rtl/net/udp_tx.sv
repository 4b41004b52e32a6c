// Ethernet, IPv4 and UDP framer
module udp_tx (
  input  logic         clk,
  input  logic         rst,

  // settings
  input  logic [47:0]  cfg_src_mac,
  input  logic [47:0]  cfg_dst_mac,
  input  logic [31:0]  cfg_src_ip,
  input  logic [31:0]  cfg_dst_ip,
  input  logic [15:0]  cfg_src_port,
  input  logic [15:0]  cfg_dst_port,

  // datagram from the packetizer
  input  logic         dgram_valid,
  output logic         dgram_ready,
  input  logic [7:0]   dgram_type,
  input  logic [8:0]   dgram_count,
  input  logic [31:0]  dgram_index,
  input  logic [7:0]   dgram_lane,
  input  logic [7:0]   dgram_flags,
  output logic         item_take,
  input  logic [127:0] item_data,
  output logic         dgram_done,

  // frame bytes to the MAC
  output logic         frame_valid,
  input  logic         byte_ready,
  output logic [7:0]   byte_data,
  output logic         byte_last,

  output logic [31:0]  sequence_number
);

  localparam int HEADER_BYTES = 14 + 20 + 8 + 16;

  typedef enum logic [3:0] {
    IDLE,
    LENGTH,
    TOTAL,
    SUM,
    FOLD,
    CARRY,
    BUILD,
    START,
    HEADER,
    PAYLOAD
  } state_e;

  state_e                  state;
  logic [7:0]              type_code;
  logic [8:0]              count;
  logic [31:0]             index;
  logic [7:0]              lane;
  logic [7:0]              flags;
  logic [31:0]             sequence_tag;
  logic [4:0]              item_bytes;
  logic [10:0]             payload_bytes;
  logic [15:0]             udp_length;
  logic [15:0]             ip_length;
  logic [17:0]             sum_first;
  logic [17:0]             sum_second;
  logic [17:0]             sum_third;
  logic [19:0]             sum_total;
  logic [16:0]             sum_folded;
  logic [15:0]             checksum;
  logic [HEADER_BYTES*8-1:0] header;
  logic [5:0]              header_left;
  logic [127:0]            item;
  logic [4:0]              item_left;
  logic [8:0]              items_left;
  logic                    header_last;
  logic                    item_last;
  logic                    final_item;

  assign dgram_ready = (state == IDLE);
  assign frame_valid = (state == START);
  assign byte_data   = (state == PAYLOAD) ? item[127:120] : header[HEADER_BYTES*8-1 -: 8];
  assign byte_last   = (state == PAYLOAD) && item_last && final_item;

  // Advance the packetizer in the cycle that loads an item. A registered
  // take would leave too little time to refetch a three-byte sample.
  assign item_take = (state == HEADER && header_last) ||
                     (state == PAYLOAD && item_last && !final_item);

  // Fold the end-around carry twice, the first fold can carry again
  assign checksum = ~(sum_folded[15:0] + 16'(sum_folded[16]));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= IDLE;
      sequence_number <= '0;
      dgram_done      <= 1'b0;
    end else begin
      dgram_done <= 1'b0;

      case (state)
        IDLE: if (dgram_valid) state <= LENGTH;
        LENGTH: state <= TOTAL;
        TOTAL: state <= SUM;
        SUM: state <= FOLD;
        FOLD: state <= CARRY;
        CARRY: state <= BUILD;
        BUILD: state <= START;
        START: if (byte_ready) state <= HEADER;
        HEADER: if (header_last) state <= PAYLOAD;

        PAYLOAD: begin
          if (item_last && final_item) begin
            state      <= IDLE;
            dgram_done <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase

      if (state == IDLE && dgram_valid)
        sequence_number <= sequence_number + 32'd1;
    end
  end

  // Data path
  always_ff @(posedge clk) begin
    case (state)
      // take the datagram and size its items
      IDLE: begin
        type_code    <= dgram_type;
        count        <= dgram_count;
        index        <= dgram_index;
        lane         <= dgram_lane;
        flags        <= dgram_flags;
        sequence_tag <= sequence_number;
        case (dgram_type)
          8'd1:    item_bytes <= 5'd16;
          8'd2:    item_bytes <= 5'd3;
          default: item_bytes <= 5'd4;
        endcase
      end

      LENGTH: begin
        case (type_code)
          8'd1:    payload_bytes <= 11'(count) << 4;
          8'd2:    payload_bytes <= (11'(count) << 1) + 11'(count);
          default: payload_bytes <= 11'(count) << 2;
        endcase
      end

      TOTAL: begin
        udp_length <= 16'(payload_bytes) + 16'd24;
        ip_length  <= 16'(payload_bytes) + 16'd44;
      end

      // IPv4 header sum, identification is the low half of the sequence
      SUM: begin
        sum_first  <= 18'h04500 + 18'(ip_length) + 18'(sequence_tag[15:0]);
        sum_second <= 18'h04000 + 18'h04011 + 18'(cfg_src_ip[31:16]);
        sum_third  <= 18'(cfg_src_ip[15:0]) + 18'(cfg_dst_ip[31:16]) + 18'(cfg_dst_ip[15:0]);
      end

      FOLD: begin
        sum_total <= 20'(sum_first) + 20'(sum_second) + 20'(sum_third);
      end

      CARRY: begin
        sum_folded <= 17'(sum_total[15:0]) + 17'(sum_total[19:16]);
      end

      // build the header once the checksum is known
      BUILD: begin
        header <= {cfg_dst_mac, cfg_src_mac, 16'h0800,
                   8'h45, 8'h00, ip_length, sequence_tag[15:0], 16'h4000, 8'd64, 8'd17, checksum,
                   cfg_src_ip, cfg_dst_ip,
                   cfg_src_port, cfg_dst_port, udp_length, 16'h0000,
                   16'h5043, 8'd1, type_code, sequence_tag, index, 7'd0, count, lane, flags};
        header_left <= 6'(HEADER_BYTES);
        header_last <= 1'b0;
        items_left  <= count;
        final_item  <= (count == 9'd1);
      end

      START: begin
        if (byte_ready) begin
          header      <= header << 8;
          header_left <= header_left - 6'd1;
        end
      end

      HEADER: begin
        header      <= header << 8;
        header_left <= header_left - 6'd1;
        header_last <= (header_left == 6'd2);
        if (header_last) begin
          item      <= item_data;
          item_left <= item_bytes;
          item_last <= 1'b0;
        end
      end

      PAYLOAD: begin
        if (item_last) begin
          item       <= item_data;
          item_left  <= item_bytes;
          item_last  <= 1'b0;
          items_left <= items_left - 9'd1;
          final_item <= (items_left == 9'd2);
        end else begin
          item      <= item << 8;
          item_left <= item_left - 5'd1;
          item_last <= (item_left == 5'd2);
        end
      end

      default: ;
    endcase
  end

endmodule
