// Sensor link test
module sensor_link_test #(
  localparam int LANES = 7
) (
  input  logic                  clk,
  input  logic                  rst,

  // ctrl domain, asynchronous
  input  logic                  run_enable,

  // receiver
  input  logic [3:0]            rx_state,
  input  logic                  train_word,
  input  logic [LANES-1:0]      train_match,
  input  logic [LANES-1:0][7:0] eye_width,
  input  logic [LANES-1:0][6:0] eye_centre,
  output logic                  link_hold,

  // local register bus
  input  logic                  lb_req,
  input  logic                  lb_we,
  input  logic [15:0]           lb_addr,
  input  logic [31:0]           lb_wdata,
  output logic                  lb_ack,
  output logic [31:0]           lb_rdata
);

  localparam logic [3:0]  RX_LOCKED     = 4'd2;
  localparam logic [31:0] WORDS_RESET   = 32'h0010_0000;
  localparam logic [7:0]  EYE_MIN_RESET = 8'd32;

  // synchronize run_enable
  logic run_sync;

  sync_bit run_enable_sync (.clk(clk), .d(run_enable), .q(run_sync));

  // register the receiver outputs
  logic                  word_valid;
  logic [LANES-1:0]      word_error;
  logic                  locked;
  logic [3:0]            state_seen;
  logic [LANES-1:0][7:0] width;
  logic [LANES-1:0][6:0] centre;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_error <= '0;
      locked     <= 1'b0;
      state_seen <= '0;
      width      <= '0;
      centre     <= '0;
    end else begin
      word_valid <= train_word;
      word_error <= ~train_match;
      locked     <= rx_state == RX_LOCKED;
      state_seen <= rx_state;
      width      <= eye_width;
      centre     <= eye_centre;
    end
  end

  // register the bus request and decode the writes
  logic        bus_req;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        control_write, words_write, eye_min_write;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_req       <= 1'b0;
      control_write <= 1'b0;
      words_write   <= 1'b0;
      eye_min_write <= 1'b0;
    end else begin
      bus_req       <= lb_req;
      control_write <= lb_req && lb_we && lb_addr == 16'h0000;
      words_write   <= lb_req && lb_we && lb_addr == 16'h0002;
      eye_min_write <= lb_req && lb_we && lb_addr == 16'h0003;
    end
  end

  always_ff @(posedge clk) begin
    bus_addr  <= lb_addr;
    bus_wdata <= lb_wdata;
  end

  // compare every eye with the threshold
  logic [7:0]       eye_min;
  logic [LANES-1:0] narrow_lane;
  logic             scanned;
  logic             narrow;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      narrow_lane <= '0;
      scanned     <= 1'b0;
      narrow      <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) narrow_lane[l] <= width[l] < eye_min;
      scanned <= width[0] != '0;
      narrow  <= scanned && |narrow_lane;
    end
  end

  // test sequence
  typedef enum logic [1:0] {
    TEST_IDLE  = 2'd0,
    TEST_WAIT  = 2'd1,
    TEST_COUNT = 2'd2
  } test_e;

  test_e                  state;
  logic                   busy;
  logic                   done;
  logic                   refused;
  logic                   aborted;
  logic [31:0]            words;
  logic [31:0]            remaining;
  logic                   remaining_zero;
  logic [31:0]            counted;
  logic [LANES-1:0][31:0] errors;
  logic                   start, stop;

  assign start     = control_write && bus_wdata[0];
  assign stop      = control_write && bus_wdata[1];
  assign link_hold = busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= TEST_IDLE;
      busy           <= 1'b0;
      done           <= 1'b0;
      refused        <= 1'b0;
      aborted        <= 1'b0;
      words          <= WORDS_RESET;
      eye_min        <= EYE_MIN_RESET;
      remaining      <= '0;
      remaining_zero <= 1'b1;
      counted        <= '0;
      errors         <= '0;
    end else begin
      remaining_zero <= remaining == '0;

      if (words_write)   words   <= bus_wdata;
      if (eye_min_write) eye_min <= bus_wdata[7:0];

      case (state)
        // a start while a run is enabled is refused and changes nothing else
        TEST_IDLE: begin
          if (start && run_sync) begin
            refused <= 1'b1;
          end else if (start) begin
            state     <= TEST_WAIT;
            busy      <= 1'b1;
            done      <= 1'b0;
            refused   <= 1'b0;
            aborted   <= 1'b0;
            remaining <= words;
            counted   <= '0;
            errors    <= '0;
          end
        end

        // wait for every lane to lock on TRAIN
        TEST_WAIT: begin
          if (run_sync || stop) begin
            state   <= TEST_IDLE;
            busy    <= 1'b0;
            aborted <= 1'b1;
          end else if (locked) begin
            state <= TEST_COUNT;
          end
        end

        // count the words that are not TRAIN on each lane
        TEST_COUNT: begin
          if (run_sync || stop) begin
            state   <= TEST_IDLE;
            busy    <= 1'b0;
            aborted <= 1'b1;
          end else if (remaining_zero) begin
            state <= TEST_IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end else if (word_valid) begin
            remaining <= remaining - 32'd1;
            counted   <= counted + 32'd1;
            for (int l = 0; l < LANES; l++)
              if (word_error[l]) errors[l] <= errors[l] + 32'd1;
          end
        end

        default: state <= TEST_IDLE;
      endcase
    end
  end

  // Select the lane a cycle before the register mux, so that the read needs
  // two small muxes in a row rather than one of nineteen words.
  logic        select_req;
  logic [2:0]  select_group;
  logic [31:0] lane_errors;
  logic [31:0] lane_eye;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select_req   <= 1'b0;
      select_group <= '0;
      lane_errors  <= '0;
      lane_eye     <= '0;
    end else begin
      select_req <= bus_req;
      if (bus_addr[15:5] != '0)        select_group <= 3'd7;
      else if (bus_addr[4:3] == 2'b01) select_group <= 3'd5;
      else if (bus_addr[4:3] == 2'b10) select_group <= 3'd6;
      else if (bus_addr[4:3] == 2'b11) select_group <= 3'd7;
      else if (bus_addr[2:0] > 3'd4)   select_group <= 3'd7;
      else                             select_group <= bus_addr[2:0];
      lane_errors <= '0;
      lane_eye    <= '0;
      for (int l = 0; l < LANES; l++)
        if (bus_addr[2:0] == 3'(l)) begin
          lane_errors <= errors[l];
          lane_eye    <= {17'd0, centre[l], width[l]};
        end
    end
  end

  // answer the read
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lb_ack   <= 1'b0;
      lb_rdata <= '0;
    end else begin
      lb_ack <= select_req;
      case (select_group)
        3'd1:    lb_rdata <= {20'd0, state_seen, 1'b0, scanned, narrow, aborted, refused, done,
                              state == TEST_COUNT, busy};
        3'd2:    lb_rdata <= words;
        3'd3:    lb_rdata <= {24'd0, eye_min};
        3'd4:    lb_rdata <= counted;
        3'd5:    lb_rdata <= lane_errors;
        3'd6:    lb_rdata <= lane_eye;
        default: lb_rdata <= '0;
      endcase
    end
  end

endmodule
