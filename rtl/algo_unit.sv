// Algorithm unit: evaluates the 288 algorithms of each event on the output
// frame grid and hands the record bytes to out_link, header first.
// The frame starts at the output marker from the machine domain. In frame
// cycle 0 the core's event result is captured, group g of eight algorithms
// enters the lanes in cycle g, is accepted in cycle 5 + g and is registered
// here for its record byte in cycle 6 + g. A flush engine fetches the rate
// pre-counts one algorithm at a time into 32-bit counters, in one block RAM
// per lane that is divided into three sections: counting, draining and
// readout. The prescale accumulators use the same blocks while the groups
// pass, and the counter updates wait for the rest of the frame.
module algo_unit
  import gt_pkg::*;
(
  input  logic                out_clk,
  input  logic                out_rst,

  // machine domain, sampled directly on the related output clock
  input  logic                out_frame,
  input  logic                out_dead,
  input  logic                out_start,
  input  logic                out_ls_end,

  // core domain, stable when it is read
  input  event_result_t       result,
  input  logic                result_tg,

  // record bytes
  output logic                rec_begin,
  output logic                rec_valid,
  output logic                rec_last,
  output logic [7:0]          rec_byte,
  output logic                rec_fresh,
  output logic                rec_bank,

  // register port
  input  logic                core_clk,
  input  logic                core_rst,
  input  reg_req_t            reg_req,
  output reg_rsp_t            reg_rsp,
  input  logic [1:0]          bank_writable
);

  localparam int LANES        = 8;
  localparam int GROUPS       = NUM_ALGOS / LANES;
  localparam int KINDS        = 4;
  localparam int DATA_BYTES   = 46;

  // frame grid
  logic       frame_sample, marker;
  logic       dead_sample, start_sample, section_sample;
  logic [6:0] cycle;
  logic       running;

  // The marker is the rising edge of out_frame, registered. An edge seen
  // during reset is never taken, so a reset released in the middle of a
  // marker does not start a frame.
  (* keep *) always_ff @(posedge out_clk)
    marker <= !out_rst && out_frame && !frame_sample;

  always_ff @(posedge out_clk) begin
    frame_sample   <= out_frame;
    dead_sample    <= out_dead;
    start_sample   <= out_start;
    section_sample <= out_ls_end;  // not read; kept so that synthesis writes the routed netlist
  end

  // The frame counter and the record bytes take a copy of the marker of
  // their own, placed beside them: the marker drives the grid and the capture.
  // Both registers carry keep, because opt_merge folds a register without it
  // into its kept twin.
  logic record_marker;

  (* keep *) always_ff @(posedge out_clk)
    record_marker <= !out_rst && out_frame && !frame_sample;

  // A section end is the marker with out_ls_end, and the flush control takes
  // it from a register of its own, so that none of its logic waits for the
  // marker itself.
  logic section_marker;

  always_ff @(posedge out_clk)
    section_marker <= !out_rst && out_frame && !frame_sample && out_ls_end;

  // The marker comes from across the die, so it enters the counter and the
  // byte selects below only at their last LUT. The keep holds ABC to that.
  (* keep *) logic [6:0] cycle_step;

  assign cycle_step = cycle == 7'(OUT_FRAME_CYCLES - 1) ? '0 : cycle != '0 ? cycle + 7'd1 : cycle;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      cycle   <= '0;
      running <= 1'b0;
    end else if (record_marker) begin
      cycle   <= 7'd1;
      running <= 1'b1;
    end else begin
      cycle <= cycle_step;
    end
  end

  // event result capture in frame cycle 0
  logic [1:0]    tg_sync;
  logic          tg_seen;
  event_result_t event_q;
  logic          fresh_q;
  logic          dead_q;
  logic          after_reset;
  logic          fresh_pending;

  always_ff @(posedge out_clk) tg_sync <= {tg_sync[0], result_tg};

  // a new event waiting, formed a cycle ahead for the header
  wire tg_seen_next = out_rst || marker ? tg_sync[1] : tg_seen;

  always_ff @(posedge out_clk) fresh_pending <= tg_sync[0] != tg_seen_next;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      tg_seen     <= tg_sync[1];
      event_q     <= '0;
      fresh_q     <= 1'b0;
      dead_q      <= 1'b0;
      after_reset <= 1'b1;
    end else if (marker) begin
      event_q     <= result;
      fresh_q     <= fresh_pending;
      tg_seen     <= tg_sync[1];
      dead_q      <= dead_sample;
      after_reset <= 1'b0;
    end
  end

  assign rec_fresh = fresh_q;
  assign rec_bank  = event_q.bank;

  // evaluation grid, with the stage flags of the lanes kept alongside
  logic       eval_running;
  logic [5:0] eval_count;
  logic [5:0] stage_valid;
  logic [5:0][5:0] stage_group;

  wire       eval_valid = marker || eval_running;
  wire [5:0] eval_group = marker ? '0 : eval_count;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      eval_running <= 1'b0;
      eval_count   <= '0;
    end else if (marker) begin
      eval_running <= 1'b1;
      eval_count   <= 6'd1;
    end else if (eval_running) begin
      eval_running <= eval_count != 6'(GROUPS - 1);
      eval_count   <= eval_count + 6'd1;
    end
  end

  always_ff @(posedge out_clk) begin
    stage_valid <= {stage_valid[4:0], eval_valid};
    stage_group <= {stage_group[4:0], eval_group};
  end

  wire       stage_f = stage_valid[5];
  wire [5:0] group_f = stage_group[5];

  // evaluation copies, one for each half of the lanes
  // The lanes span 75 columns, so each half counts the groups itself from
  // out_frame and keeps its own copies of the event bits that its lanes read.
  // Every copy is loaded in the same cycle as the unit's register that it
  // follows. The counting registers of both halves carry keep, because
  // opt_merge would fold them into one.
  localparam int HALVES     = 2;
  localparam int HALF_LANES = LANES / HALVES;

  logic [HALVES-1:0]               half_valid, half_bank, half_dead, half_clear;
  logic [HALVES-1:0][5:0]          half_group;
  logic [HALVES-1:0][NUM_COND-1:0] half_cond;

  wire frame_edge = out_frame && !frame_sample;

  for (genvar h = 0; h < HALVES; h++) begin : half
    logic                marker_copy, valid, bank, dead, clear;
    logic [5:0]          group;
    logic [NUM_COND-1:0] cond;

    (* keep *) always_ff @(posedge out_clk)
      marker_copy <= !out_rst && frame_edge;

    (* keep *) always_ff @(posedge out_clk) begin
      valid <= !out_rst && (frame_edge || (valid && group != 6'(GROUPS - 1)));
      if (out_rst || frame_edge)
        group <= '0;
      else if (valid)
        group <= group + 6'd1;
    end

    always_ff @(posedge out_clk) begin
      if (out_rst) begin
        bank  <= 1'b0;
        dead  <= 1'b0;
        clear <= 1'b0;
        cond  <= '0;
      end else if (marker_copy) begin
        bank  <= result.bank;
        dead  <= dead_sample;
        clear <= start_sample || after_reset;
        cond  <= result.cond;
      end
    end

    // Group 0 enters with the marker, before the event result is captured,
    // so its word address takes the bank straight from the result.
    assign half_valid[h] = valid;
    assign half_group[h] = group;
    assign half_bank[h]  = marker_copy ? result.bank : bank;
    assign half_dead[h]  = dead;
    assign half_clear[h] = clear;
    assign half_cond[h]  = cond;
  end

  // lanes
  logic [LANES-1:0]       accepted, preview_accepted, pre_overflow;
  logic [LANES-1:0][7:0]  lane_types;
  logic [LANES-1:0][11:0] flush_value;
  logic [LANES-1:0][49:0] accumulator_read, accumulator_write;
  logic [LANES-1:0][11:0] pre_read, pre_write;
  logic [1:0]             pre_bypass, pre_bypass_update;

  logic        word_we;
  logic [6:0]  word_addr;
  logic [98:0] word_data;
  logic [10:0] word_bytes;
  logic [2:0]  word_lane;

  logic        live_set;
  logic        count_valid;
  logic        fetch;
  logic [5:0]  fetch_entry;
  logic        fetch_set;

  for (genvar l = 0; l < LANES; l++) begin : lane
    algo_lane datapath (
      .out_clk,
      .word_we            (word_we && word_lane == 3'(l)),
      .word_addr, .word_data, .word_bytes,
      .eval_valid         (half_valid[l / HALF_LANES]),
      .eval_group         (half_group[l / HALF_LANES]),
      .eval_bank          (half_bank[l / HALF_LANES]),
      .cond               (half_cond[l / HALF_LANES]),
      .fresh              (fresh_q),
      .clear_accumulators (half_clear[l / HALF_LANES]),
      .dead               (half_dead[l / HALF_LANES]),
      .accumulator_read   (accumulator_read[l]),
      .accumulator_write  (accumulator_write[l]),
      .accepted           (accepted[l]),
      .preview_accepted   (preview_accepted[l]),
      .trigger_types      (lane_types[l]),
      .pre_read           (pre_read[l]),
      .pre_bypass,
      .pre_bypass_update,
      .pre_write          (pre_write[l]),
      .count_old_valid    (count_valid),
      .flush_read         (fetch),
      .flush_value        (flush_value[l]),
      .pre_overflow       (pre_overflow[l])
    );
  end

  // prescale accumulators, low 36 bits in the lane's counter block and the
  // rest of the row of all lanes here
  // A row is read in stage B and written in stage F. Markers come at least
  // two machine periods (six output cycles) apart, so the write of one frame
  // always lands before the read of the next and no bypass is needed.
  localparam int HIGH_BITS = 50 - 36;

  logic [LANES*HIGH_BITS-1:0] high_write;
  logic [4*36-1:0]            high_read;

  always_comb
    for (int l = 0; l < LANES; l++)
      high_write[HIGH_BITS*l +: HIGH_BITS] = accumulator_write[l][49:36];

  for (genvar b = 0; b < 4; b++) begin : accumulators
    block_ram high_block (
      .clk           (out_clk),
      .write         (stage_f),
      .write_bytes   (4'hF),
      .write_address ({3'd0, group_f}),
      .write_data    (36'({{(4*36 - LANES*HIGH_BITS){1'b0}}, high_write} >> (36 * b))),
      .read_address  ({3'd0, stage_group[0]}),
      .read_data     (high_read[36*b +: 36])
    );
  end

  // record copies of the lane results
  // The accepts are taken from the lanes in stage E and kept here, so the
  // record byte and the summary work only on registers of the unit.
  logic [7:0] record_accepts, record_previews;
  logic [LANES-1:0][7:0] record_types;

  always_ff @(posedge out_clk) begin
    for (int l = 0; l < LANES; l++) begin
      record_accepts[7 - l]  <= accepted[l];
      record_previews[7 - l] <= preview_accepted[l];
      record_types[l]        <= lane_types[l];
    end
  end

  // record summary
  logic       final_or, preview_or;
  logic [7:0] types, group_types;

  always_comb begin
    group_types = '0;
    for (int l = 0; l < LANES; l++)
      group_types |= record_types[l];
  end

  always_ff @(posedge out_clk) begin
    if (marker) begin
      final_or   <= 1'b0;
      preview_or <= 1'b0;
      types      <= '0;
    end else if (stage_f) begin
      final_or   <= final_or || |record_accepts;
      preview_or <= preview_or || |record_previews;
      types      <= types | group_types;
    end
  end

  // record bytes, data byte d presented in frame cycle d + 1
  // The source of each byte is chosen a cycle ahead. The header and the last
  // trailer bytes are loaded into shift registers, and the first trailer byte
  // is taken straight from the summary, whose final-ORs take group 35 only in
  // cycle 41.
  wire [3:0]  good = fresh_q ? event_q.link_good : '0;
  wire [3:0]  late = fresh_q ? event_q.link_late : '0;
  wire        mask_error = fresh_q && event_q.mask_error;
  wire        acquired = fresh_q && event_q.acquired;

  logic        select_data, select_algo, select_summary, select_last;
  logic [39:0] header;
  logic [15:0] trailer;

  // The counter moves on by one in every frame cycle from 1 to 106, so the
  // next cycle's byte follows from this cycle's number, and a marker starts
  // cycle 1 in any case.
  (* keep *) logic data_window, algo_window, summary_cycle, last_cycle;

  assign data_window   = cycle != '0 && cycle < 7'(DATA_BYTES - 1);
  assign algo_window   = cycle >= 7'd5 && cycle < 7'd41;
  assign summary_cycle = cycle == 7'd41;
  assign last_cycle    = cycle == 7'(DATA_BYTES - 2);

  always_ff @(posedge out_clk) begin
    select_data    <= !out_rst && (record_marker || data_window);
    select_algo    <= !out_rst && !record_marker && algo_window;
    select_summary <= !out_rst && !record_marker && summary_cycle;
    select_last    <= !out_rst && !record_marker && last_cycle;
  end

  // The header is taken with the marker straight from the result, as the
  // event register is. Both shift registers run empty after their bytes.
  always_ff @(posedge out_clk) begin
    if (record_marker)
      header <= {fresh_pending ? result.event_number : '0, 7'd0, result.bank};
    else
      header <= {header[31:0], 8'd0};
    if (record_marker)
      trailer <= '0;
    else if (select_summary)
      trailer <= {types[1:0], good, late, dead_q, mask_error, acquired, 3'd0};
    else
      trailer <= {trailer[7:0], 8'd0};
  end

  always_ff @(posedge out_clk) begin
    rec_valid <= !out_rst && (record_marker || select_data);
    rec_last  <= !out_rst && !record_marker && select_last;
    if (out_rst)
      rec_byte <= '0;
    else if (record_marker)
      rec_byte <= 8'hA5;
    else if (select_algo)
      rec_byte <= record_accepts;
    else if (select_summary)
      rec_byte <= {final_or, preview_or, types[7:2]};
    else
      rec_byte <= header[39:32] | trailer[15:8];
  end

  assign rec_begin = record_marker;

  // counter sections
  // Section s of a lane's counter block holds 144 counters at 144 s, entry e
  // kind k at 4 e + k. The host reads the readout section while the counting
  // section is being filled, and the draining section takes the pre-counts
  // left over from the section that just ended.
  logic [1:0]  count_section, drain_section, readout_section;
  logic        draining;
  logic        round_done;
  logic [5:0]  drain_mark;
  logic        drain_all;
  logic [1:0]  set_clean;
  logic        window_whole;
  logic        readout_valid;
  logic [31:0] sections_done;
  logic        overflow_seen;

  function automatic logic [1:0] next_section(logic [1:0] section);
    return section == 2'd2 ? 2'd0 : section + 2'd1;
  endfunction

  // counter row of an entry, the kind goes in the two low address bits
  function automatic logic [6:0] counter_row(logic [1:0] section, logic [5:0] entry);
    return {section, 5'd0} + {3'd0, section, 2'd0} + {1'b0, entry};
  endfunction

  // A pre-counter set holds stale counts after a reset until one whole
  // stage F window has rewritten every entry, so its old values are ignored
  // until then.
  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      set_clean    <= '0;
      window_whole <= 1'b0;
    end else if (stage_f) begin
      if (group_f == '0)
        window_whole <= 1'b1;
      if (group_f == 6'(GROUPS - 1) && window_whole)
        set_clean[live_set] <= 1'b1;
    end
    count_valid <= set_clean[live_set];
  end

  // flush pipeline: fetch into the lane registers, move to the buffer, four updates
  logic [1:0]  fetch_section;
  logic        held, held_valid, held_first;
  logic [6:0]  held_row;
  logic [LANES-1:0][11:0] flush_buffer;
  logic [2:0]  kinds_left;
  logic [6:0]  buffer_row;
  logic        buffer_first;
  logic        host_read_issue;
  logic        move;

  // The counter blocks hold the accumulators too. Their read port belongs to
  // stage B, and their write port to stage F, so no update is issued while
  // stage B or R is valid, four cycles before its write.
  wire issue       = kinds_left != '0 && !host_read_issue && !stage_valid[0] && !stage_valid[1];
  wire buffer_free = kinds_left == '0 || (kinds_left == 3'd1 && issue);
  wire last_entry  = fetch_entry == 6'(GROUPS - 1);
  logic [5:0] following_entry;
  wire drain_done  = draining && round_done && !held && kinds_left == '0;

  // The fetch is decided a cycle ahead so that it comes straight from a
  // register. The flush shares the pre-counter ports with stages E and F, so
  // no fetch is made while either is valid. The pre-counter block takes the
  // fetch address ahead of the fetch, so no fetch follows a section end,
  // which moves it.
  always_ff @(posedge out_clk)
    fetch <= !out_rst && !stage_valid[3] && !stage_valid[4] && !fetch
             && (!held || buffer_free) && !(draining && round_done)
             && !section_marker;

  // counter block pipeline, one update per cycle
  // The block registers its own output. The first round's zero is applied a
  // cycle later and the sum is registered before it is written, to keep the
  // carry chain off the block's data pins.
  logic [1:0] issue_kind;
  logic [8:0] read_address;
  logic       update_1, update_2, update_3, update_4;
  logic       first_1, first_2;
  logic [8:0] address_1, address_2, address_3, address_4;
  logic [LANES-1:0][2:0] pre_1, pre_2, pre_3;
  logic [LANES-1:0][35:0] counter_read;
  logic [LANES-1:0][31:0] counter_3, counter_4;
  logic       host_1, host_2, host_3, host_4;
  logic [8:0] host_address;
  logic       host_valid;
  logic [2:0] host_lane;
  logic [31:0] host_data;

  assign issue_kind   = 2'(KINDS) - kinds_left[1:0];
  assign read_address = host_read_issue ? host_address : {buffer_row, issue_kind};

  // The accumulators of group g sit in row 448 + g, above the counter sections.
  localparam logic [2:0] ACCUMULATOR_ROWS = 3'b111;

  wire [8:0] block_read_address = stage_valid[0] ? {ACCUMULATOR_ROWS, stage_group[0]} : read_address;

  for (genvar l = 0; l < LANES; l++) begin : counters
    logic [8:0]  write_address;
    logic [35:0] write_data;

    assign write_address = stage_f ? {ACCUMULATOR_ROWS, group_f} : address_4;
    assign write_data    = stage_f ? accumulator_write[l][35:0] : {4'd0, counter_4[l]};

    block_ram counter_block (
      .clk           (out_clk),
      .write         (stage_f || update_4),
      .write_bytes   (4'hF),
      .write_address,
      .write_data,
      .read_address  (block_read_address),
      .read_data     (counter_read[l])
    );

    assign accumulator_read[l] = {high_read[HIGH_BITS*l +: HIGH_BITS], counter_read[l]};

    always_ff @(posedge out_clk) begin
      pre_1[l]     <= flush_buffer[l][3 * issue_kind +: 3];
      pre_2[l]     <= pre_1[l];
      pre_3[l]     <= pre_2[l];
      counter_3[l] <= first_2 ? 32'd0 : counter_read[l][31:0];
      counter_4[l] <= counter_3[l] + 32'(pre_3[l]);
    end
  end

  always_ff @(posedge out_clk) begin
    update_1  <= issue && !out_rst;
    update_2  <= update_1 && !out_rst;
    update_3  <= update_2 && !out_rst;
    update_4  <= update_3 && !out_rst;
    first_1   <= issue && buffer_first;
    first_2   <= first_1;
    address_1 <= read_address;
    address_2 <= address_1;
    address_3 <= address_2;
    address_4 <= address_3;
    host_1    <= host_read_issue && !out_rst;
    host_2    <= host_1 && !out_rst;
    host_3    <= host_2 && !out_rst;
    host_4    <= host_3 && !out_rst;
    host_data <= host_valid ? counter_3[host_lane] : '0;
  end

  // drain and section ends
  wire drain_end   = drain_done && !update_1 && !update_2 && !update_3 && !update_4;
  wire section_end = section_marker && !draining;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      count_section   <= 2'd0;
      drain_section   <= 2'd0;
      readout_section <= 2'd2;
      draining        <= 1'b0;
      round_done      <= 1'b0;
      drain_mark      <= '0;
      drain_all       <= 1'b0;
      fetch_section   <= 2'd0;
      held            <= 1'b0;
      kinds_left      <= '0;
      readout_valid   <= 1'b0;
      sections_done   <= '0;
      overflow_seen   <= 1'b0;
    end else begin
      if (|pre_overflow)
        overflow_seen <= 1'b1;

      // counter updates, and the next entry into the buffer
      if (issue)
        kinds_left <= kinds_left - 3'd1;
      if (move) begin
        for (int l = 0; l < LANES; l++)
          flush_buffer[l] <= held_valid ? flush_value[l] : '0;
        kinds_left   <= 3'(KINDS);
        buffer_row   <= held_row;
        buffer_first <= held_first;
        held         <= 1'b0;
      end

      // Fetch an entry into the lane registers, which clear it. The first
      // round of a section writes its counters instead of adding to them,
      // and the drain knows how far that round had come.
      if (fetch) begin
        held        <= 1'b1;
        held_valid  <= set_clean[fetch_set];
        held_first  <= draining ? !drain_all && fetch_entry >= drain_mark : !round_done;
        held_row    <= counter_row(fetch_section, fetch_entry);
        if (last_entry)
          round_done <= 1'b1;
      end

      // the readout moves once the drained section is complete in the block
      if (drain_end) begin
        draining        <= 1'b0;
        round_done      <= 1'b0;
        readout_section <= drain_section;
        readout_valid   <= 1'b1;
        sections_done   <= sections_done + 32'd1;
        fetch_section   <= count_section;
      end

      // luminosity section end, taken with the frame marker
      if (section_end) begin
        count_section <= next_section(count_section);
        draining      <= 1'b1;
        drain_section <= count_section;
        drain_mark    <= fetch ? following_entry : fetch_entry;
        drain_all     <= round_done || (fetch && last_entry);
        round_done    <= 1'b0;
        fetch_section <= count_section;
      end
    end
  end

  // register port, far side
  // Algorithm words go straight to the lane blocks. A counter read takes the
  // counter block's read port for one cycle and answers five cycles later.
  logic        far_req, far_we, far_done, far_err;
  logic [19:0] far_addr;
  logic [31:0] far_wdata, far_rdata;
  logic [31:0] records_sent, empty_records;

  wire host_word   = far_addr[19:12] == 8'h04;
  wire host_count  = far_addr[19:12] == 8'h05;

  // algorithm word writes are registered on their way to the lanes
  // A prescale is stored as its set bit and margin (gt_pkg), formed here once
  // for all lanes. The words are write-only, so the host never sees the change.
  always_ff @(posedge out_clk) begin
    word_we    <= !out_rst && far_req && far_we && host_word;
    word_lane  <= far_addr[4:2];
    word_addr  <= {far_addr[11], far_addr[10:5]};
    word_data  <= '0;
    word_bytes <= '0;
    case (far_addr[1:0])
      2'd0: begin word_data[26:0]  <= far_wdata[26:0];                  word_bytes <= 11'b000_0000_0111; end
      2'd1: begin word_data[44:27] <= {1'b0, far_wdata[23:16], far_wdata[8:0]}; word_bytes <= 11'b000_0001_1000; end
      2'd2: begin word_data[71:45] <= {1'b0, prescale_word(far_wdata[23:0])}; word_bytes <= 11'b000_1110_0000; end
      default: begin word_data[98:72] <= {1'b0, prescale_word(far_wdata[23:0])}; word_bytes <= 11'b111_0000_0000; end
    endcase
  end

  // The move into the buffer loads 96 flip-flops, so it is also decided a
  // cycle ahead, from the next values of the state it depends on. A counter
  // read waits while stage B holds the counter block's read port.
  logic host_waiting;

  wire       read_next  = !out_rst && far_req && !far_we && host_count;
  wire       host_next  = !out_rst && (read_next || host_waiting) && !eval_valid;
  wire       held_next  = !out_rst && (fetch || (held && !move));
  wire [2:0] kinds_next = out_rst ? '0 : move ? 3'(KINDS) : issue ? kinds_left - 3'd1 : kinds_left;
  wire       issue_next = !host_next && !eval_valid && !stage_valid[0];

  always_ff @(posedge out_clk) begin
    host_waiting <= !out_rst && (read_next || host_waiting) && eval_valid;
    move <= held_next && (kinds_next == '0 || (kinds_next == 3'd1 && issue_next));
  end

  // drain end, registered a cycle ahead for the pre-counter address
  // The block address depends on it, so it is formed again from the next
  // values of the state it depends on, and its register can sit beside the
  // block. The section end needs no such copy, because it is formed from
  // section_marker and draining alone.
  logic next_draining, next_round_done;
  logic drain_end_early;

  assign next_draining   = !out_rst && (section_end || (draining && !drain_end));
  assign next_round_done = !out_rst && !section_end && !drain_end && (round_done || (fetch && last_entry));

  always_ff @(posedge out_clk)
    drain_end_early <= next_draining && next_round_done && !held_next && kinds_next == '0
                       && !issue && !update_1 && !update_2 && !update_3 && !out_rst;

  // fetch address and live set
  // They are formed here from their next values, because the pre-counter
  // block is addressed two cycles ahead of its use.
  logic [5:0] next_entry;
  logic       next_fetch_set, next_live_set;

  wire entry_clear = out_rst || drain_end_early || section_end;

  always_comb begin
    next_entry     = entry_clear ? '0 : fetch ? following_entry : fetch_entry;
    next_fetch_set = fetch_set;
    next_live_set  = live_set;
    if (drain_end_early || section_end)
      next_fetch_set = live_set;
    if (section_end)
      next_live_set = !live_set;
    if (out_rst) begin
      next_fetch_set = 1'b0;
      next_live_set  = 1'b0;
    end
  end

  // The entry after the fetch address is registered as well, to keep the
  // increment off the block address.
  always_ff @(posedge out_clk) begin
    fetch_entry     <= next_entry;
    following_entry <= next_entry == 6'(GROUPS - 1) ? '0 : next_entry + 6'd1;
    fetch_set       <= next_fetch_set;
    live_set        <= next_live_set;
  end

  // pre-counters of all lanes, entry {group, set}
  // The read port is shared between the flush and stage E, and the write port
  // between stage F and the flush, which clears the entry it takes. The flush
  // is kept out of every cycle where stage E or F is valid. An entry is
  // read two cycles before it is used, through the block's output register.
  // The two writes in between are not in the block output, so the lanes are
  // told when either of them hits the entry and take the written value
  // instead.
  logic [3*36-1:0] pre_block_read;
  logic [6:0] pre_read_address, pre_next_address;
  logic [6:0] pre_write_address, pre_written_address;
  logic       pre_written, pre_written_update;

  // the address that stage E or a fetch reads two cycles later
  assign pre_read_address = stage_valid[2] ? {stage_group[2], next_live_set}
                                           : {next_entry, next_fetch_set};

  always_ff @(posedge out_clk)
    pre_write_address <= stage_valid[4] ? {stage_group[4], live_set} : {fetch_entry, fetch_set};

  for (genvar b = 0; b < 3; b++) begin : pre_counters
    block_ram pre_block (
      .clk           (out_clk),
      .write         (stage_f || fetch),
      .write_bytes   (4'hF),
      .write_address ({2'd0, pre_write_address}),
      .write_data    (36'({12'd0, stage_f ? pre_write : '0} >> (36 * b))),
      .read_address  ({2'd0, pre_read_address}),
      .read_data     (pre_block_read[36*b +: 36])
    );
  end

  assign pre_read = pre_block_read[LANES*12-1:0];

  // writes that the block output does not show yet
  always_ff @(posedge out_clk) begin
    pre_next_address    <= pre_read_address;
    pre_written_address <= pre_write_address;
    pre_written         <= stage_f || fetch;
    pre_written_update  <= stage_f;
    pre_bypass[0]        <= (stage_f || fetch) && pre_write_address == pre_next_address;
    pre_bypass_update[0] <= stage_f;
    pre_bypass[1]        <= pre_written && pre_written_address == pre_next_address;
    pre_bypass_update[1] <= pre_written_update;
  end

  // the read address is formed when the request arrives
  always_ff @(posedge out_clk) begin
    host_read_issue <= host_next;
    if (far_req) begin
      host_address <= {counter_row(readout_section, far_addr[10:5]), far_addr[1:0]};
      host_valid   <= readout_valid;
      host_lane    <= far_addr[4:2];
    end
  end

  always_comb begin
    far_done  = 1'b0;
    far_err   = 1'b0;
    far_rdata = '0;
    if (far_req && (far_we || !host_count)) begin
      far_done = 1'b1;
      case (far_addr[1:0])
        2'd0: far_rdata = {28'd0, overflow_seen, draining, readout_valid, running};
        2'd1: far_rdata = records_sent;
        2'd2: far_rdata = empty_records;
        default: far_rdata = sections_done;
      endcase
    end else if (host_4) begin
      far_done  = 1'b1;
      far_rdata = host_data;
    end
  end

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      records_sent  <= '0;
      empty_records <= '0;
    end else if (marker) begin
      if (fresh_pending)
        records_sent <= records_sent + 32'd1;
      else
        empty_records <= empty_records + 32'd1;
    end
  end

  // register port, core side
  wire [9:0] core_algo  = reg_req.addr[11:2];
  wire       core_bank  = reg_req.addr[11];
  logic refuse;

  always_comb begin
    case (reg_req.addr[19:12])
      8'h04:   refuse = !reg_req.we || reg_req.addr[10:2] >= 9'(NUM_ALGOS)
                        || !bank_writable[core_bank];
      8'h05:   refuse = reg_req.we || core_algo >= 10'(NUM_ALGOS);
      8'h06:   refuse = reg_req.we || reg_req.addr[11:2] != '0;
      default: refuse = 1'b1;
    endcase
  end

  out_reg_bridge bridge (
    .core_clk, .core_rst, .reg_req, .refuse, .reg_rsp,
    .far_clk   (out_clk),
    .far_rst   (out_rst),
    .far_req, .far_we, .far_addr, .far_wdata,
    .far_done, .far_rdata, .far_err
  );

endmodule
