// Rejoin times of link_rx over a run of link faults, with jittered pairs
`timescale 1ps/1ps
module tb_link_rejoin;
  import gt_pkg::*;

  parameter int LINK = 0;

  localparam int    FRAME_BITS = 432;
  localparam real   UI         = 1.0e6 / 480.0;  // ps
  localparam real   FRAME      = FRAME_BITS * UI;
  localparam real   CORE_HALF  = 1.0e6 / 70.0 / 2.0;
  localparam real   START      = 20000.0;
  localparam real   HALF_BIT   = 1042.0;

  // Faults come one at a time, each once the link has been good for STAY
  // events after the previous one.
  int    seed = 1, jitter = 60, faults = 10, limit = 300, stay = 20, give_up = 1000;
  int    present_percent = 80;
  string kinds = "abcdefg";
  bit    trace = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("faults=%d", faults));
    void'($value$plusargs("kinds=%s", kinds));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("stay=%d", stay));
    void'($value$plusargs("present=%d", present_percent));
    if (present_percent < 1 || present_percent > 100) $fatal(1, "+present=%0d: expected 1 to 100", present_percent);
    trace = $test$plusargs("trace");
    if (jitter < 0 || jitter > 1000) $fatal(1, "jitter %0d ps out of range", jitter);
    if (faults < 1 || kinds.len() == 0) $fatal(1, "no faults asked for");
    for (int k = 0; k < kinds.len(); k++)
      if (kinds[k] < "a" || kinds[k] > "g") $fatal(1, "unknown fault kind '%s'", kinds[k]);
    give_up = limit + 700;
  end

  // random numbers
  // Every draw of the stimulus is a hash of the seed and its place, so the
  // bits and edges do not depend on the order in which processes run.
  localparam longint unsigned SALT_PRESENT = 1, SALT_PACKET = 2, SALT_JITTER = 3,
                              SALT_NOISE = 4, SALT_SKEW = 5, SALT_PLAN = 6, SALT_CRC = 7;

  function automatic longint unsigned mix(longint unsigned x);
    x += 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic longint unsigned draw(longint unsigned salt, longint unsigned a, longint unsigned b);
    return mix(mix(mix(longint'(seed) ^ (salt << 56)) ^ a) ^ b);
  endfunction

  function automatic real fraction(longint unsigned x);
    return real'(x >> 11) / 9007199254740992.0;
  endfunction

  longint unsigned plan_count = 0;

  function automatic real plan_uniform(real low, real high);
    plan_count++;
    return low + (high - low) * fraction(draw(SALT_PLAN, plan_count, 0));
  endfunction

  function automatic int plan_pick(int count);
    plan_count++;
    return int'(draw(SALT_PLAN, plan_count, 0) % longint'(count));
  endfunction

  // packets
  // A frame in crc_bad is sent with a wrong CRC field and its header,
  // objects and trailer number right. Entries are only ever made for frames
  // not yet sent, because the words are cached.
  logic [31:0] first_number;
  logic [63:0] cache_word [4][26];
  int          cache_frame [4] = '{-1, -1, -1, -1};
  bit          crc_bad [int];

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic bit_in);
    logic feedback = crc[31] ^ bit_in;
    crc = crc << 1;
    return feedback ? crc ^ 32'h04C1_1DB7 : crc;
  endfunction

  function automatic bit present(int frame);
    return draw(SALT_PRESENT, frame, 0) % 100 < present_percent;
  endfunction

  function automatic logic [63:0] packet_word(int frame, int w);
    int slot = frame % 4;
    if (cache_frame[slot] != frame) begin
      logic [31:0] number = first_number + frame;
      logic [31:0] crc = 32'hFFFF_FFFF;
      cache_word[slot][0] = {8'h5C, 2'(LINK), 6'd0, 12'(draw(SALT_PACKET, frame, 99) % 3564), 4'd0, number};
      for (int i = 1; i < 25; i++) cache_word[slot][i] = draw(SALT_PACKET, frame, i);
      for (int i = 0; i < 25; i++)
        for (int b = 63; b >= 0; b--) crc = crc_step(crc, cache_word[slot][i][b]);
      for (int b = 31; b >= 0; b--) crc = crc_step(crc, number[b]);
      if (crc_bad.exists(frame)) crc ^= 32'(draw(SALT_CRC, frame, 1)) | 32'h1;
      cache_word[slot][25] = {number, crc};
      cache_frame[slot] = frame;
    end
    return cache_word[slot][w];
  endfunction

  initial begin
    logic [31:0] crc;
    string text;
    crc  = 32'hFFFF_FFFF;
    text = "123456789";
    for (int i = 0; i < text.len(); i++)
      for (int b = 7; b >= 0; b--) crc = crc_step(crc, text[i][b]);
    if (crc !== 32'h0376_E6E7) $fatal(1, "CRC-32/MPEG-2 check value %h", crc);
    first_number = 32'(draw(SALT_PACKET, 0, 1000) & 32'h7FFF_FFFF);
  end

  // fault plan, read by the serializer bit by bit
  // The data is good again from between_first to between_end inside a
  // fault, which is empty unless the data fails twice.
  localparam int NONE = 0, CLOCK_STOP = 1, NOISE_PAIR = 2, HELD_LOW = 3, HELD_HIGH = 4, BAD_BEATS = 5;

  int     fault_mode = NONE;
  int     noise_pair = 0;
  longint fault_first = 0, fault_end = 0;
  longint between_first = 0, between_end = 0;
  longint move_at = 64'h7FFF_FFFF_FFFF_FFFF;
  real    skew [5];
  real    offset_before [5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  real    offset_after  [5] = '{0.0, 0.0, 0.0, 0.0, 0.0};

  initial
    for (int p = 0; p < 5; p++) skew[p] = 150.0 + 700.0 * fraction(draw(SALT_SKEW, p, 0));

  function automatic bit in_fault(longint n);
    return n >= fault_first && n < fault_end && !(n >= between_first && n < between_end);
  endfunction

  // one of the 14 beats that are neither idle (1 1 0 0) nor start (1 0 1 0),
  // first bit on top
  function automatic logic [3:0] bad_beat(longint n);
    logic [3:0] value = 4'(draw(SALT_NOISE, 7, n / 4) % 14);
    if (value >= 4'b1010) value++;
    if (value >= 4'b1100) value++;
    return value;
  endfunction

  function automatic bit clock_stopped(longint n);
    return fault_mode == CLOCK_STOP && in_fault(n);
  endfunction

  function automatic logic tx_bit(int p, longint n);
    int frame = int'(n / FRAME_BITS);
    int beat  = int'(n % FRAME_BITS) / 4;
    int i     = int'(n % 4);
    int s;
    if (in_fault(n))
      case (fault_mode)
        HELD_LOW:   return 1'b0;
        HELD_HIGH:  return 1'b1;
        NOISE_PAIR: if (p == noise_pair) return draw(SALT_NOISE, p, n) & 1;
        BAD_BEATS:  if (p == noise_pair) return bad_beat(n)[3 - i];
        default: ;
      endcase
    if (!present(frame) || beat < 23) return (i < 2);
    if (beat == 23) return (i % 2 == 0);
    s = 20 * (beat - 24) + 4 * p + i;
    if (s >= 1664) return 1'b0;
    return packet_word(frame, s / 64)[63 - s % 64];
  endfunction

  // Data edge n of pair p, with its own jitter drawn uniformly in the peak
  // to peak window.
  function automatic real edge_time(int p, longint n);
    real offset = n >= move_at ? offset_after[p] : offset_before[p];
    real wobble = jitter * (fraction(draw(SALT_JITTER, p, n)) - 0.5);
    return START + n * UI + skew[p] + offset + wobble;
  endfunction

  // clocks and pins
  logic       core_clk = 1'b0;
  logic       core_rst = 1'b1;
  logic       rx_clk = 1'b0;
  logic       pin [5];
  reg_req_t   reg_req = '0;
  reg_rsp_t   reg_rsp;
  link_obj_t  obj;
  link_evt_t  evt;
  logic       healthy, trailer_seen;

  initial for (int p = 0; p < 5; p++) pin[p] = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  link_rx #(.LINK(LINK)) dut (
    .rx_clk_pin     (rx_clk),
    .rx_data_pin    ({pin[4], pin[3], pin[2], pin[1], pin[0]}),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .obj            (obj),
    .evt            (evt),
    .healthy        (healthy),
    .trailer_seen   (trailer_seen),
    .arrival        (6'd17),
    .slot_marker_tg (1'b0),
    .reg_req        (reg_req),
    .reg_rsp        (reg_rsp)
  );

  // serializer
  initial begin
    #(START);
    for (longint n = 0; ; n++) begin
      real t;
      t = START + n * UI;
      if (t > $realtime) #(t - $realtime);
      if (!clock_stopped(n)) rx_clk = (n % 2 == 0);
    end
  end

  for (genvar gp = 0; gp < 5; gp++) begin : serializer
    initial begin
      #(START);
      for (longint n = 0; ; n++) begin
        real t;
        t = edge_time(gp, n);
        if (t > $realtime) #(t - $realtime);
        if (!clock_stopped(n)) pin[gp] = tx_bit(gp, n);
      end
    end
  end

  function automatic int frame_now();
    return int'($floor(($realtime - START) / FRAME));
  endfunction

  task automatic wait_bit(longint n);
    real t = START + n * UI;
    if (t > $realtime) #(t - $realtime);
  endtask

  // delivered packets
  int      errors = 0;
  bit      delivered_ok [int];
  bit      delivered_bad [int];
  int      last_unhealthy_frame = -1;
  realtime last_unhealthy_time = 0.0;
  int      good_trailers = 0, bad_trailers = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $realtime, message);
  endtask

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (!healthy) begin
        last_unhealthy_frame = frame_now();
        last_unhealthy_time  = $realtime;
      end
      if (evt.trl_valid && !evt.crc_ok) begin
        int frame;
        frame = int'(evt.event_number - first_number);
        bad_trailers++;
        if (healthy && crc_bad.exists(frame)) delivered_bad[frame] = 1'b1;
      end
      if (evt.trl_valid && evt.crc_ok) begin
        int frame;
        frame = int'(evt.event_number - first_number);
        good_trailers++;
        if (frame < 0 || frame >= frame_now() || !present(frame))
          fail($sformatf("good CRC on event %h, which was not sent", evt.event_number));
        else if (crc_bad.exists(frame))
          fail($sformatf("good CRC on event %h, which was sent with a bad one", evt.event_number));
        else if (healthy)
          delivered_ok[frame] = 1'b1;
      end
    end
  end

  // register bus
  task automatic access(input bit write, input logic [5:0] offset, input logic [31:0] data,
                        output logic [31:0] rdata, output bit err);
    int waited = 0;
    reg_req.req   <= 1'b1;
    reg_req.we    <= write;
    reg_req.addr  <= 20'h200 + 20'h40 * LINK + offset;
    reg_req.wdata <= data;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!reg_rsp.ack && waited < 100);
    if (!reg_rsp.ack) fail($sformatf("no answer at offset %0d", offset));
    rdata = reg_rsp.rdata;
    err   = !reg_rsp.ack || reg_rsp.err;
    reg_req.req <= 1'b0;
    @(posedge core_clk);
  endtask

  task automatic read_delays(output string text);
    logic [31:0] low, high;
    bit err_low, err_high;
    access(1'b0, 6'h5, '0, low, err_low);
    access(1'b0, 6'h7, '0, high, err_high);
    if (err_low || err_high) text = "unreadable";
    else text = $sformatf("%0d %0d %0d %0d %0d", low[6:0], low[13:7], low[20:14], low[27:21], high[6:0]);
  endtask

  // Pair 4 sends bunch crossing bits [11:8] in the first packet beat, and
  // 4'hA there reads as a second start pattern. Such packets missed after
  // the first good one are counted apart, because they point at the word
  // boundary search rather than the alignment.
  int start_like_missed;

  // packets sent with a bad CRC in the events that settle judged, and those
  // of them delivered without crc_ok while healthy
  int crc_bad_judged = 0, crc_bad_flagged = 0;

  function automatic bit start_like(int frame);
    return packet_word(frame, 0)[47:44] == 4'hA;
  endfunction

  // Good again: the first event from the return on whose packet the link
  // delivers a good CRC while healthy, after which every packet sent is
  // delivered good and healthy never falls, for STAY events. A packet sent
  // with a bad CRC must then be delivered as a trailer without crc_ok, and
  // it neither starts nor ends the count. Frame F is judged 60 beats into
  // frame F + 1, well after its trailer is through.
  task automatic settle(input int returned, input int cap, output int events);
    int candidate = -1;
    bit delivering = 1'b0;
    events = -1;
    start_like_missed = 0;
    for (int frame = returned; frame - returned < cap; frame++) begin
      wait_bit(longint'(frame + 1) * FRAME_BITS + 240);
      if (candidate >= 0 && last_unhealthy_frame > candidate) candidate = -1;
      if (present(frame) && crc_bad.exists(frame)) begin
        crc_bad_judged++;
        if (delivered_bad.exists(frame)) crc_bad_flagged++;
        else candidate = -1;
      end else if (present(frame)) begin
        if (!delivered_ok.exists(frame)) candidate = -1;
        else if (candidate < 0) candidate = frame;
      end
      if (trace)
        $display("  event %0d: %s, last unhealthy in %0d, candidate %0d", frame - returned + 1,
                 !present(frame) ? "no packet" :
                 crc_bad.exists(frame) ? (delivered_bad.exists(frame) ? "bad CRC, flagged" : "bad CRC, missed") :
                 delivered_ok.exists(frame) ? "good" : "missed",
                 last_unhealthy_frame - returned + 1, candidate < 0 ? 0 : candidate - returned + 1);
      if (present(frame) && delivered_ok.exists(frame)) delivering = 1'b1;
      if (delivering && present(frame) && !crc_bad.exists(frame) && !delivered_ok.exists(frame) && start_like(frame))
        start_like_missed++;
      if (candidate >= 0 && frame - candidate + 1 >= stay) begin
        events = candidate - returned + 1;
        return;
      end
    end
  endtask

  // CONTROL and DELAYS polled while a fault is away, to see whether a
  // sweep ran and how far its settings got
  bit polling = 1'b0;
  bit sweep_seen;
  int sweep_reach;

  task automatic poll_sweep();
    logic [31:0] value;
    bit err;
    sweep_seen  = 1'b0;
    sweep_reach = 0;
    while (polling) begin
      access(1'b0, 6'h6, '0, value, err);
      if (!err && value[0]) begin
        sweep_seen = 1'b1;
        access(1'b0, 6'h5, '0, value, err);
        if (!err && int'(value[6:0]) > sweep_reach) sweep_reach = int'(value[6:0]);
      end
      repeat (20) @(posedge core_clk);
    end
  endtask

  // fault kinds
  function automatic int bound(byte kind);
    return (kind == "b" || kind == "d" || kind == "e") ? 45 : 16;
  endfunction

  function automatic string kind_name(byte kind);
    case (kind)
      "a": return "clock stop, eye in place";
      "b": return "clock stop, eye moved";
      "c": return "bad data, eye in place";
      "d": return "bad data, eye moved";
      "e": return "host retrain";
      "f": return "bad CRC after a return, eye in place";
      default: return "data bad again, eye in place";
    endcase
  endfunction

  function automatic string data_fault_text();
    case (fault_mode)
      NOISE_PAIR: return $sformatf("pair %0d random", noise_pair);
      HELD_LOW:   return "pairs held at 0";
      default:    return "pairs held at 1";
    endcase
  endfunction

  task automatic plan_clock_stop(input longint first, output string what);
    real away;
    away        = plan_uniform(3.0e6, 5.0e6);
    fault_mode  = CLOCK_STOP;
    fault_first = first;
    fault_end   = first + longint'(away / UI);
    what = $sformatf("clock stopped %.2f us", away / 1.0e6);
  endtask

  task automatic plan_bad_data(input longint first, input bit one_pair, output string what);
    real away;
    away        = plan_uniform(1.0e6, 6.0e6);
    fault_mode  = one_pair ? NOISE_PAIR : NOISE_PAIR + plan_pick(3);
    noise_pair  = plan_pick(5);
    fault_first = first;
    fault_end   = first + longint'(away / UI);
    what = $sformatf("%s for %.2f us", data_fault_text(), away / 1.0e6);
  endtask

  // bad for about 6 us, good for a while, then bad again
  task automatic plan_data_again(input longint first, output string what);
    real away, between, again;
    away          = plan_uniform(5.5e6, 6.5e6);
    between       = plan_uniform(0.3e6, 4.0e6);
    again         = plan_uniform(1.0e6, 3.0e6);
    fault_mode    = NOISE_PAIR + plan_pick(3);
    noise_pair    = plan_pick(5);
    fault_first   = first;
    between_first = first + longint'(away / UI);
    between_end   = between_first + longint'(between / UI);
    fault_end     = between_end + longint'(again / UI);
    what = $sformatf("%s for %.2f us, good for %.2f us, bad again for %.2f us", data_fault_text(),
                     away / 1.0e6, between / 1.0e6, again / 1.0e6);
  endtask

  // Four to six bad beats on one pair in the idle window of a frame, at
  // least one idle beat before its start beat
  task automatic plan_bad_beats(input int frame, output string what);
    int beats, start;
    beats       = 4 + plan_pick(3);
    start       = 2 + plan_pick(21 - beats);
    fault_mode  = BAD_BEATS;
    noise_pair  = plan_pick(5);
    fault_first = longint'(frame) * FRAME_BITS + 4 * start;
    fault_end   = fault_first + 4 * beats;
    what = $sformatf("%0d bad idle beats on pair %0d from beat %0d", beats, noise_pair, start);
  endtask

  // The packets after the return are those whose start beat (bit 92 of the
  // frame) comes after the end of the fault. Either the first one to six of
  // them carry a bad CRC, or about one in four from the frame of the fault
  // on, until the link has settled. Events are counted from the first good
  // packet after the return.
  task automatic plan_bad_crc(input bit every_fourth, output int first_good, output string what);
    int after;
    after = int'(fault_end / FRAME_BITS) + (fault_end % FRAME_BITS > 92 ? 1 : 0);
    if (every_fourth) begin
      for (int frame = int'(fault_first / FRAME_BITS); frame < after + give_up + 60; frame++)
        if (present(frame) && draw(SALT_CRC, frame, 0) % 4 == 0) crc_bad[frame] = 1'b1;
      what = ", one packet in four with a bad CRC";
    end else begin
      int count, left;
      count = 1 + plan_pick(6);
      left  = count;
      for (int frame = after; left > 0; frame++)
        if (present(frame)) begin
          crc_bad[frame] = 1'b1;
          left--;
        end
      what = $sformatf(", then %0d %s with a bad CRC", count, count == 1 ? "packet" : "packets");
    end
    first_good = after;
    while (!present(first_good) || crc_bad.exists(first_good)) first_good++;
    what = {what, $sformatf(", first good packet in event %0d", first_good - int'(fault_end / FRAME_BITS) + 1)};
  endtask

  // Each pair moves by half a bit, later or earlier at random, except that
  // a pair already half a bit away from its power-up place moves back, so
  // the spread between pairs stays within its power-up skew and one bit.
  task automatic draw_moves(output string text);
    text = "";
    for (int p = 0; p < 5; p++) begin
      real step = HALF_BIT + plan_uniform(-40.0, 40.0);
      if (offset_before[p] > 500.0 || (offset_before[p] > -500.0 && plan_pick(2) == 0)) step = -step;
      offset_after[p] = offset_before[p] + step;
      text = {text, $sformatf(" %s%0d", step < 0.0 ? "-" : "+", int'(step < 0.0 ? -step : step))};
    end
  endtask

  // bad CRCs end with their fault, from the frame given on
  task automatic drop_bad_crc(input int from);
    int later [$];
    foreach (crc_bad[frame]) if (frame >= from) later.push_back(frame);
    foreach (later[i]) crc_bad.delete(later[i]);
  endtask

  // results
  byte result_kind [$];
  int  result_events [$];

  function automatic string events_text(int events);
    if (events < 0) return $sformatf("none within %0d", give_up);
    if (events > limit) return $sformatf("over %0d (%0d)", limit, events);
    return $sformatf("%0d", events);
  endfunction

  localparam int NEVER = 1 << 30;

  function automatic string count_text(int value);
    return value == NEVER ? "never" : $sformatf("%0d", value);
  endfunction

  task automatic summary();
    bit failed = errors != 0;
    $display("");
    $display("kind  faults   min  median    max  bound  over");
    for (byte kind = "a"; kind <= "g"; kind++) begin
      int    values [$];
      int    over = 0;
      int    middle;
      string median;
      foreach (result_kind[i])
        if (result_kind[i] == kind)
          values.push_back(result_events[i] < 0 || result_events[i] > limit ? NEVER : result_events[i]);
      if (values.size() == 0) continue;
      values.sort();
      foreach (values[i]) if (values[i] > bound(kind)) over++;
      middle = values.size() / 2;
      if (values.size() % 2 == 1) median = count_text(values[middle]);
      else if (values[middle] == NEVER) median = "never";
      else median = $sformatf("%.1f", (values[middle - 1] + values[middle]) / 2.0);
      $display("%c     %6d  %5s  %6s  %5s  %5d  %4d  %s", kind, values.size(), count_text(values[0]),
               median, count_text(values[values.size() - 1]), bound(kind), over, kind_name(kind));
      if (over != 0) failed = 1'b1;
    end
    $display("never: not good again within %0d events; trailers with good CRC %0d, bad %0d",
             limit, good_trailers, bad_trailers);
    if (crc_bad_judged != 0)
      $display("bad CRC: %0d packets in the events counted, %0d of them delivered without crc_ok while healthy",
               crc_bad_judged, crc_bad_flagged);
    if (result_kind.size() != faults) begin
      $display("%0d of %0d faults run", result_kind.size(), faults);
      failed = 1'b1;
    end
    if (failed) $fatal(1, "FAIL, jitter %0d ps, packets in %0d%% of events, seed %0d, %0d errors", jitter,
                       present_percent, seed, errors);
    $display("PASS, jitter %0d ps, packets in %0d%% of events, seed %0d", jitter, present_percent, seed);
    $finish;
  endtask

  // run
  initial begin
    int    events, returned, frame, first_good, crc_faults, judged, flagged;
    string moves, what, crc_text, delays_before, delays_after;
    logic [31:0] value;
    bit    err;

    crc_faults = 0;

    repeat (20) @(posedge core_clk);
    core_rst <= 1'b0;

    // power-up training
    settle(0, give_up, events);
    if (events < 0) begin
      fail("link not good after power-up");
      summary();
    end
    $display("power-up: jitter %0d ps, skew %0d %0d %0d %0d %0d ps, good from event %0d", jitter,
             int'(skew[0]), int'(skew[1]), int'(skew[2]), int'(skew[3]), int'(skew[4]), events);

    for (int f = 0; f < faults; f++) begin
      byte    kind;
      longint first;
      kind = kinds[f % kinds.len()];
      read_delays(delays_before);
      frame = frame_now() + 1 + plan_pick(3);
      first = longint'(frame) * FRAME_BITS + plan_pick(FRAME_BITS);
      moves = " none";

      // Kind f takes its fault and its pattern of bad CRCs in turn, so six
      // of them run each of the three faults with both patterns.
      case (kind)
        "a", "b": plan_clock_stop(first, what);
        "c", "d": plan_bad_data(first, 1'b0, what);
        "f": begin
          case (crc_faults % 3)
            0:       plan_clock_stop(first, what);
            1:       plan_bad_data(first, 1'b1, what);
            default: plan_bad_beats(frame, what);
          endcase
          plan_bad_crc(crc_faults / 3 % 2 == 1, first_good, crc_text);
          what = {what, crc_text};
          crc_faults++;
        end
        "g": plan_data_again(first, what);
        default: begin
          fault_mode  = NONE;
          fault_first = first;
          fault_end   = first;
          what = "retrain";
        end
      endcase
      if (kind == "b" || kind == "d") begin
        draw_moves(moves);
        move_at = fault_end;
      end
      returned = kind == "f" ? first_good : int'(fault_end / FRAME_BITS);

      if (kind == "e") begin
        wait_bit(first);
        returned = frame_now();
        access(1'b1, 6'h6, 32'h1, value, err);
        if (err) fail("CONTROL write refused");
      end

      judged  = crc_bad_judged;
      flagged = crc_bad_flagged;
      polling = 1'b1;
      fork
        begin
          wait_bit(fault_end);
          settle(returned, give_up, events);
          polling = 1'b0;
        end
        poll_sweep();
      join

      if (kind == "e" && (!sweep_seen || sweep_reach < 100))
        fail($sformatf("retrain without a full sweep (seen %0d, reached setting %0d)", sweep_seen, sweep_reach));
      if (fault_mode == BAD_BEATS && last_unhealthy_time < START + fault_first * UI)
        fail($sformatf("fault %0d: the bad idle beats left the link healthy", f + 1));
      if (kind == "f")
        what = {what, $sformatf(" (%0d counted, %0d flagged)", crc_bad_judged - judged, crc_bad_flagged - flagged)};
      read_delays(delays_after);
      $display("fault %0d: kind %c, jitter %0d ps, %s, moves%s, events %s, sweep %s, delays %s to %s, start-like packets missed %0d",
               f + 1, kind, jitter, what, moves, events_text(events),
               sweep_seen ? $sformatf("to %0d", sweep_reach) : "none", delays_before, delays_after,
               start_like_missed);
      result_kind.push_back(kind);
      result_events.push_back(events);

      for (int p = 0; p < 5; p++) offset_before[p] = offset_after[p];
      move_at       = 64'h7FFF_FFFF_FFFF_FFFF;
      fault_mode    = NONE;
      between_first = 0;
      between_end   = 0;
      drop_bad_crc(frame_now() + 1);

      // A link that stays bad is retrained from the host before the next
      // fault, so one lost link does not end the statistics.
      if (events < 0) begin
        access(1'b1, 6'h6, 32'h1, value, err);
        settle(frame_now(), give_up, events);
        $display("retrain after fault %0d: %s", f + 1,
                 events < 0 ? "link still not good, run stopped" : $sformatf("good again in %0d events", events));
        if (events < 0) begin
          fail("link not good again after a retrain");
          break;
        end
      end
    end
    summary();
  end

endmodule
