// Spy and playback memories of one link, in the core domain.
// The spy copies the receiver's word stream into up to 32 events from an arm
// on, one packet per event, and writes each event's status once the arrival
// stamp of its trailer has come back. Playback sends host-loaded packets in
// place of the live stream, one per slot at fixed cycles of a copy of the
// store's slot counter, so they reach the store on the grid of a live link.
module link_spy import gt_pkg::*; #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_marker_tg,

  input  logic        stream_valid,
  input  logic [69:0] stream_word,
  input  logic        core_taken,
  input  logic        core_crc_ok,
  input  logic [5:0]  arrival,

  output logic        replace,
  output logic        play_valid,
  output logic [69:0] play_word,
  output logic        play_toggle,
  output logic        toggle_select,

  input  reg_req_t    reg_req,
  output reg_rsp_t    reg_rsp
);

  localparam logic [19:0] BASE        = 20'(32'h200 + 32'h40 * LINK);
  localparam logic [7:0]  MEMORY_BASE = 8'(8'h08 + LINK);
  localparam int          STAMP_WAIT  = 16;
  localparam logic [4:0]  TRAILER     = 5'd25;
  localparam logic [4:0]  STATUS_WORD = 5'd26;
  localparam logic [5:0]  LAST_ISSUE  = 6'(2 * 25);

  // register requests
  logic        control_hit, memory_hit, hit;
  logic        spy_write, play_write;
  logic [5:0]  requested;
  logic        requested_ok;

  assign control_hit  = reg_req.addr[19:6] == BASE[19:6] && reg_req.addr[5:1] == 5'b00100;
  assign memory_hit   = reg_req.addr[19:12] == MEMORY_BASE;
  assign hit          = reg_req.req && !reg_rsp.ack && (control_hit || memory_hit);
  assign requested    = reg_req.wdata[13:8];
  assign requested_ok = requested != 6'd0 && requested <= 6'd32;
  assign spy_write    = hit && control_hit && reg_req.we && !reg_req.addr[0]
                        && (reg_req.wdata[0] ? requested_ok : 1'b1);
  assign play_write   = hit && control_hit && reg_req.we && reg_req.addr[0]
                        && (reg_req.wdata[0] ? requested_ok : 1'b1);

  // slot counter, the same synchronizer and start-up rule as the store
  logic [2:0] marker_sync;
  logic [1:0] settled;
  logic       marker, running, wrap;
  logic [5:0] cycle;

  always_ff @(posedge clk) begin
    marker_sync <= {marker_sync[1:0], slot_marker_tg};
    if (rst)
      settled <= '0;
    else if (settled != 2'd3)
      settled <= settled + 1'b1;
  end

  assign marker = settled == 2'd3 && (marker_sync[2] ^ marker_sync[1]);
  assign wrap   = marker || running && cycle == 6'(SLOT_CYCLES - 1);

  always_ff @(posedge clk)
    if (rst) begin
      running <= 1'b0;
      cycle   <= '0;
    end else begin
      if (marker) running <= 1'b1;
      cycle <= wrap ? 6'd0 : running ? cycle + 1'b1 : 6'd0;
    end

  // playback control, changed only at a slot start
  logic       start_pending, stop_pending, continuous;
  logic [5:0] play_count;
  logic [4:0] play_last, play_event;
  logic       last_event;

  assign last_event = play_event == play_last;

  always_ff @(posedge clk)
    if (rst) begin
      replace       <= 1'b0;
      start_pending <= 1'b0;
      stop_pending  <= 1'b0;
      continuous    <= 1'b0;
      play_count    <= '0;
      play_last     <= '0;
      play_event    <= '0;
    end else begin
      if (wrap) begin
        stop_pending <= 1'b0;
        if (start_pending) begin
          replace       <= 1'b1;
          play_event    <= '0;
          start_pending <= 1'b0;
        end else if (replace) begin
          if (stop_pending || (!continuous && last_event)) replace <= 1'b0;
          play_event <= last_event ? 5'd0 : play_event + 1'b1;
        end
      end

      if (play_write && reg_req.wdata[0]) begin
        start_pending <= 1'b1;
        stop_pending  <= 1'b0;
        continuous    <= reg_req.wdata[2];
        play_count    <= requested;
        play_last     <= 5'(requested - 1'b1);
      end else if (play_write && reg_req.wdata[1]) begin
        start_pending <= 1'b0;
        stop_pending  <= 1'b1;
      end
    end

  // playback sequence, word w addressed in slot cycle 1 + 2w
  logic       issue, issue_delayed, issue_out, trailer_out;
  logic [4:0] issue_word, word_delayed, word_out;
  logic [9:0] play_address;
  logic [63:0] play_data;
  logic       crc_flag [32];

  always_ff @(posedge clk)
    if (rst) begin
      issue         <= 1'b0;
      issue_delayed <= 1'b0;
      issue_out     <= 1'b0;
      play_valid    <= 1'b0;
      trailer_out   <= 1'b0;
      play_toggle   <= 1'b0;
    end else begin
      issue         <= replace && !cycle[0] && cycle <= LAST_ISSUE;
      issue_delayed <= issue;
      issue_out     <= issue_delayed;
      play_valid    <= issue_out;
      trailer_out   <= play_valid && play_word[69:65] == TRAILER;
      if (trailer_out) play_toggle <= ~play_toggle;
    end

  always_ff @(posedge clk) begin
    play_address <= {play_event, cycle[5:1]};
    issue_word   <= cycle[5:1];
    word_delayed <= issue_word;
    word_out     <= word_delayed;
    play_word    <= {word_out, crc_flag[play_event], play_data};
  end

  // spy tap and capture
  logic        tap_valid, tap_crc;
  logic [4:0]  tap_index;
  logic [63:0] tap_data;

  always_ff @(posedge clk) begin
    tap_valid <= stream_valid && !rst;
    {tap_index, tap_crc, tap_data} <= stream_word;
  end

  logic       capturing, done, open, pending;
  logic [5:0] spy_count, captured, fill;
  logic [3:0] stamp_wait;
  logic [2:0] verdict;
  logic [8:0] status [32];
  logic       header, trailer, room, capture_write;

  assign header        = tap_valid && tap_index == 5'd0;
  assign trailer       = tap_valid && tap_index == TRAILER && open;
  assign room          = capturing && fill != spy_count;
  assign capture_write = tap_valid && (header ? room : open);

  always_ff @(posedge clk)
    if (rst) begin
      capturing  <= 1'b0;
      done       <= 1'b0;
      open       <= 1'b0;
      pending    <= 1'b0;
      spy_count  <= '0;
      captured   <= '0;
      fill       <= '0;
      stamp_wait <= '0;
      verdict    <= '0;
    end else begin
      if (header && room) open <= 1'b1;

      if (trailer) begin
        open       <= 1'b0;
        fill       <= fill + 1'b1;
        pending    <= 1'b1;
        stamp_wait <= 4'(STAMP_WAIT - 1);
        verdict    <= {core_crc_ok && core_taken, core_taken, tap_crc};
      end

      if (pending && !trailer) begin
        if (stamp_wait != 4'd0) begin
          stamp_wait <= stamp_wait - 1'b1;
        end else begin
          pending  <= 1'b0;
          captured <= captured + 1'b1;
          if (captured + 1'b1 == spy_count) begin
            done      <= 1'b1;
            capturing <= 1'b0;
          end
        end
      end

      if (spy_write && reg_req.wdata[0]) begin
        capturing <= 1'b1;
        done      <= 1'b0;
        open      <= 1'b0;
        pending   <= 1'b0;
        spy_count <= requested;
        captured  <= '0;
        fill      <= '0;
      end else if (spy_write && reg_req.wdata[1]) begin
        capturing <= 1'b0;
        open      <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (pending && !trailer && stamp_wait == 4'd0)
      status[captured[4:0]] <= {verdict, arrival};

  // trailer_seen source
  // The select follows the stream's switch only once no trailer is in the
  // tap and no status word waits for its stamp, at most 17 cycles later. The
  // extra edge that the change can make then never reaches a stamp.
  always_ff @(posedge clk)
    if (rst)
      toggle_select <= 1'b0;
    else if (!pending && !trailer)
      toggle_select <= replace;

  // host side of the memories
  typedef enum logic [1:0] {HOST_IDLE, HOST_MEMORY} host_state_t;

  host_state_t host_state;
  logic [1:0]  host_wait;
  logic [9:0]  host_address;
  logic        host_half, host_region, host_status;
  logic [1:0]  host_write;
  logic [31:0] host_data;
  logic [63:0] spy_q, play_q;

  always_ff @(posedge clk)
    if (rst) begin
      host_state <= HOST_IDLE;
      host_wait  <= '0;
      host_write <= '0;
      reg_rsp    <= '0;
    end else begin
      reg_rsp    <= '0;
      host_write <= '0;

      case (host_state)
        HOST_IDLE:
          if (hit && control_hit) begin
            reg_rsp.ack <= 1'b1;
            if (reg_req.we) begin
              reg_rsp.err <= reg_req.wdata[0] && !requested_ok;
            end else if (!reg_req.addr[0]) begin
              reg_rsp.rdata <= {10'd0, spy_count, 2'd0, captured, 6'd0, done, capturing};
            end else begin
              reg_rsp.rdata <= {11'd0, play_event, 2'd0, play_count,
                                4'd0, stop_pending, continuous, start_pending, replace};
            end
          end else if (hit && !reg_req.addr[11] && reg_req.we) begin
            reg_rsp.ack <= 1'b1;
            reg_rsp.err <= 1'b1;
          end else if (hit) begin
            host_state <= HOST_MEMORY;
            host_wait  <= '0;
            if (reg_req.we) host_write <= reg_req.addr[0] ? 2'b10 : 2'b01;
          end

        HOST_MEMORY:
          if (host_wait != 2'd2) begin
            host_wait <= host_wait + 1'b1;
          end else begin
            host_state  <= HOST_IDLE;
            reg_rsp.ack <= 1'b1;
            if (host_region)
              reg_rsp.rdata <= host_half ? play_q[63:32] : play_q[31:0];
            else if (host_status)
              reg_rsp.rdata <= {21'd0, status[host_address[9:5]][8:6], 2'd0,
                                status[host_address[9:5]][5:0]};
            else
              reg_rsp.rdata <= host_half ? spy_q[63:32] : spy_q[31:0];
          end

        default: host_state <= HOST_IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (host_state == HOST_IDLE && hit) begin
      host_address <= reg_req.addr[10:1];
      host_half    <= reg_req.addr[0];
      host_region  <= reg_req.addr[11];
      host_status  <= reg_req.addr[5:1] == STATUS_WORD && !reg_req.addr[0];
      host_data    <= reg_req.wdata;
    end

  always_ff @(posedge clk)
    if (host_state == HOST_IDLE && hit && memory_hit && reg_req.we && reg_req.addr[11]
        && reg_req.addr[5:0] == {STATUS_WORD, 1'b0})
      crc_flag[reg_req.addr[10:6]] <= reg_req.wdata[0];

  // memories
  link_ram spy_ram (
    .clk       (clk),
    .a_address ({fill[4:0], tap_index}),
    .a_write   (capture_write),
    .a_data    (tap_data),
    .a_q       (),
    .b_address (host_address),
    .b_write   (2'b00),
    .b_data    (64'd0),
    .b_q       (spy_q)
  );

  link_ram play_ram (
    .clk       (clk),
    .a_address (play_address),
    .a_write   (1'b0),
    .a_data    (64'd0),
    .a_q       (play_data),
    .b_address (host_address),
    .b_write   (host_region ? host_write : 2'b00),
    .b_data    ({host_data, host_data}),
    .b_q       (play_q)
  );

endmodule
