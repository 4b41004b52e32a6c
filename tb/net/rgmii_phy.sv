// RGMII PHY model
`timescale 1ns / 10fs
module rgmii_phy (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,

  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);

  // one rx cycle on the pins: the nibble and RX_CTL level of each edge
  typedef struct {
    logic [3:0] rise_data;
    logic [3:0] fall_data;
    logic       rise_ctl;
    logic       fall_ctl;
    logic       last;
  } slot_t;

  typedef byte unsigned bytes_t [$];

  // line settings, changed by the bench between frames
  real        half_period = 4.0;
  real        skew = 0.8;
  logic       slow = 0;
  logic       stopped = 0;
  logic [3:0] inband = 4'b1101;
  logic       loopback = 0;

  // loopback faults, applied to the frame whose number on the wire matches
  int         loop_count = 0;
  int         flip_frame = -1;
  int         flip_byte = 0;
  logic       flip_fix_fcs = 0;
  int         lose_frame = -1;

  slot_t      line [$];

  // frames seen on the transmit pins, from the first byte after the SFD
  bytes_t     tx_frames [$];
  longint     tx_start_times [$];
  int         tx_bad = 0;

  int unsigned rx_cycles = 0;
  realtime     last_byte_time = 0;

  initial begin
    rgmii_rxc    = 0;
    rgmii_rx_ctl = 0;
    rgmii_rxd    = 4'h0;
  end

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input byte unsigned data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB88320 : (next >> 1);
    return next;
  endfunction

  // FCS of a frame body, in wire order
  function automatic bytes_t fcs_of(input bytes_t body);
    logic [31:0] crc = '1;
    bytes_t      fcs;
    foreach (body[i]) crc = crc_update(crc, body[i]);
    crc = ~crc;
    fcs = {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
    return fcs;
  endfunction

  // Queue one byte cycle, or two nibble cycles at 10/100 Mb/s
  function automatic void put_byte(input byte unsigned data, input logic dv, input logic er, input logic last = 0);
    slot_t slot;
    slot.last = last;
    if (!slow) begin
      slot.rise_data = data[3:0];
      slot.fall_data = data[7:4];
      slot.rise_ctl  = dv;
      slot.fall_ctl  = dv ^ er;
      line.push_back(slot);
    end else begin
      slot.rise_ctl = dv;
      slot.fall_ctl = dv ^ er;
      slot.rise_data = data[3:0];
      slot.fall_data = data[3:0];
      line.push_back(slot);
      slot.rise_data = data[7:4];
      slot.fall_data = data[7:4];
      line.push_back(slot);
    end
  endfunction

  function automatic void put_idle(input int cycles);
    slot_t slot;
    slot.rise_data = inband;
    slot.fall_data = inband;
    slot.rise_ctl  = 0;
    slot.fall_ctl  = 0;
    slot.last      = 0;
    repeat (cycles) line.push_back(slot);
  endfunction

  // Queue preamble, SFD, the bytes given and a 12-byte gap. The bytes
  // include the FCS, so a bench can send a wrong one. er_at marks one byte
  // with RX_ER.
  function automatic void send_raw(input bytes_t frame, input int preamble = 7, input int er_at = -1);
    repeat (preamble) put_byte(8'h55, 1, 0);
    put_byte(8'hD5, 1, 0);
    foreach (frame[i]) put_byte(frame[i], 1, i == er_at, i == frame.size() - 1);
    put_idle(12);
  endfunction

  // Queue a frame body with its correct FCS
  function automatic void send_frame(input bytes_t body);
    bytes_t frame = body;
    bytes_t fcs = fcs_of(body);
    foreach (fcs[i]) frame.push_back(fcs[i]);
    send_raw(frame);
  endfunction

  function automatic int pending();
    return line.size();
  endfunction

  // Stop the clock after the current cycle and lose what the line still holds
  function automatic void stop_clock();
    stopped = 1;
    line.delete();
  endfunction

  // Drive the receive pins: data changes, and the clock edge follows by skew
  initial begin
    slot_t slot;
    forever begin
      if (stopped) begin
        rgmii_rx_ctl = 0;
        rgmii_rxd    = inband;
        #(half_period);
        continue;
      end
      if (line.size() != 0) begin
        slot = line.pop_front();
      end else begin
        slot.rise_data = inband;
        slot.fall_data = inband;
        slot.rise_ctl  = 0;
        slot.fall_ctl  = 0;
        slot.last      = 0;
      end
      rgmii_rx_ctl = slot.rise_ctl;
      rgmii_rxd    = slot.rise_data;
      #(skew);
      rgmii_rxc = 1;
      #(half_period - skew);
      rgmii_rx_ctl = slot.fall_ctl;
      rgmii_rxd    = slot.fall_data;
      #(skew);
      rgmii_rxc = 0;
      #(half_period - skew);
      rx_cycles++;
      if (slot.last) last_byte_time = $realtime;
    end
  end

  // Decode the transmit pins on both TXC edges
  logic [3:0] tx_low;
  logic       tx_enable;
  logic       tx_error_seen;
  logic       tx_in_frame = 0;
  bytes_t     tx_bytes;

  always @(posedge rgmii_txc) begin
    tx_low    <= rgmii_txd;
    tx_enable <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (tx_enable) begin
      if (!tx_in_frame) begin
        tx_in_frame = 1;
        tx_error_seen = 0;
        tx_bytes.delete();
        tx_start_times.push_back($time);
      end
      if (rgmii_tx_ctl != tx_enable) tx_error_seen = 1;
      tx_bytes.push_back({rgmii_txd, tx_low});
    end else if (tx_in_frame) begin
      tx_in_frame = 0;
      take_tx_frame(tx_bytes, tx_error_seen);
    end
  end

  // Strip preamble and SFD, keep the frame and loop it back if asked
  function automatic void take_tx_frame(input bytes_t raw, input logic error_seen);
    int     start = 0;
    bytes_t frame;
    while (start < raw.size() && raw[start] == 8'h55) start++;
    if (start != 7 || start >= raw.size() || raw[start] != 8'hD5 || error_seen) begin
      tx_bad++;
      return;
    end
    for (int i = start + 1; i < raw.size(); i++) frame.push_back(raw[i]);
    tx_frames.push_back(frame);
    if (loopback) loop_frame(frame);
  endfunction

  function automatic void loop_frame(input bytes_t frame);
    bytes_t body;
    bytes_t fcs;
    int     number = loop_count++;
    if (number == lose_frame) return;
    if (number == flip_frame) begin
      frame[flip_byte] ^= 8'h10;
      if (flip_fix_fcs) begin
        for (int i = 0; i < frame.size() - 4; i++) body.push_back(frame[i]);
        fcs = fcs_of(body);
        for (int i = 0; i < 4; i++) frame[frame.size() - 4 + i] = fcs[i];
      end
    end
    send_raw(frame);
  endfunction

endmodule
