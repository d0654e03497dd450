// Eye centring and bit phase of the five data pairs of one link.
// A sweep steps every DELAYF through its 128 settings, SWEEP_STEP at a time,
// and checks each step on the idle pattern, which has period four, so a
// stable setting reports one of four rotations. Runs of settings with the
// same rotation are the eyes. We take the run with the most margin, sit in
// its middle and keep the rotation as the pair's bit phase. The settings and
// phases have no reset, so after a link reset we only re-check them on idle
// and sweep again if the check fails. A sweep after a lost lock goes back to
// the settings of that lock now and then, so a link whose data returns with
// its eye in place rejoins without waiting for the sweep to end.
module link_align #(
  parameter int PAIRS       = 5,
  parameter int HALF_UI     = 42,   // settings in half a bit time at 25 ps
  parameter int RUN_LENGTH  = 4,    // equal idle words that make a check
  parameter int SETTLE      = 2,
  parameter int SWEEP_STEP  = 3,    // settings per sweep step
  parameter int TAP_WAIT    = 127,  // a sweep check gives up after this
  parameter int VERIFY_RUN  = 12,   // equal idle words that make a lock
  parameter int VERIFY_WAIT = 511,
  parameter int RECHECK_EVERY = 255, // sweep cycles between tries of the last lock
  parameter int RECHECK_WAIT  = 127, // a try gives up after this
  parameter int SLIP_WINDOW   = 1023  // two idle slips this close end a lock
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [PAIRS-1:0][3:0]     raw,        // IDDRX2F words, bit 0 earliest
  input  logic                      retrain,
  input  logic                      idle_error,
  input  logic                      idle_slip,
  output logic                      loadn,
  output logic                      direction,
  output logic [PAIRS-1:0]          move,
  output logic [PAIRS-1:0][6:0]     setting,
  output logic [PAIRS-1:0][1:0]     phase,
  output logic                      aligned,
  output logic                      training
);

  localparam int LAST  = 127;
  localparam int FINAL = LAST / SWEEP_STEP * SWEEP_STEP;   // last setting of a sweep

  typedef enum logic [3:0] {
    START, SWEEP_LOAD, SETTLE_WAIT, CHECK, RECORD, DECIDE,
    CENTRE_LOAD, CENTRE, VERIFY_SETTLE, VERIFY, LOCKED,
    RETURN_WAIT, RETURN_LOAD, RESUME_LOAD
  } state_t;

  // kept across a link reset
  logic                  trained = 1'b0;
  logic [PAIRS-1:0][6:0] setting_kept = '0;
  logic [PAIRS-1:0][1:0] phase_kept = '0;
  logic                  lock_known = 1'b0;
  logic [PAIRS-1:0][6:0] lock_setting = '0;

  // rejoin
  logic [PAIRS-1:0][6:0]          goal;
  logic [6:0]                     sweep_position;
  logic [$clog2(RECHECK_EVERY):0] sweep_time;
  logic                           recheck_due, recheck_timeout, rechecking, resuming, sweep_ended;
  logic                           proof_due, proving, doubted, moved;
  logic [PAIRS-1:0]               passed;

  state_t      state;
  logic [9:0]  timer;
  logic        sweeping;

  // rotation of the idle pattern 1 1 0 0 in a raw word
  function automatic logic [2:0] rotation(input logic [3:0] word);
    case (word)
      4'b0011: return 3'b100;
      4'b0110: return 3'b101;
      4'b1100: return 3'b110;
      4'b1001: return 3'b111;
      default: return 3'b000;
    endcase
  endfunction

  // runs of equal settings, and the best one so far
  logic [PAIRS-1:0][2:0] run_value;
  logic [PAIRS-1:0][6:0] run_start;
  logic [PAIRS-1:0]      run_left;
  logic [PAIRS-1:0][6:0] best_margin;
  logic [PAIRS-1:0][6:0] best_target;
  logic [PAIRS-1:0]      best_found;

  // Per pair check. A word counts only while at least three pairs show an
  // idle rotation, which keeps random packet data from passing a check, and a
  // pair sitting on its eye edge does not hold up the others. A sweep step
  // takes RUN_LENGTH equal words, a lock VERIFY_RUN.
  logic [PAIRS-1:0]      idle_like;
  logic                  quorum;
  logic [PAIRS-1:0][2:0] last_rotation;
  logic [PAIRS-1:0][$clog2(VERIFY_RUN):0] run;
  logic [PAIRS-1:0]      done;
  logic [PAIRS-1:0]      failed;
  logic [PAIRS-1:0][2:0] result;
  logic [PAIRS-1:0]      differs;
  logic                  checking;

  if (VERIFY_RUN < RUN_LENGTH) begin : g_short_verify
    $error("link_align: a lock needs at least as many equal words as a sweep step");
  end

  // The rotations and the quorum are registered first, because the IDDRX2F
  // outputs have a long way to the fabric and the run counters sit behind.
  logic [PAIRS-1:0][2:0] rotation_now;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) idle_like[p] = rotation(raw[p])[2];
    quorum = 1'b0;
    for (int i = 0; i < PAIRS; i++)
      for (int j = i + 1; j < PAIRS; j++)
        for (int k = j + 1; k < PAIRS; k++)
          if (idle_like[i] && idle_like[j] && idle_like[k]) quorum = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) rotation_now <= '0;
    else for (int p = 0; p < PAIRS; p++) rotation_now[p] <= quorum ? rotation(raw[p]) : 3'b000;

  // Edges. A pair whose word changes while three others repeat theirs on
  // the word before, the same word and the word after sits on an edge of its
  // eye, and fails the check at once instead of waiting for the time-out.
  // Such a word lies inside an idle window even for a pair up to three bits
  // ahead of or behind the others, so packet data never fails a pair. The
  // steady words are taken three cycles late, and only from the check. The
  // flag then comes in the cycle in which a run of four that started at the
  // changed word would finish, and it wins.
  logic [PAIRS-1:0] same, same_1, same_2, same_3, steady, edge_seen;
  logic [3:0]       checked;

  always_comb
    for (int p = 0; p < PAIRS; p++) begin
      same[p]   = rotation_now[p][2] && rotation_now[p] == last_rotation[p];
      steady[p] = same_1[p] && same_2[p] && same_3[p];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      same_1    <= '0;
      same_2    <= '0;
      same_3    <= '0;
      checked   <= '0;
      edge_seen <= '0;
    end else begin
      same_1  <= same;
      same_2  <= same_1;
      same_3  <= same_2;
      checked <= {checked[2:0], checking};
      for (int p = 0; p < PAIRS; p++) begin
        int others;
        others = 0;
        for (int q = 0; q < PAIRS; q++) if (q != p && steady[q]) others++;
        edge_seen[p] <= checking && checked == '1 && !same_2[p] && others >= 3;
      end
    end

  // The value of a check is compared with the open run as the check ends,
  // which takes the compare out of the RECORD cycle. The open run only
  // changes at RECORD, so it is final by then. Without a result the value is
  // zero, and it differs exactly when the open run has a rotation.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_rotation <= '0;
      run           <= '0;
      done          <= '0;
      failed        <= '0;
      result        <= '0;
      differs       <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        logic [2:0] now;
        now              = rotation_now[p];
        last_rotation[p] <= now;
        if (!checking) begin
          run[p]     <= '0;
          done[p]    <= 1'b0;
          failed[p]  <= 1'b0;
          differs[p] <= run_value[p][2];
        end else if (!done[p] && !failed[p]) begin
          if (same[p] && run[p] != 0) run[p] <= run[p] + 1'b1;
          else run[p] <= now[2];
          differs[p] <= run_value[p][2];
          if (edge_seen[p]) begin
            failed[p] <= 1'b1;
          end else if (same[p] && run[p] == (state == VERIFY ? VERIFY_RUN : RUN_LENGTH) - 1) begin
            done[p]    <= 1'b1;
            result[p]  <= now;
            differs[p] <= now != run_value[p];
          end
        end
      end
    end

  assign checking = (state == CHECK) || (state == VERIFY);

  // Comparisons registered a cycle ahead. The timer flags hold when the timer
  // reaches the value. The setting flags follow the settings of the previous
  // cycle, which is early enough because RECORD only comes after the check
  // and the centring step only reads them after a cycle without a move.
  logic             timer_clear;
  logic             settle_done, check_timeout, verify_timeout;
  logic [PAIRS-1:0] at_target;
  logic             at_last, at_zero, coming_last;
  logic             recording;
  logic             stepping;

  // A sweep step moves the delays in SETTLE_WAIT, one MOVE pulse every
  // other cycle, and settles after the last one.
  localparam int STEP_SETTLE = SETTLE + 2 * SWEEP_STEP;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      settle_done    <= 1'b0;
      check_timeout  <= 1'b0;
      verify_timeout <= 1'b0;
      at_target      <= '0;
      at_last        <= 1'b0;
      at_zero        <= 1'b0;
    end else begin
      settle_done    <= !timer_clear && timer == (stepping ? STEP_SETTLE : SETTLE) - 1;
      check_timeout  <= !timer_clear && timer == TAP_WAIT - 1;
      verify_timeout <= !timer_clear && timer == VERIFY_WAIT - 1;
      for (int p = 0; p < PAIRS; p++) at_target[p] <= (setting[p] == goal[p]);
      at_last        <= (setting[0] == FINAL);
      at_zero        <= (setting[0] == 0);
    end

  // Rejoin. Once the link has locked, a sweep leaves at a step boundary
  // after every RECHECK_EVERY cycles of stepping, moves the delays to the
  // settings of the last lock and verifies there for RECHECK_WAIT cycles,
  // which always hold 20 idle beats in a row when the data is good. If that
  // fails it moves back and carries on where it left. Data that returns with
  // its eye in place is then locked again within one round, whatever it did
  // meanwhile. The end of such a sweep is a round too, and only if that
  // fails do we centre on what the sweep found. That centre may come from
  // data that was bad for part of the sweep, so its verify gets the short
  // wait as well, and the sweep that follows a failure goes back after its
  // first step.
  //
  // Once every pair has passed a step of the sweep, not always the same
  // step, the data is good again, because a pair with bad data never
  // passes. The sweep then goes back at once (a proof). A proof that fails
  // may only have met data that went bad again, so we carry on (doubted),
  // and every pair must pass a step once more before the next proof. If
  // that one fails too, the eye has moved, and we start a sweep that neither
  // goes back nor trusts what was found before (moved). It ends in its own
  // centre. A moved eye passes the next step at once, so the second proof
  // costs it about one round.
  //
  // A round leaves only after the scoring pass of its last step, so the
  // pass never overlaps a return.
  if (PAIRS + 3 > 8) begin : g_short_wait
    $error("link_align: the scoring pass of %0d pairs outlasts the return wait", PAIRS);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_time      <= '0;
      recheck_due     <= 1'b0;
      recheck_timeout <= 1'b0;
    end else begin
      recheck_timeout <= !timer_clear && timer == RECHECK_WAIT - 1;
      if (state == SWEEP_LOAD) begin
        sweep_time  <= '0;
        recheck_due <= lock_known && sweep_ended && !moved;
      end else if (state == RESUME_LOAD) begin
        sweep_time  <= '0;
        recheck_due <= 1'b0;
      end else if (state == SETTLE_WAIT || state == CHECK) begin
        sweep_time <= sweep_time + 1'b1;
        if (sweep_time == RECHECK_EVERY - 1) recheck_due <= lock_known && !moved;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      goal           <= '0;
      sweep_position <= '0;
      rechecking     <= 1'b0;
      resuming       <= 1'b0;
      sweep_ended    <= 1'b0;
      proving        <= 1'b0;
      doubted        <= 1'b0;
      moved          <= 1'b0;
      passed         <= '0;
    end else begin
      case (state)
        SWEEP_LOAD: begin
          rechecking  <= 1'b0;
          resuming    <= 1'b0;
          sweep_ended <= 1'b0;
          doubted     <= 1'b0;
          passed      <= '0;
        end
        RECORD: begin
          proving <= proof_due;
          passed  <= passed | done;
        end
        DECIDE:
          sweep_ended <= 1'b1;
        CENTRE_LOAD: begin
          goal       <= best_target;
          rechecking <= 1'b0;
          resuming   <= 1'b0;
          doubted    <= 1'b0;
          moved      <= 1'b0;
        end
        VERIFY:
          if (rechecking && proving && !(&done) && (recheck_timeout || |failed)) begin
            doubted <= 1'b1;
            moved   <= doubted;
            passed  <= '0;
          end
        RETURN_LOAD: begin
          goal           <= lock_setting;
          sweep_position <= setting[0];
          rechecking     <= sweeping;
          resuming       <= 1'b0;
        end
        RESUME_LOAD: begin
          goal       <= {PAIRS{sweep_position}};
          rechecking <= 1'b0;
          resuming   <= 1'b1;
        end
        LOCKED: begin
          rechecking  <= 1'b0;
          resuming    <= 1'b0;
          sweep_ended <= 1'b0;
          doubted     <= 1'b0;
          moved       <= 1'b0;
        end
        default: ;
      endcase
    end

  assign proof_due = lock_known && !moved && &(passed | done);

  // The candidates of the next step are scored while its setting settles,
  // one pair a cycle through one four-stage pipeline (pick, measure, score,
  // compare). A candidate depends only on the open run, the best run and
  // the setting, and the new value only decides at RECORD whether a run
  // closes. Pair 4 is written in the eighth cycle after RECORD, and a step
  // takes at least fifteen cycles, so every candidate is ready in time.
  //
  // The closed run ends at the setting taken at RECORD, the last one below
  // the coming setting. The open run counts only at the last setting, so
  // its candidate is scored against the end of the range.
  //
  // The compare also folds in what the coming RECORD would otherwise decide
  // from final values: whether the open run has a rotation to close, and
  // whether the coming setting is the last. Neither changes before that
  // RECORD. A retrain or reset in between leads to a sweep whose first
  // RECORD is at setting 0, where nothing is taken.
  logic [6:0]             taken_setting, far_target;
  logic [PAIRS+2:0]       pass;
  logic [6:0]             chosen_first, chosen_margin, pick_first, pick_margin;
  logic                   chosen_left, chosen_found, pick_left, pick_found;
  logic [6:0]             measure_first, measure_length, measure_middle, measure_reach, measure_margin;
  logic                   measure_left, measure_found, measure_short_final;
  logic [6:0]             score_closed_margin, score_closed_target, score_final_margin, score_final_target;
  logic [6:0]             score_margin;
  logic                   score_found;
  logic [PAIRS-1:0][6:0]  closed_margin, closed_target, final_margin, final_target;
  logic [PAIRS-1:0]       closed_better, final_better, final_first;

  always_comb begin
    chosen_first  = '0;
    chosen_margin = '0;
    chosen_left   = 1'b0;
    chosen_found  = 1'b0;
    for (int p = 0; p < PAIRS; p++)
      if (pass[p]) begin
        chosen_first  |= run_start[p];
        chosen_margin |= best_margin[p];
        chosen_left   |= run_left[p];
        chosen_found  |= best_found[p];
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_setting       <= '0;
      far_target          <= '0;
      coming_last         <= 1'b0;
      pass                <= '0;
      pick_first          <= '0;
      pick_margin         <= '0;
      pick_left           <= 1'b0;
      pick_found          <= 1'b0;
      measure_first       <= '0;
      measure_length      <= '0;
      measure_middle      <= '0;
      measure_reach       <= '0;
      measure_margin      <= '0;
      measure_left        <= 1'b0;
      measure_found       <= 1'b0;
      measure_short_final <= 1'b0;
      score_closed_margin <= '0;
      score_closed_target <= '0;
      score_final_margin  <= '0;
      score_final_target  <= '0;
      score_margin        <= '0;
      score_found         <= 1'b0;
      closed_margin       <= '0;
      closed_target       <= '0;
      final_margin        <= '0;
      final_target        <= '0;
      closed_better       <= '0;
      final_better        <= '0;
      final_first         <= '0;
    end else begin
      pass <= {pass[PAIRS+1:0], state == RECORD};
      if (state == RECORD) begin
        taken_setting <= setting[0];
        far_target    <= setting[0] - 7'(HALF_UI);
        coming_last   <= setting[0] == 7'(FINAL - SWEEP_STEP);
      end

      // pick
      pick_first  <= chosen_first;
      pick_margin <= chosen_margin;
      pick_left   <= chosen_left;
      pick_found  <= chosen_found;

      // measure
      measure_first       <= pick_first;
      measure_length      <= taken_setting - pick_first;
      measure_middle      <= 7'((8'(pick_first) + 8'(taken_setting)) >> 1);
      measure_reach       <= pick_first + 7'(HALF_UI);
      measure_margin      <= pick_margin;
      measure_left        <= pick_left;
      measure_found       <= pick_found;
      measure_short_final <= 7'(FINAL) - pick_first < 7'(HALF_UI);

      // score, the closed run has its right edge and the open run has none
      begin
        logic short_closed;
        short_closed = measure_length < 7'(HALF_UI);
        if (measure_left) begin
          score_closed_margin <= measure_length >> 1;
          score_closed_target <= measure_middle;
          score_final_margin  <= measure_short_final ? 7'(FINAL) - measure_first : 7'(HALF_UI);
          score_final_target  <= measure_short_final ? 7'(FINAL) : measure_reach;
        end else begin
          score_closed_margin <= short_closed ? measure_length : 7'(HALF_UI);
          score_closed_target <= short_closed ? measure_first : far_target;
          score_final_margin  <= 7'(HALF_UI);
          score_final_target  <= 7'd64;
        end
        score_margin <= measure_margin;
        score_found  <= measure_found;
      end

      // compare with the best run so far
      for (int p = 0; p < PAIRS; p++)
        if (pass[p + 3]) begin
          closed_margin[p] <= score_closed_margin;
          closed_target[p] <= score_closed_target;
          final_margin[p]  <= score_final_margin;
          final_target[p]  <= score_final_target;
          closed_better[p] <= run_value[p][2] && (!score_found || score_closed_margin > score_margin);
          final_better[p]  <= coming_last && (!score_found || score_final_margin > score_margin);
          final_first[p]   <= coming_last && !best_found[p];
        end
    end

  // A step lasts STEP_SETTLE + RUN_LENGTH + 3 cycles at the least, and the
  // pass needs PAIRS + 4, so a shorter settle or check must fail here.
  if (STEP_SETTLE + RUN_LENGTH < PAIRS + 1) begin : g_short_step
    $error("link_align: a step of %0d cycles is shorter than the scoring pass", STEP_SETTLE + RUN_LENGTH + 3);
  end

  // Update at RECORD. A run that closes at the last setting leaves an open
  // run of no length, which never beats it, so the two need no comparison.
  // Such a run scores zero and wins only where nothing was found. A check
  // only finishes on an idle rotation, so done stands for bit 2 of the value.
  // Where nothing was found, a run that closes always wins, so the run that
  // opens at the last setting needs no done.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_value   <= '0;
      run_start   <= '0;
      run_left    <= '0;
      best_margin <= '0;
      best_target <= '0;
      best_found  <= '0;
    end else if (state == RECORD) begin
      for (int p = 0; p < PAIRS; p++) begin
        logic wins;
        wins = !at_zero && (differs[p] ? closed_better[p] || final_first[p]
                                       : done[p] && final_better[p]);
        if (wins) begin
          best_margin[p] <= !differs[p] ? final_margin[p] : closed_better[p] ? closed_margin[p] : 7'd0;
          best_target[p] <= !differs[p] ? final_target[p] : closed_better[p] ? closed_target[p] : 7'(FINAL);
          best_found[p]  <= 1'b1;
        end
        if (at_zero || differs[p]) begin
          run_value[p] <= done[p] ? result[p] : 3'b000;
          run_start[p] <= setting[0];
          run_left[p]  <= !at_zero;
        end
      end
    end else if (state == SWEEP_LOAD) begin
      best_found <= '0;
    end

  // Nothing here is dropped when a sweep starts. Its first RECORD is at
  // setting 0, where no run closes and no candidate is read, and it starts
  // a new pass. A best margin is read only once its pair has found a run.
  assign recording = |pass[2:0];

  // slips of a lock
  logic [$clog2(SLIP_WINDOW):0] slip_time;
  logic                         slipping;

  always_ff @(posedge clk or posedge rst)
    if (rst)                 slip_time <= '0;
    else if (state != LOCKED) slip_time <= '0;
    else if (idle_slip)      slip_time <= SLIP_WINDOW[$clog2(SLIP_WINDOW):0];
    else if (slip_time != 0) slip_time <= slip_time - 1'b1;

  assign slipping = idle_slip && slip_time != 0;

  // sequence
  state_t                 state_next;
  logic                   loadn_next, aligned_next, sweeping_next;
  logic [PAIRS-1:0]       move_next;

  // LOADN and MOVE are decoded apart from the sequence, so that the settings,
  // which follow them in the same cycle, see a short path
  always_comb begin
    loadn_next = !(state == SWEEP_LOAD ||
                   ((state == CENTRE_LOAD || state == RETURN_LOAD || state == RESUME_LOAD) && !retrain));
    for (int p = 0; p < PAIRS; p++)
      move_next[p] = !retrain && ((state == SETTLE_WAIT && stepping && timer[0] && timer < 2 * SWEEP_STEP) ||
                                  (state == CENTRE && timer[0] && !at_target[p]));
  end

  always_comb begin
    state_next    = state;
    timer_clear   = 1'b0;
    aligned_next  = aligned;
    sweeping_next = sweeping;

    case (state)
      START: begin
        timer_clear = 1'b1;
        state_next  = trained ? VERIFY_SETTLE : lock_known ? RETURN_LOAD : SWEEP_LOAD;
      end

      SWEEP_LOAD: begin
        sweeping_next = 1'b1;
        timer_clear   = 1'b1;
        state_next    = SETTLE_WAIT;
      end

      SETTLE_WAIT:
        if (settle_done) begin
          timer_clear = 1'b1;
          state_next  = CHECK;
        end

      CHECK:
        if (&(done | failed) || check_timeout) state_next = RECORD;

      RECORD: begin
        timer_clear = 1'b1;
        state_next  = at_last ? DECIDE :
                      recheck_due || proof_due ? RETURN_WAIT : SETTLE_WAIT;
      end

      RETURN_WAIT:
        if (timer[3]) state_next = RETURN_LOAD;

      RETURN_LOAD: begin
        timer_clear = 1'b1;
        state_next  = CENTRE;
      end

      RESUME_LOAD: begin
        timer_clear = 1'b1;
        state_next  = CENTRE;
      end

      DECIDE:
        if (!recording) state_next = lock_known && !moved ? RETURN_WAIT : (&best_found) ? CENTRE_LOAD : SWEEP_LOAD;

      CENTRE_LOAD: begin
        timer_clear = 1'b1;
        state_next  = CENTRE;
      end

      // one step every other cycle for each pair still short of its goal
      CENTRE:
        if (timer[0] && &at_target) begin
          timer_clear = 1'b1;
          if (resuming) begin
            state_next = SETTLE_WAIT;
          end else begin
            sweeping_next = rechecking;
            state_next    = VERIFY_SETTLE;
          end
        end

      VERIFY_SETTLE:
        if (settle_done) begin
          timer_clear = 1'b1;
          state_next  = VERIFY;
        end

      VERIFY:
        if (&done) begin
          aligned_next  = 1'b1;
          sweeping_next = 1'b0;
          state_next    = LOCKED;
        end else if (rechecking && (recheck_timeout || |failed)) begin
          state_next = proving && doubted || sweep_ended && !(&best_found) ? SWEEP_LOAD :
                       sweep_ended ? CENTRE_LOAD : RESUME_LOAD;
        end else if (!rechecking && (|failed || (lock_known && sweep_ended ? recheck_timeout : verify_timeout))) begin
          state_next = SWEEP_LOAD;
        end

      // A lock that shows two idle slips within SLIP_WINDOW cycles samples
      // near an edge although it passed on idle, so its settings are dropped
      // and we sweep. The CRC plays no part, because a packet that the
      // transmitter sent with a bad CRC must flag only its own event.
      LOCKED:
        if (retrain || slipping) begin
          aligned_next = 1'b0;
          state_next   = SWEEP_LOAD;
        end else if (idle_error) begin
          aligned_next = 1'b0;
          timer_clear  = 1'b1;
          state_next   = VERIFY_SETTLE;
        end

      default: state_next = START;
    endcase

    if (retrain && state != LOCKED && state != SWEEP_LOAD) begin
      state_next   = SWEEP_LOAD;
      aligned_next = 1'b0;
    end
  end

  // The delays only ever step upwards, from setting 0 after LOADN.
  assign direction = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= START;
      timer     <= '0;
      loadn     <= 1'b1;
      move      <= '0;
      aligned   <= 1'b0;
      sweeping  <= 1'b0;
      stepping  <= 1'b0;
    end else begin
      state     <= state_next;
      timer     <= timer_clear ? '0 : timer + 1'b1;
      loadn     <= loadn_next;
      move      <= move_next;
      aligned   <= aligned_next;
      sweeping  <= sweeping_next;
      stepping  <= state_next == SETTLE_WAIT && (state == SETTLE_WAIT ? stepping : state != SWEEP_LOAD);
    end

  // The settings follow the pulses from the same next-state values, so they
  // change at the edge where MOVE or LOADN is asserted. A reset that cuts a
  // pulse short then cannot leave them out of step with the DELAYF.
  always_ff @(posedge clk)
    if (!rst) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (!loadn_next) setting_kept[p] <= '0;
        else if (move_next[p] && setting_kept[p] != LAST) setting_kept[p] <= setting_kept[p] + 1'b1;
      end
      if (state == SWEEP_LOAD) trained <= 1'b0;
      else if (state == VERIFY && &done) begin
        trained      <= 1'b1;
        lock_known   <= 1'b1;
        lock_setting <= setting_kept;
        for (int p = 0; p < PAIRS; p++) phase_kept[p] <= result[p][1:0];
      end
      if (retrain || (state == LOCKED && slipping)) lock_known <= 1'b0;
    end

  assign setting  = setting_kept;
  assign phase    = phase_kept;
  assign training = sweeping || (state == SWEEP_LOAD);

endmodule
