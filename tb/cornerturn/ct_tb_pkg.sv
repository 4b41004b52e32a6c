// Corner-turn bench shared state
package ct_tb_pkg;

  localparam int COLS        = 64;
  localparam int ROWS        = 2;
  localparam int FRAME_WORDS = COLS * ROWS / 2;
  localparam int GROUPS      = COLS * ROWS / 32;
  localparam int PERIOD      = 200;

  int unsigned cycle;
  int          checks;
  int          errors;
  int          epoch;

  // frames committed by the sender, by frame number
  bit frame_sent [int unsigned];

  // contexts last written back by each fake lane
  logic [31:0] ctx_store [2][GROUPS][64];
  bit          ctx_have  [2][GROUPS];

  // groups each fake lane lost in a reset, to be sent next with the restart flag
  bit          lost_mark [2][GROUPS];

  // groups each fake lane holds per parameter bank, and when it last let one go
  int          bank_held [2][2];
  int unsigned bank_last_done [2][2];

  // headers and statuses of the current test, checked at its end
  typedef struct {
    int unsigned block;
    int          group;
    bit          restart;
    bit          bank;
    bit          lost;
  } header_t;

  header_t header_log [2][$];

  typedef struct {
    int unsigned block;
    int          valid_count;
    bit          fault;
    bit          overrun;
    bit          bank;
    int          kind [2];
    int          skipped [2];
  } status_t;

  status_t status_log [$];

  function automatic logic [31:0] pattern(input int unsigned frame, input int unsigned word);
    return (frame * 32'h9E3779B1) ^ (word * 32'h85EBCA77) ^ 32'h5A5A0F0F;
  endfunction

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20)
        $display("  FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void forget_run();
    frame_sent.delete();
    for (int l = 0; l < 2; l++) begin
      header_log[l].delete();
      for (int g = 0; g < GROUPS; g++) begin
        ctx_have[l][g]  = 1'b0;
        lost_mark[l][g] = 1'b0;
      end
    end
    status_log.delete();
    epoch++;
  endfunction

endpackage
