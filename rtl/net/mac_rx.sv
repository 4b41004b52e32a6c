// Gigabit receive MAC
module mac_rx (
  input  logic        clk,
  input  logic        rst,

  // GMII-style input from the pins
  input  logic [7:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,

  input  logic [47:0] own_mac,
  input  logic        own_mac_valid,

  // crossing words: {control, end, first, byte or end flags}
  output logic        word_valid,
  input  logic        word_ready,
  output logic [10:0] word,

  output logic [3:0]  inband_status,
  output logic        clock_toggle,
  output logic        ctl_toggle,
  output logic        data_toggle
);

  localparam int          STAGES      = 16;
  localparam int          MIN_FRAME   = 64;
  localparam int          MAX_FRAME   = 1522;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // End flags, in the byte of an end word
  localparam int END_FCS       = 0;
  localparam int END_RUNT      = 1;
  localparam int END_OVERSIZE  = 2;
  localparam int END_FRAMING   = 3;
  localparam int END_ACCEPTED  = 4;
  localparam int END_DROPPED   = 5;
  localparam int END_CONTROL   = 6;

  typedef struct packed {
    logic       valid;
    logic       ends;
    logic       first;
    logic       accept;
    logic       control;
    logic [7:0] data;
  } entry_t;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    FRAME,
    DISCARD,
    SKIP
  } state_e;

  state_e      state;
  logic [10:0] count;
  logic [31:0] crc;
  logic        line_error;
  logic [47:0] mac_shift;
  logic        to_own, to_broadcast, to_pause;
  logic        pause_type;
  logic        frame_accept, frame_control;

  entry_t      stage [STAGES];
  entry_t      shifted [STAGES];
  entry_t      incoming;

  function automatic logic [31:0] crc32_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] next;
    next = value;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i])
        next = (next >> 1) ^ 32'hEDB88320;
      else
        next = next >> 1;
    end
    return next;
  endfunction

  // Byte k of 01-80-C2-00-00-01
  function automatic logic [7:0] pause_mac_byte(input logic [2:0] index);
    case (index)
      3'd0:    return 8'h01;
      3'd1:    return 8'h80;
      3'd2:    return 8'hC2;
      3'd5:    return 8'h01;
      default: return 8'h00;
    endcase
  endfunction

  // Bytes 12 to 15: EtherType 0x8808, opcode 0x0001
  function automatic logic [7:0] pause_type_byte(input logic [1:0] index);
    case (index)
      2'd0:    return 8'h88;
      2'd1:    return 8'h08;
      2'd2:    return 8'h00;
      default: return 8'h01;
    endcase
  endfunction

  // Frame events of this cycle
  logic byte_in, frame_end, cut, framing_end;
  logic decide_now;
  logic decide_accept, decide_control;
  logic [3:0] tag_position;
  logic crc_good, runt;

  assign byte_in     = state == FRAME && rx_dv && count != 11'(MAX_FRAME);
  assign cut         = state == FRAME && rx_dv && count == 11'(MAX_FRAME);
  assign frame_end   = state == FRAME && !rx_dv;
  assign framing_end = (state == PREAMBLE || state == DISCARD) && !rx_dv;
  assign crc_good    = crc == CRC_RESIDUE && !line_error;
  assign runt        = count < 11'(MIN_FRAME);

  // Decide a frame's fate when its sixteenth byte arrives, or at its end if
  // it is shorter. The decision is written into the entry of its first byte.
  always_comb begin
    decide_now     = 1'b0;
    decide_control = 1'b0;
    decide_accept  = 1'b0;
    tag_position   = 4'd15;
    if (byte_in && count == 11'd15) begin
      decide_now     = 1'b1;
      decide_control = pause_type && rxd == 8'h01;
      decide_accept  = decide_control ? (to_own || to_pause) : (to_own || to_broadcast || to_pause);
    end else if (frame_end && count < 11'(STAGES)) begin
      decide_now     = count != '0;
      decide_accept  = count >= 11'd6 && (to_own || to_broadcast || to_pause);
      tag_position   = count[3:0];
    end
  end

  // Build the entry that enters the delay line
  always_comb begin
    incoming = '0;
    if (byte_in) begin
      incoming.valid = 1'b1;
      incoming.first = count == '0;
      incoming.data  = rxd;
    end else if (frame_end) begin
      incoming.valid                 = 1'b1;
      incoming.ends                  = 1'b1;
      incoming.data[END_FCS]         = !crc_good;
      incoming.data[END_RUNT]        = runt && count != '0;
      incoming.data[END_FRAMING]     = count == '0;
      incoming.data[END_ACCEPTED]    = count < 11'(STAGES) ? decide_accept : frame_accept;
      incoming.data[END_CONTROL]     = count < 11'(STAGES) ? 1'b0 : frame_control;
    end else if (cut) begin
      incoming.valid                 = 1'b1;
      incoming.ends                  = 1'b1;
      incoming.data[END_OVERSIZE]    = 1'b1;
      incoming.data[END_ACCEPTED]    = frame_accept;
      incoming.data[END_CONTROL]     = frame_control;
    end else if (framing_end) begin
      incoming.valid                 = 1'b1;
      incoming.ends                  = 1'b1;
      incoming.data[END_FRAMING]     = 1'b1;
    end
  end

  // Shift the delay line. At a frame's end its last four bytes are the
  // FCS, so they are dropped on the way.
  always_comb begin
    shifted[0] = incoming;
    for (int i = 1; i < STAGES; i++) shifted[i] = stage[i - 1];
    if (frame_end) begin
      for (int i = 0; i < 4; i++)
        if (11'(i) < count) shifted[i + 1].valid = 1'b0;
    end
    if (decide_now) begin
      shifted[tag_position].accept  = decide_accept;
      shifted[tag_position].control = decide_control;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) stage[i] <= '0;
    end else begin
      for (int i = 0; i < STAGES; i++) stage[i] <= shifted[i];
    end
  end

  // Frame state, CRC and address filter
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      count         <= '0;
      crc           <= '1;
      line_error    <= 1'b0;
      mac_shift     <= '0;
      to_own        <= 1'b0;
      to_broadcast  <= 1'b0;
      to_pause      <= 1'b0;
      pause_type    <= 1'b0;
      frame_accept  <= 1'b0;
      frame_control <= 1'b0;
      inband_status <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (rx_dv) begin
            if (rxd == 8'h55)      state <= PREAMBLE;
            else if (rxd == 8'hD5) state <= FRAME;
            else                   state <= DISCARD;
          end else if (!rx_er) begin
            inband_status <= rxd[3:0];
          end
        end

        PREAMBLE: begin
          if (!rx_dv)             state <= IDLE;
          else if (rxd == 8'hD5)  state <= FRAME;
          else if (rxd != 8'h55)  state <= DISCARD;
        end

        FRAME: begin
          if (!rx_dv)   state <= IDLE;
          else if (cut) state <= SKIP;
        end

        DISCARD, SKIP: if (!rx_dv) state <= IDLE;

        default: state <= IDLE;
      endcase

      // start each frame at its SFD
      if (state != FRAME) begin
        count        <= '0;
        crc          <= '1;
        line_error   <= 1'b0;
        mac_shift    <= own_mac;
        to_own       <= own_mac_valid;
        to_broadcast <= 1'b1;
        to_pause     <= 1'b1;
        pause_type   <= 1'b1;
      end

      if (byte_in) begin
        count      <= count + 11'd1;
        crc        <= crc32_byte(crc, rxd);
        line_error <= line_error || rx_er;
        if (count < 11'd6) begin
          mac_shift    <= {mac_shift[39:0], 8'h00};
          to_own       <= to_own && rxd == mac_shift[47:40];
          to_broadcast <= to_broadcast && rxd == 8'hFF;
          to_pause     <= to_pause && rxd == pause_mac_byte(count[2:0]);
        end
        if (count >= 11'd12 && count < 11'd16)
          pause_type <= pause_type && rxd == pause_type_byte(count[1:0]);
      end

      if (decide_now && byte_in) begin
        frame_accept  <= decide_accept;
        frame_control <= decide_control;
      end
    end
  end

  // Crossing writer. The bytes of a frame go out only if its first byte was
  // accepted and every byte since was taken. A refused word is counted in
  // the next end word that gets through.
  entry_t head;
  logic   writing, dropped;

  assign head       = stage[STAGES - 1];
  assign word_valid = head.valid && (head.ends || (head.first ? head.accept : writing));

  always_comb begin
    word = {head.control, head.ends, head.first, head.data};
    if (head.ends) word[END_DROPPED] = dropped;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      writing <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (head.valid && head.ends)
        writing <= 1'b0;
      else if (head.valid && head.first)
        writing <= head.accept && word_ready;
      else if (head.valid && !word_ready)
        writing <= 1'b0;

      if (word_valid && !word_ready)
        dropped <= 1'b1;
      else if (word_valid && head.ends)
        dropped <= 1'b0;
    end
  end

  // Activity of the receive pins, as toggles that a slow clock can sample.
  // Each toggles at most once in 16 cycles.
  logic [3:0] tick;
  logic       ctl_seen, data_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tick         <= '0;
      ctl_seen     <= 1'b0;
      data_seen    <= 1'b0;
      clock_toggle <= 1'b0;
      ctl_toggle   <= 1'b0;
      data_toggle  <= 1'b0;
    end else begin
      tick      <= tick + 4'd1;
      ctl_seen  <= ctl_seen || rx_dv || rx_er;
      data_seen <= data_seen || rxd != '0;
      if (&tick) begin
        clock_toggle <= !clock_toggle;
        ctl_toggle   <= ctl_toggle ^ ctl_seen;
        data_toggle  <= data_toggle ^ data_seen;
        ctl_seen     <= 1'b0;
        data_seen    <= 1'b0;
      end
    end
  end

endmodule
