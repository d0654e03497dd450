// Machine-domain timing: command decoder, bunch-crossing, frame and orbit
// counters, and the markers that start the core and output frames.
// Every counter here is aligned to the registered command bit, so a command
// takes effect at the edge that consumes its last code bit. The output marker
// and its companions are plain registers that the output domain samples
// directly, because the output clock is locked to this one.
module machine_timing
  import gt_pkg::*;
(
  input  logic                         mach_clk,
  input  logic                         mach_rst,
  input  logic                         cmd_in,

  output logic                         slot_marker_tg,
  output logic                         ec0_tg,
  output logic                         out_frame,
  output logic                         out_dead,
  output logic                         out_start,
  output logic                         out_ls_end,

  input  logic [NUM_LINKS-1:0]         trailer_seen,
  output logic [NUM_LINKS-1:0][5:0]    arrival,

  input  logic                         core_clk,
  input  logic                         core_rst,
  input  reg_req_t                     reg_req,
  output reg_rsp_t                     reg_rsp
);

  localparam logic [6:0] CODE_BC0    = 7'h01;
  localparam logic [6:0] CODE_EC0    = 7'h02;
  localparam logic [6:0] CODE_DT_ON  = 7'h03;
  localparam logic [6:0] CODE_DT_OFF = 7'h04;
  localparam logic [6:0] CODE_START  = 7'h05;

  // BC0 arrives with its start bit at crossing 3563, and the code is complete
  // seven periods later, so the counter is loaded with the crossing after that.
  localparam logic [11:0] BX_AFTER_BC0 = 12'd7;
  localparam int          ARRIVAL_SYNC = 2;

  // command decoder
  logic       cmd_q;
  logic       receiving;
  logic [2:0] bit_count;
  logic [6:0] code;

  wire [6:0] code_next = {code[5:0], cmd_q};
  wire       code_done = receiving && bit_count == 3'd6;
  wire       is_bc0    = code_done && code_next == CODE_BC0;
  wire       is_ec0    = code_done && code_next == CODE_EC0;
  wire       is_dt_on  = code_done && code_next == CODE_DT_ON;
  wire       is_dt_off = code_done && code_next == CODE_DT_OFF;
  wire       is_start  = code_done && code_next == CODE_START;
  wire       is_bad    = code_done && !(code_next inside {[CODE_BC0:CODE_START]});

  always_ff @(posedge mach_clk) begin
    cmd_q <= cmd_in;
    if (mach_rst) begin
      receiving <= 1'b0;
      bit_count <= '0;
      code      <= '0;
    end else if (!receiving) begin
      receiving <= cmd_q;
      bit_count <= '0;
    end else begin
      code      <= code_next;
      bit_count <= bit_count + 3'd1;
      if (code_done)
        receiving <= 1'b0;
    end
  end

  // counters
  logic [11:0] bx;
  logic [5:0]  frame;
  logic [31:0] orbit;
  logic        bc0_seen;
  logic        dead;
  logic [31:0] bad_commands;
  logic [5:0]  slot_phase;
  logic [5:0]  out_phase;

  wire  orbit_end = bx == 12'(ORBIT_BX - 1);
  wire  [5:0] frame_next = is_bc0 ? 6'(BX_AFTER_BC0 % FRAME_PERIODS)
                         : frame == 6'(FRAME_PERIODS - 1) ? 6'd0 : frame + 6'd1;

  always_ff @(posedge mach_clk) begin
    if (mach_rst) begin
      bx           <= '0;
      frame        <= '0;
      orbit        <= '0;
      bc0_seen     <= 1'b0;
      dead         <= 1'b0;
      bad_commands <= '0;
    end else begin
      frame <= frame_next;
      if (is_bc0) begin
        bx       <= BX_AFTER_BC0;
        bc0_seen <= 1'b1;
      end else begin
        bx <= orbit_end ? '0 : bx + 12'd1;
      end
      if (orbit_end && !is_bc0)
        orbit <= orbit + 32'd1;
      if (is_dt_on)
        dead <= 1'b1;
      else if (is_dt_off)
        dead <= 1'b0;
      if (is_bad)
        bad_commands <= bad_commands + 32'd1;
    end
  end

  // luminosity section of 2^18 orbits
  wire section_end = orbit_end && !is_bc0 && orbit[17:0] == 18'h3FFFF;

  // markers and commands for the other domains
  logic start_pending;
  logic section_pending;

  // An output frame lasts one event period, and the output unit restarts
  // its frame at every marker. A SLOT_PHASE write or a BC0 can bring the
  // marker period closer than that, so a marker is only sent a whole event
  // period after the previous one, and the event in between has no record.
  // The count has no reset, because the frame in progress outlives a
  // machine reset.
  logic [5:0] since_frame = 6'(FRAME_PERIODS - 1);
  wire        frame_due   = frame_next == out_phase && since_frame == 6'(FRAME_PERIODS - 1);

  always_ff @(posedge mach_clk)
    if (!mach_rst && frame_due)
      since_frame <= '0;
    else if (since_frame != 6'(FRAME_PERIODS - 1))
      since_frame <= since_frame + 6'd1;

  // The two toggles are not reset. Clearing one that stood at 1 would show
  // the core a marker that was never sent, and the store would then start a
  // slot off the grid and send the record of an old event again.
  initial begin
    slot_marker_tg = 1'b0;
    ec0_tg         = 1'b0;
  end

  always_ff @(posedge mach_clk) begin
    if (!mach_rst) begin
      if (frame_next == slot_phase)
        slot_marker_tg <= ~slot_marker_tg;
      if (is_ec0)
        ec0_tg <= ~ec0_tg;
    end
  end

  always_ff @(posedge mach_clk) begin
    if (mach_rst) begin
      out_frame       <= 1'b0;
      out_dead        <= 1'b0;
      out_start       <= 1'b0;
      out_ls_end      <= 1'b0;
      start_pending   <= 1'b0;
      section_pending <= 1'b0;
    end else begin
      out_dead  <= is_dt_on ? 1'b1 : is_dt_off ? 1'b0 : dead;
      out_frame <= frame_due;
      if (frame_due) begin
        out_start       <= start_pending || is_start;
        out_ls_end      <= section_pending || section_end;
        start_pending   <= 1'b0;
        section_pending <= 1'b0;
      end else begin
        out_start  <= 1'b0;
        out_ls_end <= 1'b0;
        if (is_start)
          start_pending <= 1'b1;
        if (section_end)
          section_pending <= 1'b1;
      end
    end
  end

  // arrival stamps
  logic [NUM_LINKS-1:0][2:0] trailer_sync;

  always_ff @(posedge mach_clk) begin
    for (int n = 0; n < NUM_LINKS; n++) begin
      trailer_sync[n] <= {trailer_sync[n][1:0], trailer_seen[n]};
      if (mach_rst)
        arrival[n] <= '0;
      else if (trailer_sync[n][2] != trailer_sync[n][1])
        arrival[n] <= frame >= 6'(ARRIVAL_SYNC) ? frame - 6'(ARRIVAL_SYNC)
                                                : frame + 6'(FRAME_PERIODS - ARRIVAL_SYNC);
    end
  end

  // register port
  logic        far_req;
  logic        far_we;
  logic [19:0] far_addr;
  logic [31:0] far_wdata;
  logic [31:0] far_rdata;

  wire [7:0] core_offset = reg_req.addr[7:0];
  wire refuse = reg_req.addr[19:8] != 12'h001
             || core_offset > 8'h03
             || (reg_req.we && core_offset != 8'h00)
             || (reg_req.we && reg_req.wdata > 32'(FRAME_PERIODS - 1));

  out_reg_bridge bridge (
    .core_clk, .core_rst, .reg_req, .refuse, .reg_rsp,
    .far_clk   (mach_clk),
    .far_rst   (mach_rst),
    .far_req, .far_we, .far_addr, .far_wdata,
    .far_done  (far_req),
    .far_rdata,
    .far_err   (1'b0)
  );

  always_comb begin
    case (far_addr[1:0])
      2'd0:    far_rdata = 32'(slot_phase);
      2'd1:    far_rdata = {18'd0, bc0_seen, dead, bx};
      2'd2:    far_rdata = orbit;
      default: far_rdata = bad_commands;
    endcase
  end

  always_ff @(posedge mach_clk) begin
    if (mach_rst) begin
      slot_phase <= '0;
      out_phase  <= 6'(OUT_OFFSET % FRAME_PERIODS);
    end else begin
      if (far_req && far_we)
        slot_phase <= far_wdata[5:0];
      out_phase <= slot_phase + 6'(OUT_OFFSET % FRAME_PERIODS) >= 6'(FRAME_PERIODS)
                 ? slot_phase + 6'(OUT_OFFSET % FRAME_PERIODS) - 6'(FRAME_PERIODS)
                 : slot_phase + 6'(OUT_OFFSET % FRAME_PERIODS);
    end
  end

endmodule
