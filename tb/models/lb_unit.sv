// Local bus unit model
`timescale 1ns/1ps

module lb_unit #(
  parameter int WORDS = 16,
  parameter logic [31:0] SEED_VALUE = 32'h1000_0000
) (
  input  logic        lb_clk,
  input  logic        lb_rst_n,
  input  logic        lb_req,
  input  logic        lb_we,
  input  logic [15:0] lb_addr,
  input  logic [31:0] lb_wdata,
  output logic        lb_ack,
  output logic [31:0] lb_rdata
);

  // Answer latency in lb_clk cycles, set by the testbench
  int latency = 1;
  int writes [WORDS];
  int requests_in_reset = 0;
  logic [31:0] mem [WORDS];

  int          countdown = 0;
  logic        busy = 1'b0;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  initial for (int i = 0; i < WORDS; i++) writes[i] = 0;

  function automatic logic [31:0] reset_value(input int i);
    return SEED_VALUE + i;
  endfunction

  always @(posedge lb_clk or negedge lb_rst_n) begin
    if (!lb_rst_n) begin
      for (int i = 0; i < WORDS; i++) mem[i] <= reset_value(i);
      busy     <= 1'b0;
      lb_ack   <= 1'b0;
      lb_rdata <= '0;
    end else begin
      lb_ack <= 1'b0;
      if (lb_req) begin
        busy       <= 1'b1;
        countdown  <= latency - 1;
        held_we    <= lb_we;
        held_addr  <= lb_addr;
        held_wdata <= lb_wdata;
      end else if (busy && countdown > 0) begin
        countdown <= countdown - 1;
      end else if (busy) begin
        busy   <= 1'b0;
        lb_ack <= 1'b1;
        if (held_we) begin
          mem[held_addr % WORDS] <= held_wdata;
          writes[held_addr % WORDS]++;
          lb_rdata <= '0;
        end else begin
          lb_rdata <= mem[held_addr % WORDS];
        end
      end
    end
  end

  always @(posedge lb_clk) if (lb_req && !lb_rst_n) requests_in_reset++;

endmodule
