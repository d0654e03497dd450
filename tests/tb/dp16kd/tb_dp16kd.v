// Our DP16KD model under Yosys-mapped memories, against their own RTL
`timescale 1ps/1ps
module tb_dp16kd;
  reg         clk = 1'b0, clk_b = 1'b0;
  reg         rst = 1'b0, en = 1'b0;
  reg  [1:0]  we = 2'b0;
  reg  [3:0]  we_wide = 4'b0;
  reg  [13:0] addr_a = 14'd0, addr_b = 14'd0;
  reg  [35:0] din = 36'd0;

  // The edges of clk_b fall 750 ps off the 1 ns grid of clk and of the
  // input changes, so they never meet. A read on one port of a word written
  // on the same edge by the other port is not defined for the block.
  always #5000 clk = ~clk;
  initial begin
    #2250;
    forever #6500 clk_b = ~clk_b;
  end

  wire [17:0] rtl_before, net_before, rtl_port_a, net_port_a, rtl_port_b, net_port_b;
  wire [17:0] rtl_sync, net_sync, rtl_async, net_async, rtl_rom18, net_rom18;
  wire [8:0]  rtl_through, net_through, rtl_rom9, net_rom9;
  wire [8:0]  rtl_narrow_a, net_narrow_a, rtl_narrow_b, net_narrow_b;
  wire [3:0]  rtl_hold, net_hold, rtl_rom4, net_rom4;
  wire [35:0] rtl_wide, net_wide;
  wire [1:0]  rtl_rom2, net_rom2;
  wire        rtl_rom1, net_rom1;

  ram_set rtl (
    .clk(clk), .clk_b(clk_b), .rst(rst), .en(en), .we(we), .we_wide(we_wide),
    .addr_a(addr_a), .addr_b(addr_b), .din(din),
    .q_before(rtl_before), .q_through(rtl_through), .q_hold(rtl_hold), .q_wide(rtl_wide),
    .q_port_a(rtl_port_a), .q_port_b(rtl_port_b), .q_sync(rtl_sync), .q_async(rtl_async),
    .q_rom18(rtl_rom18), .q_rom9(rtl_rom9), .q_rom4(rtl_rom4), .q_rom2(rtl_rom2), .q_rom1(rtl_rom1),
    .q_narrow_a(rtl_narrow_a), .q_narrow_b(rtl_narrow_b)
  );

  ram_set_net net (
    .clk(clk), .clk_b(clk_b), .rst(rst), .en(en), .we(we), .we_wide(we_wide),
    .addr_a(addr_a), .addr_b(addr_b), .din(din),
    .q_before(net_before), .q_through(net_through), .q_hold(net_hold), .q_wide(net_wide),
    .q_port_a(net_port_a), .q_port_b(net_port_b), .q_sync(net_sync), .q_async(net_async),
    .q_rom18(net_rom18), .q_rom9(net_rom9), .q_rom4(net_rom4), .q_rom2(net_rom2), .q_rom1(net_rom1),
    .q_narrow_a(net_narrow_a), .q_narrow_b(net_narrow_b)
  );

  // comparison, bits still x in the RTL excepted
  integer errors = 0, compared = 0;

  task check(input [8*10-1:0] name, input [35:0] expected, input [35:0] seen);
    integer i;
    reg bad;
    begin
      bad = 1'b0;
      for (i = 0; i < 36; i = i + 1)
        if (expected[i] !== 1'bx && expected[i] !== seen[i]) bad = 1'b1;
      compared = compared + 1;
      if (bad) begin
        errors = errors + 1;
        if (errors <= 20) $display("[%0t] FAIL %0s: RTL %h, netlist %h", $time, name, expected, seen);
      end
    end
  endtask

  always @(negedge clk) begin
    check("before", rtl_before, net_before);
    check("through", rtl_through, net_through);
    check("hold", rtl_hold, net_hold);
    check("port_a", rtl_port_a, net_port_a);
    check("sync", rtl_sync, net_sync);
    check("async", rtl_async, net_async);
    check("rom18", rtl_rom18, net_rom18);
    check("rom9", rtl_rom9, net_rom9);
    check("rom4", rtl_rom4, net_rom4);
    check("rom2", rtl_rom2, net_rom2);
    check("rom1", rtl_rom1, net_rom1);
    check("narrow_a", rtl_narrow_a, net_narrow_a);
  end

  always @(negedge clk_b) begin
    check("wide", rtl_wide, net_wide);
    check("port_b", rtl_port_b, net_port_b);
    check("narrow_b", rtl_narrow_b, net_narrow_b);
  end

  // Addresses fall in a narrow window half the time, so that writes and
  // reads of one word follow each other closely.
  function [13:0] pick(input integer seed_unused);
    pick = ($random & 1) ? ($random & 14'h001F) : $random;
  endfunction

  // Settings Yosys never sets, on one block driven directly: output
  // registers and chip select, A at 18 bits and B at 9 bits on the same
  // words, so the two widths must agree on where each half lies.
  reg         direct_clk = 1'b0;
  reg  [17:0] direct_din = 18'd0;
  reg  [13:0] direct_addr_a = 14'd0, direct_addr_b = 14'd0;
  reg  [2:0]  direct_cs_a = 3'd0, direct_cs_b = 3'd0;
  reg         direct_we = 1'b0, direct_oce = 1'b0;
  wire [17:0] direct_doa, direct_dob;
  integer     direct_errors = 0;

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(9), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .CSDECODE_A("0b101"), .CSDECODE_B("0b011"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .RESETMODE("SYNC"), .INITVAL_00(320'h0)
  ) direct (
    .DIA17(direct_din[17]), .DIA16(direct_din[16]), .DIA15(direct_din[15]), .DIA14(direct_din[14]),
    .DIA13(direct_din[13]), .DIA12(direct_din[12]), .DIA11(direct_din[11]), .DIA10(direct_din[10]),
    .DIA9(direct_din[9]), .DIA8(direct_din[8]), .DIA7(direct_din[7]), .DIA6(direct_din[6]),
    .DIA5(direct_din[5]), .DIA4(direct_din[4]), .DIA3(direct_din[3]), .DIA2(direct_din[2]),
    .DIA1(direct_din[1]), .DIA0(direct_din[0]),
    .ADA13(direct_addr_a[13]), .ADA12(direct_addr_a[12]), .ADA11(direct_addr_a[11]), .ADA10(direct_addr_a[10]),
    .ADA9(direct_addr_a[9]), .ADA8(direct_addr_a[8]), .ADA7(direct_addr_a[7]), .ADA6(direct_addr_a[6]),
    .ADA5(direct_addr_a[5]), .ADA4(direct_addr_a[4]), .ADA3(direct_addr_a[3]), .ADA2(direct_addr_a[2]),
    .ADA1(direct_addr_a[1]), .ADA0(direct_addr_a[0]),
    .CEA(1'b1), .OCEA(direct_oce), .CLKA(direct_clk), .WEA(direct_we), .RSTA(1'b0),
    .CSA2(direct_cs_a[2]), .CSA1(direct_cs_a[1]), .CSA0(direct_cs_a[0]),
    .DOA17(direct_doa[17]), .DOA16(direct_doa[16]), .DOA15(direct_doa[15]), .DOA14(direct_doa[14]),
    .DOA13(direct_doa[13]), .DOA12(direct_doa[12]), .DOA11(direct_doa[11]), .DOA10(direct_doa[10]),
    .DOA9(direct_doa[9]), .DOA8(direct_doa[8]), .DOA7(direct_doa[7]), .DOA6(direct_doa[6]),
    .DOA5(direct_doa[5]), .DOA4(direct_doa[4]), .DOA3(direct_doa[3]), .DOA2(direct_doa[2]),
    .DOA1(direct_doa[1]), .DOA0(direct_doa[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(direct_addr_b[13]), .ADB12(direct_addr_b[12]), .ADB11(direct_addr_b[11]), .ADB10(direct_addr_b[10]),
    .ADB9(direct_addr_b[9]), .ADB8(direct_addr_b[8]), .ADB7(direct_addr_b[7]), .ADB6(direct_addr_b[6]),
    .ADB5(direct_addr_b[5]), .ADB4(direct_addr_b[4]), .ADB3(direct_addr_b[3]), .ADB2(direct_addr_b[2]),
    .ADB1(direct_addr_b[1]), .ADB0(direct_addr_b[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(direct_clk), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(direct_cs_b[2]), .CSB1(direct_cs_b[1]), .CSB0(direct_cs_b[0]),
    .DOB17(direct_dob[17]), .DOB16(direct_dob[16]), .DOB15(direct_dob[15]), .DOB14(direct_dob[14]),
    .DOB13(direct_dob[13]), .DOB12(direct_dob[12]), .DOB11(direct_dob[11]), .DOB10(direct_dob[10]),
    .DOB9(direct_dob[9]), .DOB8(direct_dob[8]), .DOB7(direct_dob[7]), .DOB6(direct_dob[6]),
    .DOB5(direct_dob[5]), .DOB4(direct_dob[4]), .DOB3(direct_dob[3]), .DOB2(direct_dob[2]),
    .DOB1(direct_dob[1]), .DOB0(direct_dob[0])
  );

  task direct_tick;
    begin
      #5000 direct_clk = 1'b1;
      #5000 direct_clk = 1'b0;
    end
  endtask

  task direct_expect(input [17:0] seen, input [17:0] expected, input [8*24-1:0] what);
    if (seen !== expected) begin
      direct_errors = direct_errors + 1;
      $display("[%0t] FAIL direct %0s: %h, expected %h", $time, what, seen, expected);
    end
  endtask

  task direct_check;
    begin
      // word 5 written with A selected, word 6 with A not selected
      direct_cs_a = 3'b101;
      direct_we = 1'b1;
      direct_addr_a = 14'd5 << 4 | 14'b11;
      direct_din = 18'h2A5C3;
      direct_tick;
      direct_cs_a = 3'b100;
      direct_addr_a = 14'd6 << 4 | 14'b11;
      direct_din = 18'h1FFFF;
      direct_tick;

      // A reads word 5 two edges later, the output register held by OCEA
      direct_cs_a = 3'b101;
      direct_we = 1'b0;
      direct_addr_a = 14'd5 << 4;
      direct_oce = 1'b1;
      direct_tick;
      direct_expect(direct_doa, 18'h0, "A before the register");
      direct_tick;
      direct_expect(direct_doa, 18'h2A5C3, "A through the register");
      direct_addr_a = 14'd6 << 4;
      direct_oce = 1'b0;
      direct_tick;
      direct_tick;
      direct_expect(direct_doa, 18'h2A5C3, "A held with OCEA low");
      direct_oce = 1'b1;
      direct_tick;
      direct_expect(direct_doa, 18'h0, "A word 6 never written");

      // B reads the two halves of word 5 through its register, and nothing
      // when not selected
      direct_cs_b = 3'b011;
      direct_addr_b = 14'd5 << 4;
      direct_tick;
      direct_addr_b = 14'd5 << 4 | 14'b1000;
      direct_tick;
      direct_expect(direct_dob, {9'd0, 9'h1C3}, "B low half");
      direct_cs_b = 3'b111;
      direct_addr_b = 14'd5 << 4;
      direct_tick;
      direct_expect(direct_dob, {9'd0, 9'h152}, "B high half");
      direct_tick;
      direct_expect(direct_dob, {9'd0, 9'h152}, "B held when not selected");
    end
  endtask

  integer cycle;
  initial begin
    for (cycle = 0; cycle < 8000 + 16384; cycle = cycle + 1) begin
      @(posedge clk);
      #1000;
      en = ($random & 7) != 0;
      we = $random;
      we_wide = $random;
      rst = ($random & 63) == 0;
      addr_a = pick(0);
      addr_b = cycle < 8000 ? pick(0) : cycle - 8000;
      din = {$random, $random};
    end
    direct_check();
    $display("RESULT DP16KD model: %0d comparisons, %0d mismatches, %0d direct errors",
             compared, errors, direct_errors);
    if (errors != 0 || direct_errors != 0 || compared < 300000) $fatal(1, "DP16KD model check failed");
    $display("RESULT PASS");
    $finish;
  end
endmodule
