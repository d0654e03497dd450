#!/usr/bin/env python3
"""Add the stuck-pair rule of rtl/link_align.sv to an earlier link_align read from stdin."""

import os
import sys

RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "rtl", "link_align.sv")

# anchors in the earlier link_align, shared with rtl/link_align.sv
AFTER_ROTATION = "    else for (int p = 0; p < PAIRS; p++) rotation_now[p] <= quorum ? rotation(raw[p]) : 3'b000;\n"
AFTER_CHECKING = "  assign checking = (state == CHECK) || (state == VERIFY);\n"
SWEEP_ON_TIMEOUT = """        end else if (verify_timeout) begin
          state_next = SWEEP_LOAD;
        end
"""


def once(text, part, where):
    if text.count(part) != 1:
        sys.exit(f"add_stuck_rule: found {text.count(part)} times in {where}: {part.strip()[:60]}")
    return text.index(part)


def paragraphs(text, first, count):
    """The blank-line separated paragraphs of text from the one holding first on, with their blank lines."""
    start = text.rfind("\n\n", 0, once(text, first, "rtl/link_align.sv")) + 1
    end = start
    for _ in range(count):
        end = text.index("\n\n", end + 1) + 1
    return text[start:end]


def main():
    with open(RTL) as handle:
        rtl = handle.read()

    # the rule as the RTL has it: the flags, their counter and the verify exit
    flags = paragraphs(rtl, "  // Stuck pairs.", 2)
    counter = paragraphs(rtl, "      stuck_run  <= '0;", 1)
    retry_start = once(rtl, "        end else if (verify_timeout && (stuck_seen", "rtl/link_align.sv")
    retry = rtl[retry_start:rtl.index(SWEEP_ON_TIMEOUT, retry_start)] + SWEEP_ON_TIMEOUT

    text = sys.stdin.read()
    for anchor, insert in ((AFTER_ROTATION, flags), (AFTER_CHECKING, counter)):
        position = once(text, anchor, "the earlier link_align") + len(anchor)
        text = text[:position] + insert + text[position:]
    position = once(text, SWEEP_ON_TIMEOUT, "the earlier link_align")
    text = text[:position] + retry + text[position + len(SWEEP_ON_TIMEOUT):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
