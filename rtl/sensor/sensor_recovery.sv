// Sensor recovery sequencer
module sensor_recovery #(
  parameter int GOOD_WINDOWS = 8,
  parameter int STEP_CYCLES  = 16
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       window_done,
  input  logic       window_good,
  input  logic       monitor_enable,
  input  logic       sync_fault,
  input  logic       retrain,
  input  logic       hold,

  output logic       sensor_rst_req,
  output logic       eclk_stop,
  output logic       cdiv_rst,
  output logic       monitor_restart,
  output logic       clock_fault,
  output logic       released,
  output logic [2:0] seq_state
);

  typedef enum logic [2:0] {
    SEQ_HOLD    = 3'd0,
    SEQ_STOP    = 3'd1,
    SEQ_DIV_RST = 3'd2,
    SEQ_DIV_REL = 3'd3,
    SEQ_START   = 3'd4,
    SEQ_RUN     = 3'd5
  } seq_e;

  seq_e state;
  assign seq_state = state;

  logic [$clog2(GOOD_WINDOWS+1)-1:0] good_count;
  logic [$clog2(STEP_CYCLES)-1:0]    step;
  logic                              step_done;
  logic                              good;

  assign step_done = step == ($clog2(STEP_CYCLES))'(STEP_CYCLES - 1);
  assign good      = window_good || !monitor_enable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= SEQ_HOLD;
      good_count      <= '0;
      step            <= '0;
      sensor_rst_req  <= 1'b1;
      eclk_stop       <= 1'b0;
      cdiv_rst        <= 1'b0;
      monitor_restart <= 1'b1;
      clock_fault     <= 1'b0;
      released        <= 1'b0;
    end else begin
      monitor_restart <= 1'b0;
      clock_fault     <= 1'b0;
      released        <= 1'b0;
      step            <= step_done ? '0 : step + 1'b1;

      case (state)
        // hold the sensor domain until the clock has been good long enough
        SEQ_HOLD: begin
          sensor_rst_req <= 1'b1;
          if (window_done) begin
            if (!good || hold) good_count <= '0;
            else if (good_count != ($clog2(GOOD_WINDOWS+1))'(GOOD_WINDOWS)) good_count <= good_count + 1'b1;
          end
          if (good_count == ($clog2(GOOD_WINDOWS+1))'(GOOD_WINDOWS) && !hold) begin
            state     <= SEQ_STOP;
            step      <= '0;
            eclk_stop <= 1'b1;
          end
        end

        // restart the edge clock and the divider
        SEQ_STOP: if (step_done) begin
          state    <= SEQ_DIV_RST;
          cdiv_rst <= 1'b1;
        end

        SEQ_DIV_RST: if (step_done) begin
          state    <= SEQ_DIV_REL;
          cdiv_rst <= 1'b0;
        end

        SEQ_DIV_REL: if (step_done) begin
          state     <= SEQ_START;
          eclk_stop <= 1'b0;
        end

        SEQ_START: if (step_done) begin
          state           <= SEQ_RUN;
          sensor_rst_req  <= 1'b0;
          monitor_restart <= 1'b1;
          released        <= 1'b1;
        end

        // watch for a bad window or a sync fault
        SEQ_RUN: begin
          if ((window_done && !good) || sync_fault || retrain || hold) begin
            state           <= SEQ_HOLD;
            sensor_rst_req  <= 1'b1;
            good_count      <= '0;
            monitor_restart <= 1'b1;
            clock_fault     <= window_done && !good;
          end
        end

        default: state <= SEQ_HOLD;
      endcase
    end
  end

endmodule
