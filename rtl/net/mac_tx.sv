// Gigabit transmit MAC
module mac_tx (
  input  logic       clk,
  input  logic       rst,

  // frame bytes from the framer, destination MAC first
  input  logic       frame_valid,
  output logic       byte_ready,
  input  logic [7:0] byte_data,
  input  logic       byte_last,

  // GMII-style output
  output logic [7:0] txd,
  output logic       tx_en
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } state_e;

  state_e      state;
  logic [3:0]  count;
  logic [31:0] crc;

  // Reflected CRC-32, one byte per call, least significant bit first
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

  assign byte_ready = (state == DATA);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      crc   <= '1;
      txd   <= '0;
      tx_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          txd   <= 8'h00;
          tx_en <= 1'b0;
          crc   <= '1;
          count <= '0;
          if (frame_valid) begin
            tx_en <= 1'b1;
            txd   <= 8'h55;
            count <= 4'd1;
            state <= PREAMBLE;
          end
        end

        // rest of the preamble, then the SFD
        PREAMBLE: begin
          txd   <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count <= count + 4'd1;
          if (count == 4'd7)
            state <= DATA;
        end

        DATA: begin
          txd   <= byte_data;
          crc   <= crc32_byte(crc, byte_data);
          count <= '0;
          if (byte_last)
            state <= FCS;
        end

        // send the inverted remainder, low byte first
        FCS: begin
          txd   <= ~crc[7:0];
          crc   <= {8'h00, crc[31:8]};
          count <= count + 4'd1;
          if (count == 4'd3) begin
            count <= '0;
            state <= GAP;
          end
        end

        // interframe gap of 12 byte times
        GAP: begin
          txd   <= 8'h00;
          tx_en <= 1'b0;
          count <= count + 4'd1;
          if (count == 4'd11)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
