// SDRAM request port multiplexer
module sdram_port_mux (
  input  logic        clk,
  input  logic        rst,

  // test side
  input  logic        test_request,
  output logic        test_granted,
  input  logic        test_cmd_valid,
  output logic        test_cmd_ready,
  input  logic        test_cmd_write,
  input  logic [23:0] test_cmd_addr,
  output logic        test_wr_ready,
  input  logic [31:0] test_wr_data,
  input  logic [3:0]  test_wr_mask,
  output logic        test_rd_valid,

  // corner-turn slice
  input  logic        slice_cmd_valid,
  output logic        slice_cmd_ready,
  input  logic        slice_cmd_write,
  input  logic [23:0] slice_cmd_addr,
  output logic        slice_wr_ready,
  input  logic [31:0] slice_wr_data,
  output logic        slice_rd_valid,

  // controller
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_mask,
  input  logic        rd_valid
);

  // The owner changes only while no word of a taken request is still to
  // move, so that wr_ready and rd_valid belong to the owner alone and need no
  // tag. Both select flags are registers, so the controller's request path
  // gains one gate and no decision.
  logic       test_owns;
  logic       slice_open;
  logic [6:0] words_owed;

  assign test_granted = test_owns;

  // Steer requests. The selected valid and write flag are kept as nets of
  // their own, because synthesis otherwise folds the slice's accept into the
  // controller's and adds a gate after cmd_ready on the controller's path.
  (* keep *) logic valid_selected;
  (* keep *) logic write_selected;

  assign valid_selected  = test_owns ? test_cmd_valid : (slice_cmd_valid && slice_open);
  assign write_selected  = test_owns ? test_cmd_write : slice_cmd_write;
  assign cmd_valid       = valid_selected;
  assign cmd_write       = write_selected;
  assign cmd_addr        = test_owns ? test_cmd_addr  : slice_cmd_addr;
  assign test_cmd_ready  = cmd_ready && test_owns;
  assign slice_cmd_ready = cmd_ready && slice_open;

  // Steer data words
  assign wr_data        = test_owns ? test_wr_data : slice_wr_data;
  assign wr_mask        = test_owns ? test_wr_mask : 4'h0;
  assign test_wr_ready  = wr_ready && test_owns;
  assign slice_wr_ready = wr_ready && !test_owns;
  assign test_rd_valid  = rd_valid && test_owns;
  assign slice_rd_valid = rd_valid && !test_owns;

  // Count the words still to move for taken requests. A request is booked
  // a cycle after it is taken, to keep the counter off cmd_ready. Its first
  // word moves no earlier than that cycle, so the count never runs below 0.
  logic taken, taken_last;
  assign taken = cmd_valid && cmd_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      taken_last <= 1'b0;
      words_owed <= '0;
    end else begin
      taken_last <= taken;
      words_owed <= words_owed + (taken_last ? 7'd8 : 7'd0) - 7'(wr_ready) - 7'(rd_valid);
    end
  end

  // Hand the port over between requests
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      test_owns  <= 1'b0;
      slice_open <= 1'b1;
    end else begin
      if (!test_owns) begin
        slice_open <= !test_request;
        if (test_request && !slice_open && !taken_last && words_owed == 0) test_owns <= 1'b1;
      end else if (!test_request && !test_cmd_valid && !taken_last && words_owed == 0) begin
        test_owns  <= 1'b0;
        slice_open <= 1'b1;
      end
    end
  end

endmodule
