#!/usr/bin/env python3
"""Lists the DP16KD settings in netlists and fails if the reference set lacks one that the design uses."""
import argparse
import re
import sys
from collections import Counter

SETTINGS = ["DATA_WIDTH_A", "DATA_WIDTH_B", "REGMODE_A", "REGMODE_B", "WRITEMODE_A", "WRITEMODE_B",
            "RESETMODE", "CSDECODE_A", "CSDECODE_B", "CLKAMUX", "CLKBMUX"]
DEFAULTS = {"DATA_WIDTH_A": "18", "DATA_WIDTH_B": "18", "REGMODE_A": "NOREG", "REGMODE_B": "NOREG",
            "WRITEMODE_A": "NORMAL", "WRITEMODE_B": "NORMAL", "RESETMODE": "SYNC", "CSDECODE_A": "0b000",
            "CSDECODE_B": "0b000", "CLKAMUX": "CLKA", "CLKBMUX": "CLKB"}


def blocks(path):
    text = open(path).read()
    found = []
    for match in re.finditer(r"\bDP16KD\s*#\((.*?)\)\s*(\\?\S+)\s*\((.*?)\);", text, re.S):
        values = dict(DEFAULTS)
        for name, value in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)):
            if name in values:
                values[name] = re.sub(r"^\d+'s?d", "", value.strip().strip('"'))
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        # byte enables are driven when the low address pins of an 18 or 36-bit port are not constant
        values["byte enables"] = "yes" if any(
            not re.fullmatch(r"\d+'h\w+", pins.get(f"AD{port}{bit}", "1'h0").strip())
            for port in "AB" for bit in range(4)
            if int(values[f"DATA_WIDTH_{port}"]) >= (18 if bit < 2 else 36)) else "no"
        found.append(values)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="Yosys-mapped memories, each compared with its RTL")
    parser.add_argument("design", nargs="*")
    parser.add_argument("--direct", help="testbench whose directly driven blocks are checked by hand")
    args = parser.parse_intermixed_args()

    reference = blocks(args.reference)
    if not reference:
        raise SystemExit(f"FAIL: no DP16KD in {args.reference}")
    if args.direct:
        direct = blocks(args.direct)
        if not direct:
            raise SystemExit(f"FAIL: no DP16KD in {args.direct}")
        reference += direct
    seen = {key: Counter(b[key] for b in reference) for key in reference[0]}
    for key, counts in seen.items():
        print(f"reference {key:14s} " + ", ".join(f"{v} x{n}" for v, n in sorted(counts.items())))

    required = {"DATA_WIDTH_A": {"1", "2", "4", "9", "18", "36"}, "WRITEMODE_A": {"NORMAL", "WRITETHROUGH",
                "READBEFOREWRITE"}, "RESETMODE": {"SYNC", "ASYNC"}, "byte enables": {"yes"}}
    missing = [f"{key} {value}" for key, values in required.items() for value in values - set(seen[key])]

    for path in args.design:
        design = blocks(path)
        for key in seen:
            for value, count in sorted(Counter(b[key] for b in design).items()):
                note = "" if value in seen[key] else "  NOT IN THE REFERENCE"
                print(f"design    {key:14s} {value} x{count}{note}")
                if note:
                    missing.append(f"{key} {value} of {path}")
    if missing:
        raise SystemExit("FAIL: the reference set does not cover " + "; ".join(missing))
    print(f"DP16KD settings covered: {len(reference)} reference blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
