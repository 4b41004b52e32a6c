// Network path testbench
`timescale 1ns / 1ps
module tb_net;

  localparam logic [47:0] SRC_MAC  = 48'h02_50_43_00_00_01;
  localparam logic [47:0] DST_MAC  = 48'h02_50_43_00_00_02;
  localparam logic [31:0] SRC_IP   = 32'hC0A8_0A02;
  localparam logic [31:0] DST_IP   = 32'hC0A8_0A01;
  localparam logic [15:0] SRC_PORT = 16'd20547;
  localparam logic [15:0] DST_PORT = 16'd20548;

  localparam int FRAME_CYCLES = 1522;

  // ---------------------------------------------------------------
  // Clocks and the design
  // ---------------------------------------------------------------

  logic clk_eth = 0;
  logic clk_eth90 = 0;
  logic clk_ctrl = 0;
  logic rst_eth = 1;
  logic rst_ctrl = 1;

  always #4 clk_eth = ~clk_eth;
  initial begin
    #2;
    forever #4 clk_eth90 = ~clk_eth90;
  end
  always #10 clk_ctrl = ~clk_ctrl;

  logic [1:0]        rec_valid = '0;
  logic [1:0]        rec_ready;
  logic [1:0][127:0] rec_data = '0;
  logic [1:0]        rec_lost = '0;
  logic              trace_valid = 0;
  logic              trace_ready;
  logic [31:0]       trace_data = '0;
  logic              trace_first = 0;
  logic              trace_last = 0;
  logic              status_valid = 0;
  logic              status_ready;
  logic [31:0]       status_data = '0;
  logic              status_first = 0;
  logic              status_last = 0;
  logic              cfg_enable = 1;
  logic [15:0]       cfg_flush_us = 16'd100;
  logic [31:0]       sequence_number;
  logic              rgmii_txc;
  logic              rgmii_tx_ctl;
  logic [3:0]        rgmii_txd;
  logic              lb_req = 0;
  logic              lb_we = 0;
  logic [15:0]       lb_addr = '0;
  logic [31:0]       lb_wdata = '0;
  logic              lb_ack;
  logic [31:0]       lb_rdata;
  logic              phy_mdc;
  logic              phy_mdio_o;
  logic              phy_mdio_oe;
  logic              phy_mdio_i;
  logic              phy_rst_n;

  net_top dut (
    .clk_eth, .clk_eth90, .rst_eth,
    .rec_valid, .rec_ready, .rec_data, .rec_lost,
    .trace_valid, .trace_ready, .trace_data, .trace_first, .trace_last,
    .status_valid, .status_ready, .status_data, .status_first, .status_last,
    .cfg_enable,
    .cfg_src_mac (SRC_MAC), .cfg_dst_mac (DST_MAC),
    .cfg_src_ip (SRC_IP), .cfg_dst_ip (DST_IP),
    .cfg_src_port (SRC_PORT), .cfg_dst_port (DST_PORT),
    .cfg_flush_us,
    .sequence_number, .run_enable(1'b0),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .clk_ctrl, .rst_ctrl,
    .eth_lb_req(1'b0), .eth_lb_we(1'b0), .eth_lb_addr('0), .eth_lb_wdata('0), .eth_lb_ack(), .eth_lb_rdata(),
    .rx_hold(1'b0), .rx_open(), .eth_hold(1'b0), .eth_open(),
    .clk_rx(1'b0), .rst_rx(1'b1), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0), .rx_activity(),
    .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata,
    .phy_mdc, .phy_mdio_o, .phy_mdio_oe, .phy_mdio_i, .phy_rst_n
  );

  rgmii_rx #(
    .DST_MAC (DST_MAC), .SRC_MAC (SRC_MAC), .SRC_IP (SRC_IP), .DST_IP (DST_IP),
    .SRC_PORT (SRC_PORT), .DST_PORT (DST_PORT)
  ) rx (
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  phy_mdio_model phy (
    .mdc (phy_mdc), .mdio_o (phy_mdio_o), .mdio_oe (phy_mdio_oe), .mdio_i (phy_mdio_i)
  );

  // ---------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------

  typedef struct {
    logic [31:0] frame;
    int          part;
    int          count;
    logic [7:0]  flags;
  } trace_part_t;

  typedef struct {
    logic [31:0] block;
    int          count;
    logic        overflow;
  } status_block_t;

  longint        cycle = 0;
  int            passed = 0;
  int            failed = 0;
  int            mismatches = 0;

  logic [127:0]  expect_records [2][$];
  longint        expect_times [2][$];
  int unsigned   lane_index [2];
  trace_part_t   expect_parts [$];
  logic [23:0]   expect_samples [$];
  status_block_t expect_blocks [$];
  logic [31:0]   expect_words [$];
  logic [31:0]   expect_sequence = 0;

  int            datagrams [4];
  int            records_checked = 0;
  int            samples_checked = 0;
  int            words_checked = 0;
  longint        latency_max = 0;
  longint        latency_bound = 0;

  always @(posedge clk_eth) cycle <= cycle + 1;

  function automatic void mismatch(input string text);
    if (mismatches < 20)
      $display("  mismatch at cycle %0d: %s", cycle, text);
    mismatches++;
  endfunction

  function automatic int take16();
    int value = {rx.payload_bytes[0], rx.payload_bytes[1]};
    void'(rx.payload_bytes.pop_front());
    void'(rx.payload_bytes.pop_front());
    return value;
  endfunction

  function automatic logic [31:0] take32();
    logic [31:0] value = {rx.payload_bytes[0], rx.payload_bytes[1], rx.payload_bytes[2], rx.payload_bytes[3]};
    repeat (4) void'(rx.payload_bytes.pop_front());
    return value;
  endfunction

  function automatic byte unsigned take8();
    return rx.payload_bytes.pop_front();
  endfunction

  // Check every datagram the receiver has completed
  function automatic void check_datagrams();
    while (rx.payload_sizes.size() != 0) begin
      int          size = rx.payload_sizes.pop_front();
      int          magic, version, kind, count, lane, flags, item_bytes;
      logic [31:0] sequence_tag, index;

      if (size < 16) begin
        mismatch($sformatf("payload of %0d bytes", size));
        repeat (size) void'(rx.payload_bytes.pop_front());
        continue;
      end
      magic        = take16();
      version      = take8();
      kind         = take8();
      sequence_tag = take32();
      index        = take32();
      count        = take16();
      lane         = take8();
      flags        = take8();

      if (magic != 16'h5043) mismatch($sformatf("magic %04x", magic));
      if (version != 1) mismatch($sformatf("version %0d", version));
      if (sequence_tag != expect_sequence)
        mismatch($sformatf("sequence %0d, expected %0d", sequence_tag, expect_sequence));
      expect_sequence = sequence_tag + 1;
      item_bytes = (kind == 1) ? 16 : (kind == 2) ? 3 : 4;
      if (kind < 1 || kind > 3 || size != 16 + count * item_bytes || count == 0) begin
        mismatch($sformatf("type %0d with %0d items in %0d bytes", kind, count, size));
        repeat (size - 16) void'(rx.payload_bytes.pop_front());
        continue;
      end
      datagrams[kind]++;

      case (kind)
        // records: in order per lane, each exactly once, within the flush bound
        1: begin
          if (lane > 1) begin
            mismatch($sformatf("lane %0d", lane));
            repeat (size - 16) void'(rx.payload_bytes.pop_front());
            continue;
          end
          if (count > 90) mismatch($sformatf("%0d records", count));
          if (index != lane_index[lane])
            mismatch($sformatf("lane %0d index %0d, expected %0d", lane, index, lane_index[lane]));
          if (flags != 0) mismatch($sformatf("record flags %02x", flags));
          lane_index[lane] = index + count;
          for (int i = 0; i < count; i++) begin
            logic [127:0] record;
            for (int word = 0; word < 4; word++)
              record = {record[95:0], take32()};
            if (expect_records[lane].size() == 0) begin
              mismatch($sformatf("lane %0d record %032x was not sent", lane, record));
              continue;
            end
            if (record != expect_records[lane][0])
              mismatch($sformatf("lane %0d record %032x, expected %032x", lane, record, expect_records[lane][0]));
            if (cycle - expect_times[lane][0] > latency_max)
              latency_max = cycle - expect_times[lane][0];
            if (cycle - expect_times[lane][0] > latency_bound)
              mismatch($sformatf("lane %0d record waited %0d cycles, bound %0d", lane,
                                 cycle - expect_times[lane][0], latency_bound));
            void'(expect_records[lane].pop_front());
            void'(expect_times[lane].pop_front());
            records_checked++;
          end
        end

        // trace: parts of 480 samples in frame order
        2: begin
          if (expect_parts.size() == 0) begin
            mismatch("trace datagram was not expected");
            repeat (size - 16) void'(rx.payload_bytes.pop_front());
            continue;
          end
          if (index != expect_parts[0].frame || lane != expect_parts[0].part ||
              count != expect_parts[0].count || flags != expect_parts[0].flags)
            mismatch($sformatf("trace frame %0d part %0d count %0d flags %0d, expected %0d %0d %0d %0d",
                               index, lane, count, flags, expect_parts[0].frame, expect_parts[0].part,
                               expect_parts[0].count, expect_parts[0].flags));
          for (int i = 0; i < count; i++) begin
            logic [23:0] sample;
            for (int part = 0; part < 3; part++)
              sample = {sample[15:0], take8()};
            if (expect_samples.size() == 0 || sample != expect_samples[0])
              mismatch($sformatf("trace sample %06x", sample));
            if (expect_samples.size() != 0)
              void'(expect_samples.pop_front());
            samples_checked++;
          end
          void'(expect_parts.pop_front());
        end

        // status: words verbatim
        default: begin
          if (expect_blocks.size() == 0) begin
            mismatch("status datagram was not expected");
            repeat (size - 16) void'(rx.payload_bytes.pop_front());
            continue;
          end
          if (index != expect_blocks[0].block || count != expect_blocks[0].count ||
              flags != 8'(expect_blocks[0].overflow) || lane != 0)
            mismatch($sformatf("status block %0d count %0d flags %0d", index, count, flags));
          for (int i = 0; i < count; i++) begin
            logic [31:0] word = take32();
            if (expect_words.size() == 0 || word != expect_words[0])
              mismatch($sformatf("status word %08x", word));
            if (expect_words.size() != 0)
              void'(expect_words.pop_front());
            words_checked++;
          end
          void'(expect_blocks.pop_front());
        end
      endcase
    end
  endfunction

  always @(posedge clk_eth) check_datagrams();

  // ---------------------------------------------------------------
  // Stream drivers
  // ---------------------------------------------------------------

  logic       records_on = 0;
  int         record_gap_max = 94;
  logic       trace_on = 0;
  int         trace_period = 25000;
  logic       status_on = 0;
  int         status_period = 12000;
  logic       driver_reset = 0;
  int         serial [2];
  int         record_wait [2];

  // Records, each lane with random gaps around the busy rate
  always @(posedge clk_eth) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rec_valid[lane] && rec_ready[lane]) begin
        expect_records[lane].push_back(rec_data[lane]);
        expect_times[lane].push_back(cycle);
        rec_valid[lane] <= 1'b0;
      end
      if (!rec_valid[lane] || rec_ready[lane]) begin
        if (record_wait[lane] > 0) begin
          record_wait[lane] <= record_wait[lane] - 1;
        end else if (records_on) begin
          rec_valid[lane]   <= 1'b1;
          rec_data[lane]    <= {8'(lane), 24'(serial[lane]), $urandom(), $urandom(), $urandom()};
          serial[lane]      <= serial[lane] + 1;
          record_wait[lane] <= $urandom_range(record_gap_max);
        end
      end
    end
  end

  // Trace words: a frame number, samples with random gaps, then a trailer
  logic [31:0] trace_frame = 0;
  int          trace_left = 0;
  int          trace_total = 0;
  int          trace_timer = 0;
  int          trace_state = 0;
  logic [7:0]  trace_flags = 0;

  task automatic expect_trace(input logic [31:0] frame, input int total, input logic [7:0] flags);
    for (int part = 0; part * 480 < total; part++) begin
      trace_part_t entry;
      entry.frame = frame;
      entry.part  = part;
      entry.count = (total - part * 480 > 480) ? 480 : total - part * 480;
      entry.flags = ((part + 1) * 480 >= total) ? flags : 8'h00;
      expect_parts.push_back(entry);
    end
  endtask

  always @(posedge clk_eth) begin
    if (driver_reset) begin
      trace_valid <= 0;
      trace_state <= 0;
      trace_timer <= 0;
    end else begin
      if (trace_valid && trace_ready) begin
        trace_valid <= 0;
        if (!trace_first && !trace_last)
          expect_samples.push_back(trace_data[23:0]);
        if (trace_last)
          expect_trace(trace_frame, trace_total, trace_flags);
      end
      if (!trace_valid || trace_ready) begin
        case (trace_state)
          0: begin
            trace_timer <= trace_timer + 1;
            if (trace_on && trace_timer >= trace_period) begin
              trace_timer <= 0;
              trace_frame <= trace_frame + 1;
              trace_total <= ($urandom_range(3) == 0) ? $urandom_range(1024) : 1024;
              trace_flags <= 8'($urandom_range(7));
              trace_valid <= 1;
              trace_first <= 1;
              trace_last  <= 0;
              trace_data  <= trace_frame + 1;
              trace_state <= 1;
            end
          end
          1: begin
            trace_first <= 0;
            trace_state <= 2;
            trace_left  <= trace_total;
          end
          default: begin
            if (trace_left > 0) begin
              if ($urandom_range(3) != 0) begin
                trace_valid <= 1;
                trace_first <= 0;
                trace_last  <= 0;
                trace_data  <= {8'd0, 24'($urandom())};
                trace_left  <= trace_left - 1;
              end
            end else begin
              trace_valid <= 1;
              trace_first <= 0;
              trace_last  <= 1;
              trace_data  <= {5'd0, 11'(trace_total), 13'd0, trace_flags[2:0]};
              trace_state <= 0;
            end
          end
        endcase
      end
    end
  end

  // Status blocks of 1 to 18 words, word 0 the block number
  logic [31:0] status_block = 0;
  int          status_left = 0;
  int          status_total = 0;
  int          status_timer = 0;

  always @(posedge clk_eth) begin
    int total;
    if (driver_reset) begin
      status_valid <= 0;
      status_left  <= 0;
      status_timer <= 0;
    end else begin
      if (status_valid && status_ready) begin
        status_valid <= 0;
        if (status_first)
          expect_blocks.push_back('{block: status_data, count: (status_total > 16) ? 16 : status_total,
                                    overflow: status_total > 16});
        if (status_total - status_left <= 16)
          expect_words.push_back(status_data);
      end
      if (!status_valid || status_ready) begin
        if (status_left > 0) begin
          status_valid <= 1;
          status_first <= 0;
          status_last  <= (status_left == 1);
          status_data  <= $urandom();
          status_left  <= status_left - 1;
        end else begin
          status_timer <= status_timer + 1;
          if (status_on && status_timer >= status_period) begin
            total = $urandom_range(18, 1);
            status_timer <= 0;
            status_block <= status_block + 1;
            status_total <= total;
            status_valid <= 1;
            status_first <= 1;
            status_last  <= (total == 1);
            status_data  <= status_block + 1;
            status_left  <= total - 1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Tests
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

  function automatic logic all_delivered();
    return expect_records[0].size() == 0 && expect_records[1].size() == 0 &&
           expect_parts.size() == 0 && expect_blocks.size() == 0;
  endfunction

  task automatic drain(input int limit);
    int waited = 0;
    records_on = 0;
    trace_on   = 0;
    status_on  = 0;
    while (waited < limit && !(all_delivered() && trace_state == 0 && status_left == 0 && !status_valid)) begin
      @(posedge clk_eth);
      waited++;
    end
  endtask

  task automatic mdio_access(input logic read, input logic [4:0] register, input logic [15:0] data);
    @(posedge clk_ctrl);
    lb_req   <= 1;
    lb_we    <= 1;
    lb_addr  <= 16'h0000;
    lb_wdata <= {5'd0, read, 5'd1, register, data};
    @(posedge clk_ctrl);
    lb_req <= 0;
    do begin
      @(posedge clk_ctrl);
      lb_req  <= 1;
      lb_we   <= 0;
      lb_addr <= 16'h0001;
      @(posedge clk_ctrl);
      lb_req <= 0;
      while (!lb_ack) @(posedge clk_ctrl);
    end while (lb_rdata[31]);
  endtask

  initial begin
    int frames_bad_before;
    int mismatches_before;
    logic ready_low;

    // reset both domains
    repeat (10) @(posedge clk_eth);
    rst_ctrl <= 0;
    @(negedge clk_eth);
    rst_eth <= 0;
    repeat (5) @(posedge clk_eth);

    // MDIO write and read back through the PHY model
    $display("test: MDIO and PHY reset");
    @(posedge clk_ctrl);
    lb_req <= 1; lb_we <= 1; lb_addr <= 16'h0002; lb_wdata <= 32'd1;
    @(posedge clk_ctrl);
    lb_req <= 0;
    repeat (2) @(posedge clk_ctrl);
    mdio_access(0, 5'd4, 16'hA5C3);
    mdio_access(1, 5'd4, 16'h0000);
    check("MDIO write then read returns the value", lb_rdata[15:0] == 16'hA5C3 && phy.last_write == 16'hA5C3);
    check("PHY reset released by register", phy_rst_n == 1);

    // a write that ends in 0, which the pull-up takes high once the station lets go
    $display("test: MDIO write of 0x1340 to register 0");
    mdio_access(0, 5'd0, 16'h1340);
    repeat (20) @(posedge clk_ctrl);
    check($sformatf("MDIO write of 0x1340 taken by the PHY as %04h", phy.registers[0]), phy.registers[0] == 16'h1340);
    mdio_access(1, 5'd0, 16'h0000);
    check($sformatf("MDIO read of register 0 returns %04h", lb_rdata[15:0]), lb_rdata[15:0] == 16'h1340);
    check($sformatf("MDIO setup and hold at the PHY: %0d setup and %0d hold violations", phy.setup_violations,
                    phy.hold_violations), phy.setup_violations == 0 && phy.hold_violations == 0);

    // worst-case load with trace and status
    $display("test: full load, both lanes at the busy rate, trace and status");
    latency_bound = 90 * (100 + 1) * 125 + 6 * FRAME_CYCLES;
    @(negedge clk_eth);
    records_on = 1;
    trace_on   = 1;
    status_on  = 1;
    for (int step = 1; step <= 8; step++) begin
      repeat (50000) @(posedge clk_eth);
      $display("  %0d cycles: %0d records, %0d samples, %0d status words checked, %0d datagrams",
               cycle, records_checked, samples_checked, words_checked,
               datagrams[1] + datagrams[2] + datagrams[3]);
    end
    drain(200000);
    check("load: every item arrived once and in order", all_delivered() && mismatches == 0);
    check("load: all three datagram types seen", datagrams[1] > 0 && datagrams[2] > 0 && datagrams[3] > 0);
    check("load: frames pass FCS, IPv4 and UDP checks", rx.errors == 0 && rx.frames_bad == 0 && rx.error_symbols == 0);
    check("load: interframe gap is 12 bytes", rx.gap_min == 12);
    $display("  longest record wait %0d cycles, bound %0d", latency_max, latency_bound);

    // sparse records must leave within the flush timeout
    $display("test: sparse records close on the flush timeout");
    cfg_flush_us   = 16'd20;
    latency_max    = 0;
    latency_bound  = (20 + 2) * 125 + 2 * FRAME_CYCLES;
    record_gap_max = 0;
    for (int i = 0; i < 12; i++) begin
      @(negedge clk_eth);
      records_on = 1;
      @(negedge clk_eth);
      records_on = 0;
      repeat ($urandom_range(6000, 4000)) @(posedge clk_eth);
    end
    drain(50000);
    check("flush: every sparse record within the timeout bound", all_delivered() && mismatches == 0);
    $display("  longest record wait %0d cycles, bound %0d", latency_max, latency_bound);

    // reset in mid-frame
    $display("test: eth reset in mid-frame");
    cfg_flush_us   = 16'd100;
    latency_bound  = 90 * (100 + 1) * 125 + 6 * FRAME_CYCLES;
    record_gap_max = 94;
    @(negedge clk_eth);
    records_on = 1;
    trace_on   = 1;
    status_on  = 1;
    repeat (30000) @(posedge clk_eth);
    while (!(dut.eth.framer.state == dut.eth.framer.PAYLOAD)) @(posedge clk_eth);
    repeat (100) @(posedge clk_eth);
    frames_bad_before = rx.frames_bad;
    mismatches_before = mismatches;
    @(negedge clk_eth);
    rst_eth      = 1;
    driver_reset = 1;
    check_datagrams();
    for (int lane = 0; lane < 2; lane++) begin
      expect_records[lane].delete();
      expect_times[lane].delete();
      lane_index[lane] = 0;
    end
    expect_parts.delete();
    expect_samples.delete();
    expect_blocks.delete();
    expect_words.delete();
    expect_sequence = 0;
    ready_low = 1;
    repeat (20) begin
      @(negedge clk_eth);
      ready_low &= (rec_ready == 2'b00) && !trace_ready && !status_ready;
    end
    rst_eth      = 0;
    driver_reset = 0;
    check("reset: no port ready while in reset", ready_low);
    repeat (200000) @(posedge clk_eth);
    drain(200000);
    check("reset: the cut frame fails its FCS and is dropped", rx.frames_bad == frames_bad_before + 1);
    check("reset: first datagram after reset is sequence 0 and well formed, the rest in order",
          mismatches == mismatches_before && all_delivered() && rx.errors == 0);

    $display("%0d records, %0d trace samples, %0d status words checked in %0d datagrams, %0d mismatches",
             records_checked, samples_checked, words_checked,
             datagrams[1] + datagrams[2] + datagrams[3], mismatches);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
