// Pair lane against an earlier revision of itself, cycle by cycle
module tb_lane_equal;
  import gt_pkg::*;

  logic        clk = 1'b0;
  logic        load, a_leg_in, b_leg, on_0, dr2_0, same_0;
  object_t     a_in, b;
  logic [3:0]  a_shift_in, b_index;
  logic [5:0]  b_base;
  logic [1:0]  charge_rule_0;
  logic        mt_3, dr2_3, dr2_4, dr2_7;
  logic [28:0] lo_8, hi_8;
  logic [17:0] tc_data, td_data;

  logic [17:0] delay_in_old, delay_in_new, delay_out_old, delay_out_new;
  logic [9:0]  tc_addr_old, td_addr_old, tc_addr_new, td_addr_new;
  logic        hit_old, hit_new;

  pair_lane_reference #(.LANE(5)) old_lane (
    .clk, .load, .a_in, .a_shift_in, .a_leg_in, .b, .b_base, .b_leg, .b_index,
    .on_0, .dr2_0, .same_0, .charge_rule_0, .mt_3, .dr2_3, .dr2_4, .dr2_7, .lo_8, .hi_8,
    .delay_in(delay_in_old), .delay_out(delay_out_old), .tc_addr(tc_addr_old), .td_addr(td_addr_old),
    .tc_data, .td_data, .hit(hit_old)
  );

  pair_lane #(.LANE(5)) new_lane (
    .clk, .load, .a_in, .a_shift_in, .a_leg_in, .b, .b_base, .b_leg, .b_index,
    .on_0, .dr2_0, .same_0, .charge_rule_0, .mt_3, .dr2_3, .dr2_4, .dr2_7, .lo_8, .hi_8,
    .delay_in(delay_in_new), .delay_out(delay_out_new), .tc_addr(tc_addr_new), .td_addr(td_addr_new),
    .tc_data, .td_data, .hit(hit_new)
  );

  // Mode of the pair in each stage (0 off, 1 ΔR², 2 mass, 3 transverse).
  // It changes on every cycle, which is harder than the engine, where it
  // changes once per op.
  logic [1:0] mode [8];

  assign dr2_0 = mode[0] == 2'd1;
  assign mt_3  = mode[3] == 2'd3;
  assign dr2_3 = mode[3] == 2'd1;
  assign dr2_4 = mode[4] == 2'd1;
  assign dr2_7 = mode[7] == 2'd1;

  // delay lines, written as stage 4 and read as stage 7
  logic [17:0] line_old [4:7], line_new [4:7];

  assign delay_out_old = line_old[7];
  assign delay_out_new = line_new[7];

  // stimulus with the engine's invariant that pT is normalized or zero
  function automatic logic [15:0] random_pt();
    case ($urandom % 16)
      0:       return 16'h0000;
      1:       return 16'hFFFF;
      2:       return 16'h8000;
      default: return 16'h8000 | 16'($urandom);
    endcase
  endfunction

  function automatic object_t random_object();
    object_t o;
    o    = object_t'({$urandom, $urandom});
    o.pt = random_pt();
    case ($urandom % 8)
      0: o.eta = 14'sh1FFF;
      1: o.eta = -14'sh2000;
      2: o.eta = 14'(int'($urandom % 256) - 128);
      default: ;
    endcase
    case ($urandom % 8)
      0: o.phi = 13'sh0FFF;
      1: o.phi = -13'sh1000;
      2: o.phi = 13'(int'($urandom % 256) - 128);
      default: ;
    endcase
    return o;
  endfunction

  // table entries with exponents close to each other, zero or extreme
  function automatic logic [17:0] random_entry(int centre);
    int exponent;
    case ($urandom % 8)
      0:       exponent = 0;
      1:       exponent = $urandom % 64;
      2:       exponent = 63;
      default: exponent = centre + int'($urandom % 41) - 20;
    endcase
    exponent = exponent < 0 ? 0 : exponent > 63 ? 63 : exponent;
    return {6'(exponent), 12'($urandom)};
  endfunction

  longint cycles, limit, errors, hits, keys;
  int     centre;
  logic [17:0] written_old, written_new;

  initial begin
    if (!$value$plusargs("cycles=%d", limit))
      limit = 1000000;
    for (int s = 0; s < 8; s++)
      mode[s] = 2'd0;
    for (int s = 4; s < 8; s++) begin
      line_old[s] = '0;
      line_new[s] = '0;
    end
    errors = 0;
    hits   = 0;
    keys   = 0;

    for (cycles = 0; cycles < limit; cycles++) begin
      load          = $urandom % 13 == 0;
      a_in          = random_object();
      a_shift_in    = 4'($urandom);
      a_leg_in      = $urandom % 8 != 0;
      b             = random_object();
      b_base        = 6'($urandom);
      b_leg         = $urandom % 8 != 0;
      b_index       = 4'($urandom);
      on_0          = $urandom % 8 != 0;
      same_0        = 1'($urandom);
      charge_rule_0 = 2'($urandom);
      mode[0]       = 2'($urandom);
      centre        = $urandom % 64;
      tc_data       = random_entry(centre);
      td_data       = random_entry(centre);

      // most windows sit around the value, so that both edges are tried
      if ($urandom % 4 == 0) begin
        lo_8 = 29'($urandom);
        hi_8 = 29'($urandom);
      end else begin
        lo_8 = old_lane.value_8 - 29'($urandom % 1024);
        hi_8 = old_lane.value_8 + 29'($urandom % 1024);
      end

      #1;
      written_old = delay_in_old;
      written_new = delay_in_new;
      clk = 1'b1;
      #1;
      clk = 1'b0;
      for (int s = 7; s > 0; s--)
        mode[s] = mode[s-1];
      for (int s = 7; s > 4; s--) begin
        line_old[s] = line_old[s-1];
        line_new[s] = line_new[s-1];
      end
      line_old[4] = written_old;
      line_new[4] = written_new;
      #1;

      // The window value is compared as well as the pass bit, because a
      // wrong key often still lands on the same side of the window.
      if (cycles > 20) begin
        if (hit_old !== hit_new || old_lane.value_8 !== new_lane.value_8 ||
            tc_addr_old !== tc_addr_new || td_addr_old !== td_addr_new) begin
          errors++;
          if (errors <= 10)
            $display("cycle %0d: pass %b/%b value %h/%h tc %h/%h td %h/%h", cycles, hit_old, hit_new,
                     old_lane.value_8, new_lane.value_8, tc_addr_old, tc_addr_new, td_addr_old, td_addr_new);
        end
        hits += hit_old;
        keys += old_lane.value_8 != 0;
      end
    end

    $display("%0d cycles, %0d passes, %0d nonzero values, %0d differences", cycles, hits, keys, errors);
    if (errors != 0 || hits == 0 || keys == 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
