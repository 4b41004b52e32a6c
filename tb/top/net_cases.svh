  // Network receive cases: PAUSE, ARP and echo
  // Included into tb_top after its own declarations, so it uses the bench's
  // register tasks, frame times and log directly.

  localparam logic [15:0] A_NET           = 16'hC000;
  localparam logic [15:0] A_RX_STATUS     = A_NET | 16'h000;
  localparam logic [15:0] A_RX_PAUSE      = A_NET | 16'h002;
  localparam logic [15:0] A_RX_GOOD       = A_NET | 16'h008;
  localparam logic [15:0] A_RX_FILTERED   = A_NET | 16'h009;
  localparam logic [15:0] A_RX_FCS        = A_NET | 16'h00A;
  localparam logic [15:0] A_RX_RUNTS      = A_NET | 16'h00B;
  localparam logic [15:0] A_RX_OVERSIZE   = A_NET | 16'h00C;
  localparam logic [15:0] A_RX_FRAMING    = A_NET | 16'h00D;
  localparam logic [15:0] A_RX_DROPS      = A_NET | 16'h00E;
  localparam logic [15:0] A_RX_PAUSES     = A_NET | 16'h00F;
  localparam logic [15:0] A_RX_PAUSED     = A_NET | 16'h010;
  localparam logic [15:0] A_SVC_STATUS    = A_NET | 16'h040;
  localparam logic [15:0] A_ARP_REPLIES   = A_NET | 16'h041;
  localparam logic [15:0] A_ECHO_REPLIES  = A_NET | 16'h042;
  localparam logic [15:0] A_SVC_DROPPED   = A_NET | 16'h043;

  localparam logic [47:0] PAUSE_MAC     = 48'h01_80_C2_00_00_01;
  localparam logic [47:0] BROADCAST_MAC = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [47:0] OTHER_MAC     = 48'h02_00_00_00_00_99;
  localparam logic [47:0] PEER_MAC      = 48'h02_00_00_00_00_77;
  localparam logic [31:0] PEER_IP       = 32'hC0A8_0A4D;
  localparam logic [31:0] OTHER_IP      = 32'hC0A8_0A63;

  localparam longint QUANTUM_PS    = 64'd512_000;
  localparam longint ETH_CYCLE_PS  = 64'd8_000;
  localparam longint REPLY_SPACING_PS = 64'd125_000_000;
  // the datagram in flight that a reply may wait for, 1,538 bytes at 8 ns
  localparam longint IN_FLIGHT_PS  = 64'd12_304_000;
  // A frame granted in the cycle in which the pause rises is still sent, so
  // the window in which nothing may start opens this much after the rise
  localparam longint GRANT_SLACK_PS = 64'd64_000;
  localparam int     ECHO_DATA_MAX = 1472;

  typedef byte unsigned frame_t [$];

  // Frame starts at the transmit pins
  longint tx_starts [$];
  longint tx_last_end_ps = 0;
  logic   tx_ctl_rise = 1'b0;

  always @(posedge rgmii_txc) begin
    if (rgmii_tx_ctl && !tx_ctl_rise) tx_starts.push_back($time);
    if (!rgmii_tx_ctl && tx_ctl_rise) tx_last_end_ps = $time;
    tx_ctl_rise <= rgmii_tx_ctl;
  end

  // PAUSE frames sent: quanta, end at the pins, and whether the image must honour it
  int     pause_quanta [$];
  longint pause_end_ps [$];
  bit     pause_honoured [$];
  int     pause_late = 0;

  // Frame builders
  function automatic void put_bytes(ref frame_t frame, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) frame.push_back(value[8 * i +: 8]);
  endfunction

  function automatic void pad_frame(ref frame_t frame);
    while (frame.size() < 60) frame.push_back(8'h00);
  endfunction

  function automatic frame_t pause_frame(input logic [47:0] destination, input int quanta);
    frame_t frame;
    put_bytes(frame, destination, 6);
    put_bytes(frame, DST_MAC, 6);
    put_bytes(frame, 16'h8808, 2);
    put_bytes(frame, 16'h0001, 2);
    put_bytes(frame, 16'(quanta), 2);
    pad_frame(frame);
    return frame;
  endfunction

  function automatic frame_t arp_request(input logic [47:0] sender_mac, input logic [31:0] sender_ip,
                                         input logic [31:0] target_ip);
    frame_t frame;
    put_bytes(frame, BROADCAST_MAC, 6);
    put_bytes(frame, sender_mac, 6);
    put_bytes(frame, 16'h0806, 2);
    put_bytes(frame, 64'h0001_0800_0604_0001, 8);
    put_bytes(frame, sender_mac, 6);
    put_bytes(frame, sender_ip, 4);
    put_bytes(frame, 48'h0, 6);
    put_bytes(frame, target_ip, 4);
    pad_frame(frame);
    return frame;
  endfunction

  function automatic frame_t arp_reply(input logic [47:0] peer_mac, input logic [31:0] peer_ip);
    frame_t frame;
    put_bytes(frame, peer_mac, 6);
    put_bytes(frame, SRC_MAC, 6);
    put_bytes(frame, 16'h0806, 2);
    put_bytes(frame, 64'h0001_0800_0604_0002, 8);
    put_bytes(frame, SRC_MAC, 6);
    put_bytes(frame, SRC_IP, 4);
    put_bytes(frame, peer_mac, 6);
    put_bytes(frame, peer_ip, 4);
    pad_frame(frame);
    return frame;
  endfunction

  // one's complement sum of 16-bit words from a byte offset
  function automatic logic [15:0] ones_sum(input frame_t frame, input int first, input int count);
    int unsigned sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {frame[first + i], (i + 1 < count) ? frame[first + i + 1] : 8'h00};
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return 16'(sum);
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum = 17'(a) + 17'(b);
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // Echo request with data_bytes of ICMP data drawn from seed. options adds a
  // four-byte IP option, bad_icmp spoils the ICMP checksum.
  function automatic frame_t echo_request(input logic [47:0] peer_mac, input logic [31:0] peer_ip,
                                          input int data_bytes, input int seed, input bit options = 1'b0,
                                          input bit bad_icmp = 1'b0);
    frame_t frame;
    int     header, total, icmp;
    int     state;
    header = options ? 24 : 20;
    total  = header + 8 + data_bytes;
    put_bytes(frame, SRC_MAC, 6);
    put_bytes(frame, peer_mac, 6);
    put_bytes(frame, 16'h0800, 2);
    frame.push_back(options ? 8'h46 : 8'h45);
    frame.push_back(8'h00);
    put_bytes(frame, 16'(total), 2);
    put_bytes(frame, 16'(seed * 7 + 3), 2);
    put_bytes(frame, 16'h0000, 2);
    frame.push_back(8'd64);
    frame.push_back(8'd1);
    put_bytes(frame, 16'h0000, 2);
    put_bytes(frame, peer_ip, 4);
    put_bytes(frame, SRC_IP, 4);
    if (options) put_bytes(frame, 32'h0101_0101, 4);
    {frame[24], frame[25]} = ~ones_sum(frame, 14, header);

    // ICMP type 8, identifier, sequence and data
    icmp = 14 + header;
    put_bytes(frame, 32'h0800_0000, 4);
    put_bytes(frame, 16'(16'hBE00 + seed), 2);
    put_bytes(frame, 16'(seed), 2);
    state = seed * 1103515245 + 12345;
    for (int i = 0; i < data_bytes; i++) begin
      state = state * 1103515245 + 12345;
      frame.push_back(8'(state >> 16));
    end
    {frame[icmp + 2], frame[icmp + 3]} = ~ones_sum(frame, icmp, 8 + data_bytes);
    if (bad_icmp) frame[icmp + 3] = frame[icmp + 3] ^ 8'h01;
    pad_frame(frame);
    return frame;
  endfunction

  // The reply the image must send to an echo request of 20 header bytes
  function automatic frame_t echo_reply(input frame_t request);
    frame_t      frame;
    int          total;
    logic [15:0] checksum;
    total = {request[16], request[17]};
    for (int i = 0; i < 14 + total; i++) frame.push_back(request[i]);
    for (int i = 0; i < 6; i++) begin
      frame[i]     = request[6 + i];
      frame[6 + i] = request[i];
    end
    {frame[20], frame[21]} = 16'h0000;
    frame[22] = 8'd64;
    {frame[24], frame[25]} = 16'h0000;
    for (int i = 0; i < 4; i++) begin
      frame[26 + i] = request[30 + i];
      frame[30 + i] = request[26 + i];
    end
    {frame[24], frame[25]} = ~ones_sum(frame, 14, 20);

    // ICMP type 0 with the checksum updated for the type word (RFC 1624, eqn. 3)
    frame[34] = 8'h00;
    checksum = ~ones_add(ones_add(~{request[36], request[37]}, ~16'h0800), 16'h0000);
    {frame[36], frame[37]} = checksum;
    pad_frame(frame);
    return frame;
  endfunction

  // Send one frame through the PHY model and wait until it has left the pins
  task automatic phy_send(input frame_t frame, input bit bad_fcs, output longint done_ps);
    int number;
    number = phy.queue_frame(frame, bad_fcs);
    phy.wait_sent(number, done_ps);
  endtask

  // Send a PAUSE frame and note what the image must do with it
  task automatic send_pause(input logic [47:0] destination, input int quanta, input bit bad_fcs, input bit honoured);
    longint done_ps;
    phy_send(pause_frame(destination, quanta), bad_fcs, done_ps);
    pause_quanta.push_back(quanta);
    pause_end_ps.push_back(done_ps);
    pause_honoured.push_back(honoured);
    $fdisplay(log_fd, "M pause %0d %0d %0d %0d", quanta, honoured, done_ps, done_ps + QUANTUM_PS * longint'(quanta));
`ifndef NETLIST
    // pause_active must be up one quantum after the last FCS byte
    if (honoured && quanta > 1)
      fork
        begin
          #(done_ps + QUANTUM_PS + ETH_CYCLE_PS - $time);
          if (!dut.network.pause_active) begin
            pause_late++;
            $display("[%0d ns] pause_active low one quantum after a PAUSE of %0d quanta", now_ns(), quanta);
          end
        end
      join_none
`endif
  endtask

  // When a pause ends with a datagram waiting and the link idle, a frame
  // must start at once
`ifndef NETLIST
  int     resumes = 0;
  int     resumes_late = 0;
  longint resume_worst_ps = 0;
  longint resume_from_ps = -1;
  int     resume_index = 0;
  logic   pause_seen = 1'b0;

  always @(posedge dut.clk_eth) begin
    if (resume_from_ps >= 0 && tx_starts.size() > resume_index) begin
      resumes++;
      if (tx_starts[resume_index] - resume_from_ps > resume_worst_ps)
        resume_worst_ps = tx_starts[resume_index] - resume_from_ps;
      resume_from_ps = -1;
    end else if (resume_from_ps >= 0 && $time - resume_from_ps > 400_000) begin
      resumes++;
      resumes_late++;
      $display("[%0d ns] no frame within 400 ns of the end of a pause with a datagram waiting", now_ns());
      resume_from_ps = -1;
    end
    if (pause_seen && !dut.network.pause_active && dut.network.eth.frame_valid && !rgmii_tx_ctl &&
        $time - tx_last_end_ps > 200_000 && resume_from_ps < 0) begin
      resume_from_ps = $time;
      resume_index = tx_starts.size();
    end
    pause_seen <= dut.network.pause_active;
  end
`endif

  // Frame starts inside (from, to)
  function automatic int starts_within(input longint from, input longint to);
    int count = 0;
    foreach (tx_starts[i]) if (tx_starts[i] > from && tx_starts[i] < to) count++;
    return count;
  endfunction

  longint paused_expected_cycles = 0;

  // Nothing may start from one quantum after an honoured PAUSE until one
  // quantum before it expires or the next honoured PAUSE arrives. An ignored
  // one must not stop the link, so a frame must start within 100 us.
  task automatic check_pause_windows();
    int     stopped = 0, broken = 0, running = 0, idle = 0;
    longint expected_ps = 0;
    for (int i = 0; i < pause_quanta.size(); i++) begin
      longint from, to, next;
      next = -1;
      for (int j = i + 1; j < pause_quanta.size() && next < 0; j++)
        if (pause_honoured[j]) next = pause_end_ps[j];
      if (pause_honoured[i]) begin
        from = pause_end_ps[i] + QUANTUM_PS + GRANT_SLACK_PS;
        to   = pause_end_ps[i] + QUANTUM_PS * longint'(pause_quanta[i] - 1);
        if (next >= 0 && next < to) to = next;
        if (to > from) begin
          stopped++;
          if (starts_within(from, to) > 0) begin
            broken++;
            if (broken < 4)
              $display("[%0d ns] %0d frames started between %0d and %0d ns, inside a PAUSE of %0d quanta",
                       now_ns(), starts_within(from, to), from / 1000, to / 1000, pause_quanta[i]);
          end
        end
        expected_ps += (next >= 0 && next - pause_end_ps[i] < QUANTUM_PS * longint'(pause_quanta[i]))
                       ? next - pause_end_ps[i] : QUANTUM_PS * longint'(pause_quanta[i]);
      end else begin
        if (starts_within(pause_end_ps[i] + QUANTUM_PS, pause_end_ps[i] + 64'd100_000_000) > 0) running++;
        else idle++;
      end
    end
    if (stopped > 0)
      check(broken == 0, $sformatf("pause: no frame started inside %0d honoured pauses (%0d did)", stopped, broken));
    if (pause_quanta.size() > stopped)
      check(idle == 0, $sformatf("pause: link ran on after %0d ignored PAUSE frames, %0d stopped it", running, idle));
    paused_expected_cycles = expected_ps / ETH_CYCLE_PS;
  endtask

  // Read the receive counters and compare them with what the case sent
  task automatic check_receive_counters(input int good, input int filtered, input int fcs, input int pauses,
                                        input int last_quanta);
    logic [31:0] status, value, pause_reg, good_reg, filtered_reg, fcs_reg, runts, oversize, framing, drops;
    logic [31:0] pause_frames, paused;
    longint      slack;
    int          honoured;

    reg_read(A_RX_STATUS, status);
    reg_read(A_RX_PAUSE, pause_reg);
    reg_read(A_RX_GOOD, good_reg);
    reg_read(A_RX_FILTERED, filtered_reg);
    reg_read(A_RX_FCS, fcs_reg);
    reg_read(A_RX_RUNTS, runts);
    reg_read(A_RX_OVERSIZE, oversize);
    reg_read(A_RX_FRAMING, framing);
    reg_read(A_RX_DROPS, drops);
    reg_read(A_RX_PAUSES, pause_frames);
    reg_read(A_RX_PAUSED, paused);
    $display("[%0d ns] receive: status %02h, pause %08h, %0d good, %0d filtered, %0d FCS errors, %0d runts, %0d oversize, %0d frame errors, %0d drops, %0d PAUSE frames, %0d paused cycles",
             now_ns(), status[7:0], pause_reg, good_reg, filtered_reg, fcs_reg, runts, oversize, framing, drops,
             pause_frames, paused);
    $fdisplay(log_fd, "M rx_counters %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", good_reg, filtered_reg, fcs_reg,
              runts, oversize, framing, drops, pause_frames, paused, $time);
    check(status[5:1] == 5'b11011 && !status[0],
          $sformatf("receive: RX_STATUS %02h shows the clock running, link up at 1000 Mb/s full duplex, no pause",
                    status[7:0]));
    check(good_reg == 32'(good) && filtered_reg == 32'(filtered) && fcs_reg == 32'(fcs) && runts == 0 &&
          oversize == 0 && framing == 0 && drops == 0,
          $sformatf("receive: %0d good, %0d filtered, %0d FCS errors counted, %0d, %0d and %0d sent, no other class",
                    good_reg, filtered_reg, fcs_reg, good, filtered, fcs));
    check(pause_frames == 32'(pauses) && pause_reg[15:0] == 16'(last_quanta) && pause_reg[31:16] == 0,
          $sformatf("receive: %0d PAUSE frames counted, last pause time %0d, timer %0d; %0d honoured, last %0d sent",
                    pause_frames, pause_reg[15:0], pause_reg[31:16], pauses, last_quanta));

    // The load of each pause may fall anywhere in its first quantum and the
    // timer counts whole quanta, so each pause may be off by one quantum
    honoured = 0;
    foreach (pause_honoured[i]) honoured += pause_honoured[i];
    slack = 64 * longint'(honoured) + 8;
    check(longint'(paused) >= paused_expected_cycles - slack && longint'(paused) <= paused_expected_cycles + slack,
          $sformatf("receive: %0d paused eth cycles counted, %0d expected within %0d", paused,
                    paused_expected_cycles, slack));
  endtask

  // Repeated short pauses from frame first to frame last, one every 100 us.
  // Every fifth is cut short by a pause of 0 and every seventh is loaded
  // again before it ends.
  task automatic short_pauses(input int first, input int last);
    int     quanta, count;
    longint next_ps;
    count = 0;
    #(frame_time(first) - $time);
    next_ps = $time;
    while ($time < frame_time(last)) begin
      quanta = 10 + (count * 37) % 81;
      send_pause(count % 2 ? SRC_MAC : PAUSE_MAC, quanta, 1'b0, 1'b1);
      if (count % 5 == 4) begin
        #(8_000_000);
        send_pause(PAUSE_MAC, 0, 1'b0, 1'b1);
      end else if (count % 7 == 6) begin
        #(15_000_000);
        send_pause(PAUSE_MAC, quanta, 1'b0, 1'b1);
      end
      count++;
      next_ps += 64'd100_000_000;
      if (next_ps > $time) #(next_ps - $time);
    end
    $display("[%0d ns] %0d short pauses sent, %0d PAUSE frames in all", now_ns(), count, pause_quanta.size());
  endtask

  // Echo and ARP requests, with the replies the image owes
  frame_t expected_replies [$];
  longint request_end_ps [$];
  int     arp_owed = 0, echo_owed = 0, drops_owed = 0, requests_sent = 0;

  task automatic request(input frame_t frame, input bit answered, input bit dropped);
    longint done_ps;
    phy_send(frame, 1'b0, done_ps);
    requests_sent++;
    if (answered) begin
      expected_replies.push_back(frame[12] == 8'h08 && frame[13] == 8'h06
                                 ? arp_reply({frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]},
                                             {frame[28], frame[29], frame[30], frame[31]})
                                 : echo_reply(frame));
      request_end_ps.push_back(done_ps);
      if (frame[13] == 8'h06) arp_owed++;
      else echo_owed++;
    end
    if (dropped) drops_owed++;
  endtask

  task automatic send_requests(input int first, input int last);
    int     count;
    longint next_ps;
    frame_t held;

    #(frame_time(first) - $time);

    // each rule once, 300 us apart so that no reply is still held
    request(arp_request(DST_MAC, DST_IP, SRC_IP), 1'b1, 1'b0);
    #(300_000_000);
    request(echo_request(DST_MAC, DST_IP, 56, 1), 1'b1, 1'b0);
    #(300_000_000);
    request(echo_request(DST_MAC, DST_IP, 0, 2), 1'b1, 1'b0);
    #(300_000_000);
    request(echo_request(PEER_MAC, PEER_IP, ECHO_DATA_MAX, 3), 1'b1, 1'b0);
    #(300_000_000);
    request(arp_request(PEER_MAC, PEER_IP, OTHER_IP), 1'b0, 1'b0);
    #(300_000_000);
    request(arp_request(PEER_MAC, PEER_IP, SRC_IP), 1'b1, 1'b0);
    #(300_000_000);
    request(echo_request(DST_MAC, DST_IP, ECHO_DATA_MAX + 1, 4), 1'b0, 1'b1);
    #(300_000_000);
    request(echo_request(DST_MAC, DST_IP, 40, 5, 1'b1), 1'b0, 1'b1);
    #(300_000_000);
    request(echo_request(DST_MAC, DST_IP, 40, 6, 1'b0, 1'b1), 1'b0, 1'b1);
    #(300_000_000);

    // A second echo right behind the first finds its reply held and is
    // dropped. An ARP request and an echo together are both answered.
    request(echo_request(DST_MAC, DST_IP, 1000, 7), 1'b1, 1'b0);
    request(echo_request(PEER_MAC, PEER_IP, 18, 8), 1'b0, 1'b1);
    #(300_000_000);
    request(arp_request(DST_MAC, DST_IP, SRC_IP), 1'b1, 1'b0);
    request(echo_request(DST_MAC, DST_IP, 200, 9), 1'b1, 1'b0);
    #(300_000_000);

    // then a mix every 200 us until frame last
    count = 10;
    next_ps = $time;
    while ($time < frame_time(last)) begin
      if (count % 4 == 0) request(arp_request(count % 3 ? DST_MAC : PEER_MAC, count % 3 ? DST_IP : PEER_IP, SRC_IP),
                                  1'b1, 1'b0);
      else request(echo_request(count % 3 ? DST_MAC : PEER_MAC, count % 3 ? DST_IP : PEER_IP,
                                (count * 397) % (ECHO_DATA_MAX + 1), count), 1'b1, 1'b0);
      count++;
      next_ps += 64'd200_000_000;
      if (next_ps > $time) #(next_ps - $time);
    end
    $display("[%0d ns] %0d requests sent, %0d ARP and %0d echo replies owed, %0d drops", now_ns(), requests_sent,
             arp_owed, echo_owed, drops_owed);
  endtask

  // Compare each reply with the one owed, byte for byte, in order. A reply
  // may start no sooner than 125 us after the previous one and no later than
  // the datagram in flight after its request, or after the spacing allows.
  int     replies_right = 0, replies_wrong = 0, replies_early = 0, replies_slow = 0;
  longint reply_previous_ps = -1;
  longint reply_wait_worst_ps = 0;

  task automatic check_replies();
    forever begin
      int     size;
      longint end_ps, start_ps, due_ps;
      frame_t got, want;
      bit     same;
      // the host model takes a frame as its last nibble leaves the pins
      wait (host.service_sizes.size() > 0);
      size = host.service_sizes.pop_front();
      end_ps = $time;
      for (int i = 0; i < size; i++) got.push_back(host.service_bytes.pop_front());
      start_ps = end_ps - longint'(size + 12) * ETH_CYCLE_PS;
      if (expected_replies.size() == 0) begin
        replies_wrong++;
        $display("[%0d ns] reply of %0d bytes that no request asked for", now_ns(), size);
        continue;
      end
      want = expected_replies.pop_front();
      due_ps = request_end_ps.pop_front();
      same = want.size() == got.size();
      for (int i = 0; i < want.size() && same; i++) same = want[i] == got[i];
      if (same) replies_right++;
      else begin
        replies_wrong++;
        if (replies_wrong < 4) begin
          $display("[%0d ns] reply of %0d bytes differs from the %0d owed", now_ns(), got.size(), want.size());
          for (int i = 0; i < want.size() && i < got.size(); i++)
            if (want[i] != got[i]) begin
              $display("  first difference at byte %0d: %02h, %02h owed", i, got[i], want[i]);
              break;
            end
        end
      end
      if (reply_previous_ps >= 0 && start_ps - reply_previous_ps < REPLY_SPACING_PS - longint'(16_000)) replies_early++;
      if (reply_previous_ps >= 0 && reply_previous_ps + REPLY_SPACING_PS > due_ps)
        due_ps = reply_previous_ps + REPLY_SPACING_PS;
      if (start_ps - due_ps > reply_wait_worst_ps) reply_wait_worst_ps = start_ps - due_ps;
      if (start_ps - due_ps > IN_FLIGHT_PS + longint'(1_000_000)) replies_slow++;
      reply_previous_ps = start_ps;
      $fdisplay(log_fd, "M reply %0d %0d %0d", size, same, end_ps);
    end
  endtask

  task automatic check_service_counters();
    logic [31:0] status, arp, echo, dropped;
    reg_read(A_SVC_STATUS, status);
    reg_read(A_ARP_REPLIES, arp);
    reg_read(A_ECHO_REPLIES, echo);
    reg_read(A_SVC_DROPPED, dropped);
    check(replies_right == arp_owed + echo_owed && replies_wrong == 0 && expected_replies.size() == 0,
          $sformatf("replies: %0d byte for byte as owed, %0d wrong, %0d never came, %0d owed", replies_right,
                    replies_wrong, expected_replies.size(), arp_owed + echo_owed));
    check(replies_early == 0 && replies_slow == 0,
          $sformatf("replies: %0d started within 125 us of the one before, %0d waited longer than the datagram in flight (worst %0d ns)",
                    replies_early, replies_slow, reply_wait_worst_ps / 1000));
    check(arp == 32'(arp_owed) && echo == 32'(echo_owed) && dropped == 32'(drops_owed) && status[1:0] == 2'b00,
          $sformatf("replies: registers count %0d ARP, %0d echo, %0d dropped, %0d, %0d and %0d expected, status %02h",
                    arp, echo, dropped, arp_owed, echo_owed, drops_owed, status[7:0]));
  endtask

  // Start the network actions of a case once the run has started
  task automatic net_case_start();
    logic [31:0] status;

    phy.ppm = real'(plusarg("phy_ppm", 0));
    if (case_name != "pause_short" && case_name != "pause_max" && case_name != "pause_ignored" &&
        case_name != "arp_echo")
      return;
    reg_read(A_RX_STATUS, status);
    check(status[5:1] == 5'b11011, $sformatf("receive: RX_STATUS %02h before the first frame, link up at 1000 Mb/s",
                                             status[7:0]));
    fork
      case (case_name)
        "pause_short": short_pauses(plusarg("pause_first", 100), plusarg("pause_last", 300));
        "pause_max": begin
          #(frame_time(plusarg("pause_frame", 100)) - $time);
          send_pause(PAUSE_MAC, 65535, 1'b0, 1'b1);
          $display("[%0d ns] PAUSE of 65,535 quanta sent", now_ns());
        end
        "pause_ignored": begin
          #(frame_time(plusarg("pause_frame", 129)) - $time);
          send_pause(PAUSE_MAC, 65535, 1'b1, 1'b0);
          #(80_000_000);
          send_pause(OTHER_MAC, 65535, 1'b0, 1'b0);
          #(80_000_000);
          send_pause(BROADCAST_MAC, 65535, 1'b0, 1'b0);
          #(80_000_000);
          reg_read(A_RX_STATUS, status);
          check(!status[0], $sformatf("pause: RX_STATUS %02h shows no pause after the ignored frames", status[7:0]));

          // the same frames with a good FCS and an accepted address stop the link
          #(frame_time(plusarg("pause_frame", 129) + 60) - $time);
          send_pause(PAUSE_MAC, 20, 1'b0, 1'b1);
          #(80_000_000);
          send_pause(SRC_MAC, 10, 1'b0, 1'b1);
        end
        "arp_echo": begin
          fork
            check_replies();
          join_none
          send_requests(plusarg("requests_first", 20), plusarg("requests_last", 300));
        end
        default: ;
      endcase
    join_none
  endtask

  // Checks at the end of the run
  task automatic net_case_report();
    int          honoured, last;
    logic [31:0] value;
    if (case_name != "pause_short" && case_name != "pause_max" && case_name != "pause_ignored" &&
        case_name != "arp_echo" && case_name != "link_overload")
      return;
    reg_read(A_CORNER | 16'h0008, value);
    $fdisplay(log_fd, "M abandoned %0d %0d", value, $time);
    if (case_name == "link_overload") return;
    honoured = 0;
    last = 0;
    foreach (pause_honoured[i]) if (pause_honoured[i]) begin
      honoured++;
      last = pause_quanta[i];
    end
    check_pause_windows();
`ifndef NETLIST
    if (honoured > 0) begin
      check(pause_late == 0, $sformatf("pause: pause_active up within one quantum of %0d PAUSE frames, %0d late",
                                       honoured, pause_late));
      check(resumes > 0 && resumes_late == 0,
            $sformatf("pause: %0d pause ends with a datagram waiting, %0d without a frame within 400 ns, worst %0d ns",
                      resumes, resumes_late, resume_worst_ps / 1000));
    end
`endif
    case (case_name)
      "pause_ignored": check_receive_counters(honoured, 2, 1, honoured, last);
      "arp_echo": begin
        check_receive_counters(requests_sent, 0, 0, 0, 0);
        check_service_counters();
      end
      default: check_receive_counters(honoured, 0, 0, honoured, last);
    endcase
  endtask
