// Combiner output and menu bank use of the cut array

module cut_schedule_check (
  input logic             clk,
  input logic             rst,
  input logic [1:0]       set4_window,
  input logic [7:0][35:0] conf_data,
  input logic             set_reading,
  input logic             set_bank,
  input logic             conf_reading,
  input logic             conf_bank,
  input logic             set_write,
  input logic             conf_write,
  input logic             write_bank
);

  // hits on the subset counters
  // A unit's links are good only in its set 4 window, which is taken at
  // FLAG_AT - 3 and reaches the leg register four cycles later. The counters
  // of two or more legs shift in bits 3:0 and 15:9 of the combiner output on
  // every hit, so those must read zero whenever a hit can come.
  localparam logic [35:0] SHIFTED_BITS = 36'h0_0000_FE0F;

  logic [4:1] hit_window;
  logic       hit_possible;

  always_ff @(posedge clk)
    if (rst)
      hit_window <= '0;
    else
      hit_window <= {hit_window[3:1], |set4_window};

  assign hit_possible = hit_window[4];

  always_ff @(posedge clk)
    if (!rst)
      for (int g = 0; g < 8; g++)
        assert (!(hit_possible && (conf_data[g] & SHIFTED_BITS) != '0))
          else $error("cut schedule: combiner memory %0d reads %09h while a subset counter can take a hit",
                      g, conf_data[g]);

  // banks in use
  // The set and combiner memories carry no_rw_check, and an event reads
  // its own bank through them from the first set read of pass 0 to the last
  // of pass 4 (object 5). A write into that bank meanwhile would read
  // differently on the device than in simulation, or give the event a
  // mixed menu. The reads are synchronous, so the first and last read
  // cycles count too.
  logic  any_write;
  string write_kind;

  assign any_write  = set_write || conf_write;
  assign write_kind = set_write ? "set" : "combiner";

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(any_write && set_reading && write_bank == set_bank))
        else $error("cut schedule: %s write to bank %0d while an event reads its sets",
                    write_kind, write_bank);
      assert (!(any_write && conf_reading && write_bank == conf_bank))
        else $error("cut schedule: %s write to bank %0d while an event reads its combiner words",
                    write_kind, write_bank);
    end

endmodule

bind cut_array cut_schedule_check cut_check (
  .clk,
  .rst,
  .set4_window  ({in_window(ctl[FLAG_AT - 3], 1, 4), in_window(ctl[FLAG_AT - 3], 0, 4)}),
  .conf_data,
  .set_reading  (ctl[SET_READ_AT + 1].active
                 && !(ctl[SET_READ_AT + 1].pass == 3'd4 && ctl[SET_READ_AT + 1].index > 4'd5)),
  .set_bank     (set_raddr[6]),
  .conf_reading (conf_read),
  .conf_bank    (conf_raddr[5]),
  .set_write    (set_we != '0),
  .conf_write   (conf_we != '0),
  .write_bank   (wr_bank)
);
