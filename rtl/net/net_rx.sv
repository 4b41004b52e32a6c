// Network receive path
module net_rx (
  // rx domain
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic [2:0]  rx_activity,

  // eth domain
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic [47:0] cfg_src_mac,

  output logic        rxf_valid,
  output logic [7:0]  rxf_data,
  output logic        rxf_first,
  output logic        rxf_last,
  output logic [1:0]  rxf_error,
  output logic        pause_active,
  output logic        link_down,

  input  logic        lb_req,
  input  logic        lb_we,
  input  logic [5:0]  lb_addr,
  input  logic [31:0] lb_wdata,
  output logic        lb_ack,
  output logic [31:0] lb_rdata,

  // crossing control from the reset sequencer
  input  logic        rx_hold,
  output logic        rx_open,
  input  logic        eth_hold,
  output logic        eth_open
);

  localparam logic [5:0] R_RX_STATUS     = 6'h00;
  localparam logic [5:0] R_RX_CLEAR      = 6'h01;
  localparam logic [5:0] R_PAUSE         = 6'h02;
  localparam logic [5:0] R_RX_GOOD       = 6'h08;
  localparam logic [5:0] R_RX_FILTERED   = 6'h09;
  localparam logic [5:0] R_RX_FCS        = 6'h0A;
  localparam logic [5:0] R_RX_RUNTS      = 6'h0B;
  localparam logic [5:0] R_RX_OVERSIZE   = 6'h0C;
  localparam logic [5:0] R_RX_FRAMING    = 6'h0D;
  localparam logic [5:0] R_RX_DROPS      = 6'h0E;
  localparam logic [5:0] R_RX_PAUSES     = 6'h0F;
  localparam logic [5:0] R_RX_PAUSED     = 6'h10;

  localparam int CLOCK_WINDOW = 1024;

  // Pins and MAC, rx domain
  logic [7:0]  rxd;
  logic        rx_dv, rx_er;
  logic [47:0] own_mac;
  logic        own_mac_valid;
  logic        word_valid, word_ready;
  logic [10:0] word;
  logic [3:0]  inband_status;
  logic        clock_toggle, ctl_toggle, data_toggle;

  rgmii_rx_pins pins (
    .clk (clk_rx), .rst (rst_rx),
    .rgmii_rx_ctl, .rgmii_rxd,
    .rxd, .rx_dv, .rx_er
  );

  mac_rx mac (
    .clk (clk_rx), .rst (rst_rx),
    .rxd, .rx_dv, .rx_er,
    .own_mac, .own_mac_valid,
    .word_valid, .word_ready, .word,
    .inband_status, .clock_toggle, .ctl_toggle, .data_toggle
  );

  assign rx_activity = {data_toggle, ctl_toggle, clock_toggle};

  // Own address into the rx domain, copied again whenever it changes. No
  // load is asked for in reset, and the rx side asks for the held copy
  // after each of its own resets.
  logic [47:0] mac_sent;
  logic        mac_load, mac_fresh;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      mac_sent  <= '0;
      mac_load  <= 1'b0;
      mac_fresh <= 1'b1;
    end else begin
      mac_sent  <= cfg_src_mac;
      mac_load  <= mac_fresh || mac_sent != cfg_src_mac;
      mac_fresh <= 1'b0;
    end
  end

  settings_xfer #(.WIDTH(48), .PUSH(1'b1)) mac_xfer (
    .src_clk (clk_eth), .src_rst_n (!rst_eth), .src_settings (mac_sent),
    .src_load (mac_load), .src_busy (),
    .dst_clk (clk_rx), .dst_rst_n (!rst_rx), .dst_take (1'b0),
    .dst_settings (own_mac), .dst_loaded (own_mac_valid)
  );

  // Frame crossing. The eth side takes a word every cycle, faster than
  // any frame can fill it.
  logic        fifo_valid;
  logic [10:0] fifo_word;

  async_fifo #(.WIDTH(11), .DEPTH(32)) crossing (
    .wr_clk (clk_rx), .wr_rst_n (!rst_rx), .wr_hold (rx_hold),
    .wr_valid (word_valid), .wr_ready (word_ready), .wr_data (word), .wr_open (rx_open),
    .rd_clk (clk_eth), .rd_rst_n (!rst_eth), .rd_hold (eth_hold),
    .rd_valid (fifo_valid), .rd_ready (1'b1), .rd_data (fifo_word), .rd_open (eth_open)
  );

  // Link status and receive clock, eth domain
  logic [3:0]  inband_eth;
  logic        toggle_eth, toggle_last, toggle_seen, clock_running;
  logic [$clog2(CLOCK_WINDOW)-1:0] window;

  sync_bit #(.WIDTH(4)) inband_sync (.clk(clk_eth), .d(inband_status), .q(inband_eth));
  sync_bit toggle_sync (.clk(clk_eth), .d(clock_toggle), .q(toggle_eth));

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      toggle_last   <= 1'b0;
      toggle_seen   <= 1'b0;
      clock_running <= 1'b0;
      window        <= '0;
    end else begin
      toggle_last <= toggle_eth;
      toggle_seen <= toggle_seen || toggle_eth != toggle_last;
      window      <= window + 1'b1;
      if (&window) begin
        clock_running <= toggle_seen;
        toggle_seen   <= 1'b0;
      end
    end
  end

  // Judge the link from two equal status readings in a row. A stopped
  // receive clock leaves the last status standing, so clock_running decides.
  logic [3:0] inband_last;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      inband_last <= '0;
      link_down   <= 1'b1;
    end else begin
      inband_last <= inband_eth;
      if (inband_eth == inband_last || !clock_running)
        link_down <= !(clock_running && inband_eth == 4'b1101);
    end
  end

  // Frame stream. The newest byte of a frame is held until the next word
  // shows whether it is the last, so that a frame cut by a reset or a lost
  // end word still ends with rxf_last.
  logic       word_end, word_first, word_control;
  logic [7:0] word_byte;
  logic       held_valid, held_first;
  logic [7:0] held_data;
  logic       cut_frame;

  assign word_control = fifo_word[10];
  assign word_end     = fifo_word[9];
  assign word_first   = fifo_word[8];
  assign word_byte    = fifo_word[7:0];

  assign cut_frame = held_valid && (fifo_valid ? (!word_end && word_first) : !eth_open);

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      rxf_valid  <= 1'b0;
      rxf_data   <= '0;
      rxf_first  <= 1'b0;
      rxf_last   <= 1'b0;
      rxf_error  <= '0;
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_data  <= '0;
    end else begin
      rxf_valid <= 1'b0;
      rxf_first <= held_first;
      rxf_data  <= held_data;
      rxf_last  <= 1'b0;
      rxf_error <= '0;

      if (cut_frame) begin
        rxf_valid  <= 1'b1;
        rxf_last   <= 1'b1;
        rxf_error  <= 2'b01;
        held_valid <= 1'b0;
      end

      if (fifo_valid && word_end) begin
        if (held_valid) begin
          rxf_valid  <= 1'b1;
          rxf_last   <= 1'b1;
          rxf_error  <= {word_byte[1] || word_byte[2], word_byte[0] || word_byte[5]};
          held_valid <= 1'b0;
        end
      end else if (fifo_valid && word_first) begin
        held_valid <= !word_control;
        held_first <= 1'b1;
        held_data  <= word_byte;
      end else if (fifo_valid && held_valid) begin
        rxf_valid  <= 1'b1;
        held_first <= 1'b0;
        held_data  <= word_byte;
      end
    end
  end

  // PAUSE frames. The quanta are bytes 16 and 17, and a frame loads the
  // timer only if its end word shows it whole and good.
  logic        in_control;
  logic [4:0]  control_count;
  logic [15:0] quanta, last_quanta;
  logic [21:0] pause_timer;
  logic        pause_load, end_good;

  assign end_good   = word_byte[3:0] == 4'd0 && word_byte[4] && !word_byte[5];
  assign pause_load = fifo_valid && word_end && in_control && word_byte[6] && end_good;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      in_control    <= 1'b0;
      control_count <= '0;
      quanta        <= '0;
      last_quanta   <= '0;
      pause_timer   <= '0;
      pause_active  <= 1'b0;
    end else begin
      if (fifo_valid && word_end) begin
        in_control <= 1'b0;
      end else if (fifo_valid && word_first) begin
        in_control    <= word_control;
        control_count <= 5'd1;
      end else if (fifo_valid && in_control) begin
        if (control_count != '1) control_count <= control_count + 5'd1;
        if (control_count == 5'd16 || control_count == 5'd17) quanta <= {quanta[7:0], word_byte};
      end else if (!eth_open) begin
        in_control <= 1'b0;
      end

      // one quantum is 512 bit times, 64 cycles at 1 Gb/s
      if (pause_load) begin
        pause_timer  <= {quanta, 6'd0};
        pause_active <= quanta != '0;
        last_quanta  <= quanta;
      end else if (pause_timer != '0) begin
        pause_timer  <= pause_timer - 22'd1;
        pause_active <= pause_timer > 22'd1;
      end
    end
  end

  // Counters, one class per end word, drops on top
  logic [31:0] good_count, filtered_count, fcs_count, runt_count, oversize_count;
  logic [31:0] framing_count, drop_count, pause_count, paused_count;
  logic        clear;

  // The clear is decoded into a flop, so that the enables of the 288 counter
  // flops are one route from it. The counters clear one edge after the
  // write's ack leaves, before the crossing port can bring another request.
  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) clear <= 1'b0;
    else         clear <= lb_req && lb_we && lb_addr == R_RX_CLEAR && lb_wdata[0];

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      good_count     <= '0;
      filtered_count <= '0;
      fcs_count      <= '0;
      runt_count     <= '0;
      oversize_count <= '0;
      framing_count  <= '0;
      drop_count     <= '0;
      pause_count    <= '0;
      paused_count   <= '0;
    end else if (clear) begin
      good_count     <= '0;
      filtered_count <= '0;
      fcs_count      <= '0;
      runt_count     <= '0;
      oversize_count <= '0;
      framing_count  <= '0;
      drop_count     <= '0;
      pause_count    <= '0;
      paused_count   <= '0;
    end else begin
      if (fifo_valid && word_end) begin
        if (word_byte[3])      framing_count  <= framing_count + 1'b1;
        else if (word_byte[1]) runt_count     <= runt_count + 1'b1;
        else if (word_byte[2]) oversize_count <= oversize_count + 1'b1;
        else if (word_byte[0]) fcs_count      <= fcs_count + 1'b1;
        else if (word_byte[4]) good_count     <= good_count + 1'b1;
        else                   filtered_count <= filtered_count + 1'b1;
      end
      if ((fifo_valid && word_end && word_byte[5]) || cut_frame) drop_count <= drop_count + 1'b1;
      if (pause_load)   pause_count  <= pause_count + 1'b1;
      if (pause_active) paused_count <= paused_count + 1'b1;
    end
  end

  // Only bit 0 of a write is defined
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_write;
  assign unused_write = ^lb_wdata[31:1];
  /* verilator lint_on UNUSEDSIGNAL */

  // Register reads, answered in the next cycle
  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      lb_ack   <= 1'b0;
      lb_rdata <= '0;
    end else begin
      lb_ack <= lb_req;
      if (lb_req) begin
        case (lb_addr)
          R_RX_STATUS:   lb_rdata <= {26'd0, inband_eth, clock_running, pause_active};
          R_PAUSE:       lb_rdata <= {pause_timer[21:6], last_quanta};
          R_RX_GOOD:     lb_rdata <= good_count;
          R_RX_FILTERED: lb_rdata <= filtered_count;
          R_RX_FCS:      lb_rdata <= fcs_count;
          R_RX_RUNTS:    lb_rdata <= runt_count;
          R_RX_OVERSIZE: lb_rdata <= oversize_count;
          R_RX_FRAMING:  lb_rdata <= framing_count;
          R_RX_DROPS:    lb_rdata <= drop_count;
          R_RX_PAUSES:   lb_rdata <= pause_count;
          R_RX_PAUSED:   lb_rdata <= paused_count;
          default:       lb_rdata <= '0;
        endcase
      end
    end
  end

endmodule
