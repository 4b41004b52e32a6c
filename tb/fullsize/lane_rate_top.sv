// Lane rate run wrapper
module lane_rate_top
  import pc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [$bits(det_params_t)-1:0] params0_bits,
  input  logic [$bits(det_params_t)-1:0] params1_bits,
  output logic [15:0]                    params_width,
  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [1:0]                     in_kind,
  input  logic [31:0]                    in_data,
  output logic                           rec_valid,
  input  logic                           rec_ready,
  output logic [127:0]                   rec_data,
  output logic                           ctx_valid,
  input  logic                           ctx_ready,
  output logic [31:0]                    ctx_data,
  output logic                           ctx_first
);

  assign params_width = 16'($bits(det_params_t));

  det_lane lane (
    .clk, .rst_n,
    .params0(det_params_t'(params0_bits)),
    .params1(det_params_t'(params1_bits)),
    .in_valid, .in_ready, .in_kind(lane_kind_e'(in_kind)), .in_data, .in_open(1'b1),
    .rec_valid, .rec_ready, .rec_data,
    .ctx_valid, .ctx_ready, .ctx_data, .ctx_first,
    .group_done(), .bank_in_use(), .busy(),
    .lb_req(1'b0), .lb_addr(16'd0), .lb_ack(), .lb_rdata()
  );

endmodule
