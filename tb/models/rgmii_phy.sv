// RGMII PHY receive side
`timescale 1ps / 1ps
module rgmii_phy #(
  parameter real CLOCK_HALF_PS = 4000.0,
  // receive clock delay added by the PHY, a quarter period centres the data
  parameter int  CLOCK_DELAY_PS = 2000
) (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd
);

  // Clock offset in ppm of 125 MHz, set by the bench before the first frame
  real ppm = 0.0;

  // In-band status while idle: link up, 1000 Mb/s, full duplex
  logic [3:0] inband = 4'b1101;

  // Frames waiting, preamble to FCS, and the time each one ended at the pins
  byte unsigned stream [$];
  int           lengths [$];
  longint       end_ps [$];
  int           frames_queued = 0;
  int           frames_sent = 0;

  logic launch = 1'b0;

  // Launch clock and the forwarded clock, from one running sum of half periods
  initial begin
    real edge_ps;
    edge_ps = 0.0;
    forever begin
      edge_ps += CLOCK_HALF_PS / (1.0 + 1.0e-6 * ppm);
      #(edge_ps - $realtime);
      launch = !launch;
    end
  end

  initial begin
    real edge_ps;
    rgmii_rxc = 1'b0;
    edge_ps = real'(CLOCK_DELAY_PS);
    forever begin
      edge_ps += CLOCK_HALF_PS / (1.0 + 1.0e-6 * ppm);
      #(edge_ps - $realtime);
      rgmii_rxc = !rgmii_rxc;
    end
  end

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input byte unsigned data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB88320 : (next >> 1);
    return next;
  endfunction

  // Queue one frame from its destination address to its last data byte. The
  // model adds preamble, SFD and FCS, and with bad_fcs flips the last FCS bit.
  // Returns the frame's number for wait_sent.
  function automatic int queue_frame(input byte unsigned frame [$], input bit bad_fcs);
    logic [31:0] crc = '1;
    for (int i = 0; i < 7; i++) stream.push_back(8'h55);
    stream.push_back(8'hD5);
    foreach (frame[i]) begin
      stream.push_back(frame[i]);
      crc = crc_update(crc, frame[i]);
    end
    crc = ~crc;
    if (bad_fcs) crc[31] = !crc[31];
    for (int i = 0; i < 4; i++) stream.push_back(crc[8 * i +: 8]);
    lengths.push_back(8 + frame.size() + 4);
    frames_queued++;
    return frames_queued - 1;
  endfunction

  // Wait until a queued frame has left the pins and give the time of its last FCS byte
  task automatic wait_sent(input int number, output longint done_ps);
    while (frames_sent <= number) @(posedge launch);
    done_ps = end_ps[number];
  endtask

  // One byte per clock: low nibble and RX_DV from the rising edge, high
  // nibble and RX_DV xor RX_ER from the falling edge, at least 12 idle
  // bytes between frames
  int          left = 0;
  int          gap = 12;
  byte unsigned current;
  logic        sending = 1'b0;

  always @(posedge launch) begin
    if (left == 0 && gap >= 12 && lengths.size() > 0) left = lengths.pop_front();
    if (left > 0) begin
      current = stream.pop_front();
      sending = 1'b1;
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd = current[3:0];
      left--;
      gap = 0;
      if (left == 0) begin
        end_ps.push_back($time + longint'(2.0 * CLOCK_HALF_PS));
        frames_sent++;
      end
    end else begin
      sending = 1'b0;
      rgmii_rx_ctl = 1'b0;
      rgmii_rxd = inband;
      gap++;
    end
  end

  always @(negedge launch) rgmii_rxd = sending ? current[7:4] : inband;

endmodule
