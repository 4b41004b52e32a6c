// Receive path, PAUSE, services and loopback testbench
`timescale 1ns / 10fs
module tb_net_rx;

  typedef byte unsigned bytes_t [$];

  localparam logic [47:0] OWN_MAC   = 48'h02_50_43_00_00_01;
  localparam logic [47:0] HOST_MAC  = 48'h02_50_43_00_00_02;
  localparam logic [47:0] OTHER_MAC = 48'h02_50_43_00_00_99;
  localparam logic [47:0] BROADCAST = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [47:0] PAUSE_MAC = 48'h01_80_C2_00_00_01;
  localparam logic [31:0] OWN_IP    = 32'hC0A8_0A02;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0A01;
  localparam logic [31:0] OTHER_IP  = 32'hC0A8_0A07;

  // window 10 offsets
  localparam logic [15:0] RX_STATUS        = 16'h000;
  localparam logic [15:0] RX_CLEAR         = 16'h001;
  localparam logic [15:0] RX_PAUSE         = 16'h002;
  localparam logic [15:0] RX_GOOD          = 16'h008;
  localparam logic [15:0] RX_FILTERED      = 16'h009;
  localparam logic [15:0] RX_FCS_ERRORS    = 16'h00A;
  localparam logic [15:0] RX_RUNTS         = 16'h00B;
  localparam logic [15:0] RX_OVERSIZE      = 16'h00C;
  localparam logic [15:0] RX_FRAME_ERRORS  = 16'h00D;
  localparam logic [15:0] RX_DROPS         = 16'h00E;
  localparam logic [15:0] RX_PAUSE_FRAMES  = 16'h00F;
  localparam logic [15:0] RX_PAUSED_CYCLES = 16'h010;
  localparam logic [15:0] SVC_STATUS       = 16'h040;
  localparam logic [15:0] ARP_REPLIES      = 16'h041;
  localparam logic [15:0] ECHO_REPLIES     = 16'h042;
  localparam logic [15:0] SVC_DROPPED      = 16'h043;
  localparam logic [15:0] LOOP_CONTROL     = 16'h048;
  localparam logic [15:0] LOOP_FRAMES      = 16'h049;
  localparam logic [15:0] LOOP_LENGTH      = 16'h04A;
  localparam logic [15:0] LOOP_SEED        = 16'h04B;
  localparam logic [15:0] LOOP_STATUS      = 16'h04C;
  localparam logic [15:0] LOOP_SENT        = 16'h04D;
  localparam logic [15:0] LOOP_RECEIVED    = 16'h04E;
  localparam logic [15:0] LOOP_FCS_ERRORS  = 16'h04F;
  localparam logic [15:0] LOOP_PAYLOAD     = 16'h050;
  localparam logic [15:0] LOOP_MISSING     = 16'h051;

  localparam int QUANTUM = 64;
  localparam int REPLY_SPACING = 15625;

  // ---------------------------------------------------------------
  // Clocks and the design
  // ---------------------------------------------------------------

  logic clk_eth = 0;
  logic clk_eth90 = 0;
  logic clk_ctrl = 0;
  logic rst_eth = 1;
  logic rst_ctrl = 1;
  logic rst_rx = 1;

  always #4 clk_eth = ~clk_eth;
  initial begin
    #2;
    forever #4 clk_eth90 = ~clk_eth90;
  end
  always #10 clk_ctrl = ~clk_ctrl;

  logic [1:0]        rec_valid = '0;
  logic [1:0]        rec_ready;
  logic [1:0][127:0] rec_data = '0;
  logic              trace_ready;
  logic              status_ready;
  logic [31:0]       sequence_number;
  logic              run_enable = 0;
  logic              rgmii_txc, rgmii_tx_ctl;
  logic [3:0]        rgmii_txd;
  logic              rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]        rgmii_rxd;
  logic              eth_lb_req = 0;
  logic              eth_lb_we = 0;
  logic [15:0]       eth_lb_addr = '0;
  logic [31:0]       eth_lb_wdata = '0;
  logic              eth_lb_ack;
  logic [31:0]       eth_lb_rdata;
  logic              link_down;

  net_top dut (
    .clk_eth, .clk_eth90, .rst_eth,
    .rec_valid, .rec_ready, .rec_data, .rec_lost (2'b00),
    .trace_valid (1'b0), .trace_ready, .trace_data ('0), .trace_first (1'b0), .trace_last (1'b0),
    .status_valid (1'b0), .status_ready, .status_data ('0), .status_first (1'b0), .status_last (1'b0),
    .cfg_enable (1'b1),
    .cfg_src_mac (OWN_MAC), .cfg_dst_mac (HOST_MAC),
    .cfg_src_ip (OWN_IP), .cfg_dst_ip (HOST_IP),
    .cfg_src_port (16'd20547), .cfg_dst_port (16'd20548),
    .cfg_flush_us (16'd2),
    .sequence_number, .run_enable,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .eth_lb_req, .eth_lb_we, .eth_lb_addr, .eth_lb_wdata, .eth_lb_ack, .eth_lb_rdata,
    .rx_hold (1'b0), .rx_open (), .eth_hold (1'b0), .eth_open (),
    .clk_rx (rgmii_rxc), .rst_rx, .rgmii_rx_ctl, .rgmii_rxd, .rx_activity (), .link_down,
    .clk_ctrl, .rst_ctrl,
    .lb_req (1'b0), .lb_we (1'b0), .lb_addr ('0), .lb_wdata ('0), .lb_ack (), .lb_rdata (),
    .phy_mdc (), .phy_mdio_o (), .phy_mdio_oe (), .phy_mdio_i (1'b1), .phy_rst_n ()
  );

  rgmii_phy phy (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // ---------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------

  typedef struct {
    bytes_t     data;
    logic [1:0] error;
  } stream_frame_t;

  longint        cycle = 0;
  int            passed = 0;
  int            failed = 0;

  stream_frame_t stream [$];
  bytes_t        stream_bytes;
  logic          stream_open = 0;
  int            stream_faults = 0;

  // Collect the receive stream of net_rx as net_svc sees it
  always @(posedge clk_eth) begin
    cycle <= cycle + 1;
    if (dut.rxf_valid) begin
      if (dut.rxf_first == stream_open) begin
        stream_faults++;
        $display("  stream: first=%0d while open=%0d at cycle %0d", dut.rxf_first, stream_open, cycle);
      end
      if (dut.rxf_first) stream_bytes.delete();
      stream_bytes.push_back(dut.rxf_data);
      stream_open = 1;
      if (dut.rxf_last) begin
        stream_frame_t frame;
        frame.data  = stream_bytes;
        frame.error = dut.rxf_error;
        stream.push_back(frame);
        stream_open = 0;
      end
    end
  end

  // Track pause_active and the frame starts of mac_tx
  longint pause_rise_cycle = -1;
  longint pause_fall_cycle = -1;
  longint pause_high_cycles = 0;
  longint last_pause_length = 0;
  int     starts_during_pause = 0;
  longint start_cycles [$];
  longint end_cycle = 0;
  longint offer_cycle = 0;
  logic   awaiting_offer = 0;
  logic   pause_before = 0;
  logic   tx_en_before = 0;

  always @(posedge clk_eth) begin
    if (dut.pause_active) pause_high_cycles++;
    if (dut.pause_active && !pause_before) pause_rise_cycle = cycle;
    if (!dut.pause_active && pause_before) begin
      pause_fall_cycle = cycle;
      last_pause_length = cycle - pause_rise_cycle;
    end
    if (!dut.tx_en && tx_en_before) begin
      end_cycle = cycle;
    end
    if (dut.tx_en && !tx_en_before) begin
      start_cycles.push_back(cycle);
      // a frame offered in the cycle of the rise is in flight
      if (dut.pause_active && pause_before && cycle > pause_rise_cycle + 1) starts_during_pause++;
    end
    if (!dut.pause_active && pause_before) awaiting_offer = 1;
    // find the first cycle after a release in which the framer offers a
    // datagram while mac_tx is idle
    if (awaiting_offer && !dut.pause_active && dut.eth.frame_valid && int'(dut.eth.mac.state) == 0) begin
      offer_cycle    = cycle;
      awaiting_offer = 0;
    end
    pause_before = dut.pause_active;
    tx_en_before = dut.tx_en;
  end

  // Offer records on lane 0 while asked
  logic        records_on = 0;
  logic [63:0] record_count = 0;

  always @(posedge clk_eth) begin
    if (rec_valid[0] && rec_ready[0]) record_count <= record_count + 1;
    rec_valid[0] <= records_on;
    rec_data[0]  <= {64'h5043_5043_0000_0000, record_count + (rec_valid[0] && rec_ready[0])};
  end

  // ---------------------------------------------------------------
  // Checks and register access
  // ---------------------------------------------------------------

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("ok: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  task automatic wait_eth(input int cycles);
    repeat (cycles) @(posedge clk_eth);
  endtask

  // Issue one request on the eth side as the crossing port does: the request
  // for one cycle, the words held until the answer. The network answers two
  // cycles after the request (its register stage and the unit's answer);
  // an answer later than four cycles counts as none.
  task automatic reg_access(input logic write, input logic [15:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic acked);
    @(negedge clk_eth);
    eth_lb_req   = 1;
    eth_lb_we    = write;
    eth_lb_addr  = 16'hC000 | offset;
    eth_lb_wdata = wdata;
    acked = 0;
    rdata = '0;
    for (int wait_cycle = 0; wait_cycle < 4 && !acked; wait_cycle++) begin
      @(negedge clk_eth);
      eth_lb_req = 0;
      if (eth_lb_ack) begin
        acked = 1;
        rdata = eth_lb_rdata;
      end
    end
    eth_lb_we = 0;
  endtask

  int bus_faults = 0;

  task automatic reg_write(input logic [15:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    logic        acked;
    reg_access(1, offset, data, unused, acked);
    if (!acked) begin
      bus_faults++;
      $display("  no answer to the write of offset 0x%03h", offset);
    end
  endtask

  task automatic reg_read(input logic [15:0] offset, output logic [31:0] data);
    logic acked;
    reg_access(0, offset, 0, data, acked);
    if (!acked) begin
      bus_faults++;
      $display("  no answer to the read of offset 0x%03h", offset);
      data = 32'hDEAD_BEEF;
    end
  endtask

  // Expected receive counters, offsets 0x008 to 0x00F
  longint expected [8:15];

  task automatic check_counters(input string name);
    logic [31:0] value;
    logic        match = 1;
    for (int offset = 8; offset <= 15; offset++) begin
      reg_read(offset[15:0], value);
      if (value != expected[offset][31:0]) begin
        match = 0;
        $display("  offset 0x%03h reads %0d, expected %0d", offset, value, expected[offset]);
      end
    end
    check($sformatf("%s: receive counters exact", name), match);
  endtask

  // Wait until the line is empty and the crossing has drained
  task automatic settle();
    while (phy.pending() != 0) @(posedge clk_eth);
    wait_eth(200);
  endtask

  // Wait for the monitor to see the release and the next offer
  task automatic wait_offer();
    int waited = 0;
    wait_eth(2);
    while (awaiting_offer && waited < 5000) begin
      @(posedge clk_eth);
      waited++;
    end
    wait_eth(4);
  endtask

  // Fill missing stream frames with empty ones, so that every check of a
  // missing frame runs and fails
  function automatic void pad_stream(input int frames);
    stream_frame_t empty;
    empty.error = 2'b00;
    while (stream.size() < frames) stream.push_back(empty);
  endfunction

  // First frame start at or after a cycle, or a far cycle if none
  function automatic longint first_start_after(input longint from);
    for (int i = 0; i < start_cycles.size(); i++)
      if (start_cycles[i] >= from) return start_cycles[i];
    return longint'(1) << 40;
  endfunction

  function automatic logic same_bytes(input bytes_t left, input bytes_t right);
    if (left.size() != right.size()) return 0;
    foreach (left[i]) if (left[i] != right[i]) return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------
  // Frame builders
  // ---------------------------------------------------------------

  function automatic void put16(ref bytes_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t frame, input logic [31:0] value);
    put16(frame, value[31:16]);
    put16(frame, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t frame, input logic [47:0] value);
    put16(frame, value[47:32]);
    put32(frame, value[31:0]);
  endfunction

  // Ethernet body of the given length without FCS, payload counting up
  function automatic bytes_t body_of(input logic [47:0] destination, input logic [15:0] ether_type,
                                     input int length, input int seed = 0);
    bytes_t frame;
    put48(frame, destination);
    put48(frame, HOST_MAC);
    put16(frame, ether_type);
    while (frame.size() < length) frame.push_back(8'(frame.size() * 7 + seed));
    return frame;
  endfunction

  function automatic bytes_t pause_body(input logic [47:0] destination, input logic [15:0] quanta);
    bytes_t frame;
    put48(frame, destination);
    put48(frame, HOST_MAC);
    put16(frame, 16'h8808);
    put16(frame, 16'h0001);
    put16(frame, quanta);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t with_fcs(input bytes_t body);
    bytes_t frame = body;
    bytes_t fcs = phy.fcs_of(body);
    foreach (fcs[i]) frame.push_back(fcs[i]);
    return frame;
  endfunction

  // One's complement sum of 16-bit words from first to last byte
  function automatic logic [15:0] checksum(input bytes_t data, input int first, input int last);
    logic [31:0] sum = 0;
    for (int i = first; i <= last; i += 2)
      sum += {data[i], (i + 1 <= last) ? data[i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic bytes_t arp_request(input logic [47:0] sender_mac, input logic [31:0] target_ip);
    bytes_t frame;
    put48(frame, BROADCAST);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0001);
    put48(frame, sender_mac);
    put32(frame, HOST_IP);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t arp_reply(input logic [47:0] sender_mac);
    bytes_t frame;
    put48(frame, sender_mac);
    put48(frame, OWN_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0002);
    put48(frame, OWN_MAC);
    put32(frame, OWN_IP);
    put48(frame, sender_mac);
    put32(frame, HOST_IP);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // IPv4 packet with an ICMP message of the given type, checksums computed here
  function automatic bytes_t icmp_frame(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                        input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                        input logic [7:0] icmp_type, input logic [15:0] identification,
                                        input logic [15:0] flags, input logic [7:0] ttl,
                                        input logic [15:0] identifier, input logic [15:0] echo_sequence,
                                        input int data_length, input int options = 0);
    bytes_t      frame;
    logic [15:0] sum;
    int          header = 20 + 4 * options;
    put48(frame, destination_mac);
    put48(frame, source_mac);
    put16(frame, 16'h0800);
    frame.push_back(8'(8'h40 | (header / 4)));
    frame.push_back(8'h00);
    put16(frame, 16'(header + 8 + data_length));
    put16(frame, identification);
    put16(frame, flags);
    frame.push_back(ttl);
    frame.push_back(8'd1);
    put16(frame, 16'h0000);
    put32(frame, source_ip);
    put32(frame, destination_ip);
    repeat (4 * options) frame.push_back(8'h01);
    sum = checksum(frame, 14, 14 + header - 1);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    frame.push_back(icmp_type);
    frame.push_back(8'h00);
    put16(frame, 16'h0000);
    put16(frame, identifier);
    put16(frame, echo_sequence);
    for (int i = 0; i < data_length; i++) frame.push_back(8'(i * 13 + identifier));
    sum = checksum(frame, 14 + header, frame.size() - 1);
    frame[14 + header + 2] = sum[15:8];
    frame[14 + header + 3] = sum[7:0];
    return frame;
  endfunction

  // Fill in the IPv4 header checksum again after a header change
  function automatic bytes_t with_ip_checksum(input bytes_t frame);
    logic [15:0] sum;
    frame[24] = 8'h00;
    frame[25] = 8'h00;
    sum = checksum(frame, 14, 33);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    return frame;
  endfunction

  function automatic bytes_t echo_request(input logic [31:0] destination_ip, input logic [15:0] echo_sequence,
                                          input int data_length, input int options = 0);
    bytes_t frame = icmp_frame(OWN_MAC, HOST_MAC, HOST_IP, destination_ip, 8'd8, 16'h1200 + echo_sequence,
                               16'h0000, 8'd128, 16'hBEEF, echo_sequence, data_length, options);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t echo_reply(input logic [15:0] echo_sequence, input int data_length);
    bytes_t frame = icmp_frame(HOST_MAC, OWN_MAC, OWN_IP, HOST_IP, 8'd0, 16'h1200 + echo_sequence,
                               16'h0000, 8'd64, 16'hBEEF, echo_sequence, data_length);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // ---------------------------------------------------------------
  // Transmitted frames
  // ---------------------------------------------------------------

  // Take the frames seen on the transmit pins that are not datagrams
  function automatic void service_frames(ref bytes_t frames [$], ref int fcs_faults);
    while (phy.tx_frames.size() != 0) begin
      bytes_t frame = phy.tx_frames.pop_front();
      bytes_t body;
      bytes_t fcs;
      for (int i = 0; i < frame.size() - 4; i++) body.push_back(frame[i]);
      fcs = phy.fcs_of(body);
      for (int i = 0; i < 4; i++) if (frame[frame.size() - 4 + i] != fcs[i]) begin
        fcs_faults++;
        break;
      end
      if (body.size() >= 24 && body[12] == 8'h08 && body[13] == 8'h00 && body[23] == 8'd17) continue;
      frames.push_back(body);
    end
  endfunction

  function automatic void show_difference(input bytes_t got, input bytes_t want);
    $display("  length %0d, expected %0d", got.size(), want.size());
    foreach (want[i]) if (i < got.size() && got[i] != want[i]) begin
      $display("  first difference at byte %0d: 0x%02h, expected 0x%02h", i, got[i], want[i]);
      break;
    end
  endfunction

  // ---------------------------------------------------------------
  // Loopback reference
  // ---------------------------------------------------------------

  function automatic bytes_t test_frame(input int number, input int length, input logic [30:0] seed);
    bytes_t      frame;
    logic [30:0] state = seed ^ number[30:0];
    logic        bit_out;
    byte unsigned value;
    if (state == 0) state = 1;
    put48(frame, OWN_MAC);
    put48(frame, OWN_MAC);
    put16(frame, 16'h88B5);
    put32(frame, number);
    while (frame.size() < length - 4) begin
      for (int b = 7; b >= 0; b--) begin
        bit_out  = state[30] ^ state[27];
        state    = {state[29:0], bit_out};
        value[b] = bit_out;
      end
      frame.push_back(value);
    end
    return frame;
  endfunction

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic [31:0] value2;
    logic        acked;
    logic        late;
    string       corner;
    bytes_t      body;
    bytes_t      frame;
    bytes_t      replies [$];
    int          fcs_faults;
    int          count;
    int          stream_before;
    longint      mark;
    longint      before_paused;
    longint      before_high;
    logic [31:0] results_missing;
    logic [31:0] results_status;

    late = $test$plusargs("late");
    // place the RXC edge 0.8 ns after the data change or 0.8 ns before the next
    if (late) begin
      phy.skew        = 3.2;
      phy.half_period = 4.0004;
      corner = "late edge, rx clock 100 ppm slow";
    end else begin
      phy.skew        = 0.8;
      phy.half_period = 3.9996;
      corner = "early edge, rx clock 100 ppm fast";
    end
    $display("corner: %s", corner);
    for (int offset = 8; offset <= 15; offset++) expected[offset] = 0;

    // reset every domain
    repeat (10) @(posedge clk_eth);
    rst_ctrl <= 0;
    @(negedge clk_eth);
    rst_eth <= 0;
    @(negedge rgmii_rxc);
    rst_rx = 0;
    wait_eth(2000);

    // ---------------------------------------------------------------
    $display("test: in-band status and clock");
    reg_read(RX_STATUS, value);
    check("RX_STATUS shows the rx clock running and link up at 1000 Mb/s full duplex",
          value[1] == 1 && value[5:2] == 4'b1101 && value[0] == 0);
    check("link_down low at 1000 Mb/s full duplex", link_down == 0);
    reg_read(16'h07F, value);
    reg_read(16'h080, value2);
    check("unlisted offsets read 0", value == 0 && value2 == 0);

    // ---------------------------------------------------------------
    $display("test: address filter");
    stream.delete();
    body = body_of(OWN_MAC, 16'h0800, 60);
    phy.send_frame(body);
    frame = body_of(OWN_MAC, 16'h0800, 1514, 3);
    phy.send_frame(frame);
    phy.send_frame(body_of(BROADCAST, 16'h0800, 100, 5));
    phy.send_frame(body_of(PAUSE_MAC, 16'h88B5, 80, 6));
    phy.send_frame(pause_body(PAUSE_MAC, 16'd0));
    phy.send_frame(body_of(OTHER_MAC, 16'h0800, 200));
    phy.send_frame(body_of(48'h01_00_5E_00_00_01, 16'h0800, 200));
    settle();
    expected[RX_GOOD] += 5;
    expected[RX_FILTERED] += 2;
    expected[RX_PAUSE_FRAMES] += 1;
    check("filter: four frames forwarded, PAUSE and other addresses not", stream.size() == 4);
    pad_stream(4);
    begin
      check("filter: own MAC 64 bytes forwarded exactly, FCS stripped",
            same_bytes(stream[0].data, body) && stream[0].error == 0);
      check("filter: own MAC 1518 bytes forwarded exactly",
            same_bytes(stream[1].data, frame) && stream[1].error == 0);
      check("filter: broadcast forwarded", stream[2].data.size() == 100 && stream[2].error == 0);
      check("filter: PAUSE multicast address forwarded for a non-PAUSE type",
            stream[3].data.size() == 80 && stream[3].error == 0);
    end
    check_counters("filter");

    // ---------------------------------------------------------------
    $display("test: FCS errors, runts, oversize, VLAN");
    stream.delete();
    frame = with_fcs(body_of(OWN_MAC, 16'h0800, 300));
    frame[100] ^= 8'h01;
    phy.send_raw(frame);
    frame = with_fcs(body_of(OTHER_MAC, 16'h0800, 300));
    frame[299] ^= 8'h80;
    phy.send_raw(frame);
    phy.send_raw(with_fcs(body_of(OWN_MAC, 16'h0800, 300)), 7, 150);
    expected[RX_FCS_ERRORS] += 3;
    phy.send_frame(body_of(OWN_MAC, 16'h0800, 59));
    frame = with_fcs(body_of(OWN_MAC, 16'h0800, 59));
    frame[62] ^= 8'h04;
    phy.send_raw(frame);
    phy.send_frame(body_of(OTHER_MAC, 16'h0800, 30));
    expected[RX_RUNTS] += 3;
    phy.send_frame(body_of(OWN_MAC, 16'h0800, 1519));
    phy.send_frame(body_of(OTHER_MAC, 16'h0800, 1600));
    expected[RX_OVERSIZE] += 2;
    body = body_of(OWN_MAC, 16'h8100, 1518, 9);
    phy.send_frame(body);
    expected[RX_GOOD] += 1;
    phy.send_frame(body_of(OWN_MAC, 16'h8100, 1519, 9));
    expected[RX_OVERSIZE] += 1;
    settle();
    check("errors: seven frames to the own MAC forwarded, none to other addresses", stream.size() == 7);
    pad_stream(7);
    begin
      check("errors: bad FCS forwarded with bit 0", stream[0].error == 2'b01 && stream[0].data.size() == 300);
      check("errors: RX_ER forwarded with bit 0", stream[1].error == 2'b01);
      check("errors: runt forwarded with bit 1", stream[2].error[1] == 1 && stream[2].data.size() == 59);
      check("errors: runt with bad FCS forwarded with bit 1", stream[3].error[1] == 1);
      check("errors: oversize ended with bit 1 within 1,522 bytes",
            stream[4].error[1] == 1 && stream[4].data.size() <= 1522);
      check("errors: VLAN-tagged 1,522 bytes forwarded exactly",
            same_bytes(stream[5].data, body) && stream[5].error == 0);
      check("errors: VLAN-tagged 1,523 bytes ended with bit 1 within 1,522 bytes",
            stream[6].error[1] == 1 && stream[6].data.size() <= 1522);
    end
    check_counters("errors");

    // ---------------------------------------------------------------
    $display("test: frame errors");
    stream.delete();
    phy.send_raw(with_fcs(body_of(OWN_MAC, 16'h0800, 100)), 7, -1);
    frame = with_fcs(body_of(OWN_MAC, 16'h0800, 100));
    repeat (7) phy.put_byte(8'h55, 1, 0);
    phy.put_byte(8'h5D, 1, 0);
    foreach (frame[i]) phy.put_byte(frame[i], 1, 0);
    phy.put_idle(12);
    phy.put_byte(8'h55, 1, 0);
    phy.put_byte(8'hD5, 1, 0);
    phy.put_idle(12);
    phy.put_byte(8'h55, 1, 0);
    phy.put_byte(8'hD5, 1, 0);
    phy.put_byte(8'h12, 1, 0);
    phy.put_idle(12);
    expected[RX_GOOD] += 1;
    expected[RX_FRAME_ERRORS] += 2;
    expected[RX_RUNTS] += 1;
    settle();
    check("frame errors: only the good frame forwarded", stream.size() == 1 && stream[0].error == 0);
    check_counters("frame errors");

    // ---------------------------------------------------------------
    $display("test: RX_CLEAR");
    phy.send_frame(pause_body(PAUSE_MAC, 16'd2));
    settle();
    expected[RX_GOOD] += 1;
    expected[RX_PAUSE_FRAMES] += 1;
    check_counters("pause of 2 quanta");
    reg_read(RX_PAUSED_CYCLES, value);
    check("pause of 2 quanta: RX_PAUSED_CYCLES 128", value == 2 * QUANTUM);
    reg_write(RX_CLEAR, 1);
    for (int offset = 8; offset <= 15; offset++) expected[offset] = 0;
    check_counters("clear");
    reg_read(RX_PAUSED_CYCLES, value);
    check("clear: RX_PAUSED_CYCLES cleared", value == 0);
    reg_read(RX_CLEAR, value);
    check("clear: RX_CLEAR reads 0", value == 0);

    // ---------------------------------------------------------------
    $display("test: receive clock stops in mid-frame and returns");
    stream.delete();
    records_on = 1;
    body = body_of(OWN_MAC, 16'h0800, 1000, 11);
    phy.send_frame(body);
    wait (phy.rx_cycles > 0);
    count = phy.rx_cycles;
    wait (phy.rx_cycles > count + 400);
    phy.stop_clock();
    wait_eth(3000);
    mark = start_cycles.size();
    reg_read(RX_STATUS, value);
    check("clock stop: RX_STATUS shows the rx clock stopped", value[1] == 0);
    check("clock stop: link_down set", link_down == 1);
    check("clock stop: the cut frame stays open, nothing forwarded whole", stream.size() == 0);
    wait_eth(5000);
    check("clock stop: the transmitter keeps sending datagrams", start_cycles.size() > mark + 2);
    records_on = 0;
    phy.stopped = 0;
    wait_eth(3000);
    reg_read(RX_STATUS, value);
    check("clock stop: RX_STATUS shows the rx clock running again", value[1] == 1);
    check("clock stop: link_down clear again", link_down == 0);
    phy.send_frame(body);
    settle();
    expected[RX_FCS_ERRORS] += 1;
    expected[RX_GOOD] += 1;
    check("clock stop: cut frame ended with bit 0, next frame whole",
          stream.size() == 2 && stream[0].error[0] == 1 &&
          stream[1].error == 0 && same_bytes(stream[1].data, body));
    check_counters("clock stop");

    // ---------------------------------------------------------------
    $display("test: rx reset in mid-frame");
    stream.delete();
    body = body_of(OWN_MAC, 16'h0800, 1000, 12);
    phy.send_frame(body);
    count = phy.rx_cycles;
    wait (phy.rx_cycles > count + 500);
    rst_rx = 1;
    // hold the reset until the rest of the frame has passed the pins
    while (phy.pending() > 12) @(posedge rgmii_rxc);
    @(negedge rgmii_rxc);
    rst_rx = 0;
    reg_access(0, RX_GOOD, 0, value, acked);
    check("rx reset: a read in the first eth cycle after the release is answered with the count",
          acked && value == expected[RX_GOOD][31:0]);
    wait_eth(200);
    phy.send_frame(body);
    settle();
    expected[RX_DROPS] += 1;
    expected[RX_GOOD] += 1;
    check("rx reset: cut frame ended with bit 0, next frame whole",
          stream.size() == 2 && stream[0].error[0] == 1 &&
          stream[1].error == 0 && same_bytes(stream[1].data, body));
    check_counters("rx reset");

    // ---------------------------------------------------------------
    $display("test: 100 Mb/s link");
    stream.delete();
    phy.half_period = late ? 20.002 : 19.998;
    phy.slow   = 1;
    phy.inband = 4'b1011;
    wait_eth(500);
    reg_read(RX_STATUS, value);
    check("100 Mb/s: RX_STATUS shows link up at 100 Mb/s", value[5:2] == 4'b1011 && value[1] == 1);
    check("100 Mb/s: link_down set", link_down == 1);
    phy.send_frame(body_of(OWN_MAC, 16'h0800, 100));
    phy.send_frame(body_of(BROADCAST, 16'h0806, 60));
    phy.send_frame(body_of(OWN_MAC, 16'h0800, 1514));
    settle();
    expected[RX_FRAME_ERRORS] += 3;
    check("100 Mb/s: nothing forwarded", stream.size() == 0);
    check_counters("100 Mb/s");
    phy.slow   = 0;
    phy.half_period = late ? 4.0004 : 3.9996;
    phy.inband = 4'b1101;
    wait_eth(200);
    body = body_of(OWN_MAC, 16'h0800, 200);
    phy.send_frame(body);
    settle();
    expected[RX_GOOD] += 1;
    check("100 Mb/s: back at 1000 Mb/s the next frame is whole",
          stream.size() == 1 && same_bytes(stream[0].data, body));
    check("100 Mb/s: link_down clear again at 1000 Mb/s", link_down == 0);
    check_counters("back to 1000 Mb/s");

    // ---------------------------------------------------------------
    $display("test: PAUSE");
    records_on = 1;
    wait_eth(20000);
    reg_read(RX_PAUSED_CYCLES, value);
    before_paused = value;
    before_high = pause_high_cycles;
    begin
      automatic int quanta [3] = '{37, 1, 500};
      automatic logic [47:0] address [3] = '{PAUSE_MAC, OWN_MAC, PAUSE_MAC};
      for (int k = 0; k < 3; k++) begin
        longint rise_limit;
        starts_during_pause = 0;
        phy.send_frame(pause_body(address[k], 16'(quanta[k])));
        wait (dut.pause_active);
        rise_limit = longint'(phy.last_byte_time / 8.0) + QUANTUM;
        check($sformatf("pause %0d: pause_active within one quantum of the last FCS byte", quanta[k]),
              cycle <= rise_limit + 1);
        reg_read(RX_PAUSE, value);
        reg_read(RX_STATUS, value2);
        check($sformatf("pause %0d: RX_PAUSE holds the pause time and a timer within it", quanta[k]),
              value[15:0] == quanta[k] && value[31:16] <= quanta[k] && (quanta[k] < 2 || value[31:16] != 0));
        if (quanta[k] > 1)
          check($sformatf("pause %0d: RX_STATUS bit 0 set while paused", quanta[k]), value2[0] == 1);
        wait (!dut.pause_active);
        wait_eth(4);
        check($sformatf("pause %0d: held for exactly %0d eth cycles", quanta[k], quanta[k] * QUANTUM),
              last_pause_length == quanta[k] * QUANTUM);
        check($sformatf("pause %0d: no frame started while paused", quanta[k]), starts_during_pause == 0);
        wait_offer();
        $display("  rise at cycle %0d, release at %0d, datagram offered at %0d, next start at %0d",
                 pause_rise_cycle, pause_fall_cycle, offer_cycle, first_start_after(pause_fall_cycle));
        check($sformatf("pause %0d: the waiting datagram starts within two cycles of the release", quanta[k]),
              !awaiting_offer && first_start_after(pause_fall_cycle) <= offer_cycle + 2);
        expected[RX_GOOD] += 1;
        expected[RX_PAUSE_FRAMES] += 1;
        wait_eth(3000);
      end
    end

    // pause 0 ends a long pause
    starts_during_pause = 0;
    phy.send_frame(pause_body(OWN_MAC, 16'd1000));
    wait (dut.pause_active);
    wait_eth(3000);
    phy.send_frame(pause_body(PAUSE_MAC, 16'd0));
    wait (!dut.pause_active);
    mark = cycle;
    wait_offer();
    check("pause 0: resumes within one quantum of the last FCS byte",
          mark <= longint'(phy.last_byte_time / 8.0) + QUANTUM + 1 && last_pause_length < 1000 * QUANTUM);
    wait_eth(4);
    check("pause 0: no frame started while paused", starts_during_pause == 0);
    $display("  rise at cycle %0d, release at %0d, datagram offered at %0d, next start at %0d",
             pause_rise_cycle, pause_fall_cycle, offer_cycle, first_start_after(pause_fall_cycle));
    check("pause 0: the waiting datagram starts within two cycles",
          !awaiting_offer && first_start_after(pause_fall_cycle) <= offer_cycle + 2);
    expected[RX_GOOD] += 2;
    expected[RX_PAUSE_FRAMES] += 2;

    // ignored PAUSE frames
    frame = with_fcs(pause_body(PAUSE_MAC, 16'd500));
    frame[63] ^= 8'h20;
    phy.send_raw(frame);
    phy.send_frame(pause_body(OTHER_MAC, 16'd500));
    phy.send_frame(pause_body(BROADCAST, 16'd500));
    mark = pause_high_cycles;
    settle();
    wait_eth(1000);
    check("ignored: bad FCS, other unicast and broadcast PAUSE frames load nothing",
          pause_high_cycles == mark && !dut.pause_active);
    expected[RX_FCS_ERRORS] += 1;
    expected[RX_FILTERED] += 2;

    // a stopped receive clock does not hold a pause
    phy.send_frame(pause_body(PAUSE_MAC, 16'd50));
    wait (dut.pause_active);
    phy.stop_clock();
    wait (!dut.pause_active);
    wait_eth(2);
    check("clock stop: a pause of 50 quanta still ends after exactly 3,200 cycles",
          last_pause_length == 50 * QUANTUM);
    expected[RX_GOOD] += 1;
    expected[RX_PAUSE_FRAMES] += 1;
    phy.stopped = 0;
    records_on = 0;
    wait_eth(20000);
    settle();

    // a datagram closed during a short pause on an idle link waits for the release
    starts_during_pause = 0;
    phy.send_frame(pause_body(PAUSE_MAC, 16'd3));
    wait (dut.pause_active);
    records_on = 1;
    wait_eth(95);
    records_on = 0;
    wait (!dut.pause_active);
    wait_offer();
    $display("  rise at cycle %0d, release at %0d, datagram offered at %0d, next start at %0d",
             pause_rise_cycle, pause_fall_cycle, offer_cycle, first_start_after(pause_fall_cycle));
    check("pause 3 on an idle link: held for exactly 192 cycles, the datagram closed during it starts within two cycles of the release",
          last_pause_length == 3 * QUANTUM && starts_during_pause == 0 && offer_cycle == pause_fall_cycle &&
          first_start_after(pause_rise_cycle) <= offer_cycle + 2 && first_start_after(pause_rise_cycle) > pause_fall_cycle);
    expected[RX_GOOD] += 1;
    expected[RX_PAUSE_FRAMES] += 1;
    wait_eth(5000);
    reg_read(RX_PAUSED_CYCLES, value);
    check("pause: RX_PAUSED_CYCLES counts every paused cycle",
          longint'(value) - before_paused == pause_high_cycles - before_high);
    check_counters("pause");
    check("pause: every frame on the transmit pins well formed", phy.tx_bad == 0);

    // ---------------------------------------------------------------
    $display("test: ARP");
    wait_eth(REPLY_SPACING);
    phy.tx_frames.delete();
    replies.delete();
    fcs_faults = 0;
    phy.send_frame(arp_request(48'h02_AA_BB_CC_DD_EE, OWN_IP));
    phy.send_frame(arp_request(HOST_MAC, OTHER_IP));
    settle();
    wait_eth(3000);
    service_frames(replies, fcs_faults);
    check("ARP: one reply, good FCS", replies.size() == 1 && fcs_faults == 0);
    frame = arp_reply(48'h02_AA_BB_CC_DD_EE);
    if (replies.size() != 0 && !same_bytes(replies[0], frame)) show_difference(replies[0], frame);
    check("ARP: reply byte for byte, to the sender hardware address",
          replies.size() != 0 && same_bytes(replies[0], frame));
    expected[RX_GOOD] += 2;
    reg_read(ARP_REPLIES, value);
    check("ARP: ARP_REPLIES 1", value == 1);
    reg_read(SVC_DROPPED, value);
    check("ARP: request for another IP ignored without a count", value == 0);

    // ---------------------------------------------------------------
    $display("test: ICMP echo");
    begin
      automatic int lengths [4] = '{32, 4, 1472, 0};
      for (int k = 0; k < 4; k++) begin
        wait_eth(REPLY_SPACING);
        phy.tx_frames.delete();
        replies.delete();
        fcs_faults = 0;
        phy.send_frame(echo_request(OWN_IP, 16'(k + 1), lengths[k]));
        settle();
        wait_eth(3500);
        service_frames(replies, fcs_faults);
        frame = echo_reply(16'(k + 1), lengths[k]);
        if (replies.size() == 1 && !same_bytes(replies[0], frame)) show_difference(replies[0], frame);
        check($sformatf("echo: %0d data bytes answered byte for byte, good FCS", lengths[k]),
              replies.size() == 1 && fcs_faults == 0 && same_bytes(replies[0], frame));
      end
    end
    expected[RX_GOOD] += 4;

    // requests that are dropped and counted, or ignored
    wait_eth(REPLY_SPACING);
    phy.tx_frames.delete();
    replies.delete();
    phy.send_frame(echo_request(OWN_IP, 16'd20, 1473));
    expected[RX_GOOD] += 1;
    frame = echo_request(OWN_IP, 16'd21, 40);
    frame[50] ^= 8'h01;
    phy.send_frame(frame);
    phy.send_frame(echo_request(OWN_IP, 16'd22, 40, 1));
    phy.send_frame(echo_request(OTHER_IP, 16'd23, 40));
    expected[RX_GOOD] += 3;
    frame = echo_request(OWN_IP, 16'd24, 40);
    frame[20] = 8'h20;
    phy.send_frame(with_ip_checksum(frame));
    frame = echo_request(OWN_IP, 16'd25, 40);
    {frame[16], frame[17]} = 16'd27;
    phy.send_frame(with_ip_checksum(frame));
    frame = echo_request(OWN_IP, 16'd26, 40);
    {frame[16], frame[17]} = 16'd78;
    phy.send_frame(with_ip_checksum(frame));
    frame = echo_request(OWN_IP, 16'd27, 40);
    frame[24] ^= 8'h01;
    phy.send_frame(frame);
    expected[RX_GOOD] += 4;
    settle();
    wait_eth(3000);
    service_frames(replies, fcs_faults);
    check("echo: 1,473 data bytes, bad checksums, IP options, a fragment, wrong total lengths and another IP get no reply",
          replies.size() == 0);
    reg_read(SVC_DROPPED, value);
    check("echo: SVC_DROPPED counts every dropped request, not the one to another IP", value == 7);

    // a request while the previous reply is held
    wait_eth(REPLY_SPACING);
    phy.tx_frames.delete();
    replies.delete();
    phy.send_frame(echo_request(OWN_IP, 16'd30, 100));
    settle();
    wait_eth(1000);
    phy.send_frame(echo_request(OWN_IP, 16'd31, 100));
    phy.send_frame(echo_request(OWN_IP, 16'd32, 100));
    expected[RX_GOOD] += 3;
    settle();
    reg_read(SVC_STATUS, value);
    check("busy: SVC_STATUS shows the echo reply held", value == 32'h2);
    wait_eth(REPLY_SPACING + 2000);
    service_frames(replies, fcs_faults);
    check("busy: two replies, the second request's, the third dropped",
          replies.size() == 2 && same_bytes(replies[0], echo_reply(16'd30, 100)) &&
          same_bytes(replies[1], echo_reply(16'd31, 100)));
    $display("  reply starts %0d cycles apart", start_cycles[$] - start_cycles[$ - 1]);
    check("busy: the held reply starts 15,625 to 15,645 cycles after the previous one",
          start_cycles[$] - start_cycles[$ - 1] >= REPLY_SPACING &&
          start_cycles[$] - start_cycles[$ - 1] <= REPLY_SPACING + 20);
    reg_read(SVC_DROPPED, value);
    check("busy: SVC_DROPPED 8", value == 8);
    reg_read(ECHO_REPLIES, value);
    check("busy: ECHO_REPLIES 6", value == 6);
    reg_read(SVC_STATUS, value);
    check("busy: SVC_STATUS 0 once sent", value == 0);
    check_counters("services");

    // ---------------------------------------------------------------
    $display("test: loopback");
    phy.loopback = 1;
    reg_write(LOOP_LENGTH, 10);
    reg_read(LOOP_LENGTH, value);
    reg_write(LOOP_LENGTH, 2000);
    reg_read(LOOP_LENGTH, value2);
    check("loopback: LOOP_LENGTH stores 64 and 1,518 at its limits", value == 64 && value2 == 1518);

    begin
      // clean, bit error with good FCS, bit error on the wire, lost frame
      automatic string name [4] = '{"clean", "payload bit error", "wire bit error", "lost frame"};
      automatic int    frames_sent = 24;
      for (int k = 0; k < 4; k++) begin
        logic [31:0] results [6];
        int          test_frames;
        int          mismatches;
        automatic int          length = (k == 0) ? 1518 : (k == 3) ? 64 : 64 + 37 * k;
        automatic logic [30:0] seed = 31'h2345_6789 + 31'(k);
        phy.loop_count   = 0;
        phy.flip_frame   = (k == 1 || k == 2) ? 5 : -1;
        phy.flip_byte    = 40;
        phy.flip_fix_fcs = (k == 1);
        phy.lose_frame   = (k == 3) ? 9 : -1;
        phy.tx_frames.delete();
        reg_write(LOOP_FRAMES, frames_sent);
        reg_write(LOOP_LENGTH, length);
        reg_write(LOOP_SEED, seed);
        reg_write(LOOP_CONTROL, 1);
        reg_read(LOOP_STATUS, value);
        check($sformatf("loopback %s: busy after start", name[k]), value[0] == 1);
        count = 0;
        do begin
          wait_eth(1000);
          reg_read(LOOP_STATUS, value);
          count++;
        end while (value[0] && count < 200);
        for (int r = 0; r < 6; r++) reg_read(LOOP_STATUS + 16'(r), results[r]);
        test_frames = 0;
        mismatches = 0;
        foreach (phy.tx_frames[i]) begin
          automatic bytes_t sent = phy.tx_frames[i];
          automatic bytes_t body_sent;
          if (sent.size() < 14 || sent[12] != 8'h88 || sent[13] != 8'hB5) continue;
          for (int j = 0; j < sent.size() - 4; j++) body_sent.push_back(sent[j]);
          if (!same_bytes(body_sent, test_frame(test_frames, length, seed)) ||
              !same_bytes(sent, with_fcs(body_sent))) begin
            if (mismatches == 0) show_difference(body_sent, test_frame(test_frames, length, seed));
            mismatches++;
          end
          test_frames++;
        end
        check($sformatf("loopback %s: %0d frames of %0d bytes sent, each byte for byte", name[k],
                        frames_sent, length), test_frames == frames_sent && mismatches == 0);
        $display("  status 0x%02h sent %0d received %0d fcs %0d payload %0d missing %0d",
                 results[0], results[1], results[2], results[3], results[4], results[5]);
        case (k)
          0: check("loopback clean: done and pass, every count exact",
                   results[0] == 32'h6 && results[1] == 24 && results[2] == 24 &&
                   results[3] == 0 && results[4] == 0 && results[5] == 0);
          1: check("loopback payload bit error: one payload error, one missing, no pass",
                   results[0] == 32'h2 && results[1] == 24 && results[2] == 24 &&
                   results[3] == 0 && results[4] == 1 && results[5] == 1);
          2: check("loopback wire bit error: one FCS error, one missing, no pass",
                   results[0] == 32'h2 && results[1] == 24 && results[2] == 23 &&
                   results[3] == 1 && results[4] == 0 && results[5] == 1);
          3: check("loopback lost frame: one missing, no pass",
                   results[0] == 32'h2 && results[1] == 24 && results[2] == 23 &&
                   results[3] == 0 && results[4] == 0 && results[5] == 1);
          default: ;
        endcase
        expected[RX_GOOD] += frames_sent - ((k == 3) ? 1 : 0) - ((k == 2) ? 1 : 0);
        expected[RX_FCS_ERRORS] += (k == 2) ? 1 : 0;
      end
    end
    check_counters("loopback");

    // no frames ends at once and passes
    reg_write(LOOP_FRAMES, 0);
    reg_write(LOOP_CONTROL, 1);
    wait_eth(20);
    reg_read(LOOP_STATUS, value);
    reg_read(LOOP_SENT, value2);
    check("loopback of 0 frames: done and pass at once, nothing sent", value == 32'h6 && value2 == 0);

    // a pulled plug stops the receive clock and ends the test with every frame missing
    phy.loopback = 0;
    phy.stop_clock();
    phy.loop_count = 0;
    phy.lose_frame = -1;
    phy.flip_frame = -1;
    reg_write(LOOP_FRAMES, 8);
    reg_write(LOOP_LENGTH, 64);
    reg_write(LOOP_CONTROL, 1);
    mark = cycle;
    do begin
      wait_eth(500);
      reg_read(LOOP_STATUS, value);
    end while (value[0] && cycle < mark + 100000);
    reg_read(LOOP_RECEIVED, value2);
    reg_read(LOOP_MISSING, results_missing);
    reg_read(RX_STATUS, results_status);
    check("loopback without a receive clock: done within the drain time, every frame missing, RX_STATUS bit 1 clear",
          value == 32'h2 && cycle < mark + 8 * 84 + 16384 + 1000 && value2 == 0 && results_missing == 8 &&
          results_status[1] == 0);
    phy.stopped = 0;
    phy.loopback = 1;
    settle();

    // refused while a run is in progress
    run_enable = 1;
    wait_eth(100);
    phy.tx_frames.delete();
    reg_write(LOOP_FRAMES, 5);
    reg_write(LOOP_CONTROL, 1);
    wait_eth(5000);
    reg_read(LOOP_STATUS, value);
    reg_read(LOOP_MISSING, value2);
    count = 0;
    foreach (phy.tx_frames[i]) if (phy.tx_frames[i][12] == 8'h88 && phy.tx_frames[i][13] == 8'hB5) count++;
    check("loopback refused: refused set, earlier results kept, nothing sent",
          value == 32'hA && value2 == 8 && count == 0);

    // a run start aborts the test
    run_enable = 0;
    records_on = 1;
    wait_eth(100);
    phy.loop_count = 0;
    phy.lose_frame = -1;
    phy.flip_frame = -1;
    reg_write(LOOP_FRAMES, 200);
    reg_write(LOOP_LENGTH, 1518);
    reg_write(LOOP_CONTROL, 1);
    wait_eth(1560 * 10);
    count = 0;
    value2 = 0;
    foreach (phy.tx_frames[i]) begin
      if (phy.tx_frames[i][12] == 8'h88 && phy.tx_frames[i][13] == 8'hB5) count++;
      else if (count > 0) value2++;
    end
    check("loopback: no datagram sent once the test has started", count > 0 && value2 == 0);
    phy.tx_frames.delete();
    run_enable = 1;
    mark = cycle;
    do begin
      reg_read(LOOP_STATUS, value);
    end while (value[0] && cycle < mark + 100);
    check("loopback abort: aborted and done, no pass, not busy within a few cycles",
          value == 32'h12 && cycle < mark + 20);
    wait_eth(20000);
    count = 0;
    value2 = 0;
    foreach (phy.tx_frames[i]) begin
      if (phy.tx_frames[i][12] == 8'h88 && phy.tx_frames[i][13] == 8'hB5) count++;
      else if (phy.tx_frames[i][12] == 8'h08 && phy.tx_frames[i][23] == 8'd17) value2++;
    end
    check("loopback abort: at most the frame in flight sent after the run start", count <= 1);
    check("loopback abort: datagrams flow again", value2 > 0);
    records_on = 0;
    run_enable = 0;

    // ---------------------------------------------------------------
    $display("test: eth reset");
    phy.send_frame(pause_body(PAUSE_MAC, 16'd1000));
    wait (dut.pause_active);
    rst_eth = 1;
    rst_rx  = 1;
    wait_eth(10);
    @(negedge clk_eth);
    rst_eth = 0;
    @(negedge rgmii_rxc);
    rst_rx = 0;
    wait_eth(2);
    check("eth reset: link_down set after the reset", link_down == 1);
    check("eth reset: pause cleared", dut.pause_active == 0);
    begin
      automatic logic match = 1;
      automatic logic [15:0] zero_offsets [] = '{RX_STATUS, RX_PAUSE, 16'h008, 16'h009, 16'h00A, 16'h00B,
          16'h00C, 16'h00D, 16'h00E, 16'h00F, 16'h010, SVC_STATUS, ARP_REPLIES, ECHO_REPLIES, SVC_DROPPED,
          LOOP_STATUS, LOOP_SENT, LOOP_RECEIVED, LOOP_FCS_ERRORS, LOOP_PAYLOAD, LOOP_MISSING};
      foreach (zero_offsets[i]) begin
        reg_read(zero_offsets[i], value);
        if (value != 0 && !(zero_offsets[i] == RX_STATUS && value[0] == 0)) begin
          match = 0;
          $display("  offset 0x%03h reads 0x%08h after the reset", zero_offsets[i], value);
        end
      end
      check("eth reset: every counter and result of window 10 cleared", match);
    end
    reg_read(LOOP_FRAMES, value);
    reg_read(LOOP_LENGTH, value2);
    reg_read(LOOP_SEED, results_status);
    check("eth reset: LOOP_FRAMES 1,000, LOOP_LENGTH 1,518 and LOOP_SEED 1 again",
          value == 1000 && value2 == 1518 && results_status == 1);
    wait_eth(3000);
    check("eth reset: link_down clear once the rx clock is seen", link_down == 0);

    check("register bus answered every access", bus_faults == 0);
    check("receive stream well formed throughout", stream_faults == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
