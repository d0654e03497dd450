// Host protocol engine in the Ethernet domain.
// Takes one received frame at a time from the receive buffer, answers ARP for
// the board's address, and runs the register protocol on one UDP port. A new
// request's accesses go one by one to the bus while their reply records are
// written into the stored reply at the start of the transmit buffer. Replies
// that are not stored (ARP, rejected, new session) are built in its last 64
// bytes. Accesses to the board control range stay in this domain on a local
// bus, and all others cross to the core.
module host_engine
  import gt_pkg::*;
#(
  parameter logic [47:0] BOARD_MAC      = 48'h02_00_00_47_54_01,
  parameter logic [31:0] BOARD_IP       = {8'd192, 8'd168, 8'd10, 8'd2},
  parameter logic [15:0] BOARD_PORT     = 16'd18260,
  parameter int          TIMEOUT_CYCLES = 125_000,
  parameter int          MAX_ACCESSES   = 128,
  parameter logic [11:0] LOCAL_PAGE     = 12'h070
) (
  input  logic        clk,
  input  logic        rst,

  // receive buffer
  output logic [10:0] rx_addr,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame_tg,
  input  logic [10:0] rx_length,
  output logic        rx_free_tg,

  // transmitter
  output logic        tx_start,
  output logic [10:0] tx_base,
  output logic [10:0] tx_length,
  input  logic        tx_busy,
  input  logic [10:0] tx_addr,
  output logic [7:0]  tx_data,

  // bus crossing, Ethernet side
  output logic        xfer_tg,
  output reg_req_t    xfer_req,
  input  logic        done_tg,
  input  reg_rsp_t    done_rsp,

  // board control, local bus
  output reg_req_t    local_req,
  input  reg_rsp_t    local_rsp
);

  localparam int HEADER_BYTES = 50;
  localparam int REPLY_BYTES  = 54;
  localparam int ARP_BYTES    = 42;

  typedef enum logic [1:0] {
    STATUS_DONE,
    STATUS_TIMED_OUT,
    STATUS_REJECTED,
    STATUS_NEW_SESSION
  } status_t;

  typedef enum logic [3:0] {
    IDLE, HEADER, CLASSIFY, DECIDE, ACCESS_READ, ISSUE, WAIT, WAIT_LOCAL, RECORD, REPLY, SEND,
    RELEASE
  } state_t;

  state_t state;

  // session number
  // The draw counter and the two handshake toggles are never reset. Only
  // their configuration value is set, so a reset of this domain alone can
  // neither fake a new frame or bus access nor repeat a session number.
  // verilator lint_off PROCASSINIT
  logic [15:0] draw = '0;
  logic        free_toggle = 1'b0;
  logic        xfer_toggle = 1'b0;
  // verilator lint_on PROCASSINIT
  logic [15:0] session;
  logic [15:0] last_sequence;
  logic        stored_valid;
  logic [10:0] stored_length;

  always_ff @(posedge clk) draw <= draw + 1'b1;

  // transmit buffer, stored reply from 0 and other replies in the last 64 bytes
  logic        tx_we;
  logic [10:0] tx_waddr;
  logic [7:0]  tx_wdata;

  byte_buffer u_tx_buffer (
    .write_clk    (clk),
    .write_enable (tx_we),
    .write_addr   (tx_waddr),
    .write_data   (tx_wdata),
    .read_clk     (clk),
    .read_addr    (tx_addr),
    .read_data    (tx_data)
  );

  // receive handshake
  logic [1:0] frame_sync;
  logic       frame_pending;

  always_ff @(posedge clk) frame_sync <= {frame_sync[0], rx_frame_tg};

  assign frame_pending = frame_sync[1] != free_toggle;
  assign rx_free_tg    = free_toggle;

  // bus crossing
  logic [1:0] done_sync;
  logic       crossing_idle;

  always_ff @(posedge clk) done_sync <= {done_sync[0], done_tg};

  assign crossing_idle = done_sync[1] == xfer_toggle;
  assign xfer_tg       = xfer_toggle;

  // byte fetch from the receive buffer
  // A byte arrives two cycles after its address, from the block RAM's output
  // register.
  logic       fetch_on, fetch_valid, got_valid;
  logic [5:0] fetch_index, fetch_index_delayed, got_index, fetch_last;
  logic [7:0] got_byte;

  assign got_byte = rx_data;

  // captured header
  logic [7:0]  header [HEADER_BYTES];

  // The header is kept out of the reset, so that the reset does not reach
  // the enables of its 272 flip-flops.
  always_ff @(posedge clk)
    if (state == HEADER && got_valid) header[got_index] <= got_byte;

  logic [20:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum_total;

  // The sum is complete at byte 33, about twenty cycles before CLASSIFY, so
  // its fold takes a register stage of its own.
  always_ff @(posedge clk)
    checksum_fold <= {1'b0, checksum_sum[15:0]} + {12'd0, checksum_sum[20:16]};

  assign checksum_total = checksum_fold[15:0] + {15'd0, checksum_fold[16]};

  function automatic logic [15:0] field16(int at);
    return {header[at], header[at + 1]};
  endfunction

  function automatic logic [31:0] field32(int at);
    return {header[at], header[at + 1], header[at + 2], header[at + 3]};
  endfunction

  function automatic logic [47:0] field48(int at);
    return {field16(at), field32(at + 2)};
  endfunction

  // frame classification
  logic        is_arp, is_request;
  logic        checksum_ok, length_ok, count_ok;
  logic        arp_ok, request_ok, session_ok, sequence_next, sequence_last, count_zero;
  logic [15:0] ip_length, udp_length, request_count;
  logic [18:0] needed_length;
  logic [16:0] ip_frame_length;
  logic [15:0] udp_ip_length;
  logic        count_small;

  assign ip_length     = field16(16);
  assign udp_length    = field16(38);
  assign request_count = field16(46);

  always_comb begin
    is_arp = (field48(0) == BOARD_MAC || field48(0) == '1)
          && field16(12) == 16'h0806 && field16(14) == 16'h0001
          && field16(16) == 16'h0800 && field16(18) == 16'h0604
          && field16(20) == 16'h0001 && field32(38) == BOARD_IP;

    is_request = field48(0) == BOARD_MAC && field16(12) == 16'h0800
              && header[14] == 8'h45 && (field16(20) & 16'h3FFF) == 16'h0000
              && header[23] == 8'd17 && field32(30) == BOARD_IP
              && field16(36) == BOARD_PORT && checksum_ok && length_ok && count_ok;
  end

  // The count (bytes 46, 47) is the last field read here and lands two cycles
  // before CLASSIFY, ahead of the ignored zero field. The sums take one stage
  // and the compares a second, keeping an adder and a compare apart.
  always_ff @(posedge clk) begin
    ip_frame_length <= {1'b0, ip_length} + 17'd18;
    udp_ip_length   <= udp_length + 16'd20;
    needed_length   <= 19'd36 + {request_count, 3'b000};
    count_small     <= request_count <= 16'(MAX_ACCESSES);

    checksum_ok <= checksum_total == 16'hFFFF;
    length_ok   <= ip_frame_length <= {6'd0, rx_length} && udp_ip_length == ip_length;
    count_ok    <= {3'b0, ip_length} >= needed_length && count_small;
  end

  // reply fields
  status_t     status;
  logic        stored, is_arp_reply;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] request_session, request_sequence;
  logic [7:0]  count, index;
  logic [10:0] reply_length;
  logic [5:0]  header_last;

  logic [15:0] reply_ip_length, reply_udp_length, reply_checksum;
  logic [17:0] checksum_partial;
  logic [16:0] checksum_carry;

  // constant words: 4500, 4000, 4011 and the board address
  localparam logic [17:0] CHECKSUM_BASE = 18'h04500 + 18'h04000 + 18'h04011
                                        + 18'(BOARD_IP[31:16]) + 18'(BOARD_IP[15:0]);

  // These follow count and peer_ip through four register stages. Both are
  // set in DECIDE, and the first byte that uses them (16) is written at least
  // 16 cycles later.
  always_ff @(posedge clk) begin
    reply_udp_length <= 16'd20 + {5'd0, count, 3'b000};
    reply_ip_length  <= 16'd40 + {5'd0, count, 3'b000};
    checksum_partial <= CHECKSUM_BASE + 18'(reply_ip_length)
                      + 18'(peer_ip[31:16]) + 18'(peer_ip[15:0]);
    checksum_carry   <= {1'b0, checksum_partial[15:0]} + {15'd0, checksum_partial[17:16]};
    reply_checksum   <= ~(checksum_carry[15:0] + {15'd0, checksum_carry[16]});
  end

  // current access and its answer
  logic        access_we;
  logic [19:0] access_addr;
  logic [31:0] access_wdata;
  logic        answer_err, answer_timed_out;
  logic [31:0] answer_rdata;
  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  logic [TIMER_BITS-1:0] timer;
  logic        timer_expired;

  assign timer_expired = timer == TIMER_BITS'(TIMEOUT_CYCLES);

  // reply header bytes
  logic [5:0] byte_index, reply_index, choice_index;
  logic [7:0] reply_candidate [8];
  logic [7:0] reply_data;
  logic       reply_pending, choice_pending;

  function automatic logic [7:0] header_byte(logic [5:0] position);
    logic [7:0] reply_byte;
    reply_byte = 8'h00;
    if (position < 6'd6)
      reply_byte = peer_mac[8 * (5 - position) +: 8];
    else if (position < 6'd12)
      reply_byte = BOARD_MAC[8 * (11 - position) +: 8];
    else if (is_arp_reply)
      case (position)
        12: reply_byte = 8'h08;
        13: reply_byte = 8'h06;
        15: reply_byte = 8'h01;
        16: reply_byte = 8'h08;
        18: reply_byte = 8'h06;
        19: reply_byte = 8'h04;
        21: reply_byte = 8'h02;
        22, 23, 24, 25, 26, 27:
            reply_byte = BOARD_MAC[8 * (27 - position) +: 8];
        28, 29, 30, 31:
            reply_byte = BOARD_IP[8 * (31 - position) +: 8];
        32, 33, 34, 35, 36, 37:
            reply_byte = peer_mac[8 * (37 - position) +: 8];
        38, 39, 40, 41:
            reply_byte = peer_ip[8 * (41 - position) +: 8];
        default: reply_byte = 8'h00;
      endcase
    else
      case (position)
        12: reply_byte = 8'h08;
        14: reply_byte = 8'h45;
        16: reply_byte = reply_ip_length[15:8];
        17: reply_byte = reply_ip_length[7:0];
        20: reply_byte = 8'h40;
        22: reply_byte = 8'd64;
        23: reply_byte = 8'd17;
        24: reply_byte = reply_checksum[15:8];
        25: reply_byte = reply_checksum[7:0];
        26, 27, 28, 29:
            reply_byte = BOARD_IP[8 * (29 - position) +: 8];
        30, 31, 32, 33:
            reply_byte = peer_ip[8 * (33 - position) +: 8];
        34: reply_byte = BOARD_PORT[15:8];
        35: reply_byte = BOARD_PORT[7:0];
        36: reply_byte = peer_port[15:8];
        37: reply_byte = peer_port[7:0];
        38: reply_byte = reply_udp_length[15:8];
        39: reply_byte = reply_udp_length[7:0];
        42: reply_byte = session[15:8];
        43: reply_byte = session[7:0];
        44: reply_byte = last_sequence[15:8];
        45: reply_byte = last_sequence[7:0];
        46: reply_byte = request_session[15:8];
        47: reply_byte = request_session[7:0];
        48: reply_byte = request_sequence[15:8];
        49: reply_byte = request_sequence[7:0];
        50: reply_byte = {6'd0, status};
        53: reply_byte = count;
        default: reply_byte = 8'h00;
      endcase
    return reply_byte;
  endfunction

  // reply record bytes
  logic [2:0]  record_byte;
  logic [63:0] record;

  assign record = {answer_err, answer_timed_out, access_we, 9'd0, access_addr, answer_rdata};

  always_ff @(posedge clk) begin
    tx_we    <= 1'b0;
    tx_start <= 1'b0;

    // header bytes, two register stages behind byte_index
    // The byte is picked in two steps, first within each group of eight
    // bytes and then between the groups, because one mux over the whole
    // header takes 6.7 ns.
    reply_pending <= state == REPLY;
    reply_index   <= byte_index;
    for (int group = 0; group < 8; group++)
      reply_candidate[group] <= header_byte({3'(group), byte_index[2:0]});

    choice_pending <= reply_pending;
    choice_index   <= reply_index;
    reply_data     <= reply_candidate[reply_index[5:3]];
    if (choice_pending) begin
      tx_we    <= 1'b1;
      tx_waddr <= {stored ? 5'b00000 : 5'b11111, choice_index};
      tx_wdata <= reply_data;
    end

    // fetch pipeline
    fetch_valid         <= fetch_on;
    fetch_index_delayed <= fetch_index;
    got_valid           <= fetch_valid;
    got_index           <= fetch_index_delayed;
    if (fetch_on) begin
      rx_addr     <= rx_addr + 1'b1;
      fetch_index <= fetch_index + 1'b1;
      if (fetch_index == fetch_last) fetch_on <= 1'b0;
    end

    if (rst) begin
      state         <= IDLE;
      session       <= draw == '0 ? 16'd1 : draw;
      last_sequence <= '0;
      stored_valid  <= 1'b0;
      fetch_on      <= 1'b0;
      fetch_valid   <= 1'b0;
      got_valid     <= 1'b0;
      timer         <= '0;
      local_req.req <= 1'b0;
    end else begin
      if (state inside {ACCESS_READ, ISSUE, WAIT, WAIT_LOCAL, RECORD} && !timer_expired)
        timer <= timer + 1'b1;

      case (state)
        IDLE:
          if (frame_pending && !tx_busy) begin
            state        <= HEADER;
            rx_addr      <= '0;
            fetch_on     <= 1'b1;
            fetch_index  <= '0;
            fetch_last   <= 6'(HEADER_BYTES - 1);
            checksum_sum <= '0;
          end

        HEADER:
          if (got_valid) begin
            if (got_index >= 6'd14 && got_index < 6'd34)
              checksum_sum <= checksum_sum + (got_index[0] ? 21'(got_byte) : 21'({got_byte, 8'h00}));
            if (got_index == 6'(HEADER_BYTES - 1)) state <= CLASSIFY;
          end

        CLASSIFY: begin
          state          <= DECIDE;
          arp_ok         <= is_arp;
          request_ok     <= is_request;
          session_ok     <= field16(42) == session;
          sequence_next  <= field16(44) == last_sequence + 1'b1;
          sequence_last  <= field16(44) == last_sequence && stored_valid;
          count_zero     <= request_count == '0;
        end

        DECIDE: begin
          is_arp_reply     <= arp_ok;
          peer_mac         <= arp_ok ? field48(22) : field48(6);
          peer_ip          <= arp_ok ? field32(28) : field32(26);
          peer_port        <= field16(34);
          request_session  <= field16(42);
          request_sequence <= field16(44);
          count            <= '0;
          index            <= '0;
          byte_index       <= '0;
          timer            <= '0;
          stored           <= 1'b0;
          header_last      <= arp_ok ? 6'(ARP_BYTES - 1) : 6'(REPLY_BYTES - 1);

          if (arp_ok) begin
            state        <= REPLY;
            reply_length <= 11'(ARP_BYTES);
          end else if (!request_ok) begin
            state <= RELEASE;
          end else if (!session_ok) begin
            state        <= REPLY;
            status       <= STATUS_NEW_SESSION;
            reply_length <= 11'(REPLY_BYTES);
          end else if (sequence_next) begin
            state        <= count_zero ? REPLY : ACCESS_READ;
            status       <= STATUS_DONE;
            stored       <= 1'b1;
            count        <= request_count[7:0];
            reply_length <= 11'(REPLY_BYTES) + {request_count[7:0], 3'b000};
            last_sequence <= field16(44);
            stored_valid <= 1'b0;
            rx_addr      <= 11'(HEADER_BYTES);
            fetch_on     <= !count_zero;
            fetch_index  <= '0;
            fetch_last   <= 6'd7;
          end else if (sequence_last) begin
            state     <= SEND;
            stored    <= 1'b1;
            tx_start  <= 1'b1;
            tx_base   <= 11'h000;
            tx_length <= stored_length;
          end else begin
            state        <= REPLY;
            status       <= STATUS_REJECTED;
            reply_length <= 11'(REPLY_BYTES);
          end
        end

        ACCESS_READ:
          if (got_valid) begin
            case (got_index[2:0])
              3'd0: access_we <= got_byte[7];
              3'd1: access_addr[19:16] <= got_byte[3:0];
              3'd2: access_addr[15:8] <= got_byte;
              3'd3: access_addr[7:0] <= got_byte;
              default: access_wdata <= {access_wdata[23:0], got_byte};
            endcase
            if (got_index[2:0] == 3'd7) state <= ISSUE;
          end

        ISSUE:
          if (timer_expired) begin
            state            <= RECORD;
            answer_err       <= 1'b1;
            answer_timed_out <= 1'b1;
            answer_rdata     <= '0;
            status           <= STATUS_TIMED_OUT;
            record_byte      <= '0;
          end else if (access_addr[19:8] == LOCAL_PAGE) begin
            state           <= WAIT_LOCAL;
            local_req.req   <= 1'b1;
            local_req.we    <= access_we;
            local_req.addr  <= access_addr;
            local_req.wdata <= access_wdata;
          end else if (crossing_idle) begin
            state          <= WAIT;
            xfer_req.req   <= 1'b1;
            xfer_req.we    <= access_we;
            xfer_req.addr  <= access_addr;
            xfer_req.wdata <= access_wdata;
            xfer_toggle    <= !xfer_toggle;
          end

        // A timed-out access is simply abandoned. Its late answer only brings
        // the crossing back to idle, which ISSUE waits for.
        WAIT:
          if (crossing_idle) begin
            state            <= RECORD;
            answer_err       <= done_rsp.err;
            answer_timed_out <= 1'b0;
            answer_rdata     <= access_we || done_rsp.err ? 32'd0 : done_rsp.rdata;
            record_byte      <= '0;
          end else if (timer_expired) begin
            state            <= RECORD;
            answer_err       <= 1'b1;
            answer_timed_out <= 1'b1;
            answer_rdata     <= '0;
            status           <= STATUS_TIMED_OUT;
            record_byte      <= '0;
          end

        WAIT_LOCAL:
          if (local_rsp.ack) begin
            state            <= RECORD;
            local_req.req    <= 1'b0;
            answer_err       <= local_rsp.err;
            answer_timed_out <= 1'b0;
            answer_rdata     <= access_we || local_rsp.err ? 32'd0 : local_rsp.rdata;
            record_byte      <= '0;
          end else if (timer_expired) begin
            state            <= RECORD;
            local_req.req    <= 1'b0;
            answer_err       <= 1'b1;
            answer_timed_out <= 1'b1;
            answer_rdata     <= '0;
            status           <= STATUS_TIMED_OUT;
            record_byte      <= '0;
          end

        RECORD: begin
          tx_we       <= 1'b1;
          tx_waddr    <= 11'(REPLY_BYTES) + {index, 3'b000} + 11'(record_byte);
          tx_wdata    <= record[8 * (7 - record_byte) +: 8];
          record_byte <= record_byte + 1'b1;
          if (record_byte == 3'd7) begin
            index <= index + 1'b1;
            if (index + 1'b1 == count) begin
              state <= REPLY;
            end else begin
              state       <= ACCESS_READ;
              fetch_on    <= 1'b1;
              fetch_index <= '0;
            end
          end
        end

        REPLY: begin
          byte_index <= byte_index + 1'b1;
          if (byte_index == header_last) begin
            state     <= SEND;
            tx_start  <= 1'b1;
            tx_base   <= stored ? 11'd0 : 11'd1984;
            tx_length <= reply_length;
            if (stored) begin
              stored_valid  <= 1'b1;
              stored_length <= reply_length;
            end
          end
        end

        SEND:
          state <= RELEASE;

        RELEASE: begin
          state      <= IDLE;
          free_toggle <= !free_toggle;
        end

        default: state <= IDLE;
      endcase
    end
  end

  logic unused;
  assign unused = done_rsp.ack;

endmodule
