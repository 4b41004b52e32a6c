// Empty register window
module lb_stub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lb_req,
  output logic        lb_ack,
  output logic [31:0] lb_rdata
);

  // answer every access with zero
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lb_ack <= 1'b0;
    else lb_ack <= lb_req;

  assign lb_rdata = '0;

endmodule
