// Unit testbench of link_spy and its two link_ram, one case per run
`timescale 1ps/1ps
module tb_spy;
  import gt_pkg::*;

  parameter int LINK = 2;

  localparam int SLOT        = 63;
  localparam int WORDS       = 26;
  localparam int EVENTS      = 32;
  localparam int STATUS_WAIT = 16;
  localparam int PACKETS     = 4096;
  localparam int PLAY_TAGS   = 4096;
  localparam int LOG         = 256;

  localparam logic [19:0] LINK_BASE = 20'h200 + 20'h40 * LINK;
  localparam logic [19:0] SPY       = LINK_BASE + 20'h8;
  localparam logic [19:0] PLAYBACK  = LINK_BASE + 20'h9;

  // PLAYBACK fields that the specification leaves open while a start is
  // pending or the stream is live
  localparam logic [31:0] MASK_CONTINUOUS = 32'h0000_0004;
  localparam logic [31:0] MASK_STOP       = 32'h0000_0008;
  localparam logic [31:0] MASK_N          = 32'h0000_3F00;
  localparam logic [31:0] MASK_EVENT      = 32'h001F_0000;

  // clocks
  // 63 core cycles and 36 machine periods both last 900.144 ns, so the two
  // clocks never drift. The core edges come 3.47, 7.04, 10.62 and 14.19 ns
  // after the machine edges, and which of the four the marker meets is P mod 4.
  localparam int CORE_HALF    = 7144;
  localparam int MACHINE_HALF = 12502;
  localparam int CORE_DELAY   = 3472;

  logic core_clk = 1'b0;
  logic machine_clk = 1'b0;

  initial begin
    #(CORE_DELAY);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial forever begin
    machine_clk = 1'b1;
    #(MACHINE_HALF);
    machine_clk = 1'b0;
    #(MACHINE_HALF);
  end

  // machine side: slot marker and arrival stamp
  int   phase = 9;
  int   period = 35;
  logic slot_marker_tg = 1'b0;

  always @(posedge machine_clk) begin
    period <= (period + 1) % 36;
    if ((period + 1) % 36 == phase) slot_marker_tg <= ~slot_marker_tg;
  end

  logic       live_toggle = 1'b0;
  logic       trailer_seen;
  logic [2:0] seen_sync = '0;
  logic [5:0] arrival_machine = '0;
  logic       replace, play_valid, play_toggle, toggle_select;
  logic [69:0] play_word;

  assign trailer_seen = toggle_select ? play_toggle : live_toggle;

  always @(posedge machine_clk) begin
    seen_sync <= {seen_sync[1:0], trailer_seen};
    if (seen_sync[2] != seen_sync[1]) arrival_machine <= 6'((period + 34) % 36);
  end

  // core side of the arrival crossing, taken when two samples agree
  logic [5:0] arrival_meta = '0, arrival_sample = '0, arrival_last = '0, arrival = '0;

  always @(posedge core_clk) begin
    arrival_meta   <= arrival_machine;
    arrival_sample <= arrival_meta;
    arrival_last   <= arrival_sample;
    if (arrival_sample == arrival_last) arrival <= arrival_sample;
  end

  int play_toggle_period = -1;
  always @(play_toggle) play_toggle_period = period;

  // unit under test
  logic        rst = 1'b1;
  logic        stream_valid = 1'b0;
  logic [69:0] stream_word = '0;
  int          stream_tag = 0;
  logic        core_taken = 1'b0;
  logic        core_crc_ok = 1'b0;
  reg_req_t    req = '0;
  reg_rsp_t    rsp;

  link_spy #(.LINK(LINK)) dut (
    .clk            (core_clk),
    .rst            (rst),
    .slot_marker_tg (slot_marker_tg),
    .stream_valid   (stream_valid),
    .stream_word    (stream_word),
    .core_taken     (core_taken),
    .core_crc_ok    (core_crc_ok),
    .arrival        (arrival),
    .replace        (replace),
    .play_valid     (play_valid),
    .play_word      (play_word),
    .play_toggle    (play_toggle),
    .toggle_select  (toggle_select),
    .reg_req        (req),
    .reg_rsp        (rsp)
  );

  // checks
  int    failures = 0;
  string case_name = "spy_capture";
  string plant = "";

  function automatic void fail(string what);
    failures++;
    if (failures <= 40) $display("%t FAIL %s", $realtime, what);
    if (failures == 40) $display("further failures are counted only");
  endfunction

  function automatic void step(string what);
    $display("%t STEP %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("%t NOTE %s", $realtime, what);
  endfunction

  int played_words = 0, spy_words = 0, stamps_checked = 0, register_reads = 0;
  int switches = 0, late_loads = 0, early_loads = 0, extra_edges = 0, older_values = 0;
  int latency_register = 0, latency_memory = 0;

  // live packets
  typedef struct {
    int     id;
    int     first;
    int     last;
    bit     crc;
    int     gap_before;
    longint start_cycle;
    int     gap;
    int     lead;
  } packet_t;

  logic [63:0] packet_words [PACKETS][WORDS];
  bit          not_taken    [PACKETS];
  int          own_stamp    [PACKETS + PLAY_TAGS];
  int          packets_made = 0;

  packet_t live_queue [$];
  bit      live_busy = 0;
  bit      live_auto = 0;
  bit      hold_live = 0;
  logic        fifo_valid = 1'b0;
  logic [69:0] fifo_word = '0;
  int          fifo_tag = 0;

  function automatic packet_t packet(int first = 0, int last = WORDS - 1);
    packet_t p;
    p.id = packets_made % PACKETS;
    packets_made++;
    for (int w = 0; w < WORDS; w++) packet_words[p.id][w] = {$urandom, $urandom};
    packet_words[p.id][0][63:56] = 8'h5C;
    packet_words[p.id][0][55:54] = 2'(LINK);
    not_taken[p.id] = 0;
    own_stamp[p.id] = -1;
    p.first       = first;
    p.last        = last;
    p.crc         = 1'b1;
    p.gap_before  = 1 + $urandom_range(19);
    p.start_cycle = 0;
    p.gap         = 0;
    p.lead        = 3 + $urandom_range(4);
    return p;
  endfunction

  // reference state, all kept by the process below
  longint cycle = 0;
  event   model_done;
  int     trailers = 0;

  bit     seen_ack = 0, seen_err = 0;
  logic [31:0] seen_rdata = '0;

  logic [2:0] marker_sync = '0;
  bit     running = 0;
  int     slot_c = 0;
  longint slot_start = 0;
  longint switch_cycle = 0;
  longint reset_cycle = 0;
  longint mask_until = 0;

  bit     playing = 0, start_pending = 0, stop_pending = 0, continuous = 0, playback_touched = 0;
  int     play_n = 0, play_event = 0, pend_n = 0;
  bit     pend_cont = 0;
  longint pend_request = 0, pend_answer = 0, stop_request = 0, stop_answer = 0;
  bit     slot_playing = 0;
  int     slot_event = 0, slot_tag = 0, play_serial = 0, played_slots = 0;

  bit     capturing = 0, spy_open = 0, spy_done = 0;
  int     spy_n = 0, spy_count = 0, spy_fill = 0;
  bit     status_waiting = 0;
  longint status_due = 0, status_written = 0;
  int     status_event = 0, status_tag = 0;
  logic [10:0] status_bits = '0;

  logic [63:0] spy_now     [EVENTS][WORDS];
  bit          spy_unsure  [EVENTS][WORDS];
  longint      spy_written [EVENTS][WORDS];
  // Values each word has held, newest SEEN kept. Rings, because Verilator
  // 5.046 lets the queues of an unpacked array share one storage.
  localparam int SEEN = 32;
  logic [63:0] spy_seen    [EVENTS][WORDS][SEEN];
  int          spy_seen_count [EVENTS][WORDS];
  logic [10:0] status_now  [EVENTS];
  bit          status_unsure [EVENTS];
  logic [10:0] status_seen [EVENTS][SEEN];
  int          status_seen_count [EVENTS];

  logic [31:0] play_now     [EVENTS][32][2];
  logic [31:0] play_before  [EVENTS][32][2];
  longint      play_written [EVENTS][32][2];

  logic [31:0] spy_log   [LOG];
  logic [31:0] play_log  [LOG];
  logic [31:0] play_mask [LOG];

  initial begin
    for (int e = 0; e < EVENTS; e++) begin
      for (int w = 0; w < WORDS; w++) begin
        spy_now[e][w] = '0;
        spy_unsure[e][w] = 0;
        spy_written[e][w] = -100;
        spy_seen[e][w][0] = '0;
        spy_seen_count[e][w] = 1;
      end
      status_now[e] = '0;
      status_unsure[e] = 0;
      status_seen[e][0] = '0;
      status_seen_count[e] = 1;
      for (int w = 0; w < 32; w++)
        for (int h = 0; h < 2; h++) begin
          play_now[e][w][h] = '0;
          play_before[e][w][h] = '0;
          play_written[e][w][h] = -100;
        end
    end
    for (int i = 0; i < LOG; i++) begin
      spy_log[i] = '0;
      play_log[i] = '0;
      play_mask[i] = '1;
    end
    for (int i = 0; i < PACKETS + PLAY_TAGS; i++) own_stamp[i] = -1;
  end

  function automatic logic [19:0] memory_address(int region, int e, int w, int h);
    return 20'h08000 + 20'h1000 * LINK + 20'h800 * region + 20'h40 * e + 20'(2 * w + h);
  endfunction

  function automatic void spy_store(int e, int w, logic [63:0] data);
    spy_now[e][w] = data;
    spy_written[e][w] = cycle;
    spy_seen[e][w][spy_seen_count[e][w] % SEEN] = data;
    spy_seen_count[e][w]++;
  endfunction

  // A write taken in cycle x counts for the slot start in cycle S when
  // S - x >= 2. The unit takes a request between the cycle in which it rises
  // and the cycle before its answer.
  function automatic bit in_time(longint request, longint answer, longint start, string what);
    if (answer - 1 <= start - 2) return 1;
    if (request >= start - 1) return 0;
    fail($sformatf("%s answered %0d cycles before a slot start, too close to tell", what, start - answer));
    return 1;
  endfunction

  function automatic void slot_begin(longint start);
    bit was = slot_playing;
    if (start_pending && in_time(pend_request, pend_answer, start, "PLAYBACK start")) begin
      playing       = 1;
      play_event    = 0;
      play_n        = pend_n;
      continuous    = pend_cont;
      start_pending = 0;
      stop_pending  = 0;
    end else if (playing) begin
      if (stop_pending && in_time(stop_request, stop_answer, start, "PLAYBACK stop")) begin
        playing      = 0;
        stop_pending = 0;
      end else begin
        play_event++;
        if (play_event >= play_n) begin
          play_event = 0;
          if (!continuous) playing = 0;
        end
      end
    end
    slot_playing = playing;
    slot_event   = play_event;
    slot_start   = start;
    if (playing) begin
      slot_tag = PACKETS + play_serial % PLAY_TAGS;
      own_stamp[slot_tag] = -1;
      play_serial++;
      played_slots++;
    end
    if (slot_playing != was) begin
      switch_cycle = start;
      switches++;
    end
  endfunction

  function automatic void apply_write(logic [19:0] address, logic [31:0] data, longint request, longint answer);
    if (address == SPY) begin
      if (data[0]) begin
        if (data[13:8] >= 1 && data[13:8] <= 32) begin
          capturing      = 1;
          spy_done       = 0;
          spy_count      = 0;
          spy_n          = data[13:8];
          spy_fill       = 0;
          spy_open       = 0;
          status_waiting = 0;
        end
      end else if (data[1]) begin
        capturing = 0;
        spy_open  = 0;
      end
    end else if (address == PLAYBACK) begin
      if (data[0]) begin
        if (data[13:8] >= 1 && data[13:8] <= 32) begin
          start_pending    = 1;
          pend_n           = data[13:8];
          pend_cont        = data[2];
          pend_request     = request;
          pend_answer      = answer;
          stop_pending     = 0;
          playback_touched = 1;
        end
      end else if (data[1]) begin
        playback_touched = 1;
        start_pending = 0;
        if (playing && !stop_pending) begin
          stop_pending = 1;
          stop_request = request;
          stop_answer  = answer;
        end
      end
    end else if (address[19:12] == 8'h08 + 8'(LINK) && address[11]) begin
      automatic int e = address[10:6];
      automatic int w = address[5:1];
      automatic int h = address[0];
      if (slot_playing && e == slot_event && w < WORDS && answer > slot_start + 1 + 2 * w) late_loads++;
      play_before[e][w][h]  = play_now[e][w][h];
      play_now[e][w][h]     = data;
      play_written[e][w][h] = answer;
    end
  endfunction

  // value a played half had at slot cycle `at`, or both when a write was close
  function automatic bit played_half_ok(int e, int w, int h, longint at, logic [31:0] value);
    if (play_written[e][w][h] <= at - 3) begin
      if (play_written[e][w][h] > slot_start && w < WORDS) early_loads++;
      return value == play_now[e][w][h];
    end
    if (play_written[e][w][h] >= at + 3) begin
      return value == play_before[e][w][h];
    end
    return value == play_now[e][w][h] || value == play_before[e][w][h];
  endfunction

  function automatic bit played_flag_ok(int e, longint at, logic flag);
    if (play_written[e][WORDS][0] <= at - 3) return flag == play_now[e][WORDS][0][0];
    if (play_written[e][WORDS][0] >= at + 3) return flag == play_before[e][WORDS][0][0];
    return flag == play_now[e][WORDS][0][0] || flag == play_before[e][WORDS][0][0];
  endfunction

  function automatic void check_played_word(int w, logic [69:0] word);
    longint at = slot_start + 1 + 2 * w;
    played_words++;
    if (word[69:65] != 5'(w))
      fail($sformatf("played event %0d word %0d carries index %0d", slot_event, w, word[69:65]));
    if (plant == "played_word" && slot_event == 3 && w == 10) word[7] = ~word[7];
    if (!played_half_ok(slot_event, w, 0, at, word[31:0]) || !played_half_ok(slot_event, w, 1, at, word[63:32]))
      fail($sformatf("played event %0d word %0d is %h, memory holds %h%h", slot_event, w, word[63:0],
                     play_now[slot_event][w][1], play_now[slot_event][w][0]));
    if (w == WORDS - 1 && !played_flag_ok(slot_event, slot_start + 53, word[64]))
      fail($sformatf("played event %0d trailer CRC flag %0d, memory holds %0d", slot_event, word[64],
                     play_now[slot_event][WORDS][0][0]));
  endfunction

  bit          req_last = 0;
  longint      req_rise = 0;
  logic        rst_last = 1'b1;
  logic        select_last = 1'b0;
  logic        toggle_last = 1'b0;
  bit          tap_valid = 0;
  logic [69:0] tap_word = '0;
  int          tap_tag = 0;
  bit          conv_open = 0, conv_marker_ok = 0;
  int          conv_next = 0;

  always @(posedge core_clk) begin
    automatic longint k = cycle;
    automatic bit     in_reset = rst;
    automatic bit     slot_word;
    automatic bit     marker;
    automatic bit     taken_next = 0, ok_next = 0;
    automatic int     index;

    seen_ack   = rsp.ack;
    seen_err   = rsp.err;
    seen_rdata = rsp.rdata;

    // stream outputs of cycle k
    if (k >= 2) begin
      slot_word = slot_playing && slot_c >= 4 && slot_c <= 54 && slot_c % 2 == 0;
      if (plant == "slot_cycle") slot_word = slot_playing && slot_c >= 5 && slot_c <= 55 && slot_c % 2 == 1;
      if (replace !== slot_playing)
        fail($sformatf("replace %b in slot cycle %0d, expected %b", replace, slot_c, slot_playing));
      if (k >= mask_until) begin
        if (play_valid !== slot_word)
          fail($sformatf("play_valid %b in slot cycle %0d of a %s slot", play_valid, slot_c,
                         slot_playing ? "played" : "live"));
        else if (slot_word)
          check_played_word((slot_c - 4) / 2, play_word);
        // A reset may clear play_toggle, which is harmless while the select is live.
        if ((play_toggle !== toggle_last) != (slot_playing && slot_c == 56)
            && !(k <= reset_cycle + 1 && toggle_select === 1'b0))
          fail($sformatf("play_toggle %s in slot cycle %0d of a %s slot",
                         play_toggle !== toggle_last ? "moved" : "did not move", slot_c,
                         slot_playing ? "played" : "live"));
      end
      if (play_toggle !== toggle_last && slot_playing) begin
        own_stamp[slot_tag] = play_toggle_period;
        if (play_toggle_period != (phase + 33) % 36)
          fail($sformatf("played trailer_seen in machine period %0d, expected P - 3 = %0d",
                         play_toggle_period, (phase + 33) % 36));
      end

      // the select waits for a status word, then follows the stream
      if (toggle_select !== select_last && status_waiting && k < status_due - 1)
        fail($sformatf("toggle_select moved %0d cycles before the waiting status word is written",
                       status_due - k));
      if (toggle_select !== slot_playing && !status_waiting && k > status_written + 1
          && k > switch_cycle + 1 && k > reset_cycle + 1)
        fail($sformatf("toggle_select %b with the stream %s and no status word waiting (switch at %0d)",
                       toggle_select, slot_playing ? "played" : "live", k - switch_cycle));
      if (toggle_select !== select_last) begin
        if (trailer_seen !== (select_last ? play_toggle : live_toggle)) extra_edges++;
        note($sformatf("toggle_select %b, %0d cycles after the switch", toggle_select, k - switch_cycle));
      end
    end

    // register bus
    if (req.req && !req_last) req_rise = k;
    if (rsp.ack) begin
      if (!req.req) fail("ack without a request");
      else if (rst_last) fail("ack while the unit is in reset");
      else if (req.we && !rsp.err) apply_write(req.addr, req.wdata, req_rise, k);
    end
    req_last = req.req;

    // spy: status word, then the tap register
    if (status_waiting && k == status_due - 1) begin
      automatic logic [10:0] status = status_bits;
      if (own_stamp[status_tag] < 0) fail($sformatf("no arrival recorded for the packet of spy event %0d", status_event));
      status[5:0] = 6'(own_stamp[status_tag]);
      if (plant == "stamp" && status_tag >= PACKETS) status[5:0] = 6'((own_stamp[status_tag] + 1) % 36);
      status_now[status_event] = status;
      status_seen[status_event][status_seen_count[status_event] % SEEN] = status;
      status_seen_count[status_event]++;
      status_unsure[status_event] = 0;
      status_waiting = 0;
      status_written = k + 1;
      spy_count++;
      if (spy_count == spy_n) begin
        spy_done  = 1;
        capturing = 0;
      end
    end

    if (capturing && tap_valid && spy_fill < spy_n) begin
      index = tap_word[69:65];
      if (index == 0) begin
        spy_open = 1;
        spy_store(spy_fill, 0, tap_word[63:0]);
      end else if (spy_open && index < WORDS) begin
        spy_store(spy_fill, index, tap_word[63:0]);
        if (index == WORDS - 1) begin
          spy_open       = 0;
          status_waiting = 1;
          status_due     = k + STATUS_WAIT + (plant == "select" ? 4 : 0);
          status_event   = spy_fill;
          status_tag     = tap_tag;
          status_bits    = {core_crc_ok, core_taken, tap_word[64], 8'd0};
          spy_fill++;
        end
      end
    end

    // conversion, as far as the spy sees it
    if (stream_valid) begin
      index = stream_word[69:65];
      if (index == 0) begin
        conv_open      = 1;
        conv_next      = 1;
        conv_marker_ok = stream_word[63:56] == 8'h5C;
      end else if (conv_open && index == conv_next) begin
        conv_next++;
        if (index == WORDS - 1) begin
          conv_open  = 0;
          taken_next = !(stream_tag < PACKETS && not_taken[stream_tag]);
          ok_next    = taken_next && stream_word[64] && conv_marker_ok;
        end
      end else
        conv_open = 0;
      if (index == WORDS - 1) trailers++;
    end
    core_taken  <= taken_next;
    core_crc_ok <= ok_next;

    tap_valid = stream_valid;
    tap_word  = stream_word;
    tap_tag   = stream_tag;

    // read register in front of the conversion
    if (in_reset) begin
      stream_valid <= 1'b0;
    end else if (replace) begin
      stream_valid <= play_valid;
      stream_word  <= play_word;
      stream_tag   <= slot_tag;
    end else begin
      stream_valid <= fifo_valid;
      stream_word  <= fifo_word;
      stream_tag   <= fifo_tag;
    end

    // slot counter, the store's three flops and start-up rule
    marker = marker_sync[2] != marker_sync[1];
    marker_sync = {marker_sync[1:0], slot_marker_tg};
    if (marker) begin
      if (running && slot_c != SLOT - 1) begin
        note($sformatf("slot marker restarts the counter at cycle %0d", slot_c));
        if (slot_playing) mask_until = k + 5;
      end
      running = 1;
      slot_c  = 0;
      slot_begin(k + 1);
    end else if (running) begin
      slot_c = slot_c == SLOT - 1 ? 0 : slot_c + 1;
      if (slot_c == 0) slot_begin(k + 1);
    end

    // core reset
    if (in_reset) begin
      if (status_waiting) begin
        automatic logic [10:0] status = status_bits;
        status[5:0] = 6'(own_stamp[status_tag]);
        status_seen[status_event][status_seen_count[status_event] % SEEN] = status;
        status_seen_count[status_event]++;
        status_unsure[status_event] = 1;
      end
      if (!rst_last)
        for (int e = 0; e < EVENTS; e++)
          for (int w = 0; w < WORDS; w++)
            if (spy_written[e][w] >= k - 3) spy_unsure[e][w] = 1;
      if (slot_playing) switch_cycle = k + 1;
      marker_sync = '0;
      running = 0;
      slot_c = 0;
      playing = 0;
      start_pending = 0;
      stop_pending = 0;
      continuous = 0;
      play_n = 0;
      play_event = 0;
      slot_playing = 0;
      playback_touched = 0;
      capturing = 0;
      spy_open = 0;
      spy_done = 0;
      spy_n = 0;
      spy_count = 0;
      spy_fill = 0;
      status_waiting = 0;
      conv_open = 0;
      reset_cycle = k + 1;
    end

    // register values of cycle k + 1
    spy_log[(k + 1) % LOG] = {10'd0, 6'(spy_n), 2'd0, 6'(spy_count), 6'd0, spy_done, capturing};
    play_log[(k + 1) % LOG] = {11'd0, 5'(play_event), 2'd0, 6'(play_n), 4'd0, stop_pending, continuous,
                               start_pending, playing};
    if (!playback_touched || playing && !start_pending)
      play_mask[(k + 1) % LOG] = '1;
    else if (playing)
      play_mask[(k + 1) % LOG] = ~(MASK_CONTINUOUS | MASK_N);
    else if (start_pending)
      play_mask[(k + 1) % LOG] = ~(MASK_CONTINUOUS | MASK_STOP | MASK_N);
    else
      play_mask[(k + 1) % LOG] = ~(MASK_CONTINUOUS | MASK_STOP | MASK_N | MASK_EVENT);
    if (start_pending && !playing) play_log[(k + 1) % LOG][20:16] = '0;

    req_last    = req.req;
    rst_last    = in_reset;
    select_last = toggle_select;
    toggle_last = play_toggle;
    cycle       = k + 1;
    -> model_done;
  end

  // live words at the link_fifo output, 1 to 3 cycles apart
  initial begin : live_driver
    packet_t p;
    int      offsets [WORDS];
    int      length, toggle_at, t, w;
    longint  last_toggle = -100;
    forever begin
      @(model_done);
      if (live_queue.size() == 0) continue;
      p = live_queue.pop_front();
      live_busy = 1;

      length = 0;
      for (int i = p.first; i <= p.last; i++) begin
        offsets[i] = length;
        length += p.gap > 0 ? p.gap : 1 + $urandom_range(2);
      end
      toggle_at = p.last == WORDS - 1 ? offsets[WORDS - 1] - p.lead : -1;
      if (p.last == WORDS - 1 && toggle_at < 0) toggle_at = 0;

      // Trailers of a real link are at least 26 cycles apart, which the
      // status wait relies on, so a packet never toggles within 30 cycles
      // of the last toggle.
      if (p.start_cycle > 0) begin
        if (cycle > p.start_cycle) fail("testbench: a timed live packet was queued too late");
        while (cycle < p.start_cycle) @(model_done);
        if (toggle_at >= 0 && cycle + toggle_at < last_toggle + 30)
          fail("testbench: a timed live packet toggles too close to the last one");
      end else begin
        repeat (p.gap_before) @(model_done);
        while (toggle_at >= 0 && cycle + toggle_at < last_toggle + 30) @(model_done);
      end
      if (toggle_at >= 0) last_toggle = cycle + toggle_at;

      t = 0;
      w = p.first;
      while (w <= p.last) begin
        if (t == toggle_at) begin
          live_toggle <= ~live_toggle;
          own_stamp[p.id] = period;
        end
        if (t == offsets[w]) begin
          fifo_valid <= 1'b1;
          fifo_word  <= {5'(w), w == WORDS - 1 ? p.crc : 1'($urandom), packet_words[p.id][w]};
          fifo_tag   <= p.id;
          w++;
        end else
          fifo_valid <= 1'b0;
        t++;
        @(model_done);
      end
      fifo_valid <= 1'b0;
      live_busy = 0;
    end
  end

  // live traffic at about one packet a slot
  initial forever begin
    packet_t p;
    @(model_done);
    if (live_auto && !hold_live && live_queue.size() == 0 && !live_busy) begin
      p = packet();
      p.gap_before = 4 + $urandom_range(12);
      live_queue.push_back(p);
    end
  end

  // register port, one request held until its answer
  longint request_cycle = 0, answer_cycle = 0;

  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err, input bit now = 0);
    if (!now) @(model_done);
    req <= '{req: 1'b1, we: write, addr: address, wdata: wdata};
    request_cycle = cycle;
    forever begin
      @(model_done);
      if (seen_ack) break;
      if (cycle - request_cycle > 64) begin
        fail($sformatf("no answer to the %s of %05h in 64 cycles", write ? "write" : "read", address));
        req   <= '0;
        rdata = '0;
        err   = 1'b1;
        return;
      end
    end
    answer_cycle = cycle - 1;
    rdata = seen_rdata;
    err   = seen_err;
    req  <= '0;
    if (address >= 20'h08000) begin
      if (answer_cycle - request_cycle > latency_memory) latency_memory = int'(answer_cycle - request_cycle);
    end else if (answer_cycle - request_cycle > latency_register)
      latency_register = int'(answer_cycle - request_cycle);
  endtask

  task automatic reg_write(logic [19:0] address, logic [31:0] data, bit expect_err, string what, bit now = 0);
    logic [31:0] rdata;
    bit          err;
    access(1, address, data, rdata, err, now);
    if (err !== expect_err)
      fail($sformatf("%s: write of %h to %05h answered err %0d, expected %0d", what, data, address, err, expect_err));
  endtask

  task automatic reg_read(logic [19:0] address, output logic [31:0] data, input string what, input bit now = 0);
    bit err;
    access(0, address, '0, data, err, now);
    register_reads++;
    if (err) fail($sformatf("%s: read of %05h answered err", what, address));
  endtask

  task automatic check_spy_reg(string what, bit now = 0);
    logic [31:0] data;
    bit          ok = 0;
    reg_read(SPY, data, what, now);
    if (plant == "spy_register" && what == "SPY after N = 7") data ^= 32'h100;
    for (longint j = request_cycle - 1; j <= answer_cycle + 1; j++)
      if (data == spy_log[j % LOG]) ok = 1;
    if (!ok) fail($sformatf("%s: SPY reads %h, expected %h", what, data, spy_log[answer_cycle % LOG]));
  endtask

  task automatic check_playback_reg(string what, bit now = 0);
    logic [31:0] data;
    bit          ok = 0;
    reg_read(PLAYBACK, data, what, now);
    if (plant == "playback_register" && what == "PLAYBACK while event 2 plays") data ^= 32'h10000;
    for (longint j = request_cycle - 1; j <= answer_cycle + 1; j++)
      if ((data & play_mask[j % LOG]) == (play_log[j % LOG] & play_mask[j % LOG])) ok = 1;
    if (!ok)
      fail($sformatf("%s: PLAYBACK reads %h, expected %h under mask %h", what, data,
                     play_log[answer_cycle % LOG], play_mask[answer_cycle % LOG]));
  endtask

  function automatic bit spy_seen_has(int e, int w, int h, logic [31:0] value);
    for (int i = 0; i < SEEN && i < spy_seen_count[e][w]; i++)
      if ((h ? spy_seen[e][w][i][63:32] : spy_seen[e][w][i][31:0]) == value) return 1;
    return 0;
  endfunction

  function automatic bit status_seen_has(int e, logic [31:0] value);
    for (int i = 0; i < SEEN && i < status_seen_count[e]; i++)
      if ({21'd0, status_seen[e][i]} == value) return 1;
    return 0;
  endfunction

  // One spy register. Events below COUNT and every word at a quiet time
  // must match exactly, others may hold any value the event has had.
  task automatic check_spy_word(int e, int w, int h, bit exact, string what);
    logic [31:0] data, expected;
    bit          ok;
    reg_read(memory_address(0, e, w, h), data, what);
    spy_words++;
    if (w < WORDS) begin
      expected = h ? spy_now[e][w][63:32] : spy_now[e][w][31:0];
      if (plant == "spy_word" && e == 2 && w == 5 && h == 0) expected ^= 32'h1;
      ok = exact && !spy_unsure[e][w] ? data == expected : data == expected || spy_seen_has(e, w, h, data);
      if (ok && data != expected) older_values++;
    end else if (w == WORDS && h == 0) begin
      expected = {21'd0, status_now[e]};
      ok = exact && !status_unsure[e] ? data == expected : data == expected || status_seen_has(e, data);
      if (exact && status_now[e] != 0) stamps_checked++;
    end else begin
      expected = '0;
      ok = data == 0;
    end
    if (!ok) begin
      fail($sformatf("%s: spy event %0d word %0d half %0d reads %h, expected %h", what, e, w, h, data, expected));
      if (w < WORDS)
        note($sformatf("request in cycle %0d, answer in %0d, word written in %0d, COUNT %0d, capture at event %0d, %0d values seen, exact %0d",
                       request_cycle, answer_cycle, spy_written[e][w], spy_count, spy_fill, spy_seen_count[e][w], exact));
    end
  endtask

  task automatic compare_spy(bit exact, string what);
    automatic int below = spy_count;
    for (int e = 0; e < EVENTS; e++)
      for (int w = 0; w < 32; w++)
        for (int h = 0; h < 2; h++) check_spy_word(e, w, h, exact || e < below, what);
  endtask

  task automatic compare_playback(string what);
    logic [31:0] data;
    for (int e = 0; e < EVENTS; e++)
      for (int w = 0; w < 32; w++)
        for (int h = 0; h < 2; h++) begin
          reg_read(memory_address(1, e, w, h), data, what);
          if (data != play_now[e][w][h])
            fail($sformatf("%s: playback event %0d word %0d half %0d reads %h, expected %h", what, e, w, h,
                           data, play_now[e][w][h]));
        end
  endtask

  task automatic load_playback(int first, int last);
    logic [31:0] data;
    for (int e = first; e <= last; e++)
      for (int w = 0; w < 32; w++)
        for (int h = 0; h < 2; h++) begin
          data = $urandom;
          if (w == 0 && h == 1 && e != 5) begin
            data[31:24] = 8'h5C;
            data[23:22] = 2'(LINK);
          end
          if (w == WORDS && h == 0) data[0] = $urandom_range(6) != 0;
          reg_write(memory_address(1, e, w, h), data, 0, "playback load");
        end
  endtask

  function automatic logic [31:0] control(int n, bit first, bit second = 0, bit third = 0);
    return {18'd0, 6'(n), 5'd0, third, second, first};
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(model_done);
  endtask

  task automatic wait_slot_cycle(int c);
    do @(model_done); while (!(running && slot_c == c));
  endtask

  task automatic wait_play(int e, int c);
    do @(model_done); while (!(slot_playing && slot_event == e && slot_c == c));
  endtask

  task automatic wait_live(int c);
    do @(model_done); while (!(running && !slot_playing && !start_pending && slot_c == c));
  endtask

  task automatic wait_live_idle();
    do @(model_done); while (live_queue.size() != 0 || live_busy);
    wait_cycles(4);
  endtask

  task automatic wait_count(int n);
    do @(model_done); while (spy_count < n);
  endtask

  task automatic wait_trailers(int n);
    do @(model_done); while (trailers < n);
  endtask

  // an arm with no live word near it
  task automatic quiet_arm(int n);
    automatic bit held = hold_live;
    hold_live = 1;
    wait_live_idle();
    reg_write(SPY, control(n, 1), 0, $sformatf("arm %0d", n));
    hold_live = held;
  endtask

  task automatic send(packet_t p);
    live_queue.push_back(p);
  endtask

  task automatic check_silent(logic [19:0] address, string what);
    req <= '{req: 1'b1, we: 1'b0, addr: address, wdata: '0};
    repeat (20) begin
      @(model_done);
      if (seen_ack) fail($sformatf("%s: address %05h was answered by the spy unit", what, address));
    end
    req <= '0;
    wait_cycles(2);
  endtask

  // reset of the core for `length` cycles with a write offered inside it
  task automatic core_reset(int length, logic [19:0] offered, logic [31:0] data);
    rst <= 1'b1;
    wait_cycles(2);
    req <= '{req: 1'b1, we: 1'b1, addr: offered, wdata: data};
    repeat (length - 3) begin
      @(model_done);
      if (seen_ack) fail("an access was answered during the core reset");
    end
    req <= '0;
    @(model_done);
    if (seen_ack) fail("an access was answered during the core reset");
    rst <= 1'b0;
  endtask

  task automatic startup();
    rst <= 1'b1;
    wait_cycles(12);
    rst <= 1'b0;
    do @(model_done); while (!running);
  endtask

  // cases

  task automatic case_spy_capture();
    packet_t p;
    startup();
    check_spy_reg("SPY after the reset");
    check_playback_reg("PLAYBACK after the reset");
    reg_write(SPY, control(0, 1), 1, "arm with N = 0");
    reg_write(SPY, control(33, 1), plant != "err", "arm with N = 33");
    reg_write(SPY, control(63, 1), 1, "arm with N = 63");
    reg_write(SPY, control(5, 0), 0, "SPY write with neither bit");
    check_spy_reg("SPY after refused arms");
    compare_spy(1, "spy memory from configuration");

    // N = 1, with the tail of a packet before the first header
    step("N = 1, with the tail of a packet before the first header");
    hold_live = 1;
    quiet_arm(1);
    check_spy_reg("SPY armed for 1");
    send(packet(12));
    send(packet());
    send(packet());
    wait_live_idle();
    wait_cycles(20);
    check_spy_reg("SPY after N = 1");
    compare_spy(1, "N = 1");

    // N = 7: bad CRC, a cut packet, a wrong marker, a trailer not taken, words outside a packet
    step("N = 7: bad CRC, a cut packet, a wrong marker, a trailer not taken, words outside a packet");
    quiet_arm(7);
    send(packet());
    p = packet();
    p.crc = 0;
    send(p);
    send(packet(0, 11));
    p = packet();
    p.gap_before = 3;
    send(p);
    p = packet();
    packet_words[p.id][0][63:56] = 8'h3A;
    send(p);
    p = packet();
    not_taken[p.id] = 1;
    send(p);
    send(packet(20));
    send(packet(3, 3));
    send(packet());
    send(packet());
    send(packet());
    wait_count(3);
    reg_write(SPY, control(0, 1), 1, "arm with N = 0 during a capture");
    reg_write(SPY, control(33, 1), 1, "arm with N = 33 during a capture");
    check_spy_reg("SPY after refused arms during a capture");
    for (int w = 0; w < 32; w++)
      for (int e = 0; e < 5; e++) check_spy_word(e, w, w % 2, 0, "read during the capture of 7");
    wait_live_idle();
    wait_cycles(20);
    check_spy_reg("SPY after N = 7");
    compare_spy(1, "N = 7");

    // N = 32 at random gaps
    step("N = 32 at random gaps");
    quiet_arm(32);
    for (int i = 0; i < 36; i++) begin
      p = packet(0, i == 9 ? 17 : WORDS - 1);
      if (i == 4 || i == 21) p.crc = 0;
      if (i == 17) not_taken[p.id] = 1;
      if (i == 25) packet_words[p.id][0][63:56] = 8'h00;
      if (i % 5 == 0) p.gap_before = 1;
      send(p);
    end
    wait_live_idle();
    wait_cycles(20);
    check_spy_reg("SPY after N = 32");
    begin
      logic [31:0] data;
      reg_read(SPY, data, "SPY after N = 32");
      if (data != 32'h0020_2002) fail($sformatf("SPY after N = 32 reads %h, expected 00202002", data));
    end
    compare_spy(1, "N = 32");

    // refused writes and other units' addresses
    step("refused writes and other units' addresses");
    reg_write(memory_address(0, 3, 4, 1), 32'hFFFF_FFFF, 1, "write to a spy word");
    reg_write(memory_address(0, 3, WORDS, 0), 32'h0000_07FF, 1, "write to a spy status word");
    check_spy_word(3, 4, 1, 1, "spy word after a refused write");
    check_spy_word(3, WORDS, 0, 1, "spy status after a refused write");
    check_silent(LINK_BASE, "link STATUS");
    check_silent(LINK_BASE + 20'h5, "link DELAYS");
    check_silent(LINK_BASE + 20'hA, "link offset 0xA");
    check_silent(20'h200 + 20'h40 * ((LINK + 1) % 4) + 20'h8, "SPY of another link");
    check_silent(20'h08000 + 20'h1000 * ((LINK + 1) % 4), "memory of another link");
    check_silent(20'h0C000, "address above the memories");
  endtask

  task automatic case_spy_races();
    packet_t p;
    startup();

    // reads of every event while 32 packets are captured
    step("reads of every event while 32 packets are captured");
    hold_live = 1;
    quiet_arm(32);
    live_auto = 1;
    hold_live = 0;
    while (spy_count < 32) begin
      automatic int e = $urandom_range(spy_fill < 31 ? spy_fill + 1 : 31);
      check_spy_word(e, $urandom_range(27), $urandom_range(1), e < spy_count, "read during the capture of 32");
    end
    hold_live = 1;
    wait_live_idle();
    wait_cycles(20);
    compare_spy(1, "after the reads during a capture");

    // an arm while a status word waits for its stamp
    step("an arm while a status word waits for its stamp");
    quiet_arm(8);
    for (int i = 0; i < 4; i++) begin
      p = packet();
      p.gap_before = 10;
      send(p);
    end
    p = packet();
    p.gap_before = 60;
    send(p);
    wait_trailers(trailers + 4);
    wait_cycles(3);
    reg_write(SPY, control(2, 1), 0, "arm while a status word waits");
    check_spy_reg("SPY after the arm that cancels a status word");
    send(packet());
    send(packet());
    wait_live_idle();
    wait_cycles(20);
    check_spy_reg("SPY after the second arm");
    compare_spy(1, "arm while a status word waits");

    // a stop just after a trailer
    step("a stop just after a trailer");
    quiet_arm(8);
    send(packet());
    send(packet());
    p = packet();
    send(p);
    p = packet();
    p.gap_before = 60;
    send(p);
    send(packet());
    wait_trailers(trailers + 3);
    wait_cycles(3);
    reg_write(SPY, control(0, 0, 1), 0, "stop after a trailer");
    check_spy_reg("SPY right after the stop");
    wait_cycles(20);
    check_spy_reg("SPY after the late status word");
    wait_live_idle();
    wait_cycles(20);
    compare_spy(1, "stop after a trailer");

    // an arm while a packet is open
    step("an arm while a packet is open");
    quiet_arm(4);
    send(packet(0, 9));
    wait_live_idle();
    reg_write(SPY, control(3, 1), 0, "arm with a packet open");
    send(packet(10));
    send(packet());
    send(packet());
    send(packet());
    wait_live_idle();
    wait_cycles(20);
    check_spy_reg("SPY after the arm with a packet open");
    compare_spy(1, "arm with a packet open");
  endtask

  task automatic case_playback();
    automatic int slots_before;
    startup();
    load_playback(0, EVENTS - 1);
    compare_playback("playback memory after the load");
    live_auto = 1;

    reg_write(PLAYBACK, control(0, 1), 1, "start with N = 0");
    reg_write(PLAYBACK, control(33, 1, 0, 1), 1, "start with N = 33");
    check_playback_reg("PLAYBACK after refused starts");

    // five events once, recorded by the spy
    step("five events once, recorded by the spy");
    quiet_arm(8);
    wait_slot_cycle(10);
    reg_write(PLAYBACK, control(5, 1), 0, "start 5 once", 1);
    check_playback_reg("PLAYBACK with a start pending");
    wait_play(2, 20);
    check_playback_reg("PLAYBACK while event 2 plays");
    wait_live(20);
    check_playback_reg("PLAYBACK after five events");

    // three events continuous, stopped after seven slots
    step("three events continuous, stopped after seven slots");
    wait_slot_cycle(10);
    slots_before = played_slots;
    reg_write(PLAYBACK, control(3, 1, 0, 1), 0, "start 3 continuous", 1);
    do wait_slot_cycle(20); while (played_slots < slots_before + 7);
    reg_write(PLAYBACK, control(0, 0, 1), 0, "stop continuous playback", 1);
    check_playback_reg("PLAYBACK with a stop pending");
    wait_live(20);
    if (played_slots != slots_before + 7) fail($sformatf("continuous playback ran %0d slots, expected 7", played_slots - slots_before));

    // a start while playback runs cancels a pending stop and restarts from event 0
    step("a start while playback runs cancels a pending stop and restarts from event 0");
    wait_slot_cycle(10);
    reg_write(PLAYBACK, control(3, 1, 0, 1), 0, "start 3 continuous", 1);
    wait_play(1, 15);
    reg_write(PLAYBACK, control(0, 0, 1), 0, "stop", 1);
    reg_write(PLAYBACK, control(4, 1), 0, "start 4 once while playing");
    check_playback_reg("PLAYBACK with a start pending while playing");
    wait_play(0, 10);
    check_playback_reg("PLAYBACK after the restart");
    wait_live(20);

    // a stop while a start is pending
    step("a stop while a start is pending");
    wait_slot_cycle(10);
    slots_before = played_slots;
    reg_write(PLAYBACK, control(2, 1), 0, "start 2 once", 1);
    wait_slot_cycle(30);
    reg_write(PLAYBACK, control(0, 0, 1), 0, "stop with the start pending", 1);
    check_playback_reg("PLAYBACK after the cancelled start");
    wait_slot_cycle(30);
    wait_slot_cycle(30);
    if (played_slots != slots_before) fail("a cancelled start played");

    // starts in the last cycles before a slot start
    step("starts in the last cycles before a slot start");
    wait_slot_cycle(62);
    reg_write(PLAYBACK, control(1, 1), 0, "start in slot cycle 62", 1);
    wait_slot_cycle(20);
    if (slot_playing || !start_pending) fail("testbench: the start of cycle 62 was taken at the next slot start");
    wait_live(20);
    wait_slot_cycle(61);
    reg_write(PLAYBACK, control(1, 1), 0, "start in slot cycle 61", 1);
    wait_slot_cycle(20);
    if (!slot_playing) fail("testbench: the start of cycle 61 was not taken at the next slot start");
    wait_live(20);
    wait_slot_cycle(10);
    reg_write(PLAYBACK, control(1, 1, 0, 1), 0, "start 1 continuous", 1);
    wait_play(0, 62);
    reg_write(PLAYBACK, control(0, 0, 1), 0, "stop in slot cycle 62", 1);
    wait_play(0, 61);
    reg_write(PLAYBACK, control(0, 0, 1), 0, "stop in slot cycle 61", 1);
    wait_live(20);

    // loads while the event plays
    step("loads while the event plays");
    wait_slot_cycle(10);
    reg_write(PLAYBACK, control(2, 1, 0, 1), 0, "start 2 continuous", 1);
    wait_play(1, 10);
    reg_write(memory_address(1, 1, 20, 0), $urandom, 0, "load of word 20 before its read", 1);
    wait_play(1, 25);
    reg_write(memory_address(1, 1, 3, 1), $urandom, 0, "load of word 3 after its read", 1);
    wait_play(1, 30);
    reg_write(memory_address(1, 1, WORDS, 0), play_now[1][WORDS][0] ^ 32'h1, 0, "load of the CRC flag", 1);
    wait_play(0, 30);
    wait_play(1, 40);
    reg_write(PLAYBACK, control(0, 0, 1), 0, "stop", 1);
    wait_live(20);
    if (late_loads == 0 || early_loads == 0) fail("the loads during playback did not land on both sides of their reads");
    compare_playback("playback memory after the loads");

    // all 32 events once, each recorded by the spy
    step("all 32 events once, each recorded by the spy");
    hold_live = 1;
    quiet_arm(32);
    hold_live = 1;
    wait_slot_cycle(10);
    reg_write(PLAYBACK, control(32, 1), 0, "start 32 once", 1);
    wait_play(0, 20);
    hold_live = 0;
    wait_live(20);
    wait_cycles(30);
    check_spy_reg("SPY after 32 played events");
    compare_spy(1, "32 played events");
    for (int e = 0; e < EVENTS; e++) begin
      logic [31:0] data;
      for (int w = 0; w < WORDS; w++)
        if (spy_now[e][w] != {play_now[e][w][1], play_now[e][w][0]})
          fail($sformatf("spy event %0d word %0d is not the played word", e, w));
      reg_read(memory_address(0, e, WORDS, 0), data, "status of a played event");
      if (data[5:0] != 6'((phase + 33) % 36) || data[8] != play_now[e][WORDS][0][0])
        fail($sformatf("status of played event %0d reads %h, expected stamp %0d and CRC flag %0d", e, data,
                       (phase + 33) % 36, play_now[e][WORDS][0][0]));
    end
    compare_playback("playback memory at the end");
  endtask

  // A return to live with the last played status word waiting, a live packet
  // whose header came during playback and whose trailer comes while the
  // select waits, and live and played toggles made to differ or agree.
  task automatic return_to_live(int n, bit differ);
    packet_t p;
    automatic longint back;
    automatic int edges;
    wait_play(n - 1, 5);
    back = slot_start + SLOT;
    edges = extra_edges;
    if ((play_toggle == live_toggle) == differ) begin
      p = packet(20);
      p.gap = 1;
      p.gap_before = 0;
      send(p);
    end
    p = packet();
    p.gap = 2;
    p.lead = 4;
    p.start_cycle = back + 5 - 51;
    send(p);
    wait_live(30);
    p = packet();
    send(p);
    send(packet());
    wait_live_idle();
    if (differ && extra_edges == edges) fail("testbench: no extra trailer_seen edge at the return to live");
    if (!differ && extra_edges != edges) fail("testbench: an extra trailer_seen edge where the toggles agree");
  endtask

  task automatic case_switching();
    packet_t p;
    automatic longint next;
    startup();
    load_playback(0, 7);

    // into playback with a live status word waiting
    step("into playback with a live status word waiting");
    hold_live = 1;
    quiet_arm(8);
    wait_slot_cycle(5);
    next = slot_start + SLOT;
    p = packet();
    p.gap = 2;
    p.start_cycle = next - 56;
    send(p);
    p = packet();
    p.start_cycle = next - 2;
    send(p);
    wait_slot_cycle(12);
    reg_write(PLAYBACK, control(3, 1), 0, "start 3 once", 1);
    return_to_live(3, 1);
    wait_cycles(20);
    compare_spy(1, "switches with the select made to move an extra edge");

    // the same with the two toggles agreeing
    step("the same with the two toggles agreeing");
    quiet_arm(6);
    wait_slot_cycle(12);
    reg_write(PLAYBACK, control(2, 1), 0, "start 2 once", 1);
    return_to_live(2, 0);
    wait_cycles(20);
    compare_spy(1, "switches without an extra edge");

    // the spy idle: the select follows at once
    step("the spy idle: the select follows at once");
    reg_write(SPY, control(0, 0, 1), 0, "spy stop");
    live_auto = 1;
    hold_live = 0;
    wait_slot_cycle(12);
    reg_write(PLAYBACK, control(1, 1), 0, "start 1 with the spy idle", 1);
    wait_live(30);
    wait_slot_cycle(30);
  endtask

  // The live trailer reaches the stream in the last cycle before the switch
  // into playback, so it is in the tap register in the switch cycle itself.
  task automatic case_late_trailer();
    packet_t p;
    automatic longint next;
    startup();
    load_playback(0, 3);
    hold_live = 1;
    for (int round = 0; round < 2; round++) begin
      quiet_arm(4);

      // toggles made to differ at the switch in the first round, agree in the second
      wait_slot_cycle(40);
      if ((live_toggle != play_toggle) == (round == 0)) begin
        p = packet(20);
        p.gap_before = 0;
        send(p);
      end
      wait_slot_cycle(5);
      next = slot_start + SLOT;
      p = packet();
      p.gap = 2;
      p.start_cycle = next - 52;
      send(p);
      wait_slot_cycle(12);
      reg_write(PLAYBACK, control(1, 1), 0, "start 1 once", 1);
      wait_live(40);
      send(packet());
      wait_live_idle();
      wait_cycles(20);
      compare_spy(1, $sformatf("live trailer in the switch cycle, toggles %s", round == 0 ? "differing" : "agreeing"));
    end
  endtask

  task automatic case_reset_capture();
    packet_t p;
    logic [31:0] data;
    startup();
    load_playback(0, 3);
    hold_live = 1;
    quiet_arm(7);
    for (int i = 0; i < 6; i++) begin
      p = packet();
      p.gap = 3;
      send(p);
    end
    wait_count(3);
    do @(model_done); while (!(fifo_valid && fifo_word[69:65] == 12));
    core_reset(10, SPY, control(2, 1));
    check_spy_reg("SPY in the first cycle after the reset", 1);
    check_playback_reg("PLAYBACK after the reset");
    wait_live_idle();
    wait_cycles(20);
    check_spy_reg("SPY after the reset and later packets");
    compare_spy(1, "spy memory after a reset in mid-capture");
    compare_playback("playback memory after the reset");

    // an arm in the first cycle after a reset
    step("an arm in the first cycle after a reset");
    wait_cycles(5);
    core_reset(6, PLAYBACK, control(1, 1));
    reg_write(SPY, control(2, 1), 0, "arm in the first cycle after the reset", 1);
    check_spy_reg("SPY after the arm");
    send(packet());
    send(packet());
    send(packet());
    wait_live_idle();
    wait_cycles(20);
    check_spy_reg("SPY after the capture that followed the reset");
    compare_spy(1, "capture after a reset");

    // a memory read in the first cycle after a reset
    step("a memory read in the first cycle after a reset");
    core_reset(6, SPY, control(0, 0, 1));
    reg_read(memory_address(0, 0, 0, 0), data, "spy read in the first cycle after the reset", 1);
    if (data != spy_now[0][0][31:0]) fail($sformatf("spy event 0 word 0 after the reset reads %h", data));
    reg_read(memory_address(1, 2, 7, 1), data, "playback read after the reset");
    if (data != play_now[2][7][1]) fail($sformatf("playback event 2 word 7 after the reset reads %h", data));
  endtask

  task automatic case_reset_playback();
    startup();
    load_playback(0, 7);
    live_auto = 1;

    // reset while event 2 plays
    step("reset while event 2 plays");
    wait_slot_cycle(10);
    reg_write(PLAYBACK, control(4, 1, 0, 1), 0, "start 4 continuous", 1);
    wait_play(2, 30);
    core_reset(8, PLAYBACK, control(0, 0, 1));
    check_playback_reg("PLAYBACK in the first cycle after the reset", 1);
    check_spy_reg("SPY after the reset");
    wait_slot_cycle(30);
    wait_slot_cycle(30);
    compare_playback("playback memory after a reset in mid-playback");

    // The marker toggle high at the end of a reset makes a false marker two
    // cycles later, so the first access is a read and the start follows it.
    step("reset with the marker toggle high");
    do @(model_done); while (slot_marker_tg !== 1'b0);
    do @(model_done); while (slot_marker_tg !== 1'b1);
    core_reset(6, SPY, control(0, 0, 1));
    check_playback_reg("PLAYBACK in the first cycle after a reset with the marker toggle high", 1);
    reg_write(PLAYBACK, control(3, 1), 0, "start after the reset");
    wait_play(0, 10);
    wait_live(30);

    // a start in the first cycle after a reset, played in the first slot,
    // with the spy recording the played events
    step("start in the first cycle after a reset");
    hold_live = 1;
    wait_live_idle();
    do @(model_done); while (slot_marker_tg !== 1'b1);
    do @(model_done); while (slot_marker_tg !== 1'b0);
    core_reset(6, SPY, control(0, 0, 1));
    reg_write(PLAYBACK, control(3, 1), 0, "start in the first cycle after the reset", 1);
    check_playback_reg("PLAYBACK pending before the slot counter runs");
    reg_write(SPY, control(3, 1), 0, "arm after the reset");
    if (running) fail("testbench: the slot counter runs before the first marker after the reset");
    wait_play(0, 10);
    check_playback_reg("PLAYBACK while event 0 plays after the reset");
    wait_live(30);
    wait_cycles(20);
    check_spy_reg("SPY after the played events");
    compare_spy(1, "played events after a reset");
    compare_playback("playback memory at the end");
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("plant=%s", plant));
    void'($urandom(seed));
    $display("case %s, P = %0d, seed %0d, link %0d%s", case_name, phase, seed, LINK,
             plant == "" ? "" : {", planted ", plant});
    case (case_name)
      "spy_capture":    case_spy_capture();
      "spy_races":      case_spy_races();
      "playback":       case_playback();
      "switching":      case_switching();
      "late_trailer":   case_late_trailer();
      "reset_capture":  case_reset_capture();
      "reset_playback": case_reset_playback();
      default:          fail($sformatf("unknown case %s", case_name));
    endcase
    wait_cycles(10);
    $display("RESULT %s P=%0d: %0d played words, %0d spy registers (%0d read an older value), %0d stamps, %0d register reads, %0d switches, %0d extra select edges, loads before and after their read %0d and %0d, answer within %0d cycles (SPY, PLAYBACK) and %0d (memories)",
             case_name, phase, played_words, spy_words, older_values, stamps_checked, register_reads, switches, extra_edges,
             early_loads, late_loads, latency_register, latency_memory);
    if (spy_words == 0) fail("no spy register was compared");
    if (failures != 0) $fatal(1, "FAIL %s: %0d failures", case_name, failures);
    $display("PASS %s", case_name);
    $finish;
  end

  initial begin
    #(40ms);
    fail("time limit of 40 ms reached");
    $fatal(1, "FAIL %s: %0d failures", case_name, failures);
  end

endmodule
