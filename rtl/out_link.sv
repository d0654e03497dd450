// Output link: frames the record bytes, appends the CRC-16 and serializes
// two pairs and the forwarded clock through ODDRX1F at 240 MHz.
// A line byte holds what both pairs send in one 120 MHz cycle, pair 0 on the
// odd bits and pair 1 on the even bits, most significant first. The 240 MHz
// stage sends the upper half of the byte in the first of its two cycles.
module out_link #(
  // "FABRIC" stands in for the I/O registers in the out-of-context timing run,
  // where nextpnr cannot place an ODDRX1F without its pin
  parameter string SERIALIZER = "ODDRX1F"
) (
  input  logic       out_clk,
  input  logic       out_clk2x,
  input  logic       out_rst,

  input  logic       rec_begin,
  input  logic       rec_valid,
  input  logic       rec_last,
  input  logic [7:0] rec_byte,
  input  logic       rec_fresh,
  input  logic       rec_bank,

  output logic [1:0] out_data,
  output logic       out_clock,

  output logic       sent_tg,
  output logic       sent_bank
);

  // idle 1100 and start 1010 on both pairs
  localparam logic [7:0] IDLE_BYTE  = 8'hF0;
  localparam logic [7:0] START_BYTE = 8'hCC;

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--)
      c = (c[15] ^ data[i]) ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    return c;
  endfunction

  // line bytes
  logic [7:0]  line;
  logic [15:0] crc;
  logic [1:0]  crc_left;
  logic        half_tg;

  // The record start comes from across the die, so it enters the line byte
  // only at its last LUT. The keep holds ABC to that.
  (* keep *) logic [7:0] line_next;

  always_comb begin
    if (rec_valid)
      line_next = rec_byte;
    else if (crc_left[0])
      line_next = crc[15:8];
    else if (crc_left[1])
      line_next = crc[7:0];
    else
      line_next = IDLE_BYTE;
  end

  always_ff @(posedge out_clk) begin
    half_tg <= !out_rst && !half_tg;
    if (out_rst)
      line <= IDLE_BYTE;
    else if (rec_begin)
      line <= START_BYTE;
    else
      line <= line_next;
  end

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      crc       <= '1;
      crc_left  <= '0;
      sent_tg   <= 1'b0;
      sent_bank <= 1'b0;
    end else begin
      crc_left <= {crc_left[0], 1'b0};
      if (rec_begin) begin
        crc      <= '1;
        crc_left <= '0;
      end else if (rec_valid) begin
        crc <= crc16_byte(crc, rec_byte);
        if (rec_last)
          crc_left <= 2'b01;
      end else if (!crc_left[0] && crc_left[1] && rec_fresh) begin
        sent_tg   <= !sent_tg;
        sent_bank <= rec_bank;
      end
    end
  end

  // 2:1 stage at 240 MHz
  // The toggle is sampled on every 240 MHz edge, so the two samples differ
  // only in the second half of a 120 MHz cycle. The line byte is captured half
  // a 120 MHz cycle after it changes, a related-clock path of 4.17 ns.
  logic       half_sample, half_delayed;
  logic [1:0] first_bit, second_bit;

  always_ff @(posedge out_clk2x) begin
    half_sample  <= half_tg;
    half_delayed <= half_sample;
    if (half_sample != half_delayed) begin
      first_bit  <= {line[2], line[3]};
      second_bit <= {line[0], line[1]};
    end else begin
      first_bit  <= {line[6], line[7]};
      second_bit <= {line[4], line[5]};
    end
  end

  if (SERIALIZER == "ODDRX1F") begin : io
    for (genvar p = 0; p < 2; p++) begin : pair
      ODDRX1F data_ddr (.SCLK(out_clk2x), .RST(1'b0), .D0(first_bit[p]), .D1(second_bit[p]),
                        .Q(out_data[p]));
    end
    ODDRX1F clock_ddr (.SCLK(out_clk2x), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(out_clock));
  end else begin : fabric
    always_ff @(posedge out_clk2x) begin
      out_data  <= first_bit ^ second_bit;
      out_clock <= 1'b1;
    end
  end

endmodule
