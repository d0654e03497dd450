#!/usr/bin/env python3
"""Check a nextpnr-ecp5 run: every expected clock present and meeting its target.

Only the log after the router's last "Routing complete." line is judged: the
estimates that nextpnr prints after placement come earlier in the same log
and may fail where the routed design passes. A log without that line is not
a finished routing run and fails.
"""

import argparse
import json
import re
import sys

UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
               "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"]
ROUTED = "Info: Routing complete."
HOLD_COUNT = re.compile(r"([0-9]+) Hold/min time violations")
DEFAULT_TARGET = 12.0
LOG_FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log file")
    parser.add_argument("--clock", action="append", default=[], metavar="REGEX",
                        help="a clock that must be in the report, matched against its net name")
    parser.add_argument("--require-hold", action="store_true",
                        help="fail on a hold violation or on a log without the final timing report")
    parser.add_argument("--targets", metavar="PLACE_LOG",
                        help="take each clock's target from the placement run's log: a routing run "
                             "on a placed netlist (--no-pack) loses the constraints that packing "
                             "derives and reports 12 MHz")
    parser.add_argument("--routed-only", action="store_true",
                        help="pass a routed run whose only errors are missed clocks, and list them")
    args = parser.parse_args()

    failures = []

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
    except (OSError, json.JSONDecodeError) as error:
        print(f"FAIL: cannot read the run: {error}")
        return 1

    targets = None
    if args.targets:
        try:
            with open(args.targets) as handle:
                place_log = handle.read()
        except OSError as error:
            print(f"FAIL: cannot read the placement log: {error}")
            return 1
        targets = {name: float(target) for name, _, _, target in LOG_FMAX.findall(place_log)}
        if not targets:
            print(f"FAIL: no clock targets in {args.targets}")
            return 1

    for section in ("fmax", "utilization"):
        if section not in report:
            failures.append(f"report has no '{section}' section")
    fmax = report.get("fmax", {})
    utilization = report.get("utilization", {})

    # the final report: everything after the router's last line
    if ROUTED in log:
        final = log[log.rindex(ROUTED):]
    else:
        failures.append("log does not show a finished routing run")
        final = ""

    # utilization
    if utilization:
        print(f"{'Resource':<14} {'Used':>8} {'Available':>10} {'Share':>7}")
        for name in UTILIZATION:
            if name in utilization:
                used = utilization[name]["used"]
                available = utilization[name]["available"]
                print(f"{name:<14} {used:>8} {available:>10} {100.0 * used / available:>6.1f}%")
        print()

    # clocks, the report first and the final log lines as a cross-check
    log_fmax = {}
    for name, achieved, verdict, target in LOG_FMAX.findall(final):
        log_fmax[name] = (float(achieved), verdict, float(target))

    # nextpnr gives a clock without a constraint its 12 MHz default, which
    # happens when a placed netlist is routed in a run of its own
    if targets is None:
        for name in sorted(fmax):
            if abs(fmax[name]["constraint"] - DEFAULT_TARGET) < 1e-6:
                failures.append(f"clock {name} was analysed against nextpnr's default "
                                f"{DEFAULT_TARGET:.0f} MHz, not its own clock")

    print(f"{'Clock':<48} {'Target MHz':>10} {'Fmax MHz':>9} {'Margin':>8}  Result")
    for name in sorted(fmax):
        achieved = fmax[name]["achieved"]
        target = fmax[name]["constraint"]
        if targets is not None:
            if name not in targets:
                failures.append(f"clock {name} has no target in {args.targets}")
                continue
            target = targets[name]
        passed = achieved >= target
        if targets is None and name in log_fmax and log_fmax[name][1] == "FAIL":
            passed = False
        print(f"{name:<48} {target:>10.2f} {achieved:>9.2f} {100.0 * (achieved / target - 1):>7.1f}%  "
              f"{'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"clock {name} reaches {achieved:.2f} MHz against {target:.2f} MHz")

    for pattern in args.clock:
        if not any(re.search(pattern, name) for name in fmax):
            failures.append(f"no clock matching '{pattern}' in the report")

    if targets is None and "FAIL at" in final and not failures:
        failures.append("final report has a failing clock")

    # nextpnr's final timing report lists hold violations only, so a clean run
    # has no hold line at all, and the report's presence shows that it ran
    hold = HOLD_COUNT.search(final)
    if hold or "Hold/min time violation" in final:
        count = hold.group(1) if hold else "some"
        print(f"\nhold: {count} violations in nextpnr's final timing report")
        if args.require_hold:
            failures.append(f"{count} hold violations")
    elif "Critical path report for clock" not in final:
        print("\nhold: no final timing report in the log")
        if args.require_hold:
            failures.append("no final timing report, so hold was not analysed")
    else:
        print("\nhold: no violation in nextpnr's final timing report")

    if args.routed_only:
        other_errors = [line for line in log.splitlines()
                        if line.startswith("ERROR:") and "Max frequency for clock" not in line]
        routed = "Info: Program finished normally." in log and not other_errors
        print()
        for failure in failures:
            print(f"not met: {failure}")
        for line in other_errors:
            print(f"FAIL: {line}")
        if not routed:
            print("FAIL: the run did not finish routing")
            return 1
        print("routed, timing " + ("met" if not failures else "NOT met, see above"))
        return 0

    if failures:
        print()
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("\nall clocks meet their targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
