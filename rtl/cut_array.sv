// Single-object cut array: 64 cut units, their set and combiner memories,
// the object delay line and the register port.
//
// Objects reach the units 16 cycles after the broadcast, through a LUT RAM
// delay line, because the bank of an event is known only with its first
// object and the threshold sets of a pass take 12 cycles to read. The set of
// pass p is read while the broadcast of pass p is in the delay line, and the
// combiner words are read during passes 2 to 4. The conditions of an event
// are combined during its pass 4 and registered 20 cycles after red.start.
module cut_array import gt_pkg::*; (
  input  logic           clk, rst,
  input  bcast_ctl_t     bc_ctl,
  input  object_t [7:0]  bc_obj,
  input  red_ctx_t       red,
  input  logic [1:0]     bank_writable,
  input  reg_req_t       reg_req,
  output reg_rsp_t       reg_rsp,
  output logic [63:0]    cond
);

  localparam int DELAY      = 16;
  localparam int COND_AFTER = 20;
  localparam int SET_UNITS  = 4;
  localparam int CONF_UNITS = 8;
  localparam int OBJ_BITS   = 54;

  // broadcast control, ctl[k] is bc_ctl delayed by k cycles
  bcast_ctl_t ctl [1:DELAY];

  always_ff @(posedge clk)
    if (rst)
      for (int k = 1; k <= DELAY; k++) ctl[k] <= '0;
    else begin
      ctl[1] <= bc_ctl;
      for (int k = 2; k <= DELAY; k++) ctl[k] <= ctl[k - 1];
    end

  // object delay line
  // The sign bits of η and φ are inverted on the way in, so the units
  // compare unsigned values.
  function automatic logic [OBJ_BITS-1:0] pack(object_t o);
    return {o.pt, ~o.eta[13], o.eta[12:0], ~o.phi[12], o.phi[11:0], o.charge,
            o.charge_valid, o.quality, o.isolation, o.valid};
  endfunction

  function automatic object_t unpack(logic [OBJ_BITS-1:0] bits);
    object_t o;
    {o.pt, o.eta, o.phi, o.charge, o.charge_valid, o.quality, o.isolation, o.valid} = bits;
    o.z0 = '0;
    return o;
  endfunction

  // The line is 16 deep, so it goes to LUT RAM, which keeps twelve block
  // RAMs free for the units that need their depth.
  (* ram_style = "distributed" *) logic [8*OBJ_BITS-1:0] line [16];

  logic [8*OBJ_BITS-1:0] line_in, line_out, line_stage;

  always_comb
    for (int c = 0; c < NUM_COLL; c++)
      line_in[c * OBJ_BITS +: OBJ_BITS] = pack(bc_obj[c]);
  logic [3:0]            line_wr, line_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_wr <= 4'd0;
      line_rd <= 4'(2 - DELAY);
    end else begin
      line_wr <= line_wr + 4'd1;
      line_rd <= line_rd + 4'd1;
    end
    line[line_wr] <= line_in;
    line_out      <= line[line_rd];
    line_stage    <= line_out;
  end

  object_t [7:0] obj;

  for (genvar c = 0; c < NUM_COLL; c++) begin : g_obj
    assign obj[c] = unpack(line_stage[c * OBJ_BITS +: OBJ_BITS]);
  end

  // register port
  logic        in_sets, in_combiner, req_bank, effective;
  logic [5:0]  req_unit;
  logic [2:0]  req_set;
  logic [1:0]  req_word;

  assign in_sets     = reg_req.addr[19:12] == 8'h02;
  assign in_combiner = reg_req.addr[19:9] == 11'h018;
  assign req_bank    = in_sets ? reg_req.addr[11] : reg_req.addr[8];
  assign req_unit    = in_sets ? reg_req.addr[10:5] : reg_req.addr[7:2];
  assign req_set     = reg_req.addr[4:2];
  assign req_word    = reg_req.addr[1:0];
  assign effective   = req_word != 2'd3 && (in_combiner || req_set < 3'(NUM_SETS));

  logic        writing, wr_combiner, wr_bank;
  logic [1:0]  wr_step, wr_word;
  logic [5:0]  wr_unit;
  logic [2:0]  wr_set;
  logic [31:0] wr_data;

  always_ff @(posedge clk)
    if (rst) begin
      reg_rsp <= '0;
      writing <= 1'b0;
    end else begin
      reg_rsp.ack   <= 1'b0;
      reg_rsp.err   <= 1'b0;
      reg_rsp.rdata <= '0;
      if (writing) begin
        wr_step <= wr_step + 2'd1;
        if (!wr_combiner || wr_step == 2'd3) begin
          writing     <= 1'b0;
          reg_rsp.ack <= 1'b1;
        end
      end else if (reg_req.req && !reg_rsp.ack) begin
        if (!reg_req.we || !(in_sets || in_combiner) || !bank_writable[req_bank]) begin
          reg_rsp.ack <= 1'b1;
          reg_rsp.err <= 1'b1;
        end else if (!effective)
          reg_rsp.ack <= 1'b1;
        else
          writing <= 1'b1;
        wr_step     <= 2'd0;
        wr_combiner <= in_combiner;
        wr_bank     <= req_bank;
        wr_unit     <= req_unit;
        wr_set      <= req_set;
        wr_word     <= req_word;
        wr_data     <= reg_req.wdata;
      end
    end

  // set memory write, word 2 gains the φ wrap flag in bit 30
  logic [35:0] set_wdata;
  logic [7:0]  set_waddr;

  always_comb begin
    set_wdata = {4'd0, wr_data};
    if (wr_word == 2'd2)
      set_wdata[31:30] = {1'b0, $signed(wr_data[12:0]) > $signed(wr_data[25:13])};
    set_waddr = {wr_bank, wr_unit[1:0], wr_set, wr_word};
  end

  // Combiner memory words, one per load step n = 0 to 3 and in 9-bit lanes
  // that belong to one register word each:
  //   lane 0  word 1: preset bits of subsets 3, 5, 6, 7 at n, bit 3 - n of
  //           the LFSR start of each leg, and in n = 0 the flag for R above 4
  //           on those subsets
  //   lane 1  word 2: preset bits of subsets 9 to 15 at n, the same flag
  //   lanes 2, 3  word 0, bits 17:0 in n = 0 and bits 20:18 in n = 1
  function automatic logic preset(logic [3:0] required, logic [1:0] step);
    return 5'(required) + 5'(step) < 5'd4;
  endfunction

  function automatic logic [3:0] lfsr_start(logic [3:0] required);
    logic [3:0] state;
    state = 4'b0001;
    if (required > 4'd12) return 4'd0;
    for (int n = 0; n < 12; n++)
      if (n < int'(required)) state = {state[0] ^ state[3], state[3:1]};
    return state;
  endfunction

  logic [35:0]     conf_wdata;
  logic [3:0]      conf_lanes;
  logic [5:0]      conf_waddr;
  logic [15:1][3:0] required;

  always_comb begin
    for (int s = 1; s < 16; s++)
      required[s] = wr_data[4 * ((s - 1) % 8) +: 4];
    conf_wdata = '0;
    conf_lanes = '0;
    case (wr_word)
      2'd0: begin
        conf_wdata[35:18] = wr_step == 2'd0 ? wr_data[17:0] : 18'(wr_data[20:18]);
        conf_lanes        = wr_step == 2'd0 ? 4'b1100 : wr_step == 2'd1 ? 4'b0100 : 4'b0000;
      end
      2'd1: begin
        conf_wdata[3:0] = {preset(required[7], wr_step), preset(required[6], wr_step),
                           preset(required[5], wr_step), preset(required[3], wr_step)};
        for (int l = 0; l < 4; l++)
          conf_wdata[4 + l] = lfsr_start(required[1 << l])[3 - wr_step];
        conf_wdata[8]   = wr_step == 2'd0 && (required[3] > 4'd4 || required[5] > 4'd4
                                              || required[6] > 4'd4 || required[7] > 4'd4);
        conf_lanes      = 4'b0001;
      end
      default: begin
        for (int s = 9; s < 16; s++)
          conf_wdata[s] = preset(required[s], wr_step);
        for (int s = 9; s < 16; s++)
          if (wr_step == 2'd0 && required[s] > 4'd4) conf_wdata[16] = 1'b1;
        conf_lanes      = 4'b0010;
      end
    endcase
    conf_waddr = {wr_bank, wr_unit[2:0], wr_step};
  end

  // set reads, word w of unit q of a memory at object index 3q + w
  function automatic logic [3:0] set_word(logic [3:0] index);
    case (index)
      4'd0, 4'd1, 4'd2:  return {2'd0, index[1:0]};
      4'd3, 4'd4, 4'd5:  return {2'd1, 2'(index - 4'd3)};
      4'd6, 4'd7, 4'd8:  return {2'd2, 2'(index - 4'd6)};
      default:           return {2'd3, 2'(index - 4'd9)};
    endcase
  endfunction

  logic [7:0]  set_raddr;
  logic [11:0] set_strobe;

  always_ff @(posedge clk) begin
    set_raddr  <= {ctl[1].bank, set_word(ctl[1].index)[3:2], ctl[1].pass, set_word(ctl[1].index)[1:0]};
    set_strobe <= ctl[1].active ? 12'(1) << ctl[1].index : 12'd0;
  end

  // combiner reads during passes 2 to 4, word n of unit q at step 4q + n
  function automatic logic [5:0] conf_step(bcast_ctl_t c);
    return (c.pass == 3'd3 ? 6'd12 : c.pass == 3'd4 ? 6'd24 : 6'd0) + 6'(c.index);
  endfunction

  function automatic logic conf_reading(bcast_ctl_t c);
    return c.active && c.pass >= 3'd2 && conf_step(c) < 6'd32;
  endfunction

  logic [5:0]  conf_raddr;
  logic [31:0] conf_strobe;
  logic        count_clear;

  always_ff @(posedge clk) begin
    conf_raddr  <= {ctl[1].bank, conf_step(ctl[1])[4:0]};
    conf_strobe <= conf_reading(ctl[1]) ? 32'(1) << conf_step(ctl[1]) : 32'd0;
    count_clear <= ctl[1].active && ctl[1].pass == 3'd1 && ctl[1].index == 4'd11;
  end

  // memories
  logic [NUM_CUTS/SET_UNITS-1:0][35:0]     set_data;
  logic [NUM_CUTS/CONF_UNITS-1:0][35:0]    conf_data;

  for (genvar m = 0; m < NUM_CUTS / SET_UNITS; m++) begin : g_set_mem
    logic [35:0] memory [256];

    always_ff @(posedge clk) begin
      if (writing && !wr_combiner && wr_unit[5:2] == 4'(m))
        memory[set_waddr] <= set_wdata;
      set_data[m] <= memory[set_raddr];
    end
  end

  for (genvar m = 0; m < NUM_CUTS / CONF_UNITS; m++) begin : g_conf_mem
    logic [35:0] memory [64];

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 4; lane++)
        if (writing && wr_combiner && wr_unit[5:3] == 3'(m) && conf_lanes[lane])
          memory[conf_waddr][9 * lane +: 9] <= conf_wdata[9 * lane +: 9];
      conf_data[m] <= memory[conf_raddr];
    end
  end

  // reduction context, held from red.start to the next one
  logic [NUM_REMOVALS-1:0][11:0] red_mask;
  logic [NUM_COLL-1:0]           red_good;
  logic [1:0]                    red_tag;
  logic                          red_seen, red_ok;
  logic [COND_AFTER-2:1]         red_delay;

  always_ff @(posedge clk) begin
    if (red.start) begin
      red_mask <= red.mask;
      red_good <= red.coll_good;
      red_tag  <= red.tag;
    end
    if (rst) begin
      red_seen  <= 1'b0;
      red_ok    <= 1'b0;
      red_delay <= '0;
    end else begin
      red_delay <= {red_delay[COND_AFTER-3:1], red.start};
      if (red.start)
        red_seen <= 1'b1;
      else if (ctl[DELAY].active && ctl[DELAY].pass == 3'd4 && ctl[DELAY].index == 4'd0) begin
        red_seen <= 1'b0;
        red_ok   <= red_seen && red_tag == ctl[DELAY].tag;
      end
    end
  end

  // unit controls, decoded once
  logic [3:0]              vec_write, vec_index, coll_capture;
  logic [NUM_REMOVALS-1:0] mask_bits;
  logic [NUM_COLL-1:0]     good;
  logic [7:0]              conf_any;
  logic                    set_copy;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      vec_write[s]    <= ctl[DELAY - 1].active && ctl[DELAY - 1].pass == 3'(s);
      coll_capture[s] <= ctl[DELAY - 1].active && ctl[DELAY - 1].pass == 3'(s);
    end
    vec_index <= ctl[DELAY - 1].index;
    for (int r = 0; r < NUM_REMOVALS; r++)
      mask_bits[r] <= red_mask[r][ctl[DELAY - 2].index];
    good <= ctl[DELAY - 2].active && ctl[DELAY - 2].pass == 3'd4 ? red_good : '0;
    for (int q = 0; q < 8; q++)
      conf_any[q] <= conf_reading(ctl[1]) && conf_step(ctl[1])[4:2] == 3'(q);
    set_copy <= ctl[DELAY - 3].active && ctl[DELAY - 3].index == 4'd0;
  end

  // Each group of eight units, those of one combiner memory, takes its own
  // register copy of the controls, to keep the nets short.
  for (genvar g = 0; g < NUM_CUTS / CONF_UNITS; g++) begin : g_group
    logic [11:0]              set_load;
    logic [3:0]               group_write, group_index, group_capture;
    logic [NUM_REMOVALS-1:0]  group_mask;
    logic [NUM_COLL-1:0]      group_good;
    logic [31:0]              conf_load;
    logic [7:0]               group_any;
    logic                     copy, clear, update, ok;

    (* keep *) always_ff @(posedge clk) begin
      set_load      <= set_strobe;
      conf_load     <= conf_strobe;
      group_any     <= conf_any;
      clear         <= count_clear;
      update        <= red_delay[COND_AFTER-2];
      ok            <= red_ok;
      group_write   <= vec_write;
      group_index   <= vec_index;
      group_capture <= coll_capture;
      group_mask    <= mask_bits;
      group_good    <= good;
      copy          <= set_copy;
    end

    for (genvar q = 0; q < CONF_UNITS; q++) begin : g_unit
      localparam int U      = CONF_UNITS * g + q;
      localparam int FIRST  = cut_first(U);
      localparam int SECOND = cut_second(U);

      cut_unit unit_i (
        .clk, .rst,
        .set_data     (set_data[U / SET_UNITS]),
        .set_load     (set_load[3 * (U % SET_UNITS) +: 3]),
        .set_copy     (copy),
        .obj_first    (obj[FIRST]),
        .obj_second   (obj[SECOND]),
        .vec_write    (group_write),
        .vec_index    (group_index),
        .coll_capture (group_capture),
        .mask_bits    (group_mask),
        .good_first   (group_good[FIRST]),
        .good_second  (group_good[SECOND]),
        .conf_data    (conf_data[g]),
        .conf_load    (conf_load[4 * q +: 4]),
        .conf_any     (group_any[q]),
        .count_clear  (clear),
        .red_ok       (ok),
        .cond_update  (update),
        .cond         (cond[U])
      );
    end
  end

endmodule
