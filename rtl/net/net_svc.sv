// Network services: ARP, echo, loopback test and transmit arbiter
module net_svc #(
  parameter int DRAIN_CYCLES = 16384
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] cfg_src_mac,
  input  logic [31:0] cfg_src_ip,
  input  logic        run_active,
  input  logic        pause_active,

  // received frames from the receive path
  input  logic        rxf_valid,
  input  logic [7:0]  rxf_data,
  input  logic        rxf_first,
  input  logic        rxf_last,
  input  logic [1:0]  rxf_error,

  // record frames from the framer
  input  logic        rec_frame_valid,
  output logic        rec_byte_ready,
  input  logic [7:0]  rec_byte_data,
  input  logic        rec_byte_last,

  // to the MAC
  output logic        frame_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_last,

  // registers, word offsets from 0x040 of the window
  input  logic        lb_req,
  input  logic        lb_we,
  input  logic [5:0]  lb_addr,
  input  logic [31:0] lb_wdata,
  output logic        lb_ack,
  output logic [31:0] lb_rdata
);

  localparam logic [5:0] ADDR_SVC_STATUS     = 6'h00;
  localparam logic [5:0] ADDR_ARP_REPLIES    = 6'h01;
  localparam logic [5:0] ADDR_ECHO_REPLIES   = 6'h02;
  localparam logic [5:0] ADDR_SVC_DROPPED    = 6'h03;
  localparam logic [5:0] ADDR_LOOP_CONTROL   = 6'h08;
  localparam logic [5:0] ADDR_LOOP_COUNT     = 6'h09;
  localparam logic [5:0] ADDR_LOOP_LENGTH    = 6'h0A;
  localparam logic [5:0] ADDR_LOOP_SEED      = 6'h0B;
  localparam logic [5:0] ADDR_LOOP_STATUS    = 6'h0C;
  localparam logic [5:0] ADDR_LOOP_SENT      = 6'h0D;
  localparam logic [5:0] ADDR_LOOP_RECEIVED  = 6'h0E;
  localparam logic [5:0] ADDR_LOOP_FCS       = 6'h0F;
  localparam logic [5:0] ADDR_LOOP_PAYLOAD   = 6'h10;
  localparam logic [5:0] ADDR_LOOP_MISSING   = 6'h11;

  // Register the receive stream once
  logic       in_valid, in_first, in_last;
  logic [7:0] in_data;
  logic [1:0] in_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_valid <= 1'b0;
    else     in_valid <= rxf_valid;
  end

  always_ff @(posedge clk) begin
    in_data  <= rxf_data;
    in_first <= rxf_first;
    in_last  <= rxf_last;
    in_error <= rxf_error;
  end

  // ARP and echo
  logic        reply_request, reply_grant, reply_frame_valid, reply_byte_last;
  logic [7:0]  reply_byte_data;
  logic        arp_sent, arp_busy, echo_sent, echo_busy, echo_refused, arp_pending, echo_pending;

  net_reply responder (
    .clk, .rst, .cfg_src_mac, .cfg_src_ip,
    .in_valid, .in_data, .in_first, .in_last, .in_error,
    .reply_request, .reply_grant,
    .frame_valid(reply_frame_valid), .byte_ready, .byte_data(reply_byte_data), .byte_last(reply_byte_last),
    .arp_sent, .arp_busy, .echo_sent, .echo_busy, .echo_refused, .arp_pending, .echo_pending
  );

  // Loopback test control
  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_SEND,
    TEST_DRAIN,
    TEST_SETTLE
  } test_e;

  test_e       test_state;
  logic [31:0] loop_count;
  logic [10:0] loop_length;
  logic [30:0] loop_seed;
  logic        test_start, test_finish, test_active;
  logic        loop_done, loop_pass, loop_refused, loop_aborted;
  logic [31:0] loop_sent;
  logic [13:0] drain_left;
  logic        generator_idle, frame_sent;
  logic [31:0] loop_received, loop_fcs_errors, loop_payload_errors, loop_missing;
  logic        check_settled, all_arrived;
  logic        start_write;

  assign start_write = lb_req && lb_we && lb_addr == ADDR_LOOP_CONTROL && lb_wdata[0];
  assign test_active = test_state == TEST_SEND || test_state == TEST_DRAIN;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      test_state   <= TEST_IDLE;
      test_start   <= 1'b0;
      test_finish  <= 1'b0;
      loop_done    <= 1'b0;
      loop_pass    <= 1'b0;
      loop_refused <= 1'b0;
      loop_aborted <= 1'b0;
      loop_sent    <= '0;
      drain_left   <= '0;
    end else begin
      test_start  <= 1'b0;
      test_finish <= 1'b0;

      if (frame_sent)
        loop_sent <= loop_sent + 32'd1;

      case (test_state)
        // a start during a run is refused and changes nothing else
        TEST_IDLE: begin
          if (start_write) begin
            if (run_active) begin
              loop_refused <= 1'b1;
            end else begin
              test_start   <= 1'b1;
              loop_done    <= 1'b0;
              loop_pass    <= 1'b0;
              loop_refused <= 1'b0;
              loop_aborted <= 1'b0;
              loop_sent    <= '0;
            end
          end
          if (test_start)
            test_state <= TEST_SEND;
        end

        TEST_SEND: begin
          if (run_active) begin
            loop_aborted <= 1'b1;
            loop_done    <= 1'b1;
            test_state   <= TEST_IDLE;
          end else if (generator_idle) begin
            drain_left <= 14'(DRAIN_CYCLES - 1);
            test_state <= TEST_DRAIN;
          end
        end

        // wait until the last frame has come back
        TEST_DRAIN: begin
          if (run_active) begin
            loop_aborted <= 1'b1;
            loop_done    <= 1'b1;
            test_state   <= TEST_IDLE;
          end else if (drain_left == '0 || all_arrived) begin
            test_finish <= 1'b1;
            test_state  <= TEST_SETTLE;
          end else begin
            drain_left <= drain_left - 14'd1;
          end
        end

        TEST_SETTLE: begin
          if (check_settled) begin
            loop_done  <= 1'b1;
            loop_pass  <= loop_received == loop_count && loop_sent == loop_count && loop_fcs_errors == '0 &&
                          loop_payload_errors == '0 && loop_missing == '0;
            test_state <= TEST_IDLE;
          end
        end

        default: test_state <= TEST_IDLE;
      endcase
    end
  end

  // Loopback generator and checker
  logic        test_request, test_grant, test_frame_valid, test_byte_last;
  logic [7:0]  test_byte_data;

  net_loop_gen generator (
    .clk, .rst, .cfg_src_mac,
    .start(test_start), .enable(test_state == TEST_SEND && !run_active),
    .frame_count(loop_count), .frame_length(loop_length), .seed(loop_seed),
    .idle(generator_idle), .frame_sent,
    .request(test_request), .grant(test_grant),
    .frame_valid(test_frame_valid), .byte_ready, .byte_data(test_byte_data), .byte_last(test_byte_last)
  );

  net_loop_check frame_checker (
    .clk, .rst,
    .clear(test_start), .enable(test_active), .finish(test_finish),
    .frame_count(loop_count), .frame_length(loop_length), .seed(loop_seed),
    .in_valid, .in_data, .in_first, .in_last, .in_error,
    .received(loop_received), .fcs_errors(loop_fcs_errors), .payload_errors(loop_payload_errors),
    .missing(loop_missing), .settled(check_settled), .all_arrived
  );

  // Transmit arbiter
  net_tx_arb arbiter (
    .clk, .rst, .pause_active, .test_active,
    .rec_frame_valid, .rec_byte_ready, .rec_byte_data, .rec_byte_last,
    .reply_request, .reply_grant,
    .reply_frame_valid, .reply_byte_data, .reply_byte_last,
    .test_request, .test_grant, .test_frame_valid, .test_byte_data, .test_byte_last,
    .frame_valid, .byte_ready, .byte_data, .byte_last
  );

  // Service counters
  logic [31:0] arp_replies, echo_replies, service_drops;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arp_replies   <= '0;
      echo_replies  <= '0;
      service_drops <= '0;
    end else begin
      if (arp_sent)  arp_replies  <= arp_replies + 32'd1;
      if (echo_sent) echo_replies <= echo_replies + 32'd1;
      // the responder drops at most one request per frame
      if (arp_busy || echo_busy || echo_refused)
        service_drops <= service_drops + 32'd1;
    end
  end

  // Register access
  logic [10:0] length_written;

  assign length_written = lb_wdata[15:0] < 16'd64   ? 11'd64 :
                          lb_wdata[15:0] > 16'd1518 ? 11'd1518 : 11'(lb_wdata[15:0]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lb_ack      <= 1'b0;
      lb_rdata    <= '0;
      loop_count  <= 32'd1000;
      loop_length <= 11'd1518;
      loop_seed   <= 31'd1;
    end else begin
      lb_ack   <= lb_req;
      lb_rdata <= '0;

      // settings hold still while a test runs
      if (lb_req && lb_we && test_state == TEST_IDLE && !test_start) begin
        case (lb_addr)
          ADDR_LOOP_COUNT:  loop_count  <= lb_wdata;
          ADDR_LOOP_LENGTH: loop_length <= length_written;
          ADDR_LOOP_SEED:   loop_seed   <= lb_wdata[30:0];
          default: ;
        endcase
      end

      if (lb_req && !lb_we) begin
        case (lb_addr)
          ADDR_SVC_STATUS:    lb_rdata <= {30'd0, echo_pending, arp_pending};
          ADDR_ARP_REPLIES:   lb_rdata <= arp_replies;
          ADDR_ECHO_REPLIES:  lb_rdata <= echo_replies;
          ADDR_SVC_DROPPED:   lb_rdata <= service_drops;
          ADDR_LOOP_COUNT:    lb_rdata <= loop_count;
          ADDR_LOOP_LENGTH:   lb_rdata <= 32'(loop_length);
          ADDR_LOOP_SEED:     lb_rdata <= 32'(loop_seed);
          ADDR_LOOP_STATUS:   lb_rdata <= {27'd0, loop_aborted, loop_refused, loop_pass, loop_done,
                                           test_state != TEST_IDLE || test_start};
          ADDR_LOOP_SENT:     lb_rdata <= loop_sent;
          ADDR_LOOP_RECEIVED: lb_rdata <= loop_received;
          ADDR_LOOP_FCS:      lb_rdata <= loop_fcs_errors;
          ADDR_LOOP_PAYLOAD:  lb_rdata <= loop_payload_errors;
          ADDR_LOOP_MISSING:  lb_rdata <= loop_missing;
          default:            lb_rdata <= '0;
        endcase
      end
    end
  end

endmodule
