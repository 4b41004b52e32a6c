# Pin table for LFE5U-85F-8BG381

# Board oscillator, bank 2
LOCATE COMP "clk50" SITE "C18";
IOBUF PORT "clk50" IO_TYPE=LVCMOS33;

# Sensor clock and lanes, bank 7, LVDS on A sites
LOCATE COMP "sensor_clk" SITE "G3";
IOBUF PORT "sensor_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sensor_sync" SITE "H4";
IOBUF PORT "sensor_sync" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sensor_data[0]" SITE "C1";
IOBUF PORT "sensor_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sensor_data[1]" SITE "A2";
IOBUF PORT "sensor_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sensor_data[2]" SITE "F4";
IOBUF PORT "sensor_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sensor_data[3]" SITE "E4";
IOBUF PORT "sensor_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sensor_data[4]" SITE "C4";
IOBUF PORT "sensor_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sensor_data[5]" SITE "A4";
IOBUF PORT "sensor_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Sensor control, bank 7
LOCATE COMP "sensor_rst_n" SITE "B5";
IOBUF PORT "sensor_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "sensor_en" SITE "C5";
IOBUF PORT "sensor_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "sensor_cfg_sck" SITE "A3";
IOBUF PORT "sensor_cfg_sck" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "sensor_cfg_mosi" SITE "B3";
IOBUF PORT "sensor_cfg_mosi" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "sensor_cfg_miso" SITE "C3";
IOBUF PORT "sensor_cfg_miso" IO_TYPE=LVCMOS25;
LOCATE COMP "sensor_cfg_cs_n" SITE "D3";
IOBUF PORT "sensor_cfg_cs_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# SDRAM A command and address, banks 0 and 1 centre
LOCATE COMP "sdram_a_addr[0]" SITE "E10";
IOBUF PORT "sdram_a_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[1]" SITE "B9";
IOBUF PORT "sdram_a_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[2]" SITE "C10";
IOBUF PORT "sdram_a_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[3]" SITE "A9";
IOBUF PORT "sdram_a_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[4]" SITE "B10";
IOBUF PORT "sdram_a_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[5]" SITE "A10";
IOBUF PORT "sdram_a_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[6]" SITE "A11";
IOBUF PORT "sdram_a_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[7]" SITE "B11";
IOBUF PORT "sdram_a_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[8]" SITE "C11";
IOBUF PORT "sdram_a_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_clk" SITE "D11";
IOBUF PORT "sdram_a_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cke" SITE "E11";
IOBUF PORT "sdram_a_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cs_n" SITE "B12";
IOBUF PORT "sdram_a_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_ras_n" SITE "C12";
IOBUF PORT "sdram_a_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cas_n" SITE "D12";
IOBUF PORT "sdram_a_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_we_n" SITE "E12";
IOBUF PORT "sdram_a_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_ba[0]" SITE "A12";
IOBUF PORT "sdram_a_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_ba[1]" SITE "A13";
IOBUF PORT "sdram_a_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[9]" SITE "B13";
IOBUF PORT "sdram_a_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[10]" SITE "C13";
IOBUF PORT "sdram_a_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[11]" SITE "D13";
IOBUF PORT "sdram_a_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_addr[12]" SITE "E13";
IOBUF PORT "sdram_a_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM A byte 0, bank 0
LOCATE COMP "sdram_a_dq[0]" SITE "A6";
IOBUF PORT "sdram_a_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[1]" SITE "B6";
IOBUF PORT "sdram_a_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[2]" SITE "E6";
IOBUF PORT "sdram_a_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[3]" SITE "D6";
IOBUF PORT "sdram_a_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[4]" SITE "E7";
IOBUF PORT "sdram_a_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[5]" SITE "D7";
IOBUF PORT "sdram_a_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[6]" SITE "C6";
IOBUF PORT "sdram_a_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[7]" SITE "C7";
IOBUF PORT "sdram_a_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[0]" SITE "E8";
IOBUF PORT "sdram_a_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM A byte 1, bank 0
LOCATE COMP "sdram_a_dq[8]" SITE "D8";
IOBUF PORT "sdram_a_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[9]" SITE "C8";
IOBUF PORT "sdram_a_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[10]" SITE "B8";
IOBUF PORT "sdram_a_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[11]" SITE "A7";
IOBUF PORT "sdram_a_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[12]" SITE "A8";
IOBUF PORT "sdram_a_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[13]" SITE "D9";
IOBUF PORT "sdram_a_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[14]" SITE "E9";
IOBUF PORT "sdram_a_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[15]" SITE "C9";
IOBUF PORT "sdram_a_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[1]" SITE "D10";
IOBUF PORT "sdram_a_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM A byte 2, bank 1
LOCATE COMP "sdram_a_dq[16]" SITE "E14";
IOBUF PORT "sdram_a_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[17]" SITE "A15";
IOBUF PORT "sdram_a_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[18]" SITE "B15";
IOBUF PORT "sdram_a_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[19]" SITE "C15";
IOBUF PORT "sdram_a_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[20]" SITE "D15";
IOBUF PORT "sdram_a_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[21]" SITE "E15";
IOBUF PORT "sdram_a_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[22]" SITE "A16";
IOBUF PORT "sdram_a_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[23]" SITE "B16";
IOBUF PORT "sdram_a_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[2]" SITE "C16";
IOBUF PORT "sdram_a_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM A byte 3, bank 1
LOCATE COMP "sdram_a_dq[24]" SITE "D16";
IOBUF PORT "sdram_a_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[25]" SITE "B17";
IOBUF PORT "sdram_a_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[26]" SITE "C17";
IOBUF PORT "sdram_a_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[27]" SITE "A17";
IOBUF PORT "sdram_a_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[28]" SITE "B18";
IOBUF PORT "sdram_a_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[29]" SITE "A18";
IOBUF PORT "sdram_a_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[30]" SITE "B19";
IOBUF PORT "sdram_a_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[31]" SITE "A19";
IOBUF PORT "sdram_a_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[3]" SITE "B20";
IOBUF PORT "sdram_a_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM B command and address, bank 3 upper
LOCATE COMP "sdram_b_clk" SITE "L20";
IOBUF PORT "sdram_b_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_cke" SITE "M20";
IOBUF PORT "sdram_b_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_cs_n" SITE "L19";
IOBUF PORT "sdram_b_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_ras_n" SITE "M19";
IOBUF PORT "sdram_b_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_cas_n" SITE "L16";
IOBUF PORT "sdram_b_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_we_n" SITE "L17";
IOBUF PORT "sdram_b_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_ba[0]" SITE "L18";
IOBUF PORT "sdram_b_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_ba[1]" SITE "M18";
IOBUF PORT "sdram_b_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[0]" SITE "N16";
IOBUF PORT "sdram_b_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[1]" SITE "M17";
IOBUF PORT "sdram_b_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[2]" SITE "N18";
IOBUF PORT "sdram_b_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[3]" SITE "P17";
IOBUF PORT "sdram_b_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[4]" SITE "N17";
IOBUF PORT "sdram_b_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[5]" SITE "P16";
IOBUF PORT "sdram_b_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[6]" SITE "R16";
IOBUF PORT "sdram_b_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM B upper address, bank 6
LOCATE COMP "sdram_b_addr[7]" SITE "K3";
IOBUF PORT "sdram_b_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[8]" SITE "K2";
IOBUF PORT "sdram_b_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[9]" SITE "K1";
IOBUF PORT "sdram_b_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[10]" SITE "K4";
IOBUF PORT "sdram_b_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[11]" SITE "K5";
IOBUF PORT "sdram_b_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_addr[12]" SITE "L4";
IOBUF PORT "sdram_b_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM B byte 0, bank 6
LOCATE COMP "sdram_b_dq[0]" SITE "L5";
IOBUF PORT "sdram_b_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[1]" SITE "M5";
IOBUF PORT "sdram_b_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[2]" SITE "M4";
IOBUF PORT "sdram_b_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[3]" SITE "N5";
IOBUF PORT "sdram_b_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[4]" SITE "N4";
IOBUF PORT "sdram_b_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[5]" SITE "P5";
IOBUF PORT "sdram_b_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[6]" SITE "N3";
IOBUF PORT "sdram_b_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[7]" SITE "M3";
IOBUF PORT "sdram_b_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[0]" SITE "L3";
IOBUF PORT "sdram_b_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM B byte 1, bank 6
LOCATE COMP "sdram_b_dq[8]" SITE "L2";
IOBUF PORT "sdram_b_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[9]" SITE "N2";
IOBUF PORT "sdram_b_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[10]" SITE "M1";
IOBUF PORT "sdram_b_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[11]" SITE "L1";
IOBUF PORT "sdram_b_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[12]" SITE "N1";
IOBUF PORT "sdram_b_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[13]" SITE "P1";
IOBUF PORT "sdram_b_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[14]" SITE "P2";
IOBUF PORT "sdram_b_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[15]" SITE "P3";
IOBUF PORT "sdram_b_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[1]" SITE "P4";
IOBUF PORT "sdram_b_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM B byte 2, bank 3
LOCATE COMP "sdram_b_dq[16]" SITE "R17";
IOBUF PORT "sdram_b_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[17]" SITE "T16";
IOBUF PORT "sdram_b_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[18]" SITE "N19";
IOBUF PORT "sdram_b_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[19]" SITE "N20";
IOBUF PORT "sdram_b_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[20]" SITE "P19";
IOBUF PORT "sdram_b_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[21]" SITE "P18";
IOBUF PORT "sdram_b_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[22]" SITE "P20";
IOBUF PORT "sdram_b_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[23]" SITE "R20";
IOBUF PORT "sdram_b_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[2]" SITE "T20";
IOBUF PORT "sdram_b_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM B byte 3, bank 3
LOCATE COMP "sdram_b_dq[24]" SITE "U20";
IOBUF PORT "sdram_b_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[25]" SITE "T19";
IOBUF PORT "sdram_b_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[26]" SITE "R18";
IOBUF PORT "sdram_b_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[27]" SITE "U19";
IOBUF PORT "sdram_b_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[28]" SITE "T18";
IOBUF PORT "sdram_b_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[29]" SITE "U18";
IOBUF PORT "sdram_b_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[30]" SITE "U17";
IOBUF PORT "sdram_b_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[31]" SITE "U16";
IOBUF PORT "sdram_b_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[3]" SITE "T17";
IOBUF PORT "sdram_b_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# RGMII transmit, bank 2
LOCATE COMP "rgmii_txc" SITE "C20";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "D19";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "E19";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "E20";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "F19";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "F20";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# RGMII receive, bank 2
LOCATE COMP "rgmii_rxc" SITE "J19";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_ctl" SITE "K19";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[0]" SITE "J20";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[1]" SITE "K20";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[2]" SITE "J18";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[3]" SITE "K18";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;

# PHY management, bank 2
LOCATE COMP "phy_mdc" SITE "G20";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio" SITE "G19";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n" SITE "H20";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# Microcontroller port and LEDs, bank 2
LOCATE COMP "mcu_sck" SITE "D18";
IOBUF PORT "mcu_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "mcu_cs_n" SITE "E17";
IOBUF PORT "mcu_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "mcu_mosi" SITE "E18";
IOBUF PORT "mcu_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "mcu_miso" SITE "F18";
IOBUF PORT "mcu_miso" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "mcu_irq" SITE "F17";
IOBUF PORT "mcu_irq" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[0]" SITE "G18";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "G16";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
