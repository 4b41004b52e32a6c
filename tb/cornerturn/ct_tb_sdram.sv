// Ideal SDRAM controller port
module ct_tb_sdram (
  input  logic        clk,
  input  logic        rst,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [23:0] cmd_addr,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        init_done,
  input  logic        hold,
  input  int          ready_percent
);

  typedef struct {
    bit          write;
    int unsigned addr;
  } request_t;

  typedef struct {
    int unsigned due;
    logic [31:0] word;
  } read_word_t;

  logic [31:0] memory [int unsigned];
  request_t    requests [$];
  logic [31:0] write_words [$];
  read_word_t  read_words [$];
  int          words_owed;
  int          init_count;
  int unsigned now;
  int unsigned last_due;

  // Draw the handshakes for the coming cycle
  always_ff @(negedge clk) begin
    cmd_ready <= !rst && init_done && !hold && requests.size() < 4
              && $urandom_range(99) < 32'(ready_percent);
    wr_ready  <= !rst && words_owed > 0 && $urandom_range(3) != 0;
  end

  always_ff @(posedge clk) begin
    now <= now + 1;
    if (rst) begin
      requests.delete();
      write_words.delete();
      read_words.delete();
      words_owed <= 0;
      init_count <= 0;
      init_done  <= 1'b0;
      rd_valid   <= 1'b0;
    end else begin
      if (init_count < 20)
        init_count <= init_count + 1;
      else
        init_done <= 1'b1;

      // Take a request and its write words
      if (cmd_valid && cmd_ready) begin
        if (cmd_addr[2:0] != 3'd0)
          ct_tb_pkg::check(1'b0, $sformatf("burst address %h not aligned", cmd_addr));
        requests.push_back('{cmd_write, 32'(cmd_addr)});
        if (cmd_write)
          words_owed <= words_owed + 8 - int'(wr_ready);
        else if (wr_ready)
          words_owed <= words_owed - 1;
      end else if (wr_ready) begin
        words_owed <= words_owed - 1;
      end
      if (wr_ready)
        write_words.push_back(wr_data);

      // Carry out requests strictly in order
      if (requests.size() != 0) begin
        if (requests[0].write && write_words.size() >= 8) begin
          for (int i = 0; i < 8; i++)
            memory[requests[0].addr + 32'(i)] = write_words.pop_front();
          void'(requests.pop_front());
        end else if (!requests[0].write) begin
          last_due = (now + 6 + $urandom_range(4) > last_due + 8)
                   ? now + 6 + $urandom_range(4) : last_due + 8;
          for (int i = 0; i < 8; i++)
            read_words.push_back('{last_due + 32'(i),
                                  memory.exists(requests[0].addr + 32'(i))
                                  ? memory[requests[0].addr + 32'(i)] : 32'hDEAD0000});
          void'(requests.pop_front());
        end
      end

      // Return read words on consecutive cycles
      rd_valid <= 1'b0;
      if (read_words.size() != 0 && read_words[0].due <= now) begin
        rd_valid <= 1'b1;
        rd_data  <= read_words[0].word;
        void'(read_words.pop_front());
      end
    end
  end

endmodule
