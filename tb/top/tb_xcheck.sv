// Four-state check of the top-level outputs
`timescale 1ps / 1ps

module tb_xcheck;

  localparam longint EARLY_PS  = 64'd1_000_000;
  localparam longint SETTLE_PS = 64'd40_000_000;
  localparam longint WINDOW_PS = 64'd60_000_000;
  localparam int     PORTS     = 26;

  integer passed = 0;
  integer failed = 0;

  task check(input reg ok, input [8*96-1:0] what);
    begin
      if (ok) passed = passed + 1;
      else failed = failed + 1;
      $display("[%0t ns] %s %0s", $time / 1000, ok ? "PASS" : "FAIL", what);
    end
  endtask

  // Board clocks. The sensor lanes carry a plain pattern, because only the
  // outputs are checked here.
  reg clk50 = 1'b0;
  reg sensor_clk = 1'b0;
  reg [5:0] sensor_data = 6'b0;
  reg sensor_sync = 1'b0;

  always #10000 clk50 = !clk50;
  always #1666 sensor_clk = !sensor_clk;
  always @(posedge sensor_clk) begin
    sensor_data <= ~sensor_data;
    sensor_sync <= !sensor_sync;
  end

  wire        sensor_rst_n, sensor_en, sensor_cfg_sck, sensor_cfg_mosi, sensor_cfg_cs_n;
  wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0]  sdram_a_ba;
  wire [12:0] sdram_a_addr;
  wire [31:0] sdram_a_dq;
  wire [3:0]  sdram_a_dqm;
  wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0]  sdram_b_ba;
  wire [12:0] sdram_b_addr;
  wire [31:0] sdram_b_dq;
  wire [3:0]  sdram_b_dqm;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        phy_mdc, phy_rst_n;
  tri1        phy_mdio;
  wire        mcu_sck, mcu_cs_n, mcu_mosi, mcu_miso, mcu_irq;
  wire [1:0]  led;

  top dut (
    .clk50(clk50),
    .sensor_clk(sensor_clk), .sensor_data(sensor_data), .sensor_sync(sensor_sync),
    .sensor_rst_n(sensor_rst_n), .sensor_en(sensor_en),
    .sensor_cfg_sck(sensor_cfg_sck), .sensor_cfg_mosi(sensor_cfg_mosi), .sensor_cfg_miso(1'b0),
    .sensor_cfg_cs_n(sensor_cfg_cs_n),
    .sdram_a_clk(sdram_a_clk), .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n),
    .sdram_a_ras_n(sdram_a_ras_n), .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n),
    .sdram_a_ba(sdram_a_ba), .sdram_a_addr(sdram_a_addr), .sdram_a_dq(sdram_a_dq), .sdram_a_dqm(sdram_a_dqm),
    .sdram_b_clk(sdram_b_clk), .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n),
    .sdram_b_ras_n(sdram_b_ras_n), .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n),
    .sdram_b_ba(sdram_b_ba), .sdram_b_addr(sdram_b_addr), .sdram_b_dq(sdram_b_dq), .sdram_b_dqm(sdram_b_dqm),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n),
    .mcu_sck(mcu_sck), .mcu_cs_n(mcu_cs_n), .mcu_mosi(mcu_mosi), .mcu_miso(mcu_miso),
    .mcu_irq(mcu_irq), .led(led)
  );

  spi_master #(.HALF_PERIOD(50.0)) mcu (.sck(mcu_sck), .cs_n(mcu_cs_n), .mosi(mcu_mosi), .miso(mcu_miso));

  // Every output, with its bits padded to 32. The data buses may float, so
  // only X counts against them, and Z is counted apart from it.
  wire [31:0] port_value [PORTS];
  reg  [8*16-1:0] port_name [PORTS];
  reg  port_floats [PORTS];
  integer unknown [PORTS];
  reg [63:0] last_unknown [PORTS];
  integer floating [PORTS];
  integer driven [PORTS];
  reg [63:0] first_driven [PORTS];

  assign port_value[0]  = {31'd0, sensor_rst_n};
  assign port_value[1]  = {31'd0, sensor_en};
  assign port_value[2]  = {29'd0, sensor_cfg_sck, sensor_cfg_mosi, sensor_cfg_cs_n};
  assign port_value[3]  = {31'd0, sdram_a_clk};
  assign port_value[4]  = {31'd0, sdram_a_cke};
  assign port_value[5]  = {28'd0, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n};
  assign port_value[6]  = {30'd0, sdram_a_ba};
  assign port_value[7]  = {19'd0, sdram_a_addr};
  assign port_value[8]  = sdram_a_dq;
  assign port_value[9]  = {28'd0, sdram_a_dqm};
  assign port_value[10] = {31'd0, sdram_b_clk};
  assign port_value[11] = {31'd0, sdram_b_cke};
  assign port_value[12] = {28'd0, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n};
  assign port_value[13] = {30'd0, sdram_b_ba};
  assign port_value[14] = {19'd0, sdram_b_addr};
  assign port_value[15] = sdram_b_dq;
  assign port_value[16] = {28'd0, sdram_b_dqm};
  assign port_value[17] = {31'd0, rgmii_txc};
  assign port_value[18] = {31'd0, rgmii_tx_ctl};
  assign port_value[19] = {28'd0, rgmii_txd};
  assign port_value[20] = {31'd0, phy_mdc};
  assign port_value[21] = {31'd0, phy_mdio};
  assign port_value[22] = {31'd0, phy_rst_n};
  assign port_value[23] = {31'd0, mcu_miso};
  assign port_value[24] = {31'd0, mcu_irq};
  assign port_value[25] = {30'd0, led};

  integer i;

  initial begin
    port_name[0] = "sensor_rst_n";   port_name[1] = "sensor_en";      port_name[2] = "sensor_cfg_*";
    port_name[3] = "sdram_a_clk";    port_name[4] = "sdram_a_cke";    port_name[5] = "sdram_a command";
    port_name[6] = "sdram_a_ba";     port_name[7] = "sdram_a_addr";   port_name[8] = "sdram_a_dq";
    port_name[9] = "sdram_a_dqm";    port_name[10] = "sdram_b_clk";   port_name[11] = "sdram_b_cke";
    port_name[12] = "sdram_b command"; port_name[13] = "sdram_b_ba";  port_name[14] = "sdram_b_addr";
    port_name[15] = "sdram_b_dq";    port_name[16] = "sdram_b_dqm";   port_name[17] = "rgmii_txc";
    port_name[18] = "rgmii_tx_ctl";  port_name[19] = "rgmii_txd";     port_name[20] = "phy_mdc";
    port_name[21] = "phy_mdio";      port_name[22] = "phy_rst_n";     port_name[23] = "mcu_miso";
    port_name[24] = "mcu_irq";       port_name[25] = "led";
    for (i = 0; i < PORTS; i = i + 1) begin
      port_floats[i] = (i == 8 || i == 15 || i == 21);
      unknown[i] = 0;
      last_unknown[i] = 0;
      floating[i] = 0;
      driven[i] = 0;
      first_driven[i] = 0;
    end
  end

  // Sample every output on both edges of the ctrl clock and of the sensor
  // clock, once the resets have had time to settle. The ports that may
  // float are sampled from 1 us on, while every domain is still held in its
  // power-up reset, so their release and first drive are seen as well.
  reg sampling = 1'b0;
  reg early = 1'b0;
  integer samples = 0;

  initial #(EARLY_PS) early = 1'b1;

  task sample_ports;
    integer p, b, high_z, known;
    begin
      if (sampling) samples = samples + 1;
      for (p = 0; p < PORTS; p = p + 1)
        if (sampling || (early && port_floats[p])) begin
          high_z = 0;
          known = 0;
          for (b = 0; b < 32; b = b + 1)
            if (port_value[p][b] === 1'bx || (!port_floats[p] && port_value[p][b] === 1'bz)) begin
              if (unknown[p] < 3)
                $display("[%0t ns] %0s bit %0d is %b", $time / 1000, port_name[p], b, port_value[p][b]);
              unknown[p] = unknown[p] + 1;
              last_unknown[p] = $time;
            end else if (port_value[p][b] === 1'bz) begin
              high_z = high_z + 1;
            end else begin
              known = known + 1;
            end
          if (high_z != 0) floating[p] = floating[p] + 1;
          if (known != 0) begin
            if (driven[p] == 0) first_driven[p] = $time;
            driven[p] = driven[p] + 1;
          end
        end
    end
  endtask

  always @(clk50) sample_ports;
  always @(posedge sensor_clk) sample_ports;

  initial begin : run
    reg [31:0] value;
    reg [7:0]  status;

    $display("[0 ns] four-state run of top, outputs sampled from %0d us for %0d us", SETTLE_PS / 1000000,
             WINDOW_PS / 1000000);
    #(SETTLE_PS);
    sampling = 1'b1;
    $display("[%0t ns] sampling the outputs", $time / 1000);

    // read the ID register, so that the register port drives its data
    mcu.read(16'h0000, value, status);
    check(value === 32'h5043_4331 && status === 8'h00, "SPI: ID register read over the port");
    mcu.write(16'h9002, 32'd1, status);
    check(status === 8'h00, "SPI: PHY reset released through the MDIO window");
    #(WINDOW_PS);
    sampling = 1'b0;

    for (i = 0; i < PORTS; i = i + 1) begin
      if (unknown[i] != 0)
        $display("[%0t ns] %0s: %0d unknown bit samples, the last at %0t ns", $time / 1000, port_name[i],
                 unknown[i], last_unknown[i] / 1000);
      if (port_floats[i])
        $display("[%0t ns] %0s: %0d samples with a bit at Z, %0d with a bit driven, the first at %0t ns",
                 $time / 1000, port_name[i], floating[i], driven[i], first_driven[i] / 1000);
      check(unknown[i] == 0, {port_name[i], unknown[i] == 0 ? ": no unknown value" : ": unknown values"});
    end

    // The controllers release their data buses until they run, and drive
    // them from then on.
    check(floating[8] != 0 && driven[8] != 0, "sdram_a_dq: at Z before the controller runs, then driven");
    check(floating[15] != 0 && driven[15] != 0, "sdram_b_dq: at Z before the controller runs, then driven");
    $display("[%0t ns] %0d samples of %0d outputs", $time / 1000, samples, PORTS);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
