// Eye centring against the alignment of an earlier revision, cycle by cycle
module tb_align_equal;

  localparam int PAIRS = 5;

  // states of the reference, read to steer the stimulus and count cases
  localparam logic [3:0] SWEEP_LOAD = 4'd1, RECORD = 4'd4, DECIDE = 4'd5,
                         CENTRE_LOAD = 4'd6, VERIFY = 4'd9, LOCKED = 4'd10,
                         RETURN_LOAD = 4'd12, RESUME_LOAD = 4'd13;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic [PAIRS-1:0][3:0] raw = '0;
  logic                  retrain = 1'b0;
  logic                  idle_error = 1'b0;
  logic                  idle_slip = 1'b0;

  logic                  loadn_old, direction_old, aligned_old, training_old;
  logic                  loadn_new, direction_new, aligned_new, training_new;
  logic [PAIRS-1:0]      move_old, move_new;
  logic [PAIRS-1:0][6:0] setting_old, setting_new;
  logic [PAIRS-1:0][1:0] phase_old, phase_new;

  link_align_reference #(.PAIRS(PAIRS)) old_align (
    .clk, .rst, .raw, .retrain, .idle_error, .idle_slip,
    .loadn(loadn_old), .direction(direction_old), .move(move_old), .setting(setting_old),
    .phase(phase_old), .aligned(aligned_old), .training(training_old)
  );

  link_align #(.PAIRS(PAIRS)) new_align (
    .clk, .rst, .raw, .retrain, .idle_error, .idle_slip,
    .loadn(loadn_new), .direction(direction_new), .move(move_new), .setting(setting_new),
    .phase(phase_new), .aligned(aligned_new), .training(training_new)
  );

  // Eye of each pair, the rotation of the idle pattern at every setting or
  // -1 where the pair samples on an edge. A new set is drawn at most sweep
  // starts and now and then in the middle of a sweep or while locked.
  int eye [PAIRS][128];

  function automatic logic [3:0] idle_word(int rotation);
    case (rotation % 4)
      0:       return 4'b0011;
      1:       return 4'b0110;
      2:       return 4'b1100;
      default: return 4'b1001;
    endcase
  endfunction

  task automatic draw_eyes();
    for (int p = 0; p < PAIRS; p++) begin
      int kind, edges, rotation, width;
      int place [4];
      kind     = $urandom % 16;
      rotation = $urandom % 4;
      edges    = (kind == 0) ? 0 : 1 + $urandom % 3;
      for (int e = 0; e < 4; e++) place[e] = $urandom % 128;
      for (int s = 0; s < 128; s++) eye[p][s] = rotation;
      for (int e = 0; e < edges; e++) begin
        width = (kind == 1) ? 0 : $urandom % 9;
        for (int s = place[e]; s < 128; s++) eye[p][s] = eye[p][s] + 1;
        for (int s = place[e] - width / 2; s <= place[e] + width / 2; s++)
          if (s >= 0 && s < 128) eye[p][s] = -1;
      end
      // a pair that never shows idle, and one with eyes shorter than half a bit
      if (kind == 2) for (int s = 0; s < 128; s++) eye[p][s] = -2;
      if (kind == 4) for (int s = 0; s < 127 - place[1] % 2 * (place[2] % 8); s++) eye[p][s] = -2;
      if (kind == 3) for (int s = 0; s < 128; s++) if ((s / (8 + place[0] % 40)) % 2 == 1) eye[p][s] = -1;
    end
  endtask

  // Packet bursts put random data on every pair, so checks run out of
  // quorum or time out. Noise on an edge is random or a neighbour's rotation.
  int burst = 0;

  function automatic logic [3:0] pair_word(int p, int s);
    if (burst > 0) return 4'($urandom);
    if (eye[p][s] >= 0) return idle_word(eye[p][s]);
    if (eye[p][s] == -2) return 4'b0000;
    case ($urandom % 3)
      0:       return 4'($urandom);
      1:       return idle_word(s > 0 && eye[p][s-1] >= 0 ? eye[p][s-1] : 0);
      default: return idle_word(s < 127 && eye[p][s+1] >= 0 ? eye[p][s+1] : 1);
    endcase
  endfunction

  longint cycles = 0, limit = 2000000;
  int     errors = 0;
  int     records = 0, sweeps = 0, centred = 0, repeated = 0, locks = 0;
  int     retrains = 0, retrains_in_pass = 0, resets = 0, resets_in_pass = 0, idle_errors = 0;
  int     open_taken = 0, open_at_last = 0;
  int     rechecks = 0, resumes = 0, rejoins = 0;
  int     edge_fails = 0, moves_seen = 0, slip_ends = 0, slips = 0;
  logic   moved_last = 1'b0;
  logic [PAIRS-1:0] failed_last = '0;
  int     since_record = 1000, shortest_step = 1000;
  int     reset_left = 0, reset_at = -1, retrain_at = -1;
  logic   aligned_last = 1'b0;
  logic [3:0] state_last = '0;

  initial begin
    void'($value$plusargs("cycles=%d", limit));
    draw_eyes();

    while (cycles < limit) begin
      logic [3:0] state;
      state = old_align.state;

      // stimulus for the coming edge
      if (state == SWEEP_LOAD && state_last != SWEEP_LOAD && $urandom % 4 != 0) draw_eyes();
      if ($urandom % 20000 == 0) draw_eyes();
      if (burst > 0) burst--;
      else if ($urandom % 3000 == 0) burst = 20 + $urandom % 300;
      for (int p = 0; p < PAIRS; p++) raw[p] = pair_word(p, setting_old[p]);

      since_record = (state == RECORD) ? 0 : since_record + 1;
      if (state == RECORD && retrain_at < 0 && $urandom % 3000 == 0) retrain_at = $urandom % 10;
      retrain = 1'b0;
      if (retrain_at == 0 || $urandom % 50000 == 0 || (state == LOCKED && $urandom % 1500 == 0)) begin
        retrain = 1'b1;
        retrains++;
        if (since_record < 9) retrains_in_pass++;
      end
      if (retrain_at >= 0) retrain_at--;

      idle_error = (state == LOCKED) && $urandom % 3000 == 0;

      // A lock lost to bad data that lasts past the verify, after which the
      // eye is where it was or has moved
      if (state == LOCKED && burst == 0 && $urandom % 4000 == 0) begin
        idle_error = 1'b1;
        burst = 400 + $urandom % 3000;
        if ($urandom % 2 == 0) draw_eyes();
      end
      idle_errors += idle_error;

      // slips, more of them during bad data
      idle_slip = $urandom % (burst == 0 ? 1500 : 200) == 0;
      slips += idle_slip;

      if (state == RECORD && reset_at < 0 && $urandom % 3000 == 0) reset_at = 1 + $urandom % 8;
      if (reset_left > 0) reset_left--;
      else if (reset_at == 0 || $urandom % 100000 == 0) begin
        reset_left = 1 + $urandom % 4;
        resets++;
        if (since_record < 9) resets_in_pass++;
      end
      if (reset_at >= 0) reset_at--;
      rst = (cycles < 5) || reset_left > 0;

      #5 clk = 1'b1;
      #5 clk = 1'b0;
      cycles++;

      if (old_align.state == RECORD) begin
        records++;
        if (setting_old[0] != 0 && since_record + 1 < shortest_step) shortest_step = since_record + 1;
      end
      if (old_align.state == SWEEP_LOAD && state != SWEEP_LOAD) sweeps++;
      if (old_align.state == CENTRE_LOAD && state == DECIDE) centred++;
      if (old_align.state == SWEEP_LOAD && state == DECIDE) repeated++;
      if (aligned_old && !aligned_last) locks++;
      if (old_align.state == RETURN_LOAD && state != RETURN_LOAD && old_align.sweeping) rechecks++;
      if (old_align.state == RESUME_LOAD && state != RESUME_LOAD) resumes++;
      if (aligned_old && !aligned_last && state == VERIFY && old_align.rechecking) rejoins++;
      edge_fails += $countones(old_align.failed & ~failed_last);
      if (old_align.moved && !moved_last) moves_seen++;
      failed_last = old_align.failed;
      moved_last  = old_align.moved;
      if (state == LOCKED && old_align.slipping) slip_ends++;
      if (old_align.compared)
        for (int p = 0; p < PAIRS; p++)
          if (old_align.closed_wins[p] ? old_align.final_open[p] && old_align.final_beats_closed[p]
                                       : old_align.final_wins[p]) begin
            open_taken++;
            open_at_last += old_align.opens[p];
          end
      aligned_last = aligned_old;
      state_last   = state;

      if (loadn_old !== loadn_new || direction_old !== direction_new || move_old !== move_new ||
          setting_old !== setting_new || phase_old !== phase_new ||
          aligned_old !== aligned_new || training_old !== training_new) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: loadn %b/%b move %b/%b setting %h/%h phase %h/%h aligned %b/%b training %b/%b",
                   cycles, loadn_old, loadn_new, move_old, move_new, setting_old, setting_new,
                   phase_old, phase_new, aligned_old, aligned_new, training_old, training_new);
      end
    end

    $display("%0d cycles, %0d steps (shortest %0d cycles), %0d sweeps, %0d centred, %0d repeated, %0d locks",
             cycles, records, shortest_step, sweeps, centred, repeated, locks);
    $display("%0d retrains (%0d within 9 cycles of a step), %0d resets (%0d within 9 cycles of a step), %0d idle errors",
             retrains, retrains_in_pass, resets, resets_in_pass, idle_errors);
    $display("open run taken %0d times, %0d of them opened at the last setting", open_taken, open_at_last);
    $display("%0d returns to the last lock in a sweep, %0d resumed, %0d locked", rechecks, resumes, rejoins);
    $display("%0d checks of a pair failed on an edge, %0d sweeps after a moved eye, %0d of %0d slips ended a lock",
             edge_fails, moves_seen, slip_ends, slips);
    $display("%0d differences", errors);
    if (errors != 0 || centred == 0 || repeated == 0 || locks == 0 || retrains_in_pass == 0 ||
        resets_in_pass == 0 || shortest_step != 15 || open_taken == 0 || open_at_last == 0 ||
        rechecks == 0 || resumes == 0 || rejoins == 0 || edge_fails == 0 || moves_seen == 0 ||
        slip_ends == 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
