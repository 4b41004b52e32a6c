// Sensor control and status
module sensor_ctrl #(
  parameter int WINDOW       = 4096,
  parameter int COUNT_MIN    = 365,
  parameter int COUNT_MAX    = 403,
  parameter int GOOD_WINDOWS = 8,
  parameter int STEP_CYCLES  = 16,
  localparam int LANES       = 7
) (
  input  logic                    clk,
  input  logic                    rst,

  // from the sensor domain, asynchronous
  input  logic                    sclk_div,
  input  logic                    rx_sync_fault,
  input  logic                    rx_trained,
  input  logic                    rx_aligned,
  input  logic [LANES-1:0][3:0]   rx_learned_slip,
  input  logic [LANES-1:0][1:0]   rx_learned_word,
  input  logic [LANES-1:0][6:0]   rx_learned_tap,
  input  logic [LANES-1:0][7:0]   rx_eye_width,
  input  logic [3:0]              rx_state,
  input  logic                    rx_realigned,
  input  logic [LANES-2:0]        rx_realign_lanes,

  // the sensor domain's asynchronous reset as the reset sequencer drives it,
  // a flop of this clock (low = in reset), from any source
  input  logic                    sensor_arst_n,

  // clock and reset control
  output logic                    sensor_rst_req,
  output logic                    eclk_stop,
  output logic                    cdiv_rst,

  // quasi-static settings for the receiver
  output logic                    restore_en,
  output logic [LANES-1:0][3:0]   restore_slip,
  output logic [LANES-1:0][1:0]   restore_word,
  output logic [LANES-1:0][6:0]   tap_value,
  output logic                    tap_load_toggle,
  output logic                    tap_override,

  // local register bus
  input  logic                    lb_req,
  input  logic                    lb_we,
  input  logic [15:0]             lb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // registers use bits 14:0 at most
  input  logic [31:0]             lb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    lb_ack,
  output logic [31:0]             lb_rdata
);

  // synchronize receiver status
  (* async_reg = "true" *) logic [1:0] fault_sync;
  (* async_reg = "true" *) logic [1:0] trained_sync;
  (* async_reg = "true" *) logic [1:0] aligned_sync;
  (* async_reg = "true" *) logic [1:0][3:0] state_sync;
  (* async_reg = "true" *) logic [1:0] realign_sync;
  logic fault_last;
  logic trained_last;
  logic realign_last;
  logic [1:0] capture_delay;
  logic [1:0] realign_delay;
  logic [2:0] sensor_up_count;
  logic       copy_allowed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fault_sync    <= '0;
      trained_sync  <= '0;
      aligned_sync  <= '0;
      state_sync    <= '0;
      fault_last    <= 1'b0;
      trained_last  <= 1'b0;
      capture_delay <= '0;
      realign_sync  <= '0;
      realign_last  <= 1'b0;
      realign_delay <= '0;
      sensor_up_count <= '0;
    end else begin
      fault_sync    <= {fault_sync[0], rx_sync_fault};
      trained_sync  <= {trained_sync[0], rx_trained};
      aligned_sync  <= {aligned_sync[0], rx_aligned};
      state_sync    <= {state_sync[0], rx_state};
      fault_last    <= fault_sync[1];
      trained_last  <= trained_sync[1];
      capture_delay <= {capture_delay[0], trained_sync[1] && !trained_last};
      realign_sync  <= {realign_sync[0], rx_realigned};
      realign_last  <= realign_sync[1];
      realign_delay <= {realign_delay[0], realign_sync[1] && !realign_last};
      if (!sensor_arst_n)               sensor_up_count <= '0;
      else if (sensor_up_count != 3'd7) sensor_up_count <= sensor_up_count + 1'b1;
    end
  end

  // A copy may take the receiver's learned alignment only when the sensor
  // domain has not been reset since the rise that started it, because a reset
  // clears the learned values asynchronously. The copy's edge is the fifth
  // after the rise of rx_trained or rx_realigned (two synchronizer stages, the
  // edge detect, one delay stage, the copy), the sixth when the first stage
  // resolves late. The copy is refused when the domain's reset was low at any
  // of the last eight edges including the copy's own; a reset that began
  // earlier is still low then, since the sequencer holds it for HOLD_CYCLES
  // (32) cycles or more.
  assign copy_allowed = sensor_arst_n && sensor_up_count == 3'd7;

  // monitor and sequencer
  logic       window_done;
  logic       window_good;
  logic [15:0] window_count;
  logic       monitor_restart;
  logic       monitor_enable;
  logic       hold;
  logic       retrain;
  logic       clock_fault;
  logic       released;
  logic [2:0] seq_state;
  logic       sync_fault;

  assign sync_fault = fault_sync[1] && !fault_last && !sensor_rst_req;

  clock_monitor #(
    .WINDOW    (WINDOW),
    .COUNT_MIN (COUNT_MIN),
    .COUNT_MAX (COUNT_MAX)
  ) monitor (
    .clk          (clk),
    .rst          (rst),
    .sclk_div     (sclk_div),
    .restart      (monitor_restart),
    .window_done  (window_done),
    .window_good  (window_good),
    .window_count (window_count)
  );

  sensor_recovery #(
    .GOOD_WINDOWS (GOOD_WINDOWS),
    .STEP_CYCLES  (STEP_CYCLES)
  ) recovery (
    .clk             (clk),
    .rst             (rst),
    .window_done     (window_done),
    .window_good     (window_good),
    .monitor_enable  (monitor_enable),
    .sync_fault      (sync_fault),
    .retrain         (retrain),
    .hold            (hold),
    .sensor_rst_req  (sensor_rst_req),
    .eclk_stop       (eclk_stop),
    .cdiv_rst        (cdiv_rst),
    .monitor_restart (monitor_restart),
    .clock_fault     (clock_fault),
    .released        (released),
    .seq_state       (seq_state)
  );

  // registers
  logic [LANES-1:0][6:0] tap_setting;
  logic [LANES-1:0][6:0] restore_tap;
  logic [LANES-1:0][7:0] restore_eye;
  logic [15:0] clock_faults;
  logic [15:0] sync_faults;
  logic [15:0] recoveries;
  logic [15:0] realignments;
  logic [LANES-2:0] realigned_lanes;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      monitor_enable  <= 1'b1;
      hold            <= 1'b0;
      retrain         <= 1'b0;
      restore_en      <= 1'b0;
      restore_slip    <= '0;
      restore_word    <= '0;
      tap_setting     <= '0;
      restore_tap     <= '0;
      restore_eye     <= '0;
      tap_value       <= '0;
      tap_override    <= 1'b0;
      tap_load_toggle <= 1'b0;
      clock_faults    <= '0;
      sync_faults     <= '0;
      recoveries      <= '0;
      realignments    <= '0;
      realigned_lanes <= '0;
      lb_ack          <= 1'b0;
      lb_rdata        <= '0;
    end else begin
      retrain <= 1'b0;
      lb_ack  <= lb_req;

      // count events
      if (clock_fault) clock_faults <= clock_faults + 1'b1;
      if (sync_fault)  sync_faults  <= sync_faults + 1'b1;
      if (released)    recoveries   <= recoveries + 1'b1;

      // count each realignment, and copy its lanes, which the receiver holds
      // until the next sensor reset
      if (realign_delay[1]) begin
        realignments    <= realignments + 1'b1;
        realigned_lanes <= rx_realign_lanes;
      end

      // keep what the receiver learned for the next restart, or moved on the
      // first FS, unless the sensor domain has been reset since
      // Take its taps into tap_value as well, because a domain reset from the
      // register bus reloads tap_value and then restores the saved slips.
      if ((capture_delay[1] || realign_delay[1]) && !sensor_rst_req && copy_allowed) begin
        restore_slip <= rx_learned_slip;
        restore_word <= rx_learned_word;
        restore_tap  <= rx_learned_tap;
        restore_eye  <= rx_eye_width;
        tap_value    <= rx_learned_tap;
        restore_en   <= 1'b1;
      end

      // Hand the receiver the taps that its saved alignment was learned with,
      // because it loads tap_value at every release and a tap written since
      // then moves each lane by its own fraction of a bit.
      if (sensor_rst_req) tap_value <= restore_en ? restore_tap : tap_setting;

      // drop the alignment before a retrain so that the receiver trains again
      if (retrain) restore_en <= 1'b0;

      if (lb_req && lb_we) begin
        casez (lb_addr)
          16'h0000: begin
            monitor_enable <= lb_wdata[0];
            hold           <= lb_wdata[1];
            retrain        <= lb_wdata[2];
            tap_override   <= lb_wdata[4];
            if (lb_wdata[3] && !sensor_rst_req) begin
              tap_value       <= tap_setting;
              tap_load_toggle <= !tap_load_toggle;
            end
            if (lb_wdata[5]) begin
              clock_faults <= '0;
              sync_faults  <= '0;
              recoveries   <= '0;
              realignments <= '0;
            end
          end
          16'h0006: restore_en <= lb_wdata[0];
          16'b0000_0000_0000_1???: if (lb_addr[2:0] != 3'd7) tap_setting[lb_addr[2:0]] <= lb_wdata[6:0];
          16'b0000_0000_0001_0???: if (lb_addr[2:0] != 3'd7) begin
            restore_slip[lb_addr[2:0]] <= lb_wdata[3:0];
            restore_word[lb_addr[2:0]] <= lb_wdata[5:4];
            restore_tap[lb_addr[2:0]]  <= lb_wdata[14:8];
          end
          default: ;
        endcase
      end

      if (lb_req) begin
        casez (lb_addr)
          16'h0000: lb_rdata <= {27'd0, tap_override, 2'd0, hold, monitor_enable};
          16'h0001: lb_rdata <= {20'd0, state_sync[1], 1'b0, seq_state, aligned_sync[1], trained_sync[1], window_good,
                                 sensor_rst_req};
          16'h0002: lb_rdata <= {16'd0, clock_faults};
          16'h0003: lb_rdata <= {16'd0, sync_faults};
          16'h0004: lb_rdata <= {16'd0, recoveries};
          16'h0005: lb_rdata <= {16'd0, window_count};
          16'h0006: lb_rdata <= {31'd0, restore_en};
          16'h0007: lb_rdata <= {10'd0, realigned_lanes, realignments};
          16'b0000_0000_0000_1???: lb_rdata <= (lb_addr[2:0] == 3'd7) ? 32'd0 : {25'd0, tap_setting[lb_addr[2:0]]};
          16'b0000_0000_0001_0???: lb_rdata <= (lb_addr[2:0] == 3'd7) ? 32'd0
                                             : {8'd0, restore_eye[lb_addr[2:0]], 1'b0, restore_tap[lb_addr[2:0]], 2'd0,
                                                restore_word[lb_addr[2:0]], restore_slip[lb_addr[2:0]]};
          default: lb_rdata <= '0;
        endcase
      end
    end
  end

endmodule
