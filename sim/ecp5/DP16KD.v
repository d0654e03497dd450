// Behavioural model of the ECP5 DP16KD block RAM, for simulation only
`timescale 1ps/1ps
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter WID = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // The array holds 1024 words of 18 bits, as the INIT values do. A 9-bit
  // word is one half of an 18-bit word, and the 1, 2 and 4-bit words lie in
  // the low eight bits of a half, so the ninth bit of each half is reached
  // only at widths 9 and up. At width 36 (A writes, B reads) a word is the
  // pair 2k, 2k+1, with the low word on the A data pins.
  reg [17:0] contents [0:1023];

  wire [320*64-1:0] init = {
    INITVAL_3F,
    INITVAL_3E,
    INITVAL_3D,
    INITVAL_3C,
    INITVAL_3B,
    INITVAL_3A,
    INITVAL_39,
    INITVAL_38,
    INITVAL_37,
    INITVAL_36,
    INITVAL_35,
    INITVAL_34,
    INITVAL_33,
    INITVAL_32,
    INITVAL_31,
    INITVAL_30,
    INITVAL_2F,
    INITVAL_2E,
    INITVAL_2D,
    INITVAL_2C,
    INITVAL_2B,
    INITVAL_2A,
    INITVAL_29,
    INITVAL_28,
    INITVAL_27,
    INITVAL_26,
    INITVAL_25,
    INITVAL_24,
    INITVAL_23,
    INITVAL_22,
    INITVAL_21,
    INITVAL_20,
    INITVAL_1F,
    INITVAL_1E,
    INITVAL_1D,
    INITVAL_1C,
    INITVAL_1B,
    INITVAL_1A,
    INITVAL_19,
    INITVAL_18,
    INITVAL_17,
    INITVAL_16,
    INITVAL_15,
    INITVAL_14,
    INITVAL_13,
    INITVAL_12,
    INITVAL_11,
    INITVAL_10,
    INITVAL_0F,
    INITVAL_0E,
    INITVAL_0D,
    INITVAL_0C,
    INITVAL_0B,
    INITVAL_0A,
    INITVAL_09,
    INITVAL_08,
    INITVAL_07,
    INITVAL_06,
    INITVAL_05,
    INITVAL_04,
    INITVAL_03,
    INITVAL_02,
    INITVAL_01,
    INITVAL_00
  };

  integer k;
  initial
    for (k = 0; k < 1024; k = k + 1)
      contents[k] = init[20*k +: 18];

  // pins
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // chip select, the low bit of each character of "0bXYZ"
  wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  wire async_reset = RESETMODE == "ASYNC";
  wire async_reset_a = async_reset & RSTA;
  wire async_reset_b = async_reset & RSTB;

  // word index, bit offset and mask of an access up to 18 bits wide
  function [9:0] word_of(input [13:0] address);
    word_of = address[13:4];
  endfunction

  function [4:0] offset_of(input integer width, input [13:0] address);
    case (width)
      1:       offset_of = 9 * address[3] + address[2:0];
      2:       offset_of = 9 * address[3] + {address[2:1], 1'b0};
      4:       offset_of = 9 * address[3] + {address[2], 2'b00};
      9:       offset_of = 9 * address[3];
      default: offset_of = 0;
    endcase
  endfunction

  function [17:0] field_of(input integer width);
    case (width)
      1:       field_of = 18'h00001;
      2:       field_of = 18'h00003;
      4:       field_of = 18'h0000F;
      9:       field_of = 18'h001FF;
      default: field_of = 18'h3FFFF;
    endcase
  endfunction

  // byte enables sit on the low address pins at 18 and 36 bits
  function [17:0] mask_of(input integer width, input [13:0] address, input [1:0] enables);
    if (width >= 18) mask_of = {{9{enables[1]}}, {9{enables[0]}}};
    else             mask_of = field_of(width) << offset_of(width, address);
  endfunction

  function [17:0] read_of(input integer width, input [17:0] word, input [13:0] address);
    read_of = (word >> offset_of(width, address)) & field_of(width);
  endfunction

  function [17:0] merge(input [17:0] old, input [17:0] written, input [17:0] mask);
    merge = (old & ~mask) | (written & mask);
  endfunction

  // writes
  wire write_a = CEA && WEA && select_a;
  wire write_b = CEB && WEB && select_b && DATA_WIDTH_B != 36;
  wire [9:0]  word_a = word_of(address_a);
  wire [9:0]  word_b = word_of(address_b);
  wire [9:0]  pair_a = {address_a[13:5], 1'b0};
  wire [9:0]  pair_b = {address_b[13:5], 1'b0};
  wire [17:0] mask_a = mask_of(DATA_WIDTH_A, address_a, address_a[1:0]);
  wire [17:0] mask_a_high = {{9{address_a[3]}}, {9{address_a[2]}}};
  wire [17:0] shifted_a = data_a << offset_of(DATA_WIDTH_A, address_a);
  wire [17:0] mask_b = mask_of(DATA_WIDTH_B, address_b, address_b[1:0]);
  wire [17:0] shifted_b = data_b << offset_of(DATA_WIDTH_B, address_b);

  always @(posedge clock_a)
    if (write_a) begin
      if (DATA_WIDTH_A == 36) begin
        contents[pair_a]         <= merge(contents[pair_a], data_a, mask_a);
        contents[pair_a + 10'd1] <= merge(contents[pair_a + 10'd1], data_b, mask_a_high);
      end else
        contents[word_a] <= merge(contents[word_a], shifted_a, mask_a);
    end

  always @(posedge clock_b)
    if (write_b)
      contents[word_b] <= merge(contents[word_b], shifted_b, mask_b);

  // Output latches, 36 bits on B for the wide read. Reads see the array
  // before this edge's writes, so a read on one port of the word that the
  // other port writes on the same edge returns the old data.
`ifdef DP16KD_START_X
  reg [17:0] latch_a = 18'bx, register_a = 18'bx;
  reg [35:0] latch_b = 36'bx, register_b = 36'bx;
`else
  reg [17:0] latch_a = 18'd0, register_a = 18'd0;
  reg [35:0] latch_b = 36'd0, register_b = 36'd0;
`endif

  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a || RSTA)
      latch_a <= 18'd0;
    else if (CEA && select_a && DATA_WIDTH_A != 36) begin
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        latch_a <= read_of(DATA_WIDTH_A, contents[word_a], address_a);
      else if (WRITEMODE_A == "WRITETHROUGH")
        latch_a <= read_of(DATA_WIDTH_A, merge(contents[word_a], shifted_a, mask_a), address_a);
    end

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b || RSTB)
      latch_b <= 36'd0;
    else if (CEB && select_b) begin
      if (DATA_WIDTH_B == 36)
        latch_b <= {contents[pair_b + 10'd1], contents[pair_b]};
      else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        latch_b <= {18'd0, read_of(DATA_WIDTH_B, contents[word_b], address_b)};
      else if (WRITEMODE_B == "WRITETHROUGH")
        latch_b <= {18'd0, read_of(DATA_WIDTH_B, merge(contents[word_b], shifted_b, mask_b), address_b)};
    end

  // output registers
  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a || RSTA) register_a <= 18'd0;
    else if (OCEA)             register_a <= latch_a;

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b || RSTB) register_b <= 36'd0;
    else if (OCEB)             register_b <= latch_b;

  wire [17:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : DATA_WIDTH_A == 36 ? 18'd0 : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];
endmodule
