// Corner-turn slice with its controller and queue ends
module ct_slice_ooc
  import pc_pkg::*;
#(
  parameter int DEVICE = 0,
  parameter int RELAY  = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        sensor_hold,
  input  logic        sdram_hold,

  // far ends of the four queues
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [33:0] pix_data,
  input  logic        number_valid,
  output logic        number_ready,
  input  logic [31:0] number_data,
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [33:0] command_data,
  output logic        event_valid,
  input  logic        event_ready,
  output logic [35:0] event_data,

  input  logic        run_enable,
  input  logic        lanes_reset,

  // self-test control and a digest of its results
  input  logic        test_start,
  input  logic        test_stop,
  output logic        test_busy,
  output logic        test_done,
  output logic        test_digest,

  output logic        lane_valid,
  input  logic        lane_ready,
  output lane_kind_e  lane_kind,
  output logic [31:0] lane_data,
  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [31:0] ctx_data,
  input  logic        ctx_first,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  logic        pix_valid_s, pix_ready_s, number_valid_s, number_ready_s;
  logic        command_valid_s, command_ready_s, event_valid_s, event_ready_s;
  logic [33:0] pix_data_s, command_data_s;
  logic [31:0] number_data_s;
  logic [35:0] event_data_s;
  logic        run_enable_s;

  async_fifo #(.WIDTH(34), .DEPTH(512), .WRITE_SLICE(1'b1)) pixel_queue (
    .wr_clk(pix_clk), .wr_rst_n(pix_rst_n), .wr_hold(sdram_hold),
    .wr_valid(pix_valid), .wr_ready(pix_ready), .wr_data(pix_data), .wr_open(),
    .rd_clk(clk), .rd_rst_n(!rst), .rd_hold(sensor_hold),
    .rd_valid(pix_valid_s), .rd_ready(pix_ready_s), .rd_data(pix_data_s), .rd_open()
  );

  async_fifo #(.WIDTH(32), .DEPTH(16), .READ_SLICE(1'b1)) number_queue (
    .wr_clk(ctrl_clk), .wr_rst_n(ctrl_rst_n), .wr_hold(sdram_hold),
    .wr_valid(number_valid), .wr_ready(number_ready), .wr_data(number_data), .wr_open(),
    .rd_clk(clk), .rd_rst_n(!rst), .rd_hold(1'b0),
    .rd_valid(number_valid_s), .rd_ready(number_ready_s), .rd_data(number_data_s), .rd_open()
  );

  async_fifo #(.WIDTH(34), .DEPTH(16), .READ_SLICE(1'b1)) command_queue (
    .wr_clk(ctrl_clk), .wr_rst_n(ctrl_rst_n), .wr_hold(sdram_hold),
    .wr_valid(command_valid), .wr_ready(command_ready), .wr_data(command_data), .wr_open(),
    .rd_clk(clk), .rd_rst_n(!rst), .rd_hold(1'b0),
    .rd_valid(command_valid_s), .rd_ready(command_ready_s), .rd_data(command_data_s), .rd_open()
  );

  async_fifo #(.WIDTH(36), .DEPTH(32), .WRITE_SLICE(1'b1)) event_queue (
    .wr_clk(clk), .wr_rst_n(!rst), .wr_hold(1'b0),
    .wr_valid(event_valid_s), .wr_ready(event_ready_s), .wr_data(event_data_s), .wr_open(),
    .rd_clk(ctrl_clk), .rd_rst_n(ctrl_rst_n), .rd_hold(sdram_hold),
    .rd_valid(event_valid), .rd_ready(event_ready), .rd_data(event_data), .rd_open()
  );

  sync_bit run_enable_sync (.clk, .d(run_enable), .q(run_enable_s));

  logic        cmd_valid, cmd_ready, cmd_write, wr_ready, rd_valid, init_done;
  logic [23:0] cmd_addr;
  logic [31:0] wr_data, rd_data;
  logic        slice_cmd_valid, slice_cmd_ready, slice_cmd_write, slice_wr_ready, slice_rd_valid;
  logic [23:0] slice_cmd_addr;
  logic [31:0] slice_wr_data;
  logic        test_request, test_granted, test_cmd_valid, test_cmd_ready, test_cmd_write;
  logic        test_wr_ready, test_rd_valid;
  logic [23:0] test_cmd_addr;
  logic [31:0] test_wr_data;
  logic [3:0]  test_wr_mask, wr_mask;

  ct_slice #(.DEVICE(DEVICE)) slice (
    .clk, .rst,
    .pix_valid(pix_valid_s), .pix_ready(pix_ready_s), .pix_data(pix_data_s),
    .number_valid(number_valid_s), .number_ready(number_ready_s), .number_data(number_data_s),
    .command_valid(command_valid_s), .command_ready(command_ready_s), .command_data(command_data_s),
    .event_valid(event_valid_s), .event_ready(event_ready_s), .event_data(event_data_s),
    .run_enable(run_enable_s), .lanes_reset,
    .cmd_valid(slice_cmd_valid), .cmd_ready(slice_cmd_ready), .cmd_write(slice_cmd_write),
    .cmd_addr(slice_cmd_addr), .wr_data(slice_wr_data), .wr_ready(slice_wr_ready),
    .rd_valid(slice_rd_valid), .rd_data, .init_done,
    .lane_valid, .lane_ready, .lane_kind, .lane_data,
    .ctx_valid, .ctx_ready, .ctx_data, .ctx_first
  );

  sdram_port_mux port_mux (
    .clk, .rst,
    .test_request, .test_granted, .test_cmd_valid, .test_cmd_ready, .test_cmd_write, .test_cmd_addr,
    .test_wr_ready, .test_wr_data, .test_wr_mask, .test_rd_valid,
    .slice_cmd_valid, .slice_cmd_ready, .slice_cmd_write, .slice_cmd_addr,
    .slice_wr_ready, .slice_wr_data, .slice_rd_valid,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .wr_ready, .wr_data, .wr_mask, .rd_valid
  );

  logic        test_pass, test_aborted, test_error_seen, test_first_valid;
  logic [2:0]  test_phase, test_first_phase, test_element;
  logic [31:0] test_dq_fail, test_first_written, test_first_read, test_errors, test_cycles;
  logic [14:0] test_line_fail;
  logic [3:0]  test_dqm_fail;
  logic [23:0] test_first_addr;

  sdram_test engine (
    .clk, .rst, .start(test_start), .stop(test_stop),
    .port_request(test_request), .port_granted(test_granted),
    .cmd_valid(test_cmd_valid), .cmd_ready(test_cmd_ready), .cmd_write(test_cmd_write),
    .cmd_addr(test_cmd_addr), .wr_ready(test_wr_ready), .wr_data(test_wr_data),
    .wr_mask(test_wr_mask), .rd_valid(test_rd_valid), .rd_data,
    .busy(test_busy), .done(test_done), .pass(test_pass), .aborted(test_aborted),
    .error_seen(test_error_seen), .phase_now(test_phase), .first_phase(test_first_phase),
    .element_now(test_element), .dq_fail(test_dq_fail), .line_fail(test_line_fail),
    .dqm_fail(test_dqm_fail), .first_valid(test_first_valid), .first_addr(test_first_addr),
    .first_written(test_first_written), .first_read(test_first_read),
    .errors(test_errors), .cycles(test_cycles)
  );

  // keep every result alive without a pin each
  always_ff @(posedge clk)
    test_digest <= ^{test_pass, test_aborted, test_error_seen, test_first_valid, test_phase,
                     test_first_phase, test_element, test_dq_fail, test_first_written, test_first_read,
                     test_errors, test_cycles, test_line_fail, test_dqm_fail, test_first_addr};

  sdram_ctrl #(.RELAY(RELAY)) controller (
    .clk, .rst, .init_done,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .wr_ready, .wr_data, .wr_mask, .rd_valid, .rd_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dq, .sdram_dqm
  );

endmodule
