// One of the eight algorithm datapaths, for algorithms 8g + LANE, g = 0 to 35.
// A group enters every frame cycle and passes seven one-cycle stages, A to F.
// The algorithm words are held here, while the prescale accumulators and the
// pre-counters of all eight lanes sit in shared block RAM in algo_unit, which
// is read ahead of the stage that needs the value.
module algo_lane
  import gt_pkg::*;
(
  input  logic                out_clk,

  // algorithm words, host side
  input  logic                word_we,
  input  logic [6:0]          word_addr,
  input  logic [98:0]         word_data,
  input  logic [10:0]         word_bytes,

  // evaluation, one group per cycle
  input  logic                eval_valid,
  input  logic [5:0]          eval_group,
  input  logic                eval_bank,
  input  logic [NUM_COND-1:0] cond,
  input  logic                fresh,
  input  logic                clear_accumulators,
  input  logic                dead,

  // accumulator row, block RAM output at R and write data at F
  input  logic [49:0]         accumulator_read,
  output logic [49:0]         accumulator_write,

  // results at stage F
  output logic                accepted,
  output logic                preview_accepted,
  output logic [7:0]          trigger_types,

  // pre-counter entry at E or in a fetch, write data at F
  input  logic [11:0]         pre_read,
  input  logic [1:0]          pre_bypass,
  input  logic [1:0]          pre_bypass_update,
  output logic [11:0]         pre_write,
  input  logic                count_old_valid,
  input  logic                flush_read,
  output logic [11:0]         flush_value,
  output logic                pre_overflow
);

  // stage A: algorithm word address
  // The word is split at bit 36. The literals are read here and the types and
  // prescales two cycles later, so that they need not be carried through B and R.
  // The host writes only a bank that is not in use, so no collision logic
  (* no_rw_check *) logic [35:0] literal_mem [128];
  (* no_rw_check *) logic [62:0] setting_mem [128];
  logic [35:0] literal_read;
  logic [62:0] setting_read;

  always_ff @(posedge out_clk) begin
    if (word_we)
      for (int i = 0; i < 4; i++)
        if (word_bytes[i])
          literal_mem[word_addr][9*i +: 9] <= word_data[9*i +: 9];
    literal_read <= literal_mem[{eval_bank, eval_group}];
  end

  // stages B and R: the block output is registered twice, so that the first
  // register can sit next to the block, whose clock to output alone is 5 ns
  logic        valid_b, valid_r, valid_c, valid_d, valid_e, valid_f;
  logic [5:0]  group_b, group_r;
  logic        bank_b, bank_r;
  logic [35:0] literal_r, literal_c;

  always_ff @(posedge out_clk) begin
    valid_b   <= eval_valid;
    group_b   <= eval_group;
    bank_b    <= eval_bank;
    valid_r   <= valid_b;
    group_r   <= group_b;
    bank_r    <= bank_b;
    literal_r <= literal_read;
    valid_c   <= valid_r;
    literal_c <= literal_r;
  end

  // stage R: the upper index bits of each literal pick a slice of 16 conditions
  logic [127:0]      cond_wide;
  logic [3:0][15:0]  slice_c;

  assign cond_wide = {{(128 - NUM_COND){1'b0}}, cond};

  always_ff @(posedge out_clk)
    for (int l = 0; l < 4; l++)
      slice_c[l] <= cond_wide[16 * literal_r[9*l + 4 +: 3] +: 16];

  // stage R: types and prescales, word bits 98 to 36
  always_ff @(posedge out_clk) begin
    if (word_we)
      for (int i = 0; i < 7; i++)
        if (word_bytes[4 + i])
          setting_mem[word_addr][9*i +: 9] <= word_data[36 + 9*i +: 9];
    setting_read <= setting_mem[{bank_r, group_r}];
  end

  // stage R: accumulator row from the unit
  logic [49:0] accumulator_c;

  always_ff @(posedge out_clk)
    accumulator_c <= accumulator_read;

  // stage C: literal selects, block RAM outputs into registers
  logic [3:0]   literal_d, enable_d;
  logic [7:0]   types_d, types_e;
  logic [23:0]  scale_d, scale_e;
  logic [23:0]  preview_scale_d, preview_scale_e;
  logic         scale_set_e, preview_scale_set_e;
  logic [24:0]  count_d, preview_count_d;

  always_ff @(posedge out_clk) begin
    valid_d <= valid_c;
    for (int l = 0; l < 4; l++) begin
      literal_d[l] <= slice_c[l][literal_c[9*l +: 4]] ^ literal_c[9*l + 7];
      enable_d[l]  <= literal_c[9*l + 8] && fresh;
    end
    types_d         <= setting_read[7:0];
    scale_d         <= setting_read[32:9];
    preview_scale_d <= setting_read[59:36];
    {count_d, preview_count_d} <= clear_accumulators ? '0 : accumulator_c;
  end

  // stage D: AND of the literals and the accumulator step
  logic        fire_e, fire_f;
  logic [24:0] step_e, preview_step_e;

  // The step saturates, which only matters for a prescale below 1.0 or of
  // zero, where the count would otherwise grow without bound.
  function automatic logic [24:0] add_step(logic [24:0] count);
    logic [25:0] sum;
    sum = {1'b0, count} + 26'd100;
    return sum[25] ? '1 : sum[24:0];
  endfunction

  wire fire_d = |enable_d && &(literal_d | ~enable_d);

  always_ff @(posedge out_clk) begin
    valid_e         <= valid_d;
    fire_e          <= fire_d;
    types_e         <= types_d;
    scale_e         <= scale_d;
    preview_scale_e <= preview_scale_d;
    scale_set_e     <= scale_d != '0;
    preview_scale_set_e <= preview_scale_d != '0;
    step_e          <= fire_d ? add_step(count_d) : count_d;
    preview_step_e  <= fire_d ? add_step(preview_count_d) : preview_count_d;
  end

  // stage E: compare with the prescale
  // Both outcomes are registered and stage F picks one, to keep the accept
  // off the wide selects.
  logic [25:0] rest_e, preview_rest_e;
  logic [24:0] step_f, preview_step_f, rest_f, preview_rest_f;
  logic        preview_f;
  logic [7:0]  types_f;

  always_comb begin
    rest_e         = {1'b0, step_e} - {2'b0, scale_e};
    preview_rest_e = {1'b0, preview_step_e} - {2'b0, preview_scale_e};
  end

  always_ff @(posedge out_clk) begin
    valid_f          <= valid_e;
    fire_f           <= fire_e;
    accepted         <= fire_e && scale_set_e && !rest_e[25];
    preview_f        <= fire_e && preview_scale_set_e && !preview_rest_e[25];
    types_f          <= types_e;
    step_f           <= step_e;
    preview_step_f   <= preview_step_e;
    rest_f           <= rest_e[24:0];
    preview_rest_f   <= preview_rest_e[24:0];
  end

  assign preview_accepted = preview_f;
  assign trigger_types    = accepted ? types_f : '0;

  // stage F: accumulator write-back
  assign accumulator_write = {accepted ? rest_f : step_f,
                              preview_f ? preview_rest_f : preview_step_f};

  // stage F: pre-counter update
  // The entry from the unit misses the writes of the last two cycles. Bit 0
  // of pre_bypass marks a write in the last cycle to this entry and bit 1 one
  // in the cycle before, either a stage F update or a flush, which writes zero.
  logic [11:0] pre_f, pre_value;
  logic [11:0] pre_new, pre_last, pre_older;
  logic [3:0]  increments;

  assign increments = {accepted && !dead, preview_accepted, accepted, fire_f};

  always_comb begin
    pre_value = pre_read;
    if (pre_bypass[1])
      pre_value = pre_bypass_update[1] ? pre_older : '0;
    if (pre_bypass[0])
      pre_value = pre_bypass_update[0] ? pre_last : '0;
  end

  always_ff @(posedge out_clk) begin
    if (valid_e)
      pre_f <= pre_value;
    if (flush_read)
      flush_value <= pre_value;
    pre_last  <= pre_new;
    pre_older <= pre_last;
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      pre_new[3*k +: 3] = (count_old_valid ? pre_f[3*k +: 3] : 3'd0) + 3'(increments[k]);
  end

  assign pre_write = pre_new;

  always_ff @(posedge out_clk) begin
    pre_overflow <= 1'b0;
    if (valid_f && count_old_valid)
      for (int k = 0; k < 4; k++)
        if (pre_f[3*k +: 3] == 3'd7 && increments[k])
          pre_overflow <= 1'b1;
  end

endmodule
