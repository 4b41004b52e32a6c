// PHY management port model
`timescale 1ns / 1ps
module phy_mdio_model #(
  // setup and hold at the PHY, from the external interface timing budget
  parameter real SETUP_NS = 180.0,
  parameter real HOLD_NS  = 180.0
) (
  input  logic mdc,
  input  logic mdio_o,
  input  logic mdio_oe,
  output logic mdio_i
);

  logic [15:0] registers [32];
  logic [15:0] last_write = '0;
  logic [12:0] command;
  logic [15:0] data;
  logic        drive = 0;
  logic        value = 1;
  int          ones = 0;
  int          index = -1;

  assign mdio_i = mdio_oe ? mdio_o : (drive ? value : 1'b1);

  // Time the last change of the station's side of the line, which the
  // pull-up holds high while the station releases it
  wire     station = mdio_oe ? mdio_o : 1'b1;
  realtime station_changed = 0.0;
  int      setup_violations = 0;
  int      hold_violations = 0;

  always @(posedge station or negedge station) station_changed = $realtime;

  // Follow a clause 22 frame bit by bit. Each bit is taken at the end of the
  // hold time after the rising edge of MDC, and the station's side of the
  // line must not change from the setup time before the edge until then.
  always @(posedge mdc) begin
    logic    line;
    realtime edge_time;
    edge_time = $realtime;
    #(HOLD_NS);
    line = mdio_i;
    if (station_changed >= edge_time) begin
      hold_violations++;
      $display("[%0t] MDIO: station changed the line %0.1f ns after the rising edge of MDC",
               $realtime, station_changed - edge_time);
    end else if (station_changed > edge_time - SETUP_NS && station_changed > 0.0) begin
      setup_violations++;
      $display("[%0t] MDIO: station changed the line %0.1f ns before the rising edge of MDC",
               $realtime, edge_time - station_changed);
    end

    if (index < 0) begin
      if (line == 0 && ones >= 32) begin
        index   = 32;
        command = '0;
      end
      ones = line ? ones + 1 : 0;
    end else begin
      index++;
      if (index <= 45)
        command = {command[11:0], line};
      if (index >= 48)
        data = {data[14:0], line};

      // a read turns the line round after REGAD and drives the data
      if (command[11:10] == 2'b10 && index >= 46 && index < 63) begin
        drive = 1;
        value = (index == 46) ? 1'b0 : registers[command[4:0]][62 - index];
      end else begin
        drive = 0;
      end

      if (index == 63) begin
        if (command[11:10] == 2'b01) begin
          registers[command[4:0]] = data;
          last_write = data;
        end
        index = -1;
        ones  = 0;
      end
    end
  end

endmodule
