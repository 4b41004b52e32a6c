// Service frame definitions
package net_svc_pkg;

  localparam logic [15:0] TEST_ETHERTYPE = 16'h88B5;
  localparam int          TEST_HEADER    = 18;

  // PRBS-31 (x^31 + x^28 + 1), eight steps per byte, first bit in bit 7
  function automatic logic [38:0] prbs_byte(input logic [30:0] state);
    logic [30:0] next;
    logic [7:0]  data;
    logic        bit_out;
    next = state;
    for (int i = 7; i >= 0; i--) begin
      bit_out = next[30] ^ next[27];
      next    = {next[29:0], bit_out};
      data[i] = bit_out;
    end
    return {next, data};
  endfunction

  // Each frame restarts the sequence from the seed and its own number, so
  // a lost frame does not upset the next one. A zero state would stick.
  function automatic logic [30:0] prbs_start(input logic [30:0] seed, input logic [30:0] frame_number);
    logic [30:0] start;
    start = seed ^ frame_number;
    return start == '0 ? 31'd1 : start;
  endfunction

endpackage
