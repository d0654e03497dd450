// RGMII transmitter.
// Sends one frame from the transmit buffer when start is pulsed: preamble and
// SFD, the buffer bytes from base, zero padding up to 60 bytes, and the FCS,
// followed by the interframe gap. TXC comes from the 90 degree PLL output, so
// the PHY's own transmit delay must be off.
module eth_rgmii_tx (
  input  logic        clk,
  input  logic        clk90,
  input  logic        rst,

  input  logic        start,
  input  logic [10:0] base,
  input  logic [10:0] length,
  output logic        busy,

  output logic [10:0] rd_addr,
  input  logic [7:0]  rd_data,

  output logic        txc,
  output logic        tx_ctl,
  output logic [3:0]  txd
);

  localparam int MIN_DATA = 60;
  localparam int GAP      = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP_WAIT} state_t;

  state_t      state;
  logic [10:0] count;
  logic [10:0] remaining;
  logic [31:0] crc, crc_next;
  logic [7:0]  tx_byte;
  logic        tx_en;

  // The end of the data and of the padding are flagged a byte ahead, which
  // keeps the count compares off the state enable, the tightest path at 125 MHz.
  logic        last_byte, short_data, pad_end;

  // The buffer answers two cycles after its address, from the block RAM's
  // output register, so the address runs two bytes ahead of the byte sent.
  logic [7:0] buffer_byte;

  assign buffer_byte = rd_data;

  eth_crc32 u_crc (.crc_in(crc), .data(state == PAD ? 8'h00 : buffer_byte), .crc_out(crc_next));

  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      tx_en   <= 1'b0;
      tx_byte <= '0;
      rd_addr <= '0;
      count   <= '0;
    end else begin
      pad_end <= count == 11'(MIN_DATA - 2);

      case (state)
        IDLE: begin
          tx_en <= 1'b0;
          if (start) begin
            state     <= PREAMBLE;
            count     <= '0;
            remaining <= length;
            rd_addr   <= base;
          end
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_byte <= count == 11'd7 ? 8'hD5 : 8'h55;
          count   <= count + 1'b1;
          crc     <= '1;
          last_byte  <= remaining == 11'd1;
          short_data <= 1'b1;
          if (count >= 11'd6) rd_addr <= rd_addr + 1'b1;
          if (count == 11'd7) begin
            state <= DATA;
            count <= '0;
          end
        end

        DATA: begin
          tx_byte   <= buffer_byte;
          crc       <= crc_next;
          count     <= count + 1'b1;
          remaining <= remaining - 1'b1;
          rd_addr   <= rd_addr + 1'b1;
          last_byte  <= remaining == 11'd2;
          short_data <= count < 11'(MIN_DATA - 2);
          if (last_byte) begin
            state <= short_data ? PAD : FCS;
            if (!short_data) count <= '0;
          end
        end

        PAD: begin
          tx_byte <= 8'h00;
          crc     <= crc_next;
          count   <= count + 1'b1;
          if (pad_end) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          tx_byte <= ~crc[7:0];
          crc     <= crc >> 8;
          count   <= count + 1'b1;
          if (count == 11'd3) begin
            state <= GAP_WAIT;
            count <= '0;
          end
        end

        GAP_WAIT: begin
          tx_en <= 1'b0;
          count <= count + 1'b1;
          if (count == 11'(GAP)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // DDR output, low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : g_oddr
    ODDRX1F u_oddr (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (tx_byte[i]),
      .D1   (tx_byte[i + 4]),
      .Q    (txd[i])
    );
  end

  ODDRX1F u_ctl (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (tx_en),
    .D1   (tx_en),
    .Q    (tx_ctl)
  );

  ODDRX1F u_clk (
    .SCLK (clk90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (txc)
  );

endmodule
