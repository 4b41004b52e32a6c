// Sensor clock monitor
module clock_monitor #(
  parameter int WINDOW    = 4096,
  parameter int COUNT_MIN = 365,
  parameter int COUNT_MAX = 403
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sclk_div,
  input  logic        restart,
  output logic        window_done,
  output logic        window_good,
  output logic [15:0] window_count
);

  // synchronize the divided sensor clock
  (* async_reg = "true" *) logic [1:0] div_sync;
  logic div_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      div_sync <= '0;
      div_last <= 1'b0;
    end else begin
      div_sync <= {div_sync[0], sclk_div};
      div_last <= div_sync[1];
    end
  end

  // count rising edges in each window
  logic [$clog2(WINDOW)-1:0] timer;
  logic [15:0]               edges;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      timer        <= '0;
      edges        <= '0;
      window_done  <= 1'b0;
      window_good  <= 1'b0;
      window_count <= '0;
    end else begin
      window_done <= 1'b0;
      if (restart) begin
        timer <= '0;
        edges <= '0;
      end else if (timer == ($clog2(WINDOW))'(WINDOW - 1)) begin
        timer        <= '0;
        edges        <= '0;
        window_done  <= 1'b1;
        window_good  <= edges >= 16'(COUNT_MIN) && edges <= 16'(COUNT_MAX);
        window_count <= edges;
      end else begin
        timer <= timer + 1'b1;
        if (div_sync[1] && !div_last) edges <= edges + 16'd1;
      end
    end
  end

endmodule
