#!/usr/bin/env python3
"""Testbench self-test against its loopback stand-in.

Clean runs must pass, and every checker must fail on its own bad input.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

import run_cases

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))


def crc16(value):
    crc = 0xFFFF
    for bit in range(367, -1, -1):
        feedback = (crc >> 15 & 1) ^ (value >> bit & 1)
        crc = crc << 1 & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl-sim", help="also make the checkers fail on the design itself")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    clean = os.path.join(args.build, "clean")
    errors = os.path.join(args.build, "errors")
    generator = os.path.join(HERE, "loopback_vectors.py")
    subprocess.run([sys.executable, generator, "--out", clean, "--events", "20"], check=True)
    subprocess.run([sys.executable, generator, "--out", errors, "--events", "30", "--errors",
                    "--seed", "2"], check=True)

    # a packet whose words no longer match its CRC but which is marked ok
    broken = os.path.join(args.build, "broken")
    shutil.rmtree(broken, ignore_errors=True)
    shutil.copytree(clean, broken)
    link = os.path.join(broken, "link2.txt")
    lines = open(link).read().splitlines()
    fields = lines[4].split()
    fields[5] = f"{int(fields[5], 16) ^ 1:016x}"
    lines[4] = " ".join(fields)
    open(link, "w").write("\n".join(lines) + "\n")

    # name, vectors, plusargs, None for a pass or the failure it must report
    runs = [
        ("clean", clean, [], None),
        ("link errors and rejoin", errors, [], None),
        ("swept arrival", clean, ["+arrival=33,35,34,36", "+seed=5"], None),
        ("record bit flipped", clean, ["+stub_flip_event=1004"], r"event 1004: record differs"),
        ("record CRC wrong", clean, ["+stub_crc_event=1006"], r"output: record \d+ \(event 1006\) CRC"),
        ("bit flipped on the pins", clean, ["+corrupt_record=30", "+corrupt_bit=200"],
         r"output: record 30 .* CRC"),
        ("latency changed", clean, ["+stub_late_event=1008"], r"event 1008: L = 77, earlier events 76"),
        ("frame cut", clean, ["+stub_cut_record=12"], r"output: frame cut"),
        ("vector CRC", broken, [], r"link 2: event 1004 CRC does not match"),
        ("no vectors", os.path.join(args.build, "missing"), [], r"cannot open"),
    ]

    runs = [(args.sim,) + run for run in runs]

    # the design's own records: an expected bit flipped, a bit flipped at
    # the pins, and one event's latency moved by a period
    if args.rtl_sim:
        rtl_vectors = os.path.join(args.build, "smoke")
        error = run_cases.make_set("smoke", args.build)
        if error:
            print(error)
            print("0 passed, 1 failed")
            return 1
        mutated = os.path.join(args.build, "rtl_mutated")
        shutil.rmtree(mutated, ignore_errors=True)
        shutil.copytree(rtl_vectors, mutated)
        records = os.path.join(mutated, "records.txt")
        lines = open(records).read().splitlines()
        number, value = lines[5].split()[:2]
        value = int(value, 16) ^ (1 << 300)
        value = value & ~0xFFFF | crc16(value >> 16)
        lines[5] = f"{number} {value:096x}"
        open(records, "w").write("\n".join(lines) + "\n")
        runs += [
            (args.rtl_sim, "design, expected bit flipped", mutated, [],
             rf"event {number}: record differs"),
            (args.rtl_sim, "design, bit flipped at pins", rtl_vectors,
             ["+corrupt_record=40", "+corrupt_bit=250"], r"output: record 40 .* CRC"),
            (args.rtl_sim, "design, latency moved", rtl_vectors, ["+l_shift_event=7"],
             r"L = \d+, earlier events \d+"),
            (args.rtl_sim, "host, resend carried out", rtl_vectors,
             ["+host_checks", "+host_plant=resend"], r"host: STATUS \w+ after the resent swap"),
            (args.rtl_sim, "host, old number done", rtl_vectors,
             ["+host_checks", "+host_plant=rejected"], r"host: request \d+ after \d+ gave status 2"),
            (args.rtl_sim, "host, ID after core reset", rtl_vectors,
             ["+host_checks", "+host_plant=read"], r"host: ID 47544331 after the core reset"),
        ]

    passed = failed = 0
    for sim, name, vectors, plusargs, expected in runs:
        label = re.sub(r"\W+", "_", name)
        log = os.path.join(args.build, label + ".log")
        command = [sim, f"+vectors={vectors}", f"+case={label}"] + plusargs
        with open(log, "w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=1800, cwd=ROOT).returncode
        text = open(log).read()
        if expected is None:
            ok = code == 0 and "RESULT PASS" in text
        else:
            ok = code != 0 and re.search(expected, text) is not None
        passed += ok
        failed += not ok
        want = "pass" if expected is None else "fail with " + expected
        print(f"{'ok  ' if ok else 'FAIL'} {name:30s} expected to {want} (exit {code})")
        if not ok:
            print(f"     log {log}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
