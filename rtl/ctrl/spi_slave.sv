// Microcontroller SPI register port
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,

  output logic        req,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err,
  input  logic        unmapped
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  // Bit positions in a transaction
  localparam logic [6:0] LAST_CMD   = 7'd7;
  localparam logic [6:0] LAST_ADDR  = 7'd23;
  localparam logic [6:0] FIRST_DATA = 7'd32;
  localparam logic [6:0] LAST_WDATA = 7'd55;
  localparam logic [6:0] FIRST_STAT = 7'd64;
  localparam logic [6:0] LAST_STAT  = 7'd71;

  logic sck_s, cs_n_s, mosi_s, sck_prev;

  sync_bit #(.WIDTH(3), .INIT(1'b1)) pin_sync (
    .clk(clk), .d({sck, cs_n, mosi}), .q({sck_s, cs_n_s, mosi_s}));

  logic        rise;
  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic [7:0]  command;
  logic        busy;
  logic [31:0] answer;
  logic [7:0]  status;
  logic [31:0] word_in;

  assign rise    = sck_s && !sck_prev && !cs_n_s;
  assign word_in = {shift_in[30:0], mosi_s};

  // Pick the bit to drive after rising edge number n
  function automatic logic out_bit(input logic [6:0] n);
    logic [4:0] data_index;
    logic [2:0] status_index;
    data_index   = 5'(FIRST_STAT - 7'd1 - n);
    status_index = 3'(LAST_STAT - n);
    if (command == CMD_READ && n >= FIRST_DATA && n < FIRST_STAT)
      return answer[data_index];
    if (n >= FIRST_STAT && n <= LAST_STAT)
      return status[status_index];
    return 1'b0;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_prev  <= 1'b0;
      bit_count <= '0;
      shift_in  <= '0;
      command   <= '0;
      req       <= 1'b0;
      we        <= 1'b0;
      addr      <= '0;
      wdata     <= '0;
      busy      <= 1'b0;
      answer    <= '0;
      status    <= '0;
      miso      <= 1'b0;
    end else begin
      sck_prev <= sck_s;
      req      <= 1'b0;

      // Collect the answer of the access in flight
      if (ack) begin
        busy   <= 1'b0;
        answer <= rdata;
        status <= {6'd0, unmapped, err};
      end

      if (cs_n_s) begin
        bit_count <= '0;
        miso      <= 1'b0;
      end else if (rise) begin
        shift_in <= word_in[30:0];
        if (bit_count != 7'h7F) bit_count <= bit_count + 1'b1;

        if (bit_count == LAST_CMD) command <= word_in[7:0];
        if (bit_count == LAST_ADDR) addr <= word_in[15:0];

        // Start the access as soon as the transaction carries all it needs
        if ((bit_count == LAST_ADDR && command == CMD_READ) ||
            (bit_count == LAST_WDATA && command == CMD_WRITE)) begin
          if (busy) begin
            status <= 8'h81;
                answer <= '0;
          end else begin
            req    <= 1'b1;
            busy   <= 1'b1;
            we     <= command == CMD_WRITE;
            wdata  <= word_in;
            status <= 8'h80;
          end
          if (bit_count == LAST_ADDR) addr <= word_in[15:0];
        end

        miso <= out_bit(bit_count + 1'b1);
      end
    end
  end

endmodule
