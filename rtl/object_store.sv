// Object store and slot control.
// Four event slots per collection hold converted objects; each link writes
// the slot after the one being read, and the current slot is broadcast in five
// passes of twelve cycles. The slot control tracks commit state, late links,
// the expected event number, removal masks per event tag and the menu bank.
// It takes each event's link verdicts in its own slot, sends the cut array a
// clean context at the end of that slot and the engines a reduction context
// in the following one.
module object_store
  import gt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  link_obj_t               obj [NUM_LINKS],
  input  link_evt_t               evt [NUM_LINKS],
  input  logic [NUM_LINKS-1:0]    link_healthy,

  input  logic                    slot_marker_tg,
  input  logic                    ec0_tg,
  input  logic                    sent_tg,
  input  logic                    sent_bank,

  input  logic [NUM_REMOVALS-1:0] removals_enabled [2],
  input  logic                    menu_refused,
  input  mask_wr_t                mask_wr [NUM_ENGINES],

  output bcast_ctl_t              bc_ctl,
  output object_t [7:0]           bc_obj,
  output red_ctx_t                red,
  output red_ctx_t                clean,
  output event_result_t           red_info,
  output logic [1:0]              bank_writable,

  input  reg_req_t                reg_req,
  output reg_rsp_t                reg_rsp
);

  localparam int SLOTS         = 4;
  localparam int READ_DELAY    = 2;
  localparam int RED_CYCLE     = RED_T + READ_DELAY - SLOT_CYCLES;
  localparam int VERDICT_CYCLE = VERDICT_T + READ_DELAY;
  localparam int CLEAN_CYCLE   = CLEAN_T + READ_DELAY;
  localparam int SWAP_HOLD     = 3;

  typedef logic [1:0] slot_t;

  // marker and command synchronizers
  // Edges are taken only once the chains hold the input, because the toggle
  // may sit at 1 when the core reset ends.
  logic [1:0] marker_sync;
  logic [2:0] ec0_sync, sent_sync;
  logic [2:0] bank_sync;
  logic [1:0] armed;
  logic       marker, ec0, record_sent;

  always_ff @(posedge clk) begin
    marker_sync <= {marker_sync[0], slot_marker_tg};
    ec0_sync    <= {ec0_sync[1:0], ec0_tg};
    sent_sync   <= {sent_sync[1:0], sent_tg};
    bank_sync   <= {bank_sync[1:0], sent_bank};
    if (rst)
      armed <= '0;
    else if (armed != 2'd3)
      armed <= armed + 1'b1;
  end

  // The marker is decoded a cycle ahead from the stages before and
  // registered, because it restarts the slot counter and selects the fill
  // slot of every link's header registers. The core clock is 7/4 of the
  // machine clock from the same reference, so the toggle is a timed path
  // into marker_sync[0], taken at the first core edge after the machine
  // edge, and its routed delay is checked against both of its bounds
  // (doc/clocks.rst). That is what lets the first stage feed the decode.
  logic marker_q;

  always_ff @(posedge clk)
    marker_q <= !rst && armed >= 2'd2 && (marker_sync[1] ^ marker_sync[0]);

  assign marker      = marker_q;
  assign ec0         = armed == 2'd3 && (ec0_sync[2] ^ ec0_sync[1]);
  assign record_sent = armed == 2'd3 && (sent_sync[2] ^ sent_sync[1]);

  // slot counter
  logic        running;
  logic [5:0]  cycle;
  logic        wrap, slot_start, slot_cut;
  logic [31:0] slot_count, marker_errors;

  // A marker, or the end of a slot, makes the next cycle cycle 0
  assign wrap       = marker || running && cycle == 6'(SLOT_CYCLES - 1);
  assign slot_start = running && cycle == 6'd0;
  assign slot_cut   = marker && running && cycle != 6'(SLOT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      cycle         <= 6'd0;
      slot_count    <= '0;
      marker_errors <= '0;
    end else begin
      if (marker)
        running <= 1'b1;
      if (slot_cut)
        marker_errors <= marker_errors + 1'b1;
      cycle <= wrap ? 6'd0 : running ? cycle + 1'b1 : 6'd0;
      if (slot_start)
        slot_count <= slot_count + 1'b1;
    end
  end

  // read slot, which is also the event tag of the event being read
  slot_t read_slot, prev_slot, fill_slot;

  always_ff @(posedge clk) begin
    if (rst)
      read_slot <= '0;
    else if (wrap)
      read_slot <= read_slot + 1'b1;
  end

  // A header from cycle EARLY_CYCLE on belongs to the event after the one
  // that the next slot reads. The latest link's headers come by cycle 15
  // and those of a link 17 periods earlier from cycle 46, which leaves 12
  // cycles or more on either side of the bound.
  localparam int EARLY_CYCLE = 34;

  assign prev_slot = read_slot - 1'b1;
  assign fill_slot = wrap || cycle >= 6'(EARLY_CYCLE) ? read_slot + 2'd2 : read_slot + 2'd1;

  // menu bank and swap
  // The swap completes three slot starts after it took effect, which is
  // after the record of the old bank's last event has left at the fixed
  // latency, and only once a record of the new bank has been seen leaving.
  logic       active_bank, swap_pending, swap_armed, new_bank_sent;
  logic [1:0] swap_wait;
  logic       swap_request;
  logic       slot_bank [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank   <= 1'b0;
      swap_pending  <= 1'b0;
      swap_armed    <= 1'b0;
      swap_wait     <= '0;
      new_bank_sent <= 1'b0;
    end else begin
      if (swap_request && !swap_pending) begin
        swap_pending  <= 1'b1;
        swap_armed    <= 1'b1;
        new_bank_sent <= 1'b0;
      end
      if (swap_pending && !swap_armed && record_sent && bank_sync[2] == active_bank)
        new_bank_sent <= 1'b1;
      if (slot_start) begin
        if (swap_armed) begin
          active_bank <= !active_bank;
          swap_armed  <= 1'b0;
          swap_wait   <= 2'(SWAP_HOLD);
        end else if (swap_pending && swap_wait != 2'd0) begin
          swap_wait <= swap_wait - 1'b1;
        end
      end
      if (swap_pending && !swap_armed && swap_wait == 2'd0 && new_bank_sent)
        swap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start)
      slot_bank[read_slot] <= swap_armed ? !active_bank : active_bank;
  end

  logic event_bank;
  assign event_bank = slot_start ? (swap_armed ? !active_bank : active_bank) : slot_bank[read_slot];

  assign bank_writable[0] = !swap_pending && active_bank;
  assign bank_writable[1] = !swap_pending && !active_bank;

  // broadcast address, registered read and output register
  logic [5:0] read_cycle;
  logic       read_active;
  logic [2:0] read_pass;
  logic [3:0] read_index;

  always_comb begin
    read_cycle  = cycle;
    read_active = running && read_cycle < 6'(NUM_PASSES * PASS_CYCLES);
    read_pass   = 3'(read_cycle / PASS_CYCLES);
    read_index  = 4'(read_cycle % PASS_CYCLES);
  end

  // the slot being read is the one the counter moved to at this slot start
  slot_t      current_slot;
  bcast_ctl_t ctl_stage;

  assign current_slot = read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_stage <= '0;
      bc_ctl    <= '0;
    end else begin
      ctl_stage.active <= read_active;
      ctl_stage.pass   <= read_pass;
      ctl_stage.index  <= read_index;
      ctl_stage.bank   <= event_bank;
      ctl_stage.tag    <= current_slot;
      bc_ctl           <= ctl_stage;
    end
  end

  // per-link writers
  typedef enum logic [1:0] {W_IDLE, W_ACTIVE, W_DISCARD} writer_state_t;

  writer_state_t       writer_state [NUM_LINKS];
  slot_t               writer_slot  [NUM_LINKS];
  logic [SLOTS-1:0]    complete     [NUM_LINKS];
  logic [SLOTS-1:0]    late         [NUM_LINKS];
  logic [SLOTS-1:0]    trailer      [NUM_LINKS];
  logic [SLOTS-1:0]    crc_ok       [NUM_LINKS];
  logic [SLOTS-1:0]    numbers_same [NUM_LINKS];
  logic [31:0]         hdr_event    [NUM_LINKS][SLOTS];

  logic                reduce, verdict;
  logic [NUM_LINKS-1:0] write_en;
  logic [5:0]          write_addr   [NUM_LINKS];

  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_writer
    always_comb begin
      write_en[n]   = obj[n].valid && writer_state[n] == W_ACTIVE && writer_slot[n] != read_slot;
      write_addr[n] = {writer_slot[n], obj[n].index};
    end

    always_ff @(posedge clk) begin
      if (rst || !link_healthy[n]) begin
        writer_state[n] <= W_IDLE;
        writer_slot[n]  <= '0;
      end else begin
        // the late part of a packet is dropped, never written into the slot under read
        if (slot_start && writer_state[n] == W_ACTIVE && writer_slot[n] == read_slot
            && !complete[n][read_slot])
          writer_state[n] <= W_DISCARD;

        // a trailer that has not come by its event's verdict is dropped
        if (verdict && writer_state[n] == W_ACTIVE && writer_slot[n] == read_slot)
          writer_state[n] <= W_IDLE;

        if (evt[n].hdr_valid) begin
          writer_state[n] <= W_ACTIVE;
          writer_slot[n]  <= fill_slot;
        end else if (evt[n].trl_valid) begin
          writer_state[n] <= W_IDLE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        complete[n]     <= '0;
        late[n]         <= '1;
        trailer[n]      <= '0;
        crc_ok[n]       <= '0;
        numbers_same[n] <= '0;
      end else begin
        // the slot that early headers fill from this slot on forgets the
        // event it held four slots ago
        if (slot_start) begin
          complete[n][read_slot + 2'd2] <= 1'b0;
          trailer[n][read_slot + 2'd2]  <= 1'b0;
          crc_ok[n][read_slot + 2'd2]   <= 1'b0;
        end
        if (evt[n].hdr_valid && link_healthy[n]) begin
          complete[n][fill_slot] <= 1'b0;
          trailer[n][fill_slot]  <= 1'b0;
          crc_ok[n][fill_slot]   <= 1'b0;
        end
        if (write_en[n] && obj[n].coll && obj[n].index == 4'd11)
          complete[n][writer_slot[n]] <= 1'b1;
        if (evt[n].trl_valid && writer_state[n] == W_ACTIVE && link_healthy[n]) begin
          trailer[n][writer_slot[n]]      <= 1'b1;
          crc_ok[n][writer_slot[n]]       <= evt[n].crc_ok;
          numbers_same[n][writer_slot[n]] <= evt[n].event_number == hdr_event[n][writer_slot[n]];
        end
        if (slot_start)
          late[n][read_slot] <= !complete[n][read_slot];
      end
    end

    always_ff @(posedge clk) begin
      if (evt[n].hdr_valid)
        hdr_event[n][fill_slot] <= evt[n].event_number;
    end
  end

  // object memories, one per collection
  for (genvar c = 0; c < NUM_COLL; c++) begin : g_memory
    localparam int LINK = c / 2;

    (* ram_style = "block" *) logic [63:0] memory [64];
    logic [63:0] read_data;
    logic [5:0]  read_addr;

    assign read_addr = {current_slot, read_index};

    always_ff @(posedge clk) begin
      if (write_en[LINK] && obj[LINK].coll == c[0])
        memory[write_addr[LINK]] <= obj[LINK].obj;
      read_data <= memory[read_addr];
    end

    always_ff @(posedge clk)
      bc_obj[c] <= read_data;
  end

  // reduction point in the following slot
  assign reduce = running && cycle == 6'(RED_CYCLE);

  // expected event number
  logic        acquired;
  logic [31:0] next_expected;
  logic [31:0] expected     [SLOTS];
  logic [SLOTS-1:0] expected_valid;
  logic [2:0]  mismatch_run;
  logic        clear_acquisition;

  // removal masks per event tag
  // The engines' mask writes are registered at the store's edge first,
  // because the engines are placed across the die from the contexts. The
  // last mask (op 4, at t = 83 on the engine's port) still reaches the flags
  // by t = 85, a cycle before the reduction context is built from them.
  mask_wr_t    mask_in    [NUM_ENGINES];
  logic [11:0] mask_bits  [SLOTS][NUM_REMOVALS];
  logic [2:0]  mask_coll  [SLOTS][NUM_REMOVALS];
  logic [NUM_REMOVALS-1:0] mask_valid [SLOTS];
  logic [SLOTS-1:0] mask_twice;

  always_ff @(posedge clk) begin
    mask_in <= mask_wr;
    if (rst)
      for (int e = 0; e < NUM_ENGINES; e++)
        mask_in[e].valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        mask_valid[s] <= '0;
        mask_twice[s] <= 1'b0;
      end
    end else begin
      if (slot_start) begin
        mask_valid[read_slot] <= '0;
        mask_twice[read_slot] <= 1'b0;
      end
      for (int e = 0; e < NUM_ENGINES; e++)
        if (mask_in[e].valid) begin
          if (mask_valid[mask_in[e].tag][mask_in[e].index])
            mask_twice[mask_in[e].tag] <= 1'b1;
          // two engines on one index in the same cycle count as two writes
          for (int f = 0; f < e; f++)
            if (mask_in[f].valid && mask_in[f].tag == mask_in[e].tag && mask_in[f].index == mask_in[e].index)
              mask_twice[mask_in[e].tag] <= 1'b1;
          mask_valid[mask_in[e].tag][mask_in[e].index] <= 1'b1;
          mask_bits[mask_in[e].tag][mask_in[e].index]  <= mask_in[e].mask;
          mask_coll[mask_in[e].tag][mask_in[e].index]  <= mask_in[e].coll_b;
        end
    end
  end

  // Link verdicts are taken in the event's own slot, once its trailers are
  // in, and kept for both contexts
  logic [NUM_LINKS-1:0] delivered, matching, good;
  logic [31:0]          event_number;
  logic                 event_acquired;
  logic [1:0]           first_link;

  logic [NUM_LINKS-1:0] verdict_good     [SLOTS];
  logic [31:0]          verdict_event    [SLOTS];
  logic [SLOTS-1:0]     verdict_acquired;
  logic [SLOTS-1:0]     clean_error;

  assign verdict = running && cycle == 6'(VERDICT_CYCLE);

  // The slot state of the event being read is stable for the whole slot,
  // so it is registered two cycles ahead of the verdict to keep the
  // multiplexers and compares off one cycle.
  logic [NUM_LINKS-1:0] now_late, now_trailer, now_crc, now_same;
  logic [31:0]          now_hdr [NUM_LINKS];
  logic [31:0]          now_expected;
  logic                 now_expected_valid;
  logic [NUM_LINKS-1:0] same_as [NUM_LINKS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_LINKS; n++) begin
      now_late[n]    <= late[n][read_slot];
      now_trailer[n] <= trailer[n][read_slot];
      now_crc[n]     <= crc_ok[n][read_slot];
      now_same[n]    <= numbers_same[n][read_slot];
      now_hdr[n]     <= hdr_event[n][read_slot];
    end
    now_expected       <= expected[read_slot];
    now_expected_valid <= expected_valid[read_slot];

    for (int n = 0; n < NUM_LINKS; n++) begin
      delivered[n] <= !now_late[n] && now_trailer[n] && now_crc[n] && now_same[n];
      matching[n]  <= now_hdr[n] == now_expected;
      for (int m = 0; m < NUM_LINKS; m++)
        same_as[n][m] <= now_hdr[n] == now_hdr[m];
    end
  end

  always_comb begin
    first_link = 2'd0;
    for (int n = NUM_LINKS - 1; n >= 0; n--)
      if (delivered[n])
        first_link = 2'(n);

    if (now_expected_valid) begin
      event_acquired = 1'b1;
      event_number   = now_expected;
      good           = delivered & matching;
    end else if (delivered != '0) begin
      event_acquired = 1'b1;
      event_number   = now_hdr[first_link];
      for (int n = 0; n < NUM_LINKS; n++)
        good[n] = delivered[n] && same_as[n][first_link];
    end else begin
      event_acquired = 1'b0;
      event_number   = '0;
      good           = '0;
    end
  end

  // A core reset clears the verdicts, so that the first reduction after it
  // cannot send the record of an event from before the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_acquired <= '0;
      for (int k = 0; k < SLOTS; k++)
        verdict_good[k] <= '0;
    end else if (verdict) begin
      verdict_good[read_slot]     <= good;
      verdict_acquired[read_slot] <= event_acquired;
    end
  end

  always_ff @(posedge clk)
    if (verdict)
      verdict_event[read_slot] <= event_number;

  always_ff @(posedge clk) begin
    if (rst || clear_acquisition) begin
      acquired       <= 1'b0;
      expected_valid <= '0;
      mismatch_run   <= '0;
      next_expected  <= '0;
    end else begin
      if (slot_start) begin
        expected_valid[read_slot] <= acquired;
        expected[read_slot]       <= next_expected;
        if (acquired)
          next_expected <= next_expected + 1'b1;
      end
      if (verdict) begin
        if (!now_expected_valid && delivered != '0) begin
          acquired      <= 1'b1;
          next_expected <= event_number + 1'b1;
          mismatch_run  <= '0;
        end else if (now_expected_valid && delivered != '0 && good == '0) begin
          mismatch_run <= mismatch_run + 1'b1;
          if (mismatch_run == 3'd3) begin
            acquired       <= 1'b0;
            expected_valid <= '0;
            mismatch_run   <= '0;
          end
        end else if (good != '0) begin
          mismatch_run <= '0;
        end
      end
    end
  end

  // masks of one event tag
  function automatic red_ctx_t context_of(input slot_t tag, input logic [NUM_LINKS-1:0] links);
    red_ctx_t ctx;
    ctx            = '0;
    ctx.start      = 1'b1;
    ctx.tag        = tag;
    ctx.bank       = slot_bank[tag];
    for (int c = 0; c < NUM_COLL; c++)
      ctx.coll_good[c] = links[c / 2];
    for (int r = 0; r < NUM_REMOVALS; r++) begin
      ctx.mask_valid[r] = mask_valid[tag][r];
      ctx.mask_coll[r]  = mask_coll[tag][r];
      ctx.mask[r]       = links[mask_coll[tag][r] / 2] && mask_valid[tag][r] ? mask_bits[tag][r] : 12'd0;
    end
    return ctx;
  endfunction

  // clean context for the cut array, at the end of the event's own slot
  logic     clean_point;
  red_ctx_t clean_now, red_now;
  logic     clean_missing, red_missing, red_twice;

  // Both contexts are built every cycle and registered, and the copy of the
  // cycle before the context point is sent, so a mask must be in the flags
  // in the cycle before that point.
  assign clean_point = running && cycle == 6'(CLEAN_CYCLE);

  always_ff @(posedge clk) begin
    clean_now     <= context_of(read_slot, verdict_good[read_slot]);
    red_now       <= context_of(prev_slot, verdict_good[prev_slot]);
    red_twice     <= mask_twice[prev_slot];
  end

  assign clean_missing = (removals_enabled[slot_bank[read_slot]] & ~clean_now.mask_valid) != '0;
  assign red_missing   = (removals_enabled[slot_bank[prev_slot]] & ~red_now.mask_valid) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      clean       <= '0;
      clean_error <= '0;
    end else begin
      clean.start <= 1'b0;
      if (clean_point) begin
        clean                  <= clean_now;
        clean_error[read_slot] <= clean_missing;
      end
      // A slot cut short by a marker loses its clean context or the
      // turnaround objects of its last pass, so its cut conditions are not
      // the event's and its record is flagged like a missing mask.
      if (slot_cut)
        clean_error[read_slot] <= 1'b1;
    end
  end

  logic [NUM_LINKS-1:0] late_count_en, mismatch_count_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      red      <= '0;
      red_info <= '0;
    end else begin
      red.start <= 1'b0;
      if (reduce) begin
        red                   <= red_now;
        red_info              <= '0;
        // The event numbers are not cleared by a core reset, so only an
        // acquired one is passed on, as the record carries 0 otherwise.
        red_info.event_number <= verdict_acquired[prev_slot] ? verdict_event[prev_slot] : '0;
        red_info.bank         <= slot_bank[prev_slot];
        red_info.link_good    <= verdict_good[prev_slot];
        for (int n = 0; n < NUM_LINKS; n++)
          red_info.link_late[n] <= late[n][prev_slot];
        red_info.mask_error   <= red_twice || red_missing || clean_error[prev_slot];
        red_info.acquired     <= verdict_acquired[prev_slot];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < NUM_LINKS; n++) begin
      late_count_en[n]     = verdict && late[n][read_slot];
      mismatch_count_en[n] = verdict && delivered[n] && !good[n];
    end
  end

  // global registers
  logic [31:0] late_count     [NUM_LINKS];
  logic [31:0] mismatch_count [NUM_LINKS];
  logic [2:0]  errors;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;
  logic [7:0]  reg_addr;

  assign reg_addr = reg_req.addr[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < NUM_LINKS; n++) begin
        late_count[n]     <= '0;
        mismatch_count[n] <= '0;
      end
      errors <= '0;
    end else begin
      for (int n = 0; n < NUM_LINKS; n++) begin
        if (late_count_en[n])     late_count[n]     <= late_count[n] + 1'b1;
        if (mismatch_count_en[n]) mismatch_count[n] <= mismatch_count[n] + 1'b1;
      end
      if (reduce && (red_missing || clean_error[prev_slot]))
        errors[0] <= 1'b1;
      if (reduce && red_twice)
        errors[2] <= 1'b1;
      if (menu_refused)
        errors[1] <= 1'b1;
      if (reg_req.req && !reg_ack && reg_req.we && reg_addr == 8'h05)
        errors <= errors & ~reg_req.wdata[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack           <= 1'b0;
      reg_err           <= 1'b0;
      reg_rdata         <= '0;
      swap_request      <= 1'b0;
      clear_acquisition <= 1'b0;
    end else begin
      reg_ack           <= 1'b0;
      swap_request      <= 1'b0;
      clear_acquisition <= ec0;
      if (reg_req.req && !reg_ack) begin
        reg_ack   <= 1'b1;
        reg_err   <= 1'b0;
        reg_rdata <= '0;
        if (reg_req.we) begin
          case (reg_addr)
            8'h02: begin
              swap_request      <= reg_req.wdata[1];
              clear_acquisition <= reg_req.wdata[2] || ec0;
            end
            8'h05: ;
            default: reg_err <= 1'b1;
          endcase
        end else begin
          case (reg_addr)
            8'h00: reg_rdata <= 32'h4754_4331;
            8'h01: reg_rdata <= 32'h0001_0000;
            8'h03: reg_rdata <= {28'd0, running, acquired, swap_pending, active_bank};
            8'h04: reg_rdata <= next_expected;
            8'h05: reg_rdata <= {29'd0, errors};
            8'h06: reg_rdata <= slot_count;
            8'h07: reg_rdata <= marker_errors;
            8'h10, 8'h11, 8'h12, 8'h13: reg_rdata <= late_count[reg_addr[1:0]];
            8'h14, 8'h15, 8'h16, 8'h17: reg_rdata <= mismatch_count[reg_addr[1:0]];
            default: reg_err <= 1'b1;
          endcase
        end
      end
    end
  end

  assign reg_rsp = '{ack: reg_ack, err: reg_err, rdata: reg_rdata};

endmodule
