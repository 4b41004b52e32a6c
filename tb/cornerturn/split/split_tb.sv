// Pixel split testbench
`timescale 1ps/1ps
module split_tb;
  import pc_pkg::*;

  localparam int PERIOD = 6666;
  localparam int HALF = PERIOD / 2;
  localparam int SAMPLE_AT = PERIOD - 200;
  localparam int MAX_MESSAGES = 12;

  logic clk = 1'b0;
  always #(HALF) clk = ~clk;

  logic             rst_n = 1'b0;
  logic             pix_valid = 1'b0;
  logic             pix_ready;
  pix_tag_e         pix_tag = PIX_SAMPLES;
  logic [31:0]      pix_data = '0;
  logic [1:0]       queue_valid;
  logic [1:0]       queue_ready = '0;
  logic [1:0][33:0] queue_data;
  logic [1:0]       queue_open = '0;

  ct_split dut (.*);

  // Scoreboard entries
  typedef struct {
    pix_tag_e    tag;
    logic [31:0] data;
    int          epoch;
    int          start_ordinal;
    longint      taken_cycle;
    int          order;
  } entry_t;

  // Samples that the split must drop because no frame is open in it
  typedef struct {
    int epoch;
    int order;
  } orphan_t;

  entry_t expected [2][$];
  longint lost_taken [logic [31:0]];
  int     start_number [int];

  // Run state
  string  test_name;
  longint cycle_count = 0;
  int     errors = 0;
  int     checks = 0;
  int     epoch = 0;
  logic [1:0] previous_open = '0;
  int         released_for = 0;

  // Queue model controls
  logic       want_rst_n = 1'b0;
  logic [1:0] want_open = '0;
  logic [1:0] want_held = 2'b11;
  int         gap_percent = 0;
  int         gap_left [2];
  int         open_delay [2];

  // Source model state
  int          source_percent = 0;
  bit          source_on = 1'b0;
  bit          source_taken = 1'b0;
  bit          source_have = 1'b0;
  bit          source_abort = 1'b0;
  bit          source_restart = 1'b0;
  bit          source_drops = 1'b0;
  bit          offer_lost = 1'b0;
  bit          in_frame = 1'b0;
  int          frame_left = 0;
  bit          short_frames = 1'b1;
  int unsigned sample_counter = 0;
  pix_tag_e    offer_tag;
  logic [31:0] offer_data;

  // Reference model state
  int frame_index = 0;
  int starts_taken = 0;
  int words_taken = 0;
  int written_words [2];
  int last_ordinal [2];
  int last_number [2];
  int number_wraps = 0;
  int lost_words = 0;

  // Frame state of the split as the taken words give it, and the dropped
  // samples not yet carried by a marker
  bit      split_frame_open = 1'b0;
  int      split_frame_epoch = -1;
  orphan_t orphans [$];
  int      orphan_words = 0;
  int      counted_words = 0;
  int      last_start_epoch [2];

  // Rate and perturbation counters
  bit     measure_rate = 1'b0;
  longint rate_cycles = 0;
  longint rate_taken = 0;
  longint rate_write_cycles = 0;
  bit     perturb = 1'b0;
  bit     start_taken_now = 1'b0;
  bit     trace = 1'b0;
  longint perturb_count = 0;

  function automatic string tag_name(input logic [1:0] tag);
    case (tag)
      PIX_SAMPLES:     return "SAMPLES";
      PIX_FRAME_START: return "START";
      PIX_FRAME_END:   return "END";
      default:         return "ABORT";
    endcase
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= MAX_MESSAGES) $display("  FAIL cycle %0d: %s", cycle_count, message);
    else if (errors == MAX_MESSAGES + 1) $display("  further errors not shown");
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) error(message);
  endfunction

  // Pick the next word of the stream
  function automatic void next_word();
    if (source_restart) begin
      source_restart = 1'b0;
      source_abort = 1'b0;
      in_frame = 1'b0;
    end

    // Close a cut frame the way conditioning does after an overflow
    if (source_abort && in_frame) begin
      source_abort = 1'b0;
      in_frame = 1'b0;
      offer_tag = PIX_FRAME_ABORT;
      offer_data = $urandom;
      return;
    end
    source_abort = 1'b0;

    if (!in_frame) begin
      in_frame = 1'b1;
      if (short_frames && $urandom_range(99) < 80) frame_left = $urandom_range(40, 1);
      else frame_left = $urandom_range(300, 33);
      offer_tag = PIX_FRAME_START;
      offer_data = $urandom;
      return;
    end

    if (frame_left > 0) begin
      frame_left--;
      sample_counter++;
      offer_tag = PIX_SAMPLES;
      offer_data = {8'($urandom), 24'(sample_counter)};
      return;
    end

    // End most frames, abort some and let a new start cut the rest
    case ($urandom_range(9))
      0: begin
        offer_tag = PIX_FRAME_ABORT;
        in_frame = 1'b0;
      end
      1: begin
        offer_tag = PIX_FRAME_START;
        frame_left = $urandom_range(40, 1);
      end
      default: begin
        offer_tag = PIX_FRAME_END;
        in_frame = 1'b0;
      end
    endcase
    offer_data = $urandom;
  endfunction

  // Drive the inputs just after the edge
  task automatic drive();
    rst_n = want_rst_n;

    for (int d = 0; d < 2; d++) begin
      if (open_delay[d] > 0) begin
        open_delay[d]--;
        if (open_delay[d] == 0) want_open[d] = 1'b1;
      end
    end
    queue_open = want_open;

    for (int d = 0; d < 2; d++) begin
      if (want_held[d]) begin
        queue_ready[d] = 1'b0;
      end else if (gap_left[d] > 0) begin
        gap_left[d]--;
        queue_ready[d] = 1'b0;
      end else if ($urandom_range(99) < gap_percent) begin
        gap_left[d] = $urandom_range(7);
        queue_ready[d] = 1'b0;
      end else begin
        queue_ready[d] = 1'b1;
      end
    end

    // Drop the rest of a frame after a lost sample, as conditioning does
    if (source_drops && offer_lost) source_abort = 1'b1;

    if (source_taken || source_abort || source_restart) source_have = 1'b0;
    source_taken = 1'b0;
    if (source_on && !source_have) begin
      next_word();
      source_have = 1'b1;
    end
    pix_valid = source_have && ($urandom_range(99) < source_percent);
    pix_tag = pix_valid ? offer_tag : pix_tag_e'($urandom_range(3));
    pix_data = pix_valid ? offer_data : $urandom;
  endtask

  // Change inputs inside the cycle and watch pix_ready
  task automatic perturb_inputs();
    logic base;
    logic [1:0] saved_ready, saved_open;
    logic saved_valid;
    base = pix_ready;
    saved_ready = queue_ready;
    saved_open = queue_open;
    saved_valid = pix_valid;

    for (int value = 0; value < 4; value++) begin
      queue_ready = 2'(value);
      #1;
      check(pix_ready === base, $sformatf("pix_ready moved from %b to %b when queue_ready went from %b to %b",
                                          base, pix_ready, saved_ready, 2'(value)));
    end
    queue_ready = saved_ready;

    for (int value = 0; value < 4; value++) begin
      queue_open = 2'(value);
      #1;
      check(pix_ready === base, $sformatf("pix_ready moved from %b to %b when queue_open went from %b to %b",
                                          base, pix_ready, saved_open, 2'(value)));
    end
    queue_open = saved_open;

    pix_valid = !saved_valid;
    #1;
    check(pix_ready === base, $sformatf("pix_ready moved from %b to %b when pix_valid went to %b",
                                        base, pix_ready, !saved_valid));
    pix_valid = saved_valid;
    #1;
    check(pix_ready === base, "pix_ready did not return after the inputs were restored");
    perturb_count++;
  endtask

  // Record a word that the split took
  function automatic void take_word();
    entry_t entry;
    entry.tag = pix_tag;
    entry.data = pix_data;
    entry.epoch = epoch;
    entry.start_ordinal = -1;
    entry.taken_cycle = cycle_count;
    entry.order = words_taken;
    words_taken++;

    // A close ends the split's frame
    if (split_frame_epoch != epoch) split_frame_open = 1'b0;

    case (pix_tag)
      PIX_SAMPLES: begin
        if (split_frame_open) begin
          expected[(frame_index / 16) % 2].push_back(entry);
          frame_index++;
        end else begin
          orphans.push_back('{epoch: epoch, order: entry.order});
          orphan_words++;
        end
      end
      PIX_FRAME_START: begin
        entry.start_ordinal = starts_taken;
        starts_taken++;
        frame_index = 0;
        split_frame_open = 1'b1;
        split_frame_epoch = epoch;
        expected[0].push_back(entry);
        expected[1].push_back(entry);
      end
      default: begin
        split_frame_open = 1'b0;
        expected[0].push_back(entry);
        expected[1].push_back(entry);
      end
    endcase
  endfunction

  // Check bits 31:10 of a start word and the payload of an end or abort
  // word. Queue 0 carries the samples dropped since the last marker. A
  // dropped sample taken before a close may have left the split before the
  // close or been cleared with the stage, so it may or may not be counted.
  function automatic void check_payload(input int d, input entry_t entry, input logic [31:0] data);
    int sure, maybe, low, high;
    sure = 0;
    maybe = 0;
    if (d == 0) begin
      while (orphans.size() != 0 && orphans[0].order < entry.order) begin
        if (orphans[0].epoch == epoch) sure++;
        else maybe++;
        void'(orphans.pop_front());
      end
    end
    low = sure > 65535 ? 65535 : sure;
    high = sure + maybe > 65535 ? 65535 : sure + maybe;
    counted_words += int'(data[31:16]);
    check(int'(data[31:16]) >= low && int'(data[31:16]) <= high,
          $sformatf("queue %0d: %s carries %0d dropped words, %0d to %0d expected",
                    d, tag_name(entry.tag), data[31:16], low, high));
    check(data[15:11] == 5'd0, $sformatf("queue %0d: %s bits 15:11 %b", d, tag_name(entry.tag), data[15:11]));

    if (entry.tag == PIX_FRAME_START) begin
      check(data[10] == (last_start_epoch[d] != epoch),
            $sformatf("queue %0d: start %0d bit 10 %b, %b expected", d, entry.start_ordinal, data[10],
                      last_start_epoch[d] != epoch));
      last_start_epoch[d] = epoch;
    end else begin
      check(data[10:0] == 11'd0, $sformatf("queue %0d: %s bits 10:0 %h", d, tag_name(entry.tag), data[10:0]));
    end
  endfunction

  // Check the number of a start word against the starts taken
  function automatic void check_start(input int d, input entry_t entry, input logic [9:0] number);
    int step, allowed;
    step = (int'(number) - last_number[d] + 1024) % 1024;
    allowed = entry.start_ordinal - last_ordinal[d];
    check(step >= 1 && step <= allowed,
          $sformatf("queue %0d: start %0d numbered %0d after %0d (step %0d, %0d starts taken since)",
                    d, entry.start_ordinal, number, last_number[d], step, allowed));
    if (last_number[d] >= 0 && int'(number) < last_number[d] && d == 0) number_wraps++;

    if (start_number.exists(entry.start_ordinal))
      check(start_number[entry.start_ordinal] == int'(number),
            $sformatf("start %0d numbered %0d in queue 0 and %0d in queue 1",
                      entry.start_ordinal, start_number[entry.start_ordinal], number));
    else
      start_number[entry.start_ordinal] = int'(number);

    last_number[d] = int'(number);
    last_ordinal[d] = entry.start_ordinal;
  endfunction

  // Match a written word against its queue
  function automatic void write_word(input int d, input logic [33:0] word);
    entry_t entry;
    logic [1:0] tag;
    bit match;
    tag = word[33:32];
    written_words[d]++;

    // Drop words of earlier epochs, lost in a close or a reset
    while (expected[d].size() != 0 && expected[d][0].epoch < epoch) begin
      if (expected[d][0].tag == PIX_SAMPLES) lost_taken[expected[d][0].data] = expected[d][0].taken_cycle;
      lost_words++;
      void'(expected[d].pop_front());
    end

    checks++;
    if (expected[d].size() == 0) begin
      error($sformatf("queue %0d: %s %h written with no word outstanding", d, tag_name(tag), word[31:0]));
      return;
    end

    entry = expected[d][0];
    match = tag == entry.tag && (tag != PIX_SAMPLES || word[31:0] == entry.data);
    if (!match) begin
      if (tag == PIX_SAMPLES && lost_taken.exists(word[31:0]))
        error($sformatf("queue %0d: word %h taken in cycle %0d, before the queues closed, written after they opened",
                        d, word[31:0], lost_taken[word[31:0]]));
      else
        error($sformatf("queue %0d: %s %h written, %s %h expected (taken in cycle %0d)",
                        d, tag_name(tag), word[31:0], tag_name(entry.tag), entry.data, entry.taken_cycle));
      return;
    end

    void'(expected[d].pop_front());
    if (tag == PIX_FRAME_START) check_start(d, entry, word[9:0]);
    if (tag != PIX_SAMPLES) check_payload(d, entry, word[31:0]);
  endfunction

  // Sample every handshake just before the edge
  task automatic monitor();
    checks++;
    if (!rst_n && pix_ready !== 1'b0) error("pix_ready high in a sensor reset");
    checks++;
    if (pix_ready === 1'b1 && previous_open != 2'b11)
      error($sformatf("pix_ready high after a cycle with queue_open %b", previous_open));
    if (!rst_n) released_for = 0;
    else if (released_for < 1000) released_for++;
    if (!rst_n) orphans.delete();
    checks++;
    if (rst_n && released_for <= 4 && pix_ready === 1'b1)
      error($sformatf("pix_ready high in cycle %0d after the reset", released_for));
    checks++;
    if ($isunknown(pix_ready) || (rst_n && $isunknown(queue_valid)))
      error("pix_ready or queue_valid unknown");

    // Start a new epoch when both queues open again
    if (queue_open == 2'b11 && previous_open != 2'b11) epoch++;

    offer_lost = pix_valid && !pix_ready && rst_n && pix_tag == PIX_SAMPLES;
    start_taken_now = pix_valid && pix_ready && rst_n && pix_tag == PIX_FRAME_START;
    if (trace)
      $display("  trace %0d: rst_n %b open %b ready %b pix %b%b %s %h, queue_valid %b, epoch %0d",
               cycle_count, rst_n, queue_open, queue_ready, pix_valid, pix_ready,
               tag_name(pix_tag), pix_data, queue_valid, epoch);
    if (pix_valid && pix_ready && rst_n) begin
      take_word();
      source_taken = 1'b1;
    end

    for (int d = 0; d < 2; d++) begin
      if (queue_valid[d] && queue_ready[d]) begin
        check(queue_ready[1 - d], $sformatf("queue %0d written while queue %0d not ready", d, 1 - d));
        write_word(d, queue_data[d]);
      end
    end

    if (measure_rate) begin
      rate_cycles++;
      if (pix_valid && pix_ready) rate_taken++;
      if (queue_valid & queue_ready) rate_write_cycles++;
    end

    previous_open = queue_open;
  endtask

  // Run every clock cycle
  event cycle_done;

  initial forever begin
    @(posedge clk);
    #1;
    cycle_count++;
    drive();
    if (perturb) begin
      #(HALF);
      perturb_inputs();
      #(SAMPLE_AT - HALF - 1 - 10);
    end else begin
      #(SAMPLE_AT - 1);
    end
    monitor();
    -> cycle_done;
  end

  task automatic run_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  // Words still owed in the current epoch
  function automatic int outstanding();
    int count = 0;
    for (int d = 0; d < 2; d++)
      foreach (expected[d][i])
        if (expected[d][i].epoch == epoch) count++;
    return count;
  endfunction

  // Stop the source on a word boundary and let the queues take the rest
  task automatic drain();
    int waited = 0;
    source_on = 1'b0;
    gap_percent = 0;
    want_held = 2'b00;
    while (source_have && waited < 2000) begin
      source_percent = 100;
      run_cycles(1);
      waited++;
    end
    while (outstanding() != 0 && waited < 4000) begin
      run_cycles(1);
      waited++;
    end
    run_cycles(8);
    check(!source_have, "source word never taken");
    check(outstanding() == 0, $sformatf("%0d words never written (%0d in queue 0, %0d in queue 1)",
                                        outstanding(), expected[0].size(), expected[1].size()));
  endtask

  // Bring the split out of power-up with both queues open
  task automatic power_up();
    want_rst_n = 1'b0;
    want_open = 2'b00;
    want_held = 2'b11;
    run_cycles(5);
    want_rst_n = 1'b1;
    want_held = 2'b00;
    open_delay[0] = $urandom_range(12, 4);
    open_delay[1] = $urandom_range(12, 4);
    run_cycles(16);
  endtask

  // Words taken but not yet written
  function automatic int stage_words();
    int count = 0;
    foreach (expected[0][i]) if (expected[0][i].epoch == epoch) count++;
    foreach (expected[1][i])
      if (expected[1][i].epoch == epoch && expected[1][i].tag == PIX_SAMPLES) count++;
    return count;
  endfunction

  // Hold both queues for a few cycles so that the stage fills
  task automatic fill_stage();
    source_percent = 100;
    want_held = 2'b11;
    run_cycles($urandom_range(3));
    want_held = 2'b00;
  endtask

  // Case 1: routing, order, numbering and rate
  task automatic test_routing();
    int words_before;
    $display("  full rate, queues always ready");
    source_on = 1'b1;
    source_percent = 100;
    gap_percent = 0;
    run_cycles(4);
    measure_rate = 1'b1;
    while (starts_taken < 1100) run_cycles(100);
    measure_rate = 1'b0;
    $display("  %0d words taken in %0d cycles, write in %0d cycles, %0d starts",
             rate_taken, rate_cycles, rate_write_cycles, starts_taken);
    check(rate_taken == rate_cycles, $sformatf("%0d words taken in %0d cycles at full rate",
                                               rate_taken, rate_cycles));
    check(rate_write_cycles == rate_cycles, $sformatf("writes in %0d of %0d cycles at full rate",
                                                      rate_write_cycles, rate_cycles));

    $display("  long frames, random queue_ready gaps and source gaps");
    short_frames = 1'b0;
    words_before = words_taken;
    for (int phase = 0; phase < 6; phase++) begin
      gap_percent = $urandom_range(25, 2);
      source_percent = $urandom_range(100, 50);
      run_cycles(3000);
    end
    $display("  %0d words taken with gaps", words_taken - words_before);
    drain();
    check(number_wraps > 0, "start numbers never wrapped past 1023");
    check(lost_words == 0, $sformatf("%0d words lost with no close", lost_words));
  endtask

  // Case 2: pix_ready made of the split's own flops
  task automatic test_ready();
    perturb = 1'b1;
    source_on = 1'b1;
    for (int phase = 0; phase < 12; phase++) begin
      gap_percent = $urandom_range(30, 0);
      source_percent = $urandom_range(100, 30);
      run_cycles(600);

      // Close one queue on some phases so the open flag moves too
      if (phase % 3 == 2) begin
        int d = $urandom_range(1);
        want_open[d] = 1'b0;
        want_held[d] = 1'b1;
        source_drops = 1'b1;
        run_cycles($urandom_range(20, 4));
        want_open[d] = 1'b1;
        want_held[d] = 1'b0;
        run_cycles(8);
        source_drops = 1'b0;
      end
    end
    drain();
    perturb = 1'b0;
    $display("  %0d cycles perturbed, %0d words taken", perturb_count, words_taken);
    check(perturb_count > 7000, "too few cycles perturbed");
  endtask

  // Case 3: a queue closes while words wait in the stage
  task automatic test_close();
    int closes_with_words = 0;
    source_on = 1'b1;
    for (int round = 0; round < 8; round++) begin
      int d, waiting, lost_before, closed_for;
      gap_percent = $urandom_range(25, 0);
      source_percent = $urandom_range(100, 60);
      run_cycles($urandom_range(300, 60));

      fill_stage();
      d = $urandom_range(1);
      waiting = stage_words();
      if (waiting != 0) closes_with_words++;
      lost_before = lost_words;

      // Close as a flush round does, with ready low on the closing queue
      want_open[d] = 1'b0;
      want_held[d] = 1'b1;
      source_drops = 1'b1;
      closed_for = $urandom_range(40, 4);
      run_cycles(closed_for);
      want_open[d] = 1'b1;
      want_held[d] = 1'b0;
      run_cycles(8);
      source_drops = 1'b0;
      run_cycles(32);
      $display("  close %0d: queue %0d closed for %0d cycles with %0d words in the split, %0d lost",
               round, d, closed_for, waiting, lost_words - lost_before);
    end
    drain();
    check(closes_with_words >= 4, $sformatf("only %0d closes found words in the stage", closes_with_words));
  endtask

  // Case 4: sensor reset in mid-frame
  task automatic test_reset();
    source_on = 1'b1;
    short_frames = 1'b0;
    for (int round = 0; round < 6; round++) begin
      int held_for, starts_before, numbered_before, waited, late;
      gap_percent = $urandom_range(25, 0);
      source_percent = $urandom_range(100, 60);
      run_cycles($urandom_range(300, 60));

      // Wait for a frame in flight, or on odd rounds for a start to enter the stage
      waited = 0;
      if (round % 2 == 0) begin
        while (!(in_frame && frame_left > 2) && waited < 1000) begin
          run_cycles(1);
          waited++;
        end
        check(in_frame, "no frame in flight before the reset");
        fill_stage();
      end else begin
        while (!start_taken_now && waited < 2000) begin
          run_cycles(1);
          waited++;
        end
        check(start_taken_now, "no start taken before the reset");
        want_held = 2'b11;
        run_cycles(1);
      end
      starts_before = starts_taken;
      numbered_before = last_number[0];

      // Reset the split and the write ends of both queues. On some rounds
      // queue_open falls up to three cycles late, to show that the split does
      // not trust the flags in the first cycles after the reset.
      late = $urandom_range(1) ? $urandom_range(3, 1) : 0;
      want_rst_n = 1'b0;
      if (late == 0) want_open = 2'b00;
      want_held = 2'b11;
      source_restart = 1'b1;
      source_percent = 100;
      held_for = $urandom_range(20, 2);
      run_cycles(held_for);

      // Release with the write slices ready at once and the cores still closed
      want_rst_n = 1'b1;
      want_held = 2'b00;
      gap_percent = 0;
      if (late != 0) begin
        run_cycles(late);
        want_open = 2'b00;
      end
      open_delay[0] = $urandom_range(30, 4);
      open_delay[1] = $urandom_range(30, 4);
      $display("  reset %0d: held %0d cycles, queue_open high for %0d cycles after it, then open after %0d and %0d cycles",
               round, held_for, late, open_delay[0], open_delay[1]);
      run_cycles(80);
      $display("  reset %0d: last start number before %0d, next %0d (%0d starts taken, %0d words lost so far)",
               round, numbered_before, start_number.exists(starts_before) ? start_number[starts_before] : -1,
               starts_taken - starts_before, lost_words);
      check(starts_taken > starts_before, "no start taken after the reset");
    end
    drain();
  endtask

  // Case 5: samples that follow a frame start lost at a close
  task automatic test_orphan();
    source_on = 1'b1;
    short_frames = 1'b0;
    for (int round = 0; round < 9; round++) begin
      int d, waited, closed_for, orphans_before, counted_before;
      gap_percent = $urandom_range(25, 0);
      source_percent = $urandom_range(100, 60);
      run_cycles($urandom_range(300, 60));

      // Wait for a start, then keep it in the stage on even rounds and let
      // it be written on odd rounds
      waited = 0;
      while (!start_taken_now && waited < 2000) begin
        run_cycles(1);
        waited++;
      end
      check(start_taken_now, "no start taken before the close");
      if (round == 8) frame_left = 65600;
      source_percent = 0;
      gap_percent = 0;
      if (round % 2 == 0) want_held = 2'b11;
      else run_cycles($urandom_range(12, 8));
      run_cycles(1);
      orphans_before = orphan_words;
      counted_before = counted_words;

      // Close one queue as a flush round does, with the source idle so that
      // no word is refused and the rest of the frame follows the reopen
      d = $urandom_range(1);
      want_open[d] = 1'b0;
      want_held = 2'b00;
      want_held[d] = 1'b1;
      closed_for = $urandom_range(40, 4);
      run_cycles(closed_for);
      want_open[d] = 1'b1;
      want_held[d] = 1'b0;
      run_cycles(8);
      source_percent = 100;
      waited = 0;
      while (in_frame && waited < 70000) begin
        run_cycles(1);
        waited++;
      end
      run_cycles(40);
      $display("  orphan %0d: start %s, queue %0d closed for %0d cycles, %0d samples after it dropped, %0d counted",
               round, round % 2 == 0 ? "in the stage" : "written", d, closed_for,
               orphan_words - orphans_before, counted_words - counted_before);
      check(orphan_words - orphans_before > 0, "no sample followed the lost start");
    end
    drain();
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "routing";
    last_ordinal = '{-1, -1};
    last_number = '{-1, -1};
    last_start_epoch = '{-1, -1};
    written_words = '{0, 0};
    gap_left = '{0, 0};
    open_delay = '{0, 0};
    $display("test %s, seed %0d", test_name, seed);

    power_up();
    case (test_name)
      "routing": test_routing();
      "ready":   test_ready();
      "close":   test_close();
      "reset":   test_reset();
      "orphan":  test_orphan();
      default:   error($sformatf("unknown test %s", test_name));
    endcase

    $display("  %0d words and %0d starts taken, %0d and %0d words written, %0d lost, %0d dropped, %0d counted, %0d checks",
             words_taken, starts_taken, written_words[0], written_words[1], lost_words, orphan_words,
             counted_words, checks);
    if (errors == 0) begin
      $display("test %s: passed", test_name);
      $display("1 passed, 0 failed");
    end else begin
      $display("test %s: FAILED with %0d errors", test_name, errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(64'd400_000 * PERIOD);
    $display("test %s: time-out at cycle %0d", test_name, cycle_count);
    $display("0 passed, 1 failed");
    $finish;
  end
endmodule
