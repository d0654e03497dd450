// RGMII receiver and receive frame buffer.
// Runs on the PHY's receive clock. Each frame is stripped of its preamble and
// SFD and written into a 2 KB buffer, FCS included. A frame with a good FCS,
// no receive error and a legal length is handed to the Ethernet domain by
// flipping frame_tg. The buffer then belongs to the reader until it flips
// free_tg, and frames that arrive meanwhile are dropped.
module eth_rgmii_rx (
  input  logic        eth_rst,

  input  logic        rxc,
  input  logic        rx_ctl,
  input  logic [3:0]  rxd,

  input  logic        clk,
  input  logic [10:0] rd_addr,
  output logic [7:0]  rd_data,
  output logic        frame_tg,
  output logic [10:0] frame_length,
  input  logic        free_tg
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int          MIN_FRAME   = 64;

  logic rx_rst;

  sync_reset u_rx_rst (
    .clk  (rxc),
    .arst (eth_rst),
    .rst  (rx_rst)
  );

  // DDR capture, low nibble and RX_DV on the rising edge
  // eth_rxc reaches the registers through the primary clock tree, so each
  // input passes a fixed delay in its clock-centred mode, which makes up for
  // the tree's insertion delay.
  logic [4:0] rise, fall, delayed;

  for (genvar i = 0; i < 5; i++) begin : g_iddr
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_delay (
      .A (i < 4 ? rxd[i % 4] : rx_ctl),
      .Z (delayed[i])
    );

    IDDRX1F u_iddr (
      .D    (delayed[i]),
      .SCLK (rxc),
      .RST  (1'b0),
      .Q0   (rise[i]),
      .Q1   (fall[i])
    );
  end

  logic       rx_dv, rx_err;
  logic [7:0] rx_byte;

  always_ff @(posedge rxc) begin
    rx_dv   <= rise[4];
    rx_err  <= rise[4] ^ fall[4];
    rx_byte <= {fall[3:0], rise[3:0]};
  end

  // frame buffer, written here and read in the Ethernet domain
  logic        buffer_we;
  logic [10:0] buffer_addr;
  logic [7:0]  buffer_data;

  byte_buffer u_buffer (
    .write_clk    (rxc),
    .write_enable (buffer_we),
    .write_addr   (buffer_addr),
    .write_data   (buffer_data),
    .read_clk     (clk),
    .read_addr    (rd_addr),
    .read_data    (rd_data)
  );

  // buffer ownership
  // The hand-off toggle is never reset, so a reset here cannot fake a frame.
  // verilator lint_off PROCASSINIT
  logic frame_toggle = 1'b0;
  // verilator lint_on PROCASSINIT
  assign frame_tg = frame_toggle;

  logic [1:0] free_sync;
  logic       buffer_free;

  always_ff @(posedge rxc) free_sync <= {free_sync[0], free_tg};

  assign buffer_free = free_sync[1] == frame_toggle;

  // framing
  typedef enum logic [1:0] {WAIT_SFD, RECEIVE, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc, crc_next;
  logic [11:0] count;
  logic        bad;

  eth_crc32 u_crc (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

  always_ff @(posedge rxc) begin
    buffer_we <= 1'b0;

    if (rx_rst) begin
      state <= WAIT_SFD;
      count <= '0;
      bad   <= 1'b0;
      crc   <= '1;
    end else begin
      case (state)
        WAIT_SFD:
          if (rx_dv && rx_byte == 8'hD5) begin
            state <= buffer_free ? RECEIVE : DISCARD;
            count <= '0;
            bad   <= 1'b0;
            crc   <= '1;
          end else if (rx_dv && rx_byte != 8'h55) begin
            state <= DISCARD;
          end

        RECEIVE:
          if (rx_dv) begin
            buffer_we   <= !count[11];
            buffer_addr <= count[10:0];
            buffer_data <= rx_byte;
            crc         <= crc_next;
            bad         <= bad || rx_err;
            if (!count[11]) count <= count + 1'b1;
            else            bad   <= 1'b1;
          end else begin
            state <= WAIT_SFD;
            if (!bad && crc == CRC_RESIDUE && count >= 12'(MIN_FRAME)) begin
              frame_length <= count[10:0];
              frame_toggle <= !frame_toggle;
            end
          end

        default:
          if (!rx_dv) state <= WAIT_SFD;
      endcase
    end
  end

endmodule
