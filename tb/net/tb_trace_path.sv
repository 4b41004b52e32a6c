// Trace path testbench
`timescale 1ns / 1ps
module tb_trace_path;

  localparam logic [47:0] SRC_MAC  = 48'h02_50_43_00_00_01;
  localparam logic [47:0] DST_MAC  = 48'h02_50_43_00_00_02;
  localparam logic [31:0] SRC_IP   = 32'hC0A8_0A02;
  localparam logic [31:0] DST_IP   = 32'hC0A8_0A01;
  localparam logic [15:0] SRC_PORT = 16'd20547;
  localparam logic [15:0] DST_PORT = 16'd20548;

  // The top-level bench's frame and selection
  localparam int WELLS        = 384;
  localparam int FRAME_CYCLES = 1200;
  localparam int LIST_SIZE    = 8;
  localparam int LIST [LIST_SIZE] = '{0, 5, 31, 32, 100, 191, 192, 383};

  // ---------------------------------------------------------------
  // Clocks, resets and the design
  // ---------------------------------------------------------------

  logic sclk = 0;
  logic clk_eth = 0;
  logic clk_eth90 = 0;
  logic clk_ctrl = 0;

  always #3.333 sclk = ~sclk;
  always #4 clk_eth = ~clk_eth;
  initial begin
    #2;
    forever #4 clk_eth90 = ~clk_eth90;
  end
  always #10 clk_ctrl = ~clk_ctrl;

  logic sensor_arst_n = 0;
  logic eth_arst_n = 0;
  logic rst_ctrl = 1;
  logic eth_hold = 1;
  logic sensor_rst_n, eth_rst_n;

  reset_sync sensor_reset (.clk(sclk), .arst_n(sensor_arst_n), .rst_n(sensor_rst_n));
  reset_sync eth_reset (.clk(clk_eth), .arst_n(eth_arst_n), .rst_n(eth_rst_n));

  logic        tap_valid = 0;
  logic [17:0] tap_well = '0;
  logic        tap_frame_start = 0;
  logic [23:0] tap_raw = '0;
  logic        lb_req = 0;
  logic        lb_we = 0;
  logic [15:0] lb_addr = '0;
  logic [31:0] lb_wdata = '0;
  logic        lb_ack;
  logic [31:0] lb_rdata;

  logic        trace_valid, trace_ready, trace_first, trace_last;
  logic        trace_wr_open, trace_rd_open;
  logic [31:0] trace_data;

  trace_capture capture (
    .clk(sclk), .rst(!sensor_rst_n),
    .tap_valid, .tap_well, .tap_frame_start, .tap_raw,
    .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata,
    .out_valid(trace_valid), .out_ready(trace_ready), .out_data(trace_data),
    .out_first(trace_first), .out_last(trace_last), .out_open(trace_wr_open)
  );

  // Trace crossing with the parameters of the image
  logic        eth_trace_valid, eth_trace_ready;
  logic [33:0] eth_trace_word;

  async_fifo #(.WIDTH(34), .DEPTH(1024), .WRITE_SLICE(1'b1), .READ_REG(1'b1)) trace_fifo (
    .wr_clk(sclk), .wr_rst_n(sensor_rst_n), .wr_hold(eth_hold),
    .wr_valid(trace_valid), .wr_ready(trace_ready), .wr_data({trace_first, trace_last, trace_data}),
    .wr_open(trace_wr_open),
    .rd_clk(clk_eth), .rd_rst_n(eth_rst_n), .rd_hold(1'b0),
    .rd_valid(eth_trace_valid), .rd_ready(eth_trace_ready), .rd_data(eth_trace_word),
    .rd_open(trace_rd_open)
  );

  logic [1:0]  rec_ready;
  logic        status_ready;
  logic [31:0] sequence_number;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        net_lb_ack, phy_mdc, phy_mdio_o, phy_mdio_oe, phy_rst_n;
  logic [31:0] net_lb_rdata;

  net_top network (
    .clk_eth, .clk_eth90, .rst_eth(!eth_rst_n),
    .rec_valid(2'b00), .rec_ready, .rec_data('0), .rec_lost(2'b00),
    .trace_valid(eth_trace_valid), .trace_ready(eth_trace_ready), .trace_data(eth_trace_word[31:0]),
    .trace_first(eth_trace_word[33]), .trace_last(eth_trace_word[32]),
    .status_valid(1'b0), .status_ready, .status_data('0), .status_first(1'b0), .status_last(1'b0),
    .cfg_enable(1'b1),
    .cfg_src_mac(SRC_MAC), .cfg_dst_mac(DST_MAC), .cfg_src_ip(SRC_IP), .cfg_dst_ip(DST_IP),
    .cfg_src_port(SRC_PORT), .cfg_dst_port(DST_PORT), .cfg_flush_us(16'd100),
    .sequence_number, .run_enable(1'b0),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .clk_ctrl, .rst_ctrl,
    .eth_lb_req(1'b0), .eth_lb_we(1'b0), .eth_lb_addr('0), .eth_lb_wdata('0), .eth_lb_ack(), .eth_lb_rdata(),
    .rx_hold(1'b0), .rx_open(), .eth_hold(1'b0), .eth_open(),
    .clk_rx(1'b0), .rst_rx(1'b1), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0), .rx_activity(),
    .lb_req(1'b0), .lb_we(1'b0), .lb_addr('0), .lb_wdata('0), .lb_ack(net_lb_ack), .lb_rdata(net_lb_rdata),
    .phy_mdc, .phy_mdio_o, .phy_mdio_oe, .phy_mdio_i(1'b1), .phy_rst_n
  );

  rgmii_rx #(
    .DST_MAC (DST_MAC), .SRC_MAC (SRC_MAC), .SRC_IP (SRC_IP), .DST_IP (DST_IP),
    .SRC_PORT (SRC_PORT), .DST_PORT (DST_PORT)
  ) rx (
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  int mismatches = 0;

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("ok: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  function automatic void mismatch(input string text);
    if (mismatches < 20)
      $display("  mismatch at %0t: %s", $time, text);
    mismatches++;
  endfunction

  function automatic logic [23:0] raw_value(input int frame, input int well);
    return 24'((frame * 7919 + well * 104729 + 12345) & 24'hFFFFFF);
  endfunction

  // Each datagram must hold the whole selection of one frame, or carry
  // flag bit 2 with a run of entries in list order. A run that starts past
  // entry 0 belongs to a frame cut by an eth reset and must carry bit 0 too.
  int datagrams = 0;
  int whole = 0;
  int flagged = 0;
  int resumed = 0;
  int last_frame = -1;
  int whole_after_reset = 0;
  logic eth_was_reset = 0;

  function automatic int take(input int bytes);
    int value = 0;
    repeat (bytes) value = (value << 8) | int'(rx.payload_bytes.pop_front());
    return value;
  endfunction

  function automatic void check_datagrams();
    while (rx.payload_sizes.size() != 0) begin
      int size = rx.payload_sizes.pop_front();
      int kind, frame, count, part, flags, stimulus, first_entry;
      logic [23:0] samples [LIST_SIZE];
      void'(take(3));
      kind = take(1);
      void'(take(4));
      frame = take(4);
      count = take(2);
      part = take(1);
      flags = take(1);
      datagrams++;
      if (kind != 2 || part != 0 || size != 16 + 3 * count || count == 0 || count > LIST_SIZE) begin
        mismatch($sformatf("datagram type %0d part %0d, %0d items in %0d bytes", kind, part, count, size));
        repeat (size - 16) void'(rx.payload_bytes.pop_front());
        continue;
      end

      // The capture numbers frames from 0 at its reset, as the stimulus does
      stimulus = frame;
      for (int i = 0; i < count; i++) samples[i] = 24'(take(3));

      // Find the entry of the first sample
      first_entry = 0;
      for (int k = LIST_SIZE - count; k > 0; k--)
        if (samples[0] == raw_value(stimulus, LIST[k])) first_entry = k;

      for (int i = 0; i < count; i++)
        if (samples[i] != raw_value(stimulus, LIST[first_entry + i]))
          mismatch($sformatf("frame %0d sample %0d is %06x, expected well %0d (%06x)", frame, i, samples[i],
                             LIST[first_entry + i], raw_value(stimulus, LIST[first_entry + i])));
      if (count == LIST_SIZE && flags == 0) begin
        whole++;
        if (eth_was_reset) whole_after_reset++;
      end else if (count < LIST_SIZE && flags[2] && (first_entry == 0 || flags[0])) begin
        flagged++;
        if (first_entry != 0) resumed++;
      end else begin
        mismatch($sformatf("frame %0d: %0d of %0d samples, flags %02x", frame, count, LIST_SIZE, flags));
      end
      if (frame <= last_frame) mismatch($sformatf("frame %0d after frame %0d", frame, last_frame));
      last_frame = frame;
    end
  endfunction

  always @(posedge clk_eth) check_datagrams();

  // No word may enter the crossing while its eth side is held closed or in reset
  logic write_closed = 0;
  int   closed_writes = 0;

  always @(posedge sclk)
    if (trace_valid && trace_ready && (write_closed || !eth_rst_n)) closed_writes++;

  // ---------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------

  int frames_sent = 0;
  logic tap_on = 0;

  // One well per sensor cycle from well 0, then blanking to the frame period
  always begin
    @(posedge sclk);
    if (tap_on) begin
      for (int well = 0; well < FRAME_CYCLES; well++) begin
        tap_valid       <= well < WELLS;
        tap_well        <= 18'(well);
        tap_frame_start <= well == 0;
        tap_raw         <= raw_value(frames_sent, well);
        @(posedge sclk);
      end
      frames_sent++;
    end
    tap_valid       <= 0;
    tap_frame_start <= 0;
  end

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge sclk);
    lb_req = 1; lb_we = 1; lb_addr = address; lb_wdata = data;
    @(negedge sclk);
    lb_req = 0; lb_we = 0;
    repeat (4) @(negedge sclk);
  endtask

  // Close the crossing's write port, reset the eth domain and reopen it, in
  // the order of the reset sequencer
  task automatic eth_reset_held(input int cycles);
    eth_hold = 1;
    while (trace_wr_open) @(posedge sclk);
    write_closed = 1;
    repeat (4) @(posedge clk_ctrl);
    eth_arst_n = 0;
    repeat (cycles) @(posedge clk_ctrl);
    eth_arst_n = 1;
    repeat (16) @(posedge clk_ctrl);
    write_closed = 0;
    eth_hold = 0;
  endtask

  initial begin
    int mismatches_before;

    // power up
    repeat (10) @(posedge clk_ctrl);
    rst_ctrl = 0;
    sensor_arst_n = 1;
    eth_arst_n = 1;
    repeat (20) @(posedge clk_ctrl);
    eth_hold = 0;
    for (int i = 0; i < LIST_SIZE; i++) bus_write(16'(i), 32'(LIST[i]));
    bus_write(16'h0400, LIST_SIZE);

    $display("test: trace frames through the crossing and the packetizer");
    tap_on = 1;
    repeat (20 * FRAME_CYCLES) @(posedge sclk);
    check("steady: every frame whole and in order", whole >= 18 && flagged == 0 && mismatches == 0);

    // Eth resets at several points of a frame, each held for a few microseconds
    $display("test: held eth resets in mid-frame");
    mismatches_before = mismatches;
    for (int n = 0; n < 24; n++) begin
      repeat ($urandom_range(3 * FRAME_CYCLES, 6 * FRAME_CYCLES)) @(posedge sclk);
      repeat (n * 47 % FRAME_CYCLES) @(posedge sclk);
      eth_reset_held($urandom_range(20, 200));
      eth_was_reset = 1;
      last_frame = -1;
      if (n % 6 == 5) $display("  reset %0d at %0t: %0d datagrams, %0d whole, %0d flagged, %0d mismatches", n, $time, datagrams,
               whole, flagged, mismatches);
    end
    repeat (10 * FRAME_CYCLES) @(posedge sclk);
    tap_on = 0;
    repeat (4 * FRAME_CYCLES) @(posedge sclk);

    check("reset: no word entered the crossing while its eth side was closed", closed_writes == 0);
    check("reset: every datagram whole, or flagged with bit 2 when short", mismatches == mismatches_before);
    check("reset: whole frames resume after every reset", whole_after_reset >= 24 * 2);
    check("reset: a frame cut by a reset leaves with its samples after the reopening", resumed >= 1);
    check("frames with a good FCS pass the IPv4 and UDP checks", rx.errors == 0);

    $display("%0d datagrams, %0d whole frames (%0d after a reset), %0d flagged (%0d resumed in mid-list), %0d frames cut by the resets, %0d writes while closed, %0d mismatches",
             datagrams, whole, whole_after_reset, flagged, resumed, rx.frames_bad, closed_writes, mismatches);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
