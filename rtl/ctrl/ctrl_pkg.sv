// Register map of the ctrl unit
package ctrl_pkg;

  // Clock domains that reset_ctrl can reset, indexed for the top level
  /* verilator lint_off UNUSEDPARAM */
  localparam int N_DOMAINS  = 5;
  localparam int DOM_SENSOR = 0;
  localparam int DOM_SDRAM  = 1;
  localparam int DOM_ETH    = 2;
  localparam int DOM_DET    = 3;
  localparam int DOM_RX     = 4;
  /* verilator lint_on UNUSEDPARAM */

  // Unit windows. Each is 4,096 words at addr[15:12], except calibration,
  // which takes two. The register file sits below them at 0x0000. To add a
  // unit, raise N_WINDOWS, add a row and connect its local bus at the top.
  localparam int N_WINDOWS = 12;

  typedef struct packed {
    logic [15:0] base;
    logic [15:0] mask;
  } window_t;

  function automatic window_t window(input int w);
    case (w)
      0:       return '{16'h1000, 16'hF000};   // sensor control and clock monitor, ctrl
      1:       return '{16'h2000, 16'hF000};   // sensor receiver, sensor
      2:       return '{16'h3000, 16'hF000};   // conditioning counters and offsets, sensor
      3:       return '{16'h4000, 16'hE000};   // calibration, sensor
      4:       return '{16'h6000, 16'hF000};   // trace list, sensor
      5:       return '{16'h7000, 16'hF000};   // corner turn, ctrl
      6:       return '{16'h8000, 16'hF000};   // sensor control pins and PHY receive activity, ctrl
      7:       return '{16'h9000, 16'hF000};   // MDIO master, ctrl
      8:       return '{16'hA000, 16'hF000};   // lane 0, det
      9:       return '{16'hB000, 16'hF000};   // lane 1, det
      10:      return '{16'hC000, 16'hF000};   // network receive and board tests, eth
      default: return '{16'hD000, 16'hF000};   // SDRAM self-test, sdram
    endcase
  endfunction

  // Each reads one half of the entry, for simulators that cannot select a
  // member of a function result
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] window_base(input int w);
    window_t entry;
    entry = window(w);
    return entry.base;
  endfunction

  function automatic logic [15:0] window_mask(input int w);
    window_t entry;
    entry = window(w);
    return entry.mask;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [15:0] REGFILE_MASK = 16'hF000;

  // Register file, word offsets in window 0
  localparam logic [11:0] R_ID            = 12'h000;
  localparam logic [11:0] R_VERSION       = 12'h001;
  localparam logic [11:0] R_CONTROL       = 12'h002;
  localparam logic [11:0] R_STATUS        = 12'h003;
  localparam logic [11:0] R_IRQ_MASK      = 12'h004;
  localparam logic [11:0] R_SCRATCH       = 12'h005;
  localparam logic [11:0] R_WINDOW_STUCK  = 12'h006;
  localparam logic [11:0] R_CHAIN_LEN     = 12'h007;

  localparam logic [11:0] R_ETH_CTRL      = 12'h010;
  localparam logic [11:0] R_ETH_SRC_MAC_H = 12'h011;
  localparam logic [11:0] R_ETH_SRC_MAC_L = 12'h012;
  localparam logic [11:0] R_ETH_DST_MAC_H = 12'h013;
  localparam logic [11:0] R_ETH_DST_MAC_L = 12'h014;
  localparam logic [11:0] R_ETH_SRC_IP    = 12'h015;
  localparam logic [11:0] R_ETH_DST_IP    = 12'h016;
  localparam logic [11:0] R_ETH_PORTS     = 12'h017;
  localparam logic [11:0] R_ETH_FLUSH_US  = 12'h018;
  localparam logic [11:0] R_ETH_APPLY     = 12'h01F;

  localparam logic [11:0] R_SENSOR_K0     = 12'h020;
  localparam logic [11:0] R_SENSOR_K1     = 12'h021;
  localparam logic [11:0] R_SENSOR_SHIFT  = 12'h022;
  localparam logic [11:0] R_SENSOR_APPLY  = 12'h02F;

  // Detector parameter shadows, one register per field at R_DP_BASE +
  // index, for dye d, class k and chain position p (1..CHAIN_LEN).
  // t_start keeps a stride of eight in every build, so a shorter chain
  // leaves holes and the map does not depend on CHAIN_LEN.
  localparam logic [11:0] R_DP_BASE       = 12'h100;
  localparam logic [11:0] R_DP_APPLY      = 12'h1FF;

  localparam int DP_MU         = 0;    // + d, channel 1 in 31:16
  localparam int DP_INVNORM    = 4;    // + d
  localparam int DP_COEF_A     = 8;    // + k
  localparam int DP_COEF_B     = 13;   // + k
  localparam int DP_COEF_E     = 18;   // + k
  localparam int DP_COEF_C     = 23;   // + k
  localparam int DP_QUAD_SHIFT = 28;
  localparam int DP_T_STAY     = 29;
  localparam int DP_P_INIT     = 30;
  localparam int DP_BASE_SHIFT = 31;
  localparam int DP_GAIN_SHIFT = 32;
  localparam int DP_INIT_BASE  = 33;   // channel 1 in 31:16
  localparam int DP_INIT_GAIN  = 34;
  localparam int DP_T_EXT      = 35;   // + d
  localparam int DP_T_END      = 39;   // + d
  localparam int DP_T_START    = 43;   // + DP_T_STRIDE d + p - 1
  localparam int DP_T_STRIDE   = 8;
  localparam int DP_WORDS      = DP_T_START + pc_pkg::N_DYES * DP_T_STRIDE;

  // Tell whether a shadow index has a register in this build
  function automatic logic dp_mapped(input int index);
    if (index < DP_T_START) return 1'b1;
    if (index >= DP_WORDS)  return 1'b0;
    return (index - DP_T_START) % DP_T_STRIDE < pc_pkg::CHAIN_LEN;
  endfunction

  // Width of each shadow register
  function automatic int dp_width(input int index);
    if (index < DP_INVNORM)    return 32;
    if (index < DP_COEF_A)     return 17;
    if (index < DP_COEF_C)     return 16;
    if (index < DP_QUAD_SHIFT) return 10;
    if (index == DP_QUAD_SHIFT) return 5;
    if (index == DP_T_STAY)    return 10;
    if (index == DP_P_INIT)    return 14;
    if (index <= DP_GAIN_SHIFT) return 4;
    if (index == DP_INIT_BASE) return 32;
    if (index == DP_INIT_GAIN) return 16;
    return 10;
  endfunction

  localparam logic [31:0] ID_VALUE      = 32'h5043_4331;
  // Major 3 is the register map of release 1.2, with the rx domain reset and
  // the network receive window
  localparam logic [31:0] VERSION_VALUE = 32'h0003_0000;

  // Settings vectors carried by settings_xfer
  localparam int ETH_SETTINGS_W    = 1 + 48 + 48 + 32 + 32 + 16 + 16 + 16;
  localparam int SENSOR_SETTINGS_W = 4 * 16 + 5;

  typedef struct packed {
    logic        enable;
    logic [47:0] src_mac;
    logic [47:0] dst_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [15:0] flush_us;
  } eth_settings_t;

  typedef struct packed {
    logic [15:0] k00;
    logic [15:0] k01;
    logic [15:0] k10;
    logic [15:0] k11;
    logic [4:0]  scale_shift;
  } sensor_settings_t;

  // Reset values of the settings groups
  localparam eth_settings_t ETH_RESET = {1'b0, 48'd0, 48'd0, 32'd0, 32'd0, 16'd0, 16'd0, 16'd100};
  localparam sensor_settings_t SENSOR_RESET = {16'h4000, 16'h0000, 16'h0000, 16'h4000, 5'd18};

endpackage
