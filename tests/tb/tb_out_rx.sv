// Deserializer for the output link: finds the start pattern, assembles each
// 384-bit record, checks its CRC-16 and queues it with its timing
module tb_out_rx (
  input logic       out_clk,
  input logic [1:0] out_data
);
  import tb_pkg::*;

  // received records for the scoreboard
  logic [383:0] record_q [$];
  longint       last_period_q [$];
  longint       start_period_q [$];
  int           received = 0;
  int           crc_errors = 0;

  // machine periods in which a reset may garble a record
  longint       disturbed_from = -1, disturbed_to = -1;

  // sample at the middle of the bit, the clock being edge aligned
  real    sample_ps = UI_PS / 2.0;
  int     corrupt_record = -1;
  int     corrupt_bit = 100;

  logic [11:0]  history [2] = '{'0, '0};
  logic [383:0] record;
  int           position = -1;
  longint       start_period;

  // Between two records the byte boundary is kept, and every line byte must
  // be idle or a start pattern. A line held at 1 (an output frame reset or a
  // stopped clock) ends the gap, and the next start is looked for afresh.
  bit           in_gap = 0;
  int           gap_bits = 0;
  int           gap_bytes = 0;
  int           frame_errors = 0;
  logic [383:0] last_record;

  initial begin
    void'($value$plusargs("out_sample_ps=%f", sample_ps));
    void'($value$plusargs("corrupt_record=%d", corrupt_record));
    void'($value$plusargs("corrupt_bit=%d", corrupt_bit));
  end

  always @(out_clk) begin
    logic [1:0] sampled;
    #(sample_ps);
    sampled = out_data;
    history[0] = {history[0][10:0], sampled[0]};
    history[1] = {history[1][10:0], sampled[1]};

    if (position >= 0) begin
      record[383 - 2 * position] = sampled[0];
      record[382 - 2 * position] = sampled[1];
      position++;
      if (position == 192) begin
        position = -1;
        finish_record();
        in_gap = 1;
        gap_bits = 0;
        gap_bytes = 0;
      end
    end else if (in_gap) begin
      gap_bits++;
      if (gap_bits == 4) begin
        gap_bits = 0;
        gap_byte();
      end
    end else if (history[0] == 12'b1100_1100_1010 && history[1] == 12'b1100_1100_1010) begin
      position = 0;
      start_period = period_at($realtime);
    end
  end

  // one line byte after a record, on its boundary
  function automatic void gap_byte();
    logic [3:0] pair0 = history[0][3:0], pair1 = history[1][3:0];
    if (pair0 == 4'b1100 && pair1 == 4'b1100) begin
      gap_bytes++;
    end else if (pair0 == 4'b1010 && pair1 == 4'b1010) begin
      in_gap = 0;
      position = 0;
      start_period = period_at($realtime);
    end else if (pair0 == 4'b1111 && pair1 == 4'b1111) begin
      in_gap = 0;
      note($sformatf("output: line held at 1 from %0d bytes after record %0d", gap_bytes, received - 1));
    end else begin
      in_gap = 0;
      frame_errors++;
      fail($sformatf("output: frame cut, line byte %02h %0d bytes after the end of record %0d (%02h %02h %02h %02h %02h %02h %02h %02h ...)",
                     {pair0[3], pair1[3], pair0[2], pair1[2], pair0[1], pair1[1], pair0[0], pair1[0]}, gap_bytes,
                     received - 1, last_record[383:376], last_record[375:368], last_record[367:360],
                     last_record[359:352], last_record[351:344], last_record[343:336], last_record[335:328],
                     last_record[327:320]));
    end
  endfunction

  function automatic void finish_record();
    if (received == corrupt_record) begin
      record[corrupt_bit] = ~record[corrupt_bit];
      note($sformatf("output: bit %0d of record %0d flipped on purpose", corrupt_bit, received));
    end
    received++;
    last_record = record;
    if (record_crc(record) !== record[15:0]) begin
      crc_errors++;
      if (period_at($realtime) >= disturbed_from && period_at($realtime) <= disturbed_to)
        note($sformatf("output: record %0d CRC %04h, computed %04h, while a reset disturbs the board",
                       received - 1, record[15:0], record_crc(record)));
      else
        fail($sformatf("output: record %0d (event %0d) CRC %04h, computed %04h",
                       received - 1, record[375:344], record[15:0], record_crc(record)));
      return;
    end
    record_q.push_back(record);
    last_period_q.push_back(period_at($realtime));
    start_period_q.push_back(start_period);
  endfunction

endmodule
