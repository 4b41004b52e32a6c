// Crossing port checks
`timescale 1ps / 1ps

package crossing_tally;
  int ports = 0;
  int transfers = 0;
  int in_reset = 0;
  int settings_in_reset = 0;

  function automatic void report(input string where, input string what);
    in_reset++;
    if (in_reset <= 20) $display("[%0d ns] CROSSING %s: %s", $time / 1000, where, what);
  endfunction
endpackage

// Dual-clock FIFO: no word is written or read while either side is in reset
module fifo_port_check (
  input logic wr_clk, wr_rst_n, wr_valid, wr_ready,
  input logic rd_clk, rd_rst_n, rd_valid, rd_ready
);
  initial crossing_tally::ports++;

  always @(posedge wr_clk) if (wr_valid && wr_ready) begin
    crossing_tally::transfers++;
    if (!wr_rst_n || !rd_rst_n)
      crossing_tally::report($sformatf("%m"), $sformatf("word written with reset write %b read %b", !wr_rst_n, !rd_rst_n));
  end

  always @(posedge rd_clk) if (rd_valid && rd_ready) begin
    crossing_tally::transfers++;
    if (!wr_rst_n || !rd_rst_n)
      crossing_tally::report($sformatf("%m"), $sformatf("word read with reset write %b read %b", !wr_rst_n, !rd_rst_n));
  end
endmodule

// Register port: the unit is neither asked nor answers while either side is in reset
module regport_check (
  input logic rst_n, lb_clk, lb_rst_n, lb_req, lb_ack, busy
);
  initial crossing_tally::ports++;

  always @(posedge lb_clk) begin
    if (lb_req) crossing_tally::transfers++;
    if (lb_req && (!lb_rst_n || !rst_n))
      crossing_tally::report($sformatf("%m"), "request issued to a unit in reset");
    if (busy && lb_ack && (!lb_rst_n || !rst_n))
      crossing_tally::report($sformatf("%m"), "answer taken from a unit in reset");
  end
endmodule

// Settings copy. The destination register is never reset and may take a set
// while its domain is in reset, at power-up for one. Such a set must not count
// as loaded: dst_loaded may only rise on a set taken out of reset.
module settings_port_check (
  input logic src_clk, src_rst_n, src_load,
  input logic dst_clk, dst_rst_n, send_dst, recv_toggle, dst_loaded
);
  initial crossing_tally::ports++;

  logic loaded_before = 1'b0;
  bit   taken_out_of_reset = 1'b0;

  always @(posedge dst_clk) begin
    if (send_dst != recv_toggle) begin
      crossing_tally::transfers++;
      if (!dst_rst_n) crossing_tally::settings_in_reset++;
    end
    if (dst_loaded && !loaded_before && !taken_out_of_reset)
      crossing_tally::report($sformatf("%m"), "set loaded that was taken in reset");
    taken_out_of_reset = dst_rst_n && (taken_out_of_reset || send_dst != recv_toggle);
    loaded_before = dst_loaded;
  end

  always @(posedge src_clk) if (src_load && !src_rst_n)
    crossing_tally::report($sformatf("%m"), "set loaded in reset");
endmodule

// Pulse crossing: no pulse comes out on a destination in reset
module pulse_port_check (
  input logic dst_clk, dst_rst_n, dst_pulse, src_rst_n
);
  initial crossing_tally::ports++;

  always @(posedge dst_clk) if (dst_pulse) begin
    crossing_tally::transfers++;
    if (!dst_rst_n || !src_rst_n) crossing_tally::report($sformatf("%m"), "pulse delivered in reset");
  end
endmodule

// Detector parameter banks: no bank is filled while the det domain is in reset.
// The transfer has no det reset of its own, so the check takes it from top.
module param_port_check (
  input logic det_clk, det_rst_n, ctrl_rst_n, fill
);
  initial crossing_tally::ports++;

  always @(posedge det_clk) if (fill) begin
    crossing_tally::transfers++;
    if (!det_rst_n || !ctrl_rst_n) crossing_tally::report($sformatf("%m"), "parameter bank filled in reset");
  end
endmodule

bind async_fifo fifo_port_check fifo_reset_check (.*);
bind cdc_regport regport_check regport_reset_check (.*);
bind settings_xfer settings_port_check settings_reset_check (.*);
bind pulse_sync pulse_port_check pulse_reset_check (.*);
bind top param_port_check param_reset_check (
  .det_clk(clk_det), .det_rst_n(det_rst_n), .ctrl_rst_n(ctrl_rst_n),
  .fill(control.det_xfer.req_det != control.det_xfer.ack_toggle &&
        !control.det_xfer.bank_in_use[0][control.det_xfer.target] &&
        !control.det_xfer.bank_in_use[1][control.det_xfer.target])
);
