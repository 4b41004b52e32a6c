// Register bus decoder
module regbus
  import ctrl_pkg::*;
#(
  parameter int TIMEOUT = 24
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // from the SPI port
  input  logic                       req,
  input  logic                       we,
  input  logic [15:0]                addr,
  input  logic [31:0]                wdata,
  output logic                       ack,
  output logic [31:0]                rdata,
  output logic                       err,
  output logic                       unmapped,

  // register file
  output logic                       rf_req,
  output logic                       rf_we,
  output logic [11:0]                rf_addr,
  output logic [31:0]                rf_wdata,
  input  logic                       rf_ack,
  input  logic [31:0]                rf_rdata,
  input  logic                       rf_err,
  input  logic                       rf_unmapped,

  // unit windows, each in its own clock
  input  logic [N_WINDOWS-1:0]       lb_clk,
  input  logic [N_WINDOWS-1:0]       lb_rst_n,
  output wire  [N_WINDOWS-1:0]       lb_req,
  output wire  [N_WINDOWS-1:0]       lb_we,
  output wire  [N_WINDOWS-1:0][15:0] lb_addr,
  output wire  [N_WINDOWS-1:0][31:0] lb_wdata,
  input  logic [N_WINDOWS-1:0]       lb_ack,
  input  logic [N_WINDOWS-1:0][31:0] lb_rdata,
  output wire  [N_WINDOWS-1:0]       window_stuck
);

  logic [N_WINDOWS-1:0]       port_req;
  wire  [N_WINDOWS-1:0]       port_ack, port_err;
  wire  [N_WINDOWS-1:0][31:0] port_rdata;
  logic [N_WINDOWS-1:0]       select;
  logic                       select_regfile;
  logic                       busy;
  logic [15:0]                held_addr;
  logic                       held_we;
  logic [31:0]                held_wdata;

  // Decode the held address, and give each unit its offset
  logic [N_WINDOWS-1:0][15:0] offset;

  always_comb begin
    for (int w = 0; w < N_WINDOWS; w++) begin
      select[w] = (held_addr & window_mask(w)) == window_base(w);
      offset[w] = held_addr & ~window_mask(w);
    end
    select_regfile = (held_addr & REGFILE_MASK) == 16'h0000;
  end

  // Pick the answer of the acknowledging port
  logic [31:0] port_answer;

  always_comb begin
    port_answer = '0;
    for (int w = 0; w < N_WINDOWS; w++)
      if (port_ack[w] && !port_err[w]) port_answer |= port_rdata[w];
  end

  // Issue one access at a time, decoded in the cycle after the request
  logic decode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      decode     <= 1'b0;
      held_addr  <= '0;
      held_we    <= 1'b0;
      held_wdata <= '0;
      rf_req     <= 1'b0;
      port_req   <= '0;
      ack        <= 1'b0;
      err        <= 1'b0;
      unmapped   <= 1'b0;
      rdata      <= '0;
    end else begin
      decode   <= 1'b0;
      rf_req   <= 1'b0;
      port_req <= '0;
      ack      <= 1'b0;
      err      <= 1'b0;
      unmapped <= 1'b0;
      rdata    <= '0;

      if (req && !busy) begin
        busy       <= 1'b1;
        decode     <= 1'b1;
        held_addr  <= addr;
        held_we    <= we;
        held_wdata <= wdata;
      end else if (req) begin
        ack <= 1'b1;
        err <= 1'b1;
      end

      if (decode) begin
        if (select_regfile) rf_req <= 1'b1;
        else if (select != '0) port_req <= select;
        else begin
          ack      <= 1'b1;
          unmapped <= 1'b1;
          busy     <= 1'b0;
        end
      end

      // Return the answer
      if (rf_ack) begin
        ack      <= 1'b1;
        err      <= rf_err;
        unmapped <= rf_unmapped;
        rdata    <= rf_rdata;
        busy     <= 1'b0;
      end
      if (port_ack != '0) begin
        ack   <= 1'b1;
        err   <= |(port_ack & port_err);
        rdata <= port_answer;
        busy  <= 1'b0;
      end
    end
  end

  assign rf_we    = held_we;
  assign rf_addr  = held_addr[11:0];
  assign rf_wdata = held_wdata;

  // One crossing port per window
  for (genvar i = 0; i < N_WINDOWS; i++) begin : g_window
    wire        unit_ack, unit_err, unit_stuck, unit_req, unit_we;
    wire [31:0] unit_answer, unit_wdata;
    wire [15:0] unit_addr;

    cdc_regport #(.TIMEOUT(TIMEOUT)) port (
      .clk      (clk),
      .rst_n    (rst_n),
      .req      (port_req[i]),
      .we       (held_we),
      .addr     (offset[i]),
      .wdata    (held_wdata),
      .ack      (unit_ack),
      .rdata    (unit_answer),
      .err      (unit_err),
      .stuck    (unit_stuck),
      .lb_clk   (lb_clk[i]),
      .lb_rst_n (lb_rst_n[i]),
      .lb_req   (unit_req),
      .lb_we    (unit_we),
      .lb_addr  (unit_addr),
      .lb_wdata (unit_wdata),
      .lb_ack   (lb_ack[i]),
      .lb_rdata (lb_rdata[i])
    );

    assign port_ack[i]     = unit_ack;
    assign port_err[i]     = unit_err;
    assign port_rdata[i]   = unit_answer;
    assign window_stuck[i] = unit_stuck;
    assign lb_req[i]       = unit_req;
    assign lb_we[i]        = unit_we;
    assign lb_addr[i]      = unit_addr;
    assign lb_wdata[i]     = unit_wdata;
  end

endmodule
