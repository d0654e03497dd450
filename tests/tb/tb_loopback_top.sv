// Behavioural stand-in for gt_top that tests the testbench on its own. It
// deserializes the links, answers the registers that the sequence uses and
// sends the model's records on the design's slot grid, with the last bit 73
// periods after the slot marker. Plusargs make it send one wrong record, a
// wrong CRC or a late record.
module tb_loopback_host (
  input  logic                core_clk,
  output gt_pkg::reg_req_t    request,
  input  gt_pkg::reg_rsp_t    response
);
  gt_pkg::reg_req_t bus_req;
  gt_pkg::reg_rsp_t bus_rsp;
  logic clk;
  assign clk = core_clk;
  assign request = bus_req;
  assign bus_rsp = response;
endmodule

module tb_loopback_top (
  input  logic       link0_clk,
  input  logic [4:0] link0_data,
  input  logic       link1_clk,
  input  logic [4:0] link1_data,
  input  logic       link2_clk,
  input  logic [4:0] link2_data,
  input  logic       link3_clk,
  input  logic [4:0] link3_data,
  input  logic       ttc_clk,
  input  logic       ttc_cmd,
  output logic [1:0] out_data,
  output logic       out_clk,
  input  logic       osc25,
  input  logic       eth_rxc,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd,
  output logic       eth_mdc,
  inout  wire        eth_mdio,
  output logic       eth_rst_n,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso,
  output logic       flash_wp_n,
  output logic       flash_hold_n,
  output logic       reconfig_n
);
  import tb_pkg::*;

  assign {eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_rst_n} = '0;
  assign {flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, reconfig_n} = '1;

  // core clock for the register bus
  logic core_clk = 1'b0;
  always #7143 core_clk = ~core_clk;

  gt_pkg::reg_req_t request;
  gt_pkg::reg_rsp_t response = '0;
  tb_loopback_host u_host (.core_clk(core_clk), .request(request), .response(response));

  // link receivers

  logic        rx_clk [4];
  logic [4:0]  rx_data [4];
  assign rx_clk = '{link0_clk, link1_clk, link2_clk, link3_clk};
  assign rx_data = '{link0_data, link1_data, link2_data, link3_data};

  bit          aligned [4];
  int          arrival [4];
  longint      trailer_at [4];
  int          trailer_event [4];
  bit          trailer_ok [4];

  for (genvar n = 0; n < 4; n++) begin : g_rx
    logic [11:0] history = '0;
    logic [63:0] words [26];
    int          position = -1;

    always @(rx_clk[n]) begin
      logic [4:0] sampled;
      int s;
      #(UI_PS / 2.0);
      sampled = rx_data[n];
      history = {history[10:0], sampled[0]};
      if (position >= 0) begin
        for (int p = 0; p < 5; p++) begin
          s = 20 * (position / 4) + 4 * p + position % 4;
          if (s < 1664) words[s / 64][63 - s % 64] = sampled[p];
        end
        position++;
        if (position == 336) begin
          position = -1;
          trailer_at[n] = period_at($realtime);
          arrival[n] = int'(trailer_at[n] % 36);
          trailer_event[n] = int'(words[25][63:32]);
          trailer_ok[n] = packet_crc(words) == words[25][31:0];
        end
      end else if (history == 12'b1100_1100_1010) begin
        position = 0;
        aligned[n] = 1;
      end
    end
  end

  // registers

  int  slot_phase = 0;
  bit  active_bank = 0;
  bit  swap_pending = 0;
  int  bad_commands = 0;

  always @(posedge core_clk) begin
    response <= '0;
    if (request.req && !response.ack) begin
      response.ack <= 1'b1;
      if (request.we) begin
        if (request.addr == 20'h002 && request.wdata[1]) begin
          swap_pending <= 1'b1;
          fork
            begin
              #2000000;
              active_bank = ~active_bank;
              swap_pending = 1'b0;
            end
          join_none
        end
        if (request.addr == 20'h100) slot_phase <= int'(request.wdata[5:0]);
      end else begin
        case (request.addr) inside
          20'h000: response.rdata <= 32'h47544331;
          20'h001: response.rdata <= 32'h00010000;
          20'h003: response.rdata <= {30'd0, swap_pending, active_bank};
          20'h100: response.rdata <= 32'(slot_phase);
          20'h103: response.rdata <= 32'(bad_commands);
          [20'h200:20'h2FF]:
            case (request.addr[5:0])
              6'h0: response.rdata <= {30'd0, aligned[request.addr[7:6]], 1'b1};
              6'h1: response.rdata <= 32'(arrival[request.addr[7:6]]);
              default: response.rdata <= '0;
            endcase
          default: response.err <= 1'b1;
        endcase
      end
    end
  end

  // unknown command codes
  initial begin
    logic [7:0] code;
    forever begin
      @(posedge ttc_clk);
      if (ttc_cmd) begin
        for (int i = 0; i < 7; i++) begin
          @(posedge ttc_clk);
          code = {code[6:0], ttc_cmd};
        end
        if (code[6:0] > 7'h05 || code[6:0] == 7'h00) bad_commands++;
      end
    end
  end

  // records: the model's where it has one, at the real slot grid

  logic [383:0] model_record [MAX_EVENTS];
  logic [383:0] model_alternate [MAX_EVENTS];
  bit           model_has [MAX_EVENTS];
  bit           model_has_alternate [MAX_EVENTS];
  int           flip_event = -1, crc_event = -1, late_event = -1, cut_record = -1;
  int           rejoin_events = 4;

  initial begin
    string dir, line;
    int fd, count, number;
    logic [383:0] r, alt;
    void'($value$plusargs("stub_flip_event=%d", flip_event));
    void'($value$plusargs("stub_crc_event=%d", crc_event));
    void'($value$plusargs("stub_late_event=%d", late_event));
    void'($value$plusargs("stub_cut_record=%d", cut_record));
    void'($value$plusargs("stub_rejoin_events=%d", rejoin_events));
    if ($value$plusargs("vectors=%s", dir)) begin
      #1;
      fd = $fopen({dir, "/records.txt"}, "r");
      while (fd != 0 && $fgets(line, fd) > 0) begin
        if (first_word(line) == "") continue;
        count = word_count(line);
        void'($sscanf(line, "%d %h %h", number, r, alt));
        model_record[number - first_event] = r;
        model_has[number - first_event] = 1;
        if (count == 3) begin
          model_alternate[number - first_event] = alt;
          model_has_alternate[number - first_event] = 1;
        end
      end
      if (fd != 0) $fclose(fd);
    end
  end

  logic [383:0] send_record [$];
  longint       send_last [$];

  function automatic logic [383:0] make_record(int number, bit acquired);
    logic [383:0] r = '0;
    int index = number - first_event;
    int alternate_until;
    r[383:376] = 8'hA5;
    r[375:344] = 32'(number);
    r[336] = active_bank;
    r[27] = acquired;
    if (acquired && index >= 0 && index < MAX_EVENTS && model_has[index]) begin
      r = model_record[index];
      // a rejoining link is taken back some events after its clock returns
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < loss_count[n]; i++) begin
          alternate_until = loss_first[n][i] + loss_frames[n][i] + rejoin_events;
          if (model_has_alternate[index] && number >= loss_first[n][i] && number < alternate_until)
            r = model_alternate[index];
        end
      if (number == flip_event) r[200] = ~r[200];
    end
    r[15:0] = record_crc(r);
    if (number == crc_event) r[0] = ~r[0];
    return r;
  endfunction

  // slot marker at frame period P: the newest trailer in the last frame
  always @(posedge ttc_clk) begin
    longint k;
    int number;
    bit any;
    k = machine_period;
    if (k >= 36 && k % 36 == slot_phase) begin
      any = 0;
      for (int n = 0; n < 4; n++)
        if (trailer_at[n] > k - 36 && trailer_at[n] <= k && trailer_ok[n]) begin
          any = 1;
          number = trailer_event[n];
        end
      send_record.push_back(make_record(any ? number : 0, any));
      send_last.push_back(k + 73 + (any && number == late_event ? 1 : 0));
    end
  end

  // Output serializer, twelve bits per machine period. +stub_cut_record
  // starts that record again after its 24th byte, as a second frame
  // marker would.
  initial begin
    logic [383:0] record;
    longint last_bit = -1;
    longint j;
    int     records = 0;
    bit     cut = 0;
    out_clk = 1'b0;
    out_data = 2'b00;
    #(T0_PS);
    for (longint n = 0; ; n++) begin
      #(T0_PS + real'(n) * UI_PS - $realtime);
      out_clk = n % 2 == 0;
      if (last_bit < n - 1 && send_last.size() > 0 && 12 * (send_last[0] + 1) - 196 <= n) begin
        last_bit = 12 * (send_last.pop_front() + 1) - 1;
        record = send_record.pop_front();
        cut = records == cut_record;
        records++;
      end
      j = n - (last_bit - 191);
      if (cut && j == 96) begin
        last_bit += 100;
        j = -4;
        cut = 0;
      end
      if (j >= 0 && j < 192)
        out_data = {record[382 - 2 * j], record[383 - 2 * j]};
      else if (j >= -4 && j < 0)
        out_data = (j == -4 || j == -2) ? 2'b11 : 2'b00;
      else
        out_data = n % 4 < 2 ? 2'b11 : 2'b00;
    end
  end

endmodule
