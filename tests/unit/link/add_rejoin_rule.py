#!/usr/bin/env python3
"""Add the rejoin rule of rtl/link_align.sv to an earlier link_align read from stdin."""

import os
import sys

RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "rtl", "link_align.sv")

# parts taken whole from the RTL, each from its first line up to (not
# including) its end line, which both modules share
PARTS = [
    ("  parameter int VERIFY_WAIT", ") ("),
    ("  typedef enum logic [3:0] {", "  state_t      state;"),   # with the kept state
    ("      for (int p = 0; p < PAIRS; p++) at_target[p] <=", "      at_last        <="),
    ("  // sequence", None),
]

# the rejoin paragraphs go ahead of the first line after the flags
REJOIN = ("  // Rejoin.", "  // The candidates of the next step")
AFTER_FLAGS = "      at_zero        <= (setting[0] == 0);\n"


def once(text, part, where):
    if text.count(part) != 1:
        sys.exit(f"add_rejoin_rule: found {text.count(part)} times in {where}: {part.strip()[:60]}")
    return text.index(part)


def span(text, first, end, where):
    start = once(text, first, where)
    stop = len(text) if end is None else text.index(end, start)
    return start, stop


def main():
    with open(RTL) as handle:
        rtl = handle.read()
    text = sys.stdin.read()

    for first, end in PARTS:
        start, stop = span(rtl, first, end, "rtl/link_align.sv")
        old_start, old_stop = span(text, first, end, "the earlier link_align")
        text = text[:old_start] + rtl[start:stop] + text[old_stop:]

    # rejoin paragraphs after the paragraph that holds the flags
    start, stop = span(rtl, REJOIN[0], REJOIN[1], "rtl/link_align.sv")
    position = text.index("\n\n", once(text, AFTER_FLAGS, "the earlier link_align")) + 2
    text = text[:position] + rtl[start:stop] + text[position:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
