// Accumulator table with read-modify-write forwarding
module calib_accum #(
  parameter int ADDR_W = 12,
  parameter int WIDTH  = 32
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

  localparam int DEPTH = 1 << ADDR_W;

  (* syn_ramstyle = "block_ram" *) logic [WIDTH-1:0] table_ram [DEPTH];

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

  // pipeline: read, register, add, write
  logic              valid1, valid2, reading1, reading2;
  logic [ADDR_W-1:0] addr1, addr2;
  logic [WIDTH-1:0]  add1, add2;
  logic [WIDTH-1:0]  ram_word, ram_late;

  always_ff @(posedge clk) ram_word <= table_ram[issue_addr];
  always_ff @(posedge clk) ram_late <= ram_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid1   <= 1'b0;
      valid2   <= 1'b0;
      reading1 <= 1'b0;
      reading2 <= 1'b0;
      addr1    <= '0;
      addr2    <= '0;
      add1     <= '0;
      add2     <= '0;
    end else begin
      valid1   <= issue && !issue_read;
      reading1 <= issue && issue_read;
      addr1    <= issue_addr;
      add1     <= update_add;
      valid2   <= valid1 && !clearing;
      reading2 <= reading1;
      addr2    <= addr1;
      add2     <= add1;
    end
  end

  // Forward from the three updates ahead of this one. Their writes land at or
  // after the edge on which this entry was read, so the table holds an old count.
  // The source is chosen a cycle early to keep the compare out of the adder path.
  logic              written1, written2;
  logic [ADDR_W-1:0] written_addr1, written_addr2;
  logic [WIDTH-1:0]  written_value1, written_value2, written_value3;
  logic [1:0]        source;
  logic [WIDTH-1:0]  base;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                      source <= 2'd0;
    else if (valid2 && addr2 == addr1)            source <= 2'd1;
    else if (written1 && written_addr1 == addr1)  source <= 2'd2;
    else if (written2 && written_addr2 == addr1)  source <= 2'd3;
    else                                          source <= 2'd0;
  end

  always_comb begin
    case (source)
      2'd1:    base = written_value1;
      2'd2:    base = written_value2;
      2'd3:    base = written_value3;
      default: base = ram_late;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      written1       <= 1'b0;
      written2       <= 1'b0;
      written_addr1  <= '0;
      written_addr2  <= '0;
      written_value1 <= '0;
      written_value2 <= '0;
      written_value3 <= '0;
      read_ack       <= 1'b0;
      read_data      <= '0;
    end else begin
      written1       <= valid2;
      written_addr1  <= addr2;
      written_value1 <= base + add2;
      written2       <= written1 && !clearing;
      written_addr2  <= written_addr1;
      written_value2 <= written_value1;
      written_value3 <= written_value2;

      read_ack <= reading2;
      if (reading2) read_data <= base;
    end
  end

  // clear sweep and table write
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

  always_ff @(posedge clk) begin
    if (clearing)      table_ram[clear_addr] <= '0;
    else if (written1) table_ram[written_addr1] <= written_value1;
  end

endmodule
