// Block RAM table with registered read
//
// Read data appear 2 cycles after the address up to 512 words, 3 cycles up to
// 4,096 words and 5 cycles above. A write lands on the edge after the one on
// which it is presented.
module ebr_table #(
  parameter int ADDR_W = 12,
  parameter int WIDTH  = 32,
  localparam int BANKS   = (ADDR_W > 9) ? 1 << (ADDR_W - 9) : 1,
  localparam int SLICES  = (WIDTH + 35) / 36
) (
  input  logic              clk,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [WIDTH-1:0]  write_data,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [WIDTH-1:0]  read_data
);

  localparam int BANK_W = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [BANKS-1:0][SLICES*36-1:0] bank_data;
  logic [SLICES*36-1:0]            padded_write;
  logic [8:0]                      write_word, read_word;

  assign read_word = 9'(read_addr);

  // Register the write port, because the banks of a large table spread over the
  // die and the bank decode alone does not reach them in one cycle.
  logic [BANKS-1:0] bank_write;

  always_ff @(posedge clk) begin
    padded_write <= (SLICES*36)'(write_data);
    write_word   <= 9'(write_addr);
    for (int b = 0; b < BANKS; b++)
      bank_write[b] <= write_enable && (BANKS == 1 || int'(write_addr) >> 9 == b);
  end

  // banks of 512 words, slices of 36 bits
  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      ebr_sdp ram (
        .clk          (clk),
        .write_enable (bank_write[b]),
        .write_addr   (write_word),
        .write_data   (padded_write[s*36 +: 36]),
        .read_addr    (read_word),
        .read_data    (bank_data[b][s*36 +: 36])
      );
    end
  end

  // select the bank, in two steps above eight banks
  if (BANKS == 1) begin : g_direct
    assign read_data = WIDTH'(bank_data[0]);

  end else if (BANKS <= 8) begin : g_one_step
    logic [1:0][BANK_W-1:0] bank_delay;
    always_ff @(posedge clk) begin
      bank_delay <= {bank_delay[0], read_addr[ADDR_W-1:9]};
      read_data  <= WIDTH'(bank_data[bank_delay[1]]);
    end

  end else begin : g_three_steps
    // Pairs, then fours, then the rest, each registered, because the banks of
    // a large table spread over the die and a wider first step needs a long
    // route between its two LUT levels.
    localparam int PAIRS = BANKS / 2;
    localparam int QUADS = BANKS / 8;
    logic [3:0][BANK_W-1:0]          bank_delay;
    logic [PAIRS-1:0][SLICES*36-1:0] pair_data;
    logic [QUADS-1:0][SLICES*36-1:0] quad_data;
    always_ff @(posedge clk) begin
      bank_delay <= {bank_delay[2:0], read_addr[ADDR_W-1:9]};
      for (int p = 0; p < PAIRS; p++) pair_data[p] <= bank_data[p * 2 + int'(bank_delay[1][0])];
      for (int q = 0; q < QUADS; q++) quad_data[q] <= pair_data[q * 4 + int'(bank_delay[2][2:1])];
      read_data <= WIDTH'(quad_data[bank_delay[3][BANK_W-1:3]]);
    end
  end

endmodule
