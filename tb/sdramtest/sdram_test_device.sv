// Self-test device slot
module sdram_test_device #(
  parameter string NAME      = "sdram",
  parameter int    ROWS      = 16,
  parameter int    COLUMNS   = 64,
  parameter int    RELAY     = 1,
  parameter int    INIT_WAIT = 300,
  parameter int    SEED      = 1
) (
  input  logic        clk,
  input  logic        rst,
  output logic        init_done,

  input  logic        start,
  input  logic        stop,

  // corner-turn slice side of the multiplexer
  input  logic        slice_cmd_valid,
  output logic        slice_cmd_ready,
  input  logic        slice_cmd_write,
  input  logic [23:0] slice_cmd_addr,
  output logic        slice_wr_ready,
  input  logic [31:0] slice_wr_data,
  output logic        slice_rd_valid,
  output logic [31:0] rd_data,

  output logic        granted,

  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic        aborted,
  output logic        error_seen,
  output logic [2:0]  phase_now,
  output logic [2:0]  first_phase,
  output logic [2:0]  element_now,
  output logic [31:0] dq_fail,
  output logic [14:0] line_fail,
  output logic [3:0]  dqm_fail,
  output logic        first_valid,
  output logic [23:0] first_addr,
  output logic [31:0] first_written,
  output logic [31:0] first_read,
  output logic [31:0] errors,
  output logic [31:0] cycles,

  output logic [31:0] violations
);

  logic        request;
  logic        test_cmd_valid, test_cmd_ready, test_cmd_write, test_wr_ready, test_rd_valid;
  logic [23:0] test_cmd_addr;
  logic [31:0] test_wr_data;
  logic [3:0]  test_wr_mask;

  logic        cmd_valid, cmd_ready, cmd_write, wr_ready, rd_valid;
  logic [23:0] cmd_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_mask;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  wire  [31:0] sdram_dq;
  logic [3:0]  sdram_dqm;
  logic        contents_lost;

  sdram_port_mux port_mux (
    .clk, .rst,
    .test_request(request), .test_granted(granted),
    .test_cmd_valid, .test_cmd_ready, .test_cmd_write, .test_cmd_addr,
    .test_wr_ready, .test_wr_data, .test_wr_mask, .test_rd_valid,
    .slice_cmd_valid, .slice_cmd_ready, .slice_cmd_write, .slice_cmd_addr,
    .slice_wr_ready, .slice_wr_data, .slice_rd_valid,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .wr_ready, .wr_data, .wr_mask, .rd_valid
  );

  sdram_test #(.ROWS(ROWS), .COLUMNS(COLUMNS)) engine (
    .clk, .rst, .start, .stop,
    .port_request(request), .port_granted(granted),
    .cmd_valid(test_cmd_valid), .cmd_ready(test_cmd_ready), .cmd_write(test_cmd_write),
    .cmd_addr(test_cmd_addr), .wr_ready(test_wr_ready), .wr_data(test_wr_data),
    .wr_mask(test_wr_mask), .rd_valid(test_rd_valid), .rd_data,
    .busy, .done, .pass, .aborted, .error_seen, .phase_now, .first_phase, .element_now,
    .dq_fail, .line_fail, .dqm_fail, .first_valid, .first_addr, .first_written, .first_read,
    .errors, .cycles
  );

  sdram_ctrl #(.RELAY(RELAY), .INIT_WAIT(INIT_WAIT)) controller (
    .clk, .rst, .init_done,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .wr_ready, .wr_data, .wr_mask,
    .rd_valid, .rd_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dq, .sdram_dqm
  );

  sdram_model #(.NAME(NAME), .T_POWER_UP(INIT_WAIT - 4), .SEED(SEED)) model (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr),
    .dqm(sdram_dqm), .dq(sdram_dq), .host_oe(controller.pins.dq_oe_q), .violations,
    .contents_lost
  );

endmodule
