// Self-checking top-level testbench of gt_top.
// The links, the timing system and the register bus are driven from a vector
// set of the bit-exact model, and every acquired record that leaves the
// output pair is compared with the model's, with its latency L measured from
// the last trailer bit at the input pins.

`ifndef TB_DUT
`define TB_DUT gt_top
`define TB_RTL
`endif

// Short reboot delay and PHY reset for the board control case. Other cases
// never write REBOOT or use the PHY.
`ifdef TB_RTL
`define TB_DUT_PARAMETERS #(.REBOOT_DELAY_CYCLES(1_250), .PHY_RESET_CYCLES(2_500))
`else
`define TB_DUT_PARAMETERS
`endif
`ifndef TB_BUS_CLK
`define TB_BUS_CLK dut.core_clk
`endif

module tb_top;
  import tb_pkg::*;

  // pins
  logic       link_clk [4];
  logic [4:0] link_data [4];
  logic       ttc_clk, ttc_cmd;
  logic [1:0] out_data;
  logic       out_clk;
  logic       osc25 = 1'b0;
  logic       eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl;
  logic [3:0] eth_rxd, eth_txd;
  logic       eth_mdc, eth_rst_n;
  wire        eth_mdio;
  logic       flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;
  logic       reconfig_n;

  tb_ttc u_ttc (.ttc_clk(ttc_clk), .ttc_cmd(ttc_cmd));

  for (genvar n = 0; n < 4; n++) begin : g_link
    tb_link_tx #(.LINK(n)) u_tx (.link_clk(link_clk[n]), .link_data(link_data[n]));
  end

  always #20000 osc25 = ~osc25;

  tb_host u_eth_host (
    .eth_rxc    (eth_rxc),
    .eth_rx_ctl (eth_rx_ctl),
    .eth_rxd    (eth_rxd),
    .eth_txc    (eth_txc),
    .eth_tx_ctl (eth_tx_ctl),
    .eth_txd    (eth_txd)
  );

  // flash and PHY on the board control pins
`ifdef TB_RTL
  logic phy_drive, phy_out;

  assign eth_mdio = phy_drive ? phy_out : 1'bz;
  pullup (eth_mdio);

  spi_flash_model u_flash (
    .sck    (dut.u_host.u_board.u_flash.u_mclk.MCLK),
    .cs_n   (flash_cs_n),
    .mosi   (flash_mosi),
    .miso   (flash_miso),
    .wp_n   (flash_wp_n),
    .hold_n (flash_hold_n)
  );

  mdio_phy_model u_phy (
    .mdc   (eth_mdc),
    .mdio  (eth_mdio),
    .rst_n (eth_rst_n),
    .drive (phy_drive),
    .out   (phy_out)
  );
`else
  assign flash_miso = 1'b1;
`endif

  `TB_DUT `TB_DUT_PARAMETERS dut (
    .link0_clk   (link_clk[0]),
    .link0_data  (link_data[0]),
    .link1_clk   (link_clk[1]),
    .link1_data  (link_data[1]),
    .link2_clk   (link_clk[2]),
    .link2_data  (link_data[2]),
    .link3_clk   (link_clk[3]),
    .link3_data  (link_data[3]),
    .ttc_clk     (ttc_clk),
    .ttc_cmd     (ttc_cmd),
    .out_data    (out_data),
    .out_clk     (out_clk),
    .osc25       (osc25),
    .eth_rxc     (eth_rxc),
    .eth_rx_ctl  (eth_rx_ctl),
    .eth_rxd     (eth_rxd),
    .eth_txc     (eth_txc),
    .eth_tx_ctl  (eth_tx_ctl),
    .eth_txd     (eth_txd),
    .eth_mdc     (eth_mdc),
    .eth_mdio    (eth_mdio),
    .eth_rst_n   (eth_rst_n),
    .flash_cs_n  (flash_cs_n),
    .flash_mosi  (flash_mosi),
    .flash_miso  (flash_miso),
    .flash_wp_n  (flash_wp_n),
    .flash_hold_n(flash_hold_n),
    .reconfig_n  (reconfig_n)
  );

  tb_out_rx u_out (.out_clk(out_clk), .out_data(out_data));

  // run settings

  string  vector_dir;
  string  case_name = "run";
  int     events = 0;
  int     swap_event = -1;
  int     mask_not_ready = 0;
  int     dead_first = -1, dead_last = -1;
  int     upgrade = 0;
  int     slot_margin = 3;
  int     slot_phase_forced = -1;
  int     slot_phase = 0;
  int     timeout_us = 0;
  int     l_shift_event = -1;
  int     latency_expected = -1;

  logic [383:0] expected [MAX_EVENTS];
  logic [383:0] alternate [MAX_EVENTS];
  bit           has_expected [MAX_EVENTS];
  bit           has_alternate [MAX_EVENTS];
  int           seen [MAX_EVENTS];
  bit           matched_alternate [MAX_EVENTS];

  // latency
  int     latency_run = -1;
  int     latency_min = 1 << 30, latency_max = -1;
  int     latency_warm = -1;
  longint warm_start_offset = -1;
  int     warm_grid = -1;
  int     compared = 0, mismatches = 0, other_records = 0, warm_seen = 0;

  // events from a reset to the end of its segment are not compared, and
  // their latency is checked once the disturbed window has passed
  localparam int DISTURBED_EVENTS = 20;
  int     disturbed_first = MAX_EVENTS;
  int     disturbed_records = 0;

  // event whose slot a SLOT_PHASE write cuts short, the phase step, and its
  // records in the disturbed window
  int     phase_cut = -1;
  int     phase_step = 34;
  int     cut_records = 0, cut_flagged = 0;

  // data pair held from a point of an event's frame, and the link flags
  // of each event's record from there on
  int         hold_event = -1;
  real        hold_offset_ns = 0.0, hold_ns = 0.0;
  bit         hold_seen [MAX_EVENTS];
  logic [3:0] hold_flags [MAX_EVENTS];

  // where each pair's kept setting samples after a moved eye, in ps from a
  // bit edge (positive after it)
  bit         edge_placed = 0;
  int         edge_target_ps [5];

  // rejoins that the vector set allows, each with its link, the first event
  // that may show the link late, the event counted as 1 and the event from
  // which the model's record must hold
  int         rejoin_link [$];
  int         rejoin_first [$];
  int         rejoin_from [$];
  int         rejoin_bound [$];
  logic [7:0] record_flags [MAX_EVENTS];

  // warm-up records checked for their link flags, and where the first
  // warm-up packet ends after the last link aligned
  bit         warm_flags_checked = 0;
  int         warm_flag_records = 0;
  int         warm_late [4] = '{0, 0, 0, 0};
  int         warm_wrong [4] = '{0, 0, 0, 0};
  int         lock_idle_us = -1;

  // SLOT_PHASE stepped by flip_step and back, flip_count times
  int     flip_count = 0;
  int     flip_step = 4;

  // timing-system clock stops, one per orbit
  int     stop_first = 0, stop_count = 0;

  // MISMATCH counts that the vector set must add
  int     mismatch_expected [4] = '{-1, -1, -1, -1};

  function automatic int latest_arrival();
    int latest = 0;
    for (int n = 0; n < 4; n++)
      if (arrival_period[n] > latest) latest = arrival_period[n];
    return latest;
  endfunction

  // machine period of the last trailer bit of the event sent in a frame
  function automatic longint trailer_period(int frame);
    return longint'(frame) * 36 + latest_arrival();
  endfunction

  function automatic void read_case(string dir);
    int fd, a, b, c, d;
    string line, key;
    fd = $fopen({dir, "/case.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", dir, "/case.txt"});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      key = first_word(line);
      if (key == "") continue;
      a = -1;
      b = -1;
      c = -1;
      d = -1;
      void'($sscanf(line, "%s %d %d %d %d", key, a, b, c, d));
      case (key)
        "events":      events = a;
        "first_event": first_event = a;
        "swap_event":  swap_event = a;
        "deadtime":    begin dead_first = a; dead_last = b; end
        "upgrade":     upgrade = a;
        "mask_not_ready": mask_not_ready = a;
        "clock_loss":  begin
          loss_first[a][loss_count[a]] = b;
          loss_frames[a][loss_count[a]] = c;
          loss_stop_ns[a][loss_count[a]] = word_count(line) == 5 ? d : -1;
          loss_count[a]++;
        end
        "bad_beats":   begin
          bad_beat_link = a;
          bad_beat_event = b;
          bad_beat_first = c;
          bad_beat_count = d;
        end
        "rejoin":      begin
          rejoin_link.push_back(a);
          rejoin_first.push_back(b);
          rejoin_from.push_back(c);
          rejoin_bound.push_back(d);
        end
        default: fail({"case.txt: unknown key ", key});
      endcase
    end
    $fclose(fd);
    if (events <= 0 || events > MAX_EVENTS) fail($sformatf("case.txt: %0d events", events));
  endfunction

  function automatic void read_records(string dir);
    int fd, count, number, index;
    string line;
    logic [383:0] r, alt;
    fd = $fopen({dir, "/records.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", dir, "/records.txt"});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (first_word(line) == "") continue;
      count = word_count(line);
      void'($sscanf(line, "%d %h %h", number, r, alt));
      index = number - first_event;
      if (count < 2 || index < 0 || index >= events) begin
        fail({"records.txt: bad line ", line});
        continue;
      end
      expected[index] = r;
      has_expected[index] = 1;
      if (count == 3) begin
        alternate[index] = alt;
        has_alternate[index] = 1;
      end
      if (record_crc(r) !== r[15:0]) fail($sformatf("records.txt: event %0d has a bad CRC", number));
    end
    $fclose(fd);
  endfunction

  // register bus

  // The host reaches the bus over Ethernet, and +host=force drives
  // bus_req directly in the core domain instead. The loopback stand-in has
  // no Ethernet port, so it is always forced.
  bit      host_force = 0;
  int      bus_accesses = 0;
  realtime bus_req_rise = 0.0;
  realtime host_lead = -1.0;

  always @(posedge dut.u_host.bus_req.req) bus_req_rise = $realtime;

  task automatic bus_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int cycles = 0;
    @(negedge `TB_BUS_CLK);
    force dut.u_host.bus_req = {1'b1, write, 20'(address), wdata};
    do begin
      @(negedge `TB_BUS_CLK);
      cycles++;
    end while (!dut.u_host.bus_rsp.ack && cycles < 2000);
    rdata = dut.u_host.bus_rsp.rdata;
    error = dut.u_host.bus_rsp.err;
    force dut.u_host.bus_req = '0;
    bus_accesses++;
    if (cycles >= 2000) begin
      fail($sformatf("bus: no answer to %s %05h", write ? "write" : "read", address));
      error = 1;
    end
  endtask

  // Accesses of one host request, at most 128. The lead from the start of
  // a one-access request to its access on the bus is kept for the accesses
  // that must land in a given machine period.
  task automatic bus_batch(input access_t list [$], output logic [31:0] rdata [$], output bit error [$]);
    reply_t      reply;
    logic [31:0] value;
    bit          refused;
    rdata = {};
    error = {};
    if (host_force) begin
      foreach (list[i]) begin
        bus_access(list[i].write, int'(list[i].address), list[i].data, value, refused);
        rdata.push_back(value);
        error.push_back(refused);
      end
      return;
    end

    u_eth_host.transfer(list, reply);
    if (list.size() == 1 && bus_req_rise > u_eth_host.sent_at) host_lead = bus_req_rise - u_eth_host.sent_at;
    foreach (list[i]) begin
      rdata.push_back(i < reply.count ? reply.rdata[i] : 32'h0);
      error.push_back(i < reply.count ? reply.error[i] : 1'b1);
      if (i < reply.count && reply.timed_out[i])
        note($sformatf("host: %s %05h timed out", list[i].write ? "write" : "read", list[i].address));
    end
    bus_accesses += list.size();
  endtask

  function automatic access_t write_access(int address, logic [31:0] value);
    access_t access = '{write: 1'b1, address: 20'(address), data: value};
    return access;
  endfunction

  function automatic access_t read_access(int address);
    access_t access = '{write: 1'b0, address: 20'(address), data: 32'h0};
    return access;
  endfunction

  task automatic reg_write(input int address, input logic [31:0] value, input bit may_fail = 0);
    logic [31:0] rdata [$];
    bit error [$];
    bus_batch('{write_access(address, value)}, rdata, error);
    if (error[0] && !may_fail) fail($sformatf("bus: write %05h = %08h refused", address, value));
  endtask

  task automatic reg_try_read(input int address, output logic [31:0] value, output bit error);
    logic [31:0] rdata [$];
    bit errors [$];
    bus_batch('{read_access(address)}, rdata, errors);
    value = rdata[0];
    error = errors[0];
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    bit error;
    reg_try_read(address, value, error);
    if (error) fail($sformatf("bus: read %05h refused", address));
  endtask

  task automatic write_batch(input access_t list [$]);
    logic [31:0] rdata [$];
    bit error [$];
    if (menu_force) forced_batch(list, rdata, error);
    else bus_batch(list, rdata, error);
    foreach (list[i])
      if (error[i]) fail($sformatf("bus: write %05h = %08h refused", list[i].address, list[i].data));
  endtask

  task automatic load_image(string file);
    int fd, address, count = 0;
    logic [31:0] value;
    string line;
    access_t list [$];
    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail({"cannot open ", file});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (first_word(line) == "") continue;
      if ($sscanf(line, "%h %h", address, value) != 2) begin
        fail({"bad image line ", line});
        continue;
      end
      list.push_back(write_access(address, value));
      if (list.size() == 128) begin
        write_batch(list);
        list = {};
      end
      count++;
    end
    if (list.size() > 0) write_batch(list);
    $fclose(fd);
    note($sformatf("loaded %0d words from %s", count, file));
  endtask

  task automatic wait_period(longint k);
    while (machine_period < k) @(posedge ttc_clk);
  endtask

  task automatic wait_frames(int frames);
    wait_period(machine_period + 36 * frames);
  endtask

  function automatic int current_frame();
    return int'(machine_period / 36);
  endfunction

  task automatic poll(input int address, input logic [31:0] mask, input logic [31:0] value,
                      input int frames, input string what, input bit may_fail = 0);
    logic [31:0] data;
    bit error;
    longint limit = machine_period + 36 * frames;
    forever begin
      reg_try_read(address, data, error);
      if (error && !may_fail) fail($sformatf("bus: read %05h refused", address));
      if (!error && (data & mask) == value) break;
      if (machine_period > limit) begin
        fail($sformatf("%s: register %05h still %08h after %0d frames", what, address, data, frames));
        break;
      end
      wait_period(machine_period + 4);
    end
  endtask

  // warm-up traffic: arrival stamps before the slot phase is set, and the
  // latency and output grid after it

  task automatic warm_up(int count, int base);
    int first;
    reg_write(32'h002, 32'h4);
    first = current_frame() + 3;
    warm_base = base;
    warm_events = count;
    warm_first_frame = first;
    wait_period(trailer_period(first + count - 1) + 120);
  endtask

  // The first warm-up frame is chosen so that its packet ends lock_idle_us
  // after the last link was seen aligned. SLOT_PHASE is set beforehand from
  // the arrivals that the links send, so that the link flags of every
  // warm-up record can be checked.
  longint links_aligned_period = -1;
  int     warm_events_first = 6;

  task automatic idle_after_lock();
    longint target;
    int     first;
    int     arrivals [4];
    links_aligned_period = machine_period;
    for (int n = 0; n < 4; n++) arrivals[n] = arrival_period[n] % 36;
    slot_phase = slot_phase_forced >= 0 ? slot_phase_forced : slot_phase_rule(arrivals, slot_margin);
    reg_write(32'h100, slot_phase);
    note($sformatf("slot phase P = %0d from the arrivals sent, before the first packet", slot_phase));
    target = links_aligned_period + longint'(lock_idle_us) * 40;
    first = int'((target - latest_arrival() + 35) / 36);
    if (first < current_frame() + 3) fail($sformatf("+lock_idle_us=%0d: too short for the warm-up", lock_idle_us));
    else wait_period(longint'(first - 3) * 36);
  endtask

  // the latest stamp in the circular sense, plus the margin
  function automatic int slot_phase_rule(int stamps [4], int margin);
    int latest = stamps[0];
    int a, late;
    for (int m = 0; m < 4; m++) begin
      a = stamps[m];
      late = 1;
      for (int n = 0; n < 4; n++)
        if ((a - stamps[n] + 36) % 36 > 18) late = 0;
      if (late) latest = a;
    end
    return (latest + margin) % 36;
  endfunction

  task automatic set_slot_phase();
    logic [31:0] value;
    logic [31:0] rdata [$];
    bit error [$];
    int stamps [4];
    bus_batch('{read_access(32'h201), read_access(32'h241), read_access(32'h281), read_access(32'h2C1)},
              rdata, error);
    for (int n = 0; n < 4; n++) begin
      if (error[n]) fail($sformatf("bus: read %05h refused", 32'h201 + 32'h40 * n));
      stamps[n] = int'(rdata[n][5:0]);
      note($sformatf("link %0d: ARRIVAL %0d, trailer sent in period %0d", n, stamps[n],
                     arrival_period[n] % 36));
      if (stamps[n] != arrival_period[n] % 36)
        fail($sformatf("link %0d: ARRIVAL %0d, expected %0d", n, stamps[n], arrival_period[n] % 36));
    end
    slot_phase = slot_phase_forced >= 0 ? slot_phase_forced : slot_phase_rule(stamps, slot_margin);
    bus_batch('{write_access(32'h100, slot_phase), read_access(32'h100)}, rdata, error);
    if (error[0] || error[1]) fail("bus: SLOT_PHASE access refused");
    if (rdata[1][5:0] != 6'(slot_phase)) fail($sformatf("SLOT_PHASE reads %0d", rdata[1][5:0]));
    note($sformatf("slot phase P = %0d (margin %0d)", slot_phase, slot_margin));
  endtask

  // scoreboard

  function automatic void check_record(logic [383:0] record, longint last_period, longint start_period);
    int number = int'(record[375:344]);
    int index = number - first_event;
    int frame, latency;
    bit ok_main, ok_alt;

    bit disturbed = last_period >= u_out.disturbed_from && last_period <= u_out.disturbed_to;
    bit flag_expected = mask_not_ready != 0
                        || index >= 0 && index < events && has_expected[index] && expected[index][28];

    // a slot phase change or a reset restarts the slot counter, so the
    // mask check covers the vector run outside the disturbed window
    // An image with a removal after op 1 sets bit 28 in every record, empty
    // slots included. The record comparison checks it on the set's events.
    if (record[383:376] != 8'hA5) fail($sformatf("record with marker %02h", record[383:376]));
    if (record[28] && vector_events > 0 && !disturbed && !flag_expected)
      fail($sformatf("event %0d: mask not ready", number));
    else if (record[28] && !flag_expected)
      note($sformatf("mask not ready in a setup or disturbed record (event %0d)", number));
    if (disturbed && phase_cut >= 0 && record[27] && index == phase_cut) begin
      cut_records++;
      if (record[28]) cut_flagged++;
    end
    if (!record[27]) return;

    // warm-up events give the latency and the output grid
    if (number - warm_base >= 0 && number - warm_base < warm_events) begin
      frame = warm_first_frame + number - warm_base;
      latency_warm = int'(last_period - trailer_period(frame));
      warm_start_offset = last_period - start_period;
      warm_grid = int'(start_period % 36);
      warm_seen++;
      if (warm_flags_checked) check_warm_flags(number, record);
      return;
    end
    if (index < 0 || index >= events || !has_expected[index]) begin
      other_records++;
      return;
    end

    // latency from the last trailer bit of the event
    frame = vector_first_frame + index;
    latency = int'(last_period - trailer_period(frame));
    if (index >= disturbed_first) begin
      disturbed_records++;
      if (hold_event >= 0) begin
        hold_seen[index] = 1;
        hold_flags[index] = record[37:34];
      end
      if (last_period > u_out.disturbed_to && latency != latency_run)
        fail($sformatf("event %0d after the reset: L = %0d, before it %0d", number, latency, latency_run));
      return;
    end

    seen[index]++;
    record_flags[index] = record[37:30];
    if (seen[index] > 1) fail($sformatf("event %0d: record received %0d times", number, seen[index]));
    if (index == l_shift_event) begin
      latency++;
      note($sformatf("event %0d: latency shifted by one on purpose", number));
    end
    if (index < live_blank_events) check_played(number, latency, last_period, start_period);
    if (latency_run < 0) latency_run = latency;
    if (latency != latency_run)
      fail($sformatf("event %0d: L = %0d, earlier events %0d", number, latency, latency_run));
    if (latency > 80) fail($sformatf("event %0d: L = %0d exceeds 80", number, latency));
    latency_min = latency < latency_min ? latency : latency_min;
    latency_max = latency > latency_max ? latency : latency_max;

    // record against the model, or its alternate while a link rejoins
    compared++;
    if (index == 5 && index < live_blank_events && planted("record")) begin
      expected[index][100] = ~expected[index][100];
      note("expected record of played event 5 changed on purpose");
    end
    ok_main = record === expected[index];
    ok_alt = has_alternate[index] && record === alternate[index];
    if (ok_alt && !ok_main) matched_alternate[index] = 1;
    if (!ok_main && !ok_alt) begin
      mismatches++;
      fail($sformatf("event %0d: record differs from the model", number));
      if (record[37:30] !== expected[index][37:30])
        fail($sformatf("event %0d: links good %04b late %04b, the model's good %04b late %04b", number,
                       record[37:34], record[33:30], expected[index][37:34], expected[index][33:30]));
      if (mismatches <= 10) record_diff(record, expected[index]);
    end
  endfunction

  initial begin
    forever begin
      @(posedge ttc_clk);
      while (u_out.record_q.size() > 0)
        check_record(u_out.record_q.pop_front(), u_out.last_period_q.pop_front(),
                     u_out.start_period_q.pop_front());
    end
  end

  // change from the alternate record to the model's must happen once, and
  // within 16 events of the clock's return
  function automatic void check_rejoin();
    int back, switched, window_end;
    for (int link = 0; link < 4; link++)
      for (int i = 0; i < loss_count[link]; i++) begin
        back = loss_first[link][i] + loss_frames[link][i] - first_event;
        window_end = events;
        for (int other = 0; other < 4; other++)
          for (int j = 0; j < loss_count[other]; j++)
            if (loss_first[other][j] - first_event >= back && loss_first[other][j] - first_event < window_end)
              window_end = loss_first[other][j] - first_event;
        switched = -1;
        for (int index = back - loss_frames[link][i]; index < window_end; index++) begin
          if (!has_alternate[index] || seen[index] == 0 || expected[index] === alternate[index]) continue;
          if (matched_alternate[index] && switched >= 0)
            fail($sformatf("event %0d: link %0d alternate record after the rejoin at %0d",
                           first_event + index, link, first_event + switched));
          if (!matched_alternate[index] && switched < 0) switched = index;
        end
        if (switched < 0) switched = back;
        for (int index = switched; index < window_end; index++)
          if (matched_alternate[index]) switched = index + 1;
        note($sformatf("link %0d: clock back at event %0d, records final from event %0d",
                       link, first_event + back, first_event + switched));
        if (switched - back > 16)
          fail($sformatf("link %0d rejoined %0d events after its clock returned", link, switched - back));
      end
  endfunction

  // A rejoin of the vector set holds once the link's good and late flags
  // equal the model's record to the end of the set. The flags alone are
  // compared, because the decisions after a late rejoin differ anyway.
  function automatic void check_rejoin_bounds();
    int link, first, from, final_from, last_seen, count;
    for (int r = 0; r < rejoin_link.size(); r++) begin
      link = rejoin_link[r];
      first = rejoin_first[r] - first_event;
      from = rejoin_from[r] - first_event;
      final_from = first;
      last_seen = -1;
      for (int index = first; index < events && index < disturbed_first; index++) begin
        if (seen[index] == 0 || !has_expected[index]) continue;
        last_seen = index;
        if (record_flags[index][4 + link] !== expected[index][34 + link]
            || record_flags[index][link] !== expected[index][30 + link])
          final_from = index + 1;
      end
      count = final_from - from + 1;
      if (last_seen < from + rejoin_bound[r] - 1) begin
        fail($sformatf("link %0d: no records to judge the rejoin from event %0d", link, rejoin_from[r]));
        continue;
      end
      note($sformatf("link %0d: flags as the model's from event %0d, event %0d counting event %0d as 1 (bound %0d)",
                     link, first_event + final_from, count, rejoin_from[r], rejoin_bound[r]));
      if (final_from > last_seen)
        fail($sformatf("link %0d: flags differ from the model's to the end of the set, %0d events after event %0d",
                       link, last_seen - from + 1, rejoin_from[r]));
      else if (count > rejoin_bound[r])
        fail($sformatf("link %0d: flags as the model's only from event %0d counting event %0d as 1, bound %0d",
                       link, count, rejoin_from[r], rejoin_bound[r]));
    end
  endfunction

  // Each link's flags in a warm-up record follow its own packet, good
  // exactly when its CRC was, and never late.
  function automatic void check_warm_flags(int number, logic [383:0] record);
    bit    bad;
    string crc;
    warm_flag_records++;
    for (int link = 0; link < 4; link++) begin
      bad = warm_crc_bad(link, number);
      crc = bad ? "a bad" : "a good";
      if (record[30 + link]) begin
        warm_late[link]++;
        fail($sformatf("warm-up event %08h: link %0d late, its packet had %s CRC", number, link, crc));
      end else if (record[34 + link] == bad) begin
        warm_wrong[link]++;
        fail($sformatf("warm-up event %08h: link %0d %sgood, its packet had %s CRC", number, link,
                       bad ? "" : "not ", crc));
      end
    end
  endfunction

  // dead time and the output grid

  // period of the start pattern of the event sent in a frame
  function automatic longint start_pattern_period(int frame);
    return trailer_period(frame) + latency_warm - warm_start_offset;
  endfunction

  // The dead-time bit is the state at the output frame start, which lies at
  // most 20 periods before the start pattern, so each change is made 28
  // periods before a start pattern to stay clear of both frame starts.
  task automatic schedule_dead_time();
    longint on_effect, off_effect;
    if (dead_first < 0) return;
    on_effect = start_pattern_period(vector_first_frame + dead_first - first_event) - 28;
    off_effect = start_pattern_period(vector_first_frame + dead_last + 1 - first_event) - 28;
    u_ttc.send(on_effect - 8, DT_ON);
    u_ttc.send(off_effect - 8, DT_OFF);
    note($sformatf("dead time from period %0d to %0d", u_ttc.effect_period(on_effect - 8),
                   u_ttc.effect_period(off_effect - 8)));
  endtask

  // swap request half a slot before the slot of the first bank-0 event
  task automatic swap_mid_run();
    longint  slot_before;
    int      wait_slots;
    realtime send_at;
    if (swap_event < 0) return;
    wait_slots = (slot_phase - latest_arrival() % 36 + 35) % 36 + 1;
    slot_before = trailer_period(vector_first_frame + swap_event - 1 - first_event) + wait_slots;
    send_at = period_start(slot_before + 18);
    if (!host_force) begin
      if (host_lead <= 0.0) fail("host: no request lead measured before the swap");
      send_at -= host_lead;
    end
    if (send_at > $realtime) #(send_at - $realtime);
    reg_write(32'h002, 32'h2);
    note($sformatf("swap request on the bus in period %0d (slot period %0d) for event %0d",
                   period_at(bus_req_rise), slot_before + 18, swap_event));
    if (period_at(bus_req_rise) < slot_before + 9 || period_at(bus_req_rise) > slot_before + 27)
      fail("swap request outside the middle of its slot");
  endtask

  // reset of one domain in mid-traffic

  string reset_domain = "";
  int    reset_event = -1;

  // The synchronizer chain is forced set and released, which is what its
  // asynchronous input would do, since an input port cannot be forced here.
  task automatic force_reset(string domain, bit value);
`ifdef TB_LOOPBACK
    fail("no domain resets in the loopback stand-in");
`else
    case (domain)
      "machine":    if (value) force dut.u_clocks.u_machine_rst.chain = '1; else release dut.u_clocks.u_machine_rst.chain;
      "core":       if (value) force dut.u_clocks.u_core_rst.chain = '1; else release dut.u_clocks.u_core_rst.chain;
      "out_frame":  if (value) force dut.u_clocks.u_out_frame_rst.chain = '1; else release dut.u_clocks.u_out_frame_rst.chain;
      "out_serial": if (value) force dut.u_clocks.u_out_serial_rst.chain = '1; else release dut.u_clocks.u_out_serial_rst.chain;
      "eth":        if (value) force dut.u_clocks.u_eth_rst.chain = '1; else release dut.u_clocks.u_eth_rst.chain;
      "link0":      if (value) force dut.g_link[0].u_link.link_reset_request = 1'b1; else release dut.g_link[0].u_link.link_reset_request;
      "link1":      if (value) force dut.g_link[1].u_link.link_reset_request = 1'b1; else release dut.g_link[1].u_link.link_reset_request;
      "link2":      if (value) force dut.g_link[2].u_link.link_reset_request = 1'b1; else release dut.g_link[2].u_link.link_reset_request;
      "link3":      if (value) force dut.g_link[3].u_link.link_reset_request = 1'b1; else release dut.g_link[3].u_link.link_reset_request;
      default:      fail({"unknown reset domain ", domain});
    endcase
`endif
  endtask

  function automatic logic reset_level(string domain);
`ifdef TB_LOOPBACK
    return 1'b0;
`else
    case (domain)
      "machine":    return dut.machine_rst;
      "core":       return dut.core_rst;
      "out_frame":  return dut.out_frame_rst;
      "out_serial": return dut.out_serial_rst;
      "eth":        return dut.eth_rst;
      "link0":      return dut.g_link[0].u_link.link_rst;
      "link1":      return dut.g_link[1].u_link.link_rst;
      "link2":      return dut.g_link[2].u_link.link_rst;
      "link3":      return dut.g_link[3].u_link.link_rst;
      default:      return 1'b0;
    endcase
`endif
  endfunction

  // a register of the domain that was reset, or ID where it has none
  function automatic int reset_probe(string domain);
    case (domain)
      "machine":              return 32'h100;
      "out_frame", "out_serial": return 32'h5000;
      "link0":                return 32'h200;
      "link1":                return 32'h240;
      "link2":                return 32'h280;
      "link3":                return 32'h2C0;
      default:                return 32'h000;
    endcase
  endfunction

  // The request is presented before the first core edge after the reset
  // ends, so the unit sees it in its first cycle out of reset.
  task automatic reset_in_traffic();
    longint assert_at = trailer_period(vector_first_frame + reset_event) - 20;
    logic [31:0] value;
    int cycles = 0;
    int address = reset_probe(reset_domain);

    // Records of the events still in the pipeline are disturbed as well. A
    // machine reset loses the bunch crossing until the next BC0, so the
    // board has until some frames after that BC0 to recover.
    wait_period(assert_at);
    disturbed_first = reset_event - 3;
    u_out.disturbed_from = assert_at;
    u_out.disturbed_to = assert_at + 36 * DISTURBED_EVENTS;
    if (reset_domain == "machine") begin
      longint next_bc0 = assert_at + (ORBIT_BX - 1 - u_ttc.bx_of(assert_at) + ORBIT_BX) % ORBIT_BX;
      u_out.disturbed_to = next_bc0 + 36 * 8;
      note($sformatf("machine reset: recovery expected by period %0d, 8 frames after BC0", u_out.disturbed_to));
    end
    force_reset(reset_domain, 1);
    while (reset_level(reset_domain) != 1'b1) @(negedge `TB_BUS_CLK);
    wait_period(machine_period + 4);
    force_reset(reset_domain, 0);
    note($sformatf("%s reset requested in period %0d, inside event %0d", reset_domain, assert_at,
                   first_event + reset_event));

    while (reset_level(reset_domain) != 1'b0) @(negedge `TB_BUS_CLK);
    force dut.u_host.bus_req = {1'b1, 1'b0, 20'(address), 32'd0};
    do begin
      @(negedge `TB_BUS_CLK);
      cycles++;
    end while (!dut.u_host.bus_rsp.ack && cycles < 2000);
    if (host_force) force dut.u_host.bus_req = '0;
    else release dut.u_host.bus_req;
    if (cycles >= 2000)
      fail($sformatf("no answer to the access at %05h after the %s reset", address, reset_domain));
    else
      note($sformatf("access at %05h in the first cycle after the %s reset answered in %0d cycles, err %0d",
                     address, reset_domain, cycles, dut.u_host.bus_rsp.err));

    restore_after_reset();
  endtask

  // the host restores what a reset may have cleared
  task automatic restore_after_reset();
    logic [31:0] value;
    reg_read(32'h003, value);
    if (!value[0]) begin
      note("bank 0 active after the reset, menu reloaded into bank 1");
      poll(32'h003, 32'h2, 32'h0, 600, "swap idle after reset");
      load_image({vector_dir, "/image_bank1.txt"});
      reg_write(32'h002, 32'h2);
      poll(32'h003, 32'h3, 32'h1, 600, "swap to bank 1 after reset");
    end
    reg_read(32'h100, value);
    if (value[5:0] != 6'(slot_phase)) begin
      note($sformatf("SLOT_PHASE %0d after the reset, written again", value[5:0]));
      reg_write(32'h100, slot_phase);
    end
  endtask

  // SLOT_PHASE write in mid-traffic

  task automatic forced_read(input int address, output logic [31:0] value);
    logic [31:0] rdata [$];
    bit error [$];
    forced_batch('{read_access(address)}, rdata, error);
    if (error[0]) fail($sformatf("bus: read %05h refused", address));
    value = rdata[0];
  endtask

  task automatic forced_write(input int address, input logic [31:0] value);
    logic [31:0] rdata [$];
    bit error [$];
    forced_batch('{write_access(address, value)}, rdata, error);
    if (error[0]) fail($sformatf("bus: write %05h = %08h refused", address, value));
  endtask

  // The new phase lands in the slot of the cut event, so its marker ends
  // that slot after the link verdict and before the clean context. The old
  // phase goes back one frame later, once the cut event has been reduced,
  // and its marker cuts the slot that was started off the grid. Both writes
  // are put on the bus in the core domain because each must land inside a
  // given stretch of the frame.
  task automatic phase_write_in_traffic();
    longint      cut_slot = read_slot(vector_first_frame + phase_cut);
    longint      next_slot = cut_slot + 36;
    int          new_phase = (slot_phase + phase_step) % 36;
    int          number = first_event + phase_cut;
    logic [31:0] marker_errors, value;
    longint      landed;

    // error flags clear and the marker count before the change
    wait_period(cut_slot - 18);
    forced_write(32'h005, 32'h7);
    forced_read(32'h005, value);
    if (value[0]) fail($sformatf("ERRORS %08h before the SLOT_PHASE write", value));
    forced_read(32'h007, marker_errors);

    // new phase in the slot of the cut event
    wait_period(cut_slot + 17);
    disturbed_first = phase_cut - 3;
    u_out.disturbed_from = machine_period;
    u_out.disturbed_to = machine_period + 36 * DISTURBED_EVENTS;
    forced_write(32'h100, new_phase);
    landed = machine_period;
    note($sformatf("SLOT_PHASE %0d written in period %0d, %0d periods into the slot of event %0d",
                   new_phase, landed, landed - cut_slot, number));
    if (landed < cut_slot + 2 || landed > cut_slot + phase_step - 2)
      fail("SLOT_PHASE write outside the slot that it must cut");

    wait_period(next_slot + 4);
    forced_read(32'h007, value);
    if (value != marker_errors + 1)
      fail($sformatf("MARKER_ERRORS %0d after the slot of event %0d was cut short, before it %0d",
                     value, number, marker_errors));

    // old phase back, after the reduction of the cut event
    wait_period(next_slot + 20);
    forced_write(32'h100, slot_phase);
    landed = machine_period;
    forced_read(32'h005, value);
    if (!value[0])
      fail($sformatf("ERRORS %08h after the reduction of event %0d, bit 0 clear", value, number));
    else note($sformatf("ERRORS %08h after the reduction of event %0d", value, number));
    if (landed < next_slot + 2 || landed > next_slot + 34)
      fail("SLOT_PHASE write back outside its frame");

    // the marker at the old phase cuts the slot started off the grid
    wait_period(next_slot + 56);
    forced_read(32'h007, value);
    if (value != marker_errors + 2)
      fail($sformatf("MARKER_ERRORS %0d after the old phase came back, before the change %0d",
                     value, marker_errors));
    forced_read(32'h100, value);
    if (value[5:0] != 6'(slot_phase)) fail($sformatf("SLOT_PHASE reads %0d, written %0d", value[5:0], slot_phase));

    // no event after the window is flagged
    wait_period(next_slot + 36 * 3);
    forced_write(32'h005, 32'h7);
    wait_period(u_out.disturbed_to + 36);
    // A phase moved earlier also brings the output marker closer than a
    // frame to the last one, and that marker is not sent (output page), so
    // the cut event has no record.
    if (phase_step > 18) begin
      if (cut_records != 0)
        fail($sformatf("event %0d: record sent although its output marker came %0d periods after the last",
                       number, phase_step));
      else note($sformatf("event %0d: no record, its output marker came %0d periods after the last", number,
                          phase_step));
    end
    else if (cut_records == 0) fail($sformatf("event %0d: no record after its slot was cut short", number));
    else if (cut_flagged != cut_records)
      fail($sformatf("event %0d: %0d of %0d records without bit 28 after its slot was cut short", number,
                     cut_records - cut_flagged, cut_records));
    else note($sformatf("event %0d: bit 28 set in its record after its slot was cut short", number));
  endtask

  // data pair held in mid-traffic

  // +pair_hold=link,pair,level,event,offset_ns,length_ns[,move_ps]. Pair 5
  // stands for all five pairs, level 2 for random bits and level 3, with
  // pair 5 only, for the link's clock stopped. A move shifts every data pair
  // of the link from the end of the hold on.
  function automatic void parse_pair_hold(string text);
    int    field [7];
    int    count = 1;
    string again;
    for (int i = 0; i < text.len(); i++) if (text[i] == ",") count++;
    if (count == 6)
      void'($sscanf(text, "%d,%d,%d,%d,%d,%d", field[0], field[1], field[2], field[3], field[4], field[5]));
    else if (count == 7)
      void'($sscanf(text, "%d,%d,%d,%d,%d,%d,%d", field[0], field[1], field[2], field[3], field[4], field[5],
                    field[6]));
    again = $sformatf("%0d,%0d,%0d,%0d,%0d,%0d", field[0], field[1], field[2], field[3], field[4], field[5]);
    if (count == 7) again = {again, $sformatf(",%0d", field[6])};

    // The ranges are written out, because inside with a negative bound
    // came out false in this simulator.
    if (!(count inside {6, 7}) || again != text || field[0] < 0 || field[0] > 3 || field[1] < 0 || field[1] > 5
        || field[2] < 0 || field[2] > 3 || field[2] == HOLD_CLOCK && field[1] != HOLD_ALL_PAIRS
        || field[3] < 0 || field[4] < 0 || field[4] > 899 || field[5] <= 0
        || field[6] < -1200 || field[6] > 1200) begin
      fail({"+pair_hold=", text, ": expected link 0-3, pair 0-5 (5 for all), level 0-3 (2 for random bits, ",
            "3 with pair 5 for the clock stopped), event, offset_ns 0-899, length_ns above 0 and optionally ",
            "move_ps from -1200 to 1200"});
      return;
    end
    hold_link = field[0];
    hold_pair = field[1];
    hold_level = field[2];
    hold_event = field[3];
    hold_offset_ns = real'(field[4]);
    hold_ns = real'(field[5]);
    eye_move_ps = real'(field[6]);
  endfunction

  // +hold_again=good_ns,bad_ns: after the hold the data is good for
  // good_ns and then bad again for bad_ns in the same way
  int hold_again_good_ns = 0, hold_again_bad_ns = 0;

  function automatic void parse_hold_again(string text);
    if ($sscanf(text, "%d,%d", hold_again_good_ns, hold_again_bad_ns) != 2
        || $sformatf("%0d,%0d", hold_again_good_ns, hold_again_bad_ns) != text
        || hold_again_good_ns <= 0 || hold_again_bad_ns <= 0 || hold_event < 0) begin
      fail({"+hold_again=", text, ": expected good_ns and bad_ns above 0, after a +pair_hold"});
      hold_again_bad_ns = 0;
    end
  endfunction

  // +eye_edge=d0,d1,d2,d3,d4, each pair's target in ps from -200 to 200
  function automatic void parse_eye_edge(string text);
    int    count = 1;
    string again;
    for (int i = 0; i < text.len(); i++) if (text[i] == ",") count++;
    if (count == 5)
      void'($sscanf(text, "%d,%d,%d,%d,%d", edge_target_ps[0], edge_target_ps[1], edge_target_ps[2],
                    edge_target_ps[3], edge_target_ps[4]));
    again = $sformatf("%0d,%0d,%0d,%0d,%0d", edge_target_ps[0], edge_target_ps[1], edge_target_ps[2],
                      edge_target_ps[3], edge_target_ps[4]);
    edge_placed = count == 5 && again == text;
    for (int p = 0; p < 5; p++)
      if (edge_target_ps[p] < -200 || edge_target_ps[p] > 200) edge_placed = 0;
    if (!edge_placed) fail({"+eye_edge=", text, ": expected five distances from a bit edge, -200 to 200 ps"});
  endfunction

  function automatic string fault_text();
    string pairs = hold_pair == HOLD_ALL_PAIRS ? "all five pairs" : $sformatf("pair %0d", hold_pair);
    if (hold_level == HOLD_CLOCK) return "its clock stopped";
    if (hold_level == HOLD_RANDOM) return {pairs, " sending random bits"};
    return $sformatf("%s held at %0d", pairs, hold_level);
  endfunction

  // DELAYS and DELAYS_HI of one link
  task automatic read_delays(input int link, output int settings [5], output bit error);
    logic [31:0] low, high;
    bit          low_error, high_error;
    reg_try_read(32'h205 + 32'h40 * link, low, low_error);
    reg_try_read(32'h207 + 32'h40 * link, high, high_error);
    for (int p = 0; p < 4; p++) settings[p] = int'(low[7 * p +: 7]);
    settings[4] = int'(high[6:0]);
    error = low_error || high_error;
  endtask

  localparam real DELAY_STEP_PS = 25.0;
  localparam real EDGE_TRIM_PS = 40.0;

  // signed distance of a sample from the nearest bit edge
  function automatic real edge_offset(real position);
    return position + UI_PS / 2.0 - UI_PS * $floor((position + UI_PS / 2.0) / UI_PS) - UI_PS / 2.0;
  endfunction

  // A pair's data passes its DELAYF (25 ps a setting) and is sampled at the
  // forwarded clock edge, so its kept setting samples (-skew - delay - move)
  // modulo a bit time after a bit edge. With +eye_edge each pair's move is
  // trimmed by up to 40 ps so that this lands at its target.
  task automatic place_moved_eye(input int settings [5]);
    real position, landed, nearest = UI_PS;
    for (int p = 0; p < 5; p++) begin
      position = -pair_skew_ps[hold_link][p] - real'(settings[p]) * DELAY_STEP_PS;
      if (edge_placed) begin
        eye_trim_ps[p] = edge_offset(position - eye_move_ps - real'(edge_target_ps[p]));
        if (eye_trim_ps[p] > EDGE_TRIM_PS) eye_trim_ps[p] = EDGE_TRIM_PS;
        if (eye_trim_ps[p] < -EDGE_TRIM_PS) eye_trim_ps[p] = -EDGE_TRIM_PS;
      end
      landed = edge_offset(position - eye_move_ps - eye_trim_ps[p]);
      if ((landed < 0.0 ? -landed : landed) < (nearest < 0.0 ? -nearest : nearest)) nearest = landed;
      note($sformatf("link %0d pair %0d: setting %0d samples %0.0f ps from the eye centre, moved by %0.0f ps it samples %0.0f ps from a bit edge",
                     hold_link, p, settings[p], edge_offset(position + UI_PS / 2.0), eye_move_ps + eye_trim_ps[p],
                     landed));
    end
    if (edge_placed && (nearest < 0.0 ? -nearest : nearest) >= jitter_ps)
      fail($sformatf("link %0d: no kept setting within the jitter (%0.0f ps) of a bit edge after the move, nearest %0.0f ps",
                     hold_link, jitter_ps, nearest));
  endtask

  task automatic pair_hold_in_traffic();
    logic [31:0] value;
    bit          error, error_after;
    int          old_settings [5], new_settings [5];
    real         moved;
    longint      first = longint'(vector_first_frame + hold_event) * 432 + longint'(hold_offset_ns * 1000.0 / UI_PS);

    disturbed_first = hold_event;
    u_out.disturbed_from = longint'(vector_first_frame + hold_event) * 36;
    u_out.disturbed_to = u_out.disturbed_from + 36 * DISTURBED_EVENTS;
    hold_first_bit = first;
    hold_end_bit = first + longint'(hold_ns * 1000.0 / UI_PS);
    note($sformatf("link %0d: %s for %0.0f ns from %0.0f ns into the frame of event %0d", hold_link, fault_text(),
                   hold_ns, hold_offset_ns, first_event + hold_event));
    if (hold_again_bad_ns > 0) begin
      hold_gap_first_bit = hold_end_bit;
      hold_gap_end_bit = hold_end_bit + longint'(real'(hold_again_good_ns) * 1000.0 / UI_PS);
      hold_end_bit = hold_gap_end_bit + longint'(real'(hold_again_bad_ns) * 1000.0 / UI_PS);
      note($sformatf("link %0d: good data for %0d ns, then the same fault for %0d ns, back for good %0.0f ns into the frame of event %0d",
                     hold_link, hold_again_good_ns, hold_again_bad_ns, real'(hold_end_bit % 432) * UI_PS / 1000.0,
                     first_event + int'(hold_end_bit / 432) - vector_first_frame));
    end
    if (eye_move_ps != 0.0) eye_move_bit = hold_end_bit;
    if (eye_move_ps != 0.0)
      note($sformatf("link %0d: every data pair moved by %0.0f ps from the end of the fault", hold_link,
                     eye_move_ps));
    read_delays(hold_link, old_settings, error);
    if (eye_move_ps != 0.0 && !error) place_moved_eye(old_settings);

    wait_period((hold_end_bit / 432 + 2) * 36);
    reg_try_read(32'h206 + 32'h40 * hold_link, value, error_after);
    note($sformatf("link %0d: CONTROL %08h (err %0d) two events after the data returned", hold_link, value,
                   error_after));

    // A setting less than a quarter of a bit time from its old one, modulo
    // a bit time, would still sample the moved eye near its edge.
    wait_period(trailer_period(vector_first_frame + events - 1));
    read_delays(hold_link, new_settings, error_after);
    note($sformatf("link %0d: delay settings %0d %0d %0d %0d %0d before the fault, %0d %0d %0d %0d %0d at the end",
                   hold_link, old_settings[0], old_settings[1], old_settings[2], old_settings[3], old_settings[4],
                   new_settings[0], new_settings[1], new_settings[2], new_settings[3], new_settings[4]));
    if (error || error_after) fail($sformatf("link %0d: delay settings not read", hold_link));
    else if (eye_move_ps != 0.0)
      for (int p = 0; p < 5; p++) begin
        moved = real'(new_settings[p] - old_settings[p]) * DELAY_STEP_PS;
        moved = moved - UI_PS * $floor(moved / UI_PS);
        if (moved < UI_PS / 4.0 || moved > 3.0 * UI_PS / 4.0)
          fail($sformatf("link %0d: pair %0d at setting %0d after its eye moved, %0d before", hold_link, p,
                         new_settings[p], old_settings[p]));
      end
  endtask

  // Events are counted from the one whose frame holds the data's return,
  // which counts as event 1, as for a clock that returns. A moved eye is
  // allowed the 45 events of a sweep and the set must show 15 more.
  localparam int REJOIN_EVENTS = 16;
  localparam int MOVED_REJOIN_EVENTS = 45;

  // A frame whose packet beats lie wholly in the good spell of +hold_again
  function automatic bit in_hold_gap(int index);
    longint start = longint'(vector_first_frame + index) * 432 + 4 * 23;
    return start >= hold_gap_first_bit && start + 432 - 4 * 23 <= hold_gap_end_bit;
  endfunction

  // links whose packet of an event was sent with a good CRC
  function automatic logic [3:0] sent_ok(int index);
    logic [3:0] links;
    for (int link = 0; link < 4; link++) links[link] = sent_status(link, index) == ST_OK;
    return links;
  endfunction

  function automatic void check_hold_rejoin();
    int returned = int'((hold_end_bit - 1) / 432) - vector_first_frame;
    int rejoined = -1;
    int bound = eye_move_ps != 0.0 ? MOVED_REJOIN_EVENTS : REJOIN_EVENTS;

    if (eye_move_ps != 0.0 && events - returned < MOVED_REJOIN_EVENTS + 15)
      fail($sformatf("a moved eye needs %0d events after the return, the set leaves %0d", MOVED_REJOIN_EVENTS + 15,
                     events - returned));

    // every packet inside the fault spoiled, and each spoiled one flagged
    for (int index = hold_event; index <= returned && index < events; index++) begin
      if (index < returned && !hold_spoiled[index] && !in_hold_gap(index))
        fail($sformatf("event %0d: the fault left the packet of link %0d unchanged", first_event + index, hold_link));
      if (!hold_seen[index])
        fail($sformatf("event %0d: no record while link %0d had %s", first_event + index, hold_link, fault_text()));
      else if (hold_spoiled[index] && hold_flags[index][hold_link])
        fail($sformatf("event %0d: link %0d good although its packet was spoiled", first_event + index, hold_link));
    end

    for (int index = hold_event; index < events; index++) begin
      if (!hold_seen[index]) continue;
      if ((hold_flags[index] | 4'(1 << hold_link)) != (sent_ok(index) | 4'(1 << hold_link)))
        fail($sformatf("event %0d: links good %04b while link %0d had %s", first_event + index,
                       hold_flags[index], hold_link, fault_text()));
      if (index < returned || !sent_ok(index)[hold_link]) continue;
      if (rejoined < 0 && hold_flags[index][hold_link]) rejoined = index;
      else if (rejoined >= 0 && !hold_flags[index][hold_link])
        fail($sformatf("event %0d: link %0d bad again after it rejoined in event %0d", first_event + index,
                       hold_link, first_event + rejoined));
    end
    if (rejoined < 0)
      fail($sformatf("link %0d not good in any of the %0d events after its data returned in event %0d", hold_link,
                     events - returned, first_event + returned));
    else begin
      note($sformatf("link %0d: data returned in event %0d, link good from event %0d, %0d events", hold_link,
                     first_event + returned, first_event + rejoined, rejoined - returned + 1));
      if (rejoined - returned + 1 > bound)
        fail($sformatf("link %0d good again %0d events after its data returned, more than %0d", hold_link,
                       rejoined - returned + 1, bound));
    end
  endfunction

  // +align_trace notes when each link gains or loses its alignment and when
  // a sweep starts or ends

`ifdef TB_RTL
  bit align_trace = 0;

  // the link's own frame, which ends at its arrival period
  function automatic string frame_text(int link);
    int frame = int'((machine_period - arrival_period[link] + 35) / 36);
    int index = frame - vector_first_frame;
    if (index >= 0 && index < vector_events) return $sformatf("in the frame of event %0d", first_event + index);
    return $sformatf("in frame %0d", frame);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_align_trace
    always @(dut.g_link[n].u_link.aligned)
      if (align_trace) note($sformatf("link %0d %s %s", n, dut.g_link[n].u_link.aligned ? "aligned" : "not aligned",
                                      frame_text(n)));
    always @(dut.g_link[n].u_link.training)
      if (align_trace) note($sformatf("link %0d %s %s", n, dut.g_link[n].u_link.training ? "sweep starts" : "sweep ends",
                                      frame_text(n)));
  end
`endif

  // SLOT_PHASE stepped in mid-traffic

`ifdef TB_RTL
  int     landed_frame = -1;
  longint landed_period = -1;

  always @(dut.u_timing.slot_phase) begin
    landed_frame = int'(dut.u_timing.frame);
    landed_period = machine_period;
  end
`endif

  // Each step is written at a chosen period of the frame and written back
  // three event periods later. Every third write is aimed between the
  // output marker of the old phase and that of the new one, where the new
  // phase brings a second marker into the frame. The lead of a write and
  // the offset of the board's frame counter are taken from the write before.
  task automatic phase_flips_in_traffic();
`ifdef TB_RTL
    int     stepped = (slot_phase + flip_step) % 36;
    int     marker = (slot_phase + 21) % 36;
    int     seed = 1, lead = 3, offset = 0, target, hits = 0;
    longint issue, issued;
    void'($value$plusargs("seed=%d", seed));

    disturbed_first = 1;
    u_out.disturbed_from = machine_period;
    u_out.disturbed_to = 64'h7FFF_FFFF_FFFF_FFFF;
    issue = longint'(vector_first_frame + 4) * 36;
    for (int i = 0; i < flip_count; i++) begin
      target = i % 3 == 0 ? (marker + (i / 3) % flip_step) % 36 : int'($urandom(seed * 977 + i) % 36);
      issue = issue - issue % 36 + (target - lead - offset + 72) % 36;
      while (issue <= machine_period + 1) issue += 36;
      wait_period(issue);
      issued = machine_period;
      forced_write(32'h100, stepped);
      if (landed_period < issued) begin
        fail($sformatf("SLOT_PHASE write %0d not seen in the machine domain", i));
        continue;
      end
      lead = int'(landed_period - issued);
      offset = (landed_frame - int'(landed_period % 36) + 36) % 36;
      if ((landed_frame - marker + 36) % 36 < flip_step) hits++;
      note($sformatf("SLOT_PHASE %0d landed in frame period %0d (output marker at %0d, then %0d)", stepped,
                     landed_frame, marker, (marker + flip_step) % 36));
      wait_period(issued + 108);
      forced_write(32'h100, slot_phase);
      issue = issued + 144;
    end
    forced_write(32'h005, 32'h7);
    u_out.disturbed_to = machine_period + 36 * DISTURBED_EVENTS;
    note($sformatf("%0d of %0d SLOT_PHASE steps landed between the two output marker periods", hits, flip_count));
    if (hits == 0) fail("no SLOT_PHASE step landed between the two output marker periods");
`else
    fail("SLOT_PHASE steps need the RTL build");
`endif
  endtask

  // timing-system clock stopped for 1.5 us without traffic

`ifdef TB_RTL
  int bc0_frame = -1;
  bit bc0_seen = 0;
  bit machine_reset_seen = 0;

  always @(posedge dut.u_timing.mach_clk)
    if (!dut.u_timing.mach_rst && dut.u_timing.is_bc0) begin
      bc0_frame = int'(dut.u_timing.frame);
      bc0_seen = 1;
    end

  always @(posedge dut.machine_rst) machine_reset_seen = 1;
`endif

  // The clock comes back 80 + 11 j periods before a BC0, from 2 to 12 us,
  // so that the free-running frame counter meets the BC0 at a different
  // phase for each j.
  task automatic clock_stops();
`ifdef TB_RTL
    longint bc0;
    int     ahead, records;
    int     phases [$];
    for (int j = stop_first; j < stop_first + stop_count; j++) begin
      ahead = 80 + 11 * j;
      bc0 = machine_period + ahead + 100;
      while (u_ttc.bx_of(bc0) != ORBIT_BX - 1) bc0++;
      wait_period(bc0 - ahead);
      machine_reset_seen = 0;
      bc0_seen = 0;
      u_out.disturbed_from = period_at($realtime);
      u_out.disturbed_to = 64'h7FFF_FFFF_FFFF_FFFF;
      u_ttc.stopped = 1;
      #1.5us;
      u_ttc.stopped = 0;
      wait_period(bc0 + 8 + 36 * 4);
      u_out.disturbed_to = period_at($realtime);
      if (!machine_reset_seen) fail($sformatf("clock stop %0d: no machine reset", j));
      if (!bc0_seen) fail($sformatf("clock stop %0d: no BC0 after the machine reset", j));
      else begin
        note($sformatf("clock stop %0d: clock back %0d periods before BC0, frame counter at %0d when BC0 loads it",
                       j, ahead, bc0_frame));
        foreach (phases[i])
          if (phases[i] == bc0_frame) fail($sformatf("clock stop %0d: frame counter phase %0d met twice", j, bc0_frame));
        phases.push_back(bc0_frame);
      end
    end
    records = u_out.received;
    wait_frames(4);
    if (u_out.received < records + 3)
      fail($sformatf("%0d records in the four frames after the last clock stop", u_out.received - records));
`else
    fail("clock stops need the RTL build");
`endif
  endtask

  // MISMATCH of every link, 0x014 + n
  task automatic read_mismatch(output logic [31:0] counts [4]);
    for (int n = 0; n < 4; n++) reg_read(32'h014 + n, counts[n]);
  endtask

  task automatic check_errors_clear();
    logic [31:0] value;
    forced_read(32'h005, value);
    if (value[0]) fail($sformatf("ERRORS %08h at the end of the disturbed run", value));
  endtask

  // spy and playback

  string  playback_mode = "";
  int     playback_stop = -1;
  int     playback_compare = -1;
  int     playback_reload = -1;
  int     playback_link_reset = -1;
  int     playback_clock_loss = -1;
  int     playback_clock_off = -1;
  int     playback_core_reset = -1;
  int     spy_link = -1;
  bit     spy_choose = 0;
  bit     bulk_force = 0;
  string  plant = "";
  int     played_checked = 0;
  bit     menu_force = 0;
  bit     error_flag;

  localparam int PLAYED = 32;
  localparam int SPY_WORDS = 27;

  function automatic bit planted(string name);
    string padded = {",", plant, ","};
    string key = {",", name, ","};
    for (int i = 0; i + key.len() <= padded.len(); i++)
      if (padded.substr(i, i + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  function automatic int memory_address(int link, int region, int number, int word, int half);
    return 32'h08000 + 32'h1000 * link + 32'h800 * region + 32'h40 * number + 2 * word + half;
  endfunction

  function automatic logic [63:0] sent_word(int link, int index, int word);
    case (link)
      0: return g_link[0].u_tx.words[index][word];
      1: return g_link[1].u_tx.words[index][word];
      2: return g_link[2].u_tx.words[index][word];
      default: return g_link[3].u_tx.words[index][word];
    endcase
  endfunction

  function automatic byte sent_status(int link, int index);
    case (link)
      0: return g_link[0].u_tx.status[index];
      1: return g_link[1].u_tx.status[index];
      2: return g_link[2].u_tx.status[index];
      default: return g_link[3].u_tx.status[index];
    endcase
  endfunction

  // A played event must leave like a live one, at the live L and on the
  // live output grid.
  function automatic void check_played(int number, int latency, longint last_period, longint start_period);
    int live = planted("latency") ? latency_warm + 1 : latency_warm;
    int grid = planted("grid") ? (warm_grid + 1) % 36 : warm_grid;
    played_checked++;
    if (latency != live)
      fail($sformatf("event %0d: played with L = %0d, live L = %0d", number, latency, live));
    if (start_period % 36 != grid || last_period - start_period != warm_start_offset)
      fail($sformatf("event %0d: played record off the output grid, start in period %0d of the frame, live %0d",
                     number, start_period % 36, grid));
  endfunction

  // Memory loads and reads go over Ethernet, or with +bulk=force straight
  // onto the bus, which is released again for the Ethernet host.
  task automatic forced_batch(input access_t list [$], output logic [31:0] rdata [$], output bit error [$]);
    logic [31:0] value;
    bit refused;
    rdata = {};
    error = {};
    foreach (list[i]) begin
      bus_access(list[i].write, int'(list[i].address), list[i].data, value, refused);
      rdata.push_back(value);
      error.push_back(refused);
    end
    if (!host_force) release dut.u_host.bus_req;
  endtask

  task automatic bulk_batch(input access_t list [$], output logic [31:0] rdata [$], output bit error [$]);
    if (bulk_force) forced_batch(list, rdata, error);
    else bus_batch(list, rdata, error);
  endtask

  task automatic bulk_write(input access_t list [$]);
    logic [31:0] rdata [$];
    bit error [$];
    for (int first = 0; first < list.size(); first += 128) begin
      bulk_batch(list[first : first + 127 < list.size() ? first + 127 : list.size() - 1], rdata, error);
      foreach (error[i])
        if (error[i])
          fail($sformatf("bus: write %05h = %08h refused", list[first + i].address, list[first + i].data));
    end
  endtask

  task automatic bulk_read(input int addresses [$], output logic [31:0] values [$]);
    access_t list [$];
    logic [31:0] rdata [$];
    bit error [$];
    values = {};
    for (int first = 0; first < addresses.size(); first += 128) begin
      list = {};
      for (int i = first; i < first + 128 && i < addresses.size(); i++) list.push_back(read_access(addresses[i]));
      bulk_batch(list, rdata, error);
      foreach (list[i]) begin
        if (error[i]) fail($sformatf("bus: read %05h refused", list[i].address));
        values.push_back(rdata[i]);
      end
    end
  endtask

  // words 0 to 25 of a vector packet and the CRC flag in word 26
  function automatic void playback_event(int link, int index, bit blank, ref access_t list [$]);
    logic [63:0] word;
    byte status = sent_status(link, index);
    if (!(status inside {ST_OK, ST_CRC})) fail($sformatf("link %0d: event %0d has no packet to play", link, index));
    for (int w = 0; w < 26; w++) begin
      word = blank ? 64'h0 : sent_word(link, index, w);
      list.push_back(write_access(memory_address(link, 1, index, w, 0), word[31:0]));
      list.push_back(write_access(memory_address(link, 1, index, w, 1), word[63:32]));
    end
    list.push_back(write_access(memory_address(link, 1, index, 26, 0), {31'd0, !blank && status == ST_OK}));
  endfunction

  task automatic load_playback();
    access_t list [$];
    for (int link = 0; link < 4; link++) begin
      list = {};
      for (int index = 0; index < PLAYED; index++)
        playback_event(link, index, link == 0 && index == playback_reload, list);
      bulk_write(list);
    end
    note($sformatf("playback memories of links 0 to 3 loaded with events 0 to %0d%s", PLAYED - 1,
                   bulk_force || host_force ? " on the forced bus" : " over Ethernet"));
  endtask

  // playback memory of one link read back against the vectors
  task automatic check_playback_memory(int link, string when);
    int addresses [$];
    logic [31:0] values [$];
    logic [63:0] word;
    int errors = 0, k = 0;
    for (int index = 0; index < PLAYED; index++)
      for (int w = 0; w < 27; w++) begin
        addresses.push_back(memory_address(link, 1, index, w, 0));
        addresses.push_back(memory_address(link, 1, index, w, 1));
      end
    bulk_read(addresses, values);
    for (int index = 0; index < PLAYED; index++)
      for (int w = 0; w < 27; w++) begin
        word = w < 26 ? sent_word(link, index, w) : {63'd0, sent_status(link, index) == ST_OK};
        if (planted("reset_memory") && index == 7 && w == 3) word = ~word;
        if ({values[k + 1], values[k]} !== word) begin
          if (errors < 5)
            fail($sformatf("link %0d: playback memory event %0d word %0d reads %016h, loaded %016h %s",
                           link, index, w, {values[k + 1], values[k]}, word, when));
          errors++;
        end
        k += 2;
      end
    if (errors == 0) note($sformatf("link %0d: playback memory reads back as loaded %s", link, when));
  endtask

  function automatic logic [31:0] playback_start_value(bit continuous);
    return (PLAYED << 8) | (continuous << 2) | 1;
  endfunction

  task automatic write_playback(logic [31:0] value);
    access_t list [$];
    logic [31:0] rdata [$];
    bit error [$];
    for (int link = 0; link < 4; link++) list.push_back(write_access(32'h209 + 32'h40 * link, value));
    forced_batch(list, rdata, error);
    foreach (error[i]) if (error[i]) fail($sformatf("bus: PLAYBACK write %08h on link %0d refused", value, i));
  endtask

  // start of the slot that reads the event sent live in a frame
  function automatic longint read_slot(int frame);
    return trailer_period(frame) + (slot_phase - latest_arrival() % 36 + 35) % 36 + 1;
  endfunction

  // The four links must start in one slot, and one access over Ethernet
  // takes about 445 ns, so the PLAYBACK writes go on the forced bus in the
  // middle of the slot before the one that plays event 0.
  task automatic playback_vectors(bit load);
    bit continuous = playback_mode == "continuous";
    int start;
    logic [31:0] value;
    logic [31:0] rdata [$];
    bit error [$];

    if (load) load_playback();
    if (spy_link >= 0) arm_spy();
    reg_write(32'h002, 32'hC);
    start = current_frame() + 6;
    live_blank_events = !continuous ? PLAYED : playback_stop >= 0 ? playback_stop + 1 : events;
    if (playback_clock_off >= 0) begin
      clock_off_link = playback_clock_off;
      clock_off_first = start - 3;
      clock_off_last = start + events + 2;
    end
    if (playback_clock_loss >= 0) begin
      clock_off_link = playback_clock_loss;
      clock_off_first = start + 4;
      clock_off_last = start + 7;
    end
    u_ttc.send(longint'(start - 2) * 36 + 10, EC0);
    u_ttc.send(start_pattern_period(start) - 28 - 8, START);
    vector_first_frame = start;
    vector_events = events;
    schedule_dead_time();

    wait_period(read_slot(start - 2) + 18);
    write_playback(playback_start_value(continuous));
    note($sformatf("PLAYBACK start (%s, N = %0d) on the bus in period %0d, event 0 to play in the slot of period %0d",
                   playback_mode, PLAYED, period_at(bus_req_rise), read_slot(start - 1)));
    // read on the forced bus too, since a read over Ethernet lands after the slot start
    forced_batch('{read_access(32'h209)}, rdata, error);
    value = rdata[0];
    if (error[0] || value != (playback_start_value(continuous) & ~32'h1 | 32'h2))
      fail($sformatf("PLAYBACK reads %08h before the slot start, expected start pending", value));

    fork
      playback_during(start);
      if (playback_core_reset >= 0) playback_reset(start);
    join
  endtask

  // register checks, a reload, a link reset and a stop while the events play
  task automatic playback_during(int start);
    access_t list [$];
    logic [31:0] rdata [$];
    bit error [$];
    logic [31:0] value;
    int arrival = (slot_phase + 33) % 36;

    // event loaded blank, loaded again while earlier events play
    if (playback_reload >= 0) begin
      playback_event(0, playback_reload, 0, list);
      forced_batch(list, rdata, error);
      foreach (error[i]) if (error[i]) fail($sformatf("bus: playback load at %05h refused", list[i].address));
      note($sformatf("link 0: event %0d loaded again in period %0d, while event %0d plays", playback_reload,
                     machine_period, current_frame() - start + 1));
    end

    // ARRIVAL of every link in playback
    wait_period(read_slot(start + 2) + 10);
    for (int link = 0; link < 4; link++) begin
      reg_read(32'h201 + 32'h40 * link, value);
      if (planted("arrival") && link == 0) value += 1;
      if (value[5:0] != 6'(arrival))
        fail($sformatf("link %0d: ARRIVAL %0d during playback, (P - 3) mod 36 is %0d", link, value[5:0], arrival));
    end
    reg_read(32'h209, value);
    if (value[3:0] != {1'b0, playback_mode == "continuous", 2'b01} || value[13:8] != 6'(PLAYED))
      fail($sformatf("PLAYBACK reads %08h while events play", value));

    // link clock lost during playback
    if (playback_clock_loss >= 0) begin
      wait_period(longint'(start + 6) * 36);
      reg_read(32'h200 + 32'h40 * playback_clock_loss, value);
      if (value[0] != 1'b0)
        fail($sformatf("link %0d: STATUS %08h without a clock during playback", playback_clock_loss, value));
      reg_read(32'h201 + 32'h40 * playback_clock_loss, value);
      if (value[5:0] != 6'(arrival))
        fail($sformatf("link %0d: ARRIVAL %0d without a clock during playback, expected %0d",
                       playback_clock_loss, value[5:0], arrival));
    end
    // link reset during playback, STATUS from the live link
    if (playback_link_reset >= 0) begin
      wait_period(read_slot(start + 9) + 10);
      force_reset($sformatf("link%0d", playback_link_reset), 1);
      while (reset_level($sformatf("link%0d", playback_link_reset)) != 1'b1) @(negedge `TB_BUS_CLK);
      wait_period(machine_period + 36 * 3);
      reg_read(32'h200 + 32'h40 * playback_link_reset, value);
      if (planted("status")) value[1] = ~value[1];
      if (value[1:0] != 2'b01)
        fail($sformatf("link %0d: STATUS %08h in link reset during playback, expected clock present and not aligned",
                       playback_link_reset, value));
      reg_read(32'h201 + 32'h40 * playback_link_reset, value);
      if (value[5:0] != 6'(arrival))
        fail($sformatf("link %0d: ARRIVAL %0d in link reset during playback, expected %0d",
                       playback_link_reset, value[5:0], arrival));
      force_reset($sformatf("link%0d", playback_link_reset), 0);
      note($sformatf("link %0d held in reset for 3 frames from played event 10", playback_link_reset));
    end

    if (playback_clock_off >= 0) begin
      reg_read(32'h200 + 32'h40 * playback_clock_off, value);
      if (value[1:0] != 2'b00)
        fail($sformatf("link %0d: STATUS %08h without a clock during playback", playback_clock_off, value));
    end

    // stop in the middle of a played packet
    if (playback_mode == "continuous" && playback_stop >= 0 && playback_core_reset < 0) begin
      wait_period(read_slot(start + playback_stop - 1) + 16);
      write_playback(32'h2);
      note($sformatf("PLAYBACK stop on the bus in period %0d, while event %0d plays", period_at(bus_req_rise),
                     playback_stop));
      reg_read(32'h209, value);
      if (value[3:0] != 4'b1101)
        fail($sformatf("PLAYBACK reads %08h after the stop, expected playing and stop pending", value));
      wait_period(read_slot(start + playback_stop) + 4);
      reg_read(32'h209, value);
      if (value[3:0] != 4'b0100)
        fail($sformatf("PLAYBACK reads %08h after the slot start that follows the stop", value));
    end
  endtask

  // Core reset while playing: PLAYBACK is read in the first cycle after
  // the reset, then SPY and the memories.
  task automatic playback_reset(int start);
    logic [31:0] value, spy_before;
    int cycles = 0;
    int expect_playback = planted("reset_register") ? playback_start_value(1) : 0;

    wait_period(read_slot(start + playback_core_reset - 1) + 16);
    if (spy_link >= 0) begin
      bus_access(0, 32'h208 + 32'h40 * spy_link, 0, spy_before, error_flag);
      if (!host_force) release dut.u_host.bus_req;
    end
    disturbed_first = playback_core_reset - 3;
    u_out.disturbed_from = machine_period;
    u_out.disturbed_to = machine_period + 36 * DISTURBED_EVENTS;
    force_reset("core", 1);
    while (reset_level("core") != 1'b1) @(negedge `TB_BUS_CLK);
    wait_period(machine_period + 4);
    force_reset("core", 0);
    note($sformatf("core reset while event %0d plays", playback_core_reset));

    while (reset_level("core") != 1'b0) @(negedge `TB_BUS_CLK);
    force dut.u_host.bus_req = {1'b1, 1'b0, 20'h209, 32'd0};
    do begin
      @(negedge `TB_BUS_CLK);
      cycles++;
    end while (!dut.u_host.bus_rsp.ack && cycles < 2000);
    if (cycles >= 2000) fail("no answer to PLAYBACK in the first cycle after the core reset");
    else if (dut.u_host.bus_rsp.err || dut.u_host.bus_rsp.rdata != expect_playback)
      fail($sformatf("PLAYBACK read in the first cycle after the core reset: err %0d, %08h",
                     dut.u_host.bus_rsp.err, dut.u_host.bus_rsp.rdata));
    else note($sformatf("PLAYBACK read in the first cycle after the core reset answered 0 in %0d cycles", cycles));
    if (host_force) force dut.u_host.bus_req = '0;
    else release dut.u_host.bus_req;

    for (int link = 0; link < 4; link++) begin
      reg_read(32'h208 + 32'h40 * link, value);
      if (value != 0) fail($sformatf("link %0d: SPY %08h after the core reset", link, value));
      reg_read(32'h209 + 32'h40 * link, value);
      if (value != 0) fail($sformatf("link %0d: PLAYBACK %08h after the core reset", link, value));
    end
    check_playback_memory(0, "after the core reset");
    if (spy_link >= 0) check_spy(int'(spy_before[13:8]), "after the core reset");
  endtask

  // spy

  task automatic arm_spy();
    reg_write(32'h208 + 32'h40 * spy_link, 32'(PLAYED << 8) | 1);
    note($sformatf("link %0d: spy armed for %0d packets", spy_link, PLAYED));
  endtask

  // vector index of the n-th packet that the spied link sends
  function automatic int spy_source(int n);
    int count = 0;
    for (int index = 0; index < events; index++)
      if (sent_status(spy_link, index) inside {ST_OK, ST_CRC}) begin
        if (count == n) return index;
        count++;
      end
    return -1;
  endfunction

  // the link with a CRC error among its first 32 packets
  function automatic int choose_spy_link();
    int index;
    for (int link = 0; link < 4; link++) begin
      spy_link = link;
      for (int n = 0; n < PLAYED; n++) begin
        index = spy_source(n);
        if (index >= 0 && sent_status(link, index) == ST_CRC) return link;
      end
    end
    fail("vector set has no link with a CRC error among its first 32 packets");
    return 0;
  endfunction

  // Spy events 0 to count - 1 against the packets sent, with their
  // status word, and spare words read 0.
  task automatic check_spy(int count, string when);
    int addresses [$];
    logic [31:0] values [$];
    logic [63:0] word;
    logic [31:0] status;
    int errors = 0, index, stamp, k = 0;
    bit good, played;
    for (int n = 0; n < count; n++)
      for (int w = 0; w < SPY_WORDS + (n == 0 ? 5 : 0); w++) begin
        addresses.push_back(memory_address(spy_link, 0, n, w, 0));
        addresses.push_back(memory_address(spy_link, 0, n, w, 1));
      end
    bulk_read(addresses, values);
    for (int n = 0; n < count; n++) begin
      played = playback_mode != "" && n < live_blank_events;
      index = played ? n : spy_source(n);
      good = sent_status(spy_link, index) == ST_OK;
      stamp = played ? (slot_phase + 33) % 36 : arrival_period[spy_link] % 36;
      if (planted("spy_status") && n == 2) stamp = (stamp + 1) % 36;
      status = {21'd0, good, 1'b1, good, 2'b00, 6'(stamp)};
      for (int w = 0; w < SPY_WORDS + (n == 0 ? 5 : 0); w++) begin
        if (w < 26) word = sent_word(spy_link, index, w);
        else if (w == 26) word = {32'd0, status};
        else word = 64'd0;
        if (planted("spy_word") && n == 3 && w == 7) word[40] = ~word[40];
        if ({values[k + 1], values[k]} !== word) begin
          if (errors < 5)
            fail($sformatf("spy: link %0d event %0d word %0d reads %016h, expected %016h (vector event %0d, %s) %s",
                           spy_link, n, w, {values[k + 1], values[k]}, word, index, good ? "good" : "bad CRC",
                           when));
          errors++;
        end
        k += 2;
      end
    end
    if (errors == 0)
      note($sformatf("spy: link %0d events 0 to %0d equal the packets sent, word for word %s", spy_link,
                     count - 1, when));
  endtask

  // Reads while the capture runs, then the whole capture once it is done.
  task automatic spy_run();
    logic [31:0] value;
    int count;
    if (spy_choose) spy_link = choose_spy_link();
    arm_spy();
    send_vectors();

    // events below COUNT must already be complete while later ones arrive
    wait_period(trailer_period(vector_first_frame + 8) + 20);
    reg_read(32'h208 + 32'h40 * spy_link, value);
    count = int'(value[13:8]);
    note($sformatf("spy: SPY %08h during the capture", value));
    if (planted("spy_capture")) value[0] = ~value[0];
    if (value[0] != 1'b1 || value[1] != 1'b0 || count == 0 || count >= PLAYED || value[21:16] != 6'(PLAYED))
      fail($sformatf("spy: SPY %08h during the capture", value));
    check_spy(1, "during the capture");
    reg_read(32'h208 + 32'h40 * spy_link, value);
    if (int'(value[13:8]) < count) fail($sformatf("spy: COUNT went from %0d to %0d", count, value[13:8]));

    wait_period(trailer_period(vector_first_frame + events - 1) + 150);
    reg_read(32'h208 + 32'h40 * spy_link, value);
    if (value != {10'd0, 6'(PLAYED), 2'd0, 6'(PLAYED), 6'd0, 2'b10})
      fail($sformatf("spy: SPY %08h after the capture, expected done with COUNT and N of %0d", value, PLAYED));
    check_spy(PLAYED, "after the capture");
  endtask

  // host protocol: resend, out of sequence, core reset

  bit    host_checks = 0;
  string host_plant = "";

  function automatic bit same_bytes(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] !== b[i]) return 0;
    return 1;
  endfunction

  task automatic host_protocol();
    reply_t      reply;
    bytes_t      first, frame;
    bit          got;
    logic [31:0] value, phase;
    logic [15:0] number;
    access_t     swap [$] = '{write_access(32'h002, 32'h2)};
    access_t     list [$];
    int          bank_expected;

    if (host_force) begin
      fail("host checks need the Ethernet host");
      return;
    end

    // a swap and a core reset disturb the records from here on
    u_out.disturbed_from = machine_period;
    u_out.disturbed_to = 64'h7FFF_FFFF_FFFF_FFFF;
    poll(32'h003, 32'h3, 32'h1, 20, "bank 1 active before the host checks");

    // The swap is resent after it has completed, four slots later, with no
    // request in between. Carried out twice, it would bring bank 1 back.
    number = u_eth_host.last_sequence + 1'b1;
    u_eth_host.exchange(u_eth_host.session, number, swap, reply, first, got);
    if (!got || reply.status != 0 || reply.count != 1 || reply.error[0])
      fail($sformatf("host: swap request %0d not done", number));
    u_eth_host.last_sequence = number;
    wait_frames(4);
    u_eth_host.exchange(u_eth_host.session, number, swap, reply, frame, got);
    if (!got) fail($sformatf("host: no reply to the resent request %0d", number));
    else if (!same_bytes(frame, first)) fail($sformatf("host: resent request %0d got another reply", number));
    wait_frames(4);
    bank_expected = host_plant == "resend" ? 1 : 0;
    reg_read(32'h003, value);
    if (value[1:0] != 2'(bank_expected))
      fail($sformatf("host: STATUS %08h after the resent swap, expected bank %0d and no swap pending",
                     value, bank_expected));
    else note($sformatf("host: resent request %0d answered from the stored reply, swap carried out once",
                        number));

    // out of sequence, ahead and behind
    reg_read(32'h100, phase);
    list = '{write_access(32'h100, (phase + 1) % 36)};
    for (int step = 0; step < 2; step++) begin
      number = step == 0 ? u_eth_host.last_sequence + 2'd2 : u_eth_host.last_sequence - 1'b1;
      u_eth_host.exchange(u_eth_host.session, number, list, reply, frame, got);
      if (!got) begin
        fail($sformatf("host: no reply to out-of-sequence request %0d", number));
        continue;
      end
      if (reply.status != (host_plant == "rejected" ? 0 : 2) || reply.count != 0
          || reply.session != u_eth_host.session || reply.last != u_eth_host.last_sequence)
        fail($sformatf("host: request %0d after %0d gave status %0d, %0d records, board %04h last %0d",
                       number, u_eth_host.last_sequence, reply.status, reply.count, reply.session,
                       reply.last));
    end
    reg_read(32'h100, value);
    if (value != phase) fail($sformatf("host: SLOT_PHASE %0d after rejected writes of %0d", value, (phase + 1) % 36));
    else note("host: requests out of sequence rejected and not carried out");

    // every access refused while the core is in reset
    force_reset("core", 1);
    while (reset_level("core") != 1'b1) @(negedge `TB_BUS_CLK);
    list = '{read_access(32'h000), write_access(32'h100, phase), read_access(32'h003), read_access(32'h5000)};
    u_eth_host.transfer(list, reply);
    if (reply.status != 0 || reply.count != list.size())
      fail($sformatf("host: status %0d with %0d records during the core reset", reply.status, reply.count));
    else foreach (list[i])
      if (!reply.error[i] || reply.timed_out[i])
        fail($sformatf("host: access %0d during the core reset: error %0d, timed out %0d", i,
                       reply.error[i], reply.timed_out[i]));
    force_reset("core", 0);
    while (reset_level("core") != 1'b0) @(negedge `TB_BUS_CLK);
    reg_read(32'h000, value);
    if (value != (host_plant == "read" ? 32'h47544330 : 32'h47544331))
      fail($sformatf("host: ID %08h after the core reset", value));
    else note("host: accesses during the core reset refused, ID read after it");
  endtask

  // board control over Ethernet: flash, refusal, MDIO and reboot hold

  string board_mode = "";
  bit    board_plant = 0;
  localparam int      BOARD_BASE   = 32'h07000;
  localparam realtime BOARD_DELAY  = 1_250 * 8000.0;

  function automatic access_t board_write(int offset, logic [31:0] value);
    return write_access(BOARD_BASE + offset, value);
  endfunction

  function automatic access_t board_read(int offset);
    return read_access(BOARD_BASE + offset);
  endfunction

  function automatic logic [7:0] board_pattern(int seed, int index);
    return 8'((seed * 29 + index * 7 + (index >> 4)) ^ 8'hC3);
  endfunction

  task automatic board_wait_idle(input realtime limit_ps, output logic [31:0] status);
    bit      error;
    realtime start = $realtime;
    do begin
      reg_try_read(BOARD_BASE + 32'h02, status, error);
      if (error) fail("board: FLASH_STATUS read refused");
    end while (status[0] && $realtime - start < limit_ps);
    if (status[0]) fail($sformatf("board: flash busy for %0.0f us", ($realtime - start) / 1.0e6));
  endtask

  // PAGE words, address and command in one request
  function automatic void page_list(ref access_t list [$], input int seed, input logic [23:0] address,
                                    input logic [7:0] opcode);
    for (int w = 0; w < 64; w++)
      list.push_back(board_write(32'h40 + w, {board_pattern(seed, 4 * w), board_pattern(seed, 4 * w + 1),
                                              board_pattern(seed, 4 * w + 2), board_pattern(seed, 4 * w + 3)}));
    list.push_back(board_write(32'h00, address));
    list.push_back(board_write(32'h01, {16'd0, 8'hFF, opcode}));
  endfunction

`ifdef TB_RTL
  task automatic board_control();
    access_t     list [$];
    logic [31:0] rdata [$];
    bit          error [$];
    logic [31:0] value;
    bit          refused;
    realtime     start, sent, fall;
    int          commands;

    // the machine clock stopped, so the core and its bus go into reset
    if (board_mode == "no_machine_clock") begin
      u_ttc.stopped = 1;
      start = $realtime;
      while (!dut.core_rst && $realtime - start < 50.0e6) #100000;
      if (!dut.core_rst) fail("board: core not in reset 50 us after the machine clock stopped");
      else note("board: machine clock stopped, core in reset");
      reg_try_read(32'h000, value, refused);
      if (!refused) fail($sformatf("board: ID read %08h answered without the machine clock", value));
    end

    if (board_mode == "eth_reset") begin
      board_eth_reset();
      return;
    end

    // the PHY reset after the Ethernet reset has ended
    start = $realtime;
    do reg_read(BOARD_BASE + 32'h12, value); while (value[0] && $realtime - start < 200.0e6);
    if (value[0] || !eth_rst_n) fail("board: eth_rst_n still low");

    // one page programmed and read back
    commands = u_flash.log_opcode.size();
    list = {};
    page_list(list, 1, 24'h01_0100, 8'h02);
    bus_batch(list, rdata, error);
    foreach (error[i]) if (error[i]) fail($sformatf("board: access %0d of the program request refused", i));
    board_wait_idle(2.0e9, value);
    if (u_flash.log_opcode.size() != commands + 2 || u_flash.log_opcode[commands] != 8'h06
        || u_flash.log_opcode[commands + 1] != 8'h02 || u_flash.log_address[commands + 1] != 32'h01_0100
        || u_flash.log_length[commands + 1] != 256)
      fail("board: the flash did not see write enable and a 256-byte program at 010100");
    for (int i = 0; i < 256; i++)
      if (u_flash.peek(32'h01_0100 + i) != board_pattern(1, i)) begin
        fail($sformatf("board: flash byte %0d is %02h", i, u_flash.peek(32'h01_0100 + i)));
        break;
      end
    list = '{board_write(32'h40, 32'h0), board_write(32'h00, 24'h01_0100), board_write(32'h01, 32'hFF03)};
    bus_batch(list, rdata, error);
    board_wait_idle(2.0e9, value);
    list = {};
    for (int w = 0; w < 64; w++) list.push_back(board_read(32'h40 + w));
    bus_batch(list, rdata, error);
    foreach (rdata[w])
      if (error[w] || rdata[w] != ({board_pattern(1, 4 * w), board_pattern(1, 4 * w + 1), board_pattern(1, 4 * w + 2),
                                    board_pattern(1, 4 * w + 3)} ^ (board_plant && w == 5 ? 32'h1 : 32'h0))) begin
        fail($sformatf("board: PAGE word %0d read back %08h, err %0d", w, rdata[w], error[w]));
        break;
      end
    note("board: page 010100 programmed and read back over Ethernet");

    // refusal of the golden range
    commands = u_flash.log_opcode.size();
    list = '{board_write(32'h00, 24'h40_0000), board_write(32'h01, 32'hD8), board_read(32'h02)};
    bus_batch(list, rdata, error);
    #20us;
    if (!error[1] || rdata[2][4:1] != {3'd4, 1'b1} || u_flash.log_opcode.size() != commands)
      fail($sformatf("board: golden erase gave err %0d, FLASH_STATUS %08h, %0d commands at the flash", error[1],
                     rdata[2], u_flash.log_opcode.size() - commands));
    else note("board: erase of the golden block refused with code 4, nothing sent");

    // management read
    list = '{board_write(32'h10, {5'd0, 1'b0, 5'd1, 5'd2, 16'd0})};
    bus_batch(list, rdata, error);
    if (error[0]) fail("board: MDIO_ACCESS refused");
    start = $realtime;
    do reg_read(BOARD_BASE + 32'h11, value); while (value[16] && $realtime - start < 200.0e6);
    if (value[17:0] != 18'h0_0022 || u_phy.reads != 1 || u_phy.violations != 0)
      fail($sformatf("board: MDIO_STATUS %08h, PHY answered %0d reads with %0d violations", value, u_phy.reads,
                     u_phy.violations));
    else note("board: PHY identifier 0022 read over MDIO");

    if (board_mode == "no_machine_clock") begin
      if (!dut.core_rst) fail("board: core left reset while the machine clock was stopped");
      return;
    end

    // a reboot requested in the program, held until the flash reads idle
    commands = u_flash.log_opcode.size();
    list = {};
    page_list(list, 2, 24'h01_0200, 8'h02);
    list.push_back(board_write(32'h03, 32'h1));
    list.push_back(board_read(32'h02));
    list.push_back(board_write(32'h01, 32'hD8));
    bus_batch(list, rdata, error);
    sent = u_eth_host.sent_at;
    if (error[66] || !rdata[67][16] || !rdata[67][0] || !error[68])
      fail($sformatf("board: REBOOT err %0d, FLASH_STATUS %08h, erase after it err %0d", error[66], rdata[67],
                     error[68]));
    while (reconfig_n === 1'b1 && $realtime - sent < 3.0e9) #100000;
    fall = $realtime;
    if (reconfig_n !== 1'b0) fail("board: reconfig_n still high 3 ms after REBOOT");
    else begin
      note($sformatf("board: reconfig_n fell %0.1f us after the request was sent, %0.1f us after the program ended",
                     (fall - sent) / 1.0e6, (fall - u_flash.operation_end) / 1.0e6));
      if (u_flash.operation_end - sent < BOARD_DELAY)
        fail("board: the program ended within the reboot delay, so the hold was not tried");
      if (fall < u_flash.operation_end || u_flash.in_progress())
        fail("board: reconfig_n fell before the program ended");
      if (!u_flash.last_status_idle || u_flash.last_status_end > fall)
        fail("board: reconfig_n fell without a status read showing the flash idle");
    end
    if (u_flash.log_opcode.size() != commands + 2) fail("board: a command reached the flash after REBOOT");
    if (u_flash.violations != 0) fail($sformatf("board: %0d flash violations", u_flash.violations));
    #50us;
    if (reconfig_n !== 1'b0) fail("board: reconfig_n rose again");
  endtask

  // Ethernet reset in the middle of a page program. The first access is
  // forced onto the engine's local bus in the first Ethernet cycle after
  // the reset, as the reset case does on the core bus.
  task automatic board_eth_reset();
    access_t     list [$];
    logic [31:0] rdata [$];
    bit          error [$];
    logic [31:0] value;
    realtime     start, reset_end;
    int          cycles = 0;
    int          commands;

    start = $realtime;
    do reg_read(BOARD_BASE + 32'h12, value); while (value[0] && $realtime - start < 200.0e6);
    commands = u_flash.log_opcode.size();
    list = {};
    page_list(list, 3, 24'h01_0300, 8'h02);
    list.push_back(board_write(32'h00, 24'h12_3456));
    bus_batch(list, rdata, error);
    foreach (error[i]) if (error[i]) fail($sformatf("board: access %0d of the program request refused", i));
    #20us;
    if (flash_cs_n !== 1'b0) fail("board: program not being sent when the reset starts");

    force_reset("eth", 1);
    while (reset_level("eth") != 1'b1) #1000;
    #2us;
    if (eth_rst_n !== 1'b0 || eth_mdc !== 1'b0) fail("board: eth_rst_n high or eth_mdc running in the Ethernet reset");
    force_reset("eth", 0);
    @(negedge dut.eth_clk);
    while (reset_level("eth") != 1'b0) @(negedge dut.eth_clk);
    reset_end = $realtime;
    force dut.u_host.local_req = {1'b1, 1'b0, 20'(BOARD_BASE + 32'h02), 32'd0};
    do begin
      @(negedge dut.eth_clk);
      cycles++;
    end while (!dut.u_host.local_rsp.ack && cycles < 100);
    value = dut.u_host.local_rsp.rdata;
    release dut.u_host.local_req;
    if (cycles >= 100 || dut.u_host.local_rsp.err)
      fail($sformatf("board: first access after the Ethernet reset: %0d cycles, err %0d", cycles, dut.u_host.local_rsp.err));
    else if (!value[0] || value[4:1] != 0)
      fail($sformatf("board: FLASH_STATUS %08h in the first cycle after the reset, expected busy", value));
    else note($sformatf("board: FLASH_STATUS %08h in the first cycle after the Ethernet reset, %0d cycles", value, cycles));

    list = '{board_read(32'h00), board_read(32'h02)};
    bus_batch(list, rdata, error);
    if (error[0] || rdata[0] != 0) fail($sformatf("board: FLASH_ADDRESS %08h after the reset", rdata[0]));
    board_wait_idle(2.0e9, value);
    if ($realtime < u_flash.operation_end) fail("board: busy cleared before the program ended");
    if (u_flash.log_opcode.size() != commands + 2 || u_flash.log_length[commands + 1] != 256)
      fail("board: the flash did not see one write enable and one 256-byte program");
    for (int i = 0; i < 256; i++)
      if (u_flash.peek(32'h01_0300 + i) != board_pattern(3, i)) begin
        fail($sformatf("board: flash byte %0d is %02h after the reset", i, u_flash.peek(32'h01_0300 + i)));
        break;
      end
    if (u_flash.violations != 0) fail($sformatf("board: %0d flash violations", u_flash.violations));

    // PHY reset held after the Ethernet reset, then a management read
    while (eth_rst_n !== 1'b1 && $realtime - reset_end < 1.0e9) #1000;
    if ($realtime - reset_end < 2_490 * 8000.0)
      fail($sformatf("board: eth_rst_n rose %0.1f us after the Ethernet reset", ($realtime - reset_end) / 1.0e6));
    list = '{board_write(32'h10, {5'd0, 1'b0, 5'd1, 5'd3, 16'd0})};
    bus_batch(list, rdata, error);
    start = $realtime;
    do reg_read(BOARD_BASE + 32'h11, value); while (value[16] && $realtime - start < 200.0e6);
    if (error[0] || value[17:0] != 18'h0_1622 || u_phy.violations != 0)
      fail($sformatf("board: MDIO_STATUS %08h after the reset, %0d PHY violations", value, u_phy.violations));
    else note("board: program completed across the Ethernet reset, PHY read after it");
  endtask
`else
  task automatic board_control();
    fail("board: the board control case needs the RTL build");
  endtask
`endif

  // sequence

  task automatic setup_arrivals();
    int seed = 1;
    int arrival_base = 5;
    int spread [4] = '{0, 2, 1, 3};
    int fraction;
    string text;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("arrival_base=%d", arrival_base));
    for (int n = 0; n < 4; n++) begin
      arrival_period[n] = arrival_base + spread[n];
      arrival_fraction[n] = 8000.0 + real'($urandom(seed * 31 + n) % 9000);
    end
    if ($value$plusargs("arrival_fraction=%d", fraction))
      for (int n = 0; n < 4; n++) arrival_fraction[n] = real'(fraction);
    if ($value$plusargs("arrival=%s", text))
      void'($sscanf(text, "%d,%d,%d,%d", arrival_period[0], arrival_period[1],
                    arrival_period[2], arrival_period[3]));
  endtask

  task automatic run();
    logic [31:0] value;
    logic [31:0] mismatch_before [4], mismatch_after [4];
    int start;

    // identity, then the menu in bank 1
    if (!host_force) u_eth_host.arp();
    poll(32'h000, 32'hFFFFFFFF, 32'h47544331, 400, "ID", 1);
    reg_read(32'h001, value);
    note($sformatf("ID ok, VERSION %08h", value));
    if (board_mode != "") begin
      if (host_force) fail("board: the board control case needs the Ethernet host");
      else board_control();
      return;
    end
    if (stop_count > 0) begin
      clock_stops();
      return;
    end
    u_ttc.send(machine_period + 20, 8'h7E);
    load_image({vector_dir, "/image_bank1.txt"});
    reg_write(32'h002, 32'h2);
    poll(32'h003, 32'h3, 32'h1, 600, "swap to bank 1");
    reg_read(32'h103, value);
    if (value != 1) fail($sformatf("BAD_COMMANDS %0d after one unknown code", value));
    if (swap_event >= 0) load_image({vector_dir, "/image_bank0.txt"});

    // links aligned, powered up only now with +lock_idle_us
    if (lock_idle_us >= 0) begin
      links_on_frame = current_frame() + 1;
      note($sformatf("links powered up in frame %0d", links_on_frame));
    end
    for (int n = 0; n < 4; n++)
      poll(32'h200 + 32'h40 * n, 32'h3, 32'h3, 400, $sformatf("link %0d alignment", n));
    if (lock_idle_us >= 0) idle_after_lock();
    warm_flags_checked = (warm_bad_share > 0 || warm_bad_link >= 0) && lock_idle_us >= 0;

    // slot phase from the arrival stamps, then the latency at that phase
    warm_up(warm_events_first, WARM_FIRST_NUMBER);
    if (lock_idle_us >= 0)
      note($sformatf("first warm-up packet ends %0.2f us after the links were seen aligned",
                     real'(trailer_period(warm_first_frame) - links_aligned_period) * MACHINE_PS / 1.0e6));
    set_slot_phase();
    warm_flags_checked = warm_bad_share > 0 || warm_bad_link >= 0;
    warm_up(4, 32'h4000_0100);
    if (warm_seen == 0 || latency_warm < 0) fail("no acquired record in the warm-up");
    note($sformatf("warm-up: L = %0d, start pattern %0d periods before the last bit",
                   latency_warm, warm_start_offset));

    if (playback_mode != "") begin
      playback_run();
      return;
    end
    if (spy_link >= 0 || spy_choose) begin
      spy_run();
      return;
    end
    if (mismatch_expected[0] >= 0) read_mismatch(mismatch_before);
    send_vectors();

    // after a reset, a slot phase change or a held pair the whole set is
    // sent again from a clean start
    if (reset_domain != "" || phase_cut >= 0 || hold_event >= 0 || flip_count > 0) begin
      fork
        if (reset_domain != "") reset_in_traffic();
        else if (phase_cut >= 0) phase_write_in_traffic();
        else if (hold_event >= 0) pair_hold_in_traffic();
        else phase_flips_in_traffic();
        wait_period(trailer_period(vector_first_frame + events - 1) + 150);
      join
      if (phase_cut >= 0) check_errors_clear();
      if (hold_event >= 0) check_hold_rejoin();
      check_missing();
      note($sformatf("%0d records after the disturbance not compared; the set is sent again", disturbed_records));
      for (int i = 0; i < events; i++) seen[i] = 0;
      disturbed_first = MAX_EVENTS;
      send_vectors();
    end
    wait_period(trailer_period(vector_first_frame + events - 1) + 150);
    if (mismatch_expected[0] >= 0) begin
      read_mismatch(mismatch_after);
      for (int n = 0; n < 4; n++)
        if (mismatch_after[n] - mismatch_before[n] != 32'(mismatch_expected[n]))
          fail($sformatf("link %0d: MISMATCH counted %0d events of the set, expected %0d", n,
                         mismatch_after[n] - mismatch_before[n], mismatch_expected[n]));
        else note($sformatf("link %0d: MISMATCH counted %0d events of the set", n, mismatch_after[n] - mismatch_before[n]));
    end
    if (host_checks) host_protocol();
  endtask

  // Playback of the set, and after a core reset once more from the kept
  // memories without a reload.
  task automatic playback_run();
    playback_vectors(1);
    if (playback_core_reset >= 0) begin
      wait_period(trailer_period(vector_first_frame + events - 1) + 150);
      restore_after_reset();
      check_missing();
      note($sformatf("%0d records after the core reset not compared, playback again without a reload",
                     disturbed_records));
      for (int i = 0; i < events; i++) seen[i] = 0;
      disturbed_first = MAX_EVENTS;
      playback_core_reset = -1;
      playback_mode = "once";
      playback_vectors(0);
    end
    wait_period(trailer_period(vector_first_frame + events - 1) + 150);
    if (spy_link >= 0) check_spy(PLAYED, "after playback");
    if (played_checked == 0) fail("no played event compared");
    else note($sformatf("%0d played events compared, L and output grid as live", played_checked));
  endtask

  // Clean start: acquisition and prescales cleared, then the vectors. Idle
  // slots fire algorithms too, so START is timed like a dead-time change,
  // between the output frames of the slot before the first event and of the
  // first event.
  task automatic send_vectors();
    int start;
    reg_write(32'h002, 32'hC);
    start = current_frame() + 4;
    u_ttc.send(longint'(start - 2) * 36 + 10, EC0);
    u_ttc.send(start_pattern_period(start) - 28 - 8, START);
    vector_first_frame = start;
    vector_events = events;
    schedule_dead_time();
    swap_mid_run();
  endtask

  initial begin
    string text;
    crc_self_test();
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("slot_margin=%d", slot_margin));
    void'($value$plusargs("slot_phase=%d", slot_phase_forced));
    void'($value$plusargs("l_shift_event=%d", l_shift_event));
    void'($value$plusargs("reset_domain=%s", reset_domain));
    void'($value$plusargs("reset_event=%d", reset_event));
    void'($value$plusargs("phase_cut=%d", phase_cut));
    void'($value$plusargs("phase_step=%d", phase_step));
    void'($value$plusargs("latency=%d", latency_expected));
    void'($value$plusargs("phase_flips=%d", flip_count));
    void'($value$plusargs("phase_flip_step=%d", flip_step));
    if ($value$plusargs("pair_hold=%s", text)) parse_pair_hold(text);
    if ($value$plusargs("eye_edge=%s", text)) begin
      parse_eye_edge(text);
      if (eye_move_ps == 0.0) fail("+eye_edge needs a +pair_hold with a move");
    end
    if ($value$plusargs("lock_idle_us=%d", lock_idle_us)) begin
      if (lock_idle_us >= 1 && lock_idle_us <= 100) links_on_frame = 1 << 30;
      else begin
        fail($sformatf("+lock_idle_us=%0d: expected 1 to 100", lock_idle_us));
        lock_idle_us = -1;
      end
    end
    void'($value$plusargs("warm_events=%d", warm_events_first));
    if (warm_events_first < 1 || warm_events_first > 64) fail($sformatf("+warm_events=%0d: expected 1 to 64", warm_events_first));
    if ($value$plusargs("warm_bad_crc=%s", text)) begin
      void'($value$plusargs("seed=%d", warm_bad_seed));
      if ($sscanf(text, "%d,%d", warm_bad_share, warm_bad_link) != 2
          || $sformatf("%0d,%0d", warm_bad_share, warm_bad_link) != text
          || warm_bad_share < 0 || warm_bad_share > 100 || warm_bad_link < -1 || warm_bad_link > 3)
        fail({"+warm_bad_crc=", text, ": expected a percentage 0-100 and a link 0-3 (-1 for none)"});
    end
    if ($value$plusargs("hold_again=%s", text)) parse_hold_again(text);
`ifdef TB_RTL
    align_trace = $test$plusargs("align_trace");
`endif
    if ($value$plusargs("clock_stops=%s", text))
      if ($sscanf(text, "%d,%d", stop_first, stop_count) != 2)
        fail({"+clock_stops=", text, ": expected first,count"});
    if ($value$plusargs("mismatch=%s", text))
      if ($sscanf(text, "%d,%d,%d,%d", mismatch_expected[0], mismatch_expected[1], mismatch_expected[2],
                  mismatch_expected[3]) != 4)
        fail({"+mismatch=", text, ": expected four counts, links 0 to 3"});
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("playback=%s", playback_mode));
    void'($value$plusargs("playback_stop=%d", playback_stop));
    void'($value$plusargs("playback_compare=%d", playback_compare));
    void'($value$plusargs("playback_reload=%d", playback_reload));
    void'($value$plusargs("playback_link_reset=%d", playback_link_reset));
    void'($value$plusargs("playback_clock_loss=%d", playback_clock_loss));
    void'($value$plusargs("playback_clock_off=%d", playback_clock_off));
    void'($value$plusargs("playback_core_reset=%d", playback_core_reset));
    void'($value$plusargs("spy=%d", spy_link));
    spy_choose = $test$plusargs("spy=auto");
    if (spy_choose) spy_link = -1;
    void'($value$plusargs("plant=%s", plant));
    bulk_force = $test$plusargs("bulk=force");
    menu_force = $test$plusargs("menu=force");
    if (!(playback_mode inside {"", "once", "continuous"})) fail({"unknown playback mode ", playback_mode});
    if (!$value$plusargs("vectors=%s", vector_dir)) fail("no +vectors=DIR");
    read_case(vector_dir);
    read_records(vector_dir);
    if (hold_event >= events) begin
      fail($sformatf("+pair_hold: event %0d outside the set of %0d", hold_event, events));
      hold_event = -1;
      hold_link = -1;
    end
    if (playback_compare >= 0)
      for (int i = playback_compare; i < events; i++) has_expected[i] = 0;
    setup_arrivals();
    host_force = $test$plusargs("host=force");
`ifdef TB_LOOPBACK
    host_force = 1;
`endif
    host_checks = $test$plusargs("host_checks");
    void'($value$plusargs("board=%s", board_mode));
    board_plant = $test$plusargs("board_plant");
    void'($value$plusargs("host_plant=%s", host_plant));
    if (host_force) force dut.u_host.bus_req = '0;
    note($sformatf("register bus %s", host_force ? "forced in the core domain" : "over Ethernet"));

    #(T0_PS);
    run();
    finish();
  end

  // watchdog
  initial begin
    #1;
    timeout_us = 8000 + 4 * events;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(real'(timeout_us) * 1.0e6);
    fail($sformatf("time-out after %0d us", timeout_us));
    finish();
  end

  function automatic void check_missing();
    int missing = 0;
    for (int i = 0; i < events && i < disturbed_first; i++)
      if (has_expected[i] && seen[i] == 0) begin
        if (missing < 10) fail($sformatf("event %0d: no record", first_event + i));
        missing++;
      end
    if (missing > 10) fail($sformatf("%0d events without a record in all", missing));
  endfunction

  function automatic void finish();
    if (board_mode == "" && stop_count == 0) check_missing();
    check_rejoin();
    check_rejoin_bounds();
    if (warm_flags_checked && warm_flag_records == 0) fail("no warm-up record to check the link flags on");
    else if (warm_flags_checked)
      note($sformatf("%0d warm-up records checked, links 0 to 3 late in %0d %0d %0d %0d, good flag wrong in %0d %0d %0d %0d",
                     warm_flag_records, warm_late[0], warm_late[1], warm_late[2], warm_late[3],
                     warm_wrong[0], warm_wrong[1], warm_wrong[2], warm_wrong[3]));
    if (latency_expected >= 0 && latency_run != latency_expected)
      fail($sformatf("L = %0d, expected %0d", latency_run, latency_expected));
    if (!host_force)
      $display("RESULT host: %0d requests, %0d resends, %0d stale replies, %0d accesses",
               u_eth_host.requests, u_eth_host.resends, u_eth_host.stale_replies, bus_accesses);
    $display("RESULT case %s: %0d records, %0d compared, %0d mismatches, %0d CRC errors, %0d cut frames, %0d other",
             case_name, u_out.received, compared, mismatches, u_out.crc_errors, u_out.frame_errors, other_records);
    if (upgrade) $display("RESULT menu of the field upgrade");
    $display("RESULT latency L = %0d (min %0d, max %0d), slot phase P = %0d, arrivals %0d %0d %0d %0d",
             latency_run, latency_min, latency_max, slot_phase,
             arrival_period[0] % 36, arrival_period[1] % 36, arrival_period[2] % 36,
             arrival_period[3] % 36);
    $display("RESULT %s %s (%0d failures)", failures == 0 ? "PASS" : "FAIL", case_name, failures);
    if (failures != 0) $fatal(1, "case %s failed", case_name);
    $finish;
  endfunction

endmodule
