// SDRAM self-test testbench
`timescale 1ps / 1ps

module sdram_test_tb #(
  parameter int ROWS      = 16,
  parameter int COLUMNS   = 64,
  parameter int INIT_WAIT = 300
);

  localparam int     ROW_BITS   = $clog2(ROWS);
  localparam int     COL_BITS   = $clog2(COLUMNS) - 3;
  localparam int     INDEX_BITS = ROW_BITS + 2 + COL_BITS;
  localparam longint BURSTS     = longint'(1) << INDEX_BITS;

  // Test time of the self-test section, scaled to the bursts walked here
  localparam real    DERIVED_CYCLES = 112.0 * real'(BURSTS) / (1.0 - 54.0 / 4160.0);
  localparam real    FULL_CYCLES    = 237_970_058.0;
  localparam real    LINE_ALLOWANCE = 10_000.0;

  logic clk = 1'b0;
  always #3750 clk = ~clk;

  logic   rst = 1'b1;
  logic   run_enable = 1'b0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Window 11 bus
  logic        lb_req = 1'b0;
  logic        lb_we = 1'b0;
  logic [15:0] lb_addr = '0;
  logic [31:0] lb_wdata = '0;
  logic        lb_ack;
  logic [31:0] lb_rdata;
  logic [1:0]  start, stop;

  // Results of devices A and B
  logic [1:0]       busy, done, pass, aborted, error_seen, first_valid, init_done, granted;
  logic [1:0][2:0]  phase_now, first_phase, element_now;
  logic [1:0][31:0] dq_fail, first_written, first_read, errors, cycles, violations;
  logic [1:0][14:0] line_fail;
  logic [1:0][3:0]  dqm_fail;
  logic [1:0][23:0] first_addr;

  // Slice side
  logic [1:0]       slice_cmd_valid = '0;
  logic [1:0]       slice_cmd_write = '0;
  logic [1:0][23:0] slice_cmd_addr = '0;
  logic [1:0][31:0] slice_wr_data = '0;
  logic [1:0]       slice_cmd_ready, slice_wr_ready, slice_rd_valid;
  logic [1:0][31:0] rd_data;

  sdram_test_device #(.NAME("sdram_a"), .ROWS(ROWS), .COLUMNS(COLUMNS), .RELAY(1),
                      .INIT_WAIT(INIT_WAIT), .SEED(1)) device_a (
    .clk, .rst, .init_done(init_done[0]), .start(start[0]), .stop(stop[0]),
    .slice_cmd_valid(slice_cmd_valid[0]), .slice_cmd_ready(slice_cmd_ready[0]),
    .slice_cmd_write(slice_cmd_write[0]), .slice_cmd_addr(slice_cmd_addr[0]),
    .slice_wr_ready(slice_wr_ready[0]), .slice_wr_data(slice_wr_data[0]),
    .slice_rd_valid(slice_rd_valid[0]), .rd_data(rd_data[0]), .granted(granted[0]),
    .busy(busy[0]), .done(done[0]), .pass(pass[0]), .aborted(aborted[0]),
    .error_seen(error_seen[0]), .phase_now(phase_now[0]), .first_phase(first_phase[0]),
    .element_now(element_now[0]), .dq_fail(dq_fail[0]), .line_fail(line_fail[0]),
    .dqm_fail(dqm_fail[0]), .first_valid(first_valid[0]), .first_addr(first_addr[0]),
    .first_written(first_written[0]), .first_read(first_read[0]), .errors(errors[0]),
    .cycles(cycles[0]), .violations(violations[0])
  );

  sdram_test_device #(.NAME("sdram_b"), .ROWS(ROWS), .COLUMNS(COLUMNS), .RELAY(2),
                      .INIT_WAIT(INIT_WAIT), .SEED(2)) device_b (
    .clk, .rst, .init_done(init_done[1]), .start(start[1]), .stop(stop[1]),
    .slice_cmd_valid(slice_cmd_valid[1]), .slice_cmd_ready(slice_cmd_ready[1]),
    .slice_cmd_write(slice_cmd_write[1]), .slice_cmd_addr(slice_cmd_addr[1]),
    .slice_wr_ready(slice_wr_ready[1]), .slice_wr_data(slice_wr_data[1]),
    .slice_rd_valid(slice_rd_valid[1]), .rd_data(rd_data[1]), .granted(granted[1]),
    .busy(busy[1]), .done(done[1]), .pass(pass[1]), .aborted(aborted[1]),
    .error_seen(error_seen[1]), .phase_now(phase_now[1]), .first_phase(first_phase[1]),
    .element_now(element_now[1]), .dq_fail(dq_fail[1]), .line_fail(line_fail[1]),
    .dqm_fail(dqm_fail[1]), .first_valid(first_valid[1]), .first_addr(first_addr[1]),
    .first_written(first_written[1]), .first_read(first_read[1]), .errors(errors[1]),
    .cycles(cycles[1]), .violations(violations[1])
  );

  sdram_test_regs #(.ROWS(ROWS), .COLUMNS(COLUMNS)) registers (
    .clk, .rst_n(!rst),
    .lb_req, .lb_we, .lb_addr, .lb_wdata, .lb_ack, .lb_rdata,
    .run_enable, .start, .stop,
    .busy, .done, .pass, .aborted, .error_seen, .phase_now, .first_phase, .element_now,
    .dq_fail, .line_fail, .dqm_fail, .first_valid, .first_addr, .first_written, .first_read,
    .errors, .cycles
  );

  // Checks and tally

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic ok, input string detail);
    if (ok) begin
      passed++;
      $display("  PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("  FAIL %s: %s", name, detail);
    end
  endtask

  // Register access

  int bus_late = 0;

  task automatic bus_access(input logic write, input logic [11:0] offset, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    @(negedge clk);
    lb_req   = 1'b1;
    lb_we    = write;
    lb_addr  = {4'hD, offset};
    lb_wdata = data;
    @(negedge clk);
    lb_req = 1'b0;
    lb_we  = 1'b0;
    waited = 1;
    while (!lb_ack && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (waited != 2) bus_late++;
    value = lb_rdata;
  endtask

  task automatic bus_read(input logic [11:0] offset, output logic [31:0] value);
    bus_access(1'b0, offset, '0, value);
  endtask

  task automatic bus_write(input logic [11:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, offset, data, unused);
  endtask

  typedef struct {
    logic [31:0] status;
    logic [31:0] dq;
    logic [31:0] line;
    logic [31:0] dqm;
    logic [31:0] first_addr;
    logic [31:0] first_written;
    logic [31:0] first_read;
    logic [31:0] errors;
    logic [31:0] cycles;
  } device_regs_t;

  task automatic read_device(input int d, output device_regs_t r);
    logic [11:0] base;
    base = 12'h010 + 12'(16 * d);
    bus_read(base + 12'h0, r.status);
    bus_read(base + 12'h1, r.dq);
    bus_read(base + 12'h2, r.line);
    bus_read(base + 12'h3, r.dqm);
    bus_read(base + 12'h4, r.first_addr);
    bus_read(base + 12'h5, r.first_written);
    bus_read(base + 12'h6, r.first_read);
    bus_read(base + 12'h7, r.errors);
    bus_read(base + 12'h8, r.cycles);
  endtask

  function automatic logic same_regs(input device_regs_t x, input device_regs_t y);
    return x.status == y.status && x.dq == y.dq && x.line == y.line && x.dqm == y.dqm &&
           x.first_addr == y.first_addr && x.first_written == y.first_written &&
           x.first_read == y.first_read && x.errors == y.errors && x.cycles == y.cycles;
  endfunction

  function automatic string show_regs(input device_regs_t r);
    return $sformatf("status %h dq %h line %h dqm %h first %h written %h read %h errors %0d cycles %0d",
                     r.status, r.dq, r.line, r.dqm, r.first_addr, r.first_written, r.first_read,
                     r.errors, r.cycles);
  endfunction

  // Corner-turn slice traffic
  // Each slice issues random bursts to bank 3, the last walked row, and
  // checks that every write pulls eight words, every read returns eight,
  // and that the port is silent while the test owns it. Read data are
  // checked against the slice's own writes since the test last took the port.

  logic   slice_enable = 1'b0;
  longint slice_writes = 0;
  longint slice_reads = 0;
  longint slice_checked = 0;
  longint slice_errors = 0;
  longint slice_leaks = 0;
  int     slice_epoch [2] = '{0, 0};
  logic [1:0] granted_last = '0;

  logic [31:0] slice_words_a [$];
  logic [31:0] slice_words_b [$];
  logic [32:0] slice_expect_a [$];
  logic [32:0] slice_expect_b [$];
  logic [31:0] slice_reference [logic [63:0]];

  function automatic logic [63:0] slice_key(input int d, input logic [23:0] address);
    return {slice_epoch[d][30:0], 1'(d), 8'd0, address};
  endfunction

  function automatic int slice_pending(input int d);
    return d == 0 ? slice_words_a.size() + slice_expect_a.size()
                  : slice_words_b.size() + slice_expect_b.size();
  endfunction

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      logic [32:0] expected;
      logic        taken;

      // Hold the port silent for the test
      if (granted[d] && (slice_cmd_ready[d] || slice_wr_ready[d] || slice_rd_valid[d])) slice_leaks++;
      if (granted[d] && !granted_last[d]) slice_epoch[d]++;
      granted_last[d] <= granted[d];

      // Count pulled write words
      if (slice_wr_ready[d]) begin
        if (d == 0 ? slice_words_a.size() == 0 : slice_words_b.size() == 0) slice_errors++;
        else if (d == 0) void'(slice_words_a.pop_front());
        else void'(slice_words_b.pop_front());
      end

      // Check returned read words
      if (slice_rd_valid[d]) begin
        if (d == 0 ? slice_expect_a.size() == 0 : slice_expect_b.size() == 0) begin
          slice_errors++;
        end else begin
          expected = d == 0 ? slice_expect_a.pop_front() : slice_expect_b.pop_front();
          if (expected[32]) begin
            slice_checked++;
            if (rd_data[d] != expected[31:0]) slice_errors++;
          end
        end
      end

      // Book a taken request
      taken = slice_cmd_valid[d] && slice_cmd_ready[d];
      if (taken) begin
        for (int k = 0; k < 8; k++) begin
          logic [23:0] address;
          logic [31:0] word;
          address = slice_cmd_addr[d] + 24'(k);
          if (slice_cmd_write[d]) begin
            word = $urandom;
            if (d == 0) slice_words_a.push_back(word);
            else slice_words_b.push_back(word);
            slice_reference[slice_key(d, address)] = word;
          end else begin
            expected = slice_reference.exists(slice_key(d, address))
                       ? {1'b1, slice_reference[slice_key(d, address)]} : 33'd0;
            if (d == 0) slice_expect_a.push_back(expected);
            else slice_expect_b.push_back(expected);
          end
        end
        if (slice_cmd_write[d]) slice_writes++;
        else slice_reads++;
      end

      // Present the next request
      if (slice_enable && (!slice_cmd_valid[d] || taken) && $urandom_range(3) == 0) begin
        slice_cmd_valid[d] <= 1'b1;
        slice_cmd_write[d] <= $urandom_range(1) == 1;
        slice_cmd_addr[d]  <= {2'd3, 13'(ROWS - 1), 6'($urandom_range(COLUMNS / 8 - 1)), 3'b000};
      end else if (taken) begin
        slice_cmd_valid[d] <= 1'b0;
      end

      if (d == 0) slice_wr_data[0] <= slice_words_a.size() != 0 ? slice_words_a[0] : '0;
      else slice_wr_data[1] <= slice_words_b.size() != 0 ? slice_words_b[0] : '0;
    end
  end

  // Stop the slices and wait for their last words
  task automatic slice_drain(input string name);
    int waited;
    slice_enable = 1'b0;
    waited = 0;
    while ((slice_cmd_valid != 0 || slice_pending(0) != 0 || slice_pending(1) != 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check({name, " slice traffic"},
          slice_cmd_valid == 0 && slice_pending(0) == 0 && slice_pending(1) == 0 &&
          slice_errors == 0 && slice_leaks == 0 && slice_writes > 0 && slice_reads > 0,
          $sformatf("%0d writes, %0d reads, %0d words checked, %0d errors, %0d while the test owned the port, %0d words owed",
                    slice_writes, slice_reads, slice_checked, slice_errors, slice_leaks,
                    slice_pending(0) + slice_pending(1)));
  endtask

  // Planted faults

  typedef struct {
    string       name;
    logic [31:0] dq_stuck0, dq_stuck1, dq_and, dq_or;
    logic [3:0]  dqm_stuck0, dqm_stuck1;
    logic [12:0] addr_stuck0, addr_stuck1, addr_and, addr_or;
    logic [1:0]  ba_stuck0, ba_stuck1;
    logic        bad_cell;
    logic [23:0] cell_addr;
    logic [4:0]  cell_bit;
    logic        cell_value;
    logic [31:0] want_dq;
    logic [14:0] want_line;
    logic [3:0]  want_dqm;
  } fault_t;

  function automatic fault_t no_fault(input string name);
    fault_t f;
    f.name = name;
    f.dq_stuck0 = '0;
    f.dq_stuck1 = '0;
    f.dq_and = '0;
    f.dq_or = '0;
    f.dqm_stuck0 = '0;
    f.dqm_stuck1 = '0;
    f.addr_stuck0 = '0;
    f.addr_stuck1 = '0;
    f.addr_and = '0;
    f.addr_or = '0;
    f.ba_stuck0 = '0;
    f.ba_stuck1 = '0;
    f.bad_cell = 1'b0;
    f.cell_addr = '0;
    f.cell_bit = '0;
    f.cell_value = 1'b0;
    f.want_dq = '0;
    f.want_line = '0;
    f.want_dqm = '0;
    return f;
  endfunction

  function automatic logic faulty(input fault_t f);
    return (f.dq_stuck0 | f.dq_stuck1 | f.dq_and | f.dq_or) != 0 ||
           (f.dqm_stuck0 | f.dqm_stuck1) != 0 ||
           (f.addr_stuck0 | f.addr_stuck1 | f.addr_and | f.addr_or) != 0 ||
           (f.ba_stuck0 | f.ba_stuck1) != 0 || f.bad_cell;
  endfunction

  `define PLANT(device, f) \
    device.model.fault_dq_stuck0   = f.dq_stuck0; \
    device.model.fault_dq_stuck1   = f.dq_stuck1; \
    device.model.fault_dq_and      = f.dq_and; \
    device.model.fault_dq_or       = f.dq_or; \
    device.model.fault_dqm_stuck0  = f.dqm_stuck0; \
    device.model.fault_dqm_stuck1  = f.dqm_stuck1; \
    device.model.fault_addr_stuck0 = f.addr_stuck0; \
    device.model.fault_addr_stuck1 = f.addr_stuck1; \
    device.model.fault_addr_and    = f.addr_and; \
    device.model.fault_addr_or     = f.addr_or; \
    device.model.fault_ba_stuck0   = f.ba_stuck0; \
    device.model.fault_ba_stuck1   = f.ba_stuck1; \
    device.model.fault_cell        = f.bad_cell; \
    device.model.fault_cell_addr   = f.cell_addr; \
    device.model.fault_cell_bit    = f.cell_bit; \
    device.model.fault_cell_value  = f.cell_value;

  task automatic plant(input int d, input fault_t f);
    if (d == 0) begin
      `PLANT(device_a, f)
    end else begin
      `PLANT(device_b, f)
    end
  endtask

  // Reference of the passes
  // The reference walks the passes in the order the specification gives,
  // on a word array seen through the same faults as the model. Reads of a
  // word it cannot know (never written, or a lane that a stuck DQM turns
  // off) make the prediction inexact, and only the masks are then compared.

  typedef struct {
    logic        exact;
    longint      errors;
    logic        first_valid;
    logic [2:0]  first_phase;
    logic [23:0] first_addr;
    logic [31:0] first_written;
    logic [31:0] first_read;
    logic [31:0] dq;
    logic [14:0] line;
    logic [3:0]  dqm;
    longint      phase_errors [8];
  } prediction_t;

  logic [31:0] reference_words [];
  int unsigned reference_stamp [];
  int unsigned reference_generation = 0;
  fault_t      rf;
  prediction_t rp;

  function automatic logic [31:0] ref_dq(input logic [31:0] value);
    logic [31:0] w;
    w = value;
    if (rf.dq_and != 0 && (value & rf.dq_and) != rf.dq_and) w = w & ~rf.dq_and;
    if (rf.dq_or != 0 && (value & rf.dq_or) != 0) w = w | rf.dq_or;
    return (w & ~rf.dq_stuck0) | rf.dq_stuck1;
  endfunction

  function automatic logic [12:0] ref_pins(input logic [12:0] value);
    logic [12:0] w;
    w = value;
    if (rf.addr_and != 0 && (value & rf.addr_and) != rf.addr_and) w = w & ~rf.addr_and;
    if (rf.addr_or != 0 && (value & rf.addr_or) != 0) w = w | rf.addr_or;
    return (w & ~rf.addr_stuck0) | rf.addr_stuck1;
  endfunction

  function automatic logic [31:0] ref_cell(input logic [23:0] word, input logic [31:0] value);
    logic [31:0] w;
    w = value;
    if (rf.bad_cell && word == rf.cell_addr) w[rf.cell_bit] = rf.cell_value;
    return w;
  endfunction

  // Map a burst request to the word the device opens
  function automatic logic [23:0] ref_device_base(input logic [23:0] address);
    logic [1:0]  bank;
    logic [12:0] row, column;
    bank   = (address[23:22] & ~rf.ba_stuck0) | rf.ba_stuck1;
    row    = ref_pins(address[21:9]);
    column = ref_pins({4'd0, address[8:0]});
    return {bank, row, column[8:0]};
  endfunction

  function automatic logic [23:0] ref_burst_word(input logic [23:0] base, input int k);
    return {base[23:3], base[2:0] + 3'(k)};
  endfunction

  function automatic void ref_write(input logic [23:0] address, input logic [7:0][31:0] words,
                                    input logic [7:0][3:0] masks);
    logic [23:0] base;
    base = ref_device_base(address);
    for (int k = 0; k < 8; k++) begin
      logic [23:0] word;
      logic [3:0]  mask;
      logic [31:0] value, merged;
      word  = ref_burst_word(base, k);
      mask  = (masks[k] & ~rf.dqm_stuck0) | rf.dqm_stuck1;
      value = ref_dq(words[k]);
      if (mask == 4'h0) begin
        reference_words[word] = ref_cell(word, value);
        reference_stamp[word] = reference_generation;
      end else if (mask != 4'hF && reference_stamp[word] == reference_generation) begin
        merged = reference_words[word];
        for (int b = 0; b < 4; b++)
          if (!mask[b]) merged[8*b +: 8] = value[8*b +: 8];
        reference_words[word] = ref_cell(word, merged);
      end else if (mask != 4'hF) begin
        reference_stamp[word] = 0;
      end
    end
  endfunction

  function automatic void ref_read(input logic [23:0] address, output logic [7:0][31:0] words,
                                   output logic known);
    logic [23:0] base;
    base  = ref_device_base(address);
    known = rf.dqm_stuck1 == 0;
    for (int k = 0; k < 8; k++) begin
      logic [23:0] word;
      word = ref_burst_word(base, k);
      if (reference_stamp[word] != reference_generation) known = 1'b0;
      words[k] = ref_dq(ref_cell(word, reference_words[word]));
    end
  endfunction

  function automatic logic ref_compare(input logic [2:0] phase, input logic [23:0] word,
                                       input logic [31:0] want, input logic [31:0] got,
                                       input logic known);
    if (!known) begin
      rp.exact = 1'b0;
      return 1'b0;
    end
    if (got == want) return 1'b0;
    rp.errors++;
    rp.phase_errors[phase]++;
    if (!rp.first_valid) begin
      rp.first_valid   = 1'b1;
      rp.first_phase   = phase;
      rp.first_addr    = word;
      rp.first_written = want;
      rp.first_read    = got;
    end
    return 1'b1;
  endfunction

  function automatic logic [23:0] burst_address(input longint n);
    logic [1:0]  bank;
    logic [12:0] row;
    logic [5:0]  column;
    column = 6'(n & ((longint'(1) << COL_BITS) - 1));
    bank   = 2'((n >> COL_BITS) & 3);
    row    = 13'(n >> (COL_BITS + 2));
    return {bank, row, column, 3'b000};
  endfunction

  function automatic logic [14:0] lines_of(input logic [23:0] marked);
    logic [14:0] lines;
    lines = '0;
    for (int r = 0; r < 13; r++) if (marked[9 + r]) lines[r] = 1'b1;
    for (int c = 3; c < 9; c++) if (marked[c]) lines[c] = 1'b1;
    for (int b = 0; b < 2; b++) if (marked[22 + b]) lines[13 + b] = 1'b1;
    return lines;
  endfunction

  function automatic void predict(input fault_t f, output prediction_t p);
    logic [7:0][31:0] words, got;
    logic [7:0][3:0]  masks;
    logic             known;
    int               order [$];
    longint           locations [$];

    rf = f;
    rp.exact = 1'b1;
    rp.errors = 0;
    rp.first_valid = 1'b0;
    rp.first_phase = '0;
    rp.first_addr = '0;
    rp.first_written = '0;
    rp.first_read = '0;
    rp.dq = '0;
    rp.line = '0;
    rp.dqm = '0;
    for (int j = 0; j < 8; j++) rp.phase_errors[j] = 0;
    reference_generation++;

    // Walk ones and zeros over the data lines, eight rounds on one burst
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 8; k++) begin
        int i;
        i = 8 * r + k;
        words[k] = i < 32 ? 32'd1 << i : ~(32'd1 << (i - 32));
      end
      ref_write(24'd0, words, '0);
      ref_read(24'd0, got, known);
      for (int k = 0; k < 8; k++) begin
        void'(ref_compare(3'd2, 24'(k), words[k], got[k], known));
        if (known) rp.dq |= words[k] ^ got[k];
      end
    end

    // Mask single bytes over an old burst
    ref_write(24'd0, {8{32'h5A5A5A5A}}, '0);
    for (int k = 0; k < 8; k++) masks[k] = k < 4 ? 4'(1 << k) : ~4'(1 << (k - 4));
    ref_write(24'd0, {8{32'hA5A5A5A5}}, masks);
    ref_read(24'd0, got, known);
    for (int k = 0; k < 8; k++) begin
      logic [31:0] want;
      for (int b = 0; b < 4; b++) want[8*b +: 8] = masks[k][b] ? 8'h5A : 8'hA5;
      void'(ref_compare(3'd3, 24'(k), want, got[k], known));
      if (known)
        for (int b = 0; b < 4; b++)
          if (masks[k][b] && got[k][8*b +: 8] == 8'hA5) rp.dqm[b] = 1'b1;
    end
    for (int b = 0; b < 4; b++) if (rp.dq[8*b +: 8] == 8'hFF) rp.dqm[b] = 1'b1;

    // Walk the address and bank lines, bank lines first and row lines last
    order.push_back(COL_BITS);
    order.push_back(COL_BITS + 1);
    for (int c = 0; c < COL_BITS; c++) order.push_back(c);
    for (int r = 0; r < ROW_BITS; r++) order.push_back(COL_BITS + 2 + r);
    for (int set = 0; set < 2; set++) begin
      longint base;
      base = set == 0 ? 0 : BURSTS - 1;
      locations.delete();
      locations.push_back(base);
      foreach (order[j]) locations.push_back(base ^ (longint'(1) << order[j]));
      foreach (locations[j]) begin
        logic [23:0] a;
        a = burst_address(locations[j]);
        for (int k = 0; k < 8; k++) words[k] = k % 2 == 0 ? {8'h00, a} : ~{8'h00, a};
        ref_write(a, words, '0);
      end
      foreach (locations[j]) begin
        logic [23:0] a;
        logic        failing;
        a = burst_address(locations[j]);
        ref_read(a, got, known);
        failing = 1'b0;
        for (int k = 0; k < 8; k++) begin
          logic [31:0] want;
          want = k % 2 == 0 ? {8'h00, a} : ~{8'h00, a};
          if (ref_compare(3'd4, a + 24'(k), want, got[k], known)) failing = 1'b1;
        end
        if (failing) rp.line |= lines_of((got[0][23:0] ^ a) & (got[0][23:0] ^ got[1][23:0]));
      end
    end

    // March C-
    for (int element = 0; element < 6; element++) begin
      logic        up, reads, writes;
      logic [31:0] read_value, write_value;
      up          = !(element == 3 || element == 4);
      reads       = element != 0;
      writes      = element != 5;
      read_value  = (element == 2 || element == 4) ? 32'hFFFFFFFF : 32'h0;
      write_value = (element == 1 || element == 3) ? 32'hFFFFFFFF : 32'h0;
      for (longint i = 0; i < BURSTS; i++) begin
        logic [23:0] a;
        a = burst_address(up ? i : BURSTS - 1 - i);
        if (reads) begin
          ref_read(a, got, known);
          for (int k = 0; k < 8; k++) void'(ref_compare(3'd5, a + 24'(k), read_value, got[k], known));
        end
        if (writes) ref_write(a, {8{write_value}}, '0);
      end
    end

    // Address in data
    for (longint i = 0; i < BURSTS; i++) begin
      logic [23:0] a;
      a = burst_address(i);
      for (int k = 0; k < 8; k++) words[k] = {~8'(a + 24'(k)), a + 24'(k)};
      ref_write(a, words, '0);
    end
    for (longint i = 0; i < BURSTS; i++) begin
      logic [23:0] a;
      a = burst_address(i);
      ref_read(a, got, known);
      for (int k = 0; k < 8; k++)
        void'(ref_compare(3'd6, a + 24'(k), {~8'(a + 24'(k)), a + 24'(k)}, got[k], known));
    end

    // A wrong bank leaves rows open that the controller does not know of,
    // so what a read returns depends on its schedule.
    if ((f.ba_stuck0 | f.ba_stuck1) != 0) rp.exact = 1'b0;
    p = rp;
  endfunction

  // Request order
  // Every request that the test sends is compared with the sequence of the
  // passes, counted from the start, so a wrong order or direction is seen
  // even where the data come out the same.

  localparam longint LOCATIONS = INDEX_BITS + 1;
  localparam longint REQUESTS  = 19 + 4 * LOCATIONS + 12 * BURSTS;

  function automatic longint line_location(input int set, input longint k);
    int     order [$];
    longint base;
    order.push_back(COL_BITS);
    order.push_back(COL_BITS + 1);
    for (int c = 0; c < COL_BITS; c++) order.push_back(c);
    for (int r = 0; r < ROW_BITS; r++) order.push_back(COL_BITS + 2 + r);
    base = set == 0 ? 0 : BURSTS - 1;
    return k == 0 ? base : base ^ (longint'(1) << order[k - 1]);
  endfunction

  function automatic void expected_request(input longint index, output logic write,
                                           output logic [23:0] address);
    longint i;
    i = index;
    write = 1'b0;
    address = '0;
    if (i < 16) begin
      write = i % 2 == 0;
      return;
    end
    i -= 16;
    if (i < 3) begin
      write = i != 2;
      return;
    end
    i -= 3;
    if (i < 4 * LOCATIONS) begin
      write = (i % (2 * LOCATIONS)) < LOCATIONS;
      address = burst_address(line_location(int'(i / (2 * LOCATIONS)), i % LOCATIONS));
      return;
    end
    i -= 4 * LOCATIONS;
    if (i < BURSTS) begin
      write = 1'b1;
      address = burst_address(i);
      return;
    end
    i -= BURSTS;
    if (i < 8 * BURSTS) begin
      longint element, pair;
      element = 1 + i / (2 * BURSTS);
      pair = (i % (2 * BURSTS)) / 2;
      write = i % 2 == 1;
      address = burst_address((element == 3 || element == 4) ? BURSTS - 1 - pair : pair);
      return;
    end
    i -= 8 * BURSTS;
    if (i < BURSTS) begin
      address = burst_address(i);
      return;
    end
    i -= BURSTS;
    write = i < BURSTS;
    address = burst_address(i < BURSTS ? i : i - BURSTS);
  endfunction

  longint requests [2] = '{0, 0};
  longint request_misses [2] = '{0, 0};

  always @(posedge clk) begin
    logic        taken [2];
    logic        write [2];
    logic [23:0] address [2];
    taken[0]   = device_a.test_cmd_valid && device_a.test_cmd_ready;
    write[0]   = device_a.test_cmd_write;
    address[0] = device_a.test_cmd_addr;
    taken[1]   = device_b.test_cmd_valid && device_b.test_cmd_ready;
    write[1]   = device_b.test_cmd_write;
    address[1] = device_b.test_cmd_addr;
    for (int d = 0; d < 2; d++) begin
      if (start[d]) begin
        requests[d] = 0;
        request_misses[d] = 0;
      end
      if (taken[d]) begin
        logic        want_write;
        logic [23:0] want_address;
        expected_request(requests[d], want_write, want_address);
        if (write[d] != want_write || address[d] != want_address) begin
          if (request_misses[d] < 4)
            $display("  request %0d of %s: %s %h, expected %s %h", requests[d], d == 0 ? "A" : "B",
                     write[d] ? "write" : "read", address[d], want_write ? "write" : "read", want_address);
          request_misses[d]++;
        end
        requests[d]++;
      end
    end
  end

  // Report phase changes of a long run
  logic [2:0] phase_last [2] = '{3'd0, 3'd0};

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (phase_now[d] != phase_last[d] && BURSTS > 65536) begin
        $display("sdram_test: device %s phase %0d at cycle %0d, %0d errors", d == 0 ? "A" : "B",
                 phase_now[d], cycle, errors[d]);
        $fflush;
      end
      phase_last[d] <= phase_now[d];
    end
  end

  function automatic string phase_counts(input prediction_t p);
    string text;
    text = "";
    for (int j = 2; j < 7; j++) text = {text, $sformatf(" %0d", p.phase_errors[j])};
    return text;
  endfunction

  // Run control

  task automatic power_up();
    int waited;
    waited = 0;
    while (init_done != 2'b11 && waited < INIT_WAIT + 2000) begin
      @(posedge clk);
      waited++;
    end
    check("power-up", init_done == 2'b11, $sformatf("both controllers ready after %0d cycles", waited));
  endtask

  // Reset the sdram domain between cases, so that no bank state of a planted
  // fault is carried into the next case
  task automatic sdram_reset();
    int waited;
    #777;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    waited = 0;
    while (init_done != 2'b11 && waited < INIT_WAIT + 2000) begin
      @(posedge clk);
      waited++;
    end

    // Let the mode set leave the relay stages
    repeat (16) @(posedge clk);
  endtask

  // Wait for SDT_STATUS done, polling back to back
  task automatic wait_done(input longint begun, input longint limit, output logic [31:0] status,
                           output longint elapsed);
    status = '0;
    while (!status[1] && cycle - begun < limit) bus_read(12'h001, status);
    elapsed = cycle - begun;
  endtask

  // Wait for a phase of device A
  task automatic wait_phase(input logic [2:0] phase, input longint limit);
    logic [31:0] status;
    longint begun;
    begun = cycle;
    status = '0;
    while (status[10:8] != phase && cycle - begun < limit) bus_read(12'h010, status);
  endtask

  function automatic longint test_limit();
    return longint'(3.0 * DERIVED_CYCLES) + 200_000;
  endfunction

  function automatic logic cycles_in_budget(input logic [31:0] measured);
    if (BURSTS == (longint'(1) << 21))
      return real'(measured) >= 0.99 * FULL_CYCLES && real'(measured) <= 1.01 * FULL_CYCLES;
    return real'(measured) >= 0.99 * DERIVED_CYCLES &&
           real'(measured) <= 1.01 * DERIVED_CYCLES + LINE_ALLOWANCE;
  endfunction

  function automatic string budget_text();
    if (BURSTS == (longint'(1) << 21))
      return $sformatf("within 1%% of %0.0f", FULL_CYCLES);
    return $sformatf("within 1%% of %0.0f, plus %0.0f for the line passes", DERIVED_CYCLES, LINE_ALLOWANCE);
  endfunction

  // Check one device after a test run with a planted fault, or none
  task automatic check_device(input int d, input fault_t f, input prediction_t p,
                              input device_regs_t r, input logic [31:0] violations_before);
    string name;
    logic  bank_fault;
    logic [31:0] new_violations;
    name = $sformatf("%s %s", f.name, d == 0 ? "A" : "B");
    bank_fault = (f.ba_stuck0 | f.ba_stuck1) != 0;
    new_violations = violations[d] - violations_before;

    check({name, " request order"}, requests[d] == REQUESTS && request_misses[d] == 0,
          $sformatf("%0d requests, %0d out of order, expected %0d", requests[d], request_misses[d], REQUESTS));

    if (!faulty(f)) begin
      check({name, " passes"},
            r.status[5:0] == 6'b000110 && r.status[14:12] == 3'd0 && r.dq == 0 && r.line == 0 &&
            r.dqm == 0 && r.first_addr == 0 && r.errors == 0,
            show_regs(r));
      check({name, " elapsed cycles"}, cycles_in_budget(r.cycles),
            $sformatf("%0d cycles, %s", r.cycles, budget_text()));
      check({name, " model violations"}, new_violations == 0, $sformatf("%0d", new_violations));
      return;
    end

    check({name, " found"}, r.status[5:0] == 6'b100010, show_regs(r));
    check({name, " located"},
          r.dq == f.want_dq && r.line == 32'(f.want_line) && r.dqm == 32'(f.want_dqm),
          $sformatf("DQ %h line %h DQM %h, expected %h %h %h", r.dq, r.line, r.dqm,
                    f.want_dq, f.want_line, f.want_dqm));
    if (p.exact) begin
      check({name, " reference agrees with the expected masks"},
            p.dq == f.want_dq && p.line == f.want_line && p.dqm == f.want_dqm,
            $sformatf("reference DQ %h line %h DQM %h", p.dq, p.line, p.dqm));
      check({name, " first failure and error count"},
            r.status[14:12] == p.first_phase && r.first_addr == {1'b1, 7'd0, p.first_addr} &&
            r.first_written == p.first_written && r.first_read == p.first_read &&
            longint'(r.errors) == p.errors,
            $sformatf("phase %0d address %h written %h read %h errors %0d, expected %0d %h %h %h %0d, expected per phase 2 to 6:%s",
                      r.status[14:12], r.first_addr, r.first_written, r.first_read, r.errors,
                      p.first_phase, p.first_addr, p.first_written, p.first_read, p.errors,
                      phase_counts(p)));
    end else begin
      check({name, " errors counted"}, r.errors != 0 && r.first_addr[31],
            $sformatf("%0d errors, first at %h in phase %0d (count not predicted, the reference cannot know what a turned-off lane or a wrong bank returns)",
                      r.errors, r.first_addr, r.status[14:12]));
    end
    if (bank_fault)
      $display("  note %s: %0d model violations, expected for a bank line fault", name, new_violations);
    else
      check({name, " model violations"}, new_violations == 0, $sformatf("%0d", new_violations));
  endtask

  // Start both tests, wait, and check both devices
  task automatic run_case(input string name, input fault_t fault_a, input fault_t fault_b,
                          input logic traffic);
    prediction_t  prediction [2];
    device_regs_t r [2];
    logic [31:0]  status, counted [2];
    longint       elapsed, started_at;

    $display("sdram_test: %s", name);
    $fflush;
    predict(fault_a, prediction[0]);
    predict(fault_b, prediction[1]);
    // Plant faults only while every bank is closed, just after power-up,
    // because a row left open before the plant would bypass an address fault.
    // The mode register is set by then, as a fault must not change it here.
    if (faulty(fault_a) || faulty(fault_b)) sdram_reset();
    plant(0, fault_a);
    plant(1, fault_b);
    counted[0] = violations[0];
    counted[1] = violations[1];

    if (traffic) begin
      slice_enable = 1'b1;
      repeat (500) @(posedge clk);
    end

    started_at = cycle;
    bus_write(12'h000, 32'h1);
    if (traffic) begin
      // A start while running is ignored
      wait_phase(3'd5, test_limit());
      bus_write(12'h000, 32'h1);
    end
    wait_done(started_at, test_limit(), status, elapsed);
    if (traffic) repeat (500) @(posedge clk);

    read_device(0, r[0]);
    read_device(1, r[1]);
    check({name, " done"}, status[1] && !status[0] && !status[3] && !status[4],
          $sformatf("SDT_STATUS %h after %0d cycles", status, elapsed));
    check_device(0, fault_a, prediction[0], r[0], counted[0]);
    check_device(1, fault_b, prediction[1], r[1], counted[1]);
    if (!faulty(fault_a) && !faulty(fault_b)) begin
      longint slowest;
      slowest = r[0].cycles > r[1].cycles ? longint'(r[0].cycles) : longint'(r[1].cycles);
      check({name, " both devices in parallel"},
            status[2] && elapsed >= slowest && elapsed <= slowest + 64 && cycles_in_budget(32'(elapsed)),
            $sformatf("done seen %0d cycles after the start, devices %0d and %0d, %s",
                      elapsed, r[0].cycles, r[1].cycles, budget_text()));
    end
    if (traffic) slice_drain(name);

    plant(0, no_fault("none"));
    plant(1, no_fault("none"));
    if (faulty(fault_a) || faulty(fault_b)) sdram_reset();
  endtask

  // Fault cases, at most one per device in each run

  fault_t faults [$];

  function automatic void add_faults();
    fault_t f;
    int     row_line, alias_low, alias_high;
    logic [23:0] cell_far;

    // choose walked lines that leave the mode word intact
    row_line = ROW_BITS > 2 ? 2 : 1;
    alias_low = ROW_BITS > 3 ? 2 : 0;
    alias_high = ROW_BITS > 3 ? 3 : 1;
    cell_far = ROWS > 16 ? {2'd2, 13'(ROWS - 3), 9'(COLUMNS - 5)} : {2'd1, 13'd3, 9'd37};

    f = no_fault("DQ5 stuck at 1");
    f.dq_stuck1 = 32'h0000_0020;
    f.want_dq = 32'h0000_0020;
    faults.push_back(f);

    f = no_fault("DQ18 stuck at 0");
    f.dq_stuck0 = 32'h0004_0000;
    f.want_dq = 32'h0004_0000;
    faults.push_back(f);

    f = no_fault("DQ9 and DQ10 shorted, wired AND");
    f.dq_and = 32'h0000_0600;
    f.want_dq = 32'h0000_0600;
    faults.push_back(f);

    f = no_fault("DQ30 and DQ31 shorted, wired OR");
    f.dq_or = 32'hC000_0000;
    f.want_dq = 32'hC000_0000;
    faults.push_back(f);

    f = no_fault("DQM2 stuck high");
    f.dqm_stuck1 = 4'b0100;
    f.want_dqm = 4'b0100;
    f.want_dq = 32'h00FF_0000;
    faults.push_back(f);

    f = no_fault("DQM1 stuck low");
    f.dqm_stuck0 = 4'b0010;
    f.want_dqm = 4'b0010;
    faults.push_back(f);

    f = no_fault($sformatf("A%0d stuck at 0", row_line));
    f.addr_stuck0 = 13'(1 << row_line);
    f.want_line = 15'(1 << row_line);
    faults.push_back(f);

    f = no_fault("A1 stuck at 1");
    f.addr_stuck1 = 13'h0002;
    f.want_line = 15'h0002;
    faults.push_back(f);

    f = no_fault($sformatf("A%0d and A%0d shorted, wired OR", alias_low, alias_high));
    f.addr_or = 13'((1 << alias_low) | (1 << alias_high));
    f.want_line = 15'((1 << alias_low) | (1 << alias_high));
    faults.push_back(f);

    f = no_fault("A0 and A1 shorted, wired AND");
    f.addr_and = 13'h0003;
    f.want_line = 15'h0003;
    faults.push_back(f);

    f = no_fault("BA0 stuck at 0");
    f.ba_stuck0 = 2'b01;
    f.want_line = 15'h2000;
    faults.push_back(f);

    f = no_fault("BA1 stuck at 1");
    f.ba_stuck1 = 2'b10;
    f.want_line = 15'h4000;
    faults.push_back(f);

    f = no_fault("bad cell, bit 7 stuck at 0");
    f.bad_cell = 1'b1;
    f.cell_addr = cell_far;
    f.cell_bit = 5'd7;
    f.cell_value = 1'b0;
    faults.push_back(f);

    f = no_fault("bad cell in the data-line burst, bit 2 stuck at 1");
    f.bad_cell = 1'b1;
    f.cell_addr = 24'd2;
    f.cell_bit = 5'd2;
    f.cell_value = 1'b1;
    f.want_dq = 32'h0000_0004;
    faults.push_back(f);
  endfunction

  // Refusal, abort and a start that meets a run start

  task automatic refusal_case();
    device_regs_t counted [2], after [2];
    logic [31:0]  status;
    logic         stayed_idle;

    $display("sdram_test: start refused while a run is enabled");
    read_device(0, counted[0]);
    read_device(1, counted[1]);
    run_enable = 1'b1;
    repeat (8) @(posedge clk);
    bus_write(12'h000, 32'h1);
    stayed_idle = 1'b1;
    repeat (2000) begin
      @(posedge clk);
      if (busy != 0 || granted != 0) stayed_idle = 1'b0;
    end
    bus_read(12'h001, status);
    read_device(0, after[0]);
    read_device(1, after[1]);
    counted[0].status[4] = 1'b1;
    counted[1].status[4] = 1'b1;
    check("refused start", status[4] && !status[0] && stayed_idle && after[0].status[4] && after[1].status[4],
          $sformatf("SDT_STATUS %h, device status %h %h, %s", status, after[0].status, after[1].status,
                    stayed_idle ? "no test started, the slices kept the port" : "a test started"));
    check("refused start leaves the results", same_regs(counted[0], after[0]) && same_regs(counted[1], after[1]),
          $sformatf("A %s; B %s", show_regs(after[0]), show_regs(after[1])));
    run_enable = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  // Measure the cycles from run_enable rising until both ports are back
  longint stop_at = -1;
  longint released_at = -1;
  always @(posedge clk) begin
    if (stop_at >= 0 && released_at < 0 && granted == 2'b00) released_at <= cycle;
  end

  task automatic abort_case();
    logic [31:0]  status;
    device_regs_t r [2];
    longint       elapsed;

    $display("sdram_test: run enabled during the march");
    slice_enable = 1'b1;
    bus_write(12'h000, 32'h1);
    bus_read(12'h001, status);
    check("start clears refused", !status[4] && status[0], $sformatf("SDT_STATUS %h", status));
    wait_phase(3'd5, test_limit());
    repeat ($urandom_range(3000)) @(posedge clk);
    @(negedge clk);
    run_enable = 1'b1;
    stop_at = cycle;
    released_at = -1;
    wait_done(cycle, 20_000, status, elapsed);
    repeat (400) @(posedge clk);
    read_device(0, r[0]);
    read_device(1, r[1]);
    check("abort", status[1] && status[3] && !status[2] && !status[0] &&
          r[0].status[3:0] == 4'b1010 && r[1].status[3:0] == 4'b1010 && r[0].errors == 0 && r[1].errors == 0,
          $sformatf("SDT_STATUS %h; A %s; B %s", status, show_regs(r[0]), show_regs(r[1])));
    check("abort request order", request_misses[0] == 0 && request_misses[1] == 0 &&
          requests[0] < REQUESTS && requests[1] < REQUESTS,
          $sformatf("%0d and %0d requests before the abort, %0d and %0d out of order",
                    requests[0], requests[1], request_misses[0], request_misses[1]));
    check("port back within 300 cycles", released_at >= 0 && released_at - stop_at <= 300,
          $sformatf("%0d cycles from run_enable to both ports back", released_at - stop_at));
    stop_at = -1;
    slice_drain("abort");
    run_enable = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic start_meets_run_case();
    $display("sdram_test: start written as a run starts");
    for (int offset = -5; offset <= 3; offset++) begin
      logic [31:0] status;
      longint      elapsed;
      logic        outcome_ok;
      run_enable = 1'b0;
      sdram_reset();
      repeat (20) @(posedge clk);
      fork
        begin
          repeat (4) @(negedge clk);
          bus_write(12'h000, 32'h1);
        end
        begin
          repeat (6 + offset) @(negedge clk);
          run_enable = 1'b1;
        end
      join
      stop_at = cycle;
      released_at = -1;
      repeat (20) @(posedge clk);
      wait_done(cycle, 2000, status, elapsed);
      if (!status[1]) bus_read(12'h001, status);
      repeat (400) @(posedge clk);
      outcome_ok = (status == 32'h10 || status == 32'h0A) && busy == 0 && granted == 0;
      check($sformatf("start %0d cycles from the run start", offset), outcome_ok,
            $sformatf("SDT_STATUS %h (%s), port %s", status,
                      status[4] ? "refused" : status[3] ? "aborted" : "neither",
                      granted == 0 ? "with the slices" : "held by the test"));
    end
    stop_at = -1;
    run_enable = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic reset_case();
    logic [31:0]  value, status;
    device_regs_t r [2];
    logic         all_clear, resumed;
    longint       elapsed;

    $display("sdram_test: sdram reset in mid-test");
    bus_write(12'h000, 32'h1);
    wait_phase(3'd5, test_limit());
    repeat ($urandom_range(2000)) @(posedge clk);

    // Assert between clock edges, release with a read in the first cycle
    #1234;
    rst = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    lb_req = 1'b1;
    lb_we = 1'b0;
    lb_addr = 16'hD010;
    @(negedge clk);
    lb_req = 1'b0;
    @(negedge clk);
    value = lb_rdata;
    check("read in the first cycle after reset", lb_ack && value == 0,
          $sformatf("ack %0d two cycles later, SDT_STATUS_A %h", lb_ack, value));

    read_device(0, r[0]);
    read_device(1, r[1]);
    bus_read(12'h001, status);
    all_clear = status == 0;
    for (int d = 0; d < 2; d++)
      all_clear &= r[d].status == 0 && r[d].dq == 0 && r[d].line == 0 && r[d].dqm == 0 &&
                   r[d].first_addr == 0 && r[d].first_written == 0 && r[d].first_read == 0 &&
                   r[d].errors == 0 && r[d].cycles == 0;
    resumed = 1'b0;
    repeat (INIT_WAIT + 1000) begin
      @(posedge clk);
      if (busy != 0 || granted != 0) resumed = 1'b1;
    end
    check("reset clears the test", all_clear && !resumed && init_done == 2'b11,
          $sformatf("SDT_STATUS %h, A %s, B %s, %s", status, show_regs(r[0]), show_regs(r[1]),
                    resumed ? "the test resumed" : "not resumed"));

    // Reset again and start in the first cycle after it
    $display("sdram_test: start written in the first cycle after reset");
    #777;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    lb_req = 1'b1;
    lb_we = 1'b1;
    lb_addr = 16'hD000;
    lb_wdata = 32'h1;
    @(negedge clk);
    lb_req = 1'b0;
    lb_we = 1'b0;
    wait_done(cycle, test_limit(), status, elapsed);
    read_device(0, r[0]);
    read_device(1, r[1]);
    check("start in the first cycle after reset", status[2:0] == 3'b110 && r[0].errors == 0 && r[1].errors == 0,
          $sformatf("SDT_STATUS %h after %0d cycles", status, elapsed));
  endtask

  task automatic register_case();
    logic [31:0] value;
    logic [11:0] unlisted [9] = '{12'h003, 12'h00F, 12'h019, 12'h01F, 12'h029, 12'h030, 12'h040, 12'h042, 12'hFFF};
    logic        quiet;

    $display("sdram_test: registers");
    bus_read(12'h002, value);
    check("SDT_SIZE", value == {24'd0, 4'($clog2(COLUMNS)), 4'(ROW_BITS)},
          $sformatf("%h for %0d rows and %0d columns", value, ROWS, COLUMNS));
    bus_write(12'h017, 32'hFFFF_FFFF);
    bus_write(12'h029, 32'hFFFF_FFFF);
    quiet = 1'b1;
    foreach (unlisted[j]) begin
      bus_read(unlisted[j], value);
      if (value != 0) quiet = 1'b0;
    end
    bus_read(12'h017, value);
    check("unlisted offsets read 0, results ignore writes", quiet && value == 0 && busy == 0,
          $sformatf("SDT_ERRORS_A %h", value));
  endtask

  // Sequence

  string cases;

  initial begin
    logic [31:0] status;

    if (!$value$plusargs("cases=%s", cases)) cases = "ci";
    reference_words = new[1 << 24];
    reference_stamp = new[1 << 24];
    add_faults();
    $display("sdram_test: %0d rows, %0d columns, %0d bursts per device, derived test time %0.0f cycles",
             ROWS, COLUMNS, BURSTS, DERIVED_CYCLES);

    repeat (10) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    power_up();

    if (cases == "ci" || cases == "good") begin
      register_case();
      run_case("good devices with slice traffic", no_fault("good"), no_fault("good"), 1'b1);
    end
    if (cases == "ci") begin
      foreach (faults[j]) begin
        if (j % 2 == 0) run_case(faults[j].name, faults[j], no_fault("good"), 1'b0);
        else run_case(faults[j].name, no_fault("good"), faults[j], 1'b0);
      end
      refusal_case();
      abort_case();
      start_meets_run_case();
      reset_case();
    end
    if (cases == "faults") begin
      run_case("DQ5 stuck at 1 on A, a bad cell on B", faults[0], faults[12], 1'b0);
    end
    if (cases == "lines") begin
      run_case("A2 stuck at 0 on A, A2 and A3 shorted on B", faults[6], faults[8], 1'b0);
    end

    check("bus answers two cycles after the request", bus_late == 0, $sformatf("%0d late answers", bus_late));
    device_a.model.report();
    device_b.model.report();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram_test: failures");
    $finish;
  end

endmodule
