// Control register file
module regfile
  import pc_pkg::*;
  import ctrl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // register bus, answered in the next cycle
  input  logic                 req,
  input  logic                 we,
  input  logic [11:0]          addr,
  input  logic [31:0]          wdata,
  output logic                 ack,
  output logic [31:0]          rdata,
  output logic                 err,
  output logic                 unmapped,

  // control
  output logic                 run_enable,
  output logic                 run_start,
  output logic                 trace_enable,
  output logic [N_DOMAINS-1:0] domain_reset_req,

  // status, asynchronous inputs are synchronized here
  input  logic [7:0]           status_async,
  input  logic                 link_down_async,
  input  logic [N_DOMAINS-1:0] domain_in_reset,
  input  logic [15:0]          window_stuck,
  output logic                 mcu_irq,

  // settings groups
  output eth_settings_t        eth_settings,
  output logic                 eth_load,
  input  logic                 eth_busy,
  output sensor_settings_t     sensor_settings,
  output logic                 sensor_load,
  input  logic                 sensor_busy,

  // detector parameter shadows
  output det_params_t          det_shadow,
  output logic                 det_apply,
  input  logic                 det_pending,
  input  logic                 det_bank
);

  logic [7:0]  status_sync;
  logic [1:0]  status_latched;
  logic [1:0]  status_clear;
  logic        link_down;
  logic [31:0] status, irq_mask, scratch;
  logic        hit, shadow_hit, fixed_hit;
  logic [31:0] read_value;
  logic        write;
  logic        boot;

  // Keep the shadows as one word per field, masked to the field width
  logic [31:0] dp_words [DP_WORDS];
  logic [6:0]  dp_index;

  assign dp_index = addr[6:0];

  // Mark the shadow offsets that this build maps
  logic [127:0] dp_hit;

  for (genvar i = 0; i < 128; i++) begin : g_hit
    assign dp_hit[i] = dp_mapped(i);
  end

  chain_len_check #(.CHAIN_LEN(CHAIN_LEN)) chain_len ();

  assign write = req && we;

  sync_bit #(.WIDTH(8)) status_in_sync (.clk(clk), .d(status_async), .q(status_sync));
  sync_bit #(.INIT(1'b1)) link_down_sync (.clk(clk), .d(link_down_async), .q(link_down));

  assign status = {14'd0, det_bank, det_pending, status_latched, status_sync[5:0], 2'd0, link_down, domain_in_reset};

  // Latch the pixel overflow and the sync fault until 1 is written to their
  // STATUS bit, because both last only a few cycles at the synchronizer. The
  // clear acts in the cycle after the write, and a set in that cycle wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) status_latched <= '0;
    else status_latched <= status_sync[7:6] | (status_latched & ~status_clear);
  end

  // Decode a read and flag offsets with no register
  always_comb begin
    fixed_hit  = 1'b1;
    read_value = '0;

    case (addr)
      R_ID:            read_value = ID_VALUE;
      R_VERSION:       read_value = VERSION_VALUE;
      R_CONTROL:       read_value = {29'd0, trace_enable, 1'b0, run_enable};
      R_STATUS:        read_value = status;
      R_IRQ_MASK:      read_value = irq_mask;
      R_SCRATCH:       read_value = scratch;
      R_WINDOW_STUCK:  read_value = {16'd0, window_stuck};
      R_CHAIN_LEN:     read_value = 32'(CHAIN_LEN);

      R_ETH_CTRL:      read_value = {30'd0, eth_busy, eth_settings.enable};
      R_ETH_SRC_MAC_H: read_value = {16'd0, eth_settings.src_mac[47:32]};
      R_ETH_SRC_MAC_L: read_value = eth_settings.src_mac[31:0];
      R_ETH_DST_MAC_H: read_value = {16'd0, eth_settings.dst_mac[47:32]};
      R_ETH_DST_MAC_L: read_value = eth_settings.dst_mac[31:0];
      R_ETH_SRC_IP:    read_value = eth_settings.src_ip;
      R_ETH_DST_IP:    read_value = eth_settings.dst_ip;
      R_ETH_PORTS:     read_value = {eth_settings.src_port, eth_settings.dst_port};
      R_ETH_FLUSH_US:  read_value = {16'd0, eth_settings.flush_us};
      R_ETH_APPLY:     read_value = {31'd0, eth_busy};

      R_SENSOR_K0:     read_value = {sensor_settings.k01, sensor_settings.k00};
      R_SENSOR_K1:     read_value = {sensor_settings.k11, sensor_settings.k10};
      R_SENSOR_SHIFT:  read_value = {27'd0, sensor_settings.scale_shift};
      R_SENSOR_APPLY:  read_value = {31'd0, sensor_busy};

      R_DP_APPLY:      read_value = {30'd0, det_bank, det_pending};

      // Shadows are write-only, because a read-back multiplexer over 971
      // bits would cost more LUTs than the rest of the unit
      default: fixed_hit = 1'b0;
    endcase

    shadow_hit = addr >= R_DP_BASE && addr < R_DP_BASE + 12'(DP_WORDS) && dp_hit[dp_index];
    hit        = fixed_hit || shadow_hit;
  end

  function automatic logic [31:0] dp_mask(input int index);
    return dp_width(index) == 32 ? 32'hFFFF_FFFF : (32'd1 << dp_width(index)) - 1;
  endfunction

  // Assemble the parameter set from the shadows. Each field is built as a
  // plain vector and joined in declaration order, because Icarus cannot
  // assign into a member of a packed struct array.
  logic [N_DYES*32-1:0]              mu;
  logic [N_DYES*17-1:0]              invnorm;
  logic [N_CLASSES*16-1:0]           coef_a, coef_b, coef_e;
  logic [N_CLASSES*EMIT_W-1:0]       coef_c;
  logic [N_DYES*CHAIN_LEN*TRANS_W-1:0] t_start;
  logic [N_DYES*TRANS_W-1:0]         t_ext, t_end;

  for (genvar d = 0; d < N_DYES; d++) begin : g_dye
    assign mu[d*32 +: 32]                = dp_words[DP_MU + d];
    assign invnorm[d*17 +: 17]           = dp_words[DP_INVNORM + d][16:0];
    assign t_ext[d*TRANS_W +: TRANS_W]   = dp_words[DP_T_EXT + d][TRANS_W-1:0];
    assign t_end[d*TRANS_W +: TRANS_W]   = dp_words[DP_T_END + d][TRANS_W-1:0];
    for (genvar p = 0; p < CHAIN_LEN; p++) begin : g_position
      assign t_start[(d*CHAIN_LEN + p)*TRANS_W +: TRANS_W] =
        dp_words[DP_T_START + DP_T_STRIDE * d + p][TRANS_W-1:0];
    end
  end

  for (genvar k = 0; k < N_CLASSES; k++) begin : g_class
    assign coef_a[k*16 +: 16]         = dp_words[DP_COEF_A + k][15:0];
    assign coef_b[k*16 +: 16]         = dp_words[DP_COEF_B + k][15:0];
    assign coef_e[k*16 +: 16]         = dp_words[DP_COEF_E + k][15:0];
    assign coef_c[k*EMIT_W +: EMIT_W] = dp_words[DP_COEF_C + k][EMIT_W-1:0];
  end

  assign det_shadow = {mu, invnorm, coef_a, coef_b, coef_e, coef_c,
                       dp_words[DP_QUAD_SHIFT][4:0], dp_words[DP_T_STAY][TRANS_W-1:0],
                       t_start, t_ext, t_end, dp_words[DP_P_INIT][METRIC_W-1:0],
                       dp_words[DP_BASE_SHIFT][3:0], dp_words[DP_GAIN_SHIFT][3:0],
                       dp_words[DP_INIT_BASE], dp_words[DP_INIT_GAIN][15:0]};

  // Write a shadow, refused while an apply is pending. A hole of a short
  // chain is never hit, so its word stays 0 and synthesis removes it.
  for (genvar i = 0; i < DP_WORDS; i++) begin : g_shadow
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) dp_words[i] <= '0;
      else if (write && shadow_hit && !det_pending && dp_index == 7'(i))
        dp_words[i] <= wdata & dp_mask(i);
    end
  end

  // Answer every access in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack      <= 1'b0;
      err      <= 1'b0;
      unmapped <= 1'b0;
      rdata    <= '0;
    end else begin
      ack      <= req;
      unmapped <= req && !hit;
      err      <= req && we && shadow_hit && det_pending;
      rdata    <= (req && !we && hit) ? read_value : '0;
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable       <= 1'b0;
      run_start        <= 1'b0;
      trace_enable     <= 1'b0;
      domain_reset_req <= '0;
      irq_mask         <= '0;
      scratch          <= '0;
      eth_settings     <= ETH_RESET;
      eth_load         <= 1'b0;
      sensor_settings  <= SENSOR_RESET;
      sensor_load      <= 1'b0;
      det_apply        <= 1'b0;
      mcu_irq          <= 1'b0;
      status_clear     <= '0;
      boot             <= 1'b1;
    end else begin
      run_start        <= 1'b0;
      domain_reset_req <= '0;
      boot             <= 1'b0;

      // Send the reset values once, so no domain ever sees an empty set
      eth_load         <= boot;
      sensor_load      <= boot;
      det_apply        <= 1'b0;
      mcu_irq          <= |(status & irq_mask);
      status_clear     <= '0;

      if (write) begin
        case (addr)
          R_CONTROL: begin
            run_enable       <= wdata[0];
            run_start        <= wdata[1];
            trace_enable     <= wdata[2];
            domain_reset_req <= wdata[8 +: N_DOMAINS];
          end
          R_STATUS:        status_clear <= wdata[15:14];
          R_IRQ_MASK:      irq_mask <= wdata;
          R_SCRATCH:       scratch <= wdata;

          R_ETH_CTRL: begin
            eth_settings.enable <= wdata[0];
            eth_load            <= 1'b1;
          end
          R_ETH_SRC_MAC_H: eth_settings.src_mac[47:32] <= wdata[15:0];
          R_ETH_SRC_MAC_L: eth_settings.src_mac[31:0]  <= wdata;
          R_ETH_DST_MAC_H: eth_settings.dst_mac[47:32] <= wdata[15:0];
          R_ETH_DST_MAC_L: eth_settings.dst_mac[31:0]  <= wdata;
          R_ETH_SRC_IP:    eth_settings.src_ip <= wdata;
          R_ETH_DST_IP:    eth_settings.dst_ip <= wdata;
          R_ETH_PORTS:     {eth_settings.src_port, eth_settings.dst_port} <= wdata;
          R_ETH_FLUSH_US:  eth_settings.flush_us <= wdata[15:0];
          R_ETH_APPLY:     eth_load <= 1'b1;

          R_SENSOR_K0:     {sensor_settings.k01, sensor_settings.k00} <= wdata;
          R_SENSOR_K1:     {sensor_settings.k11, sensor_settings.k10} <= wdata;
          R_SENSOR_SHIFT:  sensor_settings.scale_shift <= wdata[4:0];
          R_SENSOR_APPLY:  sensor_load <= 1'b1;

          R_DP_APPLY:      det_apply <= 1'b1;

          default: ;
        endcase
      end
    end
  end


endmodule
