// Lane testbench top
module lane_tb_top
  import pc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [$bits(det_params_t)-1:0] params0_bits,
  input  logic [$bits(det_params_t)-1:0] params1_bits,
  output logic [15:0]                   params_width,
  output logic [7:0]                    state_width,
  output logic [7:0]                    chain_len,
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [1:0]                    in_kind,
  input  logic [31:0]                   in_data,
  input  logic                          in_open,
  output logic                          rec_valid,
  input  logic                          rec_ready,
  output logic [127:0]                  rec_data,
  output logic                          ctx_valid,
  input  logic                          ctx_ready,
  output logic [31:0]                   ctx_data,
  output logic                          ctx_first,
  output logic                          group_done,
  output logic                          bank_in_use,
  output logic                          busy,
  input  logic                          lb_req,
  input  logic [15:0]                   lb_addr,
  output logic                          lb_ack,
  output logic [31:0]                   lb_rdata
);

  assign params_width = 16'($bits(det_params_t));
  assign state_width  = 8'(STATE_W);
  assign chain_len    = 8'(CHAIN_LEN);

  det_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .params0     (det_params_t'(params0_bits)),
    .params1     (det_params_t'(params1_bits)),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_kind     (lane_kind_e'(in_kind)),
    .in_data     (in_data),
    .in_open     (in_open),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (ctx_ready),
    .ctx_data    (ctx_data),
    .ctx_first   (ctx_first),
    .group_done  (group_done),
    .bank_in_use (bank_in_use),
    .busy        (busy),
    .lb_req      (lb_req),
    .lb_addr     (lb_addr),
    .lb_ack      (lb_ack),
    .lb_rdata    (lb_rdata)
  );

endmodule
