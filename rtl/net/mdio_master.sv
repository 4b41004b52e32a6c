// MDIO master and PHY reset
module mdio_master #(
  parameter int MDC_HALF = 10
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        lb_req,
  input  logic        lb_we,
  input  logic [15:0] lb_addr,
  // bits 31:27 of a command are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] lb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        lb_ack,
  output logic [31:0] lb_rdata,

  output logic        phy_mdc,
  output logic        phy_mdio_o,
  output logic        phy_mdio_oe,
  input  logic        phy_mdio_i,
  output logic        phy_rst_n
);

  localparam logic [15:0] ADDR_COMMAND = 16'h0000;
  localparam logic [15:0] ADDR_STATUS  = 16'h0001;
  localparam logic [15:0] ADDR_PHY     = 16'h0002;

  logic        busy;
  logic        read_op;
  logic [63:0] frame;
  logic [6:0]  bit_count;
  logic [4:0]  phase;
  logic [15:0] read_data;
  logic [1:0]  mdio_sync;
  logic        start;

  assign start = lb_req && lb_we && lb_addr == ADDR_COMMAND && !busy;

  // Register port
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lb_ack    <= 1'b0;
      lb_rdata  <= '0;
      phy_rst_n <= 1'b0;
    end else begin
      lb_ack   <= lb_req;
      lb_rdata <= '0;
      if (lb_req && lb_we && lb_addr == ADDR_PHY)
        phy_rst_n <= lb_wdata[0];
      if (lb_req && !lb_we) begin
        case (lb_addr)
          ADDR_STATUS: lb_rdata <= {busy, 15'd0, read_data};
          ADDR_PHY:    lb_rdata <= {31'd0, phy_rst_n};
          default:     lb_rdata <= '0;
        endcase
      end
    end
  end

  // Bring the PHY's data in through two flops
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      mdio_sync <= 2'b11;
    else
      mdio_sync <= {mdio_sync[0], phy_mdio_i};
  end

  // Shift out 32 preamble ones, ST, OP, PHYAD, REGAD, TA and 16 data bits.
  // Bits change while MDC is low and are sampled when it rises.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy        <= 1'b0;
      read_op     <= 1'b0;
      frame       <= '0;
      bit_count   <= '0;
      phase       <= '0;
      read_data   <= '0;
      phy_mdc     <= 1'b0;
      phy_mdio_o  <= 1'b1;
      phy_mdio_oe <= 1'b0;
    end else if (start) begin
      busy        <= 1'b1;
      read_op     <= lb_wdata[26];
      frame       <= {32'hFFFF_FFFF, 2'b01, lb_wdata[26] ? 2'b10 : 2'b01,
                      lb_wdata[25:21], lb_wdata[20:16],
                      lb_wdata[26] ? 2'b11 : 2'b10, lb_wdata[15:0]};
      bit_count   <= '0;
      phase       <= '0;
      phy_mdc     <= 1'b0;
    end else if (busy) begin
      phase <= (phase == 5'(2 * MDC_HALF - 1)) ? 5'd0 : phase + 5'd1;

      // falling edge: present the next bit, release the line for a read's turnaround and data
      if (phase == '0) begin
        phy_mdc     <= 1'b0;
        phy_mdio_o  <= frame[63];
        phy_mdio_oe <= !(read_op && bit_count >= 7'd46);
        frame       <= frame << 1;

        // End on the falling edge after D0, so the PHY sees D0 held past its rising edge
        if (bit_count == 7'd64) begin
          busy        <= 1'b0;
          phy_mdio_oe <= 1'b0;
        end
      end

      // rising edge: sample the PHY's data of a read
      if (phase == 5'(MDC_HALF)) begin
        phy_mdc <= 1'b1;
        if (read_op && bit_count >= 7'd48)
          read_data <= {read_data[14:0], mdio_sync[1]};
        bit_count <= bit_count + 7'd1;
      end
    end
  end

endmodule
