// Testbench constants, run state and checking functions
package tb_pkg;

  // time base in ps
  localparam real MACHINE_PS = 25000.0;
  localparam real FRAME_PS   = 900000.0;
  localparam real UI_PS      = FRAME_PS / 432.0;
  localparam real T0_PS      = 20000.0;

  // bunch crossing of machine period k is (k + BX_K0) mod 3564, chosen as a
  // multiple of 36 so that the machine frame period is k mod 36
  localparam int BX_K0     = 3492;
  localparam int ORBIT_BX  = 3564;
  localparam int MAX_EVENTS = 4096;

  // link status codes in the vector files
  localparam byte ST_OK     = 0;
  localparam byte ST_CRC    = 1;
  localparam byte ST_ABSENT = 2;
  localparam byte ST_LOST   = 3;

  // timing-system command codes
  localparam byte BC0    = 8'h01;
  localparam byte EC0    = 8'h02;
  localparam byte DT_ON  = 8'h03;
  localparam byte DT_OFF = 8'h04;
  localparam byte START  = 8'h05;

  // host requests and replies
  typedef logic [7:0] bytes_t [$];

  typedef struct {
    bit          write;
    logic [19:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct {
    logic [15:0] session, last, echo_session, echo_sequence;
    int          status, count;
    bit          write [$];
    logic [19:0] address [$];
    bit          error [$];
    bit          timed_out [$];
    logic [31:0] rdata [$];
  } reply_t;

  // run state used by the drivers and the scoreboard
  longint machine_period = -1;
  int     failures = 0;

  // what each link sends per frame, set by the sequence before use
  int     vector_first_frame = 1 << 30;
  int     vector_events = 0;
  int     warm_first_frame = 1 << 30;
  int     warm_events = 0;
  int     warm_base = 0;
  localparam int WARM_FIRST_NUMBER = 32'h4000_0000;
  int     first_event = 0;

  // vector events that the live links send blank, because playback replaces them
  int     live_blank_events = 0;

  // one link's clock held off over a range of frames
  int     clock_off_link = -1;
  int     clock_off_first = 0;
  int     clock_off_last = -1;

  // every link's clock held off before this frame, so that the links power
  // up when the sequence lets them
  int     links_on_frame = 0;

  // one data pair, or all five, held at a level or sending random bits over
  // a range of bit indices while the link's clock runs on, or the link's
  // clock stopped with its data low
  localparam int HOLD_ALL_PAIRS = 5;
  localparam int HOLD_RANDOM    = 2;
  localparam int HOLD_CLOCK     = 3;
  int     hold_link = -1;
  int     hold_pair = 0;
  int     hold_level = 0;
  longint hold_first_bit = 0;
  longint hold_end_bit = 0;

  // good data again from the first to the end bit, inside the hold
  longint hold_gap_first_bit = 0;
  longint hold_gap_end_bit = 0;

  // event packets that the hold changed, by event index
  bit     hold_spoiled [MAX_EVENTS];

  // every data pair of the held link moved by this much, plus a trim of its
  // own, from the end of the hold on, so that its eye is no longer where it
  // was trained
  real    eye_move_ps = 0.0;
  real    eye_trim_ps [5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  longint eye_move_bit = 64'h7FFF_FFFF_FFFF_FFFF;

  // data edge jitter (within plus or minus jitter_ps) and pair skews that
  // the transmitters drew
  real    jitter_ps = 0.0;
  real    pair_skew_ps [4][5];

  // clock loss windows, per link, with the stop in ns into the first frame
  // or -1 for packet beat 66
  int     loss_count [4];
  int     loss_first [4][8];
  int     loss_frames [4][8];
  int     loss_stop_ns [4][8];

  // bad idle beats, every pair low, in the frame of one event
  int     bad_beat_link = -1;
  int     bad_beat_event = 0;
  int     bad_beat_first = 0;
  int     bad_beat_count = 0;

  // warm-up packets with a bad CRC, at random in this percentage on every
  // link, and on one link first good, bad, good, bad
  int     warm_bad_share = 0;
  int     warm_bad_link = -1;
  int     warm_bad_seed = 1;

  // arrival of each link: machine period in frame and fraction in ps
  int     arrival_period [4];
  real    arrival_fraction [4];

  function automatic bit warm_crc_bad(int link, int number);
    int index = number - WARM_FIRST_NUMBER;
    logic [31:0] z;
    if (link == warm_bad_link && index >= 0 && index < 4) return index % 2 == 1;
    z = 32'(number) * 32'h9E37_79B9 + 32'(warm_bad_seed * 4 + link) * 32'h85EB_CA6B;
    z = (z ^ (z >> 15)) * 32'h2C1B_3C6D;
    z = z ^ (z >> 12);
    return int'(z % 100) < warm_bad_share;
  endfunction

  function automatic longint period_at(real t);
    if (t < T0_PS) return -1;
    return longint'($floor((t - T0_PS) / MACHINE_PS));
  endfunction

  function automatic real period_start(longint k);
    return T0_PS + real'(k) * MACHINE_PS;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("[%0t] FAIL %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // CRC-32/MPEG-2 over words 0 to 24 and trailer bits [63:32]
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic bit_in);
    logic feedback;
    feedback = crc[31] ^ bit_in;
    crc = crc << 1;
    if (feedback) crc ^= 32'h04C11DB7;
    return crc;
  endfunction

  function automatic logic [31:0] packet_crc(logic [63:0] words [26]);
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [1631:0] stream;
    for (int w = 0; w < 25; w++) stream[1631 - 64 * w -: 64] = words[w];
    stream[31:0] = words[25][63:32];
    for (int b = 1631; b >= 0; b--) crc = crc32_step(crc, stream[b]);
    return crc;
  endfunction

  // CRC-16/CCITT-FALSE over R[383:16]
  function automatic logic [15:0] record_crc(logic [383:0] record);
    logic [15:0] crc = 16'hFFFF;
    logic feedback;
    for (int b = 383; b >= 16; b--) begin
      feedback = crc[15] ^ record[b];
      crc = crc << 1;
      if (feedback) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  // check values of both CRCs on the ASCII string 123456789
  function automatic void crc_self_test();
    logic [71:0] text = "123456789";
    logic [31:0] c32 = 32'hFFFFFFFF;
    logic [15:0] c16 = 16'hFFFF;
    logic feedback;
    for (int b = 71; b >= 0; b--) begin
      c32 = crc32_step(c32, text[b]);
      feedback = c16[15] ^ text[b];
      c16 = c16 << 1;
      if (feedback) c16 ^= 16'h1021;
    end
    if (c32 !== 32'h0376E6E7) fail($sformatf("CRC-32 check value %08h", c32));
    if (c16 !== 16'h29B1) fail($sformatf("CRC-16 check value %04h", c16));
  endfunction

  // field-level difference of two records
  function automatic void record_diff(logic [383:0] got, logic [383:0] want);
    string algos = "";
    int n = 0;
    if (got[383:376] !== want[383:376])
      $display("    marker      got %02h want %02h", got[383:376], want[383:376]);
    if (got[375:344] !== want[375:344])
      $display("    event       got %0d want %0d", got[375:344], want[375:344]);
    if (got[343:337] !== want[343:337])
      $display("    zero        got %02h want %02h", got[343:337], want[343:337]);
    if (got[336] !== want[336])
      $display("    bank        got %0d want %0d", got[336], want[336]);
    for (int a = 0; a < 288; a++)
      if (got[335 - a] !== want[335 - a]) begin
        if (n < 16) algos = {algos, $sformatf(" %0d:%0d", a, got[335 - a])};
        n++;
      end
    if (n > 16) algos = {algos, " ..."};
    if (n > 0) $display("    algorithms  %0d differ (number:got)%s", n, algos);
    if (got[47] !== want[47]) $display("    final-OR    got %0d want %0d", got[47], want[47]);
    if (got[46] !== want[46]) $display("    preview     got %0d want %0d", got[46], want[46]);
    if (got[45:38] !== want[45:38])
      $display("    types       got %02h want %02h", got[45:38], want[45:38]);
    if (got[37:34] !== want[37:34])
      $display("    link good   got %04b want %04b", got[37:34], want[37:34]);
    if (got[33:30] !== want[33:30])
      $display("    link late   got %04b want %04b", got[33:30], want[33:30]);
    if (got[29] !== want[29]) $display("    dead time   got %0d want %0d", got[29], want[29]);
    if (got[28] !== want[28]) $display("    mask error  got %0d want %0d", got[28], want[28]);
    if (got[27] !== want[27]) $display("    acquired    got %0d want %0d", got[27], want[27]);
    if (got[26:16] !== want[26:16])
      $display("    zero        got %03h want %03h", got[26:16], want[26:16]);
    if (got[15:0] !== want[15:0])
      $display("    CRC         got %04h want %04h", got[15:0], want[15:0]);
  endfunction

  // first word of a vector file line, or "" for blank and comment lines
  function automatic string first_word(string line);
    string word;
    if ($sscanf(line, "%s", word) != 1) return "";
    if (word.substr(0, 0) == "#") return "";
    return word;
  endfunction

  // $sscanf in this simulator returns -1 when a line ends before the format, so
  // optional fields are found by counting words
  function automatic int word_count(string line);
    int count = 0;
    bit in_word = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] inside {" ", "\t", "\n", "\r"}) in_word = 0;
      else if (!in_word) begin
        in_word = 1;
        count++;
      end
    end
    return count;
  endfunction

endpackage
