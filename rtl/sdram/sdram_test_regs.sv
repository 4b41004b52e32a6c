// SDRAM self-test registers
module sdram_test_regs #(
  parameter int ROWS    = 8192,
  parameter int COLUMNS = 512
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              lb_req,
  input  logic              lb_we,
  /* verilator lint_off UNUSEDSIGNAL */
  // The window decode has used the high offset bits, and only bit 0 is written.
  input  logic [15:0]       lb_addr,
  input  logic [31:0]       lb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              lb_ack,
  output logic [31:0]       lb_rdata,

  // ctrl domain level
  input  logic              run_enable,

  // one copy for each device's engine
  output logic [1:0]        start,
  output logic [1:0]        stop,

  // results of devices A and B
  input  logic [1:0]        busy,
  input  logic [1:0]        done,
  input  logic [1:0]        pass,
  input  logic [1:0]        aborted,
  input  logic [1:0]        error_seen,
  input  logic [1:0][2:0]   phase_now,
  input  logic [1:0][2:0]   first_phase,
  input  logic [1:0][2:0]   element_now,
  input  logic [1:0][31:0]  dq_fail,
  input  logic [1:0][14:0]  line_fail,
  input  logic [1:0][3:0]   dqm_fail,
  input  logic [1:0]        first_valid,
  input  logic [1:0][23:0]  first_addr,
  input  logic [1:0][31:0]  first_written,
  input  logic [1:0][31:0]  first_read,
  input  logic [1:0][31:0]  errors,
  input  logic [1:0][31:0]  cycles
);

  localparam logic [11:0] R_CONTROL = 12'h000;
  localparam logic [11:0] R_STATUS  = 12'h001;
  localparam logic [11:0] R_SIZE    = 12'h002;

  localparam logic [3:0] ROW_BITS = 4'($clog2(ROWS));
  localparam logic [3:0] COL_BITS = 4'($clog2(COLUMNS));

  logic run_enable_sdram;
  logic refused;

  sync_bit run_sync (.clk, .d(run_enable), .q(run_enable_sdram));

  // Start both devices, or refuse while a run is enabled
  logic start_write, start_request;

  assign start_write   = lb_req && lb_we && lb_addr[11:0] == R_CONTROL && lb_wdata[0];
  assign start_request = start_write && !run_enable_sdram && busy == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (start_write) begin
      if (run_enable_sdram) begin
        refused <= 1'b1;
      end else if (busy == 2'b00) begin
        refused <= 1'b0;
      end
    end
  end

  // Start and stop leave from one flop per device, so that each sits beside
  // its engine: one stop flop for both engines limited the sdram clock on its
  // route to the far device. Each copy has a block of its own, because Yosys
  // merges equal flops in one block (scripts/check_copies.py).
  for (genvar d = 0; d < 2; d++) begin : g_device
    logic start_copy, stop_copy;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_copy <= 1'b0;
        stop_copy  <= 1'b0;
      end else begin
        start_copy <= start_request;
        stop_copy  <= run_enable_sdram;
      end
    end

    assign start[d] = start_copy;
    assign stop[d]  = stop_copy;
  end

  // Answer two cycles after the request, through one stage of address
  logic        request_held;
  logic [11:0] offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      lb_ack       <= 1'b0;
    end else begin
      request_held <= lb_req;
      lb_ack       <= request_held;
    end
  end

  always_ff @(posedge clk)
    if (lb_req) offset <= lb_addr[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_rdata <= '0;
    end else if (request_held) begin
      logic d;
      d = offset[5];
      lb_rdata <= '0;
      if (offset[11:6] == '0) begin
        if (offset[5:4] == 2'b00) begin
          unique case (offset[3:0])
            R_STATUS[3:0]: lb_rdata <= {27'd0, refused, |aborted, &pass, &done, |busy};
            R_SIZE[3:0]:   lb_rdata <= {24'd0, COL_BITS, ROW_BITS};
            default: ;
          endcase
        end else if (offset[5:4] != 2'b11) begin
          unique case (offset[3:0])
            4'h0: lb_rdata <= {13'd0, element_now[d], 1'b0, first_phase[d], 1'b0, phase_now[d],
                               2'd0, error_seen[d], refused, aborted[d], pass[d], done[d], busy[d]};
            4'h1: lb_rdata <= dq_fail[d];
            4'h2: lb_rdata <= {17'd0, line_fail[d]};
            4'h3: lb_rdata <= {28'd0, dqm_fail[d]};
            4'h4: lb_rdata <= {first_valid[d], 7'd0, first_addr[d]};
            4'h5: lb_rdata <= first_written[d];
            4'h6: lb_rdata <= first_read[d];
            4'h7: lb_rdata <= errors[d];
            4'h8: lb_rdata <= cycles[d];
            default: ;
          endcase
        end
      end
    end
  end

endmodule
