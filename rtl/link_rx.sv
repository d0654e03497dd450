// Receiver of one input link. The forwarded clock runs the link domain
// through ECLKSYNCB and CLKDIVF, each data pair passes DELAYF and IDDRX2F,
// and link_align and link_deframe turn the pairs into checked 64-bit words.
// The words cross to the core in link_fifo and are converted there to the
// common object format. The core side watches the link clock and holds the
// link domain in reset while it is missing, and it owns the link registers
// and the link's spy and playback memories.
module link_rx import gt_pkg::*; #(
  parameter int LINK = 0
) (
  input  logic       rx_clk_pin,
  input  logic [4:0] rx_data_pin,
  input  logic       core_clk,
  input  logic       core_rst,
  output link_obj_t  obj,
  output link_evt_t  evt,
  output logic       healthy,
  output logic       trailer_seen,
  input  logic [5:0] arrival,
  input  logic       slot_marker_tg,
  input  reg_req_t   reg_req,
  output reg_rsp_t   reg_rsp
);

  localparam int PAIRS = 5;
  localparam int GAP_LIMIT = 8;      // core cycles without a heartbeat edge
  localparam int PRESENT_EDGES = 32; // heartbeat edges before the clock counts
  localparam logic [19:0] BASE = 20'(32'h200 + 32'h40 * LINK);

  localparam logic [1:0] MU = 2'd0, EG = 2'd1, JET = 2'd2;
  localparam logic [1:0] LAYOUT_A = (LINK == 0) ? MU : (LINK == 3) ? JET : EG;
  localparam logic [1:0] LAYOUT_B = (LINK == 0) ? MU : (LINK == 1) ? EG : JET;

  // link clocks
  logic edge_clk, link_clk;

  ECLKSYNCB edge_sync (
    .ECLKI (rx_clk_pin),
    .STOP  (1'b0),
    .ECLKO (edge_clk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (edge_clk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (link_clk)
  );

  // pairs
  logic                  loadn, direction;
  logic [PAIRS-1:0]      move;
  logic [PAIRS-1:0]      delayed;
  logic [PAIRS-1:0][3:0] raw;

  for (genvar p = 0; p < PAIRS; p++) begin : pair
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (rx_data_pin[p]),
      .LOADN     (loadn),
      .MOVE      (move[p]),
      .DIRECTION (direction),
      .Z         (delayed[p]),
      .CFLAG     ()
    );

    IDDRX2F gearbox (
      .D       (delayed[p]),
      .SCLK    (link_clk),
      .ECLK    (edge_clk),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (raw[p][0]),
      .Q1      (raw[p][1]),
      .Q2      (raw[p][2]),
      .Q3      (raw[p][3])
    );
  end

  // link reset, asserted from the core without a link clock
  logic       link_reset_request;
  logic [1:0] link_reset_sync;
  logic       link_rst;

  always_ff @(posedge link_clk or posedge link_reset_request)
    if (link_reset_request) link_reset_sync <= 2'b11;
    else                    link_reset_sync <= {link_reset_sync[0], 1'b0};

  assign link_rst = link_reset_sync[1];

  // heartbeat for the clock detector, free running
  // The core reset clears it asynchronously, because the link reset would
  // stop it and the clock would never be seen again. The release is not
  // synchronized to the link clock, which is harmless since any count is
  // valid and the core only looks for changes of the top bit.
  logic [2:0] heartbeat;

  always_ff @(posedge link_clk or posedge core_rst)
    if (core_rst) heartbeat <= '0;
    else          heartbeat <= heartbeat + 1'b1;

  logic link_running;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) link_running <= 1'b0;
    else          link_running <= 1'b1;

  // alignment and words
  logic                  retrain, idle_error, idle_slip, aligned, training;
  logic [PAIRS-1:0][6:0] setting;
  logic [PAIRS-1:0][1:0] phase;

  logic        word_valid, word_crc_ok, link_trailer;
  logic [4:0]  word_index;
  logic [63:0] word_data;

  // The retrain command comes from the register crossing and is registered
  // once more, beside the alignment, before it reaches the sweep state.
  logic retrain_command;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) retrain_command <= 1'b0;
    else          retrain_command <= retrain;

  link_align #(.PAIRS(PAIRS)) align (
    .clk         (link_clk),
    .rst         (link_rst),
    .raw         (raw),
    .retrain     (retrain_command),
    .idle_error  (idle_error),
    .idle_slip   (idle_slip),
    .loadn       (loadn),
    .direction   (direction),
    .move        (move),
    .setting     (setting),
    .phase       (phase),
    .aligned     (aligned),
    .training    (training)
  );

  link_deframe #(.PAIRS(PAIRS)) deframe (
    .clk            (link_clk),
    .rst            (link_rst),
    .raw            (raw),
    .phase          (phase),
    .aligned        (aligned),
    .idle_error     (idle_error),
    .idle_slip      (idle_slip),
    .trailer_toggle (link_trailer),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word_crc_ok    (word_crc_ok),
    .word_data      (word_data)
  );

  // crossing into the core, or playback in its place
  logic        side_rst;
  logic        read_valid;
  logic [69:0] read_word;
  logic        replace, play_valid, play_toggle, toggle_select;
  logic [69:0] play_word;

  link_fifo #(.WIDTH(70), .DEPTH_LOG2(4)) fifo (
    .write_clk     (link_clk),
    .write_rst     (link_rst),
    .write_valid   (word_valid),
    .write_data    ({word_index, word_crc_ok, word_data}),
    .read_clk      (core_clk),
    .read_rst      (side_rst),
    .replace       (replace),
    .replace_valid (play_valid),
    .replace_data  (play_word),
    .read_valid    (read_valid),
    .read_data     (read_word)
  );

  // clock detector
  logic       heartbeat_meta, heartbeat_sync, heartbeat_last;
  logic [3:0] gap;
  logic [4:0] edges;
  logic       clock_present;

  always_ff @(posedge core_clk) begin
    heartbeat_meta <= heartbeat[2];
    heartbeat_sync <= heartbeat_meta;
    heartbeat_last <= heartbeat_sync;
  end

  always_ff @(posedge core_clk)
    if (core_rst) begin
      gap                <= '0;
      edges              <= '0;
      clock_present      <= 1'b0;
      link_reset_request <= 1'b1;
    end else begin
      if (heartbeat_sync != heartbeat_last) gap <= '0;
      else if (gap != 4'd15) gap <= gap + 1'b1;

      if (gap >= GAP_LIMIT) begin
        clock_present <= 1'b0;
        edges         <= '0;
      end else if (heartbeat_sync != heartbeat_last && !clock_present) begin
        if (edges == PRESENT_EDGES - 1) clock_present <= 1'b1;
        else edges <= edges + 1'b1;
      end

      link_reset_request <= !clock_present || gap >= GAP_LIMIT;
    end

  assign side_rst = core_rst || link_reset_request;

  // The played stream must survive a link reset, so the conversion is held
  // in the link reset only while the stream is live.
  logic stream_rst;

  assign stream_rst = core_rst || (link_reset_request && !replace);

  // status from the link domain
  logic aligned_meta, aligned_sync, running_meta, running_sync, link_ready;

  always_ff @(posedge core_clk)
    if (side_rst) begin
      aligned_meta <= 1'b0;
      aligned_sync <= 1'b0;
      running_meta <= 1'b0;
      running_sync <= 1'b0;
    end else begin
      aligned_meta <= aligned;
      aligned_sync <= aligned_meta;
      running_meta <= link_running;
      running_sync <= running_meta;
    end

  always_ff @(posedge core_clk)
    if (core_rst) healthy <= 1'b0;
    else          healthy <= replace || (!side_rst && clock_present && aligned_sync && running_sync);

  assign link_ready = !side_rst && running_sync;

  // conversion to the common format
  function automatic object_t convert(input logic [63:0] word, input logic [1:0] layout);
    object_t result;
    result       = '0;
    result.valid = word[0];
    case (layout)
      MU: begin
        result.pt           = word[16:1];
        result.eta          = word[30:17];
        result.phi          = word[43:31];
        result.z0           = word[53:44];
        result.charge       = word[54];
        result.charge_valid = 1'b1;
        result.quality      = word[58:55];
        result.isolation    = word[62:59];
      end
      EG: begin
        result.pt           = word[16:1];
        result.eta          = word[43:30];
        result.phi          = word[29:17];
        result.z0           = word[63:54];
        result.charge       = word[52];
        result.charge_valid = word[53];
        result.quality      = word[47:44];
        result.isolation    = word[51:48];
      end
      default: begin
        result.pt      = word[14] ? 16'hFFFF : {word[13:1], 3'b000};
        result.eta     = {word[27:15], 1'b0};
        result.phi     = {word[39:28], 1'b0};
        result.z0      = word[49:40];
        result.quality = word[53:50];
      end
    endcase
    return result;
  endfunction

  logic [4:0]  read_index;
  logic        read_crc_ok;
  logic [63:0] read_data;
  logic        in_packet, header_good, last_good;
  logic [4:0]  expected;
  logic [31:0] header_number, crc_errors;

  assign {read_index, read_crc_ok, read_data} = read_word;

  always_ff @(posedge core_clk)
    if (stream_rst) begin
      obj           <= '0;
      evt           <= '0;
      in_packet     <= 1'b0;
      header_good   <= 1'b0;
      expected      <= '0;
      header_number <= '0;
    end else begin
      obj.valid     <= 1'b0;
      evt.hdr_valid <= 1'b0;
      evt.trl_valid <= 1'b0;

      if (read_valid) begin
        if (read_index == 0) begin
          evt.hdr_valid    <= 1'b1;
          evt.event_number <= read_data[31:0];
          header_number    <= read_data[31:0];
          header_good      <= read_data[63:56] == 8'h5C && read_data[55:54] == 2'(LINK);
          in_packet        <= 1'b1;
          expected         <= 5'd1;
        end else if (in_packet && read_index == expected) begin
          expected <= expected + 1'b1;
          if (read_index <= 24) begin
            obj.valid <= 1'b1;
            obj.coll  <= read_index >= 13;
            obj.index <= (read_index >= 13) ? 4'(read_index - 13) : 4'(read_index - 1);
            obj.obj   <= convert(read_data, (read_index >= 13) ? LAYOUT_B : LAYOUT_A);
          end else begin
            evt.trl_valid    <= 1'b1;
            evt.crc_ok       <= read_crc_ok && header_good && read_data[63:32] == header_number;
            evt.event_number <= read_data[63:32];
            in_packet        <= 1'b0;
          end
        end else begin
          in_packet <= 1'b0;
        end
      end
    end

  // counters keep their values across a link reset
  always_ff @(posedge core_clk)
    if (core_rst) begin
      crc_errors <= '0;
      last_good  <= 1'b0;
    end else if (evt.trl_valid) begin
      last_good <= evt.crc_ok;
      if (!evt.crc_ok) crc_errors <= crc_errors + 1'b1;
    end

  // arrival, a quasi-static machine-domain value taken when two samples agree
  logic [5:0] arrival_meta, arrival_sync, arrival_last, arrival_value;

  always_ff @(posedge core_clk)
    if (core_rst) begin
      arrival_meta  <= '0;
      arrival_sync  <= '0;
      arrival_last  <= '0;
      arrival_value <= '0;
    end else begin
      arrival_meta <= arrival;
      arrival_sync <= arrival_meta;
      arrival_last <= arrival_sync;
      if (arrival_sync == arrival_last) arrival_value <= arrival_sync;
    end

  // registers
  typedef enum logic [1:0] {REG_IDLE, REG_WAIT} reg_state_t;

  reg_state_t  reg_state;
  logic        request_toggle, ack_meta, ack_sync, ack_last;
  logic [2:0]  held_offset;
  logic        held_write;
  logic        held_set;
  logic        ack_toggle;
  logic [31:0] link_rdata;
  logic        hit;
  logic [5:0]  offset;
  reg_rsp_t    own_rsp, memory_rsp;

  assign offset  = reg_req.addr[5:0];
  assign hit     = reg_req.req && reg_req.addr[19:6] == BASE[19:6] && offset[5:1] != 5'b00100
                   && !reg_rsp.ack;
  assign reg_rsp = own_rsp | memory_rsp;

  always_ff @(posedge core_clk)
    if (core_rst) begin
      reg_state      <= REG_IDLE;
      own_rsp        <= '0;
      request_toggle <= 1'b0;
      ack_meta       <= 1'b0;
      ack_sync       <= 1'b0;
      ack_last       <= 1'b0;
      held_offset    <= '0;
      held_write     <= 1'b0;
      held_set       <= 1'b0;
    end else begin
      own_rsp <= '0;
      if (side_rst) begin
        request_toggle <= 1'b0;
        ack_meta       <= 1'b0;
        ack_sync       <= 1'b0;
        ack_last       <= 1'b0;
      end else begin
        ack_meta <= ack_toggle;
        ack_sync <= ack_meta;
        ack_last <= ack_sync;
      end

      case (reg_state)
        REG_IDLE:
          if (hit) begin
            own_rsp.ack <= 1'b1;
            case (offset)
              6'h0: begin
                own_rsp.err   <= reg_req.we;
                own_rsp.rdata <= {28'd0, 1'b0, last_good, aligned_sync, clock_present};
              end
              6'h1: begin
                own_rsp.err   <= reg_req.we;
                own_rsp.rdata <= {26'd0, arrival_value};
              end
              6'h2: begin
                own_rsp.err   <= reg_req.we;
                own_rsp.rdata <= crc_errors;
              end
              6'h3, 6'h4: own_rsp.err <= reg_req.we;
              6'h5, 6'h6, 6'h7:
                if (!link_ready || (reg_req.we && offset != 6'h6)) begin
                  own_rsp.err <= 1'b1;
                end else begin
                  own_rsp.ack    <= 1'b0;
                  held_offset    <= offset[2:0];
                  held_write     <= reg_req.we;
                  held_set       <= reg_req.wdata[0];
                  request_toggle <= ~request_toggle;
                  reg_state      <= REG_WAIT;
                end
              default: own_rsp.err <= 1'b1;
            endcase
          end

        REG_WAIT:
          if (side_rst || !running_sync) begin
            own_rsp.ack <= 1'b1;
            own_rsp.err <= 1'b1;
            reg_state   <= REG_IDLE;
          end else if (ack_sync != ack_last) begin
            own_rsp.ack   <= 1'b1;
            own_rsp.rdata <= link_rdata;
            reg_state     <= REG_IDLE;
          end

        default: reg_state <= REG_IDLE;
      endcase
    end

  // spy and playback
  link_spy #(.LINK(LINK)) memories (
    .clk            (core_clk),
    .rst            (core_rst),
    .slot_marker_tg (slot_marker_tg),
    .stream_valid   (read_valid),
    .stream_word    (read_word),
    .core_taken     (evt.trl_valid),
    .core_crc_ok    (evt.crc_ok),
    .arrival        (arrival_value),
    .replace        (replace),
    .play_valid     (play_valid),
    .play_word      (play_word),
    .play_toggle    (play_toggle),
    .toggle_select  (toggle_select),
    .reg_req        (reg_req),
    .reg_rsp        (memory_rsp)
  );

  // The select follows a switch of the stream once the spy has no trailer
  // in its tap and no stamp to take, and the one extra edge it can make
  // there is accepted.
  assign trailer_seen = toggle_select ? play_toggle : link_trailer;

  // link side of the register crossing
  logic request_meta, request_sync, request_last;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      request_meta <= 1'b0;
      request_sync <= 1'b0;
      request_last <= 1'b0;
      ack_toggle   <= 1'b0;
      link_rdata   <= '0;
      retrain      <= 1'b0;
    end else begin
      request_meta <= request_toggle;
      request_sync <= request_meta;
      request_last <= request_sync;
      retrain      <= 1'b0;
      if (request_sync != request_last) begin
        ack_toggle <= ~ack_toggle;
        case (held_offset)
          3'h5:    link_rdata <= {4'd0, setting[3], setting[2], setting[1], setting[0]};
          3'h7:    link_rdata <= {25'd0, setting[4]};
          default: link_rdata <= {31'd0, training};
        endcase
        if (held_write) retrain <= held_set;
      end
    end

endmodule
