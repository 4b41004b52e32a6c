// Corner-turn engine
module ct_engine
  import pc_pkg::*;
#(
  parameter int COLS = SENSOR_COLS,
  parameter int ROWS = SENSOR_ROWS
) (
  // sensor domain
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  pix_tag_e    pix_tag,
  input  logic [31:0] pix_data,

  // sdram domain
  input  logic        clk,
  input  logic        arst_n,

  output logic        a_cmd_valid,
  input  logic        a_cmd_ready,
  output logic        a_cmd_write,
  output logic [23:0] a_cmd_addr,
  output logic [31:0] a_wr_data,
  input  logic        a_wr_ready,
  input  logic        a_rd_valid,
  input  logic [31:0] a_rd_data,
  input  logic        a_init_done,

  output logic        b_cmd_valid,
  input  logic        b_cmd_ready,
  output logic        b_cmd_write,
  output logic [23:0] b_cmd_addr,
  output logic [31:0] b_wr_data,
  input  logic        b_wr_ready,
  input  logic        b_rd_valid,
  input  logic [31:0] b_rd_data,
  input  logic        b_init_done,

  output logic        lane0_valid,
  input  logic        lane0_ready,
  output lane_kind_e  lane0_kind,
  output logic [31:0] lane0_data,
  output logic        lane1_valid,
  input  logic        lane1_ready,
  output lane_kind_e  lane1_kind,
  output logic [31:0] lane1_data,

  input  logic        ctx0_valid,
  output logic        ctx0_ready,
  input  logic [31:0] ctx0_data,
  input  logic        ctx0_first,
  input  logic        ctx1_valid,
  output logic        ctx1_ready,
  input  logic [31:0] ctx1_data,
  input  logic        ctx1_first,

  input  logic        lanes_reset,

  // each device's released sdram reset, for the slice, and the copies for its
  // controller and for its lane's input and context queue ends
  output logic [1:0]       device_rst_n,
  output logic [1:0]       controller_rst,
  output logic [1:0][1:0]  queue_rst_n,

  // ctrl domain
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        slices_reset,
  input  logic        param_bank,
  output logic [1:0]  bank_busy,
  input  logic [1:0]  lane_bank_busy,
  input  logic        run_enable,
  input  logic        run_start,

  output logic        status_valid,
  input  logic        status_ready,
  output logic [31:0] status_data,
  output logic        status_first,
  output logic        status_last,

  input  logic        lb_req,
  input  logic        lb_we,
  input  logic [15:0] lb_addr,
  input  logic [31:0] lb_wdata,
  output logic        lb_ack,
  output logic [31:0] lb_rdata,

  // reset sequencing of the crossings
  input  logic        sensor_hold,
  input  logic        sdram_hold,
  output logic        sensor_far_open,
  output logic        sdram_far_open
);

  // Split
  logic [1:0]       pixel_wr_open;
  logic [1:0]       split_valid, split_ready;
  logic [1:0][33:0] split_data;

  ct_split split (
    .clk(pix_clk), .rst_n(pix_rst_n),
    .pix_valid, .pix_ready, .pix_tag, .pix_data,
    .queue_valid(split_valid), .queue_ready(split_ready), .queue_data(split_data),
    .queue_open(pixel_wr_open)
  );

  // Planner
  logic [1:0]       event_valid, event_ready;
  logic [1:0][35:0] event_data;
  logic [1:0]       number_valid, number_ready;
  logic [31:0]      number_data;
  logic [1:0]       command_valid, command_ready;
  logic [33:0]      command_data;

  ct_planner #(.COLS(COLS), .ROWS(ROWS)) planner (
    .clk(ctrl_clk), .rst(ctrl_rst), .slices_reset,
    .event_valid, .event_ready, .event_data,
    .number_valid, .number_ready, .number_data,
    .command_valid, .command_ready, .command_data,
    .param_bank, .bank_busy, .lane_bank_busy, .run_enable, .run_start,
    .status_valid, .status_ready, .status_data, .status_first, .status_last,
    .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata
  );

  // Slices and their crossings
  logic        cmd_valid [2], cmd_ready [2], cmd_write [2];
  logic [23:0] cmd_addr [2];
  logic [31:0] wr_data [2], rd_data [2];
  logic        wr_ready [2], rd_valid [2], init_done [2];
  logic        lane_valid [2], lane_ready [2];
  lane_kind_e  lane_kind [2];
  logic [31:0] lane_data [2];
  logic        ctx_valid [2], ctx_ready [2], ctx_first [2];
  logic [31:0] ctx_data [2];
  logic [1:0]  pixel_rd_open, number_wr_open, command_wr_open, event_rd_open;

  assign a_cmd_valid = cmd_valid[0];
  assign a_cmd_write = cmd_write[0];
  assign a_cmd_addr  = cmd_addr[0];
  assign a_wr_data   = wr_data[0];
  assign b_cmd_valid = cmd_valid[1];
  assign b_cmd_write = cmd_write[1];
  assign b_cmd_addr  = cmd_addr[1];
  assign b_wr_data   = wr_data[1];
  assign cmd_ready   = '{a_cmd_ready, b_cmd_ready};
  assign wr_ready    = '{a_wr_ready, b_wr_ready};
  assign rd_valid    = '{a_rd_valid, b_rd_valid};
  assign rd_data     = '{a_rd_data, b_rd_data};
  assign init_done   = '{a_init_done, b_init_done};

  assign lane0_valid = lane_valid[0];
  assign lane0_kind  = lane_kind[0];
  assign lane0_data  = lane_data[0];
  assign lane1_valid = lane_valid[1];
  assign lane1_kind  = lane_kind[1];
  assign lane1_data  = lane_data[1];
  assign lane_ready  = '{lane0_ready, lane1_ready};

  assign ctx_valid  = '{ctx0_valid, ctx1_valid};
  assign ctx_data   = '{ctx0_data, ctx1_data};
  assign ctx_first  = '{ctx0_first, ctx1_first};
  assign ctx0_ready = ctx_ready[0];
  assign ctx1_ready = ctx_ready[1];

  assign sensor_far_open = |pixel_rd_open;
  assign sdram_far_open  = |{pixel_wr_open, number_wr_open, command_wr_open, event_rd_open};

  for (genvar d = 0; d < 2; d++) begin : g_slice
    logic        pix_valid_s, pix_ready_s;
    logic [33:0] pix_data_s;
    logic        number_valid_s, number_ready_s;
    logic [31:0] number_data_s;
    logic        command_valid_s, command_ready_s;
    logic [33:0] command_data_s;
    logic        event_valid_s, event_ready_s;
    logic [35:0] event_data_s;
    logic        run_enable_s;

    // Release the slice, its controller and its queue ends from a
    // synchronizer of their own. One released reset from the middle of the
    // die cannot reach both devices in one sdram cycle. The two chains are
    // equal logic, so scripts/check_copies.py checks after synthesis that
    // both remain.
    logic slice_rst;
    logic release_root;

    reset_sync release_sync (.clk, .arst_n, .rst_n(release_root));

    // Copy the release once per destination (reset_copies). One flop for
    // the slice, its controller, and the input and context queue ends of its
    // lane sat in the middle of the die and left the sdram clock 2.4% to
    // spare. The controller's copy is active high.
    logic [3:0] release_copy;

    reset_copies #(.COPIES(4), .ACTIVE_HIGH(4'b0010)) release_tree (
      .clk, .arst_n, .release_n(release_root), .rst(release_copy)
    );

    assign device_rst_n[d]   = release_copy[0];
    assign controller_rst[d] = release_copy[1];
    assign queue_rst_n[d]    = release_copy[3:2];
    assign slice_rst         = !release_copy[0];

    // The sensor end takes its ready from a flop. The sdram end has no port
    // slice, because the slice's own two-word ring takes the block RAM's
    // output straight into a register.
    async_fifo #(.WIDTH(34), .DEPTH(512), .WRITE_SLICE(1'b1)) pixel_queue (
      .wr_clk(pix_clk), .wr_rst_n(pix_rst_n), .wr_hold(sdram_hold),
      .wr_valid(split_valid[d]), .wr_ready(split_ready[d]), .wr_data(split_data[d]),
      .wr_open(pixel_wr_open[d]),
      .rd_clk(clk), .rd_rst_n(!slice_rst), .rd_hold(sensor_hold),
      .rd_valid(pix_valid_s), .rd_ready(pix_ready_s), .rd_data(pix_data_s),
      .rd_open(pixel_rd_open[d])
    );

    // The ctrl ends have no slices. A slice there would keep a word across
    // an sdram reset and deliver it afterwards.
    async_fifo #(.WIDTH(32), .DEPTH(16), .READ_SLICE(1'b1)) number_queue (
      .wr_clk(ctrl_clk), .wr_rst_n(!ctrl_rst), .wr_hold(sdram_hold),
      .wr_valid(number_valid[d]), .wr_ready(number_ready[d]), .wr_data(number_data),
      .wr_open(number_wr_open[d]),
      .rd_clk(clk), .rd_rst_n(!slice_rst), .rd_hold(1'b0),
      .rd_valid(number_valid_s), .rd_ready(number_ready_s), .rd_data(number_data_s),
      .rd_open()
    );

    async_fifo #(.WIDTH(34), .DEPTH(16), .READ_SLICE(1'b1)) command_queue (
      .wr_clk(ctrl_clk), .wr_rst_n(!ctrl_rst), .wr_hold(sdram_hold),
      .wr_valid(command_valid[d]), .wr_ready(command_ready[d]), .wr_data(command_data),
      .wr_open(command_wr_open[d]),
      .rd_clk(clk), .rd_rst_n(!slice_rst), .rd_hold(1'b0),
      .rd_valid(command_valid_s), .rd_ready(command_ready_s), .rd_data(command_data_s),
      .rd_open()
    );

    async_fifo #(.WIDTH(36), .DEPTH(32), .WRITE_SLICE(1'b1)) event_queue (
      .wr_clk(clk), .wr_rst_n(!slice_rst), .wr_hold(1'b0),
      .wr_valid(event_valid_s), .wr_ready(event_ready_s), .wr_data(event_data_s),
      .wr_open(),
      .rd_clk(ctrl_clk), .rd_rst_n(!ctrl_rst), .rd_hold(sdram_hold),
      .rd_valid(event_valid[d]), .rd_ready(event_ready[d]), .rd_data(event_data[d]),
      .rd_open(event_rd_open[d])
    );

    sync_bit run_enable_sync (.clk, .d(run_enable), .q(run_enable_s));

    ct_slice #(.DEVICE(d), .COLS(COLS), .ROWS(ROWS)) slice (
      .clk, .rst(slice_rst),
      .pix_valid(pix_valid_s), .pix_ready(pix_ready_s), .pix_data(pix_data_s),
      .number_valid(number_valid_s), .number_ready(number_ready_s), .number_data(number_data_s),
      .command_valid(command_valid_s), .command_ready(command_ready_s), .command_data(command_data_s),
      .event_valid(event_valid_s), .event_ready(event_ready_s), .event_data(event_data_s),
      .run_enable(run_enable_s), .lanes_reset,
      .cmd_valid(cmd_valid[d]), .cmd_ready(cmd_ready[d]), .cmd_write(cmd_write[d]),
      .cmd_addr(cmd_addr[d]), .wr_data(wr_data[d]), .wr_ready(wr_ready[d]),
      .rd_valid(rd_valid[d]), .rd_data(rd_data[d]), .init_done(init_done[d]),
      .lane_valid(lane_valid[d]), .lane_ready(lane_ready[d]), .lane_kind(lane_kind[d]),
      .lane_data(lane_data[d]),
      .ctx_valid(ctx_valid[d]), .ctx_ready(ctx_ready[d]), .ctx_data(ctx_data[d]),
      .ctx_first(ctx_first[d])
    );
  end

endmodule
