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
  input  logic              run_active,

  // received frames and PAUSE state from the receive path
  input  logic              rxf_valid,
  input  logic [7:0]        rxf_data,
  input  logic              rxf_first,
  input  logic              rxf_last,
  input  logic [1:0]        rxf_error,
  input  logic              pause_active,

  // service registers, offsets 0x040..0x07F of window 10
  input  logic              svc_lb_req,
  input  logic              svc_lb_we,
  input  logic [5:0]        svc_lb_addr,
  input  logic [31:0]       svc_lb_wdata,
  output logic              svc_lb_ack,
  output logic [31:0]       svc_lb_rdata,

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

  // Input stages. The crossing FIFOs' block RAMs are placed near their
  // writers, so each stream gets a register stage here and only the hop
  // between the two stages crosses the die. The stages stay closed until
  // the cycle after reset, because a slice shows ready while it is reset.
  logic              inputs_open;
  logic [1:0]        slice_rec_valid, slice_rec_ready, rec_slice_ready;
  logic [1:0][127:0] slice_rec_data;
  logic              slice_trace_valid, slice_trace_ready, trace_slice_ready;
  logic [33:0]       slice_trace_word;
  logic              slice_status_valid, slice_status_ready, status_slice_ready;
  logic [33:0]       slice_status_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) inputs_open <= 1'b0;
    else     inputs_open <= 1'b1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_rec_input
    stream_slice #(.WIDTH(128)) rec_slice (
      .clk, .rst_n(!rst), .clear(1'b0),
      .in_valid(rec_valid[lane] && inputs_open), .in_ready(rec_slice_ready[lane]), .in_data(rec_data[lane]),
      .out_valid(slice_rec_valid[lane]), .out_ready(slice_rec_ready[lane]), .out_data(slice_rec_data[lane]));
    assign rec_ready[lane] = rec_slice_ready[lane] && inputs_open;
  end

  stream_slice #(.WIDTH(34)) trace_slice (
    .clk, .rst_n(!rst), .clear(1'b0),
    .in_valid(trace_valid && inputs_open), .in_ready(trace_slice_ready),
    .in_data({trace_first, trace_last, trace_data}),
    .out_valid(slice_trace_valid), .out_ready(slice_trace_ready), .out_data(slice_trace_word));
  assign trace_ready = trace_slice_ready && inputs_open;

  stream_slice #(.WIDTH(34)) status_slice (
    .clk, .rst_n(!rst), .clear(1'b0),
    .in_valid(status_valid && inputs_open), .in_ready(status_slice_ready),
    .in_data({status_first, status_last, status_data}),
    .out_valid(slice_status_valid), .out_ready(slice_status_ready), .out_data(slice_status_word));
  assign status_ready = status_slice_ready && inputs_open;

  rec_packetizer #(.CLOCK_MHZ(CLOCK_MHZ)) packetizer (
    .clk, .rst,
    .rec_valid(slice_rec_valid), .rec_ready(slice_rec_ready), .rec_data(slice_rec_data), .rec_lost,
    .trace_valid(slice_trace_valid), .trace_ready(slice_trace_ready), .trace_data(slice_trace_word[31:0]),
    .trace_first(slice_trace_word[33]), .trace_last(slice_trace_word[32]),
    .status_valid(slice_status_valid), .status_ready(slice_status_ready),
    .status_data(slice_status_word[31:0]),
    .status_first(slice_status_word[33]), .status_last(slice_status_word[32]),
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

  // ARP, echo and the loopback test share the MAC with the datagrams
  logic       mac_frame_valid;
  logic       mac_byte_ready;
  logic [7:0] mac_byte_data;
  logic       mac_byte_last;

  net_svc services (
    .clk, .rst, .cfg_src_mac, .cfg_src_ip, .run_active, .pause_active,
    .rxf_valid, .rxf_data, .rxf_first, .rxf_last, .rxf_error,
    .rec_frame_valid(frame_valid), .rec_byte_ready(byte_ready), .rec_byte_data(byte_data), .rec_byte_last(byte_last),
    .frame_valid(mac_frame_valid), .byte_ready(mac_byte_ready), .byte_data(mac_byte_data), .byte_last(mac_byte_last),
    .lb_req(svc_lb_req), .lb_we(svc_lb_we), .lb_addr(svc_lb_addr), .lb_wdata(svc_lb_wdata),
    .lb_ack(svc_lb_ack), .lb_rdata(svc_lb_rdata)
  );

  mac_tx mac (
    .clk, .rst,
    .frame_valid(mac_frame_valid), .byte_ready(mac_byte_ready), .byte_data(mac_byte_data), .byte_last(mac_byte_last),
    .txd, .tx_en
  );

endmodule
