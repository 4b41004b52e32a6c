// Trace capture testbench
`timescale 1ns / 1ps
module tb_trace;

  localparam int WELLS_FULL = 196608;

  logic        clk = 0;
  logic        rst = 1;
  logic        tap_valid = 0;
  logic [17:0] tap_well = '0;
  logic        tap_frame_start = 0;
  logic [23:0] tap_raw = '0;
  logic        lb_req = 0;
  logic        lb_we = 0;
  logic [15:0] lb_addr = '0;
  logic [31:0] lb_wdata = '0;
  logic        lb_ack;
  logic [31:0] lb_rdata;
  logic        out_valid;
  logic        out_ready = 1;
  logic        out_open = 1;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_last;

  // Gate the clock so that a test can stop it like the sensor clock
  logic clock_on = 1;

  always #3.333 if (clock_on) clk = ~clk;

  trace_capture dut (.*);

  int passed = 0;
  int failed = 0;
  int mismatches = 0;

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("ok: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  function automatic void mismatch(input string text);
    if (mismatches < 20)
      $display("  mismatch: %s", text);
    mismatches++;
  endfunction

  // ---------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    lb_req = 1; lb_we = 1; lb_addr = address; lb_wdata = data;
    @(negedge clk);
    lb_req = 0; lb_we = 0;
    while (!lb_ack) @(negedge clk);
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk);
    lb_req = 1; lb_we = 0; lb_addr = address;
    @(negedge clk);
    lb_req = 0;
    while (!lb_ack) @(negedge clk);
    data = lb_rdata;
  endtask

  // ---------------------------------------------------------------
  // Selection and expected words
  // ---------------------------------------------------------------

  int          selection [$];
  int          tap_sequence = 0;

  // Raw sample of a well in the n-th frame sent
  function automatic logic [23:0] raw_value(input int sequence_index, input int well);
    logic [31:0] mixed = (32'(sequence_index) * 32'h9E3779B1) ^ (32'(well) * 32'h85EBCA6B);
    return mixed[31:8];
  endfunction

  task automatic load_selection(input int count, input int span, input int runs);
    int well = 0;
    selection.delete();
    // mix single wells with runs of consecutive ones
    while (selection.size() < count) begin
      well += $urandom_range(span) + 1;
      if (runs != 0 && $urandom_range(3) == 0) begin
        repeat ($urandom_range(8, 2))
          if (selection.size() < count) begin
            selection.push_back(well);
            well++;
          end
      end else begin
        selection.push_back(well);
      end
    end
    write_selection();
  endtask

  task automatic write_selection();
    foreach (selection[i])
      bus_write(16'(i), 32'(selection[i]));
    bus_write(16'h0400, 32'(selection.size()));
  endtask

  // ---------------------------------------------------------------
  // Tap driver and output monitor
  // ---------------------------------------------------------------

  typedef struct {
    logic [31:0] frame;
    int          samples [$];
    logic [31:0] trailer;
  } frame_t;

  frame_t      received [$];
  frame_t      current;
  logic        open = 0;
  int          stall_percent = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (out_first) begin
        if (open) mismatch("first word inside an open frame");
        current.frame = out_data;
        current.samples.delete();
        open = 1;
      end else if (out_last) begin
        if (!open) mismatch("trailer without a first word");
        current.trailer = out_data;
        received.push_back(current);
        open = 0;
      end else begin
        if (!open) mismatch("sample outside a frame");
        if (out_data[31:24] != 0) mismatch("sample bits 31:24 not zero");
        current.samples.push_back(out_data[23:0]);
      end
    end
  end

  always @(negedge clk)
    out_ready = ($urandom_range(99) >= stall_percent);

  // One frame of wells 0 to wells-1, with blanking gaps between lines. With
  // a nonzero modulus, wells whose index leaves remainder 1 are left out.
  int skip_modulus = 0;

  function automatic logic skipped(input int well);
    return skip_modulus != 0 && well % skip_modulus == 1;
  endfunction

  // A joined frame raises the frame start with well 0 and follows the frame
  // before it with no idle cycle.
  task automatic send_frame(input int wells, input int gap_percent, input logic joined = 0);
    if (!joined) begin
      @(negedge clk);
      tap_frame_start = 1;
      tap_valid       = 0;
      @(negedge clk);
    end
    tap_frame_start = joined;
    for (int well = 0; well < wells; well++) begin
      if (skipped(well))
        continue;
      while ($urandom_range(99) < gap_percent) begin
        tap_valid = 0;
        @(negedge clk);
      end
      tap_valid = 1;
      tap_well  = 18'(well);
      tap_raw   = raw_value(tap_sequence, well);
      @(negedge clk);
      tap_frame_start = 0;
    end
    tap_valid = 0;
    tap_sequence++;
    if (!joined)
      repeat (20) @(negedge clk);
  endtask

  // Compare one received frame with the selection
  function automatic void check_frame(input frame_t frame, input logic [31:0] number,
                                      input logic allow_drop, input logic [2:0] flags,
                                      input int sequence_index);
    int count = frame.trailer[26:16];
    if (frame.frame != number)
      mismatch($sformatf("frame number %0d, expected %0d", frame.frame, number));
    if (count != frame.samples.size())
      mismatch($sformatf("trailer counts %0d samples, %0d arrived", count, frame.samples.size()));
    if (!allow_drop && frame.samples.size() != selection.size())
      mismatch($sformatf("frame %0d has %0d samples, expected %0d", number, frame.samples.size(), selection.size()));
    if (frame.trailer[0] != (frame.samples.size() < selection.size()))
      mismatch($sformatf("drop flag %0d with %0d of %0d samples", frame.trailer[0], frame.samples.size(), selection.size()));
    // bit 2 also marks a frame whose samples were dropped
    if (frame.trailer[2:1] != {flags[2] || frame.trailer[0], flags[1]})
      mismatch($sformatf("trailer flags %0d, expected %0d", frame.trailer[2:0], flags));
    foreach (frame.samples[i])
      if (frame.samples[i] != raw_value(sequence_index, selection[i]))
        mismatch($sformatf("frame %0d sample %0d is %06x, expected %06x of well %0d",
                           number, i, frame.samples[i], raw_value(sequence_index, selection[i]), selection[i]));
  endfunction

  initial begin
    logic [31:0] value;
    int          frame_number;
    int          mismatches_before;
    logic        readback_ok;
    logic        ready_low;

    repeat (5) @(negedge clk);
    rst = 0;
    repeat (5) @(negedge clk);

    // list readback over the bus
    $display("test: selection list and registers");
    load_selection(64, 50, 1);
    readback_ok = 1;
    foreach (selection[i]) begin
      bus_read(16'(i), value);
      readback_ok &= (value == 32'(selection[i]));
    end
    bus_read(16'h0400, value);
    check("list entries and length read back", readback_ok && value == 64);

    // short frames, runs of consecutive wells, no gaps and with gaps
    $display("test: short frames with runs of selected wells");
    frame_number = 0;
    for (int round = 0; round < 6; round++) begin
      load_selection((round == 5) ? 1024 : $urandom_range(300, 1), (round == 5) ? 3 : 20, 1);
      received.delete();
      send_frame(8192 + 4096, (round % 2) ? 30 : 0);
      send_frame(8192 + 4096, 0);
      repeat (50) @(negedge clk);
      if (received.size() != 2) begin
        mismatch($sformatf("round %0d: %0d frames received", round, received.size()));
      end else begin
        check_frame(received[0], frame_number, 0, 3'b000, tap_sequence - 2);
        check_frame(received[1], frame_number + 1, 0, 3'b000, tap_sequence - 1);
      end
      frame_number += 2;
      $display("  round %0d: %0d wells selected, %0d mismatches", round, selection.size(), mismatches);
    end
    check("short frames: every selected well captured in order", mismatches == 0);

    // a full-size frame with 1,024 selected wells spread over the sensor
    $display("test: full frame of 196,608 wells");
    load_selection(1024, 380, 1);
    received.delete();
    send_frame(WELLS_FULL, 0);
    send_frame(WELLS_FULL, 0);
    repeat (50) @(negedge clk);
    mismatches_before = mismatches;
    if (received.size() == 2)
      check_frame(received[1], frame_number + 1, 0, 3'b000, tap_sequence - 1);
    else
      mismatch($sformatf("%0d full frames received", received.size()));
    frame_number += 2;
    check("full frame: 1,024 wells captured", mismatches == mismatches_before);

    // selected runs from well 0, frame start with the first well
    $display("test: frame start with well 0, frames back to back");
    selection.delete();
    for (int well = 0; well < 40; well++)
      selection.push_back(well);
    for (int well = 41; well < 300; well += 3)
      selection.push_back(well);
    selection.push_back(2046);
    selection.push_back(2047);
    write_selection();
    received.delete();
    for (int round = 0; round < 4; round++)
      send_frame(2048, 0, 1);
    repeat (50) @(negedge clk);
    mismatches_before = mismatches;
    if (received.size() == 4) begin
      for (int round = 0; round < 4; round++)
        check_frame(received[round], frame_number + round, 0, 3'b000, tap_sequence - 4 + round);
    end else begin
      mismatch($sformatf("%0d joined frames received", received.size()));
    end
    frame_number += 4;
    check("joined frames: runs from well 0 and the last well captured", mismatches == mismatches_before);

    // entries beyond the last well
    $display("test: entries beyond the frame close it as incomplete");
    selection.push_back(20000);
    bus_write(16'(selection.size() - 1), 20000);
    bus_write(16'h0400, 32'(selection.size()));
    received.delete();
    send_frame(8192, 0);
    send_frame(8192, 0);
    send_frame(8192, 0);
    repeat (50) @(negedge clk);
    mismatches_before = mismatches;
    if (received.size() >= 2) begin
      if (received[1].trailer[2] != 1) mismatch("incomplete flag not set");
      if (received[1].samples.size() != 0) begin
        foreach (received[1].samples[i])
          if (received[1].samples[i] != raw_value(tap_sequence - 2, selection[i])) mismatch("sample of a short frame");
      end
    end else begin
      mismatch("short frames not closed");
    end
    frame_number += 3;
    check("short frame: trailer at the next frame start, flagged incomplete", mismatches == mismatches_before);

    // a list write during a frame flags that frame only
    $display("test: list written during a frame");
    load_selection(100, 60, 0);
    received.delete();
    fork
      send_frame(8192, 0);
      begin
        repeat (200) @(negedge clk);
        bus_write(16'h0400, 32'(selection.size()));
      end
    join
    send_frame(8192, 0);
    repeat (50) @(negedge clk);
    mismatches_before = mismatches;

    // the last frame of the previous test stayed open until this one started
    if (received.size() == 3 && received[0].trailer[2] == 1)
      void'(received.pop_front());
    if (received.size() == 2) begin
      check_frame(received[0], frame_number, 0, 3'b010, tap_sequence - 2);
      check_frame(received[1], frame_number + 1, 0, 3'b000, tap_sequence - 1);
    end else begin
      mismatch($sformatf("%0d frames around the rewrite", received.size()));
    end
    frame_number += 2;
    check("rewrite: the frame written during is flagged, the next is clean", mismatches == mismatches_before);

    // wells missing from the tap cost only their own samples
    $display("test: wells missing from the tap");
    load_selection(400, 4, 1);
    received.delete();
    skip_modulus = 7;
    send_frame(8192, 10);
    send_frame(8192, 10);
    repeat (50) @(negedge clk);
    mismatches_before = mismatches;
    // Each entry passed over can cost the next one in a run, so check that
    // the samples are a subsequence of the present selected wells and that
    // the frame is flagged
    if (received.size() == 2) begin
      int present [$];
      int position = 0;
      foreach (selection[i])
        if (!skipped(selection[i]))
          present.push_back(selection[i]);
      foreach (received[1].samples[i]) begin
        while (position < present.size() &&
               received[1].samples[i] != raw_value(tap_sequence - 1, present[position]))
          position++;
        if (position == present.size())
          mismatch($sformatf("sample %0d (%06x) is no present selected well in order", i, received[1].samples[i]));
        position++;
      end
      if (received[1].trailer[2] != 1)
        mismatch("frame with passed-over entries not flagged");
      $display("  %0d of %0d present selected wells captured", received[1].samples.size(), present.size());
    end else begin
      mismatch($sformatf("%0d frames with missing wells", received.size()));
    end
    skip_modulus = 0;
    frame_number += 2;
    check("missing wells: samples come from present selected wells in order, frame flagged", mismatches == mismatches_before);

    // a stalled FIFO drops the rest of a frame, the trailer still arrives
    $display("test: full FIFO drops the rest of the frame");
    load_selection(600, 6, 1);
    received.delete();
    stall_percent = 90;
    send_frame(8192, 0);
    send_frame(8192, 0);
    stall_percent = 0;
    repeat (200) @(negedge clk);
    mismatches_before = mismatches;
    if (received.size() != 2) begin
      mismatch($sformatf("%0d stalled frames received", received.size()));
    end else begin
      check_frame(received[0], frame_number, 1, 3'b000, tap_sequence - 2);
      check_frame(received[1], frame_number + 1, 1, 3'b000, tap_sequence - 1);
    end
    bus_read(16'h0403, value);
    check("stall: samples dropped, trailer counts what was sent, drop counted",
          mismatches == mismatches_before && value != 0 &&
          received.size() == 2 && received[1].trailer[0] == 1);
    frame_number += 2;

    // reset in mid-frame
    $display("test: sensor reset in mid-frame");
    load_selection(200, 30, 1);
    received.delete();
    fork
      send_frame(8192, 0);
      begin
        repeat (3000) @(negedge clk);
        rst = 1;
        ready_low = 1;
        repeat (10) begin
          @(negedge clk);
          ready_low &= !out_valid && !lb_ack;
        end
        rst = 0;
      end
    join
    check("reset: no output word while in reset", ready_low);
    open = 0;
    received.delete();
    // load a new list, the old one is kept through the reset
    load_selection(200, 30, 1);
    send_frame(8192, 0);
    send_frame(8192, 0);
    repeat (50) @(negedge clk);
    mismatches_before = mismatches;
    if (received.size() == 2) begin
      check_frame(received[0], 0, 0, 3'b000, tap_sequence - 2);
      check_frame(received[1], 1, 0, 3'b000, tap_sequence - 1);
    end else begin
      mismatch($sformatf("%0d frames after reset", received.size()));
    end
    check("reset: frames after reset restart at 0 and are complete", mismatches == mismatches_before);

    // clock stop and reset in mid-frame, the selection kept
    $display("test: clock stop with reset in mid-frame, selection kept");
    selection = '{0, 5, 31, 32, 100, 191, 192, 383, 1000, 1001, 1002, 4095};
    write_selection();
    received.delete();
    send_frame(8192, 0);
    frame_number = 2;
    fork
      send_frame(8192, 0);
      begin
        repeat (700) @(negedge clk);
        @(posedge clk);
        #1;
        clock_on = 0;
        #100;
        rst = 1;
        #5000;
        clock_on = 1;
        repeat (10) @(negedge clk);
        rst = 0;
      end
    join
    open = 0;
    mismatches_before = mismatches;
    if (received.size() == 1)
      check_frame(received[0], frame_number, 0, 3'b000, tap_sequence - 2);
    else
      mismatch($sformatf("%0d frames before the clock stop", received.size()));
    received.delete();
    send_frame(8192, 0);
    send_frame(8192, 0);
    bus_write(16'h0400, 32'(selection.size()));
    send_frame(8192, 0);
    send_frame(8192, 0);
    repeat (50) @(negedge clk);
    if (received.size() == 4) begin
      for (int round = 0; round < 4; round++)
        check_frame(received[round], round, 0, 3'b000, tap_sequence - 4 + round);
    end else begin
      mismatch($sformatf("%0d frames after the clock stop", received.size()));
    end
    check("clock stop: frames after the restart match the kept selection, before and after a length write",
          mismatches == mismatches_before);

    $display("%0d mismatches", mismatches);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
