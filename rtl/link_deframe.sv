// Word boundary, 20-to-64 gearbox and CRC-32 of one link, in the link domain.
// Each pair's beat is cut from its last two IDDRX2F words at the trained bit
// phase. The start beat is hunted on every pair between packets, and a pair
// that shows it one cycle early is delayed by a cycle, so the word boundary is
// taken afresh from every packet. The 84 packet beats are packed into 26
// words, and the trailer carries the CRC verdict into the FIFO.
module link_deframe #(
  parameter int PAIRS = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [PAIRS-1:0][3:0] raw,
  input  logic [PAIRS-1:0][1:0] phase,
  input  logic                  aligned,
  output logic                  idle_error,
  output logic                  idle_slip,
  output logic                  trailer_toggle,
  output logic                  word_valid,
  output logic [4:0]            word_index,
  output logic                  word_crc_ok,
  output logic [63:0]           word_data
);

  localparam logic [3:0] IDLE  = 4'b0011;   // 1 1 0 0, earliest bit first
  localparam logic [3:0] START = 4'b0101;   // 1 0 1 0
  localparam int LAST_BEAT = 83;

  // beats at the bit phase
  logic [PAIRS-1:0][3:0] raw_last, beat, beat_last;
  logic [PAIRS-1:0]      idle_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      raw_last  <= '0;
      beat      <= '0;
      beat_last <= '0;
      idle_last <= '0;
    end else begin
      raw_last  <= raw;
      beat_last <= beat;
      for (int p = 0; p < PAIRS; p++) idle_last[p] <= (beat[p] == IDLE);
      for (int p = 0; p < PAIRS; p++) beat[p] <= 4'({raw[p], raw_last[p]} >> phase[p]);
    end

  // word boundary
  logic [PAIRS-1:0] start_now, start_last, lag, violation;
  logic             found, running;
  logic [6:0]       beat_number;
  logic [2:0]       bad_run;

  always_comb
    for (int p = 0; p < PAIRS; p++) begin
      start_now[p] = (beat[p] == START);
      violation[p] = (beat[p] != START) && (beat[p] != IDLE);
    end

  // A pair that showed the start pattern after an idle beat has started,
  // whatever it shows next, because a pair that leads by a beat can repeat
  // the pattern in its first packet beat.
  assign found = aligned && !running && ((start_last | start_now) == '1) &&
                 ((start_now & ~start_last) != '0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_last  <= '0;
      lag         <= '0;
      running     <= 1'b0;
      beat_number <= '0;
      bad_run     <= '0;
      idle_error  <= 1'b0;
    end else begin
      start_last <= start_now & idle_last;
      idle_error <= 1'b0;

      if (found) begin
        lag         <= start_last;
        running     <= 1'b1;
        beat_number <= '0;
      end else if (running) begin
        beat_number <= beat_number + 1'b1;
        if (beat_number == LAST_BEAT || !aligned) running <= 1'b0;
      end

      // outside packets every pair must show idle or start
      if (!aligned || running || violation == '0) bad_run <= '0;
      else if (bad_run == 3) begin
        bad_run    <= '0;
        idle_error <= 1'b1;
      end else begin
        bad_run <= bad_run + 1'b1;
      end
    end

  // Slips. One to three bad beats between packets that are followed by four
  // good ones come from sampling near an edge. Bad data goes on and ends in
  // an idle error, and a packet with a bad CRC never shows here. The beat of
  // a start is left out, because a pair that leads by a beat shows its first
  // packet beat there.
  logic       slip_open;
  logic [1:0] good_run;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slip_open <= 1'b0;
      good_run  <= '0;
      idle_slip <= 1'b0;
    end else begin
      idle_slip <= 1'b0;
      if (!aligned || running || found || (bad_run == 3 && violation != '0)) begin
        slip_open <= 1'b0;
        good_run  <= '0;
      end else if (violation != '0) begin
        slip_open <= 1'b1;
        good_run  <= '0;
      end else if (slip_open) begin
        good_run <= good_run + 1'b1;
        if (good_run == 3) begin
          slip_open <= 1'b0;
          idle_slip <= 1'b1;
        end
      end
    end

  // the trailer toggle feeds the machine domain, so a reset must not flip it
  logic trailer_flag = 1'b0;

  always_ff @(posedge clk)
    if (!rst && running && beat_number == LAST_BEAT) trailer_flag <= ~trailer_flag;

  assign trailer_toggle = trailer_flag;

  // packet beat, stream bit s[20k] at the top
  logic [19:0] stream;

  always_comb
    for (int p = 0; p < PAIRS; p++)
      for (int i = 0; i < 4; i++)
        stream[19 - 4*p - i] = lag[p] ? beat_last[p][i] : beat[p][i];

  logic [19:0] packet_beat;
  logic        packet_valid, packet_first, packet_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      packet_beat  <= '0;
      packet_valid <= 1'b0;
      packet_first <= 1'b0;
      packet_last  <= 1'b0;
    end else begin
      packet_beat  <= stream;
      packet_valid <= running && aligned;
      packet_first <= running && aligned && beat_number == 0;
      packet_last  <= running && aligned && beat_number == LAST_BEAT;
    end

  // 20 to 64 bit gearbox. The fill that the beat in packet_beat brings is
  // kept ready in a register, so bit 6 tells that a word is complete and bits
  // 4 to 2 where it sits. It is loaded with 20 together with the first beat,
  // which is safe because packets are at least one idle beat apart.
  logic [63:0] store;
  logic [6:0]  joined_fill;
  logic [83:0] joined;
  logic [63:0] gear_word;
  logic        gear_valid;
  logic [4:0]  gear_index, next_index;

  assign joined = {store, packet_beat};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store       <= '0;
      joined_fill <= 7'd20;
      gear_word   <= '0;
      gear_valid  <= 1'b0;
      gear_index  <= '0;
      next_index  <= '0;
    end else begin
      gear_valid <= 1'b0;
      if (running && aligned && beat_number == 0) begin
        joined_fill <= 7'd20;
      end else if (packet_valid) begin
        joined_fill <= (joined_fill[6] ? joined_fill - 7'd64 : joined_fill) + 7'd20;
      end

      if (packet_valid) begin
        store <= joined[63:0];
        if (packet_first) next_index <= '0;
        if (joined_fill[6]) begin
          gear_valid <= 1'b1;
          gear_index <= next_index;
          next_index <= next_index + 1'b1;
          case (joined_fill[4:2])
            3'd0:    gear_word <= joined[63:0];
            3'd1:    gear_word <= joined[67:4];
            3'd2:    gear_word <= joined[71:8];
            3'd3:    gear_word <= joined[75:12];
            default: gear_word <= joined[79:16];
          endcase
        end
      end
    end

  assign word_valid = gear_valid;
  assign word_index = gear_index;
  assign word_data  = gear_word;

  // CRC-32/MPEG-2 of the packet beats, one step of 20 bits per beat
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [19:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 19; i >= 0; i--) begin
      logic feedback;
      feedback = c[31] ^ data[i];
      c = {c[30:0], 1'b0};
      if (feedback) c = c ^ 32'h04C1_1DB7;
    end
    return c;
  endfunction

  // The step is applied as a constant XOR matrix, so that each bit is one
  // flat parity. The data bits are added to the state bits that reach the
  // top of the register at the same time, so one matrix does for both.
  function automatic logic [31:0][31:0] step_matrix();
    logic [31:0][31:0] matrix;
    for (int k = 0; k < 32; k++) begin
      logic [31:0] column;
      column = crc_step(32'd1 << k, 20'd0);
      for (int j = 0; j < 32; j++) matrix[j][k] = column[j];
    end
    return matrix;
  endfunction

  localparam logic [31:0][31:0] STEP = step_matrix();

  // The register runs over the whole packet, trailer included, so it ends at
  // zero exactly when the trailer's CRC field matches. The 16 pad bits of the
  // last beat are masked, because the gearbox never passes them on either.
  logic [31:0] crc, crc_in, mixed;
  logic [19:0] crc_data;

  always_comb begin
    crc_in   = packet_first ? 32'hFFFF_FFFF : crc;
    crc_data = packet_last ? {packet_beat[19:16], 16'd0} : packet_beat;
    mixed    = {crc_in[31:12] ^ crc_data, crc_in[11:0]};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) crc <= '1;
    else if (packet_valid)
      for (int j = 0; j < 32; j++) crc[j] <= ^(mixed & STEP[j]);

  assign word_crc_ok = (crc == '0);

endmodule
