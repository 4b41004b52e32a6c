// Units of the window check cases
module ctrl_core (
  input  logic                 clk,
  input  logic [1:0][15:0]     address,
  output logic [1:0]           lb_req,
  output logic [1:0][15:0]     lb_addr,
  input  logic [1:0][31:0]     lb_rdata
);

  // hide the offsets behind a register, as the crossing ports do
  logic [1:0][31:0] answer;

  always_ff @(posedge clk) begin
    lb_req  <= {address[1][0], address[0][0]};
    lb_addr <= address;
    answer  <= lb_rdata;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^answer;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

// Registers at offsets 0x000 and 0xFFF of a 4,096-word window
module small_unit (
  input  logic        clk,
  input  logic        lb_req,
  input  logic [15:0] lb_addr,
  output logic [31:0] lb_rdata
);

  logic [31:0] count = '0;

  always_ff @(posedge clk) begin
    count    <= count + 1'b1;
    lb_rdata <= '0;
    if (lb_req)
      case (lb_addr)
        16'h0000: lb_rdata <= count;
        16'h0FFF: lb_rdata <= ~count;
`ifdef PLANT_ENABLE
        default:  if (lb_addr[12]) lb_rdata <= 32'd1;
`else
        default:  ;
`endif
      endcase
  end

endmodule

// A table at 0x1000 of an 8,192-word window, registered decode
module large_unit (
  input  logic        clk,
  input  logic        lb_req,
  input  logic [15:0] lb_addr,
  output logic [31:0] lb_rdata
);

  logic [31:0] table_data [4096];
  logic [15:0] bus_addr;
  logic        bus_req;

  always_ff @(posedge clk) begin
    bus_req  <= lb_req;
    if (lb_req) bus_addr <= lb_addr;
    lb_rdata <= '0;
    if (bus_req) begin
`ifdef PLANT_CASEZ
      casez (bus_addr)
        16'b0100_????_????_????: lb_rdata <= table_data[bus_addr[11:0]];
        default: ;
      endcase
`elsif PLANT_SELECT
      lb_rdata <= bus_addr[14] ? table_data[bus_addr[11:0]] : 32'd0;
`elsif PLANT_ORDER
      if (bus_addr >= 16'h2000) lb_rdata <= table_data[bus_addr[11:0]];
`else
      if (bus_addr[15:12] == 4'h1) lb_rdata <= table_data[bus_addr[11:0]];
`endif
    end
  end

  always_ff @(posedge clk) table_data[lb_addr[11:0]] <= {16'd0, lb_addr};

endmodule

module case_top (
  input  logic            clk,
  input  logic [1:0][15:0] address,
  output logic [1:0][31:0] rdata
);

  logic [1:0]       lb_req;
  logic [1:0][15:0] lb_addr;

  ctrl_core control (.clk, .address, .lb_req, .lb_addr, .lb_rdata(rdata));
  small_unit first (.clk, .lb_req(lb_req[0]), .lb_addr(lb_addr[0]), .lb_rdata(rdata[0]));
  large_unit second (.clk, .lb_req(lb_req[1]), .lb_addr(lb_addr[1]), .lb_rdata(rdata[1]));

endmodule
