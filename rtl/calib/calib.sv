// Calibration histograms and moments
module calib #(
  parameter int COLS    = 384,
  localparam int COL_W  = $clog2(COLS)
) (
  input  logic               clk,
  input  logic               rst,

  // raw and conditioned taps
  input  logic               raw_valid,
  input  logic [23:0]        raw_data,
  input  logic               raw_first,
  input  logic               cond_valid,
  input  logic [15:0]        cond_data,
  input  logic               cond_first,

  // local register bus
  input  logic               lb_req,
  input  logic               lb_we,
  /* verilator lint_off UNUSEDSIGNAL */
  // the window is 8,192 words, and only the control and page registers are written
  input  logic [15:0]        lb_addr,
  input  logic [31:0]        lb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               lb_ack,
  output logic [31:0]        lb_rdata,

  // ask the receiver for a cycle without a well
  output logic               gap_request
);

  // One copy of the reset for the unit's own logic and one for each table,
  // because the tables' block RAMs fill more than one RAM row and a single
  // reset net from the unit's input reached them across the die
  logic       core_rst;
  logic [6:0] table_rst;

  reset_copies #(.COPIES(8), .ACTIVE_HIGH(8'hFF)) release_tree (
    .clk, .arst_n(!rst), .release_n(1'b1), .rst({core_rst, table_rst})
  );

  // register the taps
  logic        raw_valid_q, raw_first_q, cond_valid_q, cond_first_q;
  logic [23:0] raw_data_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // the joint histogram bins on the top seven bits of each channel
  logic [15:0] cond_data_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge core_rst) begin
    if (core_rst) begin
      raw_valid_q  <= 1'b0;
      raw_first_q  <= 1'b0;
      raw_data_q   <= '0;
      cond_valid_q <= 1'b0;
      cond_first_q <= 1'b0;
      cond_data_q  <= '0;
    end else begin
      raw_valid_q  <= raw_valid;
      raw_first_q  <= raw_first;
      raw_data_q   <= raw_data;
      cond_valid_q <= cond_valid;
      cond_first_q <= cond_first;
      cond_data_q  <= cond_data;
    end
  end

  // run control, whole frames only
  logic        enable;
  logic        clear_req;
  logic        raw_run, cond_run;
  logic [31:0] frames;
  logic [COL_W-1:0] col;

  always_ff @(posedge clk or posedge core_rst) begin
    if (core_rst) begin
      raw_run  <= 1'b0;
      cond_run <= 1'b0;
      frames   <= '0;
      col      <= '0;
    end else begin
      if (raw_valid_q && raw_first_q) begin
        raw_run <= enable;
        if (enable) frames <= frames + 1'b1;
      end
      if (cond_valid_q && cond_first_q) cond_run <= enable;
      if (clear_req) frames <= '0;

      if (raw_valid_q) col <= raw_first_q ? COL_W'(1) : (col == COL_W'(COLS - 1)) ? '0 : col + 1'b1;
    end
  end

  logic raw_update, cond_update;
  logic [COL_W-1:0] raw_col;

  assign raw_update  = raw_valid_q && (raw_first_q ? enable : raw_run);
  assign cond_update = cond_valid_q && (cond_first_q ? enable : cond_run);
  assign raw_col     = raw_first_q ? '0 : col;

  // squares for the moments, two cycles in the DSP block
  logic [35:0]      square0, square1;
  logic [1:0][11:0] sample0, sample1;
  logic [1:0]       moment_update;
  logic [1:0][COL_W-1:0] moment_col;

  dsp_mult square_mult0 (.clk(clk), .a({6'd0, raw_data_q[11:0]}), .b({6'd0, raw_data_q[11:0]}), .p(square0));
  dsp_mult square_mult1 (.clk(clk), .a({6'd0, raw_data_q[23:12]}), .b({6'd0, raw_data_q[23:12]}), .p(square1));

  always_ff @(posedge clk or posedge core_rst) begin
    if (core_rst) begin
      moment_update <= '0;
      moment_col    <= '0;
      sample0       <= '0;
      sample1       <= '0;
    end else begin
      moment_update <= {moment_update[0], raw_update};
      moment_col    <= {moment_col[0], raw_col};
      sample0       <= {sample0[0], raw_data_q[11:0]};
      sample1       <= {sample1[0], raw_data_q[23:12]};
    end
  end

  // tables: raw histograms, joint histogram, sums, sums of squares
  // A column comes back only after COLS wells, far beyond the table latency, so
  // the moment tables need no forwarding.
  localparam int TABLES = 7;

  logic [TABLES-1:0]       read_req, read_ack, clearing;
  /* verilator lint_off UNUSEDSIGNAL */
  // the bus waits on read_ack alone
  logic [TABLES-1:0]       read_busy;
  logic [TABLES-1:0][47:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]             read_addr;

  calib_accum #(.ADDR_W(12), .WIDTH(32)) hist_raw0 (
    .clk (clk), .rst (table_rst[0]),
    .update_valid (raw_update), .update_addr (raw_data_q[11:0]), .update_add (32'd1),
    .clear (clear_req), .clearing (clearing[0]),
    .read_req (read_req[0]), .read_addr (read_addr[11:0]), .read_busy (read_busy[0]),
    .read_ack (read_ack[0]), .read_data (read_data[0][31:0])
  );

  calib_accum #(.ADDR_W(12), .WIDTH(32)) hist_raw1 (
    .clk (clk), .rst (table_rst[1]),
    .update_valid (raw_update), .update_addr (raw_data_q[23:12]), .update_add (32'd1),
    .clear (clear_req), .clearing (clearing[1]),
    .read_req (read_req[1]), .read_addr (read_addr[11:0]), .read_busy (read_busy[1]),
    .read_ack (read_ack[1]), .read_data (read_data[1][31:0])
  );

  calib_accum #(.ADDR_W(14), .WIDTH(32)) hist_joint (
    .clk (clk), .rst (table_rst[2]),
    .update_valid (cond_update), .update_addr ({cond_data_q[15:9], cond_data_q[7:1]}), .update_add (32'd1),
    .clear (clear_req), .clearing (clearing[2]),
    .read_req (read_req[2]), .read_addr (read_addr[13:0]), .read_busy (read_busy[2]),
    .read_ack (read_ack[2]), .read_data (read_data[2][31:0])
  );

  calib_accum #(.ADDR_W(COL_W), .WIDTH(36), .FORWARD(1'b0)) sum0 (
    .clk (clk), .rst (table_rst[3]),
    .update_valid (moment_update[1]), .update_addr (moment_col[1]), .update_add (36'(sample0[1])),
    .clear (clear_req), .clearing (clearing[3]),
    .read_req (read_req[3]), .read_addr (read_addr[COL_W-1:0]), .read_busy (read_busy[3]),
    .read_ack (read_ack[3]), .read_data (read_data[3][35:0])
  );

  calib_accum #(.ADDR_W(COL_W), .WIDTH(36), .FORWARD(1'b0)) sum1 (
    .clk (clk), .rst (table_rst[4]),
    .update_valid (moment_update[1]), .update_addr (moment_col[1]), .update_add (36'(sample1[1])),
    .clear (clear_req), .clearing (clearing[4]),
    .read_req (read_req[4]), .read_addr (read_addr[COL_W-1:0]), .read_busy (read_busy[4]),
    .read_ack (read_ack[4]), .read_data (read_data[4][35:0])
  );

  calib_accum #(.ADDR_W(COL_W), .WIDTH(48), .FORWARD(1'b0)) squares0 (
    .clk (clk), .rst (table_rst[5]),
    .update_valid (moment_update[1]), .update_addr (moment_col[1]), .update_add (48'(square0)),
    .clear (clear_req), .clearing (clearing[5]),
    .read_req (read_req[5]), .read_addr (read_addr[COL_W-1:0]), .read_busy (read_busy[5]),
    .read_ack (read_ack[5]), .read_data (read_data[5])
  );

  calib_accum #(.ADDR_W(COL_W), .WIDTH(48), .FORWARD(1'b0)) squares1 (
    .clk (clk), .rst (table_rst[6]),
    .update_valid (moment_update[1]), .update_addr (moment_col[1]), .update_add (48'(square1)),
    .clear (clear_req), .clearing (clearing[6]),
    .read_req (read_req[6]), .read_addr (read_addr[COL_W-1:0]), .read_busy (read_busy[6]),
    .read_ack (read_ack[6]), .read_data (read_data[6])
  );

  for (genvar t = 0; t < 3; t++) begin : g_narrow
    assign read_data[t][47:32] = '0;
  end
  assign read_data[3][47:36] = '0;
  assign read_data[4][47:36] = '0;

  // Take the request through a register stage, because the decode and the
  // table arbitration behind it do not fit in one sensor cycle after the
  // register crossing's flops. The stage holds the decoded request as well,
  // so that the tables' read requests and the control register's enables
  // come from flops: the tables fill two RAM rows, and a decode placed
  // between them did not fit in a cycle. The decode uses the page register
  // of the cycle before, which no access can change in between, because the
  // port issues one access at a time and answers it after the page write.
  logic        bus_req, bus_we;
  logic [12:0] bus_addr;
  logic [3:0]  bus_wdata;
  logic [3:0]  page;
  logic        table_cleared;

  // bus decode: histogram page at 0x0800, moments at 0x1000
  logic [2:0]  table_sel, table_sel_next;
  logic        table_hit, table_hit_next;
  logic        high_word, high_word_next;
  logic [13:0] read_addr_next;
  logic        control_addr, page_addr;
  logic [15:0] high_held;

  always_comb begin
    table_hit_next = 1'b1;
    table_sel_next = '0;
    read_addr_next = '0;
    high_word_next = 1'b0;
    if (lb_addr[12]) begin
      table_sel_next = 3'd3 + {1'b0, lb_addr[2:1]};
      read_addr_next = {5'd0, lb_addr[11:3]};
      high_word_next = lb_addr[0];
    end else if (lb_addr[11]) begin
      read_addr_next = {page[3], page[1:0], lb_addr[10:0]};
      case (page[3:1])
        3'd0:    table_sel_next = 3'd0;
        3'd1:    table_sel_next = 3'd1;
        3'd2,
        3'd3,
        3'd4,
        3'd5:    table_sel_next = 3'd2;
        default: table_hit_next = 1'b0;
      endcase
    end else begin
      table_hit_next = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge core_rst) begin
    if (core_rst) begin
      bus_req       <= 1'b0;
      bus_we        <= 1'b0;
      bus_addr      <= '0;
      bus_wdata     <= '0;
      table_cleared <= 1'b0;
      gap_request   <= 1'b0;
      table_sel     <= '0;
      table_hit     <= 1'b0;
      high_word     <= 1'b0;
      read_addr     <= '0;
      control_addr  <= 1'b0;
      page_addr     <= 1'b0;
    end else begin
      bus_req       <= lb_req;
      bus_we        <= lb_we;
      bus_addr      <= lb_addr[12:0];
      bus_wdata     <= lb_wdata[3:0];
      table_cleared <= lb_addr[12] ? clearing[3] : (page[3:2] == 2'd0) ? clearing[0] : clearing[2];
      gap_request   <= lb_req && !lb_we && (lb_addr[12] || lb_addr[11]);
      table_sel     <= table_sel_next;
      table_hit     <= table_hit_next;
      high_word     <= high_word_next;
      read_addr     <= read_addr_next;
      control_addr  <= lb_addr[12:0] == 13'h0000;
      page_addr     <= lb_addr[12:0] == 13'h0003;
    end
  end

  // The tables drive their read data only in the cycle of their ack, so the
  // answer is the OR of all of them, registered once before the bus.
  logic        read_done;
  logic [47:0] read_any, read_or;

  always_comb begin
    read_or = '0;
    for (int t = 0; t < TABLES; t++) read_or = read_or | read_data[t];
  end

  always_ff @(posedge clk or posedge core_rst) begin
    if (core_rst) begin
      read_done <= 1'b0;
      read_any  <= '0;
    end else begin
      read_done <= |read_ack;
      read_any  <= read_or;
    end
  end

  // Answer a read of a table that is being cleared with 0 at once, because
  // its read port waits for the end of the sweep
  logic table_read;

  assign table_read = bus_req && !bus_we && table_hit && !high_word;

  // Each table's read request is a flop, a cycle after the decode, because
  // the tables' ports are spread over the die and the route from the decode
  // into a port's enable did not fit in a sensor cycle. The port holds the
  // address from the request to the answer, so read_addr is unchanged then.
  logic [TABLES-1:0] read_req_decoded;

  always_comb begin
    read_req_decoded = '0;
    if (table_read && !table_cleared) read_req_decoded[table_sel] = 1'b1;
  end

  always_ff @(posedge clk or posedge core_rst)
    if (core_rst) read_req <= '0;
    else          read_req <= read_req_decoded;

  always_ff @(posedge clk or posedge core_rst) begin
    if (core_rst) begin
      enable    <= 1'b0;
      clear_req <= 1'b0;
      page      <= '0;
      high_held <= '0;
      lb_ack    <= 1'b0;
      lb_rdata  <= '0;
    end else begin
      lb_ack    <= 1'b0;
      clear_req <= 1'b0;

      if (bus_req) begin
        if (bus_we) begin
          lb_ack <= 1'b1;
          if (control_addr) begin
            enable    <= bus_wdata[0];
            clear_req <= bus_wdata[1];
          end
          if (page_addr) page <= bus_wdata;
        end else if (!table_hit || high_word || table_cleared) begin
          lb_ack <= 1'b1;
          case (bus_addr)
            13'h0000: lb_rdata <= {31'd0, enable};
            13'h0001: lb_rdata <= {30'd0, |clearing, raw_run};
            13'h0002: lb_rdata <= frames;
            13'h0003: lb_rdata <= {28'd0, page};
            default:  lb_rdata <= high_word ? {16'd0, high_held} : 32'd0;
          endcase
          if (table_read) high_held <= '0;
        end
      end

      // return the low word and keep the high word for the next read
      if (read_done) begin
        lb_ack    <= 1'b1;
        lb_rdata  <= read_any[31:0];
        high_held <= read_any[47:32];
      end
    end
  end

endmodule
