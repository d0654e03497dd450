#!/usr/bin/env python3
"""Pair engine unit test: stimulus generator and result checker."""
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from gtmodel import lane  # noqa: E402

OPS = 5
LANES = 12
DESC_BASE = 0x01000
WINDOW_MAX = (1 << 29) - 1
MASK_LAST_T = 84


# objects

def pack_object(o):
    return ((o["pt"] << 48) | ((o["eta"] & 0x3FFF) << 34) | ((o["phi"] & 0x1FFF) << 21)
            | (o["charge"] << 20) | (o["charge_valid"] << 19) | (o["quality"] << 15)
            | (o["isolation"] << 11) | ((o["z0"] & 0x3FF) << 1) | o["valid"])


def random_pt(rng):
    pick = rng.random()
    if pick < 0.06:
        return 0
    if pick < 0.12:
        return 65535
    if pick < 0.25:
        return rng.randrange(65536)
    if pick < 0.35:
        return rng.randrange(1, 64)
    return min(int(rng.expovariate(1 / 900.0)) + 1, 65535)


def random_eta(rng):
    pick = rng.random()
    if pick < 0.05:
        return -8192
    if pick < 0.10:
        return 8191
    if pick < 0.30:
        return rng.randrange(-8192, 8192)
    return rng.randrange(-3100, 3100)


def random_phi(rng):
    pick = rng.random()
    if pick < 0.05:
        return -4096
    if pick < 0.10:
        return 4095
    return rng.randrange(-4096, 4096)


def random_object(rng):
    return {
        "pt": random_pt(rng), "eta": random_eta(rng), "phi": random_phi(rng),
        "charge": rng.randrange(2), "charge_valid": int(rng.random() < 0.8),
        "quality": rng.randrange(16), "isolation": rng.randrange(16),
        "z0": rng.randrange(-512, 512), "valid": int(rng.random() < 0.9),
    }


def wrap_phi(phi):
    return (phi + 4096) % 8192 - 4096


def clamp_eta(eta):
    return max(-8192, min(8191, eta))


def random_event(rng):
    colls = [[random_object(rng) for _ in range(LANES)] for _ in range(8)]
    # close and coincident pairs across and within collections, some across
    # the phi wrap
    for _ in range(rng.randrange(4, 24)):
        src = colls[rng.randrange(8)][rng.randrange(LANES)]
        dst = colls[rng.randrange(8)][rng.randrange(LANES)]
        spread = rng.choice([0, 1, 3, 20, 200])
        dst["eta"] = clamp_eta(src["eta"] + rng.randint(-spread, spread))
        dst["phi"] = wrap_phi(src["phi"] + rng.randint(-spread, spread))
    for _ in range(rng.randrange(0, 4)):
        a = colls[rng.randrange(8)][rng.randrange(LANES)]
        b = colls[rng.randrange(8)][rng.randrange(LANES)]
        a["phi"] = rng.randrange(4090, 4096)
        b["phi"] = rng.randrange(-4096, -4090)
        b["eta"] = clamp_eta(a["eta"] + rng.randint(-5, 5))
    return colls


# ops

def leg_pass(leg, o):
    abs_eta = abs(o["eta"])
    return (o["valid"] == 1 and o["pt"] >= leg["pt_min"] and abs_eta <= leg["eta_max"]
            and (leg["qual"] >> o["quality"]) & 1 == 1)


def pair_value(op, a, b):
    ve, vp = lane.deltas(a["eta"], a["phi"], b["eta"], b["phi"])
    if op["removal"] or op["mode"] == lane.MODE_DR2:
        return lane.r2(ve, vp)
    return lane.mass_key(a["pt"], b["pt"], ve, vp, op["mode"])


def pair_matrix(op, colls):
    matrix = [[0] * LANES for _ in range(LANES)]
    if op["mode"] == 0:
        return matrix
    objs_a = colls[op["coll_a"]]
    objs_b = colls[op["coll_b"]]
    for i, a in enumerate(objs_a):
        if not leg_pass(op["leg_a"], a):
            continue
        for j, b in enumerate(objs_b):
            if not leg_pass(op["leg_b"], b):
                continue
            if op["coll_a"] == op["coll_b"] and i == j:
                continue
            if op["charge"] in (1, 2):
                if not (a["charge_valid"] and b["charge_valid"]):
                    continue
                same = a["charge"] == b["charge"]
                if same != (op["charge"] == 2):
                    continue
            value = pair_value(op, a, b)
            matrix[i][j] = int(op["lo"] <= value <= op["hi"])
    return matrix


def op_words(op):
    word0 = (op["coll_a"] | op["coll_b"] << 3 | op["mode"] << 6 | op["removal"] << 8
             | op["removal_index"] << 9 | op["clean_a"] << 11 | op["clean_b"] << 15
             | op["charge"] << 19)
    return [word0, op["lo"], op["hi"],
            op["leg_a"]["pt_min"] | op["leg_a"]["qual"] << 16, op["leg_a"]["eta_max"],
            op["leg_b"]["pt_min"] | op["leg_b"]["qual"] << 16, op["leg_b"]["eta_max"]]


def decode_words(words):
    word0 = words[0]
    return {
        "coll_a": word0 & 7, "coll_b": word0 >> 3 & 7, "mode": word0 >> 6 & 3,
        "removal": word0 >> 8 & 1, "removal_index": word0 >> 9 & 3,
        "clean_a": word0 >> 11 & 15, "clean_b": word0 >> 15 & 15, "charge": word0 >> 19 & 3,
        "lo": words[1] & WINDOW_MAX, "hi": words[2] & WINDOW_MAX,
        "leg_a": {"pt_min": words[3] & 0xFFFF, "qual": words[3] >> 16, "eta_max": words[4] & 0x3FFF},
        "leg_b": {"pt_min": words[5] & 0xFFFF, "qual": words[5] >> 16, "eta_max": words[6] & 0x3FFF},
    }


def random_leg(rng, colls_list, coll):
    pts = sorted(o["pt"] for colls in colls_list for o in colls[coll])
    leg = {"pt_min": 0, "qual": 0xFFFF, "eta_max": 16383}
    if rng.random() < 0.4 and pts:
        leg["pt_min"] = pts[rng.randrange(len(pts))] + rng.choice([0, 0, 1])
    if rng.random() < 0.3:
        leg["eta_max"] = rng.choice([0, 2400, 4096, 8191, 8192, rng.randrange(16384)])
    if rng.random() < 0.3:
        leg["qual"] = rng.randrange(1 << 16)
    return leg


def random_op(rng, events, removal=None):
    """An op whose window edges sit on pair values of the given events."""
    coll_a = rng.randrange(8)
    coll_b = coll_a if rng.random() < 0.25 else rng.randrange(8)
    if removal is None:
        removal = int(rng.random() < 0.25)
    mode = rng.choices([0, 1, 2, 3], [1, 4, 3, 2])[0]
    if removal and rng.random() < 0.8:
        mode = 1
    op = {"coll_a": coll_a, "coll_b": coll_b, "mode": mode, "removal": removal,
          "removal_index": rng.randrange(4),
          "clean_a": rng.randrange(16) if rng.random() < 0.5 else 0,
          "clean_b": rng.randrange(16) if rng.random() < 0.5 else 0,
          "charge": rng.choices([0, 1, 2, 3], [6, 2, 2, 1])[0],
          "lo": 0, "hi": WINDOW_MAX}
    op["leg_a"] = random_leg(rng, events, coll_a)
    op["leg_b"] = random_leg(rng, events, coll_b)
    values = []
    if mode != 0:
        for colls in events:
            for a in colls[coll_a]:
                for b in colls[coll_b]:
                    values.append(pair_value(op, a, b))
    values.sort()
    shape = rng.random()
    if values and shape < 0.8:
        low = values[rng.randrange(len(values) // 2 + 1)]
        high = values[rng.randrange(len(values) // 3, len(values))]
        if low > high:
            low, high = high, low
        op["lo"] = max(0, low + rng.choice([0, 0, 1, -1]))
        op["hi"] = min(WINDOW_MAX, high + rng.choice([0, 0, 1, -1]))
    elif shape < 0.9:
        op["lo"], op["hi"] = rng.randrange(WINDOW_MAX), rng.randrange(WINDOW_MAX)
    return op


def red_context(rng):
    good = 0xFF if rng.random() < 0.5 else rng.randrange(256) | rng.randrange(256)
    masks = [rng.randrange(4096) if rng.random() < 0.4 else 0 for _ in range(4)]
    return {"good": good, "mask_valid": rng.randrange(16), "masks": masks}


# stimulus

def generate(args):
    rng = random.Random(args.seed)
    engine = args.engine
    lines = []
    expect = {"regs": [], "events": []}
    desc = [[[0] * 7 for _ in range(OPS)] for _ in range(2)]

    def address(bank, eng, op, word):
        return DESC_BASE + 0x200 * bank + 0x80 * eng + 8 * op + word

    state = {"writable": 0}

    def set_writable(value):
        lines.append("Q")
        lines.append(f"B {value:x}")
        state["writable"] = value

    def write(addr, data, refused_reason=None):
        lines.append(f"W {addr:05x} {data:08x}")
        bank = addr >> 9 & 1
        eng = addr >> 7 & 3
        ok = (addr >> 10) == 4 and eng == engine and (state["writable"] >> bank) & 1
        expect["regs"].append((1, addr, int(not ok)))
        op, word = addr >> 3 & 15, addr & 7
        if ok and op < OPS and word < 7:
            desc[bank][op][word] = data

    def read(addr):
        lines.append(f"R {addr:05x}")
        expect["regs"].append((0, addr, 1))

    def menu(events):
        # op 4 is a removal in half the menus, so that the latest mask
        # write is covered
        ops = [random_op(rng, events) for _ in range(16)]
        if rng.random() < 0.5:
            ops[4] = random_op(rng, events, removal=1)
        return ops

    def load_bank(bank, ops):
        for op in range(16):
            words = op_words(ops[op]) + [rng.randrange(1 << 32)] if op < OPS else \
                [rng.randrange(1 << 32) for _ in range(8)]
            for word in range(8):
                write(address(bank, engine, op, word), words[word])

    def run_events(events, banks, wait=True):
        if wait:
            lines.append("Q")
        lines.append(f"V {len(events)}")
        for colls, bank in zip(events, banks):
            red = red_context(rng)
            lines.append(f"E {bank} {red['good']:02x} {red['mask_valid']:x} "
                         + " ".join(f"{m:03x}" for m in red["masks"]))
            lines.append(" ".join(f"{pack_object(o):016x}" for coll in colls for o in coll))
            ops = [decode_words(desc[bank][p]) for p in range(OPS)]
            expect["events"].append({"colls": colls, "ops": ops, "red": red, "bank": bank})

    for epoch in range(args.epochs):
        events = [random_event(rng) for _ in range(args.events)]
        if epoch % 2 == 0:
            # both banks loaded between runs, then refused accesses
            banks = [rng.randrange(2) for _ in events]
            set_writable(3)
            for bank in range(2):
                chosen = [e for e, b in zip(events, banks) if b == bank] or events
                load_bank(bank, menu(chosen))
            write(address(0, (engine + 1) % 4, 0, 0), rng.randrange(1 << 32))
            read(address(1, engine, 2, 1))
            set_writable(rng.choice([0, 1, 2]))
            for _ in range(6):
                bank = rng.randrange(2)
                if not (state["writable"] >> bank) & 1:
                    write(address(bank, engine, rng.randrange(OPS), rng.randrange(7)),
                          rng.randrange(1 << 32))
            set_writable(0)
            run_events(events, banks)
        else:
            # one bank runs while the host rewrites the other
            bank = rng.randrange(2)
            upcoming = [random_event(rng) for _ in range(args.events)]
            set_writable(1 << (1 - bank))
            load_bank(1 - bank, menu(upcoming))
            run_events(events, [bank] * len(events), wait=False)
            set_writable(0)
            run_events(upcoming, [1 - bank] * len(upcoming))
    lines.append("Q")
    lines.append("X")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    import pickle
    with open(os.path.join(args.out, "expect.pickle"), "wb") as out:
        pickle.dump(expect, out)
    print(f"generated {len(expect['events'])} events, {len(expect['regs'])} register accesses")


# checking

def check(args):
    import pickle
    with open(os.path.join(args.out, "expect.pickle"), "rb") as handle:
        expect = pickle.load(handle)
    log_path = os.path.join(args.out, "engine.log")
    if not os.path.exists(log_path):
        print(f"FAIL: no simulation log {log_path}")
        return 1
    regs, rows, conds, holds, writes, starts = [], {}, {}, {}, [], {}
    delay = None
    finished = False
    with open(log_path) as handle:
        for line in handle:
            f = line.split()
            if not f:
                continue
            if f[0] == "REG":
                regs.append((int(f[1]), int(f[2], 16), int(f[3])))
            elif f[0] == "M":
                rows[(int(f[1]), int(f[2]), int(f[3]))] = int(f[4], 16)
            elif f[0] == "C":
                conds[int(f[1])] = int(f[2], 2)
            elif f[0] == "H":
                holds[int(f[1])] = int(f[2], 2)
            elif f[0] == "W":
                writes.append((int(f[1]), int(f[2]), int(f[3]), int(f[4]), int(f[5], 16)))
            elif f[0] == "S":
                starts[int(f[1])] = int(f[2])
            elif f[0] == "D":
                delay = int(f[1])
            elif f[0] == "END":
                finished = True

    errors = []

    def fail(text):
        if len(errors) < 40:
            print("FAIL:", text)
        errors.append(text)

    if not finished:
        fail("simulation log has no END line")
    if delay is None:
        fail("simulation log has no broadcast delay line")
        delay = 0
    if len(regs) != len(expect["regs"]):
        fail(f"{len(regs)} register answers, expected {len(expect['regs'])}")
    for n, (got, want) in enumerate(zip(regs, expect["regs"])):
        if got != want:
            fail(f"register access {n}: got we/addr/err {got}, expected {want}")

    events = expect["events"]
    bits = conds_checked = masks_checked = 0
    expected_writes = []
    for g, event in enumerate(events):
        red = event["red"]
        cond = 0
        for p, op in enumerate(event["ops"]):
            matrix = pair_matrix(op, event["colls"])
            for i in range(LANES if not args.netlist else 0):
                want = sum(matrix[i][j] << j for j in range(LANES))
                got = rows.get((g, p, i))
                bits += LANES
                if got is None:
                    fail(f"event {g} op {p} lane {i}: no pass row logged")
                elif got != want:
                    fail(f"event {g} op {p} lane {i}: pass row {got:03x}, expected {want:03x} "
                         f"(op {op})")
            if op["mode"] != 0 and op["removal"]:
                mask = sum(int(any(matrix[i])) << i for i in range(LANES))
                expected_writes.append((g, g % 4, op["removal_index"], op["coll_b"], mask))
            if op["mode"] != 0 and not op["removal"]:
                removed_a = removed_b = 0
                for r in range(4):
                    if op["clean_a"] >> r & 1:
                        removed_a |= red["masks"][r]
                    if op["clean_b"] >> r & 1:
                        removed_b |= red["masks"][r]
                good = (red["good"] >> op["coll_a"] & 1) and (red["good"] >> op["coll_b"] & 1)
                hit = any(matrix[i][j] and not removed_a >> i & 1 and not removed_b >> j & 1
                          for i in range(LANES) for j in range(LANES))
                cond |= int(bool(good and hit)) << p
        conds_checked += 1
        if conds.get(g) != cond:
            fail(f"event {g}: cond {conds.get(g)}, expected {cond:05b}")
        if holds.get(g) != cond:
            fail(f"event {g}: cond not held until the next reduction ({holds.get(g)})")

    # Removal masks, each on the engine's port by t = 84 of the engine's own
    # count, so that the store has it in its flags when it builds the
    # reduction context at t = 86.
    got_writes = []
    latest = -1
    for cycle, tag, index, coll, mask in writes:
        owner = [g for g, start in starts.items() if start <= cycle < start + 126 and g % 4 == tag]
        if len(owner) != 1:
            fail(f"mask write at cycle {cycle} with tag {tag} matches no event")
            continue
        g = owner[0]
        t = cycle - starts[g] - delay
        latest = max(latest, t)
        if t > MASK_LAST_T:
            fail(f"event {g}: mask write at t = {t}, later than {MASK_LAST_T}")
        got_writes.append((g, tag, index, coll, mask))
    got_writes.sort()
    expected_writes.sort()
    masks_checked = len(expected_writes)
    if got_writes != expected_writes:
        missing = sorted(set(expected_writes) - set(got_writes))[:5]
        extra = sorted(set(got_writes) - set(expected_writes))[:5]
        fail(f"mask writes differ: missing {missing}, unexpected {extra}")

    print(f"checked {bits} pass bits, {conds_checked} condition vectors, "
          f"{masks_checked} removal masks (last at t = {latest}), {len(regs)} register answers")
    if errors:
        print(f"FAIL: {len(errors)} mismatches")
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["gen", "check"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engine", type=int, default=2)
    parser.add_argument("--epochs", type=int, default=4)
    parser.add_argument("--events", type=int, default=40)
    parser.add_argument("--netlist", action="store_true",
                        help="the log comes from the synthesized netlist, which has no pass matrix to read")
    args = parser.parse_args()
    if args.command == "gen":
        generate(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
