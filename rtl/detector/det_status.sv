// Lane status registers
module det_status
  import pc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // lane events
  input  logic                    header_seen,
  input  logic                    header_restart,
  input  logic                    header_fault,
  input  logic                    mask_seen,
  input  logic [BLOCK_FRAMES-1:0] mask,
  input  logic                    group_done,
  input  logic                    record_taken,
  input  logic                    metric_clamp,

  // lane state
  input  logic                    busy,
  input  logic                    bank_in_use,
  input  logic                    loader_open,
  input  logic                    acs_active,
  input  logic                    tb_busy,
  input  logic                    pf_busy,
  input  logic                    record_busy,
  input  logic [2:0]              groups_held,

  // local register bus
  input  logic                    lb_req,
  input  logic [15:0]             lb_addr,
  output logic                    lb_ack,
  output logic [31:0]             lb_rdata
);

  // Register every event and the empty-mask test first, so no counter
  // enable reaches back into the input handshake or the 128-bit mask.
  logic loaded_event, restart_event, fault_event, context_only_event;
  logic done_event, record_event, clamp_event;
  logic [31:0] state_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loaded_event <= 1'b0;
      restart_event <= 1'b0;
      fault_event <= 1'b0;
      context_only_event <= 1'b0;
      done_event <= 1'b0;
      record_event <= 1'b0;
      clamp_event <= 1'b0;
      state_word <= '0;
    end else begin
      loaded_event <= header_seen;
      restart_event <= header_seen && header_restart;
      fault_event <= header_seen && header_fault;
      context_only_event <= mask_seen && mask == '0;
      done_event <= group_done;
      record_event <= record_taken;
      clamp_event <= metric_clamp;
      state_word <= {21'd0, groups_held, 1'b0, record_busy, pf_busy, tb_busy, acs_active,
                     loader_open, bank_in_use, busy};
    end

  // event counters, wrapping at 2^32
  logic [31:0] groups_loaded, groups_done, restart_groups, fault_groups, context_only_groups;
  logic [31:0] records, metric_clamps;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      groups_loaded <= '0;
      groups_done <= '0;
      restart_groups <= '0;
      fault_groups <= '0;
      context_only_groups <= '0;
      records <= '0;
      metric_clamps <= '0;
    end else begin
      if (loaded_event) groups_loaded <= groups_loaded + 32'd1;
      if (done_event) groups_done <= groups_done + 32'd1;
      if (restart_event) restart_groups <= restart_groups + 32'd1;
      if (fault_event) fault_groups <= fault_groups + 32'd1;
      if (context_only_event) context_only_groups <= context_only_groups + 32'd1;
      if (record_event) records <= records + 32'd1;
      if (clamp_event) metric_clamps <= metric_clamps + 32'd1;
    end

  // answer each request in the next cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lb_ack <= 1'b0;
      lb_rdata <= '0;
    end else begin
      lb_ack <= lb_req;
      lb_rdata <= '0;
      if (lb_req)
        case (lb_addr)
          16'h0000: lb_rdata <= state_word;
          16'h0001: lb_rdata <= groups_loaded;
          16'h0002: lb_rdata <= groups_done;
          16'h0003: lb_rdata <= restart_groups;
          16'h0004: lb_rdata <= fault_groups;
          16'h0005: lb_rdata <= context_only_groups;
          16'h0006: lb_rdata <= records;
          16'h0007: lb_rdata <= metric_clamps;
          default:  lb_rdata <= '0;
        endcase
    end

endmodule
