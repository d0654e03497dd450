#!/usr/bin/env python3
"""Runs the top-level testbench cases and prints one line per run."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
MENUS = os.path.join(ROOT, "tests", "cases", "menus")
REFERENCE_MENU = os.path.join(MENUS, "reference.yaml")

# vector sets: model case, events, seed and extra model options
SETS = {
    "reference":  ("reference", 1000, 1, []),
    "lowmass":    ("lowmass", 100, 2, []),
    "nonnested":  ("nonnested", 100, 3, []),
    "cleaned":    ("cleaned", 100, 4, []),
    "swap":       ("swap", 200, 5, []),
    "linkerrors": ("linkerrors", 200, 6, []),
    "sweep":      ("reference", 40, 7, []),
    "resets":     ("reference", 240, 8, []),
    "smoke":      ("smoke", 20, 9, []),
    "smoke_swap": ("swap", 24, 10, []),
    "smoke_link": ("linkerrors", 60, 11, []),
    "playback":   ("reference", 40, 12, []),
    "spy":        ("linkerrors", 40, 13, []),
    "phase_write": ("reference", 60, 14, []),
    "late_removals": ("late_removals", 100, 15, []),
    "phase_flips": ("reference", 110, 16, []),
    "mismatch":   ("smoke", 30, 17, []),
    "bad_data":   ("reference", 80, 18, []),
    "moved_eye":  ("reference", 80, 19, []),
    "lock_crc_quarter": ("reference", 100, 30, ["--bad-crc", "25"]),
    "lock_crc_eighth": ("reference", 100, 30, ["--bad-crc", "8"]),
    "clock_stop_crc": ("reference", 60, 31, ["--clock-stop", "3,10,4,100,5,4"]),
    "idle_beats_4": ("reference", 60, 32, ["--bad-beats", "3,10,2,4,3,16"]),
    "idle_beats_5": ("reference", 60, 33, ["--bad-beats", "3,10,9,5,3,16"]),
    "idle_beats_6": ("reference", 60, 34, ["--bad-beats", "3,10,17,6,3,16"]),
    "bad_again":  ("reference", 80, 46, ["--present", "80"]),
}

# sets with one packet renumbered after the model wrote them: link, event
# index and the offset of its number, with the model's records made again
RENUMBERED = {
    "mismatch": (2, 0, 9),
}

# spy and playback runs; the bulk of a run's accesses is forced onto the bus
# except where Ethernet is the point
PLAYBACK_OUTCOMES = ["+host=force", "+playback=continuous", "+playback_stop=29", "+playback_reload=20",
                     "+playback_link_reset=1", "+playback_clock_loss=2", "+spy=2"]
PLAYBACK_CORE_RESET = ["+host=force", "+playback=continuous", "+playback_core_reset=10", "+spy=0"]
PLAYBACK_RUNS = [
    ("playback", ["+menu=force", "+playback=once"]),
    ("playback_outcomes", PLAYBACK_OUTCOMES),
    ("playback_noclock", ["+host=force", "+playback=once", "+playback_clock_off=3", "+playback_compare=32"]),
    ("playback_core_reset", PLAYBACK_CORE_RESET),
]

# runs that must fail, with the messages that each planted expectation
# must bring out
PLANTS = {
    "plant_playback": ("playback", PLAYBACK_OUTCOMES + ["+plant=record,latency,grid,arrival,status"],
                       ["record differs from the model", "played with L", "off the output grid",
                        "ARRIVAL", "in link reset during playback"]),
    "plant_reset": ("playback", PLAYBACK_CORE_RESET + ["+plant=reset_register,reset_memory"],
                    ["first cycle after the core reset", "playback memory event 7 word 3"]),
    "plant_spy": ("spy", ["+host=force", "+spy=auto", "+plant=spy_word,spy_status,spy_capture"],
                  ["during the capture", "event 3 word 7", "event 2 word 26"]),
}

# arrival sets for the phase sweep, machine periods of links 0 to 3
SWEEP = ["0,1,0,2", "9,11,10,9", "17,17,19,18", "26,25,27,28", "33,35,34,36"]

# resets of one domain in mid-traffic: domain, event index of the request
RESETS = ["machine", "core", "out_frame", "out_serial", "eth", "link0", "link2"]

# link 3 arriving k periods before link 0, the latest: k and the arrivals
EARLY_LINKS = [(6, "27,25,22,21"), (10, "20,18,15,10"), (14, "38,36,33,24"), (17, "30,28,25,13")]

# one data pair held: name, link, pair, level, event index, offset into its
# frame and length in ns. The two long holds outlast the receiver's verify
# window (511 link cycles, 4.26 us) counted from the first idle beats that
# they spoil, and the two short ones end inside it.
PAIR_HOLDS = [("short", 3, 4, 1, 4, 500, 300), ("medium", 1, 4, 0, 4, 100, 1600),
              ("long", 2, 2, 1, 4, 50, 4500), ("longer", 0, 1, 0, 4, 650, 5000)]

# bad data with the link's clock running, in the same form: pair 5 stands for
# all five pairs and level 2 for random bits. The long faults outlast the
# verify window, the short ones last 1.0 to 1.2 us.
BAD_DATA = [("noise", 1, 2, 2, 4, 300, 6000), ("low", 2, 5, 0, 4, 100, 6000),
            ("high", 0, 5, 1, 4, 650, 6000), ("noise_short", 3, 0, 2, 4, 500, 1100),
            ("low_short", 1, 5, 0, 4, 50, 1000), ("high_short", 2, 5, 1, 4, 700, 1200)]

# Bad data after which every pair of the link comes back moved by half a bit
# time, with the last field the move in ps. The data edges carry jitter, so
# that the old settings sample where the moved eye is closed; without it a
# sample on an edge reads one neighbour bit every time and passes its check.
MOVED_EYE = [("low", 3, 5, 0, 4, 400, 6000, 1042), ("noise_short", 1, 3, 2, 4, 200, 1100, -1042)]
EYE_JITTER_PS = 300

# The link's clock stopped (level 3) for 3 to 5 us, after which every pair
# comes back half a bit time later or earlier under 60 ps of jitter peak to
# peak. The last field, +eye_edge, trims each pair's move by up to 40 ps so
# that its kept setting samples that many ps from a bit edge, and at least
# one of them lies within the jitter. In near_edge only pairs 0 and 4 do,
# 28 ps from an edge, so the kept settings can pass their check and lock
# while packet bits are read wrong. The last run keeps the eye in place and
# so has the 16-event bound.
CLOCK_MOVED_EYE = [("later", 0, 5, 3, 4, 300, 3000, 1042, 71, "12,-29,27,50,-50"),
                   ("earlier", 2, 5, 3, 4, 100, 5000, -1042, 72, "-12,29,-27,-50,50"),
                   ("later_long", 3, 5, 3, 4, 600, 4000, 1042, 73, "0,-10,10,-20,20"),
                   ("earlier_short", 1, 5, 3, 4, 450, 3500, -1042, 74, "20,-20,45,-45,5"),
                   ("near_edge", 3, 5, 3, 4, 450, 3500, -1042, 84, "28,-36,37,-38,35"),
                   ("in_place", 2, 5, 3, 4, 250, 4000, 0, 75, None)]
CLOCK_EYE_JITTER_PS = 30

# Bad CRCs from power-up on, every link's lock made on idle 10 us before
# the first packet: the share of bad packets, at random on every link, with
# link 3's first four packets good, bad, good and bad
LOCK_CRC = [("quarter", 25), ("eighth", 8)]

# Bad data on link 3 that fails again while the link returns: pair (5 for
# all), level (2 for random bits), offset into the frame of event 4, and the
# lengths of the first bad spell, the good spell and the second bad spell
# in ns. The set's seed leaves few events without a packet after the data's
# return, so that a sweep that runs to its end costs more than 16 events.
BAD_AGAIN = [("noise", 1, 2, 600, 6230, 1350, 1410), ("noise_good_300", 1, 2, 600, 6230, 300, 2000),
             ("noise_bad_3000", 1, 2, 600, 6230, 1000, 3000), ("noise_good_2000", 1, 2, 600, 6230, 2000, 1000),
             ("noise_good_4000", 1, 2, 600, 6230, 4000, 3000), ("low", 5, 0, 600, 6230, 1350, 1410),
             ("high", 5, 1, 600, 6230, 300, 2000), ("high_good_2000", 5, 1, 600, 6230, 2000, 3000)]


def runs_of(case):
    """Runs of a case as (name, vector set, plusargs)."""
    if case == "phase_sweep":
        return [(f"phase_sweep_{i}", "sweep", [f"+arrival={a}", f"+seed={20 + i}"])
                for i, a in enumerate(SWEEP)]
    if case == "core_align":
        return [(f"core_align_{k}", "sweep", [f"+core_align={k}"]) for k in range(4)]
    if case == "resets":
        return [(f"reset_{d}", "resets", [f"+reset_domain={d}", "+reset_event=60"])
                for d in RESETS]
    if case == "playback":
        return [(name, "playback", plusargs) for name, plusargs in PLAYBACK_RUNS]
    if case == "spy":
        return [("spy", "spy", ["+menu=force", "+spy=auto"])]
    if case == "plants":
        return [(name, vector_set, plusargs) for name, (vector_set, plusargs, _) in PLANTS.items()]
    if case == "phase_write":
        return [("phase_write", "phase_write", ["+menu=force", "+phase_cut=20", "+phase_step=34"])]
    if case == "early_links":
        return [(f"early_links_{k}", "sweep", ["+menu=force", f"+arrival={a}", "+latency=78", f"+seed={40 + k}"])
                for k, a in EARLY_LINKS]
    if case == "stuck_pair":
        return [(f"stuck_pair_{name}", "sweep",
                 ["+host=force", f"+pair_hold={link},{pair},{level},{index},{offset},{length}"])
                for name, link, pair, level, index, offset, length in PAIR_HOLDS]
    if case == "bad_data":
        return [(f"bad_data_{name}", "bad_data",
                 ["+host=force", f"+pair_hold={link},{pair},{level},{index},{offset},{length}"])
                for name, link, pair, level, index, offset, length in BAD_DATA]
    if case == "moved_eye":
        return [(f"moved_eye_{name}", "moved_eye",
                 ["+host=force", f"+jitter_ps={EYE_JITTER_PS}",
                  f"+pair_hold={link},{pair},{level},{index},{offset},{length},{move}"])
                for name, link, pair, level, index, offset, length, move in MOVED_EYE]
    if case == "clock_moved_eye":
        return [(f"clock_moved_eye_{name}", "moved_eye",
                 ["+host=force", f"+jitter_ps={CLOCK_EYE_JITTER_PS}", f"+seed={seed}",
                  f"+pair_hold={link},{pair},{level},{index},{offset},{length}" + (f",{move}" if move else "")]
                 + ([f"+eye_edge={edge}"] if edge else []))
                for name, link, pair, level, index, offset, length, move, seed, edge in CLOCK_MOVED_EYE]
    if case == "lock_crc":
        return [(f"lock_crc_{name}", f"lock_crc_{name}",
                 ["+host=force", "+lock_idle_us=10", "+warm_events=30", f"+warm_bad_crc={share},3", "+align_trace"])
                for name, share in LOCK_CRC]
    if case == "clock_stop_crc":
        return [("clock_stop_crc", "clock_stop_crc", ["+host=force", "+align_trace"])]
    if case == "idle_beats":
        return [(f"idle_beats_{count}", f"idle_beats_{count}", ["+host=force", "+align_trace"])
                for count in (4, 5, 6)]
    if case == "bad_again":
        return [(f"bad_again_{name}", "bad_again",
                 ["+host=force", "+align_trace", f"+pair_hold=3,{pair},{level},4,{offset},{first}",
                  f"+hold_again={good},{bad}"])
                for name, pair, level, offset, first, good, bad in BAD_AGAIN]
    if case == "phase_flips":
        return [(f"phase_flips_{d}", "phase_flips", ["+menu=force", "+phase_flips=24", f"+phase_flip_step={d}",
                                                     f"+seed={60 + d}"])
                for d in (4, 5, 6)]
    if case == "clock_stops":
        return [(f"clock_stops_{first}", "smoke", ["+host=force", f"+clock_stops={first},9"])
                for first in (0, 9, 18, 27)]
    if case == "mismatch":
        return [("mismatch_acquire", "mismatch", ["+menu=force", "+mismatch=0,0,1,0"])]
    if case == "host":
        return [("host", "smoke", ["+host_checks"])]
    if case == "board":
        return [("board", "smoke", ["+board=ethernet"]),
                ("board_no_machine_clock", "smoke", ["+board=no_machine_clock"]),
                ("board_eth_reset", "smoke", ["+board=eth_reset"])]
    if case == "smoke":
        return [("smoke", "smoke", ["+host_checks"]), ("smoke_swap", "smoke_swap", []),
                ("smoke_linkerrors", "smoke_link", []),
                ("smoke_align3", "smoke", ["+core_align=3", "+arrival=30,31,33,32"])]
    return [(case, case, [])]


# cases whose runs must all show the same latency
SAME_LATENCY = {"phase_sweep", "core_align", "early_links"}


def model_sources():
    files = [REFERENCE_MENU, os.path.join(MENUS, "swap.yaml")]
    model = os.path.join(ROOT, "model", "gtmodel")
    files += [os.path.join(model, f) for f in os.listdir(model) if f.endswith(".py")]
    files.append(os.path.join(HERE, "renumber_vectors.py"))
    files.append(os.path.abspath(__file__))
    return files


def make_set(name, root):
    case, events, seed, extra = SETS[name]
    out = os.path.join(root, name)
    stamp = os.path.join(out, "records.txt")
    if os.path.exists(stamp):
        newest = max(os.path.getmtime(f) for f in model_sources() if os.path.exists(f))
        if os.path.getmtime(stamp) >= newest:
            return None
    command = [sys.executable, "-m", "gtmodel.vectors", "--menu", REFERENCE_MENU, "--case", case,
               "--events", str(events), "--seed", str(seed), "--out", out] + extra
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if result.returncode == 0 and name in RENUMBERED:
        link, index, offset = RENUMBERED[name]
        result = subprocess.run([sys.executable, os.path.join(HERE, "renumber_vectors.py"), out,
                                 "--link", str(link), "--index", str(index), "--offset", str(offset)],
                                capture_output=True, text=True)
    if result.returncode != 0:
        if os.path.exists(stamp):
            os.remove(stamp)
        return f"vector set {name}: model failed\n{result.stdout}{result.stderr}"
    return None


def run_one(sim, name, vectors, plusargs, logs, timeout, mask_check):
    log = os.path.join(logs, name + ".log")
    command = [sim, f"+vectors={vectors}", f"+case={name}"] + plusargs
    start = time.time()
    try:
        with open(log, "w") as out:
            out.write(" ".join(command) + "\n")
            out.flush()
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    latency = re.search(r"RESULT latency L = (-?\d+)", text)
    verdict = re.search(r"RESULT (PASS|FAIL) ", text)
    passed = code == 0 and verdict is not None and verdict.group(1) == "PASS"
    summary = re.search(r"RESULT case \S+: (.*)", text)
    detail = summary.group(1) if summary else f"no result line, exit {code}"
    # The mask deadline checker reports from its final block, so a run
    # without its line did not carry the checker or did not end cleanly.
    masks = re.search(r"RESULT mask deadline: (.*)", text)
    if masks:
        detail += f"; masks: {masks.group(1)}"
    elif mask_check:
        passed = False
        detail += "; no mask deadline line"
    return {
        "name": name, "passed": passed, "seconds": seconds, "log": log,
        "latency": int(latency.group(1)) if latency else None, "detail": detail,
        "failures": [l for l in text.splitlines() if " FAIL " in l][:5],
        "all_failures": [l for l in text.splitlines() if " FAIL " in l],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--expect-fail", action="store_true",
                        help="each run must fail (checker tests)")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--mask-check", action="store_true",
                        help="the simulator carries the mask deadline checker, whose line must be in every log")
    parser.add_argument("--coverage-dir", help="write each run's line coverage here")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    vectors_root = os.path.join(args.build, "vectors")
    logs = os.path.join(args.build, "logs")
    os.makedirs(logs, exist_ok=True)

    runs = []
    for case in args.cases:
        for name, vector_set, plusargs in runs_of(case):
            extra = args.plusargs.split()
            if args.coverage_dir:
                extra.append(f"+verilator+coverage+file+{args.coverage_dir}/coverage_{name}.dat")
            runs.append((case, name, vector_set, plusargs + extra))

    problems = []
    for vector_set in sorted({r[2] for r in runs}):
        error = make_set(vector_set, vectors_root)
        if error:
            problems.append(error)
    if problems:
        print("\n".join(problems))
        print(f"0 passed, {len(runs)} failed")
        return 1

    if not os.access(args.sim, os.X_OK):
        print(f"simulator {args.sim} is missing")
        print(f"0 passed, {len(runs)} failed")
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, args.sim, name, os.path.join(vectors_root, vector_set),
                               plusargs, logs, args.timeout, args.mask_check): (case, name)
                   for case, name, vector_set, plusargs in runs}
        for future in concurrent.futures.as_completed(futures):
            case, name = futures[future]
            result = future.result()
            results[name] = (case, result)
            if args.expect_fail:
                result["passed"] = not result["passed"]
            elif name in PLANTS:
                # a planted run passes when it fails on every planted check
                missing = [m for m in PLANTS[name][2]
                           if not any(m in line for line in result["all_failures"])]
                caught = not result["passed"] and not missing
                result["detail"] = (f"planted checks caught ({len(result['all_failures'])} FAIL lines)"
                                    if caught else f"planted checks not caught: {missing}")
                result["passed"] = caught
            state = "pass" if result["passed"] else "FAIL"
            print(f"{state} {name:22s} {result['seconds']:7.1f} s  L={result['latency']}  "
                  f"{result['detail']}", flush=True)
            if not result["passed"] and not args.expect_fail:
                for line in result["failures"]:
                    print("     " + line)
                print(f"     log {result['log']}")

    # latency must not depend on the arrival phase or the core alignment
    for case in SAME_LATENCY & set(args.cases):
        latencies = {r["latency"] for c, r in results.values() if c == case}
        if len(latencies) != 1 or None in latencies:
            print(f"FAIL {case}: latency differs between runs: {sorted(latencies, key=str)}")
            for c, r in results.values():
                if c == case:
                    r["passed"] = False

    passed = sum(1 for _, r in results.values() if r["passed"])
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
