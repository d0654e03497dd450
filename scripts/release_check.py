#!/usr/bin/env python3
"""Release rule of the layout: every clock met, hold too, on the committed seed
and on at least one other, with every listed seed reported.

Each seed is given as SEED=DIR, a pnr_run.sh output folder, and is judged by
pnr_report.py --require-hold on its report.json and nextpnr.log. A seed whose
folder, report or log is missing was not reported, which fails the rule even
when two seeds pass.
"""

import argparse
import os
import subprocess
import sys

REPORT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pnr_report.py")


def judge(folder, clocks):
    """'pass', 'fail' or 'not reported', with pnr_report.py's lines."""
    report = os.path.join(folder, "report.json")
    log = os.path.join(folder, "nextpnr.log")
    missing = [path for path in (report, log) if not os.path.isfile(path)]
    if missing:
        return "not reported", [f"missing {path}" for path in missing]
    command = [sys.executable, REPORT, report, log, "--require-hold"]
    for clock in clocks:
        command += ["--clock", clock]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode == 0 and lines and lines[-1] == "all clocks meet their targets":
        return "pass", lines
    return "fail", lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="+", metavar="SEED=DIR")
    parser.add_argument("--committed", required=True, help="the committed seed")
    parser.add_argument("--clock", action="append", default=[], metavar="REGEX",
                        help="a clock that must be in every report (passed to pnr_report.py)")
    parser.add_argument("--verbose", action="store_true", help="print pnr_report.py's output of every seed")
    args = parser.parse_args()

    runs = {}
    for item in args.seeds:
        seed, separator, folder = item.partition("=")
        if not separator or not seed or not folder or seed in runs:
            print(f"FAIL: bad seed argument '{item}'")
            return 1
        runs[seed] = folder
    if args.committed not in runs:
        print(f"FAIL: the committed seed {args.committed} is not among the seeds")
        return 1
    if len(runs) < 2:
        print("FAIL: the rule needs the committed seed and at least one other")
        return 1

    verdicts = {}
    print(f"{'Seed':<6} {'Result':<13} Reason")
    for seed, folder in runs.items():
        verdict, lines = judge(folder, args.clock)
        verdicts[seed] = verdict
        reasons = [line for line in lines if line.startswith(("FAIL", "missing"))]
        label = f"{seed}{' *' if seed == args.committed else ''}"
        print(f"{label:<6} {verdict:<13} {'; '.join(reasons)}")
        if args.verbose:
            for line in lines:
                print(f"    {line}")

    failures = []
    unreported = [seed for seed, verdict in verdicts.items() if verdict == "not reported"]
    if unreported:
        failures.append(f"seeds not reported: {', '.join(unreported)}")
    if verdicts[args.committed] != "pass":
        failures.append(f"the committed seed {args.committed} does not meet every clock")
    others = [seed for seed, verdict in verdicts.items() if seed != args.committed and verdict == "pass"]
    if not others:
        failures.append("no seed besides the committed one meets every clock")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"release rule met: the committed seed {args.committed} and {'seed' if len(others) == 1 else 'seeds'} "
          f"{', '.join(others)} "
          f"meet every clock, {len(runs)} seeds reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
