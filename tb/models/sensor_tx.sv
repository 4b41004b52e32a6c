// Sensor tile serializer model
`timescale 1ps / 1ps

module sensor_tx #(
  parameter int  BIT_PS = 1666,
  parameter real CLOCK_HALF_PS = BIT_PS
) (
  output logic       sensor_clk,
  output logic [5:0] sensor_data,
  output logic       sensor_sync
);

  localparam logic [11:0] CODE_TRAIN = 12'hFC0;
  localparam logic [11:0] CODE_IDLE  = 12'h000;

  // lane skew in ps, lane 6 is the sync lane
  // Lane 6 switches 40 ps after a bit boundary, inside the sampling window at tap 0.
  int   skew_ps [7] = '{300, BIT_PS + 900, 1100, 2 * BIT_PS + 200, 700, BIT_PS + 1500, 40};
  bit   clock_on = 1'b1;
  logic [6:0]       lane_bit = '0;
  logic [6:0]       lane_pin = '0;
  logic [6:0][31:0] lane_history = '0;
  longint           slots_sent = 0;
  logic [6:0][11:0] pending [$];

  // Forwarded clock, edge-aligned with the data. The bench sets its offset
  // and a sine wander around it in ppm of CLOCK_HALF_PS.
  real ppm = 0.0;
  real wander_ppm = 0.0;
  real wander_us = 1000.0;

  initial begin
    real edge_ps;
    sensor_clk = 1'b0;
    edge_ps = 0.0;
    forever begin
      edge_ps += CLOCK_HALF_PS / (1.0 + 1.0e-6 * (ppm + wander_ppm * $sin(6.2831853e-6 * edge_ps / wander_us)));
      #(edge_ps - $realtime);
      if (clock_on) sensor_clk = !sensor_clk;
    end
  end

  // Whole bits of skew come from a shift register and only the fraction of a bit
  // from a delay, because a delayed assignment keeps one pending change at a time.
  for (genvar l = 0; l < 7; l++) begin : g_lane
    always @(lane_bit[l]) lane_pin[l] <= #(skew_ps[l] % BIT_PS) lane_bit[l];
  end

  assign sensor_data = lane_pin[5:0];
  assign sensor_sync = lane_pin[6];

  // shift out queued slots, IDLE when none is queued
  initial begin
    logic [6:0][11:0] words;
    forever begin
      words = '0;
      if (pending.size() > 0) words = pending.pop_front();
      for (int b = 11; b >= 0; b--) begin
        @(sensor_clk);
        for (int l = 0; l < 7; l++) begin
          lane_history[l] = {lane_history[l][30:0], words[l][b]};
          lane_bit[l]     = lane_history[l][skew_ps[l] / BIT_PS];
        end
      end
      slots_sent++;
    end
  end

  // queue one slot and wait until it is on its way
  task automatic send_slot(input logic [6:0][11:0] words);
    pending.push_back(words);
    while (pending.size() > 1) @(sensor_clk);
  endtask

  task automatic send_code(input logic [11:0] code);
    logic [6:0][11:0] words;
    words = '0;
    words[6] = code;
    send_slot(words);
  endtask

  task automatic send_train(input int count);
    logic [6:0][11:0] words;
    for (int l = 0; l < 7; l++) words[l] = CODE_TRAIN;
    repeat (count) send_slot(words);
  endtask

  task automatic send_idle(input int count);
    repeat (count) send_code(CODE_IDLE);
  endtask

endmodule
