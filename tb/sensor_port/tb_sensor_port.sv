// Sensor control pin testbench
`timescale 1ns/1ps
module tb_sensor_port;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lb_req = 1'b0, lb_we = 1'b0, lb_ack;
  logic [15:0] lb_addr = '0;
  logic [31:0] lb_wdata = '0, lb_rdata;
  logic [2:0] rx_activity = '0;
  logic sensor_rst_n, sensor_en, sensor_cfg_sck, sensor_cfg_mosi, sensor_cfg_cs_n;
  logic sensor_cfg_miso;
  int passed = 0, failed = 0;

  always #10 clk = ~clk;

  sensor_port dut (.*);

  // Mode-0 device: MOSI is taken on the rising edge. Bit 7 of the answer goes
  // out when CS_N falls, and each later bit 1 ns after a falling SCK edge, so
  // MISO changes as early as a mode-0 slave may change it.
  logic [7:0] device_in = '0, device_answer = 8'hA5, device_out = '0;
  int         device_bits = 0;
  assign #1 sensor_cfg_miso = device_out[7];
  always @(posedge sensor_cfg_sck) if (!sensor_cfg_cs_n) device_in <= {device_in[6:0], sensor_cfg_mosi};
  always @(negedge sensor_cfg_cs_n) begin
    device_out  <= device_answer;
    device_bits = 0;
  end
  always @(negedge sensor_cfg_sck) if (!sensor_cfg_cs_n) begin
    device_bits++;
    device_out <= (device_bits % 8 == 0) ? device_answer : {device_out[6:0], 1'b0};
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("ok:   %s", what);
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] answer);
    @(posedge clk);
    lb_req <= 1'b1;
    lb_we <= write;
    lb_addr <= addr;
    lb_wdata <= data;
    @(posedge clk);
    lb_req <= 1'b0;
    while (!lb_ack) @(posedge clk);
    answer = lb_rdata;
  endtask

  logic [31:0] value;
  int          dividers [6] = '{0, 1, 2, 3, 25, 65535};
  logic [7:0]  answers [6] = '{8'h82, 8'h82, 8'h82, 8'h5A, 8'hC3, 8'h81};

  initial begin
    repeat (4) @(posedge clk);
    check(!sensor_rst_n && !sensor_en && sensor_cfg_cs_n, "sensor held in reset and deselected after reset");
    rst_n = 1'b1;

    // pins
    access(1, 16'h0000, 32'h3, value);
    access(0, 16'h0000, 0, value);
    check(sensor_rst_n && sensor_en && value == 32'h3, "reset and enable pins follow the register");

    // one SPI byte each way at the fastest divider
    access(1, 16'h0002, 32'd0, value);
    access(0, 16'h0002, 0, value);
    check(value == 32'd1, "divider 0 reads back as 1");
    access(1, 16'h0002, 32'd4, value);
    access(1, 16'h0001, 32'h0000_013C, value);
    access(0, 16'h0001, 0, value);
    check(value[16], "busy while shifting");
    do access(0, 16'h0001, 0, value); while (value[16]);
    check(device_in == 8'h3C && device_bits == 8, $sformatf("device received %02h in %0d bits", device_in, device_bits));
    check(value[7:0] == 8'hA5, $sformatf("byte received %02h", value[7:0]));
    check(!sensor_cfg_cs_n, "select held low after a byte with bit 8 set");
    access(1, 16'h0001, 32'h0000_0055, value);
    do access(0, 16'h0001, 0, value); while (value[16]);
    check(sensor_cfg_cs_n && device_in == 8'h55, "select released after a byte with bit 8 clear");

    // one byte each way at every kind of divider, 0 taken as 1
    foreach (dividers[i]) begin
      logic [7:0] answer;
      answer = answers[i];
      device_answer = answer;
      access(1, 16'h0002, 32'(dividers[i]), value);
      access(1, 16'h0001, 32'h0000_005A, value);
      do access(0, 16'h0001, 0, value); while (value[16]);
      check(device_in == 8'h5A && value[7:0] == answer,
            $sformatf("divider %0d: device received %02h, port received %02h for %02h sent",
                      dividers[i], device_in, value[7:0], answer));
    end
    access(1, 16'h0002, 32'd25, value);

    // receive activity in one publish window: clock and RX_CTL toggles
    repeat (25) begin
      #64 rx_activity[0] = ~rx_activity[0];
    end
    rx_activity[1] = ~rx_activity[1];
    repeat (20) @(posedge clk);
    repeat ((1 << 20) + 10) @(posedge clk);
    access(0, 16'h0003, 0, value);
    check(value[1:0] == 2'b11 && !value[2], $sformatf("receive activity reported %03b", value[2:0]));
    repeat ((1 << 20) + 10) @(posedge clk);
    access(0, 16'h0003, 0, value);
    check(value[2:0] == 3'b000, "quiet window reported as quiet");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
