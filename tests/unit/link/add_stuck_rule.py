#!/usr/bin/env python3
"""Add the stuck-pair rule of rtl/link_align.sv to an earlier link_align read from stdin."""

import sys

STUCK_FLAGS = """
  // Stuck pairs, as in rtl/link_align.sv
  logic [PAIRS-1:0]                       stuck_now;
  logic [PAIRS-1:0][$clog2(RUN_LENGTH):0] stuck_run;
  logic [PAIRS-1:0]                       stuck_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) stuck_now <= '0;
    else for (int p = 0; p < PAIRS; p++) stuck_now[p] <= quorum && (raw[p] == 4'b0000 || raw[p] == 4'b1111);
"""

STUCK_RUN = """
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stuck_run  <= '0;
      stuck_seen <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (state != VERIFY) begin
          stuck_run[p]  <= '0;
          stuck_seen[p] <= 1'b0;
        end else if (!stuck_now[p]) begin
          stuck_run[p] <= '0;
        end else if (stuck_run[p] == RUN_LENGTH - 1) begin
          stuck_seen[p] <= 1'b1;
        end else begin
          stuck_run[p] <= stuck_run[p] + 1'b1;
        end
      end
    end
"""

EDITS = [
    ("    else for (int p = 0; p < PAIRS; p++) rotation_now[p] <= quorum ? rotation(raw[p]) : 3'b000;\n",
     "after", STUCK_FLAGS),
    ("  assign checking = (state == CHECK) || (state == VERIFY);\n", "after", STUCK_RUN),
    ("""        end else if (verify_timeout) begin
          state_next = SWEEP_LOAD;
        end
""", "replace", """        end else if (verify_timeout && (stuck_seen & ~done) != '0) begin
          timer_clear = 1'b1;
          state_next  = VERIFY_SETTLE;
        end else if (verify_timeout) begin
          state_next = SWEEP_LOAD;
        end
"""),
]


def main():
    text = sys.stdin.read()
    for anchor, how, insert in EDITS:
        if text.count(anchor) != 1:
            sys.exit(f"add_stuck_rule: anchor found {text.count(anchor)} times: {anchor.strip()[:60]}")
        text = text.replace(anchor, anchor + insert if how == "after" else insert)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
