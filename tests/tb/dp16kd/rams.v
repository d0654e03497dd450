// Memories that Yosys maps to DP16KD blocks, for the check of our block model
module ram_set (
  input             clk,
  input             clk_b,
  input             rst,
  input             en,
  input      [1:0]  we,
  input      [3:0]  we_wide,
  input      [13:0] addr_a,
  input      [13:0] addr_b,
  input      [35:0] din,
  output     [17:0] q_before,
  output     [8:0]  q_through,
  output     [3:0]  q_hold,
  output     [35:0] q_wide,
  output     [17:0] q_port_a,
  output     [17:0] q_port_b,
  output     [17:0] q_sync,
  output     [17:0] q_async,
  output     [17:0] q_rom18,
  output     [8:0]  q_rom9,
  output     [3:0]  q_rom4,
  output     [1:0]  q_rom2,
  output     [8:0]  q_narrow_a,
  output     [8:0]  q_narrow_b,
  output            q_rom1
);

  // 1K x 18, byte writes, read before write
  (* ram_style = "block" *) reg [17:0] old_first [0:1023];
  reg [17:0] old_first_q;

  always @(posedge clk)
    if (en) begin
      if (we[0]) old_first[addr_a[9:0]][8:0] <= din[8:0];
      if (we[1]) old_first[addr_a[9:0]][17:9] <= din[17:9];
      old_first_q <= old_first[addr_a[9:0]];
    end

  assign q_before = old_first_q;

  // 2K x 9, write through
  (* ram_style = "block" *) reg [8:0] through [0:2047];
  reg [10:0] through_addr;

  always @(posedge clk) begin
    if (we[0]) through[addr_a[10:0]] <= din[8:0];
    through_addr <= addr_a[10:0];
  end

  assign q_through = through[through_addr];

  // 4K x 4, output held while writing
  (* ram_style = "block" *) reg [3:0] hold [0:4095];
  reg [3:0] hold_q;

  always @(posedge clk)
    if (we[0]) hold[addr_a[11:0]] <= din[3:0];
    else       hold_q <= hold[addr_a[11:0]];

  assign q_hold = hold_q;

  // 512 x 36, one write and one read port, four byte enables
  (* ram_style = "block" *) reg [35:0] wide [0:511];
  reg [35:0] wide_q;

  always @(posedge clk) begin
    if (we_wide[0]) wide[addr_a[8:0]][8:0] <= din[8:0];
    if (we_wide[1]) wide[addr_a[8:0]][17:9] <= din[17:9];
    if (we_wide[2]) wide[addr_a[8:0]][26:18] <= din[26:18];
    if (we_wide[3]) wide[addr_a[8:0]][35:27] <= din[35:27];
  end

  always @(posedge clk_b) wide_q <= wide[addr_b[8:0]];

  assign q_wide = wide_q;

  // 1K x 18 with two read and write ports on two clocks
  (* ram_style = "block" *) reg [17:0] both [0:1023];
  reg [17:0] port_a_q, port_b_q;

  always @(posedge clk) begin
    if (we[0]) both[addr_a[9:0]] <= din[17:0];
    port_a_q <= both[addr_a[9:0]];
  end

  always @(posedge clk_b) begin
    if (we[1]) both[addr_b[9:0]] <= din[35:18];
    port_b_q <= both[addr_b[9:0]];
  end

  assign q_port_a = port_a_q;
  assign q_port_b = port_b_q;

  // read data with synchronous and asynchronous reset
  (* ram_style = "block" *) reg [17:0] sync_mem [0:1023];
  (* ram_style = "block" *) reg [17:0] async_mem [0:1023];
  reg [17:0] sync_q, async_q;

  always @(posedge clk) begin
    if (we[0]) sync_mem[addr_a[9:0]] <= din[17:0];
    if (we[1]) async_mem[addr_a[9:0]] <= din[35:18];
  end

  always @(posedge clk)
    if (rst)     sync_q <= 18'd0;
    else if (en) sync_q <= sync_mem[addr_b[9:0]];

  always @(posedge clk or posedge rst)
    if (rst) async_q <= 18'd0;
    else     async_q <= async_mem[addr_b[9:0]];

  assign q_sync = sync_q;
  assign q_async = async_q;

  // 2K x 9 with a read port on each clock
  (* ram_style = "block" *) reg [8:0] narrow [0:2047];
  reg [8:0] narrow_a_q, narrow_b_q;

  always @(posedge clk) begin
    if (we[1]) narrow[addr_a[10:0]] <= din[17:9];
    narrow_a_q <= narrow[addr_a[10:0]];
  end

  always @(posedge clk_b) narrow_b_q <= narrow[addr_b[10:0]];

  assign q_narrow_a = narrow_a_q;
  assign q_narrow_b = narrow_b_q;

  // ROMs of every width, so that the INITVAL layout is read back
  (* ram_style = "block" *) reg [17:0] rom18 [0:1023];
  (* ram_style = "block" *) reg [8:0]  rom9 [0:2047];
  (* ram_style = "block" *) reg [3:0]  rom4 [0:4095];
  (* ram_style = "block" *) reg [1:0]  rom2 [0:8191];
  (* ram_style = "block" *) reg        rom1 [0:16383];
  reg [17:0] rom18_q;
  reg [8:0]  rom9_q;
  reg [3:0]  rom4_q;
  reg [1:0]  rom2_q;
  reg        rom1_q;

  integer i;
  initial begin
    for (i = 0; i < 1024; i = i + 1) rom18[i] = (i * 18'd40503 + 18'd7) ^ (i << 7);
    for (i = 0; i < 2048; i = i + 1) rom9[i] = (i * 9'd211) ^ (i >> 3);
    for (i = 0; i < 4096; i = i + 1) rom4[i] = (i * 4'd7) ^ (i >> 4) ^ (i >> 9);
    for (i = 0; i < 8192; i = i + 1) rom2[i] = (i ^ (i >> 2) ^ (i >> 5) ^ (i >> 11)) & 2'd3;
    for (i = 0; i < 16384; i = i + 1) rom1[i] = ^(i & 14'h2A5B);
  end

  always @(posedge clk) begin
    rom18_q <= rom18[addr_b[9:0]];
    rom9_q  <= rom9[addr_b[10:0]];
    rom4_q  <= rom4[addr_b[11:0]];
    rom2_q  <= rom2[addr_b[12:0]];
    rom1_q  <= rom1[addr_b[13:0]];
  end

  assign q_rom18 = rom18_q;
  assign q_rom9 = rom9_q;
  assign q_rom4 = rom4_q;
  assign q_rom2 = rom2_q;
  assign q_rom1 = rom1_q;

endmodule
