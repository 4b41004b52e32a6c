// Ethernet transmit path, eth domain
module net_eth #(
  parameter int CLOCK_MHZ = 125
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [1:0]        rec_valid,
  output logic [1:0]        rec_ready,
  input  logic [1:0][127:0] rec_data,
  input  logic [1:0]        rec_lost,

  input  logic              trace_valid,
  output logic              trace_ready,
  input  logic [31:0]       trace_data,
  input  logic              trace_first,
  input  logic              trace_last,

  input  logic              status_valid,
  output logic              status_ready,
  input  logic [31:0]       status_data,
  input  logic              status_first,
  input  logic              status_last,

  input  logic              cfg_enable,
  input  logic [47:0]       cfg_src_mac,
  input  logic [47:0]       cfg_dst_mac,
  input  logic [31:0]       cfg_src_ip,
  input  logic [31:0]       cfg_dst_ip,
  input  logic [15:0]       cfg_src_port,
  input  logic [15:0]       cfg_dst_port,
  input  logic [15:0]       cfg_flush_us,

  output logic [31:0]       sequence_number,
  output logic [7:0]        txd,
  output logic              tx_en
);

  logic         dgram_valid;
  logic         dgram_ready;
  logic [7:0]   dgram_type;
  logic [8:0]   dgram_count;
  logic [31:0]  dgram_index;
  logic [7:0]   dgram_lane;
  logic [7:0]   dgram_flags;
  logic         item_take;
  logic [127:0] item_data;
  logic         dgram_done;
  logic         frame_valid;
  logic         byte_ready;
  logic [7:0]   byte_data;
  logic         byte_last;

  rec_packetizer #(.CLOCK_MHZ(CLOCK_MHZ)) packetizer (
    .clk, .rst,
    .rec_valid, .rec_ready, .rec_data, .rec_lost,
    .trace_valid, .trace_ready, .trace_data, .trace_first, .trace_last,
    .status_valid, .status_ready, .status_data, .status_first, .status_last,
    .cfg_enable, .cfg_flush_us,
    .dgram_valid, .dgram_ready, .dgram_type, .dgram_count, .dgram_index,
    .dgram_lane, .dgram_flags, .item_take, .item_data, .dgram_done
  );

  udp_tx framer (
    .clk, .rst,
    .cfg_src_mac, .cfg_dst_mac, .cfg_src_ip, .cfg_dst_ip, .cfg_src_port, .cfg_dst_port,
    .dgram_valid, .dgram_ready, .dgram_type, .dgram_count, .dgram_index,
    .dgram_lane, .dgram_flags, .item_take, .item_data, .dgram_done,
    .frame_valid, .byte_ready, .byte_data, .byte_last,
    .sequence_number
  );

  mac_tx mac (
    .clk, .rst,
    .frame_valid, .byte_ready, .byte_data, .byte_last,
    .txd, .tx_en
  );

endmodule
