// PHY management port model
module phy_mdio_model (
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

  // Follow a clause 22 frame bit by bit on the rising edges of MDC
  always @(posedge mdc) begin
    logic line;
    line = mdio_i;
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
