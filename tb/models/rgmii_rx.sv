// RGMII receiver and UDP checker
module rgmii_rx #(
  parameter logic [47:0] DST_MAC  = 48'h02_00_00_00_00_02,
  parameter logic [47:0] SRC_MAC  = 48'h02_00_00_00_00_01,
  parameter logic [31:0] SRC_IP   = 32'hC0A8_0A02,
  parameter logic [31:0] DST_IP   = 32'hC0A8_0A01,
  parameter logic [15:0] SRC_PORT = 16'd5043,
  parameter logic [15:0] DST_PORT = 16'd5044
) (
  input logic       rgmii_txc,
  input logic       rgmii_tx_ctl,
  input logic [3:0] rgmii_txd
);

  // UDP payloads of good frames, oldest first
  byte unsigned payload_bytes [$];
  int unsigned  payload_sizes [$];

  // ARP and ICMP frames of good FCS, destination address to the last byte
  // before the FCS
  byte unsigned service_bytes [$];
  int unsigned  service_sizes [$];
  int unsigned  frames_service;

  int unsigned frames_good;
  int unsigned frames_bad;
  int unsigned errors;
  int unsigned error_symbols;
  int unsigned gap_min;

  byte unsigned frame [$];
  logic [3:0]   low_nibble;
  logic         enable_rise;
  logic         in_frame;
  logic         frame_error;
  int unsigned  gap;

  initial begin
    frames_good = 0;
    frames_bad  = 0;
    frames_service = 0;
    errors        = 0;
    error_symbols = 0;
    gap_min       = 1000;
    in_frame      = 0;
    frame_error   = 0;
    gap         = 1000;
  end

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input byte unsigned data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB88320 : (next >> 1);
    return next;
  endfunction

  function automatic int unsigned word16(input int position);
    return {frame[position], frame[position + 1]};
  endfunction

  function automatic logic [31:0] word32(input int position);
    return {frame[position], frame[position + 1], frame[position + 2], frame[position + 3]};
  endfunction

  function automatic logic [47:0] word48(input int position);
    return {frame[position], frame[position + 1], frame[position + 2],
            frame[position + 3], frame[position + 4], frame[position + 5]};
  endfunction

  // Report a fault in a good-FCS frame
  function automatic void fault(input string text);
    $display("rgmii_rx: %s", text);
    errors++;
  endfunction

  // Check one frame from the first preamble byte to the last FCS byte
  function automatic void check_frame();
    int          length = frame.size();
    logic [31:0] crc = '1;
    logic [31:0] fcs;
    int          sum;
    int          ip_length;
    int          udp_length;

    // a cut or errored frame is counted and dropped, as a host would
    if (length < 8 + 64 || frame_error) begin
      frames_bad++;
      return;
    end
    for (int i = 8; i < length - 4; i++)
      crc = crc_update(crc, frame[i]);
    fcs = {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]};
    if (fcs != ~crc) begin
      frames_bad++;
      return;
    end
    frames_good++;

    for (int i = 0; i < 7; i++)
      if (frame[i] != 8'h55) fault($sformatf("preamble byte %0d is %02x", i, frame[i]));
    if (frame[7] != 8'hD5) fault($sformatf("SFD is %02x", frame[7]));

    // set replies aside for the case that asked for them
    if (word16(20) == 16'h0806 || (word16(20) == 16'h0800 && frame[31] == 8'd1)) begin
      frames_service++;
      for (int i = 8; i < length - 4; i++)
        service_bytes.push_back(frame[i]);
      service_sizes.push_back(length - 12);
      return;
    end

    // Ethernet II
    if (word48(8) != DST_MAC) fault("destination MAC");
    if (word48(14) != SRC_MAC) fault("source MAC");
    if (word16(20) != 16'h0800) fault("EtherType");

    // IPv4 header
    if (frame[22] != 8'h45 || frame[23] != 8'h00) fault("version, IHL or TOS");
    ip_length = word16(24);
    if (ip_length != length - 8 - 14 - 4) fault($sformatf("IPv4 length %0d for a %0d-byte frame", ip_length, length));
    if (word16(28) != 16'h4000) fault("flags and fragment offset, DF expected");
    if (frame[30] != 8'd64) fault("TTL");
    if (frame[31] != 8'd17) fault("protocol");
    if (word32(34) != SRC_IP) fault("source IP");
    if (word32(38) != DST_IP) fault("destination IP");
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += word16(22 + i);
    while (sum > 16'hFFFF)
      sum = (sum & 16'hFFFF) + (sum >> 16);
    if (sum != 16'hFFFF) fault($sformatf("IPv4 header checksum, sum %04x", sum));

    // UDP header
    if (word16(42) != SRC_PORT) fault("source port");
    if (word16(44) != DST_PORT) fault("destination port");
    udp_length = word16(46);
    if (udp_length != ip_length - 20) fault($sformatf("UDP length %0d, IPv4 length %0d", udp_length, ip_length));
    if (word16(48) != 16'h0000) fault("UDP checksum not 0");

    for (int i = 50; i < length - 4; i++)
      payload_bytes.push_back(frame[i]);
    payload_sizes.push_back(length - 4 - 50);
  endfunction

  // Rising edge: low nibble and TX_EN
  always @(posedge rgmii_txc) begin
    low_nibble  <= rgmii_txd;
    enable_rise <= rgmii_tx_ctl;
  end

  // Falling edge: high nibble and TX_EN xor TX_ER. A mismatch is an error
  // symbol, which spoils the frame it falls in.
  always @(negedge rgmii_txc) begin
    if (enable_rise != rgmii_tx_ctl) begin
      error_symbols++;
      frame_error = 1;
    end
    if (enable_rise) begin
      if (!in_frame && gap < gap_min)
        gap_min = gap;
      in_frame = 1;
      frame.push_back({rgmii_txd, low_nibble});
    end else begin
      if (in_frame) begin
        check_frame();
        frame.delete();
        gap = 0;
      end
      in_frame    = 0;
      frame_error = 0;
      gap++;
    end
  end

endmodule
