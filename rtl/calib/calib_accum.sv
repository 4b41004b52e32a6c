// Accumulator table with read-modify-write forwarding
module calib_accum #(
  parameter int ADDR_W = 12,
  parameter int WIDTH  = 32,
  parameter bit FORWARD = 1'b1
) (
  input  logic              clk,
  input  logic              rst,

  // updates, one per cycle
  input  logic              update_valid,
  input  logic [ADDR_W-1:0] update_addr,
  input  logic [WIDTH-1:0]  update_add,

  // clear every entry
  input  logic              clear,
  output logic              clearing,

  // reads, taken in a cycle without an update
  input  logic              read_req,
  input  logic [ADDR_W-1:0] read_addr,
  output logic              read_busy,
  output logic              read_ack,
  output logic [WIDTH-1:0]  read_data
);

  localparam int DEPTH   = 1 << ADDR_W;
  localparam int LATENCY = (ADDR_W <= 9) ? 3 : (ADDR_W <= 12) ? 4 : 6;
  localparam int AHEAD   = LATENCY + 2;

  // issue an update, or a waiting read when no update comes
  logic              read_waiting;
  logic [ADDR_W-1:0] read_held;
  logic              issue;
  logic              issue_read;
  logic [ADDR_W-1:0] issue_addr;

  assign issue      = (update_valid || read_waiting) && !clearing;
  assign issue_read = read_waiting && !update_valid;
  assign issue_addr = update_valid ? update_addr : read_held;
  assign read_busy  = read_waiting;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_waiting <= 1'b0;
      read_held    <= '0;
    end else begin
      if (read_req) begin
        read_waiting <= 1'b1;
        read_held    <= read_addr;
      end else if (issue && issue_read) begin
        read_waiting <= 1'b0;
      end
    end
  end

  // Register the issue, because the table banks are spread over the die.
  logic              issued, issued_read;
  logic [ADDR_W-1:0] issued_addr;
  logic [WIDTH-1:0]  issued_add;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issued      <= 1'b0;
      issued_read <= 1'b0;
      issued_addr <= '0;
      issued_add  <= '0;
    end else begin
      issued      <= issue;
      issued_read <= issue && issue_read;
      issued_addr <= issue_addr;
      issued_add  <= update_add;
    end
  end

  // carry each entry along the table read
  logic [LATENCY:1]             stage_update, stage_read;
  logic [LATENCY:1][ADDR_W-1:0] stage_addr;
  logic [LATENCY:1][WIDTH-1:0]  stage_add;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_update <= '0;
      stage_read   <= '0;
      stage_addr   <= '0;
      stage_add    <= '0;
    end else begin
      stage_update[1] <= issued && !issued_read && !clearing;
      stage_read[1]   <= issued_read;
      stage_addr[1]   <= issued_addr;
      stage_add[1]    <= issued_add;
      for (int s = 2; s <= LATENCY; s++) begin
        stage_update[s] <= stage_update[s-1] && !clearing;
        stage_read[s]   <= stage_read[s-1];
        stage_addr[s]   <= stage_addr[s-1];
        stage_add[s]    <= stage_add[s-1];
      end
    end
  end

  // Forward from the updates ahead of this one whose writes land at or after the
  // edge on which this entry was read, because the table still holds an old count
  // for them. The source is chosen a cycle early to keep the compares out of the
  // adder path.
  logic [AHEAD:1]             written;
  logic [AHEAD:1][ADDR_W-1:0] written_addr;
  logic [AHEAD:1][WIDTH-1:0]  written_value;
  logic [WIDTH-1:0]           table_data;
  logic [WIDTH-1:0]           base;
  logic [WIDTH-1:0]           base_other;
  logic                       from_last;

  // Compare addresses two cycles before the add. Entry k of the match vector is
  // the update that will be k places ahead of this one when it adds.
  //
  // Every address register shifts on every cycle, so the equality of two of
  // them is known a cycle early from their predecessors. Each compare is
  // formed then, in two halves, and the match takes only the halves and the
  // valid flag; this keeps the spread table's address registers two LUTs from
  // a flop. Entry k compares stage_addr[LATENCY-2] with: k = 1,
  // stage_addr[LATENCY-1]; k = 2, stage_addr[LATENCY]; k >= 3,
  // written_addr[k-2]. One cycle earlier these are the registers one place
  // back, and stage_addr[0] stands for issued_addr.
  localparam int LOW_W = ADDR_W / 2;

  logic [LATENCY:0][ADDR_W-1:0] addr_line;
  logic [AHEAD:1][ADDR_W-1:0]   ahead_addr;
  logic [AHEAD:1]               same_low, same_high;

  always_comb begin
    addr_line[0] = issued_addr;
    for (int s = 1; s <= LATENCY; s++) addr_line[s] = stage_addr[s];
    ahead_addr[1] = addr_line[LATENCY-2];
    ahead_addr[2] = addr_line[LATENCY-1];
    ahead_addr[3] = addr_line[LATENCY];
    for (int k = 4; k <= AHEAD; k++) ahead_addr[k] = written_addr[k-3];
  end

  // All address registers reset to 0, so every pair starts equal
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      same_low  <= '1;
      same_high <= '1;
    end else begin
      for (int k = 1; k <= AHEAD; k++) begin
        same_low[k]  <= addr_line[LATENCY-3][LOW_W-1:0] == ahead_addr[k][LOW_W-1:0];
        same_high[k] <= addr_line[LATENCY-3][ADDR_W-1:LOW_W] == ahead_addr[k][ADDR_W-1:LOW_W];
      end
    end
  end

  logic [AHEAD:1] match;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      match <= '0;
    end else if (FORWARD) begin
      match[1] <= stage_update[LATENCY-1] && same_low[1] && same_high[1];
      match[2] <= stage_update[LATENCY] && same_low[2] && same_high[2];
      for (int k = 3; k <= AHEAD; k++)
        match[k] <= written[k-2] && same_low[k] && same_high[k];
    end
  end

`ifndef SYNTHESIS
  // The early halves equal the compares of the registers that they stand for
  logic [AHEAD:1][ADDR_W-1:0] compared;

  always_comb begin
    compared[1] = stage_addr[LATENCY-1];
    compared[2] = stage_addr[LATENCY];
    for (int k = 3; k <= AHEAD; k++) compared[k] = written_addr[k-2];
  end

  always_ff @(posedge clk or posedge rst)
    if (!rst)
      for (int k = 1; k <= AHEAD; k++)
        if ((same_low[k] && same_high[k]) != (stage_addr[LATENCY-2] == compared[k]))
          $error("calib_accum: early address compare %0d disagrees", k);
`endif

  // Select every source but the last update one cycle before the add, so that
  // only a 2:1 choice sits in the one-cycle loop through the adder.
  logic [WIDTH-1:0] choice;

  always_comb begin
    choice = table_data;
    for (int k = AHEAD; k >= 2; k--)
      if (match[k]) choice = written_value[k-1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      base_other <= '0;
      from_last  <= 1'b0;
    end else begin
      base_other <= choice;
      from_last  <= match[1];
    end
  end

  assign base = from_last ? written_value[1] : base_other;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      written       <= '0;
      written_addr  <= '0;
      written_value <= '0;
      read_ack      <= 1'b0;
      read_data     <= '0;
    end else begin
      written[1]       <= stage_update[LATENCY] && !clearing;
      written_addr[1]  <= stage_addr[LATENCY];
      written_value[1] <= base + stage_add[LATENCY];
      for (int k = 2; k <= AHEAD; k++) begin
        written[k]       <= written[k-1] && !clearing;
        written_addr[k]  <= written_addr[k-1];
        written_value[k] <= written_value[k-1];
      end

      read_ack <= stage_read[LATENCY];
      read_data <= stage_read[LATENCY] ? base : '0;
    end
  end

  // clear sweep
  logic [ADDR_W-1:0] clear_addr;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing   <= 1'b0;
      clear_addr <= '0;
    end else if (clear && !clearing) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == ADDR_W'(DEPTH - 1)) clearing <= 1'b0;
    end
  end

  // table
  ebr_table #(.ADDR_W(ADDR_W), .WIDTH(WIDTH)) storage (
    .clk          (clk),
    .write_enable (clearing || written[1]),
    .write_addr   (clearing ? clear_addr : written_addr[1]),
    .write_data   (clearing ? '0 : written_value[1]),
    .read_addr    (issued_addr),
    .read_data    (table_data)
  );

endmodule
