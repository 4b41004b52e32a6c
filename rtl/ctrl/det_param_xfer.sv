// Detector parameter bank transfer
module det_param_xfer
  import pc_pkg::*;
#(
  parameter int STAGES = 2
) (
  // ctrl side
  input  logic              clk,
  input  logic              rst_n,
  input  det_params_t       shadow,
  input  logic              apply,
  output logic              pending,
  output logic              bank_ctrl,

  // det side, banks hold their power-up values until the first apply
  /* verilator lint_off PROCASSINIT */
  input  logic              det_clk,
  input  logic [1:0][1:0]   bank_in_use,
  output det_params_t       params0 = '0,
  output det_params_t       params1 = '0,
  output logic              det_bank,

  // sdram side
  input  logic              sdram_clk,
  output logic              param_bank
);

  // The shadow is the held word of the handshake. The register file refuses
  // shadow writes while pending is high, so it cannot change in flight. The
  // banks, the bank index and the toggles are never reset, so a det reset
  // keeps the set in force.
  logic req_toggle = 1'b0;
  logic ack_toggle = 1'b0;
  logic active = 1'b0;

  logic ack_ctrl, req_det, again, busy;

  sync_bit #(.STAGES(STAGES)) ack_sync  (.clk(clk), .d(ack_toggle), .q(ack_ctrl));
  sync_bit #(.STAGES(STAGES)) bank_sync (.clk(clk), .d(active), .q(bank_ctrl));
  sync_bit #(.STAGES(STAGES)) req_sync  (.clk(det_clk), .d(req_toggle), .q(req_det));
  sync_bit #(.STAGES(STAGES)) param_bank_sync (.clk(sdram_clk), .d(active), .q(param_bank));

  // Start a transfer, or remember an apply that arrives during one
  assign busy    = req_toggle != ack_ctrl;
  assign pending = busy || again;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      again <= 1'b0;
    end else if (!busy && (apply || again)) begin
      again      <= 1'b0;
      req_toggle <= ~req_toggle;
    end else if (apply) begin
      again <= 1'b1;
    end
  end

  // Fill the inactive bank once no lane holds it, then switch
  logic target;
  assign target = !active;

  always_ff @(posedge det_clk) begin
    if (req_det != ack_toggle && !bank_in_use[0][target] && !bank_in_use[1][target]) begin
      if (target) params1 <= shadow;
      else        params0 <= shadow;
      active     <= target;
      ack_toggle <= req_det;
    end
  end

  /* verilator lint_on PROCASSINIT */

  assign det_bank = active;

endmodule
