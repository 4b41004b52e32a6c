// Frame conditioning
module frame_cond #(
  parameter int COLS    = 384,
  localparam int COL_W  = $clog2(COLS),
  localparam int WELL_W = 18
) (
  input  logic               clk,
  input  logic               rst,

  // raw well stream
  input  logic               raw_valid,
  input  logic [23:0]        raw_data,
  input  logic [COL_W-1:0]   raw_col,
  input  logic [WELL_W-1:0]  raw_well,
  input  logic               raw_first,
  input  logic               raw_last,
  input  logic               raw_open,
  input  logic               raw_abort,

  // settings, taken at each frame start
  input  logic [15:0]        k00,
  input  logic [15:0]        k01,
  input  logic [15:0]        k10,
  input  logic [15:0]        k11,
  input  logic [4:0]         scale_shift,

  // local register bus
  input  logic               lb_req,
  input  logic               lb_we,
  /* verilator lint_off UNUSEDSIGNAL */
  // the table decodes bits 11:10 and COL_W low bits of the 4,096-word window
  input  logic [15:0]        lb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  // offset words use bits 27:16 and 11:0 only
  input  logic [31:0]        lb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               lb_ack,
  output logic [31:0]        lb_rdata,
  output logic               gap_request,

  // pixel stream to the corner turn
  output logic               pix_valid,
  output logic [33:0]        pix_data,
  input  logic               pix_ready,

  // conditioned tap
  output logic               cond_valid,
  output logic [15:0]        cond_data,
  output logic [WELL_W-1:0]  cond_well,
  output logic               cond_first,

  output logic               overflow
);

  localparam int STAGES = 9;
  localparam int LAST   = STAGES - 1;
  localparam logic [1:0] TAG_SAMPLES = 2'd0;
  localparam logic [1:0] TAG_START   = 2'd1;
  localparam logic [1:0] TAG_END     = 2'd2;
  localparam logic [1:0] TAG_ABORT   = 2'd3;

  // marks carried along the pipeline beside the data
  logic [STAGES-1:0]             beat_valid, beat_first, beat_last, beat_open, beat_cut;
  logic [STAGES-1:0][WELL_W-1:0] beat_well;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_valid <= '0;
      beat_first <= '0;
      beat_last  <= '0;
      beat_open  <= '0;
      beat_cut   <= '0;
      beat_well  <= '0;
    end else begin
      beat_valid <= {beat_valid[STAGES-2:0], raw_valid};
      beat_first <= {beat_first[STAGES-2:0], raw_first};
      beat_last  <= {beat_last[STAGES-2:0], raw_last};
      beat_open  <= {beat_open[STAGES-2:0], raw_open};
      beat_cut   <= {beat_cut[STAGES-2:0], raw_abort};
      beat_well  <= {beat_well[STAGES-2:0], raw_well};
    end
  end

  // column offset table, ch0 in bits 11:0 and ch1 in bits 23:12
  // Bus reads use the well read port in a cycle without a well, which keeps the
  // table in one simple dual-port EBR. During a line the receiver leaves such
  // a cycle on gap_request.
  logic [23:0]      offset_late;
  logic [23:0]      raw_held;
  logic [23:0]      raw_late;
  logic             table_hit;
  logic             table_pending;
  logic             table_issue;
  logic [1:0]       table_done;
  logic [COL_W-1:0] table_addr;

  assign table_hit   = lb_addr[11:10] == 2'b01;
  assign table_issue = table_pending && !raw_valid;
  assign gap_request = table_pending && raw_valid;

  ebr_table #(.ADDR_W(COL_W), .WIDTH(24)) offset_table (
    .clk          (clk),
    .write_enable (lb_req && lb_we && table_hit),
    .write_addr   (lb_addr[COL_W-1:0]),
    .write_data   ({lb_wdata[27:16], lb_wdata[11:0]}),
    .read_addr    (table_issue ? table_addr : raw_col),
    .read_data    (offset_late)
  );

  // align the raw values with the table output
  always_ff @(posedge clk) begin
    raw_held <= raw_data;
    raw_late <= raw_held;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      table_pending <= 1'b0;
      table_addr    <= '0;
      table_done    <= '0;
    end else begin
      if (lb_req && !lb_we && table_hit) begin
        table_pending <= 1'b1;
        table_addr    <= lb_addr[COL_W-1:0];
      end else if (table_issue) begin
        table_pending <= 1'b0;
      end
      table_done <= {table_done[0], table_issue};
    end
  end

  // subtract offsets, into the multiplier input registers
  logic signed [12:0] value0, value1;

  assign value0 = $signed({1'b0, raw_late[11:0]})  - $signed({1'b0, offset_late[11:0]});
  assign value1 = $signed({1'b0, raw_late[23:12]}) - $signed({1'b0, offset_late[23:12]});

  // capture settings at the open mark and apply them where each is used
  logic signed [15:0] next_k00, next_k01, next_k10, next_k11;
  logic signed [15:0] gain00, gain01, gain10, gain11;
  logic [4:0]         next_shift;
  logic [1:0]         coarse_shift;
  logic [2:0]         fine_shift;
  logic [31:0]        next_half, round_half;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_k00    <= '0;
      next_k01    <= '0;
      next_k10    <= '0;
      next_k11    <= '0;
      next_shift  <= 5'd18;
      next_half   <= 32'd1 << 17;
      gain00      <= '0;
      gain01      <= '0;
      gain10      <= '0;
      gain11      <= '0;
      round_half  <= 32'd1 << 17;
      coarse_shift <= 2'd2;
      fine_shift   <= 3'd2;
    end else begin
      if (raw_open) begin
        next_k00   <= k00;
        next_k01   <= k01;
        next_k10   <= k10;
        next_k11   <= k11;
        next_shift <= scale_shift;
        next_half  <= (scale_shift == 5'd0) ? 32'd0 : 32'd1 << (scale_shift - 5'd1);
      end
      if (beat_open[1]) begin
        gain00 <= next_k00;
        gain01 <= next_k01;
        gain10 <= next_k10;
        gain11 <= next_k11;
      end
      if (beat_open[4]) round_half  <= next_half;
      if (beat_open[5]) coarse_shift <= next_shift[4:3];
      if (beat_open[6]) fine_shift   <= next_shift[2:0];
    end
  end

  // crosstalk products
  // every product fits in 30 bits, so the sums use the low 32
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product00, product01, product10, product11;
  /* verilator lint_on UNUSEDSIGNAL */

  dsp_mult mult00 (.clk(clk), .a(18'(value0)), .b(18'(gain00)), .p(product00));
  dsp_mult mult01 (.clk(clk), .a(18'(value1)), .b(18'(gain01)), .p(product01));
  dsp_mult mult10 (.clk(clk), .a(18'(value0)), .b(18'(gain10)), .p(product10));
  dsp_mult mult11 (.clk(clk), .a(18'(value1)), .b(18'(gain11)), .p(product11));

  // sum, round, shift in two steps, clamp
  logic signed [31:0] sum0, sum1;
  logic signed [31:0] rounded0, rounded1;
  logic signed [31:0] coarse0, coarse1;
  logic signed [31:0] shifted0, shifted1;
  logic [7:0]         out0, out1;

  function automatic logic [7:0] clamp8(input logic signed [31:0] v);
    if (v < 0) return 8'd0;
    if (v > 255) return 8'd255;
    return v[7:0];
  endfunction

  always_ff @(posedge clk) begin
    sum0     <= product00[31:0] + product01[31:0];
    sum1     <= product10[31:0] + product11[31:0];
    rounded0 <= sum0 + $signed(round_half);
    rounded1 <= sum1 + $signed(round_half);
    coarse0  <= rounded0 >>> {coarse_shift, 3'b000};
    coarse1  <= rounded1 >>> {coarse_shift, 3'b000};
    shifted0 <= coarse0 >>> fine_shift;
    shifted1 <= coarse1 >>> fine_shift;
    out0     <= clamp8(shifted0);
    out1     <= clamp8(shifted1);
  end

  // conditioned tap
  assign cond_valid = beat_valid[LAST];
  assign cond_data  = {out1, out0};
  assign cond_well  = beat_well[LAST];
  assign cond_first = beat_first[LAST];

  // pair wells and send
  typedef enum logic [1:0] {
    OUT_IDLE = 2'd0,
    OUT_OPEN = 2'd1,
    OUT_DROP = 2'd2
  } out_state_e;

  out_state_e  out_state;
  logic [15:0] even_sample;
  logic        end_pending;
  logic        abort_pending;
  logic [15:0] frames_started;
  logic [15:0] frames_ended;
  logic [15:0] frames_aborted;
  logic [15:0] frames_skipped;
  logic [15:0] overflow_count;

  // select the next word
  logic        have_word;
  logic [1:0]  tag;
  logic [31:0] payload;
  logic        holding_abort;
  logic        lost;
  logic        drop_frame;
  logic        skip_frame;
  logic        send;
  logic        pix_abort;

  always_comb begin
    // An unaccepted word is lost and ends its frame, except the abort word,
    // which is held until it is taken.
    holding_abort = pix_valid && !pix_ready && pix_abort;
    lost          = pix_valid && !pix_ready && !holding_abort;
    drop_frame    = lost && out_state == OUT_OPEN;

    have_word = 1'b0;
    tag       = TAG_SAMPLES;
    payload   = '0;
    if (end_pending) begin
      have_word = 1'b1;
      tag       = TAG_END;
    end else if (beat_open[LAST]) begin
      have_word = 1'b1;
      tag       = TAG_START;
    end else if (beat_cut[LAST]) begin
      have_word = 1'b1;
      tag       = TAG_ABORT;
    end else if (beat_valid[LAST] && beat_well[LAST][0]) begin
      have_word = 1'b1;
      payload   = {out1, out0, even_sample};
    end

    skip_frame = have_word && tag == TAG_START && (abort_pending || holding_abort);
    if (!have_word || tag == TAG_ABORT || skip_frame || drop_frame) send = 1'b0;
    else if (tag == TAG_START) send = 1'b1;
    else send = out_state == OUT_OPEN;
  end

  // frame state and port
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_state      <= OUT_IDLE;
      even_sample    <= '0;
      end_pending    <= 1'b0;
      abort_pending  <= 1'b0;
      pix_valid      <= 1'b0;
      pix_data       <= '0;
      pix_abort      <= 1'b0;
      overflow       <= 1'b0;
      frames_started <= '0;
      frames_ended   <= '0;
      frames_aborted <= '0;
      frames_skipped <= '0;
      overflow_count <= '0;
    end else begin
      overflow    <= lost;
      end_pending <= 1'b0;
      if (lost) overflow_count <= overflow_count + 1'b1;

      if (beat_valid[LAST] && !beat_well[LAST][0]) even_sample <= {out1, out0};
      if (beat_valid[LAST] && beat_well[LAST][0] && !end_pending) end_pending <= beat_last[LAST];

      // track the frame
      if (skip_frame) begin
        out_state      <= OUT_DROP;
        frames_skipped <= frames_skipped + 1'b1;
      end else if (have_word && tag == TAG_START) begin
        out_state      <= OUT_OPEN;
        frames_started <= frames_started + 1'b1;
      end else if (have_word && tag == TAG_ABORT && out_state == OUT_OPEN && !drop_frame) begin
        abort_pending <= 1'b1;
        out_state     <= OUT_IDLE;
      end else if (send && tag == TAG_END) begin
        out_state    <= OUT_IDLE;
        frames_ended <= frames_ended + 1'b1;
      end

      if (drop_frame) begin
        abort_pending <= 1'b1;
        out_state     <= OUT_DROP;
        end_pending   <= 1'b0;
      end

      // drive the port, loading the data whatever the valid so that its enable stays simple
      pix_valid <= holding_abort || abort_pending || send;
      if (!holding_abort) begin
        pix_data  <= abort_pending ? {TAG_ABORT, 32'd0} : {tag, payload};
        pix_abort <= abort_pending;
      end
      if (!holding_abort && abort_pending) begin
        abort_pending  <= drop_frame;
        frames_aborted <= frames_aborted + 1'b1;
      end
    end
  end

  // register reads
  logic lb_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lb_pending <= 1'b0;
      lb_ack     <= 1'b0;
      lb_rdata   <= '0;
    end else begin
      lb_pending <= lb_req && (lb_we || !table_hit);
      lb_ack     <= lb_pending || table_done[1];

      if (table_done[1]) begin
        lb_rdata <= {4'd0, offset_late[23:12], 4'd0, offset_late[11:0]};
      end else if (lb_req) begin
        case (lb_addr[3:0])
          4'h0:    lb_rdata <= {16'd0, frames_started};
          4'h1:    lb_rdata <= {16'd0, frames_ended};
          4'h2:    lb_rdata <= {16'd0, frames_aborted};
          4'h3:    lb_rdata <= {16'd0, frames_skipped};
          4'h4:    lb_rdata <= {16'd0, overflow_count};
          4'h5:    lb_rdata <= {gain01, gain00};
          4'h6:    lb_rdata <= {gain11, gain10};
          4'h7:    lb_rdata <= {27'd0, coarse_shift, fine_shift};
          default: lb_rdata <= '0;
        endcase
      end
    end
  end

endmodule
