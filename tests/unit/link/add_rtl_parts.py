#!/usr/bin/env python3
"""Put everything of rtl/link_align.sv but its scorer into an earlier link_align read from stdin."""

import os
import sys

RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "rtl", "link_align.sv")

# Parts taken whole from the RTL: its first and end line, then the first and
# end line of the part it replaces in the earlier module. An end line is not
# included, and None stands for the end of the file.
PARTS = [
    ("module link_align #(", ") (", "module link_align #(", ") ("),
    ("  input  logic                      clk,", "\n);\n", "  input  logic                      clk,", "\n);\n"),
    ("  localparam int LAST", "  state_t      state;", "  localparam int LAST", "  state_t      state;"),
    ("  // runs of equal settings", "  // Comparisons registered a cycle ahead.",
     "  // Per pair check.", "  // Comparisons registered a cycle ahead."),
    ("  logic             timer_clear;", "  // The candidates of the next step",
     "  logic             timer_clear;", "  // Results go through a four-stage pipeline"),
    ("  // slips of a lock", None, "  // sequence", None),
]

# The earlier scorer closes a run one setting below the coming one, and a
# sweep step is SWEEP_STEP settings now.
BELOW = ("setting_below", "(setting[0] - 7'(SWEEP_STEP))")


def once(text, part, where):
    if text.count(part) != 1:
        sys.exit(f"add_rtl_parts: found {text.count(part)} times in {where}: {part.strip()[:60]}")
    return text.index(part)


def span(text, first, end, where):
    start = once(text, first, where)
    if end is None:
        return start, len(text)
    if end not in text[start:]:
        sys.exit(f"add_rtl_parts: no end in {where}: {end.strip()[:60]}")
    return start, text.index(end, start)


def main():
    with open(RTL) as handle:
        rtl = handle.read()
    text = sys.stdin.read()

    for rtl_first, rtl_end, old_first, old_end in PARTS:
        start, stop = span(rtl, rtl_first, rtl_end, "rtl/link_align.sv")
        old_start, old_stop = span(text, old_first, old_end, "the earlier link_align")
        text = text[:old_start] + rtl[start:stop] + text[old_stop:]

    if text.count(BELOW[0]) != 2:
        sys.exit(f"add_rtl_parts: expected the earlier scorer to read {BELOW[0]} twice")
    text = text.replace(BELOW[0], BELOW[1])
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
