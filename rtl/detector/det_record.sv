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

  // restoring division of both channels, one quotient bit per cycle
  typedef enum logic [1:0] {IDLE, DIVIDE, FINISH} phase_e;

  phase_e             phase;
  pulse_t             head;
  closing_t           pulse;
  logic [4:0]         bit_count;
  logic [QUOT_W-1:0]  quot0, quot1;
  logic [11:0]        rem0, rem1;
  logic [12:0]        trial0, trial1;

  assign head = queue[read_ptr];
  assign pop = phase == IDLE && count != '0;
  assign trial0 = {rem0, quot0[QUOT_W-1]};
  assign trial1 = {rem1, quot1[QUOT_W-1]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= IDLE;
      bit_count <= '0;
    end else begin
      case (phase)
        IDLE:
          if (pop) begin
            phase <= DIVIDE;
            bit_count <= 5'(QUOT_W - 1);
          end
        DIVIDE:
          if (bit_count == '0)
            phase <= FINISH;
          else
            bit_count <= bit_count - 5'd1;
        FINISH:
          if (!rec_valid || rec_ready)
            phase <= IDLE;
        default:
          phase <= IDLE;
      endcase
    end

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
        if (trial0 >= {1'b0, pulse.width}) begin
          rem0 <= 12'(trial0 - {1'b0, pulse.width});
          quot0 <= {quot0[QUOT_W-2:0], 1'b1};
        end else begin
          rem0 <= trial0[11:0];
          quot0 <= {quot0[QUOT_W-2:0], 1'b0};
        end
        if (trial1 >= {1'b0, pulse.width}) begin
          rem1 <= 12'(trial1 - {1'b0, pulse.width});
          quot1 <= {quot1[QUOT_W-2:0], 1'b1};
        end else begin
          rem1 <= trial1[11:0];
          quot1 <= {quot1[QUOT_W-2:0], 1'b0};
        end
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
