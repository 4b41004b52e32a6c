// Pulse record queue and amplitude divider
module det_record
  import pc_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // closed pulses
  input  logic                    push,
  input  logic [WELL_INDEX_W-1:0] push_well,
  input  logic [FRAME_W-1:0]      push_start,
  input  logic [11:0]             push_width,
  input  logic [1:0]              push_label,
  input  logic [15:0]             push_sum0,
  input  logic [15:0]             push_sum1,
  input  logic [15:0]             push_base0,
  input  logic [15:0]             push_base1,
  input  logic [3:0]              push_flags,
  output logic [$clog2(DEPTH):0]  count,

  // records
  output logic                    rec_valid,
  input  logic                    rec_ready,
  output logic [127:0]            rec_data,
  output logic                    busy
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int QUOT_W = 24;

  typedef struct packed {
    logic [WELL_INDEX_W-1:0] well;
    logic [FRAME_W-1:0]      start;
    logic [11:0]             width;
    logic [1:0]              label;
    logic [15:0]             sum0;
    logic [15:0]             sum1;
    logic [15:0]             base0;
    logic [15:0]             base1;
    logic [3:0]              flags;
  } pulse_t;

  typedef struct packed {
    logic [WELL_INDEX_W-1:0] well;
    logic [FRAME_W-1:0]      start;
    logic [11:0]             width;
    logic [1:0]              label;
    logic [15:0]             base0;
    logic [15:0]             base1;
    logic [3:0]              flags;
  } closing_t;

  // queue in distributed RAM
  pulse_t           queue [DEPTH];
  logic [PTR_W-1:0] write_ptr, read_ptr;
  logic             pop;

  always_ff @(posedge clk)
    if (push)
      queue[write_ptr] <= '{push_well, push_start, push_width, push_label,
                            push_sum0, push_sum1, push_base0, push_base1, push_flags};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end

  // restoring division of both channels, two quotient bits per cycle
  typedef enum logic [1:0] {IDLE, DIVIDE, FINISH} phase_e;

  phase_e             phase;
  pulse_t             head;
  closing_t           pulse;
  logic [3:0]         step_count;
  logic [QUOT_W-1:0]  quot0, quot1;
  logic [11:0]        rem0, rem1;

  function automatic logic [13:0] divide_step(input logic [11:0] rem, input logic [1:0] bits,
                                              input logic [11:0] divisor);
    logic [12:0] trial;
    logic [11:0] partial;
    logic        high, low;
    trial = {rem, bits[1]};
    high = trial >= {1'b0, divisor};
    partial = high ? 12'(trial - {1'b0, divisor}) : trial[11:0];
    trial = {partial, bits[0]};
    low = trial >= {1'b0, divisor};
    partial = low ? 12'(trial - {1'b0, divisor}) : trial[11:0];
    return {high, low, partial};
  endfunction

  assign head = queue[read_ptr];
  assign pop = phase == IDLE && count != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= IDLE;
      step_count <= '0;
    end else begin
      case (phase)
        IDLE:
          if (pop) begin
            phase <= DIVIDE;
            step_count <= 4'(QUOT_W / 2 - 1);
          end
        DIVIDE:
          if (step_count == '0)
            phase <= FINISH;
          else
            step_count <= step_count - 4'd1;
        FINISH:
          if (!rec_valid || rec_ready)
            phase <= IDLE;
        default:
          phase <= IDLE;
      endcase
    end

  logic [13:0] step0, step1;

  assign step0 = divide_step(rem0, quot0[QUOT_W-1 -: 2], pulse.width);
  assign step1 = divide_step(rem1, quot1[QUOT_W-1 -: 2], pulse.width);

  always_ff @(posedge clk)
    case (phase)
      IDLE: begin
        pulse <= '{head.well, head.start, head.width, head.label,
                   head.base0, head.base1, head.flags};
        quot0 <= {head.sum0, 8'd0};
        quot1 <= {head.sum1, 8'd0};
        rem0 <= '0;
        rem1 <= '0;
      end
      DIVIDE: begin
        quot0 <= {quot0[QUOT_W-3:0], step0[13:12]};
        quot1 <= {quot1[QUOT_W-3:0], step1[13:12]};
        rem0 <= step0[11:0];
        rem1 <= step1[11:0];
      end
      default: ;
    endcase

  // mean amplitude against the baseline at closing
  function automatic logic [15:0] amplitude(input logic [QUOT_W-1:0] quot, input logic [15:0] base);
    logic signed [QUOT_W:0] diff;
    diff = $signed({1'b0, quot}) - $signed((QUOT_W+1)'({1'b0, base}));
    if (diff > 25'sd32767)
      return 16'h7fff;
    if (diff < -25'sd32768)
      return 16'h8000;
    return diff[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rec_valid <= 1'b0;
    else if (phase == FINISH && (!rec_valid || rec_ready))
      rec_valid <= 1'b1;
    else if (rec_ready)
      rec_valid <= 1'b0;

  always_ff @(posedge clk)
    if (phase == FINISH && (!rec_valid || rec_ready))
      rec_data <= pack_record(pulse.well, pulse.start, pulse.width, pulse.label,
                              amplitude(quot0, pulse.base0), amplitude(quot1, pulse.base1),
                              pulse.flags);

  assign busy = count != '0 || phase != IDLE || rec_valid;

endmodule
