// Serializer for one input link: five data pairs and a DDR forwarded clock
module tb_link_tx #(
  parameter int LINK = 0
) (
  output logic       link_clk,
  output logic [4:0] link_data
);
  import tb_pkg::*;

  // vector set
  logic [63:0] words [MAX_EVENTS][26];
  byte         status [MAX_EVENTS];
  int          loaded = 0;

  // per-pair skew and the link's slow drift against the machine clock
  real skew [5];
  real drift_ps = 400.0;
  int  drift_frames = 40;
  real base_ps;

  localparam byte FRAME_IDLE = 0, FRAME_WARM = 1, FRAME_VECTOR = 2;

  // packet cache, one entry per frame modulo 4
  logic [63:0] cache_words [4][26];
  int          cache_frame [4] = '{-1, -1, -1, -1};
  byte         cache_kind [4];

  function automatic void load(string dir);
    int fd, event_number, count, index;
    string line, word, code;
    logic [63:0] w [26];
    fd = $fopen($sformatf("%s/link%0d.txt", dir, LINK), "r");
    if (fd == 0) begin
      fail($sformatf("link %0d: cannot open %s/link%0d.txt", LINK, dir, LINK));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (first_word(line) == "") continue;
      count = word_count(line);
      void'($sscanf(line, "%d %s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      event_number, code, w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7], w[8],
                      w[9], w[10], w[11], w[12], w[13], w[14], w[15], w[16], w[17], w[18],
                      w[19], w[20], w[21], w[22], w[23], w[24], w[25]));
      index = event_number - first_event;
      if (index < 0 || index >= MAX_EVENTS) begin
        fail($sformatf("link %0d: event %0d outside the run", LINK, event_number));
        continue;
      end
      case (code)
        "ok":     status[index] = ST_OK;
        "crc":    status[index] = ST_CRC;
        "absent": status[index] = ST_ABSENT;
        "lost":   status[index] = ST_LOST;
        default:  fail($sformatf("link %0d: bad status '%s'", LINK, code));
      endcase
      if (status[index] inside {ST_OK, ST_CRC}) begin
        if (count != 28) fail($sformatf("link %0d: event %0d has %0d fields", LINK, event_number, count));
        words[index] = w;
        // the vectors must agree with our own CRC, both ways
        if ((packet_crc(w) == w[25][31:0]) != (status[index] == ST_OK))
          fail($sformatf("link %0d: event %0d CRC does not match its status '%s'",
                         LINK, event_number, code));
      end
      loaded = index + 1 > loaded ? index + 1 : loaded;
    end
    $fclose(fd);
  endfunction

  // header, empty objects and a good trailer for a warm-up event
  function automatic void warm_packet(int number, output logic [63:0] w [26]);
    for (int i = 0; i < 26; i++) w[i] = '0;
    w[0] = {8'h5C, 2'(LINK), 6'd0, 12'd0, 4'd0, 32'(number)};
    w[25][63:32] = 32'(number);
    w[25][31:0] = packet_crc(w);
  endfunction

  function automatic byte frame_kind(int frame);
    int index;
    if (frame >= warm_first_frame && frame < warm_first_frame + warm_events) return FRAME_WARM;
    index = frame - vector_first_frame;
    if (index >= 0 && index < vector_events && status[index] inside {ST_OK, ST_CRC}) return FRAME_VECTOR;
    return FRAME_IDLE;
  endfunction

  function automatic void fill_cache(int frame);
    int slot = frame % 4;
    logic [63:0] w [26];
    cache_frame[slot] = frame;
    cache_kind[slot] = frame_kind(frame);
    if (cache_kind[slot] == FRAME_WARM) begin
      warm_packet(warm_base + frame - warm_first_frame, w);
      if (warm_crc_bad(LINK, warm_base + frame - warm_first_frame)) w[25][16] = ~w[25][16];
      cache_words[slot] = w;
    end else if (cache_kind[slot] == FRAME_VECTOR && frame - vector_first_frame < live_blank_events) begin
      warm_packet(first_event + frame - vector_first_frame, w);
      cache_words[slot] = w;
    end else if (cache_kind[slot] == FRAME_VECTOR) begin
      cache_words[slot] = words[frame - vector_first_frame];
    end
  endfunction

  // inside the hold, less its good spell
  function automatic bit in_hold_time(longint n);
    return LINK == hold_link && n >= hold_first_bit && n < hold_end_bit
           && !(n >= hold_gap_first_bit && n < hold_gap_end_bit);
  endfunction

  // clock stopped for bit index n (frame * 432 + bit in frame)
  function automatic bit clock_lost(longint n);
    longint stop, resume;
    if (n / 432 < links_on_frame) return 1;
    if (LINK == clock_off_link && n / 432 >= clock_off_first && n / 432 <= clock_off_last) return 1;
    if (hold_level == HOLD_CLOCK && in_hold_time(n)) return 1;
    for (int i = 0; i < loss_count[LINK]; i++) begin
      stop = longint'(vector_first_frame + loss_first[LINK][i] - first_event) * 432
             + (loss_stop_ns[LINK][i] >= 0 ? longint'(real'(loss_stop_ns[LINK][i]) * 1000.0 / UI_PS) : 4 * (24 + 42));
      resume = longint'(vector_first_frame + loss_first[LINK][i] - first_event
                        + loss_frames[LINK][i]) * 432;
      if (n >= stop && n < resume) return 1;
    end
    return 0;
  endfunction

  // bits of a hash of the bit index, for random bits and jitter
  function automatic logic [63:0] mix(longint n, int pair, int salt);
    logic [63:0] z = 64'(n) * 64'h9E37_79B9_7F4A_7C15
                     + 64'(16 * salt + 8 * pair + LINK) * 64'hD6E8_FEB8_6659_FD93;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic link_bit(longint n, int pair);
    int frame = int'(n / 432);
    int position = int'(n % 432);
    int beat = position / 4;
    int order = position % 4;
    int slot = frame % 4;
    int s;
    if (beat < 23) return order < 2;

    // a frame without a packet is idle throughout, start beat included
    if (cache_frame[slot] != frame) fill_cache(frame);
    if (cache_kind[slot] == FRAME_IDLE) return order < 2;
    if (beat == 23) return order == 0 || order == 2;
    s = 20 * (beat - 24) + 4 * pair + order;
    if (s >= 1664) return 1'b0;
    return cache_words[slot][s / 64][63 - s % 64];
  endfunction

  // A packet counts as spoiled once the hold changes one of its bits, start
  // beat included, because a level that matches the data changes nothing.
  function automatic logic bit_at(longint n, int pair);
    logic value, held;
    int   index;
    bit   in_hold = in_hold_time(n) && (pair == hold_pair || hold_pair == HOLD_ALL_PAIRS);
    if (clock_lost(n) && !(in_hold && hold_level == HOLD_CLOCK)) return 1'b0;

    // bad idle beats, every pair low
    if (LINK == bad_beat_link && n / 432 == longint'(vector_first_frame + bad_beat_event - first_event)
        && n % 432 >= 4 * bad_beat_first && n % 432 < 4 * (bad_beat_first + bad_beat_count)) return 1'b0;

    value = link_bit(n, pair);
    if (!in_hold) return value;
    if (hold_level == HOLD_RANDOM) held = mix(n, pair, 1)[32];
    else if (hold_level == HOLD_CLOCK) held = 1'b0;
    else held = hold_level[0];
    index = int'(n / 432) - vector_first_frame;
    if (held != value && n % 432 >= 4 * 23 && index >= 0 && index < MAX_EVENTS) hold_spoiled[index] = 1;
    return held;
  endfunction

  // uniform jitter of every data edge, and the eye's move after a hold
  function automatic real data_offset(longint n, int pair);
    real offset = 0.0;
    if (jitter_ps > 0.0) offset = jitter_ps * (real'(mix(n, pair, 2)[31:0]) / 2147483648.0 - 1.0);
    if (LINK == hold_link && n >= eye_move_bit) offset += eye_move_ps + eye_trim_ps[pair];
    return offset;
  endfunction

  function automatic real drift_at(longint n);
    real phase = real'(n % (longint'(432) * drift_frames)) / real'(432 * drift_frames);
    return drift_ps * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
  endfunction

  function automatic real edge_time(longint n);
    return base_ps + real'(n) * UI_PS + drift_at(n);
  endfunction

  // setup from plusargs and the arrival chosen by the sequence
  initial begin
    int seed = 1, skew_permille = 300;
    real arrival;
    string dir, text;
    link_clk = 1'b0;
    link_data = '0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skew_permille=%d", skew_permille));
    void'($value$plusargs("drift_ps=%f", drift_ps));
    if ($value$plusargs("jitter_ps=%s", text)) begin
      int jitter = -1;
      if ($sscanf(text, "%d", jitter) != 1 || $sformatf("%0d", jitter) != text || jitter < 0 || jitter > 400)
        fail({"+jitter_ps=", text, ": expected a whole number of ps from 0 to 400"});
      else jitter_ps = real'(jitter);
    end
    seed = seed * 7919 + LINK * 104729;
    for (int p = 0; p < 5; p++)
      skew[p] = UI_PS * real'(int'($urandom(seed + p) % (2 * skew_permille + 1)) - skew_permille) / 1000.0;
    pair_skew_ps[LINK] = skew;
    drift_frames = 40 + 7 * LINK;
    #1;
    if ($value$plusargs("vectors=%s", dir)) load(dir);
    arrival = real'(arrival_period[LINK]) * MACHINE_PS + arrival_fraction[LINK];
    base_ps = T0_PS + arrival - 431.5 * UI_PS - skew[0];
    note($sformatf("link %0d: arrival %0d + %0.0f ps, skew %0.0f %0.0f %0.0f %0.0f %0.0f, drift %0.0f, jitter %0.0f ps",
                   LINK, arrival_period[LINK], arrival_fraction[LINK],
                   skew[0], skew[1], skew[2], skew[3], skew[4], drift_ps, jitter_ps));
  end

  // forwarded clock, rising at the start of every even bit
  initial begin
    #2;
    for (longint n = 432; ; n++) begin
      #(edge_time(n) - $realtime);
      link_clk = clock_lost(n) ? 1'b0 : n % 2 == 0;
    end
  end

  for (genvar p = 0; p < 5; p++) begin : g_pair
    initial begin
      #2;
      for (longint n = 432; ; n++) begin
        #(edge_time(n) + skew[p] + data_offset(n, p) - $realtime);
        link_data[p] = bit_at(n, p);
      end
    end
  end

endmodule
