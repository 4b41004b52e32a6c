// Corner-turn bench shared state
package ct_tb_pkg;

  localparam int COLS        = 64;
  localparam int ROWS        = 2;
  localparam int FRAME_WORDS = COLS * ROWS / 2;
  localparam int GROUPS      = COLS * ROWS / 32;

  // Clock periods in ps. The three are kept off exact ratios so that the
  // crossings see every phase.
  localparam longint SDRAM_PS = 7500;
  localparam longint CTRL_PS  = 20010;
  localparam longint PIX_PS   = 6670;

  // One frame period is 1.5 us, 200 sdram cycles and about 75 ctrl cycles
  localparam int     PERIOD    = 200;
  localparam longint PERIOD_PS = PERIOD * SDRAM_PS;

  int unsigned cycle;
  int          checks;
  int          errors;
  int          errors_before_test;
  int          epoch;

  // frames committed by the sender by frame number, and frames whose outcome
  // the bench cannot tell
  bit frame_sent [int unsigned];
  bit frame_unknown [int unsigned];

  // pattern seed of a frame whose number the engine chose
  int unsigned frame_seed [int unsigned];

  // After an sdram reset every slot is invalid: blocks from invalid_block on
  // see the frames below invalid_below as invalid
  int unsigned invalid_below;
  int unsigned invalid_block;

  // contexts last written back by each fake lane
  logic [31:0] ctx_store [2][GROUPS][64];
  bit          ctx_have  [2][GROUPS];

  // groups each fake lane lost in a reset, to be sent next with the restart flag
  bit          lost_mark [2][GROUPS];

  // blocks of the groups lost in a det reset since the last sdram reset or run start
  bit          lost_block [int unsigned];

  // groups each fake lane holds or decodes per parameter bank, and when it
  // last let one go
  int          bank_held [2][2];
  int          lost_count [2];
  int          stale_writebacks [2];
  int          bank_decoding [2][2];
  longint      bank_last_done [2][2];

  // headers and statuses of the current test, checked at its end
  typedef struct {
    int unsigned block;
    int          group;
    bit          restart;
    bit          context_valid;
    bit          bank;
    bit          lost;
    int          epoch;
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
    int          cut;
    int          dropped;
    longint      arrived;
  } status_t;

  status_t status_log [$];

  function automatic logic [31:0] pattern(input int unsigned frame, input int unsigned word);
    return (frame * 32'h9E3779B1) ^ (word * 32'h85EBCA77) ^ 32'h5A5A0F0F;
  endfunction

  function automatic int unsigned seed_of(input int unsigned number);
    return frame_seed.exists(number) ? frame_seed[number] : number;
  endfunction

  // Frame validity as seen by block k
  function automatic bit frame_valid(input int unsigned number, input int unsigned block);
    if (!frame_sent.exists(number))
      return 1'b0;
    return !(block >= invalid_block && number < invalid_below);
  endfunction

  function automatic bit frame_open_question(input int unsigned number,
                                             input int unsigned block);
    return frame_unknown.exists(number) && !(block >= invalid_block && number < invalid_below);
  endfunction

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors - errors_before_test <= 20)
        $display("  FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // Drop what the engine forgets at an sdram reset or a run start
  function automatic void forget_contexts();
    for (int l = 0; l < 2; l++)
      for (int g = 0; g < GROUPS; g++) begin
        ctx_have[l][g]  = 1'b0;
        lost_mark[l][g] = 1'b0;
      end
    lost_block.delete();
    epoch++;
  endfunction

  function automatic void forget_run();
    frame_sent.delete();
    frame_unknown.delete();
    frame_seed.delete();
    invalid_below = 0;
    invalid_block = 32'hFFFF_FFFF;
    for (int l = 0; l < 2; l++)
      header_log[l].delete();
    status_log.delete();
    forget_contexts();
  endfunction

endpackage
