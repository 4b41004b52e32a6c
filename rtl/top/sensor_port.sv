// Sensor control pins and PHY receive activity
module sensor_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lb_req,
  input  logic        lb_we,
  input  logic [15:0] lb_addr,
  input  logic [31:0] lb_wdata,
  output logic        lb_ack,
  output logic [31:0] lb_rdata,

  // toggles of the rx domain: data seen, RX_CTL seen, clock running
  input  logic [2:0]  rx_activity,

  output logic        sensor_rst_n,
  output logic        sensor_en,
  output logic        sensor_cfg_sck,
  output logic        sensor_cfg_mosi,
  input  logic        sensor_cfg_miso,
  output logic        sensor_cfg_cs_n
);

  localparam logic [11:0] R_PINS     = 12'h000;
  localparam logic [11:0] R_SPI_DATA = 12'h001;
  localparam logic [11:0] R_SPI_DIV  = 12'h002;
  localparam logic [11:0] R_PHY_RX   = 12'h003;

  logic [7:0]  spi_shift;
  logic [7:0]  spi_received;
  logic [2:0]  spi_bit;
  logic [15:0] spi_divider;
  logic [15:0] spi_timer;
  logic        spi_busy;
  logic        spi_hold;
  logic        spi_phase;
  logic [1:0]  spi_capture;
  logic        spi_active;
  logic        miso_sync;
  logic [2:0]  activity_sync, activity_last;
  logic        rxc_seen, rx_ctl_seen, rx_data_seen;
  logic [19:0] window;

  sync_bit miso_in (.clk(clk), .d(sensor_cfg_miso), .q(miso_sync));

  assign spi_active = spi_busy || spi_capture[1];

  // Register access and SPI byte engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_ack          <= 1'b0;
      lb_rdata        <= '0;
      sensor_rst_n    <= 1'b0;
      sensor_en       <= 1'b0;
      sensor_cfg_sck  <= 1'b0;
      sensor_cfg_mosi <= 1'b0;
      sensor_cfg_cs_n <= 1'b1;
      spi_shift       <= '0;
      spi_received    <= '0;
      spi_bit         <= '0;
      spi_divider     <= 16'd25;
      spi_timer       <= '0;
      spi_busy        <= 1'b0;
      spi_hold        <= 1'b0;
      spi_phase       <= 1'b0;
      spi_capture     <= '0;
    end else begin
      lb_ack <= lb_req;

      if (lb_req && lb_we) begin
        case (lb_addr[11:0])
          R_PINS: {sensor_en, sensor_rst_n} <= lb_wdata[1:0];
          R_SPI_DIV: spi_divider <= (lb_wdata[15:0] == 16'd0) ? 16'd1 : lb_wdata[15:0];
          R_SPI_DATA: if (!spi_active) begin
            spi_shift       <= lb_wdata[7:0];
            spi_hold        <= lb_wdata[8];
            spi_busy        <= 1'b1;
            spi_bit         <= 3'd7;
            spi_phase       <= 1'b0;
            spi_timer       <= '0;
            sensor_cfg_cs_n <= 1'b0;
            sensor_cfg_mosi <= lb_wdata[7];
          end
          default: ;
        endcase
      end

      if (lb_req && !lb_we) begin
        case (lb_addr[11:0])
          R_PINS:     lb_rdata <= {30'd0, sensor_en, sensor_rst_n};
          R_SPI_DATA: lb_rdata <= {15'd0, spi_active, 8'd0, spi_received};
          R_SPI_DIV:  lb_rdata <= {16'd0, spi_divider};
          R_PHY_RX:   lb_rdata <= {29'd0, rx_data_seen, rx_ctl_seen, rxc_seen};
          default:    lb_rdata <= '0;
        endcase
      end

      // Take MISO as it was when SCK rose. The synchronizer delays it by two
      // cycles, so the bit is shifted in two cycles after the rising edge, and
      // busy reads 1 until the last bit is in.
      spi_capture <= {spi_capture[0], 1'b0};
      if (spi_capture[1])
        spi_received <= {spi_received[6:0], miso_sync};

      // shift one bit per two divider periods, mode 0
      if (spi_busy) begin
        spi_timer <= spi_timer + 1'b1;
        if (spi_timer == spi_divider - 1'b1) begin
          spi_timer <= '0;
          spi_phase <= !spi_phase;
          if (!spi_phase) begin
            sensor_cfg_sck <= 1'b1;
            spi_capture[0] <= 1'b1;
          end else begin
            sensor_cfg_sck <= 1'b0;
            if (spi_bit == 3'd0) begin
              spi_busy        <= 1'b0;
              sensor_cfg_cs_n <= !spi_hold;
            end else begin
              spi_bit         <= spi_bit - 1'b1;
              spi_shift       <= {spi_shift[6:0], 1'b0};
              sensor_cfg_mosi <= spi_shift[6];
            end
          end
        end
      end
    end
  end

  // Watch the receive side of the PHY for activity. The receive pins feed
  // the IDDRX1F cells of the rx domain, so the activity arrives as toggles
  // of that domain, and all three stay still while its clock is stopped.
  sync_bit #(.WIDTH(3)) activity_in (.clk(clk), .d(rx_activity), .q(activity_sync));

  logic rxc_toggled, rx_ctl_high, rx_data_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_last <= '0;
      window        <= '0;
      rxc_toggled   <= 1'b0;
      rx_ctl_high   <= 1'b0;
      rx_data_high  <= 1'b0;
      rxc_seen      <= 1'b0;
      rx_ctl_seen   <= 1'b0;
      rx_data_seen  <= 1'b0;
    end else begin
      activity_last <= activity_sync;
      window        <= window + 1'b1;
      rxc_toggled   <= rxc_toggled || (activity_sync[0] != activity_last[0]);
      rx_ctl_high   <= rx_ctl_high || (activity_sync[1] != activity_last[1]);
      rx_data_high  <= rx_data_high || (activity_sync[2] != activity_last[2]);
      // publish once per window of about 21 ms
      if (&window) begin
        rxc_seen     <= rxc_toggled;
        rx_ctl_seen  <= rx_ctl_high;
        rx_data_seen <= rx_data_high;
        rxc_toggled  <= 1'b0;
        rx_ctl_high  <= 1'b0;
        rx_data_high <= 1'b0;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] unused_bits;
  assign unused_bits = {lb_addr[15:12], lb_wdata[31:16]} ^ {12'd0, spi_shift[7], 7'd0};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
