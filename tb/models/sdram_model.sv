// SDR SDRAM model, 16M x 32
module sdram_model #(
  parameter string NAME           = "sdram",
  parameter int    T_RCD          = 3,
  parameter int    T_RP           = 3,
  parameter int    T_RAS          = 6,
  parameter int    T_RC           = 9,
  parameter int    T_RRD          = 2,
  parameter int    T_WR           = 2,
  parameter int    T_RFC          = 9,
  parameter int    T_MRD          = 2,
  parameter int    T_CK_PS        = 7500,
  parameter int    T_HZ_PS        = 5400,
  parameter int    T_REFI         = 1040,
  parameter int    REFRESH_SLACK  = 8,
  parameter int    T_POWER_UP     = 26667,
  parameter int    INIT_REFRESHES = 2,
  parameter int    SEED           = 1,
  parameter bit    VERBOSE        = 1'b0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic [31:0] host_oe = '0,
  output logic [31:0] violations,
  output logic        contents_lost
);

  typedef enum int {
    V_TRCD, V_TRP, V_TRAS, V_TRC, V_TRRD, V_TWR, V_TRFC, V_TMRD, V_TREFI,
    V_IDLE_BANK, V_ACTIVE_BANK, V_TURNAROUND, V_BURST_CUT, V_READ_CUT,
    V_REFRESH_OPEN, V_MODE_OPEN, V_NOT_READY, V_POWER_UP, V_UNSUPPORTED, V_RELEASE
  } violation_e;

  localparam int KINDS = 20;

  function automatic string kind_name(input int kind);
    case (kind)
      V_TRCD:         return "tRCD";
      V_TRP:          return "tRP";
      V_TRAS:         return "tRAS";
      V_TRC:          return "tRC";
      V_TRRD:         return "tRRD";
      V_TWR:          return "tWR";
      V_TRFC:         return "tRFC";
      V_TMRD:         return "tMRD";
      V_TREFI:        return "refresh interval";
      V_IDLE_BANK:    return "access to idle bank";
      V_ACTIVE_BANK:  return "activate to active bank";
      V_TURNAROUND:   return "read to write turnaround";
      V_BURST_CUT:    return "burst interrupted";
      V_READ_CUT:     return "precharge cuts read burst";
      V_REFRESH_OPEN: return "refresh with open bank";
      V_MODE_OPEN:    return "mode set with open bank";
      V_NOT_READY:    return "access before initialization";
      V_POWER_UP:     return "power-up wait";
      V_RELEASE:      return "bus release after read";
      default:        return "unsupported mode or command";
    endcase
  endfunction

  localparam longint NEVER = -1_000_000;

  int unsigned kind_count [KINDS];
  int unsigned total;

  // Memory starts with arbitrary contents. Words never written read back a
  // hash of their address and epoch, so the array holds only written words.
  logic [31:0] memory [logic [23:0]];
  int unsigned epoch;

  function automatic logic [31:0] fresh_word(input logic [23:0] word_addr);
    logic [31:0] x;
    x = {8'h00, word_addr} ^ (32'(SEED) * 32'h2545_f491) ^ (epoch * 32'h9e37_79b9);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] read_word(input logic [23:0] word_addr);
    if (memory.exists(word_addr)) return cell_word(word_addr, memory[word_addr]);
    return cell_word(word_addr, fresh_word(word_addr));
  endfunction

  // Track the device state
  longint      cycle;
  longint      cke_high_since;
  logic        mode_set;
  logic        init_seen_precharge;
  int          init_refreshes;
  int unsigned refresh_count;
  int unsigned mode_count;
  int          cas_latency;
  int          burst_length;
  logic        single_write;

  logic        bank_active  [4];
  logic [12:0] bank_row     [4];
  longint      last_activate [4];
  longint      last_precharge [4];
  longint      last_read_bank [4];
  longint      last_write_bank [4];
  longint      last_activate_any;
  longint      last_refresh;
  longint      last_mode;
  longint      last_cas;
  longint      last_read;

  // Track refresh
  logic        refresh_tracking;
  int          refresh_debt;
  int          refresh_timer;

  // Track bursts in flight
  logic        write_active;
  logic [1:0]  write_bank;
  logic [23:0] write_base;
  int          write_index;
  int          write_length;

  localparam int PIPE = 12;

  logic [31:0]     read_pipe_data [PIPE];
  logic [PIPE-1:0] read_pipe_valid;
  logic [3:0]  dqm_late [2];
  logic [31:0] drive_data;
  logic [3:0]  drive_enable;

  for (genvar b = 0; b < 4; b++) begin : g_drive
    assign dq[8*b +: 8] = drive_enable[b] ? drive_data[8*b +: 8] : 8'bz;
  end

  assign violations    = total;

  // Planted faults
  // A bench plants board and cell faults through these variables at any time.
  // A pin fault acts on what the device sees and on what it drives, so a
  // stuck or shorted line corrupts writes and reads alike. Each pair mask
  // holds the two lines of one short.
  logic [31:0] fault_dq_stuck0, fault_dq_stuck1, fault_dq_and, fault_dq_or;
  logic [3:0]  fault_dqm_stuck0, fault_dqm_stuck1;
  logic [12:0] fault_addr_stuck0, fault_addr_stuck1, fault_addr_and, fault_addr_or;
  logic [1:0]  fault_ba_stuck0, fault_ba_stuck1;
  logic        fault_cell;
  logic [23:0] fault_cell_addr;
  logic [4:0]  fault_cell_bit;
  logic        fault_cell_value;

  logic [1:0]  ba_in;
  logic [12:0] addr_in;
  logic [3:0]  dqm_in;
  logic [31:0] dq_in;

  function automatic void clear_faults();
    fault_dq_stuck0   = '0;
    fault_dq_stuck1   = '0;
    fault_dq_and      = '0;
    fault_dq_or       = '0;
    fault_dqm_stuck0  = '0;
    fault_dqm_stuck1  = '0;
    fault_addr_stuck0 = '0;
    fault_addr_stuck1 = '0;
    fault_addr_and    = '0;
    fault_addr_or     = '0;
    fault_ba_stuck0   = '0;
    fault_ba_stuck1   = '0;
    fault_cell        = 1'b0;
    fault_cell_addr   = '0;
    fault_cell_bit    = '0;
    fault_cell_value  = 1'b0;
  endfunction

  function automatic logic [31:0] wire_dq(input logic [31:0] value);
    logic [31:0] w;
    w = value;
    if (fault_dq_and != 0 && (value & fault_dq_and) != fault_dq_and) w = w & ~fault_dq_and;
    if (fault_dq_or != 0 && (value & fault_dq_or) != 0) w = w | fault_dq_or;
    return (w & ~fault_dq_stuck0) | fault_dq_stuck1;
  endfunction

  function automatic logic [12:0] wire_addr(input logic [12:0] value);
    logic [12:0] w;
    w = value;
    if (fault_addr_and != 0 && (value & fault_addr_and) != fault_addr_and) w = w & ~fault_addr_and;
    if (fault_addr_or != 0 && (value & fault_addr_or) != 0) w = w | fault_addr_or;
    return (w & ~fault_addr_stuck0) | fault_addr_stuck1;
  endfunction

  function automatic logic [31:0] cell_word(input logic [23:0] word_addr, input logic [31:0] value);
    logic [31:0] w;
    w = value;
    if (fault_cell && word_addr == fault_cell_addr) w[fault_cell_bit] = fault_cell_value;
    return w;
  endfunction

  function automatic string command_name(input logic [3:0] code);
    case (code)
      4'b0011: return "ACT";
      4'b0101: return "READ";
      4'b0100: return "WRITE";
      4'b0010: return "PRE";
      4'b0001: return "REF";
      4'b0000: return "MRS";
      4'b0110: return "BST";
      default: return "NOP";
    endcase
  endfunction

  task automatic flag(input violation_e kind, input string detail);
    kind_count[kind]++;
    total++;
    $display("%s: cycle %0d: %s violation: %s", NAME, cycle, kind_name(int'(kind)), detail);
  endtask

  task automatic require(input violation_e kind, input longint since, input int minimum,
                         input string what);
    if (cycle - since < longint'(minimum))
      flag(kind, $sformatf("%s after %0d cycles, needs %0d", what, cycle - since, minimum));
  endtask

  // Print the violation counts
  function automatic void report();
    $display("%s: %0d violations, %0d words written", NAME, total, memory.size());
    for (int k = 0; k < KINDS; k++)
      if (kind_count[k] != 0) $display("%s:   %s: %0d", NAME, kind_name(k), kind_count[k]);
  endfunction

  initial begin
    total = 0;
    epoch = 0;
    for (int k = 0; k < KINDS; k++) kind_count[k] = 0;
    cycle = 0;
    cke_high_since = -1;
    mode_set = 1'b0;
    init_seen_precharge = 1'b0;
    init_refreshes = 0;
    refresh_count = 0;
    mode_count = 0;
    cas_latency = 3;
    burst_length = 8;
    single_write = 1'b0;
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 1'b0;
      bank_row[b] = '0;
      last_activate[b] = NEVER;
      last_precharge[b] = NEVER;
      last_read_bank[b] = NEVER;
      last_write_bank[b] = NEVER;
    end
    last_activate_any = NEVER;
    last_refresh = NEVER;
    last_mode = NEVER;
    last_cas = NEVER;
    last_read = NEVER;
    refresh_tracking = 1'b0;
    refresh_debt = 0;
    refresh_timer = 0;
    write_active = 1'b0;
    read_pipe_valid = '0;
    drive_enable = '0;
    drive_data = '0;
    contents_lost = 1'b0;
    dqm_late[0] = '0;
    dqm_late[1] = '0;
    clear_faults();
  end

  // The device state is updated in place, one command after another, so the
  // process uses blocking assignments. Its outputs are sampled on the other
  // clock edge by the controller.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    logic [3:0] code;
    code = {cs_n, ras_n, cas_n, we_n};
    cycle++;

    // Pass the pins through the planted faults
    ba_in   = (ba & ~fault_ba_stuck0) | fault_ba_stuck1;
    addr_in = wire_addr(addr);
    dqm_in  = (dqm & ~fault_dqm_stuck0) | fault_dqm_stuck1;
    dq_in   = wire_dq(dq);

    // Advance refresh bookkeeping
    if (refresh_tracking) begin
      refresh_timer++;
      if (refresh_timer >= T_REFI) begin
        refresh_timer = 0;
        refresh_debt++;
        if (refresh_debt > REFRESH_SLACK) begin
          flag(V_TREFI, $sformatf("%0d refreshes overdue, contents scrambled", refresh_debt));
          memory.delete();
          epoch++;
          contents_lost = 1'b1;
          refresh_debt = 0;
        end
      end
    end

    if (cke !== 1'b1) begin
      cke_high_since = -1;
    end else begin
      if (cke_high_since < 0) cke_high_since = cycle;

      // Drive read data, masked by DQM from two edges before
      drive_enable = '0;
      if (read_pipe_valid[0]) begin
        drive_data = wire_dq(read_pipe_data[0]);
        drive_enable = ~dqm_late[1];
      end
      for (int i = 0; i < PIPE - 1; i++) read_pipe_data[i] = read_pipe_data[i+1];
      read_pipe_valid = read_pipe_valid >> 1;
      dqm_late[1] = dqm_late[0];
      dqm_late[0] = dqm_in;

      // Take write data
      if (write_active) begin
        store(burst_address(write_base, 3'(write_index)));
        write_index++;
        if (write_index == write_length) write_active = 1'b0;
      end

      if (!cs_n) begin
        if (VERBOSE && code != 4'b0111)
          $display("%s: cycle %0d: %s bank %0d addr %h", NAME, cycle, command_name(code), ba_in, addr_in);
        case (code)
          4'b0011: do_activate();
          4'b0101: do_column(1'b0);
          4'b0100: do_column(1'b1);
          4'b0010: do_precharge();
          4'b0001: do_refresh();
          4'b0000: do_mode();
          4'b0111: ;
          default: flag(V_UNSUPPORTED, $sformatf("command %s", command_name(code)));
        endcase
      end

      // Check that the host has let go of dq
      if (host_driving_in_read())
        flag(V_RELEASE, $sformatf("host drives dq %h on edge %0d after a read", host_oe,
                                  cycle - last_read));
    end
  end
  /* verilator lint_on BLKSEQ */

  // The host changes its enable on the other clock edge, so an enable seen
  // on a device edge was turned on at least half a period before it. The
  // device lets go of dq at most tHZ after edge CL + BL - 1 of the read.
  function automatic logic host_driving_in_read();
    longint since;
    longint released_ps;
    since = cycle - last_read;
    released_ps = longint'(cas_latency + burst_length - 1) * T_CK_PS + T_HZ_PS;
    return host_oe != 0 && since * T_CK_PS - T_CK_PS / 2 < released_ps;
  endfunction

  function automatic logic [23:0] burst_address(input logic [23:0] base, input logic [2:0] index);
    logic [2:0] mask;
    mask = 3'(burst_length - 1);
    return {base[23:3], (base[2:0] & ~mask) | ((base[2:0] + index[2:0]) & mask)};
  endfunction

  task automatic store(input logic [23:0] word_addr);
    logic [31:0] word;
    word = read_word(word_addr);
    for (int b = 0; b < 4; b++)
      if (!dqm_in[b]) word[8*b +: 8] = dq_in[8*b +: 8];
    memory[word_addr] = cell_word(word_addr, word);
  endtask

  task automatic check_power_up();
    if (cke_high_since < 0 || cycle - cke_high_since < longint'(T_POWER_UP))
      flag(V_POWER_UP, $sformatf("first command %0d cycles after clock enable", cycle - cke_high_since));
  endtask

  task automatic do_activate();
    int b;
    b = int'(ba_in);
    if (!mode_set) flag(V_NOT_READY, "activate");
    if (bank_active[b]) flag(V_ACTIVE_BANK, $sformatf("bank %0d", b));
    require(V_TRP, last_precharge[b], T_RP, $sformatf("activate bank %0d, precharge", b));
    require(V_TRC, last_activate[b], T_RC, $sformatf("activate bank %0d, activate", b));
    require(V_TRRD, last_activate_any, T_RRD, "activate, activate of another bank");
    require(V_TRFC, last_refresh, T_RFC, "activate, refresh");
    require(V_TMRD, last_mode, T_MRD, "activate, mode set");
    bank_active[b] = 1'b1;
    bank_row[b] = addr_in;
    last_activate[b] = cycle;
    last_activate_any = cycle;
  endtask

  task automatic do_column(input logic write);
    int b;
    logic [23:0] base;
    b = int'(ba_in);
    base = {ba_in, bank_row[b], addr_in[8:0]};
    if (!mode_set) flag(V_NOT_READY, write ? "write" : "read");
    if (!bank_active[b]) flag(V_IDLE_BANK, $sformatf("%s to bank %0d", write ? "write" : "read", b));
    if (addr_in[10]) flag(V_UNSUPPORTED, "auto precharge");
    require(V_TRCD, last_activate[b], T_RCD, $sformatf("column command bank %0d, activate", b));
    require(V_BURST_CUT, last_cas, burst_length, "column command, previous column command");
    if (write)
      require(V_TURNAROUND, last_read, cas_latency + burst_length + 1, "write, read");
    last_cas = cycle;
    if (write) begin
      last_write_bank[b] = cycle;
      write_active = 1'b1;
      write_bank = ba_in;
      write_base = base;
      write_index = 0;
      write_length = single_write ? 1 : burst_length;
      store(base);
      write_index = 1;
      if (write_index == write_length) write_active = 1'b0;
    end else begin
      last_read = cycle;
      last_read_bank[b] = cycle;
      write_active = 1'b0;
      for (int k = 0; k < burst_length; k++) begin
        read_pipe_data[cas_latency - 1 + k] = read_word(burst_address(base, 3'(k)));
        read_pipe_valid[cas_latency - 1 + k] = 1'b1;
      end
    end
  endtask

  task automatic close_bank(input int b);
    if (bank_active[b]) begin
      require(V_TRAS, last_activate[b], T_RAS, $sformatf("precharge bank %0d, activate", b));
      require(V_TWR, last_write_bank[b], burst_length - 1 + T_WR,
              $sformatf("precharge bank %0d, write", b));
      require(V_READ_CUT, last_read_bank[b], burst_length,
              $sformatf("precharge bank %0d, read", b));
      if (write_active && write_bank == 2'(b)) write_active = 1'b0;
      last_precharge[b] = cycle;
    end
    bank_active[b] = 1'b0;
  endtask

  task automatic do_precharge();
    if (!mode_set && !init_seen_precharge) check_power_up();
    if (addr_in[10]) begin
      for (int b = 0; b < 4; b++) close_bank(b);
      init_seen_precharge = 1'b1;
    end else begin
      close_bank(int'(ba_in));
    end
  endtask

  task automatic do_refresh();
    if (!mode_set && !init_seen_precharge) check_power_up();
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b]) flag(V_REFRESH_OPEN, $sformatf("bank %0d open", b));
      require(V_TRP, last_precharge[b], T_RP, $sformatf("refresh, precharge bank %0d", b));
    end
    require(V_TRFC, last_refresh, T_RFC, "refresh, refresh");
    require(V_TMRD, last_mode, T_MRD, "refresh, mode set");
    last_refresh = cycle;
    init_refreshes++;
    refresh_count++;
    if (refresh_debt > 0) refresh_debt--;
  endtask

  task automatic do_mode();
    if (!mode_set && !init_seen_precharge) check_power_up();
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b]) flag(V_MODE_OPEN, $sformatf("bank %0d open", b));
      require(V_TRP, last_precharge[b], T_RP, $sformatf("mode set, precharge bank %0d", b));
    end
    require(V_TRFC, last_refresh, T_RFC, "mode set, refresh");
    require(V_TMRD, last_mode, T_MRD, "mode set, mode set");
    if (!mode_set && init_refreshes < INIT_REFRESHES)
      flag(V_NOT_READY, $sformatf("mode set after %0d refreshes", init_refreshes));
    if (ba_in != 2'b00 || addr_in[12:10] != 3'b000 || addr_in[8:7] != 2'b00 || addr_in[3])
      flag(V_UNSUPPORTED, $sformatf("mode word %h", addr_in));
    case (addr_in[6:4])
      3'd2: cas_latency = 2;
      3'd3: cas_latency = 3;
      default: flag(V_UNSUPPORTED, $sformatf("CAS latency code %0d", addr_in[6:4]));
    endcase
    case (addr_in[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      default: flag(V_UNSUPPORTED, $sformatf("burst length code %0d", addr_in[2:0]));
    endcase
    single_write = addr_in[9];
    mode_set = 1'b1;
    mode_count++;
    last_mode = cycle;
    refresh_tracking = 1'b1;
    refresh_timer = 0;
    refresh_debt = 0;
  endtask

endmodule
