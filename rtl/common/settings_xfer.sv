// Settings copy into another domain
module settings_xfer #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 2,
  parameter bit PUSH   = 1'b1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_settings,
  input  logic             src_load,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_take,
  output logic [WIDTH-1:0] dst_settings,
  output logic             dst_loaded
);

  // The copy, the toggles and the destination register are never reset. A
  // destination reset only clears dst_loaded and asks for a fresh copy.
  /* verilator lint_off PROCASSINIT */  // power-up values replace a reset here
  logic [WIDTH-1:0] copy = '0;
  logic             send_toggle = 1'b0;
  logic             ask_seen = 1'b0;
  logic             ask_toggle = 1'b0;
  logic             recv_toggle = 1'b0;
  logic             dst_need = 1'b1;
  /* verilator lint_on PROCASSINIT */

  logic ask_src, recv_src, send_dst, dst_in_reset;
  logic load_pending;

  sync_bit #(.STAGES(STAGES)) ask_sync  (.clk(src_clk), .d(ask_toggle),  .q(ask_src));
  sync_bit #(.STAGES(STAGES)) recv_sync (.clk(src_clk), .d(recv_toggle), .q(recv_src));
  sync_bit #(.STAGES(STAGES)) send_sync (.clk(dst_clk), .d(send_toggle), .q(send_dst));
  sync_bit #(.STAGES(STAGES), .INIT(1'b1)) reset_sync (
    .clk(dst_clk), .d(!dst_rst_n), .q(dst_in_reset));

  // Capture a new set, and send it when asked or at once
  assign src_busy = (send_toggle != recv_src) || load_pending;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)    load_pending <= 1'b0;
    else if (src_load) load_pending <= 1'b1;
    else if (send_toggle == recv_src) load_pending <= 1'b0;
  end

  always_ff @(posedge src_clk) begin
    if (send_toggle == recv_src) begin
      if (load_pending) copy <= src_settings;
      if ((load_pending && PUSH) || ask_src != ask_seen) begin
        send_toggle <= ~send_toggle;
        ask_seen    <= ask_src;
      end
    end
  end

  // Ask after each reset and at each take
  always_ff @(posedge dst_clk) begin
    if (dst_in_reset) dst_need <= 1'b1;
    else if (dst_need || dst_take) begin
      dst_need   <= 1'b0;
      ask_toggle <= ~ask_toggle;
    end
  end

  // Take the held copy in one cycle
  always_ff @(posedge dst_clk) begin
    if (send_dst != recv_toggle) begin
      recv_toggle  <= send_dst;
      dst_settings <= copy;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) dst_loaded <= 1'b0;
    else if (send_dst != recv_toggle && !dst_need) dst_loaded <= 1'b1;
  end

endmodule
